# ---------------------------------------------------------------------------
# post_cts.tcl  Port budgets against the built tree, then timing repair
# ---------------------------------------------------------------------------

# The SDC counts port delays from the mean clock arrival, which exists only
# once the tree is built, so it is read again here and the repair that ORFS
# skips in its tree step is run against it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
