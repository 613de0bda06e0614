# LAYER ADJUSTMENTS FOR GLOBAL ROUTING
# M2 to M5 keep the platform's 0.25 for pin access. M6 and M7 hold no cell
# pins and their supply straps are already counted as blockages; over the
# macro row M6 is the only horizontal layer, so M6 and M7 are derated by
# 0.10 only (run route-trial-96: overflow 3,827 with 0.25, 241 with 0.10).
# The placer reads these figures too, so they are set here, after placement.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
