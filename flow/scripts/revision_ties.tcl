# REVISION TIES
# The ties of the ID revision are marked dont_touch before the floorplan's
# tie fan-out repair. The repair would replace each used tie by a new one
# beside its load and delete the unused ones, which leaves no pair for a
# metal-only change.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_ahb_regs.u_revision.* [$inst getName]]} {
    lappend ties $inst
  }
}
if {[llength $ties] != 16} {
  utl::error FLW 160 "found [llength $ties] revision ties, expected 16"
}

foreach inst $ties {
  $inst setDoNotTouch 1
}
