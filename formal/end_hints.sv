// ---------------------------------------------------------------------------
// end_hints.sv  Retry hints against the end-of-hints select mutant
// ---------------------------------------------------------------------------

module end_hints (
    input wire         clk,
    input wire         rst_n,
    input wire         pins_rst_n,
    input wire [2:0]   cf_retry_max,
    input wire         track_start,
    input wire         pass_start,
    input wire         pass_done,
    input wire         uncorrected,
    input wire [31:0]  uncorrected_erasures,
    input wire         corrections_idle,
    input wire [31:0]  failed,
    input wire [319:0] positions,
    input wire [2:0]   flags,
    input wire         hint_credit_ready,
    input wire         rh_ready
);

    localparam PHASE_IDLE  = 3'd0;
    localparam PHASE_CLOSE = 3'd4;

    wire        gold_spend,      gate_spend;
    wire        gold_valid,      gate_valid;
    wire [16:0] gold_data,       gate_data;
    wire        gold_pass_end,   gate_pass_end;
    wire        gold_track_done, gate_track_done;
    wire        gold_credit,     gate_credit;
    wire        gold_pin_valid,  gate_pin_valid;
    wire [16:0] gold_pin_data,   gate_pin_data;

    bracken_retry_hints gold (
        .clk                  (clk),
        .rst_n                (rst_n),
        .cf_retry_max         (cf_retry_max),
        .track_start          (track_start),
        .pass_start           (pass_start),
        .pass_done            (pass_done),
        .uncorrected          (uncorrected),
        .uncorrected_erasures (uncorrected_erasures),
        .corrections_idle     (corrections_idle),
        .failed               (failed),
        .positions            (positions),
        .flags                (flags),
        .hint_credit_ready    (hint_credit_ready),
        .hint_spend           (gold_spend),
        .rh_valid             (gold_valid),
        .rh_data              (gold_data),
        .st_pass_end          (gold_pass_end),
        .st_track_done        (gold_track_done)
    );

    bracken_retry_hints_mutant gate (
        .clk                  (clk),
        .rst_n                (rst_n),
        .cf_retry_max         (cf_retry_max),
        .track_start          (track_start),
        .pass_start           (pass_start),
        .pass_done            (pass_done),
        .uncorrected          (uncorrected),
        .uncorrected_erasures (uncorrected_erasures),
        .corrections_idle     (corrections_idle),
        .failed               (failed),
        .positions            (positions),
        .flags                (flags),
        .hint_credit_ready    (hint_credit_ready),
        .hint_spend           (gate_spend),
        .rh_valid             (gate_valid),
        .rh_data              (gate_data),
        .st_pass_end          (gate_pass_end),
        .st_track_done        (gate_track_done)
    );

    // Pins of the top, each copy behind its own hints queue. The top resets
    // the queue two cycles ahead of the decoder, so it has a reset of its own.
    bracken_hints_out gold_pins (
        .clk        (clk),
        .rst_n      (pins_rst_n),
        .hint_valid (gold_valid),
        .hint_data  (gold_data),
        .rh_credit  (gold_credit),
        .rh_valid   (gold_pin_valid),
        .rh_ready   (rh_ready),
        .rh_data    (gold_pin_data)
    );

    bracken_hints_out gate_pins (
        .clk        (clk),
        .rst_n      (pins_rst_n),
        .hint_valid (gate_valid),
        .hint_data  (gate_data),
        .rh_credit  (gate_credit),
        .rh_valid   (gate_pin_valid),
        .rh_ready   (rh_ready),
        .rh_data    (gate_pin_data)
    );

    // Pass protocol at the decoder
    // No pass starts and no interleave is given up while a pass end is under
    // way. Both are taken here as assumptions, and give_up_protocol.sby
    // proves both on the top.
    always @(*) begin
        if (gold.phase != PHASE_IDLE) begin
            assume (!pass_start);
            assume (!uncorrected);
        end
    end

    // Outputs
    always @(*) begin
        assert (gold_spend      == gate_spend);
        assert (gold_pass_end   == gate_pass_end);
        assert (gold_track_done == gate_track_done);
        assert (gold_credit     == gate_credit);
        assert (gold_pin_valid  == gate_pin_valid);
        assert (gold_pin_data   == gate_pin_data);
    end

`ifndef OUTPUTS_ONLY

    // Records
    // While the pass end waits in phase close, the mutant's register already
    // holds the end-of-hints record that the original writes on its send.
    always @(*) begin
        assert (gold_valid == gate_valid);
        if (gold_valid) begin
            assert (gold_data == gate_data);
        end
        if (gold.phase == PHASE_CLOSE) begin
            assert (gate.rh_data == {2'd1, gold.uncorrected_count, 3'b000});
        end
        if (gold_pins.in_valid) begin
            assert (gold_pins.in_data == gate_pins.in_data);
        end
    end

    // Copies agree elsewhere
    always @(*) begin
        assert (gold.uncorrected_count == gate.uncorrected_count);
        assert (gold.slot_counts       == gate.slot_counts);
        assert (gold.phase             == gate.phase);
        assert (gold.retries           == gate.retries);
        assert (gold.closing_track     == gate.closing_track);
        assert (gold.remaining         == gate.remaining);
        assert (gold.scan_step         == gate.scan_step);
        assert (gold.candidate_valid   == gate.candidate_valid);
        assert (gold.candidate_slot    == gate.candidate_slot);
        assert (gold.candidate_count   == gate.candidate_count);
        assert (gold.best_valid        == gate.best_valid);
        assert (gold.best_slot         == gate.best_slot);
        assert (gold.best_count        == gate.best_count);
        assert (gold.st_pass_end       == gate.st_pass_end);
        assert (gold.st_track_done     == gate.st_track_done);
        assert (gold_pins.in_valid      == gate_pins.in_valid);
        assert (gold_pins.store_data[0] == gate_pins.store_data[0]);
        assert (gold_pins.store_data[1] == gate_pins.store_data[1]);
        assert (gold_pins.store_data[2] == gate_pins.store_data[2]);
        assert (gold_pins.store_data[3] == gate_pins.store_data[3]);
        assert (gold_pins.read_pointer  == gate_pins.read_pointer);
        assert (gold_pins.write_pointer == gate_pins.write_pointer);
        assert (gold_pins.count         == gate_pins.count);
    end

`endif

endmodule
