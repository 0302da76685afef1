source $env(ECO_KIT)
set started [clock seconds]
set design $env(ECO_DESIGN)
read_db $env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $env(ECO_LAYERS) -] bottom_layer top_layer

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl
set_routing_layers -signal $env(ECO_LAYERS) -clock $env(ECO_LAYERS)

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

# worst setup at SS, hold at SS and at FF
proc level_slack {} {
    list [worst_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff]
}

proc pin_slack {pin} {
    lmap {delay scene} {max ss min ss min ff} {
        set ends [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene]
        expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "untimed"}
    }
}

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

# The patch is written in these three commands. Gate spares alone are
# taken: the spare flops sit on the scan chains, and the tie cells hold the
# other spares of their cluster.
set spare_cells {
    inv INVx2 buf BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1
    aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x2 xnor2 XNOR2x2
}
set spares {}
set touched {}
set pins_before {}
set wire_before {}
set load_slack {}
set moved_loads {}

proc take_spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} $name - cluster kind]
        || ![dict exists $::spare_cells $kind]} {
        error "patch: $name is not a gate spare"
    }
    set master [[$inst getMaster] getName]
    if {![string match "[dict get $::spare_cells $kind]_ASAP7_75t_*" $master]} {
        error "patch: $name is a $master, not a spare of kind $kind"
    }
    if {[dict exists $::spares $name]} {
        error "patch: $name is taken twice"
    }
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
        error "patch: $name is not held as a spare"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [net_name $net] ne "spare_${cluster}_tie_low"} {
            error "patch: $name has [[$iterm getMTerm] getName] on [net_name $net], not on its tie"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "patch: $name drives [$net getName] already"
        }
    }
    $inst setDoNotTouch 0
    lassign [$inst getLocation] x y
    dict set ::spares $name [list $kind $master "[um $x] [um $y]" $cluster [spare_pins $inst]]
}

proc spare_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pins "[[$iterm getMTerm] getName] [net_name [$iterm getNet]]"
        }
    }
    join $pins ", "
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

# the edits, inside the incremental global route
global_route -start_incremental
source $env(ECO_PATCH)
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set edited [clock seconds]

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/eco.drc.rpt -verbose 1
set routed [clock seconds]
set markers [open $results/eco.drc.rpt]
set violations [regexp -all -line {^violation type} [read $markers]]
close $markers
set antennas [check_antennas -report_file $results/eco.antenna.rpt]
set wire_after {}
dict for {name net} $touched {
    set wire [$net getWire]
    dict set wire_after $name [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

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
set report [open $results/eco.rpt w]
puts $report "metal-only ECO of $design"
puts $report "start: $env(ECO_START)"
puts $report "patch: $env(ECO_PATCH)"
if {[llength $changes]} {
    puts $report "\ncells changed, so no layout is written: [llength $changes]"
    puts $report [join $changes \n]
    close $report
    error "[llength $changes] cells were added, removed, moved or resized; see $results/eco.rpt"
}

# Written ahead of extraction, which drops the router's patches. The netlist
# leaves out taps and fillers, as the final stage does.
write_db $results/$design.odb
write_def $results/$design.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/$design.v

# DEF routing statements of every net, each net's sorted
proc net_wiring {file} {
    set channel [open $file]
    set wiring {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp {^NETS [0-9]+} $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        set line [string trim $line]
        if {[regexp {^- (\S+)} $line - name]} {
            set statements {}
        } elseif {[regexp {^(?:\+ (?:ROUTED|FIXED|COVER) |NEW )(.*?)(?: ;)?$} $line - statement]} {
            lappend statements $statement
        }
        if {[string index $line end] eq ";"} {
            dict set wiring [string map {\\ {}} $name] [lsort $statements]
        }
    }
    close $channel
    return $wiring
}

# the points of DEF statements in um, a * being the point before
proc statement_points {statements} {
    set points {}
    foreach statement $statements {
        set x 0
        set y 0
        foreach {- px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} [regsub {RECT \(.*\)} $statement {}]] {
            if {$px ne "*"} {
                set x $px
            }
            if {$py ne "*"} {
                set y $py
            }
            lappend points [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        }
    }
    return $points
}

# Every net whose statements differ is rerouted. Those beyond the patch are
# placed by their distance from the patch's wires, old and new.
set wiring_before [net_wiring $env(ECO_START_DEF)]
set wiring_after [net_wiring $results/$design.def]
set patch_points {}
foreach name [dict keys $touched] {
    foreach wiring [list $wiring_before $wiring_after] {
        if {[dict exists $wiring $name]} {
            lappend patch_points {*}[statement_points [dict get $wiring $name]]
        }
    }
}
set rerouted {}
set beyond {}
dict for {name after} $wiring_after {
    set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
    if {$before eq $after} {
        continue
    }
    lappend rerouted $name
    if {[dict exists $touched $name]} {
        continue
    }
    set removed [lmap statement $before {if {$statement in $after} continue; set statement}]
    set added [lmap statement $after {if {$statement in $before} continue; set statement}]
    set nearest Inf
    foreach point [statement_points [concat $removed $added]] {
        lassign $point x y
        foreach patch_point $patch_points {
            lassign $patch_point px py
            set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
        }
    }
    set net [$block findNet $name]
    lappend beyond [list $name [llength $removed] [llength $added] $nearest [$net getSigType]]
}
set unchanged [lmap name [dict keys $touched] {if {$name in $rerouted} continue; set name}]

# parasitics and timing of the result, as the final stage gives them
extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
if {$env(ECO_SPEF_CORNERS) eq ""} {
    write_spef $results/$design.spef
    set spef(ss) $results/$design.spef
    set spef(ff) $results/$design.spef
} else {
    foreach corner $env(ECO_SPEF_CORNERS) {
        write_spef $results/${design}_$corner.spef
        set spef($corner) $results/${design}_$corner.spef
    }
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef($corner)
}
set level_after [level_slack]
set summary [open $results/final.summary w]
puts $summary [format "setup: worst slack %.1f ps at ss, TNS %.1f ps" \
    [lindex $level_after 0] [total_negative_slack -max -scene ss]]
puts $summary [format "hold: worst slack %.1f ps at ss, %.1f ps at ff" \
    [lindex $level_after 1] [lindex $level_after 2]]
close $summary
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/eco.setup.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 > $results/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco.electrical.rpt
file delete $results/eco.loads.rpt
foreach load $moved_loads {
    report_checks -through [get_pins $load] -path_delay max -scenes ss -fields {cap slew} -digits 1 >> $results/eco.loads.rpt
    report_checks -through [get_pins $load] -path_delay min -scenes ff -fields {cap slew} -digits 1 >> $results/eco.loads.rpt
}

# the report
puts $report "\nspares used: [dict size $spares]"
puts $report [format "%-24s %-6s %-20s %-18s %-8s %s" spare kind cell "site (um)" cluster "pins before; after"]
dict for {name spare} $spares {
    lassign $spare kind master site cluster pins
    puts $report [format "%-24s %-6s %-20s %-18s %-8s %s; %s" $name $kind $master $site $cluster $pins \
        [spare_pins [$block findInst $name]]]
}

puts $report "\nnets touched by the patch: [dict size $touched]"
puts $report [format "%-28s %10s %10s  %s" net "wire (um)" after "pins that left; pins that joined"]
dict for {name net} $touched {
    set before [dict get $pins_before $name]
    set after [pin_names $net]
    set left [lmap pin $before {if {$pin in $after} continue; set pin}]
    set joined [lmap pin $after {if {$pin in $before} continue; set pin}]
    puts $report [format "%-28s %10s %10s  %s; %s" $name [um [dict get $wire_before $name]] \
        [um [dict get $wire_after $name]] [expr {[llength $left] ? [join $left " "] : "-"}] \
        [expr {[llength $joined] ? [join $joined " "] : "-"}]]
}
if {[llength $unchanged]} {
    puts $report "touched nets whose wiring is unchanged: [join $unchanged { }]"
}

puts $report "\nnets rerouted: [llength $rerouted], beyond the patch: [llength $beyond]"
puts $report [format "%-36s %8s %6s %10s  %s" net removed added "from (um)" reason]
# A net whose changed shapes lie within a few tracks of the patch's wires
# was moved by the router to clear a rule beside them; any other is left for
# the engineer to explain.
set neighbour_um 1.0
foreach entry [lsort -real -index 3 $beyond] {
    lassign $entry name removed added nearest type
    if {$nearest <= $neighbour_um} {
        set reason "neighbour of the patch's wires, moved by the detailed router to clear a rule beside them"
    } else {
        set reason "not beside the patch's wires: to be explained"
    }
    if {$type eq "CLOCK"} {
        set reason "clock net, $reason"
    }
    puts $report [format "%-36s %8d %6d %10.2f  %s" $name $removed $added $nearest $reason]
}

puts $report "\ncells added, removed, moved or resized: 0 of [llength [$block getInsts]]"
puts $report "router violations: $violations, antenna violations: $antennas"

puts $report "\nslack (ps)                           start      after"
foreach label {"setup at ss" "hold at ss" "hold at ff"} before $level_before after $level_after {
    puts $report [format "%-32s %9.1f %10.1f" "$design, $label" $before $after]
}
dict for {load before} $load_slack {
    set after [pin_slack $load]
    foreach label {"setup at ss" "hold at ss" "hold at ff"} was $before now $after {
        puts $report [format "%-32s %9s %10s" "$load, $label" $was $now]
    }
}

set finished [clock seconds]
puts $report [format "\nrun time: %d s, of which edits and global route %d s, detailed route %d s" \
    [expr {$finished - $started}] [expr {$edited - $started}] [expr {$routed - $edited}]]
close $report

# lane columns after the change
if {[info exists env(ECO_COLUMNS_SITES)]} {
    set env(COLUMNS_SITES) $env(ECO_COLUMNS_SITES)
    set env(COLUMNS_REPORT) $results/columns.rpt
    source checks/tile_columns.tcl
}
