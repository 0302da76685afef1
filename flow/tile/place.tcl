source [file dirname [info script]]/kit.tcl
read_db $results/columns.odb
read_sdc $env(SDC)
source $env(KIT)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# The layout leaves scan_en free, so that the scan paths are placed, buffered
# and later repaired for hold as well; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

# spare clusters on four columns, each halfway between two lane columns, and
# five rows (floorplan chapter, Spare cells)
set core [[ord::get_db_block] getCoreArea]
set lane_pitch [expr {[$core dx] / 16.0}]
set spare_centres {}
foreach column {2 6 10 14} {
    foreach row {0 1 2 3 4} {
        lappend spare_centres [list c[expr {$column / 4}]r$row \
            [expr {round([$core xMin] + $column * $lane_pitch)}] \
            [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / 5.0)}]]
    }
}
set spare_slot [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]

# Each lane column's span, over the whole core height, is kept clear. A
# column flop that meets a tap stands a few sites aside, so a column is up to
# 1.8 um wide.
set spans [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] || [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    if {[dict exists $spans $lane]} {
        lassign [dict get $spans $lane] x0 x1
        dict set spans $lane [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
        dict set spans $lane [list [$box xMin] [$box xMax]]
    }
}
set spare_keep_out {}
dict for {lane span} $spans {
    lappend spare_keep_out [list [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]]
}
source [file dirname [info script]]/../spares.tcl

source [file dirname [info script]]/stitch.tcl

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

save_stage place 1
