.. ---------------------------------------------------------------------------
.. make_signoff_m1.rst  Run M1: make signoff with the release bars
.. ---------------------------------------------------------------------------

==================================================
Run M1: `make signoff` and its recording target
==================================================

1. Cause
========

Commit 80f698d put `--release` beside `--record` on the sign-off command line
of `make signoff`. Sign-off refuses the two together, so `make signoff` at
80f698d and at 5496c23 built every level and then ended each of the four
sign-off runs within 2 s:

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and exited with status 2. No run had been made at that commit before it
landed.

2. Fix
======

From b4a1534 the Makefile passes one flag in each target:

==========================  ============  ======================================================
Target                      Flag          Use
==========================  ============  ======================================================
`make signoff`              `--release`   every level built and judged with the release bars;
                                          the record check compares each level's main figures
                                          with runs/signoff.csv
`make signoff-record`       `--record`    the same flows and sign-off runs, without the project's
                                          checks; rewrites the levels' rows of runs/signoff.csv
                                          after a change that is meant to move the figures
==========================  ============  ======================================================

Both write each level's run to build/signoff/LEVEL and its exit status to
build/signoff/LEVEL.rc, as before.

3. What was run
===============

Main at b4a1534 was cloned into a new folder, with build/ linked to a new,
empty folder under /var/cache and the lock beside the checkout. `make
signoff` ran at FLOW_CORES = 8 from 16:30:52 UTC on 26 December. It rebuilt
every level (slice R12, decoder R13, top T9, Revision B B5). The wall times
below come from build/signoff/stage_times.txt
(runs/reports/make_signoff_m1_runs.txt).

==============================================  ==========  ===========  =============
Step                                            Ended       Wall         Result
==============================================  ==========  ===========  =============
slice sign-off, `--release` (R12)               18:28       2,084 s      SIGNOFF PASS
decoder sign-off, `--release` (R13)             18:31       1,718 s      SIGNOFF PASS
flow of Revision A (phase 1)                    19:25       2 h 55 min
layout targets, scan shift, reset X             19:32       383 s        passed
flat timing, Revision A                         19:50       1,077 s      passed
Revision B ECO, first attempt                   19:30       --           killed
top sign-off, `--release` (T9)                  20:27       3,683 s      SIGNOFF PASS
Revision B ECO, again (B5)                      20:33       28 min       built
Revision B sign-off, `--release` (B5)           21:46       4,376 s      SIGNOFF PASS
flat timing and scan shift, Revision B          20:56       1,389 s      passed
hand-off views and pictures                     21:00       253 s        done
==============================================  ==========  ===========  =============

At 19:30 the kernel's out-of-memory killer ended Revision B's ECO (19.2 GB)
in its detailed routing. Beside it ran the top's sign-off, the scan shift,
and two other runs outside `make signoff` on the same machine: a top
sign-off with `--record` (section 4) and a trial of the release 1.1 ECO,
whose detailed routing took another 17 GB. `make signoff` then ended with
status 2 once the top's sign-off had passed, since its Revision B steps had
not run. Those steps were run again in the same checkout as `make`'s own
targets, `make -j2 signoff-run-bracken_top_revb signoff-checks-b`, which
built Revision B's ECO from the start and judged it. The other runs were
stopped first. Two detailed routings of the top and two top sign-off runs do
not fit in the machine's 47 GB.

4. Recording target
===================

The recording target's sign-off steps ran on copies of M1's databases, in a
second clone of b4a1534 with the lock beside it, as the target's own
sub-targets with `SIGNOFF_MODE=--record` (`make
signoff-run-bracken_slice SIGNOFF_MODE=--record` and so on, which is what
`make signoff-record` passes). The copies kept the files' dates, and every
flow step reported itself up to date.

=================  ===========  =========  ==============================================
Level              Verdict      Wall       runs/signoff.csv
=================  ===========  =========  ==============================================
bracken_slice      SIGNOFF PASS 1,554 s    rows rewritten, equal to the committed ones
bracken_decoder    SIGNOFF PASS 1,136 s    rows rewritten, equal to the committed ones
bracken_top        not judged   --         stopped twice for memory, see below
bracken_top_revb   not run      --         --
=================  ===========  =========  ==============================================

The top's recording run was stopped at 20:05 to free memory for Revision
B's ECO. Started again at 20:28, it lost one of its timing sessions to the
out-of-memory killer at 20:37, and its timing checks failed with it. Its
sign-off process outlived the first attempt to stop it and ran on until
21:05, when it was stopped for good; its runs/signoff.csv was left
unchanged. Revision B's recording run was not started. The
recording target of the two tops is therefore not shown in this run; its
partitions' rows came out equal to the committed ones.

5. Figures
==========

The figures equal those of release 1.0 (R10, R11, T8, B4):

================================  ==========  ==========  ==========  ==========
Figure                            R12         R13         T9          B5
================================  ==========  ==========  ==========  ==========
Setup WNS, SS                     +16.9 ps    +4.2 ps     +17.4 ps    +18.7 ps
Hold WNS, FF                      +9.7 ps     +9.4 ps     +2.0 ps     +2.5 ps   
Power (TT)                        62.7 mW     10.5 mW     265.8 mW    265.8 mW
Die area, um2                     33,813      12,609      196,815     196,815
================================  ==========  ==========  ==========  ==========

Each `--release` run's record check compared its figures with
runs/signoff.csv and passed, and every exit status file of the run
(build/signoff/LEVEL.rc, checks_a.rc, checks_b.rc) reads 0. Revision B's
frozen check passed against T9. Flat timing of both revisions gave release
1.0's figures in every mode and corner (Revision A: setup +17.4 ps at SS,
hold +2.0 ps at FF), and the layout targets gave the figures quoted in the
README's targets table.

6. Not run or open
==================

- The tops' recording steps (section 4).
- CI does not run `make signoff`; the target was run only as recorded here.
