proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

proc spare_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pins "[[$iterm getMTerm] getName] [net_name [$iterm getNet]]"
        }
    }
    join $pins ", "
}

# worst setup at SS, hold at SS and at FF
proc level_slack {} {
    list [worst_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff]
}

proc pin_slack {pin} {
    lmap {delay scene} {max ss min ss min ff} {
        set ends [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene]
        expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "untimed"}
    }
}

# the driver of a net, as {type object}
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
    while {[llength $queue] && [dict size $seen] < 200} {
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

# the loads of a net, ports too
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads port/[$bterm getName]
    }
    lsort $loads
}
