// Ingress, intake, tracker and status
module rbm_front
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_rst,
  input  logic                    table_clear,
  input  logic [CTX_BITS-1:0]     table_clear_index,

  input  logic                    seg_tvalid,
  output logic                    seg_tready,
  input  logic [BEAT_BITS-1:0]    seg_tdata,
  input  logic                    seg_tlast,
  input  logic [USER_BITS-1:0]    seg_tuser,

  output logic                    sts_valid,
  input  logic                    sts_ready,
  output logic [STS_BITS-1:0]     sts_data,

  input  logic                    cfg_enable,
  input  logic [9:0]              cfg_floor,

  input  logic                    offer0_valid,
  input  logic [PAGE_BITS-1:0]    offer0_page,
  input  logic [NUM_BANKS-1:0]    offer0_bank,
  input  logic                    offer1_valid,
  input  logic [PAGE_BITS-1:0]    offer1_page,
  input  logic [COUNT_BITS-1:0]   avail,
  output logic                    take0,
  output logic                    take1,
  output logic                    pair_wait,
  output logic [NPAGE_BITS-1:0]   rsv_add,

  output logic [3:0]              discard_push,
  output logic [4*PAGE_BITS-1:0]  discard_head,
  output logic [4*ILEN_BITS-1:0]  discard_len,
  input  logic                    discard_room,
  input  logic                    walker_idle,

  output logic                    spine_valid,
  output logic [PAGE_BITS-1:0]    spine_page,
  output logic [1:0]              spine_beat,
  output logic [BEAT_BITS-1:0]    spine_data,
  output logic                    spine_job_valid,
  output logic [JOB_BITS-1:0]     spine_job_id,
  output logic [JBEAT_BITS-1:0]   spine_job_beat,
  output logic [NUM_BANKS-1:0]    moved_banks,
  output logic [NUM_BANKS-1:0]    held_banks,
  output logic                    banks_moved,
  output logic [NUM_BANKS-1:0]    spine_banks,

  output logic                    lw0_valid,
  output logic [PAGE_BITS-1:0]    lw0_page,
  output logic [LINK_BITS-1:0]    lw0_data,
  output logic                    lw1_valid,
  output logic [PAGE_BITS-1:0]    lw1_page,
  output logic [LINK_BITS-1:0]    lw1_data,

  output logic                    job_push0,
  output logic                    job0_island,
  output logic [CTX_BITS-1:0]     job0_ctx,
  output logic [TAG_BITS-1:0]     job0_tag,
  output logic [SEQ_BITS-1:0]     job0_seq,
  output logic [ILEN_BITS-1:0]    job0_len,
  output logic [PAGE_BITS-1:0]    job0_head,
  output logic                    job_push1,
  output logic                    job1_island,
  output logic [CTX_BITS-1:0]     job1_ctx,
  output logic [TAG_BITS-1:0]     job1_tag,
  output logic [SEQ_BITS-1:0]     job1_seq,
  output logic [ILEN_BITS-1:0]    job1_len,
  output logic [PAGE_BITS-1:0]    job1_head,
  input  logic                    job_room,
  input  logic [JOB_BITS-1:0]     job_next_id,
  input  logic                    drain_idle,

  output logic                    ev_segment,
  output logic                    ev_drop,
  output logic                    ev_duplicate,
  output logic                    ev_island,
  output logic                    ev_error
);

  // beat entering the lookup stage
  logic                  beat_valid;
  logic                  beat_first;
  logic                  beat_last;
  logic [BEAT_BITS-1:0]  beat_data;
  logic [CTX_BITS-1:0]   beat_ctx;
  logic [CTX_BITS-1:0]   read_ctx;
  logic [CTX_BITS-1:0]   match_ctx;
  logic [SEQ_BITS-1:0]   beat_seq;
  logic [LEN_BITS-1:0]   beat_len;
  logic                  beat_open;
  logic [TAG_BITS-1:0]   beat_tag;
  logic                  beat_bad;

  // copies of advance for the head slices of the ingress and the register groups of the tracker
  localparam int INGRESS_COPIES = 8;
  localparam int TRACKER_COPIES = 29;
  localparam int COPIES         = INGRESS_COPIES + TRACKER_COPIES;

  // pipeline control
  logic                  advance;
  logic [COPIES-1:0]     advance_copy;
  logic                  header_young;
  logic                  late_bad;
  logic                  decide_hold;
  logic                  stream_take;
  logic                  accept_first;
  logic                  drop_room_one;
  logic                  drop_room_two;
  logic                  exp_full;
  logic                  exp_room;
  logic                  release_slot;
  logic                  reclaim_busy;

  // decision handed from the tracker to the intake
  logic                  hdr_store;
  logic                  hdr_in_order;
  logic [LEN_BITS-1:0]   hdr_front_trim;
  logic [LEN_BITS-1:0]   hdr_kept;
  logic [PAGE_BITS-1:0]  hdr_last_page;
  logic [PAGE_BITS-1:0]  hdr_next_page;
  logic                  hdr_next_valid;
  logic [JOB_BITS-1:0]   hdr_job_id;
  logic                  hdr_relink;
  logic                  hdr_may_relink;
  logic [PAGE_BITS-1:0]  hdr_relink_page;
  logic [LINK_BITS-1:0]  hdr_relink_data;
  logic [NUM_BANKS-1:0]  link_busy;
  logic [NUM_BANKS-1:0]  link_pending;

  // reports to the status unit
  logic                  exp_valid;
  logic [CTX_BITS-1:0]   exp_ctx;
  logic [CTX_BITS-1:0]   exp_ctx_data;
  logic [TAG_BITS-1:0]   exp_tag;
  logic [SEQ_BITS-1:0]   exp_seq;
  logic [CTX_BITS-1:0]   drop_ctx;
  logic [TAG_BITS-1:0]   drop_tag;
  logic                  seg_drop_valid;
  logic [1:0]            seg_drop_reason;
  logic [SEQ_BITS-1:0]   seg_drop_seq;
  logic [ILEN_BITS-1:0]  seg_drop_len;
  logic [3:0]            isl_drop_valid;
  logic [1:0]            isl_drop_reason;
  logic [4*SEQ_BITS-1:0] isl_drop_seq;
  logic [4*ILEN_BITS-1:0] isl_drop_len;

  // Register a copy of the core reset for each unit. The ingress and status
  // gate their handshake outputs with the core reset itself, which is
  // asserted a cycle before these copies.
  logic ingress_rst;
  logic intake_rst;
  logic tracker_rst;
  logic status_rst;

  always_ff @(posedge clk) begin
    ingress_rst <= rst;
    intake_rst  <= rst;
    tracker_rst <= rst;
    status_rst  <= rst;
  end

  rbm_ingress #(
    .COPIES (INGRESS_COPIES)
  ) u_ingress (
    .clk           (clk),
    .rst           (ingress_rst),
    .port_rst      (port_rst),
    .seg_tvalid    (seg_tvalid),
    .seg_tready    (seg_tready),
    .seg_tdata     (seg_tdata),
    .seg_tlast     (seg_tlast),
    .seg_tuser     (seg_tuser),
    .cfg_enable    (cfg_enable),
    .drop_room_one (drop_room_one),
    .drop_room_two (drop_room_two),
    .exp_full      (exp_full),
    .hold_first    (reclaim_busy),
    .accept_first  (accept_first),
    .advance       (advance),
    .advance_copy  (advance_copy[0 +: INGRESS_COPIES]),
    .header_young  (header_young),
    .late_bad      (late_bad),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_ctx      (beat_ctx),
    .read_ctx      (read_ctx),
    .match_ctx     (match_ctx),
    .beat_seq      (beat_seq),
    .beat_len      (beat_len),
    .beat_open     (beat_open),
    .beat_tag      (beat_tag),
    .beat_bad      (beat_bad),
    .ev_error      (ev_error)
  );

  rbm_intake #(
    .NUM_BANKS (NUM_BANKS),
    .COPIES    (COPIES)
  ) u_intake (
    .clk             (clk),
    .rst             (intake_rst),
    .in_valid        (beat_valid),
    .in_first        (beat_first),
    .in_last         (beat_last),
    .in_data         (beat_data),
    .decide_hold     (decide_hold),
    .advance         (advance),
    .advance_copy    (advance_copy),
    .hdr_store       (hdr_store),
    .hdr_in_order    (hdr_in_order),
    .hdr_front_trim  (hdr_front_trim),
    .hdr_kept        (hdr_kept),
    .hdr_last_page   (hdr_last_page),
    .hdr_next_page   (hdr_next_page),
    .hdr_next_valid  (hdr_next_valid),
    .hdr_job_id      (hdr_job_id),
    .hdr_relink      (hdr_relink),
    .hdr_may_relink  (hdr_may_relink),
    .hdr_relink_page (hdr_relink_page),
    .hdr_relink_data (hdr_relink_data),
    .link_busy       (link_busy),
    .link_pending    (link_pending),
    .offer0_valid    (offer0_valid),
    .offer0_page     (offer0_page),
    .offer0_bank     (offer0_bank),
    .stream_take     (stream_take),
    .spine_valid     (spine_valid),
    .spine_page      (spine_page),
    .spine_beat      (spine_beat),
    .spine_data      (spine_data),
    .spine_job_valid (spine_job_valid),
    .spine_job_id    (spine_job_id),
    .spine_job_beat  (spine_job_beat),
    .moved_banks     (moved_banks),
    .held_banks      (held_banks),
    .banks_moved     (banks_moved),
    .spine_banks     (spine_banks),
    .lw0_valid       (lw0_valid),
    .lw0_page        (lw0_page),
    .lw0_data        (lw0_data),
    .lw1_valid       (lw1_valid),
    .lw1_page        (lw1_page),
    .lw1_data        (lw1_data)
  );

  rbm_tracker #(
    .NUM_BANKS (NUM_BANKS),
    .COPIES    (TRACKER_COPIES)
  ) u_tracker (
    .clk             (clk),
    .rst             (tracker_rst),
    .table_clear     (table_clear),
    .table_clear_index (table_clear_index),
    .in_valid        (beat_valid),
    .in_first        (beat_first),
    .in_ctx          (beat_ctx),
    .read_ctx        (read_ctx),
    .match_ctx       (match_ctx),
    .in_seq          (beat_seq),
    .in_len          (beat_len),
    .in_open         (beat_open),
    .in_tag          (beat_tag),
    .in_bad          (beat_bad),
    .advance         (advance),
    .advance_copy    (advance_copy[INGRESS_COPIES +: TRACKER_COPIES]),
    .late_bad        (late_bad),
    .header_young    (header_young),
    .decide_hold     (decide_hold),
    .hdr_store       (hdr_store),
    .hdr_in_order    (hdr_in_order),
    .hdr_front_trim  (hdr_front_trim),
    .hdr_kept        (hdr_kept),
    .hdr_last_page   (hdr_last_page),
    .hdr_next_page   (hdr_next_page),
    .hdr_next_valid  (hdr_next_valid),
    .hdr_job_id      (hdr_job_id),
    .hdr_relink      (hdr_relink),
    .hdr_may_relink  (hdr_may_relink),
    .hdr_relink_page (hdr_relink_page),
    .hdr_relink_data (hdr_relink_data),
    .link_busy       (link_busy),
    .link_pending    (link_pending),
    .cfg_floor       (cfg_floor),
    .offer0_valid    (offer0_valid),
    .offer0_page     (offer0_page),
    .offer1_valid    (offer1_valid),
    .offer1_page     (offer1_page),
    .avail           (avail),
    .stream_take     (stream_take),
    .take0           (take0),
    .take1           (take1),
    .pair_wait       (pair_wait),
    .rsv_add         (rsv_add),
    .discard_push    (discard_push),
    .discard_head    (discard_head),
    .discard_len     (discard_len),
    .discard_room    (discard_room),
    .walker_idle     (walker_idle),
    .drain_idle      (drain_idle),
    .drop_room       (drop_room_one),
    .reclaim_busy    (reclaim_busy),
    .job_push0       (job_push0),
    .job0_island     (job0_island),
    .job0_ctx        (job0_ctx),
    .job0_tag        (job0_tag),
    .job0_seq        (job0_seq),
    .job0_len        (job0_len),
    .job0_head       (job0_head),
    .job_push1       (job_push1),
    .job1_island     (job1_island),
    .job1_ctx        (job1_ctx),
    .job1_tag        (job1_tag),
    .job1_seq        (job1_seq),
    .job1_len        (job1_len),
    .job1_head       (job1_head),
    .job_room        (job_room),
    .job_next_id     (job_next_id),
    .exp_valid       (exp_valid),
    .exp_ctx         (exp_ctx),
    .exp_ctx_data    (exp_ctx_data),
    .exp_tag         (exp_tag),
    .exp_seq         (exp_seq),
    .drop_ctx        (drop_ctx),
    .drop_tag        (drop_tag),
    .seg_drop_valid  (seg_drop_valid),
    .seg_drop_reason (seg_drop_reason),
    .seg_drop_seq    (seg_drop_seq),
    .seg_drop_len    (seg_drop_len),
    .isl_drop_valid  (isl_drop_valid),
    .isl_drop_reason (isl_drop_reason),
    .isl_drop_seq    (isl_drop_seq),
    .isl_drop_len    (isl_drop_len),
    .release_slot    (release_slot),
    .exp_room        (exp_room),
    .ev_segment      (ev_segment),
    .ev_duplicate    (ev_duplicate),
    .ev_island       (ev_island)
  );

  rbm_status u_status (
    .clk             (clk),
    .rst             (status_rst),
    .port_rst        (port_rst),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_data        (sts_data),
    .release_slot    (release_slot),
    .drop_room_one   (drop_room_one),
    .drop_room_two   (drop_room_two),
    .exp_full        (exp_full),
    .exp_room        (exp_room),
    .exp_valid       (exp_valid),
    .exp_ctx         (exp_ctx),
    .exp_ctx_data    (exp_ctx_data),
    .exp_tag         (exp_tag),
    .exp_seq         (exp_seq),
    .drop_ctx        (drop_ctx),
    .drop_tag        (drop_tag),
    .seg_drop_valid  (seg_drop_valid),
    .seg_drop_reason (seg_drop_reason),
    .seg_drop_seq    (seg_drop_seq),
    .seg_drop_len    (seg_drop_len),
    .isl_drop_valid  (isl_drop_valid),
    .isl_drop_reason (isl_drop_reason),
    .isl_drop_seq    (isl_drop_seq),
    .isl_drop_len    (isl_drop_len),
    .accept_first    (accept_first),
    .ev_drop         (ev_drop)
  );

endmodule
