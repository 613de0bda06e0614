# SETUP REPAIR BEFORE LEGALIZATION
# The flow repairs setup only once the clock tree is built. A first pass on
# ideal clocks here lets the placed database be judged by its own figures,
# and the legalization and reports of the stage follow it.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source [file join [file dirname [info script]] rule_margin.tcl]
repair_timing_helper -setup

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# SUPPLIES OF NEW CELLS
# Buffers, resized cells and spares added in this stage come without supply
# connections, which the flow would only make in its final report.
global_connect
