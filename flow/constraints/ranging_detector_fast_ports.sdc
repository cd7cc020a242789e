# the faster grade's port constraints for the timing model's read-back, at its clock periods
set ::grade_core_period 9.765
set ::grade_axi_period 19.530
source [file join [file dirname [info script]] ranging_detector_ports.sdc]
