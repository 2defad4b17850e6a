.. ---------------------------------------------------------------------------
.. second_pass.rst  Slice rerun and sign-off, top on the 2:1 die
.. ---------------------------------------------------------------------------

=========================================
Second pass: R3 and T2 (Rev. A)
=========================================

1. What was run
===============

The slice went again from floorplan to GDS (run R3) with the committed fixes
of the first pass: a 1 um gap between the stacked 256x64 macros and a buffer at
every scan input. Its synthesis was unchanged. It then took the Vt-swap ECO,
a new port-register skew ECO (eco_port_skew.tcl), views in one session per
corner, and a full `signoff run --record`.

The top went from synthesis to GDS (run T2) with the track-active register
(commit 4b39188), the 2:1 die of top_plan.tcl (627.3 x 313.7 um), repair at a
30% slew and 20% capacitance margin, and the new slew-repair ECO stage
(eco_repair_design.tcl) ahead of the Vt swap. Its sign-off ran only the groups
slack, clocks, electrical, crossings, levels, sdc, constrained, exceptions,
corners and parasitics. drc, lvs, ir, power, routing, equiv, gatesim and the
function groups were not run on T2.

Detailed routing ran at eight threads. A first R3 route was stopped by the
kernel's out-of-memory killer at 14:21, with three OpenROAD sessions of 16 to
18 GB running side by side; the trial top run t3 was stopped to free memory and the
slice route started again. Later runs kept two routers at most.

2. Slice R3
===========

The router reached no violation in its sixth stubborn-tiles iteration, after
52 minutes at eight threads (54 minutes for the stage, 18.6 GB peak). The Vt-swap ECO first stopped
on a path from an input port, which has no cell (fixed in eco_vt_swap.tcl),
then:

    before: setup WNS -23.5 ps, TNS -173.2 ps, hold WNS 6.7 ps
    round 1: 214 cells swapped, setup WNS 4.8 ps, hold WNS 0.1 ps, SLVT 17.1%
    round 2: 12 cells swapped, setup WNS 11.3 ps, hold WNS 0.1 ps, SLVT 17.1%

The first full sign-off failed clocks by 0.6 ps:

    fail port_skew/func/FF/clk: 0.047686 ns (at most 0.04705),
      u_syndrome.pending_valid$_SDFF_PN0_/CLK at 0.2609, mean 0.2132; 4 of 529 port registers over

and three pending rows (routing, port_buffers, record) under which nothing
failed any more. eco_port_skew.tcl takes the mean arrival from the SDC's own
arrival helper, and for each port register more than 44 ps (5% of 941 ps less
3) after it swaps the driving clock buffer to the next faster flavour:

    port registers 157 of 3734 registers of clk, aim 44.0 ps
    before: worst offset 47.7 ps, setup WNS 11.3 ps, hold WNS 0.1 ps
    round 1: u_reliability.a_valid$_SDFF_PN0_/CLK late, clkbuf_leaf_92_clk_regs to BUFx12_ASAP7_75t_SL
    round 1: 1 cells swapped, worst offset 43.0 ps, setup WNS 6.1 ps, hold WNS 0.1 ps

Its 47.7 ps equals sign-off's 47.686 ps. It counts 157 port registers where
sign-off counts 529, so a late register that it does not count is not repaired.
On the decoder it found nothing to swap (worst 22.1 ps).

The second full run: SIGNOFF PASS, 27 groups passed, figures recorded
(runs/signoff.csv).

=====================  ===================  ===================
Figure                 R1 (first pass)      R3
=====================  ===================  ===================
Verdict                FAIL                 PASS
Setup, SS              +14.8 ps             +8.7 ps
Hold, SS / FF          +7.9 ps (FF)         +0.09 ps / +3.5 ps
Port skew, worst       --                   46.9 ps of 47.05
Router violations      1                    0
Placed cells           36,670               37,125
Utilization, placed    52.1%                52.2%
Utilization, final     53.9%                53.7% (own check), 54.1% (signoff)
SLVT share             17.2%                17.1%
Static drop            0.45%                0.67%
SRAM clock ahead (SS)  61 to 95 ps          53.9 to 84.2 ps (tree stage)
=====================  ===================  ===================

The SRAM offsets are those of the tree stage's report
(reports/4_macro_clock_taps.txt). Two SRAMs (u_reliability1 and 2) take their
clock 54 ps ahead of the register mean, under the 60 to 100 ps of R10. Hold at
SS is met by 0.09 ps only.

3. Top T2
=========

================  ==========  =========  =========  ========  ===  ===============
Stage             Setup ps    TNS ps     Hold ps    Overflow  DRC  Cells
================  ==========  =========  =========  ========  ===  ===============
global route      --          --         --         0         --   --
final (flow)      +0.8        0.0        -13.5 FF   0         0    14,408
================  ==========  =========  =========  ========  ===  ===============

The slew-repair ECO found nothing to repair (0 slew and 0 capacitance
violators at SS and FF), where T1 had 16 slew misses at SS: the margins at
placement and global route had buffered the long nets. The stage then stopped
at a 'return' outside a procedure (ORFS sources run scripts at the top level);
it now exits without writing a database (commit 0a0bf90), and the rest of the
round was run by hand in the same order as flow-top-final. The Vt swap undid
its only round, since hold was already negative.

Sign-off groups run on T2:

==============  =======  ================================================
Group           Verdict  Items that failed
==============  =======  ================================================
slack           FAIL     hold/func/FF and hold/shift/FF: -13.2 ps, 4 of
                         4192 endpoints, u_hints_out.store_data[2][0] to
                         rh_data[0]
clocks          FAIL     port_skew at SS, TT, FF: 16 of 172 port registers
                         up to 101.6 ps after the mean
                         (u_ingest.u_status_queue.record[8]); clock-pin
                         slew at TT on 24 pins, worst 189 ps at
                         u_hints_out.rh_data[0]
electrical      pass     (only the pending slew row, now removed)
crossings       pass     (only the pending crossing row, now removed)
levels          open     the decoder's GDS was written again after R2
                         (its sign-off then passed again)
sdc and others  pass     constrained, exceptions, corners, parasitics too
==============  =======  ================================================

The hold path's capture clock runs through clock gate _9014_ to the leaf net
clknet_1_1_0__4653_, whose 7 sinks lie between x 41.9 and 179.3 um: 61.6 ps of
wire and 186 ps of slew at rh_data[0] CLK at FF (runs/reports/worst_paths_r3_t2.txt).
The other clock-slew pins and the port-skew registers were not traced.

4. Flat timing
==============

flat_timing.tcl now counts the port budgets from the top's own registers, as
the top's run does (section 5 of the first-pass record). It was run on the
first-pass layouts with the slew ECO on the top (variant eco1: slice R1,
decoder R2, T1 after eco_repair_design.tcl):

=====  ======  =========  =========
Mode   Corner  Setup ps   Hold ps
=====  ======  =========  =========
func   SS      +15.0      +22.2
func   FF      +220.9     +2.5
shift  SS      +3791.2    +22.2
shift  FF      +4202.7    +2.5
=====  ======  =========  =========

The top's input pin registers, which missed by 20.6 ps with the mean over every
level's registers, now meet. At FF slices 2 and 3 take their clock 42 to 45 ps
before the top's registers. Flat timing was not run on R3 and T2.

5. Own checks on the final databases
====================================

make flow-targets CHECK_STAGE=6_final passed on slice R3, decoder R2 and top
T2: utilization judged on the placed databases (52.2%, 49.2%), channels 11.69,
2.14 and 2.24 um, Revision B strip 11.91 um, SLVT 17.1%, 11.7% and 10.6%, chains
within 800. make scan-shift SCAN_STAGE=6_final flushed every chain of the three
levels.

6. Not checked
==============

T2's remaining sign-off groups, flat timing on R3 and T2, and Revision B were
not run. The decoder's GDS had been written again by the finish target during
T2, so its full sign-off ran again on it: SIGNOFF PASS, 27 groups, record
within 2% of R2's figures.
