// ---------------------------------------------------------------------------
// bracken_evaluator.v  Root search and error values over 32 slots
// ---------------------------------------------------------------------------

`include "bracken_defines.vh"

module bracken_evaluator #(
    parameter EVAL_LANES = `BRACKEN_EVAL_LANES
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [169:0] lambda,
    input  wire [159:0] omega,
    input  wire [31:0]  failed,
    input  wire [319:0] inverse_locators,
    output wire         ready,
    output reg          done,
    output reg  [31:0]  roots,
    output reg  [5:0]   root_count,
    output reg  [319:0] values
);

    localparam integer ROUNDS     = 32 / EVAL_LANES;
    localparam [3:0]   LAST_ROUND = ROUNDS[3:0] - 4'd1;

    // ---------------------------------------------------------------------
    // Round and step counters
    // ---------------------------------------------------------------------

    reg        running;
    reg  [4:0] step;
    reg  [4:0] next_step;
    reg  [3:0] round;
    reg        first_step;
    reg        odd_step;
    reg        capture;
    wire       last_step  = (step == 5'd16);
    wire       last_round = (round == LAST_ROUND);

    // A start in the last step of the last round follows on without a gap
    assign ready = !running || (last_step && last_round);

    always @(*) begin
        if (start || (running && last_step))
            next_step = 5'd0;
        else if (running)
            next_step = step + 5'd1;
        else
            next_step = step;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            round   <= 4'd0;
        end else if (start) begin
            running <= 1'b1;
            round   <= 4'd0;
        end else if (running && last_step) begin
            if (last_round) begin
                running <= 1'b0;
                round   <= 4'd0;
            end else begin
                round <= round + 4'd1;
            end
        end
    end

    // Step decodes come from flops because they fan out to every lane
    always @(posedge clk) begin
        if (!rst_n) begin
            step       <= 5'd0;
            first_step <= 1'b1;
            odd_step   <= 1'b0;
        end else begin
            step       <= next_step;
            first_step <= (next_step == 5'd0);
            odd_step   <= (next_step == 5'd9);
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            capture <= 1'b0;
        else
            capture <= running && last_step;
    end

    // ---------------------------------------------------------------------
    // Coefficient streams, one entry per step
    // ---------------------------------------------------------------------

    // Lambda: Lambda_16, Lambda_14 .. Lambda_0, then Lambda_15 .. Lambda_1.
    // Omega: zero, then Omega_15 .. Omega_0. Both rotate every cycle, so the
    // head returns to step 0 after each round of 17 cycles.
    wire [169:0] lambda_order;
    wire [169:0] omega_order;
    reg  [169:0] lambda_stream;
    reg  [169:0] omega_stream;
    reg  [31:0]  job_failed;

    genvar c;
    generate
        for (c = 0; c < 9; c = c + 1) begin : g_even_order
            assign lambda_order[10 * c +: 10] = lambda[10 * (16 - 2 * c) +: 10];
        end
        for (c = 9; c < 17; c = c + 1) begin : g_odd_order
            assign lambda_order[10 * c +: 10] = lambda[10 * (33 - 2 * c) +: 10];
        end
        for (c = 1; c < 17; c = c + 1) begin : g_omega_order
            assign omega_order[10 * c +: 10] = omega[10 * (16 - c) +: 10];
        end
    endgenerate

    assign omega_order[9:0] = 10'd0;

    always @(posedge clk) begin
        if (start) begin
            lambda_stream <= lambda_order;
            omega_stream  <= omega_order;
            job_failed    <= failed;
        end else begin
            lambda_stream <= {lambda_stream[9:0], lambda_stream[169:10]};
            omega_stream  <= {omega_stream[9:0], omega_stream[169:10]};
        end
    end

    // ---------------------------------------------------------------------
    // Lanes
    // ---------------------------------------------------------------------

    wire [10 * EVAL_LANES - 1:0] lane_even;
    wire [10 * EVAL_LANES - 1:0] lane_derivative;
    wire [10 * EVAL_LANES - 1:0] lane_omega;
    wire [10 * EVAL_LANES - 1:0] lane_inverse_locator;
    wire [EVAL_LANES - 1:0]      lane_failed;

    genvar l;
    generate
        for (l = 0; l < EVAL_LANES; l = l + 1) begin : g_lane

            // Slot round * EVAL_LANES + l
            reg [9:0] slot_inverse_locator;
            reg       slot_failed;
            integer   r;

            always @(*) begin
                slot_inverse_locator = 10'd0;
                slot_failed          = 1'b0;
                for (r = 0; r < ROUNDS; r = r + 1) begin
                    if (round == r[3:0]) begin
                        slot_inverse_locator = inverse_locators[10 * (r * EVAL_LANES + l) +: 10];
                        slot_failed          = job_failed[r * EVAL_LANES + l];
                    end
                end
            end

            bracken_evaluator_lane u_lane (
                .clk                  (clk),
                .first_step           (first_step),
                .odd_step             (odd_step),
                .lambda_coefficient   (lambda_stream[9:0]),
                .omega_coefficient    (omega_stream[9:0]),
                .next_inverse_locator (slot_inverse_locator),
                .next_failed          (slot_failed),
                .even_value           (lane_even[10 * l +: 10]),
                .derivative_value     (lane_derivative[10 * l +: 10]),
                .omega_value          (lane_omega[10 * l +: 10]),
                .inverse_locator      (lane_inverse_locator[10 * l +: 10]),
                .failed               (lane_failed[l])
            );
        end
    endgenerate

    // ---------------------------------------------------------------------
    // Round results, shifted out one slot per cycle
    // ---------------------------------------------------------------------

    reg [10 * EVAL_LANES - 1:0] queue_even;
    reg [10 * EVAL_LANES - 1:0] queue_derivative;
    reg [10 * EVAL_LANES - 1:0] queue_omega;
    reg [10 * EVAL_LANES - 1:0] queue_inverse_locator;
    reg [EVAL_LANES - 1:0]      queue_failed;
    reg [EVAL_LANES - 1:0]      queue_valid;

    always @(posedge clk) begin
        if (capture) begin
            queue_even            <= lane_even;
            queue_derivative      <= lane_derivative;
            queue_omega           <= lane_omega;
            queue_inverse_locator <= lane_inverse_locator;
            queue_failed          <= lane_failed;
        end else begin
            queue_even            <= queue_even >> 10;
            queue_derivative      <= queue_derivative >> 10;
            queue_omega           <= queue_omega >> 10;
            queue_inverse_locator <= queue_inverse_locator >> 10;
            queue_failed          <= queue_failed >> 1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            queue_valid <= {EVAL_LANES{1'b0}};
        else if (capture)
            queue_valid <= {EVAL_LANES{1'b1}};
        else
            queue_valid <= queue_valid >> 1;
    end

    // ---------------------------------------------------------------------
    // Root test and Forney value
    // ---------------------------------------------------------------------

    wire       result_valid;
    wire       result_root;
    wire [9:0] result_value;

    bracken_forney u_forney (
        .clk                (clk),
        .rst_n              (rst_n),
        .in_valid           (queue_valid[0]),
        .in_failed          (queue_failed[0]),
        .in_even            (queue_even[9:0]),
        .in_derivative      (queue_derivative[9:0]),
        .in_omega           (queue_omega[9:0]),
        .in_inverse_locator (queue_inverse_locator[9:0]),
        .out_valid          (result_valid),
        .out_root           (result_root),
        .out_value          (result_value)
    );

    // ---------------------------------------------------------------------
    // Results of a job
    // ---------------------------------------------------------------------

    // Slots leave the Forney pipeline in order 0 to 31, job after job, so a
    // counter names them and the staging registers shift them in from the
    // top. Slot 31 moves the whole set to the outputs, which then hold
    // until the next done. Done comes 17 ROUNDS + EVAL_LANES + 7 cycles
    // after start, 83 with 8 lanes.
    reg [4:0]   result_slot;
    reg [309:0] staged_values;
    reg [30:0]  staged_roots;
    reg [4:0]   staged_count;
    wire        last_slot = (result_slot == 5'd31);

    always @(posedge clk) begin
        if (!rst_n)
            result_slot <= 5'd0;
        else if (result_valid)
            result_slot <= result_slot + 5'd1;
    end

    always @(posedge clk) begin
        if (result_valid) begin
            staged_values <= {result_value, staged_values[309:10]};
            staged_roots  <= {result_root, staged_roots[30:1]};
        end
    end

    always @(posedge clk) begin
        if (result_valid && result_slot == 5'd0)
            staged_count <= {4'd0, result_root};
        else if (result_valid)
            staged_count <= staged_count + {4'd0, result_root};
    end

    always @(posedge clk) begin
        if (result_valid && last_slot) begin
            values     <= {result_value, staged_values};
            roots      <= {result_root, staged_roots};
            root_count <= {1'b0, staged_count} + {5'd0, result_root};
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            done <= 1'b0;
        else
            done <= result_valid && last_slot;
    end

endmodule
