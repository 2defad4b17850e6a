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
Evaluator              EVAL_LANES lanes (4); Lambda_even, Lambda_odd and
                       Omega by Horner's rule, 17 cycles per slot, so 136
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

7.1 Clock trees
---------------

Each level has its own tree, built from BUFx12 buffers. The trees as signed
off are listed below. Sign-off takes each register's arrival midway between
its early and late arrival, and the mean arrival is taken over the level's own
registers. The spread is that between its earliest and latest register clock
pin at SS. The slew is the worst at a register clock pin at TT (limit 60 ps).
The port offset is the worst distance of a port register from the mean in mode
func over the three corners (limit 5% of the period, 47.05 ps for clk).

===============  ====  ===========  =====================  ========  ========  ===========
Level            Run   Clock pins   Mean arrival, SS / TT  Spread    Slew      Port offset
                                    / FF, ps
===============  ====  ===========  =====================  ========  ========  ===========
bracken_slice    R8    3,744        323.6 / 242.9 / 198.3  89.3 ps   38.1 ps   42.5 ps
bracken_decoder  R9    7,010        273.8 / 204.7 / 165.6  56.9 ps   20.4 ps   17.9 ps
bracken_top      T7    1,747        622.4 / 468.9 / 382.6  80.9 ps   24.3 ps   28.0 ps
bracken_top      B3    1,747        622.5 / 469.1 / 382.8  81.3 ps   24.3 ps   28.3 ps
===============  ====  ===========  =====================  ========  ========  ===========

The slice's clock pins include its ten SRAMs, and the top's the clock pins of
the five partitions. The slice's port offset is that at FF, and the others'
that at SS. The top's mean arrival and port offset are those of clk. Its
ring_clk tree reaches the mean at 249.2 ps at SS (T7), with its port registers
within 9.1 ps of it. B3 keeps T7's tree, as its frozen check confirms.

The flow's clock report reads the final databases of R8, R9 and T7 with the
flow's own constraints. It takes late arrivals at SS and early ones at FF,
each with its 5% derate, so its means lie above sign-off's at SS and below
them at FF. The clk registers behind clock gates, as the report gives them at
SS, are listed below.

===============  ====  ========  ========  ========  ================  ========
Level            Run   Mean,     Mean,     Gated     Branch means, ps  Widest
                       all       ungated   branches                    branch
===============  ====  ========  ========  ========  ================  ========
bracken_slice    R8    346.5 ps  346.8 ps  91        320.1 to 372.0    80.8 ps
bracken_decoder  R9    293.7 ps  291.1 ps  132       282.6 to 331.1    36.8 ps
bracken_top      T7    663.1 ps  661.0 ps  21        655.3 to 718.2    4.4 ps
===============  ====  ========  ========  ========  ================  ========

In the slice each SRAM hangs on a buffer of its own, tapped so that the SRAM
is clocked 60 to 100 ps ahead of the registers. At the tree stage of R8 the
SRAMs came 42.2 to 66.6 ps ahead at SS, four of them under that window
(u_reliability1 at 42.2 ps and u_syndrome_bank0_hi, bank0_lo and bank1_hi at
53.3 to 58.5 ps). On the final database of R8 the flow's clock report puts
all ten 68.7 to 93.6 ps ahead at SS, within the window. These offsets rest on
the SRAMs' typical-only view and are estimates. The record of the partition
clock trees traces the slice's spread to the branches behind clock gates,
which the tree builder balances only at their roots.

7.2 Resets
----------

Both resets are asynchronous at the pins and synchronized to their own clock,
and they act synchronously inside because the scan flops of the kit have no
asynchronous reset. The core reset reaches each partition through a registered
pipeline of two stages, so a partition's reset lags the top's by two cycles.
rst_n must stay low for at least 8 clk cycles and ring_rst_n for at least
4 ring_clk cycles, twice the lengths derived in section 4.2 of the integration
notes. Each clock must run while its reset is low. Neither reset needs the
other clock, and the configuration handshake recovers from a reset of either
side.

8. Floorplan
============

The die is a 2:1 rectangle with its long side to the south. The slices fill the
four quadrants around a central column, each mirrored so that its interface
corner faces the die centre. The decoder sits at the north end of the column
with its pins on its south edge. The top's centre region fills the column below
it, and its I/O registers lie at the column's south end.

The placement of the partitions in T7 is given below, in um from the die's
lower-left corner. B3 places them identically.

=========  ===============  ===========  ============  =================  ==================
Instance   Master           Quadrant     Orientation   Interface corner   Lower-left corner
=========  ===============  ===========  ============  =================  ==================
u_slice3   bracken_slice    north-west   R0            south-east         2.160, 162.288
u_slice2   bracken_slice    south-west   MX            north-east         2.160, 11.911
u_slice1   bracken_slice    south-east   R180          north-west         381.371, 11.911
u_slice0   bracken_slice    north-east   MY            south-west         381.371, 162.288
u_decoder  bracken_decoder  column       R0            south edge         248.208, 215.190
=========  ===============  ===========  ============  =================  ==================

The sector-in pins run lanes 3 to 0 from west to east at the foot of the
column, followed by clk and the correction-out pins. The west pins lie at the
height of the horizontal channel. Revision B moved the correction-out pins
60 um east into the south edge kept free for it, and routed them through the
strip of 11.911 um between u_slice1 and the die edge, which holds no rows. The
pin map of both revisions is given in section 2 of the integration notes.

Top-level signals cross a partition only vertically on M7. Each slice's 320-bit
response leaves its interface corner and crosses one channel into the centre
region.

8.1 Sizes
---------

The outlines were set at RTL freeze from the placed databases, and the die-area
goals of the sign-off limits were locked at them after the runs below, which
therefore did not judge them. The sizes as signed off are listed below, and
each lies under its goal.

================  ====  ======================  =============  ===========
Level             Run   Outline, um             Area, um2      Goal, um2
================  ====  ======================  =============  ===========
bracken_slice     R8    243.805 x 138.689       33,813.1       33,814
bracken_decoder   R9    131.026 x 96.232        12,608.9       12,609
bracken_top       T7    627.318 x 313.740       196,814.7      196,816
================  ====  ======================  =============  ===========

B3 has T7's outline. The cells of each level are counted below. Placed cells
exclude taps and fill and include the cells added by repair, hold cells among
them. Utilization counts cells, taps and macros over the core.

================  ====  ===========  ============  =========  ========  =========================
Level             Run   Synthesized  Placed cells  Registers  Macros    Utilization, placed /
                                                                        final
================  ====  ===========  ============  =========  ========  =========================
bracken_slice     R8    33,106       36,154        3,734      10 SRAMs  52.6% / 53.8%
bracken_decoder   R9    40,411       45,561        7,010      --        49.6% / 56.4%
bracken_top       T7    6,115        15,299        1,742      5 blocks  76.9% / 77.0%
bracken_top       B3    6,115        15,288        1,742      5 blocks  -- / 77.0%
================  ====  ===========  ============  =========  ========  =========================

The chip holds 164,500 logic cells over all its levels in T7, buffers and
ties aside. The top's placed utilization is that of T6's placed database, from
which T7 was built again at the tree step, and B3, an ECO, has no placement
step of its own. The decoder's final utilization is well above its placed one because the
clock tree and hold repair added cells after placement.

The outlines follow from the floorplan settings, as derived below.

* Slice. A slice's ten SRAMs take 8 x 16.72 x 84 + 2 x 16.72 x 42 =
  12,640 um2. With 4,515 um2 of synthesized cells, the floorplan of R8 held
  17,156 um2, which at 52% utilization and an aspect ratio of 0.565 gave a
  core of 241.596 x 136.350 um (32,942 um2 after rounding to whole rows and
  sites). A margin of at least 1.08 um on each side gives the outline.
* Decoder. Its 6,061 um2 of cells at 50% and an aspect ratio of 0.73 gave a
  core of 128.844 x 93.960 um (12,106 um2) in R9. The aspect ratio keeps at
  least 40 um of each north slice's column edge open below the decoder.
* Column. The decoder's width plus 4.32 um sets the column, and the placer
  moved each slice by less than a routing pitch to put its mirrored pins on
  track. The column is 135.406 um wide, with 2.243 and 2.137 um beside the
  decoder.
* Width. 2.160 + 243.805 + 135.406 + 243.805 + 2.142 = 627.318 um, the slices
  and the column between margins.
* Height. The partitions need 11.911 (Revision B strip) + 138.689 + 11.688
  (channel) + 138.689 + 2.160 = 303.137 um. Half the width, rounded up to whole
  rows of 0.27 um, is 313.740 um, so the 2:1 die sets the height and the north
  margin takes the remaining 12.763 um.

The channels of 11.688 um (horizontal) and 2.137 to 2.243 um (beside the
decoder) lie within the limit of 12 um.

8.2 Slice macros
----------------

The ten SRAMs of a slice stand upright in one row along its north edge, from
y = 52.4 to 137.4 um, with the two 256x64 of the syndrome banks stacked
1 um apart in one column. They form back-to-back pairs whose pin edges face
channels of 15 um, so that each pin edge faces logic. The columns of R8 are
listed below in the slice's own frame, from west to east.

=========================  ===============  ============  ===========
Macros                     Master           x, um         Orientation
=========================  ===============  ============  ===========
u_syndrome_bank0_hi        fakeram_256x128  1.08          MY
u_syndrome_bank0_lo        fakeram_256x128  32.80         R0
u_syndrome_bank1_hi        fakeram_256x128  49.52         MY
u_syndrome_bank1_lo        fakeram_256x128  81.24         R0
u_syndrome_bank0_top       fakeram_256x64   97.96         MY
u_syndrome_bank1_top       fakeram_256x64   97.96         MY
u_reliability0             fakeram_256x128  129.68        R0
u_reliability1             fakeram_256x128  146.40        MY
u_reliability2             fakeram_256x128  178.12        R0
u_reliability3             fakeram_256x128  194.84        MY
=========================  ===============  ============  ===========

The locator former and the port registers lie in the band along the south
edge, whose south-east interface corner holds no macro.

8.3 Partition pins
------------------

The partitions' signal pins are listed below by edge, as placed in R8 and R9,
in each partition's own frame.

================  =======================================  =====  =====  ====================
Level             Ports                                    Pins   Layer  Edge and extent
================  =======================================  =====  =====  ====================
bracken_slice     sd_*                                     374    M4     east, y 4.1 to 39.9
bracken_slice     ig_*, rq_*, st_*, clk, rst_n, scan_*     80     M5     south, x 203.8 to
                                                                         211.4
bracken_decoder   all                                      515    M5     south, x 0.8 to 116.8
================  =======================================  =====  =====  ====================

The slice's side pins are on M4 alone, because two copies are mirrored top to
bottom and no origin puts both M4 and M6 pins on their tracks then.

9. Power
========

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6 (26 shapes a rail on the slice and 18 on the decoder). The top repeats those
rails and straps in its own rows, runs M7 straps over the whole die, joined to
the partitions' M6 pins, and carries an M8 and M9 mesh that is fed at bump
sites on M9. The static drop limit of 3% per rail is shared as 1% inside each
partition and 2% in the top, which is 14 mV of the typical 0.7 V supply. For
the drop analysis of a slice each 256x128 macro counts as 2.5 mW and each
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

In the workload of the top-level bench the block draws 265.8 mW at TT (T7),
of which 261.1 mW in the partitions, each counted with the power of its own
run (62.65 mW for a slice in R8 and 10.52 mW for the decoder in R9). That is
0.38 A at 0.7 V, or 7.7 mA for each bump of a rail. B3 draws the same
265.8 mW. The figure rests on the SRAMs' typical-only view and on the
partitions' own power figures, and is an estimate.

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
then pass wholly under every pad. In T7 this gives 125 VDD straps at
x = 4.95 + 5 k um and 124 VSS straps at x = 7.45 + 5 k um, which are the
block's supply pins. The sign-off configuration feeds each strap under a pad at
three points 6 um apart, 441 points a rail. Vias between M6 and M7 have a
cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, because
pdngen's default arrays break the kit's cut spacing above M6.

Each partition has M7 straps of its own at the top's pitch, placed so that one
VDD and VSS pair straddles the middle of its M6 supply pins. The drop analysis
draws a hardened partition's current at the middle of each of its pin shapes, and
without that pair the current would run along the 0.288 um pins to the nearest
M7 strap of its net.

9.3 Static drop
---------------

The static drop of each level was measured by the sign-off runs with the
sign-off resistances and a 0.7 V supply, each partition from its M6 pins and
the top from its bump feed points with each partition drawing the power of its
own run. The results are listed below. The slice's and the top's figures rest
on the SRAMs' typical-only view and the macro powers above, and are
estimates.

================  ====  =================  =================  =====
Level             Run   VDD                VSS                Limit
================  ====  =================  =================  =====
bracken_slice     R8    0.453%, 3.17 mV    0.448%, 3.14 mV    1%
bracken_decoder   R9    0.277%, 1.94 mV    0.223%, 1.56 mV    1%
bracken_top       T7    1.669%, 11.7 mV    1.617%, 11.3 mV    2%
bracken_top       B3    1.669%, 11.7 mV    1.617%, 11.3 mV    2%
================  ====  =================  =================  =====

The top's worst points in T7 and B3 lie inside u_slice1 (VDD) and u_slice2
(VSS), half way up those slices. Adding the worst drop of an R8 slice to the top's
gives at most 2.12% on VDD and 2.06% on VSS from bump to cell, within the 3%
of a rail.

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

Revision A's routed top (T7) did not keep that margin on every path. Timed
against the Revision B budgets before the ECO, co_ready fell 46.8 ps short and
si_data[12] 35.0 ps short. The ECO therefore moves the pins and removes hold
delay cells from port paths where the hold slack through them allows. Each
cell on a port path still under 20 ps of setup slack is then tried one Vt
faster and, if the path still misses, one or two drives larger. A change
stays only while the hold slack through the cell keeps 15 ps at both corners.
Registers, clock cells and the partitions are never changed, and the ECO
routes only the touched nets. In B3 it removed 11 hold delay cells, changed 13
cells to a faster Vt and resized none, as given in section 8 of the
integration notes. Its constraints are eco/revision_b/bracken_top_func.sdc,
its script flow/scripts/eco_revision_b.tcl and its sign-off configuration
signoff/bracken_top_revb.toml, which freezes ports, logic, clock tree, pin order
and outline against Revision A and holds the cells added or moved to 5% of the
top's cells. The partitions are those of Revision A.
