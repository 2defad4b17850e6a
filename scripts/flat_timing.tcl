# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its partitions
# ---------------------------------------------------------------------------

# Run in sta from the project's root, once per mode and corner (FLAT_MODE,
# FLAT_CORNER). With FLAT_SUMMARY=1 it gathers the sessions' figures into one
# table instead.

set root       [pwd]
set out        [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$root/build/flat"}]
set build      [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "$root/build/flow"}]
set variant    [expr {[info exists ::env(FLAT_VARIANT)] ? $::env(FLAT_VARIANT) : "base"}]
set flow_home  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set dry_levels [expr {[info exists ::env(FLAT_DRY_RUN)] ? $::env(FLAT_DRY_RUN) : {}}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]

set top        bracken_top
set partitions {bracken_slice bracken_decoder}
set levels     [concat $top $partitions]
set modes      {func shift}
set corners    {slow fast}

file mkdir $out

# ---------------------------------------------------------------------------
# Summary of every session
# ---------------------------------------------------------------------------

# Each column: figure, heading, format, width
set columns {
  setup_wns_ps        "setup WNS"     %.1f  9
  setup_tns_ps        "setup TNS"     %.1f  11
  setup_violations    "ends"          %d    6
  hold_wns_ps         "hold WNS"      %.1f  9
  hold_tns_ps         "hold TNS"      %.1f  11
  hold_violations     "ends"          %d    6
  across_setup_ps     "across setup"  %.1f  12
  across_hold_ps      "across hold"   %.1f  11
  latency_top_ps      "lat top"       %.1f  8
  latency_slice_ps    "lat slice"     %.1f  9
  latency_decoder_ps  "lat decoder"   %.1f  11
  skew_ps             "skew"          %.1f  7
  unannotated         "unannotated"   %d    11
  elapsed_s           "s"             %.0f  5
  memory_mb           "MB"            %.0f  6
  verdict             "verdict"       %s    7
}

proc read_figures {file} {
  set handle [open $file]
  set figures {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $handle
  return $figures
}

proc table_row {cells} {
  global columns
  set widths {5 6}
  foreach {key heading style width} $columns {
    lappend widths $width
  }
  set line ""
  foreach cell $cells width $widths {
    append line [format "%*s  " $width $cell]
  }
  return [string trimright $line]
}

if {[info exists ::env(FLAT_SUMMARY)] && $::env(FLAT_SUMMARY)} {
  set headings {mode corner}
  foreach {key heading style width} $columns {
    lappend headings $heading
  }
  set lines [list [table_row $headings]]
  set failed 0
  set dry    0
  foreach mode $modes {
    foreach corner $corners {
      set file $out/flat_${mode}_$corner.fig
      if {![file exists $file]} {
        lappend lines "[table_row [list $mode $corner]]  no result, see flat_${mode}_$corner.log"
        set failed 1
        continue
      }
      set figures [read_figures $file]
      set cells [list $mode $corner]
      foreach {key heading style width} $columns {
        if {[dict exists $figures $key] && [dict get $figures $key] ne "-"} {
          lappend cells [format $style [dict get $figures $key]]
        } else {
          lappend cells -
        }
      }
      lappend lines [table_row $cells]
      switch [dict get $figures verdict] {
        FAIL      { set failed 1 }
        "DRY RUN" { set dry 1 }
      }
    }
  }
  if {$dry} {
    lappend lines "" "DRY RUN: at least one level was timed without its parasitics; see the reports"
  }
  set handle [open $out/flat_summary.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  exit $failed
}

# ---------------------------------------------------------------------------
# Session settings
# ---------------------------------------------------------------------------

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni $modes || $corner ni $corners} {
  puts "flat_timing: FLAT_MODE must be one of $modes and FLAT_CORNER one of $corners"
  exit 1
}
set label flat_${mode}_$corner

# A tighter limit can be given through the environment, never a looser one
set unannotated_max 5
if {[info exists ::env(FLAT_UNANNOTATED_MAX)]} {
  set unannotated_max [expr {min($::env(FLAT_UNANNOTATED_MAX), $unannotated_max)}]
}

sta::set_thread_count 2

if {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
} else {
  suppress_message STA 1212
}
file delete $out/$label.fig
set report [open $out/$label.rpt w]

proc section {title} {
  global report
  puts $report ""
  puts $report "# [string repeat - 75]"
  puts $report "# $title"
  puts $report "# [string repeat - 75]"
  puts $report ""
}

# Problems that fail the session
set failures {}

proc fail {text} {
  global failures report
  lappend failures $text
  puts $report "FAIL  $text"
  puts "FAIL  $text"
}

# Elapsed time at the end of each step
set steps {}

proc step {name} {
  global steps
  set elapsed [sta::elapsed_run_time]
  lappend steps $name $elapsed
  puts [format "%6.0f s  %s" $elapsed $name]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Runs a script in the caller's frame and keeps what it prints
proc capture {name script} {
  upvar 1 $name text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  return -options $options $result
}

puts $report "Flat timing of $top, mode $mode, corner $corner, variant $variant"
if {[llength $dry_levels]} {
  puts $report "DRY RUN: no parasitics read for [join $dry_levels {, }]"
}

# ---------------------------------------------------------------------------
# Input files
# ---------------------------------------------------------------------------

set kit_dir   $flow_home/platforms/asap7/lib/NLDM
set kit_tag   [dict get {slow SS fast FF} $corner]
set flavors   {L R SL}
set families  {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set sram_libs [list $kit_dir/fakeram_256x128.lib $kit_dir/fakeram_256x64.lib]

set kit_libs {}
foreach flavor $flavors {
  foreach {family release} $families {
    lappend kit_libs $kit_dir/asap7sc7p5t_${family}_${flavor}VT_${kit_tag}_nldm_$release
  }
}

# Each level's final netlist and parasitics; FLAT_NETLIST_LEVEL and
# FLAT_SPEF_LEVEL name other files
set netlists {}
set spefs    {}
foreach level $levels {
  set folder $build/$level/results/asap7/$level/$variant
  set netlist [expr {[info exists ::env(FLAT_NETLIST_$level)] ? $::env(FLAT_NETLIST_$level) : "$folder/6_final.v"}]
  set spef    [expr {[info exists ::env(FLAT_SPEF_$level)] ? $::env(FLAT_SPEF_$level) : "$folder/6_final.spef"}]
  dict set netlists $level $netlist
  if {$level ni $dry_levels} {
    dict set spefs $level $spef
  }
}
set sdc [expr {[info exists ::env(FLAT_SDC_$mode)] ? $::env(FLAT_SDC_$mode) : "$root/constraints/bracken_top_$mode.sdc"}]

section "Inputs"

foreach level $dry_levels {
  if {$level ni $levels} {
    fail "FLAT_DRY_RUN names $level, which is none of $levels"
  }
}

set built [concat [dict values $netlists] [dict values $spefs]]
foreach file [concat $kit_libs $sram_libs $built $sdc] {
  if {![file exists $file]} {
    fail "missing file $file"
  } elseif {$file in $built} {
    puts $report [format "%-100s %10d  %s" $file [file size $file] \
      [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]]
  } else {
    puts $report [format "%-100s %10d" $file [file size $file]]
  }
}
foreach level $dry_levels {
  puts $report "$level: no parasitics (dry run)"
}
if {[llength $failures]} {
  close $report
  exit 1
}

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA,
# because its conditional falling arc then disables the default arc. The
# sequential views are read from copies without that condition, so that
# gated registers stay timed whatever value scan_en takes.
file mkdir $out/liberty
set read_libs {}
foreach lib $kit_libs {
  if {![string match *_SEQ_* $lib]} {
    lappend read_libs $lib
    continue
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy $out/liberty/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts $report "[file tail $lib]: $mended clock-gate arcs freed of their SE condition"
  lappend read_libs $copy
}

# The kit's views come first, so that times are in ps and loads in fF
foreach lib [concat $read_libs $sram_libs] {
  read_liberty $lib
}
step liberty

# ---------------------------------------------------------------------------
# Netlists and hierarchy
# ---------------------------------------------------------------------------

section "Hierarchy"

foreach level $levels {
  read_verilog [dict get $netlists $level]
}

# Without black boxes, a cell that no view defines stops the link with a
# warning. Any other warning here is a port that the levels disagree on.
set linked [capture link_log {link_design -no_black_boxes $top}]
set missing {}
foreach {line name} [regexp -all -inline -line {module (\S+) not found} $link_log] {
  lappend missing $name
}
foreach name [lsort -unique $missing] {
  fail "unlinked cell $name"
}
set warnings [lsort -unique [regexp -all -inline -line {^Warning.*$} $link_log]]
foreach warning [lrange $warnings 0 9] {
  puts $report $warning
}
if {!$linked || [llength $warnings]} {
  fail "$top did not link cleanly: [llength $warnings] warnings"
  close $report
  exit 1
}

# Partition copies by query; each must be the level's netlist, never a view
set instances {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {$reference in $partitions} {
    if {![get_property $cell is_hierarchical]} {
      fail "[get_full_name $cell] links to a leaf cell $reference"
      continue
    }
    dict lappend instances $reference [get_full_name $cell]
  }
}
foreach level $partitions {
  if {![dict exists $instances $level]} {
    fail "$top holds no $level"
  }
}
step link

# Regions: the top's own cells, and each partition copy
set regions  $top
set level_of [dict create $top $top]
dict for {level names} $instances {
  foreach name $names {
    lappend regions $name
    dict set level_of $name $level
  }
}

proc region_of {name} {
  global regions top
  set first [lindex [split $name /] 0]
  return [expr {$first in $regions ? $first : $top}]
}

set top_leaves [get_cells -filter "is_hierarchical == 0" *]
foreach region $regions {
  set count [expr {$region eq $top ? [llength $top_leaves] : [llength [get_cells $region/*]]}]
  puts $report [format "%-16s %-16s %8d leaf cells" $region [dict get $level_of $region] $count]
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

section "Parasitics"

# A warning here means that a SPEF does not fit its netlist
proc read_parasitics {} {
  global spefs instances top report
  foreach level [dict keys $spefs] {
    set paths [expr {$level eq $top ? {{}} : [dict get $instances $level]}]
    foreach path $paths {
      set options [expr {$path eq "" ? {} : [list -path $path]}]
      capture spef_log {read_spef {*}$options [dict get $spefs $level]}
      set warnings [lsort -unique [regexp -all -inline -line {^Warning.*$} $spef_log]]
      foreach warning [lrange $warnings 0 9] {
        puts $report "[expr {$path eq "" ? $level : $path}]: $warning"
      }
      if {[llength $warnings]} {
        fail "[llength $warnings] warnings reading the parasitics of [expr {$path eq "" ? $level : $path}]"
      }
    }
  }
}

read_parasitics
step parasitics
if {[llength $failures]} {
  close $report
  exit 1
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The SDC counts port budgets from the mean arrival of the built tree. At the
# top level the partitions are macros, whose registers that mean leaves out; in
# the flat session it would take in every partition's registers too, and move
# the reference later by their extra latency. A copy of the SDC, with the
# arrival helper limited to the top's own registers after it is sourced, gives
# the ports the same reference as the top's own run.
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
set helper_line {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    set helper_line $line
  }
}
if {$helper_line eq ""} {
  fail "$sdc sources no arrival helper (sdc.tcl), so the port reference can't be matched to the top's"
}
set top_only {
# flat_timing.tcl: the mean arrival over the top's own registers only
if {[info commands ::clock_arrival::latencies_all] eq ""} {
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all
}
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies_all $skip] {
    dict for {pin corners} $pins {
      if {[region_of [sta::get_full_name $pin]] eq $::top} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
}
set flat_sdc $out/bracken_top_${mode}_flat.sdc
set handle [open $flat_sdc w]
puts $handle "# Written by scripts/flat_timing.tcl from [file tail $sdc]; port reference from the top's own registers"
foreach line [split $sdc_text "\n"] {
  puts $handle $line
  if {$line eq $helper_line} {
    puts $handle $top_only
  }
}
close $handle
set ::clock_tree_built 1
uplevel #0 [list source $flat_sdc]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts $report "port reference: [string map {, { at }} $key]"
  }
} else {
  fail "the SDC chose no reference pin for the port budgets"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The slice's own SDC derates its SRAMs, which have only a typical view, by
# twice the cells' share. The top's SDC names no SRAM, so it is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, which a later set_load would not reach. Reading the parasitics again
# rebuilds them.
step constraints
read_parasitics
step "parasitics again"

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

# Drivers whose output is left open (the tree's dummy loads) have no net to
# annotate and are not counted. The report indents a driver by one space and
# the loads that a partly annotated one leaves out by two. A partly annotated
# net that reaches a level read without parasitics is put down to that level.
capture annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set driver ""
foreach line [split $annotation "\n"] {
  if {[string match Found* $line]} {
    set driver ""
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} {
      set driver ""
      continue
    }
    set driver $name
    set owner  [dict get $level_of [region_of $name]]
    dict lappend unannotated $owner $name
  } elseif {[regexp {^  (\S+)$} $line -> load] && $driver ne ""} {
    set level [dict get $level_of [region_of $load]]
    if {$level in $dry_levels && $owner ni $dry_levels} {
      dict set unannotated $owner [lrange [dict get $unannotated $owner] 0 end-1]
      dict lappend unannotated $level $driver
      set owner $level
    }
  }
}

set counted 0
foreach level $levels {
  set names [expr {[dict exists $unannotated $level] ? [dict get $unannotated $level] : {}}]
  if {$level in $dry_levels} {
    puts $report [format "%-16s %6d unannotated drivers, not counted (dry run)" $level [llength $names]]
    continue
  }
  incr counted [llength $names]
  puts $report [format "%-16s %6d unannotated drivers" $level [llength $names]]
  foreach name [lrange $names 0 19] {
    puts $report "    $name"
  }
}
if {$counted > $unannotated_max} {
  fail "$counted unannotated drivers, more than $unannotated_max"
}
step annotation

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

section "Slack"

set figures [dict create mode $mode corner $corner variant $variant]
dict set figures dry_run [expr {[llength $dry_levels] ? [join $dry_levels ,] : "-"}]

foreach {side check} {max setup min hold} {
  set wns [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  dict set figures ${check}_wns_ps       [format %.1f $wns]
  dict set figures ${check}_tns_ps       [format %.1f $tns]
  dict set figures ${check}_violations   $violations
  puts $report [format "%-6s WNS %9.1f ps   TNS %12.1f ps   %6d endpoints violated" $check $wns $tns $violations]
}
step slack

# Worst slack by the region that holds the endpoint
proc worst_slack {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [ps [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

puts $report ""
puts $report [format "%-16s %12s %12s" region setup hold]
foreach region $regions {
  if {$region eq $top} {
    set ends [concat $top_leaves [all_outputs]]
  } else {
    set ends [get_cells $region/*]
  }
  puts $report [format "%-16s %12s %12s" $region [worst_slack max -to $ends] [worst_slack min -to $ends]]
}
step regions

# Paths through a partition's pins (clock pins aside), by the regions of
# their start and end. Each -through query times the design again, so one
# query per side serves every pair.
set boundary {}
foreach region [lrange $regions 1 end] {
  foreach pin [get_pins $region/*] {
    if {![sta::is_clock $pin]} {
      lappend boundary $pin
    }
  }
}

set across {}
foreach {side check} {max setup min hold} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -through $boundary -group_path_count 2000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set slack [ps [$path_end slack]]
    set start [region_of [get_full_name [[[$path_end path] start_path] pin]]]
    set end   [region_of [get_full_name [$path_end pin]]]
    set key   [list $start $end]
    if {![dict exists $across $key $check] || $slack < [dict get $across $key $check]} {
      dict set across $key $check $slack
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  dict set figures across_${check}_ps [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

puts $report ""
puts $report "Across a partition boundary, among the 2000 worst endpoints of each path group"
puts $report [format "%-16s %-16s %12s %12s" from to setup hold]
foreach key [lsort [dict keys $across]] {
  set row {}
  foreach check {setup hold} {
    lappend row [expr {[dict exists $across $key $check] ? [format %.1f [dict get $across $key $check]] : "-"}]
  }
  puts $report [format "%-16s %-16s %12s %12s" {*}$key {*}$row]
}
step across

# ---------------------------------------------------------------------------
# Clock arrival at registers
# ---------------------------------------------------------------------------

section "Clock arrival at registers"

# Latency as the sign-off command takes it: midway between early and late at
# each register's active edge, from the clock's source
set arrivals [::clock_arrival::latencies_all]
puts $report [format "%-10s %-16s %7s %9s %9s %9s %9s %10s" clock region pins min mean max spread "off top"]
set all_latencies {}
set group_latencies {}
dict for {clock pins} $arrivals {
  set by_region {}
  dict for {pin corners} $pins {
    dict lappend by_region [region_of [get_full_name $pin]] [ps [lindex [dict values $corners] 0]]
  }
  set top_mean ""
  if {[dict exists $by_region $top]} {
    set values [dict get $by_region $top]
    set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  foreach region $regions {
    if {![dict exists $by_region $region]} {
      continue
    }
    set values [dict get $by_region $region]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set off  [expr {$top_mean eq "" ? "-" : [format %.1f [expr {$mean - $top_mean}]]}]
    puts $report [format "%-10s %-16s %7d %9.1f %9.1f %9.1f %9.1f %10s" \
      $clock $region [llength $values] $low $mean $high [expr {$high - $low}] $off]
    if {$clock eq "clk"} {
      set group [string map {bracken_top top bracken_ ""} [dict get $level_of $region]]
      dict lappend group_latencies $group {*}$values
      lappend all_latencies {*}$values
    }
  }
}
foreach group {top slice decoder} {
  if {[dict exists $group_latencies $group]} {
    set values [dict get $group_latencies $group]
    dict set figures latency_${group}_ps [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
if {[llength $all_latencies]} {
  dict set figures skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$all_latencies] - [tcl::mathfunc::min {*}$all_latencies]}]]
}

step "register clocks"

# SRAM clock pins, which the partitions tap early on purpose
puts $report ""
puts $report [format "%-16s %7s %9s %9s %9s" "SRAM clocks" pins min mean max]
set sram_arrivals {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
      continue
    }
    dict lappend sram_arrivals [region_of [get_full_name $pin]] [ps [lindex [dict values [dict get $times clk]] 0]]
  }
}
dict for {region values} $sram_arrivals {
  puts $report [format "%-16s %7d %9.1f %9.1f %9.1f" $region [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

capture skew {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
puts $report ""
puts $report $skew
step "SRAM clocks and skew"

# ---------------------------------------------------------------------------
# Constraint checks
# ---------------------------------------------------------------------------

section "Constraint checks"

capture setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
puts $report [expr {[string trim $setup_log] eq "" ? "check_setup: clean" : $setup_log}]
step check_setup

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

section "Worst endpoints"

set fields {slew cap input_pin net}
foreach side {max min} {
  capture ends {report_checks -path_delay $side -group_path_count 20 -format end -digits 1}
  puts $report $ends
}
step endpoints

section "Worst paths"

foreach side {max min} {
  capture paths {
    report_checks -path_delay $side -group_path_count $path_count -sort_by_slack \
      -format full_clock_expanded -fields $fields -digits 1
  }
  puts $report $paths
}
step paths

section "Worst paths across a partition boundary"

foreach side {max min} {
  capture paths {
    report_checks -path_delay $side -through $boundary -group_path_count $path_count \
      -sort_by_slack -format full_clock_expanded -fields $fields -digits 1
  }
  puts $report $paths
}
step "paths across"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

section "Verdict"

set memory_kb 0
set handle [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $handle] -> memory_kb
close $handle
dict set figures unannotated $counted
dict set figures elapsed_s   [format %.0f [sta::elapsed_run_time]]
dict set figures memory_mb   [expr {$memory_kb / 1024}]

if {[llength $failures]} {
  set verdict FAIL
} elseif {[llength $dry_levels]} {
  set verdict "DRY RUN"
} else {
  set verdict PASS
}
dict set figures verdict $verdict

foreach {name elapsed} $steps {
  puts $report [format "%6.0f s  %s" $elapsed $name]
}
puts $report [format "%6d MB  peak memory" [dict get $figures memory_mb]]
puts $report ""
foreach failure $failures {
  puts $report "FAIL  $failure"
}
puts $report "Slack is reported, not judged: the verdict covers the inputs, the link and the annotation."
puts $report "$label: $verdict"

set handle [open $out/$label.fig w]
dict for {key value} $figures {
  puts $handle [format "%-22s %s" $key $value]
}
close $handle
close $report

dict for {key value} $figures {
  puts [format "%-22s %s" $key $value]
}
puts "$label: $verdict"
exit [expr {$verdict eq "FAIL"}]
