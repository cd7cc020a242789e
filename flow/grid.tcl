source flow/common.tcl
source_settings grid
read_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
foreach {pin net} $macro_supply {
    add_global_connection -net $net -inst_pattern {.*} -pin_pattern "^$pin\$" \
        -[expr {$net eq "VDD" ? "power" : "ground"}]
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
foreach layer $strap_layers width $strap_width pitch $strap_pitch offset $strap_offset {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers [list $rail_layer [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers

# the straps over each macro join its met4 ring
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid macros -layers $strap_layers

pdngen -dont_add_pins

# block pins where the straps meet the west and east edges
set die [$block getDieArea]
set length [expr {round($pin_length * $dbu)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set term [odb::dbBTerm_create $net $name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
    set pins 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $pin_layer} {
                continue
            }
            foreach {edge x0 x1} [list [$die xMin] [$die xMin] [expr {[$die xMin] + $length}] \
                                       [$die xMax] [expr {[$die xMax] - $length}] [$die xMax]] {
                if {[$wire xMin] <= $edge && $edge <= [$wire xMax]} {
                    set pin [odb::dbBPin_create $term]
                    odb::dbBox_create $pin [$wire getTechLayer] $x0 [$wire yMin] $x1 [$wire yMax]
                    $pin setPlacementStatus FIRM
                    incr pins
                }
            }
        }
    }
    if {$pins == 0} {
        error "$name has no strap on $pin_layer that reaches the west or east edge"
    }
    puts "grid: $name has $pins block pins on $pin_layer"
}

# every supply pin on its net, and each net one piece
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
fail_on [llength $floating] "supply pins on no net: [lrange $floating 0 9]"
foreach name {VDD VSS} {
    check_power_grid -net $name -floorplanning
}

write_stage grid
