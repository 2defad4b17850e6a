.. ---------------------------------------------------------------------------
.. release_1_0.rst  Release 1.0: one make signoff from a clean checkout
.. ---------------------------------------------------------------------------

======================================================
Release 1.0: every level from one clean `make signoff`
======================================================

1. What was run
===============

Main at 48b84fb was cloned into a new folder, with build/ linked to a new,
empty folder under /var/cache and the lock beside the checkout, so that each
sign-off run compared it. One `make signoff` at FLOW_CORES = 8 (the default)
then built every level from synthesis to GDS, with the routed ECOs and
Revision B's ECO, and judged each level in full in both modes with
`signoff run --record`. Nothing was restarted, no database was changed
outside the flow, and nothing came from an earlier build folder. The runs
are named R10 (slice), R11 (decoder), T8 (top) and B4 (Revision B).

The steps and their wall times, from build/signoff/stage_times.txt
(runs/reports/release_1_0_runs.txt) and the dates of the flow's reports and
databases, are listed below (UTC, 26 December).

==============================================  ========  ========  =========
Step                                            Start     End       Wall
==============================================  ========  ========  =========
slice flow to detailed route (ORFS)             02:18     03:33     75 min
slice routed ECOs, final report and GDS         03:33     03:44     11 min
decoder flow to detailed route (ORFS)           02:18     03:47     89 min
decoder routed ECOs, final report and GDS       03:47     03:54     7 min
partition views for the top                     03:54     03:57     3 min
slice sign-off (R10)                            03:44     04:15     1,856 s
decoder sign-off (R11)                          03:54     04:19     1,486 s
top flow to detailed route (ORFS)               03:57     05:00     63 min
top routed ECOs                                 05:00     05:16     16 min
top final report and GDS                        05:16     05:24     8 min
top sign-off (T8)                               05:24     06:52     5,273 s
layout targets, scan shift, reset X             05:24     05:32     491 s
flat timing, Revision A                         05:32     05:54     1,268 s
Revision B ECO, final report and GDS (B4)       05:24     06:02     38 min
flat timing and scan shift, Revision B          06:02     06:29     1,597 s
hand-off views and pictures                     06:29     06:40     632 s
Revision B sign-off (B4)                        06:02     07:36     5,602 s
==============================================  ========  ========  =========

Phase 1, the partitions' flows and sign-off runs and the top's flow, took
3 hours 6 minutes, and phase 2 took 2 hours 12 minutes. The whole run took
5 hours 17 minutes (02:18:38 to 07:35:52), against an estimate of 4 hours
45 minutes. The top's sign-off took 5,273 s and Revision B's 5,602 s,
against T7's 3,058 s and B3's 3,131 s, since their DRC windows ran side by
side and beside the release-bar runs of section 5.

2. Verdicts
===========

Every level of both revisions gave SIGNOFF PASS in full, with the lock check
passed:

::

  SIGNOFF PASS bracken_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bracken_decoder: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bracken_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bracken_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a recording run. Each run rewrote its
rows of runs/signoff.csv with values equal to those already committed, so
the file did not change.

3. Figures
==========

The run repeats R8, R9, T7 and B3 exactly. The routed netlists (6_final.v)
of every level and of Revision B have the same checksums as those of the
sixth and seventh passes, and the extracted parasitics of the slice, the
decoder and the top are the same apart from their date lines. The figures of
sign-off are listed below (SS setup, FF hold unless named).

================================  ==========  ==========  ==========  ==========
Figure                            R10         R11         T8          B4
================================  ==========  ==========  ==========  ==========
Setup WNS, func, SS               +16.9 ps    +4.2 ps     +17.4 ps    +18.7 ps
Hold WNS, FF                      +9.7 ps     +9.4 ps     +2.0 ps     +2.5 ps
Hold WNS, SS                      +18.7 ps    +23.3 ps    +15.6 ps    +15.7 ps
Port-register skew                42.5 ps     21.8 ps     28.0 ps     28.3 ps
Clock-pin slew, TT                38.1 ps     20.4 ps     24.3 ps     24.3 ps
Static drop                       0.45%       0.28%       1.67%       1.67%
Power (TT)                        62.7 mW     10.5 mW     265.8 mW    265.8 mW
Placed cells                      36,154      45,561      15,299      15,288
Die area, um2                     33,813      12,609      196,815     196,815
Router violations                 0           0           0           0
================================  ==========  ==========  ==========  ==========

The routed ECOs on the top reported the same lines as T7's
(runs/reports/routed_ecos_t7.txt): the Vt swap took setup from -5.6 to
+23.2 ps with 11 cells, the clock tap found nothing over its aim of 35.0 ps
(worst offset 28.0 ps), and the hold swap changed 1 cell. Revision B's ECO
report equals B3's line for line except its elapsed time (1,873 s against
1,280 s, beside the top's sign-off).

4. Project checks
=================

Every check of the run passed: the layout targets, the scan shift through
every chain of every level (Revision A) and of Revision B's top, the reset X
check, and flat timing of both revisions
(runs/reports/flat_timing_summary_release_1_0.txt).

==========  ==========  ==========  ==========  ==========
Corner      Setup, A    Hold, A     Setup, B    Hold, B
==========  ==========  ==========  ==========  ==========
func, SS    +17.4 ps    +15.6 ps    +18.7 ps    +15.7 ps
func, FF    +217.6 ps   +2.0 ps     +203.8 ps   +2.5 ps
==========  ==========  ==========  ==========  ==========

`make views` wrote the hand-off views of both revisions (608 s). `make
pictures` drew the routed pictures of the slice, the decoder and the top,
which are equal byte for byte to the committed pictures of R8, R9 and T7.

5. Release bars
===============

`make signoff` at 48b84fb runs sign-off without its release bars
(`--release`), which fail any open item and do not count extra benches.
The project lists no open item, no extra bench and no fault, so the bars
change nothing here, but report.json marks the verdicts above as no release.
Each level was therefore judged again with `signoff run --release` on the
same databases, in the same checkout, each into a folder of its own and
without recording. The record check, which a recording run leaves out,
then compared every figure with runs/signoff.csv.

=================  ===========  =========  ========================
Level              Verdict      Wall       Ended
=================  ===========  =========  ========================
bracken_slice      PASS         2,706 s    07:13
bracken_decoder    PASS         2,075 s    07:02
bracken_top        PASS         4,822 s    08:13
bracken_top_revb   PASS         3,131 s    08:28
=================  ===========  =========  ========================

::

  SIGNOFF PASS bracken_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bracken_decoder: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bracken_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bracken_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

The slice's and the decoder's runs started at 06:28, the top's at 06:52. A
first run of Revision B's, started at 07:03, was stopped at 07:11 so that the
release run's own Revision B sign-off could finish its DRC sooner. It was
started again at 07:36, once that had ended, and its record check passed as
well.

Commit 80f698d then put `--release` on the same command line as `--record`
in `make signoff`, meant to make both judgements in one run. Sign-off refuses
the two flags together, so `make signoff` at that commit and at 5496c23 built
every level and then stopped each sign-off run within 2 s with SIGNOFF ERROR
("CI and releases compare figures with the record; write it in a run of your
own"), and exited with status 2. A later clean run found it. From b4a1534,
`make signoff` judges every level with `--release` alone, and `make
signoff-record` writes runs/signoff.csv with `--record` alone. Run M1 (record
make_signoff_m1) ran both targets' sign-off steps at b4a1534. Release 1.0
stays the build of 48b84fb described above.

6. Not run or open
==================

- Thin margins stay as in T7 and R9: the top's hold at FF is +2.0 ps and
  the decoder's setup +4.2 ps.
- The top's 1,774 hold cells (749 on scan hops, 494 into the partitions)
  were not worked on.
- The open items of the README's status section stand. No RTL, constraint
  or flow script changed in this release.
