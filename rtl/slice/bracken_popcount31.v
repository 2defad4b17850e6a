// ---------------------------------------------------------------------------
// bracken_popcount31.v  Two-stage carry-save count of 31 bits
// ---------------------------------------------------------------------------

module bracken_popcount31 (
    input  wire        clk,
    input  wire [30:0] bits,
    output reg  [4:0]  count
);

    // Full adder: {carry, sum}
    function [1:0] count3;
        input a;
        input b;
        input c;
        count3 = {(a & b) | (a & c) | (b & c), a ^ b ^ c};
    endfunction

    // ---------------------------------------------------------------------
    // Stage 1: two counter levels, 31 bits down to 15
    // ---------------------------------------------------------------------

    // The bits are summed by a tree rather than a chain, as in "Bit-counting:
    // chained addition, adder tree and LUT6 methods", section Adder Tree.
    // Its nodes are 3:2 carry-save counters, and the rows they leave meet a
    // single carry chain only at the end, as in "Using the Carry-Save Adder,
    // Computing a Running Average (The Art of FPGA Design)", in its section
    // on the running average, where one ripple chain serves a 3-input sum.
    // The register between the stages holds the carry-save columns.

    // Level 1, weight 1: ten counters
    reg [9:0] level1_sum;
    reg [9:0] level1_carry;

    // Level 2, weights 1 and 2: three counters each
    reg [2:0] level2_sum1;
    reg [2:0] level2_carry2;
    reg [2:0] level2_sum2;
    reg [2:0] level2_carry4;

    integer i;

    always @(*) begin
        for (i = 0; i < 10; i = i + 1)
            {level1_carry[i], level1_sum[i]} = count3(bits[3 * i], bits[3 * i + 1], bits[3 * i + 2]);

        for (i = 0; i < 3; i = i + 1) begin
            {level2_carry2[i], level2_sum1[i]} = count3(level1_sum[3 * i], level1_sum[3 * i + 1], level1_sum[3 * i + 2]);
            {level2_carry4[i], level2_sum2[i]} = count3(level1_carry[3 * i], level1_carry[3 * i + 1], level1_carry[3 * i + 2]);
        end
    end

    // Carry-save register: columns of weight 1, 2 and 4
    reg [4:0] column1;
    reg [6:0] column2;
    reg [2:0] column4;

    always @(posedge clk) begin
        column1 <= {bits[30], level1_sum[9], level2_sum1};
        column2 <= {level2_carry2, level1_carry[9], level2_sum2};
        column4 <= level2_carry4;
    end

    // ---------------------------------------------------------------------
    // Stage 2: two counter levels and the carry chain
    // ---------------------------------------------------------------------

    // Level 3: 15 bits down to 11
    reg       level3_sum1;
    reg       level3_carry2;
    reg [1:0] level3_sum2;
    reg [1:0] level3_carry4;
    reg       level3_sum4;
    reg       level3_carry8;

    // Level 4: 11 bits down to two rows and a carry in
    reg       level4_sum1;
    reg       level4_carry2;
    reg       level4_sum2;
    reg       level4_carry4;
    reg       level4_sum4;
    reg       level4_carry8;

    always @(*) begin
        {level3_carry2, level3_sum1}       = count3(column1[0], column1[1], column1[2]);
        {level3_carry4[0], level3_sum2[0]} = count3(column2[0], column2[1], column2[2]);
        {level3_carry4[1], level3_sum2[1]} = count3(column2[3], column2[4], column2[5]);
        {level3_carry8, level3_sum4}       = count3(column4[0], column4[1], column4[2]);

        {level4_carry2, level4_sum1} = count3(level3_sum1, column1[3], column1[4]);
        {level4_carry4, level4_sum2} = count3(level3_sum2[0], level3_sum2[1], level3_carry2);
        {level4_carry8, level4_sum4} = count3(level3_sum4, level3_carry4[0], level3_carry4[1]);
    end

    // Two rows from weight 2 up, with the last bit of weight 2 as carry in
    wire [3:0] row_sum   = {1'b0, level3_carry8, level4_sum4, level4_sum2};
    wire [3:0] row_carry = {1'b0, level4_carry8, level4_carry4, level4_carry2};

    always @(posedge clk)
        count <= {row_sum + row_carry + {3'b000, column2[6]}, level4_sum1};

endmodule
