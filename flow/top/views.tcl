# One corner a session, as for the tile: with several corners loaded, every
# view gets the slow corner's clock to output.
set corner $env(CORNER)
set results $env(RESULTS)
set views $results/views
file mkdir $views

foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
define_corners $corner
foreach lib $env([dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]) {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner $env(TILE_LIB)
read_db $results/route.odb

# constraints without their driving cells, which the model would otherwise
# count into every arc from the clock port
set source [open $env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
set sdc [open $views/sanderling_attn.$corner.sdc w]
puts $sdc [join $lines \n]
close $sdc

set ::clock_tree_built 1
read_sdc $views/sanderling_attn.$corner.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $results/route.spef

# The layout tool's own timer settings for the model come from the tools'
# hook. The model must time each input of a gate alone, as sign-off's timer
# does. Timed as one edge, an AO32 whose A2 and A3 share a net falls 16 ps
# sooner at SS, and the model then asks that much more hold at the ports
# behind it.
source $env(PNR_VIEWS_HOOK)

write_timing_model -scene $corner -library_name sanderling_attn_$corner $views/sanderling_attn_$corner.lib
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views/sanderling_attn.lef
}
