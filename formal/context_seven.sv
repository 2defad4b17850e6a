// ---------------------------------------------------------------------------
// context_seven.sv  Sequencer never gives out its eighth context
// ---------------------------------------------------------------------------

module context_seven (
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

    // Core reset length
    // A core reset shorter than its minimum of 8 cycles can leave a slice
    // response in the arbiter across the decoder's reset, so it is excluded.
    reg [3:0] reset_low;

    always @(posedge clk) begin
        if (rst_n) begin
            reset_low <= 4'd0;
        end else if (reset_low != 4'd8) begin
            reset_low <= reset_low + 4'd1;
        end
    end

    always @(*) begin
        if ((reset_low != 4'd0) && (reset_low != 4'd8)) begin
            assume (!rst_n);
        end
    end

    // Locator form length
    // The former's done is cut. It is forced once a form has lasted as long
    // as form_limit.sby proves it can, which keeps each slice's latency.
    localparam STATE_FORM = 3'd6;
    localparam FORM_LIMIT = 6'd33;

    wire [11:0] form_state = {dut.u_slice3.u_request.state, dut.u_slice2.u_request.state,
                              dut.u_slice1.u_request.state, dut.u_slice0.u_request.state};
    wire [3:0]  form_done  = {dut.u_slice3.u_request.former_done, dut.u_slice2.u_request.former_done,
                              dut.u_slice1.u_request.former_done, dut.u_slice0.u_request.former_done};
    reg  [23:0] form_cycles;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : form_slice
            always @(posedge clk) begin
                if (form_state[3*s +: 3] != STATE_FORM) begin
                    form_cycles[6*s +: 6] <= 6'd0;
                end else if (form_cycles[6*s +: 6] != 6'd63) begin
                    form_cycles[6*s +: 6] <= form_cycles[6*s +: 6] + 6'd1;
                end
            end

            always @(*) begin
                if ((form_state[3*s +: 3] == STATE_FORM) && (form_cycles[6*s +: 6] >= FORM_LIMIT)) begin
                    assume (form_done[s]);
                end
            end
        end
    endgenerate

    // Context tables
    wire [15:0] context_state   = dut.u_decoder.u_sequencer.context_state;
    wire [2:0]  verdict_context = dut.u_decoder.verdict_context;

    // The control run claims that the first context is never given out,
    // which must fail
    always @(*) begin
`ifdef CONTROL
        assert (context_state[1:0] == 2'd0);
`else
        assert (context_state[15:14] == 2'd0);
        assert (verdict_context != 3'd7);
`endif
    end

endmodule
