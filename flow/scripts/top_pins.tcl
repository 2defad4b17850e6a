# ---------------------------------------------------------------------------
# top_pins.tcl  Top ports on the south and west edges
# ---------------------------------------------------------------------------

# South, at the foot of the column and west to east: sector-in with its lanes
# 3 to 0, clk, then correction-out. The 60 um east of correction-out stay free
# for Revision B. West, at the height of the horizontal channel, which carries
# them to the centre region: status, hints, reset, ring and scan.

source [file dirname [info script]]/top_plan.tcl
source [file dirname [info script]]/floorplan_util.tcl

set block [ord::get_db_block]
set plan  [top_plan]
set die_x [dict get $plan width]

# Bits in placement order
proc bus {name bits} {
  return [lmap bit $bits {format "%s\[%d\]" $name $bit}]
}
proc range {high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits $bit
  }
  return $bits
}

set sector_in [list si_valid si_ready {*}[bus si_data [range 63 56]]]
foreach lane {3 2 1 0} {
  lappend sector_in {*}[bus si_data [range [expr {10 * $lane + 9}] [expr {10 * $lane}]]]
  lappend sector_in {*}[bus si_data [range [expr {40 + 4 * $lane + 3}] [expr {40 + 4 * $lane}]]]
}
set correction_out [list co_valid co_ready {*}[bus co_data [range 63 0]]]
set south [list {*}$sector_in clk {*}$correction_out]

set west [list {*}[port_names $block {ss_*}] {*}[port_names $block {rh_*}] rst_n \
  {*}[port_names $block {ring_*}] scan_en \
  {*}[bus scan_in [range 47 0]] {*}[bus scan_out [range 47 0]]]

# South edge: M5, ten tracks apart, centred on the column
set pitch  0.48
set centre [expr {([dict get $plan column_x0] + [dict get $plan column_x1]) / 2}]
set x [expr {round(($centre - $pitch * ([llength $south] - 1) / 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# West edge: M4, then M6, two tracks apart inside the channel
set low  [expr {[dict get $plan channel_y0] + 0.5}]
set high [expr {[dict get $plan channel_y1] - 0.5}]
set remaining $west
foreach {layer pitch offset} {M4 0.096 0.012 M6 0.128 0.016} {
  set y [expr {ceil(($low - $offset) / $pitch) * $pitch + $offset}]
  while {[llength $remaining] && $y <= $high} {
    set remaining [lassign $remaining name]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
if {[llength $remaining]} {
  error "top_pins: [llength $remaining] west ports do not fit the channel"
}
