read_db $env(GOOD_ODB)
set block [ord::get_db_block]
set port [$block findBTerm hn_clk]
set root [$port getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Ten buffers in series between the port and the tree add about 150 ps to
# every latency at the slow corner.
set loads [$root getITerms]
foreach iterm $loads { $iterm disconnect }
set box [$port getBBox]
set core [$block getCoreArea]
set previous $root
for {set index 0} {$index < 10} {incr index} {
  set buffer [odb::dbInst_create $block $master "late_root_buffer_$index"]
  $buffer setLocation [$box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "late_root_$index"]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
}
foreach iterm $loads { $iterm connect $previous }
puts "[llength $loads] pins moved behind 10 buffers"
write_db $env(BAD_ODB)
