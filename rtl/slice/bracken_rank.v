// ---------------------------------------------------------------------------
// bracken_rank.v  Reliability ranking of failed slots
// ---------------------------------------------------------------------------

module bracken_rank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [127:0] reliabilities,
    input  wire [31:0]  failed,
    input  wire [2:0]   list,
    output reg          done,
    output reg  [31:0]  erasures,
    output reg  [4:0]   count
);

    // ---------------------------------------------------------------------
    // Pairwise order, 496 comparisons
    // ---------------------------------------------------------------------

    // The inputs feed the comparators in the start cycle, so they must come
    // straight from flops.

    // order[s (s - 1) / 2 + t], t < s: slot t is no more reliable than s
    wire [495:0] order;

    genvar s;
    genvar t;
    generate
        for (s = 1; s < 32; s = s + 1) begin : g_pair_row
            for (t = 0; t < s; t = t + 1) begin : g_pair
                assign order[s * (s - 1) / 2 + t] = (reliabilities[4 * t +: 4] <= reliabilities[4 * s +: 4]);
            end
        end
    endgenerate

    // ---------------------------------------------------------------------
    // Ranks and failed count, two stages each
    // ---------------------------------------------------------------------

    // ahead[31 s + j]: failed slot t ranks ahead of slot s, being less
    // reliable, or as reliable with the lower slot number (t = j for j < s,
    // else t = j + 1)
    wire [991:0] ahead;
    wire [159:0] rank;
    wire [4:0]   failed_low_count;

    generate
        for (s = 0; s < 32; s = s + 1) begin : g_rank
            for (t = 0; t < 32; t = t + 1) begin : g_other
                if (t < s) begin : g_lower
                    assign ahead[31 * s + t] = failed[t] & order[s * (s - 1) / 2 + t];
                end else if (t > s) begin : g_upper
                    assign ahead[31 * s + t - 1] = failed[t] & ~order[t * (t - 1) / 2 + s];
                end
            end

            bracken_popcount31 u_count (
                .clk   (clk),
                .bits  (ahead[31 * s +: 31]),
                .count (rank[5 * s +: 5])
            );
        end
    endgenerate

    bracken_popcount31 u_failed_count (
        .clk   (clk),
        .bits  (failed[30:0]),
        .count (failed_low_count)
    );

    // Failed mask and list limit 14 - 2k beside the counts
    reg [31:0] failed_stage1;
    reg [31:0] failed_stage2;
    reg [3:0]  limit_stage1;
    reg [3:0]  limit_stage2;

    always @(posedge clk) begin
        failed_stage1 <= failed;
        failed_stage2 <= failed_stage1;
        limit_stage1  <= 4'd14 - {list, 1'b0};
        limit_stage2  <= limit_stage1;
    end

    // ---------------------------------------------------------------------
    // Stage 3: erasure list
    // ---------------------------------------------------------------------

    wire [5:0]  failed_count = {1'b0, failed_low_count} + {5'd0, failed_stage2[31]};
    wire        ranked       = (failed_count > 6'd16);
    wire [31:0] below_limit;

    generate
        for (s = 0; s < 32; s = s + 1) begin : g_limit
            assign below_limit[s] = (rank[5 * s +: 5] < {1'b0, limit_stage2});
        end
    endgenerate

    always @(posedge clk) begin
        if (ranked) begin
            erasures <= failed_stage2 & below_limit;
            count    <= {1'b0, limit_stage2};
        end else begin
            erasures <= failed_stage2;
            count    <= failed_count[4:0];
        end
    end

    // Done three cycles after start, a new start allowed in every cycle
    reg start_stage1;
    reg start_stage2;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_stage1 <= 1'b0;
            start_stage2 <= 1'b0;
            done         <= 1'b0;
        end else begin
            start_stage1 <= start;
            start_stage2 <= start_stage1;
            done         <= start_stage2;
        end
    end

endmodule
