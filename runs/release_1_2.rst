.. ---------------------------------------------------------------------------
.. release_1_2.rst  Runs T17 and B10: release 1.2 by ECO on release 1.1
.. ---------------------------------------------------------------------------

====================================================
Runs T17 and B10: release 1.2 by ECO on release 1.1
====================================================

1. Faults
=========

Release 1.1 shows three faults at its ports, and one claim of its sign-off
was not met:

=================================  ==============================================  =============================
Fault                              Cause in release 1.1                            Seen as
=================================  ==============================================  =============================
sector cut short                   in_sector clears only after ceil(L/4) taken     the track holds until rst_n,
                                   beats, the end record waits for !in_sector,     STATUS 0x0027
                                   and the wait counts only outside a sector
late beat after a track            sector-in is closed while idle, so a beat       the next track's first sector
                                   offered during the pass waits and is framed     is lost, its record 0x10022
                                   against the next track's queue
APPLIED behind a write             ring_applied reads dirty, which is set a        STATUS 0x0003 (0x0007 in a
                                   cycle after config_write                        track) directly behind a write
scan_en untimed                    every sign-off SDC held scan_en by case         no path from scan_en in any
                                   analysis, in both modes                         mode
=================================  ==============================================  =============================

2. Mends
========

The RTL change is confined to the top (eco/release_1_2/release_1_2.patch,
applied to release 1.1's copy):

- The record wait also times a taken sector's next beat. In the N-th counted
  cycle the sector is closed, with the protocol error flag, and the record
  behind it starts its own wait.
- Sector-in is open while the track is idle (except during a configuration
  load). The beat buffer discards into an invalid head register every beat
  in the block while idle and every beat accepted up to and including the
  edge that takes the next track's first record (registers pin_stale and
  stale_count), so the framing check never sees them.
- ring_applied also reads config_write.
- The shift mode of every level has no case analysis on scan_en, which is
  then timed at 50% of 10 ns; at the top it is also timed against ring_clk,
  which clocks chain 47 and four clock gates. The functional mode holds it
  at 0.

3. Tests
========

Run `faults` of the top-level bench has three parts, each with model-made
cases. `make release-1-2-faults-on-1-1` runs each part alone on both RTLs.
On release 1.1's RTL every part fails, as below; on release 1.2's every part
passes.

::

  cut       fail     fail/stall  watchdog: no transfer for 40000 cycles in fault_cut_ingest, pass 0 has not
                                 ended after its end record (... si_ready 1 ...)
  late      fail     fail/check  record 0x10022 offered while 7 corrections of pass 1 have not left
  applied   fail     fail/check  fault_applied_idle_sector_len: STATUS directly behind the write reads 0x03,
                                 expected 0x02

Run alone, each of the 14 cases fails on release 1.1. Two checks of the
unit bench top_units_tb required sector-in to stay closed while idle, which
the interface no longer says; they now require it open. The top-level
bench's check "beat accepted after the end record" allows a held beat to be
taken when sector-in rises before the next track's first record. Every
other run of the bench passes on release 1.2 unchanged, and the bench
figures are unchanged (820 cycles per sector, 136 x 4 per interleave).

`make release-1-2-formal` proves on release 1.2's ingest, with its status
queue and beat buffer, every input free and RECORD_WAIT symbolic, by
k-induction: a record is dropped and a sector closed in exactly the N-th
counted cycle of its wait, the close sets the protocol flag alone and pops
nothing, and a beat between tracks never becomes a valid head beat, so it
reaches no framing check, flag or pop, while every other beat reaches the
head in order. The control (a copy whose close sets no flag) is refused at
step 267. It takes about a minute.

Two cases were added later (92c4e92). fault_cut_edge offers a sector's
next beat at edge t + N + 1 after its previous beat (taken, the track ends
with no flag) and, in a second track, at t + N + 2 (the sector is closed,
its last four beats are dropped, and the protocol and sequence flags are
set). fault_late_retry offers a lost record's first beat at t + N + 1 and
t + N + 2 in the retry phase. Each was run on copies of release 1.2's
ingest with one line changed, built as faults_on_1_1.sh builds the bench
(the copies are not kept in the tree):

=====================================  ================  ========================================
Copy of bracken_ingest.v               New case          First error line
=====================================  ================  ========================================
sector close one counted cycle early   fault_cut_edge    record 0x10086 offered while 46
                                       fails             corrections of pass 0 have not left
sector close one counted cycle late    fault_cut_edge    correction pos 10 interleave 9 value
                                       fails             0x243 in pass 1 is not expected
record drop one counted cycle early    fault_late_retry  record 0x1000a offered while 4
                                       fails             corrections of pass 1 have not left
record drop one counted cycle late     fault_late_retry  record 0x10008 offered while 3
                                       fails             corrections of pass 1 have not left
=====================================  ================  ========================================

Every older case of run `faults` passed on all four copies. On release 1.2's
ingest the whole run passes (67,315 cycles), and `make
release-1-2-faults-on-1-1` still fails every part on release 1.1's RTL.

4. RTL forms tried
==================

The first form dropped beats between tracks at the ingest's head with a
count of the beats accepted while idle. The proof, with every input free,
found a beat of the previous track that a slice hold kept in the block
through the pass: the count then dropped it in place of the later beat,
which reached the next track's framing check. The count was made to follow
every beat in the block while idle. The ECO runs of the forms are listed
below (T15a to T15d stopped on the share or in the script, and T15e in
sign-off):

=====  =========================================  =========  ============================  ===================
Run    Form                                       Share      Setup through new cells       End
=====  =========================================  =========  ============================  ===================
T15a   every beat while idle, counted at the      4.39%      -244.1 ps (estimate)          EST-0104 at hold
       ingest's head, from si_valid and the take
T15b   the same, the head dropped whenever idle   4.87%      -276.6 ps (estimate)          EST-0104 at hold
T15c   the same, from registers only              5.07%      --                            stopped, over 5%
T15d   discarded in the beat buffer               0.60%      +110.1 ps (estimate)          EST-0104 at hold
T15e   the same, hold step mended                 0.61%      +110.1 ps (estimate)          equiv refused
T15    the same, cones copied to the registers    1.27%      +92.8 ps (estimate)           routed, 0 DRC
=====  =========================================  =========  ============================  ===================

Gating the framing check changes the next state of every register behind a
taken sector (249 registers), and the script copies their cones. In the
beat buffer the change reaches only its head register, so the ECO changes
22 registers and adds 3. The script stopped three times in its hold step:
insert_buffer refuses to start while a swapped cell's parasitics are marked
invalid (EST-0104). It now makes its parasitic estimate and splice again
before it adds delay cells.

T15e routed with 0 violations, but its sign-off with `--record` failed equiv
(and gatesim on run `faults`, whose cut sector never closed):

::

  FAIL  equiv        5 of 6 items passed
        fail registers: 10 of 1791 registers' next states differ from the synthesised
        netlist: u_ingest.wait_count[10], u_ingest.wait_count[11], ... and 5 more

The script copies a changed register's cone from the patched netlist down to
nets whose signature the database already has. A database net of the old
wait count matched a new one on every word, although the two differ only
when the ten low bits of the count are 1 inside a sector with the block
empty, a case that random words almost never reach; the script's own check
passed on the same kind of words. The script now copies the cones gate by
gate down to registers, ports and partition pins (fresh_cones), which costs
104 more cells. Its check remains a simulation, and equiv is the proof.
The same sign-off found the crossings of the reset, the configuration
handshake and the snapshots unlisted in mode shift, which now times scan_en
and so sees them; they are listed for both modes.

5. Run T15
==========

T14 is release 1.1's top, rebuilt by `make flow-top-1-1` from T13, which is
release 1.0's top rebuilt; both from this record's build folder. T15 is
`make flow-top-1-2` on T14 (runs/reports/eco_release_1_2_t15.txt). The
figures below are from the script's report.

=====================================  ==========
Figure                                 T15
=====================================  ==========
registers changed / new / removed      22 / 3 / 0
cells added                            197
cells removed                          88
cells moved                            0
cells resized                          0
nets rerouted                          332
router violations                      0
added or moved, of 15,551 placed       1.27% (goal 5%, aim 2%)
ECO script                             1,301 s
=====================================  ==========

Sign-off of T15 with `--record` passed equiv, gatesim, crossings and
timing (setup +16.3 ps at SS on an output, hold +2.7 ps at FF;
runs/reports/slack_t14_t15.txt), and failed two checks:

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 5 pins over; worst eco_1_2_cell_106/B 0.3359 ns (at most 0.32),
        eco_1_2_cell_48/A 0.3353 ns (at most 0.32)
  FAIL  levels       0 of 2 items passed
        fail bracken_slice: no run of its own has judged this GDS

The five pins hang on one net that a copied INVx1 in RVT drives. The
project's routed slew and load repair (flow/scripts/eco_repair_design.tcl,
as the top's own flow runs it) swapped that inverter to LVT, in its
footprint and with no routing, which cleared all five. `make flow-top-1-2`
now runs that repair after the ECO. T16 is T15 with the repair, run by hand
in a copy of the variant at 4 threads. The partitions' runs R16 and R17 had
written their reports outside build/signoff, where levels looks; they were
run again there with `--record` (same figures).

Sign-off of T16 with `--record` gave:

::

  SIGNOFF FAIL bracken_top_1_2 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

As for B9 below, its run started (23:38) before R16 and R17 had written their
verdicts into build/signoff. Its figures: setup +16.3 ps at SS and hold +2.7
ps at FF (+12.7 ps at SS), 197 cells added, 88 removed and 0 moved against
T14 (1.26% of 15,655 placed cells by sign-off's count), mutants
93.3% and 95.0% (control). The worst setup path is an output's (rh_valid),
2.9 ps under T14's (runs/reports/slack_t14_t15.txt, on T15). Its launch
path is T14's cell for cell, and so is the route of net14963 on it, but
the ECO's new net16255, the input of the copied inverter eco_1_2_cell_49,
runs beside that net and couples 2.96 fF to it. The net's load rises from
11.85 to 13.34 fF, which slows wire14964 and place11886 by 4.1 ps, while
the required time gains 1.2 ps from the port budgets' reference
(runs/reports/rh_valid_t14_t16.txt). The loss was not recovered. The
project's checks passed on T15, before the one-cell repair: layout targets,
scan shift through every chain, reset X on release 1.2's RTL and flat
timing. They were run again on T17 (section 9).

6. Revision B, run B8
=====================

B8 is Revision B's ECO on T15 (`make flow-top-revb-1-2`): it moved the
correction-out pins and swapped 12 cells faster for the Revision B budgets,
with 0 cells added or moved. Its sign-off met the same five slew misses
(stopped before its end). B9 is B8 with the same repair, the same inverter
swapped to LVT; a clean build instead runs Revision B's ECO on T16.

Sign-off of B9 with `--record` (signoff/bracken_top_revb_1_2.toml) passed
every check but one:

::

  SIGNOFF FAIL bracken_top_revb_1_2 (not signed off): 29 passed; failed: levels
  FAIL  levels       0 of 2 items passed
        fail bracken_slice: no run of its own has judged this GDS

Its run started at 23:30, while R16 and R17 were being run again into
build/signoff (they ended at 23:57 and 23:50 with SIGNOFF PASS), and sign-off
works on a copy of the build folder taken at its start. A run of levels
alone at 00:39 passed (2 of 2 items), and one for T16 at 00:55. Neither full
run was repeated. Its
figures: setup +16.3 ps at SS and hold +2.8 ps at FF (+12.5 ps at SS) at
the Revision B budgets, 0 cells added or moved, 11 hold cells removed and 12
cells changed in Vt against T16's start, mutants 93.3% and 95.0% (control).
The project's checks passed on B8, before the one-cell repair: layout
targets, flat timing (setup +16.3 ps, hold +2.8 ps), scan shift through
every chain, the hand-off views (build/handoff_1_2) and the pictures. They
were run again on B10 (section 9).

7. Scan enable
==============

With the case analysis gone from the shift files, sign-off times every path
from scan_en to a scan flop's SE pin and to a clock gate's test enable in
the shift mode (runs R16, R17 and T14 with `--only timing`, from the timing
tables):

==============================  ==========  ==========  ==========  ==========
Level, scan_en endpoints        Setup, SS   Hold, SS    Setup, FF   Hold, FF
==============================  ==========  ==========  ==========  ==========
slice, 3,825                    +2,662 ps   +71.5 ps    +3,492 ps   +10.8 ps
decoder, 7,142                  +2,201 ps   +123.5 ps   +3,331 ps   +48.5 ps
top, its own 1,813              +2,728 ps   +150.6 ps   +3,716 ps   +37.6 ps
top, ring_clk pins              +3,283 ps   +484 ps     --          +263 ps
==============================  ==========  ==========  ==========  ==========

Every scan flop is now a register on a port path in the shift mode. Their
clock arrivals lie within 55 ps (slice), 35 ps (decoder) and 52 ps (top) of
the mean, against 500 ps. The partitions' timing views carry no setup arc
on scan_en, since the flow cuts its setup, so the top's sign-off checks only
the hold of scan_en into the partitions (worst +299 ps at FF). Its setup
there rests on each partition's own sign-off at its pins and on flat timing,
which gives +611.8 ps at SS into the decoder and does not fail on a negative
slack.

The slice and the decoder were signed off again with `--record` (R16,
R17): SIGNOFF PASS. Their main figures are unchanged apart from the timed
endpoints (slice 18,372 to 22,197, decoder 28,446 to 35,588) and one
exception fewer each.

8. Rebuild by make, T17 and B10
===============================

The build folder of this record was kept for a later session, and the
release 1.2 tops were built again there by `make flow-top-1-2` and `make
flow-top-revb-1-2` (RELEASE_1_2_ONLY = 1) at FLOW_CORES = 8, from T14 and
the partitions R16 and R17 as before. T16's database was no longer there:
a dry run (`make -n flow-top-1-2`) had run that target's recipe, which calls
make and so runs under -n, and it emptied the variant before it was moved
aside. T15 and B9 were kept.

T17 is the ECO and the routed slew repair in one make target. It equals T15
but for the repair's one swap, and B10, Revision B's ECO on T17, equals B9
(eco/release_1_2/compare_routes.py, on the DEF and netlist of each run):

::

  # T15 against T17
  components      T15   152354  T17   152354  equal   152353
    T15: - eco_1_2_cell_49 INVx1_ASAP7_75t_R + PLACED ( 194130 152820 ) N ;
    T17: - eco_1_2_cell_49 INVx1_ASAP7_75t_L + PLACED ( 194130 152820 ) N ;
  nets with equal connections    17241, routed equally    17241, routed differently        0
  # B9 against B10
  components      B9   152365  B10   152365  equal   152365
  nets with equal connections    17230, routed equally    17230, routed differently        0
  netlist sha256  B9 76f0ed577b006b57  B10 76f0ed577b006b57  equal; as sorted lines equal

The ECO script therefore repeats its placement and routing exactly, unlike
release 1.1's (record release_1_1, section 3). The patched synthesis
netlist is not byte-equal between T15 and T17: 14 lines name other copies
of the reset pipe's merged registers (slice_stage1 bits). Its routed result
is the same, and sign-off's equiv passed on both. The ECO picture of T17 is
byte-equal to T15's (runs/pictures/bracken_top_eco_1_2_t15.png).

The partitions were judged again with `--release` on R16's and R17's
databases (SIGNOFF PASS each, record check passed; 2,428 s and 1,854 s).
An earlier attempt through `make signoff-run-bracken_slice` and its decoder
twin ran ORFS's finish, which found the stages out of date in this checkout
and started the partitions' flows again from synthesis. It was stopped in
global placement. The routed databases, GDS and views were untouched. The
new synthesis netlists equal R16's and R17's byte for byte once the
checkout's path in their source attributes is replaced, so the old bytes
were put back, and the stopped run's other stage files were moved out of the
results folders, where they had made the layout-target check refuse 6_final
as older than 2_floorplan.

T17's sign-off with `--release` passed 30 checks and failed record alone:

::

  FAIL  record       19 of 20 items passed, 0 s
        fail power_mw: 265.88, recorded as 4.7533 (within 0.0951)
  SIGNOFF FAIL bracken_top_1_2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The recorded rows of bracken_top_1_2 and bracken_top_revb_1_2 came from T16
and B9, whose copies held no partition verdict, so their power counted the
top's own 4.75 mW without the partitions' 261 mW. Both tops were therefore
judged again with `--record`, and then with `--release` against the new rows.

The sign-off runs of this section, in the order they ran, at 92c4e92 (the
tops' bench with the two new cases):

=========================  ==========  ====================================================  ========
Level, run                 Flag        Verdict                                               Time
=========================  ==========  ====================================================  ========
bracken_decoder, R17       --release   SIGNOFF PASS, 28 passed                               1,854 s
bracken_slice, R16         --release   SIGNOFF PASS, 29 passed                               2,428 s
bracken_top_1_2, T17       --release   SIGNOFF FAIL, 30 passed, failed: record (power_mw)    3,842 s
bracken_top_revb_1_2, B10  --release   SIGNOFF FAIL, 30 passed, failed: record (power_mw)    4,063 s
bracken_top_1_2, T17       --record    SIGNOFF PASS, 30 passed                               5,332 s
bracken_top_revb_1_2, B10  --record    SIGNOFF PASS, 30 passed                               5,221 s
bracken_top_1_2, T17       --release   SIGNOFF PASS, 31 passed                               3,551 s
bracken_top_revb_1_2, B10  --release   SIGNOFF PASS, 31 passed                               3,421 s
=========================  ==========  ====================================================  ========

The `--record` runs rewrote only the power row of each top in
runs/signoff.csv (c13a24c, 0d7be0d). Their figures: T17 setup +16.3 ps at SS
and hold +2.7 ps at FF, B10 +16.3 ps and +2.8 ps at the Revision B budgets,
power 265.88 mW at TT, mutants 93.3% and 95.0% (control), and the frozen
check's counts as in sections 5 and 6 (T17 197 added, 88 removed, 0 moved,
1.26% of 15,655; B10 0 added or moved, 11 removed, 12 resized). The
`--record` runs shared the machine with the CI rehearsal and took longer.
The last two runs, with the release bars, passed every check, the record
check among them. These verdicts hold for this kept folder only; release
1.2 is signed off by the release run at 65f70de (record release_1_2_run).

The project's checks ran on T17 and B10 through `make signoff-checks-1-2-a`
and `make signoff-checks-1-2-b`: scan shift through every chain of both tops,
reset X on release 1.2's RTL, flat timing of both (the same figures as on
T15 and B8, runs/reports/flat_timing_summary_release_1_2.txt), the hand-off
views (every clock-to-output arc slowest at SS and fastest at FF) and the
pictures passed. The layout targets failed at first on the stopped run's
stage files and passed on both tops once those were moved (85 items each).

9. Not run or open
==================

- T17 and B10 were built by make in the folder that rebuilt release 1.1
  (R16, R17, T13, T14). Release 1.1's ECO does not repeat its routing, so
  the release run's T20 and B11 have their cells with other routes (record
  release_1_2_run).
- At the top, scan_en's setup into the partitions is checked by flat timing
  alone (section 7).
- The bench pins the close of a cut sector and the drop of a lost record in
  the retry phase at N = 256 with an empty queue only; other settings are
  bounded (section 3). Two mutants of the close survive a bounded check to
  depth 300 and are refused by the proof's induction alone.
- The model masks a SECTOR_LEN write to 12 bits, while the interface judges
  all 16; no case writes such a value.
- The rh_valid output path keeps the 2.9 ps that the ECO's coupling took
  from it (section 5).
