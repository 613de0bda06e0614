source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
set start [clock seconds]
log_cmd read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# VERIFICATION OF THE ROUTE
# The router's own count can end at zero and still leave a marker: on the
# base's stage a net that it routed again on its own ended at corner spacing
# to a held clock leaf, which its checker found at once on the written
# database. A released net that the router moved away from the framed
# areas can also come nearer a rule trunk than the rule allows. So the
# written database is checked here. Each net routed again that takes part
# in a marker or comes too near a trunk is listed, loses its wire in the
# next attempt and gets frames around its guides there, and a held signal
# net in such a marker is released for the next attempt. That attempt
# repairs this route instead of starting from the placed database
# (eco_route_start). On revision 2 of run mend-eco-c every one of the 13
# markers was an end-of-line or corner rule between a net routed again and
# a held one, which the router had not counted while the held net was
# special wiring.
set routed [dict create]
foreach line [eco_read_list 5_5_eco_routed.tsv] {
  lassign [split $line \t] name reason
  dict set routed $name $reason
}
set held [dict create]
foreach net [eco_clock_nets] {
  if {![dict exists $routed [$net getName]]} {
    dict set held [$net getName] 1
  }
}
set release [dict create]
# Nets that the verification of an earlier attempt sent to be routed afresh.
set reverified [dict create]
foreach name [eco_read_list 5_5_eco_verify.txt] {
  dict set reverified $name 1
}

# A cell with a pin on a net routed again is new, moved or resized, or
# keeps its place beside such a net. A marker between its shapes and a held
# net counts too: on revision 2's sign-off trial eco-trial two corner-spacing
# markers on M2 lay between the new flops look_req_address_n[33] and [36]
# and the held nets _02335_ and net9446, with no net routed again in them.
set touching [dict create]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set touching [[$iterm getInst] getName] 1
  }
}

# The router's checker, in boxes around the nets routed again
# (eco_check_box cuts each into squares of at most 40 um). Run bare, the
# checker also reports false markers on the edges of its own tiles. A marker
# that involves a net routed again is therefore checked once more in a box
# of 1.4 um around it, where no tile edge crosses it, and counts only if it
# is found there again.
set boxes [eco_wiring_boxes [dict keys $routed]]
set die [$block getDieArea]
set markers {}
set area 0
set index 0
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set box [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
    [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]
  lassign $box x1 y1 x2 y2
  set area [expr {$area + ($x2 - $x1) / 1000.0 * ($y2 - $y1) / 1000.0}]
  lappend markers {*}[eco_check_box $box 5_5_eco_verify_drc_[incr index]]
}
utl::info FLW 153 "[dict size $routed] nets routed again, checked in [llength $boxes] boxes of [format %.0f $area] um2"
set units [$block getDbUnitsPerMicron]
set offenders [dict create]
set keepouts [dict create]
set candidates 0
set confirmed 0
foreach marker $markers {
  lassign $marker type nets x1 y1 x2 y2 layer obstructions cells
  set involved {}
  foreach name $nets {
    if {[dict exists $routed $name]} {
      lappend involved $name
    }
  }
  set near_cells {}
  foreach name $cells {
    if {[dict exists $touching $name]} {
      lappend near_cells $name
    }
  }
  if {![llength $involved] && ![llength $near_cells]} {
    continue
  }
  incr candidates
  set cx [expr {round(($x1 + $x2) / 2.0 * $units)}]
  set cy [expr {round(($y1 + $y2) / 2.0 * $units)}]
  set local $::env(REPORTS_DIR)/5_5_eco_verify_drc_$candidates.rpt
  file delete $local
  drt::check_drc -box [list [expr {$cx - 700}] [expr {$cy - 700}] [expr {$cx + 700}] [expr {$cy + 700}]] \
    -output_file $local -marker_name eco_verify_$candidates
  if {![file exists $local]} {
    utl::error FLW 143 "the router's checker wrote no report for the box around $cx $cy"
  }
  set again 0
  foreach other [eco_markers $local] {
    if {[lindex $other 0] eq $type && [lindex $other 6] eq $layer && [lsort [lindex $other 1]] eq [lsort $nets]} {
      set again 1
    }
  }
  file delete $local
  if {!$again} {
    continue
  }
  incr confirmed
  utl::warn FLW 144 "$type on $layer at $x1 $y1 between [join [concat $nets $near_cells] { and }]"
  foreach name $involved {
    if {![dict exists $held $name]} {
      dict set offenders $name "marker"
    }
  }
  # A marker comes back between a net that an earlier verification sent to
  # be routed afresh and a released net that kept its wire: in run
  # mend-eco-e the corner spacing on M2 between _13265_ and net8029 stood
  # at the same place after _13265_ had been routed afresh with net8029
  # released, the router not counting it. Where every net routed again in
  # a marker was routed afresh after an earlier verification, the other
  # nets in it lose their wires too, so that the router lays both.
  set again_only [llength $involved]
  foreach name $involved {
    if {![dict exists $reverified $name]} {
      set again_only 0
    }
  }
  if {$again_only} {
    foreach name $involved {
      foreach other $nets {
        set net [$block findNet $other]
        if {$other ne $name && $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $held $other]} {
          dict set offenders $other "marker again"
        }
      }
    }
  }
  # Between a cell and a held signal net, that net loses its wire, so that
  # the router routes it with the cell's shapes in view.
  if {![llength $involved]} {
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $held $name]} {
        dict set offenders $name "cell marker"
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $routed $name]
        && ![dict exists $held $name]} {
      dict set release $name 1
    }
  }
  # A marker against a held clock net can come back with the net routed
  # afresh: the router did not count the corner spacing between _17888_
  # and a held leaf on the base, routed it to the same place when it was
  # routed afresh, and its checker found the marker at once on the written
  # database. The marker's box, grown by the layer's spacing, is then kept
  # clear by an obstruction in the next attempt.
  foreach name $nets {
    if {[dict exists $held $name]} {
      set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
      dict set keepouts [format "%s %d %d %d %d" $layer [expr {round($x1 * $units) - $spacing}] \
        [expr {round($y1 * $units) - $spacing}] [expr {round($x2 * $units) + $spacing}] \
        [expr {round($y2 * $units) + $spacing}]] 1
      break
    }
  }
}
utl::info FLW 145 "[llength $markers] markers on the die, $candidates with a net routed again or a cell on one,\
  $confirmed found again in their own box"

# Clearance to the rule trunks on M2 to M5, against the stage's start, by
# the project's own measure (scripts/checks/clock_wiring.py). A pair that
# the start already had is not counted.
set measure [file normalize [file join [file dirname [info script]] .. .. scripts checks clock_wiring.py]]
set clearance $::env(REPORTS_DIR)/5_5_eco_verify_clearance.tsv
set log $::env(REPORTS_DIR)/5_5_eco_verify_clearance.log
file delete $clearance
set ::env(CHECK_START) $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::env(CHECK_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(CHECK_REPORT) $clearance
if {[catch {exec openroad -python -no_init $measure > $log 2>@1} message]} {
  utl::error FLW 146 "the clearance measure stopped: $message, see $log"
}
set file [open $log]
set text [read $file]
close $file
if {![regexp -line {^FIGURE done 1$} $text] || ![regexp -line {^FIGURE differ (\d+)$} $text -> differ]} {
  utl::error FLW 146 "the clearance measure ended without its figures, see $log"
}
if {$differ != 0} {
  utl::error FLW 147 "$differ held clock nets differ from the stage's start, see $clearance"
}
set near 0
set file [open $clearance]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "clearance_signal" && [lindex $fields end] eq "new"} {
    incr near
    set name [lindex $fields 2]
    utl::warn FLW 148 "$name at [lindex $fields 4] nm from the trunk [lindex $fields 1] on [lindex $fields 3]"
    if {![dict exists $held $name]} {
      dict set offenders $name "clearance"
    }
  }
}
close $file
utl::info FLW 149 "$near new places nearer a rule trunk than its rule"

set retry $::env(RESULTS_DIR)/5_5_eco_retry
if {$confirmed == 0 && $near == 0} {
  utl::info FLW 150 "the route is verified"
} else {
  # Nets that this attempt routed afresh already are routed afresh again
  # in the next one, among other nets that lose their wires.
  set listed [dict create]
  foreach name [concat [eco_read_list 5_5_eco_changed.txt] [eco_read_list 5_5_eco_ripped.txt] \
      [eco_read_list 5_5_eco_verify.txt]] {
    dict set listed $name 1
  }
  set added {}
  dict for {name cause} $offenders {
    if {![dict exists $listed $name]} {
      lappend added $name
    }
  }
  set new_keepouts [eco_unlisted 5_5_eco_keepouts.txt [dict keys $keepouts]]
  set released [dict create]
  foreach name [concat [eco_read_list 5_5_eco_blocked.txt] [eco_read_list 5_5_eco_released.txt]] {
    dict set released $name 1
  }
  set new_released {}
  foreach name [dict keys $release] {
    if {![dict exists $released $name]} {
      lappend new_released $name
    }
  }
  if {![llength $added] && ![llength $new_keepouts] && ![llength $new_released]} {
    utl::error FLW 151 "$confirmed markers and $near places near trunks left on nets that were routed afresh already,\
      with their keepouts and released neighbours"
  }
  foreach {name lines} [list 5_5_eco_verify.txt $added 5_5_eco_keepouts.txt $new_keepouts \
      5_5_eco_released.txt $new_released] {
    set file [open $::env(RESULTS_DIR)/$name a]
    foreach line $lines {
      puts $file $line
    }
    close $file
  }
  # The next attempt repairs this route: the nets in the markers lose their
  # wires, the held nets in them are released, and every other net keeps
  # the wiring that this attempt gave it (eco_route_start).
  foreach {name lines} [list 5_5_eco_repair.txt [dict keys $offenders] \
      5_5_eco_repair_released.txt [dict keys $release]] {
    set file [open $::env(RESULTS_DIR)/$name w]
    foreach line $lines {
      puts $file $line
    }
    close $file
  }
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_5_eco_repair_start.odb
  close [open $retry w]
  utl::error FLW 152 "$confirmed markers and $near places near trunks, [llength $added] more nets lose their wires\
    for the next attempt: [lsort $added]; [llength $new_keepouts] more keepouts: $new_keepouts;\
    [llength $new_released] held nets released: [lsort $new_released]"
}
eco_session_end $start
