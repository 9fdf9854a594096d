// Parrotlet-RBM top level
module rbm
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic                  seg_tvalid,
  output logic                  seg_tready,
  input  logic [BEAT_BITS-1:0]  seg_tdata,
  input  logic                  seg_tlast,
  input  logic [USER_BITS-1:0]  seg_tuser,

  output logic                  sts_valid,
  input  logic                  sts_ready,
  output logic [STS_BITS-1:0]   sts_data,

  output logic                  dma_tvalid,
  input  logic                  dma_tready,
  output logic [BEAT_BITS-1:0]  dma_tdata,
  output logic [KEEP_BITS-1:0]  dma_tkeep,
  output logic                  dma_tlast,
  output logic [DUSER_BITS-1:0] dma_tuser,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,
  input  logic                  test_mode
);

  localparam int PAGES = NUM_BANKS * PAGES_PER_BANK;

  // resets
  logic core_rst;
  logic apb_rst;

  rbm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  rbm_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_out   (apb_rst)
  );

  // Register a copy of the core reset for each unit and bank, so that no
  // reset net spans the die or drives every flop. The units enter reset one
  // cycle after core_rst, which still gates the handshake outputs from the
  // synchronizer's edge, and leave it one cycle after the memory clear.
  logic                 allocator_rst;
  logic [NUM_BANKS-1:0] bank_rst;
  logic                 drain_rst;
  logic                 apb_core_rst;
  logic                 clear_rst;
  logic                 core_hold;

  always_ff @(posedge clk) begin
    allocator_rst <= core_hold;
    bank_rst      <= {NUM_BANKS{core_hold}};
    drain_rst     <= core_hold;
    apb_core_rst  <= core_hold;
    clear_rst     <= core_rst;
  end

  // Clear the table and link memories after a core reset, one word a cycle
  // in each, and hold the units in reset until the clear ends. A table or
  // link read then never returns a word that was not written since the
  // reset. The link memories have half as many words and take each twice.
  logic                memory_clear;
  logic [CTX_BITS-1:0] clear_index;

  always_ff @(posedge clk) begin
    if (clear_rst) begin
      memory_clear <= 1'b1;
      clear_index  <= '0;
    end else if (memory_clear) begin
      memory_clear <= clear_index != '1;
      clear_index  <= clear_index + 1'b1;
    end
  end

  // clear_rst covers the cycle between a one-cycle core_rst and the clear
  assign core_hold = core_rst | clear_rst | memory_clear;

  // chains are stitched after placement
  assign scan_out = '0;

  // configuration and events
  logic            cfg_enable;
  logic [9:0]      cfg_floor;
  logic [9:0]      free_pages;
  logic            ev_segment;
  logic            ev_beat_out;
  logic            ev_drop;
  logic            ev_duplicate;
  logic            ev_island;
  logic            ev_blocked_read;
  logic            ev_error;

  // page offers and reservation
  logic                  offer0_valid;
  logic [PAGE_BITS-1:0]  offer0_page;
  logic [NUM_BANKS-1:0]  offer0_bank;
  logic                  offer1_valid;
  logic [PAGE_BITS-1:0]  offer1_page;
  logic [COUNT_BITS-1:0] avail;
  logic                  take0;
  logic                  take1;
  logic                  pair_wait;
  logic [NPAGE_BITS-1:0] rsv_add;

  // discard jobs
  logic [3:0]              discard_push;
  logic [4*PAGE_BITS-1:0]  discard_head;
  logic [4*ILEN_BITS-1:0]  discard_len;
  logic                    discard_room;
  logic                    walker_idle;

  // write spine
  logic                  spine_valid;
  logic [PAGE_BITS-1:0]  spine_page;
  logic [1:0]            spine_beat;
  logic [BEAT_BITS-1:0]  spine_data;
  logic                  spine_job_valid;
  logic [JOB_BITS-1:0]   spine_job_id;
  logic [JBEAT_BITS-1:0] spine_job_beat;
  logic [NUM_BANKS-1:0]  moved_banks;
  logic [NUM_BANKS-1:0]  held_banks;
  logic                  banks_moved;
  logic [NUM_BANKS-1:0]  spine_banks;

  // link writes
  logic                  lw0_valid;
  logic [PAGE_BITS-1:0]  lw0_page;
  logic [LINK_BITS-1:0]  lw0_data;
  logic                  lw1_valid;
  logic [PAGE_BITS-1:0]  lw1_page;
  logic [LINK_BITS-1:0]  lw1_data;
  logic [NUM_BANKS-1:0]           lw_done;
  logic [NUM_BANKS*PAGE_BITS-1:0] lw_done_page;
  logic [PAGES-1:0]               link_written;

  // drain jobs
  logic                  job_push0;
  logic                  job0_island;
  logic [CTX_BITS-1:0]   job0_ctx;
  logic [TAG_BITS-1:0]   job0_tag;
  logic [SEQ_BITS-1:0]   job0_seq;
  logic [ILEN_BITS-1:0]  job0_len;
  logic [PAGE_BITS-1:0]  job0_head;
  logic                  job_push1;
  logic                  job1_island;
  logic [CTX_BITS-1:0]   job1_ctx;
  logic [TAG_BITS-1:0]   job1_tag;
  logic [SEQ_BITS-1:0]   job1_seq;
  logic [ILEN_BITS-1:0]  job1_len;
  logic [PAGE_BITS-1:0]  job1_head;
  logic                  job_room;
  logic [JOB_BITS-1:0]   job_next_id;
  logic                  drain_idle;

  // drain page returns and steering
  logic                  drain_free_valid;
  logic [PAGE_BITS-1:0]  drain_free_page;
  logic [NUM_BANKS-1:0]  drain_busy;
  logic [NUM_BANKS-1:0]  drain_here;

  // payload reads
  logic                  prd_valid;
  logic [PAGE_BITS-1:0]  prd_page;
  logic [1:0]            prd_beat;
  logic [NUM_BANKS-1:0]           prd_rvalid;

  // link reads, drain (a) and discard walker (b)
  logic                  dlr_valid;
  logic [PAGE_BITS-1:0]  dlr_page;
  logic [NUM_BANKS-1:0]  dlr_grant;
  logic [NUM_BANKS-1:0]  dlr_rvalid;
  logic                  flr_valid;
  logic [PAGE_BITS-1:0]  flr_page;
  logic [NUM_BANKS-1:0]  flr_grant;
  logic [NUM_BANKS-1:0]  flr_rvalid;
  logic [NUM_BANKS*LINK_BITS-1:0] lr_rdata;

  // ingress, intake, tracker and status
  rbm_front #(
    .NUM_BANKS (NUM_BANKS)
  ) u_front (
    .clk             (clk),
    .rst             (core_hold),
    .port_rst        (core_rst),
    .table_clear     (memory_clear),
    .table_clear_index (clear_index),
    .seg_tvalid      (seg_tvalid),
    .seg_tready      (seg_tready),
    .seg_tdata       (seg_tdata),
    .seg_tlast       (seg_tlast),
    .seg_tuser       (seg_tuser),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_data        (sts_data),
    .cfg_enable      (cfg_enable),
    .cfg_floor       (cfg_floor),
    .offer0_valid    (offer0_valid),
    .offer0_page     (offer0_page),
    .offer0_bank     (offer0_bank),
    .offer1_valid    (offer1_valid),
    .offer1_page     (offer1_page),
    .avail           (avail),
    .take0           (take0),
    .take1           (take1),
    .pair_wait       (pair_wait),
    .rsv_add         (rsv_add),
    .discard_push    (discard_push),
    .discard_head    (discard_head),
    .discard_len     (discard_len),
    .discard_room    (discard_room),
    .walker_idle     (walker_idle),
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
    .lw1_data        (lw1_data),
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
    .drain_idle      (drain_idle),
    .ev_segment      (ev_segment),
    .ev_drop         (ev_drop),
    .ev_duplicate    (ev_duplicate),
    .ev_island       (ev_island),
    .ev_error        (ev_error)
  );

  // free maps and discard walker
  rbm_allocator #(
    .NUM_BANKS (NUM_BANKS)
  ) u_allocator (
    .clk              (clk),
    .rst              (allocator_rst),
    .offer0_valid     (offer0_valid),
    .offer0_page      (offer0_page),
    .offer0_bank      (offer0_bank),
    .offer1_valid     (offer1_valid),
    .offer1_page      (offer1_page),
    .avail            (avail),
    .free_pages       (free_pages),
    .take0            (take0),
    .take1            (take1),
    .pair_wait        (pair_wait),
    .rsv_add          (rsv_add),
    .discard_push     (discard_push),
    .discard_head     (discard_head),
    .discard_len      (discard_len),
    .discard_room     (discard_room),
    .walker_idle      (walker_idle),
    .drain_free_valid (drain_free_valid),
    .drain_free_page  (drain_free_page),
    .drain_busy       (drain_busy),
    .drain_here       (drain_here),
    .lw_done          (lw_done),
    .lw_done_page     (lw_done_page),
    .link_written     (link_written),
    .flr_valid        (flr_valid),
    .flr_page         (flr_page),
    .flr_grant        (flr_grant),
    .flr_rvalid       (flr_rvalid),
    .lr_rdata         (lr_rdata)
  );

  // payload banks
  // The read chain visits the banks in their order along the spine, north
  // and south bank of each column in turn from west to east, so that one
  // 512-bit bus runs to the drain in the east band.
  localparam int NORTH_BANKS = (NUM_BANKS + 1) / 2;
  localparam int SOUTH_BANKS = NUM_BANKS - NORTH_BANKS;

  function automatic int chain_position(int bank);
    if (bank >= NORTH_BANKS) begin
      return 2 * (bank - NORTH_BANKS) + 1;
    end else if (bank < SOUTH_BANKS) begin
      return 2 * bank;
    end else begin
      return bank + SOUTH_BANKS;
    end
  endfunction

  for (genvar p = 0; p <= NUM_BANKS; p++) begin : g_read_chain
    logic [BEAT_BITS-1:0] beat;
  end

  assign g_read_chain[0].beat = '0;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rbm_bank #(
      .BANK (b)
    ) u_bank (
      .clk          (clk),
      .rst          (bank_rst[b]),
      .scan_en      (scan_en),
      .link_clear   (memory_clear),
      .link_clear_index (clear_index[INDEX_BITS-1:0]),
      .spine_valid  (spine_valid),
      .spine_page   (spine_page),
      .spine_beat   (spine_beat),
      .spine_data   (spine_data),
      .prd_valid    (prd_valid),
      .prd_page     (prd_page),
      .prd_beat     (prd_beat),
      .prd_chain_in (g_read_chain[chain_position(b)].beat),
      .prd_chain_out(g_read_chain[chain_position(b)+1].beat),
      .prd_rvalid   (prd_rvalid[b]),
      .lw0_valid    (lw0_valid),
      .lw0_page     (lw0_page),
      .lw0_data     (lw0_data),
      .lw1_valid    (lw1_valid),
      .lw1_page     (lw1_page),
      .lw1_data     (lw1_data),
      .lw_done      (lw_done[b]),
      .lw_done_page (lw_done_page[b*PAGE_BITS +: PAGE_BITS]),
      .lra_valid    (dlr_valid),
      .lra_page     (dlr_page),
      .lra_grant    (dlr_grant[b]),
      .lra_rvalid   (dlr_rvalid[b]),
      .lrb_valid    (flr_valid),
      .lrb_page     (flr_page),
      .lrb_grant    (flr_grant[b]),
      .lrb_rvalid   (flr_rvalid[b]),
      .lr_rdata     (lr_rdata[b*LINK_BITS +: LINK_BITS])
    );
  end

  // delivery to host DMA
  rbm_drain #(
    .NUM_BANKS (NUM_BANKS)
  ) u_drain (
    .clk              (clk),
    .rst              (drain_rst),
    .port_rst         (core_rst),
    .scan_en          (scan_en),
    .job_push0        (job_push0),
    .job0_island      (job0_island),
    .job0_ctx         (job0_ctx),
    .job0_tag         (job0_tag),
    .job0_seq         (job0_seq),
    .job0_len         (job0_len),
    .job0_head        (job0_head),
    .job_push1        (job_push1),
    .job1_island      (job1_island),
    .job1_ctx         (job1_ctx),
    .job1_tag         (job1_tag),
    .job1_seq         (job1_seq),
    .job1_len         (job1_len),
    .job1_head        (job1_head),
    .job_room         (job_room),
    .job_next_id      (job_next_id),
    .drain_idle       (drain_idle),
    .spine_valid      (spine_valid),
    .spine_page       (spine_page),
    .spine_beat       (spine_beat),
    .spine_data       (spine_data),
    .spine_job_valid  (spine_job_valid),
    .spine_job_id     (spine_job_id),
    .spine_job_beat   (spine_job_beat),
    .moved_banks      (moved_banks),
    .held_banks       (held_banks),
    .banks_moved      (banks_moved),
    .spine_bank       (spine_banks),
    .offer0_valid     (offer0_valid),
    .offer0_bank      (offer0_bank),
    .prd_valid        (prd_valid),
    .prd_page         (prd_page),
    .prd_beat         (prd_beat),
    .prd_rdata        (g_read_chain[NUM_BANKS].beat),
    .prd_rvalid       (prd_rvalid),
    .dlr_valid        (dlr_valid),
    .dlr_page         (dlr_page),
    .dlr_grant        (dlr_grant),
    .dlr_rvalid       (dlr_rvalid),
    .lr_rdata         (lr_rdata),
    .link_written     (link_written),
    .drain_free_valid (drain_free_valid),
    .drain_free_page  (drain_free_page),
    .drain_busy       (drain_busy),
    .drain_here       (drain_here),
    .dma_tvalid       (dma_tvalid),
    .dma_tready       (dma_tready),
    .dma_tdata        (dma_tdata),
    .dma_tkeep        (dma_tkeep),
    .dma_tlast        (dma_tlast),
    .dma_tuser        (dma_tuser),
    .ev_beat_out      (ev_beat_out),
    .ev_blocked_read  (ev_blocked_read)
  );

  // registers and counters
  rbm_apb u_apb (
    .clk             (clk),
    .core_rst        (apb_core_rst),
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_enable      (cfg_enable),
    .cfg_floor       (cfg_floor),
    .free_pages      (free_pages),
    .ev_segment      (ev_segment),
    .ev_beat_out     (ev_beat_out),
    .ev_drop         (ev_drop),
    .ev_duplicate    (ev_duplicate),
    .ev_island       (ev_island),
    .ev_blocked_read (ev_blocked_read),
    .ev_error        (ev_error)
  );

endmodule
