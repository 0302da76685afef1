# Spare cells for chip integration, one line each, written to the file that
# spare_table names. A tie net is one that a tie cell drives.
set block [ord::get_db_block]
set spare_dbu [expr {double([$block getDbUnitsPerMicron])}]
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
        [expr {[llength $tie_nets] ? [join $tie_nets ,] : "-"}]] \t]
}
if {![llength $spare_lines]} {
    error "spare table: no spare cell in [$block getName]"
}

set spare_file [open $spare_table w]
puts $spare_file [join {name kind cell x_um y_um cluster tie_nets} \t]
puts $spare_file [join [lsort -dictionary $spare_lines] \n]
close $spare_file
puts "spare table: [llength $spare_lines] spares in $spare_table"
