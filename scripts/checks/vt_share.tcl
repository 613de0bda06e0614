read_db $env(CHECK_ODB)

# Logic cells are every standard cell that has signal pins. Fill, decap,
# taps and other physical-only masters are counted apart, and so are macros.
set logic 0
set slvt 0
set flavours {}
set excluded {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {[$master isBlock]} {
    dict incr excluded macro
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {[string match FILLER* $name] || $type eq "CORE_SPACER"} {
    dict incr excluded fill
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr excluded tap
  } elseif {!$signals || $type eq "CORE_ANTENNACELL" || [string match ENDCAP* $type]} {
    dict incr excluded physical_only
  } elseif {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavour]} {
    error "$name ([$inst getName]) is no standard cell of the kit"
  } else {
    incr logic
    dict incr flavours $flavour
    if {$flavour eq "SL"} { incr slvt }
  }
}

puts "FIGURE logic_cells $logic"
puts "FIGURE slvt_cells $slvt"
foreach flavour {L SL R SRAM} {
  puts "FIGURE cells_$flavour [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]"
}
foreach kind {fill decap tap physical_only macro} {
  puts "FIGURE excluded_$kind [expr {[dict exists $excluded $kind] ? [dict get $excluded $kind] : 0}]"
}
puts "FIGURE done 1"
