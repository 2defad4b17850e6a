# ---------------------------------------------------------------------------
# bracken_top_revb.toml  Sign-off configuration of the top, Revision B
# ---------------------------------------------------------------------------

include = ["signoff/bracken_top.limits.toml", "signoff/bracken_top.common.toml"]

# Revision B is judged in its own flow variant, against the Revision A
# database that its ECO started from
[vars]
variant    = "revb"
revision_a = "base"

[files]
synth = "build/flow/bracken_top/results/asap7/bracken_top/$variant/1_2_yosys.v"
odb   = "build/flow/bracken_top/results/asap7/bracken_top/$variant/6_final.odb"
gds   = "build/flow/bracken_top/results/asap7/bracken_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc  = ["eco/revision_b/bracken_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bracken_top_shift.sdc"]

# Revision B budgets: sector-in 517 ps and correction-out 489 ps outside
[[timing.port]]
name       = ["si_*"]
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name       = ["co_*"]
modes      = ["func"]
input_pct  = [0, 52]
output_pct = [0, 52]

# The ECO moves the correction-out pins and changes no logic or clock cell
[frozen]
start  = "build/flow/bracken_top/results/asap7/bracken_top/$revision_a/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pin_order", "outline"]
reason = "Revision B is a pin and timing ECO on Revision A's routed database with the RTL unchanged and the clock tree frozen"

# At most 5% of the top's cells added or moved
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100 * (cells_added + cells_moved) / placed_cells"
max    = 5
