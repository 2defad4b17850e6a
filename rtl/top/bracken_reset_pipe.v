// ---------------------------------------------------------------------------
// bracken_reset_pipe.v  Reset synchronizers and partition reset pipelines
// ---------------------------------------------------------------------------

module bracken_reset_pipe (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    output wire       core_rst_n,
    output wire       ring_domain_rst_n,
    output wire [3:0] slice_rst_n,
    output wire       decoder_rst_n
);

    // Synchronizers
    bracken_reset_sync u_core_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst_n       (core_rst_n)
    );

    bracken_reset_sync u_ring_sync (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .rst_n       (ring_domain_rst_n)
    );

    // Partition pipelines
    // One copy per partition, kept apart so that each can be placed at the
    // partition it feeds.
    (* keep *) reg [3:0] slice_stage1;
    (* keep *) reg [3:0] slice_stage2;
    (* keep *) reg       decoder_stage1;
    (* keep *) reg       decoder_stage2;

    always @(posedge clk) begin
        slice_stage1   <= {4{core_rst_n}};
        slice_stage2   <= slice_stage1;
        decoder_stage1 <= core_rst_n;
        decoder_stage2 <= decoder_stage1;
    end

    assign slice_rst_n   = slice_stage2;
    assign decoder_rst_n = decoder_stage2;

endmodule
