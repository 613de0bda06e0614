# One corner a session, since with several loaded the fast model takes the
# slow clock-to-output.
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model counts from the clock ports, so the source latency outside stays
# with the integrating level.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name gaillac_txc_$::env(VIEWS_CORNER) -cell_name gaillac_txc $::env(VIEWS_LIB)
