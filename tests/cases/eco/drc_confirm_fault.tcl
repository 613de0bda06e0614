# Bad input for the ECO route's confirmation of router violations
# (eco/netlist_patch.tcl, eco_patch::confirm): on revision 2's routed
# database, the new cell eco_dbid_23 is moved one gate pitch onto its
# neighbour, and a report names one violation where the moved cell's pins
# now collide. The confirmation must keep it.
#   ECO_ODB  revision 2's database written by the ECO route
#   openroad -no_init -exit tests/cases/eco/drc_confirm_fault.tcl
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $here]]]
read_db $::env(ECO_ODB)
set inst [[ord::get_db_block] findInst eco_dbid_23]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 216}] $y
set work [file join $root build checks eco_confirm_fault]
file delete -force $work
file mkdir $work/results $work/reports
file copy $here/drc_confirm_fault.rpt $work/reports/drc.rpt
set ::env(RESULTS_DIR) $work/results
set ::env(REPORTS_DIR) $work/reports
set ::env(ECO_EDITS_TCL) [file join $root eco netlist_patch.tcl]
set file [open $::env(ECO_EDITS_TCL)]
set text [read $file]
close $file
set first [string first "namespace eval eco_patch \{\n  proc read_markers" $text]
set last [string first "rename ::detailed_route" $text]
eval [string range $text $first [expr {$last - 1}]]
set kept [eco_patch::confirm $work/reports/drc.rpt]
if {$kept == 0} {
  puts "drc_confirm_fault: the collision was not kept"
  exit 1
}
puts "drc_confirm_fault: $kept violations kept, as they must be"
