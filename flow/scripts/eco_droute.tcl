source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
set start [clock seconds]
set repair [eco_route_start]
file delete $::env(RESULTS_DIR)/5_5_eco_repair_start.odb
set block [ord::get_db_block]

# CHANGED AND HELD NETS
set route_nets [eco_route_nets $repair]
set dirty [dict get $route_nets dirty]
set held_nets [dict get $route_nets held]
set released [dict get $route_nets released]
set held_names [dict create]
foreach net $held_nets {
  dict set held_names [$net getName] 1
}
set unrouted [dict get $route_nets unrouted]
set ripped_file $::env(RESULTS_DIR)/5_5_eco_ripped.txt
set on_cells 0
foreach name [eco_read_list 5_5_eco_blocked.txt] {
  if {[dict exists $released $name]} {
    incr on_cells
  }
}
utl::info FLW 140 "[dict size $dirty] changed nets, $unrouted to route, [llength $held_nets] nets held\
  ([dict get $route_nets clocks] clock nets), [dict size $released] released ($on_cells on changed cells)"

# Released nets keep their wires, but the router may route them again; they
# are counted afterwards. Nets to route that no list names came without
# wire from the session before: on revision 2 the 14 nets of the six cells
# that its setup repair swapped to their SLVT twins, whose wires the
# incremental global route took away. They are counted apart.
set signatures {}
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set signatures $name [eco_wire_signature [$net getWire]]
  }
}
set wireless {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && ![dict exists $dirty [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend wireless [$net getName]
  }
}

# DETAILED ROUTE
# With every other net held, the router connects only the nets without
# wire and the released ones, so it runs only when a net changed. A pin
# without an access point stops the router (DRT-1231), at times on a net
# that was not touched. That net is then listed, and the make recipe starts
# this session again, up to four times, from the same database with the
# listed nets' wires removed. The router run again in the same session kept
# reporting violations that its own checker did not find on the written
# database, and a database written after the failed attempt carries that
# attempt's access points. A pin of a held net stops the stage.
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

# NETS ROUTED AGAIN
# Listed by cause: the nets that the ECO changed, those that came without
# wire, and the released nets that the router routed again. A repair keeps
# the attempt's list before it and adds its own nets, so that the
# verification covers every net routed again since the stage's start.
# It is written as soon as the router ends, so that a repair after markers
# left by the router also finds it.
proc eco_write_routed {repair dirty wireless signatures} {
  set block [ord::get_db_block]
  set earlier {}
  if {$repair} {
    set earlier [eco_read_list 5_5_eco_routed.tsv]
  }
  set routed_list [open $::env(RESULTS_DIR)/5_5_eco_routed.tsv w]
  set listed [dict create]
  dict for {name reason} $dirty {
    puts $routed_list "$name\t$reason"
    dict set listed $name 1
  }
  foreach name $wireless {
    puts $routed_list "$name\twithout wire"
    dict set listed $name 1
  }
  set rerouted 0
  dict for {name signature} $signatures {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] eq "NULL" || [eco_wire_signature [$net getWire]] ne $signature} {
      puts $routed_list "$name\treleased"
      dict set listed $name 1
      incr rerouted
    }
  }
  foreach line $earlier {
    if {![dict exists $listed [lindex [split $line \t] 0]]} {
      puts $routed_list $line
    }
  }
  close $routed_list
  utl::info FLW 139 "nets routed again: [dict size $dirty] changed by the ECO, [llength $wireless] that came without wire\
    and $rerouted released"
}

set retry $::env(RESULTS_DIR)/5_5_eco_retry
file delete $retry
if {[dict size $dirty] == 0 && $unrouted == 0 && [dict size $released] == 0} {
  utl::info FLW 75 "no net changed, the routing is kept as it is"
  eco_write_routed $repair $dirty $wireless $signatures
} else {
  set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  file delete $drc_report
  set areas [eco_route_areas]
  # The access points stored with the database are cleared, so that the
  # router computes them all afresh. With the held nets special it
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
  # The frames that the session before this one found in a marker with the
  # wiring of a released net are left out (eco_frames.tcl).
  set dropped [dict create]
  foreach line [eco_read_list 5_5_eco_frames_dropped.txt] {
    dict set dropped $line 1
  }
  set held_state [eco_hold_wiring $held_nets $areas $dropped]
  # Keepouts that the verification of an earlier attempt set where the
  # router left a marker against a held clock net.
  set keepout_lines [eco_read_list 5_5_eco_keepouts.txt]
  if {[llength $keepout_lines]} {
    set keepouts {}
    foreach line $keepout_lines {
      lassign $line layer x1 y1 x2 y2
      lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
    }
    lset held_state 1 [concat [lindex $held_state 1] $keepouts]
    utl::info FLW 158 "[llength $keepouts] keepouts from earlier attempts"
  }
  # With every neighbour held, the router ends after iteration 6. Its later
  # iterations work on markers against wiring that it cannot move: on
  # revision 2 it stayed at 45 or 46 violations from iteration 4 to 6, and
  # each stubborn-tile iteration took 4 to 8 minutes. The markers left go to
  # the fall-back below. Once nets are released after markers it runs to
  # iteration 30, and markers left then go to a repair of its own route.
  # Routes that ended clean did so by iteration 27 (revision 2 in
  # mend-eco-c, from the placed database) and 19 (a repair in post-trial);
  # the repair of mend-eco-d's first route reached one marker at iteration
  # 25 and still had it at iteration 53, its stubborn-tile iterations taking
  # 2 to 15 minutes each, where a repair of a route with one marker takes
  # minutes.
  set end_iteration [expr {[llength [eco_read_list 5_5_eco_released.txt]] ? 30 : 6}]
  if {[catch {log_cmd detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -drc_report_iter_step 1 \
      -verbose 1} message]} {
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
        utl::error FLW 138 "pin $pin has no access point and belongs to the held net [$net getName]"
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
  eco_write_routed $repair $dirty $wireless $signatures

  # FALL-BACK FOR MARKERS LEFT
  # Where the router cannot finish with every neighbour held, the held
  # signal nets in its remaining markers, and those with a shape on the
  # marker's layer within 0.2 um of it, are released for the next attempt
  # with their wires. A marker against a held clock net gets a keepout as in
  # the verification. On revision 2 the nets named in the markers alone were
  # not enough, as each released net met the next held one. Both lists only
  # grow, and an attempt that adds to neither stops the stage, so the
  # attempts end.
  set violations 0
  set markers {}
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    set markers [eco_markers $drc_report]
  }
  if {$violations > 0} {
    if {[llength $markers] != $violations} {
      utl::error FLW 73 "$violations routing violations left after the ECO, [llength $markers] of them read, see $drc_report"
    }
    set clocks [dict create]
    foreach net [eco_clock_nets] {
      dict set clocks [$net getName] 1
    }
    set units [$block getDbUnitsPerMicron]
    set release [dict create]
    set keepouts [dict create]
    foreach marker $markers {
      lassign $marker type nets x1 y1 x2 y2 layer
      foreach name $nets {
        if {![dict exists $held_names $name]} {
          continue
        }
        if {![dict exists $clocks $name]} {
          dict set release $name 1
        } else {
          set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
          dict set keepouts [format "%s %d %d %d %d" $layer [expr {round($x1 * $units) - $spacing}] \
            [expr {round($y1 * $units) - $spacing}] [expr {round($x2 * $units) + $spacing}] \
            [expr {round($y2 * $units) + $spacing}]] 1
        }
      }
    }
    set sources [dict size $release]

    # Neighbours, found through their guides first
    set windows [dict create]
    set bins [dict create]
    foreach marker $markers {
      lassign $marker type nets x1 y1 x2 y2 layer
      set window [list [expr {round($x1 * $units) - 200}] [expr {round($y1 * $units) - 200}] \
        [expr {round($x2 * $units) + 200}] [expr {round($y2 * $units) + 200}]]
      dict lappend windows $layer $window
      lassign $window a b c d
      for {set i [expr {$a / 1000}]} {$i <= $c / 1000} {incr i} {
        for {set j [expr {$b / 1000}]} {$j <= $d / 1000} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
    foreach item [lindex $held_state 0] {
      lassign $item net wire signature guides
      set name [$net getName]
      if {[dict exists $clocks $name] || [dict exists $release $name]} {
        continue
      }
      set near 0
      foreach guide $guides {
        lassign $guide guide_layer via_layer a b c d
        for {set i [expr {$a / 1000}]} {$i <= $c / 1000 && !$near} {incr i} {
          for {set j [expr {$b / 1000}]} {$j <= $d / 1000} {incr j} {
            if {[dict exists $bins $i,$j]} {
              set near 1
              break
            }
          }
        }
        if {$near} {
          break
        }
      }
      if {!$near} {
        continue
      }
      dict for {layer boxes} $windows {
        foreach shape [eco_held_boxes [list $net] [list $layer]] {
          lassign $shape a b c d
          foreach window $boxes {
            lassign $window x1 y1 x2 y2
            if {$a <= $x2 && $x1 <= $c && $b <= $y2 && $y1 <= $d} {
              dict set release $name 1
            }
          }
        }
      }
    }
    set new_keepouts [eco_unlisted 5_5_eco_keepouts.txt [dict keys $keepouts]]
    if {![dict size $release] && ![llength $new_keepouts]} {
      utl::error FLW 73 "$violations routing violations left after the ECO, none with a held net that can be released\
        or a new keepout, see $drc_report"
    }
    set file [open $::env(RESULTS_DIR)/5_5_eco_released.txt a]
    foreach name [dict keys $release] {
      puts $file $name
    }
    close $file
    set file [open $::env(RESULTS_DIR)/5_5_eco_keepouts.txt a]
    foreach keepout $new_keepouts {
      puts $file $keepout
    }
    close $file
    # The next attempt repairs this route (eco_route_start): the nets that
    # this attempt routed and that lie in a marker lose their wires, the held
    # nets released above keep theirs but may move, and every other net
    # keeps the wiring that this attempt gave it. On revision 2 of run
    # mend-eco-c the first attempt ended with 270 markers after 33 minutes,
    # and the second, from the placed database, took two hours.
    set offenders [dict create]
    foreach marker $markers {
      foreach name [lindex $marker 1] {
        if {![dict exists $held_names $name]} {
          dict set offenders $name 1
        }
      }
    }
    foreach {name lines} [list 5_5_eco_repair.txt [dict keys $offenders] \
        5_5_eco_repair_released.txt [dict keys $release]] {
      set file [open $::env(RESULTS_DIR)/$name w]
      foreach line $lines {
        puts $file $line
      }
      close $file
    }
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco_repair_start.odb
    close [open $retry w]
    utl::error FLW 159 "$violations routing violations left, [dict size $release] held nets released for the next attempt\
      ($sources in the markers): [lsort [dict keys $release]]; [llength $new_keepouts] more keepouts: $new_keepouts"
  }
}

# FILL AND SUPPLY
if {!$::env(ECO_METAL_ONLY)} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_session_end $start
