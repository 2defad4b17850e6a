// ---------------------------------------------------------------------------
// solver_tb.sv  Unit bench of the errata solver against the model
// ---------------------------------------------------------------------------

module solver_tb;

    localparam MAX_CASES  = 2048;
    localparam WORD_BITS  = 676;
    localparam LATENCY    = 17;
    localparam RESET_CASE = 100;

    // ------------------------------------------------------------------------
    // Field arithmetic
    // ------------------------------------------------------------------------

    function automatic [9:0] gf_mul(input [9:0] a, input [9:0] b);
        reg [9:0] product;
        reg [9:0] shifted;
        integer   i;
        begin
            product = 10'd0;
            shifted = a;
            for (i = 0; i < 10; i = i + 1) begin
                if (b[i]) begin
                    product = product ^ shifted;
                end
                shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
            end
            gf_mul = product;
        end
    endfunction

    // a^1022 is the inverse of a nonzero a
    function automatic [9:0] gf_inv(input [9:0] a);
        reg [9:0] result;
        integer   i;
        begin
            result = 10'd1;
            for (i = 9; i >= 0; i = i - 1) begin
                result = gf_mul(result, result);
                if (i != 0) begin
                    result = gf_mul(result, a);
                end
            end
            gf_inv = result;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          clk;
    reg          rst_n;
    reg          start;
    reg  [159:0] in_t;
    reg  [159:0] in_gamma;
    reg  [4:0]   in_count;
    wire         busy;
    wire         done;
    wire [169:0] lambda;
    wire [159:0] omega;
    wire [4:0]   length;

    bracken_solver dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (start),
        .in_t     (in_t),
        .in_gamma (in_gamma),
        .in_count (in_count),
        .busy     (busy),
        .done     (done),
        .lambda   (lambda),
        .omega    (omega),
        .length   (length)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [WORD_BITS-1:0] cases [0:MAX_CASES-1];
    integer             case_count;
    integer             i;

    initial begin
        for (i = 0; i < MAX_CASES; i = i + 1) begin
            cases[i] = {WORD_BITS{1'b1}};
        end
        $readmemh("tests/cases/unit_solver/cases.hex", cases);
        case_count = 0;
        while (case_count < MAX_CASES && cases[case_count][675:668] != 8'hff) begin
            case_count = case_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    // A job is owed a done exactly LATENCY cycles after its start. A reset
    // cancels the job in flight.
    integer next_case;
    integer cycle;
    integer owed_cycle;
    integer owed_case;
    integer checked;
    integer errors;
    integer correctable;

    initial begin
        cycle       = 0;
        owed_cycle  = -1;
        owed_case   = -1;
        checked     = 0;
        errors      = 0;
        correctable = 0;
    end

    task automatic check_result(input integer index);
        reg [WORD_BITS-1:0] word;
        reg [9:0]           scale;
        reg [9:0]           got;
        reg [9:0]           want;
        integer             j;
        reg                 bad;
        begin
            word = cases[index];
            bad  = 1'b0;
            if (lambda[9:0] == 10'd0) begin
                bad = 1'b1;
            end else begin
                scale = gf_inv(lambda[9:0]);
                for (j = 0; j < 17; j = j + 1) begin
                    got  = gf_mul(lambda[10*j +: 10], scale);
                    want = word[320 + 10*j +: 10];
                    if (got != want) begin
                        bad = 1'b1;
                    end
                end
                for (j = 0; j < 16; j = j + 1) begin
                    got  = gf_mul(omega[10*j +: 10], scale);
                    want = word[492 + 10*j +: 10];
                    if (got != want) begin
                        bad = 1'b1;
                    end
                end
            end
            if (length != word[664:660]) begin
                bad = 1'b1;
            end
            if (bad) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("case %0d: f %0d, length %0d expected %0d, lambda %h, omega %h",
                             index, word[659:652], length, word[667:660], lambda, omega);
                end
            end
            checked     = checked + 1;
            correctable = correctable + word[668];
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // Watchdog
        if (cycle > 30 * MAX_CASES) begin
            $display("timed out at case %0d of %0d: BENCH FAIL", next_case, case_count);
            $finish;
        end

        if (!rst_n) begin
            owed_cycle <= -1;
            owed_case  <= -1;
        end else begin
            if (owed_cycle >= 0 && cycle > owed_cycle - LATENCY && cycle < owed_cycle && !busy) begin
                $display("cycle %0d: busy low during a job", cycle);
                errors = errors + 1;
            end

            if (done) begin
                if (cycle != owed_cycle) begin
                    $display("cycle %0d: done without a job due", cycle);
                    errors = errors + 1;
                end else begin
                    if (busy) begin
                        $display("cycle %0d: busy high with done", cycle);
                        errors = errors + 1;
                    end
                    check_result(owed_case);
                end
            end else if (cycle == owed_cycle) begin
                $display("cycle %0d: done missing for case %0d", cycle, owed_case);
                errors = errors + 1;
            end

            if (start) begin
                owed_cycle <= cycle + LATENCY;
                owed_case  <= next_case;
            end else if (cycle == owed_cycle) begin
                owed_cycle <= -1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Inputs are driven on the falling edge and scrambled after the start
    // cycle, since the solver must take them only with start.
    integer    gap;
    integer    seed;
    reg [31:0] noise;

    task automatic scramble;
        begin
            in_t     = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            in_gamma = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            noise    = $random(seed);
            in_count = noise[4:0];
        end
    endtask

    task automatic issue(input integer index);
        begin
            start    = 1'b1;
            in_t     = cases[index][159:0];
            in_gamma = cases[index][319:160];
            in_count = cases[index][656:652];
            @(negedge clk);
            start = 1'b0;
            scramble();
        end
    endtask

    initial begin
        seed      = 7;
        next_case = 0;
        rst_n     = 1'b0;
        start     = 1'b0;
        scramble();
        repeat (8) @(negedge clk);
        rst_n = 1'b1;

        while (next_case < case_count) begin

            // Back to back in half the jobs, else a short random gap
            while (busy) begin
                @(negedge clk);
            end
            gap = $random(seed) & 7;
            if (gap < 4) begin
                gap = 0;
            end
            repeat (gap) @(negedge clk);

            // Reset in mid-job, then a start in the first cycle after it
            if (next_case == RESET_CASE) begin
                issue(next_case);
                repeat (9) @(negedge clk);
                rst_n = 1'b0;
                repeat (8) @(negedge clk);
                rst_n = 1'b1;
                if (busy || done) begin
                    $display("busy or done left over from reset");
                    errors = errors + 1;
                end
            end

            issue(next_case);
            next_case = next_case + 1;
        end

        repeat (LATENCY + 4) @(negedge clk);

        if (errors == 0 && checked == case_count && case_count > 0) begin
            $display("%0d cases, %0d correctable: BENCH PASS", checked, correctable);
        end else begin
            $display("%0d of %0d cases checked, %0d errors: BENCH FAIL", checked, case_count, errors);
        end
        $finish;
    end

endmodule
