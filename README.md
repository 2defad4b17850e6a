# Bracken-TLC

![Routed die of Revision A, run T6](runs/pictures/bracken_top_routed.png)

Bracken-TLC is the track-level Reed-Solomon outer-code decoder of a hard-disk
drive SoC, built in ASAP7 at 1.0625 GHz (941 ps). It forms the GF(2^10)
syndromes of the 3,277 interleaves of a track as the sectors stream in, keeps
the reliabilities of up to 32 failed sectors, decodes every interleave with
ranked erasure lists, returns the corrections and asks for retries of the worst
sectors. It is built as four slice partitions (ten SRAM macros each), one
decoder partition and the top. Revision A ships at the base port budgets;
Revision B, a pin and timing ECO on Revision A's routed top, meets the tighter
sector-in and correction-out budgets with the correction-out pins 60 um east.

The picture shows the routed die of Revision A, run T6 of the release run
(627.3 x 313.7 um): cell density per 2 um tile, the four slices with their
SRAMs and the decoder drawn from their own databases (R8, R9), and the pins
on the south and west edges. Each level's picture is in runs/pictures
(`make pictures`).

## Sixth pass: the release run

The machine was replaced again and its build folder lost, so every level was
built again by `make signoff` at FLOW_CORES = 8 from a clean clone with
build/ linked to an empty folder (record runs/sixth_pass.rst). The run was
started at afe9839. It stopped once, in the slice's routed repair, and went
on in the same folder from that step at 9aad1e7 and from the top's last ECO
at a836a37; each of those commits changes only the step that was run again.
The runs are slice R8, decoder R9, top T6 and Revision B B2. The causes found
and fixed on the way:

- Slice routed repair: R6's repair rerouted the whole slice for one scan hop
  driven by a hold cell (326 ps against 320 ps at SS). A 20% slew margin at
  global route did not catch that hop, and the repair's route then stopped
  on DRT-1231. The repair now swaps such a driver to a faster Vt first, which
  keeps every wire (35 s in place of a route of over an hour), and its
  DRT-1231 retry also frees the net of a named pin.
- Top slews into the partitions: the partitions' views give each input one
  setup value at an ideal edge, and T4's flat timing missed by 5.4 ps behind
  a 169 ps edge into slice 2. The top's flow now holds every top net to
  100 ps, which added 2,708 buffers at placement.
- Top routed hold: T6's route left hold at -15.1 ps at SS on the beat
  buffer's store registers, 134 ps apart in clock from their launch. A new
  last step of the top's flow swaps the cells of such paths to slower Vt
  (10 cells, hold +0.3 ps in the flow's own timing, setup unchanged).
- Top clock-tap ECO: its trials re-estimate the whole top for every candidate
  net, and on T6 it had not finished after 16 minutes. It is now off unless
  FLOW_TOP_TAP_ECO = 1, and the top's port registers rest on the tree step.
- Mutants: formal/wait_count proves that context 7 is never given out while
  the reset pipes are high, which decides survivor 20 there;
  ``context_seven``, which also claims the two reset cycles, is still open.

## Targets and results

Routed figures come from `signoff run --record` on the databases of the
release run (runs/signoff.csv), at the slow corner SS with extracted
parasitics and OCV; hold is at FF unless named. Bench figures are the same
at every level.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder cycles per interleave x lanes | <= 544 | 136 x 4 = 544 | bench, workload |
| Ingest per full-length sector | <= 836 cycles | 820 | bench, workload |
| Coverage, lines and branches, every level | >= 90% | 100% and 100% | coverage |
| Mutants, every level | 85% and 70% | slice 90% / 85%, decoder 100% / 100%, top 93.3% / 90.0% | mutants |
| Die area, slice / decoder / top | <= 33,814 / 12,609 / 196,816 um2 | 33,813 / 12,609 / 196,815 | R8, R9, T6 |
| Slice setup / hold | >= 0 | +16.9 ps / +9.7 ps (FF), +18.7 ps (SS) | R8 |
| Decoder setup / hold | >= 0 | +4.2 ps / +9.4 ps (FF), +23.3 ps (SS) | R9 |
| Top setup / hold (partitions by their views) | >= 0 | +16.8 ps / +2.6 ps (FF), +0.3 ps (SS) | T6 |
| Revision B setup / hold | >= 0 | not judged: the ECO's own timing read -89.0 ps (co_ready) / +0.1 ps | B2 |
| Clock-pin slew at TT | <= 60 ps | slice 38.1, decoder 20.4, top 25.0 ps | R8, R9, T6 |
| Port-register skew | <= 47.05 ps | slice 42.5, decoder 21.8, top 53.3 (fails) ps | R8, R9, T6 |
| Flat setup / hold, func, Revision A | >= 0 (reported, not judged) | +20.3 ps (SS) / +0.3 ps (SS), +2.6 ps (FF); T4: -5.4 / -0.0 | flow-flat on R8, R9, T6 |
| Cells, decoder | <= 48,000 | 45,561 | R9 |
| Static drop, slice / decoder / top | <= 1% / 1% / 2% | 0.45% / 0.28% / 0.48% | R8, R9, T6 |
| Scan chains | <= 800 flops | slice 8 x 466 to 467, decoder 12 x 584 to 585, top 48 chains | flow-targets on the routed databases |
| Routing and DRC violations | 0 | slice 0, decoder 0, top 0 | R8, R9, T6 |

R9 repeats R5's and R7's figures: the decoder's inputs did not change, and the
flow repeats at a fixed thread count. The slice's port-register skew rose
from 34.5 ps (R6) to 42.5 ps with the ten buffers of its global-route margin
and the L hold cell; the cause was not traced further.

## Verdicts

Each verdict is that of a full `signoff run` in both modes on the release
run's databases, recorded in runs/signoff.csv.

| Level | Run | Verdict | Open items |
|---|---|---|---|
| bracken_slice | R8 | SIGNOFF PASS, both modes, recorded | none |
| bracken_decoder | R9 | SIGNOFF PASS, both modes, recorded | none |
| bracken_top | T6 | SIGNOFF FAIL, both modes, recorded | port skew 53.3 ps (signoff/pending); levels, since the partitions' GDS files were merged again after their sign-off when the run was restarted |
| bracken_top, Revision B | B2 | not judged: Revision B's ECO on T6 stopped on its own budget check | co_ready 89.0 ps and si_data up to 32.7 ps short of the Revision B budgets after the ECO; B1 on T3b is the last Revision B signed off |

The design is therefore not signed off at this commit. The top's levels
miss is an artefact of the run's restart: the second `make flow-top-final`
merged the partitions' GDS files again from the same final DEF after they
had been judged. The partitions were judged again on the new files
afterwards, both with SIGNOFF PASS and the same figures, but the top's run
was not repeated. The last top with SIGNOFF PASS is T3b (third pass), and the last
Revision B is B1 on T3b.

## Release 1.0

Release 1.0 has not been made. One `make signoff` built every level from a
clean clone at FLOW_CORES = 8 (runs/sixth_pass.rst gives each stage's wall
time and its two restarts), and the partitions pass. The top T6 misses port
skew (signoff/pending) and the levels check of the restart, Revision B's ECO stopped on missed budgets, and so
Revision B's sign-off, its flat timing, the views of both revisions and
the pictures of that run were not made. Both misses come from one cause: the
tree step moved the leaf of the beat buffer's pin registers to an earlier
tap on placement estimates, and routed it is 53 ps ahead of the mean. The
routed clock-tap ECO, which mends such leaves, was off in this run because
its trials did not finish.

The wall times of the run show that the chain now fits a session: both
partitions to the end of routing in 1 hour 50 minutes, each partition's
sign-off about 30 minutes beside the rest, the top's flow from synthesis to
its final report 64 minutes, and the top's sign-off 56 minutes. Without the
time lost to the two stops, the top's verdict comes about 4 hours 20 minutes
after the start, with Revision B's ECO and sign-off beside the top's.

## Status

Closed in this pass:
- Both partitions signed off again in full on databases that `make` built
  from committed files at FLOW_CORES = 8 (R8, R9), recorded.
- The slice's routed slew repair keeps the wires where a Vt swap serves,
  which removes the hour-long route that made the release chain longer than
  a session.
- The top's nets into the partitions are held to 100 ps in the flow, at the
  cause of T4's flat setup miss.
- The top has a routed hold step (slower Vt on the failing paths).
- Survivor 20 is decided while the reset pipes are high (formal/wait_count).

Open:
- T6 misses port skew: 53.3 ps at SS against 47.05 ps on 35 of 172 port
  registers, worst u_ingest.u_beat_buffer.pin_data[24] (signoff/pending).
  Its leaf clkbuf_leaf_88_clk_regs was moved to an earlier tap by the tree
  step's port-register moves, predicted 2.9 ps from the mean and routed
  53 ps early. The routed clock-tap ECO (eco_clock_tap.tcl) is off
  (FLOW_TOP_TAP_ECO), since it had not finished after 16 minutes on T6. Its
  first queries took seconds on a copy, so the time is taken to lie in its
  trials, which estimate the whole top again for every candidate net; this
  was not traced further, and bounding the candidates as post_cts.tcl does
  was not tried.
- T6's sign-off also failed its levels check: the restart's second `make
  flow-top-final` merged the partitions' GDS files again after they were
  judged, since the routed ECOs leave each merged file older than its final
  DEF. A single uninterrupted `make signoff` does not run the partitions'
  flows twice; the target was not changed.
- Revision B's ECO on T6 stopped: co_ready misses its budget by 89.0 ps and
  the sector-in pins into the beat buffer by up to 32.7 ps. The sector-in
  misses share the early leaf above. Revision B's sign-off, its flat timing
  and the views of both revisions were not made on this pass's databases.
- T6's hold at SS is +0.3 ps in flat timing and the flow, after the hold ECO
  swapped 10 cells; the cells left on those paths are RVT already, so the
  ECO did not reach its 5 ps target. The cause is the same early leaf.
- T6's power figure in sign-off is 4.74 mW against T3b's 265.8 mW; sign-off
  notes that the partitions' power is only what Liberty and power.macro_mw
  state. The cause of the difference was not traced.
- The slice's 20% slew margin at global route stays in its flow, though it
  did not catch the scan hop it was added for.
- Four fifths of the partitions' hold cells still serve scan hops that keep
  0 to 18 ps without them (a lower margin on SI pins alone was not tried). The
  decoder's setup margin is 4.2 ps on a port input behind two hold cells.
- The frame in which post_cts.tcl aims the SRAM taps reads the registers'
  mean 24 ps earlier than report_clock_tree.tcl on the same database; the
  taps are aimed empirically (65 ps) and the cause was not found.
- Top mutants: survivors 10, 109 and 97 are proved unobservable (formal/,
  `make formal`). Survivor 20 is proved unreachable only while the reset
  pipes are high; ``context_seven``, which also covers the two reset cycles
  in which the decoder runs after the arbiter has entered reset, was not run
  again with the new helper claims and stays in `make formal-open`.
- The proofs assume a core reset of at least its minimum of 8 cycles. The
  arbiter leaves reset two cycles ahead of the slices and the decoder, so a
  shorter reset could pass a slice's stale response to the decoder; this was
  found by reading the RTL and not simulated.
- The integration notes (doc/integration.rst) and the specification's
  as-built sections still give the figures of T3b, B1, R3 and R2, the last
  set signed off before this pass; the pin order and outlines are unchanged.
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
| `make signoff` | every level from a clean checkout to GDS at FLOW_CORES = 8, ECOs and Revision B included (the top's clock-tap ECO only with FLOW_TOP_TAP_ECO = 1), and `signoff run --record` on each, in two phases (phase 1: the partitions' flows, each partition judged beside the top's flow; phase 2: the top judged beside Revision B's ECO, then Revision B judged, with the project's checks, the views and the pictures alongside); each step's wall time goes to build/signoff/stage_times.txt and each run's output to build/signoff/LEVEL.log (outside CI, hours) |
| `make flow-top-revb` | Revision B: the ECO on Revision A's routed top, its final report and GDS |
| `make flow-flat` | flat timing of the routed hierarchy, both modes, SS and FF (`make flow-flat-revb` for Revision B) |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain; four-state reset simulation |
| `make flow-targets` | utilization, channels, SLVT share and chain lengths of the latest databases |
| `make views` | hand-off views of every level and revision, with a manifest (build/handoff) |
| `make pictures` | routed pictures of every level (build/pictures) |
| `make revb-limits` | writes Revision B's limits from the locked top limits (`make revb-limits-check` in CI) |

`make ci` (.ci/run with an empty HOME) passed on a clean checkout of commit
9aad1e7 in 20 minutes, run at low priority beside the top's flow. The
commits after it change the top's ECO steps, formal/, records and the README,
none of which CI runs.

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
