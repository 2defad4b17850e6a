.. ---------------------------------------------------------------------------
.. release_1_2_run.rst  Release 1.2: one make signoff from a clean checkout
.. ---------------------------------------------------------------------------

=====================================================
Release 1.2: every level from one clean `make signoff`
=====================================================

1. What was run
===============

Main at 65f70de was cloned into a new folder, with build/ linked to a new,
empty folder under /var/cache and the lock beside the checkout. One `make
signoff` at FLOW_CORES = 8, with RELEASE = 1.2 (the default), built the
partitions from synthesis to GDS with their routed ECOs, release 1.0's top
and release 1.1's top by its functional ECO as the starts, release 1.2's
Revision A top by its functional ECO and the routed slew repair, and
Revision B's ECO on it. It judged the slice, the decoder and both release
1.2 tops with `signoff run --release`, and ran the project's checks on both
release 1.2 tops. Nothing was restarted, no database was changed outside
the flow, and nothing came from an earlier build folder. The runs are named
R18 (slice), R19 (decoder), T18 (release 1.0's top), T19 (release 1.1's
top; T18 and T19 are built as starts and not judged), T20 (release 1.2,
Revision A) and B11 (release 1.2, Revision B).

The steps' wall times are in build/signoff/stage_times.txt
(runs/reports/release_1_2_runs.txt). The run started at 07:47:06 UTC on
28 December. The partitions' sign-off runs ended at 10:13 (slice, 2,310 s)
and 10:17 (decoder, 1,790 s); the flow of Revision A, T18 to T20, ended at
13:13; Revision B's ECO at 13:52; T20's sign-off at 14:25 (4,368 s);
and B11's sign-off at 14:54 (3,743 s), when `make signoff` ended with
status 0. The whole run took 7 hours 8 minutes.

2. Verdicts
===========

::

  SIGNOFF PASS bracken_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bracken_decoder: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bracken_top_1_2: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS bracken_top_revb_1_2: 31 passed; not applicable: antenna, rebuilt, faults

Each run passed the lock check, and the record check compared its main
figures with the rows of runs/signoff.csv (R16, R17, T17, B10) within
sign-off's 2% (2% of the period for a slack).

3. Repeatability
================

R18 and R19 repeat R16 and R17: the routed netlists and DEF files have the
same checksums, and the sign-off figures are equal (slice setup +16.9 ps,
hold +9.7 ps; decoder +4.2 ps and +9.4 ps). T18's routed netlist has T13's
checksum.

Release 1.1's ECO does not repeat its routing, as in its release run
(record release_1_1, section 3): T19 has every component and connection of
T14, and 528 of 17,132 nets, 13 of them clock nets, are routed differently
(runs/reports/compare_t14_t19.txt). Release 1.2's ECO on T19 then gave
the same cells and placements as T17 (all 152,354 components equal) and
the same connections, with 734 of 17,241 nets routed differently, 18 of
them clock nets (runs/reports/compare_t17_t20.txt). Revision B's ECO on T20
gave B10's components but for one, hold cell hold16703 swapped to LVT where
B10 kept it in RVT, with 745 of 17,230 nets routed differently, 20 of them
clock nets (runs/reports/compare_b10_b11.txt).

================================  ==========  ==========  ==========  ==========
Figure, sign-off                  T17         T20         B10         B11
================================  ==========  ==========  ==========  ==========
Setup WNS, func, SS               +16.3 ps    +14.9 ps    +16.3 ps    +16.1 ps
Hold WNS, FF                      +2.7 ps     +2.7 ps     +2.8 ps     +2.8 ps
Hold WNS, SS                      +12.7 ps    +14.5 ps    +12.5 ps    +14.3 ps
Cell area, um2                    2,085.2     2,085.2     2,084.0     2,084.0
Wire length, um                   261,920     261,890     265,800     265,780
Power (TT, an estimate)           265.88 mW   265.88 mW   265.88 mW   265.88 mW
ECO share, top                    1.26%       1.26%       0%          0%
================================  ==========  ==========  ==========  ==========

T20's setup margin is 1.4 ps under T17's and B11's 0.2 ps under B10's,
with the routes that differ; the paths were not traced.

4. Project checks
=================

Every project check of the run passed (build/signoff/checks_1_2_a.rc and
checks_1_2_b.rc read 0): the layout targets on both tops, the scan shift
through every chain of both tops, the reset X check on release 1.2's RTL,
flat timing of both revisions in both modes
(runs/reports/flat_timing_summary_release_1_2_run.txt), the hand-off views
and the pictures.

==========  ==========  ==========  ==========  ==========
Corner      Setup, A    Hold, A     Setup, B    Hold, B
==========  ==========  ==========  ==========  ==========
func, SS    +14.9 ps    +14.5 ps    +14.9 ps    +14.3 ps
func, FF    +215.2 ps   +2.7 ps     +202.4 ps   +2.8 ps
shift, SS   +611.2 ps   +14.5 ps    +610.6 ps   +14.3 ps
==========  ==========  ==========  ==========  ==========

5. Not run or open
==================

- T20's and B11's figures differ from T17's and B10's by the routing of
  release 1.1's ECO, which does not repeat; the 1.4 ps of setup that T20
  lost against T17 was not traced.
- The open items of the README's status section stand. CI runs the
  release's tests and proofs, which `make signoff` does not run.
