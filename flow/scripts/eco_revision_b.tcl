# ---------------------------------------------------------------------------
# eco_revision_b.tcl  Revision B pin and timing ECO, routed
# ---------------------------------------------------------------------------

# Run through ORFS in the Revision B variant, on a copy of Revision A's routed
# database (revision_a.odb) and its extracted parasitics (revision_a.spef).
# The correction-out pins move 60 um east in their order. Paths of the
# sector-in and correction-out ports that miss the Revision B budgets lose
# hold delay cells where the hold slack through the cell allows it, and then
# get faster cells: a faster threshold voltage first, then a larger drive.
# The clock tree, the partitions and every other cell stay as they are. Only
# the nets whose pins moved, merged or changed shape are routed again. The
# result is written as 6_1_fill.odb and 6_1_fill.sdc, for the final report and
# GDS.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/revision_a.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_thread_count $::env(NUM_CORES)

if {![env_var_exists_and_non_empty RCX_RULES] || ![file readable $::env(RCX_RULES)]} {
  error "eco_revision_b: no extraction rules (RCX_RULES), the result cannot be timed"
}
if {![env_var_exists_and_non_empty FLOW_SDC] || ![string match *revision_b* $::env(MODE_SDC)]} {
  error "eco_revision_b: the Revision B constraints are not set (FLOW_SDC, MODE_SDC)"
}
if {![env_var_exists_and_non_empty DONT_USE_CELLS]} {
  error "eco_revision_b: no DONT_USE_CELLS, the setup repair cannot tell the barred cells"
}

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set eco_corners $::env(CORNERS)
set shift_um    60.0
set setup_ps    20.0
set hold_ps     15.0
set drt_attempts 3
set started     [clock seconds]
set eco_report  [open $::env(REPORTS_DIR)/6_eco_revision_b.txt w]

proc eco_read_parasitics {spef} {
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}
eco_read_parasitics $::env(RESULTS_DIR)/revision_a.spef

# Port delays count from the mean clock arrival of the built tree, so the
# constraints are read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc eco_ps {seconds} {
  return [expr {$seconds * 1e12}]
}
proc eco_summary {label} {
  puts $::eco_report [format "%-7s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [eco_ps [sta::worst_slack_cmd max]] [eco_ps [sta::total_negative_slack_cmd max]] \
    [eco_ps [sta::worst_slack_cmd min]]]
  flush $::eco_report
}

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------

set eco_inputs  [get_ports {si_valid si_data[*] co_ready}]
set eco_outputs [get_ports {si_ready co_valid co_data[*]}]

# Port path ends under a slack bound in ps: {end slack_ps start hold_cells}
# each. A search frees the paths of the one before, so each is read at once.
proc eco_port_ends {slack_max_ps} {
  set slack_max [sta::time_sta_ui [expr {$slack_max_ps * 1e-12}]]
  set ends {}
  foreach options [list [list -from $::eco_inputs] [list -to $::eco_outputs]] {
    foreach path_end [find_timing_paths {*}$options -path_delay max -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max $slack_max] {
      set pins  [[$path_end path] pins]
      set cells {}
      foreach pin $pins {
        if {[$pin is_top_level_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[string match HB* [get_property $cell ref_name]] && $name ni $cells} {
          lappend cells $name
        }
      }
      lappend ends [list [get_full_name [$path_end pin]] [eco_ps [$path_end slack]] \
                      [get_full_name [lindex $pins end]] $cells]
    }
  }
  return $ends
}

proc eco_port_table {label} {
  set worst {}
  foreach entry [eco_port_ends 1000.0] {
    lassign $entry end slack first
    set port [expr {[llength [get_ports -quiet $first]] ? $first : $end}]
    if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $slack $first $end]
    }
  }
  set rows [lsort -real -index 1 [lmap {port entry} $worst {list $port {*}$entry}]]
  puts $::eco_report "$label: worst setup slack of each sector-in and correction-out port, the first five"
  foreach row [lrange $rows 0 4] {
    lassign $row port slack first end
    puts $::eco_report [format "  %-14s %8.1f ps  %s -> %s" $port $slack $first $end]
  }
  flush $::eco_report
  return [expr {[llength $rows] ? [lindex $rows 0 1] : 1e3}]
}

eco_summary "before:"
set before_ports [eco_port_table "before"]

# ---------------------------------------------------------------------------
# Correction-out pins
# ---------------------------------------------------------------------------

# Each pin keeps its layer and shape and moves along the south edge. The
# shift is a whole number of M5 tracks, so every pin stays on its track.
proc eco_south_order {} {
  set pins {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == [[$::block getDieArea] yMin]} {
          lappend pins [list [$bterm getName] [$box xMin]]
        }
      }
    }
  }
  return [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
}
set order_before [eco_south_order]

set moved {}
foreach bterm [$block getBTerms] {
  if {![string match co_* [$bterm getName]]} {
    continue
  }
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $shift_um}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend moved [list [$bterm getName] $layer $x $y [$bterm getNet]]
}
global_route -start_incremental
foreach pin $moved {
  lassign $pin name layer x y net
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set order_after [eco_south_order]
if {$order_after ne $order_before} {
  error "eco_revision_b: the south pin order changed"
}
puts $eco_report [format "pins    %d correction-out pins moved %.1f um east, south pin order kept" \
  [llength $moved] $shift_um]

# ---------------------------------------------------------------------------
# Hold delay cells on port paths
# ---------------------------------------------------------------------------

# A hold cell on a failing port path is removed when the hold slack through it,
# less its own fastest delay, keeps the hold margin at every corner. The cell
# shared by most failing ends goes first. Gains and losses are estimates from
# the present wiring; the extracted result below decides.
proc eco_arrival {pin kind} {
  set pin [get_pins $pin]
  if {$kind eq "max"} {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  } else {
    set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  }
  return [eco_ps [sta::time_ui_sta $arrival]]
}

set failing {}
foreach entry [eco_port_ends $setup_ps] {
  lassign $entry end slack first cells
  dict set failing $end [list $slack $cells]
}
puts $eco_report [format "hold    %d port path ends under %.1f ps of setup slack" [dict size $failing] $setup_ps]

set considered {}
while {1} {
  set count {}
  dict for {end entry} $failing {
    lassign $entry slack cells
    if {$slack >= $setup_ps} {
      continue
    }
    foreach cell $cells {
      if {$cell ni $considered} {
        dict incr count $cell
      }
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $count]
  set chosen ""
  foreach {cell ends} $ranked {
    set gain [expr {[eco_arrival $cell/Y max] - [eco_arrival $cell/A max]}]
    set loss [expr {[eco_arrival $cell/Y min] - [eco_arrival $cell/A min]}]
    set hold [find_timing_paths -through [get_pins $cell/Y] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set hold_slack [expr {[llength $hold] ? [eco_ps [[lindex $hold 0] slack]] : 1e3}]
    set verdict [expr {$hold_slack - $loss >= $hold_ps ? "removed" : "kept"}]
    puts $eco_report [format "hold    %-16s %d ends, setup gain %.1f ps, hold %.1f -> %.1f ps, %s" \
      $cell $ends $gain $hold_slack [expr {$hold_slack - $loss}] $verdict]
    flush $eco_report
    if {$verdict eq "removed"} {
      set chosen $cell
      break
    }
    lappend considered $cell
  }
  if {$chosen eq ""} {
    break
  }
  lappend considered $chosen
  dict for {end entry} $failing {
    lassign $entry slack cells
    if {$chosen in $cells} {
      dict set failing $end [list [expr {$slack + $gain}] $cells]
    }
  }
  dict set removals $chosen 1
}
dict for {end entry} $failing {
  lassign $entry slack cells
  if {$slack < $setup_ps} {
    puts $eco_report [format "hold    %s predicted at %.1f ps with no cell left to remove" $end $slack]
  }
}

# The cell's loads move to its input net, whose wire is routed again. The
# resizer's remove_buffers left a cell behind a port in place, so the cell is
# taken out here.
proc eco_remove_cell {name} {
  set inst    [$::block findInst $name]
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} {
    error "eco_revision_b: $name drives a port"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $in_net
}

set merged {}
if {[info exists removals]} {
  foreach cell [dict keys $removals] {
    lappend merged [eco_remove_cell $cell]
  }
}
puts $eco_report [format "hold    %d delay cells removed" [expr {[info exists removals] ? [dict size $removals] : 0}]]

# ---------------------------------------------------------------------------
# Setup repair on port paths
# ---------------------------------------------------------------------------

# Port path ends still under the setup target get faster cells on their data
# paths: a faster threshold voltage first (R, L, SL), which keeps footprint and
# wires, then a larger drive, legalized alone. Registers, clock cells and
# partitions keep their masters, since the tree and the partitions are frozen.
# A change stays only while hold through the cell keeps the hold margin at
# every corner and the design's hold WNS and setup TNS do not fall.

# Changed nets
# Revision A's extraction holds the old wires of the nets whose pins moved or
# merged, and those no longer reach the pins (T6: co_ready read -60.7 ps on
# them and -89.0 ps once routed). Their placement estimate, in the
# extraction's units, takes their place in a copy that the repair is timed on.
proc eco_spef_units {path} {
  set scales {FF 1e-15 PF 1e-12 OHM 1.0 KOHM 1e3}
  set units [dict create]
  set file [open $path]
  while {[dict size $units] < 2 && [gets $file line] >= 0} {
    if {[regexp {^\*([CR])_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      if {![dict exists $scales $unit]} {
        close $file
        error "eco_revision_b: $path gives its unit $kind in $unit"
      }
      dict set units $kind [expr {$value * [dict get $scales $unit]}]
    }
  }
  close $file
  if {[dict size $units] < 2} {
    error "eco_revision_b: $path names no capacitance or resistance unit"
  }
  return [list [dict get $units C] [dict get $units R]]
}

# SPEF lines are split by pattern, not as Tcl lists, which would drop the
# escapes in names.
proc eco_splice_parasitics {extraction estimate nets path} {
  lassign [eco_spef_units $extraction] capacitance_unit resistance_unit
  lassign [eco_spef_units $estimate] capacitance_from resistance_from
  set scale [dict create CAP [expr {$capacitance_from / $capacitance_unit}] \
               RES [expr {$resistance_from / $resistance_unit}]]

  # Estimated sections, scaled
  set sections ""
  set found [dict create]
  set part ""
  set file [open $estimate]
  while {[gets $file line] >= 0} {
    set line [string trimright $line]
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)$} $line -> name total]} {
      set part ""
      if {[dict exists $nets [string map {\\ {}} $name]]} {
        set part CONN
        dict set found [string map {\\ {}} $name] 1
        set line "*D_NET $name [expr {$total * [dict get $scale CAP]}]"
      }
    } elseif {$part ne "" && [dict exists $scale [string range $line 1 end]]} {
      set part [string range $line 1 end]
    } elseif {[dict exists $scale $part] && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set line $head[expr {$value * [dict get $scale $part]}]
    }
    if {$part ne ""} {
      append sections $line\n
    }
    if {$line eq "*END"} {
      set part ""
    }
  }
  close $file
  foreach name [dict keys $nets] {
    if {![dict exists $found $name]} {
      error "eco_revision_b: $estimate has no estimate of net $name"
    }
  }

  # Extraction less those nets
  set mapped [dict create]
  set skip 0
  set in  [open $extraction]
  set out [open $path w]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
      if {[dict exists $nets [string map {\\ {}} $name]]} {
        dict set mapped $index 1
      }
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      set skip [expr {[dict exists $mapped $name] || [dict exists $nets [string map {\\ {}} $name]]}]
    }
    if {!$skip} {
      puts $out $line
    } elseif {[string trim $line] eq "*END"} {
      set skip 0
    }
  }
  puts -nonewline $out $sections
  close $in
  close $out
}

set changed_nets [dict create]
foreach net [concat [lmap pin $moved {lindex $pin 4}] $merged] {
  dict set changed_nets [string map {\\ {}} [$net getName]] 1
}
# The extraction's couplings to the removed cells' nets draw STA-1648 and
# STA-1650 on reading, which is expected.
set estimate $::env(OBJECTS_DIR)/6_eco_revision_b_estimate
estimate_parasitics -placement -spef_file $estimate.spef
foreach corner $eco_corners {
  set spliced $::env(OBJECTS_DIR)/6_eco_revision_b_predicted_$corner.spef
  eco_splice_parasitics $::env(RESULTS_DIR)/revision_a.spef ${estimate}_$corner.spef $changed_nets $spliced
  read_spef -corner $corner $spliced
}

# Paths and cells
# The worst port path to an end, as {slack_ps cells}: its data cells, each
# {sta_cell db_inst}, with no register, clock cell or partition. A search
# gives a path for each path group, so the paths are sorted by slack.
proc eco_end_path {end} {
  if {[llength [get_ports -quiet $end]]} {
    set options [list -to [get_ports $end]]
  } else {
    set options [list -from $::eco_inputs -to [get_pins $end]]
  }
  set path_end [lindex [find_timing_paths {*}$options -path_delay max -group_path_count 1 \
                          -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "eco_revision_b: no port path to $end"
  }
  set cells {}
  set seen {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getName] in $seen} {
      continue
    }
    lappend seen [$inst getName]
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend cells [list $cell $inst]
    }
  }
  return [list [eco_ps [$path_end slack]] $cells]
}

# Worst hold slack through a cell's outputs, in ps, at each corner
proc eco_cell_hold {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set slacks {}
  foreach corner $::eco_corners {
    set paths [find_timing_paths -through $outputs -path_delay min -scenes $corner \
                 -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $paths] ? [eco_ps [[lindex $paths 0] slack]] : 1e3}]
  }
  return $slacks
}

# Faster flavour of a master, as in eco_repair_design.tcl
proc eco_faster {master_name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master_name]} {
      return [list [string range $master_name 0 end-[string length $slow]]$fast]
    }
  }
  return {}
}

# The next two larger drives of a master's function in its flavour, none that
# the flow bars (DONT_USE_CELLS)
set drive_pattern {^(.+?)x(p?)(\d+)f?(_ASAP7_75t_(?:R|L|SL))$}
set eco_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend eco_masters [$master getName]
  }
}
proc eco_larger {master_name} {
  if {![regexp $::drive_pattern $master_name -> base point digits flavour]} {
    return {}
  }
  set drive [expr {$point eq "p" ? "0.$digits" : $digits}]
  set sizes {}
  foreach name $::eco_masters {
    if {![regexp $::drive_pattern $name -> other_base other_point other_digits other_flavour] ||
        $other_base ne $base || $other_flavour ne $flavour} {
      continue
    }
    set other [expr {$other_point eq "p" ? "0.$other_digits" : $other_digits}]
    set barred 0
    foreach pattern [env_var_or_empty DONT_USE_CELLS] {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$other > $drive && !$barred} {
      lappend sizes [list $other $name]
    }
  }
  return [lmap size [lrange [lsort -real -index 0 $sizes] 0 1] {lindex $size 1}]
}

# Each round tries every candidate master on the end's worst path and keeps
# the one that gains most; the end stops at the setup target or when nothing
# gains.
proc eco_repair {step end candidates} {
  while {1} {
    lassign [eco_end_path $end] slack cells
    if {$slack >= $::setup_ps} {
      break
    }
    set best {}
    set total_negative [eco_ps [sta::total_negative_slack_cmd max]]
    foreach entry $cells {
      lassign $entry cell inst
      set original [$inst getMaster]
      foreach name [$candidates [$original getName]] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
          continue
        }
        set gain [expr {[lindex [eco_end_path $end] 0] - $slack}]
        if {$gain > 0.1 && (![llength $best] || $gain > [lindex $best 0])} {
          set hold [eco_cell_hold $cell]
          if {[tcl::mathfunc::min {*}$hold] >= $::hold_ps &&
              [eco_ps [sta::worst_slack_cmd min]] >= $::hold_floor - 0.01 &&
              [eco_ps [sta::total_negative_slack_cmd max]] >= $total_negative - 0.01} {
            set best [list $gain $inst $original $master $hold]
          }
        }
        $inst swapMaster $original
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best gain inst original master hold
    $inst swapMaster $master
    dict set ::repair_changes $step [$inst getName] $inst
    puts $::eco_report [format "%-7s %-16s %s -> %s, %s %.1f -> %.1f ps, hold %s ps" $step \
      [$inst getName] [$original getName] [$master getName] $end $slack [expr {$slack + $gain}] \
      [join [lmap corner $::eco_corners slack $hold {format "%s %.1f" $corner $slack}] ", "]]
    flush $::eco_report
  }
}

# Predicted slack of every end, added to its entry, worst first
proc eco_repair_table {step} {
  set rows {}
  dict for {end entry} $::repair_ends {
    set slack [lindex [eco_end_path $end] 0]
    dict lappend ::repair_ends $end $slack
    lappend rows [list $end [lindex $entry 1] $slack]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row end before slack
    puts $::eco_report [format "%-7s %-50s %8.1f -> %8.1f ps, predicted" $step $end $before $slack]
  }
  flush $::eco_report
  return [expr {[llength $rows] ? [lindex [lsort -real -index 2 $rows] 0 2] : 1e3}]
}

# Ends under the target: {start before_ps stage_ps...} each
set repair_ends [dict create]
foreach entry [eco_port_ends $setup_ps] {
  lassign $entry end slack start
  dict set repair_ends $end [list $start $slack]
}
set repair_changes [dict create vt {} size {}]
set hold_floor [expr {min($hold_ps, [eco_ps [sta::worst_slack_cmd min]])}]
puts $eco_report [format "setup   %d port path ends under %.1f ps, %d moved or merged nets estimated" \
  [dict size $repair_ends] $setup_ps [dict size $changed_nets]]
puts $eco_report [format "setup   hold kept at %.1f ps through each changed cell, design hold WNS at %.1f ps" \
  $hold_ps $hold_floor]
dict for {end entry} $repair_ends {
  puts $eco_report [format "setup   %-50s %8.1f ps from %s, predicted" $end [lindex $entry 1] [lindex $entry 0]]
}

# Faster flavours, then larger drives
set worst [expr {[dict size $repair_ends] ? -1e3 : 1e3}]
foreach step {vt size} candidates {eco_faster eco_larger} {
  if {$worst >= $setup_ps} {
    puts $eco_report [format "%-7s no end under %.1f ps, nothing changed" $step $setup_ps]
    continue
  }
  set ends [lsort -real -index 1 [lmap {end entry} $repair_ends {list $end [lindex $entry end]}]]
  foreach row $ends {
    eco_repair $step [lindex $row 0] $candidates
  }
  puts $eco_report [format "%-7s %d cells changed" $step [dict size [dict get $repair_changes $step]]]
  set worst [eco_repair_table $step]
}

# Legalization
# Every other placed cell is locked, so that only the resized cells move.
set resized [dict values [dict get $repair_changes size]]
set sized_nets {}
if {[llength $resized]} {
  remove_fillers
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [lmap inst $resized {$inst getLocation}]
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set shifted 0
  foreach inst $resized place $places {
    if {[$inst getLocation] ne $place} {
      incr shifted
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $sized_nets} {
        lappend sized_nets $net
      }
    }
  }
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE BLOCK}} {
      incr placed
    }
  }
  puts $eco_report [format "size    %d cells resized, %d moved by legalization, of %d placed cells" \
    [llength $resized] $shifted $placed]
  if {$shifted > 0.05 * $placed} {
    error "eco_revision_b: legalization moved $shifted cells, over 5% of the top's cells"
  }
  eco_repair_table "placed"
}
if {[info exists removals] || [llength $resized]} {
  filler_placement $::env(FILL_CELLS)
}
puts $eco_report [format "setup   %d cells swapped faster, %d resized" \
  [dict size [dict get $repair_changes vt]] [llength $resized]]
eco_summary "repair:"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set touched [dict create]
foreach pin $moved {
  set net [[$block findBTerm [lindex $pin 0]] getNet]
  dict set touched [$net getName] $net
}
foreach net [concat $merged $sized_nets] {
  dict set touched [$net getName] $net
}

# Global routing takes up the nets whose connections changed. A net whose
# port moved is marked so by reconnecting the port.
dict for {name net} $touched {
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
}
set unrouted 0
dict for {name net} $touched {
  incr unrouted [eco_unroute $net]
}
puts $eco_report [format "route   %d nets touched, %d wires removed" [dict size $touched] $unrouted]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_revision_b.rpt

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
  -output_drc $::env(REPORTS_DIR)/6_eco_revision_b_drc.rpt \
  -output_maze $::env(OBJECTS_DIR)/6_eco_revision_b_maze.log] \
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
  error "eco_revision_b: $violations routing violations after the ECO"
}
if {![design_is_routed -verbose]} {
  error "eco_revision_b: nets left unrouted"
}
global_connect

# Written before extraction, which drops the router's patches from the wires
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set spef $::env(OBJECTS_DIR)/6_eco_revision_b.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
eco_read_parasitics $spef
eco_summary "after:"
set after_ports [eco_port_table "after"]
puts $eco_report "setup   ends of the setup repair: predicted before and after it, extracted"
dict for {end entry} $repair_ends {
  puts $eco_report [format "setup   %-50s %8.1f %8.1f %8.1f ps" $end \
    [lindex $entry 1] [lindex $entry end] [lindex [eco_end_path $end] 0]]
}
puts $eco_report [format "elapsed %d s" [expr {[clock seconds] - $started}]]
close $eco_report

if {$after_ports < 0} {
  error [format "eco_revision_b: a port path misses the Revision B budget by %.1f ps" [expr {-$after_ports}]]
}
