// ---------------------------------------------------------------------------
// rank_tb.sv  Unit bench of the reliability ranking
// ---------------------------------------------------------------------------

module rank_tb;

    localparam int LATENCY      = 3;
    localparam int MAX_REQUESTS = 2048;
    localparam int WATCHDOG     = 20000;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         start;
    logic [127:0] reliabilities;
    logic [31:0]  failed;
    logic [2:0]   list;
    wire          done;
    wire  [31:0]  erasures;
    wire  [4:0]   count;

    bracken_rank dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .reliabilities (reliabilities),
        .failed        (failed),
        .list          (list),
        .done          (done),
        .erasures      (erasures),
        .count         (count)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [175:0] requests [0:MAX_REQUESTS];
    logic [39:0]  results  [0:MAX_REQUESTS];
    string        folder;
    int           request_count;

    initial begin
        folder = "tests/cases/unit_rank";
        void'($value$plusargs("vectors=%s", folder));
        $readmemh({folder, "/requests.hex"}, requests);
        $readmemh({folder, "/results.hex"}, results);
        request_count = int'(requests[0]);
        if (request_count < 1 || request_count > MAX_REQUESTS || int'(results[0]) != request_count) begin
            $display("bad vector files in %s", folder);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Driver: one request per cycle unless the vector asks for a gap
    // ------------------------------------------------------------------------

    int cycle;
    int errors;
    int issued;
    int checked;
    int start_cycle [0:MAX_REQUESTS];

    task automatic fail(input string text);
        errors++;
        if (errors <= 12) $display("cycle %0d: %s", cycle, text);
    endtask

    initial begin
        logic [175:0] word;

        rst_n         = 1'b0;
        start         = 1'b0;
        reliabilities = '0;
        failed        = '0;
        list          = '0;
        issued        = 0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        for (int j = 1; j <= request_count; j++) begin
            word = requests[j];
            if (word[175:168] != 8'd0) begin
                start = 1'b0;
                repeat (int'(word[175:168])) @(negedge clk);
            end
            start          = 1'b1;
            reliabilities  = word[127:0];
            failed         = word[159:128];
            list           = word[162:160];
            start_cycle[j] = cycle;
            issued++;
            @(negedge clk);
        end
        start         = 1'b0;
        reliabilities = 'x;
        failed        = 'x;
        list          = 'x;
    end

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    initial begin
        cycle   = 0;
        errors  = 0;
        checked = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (rst_n && done) begin
            if (checked >= issued) begin
                fail("done without a request");
            end else begin
                logic [39:0] want;
                int          j;
                j    = checked + 1;
                want = results[j];
                if (cycle - start_cycle[j] != LATENCY)
                    fail($sformatf("request %0d done after %0d cycles", j, cycle - start_cycle[j]));
                if (erasures !== want[31:0] || count !== want[36:32])
                    fail($sformatf("request %0d: erasures %h count %0d, expected %h count %0d",
                                   j, erasures, count, want[31:0], want[36:32]));
                checked <= checked + 1;
            end
        end

        if (rst_n && checked < issued && cycle - start_cycle[checked + 1] > LATENCY)
            fail($sformatf("request %0d: no done", checked + 1));

        if (cycle > WATCHDOG) begin
            $display("watchdog: %0d of %0d requests checked", checked, request_count);
            $display("BENCH FAIL");
            $finish;
        end
    end

    initial begin
        wait (request_count > 0);
        wait (checked == request_count);
        repeat (10) @(posedge clk);
        if (errors == 0) begin
            $display("%0d requests checked, latency %0d", checked, LATENCY);
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
