# ---------------------------------------------------------------------------
# decoder_pins.tcl  Decoder ports on the south edge
# ---------------------------------------------------------------------------

# The decoder sits at the north end of the top's column, and every port opens
# south onto the top's centre region, where the arbiter's register lies.

source [file dirname [info script]]/floorplan_util.tcl

set block [ord::get_db_block]

set_io_pin_constraint -region bottom:* -pin_names [port_names $block *]
