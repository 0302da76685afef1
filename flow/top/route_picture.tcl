foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_def $env(RESULTS)/route.def

# as for the placement picture, the GUI draws only inside gui::show
proc draw {} {
    set results $::env(RESULTS)

    # tiles and cells with the signal wires of M5 to M7 over them, and the
    # spare clusters lit; the supply mesh would hide the rest
    gui::set_display_controls "*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Tracks/*" visible false
    foreach layer {M1 M2 M3 M4 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name spare_* -highlight 3
    save_image -width 4000 $results/route.png

    # the west end and the first tiles at a larger scale
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set height [expr {double([$die dy]) / $dbu}]
    save_image -area [list 0 0 [expr {3.0 * $height}] $height] -width 1500 $results/route_west.png

    # tiles 5 to 7 with their channels and the centre, the plan's repeaters
    # lit among the cells, with the M6 and M7 wires
    set centre [lindex [[$block findRegion centre] getBoundaries] 0]
    set east [expr {double([$centre xMax]) / $dbu + 2.0}]
    select -type Inst -name repeater_* -highlight 0
    foreach layer {M5} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    save_image -area [list [expr {$east - 2.4 * $height}] 0 $east $height] -width 1500 $results/route_repeaters.png
}
gui::show draw false
