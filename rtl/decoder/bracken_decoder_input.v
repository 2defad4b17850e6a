// ---------------------------------------------------------------------------
// bracken_decoder_input.v  Decoder input registers, response queue and credits
// ---------------------------------------------------------------------------

module bracken_decoder_input #(
    parameter DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         dd_track_start,
    input  wire         dd_hdr_valid,
    input  wire [2:0]   dd_hdr_kind,
    input  wire [4:0]   dd_hdr_slot,
    input  wire [9:0]   dd_hdr_position,
    input  wire [2:0]   dd_flags,
    input  wire         dd_pass_start,
    input  wire         dd_valid,
    input  wire [1:0]   dd_kind,
    input  wire [1:0]   dd_slice,
    input  wire [4:0]   dd_count,
    input  wire [31:0]  dd_erasures,
    input  wire [159:0] dd_t,
    input  wire [159:0] dd_gamma,
    input  wire [1:0]   cx_credit,
    input  wire         rh_credit,

    output reg          track_start,
    output reg          header_valid,
    output reg  [2:0]   header_kind,
    output reg  [4:0]   header_slot,
    output reg  [9:0]   header_position,
    output reg  [2:0]   flags,
    output reg          pass_start,

    output reg          response_valid,
    output reg  [1:0]   response_kind,
    output reg  [1:0]   response_slice,
    output reg  [31:0]  response_erasures,
    input  wire [2:0]   response_context,

    output wire         job_valid,
    output wire [2:0]   job_context,
    output wire [4:0]   job_count,
    output wire [159:0] job_t,
    output wire [159:0] job_gamma,
    input  wire         job_take,

    input  wire         correction_spend,
    output wire         correction_credit_ready,
    output wire         correction_credits_full,
    input  wire         hint_spend,
    output wire         hint_credit_ready
);

    localparam KIND_LOCATOR     = 2'd0;
    localparam ENTRY_BITS       = 328;
    localparam LAST_ENTRY       = DEPTH - 1;
    localparam CORRECTION_LIMIT = 4'd8;
    localparam HINT_LIMIT       = 3'd4;

    // -----------------------------------------------------------------------
    // Capture registers
    // -----------------------------------------------------------------------

    reg [4:0]   response_count;
    reg [159:0] response_t;
    reg [159:0] response_gamma;
    reg [1:0]   returned_corrections;
    reg         returned_hint;

    always @(posedge clk) begin
        if (!rst_n) begin
            track_start          <= 1'b0;
            header_valid         <= 1'b0;
            pass_start           <= 1'b0;
            response_valid       <= 1'b0;
            flags                <= 3'd0;
            returned_corrections <= 2'd0;
            returned_hint        <= 1'b0;
        end else begin
            track_start          <= dd_track_start;
            header_valid         <= dd_hdr_valid;
            pass_start           <= dd_pass_start;
            response_valid       <= dd_valid;
            flags                <= dd_flags;
            returned_corrections <= cx_credit;
            returned_hint        <= rh_credit;
        end
    end

    always @(posedge clk) begin
        header_kind       <= dd_hdr_kind;
        header_slot       <= dd_hdr_slot;
        header_position   <= dd_hdr_position;
        response_kind     <= dd_kind;
        response_slice    <= dd_slice;
        response_count    <= dd_count;
        response_erasures <= dd_erasures;
        response_t        <= dd_t;
        response_gamma    <= dd_gamma;
    end

    // -----------------------------------------------------------------------
    // Response queue
    // -----------------------------------------------------------------------

    // A locator response goes straight to the solver when the queue is empty
    // and the solver takes it in the same cycle, which keeps the solve at 18
    // cycles from the input register.
    wire [ENTRY_BITS*DEPTH-1:0] entry;
    reg  [1:0]                  write_pointer;
    reg  [1:0]                  read_pointer;
    reg  [2:0]                  occupancy;

    wire                  queued          = (occupancy != 3'd0);
    wire                  locator_arrival = response_valid && (response_kind == KIND_LOCATOR);
    wire [ENTRY_BITS-1:0] arrival         = {response_context, response_count, response_t, response_gamma};
    wire [ENTRY_BITS-1:0] head            = entry[ENTRY_BITS*read_pointer +: ENTRY_BITS];
    wire                  pop             = job_take && queued;
    wire                  push            = locator_arrival && !(job_take && !queued);

    assign job_valid   = queued || locator_arrival;
    assign job_context = queued ? head[327:325] : response_context;
    assign job_count   = queued ? head[324:320] : response_count;
    assign job_t       = queued ? head[319:160] : response_t;
    assign job_gamma   = queued ? head[159:0]   : response_gamma;

    function [1:0] following;
        input [1:0] index;
        following = (index == LAST_ENTRY[1:0]) ? 2'd0 : index + 2'd1;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            occupancy     <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= following(write_pointer);
            end
            if (pop) begin
                read_pointer <= following(read_pointer);
            end
            occupancy <= occupancy + {2'd0, push} - {2'd0, pop};
        end
    end

    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : queue_entry
            reg [ENTRY_BITS-1:0] data;

            always @(posedge clk) begin
                if (push && (write_pointer == g)) begin
                    data <= arrival;
                end
            end

            assign entry[ENTRY_BITS*g +: ENTRY_BITS] = data;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Credits
    // -----------------------------------------------------------------------

    reg [3:0] correction_credits;
    reg [2:0] hint_credits;

    always @(posedge clk) begin
        if (!rst_n) begin
            correction_credits <= CORRECTION_LIMIT;
            hint_credits       <= HINT_LIMIT;
        end else begin
            correction_credits <= correction_credits + {2'd0, returned_corrections} - {3'd0, correction_spend};
            hint_credits       <= hint_credits + {2'd0, returned_hint} - {2'd0, hint_spend};
        end
    end

    assign correction_credit_ready = (correction_credits != 4'd0);
    assign correction_credits_full = (correction_credits == CORRECTION_LIMIT);
    assign hint_credit_ready       = (hint_credits != 3'd0);

endmodule
