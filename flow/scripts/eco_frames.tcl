source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
set start [clock seconds]
set repair [eco_route_start]
set block [ord::get_db_block]

# HELD WIRING ON CHANGED CELLS
# Listed once, in the first attempt after the edits (eco_blocked_nets).
set blocked_list $::env(RESULTS_DIR)/5_5_eco_blocked.txt
if {![file exists $blocked_list]} {
  set blocked [eco_blocked_nets [dict get [eco_route_nets] dirty]]
  set file [open $blocked_list w]
  foreach name $blocked {
    puts $file $name
  }
  close $file
  utl::info FLW 163 "[llength $blocked] held nets meet the shapes of changed cells and are released: [lsort $blocked]"
}

# FRAMES THAT MEET RELEASED WIRING
# This session sets up the route as eco_droute.tcl does, with the same nets
# held and the same frames around the rule shapes, and runs the router's
# checker over the frames. A frame in a marker with another source is left
# out of the route: the wiring there stays, and the frame would only make
# the router route it again. A new wire cannot take that place either, as
# the wiring that stays holds it; the verification after the route
# (eco_verify.tcl) measures the clearance to the trunks all the same. The
# checker keeps the design that it read first for the rest of the session
# (a second pass after the frames were removed found the same 316 markers),
# so it is set up once. The frames to leave out go to
# 5_5_eco_frames_dropped.txt; the database is not written.
set route_nets [eco_route_nets $repair]
set boxes {}
set dropped [dict create]
set markers {}
set hits 0

# Held wiring is fixed, like the frames, and the checker counts no marker
# between two fixed shapes. Only a released net's wiring can meet a frame,
# so without one the check is skipped.
if {![dict size [dict get $route_nets released]]} {
  utl::info FLW 154 "no net released from the hold, every frame is kept"
} else {
  set areas [eco_route_areas]
  set state [eco_hold_wiring [dict get $route_nets held] $areas]
  foreach frame [lindex $state 1] {
    set box [$frame getBBox]
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # The checker runs only around the frames within 1 um of a released
  # net's shape, since only there can a frame meet wiring that the router
  # may move.
  set released_nets {}
  foreach name [dict keys [dict get $route_nets released]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend released_nets $net
    }
  }
  set bins [dict create]
  foreach shape [eco_held_boxes $released_nets [eco_routing_layers]] {
    lassign $shape a b c d
    for {set i [expr {$a / 1000}]} {$i <= $c / 1000} {incr i} {
      for {set j [expr {$b / 1000}]} {$j <= $d / 1000} {incr j} {
        dict set bins $i,$j 1
      }
    }
  }
  set windows {}
  foreach item $boxes {
    lassign $item frame_layer a b c d
    set window [list [expr {$a - 1000}] [expr {$b - 1000}] [expr {$c + 1000}] [expr {$d + 1000}]]
    set near 0
    for {set i [expr {[lindex $window 0] / 1000}]} {$i <= [lindex $window 2] / 1000 && !$near} {incr i} {
      for {set j [expr {[lindex $window 1] / 1000}]} {$j <= [lindex $window 3] / 1000} {incr j} {
        if {[dict exists $bins $i,$j]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend windows $window
    }
  }
  set index 0
  foreach window [eco_merge_boxes $windows] {
    lappend markers {*}[eco_check_box $window 5_5_eco_frames_[incr index]]
  }
  if {[llength $markers]} {
    set units [$block getDbUnitsPerMicron]
    foreach marker $markers {
      lassign $marker type nets x1 y1 x2 y2 layer obstructions
      if {$obstructions == 0} {
        continue
      }
      incr hits
      set mx1 [expr {round($x1 * $units) - 1}]
      set my1 [expr {round($y1 * $units) - 1}]
      set mx2 [expr {round($x2 * $units) + 1}]
      set my2 [expr {round($y2 * $units) + 1}]
      set matched 0
      foreach item $boxes {
        lassign $item frame_layer fx1 fy1 fx2 fy2
        if {$frame_layer eq $layer && $fx1 <= $mx2 && $mx1 <= $fx2 && $fy1 <= $my2 && $my1 <= $fy2} {
          dict set dropped "$frame_layer $fx1 $fy1 $fx2 $fy2" 1
          set matched 1
        }
      }
      if {!$matched} {
        utl::error FLW 157 "$type on $layer at $x1 $y1 names an obstruction but touches no frame"
      }
    }
  }
  utl::info FLW 155 "[llength $boxes] frames, [llength $windows] near released wiring, [llength $markers] markers around\
    them, $hits with a frame among their sources, [dict size $dropped] frames left out"
}

set file [open $::env(RESULTS_DIR)/5_5_eco_frames_dropped.txt w]
foreach key [dict keys $dropped] {
  puts $file $key
}
close $file
utl::info FLW 156 "[dict size $dropped] frames left out of the route"
eco_session_end $start
