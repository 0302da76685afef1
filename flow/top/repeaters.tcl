source [file dirname [info script]]/kit.tcl
read_db $results/scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_count [expr {[$core dy] / $row_height}]
foreach row $rows {
    set orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set master [$db findMaster $env(REPEATER_CELL)]
if {$master eq "NULL"} {
    error "repeaters: no cell $env(REPEATER_CELL)"
}
set reach [expr {round($env(REPEATER_REACH) * $dbu)}]
set halo [expr {round(1.0 * $dbu / $site_width) * $site_width}]

# the stage registers stand beside their pins first, so that the buses start
# and end where the repeaters expect them
source [file dirname [info script]]/stages.tcl

# channels
#
# Each tile's channel lies on its pin edge, up to the next tile or the
# centre. Repeaters stand only there, since the tiles fill the core height.
set tile_master ""
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tile_master [$inst getMaster]
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
    }
}
set centre_box [lindex [[$block findRegion centre] getBoundaries] 0]
lappend edges [list [$centre_box xMin] [$centre_box xMax] centre centre]
set edges [lsort -integer -index 0 $edges]
set channels {}
for {set k 0} {$k < [llength $edges]} {incr k} {
    lassign [lindex $edges $k] x0 x1 facing name
    if {$facing eq "MY"} {
        set next [lindex [lindex $edges [expr {$k + 1}]] 0]
        lappend channels [list $x1 $next $name west]
    } elseif {$facing eq "R0"} {
        set previous [lindex [lindex $edges [expr {$k - 1}]] 1]
        lappend channels [list $previous $x0 $name east]
    }
}
puts "channels: [llength $channels]"

# occupied sites of every row: taps, end caps and the placed stage registers
array set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    lappend taken($row) [list [$box xMin] [$box xMax]]
}

proc free_site {row x0 x1 preferred width} {
    global taken site_width
    set candidates {}
    for {set step 0} {$step * $site_width <= $x1 - $x0} {incr step} {
        foreach x [list [expr {$preferred + $step * $site_width}] [expr {$preferred - $step * $site_width}]] {
            if {$x < $x0 || $x + $width > $x1} continue
            set clear 1
            if {[info exists taken($row)]} {
                foreach span $taken($row) {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear} {
                lappend taken($row) [list $x [expr {$x + $width}]]
                return $x
            }
        }
    }
    return ""
}

# endpoint positions
#
# A placed cell or a tile pin stands where it is. A cell not yet placed but
# kept in a region is taken at the edge of that region that faces the other
# end of its net. Any other end is unknown.
proc region_box {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return ""
    }
    return [lindex [[$group getRegion] getBoundaries] 0]
}

# a gate outside every region is taken where the region of its first
# registered or regional input lies
proc fanin_box {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [set box [region_box [$other getInst]]] ne ""} {
                return $box
            }
        }
    }
    return ""
}

# and a gate that only a region's cells load is taken in that region
proc fanout_box {inst} {
    set found ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            set group [[$other getInst] getGroup]
            if {$group eq "NULL"} {
                return ""
            }
            if {$found ne "" && $found ne $group} {
                return ""
            }
            set found $group
        }
    }
    if {$found eq ""} {
        return ""
    }
    return [lindex [[$found getRegion] getBoundaries] 0]
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc pin_y {iterm} {
    set box [$iterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# net classes, by the regions of the driver and the loads
proc region_at {box} {
    foreach region [[ord::get_db_block] getRegions] {
        set other [lindex [$region getBoundaries] 0]
        if {[$other xMin] == [$box xMin] && [$other xMax] == [$box xMax]} {
            return [$region getName]
        }
    }
    return ""
}

proc region_name {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "" : [$group getName]}
}

proc net_class {driver loads} {
    set from [region_name [$driver getInst]]
    if {$from eq "" && [set box [fanin_box [$driver getInst]]] ne ""} {
        set from [region_at $box]
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
        return merge
    }
    foreach load $loads {
        if {[[[$load getInst] getMaster] isBlock]} {
            if {$from eq "centre"} {
                return near
            }
            return far
        }
    }
    set to [lsort -unique [lmap load $loads {
        set name [region_name [$load getInst]]
        if {$name eq "" && [set box [fanout_box [$load getInst]]] ne ""} {
            set name [region_at $box]
        }
        set name
    }]]
    if {$from eq "centre" && [llength [lsearch -all -inline -not $to centre]]} {
        return source
    }
    if {$from ne "centre" && $from ne "west_strip" && $to eq "centre"} {
        return return
    }
    return other
}

# the plan
#
# A driver reaches at most REPEATER_REACH along its bus. Beyond that, a
# repeater stands in the farthest channel within reach, in the row of the
# bus, and drives the rest. Loads in that channel or beyond hang on the
# repeater.
set plan [open $results/repeaters.tsv w]
set skipped [open $results/repeaters.skipped w]
puts $plan "repeater\tclass\tnet\tchannel\tx\ty\treach"
set made 0
set joined 0
set upsized 0
set spread_step $env(REPEATER_SPREAD)
array set passing_count {}
set repeaters {}
set unknown 0
set spread 0
array set by_class {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 64} continue
    set driver ""
    set loads {}
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} continue
    if {[[$driver getMTerm] getSigType] eq "CLOCK" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue

    # known ends: tile pins, placed cells, and region members at their
    # region's facing edge
    set ends {}
    set joining {}
    foreach iterm [concat [list $driver] $loads] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst isPlaced]} {
            lappend ends [list $iterm [pin_x $iterm] [pin_y $iterm] 1]
        } elseif {[set box [region_box $inst]] ne ""} {
            lappend ends [list $iterm "" "" 0 $box]
        } elseif {$iterm eq $driver && [set box [fanin_box $inst]] ne ""} {
            lappend ends [list $iterm "" "" 0 $box]
            lappend joining $inst $box
        } elseif {$iterm ne $driver && [set box [fanout_box $inst]] ne ""} {
            lappend ends [list $iterm "" "" 0 $box]
            lappend joining $inst $box
        } else {
            lappend ends [list $iterm "" "" 0 ""]
        }
    }
    set known [lmap end $ends { if {[lindex $end 3]} { lindex $end 1 } else continue }]
    if {![llength $known]} {
        set known [lmap end $ends { if {[lindex $end 4] ne ""} { expr {([[lindex $end 4] xMin] + [[lindex $end 4] xMax]) / 2} } else continue }]
    }
    set spread_x [expr {[llength $known] ? ([tcl::mathfunc::min {*}$known] + [tcl::mathfunc::max {*}$known]) / 2 : ""}]
    set resolved {}
    set skip 0
    foreach end $ends {
        lassign $end iterm x y placed box
        if {!$placed} {
            if {$box eq "" || $spread_x eq ""} {
                set skip 1
                break
            }
            # the edge of the region that faces the placed ends
            if {abs([$box xMin] - $spread_x) < abs([$box xMax] - $spread_x)} {
                set x [$box xMin]
            } else {
                set x [$box xMax]
            }
            set y ""
        }
        lappend resolved [list $iterm $x $y]
    }
    if {$skip} {
        if {[llength $known] > 1 && [tcl::mathfunc::max {*}$known] - [tcl::mathfunc::min {*}$known] > $reach} {
            incr unknown
            puts $skipped [join [lmap iterm $iterms { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [region_name [$iterm getInst]] [[$iterm getInst] isPlaced] }] "\t"]
        }
        continue
    }
    set driver_x [lindex [lindex $resolved 0] 1]
    set far 0
    foreach end [lrange $resolved 1 end] {
        set far [expr {max($far, abs([lindex $end 1] - $driver_x))}]
    }
    if {$far <= $reach} continue

    # the bus's row: its tile pins, else its placed ends, else spread
    set heights {}
    foreach end $resolved {
        if {[[[[lindex $end 0] getInst] getMaster] isBlock]} {
            lappend heights [lindex $end 2]
        }
    }
    if {![llength $heights]} {
        foreach end $resolved {
            if {[lindex $end 2] ne ""} {
                lappend heights [lindex $end 2]
            }
        }
    }
    if {[llength $heights]} {
        set heights [lsort -integer $heights]
        set y [lindex $heights [expr {[llength $heights] / 2}]]
        set row [expr {int(double($y - [$core yMin]) / $row_height)}]
    } else {
        set row [expr {($row_count / 2 + 6 * $spread) % $row_count}]
        incr spread
    }
    set row [expr {max(0, min($row, $row_count - 1))}]
    set class [net_class $driver $loads]

    # A gate outside every region is kept in the region where the plan
    # takes it. Left free, a merge of both sides' returns was placed midway
    # and doubled the run of one of them.
    foreach {inst box} $joining {
        if {[$inst getGroup] eq "NULL"} {
            [[$block findRegion [region_at $box]] getGroups] addInst $inst
            incr joined
        }
    }

    # a register that drives a repeated bus drives like its repeaters
    set driver_inst [$driver getInst]
    if {[regexp {^SDFHx[123]_ASAP7_75t_(\w+)$} [[$driver_inst getMaster] getName] -> flavour]} {
        $driver_inst swapMaster [$db findMaster SDFHx4_ASAP7_75t_$flavour]
        incr upsized
    }

    # The return buses and the merges that run on to the centre are spread
    # over the core's height. In the rows of their pins they doubled the
    # unload group's tracks over the near tiles. A spread merge leaves its
    # tile through a repeater in the tile's own channel, in the pin's row,
    # since the tile's output drives weaker than a repeater: made to turn to
    # the spread row itself, it drew three slew buffers a bit and took
    # 549 ps of the 550 ps budget of `ul_data`.
    set pin_row $row
    set passing [expr {$class eq "return"}]
    if {$class eq "merge"} {
        foreach load $loads {
            if {[region_name [$load getInst]] eq "centre"} {
                set passing 1
            }
        }
    }
    if {$passing && $spread_step > 0} {
        set row [expr {($spread_step * [incr passing_count($class)]) % $row_count}]
    }

    # each direction from the driver is repeated on its own
    foreach direction {-1 1} {
        set branch {}
        foreach end [lrange $resolved 1 end] {
            set offset [expr {([lindex $end 1] - $driver_x) * $direction}]
            if {$offset > 0} {
                lappend branch [list [lindex $end 0] $offset]
            }
        }
        if {![llength $branch]} continue
        set branch [lsort -integer -index 1 $branch]
        set position 0
        set current $net
        set own ""
        if {$class eq "merge" && $passing} {
            foreach channel $channels {
                # the pin lies just inside the tile, on the channel's edge
                if {[lindex $channel 0] - $halo <= $driver_x && $driver_x <= [lindex $channel 1] + $halo} {
                    set own $channel
                }
            }
        }
        while {$own ne "" || [lindex [lindex $branch end] 1] - $position > $reach} {
            # the farthest channel within reach, or else the nearest beyond
            set chosen ""
            set bus_row $row
            if {$own ne ""} {
                set chosen [list $own 0 0]
                set bus_row $pin_row
                set own ""
            }
            foreach channel [expr {$chosen eq "" ? $channels : {}}] {
                lassign $channel x0 x1
                set near_edge [expr {$direction > 0 ? $x0 - $driver_x : $driver_x - $x1}]
                set far_edge [expr {$direction > 0 ? $x1 - $driver_x : $driver_x - $x0}]
                if {$near_edge <= $position} continue
                if {$far_edge - $position <= $reach} {
                    if {$chosen eq "" || $near_edge > [lindex $chosen 1]} {
                        set chosen [list $channel $near_edge $far_edge]
                    }
                }
            }
            if {$chosen eq ""} {
                foreach channel $channels {
                    lassign $channel x0 x1
                    set near_edge [expr {$direction > 0 ? $x0 - $driver_x : $driver_x - $x1}]
                    set far_edge [expr {$direction > 0 ? $x1 - $driver_x : $driver_x - $x0}]
                    if {$near_edge <= $position} continue
                    if {$chosen eq "" || $near_edge < [lindex $chosen 1]} {
                        set chosen [list $channel $near_edge $far_edge]
                    }
                }
            }
            if {$chosen eq "" || ([lindex $chosen 1] > 0 && [lindex $chosen 1] >= [lindex [lindex $branch end] 1])} break
            lassign $chosen channel near_edge far_edge
            lassign $channel x0 x1 tile side

            # The repeater stands in the bus's row, away from the channel's
            # ends, at a place that shifts from row to row so that the via
            # stacks of neighbouring buses don't share tracks.
            set width [$master getWidth]
            set low [expr {$x0 + $halo}]
            set high [expr {$x1 - $halo}]
            set span [expr {($high - $low - $width) / $site_width}]
            set preferred [expr {$low + (($bus_row * 7) % max(1, $span)) * $site_width}]
            set x ""
            foreach try [list $bus_row [expr {$bus_row + 1}] [expr {$bus_row - 1}] [expr {$bus_row + 2}] [expr {$bus_row - 2}]] {
                if {$try < 0 || $try >= $row_count} continue
                set x [free_site $try $low $high $preferred $width]
                if {$x ne ""} {
                    set placed_row $try
                    break
                }
            }
            if {$x eq ""} {
                error "repeaters: no free site in the channel of $tile near row $bus_row for [$net getName]"
            }
            set y [expr {[$core yMin] + $placed_row * $row_height}]
            set name "repeater_${class}_$made"
            set repeater [odb::dbInst_create $block $master $name]
            $repeater setOrient $orient($y)
            $repeater setLocation $x $y
            $repeater setPlacementStatus FIRM
            set output [odb::dbNet_create $block "${name}_out"]
            [$repeater findITerm A] connect $current
            [$repeater findITerm Y] connect $output

            # loads in the repeater's channel or beyond move to its output
            foreach entry $branch {
                if {[lindex $entry 1] >= $near_edge} {
                    [lindex $entry 0] disconnect
                    [lindex $entry 0] connect $output
                }
            }
            puts $plan [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.1f" $name $class [$net getName] $tile \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($near_edge - $position) / $dbu}]]
            lappend repeaters $repeater
            incr by_class($class)
            incr made
            set position $near_edge
            set current $output
        }
    }
}
close $plan
close $skipped
global_connect

# Repair may add what the plan lacks, but keeps the plan's own cells.
foreach repeater $repeaters {
    $repeater setDoNotTouch 1
}

foreach class [lsort [array names by_class]] {
    puts [format "repeaters %-8s %5d" $class $by_class($class)]
}
puts "repeaters placed: $made"
puts "gates kept in the region of the plan: $joined"
puts "bus registers sized up: $upsized"
puts "long nets with an end of unknown place, left to repair: $unknown"
save_stage repeaters
