# Bracken-TLC

![Routed die of Revision A, run T4](runs/pictures/bracken_top_routed.png)

Bracken-TLC is the track-level Reed-Solomon outer-code decoder of a hard-disk
drive SoC, built in ASAP7 at 1.0625 GHz (941 ps). It forms the GF(2^10)
syndromes of the 3,277 interleaves of a track as the sectors stream in, keeps
the reliabilities of up to 32 failed sectors, decodes every interleave with
ranked erasure lists, returns the corrections and asks for retries of the worst
sectors. It is built as four slice partitions (ten SRAM macros each), one
decoder partition and the top. Revision A ships at the base port budgets;
Revision B, a pin and timing ECO on Revision A's routed top, meets the tighter
sector-in and correction-out budgets with the correction-out pins 60 um east.

The picture shows the routed die of run T4 (627.3 x 313.7 um): cell density
per 2 um tile, the four slices with their SRAMs and the decoder drawn from
their own databases (R4, R5), and the pins on the south and west edges. Each
level's picture is in runs/pictures (`make pictures`).

## Fourth pass: what this commit holds

Every level of Revision A was rebuilt by `make` from committed files at the
pinned thread count (FLOW_CORES = 8): slice R4, decoder R5 and top T4
(record runs/fourth_pass.rst). The causes found and fixed on the way:

- Clock trees: the slice's free registers spread over 108 ps because the
  tree builder's H-tree detours round the SRAM columns, and gated branches
  were balanced only at their gates. Shorter leaves and paired gates on the
  slice, and delay in front of early gated branches on both partitions
  (clock_branch_balance.tcl), took the slice's routed register spread at SS
  from 152.9 ps (R3) to 122.4 ps and its mean insertion from 363.1 to
  349.3 ps; the decoder's from 64.0 to 59.4 ps and 300.7 to 293.7 ps. Every
  SRAM of R4 is clocked 70.7 to 94.1 ps ahead of the registers (R10: 60 to
  100 ps; R3 had 65.2 to 122.8).
- Hold repair: four fifths of the hold cells served bare scan hops, whose
  natural slack (about 19.5 ps) lay just under the 20 ps margin. The margin
  is now derived from sign-off against the repair step (18 ps,
  scripts/hold_margin.py). Hold cells fell from 3,178 to 2,255 (slice) and
  5,956 to 5,103 (decoder); cells in all from 37,125 to 36,113 and 46,414 to
  45,561.
- Constraints: the SDC was read before the clock wire model, so the mean
  arrival that the port budgets count from was 40 ps late; the partition
  views kept the data inputs' driving cells, which hid up to 32.5 ps of hold
  at the top; the Vt-swap ECO swapped clock buffers and let hold fall to
  0.1 ps.
- Scripts: eco_port_skew.tcl and clock_leaf_fix.tcl now find the port
  registers that sign-off finds (529 on the slice, was 157).
- Revision B's port check had held its SDC to Revision A's budgets: its
  configuration now includes signoff/bracken_top_revb.limits.toml, generated
  from the locked top limits with the Revision B budgets in place.

## Targets and results

Routed figures come from `signoff run` on the databases of R4 (slice), R5
(decoder) and T4 (top), at the slow corner SS with extracted parasitics and
OCV; hold is at FF unless named. R5 was built at commit ca9371c and R4 at
fe61e35 (whose scripts differ from ca9371c only in the SRAM taps, which the
decoder does not have); their sign-off configuration is that of this commit.
Bench figures come from the top-level bench on commit 3a9301a (the top's again
on 4b39188).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder cycles per interleave x lanes | <= 544 | 136 x 4 = 544 | bench, workload |
| Ingest per full-length sector | <= 836 cycles | 820 | bench, workload |
| Coverage, lines and branches, every level | >= 90% | 100% and 100% | coverage |
| Mutants, every level | 85% and 70% | pass at every level | mutants |
| Die area, slice / decoder / top | <= 33,814 / 12,609 / 196,816 um2 | 33,813 / 12,609 / 196,815 | R4, R5, T4 |
| Slice setup / hold | >= 0 | +14.0 ps / +7.0 ps (FF), +13.9 ps (SS) | R4 |
| Decoder setup / hold | >= 0 | +4.2 ps / +9.4 ps (FF), +23.3 ps (SS) | R5 |
| Top setup / hold (partitions by their views) | >= 0 | +22.9 ps / +5.4 ps | T4 |
| Clock-pin slew at TT | <= 60 ps | slice 91.3 ps (fails, 2 pins), decoder 20.4 ps | R4, R5 |
| Port-register skew | <= 47.05 ps | slice 41.8, decoder 21.8, top 49.1 ps (fails) | R4, R5, T4 |
| Register clock spread at SS, slice / decoder | -- | 122.4 / 59.4 ps (R3, R2: 152.9 / 64.0) | R4, R5 |
| SRAM clock ahead of the registers (R10) | 60 to 100 ps | 70.7 to 94.1 ps at SS | R4 |
| Hold cells, slice / decoder / top | -- | 2,255 / 5,103 / 1,977 (R3, R2, T3b: 3,178 / 5,956 / 2,089) | R4, R5, T4 |
| Cells, decoder | <= 48,000 | 45,561 | R5 |
| Static drop, slice / decoder | <= 1% | 0.45% / 0.28% | R4, R5 |
| Scan chains | <= 800 flops | slice 8 x 466 to 467, decoder 12 x 584 to 585 | scan-shift, placed (CI) |
| Routing and DRC violations | 0 | slice 0, decoder 0 | R4, R5 |

The last full sign-off of both revisions is that of the third pass: slice R3,
decoder R2, top T3b and Revision B's B1, each SIGNOFF PASS in full and
recorded then (records third_pass and revision_b). Their databases are kept
under flow variants a3 (partitions), c3g (T3b) and b1 (B1) in the build
folder, and their figures are in those records.

## Verdicts

| Level | Run | Verdict | Open items (signoff/pending) |
|---|---|---|---|
| bracken_decoder | R5 | SIGNOFF PASS, both modes, recorded | none |
| bracken_slice | R4 | SIGNOFF FAIL, recorded: clock-pin slew 91.3 ps at TT on 2 of 3,734 pins | the slew row |
| bracken_top | T4 | @@TOPVERDICT@@ | port skew 49.1 ps; levels (slice R4) |
| bracken_top, Revision B | -- | not rebuilt on T4 in this pass; B1 on T3b passed | -- |

The verdicts of this commit's databases are therefore not a sign-off of the
design: R4 and T4 each miss one clock item, with their causes in
signoff/pending and runs/fourth_pass.rst section 6.

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean
checkout with build/ linked to an empty folder, giving SIGNOFF PASS for
bracken_slice, bracken_decoder, bracken_top and bracken_top_revb and passing
flat timing of both revisions, scan shift, the reset X check and the layout
targets, recorded in runs/. This commit's `make signoff` builds all of that,
the hand-off views and the pictures; the levels of this pass were built by the
same targets, stage by stage, and judged one at a time.

## Status

Closed in this pass (issue "Closure at the cause"):
- Clock trees of both partitions mended at the tree stage and rebuilt by
  make (section 2 of runs/fourth_pass.rst), the SRAM taps inside R10.
- Hold cells sorted by the paths they serve at every level, the repair
  margin derived from measurement (18 ps), and the top's growth broken down
  by kind (runs/fourth_pass.rst sections 3 and 5).
- The slice's thin margins widened at their causes (hold at SS 0.09 to
  13.9 ps, port-skew margin 0.2 to 5.3 ps).
- eco_port_skew.tcl and clock_leaf_fix.tcl find sign-off's port registers.
- Every level rebuilt by `make` at one pinned thread count; the decoder
  signed off and recorded.
- Revision B's budgets now bind in its configuration.
- Hand-off views (`make views`), routed pictures with cells, macros and pins
  (`make pictures`), the integration notes (doc/integration.rst) and the
  specification's sections as built (on R3, R2, T3b and B1).

Open:
- Slice R4: clock-pin slew at TT (signoff/pending). The fix is the tree
  step's leaf split at the partitions; not run.
- Top T4: port skew of the correction-out registers behind one clock gate,
  early by 49 ps (signoff/pending). The fix is the partitions' branch delay
  at the top's tree step; not run.
- Flat timing on R4, R5 and T4 misses setup by 5.4 ps at SS on one path
  from the top's arbiter into slice 2 (u_arbiter.sd_ack[2] to
  u_request.ack) and hold by -0.0 ps at FF on one endpoint; T3b's flat
  figures were +15.3 and +1.5 ps. Scan shift and the reset X check pass on
  R4, R5 and T4; `make views` wrote Revision A's views from them.
- Revision B was not rebuilt on T4, so its sign-off, flat timing and views of
  this pass were not made. Release 1.0 is not made.
- The decoder was built at ca9371c and the slice and top at fe61e35; the
  scripts differ only in the SRAM taps. T4 was placed against the slice's
  views from before its slew repair.
- `make flow-top-revb` after a partition's sign-off re-merges that
  partition's GDS and stamps a new time into it, so its sign-off no longer
  names the file; `make signoff` builds everything before judging, so it is
  not affected.
- Four fifths of the hold cells still serve scan hops that keep 0 to 18 ps
  without them (a lower margin on SI pins alone was not tried). The
  decoder's setup margin fell to 4.2 ps on a port input behind two hold
  cells.
- The frame in which post_cts.tcl aims the SRAM taps reads the registers'
  mean 24 ps earlier than report_clock_tree.tcl on the same database; the
  taps are aimed empirically (65 ps) and the cause was not found.
- Top mutants: survivors 10 (solver mask, element 21) and 109 (lane 0's
  point-failed load) are proved unobservable (formal/, `make formal`);
  97 (end-of-hints select) only under one open assumption, and 20
  (context 7 of the list-0 mask table) is neither reached nor proved
  unreachable (runs/fourth_pass.rst section 7).
- Known weaknesses carried over: a record without beats directly ahead of
  an end record holds it until rst_n (doc/interface.rst 6.3);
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
| `make -j2 signoff` | every level from a clean checkout to GDS at FLOW_CORES = 8, the partitions side by side, ECOs and Revision B included, then `signoff run` on each, the own checks, the views and the pictures, with each step's wall time in build/signoff/stage_times.txt (outside CI, hours) |
| `make flow-top-revb` | Revision B: the ECO on Revision A's routed top, its final report and GDS |
| `make flow-flat` | flat timing of the routed hierarchy, both modes, SS and FF (`make flow-flat-revb` for Revision B) |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain; four-state reset simulation |
| `make flow-targets` | utilization, channels, SLVT share and chain lengths of the latest databases |
| `make views` | hand-off views of every level and revision, with a manifest (build/handoff) |
| `make pictures` | routed pictures of every level (build/pictures) |
| `make revb-limits` | writes Revision B's limits from the locked top limits (`make revb-limits-check` in CI) |

`make ci` (.ci/run with an empty HOME) passed on a clean checkout of commit
c429901 in 19 minutes, beside the top's flow and two sign-off runs; the
commits after it change only records, reports, pictures, signoff/pending and
the README. Before this pass it passed on 950e20f in 16 minutes.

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
On R3, R2, T3b and B1, `make views` took 4.5 minutes at two threads; it has not
been run on the databases of this pass.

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
