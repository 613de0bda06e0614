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

# HELD CLOCK NETS
# Every clock net keeps its wiring. A leaf whose pins changed, because a
# new register joined it, is routed whole instead.
set held_nets {}
set held_names [dict create]
set excepted {}
foreach net [eco_clock_nets] {
  set key net,[$net getName]
  if {[info exists eco_before($key)] && $eco_before($key) eq [eco_net_pins $net]} {
    lappend held_nets $net
    dict set held_names [$net getName] 1
  } else {
    lappend excepted [$net getName]
  }
}
utl::info FLW 134 "[llength $held_nets] clock nets held, [llength $excepted] routed whole: [lsort $excepted]"

# LEGALISATION
# Every unchanged cell is locked, so the legaliser places only new and
# resized cells. Each cell gets its own status back afterwards. A held
# clock wire cannot step aside, so a new or resized cell that lies under a
# held shape on M1, V1 or M2 is placed again with that shape blocked, up to
# five times. A metal-only change has nothing to place.
if {!$::env(ECO_METAL_ONLY)} {
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && ![dict exists $changed [$inst getName]]} {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  set held_boxes [eco_held_boxes $held_nets {M1 V1 M2}]
  set blockages {}
  for {set attempt 1} {1} {incr attempt} {
    log_cmd detailed_placement
    set conflicts [eco_cells_under $held_boxes [dict keys $changed]]
    if {![llength $conflicts]} {
      break
    }
    if {$attempt >= 5} {
      utl::error FLW 135 "[llength $conflicts] new or resized cells still lie under held clock wiring: [lrange $conflicts 0 4]"
    }
    foreach {name box} $conflicts {
      lassign $box x1 y1 x2 y2
      lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    }
    utl::info FLW 136 "attempt $attempt: [expr {[llength $conflicts] / 2}] cells under held clock wiring are placed again"
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement
}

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
set touched {}
foreach net $held_nets {
  if {[dict exists $dirty [$net getName]]} {
    lappend touched [$net getName]
  }
}
if {[llength $touched]} {
  utl::error FLW 137 "a changed or moved cell sits on held clock nets [lrange $touched 0 4]"
}
set removed 0
foreach key [array names eco_before inst,*] {
  if {[$block findInst [string range $key 5 end]] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 70 "ECO cells: $added added, $removed removed, $resized resized, $moved moved, $swapped swapped to a Vt twin in place"
if {$::env(ECO_METAL_ONLY) && $added + $removed + $resized + $moved + $swapped} {
  utl::error FLW 188 "a metal-only change added, removed, resized, moved or swapped\
    [expr {$added + $removed + $resized + $moved + $swapped}] cells"
}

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

# The detailed route runs in a session of its own, which reads the
# changed nets from this list. The lists of earlier attempts are removed.
file delete $::env(RESULTS_DIR)/5_5_eco_ripped.txt $::env(RESULTS_DIR)/5_5_eco_verify.txt \
  $::env(RESULTS_DIR)/5_5_eco_keepouts.txt $::env(RESULTS_DIR)/5_5_eco_released.txt \
  $::env(RESULTS_DIR)/5_5_eco_blocked.txt
set changed_list [open $::env(RESULTS_DIR)/5_5_eco_changed.txt w]
dict for {name net} $dirty {
  puts $changed_list $name
}
close $changed_list
