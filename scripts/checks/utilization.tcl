read_db $env(CHECK_ODB)
set block [ord::get_db_block]

proc area_um2 {box} {
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# Standard cells, taps and macros over the core. Fill and decap are left
# out, and counted. The synthesized netlist has no core of its own, so its
# starting figure takes the floorplan's.
if {[info exists env(CHECK_CORE_ODB)] && $env(CHECK_CORE_ODB) ne ""} {
  set core_db [odb::dbDatabase_create]
  odb::read_db $core_db $env(CHECK_CORE_ODB)
  set core [area_um2 [[[$core_db getChip] getBlock] getCoreArea]]
} else {
  set core [area_um2 [$block getCoreArea]]
}
# Spares and their ties are standard cells too, and are also summed apart.
set named [split [string trim [expr {[info exists env(CHECK_SPARE_NAMES)] ? $env(CHECK_SPARE_NAMES) : ""}]] \n]
set spares_um2 0.0
set spares 0
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    set kind fill
  } else {
    set kind cells
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
  if {[string match spare_* [$inst getName]] || [$inst getName] in $named} {
    set spares_um2 [expr {$spares_um2 + $area}]
    incr spares
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

puts [format "FIGURE core_um2 %.1f" $core]
foreach kind {cells taps macros fill} {
  puts [format "FIGURE %s_um2 %.1f" $kind [dict get $areas $kind]]
  puts "FIGURE ${kind}_count [dict get $counts $kind]"
}
puts [format "FIGURE spares_um2 %.2f" $spares_um2]
puts "FIGURE spares_count $spares"
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * $used / $core}]]
puts "FIGURE done 1"
