rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_1024x8.sv
rtl/saturate16.sv
rtl/twiddle_rom.sv
rtl/twiddle_product.sv
rtl/transform_engine.sv
rtl/demapper_input.sv
rtl/zone_sequencer.sv
rtl/correlator.sv
rtl/bank_ports.sv
rtl/axi_regs.sv
rtl/signed_multiplier.sv
rtl/signed_square.sv
rtl/power_compress.sv
rtl/power_pass.sv
rtl/collision_window.sv
rtl/tracker_select.sv
rtl/peak_tracker.sv
rtl/fraction_divider.sv
rtl/cordic_phase.sv
rtl/estimator.sv
rtl/report_link.sv
rtl/back_end.sv
rtl/ranging_detector.sv
