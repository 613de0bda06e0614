# TAP CAPTURE REGISTERS NEAR THE MEAN
# Sourced after macro_clock.tcl, whose procedures it uses. The tap inputs'
# budgets count from the registers' mean clock arrival, so a capture
# register on a late leaf needs that much more hold delay on its input.
# Each capture register whose clock comes more than 5 ps after the mean at
# the slow corner moves to the nearest ungated leaf whose registers are
# clocked between 15 ps before the mean and the mean, within 20 um. A leaf
# takes at most six moved registers, so that its own arrival stays where it
# was measured. Every offset is measured before the first move, since each
# move of a clock pin makes the timer propagate the whole design again.

lassign [::clock_arrival::measure hn_clk] name pins means
set port_mean [dict get $means slow]

# Registers behind the tap inputs, through buffers only
proc tap_capture_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match tap_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          dict set registers [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $registers]
}

proc clock_offset {inst mean} {
  set latency [hn_latency [sta_pin [$inst getName] CLK]]
  if {$latency eq ""} { return "" }
  return [expr {($latency - $mean) * 1e12}]
}

proc offset_range {registers mean} {
  set offsets {}
  foreach inst $registers {
    set offset [clock_offset $inst $mean]
    if {$offset ne ""} { lappend offsets $offset }
  }
  set offsets [lsort -real $offsets]
  return [format "%d registers, %.1f to %.1f ps" [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
}

set capture [tap_capture_registers $post_block]
if {![llength $capture]} { utl::error FLW 37 "no tap capture register found" }
utl::info FLW 38 "tap capture registers before: [offset_range $capture $port_mean] from the mean"

# Leaves and the offset of their registers
set leaves {}
foreach inst [$post_block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![ungated_hn_buffer $inst]} continue
  set sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set offset [clock_offset [$iterm getInst] $port_mean]
    if {$offset eq ""} continue
    set sum [expr {$sum + $offset}]
    incr count
    if {$count == 4} break
  }
  if {$count} { lappend leaves [list $inst [expr {$sum / $count}]] }
}

set late {}
foreach inst $capture {
  set offset [clock_offset $inst $port_mean]
  if {$offset ne "" && $offset > 5.0} { lappend late $inst }
}

set moved 0
foreach inst $late {
  set clock_iterm [$inst findITerm CLK]
  set driver [[$clock_iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![ungated_hn_buffer [$driver getInst]]} continue
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer leaf_offset
    if {$leaf_offset < -15.0 || $leaf_offset > 0.0} continue
    if {[info exists taken($buffer)] && $taken($buffer) >= 6} continue
    lassign [$buffer getLocation] bx by
    set distance [ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $buffer] }
  }
  if {$best eq "" || [lindex $best 0] > 20.0} continue
  set buffer [lindex $best 1]
  $clock_iterm disconnect
  $clock_iterm connect [[$buffer findITerm Y] getNet]
  incr taken($buffer)
  incr moved
}
estimate_parasitics -placement
lassign [::clock_arrival::measure hn_clk] name pins means
set port_mean [dict get $means slow]
utl::info FLW 39 "$moved tap capture registers moved to earlier leaves"
utl::info FLW 41 "tap capture registers after: [offset_range $capture $port_mean] from the mean"
