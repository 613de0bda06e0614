# DESIGN RULES
# The stitch and write-mask nets that the clock-tree stage left over the
# slew limit get buffers here.
log_cmd repair_design -verbose
eco_figures "after the design repair"

# SETUP
# Vt swaps first and sizing for what they leave. The global router is open
# here and routes the nets of every swapped cell again, so the swaps for the
# routed database itself come from eco.tcl. Buffering would need global
# routes of every net.
set setup_args [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose]
log_cmd repair_timing {*}$setup_args -sequence vt_swap
log_cmd repair_timing {*}$setup_args -sequence sizeup
eco_figures "after the setup repair"

# HOLD
# The margin lies above the block's goal by the difference between this
# session's view and sign-off's, and by what the new nets lose from their
# placement estimate to their extraction (flow/config.mk).
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# The hold repair can give up on a few endpoints (RSZ-0064). Each one still
# under the margin gets a buffer right in front of its pin.
set leftovers {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} {
    lappend leftovers [get_full_name $pin]
  }
}
set index 0
foreach name [lsort -unique $leftovers] {
  set pin [get_pins $name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set location [lmap coordinate [$inst getLocation] {expr {$coordinate / 1000.0}}]
  incr index
  # Without a buffer name and a net name insert_buffer crashes.
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin -location $location \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
}
utl::info FLW 67 "$index hold endpoints buffered after the hold repair"
eco_figures "after the hold repair"
