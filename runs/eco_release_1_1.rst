.. ---------------------------------------------------------------------------
.. eco_release_1_1.rst  Runs T10 and B6: the release 1.1 ECO
.. ---------------------------------------------------------------------------

=======================================
Runs T10 and B6: the release 1.1 ECO
=======================================

1. Change
=========

Release 1.1 drops a status record whose beats never come (patched
Bracken-TLC interface, section 6.3). The RTL change is confined to the top
(eco/release_1_1/lost_record.patch). It is made by ECO on release 1.0's
routed top with `make flow-top-1-1` (eco/release_1_1/eco_release_1_1.tcl),
and Revision B's ECO then runs again on the result with `make
flow-top-revb-1-1`. Both start from run M1's databases, which repeat release
1.0 (T9 is T8 again, record make_signoff_m1). T10 is the patched Revision A
top and B6 is Revision B on T10. Both were built at FLOW_CORES = 8 by `make
signoff-record` with RELEASE = 1.1, in a checkout of this record's commit
whose build folder held copies of M1's partitions and T9.

The script matches registers by name, changes only what the patched
netlist needs, and places and routes only the new cells. The changed and new
registers are listed below, grouped by name up to the bit index.

=====================================  =========  ====
Registers                              Kind       Bits
=====================================  =========  ====
u_ingest.u_status_queue.entries        changed    84
u_ingest.u_status_queue.match          changed    4
u_ingest.u_status_queue.count          changed    3
u_ingest.hold_sampled                  changed    4
u_ingest.header_kind                   changed    3
u_ingest.flags, head_sent,             changed    3
header_valid
u_ring.read_value                      changed    8
u_ring.config_write                    changed    1
u_ingest.wait_count                    new        16
u_ingest.wait_last, offered            new        2
u_ingest.drop_flushed                  new        4
u_config.cf_record_wait                new        8
u_config.snapshot_record_wait          new        8
u_ring.record_wait                     new        8
=====================================  =========  ====

The status queue's entries, count and match change because a drop pops the
head like a taken record. The 46 new registers have no clock gate and are
stitched into scan chains 45 to 47 (ring_clk registers into chain 47).

2. First attempt, T10a
======================

The script at e9557ee made T10a from T9 (report
runs/reports/eco_release_1_1_t9.txt). Its full sign-off with `--record`
gave SIGNOFF FAIL with five checks failed:

======================  ============================================================
Check                   Finding
======================  ============================================================
equiv                   u_ingest.u_status_queue.match[2]: next state differs from
                        the patched synthesis
rtl                     the same register, and u_ingest.u_beat_buffer.si_ready and
                        u_ingest.u_status_queue.ready_planned left without partner
electrical              111 pins over the 320 ps slew limit at SS, worst 533.6 ps,
                        and one new gate at 50.5 fF against 23.0 fF
power, ir               the workload run was not found (see below)
======================  ============================================================

The script matches nets of the two netlists by signatures from random
words. On words with each bit at 1/2, a compare of two wide fields is
almost never true, so a patched net behind such a compare looked equal to a
database net that differs from it only there. The script's own check then
passed on the same words that had chosen the patch. Giving the selection
biased words (a second trial, netlist only) made it worse: 69 registers
differed at sign-off, while the check still passed.

The slew misses came from the substitutions. Where the database carried a
signal in a buffer tree, every copy took the new function, and the loads of
the whole tree moved onto one copied gate of synthesis's drive.

The power check names the workload run, and the patched design's bench
runs carry a `+cases=` argument, so the run is called
`test=workload,cases=cases`. The ir check reads the power check's activity
and failed with it.

3. Fixes
========

- Every check of the edited netlist draws new words, up to eight times, a
  quarter of them with each bit at 1/16 and a quarter at 15/16. The patch
  is still chosen on even words.
- A register or end that a check finds differing takes its patched input
  again, from a cone whose nets are matched on the words that found the
  difference. The check and repair repeat up to three times before the
  script stops.
- Only the root of a buffer tree takes a substituted function. A root with
  more than four loads is driven through a buffer (BUFx4f, or BUFx8 above
  sixteen loads).
- The workload run is named in each top configuration, and no longer in
  bracken_top.common.toml.

The script's check is still a simulation. Sign-off's equiv and rtl are the
proof.

4. Run T10
==========

The ECO step took 1,531 s. Its check found match[2] differing on its second
draw, and one repair round settled it. The next two checks passed with
eight draws each. The cell counts below come from the script's report
(runs/reports/eco_release_1_1_t10.txt). eco_picture.py gives the same counts
from the two databases.

=====================================  ==========
Figure                                 T10
=====================================  ==========
registers changed / new / removed      110 / 46 / 0
cells added                            308 (2 of them hold delay cells)
cells removed                          61
cells moved                            0
cells of the database resized          0
nets rerouted                          532
router violations                      0
added or moved, of 15,304 placed       2.01% (goal 5%, aim 2%)
=====================================  ==========

The share is 0.01 point over the 2% aim: the repair round added 33 cells for
match[2]. The goal of 5% is sign-off's (eco_changed_cells_pct, section 5).

.. image:: pictures/bracken_top_eco_1_1_t10.png

The picture shows the whole die with the changed cells, and a window of
51 x 26 um that holds 324 of the 369 added and removed cells, beside the
ingest logic between the decoder and slice 3.

Sign-off of T10 with `--record` (signoff/bracken_top_1_1.toml) gave
SIGNOFF PASS, with its rows written to runs/signoff.csv. Its frozen check
found ports, pins, pin order, outline and clock tree unchanged against T9,
with the 46 new registers' clock pins excepted. Its own ECO figures are 308
cells added, 61 removed, 0 resized, 0 moved and 829 nets rerouted; it
counts rerouted nets on the routed wires, the script on the nets it sends
to the router. The share goal reads 1.98% of the 15,546 placed cells after
the ECO. equiv and rtl passed; one compare point of rtl
(u_ingest.head_kind[2]) rests on random cycles, as in T9.

The table gives the sign-off slack of T9 (run M1) and T10 in each mode and
corner (runs/reports/slack_t9_t10.txt, written by
eco/release_1_1/slack_compare.py).

======  ======  =============  ========  ========  =========
Mode    Corner  Check          T9, ps    T10, ps   Change
======  ======  =============  ========  ========  =========
func    SS      setup          46.8      44.3      -2.5
func    SS      output setup   17.4      20.2      +2.8
func    SS      hold           15.6      15.7      +0.1
func    TT      setup          174.2     174.0     -0.2
func    TT      hold           10.2      8.8       -1.4
func    FF      setup          240.7     240.1     -0.7
func    FF      hold           2.0       2.5       +0.5
shift   SS      setup          4,482.3   4,480.1   -2.2
shift   SS      hold           15.6      15.7      +0.1
shift   FF      hold           2.0       2.5       +0.5
======  ======  =============  ========  ========  =========

The top's margins are sign-off's worst over all checks: setup +20.2 ps
(release 1.0: +17.4 ps) and hold +2.5 ps at FF (+2.0 ps). Flat timing of
T10 with the partitions' netlists (`make flow-flat-1-1`) gave setup +20.2 ps
at SS and hold +2.5 ps at FF in mode func. The other figures of T10 are
listed below.

===============================  ===========================================
Figure                           T10
===============================  ===========================================
power at TT, workload            265.9 mW (T9: 265.8 mW)
static drop                      1.67%
clock-pin slew at TT             38.9 ps, worst on u_ingest.wait_count[9]
port-register skew, worst        28.7 ps at SS (limit 47.05 ps)
coverage, lines and branches     100% and 100%
mutants, all and control         93.3% and 90.0%
scan chains                      48, 119 to 585 flops; the new flops in
                                 chains 45 to 47 (`make scan-shift-1-1`
                                 passed on every chain)
reset X                          passed on the patched RTL
layout targets                   passed (`make flow-targets-1-1`)
===============================  ===========================================

The wall times of run M2 are below (build/signoff/stage_times.txt).

==========================================  ==========  =========
Step                                        Ended       Wall
==========================================  ==========  =========
slice and decoder sign-off, `--record`      02:33       1,444 s
ECO (synthesis, script, report, GDS)        02:43       about 32 min
T10 sign-off, `--record`                    03:47       about 64 min
checks of T10                               03:04       1,166 s
==========================================  ==========  =========

5. Revision B, run B6
=====================

Revision B's ECO (eco_revision_b.tcl, unchanged) ran again on T10 in run
M2 (`make flow-top-revb-1-1`, 31 min): the 66 correction-out pins moved
60 um east, 12 hold cells removed and 11 cells changed in Vt, 231 nets
rerouted, 0 router violations. Its sign-off with `--record`
(signoff/bracken_top_revb_1_1.toml, at the Revision B budgets) gave SIGNOFF
PASS. Its frozen check against T10 found ports, logic, clock tree, pin order
and outline unchanged, and its share goal reads 0 cells added or moved.

The table compares B6 with B5, Revision B on the unpatched top (run M1).

==============================  ===========  ===========
Figure                          B5           B6
==============================  ===========  ===========
setup, worst, SS                +18.7 ps     +18.1 ps
hold, worst, FF                 +2.5 ps      +2.5 ps
hold cells removed              11           12
cells changed in Vt             13           11
power at TT                     265.8 mW     265.9 mW
flat setup / hold, func         +18.7 / +2.5 +18.1 / +2.5
==============================  ===========  ===========

The setup margin of B6 is 0.6 ps under B5's. Both worst paths are release
1.0 logic that the ECO did not touch: rh_valid out (+18.1 ps, B5 +18.7 ps)
and si_data[6] into the beat buffer (+18.2 ps, B5 +18.9 ps). Their data
arrival times are the same as in B5 to 0.1 ps, and only the required times
moved. Sign-off measures port budgets from the mean clock arrival at the
port registers, and the new register u_ingest.offered samples si_valid, so
it joined them (172 to 173 registers). The mean at SS moved from 622.5 ps
to 623.3 ps, and with it the reference of every port path. The loss is
therefore a shift of the budget's reference, not a slower path; it was not
recovered.

The project's checks passed on B6 (`make signoff-checks-1-1-b`): layout
targets, flat timing, scan shift through every chain, views of both
revisions (build/handoff_1_1) and the pictures.

6. make signoff on the built databases, run M3
==============================================

`make signoff` at 10266dc (RELEASE=1.1, FLOW_CORES = 8) ran in the same
checkout after M2, with every flow step found up to date. It judged the
slice, the decoder, T10 and B6 with `--release`, each with SIGNOFF PASS and
the record check passed against the rows of M2, and ran the checks of both
patched tops, all with exit status 0. It took 5,076 s
(runs/reports/make_signoff_m2_m3_runs.txt). It is not the release run,
which must start from a clean checkout and build every level.

7. Not run, and weaknesses
==========================

- The script's check is random simulation. It missed match[2] in one draw
  of two; sign-off's equiv proved the result.
- The two hold delay cells are HB1xp67, a cell of the *xp* pattern that
  DONT_USE_CELLS keeps out of synthesis and repair. Release 1.0's top
  already holds 1,316 cells of the same pattern (HB4xp67), placed by the
  flow's hold repair.
- u_ingest.offered samples si_valid, so it joins the port registers: the
  port-register skew check passed (28.7 ps at SS), and the mean arrival
  that the port budgets count from moved by 0.7 ps (section 5).
- The window picture and counts rest on eco_picture.py, which compares
  instance names; a cell renamed in place would count as removed and added.
- The slice's and decoder's views, and their sign-off runs in M2, are
  release 1.0's databases judged again; they were not rebuilt.
- The script's routing does not repeat from run to run: the release run's
  T12 and B7 have T10's and B6's cells, placements and connections, with
  554 and 580 nets routed differently (record release_1_1, section 3).
