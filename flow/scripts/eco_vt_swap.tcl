# ---------------------------------------------------------------------------
# eco_vt_swap.tcl  Setup repair on the routed level by Vt swap
# ---------------------------------------------------------------------------

# Run through ORFS on 6_final with its extracted parasitics. A cell on a
# failing setup path is swapped to the next faster flavour of the same
# footprint (RVT, then LVT, then SLVT), whose pins and outline are those of the
# original, so that no wire changes. Paths within 10 ps of failing are taken
# too, since sign-off extracts afresh. Clock cells are never swapped: on the
# slice a swapped clock root moved hold at SS from 6.7 to 0.1 ps. A round
# that takes hold below 10 ps (or below its start, if that is lower) is
# undone. The
# result is written as 6_1_fill.odb, from which the flow's final report and
# GDS are made again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set db          [ord::get_db]
set block       [ord::get_db_block]
set max_rounds  20
set margin_ps   10.0
set slvt_max    28.0
set eco_report  [open $::env(REPORTS_DIR)/6_eco_vt_swap.txt w]

proc eco_faster {master_name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master_name]} {
      return [string range $master_name 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

proc eco_slvt_share {block} {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

puts $eco_report [format "before: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

set hold_floor [expr {min(10.0, [sta::worst_slack_cmd min] * 1e12)}]
set swapped 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin_ps]
  if {[llength $ends] == 0} {
    break
  }

  # One step faster for every cell on every failing path, once a round
  set changes {}
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      # A path from an input port starts on the port, which has no cell
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [dict exists $changes [$inst getName]]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell} {
        continue
      }
      set twin [$db findMaster [eco_faster [[$inst getMaster] getName]]]
      if {$twin eq "NULL"} {
        continue
      }
      dict set changes [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $twin
    }
  }
  if {[dict size $changes] == 0} {
    break
  }

  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set share [eco_slvt_share $block]
  if {$hold < $hold_floor || $share > $slvt_max} {
    dict for {name master} $changes {
      [$block findInst $name] swapMaster [$db findMaster $master]
    }
    puts $eco_report [format "round %d undone: hold WNS %.1f ps, SLVT %.1f%%" $round $hold $share]
    break
  }
  incr swapped [dict size $changes]
  puts $eco_report [format "round %d: %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps, SLVT %.1f%%" \
    $round [dict size $changes] [expr {[sta::worst_slack_cmd max] * 1e12}] $hold $share]
}

puts $eco_report [format "after: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells swapped" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $swapped]
close $eco_report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
