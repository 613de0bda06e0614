# LAYER ADJUSTMENTS FOR GLOBAL ROUTING
# Over the macro row M6 is the only horizontal layer, and about 2,900 nets
# cross the middle third of the die (run route-trial-96), so the horizontal
# layers keep less reserve than the platform's 0.25. M6 and M7 hold no cell
# pins and their straps are counted as blockages already. The placer reads
# these figures too, so they are set here, after placement.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6-M7 0.05

# The repair after global routing keeps the early-release room.
source [file join [file dirname [info script]] rule_margin.tcl]
