source [file dirname [info script]]/kit.tcl
read_db $results/grt.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# detailed route, cut off after ROUTE_TIME_LIMIT seconds when that is set
set limit {}
if {$env(ROUTE_TIME_LIMIT) > 0} {
    set limit [list -droute_time_limit $env(ROUTE_TIME_LIMIT)]
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 {*}$limit \
    -output_drc $results/route.drc.rpt -verbose 1

# Plain fillers only: the decap cells carry M1 shapes, which can break
# spacing to wires that are already routed.
set fillers {}
foreach tag $env(VT_TAGS) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

detailed_route -check_only -output_drc $results/route.drc.rpt
set markers [open $results/route.drc.rpt]
set violations [regexp -all -line {^violation type} [read $markers]]
close $markers
set report [open $results/route.summary w]
puts $report "router violations after fill: $violations"
close $report

save_stage detail_route
