# ---------------------------------------------------------------------------
# clock_leaf_fix.tcl  Leaf buffers beside far sink groups, then port-register
#                     arrivals pulled towards the mean by an earlier tap
# ---------------------------------------------------------------------------

# Sourced by post_cts.tcl where CLOCK_LEAF_FIX_TCL is set (the top), after the
# tree is built and before the SDC is read again. At the top the tree builder
# leaves some leaf nets running 80 to 200 um from their buffer to a compact
# group of registers, or spread over 140 um behind a clock gate (run T2: 24
# clock pins over sign-off's 60 ps at typical, up to 189 ps), and one far west
# leaf of port registers 90 ps after the mean arrival (limit 47 ps).
#
# 1. Slew: a clock net whose sinks see more than CLOCK_LEAF_SLEW_PS (slow
#    corner, placement estimate) has its sinks grouped by distance, and each
#    group away from the driver gets a buffer of its own at its centre, with
#    a repeater every 45 um on the way there.
# 2. Skew: the port registers are every register that a setup-timed path
#    joins to an input or an output, found by walking each port's cone
#    (port_registers.tcl). A buffer whose port registers arrive more than
#    CLOCK_LEAF_SKEW_PS before or after their clock's mean is moved to an
#    earlier or later buffer of the same ungated tree (behind a clock gate,
#    only to a net of its own branch). Every candidate is tried and the
#    arrival measured; a move is kept only when it brings the worst offset
#    closer.
# The record goes to reports/4_clock_leaf_fix.txt. A buffer left with no
# load is removed. Hold and setup repair follow in post_cts.tcl.
#
# In the partitions (CLOCK_LEAF_SINKS = registers, CLOCK_LEAF_SKEW = 0) only
# part 1 runs, and only on register clock pins: the tree builder's leaf
# groups of ten within 25 um leave a few strays hung on a branch net far from
# its buffer (run R4: u_syndrome.pending_data[14], 67 um away, 91.3 ps of
# slew at typical against sign-off's 60). Every register more than
# CLOCK_LEAF_STRAY_UM from the buffer of its net, and every register on a net
# over the slew limit, is grouped with its neighbours there and gets a buffer
# of its own; buffer and clock-gate inputs on the net stay where they are, so
# the branches below them keep their delay.

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

namespace eval ::leaf_fix {
  variable block    [ord::get_db_block]
  variable dbu      [[ord::get_db_block] getDbUnitsPerMicron]
  variable slew_ps  [expr {[info exists ::env(CLOCK_LEAF_SLEW_PS)] ? $::env(CLOCK_LEAF_SLEW_PS) : 50.0}]
  variable skew_ps  [expr {[info exists ::env(CLOCK_LEAF_SKEW_PS)] ? $::env(CLOCK_LEAF_SKEW_PS) : 15.0}]
  variable group_um 25.0
  variable sinks    [expr {[info exists ::env(CLOCK_LEAF_SINKS)] ? $::env(CLOCK_LEAF_SINKS) : "all"}]
  variable stray_um [expr {[info exists ::env(CLOCK_LEAF_STRAY_UM)] ? $::env(CLOCK_LEAF_STRAY_UM) : 40.0}]
  variable skew_fix [expr {[info exists ::env(CLOCK_LEAF_SKEW)] ? $::env(CLOCK_LEAF_SKEW) : 1}]
  variable near_um  12.0
  variable repeat_um 45.0
  variable master   [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  variable count    0
  variable report   [open $::env(REPORTS_DIR)/4_clock_leaf_fix.txt w]
  if {$sinks ni {all registers}} {
    error "clock_leaf_fix: CLOCK_LEAF_SINKS is $sinks, not all or registers"
  }
}

proc ::leaf_fix::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock sinks: register clock pins and the clock pins of hardened blocks
proc ::leaf_fix::sink_pins {} {
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
          set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
          if {$pin ne ""} {
            lappend pins $pin
          }
        }
      }
    }
  }
  return $pins
}

proc ::leaf_fix::xy {iterm} {
  variable dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc ::leaf_fix::iterm_of {pin} {
  return [lindex [sta::sta_to_db_pin $pin] 0]
}

# ---------------------------------------------------------------------------
# 1. Slew
# ---------------------------------------------------------------------------

proc ::leaf_fix::split_net {net} {
  variable block
  variable group_um
  variable near_um
  variable master
  variable count
  variable report
  variable repeat_um
  variable dbu
  set drv [driver $net]
  if {$drv eq "NULL"} {
    return 0
  }
  lassign [xy $drv] dx dy
  variable sinks
  variable stray_um
  variable register_insts
  set kept {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {$sinks eq "registers" && ![dict exists $register_insts [[$iterm getInst] getName]]} {
      continue
    }
    lappend kept [concat [list $iterm] [xy $iterm]]
  }
  if {[llength $kept] == 0} {
    return 0
  }
  # A group nearer its driver than this stays on the net
  set near [expr {$sinks eq "registers" ? $stray_um : $near_um}]
  # Groups: seeded by the sink furthest from the driver, each taking every
  # free sink within group_um of its seed
  set groups {}
  set free [lsort -real -decreasing -index 0 [lmap s $kept {
    list [expr {abs([lindex $s 1] - $dx) + abs([lindex $s 2] - $dy)}] {*}$s
  }]]
  while {[llength $free]} {
    lassign [lindex $free 0] dist seed sx sy
    set group {}
    set rest {}
    foreach entry $free {
      lassign $entry d iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= $group_um} {
        lappend group [list $iterm $x $y]
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set free $rest
  }
  set made 0
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap g $group {lindex $g 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap g $group {lindex $g 2}]] / [llength $group]}]
    if {abs($cx - $dx) + abs($cy - $dy) <= $near && ([llength $groups] > 1 || $sinks eq "registers")} {
      continue
    }
    if {[llength $groups] == 1 && abs($cx - $dx) + abs($cy - $dy) <= $near} {
      puts $report [format "slew: %s, one group beside its driver, left" [$net getName]]
      continue
    }
    # A group further than repeat_um gets repeaters on the way, so that the
    # routed wire keeps the delay that the placement estimate gives it.
    set dist    [expr {abs($cx - $dx) + abs($cy - $dy)}]
    # A stray register group needs a buffer beside it; a repeater only where
    # the wire would be longer than two repeat lengths.
    if {$sinks eq "registers"} {
      set stages [expr {1 + int($dist / (2.0 * $repeat_um))}]
    } else {
      set stages [expr {1 + int($dist / $repeat_um)}]
    }
    set feed    $net
    set names   {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set fx     [expr {$dx + ($cx - $dx) * $stage / double($stages)}]
      set fy     [expr {$dy + ($cy - $dy) * $stage / double($stages)}]
      set name   clkleaf_$count
      set newnet [odb::dbNet_create $block ${name}_net]
      $newnet setSigType CLOCK
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {int($fx * $dbu)}] [expr {int($fy * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $newnet
      [$buffer findITerm A] connect $feed
      set feed $newnet
      lappend names $name
      incr count
    }
    foreach g $group {
      set iterm [lindex $g 0]
      $iterm disconnect
      $iterm connect $feed
    }
    puts $report [format "slew: %s, %d sinks at %.1f,%.1f (%.0f um from its driver) on %s" \
      [$net getName] [llength $group] $cx $cy $dist [join $names " <- "]]
    incr made
  }
  return $made
}

proc ::leaf_fix::slow_nets {} {
  variable slew_ps
  set nets {}
  foreach pin [sink_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_ps} {
      set net [[iterm_of $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] [expr {max($slew, [expr {[dict exists $nets [$net getName]] ? [dict get $nets [$net getName]] : 0}])}]
      }
    }
  }
  return $nets
}

# Register cells (not clock gates, not macros), for the registers-only mode
set ::leaf_fix::register_insts [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set ::leaf_fix::register_insts [$inst getName] 1
  }
}

# Nets with a register clock pin further than stray_um from their driver
proc ::leaf_fix::stray_nets {} {
  variable stray_um
  variable register_insts
  set nets {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [iterm_of $pin]
    if {![dict exists $register_insts [[$iterm getInst] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drv [driver $net]
    if {$drv eq "NULL"} {
      continue
    }
    lassign [xy $drv] dx dy
    lassign [xy $iterm] x y
    set dist [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$dist > $stray_um} {
      dict set nets [$net getName] [expr {max($dist, [expr {[dict exists $nets [$net getName]] ? [dict get $nets [$net getName]] : 0}])}]
    }
  }
  return $nets
}

set nets [::leaf_fix::slow_nets]
puts $::leaf_fix::report [format "slew: %d clock nets over %.0f ps at a sink (slow corner, placement estimate); sinks split: %s" \
  [dict size $nets] $::leaf_fix::slew_ps $::leaf_fix::sinks]
if {$::leaf_fix::sinks eq "registers"} {
  set strays [::leaf_fix::stray_nets]
  puts $::leaf_fix::report [format "slew: %d clock nets with a register over %.0f um from their driver" \
    [dict size $strays] $::leaf_fix::stray_um]
  dict for {name dist} $strays {
    puts $::leaf_fix::report [format "slew: stray %s, furthest register %.0f um" $name $dist]
    if {![dict exists $nets $name]} {
      dict set nets $name 0.0
    }
  }
}
dict for {name slew} $nets {
  puts $::leaf_fix::report [format "slew: %s %.1f ps" $name $slew]
  ::leaf_fix::split_net [$::leaf_fix::block findNet $name]
}
if {$::leaf_fix::count} {
  detailed_placement
  estimate_parasitics -placement
}
set nets [::leaf_fix::slow_nets]
puts $::leaf_fix::report [format "slew: %d buffers added; %d clock nets still over %.0f ps" \
  $::leaf_fix::count [dict size $nets] $::leaf_fix::slew_ps]
dict for {name slew} $nets {
  puts $::leaf_fix::report [format "slew: still %s %.1f ps" $name $slew]
}

# ---------------------------------------------------------------------------
# 2. Port-register skew
# ---------------------------------------------------------------------------

if {!$::leaf_fix::skew_fix} {
  puts $::leaf_fix::report "skew: not run (CLOCK_LEAF_SKEW = 0)"
  close $::leaf_fix::report
  return
}

# The gated branches are balanced first (clock_branch_balance.tcl, where it is
# set), since their delay buffers move the clock's mean arrival that the moves
# below aim at. In run T6 the moves came before it: they aimed at a mean of
# 707.7 ps, the balance then took it to about 728 ps, and the moved leaves of
# the beat buffer's pin registers, estimated at +2.9 ps, sat at -37.6 ps on
# the final placement estimate and -57.3 ps once routed. post_cts.tcl then
# leaves the balance out.
if {[env_var_exists_and_non_empty CLOCK_BRANCH_BALANCE_TCL]} {
  source $::env(CLOCK_BRANCH_BALANCE_TCL)
  set ::leaf_fix::branch_balanced 1
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Port registers
source [file dirname [info script]]/port_registers.tcl
set ::leaf_fix::port_cells [port_registers]
puts $::leaf_fix::report "skew: [port_register_counts $::leaf_fix::port_cells]"

# {clock {mean, {pin offset} of port registers}}, in ps, slow corner
proc ::leaf_fix::offsets {} {
  variable port_cells
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend arrivals [get_full_name $clocks] [list $pin [get_property $pin arrival_max_rise]]
  }
  set result {}
  dict for {clock list} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[lmap a $list {lindex $a 1}]] / [llength $list]}]
    set ports {}
    foreach a $list {
      lassign $a pin time
      if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
        lappend ports [list $pin [expr {$time - $mean}]]
      }
    }
    dict set result $clock [list $mean $ports]
  }
  return $result
}

# Buffers of a clock's ungated tree, with their arrival and place
proc ::leaf_fix::taps {} {
  variable block
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set input [$inst findITerm A]
    set gated 0
    while {[$input getNet] ne "NULL"} {
      set upstream [driver [$input getNet]]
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
      lappend taps $inst
    }
  }
  return $taps
}

# The head of the chain of repeaters added above that ends at a buffer, and
# the gated branch above it: {head gated nets}, where nets are the nets from
# the head's input up to the clock gate's output, nearest first, when the
# chain lies behind a clock gate
proc ::leaf_fix::chain_head {inst} {
  set head $inst
  while {1} {
    set net [[$head findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set upstream [driver $net]
    if {$upstream eq "NULL" || ![string match clkleaf_* [[$upstream getInst] getName]]} {
      break
    }
    set head [$upstream getInst]
  }
  set nets {}
  set current $head
  while {1} {
    set net [[$current findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list $head 0 {}]
    }
    lappend nets $net
    set upstream [driver $net]
    if {$upstream eq "NULL"} {
      return [list $head 0 {}]
    }
    if {![string match BUF* [[[$upstream getInst] getMaster] getName]]} {
      return [list $head 1 [lrange $nets 1 end]]
    }
    set current [$upstream getInst]
  }
}

# Instances in the fanout of a buffer, itself included
proc ::leaf_fix::downstream {inst} {
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set next [$iterm getInst]
      if {![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $seen
}

proc ::leaf_fix::worst_of {clock pins} {
  set worst 0.0
  lassign [dict get [offsets] $clock] mean ports
  foreach p $ports {
    lassign $p pin offset
    if {[get_full_name $pin] in $pins} {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

# The offset furthest from the mean, with its sign
proc ::leaf_fix::signed_worst_of {clock pins} {
  set worst 0.0
  lassign [dict get [offsets] $clock] mean ports
  foreach p $ports {
    lassign $p pin offset
    if {[get_full_name $pin] in $pins && abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

set moved 0
dict for {clock entry} [::leaf_fix::offsets] {
  lassign $entry mean ports
  puts $::leaf_fix::report [format "skew: %s mean %.1f ps, %d port registers, worst offset %.1f ps" $clock $mean \
    [llength $ports] [tcl::mathfunc::max 0 {*}[lmap p $ports {expr {abs([lindex $p 1])}}]]]
  # Port registers off the mean, by the buffer that drives them
  # Port registers by the buffer that drives them; those with a late one
  set by_driver {}
  set late {}
  foreach p $ports {
    lassign $p pin offset
    set drv [::leaf_fix::driver [[::leaf_fix::iterm_of $pin] getNet]]
    if {$drv eq "NULL" || ![string match BUF* [[[$drv getInst] getMaster] getName]]} {
      continue
    }
    dict lappend by_driver [[$drv getInst] getName] [get_full_name $pin]
    if {abs($offset) > $::leaf_fix::skew_ps} {
      dict set late [[$drv getInst] getName] 1
    }
  }
  dict for {leaf flag} $late {
    set pins [dict get $by_driver $leaf]
    lassign [::leaf_fix::chain_head [$::leaf_fix::block findInst $leaf]] inst gated branch
    set name  [$inst getName]
    set input [$inst findITerm A]
    set before [::leaf_fix::worst_of $clock $pins]
    set lateness [::leaf_fix::signed_worst_of $clock $pins]
    set at_input [get_property [get_pins $name/A] arrival_max_rise]
    set target [expr {$at_input - $lateness}]
    lassign [::leaf_fix::xy $input] x y
    set skip [::leaf_fix::downstream $inst]
    set keyed {}
    # Behind a clock gate, only the nets of its own branch above the chain
    if {$gated} {
      set keyed [lmap net $branch {list 0 $net}]
    }
    foreach tap [expr {$gated ? {} : [::leaf_fix::taps]}] {
      if {[dict exists $skip [$tap getName]]} {
        continue
      }
      set tap_pin [get_pins [$tap getName]/Y]
      if {[get_full_name [get_property $tap_pin clocks]] ne $clock} {
        continue
      }
      set tap_arrival [get_property $tap_pin arrival_max_rise]
      if {$tap_arrival > $target || $tap_arrival < $target - 150.0} {
        continue
      }
      lassign [::leaf_fix::xy [$tap findITerm Y]] tx ty
      lappend keyed [list [expr {abs($tx - $x) + abs($ty - $y)}] [[$tap findITerm Y] getNet]]
    }
    set original [$input getNet]
    set best [list $original $before]
    foreach candidate [lrange [lsort -real -index 0 $keyed] 0 15] {
      set net [lindex $candidate 1]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set worst [::leaf_fix::worst_of $clock $pins]
      if {$worst < [lindex $best 1]} {
        set best [list $net $worst]
      }
    }
    $input disconnect
    $input connect [lindex $best 0]
    estimate_parasitics -placement
    if {[lindex $best 0] ne $original} {
      incr moved
      puts $::leaf_fix::report [format "skew: %s (%d port registers) from %s to %s, worst %.1f -> %.1f ps" \
        $name [llength $pins] [$original getName] [[lindex $best 0] getName] $before [lindex $best 1]]
    } else {
      puts $::leaf_fix::report [format "skew: %s (%d port registers, worst %.1f ps), no earlier tap served" \
        $name [llength $pins] $before]
    }
  }
}
# A move can leave a clock buffer with no load: such buffers go, up the tree
# until a buffer still drives something.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$::leaf_fix::block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    puts $::leaf_fix::report "skew: [$inst getName] drives nothing after the moves, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
if {$removed} {
  estimate_parasitics -placement
}

dict for {clock entry} [::leaf_fix::offsets] {
  lassign $entry mean ports
  puts $::leaf_fix::report [format "skew after: %s mean %.1f ps, worst port-register offset %.1f ps; %d buffers moved in all" \
    $clock $mean [tcl::mathfunc::max 0 {*}[lmap p $ports {expr {abs([lindex $p 1])}}]] $moved]
  foreach p [lrange [lsort -real -decreasing -index 2 [lmap p $ports {list {*}$p [expr {abs([lindex $p 1])}]}]] 0 2] {
    puts $::leaf_fix::report [format "skew after: %s %+.1f ps" [get_full_name [lindex $p 0]] [lindex $p 1]]
  }
}
close $::leaf_fix::report
