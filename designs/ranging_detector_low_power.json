{
  "top": "ranging_detector",
  "files": [
    "build/low_power/rtl/reset_sync.sv",
    "build/low_power/rtl/clock_gate.sv",
    "build/low_power/rtl/sram_512x32.sv",
    "build/low_power/rtl/sram_1024x8.sv",
    "build/low_power/rtl/saturate16.sv",
    "build/low_power/rtl/twiddle_rom.sv",
    "build/low_power/rtl/twiddle_product.sv",
    "build/low_power/rtl/transform_engine.sv",
    "build/low_power/rtl/demapper_input.sv",
    "build/low_power/rtl/zone_sequencer.sv",
    "build/low_power/rtl/correlator.sv",
    "build/low_power/rtl/bank_ports.sv",
    "build/low_power/rtl/axi_regs.sv",
    "build/low_power/rtl/signed_multiplier.sv",
    "build/low_power/rtl/signed_square.sv",
    "build/low_power/rtl/power_compress.sv",
    "build/low_power/rtl/power_pass.sv",
    "build/low_power/rtl/wrap_window.sv",
    "build/low_power/rtl/collision_window.sv",
    "build/low_power/rtl/tracker_select.sv",
    "build/low_power/rtl/peak_tracker.sv",
    "build/low_power/rtl/fraction_divider.sv",
    "build/low_power/rtl/cordic_phase.sv",
    "build/low_power/rtl/estimator.sv",
    "build/low_power/rtl/report_link.sv",
    "build/low_power/rtl/back_end.sv",
    "build/low_power/rtl/ranging_detector.sv"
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
      "tests/cases/revc"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=sustained +cases=tests/cases/revc",
      "+case=kinds +cases=tests/cases/revc",
      "+case=fullscale +cases=tests/cases/revc",
      "+case=collisions +cases=tests/cases/revc",
      "+case=early +cases=tests/cases/revc",
      "+case=late_drop +cases=tests/cases/revc",
      "+case=malformed +cases=tests/cases/revc",
      "+case=tiny +cases=tests/cases/revc",
      "+case=preamble +cases=tests/cases/revc",
      "+case=resets +cases=tests/cases/revc",
      "+case=collided +cases=tests/cases/revc",
      "+case=sustained +stall=30 +seed=2 +phase=1 +irq +scan_mode +cases=tests/cases/revc"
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
