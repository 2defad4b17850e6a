.. ---------------------------------------------------------------------------
.. interface.rst  Bracken-TLC ports, records, registers and protocols
.. ---------------------------------------------------------------------------

=============================
Bracken-TLC interface
=============================

1. Overview
===========

Bracken-TLC takes the symbols of every sector of a track from the LDPC decoders,
forms the Reed-Solomon syndromes of the 3,277 interleaves, decodes each interleave
with erasures taken from the failed sectors, and returns the corrections. Five
interfaces are seen at the top level: sector-in and correction-out on the south
edge, sector status, retry hints and the control ring on the west edge. Scan and
the two clocks complete the port list.

All core ports are synchronous to ``clk``. The ring ports are synchronous to
``ring_clk``. A valid/ready transfer takes place on a rising edge of its clock at
which both valid and ready are 1. A sender never withdraws valid or changes data
before the transfer, and ready may depend on nothing that the sender drives in the
same cycle.

2. Code conventions
===================

The following conventions hold for the whole document.

=====================  ========================================================
Item                   Definition
=====================  ========================================================
Field                  GF(2^10), primitive polynomial x^10 + x^3 + 1, alpha = x
Symbol                 10 bits, bit 9 is the coefficient of x^9
Position p             codeword coefficient of a sector, 0 to 1,015
Syndrome S_i           sum over sectors of v * alpha^(i*p), i = 1 to 16
S(x)                   S_1 + S_2 x + ... + S_16 x^15
Locator of position p  X = alpha^p
Reliability            4 bits, 0 is the least reliable, 15 the most
Interleave j           symbol j of every sector, 0 to L-1 (L is SECTOR_LEN)
Slice of j             j mod 4, local index m = j div 4
=====================  ========================================================

A sector of length L symbols is ceil(L/4) beats. Beat b carries symbols 4b to 4b+3.
In the last beat the lanes with 4b+k >= L carry no symbol and are ignored.

3. Ports
========

The ports of bracken_top are listed below, by interface.

===================  =====  ======  ========  ==========================================
Port                 Dir    Width   Clock     Function
===================  =====  ======  ========  ==========================================
clk                  in     1       --        core clock, 941 ps
rst_n                in     1       async     core reset, active low
si_valid             in     1       clk       sector-in beat valid
si_ready             out    1       clk       sector-in beat accepted
si_data              in     64      clk       sector-in beat (section 4.2)
co_valid             out    1       clk       correction-out beat valid
co_ready             in     1       clk       correction-out beat accepted
co_data              out    64      clk       two corrections (section 4.4)
ss_valid             in     1       clk       sector status record valid
ss_ready             out    1       clk       sector status record accepted
ss_data              in     17      clk       sector status record (section 4.1)
rh_valid             out    1       clk       retry hints record valid
rh_ready             in     1       clk       retry hints record accepted
rh_data              out    17      clk       retry hints record (section 4.3)
ring_clk             in     1       --        control ring clock, 8 ns
ring_rst_n           in     1       async     control ring reset, active low
ring_in_frame        in     1       ring_clk  first byte of a ring frame
ring_in_data         in     8       ring_clk  ring byte in
ring_out_frame       out    1       ring_clk  first byte of a ring frame
ring_out_data        out    8       ring_clk  ring byte out
scan_en              in     1       --        scan shift enable, 0 in mission mode
scan_in              in     48      clk       scan chain inputs (section 8)
scan_out             out    48      clk       scan chain outputs (section 8)
===================  =====  ======  ========  ==========================================

4. Records
==========

4.1 Sector status record
------------------------

One record on ``ss_data`` announces each sector before its beats, and one record
of kind end closes the ingest of a track or of a retry.

=========  ======  ==========================================================
Bits       Field   Meaning
=========  ======  ==========================================================
[16:15]    kind    0 passed, 1 failed, 2 update, 3 end
[14:10]    slot    failed or update sector: its slot 0 to 31; else ignored
[9:0]      pos     sector position p; ignored for kind end
=========  ======  ==========================================================

Records are numbered from 0 in the order in which they are accepted, counting
every kind, from the first record of a track. The record's sequence is the low
four bits of its number. The number restarts at 0 for the first record after a
track-done record, and after ``rst_n``.

The LDPC side sends a sector's first beat only after its record was accepted.

4.2 Sector-in beat
------------------

=========  ============  ==================================================
Bits       Field         Meaning
=========  ============  ==================================================
[63]       sop           first beat of a sector
[62]       eop           last beat of a sector
[61:60]    kind          kind of the sector's record
[59:56]    sequence      sequence of the sector's record
[55:40]    reliability   reliability of lane k in [40+4k+3 : 40+4k]
[39:0]     symbol        symbol of lane k in [10k+9 : 10k]
=========  ============  ==================================================

For a sector of kind update the symbols are syndrome deltas (the new decision
minus the data as already corrected), and the reliabilities replace the stored
ones. Only sop, kind and sequence are checked, on the first beat (section 6.3).

4.3 Retry hints record
----------------------

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
[16:15]    kind      0 hint, 1 end of hints, 2 track done
[14:0]     payload   hint: {slot[14:10], pos[9:0]}
                     end of hints: {count[14:3], 3'b000}
                     track done: {count[14:3], flags[2:0]}
=========  ========  =========================================================

count is the number of interleaves left uncorrected by the pass, 0 to 3,277.
The flags of a track-done record are those of section 6.5.

4.4 Correction-out beat
-----------------------

Each beat carries two corrections, the first in [31:0] and the second in
[63:32]. A correction is {pos[31:22], interleave[21:10], value[9:0]}, and the
data to be corrected is the stored symbol XOR value. Both corrections of a beat
belong to one interleave. An interleave with an odd number of corrections ends
with a beat whose upper half is all zero. A value is never zero in a used half.

5. Track operation
==================

5.1 Phases
----------

A track runs through these phases.

1. Idle. The first accepted record starts the track. The slices clear their
   syndromes and the slot tables are emptied, so the first beats may wait.
2. Ingest. Records of kind passed and failed, each followed by its beats.
   A failed sector takes the slot that its record names.
3. End. A record of kind end is taken once the previous sector is complete.
   ``ss_ready`` and ``si_ready`` stay low from then until the pass ends.
4. Pass. The decoder works through interleaves 0 to L-1 (section 5.2).
5. Retry, if interleaves are still uncorrected and fewer than RETRY_MAX retries
   have run: the hints, then an end-of-hints record. The LDPC side answers with
   records of kind update or passed, each followed by its beats, and a record of
   kind end, which starts the next pass (phase 3).
6. Done: a track-done record. The track is then idle again.

In the retry phase a record of kind update names a failed sector whose symbols are
deltas and whose reliabilities replace the stored ones. A record of kind passed
with a slot that holds a failed sector marks that sector as recovered. Its deltas
are applied, and its slot leaves the failed set, so the next pass counts one
failed sector fewer. A passed record whose slot holds no failed sector is applied
as plain deltas.

5.2 Decoding an interleave
--------------------------

Let F be the number of failed sectors in the slot table when the pass starts.

* An interleave whose 16 syndromes are zero needs nothing.
* With F <= 16 there is one list, which erases every failed sector (f = F).
* With F > 16 the failed slots of the interleave are ranked by reliability,
  least reliable first, ties by lower slot number. List k (k = 0 to 7) erases the
  f = 14 - 2k first ranked slots.
* A list is solved by errata Berlekamp-Massey from the erasure locator
  Gamma(x) = product over the erasures of (1 + X x) and the modified syndromes
  T(x) = S(x) Gamma(x) mod x^16. It gives the errata locator Lambda(x), the
  evaluator Omega(x) = S(x) Lambda(x) mod x^16 and the length L_e of the
  errata register (L_e = f before the first iteration).
* The list is accepted when deg Lambda = L_e, Lambda has exactly L_e roots among
  the locators X^-1 of the failed slots, and 2 L_e - f <= 16 (F <= 16) or
  2 L_e - f <= 14 (F > 16).
* On acceptance every root slot with a nonzero value gives one correction, with
  value = X^-1 Omega(X^-1) / Lambda_odd(X^-1), where Lambda_odd holds the odd
  terms of Lambda. The interleave's syndromes are then cleared.
* A rejected list is followed by the next list. After the last list, or the
  only one, the interleave stays uncorrected and keeps its syndromes.

The limit of 14 for F > 16 keeps two syndromes to check every accepted list, and
the test deg Lambda = L_e rejects a solve whose locator lost its degree. With
F = 15 or 16 and one list, one or no syndrome checks the result, since passed
sectors are trusted.

Corrections leave in decoder order. The order across interleaves is free, and
every correction is sent exactly once per track.

5.3 Retry hints
---------------

After a pass that leaves interleaves uncorrected, and while retries remain, the
hints list every failed sector once, worst first. A slot is worse than another
when it was erased by list 0 in more of the uncorrected interleaves; ties go to
the lower slot number. The end-of-hints record follows the last hint.

The first hint record and the track-done record are sent only after every
correction of the pass has left correction-out.

6. Rules where requests meet
============================

6.1 Read-modify-writes of one word
----------------------------------

Consecutive beats of a sector update the same syndrome word, and short sectors
return to a word within a few cycles. Every update is kept: a read of a word
whose write is still pending takes the pending value. For sector lengths of
SHORT_FULL_RATE symbols and more (section 9) ``si_ready`` never drops for this
reason. Below it ``si_ready`` may drop, and no update is lost.

6.2 Retry updates against a pass
--------------------------------

Records are refused while a pass runs. A pass starts only after the end record
and after every slice has written its last update.

6.3 Sequence check and resynchronization
----------------------------------------

The status queue holds up to four records. The first beat of a sector (sop = 1)
is compared with the queued records, oldest first, on kind and sequence.

* It matches the oldest record: the sector is taken.
* It matches a later queued record: the records ahead of it are dropped (their
  sectors were lost), the sequence error flag is set, and the sector is taken.
* It matches no queued record: the sector's beats are dropped up to the next
  beat with sop = 1, and the sequence error flag is set.

A beat with sop = 0 outside a taken sector is dropped and sets the flag. A taken
sector is exactly ceil(L/4) beats. A beat with sop = 1 inside it is still taken as
data, and a missing or misplaced eop sets the protocol error flag. At most three
consecutive lost sectors can be recovered, since a fifth record cannot enter a
full queue. A record whose beats never come, directly ahead of an end
record, holds the end record, since no later first beat drops it; only
``rst_n`` clears that state.

6.4 Correction-out back-pressure at a pass end
----------------------------------------------

While ``co_ready`` is low the decoder stops once its corrections have filled
correction-out. The hints and the track-done record wait until the last
correction has left, so every correction leaves exactly once.

6.5 Error flags
---------------

The flags of a track are cleared when it starts and reported in its track-done
record.

=====  =================  =====================================================
Bit    Flag               Set by
=====  =================  =====================================================
0      overflow           a 33rd failed sector in one track (taken as passed)
1      sequence error     a dropped record or dropped beats (section 6.3)
2      protocol error     a misplaced eop, a kind not allowed in the phase, or
                          a failed record for a slot already in use
=====  =================  =====================================================

A failed record in the retry phase is taken as update. An update record in the
ingest phase is taken as passed. A failed record for a slot already in use
replaces the slot's entry.

6.6 Ring write against a running track
--------------------------------------

The core keeps its own working copy of SECTOR_LEN and RETRY_MAX. It loads the
copy from the ring registers only while the track is idle, so a ring write during
a track takes effect at the first track after it. STATUS.APPLIED tells when the
last configuration write is in force.

7. Control ring
===============

7.1 Frames
----------

The ring carries one byte per ``ring_clk`` cycle. A frame is four bytes, and
``ring_in_frame`` is 1 on its first byte only. The block passes every byte to
``ring_out_data`` exactly two ``ring_clk`` cycles later, with
``ring_out_frame`` delayed alike, and changes only frames addressed to it.

=====  ======================================================================
Byte   Content
=====  ======================================================================
0      {op[7:6], address[5:0]}; op 0 none, 1 write, 2 read, 3 none
1      data[15:8]
2      data[7:0]
3      response: passed on unchanged unless the frame is addressed here
=====  ======================================================================

The block answers addresses 0x00 to 0x0F. For those its byte 3 out is 0x01
(done) or 0x02 (write refused), and a read replaces bytes 1 and 2 with the
register's value. Other addresses pass through unchanged. A frame cut short by
a new first byte is dropped.

7.2 Registers
-------------

======  ============  ======  ========  ==============================================
Addr    Name          Access  Reset     Content
======  ============  ======  ========  ==============================================
0x00    ID            RO      0xB7C1    block identifier
0x01    SECTOR_LEN    RW      3277      [11:0] symbols per sector, 4 to 3277
0x02    RETRY_MAX     RW      2         [2:0] retry passes per track
0x03    STATUS        RO      --        [0] APPLIED, [1] CORE_READY, [2] TRACK_ACTIVE,
                                        [5:3] error flags of the current or last track
0x04    CAPABILITY    RO      --        [4:0] evaluation lanes of the decoder
others  --            RO      0         reserved, writes ignored
======  ============  ======  ========  ==============================================

A write of SECTOR_LEN outside 4 to 3,277 is refused and leaves the register as it
was. APPLIED is 0 from a configuration write until the core has loaded it.
CORE_READY is 1 while the core is out of reset and holds a loaded configuration.
The STATUS bits from the core are synchronized and lag by up to three
``ring_clk`` cycles.

8. Scan
=======

In mission mode ``scan_en`` is 0. With ``scan_en`` at 1 every chain shifts one
bit per clock from ``scan_in`` to ``scan_out``. Chains stay in one clock domain.

===========  ================  ========================
Bits         Chains of         Clock
===========  ================  ========================
[7:0]        u_slice0          clk
[15:8]       u_slice1          clk
[23:16]      u_slice2          clk
[31:24]      u_slice3          clk
[43:32]      u_decoder         clk
[46:44]      top core logic    clk
[47]         control ring      ring_clk
===========  ================  ========================

9. Resets and timing figures
============================

=====================  =========================  ===========================
Figure                 Value                      Note
=====================  =========================  ===========================
rst_n low, minimum     8 clk cycles
ring_rst_n low, min.   4 ring_clk cycles
Ready after rst_n      configuration loaded       section 9.1
SHORT_FULL_RATE        256 symbols                section 6.1
Ingest at full length  820 cycles per sector      si_valid held high
Decoder rate           68 cycles per interleave   32 failed sectors, 8 lanes
=====================  =========================  ===========================

9.1 Resets
----------

Each reset is synchronized to its own clock and acts synchronously inside. A reset
of one domain leaves the other running.

``rst_n`` ends the track in progress. Within three ``clk`` cycles of ``rst_n``
falling, ``si_ready``, ``ss_ready``, ``co_valid`` and ``rh_valid`` are 0, and they
stay 0 while ``rst_n`` is low. After it rises the core loads its working copy from
the ring; ``ss_ready`` and ``si_ready`` stay 0 until that load is done. Ring
registers are not changed.

``ring_rst_n`` returns the ring registers to their reset values and drops any
frame in progress. ``ring_out_frame`` is 0 while it is low. The core keeps its
working copy, so a running track is not affected; the next idle load takes the
reset values.

10. Partition interfaces
========================

Every partition port is driven by a flop and captured by a flop, except ``clk``,
``rst_n`` (a registered copy of the top's synchronized reset), ``scan_en`` and
the static configuration ``cf_``. No valid/ready pair crosses a level: flow
control uses holds, acknowledges or credits as below.

10.1 Slice (bracken_slice)
--------------------------

======================  ===  =====  =================================================
Port                    Dir  Width  Function
======================  ===  =====  =================================================
clk, rst_n              in   1      clock and registered reset
scan_en                 in   1      scan shift enable
scan_in, scan_out       --   8      scan chains
ig_track_start          in   1      pulse: new track, clear syndromes and slot table
ig_hdr_valid            in   1      pulse: sector header
ig_hdr_kind             in   3      0 passed, 1 failed, 2 update, 3 recovered, 4 end
ig_hdr_sequence         in   4      record sequence
ig_hdr_slot             in   5      slot (failed, update, recovered)
ig_hdr_position         in   10     position p
ig_valid                in   1      pulse: one symbol for this slice
ig_first                in   1      first symbol of a sector
ig_sequence             in   4      sequence of the sector (with ig_first)
ig_symbol               in   10     symbol or delta
ig_reliability          in   4      reliability
ig_hold                 out  1      stop sending headers and symbols
st_flush_done           out  1      pulse: every write before an end header landed
rq_valid                in   1      pulse: request
rq_kind                 in   1      0 solve, 1 clear
rq_index                in   10     local interleave m
rq_list                 in   3      list k
sd_valid                out  1      response held until acknowledged
sd_kind                 out  2      0 locator, 1 zero syndromes, 2 cleared
sd_index                out  10     local interleave m
sd_list                 out  3      list k
sd_count                out  5      f, number of erasures
sd_erasures             out  32     erased slots
sd_t                    out  160    T_i in [10i+9 : 10i], i = 0 to 15
sd_gamma                out  160    Gamma_i in [10i-1 : 10i-10], i = 1 to 16
sd_ack                  in   1      pulse: response taken
======================  ===  =====  =================================================

Headers. The top sends a record's header when the record reaches the head of its
status queue, so normally one header ahead of its sector. After a
resynchronization a header may be stale. The slice keeps up to four headers in
order, and a symbol with ``ig_first`` starts the sector of the oldest header with
the same sequence, dropping older ones. An end header drops any header ahead of
it. The top sends the end header only after every symbol before it. The slice
pulses ``st_flush_done`` once those symbols are written.

Kinds. Passed and recovered sectors update the syndromes only. Failed and update
sectors also store each symbol's reliability in their slot. Failed sets the slot's
locator alpha^p and marks it failed. Recovered clears the failed mark. A track
start clears every failed mark and, before the first symbol is written, every
syndrome.

Hold. ``ig_hold`` comes from a flop. The top samples it in a flop and issues
nothing while the sample is 1, so the slice must take up to four headers or
symbols after raising it.

Requests. Requests and ingest never overlap in time. A slice has at most one
request outstanding, and each request gets one response. A solve request for list
k returns kind zero syndromes, or kind locator with f erasures (all failed slots
when F <= 16, else the 14 - 2k least reliable), the erasure mask, T(x) and
Gamma_1..Gamma_16 (Gamma_0 = 1). A clear request zeroes the interleave's
syndromes and returns kind cleared.

Acknowledge. The slice holds ``sd_valid`` and its fields until it samples
``sd_ack`` = 1, and drops ``sd_valid`` in the following cycle. The top takes no
response from a slice in the two cycles after it acknowledged one.

10.2 Decoder (bracken_decoder)
------------------------------

======================  ===  =====  =================================================
Port                    Dir  Width  Function
======================  ===  =====  =================================================
clk, rst_n              in   1      clock and registered reset
scan_en                 in   1      scan shift enable
scan_in, scan_out       --   12     scan chains
cf_sector_len           in   12     L, static during a track
cf_retry_max            in   3      retry passes, static during a track
dd_track_start          in   1      pulse: new track
dd_hdr_valid            in   1      pulse: a taken record (kinds as ig_hdr_kind)
dd_hdr_kind             in   3      kind
dd_hdr_slot             in   5      slot
dd_hdr_position         in   10     position
dd_flags                in   3      error flags of the track (section 6.5)
dd_pass_start           in   1      pulse: end record taken and every slice flushed
dd_valid                in   1      pulse: slice response, no back-pressure
dd_kind                 in   2      as sd_kind
dd_interleave           in   12     interleave j = 4m + slice
dd_list                 in   3      list k
dd_count                in   5      f
dd_erasures             in   32     erased slots
dd_t                    in   160    T(x)
dd_gamma                in   160    Gamma_1..Gamma_16
rq_valid                out  1      pulse: request to slice rq_interleave[1:0]
rq_kind                 out  1      0 solve, 1 clear
rq_interleave           out  12     interleave j
rq_list                 out  3      list k
cx_valid                out  1      pulse: one correction
cx_last                 out  1      last correction of its interleave
cx_data                 out  32     {pos, interleave, value}
cx_credit               in   2      corrections that left the pins this cycle
rh_valid                out  1      pulse: one hints record
rh_data                 out  17     record (section 4.3)
rh_credit               in   1      pulse: a hints record left the pins
st_pass_end             out  1      pulse: hints or track done handed on
st_track_done           out  1      with st_pass_end: 1 track done, 0 retry
======================  ===  =====  =================================================

Requests. The decoder sends a request to slice j mod 4 only when that slice has
no outstanding request and only when it holds a free input entry for the
response, so ``dd_valid`` never meets a full decoder.

Credits. After reset the decoder holds 8 correction credits and 4 hints credits.
It spends one per ``cx_valid`` or ``rh_valid`` and gets them back by
``cx_credit`` and ``rh_credit``. Holding all 8 correction credits means that
every correction has left the pins.

Slot table. A failed header sets the slot's position and failed mark, a recovered
header clears the mark, and a track start clears every mark.
