.. ---------------------------------------------------------------------------
.. fifth_pass.rst  Slice strays, top gated branches, make signoff
.. ---------------------------------------------------------------------------

======================================================
Fifth pass: slice clock strays, top branches, signoff
======================================================

1. What was run
===============

The build folder of the fourth pass was lost with its machine, so every
level was built again from committed files at FLOW_CORES = 8, in a clean
checkout with build/ linked to an empty folder. The decoder was built by
`make flow-decoder-final` at e84129c and the slice by `make flow-slice-final`
at b3e307e, side by side; the decoder's inputs are the same at both commits.
`make signoff` then ran in the same folder, the last time at 4437098: it
found both partitions up to date, judged them beside the top's flow, and goes
on to Revision B and the project's checks. The runs are slice R6, decoder R7
and top T5.

`make signoff` was started three times. The first, at 05cf462, ran its first
phase at two jobs, and both partition sign-offs took the job slots ahead of
the top's flow; it was stopped, and the phase runs at three jobs since
2aca5c3. The second found the slice failing only because the pending row of
R4's slew miss no longer matched anything (section 5), and its top's tree
step delayed the ring clock's gated branches to the core clock (section 3).
It was stopped with the top in detailed routing, the script and the pending
list were mended, and the top's results from the tree stage on were removed.
The third wrote the partitions' views again with the same content and kept
the old files (write_abstract.tcl now compares before it replaces), so the
top went on from its tree stage. When this record was written the top's
detailed routing was in its fourth iteration, with 39 router violations left
after the third, and the stop that lands this record ends that run.

2. Slice clock strays
=====================

R4 failed sign-off's clock-pin slew at TT on two pins (91.3 ps against
60 ps). The worst, u_syndrome.pending_data[14], hung alone on the branch net
clknet_2_2__leaf__30194_ of clock gate _30194_, 67 um from the branch buffer:
the tree builder's leaf groups of ten within 25 um leave a few registers
behind on the nets above the leaves. The tree step of the slice now runs the
slew part of clock_leaf_fix.tcl on register clock pins only
(CLOCK_LEAF_SINKS = registers): every register more than 40 um from its net's
driver, and every register on a net over 50 ps at SS, is grouped with its
neighbours and gets a BUFx12 beside it. Buffer and clock-gate inputs stay on
the net, so the branches below keep their delay. The port-register moves of
that script stay at the top (CLOCK_LEAF_SKEW = 0).

The tree step of R6 found the same net and four more:

::

  slew: 5 clock nets with a register over 40 um from their driver
  slew: clknet_2_2__leaf__30194_ 107.5 ps
  slew: clknet_2_2__leaf__30194_, 1 sinks at 49.3,51.2 (71 um from its driver) on clkleaf_2
  slew: 5 buffers added; 0 clock nets still over 50 ps

The clock report of the routed database (flow/scripts/report_clock_tree.tcl)
gives these figures at SS, against R4:

=====================================  ==============  ==============
Figure                                 R4              R6
=====================================  ==============  ==============
Register insertion, mean               349.3 ps        344.6 ps
Register spread                        122.4 ps        101.3 ps
SRAMs ahead of the register mean       70.7 to 94.1    67.4 to 92.2
Hold cells                             2,255           2,281
Clock-pin slew at TT, worst            91.3 ps         37.4 ps
=====================================  ==============  ==============

3. Top gated branches
=====================

T4 failed port skew by 2.0 ps: the correction-out registers behind clock gate
_4646_ arrived 49.1 ps before the mean of the port registers. The top's tree
step now runs clock_branch_balance.tcl after clock_leaf_fix.tcl, as the
partitions do, and delays early gated branches by BUFx2 stages.

The first top of this pass showed that the script took one mean for every
register, whatever its clock. The ring clock's four gated branches, about
417 ps ahead of the core clock's mean, got 22 delay stages each:

::

  _9009_      15 registers   -417.0 ->   -4.2 ps  22 delay buffers  on clknet_branch_95

Hold repair then added about 1,400 delay cells in the ring clock's domain
and left -0.035 ps at the enable of gate _9009_. The script now groups the
registers by clock and holds each gated branch to the free registers of its
own clock. The top's tree step of T5 then gave (runs/reports/clock_branches_t5.txt):

::

  clk: free registers 893, mean 689.5 ps, delay stage 25.9 ps, tolerance 12.9 ps
  ring_clk: free registers 53, mean 260.7 ps, delay stage 25.9 ps, tolerance 12.9 ps
  _8997_   clk   32 registers   -50.4 ->   -6.9 ps  2 delay buffers  on clknet_branch_4
  _9008_   clk   65 registers   -46.8 ->   -3.3 ps  2 delay buffers  on clknet_branch_2
  _9011_   ring_clk   19 registers   -12.1 ->  +10.5 ps  1 delay buffers  on clknet_branch_26

Gates _8990_ to _8997_ clock the correction-out store registers and _9008_
its skid registers; their branches moved from 46.8 to 53.9 ps early to within
7.7 ps of the mean. Hold repair at the tree step added 1,415 cells. T5's
routed port skew was not measured before this record was written.

4. Routed slew repair of the slice
==================================

Routing left two pins of the slice over the slew limit at SS: a hold delay
cell (hold7415, HB4xp67) drives a long scan hop to
u_syndrome.read_word[306]/SI at 329.7 ps against 320 ps. The routed repair
stage of flow-slice-final buffered it (4 cells added, 1 resized, 11 nets
touched) and its detailed route then ran over the whole slice: 580 router
violations in the first iteration, 0 after the sixth, 69 minutes with the
decoder's route beside it. The stage is the longest of the slice after its
first route, and the cause is the global-route repair, which runs without a
slew margin in the partitions and passes nets that routing takes over the
limit. A slew margin for the partitions was tried on a copy at four threads
and stopped in global routing on one overflow on M5, which does not tell
whether the margin or the thread count moved the placement; it was not tried
again.

5. Sign-off
===========

Both partitions were judged in full in both modes with `--record`:

===============================  ==============  ==============  ==============
Figure                           R4              R6              R7 (= R5)
===============================  ==============  ==============  ==============
Verdict                          FAIL            PASS            PASS
Setup WNS, SS                    +14.0 ps        +15.3 ps        +4.2 ps
Hold WNS, FF                     +7.0 ps         +8.8 ps         +9.4 ps
Hold WNS, SS                     +13.9 ps        +14.5 ps        +23.3 ps
Port-register skew, SS           41.8 ps         34.5 ps         17.9 ps
Clock-pin slew, TT               91.3 ps         37.4 ps         20.4 ps
Static drop                      0.45%           0.45%           0.28%
Power (TT)                       62.65 mW        62.65 mW        10.52 mW
Placed cells                     36,119          36,148          45,561
Router violations                0               0               0
===============================  ==============  ==============  ==============

The slice's first sign-off of this pass failed one item only, the pending
row of R4's slew miss, which matched nothing any more:

::

  fail pending/slew/*/TT: nothing fails under the pending row bracken_slice:clocks:slew/*/TT: remove the row

The row was removed, and the second run gave SIGNOFF PASS (49 minutes at
four threads, beside the top's flow). The decoder's run took 30 minutes the
first time and 42 the second.

6. Not run or open
==================

- The top T5 was not judged, and Revision B was not rebuilt on it. Flat
  timing, scan shift, the reset X check, the views and the pictures of the
  top were not run on this pass's databases. The pending list is empty.
- The slew margin for the partitions' global-route repair was not tried at
  the pinned thread count.
- The report of the first slice sign-off of this pass was removed with its
  folder when `make signoff` was started again; its figures are those of the
  second run, which judged the same database.
