// ---------------------------------------------------------------------------
// slice_tb.sv  Unit bench of the slice partition against the model
// ---------------------------------------------------------------------------

module slice_tb;

    localparam MAX_LINES     = 32768;
    localparam MAX_RESPONSES = 4096;
    localparam CYCLE_LIMIT   = 400000;
    localparam WAIT_LIMIT    = 20000;
    localparam LOAD_CYCLES   = 4;

    localparam OP_LINE     = 4'd1;
    localparam OP_REQUEST  = 4'd2;
    localparam OP_FLUSH    = 4'd3;
    localparam OP_IDLE     = 4'd4;
    localparam OP_RATE_ON  = 4'd5;
    localparam OP_RATE_OFF = 4'd6;
    localparam OP_GAPS     = 4'd7;
    localparam OP_RESET    = 4'd8;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          clk;
    reg          rst_n = 1'b0;
    reg          ig_track_start;
    reg          ig_hdr_valid;
    reg  [2:0]   ig_hdr_kind;
    reg  [3:0]   ig_hdr_sequence;
    reg  [4:0]   ig_hdr_slot;
    reg  [9:0]   ig_hdr_position;
    reg          ig_valid;
    reg          ig_first;
    reg  [3:0]   ig_sequence;
    reg  [9:0]   ig_symbol;
    reg  [3:0]   ig_reliability;
    wire         ig_hold;
    wire         st_flush_done;
    reg          rq_valid;
    reg          rq_kind;
    reg  [9:0]   rq_index;
    reg  [2:0]   rq_list;
    wire         sd_valid;
    wire [1:0]   sd_kind;
    wire [9:0]   sd_index;
    wire [2:0]   sd_list;
    wire [4:0]   sd_count;
    wire [31:0]  sd_erasures;
    wire [159:0] sd_t;
    wire [159:0] sd_gamma;
    reg          sd_ack;
    wire [7:0]   scan_out;

    bracken_slice dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out),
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
        .ig_hold         (ig_hold),
        .st_flush_done   (st_flush_done),
        .rq_valid        (rq_valid),
        .rq_kind         (rq_kind),
        .rq_index        (rq_index),
        .rq_list         (rq_list),
        .sd_valid        (sd_valid),
        .sd_kind         (sd_kind),
        .sd_index        (sd_index),
        .sd_list         (sd_list),
        .sd_count        (sd_count),
        .sd_erasures     (sd_erasures),
        .sd_t            (sd_t),
        .sd_gamma        (sd_gamma),
        .sd_ack          (sd_ack)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [63:0]  script    [0:MAX_LINES-1];
    reg [371:0] responses [0:MAX_RESPONSES-1];
    integer     line_count;
    integer     response_count;

    initial begin
        $readmemh("tests/cases/unit_slice/script.hex", script);
        $readmemh("tests/cases/unit_slice/responses.hex", responses);
        line_count     = script[0][31:0];
        response_count = responses[0][31:0];
    end

    // ------------------------------------------------------------------------
    // The top's side of the hold
    // ------------------------------------------------------------------------

    // The hold is sampled in a flop and a line leaves only while the sample
    // is 0. Three register stages follow the decision, so four lines reach
    // the ports after the hold rises, the most that the slice must take.
    reg        hold_sampled;
    reg [43:0] stage1;
    reg [43:0] stage2;
    reg [43:0] stage3;
    reg        stage1_valid;
    reg        stage2_valid;
    reg        stage3_valid;

    always @(*) begin
        ig_track_start  = stage3_valid && stage3[43];
        ig_hdr_valid    = stage3_valid && stage3[42];
        ig_hdr_kind     = stage3[41:39];
        ig_hdr_sequence = stage3[38:35];
        ig_hdr_slot     = stage3[34:30];
        ig_hdr_position = stage3[29:20];
        ig_valid        = stage3_valid && stage3[19];
        ig_first        = stage3[18];
        ig_sequence     = stage3[17:14];
        ig_symbol       = stage3[13:4];
        ig_reliability  = stage3[3:0];
    end

    wire pipeline_empty = !stage1_valid && !stage2_valid && !stage3_valid;

    // ------------------------------------------------------------------------
    // Script player
    // ------------------------------------------------------------------------

    localparam PLAY_RUN     = 3'd0;
    localparam PLAY_DRAIN   = 3'd1;
    localparam PLAY_ASK     = 3'd2;
    localparam PLAY_ANSWER  = 3'd3;
    localparam PLAY_SETTLE  = 3'd4;
    localparam PLAY_RESET   = 3'd5;
    localparam PLAY_DONE    = 3'd6;

    integer     cycle;
    integer     pc;
    integer     response_pc;
    integer     errors;
    integer     waited;
    integer     countdown;
    integer     ends_sent;
    integer     flushes_seen;
    integer     hold_cycles;
    integer     checked;
    integer     locator_checked;
    integer     asked_cycle;
    integer     locator_latency_low;
    integer     locator_latency_high;
    integer     other_latency_low;
    integer     other_latency_high;
    integer     reset_count = 10;
    reg [2:0]   play;
    reg [1:0]   gaps;
    reg         rate;
    reg [63:0]  word;
    reg [31:0]  random_state;
    reg [371:0] held;
    reg         held_valid;

    wire [3:0] op      = word[63:60];
    wire       gap_now = (gaps == 2'd1 && random_state[2:0] == 3'd0)
                      || (gaps == 2'd2 && random_state[1:0] == 2'd0)
                      || (gaps == 2'd3 && random_state[0]);
    wire       launch  = (play == PLAY_RUN) && (op == OP_LINE) && !hold_sampled && !gap_now
                      && pc <= line_count;

    task automatic fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("cycle %0d, entry %0d: %0s", cycle, pc, what);
            end
        end
    endtask

    task automatic check_response;
        reg [371:0] want;
        reg         bad;
        begin
            want = responses[response_pc];
            bad  = (sd_kind != want[371:370]) || (sd_index != want[369:360])
                || (sd_list != want[359:357]);
            if (want[371:370] == 2'd0) begin
                bad = bad || (sd_count != want[356:352]) || (sd_erasures != want[351:320])
                          || (sd_t != want[319:160]) || (sd_gamma != want[159:0]);
                locator_checked = locator_checked + 1;
            end
            if (bad) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("cycle %0d, response %0d: kind %0d index %0d list %0d count %0d erasures %h",
                             cycle, response_pc, sd_kind, sd_index, sd_list, sd_count, sd_erasures);
                    $display("    expected kind %0d index %0d list %0d count %0d erasures %h",
                             want[371:370], want[369:360], want[359:357], want[356:352], want[351:320]);
                    $display("    t     %h\n    want  %h", sd_t, want[319:160]);
                    $display("    gamma %h\n    want  %h", sd_gamma, want[159:0]);
                end
            end
            checked = checked + 1;
        end
    endtask

    initial begin
        cycle                = 0;
        pc                   = 1;
        response_pc          = 1;
        errors               = 0;
        waited               = 0;
        countdown            = 0;
        ends_sent            = 0;
        flushes_seen         = 0;
        hold_cycles          = 0;
        checked              = 0;
        locator_checked      = 0;
        locator_latency_low  = 1000;
        locator_latency_high = 0;
        other_latency_low    = 1000;
        other_latency_high   = 0;
        play                 = PLAY_RUN;
        held_valid           = 1'b0;
        gaps                 = 2'd0;
        rate                 = 1'b0;
        random_state         = 32'h1234_5678;
        rq_valid             = 1'b0;
        rq_kind              = 1'b0;
        rq_index             = 10'd0;
        rq_list              = 3'd0;
        sd_ack               = 1'b0;
        hold_sampled         = 1'b1;
        stage1_valid         = 1'b0;
        stage2_valid         = 1'b0;
        stage3_valid         = 1'b0;
        stage1               = 44'd0;
        stage2               = 44'd0;
        stage3               = 44'd0;
    end

    always @(*) begin
        word = script[pc];
    end

    always @(posedge clk) begin
        cycle        <= cycle + 1;
        random_state <= {random_state[30:0], random_state[31] ^ random_state[21]
                                           ^ random_state[1] ^ random_state[0]};

        if (rst_n) begin
            hold_sampled <= ig_hold;

            // Launch pipeline
            stage1_valid <= launch;
            stage1       <= word[43:0];
            stage2_valid <= stage1_valid;
            stage2       <= stage1;
            stage3_valid <= stage2_valid;
            stage3       <= stage2;

            if (ig_hold) begin
                hold_cycles <= hold_cycles + 1;
            end
            if (rate && play == PLAY_RUN && op == OP_LINE && !launch) begin
                fail("line held back in a full-rate stretch");
            end
            if (ig_hdr_valid && ig_hdr_kind == 3'd4) begin
                ends_sent <= ends_sent + 1;
            end
            if (st_flush_done) begin
                flushes_seen <= flushes_seen + 1;
                if (flushes_seen >= ends_sent) begin
                    fail("flush done without an end header");
                end
            end
            if (sd_valid && (play == PLAY_RUN || play == PLAY_DRAIN)) begin
                fail("response without a request");
            end
        end

        rq_valid <= 1'b0;
        sd_ack   <= 1'b0;

        // The hold stands while the slice is in reset.
        if (!rst_n && reset_count > 0 && reset_count < 9 && !ig_hold) begin
            fail("hold low in reset");
        end

        if (reset_count > 0) begin
            reset_count <= reset_count - 1;
            rst_n       <= (reset_count == 1);
        end

        case (play)
            PLAY_RUN: begin
                if (pc > line_count) begin
                    play <= PLAY_DONE;
                end else if (launch) begin
                    pc <= pc + 1;
                end else if (op == OP_RATE_ON) begin
                    rate <= 1'b1;
                    pc   <= pc + 1;
                end else if (op == OP_RATE_OFF) begin
                    rate <= 1'b0;
                    pc   <= pc + 1;
                end else if (op == OP_GAPS) begin
                    gaps <= word[1:0];
                    pc   <= pc + 1;
                end else if (op == OP_RESET) begin
                    reset_count  <= word[31:0];
                    rst_n        <= 1'b0;
                    stage1_valid <= 1'b0;
                    stage2_valid <= 1'b0;
                    stage3_valid <= 1'b0;
                    play         <= PLAY_RESET;
                end else if (op != OP_LINE) begin
                    play   <= PLAY_DRAIN;
                    waited <= 0;
                end
            end

            PLAY_DRAIN: begin
                waited <= waited + 1;
                if (waited > WAIT_LIMIT) begin
                    fail("no progress");
                    play <= PLAY_DONE;
                end else if (pipeline_empty) begin
                    case (op)
                        OP_FLUSH: begin
                            if (flushes_seen == ends_sent) begin
                                pc   <= pc + 1;
                                play <= PLAY_RUN;
                            end
                        end
                        OP_IDLE: begin
                            if (waited >= word[31:0]) begin
                                pc   <= pc + 1;
                                play <= PLAY_RUN;
                            end
                        end
                        OP_REQUEST: begin
                            if (waited >= random_state[1:0]) begin
                                rq_valid <= 1'b1;
                                rq_kind  <= word[13];
                                rq_index <= word[12:3];
                                rq_list  <= word[2:0];
                                asked_cycle <= cycle + 1;
                                waited   <= 0;
                                play     <= PLAY_ASK;
                            end
                        end
                        default: begin
                            fail("unknown script entry");
                            play <= PLAY_DONE;
                        end
                    endcase
                end
            end

            PLAY_ASK: begin
                waited <= waited + 1;
                if (waited > WAIT_LIMIT) begin
                    fail("no response");
                    play <= PLAY_DONE;
                end else if (!sd_valid) begin
                    // sd_index and sd_list keep the last response's values
                    // until the request is loaded, LOAD_CYCLES after
                    // rq_valid at the pins, and take the request's from then.
                    if (held_valid && cycle - asked_cycle < LOAD_CYCLES
                        && {sd_index, sd_list} != held[369:357]) begin
                        fail("index or list changed before the request was loaded");
                    end
                    if (cycle - asked_cycle >= LOAD_CYCLES && {sd_index, sd_list} != word[12:0]) begin
                        fail("index or list not loaded with the request");
                    end
                end else begin
                    // Latency from rq_valid at the pins to sd_valid, less f
                    // for a locator response
                    if (sd_kind == 2'd0) begin
                        if (cycle - asked_cycle - sd_count < locator_latency_low)
                            locator_latency_low = cycle - asked_cycle - sd_count;
                        if (cycle - asked_cycle - sd_count > locator_latency_high)
                            locator_latency_high = cycle - asked_cycle - sd_count;
                    end else begin
                        if (cycle - asked_cycle < other_latency_low)
                            other_latency_low = cycle - asked_cycle;
                        if (cycle - asked_cycle > other_latency_high)
                            other_latency_high = cycle - asked_cycle;
                    end
                    check_response();
                    held        <= {sd_kind, sd_index, sd_list, sd_count, sd_erasures, sd_t, sd_gamma};
                    held_valid  <= 1'b1;
                    response_pc <= response_pc + 1;
                    waited      <= 0;
                    countdown   <= random_state[1:0];
                    play        <= PLAY_ANSWER;
                end
            end

            PLAY_ANSWER: begin
                if (!sd_valid) begin
                    fail("response withdrawn before its acknowledge");
                end
                if (held != {sd_kind, sd_index, sd_list, sd_count, sd_erasures, sd_t, sd_gamma}) begin
                    fail("response changed before its acknowledge");
                end
                if (countdown == 0) begin
                    sd_ack    <= 1'b1;
                    countdown <= 2;
                    play      <= PLAY_SETTLE;
                end else begin
                    countdown <= countdown - 1;
                end
            end

            PLAY_SETTLE: begin
                // Valid falls in the cycle after the acknowledge is sampled,
                // and the fields hold through the acknowledge cycle.
                if (countdown == 2 && held != {sd_kind, sd_index, sd_list, sd_count, sd_erasures,
                                               sd_t, sd_gamma}) begin
                    fail("response changed in its acknowledge cycle");
                end
                if (countdown == 0) begin
                    if (sd_valid) begin
                        fail("response held after its acknowledge");
                    end
                    pc   <= pc + 1;
                    play <= PLAY_RUN;
                end else begin
                    countdown <= countdown - 1;
                end
            end

            PLAY_RESET: begin
                if (reset_count == 0) begin
                    hold_sampled <= 1'b1;
                    ends_sent    <= 0;
                    flushes_seen <= 0;
                    pc           <= pc + 1;
                    play         <= PLAY_RUN;
                end
            end

            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (play == PLAY_DONE || cycle > CYCLE_LIMIT) begin
            if (cycle > CYCLE_LIMIT) begin
                $display("watchdog: %0d cycles", cycle);
                errors = errors + 1;
            end
            if (response_pc != response_count + 1) begin
                $display("%0d of %0d responses checked", response_pc - 1, response_count);
                errors = errors + 1;
            end
            $display("%0d cycles, %0d script entries, %0d responses (%0d locators), %0d hold cycles",
                     cycle, line_count, checked, locator_checked, hold_cycles);
            $display("response latency: locator f + %0d to f + %0d, zero or cleared %0d to %0d",
                     locator_latency_low, locator_latency_high, other_latency_low, other_latency_high);
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %0d errors", errors);
            end
            $finish;
        end
    end

endmodule
