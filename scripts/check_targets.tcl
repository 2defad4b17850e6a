# ---------------------------------------------------------------------------
# check_targets.tcl  Layout targets that the sign-off command leaves out
# ---------------------------------------------------------------------------

# Run from the project's root. Without CHECK_STAGE each level is read from its
# latest current database, which is 6_final once the level is routed.

set root    [pwd]
set levels  [expr {[info exists ::env(CHECK_LEVELS)] ? $::env(CHECK_LEVELS) : {bracken_slice bracken_decoder bracken_top}}]
set build   [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$root/build/flow"}]
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set stages  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : {6_final 5_route 4_cts 3_place}}]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Percent of the core, um and flops. Tighter values can be given through the
# environment, never looser ones.
proc limit {name value} {
  if {![info exists ::env($name)]} {
    return $value
  }
  if {![string is double -strict $::env($name)]} {
    puts "check_targets: $name is not a number"
    exit 1
  }
  return [expr {min($::env($name), $value)}]
}

set utilization_tolerance [limit CHECK_UTILIZATION_TOLERANCE 2.0]
set channel_max           [limit CHECK_CHANNEL_MAX 12.0]
set slvt_max              [limit CHECK_SLVT_MAX 28.0]
set chain_max             [limit CHECK_CHAIN_MAX 800]

set utilization_targets {bracken_slice 52 bracken_decoder 50}

# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------

set failures 0

proc result {status level check item figure limit {note ""}} {
  global failures
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [string trimright [format "%-4s  %-16s %-16s %-20s %-12s %-12s %s" \
    $status $level $check $item $figure $limit $note]]
}

proc verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Taps, end caps, fill, decaps and antenna cells are physical only
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc is_scan_flop {master} {
  return [expr {![$master isBlock] && [string match SDF* [$master getName]] && [$master findMTerm SI] ne "NULL"}]
}

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

# The first of the stages whose database exists and is no older than that of
# any earlier stage. A later stage left from a previous run is passed over, or
# fails when it was asked for by name.
set flow_stages {6_final 5_route 4_cts 3_place 2_floorplan}

proc level_database {level} {
  global build variant stages flow_stages
  set folder "$build/$level/results/asap7/$level/$variant"
  set passed {}
  foreach stage $stages {
    set odb "$folder/$stage.odb"
    if {![file exists $odb]} {
      continue
    }
    set newer {}
    foreach earlier [lrange $flow_stages [expr {[lsearch $flow_stages $stage] + 1}] end] {
      if {[file exists $folder/$earlier.odb] && [file mtime $folder/$earlier.odb] > [file mtime $odb]} {
        lappend newer $earlier
      }
    }
    if {![llength $newer]} {
      return [list $stage $odb $passed]
    }
    lappend passed "$stage is older than [join $newer {, }]"
  }
  return [list "" "" $passed]
}

proc open_level {level} {
  lassign [level_database $level] stage odb passed
  if {$stage eq ""} {
    error "no current database of stage [join $::stages {, }] under $::build/$level[expr {[llength $passed] ? ": [join $passed {; }]" : ""}]"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    odb::dbDatabase_destroy $db
    error "$odb holds [$block getName]"
  }
  return [list $db $block $stage]
}

# ---------------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The input port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  set hops 0
  while {$net ne "NULL" && [incr hops] < 1000} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc transparent {master} {
  return [expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]] || [string match INV* [$master getName]]}]
}

# The scan inputs and ports that a net reaches through buffers and inverters.
# A scan input is the SI pin of a flop, or a scan_in pin of a partition.
proc scan_fanout {net} {
  set inputs {}
  set ports  {}
  set queue  [list $net]
  set seen   {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {([is_scan_flop $master] && $pin eq "SI") || ([$master isBlock] && [string match {scan_in\[*\]} $pin])} {
        lappend inputs $iterm
      } elseif {[transparent $master]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list $inputs $ports]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Each chain from scan_in[i], as a dict of index to length, clocks, end ports
# and faults. A partition on the chain counts with the flops of its own chain,
# taken from that level's table, and on the clock that drives that chain.
proc trace_chains {block} {
  global chain_tables
  set chains {}
  set members {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set length 0
    set clocks {}
    set faults {}
    set through {}
    set net [$bterm getNet]
    set ports {}
    while {$net ne "NULL"} {
      lassign [scan_fanout $net] inputs ports
      if {![llength $inputs]} {
        break
      }
      if {[llength $inputs] > 1} {
        lappend faults "forks to [llength $inputs] scan inputs"
      }
      set iterm [lindex $inputs 0]
      set inst  [$iterm getInst]
      if {[dict exists $members $iterm]} {
        lappend faults "reaches [$inst getName] [[$iterm getMTerm] getName] a second time"
        break
      }
      dict set members $iterm $index
      set master [$inst getMaster]

      if {![$master isBlock]} {
        incr length
        lappend clocks [clock_port [$inst findITerm CLK]]
        set net [[$inst findITerm QN] getNet]
        continue
      }

      # Through a partition
      regexp {\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner
      set table [dict get $chain_tables [$master getName]]
      if {![dict exists $table $inner]} {
        lappend faults "[$inst getName] has no chain $inner"
        break
      }
      set chain [dict get $table $inner]
      incr length [dict get $chain length]
      foreach clock [dict get $chain clocks] {
        set pin [$inst findITerm $clock]
        lappend clocks [expr {$pin eq "NULL" ? "" : [clock_port $pin]}]
      }
      lappend through "[$inst getName] chain $inner"
      set out [$inst findITerm "scan_out\[$inner\]"]
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    }
    if {"scan_out\[$index\]" ni $ports} {
      lappend faults "does not reach scan_out\[$index\]"
    }
    set clocks [lsort -unique $clocks]
    if {"" in $clocks} {
      lappend faults "a flop with no clock port behind it"
    }
    dict set chains $index [dict create length $length clocks $clocks through $through faults $faults]
  }
  return [list $chains $members]
}

proc check_chains {level block} {
  global chain_tables chain_max

  # Partitions first, whose chains the top passes through
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL" && ![dict exists $chain_tables [$master getName]]} {
      lassign [open_level [$master getName]] db partition
      dict set chain_tables [$master getName] [lindex [trace_chains $partition] 0]
      odb::dbDatabase_destroy $db
    }
  }

  lassign [trace_chains $block] chains members
  dict set chain_tables $level $chains

  foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set length [dict get $chain length]
    set clocks [dict get $chain clocks]
    set faults [dict get $chain faults]
    if {[llength $clocks] > 1} {
      lappend faults "mixes clocks"
    }
    set note [join [concat $clocks [lmap part [dict get $chain through] {string cat "through " $part}]] ", "]
    set note [join [concat [expr {$note eq "" ? {} : [list $note]}] $faults] "; "]
    result [verdict [expr {$length > 0 && $length <= $chain_max && ![llength $faults]}]] \
      $level scan_chain "chain $index" "$length flops" "<= $chain_max" $note
  }

  set loose {}
  set total 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      incr total
      if {![dict exists $members [$inst findITerm SI]]} {
        lappend loose [$inst getName]
      }
    }
  }
  result [verdict [expr {[dict size $chains] > 0 && ![llength $loose]}]] $level scan_chain "own flops" \
    "[llength $loose] loose" "0" "[dict size $chains] chains, $total scan flops of this level[expr {[llength $loose] ? ", first off a chain [lindex $loose 0]" : ""}]"
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# As CORE_UTILIZATION sizes the core: the netlist's cells and macros over the
# core. Cells that the flow adds for the layout alone are left out.
proc check_utilization {level block target {judged 1}} {
  global utilization_tolerance
  set cells  0.0
  set macros 0.0
  set taps   0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {![physical_only $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core  [$block getCoreArea]
  set space [expr {double([$core dx]) * [$core dy]}]
  set share [expr {100.0 * ($cells + $macros) / $space}]
  set scale [expr {pow([$block getDbUnitsPerMicron], -2)}]
  set status [expr {$judged ? [verdict [expr {abs($share - $target) <= $utilization_tolerance}]] : "INFO"}]
  result $status $level [expr {$judged ? "utilization" : "utilization_now"}] "cells and macros" \
    [format "%.1f %%" $share] "$target +- $utilization_tolerance %" \
    [format "%.0f um2 of cells and %.0f um2 of macros over %.0f um2 of core; taps (%.1f %% more), fill and decaps left out" \
      [expr {$cells * $scale}] [expr {$macros * $scale}] [expr {$space * $scale}] [expr {100.0 * $taps / $space}]]
}

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

proc check_slvt {level block} {
  global slvt_max
  set counts {L 0 R 0 SL 0}
  set other 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      incr other
    }
  }
  set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + $other}]
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  result [verdict [expr {$total > 0 && !$other && $share <= $slvt_max}]] $level slvt_share "cells" \
    [format "%.1f %%" $share] "<= $slvt_max %" \
    [format "%d of %d cells, LVT %d, RVT %d%s" [dict get $counts SL] $total [dict get $counts L] [dict get $counts R] \
      [expr {$other ? ", $other of no known Vt" : ""}]]
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Every pair of partitions that face each other across open space, with
# nothing between them. The gap below the decoder, as wide as the decoder's
# column, is the top's centre region and has no width limit.
proc check_channels {level block} {
  global channel_max
  set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set decoders   [lmap inst $partitions {expr {[[$inst getMaster] getName] eq "bracken_decoder" ? $inst : [continue]}}]
  if {[llength $partitions] != 5 || [llength $decoders] != 1} {
    result FAIL $level channel "partitions" "[llength $partitions] placed" "5" "four slices and one decoder wanted"
    return
  }
  lassign [box_list [[lindex $decoders 0] getBBox]] column_west - column_east -

  set channels 0
  foreach first $partitions {
    foreach second $partitions {
      lassign [box_list [$first getBBox]] ax0 ay0 ax1 ay1
      lassign [box_list [$second getBBox]] bx0 by0 bx1 by1

      # Second partition east of or north of the first
      if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        set kind  vertical
        set strip [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      } elseif {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
        set kind  horizontal
        set strip [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      } else {
        continue
      }
      lassign $strip sx0 sy0 sx1 sy1
      set blocked 0
      foreach other $partitions {
        if {$other ne $first && $other ne $second && [overlaps $strip [box_list [$other getBBox]]]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }

      set pair  "[$first getName]/[$second getName]"
      set width [expr {$kind eq "vertical" ? $sx1 - $sx0 : $sy1 - $sy0}]
      set span  [expr {$kind eq "vertical" ? $sy1 - $sy0 : $sx1 - $sx0}]
      if {$kind eq "vertical" && $sx0 <= $column_west && $sx1 >= $column_east} {
        result INFO $level centre_region $pair [format "%.2f um" [um $width]] "--" \
          [format "column below the decoder over %.1f um, the top's own logic" [um $span]]
        continue
      }
      incr channels
      result [verdict [expr {$width <= $channel_max * $::dbu}]] $level channel $pair \
        [format "%.2f um" [um $width]] "<= $channel_max um" [format "%s, over %.1f um" $kind [um $span]]
    }
  }
  result [verdict [expr {$channels > 0}]] $level channel "count" "$channels" "> 0" "plain channels between partitions"

  # The Revision B strip under the south-east slice, kept free of logic
  set die [$block getDieArea]
  set slice ""
  foreach inst $partitions {
    set box [$inst getBBox]
    set reach [expr {[$box xMax] - [$box yMin]}]
    if {[[$inst getMaster] getName] eq "bracken_slice" && ($slice eq "" || $reach > $best)} {
      set slice $inst
      set best  $reach
    }
  }
  set box [$slice getBBox]
  set strip [list [$box xMin] [$die yMin] [$die xMax] [$box yMin]]
  set tenants {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only $master] && [overlaps [box_list [$inst getBBox]] $strip]} {
      lappend tenants [$inst getName]
    }
  }
  set width [um [expr {[$box yMin] - [$die yMin]}]]
  result [verdict [expr {$width >= 0 && $width <= $channel_max && ![llength $tenants]}]] $level revision_b_strip \
    "[$slice getName]/south edge" [format "%.2f um" $width] "<= $channel_max um" \
    [format "kept for Revision B, %d logic cells in it%s" [llength $tenants] \
      [expr {[llength $tenants] ? ", first [lindex $tenants 0]" : ""}]]
}

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

set chain_tables {}

foreach level $levels {
  if {[catch {open_level $level} opened]} {
    result FAIL $level database "--" "unread" "--" $opened
    continue
  }
  lassign $opened db block stage
  set dbu [$block getDbUnitsPerMicron]
  lassign [level_database $level] - odb passed
  result PASS $level database $stage "[llength [$block getInsts]] insts" "--" \
    "[file tail $odb][expr {[llength $passed] ? ", passed over: [join $passed {; }]" : ""}]"

  if {[catch {
    # The utilization target sets the outline at RTL freeze, so it is judged on
    # the placed database. Tree, hold and repair cells added later are shown
    # at the stage read, not judged.
    if {[dict exists $utilization_targets $level]} {
      set target [dict get $utilization_targets $level]
      if {$stage eq "3_place"} {
        check_utilization $level $block $target
      } else {
        set placed "$build/$level/results/asap7/$level/$variant/3_place.odb"
        if {![file exists $placed]} {
          error "utilization: no placed database $placed"
        }
        set placed_db [odb::dbDatabase_create]
        odb::read_db $placed_db $placed
        check_utilization $level [[$placed_db getChip] getBlock] $target
        odb::dbDatabase_destroy $placed_db
        check_utilization $level $block $target 0
      }
    }
    if {$level eq "bracken_top"} {
      check_channels $level $block
    }
    check_slvt $level $block
    check_chains $level $block
  } message]} {
    result FAIL $level error "--" "--" "--" $message
  }
  odb::dbDatabase_destroy $db
}

if {$failures} {
  puts "check_targets: $failures items failed"
  exit 1
}
puts "check_targets: every item passed"
