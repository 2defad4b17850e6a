# Bracken-TLC

Bracken-TLC is the track-level Reed-Solomon outer-code decoder of a hard-disk
drive SoC, built in ASAP7 at 1.0625 GHz (941 ps). It forms the GF(2^10)
syndromes of the 3,277 interleaves of a track as the sectors stream in, keeps
the reliabilities of up to 32 failed sectors, decodes every interleave with
ranked erasure lists, returns the corrections and asks for retries of the worst
sectors. It is built as four slice partitions (ten SRAM macros each), one
decoder partition and the top.

![Placed slice partition](runs/pictures/bracken_slice_placed.png)

The picture shows the placed slice (run P1 in runs/runs.rst): the ten macros
along its north edge, pins facing the logic to the south.

## Targets and results

Bench figures come from the top-level bench on commit 4c20d43. Placement figures
come from runs P1 to P3 on commit d9f09d9 (runs/runs.rst); the RTL changes since
then keep the function and were not placed again. Timing at placement is with
ideal clocks at the slow corner (SS), scan flops, clock gates, 5% derates and
28 ps of uncertainty; it is not sign-off timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder cycles per interleave x lanes | <= 544 | 136 x 4 = 544 | bench, workload |
| Ingest per full-length sector | <= 836 cycles | 820 | bench, workload |
| Bench runs on RTL, every level | pass | 10 of 10 | bench |
| Mutants, slice and decoder | 85% and 70% | pass | mutants |
| Mutants, top | 85% and 70% | pass; 4 survivors named below | mutants |
| Slice placed setup WNS | >= -47 ps | +10.2 ps | P1 |
| Decoder placed setup WNS | >= -47 ps | +43.6 ps | P2 |
| Top placed setup WNS | >= -47 ps | -48.8 ps (P3); -497 ps in the later run P3b | P3, P3b, open |
| Slice cells | plan 20,000, ceiling 40,000 | 38,977 placed | P1 |
| Decoder cells | plan 24,000, ceiling 48,000 | 40,282 placed | P2 |
| Top cells of its own | plan 9,000, ceiling 18,000 | 9,477 placed | P3 |
| Slice utilization | 52% | 52.5% | P1 |
| Decoder utilization | 50% | 49.5% | P2 |
| Early checks (sdc, constrained, exceptions, taps) | pass | pass, all levels | early |
| SLVT share, IR drop, DRC, LVS, sign-off timing | per limits | not run | -- |

The decoder's evaluation lanes are 4, the count that brings it nearest its
planned size (runs/decoder_lanes.rst); the solver alone is about 16,000 cells, so
the decoder exceeds its plan by about 70% and the slice by about 95%. Both stay
under their limits' ceilings.

## Status

Nothing is signed off: no level has been routed, and `signoff` has run only the
groups lock, design, bench and mutants and the early checks.

Closed:
- Interface, specification and review record, with the five cases of the
  second review (doc/).
- Reference model and 29 top-level cases (model/, tests/cases/).
- Full-size RTL of all three levels (rtl/), unit benches (tb/unit/) and the
  top-level bench (tb/), all passing on RTL; EVAL_LANES set from the counts.
- Constraints for both modes at every level, and every level placed on its
  floorplan.

Open:
- Four surviving mutants at the top, within the bars but still owed better
  tests: the solver's wrap mask in element 21, the list-0 mask table's write
  select, the syndrome drain's pending-write condition and the end-of-hints
  select.
- The top's placed setup slack. P3 gave -48.8 ps; the later run P3b, with the
  decoder reshaped to a 0.73 aspect ratio so that top global routing has no
  overflow, gave -497 ps. The paths are in the top's ingest RTL: ss_valid into
  the status queue's ss_ready through 17 stages with no pin register, the beat
  buffer's skid count into the status queue through up to 27 stages, and
  rh_ready into the hints counter. Registering those pins and cutting the
  skid-to-queue logic is the next RTL change.
- The partitions' rst_n inputs are their worst paths (slice weights phase
  register, 7 stages; decoder sequencer, 5 stages), since rst_n reaches every
  register without a local register stage.
- The ten slice macros stand upright in one row along the north edge, in
  back-to-back pairs with 15 um channels between facing pin edges: turned on
  their side, the router found no access point on their pins. The outlines
  follow the RTL's larger size, so the top die is about 627 x 304 um, with
  11.7 um channels and an 11.88 um strip kept for Revision B.
- Clock trees: hold repair after the tree left -87 ps on the slice with 1,052
  buffers and ran out of buffers on the decoder; the macros' clock pins are not
  yet moved to an earlier tap.
- Routing, clock trees, views, full sign-off, coverage and RTL freeze.
- Known weakness: a record without beats directly ahead of an end record
  blocks the end record, since no rule drops it (doc/interface.rst 6.3).
- Known weakness: the bench runs take about 53 s of CPU in the sign-off run,
  over the 40 s aimed at, because four lanes double the decoder's pass time.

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

`make ci` passed on a clean checkout of commit fccdc1c in 18 minutes, with the
slice at 52.6% utilization, 18.4% SLVT cells, 8 scan chains of 466 to 467
flops, and the early checks passing at all three levels.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog, one module per file, by level |
| tb/ | top-level testbench, unit benches, macro models |
| model/ | Python reference model and case generator |
| tests/cases/ | generated test vectors |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and Tcl hooks |
| scripts/ | floorplan check and layout picture |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, review, constraints, scan |
| runs/ | run table, run records, pictures and report excerpts |
