source $::env(SCRIPTS_DIR)/load.tcl
set scripts [file dirname [info script]]
source [file join $scripts eco_util.tcl]
set start [clock seconds]
eco_load 5_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# REPAIR AFTER THE ROUTE
# The stage's repair before the route times the new nets on placement
# estimates. On revision 2's sign-off trial eco-trial it ended at +5.2 ps
# setup at SS and +8.9 ps hold at FF on those estimates, and the routed
# database read -29.4 ps and +1.4 ps, with 11 slew violations. So the
# verified route is timed again here on its own extraction
# (5_6_eco_after.spef, written by eco_report.tcl), and the stage's repair
# (eco_repair.tcl) runs on it. It runs twice, as ECO_POST_PHASE says:
#   swaps   the repair runs and only lists the cells that it swapped to a
#           Vt twin (5_6_eco_post_swaps.tsv); nothing is written.
#   repair  those swaps are made before the global router is opened, so
#           that their nets keep their wires (as eco.tcl and eco_apply.tcl
#           do before the route), and the repair runs again. Cells that it
#           adds or changes are placed and their nets routed in the next
#           attempts, with every other net held; the database that this
#           session writes takes the place of the placed database for
#           them. Nothing is written when nothing changed.
# On the repaired route of eco-trial one session swapped 114 cells, resized
# 11 and added 8, and the global router then took the wires of 376 nets.
set phase $::env(ECO_POST_PHASE)
set swap_list $::env(RESULTS_DIR)/5_6_eco_post_swaps.tsv
if {$phase eq "repair"} {
  set swap_count 0
  set file [open $swap_list]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 192 "cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr swap_count
  }
  close $file
  utl::info FLW 193 "$swap_count cells swapped to their Vt twins before the repair"
} elseif {$phase ne "swaps"} {
  utl::error FLW 194 "ECO_POST_PHASE is $phase, not swaps or repair"
}

# The fillers are removed before the parasitics are read: removed after,
# they leave the estimator with nets to bring up to date, and the repair
# stops (EST-0104).
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco_after.spef
}
eco_constrain
eco_figures "routed and extracted ($phase)"

log_cmd global_route -start_incremental
eco_snapshot
source [file join $scripts eco_repair.tcl]

if {$phase eq "swaps"} {
  set file [open $swap_list w]
  set count 0
  foreach inst [$block getInsts] {
    set key inst,[$inst getName]
    if {![info exists eco_before($key)]} {
      continue
    }
    set old_name [lindex $eco_before($key) 0]
    set master [$inst getMaster]
    if {$old_name ne [$master getName]
        && [eco_pin_shapes $master] eq [eco_pin_shapes [[ord::get_db] findMaster $old_name]]} {
      puts $file "[$inst getName]\t[$master getName]"
      incr count
    }
  }
  close $file
  utl::info FLW 195 "$count Vt twins listed for the repair session"
} else {
  set changes 0
  foreach inst [$block getInsts] {
    set key inst,[$inst getName]
    if {![info exists eco_before($key)] || [lindex $eco_before($key) 0] ne [[$inst getMaster] getName]} {
      incr changes
    }
  }
  set removed 0
  foreach key [array names eco_before inst,*] {
    if {[$block findInst [string range $key 5 end]] eq "NULL"} {
      incr removed
    }
  }
  set flag $::env(RESULTS_DIR)/5_5_eco_post_changed
  file delete $flag
  file delete $::env(RESULTS_DIR)/5_5_eco_post_swapped
  if {$changes + $removed == 0 && $swap_count == 0} {
    utl::info FLW 191 "the repair on the extracted route changed no cell, the route is kept"
  } elseif {$changes + $removed == 0} {
    # Only Vt twins changed, in place: every net keeps its wire.
    utl::info FLW 191 "the repair on the extracted route changed no cell after the $swap_count swaps, the route is kept"
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    close [open $::env(RESULTS_DIR)/5_5_eco_post_swapped w]
  } else {
    utl::info FLW 191 "the repair on the extracted route added or changed $changes cells and removed $removed;\
      their nets are routed again"
    # The first route's list of nets routed again is kept beside the one
    # that the next attempts write.
    file copy -force $::env(RESULTS_DIR)/5_5_eco_routed.tsv $::env(RESULTS_DIR)/5_5_eco_routed_first.tsv
    source [file join $scripts eco_route.tcl]
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
    close [open $flag w]
  }
}
eco_session_end $start
