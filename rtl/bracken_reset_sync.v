// ---------------------------------------------------------------------------
// bracken_reset_sync.v  Reset synchronizer, assertion and release alike
// ---------------------------------------------------------------------------

module bracken_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    output wire rst_n
);

    // The scan flops of the kit have no asynchronous reset, so the pin is
    // sampled like data and both edges of the reset arrive two cycles late.
    bracken_sync u_sync (
        .clk (clk),
        .d   (async_rst_n),
        .q   (rst_n)
    );

endmodule
