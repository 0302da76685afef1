# The SAIF dump holds one entry a signal bit, with its toggle count and the time
# it spent at 0, 1 and X. Entries are kept by their path below the dump's
# scope, with the generate and instance names joined by "/".
proc read_activity {file scope} {
    global toggles duration
    array unset toggles
    set duration 0
    set depth [llength [split $scope /]]
    set stream [open $file]
    set path {}
    set blocks {}
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line -> name low high unknown count]} {
            set name [string map {\\ {}} $name]
            set toggles([join [concat [lrange $path $depth end] [list $name]] /]) [list $count $low $high $unknown]
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend path [string map {\\ {}} $name]
            lappend blocks instance
        } elseif {$line eq "(NET"} {
            lappend blocks net
        } elseif {$line eq ")"} {
            if {[lindex $blocks end] eq "instance"} {
                set path [lrange $path 0 end-1]
            }
            set blocks [lrange $blocks 0 end-1]
        } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
            continue
        } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE)( |$)} $line]} {
            error "$file: line not understood: $line"
        }
    }
    close $stream
    if {[llength $blocks]} {
        error "$file ends inside an open block"
    }
    if {![array size toggles] || $duration == 0} {
        error "$file holds no activity below $scope"
    }
}

# clock cycles in the window, from the toggles of a clock net
proc window_cycles {clock} {
    if {![info exists ::toggles($clock)]} {
        error "the dump has no clock $clock"
    }
    lassign $::toggles($clock) count low high unknown
    if {$count == 0 || $unknown > 0} {
        error "clock $clock does not run through the window"
    }
    expr {$count / 2.0}
}

# Register names survive synthesis and gate names do not. Each flop's output,
# each clock gate's gated clock and each input port but the clock is matched
# to its RTL signal, and the activity of every other net is propagated. The
# scan flops drive QN alone, so their duty is the complement of the register's.
proc register_targets {} {
    set targets {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[string match SDFH* $master] || [string match DFFH* $master]} {
            regsub {\$_[A-Z0-9_]+$} $name {} register
            lappend targets [list [get_pins -of_objects $cell -filter "name == QN"] [string map {. /} $register] 1 register]
        } elseif {[string match ICG* $master]} {
            lappend targets [list [get_pins -of_objects $cell -filter "name == GCLK"] [string map {. /} $name]/GCLK 0 register]
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clock_ports} {
            lappend targets [list $port $name 0 port]
        }
    }
    return $targets
}

# In a dump of the netlist itself every net is matched by its name, at its
# driver: a cell's output or an input port but the clock. Outputs that drive
# nothing (the carry outputs of some adders) have no net.
proc net_targets {} {
    set targets {}
    foreach cell [get_cells *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL}} {
                lappend targets [list $pin [string map {\\ {}} [get_full_name $net]] 0 net]
            }
        }
    }
    foreach target [register_targets] {
        if {[lindex $target 3] eq "port"} {
            lappend targets $target
        }
    }
    return $targets
}

# Sets the activity of every target found below prefix and returns the
# counts of each kind: matched, missing from the dump, and never written,
# which holds X through the window and so never toggles. An entry that is X
# for part of the window means that the window starts too early.
proc annotate {targets prefix cycles} {
    global toggles duration
    set counts [dict create]
    foreach target $targets {
        lassign $target object key invert kind
        if {![info exists toggles($prefix$key)]} {
            dict lappend counts missing $key
            dict incr counts $kind-missing
            continue
        }
        lassign $toggles($prefix$key) count low high unknown
        if {$unknown > 0 && $unknown < $duration} {
            error "$prefix$key is X for $unknown of $duration time units of the window"
        }
        if {$unknown == $duration} {
            set activity 0.0
            set duty 0.5
            dict incr counts $kind-unwritten
        } else {
            set activity [expr {$count / $cycles}]
            set duty [expr {double($high) / ($low + $high)}]
            if {$invert} {
                set duty [expr {1.0 - $duty}]
            }
        }
        if {$kind eq "port"} {
            set_power_activity -input_ports $object -activity $activity -duty $duty
        } else {
            set_power_activity -pins $object -activity $activity -duty $duty
        }
        dict incr counts $kind
    }
    return $counts
}

# Every net has one driver, a cell's output or an input port. The nets are
# counted by where their driver's activity came from: the dump (user),
# propagation, the clock or a constant.
proc net_origins {} {
    set origins [dict create user 0 propagated 0 clock 0 constant 0]
    foreach cell [get_cells *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            dict incr origins [lindex [get_property $pin activity] 2]
        }
    }
    foreach port [all_inputs] {
        dict incr origins [lindex [get_property $port activity] 2]
    }
    if {[dict size $origins] > 4} {
        error "nets with an activity of no known origin: $origins"
    }
    return $origins
}

# internal, switching and leakage power in mW of the whole design
proc design_power_mw {} {
    lassign [sta::design_power [sta::cmd_scene]] internal switching leakage
    list [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]
}

# Cells, leakage and dynamic power in mW by threshold voltage. Fillers and
# taps have no timing model and count nowhere, as in the SLVT check, and
# block instances are left out.
proc threshold_power {} {
    set table [dict create]
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] eq "NULL"} continue
        if {![regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> tag]} continue
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
        if {![dict exists $table $tag]} {
            dict set table $tag {0 0.0 0.0}
        }
        lassign [dict get $table $tag] cells leak dynamic
        dict set table $tag [list [incr cells] [expr {$leak + 1e3 * $leakage}] [expr {$dynamic + 1e3 * ($internal + $switching)}]]
    }
    return $table
}

# one row of a level's table: power, threshold voltages and the origin of
# each net's activity, after annotate has given its counts
set table_columns {instance cycles internal_mw switching_mw leakage_mw cells slvt_cells slvt_leakage_mw
    slvt_dynamic_mw matched missing unwritten ports tile_outputs nets_user nets_propagated nets_clock nets_constant}

proc table_row {instance cycles counts kind} {
    lassign [design_power_mw] internal switching leakage
    set thresholds [threshold_power]
    set cells 0
    dict for {tag entry} $thresholds {
        incr cells [lindex $entry 0]
    }
    lassign {0 0.0 0.0} slvt slvt_leakage slvt_dynamic
    if {[dict exists $thresholds SL]} {
        lassign [dict get $thresholds SL] slvt slvt_leakage slvt_dynamic
    }
    set counts [dict merge [dict create $kind 0 $kind-missing 0 $kind-unwritten 0 port 0 tile 0] $counts]
    join [list $instance $cycles $internal $switching $leakage $cells $slvt $slvt_leakage $slvt_dynamic \
        [dict get $counts $kind] [dict get $counts $kind-missing] [dict get $counts $kind-unwritten] \
        [dict get $counts port] [dict get $counts tile] {*}[dict values [net_origins]]] \t
}

# Missing ports stop the run, since every port is in the RTL, and so does a
# dump in which nothing matched. In the netlist's own dump every net must be
# found, while registers that synthesis renamed are left to propagation.
proc check_counts {counts kind where} {
    if {![dict exists $counts $kind]} {
        error "nothing of $where is found in the dump"
    }
    foreach missing [list port-missing tile-missing [expr {$kind eq "net" ? "net-missing" : ""}]] {
        if {[dict exists $counts $missing]} {
            error "[dict get $counts $missing] nets or ports of $where missing in the dump, first [lrange [dict get $counts missing] 0 9]"
        }
    }
    if {[dict exists $counts $kind-missing]} {
        puts "[dict get $counts $kind-missing] of $where missing in the dump, left to propagation:"
        puts [join [dict get $counts missing] \n]
    }
}

# A cell's kind for the power by kind: the floorplan's repeaters, spare
# gates and flops, clock tree buffers and clock gates, hold buffers, other
# buffers, registers and logic. Repair names its cells by the step that added
# them.
proc power_kind {cell} {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match repeater_* $name]} {
        return repeaters
    }
    if {[string match spare_* $name]} {
        return [expr {[string match SDF* $master] ? "spare flops" : "spare gates"}]
    }
    if {[string match clkbuf* $name] || [string match ICG* $master]} {
        return clock
    }
    if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        return registers
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return [expr {[string match hold* $name] ? "hold cells" : "other buffers"}]
    }
    return logic
}

# Power in mW of every kind of cell, and of the cells named in the file
# CROSSTALK_CELLS (those that the repairs aimed at the crosstalk estimate
# added) under the kind "crosstalk repairs", which overlaps the others.
set power_kinds {repeaters {spare gates} {spare flops} {other buffers} {hold cells} clock registers logic}
set crosstalk_cells {}
set crosstalk_given [expr {[info exists env(CROSSTALK_CELLS)] && $env(CROSSTALK_CELLS) ne ""}]
if {$crosstalk_given} {
    lappend power_kinds {crosstalk repairs}
    set stream [open $env(CROSSTALK_CELLS)]
    foreach name [split [string trim [read $stream]] \n] {
        dict set crosstalk_cells [string map {\\ {}} $name] 1
    }
    close $stream
}

proc kind_power {} {
    set kinds [dict create]
    foreach kind $::power_kinds {
        dict set kinds $kind {0 0.0 0.0}
    }
    set found 0
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] eq "NULL" || [get_property $cell ref_name] eq "attn_tile"} continue
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
        set mw [expr {1e3 * ($internal + $switching + $leakage)}]
        set chosen [list [power_kind $cell]]
        if {[dict exists $::crosstalk_cells [string map {\\ {}} [get_full_name $cell]]]} {
            lappend chosen {crosstalk repairs}
            incr found
        }
        foreach kind $chosen {
            lassign [dict get $kinds $kind] count sum leak
            dict set kinds $kind [list [incr count] [expr {$sum + $mw}] [expr {$leak + 1e3 * $leakage}]]
        }
    }
    if {$::crosstalk_given && $found != [dict size $::crosstalk_cells]} {
        error "[expr {[dict size $::crosstalk_cells] - $found}] cells of $::env(CROSSTALK_CELLS) are not in the netlist"
    }
    return $kinds
}
