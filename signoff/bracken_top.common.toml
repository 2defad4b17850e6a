# ---------------------------------------------------------------------------
# bracken_top.common.toml  Top-level sign-off settings of both revisions
# ---------------------------------------------------------------------------

patience = 4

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
modes  = ["func", "shift"]
reason = "asynchronous reset pins, each synchronized to its own clock"

# Ring-to-core configuration handshake: each request, acknowledge and state
# flag crosses through its own two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.acknowledge", "u_config.dirty", "u_config.load_request", "u_config.loaded", "u_config.track_active_launch", "u_ingest.flags"]
modes  = ["func", "shift"]
reason = "handshake and status flags between ring_clk and clk, one bracken_sync each"

# The working copy takes the ring's snapshot only while the synchronized
# request is high, and the ring holds the snapshot until it sees the acknowledge
[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot_sector_len", "u_config.snapshot_retry_max"]
to     = ["u_config.cf_sector_len", "u_config.cf_retry_max"]
modes  = ["func", "shift"]
reason = "held snapshot loaded under the synchronized load request"

# Scan data in mission mode: scan_en = 0 deselects every SI pin
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_decoder.scan_in", "u_slice*.scan_in"]
modes  = ["func"]
reason = "scan chains carry no mission data; shifting is timed in mode shift"

# The workload run is named in each configuration, after its design's plusargs
[power]
# Bump feed points: three on each M9 strap that lies under a bump's 16 um pad.
# Written by scripts/bump_sources.tcl from the bump grid of
# flow/scripts/top_bumps.tcl and the top's power grid.
sources.VDD = [
  ["M9", 14.950, 15.900], ["M9", 14.950, 21.900], ["M9", 14.950, 27.900],
  ["M9", 19.950, 15.900], ["M9", 19.950, 21.900], ["M9", 19.950, 27.900],
  ["M9", 24.950, 15.900], ["M9", 24.950, 21.900], ["M9", 24.950, 27.900],
  ["M9", 14.950, 105.900], ["M9", 14.950, 111.900], ["M9", 14.950, 117.900],
  ["M9", 19.950, 105.900], ["M9", 19.950, 111.900], ["M9", 19.950, 117.900],
  ["M9", 24.950, 105.900], ["M9", 24.950, 111.900], ["M9", 24.950, 117.900],
  ["M9", 14.950, 195.900], ["M9", 14.950, 201.900], ["M9", 14.950, 207.900],
  ["M9", 19.950, 195.900], ["M9", 19.950, 201.900], ["M9", 19.950, 207.900],
  ["M9", 24.950, 195.900], ["M9", 24.950, 201.900], ["M9", 24.950, 207.900],
  ["M9", 14.950, 285.900], ["M9", 14.950, 291.900], ["M9", 14.950, 297.900],
  ["M9", 19.950, 285.900], ["M9", 19.950, 291.900], ["M9", 19.950, 297.900],
  ["M9", 24.950, 285.900], ["M9", 24.950, 291.900], ["M9", 24.950, 297.900],
  ["M9", 59.950, 60.900], ["M9", 59.950, 66.900], ["M9", 59.950, 72.900],
  ["M9", 64.950, 60.900], ["M9", 64.950, 66.900], ["M9", 64.950, 72.900],
  ["M9", 69.950, 60.900], ["M9", 69.950, 66.900], ["M9", 69.950, 72.900],
  ["M9", 59.950, 150.900], ["M9", 59.950, 156.900], ["M9", 59.950, 162.900],
  ["M9", 64.950, 150.900], ["M9", 64.950, 156.900], ["M9", 64.950, 162.900],
  ["M9", 69.950, 150.900], ["M9", 69.950, 156.900], ["M9", 69.950, 162.900],
  ["M9", 59.950, 240.900], ["M9", 59.950, 246.900], ["M9", 59.950, 252.900],
  ["M9", 64.950, 240.900], ["M9", 64.950, 246.900], ["M9", 64.950, 252.900],
  ["M9", 69.950, 240.900], ["M9", 69.950, 246.900], ["M9", 69.950, 252.900],
  ["M9", 104.950, 15.900], ["M9", 104.950, 21.900], ["M9", 104.950, 27.900],
  ["M9", 109.950, 15.900], ["M9", 109.950, 21.900], ["M9", 109.950, 27.900],
  ["M9", 114.950, 15.900], ["M9", 114.950, 21.900], ["M9", 114.950, 27.900],
  ["M9", 104.950, 105.900], ["M9", 104.950, 111.900], ["M9", 104.950, 117.900],
  ["M9", 109.950, 105.900], ["M9", 109.950, 111.900], ["M9", 109.950, 117.900],
  ["M9", 114.950, 105.900], ["M9", 114.950, 111.900], ["M9", 114.950, 117.900],
  ["M9", 104.950, 195.900], ["M9", 104.950, 201.900], ["M9", 104.950, 207.900],
  ["M9", 109.950, 195.900], ["M9", 109.950, 201.900], ["M9", 109.950, 207.900],
  ["M9", 114.950, 195.900], ["M9", 114.950, 201.900], ["M9", 114.950, 207.900],
  ["M9", 104.950, 285.900], ["M9", 104.950, 291.900], ["M9", 104.950, 297.900],
  ["M9", 109.950, 285.900], ["M9", 109.950, 291.900], ["M9", 109.950, 297.900],
  ["M9", 114.950, 285.900], ["M9", 114.950, 291.900], ["M9", 114.950, 297.900],
  ["M9", 149.950, 60.900], ["M9", 149.950, 66.900], ["M9", 149.950, 72.900],
  ["M9", 154.950, 60.900], ["M9", 154.950, 66.900], ["M9", 154.950, 72.900],
  ["M9", 159.950, 60.900], ["M9", 159.950, 66.900], ["M9", 159.950, 72.900],
  ["M9", 149.950, 150.900], ["M9", 149.950, 156.900], ["M9", 149.950, 162.900],
  ["M9", 154.950, 150.900], ["M9", 154.950, 156.900], ["M9", 154.950, 162.900],
  ["M9", 159.950, 150.900], ["M9", 159.950, 156.900], ["M9", 159.950, 162.900],
  ["M9", 149.950, 240.900], ["M9", 149.950, 246.900], ["M9", 149.950, 252.900],
  ["M9", 154.950, 240.900], ["M9", 154.950, 246.900], ["M9", 154.950, 252.900],
  ["M9", 159.950, 240.900], ["M9", 159.950, 246.900], ["M9", 159.950, 252.900],
  ["M9", 194.950, 15.900], ["M9", 194.950, 21.900], ["M9", 194.950, 27.900],
  ["M9", 199.950, 15.900], ["M9", 199.950, 21.900], ["M9", 199.950, 27.900],
  ["M9", 204.950, 15.900], ["M9", 204.950, 21.900], ["M9", 204.950, 27.900],
  ["M9", 194.950, 105.900], ["M9", 194.950, 111.900], ["M9", 194.950, 117.900],
  ["M9", 199.950, 105.900], ["M9", 199.950, 111.900], ["M9", 199.950, 117.900],
  ["M9", 204.950, 105.900], ["M9", 204.950, 111.900], ["M9", 204.950, 117.900],
  ["M9", 194.950, 195.900], ["M9", 194.950, 201.900], ["M9", 194.950, 207.900],
  ["M9", 199.950, 195.900], ["M9", 199.950, 201.900], ["M9", 199.950, 207.900],
  ["M9", 204.950, 195.900], ["M9", 204.950, 201.900], ["M9", 204.950, 207.900],
  ["M9", 194.950, 285.900], ["M9", 194.950, 291.900], ["M9", 194.950, 297.900],
  ["M9", 199.950, 285.900], ["M9", 199.950, 291.900], ["M9", 199.950, 297.900],
  ["M9", 204.950, 285.900], ["M9", 204.950, 291.900], ["M9", 204.950, 297.900],
  ["M9", 239.950, 60.900], ["M9", 239.950, 66.900], ["M9", 239.950, 72.900],
  ["M9", 244.950, 60.900], ["M9", 244.950, 66.900], ["M9", 244.950, 72.900],
  ["M9", 249.950, 60.900], ["M9", 249.950, 66.900], ["M9", 249.950, 72.900],
  ["M9", 239.950, 150.900], ["M9", 239.950, 156.900], ["M9", 239.950, 162.900],
  ["M9", 244.950, 150.900], ["M9", 244.950, 156.900], ["M9", 244.950, 162.900],
  ["M9", 249.950, 150.900], ["M9", 249.950, 156.900], ["M9", 249.950, 162.900],
  ["M9", 239.950, 240.900], ["M9", 239.950, 246.900], ["M9", 239.950, 252.900],
  ["M9", 244.950, 240.900], ["M9", 244.950, 246.900], ["M9", 244.950, 252.900],
  ["M9", 249.950, 240.900], ["M9", 249.950, 246.900], ["M9", 249.950, 252.900],
  ["M9", 284.950, 15.900], ["M9", 284.950, 21.900], ["M9", 284.950, 27.900],
  ["M9", 289.950, 15.900], ["M9", 289.950, 21.900], ["M9", 289.950, 27.900],
  ["M9", 294.950, 15.900], ["M9", 294.950, 21.900], ["M9", 294.950, 27.900],
  ["M9", 284.950, 105.900], ["M9", 284.950, 111.900], ["M9", 284.950, 117.900],
  ["M9", 289.950, 105.900], ["M9", 289.950, 111.900], ["M9", 289.950, 117.900],
  ["M9", 294.950, 105.900], ["M9", 294.950, 111.900], ["M9", 294.950, 117.900],
  ["M9", 284.950, 195.900], ["M9", 284.950, 201.900], ["M9", 284.950, 207.900],
  ["M9", 289.950, 195.900], ["M9", 289.950, 201.900], ["M9", 289.950, 207.900],
  ["M9", 294.950, 195.900], ["M9", 294.950, 201.900], ["M9", 294.950, 207.900],
  ["M9", 284.950, 285.900], ["M9", 284.950, 291.900], ["M9", 284.950, 297.900],
  ["M9", 289.950, 285.900], ["M9", 289.950, 291.900], ["M9", 289.950, 297.900],
  ["M9", 294.950, 285.900], ["M9", 294.950, 291.900], ["M9", 294.950, 297.900],
  ["M9", 329.950, 60.900], ["M9", 329.950, 66.900], ["M9", 329.950, 72.900],
  ["M9", 334.950, 60.900], ["M9", 334.950, 66.900], ["M9", 334.950, 72.900],
  ["M9", 339.950, 60.900], ["M9", 339.950, 66.900], ["M9", 339.950, 72.900],
  ["M9", 329.950, 150.900], ["M9", 329.950, 156.900], ["M9", 329.950, 162.900],
  ["M9", 334.950, 150.900], ["M9", 334.950, 156.900], ["M9", 334.950, 162.900],
  ["M9", 339.950, 150.900], ["M9", 339.950, 156.900], ["M9", 339.950, 162.900],
  ["M9", 329.950, 240.900], ["M9", 329.950, 246.900], ["M9", 329.950, 252.900],
  ["M9", 334.950, 240.900], ["M9", 334.950, 246.900], ["M9", 334.950, 252.900],
  ["M9", 339.950, 240.900], ["M9", 339.950, 246.900], ["M9", 339.950, 252.900],
  ["M9", 374.950, 15.900], ["M9", 374.950, 21.900], ["M9", 374.950, 27.900],
  ["M9", 379.950, 15.900], ["M9", 379.950, 21.900], ["M9", 379.950, 27.900],
  ["M9", 384.950, 15.900], ["M9", 384.950, 21.900], ["M9", 384.950, 27.900],
  ["M9", 374.950, 105.900], ["M9", 374.950, 111.900], ["M9", 374.950, 117.900],
  ["M9", 379.950, 105.900], ["M9", 379.950, 111.900], ["M9", 379.950, 117.900],
  ["M9", 384.950, 105.900], ["M9", 384.950, 111.900], ["M9", 384.950, 117.900],
  ["M9", 374.950, 195.900], ["M9", 374.950, 201.900], ["M9", 374.950, 207.900],
  ["M9", 379.950, 195.900], ["M9", 379.950, 201.900], ["M9", 379.950, 207.900],
  ["M9", 384.950, 195.900], ["M9", 384.950, 201.900], ["M9", 384.950, 207.900],
  ["M9", 374.950, 285.900], ["M9", 374.950, 291.900], ["M9", 374.950, 297.900],
  ["M9", 379.950, 285.900], ["M9", 379.950, 291.900], ["M9", 379.950, 297.900],
  ["M9", 384.950, 285.900], ["M9", 384.950, 291.900], ["M9", 384.950, 297.900],
  ["M9", 419.950, 60.900], ["M9", 419.950, 66.900], ["M9", 419.950, 72.900],
  ["M9", 424.950, 60.900], ["M9", 424.950, 66.900], ["M9", 424.950, 72.900],
  ["M9", 429.950, 60.900], ["M9", 429.950, 66.900], ["M9", 429.950, 72.900],
  ["M9", 419.950, 150.900], ["M9", 419.950, 156.900], ["M9", 419.950, 162.900],
  ["M9", 424.950, 150.900], ["M9", 424.950, 156.900], ["M9", 424.950, 162.900],
  ["M9", 429.950, 150.900], ["M9", 429.950, 156.900], ["M9", 429.950, 162.900],
  ["M9", 419.950, 240.900], ["M9", 419.950, 246.900], ["M9", 419.950, 252.900],
  ["M9", 424.950, 240.900], ["M9", 424.950, 246.900], ["M9", 424.950, 252.900],
  ["M9", 429.950, 240.900], ["M9", 429.950, 246.900], ["M9", 429.950, 252.900],
  ["M9", 464.950, 15.900], ["M9", 464.950, 21.900], ["M9", 464.950, 27.900],
  ["M9", 469.950, 15.900], ["M9", 469.950, 21.900], ["M9", 469.950, 27.900],
  ["M9", 474.950, 15.900], ["M9", 474.950, 21.900], ["M9", 474.950, 27.900],
  ["M9", 464.950, 105.900], ["M9", 464.950, 111.900], ["M9", 464.950, 117.900],
  ["M9", 469.950, 105.900], ["M9", 469.950, 111.900], ["M9", 469.950, 117.900],
  ["M9", 474.950, 105.900], ["M9", 474.950, 111.900], ["M9", 474.950, 117.900],
  ["M9", 464.950, 195.900], ["M9", 464.950, 201.900], ["M9", 464.950, 207.900],
  ["M9", 469.950, 195.900], ["M9", 469.950, 201.900], ["M9", 469.950, 207.900],
  ["M9", 474.950, 195.900], ["M9", 474.950, 201.900], ["M9", 474.950, 207.900],
  ["M9", 464.950, 285.900], ["M9", 464.950, 291.900], ["M9", 464.950, 297.900],
  ["M9", 469.950, 285.900], ["M9", 469.950, 291.900], ["M9", 469.950, 297.900],
  ["M9", 474.950, 285.900], ["M9", 474.950, 291.900], ["M9", 474.950, 297.900],
  ["M9", 509.950, 60.900], ["M9", 509.950, 66.900], ["M9", 509.950, 72.900],
  ["M9", 514.950, 60.900], ["M9", 514.950, 66.900], ["M9", 514.950, 72.900],
  ["M9", 519.950, 60.900], ["M9", 519.950, 66.900], ["M9", 519.950, 72.900],
  ["M9", 509.950, 150.900], ["M9", 509.950, 156.900], ["M9", 509.950, 162.900],
  ["M9", 514.950, 150.900], ["M9", 514.950, 156.900], ["M9", 514.950, 162.900],
  ["M9", 519.950, 150.900], ["M9", 519.950, 156.900], ["M9", 519.950, 162.900],
  ["M9", 509.950, 240.900], ["M9", 509.950, 246.900], ["M9", 509.950, 252.900],
  ["M9", 514.950, 240.900], ["M9", 514.950, 246.900], ["M9", 514.950, 252.900],
  ["M9", 519.950, 240.900], ["M9", 519.950, 246.900], ["M9", 519.950, 252.900],
  ["M9", 554.950, 15.900], ["M9", 554.950, 21.900], ["M9", 554.950, 27.900],
  ["M9", 559.950, 15.900], ["M9", 559.950, 21.900], ["M9", 559.950, 27.900],
  ["M9", 564.950, 15.900], ["M9", 564.950, 21.900], ["M9", 564.950, 27.900],
  ["M9", 554.950, 105.900], ["M9", 554.950, 111.900], ["M9", 554.950, 117.900],
  ["M9", 559.950, 105.900], ["M9", 559.950, 111.900], ["M9", 559.950, 117.900],
  ["M9", 564.950, 105.900], ["M9", 564.950, 111.900], ["M9", 564.950, 117.900],
  ["M9", 554.950, 195.900], ["M9", 554.950, 201.900], ["M9", 554.950, 207.900],
  ["M9", 559.950, 195.900], ["M9", 559.950, 201.900], ["M9", 559.950, 207.900],
  ["M9", 564.950, 195.900], ["M9", 564.950, 201.900], ["M9", 564.950, 207.900],
  ["M9", 554.950, 285.900], ["M9", 554.950, 291.900], ["M9", 554.950, 297.900],
  ["M9", 559.950, 285.900], ["M9", 559.950, 291.900], ["M9", 559.950, 297.900],
  ["M9", 564.950, 285.900], ["M9", 564.950, 291.900], ["M9", 564.950, 297.900],
  ["M9", 599.950, 60.900], ["M9", 599.950, 66.900], ["M9", 599.950, 72.900],
  ["M9", 604.950, 60.900], ["M9", 604.950, 66.900], ["M9", 604.950, 72.900],
  ["M9", 609.950, 60.900], ["M9", 609.950, 66.900], ["M9", 609.950, 72.900],
  ["M9", 599.950, 150.900], ["M9", 599.950, 156.900], ["M9", 599.950, 162.900],
  ["M9", 604.950, 150.900], ["M9", 604.950, 156.900], ["M9", 604.950, 162.900],
  ["M9", 609.950, 150.900], ["M9", 609.950, 156.900], ["M9", 609.950, 162.900],
  ["M9", 599.950, 240.900], ["M9", 599.950, 246.900], ["M9", 599.950, 252.900],
  ["M9", 604.950, 240.900], ["M9", 604.950, 246.900], ["M9", 604.950, 252.900],
  ["M9", 609.950, 240.900], ["M9", 609.950, 246.900], ["M9", 609.950, 252.900],
]
sources.VSS = [
  ["M9", 17.450, 60.900], ["M9", 17.450, 66.900], ["M9", 17.450, 72.900],
  ["M9", 22.450, 60.900], ["M9", 22.450, 66.900], ["M9", 22.450, 72.900],
  ["M9", 27.450, 60.900], ["M9", 27.450, 66.900], ["M9", 27.450, 72.900],
  ["M9", 17.450, 150.900], ["M9", 17.450, 156.900], ["M9", 17.450, 162.900],
  ["M9", 22.450, 150.900], ["M9", 22.450, 156.900], ["M9", 22.450, 162.900],
  ["M9", 27.450, 150.900], ["M9", 27.450, 156.900], ["M9", 27.450, 162.900],
  ["M9", 17.450, 240.900], ["M9", 17.450, 246.900], ["M9", 17.450, 252.900],
  ["M9", 22.450, 240.900], ["M9", 22.450, 246.900], ["M9", 22.450, 252.900],
  ["M9", 27.450, 240.900], ["M9", 27.450, 246.900], ["M9", 27.450, 252.900],
  ["M9", 62.450, 15.900], ["M9", 62.450, 21.900], ["M9", 62.450, 27.900],
  ["M9", 67.450, 15.900], ["M9", 67.450, 21.900], ["M9", 67.450, 27.900],
  ["M9", 72.450, 15.900], ["M9", 72.450, 21.900], ["M9", 72.450, 27.900],
  ["M9", 62.450, 105.900], ["M9", 62.450, 111.900], ["M9", 62.450, 117.900],
  ["M9", 67.450, 105.900], ["M9", 67.450, 111.900], ["M9", 67.450, 117.900],
  ["M9", 72.450, 105.900], ["M9", 72.450, 111.900], ["M9", 72.450, 117.900],
  ["M9", 62.450, 195.900], ["M9", 62.450, 201.900], ["M9", 62.450, 207.900],
  ["M9", 67.450, 195.900], ["M9", 67.450, 201.900], ["M9", 67.450, 207.900],
  ["M9", 72.450, 195.900], ["M9", 72.450, 201.900], ["M9", 72.450, 207.900],
  ["M9", 62.450, 285.900], ["M9", 62.450, 291.900], ["M9", 62.450, 297.900],
  ["M9", 67.450, 285.900], ["M9", 67.450, 291.900], ["M9", 67.450, 297.900],
  ["M9", 72.450, 285.900], ["M9", 72.450, 291.900], ["M9", 72.450, 297.900],
  ["M9", 107.450, 60.900], ["M9", 107.450, 66.900], ["M9", 107.450, 72.900],
  ["M9", 112.450, 60.900], ["M9", 112.450, 66.900], ["M9", 112.450, 72.900],
  ["M9", 117.450, 60.900], ["M9", 117.450, 66.900], ["M9", 117.450, 72.900],
  ["M9", 107.450, 150.900], ["M9", 107.450, 156.900], ["M9", 107.450, 162.900],
  ["M9", 112.450, 150.900], ["M9", 112.450, 156.900], ["M9", 112.450, 162.900],
  ["M9", 117.450, 150.900], ["M9", 117.450, 156.900], ["M9", 117.450, 162.900],
  ["M9", 107.450, 240.900], ["M9", 107.450, 246.900], ["M9", 107.450, 252.900],
  ["M9", 112.450, 240.900], ["M9", 112.450, 246.900], ["M9", 112.450, 252.900],
  ["M9", 117.450, 240.900], ["M9", 117.450, 246.900], ["M9", 117.450, 252.900],
  ["M9", 152.450, 15.900], ["M9", 152.450, 21.900], ["M9", 152.450, 27.900],
  ["M9", 157.450, 15.900], ["M9", 157.450, 21.900], ["M9", 157.450, 27.900],
  ["M9", 162.450, 15.900], ["M9", 162.450, 21.900], ["M9", 162.450, 27.900],
  ["M9", 152.450, 105.900], ["M9", 152.450, 111.900], ["M9", 152.450, 117.900],
  ["M9", 157.450, 105.900], ["M9", 157.450, 111.900], ["M9", 157.450, 117.900],
  ["M9", 162.450, 105.900], ["M9", 162.450, 111.900], ["M9", 162.450, 117.900],
  ["M9", 152.450, 195.900], ["M9", 152.450, 201.900], ["M9", 152.450, 207.900],
  ["M9", 157.450, 195.900], ["M9", 157.450, 201.900], ["M9", 157.450, 207.900],
  ["M9", 162.450, 195.900], ["M9", 162.450, 201.900], ["M9", 162.450, 207.900],
  ["M9", 152.450, 285.900], ["M9", 152.450, 291.900], ["M9", 152.450, 297.900],
  ["M9", 157.450, 285.900], ["M9", 157.450, 291.900], ["M9", 157.450, 297.900],
  ["M9", 162.450, 285.900], ["M9", 162.450, 291.900], ["M9", 162.450, 297.900],
  ["M9", 197.450, 60.900], ["M9", 197.450, 66.900], ["M9", 197.450, 72.900],
  ["M9", 202.450, 60.900], ["M9", 202.450, 66.900], ["M9", 202.450, 72.900],
  ["M9", 207.450, 60.900], ["M9", 207.450, 66.900], ["M9", 207.450, 72.900],
  ["M9", 197.450, 150.900], ["M9", 197.450, 156.900], ["M9", 197.450, 162.900],
  ["M9", 202.450, 150.900], ["M9", 202.450, 156.900], ["M9", 202.450, 162.900],
  ["M9", 207.450, 150.900], ["M9", 207.450, 156.900], ["M9", 207.450, 162.900],
  ["M9", 197.450, 240.900], ["M9", 197.450, 246.900], ["M9", 197.450, 252.900],
  ["M9", 202.450, 240.900], ["M9", 202.450, 246.900], ["M9", 202.450, 252.900],
  ["M9", 207.450, 240.900], ["M9", 207.450, 246.900], ["M9", 207.450, 252.900],
  ["M9", 242.450, 15.900], ["M9", 242.450, 21.900], ["M9", 242.450, 27.900],
  ["M9", 247.450, 15.900], ["M9", 247.450, 21.900], ["M9", 247.450, 27.900],
  ["M9", 252.450, 15.900], ["M9", 252.450, 21.900], ["M9", 252.450, 27.900],
  ["M9", 242.450, 105.900], ["M9", 242.450, 111.900], ["M9", 242.450, 117.900],
  ["M9", 247.450, 105.900], ["M9", 247.450, 111.900], ["M9", 247.450, 117.900],
  ["M9", 252.450, 105.900], ["M9", 252.450, 111.900], ["M9", 252.450, 117.900],
  ["M9", 242.450, 195.900], ["M9", 242.450, 201.900], ["M9", 242.450, 207.900],
  ["M9", 247.450, 195.900], ["M9", 247.450, 201.900], ["M9", 247.450, 207.900],
  ["M9", 252.450, 195.900], ["M9", 252.450, 201.900], ["M9", 252.450, 207.900],
  ["M9", 242.450, 285.900], ["M9", 242.450, 291.900], ["M9", 242.450, 297.900],
  ["M9", 247.450, 285.900], ["M9", 247.450, 291.900], ["M9", 247.450, 297.900],
  ["M9", 252.450, 285.900], ["M9", 252.450, 291.900], ["M9", 252.450, 297.900],
  ["M9", 287.450, 60.900], ["M9", 287.450, 66.900], ["M9", 287.450, 72.900],
  ["M9", 292.450, 60.900], ["M9", 292.450, 66.900], ["M9", 292.450, 72.900],
  ["M9", 297.450, 60.900], ["M9", 297.450, 66.900], ["M9", 297.450, 72.900],
  ["M9", 287.450, 150.900], ["M9", 287.450, 156.900], ["M9", 287.450, 162.900],
  ["M9", 292.450, 150.900], ["M9", 292.450, 156.900], ["M9", 292.450, 162.900],
  ["M9", 297.450, 150.900], ["M9", 297.450, 156.900], ["M9", 297.450, 162.900],
  ["M9", 287.450, 240.900], ["M9", 287.450, 246.900], ["M9", 287.450, 252.900],
  ["M9", 292.450, 240.900], ["M9", 292.450, 246.900], ["M9", 292.450, 252.900],
  ["M9", 297.450, 240.900], ["M9", 297.450, 246.900], ["M9", 297.450, 252.900],
  ["M9", 332.450, 15.900], ["M9", 332.450, 21.900], ["M9", 332.450, 27.900],
  ["M9", 337.450, 15.900], ["M9", 337.450, 21.900], ["M9", 337.450, 27.900],
  ["M9", 342.450, 15.900], ["M9", 342.450, 21.900], ["M9", 342.450, 27.900],
  ["M9", 332.450, 105.900], ["M9", 332.450, 111.900], ["M9", 332.450, 117.900],
  ["M9", 337.450, 105.900], ["M9", 337.450, 111.900], ["M9", 337.450, 117.900],
  ["M9", 342.450, 105.900], ["M9", 342.450, 111.900], ["M9", 342.450, 117.900],
  ["M9", 332.450, 195.900], ["M9", 332.450, 201.900], ["M9", 332.450, 207.900],
  ["M9", 337.450, 195.900], ["M9", 337.450, 201.900], ["M9", 337.450, 207.900],
  ["M9", 342.450, 195.900], ["M9", 342.450, 201.900], ["M9", 342.450, 207.900],
  ["M9", 332.450, 285.900], ["M9", 332.450, 291.900], ["M9", 332.450, 297.900],
  ["M9", 337.450, 285.900], ["M9", 337.450, 291.900], ["M9", 337.450, 297.900],
  ["M9", 342.450, 285.900], ["M9", 342.450, 291.900], ["M9", 342.450, 297.900],
  ["M9", 377.450, 60.900], ["M9", 377.450, 66.900], ["M9", 377.450, 72.900],
  ["M9", 382.450, 60.900], ["M9", 382.450, 66.900], ["M9", 382.450, 72.900],
  ["M9", 387.450, 60.900], ["M9", 387.450, 66.900], ["M9", 387.450, 72.900],
  ["M9", 377.450, 150.900], ["M9", 377.450, 156.900], ["M9", 377.450, 162.900],
  ["M9", 382.450, 150.900], ["M9", 382.450, 156.900], ["M9", 382.450, 162.900],
  ["M9", 387.450, 150.900], ["M9", 387.450, 156.900], ["M9", 387.450, 162.900],
  ["M9", 377.450, 240.900], ["M9", 377.450, 246.900], ["M9", 377.450, 252.900],
  ["M9", 382.450, 240.900], ["M9", 382.450, 246.900], ["M9", 382.450, 252.900],
  ["M9", 387.450, 240.900], ["M9", 387.450, 246.900], ["M9", 387.450, 252.900],
  ["M9", 422.450, 15.900], ["M9", 422.450, 21.900], ["M9", 422.450, 27.900],
  ["M9", 427.450, 15.900], ["M9", 427.450, 21.900], ["M9", 427.450, 27.900],
  ["M9", 432.450, 15.900], ["M9", 432.450, 21.900], ["M9", 432.450, 27.900],
  ["M9", 422.450, 105.900], ["M9", 422.450, 111.900], ["M9", 422.450, 117.900],
  ["M9", 427.450, 105.900], ["M9", 427.450, 111.900], ["M9", 427.450, 117.900],
  ["M9", 432.450, 105.900], ["M9", 432.450, 111.900], ["M9", 432.450, 117.900],
  ["M9", 422.450, 195.900], ["M9", 422.450, 201.900], ["M9", 422.450, 207.900],
  ["M9", 427.450, 195.900], ["M9", 427.450, 201.900], ["M9", 427.450, 207.900],
  ["M9", 432.450, 195.900], ["M9", 432.450, 201.900], ["M9", 432.450, 207.900],
  ["M9", 422.450, 285.900], ["M9", 422.450, 291.900], ["M9", 422.450, 297.900],
  ["M9", 427.450, 285.900], ["M9", 427.450, 291.900], ["M9", 427.450, 297.900],
  ["M9", 432.450, 285.900], ["M9", 432.450, 291.900], ["M9", 432.450, 297.900],
  ["M9", 467.450, 60.900], ["M9", 467.450, 66.900], ["M9", 467.450, 72.900],
  ["M9", 472.450, 60.900], ["M9", 472.450, 66.900], ["M9", 472.450, 72.900],
  ["M9", 477.450, 60.900], ["M9", 477.450, 66.900], ["M9", 477.450, 72.900],
  ["M9", 467.450, 150.900], ["M9", 467.450, 156.900], ["M9", 467.450, 162.900],
  ["M9", 472.450, 150.900], ["M9", 472.450, 156.900], ["M9", 472.450, 162.900],
  ["M9", 477.450, 150.900], ["M9", 477.450, 156.900], ["M9", 477.450, 162.900],
  ["M9", 467.450, 240.900], ["M9", 467.450, 246.900], ["M9", 467.450, 252.900],
  ["M9", 472.450, 240.900], ["M9", 472.450, 246.900], ["M9", 472.450, 252.900],
  ["M9", 477.450, 240.900], ["M9", 477.450, 246.900], ["M9", 477.450, 252.900],
  ["M9", 512.450, 15.900], ["M9", 512.450, 21.900], ["M9", 512.450, 27.900],
  ["M9", 517.450, 15.900], ["M9", 517.450, 21.900], ["M9", 517.450, 27.900],
  ["M9", 522.450, 15.900], ["M9", 522.450, 21.900], ["M9", 522.450, 27.900],
  ["M9", 512.450, 105.900], ["M9", 512.450, 111.900], ["M9", 512.450, 117.900],
  ["M9", 517.450, 105.900], ["M9", 517.450, 111.900], ["M9", 517.450, 117.900],
  ["M9", 522.450, 105.900], ["M9", 522.450, 111.900], ["M9", 522.450, 117.900],
  ["M9", 512.450, 195.900], ["M9", 512.450, 201.900], ["M9", 512.450, 207.900],
  ["M9", 517.450, 195.900], ["M9", 517.450, 201.900], ["M9", 517.450, 207.900],
  ["M9", 522.450, 195.900], ["M9", 522.450, 201.900], ["M9", 522.450, 207.900],
  ["M9", 512.450, 285.900], ["M9", 512.450, 291.900], ["M9", 512.450, 297.900],
  ["M9", 517.450, 285.900], ["M9", 517.450, 291.900], ["M9", 517.450, 297.900],
  ["M9", 522.450, 285.900], ["M9", 522.450, 291.900], ["M9", 522.450, 297.900],
  ["M9", 557.450, 60.900], ["M9", 557.450, 66.900], ["M9", 557.450, 72.900],
  ["M9", 562.450, 60.900], ["M9", 562.450, 66.900], ["M9", 562.450, 72.900],
  ["M9", 567.450, 60.900], ["M9", 567.450, 66.900], ["M9", 567.450, 72.900],
  ["M9", 557.450, 150.900], ["M9", 557.450, 156.900], ["M9", 557.450, 162.900],
  ["M9", 562.450, 150.900], ["M9", 562.450, 156.900], ["M9", 562.450, 162.900],
  ["M9", 567.450, 150.900], ["M9", 567.450, 156.900], ["M9", 567.450, 162.900],
  ["M9", 557.450, 240.900], ["M9", 557.450, 246.900], ["M9", 557.450, 252.900],
  ["M9", 562.450, 240.900], ["M9", 562.450, 246.900], ["M9", 562.450, 252.900],
  ["M9", 567.450, 240.900], ["M9", 567.450, 246.900], ["M9", 567.450, 252.900],
  ["M9", 602.450, 15.900], ["M9", 602.450, 21.900], ["M9", 602.450, 27.900],
  ["M9", 607.450, 15.900], ["M9", 607.450, 21.900], ["M9", 607.450, 27.900],
  ["M9", 612.450, 15.900], ["M9", 612.450, 21.900], ["M9", 612.450, 27.900],
  ["M9", 602.450, 105.900], ["M9", 602.450, 111.900], ["M9", 602.450, 117.900],
  ["M9", 607.450, 105.900], ["M9", 607.450, 111.900], ["M9", 607.450, 117.900],
  ["M9", 612.450, 105.900], ["M9", 612.450, 111.900], ["M9", 612.450, 117.900],
  ["M9", 602.450, 195.900], ["M9", 602.450, 201.900], ["M9", 602.450, 207.900],
  ["M9", 607.450, 195.900], ["M9", 607.450, 201.900], ["M9", 607.450, 207.900],
  ["M9", 612.450, 195.900], ["M9", 612.450, 201.900], ["M9", 612.450, 207.900],
  ["M9", 602.450, 285.900], ["M9", 602.450, 291.900], ["M9", 602.450, 297.900],
  ["M9", 607.450, 285.900], ["M9", 607.450, 291.900], ["M9", 607.450, 297.900],
  ["M9", 612.450, 285.900], ["M9", 612.450, 291.900], ["M9", 612.450, 297.900],
]

# Hardened partitions: each view is written from the routed partition in a
# session of its own corner
[[macro]]
name = "bracken_slice"
lef  = "build/flow/bracken_slice/results/asap7/bracken_slice/$variant/bracken_slice.lef"
gds  = "build/flow/bracken_slice/results/asap7/bracken_slice/$variant/6_final.gds"
lib  = { slow = "build/flow/bracken_slice/results/asap7/bracken_slice/$variant/bracken_slice_slow.lib", fast = "build/flow/bracken_slice/results/asap7/bracken_slice/$variant/bracken_slice_fast.lib", typical = "build/flow/bracken_slice/results/asap7/bracken_slice/$variant/bracken_slice_typical.lib" }

[[macro]]
name = "bracken_decoder"
lef  = "build/flow/bracken_decoder/results/asap7/bracken_decoder/$variant/bracken_decoder.lef"
gds  = "build/flow/bracken_decoder/results/asap7/bracken_decoder/$variant/6_final.gds"
lib  = { slow = "build/flow/bracken_decoder/results/asap7/bracken_decoder/$variant/bracken_decoder_slow.lib", fast = "build/flow/bracken_decoder/results/asap7/bracken_decoder/$variant/bracken_decoder_fast.lib", typical = "build/flow/bracken_decoder/results/asap7/bracken_decoder/$variant/bracken_decoder_typical.lib" }

# Coverage exclusions
[[coverage.exclude]]
module = "bracken_ingest"
text   = ["default:"]
reason = "phase only ever holds the five codes that its reset and transitions assign, so codes 5 to 7 never occur"
