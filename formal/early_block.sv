// ---------------------------------------------------------------------------
// early_block.sv  Waits blocked since before their verdict stay single
// ---------------------------------------------------------------------------

module early_block (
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

    // Reset pipes settled
    // The arbiter leaves reset two cycles ahead of the slices and the
    // decoder, so the claims on requests hold once all pipes are high.
    wire pipes_high = dut.u_reset_pipe.core_rst_n && (dut.u_reset_pipe.slice_stage1 == 4'hF)
                      && (dut.u_reset_pipe.slice_stage2 == 4'hF) && dut.u_reset_pipe.decoder_stage1
                      && dut.u_reset_pipe.decoder_stage2;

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
    generate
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
    endgenerate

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

    generate
        for (s = 0; s < 8; s = s + 1) begin : context_age
            always @(posedge clk) begin
                if (!waiting[s]) begin
                    wait_age[8*s +: 8] <= 8'd1;
                end else if (wait_age[8*s +: 8] != 8'd255) begin
                    wait_age[8*s +: 8] <= wait_age[8*s +: 8] + 8'd1;
                end
            end
        end
    endgenerate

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
    // The control run claims that no slice request outlives 50 cycles,
    // which must fail
    always @(*) begin
`ifdef CONTROL
        if (pipes_high) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (outstanding[entry]) begin
                    assert (issue_age[6*entry +: 6] <= 6'd50);
                end
            end
        end
`else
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

endmodule
