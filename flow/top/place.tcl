source [file dirname [info script]]/kit.tcl
# With planned repeaters the stage registers and repeaters are placed and
# locked by the repeater stage, and the layout tool's cure of nets near
# hardened blocks is off from here on, since its buffers would only double
# the repeaters.
if {$env(TOP_REPEATERS)} {
    read_db $results/repeaters.odb
    source $env(PNR_HOOK)
} else {
    read_db $results/scan.odb
}
read_sdc $env(SDC)
source $env(KIT)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# The layout leaves scan_en free, so that the scan paths are placed, buffered
# and later repaired for hold as well. Sign-off holds scan_en constant in each
# mode, so the paths from the port itself are not repaired for setup: across
# the die they could never meet the functional period. They are repaired for
# hold, since in shift the port's nearest flops, in the west strip, took
# scan_en 10.5 ps too early at FF in flat timing.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# one tie cell for each tied pin, so that no constant crosses the die
repair_tie_fanout -separation 1

if {$env(TOP_REPEATERS)} {
    set stage_registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isSequential]} {
            lappend stage_registers $inst
        }
    }
    puts "registers placed beside tile pins: [llength $stage_registers]"
} else {
    source [file dirname [info script]]/stages.tcl
}
global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

# Spare clusters (floorplan chapter, Spare cells) in four rows, and in
# columns at most 15 um apart across each space between tiles: one in the
# west strip and in each channel, five across the centre with its two
# channels. They go in before the stage registers are released, so that they
# keep clear of them and of the repeaters.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {1 * $dbu}]
set edges [list [$core xMin]]
foreach tile [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]] {
    lappend edges [expr {[lindex $tile 0] - $halo}] [expr {[lindex $tile 1] + $halo}]
}
lappend edges [$core xMax]
set spare_centres {}
set column 0
foreach {x0 x1} $edges {
    set width [expr {$x1 - $x0}]
    if {$width < 2 * $dbu} continue
    set columns [expr {int(ceil(double($width) / (15 * $dbu)))}]
    for {set c 0} {$c < $columns} {incr c} {
        for {set row 0} {$row < 4} {incr row} {
            lappend spare_centres [list c${column}r$row \
                [expr {round($x0 + ($c + 0.5) * $width / double($columns))}] \
                [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / 4.0)}]]
        }
        incr column
    }
}
set spare_slot [expr {3 * $dbu}]

# The spare flops join the clock once the tree is built (flow/top/cts.tcl).
# As sinks of their own, 160 flops across every channel moved the tree, and
# the tiles' clock pins came 38 ps early against the near stages, past the
# unload group's least output delay.
set spare_clock_now 0

# Each planned repeater keeps one site on either side and the rows above and
# below free of spares, so that no spare abuts one.
set site [[lindex [$block getRows] 0] getSite]
set spare_keep_out {}
foreach inst [$block getInsts] {
    if {![string match repeater_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend spare_keep_out [list [expr {[$box xMin] - [$site getWidth]}] [expr {[$box yMin] - [$site getHeight]}] \
        [expr {[$box xMax] + [$site getWidth]}] [expr {[$box yMax] + [$site getHeight]}]]
}
source [file dirname [info script]]/../spares.tcl

foreach inst $stage_registers {
    $inst setPlacementStatus PLACED
}

source [file dirname [info script]]/stitch.tcl

# Nets that cross a tile or reach its pins keep to M4 to M7, where the
# broadcast and unload buses are planned, so that repairs price them on those
# layers and not on the slow lower ones.
set long_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    set to_tile 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set to_tile 1
        }
    }
    if {$to_tile || [$box dx] > $env(BUS_LENGTH) * [[ord::get_db_block] getDbUnitsPerMicron]} {
        lappend long_nets [$net getName]
    }
}
set_net_routing -layers M4-M7 [get_nets $long_nets]
puts "nets kept to M4 to M7: [llength $long_nets]"

estimate_parasitics -placement
buffer_ports
repair_design
straighten_buffers
join_regions
detailed_placement
check_placement

# The spare flops stand on the clock root in the placed top, so that every
# register is clocked for its checks. The clock tree stage takes them off
# again while it builds the tree, and then hangs each on a leaf.
set clock [[[ord::get_db_block] findBTerm clk] getNet]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        [$inst findITerm CLK] connect $clock
    }
}

save_stage place 1
