source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
set start [clock seconds]
log_cmd read_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
set block [ord::get_db_block]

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
# so it runs once. The frames to leave out go to
# 5_5_eco_frames_dropped.txt; the database is not written.
set route_nets [eco_route_nets]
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
  # The checker runs only around the released nets' wiring, which is
  # where a frame can meet a shape that the router may move.
  set index 0
  foreach window [eco_wiring_boxes [dict keys [dict get $route_nets released]]] {
    lassign $window x1 y1 x2 y2
    foreach item $boxes {
      lassign $item frame_layer fx1 fy1 fx2 fy2
      if {$fx1 <= $x2 && $x1 <= $fx2 && $fy1 <= $y2 && $y1 <= $fy2} {
        lappend markers {*}[eco_check_box $window 5_5_eco_frames_[incr index]]
        break
      }
    }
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
  utl::info FLW 155 "[llength $boxes] frames, [llength $markers] markers around the released wiring, $hits with a frame\
    among their sources, [dict size $dropped] frames left out"
}

set file [open $::env(RESULTS_DIR)/5_5_eco_frames_dropped.txt w]
foreach key [dict keys $dropped] {
  puts $file $key
}
close $file
utl::info FLW 156 "[dict size $dropped] frames left out of the route"
eco_session_end $start
