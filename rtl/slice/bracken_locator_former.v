// ---------------------------------------------------------------------------
// bracken_locator_former.v  Erasure locator and modified syndromes
// ---------------------------------------------------------------------------

module bracken_locator_former (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [159:0] syndromes,
    input  wire [31:0]  erasures,
    input  wire [319:0] locators,
    output reg          busy,
    output reg          done,
    output reg  [159:0] t,
    output reg  [159:0] gamma
);

    // ---------------------------------------------------------------------
    // Erasure selection, lowest slot first
    // ---------------------------------------------------------------------

    // The lowest pending slot is picked one cycle and its locator fetched
    // the next, so that the 32-bit priority and the 32-way select fall in
    // different cycles. The first pick is made from the erasures input in
    // the start cycle, by a priority of its own to keep start off that path.
    reg  [31:0] pending;
    reg  [31:0] selected;
    reg  [9:0]  factor;
    reg  [9:0]  selected_locator;
    integer     s;

    // Bit s set when a lower bit of the mask is set, as a prefix OR
    function [31:0] lower_set;
        input [30:0] mask;
        integer      span;
        begin
            lower_set = {mask, 1'b0};
            for (span = 1; span < 32; span = span * 2)
                lower_set = lower_set | (lower_set << span);
        end
    endfunction

    wire [31:0] pending_lower  = lower_set(pending[30:0]);
    wire [31:0] erasures_lower = lower_set(erasures[30:0]);

    always @(*) begin
        selected_locator = 10'd0;
        for (s = 0; s < 32; s = s + 1)
            selected_locator = selected_locator | (locators[10 * s +: 10] & {10{selected[s]}});
    end

    always @(posedge clk) begin
        if (start) begin
            pending  <= erasures & erasures_lower;
            selected <= erasures & ~erasures_lower;
        end else if (busy) begin
            pending  <= pending & pending_lower;
            selected <= pending & ~pending_lower;
        end
    end

    // With f erasures done comes f + 2 cycles after start. Busy is high from
    // the cycle after start up to the cycle before done, and the locators
    // must not change while it is high.
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            if (start)
                busy <= 1'b1;
            else if (busy && selected == 32'd0)
                busy <= 1'b0;
            done <= !start && busy && selected == 32'd0;
        end
    end

    // A zero factor leaves t and gamma as they are, so it stands for no
    // erasure and needs no separate enable
    always @(posedge clk) begin
        if (busy)
            factor <= selected_locator;
        else
            factor <= 10'd0;
    end

    // ---------------------------------------------------------------------
    // Multiply Gamma(x) and T(x) by (1 + X x)
    // ---------------------------------------------------------------------

    wire [159:0] t_step;
    wire [159:0] gamma_step;

    genvar i;
    generate
        for (i = 1; i < 16; i = i + 1) begin : g_t
            bracken_gf_multiply u_t (
                .a       (factor),
                .b       (t[10 * (i - 1) +: 10]),
                .product (t_step[10 * i +: 10])
            );
        end
        for (i = 2; i <= 16; i = i + 1) begin : g_gamma
            bracken_gf_multiply u_gamma (
                .a       (factor),
                .b       (gamma[10 * (i - 2) +: 10]),
                .product (gamma_step[10 * (i - 1) +: 10])
            );
        end
    endgenerate

    // Gamma_0 = 1 and T_0 never changes
    assign t_step[9:0]     = 10'd0;
    assign gamma_step[9:0] = factor;

    // T and Gamma hold from done until the next start
    always @(posedge clk) begin
        if (start) begin
            t     <= syndromes;
            gamma <= 160'd0;
        end else begin
            t     <= t ^ t_step;
            gamma <= gamma ^ gamma_step;
        end
    end

endmodule
