// ---------------------------------------------------------------------------
// bracken_arbiter.v  Request routing and slice response select
// ---------------------------------------------------------------------------

module bracken_arbiter (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rq_valid,
    input  wire         rq_kind,
    input  wire [11:0]  rq_interleave,
    input  wire [2:0]   rq_list,
    output reg  [3:0]   slice_rq_valid,
    output wire [3:0]   slice_rq_kind,
    output wire [39:0]  slice_rq_index,
    output wire [11:0]  slice_rq_list,

    input  wire [3:0]   sd_valid,
    input  wire [7:0]   sd_kind,
    input  wire [39:0]  sd_index,
    input  wire [11:0]  sd_list,
    input  wire [19:0]  sd_count,
    input  wire [127:0] sd_erasures,
    input  wire [639:0] sd_t,
    input  wire [639:0] sd_gamma,
    output reg  [3:0]   sd_ack,

    output reg          dd_valid,
    output reg  [1:0]   dd_kind,
    output reg  [11:0]  dd_interleave,
    output reg  [2:0]   dd_list,
    output reg  [4:0]   dd_count,
    output reg  [31:0]  dd_erasures,
    output reg  [159:0] dd_t,
    output reg  [159:0] dd_gamma
);

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    reg       request_kind;
    reg [9:0] request_index;
    reg [2:0] request_list;

    always @(posedge clk)
        if (!rst_n)
            slice_rq_valid <= 4'h0;
        else
            slice_rq_valid <= {4{rq_valid}} & (4'h1 << rq_interleave[1:0]);

    always @(posedge clk) begin
        request_kind  <= rq_kind;
        request_index <= rq_interleave[11:2];
        request_list  <= rq_list;
    end

    assign slice_rq_kind  = {4{request_kind}};
    assign slice_rq_index = {4{request_index}};
    assign slice_rq_list  = {4{request_list}};

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    // A slice drops sd_valid only after it has sampled its acknowledge, so
    // its sampled valid is stale for the acknowledge cycle and the two after.
    reg [3:0] valid_sampled;
    reg [3:0] quiet_first;
    reg [3:0] quiet_second;
    reg [1:0] priority_slice;
    reg [3:0] grant;

    wire [3:0] eligible = valid_sampled & ~(sd_ack | quiet_first | quiet_second);
    wire [3:0] rotated  = (eligible >> priority_slice) | (eligible << (3'd4 - {1'b0, priority_slice}));

    reg [1:0] offset;
    reg [1:0] winner;

    always @(*) begin
        if (rotated[0])
            offset = 2'd0;
        else if (rotated[1])
            offset = 2'd1;
        else if (rotated[2])
            offset = 2'd2;
        else
            offset = 2'd3;

        winner = priority_slice + offset;
        grant  = (eligible != 4'h0) ? (4'h1 << winner) : 4'h0;
    end

    always @(posedge clk)
        if (!rst_n) begin
            valid_sampled  <= 4'h0;
            quiet_first    <= 4'h0;
            quiet_second   <= 4'h0;
            priority_slice <= 2'd0;
            sd_ack         <= 4'h0;
            dd_valid       <= 1'b0;
        end else begin
            valid_sampled <= sd_valid;
            quiet_first   <= sd_ack;
            quiet_second  <= quiet_first;
            sd_ack        <= grant;
            dd_valid      <= (sd_ack != 4'h0);

            if (eligible != 4'h0)
                priority_slice <= winner + 2'd1;
        end

    // ------------------------------------------------------------------------
    // Response register
    // ------------------------------------------------------------------------

    // The acknowledge doubles as the select. The granted slice holds its
    // fields until it samples the acknowledge, at the edge that captures them.
    reg [1:0]   mux_kind;
    reg [11:0]  mux_interleave;
    reg [2:0]   mux_list;
    reg [4:0]   mux_count;
    reg [31:0]  mux_erasures;
    reg [159:0] mux_t;
    reg [159:0] mux_gamma;
    integer     k;

    always @(*) begin
        mux_kind       = 2'd0;
        mux_interleave = 12'd0;
        mux_list       = 3'd0;
        mux_count      = 5'd0;
        mux_erasures   = 32'd0;
        mux_t          = 160'd0;
        mux_gamma      = 160'd0;
        for (k = 0; k < 4; k = k + 1) begin
            mux_kind       = mux_kind       | ({2{sd_ack[k]}}   & sd_kind[2*k +: 2]);
            mux_interleave = mux_interleave | ({12{sd_ack[k]}}  & {sd_index[10*k +: 10], k[1:0]});
            mux_list       = mux_list       | ({3{sd_ack[k]}}   & sd_list[3*k +: 3]);
            mux_count      = mux_count      | ({5{sd_ack[k]}}   & sd_count[5*k +: 5]);
            mux_erasures   = mux_erasures   | ({32{sd_ack[k]}}  & sd_erasures[32*k +: 32]);
            mux_t          = mux_t          | ({160{sd_ack[k]}} & sd_t[160*k +: 160]);
            mux_gamma      = mux_gamma      | ({160{sd_ack[k]}} & sd_gamma[160*k +: 160]);
        end
    end

    always @(posedge clk) begin
        dd_kind       <= mux_kind;
        dd_interleave <= mux_interleave;
        dd_list       <= mux_list;
        dd_count      <= mux_count;
        dd_erasures   <= mux_erasures;
        dd_t          <= mux_t;
        dd_gamma      <= mux_gamma;
    end

endmodule
