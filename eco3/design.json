{
  "top": "baguio",
  "files": [
    "build/eco3/src/rtl/baguio_pkg.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/clock_mux.sv",
    "build/eco3/src/rtl/sync_cell.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/adc_capture.sv",
    "build/eco3/src/rtl/adc_fifo.sv",
    "build/eco3/src/rtl/sweep_ctrl.sv",
    "build/eco3/src/rtl/dc_remove.sv",
    "build/eco3/src/rtl/correlator.sv",
    "build/eco3/src/rtl/sram_512x32.sv",
    "build/eco3/src/rtl/history_bank.sv",
    "build/eco3/src/rtl/sincos_table.sv",
    "build/eco3/src/rtl/doppler_tracker.sv",
    "build/eco3/src/rtl/pair_summer.sv",
    "build/eco3/src/rtl/integrator.sv",
    "build/eco3/src/rtl/display_port.sv",
    "build/eco3/src/rtl/ctrl_ring.sv",
    "build/eco3/src/rtl/ring_cdc.sv",
    "build/eco3/src/rtl/mbist.sv",
    "build/eco3/src/rtl/baguio_core.sv",
    "build/eco3/src/rtl/baguio.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baguio_tb",
    "files": [
      "tb/baguio_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adc_fast",
      "+test=adc_slow",
      "+test=ring_loads",
      "+test=resets_core",
      "+test=resets_ring",
      "+test=bist",
      "+test=triggers",
      "+test=config",
      "+test=test_mode",
      "+test=restarts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/baguio_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
