# ---------------------------------------------------------------------------
# vt_share.tcl  SLVT share of a level's cells, against its limit
# ---------------------------------------------------------------------------

# Reads VT_ODB and fails when SLVT cells exceed VT_SLVT_MAX percent of the
# logic cells. Taps, fill and macros do not count.

read_db $::env(VT_ODB)

set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
puts [format "vt_share: %d cells, LVT %d, RVT %d, SLVT %d (%.1f %%, limit %s %%)" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $::env(VT_SLVT_MAX)]
if {$share > $::env(VT_SLVT_MAX)} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
