# ---------------------------------------------------------------------------
# clock_branch_balance.tcl  Early gated clock branches delayed
# ---------------------------------------------------------------------------

# Sourced by post_cts.tcl where CLOCK_BRANCH_BALANCE_TCL is set. The tree
# builder balances a clock gate's branch only at the gate's input, so the
# registers behind a gate arrive up to 55 ps before the free registers. A
# branch early by more than half a delay stage gets delay buffers in front of
# its gate, counted from the measured stage delay. Late branches are left
# alone: a gate moved to an earlier net of the free tree loads that net, and
# on the decoder the free registers then spread from 21 to 57 ps. Each round
# is timed once, up to three rounds. The record goes to
# reports/4_clock_branches.txt.

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

namespace eval ::branch {
  variable block  [ord::get_db_block]
  variable delay  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  variable count  0
  variable report [open $::env(REPORTS_DIR)/4_clock_branches.txt w]
}

proc ::branch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate ahead of a register, or NULL
proc ::branch::gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc ::branch::group_mean {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One delay buffer in front of a gate's clock pin
proc ::branch::insert_delay {gate} {
  variable block
  variable delay
  variable count
  set clock_pin [$gate findITerm CLK]
  set old_net   [$clock_pin getNet]
  set net       [odb::dbNet_create $block clknet_branch_$count]
  $net setSigType CLOCK
  set buffer    [odb::dbInst_create $block $delay clkbuf_branch_$count]
  incr count
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  return $buffer
}

proc ::branch::remove_delay {gate buffer} {
  set clock_pin [$gate findITerm CLK]
  set net       [$clock_pin getNet]
  set old_net   [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $old_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Registers by the gate they sit behind, the free ones apart, each against
# the free registers of its own clock: at the top the ring clock's gated
# branches would otherwise be delayed to the core clock's mean.
set groups      [dict create]
set gate_clock  [dict create]
set ::branch::free_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_full_name $clocks]
  set gate [::branch::gate_of $inst]
  if {$gate eq "NULL"} {
    dict lappend ::branch::free_pins $clock $pin
  } else {
    dict lappend groups [$gate getName] $pin
    dict set gate_clock [$gate getName] $clock
  }
}
dict for {name pins} $groups {
  if {![dict exists $::branch::free_pins [dict get $gate_clock $name]]} {
    puts $::branch::report "$name: clock [dict get $gate_clock $name] has no free registers, left"
    dict unset groups $name
  }
}
if {[dict size $groups] == 0} {
  error "clock_branch_balance: no clock gate on a clock with free registers"
}

proc ::branch::target {clock} {
  variable free_pins
  return [group_mean [dict get $free_pins $clock]]
}

# One delay stage, measured on the earliest branch
set earliest ""
dict for {name pins} $groups {
  set offset [expr {[::branch::group_mean $pins] - [::branch::target [dict get $gate_clock $name]]}]
  if {$earliest eq "" || $offset < [lindex $earliest 1]} {
    set earliest [list $name $offset]
  }
}
set gate   [$::branch::block findInst [lindex $earliest 0]]
set clock  [dict get $gate_clock [lindex $earliest 0]]
set buffer [::branch::insert_delay $gate]
estimate_parasitics -placement
set step [expr {[::branch::group_mean [dict get $groups [lindex $earliest 0]]] - [::branch::target $clock] - [lindex $earliest 1]}]
::branch::remove_delay $gate $buffer
estimate_parasitics -placement
if {$step < 2.0} {
  error "clock_branch_balance: one delay stage adds only $step ps"
}
set tolerance [expr {0.5 * $step}]

# Rounds: early branches get more delay, overshot ones lose some
set first  [dict create]
set chains [dict create]
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {name pins} $groups {
    set offset [expr {[::branch::group_mean $pins] - [::branch::target [dict get $gate_clock $name]]}]
    if {$round == 0} {
      dict set first $name $offset
      dict set chains $name {}
    }
    set gate  [$::branch::block findInst $name]
    set chain [dict get $chains $name]
    if {$offset < -$tolerance} {
      for {set index 0} {$index < round(-$offset / $step)} {incr index} {
        lappend chain [::branch::insert_delay $gate]
      }
      incr changed
    } elseif {$offset > $tolerance && [llength $chain] > 0} {
      ::branch::remove_delay $gate [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      incr changed
    }
    dict set chains $name $chain
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}

# Record
set added 0
dict for {clock pins} $::branch::free_pins {
  puts $::branch::report [format "%s: free registers %d, mean %.1f ps, delay stage %.1f ps, tolerance %.1f ps" \
    $clock [llength $pins] [::branch::target $clock] $step $tolerance]
}
dict for {name pins} $groups {
  set buffers [llength [dict get $chains $name]]
  incr added $buffers
  set net [[[$::branch::block findInst $name] findITerm CLK] getNet]
  puts $::branch::report [format "%-40s %-8s %4d registers  %+6.1f -> %+6.1f ps  %d delay buffers  on %s" $name \
    [dict get $gate_clock $name] [llength $pins] [dict get $first $name] \
    [expr {[::branch::group_mean $pins] - [::branch::target [dict get $gate_clock $name]]}] $buffers [$net getName]]
}
puts $::branch::report "delay buffers added: $added"
close $::branch::report
detailed_placement
estimate_parasitics -placement
