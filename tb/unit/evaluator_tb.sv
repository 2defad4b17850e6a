// ---------------------------------------------------------------------------
// evaluator_tb.sv  Unit bench of the root search and Forney values
// ---------------------------------------------------------------------------

module evaluator_tb;

    parameter int EVAL_LANES = 8;

    localparam int ROUNDS     = 32 / EVAL_LANES;
    localparam int PERIOD     = 17 * ROUNDS;
    localparam int LATENCY    = PERIOD + EVAL_LANES + 7;
    localparam int MAX_JOBS   = 512;
    localparam int JOB_BITS   = 692;
    localparam int RESULT_BITS = 360;
    localparam int WATCHDOG   = 200000;
    localparam int RESET_JOB  = 20;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         start;
    logic [169:0] lambda;
    logic [159:0] omega;
    logic [31:0]  failed;
    logic [319:0] inverse_locators;
    wire          ready;
    wire          done;
    wire  [31:0]  roots;
    wire  [5:0]   root_count;
    wire  [319:0] values;

    bracken_evaluator #(.EVAL_LANES(EVAL_LANES)) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (start),
        .lambda           (lambda),
        .omega            (omega),
        .failed           (failed),
        .inverse_locators (inverse_locators),
        .ready            (ready),
        .done             (done),
        .roots            (roots),
        .root_count       (root_count),
        .values           (values)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [JOB_BITS-1:0]    jobs    [0:MAX_JOBS];
    logic [RESULT_BITS-1:0] results [0:MAX_JOBS];
    string                  folder;
    int                     job_count;

    initial begin
        folder = "tests/cases/unit_evaluator";
        void'($value$plusargs("vectors=%s", folder));
        $readmemh({folder, "/jobs.hex"}, jobs);
        $readmemh({folder, "/results.hex"}, results);
        job_count = int'(jobs[0]);
        if (job_count < 1 || job_count > MAX_JOBS || int'(results[0]) != job_count) begin
            $display("bad vector files in %s", folder);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------

    // A job with gap 0 starts in the first cycle in which ready is high, and
    // a job behind another of the same pass must then start exactly one
    // period after it. A job with a new locator table waits for every done.
    // One reset in mid-round cancels the jobs in flight.
    int cycle;
    int errors;
    int checked;
    int issued;
    int start_cycle [0:MAX_JOBS];
    int back_to_back;
    int resets;
    int dropped;
    int reset_cycles;

    task automatic fail(input string text);
        errors++;
        if (errors <= 12) $display("cycle %0d: %s", cycle, text);
    endtask

    initial begin
        logic [JOB_BITS-1:0] word;
        int                  gap;
        int                  previous;
        logic                same_pass;

        rst_n            = 1'b0;
        start            = 1'b0;
        lambda           = '0;
        omega            = '0;
        failed           = '0;
        inverse_locators = '0;
        issued           = 0;
        back_to_back     = 0;
        resets           = 0;
        previous         = -1;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        for (int j = 1; j <= job_count; j++) begin
            word      = jobs[j];
            gap       = int'(word[691:684]);
            same_pass = (j > 1) && (word[683:364] == inverse_locators);

            if (!same_pass) begin
                wait (checked == issued);
                @(negedge clk);
                inverse_locators = word[683:364];
            end

            @(negedge clk);
            if (gap > 0) begin
                while (!ready) @(negedge clk);
                repeat (gap) @(negedge clk);
            end
            while (!ready) @(negedge clk);

            start  = 1'b1;
            lambda = word[169:0];
            omega  = word[331:172];
            failed = word[363:332];
            start_cycle[j] = cycle;
            if (same_pass && gap == 0 && previous >= 0) begin
                if (cycle - previous != PERIOD) fail($sformatf("job %0d started %0d cycles after the previous one", j, cycle - previous));
                back_to_back++;
            end
            previous = cycle;
            issued++;
            @(negedge clk);
            start  = 1'b0;
            lambda = 'x;
            omega  = 'x;
            failed = 'x;

            // A reset in the middle of a round drops every job in flight
            if (j == RESET_JOB) begin
                repeat (PERIOD / 2 + 5) @(negedge clk);
                rst_n = 1'b0;
                repeat (8) @(negedge clk);
                rst_n    = 1'b1;
                previous = -PERIOD;
                resets++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    logic [319:0] held_values;
    logic [31:0]  held_roots;
    logic [5:0]   held_count;
    logic         holding;

    initial begin
        cycle   = 0;
        errors  = 0;
        checked = 0;
        dropped      = 0;
        reset_cycles = 0;
        holding      = 1'b0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // The reset is synchronous, so its first edge still shows the old state
        reset_cycles <= rst_n ? 0 : reset_cycles + 1;
        if (!rst_n && reset_cycles > 0) begin
            if (done) fail("done during reset");
            if (ready !== 1'b1) fail("not ready during reset");
        end
        if (!rst_n) begin
            dropped <= dropped + issued - checked;
            checked <= issued;
            holding <= 1'b0;
        end

        if (rst_n && holding && !done) begin
            if (values !== held_values || roots !== held_roots || root_count !== held_count)
                fail("results changed between two dones");
        end

        if (rst_n && done) begin
            if (checked >= issued) begin
                fail("done without a job");
            end else begin
                logic [RESULT_BITS-1:0] want;
                int                     j;
                j    = checked + 1;
                want = results[j];
                if (cycle - start_cycle[j] != LATENCY)
                    fail($sformatf("job %0d done after %0d cycles, expected %0d", j, cycle - start_cycle[j], LATENCY));
                if (roots !== want[351:320])
                    fail($sformatf("job %0d roots %h, expected %h", j, roots, want[351:320]));
                if (root_count !== want[357:352])
                    fail($sformatf("job %0d root count %0d, expected %0d", j, root_count, want[357:352]));
                for (int s = 0; s < 32; s++) begin
                    if (values[10*s +: 10] !== want[10*s +: 10])
                        fail($sformatf("job %0d slot %0d value %h, expected %h", j, s, values[10*s +: 10], want[10*s +: 10]));
                end
                checked <= checked + 1;
            end
            held_values <= values;
            held_roots  <= roots;
            held_count  <= root_count;
            holding     <= 1'b1;
        end

        if (cycle > WATCHDOG) begin
            $display("watchdog: %0d of %0d jobs checked", checked, job_count);
            $display("BENCH FAIL");
            $finish;
        end
    end

    initial begin
        wait (job_count > 0);
        wait (checked == job_count);
        repeat (LATENCY + 20) @(posedge clk);
        if (back_to_back < 20) fail("too few back-to-back jobs");
        if (resets != 1 || dropped == 0) fail("the reset dropped no job");
        if (errors == 0) begin
            $display("%0d jobs checked, %0d dropped by a reset, %0d back to back, %0d lanes, latency %0d",
                     checked - dropped, dropped, back_to_back, EVAL_LANES, LATENCY);
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
