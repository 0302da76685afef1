foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_def $env(RESULTS)/final/attn_tile.def

# The picture is drawn in the GUI, which only a shown window serves; under
# QT_QPA_PLATFORM=offscreen that window is never on a screen.
proc draw {} {
    set results $::env(RESULTS)

    # signal wires above the cells' own M1, with the scripted flops lit in
    # one colour a lane and the spare clusters in one of their own
    gui::set_display_controls "*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set sites [open $results/columns.tsv]
    while {[gets $sites line] >= 0} {
        set name [lindex [split $line \t] 0]
        if {[regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
            gui::highlight_inst $name [expr {$lane % 7}]
        }
    }
    close $sites
    select -type Inst -name spare_* -highlight 7
    save_image -width 1200 $results/final.png
}
gui::show draw false
