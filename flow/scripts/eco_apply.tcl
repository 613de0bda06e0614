source $::env(SCRIPTS_DIR)/load.tcl
set scripts [file dirname [info script]]
source [file join $scripts eco_util.tcl]
set start [clock seconds]
eco_load 5_3_fillcell.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# VT SWAPS
# Made before the global router is opened, so their nets keep their wires.
set count 0
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.tsv]
while {[gets $swaps line] >= 0} {
  lassign [split $line \t] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 64 "cannot swap $name to $master_name"
  }
  if {[eco_pin_shapes $master] ne [eco_pin_shapes [$inst getMaster]]} {
    utl::error FLW 65 "$master_name is no twin of [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
utl::info FLW 66 "$count cells swapped to their SLVT twins"

# PARASITICS
# Unchanged nets keep the extraction of the database as routed. New and
# changed nets are estimated from placement.
estimate_parasitics -placement
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
eco_constrain
if {$::env(EARLY_RELEASE_MARGIN) > 0} {
  source [file join $scripts rule_margin.tcl]
}
eco_figures "after the Vt swaps"

# OPEN THE DATABASE
# Cells changed through the resizer crash it in GlobalRouter::addDirtyNet
# unless the global router is in incremental mode. The snapshot is taken
# without the fillers, which are placed again after routing. A metal-only
# change keeps them where they are.
if {!$::env(ECO_METAL_ONLY)} {
  remove_fillers
}
log_cmd global_route -start_incremental
eco_snapshot

# EDITS
if {[env_var_exists_and_non_empty ECO_EDITS_TCL]} {
  log_cmd source $::env(ECO_EDITS_TCL)
  eco_figures "after the edits"
}

# REPAIR
if {$::env(ECO_REPAIR)} {
  source [file join $scripts eco_repair.tcl]
}

source [file join $scripts eco_route.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
eco_session_end $start
