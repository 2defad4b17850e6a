# ---------------------------------------------------------------------------
# top_outline.tcl  Top die and core from the partitions' abstracts
# ---------------------------------------------------------------------------

source [file dirname [info script]]/top_plan.tcl

set plan [top_plan]
set ::env(DIE_AREA)  "0 0 [dict get $plan width] [dict get $plan height]"
set ::env(CORE_AREA) "1.08 1.08 [expr {[dict get $plan width] - 1.08}] [expr {[dict get $plan height] - 1.08}]"
puts "top_outline: die $::env(DIE_AREA), column [dict get $plan column] um"
