set repository [file normalize [file join [file dirname [info script]] ..]]
set results [file join $repository build/flow/results/asap7/gaillac_txc/base]
set placed_odb [expr {[info exists env(PLACED_ODB)] ? $env(PLACED_ODB) : "$results/3_place.odb"}]
set synth_odb [expr {[info exists env(SYNTH_ODB)] ? $env(SYNTH_ODB) : "$results/1_synth.odb"}]
set config [file join $repository flow/config.mk]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

foreach file [list $placed_odb $synth_odb $config] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

read_db $placed_odb
set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# OUTLINE
set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
expect {abs($aspect - 2.0) <= 0.02} "die is 2:1, wider than tall ([format %.3f $aspect])"

# The outline fixed at RTL freeze (specification, Floorplan).
set frozen_die {0.0 0.0 200.514 100.257}
set frozen_core {2.052 1.080 198.504 99.090}
set die_box [list $die_lx $die_ly $die_ux $die_uy]
set core_box [list $core_lx $core_ly $core_ux $core_uy]
set same 1
foreach a [concat $die_box $core_box] b [concat $frozen_die $frozen_core] {
  if {abs($a - $b) > 0.0005} { set same 0 }
}
expect {$same} "die and core are the frozen outline (die $die_box, core $core_box)"

# UTILIZATION
# The core is sized at 48% of the synthesized netlist, macros included, and
# placement may grow it by scan, buffers and taps up to 65%.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_utilization [expr {100.0 * $synth_area / $core_area}]
expect {abs($start_utilization - 48.0) <= 1.0} "starting utilization 48% ([format %.1f $start_utilization]%)"

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]
expect {$placed_utilization <= 65.0} "placed utilization at most 65% ([format %.1f $placed_utilization]%)"

# MACROS
proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {u_req_table\.g_copy\\?\[(\d)\\?\]\.u_(address|attribute)\.} $name -> copy half]} {
    set table($copy,$half) $inst
  } elseif {[regexp {u_snoop_table\.g_copy\\?\[(\d)\\?\]\.u_vector\.} $name -> copy]} {
    set snoop($copy) $inst
  } elseif {[regexp {u_log_(low|high)\.} $name -> half]} {
    set log($half) $inst
  } else {
    fail "macro $name ($master) has no role"
  }
}
expect {[array size table] == 8 && [array size snoop] == 2 && [array size log] == 2} \
  "ten 128x64 macros (8 request-table halves, 2 snoop copies) and two 64x64 log halves"
if {[array size table] != 8 || [array size snoop] != 2 || [array size log] != 2} {
  puts "FAIL macro roles incomplete, $failures failures"
  exit 1
}

set loose {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
}
expect {[llength $loose] == 0} "every macro is fixed ([llength $loose] not: $loose)"

# Request-table copies: halves back to back, address half R0 on the left
# and attribute half MY on the right, along the north edge.
foreach copy {0 1 2 3} {
  lassign [box $table($copy,address)] ax0 ay0 ax1 ay1
  lassign [box $table($copy,attribute)] bx0 by0 bx1 by1
  expect {[$table($copy,address) getOrient] eq "R0" && [$table($copy,attribute) getOrient] eq "MY"} \
    "copy $copy halves are R0 and MY"
  expect {abs($ax1 - $bx0) < 0.01 && abs($ay0 - $by0) < 0.01} "copy $copy halves are back to back"
  expect {abs($ay1 - $core_uy) < 0.3 && abs($by1 - $core_uy) < 0.3} "copy $copy is on the north edge"
  set copy_span($copy) [list $ax0 $bx1]
}
foreach copy {0 1 2} {
  set next [expr {$copy + 1}]
  expect {[lindex $copy_span($copy) 1] < [lindex $copy_span($next) 0]} "copy $copy is west of copy $next"
}

# Snoop copies: the RSP in copy beside copy 0, the DAT in copy beside copy 2,
# each with its pins into the channel that it shares with the copy.
lassign [box $snoop(0)] sx0 sy0 sx1 sy1
expect {[$snoop(0) getOrient] eq "MY" && $sx1 <= [lindex $copy_span(0) 0] && abs($sy1 - $core_uy) < 0.3} \
  "RSP in snoop copy faces east, beside copy 0"
lassign [box $snoop(1)] sx0 sy0 sx1 sy1
expect {[$snoop(1) getOrient] eq "R0" && $sx0 >= [lindex $copy_span(2) 1] && $sx1 <= [lindex $copy_span(3) 0]
  && abs($sy1 - $core_uy) < 0.3} "DAT in snoop copy faces west, beside copy 2"

# Log column: both halves face west at the north-east corner, and the row
# ends west of it.
lassign [box $log(low)] lx0 ly0 lx1 ly1
lassign [box $log(high)] hx0 hy0 hx1 hy1
expect {[$log(low) getOrient] eq "R0" && [$log(high) getOrient] eq "R0"} "log halves face west"
expect {abs($lx1 - $core_ux) < 0.3 && abs($ly1 - $core_uy) < 0.3 && abs($hx0 - $lx0) < 0.01 && abs($hy1 - $ly0) < 0.3} \
  "log halves stand in the north-east corner"
set row_east [lindex $copy_span(3) 1]
expect {$row_east + 10.0 <= $lx0} "macro row ends at least 10 um west of the log column"

# KEEP-OUTS
# Each pin edge looks into a channel at least 10 um wide, free of other
# macros, with a soft blockage over it, and no standard cell sits within
# 1 um of a macro.
set narrow {}
set open {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set west_pins [expr {[$inst getOrient] eq "R0"}]
  set cx0 [expr {$west_pins ? $x0 - 10.0 : $x1}]
  set cx1 [expr {$west_pins ? $x0 : $x1 + 10.0}]
  set clear [expr {$cx0 >= $core_lx - 0.01 && $cx1 <= $core_ux + 0.01}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$ox0 < $cx1 - 0.01 && $ox1 > $cx0 + 0.01 && $oy0 < $y1 - 0.01 && $oy1 > $y0 + 0.01} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend narrow [$inst getName]
  }

  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set b [$blockage getBBox]
    if {[um [$b xMin]] <= $cx0 + 2.0 && [um [$b xMax]] >= $cx1 - 2.0 && [um [$b yMin]] < $y0 && [um [$b yMax]] >= $y1 - 0.3} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open [$inst getName]
  }
}
expect {[llength $narrow] == 0} "every pin edge faces a channel of 10 um or more ([llength $narrow] not: $narrow)"
expect {[llength $open] == 0} "every channel and its mouth have a soft blockage ([llength $open] not: $open)"

set crowded 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  lassign [box $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box $macro] mx0 my0 mx1 my1
    if {$x0 < $mx1 + 0.99 && $x1 > $mx0 - 0.99 && $y0 < $my1 + 0.99 && $y1 > $my0 - 0.99} {
      incr crowded
      if {$crowded <= 5} {
        puts "     [$inst getName] lies within 1 um of [$macro getName]"
      }
    }
  }
}
expect {$crowded == 0} "no standard cell within 1 um of a macro ($crowded found)"

# PINS
# Taps on the south edge in the order of the interface, each its valid and
# then its flit from bit 0 up. The stream, interrupt, AHB-Lite and fabric
# clock and reset on the east edge, scan on the west edge.
proc pin_x {bterm} {
  set b [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([um [$b xMin]] + [um [$b xMax]]) / 2}]
}

proc pin_side {bterm} {
  global die_lx die_ly die_ux die_uy
  set b [[lindex [$bterm getBPins] 0] getBBox]
  if {abs([um [$b yMin]] - $die_ly) < 0.01} { return south }
  if {abs([um [$b xMax]] - $die_ux) < 0.01} { return east }
  if {abs([um [$b xMin]] - $die_lx) < 0.01} { return west }
  if {abs([um [$b yMax]] - $die_uy) < 0.01} { return north }
  return none
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(tap_|hn_clk$|hn_rst_n$)} $name]} {
    set side south
  } elseif {[regexp {^(ras_|irq$|ahb_|cfg_clk$|cfg_rst_n$)} $name]} {
    set side east
  } elseif {[regexp {^scan_} $name]} {
    set side west
  } else {
    set side unknown
  }
  if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne $side} {
    lappend misplaced $name
  }
}
expect {[llength $misplaced] == 0} "every port on its edge ([llength $misplaced] off: [lrange $misplaced 0 4])"

set taps {req_in 128 snp_out 96 rsp_in 64 rsp_out 64 dat_in 80 dat_out 80}
set previous_end $core_lx
foreach {tap width} $taps {
  set xs [list [pin_x [$block findBTerm tap_${tap}_valid]]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend xs [pin_x [$block findBTerm "tap_${tap}_flit\[$bit\]"]]
  }
  expect {$xs eq [lsort -real -increasing $xs]} "tap $tap runs west to east, valid first then flit bit 0 up"
  set range($tap) [list [lindex $xs 0] [lindex $xs end]]
  expect {[lindex $xs 0] > $previous_end} "tap $tap lies east of the tap before it"
  set previous_end [lindex $xs end]
  puts "     tap $tap spans x [format %.2f [lindex $xs 0]] to [format %.2f [lindex $xs end]] um"
}

expect {[lindex $range(req_in) 0] < $core_lx + 5.0} "REQ in starts at the west end"
expect {[lindex $range(req_in) 1] + 5.0 > [lindex $range(snp_out) 0]} "SNP out is packed beside REQ in"
foreach {tap copy} {rsp_in 0 rsp_out 1 dat_in 2 dat_out 3} {
  expect {[lindex $range($tap) 0] >= [lindex $copy_span($copy) 0] && [lindex $range($tap) 1] <= [lindex $copy_span($copy) 1]} \
    "tap $tap lies under request-table copy $copy"
}
set spacing {}
foreach {west east} {rsp_in rsp_out rsp_out dat_in dat_in dat_out} {
  lappend spacing [format %.1f [expr {([lindex $range($east) 0] + [lindex $range($east) 1] - [lindex $range($west) 0] - [lindex $range($west) 1]) / 2}]]
}
expect {[tcl::mathfunc::min {*}$spacing] >= 25.0} "lookup taps at least 25 um apart (centres $spacing um)"

set clock_x [pin_x [$block findBTerm hn_clk]]
set middle [expr {($die_lx + $die_ux) / 2}]
expect {$clock_x > [lindex $range(rsp_out) 1] && $clock_x < [lindex $range(dat_in) 0]} "hn_clk enters between RSP out and DAT in"
expect {abs($clock_x - $middle) < 0.1 * ($die_ux - $die_lx)} "hn_clk is near the middle of the south edge"

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry the supply mesh.
set config_text [read [open $config]]
expect {[regexp -line {^export MAX_ROUTING_LAYER = M7$} $config_text]} "flow routes signals up to M7"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      if {[[$b getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
expect {[llength $high_pins] == 0} "no signal pin above M7"
foreach name {VDD VSS} {
  set layers {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach b [$swire getWires] {
        if {![$b isVia]} {
          dict set layers [[$b getTechLayer] getName] 1
        }
      }
    }
  }
  expect {[dict exists $layers M8] && [dict exists $layers M9] && [dict exists $layers M7]} \
    "$name grid reaches M7, M8 and M9 ([lsort [dict keys $layers]])"
}

# SUPPLIES
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
expect {[llength $unpowered] == 0} "every supply pin on a supply net ([llength $unpowered] not: [lrange $unpowered 0 2])"

# MACRO LEGALITY
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  foreach other $macro_boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps $name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
expect {[llength $illegal] == 0} "every macro inside the core, on grid, overlapping none ([llength $illegal] not: [lrange $illegal 0 2])"

# SCAN FLOPS
# Every flop is a scan flop with SE reached from scan_en through buffers
# only, except the eight flops of the four reset synchronizers.
proc from_port {net port} {
  for {set depth 0} {$depth < 12} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set scan_flops 0
set plain {}
set synchronizer_flops 0
set loose_enable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    set shift_in [[$inst findITerm SI] getNet]
    if {$enable eq "NULL" || $shift_in eq "NULL" || ![from_port $enable scan_en]} {
      lappend loose_enable [$inst getName]
    }
  } elseif {[regexp {^DFFASRHQN} $master]} {
    incr synchronizer_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
expect {[llength $plain] == 0} "every flop is a scan flop ([llength $plain] plain: [lrange $plain 0 2])"
expect {$scan_flops > 0 && [llength $loose_enable] == 0} \
  "$scan_flops scan flops with SE from scan_en and SI driven ([llength $loose_enable] not: [lrange $loose_enable 0 2])"
expect {$synchronizer_flops == 8} "eight reset synchronizer flops stay out of scan ($synchronizer_flops found)"

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $placed_odb"
  exit 1
}
puts "check_floorplan: all checks passed on $placed_odb"
