// ---------------------------------------------------------------------------
// bracken_decoder.v  Decoder partition: solver, evaluator and retry sequencer
// ---------------------------------------------------------------------------

`include "bracken_defines.vh"

module bracken_decoder #(
    parameter EVAL_LANES = `BRACKEN_EVAL_LANES
) (
    input  wire                           clk,
    input  wire                           rst_n,
    input  wire                           scan_en,
    input  wire [`BRACKEN_DEC_CHAINS-1:0] scan_in,
    output wire [`BRACKEN_DEC_CHAINS-1:0] scan_out,

    input  wire [11:0]                    cf_sector_len,
    input  wire [2:0]                     cf_retry_max,

    input  wire                           dd_track_start,
    input  wire                           dd_hdr_valid,
    input  wire [2:0]                     dd_hdr_kind,
    input  wire [4:0]                     dd_hdr_slot,
    input  wire [9:0]                     dd_hdr_position,
    input  wire [2:0]                     dd_flags,
    input  wire                           dd_pass_start,

    input  wire                           dd_valid,
    input  wire [1:0]                     dd_kind,
    input  wire [11:0]                    dd_interleave,
    input  wire [2:0]                     dd_list,
    input  wire [4:0]                     dd_count,
    input  wire [31:0]                    dd_erasures,
    input  wire [159:0]                   dd_t,
    input  wire [159:0]                   dd_gamma,

    output wire                           rq_valid,
    output wire                           rq_kind,
    output wire [11:0]                    rq_interleave,
    output wire [2:0]                     rq_list,

    output wire                           cx_valid,
    output wire                           cx_last,
    output wire [31:0]                    cx_data,
    input  wire [1:0]                     cx_credit,

    output wire                           rh_valid,
    output wire [16:0]                    rh_data,
    input  wire                           rh_credit,

    output wire                           st_pass_end,
    output wire                           st_track_done
);

    // The evaluator's start-to-done time grows past two jobs of 34 cycles at
    // 16 lanes, so a third correction buffer keeps that rate.
    localparam CORRECTION_BUFFERS = (EVAL_LANES > 8) ? 3 : 2;

    // Response queue entries, each reserved by a solve request
    localparam QUEUE_DEPTH = 4;

    // Chains are stitched into the netlist after synthesis
    assign scan_out = {`BRACKEN_DEC_CHAINS{1'b0}};

    // -----------------------------------------------------------------------
    // Input registers, response queue and credits
    // -----------------------------------------------------------------------

    wire         track_start;
    wire         header_valid;
    wire [2:0]   header_kind;
    wire [4:0]   header_slot;
    wire [9:0]   header_position;
    wire [2:0]   flags;
    wire         pass_start;

    wire         response_valid;
    wire [1:0]   response_kind;
    wire [1:0]   response_slice;
    wire [31:0]  response_erasures;
    wire [2:0]   response_context;

    wire         job_valid;
    wire [2:0]   job_context;
    wire [4:0]   job_count;
    wire [159:0] job_t;
    wire [159:0] job_gamma;
    wire         job_take;

    wire         correction_spend;
    wire         correction_credit_ready;
    wire         correction_credits_full;
    wire         hint_spend;
    wire         hint_credit_ready;

    bracken_decoder_input #(
        .DEPTH (QUEUE_DEPTH)
    ) u_input (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .dd_track_start          (dd_track_start),
        .dd_hdr_valid            (dd_hdr_valid),
        .dd_hdr_kind             (dd_hdr_kind),
        .dd_hdr_slot             (dd_hdr_slot),
        .dd_hdr_position         (dd_hdr_position),
        .dd_flags                (dd_flags),
        .dd_pass_start           (dd_pass_start),
        .dd_valid                (dd_valid),
        .dd_kind                 (dd_kind),
        .dd_slice                (dd_interleave[1:0]),
        .dd_count                (dd_count),
        .dd_erasures             (dd_erasures),
        .dd_t                    (dd_t),
        .dd_gamma                (dd_gamma),
        .cx_credit               (cx_credit),
        .rh_credit               (rh_credit),
        .track_start             (track_start),
        .header_valid            (header_valid),
        .header_kind             (header_kind),
        .header_slot             (header_slot),
        .header_position         (header_position),
        .flags                   (flags),
        .pass_start              (pass_start),
        .response_valid          (response_valid),
        .response_kind           (response_kind),
        .response_slice          (response_slice),
        .response_erasures       (response_erasures),
        .response_context        (response_context),
        .job_valid               (job_valid),
        .job_context             (job_context),
        .job_count               (job_count),
        .job_t                   (job_t),
        .job_gamma               (job_gamma),
        .job_take                (job_take),
        .correction_spend        (correction_spend),
        .correction_credit_ready (correction_credit_ready),
        .correction_credits_full (correction_credits_full),
        .hint_spend              (hint_spend),
        .hint_credit_ready       (hint_credit_ready)
    );

    // -----------------------------------------------------------------------
    // Slot table
    // -----------------------------------------------------------------------

    wire [31:0]  failed;
    wire [5:0]   failed_count;
    wire [319:0] positions;
    wire [319:0] inverse_locators;

    bracken_decoder_slots u_slots (
        .clk              (clk),
        .rst_n            (rst_n),
        .track_start      (track_start),
        .header_valid     (header_valid),
        .header_kind      (header_kind),
        .header_slot      (header_slot),
        .header_position  (header_position),
        .failed           (failed),
        .failed_count     (failed_count),
        .positions        (positions),
        .inverse_locators (inverse_locators)
    );

    // -----------------------------------------------------------------------
    // Configuration registers
    // -----------------------------------------------------------------------

    // The working copy in the top changes only between tracks, but its wires
    // cross the channel, so it is captured here before any compare.
    reg [11:0] sector_len;
    reg [2:0]  retry_max;

    always @(posedge clk) begin
        sector_len <= cf_sector_len;
        retry_max  <= cf_retry_max;
    end

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------

    wire         verdict_valid;
    wire [2:0]   verdict_context;
    wire         verdict_accept;
    wire [11:0]  verdict_interleave;
    wire         many_failed;
    wire         uncorrected;
    wire [31:0]  uncorrected_erasures;
    wire         pass_done;

    bracken_sequencer #(
        .RESERVE_LIMIT (QUEUE_DEPTH)
    ) u_sequencer (
        .clk                  (clk),
        .rst_n                (rst_n),
        .cf_sector_len        (sector_len),
        .pass_start           (pass_start),
        .failed_count         (failed_count),
        .response_valid       (response_valid),
        .response_kind        (response_kind),
        .response_slice       (response_slice),
        .response_erasures    (response_erasures),
        .response_context     (response_context),
        .job_take             (job_take),
        .verdict_valid        (verdict_valid),
        .verdict_context      (verdict_context),
        .verdict_accept       (verdict_accept),
        .verdict_interleave   (verdict_interleave),
        .rq_valid             (rq_valid),
        .rq_kind              (rq_kind),
        .rq_interleave        (rq_interleave),
        .rq_list              (rq_list),
        .many_failed          (many_failed),
        .uncorrected          (uncorrected),
        .uncorrected_erasures (uncorrected_erasures),
        .pass_done            (pass_done)
    );

    // -----------------------------------------------------------------------
    // Solver
    // -----------------------------------------------------------------------

    wire         solver_done;
    wire [169:0] solver_lambda;
    wire [159:0] solver_omega;
    wire [4:0]   solver_length;

    bracken_solver u_solver (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (job_take),
        .in_t     (job_t),
        .in_gamma (job_gamma),
        .in_count (job_count),
        .busy     (),
        .done     (solver_done),
        .lambda   (solver_lambda),
        .omega    (solver_omega),
        .length   (solver_length)
    );

    // -----------------------------------------------------------------------
    // Hand-off and verdict
    // -----------------------------------------------------------------------

    wire         evaluator_ready;
    wire         evaluator_start;
    wire         evaluator_done;
    wire [169:0] evaluator_lambda;
    wire [159:0] evaluator_omega;
    wire [5:0]   evaluator_root_count;
    wire [319:0] evaluator_values;
    wire [1:0]   correction_occupancy;

    bracken_decoder_handoff #(
        .BUFFERS (CORRECTION_BUFFERS)
    ) u_handoff (
        .clk                  (clk),
        .rst_n                (rst_n),
        .many_failed          (many_failed),
        .job_valid            (job_valid),
        .job_context          (job_context),
        .job_count            (job_count),
        .job_take             (job_take),
        .solver_done          (solver_done),
        .solver_lambda        (solver_lambda),
        .solver_omega         (solver_omega),
        .solver_length        (solver_length),
        .evaluator_ready      (evaluator_ready),
        .evaluator_done       (evaluator_done),
        .evaluator_root_count (evaluator_root_count),
        .evaluator_start      (evaluator_start),
        .lambda               (evaluator_lambda),
        .omega                (evaluator_omega),
        .correction_occupancy (correction_occupancy),
        .verdict_valid        (verdict_valid),
        .verdict_context      (verdict_context),
        .verdict_accept       (verdict_accept)
    );

    // -----------------------------------------------------------------------
    // Evaluator
    // -----------------------------------------------------------------------

    bracken_evaluator #(
        .EVAL_LANES (EVAL_LANES)
    ) u_evaluator (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (evaluator_start),
        .lambda           (evaluator_lambda),
        .omega            (evaluator_omega),
        .failed           (failed),
        .inverse_locators (inverse_locators),
        .ready            (evaluator_ready),
        .done             (evaluator_done),
        .roots            (),
        .root_count       (evaluator_root_count),
        .values           (evaluator_values)
    );

    // -----------------------------------------------------------------------
    // Corrections
    // -----------------------------------------------------------------------

    bracken_correction_queue #(
        .BUFFERS (CORRECTION_BUFFERS)
    ) u_corrections (
        .clk                (clk),
        .rst_n              (rst_n),
        .verdict_valid      (verdict_valid),
        .verdict_accept     (verdict_accept),
        .verdict_interleave (verdict_interleave),
        .values             (evaluator_values),
        .positions          (positions),
        .credit_ready       (correction_credit_ready),
        .credit_spend       (correction_spend),
        .occupancy          (correction_occupancy),
        .cx_valid           (cx_valid),
        .cx_last            (cx_last),
        .cx_data            (cx_data)
    );

    // -----------------------------------------------------------------------
    // Retry hints and pass end
    // -----------------------------------------------------------------------

    wire corrections_idle = correction_credits_full && (correction_occupancy == 2'd0);

    bracken_retry_hints u_hints (
        .clk                  (clk),
        .rst_n                (rst_n),
        .cf_retry_max         (retry_max),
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
        .hint_spend           (hint_spend),
        .rh_valid             (rh_valid),
        .rh_data              (rh_data),
        .st_pass_end          (st_pass_end),
        .st_track_done        (st_track_done)
    );

endmodule
