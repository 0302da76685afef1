# Spare cells for chip integration, one line each, written to the file that
# spare_table names. A tie net is one that a tie cell drives. After a
# metal-only ECO, spare_used names the ECO's list of the spares that its
# patch takes and spare_eco the ECO, whose name marks each of them.
set block [ord::get_db_block]
set spare_dbu [expr {double([$block getDbUnitsPerMicron])}]

# spares the ECO took
set spare_marks {}
if {[info exists spare_used]} {
    if {![info exists spare_eco] || ![regexp {^[A-Za-z0-9_.]+$} $spare_eco]} {
        error "spare table: the ECO of $spare_used has no name of letters, digits, dots and underscores"
    }
    set used_file [open $spare_used]
    if {[gets $used_file line] < 0 || $line ne [join {spare kind cluster x_um y_um} \t]} {
        error "spare table: $spare_used does not start with the header spare, kind, cluster, x_um, y_um"
    }
    while {[gets $used_file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]
            || ![string is double -strict [lindex $fields 4]]} {
            error "spare table: $spare_used: line not understood: $line"
        }
        lassign $fields name kind cluster x y
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_(c\d+r\d+)_([a-z0-9]+)_\d+$} $name -> spare_cluster spare_kind]} {
            error "spare table: $spare_used names $name, which is no spare of [$block getName]"
        }
        lassign [$inst getLocation] spare_x spare_y
        if {$kind ne $spare_kind || $cluster ne $spare_cluster
            || abs($x - $spare_x / $spare_dbu) > 0.0005 || abs($y - $spare_y / $spare_dbu) > 0.0005} {
            error "spare table: $spare_used gives $name as $kind of $cluster at ($x, $y) um, the database as\
                $spare_kind of $spare_cluster at ([format %.3f [expr {$spare_x / $spare_dbu}]], [format %.3f [expr {$spare_y / $spare_dbu}]]) um"
        }
        if {[dict exists $spare_marks $name]} {
            error "spare table: $spare_used names $name twice"
        }
        dict set spare_marks $name $spare_eco
    }
    close $used_file
}

set spare_lines {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(c\d+r\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
        set cluster -
        set kind -
    }
    set tie_nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
                lappend tie_nets [$net getName]
            }
        }
    }
    set tie_nets [lsort -unique $tie_nets]
    lassign [$inst getLocation] x y
    lappend spare_lines [join [list $name $kind [[$inst getMaster] getName] \
        [format %.3f [expr {$x / $spare_dbu}]] [format %.3f [expr {$y / $spare_dbu}]] $cluster \
        [expr {[llength $tie_nets] ? [join $tie_nets ,] : "-"}] \
        [expr {[dict exists $spare_marks $name] ? [dict get $spare_marks $name] : "-"}]] \t]
}
if {![llength $spare_lines]} {
    error "spare table: no spare cell in [$block getName]"
}

set spare_file [open $spare_table w]
puts $spare_file [join {name kind cell x_um y_um cluster tie_nets used} \t]
puts $spare_file [join [lsort -dictionary $spare_lines] \n]
close $spare_file
puts "spare table: [llength $spare_lines] spares in $spare_table, [dict size $spare_marks] used"
