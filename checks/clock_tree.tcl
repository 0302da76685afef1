foreach lib $env(CORNER_LIBS) {
    read_liberty $lib
}
read_liberty $env(TILE_LIB)
read_db $env(DATABASE)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

set limit $env(SLEW_LIMIT)
set misses 0

# clock slew at the registers
set registers {}
set tiles {}
set flops [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_name $pin] ne "CLK"} continue
    lappend registers $pin
    dict set flops [get_full_name $pin] 1
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles [get_pins [$inst getName]/clk]
    }
}
if {![llength $registers] || ![llength $tiles]} {
    puts "MISS: no register or tile clock pins found"
    exit 1
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin $registers {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        puts "MISS: no slew at [get_full_name $pin]"
        incr misses
        continue
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
puts [format "clock slew: worst %.1f ps at %s, %d of %d register clock pins over %.0f ps" \
    $worst $worst_pin $over [llength $registers] $limit]
if {$over} {
    puts "MISS: clock slew over $limit ps"
    incr misses
}

# arrivals at the registers, the port registers and the tile clock pins
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}
proc span {name pins} {
    set values {}
    foreach pin $pins {
        lappend values [arrival $pin]
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    puts [format "%s: %d pins, arrival %.1f to %.1f ps, mean %.1f ps, span %.1f ps" \
        $name [llength $values] [lindex $values 0] [lindex $values end] $mean \
        [expr {[lindex $values end] - [lindex $values 0]}]]
    return [list [lindex $values 0] [lindex $values end] $mean]
}
lassign [span "all registers" $registers] first last mean

set inputs [get_ports -quiet * -filter "direction == input"]
set outputs [get_ports -quiet * -filter "direction == output"]
proc skipped {port} {
    foreach pattern {clk scan_en scan_in* scan_out*} {
        if {[string match $pattern [get_name $port]]} {
            return 1
        }
    }
    return 0
}
set port_cells [dict create]
foreach port $inputs {
    if {[skipped $port]} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        dict set port_cells [get_full_name $cell] $cell
    }
}
foreach port $outputs {
    if {[skipped $port]} continue
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[llength [get_ports -quiet [get_full_name $pin]]] || [get_name $pin] ne "CLK"} continue
        set cell [get_cells -of_objects $pin]
        dict set port_cells [get_full_name $cell] $cell
    }
}
set port_registers {}
foreach cell [dict values $port_cells] {
    set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock] && [dict exists $flops [get_full_name $clock]]} {
        lappend port_registers $clock
    }
}
if {![llength $port_registers]} {
    puts "MISS: no port registers found"
    exit 1
}
lassign [span "port registers" $port_registers] port_first port_last port_mean
puts [format "port registers: skew %.1f ps, from the mean of all registers %+.1f to %+.1f ps" \
    [expr {$port_last - $port_first}] [expr {$port_first - $mean}] [expr {$port_last - $mean}]]
set early {}
foreach pin $port_registers {
    lappend early [list [arrival $pin] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -index 0 $early] 0 4] {
    puts [format "  early port register: %.1f ps %s" {*}$entry]
}

lassign [span "tile clock pins" $tiles] tile_first tile_last tile_mean
puts [format "tile clock pins: %.1f ps before the registers' mean, against the tile's insertion delay of %s ps" \
    [expr {$mean - $tile_mean}] $env(TILE_INSERTION)]

puts [expr {$misses ? "CLOCK TREE MISS" : "CLOCK TREE PASS"}]
exit [expr {$misses ? 1 : 0}]
