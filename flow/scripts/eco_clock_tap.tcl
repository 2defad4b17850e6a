# ---------------------------------------------------------------------------
# eco_clock_tap.tcl  Port-register clock arrival repair by a tap move, routed
# ---------------------------------------------------------------------------

# Run through ORFS on 6_final with its extracted parasitics, at the top after
# the Vt-swap ECO. Sign-off holds the registers on port paths within 5% of the
# period of their clock's mean arrival at every corner. For a port register
# further off than that less a margin, the buffer chain that clocks it is moved
# to another net of the same tree: behind a clock gate only to a net of the
# gate's own branch, so that no register changes its gating.
#
# The placement estimate judges each candidate against the present wiring, and
# the change that it predicts is added to the extracted offset. Only the nets
# whose pins changed are routed again; the result is extracted and checked. It
# is written as 6_1_fill.odb, with 6_eco_clock_tap.changed beside it, for the
# final report and GDS to be made again. With nothing to move, 6_final stands.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)

set helper [expr {[info exists ::env(CLOCK_ARRIVAL_TCL)] ? $::env(CLOCK_ARRIVAL_TCL) : "/opt/signoff/sdc.tcl"}]
if {![file readable $helper]} {
  error "eco_clock_tap: no clock arrival helper at $helper"
}
if {![env_var_exists_and_non_empty RCX_RULES] || ![file readable $::env(RCX_RULES)]} {
  error "eco_clock_tap: no extraction rules (RCX_RULES), arrivals after the move cannot be checked"
}
source $helper
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set eco_corners $::env(CORNERS)
set share      0.05
set margin_ps  12.0
set drt_attempts 3
set started    [clock seconds]
set changed    $::env(RESULTS_DIR)/6_eco_clock_tap.changed
set eco_report [open $::env(REPORTS_DIR)/6_eco_clock_tap.txt w]
file delete $changed

proc eco_read_parasitics {spef} {
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}
eco_read_parasitics $::env(RESULTS_DIR)/6_final.spef

# ---------------------------------------------------------------------------
# Port registers and their offsets
# ---------------------------------------------------------------------------

set port_cells {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  if {![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}
# Registers that start a path to an output, found through the logic in front
# of each output: the worst path alone names one register an output, and an
# output behind a selector has several.
# The timer's name of an instance: the database keeps the escapes of the
# netlist's names, such as \[ for a bracket
proc eco_sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}
proc eco_is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}
set seen  [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco_is_register $inst]} {
      dict set port_cells [eco_sta_name $inst] 1
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND CLOCK}} {
          lappend queue [$input getNet]
        }
      }
    }
  }
}

# {clock {pin {corner offset_ps}}} for the port registers, offsets from the
# mean arrival of all the clock's registers at that corner
proc eco_offsets {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set result {}
  dict for {clock pins} $all {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
    }
    set count [dict size $pins]
    dict for {pin corners} $pins {
      if {![dict exists $::port_cells [get_full_name [$pin instance]]]} {
        continue
      }
      dict for {corner time} $corners {
        dict set result $clock [get_full_name $pin] $corner \
          [expr {($time - [dict get $sums $corner] / $count) * 1e12}]
      }
    }
  }
  return $result
}

# The offset furthest from the mean over the corners, with its sign
proc eco_signed {corners} {
  set worst 0.0
  dict for {corner offset} $corners {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc eco_worst {offsets} {
  set worst 0.0
  dict for {clock pins} $offsets {
    dict for {pin corners} $pins {
      set worst [expr {max($worst, abs([eco_signed $corners]))}]
    }
  }
  return $worst
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The head of the chain of single-fanout buffers above a buffer, whether the
# chain lies behind a clock gate, and the nets above the head up to the gate's
# output (gated) or the clock port (not gated)
proc eco_chain {inst} {
  set head $inst
  while {1} {
    set net [[$head findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set upstream [eco_driver $net]
    if {$upstream eq "NULL" || ![eco_is_buffer [$upstream getInst]]} {
      break
    }
    set head [$upstream getInst]
  }
  set nets {}
  set current $head
  while {1} {
    set net [[$current findITerm A] getNet]
    lappend nets $net
    set upstream [eco_driver $net]
    if {$upstream eq "NULL"} {
      return [list $head 0 [lrange $nets 1 end]]
    }
    if {![eco_is_buffer [$upstream getInst]]} {
      return [list $head 1 [lrange $nets 1 end]]
    }
    set current [$upstream getInst]
  }
}

# Outputs of buffers of the clock's ungated tree, outside a given fanout
proc eco_taps {clock skip} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![eco_is_buffer $inst] || [dict exists $skip [eco_sta_name $inst]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [eco_chain $inst] head gated above
    if {$gated} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/Y]
    if {$pin eq "" || [get_full_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    lappend nets [$output getNet]
  }
  return $nets
}

proc eco_fanout {inst} {
  set seen [dict create [eco_sta_name $inst] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set next [$iterm getInst]
      if {![dict exists $seen [eco_sta_name $next]]} {
        dict set seen [eco_sta_name $next] 1
        lappend queue $next
      }
    }
  }
  return $seen
}

puts $eco_report "port registers: [dict size $port_cells]"
set period_ps [expr {[sta::time_ui_sta [get_property [get_clocks clk] period]] * 1e12}]
set aim_ps    [expr {$share * $period_ps - $margin_ps}]
set extracted [eco_offsets]
set before_worst [eco_worst $extracted]
set before_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set before_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $eco_report [format "aim %.1f ps (%.0f%% of %.1f ps less %.1f); before: worst port-register offset %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
  $aim_ps [expr {$share * 100}] $period_ps $margin_ps [eco_worst $extracted] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Chains to move: {head {clock gated above pins}}
set moves {}
dict for {clock pins} $extracted {
  dict for {pin corners} $pins {
    if {abs([eco_signed $corners]) <= $aim_ps} {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin [get_pins $pin]] 0]
    set driver [eco_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      puts $eco_report "$pin: [format %+.1f [eco_signed $corners]] ps, not driven by a buffer, left"
      continue
    }
    lassign [eco_chain [$driver getInst]] head gated above
    dict set moves [$head getName] [list $clock $gated $above]
  }
}
if {[dict size $moves] == 0} {
  puts $eco_report "nothing to move"
  close $eco_report
  exit 0
}

# ---------------------------------------------------------------------------
# Choice, on the placement estimate
# ---------------------------------------------------------------------------

# The port registers in a chain's fanout
proc eco_chain_pins {head clock} {
  set pins {}
  set fanout [eco_fanout $head]
  dict for {pin corners} [dict get $::extracted $clock] {
    set inst [lindex [split $pin /] 0]
    if {[dict exists $fanout $inst]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Arrivals of a few clock pins, {pin {corner ps}}, on the present wiring
proc eco_pin_arrivals {clock pins} {
  sta::worst_slack_cmd max
  set result {}
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    dict for {corner time} [dict get $found $clock] {
      dict set result $pin $corner [expr {$time * 1e12}]
    }
  }
  return $result
}

# Predicted worst offset of the pins: extracted, plus the change the estimate
# gives between the present wiring and the trial. A single chain moves the
# mean of some 2,000 registers by a fraction of a picosecond, which is left out.
proc eco_predict {clock pins base} {
  set now [eco_pin_arrivals $clock $pins]
  set worst 0.0
  foreach pin $pins {
    dict for {corner offset} [dict get $::extracted $clock $pin] {
      set delta [expr {[dict get $now $pin $corner] - [dict get $base $pin $corner]}]
      set worst [expr {max($worst, abs($offset + $delta))}]
    }
  }
  return $worst
}

# Candidate nets of the free tree for a chain: the nearest eight whose driver
# arrives from 150 ps ahead of the chain's target to the target itself, the
# window that the tree step's own moves use. T6's trials over every tree net
# had not ended after 16 minutes. Only the tree's own buffers serve: the
# delay buffers in front of clock gates are weak, and a leaf buffer on their
# net arrived 80 to 100 ps late in T6's trials.
set eco_tree_master BUFx12*
proc eco_near_taps {clock head shift_ps} {
  set dbu [$::block getDbUnitsPerMicron]
  set input [$head findITerm A]
  lassign [$input getAvgXY] found x y
  set target [expr {[sta::time_ui_sta [get_property [get_pins [eco_sta_name $head]/A] arrival_max_rise]] * 1e12 + $shift_ps}]
  set keyed {}
  foreach net [eco_taps $clock [eco_fanout $head]] {
    set driver [eco_driver $net]
    if {![string match $::eco_tree_master [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrival [expr {[sta::time_ui_sta [get_property [get_pins [eco_sta_name [$driver getInst]]/Y] arrival_max_rise]] * 1e12}]
    if {$arrival > $target || $arrival < $target - 150.0} {
      continue
    }
    lassign [$driver getAvgXY] found tx ty
    lappend keyed [list [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}] $net]
  }
  return [lmap entry [lrange [lsort -real -index 0 $keyed] 0 7] {lindex $entry 1}]
}

estimate_parasitics -placement
set chosen {}
dict for {name entry} $moves {
  lassign $entry clock gated above
  set head  [$block findInst $name]
  set input [$head findITerm A]
  set original [$input getNet]
  set pins [eco_chain_pins $head $clock]
  set base [eco_pin_arrivals $clock $pins]
  set before [eco_predict $clock $pins $base]
  set signed 0.0
  foreach pin $pins {
    set offset [eco_signed [dict get $extracted $clock $pin]]
    if {abs($offset) > abs($signed)} {
      set signed $offset
    }
  }
  set candidates [expr {$gated ? $above : [eco_near_taps $clock $head [expr {-$signed}]]}]
  set best [list $original $before]
  foreach net $candidates {
    if {$net eq $original} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set worst [eco_predict $clock $pins $base]
    if {$worst < [lindex $best 1]} {
      set best [list $net $worst]
    }
  }
  $input disconnect
  $input connect $original
  estimate_parasitics -placement
  if {[lindex $best 0] eq $original} {
    puts $eco_report [format "%s: %d port registers, worst %.1f ps, no other net served" $name [llength $pins] $before]
    continue
  }
  lappend chosen [list $head [lindex $best 0] $original]
  puts $eco_report [format "%s: %d port registers, from %s to %s, predicted worst %.1f -> %.1f ps" \
    $name [llength $pins] [$original getName] [[lindex $best 0] getName] $before [lindex $best 1]]
}
flush $eco_report
if {[llength $chosen] == 0} {
  puts $eco_report "nothing moved"
  close $eco_report
  exit 0
}

# ---------------------------------------------------------------------------
# Move and route
# ---------------------------------------------------------------------------

proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

global_route -start_incremental
set touched [dict create]
foreach move $chosen {
  lassign $move head net original
  set input [$head findITerm A]
  $input disconnect
  $input connect $net
  foreach each [list $net $original] {
    dict set touched [$each getName] $each
  }
}
set unrouted 0
dict for {name net} $touched {
  incr unrouted [eco_unroute $net]
}
puts $eco_report [format "route   %d nets touched, %d wires removed" [dict size $touched] $unrouted]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock_tap.rpt

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set drt_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/6_eco_clock_tap_drc.rpt \
  -output_maze $::env(OBJECTS_DIR)/6_eco_clock_tap_maze.log] \
  $arguments]

# A wire left in place can bar a moved pin (DRT-1231): nets named in the error
# lose their wires too, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$drt_args} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == $drt_attempts} {
    error $message
  }
  set freed 0
  foreach word [regexp -all -inline {[^\s,;:'"]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      incr freed [eco_unroute $net]
    }
  }
  if {$freed == 0} {
    error $message
  }
  puts $eco_report [format "route   attempt %d: DRT-1231, %d more wires removed" $attempt $freed]
}
set violations [detailed_route_num_drvs]
puts $eco_report [format "route   %d DRC violations after detailed route" $violations]
if {$violations > 0} {
  error "eco_clock_tap: $violations routing violations after the move"
}
if {![design_is_routed -verbose]} {
  error "eco_clock_tap: nets left unrouted"
}
global_connect
# Written before extraction, which drops the router's patches from the wires
# (run T3 lost its minimum-area patches so, and failed sign-off's routing).
# It becomes 6_1_fill.odb, with the marker that makes the flow use it, only
# when the extracted offsets improve and neither setup nor hold falls below
# zero or its value before, so that placement estimates that misjudge a
# routed wire leave 6_final as it was.
set trial_db $::env(OBJECTS_DIR)/6_eco_clock_tap.odb
orfs_write_db $trial_db

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set spef $::env(OBJECTS_DIR)/6_eco_clock_tap.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
eco_read_parasitics $spef
set after [eco_offsets]
set after_worst [eco_worst $after]
set after_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set after_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $eco_report [format "after: worst port-register offset %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
  $after_worst $after_setup $after_hold]
# Hold counts too: on a copy of T6 the routed moves took the offset from 53.3
# to 51.9 ps and hold from +0.3 to -15.5 ps.
set keep [expr {$after_worst < $before_worst && $after_setup >= min(0.0, $before_setup) \
  && $after_hold >= min(0.0, $before_hold)}]
puts $eco_report [expr {$keep ? "kept: written as 6_1_fill.odb" : "discarded: 6_final stands"}]
puts $eco_report [format "elapsed %d s" [expr {[clock seconds] - $started}]]
close $eco_report

if {$keep} {
  file copy -force $trial_db $::env(RESULTS_DIR)/6_1_fill.odb
  close [open $changed w]
}
