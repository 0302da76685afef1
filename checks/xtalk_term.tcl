source flow/top/kit.tcl
read_db $env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/sanderling_attn.func.sdc
set_propagated_clock [all_clocks]
source $env(KIT)/setRC.tcl

set report [open $env(REPORT) w]
proc note {text} {
    puts $::report $text
    puts $text
}

extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
write_spef $env(RESULTS)/xtalk_term.spef
foreach corner {ss ff} {
    read_spef -corner $corner -keep_capacitive_coupling $env(RESULTS)/xtalk_term.spef
}

proc worst_to {end} {
    set paths [find_timing_paths -path_delay max -scenes ss -to $end -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no setup path to $end"
    }
    return [lindex $paths 0]
}
proc slack_to {end} {
    get_property [worst_to $end] slack
}
proc with_estimate {script} {
    source $::env(XTALK_HOOK)
    set result [uplevel 1 $script]
    source $::env(XTALK_OFF_HOOK)
    return $result
}

# worst setup path with the estimate, and the nets and cells on it
source $env(XTALK_HOOK)
set worst [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
source $env(XTALK_OFF_HOOK)
set end [get_full_name [get_property $worst endpoint]]
set path_cells {}
set path_nets {}
foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        dict set path_cells [get_full_name $cell] 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict set path_nets [get_full_name $net] $net
    }
}
set plain [slack_to $end]
set estimated [with_estimate { slack_to $end }]
note "worst setup path with the estimate: [get_full_name [get_property $worst startpoint]] to $end"
note [format "slack at ss: %.1f ps without the estimate, %.1f ps with it, %.1f ps added" $plain $estimated [expr {$plain - $estimated}]]

# drivers: the planned repeaters on the worst return path with the estimate,
# sized up in the timer alone, since the term grows with the delay of each
# stage into its wire
source $env(XTALK_HOOK)
set returns [get_nets -quiet -of_objects [get_pins -quiet repeater_return_*/Y]]
if {![llength $returns]} {
    error "no planned return repeater in $env(DATABASE)"
}
set return_path [lindex [find_timing_paths -path_delay max -scenes ss -through $returns -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1] 0]
source $env(XTALK_OFF_HOOK)
set return_end [get_full_name [get_property $return_path endpoint]]
set sized {}
foreach point [get_property $return_path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [string match repeater_* [get_full_name $cell]]} {
        dict set sized [get_full_name $cell] [get_property $cell ref_name]
    }
}
set before [list [slack_to $return_end] [with_estimate { slack_to $return_end }]]
set block [ord::get_db_block]
dict for {name master} $sized {
    [$block findInst $name] setDoNotTouch 0
    replace_cell [get_cells $name] $env(REPEATER_TRY)
}
set after [list [slack_to $return_end] [with_estimate { slack_to $return_end }]]
dict for {name master} $sized {
    replace_cell [get_cells $name] $master
}
note "worst return path with the estimate: [get_full_name [get_property $return_path startpoint]] to $return_end"
note [format "  %d planned repeaters as placed (%s): %.1f ps without the estimate, %.1f ps with it" \
    [dict size $sized] [lsort -unique [dict values $sized]] {*}$before]
note [format "  the same as %s: %.1f ps without the estimate, %.1f ps with it" $env(REPEATER_TRY) {*}$after]

# the nets that the extractor couples to the path's wires
set partners {}
foreach net [dict values $path_nets] {
    with_output_to_variable text { report_net_couplings -corner ss $net }
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s+([0-9.]+)$} $line -> partner coupling] && ![dict exists $path_nets $partner]} {
            dict set partners $partner 1
        }
    }
}
if {![dict size $partners]} {
    error "the extractor couples no net to the worst path"
}

proc hold_still {cells} {
    foreach cell $cells {
        if {![dict exists $::path_cells [get_full_name $cell]]} {
            set_disable_timing $cell
        }
    }
}
set drivers {}
foreach name [dict keys $partners] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
        lappend drivers [get_cells -of_objects $pin]
    }
}
hold_still $drivers
set coupled [with_estimate { slack_to $end }]
note [format "drivers of the %d coupled nets held still: %.1f ps with the estimate" [dict size $partners] $coupled]

hold_still [concat [all_registers -cells] [get_cells -quiet g_tile*]]
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne [get_full_name [get_property $worst startpoint]]} {
        set_disable_timing $port
    }
}
set still [with_estimate { slack_to $end }]
note [format "every other register, tile and input held still: %.1f ps with the estimate, %.1f ps of the term left" \
    $still [expr {$plain - $still}]]
close $report
