source flow/common.tcl
source_settings floorplan place clock_tree route timing scan
set eco build/eco
if {[info exists ::env(ECO_BUILD)]} {
    set eco $::env(ECO_BUILD)
}
read_db $eco/start/$top.odb
read_libraries 0
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set original_nets [dict create]
foreach net [$block getNets] {
    dict set original_nets [$net getName] 1
}
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $eco/final

# the router follows every edit from here to the end of the session
global_route -start_incremental

# the patch ends at these: the registers whose next state changes, and the window's hit nets, whose revision A
# driver becomes the near test (near) that the wrap test (across) is added to
set changed_registers {front_wrap back_wrap {u_axi.s_axi_rdata[1]}}
set window_hits {}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set window_hits "u_back.u_tracker.early_hit\[$bit\]" "u_back.u_tracker.u_window.near\[$bit\]"
}

# names without escapes, since the database keeps some brackets escaped and some not
proc plain {name} {
    string map {\\ {}} $name
}

proc family {master} {
    regsub {_[0-9]+$} $master {}
}

proc sequential {master} {
    regexp {__(s?e?df|s?dl[xr]|s?dlclkp)} $master
}

proc register_base {name} {
    lindex [split [plain $name] $] 0
}

# revision B netlist
set file [open $eco/synthesis/$top.v]
set text [read $file]
close $file
set b_master [dict create]
set b_pins [dict create]
set b_driver [dict create]
foreach {- master name body} [regexp -all -inline {\n\s*(sky130_\S+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set name [plain $name]
    dict set b_master $name $master
    set mterms [$db findMaster $master]
    if {$mterms eq "NULL"} {
        error "revision B uses $master, which no LEF holds"
    }
    set pins [dict create]
    foreach {- bus nets} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set nets [string trim $nets]
        if {[string index $nets 0] eq "\{"} {
            set bits [lreverse [split [string trim $nets "{} "] ,]]
            set names {}
            for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                lappend names "$bus\[$bit\]" [lindex $bits $bit]
            }
        } else {
            set names [list $bus $nets]
        }
        foreach {pin net} $names {
            set net [plain [string trim $net]]
            dict set pins $pin $net
            if {[[$mterms findMTerm $pin] getIoType] eq "OUTPUT"} {
                dict set b_driver $net [list $name $pin]
            }
        }
    }
    dict set b_pins $name $pins
}
unset text
puts "eco: revision B has [dict size $b_master] cells"

# revision A: registers and macros by name, nets through buffers to their source, and each gate by its
# function and inputs, so that logic that both revisions share is found rather than copied
set a_register [dict create]
set a_gate [dict create]
set a_net [dict create]
foreach net [$block getNets] {
    dict set a_net [plain [$net getName]] $net
}
proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc buffer_master {master} {
    regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $master
}
set ::source_of [dict create]
proc net_source {net} {
    if {[dict exists $::source_of $net]} {
        return [dict get $::source_of $net]
    }
    set start $net
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [output_iterm $net]
        if {$driver eq "" || ![buffer_master [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict set ::source_of $start $net
    return $net
}
proc gate_key {master inputs} {
    set key [family $master]
    foreach {pin net} [lsort -stride 2 -index 0 $inputs] {
        append key " $pin=[net_source $net]"
    }
    return $key
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        dict set a_register [plain [$inst getName]] $inst
        continue
    }
    if {[sequential $master]} {
        dict set a_register [register_base [$inst getName]] $inst
        continue
    }
    set inputs {}
    set driving 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set driving 1
        }
    }
    if {$driving && [llength $inputs]} {
        dict set a_gate [gate_key $master $inputs] $inst
    }
}

set revision_a_registers $a_register

# nets by their function: both revisions are simulated from the same random register, macro and port values,
# 1024 patterns wide, and a revision B net may take a revision A net of the same values and sources, unless an
# exhaustive run over those sources tells them apart; synthesis built the entry multiplexers in front of the
# window differently in the two revisions, so neither names nor gates match there
set mask [expr {(1 << 1024) - 1}]
expr {srand(7)}
set ::source_value [dict create]
proc random_value {name} {
    if {![dict exists $::source_value $name]} {
        set value 0
        for {set word 0} {$word < 32} {incr word} {
            set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
        }
        dict set ::source_value $name $value
    }
    dict get $::source_value $name
}
set ::functions [dict create]
proc cell_function {master pin} {
    if {![dict exists $::functions $master/$pin]} {
        set text [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
        regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $text {$v(\1)} text
        set text [string map {* & + | ! ~} $text]
        regsub -all {\m1\M} $text {$::mask} text
        dict set ::functions $master/$pin "(($text) & \$::mask)"
    }
    dict get $::functions $master/$pin
}
proc evaluate {master pin inputs} {
    array set v $inputs
    expr [cell_function $master $pin]
}
proc source_kind {master} {
    if {[sequential $master]} {
        return register
    }
    if {[[$::db findMaster $master] isBlock]} {
        return macro
    }
    return gate
}
proc pin_source {kind name pin} {
    set source [expr {$kind eq "register" ? [register_base $name] : $name}]/[string map {Q_N Q} $pin]
    set value [random_value $source]
    list value [expr {$pin eq "Q_N" ? ~$value & $::mask : $value}] $source
}

# values come from a walk with its own stack, since cones run deeper than the interpreter's nesting allows;
# each side names a net's source (a value) or its gate (master, output pin and input nets)
proc a_source {net} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq ""} {
            return [list value 0 undriven]
        }
        return [list value [random_value [$bterm getName]] [$bterm getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set kind [source_kind $master]
    if {$kind ne "gate"} {
        return [pin_source $kind [$inst getName] $pin]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    list gate $master $pin $inputs
}
proc b_source {net} {
    global b_driver b_master b_pins
    if {![dict exists $b_driver $net]} {
        return [list value [random_value $net] $net]
    }
    lassign [dict get $b_driver $net] inst pin
    set master [dict get $b_master $inst]
    set kind [source_kind $master]
    if {$kind ne "gate"} {
        return [pin_source $kind $inst $pin]
    }
    set inputs {}
    set mterms [$::db findMaster $master]
    dict for {input input_net} [dict get $b_pins $inst] {
        if {[[$mterms findMTerm $input] getIoType] eq "INPUT"} {
            lappend inputs $input $input_net
        }
    }
    list gate $master $pin $inputs
}
proc net_value {side net {leaves {}}} {
    if {[dict size $leaves]} {
        set known [dict create]
    } else {
        upvar #0 ::values_$side known
        if {![info exists known]} {
            set known [dict create]
        }
    }
    set stack [list $net]
    set expanded [dict create]
    while {[llength $stack]} {
        set top [lindex $stack end]
        if {[dict exists $known $top]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set source [${side}_source $top]
        if {[lindex $source 0] eq "value"} {
            set value [lindex $source 1]
            if {[dict size $leaves]} {
                set value [expr {[dict exists $leaves [lindex $source 2]] ? [dict get $leaves [lindex $source 2]] : 0}]
            }
            dict set known $top $value
            set stack [lrange $stack 0 end-1]
            continue
        }
        lassign $source - master pin inputs
        set missing {}
        set values {}
        foreach {input input_net} $inputs {
            if {[dict exists $known $input_net]} {
                lappend values $input [dict get $known $input_net]
            } elseif {[dict exists $expanded $input_net]} {
                lappend values $input 0
            } else {
                lappend missing $input_net
            }
        }
        if {[llength $missing]} {
            dict set expanded $top 1
            lappend stack {*}$missing
            continue
        }
        dict set known $top [evaluate $master $pin $values]
        set stack [lrange $stack 0 end-1]
    }
    dict get $known $net
}
proc a_value {net} {
    net_value a $net
}
proc b_value {net} {
    net_value b $net
}

# the registers, macro pins and ports that a net depends on
proc net_support {side net} {
    set found [dict create]
    set seen [dict create]
    set stack [list $net]
    while {[llength $stack]} {
        set top [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $top]} {
            continue
        }
        dict set seen $top 1
        set source [${side}_source $top]
        if {[lindex $source 0] eq "value"} {
            dict set found [lindex $source 2] 1
        } else {
            foreach {- input_net} [lindex $source 3] {
                lappend stack $input_net
            }
        }
    }
    lsort [dict keys $found]
}

# two nets of the same sources compared over every assignment of them, where they are few enough; returns
# equal, different or unknown
proc same_function {a_net b_net support} {
    set count [llength $support]
    if {$count > 20} {
        return unknown
    }
    set width [expr {1 << $count}]
    set random_mask $::mask
    set ::mask [expr {(1 << $width) - 1}]
    set leaves [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set half [expr {1 << $index}]
        set unit [expr {((1 << $half) - 1) << $half}]
        set repeat [expr {$::mask / ((1 << (2 * $half)) - 1)}]
        dict set leaves [lindex $support $index] [expr {$unit * $repeat}]
    }
    set verdict [expr {[net_value a $a_net $leaves] == [net_value b $b_net $leaves] ? "equal" : "different"}]
    set ::mask $random_mask
    return $verdict
}

# a net's values tell its function only where each value occurs often enough
proc telling {value} {
    set ones [string length [string map {0 {}} [format %llb $value]]]
    expr {$ones >= 16 && $ones <= 1024 - 16}
}

# nets that a register which revision A lacks feeds, by a walk forward through gates
set b_loads [dict create]
dict for {name pins} $b_pins {
    set mterms [$db findMaster [dict get $b_master $name]]
    dict for {pin net} $pins {
        if {[[$mterms findMTerm $pin] getIoType] eq "INPUT"} {
            dict lappend b_loads $net $name
        }
    }
}
set fresh [dict create]
set front {}
dict for {name master} $b_master {
    if {[sequential $master] && ![dict exists $revision_a_registers [register_base $name]]} {
        dict for {pin net} [dict get $b_pins $name] {
            if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
                lappend front $net
            }
        }
    }
}
while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $fresh $net]} {
        continue
    }
    dict set fresh $net 1
    if {![dict exists $b_loads $net]} {
        continue
    }
    foreach name [dict get $b_loads $net] {
        set master [dict get $b_master $name]
        if {[source_kind $master] ne "gate"} {
            continue
        }
        dict for {pin output} [dict get $b_pins $name] {
            if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
                lappend front $output
            }
        }
    }
}
proc b_fresh {net} {
    dict exists $::fresh $net
}
puts "eco: [dict size $fresh] nets of revision B depend on a new register"

# every signal net of revision A by its values
proc a_functions {} {
    if {![info exists ::a_functions]} {
        set ::a_functions [dict create]
        foreach net [$::block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [output_iterm $net] eq ""} {
                continue
            }
            set value [a_value $net]
            if {[telling $value]} {
                dict lappend ::a_functions $value $net
            }
        }
    }
    return $::a_functions
}

# the window's inputs in revision A, where the wrap test's inputs are looked for first
# The layout's timing repair can rebuild a hit's last gate outside the module's name, so the hit drivers
# count as the window's cells.
set window_cells u_back.u_tracker.u_window.
set wrap_cells u_back.u_tracker.u_window.u_wrap.
set hit_drivers {}
foreach hit [dict keys $window_hits] {
    set driver [output_iterm [dict get $a_net $hit]]
    if {$driver ne ""} {
        lappend hit_drivers [[$driver getInst] getName]
    }
}
proc window_cell {inst} {
    expr {[string first $::window_cells [plain [$inst getName]]] == 0 || [$inst getName] in $::hit_drivers}
}
set window_inputs [dict create]
foreach inst [$block getInsts] {
    if {![window_cell $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set driver [output_iterm $net]
        if {$driver ne "" && [window_cell [$driver getInst]]} {
            continue
        }
        set value [a_value $net]
        if {[telling $value]} {
            dict lappend window_inputs $value $net
        }
    }
}
set wrap_inputs [dict create]
dict for {name pins} $b_pins {
    if {[string first $wrap_cells $name] != 0} {
        continue
    }
    dict for {pin net} $pins {
        if {[dict exists $b_driver $net] && [string first $wrap_cells [lindex [dict get $b_driver $net] 0]] == 0} {
            continue
        }
        dict set wrap_inputs $net 1
    }
}
puts "eco: [dict size $wrap_inputs] inputs of the wrap test, [dict size $window_inputs] distinct inputs of the window"

# the copy: each revision B net is found in revision A, or its driver is copied with its inputs found first
set realized [dict create]
set matches {}
set added {}
set touched [dict create]
set new_registers {}
proc touch {net} {
    dict set ::touched [$net getName] 1
}
# a name taken by a cell or a net, which share one name space in the written netlist
proc name_taken {name} {
    expr {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"}
}
proc free_name {name kind} {
    if {![name_taken $name]} {
        return $name
    }
    for {set index 1} {1} {incr index} {
        set candidate "${name}_eco$index"
        if {![name_taken $candidate]} {
            return $candidate
        }
    }
}
proc new_net {name} {
    set net [odb::dbNet_create $::block [free_name $name net]]
    touch $net
    return $net
}
proc new_inst {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [free_name $name inst]]
    lappend ::added $inst
    return $inst
}
proc pin_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net $name]
    }
    return [$iterm getNet]
}

# the first of the candidates with the same sources that the exhaustive run does not tell apart
proc same_net {b_net candidates} {
    set support [net_support b $b_net]
    foreach net $candidates {
        if {[net_support a $net] eq $support && [same_function $net $b_net $support] ne "different"} {
            dict set ::realized $b_net $net
            lappend ::matches "$b_net [$net getName]"
            return $net
        }
    }
    return ""
}

proc realize {b_net} {
    global realized b_driver b_master b_pins a_register a_gate a_net block
    if {[dict exists $realized $b_net]} {
        return [dict get $realized $b_net]
    }
    if {![dict exists $b_driver $b_net]} {
        set bterm [$block findBTerm $b_net]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "revision B net $b_net has no driver and is no port of revision A"
        }
        dict set realized $b_net [$bterm getNet]
        return [$bterm getNet]
    }
    lassign [dict get $b_driver $b_net] b_inst b_pin
    set master [dict get $b_master $b_inst]

    # registers and macros by name; a register that revision A lacks is made
    if {[sequential $master] || [[$::db findMaster $master] isBlock]} {
        set base [expr {[sequential $master] ? [register_base $b_inst] : $b_inst}]
        if {![dict exists $a_register $base]} {
            new_register $b_inst
        }
        set net [pin_net [dict get $a_register $base] $b_pin $b_net]
        dict set realized $b_net $net
        return $net
    }

    # an input of the wrap test that a gate drives takes the window input of the same function
    if {[dict exists $::wrap_inputs $b_net]} {
        set value [b_value $b_net]
        if {[dict exists $::window_inputs $value]} {
            set net [same_net $b_net [dict get $::window_inputs $value]]
            if {$net ne ""} {
                return $net
            }
        }
        error "no input of revision A's window carries the values of $b_net"
    }

    # a net of revision A with the same function, unless a register that revision A lacks feeds it
    if {![b_fresh $b_net]} {
        set value [b_value $b_net]
        if {[telling $value] && [dict exists [a_functions] $value]} {
            set net [same_net $b_net [dict get [a_functions] $value]]
            if {$net ne ""} {
                return $net
            }
        }
    }

    # a gate whose inputs and function match one of revision A's
    set inputs {}
    set mterms [$::db findMaster $master]
    dict for {pin net} [dict get $b_pins $b_inst] {
        if {[[$mterms findMTerm $pin] getIoType] eq "INPUT"} {
            lappend inputs $pin [realize $net]
        }
    }
    set key [gate_key $master $inputs]
    if {[dict exists $a_gate $key]} {
        set net [pin_net [dict get $a_gate $key] $b_pin $b_net]
        dict set realized $b_net $net
        return $net
    }

    set inst [copy_gate $b_inst $inputs]
    dict set a_gate $key $inst
    return [dict get $realized $b_net]
}

proc copy_gate {b_inst inputs {onto {}}} {
    global realized b_master b_pins
    set inst [new_inst [dict get $b_master $b_inst] $b_inst]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set mterms [$::db findMaster [dict get $b_master $b_inst]]
    dict for {pin b_net} [dict get $b_pins $b_inst] {
        if {[[$mterms findMTerm $pin] getIoType] eq "OUTPUT"} {
            set net [expr {$onto ne "" ? $onto : [new_net $b_net]}]
            [$inst findITerm $pin] connect $net
            touch $net
            dict set realized $b_net $net
        }
    }
    return $inst
}

# a new register becomes its scan twin; clock, scan enable and chain are joined once it is placed
proc new_register {b_inst} {
    global a_register b_master scan_twins
    set master [dict get $b_master $b_inst]
    set twin [dict get $scan_twins [family $master]]_[lindex [split $master _] end]
    set inst [new_inst $twin $b_inst]
    dict set a_register [register_base $b_inst] $inst
    lappend ::new_registers [list $inst $b_inst]
}

# nets that lose a load, for the sweep of dead gates
set orphans {}

# hits: revision A's hit driver now drives near, and the copied or gate drives the hit net
dict for {hit near} $window_hits {
    set net [dict get $a_net $hit]
    set driver [output_iterm $net]
    if {$driver eq ""} {
        error "$hit has no driver in revision A"
    }
    set near_net [new_net $near]
    $driver disconnect
    $driver connect $near_net
    dict set realized $near $near_net
    lassign [dict get $b_driver $hit] b_inst b_pin
    set inputs {}
    set mterms [$db findMaster [dict get $b_master $b_inst]]
    dict for {pin b_net} [dict get $b_pins $b_inst] {
        if {[[$mterms findMTerm $pin] getIoType] eq "INPUT"} {
            lappend inputs $pin [realize $b_net]
        }
    }
    copy_gate $b_inst $inputs $net
    touch $net
}

# next state of the changed registers, then of the new ones
proc register_input {b_inst} {
    global b_master b_pins a_register
    set inst [dict get $a_register [register_base $b_inst]]
    set mterms [$::db findMaster [dict get $b_master $b_inst]]
    dict for {pin b_net} [dict get $b_pins $b_inst] {
        if {[[$mterms findMTerm $pin] getIoType] ne "INPUT" || $pin eq "CLK"} {
            continue
        }
        set net [realize $b_net]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq $net} {
            continue
        }
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend ::orphans $old
            touch $old
        }
        $iterm connect $net
        touch $net
    }
}
foreach register $changed_registers {
    set b_inst ""
    dict for {name master} $b_master {
        if {[sequential $master] && [register_base $name] eq $register} {
            set b_inst $name
        }
    }
    if {$b_inst eq ""} {
        error "revision B has no register $register"
    }
    register_input $b_inst
}
for {set index 0} {$index < [llength $new_registers]} {incr index} {
    register_input [lindex $new_registers $index 1]
}

# sweep: gates that drive nothing any more go, with the inputs that fed only them
set removed {}
set destroyed [dict create]
while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[dict exists $destroyed $net]} {
        continue
    }
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    if {$driver eq ""} {
        dict unset touched [$net getName]
        dict set destroyed $net 1
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [sequential [$master getName]] || [lsearch -exact $added $inst] >= 0} {
        continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set other [$iterm getNet]
            if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
                set live 1
            }
        }
    }
    if {$live} {
        continue
    }
    lappend removed [list [$inst getName] [$master getName]]
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        $iterm disconnect
        if {$input ne $net} {
            lappend orphans $input
            touch $input
        }
    }
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]]} {
        dict unset touched [$net getName]
        dict set destroyed $net 1
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
foreach gone $removed {
    puts "eco: removed [join $gone { }]"
}

# first places: each new cell at the mean of the pins it joins, a new register at the mean of its inputs; a
# register's data pin pulls ten times as hard, and nets of more than 40 pins, the clock and the scan enable
# pull nothing
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set is_new [dict create]
foreach inst $added {
    dict set is_new $inst 1
}
set is_register [dict create]
foreach pair $new_registers {
    dict set is_register [lindex $pair 0] 1
}
set position [dict create]
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SCE SCD}} {
                continue
            }
            if {[dict exists $is_register $inst] && ![$iterm isInputSignal]} {
                continue
            }
            if {[llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                if {[dict exists $is_new $peer]} {
                    if {![dict exists $position $peer]} {
                        continue
                    }
                    lassign [dict get $position $peer] x y
                } else {
                    lassign [center $peer] x y
                }
                set weight [expr {[[$other getMTerm] getName] eq "D" ? 10 : 1}]
                incr xs [expr {$weight * $x}]
                incr ys [expr {$weight * $y}]
                incr count $weight
            }
        }
        if {$count} {
            dict set position $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $position $inst]} {
        error "no place for [$inst getName]: it joins no placed cell"
    }
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# the new flop: on the ungated s_axi_aclk leaf of its nearer neighbour, between the two neighbouring flops of
# its chain that lie nearest
proc plain_clock {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver [output_iterm $net]
        if {$driver eq "" || ![regexp {__(clkbuf|clkinv|buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set chain_order [dict create]
set file [open $build/scan_stitch/chains.txt]
foreach line [split [read $file] \n] {
    set fields [split [string trim $line]]
    if {[llength $fields] == 4} {
        lassign $fields index place clock name
        dict lappend chain_order $index [list $name $clock]
    }
}
close $file
set stitched {}
foreach pair $new_registers {
    lassign $pair inst b_inst
    set clock [dict get $b_pins $b_inst CLK]
    set here [center $inst]
    set best ""
    dict for {index flops} $chain_order {
        if {[lindex $flops 0 1] ne $clock} {
            continue
        }
        for {set place 0} {$place < [llength $flops] - 1} {incr place} {
            set before [$block findInst [lindex $flops $place 0]]
            set after [$block findInst [lindex $flops [expr {$place + 1}] 0]]
            if {$before eq "NULL" || $after eq "NULL"} {
                continue
            }
            set leaf [[$before findITerm CLK] getNet]
            if {![plain_clock $leaf $clock]} {
                continue
            }
            set cost [expr {[distance $here [center $before]] + [distance $here [center $after]]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $before $after]
            }
        }
    }
    if {$best eq ""} {
        error "no chain of $clock with an ungated neighbour for [$inst getName]"
    }
    lassign $best cost index before after
    set leaf [[$before findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SCE] connect [[$before findITerm SCE] getNet]
    set scan_net [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    set out [pin_net $inst Q "[$inst getName]_q"]
    [$after findITerm SCD] connect $out
    foreach net [list $leaf [[$before findITerm SCE] getNet] $scan_net $out] {
        touch $net
    }
    lappend stitched [list [$inst getName] $index [$before getName] [$after getName] [$leaf getName]]
    puts "eco: [$inst getName] on [$leaf getName], chain $index between [$before getName] and [$after getName]"
}

# repair of slew, load and setup on the patch alone: every other cell, and every net that the patch did not
# touch, is held meanwhile
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set clock_leaves [lmap link $stitched {lindex $link 4}]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $original_nets $name] && (![dict exists $touched $name] || $name in $clock_leaves) && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
repair_limits
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup repair aims 0.35 ns above the tracker's loop margin, since the placement estimate reads the patch's paths
# about 0.4 ns faster than extraction does after routing; buffers beyond that took the count past 250
repair_timing -setup -setup_margin [expr {$tracker_margin + 0.35}] -sequence "size swap buffer" -skip_last_gasp
foreach object $held {
    $object setDoNotTouch 0
}
set added {}
set is_new [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $original [$inst getName]]} {
        lappend added $inst
        dict set is_new $inst 1
        if {![dict exists $position $inst]} {
            dict set position $inst [center $inst]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
            }
        }
    }
}
puts "eco: [llength $added] cells added after repair"

# room: fill goes in squares of 20 um around the new cells, ring by ring, until the fill taken out is 2.5 times
# the new cells' area in each square, so that the new cells find sites while every other cell stays
set square [expr {20 * $dbu}]
set need [dict create]
foreach inst $added {
    lassign [center $inst] x y
    set master [$inst getMaster]
    dict incr need "[expr {$x / $square}] [expr {$y / $square}]" [expr {[$master getWidth] * [$master getHeight] * 5 / 2}]
}
set fill_masters $fill_cells
set fill_at [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        lassign [center $inst] x y
        dict lappend fill_at "[expr {$x / $square}] [expr {$y / $square}]" $inst
    }
}
set fill_removed {}
set cleared [dict create]
set freed [dict create]
dict for {key area} $need {
    lassign $key bx by
    dict set freed $key 0
    for {set ring 0} {$ring <= 10 && [dict get $freed $key] < $area} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set other "[expr {$bx + $dx}] [expr {$by + $dy}]"
                if {![dict exists $cleared $other]} {
                    set area_cleared 0
                    if {[dict exists $fill_at $other]} {
                        foreach inst [dict get $fill_at $other] {
                            set master [$inst getMaster]
                            incr area_cleared [expr {[$master getWidth] * [$master getHeight]}]
                            lappend fill_removed [$inst getName]
                            odb::dbInst_destroy $inst
                        }
                    }
                    dict set cleared $other $area_cleared
                }
                dict incr freed $key [dict get $cleared $other]
            }
        }
    }
}
puts "eco: [llength $fill_removed] fill cells make room"

# a new cell joins the guide that it lands in, since the legaliser keeps every other cell out of a guide
set guided 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        foreach inst $added {
            lassign [center $inst] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr guided
            }
        }
    }
}
puts "eco: $guided new cells join a guide"

# legal places for the new cells alone: every other placed cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $added {
    if {[dict exists $position $inst]} {
        set moved [expr {max($moved, [distance [dict get $position $inst] [center $inst]])}]
    }
}
puts "eco: legalisation moved new cells by up to [format %.1f [expr {double($moved) / $dbu}]] um"
set file [open $eco/final/legalised.txt w]
foreach inst $added {
    puts $file "[$inst getName] [dict get $position $inst] [center $inst]"
}
close $file

# placed timing: the worst path through the patch, and the tracker loop
proc patch_pins {} {
    set pins {}
    foreach inst $::added {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}
proc slack_of {path} {
    expr {$path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$path slack]]]}
}
proc patch_slacks {} {
    set tracker {}
    foreach cell [all_registers -cells] {
        foreach pattern $::tracker_cells {
            if {[string match $pattern [get_full_name $cell]]} {
                lappend tracker $cell
            }
        }
    }
    list [slack_of [lindex [find_timing_paths -path_delay max -through [patch_pins]] 0]] \
        [slack_of [lindex [find_timing_paths -path_delay min -through [patch_pins]] 0]] \
        [slack_of [lindex [find_timing_paths -path_delay max -from $tracker -to $tracker] 0]]
}
estimate_parasitics -placement
lassign [patch_slacks] placed_setup placed_hold placed_loop
puts "eco: placed, worst path through the patch: setup $placed_setup ns, hold $placed_hold ns; tracker loop $placed_loop ns"

# new routes for every net whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $eco/final/route_drc.rpt -verbose 1
puts "eco: $rerouted nets rerouted"

# antennas, then the fill back in the gaps
set round 0
set violations [check_antennas -report_file $eco/final/antenna.$round.rpt]
while {$violations > 0 && $round < $antenna_rounds} {
    incr round
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $eco/final/route_drc.$round.rpt -verbose 1
    set violations [check_antennas -report_file $eco/final/antenna.$round.rpt]
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
fail_on [llength [floating_supply_pins]] "supply pins on no net"
drt::check_drc -output_file $eco/final/drc.rpt
puts "eco: [report_count $eco/final/drc.rpt] routing violations, $violations antenna violations"

# the database, the layout and the netlist of revision B
write_db $eco/final/$top.odb
write_def $eco/final/$top.def
write_verilog -remove_cells [list $tap_cells {*}$fill_cells] $eco/final/$top.v
set file [open $eco/final/patch.txt w]
foreach inst $added {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach gone $removed {
    puts $file "removed [join $gone { }]"
}
foreach link $stitched {
    puts $file "stitched [join $link { }]"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} {
        continue
    }
    lassign [dict get $original $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        puts $file "resized $name $master [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne [list $x $y]} {
        puts $file "moved $name $x $y [join [$inst getLocation] { }]"
    }
}
foreach match $matches {
    puts $file "matched $match"
}
puts $file "fill_removed [llength $fill_removed]"
puts $file "nets_rerouted $rerouted"
close $file

# the chains of revision B, in the form of the scan stitching stage's list
set file [open $eco/final/chains.txt w]
dict for {index flops} $chain_order {
    set order {}
    foreach flop $flops {
        lassign $flop name clock
        lappend order [list $name $clock]
        foreach link $stitched {
            if {[lindex $link 1] == $index && [plain [lindex $link 2]] eq [plain $name]} {
                lappend order [list [lindex $link 0] $clock]
            }
        }
    }
    set place 0
    foreach flop $order {
        puts $file "$index $place [lindex $flop 1] [lindex $flop 0]"
        incr place
    }
}
close $file

# timing on extracted wires at the slow corner, and the worst path through the patch
extract_parasitics -ext_model_file $kit/../libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $eco/final/$top.$corner.spef
read_spef $eco/final/$top.$corner.spef
read_constraints func
# figures go to the ECO's own folder
set build $eco
report_figures final func
lassign [patch_slacks] patch_setup patch_hold tracker_loop
report_checks -path_delay max -through [patch_pins] -fields {slew cap fanout} > $eco/final/patch.setup.rpt
report_checks -path_delay min -through [patch_pins] > $eco/final/patch.hold.rpt
set file [open $eco/final/figures.func.txt a]
puts $file "patch_setup: $patch_setup"
puts $file "patch_hold: $patch_hold"
puts $file "placed_patch_setup: $placed_setup"
puts $file "placed_tracker_loop: $placed_loop"
close $file
puts "eco: worst path through the patch: setup $patch_setup ns, hold $patch_hold ns"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/final/limits.rpt
