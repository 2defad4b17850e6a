# ---------------------------------------------------------------------------
# eco_port_skew.tcl  Port register clock arrival repair by Vt swap
# ---------------------------------------------------------------------------

# Run through ORFS on 6_final with its extracted parasitics, after the
# Vt-swap setup ECO. Sign-off holds the registers on port paths within 5% of
# the period of the mean clock arrival at every corner. The port registers are
# found by walking the cones of every timed port (port_registers.tcl), which
# gives the set that sign-off counts. A port register that arrives late gets
# the clock buffer that drives it swapped to the next faster flavour of the
# same footprint, so that no wire changes. A round that breaks setup or hold
# is undone. Only when cells were swapped is the result written as
# 6_1_fill.odb, with 6_eco_skew.changed beside it, for the final report and
# GDS to be made again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The written SDC holds numbers only; the arrival helper is the one that the
# mode SDCs source.
set helper [expr {[info exists ::env(CLOCK_ARRIVAL_TCL)] ? $::env(CLOCK_ARRIVAL_TCL) : "/opt/signoff/sdc.tcl"}]
if {![file readable $helper]} {
  error "eco_port_skew: no clock arrival helper at $helper"
}
source $helper
set_propagated_clock [all_clocks]

set db         [ord::get_db]
set block      [ord::get_db_block]
set clock_name clk
set share      0.05
set margin_ps  3.0
set max_rounds 4
set changed    $::env(RESULTS_DIR)/6_eco_skew.changed
set eco_report [open $::env(REPORTS_DIR)/6_eco_port_skew.txt w]
file delete $changed

proc eco_faster {master_name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master_name]} {
      return [string range $master_name 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

source [file dirname [info script]]/port_registers.tcl
set port_cells [port_registers]
puts $eco_report [port_register_counts $port_cells]
puts "eco_port_skew: [port_register_counts $port_cells]"

# Offsets from the mean arrival of the clock's registers, per corner, in ps
proc eco_offsets {} {
  global clock_name port_cells
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock_name]} {
    error "eco_port_skew: no register arrival of clock $clock_name"
  }
  set pins [dict get $all $clock_name]
  set sums {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  set count [dict size $pins]
  set offsets {}
  dict for {pin corners} $pins {
    set cell [get_full_name [$pin instance]]
    if {![dict exists $port_cells $cell]} {
      continue
    }
    dict for {corner time} $corners {
      set mean [expr {[dict get $sums $corner] / $count}]
      dict set offsets $pin $corner [expr {($time - $mean) * 1e12}]
    }
  }
  return [list $offsets $count]
}

proc eco_worst {offsets} {
  set worst 0.0
  dict for {pin corners} $offsets {
    dict for {corner offset} $corners {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

set period_ps [expr {[sta::time_ui_sta [get_property [get_clocks $clock_name] period]] * 1e12}]
set limit_ps  [expr {$share * $period_ps - $margin_ps}]

lassign [eco_offsets] offsets count
puts $eco_report [format "port registers %d of %d registers of %s, aim %.1f ps (%.0f%% of %.1f ps less %.1f)" \
  [dict size $offsets] $count $clock_name $limit_ps [expr {$share * 100}] $period_ps $margin_ps]
puts $eco_report [format "before: worst offset %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
  [eco_worst $offsets] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set swapped 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set changes {}
  dict for {pin corners} $offsets {
    set late 0
    dict for {corner offset} $corners {
      if {$offset > $limit_ps} {
        set late 1
      }
    }
    if {!$late} {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [$block findInst [get_full_name [$driver instance]]]
      if {$inst eq "NULL" || [dict exists $changes [$inst getName]]} {
        continue
      }
      set twin [$db findMaster [eco_faster [[$inst getMaster] getName]]]
      if {$twin eq "NULL"} {
        puts $eco_report "round $round: [get_full_name $pin] late, its driver [$inst getName] has no faster flavour"
        continue
      }
      dict set changes [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $twin
      puts $eco_report "round $round: [get_full_name $pin] late, [$inst getName] to [$twin getName]"
    }
  }
  if {[dict size $changes] == 0} {
    break
  }

  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$setup < 0 || $hold < 0} {
    dict for {name master} $changes {
      [$block findInst $name] swapMaster [$db findMaster $master]
    }
    puts $eco_report [format "round %d undone: setup WNS %.1f ps, hold WNS %.1f ps" $round $setup $hold]
    break
  }
  incr swapped [dict size $changes]
  lassign [eco_offsets] offsets count
  puts $eco_report [format "round %d: %d cells swapped, worst offset %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [dict size $changes] [eco_worst $offsets] $setup $hold]
}

puts $eco_report [format "after: worst offset %.1f ps, %d cells swapped" [eco_worst $offsets] $swapped]
close $eco_report

if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  close [open $changed w]
}
