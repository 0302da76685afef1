# Repairs that aim at the estimate of switching neighbours. The estimate's
# terms are those of the measuring hook. Under it one per cent of the period
# was priced at 2.7 % of a tile's area and 0.9 % of the top's, where repair
# stopped with the tile 25 ps short, so a period is priced higher.
source [file join [file dirname [info script]] xtalk_hook.tcl]
set_opt_config -area_per_period 20
