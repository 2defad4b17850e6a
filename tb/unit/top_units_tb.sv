// ---------------------------------------------------------------------------
// top_units_tb.sv  Unit testbench for the top level's own units
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module top_units_tb;

    // ========================================================================
    // Clocks and bookkeeping
    // ========================================================================

    // The core clock of 940 ps against the 8 ns ring clock keeps their
    // phase moving, so every handshake sees many relative phases.
    reg clk      = 1'b0;
    reg ring_clk = 1'b0;

    always #470 clk = ~clk;
    always #4000 ring_clk = ~ring_clk;

    int    errors      = 0;
    int    checks      = 0;
    string test_select = "all";

    task automatic fail(input string message);
        errors++;
        if (errors <= 30)
            $display("ERROR %0t ps: %s", $time, message);
    endtask

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition)
            fail(message);
    endtask

    function automatic bit selected(input string name);
        return (test_select == "all") || (test_select == name);
    endfunction

    // Watchdog
    initial begin
        #(400_000_000);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    // ========================================================================
    // Control ring: node alone and node with the configuration crossing
    // ========================================================================

    reg        alone_rst_n     = 1'b0;
    reg        drive_frame     = 1'b0;
    reg  [7:0] drive_data      = 8'h00;
    reg        status_applied  = 1'b0;
    reg        status_core     = 1'b0;
    reg        status_track    = 1'b0;
    reg  [2:0] status_flags    = 3'b000;

    wire        alone_out_frame;
    wire [7:0]  alone_out_data;
    wire [11:0] alone_sector_len;
    wire [2:0]  alone_retry_max;
    wire        alone_config_write;

    bracken_ring u_ring_alone (
        .ring_clk            (ring_clk),
        .ring_rst_n          (alone_rst_n),
        .ring_in_frame       (drive_frame),
        .ring_in_data        (drive_data),
        .ring_out_frame      (alone_out_frame),
        .ring_out_data       (alone_out_data),
        .capability          (5'd8),
        .status_applied      (status_applied),
        .status_core_ready   (status_core),
        .status_track_active (status_track),
        .status_flags        (status_flags),
        .sector_len          (alone_sector_len),
        .retry_max           (alone_retry_max),
        .config_write        (alone_config_write)
    );

    // Pair: reset pipeline, ring node and configuration crossing
    reg         pair_rst_n       = 1'b0;
    reg         pair_ring_rst_n  = 1'b0;
    wire        pair_core_rst_n;
    wire        pair_ring_rst_sync;
    wire [3:0]  pair_slice_rst_n;
    wire        pair_decoder_rst_n;
    wire        pair_out_frame;
    wire [7:0]  pair_out_data;
    wire [11:0] pair_ring_len;
    wire [2:0]  pair_ring_retry;
    wire        pair_config_write;
    wire        pair_applied;
    wire        pair_core_ready;
    wire        pair_track_active;
    wire [2:0]  pair_flags;
    wire [11:0] pair_cf_len;
    wire [2:0]  pair_cf_retry;
    wire        pair_load_block;
    reg         model_idle       = 1'b1;
    reg         model_ready      = 1'b0;
    reg  [2:0]  model_flags      = 3'b000;

    bracken_reset_pipe u_pair_resets (
        .clk               (clk),
        .rst_n             (pair_rst_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (pair_ring_rst_n),
        .core_rst_n        (pair_core_rst_n),
        .ring_domain_rst_n (pair_ring_rst_sync),
        .slice_rst_n       (pair_slice_rst_n),
        .decoder_rst_n     (pair_decoder_rst_n)
    );

    bracken_ring u_ring_pair (
        .ring_clk            (ring_clk),
        .ring_rst_n          (pair_ring_rst_sync),
        .ring_in_frame       (drive_frame),
        .ring_in_data        (drive_data),
        .ring_out_frame      (pair_out_frame),
        .ring_out_data       (pair_out_data),
        .capability          (5'd8),
        .status_applied      (pair_applied),
        .status_core_ready   (pair_core_ready),
        .status_track_active (pair_track_active),
        .status_flags        (pair_flags),
        .sector_len          (pair_ring_len),
        .retry_max           (pair_ring_retry),
        .config_write        (pair_config_write)
    );

    bracken_config u_config (
        .clk               (clk),
        .rst_n             (pair_core_rst_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (pair_ring_rst_sync),
        .ring_sector_len   (pair_ring_len),
        .ring_retry_max    (pair_ring_retry),
        .ring_config_write (pair_config_write),
        .ring_applied      (pair_applied),
        .ring_core_ready   (pair_core_ready),
        .ring_track_active (pair_track_active),
        .ring_flags        (pair_flags),
        .track_idle        (model_idle),
        .records_ready     (model_ready),
        .track_active      (!model_idle),
        .flags             (model_flags),
        .cf_sector_len     (pair_cf_len),
        .cf_retry_max      (pair_cf_retry),
        .load_block        (pair_load_block)
    );

    // ------------------------------------------------------------------------
    // Ring driver and monitor
    // ------------------------------------------------------------------------

    // Every byte driven in ring cycle n is expected at the outputs in cycle
    // n + 2. Cycle n is the cycle that follows ring edge n.
    int        ring_edges = 0;
    reg  [8:0] ring_expected [0:15];
    reg  [8:0] alone_seen    [0:15];
    reg  [8:0] pair_seen     [0:15];
    bit        ring_check_on = 1'b0;
    reg        alone_rst_at_edge = 1'b0;
    int        config_writes_seen = 0;

    always @(posedge ring_clk) begin
        ring_edges        <= ring_edges + 1;
        alone_rst_at_edge <= alone_rst_n;
        if (alone_config_write)
            config_writes_seen <= config_writes_seen + 1;
    end

    always @(posedge ring_clk) begin
        #2;
        alone_seen[(ring_edges - 2) & 15] = {alone_out_frame, alone_out_data};
        pair_seen[(ring_edges - 2) & 15]  = {pair_out_frame, pair_out_data};
        if (ring_check_on && (ring_edges >= 2)) begin
            if (!alone_rst_at_edge)
                check({alone_out_frame, alone_out_data} == 9'h000,
                      "ring output not zero during reset");
            else
                check({alone_out_frame, alone_out_data} == ring_expected[(ring_edges - 2) & 15],
                      $sformatf("ring byte %0d: got %03h expected %03h", ring_edges - 2,
                                {alone_out_frame, alone_out_data},
                                ring_expected[(ring_edges - 2) & 15]));
        end
    end

    // A pending release lifts the reset in the same cycle as the next byte,
    // so that byte is the first one the node sees out of reset.
    bit ring_release_pending = 1'b0;

    task automatic ring_put(input bit frame, input [7:0] data, input [7:0] expected,
                            output int cycle);
        @(posedge ring_clk);
        #1;
        if (ring_release_pending) begin
            alone_rst_n          = 1'b1;
            ring_release_pending = 1'b0;
        end
        drive_frame = frame;
        drive_data  = data;
        cycle       = ring_edges;
        ring_expected[ring_edges & 15] = {frame, expected};
    endtask

    task automatic ring_idle(input int count);
        int  cycle;
        byte value;
        for (int i = 0; i < count; i++) begin
            value = byte'($urandom);
            ring_put(1'b0, value, value, cycle);
        end
    endtask

    // Register model of the node under test
    reg [11:0] model_sector_len = 12'd3277;
    reg [2:0]  model_retry_max  = 3'd2;

    function automatic [15:0] model_register(input [3:0] address);
        case (address)
            4'h0:    return 16'hB7C1;
            4'h1:    return {4'h0, model_sector_len};
            4'h2:    return {13'h0, model_retry_max};
            4'h3:    return {10'h0, status_flags, status_track, status_core, status_applied};
            4'h4:    return 16'd8;
            default: return 16'h0000;
        endcase
    endfunction

    // Sends one frame of up to four bytes. decoded says whether the node is
    // expected to act on it. Returns the bytes seen at the chosen output.
    task automatic ring_frame(input [1:0] op, input [5:0] address, input [15:0] data,
                              input int length, input bit decoded, input bit from_pair,
                              output [15:0] read_back, output [7:0] response);
        bit        local_frame;
        bit        in_range;
        reg [15:0] value;
        reg [7:0]  filler;
        int        cycles [0:3];

        local_frame = decoded && (op == 2'd1 || op == 2'd2) && (address < 6'h10);
        value       = model_register(address[3:0]);
        in_range    = (data >= 16'd4) && (data <= 16'd3277);
        filler      = 8'($urandom);

        ring_put(1'b1, {op, address}, {op, address}, cycles[0]);
        if (length > 1)
            ring_put(1'b0, data[15:8], (local_frame && op == 2'd2) ? value[15:8] : data[15:8],
                     cycles[1]);
        if (length > 2)
            ring_put(1'b0, data[7:0], (local_frame && op == 2'd2) ? value[7:0] : data[7:0],
                     cycles[2]);
        if (length > 3) begin
            if (!local_frame)
                ring_put(1'b0, filler, filler, cycles[3]);
            else if (op == 2'd1 && address == 6'h01 && !in_range)
                ring_put(1'b0, filler, 8'h02, cycles[3]);
            else
                ring_put(1'b0, filler, 8'h01, cycles[3]);

            if (local_frame && op == 2'd1 && address == 6'h01 && in_range)
                model_sector_len = data[11:0];
            if (local_frame && op == 2'd1 && address == 6'h02)
                model_retry_max = data[2:0];
        end

        // A short frame is followed at once by the next first byte
        if (length > 3)
            ring_idle(3);
        read_back = 16'h0000;
        response  = 8'h00;
        if (length > 3) begin
            if (from_pair) begin
                read_back = {pair_seen[cycles[1] & 15][7:0], pair_seen[cycles[2] & 15][7:0]};
                response  = pair_seen[cycles[3] & 15][7:0];
            end else begin
                read_back = {alone_seen[cycles[1] & 15][7:0], alone_seen[cycles[2] & 15][7:0]};
                response  = alone_seen[cycles[3] & 15][7:0];
            end
        end
    endtask

    task automatic ring_read(input [5:0] address, input bit from_pair, output [15:0] value);
        reg [7:0] response;
        ring_frame(2'd2, address, 16'h5A5A, 4, 1'b1, from_pair, value, response);
    endtask

    task automatic ring_write(input [5:0] address, input [15:0] data, input bit from_pair,
                              output [7:0] response);
        reg [15:0] unused;
        ring_frame(2'd1, address, data, 4, 1'b1, from_pair, unused, response);
    endtask

    // ------------------------------------------------------------------------
    // Ring tests
    // ------------------------------------------------------------------------

    task automatic test_ring();
        reg [15:0] value;
        reg [7:0]  response;
        int        writes_before;

        $display("-- ring");
        alone_rst_n   = 1'b0;
        ring_check_on = 1'b1;
        ring_idle(6);
        ring_release_pending = 1'b1;

        // An access in the first cycle after the reset
        model_sector_len = 12'd3277;
        model_retry_max  = 3'd2;
        status_applied   = 1'b1;
        status_core      = 1'b1;
        status_flags     = 3'b101;
        ring_read(6'h00, 1'b0, value);
        check(value == 16'hB7C1, "ID read");

        // Reset values and read-only registers
        for (int address = 0; address < 16; address++)
            ring_read(6'(address), 1'b0, value);
        ring_read(6'h01, 1'b0, value);
        check(value == 16'd3277, "SECTOR_LEN reset value");
        ring_read(6'h02, 1'b0, value);
        check(value == 16'd2, "RETRY_MAX reset value");
        ring_read(6'h04, 1'b0, value);
        check(value == 16'd8, "CAPABILITY");
        status_track = 1'b1;
        status_flags = 3'b010;
        ring_read(6'h03, 1'b0, value);
        check(value == 16'h0017, $sformatf("STATUS read %04h", value));

        // Writes, refused lengths and read-only addresses
        writes_before = config_writes_seen;
        ring_write(6'h01, 16'd100, 1'b0, response);
        check(response == 8'h01, "SECTOR_LEN write done");
        ring_write(6'h01, 16'd3, 1'b0, response);
        check(response == 8'h02, "SECTOR_LEN 3 refused");
        ring_write(6'h01, 16'd3278, 1'b0, response);
        check(response == 8'h02, "SECTOR_LEN 3278 refused");
        ring_write(6'h01, 16'd0, 1'b0, response);
        ring_write(6'h01, 16'hFFFF, 1'b0, response);
        ring_write(6'h01, 16'h1004, 1'b0, response);
        check(response == 8'h02, "SECTOR_LEN 0x1004 refused");
        ring_read(6'h01, 1'b0, value);
        check(value == 16'd100, "SECTOR_LEN kept after refusals");
        ring_write(6'h01, 16'd4, 1'b0, response);
        ring_write(6'h01, 16'd3277, 1'b0, response);
        ring_write(6'h01, 16'd257, 1'b0, response);
        ring_write(6'h02, 16'd5, 1'b0, response);
        ring_write(6'h02, 16'hFFF3, 1'b0, response);
        ring_write(6'h00, 16'h1234, 1'b0, response);
        check(response == 8'h01, "write to ID answered done");
        ring_write(6'h03, 16'hFFFF, 1'b0, response);
        ring_write(6'h04, 16'hFFFF, 1'b0, response);
        ring_write(6'h0F, 16'hFFFF, 1'b0, response);
        ring_read(6'h00, 1'b0, value);
        check(value == 16'hB7C1, "ID unchanged by a write");
        ring_read(6'h02, 1'b0, value);
        check(value == 16'd3, "RETRY_MAX takes bits 2:0");
        check(alone_sector_len == 12'd257 && alone_retry_max == 3'd3, "register outputs");
        ring_idle(2);
        check(config_writes_seen - writes_before == 6,
              $sformatf("configuration write pulses %0d", config_writes_seen - writes_before));

        // Other addresses and no-operation frames pass unchanged
        for (int address = 16; address < 64; address += 5) begin
            ring_frame(2'd2, 6'(address), 16'h1357, 4, 1'b1, 1'b0, value, response);
            ring_frame(2'd1, 6'(address), 16'd9, 4, 1'b1, 1'b0, value, response);
        end
        ring_frame(2'd0, 6'h01, 16'd9, 4, 1'b1, 1'b0, value, response);
        ring_frame(2'd3, 6'h01, 16'd9, 4, 1'b1, 1'b0, value, response);
        check(alone_sector_len == 12'd257, "foreign frames leave SECTOR_LEN");

        // Frames cut short by a new first byte are dropped
        ring_frame(2'd1, 6'h01, 16'd77, 3, 1'b1, 1'b0, value, response);
        ring_frame(2'd1, 6'h01, 16'd78, 2, 1'b1, 1'b0, value, response);
        ring_frame(2'd2, 6'h02, 16'd0, 1, 1'b1, 1'b0, value, response);
        ring_frame(2'd2, 6'h01, 16'd0, 2, 1'b1, 1'b0, value, response);
        ring_read(6'h01, 1'b0, value);
        check(value == 16'd257, "cut frames wrote nothing");

        // Back-to-back frames without idle bytes
        fork
            begin
                int cycle;
                for (int i = 0; i < 6; i++) begin
                    ring_put(1'b1, {2'd2, 6'h00}, {2'd2, 6'h00}, cycle);
                    ring_put(1'b0, 8'h00, 8'hB7, cycle);
                    ring_put(1'b0, 8'h00, 8'hC1, cycle);
                    ring_put(1'b0, 8'h33, 8'h01, cycle);
                end
            end
        join
        ring_idle(4);

        // Reset in mid-frame drops the frame and returns the registers
        begin
            int cycle;
            ring_put(1'b1, {2'd1, 6'h01}, {2'd1, 6'h01}, cycle);
            ring_put(1'b0, 8'h00, 8'h00, cycle);
            alone_rst_n = 1'b0;
            ring_put(1'b0, 8'h40, 8'h40, cycle);
            ring_put(1'b0, 8'h99, 8'h99, cycle);
            ring_idle(3);
            // A frame that starts inside the reset is passed unchanged
            ring_put(1'b1, {2'd2, 6'h01}, {2'd2, 6'h01}, cycle);
            ring_put(1'b0, 8'h11, 8'h11, cycle);
            alone_rst_n = 1'b1;
            ring_put(1'b0, 8'h22, 8'h22, cycle);
            ring_put(1'b0, 8'h33, 8'h33, cycle);
            model_sector_len = 12'd3277;
            model_retry_max  = 3'd2;
        end
        check(alone_sector_len == 12'd3277 && alone_retry_max == 3'd2, "ring reset values");
        alone_rst_n = 1'b0;
        ring_idle(4);
        ring_release_pending = 1'b1;
        ring_read(6'h01, 1'b0, value);
        check(value == 16'd3277, "read in the first cycle after a ring reset");

        ring_idle(4);
        ring_check_on = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Configuration crossing
    // ------------------------------------------------------------------------

    // Model of the status port in the idle phase, as the ingest drives it
    bit model_start = 1'b0;
    bit model_end   = 1'b0;

    always @(posedge clk)
        if (!pair_core_rst_n) begin
            model_idle  <= 1'b1;
            model_ready <= 1'b0;
        end else begin
            if (model_ready && model_start && model_idle)
                model_idle <= 1'b0;
            else if (model_end)
                model_idle <= 1'b1;

            model_ready <= ((model_idle && !(model_ready && model_start)) || model_end)
                           && !pair_load_block;
        end

    // Monitors: the copy changes only on an idle track with the status port
    // closed, and holds only values that the ring registers held.
    bit         config_monitor_on = 1'b0;
    bit         length_seen [0:4095];
    reg  [11:0] last_cf_len;
    reg  [2:0]  last_cf_retry;
    int         config_loads = 0;

    always @(posedge clk) begin
        if (config_monitor_on && pair_core_rst_n && u_config.load_state == 2'd1 && model_ready)
            fail("status port open during a configuration request");
        last_cf_len   <= pair_cf_len;
        last_cf_retry <= pair_cf_retry;
    end

    reg last_model_idle  = 1'b1;
    reg last_model_ready = 1'b0;
    reg last_core_rst_n  = 1'b0;

    always @(posedge clk) begin
        last_model_idle  <= model_idle;
        last_model_ready <= model_ready;
        last_core_rst_n  <= pair_core_rst_n;
    end

    always @(posedge clk) begin
        #3;
        if (config_monitor_on && ((pair_cf_len != last_cf_len) || (pair_cf_retry != last_cf_retry))) begin
            config_loads++;
            if (last_core_rst_n && (!last_model_idle || last_model_ready))
                fail("working copy loaded with the status port open or a track running");
            if (!length_seen[pair_cf_len])
                fail($sformatf("working copy took a length %0d never written", pair_cf_len));
        end
    end

    reg [11:0] copy_at_start;
    bit        track_watch = 1'b0;

    always @(posedge clk)
        if (track_watch && !model_idle && (pair_cf_len != copy_at_start))
            fail("working copy changed during a track");

    task automatic wait_core_ready(input int limit, output bit ok);
        ok = 1'b0;
        for (int i = 0; i < limit; i++) begin
            @(posedge clk);
            if (model_ready && u_config.loaded && u_config.load_state != 2'd1) begin
                ok = 1'b1;
                break;
            end
        end
    endtask

    task automatic wait_applied(input int limit, output bit ok);
        ok = 1'b0;
        for (int i = 0; i < limit; i++) begin
            @(posedge clk);
            if (pair_applied) begin
                ok = 1'b1;
                break;
            end
        end
    endtask

    task automatic pair_write_length(input [11:0] length);
        reg [7:0] response;
        length_seen[length] = 1'b1;
        ring_write(6'h01, {4'h0, length}, 1'b1, response);
        check(response == 8'h01, "pair SECTOR_LEN write");
    endtask

    task automatic settle_and_check(input [11:0] length, input [2:0] retry, input string label);
        bit ok;
        wait_core_ready(3000, ok);
        check(ok, {label, ": core never ready"});
        wait_applied(3000, ok);
        check(ok, {label, ": APPLIED never set"});
        repeat (4) @(posedge clk);
        check(pair_cf_len == length && pair_cf_retry == retry,
              $sformatf("%s: working copy %0d/%0d, expected %0d/%0d", label, pair_cf_len,
                        pair_cf_retry, length, retry));
        check(u_config.load_state == 2'd0, {label, ": handshake not idle"});
    endtask

    task automatic start_model_track();
        model_start = 1'b1;
        wait (!model_idle);
        @(posedge clk);
        model_start   = 1'b0;
        copy_at_start = pair_cf_len;
        track_watch   = 1'b1;
    endtask

    task automatic end_model_track();
        track_watch = 1'b0;
        @(posedge clk);
        #1;
        model_end = 1'b1;
        @(posedge clk);
        #1;
        model_end = 1'b0;
    endtask

    task automatic test_config();
        reg [15:0] value;
        reg [7:0]  response;
        bit        ok;
        int        ready_lag;

        $display("-- configuration crossing");
        foreach (length_seen[i])
            length_seen[i] = 1'b0;
        length_seen[3277] = 1'b1;
        pair_rst_n      = 1'b0;
        pair_ring_rst_n = 1'b0;
        repeat (12) @(posedge clk);
        ring_idle(5);
        pair_rst_n      = 1'b1;
        pair_ring_rst_n = 1'b1;
        config_monitor_on = 1'b1;

        // Reset pipeline: two synchronizer stages, then two into partitions
        @(posedge clk);
        check(!pair_core_rst_n && !pair_slice_rst_n[0], "reset released too early");
        wait (pair_core_rst_n);
        check(pair_slice_rst_n == 4'h0 && !pair_decoder_rst_n, "partition reset before the pipeline");
        repeat (2) @(posedge clk);
        #1;
        check(pair_slice_rst_n == 4'hF && pair_decoder_rst_n, "partition reset after two stages");

        // First load after power-up
        check(!model_ready, "status port open before the first load");
        settle_and_check(12'd3277, 3'd2, "power-up");
        ring_read(6'h03, 1'b1, value);
        check(value[2:0] == 3'b011, $sformatf("STATUS after power-up %04h", value));

        // A write while idle
        pair_write_length(12'd500);
        ring_read(6'h03, 1'b1, value);
        settle_and_check(12'd500, 3'd2, "idle write");

        // A write during a track takes effect after it
        start_model_track();
        pair_write_length(12'd600);
        ring_write(6'h02, 16'd6, 1'b1, response);
        repeat (300) @(posedge clk);
        check(pair_cf_len == 12'd500, "write applied during a track");
        check(!pair_applied, "APPLIED set before the load");
        ring_read(6'h03, 1'b1, value);
        check(value[2:0] == 3'b110, $sformatf("STATUS during a track %04h", value));
        end_model_track();
        settle_and_check(12'd600, 3'd6, "write across a track");

        // A track start requested at every phase of a load
        for (int offset = 0; offset < 70; offset++) begin
            reg [11:0] length;
            reg [11:0] copy_before;
            length = 12'(1500 + offset);
            copy_before = pair_cf_len;
            length_seen[length] = 1'b1;
            fork
                ring_write(6'h01, {4'h0, length}, 1'b1, response);
                begin
                    repeat (20 + offset) @(posedge clk);
                    start_model_track();
                end
            join
            repeat (150) @(posedge clk);
            check(pair_cf_len == copy_before || pair_cf_len == length, "copy during a raced track");
            end_model_track();
            settle_and_check(length, 3'd6, $sformatf("track raced at %0d", offset));
        end

        // Core reset alone at every phase of a load
        for (int offset = 0; offset < 90; offset++) begin
            reg [11:0] length;
            length = 12'(1000 + offset);
            pair_write_length(length);
            repeat (offset) @(posedge clk);
            #(offset * 37 % 900);
            pair_rst_n = 1'b0;
            ready_lag  = 0;
            for (int i = 0; i < 3; i++) begin
                @(posedge clk);
            end
            #1;
            check(!model_ready, "status port open three cycles into a core reset");
            repeat (6) @(posedge clk);
            pair_rst_n = 1'b1;
            @(posedge pair_core_rst_n);
            #1;
            check(!model_ready, "status port open in the first cycle after a core reset");
            settle_and_check(length, 3'd6, $sformatf("core reset at %0d", offset));
        end

        // Ring reset alone at every phase of a load
        for (int offset = 0; offset < 90; offset++) begin
            reg [11:0] length;
            length = 12'(2000 + offset);
            pair_write_length(length);
            repeat (offset) @(posedge clk);
            #(offset * 53 % 900);
            pair_ring_rst_n = 1'b0;
            repeat (4) @(posedge ring_clk);
            #(offset * 71 % 900);
            pair_ring_rst_n = 1'b1;
            check(u_config.loaded, "ring reset dropped the core's copy");
            settle_and_check(12'd3277, 3'd2, $sformatf("ring reset at %0d", offset));
            ring_write(6'h02, 16'd6, 1'b1, response);
        end

        // Both resets at once, from varying phases
        for (int offset = 0; offset < 40; offset++) begin
            reg [11:0] length;
            length = 12'(2500 + offset);
            pair_write_length(length);
            repeat (offset * 2) @(posedge clk);
            #(offset * 29 % 900);
            pair_rst_n      = 1'b0;
            pair_ring_rst_n = 1'b0;
            repeat (4) @(posedge ring_clk);
            pair_ring_rst_n = 1'b1;
            pair_rst_n      = 1'b1;
            settle_and_check(12'd3277, 3'd2, $sformatf("both resets at %0d", offset));
        end

        // Ring reset during a track leaves the track alone
        pair_write_length(12'd700);
        settle_and_check(12'd700, 3'd2, "before a track");
        start_model_track();
        pair_ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        pair_ring_rst_n = 1'b1;
        repeat (400) @(posedge clk);
        check(pair_cf_len == 12'd700, "ring reset changed the copy during a track");
        ring_read(6'h01, 1'b1, value);
        check(value == 16'd3277, "ring reset left SECTOR_LEN");
        end_model_track();
        settle_and_check(12'd3277, 3'd2, "idle load after a ring reset");

        // Core reset during a track ends it and reloads
        pair_write_length(12'd800);
        settle_and_check(12'd800, 3'd2, "before a core reset");
        start_model_track();
        track_watch = 1'b0;
        ring_write(6'h01, 16'd801, 1'b1, response);
        length_seen[801] = 1'b1;
        pair_rst_n = 1'b0;
        repeat (8) @(posedge clk);
        pair_rst_n = 1'b1;
        settle_and_check(12'd801, 3'd2, "core reset in a track");

        // Random traffic with resets of random lengths from random states
        for (int round = 0; round < 30; round++) begin
            reg [11:0] length;
            int        choice;
            length = 12'(4 + $urandom_range(0, 3000));
            pair_write_length(length);
            if ($urandom_range(0, 1))
                ring_write(6'h02, 16'($urandom_range(0, 7)), 1'b1, response);
            repeat ($urandom_range(0, 120)) @(posedge clk);
            #($urandom_range(0, 900));
            choice = $urandom_range(0, 2);
            if (choice != 1)
                pair_rst_n = 1'b0;
            if (choice != 0)
                pair_ring_rst_n = 1'b0;
            repeat ($urandom_range(4, 9)) @(posedge ring_clk);
            #($urandom_range(0, 900));
            pair_ring_rst_n = 1'b1;
            pair_rst_n      = 1'b1;
            wait_core_ready(3000, ok);
            check(ok, "random resets: core never ready");
            wait_applied(3000, ok);
            check(ok, "random resets: APPLIED never set");
            repeat (4) @(posedge clk);
            check(pair_cf_len == pair_ring_len && pair_cf_retry == pair_ring_retry,
                  "random resets: working copy differs from the ring registers");
        end

        config_monitor_on = 1'b0;
        $display("   %0d loads of the working copy", config_loads);
    endtask

    // ========================================================================
    // Ingest
    // ========================================================================

    reg         ing_rst_n     = 1'b0;
    reg         ing_si_valid  = 1'b0;
    reg  [63:0] ing_si_data   = 64'd0;
    reg         ing_ss_valid  = 1'b0;
    reg  [16:0] ing_ss_data   = 17'd0;
    reg  [11:0] ing_length    = 12'd8;
    reg         ing_load_block = 1'b0;
    reg  [3:0]  slice_hold    = 4'h0;
    reg  [3:0]  slice_flush   = 4'h0;
    reg         decoder_pass_end   = 1'b0;
    reg         decoder_track_done = 1'b0;

    wire        ing_si_ready;
    wire        ing_ss_ready;
    wire        ing_track_idle;
    wire        ing_track_active;
    wire [2:0]  ing_flags;
    wire [3:0]  ig_track_start;
    wire [3:0]  ig_hdr_valid;
    wire [11:0] ig_hdr_kind;
    wire [15:0] ig_hdr_sequence;
    wire [19:0] ig_hdr_slot;
    wire [39:0] ig_hdr_position;
    wire [3:0]  ig_valid;
    wire [3:0]  ig_first;
    wire [15:0] ig_sequence;
    wire [39:0] ig_symbol;
    wire [15:0] ig_reliability;
    wire        dd_track_start;
    wire        dd_hdr_valid;
    wire [2:0]  dd_hdr_kind;
    wire [4:0]  dd_hdr_slot;
    wire [9:0]  dd_hdr_position;
    wire [2:0]  dd_flags;
    wire        dd_pass_start;

    bracken_ingest u_ingest (
        .clk             (clk),
        .rst_n           (ing_rst_n),
        .si_valid        (ing_si_valid),
        .si_ready        (ing_si_ready),
        .si_data         (ing_si_data),
        .ss_valid        (ing_ss_valid),
        .ss_ready        (ing_ss_ready),
        .ss_data         (ing_ss_data),
        .cf_sector_len   (ing_length),
        .load_block      (ing_load_block),
        .track_idle      (ing_track_idle),
        .track_active    (ing_track_active),
        .flags           (ing_flags),
        .ig_track_start  (ig_track_start),
        .ig_hdr_valid    (ig_hdr_valid),
        .ig_hdr_kind     (ig_hdr_kind),
        .ig_hdr_sequence (ig_hdr_sequence),
        .ig_hdr_slot     (ig_hdr_slot),
        .ig_hdr_position (ig_hdr_position),
        .ig_valid        (ig_valid),
        .ig_first        (ig_first),
        .ig_sequence     (ig_sequence),
        .ig_symbol       (ig_symbol),
        .ig_reliability  (ig_reliability),
        .ig_hold         (slice_hold),
        .st_flush_done   (slice_flush),
        .dd_track_start  (dd_track_start),
        .dd_hdr_valid    (dd_hdr_valid),
        .dd_hdr_kind     (dd_hdr_kind),
        .dd_hdr_slot     (dd_hdr_slot),
        .dd_hdr_position (dd_hdr_position),
        .dd_flags        (dd_flags),
        .dd_pass_start   (dd_pass_start),
        .st_pass_end     (decoder_pass_end),
        .st_track_done   (decoder_track_done)
    );

    // ------------------------------------------------------------------------
    // Stimulus queues
    // ------------------------------------------------------------------------

    localparam [1:0] RECORD_PASSED = 2'd0;
    localparam [1:0] RECORD_FAILED = 2'd1;
    localparam [1:0] RECORD_UPDATE = 2'd2;
    localparam [1:0] RECORD_END    = 2'd3;
    localparam [2:0] HEADER_PASSED    = 3'd0;
    localparam [2:0] HEADER_FAILED    = 3'd1;
    localparam [2:0] HEADER_UPDATE    = 3'd2;
    localparam [2:0] HEADER_RECOVERED = 3'd3;
    localparam [2:0] HEADER_END       = 3'd4;

    bit [16:0] record_queue [$];
    bit [63:0] beat_queue   [$];
    int        beat_needs   [$];
    int        records_accepted = 0;
    int        ss_gap_percent   = 0;
    int        si_gap_percent   = 0;
    int        beats_accepted   = 0;

    wire ss_transfer = ing_ss_valid && ing_ss_ready;
    wire si_transfer = ing_si_valid && ing_si_ready;

    int clk_cycle      = 0;
    int first_transfer = -1;
    int last_transfer  = -1;

    int transfer_gaps = 0;
    int gap_at_beat   = -1;
    int mark_index    = -1;
    int mark_transfer = -1;

    always @(posedge clk) begin
        clk_cycle <= clk_cycle + 1;
        if (!si_transfer && first_transfer >= 0 && beats_accepted > 0 && beat_queue.size() > 0) begin
            transfer_gaps <= transfer_gaps + 1;
            if (gap_at_beat < 0)
                gap_at_beat <= beats_accepted;
        end
        if (si_transfer && beats_accepted == mark_index)
            mark_transfer <= clk_cycle;
        if (si_transfer) begin
            if (first_transfer < 0)
                first_transfer <= clk_cycle;
            last_transfer <= clk_cycle;
        end
    end

    // Record and beat senders: valid is never withdrawn before a transfer,
    // and a first beat goes out only after its record was accepted.
    always @(posedge clk) begin
        int accepted_now;
        if (!ing_rst_n) begin
            ing_ss_valid <= 1'b0;
            ing_si_valid <= 1'b0;
        end else begin
            if (ss_transfer) begin
                void'(record_queue.pop_front());
                records_accepted <= records_accepted + 1;
            end
            if (!(ing_ss_valid && !ing_ss_ready)) begin
                if ((record_queue.size() > 0)
                    && ($urandom_range(0, 99) >= ss_gap_percent)) begin
                    ing_ss_valid <= 1'b1;
                    ing_ss_data  <= record_queue[0];
                end else begin
                    ing_ss_valid <= 1'b0;
                end
            end

            accepted_now = records_accepted + int'(ss_transfer);
            if (si_transfer) begin
                void'(beat_queue.pop_front());
                void'(beat_needs.pop_front());
                beats_accepted <= beats_accepted + 1;
            end
            if (!(ing_si_valid && !ing_si_ready)) begin
                if ((beat_queue.size() > 0) && (beat_needs[0] < accepted_now)
                    && ($urandom_range(0, 99) >= si_gap_percent)) begin
                    ing_si_valid <= 1'b1;
                    ing_si_data  <= beat_queue[0];
                end else begin
                    ing_si_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Expectations
    // ------------------------------------------------------------------------

    // Symbol entry: {kind[36:34], slot[33:29], position[28:19], first[18],
    // sequence[17:14], symbol[13:4], reliability[3:0]}
    bit [36:0] expected_symbols [4][$];
    bit [17:0] expected_headers [$];     // {kind, slot, position}
    bit [2:0]  expected_flags   [$];
    bit        pass_plan        [$];     // 1 track done, 0 retry
    int        track_number    = 0;
    int        record_count    = 0;
    int        sector_uid      = 0;

    function automatic [9:0] symbol_of(input int uid, input int beat, input int lane);
        return 10'((uid * 37 + beat * 7 + lane * 3 + 1) ^ (uid << 4));
    endfunction

    function automatic [3:0] reliability_of(input int uid, input int beat, input int lane);
        return 4'(uid + beat * 3 + lane);
    endfunction

    int records_total = 0;

    task automatic new_track();
        record_count = 0;
    endtask

    // Adds a record and returns its global index and sequence
    task automatic add_record(input [1:0] kind, input [4:0] slot, input [9:0] position,
                              output int index, output [3:0] record_sequence);
        index    = records_total;
        record_sequence = 4'(record_count);
        record_queue.push_back({kind, slot, position});
        records_total++;
        record_count++;
    endtask

    // Sector options
    localparam int EOP_NORMAL    = 0;
    localparam int EOP_EARLY     = 1;
    localparam int EOP_MISSING   = 2;

    task automatic add_beats(input int record_index, input [1:0] kind, input [3:0] record_sequence,
                             input bit taken, input [2:0] header_kind, input [4:0] slot,
                             input [9:0] position, input int eop_mode, input bit lose_first);
        int length;
        int beats;
        length = int'(ing_length);
        beats  = (length + 3) / 4;
        sector_uid++;
        for (int b = 0; b < beats; b++) begin
            bit [63:0] beat;
            bit        eop;
            eop = (b == beats - 1);
            if (eop_mode == EOP_EARLY)
                eop = (b == 0) && (beats > 1) || (beats == 1);
            if (eop_mode == EOP_MISSING)
                eop = 1'b0;
            beat = 64'd0;
            beat[63]    = (b == 0);
            beat[62]    = eop;
            beat[61:60] = kind;
            beat[59:56] = record_sequence;
            for (int k = 0; k < 4; k++) begin
                beat[10*k +: 10]   = symbol_of(sector_uid, b, k);
                beat[40+4*k +: 4]  = reliability_of(sector_uid, b, k);
                if (taken && (4*b + k < length))
                    expected_symbols[k].push_back({header_kind, slot, position, b == 0, record_sequence,
                                                   symbol_of(sector_uid, b, k),
                                                   reliability_of(sector_uid, b, k)});
            end
            if (!(lose_first && b == 0)) begin
                beat_queue.push_back(beat);
                beat_needs.push_back(record_index);
            end
        end
        if (taken)
            expected_headers.push_back({header_kind, slot, position});
    endtask

    // A sector whose record and beats both arrive and which is taken
    task automatic add_sector(input [1:0] kind, input [4:0] slot, input [9:0] position,
                              input [2:0] header_kind);
        int       index;
        reg [3:0] record_sequence;
        add_record(kind, slot, position, index, record_sequence);
        add_beats(index, kind, record_sequence, 1'b1, header_kind, slot, position, EOP_NORMAL, 1'b0);
    endtask

    task automatic add_end(input bit done, input [2:0] flags);
        int       index;
        reg [3:0] record_sequence;
        add_record(RECORD_END, 5'd0, 10'd0, index, record_sequence);
        expected_headers.push_back({HEADER_END, 5'd0, 10'd0});
        pass_plan.push_back(done);
        if (done) begin
            expected_flags.push_back(flags);
            record_count = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Slice models
    // ------------------------------------------------------------------------

    bit        ingest_on        = 1'b0;
    int        hold_percent     = 0;
    bit [21:0] slice_headers [4][$];     // {kind, sequence, slot, position}
    int        flush_countdown [4];
    int        hold_items      [4];
    int        hold_left       [4];
    int        max_hold_items   = 0;
    int        symbols_seen     = 0;

    for (genvar k = 0; k < 4; k++) begin : g_slice_model
        always @(posedge clk) begin
            if (!ingest_on || !ing_rst_n) begin
                slice_hold[k]  <= 1'b0;
                slice_flush[k] <= 1'b0;
                flush_countdown[k] = 0;
                hold_items[k]      = 0;
                hold_left[k]       = 0;
                slice_headers[k].delete();
            end else begin
                // Items that arrive while the hold is already up
                if (slice_hold[k]) begin
                    hold_items[k] += int'(ig_valid[k]) + int'(ig_hdr_valid[k]);
                    if (hold_items[k] > max_hold_items)
                        max_hold_items = hold_items[k];
                    if (hold_items[k] > 4)
                        fail($sformatf("slice %0d took %0d items after raising its hold", k,
                                       hold_items[k]));
                end else begin
                    hold_items[k] = 0;
                end

                // Symbols before headers of the same cycle
                if (ig_valid[k]) begin
                    symbols_seen++;
                    if (expected_symbols[k].size() == 0) begin
                        fail($sformatf("slice %0d: unexpected symbol %03h", k, ig_symbol[10*k +: 10]));
                    end else begin
                        bit [36:0] want;
                        want = expected_symbols[k].pop_front();
                        check({ig_first[k], ig_sequence[4*k +: 4], ig_symbol[10*k +: 10],
                               ig_reliability[4*k +: 4]} == want[18:0],
                              $sformatf("slice %0d symbol %05h, expected %05h", k,
                                        {ig_first[k], ig_sequence[4*k +: 4], ig_symbol[10*k +: 10],
                                         ig_reliability[4*k +: 4]}, want[18:0]));
                        if (ig_first[k]) begin
                            int found;
                            found = -1;
                            foreach (slice_headers[k][i])
                                if (found < 0 && slice_headers[k][i][18:15] == ig_sequence[4*k +: 4])
                                    found = i;
                            if (found < 0) begin
                                fail($sformatf("slice %0d: first symbol without a header", k));
                            end else begin
                                bit [21:0] header;
                                for (int i = 0; i < found; i++)
                                    void'(slice_headers[k].pop_front());
                                header = slice_headers[k].pop_front();
                                check(header[21:19] == want[36:34],
                                      $sformatf("slice %0d header kind %0d, expected %0d", k,
                                                header[21:19], want[36:34]));
                                check(header[9:0] == want[28:19], "header position");
                                if (want[36:34] != HEADER_PASSED)
                                    check(header[14:10] == want[33:29], "header slot");
                            end
                        end
                    end
                end

                if (ig_hdr_valid[k]) begin
                    if (ig_hdr_kind[3*k +: 3] == HEADER_END) begin
                        slice_headers[k].delete();
                        flush_countdown[k] = $urandom_range(1, 9);
                    end else begin
                        slice_headers[k].push_back({ig_hdr_kind[3*k +: 3], ig_hdr_sequence[4*k +: 4],
                                                    ig_hdr_slot[5*k +: 5], ig_hdr_position[10*k +: 10]});
                        if (slice_headers[k].size() > 4)
                            fail($sformatf("slice %0d holds more than four headers", k));
                    end
                end

                slice_flush[k] <= (flush_countdown[k] == 1);
                if (flush_countdown[k] > 0)
                    flush_countdown[k]--;

                // Random holds
                if (hold_left[k] > 0) begin
                    hold_left[k]--;
                    slice_hold[k] <= (hold_left[k] != 0);
                end else if ($urandom_range(0, 99) < hold_percent) begin
                    hold_left[k]  = $urandom_range(1, 12);
                    slice_hold[k] <= 1'b1;
                end else begin
                    slice_hold[k] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decoder model
    // ------------------------------------------------------------------------

    int  pass_countdown = 0;
    bit  pass_window    = 1'b0;
    bit  pass_done_now  = 1'b0;
    bit  [3:0] flush_since_end;
    int  passes_run     = 0;

    always @(posedge clk) begin
        if (!ingest_on || !ing_rst_n) begin
            decoder_pass_end   <= 1'b0;
            decoder_track_done <= 1'b0;
            pass_countdown     = 0;
            pass_window        = 1'b0;
        end else begin
            if (pass_window && (ing_si_ready || ing_ss_ready))
                fail("ready during a pass");

            flush_since_end |= slice_flush;

            if (dd_hdr_valid) begin
                if (expected_headers.size() == 0) begin
                    fail("unexpected taken record");
                end else begin
                    bit [17:0] want;
                    want = expected_headers.pop_front();
                    check(dd_hdr_kind == want[17:15],
                          $sformatf("taken record kind %0d, expected %0d (position %0d)",
                                    dd_hdr_kind, want[17:15], want[9:0]));
                    if (want[17:15] != HEADER_END)
                        check(dd_hdr_position == want[9:0],
                              $sformatf("taken record position %0d, expected %0d", dd_hdr_position,
                                        want[9:0]));
                    if (want[17:15] != HEADER_END && want[17:15] != HEADER_PASSED)
                        check(dd_hdr_slot == want[14:10], "taken record slot");
                end
                if (dd_hdr_kind == HEADER_END) begin
                    pass_window     = 1'b1;
                    flush_since_end = 4'h0;
                end
            end

            if (dd_pass_start) begin
                check(flush_since_end == 4'hF, "pass started before every slice flushed");
                check(pass_window, "pass start without an end record");
                pass_countdown = $urandom_range(3, 30);
            end

            decoder_pass_end   <= 1'b0;
            decoder_track_done <= 1'b0;
            if (pass_countdown == 1) begin
                bit done;
                done = (pass_plan.size() != 0) ? pass_plan.pop_front() : 1'b1;
                decoder_pass_end   <= 1'b1;
                decoder_track_done <= done;
                pass_window         = 1'b0;
                passes_run++;
                if (done) begin
                    if (expected_flags.size() == 0)
                        fail("track done without expected flags");
                    else begin
                        bit [2:0] want;
                        want = expected_flags.pop_front();
                        check(dd_flags == want, $sformatf("track flags %03b, expected %03b",
                                                          dd_flags, want));
                    end
                end
            end
            if (pass_countdown > 0)
                pass_countdown--;
        end
    end

    always @(posedge clk)
        if (ingest_on && ing_rst_n && dd_track_start)
            for (int k = 0; k < 4; k++)
                check(ig_track_start[k], "track start missing at a slice");

    // ------------------------------------------------------------------------
    // Ingest tests
    // ------------------------------------------------------------------------

    task automatic ingest_reset();
        ingest_on = 1'b0;
        ing_rst_n = 1'b0;
        record_queue.delete();
        beat_queue.delete();
        beat_needs.delete();
        for (int k = 0; k < 4; k++)
            expected_symbols[k].delete();
        expected_headers.delete();
        expected_flags.delete();
        pass_plan.delete();
        records_accepted = 0;
        records_total    = 0;
        record_count     = 0;
        repeat (4) @(posedge clk);
        #1;
        ing_rst_n = 1'b1;
        ingest_on = 1'b1;
    endtask

    task automatic ingest_drain(input string label, input int limit);
        int waited;
        waited = 0;
        while ((record_queue.size() != 0 || beat_queue.size() != 0 || pass_plan.size() != 0
                || pass_countdown != 0 || pass_window) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        repeat (40) @(posedge clk);
        check(waited < limit, {label, ": stream did not drain"});
        for (int k = 0; k < 4; k++)
            check(expected_symbols[k].size() == 0,
                  $sformatf("%s: slice %0d missed %0d symbols", label, k, expected_symbols[k].size()));
        check(expected_headers.size() == 0,
              $sformatf("%s: %0d taken records missing", label, expected_headers.size()));
        check(ing_track_idle, {label, ": track not idle at the end"});
    endtask

    task automatic test_ingest_basic();
        $display("-- ingest: kinds, lanes and retry");
        ingest_reset();

        // L = 5: two beats, the last with lane 0 only
        ing_length = 12'd5;
        new_track();
        add_sector(RECORD_PASSED, 5'd9, 10'd10, HEADER_PASSED);
        add_sector(RECORD_FAILED, 5'd3, 10'd11, HEADER_FAILED);
        add_sector(RECORD_FAILED, 5'd7, 10'd12, HEADER_FAILED);
        add_sector(RECORD_PASSED, 5'd3, 10'd13, HEADER_PASSED);
        add_end(1'b1, 3'b000);
        ingest_drain("L=5 track", 4000);

        // L = 8 with one retry: update, recovered, plain passed, failed taken as update
        ing_length = 12'd8;
        new_track();
        add_sector(RECORD_FAILED, 5'd1, 10'd100, HEADER_FAILED);
        add_sector(RECORD_FAILED, 5'd2, 10'd101, HEADER_FAILED);
        add_sector(RECORD_PASSED, 5'd0, 10'd102, HEADER_PASSED);
        add_end(1'b0, 3'b000);
        add_sector(RECORD_UPDATE, 5'd1, 10'd100, HEADER_UPDATE);
        add_sector(RECORD_PASSED, 5'd2, 10'd101, HEADER_RECOVERED);
        add_sector(RECORD_PASSED, 5'd2, 10'd103, HEADER_PASSED);
        add_sector(RECORD_PASSED, 5'd9, 10'd104, HEADER_PASSED);
        add_sector(RECORD_FAILED, 5'd5, 10'd105, HEADER_UPDATE);
        add_end(1'b0, 3'b100);
        add_sector(RECORD_PASSED, 5'd1, 10'd106, HEADER_RECOVERED);
        add_end(1'b1, 3'b100);

        // The next track restarts numbering and clears the flags
        new_track();
        add_sector(RECORD_UPDATE, 5'd4, 10'd200, HEADER_PASSED);
        add_end(1'b1, 3'b100);
        new_track();
        add_sector(RECORD_FAILED, 5'd4, 10'd201, HEADER_FAILED);
        add_sector(RECORD_FAILED, 5'd4, 10'd202, HEADER_FAILED);
        add_end(1'b1, 3'b100);
        new_track();
        add_sector(RECORD_FAILED, 5'd4, 10'd300, HEADER_FAILED);
        add_sector(RECORD_PASSED, 5'd4, 10'd301, HEADER_PASSED);
        add_end(1'b1, 3'b000);
        ingest_drain("retry tracks", 8000);

        // An end record alone makes an empty track
        new_track();
        add_end(1'b1, 3'b000);
        ingest_drain("empty track", 2000);
    endtask

    task automatic test_ingest_overflow();
        $display("-- ingest: 33rd failed sector");
        ingest_reset();
        ing_length = 12'd4;
        new_track();
        for (int s = 0; s < 32; s++)
            add_sector(RECORD_FAILED, 5'(s), 10'(s), HEADER_FAILED);
        add_sector(RECORD_FAILED, 5'd6, 10'd40, HEADER_PASSED);
        add_sector(RECORD_PASSED, 5'd6, 10'd41, HEADER_PASSED);
        add_end(1'b0, 3'b001);
        add_sector(RECORD_PASSED, 5'd6, 10'd6, HEADER_RECOVERED);
        add_sector(RECORD_PASSED, 5'd6, 10'd6, HEADER_PASSED);
        add_end(1'b1, 3'b001);
        ingest_drain("overflow", 8000);
    endtask

    task automatic test_ingest_resync();
        int       index [0:7];
        reg [3:0] record_sequence [0:7];
        $display("-- ingest: resynchronization");
        ingest_reset();
        ing_length = 12'd12;
        new_track();

        // Lost sector: A's beats never come, B matches the second record
        add_record(RECORD_PASSED, 5'd0, 10'd1, index[0], record_sequence[0]);
        add_record(RECORD_FAILED, 5'd2, 10'd2, index[1], record_sequence[1]);
        add_beats(index[0], RECORD_PASSED, record_sequence[0], 1'b0, HEADER_PASSED, 5'd0, 10'd1,
                  EOP_NORMAL, 1'b1);
        begin
            // The lost sector's other beats are dropped as beats outside a sector
            add_beats(index[1], RECORD_FAILED, record_sequence[1], 1'b1, HEADER_FAILED, 5'd2, 10'd2,
                      EOP_NORMAL, 1'b0);
        end

        // Duplicated sector: the copy matches no queued record
        add_record(RECORD_PASSED, 5'd0, 10'd3, index[2], record_sequence[2]);
        add_beats(index[2], RECORD_PASSED, record_sequence[2], 1'b1, HEADER_PASSED, 5'd0, 10'd3,
                  EOP_NORMAL, 1'b0);
        add_beats(index[2], RECORD_PASSED, record_sequence[2], 1'b0, HEADER_PASSED, 5'd0, 10'd3,
                  EOP_NORMAL, 1'b0);

        // Records without beats: three lost, the fourth queued record matches
        add_record(RECORD_FAILED, 5'd4, 10'd4, index[3], record_sequence[3]);
        add_record(RECORD_PASSED, 5'd0, 10'd5, index[4], record_sequence[4]);
        add_record(RECORD_PASSED, 5'd0, 10'd6, index[5], record_sequence[5]);
        add_record(RECORD_FAILED, 5'd8, 10'd7, index[6], record_sequence[6]);
        add_beats(index[6], RECORD_FAILED, record_sequence[6], 1'b1, HEADER_FAILED, 5'd8, 10'd7,
                  EOP_NORMAL, 1'b0);

        // Two records without beats: the third queued record matches
        add_record(RECORD_PASSED, 5'd0, 10'd9, index[3], record_sequence[3]);
        add_record(RECORD_FAILED, 5'd9, 10'd10, index[4], record_sequence[4]);
        add_record(RECORD_FAILED, 5'd10, 10'd11, index[5], record_sequence[5]);
        add_beats(index[5], RECORD_FAILED, record_sequence[5], 1'b1, HEADER_FAILED, 5'd10, 10'd11,
                  EOP_NORMAL, 1'b0);

        // A sector with the wrong sequence, then the right one
        add_record(RECORD_PASSED, 5'd0, 10'd8, index[7], record_sequence[7]);
        add_beats(index[7], RECORD_PASSED, record_sequence[7] + 4'd8, 1'b0, HEADER_PASSED, 5'd0, 10'd8,
                  EOP_NORMAL, 1'b0);
        add_beats(index[7], RECORD_PASSED, record_sequence[7], 1'b1, HEADER_PASSED, 5'd0, 10'd8,
                  EOP_NORMAL, 1'b0);
        add_end(1'b1, 3'b010);
        ingest_drain("resynchronization", 8000);

        // Kind mismatch counts as a mismatch; the slot of the failed record
        // that was dropped stays free.
        new_track();
        add_record(RECORD_FAILED, 5'd4, 10'd20, index[0], record_sequence[0]);
        add_beats(index[0], RECORD_PASSED, record_sequence[0], 1'b0, HEADER_PASSED, 5'd0, 10'd20,
                  EOP_NORMAL, 1'b0);
        add_sector(RECORD_FAILED, 5'd4, 10'd21, HEADER_FAILED);
        add_end(1'b1, 3'b010);
        ingest_drain("kind mismatch", 4000);

        // Misplaced and missing eop: the sector is still taken whole
        new_track();
        add_record(RECORD_PASSED, 5'd0, 10'd30, index[0], record_sequence[0]);
        add_beats(index[0], RECORD_PASSED, record_sequence[0], 1'b1, HEADER_PASSED, 5'd0, 10'd30,
                  EOP_EARLY, 1'b0);
        add_sector(RECORD_PASSED, 5'd0, 10'd31, HEADER_PASSED);
        add_end(1'b1, 3'b100);
        new_track();
        add_record(RECORD_PASSED, 5'd0, 10'd32, index[0], record_sequence[0]);
        add_beats(index[0], RECORD_PASSED, record_sequence[0], 1'b1, HEADER_PASSED, 5'd0, 10'd32,
                  EOP_MISSING, 1'b0);
        add_end(1'b1, 3'b100);
        ingest_drain("eop errors", 4000);
    endtask

    task automatic test_ingest_random(input int length, input int sectors, input int hold,
                                      input int gap);
        int slot_used [32];
        $display("-- ingest: random traffic, L=%0d, hold %0d%%, gaps %0d%%", length, hold, gap);
        ingest_reset();
        ing_length     = 12'(length);
        hold_percent   = hold;
        ss_gap_percent = gap;
        si_gap_percent = gap;
        new_track();
        foreach (slot_used[s])
            slot_used[s] = 0;
        for (int i = 0; i < sectors; i++) begin
            int slot;
            slot = $urandom_range(0, 31);
            if (!slot_used[slot] && $urandom_range(0, 2) == 0) begin
                slot_used[slot] = 1;
                add_sector(RECORD_FAILED, 5'(slot), 10'(i), HEADER_FAILED);
            end else begin
                add_sector(RECORD_PASSED, 5'(slot), 10'(i), HEADER_PASSED);
            end
        end
        add_end(1'b0, 3'b000);
        for (int i = 0; i < sectors / 4; i++) begin
            int slot;
            slot = $urandom_range(0, 31);
            if (slot_used[slot]) begin
                slot_used[slot] = 0;
                add_sector(RECORD_PASSED, 5'(slot), 10'(500 + i), HEADER_RECOVERED);
            end else begin
                add_sector(RECORD_PASSED, 5'(slot), 10'(500 + i), HEADER_PASSED);
            end
        end
        add_end(1'b1, 3'b000);
        ingest_drain($sformatf("random L=%0d", length), 400000);
        hold_percent   = 0;
        ss_gap_percent = 0;
        si_gap_percent = 0;
    endtask

    task automatic test_ingest_rate(input int length, input int sectors);
        int cycles;
        int beats;
        $display("-- ingest: full rate at L=%0d", length);
        ingest_reset();
        ing_length = 12'(length);
        new_track();
        for (int i = 0; i < sectors; i++)
            add_sector(RECORD_PASSED, 5'd0, 10'(i), HEADER_PASSED);
        add_end(1'b1, 3'b000);
        beats          = sectors * ((length + 3) / 4);
        cycles         = 0;
        first_transfer = -1;
        beats_accepted = 0;
        transfer_gaps  = 0;
        gap_at_beat    = -1;
        mark_index     = (length + 3) / 4;
        mark_transfer  = -1;
        while (beats_accepted < beats && cycles < 10 * beats + 100) begin
            @(posedge clk);
            cycles++;
        end
        #1;
        // Only the track's first beats may wait, for the first header
        check(last_transfer - mark_transfer + 1 == beats - mark_index,
              $sformatf("L=%0d: %0d beats after the first sector took %0d cycles", length,
                        beats - mark_index, last_transfer - mark_transfer + 1));
        check(last_transfer - first_transfer + 1 <= beats + 2,
              $sformatf("L=%0d: track start waited %0d cycles", length,
                        last_transfer - first_transfer + 1 - beats));
        ingest_drain($sformatf("rate L=%0d", length), 20000);
    endtask

    task automatic test_ingest_gates();
        $display("-- ingest: configuration gate and reset in traffic");
        ingest_reset();
        ing_length     = 12'd8;
        ing_load_block = 1'b1;
        repeat (20) @(posedge clk);
        check(!ing_ss_ready && !ing_si_ready, "ready while a load is blocking");
        ing_load_block = 1'b0;
        repeat (3) @(posedge clk);
        check(ing_ss_ready, "status port closed after the load");
        check(!ing_si_ready, "sector-in open while idle");

        // Reset in mid-traffic
        new_track();
        for (int i = 0; i < 12; i++)
            add_sector(RECORD_PASSED, 5'd0, 10'(i), HEADER_PASSED);
        add_end(1'b1, 3'b000);
        wait (beats_accepted > 5);
        repeat (3) @(posedge clk);
        #1;
        ingest_on = 1'b0;
        ing_rst_n = 1'b0;
        @(posedge clk);
        #1;
        check(!ing_ss_ready && !ing_si_ready && ig_valid == 4'h0, "ready or symbols in reset");
        ingest_reset();
        @(posedge clk);
        #1;
        check(!ing_si_ready, "sector-in open right after reset");
        new_track();
        add_sector(RECORD_FAILED, 5'd1, 10'd1, HEADER_FAILED);
        add_end(1'b1, 3'b000);
        ingest_drain("after reset", 4000);
    endtask

    // ========================================================================
    // Correction-out and retry hints
    // ========================================================================

    reg         cor_rst_n   = 1'b0;
    reg         cx_valid    = 1'b0;
    reg         cx_last     = 1'b0;
    reg  [31:0] cx_data     = 32'd0;
    reg         co_ready    = 1'b0;
    wire [1:0]  cx_credit;
    wire        co_valid;
    wire [63:0] co_data;

    bracken_correction_out u_correction_out (
        .clk       (clk),
        .rst_n     (cor_rst_n),
        .cx_valid  (cx_valid),
        .cx_last   (cx_last),
        .cx_data   (cx_data),
        .cx_credit (cx_credit),
        .co_valid  (co_valid),
        .co_ready  (co_ready),
        .co_data   (co_data)
    );

    reg         hint_valid  = 1'b0;
    reg  [16:0] hint_data   = 17'd0;
    reg         rh_ready    = 1'b0;
    wire        rh_credit;
    wire        rh_valid;
    wire [16:0] rh_data;

    bracken_hints_out u_hints_out (
        .clk        (clk),
        .rst_n      (cor_rst_n),
        .hint_valid (hint_valid),
        .hint_data  (hint_data),
        .rh_credit  (rh_credit),
        .rh_valid   (rh_valid),
        .rh_ready   (rh_ready),
        .rh_data    (rh_data)
    );

    bit        output_on        = 1'b0;
    int        correction_credits = 8;
    int        hint_credits     = 4;
    int        corrections_left = 0;
    int        hints_left       = 0;
    int        ready_percent    = 50;
    int        hint_ready_percent = 50;
    bit        ready_stop       = 1'b0;
    bit [32:0] sent_corrections [$];     // {last, correction}
    bit [16:0] sent_hints       [$];
    int        interleave_left  = 0;
    int        interleave_index = 0;
    int        beats_out        = 0;
    int        pairs_out        = 0;
    reg        last_co_valid    = 1'b0;
    reg        last_co_ready    = 1'b0;
    reg [63:0] last_co_data     = 64'd0;
    reg        last_rh_valid    = 1'b0;
    reg        last_rh_ready    = 1'b0;
    reg [16:0] last_rh_data     = 17'd0;

    // Decoder side: spends a credit per correction, gets them back by cx_credit
    always @(posedge clk) begin
        if (!output_on) begin
            cx_valid   <= 1'b0;
            hint_valid <= 1'b0;
        end else begin
            correction_credits = correction_credits + int'(cx_credit);
            hint_credits       = hint_credits + int'(rh_credit);
            if (correction_credits > 8)
                fail("more than eight correction credits");
            if (hint_credits > 4)
                fail("more than four hint credits");

            cx_valid <= 1'b0;
            // An interleave once begun is always finished
            if ((corrections_left > 0 || interleave_left > 0) && correction_credits > 0
                && $urandom_range(0, 3) != 0) begin
                bit [31:0] correction;
                if (interleave_left == 0) begin
                    interleave_left = $urandom_range(1, 7);
                    interleave_index++;
                end
                correction = {10'($urandom), 12'(interleave_index), 10'($urandom_range(1, 1023))};
                cx_valid <= 1'b1;
                cx_last  <= (interleave_left == 1);
                cx_data  <= correction;
                sent_corrections.push_back({interleave_left == 1, correction});
                interleave_left--;
                corrections_left--;
                correction_credits--;
            end

            hint_valid <= 1'b0;
            if (hints_left > 0 && hint_credits > 0 && $urandom_range(0, 2) != 0) begin
                bit [16:0] hint;
                hint = 17'($urandom);
                hint_valid <= 1'b1;
                hint_data  <= hint;
                sent_hints.push_back(hint);
                hints_left--;
                hint_credits--;
            end
        end
    end

    // Receiver side
    always @(posedge clk) begin
        if (!output_on) begin
            co_ready <= 1'b0;
            rh_ready <= 1'b0;
        end else begin
            // A beat offered and not taken must stay as it was
            if (last_co_valid && !last_co_ready)
                check(co_valid && co_data == last_co_data, "correction beat changed before transfer");
            if (last_rh_valid && !last_rh_ready)
                check(rh_valid && rh_data == last_rh_data, "hints record changed before transfer");

            if (co_valid && co_ready) begin
                bit [32:0] first;
                bit [32:0] second;
                beats_out++;
                if (sent_corrections.size() == 0) begin
                    fail("correction beat with nothing sent");
                end else begin
                    first = sent_corrections.pop_front();
                    check(co_data[31:0] == first[31:0],
                          $sformatf("first correction %08h, expected %08h", co_data[31:0], first[31:0]));
                    if (first[32]) begin
                        check(co_data[63:32] == 32'd0, "upper half not zero after a last correction");
                    end else if (sent_corrections.size() == 0) begin
                        fail("pair without a second correction");
                    end else begin
                        second = sent_corrections.pop_front();
                        pairs_out++;
                        check(co_data[63:32] == second[31:0], "second correction");
                        check(co_data[53:42] == co_data[21:10], "pair of two interleaves");
                        check(co_data[41:32] != 10'd0, "zero value in a used upper half");
                    end
                end
            end

            if (rh_valid && rh_ready) begin
                if (sent_hints.size() == 0)
                    fail("hints record with nothing sent");
                else
                    check(rh_data == sent_hints.pop_front(), "hints record order");
            end

            co_ready <= !ready_stop && ($urandom_range(0, 99) < ready_percent);
            rh_ready <= !ready_stop && ($urandom_range(0, 99) < hint_ready_percent);
        end
        last_co_valid <= co_valid;
        last_co_ready <= co_ready;
        last_co_data  <= co_data;
        last_rh_valid <= rh_valid;
        last_rh_ready <= rh_ready;
        last_rh_data  <= rh_data;
    end

    task automatic test_outputs();
        int waited;
        $display("-- correction-out and hints");
        cor_rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        cor_rst_n          = 1'b1;
        correction_credits = 8;
        hint_credits       = 4;
        output_on          = 1'b1;

        for (int phase = 0; phase < 4; phase++) begin
            ready_percent      = (phase == 0) ? 100 : (phase == 1) ? 50 : (phase == 2) ? 10 : 90;
            hint_ready_percent = 100 - ready_percent / 2;
            corrections_left   = 600;
            hints_left         = 100;
            waited             = 0;
            while ((corrections_left > 0 || interleave_left > 0 || hints_left > 0
                    || sent_corrections.size() > 0
                    || sent_hints.size() > 0) && waited < 100000) begin
                @(posedge clk);
                waited++;
                // Long stall of co_ready across the stream
                if (phase == 3 && waited == 500) begin
                    ready_stop = 1'b1;
                    repeat (3000) @(posedge clk);
                    check(correction_credits == 0, "credits left while correction-out is stalled");
                    check(u_correction_out.count <= 4'd8, "correction queue beyond eight");
                    ready_stop = 1'b0;
                end
            end
            repeat (10) @(posedge clk);
            check(waited < 100000, "correction stream did not drain");
            check(correction_credits == 8, $sformatf("credits after drain %0d", correction_credits));
            check(hint_credits == 4, "hint credits after drain");
        end

        // Reset with work in flight empties everything
        corrections_left = 20;
        ready_stop       = 1'b1;
        repeat (40) @(posedge clk);
        #1;
        output_on = 1'b0;
        cor_rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        check(!co_valid && !rh_valid, "valid during reset");
        cor_rst_n = 1'b1;
        sent_corrections.delete();
        sent_hints.delete();
        ready_stop = 1'b0;
        $display("   %0d beats, %0d pairs", beats_out, pairs_out);
    endtask

    // ========================================================================
    // Arbiter
    // ========================================================================

    reg          arb_rst_n     = 1'b0;
    reg          rq_valid      = 1'b0;
    reg          rq_kind       = 1'b0;
    reg  [11:0]  rq_interleave = 12'd0;
    reg  [2:0]   rq_list       = 3'd0;
    wire [3:0]   slice_rq_valid;
    wire [3:0]   slice_rq_kind;
    wire [39:0]  slice_rq_index;
    wire [11:0]  slice_rq_list;
    reg  [3:0]   sd_valid      = 4'h0;
    reg  [7:0]   sd_kind       = 8'd0;
    reg  [39:0]  sd_index      = 40'd0;
    reg  [11:0]  sd_list       = 12'd0;
    reg  [19:0]  sd_count      = 20'd0;
    reg  [127:0] sd_erasures   = 128'd0;
    reg  [639:0] sd_t          = 640'd0;
    reg  [639:0] sd_gamma      = 640'd0;
    wire [3:0]   sd_ack;
    wire         dd_valid;
    wire [1:0]   dd_kind;
    wire [11:0]  dd_interleave;
    wire [2:0]   dd_list;
    wire [4:0]   dd_count;
    wire [31:0]  dd_erasures;
    wire [159:0] dd_t;
    wire [159:0] dd_gamma;

    bracken_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (arb_rst_n),
        .rq_valid       (rq_valid),
        .rq_kind        (rq_kind),
        .rq_interleave  (rq_interleave),
        .rq_list        (rq_list),
        .slice_rq_valid (slice_rq_valid),
        .slice_rq_kind  (slice_rq_kind),
        .slice_rq_index (slice_rq_index),
        .slice_rq_list  (slice_rq_list),
        .sd_valid       (sd_valid),
        .sd_kind        (sd_kind),
        .sd_index       (sd_index),
        .sd_list        (sd_list),
        .sd_count       (sd_count),
        .sd_erasures    (sd_erasures),
        .sd_t           (sd_t),
        .sd_gamma       (sd_gamma),
        .sd_ack         (sd_ack),
        .dd_valid       (dd_valid),
        .dd_kind        (dd_kind),
        .dd_interleave  (dd_interleave),
        .dd_list        (dd_list),
        .dd_count       (dd_count),
        .dd_erasures    (dd_erasures),
        .dd_t           (dd_t),
        .dd_gamma       (dd_gamma)
    );

    bit        arbiter_on       = 1'b0;
    int        requests_left    = 0;
    int        slow_slices      = 0;
    bit        drop_same_edge   = 1'b0;
    bit        outstanding [4];
    int        response_delay [4];
    bit        ack_sampled [4];
    reg  [9:0] request_index [4];
    reg  [2:0] request_list [4];
    bit        request_kind [4];
    reg [379:0] response_word [4];
    int        valid_since [4];
    int        max_wait         = 0;
    int        responses_out    = 0;
    reg [11:0] next_interleave  = 12'd0;
    bit        request_pending [4];

    function automatic [379:0] response_of(input int slice, input [9:0] index, input [2:0] list,
                                           input bit kind);
        reg [379:0] word;
        for (int i = 0; i < 12; i++)
            word[32*i +: 32] = $urandom;
        word[379:378] = kind ? 2'd2 : 2'($urandom_range(0, 1));
        word[377:368] = index;
        word[367:365] = list;
        return word;
    endfunction

    // Decoder side: one outstanding request per slice, one request a cycle
    always @(posedge clk) begin
        if (!arbiter_on || !arb_rst_n) begin
            rq_valid <= 1'b0;
            for (int k = 0; k < 4; k++)
                request_pending[k] = 1'b0;
        end else begin
            rq_valid <= 1'b0;
            if (dd_valid) begin
                int slice;
                slice = int'(dd_interleave[1:0]);
                responses_out++;
                check(request_pending[slice], "response from a slice without a request");
                check({dd_kind, dd_interleave[11:2], dd_list} == response_word[slice][379:365],
                      $sformatf("response header from slice %0d", slice));
                check({dd_count, dd_erasures, dd_t, dd_gamma} == response_word[slice][364:8],
                      $sformatf("response fields from slice %0d", slice));
                request_pending[slice] = 1'b0;
            end
            if (requests_left > 0 && $urandom_range(0, 1)) begin
                int slice;
                slice = int'(next_interleave[1:0]);
                if (!request_pending[slice]) begin
                    rq_valid      <= 1'b1;
                    rq_kind       <= 1'($urandom_range(0, 1));
                    rq_interleave <= next_interleave;
                    rq_list       <= 3'($urandom);
                    request_pending[slice] = 1'b1;
                    requests_left--;
                end
                next_interleave = next_interleave + 12'(1 + $urandom_range(0, 2));
                if (next_interleave >= 12'd3277)
                    next_interleave = 12'd0;
            end
        end
    end

    // Slice side: answers after a delay and holds the response until it has
    // sampled its acknowledge.
    for (genvar k = 0; k < 4; k++) begin : g_responder
        always @(posedge clk) begin
            if (!arbiter_on || !arb_rst_n) begin
                sd_valid[k]       <= 1'b0;
                outstanding[k]     = 1'b0;
                response_delay[k]  = 0;
                ack_sampled[k]     = 1'b0;
            end else begin
                if (sd_ack[k] && !sd_valid[k])
                    fail($sformatf("acknowledge to slice %0d without a response", k));

                if (ack_sampled[k] || (drop_same_edge && sd_ack[k])) begin
                    sd_valid[k] <= 1'b0;
                    outstanding[k] = 1'b0;
                    if (valid_since[k] > max_wait)
                        max_wait = valid_since[k];
                end
                ack_sampled[k] = sd_ack[k] && !drop_same_edge;

                if (slice_rq_valid[k]) begin
                    check(!outstanding[k], $sformatf("second request at slice %0d", k));
                    outstanding[k]    = 1'b1;
                    request_index[k]  = slice_rq_index[10*k +: 10];
                    request_list[k]   = slice_rq_list[3*k +: 3];
                    request_kind[k]   = slice_rq_kind[k];
                    response_delay[k] = (k < slow_slices) ? $urandom_range(20, 60)
                                                          : $urandom_range(1, 4);
                end

                if (response_delay[k] > 0) begin
                    response_delay[k]--;
                    if (response_delay[k] == 0) begin
                        reg [379:0] word;
                        word = response_of(k, request_index[k], request_list[k], request_kind[k]);
                        response_word[k] = word;
                        sd_valid[k]            <= 1'b1;
                        sd_kind[2*k +: 2]      <= word[379:378];
                        sd_index[10*k +: 10]   <= word[377:368];
                        sd_list[3*k +: 3]      <= word[367:365];
                        sd_count[5*k +: 5]     <= word[364:360];
                        sd_erasures[32*k +: 32] <= word[359:328];
                        sd_t[160*k +: 160]     <= word[327:168];
                        sd_gamma[160*k +: 160] <= word[167:8];
                        valid_since[k]          = 0;
                    end
                end
                if (sd_valid[k])
                    valid_since[k]++;
            end
        end
    end

    // Reference for the grant: sampled valids outside the acknowledge
    // window, taken round-robin from the slice after the last granted one.
    reg [3:0] model_sampled   = 4'h0;
    reg [3:0] model_ack_one   = 4'h0;
    reg [3:0] model_ack_two   = 4'h0;
    reg [1:0] model_after     = 2'd0;
    int       contested_grants = 0;

    always @(posedge clk) begin
        reg [3:0] eligible;
        reg [3:0] want;
        reg [3:0] valid_now;
        reg [3:0] ack_now;
        int       chosen;
        valid_now = sd_valid;
        ack_now   = sd_ack;
        if (!arbiter_on || !arb_rst_n) begin
            model_sampled <= 4'h0;
            model_ack_one <= 4'h0;
            model_ack_two <= 4'h0;
            model_after   <= 2'd0;
        end else begin
            eligible = model_sampled & ~(ack_now | model_ack_one | model_ack_two);
            chosen   = -1;
            for (int i = 0; i < 4; i++)
                if (chosen < 0 && eligible[(int'(model_after) + i) % 4])
                    chosen = (int'(model_after) + i) % 4;
            want = (chosen < 0) ? 4'h0 : (4'h1 << chosen);
            if ($countones(eligible) > 1)
                contested_grants++;
            #1;
            check(sd_ack == want, $sformatf("grant %04b, round-robin expects %04b", sd_ack, want));
            if (chosen >= 0)
                model_after <= 2'(chosen + 1);
            model_sampled <= valid_now;
            model_ack_one <= ack_now;
            model_ack_two <= model_ack_one;
        end
    end

    // The request reaches exactly the addressed slice one cycle later
    reg        last_rq_valid;
    reg [11:0] last_rq_interleave;

    always @(posedge clk) begin
        if (arbiter_on && arb_rst_n && last_rq_valid) begin
            check(slice_rq_valid == (4'h1 << last_rq_interleave[1:0]), "request routed to the wrong slice");
            check(slice_rq_index[10*last_rq_interleave[1:0] +: 10] == last_rq_interleave[11:2],
                  "request index");
        end else if (arbiter_on && arb_rst_n) begin
            check(slice_rq_valid == 4'h0, "request without a decoder request");
        end
        last_rq_valid      <= rq_valid;
        last_rq_interleave <= rq_interleave;
    end

    task automatic test_arbiter();
        int waited;
        $display("-- arbiter");
        for (int variant = 0; variant < 3; variant++) begin
            arb_rst_n = 1'b0;
            repeat (4) @(posedge clk);
            #1;
            arb_rst_n      = 1'b1;
            arbiter_on     = 1'b1;
            drop_same_edge = (variant == 1);
            slow_slices    = (variant == 2) ? 4 : 0;
            requests_left  = 3000;
            waited         = 0;
            while ((requests_left > 0 || sd_valid != 4'h0 || outstanding[0] || outstanding[1]
                    || outstanding[2] || outstanding[3]) && waited < 200000) begin
                @(posedge clk);
                waited++;
            end
            repeat (10) @(posedge clk);
            check(waited < 200000, "arbiter stream did not drain");
            check(!request_pending[0] && !request_pending[1] && !request_pending[2]
                  && !request_pending[3], "responses lost");
            arbiter_on = 1'b0;
            @(posedge clk);
        end
        $display("   %0d responses, %0d grants among several slices, longest wait %0d cycles",
                 responses_out, contested_grants, max_wait);
        check(max_wait <= 8, "response waited too long for its acknowledge");
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        if ($value$plusargs("test=%s", test_select))
            $display("test %s", test_select);

        repeat (4) @(posedge clk);

        if (selected("ring"))
            test_ring();
        if (selected("config"))
            test_config();
        if (selected("ingest")) begin
            test_ingest_basic();
            test_ingest_overflow();
            test_ingest_resync();
            test_ingest_gates();
            test_ingest_rate(256, 6);
            test_ingest_rate(3277, 2);
            test_ingest_rate(12, 20);
            test_ingest_rate(5, 20);
            test_ingest_random(4, 60, 0, 30);
            test_ingest_random(5, 60, 10, 20);
            test_ingest_random(12, 40, 20, 10);
            test_ingest_random(64, 20, 15, 0);
            ingest_on = 1'b0;
            $display("   %0d symbols checked, at most %0d items taken under a hold",
                     symbols_seen, max_hold_items);
        end
        if (selected("outputs"))
            test_outputs();
        if (selected("arbiter"))
            test_arbiter();

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
