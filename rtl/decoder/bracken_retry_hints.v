// ---------------------------------------------------------------------------
// bracken_retry_hints.v  Erasure counts, hint order and pass-end records
// ---------------------------------------------------------------------------

module bracken_retry_hints (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   cf_retry_max,

    input  wire         track_start,
    input  wire         pass_start,
    input  wire         pass_done,
    input  wire         uncorrected,
    input  wire [31:0]  uncorrected_erasures,
    input  wire         corrections_idle,
    input  wire [31:0]  failed,
    input  wire [319:0] positions,
    input  wire [2:0]   flags,

    input  wire         hint_credit_ready,
    output wire         hint_spend,

    output reg          rh_valid,
    output reg  [16:0]  rh_data,
    output reg          st_pass_end,
    output reg          st_track_done
);

    localparam PHASE_IDLE  = 3'd0;
    localparam PHASE_DRAIN = 3'd1;
    localparam PHASE_SCAN  = 3'd2;
    localparam PHASE_HINT  = 3'd3;
    localparam PHASE_CLOSE = 3'd4;

    localparam RECORD_HINT       = 2'd0;
    localparam RECORD_END_HINTS  = 2'd1;
    localparam RECORD_TRACK_DONE = 2'd2;

    // -----------------------------------------------------------------------
    // Uncorrected interleaves
    // -----------------------------------------------------------------------

    reg  [11:0]  uncorrected_count;
    wire [383:0] slot_counts;

    always @(posedge clk) begin
        if (!rst_n) begin
            uncorrected_count <= 12'd0;
        end else if (pass_start) begin
            uncorrected_count <= 12'd0;
        end else if (uncorrected) begin
            uncorrected_count <= uncorrected_count + 12'd1;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : slot_count
            reg [11:0] count;

            always @(posedge clk) begin
                if (pass_start) begin
                    count <= 12'd0;
                end else if (uncorrected && uncorrected_erasures[g]) begin
                    count <= count + 12'd1;
                end
            end

            assign slot_counts[12*g +: 12] = count;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Pass end
    // -----------------------------------------------------------------------

    reg [2:0]  phase;
    reg [2:0]  retries;
    reg        closing_track;
    reg [31:0] remaining;
    reg [5:0]  scan_step;

    reg        candidate_valid;
    reg [4:0]  candidate_slot;
    reg [11:0] candidate_count;
    reg        best_valid;
    reg [4:0]  best_slot;
    reg [11:0] best_count;

    wire retry_left = (uncorrected_count != 12'd0) && (retries < cf_retry_max);
    wire scan_last  = (scan_step == 6'd32);
    wire send_hint  = (phase == PHASE_HINT) && best_valid && hint_credit_ready;
    wire send_close = (phase == PHASE_CLOSE) && hint_credit_ready;
    wire better     = candidate_valid && (!best_valid || (candidate_count > best_count));

    assign hint_spend = send_hint || send_close;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase   <= PHASE_IDLE;
            retries <= 3'd0;
        end else begin
            if (track_start) begin
                retries <= 3'd0;
            end else if (send_close && !closing_track) begin
                retries <= retries + 3'd1;
            end

            case (phase)
                PHASE_IDLE: begin
                    if (pass_done) begin
                        phase <= PHASE_DRAIN;
                    end
                end
                PHASE_DRAIN: begin
                    if (corrections_idle) begin
                        phase <= retry_left ? PHASE_SCAN : PHASE_CLOSE;
                    end
                end
                PHASE_SCAN: begin
                    if (scan_last) begin
                        phase <= PHASE_HINT;
                    end
                end
                PHASE_HINT: begin
                    if (!best_valid) begin
                        phase <= PHASE_CLOSE;
                    end else if (send_hint) begin
                        phase <= PHASE_SCAN;
                    end
                end
                default: begin
                    if (send_close) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    // Worst slot search, one slot a cycle, with the compare one cycle behind.
    // The strict compare keeps the lower slot on a tie.
    wire start_scan = ((phase == PHASE_DRAIN) && corrections_idle && retry_left) || send_hint;

    always @(posedge clk) begin
        if ((phase == PHASE_DRAIN) && corrections_idle) begin
            closing_track <= !retry_left;
            remaining     <= failed;
        end else if (send_hint) begin
            remaining[best_slot] <= 1'b0;
        end

        if (start_scan) begin
            scan_step       <= 6'd0;
            candidate_valid <= 1'b0;
            best_valid      <= 1'b0;
        end else if (phase == PHASE_SCAN) begin
            scan_step       <= scan_step + 6'd1;
            candidate_valid <= !scan_last && remaining[scan_step[4:0]];
            candidate_slot  <= scan_step[4:0];
            candidate_count <= slot_counts[12*scan_step[4:0] +: 12];
            if (better) begin
                best_valid <= 1'b1;
                best_slot  <= candidate_slot;
                best_count <= candidate_count;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Records
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            rh_valid      <= 1'b0;
            st_pass_end   <= 1'b0;
            st_track_done <= 1'b0;
        end else begin
            rh_valid      <= send_hint || send_close;
            st_pass_end   <= send_close;
            st_track_done <= send_close && closing_track;
        end
    end

    always @(posedge clk) begin
        if (send_hint) begin
            rh_data <= {RECORD_HINT, best_slot, positions[10*best_slot +: 10]};
        end else if (send_close && closing_track) begin
            rh_data <= {RECORD_TRACK_DONE, uncorrected_count, flags};
        end else if (send_close) begin
            rh_data <= {RECORD_END_HINTS, uncorrected_count, 3'b000};
        end
    end

endmodule
