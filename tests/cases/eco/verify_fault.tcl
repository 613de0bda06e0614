# Bad input for the ECO stage's verification of its route
# (flow/scripts/eco_verify.tcl): from a verified ECO database, one cell on
# a net that the stage routed again is moved one site onto its neighbour,
# so that its pins collide with the neighbour's. The verification must not
# pass the database: it must find the collision and ask for another
# attempt, or stop.
#   FAULT_FROM  results folder of a verified ECO stage
#   FAULT_TO    results folder of the bad copy
#   openroad -no_init -exit tests/cases/eco/verify_fault.tcl
set from $::env(FAULT_FROM)
set to $::env(FAULT_TO)
file delete -force $to
file mkdir $to
foreach name {5_route.odb 5_3_fillcell.odb 5_5_eco_routed.tsv 5_5_eco_changed.txt} {
  if {![file exists $from/$name]} {
    puts "verify_fault: $from/$name is missing"
    exit 1
  }
}
foreach name {5_3_fillcell.odb 5_5_eco_routed.tsv 5_5_eco_changed.txt} {
  file copy $from/$name $to/$name
}
read_db $from/5_route.odb
set block [ord::get_db_block]

# The first net routed again because its pins changed, and on it the first
# standard cell that is not a tap, tie, filler or decap.
set file [open $from/5_5_eco_routed.tsv]
set lines [split [read $file] \n]
close $file
set moved ""
foreach line $lines {
  lassign [split $line \t] name reason
  set net [$block findNet $name]
  if {$net eq "NULL" || $reason eq "without wire"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAP|TIE|FILL|DECAP)} [$master getName]]} {
      continue
    }
    set moved $inst
    break
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  puts "verify_fault: no cell found on a net routed again"
  exit 1
}
set step [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - $step}] $y
puts "verify_fault: [$moved getName] ([[$moved getMaster] getName]) on [$net getName] moved by $step units"
write_db $to/5_route.odb
