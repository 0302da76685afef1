source $env(ECO_KIT)
source [file dirname [info script]]/eco_common.tcl
set started [clock seconds]
read_db $env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl

# timing of the start on its own parasitics
foreach corner {ss ff} {
    read_spef -corner $corner $env(ECO_START_SPEF_$corner)
}
set level_before [level_slack]

# every cell as it stands, fill and taps too
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The patch is written in the commands below. The gate spares are held
# (dont_touch) until taken. The spare flops are left free for the clock tree
# and sit on the scan chains, so a taken flop keeps its clock, scan pins and
# chain load, and the patch may move only its D and add loads to its QN.
set spare_cells {
    inv INVx2 buf BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1
    aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x2 xnor2 XNOR2x2 flop SDFHx1
}
set spares {}
set touched {}
set pins_before {}
set wire_before {}
set load_slack {}
set moved_loads {}
set fixed_pins {}
set scan_port [$block findBTerm scan_en]

proc take_spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} $name - cluster kind]
        || ![dict exists $::spare_cells $kind]} {
        error "patch: $name is not a spare gate or flop"
    }
    set master [[$inst getMaster] getName]
    if {![string match "[dict get $::spare_cells $kind]_ASAP7_75t_*" $master]} {
        error "patch: $name is a $master, not a spare of kind $kind"
    }
    if {[dict exists $::spares $name]} {
        error "patch: $name is taken twice"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "patch: $name is [$inst getPlacementStatus], not FIRM as a spare"
    }
    set tie spare_${cluster}_tie_low
    if {$kind eq "flop"} {
        set chain [check_spare_flop $inst $tie]
    } else {
        if {![$inst isDoNotTouch]} {
            error "patch: $name is not held as a spare"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && [net_name $net] ne $tie} {
                error "patch: $name has [[$iterm getMTerm] getName] on [net_name $net], not on its tie"
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                error "patch: $name drives [$net getName] already"
            }
        }
        $inst setDoNotTouch 0
        set chain {}
    }
    lassign [$inst getLocation] x y
    dict set ::spares $name [list $kind $master [um $x] [um $y] $cluster [spare_pins $inst] $chain]
}

# A spare flop must be free, with D on its tie, SE on scan_en through
# buffers, SI on a chain and QN driving the next element of its chain.
proc check_spare_flop {inst tie} {
    set name [$inst getName]
    if {[$inst isDoNotTouch]} {
        error "patch: spare flop $name is dont_touch, which the clock tree and the chains need free"
    }
    set data [[$inst findITerm D] getNet]
    if {[net_name $data] ne $tie} {
        error "patch: $name has D on [net_name $data], not on its tie"
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [lrange [source_through $enable] 0 1] ne [list port $::scan_port]
        || [lindex [source_through $enable] 2] % 2} {
        error "patch: $name has SE on [net_name $enable], which scan_en does not drive"
    }
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq "NULL" || [string match spare_*_tie_* [$scan_input getName]]} {
        error "patch: $name has SI on [net_name $scan_input], not on a scan chain"
    }
    if {![chain_source [source_through $scan_input]]} {
        error "patch: $name has SI on [$scan_input getName], which no scan chain drives"
    }
    set output [[$inst findITerm QN] getNet]
    set chained 0
    if {$output ne "NULL"} {
        foreach sink [sinks_through $output] {
            incr chained [chain_sink $sink]
        }
    }
    if {!$chained} {
        error "patch: $name drives [net_name $output] from QN, which reaches no scan input"
    }

    # the pins that the patch must leave where they are
    foreach pin {CLK SE SI QN} {
        dict set ::fixed_pins $name/$pin "pin $pin of spare flop $name"
    }
    set loads [net_loads $output]
    foreach load $loads {
        dict set ::fixed_pins $load "the chain load of spare flop $name"
    }
    list [net_name [[$inst findITerm CLK] getNet]] [$scan_input getName] [$enable getName] $loads
}

# the output net of a taken spare, for a patch to name
proc spare_output {name} {
    if {![dict exists $::spares $name]} {
        error "patch: spare $name is not taken"
    }
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    error "patch: spare $name drives no net"
}

proc add_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    dict set ::touched $name [odb::dbNet_create $::block $name]
    dict set ::pins_before $name {}
    dict set ::wire_before $name 0
}

# A net is recorded as it was, with the slack through each of its loads,
# before the patch first changes it.
proc touch {net} {
    set name [$net getName]
    if {[dict exists $::touched $name]} {
        return
    }
    dict set ::touched $name $net
    dict set ::pins_before $name [pin_names $net]
    set wire [$net getWire]
    dict set ::wire_before $name [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match spare_* [$inst getName]]} {
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            dict set ::load_slack $pin [pin_slack $pin]
        }
    }
}

# The tie nets keep dont_touch, lifted only while a spare's input leaves one.
proc move_pin {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $name has no pin $pin"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "patch: no net $net_name"
    }
    if {[dict exists $::fixed_pins $name/$pin]} {
        error "patch: $name/$pin is [dict get $::fixed_pins $name/$pin], which must not move"
    }
    if {[string match spare_* $name]} {
        if {![dict exists $::spares $name]} {
            error "patch: spare $name is not taken"
        }
    } elseif {[$iterm isInputSignal]} {
        lappend ::moved_loads $name/$pin
    } else {
        error "patch: $name/$pin is not a load"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    touch $net
    $iterm connect $net
}

source $env(ECO_PATCH)

# no cell added, removed, moved or resized
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
        lappend changes "added $name: $now"
        continue
    }
    if {[dict get $cells $name] ne $now} {
        lappend changes "changed $name: [dict get $cells $name] to $now"
    }
    dict unset cells $name
}
foreach name [dict keys $cells] {
    lappend changes "removed $name: [dict get $cells $name]"
}
if {[llength $changes]} {
    set report [open $results/eco.rpt w]
    puts $report "metal-only ECO of $env(ECO_DESIGN)"
    puts $report "patch: $env(ECO_PATCH)"
    puts $report "\ncells changed, so no layout is written: [llength $changes]"
    puts $report [join $changes \n]
    close $report
    error "[llength $changes] cells were added, removed, moved or resized; see $results/eco.rpt"
}

# The touched nets lose their wires. The patched design goes to the held
# route as DEF, and the database keeps what DEF does not carry (dont_touch,
# FIRM placement), so the routed wiring is later read into it.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_db $results/patched.odb
write_def $results/patched.def
set names [open $results/touched.txt w]
puts $names [join [dict keys $touched] \n]
close $names

# what the final step reports against
set state [open $results/eco.state w]
foreach variable {started level_before spares pins_before wire_before load_slack moved_loads} {
    puts $state [list set $variable [set $variable]]
}
puts $state [list set edited [clock seconds]]
close $state
