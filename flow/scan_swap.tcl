source flow/common.tcl
source_settings scan
read_stage grid
set block [ord::get_db_block]
set db [ord::get_db]

set enable [[$block findBTerm $scan_enable] getNet]
if {$enable eq "NULL"} {
    error "$scan_enable drives nothing"
}

# each flip-flop to its scan twin, keeping its name and nets
set swapped [dict create]
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
        continue
    }
    if {![dict exists $scan_twins $family]} {
        # latches and plain clock gates have no twin
        if {[regexp {__(df|edf|dl[xr]|dlclkp)} $family]} {
            lappend left [$inst getName]
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $family]_$drive]
    if {$twin eq "NULL"} {
        set twin [$db findMaster [dict get $scan_twins $family]_1]
    }
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set copy [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$copy findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $copy rename $name
    dict incr swapped "$master -> [$twin getName]"
}
fail_on [llength $left] "flip-flops or latches without a scan twin: [lrange $left 0 9]"
dict for {pair count} $swapped {
    puts "scan swap: $count $pair"
}

# the clock gates' test enables are on scan_en already
set gates 0
foreach inst [master_cells sky130_fd_sc_hd__sdlclkp_*] {
    if {[[$inst findITerm SCE] getNet] ne $enable} {
        error "clock gate [$inst getName] has its test enable off $scan_enable"
    }
    incr gates
}
puts "scan swap: $gates clock gates on $scan_enable"

write_stage scan_swap
