.. ---------------------------------------------------------------------------
.. third_pass.rst  Top clock tree mended and the top signed off (Rev. A)
.. ---------------------------------------------------------------------------

=========================================
Third pass: T3 (Rev. A)
=========================================

1. What was run
===============

The top went again from its placed database of run T2 (same RTL, floorplan
and placement) through the clock tree, routing, GDS and the ECO stages, as
run T3 (flow variant c3f). It read the views of slice R3 and decoder R2. Trial
tree builds c3a to c3e came first; c3e was routed and judged on the timing
groups. T3's sign-off ran in full.

2. Diagnosis of T2's clock misses
=================================

Sign-off's T2 run (timing/func/TT/sta.tsv, register rows) gave 24 clock pins
over the 60 ps limit at TT and 16 port registers after the mean. A probe of
T2's routed database (report_checks -format full_clock_expanded at TT, and the
sink spread of each leaf net) traced them to three causes:

- The tree builder took the 21 clock gates and the 5 partition clock pins as
  macro sinks and grouped them four at a time within a diameter of 487.6 um
  (CTS-0029 in 4_1_cts.log). One leaf net, clknet_leaf_0_clk, reached three
  partition clock pins from x 2.2 to 240.2 um: u_slice0/clk 159.7 ps and
  u_slice1/clk 153.0 ps of slew at TT.
- Leaf nets ran far from their buffer to a compact group of registers: net3413
  (wire3413 at x 100.7 um) to six ring registers at x 6.8 to 27.8 um, 70 to
  80 ps at TT; behind clock gate _9014_, clknet_1_1_0__4653_ to seven hint
  registers from x 41.9 to 179.3 um, 188.9 ps at u_hints_out.rh_data[0], which
  also gave T2's hold miss at FF (-13.2 ps).
- The west leaf of the status-queue registers (clkbuf_leaf_85_clk_regs) hung
  200 um from its parent, behind a long-wire buffer: 94.6 and 112.7 ps of slew
  on the way and 67 ps of wire delay, so 16 port registers arrived 90 ps after
  the mean at TT (544 against 452 ps).

An own evaluation at the tree stage (placement estimate, TT) gave the same
pins and offsets as the routed T2, so the tree stage was used to judge fixes.

3. Fixes
========

Tree builder settings (flow/bracken_top/config.mk, CTS_ARGS): macro sinks in
groups of two within 30 um, and a buffer every 60 um along the tree's wires.
Four trials at the tree stage, each from T2's placement:

=====  ================================  ============  =========================
Trial  Settings added                    Pins > 60 ps  Port registers over 44 ps
=====  ================================  ============  =========================
T2     stock                             30            20
c3a    macro groups 2 within 30 um       22            20
c3b    c3a, sink groups 20 within 40 um  22            16
c3c    c3a, a buffer every 60 um         19            16
c3d    c3a, no blockage awareness        22            13
=====  ================================  ============  =========================

c3c's settings were kept. The partition clock pins fell under the limit; the
leaf nets above did not.

clock_leaf_fix.tcl, sourced by post_cts.tcl at the top ahead of timing
repair: a clock net whose sinks exceed 50 ps at the slow corner has its sinks
grouped within 25 um, and each group away from the driver gets a buffer at its
centre with a repeater every 45 um on the way; the buffer chain of port
registers more than 15 ps off their clock's mean moves to another net of the
same tree (behind a clock gate, only within the gate's own branch); buffers
left without a load are removed. On T3's tree (4_clock_leaf_fix.txt)::

    slew: 6 clock nets over 50 ps at a sink (slow corner, placement estimate)
    slew: 18 buffers added; 0 clock nets still over 50 ps
    skew: clk mean 711.3 ps, 91 port registers, worst offset 76.3 ps
    skew after: clk mean 711.1 ps, worst port-register offset 14.5 ps; 9 buffers moved in all
    skew after: ring_clk mean 271.0 ps, worst port-register offset 29.2 ps; 9 buffers moved in all

Trial c3e (without the repeaters and the branch rule) passed slack,
electrical and clock slew once routed, and left u_hints_out.rh_data[0] 83 ps
after the mean at SS. T3 kept it at 72.4 ps. The leaf script finds the
registers on output paths by the worst path to each output, which names one
register per output; rh_data[0] was not among them, so its chain was not moved
(a weakness of clock_leaf_fix.tcl, not changed after T3 was built).

eco_clock_tap.tcl, a routed ECO stage after the Vt swap: it finds port
registers by tracing back from every output through the logic (199 registers),
takes each one's offset from the extracted arrivals, and moves its buffer
chain to another net of the same tree, judged by the change that the
placement estimate gives; only the touched nets are routed again, and the
result is extracted and checked. On T3::

    port registers: 199
    aim 35.0 ps (5% of 941.0 ps less 12.0); before: worst port-register offset 72.4 ps, setup WNS 17.5 ps, hold WNS 12.8 ps
    clkleaf_13: 1 port registers, from clknet_1_1__leaf__4653_ to _4653_, predicted worst 72.4 -> 4.8 ps
    route   2 nets touched, 2 wires removed
    route   0 DRC violations after detailed route
    after: worst port-register offset 27.7 ps, setup WNS 16.8 ps, hold WNS 12.9 ps
    elapsed 1418 s

Its 72.4 ps before equals sign-off's 72.377 ps for the same register. The
first attempt of the stage found nothing to move: it took the port registers
from the worst path to each output, as clock_leaf_fix.tcl does, and the
database's names keep the netlist's escapes (\[), so the traced names did not
match the timer's. Both were fixed in the committed script. A second attempt
stopped after routing, when a loop variable overwrote the list of corners; the
script now writes the routed database before extraction.

4. Results
==========

T3's flow figures (6_eco_vt_swap.txt, 6_report.json): 14,375 instances
(5 partitions), setup WNS 17.5 ps and hold WNS 8.5 ps in the flow's view after
the Vt swap (4 cells swapped, SLVT 10.7%), router 0 violations, 0 after the tap
ECO. The die and floorplan are T2's: 627.3 x 313.7 um, 196,815 um2.

Sign-off, `signoff run signoff/bracken_top.toml -D variant=c3f -j 11
--record` with no pending row (build/signoff/bracken_top)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    FAIL  routing      5 of 16 items passed, 863 s
          fail rules/Min_Area/M2: 7840 in .../routing/violations.txt: _0000_ at 264.501 183.645 um, ...
          fail rules/Corner_Spacing/M3: 739 in .../routing/violations.txt: ...
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Figures from its timing reports (timing/MODE/CORNER/sta.tsv, worst rows):
setup +29.4 ps at SS, hold +32.8 ps at SS and +12.9 ps at FF (func and shift
alike for hold); the largest clock-pin slew at TT is 49.0 ps
(u_config.u_track_active_sync.stage1, limit 60). Static drop at the bumps:
1.67% on VDD, 1.62% on VSS (ir/VDD.log, ir/VSS.log; limit 2%). lock, design,
size, structure, parasitics, crossings, corners, equiv, placement,
constrained, exceptions, sdc, bench, grid, coverage, gatesim, power and macros
passed as well. Groups rtl, mutants, lvs, drc, levels, goals and record were stopped unfinished (drc passed on trial c3e, the same placement and route settings, in 88 minutes).

Cause of the routing failure: eco_clock_tap.tcl extracted the routed
database and wrote it afterwards; extraction drops the router's patches from
the wires, so every minimum-area and corner patch of the top was lost, not
only those of the two rerouted nets. The script now writes the database
before extraction; eco_repair_design.tcl had the same order (it found nothing
to repair on T2 and T3, so wrote nothing) and is fixed the same way. Run T3b
(flow variant c3g) finishes T3's route again and repeats the Vt swap and the
fixed tap ECO. Its ECO report equals T3's (72.4 -> 27.7 ps, setup WNS
16.8 ps, hold WNS 12.9 ps, 0 routing violations). Partial sign-off of T3b,
`signoff run signoff/bracken_top.toml -D variant=c3g --only
routing,slack,clocks,electrical,parasitics,levels,placement,structure,equiv`::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  routing      6 of 7 items passed, 308 s
            fail pending/rules/*: nothing fails under the pending row bracken_top:routing:rules/*: remove the row
    PASS  levels       2 of 2 items passed
    figures: ... setup_slack_ns=0.029356 hold_slack_ns=0.012903

and electrical, parasitics, placement, structure and equiv passed. The routing
row was then removed. T3's own run of rtl, mutants, lvs and drc was stopped
unfinished to free the cores for T3b.

5. Sign-off of T3b
==================

T3b was then judged in full with no pending row, `signoff run
signoff/bracken_top.toml -D variant=c3g -j 14 --record` (signoff 1.6d, the
sign-off configuration of 9b7e78c). Its verdict, in 72 minutes::

    PASS  slack        30 of 30 items passed, 48 s
    PASS  clocks       16 of 16 items passed, 114 s
    PASS  routing      6 of 6 items passed, 684 s
    PASS  ir           2 of 2 items passed, 886 s
    PASS  rtl          7 of 7 items passed, 901 s
    PASS  mutants      2 of 2 items passed, 926 s
    PASS  lvs          7 of 7 items passed, 1362 s
    PASS  drc          3 of 3 items passed, 2845 s
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bracken_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other groups (lock, design, size, placement, structure, equiv,
electrical, parasitics, crossings, corners, grid, bench, constrained,
exceptions, sdc, coverage, macros, gatesim, power, goals) passed too. Its
figures, from report.json of that run:

============================  ================  ===========
Figure                        T3b               Limit
============================  ================  ===========
Setup slack, func SS          +29.4 ps          >= 0
Hold slack, func FF / SS      +12.9 / +32.8 ps  >= 0
Hold slack, shift FF          +12.9 ps          >= 0
Clock-pin slew, worst corner  49.0 ps           60 ps
Port-register skew            27.7 ps           47.05 ps
Static drop, worst rail       1.67%             2%
Power, workload at SS         265.8 mW          --
DRC and router violations     0 and 0           0
Mutants, all and control      93.3% and 90.0%   85% and 70%
Lines and branches covered    100% and 100%     90%
============================  ================  ===========

equiv noted that one of 6,056 compare points (u_ingest.head_kind[2]) rests on
20,000 random cycles rather than a proof. Four mutants survive, as listed in
the README. Flat timing on T3b (make flow-flat FLOW_VARIANT=c3g;
runs/reports/flat_timing_summary_t3b.txt) gives the same figures as on T3
below: the two databases differ only in the patches that T3's ECO lost.

6. Flat timing
==============

Flat timing on R3, R2 and T3 (make flow-flat FLOW_VARIANT=c3f;
runs/reports/flat_timing_summary_t3.txt), against each level's own sign-off:

=====  ======  ===============  =============  ============  ==============
Mode   Corner  Flat setup/hold  Top T3 own     Slice R3 own  Decoder R2 own
=====  ======  ===============  =============  ============  ==============
func   SS      +15.3 / +1.5     +29.4 / +32.8  +8.7 / +0.09  +10.0 / --
func   FF      +286.9 / +3.8    -- / +12.9     -- / +3.5     -- / +17.3
shift  SS      +3793.1 / +1.5   met            met           met
shift  FF      +4125.3 / +3.8   met            met           met
=====  ======  ===============  =============  ============  ==============

Flat hold binds inside the slices (u_request.index[2], +1.5 ps at SS), where
the top's tree clocks the partition pins; on T2's layout the same endpoints
missed by 11.3 ps (u_slice0) and rh_data[0] by 14.3 ps at FF. Setup across a
partition boundary: +59.9 ps at SS. The flat run is the project's own check,
not part of sign-off.
