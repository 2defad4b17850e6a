.. ---------------------------------------------------------------------------
.. seventh_pass.rst  Top tree order, bounded tap ECO, Revision B repair
.. ---------------------------------------------------------------------------

==========================================================
Seventh pass: the top's port skew at its cause, Revision B
==========================================================

1. What was run
===============

The release run's build folder (sixth pass) survived on this machine, with
slice R8 and decoder R9 signed off and top T6 failing port skew. The cause
of T6's early leaf was found in the order of the tree step (section 2), and
the top alone was built again from its tree step with `make` at
FLOW_CORES = 8, in the same folder, on the partitions of R8 and R9. That is
run T7. Revision B's ECO got a setup repair for its port paths (section 5)
and ran on T7 as B3. The partitions' databases, views and verdicts are those
of the sixth pass: no input of theirs changed, and the finish guard of
section 3 kept their GDS files as judged.

The steps and their wall times, from build/signoff/stage_times.txt and the
flow's logs, are listed below.

==========================================  ==========  ==========  =========
Step                                        Start       End         Commit
==========================================  ==========  ==========  =========
top tree step to final report (ORFS)        21:08       21:58       f0e76bd
top routed ECOs, `make flow-top-final`      21:59       22:20       64c10f8
layout targets, scan shift, reset X, flat   22:30       22:52       9f35f84
top sign-off (SIGNOFF PASS)                 22:30       23:21       9f35f84
Revision B ECO, `make signoff-revb-flow`    23:19       23:46       aa1ed22
Revision B flat timing, views, pictures     23:46       00:01       aa1ed22
Revision B sign-off (SIGNOFF PASS)          23:46       00:38       aa1ed22
==========================================  ==========  ==========  =========

The top's first sign-off run, started at 22:20 at 64c10f8, was stopped
after its clocks group, which failed only because the T6 row in
signoff/pending had nothing left under it. The row was removed (9f35f84)
and the run started again. The stop also ended the first run of the project
checks, which were started in the same process group; they were run again
in full. The commits between f0e76bd and 9f35f84 change no script that the
tree step or the final report read.

Sign-off's lock check reads N/A in these runs, since the release checkout has
no lock beside it. The project's limits files were compared with the lock by
`rsync -n` at the start of the session and are the same, and CI, which has
the lock, compares them on every landing.

2. Top: port-register moves after the branch balance
====================================================

T6 missed port skew by 6.3 ps (53.3 ps against 47.05 ps), on the beat
buffer's pin registers, whose leaf the tree step had moved to an earlier tap.
A comparison of T6's routed arrivals with the placement estimate of the same
database showed the leaf at -57.3 ps routed and -37.6 ps estimated, where the
tree step had predicted +2.9 ps. Most of the 40 ps between the prediction
and the final estimate comes from the step's order. clock_leaf_fix.tcl made
its moves against the mean of all registers (707.7 ps), and
clock_branch_balance.tcl ran after it and delayed the early gated branches,
which moved the mean to about 728 ps. The leaves that had been pulled to the
old mean were left early by about 20 ps. The rest, about 20 ps, is the
placement estimate's error on the free tree's long wires. Over the free
leaves that carry port registers, the routed offsets came out 19 to 29 ps
earlier than estimated. No single wire resistance corrects it: with the clock
wires estimated on M4, M5, M6 or M7, the rms error over port registers was
20.0, 15.3, 10.1 and 11.4 ps and the worst 29 to 40 ps.

The leaf fix now runs the branch balance itself ahead of its port-register
moves (post_cts.tcl then leaves it out), so the moves aim at the balanced
mean. The partitions, which do not run the moves, keep their order. T7's tree
step reported:

::

  skew: clk mean 709.6 ps, 172 port registers, worst offset 83.3 ps
  skew after: clk mean 714.6 ps, worst port-register offset 33.0 ps; 10 buffers moved in all

At global route, the estimate read 37.4 ps at worst over the port
registers and both corners. Routed and extracted, before the routed ECOs,
the tap ECO read 28.0 ps, and sign-off read 28.0 ps on the final database.

3. Make: no second merge of a judged GDS
========================================

T6's levels check failed because the restarted `make flow-top-final` merged
both partitions' GDS files again after they had been judged. ORFS's merged
GDS depends on a phony target (check-klayout), so every call of its finish
target merges again, restart or not. flow.mk now calls finish only when the
level has no GDS yet or `make -q` finds its final report out of date. In
this pass `make flow-top-final` ran with both partitions finished, and
printed for each:

::

  bracken_slice: final report and GDS are up to date, ORFS finish not run again

4. Top: routed ECOs
===================

The clock-tap ECO (eco_clock_tap.tcl) is on again. Its trials had searched
every net of the tree for each chain and did not finish in 16 minutes on
T6. Each chain now tries the eight nearest nets of the free tree whose
driver arrives within the window that the tree step uses, and only nets
driven by the tree's own buffers, since a leaf on a clock gate's delay net
came out 80 to 100 ps late in the trials. Arrivals are read at the chain's
own pins. On a copy of T6 the trials took 3 minutes and chose moves for four
of the five early leaves, with predicted worst offsets of 7.6 to 13.6 ps.
The ECO now writes its routed database aside and replaces 6_final only when
the extracted offsets improve and neither setup nor hold falls below zero or
its value before. Routed on the copy of T6 after the pass's runs (25 minutes
at 8 threads), the four moves gave:

::

  before: worst port-register offset 53.3 ps, setup WNS 20.5 ps, hold WNS 0.3 ps
  route   0 DRC violations after detailed route
  after: worst port-register offset 51.9 ps, setup WNS 23.6 ps, hold WNS -15.5 ps
  kept: written as 6_1_fill.odb

The report gives only the worst offset over all port registers, and the one
early chain that found no net (clkbuf_leaf_94_clk_regs) had stood at
51.2 ps, so how far the moved chains came is not known. The rule of that
run looked at setup alone and kept a result with a hold miss; hold is now
part of it (47096f1). The same run again at that commit gave the same
figures and ended with:

::

  discarded: 6_final stands

On T7 the routed ECOs gave (runs/reports/routed_ecos_t7.txt):

::

  eco_vt_swap      before: setup WNS -5.6 ps ... after: setup WNS 23.2 ps, 11 cells swapped
  eco_clock_tap    before: worst port-register offset 28.0 ps ... nothing to move
  eco_hold_swap    after: setup WNS 23.2 ps, hold WNS 4.1 ps, 1 cells swapped

The routed slew repair found nothing to repair.

5. Revision B: setup repair on port paths
=========================================

B2's ECO on T6 had stopped with co_ready 89.0 ps and si_data up to 32.7 ps
short of the Revision B budgets. Two causes were found. The early leaf of
section 2 clocked co_ready's and si_data's capture registers, and the ECO
timed its choices on Revision A's extraction, in which the 66 moved pins'
nets keep their old wires, so co_ready's 60 um longer wire was not seen
(-60.7 ps predicted, -89.0 ps routed).

eco_revision_b.tcl now times its choices on a copy of that extraction in
which the moved and merged nets carry their placement estimate, and repairs
the port path ends still under its 20 ps target after the hold-cell
removal. Each cell on such a path is first tried one Vt faster, and then,
if misses remain, one or two drives larger, legalized alone. A change stays
only while hold through the cell keeps 15 ps at both corners and the
design's hold WNS and setup TNS do not fall. Registers, clock cells and the
partitions are never changed. On a copy of T6 it took co_ready from -97.1 ps
(predicted) to +25.8 ps (extracted), with 23 masters changed, one cell moved
by 0.108 um and no clock cell touched.

6. Sign-off, Revision A
=======================

T7's full sign-off gave SIGNOFF PASS in both modes, recorded in
runs/signoff.csv:

::

  SIGNOFF PASS bracken_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures before and after are these. T6's are from the sixth pass, and
the partitions' are unchanged from it.

================================  ==============  ==============
Figure                            T6              T7
================================  ==============  ==============
Verdict                           FAIL            PASS
Setup WNS, func, SS               +16.8 ps        +17.4 ps
Setup WNS, func, FF               --              +217.6 ps
Hold WNS, FF                      +2.6 ps         +2.0 ps
Hold WNS, SS                      +0.3 ps         +15.6 ps
Port-register skew, worst         53.3 ps         28.0 ps
Clock skew                        --              80.9 ps
Clock-pin slew, TT                25.0 ps         24.3 ps
Static drop                       0.48%           1.67%
Power (TT)                        4.74 mW         265.8 mW
Placed cells                      15,473          15,299
Hold cells                        1,942           1,774
Clock buffers and gates           593             579
Router violations                 0               0
================================  ==============  ==============

T6's power figure left out the partitions, whose own runs had not judged
the GDS files that T6 read (the same cause as its levels miss). T7's figure
holds 261.1 mW of the partitions and 4.7 mW of the top's own cells, and the
static drop at that power is 1.67% against the top's limit of 2%.

The hold cells by the class of path they serve, from report_hold_cells.tcl
on each final database (runs/reports/hold_cells_t6.txt and hold_cells_t7.txt):

=====================  ======  ======  ====================================
Class                  T6      T7      Mean capture less launch, T7, FF
=====================  ======  ======  ====================================
scan shift             741     749     +2.4 ps
port input             178     203     +4.2 ps
SRAM or partition      613     494     +36.6 ps
others                 410     328     +21.7 ps
=====================  ======  ======  ====================================

The SRAM-or-partition class, mostly the arbiter's paths into the slices,
fell by 119 cells, and the mean clock difference across those paths fell
from 47.4 to 36.6 ps at FF. The scan-shift class is unchanged and was not
worked on in this pass.

The worst path of each mode and corner is in runs/reports/worst_paths_t7.txt.
The FF hold path (2.0 ps) runs from u_correction_out.in_data[13] on a free
leaf to store_data[1][13] behind clock gate _8996_, whose clock arrives
52 ps after the launch clock at FF. The root of the top's
register tree carries 12 BUFx12 delay buffers (delaybuf_52 to delaybuf_63)
to meet the partitions' latency, against 15 in T3.

7. Project checks, Revision A
=============================

The layout targets, the scan shift of every chain at every level, the reset
X check and flat timing passed on R8, R9 and T7
(runs/reports/flat_timing_summary_t7.txt):

==========  ===========  ===========  ===========  ===========
Corner      Setup, T6    Setup, T7    Hold, T6     Hold, T7
==========  ===========  ===========  ===========  ===========
func, SS    +20.3 ps     +17.4 ps     +0.3 ps      +15.6 ps
func, FF    +220.1 ps    +217.6 ps    +2.6 ps      +2.0 ps
==========  ===========  ===========  ===========  ===========

8. Revision B
=============

`make signoff-revb-flow` ran the ECO on T7 (23:19 to 23:47), then `make`
judged Revision B in full (00:38) beside its flat timing, the hand-off views
of both revisions and the pictures (runs/pictures/bracken_top_revb_routed_b3.png).
T7's new tree leaves the sector-in and correction-out paths much closer to
the Revision B budgets than T6's, and the ECO reported:

::

  before: setup WNS -46.8 ps, TNS -203.4 ps, hold WNS 2.0 ps
  hold    11 delay cells removed
  setup   13 cells swapped faster, 0 resized
  after:  setup WNS 16.9 ps, TNS 0.0 ps, hold WNS 2.5 ps
    si_data[6]         20.7 ps  si_data[6] -> u_ingest.u_beat_buffer.pin_data[6]$_DFF_P_/D

co_ready's worst path went from -46.8 ps to +19.3 ps predicted after the
hold-cell removal and to +27.2 ps with its input buffer input5 in SLVT, and
read +38.3 ps extracted. Each of the beat buffer's pin registers gained 31 to
33 ps for each hold cell taken from R to L, and the extracted slack of the
repaired ends lies within 2.5 ps of the prediction except co_ready's. Sign-off
gave:

::

  SIGNOFF PASS bracken_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

================================  ==============  ==============
Figure                            B1 (on T3b)     B3 (on T7)
================================  ==============  ==============
Verdict                           PASS            PASS
Setup WNS, func, SS               +27.5 ps        +18.7 ps
Hold WNS, FF                      +12.8 ps        +2.5 ps
Hold WNS, SS                      --              +15.7 ps
Port-register skew                25.8 ps         28.3 ps
Placed cells                      --              15,288
Cells added / removed / resized   0 / 1 / 0       0 / 11 / 13
Router violations                 0               0
================================  ==============  ==============

The frozen check found no change to the ports, logic, clock tree, pin order
or outline, and 0 cells moved. The partitions are R8 and R9, unchanged, and
the levels check found their judged GDS files. Flat timing with the Revision
B constraints (flow-flat-revb) read setup +18.7 ps and hold +15.7 ps at SS,
and hold +2.5 ps at FF. The scan flush of Revision B's top, added to `make
signoff`'s Revision B checks afterwards as `make scan-shift-revb` (e4074b9),
shifted all 48 chains of B3 (1,787 cycles). B3's lock check passed, since the Revision B
configuration includes no locked limits file and the checkout then had the
lock beside it.

9. Not run or open
==================

- report_clock_tree.tcl stopped on the top's database ("invalid command
  name NULL"), since it looked for a CLK pin on the partitions' clock pins.
  It now leaves every block out of the register mean, as it did the SRAMs,
  and ran on R8, R9 and T7 for the specification's clock table; it was not
  run on B3.
- The clock-tap ECO's placement-estimate predictions are not borne out once
  routed (section 4); its moves are now discarded unless the routed result
  improves without a setup or hold loss. On T7 nothing was over its aim.
- T7's hold at FF rests on 2.0 ps, on a path between a free leaf and a gated
  branch.
- The scan-shift hold cells (749) were not worked on.
- The partitions were not built again: R8 and R9 of the sixth pass stand,
  with their runs and verdicts.
- Release 1.0, a clean `make signoff` from an empty build folder, was not
  run in this pass.
