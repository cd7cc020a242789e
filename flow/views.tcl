source flow/common.tcl
source_settings timing route
set out $::env(VIEWS_OUT)
read_stage final
file mkdir $out

# abstract, before its pins are cut out of the obstructions
file mkdir $out/raw
write_abstract_lef -bloat_factor 1 {*}[abstract_options] $out/raw/$top.lef

# netlists for timing and simulation, and for LVS with every cell and its supplies
write_verilog -remove_cells [list $tap_cells {*}$fill_cells] $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v
