foreach lib $env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $env(TILE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design sanderling_attn
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

set tiles [lsort -unique -dictionary [lmap cell [get_cells -hierarchical *] {
    expr {[regexp {^(g_tile\[[0-9]+\]\.u_tile)/} [get_full_name $cell] -> tile] ? $tile : [continue]}
}]]
if {![llength $tiles]} {
    error "no tile instance in $env(TOP_NETLIST)"
}
foreach tile $tiles {
    read_spef -path $tile $env(TILE_SPEF)
}
read_spef $env(TOP_SPEF)

# each tile's mean clock arrival at its registers, midway between early and
# late, as the tile's own constraints count their port delays from it
set sums {}
set counts {}
foreach pin [all_registers -clock_pins] {
    if {![regexp {^(g_tile\[[0-9]+\]\.u_tile)/} [get_full_name $pin] -> tile]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    dict incr counts $tile
    if {![dict exists $sums $tile]} {
        dict set sums $tile 0.0
    }
    dict set sums $tile [expr {[dict get $sums $tile] + ($early + $late) / 2.0}]
}
set mean {}
foreach tile $tiles {
    dict set mean $tile [expr {[dict get $sums $tile] / [dict get $counts $tile]}]
}
set arrivals [lsort -real [dict values $mean]]
puts [format "mean clock arrival at the tiles' registers: %.1f to %.1f ps over %d tiles" \
    [lindex $arrivals 0] [lindex $arrivals end] [llength $tiles]]

# the leaf pins just inside the tile on each port's net: the port buffers'
# inputs, or the output buffer's output
proc inner_pin {tile_pin prefix} {
    set found {}
    set input [expr {[get_property $tile_pin direction] eq "input"}]
    set iterator [$tile_pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_hierarchical] && [string first $prefix [get_full_name $pin]] == 0
            && ($input ? [$pin is_load] : [$pin is_driver])} {
            lappend found $pin
        }
    }
    $iterator finish
    return $found
}

proc extreme {pin kind which} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${kind}_${edge}]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::$which {*}$values
}

# the period and uncertainties, as both levels' constraints give them
set period [get_property [get_clocks clk] period]
set uncertainty_setup 30.0
set uncertainty_hold 8.0

# each port's time in ps from its tile's mean clock arrival, worst over the
# tiles: the top's delay into an input and the time that it needs after an
# output, late for setup and early for hold
set worst {}
set constant 0
set constant_ports {}
foreach tile $tiles {
    set prefix $tile/
    set base [dict get $mean $tile]
    foreach tile_pin [get_pins [string map {[ \\[ ] \\]} $tile]/*] {
        set port [$tile_pin port_name]
        if {$port eq "clk"} {
            continue
        }
        set inner [inner_pin $tile_pin $prefix]
        if {![llength $inner]} {
            error "[get_full_name $tile_pin] has no leaf pin inside its tile"
        }
        if {[get_property $tile_pin direction] eq "input"} {
            set side input
            set maxima {}
            set minima {}
            foreach pin $inner {
                lappend maxima [extreme $pin arrival_max max]
                lappend minima [extreme $pin arrival_min min]
            }
            if {"" in $maxima || "" in $minima} {
                incr constant
                dict set constant_ports $port [list input [get_full_name $tile_pin]]
                continue
            }
            set late [expr {[tcl::mathfunc::max {*}$maxima] - $base}]
            set early [expr {[tcl::mathfunc::min {*}$minima] - $base}]
        } else {
            if {[llength $inner] != 1} {
                error "[get_full_name $tile_pin] has [llength $inner] drivers inside its tile"
            }
            set pin [lindex $inner 0]
            set side output
            set required {}
            set hold {}
            foreach edge {rise fall} {
                set slack_max [get_property $pin slack_max_$edge]
                set slack_min [get_property $pin slack_min_$edge]
                if {[string is double -strict $slack_max] && abs($slack_max) < 1e6} {
                    lappend required [expr {[get_property $pin arrival_max_$edge] + $slack_max}]
                }
                if {[string is double -strict $slack_min] && abs($slack_min) < 1e6} {
                    lappend hold [expr {[get_property $pin arrival_min_$edge] - $slack_min}]
                }
            }
            if {![llength $required] || ![llength $hold]} {
                incr constant
                dict set constant_ports $port [list output [get_full_name $tile_pin]]
                continue
            }
            set late [expr {$period - $uncertainty_setup + $base - [tcl::mathfunc::min {*}$required]}]
            set early [expr {$base + $uncertainty_hold - [tcl::mathfunc::max {*}$hold]}]
        }
        if {![dict exists $worst $port]} {
            dict set worst $port [list $side $late $early [get_full_name $tile_pin]]
            continue
        }
        lassign [dict get $worst $port] side_before late_before early_before pin_before
        if {$late > $late_before} {
            set late_before $late
            set pin_before [get_full_name $tile_pin]
        }
        dict set worst $port [list $side $late_before [expr {min($early, $early_before)}] $pin_before]
    }
}
if {![dict size $worst]} {
    error "no tile port timed"
}

set out [open $env(PORTS) w]
dict for {port values} $worst {
    lassign $values side late early pin
    puts $out [format "%s %s %.1f %.1f %s" $port $side $late $early $pin]
}
# ports on a constant net at every tile carry no timing and are listed as such
dict for {port values} $constant_ports {
    if {![dict exists $worst $port]} {
        lassign $values side pin
        puts $out [format "%s %s constant constant %s" $port $side $pin]
    }
}
close $out
puts "[dict size $worst] tile ports in $env(PORTS), $constant tile pins on constant nets left out"
