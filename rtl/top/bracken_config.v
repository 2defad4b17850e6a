// ---------------------------------------------------------------------------
// bracken_config.v  Core working copy and its handshake with the ring
// ---------------------------------------------------------------------------

module bracken_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire [11:0] ring_sector_len,
    input  wire [2:0]  ring_retry_max,
    input  wire        ring_config_write,
    output wire        ring_applied,
    output wire        ring_core_ready,
    output wire        ring_track_active,
    output wire [2:0]  ring_flags,

    input  wire        track_idle,
    input  wire        records_ready,
    input  wire        track_active,
    input  wire [2:0]  flags,
    output reg  [11:0] cf_sector_len,
    output reg  [2:0]  cf_retry_max,
    output wire        load_block
);

    localparam [11:0] SECTOR_LEN_RESET = 12'd3277;
    localparam [2:0]  RETRY_MAX_RESET  = 3'd2;

    localparam [1:0]  LOAD_IDLE        = 2'd0;
    localparam [1:0]  LOAD_REQUEST     = 2'd1;
    localparam [1:0]  LOAD_RELEASE     = 2'd2;

    reg  [1:0] load_state;
    reg        load_request;
    reg        loaded;
    wire       acknowledge_sync;
    wire       dirty_sync;

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    wire        request_sync;
    reg         acknowledge;
    reg         dirty;
    reg  [11:0] snapshot_sector_len;
    reg  [2:0]  snapshot_retry_max;

    bracken_sync u_request_sync (
        .clk (ring_clk),
        .d   (load_request),
        .q   (request_sync)
    );

    wire snapshot_take = request_sync && !acknowledge;

    // The snapshot has no reset: it must hold still while the core may be
    // sampling it, even across a ring reset.
    always @(posedge ring_clk)
        if (ring_rst_n && snapshot_take) begin
            snapshot_sector_len <= ring_sector_len;
            snapshot_retry_max  <= ring_retry_max;
        end

    // A ring reset returns the registers to their reset values, which the
    // core has yet to load, so it leaves the copy marked dirty.
    always @(posedge ring_clk)
        if (!ring_rst_n) begin
            acknowledge <= 1'b0;
            dirty       <= 1'b1;
        end else if (snapshot_take) begin
            acknowledge <= 1'b1;
            dirty       <= ring_config_write;
        end else begin
            if (!request_sync)
                acknowledge <= 1'b0;

            dirty <= dirty || ring_config_write;
        end

    // Status into the ring domain
    wire core_ready_sync;

    bracken_sync u_core_ready_sync (
        .clk (ring_clk),
        .d   (loaded),
        .q   (core_ready_sync)
    );

    // track_active is logic of two registers; the crossing takes it from a
    // register of its own, so that the synchronizer never samples a glitch.
    reg track_active_launch;

    always @(posedge clk)
        if (!rst_n)
            track_active_launch <= 1'b0;
        else
            track_active_launch <= track_active;

    bracken_sync u_track_active_sync (
        .clk (ring_clk),
        .d   (track_active_launch),
        .q   (ring_track_active)
    );

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_flag_sync
            bracken_sync u_flag_sync (
                .clk (ring_clk),
                .d   (flags[i]),
                .q   (ring_flags[i])
            );
        end
    endgenerate

    assign ring_core_ready = core_ready_sync;
    assign ring_applied    = !dirty && !acknowledge && core_ready_sync;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    bracken_sync u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    bracken_sync u_dirty_sync (
        .clk (clk),
        .d   (dirty),
        .q   (dirty_sync)
    );

    // A load starts only from an idle track whose status port is closed this
    // cycle, so no record can start a track under a changing copy.
    wire load_wanted  = !loaded || dirty_sync;
    wire load_start   = (load_state == LOAD_IDLE) && load_wanted && !acknowledge_sync
                        && track_idle && !records_ready;
    wire load_capture = (load_state == LOAD_REQUEST) && acknowledge_sync;

    always @(posedge clk)
        if (!rst_n) begin
            load_state   <= LOAD_IDLE;
            load_request <= 1'b0;
            loaded       <= 1'b0;
        end else begin
            case (load_state)
                LOAD_IDLE:
                    if (load_start) begin
                        load_state   <= LOAD_REQUEST;
                        load_request <= 1'b1;
                    end
                LOAD_REQUEST:
                    if (load_capture) begin
                        load_state   <= LOAD_RELEASE;
                        load_request <= 1'b0;
                        loaded       <= 1'b1;
                    end
                default:
                    if (!acknowledge_sync)
                        load_state <= LOAD_IDLE;
            endcase
        end

    // The snapshot is held by the ring for as long as the acknowledge is up,
    // so it is stable whenever the synchronized acknowledge is seen.
    always @(posedge clk)
        if (!rst_n) begin
            cf_sector_len <= SECTOR_LEN_RESET;
            cf_retry_max  <= RETRY_MAX_RESET;
        end else if (load_capture) begin
            cf_sector_len <= snapshot_sector_len;
            cf_retry_max  <= snapshot_retry_max;
        end

    assign load_block = !loaded || (load_state == LOAD_REQUEST)
                        || ((load_state == LOAD_IDLE) && dirty_sync);

endmodule
