.. ---------------------------------------------------------------------------
.. closure_revision_b.rst  Closure of Revision B from the run records
.. ---------------------------------------------------------------------------

=========================================
Closure record: Revision B
=========================================

1. Design
=========

Revision B is Revision A with the 66 correction-out pins moved 60 um east
along the south edge, in the same order, and with tighter port budgets: 55%
of the 941 ps period (517 ps) for the sector-in ports and 52% (489 ps) for
the correction-out ports, against 45% and 42% in Revision A. The RTL is
unchanged and the clock tree is frozen. The revision is a pin and timing ECO
(eco_revision_b.tcl) on the routed top of Revision A. Its last build is run
B3, made by `make signoff-revb-flow` at aa1ed22 on Revision A's top T7
(record seventh_pass). Its partitions are the databases of Revision A, slice
R8 and decoder R9, unchanged, and the top reads the same views and GDS.
Sign-off freezes the ports, logic, clock tree, pin order and outline against
T7 and bounds the cells added or moved at 5% of the top's cells. B3 gave
SIGNOFF PASS in full, and its flat timing with R8 and R9 met in both modes.
Earlier builds were B1 on T3b (SIGNOFF PASS) and B2 on T6, whose ECO
stopped on missed budgets.

2. Violations met on the way to closure
=======================================

The classes of violation below were met between Revision A's routed top and
the fourth pass. Each row gives the cause that the records name, the fix,
and the runs in which the violation was found and cleared. T3b was timed for
the first row with the Revision B constraints before the ECO.

================  ==========================================  ======================================  ==========  ========
Class             Cause found                                 Fix                                     Found       Fixed
================  ==========================================  ======================================  ==========  ========
Setup, ports      co_ready to four correction-out registers   the shared cell hold3600 at co_ready    T3b         B1
                  at the Revision B budgets (-39.3 ps at      removed, its loads moved to its input
                  SS). Two hold delay cells take 219 ps of    net and the gap filled
                  the worst path, whose hold slack is 60.5
                  ps at FF.
Port budgets      sign-off binds the first port entry that    locked top limits with those two        B1          fourth
                  matches, and the locked top limits name     entries at 55% and 52%, generated and               pass
                  the sector-in and correction-out ports.     checked in CI, included in the
                  B1's port check therefore held its SDC to   Revision B configuration
                  45% and 42%.
Levels            make flow-top-revb re-merged the            the decoder's sign-off run again on     R5          R5
                  partitions' GDS, which stamps the time      that GDS
                  into it, after their sign-off
Setup, ports      co_ready -89.0 ps and si_data -32.7 ps at   Revision A's port leaves set after the  B2          B3
                  SS after the ECO on T6: an early capture    branch balance (T7); the ECO times the
                  leaf, the moved pins' longer nets hidden    moved nets on their estimate and
                  by Revision A's extraction, and no data     swaps port-path cells to faster Vt or
                  path repair                                 larger drives
================  ==========================================  ======================================  ==========  ========

Design review finding S4 asked for 94 ps of setup slack on every sector-in
and correction-out path of Revision A. The sector-in inputs and the
correction-out outputs kept it, but co_ready had only +54.8 ps to
u_correction_out.skid_valid. Why the flow's hold repair placed two cells on
that path was not traced. The ECO removed hold3600 alone, which serves all
four failing paths (setup gain 106.4 ps, hold 60.6 to 25.4 ps), and
hold3808 stays. Its report gives the worst setup as -39.4 ps before and
+28.2 ps after. Sign-off's frozen check counted one cell removed and none
added, resized or moved. The correction-out outputs lost up to 50 ps to the
longer route to the moved pins (co_data[11], 261.7 to 211.6 ps).

3. Final figures
================

B3's sign-off, in full in both modes and recorded (record seventh_pass,
section 8), gave the figures below, with T7's for Revision A beside them.

======================  ==============  ==============  ==============
Figure                  B3              T7              Limit
======================  ==============  ==============  ==============
Verdict                 PASS            PASS            --
Setup WNS, SS           +18.7 ps        +17.4 ps        >= 0
Hold WNS, FF            +2.5 ps         +2.0 ps         >= 0
Hold WNS, SS            +15.7 ps        +15.6 ps        >= 0
Port-register skew      28.3 ps         28.0 ps         47.05 ps
Clock-pin slew, TT      24.3 ps         24.3 ps         60 ps
Static drop             1.67%           1.67%           2%
Placed cells            15,288          15,299          --
Router violations       0               0               0
======================  ==============  ==============  ==============

The frozen check counted 0 cells added and 0 moved, 11 removed (hold cells
on port paths) and 13 resized (Vt swaps), with 236 nets rerouted, and no
change to the ports, logic, clock tree, pin order or outline. The ECO's
extracted worst port path is si_data[6] at +20.7 ps. Flat timing with the
Revision B constraints reads setup +18.7 ps and hold +15.7 ps at SS, and
hold +2.5 ps at FF.

4. Open and not checked
=======================

B3 was built in the sixth pass's folder from T7. Release 1.0's `make
signoff` from a clean checkout of 48b84fb built it again as B4, with the same
netlist, and gave SIGNOFF PASS, with the release bars too (record
release_1_0). The ECO's Vt swaps
on hold cells take HB4xp67 flavours, which the flow's dont-use pattern bars
for new cells; they are twins of cells already placed, as in the routed
repair of Revision A. In the flow's final report 153 pins of B3 exceed the
flow's own slew target of 100 ps, against 52 of T7; the added ones lie on
the longer nets to the moved correction-out pins, and the worst in both are
scan_out ports at up to 485 ps. Sign-off's electrical check, at the
library's limits and the SDC's loads, passed on both.

The partitions have no separate Revision B sign-off. A configuration whose
frozen start is Revision A's database is refused by sign-off (ERROR frozen:
frozen.start is the final layout itself). Their verdict is therefore that of
R8 and R9, which B3's levels check found on the same GDS, and 0% of their
cells changed. In the decoder's
trial of that configuration every other group passed again, and the slice's
trial was stopped during mutants.

The sdc check noted that the flow entry of the design file names Revision
A's SDC, while the sign-off modes use the Revision B file. The groups
antenna, rebuilt, faults and record were reported not applicable. B1 was
built at 8 threads, and at another thread count the router can give a
different, equally checked route. `make flow-top-revb` on T3b gave a DEF and
netlist equal to B1's and a GDS that differs only in its date stamp.

The RTL is that of Revision A, and its open items of function carry over.
The mutant figures equal Revision A's (93.3% and 90.0%). On that RTL the
four top survivors are proved unobservable or unreachable by the proofs of
formal/, and a record without beats
directly ahead of an end record is held until rst_n (Bracken-TLC interface,
section 6.3).

5. Release 1.1
==============

Release 1.1's Revision B is Revision B's ECO run again on the patched
Revision A top (`make flow-top-revb-1-1`, variant revb_1_1), judged by
signoff/bracken_top_revb_1_1.toml, whose bench holds run lost and whose
[frozen] start is the patched top T10 (record eco_release_1_1). Run B6,
built by `make signoff-record` at RELEASE=1.1 (run M2), moved the 66
correction-out pins 60 um east, removed 12 hold cells and changed 11 cells
in Vt, with 0 cells added or moved and 0 router violations. Its sign-off
with `--record` gave SIGNOFF PASS at the Revision B budgets: setup +18.1 ps
at SS and hold +2.5 ps at FF, against B4's +18.7 and +2.5 ps. The setup
margin is 0.6 ps under release 1.0's (record, section 5). Flat timing,
scan shift through every chain, layout targets and views passed. The
release run at c03c33c (record release_1_1) rebuilt it on T12 as B7, with
B6's cells and placements, and gave SIGNOFF PASS with the release bars:
setup +17.4 ps at SS and hold +2.5 ps at FF. Its setup margin is 1.3 ps
under B4's. The worst path's data path is B6's, and the port budgets'
reference, the mean clock arrival of the port registers, lies 0.8 ps later,
since clock leaf nets rerouted by the ECO moved it (record release_1_1,
section 3).

6. Release 1.2
==============

Release 1.2's Revision B is Revision B's ECO run again on the release 1.2
Revision A top (`make flow-top-revb-1-2`, variant revb_1_2), judged by
signoff/bracken_top_revb_1_2.toml, whose bench holds run faults and whose
[frozen] start is that top (record release_1_2). Run B10, on T17, moved the
66 correction-out pins 60 um east, swapped 12 cells faster and removed 11
hold cells, with 0 cells added or moved. It equals B9, the same ECO on T15
followed by the repair. Sign-off gave SIGNOFF PASS with `--record` and then with `--release` (31 checks passed): setup +16.3 ps at SS and hold +2.8 ps at FF at the Revision B budgets.
