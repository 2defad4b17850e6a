// ---------------------------------------------------------------------------
// bracken_solver_element.v  Processing element of the errata solver
// ---------------------------------------------------------------------------

module bracken_solver_element (
    input  wire       clk,
    input  wire       load,
    input  wire [9:0] load_delta,
    input  wire [9:0] load_theta,
    input  wire       load_mask,
    input  wire [9:0] next_delta,
    input  wire       next_mask,
    input  wire [9:0] gamma,
    input  wire [9:0] discrepancy,
    input  wire       exchange,
    output wire [9:0] delta_update,
    output reg  [9:0] delta,
    output reg        mask
);

    reg  [9:0] theta;
    wire [9:0] gamma_product;
    wire [9:0] discrepancy_product;

    // Two products summed
    bracken_gf_multiply u_gamma_product (
        .a       (gamma),
        .b       (next_delta),
        .product (gamma_product)
    );

    bracken_gf_multiply u_discrepancy_product (
        .a       (discrepancy),
        .b       (theta),
        .product (discrepancy_product)
    );

    assign delta_update = load ? load_delta : gamma_product ^ discrepancy_product;

    always @(posedge clk) begin
        delta <= delta_update;
    end

    // Auxiliary register
    // The cell marked by the mask holds coefficient 15 of the auxiliary
    // polynomial in the next iteration. It is cleared so that the top term of
    // S(x)B(x) mod x^16 never shifts into the constant term of the locator.
    always @(posedge clk) begin
        if (load) begin
            theta <= load_theta;
        end else if (mask) begin
            theta <= 10'd0;
        end else if (exchange) begin
            theta <= next_delta;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            mask <= load_mask;
        end else begin
            mask <= next_mask;
        end
    end

endmodule
