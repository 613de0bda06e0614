foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# MODEL CONDITIONS
# write_timing_model sets port delays, loads and derates aside and counts no
# uncertainty, so the reference does the same. Each port then starts or ends
# its paths at the edge of its own clock.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load 0 [all_outputs]
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}

set ports {}
set list [open $::env(VIEWS_PORTS)]
while {[gets $list line] >= 0} {
  lassign $line port clock_port
  set clock [dict get $clock_of $clock_port]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  lappend ports $port $clock
}
close $list

# SLACKS
set out [open $::env(VIEWS_REFERENCE) w]
foreach {port clock} $ports {
  set object [get_ports $port]
  set row [list $port [get_property $clock period]]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend row [get_property $object $property]
  }
  puts $out [join $row "\t"]
}
close $out
