source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
set start [clock seconds]
log_cmd read_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
set block [ord::get_db_block]

# CHANGED AND HELD NETS
set route_nets [eco_route_nets]
set dirty [dict get $route_nets dirty]
set held_nets [dict get $route_nets held]
set held_names [dict create]
foreach net $held_nets {
  dict set held_names [$net getName] 1
}
set unrouted [dict get $route_nets unrouted]
set ripped_file $::env(RESULTS_DIR)/5_5_eco_ripped.txt
utl::info FLW 140 "[dict size $dirty] changed nets, $unrouted to route, [llength $held_nets] clock nets held"

# Nets that are not held keep their wires as well, but the router may route
# them again where a marker lies near; they are counted afterwards.
# Nets to route that no list names came without wire from the session
# before: on revision 2 the 14 nets of the six cells that its setup repair
# swapped to their SLVT twins, whose wires the incremental global route took
# away. They are counted apart.
set signatures {}
set wireless {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    dict set signatures [$net getName] [eco_wire_signature [$net getWire]]
  } elseif {![dict exists $dirty [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend wireless [$net getName]
  }
}

# DETAILED ROUTE
# Nets that kept their wires are taken as routed, and the router's first
# iterations connect only the others. Its first iterations still sweep the
# whole die, so it runs only when a net changed. A pin without an access
# point stops the router (DRT-1231), at times on a net that was not
# touched. That net is then listed, and the make recipe starts this session
# again, up to three times, from the same database with the listed nets'
# wires removed. The router run again in the same session kept reporting
# violations that its own checker did not find on the written database, and
# a database written after the failed attempt carries that attempt's access
# points. A pin of a held clock net stops the stage.
proc eco_unreachable_pins {} {
  set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
    [glob -nocomplain $::env(LOG_DIR)/*.log]]
  if {![llength $logs]} { return {} }
  set file [open [lindex $logs end]]
  set text [read $file]
  close $file
  set pins {}
  foreach {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

set retry $::env(RESULTS_DIR)/5_5_eco_retry
file delete $retry
if {[dict size $dirty] == 0 && $unrouted == 0} {
  utl::info FLW 75 "no net changed, the routing is kept as it is"
} else {
  set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  file delete $drc_report
  set areas [eco_route_areas]
  # The access points stored with the database are cleared, so that the
  # router computes them all afresh. With the clock nets special it
  # computes new ones for some cell patterns, and on writing them back it
  # crashed in dbITerm::setAccessPoint through pointers to the stored ones
  # that it had replaced.
  set patterns [dict create]
  foreach inst [$block getInsts] {
    dict set patterns [[$inst getMaster] getName] [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {name indices} $patterns {
    set master [[ord::get_db] findMaster $name]
    foreach index [dict keys $indices] {
      if {$index >= 0} {
        $master clearPinAccess $index
      }
    }
  }
  # The frames that the session before this one found in a marker with
  # wiring that stays are left out (eco_frames.tcl).
  set dropped [dict create]
  set file [open $::env(RESULTS_DIR)/5_5_eco_frames_dropped.txt]
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      dict set dropped $line 1
    }
  }
  close $file
  set held_state [eco_hold_wiring $held_nets $areas $dropped]
  # Keepouts that the verification of an earlier attempt set where the
  # router left a marker against a held clock net.
  set keepout_file $::env(RESULTS_DIR)/5_5_eco_keepouts.txt
  if {[file exists $keepout_file]} {
    set file [open $keepout_file]
    set keepouts {}
    foreach line [split [read $file] \n] {
      if {$line ne ""} {
        lassign $line layer x1 y1 x2 y2
        lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
      }
    }
    close $file
    lset held_state 1 [concat [lindex $held_state 1] $keepouts]
    utl::info FLW 158 "[llength $keepouts] keepouts from earlier attempts"
  }
  if {[catch {log_cmd detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1} message]} {
    eco_release_wiring $held_state
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set ripped {}
    foreach pin [eco_unreachable_pins] {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} { error "$message: no cell for pin $pin" }
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $held_names [$net getName]]} {
        utl::error FLW 138 "pin $pin has no access point and belongs to the held clock net [$net getName]"
      }
      if {![dict exists $dirty [$net getName]]} {
        lappend ripped [$net getName]
      }
    }
    if {![llength $ripped]} { error "$message: every pin without access point is on a net routed afresh already" }
    set file [open $ripped_file a]
    foreach name $ripped {
      puts $file $name
    }
    close $file
    close [open $retry w]
    utl::error FLW 76 "the router stopped on a pin without access point, [llength $ripped] more nets lose their wires\
      for the next attempt: [lsort $ripped]"
  }
  eco_release_wiring $held_state
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  if {$violations > 0} {
    utl::error FLW 73 "$violations routing violations left after the ECO, see $drc_report"
  }
}

# NETS ROUTED AGAIN
# Listed by cause: the nets that the ECO changed, those that came without
# wire, and the others that the router routed again on its own.
set routed_list [open $::env(RESULTS_DIR)/5_5_eco_routed.tsv w]
dict for {name reason} $dirty {
  puts $routed_list "$name\t$reason"
}
foreach name $wireless {
  puts $routed_list "$name\twithout wire"
}
set rerouted 0
dict for {name signature} $signatures {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $dirty $name]} {
    continue
  }
  if {[$net getWire] eq "NULL" || [eco_wire_signature [$net getWire]] ne $signature} {
    puts $routed_list "$name\trouter"
    incr rerouted
  }
}
close $routed_list
utl::info FLW 139 "nets routed again: [dict size $dirty] changed by the ECO, [llength $wireless] that came without wire\
  and $rerouted more by the router"

# FILL AND SUPPLY
if {!$::env(ECO_METAL_ONLY)} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_session_end $start
