source [file join [file dirname [info script]] activity.tcl]

# routed top at the typical corner, the tiles as their abstract and model
foreach lef [list {*}$env(KIT_LEFS) $env(TILE_LEF)] {
    read_lef $lef
}
foreach lib [list {*}$env(TYPICAL_LIBS) $env(TILE_LIB)] {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design sanderling_attn
read_sdc $env(SDC)
read_spef $env(SPEF)
set_propagated_clock [all_clocks]

read_activity $env(ACTIVITY) $env(SCOPE)
if {$env(MATCH) eq "registers"} {
    set kind register
    set targets [register_targets]
} elseif {$env(MATCH) eq "nets"} {
    set kind net
    set targets [net_targets]
} else {
    error "MATCH is $env(MATCH), not registers or nets"
}

# The tile model has no function, so with the RTL's dump the activity of
# its outputs is taken from the tile's ports.
set tiles 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "attn_tile"} continue
    incr tiles
    if {$kind eq "net"} continue
    set name [string map {\\ {} . /} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend targets [list $pin $name/[get_property $pin name] 0 tile]
    }
}
if {$tiles != $env(TILES)} {
    error "$env(NETLIST) holds $tiles tiles, not $env(TILES)"
}

# The tile instances' own figure is only the switching of the top's wires
# at their outputs, which belongs to the top.
set cycles [window_cycles clk]
set counts [annotate $targets "" $cycles]
check_counts $counts $kind top
set table [open $env(TABLE) w]
puts $table [join $table_columns \t]
puts $table [table_row top $cycles $counts $kind]
close $table
lassign [design_power_mw] internal switching leakage
puts [format "top: %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
    [expr {$internal + $switching + $leakage}] $internal $switching $leakage]

# the top's power by kind of cell
dict for {kind entry} [kind_power] {
    puts [format "top %s: %d cells, %.3f mW, leakage %.4f mW" $kind {*}$entry]
}
