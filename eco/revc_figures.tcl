source flow/common.tcl
read_stage final
set block [ord::get_db_block]

# timing on extracted wires at the slow corner, as the flow's final stage reports it
extract_parasitics -ext_model_file $kit/../libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $build/final/$top.$corner.spef
read_spef $build/final/$top.$corner.spef
set ::clock_tree_built 1
read_constraints func
report_figures final func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/limits.rpt
