source flow/common.tcl
set corner $::env(VIEW_CORNER)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set out $::env(VIEWS_OUT)
read_stage final
file mkdir $out

extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $out/$top.$corner.spef
read_spef $out/$top.$corner.spef

# the functional constraints come without their input drivers, which the model would otherwise count into every
# arc, and this corner is the only one loaded, since with several the fast model takes the slow clock to output
set ::clock_tree_built 1
read_constraints func
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
