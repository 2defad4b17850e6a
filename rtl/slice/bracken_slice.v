// ---------------------------------------------------------------------------
// bracken_slice.v  Slice partition: syndromes, reliabilities, erasure lists
// ---------------------------------------------------------------------------

`include "bracken_defines.vh"

module bracken_slice (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             scan_en,
    input  wire [`BRACKEN_SLICE_CHAINS-1:0] scan_in,
    output wire [`BRACKEN_SLICE_CHAINS-1:0] scan_out,

    input  wire                             ig_track_start,
    input  wire                             ig_hdr_valid,
    input  wire [2:0]                       ig_hdr_kind,
    input  wire [3:0]                       ig_hdr_sequence,
    input  wire [4:0]                       ig_hdr_slot,
    input  wire [9:0]                       ig_hdr_position,
    input  wire                             ig_valid,
    input  wire                             ig_first,
    input  wire [3:0]                       ig_sequence,
    input  wire [9:0]                       ig_symbol,
    input  wire [3:0]                       ig_reliability,
    output wire                             ig_hold,
    output wire                             st_flush_done,

    input  wire                             rq_valid,
    input  wire                             rq_kind,
    input  wire [9:0]                       rq_index,
    input  wire [2:0]                       rq_list,
    output wire                             sd_valid,
    output wire [1:0]                       sd_kind,
    output wire [9:0]                       sd_index,
    output wire [2:0]                       sd_list,
    output wire [4:0]                       sd_count,
    output wire [31:0]                      sd_erasures,
    output wire [159:0]                     sd_t,
    output wire [159:0]                     sd_gamma,
    input  wire                             sd_ack
);

    // The chains are stitched after synthesis.
    assign scan_out = {`BRACKEN_SLICE_CHAINS{1'b0}};

    // ------------------------------------------------------------------------
    // Ingest capture and symbol queue
    // ------------------------------------------------------------------------

    wire        track_start;
    wire        header_push;
    wire        end_header;
    wire [2:0]  header_kind;
    wire [3:0]  header_sequence;
    wire [4:0]  header_slot;
    wire [9:0]  header_position;
    wire        headers_crowded;
    wire        head_valid;
    wire        head_first;
    wire [3:0]  head_sequence;
    wire [9:0]  head_symbol;
    wire [3:0]  head_reliability;
    wire        head_take;
    wire        symbols_empty;

    bracken_slice_input u_input (
        .clk              (clk),
        .rst_n            (rst_n),
        .ig_track_start   (ig_track_start),
        .ig_hdr_valid     (ig_hdr_valid),
        .ig_hdr_kind      (ig_hdr_kind),
        .ig_hdr_sequence  (ig_hdr_sequence),
        .ig_hdr_slot      (ig_hdr_slot),
        .ig_hdr_position  (ig_hdr_position),
        .ig_valid         (ig_valid),
        .ig_first         (ig_first),
        .ig_sequence      (ig_sequence),
        .ig_symbol        (ig_symbol),
        .ig_reliability   (ig_reliability),
        .ig_hold          (ig_hold),
        .track_start      (track_start),
        .header_push      (header_push),
        .end_header       (end_header),
        .header_kind      (header_kind),
        .header_sequence  (header_sequence),
        .header_slot      (header_slot),
        .header_position  (header_position),
        .headers_crowded  (headers_crowded),
        .head_valid       (head_valid),
        .head_first       (head_first),
        .head_sequence    (head_sequence),
        .head_symbol      (head_symbol),
        .head_reliability (head_reliability),
        .head_take        (head_take),
        .symbols_empty    (symbols_empty)
    );

    // ------------------------------------------------------------------------
    // Headers, weights and slot table
    // ------------------------------------------------------------------------

    wire         sector_ready;
    wire [2:0]   sector_kind;
    wire [4:0]   sector_slot;
    wire         active_buffer;
    wire         sector_start;
    wire         flush;
    wire [159:0] weights0;
    wire [159:0] weights1;
    wire [319:0] locators;
    wire [31:0]  failed;

    bracken_weights u_weights (
        .clk             (clk),
        .rst_n           (rst_n),
        .track_start     (track_start),
        .header_push     (header_push),
        .header_kind     (header_kind),
        .header_sequence (header_sequence),
        .header_slot     (header_slot),
        .header_position (header_position),
        .headers_crowded (headers_crowded),
        .first_waiting   (head_valid && head_first),
        .first_sequence  (head_sequence),
        .sector_ready    (sector_ready),
        .sector_kind     (sector_kind),
        .sector_slot     (sector_slot),
        .active_buffer   (active_buffer),
        .sector_start    (sector_start),
        .flush           (flush),
        .weights0        (weights0),
        .weights1        (weights1),
        .locators        (locators),
        .failed          (failed)
    );

    // ------------------------------------------------------------------------
    // Symbol issue
    // ------------------------------------------------------------------------

    wire [1:0] syndrome_hazard;
    wire       sweeping;
    wire       syndrome_busy;
    wire       reliability_busy;
    wire       issue_valid;
    wire       issue_operation;
    wire [9:0] issue_index;
    wire [9:0] issue_symbol;
    wire       issue_buffer;
    wire       issue_reliability_write;
    wire [4:0] issue_slot;
    wire [3:0] issue_reliability;

    bracken_slice_issue u_issue (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .head_valid              (head_valid),
        .head_first              (head_first),
        .head_symbol             (head_symbol),
        .head_reliability        (head_reliability),
        .head_take               (head_take),
        .symbols_empty           (symbols_empty),
        .end_header              (end_header),
        .sector_ready            (sector_ready),
        .sector_kind             (sector_kind),
        .sector_slot             (sector_slot),
        .active_buffer           (active_buffer),
        .sector_start            (sector_start),
        .flush                   (flush),
        .syndrome_hazard         (syndrome_hazard),
        .sweeping                (sweeping),
        .syndrome_busy           (syndrome_busy),
        .reliability_busy        (reliability_busy),
        .issue_valid             (issue_valid),
        .issue_operation         (issue_operation),
        .issue_index             (issue_index),
        .issue_symbol            (issue_symbol),
        .issue_buffer            (issue_buffer),
        .issue_reliability_write (issue_reliability_write),
        .issue_slot              (issue_slot),
        .issue_reliability       (issue_reliability),
        .st_flush_done           (st_flush_done)
    );

    // ------------------------------------------------------------------------
    // Syndrome and reliability stores
    // ------------------------------------------------------------------------

    // Macros: u_syndrome/u_syndrome_bank{0,1}_{lo,hi,top}/u_macro hold bits
    // 127:0, 255:128 and 319:256 of a bank's word, and
    // u_reliability/u_reliability{0,1,2,3}/u_macro one word of slot nibbles
    // each.

    wire         access_read;
    wire         access_clear;
    wire [9:0]   access_index;
    wire [319:0] syndrome_word;
    wire [127:0] reliability_word;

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
        .hazard          (syndrome_hazard),
        .busy            (syndrome_busy),
        .access_read     (access_read),
        .access_clear    (access_clear),
        .access_index    (access_index),
        .read_word       (syndrome_word)
    );

    bracken_reliability_store u_reliability (
        .clk               (clk),
        .rst_n             (rst_n),
        .issue_valid       (issue_valid && issue_reliability_write),
        .issue_index       (issue_index),
        .issue_slot        (issue_slot),
        .issue_reliability (issue_reliability),
        .busy              (reliability_busy),
        .access_read       (access_read),
        .access_index      (access_index),
        .read_word         (reliability_word)
    );

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    bracken_slice_request u_request (
        .clk              (clk),
        .rst_n            (rst_n),
        .rq_valid         (rq_valid),
        .rq_kind          (rq_kind),
        .rq_index         (rq_index),
        .rq_list          (rq_list),
        .sd_valid         (sd_valid),
        .sd_kind          (sd_kind),
        .sd_index         (sd_index),
        .sd_list          (sd_list),
        .sd_count         (sd_count),
        .sd_erasures      (sd_erasures),
        .sd_t             (sd_t),
        .sd_gamma         (sd_gamma),
        .sd_ack           (sd_ack),
        .access_read      (access_read),
        .access_clear     (access_clear),
        .access_index     (access_index),
        .syndrome_word    (syndrome_word),
        .reliability_word (reliability_word),
        .failed           (failed),
        .locators         (locators)
    );

endmodule
