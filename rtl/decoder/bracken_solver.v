// ---------------------------------------------------------------------------
// bracken_solver.v  Errata key-equation solver, reformulated inversionless BM
// ---------------------------------------------------------------------------

module bracken_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [159:0] in_t,
    input  wire [159:0] in_gamma,
    input  wire [4:0]   in_count,
    output reg          busy,
    output reg          done,
    output wire [169:0] lambda,
    output wire [159:0] omega,
    output wire [4:0]   length
);

    localparam CELLS      = 33;
    localparam GROUP_SIZE = 5;
    localparam GROUPS     = (CELLS + GROUP_SIZE - 1) / GROUP_SIZE;
    localparam LAST_STEP  = 5'd15;
    localparam MASK_CELL  = 14;

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    // Cell c of the ring holds coefficient (c + step) mod 33 of
    // D(x) = (S(x) Lambda(x) mod x^16) + x^16 Lambda(x), so the discrepancy is
    // always in cell 0. The first f steps only rotate the ring, which leaves
    // Lambda in cells 0 to 16 and Omega in cells 17 to 32 after 16 steps
    // whatever f is.
    reg  [4:0] step;
    reg  [4:0] erasures;
    wire [4:0] step_next;
    wire       running;
    wire       iterate_next;

    assign step_next    = step + 5'd1;
    assign running      = busy && (step != LAST_STEP);
    assign iterate_next = start ? (in_count == 5'd0) : (running && (step_next >= erasures));

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            busy <= start || running;
            done <= busy && (step == LAST_STEP);
        end
    end

    always @(posedge clk) begin
        if (start) begin
            step     <= 5'd0;
            erasures <= in_count;
        end else if (busy) begin
            step <= step_next;
        end
    end

    // ------------------------------------------------------------------------
    // Initial ring contents
    // ------------------------------------------------------------------------

    wire [10*CELLS-1:0] load_delta;
    wire [10*CELLS-1:0] load_theta;

    // The auxiliary copy starts with T_15 cleared, as the mask keeps it.
    assign load_delta = {in_gamma, 10'd1, in_t};
    assign load_theta = {in_gamma, 10'd1, 10'd0, in_t[149:0]};

    // ------------------------------------------------------------------------
    // Replicated discrepancy and control
    // ------------------------------------------------------------------------

    // Every group of processing elements reads its own copy of the
    // discrepancy, gamma, the sign of k and the rotate flag, so that no
    // register output fans out to the whole array. While idle both the
    // discrepancy and gamma are zero, so the ring clears and stops toggling.
    wire [10*GROUPS-1:0] group_discrepancy;
    wire [10*GROUPS-1:0] group_gamma;
    wire [GROUPS-1:0]    group_decide;
    wire [GROUPS-1:0]    group_exchange;
    wire [GROUPS-1:0]    group_rotate;
    wire [9:0]           first_update;

    reg  signed [4:0]    k;
    wire signed [4:0]    k_next;
    reg         [4:0]    register_length;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            (* keep *) reg [9:0] discrepancy;
            (* keep *) reg [9:0] gamma;
            (* keep *) reg       ahead;
            (* keep *) reg       rotate;

            assign group_discrepancy[10*g+9:10*g] = discrepancy;
            assign group_gamma[10*g+9:10*g]       = gamma;
            assign group_rotate[g]                = rotate;
            assign group_decide[g]                = (|discrepancy) && ahead;
            assign group_exchange[g]              = group_rotate[g] || group_decide[g];

            (* keep *) always @(posedge clk) begin
                discrepancy <= iterate_next ? first_update : 10'd0;
                rotate      <= !iterate_next;
                ahead       <= !k_next[4];
            end

            (* keep *) always @(posedge clk) begin
                if (start) begin
                    gamma <= 10'd1;
                end else if (!running) begin
                    gamma <= 10'd0;
                end else if (group_decide[g]) begin
                    gamma <= discrepancy;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register length
    // ------------------------------------------------------------------------

    // k = r + f - 2L, so k >= 0 is the errata condition 2L <= r + f. It stays
    // within -15 to 15 while decisions are taken, so five bits are enough.
    assign k_next = start           ? 5'sd0 :
                    group_decide[0] ? ~k :
                    group_rotate[0] ? k :
                                      k + 5'sd1;

    always @(posedge clk) begin
        k <= k_next;
    end

    always @(posedge clk) begin
        if (start) begin
            register_length <= in_count;
        end else if (group_decide[0]) begin
            register_length <= step_next + erasures - register_length;
        end
    end

    // ------------------------------------------------------------------------
    // Processing elements
    // ------------------------------------------------------------------------

    wire [10*CELLS-1:0] delta;
    wire [10*CELLS-1:0] delta_update;
    wire [CELLS-1:0]    mask;

    assign first_update = delta_update[9:0];

    genvar c;
    generate
        for (c = 0; c < CELLS; c = c + 1) begin : element
            bracken_solver_element u_element (
                .clk          (clk),
                .load         (start),
                .load_delta   (load_delta[10*c+9:10*c]),
                .load_theta   (load_theta[10*c+9:10*c]),
                .load_mask    (c == MASK_CELL),
                .next_delta   (delta[10*((c+1)%CELLS)+9:10*((c+1)%CELLS)]),
                .next_mask    (mask[(c+1)%CELLS]),
                .gamma        (group_gamma[10*(c/GROUP_SIZE)+9:10*(c/GROUP_SIZE)]),
                .discrepancy  (group_discrepancy[10*(c/GROUP_SIZE)+9:10*(c/GROUP_SIZE)]),
                .exchange     (group_exchange[c/GROUP_SIZE]),
                .delta_update (delta_update[10*c+9:10*c]),
                .delta        (delta[10*c+9:10*c]),
                .mask         (mask[c])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    assign lambda = delta[169:0];
    assign omega  = delta[329:170];
    assign length = register_length;

endmodule
