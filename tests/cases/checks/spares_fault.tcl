read_db $env(GOOD_ODB)
set block [ord::get_db_block]
set fault $env(SPARE_FAULT)

proc first_spare {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no spare matches $pattern"
}

proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "[$net getName] has no load"
}

# A base inverter's input moves onto a new net driven by a spare's output.
proc use_output {spare pin} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block "fault_[$spare getName]_out"]
  [$spare findITerm $pin] connect $net
  foreach inst [$block getInsts] {
    if {[string match INVx1_ASAP7_75t_L [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $net
      return $net
    }
  }
  error "no base inverter"
}

# Spare gates and ties are dont_touch, which refuses every edit, so it is
# lifted here and set again after the fault is made.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable [$inst getName]
    $inst setDoNotTouch 0
  }
}

set used_lines [list "# instance\tpin\tnet"]
switch $fault {
  missing {
    odb::dbInst_destroy [first_spare spare_collision_NAND2x1_*]
  }
  untied {
    [[first_spare spare_grid_AO21x1_*] findITerm A1] disconnect
  }
  drives {
    use_output [first_spare spare_ahb_OR2x2_*] Y
  }
  touchable {
    set spare [first_spare spare_sync_AND2x2_*]
    set untouchable [lsearch -all -inline -not -exact $untouchable [$spare getName]]
  }
  flop_untied {
    [[first_spare spare_grid_SDFHx1_*] findITerm D] disconnect
  }
  flop_off_chain {
    # The chain is closed around the spare, which then loops on itself.
    foreach inst [$block getInsts] {
      if {![string match spare_*_SDFHx1_* [$inst getName]]} continue
      set output [[$inst findITerm QN] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
          set next $iterm
          break
        }
      }
      if {[info exists next]} break
    }
    set previous [[$inst findITerm SI] getNet]
    $next disconnect
    $next connect $previous
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $output
    puts "took [$inst getName] off its chain"
  }
  flop_off_clock {
    set ahb_flop [first_spare spare_ahb_SDFHx1_*]
    set clock [[$ahb_flop findITerm CLK] getNet]
    set flop [first_spare spare_collision_SDFHx1_*]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $clock
  }
  used_unlisted {
    # One spare is used, another is listed.
    set spare [first_spare spare_collision_INVx1_*]
    use_output $spare Y
    set listed [first_spare spare_collision_INVx2_*]
    lappend used_lines "[$listed getName]\tA\t[[[$listed findITerm A] getNet] getName]"
  }
  listed_absent {
    set listed [first_spare spare_collision_NOR2x1_*]
    set other [first_spare spare_grid_NOR2x1_*]
    lappend used_lines "[$listed getName]\tB\t[[[$other findITerm B] getNet] getName]"
  }
  listed_unparsed {
    lappend used_lines "[[first_spare spare_collision_NOR2x1_*] getName] B"
  }
  moved {
    set spare [first_spare spare_collision_AND3x1_*]
    lassign [$spare getLocation] x y
    $spare setLocation [expr {$x + 2160}] $y
  }
  used_listed {
    # A consistent use: the listed spare drives a base inverter from a base
    # net, and its other input stays tied.
    set spare [first_spare spare_collision_NAND2x1_*]
    set net [use_output $spare Y]
    set source [[first_load $net] getInst]
    set base_net ""
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match spare_* $name] || $inst eq $source} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set base_net [$output getNet]
        break
      }
    }
    [$spare findITerm A] disconnect
    [$spare findITerm A] connect $base_net
    lappend used_lines "[$spare getName]\tA\t[$base_net getName]" "[$spare getName]\tY\t[$net getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

foreach name $untouchable {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}

if {[info exists env(BAD_USED)]} {
  set file [open $env(BAD_USED) w]
  puts $file [join $used_lines \n]
  close $file
}
puts "fault $fault made"
write_db $env(BAD_ODB)
