read_db $env(CHECK_ODB)

# Fill, decap, taps and any master without signal pins carry no logic and
# are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    set type [$master getType]
    if {!$signals || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(CHECK_NETLIST)
puts "netlist written without [llength $physical] physical-only masters"
