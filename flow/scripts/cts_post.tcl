# AFTER THE CLOCK TREE
# Hook sourced by the flow's clock tree step once the tree is built and the
# cells are legalized, before the database is written.

source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

# DESIGN AND TIMING REPAIR
# Slew and capacitance are repaired again here, since scan stitching and the
# tree changed the loads that placement repaired for.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rule_margin.tcl]
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
