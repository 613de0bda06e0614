# The router's own checker, run in a session of its own on a written
# database, over windows around the violations that a routing session
# reported. Each window's findings go to a report of its own.
#   DRC_ODB      database to check
#   DRC_WINDOWS  file with one window a line: x1 y1 x2 y2, in microns
#   DRC_OUT      folder for window_N.rpt
foreach name {DRC_ODB DRC_WINDOWS DRC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "drc_windows: $name is not set"
    exit 1
  }
}
read_db $::env(DRC_ODB)
set units [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $::env(DRC_WINDOWS)]
set index 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    puts stderr "drc_windows: bad window '$line'"
    exit 1
  }
  set box {}
  foreach value $line {
    lappend box [expr {round($value * $units)}]
  }
  drt::check_drc -box $box -output_file $::env(DRC_OUT)/window_$index.rpt
  if {![file exists $::env(DRC_OUT)/window_$index.rpt]} {
    puts stderr "drc_windows: no report for window $index"
    exit 1
  }
  incr index
}
close $file
puts "drc_windows: $index windows checked"
