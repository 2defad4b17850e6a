// ---------------------------------------------------------------------------
// locator_former_tb.sv  Unit bench of the erasure locator former
// ---------------------------------------------------------------------------

module locator_former_tb;

    localparam int MAX_JOBS = 512;
    localparam int WATCHDOG = 20000;
    localparam int RESET_JOB = 7;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         start;
    logic [159:0] syndromes;
    logic [31:0]  erasures;
    logic [319:0] locators;
    wire          busy;
    wire          done;
    wire  [159:0] t;
    wire  [159:0] gamma;

    bracken_locator_former dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .syndromes (syndromes),
        .erasures  (erasures),
        .locators  (locators),
        .busy      (busy),
        .done      (done),
        .t         (t),
        .gamma     (gamma)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [519:0] jobs    [0:MAX_JOBS];
    logic [319:0] results [0:MAX_JOBS];
    string        folder;
    int           job_count;

    initial begin
        folder = "tests/cases/unit_locator_former";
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
    // Driver and checker
    // ------------------------------------------------------------------------

    // Each job must give done exactly f + 2 cycles after its start, with
    // busy high from the cycle after start until done. A job with gap 0
    // starts in the done cycle of the one before it, and the results must
    // still be there in that cycle.
    int cycle;
    int errors;
    int checked;
    int back_to_back;
    int counts [0:32];

    task automatic fail(input string text);
        errors++;
        if (errors <= 12) $display("cycle %0d: %s", cycle, text);
    endtask

    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        logic [519:0] word;
        logic [319:0] want;
        int           f;
        int           begun;
        logic         follows;

        cycle        = 0;
        errors       = 0;
        checked      = 0;
        back_to_back = 0;
        foreach (counts[n]) counts[n] = 0;
        rst_n     = 1'b0;
        start     = 1'b0;
        syndromes = '0;
        erasures  = '0;
        locators  = '0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (busy || done) fail("busy or done after reset");

        for (int j = 1; j <= job_count; j++) begin
            word = jobs[j];
            want = results[j];
            f    = $countones(word[191:160]);
            counts[f]++;

            follows = (j > 1) && (j != RESET_JOB + 1);
            if (follows && word[519:512] != 8'd0) begin
                repeat (int'(word[519:512])) @(negedge clk);
                if (t !== results[j - 1][159:0] || gamma !== results[j - 1][319:160])
                    fail($sformatf("job %0d results did not hold", j - 1));
            end else if (follows) begin
                back_to_back++;
            end

            start     = 1'b1;
            syndromes = word[159:0];
            erasures  = word[191:160];
            locators  = word[511:192];
            begun     = cycle;
            @(negedge clk);
            start     = 1'b0;
            syndromes = 'x;
            erasures  = 'x;

            // A reset while busy drops the job, and the next one starts
            // in the first cycle after it
            if (j == RESET_JOB) begin
                repeat (3) @(negedge clk);
                rst_n = 1'b0;
                repeat (8) begin
                    @(negedge clk);
                    if (busy || done) fail("busy or done during reset");
                end
                rst_n = 1'b1;
                @(negedge clk);
                if (busy || done) fail("busy or done after reset");
                continue;
            end

            while (!done && cycle - begun <= f + 2) begin
                if (!busy) fail($sformatf("job %0d busy low before done", j));
                @(negedge clk);
            end
            if (!done || cycle - begun != f + 2)
                fail($sformatf("job %0d: done after %0d cycles, f = %0d", j, cycle - begun, f));
            if (busy) fail($sformatf("job %0d busy high with done", j));
            if (t !== want[159:0])
                fail($sformatf("job %0d: t %h, expected %h", j, t, want[159:0]));
            if (gamma !== want[319:160])
                fail($sformatf("job %0d: gamma %h, expected %h", j, gamma, want[319:160]));
            checked++;
        end

        @(negedge clk);
        if (done || busy) fail("done or busy after the last job");
        foreach (counts[n]) begin
            if ((n == 0 || n == 1 || n == 14 || n == 16) && counts[n] == 0)
                fail($sformatf("no job with %0d erasures", n));
        end
        if (errors == 0) begin
            $display("%0d jobs checked, %0d back to back", checked, back_to_back);
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(2 * WATCHDOG);
        $display("watchdog: %0d of %0d jobs checked", checked, job_count);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
