# ---------------------------------------------------------------------------
# bracken_slice.toml  Sign-off configuration of the slice partition
# ---------------------------------------------------------------------------

include  = "signoff/bracken_slice.limits.toml"
design   = "designs/bracken_slice.json"
patience = 3

[files]
synth = "build/flow/bracken_slice/results/asap7/bracken_slice/base/1_2_yosys.v"
odb   = "build/flow/bracken_slice/results/asap7/bracken_slice/base/6_final.odb"
gds   = "build/flow/bracken_slice/results/asap7/bracken_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/bracken_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bracken_slice_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and clock-gate test enables are added after synthesis"

[power]
workload = "test=workload"

# Unit bench of the slice, with vectors from tb/unit/make_slice_vectors.py
[[extra_bench]]
top      = "slice_tb"
files    = ["tb/unit/slice_tb.sv"]
plusargs = [""]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Port budgets of the partition: each port is one end of a flop-to-flop path
# shared with the top, which takes 65% of the period (doc/constraints.rst)
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
