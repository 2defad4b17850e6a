.. ---------------------------------------------------------------------------
.. sixth_pass.rst  Release run: slew at its cause, every level
.. ---------------------------------------------------------------------------

=================================================
Sixth pass: release run, slews at their causes
=================================================

1. What was run
===============

The machine was replaced again and the build folder was lost. Two causes
found in the fifth pass were fixed first (sections 2 and 3), and then
`make signoff` was started at FLOW_CORES = 8 from a clean clone of main at
afe9839, with build/ linked to an empty folder. Both partitions were built
side by side in 1 hour 50 minutes to the end of routing, and the decoder (R9)
was judged with SIGNOFF PASS. The slice's routed repair then stopped on a
router error (section 4). Its script was mended at 9aad1e7, which changes no
other file, and the run went on in the same folder from the slice's routed
repair, with the top's flow and the slice's sign-off side by side. The stop
was seen 35 minutes after it happened. Once routed, the top showed a hold
miss (section 5), and its clock-tap ECO had not finished after 16 minutes.
That ECO was stopped, a routed hold step was added (65254a2) and the tap ECO
turned off (a836a37), and `make flow-top-final` went on from the top's last
ECO, followed by the second phase of `make signoff`. The runs are slice R8,
decoder R9, top T6 and Revision B B2.

The steps and their wall times, from build/signoff/stage_times.txt and the
flow's logs, are listed below.

=========================================  ==========  ==========  =========
Step                                       Start       End         Commit
=========================================  ==========  ==========  =========
both partitions, synthesis to routed       15:02       16:50       afe9839
decoder, final report and ECOs             16:50       16:59       afe9839
decoder sign-off (SIGNOFF PASS)            16:59       17:29       afe9839
slice, routed repair (stopped, DRT-1231)   16:39       17:05       afe9839
slice, routed repair again and ECOs        17:41       17:53       9aad1e7
slice sign-off (SIGNOFF PASS)              17:50       18:18       9aad1e7
views, top synthesis to final report       17:53       18:57       9aad1e7
top clock-tap ECO (stopped by hand)        18:57       19:13       9aad1e7
top hold ECO, final report and GDS         19:19       19:25       a836a37
layout targets, scan shift, reset X        19:25       19:31       a836a37
flat timing, Revision A                    19:31       19:47       a836a37
Revision B ECO (stopped, budgets)          19:26       19:50       a836a37
top sign-off (SIGNOFF FAIL)                19:25       20:21       a836a37
=========================================  ==========  ==========  =========

The stage-time file names 65254a2 for the end of Revision A's flow; the
checkout had moved on to a836a37 by then, which differs only in turning the
tap ECO off.

2. Slice: slew margin at global route
=====================================

In R6 the routed repair stage found one scan hop over the slew limit
(329.7 ps against 320 ps at SS, driven by the hold cell hold7415) and rerouted
the whole slice to mend it, in 69 minutes. The global-route stage repairs
slews on its own estimates, and it ran without a margin in the partitions, so
a net just under the limit there could end over it once routed. The slice's
global-route stage now runs its repair with a slew margin of 20%
(grt_slew_margin.tcl as PRE_GLOBAL_ROUTE_TCL). The margin is set for that
step only, so the floorplan and placement repairs, and with them the
placement, stay as in R6. The stage reported:

::

  grt_slew_margin: repair at global route with a slew margin of 20%
  [INFO RSZ-0034] Found 9 slew violations.
  [INFO RSZ-0039] Resized 4 instances.
  [INFO RSZ-0038] Inserted 10 buffers in 6 nets.

3. Top: slews into the partitions
=================================

T4's flat timing missed setup by 5.4 ps at SS on one path from the top's
arbiter (u_arbiter.sd_ack[2]) into slice 2 (u_request.ack), while the top's
own timing through the views passed by 22.9 ps or more. Three BUFx3 and BUFx2
repeaters of the top drove the net at 175 ps, and the slice's first cell
behind its pin (hold8394, BUFx2) took 67.6 ps with a 169 ps input edge
(runs/reports/worst_path_flat_t4.txt).

The partitions' views give every input one setup and one hold value. A view
written from a placed slice shows the form (sd_ack, slow view):

::

  timing_type : setup_rising;
  rise_constraint(scalar) { values("90.47723"); }

Those values are characterized at an ideal input edge, since the views are
written without a driving cell so that they do not hide hold at the top. The
top's timing therefore cannot see what a slow edge costs inside a
partition, and its repair left the long nets into the partitions on small
repeaters. The top's flow now holds every top net to 100 ps
(top_flow.sdc, set_max_transition on the design, with the flow's slew margin
of 30%), so that repair buffers those nets to within the range where the
error stays small. Sign-off and the routed repair (eco_repair_design.tcl) keep
the library's limits.

4. Slice: routed repair without a route
=======================================

The margin of section 2 did not catch the scan hop. Its global-route estimate
stayed under the 256 ps that the margin repairs, while the routed net again
read 326 ps (the driver hold7415 sits 51 um from the SI pin):

::

  before  slow   slew violators    2  capacitance violators    0
  u_syndrome.read_word[306]$_DFF_P_/SI  320.00  326.07   -6.07 (VIOLATED)
  hold7415/Y                            320.00  325.22   -5.22 (VIOLATED)

The routed repair buffered the net, and its detailed route stopped 26
minutes in:

::

  [ERROR DRT-1231] Pin u_weights.failed\[20\]$_SDFFE_PP0P_/SI does not have access point

The script's retry frees the wires of nets that such an error names, but
this one named a pin, so the retry found nothing and the run ended. The pin
belongs to a net that the repair did not touch.

A hold cell that misses the slew limit by a few picoseconds does not need a
new buffer. eco_repair_design.tcl now first swaps each violating driver to a
faster Vt of the same footprint, keeping the wires, and keeps a swap only
while hold stays above its floor (10 ps, or the level's WNS if lower). It
buffers and routes only if misses remain. On the same database:

::

  swap    hold7415 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L
  swapped slow   slew violators    0  capacitance violators    0
  swapped setup WNS -0.9 ps, TNS -0.9 ps, hold WNS 9.8 ps
  repair  1 cells swapped to a faster flavour, no routing
  elapsed 35 s

In the flow's own timing the hop keeps 90.5 ps of hold at FF with the L
cell (105.6 ps with the R cell). The retry after DRT-1231 now also frees the
net of a named pin. It was not exercised here, since the repair needs no
route.

5. Top: routed hold
===================

T6's tree step and global route met hold with the flow's 18 ps margin
(hold WNS +18.0 ps after repair, 57 hold cells at the tree step and 328 at
global route, against 1,415 at T5's tree step; the buffers that the slew
limit of section 3 adds on the long nets carry the delay). Once routed, the
flow's final report found hold at -15.1 ps at SS:

::

  Startpoint: u_ingest.u_beat_buffer.pin_data[24]$_DFF_P_   clock 545.2 ps
  Endpoint:   u_ingest.u_beat_buffer.store_data[1][24]$_DFFE_PP_   clock 679.6 ps
  -15.09   slack (VIOLATED)

The capture register sits behind clock gate _9004_, whose branch the tree
step delays by two stages to the free registers' mean, while the launch
register's leaf (clkbuf_leaf_88_clk_regs) was moved to an earlier tap as a
port register. The two clocks are 134 ps apart, and the short data path (two
buffers) relied on the estimate of both clock wires.

The top had no routed hold repair. eco_hold_swap.tcl, now the last step of
`make flow-top-final`, swaps each data cell of a path under 5 ps one flavour
slower (SLVT, LVT, RVT), which keeps pins and wires, and undoes a path's
swaps if setup falls under 10 ps. On a copy of T6's database it gave:

::

  before: setup WNS 20.5 ps, hold WNS -15.1 ps, target 5.0 ps, setup floor 10.0 ps
  round 1: u_ingest.u_beat_buffer.store_data[1][24]$_DFFE_PP_/D           -15.1 ps, 2 cells slower
  round 1: u_ingest.u_beat_buffer.store_data[1][49]$_DFFE_PP_/D           -11.1 ps, 2 cells slower
  round 1: 10 cells swapped, setup WNS 20.5 ps, hold WNS 0.3 ps
  after: setup WNS 20.5 ps, hold WNS 0.3 ps, 10 cells swapped

The target of 5 ps was not reached: the cells left on the worst paths are
RVT already. The cause, a gated branch and a moved port-register leaf that
the tree step places 134 ps apart on registers joined by a two-buffer path,
stays in the tree step and was not changed in this pass.

6. Sign-off
===========

Each level was judged in full in both modes with `--record`. The top's run
(56 minutes) gave SIGNOFF FAIL on two groups, clocks (port skew, below) and
levels:

::

  fail bracken_slice: no run of its own has judged this GDS; see 'signoff help levels'
  fail bracken_decoder: no run of its own has judged this GDS; see 'signoff help levels'

The levels miss comes from the restart of section 1. Started again, `make
flow-top-final` ran each partition's ORFS finish target, which merged its
GDS again, since the routed ECOs leave the merged file older than the final
DEF. The new files were not compared with the judged ones. In one
uninterrupted `make signoff` the partitions' flows run once, so this does not
arise there; it was not fixed. Both partitions were judged again on the new
files after the top's run (section 9). The port-skew row has been added to
signoff/pending since, and the top's run was not repeated with it.

The top's power figure reads 4.74 mW, against 265.8 mW for T3b. Sign-off
notes that the partitions' power is only what Liberty and power.macro_mw
state; the cause of the difference was not traced.

===============================  ==============  ==============  ==============  ==============
Figure                           R6              R8              R9 (= R7)       T6
===============================  ==============  ==============  ==============  ==============
Verdict                          PASS            PASS            PASS            FAIL
Setup WNS, SS                    +15.3 ps        +16.9 ps        +4.2 ps         +16.8 ps
Hold WNS, FF                     +8.8 ps         +9.7 ps         +9.4 ps         +2.6 ps
Hold WNS, SS                     +14.5 ps        +18.7 ps        +23.3 ps        +0.3 ps
Port-register skew, SS           34.5 ps         42.5 ps         21.8 ps         53.3 ps
Clock-pin slew, TT               37.4 ps         38.1 ps         20.4 ps         25.0 ps
Static drop                      0.45%           0.45%           0.28%           0.48%
Power (TT)                       62.65 mW        62.65 mW        10.52 mW        4.74 mW
Placed cells                     36,148          36,154          45,561          15,473
Router violations                0               0               0               0
===============================  ==============  ==============  ==============  ==============

The top's miss is port skew, in the registers of the beat buffer's pins:

::

  fail port_skew/func/SS/clk: 0.053295 ns (at most 0.04705), u_ingest.u_beat_buffer.pin_data[24]$_DFF_P_/CLK at 0.5814, mean 0.6347; 35 of 172 port registers over

Their leaf, clkbuf_leaf_88_clk_regs, is one that the tree step's port-register
moves (clock_leaf_fix.tcl) took to an earlier tap, predicting 2.9 ps from the
mean on placement estimates (runs/reports/clock_leaf_fix_t6.txt). Routed, it
is 53 ps early. The routed clock-tap ECO (eco_clock_tap.tcl) exists to move
such a leaf again, but on T6 it had not finished after 16 minutes and was
stopped. Its first queries took seconds on a copy, so the time is taken to
lie in its trials, which estimate the whole top again for every candidate
net. The step is now off unless FLOW_TOP_TAP_ECO = 1. The same early leaf is
the launch side of the hold miss of section 5.

7. Project checks
=================

The layout targets (check_targets.tcl) and the scan shift of every chain at
every level passed on the routed databases, as did the reset X check. Flat
timing of R8, R9 and T6 (runs/reports/flat_timing_summary_t6.txt) reads:

==========  ===========  ===========  ===========  ===========
Corner      Setup, T4    Setup, T6    Hold, T4     Hold, T6
==========  ===========  ===========  ===========  ===========
func, SS    -5.4 ps      +20.3 ps     +5.7 ps      +0.3 ps
func, FF    +211.9 ps    +220.1 ps    -0.0 ps      +2.6 ps
==========  ===========  ===========  ===========  ===========

Setup across the partitions' edges rose from -5.4 to +106.8 ps at SS, so the
slew limit of section 3 closes T4's flat miss. Hold at SS is the path of
section 5, at the 0.3 ps that its ECO left.

8. Revision B
=============

`make signoff` ran Revision B's ECO (eco_revision_b.tcl) on T6. It moved
the 66 correction-out pins 60 um east in their order, rerouted the 78 nets
that it touched with no router violation, and removed the hold cells that
the Revision B budgets allow, but it stopped, as it must, because port paths
still miss those budgets:

::

  before: setup WNS -60.7 ps, TNS -629.9 ps, hold WNS 0.3 ps
    co_ready          -60.7 ps  co_ready -> u_correction_out.cx_credit[1]$_SDFF_PN0_/D
    si_data[30]       -45.8 ps  si_data[30] -> u_ingest.u_beat_buffer.pin_data[30]$_DFF_P_/D
  after:  setup WNS -89.0 ps, TNS -360.3 ps, hold WNS 0.1 ps
    co_ready          -89.0 ps  co_ready -> u_correction_out.cx_credit[1]$_SDFF_PN0_/D
    si_data[43]       -32.7 ps  si_data[43] -> u_ingest.u_beat_buffer.pin_data[43]$_DFF_P_/D
  Error: eco_revision_b: a port path misses the Revision B budget by 89.0 ps

The sector-in misses end on the beat buffer's pin registers, whose leaf is
the early one of section 6: an early capture clock takes time from an input
path. co_ready's path to the credit counter got longer when its pin moved
east. Revision B's tree is frozen, so the ECO can mend these only with cells
on the data paths, and it has no such step. Revision B was therefore not
judged in this run, nor were its flat timing, the views of either revision
and the pictures of `make signoff` (they follow Revision B's ECO). The last
Revision B that passed sign-off is B1, on T3b.

9. Not run or open
==================

- T6 misses port skew (53.3 ps against 47.05 ps), listed in
  signoff/pending; the routed clock-tap ECO that would mend its early leaf
  was off, and a bounded version of it was not tried.
- Revision B (B2) stopped in its ECO and was not judged. Its flat timing,
  the hand-off views of both revisions and `make signoff`'s pictures were
  not made; the pictures in runs/pictures were drawn by `make pictures` on
  R8, R9 and T6 outside `make signoff`.
- T6's hold at SS rests on 0.3 ps after the hold ECO, whose remaining cells
  are RVT already.
- The slice's port skew rose from 34.5 ps (R6) to 42.5 ps (R8); the cause
  was not traced.
- The global-route slew margin of section 2 stays in the slice's flow,
  though it did not catch the hop it was meant for.
- The partitions were judged again on their re-merged GDS files after the
  top's run, from 20:22 to 20:40, both with SIGNOFF PASS and the same
  figures. The top's run was not repeated after them.
- Release 1.0 was not made.
