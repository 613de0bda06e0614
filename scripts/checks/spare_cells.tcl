read_db $env(CHECK_ODB)
set block [ord::get_db_block]

proc um {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# The port behind a net through buffers and inverters, and through clock
# gates when they are allowed, with whether one was passed.
proc root {net through_gates} {
  set gated 0
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set port [input_port $net]
    if {$port ne ""} { return [list $port $gated] }
    set iterm [driver $net]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    if {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [input_net $inst]
    } else {
      break
    }
  }
  return [list - $gated]
}

# The scan source of a net: the flop whose QN drives it or the input port,
# through buffers and inverters.
proc scan_source {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set port [input_port $net]
    if {$port ne ""} { return "port:$port" }
    set iterm [driver $net]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "QN"} {
      return "flop:[$inst getName]"
    }
    if {![is_repeater $inst]} break
    set net [input_net $inst]
  }
  return "-"
}

# Loads of a net that are not scan inputs or scan outputs, through buffers.
proc functional_loads {net depth} {
  if {$net eq "NULL" || $depth > 16} { return 0 }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} continue
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { incr count [functional_loads [$output getNet] [expr {$depth + 1}]] }
      }
    } else {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT" && ![string match scan_out* [$bterm getName]]} { incr count }
  }
  return $count
}

# SPARES
set named [split [string trim $env(CHECK_SPARE_NAMES)] \n]
set spares {}
set spare_names [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst getName] in $named} {
    lappend spares $inst
    dict set spare_names [$inst getName] 1
  }
}

# SCAN CHAINS
# Each flop's scan input is traced back to the flop or port that feeds it,
# and the chains are walked from their scan_in ports.
set next [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source ne "-"} { dict lappend next $source [$inst getName] }
}
set chain_of [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set current "port:scan_in\[$chain\]"
  set members {}
  while {[dict exists $next $current] && [llength $members] < [llength $flops]} {
    set followers [dict get $next $current]
    if {[llength $followers] != 1} {
      puts "BRANCH\t$chain\t$current\t[join $followers ,]"
      break
    }
    set flop [lindex $followers 0]
    if {[dict exists $chain_of $flop]} break
    dict set chain_of $flop [list $chain [llength $members]]
    lappend members $flop
    set current "flop:$flop"
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set ending [expr {$out eq "NULL" ? "-" : [scan_source [$out getNet]]}]
  set chain_length($chain) [llength $members]
  set chain_last($chain) [expr {[llength $members] ? [lindex $members end] : "-"}]
  set chain_complete($chain) [expr {$ending eq $current && [llength $members] > 0}]
  set domains {}
  foreach flop $members {
    lappend domains [lindex [root [[[$block findInst $flop] findITerm CLK] getNet] 1] 0]
  }
  set chain_domains($chain) [join [lsort -unique $domains] ,]
}
puts "FIGURE chains $chain"

# FACTS
# One line for each spare, each of its signal pins and each net on them.
set nets [dict create]
set ties 0
foreach inst $spares {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set location [$inst getLocation]
  set supplies 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { set supplies 0 }
  }
  puts [join [list INST [$inst getName] [$master getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [um [expr {([$box yMin] + [$box yMax]) / 2}]] [lindex $location 0] [lindex $location 1] \
                [$inst getOrient] [$inst isDoNotTouch] [$inst getPlacementStatus] $supplies] \t]
  if {[string match TIE* [$master getName]]} { incr ties }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts [join [list PIN [$inst getName] [$mterm getName] $direction [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  if {[string match SDFH* [$master getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    lassign [root $clock 1] clock_root gated
    set leaf_driver [driver $clock]
    set leaf [expr {$leaf_driver eq "NULL" ? "port" : [[[$leaf_driver getInst] getMaster] getName]}]
    puts [join [list CLOCK [$inst getName] $clock_root $gated $leaf] \t]
    puts [join [list ENABLE [$inst getName] [lindex [root [[$inst findITerm SE] getNet] 0] 0]] \t]
    puts [join [list LOADS [$inst getName] [functional_loads [[$inst findITerm QN] getNet] 0]] \t]
    if {[dict exists $chain_of [$inst getName]]} {
      lassign [dict get $chain_of [$inst getName]] chain position
      puts [join [list SCAN [$inst getName] $chain $position $chain_length($chain) $chain_last($chain) \
                    $chain_complete($chain) $chain_domains($chain)] \t]
    } else {
      puts [join [list SCAN [$inst getName] - - - - 0 -] \t]
    }
  }
}
dict for {name net} $nets {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  set loads 0
  set spare_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[dict exists $spare_names [[$iterm getInst] getName]]} { incr spare_loads }
  }
  if {[llength $drivers] == 1} {
    set inst [[lindex $drivers 0] getInst]
    set box [$inst getBBox]
    set source [list [$inst getName] [[$inst getMaster] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                  [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  } else {
    set source [list - - - -]
  }
  puts [join [concat [list NET $name [llength $drivers]] $source [list $loads $spare_loads [llength [$net getBTerms]]]] \t]
}
puts "FIGURE spares [llength $spares]"
puts "FIGURE ties $ties"
puts "FIGURE done 1"
