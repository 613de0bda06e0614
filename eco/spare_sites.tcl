read_db $::env(SPARE_ODB)
source $::env(ECO_CONE_TCL)
set block [ord::get_db_block]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# The clock port or clock gate above a clock pin's net, through the tree's
# buffers and inverters.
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

set out [open $::env(SPARE_SITES) w]

# BASE NETS
# Each leaf is checked against the driver that the cone data names. An input
# port is joined behind the last buffer of its input chain, as the base's
# own logic is. A port that the base leaves unread has no chain, and the
# mapping gives it a spare buffer near the port.
set core [$block getCoreArea]
foreach {name driver_name driver_pin} $eco_cone_leaves {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 160 "base net $name is missing"
  }
  if {$driver_name eq "port"} {
    set bterm [$block findBTerm $driver_pin]
    set found [expr {$bterm ne "NULL" && [$bterm getNet] eq $net}]
  } else {
    set iterm [driver $net]
    set found [expr {$iterm ne "" && [[$iterm getInst] getName] eq $driver_name
      && [[$iterm getMTerm] getName] eq $driver_pin}]
  }
  if {!$found} {
    utl::error FLW 161 "base net $name is not driven by $driver_name/$driver_pin"
  }
  if {$driver_name ne "port"} {
    puts $out [join [list leaf $name [$net getName] {*}[center [$iterm getInst]]] \t]
    continue
  }
  set port_net $net
  while {1} {
    set chain [loads $net]
    if {[llength $chain] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $chain 0] getInst] getMaster] getName]]} {
      break
    }
    set output [output_pin [[lindex $chain 0] getInst]]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  if {$net ne $port_net} {
    puts $out [join [list leaf $name [$net getName] {*}[center [[driver $net] getInst]]] \t]
    continue
  }
  if {[llength [loads $net]]} {
    utl::error FLW 162 "input port $name feeds [llength [loads $net]] loads with no buffer in front"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  puts $out [join [list unread $name [$net getName] [um $x] [um $y]] \t]
}

# CHANGED REGISTERS
foreach {name pin source} $eco_cone_inputs {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 163 "base register $name or its pin $pin is missing"
  }
  puts $out [join [list sink $name $pin {*}[center $inst]] \t]
}

# NEW REGISTERS
# Each new register of the ECO synthesis is a spare scan flop of the base
# with the same name, already on a clock leaf of the right clock and on a
# scan chain. Only its D input is tied.
foreach {name master_name source} $eco_cone_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 164 "the base has no spare flop $name"
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 165 "spare flop $name is a [[$inst getMaster] getName], not a scan flop"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [clock_source $clock] ne $source} {
    utl::error FLW 166 "spare flop $name is not clocked from $source"
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || [driver $data] eq "" || ![is_tie [[driver $data] getInst]]} {
    utl::error FLW 167 "spare flop $name has its D input on no tie cell"
  }
  set output [[$inst findITerm QN] getNet]
  puts $out [join [list flop $name [[$inst getMaster] getName] {*}[center $inst] \
    [expr {$output eq "NULL" ? "-" : [$output getName]}]] \t]
}

# SPARE GATES
# A spare is free while every input is on a tie net and its output drives
# nothing. Spares that an earlier change used are left out.
set free 0
set used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [is_tie $inst] || [[$inst getMaster] isSequential]} {
    continue
  }
  set tied 1
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [driver $net] eq "" || ![is_tie [[driver $net] getInst]]} {
        set tied 0
      }
    } elseif {$net ne "NULL" && [llength [loads $net]] + [llength [$net getBTerms]]} {
      set loaded 1
    }
  }
  if {!$tied || $loaded} {
    incr used
    continue
  }
  incr free
  puts $out [join [list spare [$inst getName] [[$inst getMaster] getName] {*}[center $inst]] \t]
}
if {$free == 0} {
  utl::error FLW 168 "the base holds no free spare gate (spare_*)"
}

# TIE MOVES
foreach {old new} $eco_cone_ties {
  foreach name [list $old $new] {
    if {[$block findInst $name] eq "NULL" || ![is_tie [$block findInst $name]]} {
      utl::error FLW 169 "tie cell $name is missing from the base"
    }
  }
}
close $out
utl::info FLW 170 "spare sites: $free free spare gates, $used in use,\
  [expr {[llength $eco_cone_registers] / 3}] spare flops, [expr {[llength $eco_cone_ties] / 2}] tie moves"
