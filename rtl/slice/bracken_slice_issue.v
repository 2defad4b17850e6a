// ---------------------------------------------------------------------------
// bracken_slice_issue.v  Symbol issue, hazard stalls and flush
// ---------------------------------------------------------------------------

module bracken_slice_issue (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       head_valid,
    input  wire       head_first,
    input  wire [9:0] head_symbol,
    input  wire [3:0] head_reliability,
    output wire       head_take,
    input  wire       symbols_empty,
    input  wire       end_header,

    input  wire       sector_ready,
    input  wire [2:0] sector_kind,
    input  wire [4:0] sector_slot,
    input  wire       active_buffer,
    output wire       sector_start,
    output wire       flush,

    input  wire [1:0] syndrome_hazard,
    input  wire       sweeping,
    input  wire       syndrome_busy,
    input  wire       reliability_busy,

    output wire       issue_valid,
    output wire       issue_operation,
    output wire [9:0] issue_index,
    output wire [9:0] issue_symbol,
    output wire       issue_buffer,
    output wire       issue_reliability_write,
    output wire [4:0] issue_slot,
    output wire [3:0] issue_reliability,

    output reg        st_flush_done
);

    localparam KIND_FAILED = 3'd1;
    localparam KIND_UPDATE = 3'd2;

    // ------------------------------------------------------------------------
    // Current sector
    // ------------------------------------------------------------------------

    reg [9:0] index_next;
    reg       current_buffer;
    reg       current_reliability_write;
    reg [4:0] current_slot;

    // Word operation opened in the last cycle
    reg       joinable;
    reg       joinable_word_zero;

    // ------------------------------------------------------------------------
    // Issue decision
    // ------------------------------------------------------------------------

    wire [9:0] index = head_first ? 10'd0 : index_next;

    // A symbol of the same word joins the open operation, whatever its half
    // or sector, so two operations on one word never start in consecutive
    // cycles.
    wire joins = joinable && (head_first ? joinable_word_zero : index_next[0]);

    wire reliability_write = head_first ? (sector_kind == KIND_FAILED || sector_kind == KIND_UPDATE)
                                        : current_reliability_write;

    wire syndrome_stall = !joins && syndrome_hazard[index[1]];

    assign issue_valid = head_valid
                      && !sweeping
                      && (!head_first || sector_ready)
                      && !syndrome_stall;

    assign head_take               = issue_valid;
    assign sector_start            = issue_valid && head_first;
    assign issue_operation         = !joins;
    assign issue_index             = index;
    assign issue_symbol            = head_symbol;
    assign issue_buffer            = head_first ? !active_buffer : current_buffer;
    assign issue_reliability_write = reliability_write;
    assign issue_slot              = head_first ? sector_slot : current_slot;
    assign issue_reliability       = head_reliability;

    // Sector state
    always @(posedge clk)
        if (!rst_n)
            joinable <= 1'b0;
        else
            joinable <= issue_valid && !joins;

    always @(posedge clk)
        if (issue_valid) begin
            index_next                <= index + 10'd1;
            joinable_word_zero        <= (index[9:1] == 9'd0);
            current_buffer            <= issue_buffer;
            current_reliability_write <= reliability_write;
            current_slot              <= issue_slot;
        end

    // ------------------------------------------------------------------------
    // Flush after an end header
    // ------------------------------------------------------------------------

    reg end_pending;

    assign flush = end_pending && symbols_empty && !syndrome_busy && !reliability_busy;

    always @(posedge clk)
        if (!rst_n) begin
            end_pending   <= 1'b0;
            st_flush_done <= 1'b0;
        end else begin
            if (end_header)
                end_pending <= 1'b1;
            else if (flush)
                end_pending <= 1'b0;
            st_flush_done <= flush;
        end

endmodule
