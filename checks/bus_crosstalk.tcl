set level $env(LEVEL)
set mode $env(MODE)
if {$level ni {top tile}} {
    error "LEVEL is top or tile, not $level"
}
if {$mode ni {func shift}} {
    error "MODE is func or shift, not $mode"
}
source flow/$level/kit.tcl
set database $env(DATABASE)
read_db $database
set ::clock_tree_built 1
read_sdc $env(SDC)

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, so the registers behind the gates would go untimed in shift. The
# case analysis on scan_en is lifted there, as in flat timing.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl

set report [open $env(REPORT) w]

proc note {text} {
    puts $::report $text
    puts $text
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set parent {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set parent [$net getName] [$net getName]
    }
}
if {![dict size $parent]} {
    error "no signal net in $database"
}

# bus bits: signal nets joined through the buffers and inverters of repair
proc bit_of {name} {
    while {[dict get $::parent $name] ne $name} {
        set name [dict get $::parent $name]
    }
    return $name
}

set bus_bits {}
set bus_names {}
if {$level eq "top"} {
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
    dict for {bit span} $spans {
        lassign $span low high
        if {[dict exists $to_tile $bit] || $high - $low > $env(BUS_LENGTH) * $dbu} {
            dict set bus_bits $bit 1
        }
    }
    dict for {name _} $parent {
        if {[dict exists $bus_bits [bit_of $name]]} {
            lappend bus_names $name
        }
    }
    if {![llength $bus_names]} {
        error "no bus net found in $database"
    }
    set wired $bus_names
    set wired_kind "bus nets"
} else {
    set wired [dict keys $parent]
    set wired_kind "signal nets"
}

# a layout without wires is refused
set unrouted 0
foreach name $wired {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "$unrouted $wired_kind have no wire: $database is not a routed layout"
}

# extracted wires, as the flow times the routed layout
extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
write_spef $results/bus_crosstalk.spef
foreach corner {ss ff} {
    read_spef -corner $corner $results/bus_crosstalk.spef
}
set kinds {all {}}
if {$level eq "top"} {
    set bus_nets [get_nets -quiet [lmap name $bus_names {string map {[ \\[ ] \\]} $name}]]
    if {[llength $bus_nets] != [llength $bus_names]} {
        error "the timer finds [llength $bus_nets] of the [llength $bus_names] bus nets"
    }
    set kinds [list bus [list -through $bus_nets] all {}]
}

# bus classes of the top
# A path takes the class of the planned repeaters that it passes. A path
# without one is classed by its start and end, as the repeater stage classes
# nets by the regions of their ends.
set repeater_class {}
if {$level eq "top"} {
    set source [open $env(REPEATERS)]
    set header [gets $source]
    if {[lrange [split $header \t] 0 2] ne {repeater class net}} {
        error "$env(REPEATERS): not a list of repeaters"
    }
    while {[gets $source line] >= 0} {
        lassign [split $line \t] name class
        if {$class eq "other"} {
            set class "reset and sequencer"
        }
        dict set repeater_class $name $class
    }
    close $source
    set missing 0
    dict for {name class} $repeater_class {
        if {[$block findInst $name] eq "NULL"} {
            incr missing
        }
    }
    if {![dict size $repeater_class] || $missing} {
        error "$env(REPEATERS): $missing of [dict size $repeater_class] repeaters are not in $database"
    }
}
set classes {source far near merge return "reset and sequencer" scan other}

proc path_class {start end pins} {
    foreach pin $pins {
        set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $::repeater_class $inst]} {
            return [dict get $::repeater_class $inst]
        }
    }
    set tile {^g_tile\[[0-9]+\]\.u_tile/}
    if {[regexp {^scan_(in|en)} $start] || [string match scan_out* $end] || [regexp "${tile}scan_out" $start]
        || [regexp "${tile}scan_(in|en)" $end] || [regexp {/(SI|SE)$} $end]} {
        return scan
    }
    if {[regexp {^(rst_n|seq_)} $start] || [string match seq_* $end] || [regexp "${tile}rst_n" $end]
        || [string match u_west_strip.* $start] || [string match u_west_strip.* $end]} {
        return "reset and sequencer"
    }
    if {[regexp "${tile}ul_" $start]} {
        return merge
    }
    if {[regexp "${tile}bc_" $end]} {
        return [expr {[regexp {^u_(west|east)_stage\.} $start] ? "far" : "near"}]
    }
    if {[regexp {^u_(west|east)_stage\.} $start] && [string match u_centre.* $end]} {
        return return
    }
    if {[regexp {^u_centre\.u_(west|east)_source\.} $start] && [regexp {^u_(west|east)_stage\.} $end]} {
        return source
    }
    return other
}

proc points_of {path} {
    lmap point [get_property $path points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
}

# worst slack, failing ends and timed ends of each check, by kind of path
# An endpoint counts as timed when the timer returns a path end for it with
# no bound on slack. At the top each end's worst path is classed, and its
# points are kept.
set checks {max ss min ff min ss}
proc figures {} {
    set result {}
    foreach {delay scene} $::checks {
        foreach {kind through} $::kinds {
            set ends [find_timing_paths -path_delay $delay -scenes $scene {*}$through -slack_max 1e30 \
                -group_path_count 100000000 -endpoint_path_count 1]
            if {![llength $ends]} {
                error "nothing timed: no $delay path at $scene on the $kind paths of $::database in $::mode"
            }
            set worst ""
            set failing 0
            foreach end $ends {
                set slack [get_property $end slack]
                if {![string is double -strict $slack]} {
                    error "no slack on a $kind path, $delay at $scene"
                }
                incr failing [expr {$slack < 0}]
                if {$worst eq "" || $slack < [get_property $worst slack]} {
                    set worst $end
                }
            }
            dict set result $delay,$scene,$kind [list [get_property $worst slack] $failing [llength $ends] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            if {$::level ne "top" || $kind ne "all"} continue
            foreach end $ends {
                set start [get_full_name [get_property $end startpoint]]
                set finish [get_full_name [get_property $end endpoint]]
                set points [points_of $end]
                set class [path_class $start $finish [lmap point $points {lindex $point 0}]]
                set slack [get_property $end slack]
                set key $delay,$scene,$class
                if {![dict exists $result $key]} {
                    dict set result $key [list $slack 0 0 $finish]
                }
                lassign [dict get $result $key] worst failing count worst_end
                if {$slack < $worst} {
                    set worst $slack
                    set worst_end $finish
                }
                dict set result $key [list $worst [expr {$failing + ($slack < 0)}] [incr count] $worst_end]
                dict set result path,$delay,$scene,$finish [list $slack $start $points]
            }
        }
    }
    return $result
}

# each tile port's time in ps from its tile's mean clock arrival at SS, worst
# over the tiles, as the tile budget cross-check counts it in flat timing
# The top sees the tile by its timing view, so the tile's mean clock arrival
# is the arrival at its clock pin, midway between early and late, plus the
# midpoint of the view's shortest and longest clock tree paths inside.
proc table_value {values index slew} {
    for {set k 1} {$k < [llength $index] - 1 && $slew > [lindex $index $k]} {incr k} {}
    set x0 [lindex $index [expr {$k - 1}]]
    set x1 [lindex $index $k]
    set y0 [lindex $values [expr {$k - 1}]]
    set y1 [lindex $values $k]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc tree_paths {} {
    set source [open $::env(TILE_LIB_SS)]
    set text [read $source]
    close $source
    set found {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "$::env(TILE_LIB_SS): no $side clock tree path"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "$::env(TILE_LIB_SS): no index for $template"
        }
        dict set found $side [list [split $values ,] [split $index ,]]
    }
    return $found
}

# clock arrival at a pin in one scene, early or late, from the timer's paths
proc clock_arrival {pin scene side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> name] && $name eq $scene} {
            set time [expr {[$path arrival] * 1e12}]
            set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
        }
    }
    $paths finish
    if {$found eq ""} {
        error "no $side clock arrival at [get_full_name $pin] in scene $scene"
    }
    return $found
}

proc tile_ports {file} {
    set tree [tree_paths]
    set period [get_property [get_clocks clk] period]
    set uncertainty_setup 30.0
    set uncertainty_hold 8.0
    set scene ss
    set tiles [lsort -dictionary [lmap inst [get_cells *] {
        expr {[get_property $inst ref_name] eq "attn_tile" ? [get_full_name $inst] : [continue]}
    }]]
    if {![llength $tiles]} {
        error "no tile instance in $::database"
    }
    set worst {}
    set constant_ports {}
    set bases {}
    foreach tile $tiles {
        set escaped [string map {[ \\[ ] \\]} $tile]
        set clock_pin [get_pins $escaped/clk]
        set inside {}
        foreach side {min max} {
            lassign [dict get $tree $side] values index
            lappend inside [table_value $values $index [get_property $clock_pin slew_max]]
        }
        set base [expr {([clock_arrival $clock_pin $scene min] + [clock_arrival $clock_pin $scene max]
            + [lindex $inside 0] + [lindex $inside 1]) / 2.0}]
        lappend bases $base
        foreach tile_pin [get_pins $escaped/*] {
            set port [$tile_pin port_name]
            if {$port eq "clk"} continue
            set late {}
            set early {}
            if {[get_property $tile_pin direction] eq "input"} {
                set side input
                foreach edge {rise fall} {
                    foreach {delay values} {max late min early} {
                        set end [lindex [find_timing_paths -path_delay $delay -scenes ss -${edge}_to $tile_pin \
                            -group_path_count 1 -endpoint_path_count 1] 0]
                        if {$end ne ""} {
                            lappend $values [get_property $end arrival]
                        }
                    }
                }
                if {![llength $late] || ![llength $early]} {
                    dict set constant_ports $port [list input $tile]
                    continue
                }
                set late [expr {[tcl::mathfunc::max {*}$late] - $base}]
                set early [expr {[tcl::mathfunc::min {*}$early] - $base}]
            } else {
                set side output
                foreach edge {rise fall} {
                    foreach {delay values sign} {max late 1 min early -1} {
                        set end [lindex [find_timing_paths -path_delay $delay -scenes ss -${edge}_through $tile_pin \
                            -group_path_count 1 -endpoint_path_count 1] 0]
                        if {$end ne ""} {
                            set arrival [get_property [lindex [get_property $end points] 0] arrival]
                            lappend $values [expr {$arrival + $sign * [get_property $end slack]}]
                        }
                    }
                }
                if {![llength $late] || ![llength $early]} {
                    dict set constant_ports $port [list output $tile]
                    continue
                }
                set late [expr {$period - $uncertainty_setup + $base - [tcl::mathfunc::min {*}$late]}]
                set early [expr {$base + $uncertainty_hold - [tcl::mathfunc::max {*}$early]}]
            }
            set name $tile/$port
            if {![dict exists $worst $port]} {
                dict set worst $port [list $side $late $early $name]
                continue
            }
            lassign [dict get $worst $port] side_before late_before early_before name_before
            if {$late > $late_before} {
                set late_before $late
                set name_before $name
            }
            dict set worst $port [list $side $late_before [expr {min($early, $early_before)}] $name_before]
        }
    }
    if {![dict size $worst]} {
        error "no tile port timed in $::database"
    }
    set out [open $file w]
    dict for {port values} $worst {
        lassign $values side late early name
        puts $out [format "%s %s %.1f %.1f %s" $port $side $late $early $name]
    }
    dict for {port values} $constant_ports {
        if {![dict exists $worst $port]} {
            lassign $values side tile
            puts $out [format "%s %s constant constant %s/%s" $port $side $tile $port]
        }
    }
    close $out
    set bases [lsort -real $bases]
    return [format "%.1f to %.1f ps" [lindex $bases 0] [lindex $bases end]]
}

set tile_budgets [expr {$level eq "top" && $mode eq "func"}]
set without [figures]
if {$tile_budgets} {
    set base_without [tile_ports $results/tile_ports.without.ports]
}

# the router's estimate of switching neighbours, from the tools' hook
source $env(XTALK_HOOK)
set with [figures]
if {$tile_budgets} {
    set base_with [tile_ports $results/tile_ports.with.ports]
}

note "crosstalk of $database, $level, mode $mode"
note "the layout tool's estimate of switching neighbours, not a sign-off figure"
if {$level eq "top"} {
    note "bus bits [dict size $bus_bits], bus nets [llength $bus_names], of [dict size $parent] signal nets"
} else {
    note "[dict size $parent] signal nets, all paths"
}
note ""
note "worst slack in ps, with the count of endpoints below 0 and of endpoints timed"
note [format "%-26s %28s %28s %10s" "" "without coupling" "with coupling" "change"]
set labels {max,ss "setup at ss" min,ff "hold at ff" min,ss "hold at ss"}
dict for {check label} $labels {
    foreach {kind _} $kinds {
        lassign [dict get $without $check,$kind] before failing_before timed_before
        lassign [dict get $with $check,$kind] after failing_after timed_after
        note [format "%-26s %12.1f %7d %7d %12.1f %7d %7d %10.1f" "$label, $kind paths" \
            $before $failing_before $timed_before $after $failing_after $timed_after [expr {$after - $before}]]
    }
}
note ""
dict for {check label} $labels {
    set kind [lindex $kinds 0]
    lassign [dict get $with $check,$kind] slack failing timed start end
    note [format "worst %s path with coupling, %s: %.1f ps, from %s to %s" $kind $label $slack $start $end]
}

if {$level eq "top"} {
    # every timed end by the class of its worst path
    note ""
    note "all paths by bus class: worst slack in ps, endpoints below 0, endpoints timed"
    dict for {check label} $labels {
        note $label
        note [format "  %-20s %28s %28s" class "without coupling" "with coupling"]
        foreach class $classes {
            set row [format "  %-20s" $class]
            foreach figures [list $without $with] {
                if {[dict exists $figures $check,$class]} {
                    lassign [dict get $figures $check,$class] slack failing count
                    append row [format " %12.1f %7d %7d" $slack $failing $count]
                } else {
                    append row [format " %12s %7d %7d" - 0 0]
                }
            }
            note $row
        }
    }

    # The worst path of each class with coupling, stage by stage against the
    # same path without it. Where the worst path to that end without coupling
    # passes other pins, the path is timed again through the pins found with.
    set paths [open $results/bus_crosstalk.classes.rpt w]
    puts $paths "worst path of each bus class with coupling, arrival and stage delay in ps, without and with coupling"
    dict for {check label} $labels {
        lassign [split $check ,] delay scene
        foreach class $classes {
            if {![dict exists $with $check,$class]} continue
            set end [lindex [dict get $with $check,$class] 3]
            lassign [dict get $with path,$check,$end] slack_with start points_with
            lassign [dict get $without path,$check,$end] slack_without start_without points_without
            set pins [lmap point $points_with {lindex $point 0}]
            set same [expr {$pins eq [lmap point $points_without {lindex $point 0}]}]
            puts $paths ""
            puts $paths [format "%s, %s: from %s to %s, slack %.1f ps without coupling, %.1f ps with" \
                $label $class $start $end $slack_without $slack_with]
            if {!$same} {
                puts $paths "  the worst path to this end without coupling passes other pins, from $start_without"
            }
            set arrivals_without {}
            foreach point $points_without {
                dict set arrivals_without [lindex $point 0] [lindex $point 1]
            }
            puts $paths [format "  %9s %9s %9s %9s %9s  %s" "without" "stage" "with" "stage" "change" pin]
            set previous {}
            foreach point $points_with {
                lassign $point pin arrival
                set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
                if {$previous ne "" && $pin ne [lindex $points_with end 0]
                    && (![llength $object] || [get_property $object direction] ne "output")} continue
                if {[dict exists $arrivals_without $pin]} {
                    set before [dict get $arrivals_without $pin]
                } else {
                    set before ""
                }
                if {$previous eq "" || $before eq "" || [lindex $previous 0] eq ""} {
                    puts $paths [format "  %9s %9s %9.1f %9s %9s  %s" \
                        [expr {$before eq "" ? "-" : [format %.1f $before]}] "" $arrival "" "" $pin]
                } else {
                    lassign $previous earlier_without earlier_with
                    set stage_without [expr {$before - $earlier_without}]
                    set stage_with [expr {$arrival - $earlier_with}]
                    puts $paths [format "  %9.1f %9.1f %9.1f %9.1f %+9.1f  %s" $before $stage_without \
                        $arrival $stage_with [expr {$stage_with - $stage_without}] $pin]
                }
                set previous [list $before $arrival]
            }
        }
    }
    close $paths
    note ""
    note "worst path of each class, stage by stage: $results/bus_crosstalk.classes.rpt"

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
}

if {$tile_budgets} {
    note ""
    note "tile ports in the top's own timing at ss: $results/tile_ports.without.ports and .with.ports"
    note "mean clock arrival at the tiles' registers by the view, without coupling $base_without, with $base_with"
} elseif {$level eq "top"} {
    note ""
    note "tile ports: the tile's budgets hold in the func mode only, so they are not read in $mode"
}
close $report

# worst paths with coupling
set through [lindex $kinds 1]
report_checks -path_delay max -scenes ss {*}$through -fields {cap slew} -digits 1 > $results/bus_crosstalk.setup.rpt
report_checks -path_delay min -scenes ff {*}$through -digits 1 > $results/bus_crosstalk.hold.rpt
