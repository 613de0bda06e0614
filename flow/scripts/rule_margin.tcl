# EARLY RELEASE ROOM
# Revision 2 puts new gates between the existing cones and the D pins of
# these four rule-vector registers. With its cells at the means of what
# they join and no repair, the change took about 300 ps of setup slack from
# rule_vector[3][11], and a metal-only change can neither swap nor resize.
# The flow's repairs therefore time them with EARLY_RELEASE_MARGIN more setup
# uncertainty, so that the base cells on these paths come out fast enough.
# Sign-off reads the project's SDC without it.
set early_release_registers {
  u_datapath.u_rule_engine.rule_vector\[0\]\[0\]*
  u_datapath.u_rule_engine.rule_vector\[3\]\[8\]*
  u_datapath.u_rule_engine.rule_vector\[3\]\[9\]*
  u_datapath.u_rule_engine.rule_vector\[3\]\[11\]*
}
set early_release_uncertainty [expr {30 + $::env(EARLY_RELEASE_MARGIN)}]
foreach pattern $early_release_registers {
  set pins [get_pins -quiet $pattern/CLK]
  if {[llength $pins] != 1} {
    utl::error FLW 170 "[llength $pins] clock pins match $pattern/CLK"
  }
  set_clock_uncertainty -setup $early_release_uncertainty $pins
}

# STORED-ENTRY LOADS
# The new gates read the copies' hit signals, which in the base end at the
# load enables of the stored TxnID and source registers after one gate. In
# run metal-1 that trunk arrived at 985 ps at SS, with 238 ps to spare into
# these registers, so the margin above never reached it. The same margin on
# these registers leaves the room for the new logic behind the trunk.
set stored_pins {}
foreach pattern {u_datapath.u_rule_engine.rule_stored_txn\[*\]\[*\]* u_datapath.u_rule_engine.rule_stored_src\[*\]\[*\]*} {
  set pins [get_pins -quiet $pattern/CLK]
  if {![llength $pins]} {
    utl::error FLW 170 "no clock pins match $pattern/CLK"
  }
  lappend stored_pins {*}$pins
}
set_clock_uncertainty -setup $early_release_uncertainty $stored_pins
utl::info FLW 171 "4 early-release registers and [llength $stored_pins] stored-entry registers timed with\
  $early_release_uncertainty ps of setup uncertainty for the repair"
