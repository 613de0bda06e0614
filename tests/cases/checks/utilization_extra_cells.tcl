read_db $env(GOOD_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
# A synthesized netlist has no core: the floorplan's is read instead.
if {[info exists env(CORE_ODB)]} {
  set core_db [odb::dbDatabase_create]
  odb::read_db $core_db $env(CORE_ODB)
  set core [[[$core_db getChip] getBlock] getCoreArea]
} else {
  set core [$block getCoreArea]
}
set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_um2 [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

# Unplaced buffers worth five points of the core.
set count [expr {int(ceil(0.05 * $core_um2 / $cell_um2))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master "extra_buffer_$index"
}
puts "$count buffers added"
write_db $env(BAD_ODB)
