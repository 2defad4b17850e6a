// ---------------------------------------------------------------------------
// hazard_join.sv  No joined bank-1 symbol meets a busy pending write
// ---------------------------------------------------------------------------

module hazard_join (
    input wire         clk,
    input wire         rst_n,
    input wire         head_valid,
    input wire         head_first,
    input wire [9:0]   head_symbol,
    input wire [3:0]   head_reliability,
    input wire         symbols_empty,
    input wire         end_header,
    input wire         sector_ready,
    input wire [2:0]   sector_kind,
    input wire [4:0]   sector_slot,
    input wire         active_buffer,
    input wire         reliability_busy,
    input wire         track_start,
    input wire [159:0] weights0,
    input wire [159:0] weights1,
    input wire         access_read,
    input wire         access_clear,
    input wire [9:0]   access_index
);

    wire [1:0] hazard;
    wire       sweeping;
    wire       syndrome_busy;
    wire       issue_valid;
    wire       issue_operation;
    wire [9:0] issue_index;
    wire [9:0] issue_symbol;
    wire       issue_buffer;

    bracken_slice_issue u_issue (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .head_valid              (head_valid),
        .head_first              (head_first),
        .head_symbol             (head_symbol),
        .head_reliability        (head_reliability),
        .head_take               (),
        .symbols_empty           (symbols_empty),
        .end_header              (end_header),
        .sector_ready            (sector_ready),
        .sector_kind             (sector_kind),
        .sector_slot             (sector_slot),
        .active_buffer           (active_buffer),
        .sector_start            (),
        .flush                   (),
        .syndrome_hazard         (hazard),
        .sweeping                (sweeping),
        .syndrome_busy           (syndrome_busy),
        .reliability_busy        (reliability_busy),
        .issue_valid             (issue_valid),
        .issue_operation         (issue_operation),
        .issue_index             (issue_index),
        .issue_symbol            (issue_symbol),
        .issue_buffer            (issue_buffer),
        .issue_reliability_write (),
        .issue_slot              (),
        .issue_reliability       (),
        .st_flush_done           ()
    );

    bracken_syndrome_update u_syndrome (
        .clk             (clk),
        .rst_n           (rst_n),
        .track_start     (track_start),
        .sweeping        (sweeping),
        .issue_valid     (issue_valid),
        .issue_operation (issue_operation),
        .issue_index     (issue_index),
        .issue_symbol    (issue_symbol),
        .issue_buffer    (issue_buffer),
        .weights0        (weights0),
        .weights1        (weights1),
        .hazard          (hazard),
        .busy            (syndrome_busy),
        .access_read     (access_read),
        .access_clear    (access_clear),
        .access_index    (access_index),
        .read_word       ()
    );

    // Bank of the claim
`ifdef CONTROL
    localparam BANK = 1'b0;
`else
    localparam BANK = 1'b1;
`endif

    // Stage B never holds a joined symbol of the bank beside a busy pending
    // register. For bank 1, hazard[1] then does not depend on b_operation.
    always @(*) begin
        assert (!(u_syndrome.b_valid && !u_syndrome.b_operation
                  && u_syndrome.b_index[1] == BANK && u_syndrome.pending_busy));
    end

endmodule
