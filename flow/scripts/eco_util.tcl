# DESIGN AND CONSTRAINTS
# The stage reads the project's SDC once the parasitics are in, as sign-off
# does, so that every port budget refers to the mean clock arrival of this
# database. The SDC that the flow wrote fixed its reference pins when the
# clock tree was built, on placement estimates and before the hold buffers,
# and on the routed base it read tap-input hold 13 ps better than sign-off.
proc eco_load {design_file} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $::env(RESULTS_DIR)/$design_file
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc eco_constrain {} {
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(TXC_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# TIMING FIGURES
proc eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 60 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $tns $hold $slew $cap]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    utl::info FLW 61 [format "%s: %s setup %.1f ps, hold %.1f ps" $label $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# ASAP7 has one set of extraction rules, which serves both corners.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# PARASITICS AFTER AN EDIT
# An edit leaves the estimator with nets it has not brought up to date, and
# the repair refuses to start so (EST-0104). The nets whose pins the edit
# changed are estimated from placement, and the others keep the extraction
# of the routed base. With two corners loaded, read_spef -corner drops the
# estimates of every net that its file lacks (the changed nets then carry
# their pin loads alone, and a new rule-vector path read 110 ps too good),
# and a second file for one corner replaces the first. So the estimates of
# the changed nets are written out, turned into the extraction's units and
# appended to a copy of it without those nets, one file a corner. Names are
# compared without their escapes, which the two files write differently.
proc eco_spef_copy {input_path output names mode} {
  set input [open $input_path]
  set dropped {}
  set take [expr {$mode eq "drop"}]
  set section ""
  set count 0
  while {[gets $input line] >= 0} {
    if {[string match "\\*NAME_MAP*" $line]} {
      set section map
    } elseif {$section eq "map" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      if {[dict exists $names [string map {\\ {}} $name]]} {
        dict set dropped "*$index" 1
      }
    } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> key total]} {
      set named [expr {[dict exists $dropped $key] || [dict exists $names [string map {\\ {}} $key]]}]
      set take [expr {$mode eq "drop" ? !$named : $named}]
      if {$take && $mode eq "take"} {
        set line "*D_NET $key [expr {$total * 1e-3}]"
      }
      set section net
      incr count $take
    } elseif {$mode eq "take" && $take} {
      # fF to pF and kOhm to Ohm
      if {[regexp {^\*(CAP|RES)$} $line -> section]} {
      } elseif {$section eq "CAP" && [regexp {^(.*) (\S+)$} $line -> head value]} {
        set line "$head [expr {$value * 1e-3}]"
      } elseif {$section eq "RES" && [regexp {^(.*) (\S+)$} $line -> head value]} {
        set line "$head [expr {$value * 1e3}]"
      }
    }
    if {$take} {
      puts $output $line
    }
    if {$mode eq "take" && $line eq "*END"} {
      set take 0
    }
  }
  close $input
  return $count
}

proc eco_reload_parasitics {names} {
  set changed {}
  foreach name $names {
    dict set changed [string map {\\ {}} $name] 1
  }
  set kept $::env(RESULTS_DIR)/5_5_eco_kept.spef
  set output [open $kept w]
  eco_spef_copy $::env(RESULTS_DIR)/5_4_eco_before.spef $output $changed drop
  close $output

  log_cmd estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_5_eco_estimate.spef
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/5_5_eco_kept_$corner.spef
    file copy -force $kept $spef
    set output [open $spef a]
    set count [eco_spef_copy $::env(RESULTS_DIR)/5_5_eco_estimate_$corner.spef $output $changed take]
    close $output
    log_cmd read_spef -corner $corner $spef
  }
  utl::info FLW 98 "$count changed nets estimated from placement, the others read from the base's extraction"
}

proc eco_session_end {start} {
  set peak 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    if {[regexp {^VmHWM:\s+(\d+) kB} $line -> peak]} {
      break
    }
  }
  close $status
  utl::info FLW 69 [format "session took %d s, peak memory %.1f GB" \
    [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}]]
}

# CHANGE TRACKING
# The snapshot holds each cell's master and place and each net's pins, so
# that the routing step can tell which nets the edits and the repair touched.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  global eco_before
  array unset eco_before
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set eco_before(inst,[$inst getName]) \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set eco_before(net,[$net getName]) [eco_net_pins $net]
    }
  }
}

proc eco_pin_shapes {master} {
  global eco_pin_shapes
  set name [$master getName]
  if {![info exists eco_pin_shapes($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [$box getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set eco_pin_shapes($name) $shapes
  }
  return $eco_pin_shapes($name)
}

# CLOCK NETS
# Every net of both clocks, found from the ports through buffers, inverters,
# delay cells and clock gates down to the register and macro clock pins.
proc eco_clock_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach port {hn_clk cfg_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [string match ICG* [$master getName]]
      if {[$master isBlock] || ([$master isSequential] && !$gate)} {
        continue
      }
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          incr inputs
        }
      }
      if {!$gate && $inputs != 1} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# HELD WIRING
# The detailed router routes again any net whose wires lie near a marker,
# and neither wire type FIXED nor dont_touch stops it. So for the route
# every net that keeps its wire, clock and signal alike, becomes a special
# net: its wire is detached from it and kept aside, and its shapes are
# copied into special wiring, which the router takes as fixed. The router
# then routes only the nets without wire and never rips a held one, and its
# checker counts no marker between two fixed shapes. Special wiring carries
# no non-default rule, so each clock rule shape on M2 to M5 is also framed
# by four routing obstructions as wide as the rule's extra spacing, and new
# wires keep the rule's clearance to it. One obstruction around the shape
# would not do: the router reads an obstruction of more than the layer's
# width as wide metal, which wants 72 nm on M4 and M5. The frame also puts
# metal into the end-of-line keepout of wires that end facing the trunk at
# the rule's spacing, which the rule itself allows, so frames are only put
# where the router will route: rule shapes in the given areas, the guides
# of the nets to route. A frame that meets the wiring of a net released
# from the hold (see NETS TO ROUTE) would make the router route that wiring
# again. A session before the route (eco_frames.tcl) finds those frames
# with the router's checker, and they are left out (skip, a dict of
# "LAYER x1 y1 x2 y2").
proc eco_wire_signature {wire} {
  set words {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

# The signature and the patches of a wire. The router writes a patch as a
# rectangle relative to the point before it (PATH, X, Y, RECT), and
# dbWirePathItr skips such rectangles, so they are decoded here from the
# wire's own words. Without them the held wiring of revision 2 lacked
# 103,750 patches, and the router routed over some of them without a
# marker.
proc eco_wire_read {wire} {
  global eco_layer_ids
  if {![info exists eco_layer_ids]} {
    foreach layer [[ord::get_db_tech] getLayers] {
      set eco_layer_ids([$layer getId]) $layer
    }
  }
  set words {}
  set patches {}
  set points {}
  set x 0
  set y 0
  set layer NULL
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    lappend words $opcode $data
    switch [expr {$opcode & 31}] {
      0 - 1 - 13 {
        set layer $eco_layer_ids($data)
      }
      2 {
        lassign [lindex $points $data] x y layer
      }
      4 {
        set x $data
      }
      5 {
        set y $data
      }
      7 - 8 {
        if {($opcode & 31) == 7} {
          set via [odb::dbVia_getVia [ord::get_db_block] $data]
        } else {
          set via [odb::dbTechVia_getTechVia [ord::get_db_tech] $data]
        }
        set layer [expr {$opcode & 128 ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      14 {
        set box [list [expr {$x + $data}]]
        foreach origin [list $y $x $y] {
          lappend points [list $x $y $layer]
          incr index
          set operand [$wire getData $index]
          lappend words [$wire getOpcode $index] $operand
          lappend box [expr {$origin + $operand}]
        }
        lappend patches [list $layer {*}$box]
      }
    }
    lappend points [list $x $y $layer]
  }
  return [list $words $patches]
}

# The shapes of the nets on the named layers, as boxes.
proc eco_held_boxes {nets layers} {
  set boxes {}
  foreach net $nets {
    foreach shape [eco_net_shapes $net $layers] {
      lappend boxes [lrange $shape 1 end]
    }
  }
  return $boxes
}

# The shapes of one net on the named layers, each as layer name and box.
proc eco_net_shapes {net layers} {
  set shapes {}
  foreach patch [lindex [eco_wire_read [$net getWire]] 1] {
    lassign $patch layer x1 y1 x2 y2
    if {[$layer getName] in $layers} {
      lappend shapes [list [$layer getName] $x1 $y1 $x2 $y2]
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set name [[$shape getTechLayer] getName]
        if {$name in $layers} {
          lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set point [odb::dbWirePathShape_point_get $path_shape]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name in $layers} {
          lappend shapes [list $name [expr {[$box xMin] + [$point x]}] [expr {[$box yMin] + [$point y]}] \
            [expr {[$box xMax] + [$point x]}] [expr {[$box yMax] + [$point y]}]]
        }
      }
    }
  }
  return $shapes
}

# The named cells that overlap one of the boxes, each with a box to block:
# the overlapping shapes' extent over the cell's row.
proc eco_cells_under {boxes names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set cell [$inst getBBox]
    set x1 [$cell xMin]
    set y1 [$cell yMin]
    set x2 [$cell xMax]
    set y2 [$cell yMax]
    set hit ""
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $x2 && $x1 < $bx2 && $by1 < $y2 && $y1 < $by2} {
        if {$hit eq ""} {
          set hit [list $bx1 $y1 $bx2 $y2]
        } else {
          lassign $hit hx1 hy1 hx2 hy2
          set hit [list [expr {min($hx1, $bx1)}] $y1 [expr {max($hx2, $bx2)}] $y2]
        }
      }
    }
    if {$hit ne ""} {
      lappend found $name $hit
    }
  }
  return $found
}

proc eco_hold_wiring {nets areas {skip {}}} {
  set block [ord::get_db_block]
  set held {}
  set obstructions {}
  set shapes 0
  set skipped 0
  # The areas as a set of 1 um bins.
  set bins [dict create]
  foreach area $areas {
    lassign $area a b c d
    for {set i [expr {$a / 1000}]} {$i <= $c / 1000} {incr i} {
      for {set j [expr {$b / 1000}]} {$j <= $d / 1000} {incr j} {
        dict set bins $i,$j 1
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    set special [odb::dbSWire_create $net ROUTED]
    lassign [eco_wire_read $wire] signature patches

    # Segments, vias and patches as plain lists
    set items {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend items via $via [$point x] [$point y] {}
        } else {
          lappend items box [$shape getTechLayer] [list [$shape xMin] [$shape yMin]] [$shape xMax] [$shape yMax]
        }
      }
    }
    foreach patch $patches {
      lassign $patch layer x1 y1 x2 y2
      lappend items box $layer [list $x1 $y1] $x2 $y2
    }

    foreach {kind object a b c} $items {
      incr shapes
      if {$kind eq "via"} {
        odb::dbSBox_create $special $object $a $b COREWIRE
        if {$rule eq "NULL"} {
          continue
        }
        set boxes {}
        foreach box [$object getBoxes] {
          lappend boxes [$box getTechLayer] [expr {[$box xMin] + $a}] [expr {[$box yMin] + $b}] \
            [expr {[$box xMax] + $a}] [expr {[$box yMax] + $b}]
        }
      } else {
        lassign $a x1 y1
        set x2 $b
        set y2 $c
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 COREWIRE $direction
        if {$rule eq "NULL"} {
          continue
        }
        set boxes [list $object $x1 $y1 $x2 $y2]
      }
      foreach {layer x1 y1 x2 y2} $boxes {
        set near 0
        for {set i [expr {$x1 / 1000}]} {$i <= $x2 / 1000 && !$near} {incr i} {
          for {set j [expr {$y1 / 1000}]} {$j <= $y2 / 1000} {incr j} {
            if {[dict exists $bins $i,$j]} {
              set near 1
              break
            }
          }
        }
        if {!$near} {
          continue
        }
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 5} {
          continue
        }
        set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
        if {$extra <= 0} {
          continue
        }
        foreach {a b c d} [list \
            [expr {$x1 - $extra}] [expr {$y1 - $extra}] $x1 [expr {$y2 + $extra}] \
            $x2 [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}] \
            $x1 [expr {$y1 - $extra}] $x2 $y1 \
            $x1 $y2 $x2 [expr {$y2 + $extra}]] {
          if {[dict exists $skip "[$layer getName] $a $b $c $d"]} {
            incr skipped
            continue
          }
          lappend obstructions [odb::dbObstruction_create $block $layer $a $b $c $d]
        }
      }
    }

    # The router refuses guides of a special net, so they are kept aside too.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    lappend held [list $net $wire $signature $guides]
    $wire detach
    $net setSpecial
  }
  utl::info FLW 131 "[llength $held] nets held for the route, $shapes shapes, [llength $obstructions] rule obstructions,\
    $skipped left out"
  return [list $held $obstructions]
}

proc eco_release_wiring {state} {
  lassign $state held obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set changed {}
  foreach item $held {
    lassign $item net wire signature guides
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
    }
    if {[$net getWire] ne "NULL"} {
      lappend changed [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if {[eco_wire_signature $wire] ne $signature} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed]} {
    utl::error FLW 132 "[llength $changed] held nets changed during the route, among them [lrange $changed 0 4]"
  }
  utl::info FLW 133 "[llength $held] held nets released with their wiring unchanged"
}

# NETS TO ROUTE
# The ECO's changed nets, and the nets that an earlier attempt found without
# access point or that the verification after it (eco_verify.tcl) found in a
# marker or too near a rule trunk, lose their wires. Each keeps the reason of
# the first list that names it. Every other net with a wire is held, except
# the signal nets that meet the shapes of a changed cell (5_5_eco_blocked.txt)
# and those that an earlier attempt left in or near a marker with a net to
# route (5_5_eco_released.txt). Those keep their wires, and the router may
# move them.
# REPAIR OF A ROUTE
# Where the verification of an attempt found markers, it leaves that
# attempt's route as 5_5_eco_repair_start.odb, with the nets in the markers
# that lose their wires in 5_5_eco_repair.txt and the held nets in them that
# are released in 5_5_eco_repair_released.txt. The next attempt then starts
# from that route and routes only those nets again, every other net held. On
# revision 2 of run mend-eco-c the route from the placed database took 7,148 s
# and left 13 markers; the repair from its own route took 339 s and was
# verified. An attempt reads its start here; the routing session removes the
# repair start once read, so that an attempt after a failed repair starts
# again from the placed database with every list.
proc eco_route_start {} {
  set repair $::env(RESULTS_DIR)/5_5_eco_repair_start.odb
  if {[file exists $repair]} {
    log_cmd read_db $repair
    utl::info FLW 190 "repair of the previous attempt's route: [llength [eco_read_list 5_5_eco_repair.txt]] nets lose\
      their wires, [llength [eco_read_list 5_5_eco_repair_released.txt]] held nets released"
    return 1
  }
  log_cmd read_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
  return 0
}

proc eco_route_nets {{repair 0}} {
  set block [ord::get_db_block]
  set dirty [dict create]
  set lists {5_5_eco_changed.txt changed 5_5_eco_ripped.txt "no access point" 5_5_eco_verify.txt verification}
  set release_lists {5_5_eco_blocked.txt 5_5_eco_released.txt}
  if {$repair} {
    set lists {5_5_eco_repair.txt verification}
    set release_lists {5_5_eco_repair_released.txt}
  }
  foreach {name reason} $lists {
    foreach net_name [eco_read_list $name] {
      if {[dict exists $dirty $net_name]} {
        continue
      }
      dict set dirty $net_name $reason
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set released [dict create]
  foreach list $release_lists {
    foreach name [eco_read_list $list] {
      if {![dict exists $dirty $name]} {
        dict set released $name 1
      }
    }
  }
  set clocks [dict create]
  foreach net [eco_clock_nets] {
    dict set clocks [$net getName] 1
  }
  set held {}
  set held_clocks 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      if {[dict exists $clocks $name] && ![dict exists $dirty $name]} {
        utl::error FLW 130 "clock net $name has no wire to hold"
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
      }
      continue
    }
    if {[dict exists $released $name]} {
      continue
    }
    lappend held $net
    if {[dict exists $clocks $name]} {
      incr held_clocks
    }
  }
  return [dict create dirty $dirty held $held clocks $held_clocks released $released unrouted $unrouted]
}

# The names in one of the stage's lists, or none if it is not there.
proc eco_read_list {name} {
  set path $::env(RESULTS_DIR)/$name
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# The given lines that a list of the stage does not hold yet.
proc eco_unlisted {name lines} {
  set listed [dict create]
  foreach line [eco_read_list $name] {
    dict set listed $line 1
  }
  set unlisted {}
  foreach line $lines {
    if {![dict exists $listed $line]} {
      lappend unlisted $line
    }
  }
  return $unlisted
}

# HELD WIRING ON CHANGED CELLS
# The router counts no marker between two fixed shapes, so a held wire over
# a pin or an obstruction of a new, moved or resized cell would stay in a
# short that it never sees. On revision 2 the D pin of the new flop
# early_dbid_cfg has an M2 shape under the held M2 wire of net874. The held
# signal nets whose M1, V1 or M2 shapes come within the layer's spacing of
# such a cell's shapes are listed, and every attempt releases them. A
# cell counts as changed when every signal pin that it has is on a changed
# net. A held clock net there stops the stage, since the legalisation keeps
# new cells clear of clock shapes.
proc eco_blocked_nets {dirty} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layers {M1 V1 M2}
  set boxes [dict create]
  set bins [dict create]
  set cells [dict create]
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set cells [$iterm getInst] 1
    }
  }
  foreach inst [dict keys $cells] {
    set pins 0
    set changed 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      if {![dict exists $dirty [$net getName]]} {
        set changed 0
        break
      }
    }
    if {!$pins || !$changed} {
      continue
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set cell [$inst getBBox]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      switch [$inst getOrient] {
        R0 {}
        MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
        MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] [expr {$height - $y1}]] x1 x2 y1 y2
        }
        default {utl::error FLW 161 "cell [$inst getName] has orientation [$inst getOrient]"}
      }
      set spacing [$layer getSpacing]
      set box [list [expr {[$cell xMin] + $x1 - $spacing}] [expr {[$cell yMin] + $y1 - $spacing}] \
        [expr {[$cell xMin] + $x2 + $spacing}] [expr {[$cell yMin] + $y2 + $spacing}]]
      dict lappend boxes [$layer getName] $box
      lassign $box a b c d
      for {set i [expr {$a / 1000}]} {$i <= $c / 1000} {incr i} {
        for {set j [expr {$b / 1000}]} {$j <= $d / 1000} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
  }
  set clocks [dict create]
  foreach net [eco_clock_nets] {
    dict set clocks [$net getName] 1
  }
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set near 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set i [expr {[$box xMin] / 1000}]} {$i <= [$box xMax] / 1000 && !$near} {incr i} {
        for {set j [expr {[$box yMin] / 1000}]} {$j <= [$box yMax] / 1000} {incr j} {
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
    set hit 0
    foreach shape [eco_net_shapes $net $layers] {
      lassign $shape layer a b c d
      if {![dict exists $boxes $layer]} {
        continue
      }
      foreach box [dict get $boxes $layer] {
        lassign $box x1 y1 x2 y2
        if {$a < $x2 && $x1 < $c && $b < $y2 && $y1 < $d} {
          set hit 1
        }
      }
    }
    if {!$hit} {
      continue
    }
    if {[dict exists $clocks [$net getName]]} {
      utl::error FLW 162 "a changed cell meets the held clock net [$net getName]"
    }
    lappend blocked [$net getName]
  }
  return $blocked
}

# The guides of the nets without wire, 3 um wider on each side.
proc eco_route_areas {} {
  set areas {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend areas [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] \
        [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 3000}]]
    }
  }
  return $areas
}

# Boxes around the wiring of the named nets, each net's extent and 1 um,
# with boxes that overlap merged.
proc eco_wiring_boxes {names} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [eco_held_boxes [list $net] [eco_routing_layers]]
    if {![llength $shapes]} {
      continue
    }
    lassign [lindex $shapes 0] x1 y1 x2 y2
    foreach shape $shapes {
      lassign $shape a b c d
      set x1 [expr {min($x1, $a)}]
      set y1 [expr {min($y1, $b)}]
      set x2 [expr {max($x2, $c)}]
      set y2 [expr {max($y2, $d)}]
    }
    lappend boxes [list [expr {$x1 - 1000}] [expr {$y1 - 1000}] [expr {$x2 + 1000}] [expr {$y2 + 1000}]]
  }
  return [eco_merge_boxes $boxes]
}

proc eco_routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

proc eco_merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set kept {}
      foreach other $result {
        lassign $other a b c d
        if {$a <= $x2 && $x1 <= $c && $b <= $y2 && $y1 <= $d} {
          set x1 [expr {min($x1, $a)}]
          set y1 [expr {min($y1, $b)}]
          set x2 [expr {max($x2, $c)}]
          set y2 [expr {max($y2, $d)}]
          set merged 1
        } else {
          lappend kept $other
        }
      }
      lappend kept [list $x1 $y1 $x2 $y2]
      set result $kept
    }
    set boxes $result
  }
  return $boxes
}

# MARKERS
# The markers of one report of the router's checker, each as type, nets,
# bounding box in um, layer, the number of obstructions among its sources
# and the cells among them (a pin or an obstruction of the cell).
proc eco_markers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $text] {
    set nets {}
    set obstructions 0
    set cells {}
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      } elseif {[string match obstruction:* $source]} {
        incr obstructions
      } elseif {[string match inst:* $source]} {
        lappend cells [string range $source 5 end]
      }
    }
    lappend found [list $type $nets $x1 $y1 $x2 $y2 $layer $obstructions $cells]
  }
  return $found
}

# The router's checker in squares of at most 40 um that cover the given
# box, with their markers merged. Over the whole die at once it needed more
# than the machine's 47 GB.
proc eco_check_box {box name} {
  lassign $box x1 y1 x2 y2
  set nx [expr {max(1, int(ceil(($x2 - $x1) / 40000.0)))}]
  set ny [expr {max(1, int(ceil(($y2 - $y1) / 40000.0)))}]
  set markers {}
  set seen [dict create]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set window [list [expr {$x1 + ($x2 - $x1) * $i / $nx}] [expr {$y1 + ($y2 - $y1) * $j / $ny}] \
        [expr {$x1 + ($x2 - $x1) * ($i + 1) / $nx}] [expr {$y1 + ($y2 - $y1) * ($j + 1) / $ny}]]
      set report $::env(REPORTS_DIR)/${name}_${i}_${j}.rpt
      file delete $report
      drt::check_drc -box $window -output_file $report -marker_name ${name}_${i}_${j}
      if {![file exists $report]} {
        utl::error FLW 143 "the router's checker wrote no report for the box $window"
      }
      foreach marker [eco_markers $report] {
        if {![dict exists $seen $marker]} {
          dict set seen $marker 1
          lappend markers $marker
        }
      }
      file delete $report
    }
  }
  return $markers
}
