// ---------------------------------------------------------------------------
// bracken_ring.v  Control ring node and its registers
// ---------------------------------------------------------------------------

module bracken_ring (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_frame,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_frame,
    output reg  [7:0]  ring_out_data,
    input  wire [4:0]  capability,
    input  wire        status_applied,
    input  wire        status_core_ready,
    input  wire        status_track_active,
    input  wire [2:0]  status_flags,
    output reg  [11:0] sector_len,
    output reg  [2:0]  retry_max,
    output reg         config_write
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [2:0]  BYTE_COMMAND       = 3'd0;
    localparam [2:0]  BYTE_HIGH          = 3'd1;
    localparam [2:0]  BYTE_LOW           = 3'd2;
    localparam [2:0]  BYTE_RESPONSE      = 3'd3;
    localparam [2:0]  BYTE_OUTSIDE       = 3'd4;

    localparam [1:0]  OP_WRITE           = 2'd1;
    localparam [1:0]  OP_READ            = 2'd2;

    localparam [3:0]  ADDRESS_ID         = 4'h0;
    localparam [3:0]  ADDRESS_SECTOR_LEN = 4'h1;
    localparam [3:0]  ADDRESS_RETRY_MAX  = 4'h2;
    localparam [3:0]  ADDRESS_STATUS     = 4'h3;
    localparam [3:0]  ADDRESS_CAPABILITY = 4'h4;

    localparam [15:0] BLOCK_ID           = 16'hB7C1;
    localparam [11:0] SECTOR_LEN_RESET   = 12'd3277;
    localparam [2:0]  RETRY_MAX_RESET    = 3'd2;
    localparam [15:0] SECTOR_LEN_MIN     = 16'd4;
    localparam [15:0] SECTOR_LEN_MAX     = 16'd3277;

    localparam [7:0]  RESPONSE_DONE      = 8'h01;
    localparam [7:0]  RESPONSE_REFUSED   = 8'h02;

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    reg        held_frame;
    reg  [7:0] held_data;
    reg  [2:0] held_position;

    always @(posedge ring_clk) begin
        held_frame <= ring_in_frame;
        held_data  <= ring_in_data;
    end

    // A first byte restarts the count, so a frame cut short never reaches
    // its response byte and is dropped.
    always @(posedge ring_clk)
        if (!ring_rst_n)
            held_position <= BYTE_OUTSIDE;
        else if (ring_in_frame)
            held_position <= BYTE_COMMAND;
        else if (held_position != BYTE_OUTSIDE)
            held_position <= held_position + 3'd1;

    // ------------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------------

    wire       command_byte  = (held_position == BYTE_COMMAND);
    wire       command_local = (held_data[5:4] == 2'b00);

    reg        frame_read;
    reg        frame_write;
    reg  [3:0] frame_address;
    reg [15:0] read_value;
    reg [15:0] write_value;
    reg [15:0] register_value;

    always @(*) begin
        case (held_data[3:0])
            ADDRESS_ID:         register_value = BLOCK_ID;
            ADDRESS_SECTOR_LEN: register_value = {4'h0, sector_len};
            ADDRESS_RETRY_MAX:  register_value = {13'h0000, retry_max};
            ADDRESS_STATUS:     register_value = {10'h000, status_flags, status_track_active,
                                                  status_core_ready, status_applied};
            ADDRESS_CAPABILITY: register_value = {11'h000, capability};
            default:            register_value = 16'h0000;
        endcase
    end

    always @(posedge ring_clk) begin
        if (command_byte) begin
            frame_read    <= (held_data[7:6] == OP_READ) && command_local;
            frame_write   <= (held_data[7:6] == OP_WRITE) && command_local;
            frame_address <= held_data[3:0];
            read_value    <= register_value;
        end

        if (held_position == BYTE_HIGH)
            write_value[15:8] <= held_data;

        if (held_position == BYTE_LOW)
            write_value[7:0] <= held_data;
    end

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    wire write_commit    = (held_position == BYTE_RESPONSE) && frame_write;
    wire length_in_range = (write_value >= SECTOR_LEN_MIN) && (write_value <= SECTOR_LEN_MAX);
    wire length_refused  = (frame_address == ADDRESS_SECTOR_LEN) && !length_in_range;
    wire length_write    = write_commit && (frame_address == ADDRESS_SECTOR_LEN) && length_in_range;
    wire retry_write     = write_commit && (frame_address == ADDRESS_RETRY_MAX);

    always @(posedge ring_clk)
        if (!ring_rst_n) begin
            sector_len   <= SECTOR_LEN_RESET;
            retry_max    <= RETRY_MAX_RESET;
            config_write <= 1'b0;
        end else begin
            if (length_write)
                sector_len <= write_value[11:0];

            if (retry_write)
                retry_max <= write_value[2:0];

            config_write <= length_write || retry_write;
        end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    reg [7:0] out_byte;

    always @(*) begin
        out_byte = held_data;
        case (held_position)
            BYTE_HIGH:
                if (frame_read)
                    out_byte = read_value[15:8];
            BYTE_LOW:
                if (frame_read)
                    out_byte = read_value[7:0];
            BYTE_RESPONSE:
                if (frame_read)
                    out_byte = RESPONSE_DONE;
                else if (frame_write)
                    out_byte = length_refused ? RESPONSE_REFUSED : RESPONSE_DONE;
            default:
                out_byte = held_data;
        endcase
    end

    always @(posedge ring_clk)
        if (!ring_rst_n) begin
            ring_out_frame <= 1'b0;
            ring_out_data  <= 8'h00;
        end else begin
            ring_out_frame <= held_frame;
            ring_out_data  <= out_byte;
        end

endmodule
