# ---------------------------------------------------------------------------
# eco_repair_design.tcl  Slew and load repair on the routed level
# ---------------------------------------------------------------------------

# Run through ORFS on 6_final with its extracted parasitics. Nets that miss
# the Liberty's slew or capacitance limits once routed are buffered or their
# drivers resized. Cells already placed stay where they are: only new and
# resized cells are legalized, and only the nets they touch are routed again.
# The result is written as 6_1_fill.odb, with 6_eco_repair.changed beside it,
# from which the flow's final report and GDS are made again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)

# The top's flow holds its nets to a tighter slew than the library's
# (top_flow.sdc). Routed repair works to the library limits that sign-off
# judges, so that nets between the two are not rerouted.
set_max_transition 1e6 [current_design]

# Unchanged nets are judged on extraction rather than estimates, so the
# placement margins (SLEW_MARGIN, CAP_MARGIN) would buffer hundreds of nets
# that meet their limits.
set block        [ord::get_db_block]
set corners      $::env(CORNERS)
set slew_margin  10
set cap_margin   10
set wire_max_um  150
set drt_attempts 3
set started      [clock seconds]

if {![env_var_exists_and_non_empty RCX_RULES] || ![file readable $::env(RCX_RULES)]} {
  error "eco_repair_design: no extraction rules (RCX_RULES), slews after repair cannot be checked"
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

proc eco_read_parasitics {spef} {
  foreach corner $::corners {
    log_cmd read_spef -corner $corner $spef
  }
}

# Slew and capacitance violators of one corner, counted from the report
proc eco_limits {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes $corner
  set text [sta::redirect_string_end]
  set slew 0
  set cap  0
  set pins {}
  set section ""
  foreach line [split $text "\n"] {
    if {[string match "max slew*" $line]} {
      set section slew
    } elseif {[string match "max capacitance*" $line]} {
      set section cap
    } elseif {[string match "*(VIOLATED)*" $line]} {
      incr $section
      lappend pins [lindex $line 0]
    }
  }
  return [list $slew $cap $text $pins]
}

proc eco_check {label} {
  set total 0
  foreach corner $::corners {
    lassign [eco_limits $corner] slew cap text
    puts $::eco_report [format "%-7s %-5s  slew violators %4d  capacitance violators %4d" \
      $label $corner $slew $cap]
    if {$slew + $cap > 0} {
      puts $::eco_report [string trim $text]
      puts $::eco_report ""
    }
    incr total [expr {$slew + $cap}]
  }
  puts $::eco_report [format "%-7s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  flush $::eco_report
  return $total
}

# With nothing to repair, 6_final stands and no database is written. The
# flow scripts are sourced at the top level, where only exit ends them.
set changed $::env(RESULTS_DIR)/6_eco_repair.changed
file delete $changed
eco_read_parasitics $::env(RESULTS_DIR)/6_final.spef
set eco_report [open $::env(REPORTS_DIR)/6_eco_repair_design.txt w]
if {[eco_check before] == 0} {
  puts $eco_report "nothing to repair"
  close $eco_report
  exit 0
}

# ---------------------------------------------------------------------------
# Faster flavours
# ---------------------------------------------------------------------------

# A driver swapped to a faster Vt keeps its footprint and pins, so the routing
# stands. One hold cell (HB4xp67, R) on a 51 um scan hop of the slice missed
# the limit by 6 ps and passes as L. Buffering it instead took a 69-minute
# route in R6 and stopped on DRT-1231 in R8. A swap stays only while hold
# keeps its floor.
proc eco_faster {master_name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master_name]} {
      return [string range $master_name 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

proc eco_violating_drivers {} {
  set drivers {}
  foreach corner $::corners {
    foreach name [lindex [eco_limits $corner] 3] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {$inst ni $drivers} {
          lappend drivers $inst
        }
      }
    }
  }
  return $drivers
}

set hold_floor [expr {min(10.0, [sta::worst_slack_cmd min] * 1e12)}]
set swaps 0
foreach name [eco_violating_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set original [[$inst getMaster] getName]
  set kept $original
  for {set twin [eco_faster $original]} {$twin ne ""} {set twin [eco_faster $twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      break
    }
    $inst swapMaster $master
    if {[sta::worst_slack_cmd min] * 1e12 < $hold_floor} {
      break
    }
    set kept $twin
    if {[lsearch -exact [eco_violating_drivers] $name] < 0} {
      break
    }
  }
  if {$kept ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $kept]
  }
  if {$kept ne $original} {
    incr swaps
    puts $eco_report [format "swap    %s %s -> %s" $name $original $kept]
  }
}

# With every miss mended by swaps the wires stand, and the database is written
# without routing.
if {$swaps > 0 && [eco_check swapped] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts $eco_report [format "repair  %d cells swapped to a faster flavour, no routing" $swaps]
  puts $eco_report [format "elapsed %d s" [expr {[clock seconds] - $started}]]
  close $eco_report
  close [open $changed w]
  exit 0
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every placed cell is locked, so that legalization moves only what repair adds
log_cmd remove_fillers
set masters [dict create]
set locked  {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair reads the extraction of the nets it leaves alone. The nets it makes
# have no estimate until routed (EST-0027 here is expected), which is why the
# check after repair extracts afresh.
log_cmd global_route -start_incremental
# A two-pin net on the largest buffer can still miss its slew on wire alone,
# which repair does not see from its estimate: long wires are split as well.
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_wire_length $wire_max_um -verbose

set added   {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    $inst setPlacementStatus PLACED
  }
}
puts $eco_report [format "repair  %d cells added, %d resized" [llength $added] [llength $resized]]

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
log_cmd check_placement -verbose

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

proc eco_unroute {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set unrouted 0
set touched  [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr unrouted [eco_unroute $net]
    }
  }
}
puts $eco_report [format "route   %d nets touched, %d wires removed" [dict size $touched] $unrouted]

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair_design.rpt

# Detailed route arguments as in the flow's route stage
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
  -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -output_maze $::env(OBJECTS_DIR)/6_eco_maze.log] \
  $arguments]

# A wire left in place can bar a moved pin (DRT-1231). Nets named in the error
# lose their wires too, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {log_cmd detailed_route {*}$drt_args} message]} {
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
      continue
    }

    # The error may name a pin (instance/pin) instead
    set slash [string last / $word]
    if {$slash <= 0} {
      continue
    }
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr freed [eco_unroute [$iterm getNet]]
    }
  }
  if {$freed == 0} {
    error $message
  }
  puts $eco_report [format "route   attempt %d: DRT-1231, %d more wires removed" $attempt $freed]
}
puts $eco_report [format "route   %d DRC violations after detailed route" [detailed_route_num_drvs]]

if {![design_is_routed -verbose]} {
  error "eco_repair_design: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
puts $eco_report [format "route   %d antenna violations" [ant::antenna_violation_count]]

log_cmd filler_placement $::env(FILL_CELLS)
log_cmd check_placement
global_connect
# Written before extraction, which drops the router's patches from the wires.
# The marker that makes the flow use it follows only after the check.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# Extraction as in the flow's final report, read for every corner
set spef $::env(OBJECTS_DIR)/6_eco_repair_design.spef
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
eco_read_parasitics $spef

eco_check after
puts $eco_report [format "elapsed %d s" [expr {[clock seconds] - $started}]]
close $eco_report

close [open $changed w]
