// ---------------------------------------------------------------------------
// bracken_counter3.v  3:2 carry-save counter
// ---------------------------------------------------------------------------

module bracken_counter3 (
    input  wire a,
    input  wire b,
    input  wire c,
    output wire sum,
    output wire carry
);

    assign sum   = a ^ b ^ c;
    assign carry = (a & b) | (a & c) | (b & c);

endmodule
