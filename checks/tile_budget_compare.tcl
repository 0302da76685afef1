set report [open $env(REPORT) w]

proc note {text} {
    puts $::report $text
    puts $text
}

# port delays of the tile's constraints, by the ports that each line names
# Each delay is set on a variable that holds get_ports, or on get_ports itself.
set source [open $env(TILE_SDC)]
set sdc [read $source]
close $source
set groups {}
set budgets {}
foreach line [split $sdc \n] {
    if {[regexp {^\s*set\s+(\w+)\s+\[get_ports\s+\{?([^\]\}]*)\}?\s*\]\s*$} $line -> name patterns]} {
        dict set groups $name $patterns
    } elseif {[regexp {^\s*set_(input|output)_delay\s.*-(max|min)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> side bound delay target]} {
        if {[regexp {^\$(\w+)$} $target -> name]} {
            if {![dict exists $groups $name]} {
                error "$env(TILE_SDC): no ports set for \$$name"
            }
            set key $name
            set patterns [dict get $groups $name]
        } elseif {[regexp {^\[get_ports\s+\{?([^\]\}]*)\}?\s*\]$} $target -> patterns]} {
            set key $patterns
        } else {
            error "$env(TILE_SDC): delay line not understood: $line"
        }
        dict set budgets $key side $side
        dict set budgets $key patterns $patterns
        dict set budgets $key $bound $delay
    }
}
if {![dict size $budgets]} {
    error "$env(TILE_SDC): no port delay"
}

# the measured ports, each under the last delay that names it, as the timer
# would take it
set source [open $env(PORTS)]
set measured [split [string trim [read $source]] \n]
close $source
set results {}
set constants {}
foreach line $measured {
    if {[llength $line] != 5} {
        error "$env(PORTS): line not understood: $line"
    }
    lassign $line port side late early pin
    if {($late eq "constant") != ($early eq "constant")
        || ($late ne "constant" && (![string is double -strict $late] || ![string is double -strict $early]))} {
        error "$env(PORTS): line not understood: $line"
    }
    set key ""
    dict for {name budget} $budgets {
        if {[dict get $budget side] ne $side} {
            continue
        }
        foreach pattern [dict get $budget patterns] {
            if {[string match $pattern $port]} {
                set key $name
            }
        }
    }
    if {$key eq ""} {
        error "no $side delay in $env(TILE_SDC) for $port"
    }
    if {$late eq "constant"} {
        dict lappend constants $key $port
    } else {
        dict lappend results $key [list $port $late $early $pin]
    }
}

set misses 0
note [format "%-17s %-6s %7s %7s %8s %8s  %s" ports side max min late early "latest pin"]
dict for {name budget} $budgets {
    dict with budget {}
    if {![info exists max] || ![info exists min]} {
        error "$env(TILE_SDC): $name lacks a -max or a -min delay"
    }
    if {![dict exists $results $name] && [dict exists $constants $name]} {
        note [format "%-17s %-6s %7.1f %7.1f  on a constant net at every tile, not timed (%d ports)" \
            [join $patterns] $side $max $min [llength [dict get $constants $name]]]
        unset max min
        continue
    }
    if {![dict exists $results $name]} {
        note "MISS [join $patterns] $side: no port timed"
        incr misses
        unset max min
        continue
    }
    set worst_late ""
    set worst_early ""
    foreach result [dict get $results $name] {
        lassign $result port late early pin
        if {$worst_late eq "" || $late > $worst_late} {
            set worst_late $late
            set worst_pin $pin
        }
        if {$worst_early eq "" || $early < $worst_early} {
            set worst_early $early
        }
    }
    # The top's earliest arrival at an input, and the least output delay that
    # its hold needs after an output, lie at or above the budget's -min.
    set floor $min
    set line [format "%-17s %-6s %7.1f %7.1f %8.1f %8.1f  %s (%d ports)" [join $patterns] $side $max $min \
        $worst_late $worst_early $worst_pin [llength [dict get $results $name]]]
    if {$worst_late > $max || $worst_early < $floor} {
        note "MISS $line"
        incr misses
    } else {
        note $line
    }
    unset max min
}
note "tile port budgets against flat timing at $env(CORNER): [expr {$misses ? "$misses misses" : "pass"}]"
close $report
