# ---------------------------------------------------------------------------
# report_clock_tree.tcl  Insertion delay, skew and repair counts
# ---------------------------------------------------------------------------

# Run through ORFS. CLOCK_REPORT_STAGE picks the database: 6_final (default)
# with its extracted parasitics, or 4_cts with placement estimates, where a
# tree is judged before routing. Writes REPORTS_DIR/clock_tree_STAGE.txt.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "6_final"}]
switch -- $stage {
  6_final {
    load_design 6_final.odb 6_final.sdc
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
  4_cts {
    load_design 4_cts.odb 4_cts.sdc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  default {
    error "report_clock_tree: unknown stage $stage"
  }
}
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/clock_tree_$stage.txt w]
puts $report "stage $stage"

proc spread {values} {
  set sorted [lsort -real $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# The clock gate, if any, ahead of a register's clock pin
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Registers' arrivals, late at the slow corner and early at the fast one
foreach {label property} {slow arrival_max_rise fast arrival_min_rise} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set registers {}
    set by_gate   [dict create]
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
      set arrival [get_property $pin $property]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        error "report_clock_tree: no instance behind [get_full_name $pin]"
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lappend registers $arrival
      dict lappend by_gate [gate_of [$iterm getInst]] $arrival
    }
    if {[llength $registers] == 0} {
      continue
    }
    lassign [spread $registers] low mean high
    puts $report [format "%-5s %-9s registers %5d  insertion min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" \
      $label $clock_name [llength $registers] $low $mean $high [expr {$high - $low}]]

    # Branch means: ungated registers against those behind each clock gate
    set gated {}
    dict for {gate values} $by_gate {
      lassign [spread $values] branch_low branch_mean branch_high
      if {$gate eq ""} {
        puts $report [format "%-5s %-9s   ungated %5d  mean %6.1f  spread %6.1f ps" $label $clock_name \
          [llength $values] $branch_mean [expr {$branch_high - $branch_low}]]
      } else {
        lappend gated [list $gate [llength $values] $branch_mean [expr {$branch_high - $branch_low}]]
      }
    }
    if {[llength $gated] > 0} {
      set means  [lmap entry $gated {lindex $entry 2}]
      set widths [lmap entry $gated {lindex $entry 3}]
      lassign [spread $means] gate_low gate_mean gate_high
      puts $report [format "%-5s %-9s   gated %3d branches  branch means %6.1f to %6.1f  widest branch %6.1f ps" \
        $label $clock_name [llength $gated] $gate_low $gate_high [tcl::mathfunc::max {*}$widths]]
    }

    foreach inst [$block getInsts] {
      if {![string match fakeram_* [[$inst getMaster] getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/clk] $property]
      puts $report [format "%-5s %-9s   %-46s %6.1f ps  %+6.1f ps" $label $clock_name \
        [$inst getName]/clk $arrival [expr {$arrival - $mean}]]
    }
  }
}

# Cells that the tree and repair added
set counts {}
foreach inst [$block getInsts] {
  foreach prefix {clkbuf clkload delaybuf hold input output rebuffer split} {
    if {[string match ${prefix}* [$inst getName]]} {
      dict incr counts $prefix
    }
  }
}
dict for {prefix count} $counts {
  puts $report [format "cells named %-10s %6d" $prefix* $count]
}
puts $report [format "cells in all      %6d" [llength [$block getInsts]]]
close $report
