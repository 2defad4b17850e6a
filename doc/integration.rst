.. ---------------------------------------------------------------------------
.. integration.rst  Bracken-TLC integration notes for the chip team
.. ---------------------------------------------------------------------------

=============================
Bracken-TLC integration notes
=============================

1. Design
=========

Bracken-TLC is delivered as one hard block, ``bracken_top``, built in ASAP7 and
routed up to M7. Its die is 627.318 x 313.740 um (196,815 um2), with signal
pins on the south and west edges only, and its supplies are taken from an M8
and M9 mesh under a bump grid. The block holds four slice partitions and one
decoder partition, each a routed macro.

Two revisions are delivered. Both are signed off, with the partitions of slice
run R8 and decoder run R9 inside. Release 1.0 built both again from a clean
checkout (runs R10, R11, T8 and B4), with the same netlists and parasitics,
so every figure in these notes holds for it.

==========  ====  ======================================================
Revision    Run   Difference
==========  ====  ======================================================
A           T7    base port budgets
B           B3    sector-in and correction-out budgets raised, the 66
                  correction-out pins moved 60 um east in their order,
                  11 hold delay cells removed and 13 cells changed to a
                  faster Vt on port paths
==========  ====  ======================================================

Port functions, records and protocols are given in the interface document.
Every figure below names the run that produced it.

2. Pin map
==========

Pins are placed on the die boundary and measured at their centres from the
die's lower-left corner. The south pins lie on M5 with a pitch of 0.48 um
(ten M5 tracks), centred on the central column, with their centres at
y = 0.042 um. The west pins lie inside the horizontal channel between the
slices, first on M4 at 0.096 um and then on M6 at 0.128 um, with their centres
at x = 0.042 um (M4) and x = 0.035 um (M6). The pin shapes are 0.024 x
0.084 um on M5, 0.084 x 0.024 um on M4 and 0.070 x 0.032 um on M6. The block
has 289 signal pins in each revision.

Each row of the tables below is a run of consecutive pins of one bus on one
layer. Bits are listed in placement order, and the first bit named lies at the
first coordinate, which is the west end on the south edge and the south end on
the west edge. The tables and the per-pin list ``bracken_top_pins.csv`` in
this folder, one row per pin and revision, are generated from the routed
databases by ``scripts/pin_map.tcl``. They give the pins of T7 and B3, read
from their routed databases and checked against their DEF files.

2.1 South edge, Revision A
--------------------------

The south edge of run T7 carries 133 pins, listed below. Sector-in is placed
lane by lane from lane 3 to lane 0, each lane's symbol followed by its
reliability.

========  ========  =====  =====  =========  ========  =========
Bus       Bits      Width  Layer  First, um  Last, um  Pitch, um
========  ========  =====  =====  =========  ========  =========
si_valid  --        1      M5     281.964    --        --
si_ready  --        1      M5     282.444    --        --
si_data   63 to 56  8      M5     282.924    286.284   0.48
si_data   39 to 30  10     M5     286.764    291.084   0.48
si_data   55 to 52  4      M5     291.564    293.004   0.48
si_data   29 to 20  10     M5     293.484    297.804   0.48
si_data   51 to 48  4      M5     298.284    299.724   0.48
si_data   19 to 10  10     M5     300.204    304.524   0.48
si_data   47 to 44  4      M5     305.004    306.444   0.48
si_data   9 to 0    10     M5     306.924    311.244   0.48
si_data   43 to 40  4      M5     311.724    313.164   0.48
clk       --        1      M5     313.644    --        --
co_valid  --        1      M5     314.124    --        --
co_ready  --        1      M5     314.604    --        --
co_data   63 to 0   64     M5     315.084    345.324   0.48
========  ========  =====  =====  =========  ========  =========

2.2 South edge, Revision B
--------------------------

The south edge of run B3 is listed below. Only the correction-out pins differ
from Revision A, each 60.000 um further east, in the same order and on the
same layer.

========  ========  =====  =====  =========  ========  =========
Bus       Bits      Width  Layer  First, um  Last, um  Pitch, um
========  ========  =====  =====  =========  ========  =========
si_valid  --        1      M5     281.964    --        --
si_ready  --        1      M5     282.444    --        --
si_data   63 to 56  8      M5     282.924    286.284   0.48
si_data   39 to 30  10     M5     286.764    291.084   0.48
si_data   55 to 52  4      M5     291.564    293.004   0.48
si_data   29 to 20  10     M5     293.484    297.804   0.48
si_data   51 to 48  4      M5     298.284    299.724   0.48
si_data   19 to 10  10     M5     300.204    304.524   0.48
si_data   47 to 44  4      M5     305.004    306.444   0.48
si_data   9 to 0    10     M5     306.924    311.244   0.48
si_data   43 to 40  4      M5     311.724    313.164   0.48
clk       --        1      M5     313.644    --        --
co_valid  --        1      M5     374.124    --        --
co_ready  --        1      M5     374.604    --        --
co_data   63 to 0   64     M5     375.084    405.324   0.48
========  ========  =====  =====  =========  ========  =========

2.3 West edge, both revisions
-----------------------------

The west edge carries 156 pins, listed below, and is the same in runs T7 and
B3. The M4 pins were placed in the port order of the database, which sorts
bus bits as text, so ``ss_data`` and ``rh_data`` run 0, 10 to 16, then 1 to 9.
The 45 M6 pins lie on M6 tracks within the height of the M4 pins.

==============  ========  =====  =====  =========  ========  =========
Bus             Bits      Width  Layer  First, um  Last, um  Pitch, um
==============  ========  =====  =====  =========  ========  =========
ss_data         0         1      M4     151.116    --        --
ss_data         10 to 16  7      M4     151.212    151.788   0.096
ss_data         1 to 9    9      M4     151.884    152.652   0.096
ss_ready        --        1      M4     152.748    --        --
ss_valid        --        1      M4     152.844    --        --
rh_data         0         1      M4     152.940    --        --
rh_data         10 to 16  7      M4     153.036    153.612   0.096
rh_data         1 to 9    9      M4     153.708    154.476   0.096
rh_ready        --        1      M4     154.572    --        --
rh_valid        --        1      M4     154.668    --        --
rst_n           --        1      M4     154.764    --        --
ring_clk        --        1      M4     154.860    --        --
ring_in_data    0 to 7    8      M4     154.956    155.628   0.096
ring_in_frame   --        1      M4     155.724    --        --
ring_out_data   0 to 7    8      M4     155.820    156.492   0.096
ring_out_frame  --        1      M4     156.588    --        --
ring_rst_n      --        1      M4     156.684    --        --
scan_en         --        1      M4     156.780    --        --
scan_in         47 to 0   48     M4     156.876    161.388   0.096
scan_out        47 to 45  3      M4     161.484    161.676   0.096
scan_out        44 to 0   45     M6     151.184    156.816   0.128
==============  ========  =====  =====  =========  ========  =========

3. Port budgets
===============

A port budget is the share of its clock's period that belongs to the logic and
wiring outside the block. For an input it is the latest arrival at the pin, and
for an output the time that the outside needs after the pin, both counted from
the clock edge as it reaches the block's registers (the mean arrival over the
registers of that clock). The clock latency inside the block is therefore not
charged to the outside. The block keeps the rest of the period, less 28 ps of
setup uncertainty. At Revision A's sector-in budget, for example, the outside
has 423 ps and the block 941 - 423 - 28 = 490 ps. The hold budget is zero at
all ports, and the outside need not add hold margin.

The budgets of the functional mode are listed below for both revisions, as
set in the constraints of each revision and held by their sign-off
configurations.

===================  ======================================  ========  ===========  ===========
Interface            Ports                                   Clock     Revision A   Revision B
===================  ======================================  ========  ===========  ===========
Sector-in            si_valid, si_data, si_ready             clk       45%, 423 ps  55%, 517 ps
Correction-out       co_ready, co_valid, co_data             clk       42%, 395 ps  52%, 489 ps
Sector status        ss_valid, ss_data, ss_ready             clk       40%, 376 ps  40%, 376 ps
Retry hints          rh_ready, rh_valid, rh_data             clk       40%, 376 ps  40%, 376 ps
Control ring         ring_in_*, ring_out_*                   ring_clk  50%, 4 ns    50%, 4 ns
Scan chains 0 to 46  scan_in, scan_out                       clk       50%, 470 ps  50%, 470 ps
Scan chain 47        scan_in[47], scan_out[47]               ring_clk  50%, 4 ns    50%, 4 ns
Scan enable          scan_en                                 --        held at 0    held at 0
===================  ======================================  ========  ===========  ===========

In the functional mode ``scan_en`` is held at 0 by case analysis and starts no
path, and ``scan_in`` and ``scan_out`` have a hold check only. In the shift mode
all ports have 50% of the 10 ns period, and ``scan_en`` is timed for setup and
hold at every level, to each scan flop's enable and each clock gate's test
enable. The inputs are assumed to be driven by a BUFx4_ASAP7_75t_L and the
outputs to drive 5 fF, and each port has a buffer inside the block.

Both revisions meet their budgets at SS for setup and FF for hold, the
corners where the closest port paths have their least slack. The closest port paths of
each revision, read from the sign-off timing of T7 and B3, are listed below.

==============  ==========================  ==========================
Port path       Revision A, T7              Revision B, B3
==============  ==========================  ==========================
Setup, input    ``co_ready``, 46.8 ps       ``si_data[6]``, 18.9 ps
Setup, output   ``rh_valid``, 17.4 ps       ``rh_valid``, 18.7 ps
Hold, input     ``ss_data[5]``, 16.3 ps     ``si_data[29]``, 15.8 ps
Hold, output    ``co_data[28]``, 47.6 ps    ``scan_out[46]``, 52.4 ps
==============  ==========================  ==========================

In Revision B the raised budgets leave ``co_ready`` with 36.5 ps of setup
slack and the correction-out outputs with 177.7 ps or more, against 46.8 ps
and 316.5 ps in Revision A.

4. Clocks and resets
====================

4.1 Clocks
----------

The block has two clocks, listed below. ``clk`` runs at 1.0625 GHz and is
timed at a period of 941 ps. ``ring_clk`` is asynchronous to ``clk``, and the
block makes no assumption about their phase. Every path between them is bounded
inside the block to one ``clk`` period and needs no constraint outside it.

=========  =====  ==========  ============  ===================================
Clock      Pin    Functional  Shift         Registers
=========  =====  ==========  ============  ===================================
clk        south  941 ps      10 ns         1,639 of the top, and the partitions
ring_clk   west   8 ns        10 ns         103, the control ring
=========  =====  ==========  ============  ===================================

Both clocks carry 28 ps of setup and 8 ps of hold uncertainty. The clock
trees inside the block are built and frozen. Their mean insertion delay, from
the clock pin to the top's registers, is given below for both revisions, as
measured by sign-off with each register's arrival taken midway between its
early and late arrival.

=========  ========  ========  ========  ========  ========  ========
Clock      T7, SS    T7, TT    T7, FF    B3, SS    B3, TT    B3, FF
=========  ========  ========  ========  ========  ========  ========
clk        622.4 ps  468.9 ps  382.6 ps  622.5 ps  469.1 ps  382.8 ps
ring_clk   249.2 ps  187.6 ps  152.9 ps  249.8 ps  188.2 ps  153.5 ps
=========  ========  ========  ========  ========  ========  ========

The slew at a register clock pin is at most 24.3 ps at TT in both T7 and B3,
against the specification's limit of 60 ps. The port registers of ``clk`` lie
within 28.0 ps (T7) and 28.3 ps (B3) of the mean arrival, against the
specification's limit of 47.05 ps. Those of ``ring_clk`` lie within 9.1 ps
(T7) and 9.2 ps (B3), against 400 ps.

4.2 Resets
----------

Both resets are active low and asynchronous at their pins. Each is sampled by
a two-flop synchronizer on its clock and then acts synchronously, because
the kit's scan flops have no asynchronous reset. Each clock must therefore run
while its reset is low. The core reset reaches each partition through two more
register stages, and a partition's reset starts and ends two ``clk`` cycles
after the top's.

The minimum low times are listed below.

============  ===================  ==================================
Reset         Minimum low time     Clock that must run
============  ===================  ==================================
rst_n         8 clk cycles         clk
ring_rst_n    4 ring_clk cycles    ring_clk
============  ===================  ==================================

These minimums were derived from the RTL and checked in four-state
simulation. Each stage between the pin and a register is a plain flop, which
keeps the length of a reset, and each register sees as many reset cycles as
the synchronizer's first stage sampled the pin low. The top's registers must
still be held when the partitions' outputs first become known, one cycle after
the partitions' reset starts. ``rst_n`` therefore needs three sampled edges.
The project's reset X simulation, repeated with shorter resets, agrees. With
three sampled edges all control outputs are known after release, and with two
``co_valid`` and ``rh_valid`` stay unknown for the 4,000 cycles checked. The
ring has no pipeline and needs one sampled edge, and runs with one and two
edges passed. One edge is added to each for a first sample that the
synchronizer may miss, which gives 4 and 2 cycles, and the requirements double
those.

Within three ``clk`` cycles of ``rst_n`` falling, ``si_ready``, ``ss_ready``,
``co_valid`` and ``rh_valid`` are low. After release the block loads its working
configuration through the ring handshake before it raises ``ss_ready``, so the
outside must wait for ``ss_ready`` rather than count cycles. A path from a reset
pin to its synchronizer is bounded to one period of its clock inside the block.

5. Scan
=======

The block has 48 scan chains, shifted from ``scan_in`` to ``scan_out`` while
``scan_en`` is 1. In the functional mode ``scan_en`` must be held at 0. In
the shift mode both clocks run at 10 ns, and chain 47 shifts on ``ring_clk``,
so ``ring_clk`` must be pulsed with ``clk``. Clock gates take ``scan_en`` as
their test enable, and gated registers shift like the others. The chains, as
traced on the routed databases of T7, R8 and R9, are listed below. Those of
B3 were not traced.

===========  ================  ========  ===============
Bits         Chains of         Clock     Flops per chain
===========  ================  ========  ===============
[7:0]        u_slice0          clk       466 to 467
[15:8]       u_slice1          clk       466 to 467
[23:16]      u_slice2          clk       466 to 467
[31:24]      u_slice3          clk       466 to 467
[43:32]      u_decoder         clk       584 to 585
[46:44]      top core logic    clk       546 to 547
[47]         control ring      ring_clk  103
===========  ================  ========  ===============

A full load therefore takes 585 shift cycles. The top passes the partitions'
chains to its pins through buffers only. Each scan flop passes its SI inverted,
as described in section 1 of the scan document, and the patterns must allow
for it. Only the functional and shift modes are constrained, and capture is
timed as functional operation with ``scan_en`` at 0.

6. Power
========

6.1 Supply hookup
-----------------

The block is fed from above through bumps on a square grid centred on the
die. VDD and VSS alternate along the rows and columns, as listed below.

===============  =========================================================
Property         Value
===============  =========================================================
Pitch            45 um in x and in y
Array            14 columns by 7 rows, 98 bumps, 49 for each rail
Rails            VDD where column + row is even
First bump       column 0, row 0 (VDD) at x = 21.2 um, y = 21.9 um
Pad              16 um
===============  =========================================================

The block's supply pins are the straps of its M9 mesh, 1.5 um wide and running
from y = 1.071 to 312.669 um. There are 125 VDD straps at x = 4.95 + 5 k um
and 124 VSS straps at x = 7.45 + 5 k um. Each bump column lies midway between
a VDD and a VSS strap, which puts three straps of each rail under each pad. Below
the M9 mesh an M8 mesh of the same width and pitch runs east to west, and M7
straps of 0.544 um at 10.8 um per rail cover the die. Each partition takes its
supply from those M7 straps through its M6 pins (26 shapes a rail on a
slice and 18 on the decoder).

6.2 Static drop
---------------

The static drop limit of 3% of the 0.7 V supply (21 mV) is shared as 1% inside
each partition, measured from its M6 pins, and 2% in the top, measured from
the bumps. The top's analysis feeds each rail at three points on each strap
under its bumps (441 points a rail) and draws each partition's current at its
M6 pins. The measured drops are listed below. The slice's and the top's are
estimates, since the slices' currents rest on the SRAMs' typical-only models.

===============  ======  ======  ======  ===========================
Level            Run     VDD     VSS     Limit
===============  ======  ======  ======  ===========================
bracken_top      T7      1.669%  1.617%  2%
bracken_top      B3      1.669%  1.617%  2%
bracken_slice    R8      0.453%  0.448%  1%
bracken_decoder  R9      0.277%  0.223%  1%
===============  ======  ======  ======  ===========================

The worst points of the top lie in u_slice1 (VDD, 11.7 mV) and u_slice2 (VSS,
11.3 mV) in both runs. Added to the drop inside a slice in R8, a rail loses at
most 2.12% (VDD) and 2.06% (VSS) between the bumps and a cell. The block draws
265.8 mW at TT in the workload of the top-level bench in both T7 and B3 (an
estimate), about 0.38 A, which is 7.7 mA for each bump of a rail.

7. Views and corners
====================

``make views`` writes the views of each revision and level into
``build/handoff/REVISION/LEVEL/``, together with a manifest of the sources
that each view was written from. The views are listed below.

===============  ============================================================
View             Content
===============  ============================================================
GDS              routed layout, the top's with its partitions
LEF              abstract with pins and obstructions
Liberty          timing model at SS, FF and TT, each written in a session
                 of its own corner from an SDC without set_driving_cell
Verilog          routed netlist
SPEF             extracted parasitics, one file for each corner
SDC              constraints of the modes func and shift
===============  ============================================================

Each Liberty view is written without the input driving cell, because the
timing-model writer would otherwise add that cell's delay to each arc (about
25 ps on the clock port). The integrator's driver takes its place. The
three corners are listed below. The SPEF is the same at all corners, because
the kit has one set of extraction rules.

======  =========  ===========  ========================================
Corner  Supply     Temperature  Used for
======  =========  ===========  ========================================
SS      0.63 V     100 C        setup, and hold
FF      0.77 V     0 C          hold
TT      0.70 V     25 C         power, clock-pin slew
======  =========  ===========  ========================================

The SRAMs inside the slices have a typical view only (0.7 V, 25 C), and their
delays carry a derate of 10% in place of the cells' 5%. A view that includes a
slice, as the top's does, rests partly on those models, and its SRAM paths are
estimates.

8. Revision B
=============

Revision B is a pin and timing ECO on Revision A's routed top. Its sign-off
configuration freezes the items below against the database of T7, and B3
passed that check with no change to any of them.

===========  ============================================================
Frozen       Meaning
===========  ============================================================
ports        port names and directions
logic        logic function of the netlist
clock_tree   clock buffers, clock gates and their connections
pin_order    order of the pins along each edge
outline      die outline
===========  ============================================================

At most 5% of the top's cells may be added or moved. The cell changes of B3
against T7 are listed below. B3 has 15,288 placed cells.

=====================  =====  ==================================================
Change                 Count  Cells
=====================  =====  ==================================================
Added or moved         0      --
Removed                11     hold delay cells on sector-in and correction-out
                              port paths
Changed to faster Vt   13     12 hold delay cells, HB4xp67 from R to L, and the
                              input buffer of ``co_ready``, BUFx2 from L to SL
Changed in drive       0      --
=====================  =====  ==================================================

A Vt change keeps the cell's footprint and pins, and the frozen check counts
the 13 changed cells as resized. The ECO moved the 66 correction-out pins
60 um east and routed again the 76 nets that it touched, and the frozen check
finds 236 nets routed differently from T7. No clock cell was changed. The
partitions of Revision B are Revision A's databases and GDS, unchanged, signed
off by R8 and R9.

9. Known limitations
====================

The limitations below are known at delivery.

* In release 1.0, a status record whose beats never come, directly ahead of
  an end record, holds that end record, since no later first beat drops it.
  Only ``rst_n`` clears this state (section 6.3 of the interface document).
  The outside must send the beats of each accepted record. Release 1.1 removes
  this limitation (section 10).
* Four mutants of the top-level bench survive in T7's sign-off. Three of
  them, in the solver's mask of element 21, the end-of-hints select and a
  point-failed load, were argued to be unobservable at the ports. The fourth,
  context 7 of the list-0 mask table, is reached by no run, and a formal proof
  shows that context 7 is never given out (section 1 of the proofs of the
  top's surviving mutants).
* The SRAM macros have a typical-only view, and the figures that rest on
  them are estimates: the slice's timing through the SRAMs and its Liberty
  views at SS and FF, the SRAM clock offsets, the block's power and the static
  drop of the slice and the top.
* The thinnest margins in the block, all of them met, are listed below.

  ==================  =====  =========  ==========================================
  Check               Run    Margin     Path or register
  ==================  =====  =========  ==========================================
  Top hold, FF        T7     2.0 ps     ``u_correction_out.in_data[13]`` to
                                        ``store_data[1][13]``
  Top hold, FF        B3     2.5 ps     the same path
  Decoder setup, SS   R9     4.2 ps     input ``dd_t[57]`` to
                                        ``u_input.response_t[57]``
  Slice port offset   R8     4.5 ps     ``u_request.u_locator_former.t[147]`` at
                                        FF, 42.5 ps from the mean against the
                                        specification's 47.05 ps
  ==================  =====  =========  ==========================================

  The top's hold path runs from a register on a free leaf to one behind a clock
  gate, whose clock arrives 52 ps later at FF in T7.

10. Release 1.2
===============

Release 1.2 is the delivered block. It is release 1.0 with two functional ECOs
on its routed top, in both revisions, and the partitions unchanged. Release 1.1
drops a status record whose beats never come. Release 1.2 also closes a sector
whose beats stop, drops the beats that are offered between tracks, and clears
STATUS.APPLIED from the write itself. The rules and their timing are given in
sections 5.1, 6.3 and 7.2 of the interface document as patched for release
1.2 (eco/release_1_1/lost_record.patch and eco/release_1_2/release_1_2.patch,
which make applies in turn to copies under build/release_1_1/src and
build/release_1_2/src).

The changes that the integrator sees are listed below.

===================  ==========================================================
Item                 Change
===================  ==========================================================
Ring register        RECORD_WAIT at address 0x05, read and write, reset value
                     31, [7:0]. Every value is taken. A write clears
                     STATUS.APPLIED until the core has loaded it between tracks
Record and sector    a record without beats is dropped, and a taken sector
wait                 without its next beat is closed, after 256 x (RECORD_WAIT
                     + 1) counted cycles of ``clk``, 8,192 after reset
Track-done flags     bit 1 (sequence error) is also set by a dropped record,
                     and bit 2 (protocol error) by a closed sector
Sector-in            open while the track is idle, except during a
                     configuration load. Beats taken then are dropped without
                     a flag
Ports, pins, budget  unchanged in both revisions
Views                the top's GDS, LEF, Liberty, netlist and SPEF are those of
                     the release 1.2 tops, flow variants base_1_2 (Revision A)
                     and revb_1_2 (Revision B), written by ``make views-1-2``
                     into build/handoff_1_2; the partitions' views are release
                     1.0's
===================  ==========================================================

The integrator sets RECORD_WAIT so that the limit lies above the read path's
longest gap between a status record and its sector's first beat, and between
two beats of a sector, since a later first beat finds its record dropped and a
later beat finds its sector closed. The reset value allows ten full-length
sectors (7.7 us).
