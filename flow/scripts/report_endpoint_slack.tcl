# ---------------------------------------------------------------------------
# report_endpoint_slack.tcl  Hold slack of every endpoint after the tree step
# ---------------------------------------------------------------------------

# Run through ORFS on a variant that holds 4_cts.odb, 4_cts.sdc and
# 6_final.odb. Writes REPORTS_DIR/endpoint_slack_CORNER.tsv for each corner.

source $::env(SCRIPTS_DIR)/load.tcl

foreach file {4_cts.odb 4_cts.sdc 6_final.odb} {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    error "report_endpoint_slack: missing $::env(RESULTS_DIR)/$file"
  }
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

# 4_cts.sdc is what repair timed against, with the port delays counted from
# the register that post_cts.tcl found at the mean clock arrival. FLOW_SDC is
# not read again, since after repair it picks another reference register.
load_design 4_cts.odb 4_cts.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cells changed after the tree step
# ---------------------------------------------------------------------------

# Routing adds hold and repair buffers, and the routed ECOs swap Vt flavours
# on setup paths and clock buffers at port registers. A path through such a
# change is timed on different cells at sign-off, so it is tagged.
set final_db    [odb::dbDatabase_create]
odb::read_db $final_db $::env(RESULTS_DIR)/6_final.odb
set final_block [[$final_db getChip] getBlock]

set swapped [dict create]
set removed 0
foreach inst [$block getInsts] {
  set later [$final_block findInst [$inst getName]]
  if {$later eq "NULL"} {
    incr removed
  } elseif {[[$later getMaster] getName] ne [[$inst getMaster] getName]} {
    dict set swapped [$inst getName] 1
  }
}

# Fill and tap cells carry no signal net and are not counted
set added 0
foreach inst [$final_block getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      incr added
      break
    }
  }
}
puts [format "after the tree step  %d cells added, %d removed, %d swapped" \
  $added $removed [dict size $swapped]]

# ---------------------------------------------------------------------------
# Netlist walks
# ---------------------------------------------------------------------------

# The database keeps the netlist's escapes and the timer drops them, so names
# are compared without backslashes.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [plain [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [plain [[$iterm getInst] getName]]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return NULL
}

# Cells and masters from a cell's clock pin back to the clock port
set chains [dict create]
proc clock_chain {block inst_name} {
  global chains
  if {[dict exists $chains $block $inst_name]} {
    return [dict get $chains $block $inst_name]
  }
  set chain {}
  set inst  [$block findInst $inst_name]
  set net   NULL
  if {$inst ne "NULL"} {
    set net [clock_input $inst]
  }
  while {$net ne "NULL" && [llength $chain] < 64} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend chain [list [$driver getName] [[$driver getMaster] getName]]
    set net [clock_input $driver]
  }
  dict set chains $block $inst_name $chain
  return $chain
}

# The routed Vt swap can reach buffers near the root of the tree, above most
# of the registers. The shared part of the launch and capture clock paths is
# left out, because a change there moves both ends alike.
proc clock_branches {block launch capture} {
  set first  [clock_chain $block $launch]
  set second [clock_chain $block $capture]
  while {[llength $first] > 0 && [llength $second] > 0
         && [lindex $first end 0] eq [lindex $second end 0]} {
    set first  [lrange $first 0 end-1]
    set second [lrange $second 0 end-1]
  }
  return [list $first $second]
}

# A path is tagged swap where one of its cells has another master in
# 6_final, buffer where one of its nets has gained a cell, and clock where
# its launch or capture clock branch has changed.
proc path_changes {path} {
  global block swapped final_block
  set tags     {}
  set previous ""
  set launch   ""
  set capture  ""
  set points   [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set name [get_full_name $pin]
      if {$previous ne ""} {
        set bterm [$final_block findBTerm $name]
        if {$bterm eq "NULL" || [net_driver [$bterm getNet]] ne $previous} {
          lappend tags buffer
        }
      }
      set previous $name
      continue
    }
    set iterm     [sta::sta_to_db_pin $pin]
    set inst_name [[$iterm getInst] getName]
    if {$point eq [lindex $points 0]} {
      set launch $inst_name
    }
    if {$point eq [lindex $points end]} {
      set capture $inst_name
    }
    if {[dict exists $swapped $inst_name]} {
      lappend tags swap
    }
    if {$previous ne "" && [$iterm getIoType] eq "INPUT"} {
      set later [$final_block findInst $inst_name]
      set net   NULL
      if {$later ne "NULL"} {
        set net [[$later findITerm [[$iterm getMTerm] getName]] getNet]
      }
      if {$net eq "NULL" || [net_driver $net] ne $previous} {
        lappend tags buffer
      }
    }
    set previous [plain $inst_name]
  }
  if {[clock_branches $block $launch $capture] ne [clock_branches $final_block $launch $capture]} {
    lappend tags clock
  }
  if {[llength $tags] == 0} {
    return "-"
  }
  return [join [lsort -unique $tags] ,]
}

# ---------------------------------------------------------------------------
# Endpoints by corner
# ---------------------------------------------------------------------------

# One worst path per endpoint, every endpoint with a hold check
set path_limit 1000000

foreach corner $::env(CORNERS) {
  set started [clock seconds]
  set paths   [find_timing_paths -path_delay min -scenes $corner \
                 -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "report_endpoint_slack: no hold path at corner $corner"
  }

  set table [open $::env(REPORTS_DIR)/endpoint_slack_$corner.tsv w]
  puts $table [join {endpoint cell slack_ps startpoint changed} \t]
  set worst ""
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set slack    [get_property $path slack]
    if {[get_property $endpoint is_port]} {
      set cell port
    } else {
      set cell [get_property [get_cells -of_objects $endpoint] ref_name]
    }
    puts $table [format "%s\t%s\t%.3f\t%s\t%s" [get_full_name $endpoint] $cell $slack \
      [get_full_name [get_property $path startpoint]] [path_changes $path]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  close $table
  puts [format "corner %-5s  %6d endpoints, worst hold slack %.1f ps, %d s" \
    $corner [llength $paths] $worst [expr {[clock seconds] - $started}]]
}
