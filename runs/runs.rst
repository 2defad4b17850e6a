.. ---------------------------------------------------------------------------
.. runs.rst  Table of flow and sign-off runs
.. ---------------------------------------------------------------------------

==========
Run table
==========

1. Flow runs
============

Each row is one ORFS run of one level, judged at the stage it reached. Timing is
at the slow corner with ideal clocks, scan flops, clock gates, 5% derates and
28 ps of setup uncertainty. Overflow, DRC and routed figures are empty where the
run did not reach global or detailed routing. Area is the placed cell count and
the utilization over the core (cells, taps and macros).

====  ================  =======  =========  ========  =========  ========  ========  ====  =========================
Run   Level             Commit   Stage      WNS ps    TNS ps     Hold ps   Overflow  DRC   Area
====  ================  =======  =========  ========  =========  ========  ========  ====  =========================
P1a   bracken_slice     2a3b17f  placement  -21.3     -97.7      -8.2      --        --    36,906 cells, 52.4%
P2a   bracken_decoder   2a3b17f  placement  -133.1    -4,736.4   -10.8     --        --    44,943 cells, 49.3%
P1    bracken_slice     d9f09d9  placement  +10.2     0.0        -9.2      --        --    38,977 cells, 52.5%
P2    bracken_decoder   d9f09d9  placement  +43.6     0.0        -10.3     --        --    40,282 cells, 49.5%
P3a   bracken_top       d9f09d9  placement  -815.4    -341,150   -1,256.5  --        --    9,491 cells, 82.0%
P3    bracken_top       d9f09d9  placement  -48.8     -124.1     -24.6     --        --    9,477 cells, 82.0%
P3b   bracken_top       fccdc1c  placement  -497      -12,217    --        0         --    die about 627 x 304 um
R2    bracken_decoder   26cdbba  GDS, ECO   +10.0     0.0        +17.3     0         0     46,414 cells, 57.1%
R1    bracken_slice     c889fc4  GDS, ECO   +14.8     0.0        +7.9      0         1     36,670 cells, 53.9%
T1    bracken_top       26cdbba  GDS, ECO   +19.0     0.0        +1.9      0         0     9,741 cells, 627 x 303 um
R3    bracken_slice     317838a  GDS, ECO   +8.7      0.0        +0.1      0         0     37,125 cells, 54.1%
T2    bracken_top       0a0bf90  GDS, ECO   +0.8      0.0        -13.5     0         0     14,408 cells, 627 x 314 um
T3    bracken_top       470f7c5  GDS, ECO   +29.4     0.0        +12.9     0         0     14,375 cells, 627 x 314 um
T3b   bracken_top       9b7e78c  GDS, ECO   +29.4     0.0        +12.9     0         0     14,375 cells, 627 x 314 um
B1    bracken_top       548f4b2  GDS, ECO   +27.5     0.0        +12.8     0         0     14,374 cells, 627 x 314 um
R5    bracken_decoder   ca9371c  GDS, ECO   +4.2      0.0        +9.4      0         0     45,561 cells, 56.4%
R4    bracken_slice     fe61e35  GDS, ECO   +14.0     0.0        +7.0      0         0     36,119 cells, 53.8%
T4    bracken_top       fe61e35  GDS, ECO   +22.9     0.0        +5.4      0         0     14,196 cells, 627 x 314 um
R7    bracken_decoder   e84129c  GDS, ECO   +4.2      0.0        +9.4      0         0     45,561 cells, 56.4%
R6    bracken_slice     b3e307e  GDS, ECO   +15.3     0.0        +8.8      0         0     36,148 cells, 53.8%
T5    bracken_top       4437098  routing    --        --         --        0         --    not finished
R9    bracken_decoder   afe9839  GDS, ECO   +4.2      0.0        +9.4      0         0     45,561 cells, 56.4%
R8    bracken_slice     9aad1e7  GDS, ECO   +16.9     0.0        +9.7      0         0     36,154 cells, 53.8%
T6    bracken_top       a836a37  GDS, ECO   +16.8     0.0        +2.6      0         0     15,473 cells, 627 x 314 um
B2    bracken_top       a836a37  ECO        -89.0     -360.3     +0.1      --        0     stopped on Revision B budgets
T7    bracken_top       64c10f8  GDS, ECO   +17.4     0.0        +2.0      0         0     15,299 cells, 627 x 314 um
B3    bracken_top       aa1ed22  ECO        +18.7     0.0        +2.5      --        0     15,288 cells, Revision B
R11   bracken_decoder   48b84fb  GDS, ECO   +4.2      0.0        +9.4      0         0     45,561 cells, 56.4%
R10   bracken_slice     48b84fb  GDS, ECO   +16.9     0.0        +9.7      0         0     36,154 cells, 53.8%
T8    bracken_top       48b84fb  GDS, ECO   +17.4     0.0        +2.0      0         0     15,299 cells, 627 x 314 um
B4    bracken_top       48b84fb  ECO        +18.7     0.0        +2.5      --        0     15,288 cells, Revision B
R13   bracken_decoder   b4a1534  GDS, ECO   +4.2      0.0        +9.4      0         0     45,561 cells, 56.4%
R12   bracken_slice     b4a1534  GDS, ECO   +16.9     0.0        +9.7      0         0     36,154 cells, 53.8%
T9    bracken_top       b4a1534  GDS, ECO   +17.4     0.0        +2.0      0         0     15,299 cells, 627 x 314 um
B5    bracken_top       b4a1534  ECO        +18.7     0.0        +2.5      --        0     15,288 cells, Revision B
T10a  bracken_top       e9557ee  ECO 1.1    +19.9     0.0        +2.8      --        0     15,507 cells, failed equiv
T10   bracken_top       0ffee9d  ECO 1.1    +20.2     0.0        +2.5      --        0     15,546 cells, release 1.1
B6    bracken_top       0ffee9d  ECO        +18.1     0.0        +2.5      --        0     15,534 cells, Revision B 1.1
R15   bracken_decoder   c03c33c  GDS, ECO   +4.2      0.0        +9.4      0         0     45,561 cells, 56.4%
R14   bracken_slice     c03c33c  GDS, ECO   +16.9     0.0        +9.7      0         0     36,154 cells, 53.8%
T11   bracken_top       c03c33c  GDS, ECO   --        --         --        0         --    T9's netlist, ECO start, not judged
T12   bracken_top       c03c33c  ECO 1.1    +20.3     0.0        +2.5      --        0     15,546 cells, release 1.1
B7    bracken_top       c03c33c  ECO        +17.4     0.0        +2.5      --        0     15,534 cells, Revision B 1.1
R17   bracken_decoder   1c8cf54  GDS, ECO   +4.2      0.0        +9.4      0         0     45,561 cells, 56.4%
R16   bracken_slice     1c8cf54  GDS, ECO   +16.9     0.0        +9.7      0         0     36,154 cells, 53.8%
T13   bracken_top       1c8cf54  GDS, ECO   --        --         --        0         --    release 1.0's top, not judged
T14   bracken_top       1c8cf54  ECO 1.1    +19.2     0.0        +2.5      --        0     15,546 cells, release 1.1
T15a  bracken_top       4e92f72  ECO 1.2    --        --         --        --        --    stopped in the hold step
T15b  bracken_top       --       ECO 1.2    --        --         --        --        --    stopped in the hold step
T15c  bracken_top       --       ECO 1.2    --        --         --        --        --    stopped, share over 5%
T15d  bracken_top       --       ECO 1.2    --        --         --        --        --    stopped in the hold step
T15e  bracken_top       ca036e6  ECO 1.2    --        --         --        --        0     failed equiv
T15   bracken_top       820f8dc  ECO 1.2    +16.3     0.0        +2.7      --        0     15,660 cells, failed slew, levels
B8    bracken_top       820f8dc  ECO        --        --         --        --        0     failed slew, stopped
T16   bracken_top       c071da9  repair     +16.3     0.0        +2.7      --        0     15,660 cells, failed levels
B9    bracken_top       c071da9  repair     +16.3     0.0        +2.8      --        0     15,644 cells, failed levels
T17   bracken_top       169cb03  ECO 1.2    +16.3     0.0        +2.7      --        0     15,655 cells, release 1.2
B10   bracken_top       169cb03  ECO        +16.3     0.0        +2.8      --        0     15,644 cells, Revision B 1.2
R19   bracken_decoder   65f70de  GDS, ECO   +4.2      0.0        +9.4      0         0     45,561 cells, 56.4%
R18   bracken_slice     65f70de  GDS, ECO   +16.9     0.0        +9.7      0         0     36,154 cells, 53.8%
T18   bracken_top       65f70de  GDS, ECO   --        --         --        0         --    T13's netlist, not judged
T19   bracken_top       65f70de  ECO 1.1    --        --         --        --        --    release 1.1's top, not judged
T20   bracken_top       65f70de  ECO 1.2    +14.9     0.0        +2.7      --        0     15,655 cells, release 1.2
B11   bracken_top       65f70de  ECO        +16.1     0.0        +2.8      --        0     15,644 cells, Revision B 1.2
====  ================  =======  =========  ========  =========  ========  ========  ====  =========================

R1, R2 and T1 are the first full passes, from placement through the clock
tree, routing, extraction and GDS, with the Vt-swap ECO of eco_vt_swap.tcl on
the routed database. Their WNS, hold and DRC figures are sign-off's (SS setup,
FF hold, router violations); T1's come from the flow's final report and the ECO
report, and its sign-off run is in section 3. The commit named is the one whose
scripts built the database. R1's slice was built before the stacked-macro gap
and the scan-input buffers, T1's top before the 2:1 die of top_plan.tcl (records
clock_tree and first_pass).

R3 and T2 are the second pass (record second_pass). R3's figures are
sign-off's (SS setup, SS hold, which binds before FF here); T2's come from the
flow's final report (hold at FF), and its partial sign-off run is in that
record. T2's top read the views of R3 and R2.

T3 is the top's tree built again on T2's placement, then routed, with the
Vt-swap and clock-tap ECOs (record third_pass). Its figures are sign-off's
(SS setup, FF hold); its commit is the one whose scripts built the database
(the tree step's scripts are those of cfbfe6b, unchanged in 470f7c5). T3b
is T3's route finished again with the ECO scripts of 9b7e78c, which write the
database before extraction; T3's own database failed sign-off's routing check
for lack of the router's patches. T3b's full sign-off gave SIGNOFF PASS and
its figures are recorded in signoff.csv.

B1 is Revision B, the pin and timing ECO of eco_revision_b.tcl on T3b's routed
database with the Revision B budgets (record revision_b). Its figures are
sign-off's (SS setup, FF hold) at those budgets.

R5, R4 and T4 are the fourth pass (record fourth_pass): every level built by
`make` at FLOW_CORES = 8, with the partitions' new clock trees and the
derived hold margin. Their figures are sign-off's (SS setup, FF hold). R4
fails sign-off's clock-pin slew and T4 its port skew (signoff/pending); R5
passes. Earlier runs were built at 4 threads unless their record says
otherwise.

R7, R6 and T5 are the fifth pass (record fifth_pass), built again at
FLOW_CORES = 8 in an empty build folder after the machine was replaced. R7
and R6 were judged in full with SIGNOFF PASS (SS setup, FF hold); R7 gave
R5's figures. T5 was in detailed routing when the pass was landed, which
ended its run.

R9, R8, T6 and B2 are the release run of the sixth pass (record sixth_pass),
one `make signoff` at FLOW_CORES = 8 in an empty build folder. The commit
named is the one whose scripts made the database's last step: the decoder's
whole flow ran at afe9839, the slice's routed repair at 9aad1e7 and the
top's hold ECO at a836a37, commits that change no earlier step. Figures are
sign-off's (SS setup, FF hold), except B2's, which are its ECO report's
worst setup and hold over both corners.

T7 and B3 are the seventh pass (record seventh_pass): the top built again
by `make` from its tree step at FLOW_CORES = 8 in the release run's folder,
on R8 and R9, and Revision B's ECO on T7. T7's tree step ran at f0e76bd and
its routed ECOs at 64c10f8, commits that change no earlier step. Figures
are sign-off's (SS setup, FF hold).

R11, R10, T8 and B4 are release 1.0 (record release_1_0): one `make
signoff` at FLOW_CORES = 8 from a clean clone of 48b84fb with an empty build
folder, with nothing restarted. They repeat R9, R8, T7 and B3 figure for
figure, with the same routed netlists. Figures are sign-off's (SS setup, FF
hold).

R13, R12, T9 and B5 are run M1 (record make_signoff_m1): `make signoff` at
b4a1534, with the release bars, from a clean clone. Revision B's steps were
run again as make's own targets after an out-of-memory kill. Figures are
sign-off's (SS setup, FF hold).

T10a, T10 and B6 are release 1.1's ECO (record eco_release_1_1), on copies
of run M1's partitions and T9. T10a is the first result, whose sign-off
failed equiv, rtl and the slew limit. T10 and B6 were built by `make
signoff-record` at RELEASE=1.1 (run M2) and recorded with SIGNOFF PASS.
Figures are sign-off's (SS setup, FF hold).

R15, R14, T11, T12 and B7 are release 1.1 (record release_1_1): one `make
signoff` at FLOW_CORES = 8 from a clean clone of c03c33c with an empty build
folder, with nothing restarted. R15, R14 and T11 repeat R13, R12 and T9 with
the same routed netlists. T11, release 1.0's top, is the ECO's start and is
not judged. T12 and B7 have the cells and placements of T10 and B6, with 554
and 580 nets routed differently. Figures are sign-off's with the release
bars (SS setup, FF hold).

R17, R16, T13 and T14 are release 1.1 built again (record release_1_2) by
`make flow-top-1-1` at FLOW_CORES = 8 from a clean clone of 1c8cf54 with an
empty build folder, as the start of release 1.2. R17 and R16 give R15's and
R14's figures; they were judged again with `--record` under the new shift
files, which time scan_en. T13 is not judged, and T14's figures come from
sign-off's timing checks alone (`--only timing`). T15a to T15e and T15 are
release 1.2's functional ECO on T14, and B8 is Revision B's ECO on T15
(record release_1_2); T15b to T15d ran on RTL forms that were not committed.
T16 and B9 are T15 and B8 with the routed slew repair. T17 and B10 are
`make flow-top-1-2` (the ECO and the repair) and `make flow-top-revb-1-2`
run again in the same folder: T17 equals T15 with the repair's one swap, and
B10 equals B9. Figures are sign-off's with `--record` (SS setup, FF hold).

R19, R18, T18, T19, T20 and B11 are release 1.2's release run (record
release_1_2_run): one `make signoff` at FLOW_CORES = 8 from a clean clone of
65f70de with an empty build folder, with nothing restarted. R19, R18 and
T18 repeat R17, R16 and T13 with the same routed netlists. T19 has T14's
cells and connections with 528 nets routed differently, and T20 has T17's
with 734. T18 and T19 are starts and are not judged. Figures are sign-off's
with the release bars (SS setup, FF hold).

P3b reshaped the decoder to a 0.73 aspect ratio, which took the top's global
route from 17,985 overflows to none; its setup paths lie in the top's ingest
logic (README, open items). Hold figures at placement are before any hold repair and are not judged.

2. Records
==========

The runs that decided something have records beside this table.

=================  ==========================================================
Record             Decision
=================  ==========================================================
decoder_lanes      evaluation lanes set to 4 from the first cell counts
decoder_config     cf\_ inputs registered in the decoder after P2a
mutant_forms       RTL forms changed so the mutant flow reads them alike
placement          floorplans and the first placement of every level
r9_channel_mouths  channel-mouth demand of the top's global route (R9)
clock_tree         SRAMs on an earlier tap of the partition trees (R10)
first_pass         routing, ECO, sign-off and flat timing of every level
second_pass        slice rerun and sign-off; top on the 2:1 die; flat reference
third_pass         top clock tree, tap ECO (T3); the top signed off (T3b)
revision_b         Revision B: correction-out pins east, a hold cell removed (B1)
fourth_pass        trees, hold margin, views at the cause: R4, R5, T4
fifth_pass         slice clock strays, per-clock branch delay: R6, R7, T5
sixth_pass         release run: slew at its causes, routed hold: R8, R9, T6, B2
seventh_pass       top tree order, bounded tap ECO, Revision B setup repair: T7, B3
release_1_0        release 1.0, one clean `make signoff`: R10, R11, T8, B4
make_signoff_m1    `make signoff` with the release bars: R12, R13, T9, B5
eco_release_1_1    release 1.1 ECO, its fixes after T10a, and run M2: T10, B6
release_1_1        release 1.1, one clean `make signoff`: R14, R15, T11, T12, B7
release_1_2        release 1.2 ECO, failed forms, scan_en timing, rebuild by
                   make: R16, R17, T13, T14, T15a to T15e, T15 to T17, B8 to
                   B10
release_1_2_run    release 1.2, one clean `make signoff`: R18, R19, T18 to
                   T20, B11
=================  ==========================================================
