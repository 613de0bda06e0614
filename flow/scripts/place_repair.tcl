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

# REVISION TIE PAIRS
# The unused tie of each revision bit has no net, so global placement leaves
# it far from its pair. It is moved onto the used tie before legalization,
# which sets it beside that tie, so that a metal-only change of the bit
# needs only a short wire.
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_ahb_regs.u_revision.g_bit\\\[$bit\\\].u_high"]
  set low [$block findInst "u_ahb_regs.u_revision.g_bit\\\[$bit\\\].u_low"]
  if {[llength [[[$high findITerm H] getNet] getITerms]] > 1} {
    $low setLocation {*}[$high getLocation]
  } else {
    $high setLocation {*}[$low getLocation]
  }
}
