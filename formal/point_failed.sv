// ---------------------------------------------------------------------------
// point_failed.sv  Evaluator against its lane-0 point_failed mutant
// ---------------------------------------------------------------------------

module point_failed (
    input wire         clk,
    input wire         rst_n,
    input wire         start_request,
    input wire [169:0] lambda,
    input wire [159:0] omega,
    input wire [31:0]  failed,
    input wire [319:0] inverse_locators
);

    // The hand-off starts the evaluator only while it is ready, as
    // evaluator_start.sby proves, so both copies see only such starts.
    wire         gold_ready, gate_ready;
    wire         gold_done,  gate_done;
    wire [31:0]  gold_roots, gate_roots;
    wire [5:0]   gold_count, gate_count;
    wire [319:0] gold_values, gate_values;
    wire         start = start_request && gold_ready;

    bracken_evaluator gold (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (start),
        .lambda           (lambda),
        .omega            (omega),
        .failed           (failed),
        .inverse_locators (inverse_locators),
        .ready            (gold_ready),
        .done             (gold_done),
        .roots            (gold_roots),
        .root_count       (gold_count),
        .values           (gold_values)
    );

    bracken_evaluator_mutant gate (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (start),
        .lambda           (lambda),
        .omega            (omega),
        .failed           (failed),
        .inverse_locators (inverse_locators),
        .ready            (gate_ready),
        .done             (gate_done),
        .roots            (gate_roots),
        .root_count       (gate_count),
        .values           (gate_values)
    );

    // Outputs
    always @(*) begin
        assert (gold_ready  == gate_ready);
        assert (gold_done   == gate_done);
        assert (gold_roots  == gate_roots);
        assert (gold_count  == gate_count);
        assert (gold_values == gate_values);
    end

    // Round of the original
    // From step 1 to step 16 of a round the original's lane 0 holds the
    // failed mark of its slot, which the mutant loads again in every one of
    // those steps, so the two agree when the round is captured.
    reg first_cycle = 1'b1;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    wire slot_failed = gold.g_lane[0].slot_failed;

    always @(*) begin
        assert (gold.round <= 4'd7);
        if (gold.running) begin
            assert (gold.step <= 5'd16);
        end
        if (!first_cycle) begin
            assert (gold.first_step == (gold.step == 5'd0));
        end
        if (gold.running && !gold.first_step) begin
            assert (gold.g_lane[0].u_lane.point_failed == slot_failed);
        end
        if (gold.capture) begin
            assert (gold.g_lane[0].u_lane.point_failed == gate.g_lane[0].u_lane.point_failed);
        end
    end

    // Copies agree elsewhere
    always @(*) begin
        assert (gold.running               == gate.running);
        assert (gold.step                  == gate.step);
        assert (gold.round                 == gate.round);
        assert (gold.first_step            == gate.first_step);
        assert (gold.odd_step              == gate.odd_step);
        assert (gold.capture               == gate.capture);
        assert (gold.lambda_stream         == gate.lambda_stream);
        assert (gold.omega_stream          == gate.omega_stream);
        assert (gold.job_failed            == gate.job_failed);
        assert (gold.queue_even            == gate.queue_even);
        assert (gold.queue_derivative      == gate.queue_derivative);
        assert (gold.queue_omega           == gate.queue_omega);
        assert (gold.queue_inverse_locator == gate.queue_inverse_locator);
        assert (gold.queue_failed          == gate.queue_failed);
        assert (gold.queue_valid           == gate.queue_valid);
        assert (gold.result_slot           == gate.result_slot);
        assert (gold.staged_values         == gate.staged_values);
        assert (gold.staged_roots          == gate.staged_roots);
        assert (gold.staged_count          == gate.staged_count);
    end

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            always @(*) begin
                assert (gold.g_lane[l].u_lane.point        == gate.g_lane[l].u_lane.point);
                assert (gold.g_lane[l].u_lane.point_square == gate.g_lane[l].u_lane.point_square);
                assert (gold.g_lane[l].u_lane.lambda_sum   == gate.g_lane[l].u_lane.lambda_sum);
                assert (gold.g_lane[l].u_lane.even_sum     == gate.g_lane[l].u_lane.even_sum);
                assert (gold.g_lane[l].u_lane.omega_sum    == gate.g_lane[l].u_lane.omega_sum);
                if (l != 0) begin
                    assert (gold.g_lane[l].u_lane.point_failed == gate.g_lane[l].u_lane.point_failed);
                end
            end
        end
    endgenerate

    always @(*) begin
        assert (gold.u_forney.odd_stage1    == gate.u_forney.odd_stage1);
        assert (gold.u_forney.even_stage1   == gate.u_forney.even_stage1);
        assert (gold.u_forney.omega_stage1  == gate.u_forney.omega_stage1);
        assert (gold.u_forney.failed_stage1 == gate.u_forney.failed_stage1);
        assert (gold.u_forney.valid_stage1  == gate.u_forney.valid_stage1);
        assert (gold.u_forney.omega_stage2  == gate.u_forney.omega_stage2);
        assert (gold.u_forney.root_stage2   == gate.u_forney.root_stage2);
        assert (gold.u_forney.valid_stage2  == gate.u_forney.valid_stage2);
        assert (gold.u_forney.omega_stage3  == gate.u_forney.omega_stage3);
        assert (gold.u_forney.omega_stage4  == gate.u_forney.omega_stage4);
        assert (gold.u_forney.root_stage3   == gate.u_forney.root_stage3);
        assert (gold.u_forney.root_stage4   == gate.u_forney.root_stage4);
        assert (gold.u_forney.valid_stage3  == gate.u_forney.valid_stage3);
        assert (gold.u_forney.valid_stage4  == gate.u_forney.valid_stage4);
        assert (gold.u_forney.out_valid     == gate.u_forney.out_valid);
        assert (gold.u_forney.out_root      == gate.u_forney.out_root);
        assert (gold.u_forney.out_value     == gate.u_forney.out_value);
        assert (gold.u_forney.u_inverse.power3_stage1   == gate.u_forney.u_inverse.power3_stage1);
        assert (gold.u_forney.u_inverse.operand_stage1  == gate.u_forney.u_inverse.operand_stage1);
        assert (gold.u_forney.u_inverse.power15_stage2  == gate.u_forney.u_inverse.power15_stage2);
        assert (gold.u_forney.u_inverse.operand_stage2  == gate.u_forney.u_inverse.operand_stage2);
        assert (gold.u_forney.u_inverse.power255_stage3 == gate.u_forney.u_inverse.power255_stage3);
        assert (gold.u_forney.u_inverse.operand_stage3  == gate.u_forney.u_inverse.operand_stage3);
        assert (gold.u_forney.u_inverse.inverse         == gate.u_forney.u_inverse.inverse);
    end

endmodule
