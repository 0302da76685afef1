# The drop analysis sources this script on a routed copy whose grid it has
# removed, with grid_only set.
if {![info exists grid_only]} {
    source [file dirname [info script]]/kit.tcl
    read_db $results/floorplan.odb
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's rows get the tile's rails and M5 straps. M6 and M7 carry only
# sparse straps over the tiles, because the broadcast runs on M6 and its
# drops on M7, and the M8/M9 mesh spreads the supply along the die. The M9
# straps are the pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $env(STRAP_PITCH) -offset [expr {$env(STRAP_PITCH) / 2}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 10.8

# With M7 every 21.6 um alone, a channel's rows drew their current along up
# to 10.8 um of the thin M6 strap, and the top dropped 2.84% of the supply.
# The west strip, each channel and the centre therefore get M7 pairs of
# their own, about 10.8 um apart, and a pair is left out where a regular one
# already stands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
}
set gaps {}
set x [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $x} {
        lappend gaps [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
}
if {[$core xMax] > $x} {
    lappend gaps [list $x [$core xMax]]
}
if {![llength $gaps]} {
    error "pdn: no room beside the tiles for M7 straps"
}

set pair [expr {2 * 0.544 + 0.16}]
set extra 0
foreach gap $gaps {
    lassign $gap x0 x1
    set width [expr {double($x1 - $x0) / $dbu}]
    set count [expr {max(1, round($width / 10.8))}]
    for {set k 0} {$k < $count} {incr k} {
        set offset [expr {double($x0 - [$core xMin]) / $dbu + ($k + 0.5) * $width / $count - $pair / 2}]
        set regular [expr {10.8 + 21.6 * round(($offset - 10.8) / 21.6)}]
        if {abs($offset - $regular) < $pair + 0.16} continue
        add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -number_of_straps 1 \
            -offset [format %.3f $offset]
        incr extra
    }
}
puts "pdn: $extra M7 pairs beside the tiles in [llength $gaps] gaps"

add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 10.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# cut pitches that keep the kit's via spacing rules on V6 and V8
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the tiles' M5 straps, joined from the M6 straps above them
define_pdn_grid -name tiles -macro -cells attn_tile
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

if {![info exists grid_only]} {
    save_stage pdn
}
