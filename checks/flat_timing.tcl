set report [open $env(REPORT) w]

proc note {text} {
    puts $::report $text
    puts $text
}

# sta links from Liberty alone, the router's timer needs the cells' LEF too
if {[llength [info commands read_lef]]} {
    foreach lef $env(KIT_LEFS) {
        read_lef $lef
    }
}
foreach lib $env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $env(TILE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design sanderling_attn

# clocks ideal before the trees, then through the top's tree and each tile's
if {$env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $env(SDC)

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, so the registers behind the gates would go untimed in shift. The
# case analysis on scan_en is lifted there, as in the layout flow, which times
# the functional paths at the shift period as well.
if {$env(MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
if {$env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
    set clocks "propagated through both levels' trees"
} else {
    set clocks "ideal"
}

# tile instances, found from their cells' names
set tile_pattern {^(g_tile\[[0-9]+\]\.u_tile)/}
set tiles {}
set top_hold_buffers 0
set tile_hold_buffers 0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set in_tile [regexp $tile_pattern $name -> tile]
    if {$in_tile} {
        dict set tiles $tile 1
    }
    if {[regexp {(^|/)hold[0-9]+$} $name]} {
        incr [expr {$in_tile ? "tile_hold_buffers" : "top_hold_buffers"}]
    }
}
set tiles [lsort -dictionary [dict keys $tiles]]
if {![llength $tiles]} {
    error "no tile instance in $env(TOP_NETLIST)"
}

# parasitics, the tile's file at each tile instance
# The nets that cross a tile's edge must come joined at the tile pins in the
# top's file, with the tile's file stripped of its port nets. Read apart, the
# timer keeps one part of each such net, and the wire to a load in the tile
# has no delay.
set parasitics {}
if {$env(TILE_SPEF) ne ""} {
    foreach tile $tiles {
        read_spef -path $tile $env(TILE_SPEF)
    }
    lappend parasitics "tiles $env(TILE_SPEF)"
}
if {$env(TOP_SPEF) ne ""} {
    read_spef $env(TOP_SPEF)
    lappend parasitics "top $env(TOP_SPEF)"
}
set missing {}
if {$env(TOP_SPEF) eq ""} {
    lappend missing top
}
if {$env(TILE_SPEF) eq ""} {
    lappend missing tiles
}
if {[llength $missing]} {
    if {!$env(WITHOUT_SPEF)} {
        error "no SPEF for the [join $missing { and }], and FLAT_WITHOUT_SPEF is not 1"
    }
    lappend parasitics "no SPEF for the [join $missing { and }], whose wires have no delay (FLAT_WITHOUT_SPEF=1)"
}

set misses 0
note "flat timing of sanderling_attn, mode $env(MODE), corner $env(CORNER)"
note "netlists: $env(TOP_NETLIST), and $env(TILE_NETLIST) for [llength $tiles] tiles"
note "parasitics: [join $parasitics {, }]"
note "clocks: $clocks"

# instance names hold brackets, which a pattern takes as a set
proc escaped {tile} {
    string map {[ \\[ ] \\]} $tile
}

# leaf pins and ports on a pin's net, through the hierarchy
proc connected {pin} {
    set pins {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_hierarchical]} {
            lappend pins $other
        }
    }
    $iterator finish
    return $pins
}

# drivers without parasitics
# A driver that loads nothing (an unused adder output, a net with one pin) has
# no wire to time. Every other one is a miss.
if {![llength $missing]} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set section ""
    set counts {}
    set listed {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            set section $kind
            dict set counts $kind $count
            dict set listed $kind {}
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
            dict lappend listed $section $name
        } elseif {[regexp {^  +\S+$} $line] && $section eq "partially unannotated"} {
            continue
        } elseif {[string trim $line] ne ""} {
            error "annotation report line not understood: $line"
        }
    }
    foreach kind {unannotated "partially unannotated"} {
        if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $listed $kind]]} {
            error "annotation report gives no whole list of $kind drivers"
        }
    }
    set loadless 0
    set loaded {}
    foreach name [dict get $listed unannotated] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            error "unannotated driver $name not found"
        }
        set loads 0
        foreach other [connected $pin] {
            incr loads [$other is_load]
        }
        if {$loads} {
            lappend loaded $name
        } else {
            incr loadless
        }
    }
    set partial [dict get $listed "partially unannotated"]
    note "drivers without parasitics: $loadless that drive nothing, [llength $loaded] that drive a load"
    if {[llength $loaded]} {
        note "MISS [llength $loaded] drivers with loads but without parasitics, such as [lrange $loaded 0 4]"
        incr misses
    }
    if {[llength $partial]} {
        note "MISS [llength $partial] drivers with some loads without parasitics, such as [lrange $partial 0 4]"
        incr misses
    }

    # wires into the tiles: a load that the top's net reaches without delay
    # was left out of that net's parasitics
    set crossing 0
    set constant 0
    set undriven 0
    set ideal {}
    foreach tile $tiles {
        set prefix $tile/
        foreach tile_pin [get_pins [escaped $tile]/* -filter "direction == input"] {
            set drivers {}
            set loads {}
            foreach pin [connected $tile_pin] {
                if {[$pin is_driver]} {
                    lappend drivers $pin
                } elseif {[string first $prefix [get_full_name $pin]] == 0} {
                    lappend loads $pin
                }
            }
            if {[llength $drivers] != 1} {
                incr undriven
                continue
            }
            set driver [lindex $drivers 0]
            foreach pin $loads {
                set same 1
                foreach arrival {arrival_max_rise arrival_max_fall} {
                    set from [get_property $driver $arrival]
                    if {![string is double -strict $from] || abs($from) > 1e6} {
                        set same -1
                        break
                    }
                    if {[get_property $pin $arrival] != $from} {
                        set same 0
                    }
                }
                if {$same < 0} {
                    incr constant
                    continue
                }
                incr crossing
                if {$same} {
                    lappend ideal [get_full_name $pin]
                }
            }
        }
    }
    if {!$crossing} {
        error "no net from the top into a tile was found"
    }
    if {[llength $ideal]} {
        note "MISS [llength $ideal] of $crossing loads in the tiles reached without wire delay, such as [lrange $ideal 0 4]"
        incr misses
    } else {
        note "loads in the tiles on the top's nets: $crossing, each with its wire ($constant more on constant nets, $undriven tile pins without one driver)"
    }
}

# registers on each side of the tiles' edges
# The lockup latches take part in shift alone, so the functional mode leaves
# them out.
set tile_registers {}
set top_registers {}
set latches 0
foreach cell [all_registers -cells] {
    if {[regexp $tile_pattern [get_full_name $cell]]} {
        lappend tile_registers $cell
    } elseif {$env(MODE) eq "func" && [string match DLL* [get_property $cell ref_name]]} {
        incr latches
    } else {
        lappend top_registers $cell
    }
}
note "registers: [llength $top_registers] in the top, [llength $tile_registers] in the tiles, $latches lockup latches left out"

proc worst_path {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

# path classes across the tiles' edges, by the tile pins that they pass
# A class must have paths in the modes named, and setup is judged at ss and
# hold at every corner.
set classes {
    top-to-tile broadcast {bc_*}            {func shift}
    top-to-tile reset     {rst_n}           {func shift}
    top-to-tile scan      {scan_in* scan_en} {shift}
    tile-to-top unload    {ul_*}            {func shift}
    tile-to-top scan      {scan_out*}       {shift}
}
foreach {delay check judged} [list max setup [expr {$env(CORNER) eq "ss"}] min hold 1] {
    foreach {kind class ports modes} $classes {
        set through {}
        foreach tile $tiles {
            foreach port $ports {
                lappend through {*}[get_pins -quiet [escaped $tile]/$port]
            }
        }
        if {$kind eq "top-to-tile"} {
            set ends [list -from $top_registers -to $tile_registers]
        } else {
            set ends [list -from $tile_registers -to $top_registers]
        }
        set worst [worst_path $delay {*}$ends -through $through]
        if {![llength $worst]} {
            if {$env(MODE) in $modes} {
                note "MISS $check $kind $class: no path"
                incr misses
            } else {
                note "$check $kind $class: no path in this mode"
            }
            continue
        }
        lassign $worst slack start end
        set line [format "%s %s %s: worst slack %.1f ps, from %s to %s" $check $kind $class $slack $start $end]
        if {$judged && $slack < 0} {
            note "MISS $line"
            incr misses
        } elseif {$judged} {
            note $line
        } else {
            note "$line (not judged at this corner)"
        }
    }
}

# hold of scan_en in shift
# Sign-off holds scan_en at 1 in shift and the layout flow cuts every path from
# the port, so only this check times them. The port is judged as held for
# SCAN_EN_HOLD ps after the clock at the top register nearest the top's own
# mean arrival, which is how the integration notes count it. The constraints
# count it from the register nearest the mean of all registers, which here
# takes in the tiles' registers, and that register can be clocked earlier.
if {$env(MODE) eq "shift"} {
    # Arrivals are read after a whole search and before the search from the
    # port, since sta crashed when it read them after that search.
    sta::worst_slack_cmd min
    set latencies {}
    foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
        if {![regexp $tile_pattern [get_full_name $pin]]} {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            lappend latencies [list [expr {($early + $late) / 2}] $early [get_full_name $pin]]
        }
    }
    set top_mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $latencies {
        list [expr {abs([lindex $entry 0] - $top_mean)}] {*}[lrange $entry 1 2]
    }]] 0]
    lassign $nearest -> reference_early reference
    set change [get_property [sta::get_port_pin [get_ports scan_en]] arrival_min_rise]
    note [format "scan_en reference: %s, early clock %.1f ps, the top's %d registers' mean %.1f ps" \
        $reference $reference_early [llength $latencies] $top_mean]

    set ends [find_timing_paths -path_delay min -from [get_ports scan_en] -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        note "MISS hold scan_en: no path"
        incr misses
    } else {
        set end [lindex $ends 0]
        set constrained [get_property $end slack]
        set slack [expr {$constrained + $reference_early + $env(SCAN_EN_HOLD) - $change}]
        set line [format "hold scan_en: worst slack %.1f ps with the port held %s ps, from scan_en to %s (%.1f ps with it changing at %.1f ps, as constrained)" \
            $slack $env(SCAN_EN_HOLD) [get_full_name [get_property $end endpoint]] $constrained $change]
        if {$slack < 0} {
            note "MISS $line"
            incr misses
        } else {
            note $line
        }
    }
}

# every path, for comparison with each level's own timing
foreach {delay check} {max setup min hold} {
    lassign [worst_path $delay] slack from to
    note [format "%s all paths: worst slack %.1f ps, from %s to %s" $check $slack $from $to]
}
note "hold buffers (instances named hold<N>): $top_hold_buffers in the top, $tile_hold_buffers in the tiles"
note "flat timing $env(MODE) $env(CORNER): [expr {$misses ? "$misses misses" : "pass"}]"
close $report
