{
  "top": "ranging_detector",
  "files": [
    "build/fast/rtl/report_head.sv",
    "build/fast/rtl/reset_sync.sv",
    "build/fast/rtl/clock_gate.sv",
    "build/fast/rtl/sram_512x32.sv",
    "build/fast/rtl/sram_1024x8.sv",
    "build/fast/rtl/saturate16.sv",
    "build/fast/rtl/twiddle_rom.sv",
    "build/fast/rtl/twiddle_product.sv",
    "build/fast/rtl/transform_engine.sv",
    "build/fast/rtl/demapper_input.sv",
    "build/fast/rtl/zone_sequencer.sv",
    "build/fast/rtl/correlator.sv",
    "build/fast/rtl/bank_ports.sv",
    "build/fast/rtl/axi_regs.sv",
    "build/fast/rtl/power_pass.sv",
    "build/fast/rtl/wrap_window.sv",
    "build/fast/rtl/collision_window.sv",
    "build/fast/rtl/tracker_select.sv",
    "build/fast/rtl/peak_tracker.sv",
    "build/fast/rtl/estimator.sv",
    "build/fast/rtl/report_link.sv",
    "build/fast/rtl/back_end.sv",
    "build/fast/rtl/ranging_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765,
      "target_ns": 9.765
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 19.53,
      "target_ns": 19.53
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
      "tests/cases/fast"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=sustained +cases=tests/cases/fast",
      "+case=kinds +cases=tests/cases/fast",
      "+case=fullscale +cases=tests/cases/fast",
      "+case=collisions +cases=tests/cases/fast",
      "+case=early +cases=tests/cases/fast",
      "+case=late_drop +cases=tests/cases/fast",
      "+case=malformed +cases=tests/cases/fast",
      "+case=tiny +cases=tests/cases/fast",
      "+case=preamble +cases=tests/cases/fast",
      "+case=resets +cases=tests/cases/fast",
      "+case=collided +cases=tests/cases/fast",
      "+case=sustained +stall=30 +seed=2 +phase=1 +irq +scan_mode +cases=tests/cases/fast"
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
    "config": "flow/settings_fast/floorplan.tcl",
    "sdc": [
      "flow/constraints/ranging_detector_fast.sdc"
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
