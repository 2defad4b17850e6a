# ---------------------------------------------------------------------------
# layout_picture.tcl  Cells, macros and pins of a database
# ---------------------------------------------------------------------------

# Run by layout_picture.py with PICTURE_ODB naming the database and
# PICTURE_DUMP the text file to write. Every figure is in um.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dump  [open $::env(PICTURE_DUMP) w]

proc um {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

puts $dump "design [$block getName]"
puts $dump "die [box_um [$block getDieArea]]"

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------

# Fill and tap cells are left out, so that the density map counts logic only.
set cells  0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type eq "BLOCK"} {
    puts $dump "macro [$inst getName] [$master getName] [$inst getOrient] [box_um [$inst getBBox]]"
    incr macros
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    puts $dump "cell [box_um [$inst getBBox]]"
    incr cells
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump "pin [$bterm getName] [box_um $box]"
      incr pins
    }
  }
}

close $dump
puts "layout_picture: [$block getName] cells $cells macros $macros pin shapes $pins"
