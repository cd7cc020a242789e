source flow/common.tcl
set lef $::env(VIEW_LEF)
set dump $::env(VIEW_DUMP)

# a fresh database with the technology and the abstract alone
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "$lef holds no $top"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc box_text {box} {
    global dbu
    format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

set file [open $dump w]
puts $file [format "size %.3f %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $file "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [box_text $box]"
        }
    }
}
foreach box [$master getObstructions] {
    puts $file "obs [box_text $box]"
}
close $file
