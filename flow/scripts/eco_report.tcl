source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
set start [clock seconds]
eco_load 5_route.odb

# EXTRACTED PARASITICS
# A check of the stage's result only. It writes no database.
eco_extract $::env(RESULTS_DIR)/5_6_eco_after.spef
eco_constrain
eco_figures "after the ECO"
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -violators
eco_session_end $start
