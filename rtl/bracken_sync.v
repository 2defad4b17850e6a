// ---------------------------------------------------------------------------
// bracken_sync.v  Two-stage level synchronizer
// ---------------------------------------------------------------------------

module bracken_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    // Neither stage has a reset, so the chain holds nothing but the two flops.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
