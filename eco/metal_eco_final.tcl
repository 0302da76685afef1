source $env(ECO_KIT)
source [file dirname [info script]]/eco_common.tcl
set design $env(ECO_DESIGN)
read_db $results/patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $results/eco.state

# The held route's wiring of the touched nets goes into the patched
# database statement by statement, as the DEF gives it, so that the
# database keeps every setting of the flow.
set channel [open $results/wiring.def]
set text [read $channel]
close $channel
if {![regexp {\nNETS \d+ ;\n(.*)\nEND NETS} $text - entries]} {
    error "no NETS section in $results/wiring.def"
}
set touched {}
foreach entry [regexp -all -inline {    - [^;]*;} $entries] {
    set name [lindex [string trim $entry] 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the held route gives net $name, which the patched design lacks"
    }
    dict set touched $name $net
    if {[$net getWire] ne "NULL"} {
        error "net $name has wires in the patched design"
    }
    set statements [regexp -all -inline -line {^\s*(?:\+ ROUTED|NEW) .*$} $entry]
    if {![llength $statements]} continue
    set rule [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach statement $statements {
        set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} [string map {"+ ROUTED" "" NEW "" ";" ""} $statement]]
        set layer [$tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} {
            error "net $name: no layer [lindex $tokens 0]"
        }
        set tokens [lrange $tokens 1 end]
        if {[lindex $tokens 0] eq "TAPER" || $rule eq "NULL"} {
            $encoder newPath $layer ROUTED
            set tokens [lrange $tokens [expr {[lindex $tokens 0] eq "TAPER"}] end]
        } else {
            $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        }
        set last {0 0}
        for {set index 0} {$index < [llength $tokens]} {incr index} {
            set token [lindex $tokens $index]
            if {[string index $token 0] eq "("} {
                set values [string trim $token "( )"]
                set point [lmap value [lrange $values 0 1] old $last {expr {$value eq "*" ? $old : $value}}]
                $encoder addPoint {*}$point {*}[lrange $values 2 end]
                set last $point
            } elseif {$token eq "RECT"} {
                $encoder addRect {*}[string trim [lindex $tokens [incr index]] "( )"]
            } elseif {[set via [$tech findVia $token]] ne "NULL"} {
                $encoder addTechVia $via
            } elseif {[set via [$block findVia $token]] ne "NULL"} {
                $encoder addVia $via
            } else {
                error "net $name: '$token' not understood in: $statement"
            }
        }
    }
    $encoder end
}
if {[lsort [dict keys $touched]] ne [lsort [dict keys $pins_before]]} {
    error "the held route gives nets [lsort [dict keys $touched]], not the touched [lsort [dict keys $pins_before]]"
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
            dict set wiring $name [lsort $statements]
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
set antennas [check_antennas -report_file $results/eco.antenna.rpt]
set markers [open $results/held_route.drc.rpt]
set violations [regexp -all -line {^violation type} [read $markers]]
close $markers

# parasitics and timing of the result, as the final stage gives them
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl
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

# the spares taken, for the spare table and its check
set table [open $results/spares_used.tsv w]
puts $table [join {spare kind cluster x_um y_um} \t]
dict for {name spare} $spares {
    lassign $spare kind master x y cluster
    puts $table [join [list $name $kind $cluster $x $y] \t]
}
close $table

# the report
set report [open $results/eco.rpt w]
puts $report "metal-only ECO of $design"
puts $report "start: $env(ECO_START)"
puts $report "patch: $env(ECO_PATCH)"
puts $report "routing layers of the touched nets: $env(ECO_LAYERS), every other net held"

puts $report "\nspares used: [dict size $spares]"
puts $report [format "%-24s %-6s %-20s %-18s %-8s %s" spare kind cell "site (um)" cluster "pins before; after"]
dict for {name spare} $spares {
    lassign $spare kind master x y cluster pins
    puts $report [format "%-24s %-6s %-20s %-18s %-8s %s; %s" $name $kind $master "$x $y" $cluster $pins \
        [spare_pins [$block findInst $name]]]
}
set flops [dict filter $spares script {name spare} {expr {[lindex $spare 0] eq "flop"}}]
if {[dict size $flops]} {
    puts $report "\nspare flops, kept on their clock and chain"
    puts $report [format "%-24s %-6s %-22s %-22s %-22s %s" spare "" clock "scan input" "scan enable" "chain load"]
    dict for {name spare} $flops {
        set inst [$block findInst $name]
        set chain_after [list [net_name [[$inst findITerm CLK] getNet]] [net_name [[$inst findITerm SI] getNet]] \
            [net_name [[$inst findITerm SE] getNet]]]
        set loads_now [net_loads [[$inst findITerm QN] getNet]]
        set loads_after [lmap load [lindex $spare 6 3] {expr {$load in $loads_now ? $load : "-"}}]
        lappend chain_after $loads_after
        foreach label {before after} values [list [lindex $spare 6] $chain_after] {
            lassign $values clock scan_input scan_enable loads
            puts $report [format "%-24s %-6s %-22s %-22s %-22s %s" $name $label $clock $scan_input $scan_enable [join $loads " "]]
        }
        if {[lrange [lindex $spare 6] 0 3] ne $chain_after} {
            error "spare flop $name lost its clock, scan pins or chain load; see $results/eco.rpt"
        }
    }
}

puts $report "\nnets touched by the patch: [dict size $touched]"
puts $report [format "%-28s %10s %10s  %s" net "wire (um)" after "pins that left; pins that joined"]
dict for {name net} $touched {
    set before [dict get $pins_before $name]
    set after [pin_names $net]
    set left [lmap pin $before {if {$pin in $after} continue; set pin}]
    set joined [lmap pin $after {if {$pin in $before} continue; set pin}]
    set wire [$net getWire]
    puts $report [format "%-28s %10s %10s  %s; %s" $name [um [dict get $wire_before $name]] \
        [um [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]] [expr {[llength $left] ? [join $left " "] : "-"}] \
        [expr {[llength $joined] ? [join $joined " "] : "-"}]]
}
if {[llength $unchanged]} {
    puts $report "touched nets whose wiring is unchanged: [join $unchanged { }]"
}

# With every other net held, no net beyond the patch can move. One that
# does points at the held route or the splice, and is left to the engineer.
puts $report "\nnets rerouted: [llength $rerouted], beyond the patch: [llength $beyond]"
puts $report [format "%-36s %8s %6s %10s  %s" net removed added "from (um)" reason]
foreach entry [lsort -real -index 3 $beyond] {
    lassign $entry name removed added nearest type
    set reason "held, yet its wiring differs: to be explained"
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
set routed [file mtime $results/routed.def]
puts $report [format "\nrun time: %d s, of which the patch %d s, holding the other nets and routing %d s, splice, extraction and report %d s" \
    [expr {$finished - $started}] [expr {$edited - $started}] [expr {$routed - $edited}] [expr {$finished - $routed}]]
close $report
if {[llength $beyond]} {
    puts "WARNING: [llength $beyond] held nets were rerouted; see $results/eco.rpt"
}

# lane columns after the change
if {[info exists env(ECO_COLUMNS_SITES)]} {
    set env(COLUMNS_SITES) $env(ECO_COLUMNS_SITES)
    set env(COLUMNS_REPORT) $results/columns.rpt
    source checks/tile_columns.tcl
}
