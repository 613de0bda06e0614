# SCAN CHAIN STITCHING
# Runs on the placed database, before the clock tree is built. Every scan
# flop is put on one chain of its own clock domain: chains 0 to 6 take the
# hn_clk flops and chain 7 the cfg_clk flops. Each flop's clock leaf is the
# net on its clock pin, which is the clock port's net or one clock gate's
# output; the domain is the clock port that the leaf comes from.
#
# The hn_clk flops are cut into seven strips of equal count from west to
# east. Inside a chain the flops go leaf by leaf (leaves ordered by their
# mean height), and inside a leaf in bands of 5.4 um from south to north,
# west to east and back. SDFH has only QN, so each hop inverts. No chain
# ends on a synchronizer's first stage, which would leave that stage driving
# a port. The order is written to scan_chains.tsv in the results folder.

# The flow sources its hooks inside a procedure, so the names that this
# script's own procedures share are declared global.
global stitch_block stitch_db stitch_leaf stitch_x stitch_y
set stitch_block [ord::get_db_block]
set stitch_db [ord::get_db]

proc stitch_um {dbu} { return [ord::dbu_to_microns $dbu] }

# The clock port behind a clock net, traced back through clock gates.
proc stitch_domain {net} {
  for {set hops 0} {$hops < 8} {incr hops} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm CLK] getNet]
  }
  return ""
}

proc stitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([stitch_um [$box xMin]] + [stitch_um [$box xMax]]) / 2.0}] \
               [expr {([stitch_um [$box yMin]] + [stitch_um [$box yMax]]) / 2.0}]]
}

# Orders one chain's flops: leaf by leaf, then serpentine bands (lsort is
# stable, so the band sort keeps the x order inside each band).
proc stitch_order {flops} {
  global stitch_leaf stitch_x stitch_y
  set leaves {}
  foreach flop $flops { dict lappend leaves $stitch_leaf($flop) $flop }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach flop $members { set sum [expr {$sum + $stitch_y($flop)}] }
    lappend ranked [list [expr {$sum / [llength $members]}] $leaf]
  }
  set order {}
  foreach entry [lsort -real -index 0 $ranked] {
    set keyed {}
    foreach flop [dict get $leaves [lindex $entry 1]] {
      set band [expr {int(floor($stitch_y($flop) / 5.4))}]
      set x [expr {$band % 2 ? -$stitch_x($flop) : $stitch_x($flop)}]
      lappend keyed [list $band $x $flop]
    }
    foreach item [lsort -real -index 1 $keyed] { lappend sorted $item }
    foreach item [lsort -integer -index 0 $sorted] { lappend order [lindex $item 2] }
    unset sorted
  }
  # No chain may end on a synchronizer's first stage.
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match *first_stage* [[lindex $order $i] getName]]} break
  }
  if {$i != $last} {
    set keep [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $keep
  }
  return $order
}

# A buffer at a scan port, placed at the port and legalized later.
proc stitch_port_buffer {name master_name bterm} {
  global stitch_block stitch_db
  set master [$stitch_db findMaster $master_name]
  set inst [odb::dbInst_create $stitch_block $master $name]
  set box [$bterm getBBox]
  set core [$stitch_block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# FLOPS BY DOMAIN
array unset stitch_leaf
set by_domain [dict create hn_clk {} cfg_clk {}]
foreach inst [$stitch_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} { utl::error FLW 20 "[$inst getName] has no clock" }
  set domain [stitch_domain $leaf]
  if {![dict exists $by_domain $domain]} {
    utl::error FLW 21 "[$inst getName] is clocked from '$domain', which has no chain"
  }
  set stitch_leaf($inst) [$leaf getName]
  lassign [stitch_center $inst] stitch_x($inst) stitch_y($inst)
  dict lappend by_domain $domain $inst
}

# CHAINS
set chains {}
set hn_flops {}
foreach flop [dict get $by_domain hn_clk] { lappend hn_flops [list $stitch_x($flop) $flop] }
set hn_flops [lsort -real -index 0 $hn_flops]
set hn_count [llength $hn_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $hn_count / 7}]
  set next [expr {($chain + 1) * $hn_count / 7}]
  set members {}
  foreach item [lrange $hn_flops $first [expr {$next - 1}]] { lappend members [lindex $item 1] }
  lappend chains [stitch_order $members]
}
lappend chains [stitch_order [dict get $by_domain cfg_clk]]

# STITCHING
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "chain\tposition\tflop\tclock_leaf"
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} { utl::error FLW 22 "chain $chain is empty" }

  set in_port [$stitch_block findBTerm "scan_in\[$chain\]"]
  set out_port [$stitch_block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { utl::error FLW 23 "scan ports of chain $chain are missing" }

  # Input: port, buffer, first flop.
  set in_buffer [stitch_port_buffer "scan_in_buffer_$chain" BUFx2_ASAP7_75t_L $in_port]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $stitch_block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous

  set position 0
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $table "$chain\t$position\t[$flop getName]\t$stitch_leaf($flop)"
    incr position
  }

  # Output: the tie that held the port low gives way to a buffer from the
  # last flop.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      utl::error FLW 24 "scan_out\[$chain\] is driven by [$inst getName], not a tie"
    }
    odb::dbInst_destroy $inst
  }
  set out_buffer [stitch_port_buffer "scan_out_buffer_$chain" BUFx4_ASAP7_75t_L $out_port]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  utl::info FLW 25 "scan chain $chain: $position flops, ends on [[lindex $flops end] getName]"
}
close $table

# Flops whose SI still loops to their own QN were left out of every chain.
foreach inst [$stitch_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    utl::error FLW 26 "[$inst getName] is on no chain"
  }
}
global_connect
