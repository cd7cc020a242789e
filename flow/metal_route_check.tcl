source flow/common.tcl
set layout $::env(CHECK_DEF)
set out $::env(CHECK_OUT)
file mkdir $out
foreach name {check.rpt antenna.rpt lengths.txt summary.txt} {
    file delete -force $out/$name
}

read_libraries
read_def $layout
set block [ord::get_db_block]

# the whole layout as any routed database: rules, opens and antennas
drt::check_drc -output_file $out/check.rpt
set violations [report_count $out/check.rpt]
set opens [open_wires]
set antennas [check_antennas -report_file $out/antenna.rpt]

# wire length on each layer and vias on each cut layer of the changed nets, in um; a wire's length is its long
# side less its width, which leaves out the half width that each end is extended by
set file [open $::env(ROUTE_NETS)]
set names [lsearch -all -inline -not [lmap line [split [read $file] \n] {string trim [lindex [split $line #] 0]}] {}]
close $file
set dbu [$block getDbUnitsPerMicron]
set lengths [open $out/lengths.txt w]
set shape [odb::dbShape]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" && [info exists ::env(CHECK_NEW_NETS)]} {
        # a net that the change creates has no wiring before it
        puts $lengths "$name none 0"
        continue
    }
    if {$net eq "NULL"} {
        error "$layout has no net $name"
    }
    set per_layer [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        dict incr per_layer [$layer getName]
                    }
                }
            } else {
                set dx [expr {[$shape xMax] - [$shape xMin]}]
                set dy [expr {[$shape yMax] - [$shape yMin]}]
                set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
                set layer [[$shape getTechLayer] getName]
                if {![dict exists $per_layer $layer]} {
                    dict set per_layer $layer 0.0
                }
                dict set per_layer $layer [expr {[dict get $per_layer $layer] + $length}]
            }
        }
    }
    dict for {layer value} $per_layer {
        if {![string is integer $value]} {
            set value [format %.2f $value]
        }
        puts $lengths "$name $layer $value"
    }
    if {[dict size $per_layer] == 0} {
        puts $lengths "$name none 0"
    }
}
close $lengths

set file [open $out/summary.txt w]
puts $file "router violations: $violations"
puts $file "opens: $opens"
puts $file "antenna violations: $antennas"
close $file
puts "route check: $violations violations, $opens opens, $antennas antenna violations in $layout"
