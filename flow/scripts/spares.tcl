# SPARE CELLS
# Sourced by the placement step's hook inside a procedure, so the names that
# the procedures below share are global.
global spare_block spare_db spare_core spare_keepouts spare_taken spare_index
global spare_hn_clock spare_cfg_clock spare_scan_flops spare_record spare_fixed
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_core [$spare_block getCoreArea]

proc spare_um {dbu} { return [ord::dbu_to_microns $dbu] }
proc spare_dbu {um} { return [ord::microns_to_dbu $um] }

# The next free number of a name's stem.
proc spare_next {stem} {
  global spare_index
  dict incr spare_index $stem
  return [expr {[dict get $spare_index $stem] - 1}]
}

# A register's name without escapes and without the cell suffix that
# synthesis appends ($_DFF_P_ and so on).
proc spare_register_name {inst} {
  return [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0}] \
               [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]]
}

# Mean and standard deviation of the cells' centres, in um.
proc spare_statistics {insts} {
  if {![llength $insts]} { utl::error FLW 42 "no cells to place spares by" }
  set sum_x 0.0
  set sum_y 0.0
  set square_x 0.0
  set square_y 0.0
  foreach inst $insts {
    lassign [spare_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set square_x [expr {$square_x + $x * $x}]
    set square_y [expr {$square_y + $y * $y}]
  }
  set count [llength $insts]
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  return [list $mean_x $mean_y \
            [expr {sqrt(max(0.0, $square_x / $count - $mean_x * $mean_x))}] \
            [expr {sqrt(max(0.0, $square_y / $count - $mean_y * $mean_y))}]]
}

proc spare_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]}]
}

# The logic that feeds the registers' D pins, up to the given number of
# levels, stopping at registers, macros and ports.
proc spare_fanin {registers levels} {
  set seen [dict create]
  set nets {}
  foreach register $registers { lappend nets [[$register findITerm D] getNet] }
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[spare_is_register $inst] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return [dict values $seen]
}

proc spare_registers_matching {pattern} {
  global spare_block
  set found {}
  foreach inst [$spare_block getInsts] {
    if {[spare_is_register $inst] && [string match $pattern [spare_register_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# A point where a group of spares can stand: inside the core, clear of the
# macros, their halos and the channel blockages, and clear of the groups
# placed before it.
proc spare_is_free {x y clearance} {
  global spare_core spare_keepouts spare_taken
  if {$x < [spare_um [$spare_core xMin]] + 2.0 || $x > [spare_um [$spare_core xMax]] - 2.0
      || $y < [spare_um [$spare_core yMin]] + 1.0 || $y > [spare_um [$spare_core yMax]] - 1.0} {
    return 0
  }
  foreach box $spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  foreach point $spare_taken {
    lassign $point taken_x taken_y
    if {abs($x - $taken_x) < $clearance && abs($y - $taken_y) < $clearance} { return 0 }
  }
  return 1
}

# Lattice points along a region's segment, nearest first, where the distance
# to the segment is scaled by the region's spread so that the groups follow
# its shape. A region given as one point has a segment of no length.
proc spare_lattice {start_x start_y end_x end_y spread_x spread_y pitch count} {
  set scale_x [expr {max($spread_x, $pitch)}]
  set scale_y [expr {max($spread_y, $pitch)}]
  set along_x [expr {$end_x - $start_x}]
  set along_y [expr {$end_y - $start_y}]
  set length_squared [expr {$along_x ** 2 + $along_y ** 2}]
  set reach [expr {int(ceil(sqrt($count) * 2)) + 2}]
  set first_i [expr {int(floor(min(0.0, $along_x) / $pitch)) - $reach}]
  set last_i [expr {int(ceil(max(0.0, $along_x) / $pitch)) + $reach}]
  set first_j [expr {int(floor(min(0.0, $along_y) / $pitch)) - $reach}]
  set last_j [expr {int(ceil(max(0.0, $along_y) / $pitch)) + $reach}]
  set candidates {}
  for {set i $first_i} {$i <= $last_i} {incr i} {
    for {set j $first_j} {$j <= $last_j} {incr j} {
      set dx [expr {$i * $pitch}]
      set dy [expr {$j * $pitch}]
      set t 0.0
      if {$length_squared > 0.0} {
        set t [expr {($dx * $along_x + $dy * $along_y) / $length_squared}]
        # The band ends at the segment's end point and does not round it.
        if {$t > 1.0} continue
        set t [expr {max(0.0, $t)}]
      }
      set off_x [expr {$dx - $t * $along_x}]
      set off_y [expr {$dy - $t * $along_y}]
      lappend candidates [list [expr {($off_x / $scale_x) ** 2 + ($off_y / $scale_y) ** 2}] \
                            [expr {$start_x + $dx}] [expr {$start_y + $dy}]]
    }
  }
  set points {}
  foreach candidate [lsort -real -index 0 $candidates] {
    if {[llength $points] == $count} break
    lassign $candidate distance x y
    if {[spare_is_free $x $y [expr {$pitch / 2.0}]]} { lappend points [list $x $y] }
  }
  if {[llength $points] < $count} {
    utl::error FLW 43 "only [llength $points] of $count places for spare groups from ($start_x, $start_y) to ($end_x, $end_y)"
  }
  return $points
}

proc spare_new_net {name} {
  global spare_block
  set net [odb::dbNet_create $spare_block $name]
  if {$net eq "NULL"} { utl::error FLW 44 "net $name exists already" }
  $net setSigType SIGNAL
  return $net
}

proc spare_new_inst {master_name name} {
  global spare_block spare_db
  set master [$spare_db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 45 "no master $master_name" }
  set inst [odb::dbInst_create $spare_block $master $name]
  if {$inst eq "NULL"} { utl::error FLW 46 "cell $name exists already" }
  return $inst
}

# One group: a tie cell with its spares beside it in two rows, the tie in
# the middle of the lower row. The flow's detailed placement legalizes them.
proc spare_place_group {members x y} {
  global spare_core spare_taken
  set rows [list {} {}]
  set widths {0.0 0.0}
  set index 0
  foreach inst $members {
    set row [expr {$index % 2}]
    set list [lindex $rows $row]
    if {$row == 0 && [llength $list] % 2} {
      set list [linsert $list 0 $inst]
    } else {
      lappend list $inst
    }
    lset rows $row $list
    lset widths $row [expr {[lindex $widths $row] + [spare_um [[$inst getMaster] getWidth]]}]
    incr index
  }
  set site [spare_um [[[lindex $members 0] getMaster] getHeight]]
  set x0 [spare_um [$spare_core xMin]]
  set y0 [spare_um [$spare_core yMin]]
  set row_y [expr {$y0 + floor(($y - $y0) / $site) * $site}]
  foreach row {0 1} {
    set left [expr {$x - [lindex $widths $row] / 2.0}]
    foreach inst [lindex $rows $row] {
      set snapped [expr {$x0 + round(($left - $x0) / 0.054) * 0.054}]
      $inst setLocation [spare_dbu $snapped] [spare_dbu [expr {$row_y + $row * $site}]]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [spare_um [[$inst getMaster] getWidth]]}]
    }
  }
  lappend spare_taken [list $x $y]
}

proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
  }
  return $pins
}

# Groups of at most eight tied inputs, one tie cell each
proc spare_chunks {cells} {
  global spare_db
  set chunks {}
  set chunk {}
  set inputs 0
  foreach cell $cells {
    lassign $cell master clock
    set pins [expr {$clock eq "-" ? [llength [spare_input_pins [$spare_db findMaster $master]]] : 1}]
    if {$inputs + $pins > 8} {
      lappend chunks $chunk
      set chunk {}
      set inputs 0
    }
    lappend chunk $cell
    incr inputs $pins
  }
  if {[llength $chunk]} { lappend chunks $chunk }
  return $chunks
}

# Kinds in turn
proc spare_interleave {cells} {
  set kinds [dict create]
  foreach cell $cells { dict lappend kinds [lindex $cell 0] $cell }
  set mixed {}
  while {[dict size $kinds]} {
    dict for {kind list} $kinds {
      lappend mixed [lindex $list 0]
      if {[llength $list] == 1} {
        dict unset kinds $kind
      } else {
        dict set kinds $kind [lrange $list 1 end]
      }
    }
  }
  return $mixed
}

# PLAN
set plan_file [file join [file dirname [info script]] .. spares.tsv]
set plan [open $plan_file]
gets $plan header
if {$header ne "region\tmaster\tcount\tclock\tname\tbeside"} {
  utl::error FLW 47 "$plan_file has the header '$header'"
}
set entries {}
while {[gets $plan line] >= 0} {
  if {$line eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 2]]
      || [lindex $fields 0] ni {collision ahb sync grid} || [lindex $fields 3] ni {- hn_clk cfg_clk}} {
    utl::error FLW 48 "cannot read '$line' in $plan_file"
  }
  lappend entries $fields
}
close $plan

# KEEP-OUTS
# Macros with 2 um around them, and the soft blockages over the channels.
set spare_keepouts {}
set spare_taken {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spare_keepouts [list [expr {[spare_um [$box xMin]] - 2.0}] [expr {[spare_um [$box yMin]] - 2.0}] \
                            [expr {[spare_um [$box xMax]] + 2.0}] [expr {[spare_um [$box yMax]] + 2.0}]]
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepouts [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# REGIONS
# Each region's point and spread come from the cells of its own unit. The
# pitch between groups sets the density, highest at the collision logic.
set spare_hn_clock [[$spare_block findBTerm hn_clk] getNet]
set spare_cfg_clock [[$spare_block findBTerm cfg_clk] getNet]

set collision {}
foreach name {u_datapath.u_rule_engine.rule_vector[0][0] u_datapath.u_rule_engine.rule_vector[3][8]
              u_datapath.u_rule_engine.rule_vector[3][9] u_datapath.u_rule_engine.rule_vector[3][11]} {
  set found [spare_registers_matching [string map {[ \\[ ] \\]} $name]]
  if {[llength $found] != 1} { utl::error FLW 49 "register $name found [llength $found] times" }
  lappend collision {*}$found
}
set collision_cells [concat $collision [spare_fanin $collision 4]]

set ahb_registers {}
foreach iterm [$spare_cfg_clock getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match u_cdc.* [$inst getName]]} {
    lappend ahb_registers $inst
  }
}
set read_data [spare_registers_matching ahb_hrdata*]
if {![llength $read_data]} { utl::error FLW 50 "no ahb_hrdata registers" }
set ahb_cells [concat $ahb_registers [spare_fanin $read_data 4]]

set sync_cells [spare_registers_matching u_cdc.u_static_sync.*]

# The collision groups stand in a band from the fan-in of the four
# registers to the registers themselves. A cluster at the fan-in alone left
# the last gates of the new chains far from the registers that they feed.
set regions [dict create \
  collision [list $collision_cells 3.0 $collision] \
  ahb [list $ahb_cells 4.0 {}] \
  sync [list $sync_cells 5.0 {}]]

# SCAN ENABLE BRANCHES
# A spare flop takes the scan enable net of the nearest scan flop.
set spare_scan_flops {}
foreach inst [$spare_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend spare_scan_flops [concat [spare_center $inst] [[$inst findITerm SE] getNet]]
  }
}

# GROUPS
# Cells of a region are taken kind after kind in turn, so that every group
# holds a mix, and a group closes at eight tied inputs. Named flops stand
# alone beside the registers that their plan entry gives.
set members [dict create]
set named {}
foreach entry $entries {
  lassign $entry region master count clock name beside
  if {$name ne "-"} {
    lappend named [list $region $master $clock $name $beside]
    continue
  }
  for {set n 0} {$n < $count} {incr n} {
    dict lappend members $region [list $master $clock]
  }
}

set spare_record [open $::env(RESULTS_DIR)/spares_placed.tsv w]
puts $spare_record "instance\tregion\tx\ty"
set spare_index [dict create]
set spare_fixed {}

# Builds one group, with its own tie cell, at a point in um.
proc spare_build {region cells x y} {
  global spare_hn_clock spare_cfg_clock spare_scan_flops spare_record spare_fixed
  set number [spare_next $region,tie]
  set tie [spare_new_inst TIELOx1_ASAP7_75t_L "spare_${region}_TIELOx1_$number"]
  set tie_net [spare_new_net "spare_${region}_tie_$number"]
  [$tie findITerm L] connect $tie_net
  lappend spare_fixed $tie
  set placed [list $tie]
  foreach cell $cells {
    lassign $cell master clock name
    if {$name eq ""} {
      set kind [regsub {_ASAP7_75t_.*} $master {}]
      set name "spare_${region}_${kind}_[spare_next $region,$kind]"
    }
    set inst [spare_new_inst $master $name]
    if {$clock eq "-"} {
      foreach pin [spare_input_pins [$inst getMaster]] { [$inst findITerm $pin] connect $tie_net }
      lappend spare_fixed $inst
    } else {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect [expr {$clock eq "cfg_clk" ? $spare_cfg_clock : $spare_hn_clock}]
      set best ""
      foreach flop $spare_scan_flops {
        lassign $flop flop_x flop_y enable
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set scan_enable $enable
        }
      }
      [$inst findITerm SE] connect $scan_enable
      set output [spare_new_net "spare_${region}_qn_[spare_next $region,qn]"]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
    }
    lappend placed $inst
  }
  spare_place_group $placed $x $y
  foreach inst $placed {
    lassign [spare_center $inst] inst_x inst_y
    puts $spare_record [format "%s\t%s\t%.3f\t%.3f" [$inst getName] $region $inst_x $inst_y]
  }
}

# NAMED FLOPS
foreach item $named {
  lassign $item region master clock name beside
  set peers [spare_registers_matching $beside]
  lassign [spare_statistics $peers] x y
  lassign [spare_lattice $x $y $x $y 0.0 0.0 1.5 1] point
  spare_build $region [list [list $master $clock $name]] {*}$point
  utl::info FLW 51 "spare $name placed at ([format %.1f [lindex $point 0]], [format %.1f [lindex $point 1]]) beside [llength $peers] registers $beside"
}

# FOCUSED REGIONS
dict for {region spec} $regions {
  lassign $spec cells pitch targets
  lassign [spare_statistics $cells] x y spread_x spread_y
  set end_x $x
  set end_y $y
  set where [format "around (%.1f, %.1f)" $x $y]
  if {[llength $targets]} {
    lassign [spare_statistics $targets] end_x end_y
    set where [format "from (%.1f, %.1f) to (%.1f, %.1f)" $x $y $end_x $end_y]
  }
  set chunks [spare_chunks [spare_interleave [dict get $members $region]]]
  set points [spare_lattice $x $y $end_x $end_y $spread_x $spread_y $pitch [llength $chunks]]
  foreach chunk $chunks point $points { spare_build $region $chunk {*}$point }
  utl::info FLW 52 [format "spares %s: %d cells in %d groups at a %.1f um pitch %s, from %d cells spread %.1f x %.1f um" \
                      $region [llength [dict get $members $region]] [llength $chunks] $pitch $where \
                      [llength $cells] $spread_x $spread_y]
}

# GRID OVER THE LOGIC AREA
# The rest of the spares stand in groups on an even grid. The grid pitch
# starts from the free area per group and shrinks until enough points are
# free, and the groups then take every k-th point row by row.
set chunks [spare_chunks [spare_interleave [dict get $members grid]]]
set core_x0 [spare_um [$spare_core xMin]]
set core_y0 [spare_um [$spare_core yMin]]
set core_x1 [spare_um [$spare_core xMax]]
set core_y1 [spare_um [$spare_core yMax]]
set pitch [expr {sqrt(($core_x1 - $core_x0) * ($core_y1 - $core_y0) / [llength $chunks])}]
while {1} {
  set points {}
  set row 0
  for {set y [expr {$core_y0 + $pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
    set line {}
    for {set x [expr {$core_x0 + $pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
      if {[spare_is_free $x $y 2.0]} { lappend line [list $x $y] }
    }
    if {$row % 2} { set line [lreverse $line] }
    lappend points {*}$line
    incr row
  }
  if {[llength $points] >= [llength $chunks]} break
  set pitch [expr {$pitch * 0.95}]
}
set total [llength $points]
set count [llength $chunks]
for {set n 0} {$n < $count} {incr n} {
  spare_build grid [lindex $chunks $n] {*}[lindex $points [expr {int(($n + 0.5) * $total / $count)}]]
}
utl::info FLW 53 [format "spares grid: %d cells in %d groups on a %.1f um grid of %d free points" \
                    [llength [dict get $members grid]] $count $pitch $total]
close $spare_record

# DONT_TOUCH
# global_connect skips cells marked dont_touch, so the gates and ties get
# their supplies first. Spare flops stay free of dont_touch, which would
# stop the tree builder.
global_connect
foreach inst $spare_fixed { $inst setDoNotTouch 1 }
