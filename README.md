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

## Release 1.2

Release 1.2 is the delivered release, built from commit 65f70de. One `make
signoff` at FLOW_CORES = 8 from a clean clone, with build/ linked to a new
empty folder and the lock beside the checkout, built every level from
synthesis to GDS, the ECOs included, and gave SIGNOFF PASS with the release
bars (`signoff run --release`, record check passed) for bracken_slice
(run R18), bracken_decoder (R19), bracken_top_1_2 (T20) and
bracken_top_revb_1_2 (B11); every project check of both tops passed, and
the run exited with status 0 (record release_1_2_run). To build release 1.2
again, check out 65f70de and run `make signoff`. It mends three faults that
release 1.1 shows at its ports, and sign-off now times the scan enable:

- A taken sector whose next beat does not come within the wait limit is
  closed, with the protocol error flag, so a sector that the read path cuts
  short no longer holds the track until `rst_n`.
- Sector-in is open while the track is idle, and every beat left in the block
  then or accepted up to the edge that takes the next track's first record is
  dropped without a flag, so a late beat of one track is no longer taken into
  the next.
- STATUS.APPLIED reads 0 in the frame directly behind a configuration write.
- The shift mode of every level holds `scan_en` by no case analysis, so its
  paths to every scan flop's SE pin and every clock gate are timed at its
  budget of 50% of 10 ns (the functional mode holds it at 0).

The rules are in sections 5.1, 6.3, 6.6 and 7.2 of the interface as patched
for release 1.2. The RTL, model, bench, case and document change is
eco/release_1_2/release_1_2.patch, which `make` applies to release 1.1's copy
under build/release_1_2/src. It is made by a functional ECO on release 1.1's
routed top (eco/release_1_2/eco_release_1_2.tcl), and Revision B's ECO runs
again on the result. The partitions are unchanged.

The figures below come from that run. Its partitions repeat R16 and R17 and
its release 1.0 top T13; release 1.1's ECO repeats its cells but not its
routing (T19 against T14), so T20 and B11 have the connections and cells
of the earlier builds T17 and B10 (record release_1_2), but for one hold
cell's Vt in B11, with other routes.

- Sign-off: setup +14.9 ps at SS (T20) and +16.1 ps (B11, at the Revision B
  budgets), hold +2.7 ps (T20) and +2.8 ps (B11) at FF, power 265.88 mW at TT
  (an estimate: the SRAMs' view is typical only).
- The ECO changes 22 registers and adds 3 (the beat buffer's pin_stale and
  stale_count), adds 197 cells and removes 88, moves none: 1.26% of the
  top's 15,655 placed cells by sign-off's count (goal 5%, aim 2%), 0 router
  violations. The routed repair then swaps one copied inverter to LVT,
  which kept five pins of its net over the slew limit (335.9 ps against
  320 ps).
- Tests: run `faults` of the top-level bench (parts cut, late and applied,
  16 model-made cases) fails on release 1.1's RTL in every part and passes
  on release 1.2's (`make release-1-2-faults-on-1-1`, in CI with `make
  release-1-2-test`). Cases fault_cut_edge and fault_late_retry pin the
  close of a cut sector and the drop of a lost record in the retry phase to
  their exact edge: copies of the ingest that act one counted cycle early or
  late fail them. `make release-1-2-formal` (in CI) proves the record and
  sector waits and that no beat between tracks reaches the framing check,
  with a control refused.
- The project's checks passed on T20 and B11 in the same run: layout
  targets, scan shift through every chain, reset X on release 1.2's RTL,
  flat timing of both modes, the hand-off views and the pictures.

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
To build release 1.0 again, check out 48b84fb and run `make signoff`; the
targets below build release 1.0's databases as well, unchanged.

The release repeats the sixth and seventh passes' runs R8, R9, T7 and B3
exactly: the routed netlists have the same checksums, and the extracted
parasitics differ only in their date lines.

## make signoff at b4a1534 (run M1)

Commit 80f698d put `--release` beside `--record` in `make signoff`. Sign-off
refuses the two together, so `make signoff` at 80f698d and 5496c23 built every
level and then stopped each sign-off run with SIGNOFF ERROR. From b4a1534,
`make signoff` judges every level with `--release` alone, whose record check
compares each level's main figures with runs/signoff.csv, and `make
signoff-record` writes those rows with `--record` alone.

Run M1 ran `make signoff` at b4a1534 from a clean clone (record
runs/make_signoff_m1.rst). It rebuilt every level (slice R12, decoder R13, top
T9, Revision B B5) and gave SIGNOFF PASS with the release bars for the slice,
the decoder and the top, with the record check passed. The out-of-memory
killer ended its first Revision B ECO, which shared the machine with other
runs, so Revision B's steps were run again as `make`'s own targets
(`signoff-run-bracken_top_revb signoff-checks-b`) in the same checkout:
Revision B's ECO was built again (B5) and gave SIGNOFF PASS with the release
bars, and its flat timing, scan shift, views and pictures passed, so every
exit status file of the run reads 0. The recording target's sign-off steps
rewrote the slice's and the decoder's rows of runs/signoff.csv with values
equal to the committed ones; its runs of the two tops did not finish in this
session (two were stopped for memory).

## Release 1.1

Release 1.1 was built from commit c03c33c. One `make signoff` (RELEASE=1.1,
the default) at FLOW_CORES = 8, from a clean clone with build/ linked to a
new empty folder and the lock beside the checkout, built the partitions
(slice R14, decoder R15), release 1.0's top as the ECO's start (T11, not
judged), the patched Revision A top by the functional ECO (T12) and Revision
B's ECO on it (B7). It gave SIGNOFF PASS with the release bars (`signoff run
--release`, record check passed) for bracken_slice, bracken_decoder,
bracken_top_1_1 and bracken_top_revb_1_1, and every project check of both
patched tops passed: layout targets, scan shift through every chain, reset
X and flat timing. The run took 4 hours 45 minutes and exited with status 0
(record runs/release_1_1.rst). To build release 1.1 again, check out c03c33c
and run `make signoff`. The partitions and T11 repeat run M1's netlists
exactly. The ECO repeats its cells and placements but not all of its
routing (record, section 3), and B7's setup margin is +17.4 ps, 1.3 ps under
release 1.0's, for the reason given there.
The commits after c03c33c add the proof of the record wait and its CI step
(479a5e1, c8dc00c) and the records; none changes what `make signoff` builds.

Release 1.1 removes release 1.0's known weakness: a status record whose
beats never come no longer holds the track. It is a functional ECO on
release 1.0's routed top, in both revisions. rtl/ and the flow scripts of
release 1.0 stay as released, so `make RELEASE=1.0 signoff` still builds
release 1.0; the RTL, model, test and document change is
eco/release_1_1/lost_record.patch, which `make` applies to a copy under
build/release_1_1/src.

- The rule (patched Bracken-TLC interface, sections 6.3, 6.6 and 7.2): a
  record at the head of the status queue is dropped after 256 x (RECORD_WAIT
  + 1) counted cycles, 8,192 after reset, counting only cycles with no sector
  in progress, no beat in the block and no beat offered. The drop sets the
  sequence error flag, sends the slices an end header and holds the ingest
  until they have flushed it. RECORD_WAIT is a new ring register at 0x05.
- Tests: run `lost` of the top-level bench, eleven model-made cases.
  `make release-1-1-lost-on-1-0` runs them case by case on both RTLs: on
  release 1.0's RTL seven stop on the bench's watchdog (the track never
  ends, or a record is never accepted), three fail on other bench checks
  and lost_hold passes; on the patched RTL all pass. CI runs it, together
  with `make release-1-1-test`, which runs the patched model's tests, the
  case check, the unit bench and the top's bench runs. The bench figures
  are unchanged (820 cycles per sector, 136 x 4 per interleave).
- The ECO (record runs/eco_release_1_1.rst): `make flow-top-1-1` on T9, run
  M1's build of release 1.0's top, changes 110 registers and adds 46 (no
  clock gates, scan chains 45 to 47). Run T10 added 308 cells and removed
  61, moved none and resized none of the database, with 0 router
  violations: 1.98% of the top's placed cells by sign-off's count (goal 5%,
  aim 2%). Revision B's ECO then ran again on T10 as B6.
- Sign-off with `--record` in run M2 (`make signoff-record` at RELEASE=1.1):
  T10 SIGNOFF PASS (setup +20.2 ps at SS, hold +2.5 ps at FF, release 1.0
  +17.4 / +2.0 ps) and B6 SIGNOFF PASS (setup +18.1 ps, hold +2.5 ps;
  release 1.0 +18.7 / +2.5 ps). B6's 0.6 ps of setup went to a shift of the
  port budgets' reference: the new register u_ingest.offered samples
  si_valid and moved the mean port clock arrival (record, section 5). The
  rows are in runs/signoff.csv. The project's checks passed on both tops:
  layout targets, scan shift through every chain, reset X on the patched
  RTL, flat timing, views and pictures. M2 ran on the tree of 0ffee9d, and
  its rows were committed in 0ffee9d and 10266dc.
- Proof: `make release-1-1-formal` (in CI, from c8dc00c) proves on the
  patched ingest, with its status queue and beat buffer and every input
  free, that a record is dropped in exactly the N-th counted cycle since the
  last pop, for any RECORD_WAIT. It derives a counted cycle from the ports
  as the interface defines it and proves the block's wait count and each
  term of its condition equal to it in every cycle, so a beat that is
  offered, whether `si_ready` holds it or not, never counts. A drop pops one
  record, sets the sequence flag alone and sends every slice an end header,
  and an end record never counts. It assumes a reset in the first cycle, a
  working copy that changes only while the track is idle, and SECTOR_LEN
  from 4 to 3,277. Its control, a copy without the offered term, is refused
  at step 261. It took 26.5 s when run alone.
- A first ECO result (T10a, at e9557ee) failed sign-off on equiv, rtl and
  slew, and the script was fixed (record, section 2).
- Run M3: `make signoff` at 10266dc, in the same checkout on M2's built
  databases, judged the slice, the decoder, T10 and B6 with `--release`
  (SIGNOFF PASS at each, record check passed) and ran every check of both
  patched tops, all with exit status 0, in 5,076 s
  (runs/reports/make_signoff_m2_m3_runs.txt). This runs the new `make
  signoff` once on built databases; it is not the release run.
- The release run at c03c33c, described at the start of this section.

## Targets and results

Routed figures come from sign-off in the release run at 48b84fb (slice R10,
decoder R11, top T8, Revision B B4), which run M1 (R12, R13, T9, B5) repeats,
at the slow corner SS with extracted parasitics and OCV; hold is at FF unless
named. Layout targets come from `make flow-targets` in run M1. Bench figures
are the same at every level. The release 1.1 rows come from the release run
at c03c33c: sign-off of T12 and B7 with the release bars, and the checks
that `make signoff` ran on them. The release 1.2 rows come from the release
run at 65f70de (T20, B11) and the checks that it ran on them, the scan enable rows from R16, R17 and T14, and
the slice's SRAM row from R16 (record release_1_2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder cycles per interleave x lanes | <= 544 | 136 x 4 = 544 | bench, workload |
| Ingest per full-length sector | <= 836 cycles | 820 | bench, workload |
| Coverage, lines and branches, every level | >= 90% | 100% and 100% | coverage |
| Mutants, every level | 85% and 70% | slice 90% / 85% (100% / 95% with its unit bench, outside a release run), decoder 100% / 100%, top 93.3% / 90.0% | mutants |
| Die area, slice / decoder / top | <= 33,814 / 12,609 / 196,816 um2 | 33,813 / 12,609 / 196,815 | R10, R11, T8 |
| Utilization, slice / decoder | 52% / 50% (within 2 points) | 52.2% / 49.2% | flow-targets, M1 |
| Plain channels between partitions, top | <= 12 um | 2.14, 2.24, 11.69 and 11.69 um; Revision B strip 11.91 um | flow-targets, M1 |
| SLVT share, slice / decoder / top | <= 28% | 17.2% / 11.8% / 11.1% | flow-targets, M1 |
| Routing layers, partitions / top | up to M6 / M7; M8 and M9 power | M2 to M6 / M2 to M7, power up to M6 / M9 | routing check, R10, R11, T8 |
| Core clock clk | 941 ps | met at every level (rows below) | R10, R11, T8 |
| Ring clock ring_clk, 125 MHz | 8 ns, timed in mode func | within the func slack of each run | T8 |
| Scan shift clock, 100 MHz | 10 ns, mode shift | slice setup +4.69 ns at SS, hold as in func | R12 |
| Scan enable, mode shift, to every SE pin and clock gate | 50% of 10 ns, setup and hold >= 0 | worst setup +2,201 ps (decoder, SS), worst hold +10.8 ps (slice, FF); at the top, setup into the partitions by flat timing only (+611.8 ps) | R16, R17, T14 |
| Slice setup / hold, endpoints other than SRAM pins | >= 0 | +16.9 ps / +9.7 ps (FF), +18.7 ps (SS) | R10, R16 |
| Slice setup / hold at an SRAM pin | >= 0 | +19.1 ps (SS) / +16.6 ps (FF), estimates: the SRAMs' view is typical only (runs/reports/slice_sram_slack_r16.txt) | R16 |
| Decoder setup / hold | >= 0 | +4.2 ps / +9.4 ps (FF), +23.3 ps (SS) | R11 |
| Top setup / hold (partitions by their views) | >= 0 | +17.4 ps / +2.0 ps (FF), +15.6 ps (SS) | T8 |
| Revision B setup / hold, at its budgets (sector-in 55%, correction-out 52%) | >= 0 | +18.7 ps / +2.5 ps (FF), +15.7 ps (SS) | B4 |
| Clock-pin slew at TT | <= 60 ps | slice 38.1, decoder 20.4, top 24.3 ps | R10, R11, T8 |
| Port-register skew, worst mode and corner | <= 47.05 ps | slice 42.5, decoder 21.8, top 28.0 ps | R10, R11, T8 |
| Flat setup / hold, func, Revision A | >= 0 (reported, not judged) | +17.4 ps (SS) / +15.6 ps (SS), +2.0 ps (FF) | flow-flat on R10, R11, T8 |
| Flat setup / hold, func, Revision B | >= 0 (reported, not judged) | +18.7 ps (SS) / +15.7 ps (SS), +2.5 ps (FF) | flow-flat-revb on R10, R11, B4 |
| Cells, decoder | <= 48,000 | 45,561 | R11 |
| Static drop, slice / decoder / top | <= 1% / 1% / 2% | 0.45% (estimate) / 0.28% / 1.67% (estimate), the estimates resting on the SRAMs' typical-only view | R10, R11, T8 |
| Static drop per rail, bumps to a slice cell | <= 3% | VDD 2.12%, VSS 2.06% (top plus slice), an estimate (SRAMs' typical-only view) | T8 with R10 |
| Scan chains | <= 800 flops | slice 8 x 466 to 467, decoder 12 x 584 to 585, top 48 chains | flow-targets on the routed databases |
| Routing and DRC violations | 0 | slice 0, decoder 0, top 0, Revision B 0 | R10, R11, T8, B4 |
| Revision B ECO share, top / partitions | <= 5% / 2% of cells added or moved | 0 of 15,288 (0%) / 0% | B4 |
| Release 1.1 ECO share, top | <= 5%, aim 2% | 1.98% of 15,546 placed cells (308 added, 0 moved, 61 removed) | T12 (T10 the same) |
| Release 1.1 Revision B ECO share, against the patched top | <= 5% / 2% | 0 added or moved (12 hold cells removed, 11 Vt changes) | B7 (B6 the same) |
| Release 1.1 top setup / hold | >= 0, at least release 1.0's | +20.3 ps / +2.5 ps (FF), +14.7 ps (SS) | T12 |
| Release 1.1 Revision B setup / hold | >= 0, at least release 1.0's | +17.4 ps / +2.5 ps (FF), +14.9 ps (SS); 1.3 ps under B4's setup, from the port budgets' reference (record release_1_1, section 3) | B7 |
| Release 1.1 flat setup / hold, func | >= 0 (reported, not judged) | Revision A +20.3 / +2.5 ps, Revision B +17.4 / +2.5 ps | flow-flat-1-1, flow-flat-revb-1-1 in the release run |
| Release 1.2 ECO share, top | <= 5%, aim 2% | 1.26% of 15,655 placed cells by sign-off's count (197 added, 0 moved, 88 removed) | T20 |
| Release 1.2 Revision B ECO share, against the release 1.2 top | <= 5% / 2% | 0 cells added or moved (66 pins moved, 12 cells swapped faster, 11 hold cells removed) | B11 |
| Release 1.2 top setup / hold | >= 0 | +14.9 ps / +2.7 ps (FF), +14.5 ps (SS); 1.4 ps of setup under the earlier build T17, whose routes differ (record release_1_2_run, section 3) | T20 |
| Release 1.2 Revision B setup / hold, at its budgets | >= 0 | +16.1 ps / +2.8 ps (FF) | B11 |
| Release 1.2 flat setup / hold, func | >= 0 (reported, not judged) | Revision A +14.9 ps (SS) / +2.7 ps (FF), Revision B +14.9 / +2.8 ps; shift +610.6 ps (Revision B) | flow-flat-1-2 on T20, flow-flat-revb-1-2 on B11 in the release run |

The flow repeats exactly at a fixed thread count, so R10, R11, T8 and B4 give
the figures of R8, R9, T7 and B3, and run M1 gives them again. The top's static drop is at the block's full
power (265.8 mW at TT, 261.1 mW of it in the partitions, an estimate from the SRAMs' typical-only view); T6's 0.48% was read
at 4.74 mW, without the partitions, whose own runs had not judged the GDS
files that T6 read. The slice's port-register skew rose
from 34.5 ps (R6) to 42.5 ps (R8, R10) with the ten buffers of its global-route margin
and the L hold cell; the cause was not traced further.

## Verdicts

Release 1.0's verdicts are those of a full `signoff run --record` in both
modes in the release run at 48b84fb, recorded in runs/signoff.csv, and of the
same level judged again with `--release`. Run M1 judged its rebuilt
databases with `make signoff` at b4a1534, that is with `--release`.

| Level | Release 1.0 run | Verdict | Release bars | Run M1, `make signoff` at b4a1534 | Open items |
|---|---|---|---|---|---|
| bracken_slice | R10 | SIGNOFF PASS, both modes, recorded | SIGNOFF PASS | R12: SIGNOFF PASS | none |
| bracken_decoder | R11 | SIGNOFF PASS, both modes, recorded | SIGNOFF PASS | R13: SIGNOFF PASS | none |
| bracken_top | T8 | SIGNOFF PASS, both modes, recorded | SIGNOFF PASS | T9: SIGNOFF PASS | none |
| bracken_top, Revision B | B4 | SIGNOFF PASS, both modes, recorded | SIGNOFF PASS | B5: SIGNOFF PASS | none |

Release 1.1's tops were recorded in run M2 (`make signoff-record` at
RELEASE=1.1), and run M3 judged them with `--release` on the same
databases. The release run at c03c33c rebuilt every level from a clean
checkout and judged each with `--release`, whose record check compared it
with those rows.

| Level | Recorded (M2) | Verdict, `--record` | Release run at c03c33c, `--release` | Open items |
|---|---|---|---|---|
| bracken_slice | R12 (M1) | SIGNOFF PASS, both modes, recorded | R14: SIGNOFF PASS | none |
| bracken_decoder | R13 (M1) | SIGNOFF PASS, both modes, recorded | R15: SIGNOFF PASS | none |
| bracken_top_1_1 | T10 | SIGNOFF PASS, both modes, recorded | T12: SIGNOFF PASS | none |
| bracken_top_revb_1_1 | B6 | SIGNOFF PASS, both modes, recorded | B7: SIGNOFF PASS | none |

Release 1.2's rows were recorded in the build folder of record release_1_2
(R16, R17, T17, B10, with `--record`). The release run at 65f70de rebuilt
every level from a clean checkout and judged each with `--release`, whose
record check compared it with those rows.

| Level | Recorded | Verdict, `--record` | Release run at 65f70de, `--release` | Open items |
|---|---|---|---|---|
| bracken_slice | R16 | SIGNOFF PASS, both modes, recorded | R18: SIGNOFF PASS | none |
| bracken_decoder | R17 | SIGNOFF PASS, both modes, recorded | R19: SIGNOFF PASS | none |
| bracken_top_1_2 | T17 | SIGNOFF PASS, both modes, recorded | T20: SIGNOFF PASS | none |
| bracken_top_revb_1_2 | B10 | SIGNOFF PASS, both modes, recorded | B11: SIGNOFF PASS | none |

signoff/pending is empty, and the lock check passed in every run. Revision
B's frozen check counted 0 cells added or moved, 11 hold cells removed and 13
cells changed in Vt, of 15,288 placed cells, with the ports, logic, clock
tree, pin order and outline unchanged. Its partitions are R10 and R11, whose
cells it did not change (0%), and its levels check found their judged GDS
files.

## Status

Closed:
- Release 1.0 (48b84fb): every level of both revisions built by one `make
  signoff` from a clean checkout and signed off in full.
- `make signoff` runs with the release bars and `make signoff-record`
  records (b4a1534, run M1, sections above).
- The slice's six mutant survivors: five are caught by the slice's unit
  bench, now an extra bench of the slice's sign-off, and survivor 103 is
  proved unobservable at the slice's ports (formal/hazard_join). A release run
  leaves extra benches out, so there the top-level bench alone counts, and
  survivors 6, 24, 27, 101 and 105 stay uncaught by it (tb/README.rst,
  section 9).

- Release 1.1 (c03c33c): the patch and its cases, which fail on release
  1.0's RTL and pass on the patched RTL; both patched tops built by `make`
  from committed files, recorded with SIGNOFF PASS (T10, B6), and rebuilt
  with every level by one `make signoff` from a clean checkout that gave
  SIGNOFF PASS with the release bars at every level (R14, R15, T12, B7);
  the project's checks on both tops; the ECO's and the release's run
  records.
- The recording target for the tops: run M2 ran `make signoff-record` at
  RELEASE=1.1 through both patched tops.
- Release 1.2 (65f70de): the mends of four faults found in release 1.1
  (the RTL, the scan enable timed in the shift mode at every level, run
  `faults` and its cases, which fail on release 1.1's RTL, and the proof),
  with every level rebuilt by one `make signoff` from a clean checkout that
  gave SIGNOFF PASS with the release bars at every level (R18, R19, T20,
  B11) and passed the project's checks on both tops.

Open:
- T20's setup margin is 1.4 ps under T17's, the earlier build in a kept
  folder with other routes from release 1.1's ECO; the path was not traced.
- The ECO targets (flow-top-revb, flow-top-1-1, flow-top-1-2 and their
  Revision B twins) call make inside one shell block, so `make -n` runs
  their copies and removals: a dry run emptied T16's variant (record
  release_1_2, section 8). Run them without -n.
- Sign-off targets of the partitions (`make signoff-run-bracken_slice` and
  its decoder twin) run the partitions' flows first. In a build folder
  made from another checkout, ORFS found every stage out of date and
  started again from synthesis (stopped; the cause was not traced). A kept
  build folder was judged with `signoff run` directly.
- At the top, sign-off checks scan_en's setup only on the top's own pins:
  the partitions' timing views carry no setup arc on scan_en, since the flow
  cuts its setup. The paths into the partitions are checked by each
  partition's sign-off at its pins and by flat timing (+611.8 ps at SS on
  T14), which reports but does not fail on a negative slack.
- Since the shift SDC is among Revision B's inputs, `make RELEASE=1.1
  signoff` now builds release 1.1's Revision B again with the new shift
  file, so it no longer gives B7's database.
- The bench checks the exact edge of a sector's close (t + N + 2) and of a
  record's drop in the retry phase only at N = 256 with an empty queue
  (cases fault_cut_edge and fault_late_retry). With records queued behind
  a cut sector, beats held in the block or other values of N, its cases
  bound the close (a pause of N - 128 cycles does not close a sector, a gap
  of 2N + 128 does); the proof covers the N-th counted cycle on the ingest.
  The model masks a SECTOR_LEN write to 12 bits while the interface judges
  all 16; no case writes such a value.
- Two mutants of the close (the close leaving the sector open, or not
  restarting the count) survive a bounded check to depth 300 and are
  refused by the proof's induction alone.
- Revision B's setup margin on the patched top is 1.3 ps under release
  1.0's in the release run (B7 +17.4 ps against B4 +18.7 ps; B6 +18.1 ps).
  The data paths are unchanged; the port budgets' reference, the mean clock
  arrival of the port registers, moved with the new port register (B6) and
  with the ECO's rerouted clock leaves (B7). Not recovered.
- The functional ECO does not repeat its routing: T12 and B7 have the cells,
  placements and connections of T10 and B6, but 554 and 580 nets are routed
  differently. By reading, the likely cause is the dead-gate sweep in
  eco_release_1_1.tcl, which visits instances in the order of their handles
  (memory addresses). eco_release_1_2.tcl visits them by name, and its run
  T17 repeated T15's cells, placements and routes exactly.
  eco_release_1_1.tcl also keeps two faults
  that release 1.2's copy mends: its hold step stops on a delay cell after a
  swap (EST-0104, T15a, T15b, T15d), which no release 1.1 run met, and it
  reuses a database net on a signature match that random words can leave
  wrong (T15e failed equiv); release 1.1's own results passed equiv.
- `make model-test` could not fail before f614e8c: it piped the unit tests
  into tail without pipefail. Every earlier CI pass of it rests on its
  printed summary only.
- The top-level bench misses five real faults inside the slice that the unit
  bench catches, among them survivor 24, which corrupts a syndrome in a
  hazard of 300-symbol sectors; it checks only the corrections, which stayed
  right in every run. Tests 101 and 105 of the unit bench hold the slice to
  its present timing, which the specification does not promise.
- Run `lost` does not test a first beat held by `si_ready` low for longer than
  the wait limit, since no port stimulus holds `si_ready` low that long
  (tb/README.rst, limits in the patched copy). The proof of the record wait
  covers it in the ingest alone; the top, the ring register's load gating
  and the slices' flush are outside that proof.
- A drop sends its end header to the slices even while their sampled hold is
  up, since record_drop is not gated by the hold, while the interface
  (section 10.1) says the top issues nothing then. By reading
  bracken_slice_input, an end header takes no entry of the slice's header or
  symbol queue, so it is taken under hold; this is not proved or simulated
  at the top. It can arise only when a slice holds for N cycles or more.
- The interface counts the cycle in which a record's header is on the
  slices' port as a counted cycle (the drop at edge t + N + 2 follows from
  that). The RTL and the proof agree; a reader who takes "sent" to mean
  captured by the slice would expect one counted cycle fewer.
- The top's hold at FF is +2.0 ps (T7, T8), on u_correction_out.in_data[13] to
  store_data[1][13], whose capture register behind clock gate _8996_ is
  clocked 52 ps after the launch.
- The clock-tap ECO's predictions are not borne out once routed: on a copy
  of T6 its four moves, predicted within 13.6 ps, left the worst port
  offset at 51.9 ps (from 53.3) and hold at -15.5 ps. It now discards such a
  result. On T7 nothing was over its aim, so no release result rests on it.
- The top has 1,774 hold cells (T6: 1,942), 749 of them on scan hops and
  494 on paths into the partitions (runs/reports/hold_cells_t7.txt).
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
- Known weaknesses carried over: in release 1.0, a record without beats
  directly ahead of an end record holds it until rst_n (Bracken-TLC
  interface, section 6.3), which release 1.1 removes; clock_leaf_fix.tcl's
  moves behind one gate can undo each other.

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
| `make signoff` | release 1.2 (RELEASE=1.2, the default): every level from a clean checkout to GDS at FLOW_CORES = 8, release 1.0's and 1.1's tops as the ECOs' starts (built, not judged), the release 1.2 tops of both revisions, the project's checks on them, and `signoff run --release` on the slice, the decoder and both release 1.2 tops; `make RELEASE=1.1 signoff` runs release 1.1's steps, and `make RELEASE=1.0 signoff` release 1.0's, described next |
| `make RELEASE=1.0 signoff` | every level from a clean checkout to GDS at FLOW_CORES = 8, ECOs and Revision B included, and `signoff run --release` on each (the release bars; its record check compares each level's main figures with runs/signoff.csv), in two phases (phase 1: the partitions' flows, each partition judged beside the top's flow; phase 2: the top judged beside Revision B's ECO, then Revision B judged, with the project's checks, the views and the pictures alongside); each step's wall time goes to build/signoff/stage_times.txt and each run's output to build/signoff/LEVEL.log (outside CI, hours) |
| `make signoff-record` | the same flows and sign-off runs with `signoff run --record` instead, without the project's checks: rewrites the levels' rows of runs/signoff.csv, for a change meant to move the figures; commit that file, then run `make signoff` |
| `make flow-top-revb` | Revision B: the ECO on Revision A's routed top, its final report and GDS |
| `make release-1-1-src` | the release 1.1 copy: rtl, tb, model, tests and doc with eco/release_1_1/lost_record.patch applied, in build/release_1_1/src |
| `make flow-top-1-1` | release 1.1's Revision A top: the patched RTL synthesized, and the functional ECO on release 1.0's routed top (variant base_1_1) |
| `make flow-top-revb-1-1` | release 1.1's Revision B: Revision B's ECO on the patched Revision A top (variant revb_1_1) |
| `make release-1-1-test` | the patched model's tests, case check, top_units bench, and the top's bench runs with run `lost` on the patched design (in CI) |
| `make release-1-1-formal` | the proof of the patched ingest's record wait by k-induction, and its control on a copy without the offered term (in CI) |
| `make release-1-1-lost-on-1-0` | run `lost` case by case on release 1.0's RTL, where the drop cases must fail, and on the patched RTL (in CI) |
| `make release-1-2-src` | the release 1.2 copy: release 1.1's copy with eco/release_1_2/release_1_2.patch applied, in build/release_1_2/src |
| `make flow-top-1-2` | release 1.2's Revision A top: the patched RTL synthesized, and the functional ECO on release 1.1's routed top (variant base_1_2) |
| `make flow-top-revb-1-2` | release 1.2's Revision B: Revision B's ECO on release 1.2's Revision A top (variant revb_1_2) |
| `make release-1-2-test` | release 1.2's model tests, case check, top_units bench, and the top's bench runs with run `faults` (in CI) |
| `make release-1-2-faults-on-1-1` | run `faults` part by part on release 1.1's RTL, where every part must fail, and on release 1.2's (in CI) |
| `make release-1-2-formal` | the proof of release 1.2's record and sector waits and of the beats between tracks, with its control (in CI) |
| `make signoff-checks-1-2-a`, `make signoff-checks-1-2-b` | the project's checks of both release 1.2 tops, with views (build/handoff_1_2) and pictures |
| `make signoff-checks-1-1-a`, `make signoff-checks-1-1-b` | layout targets, scan shift, reset X and flat timing of the patched Revision A top; layout targets, flat timing and scan shift of the patched Revision B, views (build/handoff_1_1) and pictures, with the ECO's picture |
| `make flow-flat` | flat timing of the routed hierarchy, both modes, SS and FF (`make flow-flat-revb` for Revision B) |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain; four-state reset simulation |
| `make flow-targets` | utilization, channels, SLVT share and chain lengths of the latest databases |
| `make views` | hand-off views of every level and revision, with a manifest (build/handoff) |
| `make pictures` | routed pictures of every level (build/pictures) |
| `make revb-limits` | writes Revision B's limits from the locked top limits (`make revb-limits-check` in CI) |

`make ci` (.ci/run with an empty HOME) passed as a rehearsal on a clean
checkout of commit 625fbca in 3,455 s, at the lowest priority beside two
sign-off runs of the release 1.2 tops. It runs release 1.2's tests, case
check, bench runs (run `faults` with its 16 cases), run `faults` on both
releases' RTL and the proof, beside release 1.1's. The commits after 625fbca
change runs/, this README and a comment in eco/release_1_1/mode_timing.tcl,
which only the ECO scripts read, none of them a step of `make ci`.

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
| eco/ | Revision B constraints; release 1.1 and 1.2 patches, ECO synthesis, ECO scripts and proofs |
| formal/ | proofs for the surviving mutants |
| flow/ | ORFS configuration, Tcl hooks and ECO scripts |
| scripts/ | own checks (floorplan, targets, scan shift, reset X, flat timing, channel mouths) and layout picture |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, review, constraints, scan |
| runs/ | run table, run records, pictures and report excerpts |
