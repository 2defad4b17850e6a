# ---------------------------------------------------------------------------
# mode_timing.tcl  Top timing of one mode and corner, for the ECO
# ---------------------------------------------------------------------------

# Run in sta by eco_release_1_1.tcl, with the partitions by their Liberty
# views as in the top's flow. Writes setup WNS and TNS and hold WNS and TNS in
# ps to TIMING_OUT.fig.

set mode    $::env(TIMING_MODE)
set corner  $::env(TIMING_CORNER)
set out     $::env(TIMING_OUT)
set root    [file normalize [file join [file dirname [info script]] ../..]]
set libs    $::env([string toupper $corner]_LIB_FILES)
file delete $out.fig
file mkdir $out

# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA. No mode
# holds scan_en at 1 (the functional mode holds it at 0 and the shift mode by
# no case analysis), and the sequential views are read from copies without
# that condition, as in scripts/flat_timing.tcl, so that gated registers stay
# timed whatever value scan_en takes.
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    set file [open $lib]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set lib $out/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}

read_verilog $::env(TIMING_NETLIST)
link_design bracken_top
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
source $root/constraints/bracken_top_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival query keeps each net's reduced model, which the second
# reading rebuilds after set_load
read_spef $::env(TIMING_SPEF)

set figures {}
foreach side {max min} {
  lappend figures [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
                  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
set file [open $out.fig w]
puts $file $figures
close $file
puts "mode_timing: $mode $corner setup WNS/TNS, hold WNS/TNS (ps): $figures"
