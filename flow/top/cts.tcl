source [file dirname [info script]]/kit.tcl
read_db $results/place.odb
read_sdc $env(SDC)
source $env(KIT)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_wire_rc -clock -layer M5

# clock tree
#
# The tiles' clock pins are sinks that carry the tile's own insertion delay
# from its Liberty view, so the tree reaches them that much earlier than the
# top's registers. The registers that talk to a tile are then clocked with
# the tile's own registers, as the hold budget across the tile's edge needs.
set clock_buffers {}
foreach size $env(CTS_BUFFERS) {
    lappend clock_buffers BUF${size}_ASAP7_75t_[lindex $env(VT_TAGS) 0]
}

# The spare flops leave the clock while the tree is built and then hang on
# its nearest ungated leaf, since as sinks of their own they moved the tree
# (see flow/top/place.tcl).
set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        lappend spare_flops $inst
    }
}
clock_tree_synthesis -buf_list $clock_buffers -max_slew $env(CTS_MAX_SLEW) -max_skew $env(CTS_MAX_SKEW)

proc ungated {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
    }
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [ungated $inst]} {
        lappend leaves $inst
    }
}
set hung 0
foreach inst $spare_flops {
    lassign [$inst getLocation] x y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $leaf]
        }
    }
    set output [lindex [lmap iterm [[lindex $nearest 1] getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0]
    [$inst findITerm CLK] connect [$output getNet]
    incr hung
}
puts "spare flops hung on the tree's leaves: $hung"
join_regions
detailed_placement
estimate_parasitics -placement
report_cts -out_file $results/cts.rpt

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
# the kit's hold buffers serve hold repair alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
straighten_buffers
join_regions
detailed_placement
check_placement
estimate_parasitics -placement

set report [open $results/cts.summary w]
puts $report [format "setup: worst slack %.1f ps at ss, TNS %.1f ps" \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss]]
puts $report [format "hold: worst slack %.1f ps at ss, %.1f ps at ff" \
    [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
close $report
report_clock_latency -scenes ss -digits 1 > $results/cts.latency.rpt
report_clock_skew -scenes ss -digits 1 >> $results/cts.latency.rpt
report_clock_latency -scenes ff -digits 1 >> $results/cts.latency.rpt
report_clock_skew -scenes ff -digits 1 >> $results/cts.latency.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/cts.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $results/cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts.electrical.rpt

save_stage cts 1
