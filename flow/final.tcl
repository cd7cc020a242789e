source flow/common.tcl
source_settings floorplan timing route
read_stage fill
file mkdir $build/final
set block [ord::get_db_block]

# router's rules and antennas on the filled layout
drt::check_drc -output_file $build/final/drc.rpt
set violations [report_count $build/final/drc.rpt]
set antennas [check_antennas -report_file $build/final/antenna.rpt]
puts "final: $violations routing violations, $antennas antenna violations"

write_stage final
write_verilog -remove_cells [list $tap_cells {*}$fill_cells] $build/final/$top.v

# timing and slew on extracted wires at the slow corner
extract_parasitics -ext_model_file $kit/../libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $build/final/$top.$corner.spef
read_spef $build/final/$top.$corner.spef
set ::clock_tree_built 1
read_constraints func
report_figures final func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/limits.rpt
