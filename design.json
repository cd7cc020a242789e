{
  "top": "ranging_detector",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/saturate16.sv",
    "rtl/twiddle_rom.sv",
    "rtl/twiddle_product.sv",
    "rtl/transform_engine.sv",
    "rtl/demapper_input.sv",
    "rtl/zone_sequencer.sv",
    "rtl/correlator.sv",
    "rtl/bank_ports.sv",
    "rtl/axi_regs.sv",
    "rtl/signed_multiplier.sv",
    "rtl/signed_square.sv",
    "rtl/power_compress.sv",
    "rtl/power_pass.sv",
    "rtl/collision_window.sv",
    "rtl/tracker_select.sv",
    "rtl/peak_tracker.sv",
    "rtl/fraction_divider.sv",
    "rtl/cordic_phase.sv",
    "rtl/estimator.sv",
    "rtl/report_link.sv",
    "rtl/back_end.sv",
    "rtl/ranging_detector.sv"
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
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=sustained",
      "+case=kinds",
      "+case=fullscale",
      "+case=collisions",
      "+case=early",
      "+case=late_drop",
      "+case=malformed",
      "+case=tiny",
      "+case=preamble",
      "+case=resets",
      "+case=resets +phase=1",
      "+case=sustained +stall=30 +seed=2 +phase=1 +irq +scan_mode"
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