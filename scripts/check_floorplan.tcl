# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed levels against floorplan and scan targets
# ---------------------------------------------------------------------------

# openroad -no_init -exit scripts/check_floorplan.tcl, from the project's root.
# CHECK_LEVELS names the levels (default: all three), CHECK_BUILD the flow's
# build folder and CHECK_STAGE the database (default 3_place). Prints one line
# per check and exits with 1 when any check fails.

set root   [pwd]
set levels [expr {[info exists ::env(CHECK_LEVELS)] ? $::env(CHECK_LEVELS) : {bracken_slice bracken_decoder bracken_top}}]
set build  [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$root/build/flow"}]
set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Utilization in percent with its tolerance, scan chains of the level's own
# logic by clock, flops per chain, and the width of plain channels, in um
set tolerance   2.0
set chain_limit 800
set channel_max 12.0
set corner_reach 40.0
set open_edge    40.0
set revision_b_shift 60.0

set targets {
  bracken_slice   {utilization 52 chains {clk 8}}
  bracken_decoder {utilization 50 chains {clk 12}}
  bracken_top     {utilization {} chains {clk 3 ring_clk 1}}
}

set slice_orientations {u_slice3 R0 u_slice2 MX u_slice1 R180 u_slice0 MY}
set slice_quadrants    {u_slice3 NW u_slice2 SW u_slice1 SE u_slice0 NE}

# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------

set failures 0

proc result {ok level check text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s  %-16s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $check $text]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# A make assignment in the level's configuration or the shared one
proc setting {level name} {
  global root
  foreach file [list $root/flow/$level/config.mk $root/flow/common.mk] {
    if {![file exists $file]} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S*)" $text -> value]} {
      return $value
    }
  }
  return ""
}

proc limits_value {level table key} {
  global root
  set file $root/signoff/$level.limits.toml
  if {![file exists $file]} {
    return ""
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp "\\\[$table\\\]\[^\\\[\]*?\\m$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    return $value
  }
  return ""
}

# ---------------------------------------------------------------------------
# Netlist helpers
# ---------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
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
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The scan flop whose SI a net reaches, and the ports it reaches, through buffers
proc chain_step {net} {
  set next  ""
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list $next $ports]
}

# The side of an instance on which its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {N 0 S 0 E 0 W 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [center [$iterm getBBox]] x y
    dict incr sums N [expr {int([$box yMax] - $y)}]
    dict incr sums S [expr {int($y - [$box yMin])}]
    dict incr sums E [expr {int([$box xMax] - $x)}]
    dict incr sums W [expr {int($x - [$box xMin])}]
  }
  set side N
  dict for {edge sum} $sums {
    if {$sum < [dict get $sums $side]} {
      set side $edge
    }
  }
  return $side
}

proc signal_ports {block} {
  return [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
  }]
}

proc port_edge {block bterm} {
  set die [$block getDieArea]
  lassign [center [$bterm getBBox]] x y
  set distances [list \
    N [expr {[$die yMax] - $y}] S [expr {$y - [$die yMin]}] \
    E [expr {[$die xMax] - $x}] W [expr {$x - [$die xMin]}]]
  set edge N
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  return $edge
}

proc ports_placed {block} {
  foreach bterm [signal_ports $block] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Checks for every level
# ---------------------------------------------------------------------------

proc check_utilization {level block target} {
  global tolerance
  if {$target eq ""} {
    return
  }
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set share [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  result [expr {abs($share - $target) <= $tolerance}] $level utilization \
    [format "%.1f %% of the core (target %s +- %s)" $share $target $tolerance]
}

proc check_layers {level block} {
  set wanted [limits_value $level routing top_layer]
  set max    [setting $level MAX_ROUTING_LAYER]
  result [expr {$wanted ne "" && $max eq $wanted}] $level routing_layers \
    "MAX_ROUTING_LAYER $max (limit $wanted)"

  global db
  set tech  [$db getTech]
  set limit [[$tech findLayer $wanted] getRoutingLevel]
  set over {}
  foreach bterm [signal_ports $block] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend over [$bterm getName]
        }
      }
    }
  }
  result [expr {![llength $over]}] $level pin_layers \
    [expr {[llength $over] ? "[llength $over] ports above $wanted, first [lindex $over 0]" : "every signal port at or below $wanted"}]
}

proc check_chains {level block expected} {
  global chain_limit
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set loose 0
  foreach flop $flops {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
      incr loose
    }
  }
  set plain [llength [lmap inst [$block getInsts] {
    expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]]
  result [expr {[llength $flops] > 0 && $plain == 0 && $loose == 0}] $level scan_stitched \
    "[llength $flops] scan flops, $plain plain flops, $loose without a scan input"
  if {$loose || ![llength $flops]} {
    return
  }

  # Walk each chain from its scan_in port, through any buffers repair added
  set counts {}
  set visited 0
  set problems {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set ports {}
    while {$net ne "NULL" && $length <= 100000} {
      lassign [chain_step $net] next ports
      if {$next eq ""} {
        break
      }
      incr length
      lappend clocks [clock_of $next]
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {!$length} {
      continue
    }
    incr visited $length
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      lappend problems "chain $index mixes clocks $clocks"
    }
    if {$length > $chain_limit} {
      lappend problems "chain $index holds $length flops"
    }
    if {[regexp {(^|\.)stage1(\$[^.]*)?$} [$last getName]]} {
      lappend problems "chain $index ends on synchronizer stage [$last getName]"
    }
    if {"scan_out\[$index\]" ni $ports} {
      lappend problems "chain $index does not reach scan_out\[$index\]"
    }
    dict lappend counts [lindex $clocks 0] $length
  }

  set summary {}
  dict for {clock count} $expected {
    set found [expr {[dict exists $counts $clock] ? [llength [dict get $counts $clock]] : 0}]
    if {$found != $count} {
      lappend problems "$found chains on $clock, $count wanted"
    }
    if {$found} {
      set lengths [dict get $counts $clock]
      lappend summary "$clock: $found chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    }
  }
  if {$visited != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - $visited}] scan flops on no chain"
  }
  result [expr {![llength $problems]}] $level scan_chains \
    [expr {[llength $problems] ? [join $problems "; "] : [join $summary ", "]}]
}

# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------

proc check_slice {level block} {
  global corner_reach dbu
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set reach [expr {$corner_reach * $dbu}]

  # Ports within reach of the south-east corner, along its two edges
  set stray {}
  foreach bterm [signal_ports $block] {
    lassign [center [$bterm getBBox]] x y
    set edge [port_edge $block $bterm]
    set near [expr {($edge eq "S" && $x >= [$die xMax] - $reach) || ($edge eq "E" && $y <= [$die yMin] + $reach)}]
    if {!$near} {
      lappend stray [$bterm getName]
    }
  }
  result [expr {![llength $stray] && [ports_placed $block]}] $level pin_sides \
    [expr {[llength $stray] ? "[llength $stray] ports outside the south-east corner, first [lindex $stray 0]" : "every port within $corner_reach um of the south-east corner"}]

  # Interface corner free of macros
  set corner [list [expr {[$die xMax] - $reach}] [$die yMin] [$die xMax] [expr {[$die yMin] + $reach}]]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set inside [lmap macro $macros {expr {[overlaps [box_list [$macro getBBox]] $corner] ? [$macro getName] : [continue]}}]
  result [expr {[llength $macros] == 10 && ![llength $inside]}] $level corner_keepout \
    [expr {[llength $inside] ? "[llength $inside] macros in the interface corner, first [lindex $inside 0]" : "[llength $macros] macros, none in the $corner_reach um interface corner"}]

  check_macro_faces $level $block $macros
}

# Every macro's pins face open core, and no other macro, within 5 um
proc check_macro_faces {level block macros} {
  global dbu
  set core  [box_list [$block getCoreArea]]
  set depth [expr {5 * $dbu}]
  set wrong {}
  foreach macro $macros {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    switch [pin_side $macro] {
      N { set front [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
      S { set front [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
      E { set front [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
      W { set front [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    }
    lassign $front fx0 fy0 fx1 fy1
    lassign $core cx0 cy0 cx1 cy1
    set open [expr {$fx0 >= $cx0 && $fy0 >= $cy0 && $fx1 <= $cx1 && $fy1 <= $cy1}]
    foreach other $macros {
      if {$other ne $macro && [overlaps $front [box_list [$other getBBox]]]} {
        set open 0
      }
    }
    if {!$open} {
      lappend wrong "[$macro getName] ([$macro getOrient], pins [pin_side $macro])"
    }
  }
  result [expr {![llength $wrong]}] $level macro_orientation \
    [expr {[llength $wrong] ? "pins face an edge or a macro: [join $wrong {, }]" : "[llength $macros] macros with pins facing open core"}]
}

# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------

proc check_decoder {level block} {
  set stray [lmap bterm [signal_ports $block] {expr {[port_edge $block $bterm] eq "S" ? [continue] : [$bterm getName]}}]
  result [expr {![llength $stray] && [ports_placed $block]}] $level pin_sides \
    [expr {[llength $stray] ? "[llength $stray] ports off the south edge, first [lindex $stray 0]" : "every port on the south edge"}]
}

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

proc check_top {level block} {
  global slice_orientations slice_quadrants channel_max revision_b_shift open_edge dbu
  set die [$block getDieArea]
  lassign [center $die] cx cy

  # Partitions
  set slices {}
  set decoder ""
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      bracken_slice   { dict set slices [$inst getName] $inst }
      bracken_decoder { set decoder $inst }
    }
  }
  set wrong {}
  dict for {name orient} $slice_orientations {
    if {![dict exists $slices $name]} {
      lappend wrong "$name missing"
      continue
    }
    set inst [dict get $slices $name]
    lassign [center [$inst getBBox]] x y
    set quadrant [expr {$y > $cy ? "N" : "S"}][expr {$x > $cx ? "E" : "W"}]
    if {[$inst getOrient] ne $orient || $quadrant ne [dict get $slice_quadrants $name]} {
      lappend wrong "$name [$inst getOrient] in $quadrant"
    }
    # The interface corner, where the slice's pins gather, is the corner nearest the die centre
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lassign [center [$iterm getBBox]] px py
        lappend xs $px
        lappend ys $py
      }
    }
    set box [$inst getBBox]
    set px [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set py [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set pin_corner [expr {$py > [lindex [center $box] 1] ? "N" : "S"}][expr {$px > [lindex [center $box] 0] ? "E" : "W"}]
    set inner [expr {$quadrant eq "NW" ? "SE" : $quadrant eq "NE" ? "SW" : $quadrant eq "SW" ? "NE" : "NW"}]
    if {$pin_corner ne $inner} {
      lappend wrong "$name interface corner $pin_corner, not $inner"
    }
  }
  result [expr {![llength $wrong]}] $level slice_placement \
    [expr {[llength $wrong] ? [join $wrong "; "] : "four slices mirrored, interface corners towards the centre"}]

  # Channels between the north and south slices, and the strip under the south-east slice
  set gaps {}
  foreach {north south} {u_slice3 u_slice2 u_slice0 u_slice1} {
    if {[dict exists $slices $north] && [dict exists $slices $south]} {
      lappend gaps [um [expr {[[[dict get $slices $north] getBBox] yMin] - [[[dict get $slices $south] getBBox] yMax]}]]
    }
  }
  if {[dict exists $slices u_slice1]} {
    set strip [um [expr {[[[dict get $slices u_slice1] getBBox] yMin] - [$die yMin]}]]
  } else {
    set strip -1
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : -1}]
  set tenants 0
  if {[dict exists $slices u_slice1]} {
    set box [[dict get $slices u_slice1] getBBox]
    set reserved [list [$box xMin] [$die yMin] [$die xMax] [$box yMin]]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [overlaps [box_list [$inst getBBox]] $reserved]} {
        incr tenants
      }
    }
  }
  result [expr {[llength $gaps] == 2 && $widest >= 0 && $widest <= $channel_max && $strip >= 0 && $strip <= $channel_max && !$tenants}] \
    $level channels [format "horizontal channels %s um, south-east strip %.2f um with %d cells (at most %s um, none)" \
    [join [lmap gap $gaps {format %.2f $gap}] " and "] $strip $tenants $channel_max]

  # Decoder at the north end of the column, pins to the south
  set ok 0
  set text "no decoder"
  if {$decoder ne ""} {
    set box [$decoder getBBox]
    set west  [expr {[tcl::mathfunc::max {*}[lmap name {u_slice3 u_slice2} {[[dict get $slices $name] getBBox] xMax}]]}]
    set east  [expr {[tcl::mathfunc::min {*}[lmap name {u_slice0 u_slice1} {[[dict get $slices $name] getBBox] xMin}]]}]
    set side  [pin_side $decoder]
    set open [expr {[$box yMin] - [tcl::mathfunc::max {*}[lmap name {u_slice3 u_slice0} {[[dict get $slices $name] getBBox] yMin}]]}]
    set ok [expr {[$box xMin] >= $west && [$box xMax] <= $east && [$die yMax] - [$box yMax] <= $channel_max * $dbu
                  && $side eq "S" && $open >= $open_edge * $dbu}]
    set text [format "decoder %.1f..%.1f in column %.1f..%.1f, %.1f um below the north edge, pins %s, %.1f um of the north slices' column edge open below it" \
      [um [$box xMin]] [um [$box xMax]] [um $west] [um $east] [um [expr {[$die yMax] - [$box yMax]}]] $side [um $open]]
  }
  result $ok $level decoder_placement $text

  # Ports by edge
  set south {si_* co_* clk}
  set west  {ss_* rh_* ring_* scan_* rst_n}
  set wrong {}
  foreach bterm [signal_ports $block] {
    set name [$bterm getName]
    set edge [port_edge $block $bterm]
    set want ""
    foreach pattern $south {
      if {[string match $pattern $name]} { set want S }
    }
    foreach pattern $west {
      if {[string match $pattern $name]} { set want W }
    }
    if {$want ne $edge} {
      lappend wrong "$name on $edge"
    }
  }
  result [expr {![llength $wrong] && [ports_placed $block]}] $level pin_sides \
    [expr {[llength $wrong] ? "[llength $wrong] ports on the wrong edge, first [lindex $wrong 0]" : "sector-in, correction-out and clk south, the rest west"}]

  # Sector-in lanes 3 to 0 from west to east, correction-out east of them
  set lanes {}
  foreach lane {3 2 1 0} {
    set xs {}
    for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
      lappend xs [lindex [center [[$block findBTerm "si_data\[$bit\]"] getBBox]] 0]
    }
    for {set bit [expr {40 + 4 * $lane}]} {$bit < 44 + 4 * $lane} {incr bit} {
      lappend xs [lindex [center [[$block findBTerm "si_data\[$bit\]"] getBBox]] 0]
    }
    lappend lanes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  set ordered 1
  for {set i 1} {$i < 4} {incr i} {
    if {[lindex $lanes $i 0] <= [lindex $lanes [expr {$i - 1}] 1]} {
      set ordered 0
    }
  }
  set si_east [tcl::mathfunc::max {*}[lmap bterm [$block getBTerms] {expr {[string match si_* [$bterm getName]] ? [lindex [center [$bterm getBBox]] 0] : [continue]}}]]
  set co_xs [lmap bterm [$block getBTerms] {expr {[string match co_* [$bterm getName]] ? [lindex [center [$bterm getBBox]] 0] : [continue]}}]
  set co_west [tcl::mathfunc::min {*}$co_xs]
  set co_east [tcl::mathfunc::max {*}$co_xs]
  set reach [expr {$co_east + $revision_b_shift * $dbu}]
  set crowding [lmap bterm [signal_ports $block] {
    set x [lindex [center [$bterm getBBox]] 0]
    expr {[port_edge $block $bterm] eq "S" && $x > $co_east && $x <= $reach ? [$bterm getName] : [continue]}
  }]
  result [expr {$ordered && $co_west > $si_east && ![llength $crowding]}] $level south_pin_order \
    [format "lanes 3..0 %s, correction-out from %.1f east of sector-in at %.1f, %d ports in the %s um east of it" \
      [expr {$ordered ? "west to east" : "out of order"}] [um $co_west] [um $si_east] [llength $crowding] $revision_b_shift]

  # West ports at the height of the horizontal channel
  set low  [tcl::mathfunc::max {*}[lmap name {u_slice2 u_slice1} {[[dict get $slices $name] getBBox] yMax}]]
  set high [tcl::mathfunc::min {*}[lmap name {u_slice3 u_slice0} {[[dict get $slices $name] getBBox] yMin}]]
  set outside {}
  foreach bterm [signal_ports $block] {
    if {[port_edge $block $bterm] ne "W"} {
      continue
    }
    set y [lindex [center [$bterm getBBox]] 1]
    if {$y < $low || $y > $high} {
      lappend outside [$bterm getName]
    }
  }
  result [expr {![llength $outside]}] $level west_pins \
    [format "%d west ports outside the channel %.1f..%.1f um%s" [llength $outside] [um $low] [um $high] \
      [expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}]]
}

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

foreach level $levels {
  set odb "$build/$level/results/asap7/$level/$variant/$stage.odb"
  if {![file exists $odb]} {
    result 0 $level database "$odb is missing"
    continue
  }
  if {[setting $level DESIGN_NAME] ne $level} {
    result 0 $level settings "flow/$level/config.mk is missing or names another design"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  result 1 $level database "$stage, [llength [$block getInsts]] instances"

  set target [dict get $targets $level]
  check_utilization $level $block [dict get $target utilization]
  check_layers $level $block
  switch $level {
    bracken_slice   { check_slice $level $block }
    bracken_decoder { check_decoder $level $block }
    bracken_top     { check_top $level $block }
  }
  check_chains $level $block [dict get $target chains]
  odb::dbDatabase_destroy $db
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
