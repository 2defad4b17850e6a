// ---------------------------------------------------------------------------
// bracken_slice_input.v  Ingest capture, symbol queue and hold
// ---------------------------------------------------------------------------

module bracken_slice_input (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ig_track_start,
    input  wire        ig_hdr_valid,
    input  wire [2:0]  ig_hdr_kind,
    input  wire [3:0]  ig_hdr_sequence,
    input  wire [4:0]  ig_hdr_slot,
    input  wire [9:0]  ig_hdr_position,
    input  wire        ig_valid,
    input  wire        ig_first,
    input  wire [3:0]  ig_sequence,
    input  wire [9:0]  ig_symbol,
    input  wire [3:0]  ig_reliability,
    output reg         ig_hold,

    output reg         track_start,
    output wire        header_push,
    output wire        end_header,
    output reg  [2:0]  header_kind,
    output reg  [3:0]  header_sequence,
    output reg  [4:0]  header_slot,
    output reg  [9:0]  header_position,
    input  wire        headers_crowded,

    output reg         head_valid,
    output reg         head_first,
    output reg  [3:0]  head_sequence,
    output reg  [9:0]  head_symbol,
    output reg  [3:0]  head_reliability,
    input  wire        head_take,
    output wire        symbols_empty
);

    localparam KIND_END   = 3'd4;
    localparam DEPTH      = 8;
    localparam HOLD_LEVEL = 4'd4;

    // ------------------------------------------------------------------------
    // Port capture
    // ------------------------------------------------------------------------

    reg        header_valid;
    reg        symbol_valid;
    reg        symbol_first;
    reg [3:0]  symbol_sequence;
    reg [9:0]  symbol_value;
    reg [3:0]  symbol_reliability;

    always @(posedge clk)
        if (!rst_n) begin
            track_start  <= 1'b0;
            header_valid <= 1'b0;
            symbol_valid <= 1'b0;
        end else begin
            track_start  <= ig_track_start;
            header_valid <= ig_hdr_valid;
            symbol_valid <= ig_valid;
        end

    always @(posedge clk) begin
        header_kind        <= ig_hdr_kind;
        header_sequence    <= ig_hdr_sequence;
        header_slot        <= ig_hdr_slot;
        header_position    <= ig_hdr_position;
        symbol_first       <= ig_first;
        symbol_sequence    <= ig_sequence;
        symbol_value       <= ig_symbol;
        symbol_reliability <= ig_reliability;
    end

    assign end_header  = header_valid && (header_kind == KIND_END);
    assign header_push = header_valid && (header_kind != KIND_END);

    // ------------------------------------------------------------------------
    // Symbol queue
    // ------------------------------------------------------------------------

    // Entry: {first, sequence[3:0], symbol[9:0], reliability[3:0]}
    reg [18:0] entry [0:DEPTH-1];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  stored;

    wire       refill = stored != 4'd0 && (!head_valid || head_take);

    // Storage and pointers
    always @(posedge clk)
        if (symbol_valid)
            entry[write_pointer] <= {symbol_first, symbol_sequence, symbol_value, symbol_reliability};

    always @(posedge clk)
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            stored        <= 4'd0;
        end else begin
            if (symbol_valid)
                write_pointer <= write_pointer + 3'd1;
            if (refill)
                read_pointer <= read_pointer + 3'd1;
            stored <= stored + {3'd0, symbol_valid} - {3'd0, refill};
        end

    // Head register in front of the issue logic
    always @(posedge clk)
        if (!rst_n)
            head_valid <= 1'b0;
        else if (!head_valid || head_take)
            head_valid <= refill;

    always @(posedge clk)
        if (refill)
            {head_first, head_sequence, head_symbol, head_reliability} <= entry[read_pointer];

    // An end header follows its symbols, so the port register is left out.
    assign symbols_empty = stored == 4'd0 && !head_valid;

    // ------------------------------------------------------------------------
    // Hold
    // ------------------------------------------------------------------------

    // Five transfers can still arrive once the hold is decided: one already
    // in flight and four after the top sees it. Raising it at four of nine
    // symbols or three of eight headers leaves room for them.
    reg  [3:0] occupancy;
    wire [3:0] occupancy_next = occupancy + {3'd0, symbol_valid} - {3'd0, head_valid && head_take};

    always @(posedge clk)
        if (!rst_n) begin
            occupancy <= 4'd0;
            ig_hold   <= 1'b1;
        end else begin
            occupancy <= occupancy_next;
            ig_hold   <= (occupancy_next >= HOLD_LEVEL) || headers_crowded;
        end

endmodule
