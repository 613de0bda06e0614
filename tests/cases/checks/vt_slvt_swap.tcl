read_db $env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  lappend logic $inst
}

# LVT cells take their SLVT twins until 45% of the logic cells are SLVT.
set aim [expr {int(0.45 * [llength $logic])}]
foreach inst $logic {
  if {$slvt >= $aim} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$db findMaster "[string range $name 0 end-1]SL"]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "$slvt of [llength $logic] logic cells are SLVT"
write_db $env(BAD_ODB)
