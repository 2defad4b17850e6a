// ---------------------------------------------------------------------------
// verdict_spacing.sv  Verdicts come at least 136 cycles apart
// ---------------------------------------------------------------------------

module verdict_spacing (
    input wire         clk,
    input wire         rst_n,
    input wire         many_failed,
    input wire         job_valid,
    input wire [2:0]   job_context,
    input wire [4:0]   job_count,
    input wire         solver_done,
    input wire [169:0] solver_lambda,
    input wire [159:0] solver_omega,
    input wire [4:0]   solver_length,
    input wire [1:0]   correction_occupancy,
    input wire [31:0]  failed,
    input wire [319:0] inverse_locators
);

    // The control run claims one cycle more than the evaluator allows, which
    // must fail
`ifdef CONTROL
    localparam SPACING = 8'd137;
`else
    localparam SPACING = 8'd136;
`endif

    wire         evaluator_ready;
    wire         evaluator_start;
    wire         evaluator_done;
    wire [169:0] lambda;
    wire [159:0] omega;
    wire [5:0]   root_count;
    wire         verdict_valid;

    bracken_decoder_handoff #(
        .BUFFERS (2)
    ) u_handoff (
        .clk                  (clk),
        .rst_n                (rst_n),
        .many_failed          (many_failed),
        .job_valid            (job_valid),
        .job_context          (job_context),
        .job_count            (job_count),
        .job_take             (),
        .solver_done          (solver_done),
        .solver_lambda        (solver_lambda),
        .solver_omega         (solver_omega),
        .solver_length        (solver_length),
        .evaluator_ready      (evaluator_ready),
        .evaluator_done       (evaluator_done),
        .evaluator_root_count (root_count),
        .evaluator_start      (evaluator_start),
        .lambda               (lambda),
        .omega                (omega),
        .correction_occupancy (correction_occupancy),
        .verdict_valid        (verdict_valid),
        .verdict_context      (),
        .verdict_accept       ()
    );

    bracken_evaluator #(
        .EVAL_LANES (4)
    ) u_evaluator (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (evaluator_start),
        .lambda           (lambda),
        .omega            (omega),
        .failed           (failed),
        .inverse_locators (inverse_locators),
        .ready            (evaluator_ready),
        .done             (evaluator_done),
        .roots            (),
        .root_count       (root_count),
        .values           ()
    );

    // Cycles since the last two starts and the last verdict
    reg [7:0] since_start    = 8'd255;
    reg [7:0] since_previous = 8'd255;
    reg [7:0] since_verdict  = 8'd255;

    always @(posedge clk) begin
        if (evaluator_start) begin
            since_start    <= 8'd1;
            since_previous <= (since_start == 8'd255) ? 8'd255 : since_start + 8'd1;
        end else begin
            if (since_start != 8'd255) since_start <= since_start + 8'd1;
            if (since_previous != 8'd255) since_previous <= since_previous + 8'd1;
        end
        if (verdict_valid) begin
            since_verdict <= 8'd1;
        end else if (since_verdict != 8'd255) begin
            since_verdict <= since_verdict + 8'd1;
        end
    end

    // Evaluator state
    wire [1:0] records   = u_handoff.record_valid;
    wire [1:0] in_flight = u_handoff.in_flight;
    wire       running   = u_evaluator.running;
    wire [3:0] round     = u_evaluator.round;
    wire [4:0] step      = u_evaluator.step;
    wire [7:0] oldest    = records[1] ? since_previous : since_start;

    // Results in flight, as in give_up_protocol
    wire [3:0] queue_valid   = u_evaluator.queue_valid;
    wire       capture       = u_evaluator.capture;
    wire [4:0] result_slot   = u_evaluator.result_slot;
    wire [5:0] in_pipe       = queue_valid[0] + queue_valid[1] + queue_valid[2] + queue_valid[3]
                               + u_evaluator.u_forney.valid_stage1 + u_evaluator.u_forney.valid_stage2
                               + u_evaluator.u_forney.valid_stage3 + u_evaluator.u_forney.valid_stage4
                               + u_evaluator.u_forney.out_valid;
    wire [5:0] results       = result_slot + in_pipe;
    wire [3:0] rounds_loaded = round - capture;
    wire       tail_active   = capture || (in_pipe != 6'd0) || (result_slot != 5'd0) || evaluator_done;

    // Helper claims, each proved with the rest
    always @(*) begin
`ifndef CONTROL
        assert (round <= 4'd7);
        assert (step <= 5'd16);
        if (!running) begin
            assert (round == 4'd0);
            assert (step == 5'd0);
        end
        if (running) begin
            assert (since_start == 8'd17 * round + step + 8'd1);
        end
        assert (in_flight == records[0] + records[1] + verdict_valid);
        assert (results[4:0] == {rounds_loaded[2:0], 2'b00});
        if (running && (round != 4'd0)) begin
            assert (results < 6'd32);
        end
        assert (records[1] == (running && (round == 4'd0) && tail_active));
        assert (records[0] == (running || tail_active));
        if (records[0] && !running) begin
            assert (since_start >= 8'd137);
        end
        if (evaluator_done) begin
            assert (oldest == 8'd147);
        end
        if (records[1]) begin
            assert (records[0]);
            assert (running);
            assert ({1'b0, since_previous} >= {1'b0, since_start} + 9'd136);
        end
        if (records[0]) begin
            assert (oldest <= 8'd147);
            assert ({1'b0, since_verdict} + 9'd12 >= {1'b0, oldest});
        end
        if (records[1] || (in_flight == 2'd2)) begin
            assert (since_verdict >= 8'd124);
        end
`endif
        if (verdict_valid) begin
            assert (since_verdict >= SPACING);
        end
    end

endmodule
