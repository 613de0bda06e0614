set block [ord::get_db_block]

# CHANGED CELLS
# A cell is changed when it is new or its master has another outline or
# other pin shapes. A Vt twin stays where it is.
set changed [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set key inst,[$inst getName]
  if {![info exists eco_before($key)]} {
    dict set changed [$inst getName] added
    continue
  }
  set old_master [lindex $eco_before($key) 0]
  set master [$inst getMaster]
  if {$old_master eq [$master getName]} {
    continue
  }
  if {[eco_pin_shapes [[ord::get_db] findMaster $old_master]] eq [eco_pin_shapes $master]} {
    incr swapped
  } else {
    dict set changed [$inst getName] resized
  }
}

# LEGALISATION
# Every unchanged cell is locked, so the legaliser places only new and
# resized cells. Each cell gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM} && ![dict exists $changed [$inst getName]]} {
    lappend locked $inst $status
    $inst setPlacementStatus LOCKED
  }
}
log_cmd detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement

# NETS TO ROUTE AGAIN
# A net loses its wires when its pins changed, or when one of its cells is
# new, resized or moved. Every other net keeps its wires and its guides.
set added 0
set resized 0
set moved 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set reason [expr {[dict exists $changed $name] ? [dict get $changed $name] : ""}]
  if {$reason eq ""} {
    lassign $eco_before(inst,$name) old_master old_x old_y old_orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $old_x $old_y $old_orient]} {
      continue
    }
    set reason moved
  }
  switch $reason {
    added {incr added}
    resized {incr resized}
    moved {incr moved}
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set key net,[$net getName]
  if {![info exists eco_before($key)] || $eco_before($key) ne [eco_net_pins $net]} {
    dict set dirty [$net getName] $net
  }
}
set removed 0
foreach key [array names eco_before inst,*] {
  if {[$block findInst [string range $key 5 end]] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 70 "ECO cells: $added added, $removed removed, $resized resized, $moved moved, $swapped swapped to a Vt twin in place"

# GLOBAL ROUTE
# The router reroutes the nets that it saw change and destroys their
# wires. Any other net on the list loses its wires here too.
log_cmd global_route -end_incremental
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The detailed router needs guides for every routed or changed net, or it
# counts violations in the millions. The stage stops if one has none.
set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
  if {[llength [$net getGuides]] == 0 && ([$net getWire] ne "NULL" || [dict exists $dirty [$net getName]])} {
    lappend unguided [$net getName]
  }
}
utl::info FLW 71 "ECO nets: [dict size $dirty] changed, $unrouted to route"
if {[llength $unguided] > 0} {
  utl::error FLW 72 "[llength $unguided] nets have no guides, among them [lrange $unguided 0 4]"
}

# DETAILED ROUTE
# Nets that kept their wires are taken as routed, and the router's first
# iterations connect only the others. Its first iterations still sweep the
# whole die, so it runs only when a net changed. A pin that a new cell
# leaves without an access point stops the router (DRT-1231) on a net that
# was not touched: that net loses its wires too, and the router runs again,
# up to three times.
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

if {[dict size $dirty] == 0 && $unrouted == 0} {
  utl::info FLW 75 "no net changed, the routing is kept as it is"
} else {
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {log_cmd detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1} message]} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt >= 3} {
      error $message
    }
    set ripped 0
    foreach pin [eco_unreachable_pins] {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} { error "$message: no cell for pin $pin" }
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    if {!$ripped} { error "$message: no pin to free found in the log" }
    utl::info FLW 76 "attempt $attempt stopped on a pin without access point, $ripped more nets routed again"
  }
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

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
