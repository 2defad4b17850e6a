.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings on the plan and their cover
.. ---------------------------------------------------------------------------

=====================
Design review record
=====================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, clock and power plans, and the design's own hazards. A second reading
added findings S1 to S5. Each finding below gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named as in
the testbench document, and cases as folders under tests/cases.

=====  ==========================================  ========  ===================================================  ======================================
ID     Failing case                                Severity  Fix                                                  Cover
=====  ==========================================  ========  ===================================================  ======================================
R1     F = 20; list 0 erased 16 and could never    high      F <= 16: one list of all failed; F > 16: list k      run lists: f15, f16, f17, f20, f32,
       fail, so later lists were never tried                 erases 14 - 2k; degree, roots and limit checked      list3
R2     F = 16 needs 33 values; a 3t+1 array of     high      33 processing elements, started from Gamma and T     run lists: erasure16, erasure14_e1,
       25 holds e + f <= 12 only                                                                                  errors9_fail; solver unit bench
R3     3,277 uncorrected reported as 205           high      12-bit count in track done                           run retry: many_uncorrected
R4     L = 4: word 0 read again before its write   high      pending writes forwarded; weights double-buffered;   run short: short4, short5, short8,
       lands; weights took 16 cycles a sector                full rate from 256 symbols                           short12; ingest figure of workload
R5     co_ready low at a pass end; hints left      high      hints and track done wait for every correction       run backpressure
       first and a correction was sent twice                 credit; records refused during a pass
R6     a lost sector kept the queue one record     high      match against every queued record, drop the ones     run resync: resync_lost,
       ahead, or sector n+16 matched record n                ahead of the match, or drop the beats; sticky flag   resync_duplicate, resync_no_beats
R7     ring_rst_n in mid-track changed the         medium    core working copy loaded only between tracks         run ring; run core_reset
       sector length under running logic
R8     parity symbol 3,276 was masked              medium    no symbol is masked                                  run issues: parity_top_bits
R9     north slices had no path to the arbiter     high      85 um column, decoder 85 x 90 um at its north end,   global route of top placement P3b:
                                                             every interface corner on the centre region          record r9_channel_mouths
R10    hold buffers on 1,252 macro inputs per      medium    macros clocked from an earlier tap of the tree       slice tree runs: record clock_tree
       slice were not in its size
S1     F = 32, two errors outside list 0: one      high      F > 16: accept only when 2 L_e - f <= 14             run issues: miscorrect_list0
       wrong error fitted, accepted in 16/1,023
S2     T_14 = a, T_15 = 0 at f = 14: locator       high      accept only when deg Lambda = L_e and the root       run issues: degree_drop
       degree fell back to 14 and e read as 0                count is L_e; e = L_e - f
S3     F = 17 scratch; a retry recovers one        high      kind passed with a failed slot in the retry phase    run retry: retry_recovered
       sector but F stays 17                                 removes the slot from the failed set
S4     Revision B's frozen tree leaves si_ready    medium    budgets count from the mean clock arrival, so        Revision B run B1 (record revision_b):
       and correction-out no room                            latency is not spent; Revision A keeps 94 ps         T3b kept 54.8 ps on co_ready, so its
                                                             of slack on those paths                              ECO takes out a hold delay cell
S5     rst_n alone; a record accepted before the   high      ss_ready and si_ready stay low after rst_n until     run core_reset; STATUS.APPLIED in
       working copy reloaded from the ring                   the copy is loaded; STATUS.APPLIED                   run ring
=====  ==========================================  ========  ===================================================  ======================================

2. Notes
========

With the acceptance limit of S1, f = 0 with e = 8 is no longer accepted at the
system level, since f = 0 arises only as list 7 with F > 16, where the limit is
14. The solver still solves that pattern, and its unit bench checks it.

S4 held for the plan in a weaker form. With budgets measured from the clock port
the tree's latency would be spent; sign-off counts from the mean arrival at the
port registers, so only their spread about the mean and the slack of the paths
matter.

3. Release 1.1 functional ECO
=============================

The plan of the release 1.1 ECO, which drops a status record whose beats never
come (Bracken-TLC interface, section 6.3), was reviewed in the same way before
any of it was built. The findings E1 to E5 are listed below with their cover.

=====  ==========================================  ========  ===================================================  ======================================
ID     Failing case                                Severity  Fix                                                  Cover
=====  ==========================================  ========  ===================================================  ======================================
E1     the fix written into rtl/: make builds the  high      rtl/ and the scripts stay as released; the RTL,      ECO run record (registers found
       start from the new RTL, the netlist                   model, test and document change is a patch in        against T9, a rebuild of T8); T10's
       compare finds nothing, and [frozen]                   eco/ that make applies to a copy under build/,       sign-off as bracken_top_1_1
       compares the layout with itself                       with its own design description and configuration
E2     Revision B rebuilt from the unpatched top   high      Revision B's ECO runs again on the patched           sign-off of bracken_top_revb_1_1, whose
       passes equiv, [frozen] and the old bench,             Revision A top; its start, synthesis netlist and     bench holds run lost
       and ships with the hang                               bench follow the patched design
E3     copied cones come from pre-scan synthesis   medium    new registers are synthesized without clock gates,   scan shift, reset X and layout
       (flops on no chain) and clock gating adds             swapped to scan flops and stitched into a chain of   targets on both patched tops
       an ICG, a clock cell the frozen tree                  their own clock
       forbids
E4     four lost sectors fill the queue and the    high      the rule applies to the head record whatever         run lost: lost records ahead of an
       fifth record never enters; a wait counted             follows; the wait counts only cycles with the        end record in both phases, four lost
       from acceptance counts the block's own                record at the head, the sector before complete and   sectors in mid-track, a held-back
       queueing (three sectors of 820 cycles)                no beat offered; the limit is ring register          sector that must not be dropped
                                                             RECORD_WAIT with a stated reset value
E5     a routed start takes 3 hours, equivalence   medium    two sessions, the second for the release run         ECO run record (cell counts, wall
       up to one, the release run about 6; whole             alone; cells added or moved held to 5% of the        times); release 1.1 record
       cones of the queue's registers could add              top's placed cells, aimed under 2%, with the RTL
       several hundred cells against 153 at 1%               change reaching as few existing registers as
                                                             possible
=====  ==========================================  ========  ===================================================  ======================================
