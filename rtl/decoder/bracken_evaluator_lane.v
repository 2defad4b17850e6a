// ---------------------------------------------------------------------------
// bracken_evaluator_lane.v  Horner evaluation of one slot
// ---------------------------------------------------------------------------

module bracken_evaluator_lane (
    input  wire       clk,
    input  wire       first_step,
    input  wire       odd_step,
    input  wire [9:0] lambda_coefficient,
    input  wire [9:0] omega_coefficient,
    input  wire [9:0] next_inverse_locator,
    input  wire       next_failed,
    output wire [9:0] even_value,
    output wire [9:0] derivative_value,
    output wire [9:0] omega_value,
    output wire [9:0] inverse_locator,
    output wire       failed
);

    // ---------------------------------------------------------------------
    // Slot of the round
    // ---------------------------------------------------------------------

    reg  [9:0] point;
    reg  [9:0] point_square;
    reg        point_failed;
    wire [9:0] next_square;

    // The multiplier folds to a handful of XORs when both inputs are equal
    bracken_gf_multiply u_square (
        .a       (next_inverse_locator),
        .b       (next_inverse_locator),
        .product (next_square)
    );

    always @(posedge clk) begin
        if (first_step) begin
            point        <= next_inverse_locator;
            point_square <= next_square;
            point_failed <= next_failed;
        end
    end

    // ---------------------------------------------------------------------
    // Lambda accumulator
    // ---------------------------------------------------------------------

    // Horner's rule runs over y = x^2, on the even terms in steps 0 to 8 and
    // on the odd terms in steps 9 to 16. This gives Lambda_even(x) and
    // Lambda'(x) = Lambda_odd(x) / x with one multiplier.
    reg  [9:0] lambda_sum;
    reg  [9:0] even_sum;
    wire [9:0] lambda_product;

    bracken_gf_multiply u_lambda (
        .a       (lambda_sum),
        .b       (point_square),
        .product (lambda_product)
    );

    always @(posedge clk) begin
        if (first_step || odd_step)
            lambda_sum <= lambda_coefficient;
        else
            lambda_sum <= lambda_product ^ lambda_coefficient;
    end

    always @(posedge clk) begin
        if (odd_step)
            even_sum <= lambda_sum;
    end

    // ---------------------------------------------------------------------
    // Omega accumulator
    // ---------------------------------------------------------------------

    // Step 0 loads the zero leading coefficient
    reg  [9:0] omega_sum;
    wire [9:0] omega_product;

    bracken_gf_multiply u_omega (
        .a       (omega_sum),
        .b       (point),
        .product (omega_product)
    );

    always @(posedge clk) begin
        if (first_step)
            omega_sum <= omega_coefficient;
        else
            omega_sum <= omega_product ^ omega_coefficient;
    end

    // Results, held for the one cycle after step 16 in which they are taken
    assign even_value       = even_sum;
    assign derivative_value = lambda_sum;
    assign omega_value      = omega_sum;
    assign inverse_locator  = point;
    assign failed           = point_failed;

endmodule
