// ---------------------------------------------------------------------------
// round_trip.sv  Slice requests are answered within 49 cycles
// ---------------------------------------------------------------------------

module round_trip (
    input wire         clk,
    input wire         rst_n,
    input wire         rq_valid,
    input wire         rq_kind,
    input wire [11:0]  rq_interleave,
    input wire [2:0]   rq_list,
    input wire [319:0] syndrome_word,
    input wire [127:0] reliability_word,
    input wire [31:0]  failed,
    input wire [319:0] locators
);

    // The control run claims one cycle less than the slices and the
    // arbiter need, which must fail
`ifdef CONTROL
    localparam ROUND_TRIP = 6'd48;
`else
    localparam ROUND_TRIP = 6'd49;
`endif

    localparam FORM_LIMIT = 6'd33;

    // Arbiter and request units
    wire [3:0]   slice_rq_valid;
    wire [3:0]   slice_rq_kind;
    wire [39:0]  slice_rq_index;
    wire [11:0]  slice_rq_list;
    wire [3:0]   sd_valid;
    wire [7:0]   sd_kind;
    wire [39:0]  sd_index;
    wire [11:0]  sd_list;
    wire [19:0]  sd_count;
    wire [127:0] sd_erasures;
    wire [639:0] sd_t;
    wire [639:0] sd_gamma;
    wire [3:0]   sd_ack;
    wire         dd_valid;
    wire [1:0]   dd_kind;
    wire [11:0]  dd_interleave;

    bracken_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .rq_valid       (rq_valid),
        .rq_kind        (rq_kind),
        .rq_interleave  (rq_interleave),
        .rq_list        (rq_list),
        .slice_rq_valid (slice_rq_valid),
        .slice_rq_kind  (slice_rq_kind),
        .slice_rq_index (slice_rq_index),
        .slice_rq_list  (slice_rq_list),
        .sd_valid       (sd_valid),
        .sd_kind        (sd_kind),
        .sd_index       (sd_index),
        .sd_list        (sd_list),
        .sd_count       (sd_count),
        .sd_erasures    (sd_erasures),
        .sd_t           (sd_t),
        .sd_gamma       (sd_gamma),
        .sd_ack         (sd_ack),
        .dd_valid       (dd_valid),
        .dd_kind        (dd_kind),
        .dd_interleave  (dd_interleave),
        .dd_list        (),
        .dd_count       (),
        .dd_erasures    (),
        .dd_t           (),
        .dd_gamma       ()
    );

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slice
            bracken_slice_request u_request (
                .clk              (clk),
                .rst_n            (rst_n),
                .rq_valid         (slice_rq_valid[s]),
                .rq_kind          (slice_rq_kind[s]),
                .rq_index         (slice_rq_index[10*s +: 10]),
                .rq_list          (slice_rq_list[3*s +: 3]),
                .sd_valid         (sd_valid[s]),
                .sd_kind          (sd_kind[2*s +: 2]),
                .sd_index         (sd_index[10*s +: 10]),
                .sd_list          (sd_list[3*s +: 3]),
                .sd_count         (sd_count[5*s +: 5]),
                .sd_erasures      (sd_erasures[32*s +: 32]),
                .sd_t             (sd_t[160*s +: 160]),
                .sd_gamma         (sd_gamma[160*s +: 160]),
                .sd_ack           (sd_ack[s]),
                .access_read      (),
                .access_clear     (),
                .access_index     (),
                .syndrome_word    (syndrome_word),
                .reliability_word (reliability_word),
                .failed           (failed),
                .locators         (locators)
            );
        end
    endgenerate

    // Slice state
    localparam STATE_IDLE    = 3'd0;
    localparam STATE_READ    = 3'd1;
    localparam STATE_LOAD    = 3'd2;
    localparam STATE_CHECK   = 3'd3;
    localparam STATE_CLEAR   = 3'd4;
    localparam STATE_RANK    = 3'd5;
    localparam STATE_FORM    = 3'd6;
    localparam STATE_RESPOND = 3'd7;

    wire [11:0] state       = {slice[3].u_request.state, slice[2].u_request.state,
                               slice[1].u_request.state, slice[0].u_request.state};
    wire [3:0]  taken       = {slice[3].u_request.request_valid, slice[2].u_request.request_valid,
                               slice[1].u_request.request_valid, slice[0].u_request.request_valid};
    wire [3:0]  ack         = {slice[3].u_request.ack, slice[2].u_request.ack,
                               slice[1].u_request.ack, slice[0].u_request.ack};
    wire [3:0]  kind        = {slice[3].u_request.kind, slice[2].u_request.kind,
                               slice[1].u_request.kind, slice[0].u_request.kind};
    wire [3:0]  former_done = {slice[3].u_request.former_done, slice[2].u_request.former_done,
                               slice[1].u_request.former_done, slice[0].u_request.former_done};
    wire [3:0]  rank_first  = {slice[3].u_request.u_rank.start_stage1, slice[2].u_request.u_rank.start_stage1,
                               slice[1].u_request.u_rank.start_stage1, slice[0].u_request.u_rank.start_stage1};
    wire [3:0]  rank_second = {slice[3].u_request.u_rank.start_stage2, slice[2].u_request.u_rank.start_stage2,
                               slice[1].u_request.u_rank.start_stage2, slice[0].u_request.u_rank.start_stage2};
    wire [3:0]  rank_done   = {slice[3].u_request.u_rank.done, slice[2].u_request.u_rank.done,
                               slice[1].u_request.u_rank.done, slice[0].u_request.u_rank.done};

    wire [3:0]  sampled     = u_arbiter.valid_sampled;
    wire [3:0]  quiet_first = u_arbiter.quiet_first;
    wire [3:0]  quiet_second = u_arbiter.quiet_second;

    // Requests in flight and their age
    // A request is in flight from rq_valid until the arbiter's dd_valid for
    // its slice. The sequencer keeps one request a slice in flight, and it
    // issues the next one three cycles after dd_valid at the earliest.
    reg [3:0]  in_flight;
    reg [23:0] age;
    reg [23:0] form_cycles;
    reg [11:0] respond_cycles;
    wire [1:0] rq_slice       = rq_interleave[1:0];
    wire [1:0] answered_slice = dd_interleave[1:0];

    always @(*) begin
        if (rq_valid) begin
            assume (!in_flight[rq_slice]);
        end
    end

    generate
        for (s = 0; s < 4; s = s + 1) begin : flight
            always @(posedge clk) begin
                if (!rst_n) begin
                    in_flight[s]    <= 1'b0;
                    age[6*s +: 6]   <= 6'd0;
                end else if (rq_valid && (rq_slice == s)) begin
                    in_flight[s]    <= 1'b1;
                    age[6*s +: 6]   <= 6'd1;
                end else if (dd_valid && (answered_slice == s)) begin
                    in_flight[s]    <= 1'b0;
                    age[6*s +: 6]   <= 6'd0;
                end else if (in_flight[s] && (age[6*s +: 6] != 6'd63)) begin
                    age[6*s +: 6]   <= age[6*s +: 6] + 6'd1;
                end
            end

            // Locator form length
            // The former's done is cut and forced once a form has lasted
            // as long as form_limit.sby proves it can.
            always @(posedge clk) begin
                if (state[3*s +: 3] != STATE_FORM) begin
                    form_cycles[6*s +: 6] <= 6'd0;
                end else if (form_cycles[6*s +: 6] != 6'd63) begin
                    form_cycles[6*s +: 6] <= form_cycles[6*s +: 6] + 6'd1;
                end
            end

            always @(posedge clk) begin
                if (state[3*s +: 3] != STATE_RESPOND) begin
                    respond_cycles[3*s +: 3] <= 3'd0;
                end else if (respond_cycles[3*s +: 3] != 3'd7) begin
                    respond_cycles[3*s +: 3] <= respond_cycles[3*s +: 3] + 3'd1;
                end
            end

            always @(*) begin
                if ((state[3*s +: 3] == STATE_FORM) && (form_cycles[6*s +: 6] >= FORM_LIMIT)) begin
                    assume (former_done[s]);
                end
            end
        end
    endgenerate

    // Request progress, helper claims each proved with the rest
    integer slice_number;
    reg [2:0] slice_state;
    reg [5:0] slice_age;

    always @(*) begin
`ifndef CONTROL
        for (slice_number = 0; slice_number < 4; slice_number = slice_number + 1) begin
            slice_state = state[3*slice_number +: 3];
            slice_age   = age[6*slice_number +: 6];
            if (rst_n) begin
                assert (in_flight[slice_number] == (slice_rq_valid[slice_number] || taken[slice_number]
                                                   || (slice_state != STATE_IDLE)));
            end
            assert ((slice_rq_valid[slice_number] + taken[slice_number] + (slice_state != STATE_IDLE)) <= 1);
            if (slice_rq_valid[slice_number]) assert (slice_age == 6'd1);
            if (taken[slice_number]) assert (slice_age == 6'd2);
            if (slice_state == STATE_READ) assert (slice_age == 6'd3);
            if (slice_state == STATE_LOAD) assert (slice_age == 6'd4);
            if ((slice_state == STATE_CHECK) || (slice_state == STATE_CLEAR)) assert (slice_age == 6'd5);
            if (slice_state == STATE_RANK) begin
                assert ((rank_first[slice_number] + rank_second[slice_number] + rank_done[slice_number]) == 1);
                if (rank_first[slice_number]) assert (slice_age == 6'd6);
                if (rank_second[slice_number]) assert (slice_age == 6'd7);
                if (rank_done[slice_number]) assert (slice_age == 6'd8);
            end else begin
                assert (!rank_first[slice_number] && !rank_second[slice_number] && !rank_done[slice_number]);
            end
            if (slice_state == STATE_FORM) begin
                assert (form_cycles[6*slice_number +: 6] <= FORM_LIMIT);
                assert (slice_age == 6'd9 + form_cycles[6*slice_number +: 6]);
            end
            if (slice_state == STATE_RESPOND) begin
                assert (sd_valid[slice_number]);
                assert (slice_age >= 6'd6);
                assert (slice_age <= 6'd43 + respond_cycles[3*slice_number +: 3]);
                assert (respond_cycles[3*slice_number +: 3] <= 3'd6);
            end else begin
                assert (!sd_valid[slice_number]);
                assert (!ack[slice_number]);
            end
            if (sd_ack[slice_number]) begin
                assert (slice_state == STATE_RESPOND);
                assert (!ack[slice_number]);
            end
            if (sampled[slice_number] && !sd_ack[slice_number] && !quiet_first[slice_number]
                && !quiet_second[slice_number]) begin
                assert (slice_state == STATE_RESPOND);
                assert (!ack[slice_number]);
            end
            if (quiet_first[slice_number]) begin
                assert (slice_state == STATE_RESPOND);
                assert (ack[slice_number]);
                assert (answered_slice == slice_number);
            end
            if (quiet_second[slice_number]) begin
                assert (slice_state == STATE_IDLE);
                assert (!in_flight[slice_number]);
            end
        end
        assert ((sd_ack & (sd_ack - 4'd1)) == 4'd0);
        assert ((quiet_first & (quiet_first - 4'd1)) == 4'd0);
        assert (dd_valid == (quiet_first != 4'd0));
`endif
    end

    // Round trip
    integer claim_slice;

    always @(*) begin
        for (claim_slice = 0; claim_slice < 4; claim_slice = claim_slice + 1) begin
            if (in_flight[claim_slice]) begin
                assert (age[6*claim_slice +: 6] <= ROUND_TRIP);
            end
        end
    end

endmodule
