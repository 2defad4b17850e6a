// ---------------------------------------------------------------------------
// evaluator_start.sv  Decoder starts its evaluator only while ready
// ---------------------------------------------------------------------------

module evaluator_start (
    input wire         clk,
    input wire         rst_n,
    input wire [11:0]  cf_sector_len,
    input wire [2:0]   cf_retry_max,
    input wire         dd_track_start,
    input wire         dd_hdr_valid,
    input wire [2:0]   dd_hdr_kind,
    input wire [4:0]   dd_hdr_slot,
    input wire [9:0]   dd_hdr_position,
    input wire [2:0]   dd_flags,
    input wire         dd_pass_start,
    input wire         dd_valid,
    input wire [1:0]   dd_kind,
    input wire [11:0]  dd_interleave,
    input wire [2:0]   dd_list,
    input wire [4:0]   dd_count,
    input wire [31:0]  dd_erasures,
    input wire [159:0] dd_t,
    input wire [159:0] dd_gamma,
    input wire [1:0]   cx_credit,
    input wire         rh_credit
);

    bracken_decoder dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (12'd0),
        .scan_out        (),
        .cf_sector_len   (cf_sector_len),
        .cf_retry_max    (cf_retry_max),
        .dd_track_start  (dd_track_start),
        .dd_hdr_valid    (dd_hdr_valid),
        .dd_hdr_kind     (dd_hdr_kind),
        .dd_hdr_slot     (dd_hdr_slot),
        .dd_hdr_position (dd_hdr_position),
        .dd_flags        (dd_flags),
        .dd_pass_start   (dd_pass_start),
        .dd_valid        (dd_valid),
        .dd_kind         (dd_kind),
        .dd_interleave   (dd_interleave),
        .dd_list         (dd_list),
        .dd_count        (dd_count),
        .dd_erasures     (dd_erasures),
        .dd_t            (dd_t),
        .dd_gamma        (dd_gamma),
        .rq_valid        (),
        .rq_kind         (),
        .rq_interleave   (),
        .rq_list         (),
        .cx_valid        (),
        .cx_last         (),
        .cx_data         (),
        .cx_credit       (cx_credit),
        .rh_valid        (),
        .rh_data         (),
        .rh_credit       (rh_credit),
        .st_pass_end     (),
        .st_track_done   ()
    );

    // The control run claims that no start ever comes, which must fail
    always @(*) begin
`ifdef CONTROL
        assert (!dut.u_evaluator.start);
`else
        if (dut.u_evaluator.start) begin
            assert (dut.u_evaluator.ready);
        end
`endif
    end

endmodule
