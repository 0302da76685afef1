source [file dirname [info script]]/kit.tcl
read_db $results/place.odb
read_sdc $env(SDC)
source $env(KIT)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
unset_case_analysis [get_ports scan_en]

# The platform prices clock wires at 51 ohm/um. The tree's trunks end up on
# M4 and M5, and M5 has 19, so the tree is built for M5 to avoid a tree that
# is deeper and later than it needs to be.
set_wire_rc -clock -layer M5

# lane columns stay where the script put them
set block [ord::get_db_block]
set sites [open $results/columns.tsv]
while {[gets $sites line] >= 0} {
    [$block findInst [lindex [split $line \t] 0]] setPlacementStatus LOCKED
}
close $sites

# clock tree
set clock_buffers {}
foreach size $env(CTS_BUFFERS) {
    lappend clock_buffers BUF${size}_ASAP7_75t_[lindex $env(VT_TAGS) 0]
}
clock_tree_synthesis -buf_list $clock_buffers -max_slew $env(CTS_MAX_SLEW) -max_skew $env(CTS_MAX_SKEW)
repair_clock_nets

# The accumulators' gates are clocked one small buffer late, so that the
# result bank's copy of each row, one inverter from the accumulator flops,
# holds without a buffer of its own. Paths into the accumulators have the
# hold slack to pay for it.
foreach gate [get_cells u_accumulator.g_gate*.u_gate.u_icg] {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_[lindex $env(VT_TAGS) 0] \
        -load_pins [get_pins [get_full_name $gate]/CLK] -buffer_name accumulator_clock -net_name accumulator_clock
}

# The pending set of value scales is clocked one small buffer late as well, so
# that the active set, which copies it through no logic, holds without a
# buffer on each of its 320 bits.
insert_buffer -buffer_cell BUFx3_ASAP7_75t_[lindex $env(VT_TAGS) 0] \
    -load_pins [get_pins u_value_scales.u_pending_gate.u_icg/CLK] -buffer_name pending_clock -net_name pending_clock
estimate_parasitics -placement
report_cts -out_file $results/cts.rpt

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
# the kit's hold buffers serve hold repair alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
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

set env(COLUMNS_SITES) $results/columns.tsv
set env(COLUMNS_REPORT) $results/columns.cts.rpt
source checks/tile_columns.tcl

save_stage cts
