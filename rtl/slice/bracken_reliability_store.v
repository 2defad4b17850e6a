// ---------------------------------------------------------------------------
// bracken_reliability_store.v  Reliability macros and nibble updates
// ---------------------------------------------------------------------------

module bracken_reliability_store (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         issue_valid,
    input  wire [9:0]   issue_index,
    input  wire [4:0]   issue_slot,
    input  wire [3:0]   issue_reliability,
    output wire         busy,

    input  wire         access_read,
    input  wire [9:0]   access_index,
    output reg  [127:0] read_word
);

    // Local interleave m lives in macro m[1:0] at address m[9:2], with the
    // nibble of slot s at [4s+3:4s].

    // ------------------------------------------------------------------------
    // Pipeline: issue, A (read), B (read data), C (write)
    // ------------------------------------------------------------------------

    reg       a_valid;
    reg [9:0] a_index;
    reg [4:0] a_slot;
    reg [3:0] a_reliability;

    reg       b_valid;
    reg [9:0] b_index;
    reg [4:0] b_slot;
    reg [3:0] b_reliability;

    reg       c_valid;
    reg [9:0] c_index;
    reg [4:0] c_slot;
    reg [3:0] c_reliability;

    always @(posedge clk)
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            a_valid <= issue_valid;
            b_valid <= a_valid;
            c_valid <= b_valid;
        end

    always @(posedge clk) begin
        a_index       <= issue_index;
        a_slot        <= issue_slot;
        a_reliability <= issue_reliability;
        b_index       <= a_index;
        b_slot        <= a_slot;
        b_reliability <= a_reliability;
        c_index       <= b_index;
        c_slot        <= b_slot;
        c_reliability <= b_reliability;
    end

    // ------------------------------------------------------------------------
    // Reads and writes of this cycle
    // ------------------------------------------------------------------------

    wire       read_valid   = a_valid || access_read;
    wire [9:0] read_index   = access_read ? access_index : a_index;
    wire [1:0] read_macro   = read_index[1:0];
    wire [7:0] read_address = read_index[9:2];

    wire       write_valid   = c_valid;
    wire [1:0] write_macro   = c_index[1:0];
    wire [7:0] write_address = c_index[9:2];

    // Slot nibble replaced
    reg [127:0] update;
    integer     s;

    always @(*) begin
        update = read_word;
        for (s = 0; s < 32; s = s + 1)
            if (c_slot == s[4:0])
                update[4 * s +: 4] = c_reliability;
    end

    // ------------------------------------------------------------------------
    // Pending write
    // ------------------------------------------------------------------------

    // A write that meets a read of its macro yields the port and is written
    // in the next cycle. Its macro is free then, and only a read two cycles
    // after it can be of its word, because a local interleave gets one
    // update per sector and sectors start at least 28 cycles apart. Requests
    // never meet ingest, so only ingest reads count.
    reg         pending_valid;
    reg [1:0]   pending_macro;
    reg [7:0]   pending_address;
    reg [127:0] pending_data;

    wire capture = c_valid && a_valid && (a_index[1:0] == c_index[1:0]);

    always @(posedge clk)
        if (!rst_n)
            pending_valid <= 1'b0;
        else
            pending_valid <= capture;

    always @(posedge clk)
        if (capture) begin
            pending_macro   <= write_macro;
            pending_address <= write_address;
            pending_data    <= update;
        end

    assign busy = a_valid || b_valid || c_valid || pending_valid;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    genvar       q;
    wire [3:0]   macro_read;
    wire [3:0]   macro_drain;
    wire [3:0]   macro_write;
    wire [7:0]   macro_address [0:3];
    wire [127:0] macro_write_data [0:3];
    wire [127:0] macro_data [0:3];

    // Port control, reads first
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_macro_control
            assign macro_read[q]       = read_valid && (read_macro == q);
            assign macro_drain[q]      = pending_valid && (pending_macro == q);
            assign macro_write[q]      = (write_valid && (write_macro == q) && !capture) || macro_drain[q];
            assign macro_address[q]    = macro_read[q]  ? read_address
                                       : macro_drain[q] ? pending_address
                                       :                  write_address;
            assign macro_write_data[q] = macro_drain[q] ? pending_data : update;
        end
    endgenerate

    bracken_sram_256x128 u_reliability0 (
        .clk        (clk),
        .enable     (macro_read[0] || macro_write[0]),
        .write      (macro_write[0]),
        .address    (macro_address[0]),
        .write_data (macro_write_data[0]),
        .read_data  (macro_data[0])
    );

    bracken_sram_256x128 u_reliability1 (
        .clk        (clk),
        .enable     (macro_read[1] || macro_write[1]),
        .write      (macro_write[1]),
        .address    (macro_address[1]),
        .write_data (macro_write_data[1]),
        .read_data  (macro_data[1])
    );

    bracken_sram_256x128 u_reliability2 (
        .clk        (clk),
        .enable     (macro_read[2] || macro_write[2]),
        .write      (macro_write[2]),
        .address    (macro_address[2]),
        .write_data (macro_write_data[2]),
        .read_data  (macro_data[2])
    );

    bracken_sram_256x128 u_reliability3 (
        .clk        (clk),
        .enable     (macro_read[3] || macro_write[3]),
        .write      (macro_write[3]),
        .address    (macro_address[3]),
        .write_data (macro_write_data[3]),
        .read_data  (macro_data[3])
    );

    // ------------------------------------------------------------------------
    // Read register at the macro pins
    // ------------------------------------------------------------------------

    // Loaded every cycle: each read is used in the cycle after it lands.
    reg [1:0] read_done_macro;
    reg [7:0] read_done_address;

    always @(posedge clk) begin
        read_done_macro   <= read_macro;
        read_done_address <= read_address;
    end

    // A read that passed a pending write of its word takes the pending data.
    wire forward = pending_valid && (pending_macro == read_done_macro)
                && (pending_address == read_done_address);

    always @(posedge clk)
        read_word <= forward ? pending_data : macro_data[read_done_macro];

endmodule
