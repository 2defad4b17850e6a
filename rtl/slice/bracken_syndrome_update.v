// ---------------------------------------------------------------------------
// bracken_syndrome_update.v  Syndrome banks and their read-modify-write
// ---------------------------------------------------------------------------

module bracken_syndrome_update (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         track_start,
    output reg          sweeping,

    input  wire         issue_valid,
    input  wire         issue_operation,
    input  wire [9:0]   issue_index,
    input  wire [9:0]   issue_symbol,
    input  wire         issue_buffer,
    input  wire [159:0] weights0,
    input  wire [159:0] weights1,
    output wire [1:0]   hazard,
    output wire         busy,

    input  wire         access_read,
    input  wire         access_clear,
    input  wire [9:0]   access_index,
    output reg  [319:0] read_word
);

    // Word w of the 512 holds local interleaves 2w (bits 159:0) and 2w + 1.
    // Bank w[0] holds it at address w[8:1], so local index m maps to bank
    // m[1], address m[9:2], half m[0].
    localparam LAST_ADDRESS = 8'd204;

    // ------------------------------------------------------------------------
    // Pipeline: issue, A (read), B (product, read data), C (write)
    // ------------------------------------------------------------------------

    reg          a_valid;
    reg          a_operation;
    reg  [9:0]   a_index;
    reg  [9:0]   a_symbol;
    reg          a_buffer;

    reg          b_valid;
    reg          b_operation;
    reg  [9:0]   b_index;
    reg  [159:0] b_product;

    reg          c_valid;
    reg          c_operation;
    reg  [9:0]   c_index;
    reg  [159:0] c_product;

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
        a_operation <= issue_operation;
        a_index     <= issue_index;
        a_symbol    <= issue_symbol;
        a_buffer    <= issue_buffer;
        b_operation <= a_operation;
        b_index     <= a_index;
        c_operation <= b_operation;
        c_index     <= b_index;
        c_product   <= b_product;
    end

    // Sixteen products v * alpha^(i p)
    wire [159:0] weights = a_buffer ? weights1 : weights0;
    wire [159:0] product;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_product
            bracken_gf_multiply u_multiply (
                .a       (a_symbol),
                .b       (weights[10 * i +: 10]),
                .product (product[10 * i +: 10])
            );
        end
    endgenerate

    always @(posedge clk)
        b_product <= product;

    // ------------------------------------------------------------------------
    // Clear sweep
    // ------------------------------------------------------------------------

    reg  [7:0] sweep_address;
    wire       sweep_next = track_start || (sweeping && sweep_address != LAST_ADDRESS);

    always @(posedge clk)
        if (!rst_n)
            sweeping <= 1'b0;
        else
            sweeping <= sweep_next;

    always @(posedge clk)
        if (track_start)
            sweep_address <= 8'd0;
        else if (sweeping)
            sweep_address <= sweep_address + 8'd1;

    // ------------------------------------------------------------------------
    // Reads and writes of this cycle
    // ------------------------------------------------------------------------

    // Operation reads in stage A
    wire       ingest_read  = a_valid && a_operation;
    wire       read_valid   = ingest_read || access_read;
    wire [9:0] read_index   = access_read ? access_index : a_index;
    wire       read_bank    = read_index[1];
    wire [7:0] read_address = read_index[9:2];

    // Clear write-back two cycles after its read
    reg        clear_read;
    reg        access_write;

    always @(posedge clk)
        if (!rst_n) begin
            clear_read   <= 1'b0;
            access_write <= 1'b0;
        end else begin
            clear_read   <= access_read && access_clear;
            access_write <= clear_read;
        end

    // Operation writes in stage C, its second symbol in stage B
    wire       ingest_write  = c_valid && c_operation;
    wire       write_valid   = ingest_write || access_write;
    wire [9:0] write_index   = access_write ? access_index : c_index;
    wire       write_bank    = write_index[1];
    wire [7:0] write_address = write_index[9:2];

    // Each of these selects drives 160 bits, so each is a flop set one stage
    // ahead: the stage C and stage B products into half h, and the halves
    // zeroed by a sweep or clear.
    reg  [1:0] first_half;
    reg  [1:0] second_half;
    reg  [1:0] zero_half;

    always @(posedge clk)
        if (!rst_n) begin
            first_half  <= 2'b00;
            second_half <= 2'b00;
            zero_half   <= 2'b00;
        end else begin
            first_half[0]  <= b_valid && b_operation && !b_index[0];
            first_half[1]  <= b_valid && b_operation && b_index[0];
            second_half[0] <= b_valid && b_operation && a_valid && !a_operation && !a_index[0];
            second_half[1] <= b_valid && b_operation && a_valid && !a_operation && a_index[0];
            zero_half[0]   <= sweep_next || (clear_read && !access_index[0]);
            zero_half[1]   <= sweep_next || (clear_read && access_index[0]);
        end

    // New word
    wire [159:0] delta0 = ({160{first_half[0]}} & c_product) ^ ({160{second_half[0]}} & b_product);
    wire [159:0] delta1 = ({160{first_half[1]}} & c_product) ^ ({160{second_half[1]}} & b_product);

    wire [319:0] update = {(read_word[319:160] & {160{!zero_half[1]}}) ^ delta1,
                           (read_word[159:0]   & {160{!zero_half[0]}}) ^ delta0};

    // ------------------------------------------------------------------------
    // Pending write
    // ------------------------------------------------------------------------

    // A write that meets a read of its bank yields the port and waits here
    // for a cycle with no other write and no read of its bank. Requests
    // never meet ingest or a pending write, so only ingest counts.
    reg          pending_valid;
    reg          pending_bank;
    reg  [7:0]   pending_address;
    reg  [319:0] pending_data;

    wire capture  = ingest_write && ingest_read && (a_index[1] == c_index[1]);
    wire replaced = pending_valid && ingest_write && (c_index[1] == pending_bank)
                 && (c_index[9:2] == pending_address);
    wire drain    = pending_valid && !ingest_write
                 && !(ingest_read && a_index[1] == pending_bank);

    // Newer write of the same word supersedes it
    always @(posedge clk)
        if (!rst_n)
            pending_valid <= 1'b0;
        else
            pending_valid <= capture || (pending_valid && !drain && !replaced);

    always @(posedge clk)
        if (capture) begin
            pending_bank    <= c_index[1];
            pending_address <= c_index[9:2];
            pending_data    <= update;
        end

    // A new operation on bank b would meet the write of the one in stage B,
    // which then needs the pending register. It counts as busy even when it
    // drains in this cycle.
    wire pending_busy = pending_valid || capture;

    assign hazard[0] = b_valid && b_operation && !b_index[1] && pending_busy;
    assign hazard[1] = b_valid && b_operation && b_index[1] && pending_busy;

    assign busy = a_valid || b_valid || c_valid || pending_valid;

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [1:0]   bank_read;
    wire [1:0]   bank_write;
    wire [7:0]   bank_address [0:1];
    wire [319:0] bank_data [0:1];
    wire [319:0] write_data = drain ? pending_data : update;

    // Port control, reads first
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_bank_control
            assign bank_read[i]  = read_valid && (read_bank == i);
            assign bank_write[i] = sweeping
                                || (write_valid && (write_bank == i) && !capture)
                                || (drain && (pending_bank == i));
            assign bank_address[i] = bank_read[i]                   ? read_address
                                   : (drain && (pending_bank == i)) ? pending_address
                                   : sweeping                       ? sweep_address
                                   :                                  write_address;
        end
    endgenerate

    bracken_sram_256x128 u_syndrome_bank0_lo (
        .clk        (clk),
        .enable     (bank_read[0] || bank_write[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (write_data[127:0]),
        .read_data  (bank_data[0][127:0])
    );

    bracken_sram_256x128 u_syndrome_bank0_hi (
        .clk        (clk),
        .enable     (bank_read[0] || bank_write[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (write_data[255:128]),
        .read_data  (bank_data[0][255:128])
    );

    bracken_sram_256x64 u_syndrome_bank0_top (
        .clk        (clk),
        .enable     (bank_read[0] || bank_write[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (write_data[319:256]),
        .read_data  (bank_data[0][319:256])
    );

    bracken_sram_256x128 u_syndrome_bank1_lo (
        .clk        (clk),
        .enable     (bank_read[1] || bank_write[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (write_data[127:0]),
        .read_data  (bank_data[1][127:0])
    );

    bracken_sram_256x128 u_syndrome_bank1_hi (
        .clk        (clk),
        .enable     (bank_read[1] || bank_write[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (write_data[255:128]),
        .read_data  (bank_data[1][255:128])
    );

    bracken_sram_256x64 u_syndrome_bank1_top (
        .clk        (clk),
        .enable     (bank_read[1] || bank_write[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (write_data[319:256]),
        .read_data  (bank_data[1][319:256])
    );

    // ------------------------------------------------------------------------
    // Read register at the macro pins
    // ------------------------------------------------------------------------

    // Loaded every cycle: each read is used in the cycle after it lands.
    // A read that passed a pending write of its word takes that data.
    reg       read_done_bank;
    reg [7:0] read_done_address;

    always @(posedge clk) begin
        read_done_bank    <= read_bank;
        read_done_address <= read_address;
    end

    wire forward = pending_valid && (pending_bank == read_done_bank)
                && (pending_address == read_done_address);

    always @(posedge clk)
        read_word <= forward ? pending_data : bank_data[read_done_bank];

endmodule
