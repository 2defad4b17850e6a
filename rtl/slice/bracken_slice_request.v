// ---------------------------------------------------------------------------
// bracken_slice_request.v  Solve and clear requests, held response
// ---------------------------------------------------------------------------

module bracken_slice_request (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rq_valid,
    input  wire         rq_kind,
    input  wire [9:0]   rq_index,
    input  wire [2:0]   rq_list,

    output reg          sd_valid,
    output reg  [1:0]   sd_kind,
    output reg  [9:0]   sd_index,
    output reg  [2:0]   sd_list,
    output reg  [4:0]   sd_count,
    output reg  [31:0]  sd_erasures,
    output wire [159:0] sd_t,
    output wire [159:0] sd_gamma,
    input  wire         sd_ack,

    output wire         access_read,
    output wire         access_clear,
    output wire [9:0]   access_index,
    input  wire [319:0] syndrome_word,
    input  wire [127:0] reliability_word,
    input  wire [31:0]  failed,
    input  wire [319:0] locators
);

    localparam REQUEST_CLEAR   = 1'b1;

    localparam RESPONSE_LOCATOR = 2'd0;
    localparam RESPONSE_ZERO    = 2'd1;
    localparam RESPONSE_CLEARED = 2'd2;

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_READ    = 3'd1;
    localparam STATE_LOAD    = 3'd2;
    localparam STATE_CHECK   = 3'd3;
    localparam STATE_CLEAR   = 3'd4;
    localparam STATE_RANK    = 3'd5;
    localparam STATE_FORM    = 3'd6;
    localparam STATE_RESPOND = 3'd7;

    // ------------------------------------------------------------------------
    // Port capture
    // ------------------------------------------------------------------------

    reg       request_valid;
    reg       request_kind;
    reg [9:0] request_index;
    reg [2:0] request_list;
    reg       ack;

    always @(posedge clk)
        if (!rst_n) begin
            request_valid <= 1'b0;
            ack           <= 1'b0;
        end else begin
            request_valid <= rq_valid;
            ack           <= sd_ack;
        end

    always @(posedge clk) begin
        request_kind  <= rq_kind;
        request_index <= rq_index;
        request_list  <= rq_list;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Cycles from rq_valid at the pin: read in 2, zero check and rank start
    // in 4, rank done and former start in 7, former done in f + 9, sd_valid
    // from f + 10. A zero or clear response has sd_valid from 5, the clear
    // writing its word back in 4. The read registers hold a word for one
    // cycle only, so the syndromes are read again while the rank runs.
    reg  [2:0] state;
    reg        kind;
    reg  [9:0] index;
    reg  [2:0] list;

    // Syndromes of the interleave and zero check
    wire [159:0] syndromes = index[0] ? syndrome_word[319:160] : syndrome_word[159:0];
    wire         zero      = index[0] ? (syndrome_word[319:160] == 160'd0)
                                      : (syndrome_word[159:0] == 160'd0);

    wire         rank_start = (state == STATE_CHECK) && !zero;
    wire         rank_done;
    wire [31:0]  rank_erasures;
    wire [4:0]   rank_count;
    wire         former_done;

    assign access_read  = (state == STATE_READ) || (state == STATE_RANK);
    assign access_clear = (kind == REQUEST_CLEAR);
    assign access_index = index;

    always @(posedge clk)
        if (!rst_n) begin
            state    <= STATE_IDLE;
            sd_valid <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE:
                    if (request_valid)
                        state <= STATE_READ;
                STATE_READ:
                    state <= STATE_LOAD;
                STATE_LOAD:
                    state <= (kind == REQUEST_CLEAR) ? STATE_CLEAR : STATE_CHECK;
                STATE_CLEAR: begin
                    state    <= STATE_RESPOND;
                    sd_valid <= 1'b1;
                end
                STATE_CHECK:
                    if (zero) begin
                        state    <= STATE_RESPOND;
                        sd_valid <= 1'b1;
                    end else begin
                        state <= STATE_RANK;
                    end
                STATE_RANK:
                    if (rank_done)
                        state <= STATE_FORM;
                STATE_FORM:
                    if (former_done) begin
                        state    <= STATE_RESPOND;
                        sd_valid <= 1'b1;
                    end
                default:
                    if (ack) begin
                        state    <= STATE_IDLE;
                        sd_valid <= 1'b0;
                    end
            endcase
        end

    // Request held while it runs
    always @(posedge clk)
        if (state == STATE_IDLE && request_valid) begin
            kind  <= request_kind;
            index <= request_index;
            list  <= request_list;
        end

    // ------------------------------------------------------------------------
    // Response fields
    // ------------------------------------------------------------------------

    // T and Gamma are driven straight from the former's registers, which hold
    // from its done to its next start.
    always @(posedge clk) begin
        if (state == STATE_LOAD) begin
            sd_index <= index;
            sd_list  <= list;
        end

        if (state == STATE_CLEAR)
            sd_kind <= RESPONSE_CLEARED;
        else if (state == STATE_CHECK)
            sd_kind <= zero ? RESPONSE_ZERO : RESPONSE_LOCATOR;

        if (rank_done) begin
            sd_count    <= rank_count;
            sd_erasures <= rank_erasures;
        end
    end

    // ------------------------------------------------------------------------
    // Ranking and erasure locator
    // ------------------------------------------------------------------------

    bracken_rank u_rank (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (rank_start),
        .reliabilities (reliability_word),
        .failed        (failed),
        .list          (list),
        .done          (rank_done),
        .erasures      (rank_erasures),
        .count         (rank_count)
    );

    bracken_locator_former u_locator_former (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (rank_done && state == STATE_RANK),
        .syndromes (syndromes),
        .erasures  (rank_erasures),
        .locators  (locators),
        .busy      (),
        .done      (former_done),
        .t         (sd_t),
        .gamma     (sd_gamma)
    );

endmodule
