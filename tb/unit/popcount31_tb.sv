// ---------------------------------------------------------------------------
// popcount31_tb.sv  Unit bench of the 31-bit carry-save count
// ---------------------------------------------------------------------------

module popcount31_tb;

    localparam int LATENCY = 2;
    localparam int PATTERNS = 40000;

    logic        clk;
    logic [30:0] bits;
    wire  [4:0]  count;

    bracken_popcount31 dut (
        .clk   (clk),
        .bits  (bits),
        .count (count)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Patterns: every single bit, every run from bit 0, then random words
    // of every weight
    // ------------------------------------------------------------------------

    function automatic logic [30:0] pattern(input int n);
        logic [30:0] word;
        int          weight;
        if (n < 31) return 31'd1 << n;
        if (n < 63) return (n == 62) ? '1 : ((31'd1 << (n - 31)) - 31'd1);
        weight = n % 32;
        word   = '0;
        while ($countones(word) < weight) word[$urandom_range(30, 0)] = 1'b1;
        return word;
    endfunction

    logic [30:0] sent [0:PATTERNS-1];
    int          errors;
    int          weights [0:31];

    initial begin
        errors = 0;
        foreach (weights[w]) weights[w] = 0;
        for (int n = 0; n < PATTERNS + LATENCY; n++) begin
            @(negedge clk);
            if (n >= LATENCY) begin
                if (count !== 5'($countones(sent[n - LATENCY]))) begin
                    errors++;
                    if (errors <= 10) $display("pattern %h: count %0d", sent[n - LATENCY], count);
                end
                weights[$countones(sent[n - LATENCY])]++;
            end
            if (n < PATTERNS) begin
                sent[n] = pattern(n);
                bits    = sent[n];
            end
        end
        foreach (weights[w]) begin
            if (w < 32 && weights[w] == 0) begin
                errors++;
                $display("weight %0d never sent", w);
            end
        end
        if (errors == 0) begin
            $display("%0d patterns checked", PATTERNS);
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
