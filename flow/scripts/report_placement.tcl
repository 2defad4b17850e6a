# ---------------------------------------------------------------------------
# report_placement.tcl  Timing and structure of a placed level
# ---------------------------------------------------------------------------

# Run through ORFS ('make ... RUN_SCRIPT=... run'), so that the level's corners,
# libraries and results are known. Writes REPORTS_DIR/placement.txt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/placement.txt w]

proc line {text} {
  upvar report report
  puts $text
  puts $report $text
}

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set core  [$block getCoreArea]
set area  0.0
set cells 0
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock]} {
    incr cells
  }
  switch -glob -- [$master getName] {
    SDFH* - DFF* { incr flops }
    ICG*         { incr gates }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
line [format "%-28s %s" level $::env(DESIGN_NAME)]
line [format "%-28s %.1f x %.1f um" core [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
line [format "%-28s %.1f %%" utilization [expr {100.0 * $area / $core_area}]]
line [format "%-28s %d" cells $cells]
line [format "%-28s %d" flops $flops]
line [format "%-28s %d" "clock gates" $gates]

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

line [format "%-28s %.1f ps" "setup WNS (slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
line [format "%-28s %.1f ps" "setup TNS (slow)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
line [format "%-28s %.1f ps" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
line [format "%-28s %.1f ps" "hold TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# ---------------------------------------------------------------------------
# Worst paths by unit
# ---------------------------------------------------------------------------

# The unit of a register is its instance path without the register itself. A
# hardened partition's pin stands for that partition, and a port for the level.
proc unit_of {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return "(port)"
  }
  set inst [get_cells -of_objects $pin]
  if {[string match bracken_* [get_property $inst ref_name]]} {
    return "[get_full_name $inst] (partition)"
  }
  set name [get_full_name $inst]
  regsub {\.[^.]*$} $name {} unit
  return [expr {$unit eq $name ? "(level)" : $unit}]
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 3000 \
  -endpoint_path_count 1 -sort_by_slack -slack_max 50]
set pairs {}
foreach path $paths {
  set from  [unit_of [get_property $path startpoint]]
  set to    [unit_of [get_property $path endpoint]]
  set key   "$from -> $to"
  set slack [get_property $path slack]
  if {![string match *(partition) $from] && ![string match *(partition) $to]} {
    set own [expr {[info exists own] ? min($own, $slack) : $slack}]
  }
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 $slack [expr {[llength [get_property $path points]] / 2}]]
  }
  lassign [dict get $pairs $key] count worst depth
  dict set pairs $key [list [incr count] [expr {min($worst, $slack)}] $depth]
}
if {[info exists own]} {
  line [format "%-28s %.1f ps" "setup WNS, own paths" $own]
}
line ""
line "Endpoints within 50 ps of failing, by start and end unit (slow corner)"
line [format "%-70s %6s %9s %6s" "start unit -> end unit" count "worst ps" stages]
set rows {}
dict for {key value} $pairs {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst depth
  line [format "%-70s %6d %9.1f %6d" $key $count $worst $depth]
}

close $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/placement_paths.txt
