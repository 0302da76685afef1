source flow/top/kit.tcl
set database build/sanderling_attn/route.odb
if {[info exists env(DATABASE)]} {
    set database $env(DATABASE)
}
read_db $database
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl

set report [open $env(REPORT) w]

proc note {text} {
    puts $::report $text
    puts $text
}

# bus bits: signal nets joined through the buffers and inverters of repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set parent {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set parent [$net getName] [$net getName]
    }
}

proc bit_of {name} {
    while {[dict get $::parent $name] ne $name} {
        set name [dict get $::parent $name]
    }
    return $name
}

foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set from [$input getNet]
    set to [$output getNet]
    if {$from eq "NULL" || $to eq "NULL"} continue
    if {![dict exists $parent [$from getName]] || ![dict exists $parent [$to getName]]} continue
    set root [bit_of [$from getName]]
    set other [bit_of [$to getName]]
    if {$root ne $other} {
        dict set parent $root $other
    }
}

# a bit is a bus as the placement judges a net: it reaches a tile pin, or
# its pins span more than BUS_LENGTH um
set spans {}
set to_tile {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set bit [bit_of [$net getName]]
    set box [$net getTermBBox]
    if {[dict exists $spans $bit]} {
        lassign [dict get $spans $bit] low high
        dict set spans $bit [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
    } else {
        dict set spans $bit [list [$box xMin] [$box xMax]]
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set to_tile $bit 1
        }
    }
}
set bus_bits {}
dict for {bit span} $spans {
    lassign $span low high
    if {[dict exists $to_tile $bit] || $high - $low > $env(BUS_LENGTH) * $dbu} {
        dict set bus_bits $bit 1
    }
}
set bus_names {}
dict for {name _} $parent {
    if {[dict exists $bus_bits [bit_of $name]]} {
        lappend bus_names $name
    }
}
if {![llength $bus_names]} {
    error "no bus net found in $database"
}
set unrouted 0
foreach name $bus_names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "$unrouted bus nets have no wire: $database is not a routed layout"
}

# extracted wires, as the flow times the routed top
extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
write_spef $results/bus_crosstalk.spef
foreach corner {ss ff} {
    read_spef -corner $corner $results/bus_crosstalk.spef
}
set bus_nets [get_nets -quiet [lmap name $bus_names {string map {[ \\[ ] \\]} $name}]]
if {[llength $bus_nets] != [llength $bus_names]} {
    error "the timer finds [llength $bus_nets] of the [llength $bus_names] bus nets"
}

# worst slack and failing ends, on paths through the bus nets and on all
proc figures {} {
    set result {}
    foreach {delay scene} {max ss min ff min ss} {
        foreach {kind through} [list bus [list -through $::bus_nets] all {}] {
            set ends [find_timing_paths -path_delay $delay -scenes $scene {*}$through -sort_by_slack \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                error "no $delay path at $scene through the $kind nets"
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} {
                error "no slack for the $kind paths, $delay at $scene"
            }
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -scenes $scene {*}$through -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                incr failing [expr {[get_property $path slack] < 0}]
            }
            dict set result $delay,$scene,$kind [list $slack $failing \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $result
}

set without [figures]

# the router's estimate of switching neighbours, from the tools' hook
source $env(XTALK_HOOK)
set with [figures]

note "bus crosstalk of $database"
note "the layout tool's estimate of switching neighbours, not a sign-off figure"
note "bus bits [dict size $bus_bits], bus nets [llength $bus_names], of [dict size $parent] signal nets"
note ""
note "worst slack in ps, with the count of endpoints below 0"
note [format "%-26s %20s %20s %10s" "" "without coupling" "with coupling" "change"]
set labels {max,ss "setup at ss" min,ff "hold at ff" min,ss "hold at ss"}
dict for {check label} $labels {
    foreach kind {bus all} {
        lassign [dict get $without $check,$kind] before failing_before
        lassign [dict get $with $check,$kind] after failing_after
        note [format "%-26s %12.1f %7d %12.1f %7d %10.1f" "$label, $kind paths" \
            $before $failing_before $after $failing_after [expr {$after - $before}]]
    }
}
note ""
dict for {check label} $labels {
    lassign [dict get $with $check,bus] slack failing start end
    note [format "worst bus path with coupling, %s: %.1f ps, from %s to %s" $label $slack $start $end]
}

# failing bus ends with coupling, by the regions of their start and end
proc region {name} {
    if {[regexp {^g_tile\[} $name]} {
        return tiles
    }
    if {![string match */* $name]} {
        return ports
    }
    set parts [split [lindex [split $name /] 0] .]
    if {[lindex $parts 0] eq "u_centre" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

set counts {}
set worst {}
foreach end [find_timing_paths -path_delay max -scenes ss -through $bus_nets -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    set key "[region [get_full_name [get_property $end startpoint]]] to [region [get_full_name [get_property $end endpoint]]]"
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}
if {[dict size $counts]} {
    note ""
    note "setup ends below 0 at ss with coupling, bus paths, by region"
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        note [format "%5d  worst %7.1f ps  %s" $count [dict get $worst $key] $key]
    }
}
close $report

# worst bus paths with coupling
report_checks -path_delay max -scenes ss -through $bus_nets -fields {cap slew} -digits 1 > $results/bus_crosstalk.setup.rpt
report_checks -path_delay min -scenes ff -through $bus_nets -digits 1 > $results/bus_crosstalk.hold.rpt
