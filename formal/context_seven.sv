// ---------------------------------------------------------------------------
// context_seven.sv  Sequencer never gives out its eighth context
// ---------------------------------------------------------------------------

module context_seven (
    input wire        clk,
    input wire        rst_n,
    input wire        si_valid,
    input wire [63:0] si_data,
    input wire        co_ready,
    input wire        ss_valid,
    input wire [16:0] ss_data,
    input wire        rh_ready,
    input wire        ring_clk,
    input wire        ring_rst_n,
    input wire        ring_in_frame,
    input wire [7:0]  ring_in_data
);

    bracken_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .si_valid       (si_valid),
        .si_ready       (),
        .si_data        (si_data),
        .co_valid       (),
        .co_ready       (co_ready),
        .co_data        (),
        .ss_valid       (ss_valid),
        .ss_ready       (),
        .ss_data        (ss_data),
        .rh_valid       (),
        .rh_ready       (rh_ready),
        .rh_data        (),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_frame  (ring_in_frame),
        .ring_in_data   (ring_in_data),
        .ring_out_frame (),
        .ring_out_data  (),
        .scan_en        (1'b0),
        .scan_in        (48'd0),
        .scan_out       ()
    );

    // Core reset length
    // A core reset shorter than its minimum of 8 cycles can leave a slice
    // response in the arbiter across the decoder's reset, so it is excluded.
    reg [3:0] reset_low;

    always @(posedge clk) begin
        if (rst_n) begin
            reset_low <= 4'd0;
        end else if (reset_low != 4'd8) begin
            reset_low <= reset_low + 4'd1;
        end
    end

    always @(*) begin
        if ((reset_low != 4'd0) && (reset_low != 4'd8)) begin
            assume (!rst_n);
        end
    end

    // Hint phase
    localparam PHASE_IDLE = 3'd0;

    wire [2:0] phase       = dut.u_decoder.u_hints.phase;

    // Claim encodings
    localparam STATE_BUSY     = 2'd1;
    localparam KIND_CLEARED   = 2'd2;
    localparam JOBS           = 14;
    localparam STATE_IDLE     = 3'd0;
    localparam STATE_RESPOND  = 3'd7;
    localparam REQUEST_CLEAR  = 1'b1;

    // Reset pipes settled
    // The arbiter leaves reset two cycles ahead of the slices and the
    // decoder, so the claims on requests hold while the slice and decoder
    // pipes are high. They also hold in the first cycle of a core reset,
    // since every unit reached that cycle's state before it saw the reset.
    wire pipes_high = (dut.u_reset_pipe.slice_stage1 == 4'hF) && (dut.u_reset_pipe.slice_stage2 == 4'hF)
                      && dut.u_reset_pipe.decoder_stage1 && dut.u_reset_pipe.decoder_stage2;

    // Second cycle of a core reset
    // The arbiter is already reset, but the decoder's state was reached
    // from the first cycle as if the arbiter still ran, so its own claims
    // still hold.
    wire reset_second = dut.u_reset_pipe.decoder_stage2 && !dut.u_reset_pipe.decoder_stage1;

    // Requests in flight, one stage a slice
    wire [11:0] slice_state    = {dut.u_slice3.u_request.state, dut.u_slice2.u_request.state,
                                  dut.u_slice1.u_request.state, dut.u_slice0.u_request.state};
    wire [3:0]  slice_taken    = {dut.u_slice3.u_request.request_valid, dut.u_slice2.u_request.request_valid,
                                  dut.u_slice1.u_request.request_valid, dut.u_slice0.u_request.request_valid};
    wire [3:0]  slice_taken_kind = {dut.u_slice3.u_request.request_kind, dut.u_slice2.u_request.request_kind,
                                    dut.u_slice1.u_request.request_kind, dut.u_slice0.u_request.request_kind};
    wire [3:0]  slice_kind     = {dut.u_slice3.u_request.kind, dut.u_slice2.u_request.kind,
                                  dut.u_slice1.u_request.kind, dut.u_slice0.u_request.kind};
    wire [3:0]  slice_valid    = {dut.u_slice3.u_request.sd_valid, dut.u_slice2.u_request.sd_valid,
                                  dut.u_slice1.u_request.sd_valid, dut.u_slice0.u_request.sd_valid};
    wire [7:0]  slice_response = {dut.u_slice3.u_request.sd_kind, dut.u_slice2.u_request.sd_kind,
                                  dut.u_slice1.u_request.sd_kind, dut.u_slice0.u_request.sd_kind};
    wire [3:0]  slice_ack      = {dut.u_slice3.u_request.ack, dut.u_slice2.u_request.ack,
                                  dut.u_slice1.u_request.ack, dut.u_slice0.u_request.ack};

    wire        issued         = dut.u_decoder.u_sequencer.rq_valid;
    wire        issued_kind    = dut.u_decoder.u_sequencer.rq_kind;
    wire [1:0]  issued_slice   = dut.u_decoder.u_sequencer.rq_interleave[1:0];
    wire [3:0]  outstanding    = dut.u_decoder.u_sequencer.outstanding;
    wire [11:0] request_context = dut.u_decoder.u_sequencer.outstanding_context;
    wire [3:0]  routed         = dut.u_arbiter.slice_rq_valid;
    wire        routed_kind    = dut.u_arbiter.request_kind;
    wire [3:0]  granted        = dut.u_arbiter.sd_ack;
    wire [3:0]  sampled        = dut.u_arbiter.valid_sampled & ~(dut.u_arbiter.sd_ack
                                 | dut.u_arbiter.quiet_first | dut.u_arbiter.quiet_second);
    wire        answered       = dut.u_arbiter.dd_valid;
    wire [1:0]  answered_slice = dut.u_arbiter.dd_interleave[1:0];
    wire [1:0]  answered_kind  = dut.u_arbiter.dd_kind;
    wire        returned       = dut.u_decoder.response_valid;
    wire [1:0]  returned_slice = dut.u_decoder.response_slice;
    wire [1:0]  returned_kind  = dut.u_decoder.response_kind;

    reg  [3:0]  in_sequencer;
    reg  [3:0]  in_arbiter;
    reg  [3:0]  in_slice;
    reg  [3:0]  in_decoder;
    reg  [3:0]  solving_request;
    integer     slice;

    always @(*) begin
        for (slice = 0; slice < 4; slice = slice + 1) begin
            in_sequencer[slice]    = issued && (issued_slice == slice);
            in_arbiter[slice]      = routed[slice];
            in_slice[slice]        = slice_taken[slice] || (slice_state[3*slice +: 3] != STATE_IDLE);
            in_decoder[slice]      = returned && (returned_slice == slice);
            solving_request[slice] = (in_sequencer[slice] && (issued_kind != REQUEST_CLEAR))
                                     || (in_arbiter[slice] && (routed_kind != REQUEST_CLEAR))
                                     || (slice_taken[slice] && (slice_taken_kind[slice] != REQUEST_CLEAR))
                                     || ((slice_state[3*slice +: 3] != STATE_IDLE) && (slice_kind[slice] != REQUEST_CLEAR));
        end
    end

    // Decoder jobs
    // Every job held in the decoder, from the slice response to the verdict,
    // belongs to its own busy context. These are helper claims for the
    // engine, each proved with the rest.

    wire [15:0] context_state = dut.u_decoder.u_sequencer.context_state;
    wire [2:0]  occupancy     = dut.u_decoder.u_input.occupancy;
    wire [1:0]  read_pointer  = dut.u_decoder.u_input.read_pointer;
    wire [11:0] queue_context = {dut.u_decoder.u_input.queue_entry[3].data[327:325],
                                 dut.u_decoder.u_input.queue_entry[2].data[327:325],
                                 dut.u_decoder.u_input.queue_entry[1].data[327:325],
                                 dut.u_decoder.u_input.queue_entry[0].data[327:325]};

    reg [JOBS-1:0]   job_held;
    reg [3*JOBS-1:0] job_context;
    integer          job;
    integer          other;

    always @(*) begin
        for (job = 0; job < 4; job = job + 1) begin
            job_held[job]            = (job < occupancy);
            job_context[3*job +: 3] = queue_context[3*((read_pointer + job) % 4) +: 3];
        end
        job_held[4]          = dut.u_decoder.u_handoff.solving;
        job_context[14:12]   = dut.u_decoder.u_handoff.solve_context;
        job_held[5]          = dut.u_decoder.u_handoff.handoff_full;
        job_context[17:15]   = dut.u_decoder.u_handoff.handoff_context;
        job_held[6]          = dut.u_decoder.u_handoff.record_valid[0];
        job_context[20:18]   = dut.u_decoder.u_handoff.job_record[0].data[8:6];
        job_held[7]          = dut.u_decoder.u_handoff.record_valid[1];
        job_context[23:21]   = dut.u_decoder.u_handoff.job_record[1].data[8:6];
        job_held[8]          = dut.u_decoder.verdict_valid;
        job_context[26:24]   = dut.u_decoder.verdict_context;
        job_held[9]          = dut.u_decoder.response_valid && (dut.u_decoder.response_kind != KIND_CLEARED);
        job_context[29:27]   = dut.u_decoder.response_context;
        for (slice = 0; slice < 4; slice = slice + 1) begin
            job_held[10 + slice]                = solving_request[slice];
            job_context[3*(10 + slice) +: 3] = request_context[3*slice +: 3];
        end
    end

    always @(*) begin
`ifndef CONTROL
        assert (dut.u_reset_pipe.slice_stage1 == {4{dut.u_reset_pipe.decoder_stage1}});
        assert (dut.u_reset_pipe.slice_stage2 == {4{dut.u_reset_pipe.decoder_stage2}});
        if (pipes_high) begin
            for (slice = 0; slice < 4; slice = slice + 1) begin
                assert (outstanding[slice] == (in_sequencer[slice] || in_arbiter[slice]
                                               || in_slice[slice] || in_decoder[slice]));
                assert ((in_sequencer[slice] + in_arbiter[slice] + slice_taken[slice]
                         + (slice_state[3*slice +: 3] != STATE_IDLE) + in_decoder[slice]) <= 1);
                if ((slice_state[3*slice +: 3] == 3'd3) || (slice_state[3*slice +: 3] == 3'd5)
                    || (slice_state[3*slice +: 3] == 3'd6)) begin
                    assert (slice_kind[slice] != REQUEST_CLEAR);
                end
                if ((slice_state[3*slice +: 3] == 3'd5) || (slice_state[3*slice +: 3] == 3'd6)) begin
                    assert (slice_response[2*slice +: 2] == 2'd0);
                end
                if (slice_state[3*slice +: 3] == 3'd4) begin
                    assert (slice_kind[slice] == REQUEST_CLEAR);
                end
                if (slice_state[3*slice +: 3] == STATE_RESPOND) begin
                    assert (slice_valid[slice]);
                    assert ((slice_response[2*slice +: 2] == KIND_CLEARED) == (slice_kind[slice] == REQUEST_CLEAR));
                end else begin
                    assert (!slice_valid[slice]);
                    assert (!slice_ack[slice]);
                end
                if (granted[slice] || sampled[slice]) begin
                    assert (slice_state[3*slice +: 3] == STATE_RESPOND);
                    assert (!slice_ack[slice]);
                end
                if (dut.u_arbiter.quiet_first[slice]) begin
                    assert (slice_ack[slice]);
                end
                if (dut.u_arbiter.quiet_second[slice]) begin
                    assert (in_decoder[slice]);
                end
                if (in_decoder[slice]) begin
                    assert ((returned_kind == KIND_CLEARED) == (slice_kind[slice] == REQUEST_CLEAR));
                end
            end
            assert ((granted & (granted - 4'd1)) == 4'd0);
            if (answered) begin
                assert (slice_state[3*answered_slice +: 3] == STATE_RESPOND);
                assert (slice_ack[answered_slice]);
                assert (answered_kind == slice_response[2*answered_slice +: 2]);
            end
        end
`endif
    end

    // Pass handshake between the ingest and the decoder
    localparam INGEST_PASS = 3'd3;

    wire ingest_pass    = (dut.u_ingest.phase == INGEST_PASS);
    wire start_sent     = dut.u_ingest.dd_pass_start;
    wire start_taken    = dut.u_decoder.u_hints.pass_start;
    wire pass_running   = dut.u_decoder.u_sequencer.pass_running;
    wire pass_done      = dut.u_decoder.u_sequencer.pass_done;
    wire end_sent       = dut.u_decoder.u_hints.st_pass_end;
    wire end_taken      = dut.u_ingest.pass_end_sampled;
    wire [5:0] pass_steps = {start_sent, start_taken, pass_running, pass_done, phase != PHASE_IDLE, end_sent | end_taken};

    always @(*) begin
`ifndef CONTROL
        if (pipes_high) begin
            assert ((pass_steps & (pass_steps - 6'd1)) == 6'd0);
            if (pass_steps != 6'd0) begin
                assert (ingest_pass);
            end
            assert (!(end_sent && end_taken));
            if (pass_done || (phase != PHASE_IDLE) || end_sent || end_taken) begin
                assert (dut.u_decoder.u_sequencer.context_state == 16'd0);
                assert (dut.u_decoder.u_sequencer.outstanding == 4'd0);
            end
        end
`endif
    end

    // Solver and evaluator work only on recorded jobs
    wire solver_active    = dut.u_decoder.u_solver.busy || dut.u_decoder.u_solver.done;
    wire evaluator_active = dut.u_decoder.u_evaluator.running || dut.u_decoder.u_evaluator.capture
                            || (dut.u_decoder.u_evaluator.queue_valid != 4'd0)
                            || dut.u_decoder.u_evaluator.u_forney.valid_stage1
                            || dut.u_decoder.u_evaluator.u_forney.valid_stage2
                            || dut.u_decoder.u_evaluator.u_forney.valid_stage3
                            || dut.u_decoder.u_evaluator.u_forney.valid_stage4
                            || dut.u_decoder.u_evaluator.u_forney.out_valid
                            || (dut.u_decoder.u_evaluator.result_slot != 5'd0)
                            || dut.u_decoder.u_evaluator.done;
    wire [1:0] records    = dut.u_decoder.u_handoff.record_valid;

    // Evaluator results
    // Slots in the Forney pipeline and slots already counted add up to four
    // per round captured, modulo a job of 32 slots.
    wire [3:0] queue_valid   = dut.u_decoder.u_evaluator.queue_valid;
    wire [3:0] round         = dut.u_decoder.u_evaluator.round;
    wire [4:0] step          = dut.u_decoder.u_evaluator.step;
    wire       running       = dut.u_decoder.u_evaluator.running;
    wire       capture       = dut.u_decoder.u_evaluator.capture;
    wire [4:0] result_slot   = dut.u_decoder.u_evaluator.result_slot;
    wire [5:0] in_pipe       = queue_valid[0] + queue_valid[1] + queue_valid[2] + queue_valid[3]
                               + dut.u_decoder.u_evaluator.u_forney.valid_stage1
                               + dut.u_decoder.u_evaluator.u_forney.valid_stage2
                               + dut.u_decoder.u_evaluator.u_forney.valid_stage3
                               + dut.u_decoder.u_evaluator.u_forney.valid_stage4
                               + dut.u_decoder.u_evaluator.u_forney.out_valid;
    wire [5:0] results       = result_slot + in_pipe;
    wire [3:0] rounds_loaded = round - capture;
    wire       tail_active   = capture || (in_pipe != 6'd0) || (result_slot != 5'd0)
                               || dut.u_decoder.u_evaluator.done;

    always @(*) begin
`ifndef CONTROL
        assert (round <= 4'd7);
        assert (step <= 5'd16);
        if (!running) begin
            assert (round == 4'd0);
            assert (step == 5'd0);
        end
        assert (results[4:0] == {rounds_loaded[2:0], 2'b00});
        if (running && (round != 4'd0)) begin
            assert (results < 6'd32);
        end
        assert (records[1] == (running && (round == 4'd0) && tail_active));
`endif
    end

    always @(*) begin
`ifndef CONTROL
        assert (occupancy <= 3'd4);
        assert (dut.u_decoder.u_input.write_pointer == read_pointer + occupancy[1:0]);
        if (solver_active) begin
            assert (dut.u_decoder.u_handoff.solving);
        end
        assert (records[0] == evaluator_active);
        if (records[1]) begin
            assert (records[0]);
            assert (dut.u_decoder.u_evaluator.running);
        end
`endif
    end

    always @(*) begin
`ifndef CONTROL
        assert (dut.u_decoder.u_sequencer.reserved <= 3'd4);
        if (pipes_high) begin
            assert (dut.u_decoder.u_sequencer.reserved == job_held[0] + job_held[1] + job_held[2] + job_held[3]
                    + job_held[9] + job_held[10] + job_held[11] + job_held[12] + job_held[13]);
        end
        for (job = 0; job < JOBS; job = job + 1) begin
            if (pipes_high && job_held[job]) begin
                assert (context_state[2*job_context[3*job +: 3] +: 2] == STATE_BUSY);
                for (other = job + 1; other < JOBS; other = other + 1) begin
                    if (job_held[other]) begin
                        assert (job_context[3*job +: 3] != job_context[3*other +: 3]);
                    end
                end
            end
        end
`endif
    end

    // Busy contexts
    // Each busy context holds exactly one job.
    wire [1:0] in_flight     = dut.u_decoder.u_handoff.in_flight;
    reg  [3:0] busy_contexts;
    reg  [3:0] jobs_held;
    integer    entry;

    always @(*) begin
        busy_contexts = 4'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            busy_contexts = busy_contexts + (context_state[2*entry +: 2] == STATE_BUSY);
        end
        jobs_held = 4'd0;
        for (entry = 0; entry < JOBS; entry = entry + 1) begin
            jobs_held = jobs_held + job_held[entry];
        end
    end

    always @(*) begin
`ifndef CONTROL
        assert (in_flight == records[0] + records[1] + dut.u_decoder.verdict_valid);
        assert (in_flight <= 2'd2);
        assert (!(dut.u_decoder.u_handoff.solving && dut.u_decoder.u_handoff.handoff_full));
        if (pipes_high) begin
            assert (busy_contexts == jobs_held);
        end
`endif
    end

    // Round trip, evaluator and wait counters
    // The counters and claims of early_block.sv sit in a block of their own,
    // so that their names do not clash with the ones above.
    if (1) begin : timing
        // Locator form length
        // The former's done is cut. It is forced once a form has lasted as long
        // as form_limit.sby proves it can, which keeps each slice's latency.
        localparam FORM_LIMIT = 6'd33;

        // Slice request states
        localparam STATE_IDLE    = 3'd0;
        localparam STATE_READ    = 3'd1;
        localparam STATE_LOAD    = 3'd2;
        localparam STATE_CHECK   = 3'd3;
        localparam STATE_CLEAR   = 3'd4;
        localparam STATE_RANK    = 3'd5;
        localparam STATE_FORM    = 3'd6;
        localparam STATE_RESPOND = 3'd7;

        // Slice request units
        wire [11:0] slice_state  = {dut.u_slice3.u_request.state, dut.u_slice2.u_request.state,
                                    dut.u_slice1.u_request.state, dut.u_slice0.u_request.state};
        wire [3:0]  slice_taken  = {dut.u_slice3.u_request.request_valid, dut.u_slice2.u_request.request_valid,
                                    dut.u_slice1.u_request.request_valid, dut.u_slice0.u_request.request_valid};
        wire [3:0]  slice_valid  = {dut.u_slice3.u_request.sd_valid, dut.u_slice2.u_request.sd_valid,
                                    dut.u_slice1.u_request.sd_valid, dut.u_slice0.u_request.sd_valid};
        wire [3:0]  slice_ack    = {dut.u_slice3.u_request.ack, dut.u_slice2.u_request.ack,
                                    dut.u_slice1.u_request.ack, dut.u_slice0.u_request.ack};
        wire [3:0]  former_done  = {dut.u_slice3.u_request.former_done, dut.u_slice2.u_request.former_done,
                                    dut.u_slice1.u_request.former_done, dut.u_slice0.u_request.former_done};
        wire [3:0]  rank_first   = {dut.u_slice3.u_request.u_rank.start_stage1, dut.u_slice2.u_request.u_rank.start_stage1,
                                    dut.u_slice1.u_request.u_rank.start_stage1, dut.u_slice0.u_request.u_rank.start_stage1};
        wire [3:0]  rank_second  = {dut.u_slice3.u_request.u_rank.start_stage2, dut.u_slice2.u_request.u_rank.start_stage2,
                                    dut.u_slice1.u_request.u_rank.start_stage2, dut.u_slice0.u_request.u_rank.start_stage2};
        wire [3:0]  rank_done    = {dut.u_slice3.u_request.u_rank.done, dut.u_slice2.u_request.u_rank.done,
                                    dut.u_slice1.u_request.u_rank.done, dut.u_slice0.u_request.u_rank.done};

        // Sequencer, arbiter and decoder input
        wire        issue          = dut.u_decoder.u_sequencer.issue;
        wire [1:0]  issue_slice    = dut.u_decoder.u_sequencer.issue_slice;
        wire        issued         = dut.u_decoder.u_sequencer.rq_valid;
        wire [1:0]  issued_slice   = dut.u_decoder.u_sequencer.rq_interleave[1:0];
        wire [3:0]  outstanding    = dut.u_decoder.u_sequencer.outstanding;
        wire [3:0]  routed         = dut.u_arbiter.slice_rq_valid;
        wire [3:0]  granted        = dut.u_arbiter.sd_ack;
        wire [3:0]  sampled        = dut.u_arbiter.valid_sampled;
        wire [3:0]  quiet_first    = dut.u_arbiter.quiet_first;
        wire [3:0]  quiet_second   = dut.u_arbiter.quiet_second;
        wire        answered       = dut.u_arbiter.dd_valid;
        wire [1:0]  answered_slice = dut.u_arbiter.dd_interleave[1:0];
        wire        returned       = dut.u_decoder.response_valid;
        wire [1:0]  returned_slice = dut.u_decoder.response_slice;

        // Cycles since the request on each slice was issued, and spent in the
        // form and in the response state
        reg [23:0] issue_age;
        reg [23:0] form_cycles;
        reg [11:0] respond_cycles;

        genvar s;
        for (s = 0; s < 4; s = s + 1) begin : slice_age
            always @(posedge clk) begin
                if (issue && (issue_slice == s)) begin
                    issue_age[6*s +: 6] <= 6'd1;
                end else if (!outstanding[s]) begin
                    issue_age[6*s +: 6] <= 6'd0;
                end else if (issue_age[6*s +: 6] != 6'd63) begin
                    issue_age[6*s +: 6] <= issue_age[6*s +: 6] + 6'd1;
                end
            end

            always @(posedge clk) begin
                if (slice_state[3*s +: 3] != STATE_FORM) begin
                    form_cycles[6*s +: 6] <= 6'd0;
                end else if (form_cycles[6*s +: 6] != 6'd63) begin
                    form_cycles[6*s +: 6] <= form_cycles[6*s +: 6] + 6'd1;
                end
            end

            always @(posedge clk) begin
                if (slice_state[3*s +: 3] != STATE_RESPOND) begin
                    respond_cycles[3*s +: 3] <= 3'd0;
                end else if (respond_cycles[3*s +: 3] != 3'd7) begin
                    respond_cycles[3*s +: 3] <= respond_cycles[3*s +: 3] + 3'd1;
                end
            end

            always @(*) begin
                if ((slice_state[3*s +: 3] == STATE_FORM) && (form_cycles[6*s +: 6] >= FORM_LIMIT)) begin
                    assume (former_done[s]);
                end
            end
        end

        // Round trip
        // A request leaves the sequencer one cycle after its issue and reaches
        // the decoder's input register at most 51 cycles after it, as in
        // round_trip.sby, which counts from the sequencer's output.
        integer   slice;
        reg [2:0] state;
        reg [5:0] age;

        always @(*) begin
`ifndef CONTROL
            assert (dut.u_reset_pipe.slice_stage1 == {4{dut.u_reset_pipe.decoder_stage1}});
            assert (dut.u_reset_pipe.slice_stage2 == {4{dut.u_reset_pipe.decoder_stage2}});
            if (pipes_high) begin
                for (slice = 0; slice < 4; slice = slice + 1) begin
                    state = slice_state[3*slice +: 3];
                    age   = issue_age[6*slice +: 6];
                    assert (outstanding[slice] == ((issued && (issued_slice == slice)) || routed[slice]
                                                   || slice_taken[slice] || (state != STATE_IDLE)
                                                   || (returned && (returned_slice == slice))));
                    assert (((issued && (issued_slice == slice)) + routed[slice] + slice_taken[slice]
                             + (state != STATE_IDLE) + (returned && (returned_slice == slice))) <= 1);
                    if (issued && (issued_slice == slice)) assert (age == 6'd1);
                    if (routed[slice]) assert (age == 6'd2);
                    if (slice_taken[slice]) assert (age == 6'd3);
                    if (state == STATE_READ) assert (age == 6'd4);
                    if (state == STATE_LOAD) assert (age == 6'd5);
                    if ((state == STATE_CHECK) || (state == STATE_CLEAR)) assert (age == 6'd6);
                    if (state == STATE_RANK) begin
                        assert ((rank_first[slice] + rank_second[slice] + rank_done[slice]) == 1);
                        if (rank_first[slice]) assert (age == 6'd7);
                        if (rank_second[slice]) assert (age == 6'd8);
                        if (rank_done[slice]) assert (age == 6'd9);
                    end else begin
                        assert (!rank_first[slice] && !rank_second[slice] && !rank_done[slice]);
                    end
                    if (state == STATE_FORM) begin
                        assert (form_cycles[6*slice +: 6] <= FORM_LIMIT);
                        assert (age == 6'd10 + form_cycles[6*slice +: 6]);
                    end
                    if (state == STATE_RESPOND) begin
                        assert (slice_valid[slice]);
                        assert (age >= 6'd7);
                        assert (age <= 6'd44 + respond_cycles[3*slice +: 3]);
                        assert (respond_cycles[3*slice +: 3] <= 3'd6);
                    end else begin
                        assert (!slice_valid[slice]);
                        assert (!slice_ack[slice]);
                    end
                    if (granted[slice]) begin
                        assert (state == STATE_RESPOND);
                        assert (!slice_ack[slice]);
                    end
                    if (sampled[slice] && !granted[slice] && !quiet_first[slice] && !quiet_second[slice]) begin
                        assert (state == STATE_RESPOND);
                        assert (!slice_ack[slice]);
                    end
                    if (quiet_first[slice]) begin
                        assert (state == STATE_RESPOND);
                        assert (slice_ack[slice]);
                        assert (answered && (answered_slice == slice));
                    end
                    if (quiet_second[slice]) begin
                        assert (returned && (returned_slice == slice));
                    end
                    if (returned && (returned_slice == slice)) begin
                        assert (age <= 6'd51);
                    end
                end
                assert ((granted & (granted - 4'd1)) == 4'd0);
                assert ((quiet_first & (quiet_first - 4'd1)) == 4'd0);
                assert (answered == (quiet_first != 4'd0));
            end
`endif
        end

        // Evaluator timing, as in verdict_spacing.sv
        wire       evaluator_start = dut.u_decoder.evaluator_start;
        wire       evaluator_done  = dut.u_decoder.u_evaluator.done;
        wire       verdict_valid   = dut.u_decoder.verdict_valid;

        reg [7:0] since_start    = 8'd255;
        reg [7:0] since_previous = 8'd255;
        reg [7:0] since_verdict  = 8'd255;

        always @(posedge clk) begin
            if (evaluator_start) begin
                since_start    <= 8'd1;
                since_previous <= (since_start == 8'd255) ? 8'd255 : since_start + 8'd1;
            end else begin
                if (since_start != 8'd255) since_start <= since_start + 8'd1;
                if (since_previous != 8'd255) since_previous <= since_previous + 8'd1;
            end
            if (verdict_valid) begin
                since_verdict <= 8'd1;
            end else if (since_verdict != 8'd255) begin
                since_verdict <= since_verdict + 8'd1;
            end
        end

        wire [1:0] records       = dut.u_decoder.u_handoff.record_valid;
        wire [1:0] in_flight     = dut.u_decoder.u_handoff.in_flight;
        wire       running       = dut.u_decoder.u_evaluator.running;
        wire [3:0] round         = dut.u_decoder.u_evaluator.round;
        wire [4:0] step          = dut.u_decoder.u_evaluator.step;
        wire [7:0] oldest        = records[1] ? since_previous : since_start;
        wire [3:0] queue_valid   = dut.u_decoder.u_evaluator.queue_valid;
        wire       capture       = dut.u_decoder.u_evaluator.capture;
        wire [4:0] result_slot   = dut.u_decoder.u_evaluator.result_slot;
        wire [5:0] in_pipe       = queue_valid[0] + queue_valid[1] + queue_valid[2] + queue_valid[3]
                                   + dut.u_decoder.u_evaluator.u_forney.valid_stage1
                                   + dut.u_decoder.u_evaluator.u_forney.valid_stage2
                                   + dut.u_decoder.u_evaluator.u_forney.valid_stage3
                                   + dut.u_decoder.u_evaluator.u_forney.valid_stage4
                                   + dut.u_decoder.u_evaluator.u_forney.out_valid;
        wire [5:0] results       = result_slot + in_pipe;
        wire [3:0] rounds_loaded = round - capture;
        wire       tail_active   = capture || (in_pipe != 6'd0) || (result_slot != 5'd0) || evaluator_done;

        always @(*) begin
`ifndef CONTROL
            assert (round <= 4'd7);
            assert (step <= 5'd16);
            if (!running) begin
                assert (round == 4'd0);
                assert (step == 5'd0);
            end
            if (running) begin
                assert (since_start == 8'd17 * round + step + 8'd1);
            end
            assert (in_flight == records[0] + records[1] + verdict_valid);
            assert (results[4:0] == {rounds_loaded[2:0], 2'b00});
            if (running && (round != 4'd0)) begin
                assert (results < 6'd32);
            end
            assert (records[1] == (running && (round == 4'd0) && tail_active));
            assert (records[0] == (running || tail_active));
            if (records[0] && !running) begin
                assert (since_start >= 8'd137);
            end
            if (evaluator_done) begin
                assert (oldest == 8'd147);
            end
            if (records[1]) begin
                assert (records[0]);
                assert (running);
                assert ({1'b0, since_previous} >= {1'b0, since_start} + 9'd136);
            end
            if (records[0]) begin
                assert (oldest <= 8'd147);
                assert ({1'b0, since_verdict} + 9'd12 >= {1'b0, oldest});
            end
            if (records[1] || (in_flight == 2'd2)) begin
                assert (since_verdict >= 8'd124);
            end
            if (verdict_valid) begin
                assert (since_verdict >= 8'd136);
            end
`endif
        end

        // Waiting contexts
        // A context waits in state solve or clear from the cycle after its
        // verdict, so its wait is never shorter than the time since the last
        // verdict, and only the last verdict's context can have waited less
        // than 136 cycles.
        wire [15:0] context_state      = dut.u_decoder.u_sequencer.context_state;
        wire [95:0] context_interleave = dut.u_decoder.u_sequencer.context_interleave;
        reg  [63:0] wait_age;
        reg  [7:0]  waiting;
        reg  [7:0]  blocked_early;
        reg  [3:0]  early_count;
        integer     entry;
        integer     other;

        always @(*) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                waiting[entry]       = context_state[2*entry + 1];
                blocked_early[entry] = waiting[entry] && outstanding[context_interleave[12*entry +: 2]]
                                       && (issue_age[6*context_interleave[12*entry +: 2] +: 6] >= wait_age[8*entry +: 8]);
            end
            early_count = blocked_early[0] + blocked_early[1] + blocked_early[2] + blocked_early[3]
                          + blocked_early[4] + blocked_early[5] + blocked_early[6] + blocked_early[7];
        end

        for (s = 0; s < 8; s = s + 1) begin : context_age
            always @(posedge clk) begin
                if (!waiting[s]) begin
                    wait_age[8*s +: 8] <= 8'd1;
                end else if (wait_age[8*s +: 8] != 8'd255) begin
                    wait_age[8*s +: 8] <= wait_age[8*s +: 8] + 8'd1;
                end
            end
        end

        always @(*) begin
`ifndef CONTROL
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (waiting[entry]) begin
                    assert (wait_age[8*entry +: 8] >= since_verdict);
                    for (other = entry + 1; other < 8; other = other + 1) begin
                        if (waiting[other]) begin
                            assert ((wait_age[8*entry +: 8] >= 8'd136) || (wait_age[8*other +: 8] >= 8'd136));
                        end
                    end
                end
            end
`endif
        end

        // Waits blocked by a request issued before their verdict
        always @(*) begin
`ifndef CONTROL
            if (pipes_high) begin
                for (entry = 0; entry < 4; entry = entry + 1) begin
                    if (outstanding[entry]) begin
                        assert (issue_age[6*entry +: 6] <= 6'd51);
                    end
                end
                for (entry = 0; entry < 8; entry = entry + 1) begin
                    if (blocked_early[entry]) begin
                        assert (wait_age[8*entry +: 8] <= 8'd51);
                    end
                end
                assert (early_count <= 4'd1);
                if (early_count != 4'd0) begin
                    assert (in_flight <= 2'd1);
                end
            end
`endif
        end

    end

    // Jobs outside the reserve
    // These are the job in the solver or the hand-off register, the jobs in
    // the evaluator and the verdict register, and the waiting contexts. A new
    // interleave starts only while every waiting context's slice is busy, so
    // three such jobs at most leave context 7 free. A waiting context is
    // blocked late when its slice holds a request issued after its verdict.
    wire        held_solver = dut.u_decoder.u_handoff.solving || dut.u_decoder.u_handoff.handoff_full;
    reg  [3:0]  waiting_count;
    reg  [3:0]  late_count;
    reg  [3:0]  open_slices;
    reg  [11:0] slice_waiting;
    reg  [3:0]  outside;
    reg  [1:0]  context_slice;
    reg  [5:0]  late_age;
    integer     context_index;
    integer     slice_index;

    always @(*) begin
        waiting_count = 4'd0;
        late_count    = 4'd0;
        late_age      = 6'd63;
        slice_waiting = 12'd0;
        for (context_index = 0; context_index < 8; context_index = context_index + 1) begin
            context_slice = dut.u_decoder.u_sequencer.context_interleave[12*context_index +: 2];
            if (dut.u_decoder.u_sequencer.context_state[2*context_index + 1]) begin
                waiting_count = waiting_count + 4'd1;
                slice_waiting[3*context_slice +: 3] = slice_waiting[3*context_slice +: 3] + 3'd1;
                if (outstanding[context_slice] && (timing.issue_age[6*context_slice +: 6] < timing.wait_age[8*context_index +: 8])) begin
                    late_count = late_count + 4'd1;
                    if (timing.issue_age[6*context_slice +: 6] < late_age) late_age = timing.issue_age[6*context_slice +: 6];
                end
            end
        end
        open_slices = 4'd0;
        for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
            if (!outstanding[slice_index] && (slice_waiting[3*slice_index +: 3] != 3'd0)) begin
                open_slices = open_slices + 4'd1;
            end
        end
        outside = held_solver + in_flight + waiting_count;
    end

    // Helper claims of wait_count.sv, each proved with the rest
    always @(*) begin
`ifndef CONTROL
        if (pipes_high) begin
            assert (outside <= 4'd3 + open_slices);
            assert ({1'b0, in_flight} + {1'b0, dut.u_decoder.correction_occupancy} <= 3'd2);
            assert (late_count <= 4'd1);
            for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
                assert (slice_waiting[3*slice_index +: 3] <= 3'd2);
            end
            if (late_count != 4'd0) begin
                assert (outside <= 4'd3);
            end
            if ((late_count != 4'd0) && (outside == 4'd3)) begin
                assert (held_solver);
            end
            if ((late_count != 4'd0) && (in_flight != 2'd0)) begin
                assert (timing.running);
                assert ({2'd0, timing.since_start} <= {4'd0, late_age} + 10'd85);
            end
            if ((late_count != 4'd0) && (in_flight == 2'd0)) begin
                assert ({2'd0, late_age} < timing.since_verdict);
                assert (outside <= 4'd2);
                assert (held_solver);
            end
            for (context_index = 0; context_index < 8; context_index = context_index + 1) begin
                if (dut.u_decoder.u_sequencer.context_state[2*context_index +: 2] == 2'd3) begin
                    assert (timing.wait_age[8*context_index +: 8] <= 8'd130);
                    if (outstanding[dut.u_decoder.u_sequencer.context_interleave[12*context_index +: 2]]) begin
                        assert ({1'b0, timing.wait_age[8*context_index +: 8]}
                                <= {3'd0, timing.issue_age[6*dut.u_decoder.u_sequencer.context_interleave[12*context_index +: 2] +: 6]} + 9'd60);
                    end
                end
            end
        end
`endif
    end

    // Decoder claims in the second cycle of a core reset
    // Each busy context holds one job, and the jobs outside the reserve
    // keep their bound. Both hold on the decoder's state alone.
    always @(*) begin
`ifndef CONTROL
        if (reset_second) begin
            assert (busy_contexts == dut.u_decoder.u_sequencer.reserved + held_solver + in_flight);
            assert (outside <= 4'd3 + open_slices);
        end
`endif
    end

    // Context 7, in every cycle
    // The control run claims that the first context is never given out,
    // which must fail
    always @(*) begin
`ifdef CONTROL
        assert (context_state[1:0] == 2'd0);
`else
        assert (context_state[15:14] == 2'd0);
        assert (dut.u_decoder.verdict_context != 3'd7);
`endif
    end

endmodule
