# The mode's constraints count the port budgets from the registers' mean
# clock arrival, which a helper of the sign-off installation computes. The
# hand-off copy is written out flat, with those arrivals as numbers, so that
# it reads without that installation.
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT_SDC)
