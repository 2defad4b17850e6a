.. ---------------------------------------------------------------------------
.. fourth_pass.rst  Closure at the cause: trees, hold repair, rebuild by make
.. ---------------------------------------------------------------------------

======================================================
Fourth pass: closure at the cause, rebuilt by make
======================================================

1. What was run
===============

Every level of Revision A was rebuilt by `make` from committed files at the
pinned thread count (FLOW_CORES = 8, the one default of flow/flow.mk): the
slice as run R4 and the decoder as run R5 (`make flow-slice-final`,
`make flow-decoder-final`), then the top as run T4 (`make flow-top-final`)
from their views. No database was finished by hand. The tree-stage trials of
section 2 were run through ORFS's `do-cts` on copies of the placed
partitions, with timing repair left out, and judged with
flow/scripts/report_clock_tree.tcl at the stage 4_cts (placement estimates,
clock wires on M5).

2. Partition clock trees
========================

2.1 Causes
----------

The spread is taken over the register clock pins alone, SRAMs left out. The
figures in earlier records counted the SRAMs' early taps in it, and the
slice's spread there (144.3 ps) came from run R1, not from R3.

On the slice, the free registers (those behind no clock gate) spread over
108 ps at the tree stage, every one of them behind seven buffers. The spread
is a west-to-east gradient: leaf groups at x = 40 to 80 um arrive at 344 to
351 ps, those at x = 160 to 175 um at 419 to 423 ps. The tree builder balances
its H-tree by levels, and around the SRAM columns its legs detour, so equal
levels do not give equal arrivals. Its clock gates were clustered four at a
time over up to 168 um, and their branches arrived 0 to 95 ps before the free
registers.

On the decoder, the free registers spread over only 15 ps. The 132 gated
branches arrived 300 to 355 ps, against 340 ps for the free registers: the
tree builder balances a gated branch only at the gate's input.

2.2 Trials
----------

Each trial was judged at the tree stage (SS, placement estimates) before any
routing:

=====  ===============  ==================================================  ==========  =========
Trial  Level            Change                                              Spread ps   Mean ps
=====  ===============  ==================================================  ==========  =========
x0     bracken_slice    none (the settings of R3)                           194.7       420.6
x1     bracken_slice    -balance_levels                                     194.7       420.6
x2     bracken_slice    clock gates in pairs within 30 um                   172.0 (1)   411.0 (1)
x4     bracken_slice    x2, leaves of 10 within 25 um, buffer every 60 um   96.7        383.4
x12    bracken_slice    x4, early gated branches delayed                    98.9        388.1
x0     bracken_decoder  none (the settings of R2)                           60.1        324.9
x13    bracken_decoder  x4's tree settings, early branches delayed          64.4        334.9
x14    bracken_decoder  x13, late gates moved to earlier inner nets         61.3        347.4
x16    bracken_decoder  stock tree, early gated branches delayed            39.6        337.7
=====  ===============  ==================================================  ==========  =========

(1) counted with the SRAMs, before the report left them out.

Two further forms were tried and dropped. Moving every leaf buffer of the
free tree to an earlier or later net by predicted arrival, in rounds, took
the decoder's free registers from 15 to 76 ps: a moved leaf loads its new
net and slows every register on it. Moving late clock gates to an earlier
net that feeds only buffers (x14) spread the decoder's free registers from
21 to 57 ps for the same reason. The kept form delays early gated branches
only (flow/scripts/clock_branch_balance.tcl): one BUFx2 stage is measured in
place (24 to 26 ps at SS), and a branch early by more than half a stage gets
as many stages as round to its offset.

Kept: x4's tree settings and the branch delays for the slice, the stock tree
and the branch delays for the decoder.

3. Hold repair
==============

3.1 Hold cells by class
-----------------------

flow/scripts/report_hold_cells.tcl sorts every hold cell by the path it
serves (walking through buffers and delay cells to the driver and the loads)
and measures the clock arrival difference on its worst fast-corner path. On
the signed-off databases of Revision A:

==================  ================  ================  ================
Class               Slice R3          Decoder R2        Top T3b
==================  ================  ================  ================
scan shift          2,492 (78.4%)     4,898 (82.2%)     958 (45.9%)
port input          77                817               125
SRAM or partition   0                 0                 500
register shift      3                 0                 0
others              606               241               506
total               3,178             5,956             2,089
==================  ================  ================  ================

Scan shift dominates, and not through skew: over the segments that carry a
hold cell, capture minus launch averages 0 to 3 ps, and the 76 (slice) and
77 (decoder) segments that cross between clock-gate branches show no more
skew than the rest. A bare Q to SI hop has about 19.5 ps of hold slack at the
fast corner, just under the repair margin of 20 ps, so nearly every segment
took one HB4 delay cell (about 46 ps). Port inputs need their cells: the
constraints hold the outside's minimum delay at 0 ps against the mean clock
arrival, and the decoder's input registers are clocked about 10 ps after that
mean. At the top, the partition class is real skew: the top's registers sit
behind the 15-stage delay chain at the clock root, and the partitions'
registers arrive about 47 ps before them at the fast corner.

3.2 The repair margin
---------------------

scripts/hold_margin.py joins the repair step's hold slack
(flow/scripts/report_endpoint_slack.tcl on 4_cts, placement estimates, each
corner alone) with sign-off's on the same endpoints (9,194 on R3, 14,235 on
R2). Over the endpoints that repair left within 5 ps of its margin, sign-off
FF was worse than the flow's fast corner by at most 18.0 ps on R3 and 4.5 ps
on R2; on paths that nothing changed after the tree step, by 14.9 ps on R3.
About 3 ps of R3's figure came from the Vt-swap ECO, which had swapped the
free tree's root buffers to SLVT after routing and taken sign-off's slow
corner hold from 6.7 to 0.1 ps. The slow corner sets no bound (its worst
shortfall is below zero). The margin is therefore 18 ps (flow/common.mk), and
the Vt swap no longer touches clock cells and keeps hold above 10 ps.

4. Constraints and scripts
==========================

Five further causes were found on the way, each fixed in the flow:

- The SDC was read in post_cts.tcl before the clock wires were set to M5, so
  the mean arrival that the port budgets count from came out about 40 ps late
  on the slice (460.0 against 420.3 ps on R3's tree), and repair timed the
  ports against it. It is now read after the tree edits, with M5 wires.
- The SRAM taps aimed at a register mean that counted the SRAMs' own
  disconnected clock pins, and at 80 ps, so at the tree stage the SRAMs came
  82 to 111 ps ahead. The mean leaves them out now and the aim is 65 ps,
  since R3's routed offsets came out earlier than its tree stage's.
- The partition views for the top were written from an SDC that kept the
  driving cells of every data input, which the top then timed again through
  its own drivers: their hold constraints were optimistic by up to 32.5 ps
  (decoder, SS). write_abstract.tcl now drops every set_driving_cell.
- eco_port_skew.tcl found 157 port registers of the slice where sign-off
  finds 529: it took the first pin of an output path as its start, and so
  found no output registers at all. Both it and clock_leaf_fix.tcl now walk
  every timed port's cone (port_registers.tcl) and find sign-off's set
  exactly on R3 (529), R2 (631) and T3b (172 and 21).
- Revision B: sign-off binds the first port entry that matches, and the
  locked top limits name the sector-in and correction-out ports, so B1's
  port check held its SDC to Revision A's 45% and 42%. An SDC at 50% passed
  that check, and at 40% failed it. The Revision B configuration now
  includes signoff/bracken_top_revb.limits.toml, the locked top limits with
  those two entries at 55% and 52% (scripts/revb_limits.py, checked in CI),
  under which an SDC at 50% fails and the Revision B SDC passes.

5. Results
==========

5.1 Partitions
--------------

Both partitions were built by `make flow-slice-final` and `make
flow-decoder-final` at FLOW_CORES = 8: the decoder (run R5) at commit
ca9371c in 85 minutes from the tree step (detailed route 69 minutes), the
slice (run R4) at fe61e35 in 63 minutes from the tree step, then 36 more for
the routed slew repair that its first sign-off asked for (section 6). The
scripts of fe61e35 differ from ca9371c only in the SRAM taps, which the
decoder has none of. Clock figures are from report_clock_tree.tcl on 6_final
with the extracted parasitics (runs/reports/clock_tree_r*.txt), hold cells
from report_hold_cells.tcl (runs/reports/hold_cells_r*.txt), the rest from
sign-off (runs/signoff.csv; R3 and R2 from their recorded runs).

The before-and-after figures of the two partitions are:

===================================  ==============  ==============  ==============  ==============
Figure                               Slice R3        Slice R4        Decoder R2      Decoder R5
===================================  ==============  ==============  ==============  ==============
Mean insertion SS / FF, ps           363.1 / 198.7   349.3 / 186.2   300.7 / 157.4   293.7 / 154.1
Register spread SS / FF, ps          152.9 / 123.6   122.4 / 62.8    64.0 / 35.8     59.4 / 32.1
Free registers' spread SS, ps        118.2           96.5            19.8            18.2
Gated branch means SS, ps            316.3 to 406.5  322.6 to 375.3  278.2 to 334.6  282.6 to 331.1
SRAMs ahead of the registers SS, ps  65.2 to 122.8   70.7 to 94.1    --              --
Hold cells                           3,178           2,255           5,956           5,103
of which scan shift                  2,492           1,827           4,898           4,098
of which port input                  77              73              817             681
Cells (taps and fill left out)       37,125          36,113          46,414          45,561
Setup WNS func SS, ps                +8.7            +14.0           +10.0           +4.2
Hold WNS func SS / FF, ps            +0.09 / +3.5    +13.9 / +7.0    +41.8 / +17.3   +23.3 / +9.4
Port-register skew, ps (47.05)       46.9            41.8            22.1            21.8
Clock-pin slew at TT, ps (60)        55.4            91.3 (fails)    28.0            20.4
Static drop                          0.67%           0.45%           0.25%           0.28%
Power, workload, mW                  62.71           62.65           10.52           10.52
Verdict                              SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS    SIGNOFF PASS
===================================  ==============  ==============  ==============  ==============

The slice's thin margins of R3 are gone at their causes: hold at SS went from
0.09 to 13.9 ps once the Vt swap left the clock root alone, and the port-skew
margin from 0.2 to 5.3 ps with the shorter leaves. The decoder's setup
margin fell from 10.0 to 4.2 ps: its worst path runs from the input dd_t[57]
through two HB4 hold cells (208 ps at SS) to u_input.response_t[57], a port
input whose hold needs them (runs/reports/worst_paths_r5.txt). Its hold at FF
fell from 17.3 to 9.4 ps with the lower margin. The decoder's cells stay
2,439 under their ceiling of 48,000.

Four fifths of the hold cells still serve scan hops. On R5, 3,959 of its
4,098 scan-shift cells sit on hops that would keep 0 to 18 ps without them,
under the margin but over zero. A lower margin for the SI pins alone (a
first repair pass at a few picoseconds, then the full margin with the SI
pins' hold excluded in the flow only) would remove most of them; it was not
tried.

5.2 Top
-------

The top (run T4) was built by `make flow-top-final` at fe61e35 in 66
minutes, from the views of R5 and R4 written by flow-abstracts without any
driving cell. Its placement read the slice's views from before the slice's
slew repair (six buffers on five internal nets); the views were written again
after it, and the top's final report, ECOs and sign-off read the new ones. A
build from a clean checkout would place the top against the new views.

===================================  ==============  ==============
Figure                               Top T3b         Top T4
===================================  ==============  ==============
Hold cells                           2,089           1,977
of which port input                  125             198
of which partition paths             500             632
Cells, placed / routed (no taps)     7,175 / 9,892   7,085 / 9,718
Delay chain at the clock root        17 stages       16 stages
Setup WNS func SS, ps                +29.4           +22.9
Hold WNS, ps                         +12.9 (FF)      +5.4
Port-register skew, ps (47.05)       25.5            49.1 (fails)
===================================  ==============  ==============

Of T4's 198 port-input hold cells, 196 serve paths that would miss hold
without them, and two paths that would keep 0 to 18 ps. The top's growth of
2,633 cells after placement is 1,977 hold cells, 527 clock buffers and gates
and 129 repair buffers; the 4,478 tap cells count in sign-off's 14,196 but
not here. The port skew misses because the correction-out registers behind
clock gate _4646_ arrive 49 ps before the mean: the top does not delay early
gated branches, and eco_clock_tap.tcl found no other net of that branch.

6. Failed and unchecked
=======================

- R4's first sign-off (before the slew repair) failed electrical: a 93-load
  net at 330 ps against 320 at FF. flow-slice-final now runs the routed slew
  repair (eco_repair_design.tcl, 6 buffers on 5 nets, 0 misses after).
- R4 fails clocks: 91.3 ps of clock-pin slew at TT on two registers that the
  tree builder hung alone on a branch net 67 um from its buffer
  (signoff/pending). The tree step's leaf split (clock_leaf_fix.tcl) would
  mend it and was not enabled at the partitions.
- T4 fails clocks on port skew (signoff/pending).
- Running `make flow-top-revb` after the partitions' sign-off re-merged the
  partitions' GDS, which stamps the time into it; the decoder's sign-off was
  run again on that GDS. Revision B was not rebuilt on T4 in this pass.
- Flat timing on R4, R5 and T4 (`make flow-flat`,
  runs/reports/flat_timing_summary_t4.txt) misses: setup -5.4 ps at SS on
  one endpoint, from the top's u_arbiter.sd_ack[2] to slice 2's
  u_request.ack (runs/reports/worst_path_flat_t4.txt), and hold -0.0 ps at
  FF on one endpoint. T3b's flat figures were +15.3 and +1.5 ps. Shift mode
  meets setup, and its hold is the same -0.0 ps at FF. The flat script
  reports slack without judging it, so its own verdict (PASS) covers only its
  inputs and annotation.
- Scan shift through every chain (`make scan-shift SCAN_STAGE=6_final`) and
  the reset X check passed on R4, R5 and T4. `make views` wrote Revision A's
  views of R4, R5 and T4 (build/handoff/revision_a, with its manifest) and
  failed, as it must, on Revision B, whose top was not built.

7. Mutants
==========

The four survivors of the top's mutant draw were each compared with the
original by an sby proof with two copies side by side, from all zeros, with
k-induction (formal/, `make formal`, 7 minutes; each check also sees an
observable control mutant refused). The top's mutant check ran again with the
same result (93.3% and 90.0%, the same four survivors), and lock, design and
bench passed.

=========  =====================================================  ==========================================
Survivor   Mutant                                                 Status
=========  =====================================================  ==========================================
10         solver element 21's mask stuck at 0                    unobservable, proved unbounded
109        first_step inverted as lane 0's point_failed load      unobservable, proved unbounded (with the
                                                                  proof that the decoder starts the
                                                                  evaluator only while it is ready)
97         send_close inverted as the end-of-hints load           unobservable under two assumptions; the
                                                                  first (no pass starts while the hints
                                                                  logic is busy) is proved on the top, the
                                                                  second (no interleave is given up then)
                                                                  is open, an attempt stopped undecided
                                                                  after 17 minutes
20         list-0 mask write of context 7 stuck at 1              undecided: 554 generated tracks never
                                                                  used an eighth context, and a bounded
                                                                  search reached only 53 cycles
=========  =====================================================  ==========================================

Survivors 97 and 20 stay uncaught. The proofs start from all zeros as the
mutant check does, run every register on one clock, and follow sign-off's
wording of each mutant; they were not checked against sign-off's own mutated
netlists.
