{
  "top": "kws_chip",
  "files": [
    "rtl/kws_pkg.sv",
    "rtl/kws_sync.sv",
    "rtl/kws_reset_sync.sv",
    "rtl/kws_clock_gate.sv",
    "rtl/kws_reset_mux.sv",
    "rtl/kws_set_clear_flop.sv",
    "rtl/kws_metal_code.sv",
    "rtl/kws_sram_1p1024x64.sv",
    "rtl/kws_sram_2p256x32.sv",
    "rtl/spi_slave.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/host_regs.sv",
    "rtl/delta_queue.sv",
    "rtl/delta_encoder.sv",
    "rtl/activation.sv",
    "rtl/mac_engine.sv",
    "rtl/wake_logic.sv",
    "rtl/sequencer.sv",
    "rtl/kws_core.sv",
    "rtl/kws_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "jtag_tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kws_tb",
    "files": [
      "tb/kws_tb_pkg.sv",
      "tb/kws_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=events",
      "+test=multi",
      "+test=hostmem",
      "+test=spi",
      "+test=resets",
      "+test=tap",
      "+test=bist",
      "+test=rings",
      "+test=confirm",
      "+test=missed",
      "+test=clears"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kws_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
