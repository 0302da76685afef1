# the macro's ports, from the header of the top's netlist
set source [open $env(TOP_NETLIST)]
set header {}
while {[gets $source line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?(\w+)\s*;} $line -> direction range port]} {
        lappend header $direction [string trim $range] $port
    }
}
close $source
if {![llength $header]} {
    error "no port declared in $env(TOP_NETLIST)"
}

foreach lib $env(CORNER_LIBS) {
    read_liberty $lib
}

# the macro alone by its timing model, or flat with every tile
if {$env(ROLE) eq "model"} {
    read_liberty $env(MODEL_LIB)
    set wrapper [file rootname $env(PORTS)]_wrapper.v
    set out [open $wrapper w]
    puts $out "module port_probe ([join [lmap {direction range port} $header {set port}] {, }]);"
    foreach {direction range port} $header {
        puts $out "  $direction $range $port;"
    }
    puts $out "  sanderling_attn macro ([join [lmap {direction range port} $header {format .%s(%s) $port $port}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design port_probe
} else {
    read_verilog $env(TILE_NETLIST)
    read_verilog $env(TOP_NETLIST)
    link_design sanderling_attn
    foreach tile [lsort -unique [lmap cell [get_cells -hierarchical *] {
        expr {[regexp {^(g_tile\[[0-9]+\]\.u_tile)/} [get_full_name $cell] -> tile] ? $tile : [continue]}
    }]] {
        read_spef -path $tile $env(TILE_SPEF)
    }
    read_spef $env(TOP_SPEF)
}

# the same constraints on both, with every port delay 0 from the clock at its
# pin, so that a port's slack is the period less the model's arc
# The model holds both modes, so scan_en is left free, as when it was written.
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]
set_load 10 [get_ports seq_* -filter "direction == output"]
set_input_delay -clock clk 0 $data_inputs
set_output_delay -clock clk 0 [all_outputs]

# slack of each port, one line each: port, setup, hold
# The timer gives an unconnected port a slack of 0, so it is named as such.
set table $env(PORTS)
set out [open $table w]
foreach port [concat $data_inputs [all_outputs]] {
    set pin [[sta::top_instance] find_pin [get_full_name $port]]
    set others 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && ![$other is_hierarchical]} {
            incr others
        }
    }
    $iterator finish
    if {$others} {
        puts $out [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    } else {
        puts $out "[get_full_name $port] unconnected unconnected"
    }
}
close $out
puts "$env(ROLE) port slack at $env(CORNER): [llength [concat $data_inputs [all_outputs]]] ports in $table"
