// ---------------------------------------------------------------------------
// bracken_decoder_handoff.v  Solver to evaluator hand-off and list verdict
// ---------------------------------------------------------------------------

module bracken_decoder_handoff #(
    parameter BUFFERS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         many_failed,

    input  wire         job_valid,
    input  wire [2:0]   job_context,
    input  wire [4:0]   job_count,
    output wire         job_take,

    input  wire         solver_done,
    input  wire [169:0] solver_lambda,
    input  wire [159:0] solver_omega,
    input  wire [4:0]   solver_length,

    input  wire         evaluator_ready,
    input  wire         evaluator_done,
    input  wire [5:0]   evaluator_root_count,
    output wire         evaluator_start,
    output reg  [169:0] lambda,
    output reg  [159:0] omega,

    input  wire [1:0]   correction_occupancy,

    output reg          verdict_valid,
    output reg  [2:0]   verdict_context,
    output reg          verdict_accept
);

    // -----------------------------------------------------------------------
    // Solve in progress
    // -----------------------------------------------------------------------

    reg       solving;
    reg [2:0] solve_context;
    reg [4:0] solve_count;
    reg       handoff_full;

    // The hand-off register is empty from the start of a solve until its
    // result, so the solver output is always taken when done is 1.
    assign job_take = job_valid && !solving && !handoff_full;

    always @(posedge clk) begin
        if (!rst_n) begin
            solving <= 1'b0;
        end else if (job_take) begin
            solving <= 1'b1;
        end else if (solver_done) begin
            solving <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (job_take) begin
            solve_context <= job_context;
            solve_count   <= job_count;
        end
    end

    // -----------------------------------------------------------------------
    // Hand-off register
    // -----------------------------------------------------------------------

    reg [2:0] handoff_context;
    reg [4:0] handoff_count;
    reg [4:0] handoff_length;

    always @(posedge clk) begin
        if (!rst_n) begin
            handoff_full <= 1'b0;
        end else if (solver_done) begin
            handoff_full <= 1'b1;
        end else if (evaluator_start) begin
            handoff_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (solver_done) begin
            lambda          <= solver_lambda;
            omega           <= solver_omega;
            handoff_context <= solve_context;
            handoff_count   <= solve_count;
            handoff_length  <= solver_length;
        end
    end

    // Degree of Lambda
    reg [4:0] degree;
    integer   d;

    always @(*) begin
        degree = 5'd0;
        for (d = 1; d <= 16; d = d + 1) begin
            if (lambda[10*d +: 10] != 10'd0) begin
                degree = d[4:0];
            end
        end
    end

    // Acceptance terms known before the root search, 2 L_e - f = 2e + f
    wire [5:0] syndromes_used    = {handoff_length, 1'b0} - {1'b0, handoff_count};
    wire [5:0] syndromes_allowed = many_failed ? 6'd14 : 6'd16;
    wire       shape_ok          = (degree == handoff_length) && (syndromes_used <= syndromes_allowed);

    // -----------------------------------------------------------------------
    // Evaluation in flight
    // -----------------------------------------------------------------------

    // A job is counted from its start until its verdict, and each accepted job
    // may fill a correction buffer, so a new job starts only while a buffer is
    // sure to be free for it.
    reg [1:0] in_flight;

    assign evaluator_start = handoff_full && evaluator_ready
                             && (({1'b0, in_flight} + {1'b0, correction_occupancy}) < BUFFERS);

    always @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= 2'd0;
        end else begin
            in_flight <= in_flight + {1'b0, evaluator_start} - {1'b0, verdict_valid};
        end
    end

    // Job records, oldest in entry 0
    wire [9*BUFFERS-1:0] record;
    wire [9*BUFFERS-1:0] record_following = record >> 9;
    reg  [BUFFERS-1:0]   record_valid;

    wire [8:0]         record_new     = {handoff_context, handoff_length, shape_ok};
    wire               record_pop     = evaluator_done;
    wire [BUFFERS-1:0] record_shifted = record_pop ? (record_valid >> 1) : record_valid;
    wire [BUFFERS-1:0] record_write   = {BUFFERS{evaluator_start}} & ~record_shifted
                                        & {record_shifted[BUFFERS-2:0], 1'b1};

    always @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= {BUFFERS{1'b0}};
        end else begin
            record_valid <= record_shifted | record_write;
        end
    end

    genvar g;
    generate
        for (g = 0; g < BUFFERS; g = g + 1) begin : job_record
            reg [8:0] data;

            always @(posedge clk) begin
                if (record_write[g]) begin
                    data <= record_new;
                end else if (record_pop) begin
                    data <= record_following[9*g +: 9];
                end
            end

            assign record[9*g +: 9] = data;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Verdict
    // -----------------------------------------------------------------------

    wire [2:0] record_context = record[8:6];
    wire [4:0] record_length  = record[5:1];
    wire       record_shape   = record[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
        end else begin
            verdict_valid <= evaluator_done;
        end
    end

    always @(posedge clk) begin
        if (evaluator_done) begin
            verdict_context <= record_context;
            verdict_accept  <= record_shape && (evaluator_root_count == {1'b0, record_length});
        end
    end

endmodule
