// ---------------------------------------------------------------------------
// bracken_popcount31.v  Two-stage carry-save count of 31 bits
// ---------------------------------------------------------------------------

module bracken_popcount31 (
    input  wire        clk,
    input  wire [30:0] bits,
    output reg  [4:0]  count
);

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
    wire [9:0] level1_sum;
    wire [9:0] level1_carry;

    // Level 2, weights 1 and 2: three counters each
    wire [2:0] level2_sum1;
    wire [2:0] level2_carry2;
    wire [2:0] level2_sum2;
    wire [2:0] level2_carry4;

    genvar i;
    generate
        for (i = 0; i < 10; i = i + 1) begin : g_level1
            bracken_counter3 u_counter (
                .a     (bits[3 * i]),
                .b     (bits[3 * i + 1]),
                .c     (bits[3 * i + 2]),
                .sum   (level1_sum[i]),
                .carry (level1_carry[i])
            );
        end

        for (i = 0; i < 3; i = i + 1) begin : g_level2
            bracken_counter3 u_ones (
                .a     (level1_sum[3 * i]),
                .b     (level1_sum[3 * i + 1]),
                .c     (level1_sum[3 * i + 2]),
                .sum   (level2_sum1[i]),
                .carry (level2_carry2[i])
            );
            bracken_counter3 u_twos (
                .a     (level1_carry[3 * i]),
                .b     (level1_carry[3 * i + 1]),
                .c     (level1_carry[3 * i + 2]),
                .sum   (level2_sum2[i]),
                .carry (level2_carry4[i])
            );
        end
    endgenerate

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
    wire       level3_sum1;
    wire       level3_carry2;
    wire [1:0] level3_sum2;
    wire [1:0] level3_carry4;
    wire       level3_sum4;
    wire       level3_carry8;

    // Level 4: 11 bits down to two rows and a carry in
    wire       level4_sum1;
    wire       level4_carry2;
    wire       level4_sum2;
    wire       level4_carry4;
    wire       level4_sum4;
    wire       level4_carry8;

    bracken_counter3 u_level3_ones (
        .a     (column1[0]),
        .b     (column1[1]),
        .c     (column1[2]),
        .sum   (level3_sum1),
        .carry (level3_carry2)
    );

    bracken_counter3 u_level3_twos0 (
        .a     (column2[0]),
        .b     (column2[1]),
        .c     (column2[2]),
        .sum   (level3_sum2[0]),
        .carry (level3_carry4[0])
    );

    bracken_counter3 u_level3_twos1 (
        .a     (column2[3]),
        .b     (column2[4]),
        .c     (column2[5]),
        .sum   (level3_sum2[1]),
        .carry (level3_carry4[1])
    );

    bracken_counter3 u_level3_fours (
        .a     (column4[0]),
        .b     (column4[1]),
        .c     (column4[2]),
        .sum   (level3_sum4),
        .carry (level3_carry8)
    );

    bracken_counter3 u_level4_ones (
        .a     (level3_sum1),
        .b     (column1[3]),
        .c     (column1[4]),
        .sum   (level4_sum1),
        .carry (level4_carry2)
    );

    bracken_counter3 u_level4_twos (
        .a     (level3_sum2[0]),
        .b     (level3_sum2[1]),
        .c     (level3_carry2),
        .sum   (level4_sum2),
        .carry (level4_carry4)
    );

    bracken_counter3 u_level4_fours (
        .a     (level3_sum4),
        .b     (level3_carry4[0]),
        .c     (level3_carry4[1]),
        .sum   (level4_sum4),
        .carry (level4_carry8)
    );

    // Two rows from weight 2 up, with the last bit of weight 2 as carry in
    wire [3:0] row_sum   = {1'b0, level3_carry8, level4_sum4, level4_sum2};
    wire [3:0] row_carry = {1'b0, level4_carry8, level4_carry4, level4_carry2};

    always @(posedge clk)
        count <= {row_sum + row_carry + {3'b000, column2[6]}, level4_sum1};

endmodule
