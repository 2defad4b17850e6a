// ---------------------------------------------------------------------------
// bracken_correction_queue.v  Correction buffers and credited correction output
// ---------------------------------------------------------------------------

module bracken_correction_queue #(
    parameter BUFFERS = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         verdict_valid,
    input  wire         verdict_accept,
    input  wire [11:0]  verdict_interleave,
    input  wire [319:0] values,
    input  wire [319:0] positions,

    input  wire         credit_ready,
    output wire         credit_spend,
    output reg  [1:0]   occupancy,

    output reg          cx_valid,
    output reg          cx_last,
    output reg  [31:0]  cx_data
);

    localparam LAST_BUFFER = BUFFERS - 1;

    // -----------------------------------------------------------------------
    // Buffer fill
    // -----------------------------------------------------------------------

    wire [31:0] nonzero;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : slot_value
            assign nonzero[g] = (values[10*g +: 10] != 10'd0);
        end
    endgenerate

    reg  [320*BUFFERS-1:0] buffer_values;
    reg  [32*BUFFERS-1:0]  buffer_mask;
    reg  [12*BUFFERS-1:0]  buffer_interleave;
    reg  [1:0]             write_select;
    reg  [1:0]             read_select;

    wire fill = verdict_valid && verdict_accept && (nonzero != 32'd0);

    // -----------------------------------------------------------------------
    // Slot selection
    // -----------------------------------------------------------------------

    // The lowest remaining slot of the read buffer is taken once a credit is
    // held. A buffer is released in the cycle after its last slot, which
    // costs one idle cycle per interleave.
    wire [31:0] read_mask   = buffer_mask[32*read_select +: 32];
    wire        read_live   = (occupancy != 2'd0);
    wire        read_empty  = (read_mask == 32'd0);
    wire [31:0] lowest      = read_mask & (~read_mask + 32'd1);
    wire        pick        = read_live && !read_empty && credit_ready;
    wire        release_now = read_live && read_empty;

    assign credit_spend = pick;

    function [1:0] following;
        input [1:0] index;
        following = (index == LAST_BUFFER[1:0]) ? 2'd0 : index + 2'd1;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy    <= 2'd0;
            write_select <= 2'd0;
            read_select  <= 2'd0;
        end else begin
            if (fill) begin
                write_select <= following(write_select);
            end
            if (release_now) begin
                read_select <= following(read_select);
            end
            occupancy <= occupancy + {1'b0, fill} - {1'b0, release_now};
        end
    end

    // Buffers are written one at a time with constant indices.
    integer buffer;

    always @(posedge clk) begin
        for (buffer = 0; buffer < BUFFERS; buffer = buffer + 1) begin
            if (fill && write_select == buffer) begin
                buffer_values[320*buffer +: 320]   <= values;
                buffer_mask[32*buffer +: 32]       <= nonzero;
                buffer_interleave[12*buffer +: 12] <= verdict_interleave;
            end
            if (pick && read_select == buffer) begin
                buffer_mask[32*buffer +: 32] <= read_mask & ~lowest;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    reg        picked;
    reg [31:0] picked_slot;
    reg [1:0]  picked_buffer;

    always @(posedge clk) begin
        if (!rst_n) begin
            picked <= 1'b0;
        end else begin
            picked <= pick;
        end
    end

    always @(posedge clk) begin
        picked_slot   <= lowest;
        picked_buffer <= read_select;
    end

    wire [319:0] picked_values = buffer_values[320*picked_buffer +: 320];
    reg  [9:0]   picked_value;
    reg  [9:0]   picked_position;
    integer      s;

    always @(*) begin
        picked_value    = 10'd0;
        picked_position = 10'd0;
        for (s = 0; s < 32; s = s + 1) begin
            picked_value    = picked_value | (picked_values[10*s +: 10] & {10{picked_slot[s]}});
            picked_position = picked_position | (positions[10*s +: 10] & {10{picked_slot[s]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cx_valid <= 1'b0;
        end else begin
            cx_valid <= picked;
        end
    end

    always @(posedge clk) begin
        cx_last <= (buffer_mask[32*picked_buffer +: 32] == 32'd0);
        cx_data <= {picked_position, buffer_interleave[12*picked_buffer +: 12], picked_value};
    end

endmodule
