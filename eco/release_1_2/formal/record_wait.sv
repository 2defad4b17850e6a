// ---------------------------------------------------------------------------
// record_wait.sv  Record and sector waits, beats between tracks
// ---------------------------------------------------------------------------

module record_wait (
    input wire        clk,
    input wire        rst_n,
    input wire        si_valid,
    input wire [63:0] si_data,
    input wire        ss_valid,
    input wire [16:0] ss_data,
    input wire [11:0] cf_sector_len,
    input wire [7:0]  cf_record_wait,
    input wire        load_block,
    input wire [3:0]  ig_hold,
    input wire [3:0]  st_flush_done,
    input wire        st_pass_end,
    input wire        st_track_done
);

    // ------------------------------------------------------------------------
    // Block under check
    // ------------------------------------------------------------------------

    localparam [1:0] RECORD_END   = 2'd3;
    localparam [2:0] HEADER_END   = 3'd4;
    localparam [2:0] PHASE_IDLE   = 3'd0;
    localparam [2:0] PHASE_INGEST = 3'd1;
    localparam [2:0] PHASE_END    = 3'd2;
    localparam [2:0] PHASE_RETRY  = 3'd4;

    wire        si_ready;
    wire        ss_ready;
    wire        track_idle;
    wire [2:0]  flags;
    wire [3:0]  ig_hdr_valid;
    wire [11:0] ig_hdr_kind;
    wire [3:0]  ig_valid;
    wire [3:0]  ig_first;
    wire        dd_hdr_valid;
    wire        dd_pass_start;

    bracken_ingest u_ingest (
        .clk             (clk),
        .rst_n           (rst_n),
        .si_valid        (si_valid),
        .si_ready        (si_ready),
        .si_data         (si_data),
        .ss_valid        (ss_valid),
        .ss_ready        (ss_ready),
        .ss_data         (ss_data),
        .cf_sector_len   (cf_sector_len),
        .cf_record_wait  (cf_record_wait),
        .load_block      (load_block),
        .track_idle      (track_idle),
        .track_active    (),
        .flags           (flags),
        .ig_track_start  (),
        .ig_hdr_valid    (ig_hdr_valid),
        .ig_hdr_kind     (ig_hdr_kind),
        .ig_hdr_sequence (),
        .ig_hdr_slot     (),
        .ig_hdr_position (),
        .ig_valid        (ig_valid),
        .ig_first        (ig_first),
        .ig_sequence     (),
        .ig_symbol       (),
        .ig_reliability  (),
        .ig_hold         (ig_hold),
        .st_flush_done   (st_flush_done),
        .dd_track_start  (),
        .dd_hdr_valid    (dd_hdr_valid),
        .dd_hdr_kind     (),
        .dd_hdr_slot     (),
        .dd_hdr_position (),
        .dd_flags        (),
        .dd_pass_start   (dd_pass_start),
        .st_pass_end     (st_pass_end),
        .st_track_done   (st_track_done)
    );

    wire [2:0] pop          = u_ingest.pop;
    wire       record_drop  = u_ingest.record_drop;
    wire       sector_close = u_ingest.sector_close;
    wire       beat_take    = u_ingest.beat_take;
    wire       popped       = (pop != 3'b000);

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    // Reset first
    reg started;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // Working copy
    // The copy is loaded only while the track is idle, and a reset returns it
    // to its reset values. SECTOR_LEN is 4 to 3,277 in the ring register.
    reg        reset_before;
    reg        idle_before;
    reg [7:0]  record_wait_before;
    reg [11:0] sector_len_before;

    always @(posedge clk) begin
        reset_before       <= !rst_n;
        idle_before        <= track_idle;
        record_wait_before <= cf_record_wait;
        sector_len_before  <= cf_sector_len;
    end

    always @(*) begin
        assume ((cf_sector_len >= 12'd4) && (cf_sector_len <= 12'd3277));
        if (started && !reset_before && !(idle_before && track_idle)) begin
            assume (cf_record_wait == record_wait_before);
            assume (cf_sector_len == sector_len_before);
        end
    end

    // Slice flushes
    // A slice should pulse st_flush_done once for each end header it was
    // sent, after the header has reached its port. The flush claim is made
    // only while every pulse since reset has done so, and the other claims
    // hold for any pulses.
    reg [7:0] flush_owed;
    reg       flush_kept;
    reg [3:0] flush_unasked;
    integer   slice;

    always @(*)
        for (slice = 0; slice < 4; slice = slice + 1)
            flush_unasked[slice] = st_flush_done[slice] && (flush_owed[2*slice +: 2] == 2'd0);

    always @(posedge clk)
        for (slice = 0; slice < 4; slice = slice + 1)
            if (!rst_n)
                flush_owed[2*slice +: 2] <= 2'd0;
            else
                flush_owed[2*slice +: 2] <= flush_owed[2*slice +: 2]
                    + {1'b0, ig_hdr_valid[slice] && (ig_hdr_kind[3*slice +: 3] == HEADER_END)}
                    - {1'b0, st_flush_done[slice] && !flush_unasked[slice]};

    always @(posedge clk)
        if (!rst_n)
            flush_kept <= 1'b1;
        else if (flush_unasked != 4'h0)
            flush_kept <= 1'b0;

    // ------------------------------------------------------------------------
    // Records in the queue
    // ------------------------------------------------------------------------

    // Kinds come from the status port. pop[k] removes the k + 1 oldest.
    reg       arrival;
    reg [1:0] arrival_kind;
    reg [2:0] queued;
    reg [7:0] queued_kinds;

    wire [2:0] leaving = pop[2] ? 3'd3 : pop[1] ? 3'd2 : pop[0] ? 3'd1 : 3'd0;
    wire [2:0] kept    = queued - leaving;
    wire [7:0] shifted = queued_kinds >> (2 * leaving);

    always @(posedge clk) begin
        arrival      <= rst_n && ss_valid && ss_ready;
        arrival_kind <= ss_data[16:15];
    end

    always @(posedge clk)
        if (!rst_n) begin
            queued       <= 3'd0;
            queued_kinds <= 8'h00;
        end else begin
            queued       <= kept + {2'b00, arrival};
            queued_kinds <= arrival ? ((shifted & ~(8'h03 << (2 * kept))) | ({6'h00, arrival_kind} << (2 * kept)))
                                    : shifted;
        end

    wire head_end         = (queued != 3'd0) && (queued_kinds[1:0] == RECORD_END);
    wire head_takes_beats = (queued != 3'd0) && (queued_kinds[1:0] != RECORD_END);

    // Header of the head record sent
    wire header_out = ig_hdr_valid[0] && (ig_hdr_kind[2:0] != HEADER_END);
    reg  header_before;

    always @(posedge clk)
        if (!rst_n || popped)
            header_before <= 1'b0;
        else if (header_out)
            header_before <= 1'b1;

    wire header_sent = header_before || header_out;

    // ------------------------------------------------------------------------
    // Beats in the block
    // ------------------------------------------------------------------------

    // Beat offered in the previous cycle
    reg offered_before;

    always @(posedge clk)
        offered_before <= si_valid;

    // Accepted beats still in the block
    // The block also discards beats, and its ports do not show it, so a
    // discard is read from its registers one cycle late: a beat was in the
    // head register after the edge (loaded or kept) and head_valid is 0.
    // beats_counted holds accepted minus taken, less discards up to the edge
    // before.
    wire       head_valid = u_ingest.u_beat_buffer.head_valid;
    wire       next_valid = u_ingest.u_beat_buffer.pin_valid || (u_ingest.u_beat_buffer.store_count != 2'd0);
    wire       advance    = u_ingest.u_beat_buffer.advance;
    wire       beat_in    = si_valid && si_ready;
    reg        head_loaded;
    reg  [2:0] beats_counted;

    always @(posedge clk)
        head_loaded <= rst_n && (advance ? next_valid : head_valid);

    wire       discarded  = head_loaded && !head_valid;
    wire [2:0] beats_held = beats_counted - {2'b00, discarded};

    always @(posedge clk)
        if (!rst_n)
            beats_counted <= 3'd0;
        else
            beats_counted <= beats_held + {2'b00, beat_in} - {2'b00, beat_take};

    // Between tracks
    // The phase is idle and no record is in the queue or its pin register.
    wire between_tracks = (u_ingest.phase == PHASE_IDLE) && (queued == 3'd0) && !arrival;

`ifdef BETWEEN
    // Beats accepted between tracks
    // Bit k of stale_tags marks the k-th oldest beat in the block as one
    // that belongs to no track: every beat in the block after an edge that
    // ends between tracks, the one accepted at that edge included. A beat
    // discarded at an edge keeps its tag until the discard is seen.
    reg  [4:0] tags_counted;
    wire [4:0] stale_tags = discarded ? (tags_counted >> 1) : tags_counted;
    wire [2:0] beats_next = beats_held + {2'b00, beat_in} - {2'b00, beat_take};
    wire [4:0] tags_kept  = beat_take ? (stale_tags >> 1) : stale_tags;

    always @(posedge clk)
        if (!rst_n)
            tags_counted <= 5'd0;
        else if (between_tracks)
            tags_counted <= (5'd1 << beats_next) - 5'd1;
        else
            tags_counted <= tags_kept;

    // Beat order
    // beat_queue holds the data of the beats in the block, oldest first, and
    // drops a discarded beat as stale_tags does.
    reg  [319:0] queue_counted;
    wire [319:0] beat_queue  = discarded ? (queue_counted >> 64) : queue_counted;
    wire [319:0] queue_kept  = beat_take ? (beat_queue >> 64) : beat_queue;
    wire [2:0]   beats_kept  = beats_held - {2'b00, beat_take};
    wire [8:0]   entry_shift = {beats_kept, 6'd0};

    always @(posedge clk)
        if (beat_in)
            queue_counted <= (queue_kept & ~({256'd0, 64'hFFFF_FFFF_FFFF_FFFF} << entry_shift))
                             | ({256'd0, si_data} << entry_shift);
        else
            queue_counted <= queue_kept;
`endif

    // ------------------------------------------------------------------------
    // Sector in progress
    // ------------------------------------------------------------------------

    // A sector is ceil(L/4) beats unless it is closed. ig_first and ig_valid
    // trail a take by one cycle, so beats_owed covers every beat taken before
    // this cycle.
    wire [12:0] sector_beats = ({1'b0, cf_sector_len} + 13'd3) >> 2;
    reg  [9:0]  beats_owed_before;
    reg  [9:0]  beats_owed;
    wire        closing;

    always @(*)
        if (ig_first[0])
            beats_owed = sector_beats[9:0] - 10'd1;
        else if ((ig_valid != 4'h0) && (beats_owed_before != 10'd0))
            beats_owed = beats_owed_before - 10'd1;
        else
            beats_owed = beats_owed_before;

    always @(posedge clk)
        if (!rst_n || closing)
            beats_owed_before <= 10'd0;
        else
            beats_owed_before <= beats_owed;

    wire sector_open = (beats_owed != 10'd0);

    // ------------------------------------------------------------------------
    // Counted cycles, from the port signals
    // ------------------------------------------------------------------------

    wire [8:0]  wait_steps = {1'b0, cf_record_wait} + 9'd1;
    wire [16:0] wait_limit = {wait_steps, 8'h00};
    wire [16:0] wait_final = wait_limit - 17'd1;

    wire quiet          = (beats_held == 3'd0) && !offered_before;
    wire sector_counted = sector_open && quiet;
    wire record_counted = head_takes_beats && header_sent && !sector_open && quiet;

    // Wait of the sector in progress
    // A symbol at the slices shows a beat taken into the sector in the
    // previous cycle, which restarts the wait.
    reg  [16:0] sector_waited_before;
    wire [16:0] sector_waited = (ig_valid != 4'h0) ? 17'd0 : sector_waited_before;

    assign closing = sector_counted && (sector_waited == wait_final);

    always @(posedge clk)
        if (!rst_n || !sector_open || closing)
            sector_waited_before <= 17'd0;
        else
            sector_waited_before <= sector_waited + {16'd0, sector_counted};

    // Wait of the head record
    // It restarts at a pop and stays at 0 while a sector is in progress, so
    // it starts again when that sector ends, complete or closed.
    reg [16:0] record_waited;

    always @(posedge clk)
        if (!rst_n || popped || sector_open)
            record_waited <= 17'd0;
        else if (record_counted)
            record_waited <= record_waited + 17'd1;

    // ------------------------------------------------------------------------
    // Claims
    // ------------------------------------------------------------------------

    reg       dropped;
    reg       closed;
    reg       header_due;
    reg [2:0] flags_before;

    always @(posedge clk) begin
        dropped      <= rst_n && record_drop;
        closed       <= rst_n && sector_close;
        header_due   <= head_takes_beats && !header_sent;
        flags_before <= flags;
    end

    // Record wait
    always @(*)
        if (rst_n) begin
            // Drop in the N-th counted cycle and in no other
            assert (record_waited < wait_limit);
            if (record_drop)
                assert (record_counted && (record_waited == wait_final));
            if (record_counted && (record_waited == wait_final))
                assert (record_drop);

            // Offered beats, sectors and held beats never counted
            if (offered_before || sector_open || (beats_held != 3'd0))
                assert (!record_drop);

            // Only a record that takes beats waits
            if (head_end)
                assert (!record_drop);
            if (head_end && !sector_open)
                assert (u_ingest.wait_count == 16'd0);

            // One record leaves
            if (record_drop)
                assert (pop == 3'b001);

            // Nothing goes to a slice that owes a flush
            if (flush_kept && (ig_hdr_valid[0] || (ig_valid != 4'h0) || dd_pass_start))
                assert (flush_owed == 8'h00);
        end

    // Sequence flag and end header after a drop
    always @(*)
        if (dropped) begin
            assert (flags[1]);
            assert ((flags[0] == flags_before[0]) && (flags[2] == flags_before[2]));
            assert (ig_hdr_valid == 4'hF);
            assert (ig_hdr_kind == {4{HEADER_END}});
        end

    // Sector wait
    always @(*)
        if (rst_n) begin
            // Close in the N-th counted cycle and in no other
            if (sector_open)
                assert (sector_waited < wait_limit);
            if (sector_close)
                assert (closing);
            if (closing)
                assert (sector_close);

            // Offered beats and held beats never counted
            if (offered_before || (beats_held != 3'd0) || !sector_open)
                assert (!sector_close);

            // No beat taken into a closed sector
            if ((ig_valid != 4'h0) && !ig_first[0])
                assert (beats_owed_before != 10'd0);

            // No record leaves
            if (sector_close)
                assert ((pop == 3'b000) && !record_drop);
        end

    // Protocol flag alone after a close, and no header for it
    always @(*)
        if (closed) begin
            assert (flags[2]);
            assert (flags[1:0] == flags_before[1:0]);
            assert ((ig_valid == 4'h0) && !dd_hdr_valid);
            if (ig_hdr_valid[0])
                assert (header_due && (ig_hdr_kind[2:0] != HEADER_END));
        end

`ifdef BETWEEN
    // Beats accepted between tracks
    wire framed = u_ingest.start_take || u_ingest.data_take || u_ingest.beat_drop || u_ingest.resync;
    reg  stale_before;
    reg  fresh_dropped;

    always @(posedge clk) begin
        stale_before  <= rst_n && stale_tags[0];
        fresh_dropped <= rst_n && u_ingest.beat_drop;
    end

    always @(*)
        if (rst_n) begin
            // Never a valid head beat, so never framed
            if (head_valid)
                assert (!stale_tags[0]);

            // Only such beats are discarded
            if (discarded)
                assert (tags_counted[0]);

            // Nothing is framed, dropped or closed behind such a beat
            // An end record at the head of a new track can leave, since it
            // waits for no beat.
            if (stale_tags[0])
                assert (!framed && !record_drop && !sector_close
                        && ((pop == 3'b000) || ((pop == 3'b001) && head_end)));

            // Every other beat leaves through the framing check
            if (beat_take)
                assert (framed && !stale_tags[0]);

            // A valid head beat is the oldest in the block
            if (head_valid)
                assert (u_ingest.u_beat_buffer.head_data == beat_queue[63:0]);
        end

    always @(*) begin
        if (stale_before)
            assert ((ig_valid == 4'h0) && !ig_first[0] && ((flags & ~flags_before) == 3'b000));
        if (fresh_dropped)
            assert (flags[1]);
    end
`endif

`ifdef CONTROL
    // ------------------------------------------------------------------------
    // Control stimulus
    // ------------------------------------------------------------------------

    // One passed record, then the first beat of its two-beat sector, and the
    // second beat never comes. The stimulus is fixed, so the search stays
    // short.
    reg [8:0] cycle;
    reg       accepted;
    reg       beat_accepted;

    always @(posedge clk) begin
        if (cycle != 9'h1FF)
            cycle <= cycle + 9'd1;
        if (!rst_n) begin
            accepted      <= 1'b0;
            beat_accepted <= 1'b0;
        end else begin
            if (ss_valid && ss_ready)
                accepted <= 1'b1;
            if (si_valid && si_ready)
                beat_accepted <= 1'b1;
        end
    end

    always @(*) begin
        assume (rst_n == (cycle != 9'd0));
        assume (cf_record_wait == 8'd0);
        assume (cf_sector_len == 12'd8);
        assume (!load_block && (st_flush_done == 4'h0) && !st_pass_end && !st_track_done);
        assume (ig_hold == 4'h0);
        assume (ss_valid == !accepted);
        assume (ss_data[16:15] == 2'd0);
        assume (si_valid == ((cycle >= 9'd8) && !beat_accepted));
        assume (si_data[63:56] == 8'b1000_0000);
    end
`else
    // ------------------------------------------------------------------------
    // Helper claims, each proved with the rest
    // ------------------------------------------------------------------------

    wire ending     = (u_ingest.phase == PHASE_END);
    wire taking     = (u_ingest.phase == PHASE_INGEST) || (u_ingest.phase == PHASE_RETRY);
    wire end_header = u_ingest.header_valid && (u_ingest.header_kind == HEADER_END);

    wire [11:0] length_less_one = cf_sector_len - 12'd1;
    wire [16:0] waited          = sector_open ? sector_waited : record_waited;

    // Wait and its terms
    always @(*)
        if (rst_n) begin
            assert (u_ingest.wait_counted == (sector_counted || record_counted));
            assert (u_ingest.wait_count == waited[15:0]);
            assert (u_ingest.wait_last == (waited == wait_final));
            assert (u_ingest.head_sent == header_sent);
            assert (u_ingest.in_sector == sector_open);
            assert (u_ingest.beats_empty == (beats_held == 3'd0));
            assert (u_ingest.u_status_queue.count == queued);
            assert (u_ingest.u_status_queue.record_valid == arrival);
            assert (u_ingest.offered == (offered_before && !reset_before));
            assert (beats_held == {2'b00, u_ingest.u_beat_buffer.pin_valid}
                                  + {1'b0, u_ingest.u_beat_buffer.store_count}
                                  + {2'b00, u_ingest.u_beat_buffer.head_valid});
            if (u_ingest.head_sent)
                assert (head_takes_beats);
            if (u_ingest.wait_count != 16'd0)
                assert (u_ingest.head_sent || u_ingest.in_sector);
            if (u_ingest.in_sector)
                assert ((u_ingest.beats_left == beats_owed) && (u_ingest.final_beat == (beats_owed == 10'd1)));
            if (!track_idle) begin
                assert (u_ingest.beats_after_first == length_less_one[11:2]);
                assert (u_ingest.single_beat == (length_less_one[11:2] == 10'd0));
                assert (u_ingest.double_beat == (length_less_one[11:2] == 10'd1));
            end
        end

    // Block occupancy
    always @(*)
        if (rst_n) begin
            assert (beats_held <= 3'd4);
            assert (u_ingest.u_beat_buffer.stale_count <= u_ingest.u_beat_buffer.store_count);
            if (between_tracks)
                assert (track_idle && !u_ingest.in_sector && !u_ingest.head_sent);
        end

`ifdef BETWEEN
    // Tagged beats are the oldest in the block, and between tracks every
    // beat in the block is tagged. The store's stale beats and a stale pin
    // beat are the tagged ones.
    wire [1:0] store_count = u_ingest.u_beat_buffer.store_count;
    wire [1:0] stale_count = u_ingest.u_beat_buffer.stale_count;
    wire       pin_tagged  = u_ingest.u_beat_buffer.pin_valid && u_ingest.u_beat_buffer.pin_stale;
    wire [4:0] tags_held   = ((5'd1 << stale_count) - 5'd1) << head_valid
                             | ({4'h0, pin_tagged} << ({1'b0, store_count} + {2'b00, head_valid}));
    reg        between_before;

    always @(posedge clk)
        between_before <= rst_n && between_tracks;

    always @(*)
        if (rst_n) begin
            assert ((stale_tags >> beats_held) == 5'd0);
            assert ((stale_tags & (stale_tags + 5'd1)) == 5'd0);
            assert ((tags_counted >> beats_counted) == 5'd0);
            assert (stale_tags == tags_held);
            if (discarded)
                assert (beats_counted != 3'd0);
            if (between_before)
                assert (stale_tags == (5'd1 << beats_held) - 5'd1);
            if (stale_tags != 5'd0)
                assert (!u_ingest.in_sector);
        end

    // Store entries and the pin register hold the queued beats in order
    wire [2:0] read_select  = u_ingest.u_beat_buffer.read_select;
    wire [2:0] write_select = u_ingest.u_beat_buffer.write_select;
    wire [2:0] read_second  = {read_select[1:0], read_select[2]};
    wire [2:0] read_third   = {read_second[1:0], read_second[2]};
    wire [8:0] pin_shift    = {1'b0, store_count, 6'd0} + {2'b00, head_valid, 6'd0};

    function [63:0] store_entry(input [2:0] select);
        store_entry = ({64{select[0]}} & u_ingest.u_beat_buffer.store_data[0])
                      | ({64{select[1]}} & u_ingest.u_beat_buffer.store_data[1])
                      | ({64{select[2]}} & u_ingest.u_beat_buffer.store_data[2]);
    endfunction

    always @(*)
        if (rst_n) begin
            assert ((read_select == 3'b001) || (read_select == 3'b010) || (read_select == 3'b100));
            assert (write_select == ((store_count == 2'd0) ? read_select
                                     : (store_count == 2'd1) ? read_second
                                     : (store_count == 2'd2) ? read_third : read_select));
            if (store_count != 2'd0)
                assert (store_entry(read_select) == beat_queue[64*head_valid +: 64]);
            if (store_count > 2'd1)
                assert (store_entry(read_second) == beat_queue[64*head_valid + 64 +: 64]);
            if (store_count > 2'd2)
                assert (store_entry(read_third) == beat_queue[64*head_valid + 128 +: 64]);
            if (u_ingest.u_beat_buffer.pin_valid)
                assert ({256'd0, u_ingest.u_beat_buffer.pin_data} == ((beat_queue >> pin_shift) & {256'd0, 64'hFFFF_FFFF_FFFF_FFFF}));
        end
`endif

    // Queue contents and flow control
    wire [3:0] plans = {3'b000, u_ingest.u_status_queue.planned_before}
                       + {3'b000, u_ingest.u_status_queue.ready_planned};
    integer entry;
    reg     end_queued;

    always @(*) begin
        end_queued = 1'b0;
        for (entry = 0; entry < 4; entry = entry + 1)
            if ((entry < queued) && (queued_kinds[2*entry +: 2] == RECORD_END))
                end_queued = 1'b1;
    end

    always @(*)
        if (rst_n) begin
            assert ({1'b0, queued} + {3'b000, arrival} + plans <= 4'd4);
            if (ss_ready)
                assert (u_ingest.u_status_queue.planned_before);
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (entry < queued)
                    assert (u_ingest.u_status_queue.entries[21*entry + 19 +: 2] == queued_kinds[2*entry +: 2]);
                if (entry + 1 < queued)
                    assert (queued_kinds[2*entry +: 2] != RECORD_END);
            end
            assert (u_ingest.end_pending == end_queued);
            if (u_ingest.end_pending)
                assert (!ss_ready && !u_ingest.u_status_queue.ready_planned && !arrival);
            if (arrival && (arrival_kind == RECORD_END))
                assert (!ss_ready);
            if (arrival)
                assert (u_ingest.u_status_queue.record[16:15] == arrival_kind);
            if ((queued != 3'd0) || u_ingest.head_sent || u_ingest.in_sector)
                assert (taking);
            if (arrival)
                assert (taking || (u_ingest.phase == PHASE_IDLE));
            assert (u_ingest.phase <= PHASE_RETRY);
        end

    // Flushes owed
    always @(*)
        if (rst_n) begin
            if (u_ingest.head_sent)
                assert (u_ingest.drop_flushed == 4'hF);
            for (slice = 0; slice < 4; slice = slice + 1)
                if (!u_ingest.drop_flushed[slice])
                    assert (u_ingest.hold_sampled[slice] && taking);
        end

    always @(*)
        if (rst_n && flush_kept) begin
            if (u_ingest.head_sent)
                assert (flush_owed == 8'h00);
            if (end_header)
                assert ((flush_owed == 8'h00) && (u_ingest.flush_sampled == 4'h0)
                        && (ending ? (u_ingest.flush_seen == 4'h0) : (u_ingest.drop_flushed == 4'h0)));
            for (slice = 0; slice < 4; slice = slice + 1) begin
                assert (flush_owed[2*slice +: 2] <= 2'd1);
                if (u_ingest.flush_sampled[slice])
                    assert (flush_owed[2*slice +: 2] == 2'd0);
                if (flush_owed[2*slice +: 2] != 2'd0)
                    assert (ending ? !u_ingest.flush_seen[slice] : (taking && !u_ingest.drop_flushed[slice]));
            end
        end
`endif

endmodule
