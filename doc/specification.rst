.. ---------------------------------------------------------------------------
.. specification.rst  Bracken-TLC design specification
.. ---------------------------------------------------------------------------

==========================
Bracken-TLC specification
==========================

1. Design
=========

Bracken-TLC is the track-level Reed-Solomon outer-code decoder of a hard-disk
drive SoC. The LDPC decoders of the read path deliver every sector of a track,
up to 1,000 data sectors of 4 KiB and 16 parity sectors. Symbol j of every
sector forms interleave j, a shortened codeword over GF(2^10), which gives
3,277 interleaves per track. Bracken-TLC forms the syndromes as the symbols
stream in, keeps the 4-bit reliabilities of up to 32 failed sectors, and after
the track decodes each interleave with the failed sectors as erasures. It
returns the corrections, and asks the LDPC side for retries of the worst sectors
while interleaves remain uncorrected.

The block is built in ASAP7 at 1.0625 GHz (941 ps) as three levels.

=================  ============  ==================================================
Level              Instances     Content
=================  ============  ==================================================
bracken_slice      u_slice0..3   syndromes and reliabilities of a quarter of the
                                 interleaves, ranking, erasure locator
bracken_decoder    u_decoder     errata solver, evaluator, Forney, retry sequencer
bracken_top        --            ingest, arbiter, correction-out, hints, control
                                 ring, resets
=================  ============  ==================================================

Ports, records, registers and the rules where requests meet are given in the
interface document. This document gives the function, the units and their
pipelines, the memories, clocks, resets, floorplan and power plan.

2. Code
=======

Every interleave is a shortened RS codeword with 16 parity symbols over GF(2^10)
with the primitive polynomial x^10 + x^3 + 1 and generator roots alpha^1 to
alpha^16. A data sector is 3,277 symbols (the last holds 8 data bits and 2 zero
bits). A parity sector carries 3,277 full symbols, and ingest masks no symbol.
A sector at position p contributes v alpha^(i p) to syndrome S_i of its
interleave. With f erasures and e errors an interleave is correctable when
2e + f <= 16; the acceptance limits of section 4.3 are tighter.

Interleave j belongs to slice j mod 4, at local index m = j div 4. Slice 0 holds
820 interleaves and slices 1 to 3 hold 819. A beat carries symbols 4m to 4m+3 of
one sector, so lane k feeds slice k and a full-length sector is 820 beats, the
last carrying lane 0 only.

3. Track operation
==================

3.1 Ingest
----------

For each sector the LDPC side sends a status record and then the sector's beats.
Every symbol updates the 16 syndromes of its interleave. For a failed sector the
slice also stores the symbol's reliability in the sector's slot. A 33rd failed
sector sets the overflow flag and is taken as passed.

A full track is 1,016 x 820 = 833,120 beats, or 0.784 ms at one beat per cycle.
The target of 0.8 ms leaves 16 cycles per sector (836 in all), so ingest never
stalls at a sector boundary: the weights of the next sector are computed from its
queued record during the current sector.

3.2 Pass
--------

The end record starts the pass once every slice has written its last syndrome.
The decoder requests interleaves 0 to L-1 in index order, each from its slice. A
slice answers an interleave with zero syndromes at once. Otherwise it ranks the
failed slots, forms the erasure locator and the modified syndromes of the
requested list, and returns them. The decoder solves the key equation,
evaluates the errata locator at every failed position, and accepts or rejects the
list by the rule of section 4.3. An accepted interleave sends its nonzero error
values to correction-out and is cleared in its slice. A rejected list is
followed by the next list, and after the last list the interleave stays
uncorrected.

3.3 Retry and done
------------------

If interleaves remain uncorrected and fewer than RETRY_MAX retries have run, the
decoder sends the hints once every correction has left correction-out. The LDPC
side re-decodes the worst sectors with the corrections applied and returns update
sectors of syndrome deltas, then an end record, and the next pass covers the
interleaves whose syndromes are not zero. A sector that the retry fully recovers
comes back as kind passed with its slot, and leaves the failed set. The track
ends with a track-done record holding the uncorrected count and the error flags.

4. Decoding rules
=================

4.1 Erasure lists
-----------------

Let F be the number of failed sectors. With F <= 16 one list erases every failed
sector. With F > 16 the slice ranks the failed slots by reliability, least
reliable first and ties to the lower slot number, and list k (k = 0 to 7) erases
the f = 14 - 2k first ranked. An f of 16 with F > 16 is never used.

4.2 Solve and evaluation
------------------------

The erasure locator is Gamma(x) = product over the erasures of (1 + X x), with
X = alpha^p, and the modified syndromes are T(x) = S(x) Gamma(x) mod x^16. The
errata Berlekamp-Massey solve starts from Gamma and T and runs 16 - f
iterations. It gives the errata locator Lambda(x) of degree up to 16, the
evaluator Omega(x) = S(x) Lambda(x) mod x^16, and the register length L_e, which
starts at f. The number of errors taken is e = L_e - f.

Lambda is evaluated at X^-1 of every failed slot. A root slot's error value is
X^-1 Omega(X^-1) / Lambda_odd(X^-1), where Lambda_odd holds the odd terms of
Lambda.

4.3 Acceptance
--------------

A list is accepted only when all of these hold:

* deg Lambda = L_e,
* Lambda has exactly L_e roots among the failed slots,
* 2 L_e - f <= 16 with F <= 16, or 2 L_e - f <= 14 with F > 16.

With F > 16 the limit of 14 leaves at least two syndromes to check each accepted
list. Without it, at F = 32 an interleave with errors in two unerased failed
sectors is fitted with one wrong error whose locator lands on one of the other
failed positions in about 16 cases of 1,023, and list 0 would be accepted with
up to 15 wrong values. The degree test rejects a solve whose length grew while
the locator's degree did not, as when T_14 is nonzero and T_15 is zero at
f = 14. With F = 15 or 16 and one list, one or no syndrome checks the result,
since passed sectors are trusted.

4.4 Retry hints
---------------

The decoder counts, for every failed slot, the uncorrected interleaves whose
list 0 erased it. The hints list the failed slots from the highest count down,
ties to the lower slot number, then an end-of-hints record with the uncorrected
count.

5. Units and pipelines
======================

5.1 Slice
---------

The slice's units are listed below.

=====================  =====================================================
Unit                   Structure
=====================  =====================================================
Input                  FIFO of headers and symbols; ig_hold from a flop
Weights                header queue of four; alpha^p and alpha^(i p),
                       i = 1 to 16, for the next sector, double-buffered;
                       slot table of 32 locators and failed marks
Syndrome update        16 GF(2^10) multipliers; the two interleaves of a
                       word accumulate over consecutive beats, then one
                       read-modify-write of the 320-bit word; read data is
                       registered at the macro pins
Reliability store      read-modify-write of one nibble per failed-sector
                       symbol in four 256x128 macros
Ranking                496 pairwise 4-bit comparisons and 32 population
                       counts of 31 bits in carry-save trees
Locator former         Gamma and T, one erasure per cycle, 32 multipliers
Request                zero check, response register held until acknowledged
=====================  =====================================================

5.2 Decoder
-----------

The decoder's units are listed below.

=====================  =====================================================
Unit                   Structure
=====================  =====================================================
Input                  response queue with one credit per outstanding request
Solver                 33 processing elements (errata locator up to degree
                       16, evaluator up to degree 15); one iteration per cycle
                       of two GF products summed and a select; the
                       discrepancy and decision are held in replicated
                       registers; result 18 cycles after the input register
Evaluator              EVAL_LANES lanes (8); Lambda_even, Lambda_odd and
                       Omega by Horner's rule, 17 cycles per slot, so 68
                       cycles per interleave at 32 failed slots
Forney                 one shared pipelined inverter and two multipliers
Sequencer              requests, list stepping, clears, uncorrected count,
                       erasure counts, hints, track done
Slot table             32 positions, failed marks and inverse locators
=====================  =====================================================

The solve of the next interleave overlaps the evaluation of the current one
through a double-buffered hand-off register.

5.3 Top
-------

The top's units are listed below.

=====================  =====================================================
Unit                   Structure
=====================  =====================================================
Ingest                 pin registers, status queue of four, framing check
                       and resynchronization, lane distribution, phases
Arbiter                request routing, round-robin response select into
                       one register at the decoder's input edge
Correction-out         queue of eight, packing of two per beat, pin register
Hints                  queue of four, pin register
Control ring           ring node on ring_clk with the registers
Configuration          working copy, four-phase handshake with the ring
Resets                 synchronizers and registered reset pipelines
=====================  =====================================================

6. Memories
===========

Each slice holds ten single-port macros, so the design holds 40.

=================  =============================  ==============================
Memory             Macros per slice               Organisation
=================  =============================  ==============================
Syndromes          four 256x128, two 256x64       two banks of 320-bit words,
                                                  512 words, 410 used; word w
                                                  holds interleaves 2w, 2w+1
Reliabilities      four 256x128                   interleave m in macro m mod 4
                                                  at address m div 4; 32
                                                  nibbles per word
=================  =============================  ==============================

The macros have only a typical timing view (218 ps clock to output, 50 ps setup
and hold), so they are timed with a 10% derate and their figures are estimates.
Read data is registered at the macro pins before any logic.

At full rate a slice receives one symbol per cycle, and a 320-bit word collects
two of them, so each word is read and written once per two beats. Words
alternate between the banks, so each bank sees one read and one write per four
beats. A reliability macro sees one read and one write per four beats. The
shortest sector length at which this holds is given in the interface document.

7. Clocks, modes and resets
===========================

The clocks are given below for both modes.

=========  ==========  ====================  =================
Clock      Port        Mode func             Mode shift
=========  ==========  ====================  =================
clk        clk         941 ps                10 ns
ring_clk   ring_clk    8 ns, asynchronous    10 ns
=========  ==========  ====================  =================

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. Setup is timed
at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates on cells and nets
and 10% on the macros. In mode shift scan_en is 1 and every chain shifts at
100 MHz. Clock gates are ICG cells with their test enable on scan_en.

Both resets are asynchronous at the pins and synchronized to their own clock,
and they act synchronously inside because the scan flops of the kit have no
asynchronous reset. The core reset reaches each partition through a registered
pipeline of two stages. rst_n must stay low for at least 8 clk cycles: two for
the synchronizer, two for the pipeline and the rest as margin for one cycle of
reset at every register. ring_rst_n must stay low for at least 4 ring_clk
cycles. Neither reset needs the other clock, and the configuration handshake
recovers from a reset of either side.

8. Floorplan
============

The die is a 2:1 rectangle with its long side to the south. The slices fill the
four quadrants around a central column, each mirrored so that its interface
corner faces the die centre.

=========  ===========  ============  =================
Slice      Quadrant     Orientation   Interface corner
=========  ===========  ============  =================
u_slice3   north-west   R0            south-east
u_slice2   south-west   MX            north-east
u_slice1   south-east   R180          north-west
u_slice0   north-east   MY            south-west
=========  ===========  ============  =================

The decoder sits at the north end of the central column with its pins on its
south edge. The top's centre region fills the column below it, and its I/O
registers lie at the column's south end. The sector-in pins run lanes 3 to 0 from
west to east at the foot of the column, and the correction-out pins lie east of
them. The 60 um of south edge east of the correction-out pins and a strip of at
most 12 um between the south-east slice and the die edge are kept free for
Revision B. The west pins lie at the height of the horizontal channel.

Top-level signals cross a partition only vertically on M7. Each slice's 320-bit
response leaves its interface corner and crosses one channel into the centre
region.

8.1 Sizes
---------

The sizes below are estimates from the plan's cell counts, to be fixed at RTL
freeze from placed databases.

================  ===========  ==============  ==========  ==================
Level             Cells        Macro area      Use         Outline
================  ===========  ==============  ==========  ==================
bracken_slice     20,000       12,640 um2      52%         about 230 x 130 um
bracken_decoder   24,000       --              50%         about 85 x 90 um
bracken_top       9,000 own    5 partitions    --          about 560 x 280 um
================  ===========  ==============  ==========  ==================

A slice's macro area is 8 x 16.72 x 84 + 2 x 16.72 x 42 = 12,640 um2. At 52%
with about 3,000 um2 of cells the core is about 30,000 um2, which is 230 x 130 um.
Two slices and the column give 2 x 230 + 85 plus two channels of 12 um, about
570 um of width; two slices and a channel give 2 x 130 + 12 = 272 um of height.

9. Power
========

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top repeats those rails and straps in its own rows, runs M7 straps over
the whole die, joined to the partitions' M6 pins, and carries an M8 and M9 mesh
that is fed at bump sites on M9. The static drop limit of 3% per rail is shared
as 1% inside each partition and 2% in the top, which is 14 mV of the typical
0.7 V supply. For the drop analysis each 256x128 macro counts as 2.5 mW and each
256x64 as 1.5 mW.

9.1 Bumps
---------

The bumps stand on a square grid centred on the die, and VDD and VSS alternate
along every row and column. Each rail therefore has a bump every 90 um along a
row or column and every 64 um on the diagonals. The grid is given below.

===============  ==========================================================
Property         Value
===============  ==========================================================
Pitch            45 um in x and in y
Array            14 columns by 7 rows, 98 bumps
Rails            49 VDD and 49 VSS, VDD where column + row is even
Pad              16 um
First bump       column 0, row 0 (VDD) at x0 = (W - 585) / 2 and
                 y0 = (H - 270) / 2, rounded to 0.1 um
Present die      W = 627.3 um and H = 313.7 um, so x0 = 21.2 um, y0 = 21.9 um
===============  ==========================================================

At 1.6 W/mm2 the die draws about 300 mW, or 0.43 A at 0.7 V, which is 8.9 mA for
each bump of a rail.

9.2 Grid
--------

The top's straps are listed below. Pitches are those of one net, and the VDD and
VSS straps of a layer alternate.

=====  ==========  =========  =========  ===========================================
Layer  Direction   Width, um  Pitch, um  Use
=====  ==========  =========  =========  ===========================================
M1     horizontal  0.018      0.54       rails of the top's rows
M2     horizontal  0.018      0.54       rails of the top's rows
M5     vertical    0.12       5.4        straps of the top's rows
M6     horizontal  0.288      5.4        straps of the top's rows
M7     vertical    0.544      10.8       over the die, down to M6 and the
                                         partitions' M6 pins
M8     horizontal  1.5        5.0        mesh
M9     vertical    1.5        5.0        mesh, under the bumps
=====  ==========  =========  =========  ===========================================

M8 and M9 carry no signal, so their straps are spaced at the wide-metal rule of
1.0 um and cover 60% of each layer. The M9 straps are phased so that every bump
column lies midway between a VDD and a VSS strap, and three straps of each net
then pass wholly under every pad. The sign-off configuration feeds each of those
straps at three points 6 um apart across the pad. Vias between M6 and M7 have a
cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, because
pdngen's default arrays break the kit's cut spacing above M6.

Each partition has M7 straps of its own at the top's pitch, placed so that one
VDD and VSS pair straddles the middle of its M6 supply pins. The drop analysis
draws a hardened partition's current at the middle of each of its pin shapes, and
without that pair the current would run along the 0.288 um pins to the nearest
M7 strap of its net.

9.3 Drop estimate
-----------------

The drop was estimated with OpenROAD's static analysis on the top's floorplan,
with the partitions as abstracts. It used the sign-off resistances (0.38 ohm a
square on M6 and 0.40 on M7 to M9), the feed points of the sign-off
configuration and a 0.7 V supply. Each partition drew 1.6 W/mm2 of its outline,
236.6 mW for the five. The top's own logic drew 14 mW, about 2 uW a cell, which
is what that density leaves a slice's logic beside its macros. On the present
floorplan that power was spread over the top's tap cells, and on the placed
database of the previous floorplan (303.2 um tall, same grid and bump pitch)
over its 7,087 placed cells, where the partitions read within 0.5 mV of the
figures below. The estimate came before any workload power of a routed top, so all figures
below are estimates; the sign-off drop of the routed top is in the README.

The worst point of each rail and the partitions' figures are listed below.

====  ==========  =====  ========  =========================  ===========
Rail  Worst drop  Share  At        Other slices               u_decoder
====  ==========  =====  ========  =========================  ===========
VDD   10.1 mV     1.44%  u_slice1  9.9 to 10.0 mV             5.7 mV
VSS   9.8 mV      1.39%  u_slice2  9.6 to 9.7 mV              5.5 mV
====  ==========  =====  ========  =========================  ===========

The top's placed cells read at most 6.2 mV, in the horizontal channel beside
the west slices. The drop is linear in the power, so with this distribution the
top's 14 mV is reached at about 340 mW. The top's own logic is the closer
margin. Charged with 1.6 W/mm2 of all the die outside the partitions (67.8 mW,
nearly five times the figure above), its placed cells in the centre region read
up to 22.7 mV (3.2%), so that logic must stay below about 40 mW.

10. Revision B
==============

Revision B tightens sector-in to 517 ps and correction-out to 489 ps and moves
the correction-out pins 60 um east with their order kept. It is a timing and pin
ECO on Revision A's routed database with the RTL unchanged and the clock tree
frozen.

Port budgets count from the mean clock arrival at the port registers, so the
tree's latency itself is not spent, but the frozen tree leaves the ECO no means
to move a port register's clock. Revision A must therefore keep 94 ps of setup
slack (517 - 423) on every sector-in path, including si_ready, and 94 ps plus
the delay of 60 um of route on every correction-out path, and the port registers
must lie within the clocks check's window of the mean arrival. This is checked on
Revision A's database before the tree is frozen.

Revision A's routed top kept that margin on every sector-in path and on the
correction-out outputs, but not from co_ready, whose path carried two hold
delay cells. The ECO therefore moves the pins and removes a hold delay cell
from a failing port path where the hold slack through it allows, and routes
only the touched nets. Its constraints are eco/revision_b/bracken_top_func.sdc,
its script flow/scripts/eco_revision_b.tcl and its sign-off configuration
signoff/bracken_top_revb.toml, which freezes ports, logic, clock tree, pin order
and outline against Revision A and holds the cells added or moved to 5% of the
top's cells. The partitions are those of Revision A.
