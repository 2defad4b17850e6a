# ---------------------------------------------------------------------------
# check_views.tcl  Liberty views read back and compared by corner
# ---------------------------------------------------------------------------

# Run in sta with VIEW_OUT, a level's view folder, and VIEW_DESIGN.

set folder  $::env(VIEW_OUT)
set design  $::env(VIEW_DESIGN)
set corners {slow fast typical}

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# Views, one corner each
# Every corner's view names the same library, which sta warns of.
suppress_msg 1140
define_corners {*}$corners
foreach corner $corners {
  set lib $folder/${design}_$corner.lib
  if {![file exists $lib]} {
    fail "$design: missing file $lib"
  }
  if {[catch {read_liberty -corner $corner $lib} message]} {
    fail "$design: $lib does not read: $message"
  }
}

# One instance of the view, unconnected
set channel [file tempfile probe]
puts $channel "module view_probe (); endmodule"
close $channel
read_verilog $probe
file delete $probe
link_design view_probe
make_instance view $design

# Clock-to-output arcs
# arc_delays gives a minimum and a maximum for each corner, in corner order.
set arcs      0
set misorders {}
array set worst {slow 0 fast 0 typical 0}
foreach pin [get_pins view/*] {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "Reg Clk to Q"} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      lassign [$edge arc_delays $arc] - slow - fast - typical
      incr arcs
      foreach corner $corners {
        set worst($corner) [expr {max($worst($corner), [set $corner])}]
      }
      if {!($fast < $typical && $typical < $slow)} {
        lappend misorders [format "%s %s->%s  slow %.1f  typical %.1f  fast %.1f ps" \
          [get_full_name [$edge to_pin]] [$arc from_edge_name] [$arc to_edge_name] \
          [sta::time_sta_ui $slow] [sta::time_sta_ui $typical] [sta::time_sta_ui $fast]]
      }
    }
  }
  $edges finish
}

# Verdict
if {$arcs == 0} {
  fail "$design: no clock-to-output arc in the views"
}
foreach line [lrange $misorders 0 9] {
  puts "  $line"
}
set summary [format "%s: %d clock-to-output arcs, worst  slow %.1f  typical %.1f  fast %.1f ps" \
  $design $arcs [sta::time_sta_ui $worst(slow)] [sta::time_sta_ui $worst(typical)] \
  [sta::time_sta_ui $worst(fast)]]
if {[llength $misorders]} {
  fail "$summary, [llength $misorders] out of corner order"
}
puts "PASS  $summary"
