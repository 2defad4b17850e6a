# ---------------------------------------------------------------------------
# flow.sdc  Functional constraints with the scan enable released
# ---------------------------------------------------------------------------

# The flow reads the level's functional SDC with scan_en free, so that repair
# buffers its net, which case analysis would leave as one wire to every scan
# flop and clock gate, and sees the hold of the shift paths. Sign-off holds
# scan_en by case analysis in each mode.
source $::env(MODE_SDC)
unset_case_analysis [get_ports scan_en]
