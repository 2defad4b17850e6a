# ---------------------------------------------------------------------------
# bracken_top_1_2.toml  Sign-off configuration of the release 1.2 top
# ---------------------------------------------------------------------------

include = ["signoff/bracken_top.limits.toml", "signoff/bracken_top.common.toml"]
design  = "designs/bracken_top_1_2.json"

# The release 1.2 top is judged in its own flow variant, against release
# 1.1's routed top that its ECO started from
[vars]
variant     = "base_1_2"
release_1_1 = "base_1_1"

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

# The ECO changes the ingest and the ring's APPLIED flag; ports, pins, outline
# and the clock tree stay, apart from the new registers' clock pins
[frozen]
start  = "build/flow/bracken_top/results/asap7/bracken_top/$release_1_1/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ingest.u_beat_buffer.stale_count*", "u_ingest.u_beat_buffer.pin_stale*"]
reason = "release 1.2 is a functional ECO on release 1.1's routed top; the beat buffer's new registers, which mark the beats between tracks, are the only new sinks of the tree"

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
