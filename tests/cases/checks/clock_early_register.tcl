read_db $env(GOOD_ODB)
set block [ord::get_db_block]
set root [[$block findBTerm hn_clk] getNet]

# One register leaves its leaf for the port net, far ahead of the others.
set moved ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_datapath.* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $root
  set moved [$inst getName]
  break
}
if {$moved eq ""} { error "no hn_clk register found" }
puts "moved [$inst getName] onto [$root getName]"
write_db $env(BAD_ODB)
