# Eight chains by clock gate and place, each from scan_in[c] at the west end
# out along the die and back to scan_out[c]. The flops of each clock gate are
# one unit, and every ungated flop a unit of its own. The units are taken in a
# serpentine of columns, north to south and back, each gate's flops in the
# same order within it. Chain c takes run 2c on its way out and run 2c + 1 on
# its way back, and threads the four chains of tile 2c on its way out and
# those of tile 2c + 1 on its way back. Most hops then stay within one gate's
# flops, or between neighbouring ungated flops, which share the clock tree's
# last branches.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {10 * $dbu}]
set chains 8
set tile_chains 4

proc order_key {x y} {
    set column [expr {$x / $::column_width}]
    list $column [expr {$column % 2 ? -$y : $y}]
}

# flops by the gate that drives their clock pin
proc unit_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return [$inst getName]
    }
    expr {[llength [$net getBTerms]] ? [$inst getName] : [$net getName]}
}
set units [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend units [unit_of $inst] $inst
    }
}

proc sorted {elements} {
    lsort -integer -index 0 [lsort -integer -index 1 $elements]
}

set flops {}
foreach {unit members} [dict get $units] {
    set x 0
    set y 0
    set entries {}
    foreach inst $members {
        lassign [$inst getLocation] fx fy
        incr x $fx
        incr y $fy
        lappend entries [list {*}[order_key $fx $fy] $inst]
    }
    set count [llength $members]
    lappend flops [list {*}[order_key [expr {$x / $count}] [expr {$y / $count}]] [sorted $entries]]
}
set flops [concat {*}[lmap unit [sorted $flops] { lindex $unit 2 }]]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index
        lappend tiles [list $index $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 2 * $chains} {
    error "stitch: [llength $tiles] tiles for $chains chains"
}

for {set c 0} {$c < $chains} {incr c} {
    set outward($c) {}
    set back($c) {}
}

# Each chain starts on a flop of the west strip, beside the scan inputs, and
# ends on the register of the west stage nearest to its scan output. The
# ports' hops then stay short in the functional mode, where they have 500 ps
# of the period, and the west stage, 300 um in, launches with the tiles' early
# clock. Ending in the strip, every chain had started 690 um from its port,
# in the centre.
set strip_flops {}
set west_stage {}
foreach flop $flops {
    set inst [lindex $flop 2]
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq "west_strip"} {
        lappend strip_flops $flop
    } elseif {$group ne "NULL" && [$group getName] eq "u_west_stage" && $inst in $stage_registers} {
        lappend west_stage $flop
    }
}
if {[llength $strip_flops] < $chains || [llength $west_stage] < $chains} {
    error "stitch: [llength $strip_flops] west strip flops and [llength $west_stage] west stage registers for $chains chains"
}
proc distance {inst port} {
    set box [[$::block findBTerm $port] getBBox]
    lassign [$inst getLocation] x y
    expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}
set openers {}
set closers {}
for {set c 0} {$c < $chains} {incr c} {
    foreach {list port} [list strip_flops "scan_in\[$c\]" west_stage "scan_out\[$c\]"] {
        set nearest [lindex [lsort -integer -index 0 [lmap flop [set $list] {
            list [distance [lindex $flop 2] $port] $flop
        }]] 0 1]
        set $list [lsearch -all -inline -not -exact [set $list] $nearest]
        lappend [expr {$list eq "strip_flops" ? "openers" : "closers"}] $nearest
    }
}
set ends {}
foreach flop [concat $openers $closers] {
    dict set ends [lindex $flop 2] 1
}
set rest {}
foreach flop $flops {
    if {![dict exists $ends [lindex $flop 2]]} {
        lappend rest $flop
    }
}

# The sequence is cut into blocks of about 50 flops at the ends of gates'
# flops, and the blocks are dealt to the sixteen runs in turn, so that every
# run starts at the west end, near the scan ports.
set runs [expr {2 * $chains}]
set block_size 50
set run 0
set size 0
set rank 0
set previous ""
foreach flop $rest {
    set inst [lindex $flop 2]
    set unit [unit_of $inst]
    if {$unit ne $previous && $size >= $block_size} {
        set run [expr {($run + 1) % $runs}]
        set size 0
    }
    set previous $unit
    set c [expr {$run / 2}]
    set element [list $rank 0 $inst]
    if {$run % 2} {
        lappend back($c) $element
    } else {
        lappend outward($c) $element
    }
    incr size
    incr rank
}

# A tile's chains are one element, ranked among the flops by its scan pins,
# with the opening flop of each chain first and the closing flop last.
proc before {first second} {
    expr {[lindex $first 0] < [lindex $second 0] || [lindex $first 0] == [lindex $second 0] && [lindex $first 1] < [lindex $second 1]}
}
proc tile_element {tile} {
    set box [[$tile findITerm "scan_in\[0\]"] getBBox]
    set key [order_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set rank 0
    foreach flop $::rest {
        lassign [[lindex $flop 2] getLocation] x y
        incr rank [before [order_key $x $y] $key]
    }
    list [expr {$rank - 0.5}] 0 $tile
}
for {set c 0} {$c < $chains} {incr c} {
    lappend outward($c) [tile_element [lindex $tiles [expr {2 * $c}]]]
    lappend back($c) [tile_element [lindex $tiles [expr {2 * $c + 1}]]]
    lappend outward($c) [list -1 0 [lindex $openers $c 2]]
    lappend back($c) [list -1 0 [lindex $closers $c 2]]
}

# the tiles' scan inputs are tied to the ports in the netlist, and the scan
# outputs to a constant, until the chains take them
proc remove_unread_logic {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread_logic $input
        }
    }
}

foreach tile $tiles {
    for {set i 0} {$i < $tile_chains} {incr i} {
        [$tile findITerm "scan_in\[$i\]"] disconnect
    }
}

# A lockup latch, open while the clock is low, follows every tile on a chain,
# so that a top flop clocked early can't take a tile's bit twice. The latch
# gives its own hop half a period, so it stands halfway between the tile's
# scan pins and the next element. Placed among the centre's flops, the
# latches had left the clock tree unbalanced by over a nanosecond.
set clock [[$block findBTerm clk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_[lindex $env(VT_TAGS) 0]]
set latches 0

proc lockup {net tile next} {
    set name "[$tile getName].lockup"
    set latch [odb::dbInst_create $::block $::latch_master $name]
    incr ::latches
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $::clock
    set pin [[$tile findITerm "scan_out\[3\]"] getBBox]
    lassign [$next getLocation] x y
    if {[[$next getMaster] isBlock]} {
        set box [[$next findITerm "scan_in\[0\]"] getBBox]
        lassign [list [$box xMin] [$box yMin]] x y
    }
    $latch setLocation [expr {([$pin xMin] + $x) / 2}] [expr {([$pin yMin] + $y) / 2}]
    $latch setPlacementStatus PLACED
    set out [odb::dbNet_create $::block "$name.q"]
    [$latch findITerm Q] connect $out
    return $out
}

for {set c 0} {$c < $chains} {incr c} {
    set sequence [concat [lsort -real -index 0 $outward($c)] [lsort -decreasing -real -index 0 $back($c)]]

    # The stage registers are clocked with the tiles, some 90 ps before the
    # others, so that a chain starting on one had that much less for the
    # path from scan_in at the west end. The first register of the chain
    # that is not a stage register goes first.
    if {[lindex $sequence 0 2] in $stage_registers} {
        for {set k 1} {$k < [llength $sequence]} {incr k} {
            set inst [lindex $sequence $k 2]
            if {![[$inst getMaster] isBlock] && $inst ni $stage_registers} {
                set sequence [linsert [lreplace $sequence $k $k] 0 [lindex $sequence $k]]
                break
            }
        }
    }
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set flop_count 0
    set after ""
    foreach element $sequence {
        set inst [lindex $element 2]
        if {$after ne ""} {
            set net [lockup $net $after $inst]
            set after ""
        }
        if {[[$inst getMaster] isBlock]} {
            for {set i 0} {$i < $tile_chains} {incr i} {
                [$inst findITerm "scan_in\[$i\]"] connect $net
                set output [$inst findITerm "scan_out\[$i\]"]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName].scan_out$i"]
                    $output connect $net
                }
            }
            set after $inst
        } else {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName].scan"]
                $output connect $net
            }
            incr flop_count
        }
    }
    if {$after ne ""} {
        error "stitch: chain $c ends in [$after getName]"
    }
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$constant ne "NULL"} {
        remove_unread_logic $constant
    }
    puts "chain $c: $flop_count flops, tiles [[lindex $tiles [expr {2 * $c}]] getName] and [[lindex $tiles [expr {2 * $c + 1}]] getName]"
}
puts "lockup latches: $latches"
