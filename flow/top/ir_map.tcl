set results $env(RESULTS)
if {[file extension $env(DATABASE)] eq ".def"} {
    foreach lef [concat $env(KIT_LEFS) $env(TILE_LEF)] {
        read_lef $lef
    }
    read_def $env(DATABASE)
} else {
    read_db $env(DATABASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet resistances in ohms a square and cut resistances in ohms, from the
# kit's wire estimates in kohm/um at each layer's minimum width. The kit
# gives nothing above M7, so M8 and M9 take M7's sheet resistance and V9
# takes V8's.
set rules [open $env(KIT)/setRC.tcl]
set ohms {}
while {[gets $rules line] >= 0} {
    if {[regexp {set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer value]} {
        dict set ohms $layer [expr {$value * 1e3 * [[$tech findLayer $layer] getWidth] / $dbu}]
    } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer value]} {
        dict set ohms $layer [expr {$value * 1e3}]
    }
}
close $rules
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict set ohms V9 [dict get $ohms V8]
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    if {![dict exists $ohms $layer]} {
        error "ir map: no resistance for $layer in $env(KIT)/setRC.tcl"
    }
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
puts "ir map: resistances $ohms"

# A candidate grid is built on a copy of the routed database: its supply
# wiring and pins are removed, the pdn script builds the grid again, and the
# result is written as DEF for the analysis.
if {[info exists env(GRID)]} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
    set grid_only 1
    source $env(GRID)
    write_def $results/grid.def
    exit
}

# The NPU grid lands on the M9 straps over their whole length, and these are
# the nets' pins. A strap without a pin over its whole length stops the run.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set straps 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            incr straps
            set covered 0
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                if {$x0 <= [$box xMin] && $x1 >= [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax]} {
                    set covered 1
                }
            }
            if {!$covered} {
                error "ir map: $name strap at x [expr {double([$box xMin]) / $dbu}] um has no pin over its length"
            }
        }
    }
    if {$straps == 0} {
        error "ir map: $name has no M9 strap"
    }
    puts "ir map: $name fed on $straps M9 straps"
}

# Instance powers are those of the workload's power analysis, read from the
# line of POWERS that sets watts to a list of instance names and watts, as
# sign-off's ir inputs hold it. Every instance but fill, taps and end caps
# must have one.
set file [open $env(POWERS)]
set powers {}
while {[gets $file line] >= 0} {
    if {[regexp {watts \[list (.*)\]$} $line -> powers]} break
}
close $file
if {![llength $powers]} {
    error "ir map: no instance powers in $env(POWERS)"
}
set missing 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
        set power [dict get $powers $name]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set total [expr {$total + $power}]
    } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr missing
    }
}
puts [format "ir map: %.2f mW over the instances" [expr {$total * 1e3}]]
if {$missing} {
    error "ir map: $missing instances without a power in $env(POWERS)"
}

set supply $env(SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

foreach name {VDD VSS} {
    check_power_grid -net $name
    analyze_power_grid -net $name -voltage_file $results/$name.voltage.csv \
        -enable_em -em_outfile $results/$name.current.csv
}

# drop maps by layer, and a picture of the ground rail's drop at the cells,
# drawn inside the GUI
if {[info exists env(MAPS)]} {
    proc draw_maps {} {
        set results $::results
        foreach name {VDD VSS} {
            gui::set_heatmap IRDrop Net $name
            gui::set_heatmap IRDrop GridX 1
            gui::set_heatmap IRDrop GridY 1
            foreach layer {M1 M2 M5 M6 M7 M8 M9} {
                gui::set_heatmap IRDrop Layer $layer
                gui::set_heatmap IRDrop rebuild
                gui::dump_heatmap IRDrop $results/$name.$layer.csv
            }
        }

        gui::set_heatmap IRDrop Net VSS
        gui::set_heatmap IRDrop Layer M1
        gui::set_heatmap IRDrop ShowLegend 1
        gui::set_heatmap IRDrop rebuild
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Heat Maps/IR Drop" visible true
        gui::set_display_controls "Instances/Macro" visible true
        gui::set_display_controls "Misc/Scale bar" visible true
        save_image -width 2400 $::env(MAPS)
    }
    gui::show draw_maps false
}
