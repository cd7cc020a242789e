source flow/common.tcl
source_settings route
set start $::env(ROUTE_DEF)
set out $::env(ROUTE_OUT)
set change_layers met1-met3
file mkdir $out
foreach name {routed.def drc.rpt check.rpt antenna.rpt summary.txt} {
    file delete -force $out/$name
}

read_libraries
read_def $start
set block [ord::get_db_block]

# changed nets
set file [open $::env(ROUTE_NETS)]
set changed [dict create]
foreach line [split [read $file] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$start has no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        error "changed net $name is [$net getSigType][expr {[$net isSpecial] ? ", special" : ""}]"
    }
    dict set changed [$net getName] $net
}
close $file
if {[dict size $changed] == 0} {
    error "$::env(ROUTE_NETS) names no net"
}
set cells [llength [$block getInsts]]

# a pin with no shape below met4 (most SRAM data pins) can't be reached by the change's layers
proc reachable {layers} {
    foreach layer $layers {
        if {$layer in {li1 met1 met2 met3}} {
            return 1
        }
    }
    return 0
}
set unreachable {}
dict for {name net} $changed {
    foreach iterm [$net getITerms] {
        set layers {}
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {![reachable $layers]} {
            lappend unreachable "$name at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {![reachable $layers]} {
            lappend unreachable "$name at pin [$bterm getName]"
        }
    }
}
if {[llength $unreachable]} {
    error "[llength $unreachable] pins of the changed nets lie above met3: [join $unreachable {, }]"
}

# every other net becomes special, and its wiring special wiring, so that the routers take it as fixed metal and
# neither rip it up nor push it aside
proc via_origin {shape via} {
    set box [$via getBBox]
    list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]
}

set held_nets {}
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    $net setSpecial
    lappend held_nets $net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via {*}[via_origin $shape $via] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
puts "metal route: [llength $held_nets] nets held as special with $held_shapes shapes"

# stale wiring of the changed nets goes
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# route the changed nets alone, below met4
set_routing_layers -signal $change_layers -clock $change_layers
route_globally -critical_nets_percentage 0
repair_antennas $diode_cell -jumper_only
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met3 -verbose 1 \
    {*}[change_route_options]
drt::check_drc -output_file $out/check.rpt
set violations [report_count $out/check.rpt]

# antennas are reported, not mended: a metal-only change adds no diode
set antennas [check_antennas -report_file $out/antenna.rpt]
set opens [open_wires]
set added [expr {[llength [$block getInsts]] - $cells}]

# the held nets' special wiring goes before the DEF is written, since odd patches can't be written as special
# wires and only the changed nets are taken from this DEF
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $out/routed.def
set file [open $out/summary.txt w]
puts $file "changed nets: [dict size $changed]"
puts $file "held nets: [llength $held_nets]"
puts $file "held shapes: $held_shapes"
puts $file "router violations: $violations"
puts $file "antenna violations: $antennas"
puts $file "opens: $opens"
puts $file "cells added: $added"
close $file
puts "metal route: [dict size $changed] nets, $violations violations, $antennas antenna violations, $opens opens"

fail_on $violations "router violations on the changed nets"
fail_on $opens "opens on the changed nets"
fail_on $added "cells added by the route"
