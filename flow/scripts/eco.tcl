source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
set start [clock seconds]
eco_load 5_3_fillcell.odb
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# This session writes no database. Extraction drops the detailed router's
# patches from the block, and a database written after it has open nets.
eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_constrain
eco_figures "routed"
if {$::env(EARLY_RELEASE_MARGIN) > 0} {
  source [file join [file dirname [info script]] rule_margin.tcl]
}
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -violators

# VT SWAPS
# Setup is mended first by swapping cells for their SLVT twins, which have
# the same outline and pins. The swaps are only listed here and made by the
# editing session before it opens the global router: a swap made inside
# the router's incremental mode marks the cell's nets dirty, and the router
# then destroys their wires. The router must still be in incremental mode
# here, or the first swap crashes inside GlobalRouter::addDirtyNet.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
log_cmd global_route -start_incremental
if {$::env(ECO_REPAIR)} {
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
}
# With a setup margin above zero the swap sequence also trades a cell for
# one of another drive that shares its outline (OR3x1 SLVT for OR3x2 LVT on
# run base-2), whose pins differ and whose nets would lose their wires.
# Such a change is taken back, so that only true twins are listed.
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.tsv w]
set reverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set old_name $master_before([$inst getName])
  if {[$master getName] eq $old_name} {
    continue
  }
  set old_master [[ord::get_db] findMaster $old_name]
  if {[eco_pin_shapes $master] ne [eco_pin_shapes $old_master]} {
    $inst swapMaster $old_master
    incr reverted
    continue
  }
  puts $swaps "[$inst getName]\t[$master getName]"
}
close $swaps
utl::info FLW 189 "$reverted changes to a master with other pins taken back"
eco_figures "after the Vt swaps (estimate)"
eco_session_end $start
