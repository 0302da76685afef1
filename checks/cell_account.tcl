if {[info exists env(ACCOUNT_LIBS)]} {
    foreach lib $env(ACCOUNT_LIBS) {
        read_liberty $lib
    }
}
read_db $env(ACCOUNT_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $env(ACCOUNT_TABLE) w]

# The scan enable is left free, as in the layout stages, so that scan hops
# are timed in the functional mode too.
if {[info exists env(ACCOUNT_SDC)]} {
    set ::clock_tree_built 1
    read_sdc $env(ACCOUNT_SDC)
    if {[llength [get_ports -quiet scan_en]]} {
        unset_case_analysis [get_ports scan_en]
        set_false_path -from [get_ports scan_en]
    }
    source $env(KIT)/setRC.tcl
    if {[info exists env(ACCOUNT_SPEF)]} {
        set_propagated_clock [all_clocks]
        read_spef $env(ACCOUNT_SPEF)
    } else {
        estimate_parasitics -placement
    }
}
puts $table "database\t$env(ACCOUNT_DATABASE)"

proc kind {master} {
    if {[$master isBlock]} {
        return block
    }
    switch -glob -- [$master getName] {
        FILLER* - DECAP* { return fill }
        TAPCELL* { return tap }
        TIE* { return tie }
        SDF* - DFF* { return flop }
        DLL* - DHL* { return latch }
        ICG* { return gate }
        BUF* - HB* { return buffer }
        INV* { return inverter }
    }
    return logic
}

proc is_buffer {inst} {
    expr {[kind [$inst getMaster]] eq "buffer"}
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# tiles and regions
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tiles [list [$box xMin] [$box xMax]]
    }
}
set regions {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend regions [list [$region getName] [$box xMin] [$box xMax]]
}

proc place_of {x} {
    foreach region $::regions {
        lassign $region name x0 x1
        if {$x >= $x0 && $x < $x1} {
            return $name
        }
    }
    foreach tile $::tiles {
        lassign $tile x0 x1
        if {$x >= $x0 && $x < $x1} {
            return tile_margin
        }
    }
    if {[llength $::tiles]} {
        return channel
    }
    return core
}

proc centre_x {object} {
    set box [$object getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# The source of a net behind any buffers: an output pin of a cell or tile
# that is not a buffer, or an input port. Buffers of the clock tree count as
# buffers too, so a clock net leads back to the clock port.
proc source_of {net} {
    if {[info exists ::source_cache($net)]} {
        return $::source_cache($net)
    }
    set start $net
    set found [list none $net]
    for {set step 0} {$step < 1000} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set found [list port $bterm]
                }
            }
            break
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            set found [list pin $driver]
            break
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} break
        set net $input
    }
    set ::source_cache($start) $found
    return $found
}

# the pins and output ports that a net reaches through any buffers
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[sinks_of $output]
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
    return $found
}

# whether a tree of buffers holds a repeater of the floorplan's plan
proc planned_tree {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            if {[string match repeater_* [$inst getName]]} {
                return 1
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [planned_tree $output]} {
                return 1
            }
        }
    }
    return 0
}

proc port_base {bterm} {
    regsub {\[.*$} [$bterm getName] {} base
    return $base
}

proc pin_base {iterm} {
    regsub {\[.*$} [[$iterm getMTerm] getName] {} base
    return $base
}

# Class of the net that a repair buffer serves, judged on the whole tree of
# buffers from its source to its sinks: clock, out of a tile, into a tile,
# port, over tiles, else the place of its source
proc net_class {net} {
    lassign [source_of $net] type source
    set key "$type $source"
    if {[info exists ::class_cache($key)]} {
        return $::class_cache($key)
    }
    set root_net [expr {$type eq "port" ? [$source getNet] : ($type eq "pin" ? [$source getNet] : $source)}]
    set sinks [sinks_of $root_net]
    set xs {}
    set class ""
    set detail ""
    if {$type eq "port"} {
        lappend xs [centre_x $source]
        if {[port_base $source] eq "clk"} {
            set class clock
        } else {
            set class port
            set detail [port_base $source]
        }
    } elseif {$type eq "pin"} {
        set inst [$source getInst]
        lappend xs [centre_x $inst]
        if {[[$inst getMaster] isBlock]} {
            set class from_tile
            set detail [pin_base $source]
        } elseif {[kind [$inst getMaster]] eq "gate"} {
            set class clock
        }
    }
    foreach sink $sinks {
        lassign $sink sink_type object
        if {$sink_type eq "port"} {
            lappend xs [centre_x $object]
            if {$class eq ""} {
                set class port
                set detail [port_base $object]
            }
        } else {
            set inst [$object getInst]
            lappend xs [centre_x $inst]
            if {[[$inst getMaster] isBlock] && $class in {"" port}} {
                set class into_tile
                set detail [pin_base $object]
            }
        }
    }
    set xs [lsort -integer $xs]
    set low [lindex $xs 0]
    set high [lindex $xs end]
    set crossed 0
    foreach tile $::tiles {
        lassign $tile x0 x1
        if {$low < $x0 && $high > $x1} {
            incr crossed
        }
    }
    if {$class eq "" && $crossed} {
        set class over_tiles
    }
    if {$class eq ""} {
        set class [expr {$low eq "" ? "unconnected" : [place_of $low]}]
    }
    if {$detail eq ""} {
        set detail -
    }
    if {$class ni {clock unconnected} && [planned_tree $root_net]} {
        append class " planned"
    }
    set ::class_cache($key) [list $class $detail $crossed [um [expr {$high eq "" ? 0 : $high - $low}]]]
    return $::class_cache($key)
}

# What starts a path behind a net, through buffers and up to a few levels of
# logic: ports, tile pins, flops, latches
proc launches {net} {
    if {[info exists ::launch_cache($net)]} {
        return $::launch_cache($net)
    }
    set start $net
    set found {}
    set queue [list $net]
    set seen {}
    for {set level 0} {$level < 6 && [llength $queue]} {incr level} {
        set next {}
        foreach net $queue {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            lassign [source_of $net] type object
            if {$type eq "port"} {
                lappend found port
            } elseif {$type eq "pin"} {
                set master [[$object getInst] getMaster]
                set kind [kind $master]
                if {[$master isBlock]} {
                    lappend found [expr {[pin_base $object] eq "scan_out" ? "tile_scan" : "tile"}]
                } elseif {$kind in {flop latch gate}} {
                    lappend found $kind
                } else {
                    foreach iterm [[$object getInst] getITerms] {
                        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend next [$iterm getNet]
                        }
                    }
                }
            }
        }
        set queue $next
    }
    set ::launch_cache($start) [lsort -unique $found]
}

# What ends a path at a pin, through up to a few levels of logic: ports, tile
# pins, scan inputs and other inputs of flops, latches
proc captures {sink} {
    set found {}
    set queue [list $sink]
    for {set level 0} {$level < 6 && [llength $queue]} {incr level} {
        set next {}
        foreach sink $queue {
            lassign $sink type object
            if {$type eq "port"} {
                lappend found port
                continue
            }
            set inst [$object getInst]
            set master [$inst getMaster]
            set kind [kind $master]
            if {[$master isBlock]} {
                lappend found [expr {[pin_base $object] eq "scan_in" ? "tile_scan" : "tile"}]
            } elseif {$kind eq "flop"} {
                lappend found [expr {[pin_base $object] eq "SI" ? "scan" : "flop"}]
            } elseif {$kind in {latch gate}} {
                lappend found $kind
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next {*}[sinks_of [$iterm getNet]]
                    }
                }
            }
        }
        set queue [lrange $next 0 200]
    }
    lsort -unique $found
}

# Class of a path that hold buffers lengthen, from the net behind its first
# buffer to one sink, first match wins
proc path_class {net sink} {
    set from [launches $net]
    lassign $sink type object
    if {$type eq "pin"} {
        set name [string map {\\ {}} "[[$object getInst] getName]/[[$object getMTerm] getName]"]
        if {[dict exists $::started $name]} {
            set from [dict get $::started $name]
            if {$from eq "tile" && "tile_scan" in [launches $net]} {
                set from tile_scan
            }
        }
    }
    set to [captures $sink]
    set both [concat $from $to]
    if {"latch" in $both} {
        return lockup_hop
    }
    if {"tile_scan" in $both} {
        return tile_scan_hop
    }
    if {"tile" in $to} {
        return register_to_tile
    }
    if {"tile" in $from} {
        return tile_to_register
    }
    if {"port" in $both} {
        return port
    }
    if {"scan" in $to} {
        return scan_hop
    }
    return other
}

# cells
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind $master]
    if {$kind in {fill tap}} {
        dict incr fill "$kind\t[$master getName]"
        continue
    }
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    set region [expr {$group eq "NULL" ? [place_of $x] : [$group getName]}]
    set class "-\t-\t0\t0"
    if {$kind in {flop latch}} {
        set gate free
        lassign [source_of [[$inst findITerm CLK] getNet]] type object
        if {$type eq "pin" && [kind [[$object getInst] getMaster]] eq "gate"} {
            set gate [[$object getInst] getName]
        }
        set class "clock\t$gate\t0\t0"
    } elseif {$kind eq "buffer"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            set class [join [net_class $output] \t]
        }
    }

    # spare cells, whatever their cell
    if {[string match spare_* [$inst getName]]} {
        set kind spare
    }
    puts $table "cell\t[$inst getName]\t[$master getName]\t$kind\t[um $x]\t[um $y]\t$region\t$class"
}
dict for {key count} $fill {
    puts $table "fill\t$key\t$count"
}

# The register or port that starts the shortest path to each endpoint, where
# the constraints are given, stands in for the guess through logic.
set started {}
if {[info exists env(ACCOUNT_SDC)] && ![info exists env(ACCOUNT_LIMITS)]} {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        set slash [string last / $start]
        if {$slash < 0} {
            set kind port
        } else {
            set kind unknown
            foreach inst [get_cells -quiet [string range $start 0 [expr {$slash - 1}]]] {
                set kind [kind [[sta::sta_to_db_inst $inst] getMaster]]
            }
            if {$kind eq "block"} {
                set kind tile
            }
        }
        dict set started [get_full_name [get_property $path_end endpoint]] $kind
    }
    puts $table "timed\t[dict size $started]"
}

# hold paths: every sink that a chain with hold buffers reaches, with the
# count of hold buffers between it and its source
set counted {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach sink [sinks_of $output] {
        lassign $sink sink_type object
        if {[dict exists $counted $object]} continue
        dict set counted $object 1
        set net [$object getNet]
        set launch $net
        set chain 0
        for {set step 0} {$step < 1000} {incr step} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || ![is_buffer [$driver getInst]]} break
            if {[string match hold* [[$driver getInst] getName]]} {
                incr chain
            }
            set net [[[$driver getInst] findITerm A] getNet]
            set launch $net
        }
        set name [expr {$sink_type eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
        set timed_name [string map {\\ {}} $name]
        set start [expr {[dict exists $started $timed_name] ? [dict get $started $timed_name] : "-"}]
        lassign [source_of $launch] type object
        set launcher [expr {$type eq "pin" ? [[$object getInst] getName] : ($type eq "port" ? [$object getName] : "-")}]
        puts $table "path\t[path_class $launch $sink]\t$chain\t$name\t$start\t$launcher"
    }
}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    set classes {}
    if {$output ne "NULL"} {
        set input [[$inst findITerm A] getNet]
        foreach sink [sinks_of $output] {
            lappend classes [path_class $input $sink]
        }
    }
    puts $table "hold\t[$inst getName]\t[lsort -unique $classes]"
}

# Liberty's slew, load and fanout limits broken on this database, with the
# net of each pin
if {[info exists env(ACCOUNT_LIMITS)]} {
    set report $env(ACCOUNT_TABLE).limits
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set lines [open $report]
    set bar ""
    set limits 0
    while {[gets $lines line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> bar]} continue
        if {![string match *VIOLATED* $line]} continue
        if {$bar eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value]} {
            error "limits: line not understood: $line"
        }
        set slash [string last / $pin]
        if {$slash < 0} {
            set net [[$block findBTerm $pin] getNet]
            set library constraints
        } else {
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            set library [expr {[[$inst getMaster] isBlock] ? "block view" : "kit"}]
        }
        puts $table "limit\t$bar\t$pin\t$limit\t$value\t$library\t[join [lrange [net_class $net] 0 1] \t]"
        incr limits
    }
    close $lines
    puts $table "limits\t$limits"
}
close $table
