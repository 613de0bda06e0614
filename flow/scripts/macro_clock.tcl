# MACRO CLOCK PINS ON THE REGISTER TREE
# Sourced after the tree is built and the cells are legalized, with the
# macro clock pins listed in ::macro_clock_pins (cts_pre.tcl).

source /opt/signoff/sdc.tcl
set post_block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slow-corner latency of a pin's rising clock edge, in seconds.
proc hn_latency {pin} {
  # Arrivals are brought up to date first, after any netlist change.
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times hn_clk slow]} { return "" }
  return [dict get $times hn_clk slow]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which only
# the built tree gives, so the SDC is read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(TXC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK PINS
# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the output net of one tree buffer of hn_clk with no clock gate on its
# path. The tree buffer is chosen so that the macro pins come about 50 ps
# ahead of the registers' mean latency at the slow corner; the estimate
# counts 0.2 ps for each micron of wire to the new buffer and 22 ps for the
# buffer. A macro pin hung straight on a distant tree net was 280 ps late,
# because of the wire to its large clock pin load.
lassign [::clock_arrival::measure hn_clk] name pins means
set register_mean [dict get $means slow]
set target [expr {$register_mean - 50e-12}]

# A tree buffer qualifies if only buffers stand between it and the hn_clk
# port.
proc ungated_hn_buffer {inst} {
  for {set hops 0} {$hops < 32} {incr hops} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "hn_clk"}] }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}

# The STA pin of an instance pin; odb names keep the backslashes that STA drops.
proc sta_pin {inst_name pin_name} {
  return [sta::find_pin "[string map {\\ {}} $inst_name]/$pin_name"]
}

set candidates {}
foreach inst [$post_block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated_hn_buffer $inst]} continue
  set output [sta_pin [$inst getName] Y]
  if {$output eq "NULL" || $output eq ""} continue
  set latency [hn_latency $output]
  if {$latency eq ""} continue
  lappend candidates [list $inst $latency]
}
if {![llength $candidates]} { utl::error FLW 32 "no hn_clk tree buffer found" }

# The tree buffer whose estimate comes nearest the aim, with 0.2 ps more
# for each micron as a tie-break toward short wires.
proc pick_source {candidates aim x y} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate buffer latency
    set box [$buffer getBBox]
    set distance [expr {abs([ord::dbu_to_microns [$box xMin]] - $x) + abs([ord::dbu_to_microns [$box yMin]] - $y)}]
    set estimate [expr {$latency + (0.2 * $distance + 22.0) * 1e-12}]
    set score [expr {abs($estimate - $aim) * 1e12 + 0.2 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $buffer $latency $distance] }
  }
  return [lrange $best 1 end]
}

set clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macros {}
foreach entry $::macro_clock_pins { dict lappend macros [lindex $entry 0] [lindex $entry 1] }
set index 0
dict for {macro pin_names} $macros {
  set inst [$post_block findInst $macro]
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set macro_box [$inst getBBox]
  # The buffer stands in the channel just outside the pin edge.
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [$clock_master getWidth] - 200}]
  } else {
    set x [expr {[$macro_box xMax] + 200}]
  }
  set y [$pin_box yMin]
  set buffer [odb::dbInst_create $post_block $clock_master "macro_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $post_block "macro_clock_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $macro_net }
  lassign [pick_source $candidates $target [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] source latency distance
  [$buffer findITerm A] connect [[$source findITerm Y] getNet]
  set source_of($macro) [list $buffer $x $y]
  incr index
}
global_connect
estimate_parasitics -placement

# Up to three corrections: where a macro is more than 10 ps off the aim, its
# buffer moves to the source whose latency, plus the wire and buffer delay
# just measured (0.2 ps a micron more or less for a nearer or farther
# source), comes nearest.
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  dict for {macro pin_names} $macros {
    lassign $source_of($macro) buffer x y
    set measured [hn_latency [sta_pin $macro [lindex $pin_names 0]]]
    if {$measured eq ""} { utl::error FLW 36 "$macro has no hn_clk latency" }
    if {abs($measured - $target) <= 10e-12} continue
    set source [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set box [$source getBBox]
    set old_distance [expr {abs([ord::dbu_to_microns [$box xMin]] - [ord::dbu_to_microns $x]) + abs([ord::dbu_to_microns [$box yMin]] - [ord::dbu_to_microns $y])}]
    set offset [expr {$measured - [hn_latency [sta_pin [$source getName] Y]] - 0.2e-12 * $old_distance}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate other latency
      set box [$other getBBox]
      set distance [expr {abs([ord::dbu_to_microns [$box xMin]] - [ord::dbu_to_microns $x]) + abs([ord::dbu_to_microns [$box yMin]] - [ord::dbu_to_microns $y])}]
      set score [expr {abs($latency + $offset + 0.2e-12 * $distance - $target) * 1e12 + 0.2 * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $other] }
    }
    set other [lindex $best 1]
    if {$other eq $source} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$other findITerm Y] getNet]
    incr moved
  }
  estimate_parasitics -placement
  if {!$moved} break
}

# BUFFER SIZE
# The sources' latencies come in steps, so a macro can stay 30 ps off the
# aim after the corrections. Where it is more than 8 ps off, its buffer is
# stepped to smaller sizes (later) or larger ones (earlier) while that
# brings the pins nearer the aim. Each step costs a full timing update.
set sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc size_toward {buffer pin target sizes} {
  set latency [hn_latency $pin]
  set error [expr {abs($latency - $target)}]
  if {$error <= 8e-12} return
  set step [expr {$latency < $target ? -1 : 1}]
  set index [lsearch $sizes [[$buffer getMaster] getName]]
  set best $index
  for {set index [expr {$index + $step}]} {$index >= 0 && $index < [llength $sizes]} {incr index $step} {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
    set next [expr {abs([hn_latency $pin] - $target)}]
    if {$next >= $error} break
    set error $next
    set best $index
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $best]]
}

dict for {macro pin_names} $macros {
  size_toward [lindex $source_of($macro) 0] [sta_pin $macro [lindex $pin_names 0]] $target $sizes
}

# DELAY STAGES
# The tree's levels lie about 80 ps apart, and where no source falls near
# the aim even the smallest buffer leaves a macro early. Such a macro gets a
# BUFx4f in series ahead of its buffer, up to two, and its buffer is sized
# again.
dict for {macro pin_names} $macros {
  lassign $source_of($macro) buffer x y
  set pin [sta_pin $macro [lindex $pin_names 0]]
  for {set stage 0} {$stage < 2 && $target - [hn_latency $pin] > 12e-12} {incr stage} {
    set delay [odb::dbInst_create $post_block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "macro_clock_delay_${index}"]
    set delay_net [odb::dbNet_create $post_block "macro_clock_delay_net_${index}"]
    $delay_net setSigType CLOCK
    incr index
    $delay setLocation [expr {$x + ($x < [[[$post_block findInst $macro] getBBox] xMin] ? -1 : 1) * ($stage + 1) * 1000}] $y
    $delay setPlacementStatus PLACED
    set source_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $source_net
    [$delay findITerm Y] connect $delay_net
    [$buffer findITerm A] connect $delay_net
    global_connect
    estimate_parasitics -placement
    size_toward $buffer $pin $target $sizes
  }
}

lassign [::clock_arrival::measure hn_clk] name pins means
set register_mean [dict get $means slow]
foreach entry $::macro_clock_pins {
  lassign $entry macro pin_name
  set latency [hn_latency [sta_pin $macro $pin_name]]
  if {$latency eq ""} { utl::error FLW 35 "$macro/$pin_name has no hn_clk latency" }
  set buffer [[[[$post_block findInst $macro] findITerm $pin_name] getNet] getFirstOutput]
  utl::info FLW 34 [format "%s/%s: %.1f ps at the slow corner, %.1f ps ahead of the registers' mean (%s)" \
    $macro $pin_name [expr {$latency * 1e12}] [expr {($register_mean - $latency) * 1e12}] \
    [[[$buffer getInst] getMaster] getName]]
}

