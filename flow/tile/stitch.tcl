set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set north [$core yMax]

# flops by clock gate
# A chain keeps to one clock gate as long as it can. Two flops on different
# gated branches share only the root of the tree, so the early and late
# derates of both branches count against the hold of their scan hop in
# shift, which then often needs a hold buffer.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set gate clk
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gate [$driver getName]
            break
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            error "the clock of [$inst getName] passes through [$driver getName], which is neither a clock gate nor a buffer"
        }
        set net [lindex $inputs 0]
    }
    dict lappend groups $gate $inst
}

# order within a group
# Each group is taken in strips, west to east and back again in turn within
# a strip of rows, or north to south and back within a strip of columns. The
# groups differ in shape (one accumulator row of a lane column is a thin
# vertical line, a score buffer half a small block), so each gets the strip
# direction and width, among a few, that gives it the shortest chain.
proc snake {members strip vertical north west} {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        if {$vertical} {
            set band [expr {($x - $west) / $strip}]
            set along [expr {$north - $y}]
        } else {
            set band [expr {($north - $y) / $strip}]
            set along [expr {$x - $west}]
        }
        lappend keyed [list $band [expr {$band % 2 ? -$along : $along}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 2 }]
}

proc chain_length {flops} {
    set length 0
    lassign [[lindex $flops 0] getLocation] last_x last_y
    foreach inst $flops {
        lassign [$inst getLocation] x y
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }
    return $length
}

set west [$core xMin]
set runs {}
dict for {gate members} $groups {
    set best_length inf
    foreach vertical {0 1} {
        foreach rows {1 2 4 6 10 16 24 40 64} {
            set order [snake $members [expr {$rows * $row_height}] $vertical $north $west]
            set length [chain_length $order]
            if {$length < $best_length} {
                set best_length $length
                set best_order $order
            }
        }
    }
    lappend runs $best_order
}

# order of the groups
# From the north-west corner, the next group is the one whose first or last
# flop lies nearest the end of the sequence so far, taken in that direction.
set flops {}
set here_x [$core xMin]
set here_y $north
while {[llength $runs]} {
    set best_distance inf
    set index 0
    foreach run $runs {
        foreach end {0 end} {
            lassign [[lindex $run $end] getLocation] x y
            set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
                set reverse [expr {$end eq "end"}]
            }
        }
        incr index
    }
    set run [lindex $runs $best]
    if {$reverse} {
        set run [lreverse $run]
    }
    lappend flops {*}$run
    lassign [[lindex $run end] getLocation] here_x here_y
    set runs [lreplace $runs $best $best]
}
set count [llength $flops]
puts "scan: [dict size $groups] clock groups, $count flops"

# the constant that drives the scan outputs in the netlist goes once the
# chains drive them
proc remove_unread_logic {net} {
    set block [$net getBlock]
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

# Each chain starts on the flop nearest its scan input and ends on the one
# nearest its scan output, since the functional mode gives those ports' hops
# 700 and 600 ps of the period. Cut from the sequence alone, three chains
# started and ended inside the tile.
proc nearest {flops port} {
    set box [[$::block findBTerm $port] getBBox]
    lindex [lsort -integer -index 0 [lmap inst $flops {
        lassign [$inst getLocation] x y
        list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $inst
    }]] 0 1
}
for {set chain 0} {$chain < 4} {incr chain} {
    set opener($chain) [nearest $flops "scan_in\[$chain\]"]
    set flops [lsearch -all -inline -not -exact $flops $opener($chain)]
    set closer($chain) [nearest $flops "scan_out\[$chain\]"]
    set flops [lsearch -all -inline -not -exact $flops $closer($chain)]
}
set count [llength $flops]

# four chains of nearly equal length, inverting at every flop (QN only)
for {set chain 0} {$chain < 4} {incr chain} {
    set first [expr {$chain * $count / 4}]
    set last [expr {($chain + 1) * $count / 4 - 1}]
    set members [concat [list $opener($chain)] [lrange $flops $first $last] [list $closer($chain)]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan"]
            $output connect $net
        }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$constant ne "NULL"} {
        remove_unread_logic $constant
    }
    puts "chain $chain: [llength $members] flops"
}
