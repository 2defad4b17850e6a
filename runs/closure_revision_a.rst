.. ---------------------------------------------------------------------------
.. closure_revision_a.rst  Closure of Revision A from the run records
.. ---------------------------------------------------------------------------

=========================================
Closure record: Revision A
=========================================

1. Design
=========

Revision A is the track-level Reed-Solomon outer-code decoder at the base
port budgets, 45% of the 941 ps period for the sector-in ports and 42% for the
correction-out ports. It is built in ASAP7 as four slice partitions with ten
SRAM macros each, one decoder partition and the top, which is routed to M7
against the views and GDS of the partitions. Slice R3, decoder R2 and top T3b
each gave SIGNOFF PASS in full in the third pass. In the fourth pass every
level was rebuilt by `make` at FLOW_CORES = 8 as slice R4, decoder R5 and
top T4. R5 passes, while R4 and T4 each miss one clock item. The fifth
pass rebuilt the partitions (R6, R7, both SIGNOFF PASS). The release run of
the sixth pass built every level by one `make signoff` (slice R8, decoder R9,
top T6): R8 and R9 pass, and T6 missed port skew. In the seventh pass the
top was built again by `make` from its tree step on R8 and R9 as T7, which
gave SIGNOFF PASS in full (record seventh_pass).

2. Violations met on the way to closure
=======================================

The classes of violation below were met from the first placement to the
fourth pass, in the order found. Each row gives the cause that the records
name, the fix, and the runs in which the violation was found and cleared.

==================  ========================================  ====================================  ==========  ===========
Class               Cause found                               Fix                                   Found       Fixed
==================  ========================================  ====================================  ==========  ===========
Setup, placement    cf_sector_len and cf_retry_max reached    both registered on entry to the       P2a         P2
                    the decoder's sequencer without a flop    decoder
Setup, placement    the top's ingest logic, from ss_valid,    pins registered and the status        P3b         T1
                    the beat buffer and rh_ready (-497 ps)    queue's decisions planned a cycle
                                                              ahead (3a9301a)
Routing overflow    17,985 overflows in the top's global      decoder at a 0.73 aspect ratio, at    not named   P3b (0)
                    route                                     least 40 um of each north slice's
                                                              column edge open
Hold, tree step     SRAMs on the tree builder's macro tree    SRAM clock pins off the clock net,    not named   R1, R2
                    (slice at -120.9 ps, decoder out of hold  each SRAM on its own buffer at a
                    buffers)                                  measured tap (c889fc4)
Router DRC          Metal Spacing on M4 between two 256x64    a 1 um gap between stacked macros     R1          R3 (0)
                    macros of the slice stacked with no gap
Setup, routed       on the decoder, seven dd_t and            Vt-swap ECO on paths within 10 ps of  R2, T1, R3  R2, T1, R3
                    dd_erasures inputs behind two HB4 hold    failing
                    cells each (-30.1 ps)
Port buffers        scan_in[4] of the slice met a flop        a buffer at every scan input          R1          R3
                    directly
Signal slew         16 pins of the top over 320 ps at SS      repair at 30% slew and 20%            T1          T2
                                                              capacitance margins
Crossings           unlisted crossings, and a synchronizer    crossings listed, the track-active    T1          T2
                    fed by the OR of two clk registers        register added (4b39188)
Port-register skew  u_syndrome.pending_valid of the slice     clock buffer of the late register     R3          R3
                    47.7 ps after the mean (limit 47.05 ps)   swapped to a faster flavour
                                                              (eco_port_skew.tcl)
Port-register skew  that ECO found 157 of the slice's 529     every timed port's cone walked,       R3          R4
                    port registers, and none on outputs       shorter leaves in the slice tree
Hold, FF            rh_data[0] of the top clocked behind      tree settings of trial c3c and the    T2          T3
                    gate _9014_ on a leaf net from x 41.9 to  leaf split of clock_leaf_fix.tcl
                    179.3 um (-13.2 ps)
Clock-pin slew      24 pins of the top over 60 ps at TT,      macro sinks in twos within 30 um, a   T2          T3
                    from clock gates and partition pins       buffer every 60 um, far sink groups
                    grouped within 487.6 um and leaf nets     on new buffers with repeaters
                    far from their buffers
Port-register skew  16 of the top's 172 port registers up to  buffer chains moved to other nets of  T2          T3
                    101.6 ps late, behind a status-queue      the tree at the tree step and after
                    leaf 200 um from its parent               routing (eco_clock_tap.tcl)
Routing rules       7,840 Min_Area and 739 Corner_Spacing     database written before extraction    T3          T3b
                    markers at the top, the patches dropped   in both routed ECO scripts
                    by extraction ahead of the tap ECO's
                    database write
Hold margin, SS     slice hold of +0.09 ps after the Vt-swap  Vt swap leaves clock cells alone and  R3          R4
                    ECO took the free tree's root buffers to  keeps hold above 10 ps
                    SLVT
Port budgets        SDC read before the clock wires were set  SDC read after the tree edits         R3          R4, R5
                    to M5, the mean arrival about 40 ps late
                    on the slice
Hold, views         partition views kept the data inputs'     views written without                 fourth      T4
                    driving cells, up to 32.5 ps of optimism  set_driving_cell                      pass
                    (decoder, SS)
SRAM clock tap      taps aimed 80 ps ahead of a mean that     mean without the SRAMs, aim 65 ps     R3          R4
                    counted the SRAMs' clock pins
Signal slew         a 93-load net of the slice at 330 ps      routed slew repair in                 R4          R4
                    against 320 ps at FF                      flow-slice-final
Flat hold           input registers of the top at -20.6 ps,   budgets counted from the top's        R1, R2, T1  eco1
                    their budgets counted from a mean over    registers
                    the registers of all levels
Levels              the decoder's GDS written again after R2  the decoder's sign-off run again      T2          T2
                                                              (PASS)
Signal slew,        a hold cell (HB4xp67, RVT) driving a      the routed repair swaps the driver    R6, R8      R8
routed              51 um scan hop of the slice (326 ps)      to a faster Vt before it buffers
Router error        DRT-1231 on a pin, in the routed          the retry frees the net of a named    R8          R8
                    repair's route                            pin; R8 needed no route
Flat setup, SS      169 ps edge into slice 2 from small top   every top net held to 100 ps in the   T4          T6
                    repeaters; views hold one setup value     top's flow (top_flow.sdc)
                    at an ideal edge
Hold, routed        T6's beat-buffer store registers at       slower Vt on the failing paths        T6          T6 (+0.3)
                    -15.1 ps at SS, their launch leaf moved   (eco_hold_swap.tcl)
                    134 ps ahead at the tree step
Port-register skew  the same leaf 53 ps early once routed;    the branch balance runs ahead of the  T6          T7 (28.0)
                    the tree step aimed its moves at the      moves; bounded routed tap ECO on
                    mean before the balance moved it 20 ps
Levels              a restarted make merged the partitions'   ORFS finish not called on a level     T6          T7
                    GDS again after their sign-off            whose final report and GDS stand
==================  ========================================  ====================================  ==========  ===========

The Vt-swap ECO cleared the routed setup misses in the same runs (decoder
-30.1 to +10.0 ps, top -32.8 to +19.0 ps, slice R3 -23.5 to +11.3 ps). On
the slice the port-register skew went from 47.7 to 46.9 ps (R3) and 41.8 ps
(R4), and hold at SS from 0.09 to 13.9 ps.

3. Final figures
================

The figures below are sign-off's at SS for setup and at FF for hold. R8
and R9 were built by one `make signoff` at FLOW_CORES = 8 (record
sixth_pass), and T7 by `make` from its tree step on them at the same count
(record seventh_pass). T6 is given beside them.

======================  ==============  ==============  ==============  ==============  =========
Figure                  Slice R8        Decoder R9      Top T7          Top T6          Limit
======================  ==============  ==============  ==============  ==============  =========
Verdict                 PASS            PASS            PASS            FAIL            --
Setup WNS               +16.9 ps        +4.2 ps         +17.4 ps        +16.8 ps        >= 0
Hold WNS                +9.7 ps         +9.4 ps         +2.0 ps         +2.6 ps         >= 0
Port-register skew      42.5 ps         21.8 ps         28.0 ps         53.3 ps         47.05 ps
Clock-pin slew, TT      38.1 ps         20.4 ps         24.3 ps         25.0 ps         60 ps
Static drop             0.45%           0.28%           1.67%           0.48%           1% / 2%
Router violations       0               0               0               0               0
======================  ==============  ==============  ==============  ==============  =========

4. Open and not checked
=======================

Every level of Revision A has SIGNOFF PASS in full, and signoff/pending is
empty. The port-register skew above is sign-off's worst over both modes and
every corner (R8's 42.5 ps is at FF, 39.9 ps at SS). Flat timing is the project's own check. On R8, R9 and T7 it reads
setup +17.4 ps and hold +15.6 ps at SS, and hold +2.0 ps at FF. The thinnest
margins are these.

==================  ==========  ==========================  ========  ==============================================
Item                Run         Figure                      Limit     Cause
==================  ==========  ==========================  ========  ==============================================
Hold margin, FF     T7          +2.0 ps                     0 ps      u_correction_out.in_data[13] on a free leaf
                                                                      to store_data[1][13] behind clock gate
                                                                      _8996_, clocked 52 ps later
Decoder setup       R9          +4.2 ps                     0 ps      the input dd_t[57] behind two HB4 hold cells
==================  ==========  ==========================  ========  ==============================================

The top's mutant check passes at 93.3% and 90.0% with four survivors.
Survivors 10, 109 and 97 are proved unobservable (formal/), and survivor 20 (context 7 of the list-0 mask table) is
proved unreachable in every cycle, the reset cycles included
(formal/context_seven). The proofs start from all zeros on a
single clock and were not checked against the mutated netlists of sign-off.
In T3b's equivalence check one of 6,056 compare points
(u_ingest.head_kind[2]) rests on 20,000 random cycles rather than a proof.
The antenna group was reported not applicable. A record without beats
directly ahead of an end record is held until rst_n (Bracken-TLC interface,
section 6.3).

Four fifths of the hold cells still serve scan hops that would keep 0 to
18 ps without them, and a lower margin on the SI pins alone was not tried.
The frame in which the SRAM taps are aimed reads the register
mean 24 ps earlier than the clock report on the same database, and the cause
was not found. The moves of clock_leaf_fix.tcl behind one gate can undo
each other.

In the sixth pass's release run the decoder was built at afe9839, the
slice's routed repair was run at 9aad1e7 and the top's hold ECO at a836a37;
the commits between them change no step run before. Release 1.0 then built
every level from one clean checkout of 48b84fb in one `make signoff` (R10,
R11, T8), with the netlists of R8, R9 and T7, and each level gave SIGNOFF
PASS, with the release bars too (record release_1_0). The records do not keep the causes of the
placement misses of P1a and P3a, nor how the pin-access failure of P3b's
global-route step (DRT-0073 on five pins) was overcome before T1 was
routed.

5. Release 1.1
==============

Release 1.1 drops a status record whose beats never come, by a functional
ECO on release 1.0's routed top (eco/release_1_1, record eco_release_1_1).
The ECO ran on T9, run M1's build of release 1.0's top, which repeats T8.
A first result, T10a, failed sign-off: a register of the status queue
differed from the patched netlist, since the script had matched a net
behind a wide compare on random words that almost never make it true, and
a substituted signal that the database carried in a buffer tree was moved
onto one copied gate, which broke the slew limit. After the fixes, T10
changed 110 registers and added 46, added 308 cells and removed 61, moved
none, with 0 router violations, 1.98% of the top's placed cells. Its
sign-off with `--record` gave SIGNOFF PASS with setup +20.2 ps at SS and
hold +2.5 ps at FF, above release 1.0's +17.4 and +2.0 ps, and the project's
checks passed on it. The release run at c03c33c (record release_1_1)
rebuilt it from a clean checkout as T12, with T10's cells, placements and
connections and 554 nets routed differently, and gave SIGNOFF PASS with the
release bars: setup +20.3 ps at SS, hold +2.5 ps at FF.

6. Release 1.2
==============

Release 1.2 closes a taken sector whose next beat does not come within the
wait limit, drops the beats offered between tracks, and clears
STATUS.APPLIED from the write itself, by a functional ECO on release 1.1's
routed top (eco/release_1_2, record release_1_2). The ECO ran on T14, release
1.1's top rebuilt from a clean build of 1c8cf54. Five results failed before
T15: three forms of the RTL that gated the framing check changed 249
registers and came to 4.4 to 5.1% of the top's cells, the script's hold step
stopped on a delay cell after a swap, and one routed result failed equiv on
a database net matched by signature alone. T15 moves the between-tracks
logic into the beat buffer and copies the patched cones down to registers:
22 registers changed and 3 added, 197 cells added and 88 removed, none
moved, 1.27% of the top's placed cells, with 0 router violations.
The top's routed slew repair then swapped one copied inverter to LVT,
which had kept five pins of its net over the slew limit. `make flow-top-1-2`
runs both steps; its run T17 repeated T15's cells, placements and routes
exactly, with that one swap. Sign-off gave SIGNOFF PASS with `--record` and then with `--release` (31 checks passed): setup +16.3 ps at SS, hold +2.7 ps at FF.
