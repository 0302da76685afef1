# Spare cells for metal-only fixes (floorplan chapter, Spare cells), in
# clusters at the centres that the level's placement script lists in
# spare_centres as {name x y}, in database units, each within a slot of
# spare_slot wide, and outside the boxes listed in spare_keep_out. Sourced after global placement and before stitching, so
# that the spare flops join the scan chains.

set block [ord::get_db_block]
set db [ord::get_db]
set vt [lindex $env(VT_TAGS) 0]

# kind, cell and count in every cluster
set spare_kinds {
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

# A level may leave the spare flops' clock to its tree stage, which then
# hangs each on a leaf of the tree built for the other sinks.
if {![info exists spare_clock_now]} {
    set spare_clock_now 1
}
set clock [[$block findBTerm clk] getNet]
set scan_en [[$block findBTerm scan_en] getNet]

# sites that fixed cells, macros and earlier clusters hold, by row
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach row $rows {
    set taken([lindex [$row getOrigin] 1]) {}
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    foreach row $rows {
        set y [lindex [$row getOrigin] 1]
        if {$y < [$box yMax] && [$box yMin] < $y + $row_height} {
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }
}

# boxes {x0 y0 x1 y1} that the level keeps free of spares
if {[info exists spare_keep_out]} {
    foreach box $spare_keep_out {
        lassign $box x0 y0 x1 y1
        foreach row $rows {
            set y [lindex [$row getOrigin] 1]
            if {$y < $y1 && $y0 < $y + $row_height} {
                lappend taken($y) [list $x0 $x1]
            }
        }
    }
}

proc site_free {y x0 x1} {
    foreach span $::taken($y) {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# The cells of a cluster fill the rows nearest its centre in turn, each at
# the free site nearest the centre's x within the slot.
proc place_spare {inst cx cy} {
    set width [[$inst getMaster] getWidth]
    set half [expr {$::spare_slot / 2}]
    set by_distance [lsort -integer -index 0 [lmap row $::rows {
        lassign [$row getOrigin] x y
        list [expr {abs($y + $::row_height / 2 - $cy)}] $row
    }]]
    foreach entry $by_distance {
        set row [lindex $entry 1]
        lassign [$row getOrigin] row_x y
        set row_end [expr {$row_x + [$row getSiteCount] * $::site_width}]
        set best ""
        for {set x [expr {$row_x + (($cx - $half - $row_x + $::site_width - 1) / $::site_width) * $::site_width}]} \
            {$x + $width <= $cx + $half && $x + $width <= $row_end} {incr x $::site_width} {
            if {$x < $row_x || ![site_free $y $x [expr {$x + $width}]]} continue
            set offset [expr {abs($x + $width / 2 - $cx)}]
            if {$best eq "" || $offset < [lindex $best 0]} {
                set best [list $offset $x]
            }
        }
        if {$best ne ""} {
            set x [lindex $best 1]
            lappend ::taken($y) [list $x [expr {$x + $width}]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "spares: no free site for [$inst getName]"
}

set count 0
foreach centre $spare_centres {
    lassign $centre cluster cx cy

    set low [odb::dbNet_create $block spare_${cluster}_tie_low]
    set cells {}
    foreach {kind cell number} $spare_kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "spares: no cell ${cell}_ASAP7_75t_$vt"
        }
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
            lappend cells [list [$master getWidth] $inst]
        }
    }

    # widest first, so that the flops take the rows nearest the centre
    foreach entry [lsort -integer -decreasing -index 0 $cells] {
        set inst [lindex $entry 1]
        place_spare $inst $cx $cy
        set kind [lindex [split [$inst getName] _] end-1]
        switch $kind {
            tielo {
                [$inst findITerm L] connect $low
            }
            tiehi {}
            flop {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $scan_en
                if {$spare_clock_now} {
                    [$inst findITerm CLK] connect $clock
                }
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
        }

        # The flops stay free for the tree builder, which stops on a held
        # flop, and are kept by their chain. Every other spare is held
        # against repair, sizing, buffering and removal.
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        incr count
    }
    $low setDoNotTouch 1
}
global_connect
puts "spares: $count cells in [llength $spare_centres] clusters"
