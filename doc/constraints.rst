.. ---------------------------------------------------------------------------
.. constraints.rst  Timing constraints of every level and mode
.. ---------------------------------------------------------------------------

==========================
Bracken-TLC constraints
==========================

1. Files
========

Each level has one SDC file for each mode in ``constraints/``. Times are in ps
and capacitances in fF, the units of the ASAP7 Liberty.

=================  ==============================  ===============================
Level              Functional mode                 Scan shift mode
=================  ==============================  ===============================
bracken_slice      bracken_slice_func.sdc          bracken_slice_shift.sdc
bracken_decoder    bracken_decoder_func.sdc        bracken_decoder_shift.sdc
bracken_top        bracken_top_func.sdc            bracken_top_shift.sdc
=================  ==============================  ===============================

The flow is run with the functional file of each level. Every file is also read
as is by the sign-off timing, one session per mode and corner.

2. Clocks and modes
===================

The clocks of both modes are listed below. In the functional mode ``scan_en`` is
held at 0 by case analysis, so no path starts from it. In the shift mode it has
no case analysis and is timed like the other inputs (section 5).

==========  ======  ====================  ==================  ======================
Clock       Levels  Functional            Shift               Relation
==========  ======  ====================  ==================  ======================
clk         all     941 ps                10,000 ps           --
ring_clk    top     8,000 ps              10,000 ps           asynchronous to clk
==========  ======  ====================  ==================  ======================

Every clock carries 28 ps of setup and 8 ps of hold uncertainty in both modes.

3. Derates and views
====================

The derates of the table apply at every corner and mode. The SRAMs have only a
typical view, so their cell delays are derated twice as much as the cells'.
Figures that rest on that view are estimates.

===============================  =========  =========
Object                           Early      Late
===============================  =========  =========
Cell delays                      0.95       1.05
Net delays                       0.95       1.05
fakeram_256x128, fakeram_256x64  0.90       1.10
===============================  =========  =========

The SRAM derate stands only in the slice's files, since the decoder has no SRAM
and the top sees the slices through their own views.

4. Drivers and loads
====================

Every input, clocks and scan included, is driven by a BUFx4_ASAP7_75t_L, and
every output drives 5 fF.

5. Top port budgets
===================

A budget is the share of its clock's period that lies outside the die. It is set
as an input or output delay, counted from the mean clock arrival at the
registers (``at_mean_arrival``), so that it holds once the clock tree is built.
Every -min delay is 0.

===================  ======================================  =========  ===========  ===========
Interface            Ports                                   Clock      Func         Shift
===================  ======================================  =========  ===========  ===========
Sector-in            si_valid, si_data, si_ready             clk        45%, 423 ps  50%, 5 ns
Correction-out       co_ready, co_valid, co_data             clk        42%, 395 ps  50%, 5 ns
Sector status        ss_valid, ss_data, ss_ready             clk        40%, 376 ps  50%, 5 ns
Retry hints          rh_ready, rh_valid, rh_data             clk        40%, 376 ps  50%, 5 ns
Control ring         ring_in_*, ring_out_*                   ring_clk   50%, 4 ns    50%, 5 ns
Scan chains 0 to 46  scan_in, scan_out                       clk        50%, 470 ps  50%, 5 ns
Scan chain 47        scan_in[47], scan_out[47]               ring_clk   50%, 4 ns    50%, 5 ns
Scan enable          scan_en                                 clk,       held at 0    50%, 5 ns
                                                             ring_clk
===================  ======================================  =========  ===========  ===========

The scan ports have no functional budget in the specification. The chains get
the shift share of each mode's period, and in the functional mode only their
hold is checked (section 6). ``scan_en`` starts no path in the functional mode.
In the shift mode its paths to the SE pins of every scan flop and clock gate
are checked for setup and hold, against clk and also against ring_clk, which
clocks chain 47. The slice and the decoder give it the same budget at their
pins (section 7.2). Their timing views carry a hold arc and no setup arc at
that pin, so the top's own sign-off does not check the setup of ``scan_en``
into a partition. Only the flat timing of the top with its partitions covers
that path whole.

6. Exceptions
=============

The timing exceptions are given below. The scan exceptions stand in the
functional file of every level, the others in the top's files only. There is
no clock group and no false path on whole clocks, so every crossing keeps a
bound. The shift files hold no exception on ``scan_en``.

==========================  ==================================  ======================================
Paths                       Exception                           Reason
==========================  ==================================  ======================================
clk to ring_clk, and back   set_max_delay 941 ps                data behind a synchronized handshake
                            -ignore_clock_latency               settles within one core period,
                                                                before the request is seen
clk to ring_clk, and back   set_false_path -hold                hold has no meaning between
                                                                unrelated edges
rst_n                       set_max_delay 941 ps                asynchronous pin, sampled by its
                            -ignore_clock_latency               synchronizer within one cycle
ring_rst_n                  set_max_delay 8,000 ps              as rst_n, on ring_clk
                            -ignore_clock_latency
rst_n, ring_rst_n           set_false_path -hold                asynchronous pins
scan_in to any, any to      set_false_path -setup,              no mission data: scan_in reaches only
scan_out (functional mode)  functional mode only                SI pins, deselected by scan_en = 0;
                                                                setup is judged in the shift mode
scan_en (functional mode)   set_case_analysis 0,                held low in mission mode, so that the
                            functional mode only                scan flops stay off the port paths.
                                                                It is timed in the shift mode.
==========================  ==================================  ======================================

In the shift mode the crossings are bounded to the shift period. The
configuration inputs ``cf_`` of the decoder are timed like any other port, since
they come from registers of the core's working copy.

7. Partition ports
==================

7.1 Registered boundary
-----------------------

Every partition port, except ``clk``, is driven by a register on one side and
captured by a register on the other. Each port is therefore one register to
register path of the functional period, 941 ps less 28 ps of uncertainty, that
is shared between the partition and the top.

The top's share holds the longer part of every such path. A slice response
leaves the interface corner, crosses a channel of up to 12 um and runs through
the centre region to the arbiter, whose 4:1 select on the 320-bit response
stands in front of its register. Requests and ingest signals run the same
distance the other way. The partition's share holds only the port register's
clock-to-output or the capture register's setup, and the wire between that
register and the pin.

The split is 65% outside and 35% inside the partition, as derived below. The
uncertainty is charged to the partition side.

=========================  =============  =============================================
Item                       Value          Note
=========================  =============  =============================================
Period                     941 ps
Outside the partition      612 ps         65%: route across the channel and centre
                                          region, arbiter select, top register
Inside the partition       329 ps         35%: port register, wire to the pin
Uncertainty                28 ps          charged inside
Left inside                301 ps         for clock-to-output, or setup, and the wire
=========================  =============  =============================================

7.2 Delays by mode
------------------

The delays below apply to every input and output of the slice and the decoder,
``scan_en`` included. Every -min delay is 0.

==========  =================  ===============  ================
Mode        Period             Input, -max      Output, -max
==========  =================  ===============  ================
Functional  941 ps             612 ps (65%)     612 ps (65%)
Shift       10,000 ps          5,000 ps (50%)   5,000 ps (50%)
==========  =================  ===============  ================

In the shift mode the top passes the partition chains straight to its pins, so
the top and the partition share the period equally.

7.3 Measured at placement
-------------------------

At placement every partition port path meets the split (section 8). In both
partitions the worst path is ``rst_n``, which reaches the synchronous reset of
every register without a register stage of its own inside the partition.

8. Results at placement
=======================

The figures below are from detailed placement with the functional files,
at the slow corner for setup, with scan flops, clock gates, derates and
uncertainty, and ideal clocks. The top reads each partition through the view of
its placed database, with the partition's clock ideal as well. All figures are
estimates until the levels are routed and extracted, and the SRAM figures rest
on a typical-only view. ``make flow-report`` writes the reports and the worst
paths into each level's reports folder.

================  =========  ==========  ======  ===============  ====================================
Level             Setup WNS  Setup TNS   Use     Core             Worst path
================  =========  ==========  ======  ===============  ====================================
bracken_slice     +15 ps     0 ps        52.6%   242 x 136 um     ``rst_n`` port to the weights unit,
                                                                  7 stages
bracken_decoder   +41 ps     0 ps        49.6%   129 x 94 um      ``rst_n`` port to the sequencer,
                                                                  5 stages
bracken_top       -497 ps    -12,217 ps  --      625 x 301 um     ``ss_valid`` port to the status
                                                                  queue, 17 stages
================  =========  ==========  ======  ===============  ====================================

The top's failing paths lie in the ingest: from ``ss_valid`` and ``rh_ready``,
which cross about 250 um from the west pins to the column with no register at
the pin, and from the beat buffer's skid count into the status queue, up to 27
stages within one cycle.
