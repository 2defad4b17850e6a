// ---------------------------------------------------------------------------
// bracken_status_queue.v  Sector status pin register, numbering and queue
// ---------------------------------------------------------------------------

module bracken_status_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ss_valid,
    output reg         ss_ready,
    input  wire [16:0] ss_data,
    input  wire        open,
    input  wire        number_restart,
    input  wire [1:0]  pop_count,
    input  wire [1:0]  probe_kind,
    input  wire [3:0]  probe_sequence,
    output wire        accepted,
    output wire [1:0]  accepted_kind,
    output wire [3:0]  match,
    output wire        head_valid,
    output wire        head_end,
    output wire [1:0]  head_kind,
    output wire [3:0]  head_sequence,
    output wire [4:0]  head_slot,
    output wire [9:0]  head_position
);

    localparam [1:0] RECORD_END = 2'd3;

    // ------------------------------------------------------------------------
    // Pin register and numbering
    // ------------------------------------------------------------------------

    reg        pin_valid;
    reg [16:0] pin_record;
    reg [3:0]  pin_sequence;
    reg [3:0]  record_number;

    assign accepted      = ss_valid && ss_ready;
    assign accepted_kind = ss_data[16:15];

    always @(posedge clk) begin
        pin_record   <= ss_data;
        pin_sequence <= record_number;
    end

    always @(posedge clk)
        if (!rst_n)
            record_number <= 4'd0;
        else if (number_restart)
            record_number <= 4'd0;
        else if (accepted)
            record_number <= record_number + 4'd1;

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------

    // Four entries in a ring with an occupancy mask, so that a beat can be
    // compared with the stored entries before any pointer is applied.
    reg [1:0] store_kind     [0:3];
    reg [3:0] store_sequence [0:3];
    reg [4:0] store_slot     [0:3];
    reg [9:0] store_position [0:3];
    reg [3:0] occupied;
    reg [1:0] read_pointer;
    reg [1:0] write_pointer;
    reg [2:0] count;

    wire [2:0] count_next = count - {1'b0, pop_count} + {2'b00, pin_valid};

    always @(posedge clk)
        if (pin_valid) begin
            store_kind[write_pointer]     <= pin_record[16:15];
            store_slot[write_pointer]     <= pin_record[14:10];
            store_position[write_pointer] <= pin_record[9:0];
            store_sequence[write_pointer] <= pin_sequence;
        end

    // Entries leaving from the head and the one arriving at the tail
    reg [3:0] popped;
    reg [3:0] pushed;
    integer   i;

    always @(*) begin
        popped = 4'h0;
        for (i = 0; i < 4; i = i + 1)
            if (i < pop_count)
                popped = popped | (4'h1 << (read_pointer + i[1:0]));
        pushed = pin_valid ? (4'h1 << write_pointer) : 4'h0;
    end

    // The pin register always drains into the queue: ready is given only
    // while the queue and the pin register together hold at most three.
    always @(posedge clk)
        if (!rst_n) begin
            pin_valid     <= 1'b0;
            occupied      <= 4'h0;
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            count         <= 3'd0;
            ss_ready      <= 1'b0;
        end else begin
            pin_valid     <= accepted;
            occupied      <= (occupied & ~popped) | pushed;
            read_pointer  <= read_pointer + pop_count;
            write_pointer <= write_pointer + {1'b0, pin_valid};
            count         <= count_next;
            ss_ready      <= open && (count_next + {2'b00, accepted} <= 3'd3);
        end

    // ------------------------------------------------------------------------
    // Match against a beat, oldest first
    // ------------------------------------------------------------------------

    // An end record has no beats, so no beat ever matches one.
    wire [3:0] stored_match;
    wire [3:0] stored_end;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_compare
            assign stored_match[j] = occupied[j] && (probe_kind != RECORD_END)
                                     && (store_kind[j] == probe_kind)
                                     && (store_sequence[j] == probe_sequence);
            assign stored_end[j]   = occupied[j] && (store_kind[j] == RECORD_END);
        end
    endgenerate

    wire [7:0] match_twice = {stored_match, stored_match} >> read_pointer;

    assign match         = match_twice[3:0];
    assign head_valid    = occupied[read_pointer];
    assign head_end      = stored_end[read_pointer];
    assign head_kind     = store_kind[read_pointer];
    assign head_sequence = store_sequence[read_pointer];
    assign head_slot     = store_slot[read_pointer];
    assign head_position = store_position[read_pointer];

endmodule
