// ---------------------------------------------------------------------------
// bracken_forney.v  Root test and Forney error value
// ---------------------------------------------------------------------------

module bracken_forney (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       in_valid,
    input  wire       in_failed,
    input  wire [9:0] in_even,
    input  wire [9:0] in_derivative,
    input  wire [9:0] in_omega,
    input  wire [9:0] in_inverse_locator,
    output reg        out_valid,
    output reg        out_root,
    output reg  [9:0] out_value
);

    // ---------------------------------------------------------------------
    // Inverse of the derivative, four stages
    // ---------------------------------------------------------------------

    wire [9:0] derivative_inverse;

    bracken_gf_inverse u_inverse (
        .clk     (clk),
        .operand (in_derivative),
        .inverse (derivative_inverse)
    );

    // ---------------------------------------------------------------------
    // Stage 1: odd part x Lambda'(x)
    // ---------------------------------------------------------------------

    wire [9:0] odd_value;
    reg  [9:0] odd_stage1;
    reg  [9:0] even_stage1;
    reg  [9:0] omega_stage1;
    reg        failed_stage1;
    reg        valid_stage1;

    bracken_gf_multiply u_odd (
        .a       (in_derivative),
        .b       (in_inverse_locator),
        .product (odd_value)
    );

    always @(posedge clk) begin
        odd_stage1    <= odd_value;
        even_stage1   <= in_even;
        omega_stage1  <= in_omega;
        failed_stage1 <= in_failed;
    end

    // ---------------------------------------------------------------------
    // Stage 2: root test
    // ---------------------------------------------------------------------

    // With x = X^-1 the slot is a root when Lambda_even(x) = x Lambda'(x)
    reg  [9:0] omega_stage2;
    reg        root_stage2;
    reg        valid_stage2;

    always @(posedge clk) begin
        omega_stage2 <= omega_stage1;
        root_stage2  <= failed_stage1 && (even_stage1 == odd_stage1);
    end

    // ---------------------------------------------------------------------
    // Stages 3 and 4: wait for the inverse
    // ---------------------------------------------------------------------

    reg  [9:0] omega_stage3;
    reg  [9:0] omega_stage4;
    reg        root_stage3;
    reg        root_stage4;
    reg        valid_stage3;
    reg        valid_stage4;

    always @(posedge clk) begin
        omega_stage3 <= omega_stage2;
        omega_stage4 <= omega_stage3;
        root_stage3  <= root_stage2;
        root_stage4  <= root_stage3;
    end

    // ---------------------------------------------------------------------
    // Value
    // ---------------------------------------------------------------------

    // X^-1 Omega(x) / Lambda_odd(x) reduces to Omega(x) / Lambda'(x). A root
    // with Lambda'(x) = 0 gets the value zero, since zero inverts to zero.
    wire [9:0] value;

    bracken_gf_multiply u_value (
        .a       (omega_stage4),
        .b       (derivative_inverse),
        .product (value)
    );

    always @(posedge clk) begin
        out_root  <= root_stage4;
        out_value <= root_stage4 ? value : 10'd0;
    end

    // Valid pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_stage1 <= 1'b0;
            valid_stage2 <= 1'b0;
            valid_stage3 <= 1'b0;
            valid_stage4 <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            valid_stage1 <= in_valid;
            valid_stage2 <= valid_stage1;
            valid_stage3 <= valid_stage2;
            valid_stage4 <= valid_stage3;
            out_valid    <= valid_stage4;
        end
    end

endmodule
