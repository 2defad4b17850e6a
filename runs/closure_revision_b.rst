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
(eco_revision_b.tcl) on the routed top of Revision A, run T3b, built as run
B1 at commit 548f4b2. Its partitions are the databases of Revision A,
unchanged, and the top reads the same views and GDS. Sign-off freezes the
ports, logic, clock tree, pin order and outline against T3b and bounds the
cells added or moved at 5% of the top's cells. B1 gave SIGNOFF PASS in full,
and its flat timing with R3 and R2 met in both modes. The release run's
ECO on T6 (B2) stopped on missed budgets and was not judged.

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

Revision B's last sign-off is B1's, on T3b with the partitions R3 and R2
(record revision_b): SIGNOFF PASS, setup +27.5 ps at SS, hold +12.8 ps at
FF, 0% of the partitions' cells and one top cell changed. No Revision B was
built on T4 or T5, so no newer figures exist.

The release run of the sixth pass ran the ECO on T6 (record sixth_pass,
section 8). It moved the pins and rerouted 78 nets without a router
violation, then stopped on its own check, since port paths still missed the
Revision B budgets: co_ready by 89.0 ps and the sector-in pins into the beat
buffer by up to 32.7 ps at SS. That run, B2, was not judged.

4. Open and not checked
=======================

Revision B was not rebuilt on T4. On T6 (B2) its ECO stopped on the missed
budgets, so its sign-off, flat timing and views were not made. The cause on
the sector-in side is T6's early leaf for the beat buffer's pin registers,
the same that fails Revision A's port skew. A Revision B ECO has only data
path cells to work with, since the tree is frozen, and eco_revision_b.tcl
has no setup repair of that kind. B1 rests on T3b, R3 and R2 and
carries none of the changes of the fourth pass. Its recorded run held its
SDC to Revision A's budgets only. Under the corrected configuration the
Revision B SDC passes the port check, but no full run of B1 under it is
recorded. Release 1.0, which needs among the rest SIGNOFF PASS of
bracken_top_revb and flat timing of both revisions from one `make signoff`
on a clean checkout, has not been made.

The partitions have no separate Revision B sign-off. A configuration whose
frozen start is Revision A's database is refused by sign-off (ERROR frozen:
frozen.start is the final layout itself). Their verdict is therefore that of
R3 and R2, which B1's levels check found on the same GDS. In the decoder's
trial of that configuration every other group passed again, and the slice's
trial was stopped during mutants.

The sdc check noted that the flow entry of the design file names Revision
A's SDC, while the sign-off modes use the Revision B file. The groups
antenna, rebuilt, faults and record were reported not applicable. B1 was
built at 8 threads, and at another thread count the router can give a
different, equally checked route. `make flow-top-revb` on T3b gave a DEF and
netlist equal to B1's and a GDS that differs only in its date stamp.

The RTL is that of Revision A, and its open items of function carry over.
B1's mutant figures equal T3b's (93.3% and 90.0%). On that RTL the top
mutant survivors 97 and 20 are argued unobservable by the proofs of formal/
(survivor 20 only while the reset pipes are high), and a record without beats
directly ahead of an end record is held until rst_n (Bracken-TLC interface,
section 6.3).
