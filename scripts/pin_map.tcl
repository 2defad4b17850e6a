# ---------------------------------------------------------------------------
# pin_map.tcl  Top pin map of both revisions from routed databases
# ---------------------------------------------------------------------------

# Run from the project's root: openroad -no_init -exit scripts/pin_map.tcl
# Writes one row per pin to PIN_MAP_CSV and prints the bus tables of the
# integration notes.

set root  [pwd]
set build [expr {[info exists ::env(PIN_MAP_BUILD)] ? $::env(PIN_MAP_BUILD) : "$root/build/flow"}]
set csv   [expr {[info exists ::env(PIN_MAP_CSV)] ? $::env(PIN_MAP_CSV) : "$root/doc/bracken_top_pins.csv"}]

set variant_a [expr {[info exists ::env(PIN_MAP_VARIANT_A)] ? $::env(PIN_MAP_VARIANT_A) : "base"}]
set variant_b [expr {[info exists ::env(PIN_MAP_VARIANT_B)] ? $::env(PIN_MAP_VARIANT_B) : "revb"}]
set revisions [list A $variant_a B $variant_b]

proc fail {message} {
  puts "pin_map: $message"
  puts "PIN MAP FAIL"
  exit 1
}

# ---------------------------------------------------------------------------
# Pins of one database
# ---------------------------------------------------------------------------

# Rows of {edge layer position port direction x y}, in um, for every signal pin
proc read_pins {odb} {
  if {![file exists $odb]} {
    fail "missing database $odb"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  if {[$block getName] ne "bracken_top"} {
    fail "$odb holds [$block getName]"
  }
  set dbu  [expr {double([$block getDbUnitsPerMicron])}]
  set die  [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name  [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        fail "$name is not placed in $odb"
      }
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      fail "$name has [llength $boxes] shapes in $odb"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMin] == [$die yMin]} {
      set edge south
      set position $x
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
      set position $y
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set position $x
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set position $y
    } else {
      fail "$name lies on no edge of the die in $odb"
    }
    set direction [string tolower [$bterm getIoType]]
    set layer     [[$box getTechLayer] getName]
    lappend rows [list $edge $layer $position $name $direction \
      [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
    dict set ::shapes $layer [format "%.3f x %.3f" [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
  }
  odb::dbDatabase_destroy $db
  return $rows
}

# ---------------------------------------------------------------------------
# Buses
# ---------------------------------------------------------------------------

proc split_name {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name ""]
}

# Consecutive pins of one edge join a bus while the base name and layer stay
# and the bit steps by one in the same direction
proc buses {pins} {
  set groups {}
  set group  {}
  foreach pin $pins {
    lassign $pin order port layer
    lassign [split_name $port] base bit
    if {[llength $group]} {
      lassign [lindex $group end] - last_port last_layer
      lassign [split_name $last_port] last_base last_bit
      set step [expr {$bit ne "" && $last_bit ne "" ? $bit - $last_bit : 0}]
      set same [expr {$base eq $last_base && $layer eq $last_layer && abs($step) == 1}]
      if {$same && [llength $group] > 1} {
        lassign [split_name [lindex $group end-1 1]] - before_bit
        set same [expr {$step == $last_bit - $before_bit}]
      }
      if {!$same} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $pin
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

proc bus_row {group} {
  lassign [lindex $group 0]   - first_port layer first
  lassign [lindex $group end] - last_port  -     last
  lassign [split_name $first_port] base first_bit
  lassign [split_name $last_port]  -    last_bit
  if {[llength $group] == 1} {
    return [list $base [expr {$first_bit eq "" ? "--" : $first_bit}] 1 $layer $first -- --]
  }
  set steps {}
  foreach a [lrange $group 0 end-1] b [lrange $group 1 end] {
    lappend steps [format %.3f [expr {[lindex $b 3] - [lindex $a 3]}]]
  }
  set steps [lsort -unique -real $steps]
  set pitch [expr {[llength $steps] == 1 ? $steps : "[lindex $steps 0] to [lindex $steps end]"}]
  return [list $base "$first_bit to $last_bit" [llength $group] $layer $first $last $pitch]
}

proc print_table {title rows} {
  set header {Bus Bits Width Layer {First, um} {Last, um} {Pitch, um}}
  set widths {}
  foreach index {0 1 2 3 4 5 6} {
    set width [string length [lindex $header $index]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts "\n$title\n"
  puts $rule
  puts [join [lmap text $header width $widths {format "%-*s" $width $text}] "  "]
  puts $rule
  foreach row $rows {
    puts [string trimright [join [lmap text $row width $widths {format "%-*s" $width $text}] "  "]]
  }
  puts $rule
}

# ---------------------------------------------------------------------------
# Both revisions
# ---------------------------------------------------------------------------

set lines  [list "revision,edge,order,port,direction,layer,x_um,y_um"]
set tables {}
set shapes {}

foreach {revision variant} $revisions {
  set odb "$build/bracken_top/results/asap7/bracken_top/$variant/6_final.odb"
  set pins [read_pins $odb]
  puts "pin_map: revision $revision, [llength $pins] signal pins from $odb"

  # Along each edge by layer, then west to east or south to north
  foreach edge {south west north east} {
    set on_edge [lsearch -all -inline -index 0 $pins $edge]
    if {![llength $on_edge]} {
      continue
    }
    set on_edge [lsort -index 1 [lsort -real -index 2 $on_edge]]
    set ordered {}
    set order 0
    foreach pin $on_edge {
      lassign $pin - layer position port direction x y
      incr order
      lappend lines [join [list $revision $edge $order $port $direction $layer $x $y] ,]
      set along [format %.3f [expr {$edge in {south north} ? $x : $y}]]
      lappend ordered [list $order $port $layer $along]
    }
    set rows [lmap group [buses $ordered] {bus_row $group}]
    dict set tables $revision $edge $rows
    print_table "Revision $revision, $edge edge, [llength $on_edge] pins" $rows
  }
}

# Edges whose pins the ECO left in place
foreach edge [dict keys [dict get $tables A]] {
  if {[dict exists $tables B $edge] && [dict get $tables A $edge] eq [dict get $tables B $edge]} {
    puts "\npin_map: $edge edge identical in revisions A and B"
  }
}

dict for {layer shape} $shapes {
  puts "pin_map: $layer pin shapes $shape um"
}

set file [open $csv w]
puts $file [join $lines \n]
close $file
puts "pin_map: [expr {[llength $lines] - 1}] rows written to $csv"
