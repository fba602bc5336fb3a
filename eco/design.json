{
  "top": "kws_chip",
  "files": [
    "build/eco1/rtl/kws_pkg.sv",
    "build/eco1/rtl/kws_sync.sv",
    "build/eco1/rtl/kws_reset_sync.sv",
    "build/eco1/rtl/kws_clock_gate.sv",
    "build/eco1/rtl/kws_reset_mux.sv",
    "build/eco1/rtl/kws_set_clear_flop.sv",
    "build/eco1/rtl/kws_sram_1p1024x64.sv",
    "build/eco1/rtl/kws_sram_2p256x32.sv",
    "build/eco1/rtl/spi_slave.sv",
    "build/eco1/rtl/jtag_tap.sv",
    "build/eco1/rtl/mbist.sv",
    "build/eco1/rtl/host_regs.sv",
    "build/eco1/rtl/delta_queue.sv",
    "build/eco1/rtl/delta_encoder.sv",
    "build/eco1/rtl/activation.sv",
    "build/eco1/rtl/mac_engine.sv",
    "build/eco1/rtl/wake_logic.sv",
    "build/eco1/rtl/sequencer.sv",
    "build/eco1/rtl/kws_core.sv",
    "build/eco1/rtl/kws_chip.sv"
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
      "build/eco1/tb/kws_tb_pkg.sv",
      "build/eco1/tb/kws_tb.sv"
    ],
    "inc": [
      "build/eco1/tb"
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
      "+test=confirm"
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
    "config": "flow/eco1.mk",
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
