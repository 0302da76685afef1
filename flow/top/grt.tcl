source [file dirname [info script]]/kit.tcl
read_db $results/cts.odb

# The placement's repair buffers the buses into and over the tiles, since the
# flow plans no repeaters for them. On the global routes the layout tool's own
# cures of those nets would add some 10,600 buffers for crosstalk, which
# sign-off does not time, so its setting is sourced from the tool's hook.
source $env(PNR_HOOK)
set ::clock_tree_built 1
read_sdc $env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# global route
global_route -congestion_report_file $results/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
set before [open $results/grt.before.summary w]
puts $before [format "setup: worst slack %.1f ps at ss, TNS %.1f ps" \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss]]
puts $before [format "hold: worst slack %.1f ps at ss, %.1f ps at ff" \
    [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
close $before

# repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
# the kit's hold buffers serve hold repair alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
straighten_buffers
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $results/grt.congestion.rpt
check_placement
estimate_parasitics -global_routing

set report [open $results/grt.summary w]
# The router's estimate of switching neighbours is read here on the global
# routes, while the repairs aim at it only in the ECO (floorplan chapter,
# Crosstalk). Aimed at it here, repair took 3,681 ends on estimated wires and
# left 3,019 violations to the detailed router.
if {$env(XTALK_REPAIR)} {
    source $env(XTALK_HOOK)
    puts $report [format "with the estimate of crosstalk: setup worst slack %.1f ps at ss, TNS %.1f ps, hold %.1f ps at ss, %.1f ps at ff" \
        [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
    report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/grt.xtalk.setup.rpt
    source $env(XTALK_OFF_HOOK)
}
puts $report [format "setup: worst slack %.1f ps at ss, TNS %.1f ps" \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss]]
puts $report [format "hold: worst slack %.1f ps at ss, %.1f ps at ff" \
    [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
close $report
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/grt.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $results/grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/grt.electrical.rpt

# the crowded places, from a route of a copy that changes nothing
check_routability -allow_congestion -report_file $results/grt.congestion.rpt

save_stage grt
