# ---------------------------------------------------------------------------
# bracken_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/bracken_top.limits.toml"
design  = "designs/bracken_top.json"
patience = 4

[files]
synth = "build/flow/bracken_top/results/asap7/bracken_top/base/1_2_yosys.v"
odb   = "build/flow/bracken_top/results/asap7/bracken_top/base/6_final.odb"
gds   = "build/flow/bracken_top/results/asap7/bracken_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/bracken_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bracken_top_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and clock-gate test enables are added after synthesis"

# Scan ports in mission mode: scan_en is 0 there, and the chains are timed at
# the shift budget, as in mode shift
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized to its own clock"

[power]
workload = "test=workload"

# Hardened partitions; their views come from each partition's own run
[[macro]]
name = "bracken_slice"

[[macro]]
name = "bracken_decoder"
