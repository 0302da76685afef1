foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_def $env(DEF)

# bus nets by class, as the track budget found them, in highlight groups
# whose colours the legend repeats
set groups {
    source 0 far 7 near 2 merge 3 return 4
    {broadcast, no repeater} 1 {unload, no repeater} 1 {tile pins, no repeater} 1
    other 6 reset 6 sequencer 6 scan 6 {long, no tile pin} 5
}
set legend {
    0 green source 7 blue far 2 cyan near 3 magenta merge 4 red return
    1 yellow {no repeater} 6 dark_magenta {reset, scan, other} 5 dark_green {long, no tile pin}
}
set table [open $env(CLASSES)]
gets $table
set classed 0
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] net class
    if {![dict exists $groups $class]} {
        error "track picture: class $class of net $net has no colour"
    }
    lappend members([dict get $groups $class]) $net
    incr classed
}
close $table
if {!$classed} {
    error "track picture: no bus net in $env(CLASSES)"
}

# the GUI draws only inside gui::show
proc draw {} {
    global members
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set bottom [expr {double([$core yMin]) / $dbu}]
    set top [expr {double([$core yMax]) / $dbu}]
    set x $::env(CUT)

    # M6 alone, with the straps. Highlighting draws a net on every layer, so
    # the M5 and M7 drops of the classed nets show as well.
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne $::env(LAYER)} {
            gui::set_display_controls "Layers/[$layer getName]" visible false
        }
    }
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Tracks/*" visible false

    # Signal nets in the layer's own colour would hide the highlights, so
    # only the supply straps keep it.
    gui::set_display_controls "Nets/Signal" visible false

    foreach group [array names members] {
        foreach net $members($group) {
            gui::highlight_net $net $group
        }
    }
    gui::add_ruler $x $bottom $x $top

    # legend above the die
    set half [expr {$::env(WIDTH) / 2.0}]
    set die [$block getDieArea]
    set above [expr {double([$die yMax]) / $dbu + 1.0}]
    set step [expr {2.0 * $half / 4}]
    set k 0
    foreach {group colour name} $::legend {
        if {[info exists members($group)]} {
            gui::add_label [expr {$x - $half + 0.5 + ($k % 4) * $step}] [expr {$above + 2.5 * (1 - $k / 4)}] $name "left center" $colour 30
            incr k
        }
    }

    save_image -area [list [expr {$x - $half}] $bottom [expr {$x + $half}] [expr {$above + 5.0}]] \
        -resolution $::env(RESOLUTION) $::env(OUT)

    # a third of the width and 12 um of the core's middle, at twice the scale
    set middle [expr {($bottom + $top) / 2}]
    save_image -area [list [expr {$x - $half / 3}] [expr {$middle - 6.0}] [expr {$x + $half / 3}] [expr {$middle + 6.0}]] \
        -resolution [expr {$::env(RESOLUTION) / 2}] [file rootname $::env(OUT)]_detail.png
}
gui::show draw false
