# Bracken-TLC

![Routed die of Revision A, run T7](runs/pictures/bracken_top_routed.png)

Bracken-TLC is the track-level Reed-Solomon outer-code decoder of a hard-disk
drive SoC, built in ASAP7 at 1.0625 GHz (941 ps). It forms the GF(2^10)
syndromes of the 3,277 interleaves of a track as the sectors stream in, keeps
the reliabilities of up to 32 failed sectors, decodes every interleave with
ranked erasure lists, returns the corrections and asks for retries of the worst
sectors. It is built as four slice partitions (ten SRAM macros each), one
decoder partition and the top. Revision A ships at the base port budgets;
Revision B, a pin and timing ECO on Revision A's routed top, meets the tighter
sector-in and correction-out budgets with the correction-out pins 60 um east.

The picture shows the routed die of Revision A, run T7 (627.3 x 313.7 um),
which the release run's T8 drew again byte for byte. It shows the
cell density per 2 um tile, the four slices with their SRAMs and the decoder
drawn from their own databases (R8, R9), and the pins on the south and west
edges. Each level's picture is in runs/pictures (`make pictures`), Revision
B's as bracken_top_revb_routed_b3.png.

## Release 1.0

Release 1.0 was built from commit 48b84fb. One `make signoff` at FLOW_CORES = 8, from a
clean clone with build/ linked to a new empty folder and the lock beside the
checkout, built every level from synthesis to GDS with the routed ECOs and
Revision B's ECO, and gave SIGNOFF PASS in full for bracken_slice (run R10),
bracken_decoder (R11), bracken_top (T8) and Revision B's top (B4), with the
lock check passed in each. The project's own checks passed in the same run:
layout targets, scan shift through every chain of both revisions, reset X,
and flat timing of both revisions. The run took 5 hours 17 minutes (record
runs/release_1_0.rst). Each level was judged again on the same databases with
sign-off's release bars (`signoff run --release`), which gave SIGNOFF PASS at every level too.

The release repeats the sixth and seventh passes' runs R8, R9, T7 and B3
exactly: the routed netlists have the same checksums, and the extracted
parasitics differ only in their date lines. The commits after 48b84fb add the
release record, this README and the `--release` flag of `make signoff`, and
change no design, constraint or flow input.

## Targets and results

Routed figures come from `signoff run --record` (runs/signoff.csv) in the
release run at 48b84fb (slice R10, decoder R11, top T8, Revision B B4), at the
slow corner SS with extracted parasitics and OCV; hold is at FF unless named. Bench figures are the same at every level.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder cycles per interleave x lanes | <= 544 | 136 x 4 = 544 | bench, workload |
| Ingest per full-length sector | <= 836 cycles | 820 | bench, workload |
| Coverage, lines and branches, every level | >= 90% | 100% and 100% | coverage |
| Mutants, every level | 85% and 70% | slice 90% / 85%, decoder 100% / 100%, top 93.3% / 90.0% | mutants |
| Die area, slice / decoder / top | <= 33,814 / 12,609 / 196,816 um2 | 33,813 / 12,609 / 196,815 | R10, R11, T8 |
| Slice setup / hold | >= 0 | +16.9 ps / +9.7 ps (FF), +18.7 ps (SS) | R10 |
| Decoder setup / hold | >= 0 | +4.2 ps / +9.4 ps (FF), +23.3 ps (SS) | R11 |
| Top setup / hold (partitions by their views) | >= 0 | +17.4 ps / +2.0 ps (FF), +15.6 ps (SS) | T8 |
| Revision B setup / hold | >= 0 | +18.7 ps / +2.5 ps (FF), +15.7 ps (SS) | B4 |
| Clock-pin slew at TT | <= 60 ps | slice 38.1, decoder 20.4, top 24.3 ps | R10, R11, T8 |
| Port-register skew, worst mode and corner | <= 47.05 ps | slice 42.5, decoder 21.8, top 28.0 ps | R10, R11, T8 |
| Flat setup / hold, func, Revision A | >= 0 (reported, not judged) | +17.4 ps (SS) / +15.6 ps (SS), +2.0 ps (FF) | flow-flat on R10, R11, T8 |
| Flat setup / hold, func, Revision B | >= 0 (reported, not judged) | +18.7 ps (SS) / +15.7 ps (SS), +2.5 ps (FF) | flow-flat-revb on R10, R11, B4 |
| Cells, decoder | <= 48,000 | 45,561 | R11 |
| Static drop, slice / decoder / top | <= 1% / 1% / 2% | 0.45% / 0.28% / 1.67% | R10, R11, T8 |
| Scan chains | <= 800 flops | slice 8 x 466 to 467, decoder 12 x 584 to 585, top 48 chains | flow-targets on the routed databases |
| Routing and DRC violations | 0 | slice 0, decoder 0, top 0, Revision B 0 | R10, R11, T8, B4 |

The flow repeats exactly at a fixed thread count, so R10, R11, T8 and B4 give
the figures of R8, R9, T7 and B3. The top's static drop is at the block's full
power (265.8 mW at TT, 261.1 mW of it in the partitions); T6's 0.48% was read
at 4.74 mW, without the partitions, whose own runs had not judged the GDS
files that T6 read. The slice's port-register skew rose
from 34.5 ps (R6) to 42.5 ps (R8, R10) with the ten buffers of its global-route margin
and the L hold cell; the cause was not traced further.

## Verdicts

Each verdict is that of a full `signoff run --record` in both modes in the
release run at 48b84fb, recorded in runs/signoff.csv, and of the same
level judged again with `--release`.

| Level | Run | Verdict | Release bars | Open items |
|---|---|---|---|---|
| bracken_slice | R10 | SIGNOFF PASS, both modes, recorded | SIGNOFF PASS | none |
| bracken_decoder | R11 | SIGNOFF PASS, both modes, recorded | SIGNOFF PASS | none |
| bracken_top | T8 | SIGNOFF PASS, both modes, recorded | SIGNOFF PASS | none |
| bracken_top, Revision B | B4 | SIGNOFF PASS, both modes, recorded | SIGNOFF PASS | none |

signoff/pending is empty, and the lock check passed in every run. Revision
B's frozen check counted 0 cells added or moved, 11 hold cells removed and 13
cells changed in Vt, of 15,288 placed cells, with the ports, logic, clock
tree, pin order and outline unchanged. Its partitions are R10 and R11, whose
cells it did not change (0%), and its levels check found their judged GDS
files.

## Status

Closed in this release:
- Release 1.0: every level of both revisions built by one `make signoff`
  from a clean checkout at 48b84fb and signed off in full, with the lock
  compared and the project's own checks passed (sections above).
- The seventh pass's fixes, which this run confirms from a clean build: the
  top's port skew at its cause (tree-step order), no second merge of a judged
  partition GDS (finish guard in flow.mk), the bounded clock-tap ECO,
  Revision B's port-path repair, and survivor 20 proved unreachable
  (formal/context_seven).
- `make signoff` now passes sign-off's release bars (`--release`) after the
  release run, so the next run judges with them at once.

Open:
- The top's hold at FF is +2.0 ps (T7, T8), on u_correction_out.in_data[13] to
  store_data[1][13], whose capture register behind clock gate _8996_ is
  clocked 52 ps after the launch.
- The clock-tap ECO's predictions are not borne out once routed: on a copy
  of T6 its four moves, predicted within 13.6 ps, left the worst port
  offset at 51.9 ps (from 53.3) and hold at -15.5 ps. It now discards such a
  result. On T7 nothing was over its aim, so no release result rests on it.
- The top has 1,774 hold cells (T6: 1,942), 749 of them on scan hops and
  494 on paths into the partitions (runs/reports/hold_cells_t7.txt); neither
  class was worked on at the top in this pass.
- The slice's 20% slew margin at global route stays in its flow, though it
  did not catch the scan hop it was added for, and its port skew rose from
  34.5 ps (R6) to 42.5 ps (R8) for a cause that was not traced.
- Four fifths of the partitions' hold cells still serve scan hops that keep
  0 to 18 ps without them (a lower margin on SI pins alone was not tried).
  The decoder's setup margin is 4.2 ps on a port input behind two hold cells.
- The frame in which post_cts.tcl aims the SRAM taps reads the registers'
  mean 24 ps earlier than report_clock_tree.tcl on the same database; the
  taps are aimed empirically (65 ps) and the cause was not found.
- The proofs assume a core reset of at least its minimum of 8 cycles. The
  arbiter leaves reset two cycles ahead of the slices and the decoder, so a
  shorter reset could pass a slice's stale response to the decoder; this was
  found by reading the RTL and not simulated.
- Known weaknesses carried over: a record without beats directly ahead of
  an end record holds it until rst_n (Bracken-TLC interface, section 6.3);
  clock_leaf_fix.tcl's moves behind one gate can undo each other.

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
| `make signoff` | every level from a clean checkout to GDS at FLOW_CORES = 8, ECOs and Revision B included, and `signoff run --release` on each (the release bars; its record check compares each level's main figures with runs/signoff.csv), in two phases (phase 1: the partitions' flows, each partition judged beside the top's flow; phase 2: the top judged beside Revision B's ECO, then Revision B judged, with the project's checks, the views and the pictures alongside); each step's wall time goes to build/signoff/stage_times.txt and each run's output to build/signoff/LEVEL.log (outside CI, hours) |
| `make signoff-record` | the same flows and sign-off runs with `signoff run --record` instead, without the project's checks: rewrites the levels' rows of runs/signoff.csv, for a change meant to move the figures; commit that file, then run `make signoff` |
| `make flow-top-revb` | Revision B: the ECO on Revision A's routed top, its final report and GDS |
| `make flow-flat` | flat timing of the routed hierarchy, both modes, SS and FF (`make flow-flat-revb` for Revision B) |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain; four-state reset simulation |
| `make flow-targets` | utilization, channels, SLVT share and chain lengths of the latest databases |
| `make views` | hand-off views of every level and revision, with a manifest (build/handoff) |
| `make pictures` | routed pictures of every level (build/pictures) |
| `make revb-limits` | writes Revision B's limits from the locked top limits (`make revb-limits-check` in CI) |

`make ci` (.ci/run with an empty HOME) passed on a clean checkout of commit
48b84fb in 1,142 s, at that commit's landing. The commits after it change the
records, the README and the sign-off flags of `make signoff`, which CI does
not run.

## Hand-off views

`make views` writes the views that chip integration needs into
build/handoff/REVISION/LEVEL (REVISION is revision_a or revision_b) from the
routed databases of FLOW_VARIANT, and Revision B's top from
REVISION_B_VARIANT (revb unless set). They are not committed. Revision B's
partitions are Revision A's databases, so their views are copies, made only
after the databases are found equal. Each revision folder holds manifest.txt
with the size and SHA-256 of every view and input, the database and variant
of each level, the commit and the command.

| File | Content | Made from |
|---|---|---|
| LEVEL.gds | layout | 6_final.gds |
| LEVEL.lef | abstract | write_abstract_lef of 6_final.odb |
| LEVEL_slow.lib, LEVEL_fast.lib, LEVEL_typical.lib | timing model at SS, FF and TT | write_timing_model, one session per corner, from an SDC without set_driving_cell |
| LEVEL.v | final netlist without power pins | 6_final.v |
| LEVEL_slow.spef, LEVEL_fast.spef, LEVEL_typical.spef | parasitics | 6_final.spef (ASAP7 has one set of extraction rules, so the three hold the same extraction) |
| LEVEL_func.sdc, LEVEL_shift.sdc | mode constraints | constraints/, and eco/revision_b for Revision B's top in func |

Each Liberty view is read back, and every clock-to-output arc must be fastest
at FF and slowest at SS (`make views-selftest` shows the check failing on a
fast view copied from the slow one). The mode SDCs source the sign-off's
arrival helper (/opt/signoff/sdc.tcl), which an integration flow must provide.
In the release run, `make views` built the views of R10, R11, T8 and B4 in
608 s, beside the top's sign-off.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog, one module per file, by level |
| tb/ | top-level testbench, unit benches, macro models |
| model/ | Python reference model and case generator |
| tests/cases/ | generated test vectors |
| constraints/ | SDC by level and mode |
| eco/ | Revision B constraints |
| formal/ | proofs for the surviving mutants |
| flow/ | ORFS configuration, Tcl hooks and ECO scripts |
| scripts/ | own checks (floorplan, targets, scan shift, reset X, flat timing, channel mouths) and layout picture |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, review, constraints, scan |
| runs/ | run table, run records, pictures and report excerpts |
