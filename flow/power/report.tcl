# tables of the tile instances and the top, activity from both dumps
proc read_table {file} {
    set stream [open $file]
    set columns [split [gets $stream] \t]
    set rows {}
    while {[gets $stream line] >= 0} {
        set row [dict create]
        foreach column $columns value [split $line \t] {
            dict set row $column $value
        }
        lappend rows $row
    }
    close $stream
    if {![llength $rows]} {
        error "$file has no rows"
    }
    return $rows
}

lassign $argv tiles from_cycle report_file
foreach {name variable} {tile_nets TILE_NETS tile_registers TILE_REGISTERS top_nets TOP_NETS top_registers TOP_REGISTERS} {
    set table($name) [read_table $env($variable)]
}
foreach name {tile_nets tile_registers} {
    if {[llength $table($name)] != $tiles} {
        error "$env([string toupper $name]) has [llength $table($name)] tiles, not $tiles"
    }
}

proc total {row} {
    expr {[dict get $row internal_mw] + [dict get $row switching_mw] + [dict get $row leakage_mw]}
}

proc sum {rows column} {
    set sum 0.0
    foreach row $rows {
        set sum [expr {$sum + [dict get $row $column]}]
    }
    return $sum
}

proc share {part whole} {
    format %.1f%% [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

set report [open $report_file w]
proc note {{text ""}} {
    puts $::report $text
    puts $text
}

proc power_line {name internal switching leakage} {
    format "%-22s %9.3f %9.3f %9.3f %9.4f %9.3f" $name [expr {$internal + $switching}] $internal $switching $leakage \
        [expr {$internal + $switching + $leakage}]
}

# the whole macro from one kind of dump: tiles, top and their sum
proc macro {kind} {
    set tiles $::table(tile_$kind)
    set top [lindex $::table(top_$kind) 0]
    set result {}
    foreach column {internal_mw switching_mw leakage_mw slvt_leakage_mw slvt_dynamic_mw} {
        dict set result tiles_$column [sum $tiles $column]
        dict set result top_$column [dict get $top $column]
        dict set result $column [expr {[sum $tiles $column] + [dict get $top $column]}]
    }
    return $result
}

set cycles [expr {int([dict get [lindex $table(top_nets) 0] cycles])}]
set until_cycle [expr {$from_cycle + $cycles}]
note "power of sanderling_attn at the typical corner (TT, 0.7 V, 25 C), clock 937.5 ps"
note "window: cycles $from_cycle to $until_cycle of the testbench's workload run ($cycles cycles)"
note "activity: every net from the dump of the routed netlists, each tile instance its own"
note
note [format "%-22s %9s %9s %9s %9s %9s" mW dynamic internal switching leakage total]
foreach row $table(tile_nets) {
    note [power_line "tile [dict get $row instance]" [dict get $row internal_mw] [dict get $row switching_mw] \
        [dict get $row leakage_mw]]
}
set nets [macro nets]
note [power_line "tile mean" [expr {[dict get $nets tiles_internal_mw] / $tiles}] \
    [expr {[dict get $nets tiles_switching_mw] / $tiles}] [expr {[dict get $nets tiles_leakage_mw] / $tiles}]]
set totals [lmap row $table(tile_nets) {total $row}]
note [format "%-22s %49.3f to %.3f" "tile range" [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals]]
note [power_line "$tiles tiles" [dict get $nets tiles_internal_mw] [dict get $nets tiles_switching_mw] \
    [dict get $nets tiles_leakage_mw]]
note [power_line "top cells and wires" [dict get $nets top_internal_mw] [dict get $nets top_switching_mw] \
    [dict get $nets top_leakage_mw]]
note [power_line "macro" [dict get $nets internal_mw] [dict get $nets switching_mw] [dict get $nets leakage_mw]]
note

# threshold voltages beside the power
set tile [lindex $table(tile_nets) 0]
set top [lindex $table(top_nets) 0]
set all_cells [expr {[dict get $top cells] + $tiles * [dict get $tile cells]}]
set all_slvt [expr {[dict get $top slvt_cells] + $tiles * [dict get $tile slvt_cells]}]
note [format "%-22s %9s %9s %9s %12s %12s" SLVT cells SLVT share "of leakage" "of dynamic"]
foreach {name cells slvt part} [list \
        tile [dict get $tile cells] [dict get $tile slvt_cells] tiles_ \
        top [dict get $top cells] [dict get $top slvt_cells] top_ \
        macro $all_cells $all_slvt ""] {
    set dynamic [expr {[dict get $nets ${part}internal_mw] + [dict get $nets ${part}switching_mw]}]
    note [format "%-22s %9d %9d %9s %12s %12s" $name $cells $slvt [share $slvt $cells] \
        [share [dict get $nets ${part}slvt_leakage_mw] [dict get $nets ${part}leakage_mw]] \
        [share [dict get $nets ${part}slvt_dynamic_mw] $dynamic]]
}
note

# where the activity came from, for each kind of dump
note [format "%-34s %7s %15s %15s %6s %8s" nets all "from the dump" propagated clock constant]
foreach {name rows} [list \
        "tile, netlist's dump" $table(tile_nets) "tile, registers of the RTL" $table(tile_registers) \
        "top, netlist's dump" $table(top_nets) "top, registers of the RTL" $table(top_registers)] {
    set row [lindex $rows 0]
    set all 0
    foreach origin {user propagated clock constant} {
        incr all [dict get $row nets_$origin]
    }
    note [format "%-34s %7d %15s %15s %6d %8d" $name $all \
        "[dict get $row nets_user] ([share [dict get $row nets_user] $all])" \
        "[dict get $row nets_propagated] ([share [dict get $row nets_propagated] $all])" \
        [dict get $row nets_clock] [dict get $row nets_constant]]
}
foreach {name rows what} [list tile $table(tile_registers) "flops and clock gates" top $table(top_registers) "flops and clock gates" \
        tile $table(tile_nets) nets top $table(top_nets) nets] {
    set row [lindex $rows 0]
    note [format "%s: %d %s matched, %d missing, %d never written; %d input ports, %d tile outputs" $name \
        [dict get $row matched] $what [dict get $row missing] [dict get $row unwritten] [dict get $row ports] \
        [dict get $row tile_outputs]]
}
note

# the two ways side by side
set registers [macro registers]
note [format "%-34s %12s %12s %12s" "total mW" "tile mean" top macro]
foreach {name figures} [list "every net from the netlist's dump" $nets "registers of the RTL, propagated" $registers] {
    set tile_total [expr {([dict get $figures tiles_internal_mw] + [dict get $figures tiles_switching_mw] \
        + [dict get $figures tiles_leakage_mw]) / $tiles}]
    set top_total [expr {[dict get $figures top_internal_mw] + [dict get $figures top_switching_mw] \
        + [dict get $figures top_leakage_mw]}]
    note [format "%-34s %12.3f %12.3f %12.3f" $name $tile_total $top_total [expr {$tiles * $tile_total + $top_total}]]
}
close $report
