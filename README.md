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

The picture shows the routed die of run T4 from the fourth pass (627.3 x
313.7 um, built at fe61e35): cell density per 2 um tile, the four slices with
their SRAMs and the decoder drawn from their own databases (R4, R5), and the
pins on the south and west edges. The top of this commit (T5) was still in
detailed routing when this commit was made, so no picture of it exists.
Each level's picture is in runs/pictures (`make pictures`).

## Fifth pass: what this commit holds

The machine of the fourth pass was replaced and its build folder lost, so
every level was built again from committed files at the pinned thread count
(FLOW_CORES = 8), in a clean checkout with build/ linked to an empty folder
(record runs/fifth_pass.rst). The decoder (run R7) was built by
`make flow-decoder-final` at e84129c and the slice (R6) by
`make flow-slice-final` at b3e307e, side by side. `make signoff` then ran at
4437098 in the same folder: it found both partitions up to date and judged
them beside the top's flow (T5). The stop that lands this commit ends that
run with the top in detailed routing, before the top's sign-off, Revision B
and the project's checks. The causes found and fixed on the way:

- Slice clock strays: R4 missed sign-off's clock-pin slew at TT (91.3 ps
  against 60 ps) on a register that the tree builder hung alone on a branch
  net 67 um from its buffer. The slice's tree step now gives every register
  more than 40 um from its net's driver a buffer of its own
  (clock_leaf_fix.tcl, registers only). R6's tree step found that net and
  four more, and R6 passes the clock group at every corner.
- Top gated branches: T4 missed port skew by 2.0 ps on the correction-out
  registers behind one clock gate. The top's tree step now delays early
  gated branches as the partitions' does (clock_branch_balance.tcl). The
  first top of this pass showed that the script held every gated branch to
  the core clock's mean, and delayed the ring clock's branches by 22 stages
  (417 ps); it now holds each branch to the free registers of its own clock,
  and that top was stopped and built again from its tree stage.
- Flow: `make signoff` judges each partition beside the top's flow, and the
  top beside Revision B's ECO, in place of one level after another; the
  partitions' views are replaced only when their content changes, so that
  writing them again does not send the top back to synthesis.
- The slice's routed slew repair reran detailed routing over the whole slice
  (69 minutes) to buffer one scan hop; its cause, global-route repair without
  a slew margin in the partitions, is open.
- Mutants: survivor 97 is now proved unobservable on the top (formal/
  give_up_protocol, unbounded), and two lemmas narrow survivor 20, which
  stays undecided.

## Targets and results

Routed figures come from `signoff run` on the databases of R6 (slice) and R7
(decoder), at the slow corner SS with extracted parasitics and OCV; hold is
at FF unless named. The top's figures are T4's from the fourth pass, on
partitions R4 and R5, since T5 had not been judged when this commit was made.
Bench figures come from the top-level bench on commit 3a9301a (the top's again
on 4b39188); the partitions' sign-off runs of this pass gave the same bench
figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder cycles per interleave x lanes | <= 544 | 136 x 4 = 544 | bench, workload |
| Ingest per full-length sector | <= 836 cycles | 820 | bench, workload |
| Coverage, lines and branches, every level | >= 90% | 100% and 100% | coverage |
| Mutants, every level | 85% and 70% | pass at every level | mutants |
| Die area, slice / decoder / top | <= 33,814 / 12,609 / 196,816 um2 | 33,813 / 12,609 / 196,815 | R6, R7, T4 |
| Slice setup / hold | >= 0 | +15.3 ps / +8.8 ps (FF), +14.5 ps (SS) | R6 |
| Decoder setup / hold | >= 0 | +4.2 ps / +9.4 ps (FF), +23.3 ps (SS) | R7 |
| Top setup / hold (partitions by their views) | >= 0 | +22.9 ps / +5.4 ps | T4 |
| Clock-pin slew at TT | <= 60 ps | slice 37.4 ps (R4: 91.3), decoder 20.4 ps | R6, R7 |
| Port-register skew | <= 47.05 ps | slice 34.5, decoder 17.9, top 49.1 ps (fails, T4) | R6, R7, T4 |
| Flat setup / hold, func | >= 0 | -5.4 ps (SS, one path) / -0.0 ps (FF, one endpoint) | flow-flat on R4, R5, T4 |
| Register clock spread at SS, slice / decoder | -- | 101.3 / 59.4 ps (R4, R5: 122.4 / 59.4) | R6, R7 |
| SRAM clock ahead of the registers (R10) | 60 to 100 ps | 67.4 to 92.2 ps at SS | R6 |
| Hold cells, slice / decoder / top | -- | 2,281 / 5,103 / 1,977 | R6, R7, T4 |
| Cells, decoder | <= 48,000 | 45,561 | R7 |
| Static drop, slice / decoder | <= 1% | 0.45% / 0.28% | R6, R7 |
| Scan chains | <= 800 flops | slice 8 x 466 to 467, decoder 12 x 584 to 585 | scan-shift, placed (CI) |
| Routing and DRC violations | 0 | slice 0, decoder 0 | R6, R7 |

R7's database gave the same figures as R5 in every row: the decoder's inputs
did not change, and the flow repeats at a fixed thread count.

## Verdicts

The verdicts below are those of this commit's databases, each from a full
`signoff run` in both modes, recorded in runs/signoff.csv.

| Level | Run | Verdict | Open items |
|---|---|---|---|
| bracken_slice | R6 | SIGNOFF PASS, both modes, recorded | none |
| bracken_decoder | R7 | SIGNOFF PASS, both modes, recorded | none |
| bracken_top | T5 | not judged: in detailed routing when this commit was made | T4 missed port skew (49.1 ps); its fix is in T5 |
| bracken_top, Revision B | -- | not rebuilt in this pass; B1 on T3b passed in the third pass | -- |

The design is therefore not signed off at this commit. The top and
Revision B have to be built and judged again by `make signoff`.

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean
checkout with build/ linked to an empty folder, giving SIGNOFF PASS for
bracken_slice, bracken_decoder, bracken_top and bracken_top_revb and passing
flat timing of both revisions, scan shift, the reset X check and the layout
targets, recorded in runs/.

The run of this pass shows how long that takes at FLOW_CORES = 8 on this
machine: the decoder's flow 2 hours 45 minutes (detailed routing 2 hours,
beside the slice's), the slice's 3 hours 20 minutes (detailed routing 1 hour
23 minutes, then 69 minutes more for the routed slew repair), each
partition's sign-off 30 to 50 minutes, and the top's flow about 1 hour 30
minutes from placement. With the top's and Revision B's sign-off after it,
the chain is longer than a working session, so the release needs either the
slice's slew repair at its cause (section 4 of the record fifth_pass) or a
session that starts with it.

## Status

Closed in this pass:
- The slice's clock-pin slew at TT (R4: 91.3 ps on two pins), at its cause in
  the tree step; R6 reads 37.4 ps and passes sign-off in full.
- Both partitions signed off again in full on databases that `make` built
  from committed files at FLOW_CORES = 8 (R6, R7), recorded.
- The top's tree step balances gated branches for each clock on its own;
  the ring clock's branches are no longer held to the core clock.
- `make signoff` runs sign-off beside the flow, and writing the partitions'
  views again no longer rebuilds the top.
- Survivor 97 is proved unobservable (formal/give_up_protocol).

Closed in the fourth pass (record fourth_pass): the partitions' clock trees
at the tree stage, hold cells sorted by class with the repair margin derived
from measurement (18 ps), the slice's thin hold and port-skew margins, the
port-register queries of eco_port_skew.tcl and clock_leaf_fix.tcl, Revision
B's budgets binding in its configuration, the hand-off views, the routed
pictures, the integration notes and the specification as built.

Open:
- The top (T5) is not judged: its flow was in detailed routing when this
  commit was made, and the runs of a session end with it. T4's port-skew miss
  (49.1 ps, the correction-out registers behind one clock gate) has its fix
  in T5's tree step, where the nine correction-out gated branches
  (u_correction_out store and skid registers) moved from 46.8 to 53.9 ps
  early to within 7.7 ps of the free registers' mean, at placement estimates
  (runs/reports/clock_branches_t5.txt); no routed figure exists yet. The pending list is empty, since the slice passes; the
  top's rows go back in if its run misses.
- Revision B was not rebuilt on a new Revision A top; its last sign-off is
  B1 on T3b. Flat timing, scan shift, the reset X check and the views were
  not run on this pass's databases. Release 1.0 is not made.
- Flat timing on R4, R5 and T4 missed setup by 5.4 ps at SS on one path
  from the top's arbiter into slice 2 (u_arbiter.sd_ack[2] to
  u_request.ack) and hold by -0.0 ps at FF on one endpoint; T3b's flat
  figures were +15.3 and +1.5 ps.
- The slice's routed slew repair reroutes the whole slice to buffer one scan
  hop driven by a hold delay cell (329.7 ps against 320 ps at SS). The cause
  is global-route repair without a slew margin in the partitions. A margin of
  20% was tried on a copy at four threads, which stopped in global routing on
  one overflow, so the trial decided nothing; it is not in the flow.
- Four fifths of the hold cells still serve scan hops that keep 0 to 18 ps
  without them (a lower margin on SI pins alone was not tried). The
  decoder's setup margin is 4.2 ps on a port input behind two hold cells.
- The frame in which post_cts.tcl aims the SRAM taps reads the registers'
  mean 24 ps earlier than report_clock_tree.tcl on the same database; the
  taps are aimed empirically (65 ps) and the cause was not found.
- Top mutants: survivors 10, 109 and 97 are proved unobservable (formal/,
  `make formal`). Survivor 20 (context 7 of the list-0 mask table) is
  neither reached nor proved unreachable: two lemmas are proved (at most six
  contexts busy when an interleave starts, verdicts at least 136 cycles
  apart) and a random search of 40 million cycles never gave out context 7
  (`make formal-search`), but the case of two waiting contexts on one slice
  is open (formal/README.rst section 5).
- The proofs assume a core reset of at least its minimum of 8 cycles. The
  arbiter leaves reset two cycles ahead of the slices and the decoder, so a
  shorter reset could pass a slice's stale response to the decoder; this was
  found by reading the RTL and not simulated.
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
| `make signoff` | every level from a clean checkout to GDS at FLOW_CORES = 8, ECOs and Revision B included, and `signoff run --record` on each, in two phases (phase 1: the partitions' flows, each partition judged beside the top's flow; phase 2: the top judged beside Revision B's ECO, then Revision B judged, with the project's checks, the views and the pictures alongside); each step's wall time goes to build/signoff/stage_times.txt and each run's output to build/signoff/LEVEL.log (outside CI, hours) |
| `make flow-top-revb` | Revision B: the ECO on Revision A's routed top, its final report and GDS |
| `make flow-flat` | flat timing of the routed hierarchy, both modes, SS and FF (`make flow-flat-revb` for Revision B) |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain; four-state reset simulation |
| `make flow-targets` | utilization, channels, SLVT share and chain lengths of the latest databases |
| `make views` | hand-off views of every level and revision, with a manifest (build/handoff) |
| `make pictures` | routed pictures of every level (build/pictures) |
| `make revb-limits` | writes Revision B's limits from the locked top limits (`make revb-limits-check` in CI) |

`make ci` (.ci/run with an empty HOME) passed on a clean checkout of commit
05cf462 in 57 minutes, run at low priority beside two partition flows at
eight threads each; the commits after it change the sign-off targets of the
Makefile, the tree and view scripts of the flow, formal/, records and the
README, none of which CI runs. Before this pass it passed on 02cfec9 in 17
minutes.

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
