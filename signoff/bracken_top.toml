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

# Ring-to-core configuration handshake: each request, acknowledge and state
# flag crosses through its own two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.acknowledge", "u_config.dirty", "u_config.load_request", "u_config.loaded", "u_config.track_active_launch", "u_ingest.flags"]
modes  = ["func"]
reason = "handshake and status flags between ring_clk and clk, one bracken_sync each"

# The working copy takes the ring's snapshot only while the synchronized
# request is high, and the ring holds the snapshot until it sees the acknowledge
[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot_sector_len", "u_config.snapshot_retry_max"]
to     = ["u_config.cf_sector_len", "u_config.cf_retry_max"]
modes  = ["func"]
reason = "held snapshot loaded under the synchronized load request"

# Scan data in mission mode: scan_en = 0 deselects every SI pin
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_decoder.scan_in", "u_slice*.scan_in"]
modes  = ["func"]
reason = "scan chains carry no mission data; shifting is timed in mode shift"

[power]
workload = "test=workload"

# Bump feed points: three on each M9 strap that lies under a bump's 16 um pad.
# Written by scripts/bump_sources.tcl from the bump grid of
# flow/scripts/top_bumps.tcl and the top's power grid.
sources.VDD = [
  ["M9", 14.950, 10.600], ["M9", 14.950, 16.600], ["M9", 14.950, 22.600],
  ["M9", 19.950, 10.600], ["M9", 19.950, 16.600], ["M9", 19.950, 22.600],
  ["M9", 24.950, 10.600], ["M9", 24.950, 16.600], ["M9", 24.950, 22.600],
  ["M9", 14.950, 100.600], ["M9", 14.950, 106.600], ["M9", 14.950, 112.600],
  ["M9", 19.950, 100.600], ["M9", 19.950, 106.600], ["M9", 19.950, 112.600],
  ["M9", 24.950, 100.600], ["M9", 24.950, 106.600], ["M9", 24.950, 112.600],
  ["M9", 14.950, 190.600], ["M9", 14.950, 196.600], ["M9", 14.950, 202.600],
  ["M9", 19.950, 190.600], ["M9", 19.950, 196.600], ["M9", 19.950, 202.600],
  ["M9", 24.950, 190.600], ["M9", 24.950, 196.600], ["M9", 24.950, 202.600],
  ["M9", 14.950, 280.600], ["M9", 14.950, 286.600], ["M9", 14.950, 292.600],
  ["M9", 19.950, 280.600], ["M9", 19.950, 286.600], ["M9", 19.950, 292.600],
  ["M9", 24.950, 280.600], ["M9", 24.950, 286.600], ["M9", 24.950, 292.600],
  ["M9", 59.950, 55.600], ["M9", 59.950, 61.600], ["M9", 59.950, 67.600],
  ["M9", 64.950, 55.600], ["M9", 64.950, 61.600], ["M9", 64.950, 67.600],
  ["M9", 69.950, 55.600], ["M9", 69.950, 61.600], ["M9", 69.950, 67.600],
  ["M9", 59.950, 145.600], ["M9", 59.950, 151.600], ["M9", 59.950, 157.600],
  ["M9", 64.950, 145.600], ["M9", 64.950, 151.600], ["M9", 64.950, 157.600],
  ["M9", 69.950, 145.600], ["M9", 69.950, 151.600], ["M9", 69.950, 157.600],
  ["M9", 59.950, 235.600], ["M9", 59.950, 241.600], ["M9", 59.950, 247.600],
  ["M9", 64.950, 235.600], ["M9", 64.950, 241.600], ["M9", 64.950, 247.600],
  ["M9", 69.950, 235.600], ["M9", 69.950, 241.600], ["M9", 69.950, 247.600],
  ["M9", 104.950, 10.600], ["M9", 104.950, 16.600], ["M9", 104.950, 22.600],
  ["M9", 109.950, 10.600], ["M9", 109.950, 16.600], ["M9", 109.950, 22.600],
  ["M9", 114.950, 10.600], ["M9", 114.950, 16.600], ["M9", 114.950, 22.600],
  ["M9", 104.950, 100.600], ["M9", 104.950, 106.600], ["M9", 104.950, 112.600],
  ["M9", 109.950, 100.600], ["M9", 109.950, 106.600], ["M9", 109.950, 112.600],
  ["M9", 114.950, 100.600], ["M9", 114.950, 106.600], ["M9", 114.950, 112.600],
  ["M9", 104.950, 190.600], ["M9", 104.950, 196.600], ["M9", 104.950, 202.600],
  ["M9", 109.950, 190.600], ["M9", 109.950, 196.600], ["M9", 109.950, 202.600],
  ["M9", 114.950, 190.600], ["M9", 114.950, 196.600], ["M9", 114.950, 202.600],
  ["M9", 104.950, 280.600], ["M9", 104.950, 286.600], ["M9", 104.950, 292.600],
  ["M9", 109.950, 280.600], ["M9", 109.950, 286.600], ["M9", 109.950, 292.600],
  ["M9", 114.950, 280.600], ["M9", 114.950, 286.600], ["M9", 114.950, 292.600],
  ["M9", 149.950, 55.600], ["M9", 149.950, 61.600], ["M9", 149.950, 67.600],
  ["M9", 154.950, 55.600], ["M9", 154.950, 61.600], ["M9", 154.950, 67.600],
  ["M9", 159.950, 55.600], ["M9", 159.950, 61.600], ["M9", 159.950, 67.600],
  ["M9", 149.950, 145.600], ["M9", 149.950, 151.600], ["M9", 149.950, 157.600],
  ["M9", 154.950, 145.600], ["M9", 154.950, 151.600], ["M9", 154.950, 157.600],
  ["M9", 159.950, 145.600], ["M9", 159.950, 151.600], ["M9", 159.950, 157.600],
  ["M9", 149.950, 235.600], ["M9", 149.950, 241.600], ["M9", 149.950, 247.600],
  ["M9", 154.950, 235.600], ["M9", 154.950, 241.600], ["M9", 154.950, 247.600],
  ["M9", 159.950, 235.600], ["M9", 159.950, 241.600], ["M9", 159.950, 247.600],
  ["M9", 194.950, 10.600], ["M9", 194.950, 16.600], ["M9", 194.950, 22.600],
  ["M9", 199.950, 10.600], ["M9", 199.950, 16.600], ["M9", 199.950, 22.600],
  ["M9", 204.950, 10.600], ["M9", 204.950, 16.600], ["M9", 204.950, 22.600],
  ["M9", 194.950, 100.600], ["M9", 194.950, 106.600], ["M9", 194.950, 112.600],
  ["M9", 199.950, 100.600], ["M9", 199.950, 106.600], ["M9", 199.950, 112.600],
  ["M9", 204.950, 100.600], ["M9", 204.950, 106.600], ["M9", 204.950, 112.600],
  ["M9", 194.950, 190.600], ["M9", 194.950, 196.600], ["M9", 194.950, 202.600],
  ["M9", 199.950, 190.600], ["M9", 199.950, 196.600], ["M9", 199.950, 202.600],
  ["M9", 204.950, 190.600], ["M9", 204.950, 196.600], ["M9", 204.950, 202.600],
  ["M9", 194.950, 280.600], ["M9", 194.950, 286.600], ["M9", 194.950, 292.600],
  ["M9", 199.950, 280.600], ["M9", 199.950, 286.600], ["M9", 199.950, 292.600],
  ["M9", 204.950, 280.600], ["M9", 204.950, 286.600], ["M9", 204.950, 292.600],
  ["M9", 239.950, 55.600], ["M9", 239.950, 61.600], ["M9", 239.950, 67.600],
  ["M9", 244.950, 55.600], ["M9", 244.950, 61.600], ["M9", 244.950, 67.600],
  ["M9", 249.950, 55.600], ["M9", 249.950, 61.600], ["M9", 249.950, 67.600],
  ["M9", 239.950, 145.600], ["M9", 239.950, 151.600], ["M9", 239.950, 157.600],
  ["M9", 244.950, 145.600], ["M9", 244.950, 151.600], ["M9", 244.950, 157.600],
  ["M9", 249.950, 145.600], ["M9", 249.950, 151.600], ["M9", 249.950, 157.600],
  ["M9", 239.950, 235.600], ["M9", 239.950, 241.600], ["M9", 239.950, 247.600],
  ["M9", 244.950, 235.600], ["M9", 244.950, 241.600], ["M9", 244.950, 247.600],
  ["M9", 249.950, 235.600], ["M9", 249.950, 241.600], ["M9", 249.950, 247.600],
  ["M9", 284.950, 10.600], ["M9", 284.950, 16.600], ["M9", 284.950, 22.600],
  ["M9", 289.950, 10.600], ["M9", 289.950, 16.600], ["M9", 289.950, 22.600],
  ["M9", 294.950, 10.600], ["M9", 294.950, 16.600], ["M9", 294.950, 22.600],
  ["M9", 284.950, 100.600], ["M9", 284.950, 106.600], ["M9", 284.950, 112.600],
  ["M9", 289.950, 100.600], ["M9", 289.950, 106.600], ["M9", 289.950, 112.600],
  ["M9", 294.950, 100.600], ["M9", 294.950, 106.600], ["M9", 294.950, 112.600],
  ["M9", 284.950, 190.600], ["M9", 284.950, 196.600], ["M9", 284.950, 202.600],
  ["M9", 289.950, 190.600], ["M9", 289.950, 196.600], ["M9", 289.950, 202.600],
  ["M9", 294.950, 190.600], ["M9", 294.950, 196.600], ["M9", 294.950, 202.600],
  ["M9", 284.950, 280.600], ["M9", 284.950, 286.600], ["M9", 284.950, 292.600],
  ["M9", 289.950, 280.600], ["M9", 289.950, 286.600], ["M9", 289.950, 292.600],
  ["M9", 294.950, 280.600], ["M9", 294.950, 286.600], ["M9", 294.950, 292.600],
  ["M9", 329.950, 55.600], ["M9", 329.950, 61.600], ["M9", 329.950, 67.600],
  ["M9", 334.950, 55.600], ["M9", 334.950, 61.600], ["M9", 334.950, 67.600],
  ["M9", 339.950, 55.600], ["M9", 339.950, 61.600], ["M9", 339.950, 67.600],
  ["M9", 329.950, 145.600], ["M9", 329.950, 151.600], ["M9", 329.950, 157.600],
  ["M9", 334.950, 145.600], ["M9", 334.950, 151.600], ["M9", 334.950, 157.600],
  ["M9", 339.950, 145.600], ["M9", 339.950, 151.600], ["M9", 339.950, 157.600],
  ["M9", 329.950, 235.600], ["M9", 329.950, 241.600], ["M9", 329.950, 247.600],
  ["M9", 334.950, 235.600], ["M9", 334.950, 241.600], ["M9", 334.950, 247.600],
  ["M9", 339.950, 235.600], ["M9", 339.950, 241.600], ["M9", 339.950, 247.600],
  ["M9", 374.950, 10.600], ["M9", 374.950, 16.600], ["M9", 374.950, 22.600],
  ["M9", 379.950, 10.600], ["M9", 379.950, 16.600], ["M9", 379.950, 22.600],
  ["M9", 384.950, 10.600], ["M9", 384.950, 16.600], ["M9", 384.950, 22.600],
  ["M9", 374.950, 100.600], ["M9", 374.950, 106.600], ["M9", 374.950, 112.600],
  ["M9", 379.950, 100.600], ["M9", 379.950, 106.600], ["M9", 379.950, 112.600],
  ["M9", 384.950, 100.600], ["M9", 384.950, 106.600], ["M9", 384.950, 112.600],
  ["M9", 374.950, 190.600], ["M9", 374.950, 196.600], ["M9", 374.950, 202.600],
  ["M9", 379.950, 190.600], ["M9", 379.950, 196.600], ["M9", 379.950, 202.600],
  ["M9", 384.950, 190.600], ["M9", 384.950, 196.600], ["M9", 384.950, 202.600],
  ["M9", 374.950, 280.600], ["M9", 374.950, 286.600], ["M9", 374.950, 292.600],
  ["M9", 379.950, 280.600], ["M9", 379.950, 286.600], ["M9", 379.950, 292.600],
  ["M9", 384.950, 280.600], ["M9", 384.950, 286.600], ["M9", 384.950, 292.600],
  ["M9", 419.950, 55.600], ["M9", 419.950, 61.600], ["M9", 419.950, 67.600],
  ["M9", 424.950, 55.600], ["M9", 424.950, 61.600], ["M9", 424.950, 67.600],
  ["M9", 429.950, 55.600], ["M9", 429.950, 61.600], ["M9", 429.950, 67.600],
  ["M9", 419.950, 145.600], ["M9", 419.950, 151.600], ["M9", 419.950, 157.600],
  ["M9", 424.950, 145.600], ["M9", 424.950, 151.600], ["M9", 424.950, 157.600],
  ["M9", 429.950, 145.600], ["M9", 429.950, 151.600], ["M9", 429.950, 157.600],
  ["M9", 419.950, 235.600], ["M9", 419.950, 241.600], ["M9", 419.950, 247.600],
  ["M9", 424.950, 235.600], ["M9", 424.950, 241.600], ["M9", 424.950, 247.600],
  ["M9", 429.950, 235.600], ["M9", 429.950, 241.600], ["M9", 429.950, 247.600],
  ["M9", 464.950, 10.600], ["M9", 464.950, 16.600], ["M9", 464.950, 22.600],
  ["M9", 469.950, 10.600], ["M9", 469.950, 16.600], ["M9", 469.950, 22.600],
  ["M9", 474.950, 10.600], ["M9", 474.950, 16.600], ["M9", 474.950, 22.600],
  ["M9", 464.950, 100.600], ["M9", 464.950, 106.600], ["M9", 464.950, 112.600],
  ["M9", 469.950, 100.600], ["M9", 469.950, 106.600], ["M9", 469.950, 112.600],
  ["M9", 474.950, 100.600], ["M9", 474.950, 106.600], ["M9", 474.950, 112.600],
  ["M9", 464.950, 190.600], ["M9", 464.950, 196.600], ["M9", 464.950, 202.600],
  ["M9", 469.950, 190.600], ["M9", 469.950, 196.600], ["M9", 469.950, 202.600],
  ["M9", 474.950, 190.600], ["M9", 474.950, 196.600], ["M9", 474.950, 202.600],
  ["M9", 464.950, 280.600], ["M9", 464.950, 286.600], ["M9", 464.950, 292.600],
  ["M9", 469.950, 280.600], ["M9", 469.950, 286.600], ["M9", 469.950, 292.600],
  ["M9", 474.950, 280.600], ["M9", 474.950, 286.600], ["M9", 474.950, 292.600],
  ["M9", 509.950, 55.600], ["M9", 509.950, 61.600], ["M9", 509.950, 67.600],
  ["M9", 514.950, 55.600], ["M9", 514.950, 61.600], ["M9", 514.950, 67.600],
  ["M9", 519.950, 55.600], ["M9", 519.950, 61.600], ["M9", 519.950, 67.600],
  ["M9", 509.950, 145.600], ["M9", 509.950, 151.600], ["M9", 509.950, 157.600],
  ["M9", 514.950, 145.600], ["M9", 514.950, 151.600], ["M9", 514.950, 157.600],
  ["M9", 519.950, 145.600], ["M9", 519.950, 151.600], ["M9", 519.950, 157.600],
  ["M9", 509.950, 235.600], ["M9", 509.950, 241.600], ["M9", 509.950, 247.600],
  ["M9", 514.950, 235.600], ["M9", 514.950, 241.600], ["M9", 514.950, 247.600],
  ["M9", 519.950, 235.600], ["M9", 519.950, 241.600], ["M9", 519.950, 247.600],
  ["M9", 554.950, 10.600], ["M9", 554.950, 16.600], ["M9", 554.950, 22.600],
  ["M9", 559.950, 10.600], ["M9", 559.950, 16.600], ["M9", 559.950, 22.600],
  ["M9", 564.950, 10.600], ["M9", 564.950, 16.600], ["M9", 564.950, 22.600],
  ["M9", 554.950, 100.600], ["M9", 554.950, 106.600], ["M9", 554.950, 112.600],
  ["M9", 559.950, 100.600], ["M9", 559.950, 106.600], ["M9", 559.950, 112.600],
  ["M9", 564.950, 100.600], ["M9", 564.950, 106.600], ["M9", 564.950, 112.600],
  ["M9", 554.950, 190.600], ["M9", 554.950, 196.600], ["M9", 554.950, 202.600],
  ["M9", 559.950, 190.600], ["M9", 559.950, 196.600], ["M9", 559.950, 202.600],
  ["M9", 564.950, 190.600], ["M9", 564.950, 196.600], ["M9", 564.950, 202.600],
  ["M9", 554.950, 280.600], ["M9", 554.950, 286.600], ["M9", 554.950, 292.600],
  ["M9", 559.950, 280.600], ["M9", 559.950, 286.600], ["M9", 559.950, 292.600],
  ["M9", 564.950, 280.600], ["M9", 564.950, 286.600], ["M9", 564.950, 292.600],
  ["M9", 599.950, 55.600], ["M9", 599.950, 61.600], ["M9", 599.950, 67.600],
  ["M9", 604.950, 55.600], ["M9", 604.950, 61.600], ["M9", 604.950, 67.600],
  ["M9", 609.950, 55.600], ["M9", 609.950, 61.600], ["M9", 609.950, 67.600],
  ["M9", 599.950, 145.600], ["M9", 599.950, 151.600], ["M9", 599.950, 157.600],
  ["M9", 604.950, 145.600], ["M9", 604.950, 151.600], ["M9", 604.950, 157.600],
  ["M9", 609.950, 145.600], ["M9", 609.950, 151.600], ["M9", 609.950, 157.600],
  ["M9", 599.950, 235.600], ["M9", 599.950, 241.600], ["M9", 599.950, 247.600],
  ["M9", 604.950, 235.600], ["M9", 604.950, 241.600], ["M9", 604.950, 247.600],
  ["M9", 609.950, 235.600], ["M9", 609.950, 241.600], ["M9", 609.950, 247.600],
]
sources.VSS = [
  ["M9", 17.450, 55.600], ["M9", 17.450, 61.600], ["M9", 17.450, 67.600],
  ["M9", 22.450, 55.600], ["M9", 22.450, 61.600], ["M9", 22.450, 67.600],
  ["M9", 27.450, 55.600], ["M9", 27.450, 61.600], ["M9", 27.450, 67.600],
  ["M9", 17.450, 145.600], ["M9", 17.450, 151.600], ["M9", 17.450, 157.600],
  ["M9", 22.450, 145.600], ["M9", 22.450, 151.600], ["M9", 22.450, 157.600],
  ["M9", 27.450, 145.600], ["M9", 27.450, 151.600], ["M9", 27.450, 157.600],
  ["M9", 17.450, 235.600], ["M9", 17.450, 241.600], ["M9", 17.450, 247.600],
  ["M9", 22.450, 235.600], ["M9", 22.450, 241.600], ["M9", 22.450, 247.600],
  ["M9", 27.450, 235.600], ["M9", 27.450, 241.600], ["M9", 27.450, 247.600],
  ["M9", 62.450, 10.600], ["M9", 62.450, 16.600], ["M9", 62.450, 22.600],
  ["M9", 67.450, 10.600], ["M9", 67.450, 16.600], ["M9", 67.450, 22.600],
  ["M9", 72.450, 10.600], ["M9", 72.450, 16.600], ["M9", 72.450, 22.600],
  ["M9", 62.450, 100.600], ["M9", 62.450, 106.600], ["M9", 62.450, 112.600],
  ["M9", 67.450, 100.600], ["M9", 67.450, 106.600], ["M9", 67.450, 112.600],
  ["M9", 72.450, 100.600], ["M9", 72.450, 106.600], ["M9", 72.450, 112.600],
  ["M9", 62.450, 190.600], ["M9", 62.450, 196.600], ["M9", 62.450, 202.600],
  ["M9", 67.450, 190.600], ["M9", 67.450, 196.600], ["M9", 67.450, 202.600],
  ["M9", 72.450, 190.600], ["M9", 72.450, 196.600], ["M9", 72.450, 202.600],
  ["M9", 62.450, 280.600], ["M9", 62.450, 286.600], ["M9", 62.450, 292.600],
  ["M9", 67.450, 280.600], ["M9", 67.450, 286.600], ["M9", 67.450, 292.600],
  ["M9", 72.450, 280.600], ["M9", 72.450, 286.600], ["M9", 72.450, 292.600],
  ["M9", 107.450, 55.600], ["M9", 107.450, 61.600], ["M9", 107.450, 67.600],
  ["M9", 112.450, 55.600], ["M9", 112.450, 61.600], ["M9", 112.450, 67.600],
  ["M9", 117.450, 55.600], ["M9", 117.450, 61.600], ["M9", 117.450, 67.600],
  ["M9", 107.450, 145.600], ["M9", 107.450, 151.600], ["M9", 107.450, 157.600],
  ["M9", 112.450, 145.600], ["M9", 112.450, 151.600], ["M9", 112.450, 157.600],
  ["M9", 117.450, 145.600], ["M9", 117.450, 151.600], ["M9", 117.450, 157.600],
  ["M9", 107.450, 235.600], ["M9", 107.450, 241.600], ["M9", 107.450, 247.600],
  ["M9", 112.450, 235.600], ["M9", 112.450, 241.600], ["M9", 112.450, 247.600],
  ["M9", 117.450, 235.600], ["M9", 117.450, 241.600], ["M9", 117.450, 247.600],
  ["M9", 152.450, 10.600], ["M9", 152.450, 16.600], ["M9", 152.450, 22.600],
  ["M9", 157.450, 10.600], ["M9", 157.450, 16.600], ["M9", 157.450, 22.600],
  ["M9", 162.450, 10.600], ["M9", 162.450, 16.600], ["M9", 162.450, 22.600],
  ["M9", 152.450, 100.600], ["M9", 152.450, 106.600], ["M9", 152.450, 112.600],
  ["M9", 157.450, 100.600], ["M9", 157.450, 106.600], ["M9", 157.450, 112.600],
  ["M9", 162.450, 100.600], ["M9", 162.450, 106.600], ["M9", 162.450, 112.600],
  ["M9", 152.450, 190.600], ["M9", 152.450, 196.600], ["M9", 152.450, 202.600],
  ["M9", 157.450, 190.600], ["M9", 157.450, 196.600], ["M9", 157.450, 202.600],
  ["M9", 162.450, 190.600], ["M9", 162.450, 196.600], ["M9", 162.450, 202.600],
  ["M9", 152.450, 280.600], ["M9", 152.450, 286.600], ["M9", 152.450, 292.600],
  ["M9", 157.450, 280.600], ["M9", 157.450, 286.600], ["M9", 157.450, 292.600],
  ["M9", 162.450, 280.600], ["M9", 162.450, 286.600], ["M9", 162.450, 292.600],
  ["M9", 197.450, 55.600], ["M9", 197.450, 61.600], ["M9", 197.450, 67.600],
  ["M9", 202.450, 55.600], ["M9", 202.450, 61.600], ["M9", 202.450, 67.600],
  ["M9", 207.450, 55.600], ["M9", 207.450, 61.600], ["M9", 207.450, 67.600],
  ["M9", 197.450, 145.600], ["M9", 197.450, 151.600], ["M9", 197.450, 157.600],
  ["M9", 202.450, 145.600], ["M9", 202.450, 151.600], ["M9", 202.450, 157.600],
  ["M9", 207.450, 145.600], ["M9", 207.450, 151.600], ["M9", 207.450, 157.600],
  ["M9", 197.450, 235.600], ["M9", 197.450, 241.600], ["M9", 197.450, 247.600],
  ["M9", 202.450, 235.600], ["M9", 202.450, 241.600], ["M9", 202.450, 247.600],
  ["M9", 207.450, 235.600], ["M9", 207.450, 241.600], ["M9", 207.450, 247.600],
  ["M9", 242.450, 10.600], ["M9", 242.450, 16.600], ["M9", 242.450, 22.600],
  ["M9", 247.450, 10.600], ["M9", 247.450, 16.600], ["M9", 247.450, 22.600],
  ["M9", 252.450, 10.600], ["M9", 252.450, 16.600], ["M9", 252.450, 22.600],
  ["M9", 242.450, 100.600], ["M9", 242.450, 106.600], ["M9", 242.450, 112.600],
  ["M9", 247.450, 100.600], ["M9", 247.450, 106.600], ["M9", 247.450, 112.600],
  ["M9", 252.450, 100.600], ["M9", 252.450, 106.600], ["M9", 252.450, 112.600],
  ["M9", 242.450, 190.600], ["M9", 242.450, 196.600], ["M9", 242.450, 202.600],
  ["M9", 247.450, 190.600], ["M9", 247.450, 196.600], ["M9", 247.450, 202.600],
  ["M9", 252.450, 190.600], ["M9", 252.450, 196.600], ["M9", 252.450, 202.600],
  ["M9", 242.450, 280.600], ["M9", 242.450, 286.600], ["M9", 242.450, 292.600],
  ["M9", 247.450, 280.600], ["M9", 247.450, 286.600], ["M9", 247.450, 292.600],
  ["M9", 252.450, 280.600], ["M9", 252.450, 286.600], ["M9", 252.450, 292.600],
  ["M9", 287.450, 55.600], ["M9", 287.450, 61.600], ["M9", 287.450, 67.600],
  ["M9", 292.450, 55.600], ["M9", 292.450, 61.600], ["M9", 292.450, 67.600],
  ["M9", 297.450, 55.600], ["M9", 297.450, 61.600], ["M9", 297.450, 67.600],
  ["M9", 287.450, 145.600], ["M9", 287.450, 151.600], ["M9", 287.450, 157.600],
  ["M9", 292.450, 145.600], ["M9", 292.450, 151.600], ["M9", 292.450, 157.600],
  ["M9", 297.450, 145.600], ["M9", 297.450, 151.600], ["M9", 297.450, 157.600],
  ["M9", 287.450, 235.600], ["M9", 287.450, 241.600], ["M9", 287.450, 247.600],
  ["M9", 292.450, 235.600], ["M9", 292.450, 241.600], ["M9", 292.450, 247.600],
  ["M9", 297.450, 235.600], ["M9", 297.450, 241.600], ["M9", 297.450, 247.600],
  ["M9", 332.450, 10.600], ["M9", 332.450, 16.600], ["M9", 332.450, 22.600],
  ["M9", 337.450, 10.600], ["M9", 337.450, 16.600], ["M9", 337.450, 22.600],
  ["M9", 342.450, 10.600], ["M9", 342.450, 16.600], ["M9", 342.450, 22.600],
  ["M9", 332.450, 100.600], ["M9", 332.450, 106.600], ["M9", 332.450, 112.600],
  ["M9", 337.450, 100.600], ["M9", 337.450, 106.600], ["M9", 337.450, 112.600],
  ["M9", 342.450, 100.600], ["M9", 342.450, 106.600], ["M9", 342.450, 112.600],
  ["M9", 332.450, 190.600], ["M9", 332.450, 196.600], ["M9", 332.450, 202.600],
  ["M9", 337.450, 190.600], ["M9", 337.450, 196.600], ["M9", 337.450, 202.600],
  ["M9", 342.450, 190.600], ["M9", 342.450, 196.600], ["M9", 342.450, 202.600],
  ["M9", 332.450, 280.600], ["M9", 332.450, 286.600], ["M9", 332.450, 292.600],
  ["M9", 337.450, 280.600], ["M9", 337.450, 286.600], ["M9", 337.450, 292.600],
  ["M9", 342.450, 280.600], ["M9", 342.450, 286.600], ["M9", 342.450, 292.600],
  ["M9", 377.450, 55.600], ["M9", 377.450, 61.600], ["M9", 377.450, 67.600],
  ["M9", 382.450, 55.600], ["M9", 382.450, 61.600], ["M9", 382.450, 67.600],
  ["M9", 387.450, 55.600], ["M9", 387.450, 61.600], ["M9", 387.450, 67.600],
  ["M9", 377.450, 145.600], ["M9", 377.450, 151.600], ["M9", 377.450, 157.600],
  ["M9", 382.450, 145.600], ["M9", 382.450, 151.600], ["M9", 382.450, 157.600],
  ["M9", 387.450, 145.600], ["M9", 387.450, 151.600], ["M9", 387.450, 157.600],
  ["M9", 377.450, 235.600], ["M9", 377.450, 241.600], ["M9", 377.450, 247.600],
  ["M9", 382.450, 235.600], ["M9", 382.450, 241.600], ["M9", 382.450, 247.600],
  ["M9", 387.450, 235.600], ["M9", 387.450, 241.600], ["M9", 387.450, 247.600],
  ["M9", 422.450, 10.600], ["M9", 422.450, 16.600], ["M9", 422.450, 22.600],
  ["M9", 427.450, 10.600], ["M9", 427.450, 16.600], ["M9", 427.450, 22.600],
  ["M9", 432.450, 10.600], ["M9", 432.450, 16.600], ["M9", 432.450, 22.600],
  ["M9", 422.450, 100.600], ["M9", 422.450, 106.600], ["M9", 422.450, 112.600],
  ["M9", 427.450, 100.600], ["M9", 427.450, 106.600], ["M9", 427.450, 112.600],
  ["M9", 432.450, 100.600], ["M9", 432.450, 106.600], ["M9", 432.450, 112.600],
  ["M9", 422.450, 190.600], ["M9", 422.450, 196.600], ["M9", 422.450, 202.600],
  ["M9", 427.450, 190.600], ["M9", 427.450, 196.600], ["M9", 427.450, 202.600],
  ["M9", 432.450, 190.600], ["M9", 432.450, 196.600], ["M9", 432.450, 202.600],
  ["M9", 422.450, 280.600], ["M9", 422.450, 286.600], ["M9", 422.450, 292.600],
  ["M9", 427.450, 280.600], ["M9", 427.450, 286.600], ["M9", 427.450, 292.600],
  ["M9", 432.450, 280.600], ["M9", 432.450, 286.600], ["M9", 432.450, 292.600],
  ["M9", 467.450, 55.600], ["M9", 467.450, 61.600], ["M9", 467.450, 67.600],
  ["M9", 472.450, 55.600], ["M9", 472.450, 61.600], ["M9", 472.450, 67.600],
  ["M9", 477.450, 55.600], ["M9", 477.450, 61.600], ["M9", 477.450, 67.600],
  ["M9", 467.450, 145.600], ["M9", 467.450, 151.600], ["M9", 467.450, 157.600],
  ["M9", 472.450, 145.600], ["M9", 472.450, 151.600], ["M9", 472.450, 157.600],
  ["M9", 477.450, 145.600], ["M9", 477.450, 151.600], ["M9", 477.450, 157.600],
  ["M9", 467.450, 235.600], ["M9", 467.450, 241.600], ["M9", 467.450, 247.600],
  ["M9", 472.450, 235.600], ["M9", 472.450, 241.600], ["M9", 472.450, 247.600],
  ["M9", 477.450, 235.600], ["M9", 477.450, 241.600], ["M9", 477.450, 247.600],
  ["M9", 512.450, 10.600], ["M9", 512.450, 16.600], ["M9", 512.450, 22.600],
  ["M9", 517.450, 10.600], ["M9", 517.450, 16.600], ["M9", 517.450, 22.600],
  ["M9", 522.450, 10.600], ["M9", 522.450, 16.600], ["M9", 522.450, 22.600],
  ["M9", 512.450, 100.600], ["M9", 512.450, 106.600], ["M9", 512.450, 112.600],
  ["M9", 517.450, 100.600], ["M9", 517.450, 106.600], ["M9", 517.450, 112.600],
  ["M9", 522.450, 100.600], ["M9", 522.450, 106.600], ["M9", 522.450, 112.600],
  ["M9", 512.450, 190.600], ["M9", 512.450, 196.600], ["M9", 512.450, 202.600],
  ["M9", 517.450, 190.600], ["M9", 517.450, 196.600], ["M9", 517.450, 202.600],
  ["M9", 522.450, 190.600], ["M9", 522.450, 196.600], ["M9", 522.450, 202.600],
  ["M9", 512.450, 280.600], ["M9", 512.450, 286.600], ["M9", 512.450, 292.600],
  ["M9", 517.450, 280.600], ["M9", 517.450, 286.600], ["M9", 517.450, 292.600],
  ["M9", 522.450, 280.600], ["M9", 522.450, 286.600], ["M9", 522.450, 292.600],
  ["M9", 557.450, 55.600], ["M9", 557.450, 61.600], ["M9", 557.450, 67.600],
  ["M9", 562.450, 55.600], ["M9", 562.450, 61.600], ["M9", 562.450, 67.600],
  ["M9", 567.450, 55.600], ["M9", 567.450, 61.600], ["M9", 567.450, 67.600],
  ["M9", 557.450, 145.600], ["M9", 557.450, 151.600], ["M9", 557.450, 157.600],
  ["M9", 562.450, 145.600], ["M9", 562.450, 151.600], ["M9", 562.450, 157.600],
  ["M9", 567.450, 145.600], ["M9", 567.450, 151.600], ["M9", 567.450, 157.600],
  ["M9", 557.450, 235.600], ["M9", 557.450, 241.600], ["M9", 557.450, 247.600],
  ["M9", 562.450, 235.600], ["M9", 562.450, 241.600], ["M9", 562.450, 247.600],
  ["M9", 567.450, 235.600], ["M9", 567.450, 241.600], ["M9", 567.450, 247.600],
  ["M9", 602.450, 10.600], ["M9", 602.450, 16.600], ["M9", 602.450, 22.600],
  ["M9", 607.450, 10.600], ["M9", 607.450, 16.600], ["M9", 607.450, 22.600],
  ["M9", 612.450, 10.600], ["M9", 612.450, 16.600], ["M9", 612.450, 22.600],
  ["M9", 602.450, 100.600], ["M9", 602.450, 106.600], ["M9", 602.450, 112.600],
  ["M9", 607.450, 100.600], ["M9", 607.450, 106.600], ["M9", 607.450, 112.600],
  ["M9", 612.450, 100.600], ["M9", 612.450, 106.600], ["M9", 612.450, 112.600],
  ["M9", 602.450, 190.600], ["M9", 602.450, 196.600], ["M9", 602.450, 202.600],
  ["M9", 607.450, 190.600], ["M9", 607.450, 196.600], ["M9", 607.450, 202.600],
  ["M9", 612.450, 190.600], ["M9", 612.450, 196.600], ["M9", 612.450, 202.600],
  ["M9", 602.450, 280.600], ["M9", 602.450, 286.600], ["M9", 602.450, 292.600],
  ["M9", 607.450, 280.600], ["M9", 607.450, 286.600], ["M9", 607.450, 292.600],
  ["M9", 612.450, 280.600], ["M9", 612.450, 286.600], ["M9", 612.450, 292.600],
]

# Hardened partitions: each view is written from the routed partition in a
# session of its own corner
[[macro]]
name = "bracken_slice"
lef  = "build/flow/bracken_slice/results/asap7/bracken_slice/base/bracken_slice.lef"
gds  = "build/flow/bracken_slice/results/asap7/bracken_slice/base/6_final.gds"
lib  = { slow = "build/flow/bracken_slice/results/asap7/bracken_slice/base/bracken_slice_slow.lib", fast = "build/flow/bracken_slice/results/asap7/bracken_slice/base/bracken_slice_fast.lib", typical = "build/flow/bracken_slice/results/asap7/bracken_slice/base/bracken_slice_typical.lib" }

[[macro]]
name = "bracken_decoder"
lef  = "build/flow/bracken_decoder/results/asap7/bracken_decoder/base/bracken_decoder.lef"
gds  = "build/flow/bracken_decoder/results/asap7/bracken_decoder/base/6_final.gds"
lib  = { slow = "build/flow/bracken_decoder/results/asap7/bracken_decoder/base/bracken_decoder_slow.lib", fast = "build/flow/bracken_decoder/results/asap7/bracken_decoder/base/bracken_decoder_fast.lib", typical = "build/flow/bracken_decoder/results/asap7/bracken_decoder/base/bracken_decoder_typical.lib" }

# Coverage exclusions
[[coverage.exclude]]
module = "bracken_ingest"
text   = ["default:"]
reason = "phase only ever holds the five codes that its reset and transitions assign, so codes 5 to 7 never occur"
