rtl/clock_gate.sv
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
