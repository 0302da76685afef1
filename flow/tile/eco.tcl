source [file dirname [info script]]/kit.tcl
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]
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
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/eco.before.setup.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 > $results/eco.before.hold.rpt

# The repairs aim at the router's estimate of switching neighbours, which
# sign-off does not time (floorplan chapter, Crosstalk).
if {$env(XTALK_REPAIR)} {
    source $env(XTALK_REPAIR_HOOK)
    lassign [misses $results/eco.before.electrical.rpt] setup hold electrical
    puts $report [format "routed, with the estimate of crosstalk: setup worst slack %.1f ps at ss, hold %.1f ps" \
        $setup $hold]
    flush $report
}

# The ECO runs wherever the routed tile misses the margins that the
# repairs aim at, since flat timing of the top reads hold inside a tile a few
# ps worse than the tile alone.
if {$setup >= $env(SETUP_MARGIN) && $hold >= $env(HOLD_MARGIN) && $electrical == 0} {
    if {$env(XTALK_REPAIR)} {
        source $env(XTALK_OFF_HOOK)
    }
    puts $report "nothing to repair"
    close $report
} else {
    # The repair changes as few cells as it can: cells that it leaves as they
    # were are locked while the new and resized ones are legalized, and only
    # the nets on changed cells lose their wires.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $env(SETUP_MARGIN)
    # aimed at the estimate, repair leaves the paths that it cannot close,
    # so setup is repaired once more as sign-off times it
    if {$env(XTALK_REPAIR)} {
        source $env(XTALK_OFF_HOOK)
        repair_timing -setup -setup_margin $env(SETUP_MARGIN)
        source $env(XTALK_REPAIR_HOOK)
    }
    # the kit's hold buffers serve hold repair alone
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $env(HOLD_MARGIN)
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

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
    detailed_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }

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
    detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $results/eco.drc.rpt -verbose 1

    set fillers {}
    foreach tag $env(VT_TAGS) {
        lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }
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
        report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/eco.xtalk.setup.rpt
        report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 > $results/eco.xtalk.hold.rpt
        source $env(XTALK_OFF_HOOK)
    }
    lassign [misses $results/eco.electrical.rpt] setup hold electrical
    puts $report [format "after the ECO: %d cells changed on %d nets, setup worst slack %.1f ps at ss, hold %.1f ps, %d electrical violations, %d router violations" \
        [llength $changed] [dict size $nets] $setup $hold $electrical $violations]
    close $report
    report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $results/eco.setup.rpt
    report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 > $results/eco.hold.rpt
}

set env(COLUMNS_SITES) $results/columns.tsv
set env(COLUMNS_REPORT) $results/columns.eco.rpt
source checks/tile_columns.tcl

save_stage eco
