# The ECO stage sources this file at its top level, with the routed base
# database open and the global router in incremental mode. The edits run
# inside a procedure, so that they leave the stage's own variables (start,
# scripts, block) alone.
namespace eval eco_patch {
  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![$master isSequential]
      && ![string match ICG* [$master getName]] && ![$inst isDoNotTouch]}]
  }

  # The clock source of a clock pin's net: the first clock gate above it, or
  # the clock port. Tree buffers are passed through.
  proc clock_source {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set iterm [driver $net]
      if {$iterm eq ""} {
        return ""
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [lindex $inputs 0]
    }
    return ""
  }

  # The clock port behind a clock source, through its clock gates.
  proc clock_domain {net} {
    for {set hops 0} {$hops < 8} {incr hops} {
      set source [clock_source $net]
      set gate [[ord::get_db_block] findInst $source]
      if {$gate eq "NULL"} {
        return $source
      }
      set net [[$gate findITerm CLK] getNet]
    }
    return ""
  }

  # A register's name with its last index blanked, shared by the stages of
  # one synchronizer.
  proc sibling_key {name} {
    return [regsub {\\\[\d+\\\]([^\\]*)$} $name {\\[#\\]\1}]
  }

  # The register that drives a scan input, through hold cells.
  proc scan_source {net} {
    for {set hops 0} {$hops < 16} {incr hops} {
      set iterm [driver $net]
      if {$iterm eq ""} {
        return ""
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [lindex $inputs 0]
    }
    return ""
  }

  proc apply {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach name {ECO_CONE_TCL ECO_CHANGED_NETS ECO_CHANGED_CELLS} {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 80 "$name is not set"
      }
    }
    if {![file readable $::env(ECO_CONE_TCL)]} {
      utl::error FLW 81 "cannot read the cone data $::env(ECO_CONE_TCL)"
    }
    source $::env(ECO_CONE_TCL)

    # CHECKS
    # Every name that the cone data expects is checked before the first edit,
    # so that a patch written for another base database stops here.
    set nets [dict create]
    foreach {name driver_name driver_pin} $eco_cone_leaves {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 82 "base net $name is missing"
      }
      if {$driver_name eq "port"} {
        set found [expr {[$block findBTerm $driver_pin] ne "NULL" && [[$block findBTerm $driver_pin] getNet] eq $net}]
      } else {
        set iterm [driver $net]
        set found [expr {$iterm ne "" && [[$iterm getInst] getName] eq $driver_name
          && [[$iterm getMTerm] getName] eq $driver_pin}]
      }
      if {!$found} {
        utl::error FLW 83 "base net $name is not driven by $driver_name/$driver_pin"
      }
      # An input port reaches the logic through its input buffer, and the
      # hold buffers in front of it. New gates join behind the last buffer
      # of that chain, as the base's own logic does, and never the port.
      if {$driver_name eq "port"} {
        set port_net $net
        while {1} {
          set loads {}
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads $iterm
            }
          }
          if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            break
          }
          set output [driver_of_inst [[lindex $loads 0] getInst]]
          if {$output eq "" || [$output getNet] eq "NULL"} {
            break
          }
          set net [$output getNet]
        }
        if {$net eq $port_net} {
          # A port that the base leaves unread gets an input buffer of its
          # own, made as the flow makes them, at the port.
          set loads 0
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              incr loads
            }
          }
          if {$loads} {
            utl::error FLW 109 "input port $name feeds $loads loads with no buffer in front"
          }
          lappend port_buffers [list $name $port_net]
        } else {
          dict lappend buffered [$port_net getName] [$net getName]
        }
      }
      dict set nets $name $net
    }
    if {[info exists buffered]} {
      utl::info FLW 110 "[dict size $buffered] input ports joined behind their buffers"
    }
    foreach {name pin source} $eco_cone_inputs {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 84 "base register $name or its pin $pin is missing"
      }
    }
    foreach {name pin source base_net} $eco_cone_moves {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 112 "base cell $name or its pin $pin is missing"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $base_net} {
        utl::error FLW 113 "$name/$pin is not on the base net $base_net"
      }
    }
    set ties {}
    foreach {old_name new_name} $eco_cone_ties {
      set pins {}
      foreach name [list $old_name $new_name] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          utl::error FLW 115 "tie cell $name is missing"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend pins $iterm
          }
        }
      }
      lassign $pins old_pin new_pin
      set loaded 0
      if {[$new_pin getNet] ne "NULL"} {
        foreach iterm [[$new_pin getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            incr loaded
          }
        }
      }
      if {[$old_pin getNet] eq "NULL" || $loaded} {
        utl::error FLW 116 "tie cell $old_name must drive a net and $new_name no load"
      }
      lappend ties $old_pin $new_pin
    }
    foreach name $eco_cone_nets {
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 85 "net $name exists already"
      }
    }
    # A new register that the base holds as a spare flop of the same name
    # (its D tied) is that flop: it keeps its place, clock leaf and scan hop,
    # and takes its D and the loads of its output.
    set reused [dict create]
    foreach {name master_name connections} $eco_cone_cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set tied 0
      if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL"} {
        set tie [driver [[$inst findITerm D] getNet]]
        set tied [expr {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]}]
      }
      if {!$tied} {
        utl::error FLW 86 "cell $name exists already"
      }
      dict set reused $name $inst
    }

    # NETS AND CELLS
    # New registers are built as the scan flop of the same drive and flavour,
    # as the base's scan swap did. SI is tied to the flop's own QN until the
    # chain is opened for it below, and SE waits for its placement.
    set changed_nets [dict create]
    set added {}
    variable registers {}
    # PORT BUFFERS
    if {[info exists port_buffers]} {
      set master [$db findMaster BUFx2_ASAP7_75t_L]
      set index 0
      foreach entry $port_buffers {
        lassign $entry name port_net
        incr index
        set net [odb::dbNet_create $block eco_dbid_input_net_$index]
        set inst [odb::dbInst_create $block $master eco_dbid_input_$index]
        [$inst findITerm A] connect $port_net
        [$inst findITerm Y] connect $net
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # The pin sits on the die's edge; the buffer goes to the nearest
        # point of the core.
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set nets $name $net
        set new_net([$net getName]) $net
        dict set changed_nets [$net getName] $net
        dict set changed_nets [$port_net getName] $port_net
        lappend added $inst
        set position($inst) [list $x $y fixed]
        utl::info FLW 111 "input port $name, which the base leaves unread, gets the buffer [$inst getName]"
      }
    }

    set reused_outputs [dict create]
    foreach {name master_name connections} $eco_cone_cells {
      if {[dict exists $reused $name] && [dict exists $connections QN]} {
        dict set reused_outputs [dict get $connections QN] [[[dict get $reused $name] findITerm QN] getNet]
      }
    }
    foreach name $eco_cone_nets {
      if {[dict exists $reused_outputs $name]} {
        dict set nets $name [dict get $reused_outputs $name]
        continue
      }
      set net [odb::dbNet_create $block $name]
      dict set nets $name $net
      set new_net($name) $net
    }
    foreach {name master_name connections} $eco_cone_cells {
      if {[dict exists $reused $name]} {
        set inst [dict get $reused $name]
        set iterm [$inst findITerm D]
        set tie_net [$iterm getNet]
        $iterm disconnect
        $iterm connect [dict get $nets [dict get $connections D]]
        dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
        dict set changed_nets [[[$inst findITerm QN] getNet] getName] [[$inst findITerm QN] getNet]
        if {![llength [$tie_net getITerms]]} {
          odb::dbNet_destroy $tie_net
        }
        utl::info FLW 118 "$name: the base's spare flop takes the register"
        continue
      }
      if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
        set master_name SDFHx${drive}_ASAP7_75t_$flavour
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 88 "no master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin net_name} $connections {
        set net [dict get $nets $net_name]
        [$inst findITerm $pin] connect $net
        dict set changed_nets [$net getName] $net
      }
      if {[$master isSequential]} {
        [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
        lappend registers $inst
      }
      lappend added $inst
    }

    # REWIRED INPUTS
    set released {}
    variable rewired {}
    foreach {name pin source} $eco_cone_inputs {
      lappend rewired $name
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $nets $source]
      dict set changed_nets [$old getName] $old
      dict set changed_nets [[dict get $nets $source] getName] [dict get $nets $source]
      lappend released $old
    }

    # MOVED LOADS
    # A net inserted in front of a base net takes over all of its loads. The
    # base net keeps its driver, which the inserted logic reads.
    foreach {name pin source base_net} $eco_cone_moves {
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $nets $source]
      dict set changed_nets [$old getName] $old
      dict set changed_nets [[dict get $nets $source] getName] [dict get $nets $source]
    }
    if {[llength $eco_cone_moves]} {
      utl::info FLW 114 "[expr {[llength $eco_cone_moves] / 4}] loads of base nets moved onto inserted nets"
    }

    # REVISION BITS
    # The bit's net goes over to the tie cell of the other value, with all
    # its loads.
    # The ties are dont_touch, which odb lifts only while it connects them.
    foreach {old_pin new_pin} $ties {
      set net [$old_pin getNet]
      set unused [$new_pin getNet]
      foreach pin [list $old_pin $new_pin] {
        [$pin getInst] setDoNotTouch 0
      }
      if {$unused ne "NULL"} {
        $new_pin disconnect
        if {![llength [$unused getITerms]]} {
          odb::dbNet_destroy $unused
        }
      }
      $old_pin disconnect
      $new_pin connect $net
      foreach pin [list $old_pin $new_pin] {
        [$pin getInst] setDoNotTouch 1
      }
      dict set changed_nets [$net getName] $net
      utl::info FLW 117 "[$net getName] moves from [[$old_pin getInst] getName] to [[$new_pin getInst] getName]"
    }

    # DEAD LOGIC
    # Logic that fed only the rewired inputs goes, back to the first net that
    # still has a load. Repair buffers and hold cells on those nets go with it.
    set removed {}
    set destroyed_nets 0
    set pending $released
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[llength [$net getBTerms]]} {
        continue
      }
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
        }
      }
      set iterm [driver $net]
      if {$loaded || $iterm eq "" || ![is_logic [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      set busy 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
          dict set changed_nets [[$input getNet] getName] [$input getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
        incr destroyed_nets
      }
    }

    # PLACEMENT
    # A new cell goes to the mean of what it connects to: the driver of a base
    # net, or every other pin of a new net. Passes repeat until the cells that
    # only see other new cells have settled. A new synchronizer stage goes
    # beside the other stages of its synchronizer. The cells are left PLACED
    # and overlapping; the stage's legaliser moves them onto free sites.
    foreach inst $added {
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set key [sibling_key [$inst getName]]
      if {$key eq [$inst getName]} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach other [$block getInsts] {
        if {[sibling_key [$other getName]] eq $key && [lsearch -exact $added $other] < 0} {
          lassign [center $other] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
      if {$count} {
        set position($inst) [list [expr {$x / $count}] [expr {$y / $count}] fixed]
      }
    }
    for {set pass 0} {$pass < 20} {incr pass} {
      foreach inst $added {
        if {[info exists position($inst)] && [lindex $position($inst) 2] eq "fixed"} {
          continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {[info exists new_net([$net getName])]} {
            set others [$net getITerms]
          } else {
            set others [list [driver $net]]
          }
          foreach other $others {
            if {$other eq "" || [$other getInst] eq $inst} {
              continue
            }
            set neighbour [$other getInst]
            if {[lsearch -exact $added $neighbour] >= 0} {
              if {[info exists position($neighbour)]} {
                lappend points [lrange $position($neighbour) 0 1]
              }
            } else {
              lappend points [center $neighbour]
            }
          }
        }
        if {[llength $points]} {
          set x 0
          set y 0
          foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
          }
          set position($inst) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] free]
        }
      }
    }
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    foreach inst $added {
      if {![info exists position($inst)]} {
        utl::error FLW 89 "[$inst getName] connects to nothing that is placed"
      }
      lassign $position($inst) x y
      set best ""
      foreach row $rows {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $row]
        }
      }
      if {$best eq ""} {
        utl::error FLW 90 "no row under [$inst getName] at ($x, $y)"
      }
      set row [lindex $best 1]
      set box [$row getBBox]
      set width [[$inst getMaster] getWidth]
      set x [expr {$x - $width / 2}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      set x [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
    }

    # CLOCK LEAVES AND SCAN ENABLE
    # Each new register takes the clock leaf net of the nearest register that
    # has the same clock source, gate included, and that register's branch of
    # the buffered scan_en.
    set leaves_by_source [dict create]
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $registers $inst] >= 0} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {![info exists source_of($net)]} {
        set source_of($net) [clock_source $net]
      }
      dict lappend leaves_by_source $source_of($net) $inst
    }
    foreach {name master_name source} $eco_cone_registers {
      if {[dict exists $reused $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {![dict exists $leaves_by_source $source]} {
        utl::error FLW 91 "no register of the base is clocked from $source"
      }
      lassign [center $inst] x y
      set best ""
      foreach other [dict get $leaves_by_source $source] {
        lassign [center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other]
        }
      }
      set neighbour [lindex $best 1]
      set leaf [[$neighbour findITerm CLK] getNet]
      set enable [[$neighbour findITerm SE] getNet]
      if {$enable eq "NULL"} {
        utl::error FLW 87 "[$neighbour getName] has no scan enable"
      }
      [$inst findITerm CLK] connect $leaf
      [$inst findITerm SE] connect $enable
      dict set changed_nets [$leaf getName] $leaf
      dict set changed_nets [$enable getName] $enable
      utl::info FLW 92 "$name: clock leaf [$leaf getName] and scan enable [$enable getName],\
        beside [$neighbour getName]"
    }

    # SCAN CHAINS
    # Each new register is put between two neighbours of one chain of its own
    # clock domain, where the detour is shortest. It never goes last, so no
    # chain can end on a synchronizer's first stage. Hold cells on a hop stay
    # in front of the new register.
    foreach inst $registers {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
      lassign [center $inst] x y
      set best ""
      foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]] || $other eq $inst} {
          continue
        }
        set hop [[$other findITerm SI] getNet]
        set previous [scan_source $hop]
        if {$previous eq "" || $previous eq $other} {
          continue
        }
        if {[clock_domain [[$other findITerm CLK] getNet]] ne $domain
            || [clock_domain [[$previous findITerm CLK] getNet]] ne $domain} {
          continue
        }
        lassign [center $previous] previous_x previous_y
        lassign [center $other] next_x next_y
        set detour [expr {abs($previous_x - $x) + abs($previous_y - $y) + abs($next_x - $x) + abs($next_y - $y)
          - abs($previous_x - $next_x) - abs($previous_y - $next_y)}]
        if {$best eq "" || $detour < [lindex $best 0]} {
          set best [list $detour $previous $other $hop]
        }
      }
      if {$best eq ""} {
        utl::error FLW 93 "no scan chain of $domain for [$inst getName]"
      }
      lassign $best detour previous next hop
      set output [[$inst findITerm QN] getNet]
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $hop
      [$next findITerm SI] disconnect
      [$next findITerm SI] connect $output
      dict set changed_nets [$hop getName] $hop
      dict set changed_nets [$output getName] $output
      utl::info FLW 94 [format "%s: scan chain of %s between %s and %s (detour %.1f um)" [$inst getName] $domain \
        [$previous getName] [$next getName] [ord::dbu_to_microns $detour]]
    }

    # PADDING
    # Each new cell keeps one free site on either side when the stage's
    # legaliser places it, so that the router reaches its pins beside the
    # locked cells of the dense rule engine and register read windows.
    foreach inst $added {
      dpl::set_padding_inst $inst 1 1
    }

    # CHANGE LISTS
    # SPARE LIST
    # One line per pin of every spare that the patch uses, with its net after
    # the patch, for the spare check.
    set file [open $::env(RESULTS_DIR)/5_5_eco_spares.tsv w]
    foreach inst [dict values $reused] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          set net [$iterm getNet]
          puts $file [join [list [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
        }
      }
    }
    close $file

    set file [open $::env(ECO_CHANGED_NETS) w]
    foreach name [lsort [dict keys $changed_nets]] {
      puts $file $name
    }
    close $file
    set file [open $::env(ECO_CHANGED_CELLS) w]
    foreach inst $added {
      puts $file [$inst getName]
    }
    foreach name $removed {
      puts $file $name
    }
    close $file
    utl::info FLW 96 "removed: [lsort -dictionary $removed]"
    utl::info FLW 95 "ECO netlist patch: [llength $added] cells added ([llength $registers] registers),\
      [llength $removed] removed, 0 moved; [llength $eco_cone_nets] nets added, $destroyed_nets removed,\
      [dict size $changed_nets] nets to route again"
  }
}

eco_patch::apply
set file [open $::env(ECO_CHANGED_NETS)]
eco_reload_parasitics [split [string trim [read $file]] \n]
close $file

# SETUP MARGIN OF THE CHANGED REGISTERS
# The stage repairs setup on placement estimates of the changed nets. On the
# closing base the three rule-vector registers that the early release
# qualifies then read -50.7, -16.0 and -11.4 ps after routing (run record of
# revision 2), where the estimate had them above the block's +1.5 ps: the new
# gates stand at the means of what they join, and their wires zigzag through
# the rule engine. The registers whose next state the patch changed, and the
# new registers, get 60 ps more setup uncertainty for the repair in this
# session (90 ps in place of the functional SDC's 30 ps), so that the Vt
# swaps and sizing of the repair work on their paths. The routed database's
# SDC is the stage's own, without it.
set margin_pins 0
set margin_registers [lsort -unique [concat $eco_patch::rewired [lmap inst $eco_patch::registers {$inst getName}]]]
foreach name $margin_registers {
  foreach pin [get_pins -quiet "$name/CLK"] {
    set_clock_uncertainty -setup 90 $pin
    incr margin_pins
  }
}
if {$margin_pins != [llength $margin_registers]} {
  utl::error FLW 107 "found $margin_pins clock pins for [llength $margin_registers] changed or new registers"
}
utl::info FLW 108 "$margin_pins changed or new registers get 90 ps of setup uncertainty for the repair"

# The routed base's SDC names each synchronizer input on its own, so a new
# first stage would be timed as a path from cfg_clk. Its crossing exceptions
# are read again from the project's SDC, where they are patterns.
set sdc [open $::env(ECO_PROJECT_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_(max_delay|false_path) .*first_stage} $line]} {
    puts $line
    uplevel #0 $line
  }
}
close $sdc
