// ---------------------------------------------------------------------------
// pass_protocol.sv  No pass starts while the decoder ends one
// ---------------------------------------------------------------------------

module pass_protocol (
    input wire        clk,
    input wire        rst_n,
    input wire        si_valid,
    input wire [63:0] si_data,
    input wire        co_ready,
    input wire        ss_valid,
    input wire [16:0] ss_data,
    input wire        rh_ready,
    input wire        ring_clk,
    input wire        ring_rst_n,
    input wire        ring_in_frame,
    input wire [7:0]  ring_in_data
);

    localparam PHASE_IDLE = 3'd0;

    bracken_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .si_valid       (si_valid),
        .si_ready       (),
        .si_data        (si_data),
        .co_valid       (),
        .co_ready       (co_ready),
        .co_data        (),
        .ss_valid       (ss_valid),
        .ss_ready       (),
        .ss_data        (ss_data),
        .rh_valid       (),
        .rh_ready       (rh_ready),
        .rh_data        (),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_frame  (ring_in_frame),
        .ring_in_data   (ring_in_data),
        .ring_out_frame (),
        .ring_out_data  (),
        .scan_en        (1'b0),
        .scan_in        (48'd0),
        .scan_out       ()
    );

    // The control run claims that the decoder never ends a pass, which must fail
    always @(*) begin
`ifdef CONTROL
        assert (!dut.st_pass_end);
`else
        if (dut.u_decoder.u_hints.phase != PHASE_IDLE) begin
            assert (!dut.u_decoder.u_hints.pass_start);
        end
`endif
    end

endmodule
