# ---------------------------------------------------------------------------
# slice_pins.tcl  Slice ports at the interface corner
# ---------------------------------------------------------------------------

# In its own frame the slice has its interface corner at the south-east. The
# top mirrors each copy so that this corner faces the die centre: the east
# edge then opens onto the central column and the south edge onto the
# horizontal channel.

source [file dirname [info script]]/floorplan_util.tcl

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

# Corner extent along each edge, in um
set reach 40

# Responses, towards the arbiter in the column
set_io_pin_constraint -region right:0-$reach -pin_names [port_names $block {sd_*}]

# Ingest, requests, clock, reset and scan, towards the channel
set_io_pin_constraint -region bottom:[expr {$width - $reach}]-$width \
  -pin_names [port_names $block {ig_* rq_* st_* clk rst_n scan_*}]
