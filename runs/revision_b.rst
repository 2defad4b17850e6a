.. ---------------------------------------------------------------------------
.. revision_b.rst  Revision B pin and timing ECO on the routed top
.. ---------------------------------------------------------------------------

=========================================
Revision B: run B1
=========================================

1. What was run
===============

Revision B tightens the sector-in budget to 55% of the period (517 ps) and the
correction-out budget to 52% (489 ps), and moves the correction-out pins 60 um
east along the south edge with their order kept. It was built as an ECO on
Revision A's routed top T3b (flow variant c3g), in variant revb:
flow/scripts/eco_revision_b.tcl through ORFS with the Revision B constraints
(eco/revision_b/bracken_top_func.sdc), then the flow's final report and GDS.
The RTL, the partitions and the clock tree are Revision A's. B1 was run at 8
threads through ORFS by hand, stage by stage. `make flow-top-revb
FLOW_CORES=8` runs the same steps from Revision A's final database. Run so on
T3b into a second variant, it took 26 minutes and gave the same ECO report, a
DEF and netlist equal to B1's and a GDS that differs only in its date stamp.
A second call found its inputs unchanged and did nothing. At another thread
count (make signoff runs at FLOW_CORES=4 unless told) the router can give a
different, equally checked route.

2. Revision A against the Revision B budgets
============================================

Before the ECO, T3b's extracted database was timed with the Revision B
constraints (sign-off's own libraries, SPEF and SDC helper, report_checks at
SS and FF). Design review finding S4 asked for 94 ps of setup slack on every
sector-in and correction-out path of Revision A. The sector-in inputs kept it
(si_data[50] 122.3 ps at Revision A, 28.2 ps at Revision B), and so did the
correction-out outputs (co_valid 248.0 ps at Revision B). co_ready did not:

=========================================  ============  ============
co_ready to                                Revision A    Revision B
=========================================  ============  ============
u_correction_out.skid_valid                +54.8 ps      -39.3 ps
u_correction_out.co_valid                  +76.1 ps      -18.0 ps
u_correction_out.cx_credit[1]              +91.4 ps      -2.7 ps
u_correction_out.cx_credit[0]              +101.3 ps     +7.2 ps
=========================================  ============  ============

The worst path, at SS::

    489.3 1149.9 v input external delay
      1.9 1151.7 v co_ready (in)
    106.5 1258.3 v hold3600/Y (HB4xp67_ASAP7_75t_R)
     40.6 1298.9 v input5/Y (BUFx2_ASAP7_75t_L)
     42.5 1341.4 v _8946_/Y (OR4x1_ASAP7_75t_SL)
    112.2 1453.7 v hold3808/Y (HB4xp67_ASAP7_75t_R)
     30.2 1483.8 ^ _8947_/Y (INVx1_ASAP7_75t_R)
          -39.3   slack (VIOLATED)

Two hold delay cells take 219 ps of the path at SS, while sign-off's hold
slack on the same path is 60.5 ps at FF with both in place. Why the flow's
hold repair placed two cells here was not traced; the flow took its port
reference register from the placement estimate (u_arbiter.dd_t[58]), sign-off
from the extracted arrivals (u_ingest.u_status_queue.ss_ready).

3. The ECO
==========

eco_revision_b.tcl reads Revision A's database and SPEF, reads the Revision B
constraints once the parasitics are in (the port delays refer to the built
tree's mean arrival), and then:

- moves each of the 66 correction-out pins 60 um east on its M5 track
  (place_pin, 1,250 tracks) and checks the order of the south pins;
- on every sector-in or correction-out path under 20 ps of setup slack, takes
  the hold delay cell shared by most such paths, and removes it when the hold
  slack through it, less its own fastest delay, keeps 15 ps;
- moves the removed cell's loads to its input net and fills the gap with
  filler cells;
- routes only the nets whose pins moved or merged (incremental global route,
  then the detailed router), writes the database and SDC before extraction,
  and extracts and times the result.

The resizer's remove_buffers left hold3600 in place (RSZ-0026, 0 buffers
removed), since it follows a port; the script disconnects it itself. A first
attempt of the script crashed in the timer: a second find_timing_paths frees
the paths of the first, so each search is now read at once. Its report
(6_eco_revision_b.txt)::

    before: setup WNS -39.4 ps, TNS -60.1 ps, hold WNS 12.9 ps
    pins    66 correction-out pins moved 60.0 um east, south pin order kept
    hold    4 port path ends under 20.0 ps of setup slack
    hold    hold3600         4 ends, setup gain 106.4 ps, hold 60.6 -> 25.4 ps, removed
    hold    1 delay cells removed
    route   66 nets touched, 66 wires removed
    route   0 DRC violations after detailed route
    after:  setup WNS 28.2 ps, TNS 0.0 ps, hold WNS 12.8 ps
    elapsed 2036 s

One cell came out, hold3600 at the co_ready pin, which serves all four failing
paths, and 2 filler cells went into its place. hold3808 stays.

4. Sign-off
===========

`signoff run signoff/bracken_top_revb.toml -D revision_a=c3g -j 14 --record`
(signoff 1.6d). The configuration shares the top's settings with Revision A
(signoff/bracken_top.common.toml), names the Revision B SDC for mode func,
adds the Revision B port budgets as tighter [[timing.port]] entries, freezes
ports, logic, clock tree, pin order and outline against T3b's database, and
bounds the cells added or moved at 5% of the top's cells.

It passed in under an hour, drc taking 44 minutes::

    PASS  slack        30 of 30 items passed, 54 s
    PASS  frozen       5 of 5 items passed, 85 s
    PASS  clocks       16 of 16 items passed, 94 s
    PASS  routing      6 of 6 items passed, 966 s
    PASS  rtl          7 of 7 items passed, 1017 s
    PASS  lvs          7 of 7 items passed, 1499 s
    PASS  drc          3 of 3 items passed, 2652 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bracken_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Every other group passed as well. The frozen check counted 0 cells added,
1 removed, 0 resized and 0 moved, with 173 nets routed differently (the router
also moved neighbours of the touched nets); the goal on cells added or moved
reads 0.0% of 9,891 placed cells, against 5%. Other figures of the run:
clock-pin slew 49.1 ps at worst (limit 60), port-register skew 28.0 ps (limit
47.05), static drop 1.67%, power 265.8 mW, 0 DRC and 0 router violations,
mutants 93.3% and 90.0%, lines and branches 100%.

Figures of sign-off's timing reports (timing/MODE/CORNER/sta.tsv):

=====================================  ============  ============
Path                                   T3b, Rev. B   B1
=====================================  ============  ============
co_ready to skid_valid, setup SS       -39.3 ps      +49.8 ps
co_ready to skid_valid, hold FF        +60.5 ps      +37.2 ps
Worst setup, func SS                   -39.3 ps      +27.5 ps
Worst hold, FF                         +12.9 ps      +12.8 ps
Worst correction-out output, SS        +248.0 ps     +211.6 ps
=====================================  ============  ============

The sdc check noted that the design file's flow entry names Revision A's SDC;
the sign-off modes use the Revision B file. The correction-out outputs lost
up to 50 ps (co_data[11], 261.7 to 211.6 ps) to the longer route to the moved
pins.

5. Partitions
=============

Revision B changes nothing inside the partitions. Variant revb links the
slice and decoder results of Revision A, so the top reads the same views and
GDS, and sign-off's levels check of B1 found their passing runs (R3 and R2) on
that GDS. Their Revision B verdict is therefore that of R3 and R2.

A Revision B configuration for each partition was tried, Revision A's with a
[frozen] table whose start was Revision A's database, first the file itself
and then a copy. Sign-off refuses both (ERROR frozen: frozen.start is the final
layout itself), so the configurations were dropped. In the decoder's full
trial every other group passed again (26 groups, setup +10.0 ps, hold
+17.3 ps); the slice's trial was stopped during mutants, with every other
finished group passed.

6. Flat timing
==============

Flat timing of B1 with R3 and R2 (make flow-flat-revb, the Revision B SDC in
mode func; runs/reports/flat_timing_summary_b1.txt) met in both modes:

=====  ======  ==============  ===============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  ===============
func   SS      +15.3           +1.5
func   FF      +204.4          +3.8
shift  SS      +3,792.5        +1.5
shift  FF      +4,125.4        +3.8
=====  ======  ==============  ===============

The worst flat setup and hold lie inside the slices, as on T3b. Setup at FF
fell from +286.9 ps on T3b to +204.4 ps, the tighter budgets counted at FF.
