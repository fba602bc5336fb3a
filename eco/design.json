{
  "top": "kws_chip",
  "files": [
    "build/eco2/rtl/kws_pkg.sv",
    "build/eco2/rtl/kws_sync.sv",
    "build/eco2/rtl/kws_reset_sync.sv",
    "build/eco2/rtl/kws_clock_gate.sv",
    "build/eco2/rtl/kws_reset_mux.sv",
    "build/eco2/rtl/kws_set_clear_flop.sv",
    "build/eco2/rtl/kws_metal_code.sv",
    "build/eco2/rtl/kws_sram_1p1024x64.sv",
    "build/eco2/rtl/kws_sram_2p256x32.sv",
    "build/eco2/rtl/spi_slave.sv",
    "build/eco2/rtl/jtag_tap.sv",
    "build/eco2/rtl/mbist.sv",
    "build/eco2/rtl/host_regs.sv",
    "build/eco2/rtl/delta_queue.sv",
    "build/eco2/rtl/delta_encoder.sv",
    "build/eco2/rtl/activation.sv",
    "build/eco2/rtl/mac_engine.sv",
    "build/eco2/rtl/wake_logic.sv",
    "build/eco2/rtl/sequencer.sv",
    "build/eco2/rtl/kws_core.sv",
    "build/eco2/rtl/kws_chip.sv"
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
      "build/eco2/tb/kws_tb_pkg.sv",
      "build/eco2/tb/kws_tb.sv"
    ],
    "inc": [
      "build/eco2/tb"
    ],
    "data": [
      "build/eco2/tests/cases"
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
      "+test=missed"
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
    "config": "flow/eco2.mk",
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
