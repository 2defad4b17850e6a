// ---------------------------------------------------------------------------
// bracken_gf_multiply.v  GF(2^10) multiplier, x^10 + x^3 + 1
// ---------------------------------------------------------------------------

module bracken_gf_multiply (
    input  wire [9:0] a,
    input  wire [9:0] b,
    output wire [9:0] product
);

    // Partial products
    reg [18:0] full;
    integer    i;
    integer    k;

    always @(*) begin
        full = 19'd0;
        for (i = 0; i < 10; i = i + 1) begin
            for (k = 0; k < 10; k = k + 1) begin
                full[i + k] = full[i + k] ^ (a[i] & b[k]);
            end
        end
    end

    // Reduction from the top term down: x^10 = x^3 + 1
    reg [18:0] folded;
    integer    n;

    always @(*) begin
        folded = full;
        for (n = 18; n >= 10; n = n - 1) begin
            folded[n - 7]  = folded[n - 7] ^ folded[n];
            folded[n - 10] = folded[n - 10] ^ folded[n];
            folded[n]      = 1'b0;
        end
    end

    assign product = folded[9:0];

endmodule
