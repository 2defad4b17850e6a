# ---------------------------------------------------------------------------
# report_hold_cells.tcl  Hold cells by path class, and cell growth
# ---------------------------------------------------------------------------

# Run through ORFS. HOLD_REPORT_STAGE picks the database: 6_final (default)
# with its extracted parasitics, or 4_cts with placement estimates. Writes
# REPORTS_DIR/hold_cells_STAGE.txt.

source $::env(SCRIPTS_DIR)/load.tcl

set stage [expr {[info exists ::env(HOLD_REPORT_STAGE)] ? $::env(HOLD_REPORT_STAGE) : "6_final"}]
if {$stage ni {6_final 4_cts}} {
  error "report_hold_cells: unknown stage $stage, expected 6_final or 4_cts"
}
if {![info exists ::env(HOLD_SLACK_MARGIN)]} {
  error "report_hold_cells: HOLD_SLACK_MARGIN is not set"
}
foreach file [list $stage.odb $stage.sdc 3_place.odb] {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    error "report_hold_cells: missing $::env(RESULTS_DIR)/$file"
  }
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Hold cells
set block [ord::get_db_block]
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0} {
  error "report_hold_cells: no hold cells in $stage of $::env(DESIGN_NAME)"
}

# ---------------------------------------------------------------------------
# Netlist walks
# ---------------------------------------------------------------------------

proc is_delay_cell {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# The database keeps the netlist's escapes, such as \[ for a bracket, and the
# timer does not.
proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net source, as port or pin
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Back to the chain's driver
proc chain_source {inst} {
  while {1} {
    set input [signal_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set source [net_source [$input getNet]]
    if {[lindex $source 0] ne "pin" || ![is_delay_cell [[lindex $source 1] getInst]]} {
      return $source
    }
    set inst [[lindex $source 1] getInst]
  }
}

# Forward to every load
proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue  [lassign $queue current]
    set output [signal_output $current]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_delay_cell [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

# Clock gate ahead of a register
proc clock_gate_of {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set source [net_source $net]
    if {[lindex $source 0] ne "pin"} {
      return ""
    }
    set driver [[lindex $source 1] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [[signal_input $driver] getNet]
  }
  return ""
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# A partition's registers sit behind its own tree, which the timer leaves
# inside the partition's clock-to-output arcs. The midpoint of its fast view's
# min_clock_tree_path and max_clock_tree_path is added at the partition's clock
# pin, to stand for the mean arrival of its registers.
set tree_delay [dict create]
foreach library $::env(FAST_LIB_FILES) {
  if {[file extension $library] eq ".gz"} {
    continue
  }
  set stream [open $library]
  set cell   ""
  set pin    ""
  set armed  ""
  while {[gets $stream text] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $text -> cell]
        || [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text -> pin]} {
      set armed ""
    } elseif {[regexp {(min|max)_clock_tree_path} $text -> kind]} {
      set armed $kind
    } elseif {$armed ne "" && [regexp {values\s*\(\s*"([-0-9.eE]+)} $text -> delay]} {
      dict set tree_delay "$cell $pin" $armed $delay
      set armed ""
    }
  }
  close $stream
}

# The early arrival over both corners is the fast corner's. A port's delays
# are set against a register near the mean arrival of its clock, so that mean
# stands in for the clock end of a port.
set clock_arrival [dict create]
set clock_mean    [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set values     {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set owner [get_cells -of_objects $pin]
    if {![get_property $owner is_macro]} {
      lappend values $arrival
    }
    set key   "[get_property $owner ref_name] [get_property $pin lib_pin_name]"
    if {[dict exists $tree_delay $key]} {
      set delays  [dict values [dict get $tree_delay $key]]
      set arrival [expr {$arrival + [tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    dict set clock_arrival "[get_full_name $owner] $clock_name" $arrival
  }
  if {[llength $values] > 0} {
    dict set clock_mean $clock_name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

proc clock_end {pin clock} {
  if {$clock eq ""} {
    return ""
  }
  set clock_name [get_name $clock]
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    if {[dict exists $::clock_mean $clock_name]} {
      return [dict get $::clock_mean $clock_name]
    }
    return ""
  }
  set key "[get_full_name [get_cells -of_objects $pin]] $clock_name"
  if {[dict exists $::clock_arrival $key]} {
    return [dict get $::clock_arrival $key]
  }
  return ""
}

proc module_of {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return "(port)"
  }
  set owner [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^([^.]+)\.} $owner -> module]} {
    return $module
  }
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    return $owner
  }
  return "(level)"
}

# ---------------------------------------------------------------------------
# Hold cells by class
# ---------------------------------------------------------------------------

set classes    {scan_shift port_input port_output macro register_shift others}
set members    [dict create]
set modules    [dict create]
set skews      [dict create]
set segments   [dict create]
set slacks     [dict create]
set unmeasured 0
foreach class $classes {
  dict set members $class 0
  dict set modules $class [dict create]
  dict set skews   $class {}
  dict set slacks  $class {}
}

foreach inst $hold_cells {
  set source [chain_source $inst]
  set sinks  [chain_sinks $inst]
  set source_inst ""
  if {[lindex $source 0] eq "pin"} {
    set source_inst [[lindex $source 1] getInst]
  }

  # Class, first match wins
  set scan_loads {}
  set to_port    0
  set to_macro   0
  set to_data    0
  foreach sink $sinks {
    lassign $sink kind term
    if {$kind eq "port"} {
      set to_port 1
      continue
    }
    set load [$term getInst]
    set pin  [[$term getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set to_macro 1
    } elseif {[is_register $load] && $pin eq "SI"} {
      lappend scan_loads $load
    } elseif {[is_register $load] && $pin eq "D"} {
      set to_data 1
    }
  }
  if {[llength $scan_loads] > 0} {
    set class scan_shift
  } elseif {[lindex $source 0] eq "port"} {
    set class port_input
  } elseif {$to_port} {
    set class port_output
  } elseif {$to_macro || ($source_inst ne "" && [[$source_inst getMaster] isBlock])} {
    set class macro
  } elseif {$source_inst ne "" && [is_register $source_inst] && $to_data} {
    set class register_shift
  } else {
    set class others
  }
  dict incr members $class

  # Scan segments and their gates
  if {$class eq "scan_shift" && $source_inst ne "" && [is_register $source_inst]} {
    foreach load $scan_loads {
      set key "[sta_name $source_inst] [sta_name $load]"
      if {[dict exists $segments $key]} {
        continue
      }
      set launch_gate  [clock_gate_of $source_inst]
      set capture_gate [clock_gate_of $load]
      if {$launch_gate eq $capture_gate} {
        set branch same
      } elseif {$launch_gate eq "" || $capture_gate eq ""} {
        set branch gated_ungated
      } else {
        set branch gate_gate
      }
      set skew    ""
      set clock   [get_name [lindex [get_property [get_pins [sta_name $load]/CLK] clocks] 0]]
      set launch  "[sta_name $source_inst] $clock"
      set capture "[sta_name $load] $clock"
      if {[dict exists $clock_arrival $launch] && [dict exists $clock_arrival $capture]} {
        set skew [expr {[dict get $clock_arrival $capture] - [dict get $clock_arrival $launch]}]
      }
      dict set segments $key [list $branch $skew]
    }
  }

  # Worst hold path through the cell
  set output [get_pins [sta_name $inst]/[[[signal_output $inst] getMTerm] getName]]
  set path   [lindex [find_timing_paths -path_delay min -through $output -scenes fast] 0]
  if {$path eq ""} {
    incr unmeasured
    continue
  }
  set start   [get_property $path startpoint]
  set end     [get_property $path endpoint]
  set launch  [clock_end $start [get_property $path startpoint_clock]]
  set capture [clock_end $end [get_property $path endpoint_clock]]
  set counts  [dict get $modules $class]
  dict incr counts [module_of $end]
  dict set modules $class $counts
  if {$launch ne "" && $capture ne ""} {
    dict lappend skews $class [expr {$capture - $launch}]
  }

  # Slack less hold cell delay
  set slack    [get_property $path slack]
  set delay    0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [string match hold*/* [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  dict lappend slacks $class [list $slack [expr {$slack - $delay}]]
}

# ---------------------------------------------------------------------------
# Cells by kind, placed and at this stage
# ---------------------------------------------------------------------------

# place* buffers come from repair during global placement, so they are
# counted with the other repair buffers.
proc cell_kinds {block} {
  set kinds [dict create]
  foreach kind {clock hold repair port_buffer logic macro tap fill} {
    dict set kinds $kind 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    set output [signal_output $inst]
    switch -glob -- [$master getType] {
      CORE_SPACER  { set kind fill }
      CORE_WELLTAP -
      ENDCAP*      { set kind tap }
      BLOCK*       { set kind macro }
      default {
        if {[string match ICG* [$master getName]]
            || [regexp {^(clkbuf|clkload|clkleaf|delaybuf)} $name]
            || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
          set kind clock
        } elseif {[string match hold* $name]} {
          set kind hold
        } elseif {[regexp {^(rebuffer|split|wire|load_slew|max_cap|fanout|place|clone)} $name]} {
          set kind repair
        } elseif {[regexp {^(input|output)[0-9]} $name]} {
          set kind port_buffer
        } else {
          set kind logic
        }
      }
    }
    dict incr kinds $kind
  }
  return $kinds
}

# Placed database, read beside the loaded one
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(RESULTS_DIR)/3_place.odb
set placed [cell_kinds [[$placed_db getChip] getBlock]]
odb::dbDatabase_destroy $placed_db
set staged [cell_kinds $block]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/hold_cells_$stage.txt w]

proc line {text} {
  upvar report report
  puts $text
  puts $report $text
}

set labels {
  scan_shift     "scan shift"
  port_input     "port input"
  port_output    "port output"
  macro          "SRAM or partition"
  register_shift "register shift"
  others         "others"
}
set total [llength $hold_cells]
line "level $::env(DESIGN_NAME), stage $stage, hold cells $total"
dict for {key delays} $tree_delay {
  set values [lmap {kind delay} $delays {format "%s %.1f" $kind $delay}]
  line "clock tree inside $key, fast view: [join $values ", "] ps"
}
line ""

line "Hold cells by the class of path they serve, with the load modules"
line [format "%-18s %6s %6s   %s" class cells share "top load modules (cells)"]
foreach class $classes {
  set count [dict get $members $class]
  set ranked [lsort -stride 2 -index 1 -integer -decreasing [dict get $modules $class]]
  set top {}
  foreach {module cells} [lrange $ranked 0 5] {
    lappend top "$module $cells"
  }
  line [format "%-18s %6d %5.1f%%   %s" [dict get $labels $class] $count \
    [expr {100.0 * $count / $total}] [join $top ", "]]
}
line [format "%-18s %6d" "no hold path" $unmeasured]
line ""

line "Scan segments with hold cells, by the clock gates of their two registers"
line [format "%-18s %6s %8s %8s %8s %s" branches segments "min" "mean" "max" "(capture - launch, ps)"]
foreach {branch label} {same "same branch" gated_ungated "gated, ungated" gate_gate "two gates"} {
  set count  0
  set values {}
  dict for {key entry} $segments {
    lassign $entry kind skew
    if {$kind ne $branch} {
      continue
    }
    incr count
    if {$skew ne ""} {
      lappend values $skew
    }
  }
  if {[llength $values] == 0} {
    line [format "%-18s %6d %8s %8s %8s" $label $count - - -]
    continue
  }
  set sorted [lsort -real $values]
  line [format "%-18s %6d %8.1f %8.1f %8.1f" $label $count [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}
line ""

line "Clock arrival at capture minus launch, fast corner, over each class's hold cells"
line [format "%-18s %6s %8s %8s %8s %8s" class cells measured "min ps" "mean ps" "max ps"]
foreach class $classes {
  set values [dict get $skews $class]
  set count  [dict get $members $class]
  if {[llength $values] == 0} {
    line [format "%-18s %6d %8d %8s %8s %8s" [dict get $labels $class] $count 0 - - -]
    continue
  }
  set sorted [lsort -real $values]
  line [format "%-18s %6d %8d %8.1f %8.1f %8.1f" [dict get $labels $class] $count [llength $values] \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}
line ""

set margin $::env(HOLD_SLACK_MARGIN)
line "Worst hold slack through each hold cell, fast corner, now and less the hold cells' delay"
line [format "%-18s %6s %8s %8s %8s %8s %8s %8s %8s" class cells "now min" "mean" "less min" "mean" \
  "below 0" "0-$margin" "over $margin"]
foreach class $classes {
  set pairs [dict get $slacks $class]
  if {[llength $pairs] == 0} {
    line [format "%-18s %6d %8s %8s %8s %8s %8s %8s %8s" [dict get $labels $class] 0 - - - - - - -]
    continue
  }
  set now     [lmap pair $pairs {lindex $pair 0}]
  set without [lmap pair $pairs {lindex $pair 1}]
  set below   0
  set over    0
  foreach value $without {
    if {$value < 0} {
      incr below
    } elseif {$value >= $margin} {
      incr over
    }
  }
  line [format "%-18s %6d %8.1f %8.1f %8.1f %8.1f %8d %8d %8d" [dict get $labels $class] [llength $pairs] \
    [tcl::mathfunc::min {*}$now] [expr {[tcl::mathop::+ {*}$now] / [llength $now]}] \
    [tcl::mathfunc::min {*}$without] [expr {[tcl::mathop::+ {*}$without] / [llength $without]}] \
    $below [expr {[llength $pairs] - $below - $over}] $over]
}
line ""

line "Cells by kind, placed (3_place) and at $stage"
line [format "%-30s %8s %8s %8s" kind 3_place $stage added]
set kind_labels {
  clock       "clock buffers and gates"
  hold        "hold"
  repair      "timing and slew repair"
  port_buffer "input and output buffers"
  logic       "logic"
}
set placed_total 0
set staged_total 0
foreach {kind label} $kind_labels {
  set before [dict get $placed $kind]
  set after  [dict get $staged $kind]
  incr placed_total $before
  incr staged_total $after
  line [format "%-30s %8d %8d %+8d" $label $before $after [expr {$after - $before}]]
}
line [format "%-30s %8d %8d %+8d" total $placed_total $staged_total [expr {$staged_total - $placed_total}]]
foreach {kind label} {macro "macros, not counted" tap "tap cells, not counted" fill "fill cells, not counted"} {
  line [format "%-30s %8d %8d" $label [dict get $placed $kind] [dict get $staged $kind]]
}
close $report
