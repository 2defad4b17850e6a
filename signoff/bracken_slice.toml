# ---------------------------------------------------------------------------
# bracken_slice.toml  Sign-off configuration of the slice partition
# ---------------------------------------------------------------------------

include  = "signoff/bracken_slice.limits.toml"
design   = "designs/bracken_slice.json"
patience = 3

[files]
synth = "build/flow/bracken_slice/results/asap7/bracken_slice/base/1_synth.v"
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

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
