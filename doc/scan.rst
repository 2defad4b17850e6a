.. ---------------------------------------------------------------------------
.. scan.rst  Scan insertion and chain order
.. ---------------------------------------------------------------------------

====================
Bracken-TLC scan
====================

1. Insertion
============

Full scan is inserted by the project's own script, ``flow/scripts/scan_insert.tcl``,
in two steps of the flow.

===================  =====================  ====================================================
Step                 Flow stage             Action
===================  =====================  ====================================================
Swap                 after synthesis        every DFFHQN becomes the SDFH of the same drive and
                                            threshold; every SE pin, of flops and clock gates,
                                            joins ``scan_en``
Stitch               after global           chains are ordered by location and joined from
                     placement              ``scan_in`` to ``scan_out``
===================  =====================  ====================================================

Synthesis maps every register to DFFHQN, since DFFHQx4, which has no scan twin,
is barred. DFFHQN and SDFH both drive QN with the captured value inverted, so
the swap keeps the function. In shift every stage passes its SI inverted, so a
chain of n flops delivers bit k of the shifted pattern inverted n - k times; the
scan shift simulation allows for it. No scan flop has an asynchronous reset, and
the RTL has none.

Clock gates are ICGx1_ASAP7_75t_L cells, inferred by Yosys for every group of at
least eight registers that share an enable. Their SE pin is tied low by
synthesis and joined to ``scan_en`` by the swap, so every gated register shifts.

2. Chains
=========

The chains of each level follow the scan section of the interface document.

================  ======  ===========  =====================
Level             Chains  Ports        Clock
================  ======  ===========  =====================
bracken_slice     8       [7:0]        clk
bracken_decoder   12      [11:0]       clk
bracken_top       3       [46:44]      clk
bracken_top       1       [47]         ring_clk
================  ======  ===========  =====================

The top's ports [43:0] are wired to the partitions' chains in the RTL, so the
top stitches only its own registers. Each chain holds registers of one clock,
found by tracing each clock pin back through buffers and clock gates to its port,
so no chain needs a lockup latch. A chain holds at most 800 flops.

3. Order
========

The flops of one clock are grouped by the clock gate behind them, and the
flops on the root form one more group. A group is walked in bands of 10 um of
distance from the centre of that clock's scan pins, each band crossed in turn,
and the groups follow each other by angle around that centre, walked outwards
and inwards alternately. The order is then cut into chains of equal length.

Flops behind one gate thus follow each other in a chain. The clock tree leaves
gated and free branches tens of ps apart, which a direct QN-to-SI hop cannot
absorb as hold, so a hop between branches is made only where one group ends.

The first stage of a synchronizer (``stage1`` of ``bracken_sync``) is followed in
its chain by its own second stage, and a chain is never cut after a first
stage. A first stage then drives no register but its second stage, and no chain
ends on it.

The chain output leaves through the buffer that drove the tied-low ``scan_out``
port, or a new buffer where there was none, so the port's load does not rest on
a functional net.

4. Checks
=========

``scripts/check_floorplan.tcl`` walks every chain of a placed level from its
``scan_in`` port, through the buffers that repair added, to its ``scan_out``
port. It fails on a register left off every chain, a chain that mixes clocks,
a chain over 800 flops, a chain that ends on a synchronizer's first stage, and a
chain count that differs from section 2.
