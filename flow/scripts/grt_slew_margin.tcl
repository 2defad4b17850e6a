# ---------------------------------------------------------------------------
# grt_slew_margin.tcl  Slew margin for the repair at global route only
# ---------------------------------------------------------------------------

# Sourced by ORFS as PRE_GLOBAL_ROUTE_TCL. The global-route stage's
# repair_design reads SLEW_MARGIN when it runs, so setting it here leaves the
# floorplan and placement repairs, and with them the placement, as they were.
# Without a margin at this step, run R6 passed a scan hop that routing took
# to 329.7 ps against the 320 ps limit at SS, and the routed repair that
# followed rerouted the whole slice (69 minutes).

if {![info exists ::env(GRT_SLEW_MARGIN)] || ![string is double -strict $::env(GRT_SLEW_MARGIN)]} {
  error "grt_slew_margin: GRT_SLEW_MARGIN is not set to a number"
}
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
puts "grt_slew_margin: repair at global route with a slew margin of $::env(SLEW_MARGIN)%"
