# ---------------------------------------------------------------------------
# bracken_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = ["signoff/bracken_top.limits.toml", "signoff/bracken_top.common.toml"]
design  = "designs/bracken_top.json"

# The flow variant whose databases are judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/bracken_top/results/asap7/bracken_top/$variant/1_2_yosys.v"
odb   = "build/flow/bracken_top/results/asap7/bracken_top/$variant/6_final.odb"
gds   = "build/flow/bracken_top/results/asap7/bracken_top/$variant/6_final.gds"

[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc  = ["constraints/bracken_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bracken_top_shift.sdc"]

