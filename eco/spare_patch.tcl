# The ECO stage sources this file with the routed base database open and the
# global router in incremental mode. Only connections change: every cell
# keeps its master, place and name.
namespace eval spare_patch {
  proc driver {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [driver $net]] != 1} {
      return 0
    }
    return [string match TIE* [[[[lindex [driver $net] 0] getInst] getMaster] getName]]
  }

  proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        lappend pins $iterm
      }
    }
    return $pins
  }

  # Moves a pin onto a net, or off its net for an empty one. dbITerm refuses
  # to change the connections of a dont_touch cell (ODB-0370), so the mark
  # is lifted for the move and put back afterwards.
  proc move {iterm net} {
    variable changed
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set changed [$old getName] $old
    }
    if {$net ne ""} {
      $iterm connect $net
      dict set changed [$net getName] $net
    }
    $inst setDoNotTouch $keep
  }

  proc apply {} {
    variable changed [dict create]
    variable registers {}
    set block [ord::get_db_block]
    foreach name {ECO_CONE_TCL ECO_SPARE_TCL ECO_CHANGED_NETS} {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 171 "$name is not set"
      }
    }
    source $::env(ECO_CONE_TCL)
    source $::env(ECO_SPARE_TCL)

    # CHECKS
    # Every name is checked before the first edit, so that data written for
    # another base stops here with nothing changed.
    set nets [dict create]
    foreach name $spare_nets {
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 172 "net $name exists already"
      }
      dict set nets $name new
    }
    set targets {}
    set spares {}
    foreach {name master_name connections} $spare_gates {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 173 "spare $name is missing"
      }
      if {[[$inst getMaster] getName] ne $master_name} {
        utl::error FLW 174 "spare $name is a [[$inst getMaster] getName], not a $master_name"
      }
      foreach iterm [signal_pins $inst] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![on_tie $iterm]} {
          utl::error FLW 175 "spare $name is in use: [[$iterm getMTerm] getName] is on no tie net"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [loads $net]] + [llength [$net getBTerms]]} {
          utl::error FLW 175 "spare $name is in use: its output drives [$net getName]"
        }
      }
      lappend targets $inst $connections
      lappend spares $inst
    }
    foreach {name pin net_name} $spare_flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 176 "spare flop $name or its pin $pin is missing"
      }
      if {$pin eq "D" && ![on_tie [$inst findITerm D]]} {
        utl::error FLW 177 "spare flop $name is in use: D is on no tie net"
      }
      lappend targets $inst [list $pin $net_name]
      lappend registers $name
      if {[lsearch -exact $spares $inst] < 0} {
        lappend spares $inst
      }
    }
    foreach {name pin net_name} $spare_sinks {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 178 "base register $name or its pin $pin is missing"
      }
      lappend targets $inst [list $pin $net_name]
      lappend registers $name
    }
    foreach {inst connections} $targets {
      foreach {pin net_name} $connections {
        if {![dict exists $nets $net_name] && [$block findNet $net_name] eq "NULL"} {
          utl::error FLW 179 "base net $net_name for [$inst getName]/$pin is missing"
        }
      }
    }
    set ties {}
    foreach {old_name new_name} $eco_cone_ties {
      set old [$block findInst $old_name]
      set new [$block findInst $new_name]
      if {$old eq "NULL" || $new eq "NULL"} {
        utl::error FLW 180 "tie cell $old_name or $new_name is missing"
      }
      set old_pin [lindex [signal_pins $old] 0]
      set new_pin [lindex [signal_pins $new] 0]
      if {[$old_pin getNet] eq "NULL" || ![llength [loads [$old_pin getNet]]]} {
        utl::error FLW 181 "tie cell $old_name drives nothing"
      }
      if {[$new_pin getNet] ne "NULL" && [llength [loads [$new_pin getNet]]]} {
        utl::error FLW 181 "tie cell $new_name drives [[$new_pin getNet] getName] already"
      }
      lappend ties $old_pin $new_pin
    }

    # NETS AND CONNECTIONS
    # The register pins move last, and the base logic that fed them stays
    # as it is, so that no input is ever left on a net without a driver.
    foreach name $spare_nets {
      dict set nets $name [odb::dbNet_create $block $name]
    }
    foreach {inst connections} $targets {
      foreach {pin net_name} $connections {
        set net [expr {[dict exists $nets $net_name] ? [dict get $nets $net_name] : [$block findNet $net_name]}]
        move [$inst findITerm $pin] $net
      }
    }

    # REVISION BITS
    # The bit's net goes over to the tie cell of the other value, with all
    # its loads.
    foreach {old_pin new_pin} $ties {
      set net [$old_pin getNet]
      move $old_pin ""
      move $new_pin $net
      utl::info FLW 182 "[$net getName] moves from [[$old_pin getInst] getName] to [[$new_pin getInst] getName]"
    }

    # DRIVERS
    dict for {name net} $changed {
      set drivers [expr {[llength [driver $net]] + [llength [$net getBTerms]]}]
      if {[llength [loads $net]] && $drivers != 1} {
        utl::error FLW 183 "net $name has [llength [loads $net]] loads and $drivers drivers after the patch"
      }
    }

    # SPARE LIST
    # One line per pin of every used spare, with its net after the patch.
    set file [open $::env(RESULTS_DIR)/5_5_eco_spares.tsv w]
    foreach inst $spares {
      foreach iterm [signal_pins $inst] {
        set net [$iterm getNet]
        puts $file [join [list [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
      }
    }
    close $file

    set file [open $::env(ECO_CHANGED_NETS) w]
    puts $file [join [lsort [dict keys $changed]] \n]
    close $file
    utl::info FLW 184 "ECO spare patch: [expr {[llength $spare_gates] / 3}] spare gates and\
      [expr {[llength $spares] - [llength $spare_gates] / 3}] spare flops used,\
      [expr {[llength $spare_sinks] / 3}] register inputs rewired, [llength $spare_nets] nets added,\
      [expr {[llength $ties] / 2}] revision bits moved; [dict size $changed] nets to route again"
  }
}

spare_patch::apply
eco_reload_parasitics [dict keys $spare_patch::changed]

# SETUP OF THE CHANGED REGISTERS
# On placement estimates of the changed nets, at the slow corner. The
# figures after routing come from the stage's sessions of one corner.
foreach name [lsort -unique $spare_patch::registers] {
  set pins [get_pins -quiet "$name/D"]
  if {![llength $pins]} {
    utl::error FLW 185 "no D pin on $name"
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -scenes slow] 0]
  if {$path eq ""} {
    utl::warn FLW 186 "$name/D has no timed path"
    continue
  }
  utl::info FLW 187 [format "setup at the slow corner on estimates: %.1f ps into %s from %s" \
    [get_property $path slack] $name [get_full_name [get_property $path startpoint]]]
}
