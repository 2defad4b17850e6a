# Bracken-TLC

Bracken-TLC is the track-level Reed-Solomon outer-code decoder of a hard-disk
drive SoC, built in ASAP7 at 1.0625 GHz (941 ps). It forms the GF(2^10)
syndromes of the 3,277 interleaves of a track as the sectors stream in, keeps
the reliabilities of up to 32 failed sectors, decodes every interleave with
ranked erasure lists, returns the corrections and asks for retries of the worst
sectors. It is built as four slice partitions (ten SRAM macros each), one
decoder partition and the top. Revision A ships at the base port budgets;
Revision B, a pin and timing ECO on Revision A's routed top, meets the tighter
sector-in and correction-out budgets with the correction-out pins 60 um east.

![Routed slice partition](runs/pictures/bracken_slice_routed.png)

The picture shows the routed slice (run R3 in runs/runs.rst, SIGNOFF PASS):
the ten SRAM macros along its north edge, pins facing the logic to the south.
The routed decoder (R2) and top (T3b, on the 2:1 die) are in runs/pictures.

## Targets and results

Bench figures come from the top-level bench on commit 3a9301a (the top's again
on 4b39188). Routed figures come from runs R2, R3 and T3b (runs/runs.rst,
records runs/first_pass.rst, runs/second_pass.rst and runs/third_pass.rst) and
their `signoff run` at the slow corner SS with extracted parasitics and OCV;
hold is at FF unless named. R2 was judged on the sign-off configuration of
commit 26cdbba, R3 on that of 317838a, T3b on that of 9b7e78c (flow variant
c3g, `-D variant=c3g`) and Revision B's B1 on that of 548f4b2
(`signoff/bracken_top_revb.toml -D revision_a=c3g`), each in full with SIGNOFF
PASS. T3, the same top
before its routing was finished again, was judged on that of 470f7c5. Figures
marked T1 and eco1 are from the first pass (T1: top on a 627.3 x 303.3 um die).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder cycles per interleave x lanes | <= 544 | 136 x 4 = 544 | bench, workload |
| Ingest per full-length sector | <= 836 cycles | 820 | bench, workload |
| Coverage, lines and branches, every level | >= 90% | 100% and 100% | coverage |
| Mutants, every level | 85% and 70% | pass (top 93% and 90%) | mutants |
| Slice setup / hold | >= 0 | +8.7 ps / +0.09 ps (SS), +3.5 ps (FF) | R3 |
| Decoder setup / hold | >= 0 | +10.0 ps / +17.3 ps | R2 |
| Top setup / hold (partitions by their views) | >= 0 | +29.4 ps / +12.9 ps (FF); hold at SS +32.8 ps | T3b |
| Top clock-pin slew at TT / port-register skew | <= 60 ps / <= 47.05 ps | 49.0 ps at TT (u_config.u_track_active_sync.stage1) / 27.7 ps | T3b |
| Flat setup / hold, func | >= 0 | +15.3 ps / +1.5 ps (SS), +286.9 / +3.8 (FF); shift met | flow-flat on R3, R2, T3 and T3b |
| Flat setup / hold, func, Revision B | >= 0 | +15.3 ps / +1.5 ps (SS), +204.4 / +3.8 (FF); shift met | flow-flat-revb on R3, R2, B1 |
| Placed utilization, slice / decoder | 52% / 50% | 52.2% / 49.2% | placement of R3, R2 |
| SLVT share, slice / decoder / top | <= 28% | 17.1% / 11.7% / 10.7% | R3, R2, T3 (T3b has T3's cells) |
| Top channels between partitions | <= 12 um | 11.69, 2.14, 2.24 um | T2, T3 (same floorplan) |
| Static drop, slice / decoder | <= 1% | 0.67% / 0.25% | R3, R2 |
| Static drop, top | <= 2% | 1.67% (VDD), 1.62% (VSS) at the bumps | T3, T3b |
| SRAM clock ahead of the registers (R10) | 60 to 100 ps | 53.9 to 84.2 ps at SS (two SRAMs at 54) | R3, tree stage |
| Scan chains | <= 800 flops | slice 8 x 466 to 467, decoder 12 x 584 to 585 | scan-shift, placed (CI) |
| Routing and DRC violations | 0 | slice 0, decoder 0, top 0 (sign-off's routing check failed on T3, whose patches were lost, and passed on T3b) | R3, R2, T3b |
| Revision B top setup / hold, budgets 517 ps (sector-in) and 489 ps (correction-out) | >= 0 | +27.5 ps (SS) / +12.8 ps (FF); co_ready -39.3 ps on T3b, +49.8 ps after the ECO | B1 |
| Revision B cells added or moved, top | <= 5% | 0 added, 0 moved, 1 removed (0.0% of 9,891) | B1 |
| Revision B clock tree, pin order, logic | frozen | unchanged (sign-off's frozen check) | B1 |

## Verdicts

| Level | Verdict | Open items (signoff/pending) |
|---|---|---|
| bracken_decoder | SIGNOFF PASS, both modes (R2) | none; run again on its GDS as written again during T2: SIGNOFF PASS, record within 2% |
| bracken_slice | SIGNOFF PASS, both modes (R3) | none |
| bracken_top | SIGNOFF PASS, both modes (T3b, recorded) | none. T3's full run had failed routing, since its tap ECO's database lost the router's patches |
| bracken_top, Revision B | SIGNOFF PASS, both modes (B1, recorded; signoff/bracken_top_revb.toml) | none |
| bracken_slice and bracken_decoder, Revision B | Revision A's databases and GDS, unchanged: SIGNOFF PASS of R3 and R2, which B1's levels check found on that GDS | none |

T3 is the top's clock tree built again on T2's placement, with the tree
builder's macro grouping narrowed, a leaf-and-tap step after the tree
(clock_leaf_fix.tcl) and a routed tap ECO for port registers
(eco_clock_tap.tcl); record runs/third_pass.rst. T3b (flow variant c3g) is
T3's route finished again with the fixed ECO scripts of 9b7e78c. Every level of
Revision A is signed off: slice R3, decoder R2 and top T3b, each with SIGNOFF
PASS in a full run in both modes.

Revision B (run B1, record runs/revision_b.rst) is built by
flow/scripts/eco_revision_b.tcl on T3b's routed database with the constraints
in eco/revision_b/: the 66 correction-out pins move 60 um east in their order,
and one hold delay cell at co_ready, which left that input 39.3 ps short of the
Revision B budget, is removed; only the touched nets are routed again. The RTL,
the clock tree and the partitions are Revision A's.

## RTL freeze and die

The RTL is frozen at commit 3a9301a. After it, an RTL change needs a reason
from a report, a review or a failing test. One change has followed: commit
4b39188 registers track-active ahead of its synchronizer, for the top's
crossings report of run T1. The outlines follow from the
placed utilizations of that commit: the slice is 243.8 x 138.7 um (52.1%) and
the decoder 131.0 x 96.2 um (49.2%). The die is a 2:1 rectangle, long side
south: 627.3 um wide and 313.7 um high, 196,815 um2
(flow/scripts/top_plan.tcl). The routed tops of runs T2 and T3 have that
outline (196,815 um2 in their final reports); the first-pass top T1 was
627.3 x 303.3 um.

## Status

Closed:
- Interface, specification and review record (doc/); reference model and 30
  cases; full-size RTL of every level; unit benches and the top-level bench.
- Placement pass: every level placed at full size, EVAL_LANES set from the counts, the
  top's placed setup met after the ingest pin registers (T1 at placement
  0.0 ps), and the R9 record (runs/r9_channel_mouths.rst).
- Clock trees with the SRAMs on an earlier tap, routing to GDS, views per
  corner, the Vt-swap ECO stage, full sign-off of every level, flat timing,
  scan shift and reset X simulations, layout target checks, coverage in CI.

- Second pass (runs/second_pass.rst): the slice rerun from floorplan and
  signed off (R3, SIGNOFF PASS, recorded); the track-active register ahead of
  its synchronizer (commit 4b39188, reason: the top's crossings report of T1);
  the top routed on the 2:1 die with slew and capacitance margins (T2: no slew
  miss); ECO stages for slew repair at the top and port-register skew at the
  partitions; flat timing with the top's own port reference (hold met on the
  first-pass layouts); the utilization target judged on the placed database
  (decoder 49.2%, 56.8% after routing shown, not judged); the decoder's
  sign-off run again on its GDS as written again during T2 (SIGNOFF PASS).

- Third pass (runs/third_pass.rst): the top's clock tree mended (T3): tree
  builder settings, clock_leaf_fix.tcl and the eco_clock_tap.tcl stage; the
  sign-off configuration takes the flow variant as a variable. T3 passed
  slack (setup +29.4 ps SS, hold +12.9 ps FF), clocks (the T2 misses are
  gone), electrical, crossings, ir, power, equiv, gatesim, bench and coverage
  in its full run, and failed routing: eco_clock_tap.tcl wrote its database
  after extraction, which drops the router's patches from every wire. The
  script now writes it first (eco_repair_design.tcl had the same order and is
  fixed too). T3b (flow variant c3g: T3's route finished again, the Vt swap
  and the fixed tap ECO) then passed the full sign-off: SIGNOFF PASS, recorded.
  Flat timing ran on R3, R2, T3 and T3b (met in both modes at SS and FF).

- Revision B (runs/revision_b.rst): the ECO script and `make flow-top-revb`
  (which rebuilt B1's DEF and netlist exactly at 8 threads), flat timing,
  the Revision B constraints, the top's Revision B sign-off configuration with
  a frozen table, and run B1 signed off (SIGNOFF PASS, recorded). Its
  partitions are Revision A's, signed off by R3 and R2.

Open:
- Revision B: the partitions have no sign-off configuration of their own,
  since sign-off refuses a frozen check whose start equals the final layout.
- clock_leaf_fix.tcl names the registers on output paths by the worst path to
  each output, and missed u_hints_out.rh_data[0]; eco_clock_tap.tcl traces
  every output and caught it. The tree step was not changed after T3.
- Slice R3 meets hold at SS by 0.09 ps and port skew by 0.2 ps; two of its
  SRAMs take their clock 54 ps ahead of the registers, under R10's 60 ps.
- eco_port_skew.tcl counts 157 port registers of the slice where sign-off
  counts 529; a late register outside its count would not be repaired.
- Known weaknesses: a record without beats directly ahead of an end record
  holds it until rst_n (doc/interface.rst 6.3). Four top mutants survive: the
  solver's mask in element 21, the end-of-hints select and a point-failed load
  were argued unobservable at the ports; context 7 of the list-0 mask table was
  not reached by any run and is not proved unreachable.

## Use

The tools this project needs are the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, case checks, unit benches, sign-off groups lock, design, bench and mutants at every level, the slice and decoder through placement with the floorplan check, the top through synthesis, and the early checks |
| `make cases` | regenerates tests/cases from the model |
| `make unit` | runs the unit benches |
| `make flow-slice-place` | slice from RTL through placement (also decoder, top) |
| `make bench-bracken_top` | sign-off function groups of one level |
| `make signoff` | every level from a clean checkout to GDS, ECOs and Revision B included, then `signoff run` on each and the own checks (outside CI, hours) |
| `make flow-top-revb` | Revision B: the ECO on Revision A's routed top, its final report and GDS |
| `make flow-flat` | flat timing of the routed hierarchy, both modes, SS and FF (`make flow-flat-revb` for Revision B) |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain; four-state reset simulation |
| `make flow-targets` | utilization, channels, SLVT share and chain lengths of the latest databases |

`make ci` (.ci/run with an empty HOME) passed on a clean checkout of commit
950e20f in 16 minutes and of 548f4b2 in 22, beside a sign-off run; the
commits after 950e20f change only the README. Earlier it passed on 9b7e78c in
16 minutes and 470f7c5 in 17. Earlier it passed on e4518ea
in 19 minutes and on 0a0bf90 in 18. Before that, on commit 6859fbd in 18 minutes, with
coverage at every level, the slice at 52.6% utilization with 8 scan chains of
466 to 467 flops, the chains of the placed slice and decoder flushed, the reset
X check and the early checks passing.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog, one module per file, by level |
| tb/ | top-level testbench, unit benches, macro models |
| model/ | Python reference model and case generator |
| tests/cases/ | generated test vectors |
| constraints/ | SDC by level and mode |
| eco/ | Revision B constraints |
| flow/ | ORFS configuration, Tcl hooks and ECO scripts |
| scripts/ | own checks (floorplan, targets, scan shift, reset X, flat timing, channel mouths) and layout picture |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, review, constraints, scan |
| runs/ | run table, run records, pictures and report excerpts |
