// ---------------------------------------------------------------------------
// bracken_top.v  Bracken-TLC track-level Reed-Solomon decoder
// ---------------------------------------------------------------------------

`include "bracken_defines.vh"

module bracken_top (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        si_valid,
    output wire        si_ready,
    input  wire [63:0] si_data,
    output wire        co_valid,
    input  wire        co_ready,
    output wire [63:0] co_data,

    input  wire        ss_valid,
    output wire        ss_ready,
    input  wire [16:0] ss_data,
    output wire        rh_valid,
    input  wire        rh_ready,
    output wire [16:0] rh_data,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_frame,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_frame,
    output wire [7:0]  ring_out_data,

    input  wire        scan_en,
    input  wire [47:0] scan_in,
    output wire [47:0] scan_out
);

    localparam       SLICE_CHAINS   = `BRACKEN_SLICE_CHAINS;
    localparam       DECODER_CHAINS = `BRACKEN_DEC_CHAINS;
    localparam       DECODER_FIRST  = 4 * SLICE_CHAINS;
    localparam       TOP_FIRST      = DECODER_FIRST + DECODER_CHAINS;
    localparam [4:0] EVAL_LANES     = `BRACKEN_EVAL_LANES;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire       core_rst_n;
    wire       ring_domain_rst_n;
    wire [3:0] slice_rst_n;
    wire       decoder_rst_n;

    bracken_reset_pipe u_reset_pipe (
        .clk               (clk),
        .rst_n             (rst_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .core_rst_n        (core_rst_n),
        .ring_domain_rst_n (ring_domain_rst_n),
        .slice_rst_n       (slice_rst_n),
        .decoder_rst_n     (decoder_rst_n)
    );

    // ------------------------------------------------------------------------
    // Control ring and configuration
    // ------------------------------------------------------------------------

    wire [11:0] ring_sector_len;
    wire [2:0]  ring_retry_max;
    wire        ring_config_write;
    wire        ring_applied;
    wire        ring_core_ready;
    wire        ring_track_active;
    wire [2:0]  ring_flags;
    wire [11:0] cf_sector_len;
    wire [2:0]  cf_retry_max;
    wire        load_block;
    wire        track_idle;
    wire        track_active;
    wire [2:0]  flags;

    bracken_ring u_ring (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_domain_rst_n),
        .ring_in_frame       (ring_in_frame),
        .ring_in_data        (ring_in_data),
        .ring_out_frame      (ring_out_frame),
        .ring_out_data       (ring_out_data),
        .capability          (EVAL_LANES),
        .status_applied      (ring_applied),
        .status_core_ready   (ring_core_ready),
        .status_track_active (ring_track_active),
        .status_flags        (ring_flags),
        .sector_len          (ring_sector_len),
        .retry_max           (ring_retry_max),
        .config_write        (ring_config_write)
    );

    bracken_config u_config (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_domain_rst_n),
        .ring_sector_len   (ring_sector_len),
        .ring_retry_max    (ring_retry_max),
        .ring_config_write (ring_config_write),
        .ring_applied      (ring_applied),
        .ring_core_ready   (ring_core_ready),
        .ring_track_active (ring_track_active),
        .ring_flags        (ring_flags),
        .track_idle        (track_idle),
        .records_ready     (ss_ready),
        .track_active      (track_active),
        .flags             (flags),
        .cf_sector_len     (cf_sector_len),
        .cf_retry_max      (cf_retry_max),
        .load_block        (load_block)
    );

    // ------------------------------------------------------------------------
    // Ingest
    // ------------------------------------------------------------------------

    wire [3:0]  ig_track_start;
    wire [3:0]  ig_hdr_valid;
    wire [11:0] ig_hdr_kind;
    wire [15:0] ig_hdr_sequence;
    wire [19:0] ig_hdr_slot;
    wire [39:0] ig_hdr_position;
    wire [3:0]  ig_valid;
    wire [3:0]  ig_first;
    wire [15:0] ig_sequence;
    wire [39:0] ig_symbol;
    wire [15:0] ig_reliability;
    wire [3:0]  ig_hold;
    wire [3:0]  st_flush_done;
    wire        dd_track_start;
    wire        dd_hdr_valid;
    wire [2:0]  dd_hdr_kind;
    wire [4:0]  dd_hdr_slot;
    wire [9:0]  dd_hdr_position;
    wire [2:0]  dd_flags;
    wire        dd_pass_start;
    wire        st_pass_end;
    wire        st_track_done;

    bracken_ingest u_ingest (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .si_valid        (si_valid),
        .si_ready        (si_ready),
        .si_data         (si_data),
        .ss_valid        (ss_valid),
        .ss_ready        (ss_ready),
        .ss_data         (ss_data),
        .cf_sector_len   (cf_sector_len),
        .load_block      (load_block),
        .track_idle      (track_idle),
        .track_active    (track_active),
        .flags           (flags),
        .ig_track_start  (ig_track_start),
        .ig_hdr_valid    (ig_hdr_valid),
        .ig_hdr_kind     (ig_hdr_kind),
        .ig_hdr_sequence (ig_hdr_sequence),
        .ig_hdr_slot     (ig_hdr_slot),
        .ig_hdr_position (ig_hdr_position),
        .ig_valid        (ig_valid),
        .ig_first        (ig_first),
        .ig_sequence     (ig_sequence),
        .ig_symbol       (ig_symbol),
        .ig_reliability  (ig_reliability),
        .ig_hold         (ig_hold),
        .st_flush_done   (st_flush_done),
        .dd_track_start  (dd_track_start),
        .dd_hdr_valid    (dd_hdr_valid),
        .dd_hdr_kind     (dd_hdr_kind),
        .dd_hdr_slot     (dd_hdr_slot),
        .dd_hdr_position (dd_hdr_position),
        .dd_flags        (dd_flags),
        .dd_pass_start   (dd_pass_start),
        .st_pass_end     (st_pass_end),
        .st_track_done   (st_track_done)
    );

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------

    wire         rq_valid;
    wire         rq_kind;
    wire [11:0]  rq_interleave;
    wire [2:0]   rq_list;
    wire [3:0]   slice_rq_valid;
    wire [3:0]   slice_rq_kind;
    wire [39:0]  slice_rq_index;
    wire [11:0]  slice_rq_list;
    wire [3:0]   sd_valid;
    wire [7:0]   sd_kind;
    wire [39:0]  sd_index;
    wire [11:0]  sd_list;
    wire [19:0]  sd_count;
    wire [127:0] sd_erasures;
    wire [639:0] sd_t;
    wire [639:0] sd_gamma;
    wire [3:0]   sd_ack;
    wire         dd_valid;
    wire [1:0]   dd_kind;
    wire [11:0]  dd_interleave;
    wire [2:0]   dd_list;
    wire [4:0]   dd_count;
    wire [31:0]  dd_erasures;
    wire [159:0] dd_t;
    wire [159:0] dd_gamma;

    bracken_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .rq_valid       (rq_valid),
        .rq_kind        (rq_kind),
        .rq_interleave  (rq_interleave),
        .rq_list        (rq_list),
        .slice_rq_valid (slice_rq_valid),
        .slice_rq_kind  (slice_rq_kind),
        .slice_rq_index (slice_rq_index),
        .slice_rq_list  (slice_rq_list),
        .sd_valid       (sd_valid),
        .sd_kind        (sd_kind),
        .sd_index       (sd_index),
        .sd_list        (sd_list),
        .sd_count       (sd_count),
        .sd_erasures    (sd_erasures),
        .sd_t           (sd_t),
        .sd_gamma       (sd_gamma),
        .sd_ack         (sd_ack),
        .dd_valid       (dd_valid),
        .dd_kind        (dd_kind),
        .dd_interleave  (dd_interleave),
        .dd_list        (dd_list),
        .dd_count       (dd_count),
        .dd_erasures    (dd_erasures),
        .dd_t           (dd_t),
        .dd_gamma       (dd_gamma)
    );

    // ------------------------------------------------------------------------
    // Correction-out and retry hints
    // ------------------------------------------------------------------------

    wire        cx_valid;
    wire        cx_last;
    wire [31:0] cx_data;
    wire [1:0]  cx_credit;
    wire        hint_valid;
    wire [16:0] hint_data;
    wire        rh_credit;

    bracken_correction_out u_correction_out (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .cx_valid  (cx_valid),
        .cx_last   (cx_last),
        .cx_data   (cx_data),
        .cx_credit (cx_credit),
        .co_valid  (co_valid),
        .co_ready  (co_ready),
        .co_data   (co_data)
    );

    bracken_hints_out u_hints_out (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .hint_valid (hint_valid),
        .hint_data  (hint_data),
        .rh_credit  (rh_credit),
        .rh_valid   (rh_valid),
        .rh_ready   (rh_ready),
        .rh_data    (rh_data)
    );

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    bracken_slice u_slice0 (
        .clk             (clk),
        .rst_n           (slice_rst_n[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
        .scan_out        (scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS]),
        .ig_track_start  (ig_track_start[0]),
        .ig_hdr_valid    (ig_hdr_valid[0]),
        .ig_hdr_kind     (ig_hdr_kind[2:0]),
        .ig_hdr_sequence (ig_hdr_sequence[3:0]),
        .ig_hdr_slot     (ig_hdr_slot[4:0]),
        .ig_hdr_position (ig_hdr_position[9:0]),
        .ig_valid        (ig_valid[0]),
        .ig_first        (ig_first[0]),
        .ig_sequence     (ig_sequence[3:0]),
        .ig_symbol       (ig_symbol[9:0]),
        .ig_reliability  (ig_reliability[3:0]),
        .ig_hold         (ig_hold[0]),
        .st_flush_done   (st_flush_done[0]),
        .rq_valid        (slice_rq_valid[0]),
        .rq_kind         (slice_rq_kind[0]),
        .rq_index        (slice_rq_index[9:0]),
        .rq_list         (slice_rq_list[2:0]),
        .sd_valid        (sd_valid[0]),
        .sd_kind         (sd_kind[1:0]),
        .sd_index        (sd_index[9:0]),
        .sd_list         (sd_list[2:0]),
        .sd_count        (sd_count[4:0]),
        .sd_erasures     (sd_erasures[31:0]),
        .sd_t            (sd_t[159:0]),
        .sd_gamma        (sd_gamma[159:0]),
        .sd_ack          (sd_ack[0])
    );

    bracken_slice u_slice1 (
        .clk             (clk),
        .rst_n           (slice_rst_n[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
        .scan_out        (scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS]),
        .ig_track_start  (ig_track_start[1]),
        .ig_hdr_valid    (ig_hdr_valid[1]),
        .ig_hdr_kind     (ig_hdr_kind[5:3]),
        .ig_hdr_sequence (ig_hdr_sequence[7:4]),
        .ig_hdr_slot     (ig_hdr_slot[9:5]),
        .ig_hdr_position (ig_hdr_position[19:10]),
        .ig_valid        (ig_valid[1]),
        .ig_first        (ig_first[1]),
        .ig_sequence     (ig_sequence[7:4]),
        .ig_symbol       (ig_symbol[19:10]),
        .ig_reliability  (ig_reliability[7:4]),
        .ig_hold         (ig_hold[1]),
        .st_flush_done   (st_flush_done[1]),
        .rq_valid        (slice_rq_valid[1]),
        .rq_kind         (slice_rq_kind[1]),
        .rq_index        (slice_rq_index[19:10]),
        .rq_list         (slice_rq_list[5:3]),
        .sd_valid        (sd_valid[1]),
        .sd_kind         (sd_kind[3:2]),
        .sd_index        (sd_index[19:10]),
        .sd_list         (sd_list[5:3]),
        .sd_count        (sd_count[9:5]),
        .sd_erasures     (sd_erasures[63:32]),
        .sd_t            (sd_t[319:160]),
        .sd_gamma        (sd_gamma[319:160]),
        .sd_ack          (sd_ack[1])
    );

    bracken_slice u_slice2 (
        .clk             (clk),
        .rst_n           (slice_rst_n[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
        .scan_out        (scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS]),
        .ig_track_start  (ig_track_start[2]),
        .ig_hdr_valid    (ig_hdr_valid[2]),
        .ig_hdr_kind     (ig_hdr_kind[8:6]),
        .ig_hdr_sequence (ig_hdr_sequence[11:8]),
        .ig_hdr_slot     (ig_hdr_slot[14:10]),
        .ig_hdr_position (ig_hdr_position[29:20]),
        .ig_valid        (ig_valid[2]),
        .ig_first        (ig_first[2]),
        .ig_sequence     (ig_sequence[11:8]),
        .ig_symbol       (ig_symbol[29:20]),
        .ig_reliability  (ig_reliability[11:8]),
        .ig_hold         (ig_hold[2]),
        .st_flush_done   (st_flush_done[2]),
        .rq_valid        (slice_rq_valid[2]),
        .rq_kind         (slice_rq_kind[2]),
        .rq_index        (slice_rq_index[29:20]),
        .rq_list         (slice_rq_list[8:6]),
        .sd_valid        (sd_valid[2]),
        .sd_kind         (sd_kind[5:4]),
        .sd_index        (sd_index[29:20]),
        .sd_list         (sd_list[8:6]),
        .sd_count        (sd_count[14:10]),
        .sd_erasures     (sd_erasures[95:64]),
        .sd_t            (sd_t[479:320]),
        .sd_gamma        (sd_gamma[479:320]),
        .sd_ack          (sd_ack[2])
    );

    bracken_slice u_slice3 (
        .clk             (clk),
        .rst_n           (slice_rst_n[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
        .scan_out        (scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS]),
        .ig_track_start  (ig_track_start[3]),
        .ig_hdr_valid    (ig_hdr_valid[3]),
        .ig_hdr_kind     (ig_hdr_kind[11:9]),
        .ig_hdr_sequence (ig_hdr_sequence[15:12]),
        .ig_hdr_slot     (ig_hdr_slot[19:15]),
        .ig_hdr_position (ig_hdr_position[39:30]),
        .ig_valid        (ig_valid[3]),
        .ig_first        (ig_first[3]),
        .ig_sequence     (ig_sequence[15:12]),
        .ig_symbol       (ig_symbol[39:30]),
        .ig_reliability  (ig_reliability[15:12]),
        .ig_hold         (ig_hold[3]),
        .st_flush_done   (st_flush_done[3]),
        .rq_valid        (slice_rq_valid[3]),
        .rq_kind         (slice_rq_kind[3]),
        .rq_index        (slice_rq_index[39:30]),
        .rq_list         (slice_rq_list[11:9]),
        .sd_valid        (sd_valid[3]),
        .sd_kind         (sd_kind[7:6]),
        .sd_index        (sd_index[39:30]),
        .sd_list         (sd_list[11:9]),
        .sd_count        (sd_count[19:15]),
        .sd_erasures     (sd_erasures[127:96]),
        .sd_t            (sd_t[639:480]),
        .sd_gamma        (sd_gamma[639:480]),
        .sd_ack          (sd_ack[3])
    );

    // ------------------------------------------------------------------------
    // Decoder
    // ------------------------------------------------------------------------

    bracken_decoder u_decoder (
        .clk             (clk),
        .rst_n           (decoder_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[DECODER_FIRST +: DECODER_CHAINS]),
        .scan_out        (scan_out[DECODER_FIRST +: DECODER_CHAINS]),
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
        .rq_valid        (rq_valid),
        .rq_kind         (rq_kind),
        .rq_interleave   (rq_interleave),
        .rq_list         (rq_list),
        .cx_valid        (cx_valid),
        .cx_last         (cx_last),
        .cx_data         (cx_data),
        .cx_credit       (cx_credit),
        .rh_valid        (hint_valid),
        .rh_data         (hint_data),
        .rh_credit       (rh_credit),
        .st_pass_end     (st_pass_end),
        .st_track_done   (st_track_done)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The top's own chains are stitched into the netlist after synthesis.
    assign scan_out[47:TOP_FIRST] = {(48 - TOP_FIRST){1'b0}};

endmodule
