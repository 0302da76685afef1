source [file join [file dirname [info script]] activity.tcl]

# routed tile at the typical corner
foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
foreach lib $env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design attn_tile
read_sdc $env(SDC)
read_spef $env(SPEF)
set_propagated_clock [all_clocks]

# MATCH is registers for a dump of the RTL and nets for one of this netlist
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

# Each tile instance gets its own activity. The RTL's dump names a tile's
# generate scope and instance, the netlist's the escaped instance name.
set table [open $env(TABLE) w]
puts $table [join $table_columns \t]
set kinds [dict create]
for {set tile 0} {$tile < $env(TILES)} {incr tile} {
    set prefix [expr {$kind eq "net" ? "g_tile\[$tile\].u_tile/" : "g_tile\[$tile\]/u_tile/"}]
    set cycles [window_cycles ${prefix}clk]
    set counts [annotate $targets $prefix $cycles]
    check_counts $counts $kind "tile $tile"
    puts $table [table_row $tile $cycles $counts $kind]
    lassign [design_power_mw] internal switching leakage
    puts [format "tile %d: %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
        $tile [expr {$internal + $switching + $leakage}] $internal $switching $leakage]
    dict for {group entry} [kind_power] {
        lassign $entry count mw leak
        set previous {0 0.0 0.0}
        if {[dict exists $kinds $group]} {
            set previous [dict get $kinds $group]
        }
        lassign $previous counted sum leak_sum
        dict set kinds $group [list $count [expr {$sum + $mw}] [expr {$leak_sum + $leak}]]
    }
}
close $table

# the tile's power by kind of cell, the mean of its instances
dict for {group entry} $kinds {
    lassign $entry count mw leak
    puts [format "tile %s: %d cells, %.3f mW a tile, leakage %.4f mW" $group $count \
        [expr {$mw / $env(TILES)}] [expr {$leak / $env(TILES)}]]
}
