{
  "top": "ranging_detector",
  "files": [
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_512x32.sv",
    "build/eco/rtl/sram_1024x8.sv",
    "build/eco/rtl/saturate16.sv",
    "build/eco/rtl/twiddle_rom.sv",
    "build/eco/rtl/twiddle_product.sv",
    "build/eco/rtl/transform_engine.sv",
    "build/eco/rtl/demapper_input.sv",
    "build/eco/rtl/zone_sequencer.sv",
    "build/eco/rtl/correlator.sv",
    "build/eco/rtl/bank_ports.sv",
    "build/eco/rtl/axi_regs.sv",
    "build/eco/rtl/signed_multiplier.sv",
    "build/eco/rtl/signed_square.sv",
    "build/eco/rtl/power_compress.sv",
    "build/eco/rtl/power_pass.sv",
    "build/eco/rtl/wrap_window.sv",
    "build/eco/rtl/collision_window.sv",
    "build/eco/rtl/tracker_select.sv",
    "build/eco/rtl/peak_tracker.sv",
    "build/eco/rtl/fraction_divider.sv",
    "build/eco/rtl/cordic_phase.sv",
    "build/eco/rtl/estimator.sv",
    "build/eco/rtl/report_link.sv",
    "build/eco/rtl/back_end.sv",
    "build/eco/rtl/ranging_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 24.414,
      "target_ns": 24.414
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ranging_detector_tb",
    "files": [
      "tb/ranging_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/revb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=sustained +cases=tests/cases/revb",
      "+case=kinds +cases=tests/cases/revb",
      "+case=fullscale +cases=tests/cases/revb",
      "+case=collisions +cases=tests/cases/revb",
      "+case=early +cases=tests/cases/revb",
      "+case=late_drop +cases=tests/cases/revb",
      "+case=malformed +cases=tests/cases/revb",
      "+case=tiny +cases=tests/cases/revb",
      "+case=preamble +cases=tests/cases/revb",
      "+case=resets +cases=tests/cases/revb",
      "+case=resets +phase=1 +cases=tests/cases/revb",
      "+case=sustained +stall=30 +seed=2 +phase=1 +irq +scan_mode +cases=tests/cases/revb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ranging_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings/floorplan.tcl",
    "sdc": [
      "flow/constraints/ranging_detector.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
