# ---------------------------------------------------------------------------
# flow.sdc  Functional constraints with the scan enable released
# ---------------------------------------------------------------------------

# The flow reads the level's functional SDC with scan_en free, so that repair
# buffers its net, which case analysis would leave as one wire to every scan
# flop and clock gate, and sees the hold of the shift paths. Sign-off holds
# scan_en at 0 in the functional mode and times it only in the shift mode.
source $::env(MODE_SDC)
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture. Sign-off checks its setup in
# the shift mode, against half of the 10 ns shift period. Here it keeps only its
# hold check, with the same -min 0 input delay as there. At the top that delay
# is on clk alone, so the hold of its ring_clk paths is checked by sign-off only.
# The partitions' views are written with this exception, so their scan_en pin
# has a hold arc and no setup arc.
set_false_path -setup -from [get_ports scan_en]
