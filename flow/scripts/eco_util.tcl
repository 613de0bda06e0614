# TIMING FIGURES
proc eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 60 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $tns $hold $slew $cap]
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
