// ---------------------------------------------------------------------------
// form_limit.sv  Slice request leaves the locator form in time
// ---------------------------------------------------------------------------

module form_limit (
    input wire         clk,
    input wire         rst_n,
    input wire         rq_valid,
    input wire         rq_kind,
    input wire [9:0]   rq_index,
    input wire [2:0]   rq_list,
    input wire         sd_ack,
    input wire [319:0] syndrome_word,
    input wire [127:0] reliability_word,
    input wire [31:0]  failed,
    input wire [319:0] locators
);

    localparam STATE_FORM = 3'd6;

    // Form length with 32 erasures, the most the cut erasure list can carry
`ifdef CONTROL
    localparam FORM_LIMIT = 6'd32;
`else
    localparam FORM_LIMIT = 6'd33;
`endif

    bracken_slice_request dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .rq_valid         (rq_valid),
        .rq_kind          (rq_kind),
        .rq_index         (rq_index),
        .rq_list          (rq_list),
        .sd_valid         (),
        .sd_kind          (),
        .sd_index         (),
        .sd_list          (),
        .sd_count         (),
        .sd_erasures      (),
        .sd_t             (),
        .sd_gamma         (),
        .sd_ack           (sd_ack),
        .access_read      (),
        .access_clear     (),
        .access_index     (),
        .syndrome_word    (syndrome_word),
        .reliability_word (reliability_word),
        .failed           (failed),
        .locators         (locators)
    );

    // Cycles spent in the form before this one
    reg [5:0] form_cycles;

    always @(posedge clk) begin
        if (dut.state != STATE_FORM) begin
            form_cycles <= 6'd0;
        end else if (form_cycles != 6'd63) begin
            form_cycles <= form_cycles + 6'd1;
        end
    end

    // The former is busy, or signals done, for as long as the form lasts
    always @(*) begin
        if (dut.state == STATE_FORM) begin
            assert (form_cycles <= FORM_LIMIT);
`ifndef CONTROL
            assert (dut.u_locator_former.busy || dut.u_locator_former.done);
`endif
        end
    end

endmodule
