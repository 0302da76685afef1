foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)

define_corners ss ff
foreach lib $env(SLOW_LIBS) {
    read_liberty -corner ss $lib
}
read_liberty -corner ss $env(TILE_LIB_SS)
foreach lib $env(FAST_LIBS) {
    read_liberty -corner ff $lib
}
read_liberty -corner ff $env(TILE_LIB_FF)

set results $env(RESULTS)

proc save_stage {name {def 0}} {
    write_db $::results/$name.odb
    if {$def} {
        write_def $::results/$name.def
    }
}

# the cells that synthesis may use, and scan flops of the first Vt only
set barred {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFF* DHL*}
foreach tag [lrange $env(VT_TAGS) 1 end] {
    lappend barred SDF*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag
}
set_dont_use [get_lib_cells $barred]

# New buffers join no region. Each joins the region it was put in, so that
# the legalizer keeps it there with the region's own cells. The spares stay
# out, since a cluster may straddle a region's edge.
proc join_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            if {[string match spare_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$core yMin] && $y < [$core yMax]} {
                $group addInst $inst
            }
        }
    }
}

# Repair leaves many of its buffers rows away from the pins they serve. Every
# signal buffer is moved to the middle row of the pins it joins, a few times
# over so that chains of buffers follow, before the legalizer runs.
proc straighten_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffers {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} continue
        lappend buffers $inst
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $buffers {
            set heights {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        set box [$other getBBox]
                        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
                    }
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {![llength $heights]} continue
            set heights [lsort -integer $heights]
            set y [lindex $heights [expr {[llength $heights] / 2}]]
            set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
            $inst setLocation [lindex [$inst getLocation] 0] $y
        }
    }
    return [llength $buffers]
}
