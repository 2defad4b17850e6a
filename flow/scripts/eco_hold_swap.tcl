# ---------------------------------------------------------------------------
# eco_hold_swap.tcl  Routed hold repair by slower Vt
# ---------------------------------------------------------------------------

# Run through ORFS on 6_final with its extracted parasitics. Routed hold can
# read worse than the global-route estimate that hold repair used (T6: -15.1 ps
# at SS between the beat buffer's pin and store registers, where the tree
# differs by 135 ps). Each cell on a path under the target is swapped one
# flavour slower (SLVT, then LVT, then RVT), which keeps its pins and so its
# wires. A path's swaps are undone if setup falls below its floor. The result
# is written as 6_1_fill.odb only when a cell was swapped.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set db          [ord::get_db]
set block       [ord::get_db_block]
set max_rounds  10
set target_ps   5.0
set eco_report  [open $::env(REPORTS_DIR)/6_eco_hold_swap.txt w]
set changed     $::env(RESULTS_DIR)/6_eco_hold_swap.changed
file delete $changed

proc eco_slower {master_name} {
  foreach {fast slow} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$fast $master_name]} {
      return [string range $master_name 0 end-[string length $fast]]$slow
    }
  }
  return ""
}

proc eco_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Data cells only: no port, partition, macro or clock cell
proc eco_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" || $inst in $cells} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell} {
      lappend cells $inst
    }
  }
  return $cells
}

set setup_start [eco_ps [sta::worst_slack_cmd max]]
set setup_floor [expr {min(10.0, $setup_start)}]
puts $eco_report [format "before: setup WNS %.1f ps, hold WNS %.1f ps, target %.1f ps, setup floor %.1f ps" \
  $setup_start [eco_ps [sta::worst_slack_cmd min]] $target_ps $setup_floor]

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

set swapped 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set slack_max [sta::time_sta_ui [expr {$target_ps * 1e-12}]]
  set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
              -slack_max $slack_max]
  if {[llength $ends] == 0} {
    break
  }

  # Read every path before any swap, since a search frees the one before
  set paths {}
  foreach path_end $ends {
    lappend paths [list [get_full_name [$path_end pin]] [eco_ps [$path_end slack]] [eco_path_cells $path_end]]
  }

  set round_swaps 0
  foreach path $paths {
    lassign $path end slack cells
    set changes {}
    foreach inst $cells {
      set twin [$db findMaster [eco_slower [[$inst getMaster] getName]]]
      if {$twin eq "NULL"} {
        continue
      }
      lappend changes [list $inst [[$inst getMaster] getName]]
      $inst swapMaster $twin
    }
    if {[llength $changes] == 0} {
      continue
    }
    if {[eco_ps [sta::worst_slack_cmd max]] < $setup_floor} {
      foreach change $changes {
        lassign $change inst master
        $inst swapMaster [$db findMaster $master]
      }
      puts $eco_report [format "round %d: %-60s %7.1f ps, %d swaps undone for setup" \
        $round $end $slack [llength $changes]]
      continue
    }
    incr round_swaps [llength $changes]
    puts $eco_report [format "round %d: %-60s %7.1f ps, %d cells slower" $round $end $slack [llength $changes]]
  }
  incr swapped $round_swaps
  puts $eco_report [format "round %d: %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps" $round \
    $round_swaps [eco_ps [sta::worst_slack_cmd max]] [eco_ps [sta::worst_slack_cmd min]]]
  flush $eco_report
  if {$round_swaps == 0} {
    break
  }
}

puts $eco_report [format "after: setup WNS %.1f ps, hold WNS %.1f ps, %d cells swapped" \
  [eco_ps [sta::worst_slack_cmd max]] [eco_ps [sta::worst_slack_cmd min]] $swapped]
close $eco_report

if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  close [open $changed w]
}
