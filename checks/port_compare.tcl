set report [open $env(REPORT) w]

proc note {text} {
    puts $::report $text
    puts $text
}

# flat against the model, group by group
proc read_table {path} {
    set source [open $path]
    set slack {}
    foreach line [split [string trim [read $source]] \n] {
        if {[llength $line] != 3} {
            error "$path: line not understood: $line"
        }
        dict set slack [lindex $line 0] [lrange $line 1 2]
    }
    close $source
    return $slack
}

set model [read_table $env(MODEL_PORTS)]
set flat [read_table $env(PORTS)]
if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
    error "the model and the netlist have different ports"
}

set tolerance $env(TOLERANCE)
set groups {
    "kv_ in"     {kv_valid kv_key* kv_value* kv_side*}
    "kv_ready"   {kv_ready}
    "res_ready"  {res_ready}
    "res_ out"   {res_valid res_data* res_last}
    "seq_ in"    {seq_enable rst_n}
    "seq_ out"   {seq_busy seq_done seq_error}
    "scan_ in"   {scan_en scan_in*}
    "scan_ out"  {scan_out*}
}
set misses 0
set seen {}
note [format "%-10s %-5s %9s %9s %9s  %s" group check model flat worst port]
foreach {group patterns} $groups {
    set ports {}
    foreach port [dict keys $flat] {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                lappend ports $port
                dict set seen $port 1
                break
            }
        }
    }
    if {![llength $ports]} {
        error "no port in group $group"
    }
    foreach {check index} {setup 0 hold 1} {
        set model_worst ""
        set flat_worst ""
        set gap 0.0
        set gap_port ""
        set unconstrained 0
        foreach port $ports {
            set from_model [lindex [dict get $model $port] $index]
            set from_flat [lindex [dict get $flat $port] $index]
            set timed [lmap value [list $from_model $from_flat] {
                expr {[string is double -strict $value] && abs($value) < 1e6}
            }]
            if {$timed eq "0 0"} {
                incr unconstrained
                continue
            }
            if {$timed ne "1 1"} {
                note "MISS $check at $port: $from_model in the model, $from_flat flat"
                incr misses
                continue
            }
            if {$model_worst eq "" || $from_model < $model_worst} {
                set model_worst $from_model
            }
            if {$flat_worst eq "" || $from_flat < $flat_worst} {
                set flat_worst $from_flat
            }
            if {abs($from_model - $from_flat) >= abs($gap)} {
                set gap [expr {$from_model - $from_flat}]
                set gap_port $port
            }
        }
        if {$model_worst eq ""} {
            note "MISS $group $check: no port timed in either"
            incr misses
            continue
        }
        set line [format "%-10s %-5s %9.1f %9.1f %+9.1f  %s" $group $check $model_worst $flat_worst $gap $gap_port]
        if {$unconstrained} {
            append line " ($unconstrained untimed in both)"
        }
        if {abs($gap) > $tolerance} {
            note "MISS $line"
            incr misses
        } else {
            note $line
        }
    }
}
if {[dict size $seen] != [dict size $flat]} {
    error "[expr {[dict size $flat] - [dict size $seen]}] ports outside every group"
}
note "model against flat timing at $env(CORNER), within $tolerance ps: [expr {$misses ? "$misses misses" : "pass"}]"
close $report
