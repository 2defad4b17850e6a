# ---------------------------------------------------------------------------
# write_views.tcl  Hand-off Liberty and LEF of one routed level
# ---------------------------------------------------------------------------

# Run through ORFS with CORNERS set to one corner. With several corners
# loaded, the fast view would get the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set database    $::env(VIEW_DATABASE)
set design      $::env(DESIGN_NAME)

# Constraints without drivers
# write_timing_model adds a port's driving cell into every arc of that port
# (about 25 ps on the clock port), so every set_driving_cell line is dropped.
set handle [open $database/6_final.sdc]
set lines [split [read $handle] "\n"]
close $handle

set sdc $::env(VIEW_WORK)/${design}_$view_corner.sdc
set handle [open $sdc w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
  } else {
    puts $handle $line
  }
}
close $handle
puts "write_views: $design at $view_corner, $dropped set_driving_cell lines left out"

# Design and parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database/6_final.odb
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $database/6_final.spef
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

# Views
write_timing_model -scene $view_corner $::env(VIEW_OUT)/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
