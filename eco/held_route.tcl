# Every net but the touched ones is special in this DEF, so the router
# moves none of them.
source $env(ECO_KIT)
read_def $results/scratch.def
source $env(KIT)/setRC.tcl
lassign [split $env(ECO_LAYERS) -] bottom_layer top_layer

set_routing_layers -signal $env(ECO_LAYERS) -clock $env(ECO_LAYERS)
global_route
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/held_route.drc.rpt -verbose 1
write_def $results/routed.def
