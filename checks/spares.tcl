read_db $env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level $env(LEVEL)
if {$level ni {tile top}} {
    error "LEVEL is $level, not tile or top"
}
set reach_limit [expr {$env(REACH) * $dbu}]
set vt [lindex $env(VT_TAGS) 0]
set misses 0

# An ECO'd level comes with its spare table, whose column used marks the
# spares that the ECO took, and with the ECO's own list of them.
set eco [expr {[info exists env(TABLE)] || [info exists env(USED)]}]
foreach name [expr {$eco ? {TABLE USED} : {}}] {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "an ECO'd level needs TABLE and USED, and $name is not given"
    }
}

proc miss {text} {
    puts "MISS $text"
    incr ::misses
}

proc um {value} {
    format %.3f [expr {$value / $::dbu}]
}

puts "spares check of [$block getName] ($level), $env(DATABASE)"
if {$eco} {
    puts "ECO'd: spare table $env(TABLE), spares used $env(USED)"
}

# kind, cell and count in every cluster
set plan {
    inv    INVx2   4
    buf    BUFx2   2
    buf4   BUFx4   1
    nand2  NAND2x1 2
    nor2   NOR2x1  2
    aoi21  AOI21x1 1
    oai21  OAI21x1 1
    xor2   XOR2x2  1
    xnor2  XNOR2x2 1
    flop   SDFHx1  2
    tiehi  TIEHIx1 1
    tielo  TIELOx1 1
}
set kinds {}
foreach {kind cell count} $plan {
    lappend kinds $kind
    set plan_cell($kind) ${cell}_ASAP7_75t_$vt
    set plan_count($kind) $count
}
set gate_kinds [lsearch -all -inline -not -regexp $kinds {^(flop|tiehi|tielo)$}]

# spares by cluster and kind
set clusters {}
set spare_count 0
set spare_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    dict set spare_insts $name $inst
    if {![regexp {^spare_(c\d+r\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind] || $kind ni $kinds} {
        miss "$name is named like a spare but fits no kind of the plan"
        continue
    }
    if {$cluster ni $clusters} {
        lappend clusters $cluster
        foreach other $kinds {
            set members($cluster,$other) {}
        }
    }
    lappend members($cluster,$kind) $inst
    incr spare_count
}
set clusters [lsort -dictionary $clusters]
puts "spares: $spare_count in [llength $clusters] clusters, $env(CLUSTERS) clusters expected"
if {$spare_count == 0} {
    miss "no spare found"
} elseif {[llength $clusters] != $env(CLUSTERS)} {
    miss "[llength $clusters] clusters, not $env(CLUSTERS)"
}

# sources and sinks behind cells that pass a signal on
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {none {}}
}

# buffers pass a signal on as it is and inverters inverted
proc passes {inst} {
    switch -glob -- [[$inst getMaster] getName] {
        BUF* - HB* - CLKBUF* { return 0 }
        INV* - CKINV* { return 1 }
    }
    return -1
}

# the source of a net behind buffers and inverters, as {type object
# inversions}
proc source_through {net} {
    set inversions 0
    for {set step 0} {$step < 200} {incr step} {
        lassign [driver_of $net] type object
        if {$type ne "pin" || [set inverts [passes [$object getInst]]] < 0} {
            return [list $type $object $inversions]
        }
        set inputs {}
        foreach iterm [[$object getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return [list pin $object $inversions]
        }
        incr inversions $inverts
        set net [lindex $inputs 0]
    }
    return [list none {} $inversions]
}

proc sinks_through {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [llength $seen] < 200} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[passes $inst] >= 0} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend found [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}

proc describe {end} {
    lassign $end type object
    switch $type {
        pin { return "[[$object getInst] getName]/[[$object getMTerm] getName] ([[[$object getInst] getMaster] getName])" }
        port { return "port [$object getName]" }
    }
    return "no driver"
}

proc net_name {net} {
    expr {$net eq "NULL" ? "nothing" : [$net getName]}
}

proc is_open {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}
}

# a scan chain's ends: flop or lockup latch outputs, tile scan pins, scan ports
proc chain_source {end} {
    lassign $end type object
    if {$type eq "port"} {
        return [string match scan_in* [$object getName]]
    }
    if {$type ne "pin"} {
        return 0
    }
    set master [[$object getInst] getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
        return [string match scan_out* $pin]
    }
    expr {[string match SDF* [$master getName]] && $pin in {Q QN}
        || [string match DLL* [$master getName]] && $pin eq "Q"}
}

proc chain_sink {end} {
    lassign $end type object
    if {$type eq "port"} {
        return [string match scan_out* [$object getName]]
    }
    set master [[$object getInst] getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
        return [string match scan_in* $pin]
    }
    expr {[string match SDF* [$master getName]] && $pin eq "SI"
        || [string match DLL* [$master getName]] && $pin eq "D"}
}

# What a spare is used for, empty while it stands as placed: an input off
# its tie, an output on a net, a tie's output on a load beyond its cluster's
# spares, or for a flop its data off the tie or its output on loads beyond
# the chain's next element.
proc spare_use {inst kind cluster tie} {
    set uses {}
    switch $kind {
        flop {
            set net [[$inst findITerm D] getNet]
            if {$tie eq "NULL" || $net ne $tie} {
                lappend uses "D on [net_name $net]"
            }
            set net [[$inst findITerm QN] getNet]
            set chain 0
            set loads {}
            foreach sink [expr {$net eq "NULL" ? {} : [sinks_through $net]}] {
                if {[chain_sink $sink] && !$chain} {
                    set chain 1
                } else {
                    lappend loads [describe $sink]
                }
            }
            if {[llength $loads]} {
                lappend uses "QN reaches [join $loads {, }]"
            }
        }
        tielo {
            set net [[$inst findITerm L] getNet]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && ![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
                        lappend uses "L drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend uses "L drives port [$bterm getName]"
                }
            }
        }
        default {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && ($tie eq "NULL" || $net ne $tie)} {
                    lappend uses "$pin on [net_name $net]"
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend uses "$pin drives [$net getName]"
                }
            }
        }
    }
    join $uses ", "
}

# the spare table's marks, checked against the ECO's list and the database
set marks {}
if {$eco} {
    set table [open $env(TABLE)]
    set header [split [gets $table] \t]
    foreach column {name cell x_um y_um used} {
        set position($column) [lsearch -exact $header $column]
        if {$position($column) < 0} {
            error "$env(TABLE): no column $column in the header"
        }
    }
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header] || [lindex $fields $position(used)] eq ""} {
            error "$env(TABLE): line not understood: $line"
        }
        foreach column {name cell x_um y_um used} {
            set $column [lindex $fields $position($column)]
        }
        if {[dict exists $marks $name]} {
            miss "$name is in the spare table twice"
            continue
        }
        dict set marks $name $used
        if {![dict exists $spare_insts $name]} {
            miss "$name of the spare table is no spare of the database"
            continue
        }
        set inst [dict get $spare_insts $name]
        lassign [$inst getLocation] x y
        set found [list [[$inst getMaster] getName] [um $x] [um $y]]
        if {[list $cell $x_um $y_um] ne $found} {
            miss "$name: the spare table gives $cell at ($x_um, $y_um) um, the database [lindex $found 0] at ([lindex $found 1], [lindex $found 2]) um"
        }
    }
    close $table
    foreach name [dict keys $spare_insts] {
        if {![dict exists $marks $name]} {
            miss "$name is not in the spare table"
        }
    }

    set listed {}
    set list_file [open $env(USED)]
    if {[gets $list_file line] < 0 || $line ne [join {spare kind cluster x_um y_um} \t]} {
        error "$env(USED): the header is not spare, kind, cluster, x_um, y_um"
    }
    while {[gets $list_file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]
            || ![string is double -strict [lindex $fields 4]]} {
            error "$env(USED): line not understood: $line"
        }
        lassign $fields name kind cluster x_um y_um
        if {[dict exists $listed $name]} {
            miss "$name is on the ECO's list of spares used twice"
            continue
        }
        dict set listed $name 1
        if {![dict exists $spare_insts $name]} {
            miss "$name on the ECO's list of spares used is no spare of the database"
            continue
        }
        set inst [dict get $spare_insts $name]
        lassign [$inst getLocation] x y
        if {"spare_${cluster}_${kind}" ne [regsub {_\d+$} $name {}]
            || abs($x_um * $dbu - $x) > $dbu / 2000 || abs($y_um * $dbu - $y) > $dbu / 2000} {
            miss "$name: the ECO's list gives $kind of $cluster at ($x_um, $y_um) um, the database stands it at ([um $x], [um $y]) um"
        }
        if {![dict exists $marks $name] || [dict get $marks $name] eq "-"} {
            miss "$name is on the ECO's list of spares used but not marked in the spare table"
        }
    }
    close $list_file
    dict for {name mark} $marks {
        if {$mark ne "-" && ![dict exists $listed $name]} {
            miss "$name is marked used by $mark in the spare table but is not on the ECO's list"
        }
    }
}

set clock_port [$block findBTerm clk]
set scan_port [$block findBTerm scan_en]

# kinds, ties and protection by cluster
puts ""
puts [format "%-7s %8s %8s  %s  %7s %7s %6s %7s %5s" cluster x_um y_um [join [lmap kind $kinds {format %-5s $kind}]] \
    tied open flops held used]
set taken_spares {}
set left_spares {}
foreach cluster $clusters {
    set tie [$block findNet spare_${cluster}_tie_low]
    if {$tie eq "NULL"} {
        miss "$cluster: no net spare_${cluster}_tie_low"
    } else {
        if {![$tie isDoNotTouch]} {
            miss "$cluster: spare_${cluster}_tie_low is not dont_touch"
        }
        set drivers [lmap iterm [$tie getITerms] {
            if {![$iterm isOutputSignal]} continue
            string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        if {$drivers ne [list spare_${cluster}_tielo_0/L] || [llength [$tie getBTerms]]} {
            miss "$cluster: spare_${cluster}_tie_low is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}][expr {[llength [$tie getBTerms]] ? { and a port} : {}}], not spare_${cluster}_tielo_0/L alone"
        }
    }

    set counts {}
    set tied 0
    set tied_expected 0
    set open 0
    set open_expected 0
    set flops_good 0
    set held 0
    set used 0
    set xs {}
    set ys {}
    foreach kind $kinds {
        set found [llength $members($cluster,$kind)]
        lappend counts [format %-5s $found]
        if {$found != $plan_count($kind)} {
            miss "$cluster: $found $kind spares, not $plan_count($kind)"
        }
        foreach inst $members($cluster,$kind) {
            set name [$inst getName]
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[[$inst getMaster] getName] ne $plan_cell($kind)} {
                miss "$name is a [[$inst getMaster] getName], not a $plan_cell($kind)"
            }

            # use against the table's mark
            set use [spare_use $inst $kind $cluster $tie]
            set mark [expr {[dict exists $marks $name] ? [dict get $marks $name] : "-"}]
            set taken 0
            if {$use ne ""} {
                incr used
            }
            if {$eco && $use ne "" && $mark eq "-"} {
                miss "$name is used ($use) but not marked in the spare table"
            } elseif {$eco && $use eq "" && $mark ne "-"} {
                miss "$name is marked used by $mark in the spare table but is not used"
            } elseif {$eco && $use ne ""} {
                set taken 1
                lappend taken_spares [list $name $kind $mark $use]
            }
            if {$use eq "" && $mark eq "-"} {
                lappend left_spares $inst
            }

            # protection
            set status [$inst getPlacementStatus]
            set touch [$inst isDoNotTouch]
            set protected 1
            if {$status ne "FIRM"} {
                miss "$name is $status, not FIRM"
                set protected 0
            }
            if {$kind eq "flop" && $touch} {
                miss "$name is dont_touch, which the clock tree and the chains need free"
                set protected 0
            }
            if {$kind ne "flop" && !$touch && !$taken} {
                miss "$name is not dont_touch"
                set protected 0
            }
            incr held $protected

            # ties and connections
            if {$taken && $kind ne "flop"} {
                continue
            }
            if {$kind in $gate_kinds} {
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm isInputSignal]} {
                        incr tied_expected
                        if {$tie ne "NULL" && [$iterm getNet] eq $tie} {
                            incr tied
                        } else {
                            miss "$name/$pin is on [net_name [$iterm getNet]], not the tie net"
                        }
                    } elseif {[$iterm isOutputSignal]} {
                        incr open_expected
                        if {[is_open $iterm]} {
                            incr open
                        } else {
                            miss "$name/$pin drives [net_name [$iterm getNet]], not open"
                        }
                    }
                }
            } elseif {$kind eq "tiehi"} {
                incr open_expected
                set output [$inst findITerm H]
                if {$output ne "NULL" && [is_open $output]} {
                    incr open
                } else {
                    miss "$name/H drives [net_name [$output getNet]], not open"
                }
            } elseif {$kind eq "tielo"} {
                set output [$inst findITerm L]
                if {$tie eq "NULL" || [$output getNet] ne $tie} {
                    miss "$name/L drives [net_name [$output getNet]], not spare_${cluster}_tie_low"
                }
            } else {
                set faults 0
                set data [$inst findITerm D]
                if {!$taken} {
                    incr tied_expected
                    if {$tie ne "NULL" && [$data getNet] eq $tie} {
                        incr tied
                    } else {
                        miss "$name/D is on [net_name [$data getNet]], not the tie net"
                        incr faults
                    }
                }
                set net [[$inst findITerm SE] getNet]
                set source [expr {$net eq "NULL" ? {none {} 0} : [source_through $net]}]
                if {$scan_port eq "NULL" || $source ne [list port $scan_port [expr {[lindex $source 2] / 2 * 2}]]} {
                    miss "$name/SE comes from [describe $source] through [lindex $source 2] inverters, not port scan_en through buffers or inverter pairs"
                    incr faults
                }
                set net [[$inst findITerm CLK] getNet]
                set source [expr {$net eq "NULL" ? {none {} 0} : [source_through $net]}]
                if {$clock_port eq "NULL" || $source ne [list port $clock_port [expr {[lindex $source 2] / 2 * 2}]]} {
                    miss "$name/CLK comes from [describe $source] through [lindex $source 2] inverters, not port clk through clock buffers or inverter pairs"
                    incr faults
                }
                set net [[$inst findITerm SI] getNet]
                set source [expr {$net eq "NULL" ? {none {} 0} : [source_through $net]}]
                if {![chain_source $source]} {
                    miss "$name/SI comes from [describe $source], not a scan chain"
                    incr faults
                }
                set net [[$inst findITerm QN] getNet]
                set chained 0
                if {$net ne "NULL"} {
                    foreach sink [sinks_through $net] {
                        if {[chain_sink $sink]} {
                            set chained 1
                        }
                    }
                }
                if {!$chained} {
                    miss "$name/QN drives [net_name $net], which reaches no scan input"
                    incr faults
                }
                if {$faults == 0} {
                    incr flops_good
                }
            }
        }
    }
    set members_count [llength $xs]
    set cx [expr {$members_count ? [tcl::mathop::+ {*}$xs] / $members_count : 0}]
    set cy [expr {$members_count ? [tcl::mathop::+ {*}$ys] / $members_count : 0}]
    puts [format "%-7s %8s %8s  %s  %7s %7s %6s %7s %5s" $cluster [um $cx] [um $cy] [join $counts] \
        $tied/$tied_expected $open/$open_expected $flops_good/[llength $members($cluster,flop)] $held/$members_count $used]
}

# by kind
puts ""
puts [format "%-6s %-20s %5s %6s %9s" kind cell each total clusters]
foreach kind $kinds {
    set total 0
    set complete 0
    foreach cluster $clusters {
        incr total [llength $members($cluster,$kind)]
        if {[llength $members($cluster,$kind)] == $plan_count($kind)} {
            incr complete
        }
    }
    puts [format "%-6s %-20s %5d %6d %9s" $kind $plan_cell($kind) $plan_count($kind) $total $complete/[llength $clusters]]
}

if {$eco} {
    puts ""
    puts "spares used and marked: [llength $taken_spares]"
    foreach entry $taken_spares {
        lassign $entry name kind mark use
        puts [format "%-24s %-6s %-16s %s" $name $kind $mark $use]
    }
}

# Spares and cells go into buckets of 10 um by their centres. The reach of a
# kind is then found, bucket by bucket, among the few spares that can be
# nearest to some point of the bucket.
set die [$block getDieArea]
set bucket [expr {int(10 * $dbu)}]
set columns_count [expr {[$die dx] / $bucket + 1}]
set rows_count [expr {[$die dy] / $bucket + 1}]

proc bucket_of {x y} {
    list [expr {($x - [$::die xMin]) / $::bucket}] [expr {($y - [$::die yMin]) / $::bucket}]
}

# the buckets at a distance of ring buckets, counted along either axis
proc ring_of {column row ring} {
    set keys {}
    for {set i -$ring} {$i <= $ring} {incr i} {
        if {abs($i) == $ring} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                lappend keys [list [expr {$column + $i}] [expr {$row + $j}]]
            }
        } else {
            lappend keys [list [expr {$column + $i}] [expr {$row - $ring}]] [list [expr {$column + $i}] [expr {$row + $ring}]]
        }
    }
    return $keys
}

# spares of each kind by bucket
proc fill_grid {grid_name spares} {
    upvar $grid_name grid
    foreach kind $::kinds {
        set grid($kind) {}
    }
    foreach inst $spares {
        set kind [lindex [split [$inst getName] _] end-1]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend grid($kind) [bucket_of $x $y] [list $x $y [$inst getName]]
    }
}

set spares {}
foreach cluster $clusters {
    foreach kind $kinds {
        lappend spares {*}$members($cluster,$kind)
    }
}
fill_grid spare_grid $spares

# cells to measure
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cell_grid {}
set measured 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in $physical} continue
    if {[string match spare_* [$inst getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set signal 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend cell_grid [bucket_of $x $y] [list $x $y [$inst getName]]
    incr measured
}
puts ""
puts "cells measured: $measured (placed standard cells with a signal pin, less spares, taps, fill and decap)"
if {$measured == 0} {
    miss "no cell to measure"
}

# The reach of one kind's spares, given by bucket, from every measured cell,
# as {worst farthest beyond}. Farthest is {cell x y nearest}, and beyond
# lists every cell past the limit as {cell x y distance nearest}.
proc reach_of {buckets} {
    set worst -1
    set farthest {}
    set beyond {}
    dict for {key cells} $::cell_grid {
        lassign $key column row
        set x0 [expr {[$::die xMin] + $column * $::bucket}]
        set y0 [expr {[$::die yMin] + $row * $::bucket}]
        set x1 [expr {$x0 + $::bucket}]
        set y1 [expr {$y0 + $::bucket}]

        # rings of buckets until no farther spare can be nearer than the
        # best bound on the whole bucket
        set found {}
        set bound inf
        for {set ring 0} {$ring <= max($::columns_count, $::rows_count)} {incr ring} {
            if {($ring - 1) * $::bucket > $bound} break
            foreach near [ring_of $column $row $ring] {
                if {![dict exists $buckets $near]} continue
                foreach spare [dict get $buckets $near] {
                    lassign $spare sx sy
                    lappend found $spare
                    set far [expr {max(abs($sx - $x0), abs($sx - $x1)) + max(abs($sy - $y0), abs($sy - $y1))}]
                    if {$far < $bound} {
                        set bound $far
                    }
                }
            }
        }
        set candidates {}
        foreach spare $found {
            lassign $spare sx sy
            if {max(0, $x0 - $sx, $sx - $x1) + max(0, $y0 - $sy, $sy - $y1) <= $bound} {
                lappend candidates $spare
            }
        }

        foreach cell $cells {
            lassign $cell x y name
            set best inf
            foreach spare $candidates {
                lassign $spare sx sy
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest [lindex $spare 2]
                }
            }
            if {$best > $::reach_limit} {
                lappend beyond [list $name $x $y $best $nearest]
            }
            if {$best > $worst} {
                set worst $best
                set farthest [list $name $x $y $nearest]
            }
        }
    }
    list $worst $farthest $beyond
}

set reach_format "%-6s %9s %6s %7s  %-50s %s"
puts [format $reach_format kind reach_um limit beyond "farthest cell" "nearest spare"]
foreach kind [expr {$measured ? $kinds : {}}] {
    if {![dict size $spare_grid($kind)]} {
        miss "reach $kind: no $kind spare at all"
        continue
    }
    lassign [reach_of $spare_grid($kind)] worst farthest beyond
    lassign $farthest name x y nearest
    puts [format $reach_format $kind [um $worst] $env(REACH) [llength $beyond] "$name ([um $x], [um $y])" $nearest]
    if {$worst > $reach_limit} {
        miss "reach $kind: [llength $beyond] cells farther than $env(REACH) um from the nearest $kind spare, the farthest $name at [um $worst] um from $nearest"
    }
}

# The reach of the spares that the ECO left is reported for the next fix
# and not judged: a used spare leaves a hole that no metal-only change can
# fill.
if {$eco && $measured} {
    fill_grid left_grid $left_spares
    puts ""
    puts "reach of the [llength $left_spares] spares left after the ECO, not judged"
    puts [format $reach_format kind reach_um limit beyond "farthest cell" "nearest spare"]
    set beyond_lines {}
    set beyond_cells {}
    foreach kind $kinds {
        if {![dict size $left_grid($kind)]} {
            puts [format $reach_format $kind - $env(REACH) all "no $kind spare left" -]
            continue
        }
        lassign [reach_of $left_grid($kind)] worst farthest beyond
        lassign $farthest name x y nearest
        puts [format $reach_format $kind [um $worst] $env(REACH) [llength $beyond] "$name ([um $x], [um $y])" $nearest]
        foreach cell [lsort -real -decreasing -index 3 $beyond] {
            lassign $cell name x y distance nearest
            lappend beyond_lines "BEYOND $kind $name ([um $x], [um $y]) [um $distance] um from $nearest"
            lappend beyond_cells $name
        }
    }
    puts "cells beyond $env(REACH) um of a spare left: [llength [lsort -unique $beyond_cells]]"
    if {[llength $beyond_lines]} {
        puts [join $beyond_lines \n]
    }
}

# Lane column sites or repeaters go into the same buckets, each into every
# bucket that its box covers, and each spare looks ever farther out until it
# finds the nearest.
set obstacle_grid {}

proc add_obstacle {x0 y0 x1 y1 name} {
    lassign [bucket_of $x0 $y0] first_column first_row
    lassign [bucket_of $x1 $y1] last_column last_row
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            dict lappend ::obstacle_grid [list $column $row] [list $x0 $y0 $x1 $y1 $name]
        }
    }
}

# the nearest obstacle to a box, as {gap name x_overlap y_overlap}, and
# every obstacle that touches it
proc nearest_obstacle {x0 y0 x1 y1 contacts_name} {
    upvar $contacts_name contacts
    set contacts {}
    set best [list inf "" 0 0]
    set range $::bucket
    while {1} {
        lassign [bucket_of [expr {$x0 - $range}] [expr {$y0 - $range}]] first_column first_row
        lassign [bucket_of [expr {$x1 + $range}] [expr {$y1 + $range}]] last_column last_row
        for {set column $first_column} {$column <= $last_column} {incr column} {
            for {set row $first_row} {$row <= $last_row} {incr row} {
                if {![dict exists $::obstacle_grid [list $column $row]]} continue
                foreach obstacle [dict get $::obstacle_grid [list $column $row]] {
                    lassign $obstacle ox0 oy0 ox1 oy1 name
                    set x_overlap [expr {min($x1, $ox1) - max($x0, $ox0)}]
                    set y_overlap [expr {min($y1, $oy1) - max($y0, $oy0)}]
                    set gap [expr {max(0, -$x_overlap) + max(0, -$y_overlap)}]
                    if {$gap < [lindex $best 0]} {
                        set best [list $gap $name $x_overlap $y_overlap]
                    }
                    if {$x_overlap >= 0 && $y_overlap >= 0 && $range == $::bucket} {
                        lappend contacts [list $name $x_overlap $y_overlap]
                    }
                }
            }
        }
        if {[lindex $best 0] <= $range || $range > [$::die dx] + [$::die dy]} {
            return $best
        }
        set range [expr {2 * $range}]
    }
}

puts ""
if {$level eq "tile"} {
    if {![info exists env(COLUMNS)] || $env(COLUMNS) eq ""} {
        miss "no table of lane column sites given"
    } else {
        set table [open $env(COLUMNS)]
        set sites {}
        set unknown 0
        set widest 0
        while {[gets $table line] >= 0} {
            set fields [split $line \t]
            if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
                error "$env(COLUMNS): line not understood: $line"
            }
            lassign $fields name x y
            set inst [$block findInst $name]
            set width ""
            if {$inst ne "NULL"} {
                set width [[$inst getMaster] getWidth]
                set height [[$inst getMaster] getHeight]
                set widest [expr {max($widest, $width)}]
            } else {
                incr unknown
            }
            lappend sites [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width $name]
        }
        close $table
        if {![llength $sites] || $widest == 0} {
            error "$env(COLUMNS): no lane column site of this database"
        }

        # A flop that is gone takes the widest flop's width. A site that
        # starts within 1 um of a column's span joins that column.
        set spans {}
        foreach site [lsort -integer -index 0 $sites] {
            lassign $site x y width name
            if {$width eq ""} {
                set width $widest
            }
            add_obstacle $x $y [expr {$x + $width}] [expr {$y + $height}] $name
            if {[llength $spans] && $x < [lindex $spans end 1] + $dbu} {
                lset spans end 1 [expr {max([lindex $spans end 1], $x + $width)}]
            } else {
                lappend spans [list $x [expr {$x + $width}]]
            }
        }
        puts "lane columns: [llength $spans] from [llength $sites] sites, $unknown of their flops not in the database"
        puts "lane column spans (um): [join [lmap span $spans {string cat [um [lindex $span 0]]-[um [lindex $span 1]]}]]"

        set nearest [list inf "" ""]
        set narrowest [list inf "" ""]
        foreach inst $spares {
            set box [$inst getBBox]
            set index 0
            foreach span $spans {
                incr index
                lassign $span left right
                if {[$box xMin] < $right && $left < [$box xMax]} {
                    miss "[$inst getName] ([um [$box xMin]]-[um [$box xMax]] um) overlaps lane column $index ([um $left]-[um $right] um)"
                }
                set gap [expr {max(0, $left - [$box xMax], [$box xMin] - $right)}]
                if {$gap < [lindex $narrowest 0]} {
                    set narrowest [list $gap [$inst getName] "column $index ([um $left]-[um $right] um)"]
                }
            }
            lassign [nearest_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] contacts] gap name
            if {$gap < [lindex $nearest 0]} {
                set nearest [list $gap [$inst getName] $name]
            }
        }
        if {[llength $spares]} {
            puts "nearest spare to a lane column site: [lindex $nearest 1], [um [lindex $nearest 0]] um from [lindex $nearest 2]"
            puts "narrowest x gap between a spare and a lane column: [um [lindex $narrowest 0]] um, [lindex $narrowest 1] beside [lindex $narrowest 2]"
        }
    }
} else {
    set repeaters 0
    foreach inst [$block getInsts] {
        if {[string match repeater_* [$inst getName]]} {
            set box [$inst getBBox]
            add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
            incr repeaters
        }
    }
    puts "repeaters: $repeaters"
    if {$repeaters == 0 && $env(REPEATERS)} {
        miss "no repeater found, though the top is built with them"
    }
    # a corner alone is no contact
    set nearest [list inf "" ""]
    array set touching {overlapping {} in_row {} across_rows {}}
    foreach inst $spares {
        set box [$inst getBBox]
        lassign [nearest_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] contacts] gap name
        if {$gap < [lindex $nearest 0]} {
            set nearest [list $gap [$inst getName] $name]
        }
        foreach contact $contacts {
            lassign $contact name x_overlap y_overlap
            if {$x_overlap > 0 && $y_overlap > 0} {
                miss "[$inst getName] overlaps $name"
                lappend touching(overlapping) [$inst getName]
            } elseif {$y_overlap > 0} {
                miss "[$inst getName] abuts $name in its row"
                lappend touching(in_row) [$inst getName]
            } elseif {$x_overlap > 0} {
                miss "[$inst getName] abuts $name across a row boundary"
                lappend touching(across_rows) [$inst getName]
            }
        }
    }
    if {$repeaters && [llength $spares]} {
        puts "nearest spare to a repeater: [lindex $nearest 1], [um [lindex $nearest 0]] um from [lindex $nearest 2]"
        foreach {key text} {overlapping "overlapping a repeater" in_row "abutting a repeater in their row"
                            across_rows "abutting a repeater across a row boundary"} {
            puts "spares $text: [llength [lsort -unique $touching($key)]] ([llength $touching($key)] contacts)"
        }
    }
}

puts ""
puts "misses: $misses"
if {$misses} {
    puts "spares check: FAIL"
    exit 1
}
puts "spares check: PASS"
