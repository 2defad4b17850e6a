# ---------------------------------------------------------------------------
# write_abstract.tcl  Partition views for the top, one corner a session
# ---------------------------------------------------------------------------

# Run through ORFS with CORNERS set to one corner and ABSTRACT_SOURCE to the
# stage. With several corners loaded, every view would get the slow corner's
# clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
set stage  $::env(ABSTRACT_SOURCE)
set view_corner $::env(CORNERS)
lassign [find_sdc_file $stage.odb] number sdc

# write_timing_model counts a port's driving cell into its arcs, which the top
# then times again through its own driver: on the clock that lengthens every
# arc, and on data inputs it hid up to 32 ps of hold. No command removes a
# driving cell, so the views are written from a copy of the SDC without any.
set handle [open $sdc]
set lines [split [read $handle] "\n"]
close $handle
set ideal_sdc $::env(OBJECTS_DIR)/abstract_$view_corner.sdc
set handle [open $ideal_sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $handle $line
  }
}
close $handle

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $ideal_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Before the tree the clock is ideal, at the top as here, so the clock net gets
# no wire and the view no clock tree delay.
if {$number < 4} {
  set_wire_rc -clock -resistance 0 -capacitance 0
}
if {$number >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
  puts "write_abstract: $stage at $view_corner, extracted parasitics"
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  puts "write_abstract: $stage at $view_corner, estimated parasitics"
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
if {$number >= 4} {
  set_propagated_clock [all_clocks]
}

# A view is replaced only when its content changes: the top's synthesis
# depends on these files by date, and would otherwise run again each time.
proc bracken_keep_view {path} {
  if {[file exists $path]} {
    set old [open $path]
    set new [open $path.new]
    set same [expr {[read $old] eq [read $new]}]
    close $old
    close $new
    if {$same} {
      file delete $path.new
      puts "write_abstract: [file tail $path] unchanged"
      return
    }
  }
  file rename -force $path.new $path
}

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -scene $view_corner $view.new
bracken_keep_view $view
if {$view_corner eq [lindex $::env(FLOW_CORNERS) 0]} {
  set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $view.new
  bracken_keep_view $view
}
