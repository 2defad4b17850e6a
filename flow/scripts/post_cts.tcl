# ---------------------------------------------------------------------------
# post_cts.tcl  SRAM clock taps, port budgets, then timing repair
# ---------------------------------------------------------------------------

# Tree edits first: leaf buffers and port-register taps at the top, leaves
# and gated branches balanced in the partitions
if {[env_var_exists_and_non_empty CLOCK_LEAF_FIX_TCL]} {
  source $::env(CLOCK_LEAF_FIX_TCL)
}
# The leaf fix balances the gated branches itself ahead of its port-register
# moves, where it runs them (the top).
if {[env_var_exists_and_non_empty CLOCK_BRANCH_BALANCE_TCL] && ![info exists ::leaf_fix::branch_balanced]} {
  source $::env(CLOCK_BRANCH_BALANCE_TCL)
}
# The SDC counts port delays from the mean clock arrival, which exists only
# once the tree is built, so it is read after the tree edits and with the
# clock wires on M5. Read with the platform's clock wires, the mean came out
# 40 ps late on the slice, and repair timed the ports against that. The
# SRAM taps below are placed in the same frame, with the clock port's driver.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock pins on an earlier tap
# ---------------------------------------------------------------------------

# The SRAMs are clocked 60 to 100 ps ahead of the registers, so that their
# read data, which fans out across the slice, gains that time, and their
# inputs get the hold margin that the macros' views ask for. The tap aims at
# 65 ps on placement estimates, since in R3 the routed offsets came out 10 to
# 40 ps earlier than the tree stage's. Buffers behind a clock gate never
# serve as taps.
set block       [ord::get_db_block]
set early_ps    65.0
set tap_report  [open $::env(REPORTS_DIR)/4_macro_clock_taps.txt w]

set arrivals {}
# The SRAMs' own clock pins are off the net here and must not count
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram_* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set pin_target    [expr {$register_mean - $early_ps}]
puts $tap_report [format "register clock pins  %d, mean arrival %.1f ps, SRAM target %.1f ps" \
  [llength $arrivals] $register_mean $pin_target]

# Taps: outputs of buffers reached from the clock port through buffers alone
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set gated 0
  set input [$inst findITerm A]
  while {[$input getNet] ne "NULL"} {
    set upstream NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream $iterm
      }
    }
    if {$upstream eq "NULL"} {
      break
    }
    if {![string match BUF* [[[$upstream getInst] getMaster] getName]]} {
      set gated 1
      break
    }
    set input [[$upstream getInst] findITerm A]
  }
  if {!$gated} {
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
  }
}
if {[llength $::bracken_macro_clock_pins] > 0 && [llength $taps] == 0} {
  error "post_cts: no clock tree buffer to hang the SRAMs on"
}

# Candidate taps for a point: the eight nearest whose own arrival lies from
# 180 to 60 ps ahead of the pin's target, so that the new stage and its wire
# can make up the rest
proc bracken_candidate_taps {taps target x y} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed  {}
  foreach tap $taps {
    lassign $tap net tap_arrival tap_x tap_y
    if {$tap_arrival < $target - 180.0 || $tap_arrival > $target - 60.0} {
      continue
    }
    lappend keyed [list [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}] $net]
  }
  return [lmap entry [lrange [lsort -real -index 0 $keyed] 0 7] {lindex $entry 1}]
}

# Each SRAM gets a buffer of its own beside its clock pin. The wire from a tap
# and the pin's load vary too much to predict, so every candidate is tried and
# the arrival at the pin measured.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_buffers  {}
foreach entry $::bracken_macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set index  [llength $sram_buffers]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend sram_buffers [list $buffer $iterm]
}
detailed_placement

foreach record $sram_buffers {
  lassign $record buffer iterm
  lassign [$buffer getLocation] x y
  set input      [$buffer findITerm A]
  set pin        [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set candidates [bracken_candidate_taps $taps $pin_target $x $y]
  if {[llength $candidates] == 0} {
    error "post_cts: no tap for [[$iterm getInst] getName]"
  }
  set best ""
  foreach tap $candidates {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    set miss [expr {abs([get_property $pin arrival_max_rise] - $pin_target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $tap $miss]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
}
estimate_parasitics -placement

foreach record $sram_buffers {
  lassign $record buffer iterm
  set name    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts $tap_report [format "%-48s  %-26s  %7.1f ps  %+7.1f ps" $name \
    [[[$buffer findITerm A] getNet] getName] $arrival [expr {$arrival - $register_mean}]]
}
close $tap_report

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold repair may use the kit's delay cells, which the platform's weak-cell
# pattern bars.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
