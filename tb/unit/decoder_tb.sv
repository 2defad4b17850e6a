// ---------------------------------------------------------------------------
// decoder_tb.sv  Decoder partition bench with modelled slices and outputs
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

`include "bracken_defines.vh"

module decoder_tb;

    parameter EVAL_LANES = `BRACKEN_EVAL_LANES;

    localparam MAX_SCRIPT      = 2048;
    localparam MAX_RESPONSES   = 16384;
    localparam MAX_CORRECTIONS = 16384;
    localparam MAX_RECORDS     = 2048;
    localparam WATCHDOG        = 3000000;
    localparam PASS_TIMEOUT    = 400000;
    localparam RESET_CYCLES    = 8;
    localparam RATE_TARGET     = 17 * 32 / EVAL_LANES;
    localparam ZERO_LIMIT      = 16.0;

    localparam OP_TRACK  = 1;
    localparam OP_HEADER = 2;
    localparam OP_FLAGS  = 3;
    localparam OP_PASS   = 4;
    localparam OP_MODE   = 5;
    localparam OP_RESET  = 6;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [39:0]  script      [0:MAX_SCRIPT];
    reg [383:0] responses   [0:MAX_RESPONSES];
    reg [43:0]  corrections [0:MAX_CORRECTIONS];
    reg [31:0]  records     [0:MAX_RECORDS];

    int response_at [longint];
    int correction_first [longint];
    int final_list [longint];
    int pass_corrections [int];

    function automatic longint response_key(int number, int j, int k);
        return (longint'(number) << 20) | (longint'(j) << 4) | longint'(k);
    endfunction

    function automatic longint interleave_key(int number, int j);
        return (longint'(number) << 16) | longint'(j);
    endfunction

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          clk;
    reg          rst_n;
    reg  [11:0]  cf_sector_len;
    reg  [2:0]   cf_retry_max;
    reg          dd_track_start;
    reg          dd_hdr_valid;
    reg  [2:0]   dd_hdr_kind;
    reg  [4:0]   dd_hdr_slot;
    reg  [9:0]   dd_hdr_position;
    reg  [2:0]   dd_flags;
    reg          dd_pass_start;
    reg          dd_valid;
    reg  [1:0]   dd_kind;
    reg  [11:0]  dd_interleave;
    reg  [2:0]   dd_list;
    reg  [4:0]   dd_count;
    reg  [31:0]  dd_erasures;
    reg  [159:0] dd_t;
    reg  [159:0] dd_gamma;
    wire         rq_valid;
    wire         rq_kind;
    wire [11:0]  rq_interleave;
    wire [2:0]   rq_list;
    wire         cx_valid;
    wire         cx_last;
    wire [31:0]  cx_data;
    reg  [1:0]   cx_credit;
    wire         rh_valid;
    wire [16:0]  rh_data;
    reg          rh_credit;
    wire         st_pass_end;
    wire         st_track_done;
    wire [`BRACKEN_DEC_CHAINS-1:0] scan_out;

    bracken_decoder #(
        .EVAL_LANES (EVAL_LANES)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         ({`BRACKEN_DEC_CHAINS{1'b0}}),
        .scan_out        (scan_out),
        .cf_sector_len   (cf_sector_len),
        .cf_retry_max    (cf_retry_max),
        .dd_track_start  (dd_track_start),
        .dd_hdr_valid    (dd_hdr_valid),
        .dd_hdr_kind     (dd_hdr_kind),
        .dd_hdr_slot     (dd_hdr_slot),
        .dd_hdr_position (dd_hdr_position),
        .dd_flags        (dd_flags),
        .dd_pass_start   (dd_pass_start),
        .dd_valid        (dd_valid),
        .dd_kind         (dd_kind),
        .dd_interleave   (dd_interleave),
        .dd_list         (dd_list),
        .dd_count        (dd_count),
        .dd_erasures     (dd_erasures),
        .dd_t            (dd_t),
        .dd_gamma        (dd_gamma),
        .rq_valid        (rq_valid),
        .rq_kind         (rq_kind),
        .rq_interleave   (rq_interleave),
        .rq_list         (rq_list),
        .cx_valid        (cx_valid),
        .cx_last         (cx_last),
        .cx_data         (cx_data),
        .cx_credit       (cx_credit),
        .rh_valid        (rh_valid),
        .rh_data         (rh_data),
        .rh_credit       (rh_credit),
        .st_pass_end     (st_pass_end),
        .st_track_done   (st_track_done)
    );

    initial clk = 1'b0;
    always #0.5 clk = !clk;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    longint cycle;

    // Pass under test
    bit     pass_active;
    bit     pass_finished;
    bit     pass_aborted;
    int     pass_number;
    int     sector_len;
    bit     rate_pass;
    longint pass_started;

    // Per interleave of the pass
    int     next_new;
    int     last_list   [0:4095];
    bit     last_accept [0:4095];
    bit     served      [0:4095];
    bit     cleared     [0:4095];
    bit     corrected   [0:4095];

    // Slices
    bit     slice_busy       [0:3];
    bit     slice_clear      [0:3];
    int     slice_interleave [0:3];
    int     slice_list       [0:3];
    longint slice_due        [0:3];
    int     arbiter_next;

    // Correction-out
    bit     stall_mode;
    bit     co_ready;
    longint co_until;
    int     co_queue;
    int     co_max;
    longint sent_total;
    longint returned_total;
    bit [1:0] credit_pipe    [0:1];
    int     current_interleave;
    int     current_index;
    int     received;

    // Hints
    bit     slow_hints;
    int     hints_outstanding;
    longint hint_due [$];
    int     record_next;
    bit     pass_end_seen;

    // Figures
    longint first_times [$];
    longint first_response;
    longint first_correction;

    task automatic fail(input string message);
        $display("BENCH FAIL: %s (cycle %0d, pass %0d)", message, cycle, pass_number);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Slices and arbiter
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG) begin
            fail("watchdog");
        end
    end

    always @(posedge clk) begin
        int     s;
        int     j;
        int     k;
        longint key;
        bit     picked;
        reg [383:0] entry;

        dd_valid <= 1'b0;

        if (!rst_n) begin
            for (s = 0; s < 4; s++) begin
                slice_busy[s] = 1'b0;
            end
        end else begin

            // Requests
            if (rq_valid) begin
                s = rq_interleave[1:0];
                j = rq_interleave;
                k = rq_list;
                if (!pass_active) fail("request outside a pass");
                if (slice_busy[s]) fail($sformatf("request to slice %0d with one outstanding", s));
                if (j >= sector_len) fail($sformatf("request for interleave %0d beyond L", j));
                slice_busy[s]       = 1'b1;
                slice_clear[s]      = rq_kind;
                slice_interleave[s] = j;
                slice_list[s]       = k;
                slice_due[s]        = cycle + $urandom_range(20, 60);
                if (rq_kind) begin
                    if (!served[j] || !last_accept[j]) fail($sformatf("clear of interleave %0d not accepted", j));
                    if (cleared[j]) fail($sformatf("second clear of interleave %0d", j));
                    cleared[j] = 1'b1;
                end else begin
                    key = response_key(pass_number, j, k);
                    if (!response_at.exists(key)) fail($sformatf("no response for interleave %0d list %0d", j, k));
                    if (k == 0) begin
                        if (j != next_new) fail($sformatf("interleave %0d requested, %0d expected", j, next_new));
                        next_new++;
                    end else if (!served[j] || (last_list[j] != k - 1) || last_accept[j]) begin
                        fail($sformatf("list %0d of interleave %0d out of order", k, j));
                    end
                end
            end

            // One response per cycle, rotating over the slices that are due
            picked = 1'b0;
            for (int n = 0; n < 4; n++) begin
                s = (arbiter_next + n) % 4;
                if (!picked && slice_busy[s] && (slice_due[s] <= cycle)) begin
                    picked        = 1'b1;
                    slice_busy[s] = 1'b0;
                    arbiter_next  = (s + 1) % 4;
                    j             = slice_interleave[s];
                    dd_valid      <= 1'b1;
                    dd_interleave <= j[11:0];
                    dd_list       <= slice_list[s][2:0];
                    if (first_response < 0) first_response = cycle;
                    if (slice_clear[s]) begin
                        dd_kind     <= 2'd2;
                        dd_count    <= $urandom;
                        dd_erasures <= $urandom;
                        dd_t        <= {5{$urandom}};
                        dd_gamma    <= {5{$urandom}};
                    end else begin
                        entry             = responses[response_at[response_key(pass_number, j, slice_list[s])]];
                        served[j]         = 1'b1;
                        last_list[j]      = slice_list[s];
                        last_accept[j]    = entry[359];
                        dd_kind           <= entry[358:357];
                        if (entry[358:357] == 2'd1) begin
                            dd_count    <= $urandom;
                            dd_erasures <= $urandom;
                            dd_t        <= {5{$urandom}};
                            dd_gamma    <= {5{$urandom}};
                        end else begin
                            dd_count    <= entry[356:352];
                            dd_erasures <= entry[351:320];
                            dd_t        <= entry[319:160];
                            dd_gamma    <= entry[159:0];
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Correction-out
    // ------------------------------------------------------------------------

    // Two corrections leave per cycle while ready, and their credits return
    // two cycles later
    function automatic bit [1:0] leaving(int queue);
        return (queue >= 2) ? 2'd2 : queue[1:0];
    endfunction

    always @(posedge clk) begin
        longint key;
        bit [43:0] expected;
        int j;
        bit [1:0] leave;

        if (!rst_n) begin
            co_queue           = 0;
            credit_pipe[0]     = 2'd0;
            credit_pipe[1]     = 2'd0;
            cx_credit          <= 2'd0;
            current_interleave = -1;
            sent_total         = 0;
            returned_total     = 0;
        end else begin

            // Ready pattern: long stalls in stall mode, rare single drops otherwise
            if (stall_mode) begin
                if (cycle >= co_until) begin
                    co_ready = !co_ready;
                    co_until = cycle + (co_ready ? $urandom_range(50, 400) : $urandom_range(500, 3000));
                end
            end else begin
                co_ready = !rate_pass ? ($urandom_range(0, 19) != 0) : 1'b1;
            end

            leave = co_ready ? leaving(co_queue) : 2'd0;
            co_queue -= leave;
            cx_credit      <= credit_pipe[1];
            returned_total += credit_pipe[1];
            credit_pipe[1] = credit_pipe[0];
            credit_pipe[0] = leave;

            if (cx_valid) begin
                co_queue++;
                sent_total++;
                if (co_queue > co_max) co_max = co_queue;
                if (co_queue > 8) fail("more than 8 corrections held by correction-out");
                if (!pass_active) fail("correction outside a pass");
                if (pass_end_seen) fail("correction after the first pass-end record");
                if (first_correction < 0) first_correction = cycle;
                j = cx_data[21:10];
                if (current_interleave < 0) begin
                    key = interleave_key(pass_number, j);
                    if (!correction_first.exists(key)) fail($sformatf("unexpected correction %08x", cx_data));
                    if (corrected[j]) fail($sformatf("interleave %0d corrected twice", j));
                    current_interleave = j;
                    current_index      = 0;
                    if (rate_pass) first_times.push_back(cycle);
                end else if (j != current_interleave) begin
                    fail($sformatf("interleave %0d broken by a correction of %0d", current_interleave, j));
                end
                key      = interleave_key(pass_number, current_interleave);
                expected = corrections[correction_first[key] + current_index];
                if (cx_data != expected[31:0]) fail($sformatf("correction %08x, expected %08x", cx_data, expected[31:0]));
                if (cx_last != expected[32]) fail($sformatf("cx_last %0d on correction %08x", cx_last, cx_data));
                received++;
                current_index++;
                if (cx_last) begin
                    corrected[current_interleave] = 1'b1;
                    current_interleave            = -1;
                end

                // Hold correction-out across the pass end after its last correction
                if (stall_mode && (received == pass_corrections[pass_number])) begin
                    co_ready = 1'b0;
                    co_until = cycle + 2000;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Retry hints
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        bit [31:0] expected;

        rh_credit <= 1'b0;
        if (!rst_n) begin
            hints_outstanding = 0;
            hint_due.delete();
        end else begin
            if ((hint_due.size() > 0) && (hint_due[0] <= cycle)) begin
                void'(hint_due.pop_front());
                rh_credit <= 1'b1;
                hints_outstanding--;
            end

            if (rh_valid) begin
                hints_outstanding++;
                if (hints_outstanding > 4) fail("more than 4 hints records held");
                if (!pass_active) fail("hints record outside a pass");
                if (!pass_end_seen) begin
                    if ((co_queue != 0) || (sent_total != returned_total) || (current_interleave >= 0)) begin
                        fail("first pass-end record before every correction left");
                    end
                    if (received != pass_corrections[pass_number]) fail("pass-end record with corrections missing");
                end
                pass_end_seen = 1'b1;
                while ((record_next < records[0]) && (records[record_next + 1][31:24] < pass_number)) begin
                    record_next++;
                end
                expected = records[record_next + 1];
                if ((record_next >= records[0]) || (expected[31:24] != pass_number)) begin
                    fail($sformatf("unexpected record %05x", rh_data));
                end
                if (rh_data != expected[16:0]) fail($sformatf("record %05x, expected %05x", rh_data, expected[16:0]));
                record_next++;
                if (st_pass_end != (rh_data[16:15] != 2'd0)) fail("st_pass_end not with the last record");
                if (st_track_done != (rh_data[16:15] == 2'd2)) fail("st_track_done mismatch");
                if (st_pass_end) pass_finished = 1'b1;
                hint_due.push_back(cycle + (slow_hints ? $urandom_range(100, 400) : $urandom_range(1, 10)));
            end else if (st_pass_end) begin
                fail("st_pass_end without a record");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Quiet outputs in reset
    // ------------------------------------------------------------------------

    int reset_age;

    always @(posedge clk) begin
        if (rst_n) begin
            reset_age <= 0;
        end else begin
            reset_age <= reset_age + 1;
            if ((reset_age >= 1) && (rq_valid || cx_valid || rh_valid || st_pass_end)) begin
                fail("output pulse while rst_n is low");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------

    task automatic pulse_reset();
        rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
    endtask

    task automatic run_pass(input bit [35:0] argument, input int reset_after);
        longint span;
        int     a;
        int     b;
        real    per;

        pass_number   = argument[7:0];
        rate_pass     = argument[8];
        pass_finished = 1'b0;
        pass_aborted  = 1'b0;
        pass_end_seen = 1'b0;
        next_new      = 0;
        received      = 0;
        first_times.delete();
        for (int j = 0; j < 4096; j++) begin
            served[j]      = 1'b0;
            cleared[j]     = 1'b0;
            corrected[j]   = 1'b0;
            last_accept[j] = 1'b0;
            last_list[j]   = -1;
        end
        first_response   = -1;
        first_correction = -1;
        pass_active      = 1'b1;
        pass_started     = cycle;

        dd_pass_start <= 1'b1;
        @(posedge clk);
        dd_pass_start <= 1'b0;

        while (!pass_finished) begin
            @(posedge clk);
            if ((reset_after > 0) && (cycle - pass_started == reset_after)) begin
                pulse_reset();
                pass_aborted = 1'b1;
                break;
            end
            if (cycle - pass_started > PASS_TIMEOUT) fail("pass timeout");
        end
        pass_active = 1'b0;

        if (pass_aborted) begin
            $display("pass %0d stopped by rst_n after %0d cycles", pass_number, reset_after);
            return;
        end

        // Completeness of the pass
        repeat (4) @(posedge clk);
        if (next_new != sector_len) fail($sformatf("%0d of %0d interleaves requested", next_new, sector_len));
        if (received != pass_corrections[pass_number]) fail("corrections missing at pass end");
        for (int j = 0; j < sector_len; j++) begin
            if (last_accept[j] && !cleared[j]) fail($sformatf("accepted interleave %0d never cleared", j));
            if (!served[j] || (last_list[j] != final_list[interleave_key(pass_number, j)])) begin
                fail($sformatf("interleave %0d stopped at list %0d", j, last_list[j]));
            end
        end
        for (int s = 0; s < 4; s++) begin
            if (slice_busy[s]) fail("request outstanding at pass end");
        end

        $display("pass %0d: L %0d, %0d corrections, %0d cycles, correction-out peak %0d",
                 pass_number, sector_len, received, cycle - pass_started, co_max);
        if (received > 0) begin
            $display("pass %0d: first correction %0d cycles after the first response",
                     pass_number, first_correction - first_response);
        end

        if (rate_pass) begin
            a    = first_times.size() / 4;
            b    = 3 * first_times.size() / 4;
            span = first_times[b] - first_times[a];
            per  = real'(span) / real'(b - a);
            $display("FIGURE interleave_cycles %0.2f", per);
            if (per > RATE_TARGET + 0.01) fail($sformatf("%0.2f cycles per interleave, limit %0d", per, RATE_TARGET));
        end
        if (argument[9]) begin
            per = real'(cycle - pass_started) / real'(sector_len);
            $display("FIGURE zero_interleave_cycles %0.2f", per);
            if (per > ZERO_LIMIT) fail($sformatf("%0.2f cycles per zero-syndrome interleave", per));
        end
    endtask

    initial begin
        string  folder;
        int     count;
        int     reset_after;
        bit [3:0]  op;
        bit [35:0] argument;

        if (!$value$plusargs("vectors=%s", folder)) folder = "tests/cases/unit_decoder";
        $readmemh({folder, "/script.hex"}, script);
        $readmemh({folder, "/responses.hex"}, responses);
        $readmemh({folder, "/corrections.hex"}, corrections);
        $readmemh({folder, "/records.hex"}, records);

        for (int i = 1; i <= responses[0]; i++) begin
            longint key;
            response_at[response_key(responses[i][382:375], responses[i][374:363], responses[i][362:360])] = i;
            key = interleave_key(responses[i][382:375], responses[i][374:363]);
            if (!final_list.exists(key) || (final_list[key] < responses[i][362:360])) begin
                final_list[key] = responses[i][362:360];
            end
        end
        for (int i = 1; i <= corrections[0]; i++) begin
            longint key;
            key = interleave_key(corrections[i][43:36], corrections[i][21:10]);
            if (!correction_first.exists(key)) correction_first[key] = i;
            if (!pass_corrections.exists(corrections[i][43:36])) pass_corrections[corrections[i][43:36]] = 0;
            pass_corrections[corrections[i][43:36]]++;
        end
        for (int p = 0; p < 256; p++) begin
            if (!pass_corrections.exists(p)) pass_corrections[p] = 0;
        end

        cycle           = 0;
        pass_active     = 1'b0;
        arbiter_next    = 0;
        stall_mode      = 1'b0;
        slow_hints      = 1'b0;
        co_ready        = 1'b1;
        co_until        = 0;
        co_max          = 0;
        record_next     = 0;
        reset_after     = 0;
        rst_n           = 1'b0;
        cf_sector_len   = 12'd16;
        cf_retry_max    = 3'd0;
        dd_track_start  = 1'b0;
        dd_hdr_valid    = 1'b0;
        dd_hdr_kind     = 3'd0;
        dd_hdr_slot     = 5'd0;
        dd_hdr_position = 10'd0;
        dd_flags        = 3'd0;
        dd_pass_start   = 1'b0;
        rh_credit       = 1'b0;
        cx_credit       = 2'd0;
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        for (int i = 1; i <= script[0]; i++) begin
            op       = script[i][39:36];
            argument = script[i][35:0];
            case (op)
                OP_TRACK: begin
                    sector_len    = argument[11:0];
                    cf_sector_len <= argument[11:0];
                    cf_retry_max  <= argument[14:12];
                    @(posedge clk);
                    dd_track_start <= 1'b1;
                    @(posedge clk);
                    dd_track_start <= 1'b0;
                end
                OP_HEADER: begin
                    dd_hdr_valid    <= 1'b1;
                    dd_hdr_kind     <= argument[17:15];
                    dd_hdr_slot     <= argument[14:10];
                    dd_hdr_position <= argument[9:0];
                    @(posedge clk);
                    dd_hdr_valid <= 1'b0;
                    repeat ($urandom_range(0, 2)) @(posedge clk);
                end
                OP_FLAGS: begin
                    dd_flags <= argument[2:0];
                end
                OP_PASS: begin
                    repeat ($urandom_range(3, 20)) @(posedge clk);
                    run_pass(argument, reset_after);
                    reset_after = 0;
                end
                OP_MODE: begin
                    stall_mode = argument[0];
                    slow_hints = argument[1];
                    co_ready   = 1'b1;
                    co_until   = cycle;
                end
                OP_RESET: begin
                    reset_after = argument[15:0];
                end
                default: begin
                    fail($sformatf("script operation %0d", op));
                end
            endcase
        end

        repeat (20) @(posedge clk);
        $display("cycles %0d", cycle);
        $display("BENCH PASS");
        $finish;
    end

endmodule
