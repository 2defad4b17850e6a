// ---------------------------------------------------------------------------
// solver_mask.sv  Solver against its element-21 mask mutant
// ---------------------------------------------------------------------------

module solver_mask (
    input wire         clk,
    input wire         rst_n,
    input wire         start,
    input wire [159:0] in_t,
    input wire [159:0] in_gamma,
    input wire [4:0]   in_count
);

    wire         gold_busy,   gate_busy;
    wire         gold_done,   gate_done;
    wire [169:0] gold_lambda, gate_lambda;
    wire [159:0] gold_omega,  gate_omega;
    wire [4:0]   gold_length, gate_length;

    bracken_solver gold (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (start),
        .in_t     (in_t),
        .in_gamma (in_gamma),
        .in_count (in_count),
        .busy     (gold_busy),
        .done     (gold_done),
        .lambda   (gold_lambda),
        .omega    (gold_omega),
        .length   (gold_length)
    );

    bracken_solver_mutant gate (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (start),
        .in_t     (in_t),
        .in_gamma (in_gamma),
        .in_count (in_count),
        .busy     (gate_busy),
        .done     (gate_done),
        .lambda   (gate_lambda),
        .omega    (gate_omega),
        .length   (gate_length)
    );

    // Outputs
    always @(*) begin
        assert (gold_busy   == gate_busy);
        assert (gold_done   == gate_done);
        assert (gold_lambda == gate_lambda);
        assert (gold_omega  == gate_omega);
        assert (gold_length == gate_length);
    end

    // Sequencing of the original
    // While busy the marker stands at cell (14 - step) mod 33, which never
    // reaches cell 21. A start under reset or a reset in mid-solve leaves
    // the discrepancy loaded for one idle cycle, so the auxiliary registers
    // are compared for one cycle after any start or busy cycle.
    reg live = 1'b0;

    always @(posedge clk) begin
        live <= start || gold.busy;
    end

    wire [4:0]  step     = gold.step;
    wire [5:0]  position = (step <= 5'd14) ? 6'd14 - {1'b0, step} : 6'd47 - {1'b0, step};
    wire [32:0] marker   = 33'd1 << position;

    always @(*) begin
        if (gold.busy) begin
            assert (step <= 5'd15);
            assert (gold.mask == marker);
        end
    end

    genvar g;
    generate
        for (g = 0; g < 7; g = g + 1) begin : idle_group
            always @(*) begin
                if (!live) begin
                    assert (gold.group[g].discrepancy == 10'd0);
                end
                assert (gold.group[g].discrepancy == gate.group[g].discrepancy);
                assert (gold.group[g].gamma       == gate.group[g].gamma);
                assert (gold.group[g].ahead       == gate.group[g].ahead);
                assert (gold.group[g].rotate      == gate.group[g].rotate);
            end
        end
    endgenerate

    // Copies agree, the masks while busy and the auxiliary registers while live
    always @(*) begin
        assert (gold.step            == gate.step);
        assert (gold.erasures        == gate.erasures);
        assert (gold.k               == gate.k);
        assert (gold.register_length == gate.register_length);
        assert (gold.delta           == gate.delta);
        if (gold.busy) begin
            assert (gold.mask == gate.mask);
        end
    end

    genvar c;
    generate
        for (c = 0; c < 33; c = c + 1) begin : busy_cell
            always @(*) begin
                if (live) begin
                    assert (gold.element[c].u_element.theta == gate.element[c].u_element.theta);
                end
            end
        end
    endgenerate

endmodule
