source [file dirname [info script]]/kit.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# global route
set_global_routing_layer_adjustment M2-M5 $env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $results/grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# A run is judged here, ahead of detailed routing: one that misses setup at
# SS by more than ROUTE_GIVE_UP stops, and its paths are read before any
# setting changes.
set setup [worst_slack -max -scene ss]
set report [open $results/grt.summary w]
puts $report [format "global route: setup worst slack %.1f ps at ss, TNS %.1f ps, hold %.1f ps at ss, %.1f ps at ff" \
    $setup [total_negative_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
flush $report
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/grt.before.setup.rpt
if {$setup < -$env(ROUTE_GIVE_UP)} {
    error [format "setup misses by %.1f ps at global route" [expr {-$setup}]]
}

# The repairs aim at the router's estimate of switching neighbours
# (floorplan chapter, Crosstalk), which is judged here on the global routes.
if {$env(XTALK_REPAIR)} {
    source $env(XTALK_REPAIR_HOOK)
}

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
# the kit's hold buffers serve hold repair alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
global_route -end_incremental -congestion_report_file $results/grt.congestion.rpt
check_placement
estimate_parasitics -global_routing

if {$env(XTALK_REPAIR)} {
    puts $report [format "after repair, with the estimate of crosstalk: setup worst slack %.1f ps at ss, TNS %.1f ps, hold %.1f ps at ss, %.1f ps at ff" \
        [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
    report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/grt.xtalk.setup.rpt
    report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 > $results/grt.xtalk.hold.rpt
    source $env(XTALK_OFF_HOOK)
}
puts $report [format "after repair: setup worst slack %.1f ps at ss, TNS %.1f ps, hold %.1f ps at ss, %.1f ps at ff" \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
close $report
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/grt.setup.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 > $results/grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/grt.electrical.rpt

save_stage grt
