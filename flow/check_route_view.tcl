source flow/common.tcl
source_settings floorplan
set lef $::env(VIEW_LEF)
set out $::env(VIEW_ROUTE)
file mkdir $out

# the abstract as a chip reads it, beside the technology and the cells
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "$lef holds no $top"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# every signal pin with its layer, edge and shape
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set edge [expr {[$box xMin] == 0 ? "west" : [$box yMin] == 0 ? "south" : [$box xMax] == $width ? "east" :
        [$box yMax] == $height ? "north" : "inside"}]
    lappend pins [list [$mterm getName] [[$box getTechLayer] getName] $edge [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax]]
}

# a scratch top with the block placed inside a margin that is a whole number of every layer's pitch, so that
# the top's tracks run on the block's own. Each block pin gets a top pin of the same shape on the die edge that
# faces it, moved along that edge by the offset in um, so that every route turns and the neighbours' wires crowd
# each pin.
set margin [expr {round(78.2 * $dbu)}]
set offset [expr {round($::env(VIEW_OFFSET) * $dbu)}]
if {abs($offset) >= $margin} {
    error "offset $::env(VIEW_OFFSET) um reaches past the margin"
}
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set file [open $out/top.def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ${top}_route ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $file "COMPONENTS 1 ;\n- u_block $top + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $file "PINS [llength $pins] ;"
set nets {}
foreach pin $pins {
    lassign $pin name layer edge x0 y0 x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    switch $edge {
        west {set place "0 [expr {$margin + $y0 + $offset}]"; set shape "( 0 0 ) ( $dx $dy )"}
        east {set place "$die_width [expr {$margin + $y0 + $offset}]"; set shape "( [expr {-$dx}] 0 ) ( 0 $dy )"}
        south {set place "[expr {$margin + $x0 + $offset}] 0"; set shape "( 0 0 ) ( $dx $dy )"}
        north {set place "[expr {$margin + $x0 + $offset}] $die_height"; set shape "( 0 [expr {-$dy}] ) ( $dx 0 )"}
        default {error "pin $name lies inside the outline of $lef"}
    }
    puts $file "- $name + NET $name + DIRECTION INPUT + USE SIGNAL + LAYER $layer $shape + FIXED ( $place ) N ;"
    lappend nets "- $name ( PIN $name ) ( u_block $name ) + USE SIGNAL ;"
}
puts $file "END PINS\nNETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $file
read_def $out/top.def
source $platform/make_tracks.tcl

# both pins of each net, in microns, for the check
set file [open $out/pins.txt w]
puts $file "offset $::env(VIEW_OFFSET)"
foreach pin $pins {
    lassign $pin name layer edge x0 y0 x1 y1
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set corners [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $file [format "net %s %s %s block %.3f %.3f %.3f %.3f top %.3f %.3f %.3f %.3f" $name $layer $edge \
        {*}[lmap value $corners {expr {$value / double($dbu)}}]]
}
close $file

# routing without timing, which the scratch top has none of
set_routing_layers -signal $signal_layers
file delete -force $out/drc.rpt $out/check.rpt $out/opens.txt $out/routed.def
route_globally -critical_nets_percentage 0
detailed_route -output_drc $out/drc.rpt -no_timing -verbose 1
drt::check_drc -output_file $out/check.rpt
puts "route check: [report_count $out/check.rpt] violations"

set file [open $out/opens.txt w]
puts $file "opens [open_wires]"
close $file
write_def $out/routed.def
