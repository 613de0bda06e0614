# LIBRARIES OF ONE CORNER
# One corner is loaded per session, because OpenSTA mixes the clock
# latencies of several loaded corners, and each session reads the project's
# SDC of its mode again, so that every port budget refers to the mean clock
# arrival of this database at this corner, as sign-off does.
set platform $::env(PLATFORM_DIR)
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set process [dict get {slow SS typical TT fast FF} $corner]
set copies $::env(ECO_TIMING_DIR)/lib
file mkdir $copies

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# The clock gates' hold and setup arcs carry a condition on ENA and SE, and
# OpenSTA then passes no clock edge through a gate whose ENA or SE is held,
# as SE is in shift mode. The session reads a copy without the condition.
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours [dict get {L LVT SL SLVT R RVT} $flavour] 1
  }
}
foreach tag [dict keys $flavours] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${process}_nldm_2*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $tag $process library, found [llength $files]"
    }
    set file [lindex $files 0]
    if {$group eq "SEQ"} {
      set input [open $file]
      set text [read $input]
      close $input
      set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      if {$count == 0} {
        error "no conditional clock gate arc in $file"
      }
      set file $copies/[file tail $file]
      set output [open $file w]
      puts -nonewline $output $text
      close $output
    }
    read_liberty $file
  }
}
foreach lib [glob $platform/lib/NLDM/fakeregfile_*.lib] {
  read_liberty $lib
}

# PARASITICS AND CONSTRAINTS
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# FIGURES
# Tap inputs are the flit header ports, whose budgets refer to the mean
# arrival.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return [list - -]
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] [get_full_name [get_property $end endpoint]]]
}

set label "$mode $process"
set taps [get_ports tap_*]
foreach {name side from} [list setup max {} hold min {} tap_setup max $taps tap_hold min $taps] {
  set options [expr {[llength $from] ? [list -from $from] : {}}]
  lassign [worst $side {*}$options] slack endpoint
  puts "FIGURE ${name}_ps $slack"
  puts "FIGURE ${name}_endpoint $endpoint"
  utl::info FLW 120 [format "%s: %s %s ps at %s" $label $name $slack $endpoint]
}
puts "FIGURE tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "FIGURE hold_under_6ps [llength [find_timing_paths -path_delay min -slack_max 6 -group_path_count 100000 -endpoint_path_count 1]]"
puts "FIGURE done 1"
