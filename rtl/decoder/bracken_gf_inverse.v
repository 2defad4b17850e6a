// ---------------------------------------------------------------------------
// bracken_gf_inverse.v  Pipelined GF(2^10) inverter
// ---------------------------------------------------------------------------

module bracken_gf_inverse (
    input  wire       clk,
    input  wire [9:0] operand,
    output reg  [9:0] inverse
);

    // Squaring, a linear map of a few XOR levels
    function [9:0] square;
        input [9:0] a;
        reg   [18:0] spread;
        integer      i;
        begin
            spread = 19'd0;
            for (i = 0; i < 10; i = i + 1)
                spread[2 * i] = a[i];
            for (i = 18; i >= 10; i = i - 1) begin
                spread[i - 7]  = spread[i - 7] ^ spread[i];
                spread[i - 10] = spread[i - 10] ^ spread[i];
            end
            square = spread[9:0];
        end
    endfunction

    // ---------------------------------------------------------------------
    // Stage 1: a^3 = a^2 * a
    // ---------------------------------------------------------------------

    // The inverse is a^1022 = a^(2^10 - 2), which takes zero to zero
    wire [9:0] power3;
    reg  [9:0] power3_stage1;
    reg  [9:0] operand_stage1;

    bracken_gf_multiply u_power3 (
        .a       (square(operand)),
        .b       (operand),
        .product (power3)
    );

    always @(posedge clk) begin
        power3_stage1  <= power3;
        operand_stage1 <= operand;
    end

    // ---------------------------------------------------------------------
    // Stage 2: a^15 = (a^3)^4 * a^3
    // ---------------------------------------------------------------------

    wire [9:0] power15;
    reg  [9:0] power15_stage2;
    reg  [9:0] operand_stage2;

    bracken_gf_multiply u_power15 (
        .a       (square(square(power3_stage1))),
        .b       (power3_stage1),
        .product (power15)
    );

    always @(posedge clk) begin
        power15_stage2 <= power15;
        operand_stage2 <= operand_stage1;
    end

    // ---------------------------------------------------------------------
    // Stage 3: a^255 = (a^15)^16 * a^15
    // ---------------------------------------------------------------------

    wire [9:0] power255;
    reg  [9:0] power255_stage3;
    reg  [9:0] operand_stage3;

    bracken_gf_multiply u_power255 (
        .a       (square(square(square(square(power15_stage2))))),
        .b       (power15_stage2),
        .product (power255)
    );

    always @(posedge clk) begin
        power255_stage3 <= power255;
        operand_stage3  <= operand_stage2;
    end

    // ---------------------------------------------------------------------
    // Stage 4: a^1022 = (a^255)^4 * a^2
    // ---------------------------------------------------------------------

    wire [9:0] power1022;

    bracken_gf_multiply u_power1022 (
        .a       (square(square(power255_stage3))),
        .b       (square(operand_stage3)),
        .product (power1022)
    );

    always @(posedge clk)
        inverse <= power1022;

endmodule
