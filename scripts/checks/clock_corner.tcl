# LIBRARIES OF ONE CORNER
# Only one corner is loaded per session, because OpenSTA mixes the clock
# latencies of several loaded corners.
set platform $env(FLOW_HOME)/platforms/asap7
set corner $env(CHECK_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

read_db $env(CHECK_ODB)
set block [ord::get_db_block]

set flavours {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
foreach flavour [dict keys $flavours] {
  set tag [dict get {L LVT SL SLVT R RVT} $flavour]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${process}_nldm_2*.lib*]
    if {[llength $files] != 1} { error "expected one $group $tag $process library, found [llength $files]" }
    read_liberty [lindex $files 0]
  }
}

# The macros have a typical view only, which serves every corner.
foreach master [dict keys $macro_masters] {
  read_liberty $platform/lib/NLDM/$master.lib
}
puts "FIGURE flavours [lsort [dict keys $flavours]]"

# CONSTRAINTS
# Latencies are nominal: the SDC's OCV derates are removed after it is read.
read_sdc $env(CHECK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS
if {$env(CHECK_SPEF) ne ""} {
  read_spef $env(CHECK_SPEF)

  # Drivers without parasitics are allowed only where nothing is loaded,
  # such as unused input ports.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set loads [expr {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] - 1}]
    } else {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    }
    if {$loads > 0} { lappend loaded $name }
  }
  puts "FIGURE unannotated_drivers $unannotated"
  puts "FIGURE unannotated_loaded [llength $loaded]"
  puts "FIGURE unannotated_first [expr {[llength $loaded] ? [lindex $loaded 0] : {-}}]"
  puts "FIGURE parasitics SPEF"
} elseif {$env(CHECK_TRIAL) eq "1"} {
  # Trial only: wires are estimated from placement, with the clock on M5 as
  # the flow estimates it when the tree is built.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists env(CHECK_WRITE_SPEF)]} {
    estimate_parasitics -placement -spef_file $env(CHECK_WRITE_SPEF)
  } else {
    estimate_parasitics -placement
  }
  puts "FIGURE parasitics estimated"
} else {
  error "no SPEF given and no trial asked for"
}

# REGISTER LATENCIES
# Clock gates are no sinks, and the macros are reported apart.
set report [open $env(CHECK_REPORT) w]
puts $report "pin\tmaster\tlatency_ps"
set count 0
set unclocked 0
set sum 0.0
set latest ""
set earliest ""
foreach pin [all_registers -clock_pins -clock hn_clk] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[dict exists $macro_masters $master]} continue
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency] || abs($latency) > 1e6} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  puts $report "$name\t$master\t[format %.1f $latency]"
  if {$latest eq "" || $latency > [lindex $latest 1]} { set latest [list $name $latency] }
  if {$earliest eq "" || $latency < [lindex $earliest 1]} { set earliest [list $name $latency] }
  set sum [expr {$sum + $latency}]
  incr count
}
close $report
if {!$count} { error "no register is clocked by hn_clk" }
set mean [expr {$sum / $count}]

puts "FIGURE registers $count"
puts "FIGURE unclocked_registers $unclocked"
puts "FIGURE insertion_max_ps [format %.1f [lindex $latest 1]]"
puts "FIGURE insertion_min_ps [format %.1f [lindex $earliest 1]]"
puts "FIGURE insertion_mean_ps [format %.1f $mean]"
puts "FIGURE skew_ps [format %.1f [expr {[lindex $latest 1] - [lindex $earliest 1]}]]"
puts "FIGURE latest [lindex $latest 0]"
puts "FIGURE earliest [lindex $earliest 0]"

# MACRO CLOCK PINS
# Hung early on purpose; each is given with its lead on the registers' mean.
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {rclk wclk}} continue
    set pin [get_pins "[string map {\\ {}} [$inst getName]]/[$mterm getName]"]
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
      puts "MACRO [get_full_name $pin] unclocked"
      continue
    }
    puts [format "MACRO %s %.1f %.1f" [get_full_name $pin] $latency [expr {$mean - $latency}]]
    incr macro_pins
  }
}
puts "FIGURE macro_pins $macro_pins"
puts "FIGURE done 1"
