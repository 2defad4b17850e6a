# Bracken-TLC

Bracken-TLC is the track-level Reed-Solomon outer-code decoder of a hard-disk
drive SoC, built in ASAP7 at 1.0625 GHz (941 ps). It forms the GF(2^10)
syndromes of the 3,277 interleaves of a track as the sectors stream in, keeps
the reliabilities of up to 32 failed sectors, decodes every interleave with
ranked erasure lists, returns the corrections and asks for retries of the worst
sectors. It is built as four slice partitions (ten SRAM macros each), one
decoder partition and the top.

![Routed slice partition](runs/pictures/bracken_slice_routed.png)

The picture shows the routed slice (run R3 in runs/runs.rst, SIGNOFF PASS):
the ten SRAM macros along its north edge, pins facing the logic to the south.
The routed decoder (R2) and top (T2, on the 2:1 die) are in runs/pictures.

## Targets and results

Bench figures come from the top-level bench on commit 3a9301a (the top's again
on 4b39188). Routed figures come from runs R2, R3 and T2 (runs/runs.rst,
records runs/first_pass.rst and runs/second_pass.rst) and their `signoff run`
at the slow corner SS with extracted parasitics and OCV; hold is at FF unless
named. R2 was judged on the sign-off configuration of commit 26cdbba, R3 on
that of 317838a, T2 (groups slack, clocks, electrical, crossings, levels, sdc,
constrained, exceptions, corners and parasitics only) on the working tree of
0a0bf90 with the pending rows of this README's commit. Figures marked T1 and
eco1 are from the first pass (T1: top on a 627.3 x 303.3 um die).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder cycles per interleave x lanes | <= 544 | 136 x 4 = 544 | bench, workload |
| Ingest per full-length sector | <= 836 cycles | 820 | bench, workload |
| Coverage, lines and branches, every level | >= 90% | 100% and 100% | coverage |
| Mutants, every level | 85% and 70% | pass (top 93% and 90%) | mutants |
| Slice setup / hold | >= 0 | +8.7 ps / +0.09 ps (SS), +3.5 ps (FF) | R3 |
| Decoder setup / hold | >= 0 | +10.0 ps / +17.3 ps | R2 |
| Top setup / hold (partitions by their views) | >= 0 | setup met; hold -13.2 ps at FF, 4 endpoints | T2 |
| Flat setup / hold, func | >= 0 | +15.0 ps / +22.2 ps (SS), +220.9 / +2.5 (FF) | flow-flat on eco1 (R1, R2, T1 with slew ECO) |
| Placed utilization, slice / decoder | 52% / 50% | 52.2% / 49.2% | placement of R3, R2 |
| SLVT share, slice / decoder / top | <= 28% | 17.1% / 11.7% / 10.6% | R3, R2, T2 |
| Top channels between partitions | <= 12 um | 11.69, 2.14, 2.24 um | T2 |
| Static drop, slice / decoder | <= 1% | 0.67% / 0.25% | R3, R2 |
| Static drop, top | <= 2% | pass (ir) on T1; not run on T2 | T1 |
| SRAM clock ahead of the registers (R10) | 60 to 100 ps | 53.9 to 84.2 ps at SS (two SRAMs at 54) | R3, tree stage |
| Scan chains | <= 800 flops | slice 8 x 466 to 467, decoder 12 x 584 to 585 | scan-shift, placed (CI) |
| Routing violations | 0 | slice 0, decoder 0, top 0 (router) | R3, R2, T2 |

## Verdicts

| Level | Verdict | Open items (signoff/pending) |
|---|---|---|
| bracken_decoder | SIGNOFF PASS, both modes (R2) | none; run again on its GDS as written again during T2: SIGNOFF PASS, record within 2% |
| bracken_slice | SIGNOFF PASS, both modes (R3) | none |
| bracken_top | SIGNOFF FAIL (T2, partial run) | hold -13.2 ps at FF on 4 endpoints; clock-pin slew at TT on 24 pins (worst 189 ps); port-register skew up to 101.6 ps at SS; levels; no full run |

T2's partial run passed electrical (the slew misses of T1 are gone) and
crossings (the track-active register), and sdc, constrained, exceptions,
corners and parasitics. Its other groups were not run on T2. The slice and the
decoder are signed off; the top is not.

## RTL freeze and die

The RTL is frozen at commit 3a9301a. After it, an RTL change needs a reason
from a report, a review or a failing test. One change has followed: commit
4b39188 registers track-active ahead of its synchronizer, for the top's
crossings report of run T1. The outlines follow from the
placed utilizations of that commit: the slice is 243.8 x 138.7 um (52.1%) and
the decoder 131.0 x 96.2 um (49.2%). The die is a 2:1 rectangle, long side
south: 627.3 um wide and 313.7 um high, 196,815 um2
(flow/scripts/top_plan.tcl). The routed top of run T2 has that outline
(196,815 um2 in its final report); the first-pass top T1 was 627.3 x 303.3 um.

## Status

Closed:
- Interface, specification and review record (doc/); reference model and 30
  cases; full-size RTL of every level; unit benches and the top-level bench.
- Issue 2: every level placed at full size, EVAL_LANES set from the counts, the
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

Open:
- The top (T2): hold -13.2 ps at FF on 4 endpoints of u_hints_out, clock-pin
  slew at TT on 24 pins, port-register skew up to 101.6 ps; then a full
  sign-off run, flat timing on R3, R2 and T2, and the record of the top's
  figures (signoff/pending).
- Slice R3 meets hold at SS by 0.09 ps and port skew by 0.2 ps; two of its
  SRAMs take their clock 54 ps ahead of the registers, under R10's 60 ps.
- eco_port_skew.tcl counts 157 port registers of the slice where sign-off
  counts 529; a late register outside its count would not be repaired.
- Revision B (ECO, frozen tree, S4 margin) is not started.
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
| `make signoff` | every level from a clean checkout to GDS, ECO included, then `signoff run` on each and the own checks (outside CI, hours) |
| `make flow-flat` | flat timing of the routed hierarchy, both modes, SS and FF |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain; four-state reset simulation |
| `make flow-targets` | utilization, channels, SLVT share and chain lengths of the latest databases |

`make ci` (.ci/run with an empty HOME) passed on a clean checkout of commit
e4518ea in 19 minutes (and of 0a0bf90 in 18); the commit after e4518ea changes
only the README, a pending row's reason and a record. Before that, on commit 6859fbd in 18 minutes, with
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
| flow/ | ORFS configuration and Tcl hooks |
| scripts/ | own checks (floorplan, targets, scan shift, reset X, flat timing, channel mouths) and layout picture |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, review, constraints, scan |
| runs/ | run table, run records, pictures and report excerpts |
