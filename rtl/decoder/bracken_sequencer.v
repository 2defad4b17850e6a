// ---------------------------------------------------------------------------
// bracken_sequencer.v  Decode pass requests, list steps and verdicts
// ---------------------------------------------------------------------------

module bracken_sequencer #(
    parameter RESERVE_LIMIT = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [11:0]  cf_sector_len,
    input  wire         pass_start,
    input  wire [5:0]   failed_count,

    input  wire         response_valid,
    input  wire [1:0]   response_kind,
    input  wire [1:0]   response_slice,
    input  wire [31:0]  response_erasures,
    output wire [2:0]   response_context,
    input  wire         job_take,

    input  wire         verdict_valid,
    input  wire [2:0]   verdict_context,
    input  wire         verdict_accept,
    output wire [11:0]  verdict_interleave,

    output reg          rq_valid,
    output reg          rq_kind,
    output reg  [11:0]  rq_interleave,
    output reg  [2:0]   rq_list,

    output reg          many_failed,
    output reg          uncorrected,
    output reg  [31:0]  uncorrected_erasures,
    output reg          pass_done
);

    localparam CONTEXTS      = 8;
    localparam LAST_LIST     = 3'd7;

    localparam STATE_FREE    = 2'd0;
    localparam STATE_BUSY    = 2'd1;
    localparam STATE_SOLVE   = 2'd2;
    localparam STATE_CLEAR   = 2'd3;

    localparam KIND_LOCATOR  = 2'd0;
    localparam KIND_ZERO     = 2'd1;

    localparam REQUEST_SOLVE = 1'b0;
    localparam REQUEST_CLEAR = 1'b1;

    // -----------------------------------------------------------------------
    // Interleave contexts
    // -----------------------------------------------------------------------

    // A context follows one interleave from its first request until its clear
    // request is issued or it is given up. It keeps the list-0 erasures that
    // the hint counts need if every list of the interleave is rejected.
    reg [2*CONTEXTS-1:0]  context_state;
    reg [12*CONTEXTS-1:0] context_interleave;
    reg [3*CONTEXTS-1:0]  context_list;
    reg [32*CONTEXTS-1:0] context_erasures;

    // Slice bookkeeping
    reg [3:0]  outstanding;
    reg [11:0] outstanding_context;
    reg [2:0]  reserved;

    // Pass progress
    reg        pass_running;
    reg [11:0] next_interleave;

    assign response_context   = outstanding_context[3*response_slice +: 3];
    assign verdict_interleave = context_interleave[12*verdict_context +: 12];

    // -----------------------------------------------------------------------
    // Request choice
    // -----------------------------------------------------------------------

    wire reserve_open = (reserved < RESERVE_LIMIT);

    wire [CONTEXTS-1:0] pending;
    wire [CONTEXTS-1:0] free;

    genvar g;
    generate
        for (g = 0; g < CONTEXTS; g = g + 1) begin : context_choice
            wire [1:0] state = context_state[2*g +: 2];
            wire [1:0] slice = context_interleave[12*g +: 2];

            assign pending[g] = !outstanding[slice]
                                && (((state == STATE_SOLVE) && reserve_open) || (state == STATE_CLEAR));
            assign free[g]    = (state == STATE_FREE);
        end
    endgenerate

    reg       pending_found;
    reg [2:0] pending_context;
    reg       free_found;
    reg [2:0] free_context;
    integer   c;

    always @(*) begin
        pending_found   = 1'b0;
        pending_context = 3'd0;
        free_found      = 1'b0;
        free_context    = 3'd0;
        for (c = CONTEXTS - 1; c >= 0; c = c - 1) begin
            if (pending[c]) begin
                pending_found   = 1'b1;
                pending_context = c[2:0];
            end
            if (free[c]) begin
                free_found   = 1'b1;
                free_context = c[2:0];
            end
        end
    end

    wire        interleaves_left = (next_interleave != cf_sector_len);
    wire        start_new        = !pending_found && pass_running && interleaves_left && free_found
                                   && !outstanding[next_interleave[1:0]] && reserve_open;
    wire [2:0]  issue_context    = pending_found ? pending_context : free_context;
    wire        issue            = pending_found || start_new;
    wire [1:0]  issue_state      = context_state[2*issue_context +: 2];
    wire        issue_clear      = pending_found && (issue_state == STATE_CLEAR);
    wire [11:0] issue_interleave = pending_found ? context_interleave[12*issue_context +: 12] : next_interleave;
    wire [2:0]  issue_list       = pending_found ? context_list[3*issue_context +: 3] : 3'd0;
    wire [1:0]  issue_slice      = issue_interleave[1:0];
    wire        issue_solve      = issue && !issue_clear;

    always @(posedge clk) begin
        if (!rst_n) begin
            rq_valid <= 1'b0;
        end else begin
            rq_valid <= issue;
        end
    end

    always @(posedge clk) begin
        rq_kind       <= issue_clear ? REQUEST_CLEAR : REQUEST_SOLVE;
        rq_interleave <= issue_interleave;
        rq_list       <= issue_list;
    end

    // -----------------------------------------------------------------------
    // Responses and verdicts
    // -----------------------------------------------------------------------

    wire [2:0] verdict_list      = context_list[3*verdict_context +: 3];
    wire       another_list      = many_failed && (verdict_list != LAST_LIST);
    wire       zero_response     = response_valid && (response_kind == KIND_ZERO);
    wire       locator_response  = response_valid && (response_kind == KIND_LOCATOR);
    wire       first_list        = (context_list[3*response_context +: 3] == 3'd0);

    // Context tables are written one entry at a time with constant indices.
    integer entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            context_state <= {2*CONTEXTS{1'b0}};
        end else begin
            for (entry = 0; entry < CONTEXTS; entry = entry + 1) begin
                if (issue && issue_context == entry) begin
                    context_state[2*entry +: 2] <= issue_clear ? STATE_FREE : STATE_BUSY;
                end

                if (zero_response && response_context == entry) begin
                    context_state[2*entry +: 2] <= STATE_FREE;
                end

                if (verdict_valid && verdict_context == entry) begin
                    if (verdict_accept) begin
                        context_state[2*entry +: 2] <= STATE_CLEAR;
                    end else if (another_list) begin
                        context_state[2*entry +: 2] <= STATE_SOLVE;
                    end else begin
                        context_state[2*entry +: 2] <= STATE_FREE;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < CONTEXTS; entry = entry + 1) begin
            if (start_new && free_context == entry) begin
                context_interleave[12*entry +: 12] <= next_interleave;
                context_list[3*entry +: 3]         <= 3'd0;
            end

            if (verdict_valid && !verdict_accept && another_list && verdict_context == entry) begin
                context_list[3*entry +: 3] <= verdict_list + 3'd1;
            end

            if (locator_response && first_list && response_context == entry) begin
                context_erasures[32*entry +: 32] <= response_erasures;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 4'd0;
            reserved    <= 3'd0;
        end else begin
            if (response_valid) begin
                outstanding[response_slice] <= 1'b0;
            end
            if (issue) begin
                outstanding[issue_slice] <= 1'b1;
            end

            reserved <= reserved + {2'd0, issue_solve} - {2'd0, job_take} - {2'd0, zero_response};
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (issue && issue_slice == entry) begin
                outstanding_context[3*entry +: 3] <= issue_context;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            uncorrected <= 1'b0;
        end else begin
            uncorrected <= verdict_valid && !verdict_accept && !another_list;
        end
    end

    always @(posedge clk) begin
        uncorrected_erasures <= context_erasures[32*verdict_context +: 32];
    end

    // -----------------------------------------------------------------------
    // Pass control
    // -----------------------------------------------------------------------

    wire contexts_idle = (context_state == {2*CONTEXTS{1'b0}});
    wire pass_complete = pass_running && !interleaves_left && contexts_idle && (outstanding == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_running    <= 1'b0;
            pass_done       <= 1'b0;
            next_interleave <= 12'd0;
            many_failed     <= 1'b0;
        end else begin
            pass_done <= pass_complete;

            if (pass_start) begin
                pass_running    <= 1'b1;
                next_interleave <= 12'd0;
                many_failed     <= (failed_count > 6'd16);
            end else begin
                if (pass_complete) begin
                    pass_running <= 1'b0;
                end
                if (start_new) begin
                    next_interleave <= next_interleave + 12'd1;
                end
            end
        end
    end

endmodule
