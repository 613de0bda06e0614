# SLOW CORNER
set platform $env(FLOW_HOME)/platforms/asap7
read_db $env(PATH_ODB)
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
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib*]
    if {[llength $files] != 1} { error "expected one $group $tag SS library, found [llength $files]" }
    read_liberty [lindex $files 0]
  }
}
foreach master [dict keys $macro_masters] {
  read_liberty $platform/lib/NLDM/$master.lib
}

# The SDC counts the port budgets from a register at the mean clock arrival.
set ::clock_tree_built 1
read_sdc $env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $env(PATH_SPEF)

# ENDPOINT GROUPS
# The registers whose next state the early DBID release qualifies, every
# register of the rule engine, and the whole block.
proc worst {label pins {delays {max min}}} {
  if {[llength $pins] == 0} {
    error "no endpoints for $label"
  }
  foreach delay $delays {
    set path ""
    foreach end [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1] {
      if {$path eq "" || [get_property $end slack] < $slack} {
        set path $end
        set slack [get_property $end slack]
      }
    }
    if {$path eq ""} {
      error "no $delay path to $label"
    }
    puts [format "FIGURE %s %s %.1f ps at %s" $label [dict get {max setup min hold} $delay] $slack \
      [get_full_name [get_property $path endpoint]]]
  }
}

set rule_vector {}
foreach pattern $env(PATH_REGISTERS) {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "no register matches $pattern"
  }
  foreach cell $cells {
    lappend rule_vector [get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
}
worst changed_registers $rule_vector
worst rule_engine [get_pins -quiet -of_objects [get_cells -quiet u_datapath.u_rule_engine.*] -filter "name == D"]
worst block [all_registers -data_pins] max
report_checks -path_delay max -to $rule_vector -format full_clock_expanded -digits 1
