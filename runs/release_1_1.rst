.. ---------------------------------------------------------------------------
.. release_1_1.rst  Release 1.1: one make signoff from a clean checkout
.. ---------------------------------------------------------------------------

=====================================================
Release 1.1: every level from one clean `make signoff`
=====================================================

1. What was run
===============

Main at c03c33c was cloned into a new folder, with build/ linked to a new,
empty folder under /var/cache and the lock beside the checkout. One `make
signoff` at FLOW_CORES = 8, with RELEASE = 1.1 (the default), then built
the partitions from synthesis to GDS with their routed ECOs, release 1.0's
top as the ECO's start, the patched Revision A top by the functional ECO,
and Revision B's ECO on the patched top. It judged the slice, the decoder
and both patched tops with `signoff run --release`, and ran the project's
checks on both patched tops. Nothing was restarted, no database was changed
outside the flow, and nothing came from an earlier build folder. The runs
are named R14 (slice), R15 (decoder), T11 (release 1.0's top, built as the
ECO's start and not judged), T12 (patched Revision A) and B7 (patched
Revision B).

The steps and their wall times, from build/signoff/stage_times.txt
(runs/reports/release_1_1_runs.txt) and the dates of the flow's logs and
databases, are listed below (UTC, 27 December).

==============================================  ========  ========  =========
Step                                            Start     End       Wall
==============================================  ========  ========  =========
slice flow to detailed route (ORFS)             06:14     07:22     68 min
slice routed ECOs, final report and GDS         07:22     07:33     11 min
decoder flow to detailed route (ORFS)           06:14     07:37     83 min
decoder routed ECOs, final report and GDS       07:37     07:44     7 min
slice sign-off (R14)                            07:33     07:59     1,525 s
decoder sign-off (R15)                          07:44     08:03     1,126 s
release 1.0's top to detailed route (T11)       07:46     08:38     52 min
T11's routed ECOs, final report and GDS         08:38     08:59     21 min
functional ECO, final report and GDS (T12)      08:59     09:29     30 min
top sign-off (T12)                              09:29     10:30     3,638 s
layout targets, scan shift, reset X             09:29     09:36     392 s
flat timing, Revision A                         09:36     09:51     918 s
Revision B ECO, final report and GDS (B7)       09:29     09:59     30 min
layout targets, flat timing, scan shift, B      09:59     10:19     1,176 s
hand-off views and pictures                     10:19     10:24     288 s
Revision B sign-off (B7)                        09:59     10:59     3,576 s
==============================================  ========  ========  =========

Phase 1, the partitions' flows and sign-off runs, release 1.0's top and the
ECO, took 3 hours 15 minutes, and phase 2 took 1 hour 30 minutes. The whole
run took 4 hours 45 minutes (06:13:57 to 10:58:59), and `make signoff`
exited with status 0. The functional ECO's own script took 1,407 s.
Beside the run, the record-wait proof of section 5 was developed (at most
three threads, until about 07:05), and a CI rehearsal of .ci/run ran at the
lowest priority from 07:29 to 07:58.

2. Verdicts
===========

Every level gave SIGNOFF PASS with the release bars, with the lock check
and the record check passed:

::

  SIGNOFF PASS bracken_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bracken_decoder: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bracken_top_1_1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS bracken_top_revb_1_1: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared each run's main figures with the rows that runs
M1 (slice, decoder) and M2 (T10, B6) wrote in runs/signoff.csv, within
sign-off's 2% (2% of the period for a slack).

3. Repeatability
================

The partitions and release 1.0's top repeat earlier runs exactly: the
routed netlists of R14, R15 and T11 have the checksums of R12, R13 and T9
(run M1), and T11's extracted parasitics differ from T9's only in their date
line.

The functional ECO does not repeat byte for byte. T12 has the same cells,
the same placements (all 152,185 components of the DEF equal) and the same
connections as T10: the two routed netlists differ only in the positions of
23 of the 308 new nets' wire declarations. The database holds those new
nets in another order, so the incremental global route built 148,978 guides against
148,993, and 554 nets were routed differently, with 0 violations in both.
The cause was found by reading eco_release_1_1.tcl and not tested: its
sweep of dead gates visits instances in `lsort -unique` order of their
handles, which are memory addresses, so nets are destroyed, and their
slots reused, in an order that changes from run to run. The figures moved
as follows.

The sign-off figures of the release run are listed below beside the
recorded ones (SS setup, FF hold).

================================  ==========  ==========  ==========  ==========
Figure                            T10 (M2)    T12         B6 (M2)     B7
================================  ==========  ==========  ==========  ==========
Setup WNS, func, SS               +20.2 ps    +20.3 ps    +18.1 ps    +17.4 ps
Hold WNS, FF                      +2.5 ps     +2.5 ps     +2.5 ps     +2.5 ps
Cell area, um2                    2,073.6     2,073.6     2,072.4     2,072.4
Wire length, um                   259,574     259,566     263,458     263,454
Power (TT)                        265.87 mW   265.87 mW   265.87 mW   265.87 mW
Cells added or moved              1.98%       1.98%       0%          0%
================================  ==========  ==========  ==========  ==========

The partitions' figures equal R12's and R13's (slice setup +16.9 ps, hold
+9.7 ps; decoder +4.2 ps and +9.4 ps). B7's setup margin is 0.7 ps under
B6's and 1.3 ps under release 1.0's +18.7 ps (B4). In flat timing its
worst path is the sector-in input si_data[6] into
u_ingest.u_beat_buffer.pin_data[6], whose data path is the same cell for
cell and picosecond for picosecond as in B6. The input delay counts from
the port budget's reference, the clock arrival that sign-off's
at_mean_arrival takes at the port registers: 662.2 ps in B7 against 661.4
ps in B6, so the data arrives 0.8 ps later
(runs/reports/revb_worst_path_b6_b7.txt). Sixteen clock nets are among the
554 that were routed differently, clknet_leaf_69_clk_regs, which clocks
B7's reference register, among them. The output paths gain the same 0.8 ps
(rh_valid, +18.9 ps against +18.1 ps). Together with B6's own 0.6 ps
(the new port register u_ingest.offered, record eco_release_1_1, section 5),
this is the whole loss against release 1.0; it was not recovered.

4. Project checks
=================

Every check of the run passed: the layout targets on both patched tops (no
loose flop, the top's own clk chains 44 to 46 at 546, 566 and 557 flops),
the scan shift through every chain of both tops, the reset X check on the
patched RTL, and flat timing of both revisions
(runs/reports/flat_timing_summary_release_1_1.txt).

==========  ==========  ==========  ==========  ==========
Corner      Setup, A    Hold, A     Setup, B    Hold, B
==========  ==========  ==========  ==========  ==========
func, SS    +20.3 ps    +14.7 ps    +17.4 ps    +14.9 ps
func, FF    +218.6 ps   +2.5 ps     +203.6 ps   +2.5 ps
==========  ==========  ==========  ==========  ==========

`make views-1-1` wrote the hand-off views of both patched tops, and `make
pictures-1-1` drew the routed pictures and the ECO's picture. The ECO's
picture shows the same 308 added and 61 removed cells as T10's
(runs/pictures/bracken_top_eco_1_1_t10.png).

5. Proof of the record wait
===========================

`make release-1-1-formal` (c8dc00c, in CI from then on, outside `make
signoff` and after the release commit) proves on the patched ingest, with
its status queue and beat buffer and every input free, by k-induction of
depth 4, that a record is dropped in exactly the N-th counted cycle since
the last pop, with N = 256 x (RECORD_WAIT + 1) and RECORD_WAIT left
symbolic. A counted cycle is derived from the ports, the pop bus and the
beat take as the interface defines it, and the block's wait count and each
term of its condition (header sent, no sector in progress, no accepted
beat waiting, `si_valid` low in the cycle before) are proved equal to it in
every cycle, so an offered beat, held back by `si_ready` or not, never
counts. A drop pops one record, sets the sequence flag alone and sends an
end header to every slice, and an end record at the head never counts.
While every slice pulses `st_flush_done` once for each end header it was
sent, no header, symbol or pass start goes to a slice that still owes a
flush. The proof assumes a reset in the first cycle, a working copy that
changes only while the track is idle, and SECTOR_LEN from 4 to 3,277. Its
control, on a copy without the offered term, is refused at step 261 of a
fixed stimulus. The check took 26.5 s alone. The top, the ring register's
load gating, the slices' flush behaviour, and an end header sent while the
slices' sampled hold is up (section 6) are not proved.

6. Not run or open
==================

- B7's setup margin is +17.4 ps, 1.3 ps under release 1.0's (section 3).
- The functional ECO does not repeat its routing from run to run (section
  3). Its cells, placements and connections repeat. Sorting the sweep's
  instances by name would remove the likely cause; the script was not
  changed in this release.
- A drop sends its end header to the slices while their sampled hold may be
  up, which the interface (section 10.1) does not allow. By reading
  bracken_slice_input, an end header takes no queue entry in the slice, so
  it is taken under hold; this was neither proved nor simulated at the top.
- The open items of the README's status section stand. CI runs the proof of
  section 5, which `make signoff` does not run.
