# ---------------------------------------------------------------------------
# bracken_top_1_1.toml  Sign-off configuration of the release 1.1 top
# ---------------------------------------------------------------------------

include = ["signoff/bracken_top.limits.toml", "signoff/bracken_top.common.toml"]
design  = "designs/bracken_top_1_1.json"

# The patched top is judged in its own flow variant, against release 1.0's
# routed top that its ECO started from
[vars]
variant     = "base_1_1"
release_1_0 = "base"

[files]
synth = "build/flow/bracken_top/results/asap7/bracken_top/$variant/1_2_yosys.v"
odb   = "build/flow/bracken_top/results/asap7/bracken_top/$variant/6_final.odb"
gds   = "build/flow/bracken_top/results/asap7/bracken_top/$variant/6_final.gds"

[power]
workload = "test=workload,cases=cases"

[[mode]]
name = "func"
sdc  = ["constraints/bracken_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bracken_top_shift.sdc"]

# The ECO adds registers and their logic; ports, pins, outline and the clock
# tree stay, apart from the new registers' clock pins
[frozen]
start  = "build/flow/bracken_top/results/asap7/bracken_top/$release_1_0/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ingest.wait_count*", "u_ingest.wait_last*", "u_ingest.offered*", "u_ingest.drop_flushed*",
          "u_config.cf_record_wait*", "u_config.snapshot_record_wait*", "u_ring.record_wait*"]
reason = "release 1.1 is a functional ECO on release 1.0's routed top; the new registers of the lost-record rule are the only new sinks of the tree"

# At most 5% of the top's cells added or moved, aimed under 2%
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100 * (cells_added + cells_moved) / placed_cells"
max    = 5

# The record wait limit joins the working copy under the same load handshake
[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot_record_wait"]
to     = ["u_config.cf_record_wait"]
modes  = ["func", "shift"]
reason = "held snapshot loaded under the synchronized load request"
