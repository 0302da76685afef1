source [file dirname [info script]]/kit.tcl
read_db $results/detail_route.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set fillers {}
foreach tag $env(VT_TAGS) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set rules $env(KIT)/rcx_patterns.rules

proc extract {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::results/eco.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::results/eco.spef
    }
}

proc misses {file} {
    set setup [worst_slack -max -scene ss]
    set hold [expr {min([worst_slack -min -scene ss], [worst_slack -min -scene ff])}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set violators [open $file]
    set electrical [regexp -all {VIOLATED} [read $violators]]
    close $violators
    list $setup $hold $electrical
}

# timing on the extracted routes
extract
lassign [misses $results/eco.before.electrical.rpt] setup hold electrical
set report [open $results/eco.summary w]
puts $report [format "routed: setup worst slack %.1f ps at ss, hold %.1f ps, %d electrical violations" \
    $setup $hold $electrical]
flush $report

# The repairs aim at the router's estimate of switching neighbours, which
# sign-off does not time (floorplan chapter, Crosstalk). Its early edges go by
# each net's wire, the input's slew and the gate, so only hold buffers cure
# hold there, and its late edges by the wire that each stage drives.
if {$env(XTALK_REPAIR)} {
    source $env(XTALK_REPAIR_HOOK)
    lassign [misses $results/eco.before.electrical.rpt] setup hold electrical
    puts $report [format "routed, with the estimate of crosstalk: setup worst slack %.1f ps at ss, hold %.1f ps" \
        $setup $hold]
    flush $report
}

# The last repair saw global routes, and a detailed route can be longer: a
# hold buffer on a long scan net ended over the slew limit, which sign-off's
# extraction puts about 5% higher still. The ECO repairs setup and hold up to
# its own margins, then slew and load with a margin of 20%, since hold repair
# had slowed a port's buffer over the limit that the global routes hid, and
# then hold once more with plain buffers where the slew repair took it back.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)
# Aimed at the estimate, repair leaves paths that it cannot close where they
# are, and one kv input then kept 13.8 ps at sign-off. Setup is repaired once
# more as sign-off times it, and hold again under the estimate.
if {$env(XTALK_REPAIR)} {
    source $env(XTALK_OFF_HOOK)
    repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)
    source $env(XTALK_REPAIR_HOOK)
}
# The kit's hold buffers serve hold repair, and the slew repair after it
# may size them too. The ECO leaves out the weakest, HB1: sized into the
# scan output of the west strip, 90 um from its pin, it gave 329 ps of slew
# once routed, where the global routes that the repair sees had read less.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN)
repair_design -slew_margin 20 -cap_margin 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN)

# A clock leaf whose registers see more than ECO_CLOCK_SLEW at SS gets the
# next larger buffer. The tree aims at the limit on estimated wires, and a
# leaf of 58 registers ended 0.8 ps over the limit at TT once routed.
set vt [lindex $env(VT_TAGS) 0]
set larger [dict create BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt \
    BUFx12_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt]
set leaves {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $env(ECO_CLOCK_SLEW)} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver ne ""} {
            dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
}
foreach leaf [dict keys $leaves] {
    set master [get_property [get_cells $leaf] ref_name]
    if {[dict exists $larger $master]} {
        replace_cell [get_cells $leaf] [dict get $larger $master]
    }
}
puts $report [format "clock leaves sized up for slew over %s ps at ss: %d" $env(ECO_CLOCK_SLEW) [dict size $leaves]]
flush $report

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, and only the nets on changed cells lose their
# wires.
set changed {}
set unlocked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    } else {
        lappend changed $inst
    }
}
join_regions
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}

if {![llength $changed]} {
    if {$env(XTALK_REPAIR)} {
        source $env(XTALK_OFF_HOOK)
    }
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    puts $report "nothing to repair"
    close $report
} else {
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $results/eco.drc.rpt -verbose 1

    filler_placement $fillers
    global_connect
    check_placement

    detailed_route -check_only -output_drc $results/eco.drc.rpt
    set markers [open $results/eco.drc.rpt]
    set violations [regexp -all -line {^violation type} [read $markers]]
    close $markers

    extract
    if {$env(XTALK_REPAIR)} {
        lassign [misses $results/eco.electrical.rpt] setup hold electrical
        puts $report [format "after the ECO, with the estimate of crosstalk: setup worst slack %.1f ps at ss, hold %.1f ps" \
            $setup $hold]
        source $env(XTALK_OFF_HOOK)
    }
    lassign [misses $results/eco.electrical.rpt] setup hold electrical
    puts $report [format "after the ECO: %d cells changed on %d nets, setup worst slack %.1f ps at ss, hold %.1f ps, %d electrical violations, %d router violations" \
        [llength $changed] [dict size $nets] $setup $hold $electrical $violations]
    close $report
}

save_stage route 1
