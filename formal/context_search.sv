// ---------------------------------------------------------------------------
// context_search.sv  Random search for the sequencer's eighth context
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module context_search;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    // Run settings
    // Rates are out of 1024 and are drawn per run, or per phase in modes 1
    // and 2. Mode 3 accepts only the first verdict and never drains its
    // corrections, which runs the evaluator one job at a time.
    integer seed;
    integer first_seed;
    integer cycle_limit;
    integer mode;
    integer zero_rate;
    integer done_rate;
    integer accept_rate;
    integer drain_rate;
    integer failed_rate;
    integer nonzero_rate;
    integer phase_left;
    integer value;
    integer cycles;
    integer verdicts;

    reg [11:0] sector_len;
    reg        pass_start;

    // Request and response paths
    wire         rq_valid;
    wire         rq_kind;
    wire [11:0]  rq_interleave;
    wire [2:0]   rq_list;
    wire [3:0]   slice_rq_valid;
    wire [3:0]   slice_rq_kind;
    wire [39:0]  slice_rq_index;
    wire [11:0]  slice_rq_list;
    wire [3:0]   sd_valid;
    wire [3:0]   sd_ack;
    wire [7:0]   sd_kind;
    wire [39:0]  sd_index;
    wire [11:0]  sd_list;
    wire [19:0]  sd_count;
    wire [127:0] sd_erasures;
    wire [639:0] sd_t;
    wire [639:0] sd_gamma;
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
        .rst_n          (rst_n),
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

    // Slice request units
    // The zero check and the former's done are driven from random values,
    // and done is forced once a form has lasted 34 cycles, as in the proofs.
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slice
            bracken_slice_request u_request (
                .clk              (clk),
                .rst_n            (rst_n),
                .rq_valid         (slice_rq_valid[s]),
                .rq_kind          (slice_rq_kind[s]),
                .rq_index         (slice_rq_index[10*s +: 10]),
                .rq_list          (slice_rq_list[3*s +: 3]),
                .sd_valid         (sd_valid[s]),
                .sd_kind          (sd_kind[2*s +: 2]),
                .sd_index         (sd_index[10*s +: 10]),
                .sd_list          (sd_list[3*s +: 3]),
                .sd_count         (sd_count[5*s +: 5]),
                .sd_erasures      (sd_erasures[32*s +: 32]),
                .sd_t             (sd_t[160*s +: 160]),
                .sd_gamma         (sd_gamma[160*s +: 160]),
                .sd_ack           (sd_ack[s]),
                .access_read      (),
                .access_clear     (),
                .access_index     (),
                .syndrome_word    (320'd0),
                .reliability_word (128'd0),
                .failed           (32'd0),
                .locators         (320'd0)
            );

            reg [5:0] form_cycles;
            reg       zero;
            reg       former_done;

            always @(posedge clk) begin
                if (u_request.state != 3'd6) begin
                    form_cycles <= 6'd0;
                end else begin
                    form_cycles <= form_cycles + 6'd1;
                end
            end

            always @(negedge clk) begin
                zero        = (($random(seed) & 1023) < zero_rate);
                former_done = (form_cycles >= 6'd33) || (($random(seed) & 1023) < done_rate);
            end

            initial begin
                force u_request.zero        = zero;
                force u_request.former_done = former_done;
            end
        end
    endgenerate

    bracken_decoder u_decoder (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (12'd0),
        .scan_out        (),
        .cf_sector_len   (sector_len),
        .cf_retry_max    (3'd7),
        .dd_track_start  (1'b0),
        .dd_hdr_valid    (1'b0),
        .dd_hdr_kind     (3'd0),
        .dd_hdr_slot     (5'd0),
        .dd_hdr_position (10'd0),
        .dd_flags        (3'd0),
        .dd_pass_start   (pass_start),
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
        .cx_valid        (),
        .cx_last         (),
        .cx_data         (),
        .cx_credit       (2'd0),
        .rh_valid        (),
        .rh_data         (),
        .rh_credit       (1'b0),
        .st_pass_end     (),
        .st_track_done   ()
    );

    // Verdicts, corrections and the failed count
    reg       accept;
    reg       drain;
    reg       nonzero;
    reg [5:0] failed_count;

    always @(negedge clk) begin
        accept       = (mode == 3) ? (verdicts == 0) : (($random(seed) & 1023) < accept_rate);
        drain        = (($random(seed) & 1023) < drain_rate);
        nonzero      = (($random(seed) & 1023) < nonzero_rate);
        failed_count = (($random(seed) & 1023) < failed_rate) ? 6'd20 : 6'd3;
    end

    initial begin
        force u_decoder.verdict_accept           = accept;
        force u_decoder.u_corrections.read_empty = drain;
        force u_decoder.u_corrections.nonzero    = {31'd0, nonzero};
        force u_decoder.failed_count             = failed_count;
    end

    // Phases
    always @(negedge clk) begin
        if ((mode == 1) || (mode == 2)) begin
            if (phase_left == 0) begin
                phase_left = 20 + ($random(seed) & 1023);
                if (mode == 2) begin
                    phase_left = 10 + ($random(seed) & 127);
                    zero_rate  = ($random(seed) & 1) ? 1024 : 0;
                end else begin
                    case ($random(seed) & 7)
                        0:       zero_rate   = 0;
                        1:       zero_rate   = 1024;
                        2:       zero_rate   = $random(seed) & 1023;
                        3:       accept_rate = 0;
                        4:       accept_rate = 1024;
                        5:       drain_rate  = 0;
                        6:       drain_rate  = 1024;
                        default: done_rate   = ($random(seed) & 1) ? 1024 : 0;
                    endcase
                end
            end
            phase_left = phase_left - 1;
        end
    end

    // Pass restarts
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (u_decoder.verdict_valid) begin
            verdicts <= verdicts + 1;
        end
    end

    always @(negedge clk) begin
        if (u_decoder.u_sequencer.pass_done) begin
            pass_start = 1'b1;
        end else if (cycles > 20) begin
            pass_start = 1'b0;
        end
    end

    // Context watch
    // The watched context is 7 unless +watch names another. A new interleave
    // also records its blocked waiting contexts plus the jobs in the solver,
    // hand-off and evaluator, which must stay at 3 or less for context 7 to
    // stay free. A late block is a waiting context held up by a request that
    // was issued on its slice after its verdict.
    wire [15:0] context_state = u_decoder.u_sequencer.context_state;
    wire [3:0]  outstanding   = u_decoder.u_sequencer.outstanding;
    wire [95:0] interleave    = u_decoder.u_sequencer.context_interleave;
    wire        start_new     = u_decoder.u_sequencer.start_new;
    wire        solver_held   = u_decoder.u_handoff.solving || u_decoder.u_handoff.handoff_full;
    wire [1:0]  in_flight     = u_decoder.u_handoff.in_flight;

    integer held;
    integer waiting;
    integer blocked;
    integer late;
    integer late_cycles;
    integer late_at_start;
    integer issue_cycle [0:3];
    integer wait_cycle [0:7];
    integer most_held;
    integer most_waiting;
    integer most_at_start;
    integer entry;
    integer watched;
    reg [7:0] contexts_used;

    always @(posedge clk) begin
        if (rst_n) begin
            held    = 0;
            waiting = 0;
            blocked = 0;
            late    = 0;
            if (u_decoder.u_sequencer.issue) begin
                issue_cycle[u_decoder.u_sequencer.issue_slice] = cycles;
            end
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (context_state[2*entry +: 2] < 2'd2) begin
                    wait_cycle[entry] = cycles + 1;
                end
                if (context_state[2*entry +: 2] != 2'd0) begin
                    held = held + 1;
                    contexts_used[entry] = 1'b1;
                end
                if (context_state[2*entry +: 2] >= 2'd2) begin
                    waiting = waiting + 1;
                    if (outstanding[interleave[12*entry +: 2]]) begin
                        blocked = blocked + 1;
                        if (issue_cycle[interleave[12*entry +: 2]] >= wait_cycle[entry]) begin
                            late = late + 1;
                        end
                    end
                end
            end
            if (late != 0) late_cycles = late_cycles + 1;
            if (start_new && (late != 0)) late_at_start = late_at_start + 1;
            if (held > most_held) most_held = held;
            if (waiting > most_waiting) most_waiting = waiting;
            if (start_new && (blocked + in_flight + solver_held > most_at_start)) begin
                most_at_start = blocked + in_flight + solver_held;
            end
            if (context_state[2*watched +: 2] != 2'd0) begin
                $display("FAIL  seed %0d mode %0d: context %0d given out in cycle %0d", first_seed, mode, watched, cycles);
                $finish;
            end
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        first_seed = seed;
        if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 400000;
        if (!$value$plusargs("mode=%d", mode)) mode = 0;
        if (!$value$plusargs("watch=%d", watched)) watched = 7;
        cycles        = 0;
        verdicts      = 0;
        phase_left    = 0;
        most_held     = 0;
        most_waiting  = 0;
        most_at_start = 0;
        contexts_used = 8'd0;
        late_cycles   = 0;
        late_at_start = 0;
        zero_rate     = $random(seed) & 1023;
        accept_rate   = $random(seed) & 1023;
        drain_rate    = 20 + ($random(seed) & 1023);
        done_rate     = 10 + ($random(seed) & 255);
        failed_rate   = 1024;
        nonzero_rate  = 900;
        sector_len    = 12'd200 + ($random(seed) & 2047);
        if (mode == 3) drain_rate = 0;
        if ($value$plusargs("zero=%d", value)) zero_rate = value;
        if ($value$plusargs("done=%d", value)) done_rate = value;
        if ($value$plusargs("accept=%d", value)) accept_rate = value;
        if ($value$plusargs("drain=%d", value)) drain_rate = value;
        if ($value$plusargs("failed=%d", value)) failed_rate = value;
        pass_start = 1'b0;
        repeat (10) @(posedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        pass_start = 1'b1;
        @(posedge clk);
        pass_start = 1'b0;
        while (cycles < cycle_limit) @(posedge clk);
        $display("PASS  seed %0d mode %0d: %0d cycles, %0d verdicts, contexts used %b, most held %0d, most waiting %0d, most waiting and decoder jobs at a new interleave %0d, late blocks %0d, at a new interleave %0d",
                 first_seed, mode, cycles, verdicts, contexts_used, most_held, most_waiting, most_at_start,
                 late_cycles, late_at_start);
        $finish;
    end

endmodule
