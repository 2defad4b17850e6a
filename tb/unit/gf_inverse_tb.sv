// ---------------------------------------------------------------------------
// gf_inverse_tb.sv  Exhaustive bench of the pipelined GF(2^10) inverter
// ---------------------------------------------------------------------------

module gf_inverse_tb;

    localparam int LATENCY = 4;

    // Shift-and-add product, x^10 + x^3 + 1
    function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
        logic [9:0] product;
        logic [9:0] shifted;
        product = '0;
        shifted = a;
        for (int i = 0; i < 10; i++) begin
            if (b[i]) product ^= shifted;
            shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
        end
        return product;
    endfunction

    logic       clk;
    logic [9:0] operand;
    wire  [9:0] inverse;

    bracken_gf_inverse dut (
        .clk     (clk),
        .operand (operand),
        .inverse (inverse)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // Every operand once, one per cycle, then every operand again in a
    // scrambled order
    logic [9:0] sent [0:2047];
    int         errors;

    initial begin
        errors = 0;
        for (int n = 0; n < 2048 + LATENCY; n++) begin
            @(negedge clk);
            if (n >= LATENCY) begin
                logic [9:0] a;
                a = sent[n - LATENCY];
                if (a == 10'd0 ? inverse !== 10'd0 : gf_mul(a, inverse) !== 10'd1) begin
                    errors++;
                    if (errors <= 10) $display("operand %h: inverse %h", a, inverse);
                end
            end
            if (n < 2048) begin
                sent[n] = (n < 1024) ? 10'(n) : 10'((n * 619 + 37) % 1024);
                operand = sent[n];
            end
        end
        if (errors == 0) begin
            $display("2048 operands checked");
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
