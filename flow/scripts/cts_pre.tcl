# BEFORE THE CLOCK TREE
# Hook sourced by the flow's clock tree step, inside a procedure: what the
# step after the tree needs is kept in '::' variables.

# Scan chains are stitched on the placed database.
source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN NET REPAIR
# The chains add a load and a wire to every flop output, and the scan enable
# reaches every flop. Their slew is repaired before the tree, and the new
# buffers are legalized with the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper

# MACRO CLOCK PINS
# The tree builder would put the twelve macros on a tree of their own. Their
# clock pins are taken off hn_clk here and hung on the register tree after
# it is built (cts_post.tcl), at a point about 50 ps ahead of the registers.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "hn_clk"} {
      utl::error FLW 30 "[$inst getName]/$pin is not on hn_clk"
    }
    $iterm disconnect
    lappend ::macro_clock_pins [list [$inst getName] $pin]
  }
}
utl::info FLW 31 "[llength $::macro_clock_pins] macro clock pins taken off hn_clk"

# CLOCK WIRES
# The tree is estimated on M5, where it is routed, instead of the platform's
# average clock wire.
set_wire_rc -clock -layer M5
