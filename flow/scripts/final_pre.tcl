# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NET NAMES
# A net that bears the name of a cell makes the written netlist unreadable
# to Yosys (the macro clock's delay stages were named so), so such a net
# gets a suffix before the final database and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 90 "$renamed nets renamed apart from cells of the same name"
