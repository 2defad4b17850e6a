# ---------------------------------------------------------------------------
# floorplan_util.tcl  Queries shared by the floorplan scripts
# ---------------------------------------------------------------------------

# Port names that match any of the patterns, in the block's order
proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

# Macro instances whose name matches the pattern, sorted by name
proc macros_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The edge of an instance on which its signal pins lie: N, S, E or W
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {N 0 S 0 E 0 W 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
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

# The orientation that puts a macro's pins on the wanted edge, with its long
# side along x when upright is 0
proc facing_orientation {inst side upright} {
  set candidates [expr {$upright ? {R0 MX MY R180} : {R90 MXR90 MYR90 R270}}]
  foreach orient $candidates {
    $inst setOrient $orient
    if {[pin_side $inst] eq $side} {
      return $orient
    }
  }
  error "no orientation of [$inst getName] puts its pins on edge $side"
}
