// Drain to host DMA
module rbm_drain
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                port_rst,
  input  logic                                scan_en,

  input  logic                                job_push0,
  input  logic                                job0_island,
  input  logic [CTX_BITS-1:0]                 job0_ctx,
  input  logic [TAG_BITS-1:0]                 job0_tag,
  input  logic [SEQ_BITS-1:0]                 job0_seq,
  input  logic [ILEN_BITS-1:0]                job0_len,
  input  logic [PAGE_BITS-1:0]                job0_head,
  input  logic                                job_push1,
  input  logic                                job1_island,
  input  logic [CTX_BITS-1:0]                 job1_ctx,
  input  logic [TAG_BITS-1:0]                 job1_tag,
  input  logic [SEQ_BITS-1:0]                 job1_seq,
  input  logic [ILEN_BITS-1:0]                job1_len,
  input  logic [PAGE_BITS-1:0]                job1_head,
  output logic                                job_room,
  output logic [JOB_BITS-1:0]                 job_next_id,
  output logic                                drain_idle,

  input  logic                                spine_valid,
  input  logic [PAGE_BITS-1:0]                spine_page,
  input  logic [1:0]                          spine_beat,
  input  logic [BEAT_BITS-1:0]                spine_data,
  input  logic                                spine_job_valid,
  input  logic [JOB_BITS-1:0]                 spine_job_id,
  input  logic [JBEAT_BITS-1:0]               spine_job_beat,
  input  logic [NUM_BANKS-1:0]                moved_banks,
  input  logic [NUM_BANKS-1:0]                held_banks,
  input  logic                                banks_moved,
  input  logic [NUM_BANKS-1:0]                spine_bank,
  input  logic                                offer0_valid,
  input  logic [NUM_BANKS-1:0]                offer0_bank,

  output logic                                prd_valid,
  output logic [PAGE_BITS-1:0]                prd_page,
  output logic [1:0]                          prd_beat,
  input  logic [BEAT_BITS-1:0]                prd_rdata,
  input  logic [NUM_BANKS-1:0]                prd_rvalid,

  output logic                                dlr_valid,
  output logic [PAGE_BITS-1:0]                dlr_page,
  input  logic [NUM_BANKS-1:0]                dlr_grant,
  input  logic [NUM_BANKS-1:0]                dlr_rvalid,
  input  logic [NUM_BANKS*LINK_BITS-1:0]      lr_rdata,
  input  logic [NUM_BANKS*PAGES_PER_BANK-1:0] link_written,

  output logic                                drain_free_valid,
  output logic [PAGE_BITS-1:0]                drain_free_page,
  output logic [NUM_BANKS-1:0]                drain_busy,
  output logic [NUM_BANKS-1:0]                drain_here,

  output logic                                dma_tvalid,
  input  logic                                dma_tready,
  output logic [BEAT_BITS-1:0]                dma_tdata,
  output logic [KEEP_BITS-1:0]                dma_tkeep,
  output logic                                dma_tlast,
  output logic [DUSER_BITS-1:0]               dma_tuser,

  output logic                                ev_beat_out,
  output logic                                ev_blocked_read
);

  localparam int BANK_BITS  = PAGE_BITS - INDEX_BITS;
  localparam int PTR_BITS   = JOB_BITS + 1;
  localparam int KIDX_BITS  = JBEAT_BITS - 2;
  localparam int LOGS       = 4;
  localparam int LOG_BITS   = $clog2(LOGS);
  localparam int PF_DEPTH   = 4;
  localparam int WINDOW     = 4;
  localparam int FQ_DEPTH   = 8;
  localparam int LANES      = BEAT_BITS / 8;

  typedef struct packed {
    logic                 island;
    logic [CTX_BITS-1:0]  ctx;
    logic [TAG_BITS-1:0]  tag;
    logic [SEQ_BITS-1:0]  seq;
    logic [ILEN_BITS-1:0] len;
    logic [PAGE_BITS-1:0] head;
  } job_t;

  // Everything the stitch stages need to place one beat.
  typedef struct packed {
    logic                 flush;
    logic [5:0]           rot;
    logic                 emit;
    logic [6:0]           out_bytes;
    logic                 last;
  } stitch_t;

  // context, tag and sequence number of an output beat
  typedef struct packed {
    logic [SEQ_BITS-1:0]  seq;
    logic [TAG_BITS-1:0]  tag;
    logic [CTX_BITS-1:0]  ctx;
  } user_t;

  // A beat on its way from the read issue to the select stage.
  typedef struct packed {
    logic                 valid;
    logic [PAGE_BITS-1:0] page;
    logic [1:0]           beat;
    logic                 page_last;
    stitch_t              stitch;
  } token_t;

  function automatic logic [NUM_BANKS-1:0] bank_onehot(input logic [BANK_BITS-1:0] bank);
    logic [NUM_BANKS-1:0] onehot;
    onehot = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      onehot[b] = bank == BANK_BITS'(b);
    end
    return onehot;
  endfunction

  // Rotate a beat towards higher byte lanes, lane L taking lane L - amount.
  function automatic logic [BEAT_BITS-1:0] rotate_lanes(input logic [BEAT_BITS-1:0] data,
                                                        input logic [5:0]           amount);
    logic [BEAT_BITS-1:0] stage;
    stage = data;
    for (int s = 0; s < 6; s++) begin
      if (amount[s]) begin
        stage = (stage << (8 << s)) | (stage >> (BEAT_BITS - (8 << s)));
      end
    end
    return stage;
  endfunction

  // stall of the select, rotate and merge stages
  logic advance;
  logic skid_valid;

  assign advance = !skid_valid;

  // ------------------------------------------------------------------
  // Job queue
  // ------------------------------------------------------------------

  job_t                job_mem [JOBS];
  job_t                job0_in;
  job_t                job1_in;
  logic [PTR_BITS-1:0] job_wr;
  logic [PTR_BITS-1:0] job_rd;
  logic [PTR_BITS-1:0] job_count;
  logic [PTR_BITS-1:0] job_next_count;
  logic [JOB_BITS-1:0] job_slot0;
  logic [JOB_BITS-1:0] job_slot1;
  logic [JOBS-1:0]     job_written;
  logic                job_done;

  assign job0_in   = {job0_island, job0_ctx, job0_tag, job0_seq, job0_len, job0_head};
  assign job1_in   = {job1_island, job1_ctx, job1_tag, job1_seq, job1_len, job1_head};
  assign job_slot0 = job_wr[JOB_BITS-1:0];
  assign job_slot1 = job_wr[JOB_BITS-1:0] + {{(JOB_BITS-1){1'b0}}, job_push0};
  assign job_count = job_wr - job_rd;
  assign job_next_count = job_count + PTR_BITS'(job_push0) + PTR_BITS'(job_push1) - PTR_BITS'(job_done);

  always_comb begin
    for (int e = 0; e < JOBS; e++) begin
      job_written[e] = (job_push0 && job_slot0 == JOB_BITS'(e)) || (job_push1 && job_slot1 == JOB_BITS'(e));
    end
  end

  // Even and odd entries each take at most one job a cycle, so one input
  // mux per half serves all its entries, and each entry is clock gated.
  job_t half_in [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_in[h] = (job_push0 && job_slot0[0] == 1'(h)) ? job0_in : job1_in;
    end
  end

  for (genvar e = 0; e < JOBS; e++) begin : g_job
    logic entry_clk;
    job_t entry;

    rbm_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (job_written[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= half_in[e % 2];
    end

    assign job_mem[e] = entry;
  end

  // The flag asks for four free entries, not two. A job decided while the
  // flag was set may still be waiting to be pushed while the next one is
  // decided, and with two more free the ids of the jobs on the spine never
  // repeat one still in the queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_wr      <= '0;
      job_rd      <= '0;
      job_room    <= 1'b1;
      job_next_id <= '0;
    end else begin
      job_wr      <= job_wr + PTR_BITS'(job_push0) + PTR_BITS'(job_push1);
      job_rd      <= job_rd + PTR_BITS'(job_done);
      job_room    <= job_next_count <= PTR_BITS'(JOBS - 4);
      job_next_id <= job_wr[JOB_BITS-1:0] + JOB_BITS'(job_push0) + JOB_BITS'(job_push1);
    end
  end

  // current job, loaded at the edge that finishes the one before
  logic                 cur_valid;
  logic                 cur_island;
  logic [CTX_BITS-1:0]  cur_ctx;
  logic [TAG_BITS-1:0]  cur_tag;
  logic [ILEN_BITS-1:0] cur_len;
  logic [JOB_BITS-1:0]  cur_id;
  logic [PTR_BITS-1:0]  fetch_ptr;
  logic                 fetch_stored;
  logic                 load_cur;
  logic                 load_valid;
  job_t                 load_job;

  assign cur_id       = job_rd[JOB_BITS-1:0];
  assign fetch_stored = fetch_ptr != job_wr;
  assign load_cur     = !cur_valid || job_done;

  // take a job pushed this cycle straight from the ports when the queue is empty
  always_comb begin
    if (fetch_stored) begin
      load_valid = 1'b1;
      load_job   = job_mem[fetch_ptr[JOB_BITS-1:0]];
    end else begin
      load_valid = job_push0 || job_push1;
      load_job   = job_push0 ? job0_in : job1_in;
    end
  end

  // the entry after the current job, kept in a register for the read mux
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      fetch_ptr <= '0;
    end else begin
      if (load_cur) begin
        cur_valid <= load_valid;
      end
      fetch_ptr <= job_rd + PTR_BITS'(job_done) + PTR_BITS'(load_cur ? load_valid : cur_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (load_cur) begin
      cur_island <= load_job.island;
      cur_ctx    <= load_job.ctx;
      cur_tag    <= load_job.tag;
      cur_len    <= load_job.len;
    end
  end

  // ------------------------------------------------------------------
  // Spine capture and progress of in-order jobs
  // ------------------------------------------------------------------

  logic            spine_in_order;
  logic [JOBS-1:0] job_started;
  logic [JOB_BITS-1:0]   spine_last_id;
  logic [JBEAT_BITS-1:0] spine_last_count;

  assign spine_in_order = spine_valid && spine_job_valid;

  // A job's bit is set by its first spine beat and cleared when the job
  // finishes, because a job's beats may reach the spine before its push.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_started <= '0;
    end else begin
      for (int e = 0; e < JOBS; e++) begin
        if (spine_in_order && spine_job_id == JOB_BITS'(e)) begin
          job_started[e] <= 1'b1;
        end else if (job_done && cur_id == JOB_BITS'(e)) begin
          job_started[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_last_id    <= '0;
      spine_last_count <= '0;
    end else if (spine_in_order) begin
      spine_last_id    <= spine_job_id;
      spine_last_count <= spine_job_beat + 1'b1;
    end
  end

  // The last in-order spine beat. A drain at the spine takes the beat from
  // here, because the page's next beats keep its bank busy with writes.
  logic                  cap_valid;
  logic [JOB_BITS-1:0]   cap_id;
  logic [JBEAT_BITS-1:0] cap_beat;
  logic [PAGE_BITS-1:0]  cap_page;
  logic [BEAT_BITS-1:0]  cap_data;
  logic                  capture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= spine_in_order;
    end
  end

  always_ff @(posedge clk) begin
    cap_id   <= spine_job_id;
    cap_beat <= spine_job_beat;
    cap_page <= spine_page;
  end

  rbm_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (spine_in_order),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_data <= spine_data;
  end

  // Recent in-order page starts, so a reader close behind the spine needs no
  // link. The log and the second-page table below are written from the
  // capture register, a cycle after the spine, to keep the wide spine decode
  // off their enables. A job that ends in that cycle has its entry cleared,
  // not written.
  logic                  cap_done;
  logic                  log_valid [LOGS];
  logic [JOB_BITS-1:0]   log_id    [LOGS];
  logic [KIDX_BITS-1:0]  log_index [LOGS];
  logic [PAGE_BITS-1:0]  log_page  [LOGS];
  logic [LOG_BITS-1:0]   log_wr;
  logic                  log_write;

  assign cap_done  = job_done && cap_id == cur_id;
  assign log_write = cap_valid && cap_beat[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_wr <= '0;
      for (int n = 0; n < LOGS; n++) begin
        log_valid[n] <= 1'b0;
      end
    end else begin
      log_wr <= log_wr + LOG_BITS'(log_write);
      for (int n = 0; n < LOGS; n++) begin
        if (log_write && log_wr == LOG_BITS'(n)) begin
          log_valid[n] <= !cap_done;
        end else if (job_done && log_id[n] == cur_id) begin
          log_valid[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LOGS; n++) begin
      if (log_write && log_wr == LOG_BITS'(n)) begin
        log_id[n]    <= cap_id;
        log_index[n] <= cap_beat[JBEAT_BITS-1:2];
        log_page[n]  <= cap_page;
      end
    end
  end

  // The second page of each in-order job, taken off the spine with the job's
  // fifth beat, so a drain far behind knows it before the job starts.
  logic [JOBS-1:0]      second_seen;
  logic [PAGE_BITS-1:0] second_page [JOBS];
  logic                 second_write;

  assign second_write = cap_valid && cap_beat == JBEAT_BITS'(4);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_seen <= '0;
    end else begin
      for (int e = 0; e < JOBS; e++) begin
        if (second_write && cap_id == JOB_BITS'(e)) begin
          second_seen[e] <= !cap_done;
        end else if (job_done && cur_id == JOB_BITS'(e)) begin
          second_seen[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < JOBS; e++) begin
      if (second_write && cap_id == JOB_BITS'(e)) begin
        second_page[e] <= cap_page;
      end
    end
  end

  // ------------------------------------------------------------------
  // Link reads, island walker and page FIFO
  // ------------------------------------------------------------------

  // page FIFO
  logic [PAGE_BITS-1:0] pf_page  [PF_DEPTH];
  logic [7:0]           pf_bytes [PF_DEPTH];
  logic                 pf_last  [PF_DEPTH];
  logic [2:0]           pf_wr;
  logic [2:0]           pf_rd;
  logic [2:0]           pf_count;
  logic                 pf_push;
  logic [PAGE_BITS-1:0] pf_push_page;
  logic [7:0]           pf_push_bytes;
  logic                 pf_push_last;
  logic                 pf_pop;

  assign pf_count = pf_wr - pf_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_wr <= '0;
      pf_rd <= '0;
    end else begin
      pf_wr <= pf_wr + {2'b0, pf_push};
      pf_rd <= pf_rd + {2'b0, pf_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pf_push) begin
      pf_page[pf_wr[1:0]]  <= pf_push_page;
      pf_bytes[pf_wr[1:0]] <= pf_push_bytes;
      pf_last[pf_wr[1:0]]  <= pf_push_last;
    end
  end

  // link read in flight: valid, reader (else walker), page, link written,
  // reader tag
  typedef struct packed {
    logic                 valid;
    logic                 reader;
    logic [PAGE_BITS-1:0] page;
    logic                 written;
    logic [JOB_BITS-1:0]  job;
    logic [KIDX_BITS-1:0] index;
  } link_flight_t;

  link_flight_t link_flight [2];

  // returned entry
  logic [LINK_BITS-1:0] link_data;
  logic                 link_next_valid;
  logic [PAGE_BITS-1:0] link_next;

  always_comb begin
    link_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (dlr_rvalid[b]) begin
        link_data = link_data | lr_rdata[b*LINK_BITS +: LINK_BITS];
      end
    end
  end

  assign link_next       = link_data[PAGE_BITS-1:0];
  assign link_next_valid = link_data[9];

  // reader request for the next in-order page, registered or chained
  logic                 rreq_valid;
  logic [PAGE_BITS-1:0] rreq_page;
  logic [JOB_BITS-1:0]  rreq_job;
  logic [KIDX_BITS-1:0] rreq_index;
  logic                 reader_hop;
  logic [KIDX_BITS-1:0] reader_hop_index;
  logic                 reader_present;

  // walker state
  logic [PTR_BITS-1:0]  wk_ptr;
  logic                 wk_active;
  logic                 wk_req;
  logic [PAGE_BITS-1:0] wk_page;
  logic [ILEN_BITS-1:0] wk_bytes;
  logic [ILEN_BITS-1:0] wk_bytes_less;
  logic [ILEN_BITS-1:0] wk_bytes_next;
  logic [8:0]           wk_bytes_low;
  logic                 wk_island;
  logic [ILEN_BITS-1:0] wk_len;
  logic [PAGE_BITS-1:0] wk_head;
  logic                 wk_has_job;
  logic                 wk_return;
  logic                 wk_finish;
  logic                 wk_hop;
  logic                 wk_retry;
  logic                 wk_room;
  logic                 wk_present;
  logic [PAGE_BITS-1:0] wk_req_page;
  logic                 link_granted;
  logic                 wk_port_start;
  logic                 wk_port_skip;

  // An island pushed while the walker waits at the end of the queue starts
  // from the push ports, a cycle sooner, behind an in-order job pushed with
  // it when there is one.
  assign wk_port_skip  = job_push0 && !job0_island;
  assign wk_port_start = !wk_active && !wk_has_job
                         && ((job_push0 && job0_island) || (wk_port_skip && job_push1 && job1_island));

  assign wk_island  = job_mem[wk_ptr[JOB_BITS-1:0]].island;
  assign wk_len     = job_mem[wk_ptr[JOB_BITS-1:0]].len;
  assign wk_head    = job_mem[wk_ptr[JOB_BITS-1:0]].head;
  assign wk_has_job = wk_ptr != job_wr;
  assign wk_return  = link_flight[1].valid && !link_flight[1].reader;
  assign wk_bytes_less = wk_bytes - 1'b1;
  assign wk_finish     = wk_return && link_flight[1].written && wk_bytes_less[ILEN_BITS-1:8] == '0
                         && wk_bytes_less[7:0] <= link_data[17:10];
  assign wk_hop     = wk_return && link_flight[1].written && !wk_finish && link_next_valid;
  assign wk_retry   = wk_return && !(wk_finish || wk_hop);

  // push a page once its byte count and successor are known
  assign pf_push       = wk_finish || wk_hop;
  assign pf_push_page  = wk_page;
  assign pf_push_last  = wk_finish;
  assign pf_push_bytes = wk_finish ? wk_bytes_less[7:0] : link_data[17:10];

  // Bytes left after a hop, the page's count being the link's field plus
  // one. Only the low byte waits for the link, and its carry picks the high
  // part, which is ready from the register.
  assign wk_bytes_low  = {1'b0, wk_bytes[7:0]} + {1'b0, ~link_data[17:10]};
  assign wk_bytes_next = {wk_bytes_low[8] ? wk_bytes[ILEN_BITS-1:8] : wk_bytes[ILEN_BITS-1:8] - 1'b1,
                          wk_bytes_low[7:0]};

  // A hop is requested in the cycle the link returns, so a page costs two
  // cycles. The reader goes first, then the walker.
  assign reader_present = rreq_valid || reader_hop;

  assign wk_room     = {1'b0, pf_count} + {3'b0, pf_push} < 4'(PF_DEPTH);
  assign wk_present  = !reader_present && wk_room && ((wk_active && wk_req) || wk_hop);
  assign wk_req_page = wk_hop ? link_next : wk_page;

  assign dlr_valid    = reader_present || wk_present;
  assign dlr_page     = rreq_valid ? rreq_page : (reader_hop ? link_next : wk_req_page);
  assign link_granted = |dlr_grant;

  // The written bit is looked up a cycle after the grant, off the request
  // path. A write that it shows reached the macro before the read, since a
  // bank grants no read in a cycle with a link write.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_flight[0] <= '0;
      link_flight[1] <= '0;
    end else begin
      link_flight[0] <= '{valid:   dlr_valid && link_granted,
                          reader:  reader_present,
                          page:    dlr_page,
                          written: 1'b0,
                          job:     rreq_valid ? rreq_job : cur_id,
                          index:   rreq_valid ? rreq_index : reader_hop_index};
      link_flight[1]         <= link_flight[0];
      link_flight[1].written <= link_written[link_flight[0].page];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wk_ptr    <= '0;
      wk_active <= 1'b0;
      wk_req    <= 1'b0;
    end else begin
      if (wk_port_start) begin
        wk_active <= 1'b1;
        wk_req    <= 1'b1;
        wk_ptr    <= wk_ptr + PTR_BITS'(wk_port_skip);
      end else if (!wk_active && wk_has_job) begin
        wk_active <= wk_island;
        wk_req    <= wk_island;
        wk_ptr    <= wk_ptr + PTR_BITS'(!wk_island);
      end else if (wk_finish) begin
        wk_active <= 1'b0;
        wk_req    <= 1'b0;
        wk_ptr    <= wk_ptr + 1'b1;
      end else if (wk_hop || wk_retry) begin
        wk_req <= !(wk_present && link_granted);
      end else if (wk_present && link_granted) begin
        wk_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wk_port_start) begin
      wk_page  <= wk_port_skip ? job1_head : job0_head;
      wk_bytes <= wk_port_skip ? job1_len : job0_len;
    end else if (!wk_active && wk_has_job) begin
      wk_page  <= wk_head;
      wk_bytes <= wk_len;
    end else if (wk_hop) begin
      wk_page  <= link_next;
      wk_bytes <= wk_bytes_next;
    end
  end

  // ------------------------------------------------------------------
  // Beat sequencer
  // ------------------------------------------------------------------

  logic [JBEAT_BITS-1:0] beat_index;
  logic [1:0]            island_beat;
  logic [5:0]            residue;
  logic [SEQ_BITS-1:0]   out_seq;
  logic                  ct_wait;
  logic                  flush_pending;
  stitch_t               flush_stitch;
  user_t                 flush_user;
  logic [PAGE_BITS-1:0]  page_win  [WINDOW];
  logic                  page_ok   [WINDOW];
  logic [PAGE_BITS-1:0]  page_back;

  logic in_order;
  logic island;

  assign in_order = cur_valid && !cur_island;
  assign island   = cur_valid && cur_island;

  // in-order beat
  logic [LEN_BITS-1:0]   io_len_m1;
  logic [JBEAT_BITS-1:0] io_last_beat;
  logic                  io_is_last;
  logic [6:0]            io_nb;
  logic                  io_page_last;
  logic [KIDX_BITS-1:0]  page_index;

  assign io_len_m1    = LEN_BITS'(cur_len - 1'b1);
  assign io_last_beat = io_len_m1[JBEAT_BITS+5:6];
  assign io_is_last   = beat_index == io_last_beat;
  assign io_nb        = io_is_last ? {1'b0, io_len_m1[5:0]} + 7'd1 : 7'd64;
  assign io_page_last = beat_index[1:0] == 2'd3 || io_is_last;
  assign page_index   = beat_index[JBEAT_BITS-1:2];

  // island beat
  logic [PAGE_BITS-1:0] pf_head_page;
  logic [7:0]           pf_head_bytes;
  logic                 pf_head_last;
  logic                 pf_nonempty;
  logic                 is_page_last;
  logic                 is_is_last;
  logic [6:0]           is_nb;

  assign pf_head_page  = pf_page[pf_rd[1:0]];
  assign pf_head_bytes = pf_bytes[pf_rd[1:0]];
  assign pf_head_last  = pf_last[pf_rd[1:0]];
  assign pf_nonempty   = pf_count != 3'd0;
  assign is_page_last  = island_beat == pf_head_bytes[7:6];
  assign is_is_last    = is_page_last && pf_head_last;
  assign is_nb         = is_page_last ? {1'b0, pf_head_bytes[5:0]} + 7'd1 : 7'd64;

  // stitch arithmetic for both kinds
  logic       job_last;
  logic [6:0] beat_bytes;
  logic [6:0] total;
  logic       emit;
  logic       flush_need;
  stitch_t    beat_stitch;

  assign job_last   = island ? is_is_last : io_is_last;
  assign beat_bytes = island ? is_nb : io_nb;
  assign total      = {1'b0, residue} + beat_bytes;
  assign emit       = total[6] || job_last;
  assign flush_need = job_last && total[6] && total[5:0] != 6'd0;

  assign beat_stitch = '{flush:     1'b0,
                         rot:       residue,
                         emit:      emit,
                         out_bytes: total[6] ? 7'd64 : total,
                         last:      job_last && !flush_need};

  // capture lookup and spine progress of the current beat
  logic                 hit;
  logic [PAGE_BITS-1:0] hit_page;
  logic                 seen;

  assign hit      = cap_valid && cap_id == cur_id && cap_beat == beat_index;
  assign hit_page = cap_page;
  assign seen     = job_started[cur_id] && (spine_last_id != cur_id || beat_index < spine_last_count);

  // page log lookups for this page and the ones after it
  logic                 log_hit      [WINDOW];
  logic [PAGE_BITS-1:0] log_hit_page [WINDOW];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      log_hit[i]      = 1'b0;
      log_hit_page[i] = '0;
      for (int n = 0; n < LOGS; n++) begin
        if (log_valid[n] && log_id[n] == cur_id && log_index[n] == page_index + KIDX_BITS'(i)) begin
          log_hit[i]      = 1'b1;
          log_hit_page[i] = log_hit_page[i] | log_page[n];
        end
      end
    end
  end

  // issue pipeline and replay buffer
  token_t d_tok  [3];
  token_t rp_tok [3];
  logic   rp_any;
  logic   d_empty;

  assign rp_any  = rp_tok[0].valid;
  assign d_empty = !d_tok[0].valid && !d_tok[1].valid && !d_tok[2].valid;

  // free queue room, counting page ends still in flight
  logic [3:0] fq_count;
  logic [1:0] pl_flight;
  logic       fq_ok;

  always_comb begin
    pl_flight = '0;
    for (int n = 0; n < 3; n++) begin
      pl_flight = pl_flight + {1'b0, d_tok[n].valid && d_tok[n].page_last}
                            + {1'b0, rp_tok[n].valid && rp_tok[n].page_last};
    end
  end

  assign fq_ok = fq_count + {2'b0, pl_flight} < 4'(FQ_DEPTH);

  // A read waits one cycle when the bank must write in the cycle it would
  // reach the macros.
  logic [BANK_BITS-1:0] write_bank;
  logic                 io_clash;
  logic                 is_clash;
  logic                 rp_clash;

  assign write_bank = spine_page[PAGE_BITS-1:INDEX_BITS];

  // Write holding. A bank's write register keeps its beat while the drain
  // reads that bank, and writes it in the first cycle without a read or when
  // the spine brings the bank's next beat. The drain keeps a copy: the beat
  // loaded from the spine a cycle ago (ls) and the beat held over a read
  // (hd), each with its bank decoded into a register.
  logic                 ls_valid;
  logic [PAGE_BITS-1:0] ls_page;
  logic [1:0]           ls_beat;
  logic [NUM_BANKS-1:0] ls_banks;
  logic                 hd_valid;
  logic [PAGE_BITS-1:0] hd_page;
  logic [1:0]           hd_beat;
  logic [NUM_BANKS-1:0] hd_banks;
  logic [BANK_BITS-1:0] rd_bank;
  logic                 rd_ls;
  logic                 hold_now;
  logic [NUM_BANKS-1:0] spine_banks;
  logic [NUM_BANKS-1:0] pending_banks;
  logic [NUM_BANKS-1:0] load_moved;
  logic [NUM_BANKS-1:0] load_held;

  assign rd_bank     = prd_page[PAGE_BITS-1:INDEX_BITS];
  assign spine_banks = spine_bank & {NUM_BANKS{spine_valid}};
  assign rd_ls       = ls_banks[rd_bank];
  assign hold_now    = prd_valid && (ls_banks[rd_bank] || hd_banks[rd_bank]) && !spine_banks[rd_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      ls_valid <= 1'b0;
      ls_banks <= '0;
      hd_valid <= 1'b0;
      hd_banks <= '0;
    end else begin
      ls_valid <= spine_valid;
      ls_banks <= spine_banks;
      hd_valid <= hold_now;
      hd_banks <= hold_now ? bank_onehot(rd_bank) : '0;
    end
  end

  always_ff @(posedge clk) begin
    ls_page <= spine_page;
    ls_beat <= spine_beat;
    hd_page <= rd_ls ? ls_page : hd_page;
    hd_beat <= rd_ls ? ls_beat : hd_beat;
  end

  // A bank may hold a write in the next cycle if the spine loads it now or it
  // holds one now, which is a superset of the bank's rule and leaves the
  // drain's own read of this cycle off the issue path. The spine may load a
  // bank in the next cycle with the segment's next beat or a page of the
  // allocator's first offer (its bank, valid or not). Such a bank must write
  // then. Every term is a register or a bank decode, and the read's own bank
  // only selects.
  assign pending_banks = ls_banks | hd_banks;
  assign load_moved    = moved_banks | offer0_bank;
  assign load_held     = held_banks | offer0_bank;

  // A read clashes in a bank that must write, or at a beat that the bank
  // holds, which lies in a bank with a held write. spine_valid comes last,
  // from afar, so each clash is formed as spine_valid and a term of its own,
  // or the rest; both terms are kept as nets, so that the spine's flag meets
  // one gate before the clash. The segment's next beat is in moved_banks if
  // the intake stepped in the last cycle and in held_banks if not, and
  // banks_moved picks late too.
  logic [NUM_BANKS-1:0] spine_moved;
  logic [NUM_BANKS-1:0] spine_held;
  logic [NUM_BANKS-1:0] other_moved;
  logic [NUM_BANKS-1:0] other_held;

  assign spine_moved = spine_bank & load_moved;
  assign spine_held  = spine_bank & load_held;
  assign other_moved = pending_banks & load_moved;
  assign other_held  = pending_banks & load_held;

  function automatic logic spine_clash(input logic [PAGE_BITS-1:0] page);
    logic [BANK_BITS-1:0] bank;
    bank = page[PAGE_BITS-1:INDEX_BITS];
    return banks_moved ? spine_moved[bank] : spine_held[bank];
  endfunction

  function automatic logic other_clash(input logic [PAGE_BITS-1:0] page, input logic [1:0] beat);
    logic [BANK_BITS-1:0] bank;
    bank = page[PAGE_BITS-1:INDEX_BITS];
    return (banks_moved ? other_moved[bank] : other_held[bank])
           || (ls_valid && ls_page == page && ls_beat == beat)
           || (hd_valid && hd_page == page && hd_beat == beat);
  endfunction

  (* keep *) logic io_spine_hit;
  (* keep *) logic io_other_hit;
  (* keep *) logic is_spine_hit;
  (* keep *) logic is_other_hit;
  (* keep *) logic rp_spine_hit;
  (* keep *) logic rp_other_hit;

  assign io_spine_hit = spine_clash(page_win[0]);
  assign io_other_hit = other_clash(page_win[0], beat_index[1:0]);
  assign is_spine_hit = spine_clash(pf_head_page);
  assign is_other_hit = other_clash(pf_head_page, island_beat);
  assign rp_spine_hit = spine_clash(rp_tok[0].page);
  assign rp_other_hit = other_clash(rp_tok[0].page, rp_tok[0].beat);

  assign io_clash   = (spine_valid && io_spine_hit) || io_other_hit;
  assign is_clash   = (spine_valid && is_spine_hit) || is_other_hit;
  assign rp_clash   = (spine_valid && rp_spine_hit) || rp_other_hit;

  logic base_ok;
  logic io_cap;
  logic io_ready;
  logic io_macro;
  logic is_ready;
  logic is_macro;
  logic rp_ready;
  logic issue_replay;
  logic issue_flush;
  logic consume;
  logic issue;
  token_t issue_tok;

  assign base_ok  = advance && !rp_any && !flush_pending;

  // in-order beat from the capture, only behind an empty read pipeline
  assign io_cap   = base_ok && in_order && d_empty && hit && (!io_page_last || fq_ok);

  // Otherwise from the macros once written. A drain that waited for the
  // spine leaves the beat to the capture while it is there, and reads the
  // macros once it has moved on.
  assign io_ready = base_ok && in_order && !io_cap && seen && page_ok[0] && !(ct_wait && hit)
                    && (!io_page_last || fq_ok);
  assign io_macro = io_ready && !io_clash;

  assign is_ready = base_ok && island && pf_nonempty && (!is_page_last || fq_ok);
  assign is_macro = is_ready && !is_clash;

  assign rp_ready     = advance && rp_tok[0].valid;
  assign issue_replay = rp_ready && (rp_tok[0].stitch.flush || !rp_clash);
  assign issue_flush  = advance && !rp_any && flush_pending;

  assign consume  = io_cap || io_macro || is_macro;
  assign job_done = consume && job_last;
  assign issue    = issue_replay || issue_flush || io_macro || is_macro;

  // The source is chosen without the clash checks, which only gate the valid
  // bit, to keep the late spine compare off the token registers.
  always_comb begin
    if (rp_any) begin
      issue_tok = rp_tok[0];
    end else if (flush_pending) begin
      issue_tok = '{valid: 1'b1, page: '0, beat: '0, page_last: 1'b0, stitch: flush_stitch};
    end else if (island) begin
      issue_tok = '{valid:     1'b1,
                    page:      pf_head_page,
                    beat:      island_beat,
                    page_last: is_page_last,
                    stitch:    beat_stitch};
    end else begin
      issue_tok = '{valid:     1'b1,
                    page:      page_win[0],
                    beat:      beat_index[1:0],
                    page_last: io_page_last,
                    stitch:    beat_stitch};
    end
  end

  assign pf_pop = is_macro && is_page_last;

  // In-order pages: a window of this beat's page and the three after it,
  // and the page before. A slot is filled from the page log or from a link read
  // of the page in front of it.
  logic                 crossing;
  logic [JOB_BITS-1:0]  next_id;
  logic                 reader_return;
  logic [KIDX_BITS-1:0] return_slot;
  logic                 win_ok   [WINDOW];
  logic [PAGE_BITS-1:0] win_page [WINDOW];

  assign crossing      = (io_cap || io_macro) && io_page_last;
  assign reader_return = link_flight[1].valid && link_flight[1].reader && link_flight[1].written
                         && link_flight[1].job == cur_id && link_next_valid;
  assign return_slot   = link_flight[1].index + 1'b1 - page_index;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      if (i == 0 && io_cap) begin
        win_ok[i]   = 1'b1;
        win_page[i] = hit_page;
      end else if (page_ok[i]) begin
        win_ok[i]   = 1'b1;
        win_page[i] = page_win[i];
      end else if (reader_return && return_slot == KIDX_BITS'(i)) begin
        win_ok[i]   = 1'b1;
        win_page[i] = link_next;
      end else begin
        win_ok[i]   = log_hit[i];
        win_page[i] = log_hit_page[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index    <= '0;
      island_beat   <= '0;
      residue       <= '0;
      ct_wait       <= 1'b0;
      flush_pending <= 1'b0;
      for (int i = 0; i < WINDOW; i++) begin
        page_ok[i] <= 1'b0;
      end
    end else begin
      if (issue_flush) begin
        flush_pending <= 1'b0;
      end else if (job_done) begin
        flush_pending <= flush_need;
      end

      if (load_cur) begin
        beat_index  <= '0;
        island_beat <= '0;
        residue     <= '0;
        ct_wait     <= 1'b0;
        for (int i = 0; i < WINDOW; i++) begin
          page_ok[i] <= i == 0 || (i == 1 && second_seen[next_id]);
        end
      end else begin
        if (consume) begin
          beat_index  <= beat_index + 1'b1;
          island_beat <= is_page_last ? 2'd0 : island_beat + 1'b1;
          residue     <= total[5:0];
          ct_wait     <= 1'b0;
        end else if (in_order && !seen) begin
          ct_wait <= 1'b1;
        end

        for (int i = 0; i < WINDOW; i++) begin
          if (!crossing) begin
            page_ok[i] <= win_ok[i];
          end else if (i < WINDOW - 1) begin
            page_ok[i] <= win_ok[i+1];
          end else begin
            page_ok[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_cur) begin
      out_seq     <= load_job.seq;
      page_win[0] <= load_job.head;
      page_win[1] <= second_page[next_id];
    end else begin
      if (consume && emit) begin
        out_seq <= out_seq + 32'd64;
      end

      if (crossing) begin
        page_back <= win_page[0];
      end
      for (int i = 0; i < WINDOW; i++) begin
        if (!crossing) begin
          page_win[i] <= win_page[i];
        end else if (i < WINDOW - 1) begin
          page_win[i] <= win_page[i+1];
        end
      end
    end

    if (job_done) begin
      flush_stitch <= '{flush:     1'b1,
                        rot:       '0,
                        emit:      1'b1,
                        out_bytes: {1'b0, total[5:0]},
                        last:      1'b1};
      flush_user   <= '{seq: out_seq + 32'd64, tag: cur_tag, ctx: cur_ctx};
    end
  end

  // Reader link request, made only when behind the spine, for the first
  // slot not yet known.
  logic                 reader_flight;
  logic                 reader_wants;
  logic                 want_valid;
  logic [PAGE_BITS-1:0] want_page;
  logic [KIDX_BITS-1:0] want_index;
  logic [KIDX_BITS-1:0] last_page_index;

  assign last_page_index = io_last_beat[JBEAT_BITS-1:2];

  // chosen from registered state, so the link-written lookup starts early
  always_comb begin
    want_valid = 1'b0;
    want_page  = page_back;
    want_index = page_index - 1'b1;
    if (!page_ok[0]) begin
      want_valid = 1'b1;
    end else begin
      for (int i = WINDOW - 1; i >= 1; i--) begin
        if (!page_ok[i]) begin
          want_valid = page_index + KIDX_BITS'(i - 1) < last_page_index;
          want_page  = page_win[i-1];
          want_index = page_index + KIDX_BITS'(i - 1);
        end
      end
    end
  end

  assign next_id = fetch_ptr[JOB_BITS-1:0];

  assign reader_flight = (link_flight[0].valid && link_flight[0].reader)
                      || (link_flight[1].valid && link_flight[1].reader);

  // The link-written check is a cycle old. A stale yes costs one link read,
  // which the written flag taken after the grant then discards.
  logic want_written;
  logic window_wants;

  always_ff @(posedge clk) begin
    want_written <= link_written[want_page];
  end

  assign window_wants  = in_order && seen && !hit && want_valid && want_written
                         && !(reader_return && return_slot <= KIDX_BITS'(WINDOW - 1));
  assign reader_wants  = !load_cur && !reader_flight && window_wants;

  // Chain the next link read off a returning one while the page after it
  // still falls in the window. The window is taken before this cycle's
  // page change, to keep the page change off the link request path.
  assign reader_hop_index = link_flight[1].index + 1'b1;
  assign reader_hop       = reader_return && !load_cur && in_order && seen && !hit
                            && reader_hop_index < last_page_index
                            && reader_hop_index + 1'b1 - page_index <= KIDX_BITS'(WINDOW - 1)
                            && reader_hop_index + 1'b1 > page_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      rreq_valid <= 1'b0;
    end else begin
      if (rreq_valid) begin
        rreq_valid <= !link_granted && !load_cur;
      end else if (reader_hop) begin
        rreq_valid <= !link_granted;
      end else begin
        rreq_valid <= reader_wants;
      end

    end
  end

  always_ff @(posedge clk) begin
    if (!rreq_valid && reader_hop) begin
      rreq_page  <= link_next;
      rreq_job   <= cur_id;
      rreq_index <= reader_hop_index;
    end else if (!rreq_valid) begin
      rreq_page  <= want_page;
      rreq_job   <= cur_id;
      rreq_index <= want_index;
    end
  end

  // ------------------------------------------------------------------
  // Read pipeline: D1 drives prd_*, D3 meets the bank read register
  // ------------------------------------------------------------------

  logic [NUM_BANKS-1:0] d3_bank;

  // On a stall every token in D1 to D3 has lost its read data, so the
  // tokens go to the replay buffer ahead of the ones already there.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 3; n++) begin
        d_tok[n]  <= '0;
        rp_tok[n] <= '0;
      end
      d3_bank <= '0;
    end else if (advance) begin
      d_tok[0] <= issue ? issue_tok : '0;
      d_tok[1] <= d_tok[0];
      d_tok[2] <= d_tok[1];
      d3_bank  <= '0;
      if (d_tok[1].valid && !d_tok[1].stitch.flush) begin
        d3_bank <= bank_onehot(d_tok[1].page[PAGE_BITS-1:INDEX_BITS]);
      end
      if (issue_replay) begin
        rp_tok[0] <= rp_tok[1];
        rp_tok[1] <= rp_tok[2];
        rp_tok[2] <= '0;
      end
    end else begin
      token_t packed_tok [3];
      int     fill;
      fill = 0;
      for (int n = 0; n < 3; n++) begin
        packed_tok[n] = '0;
      end
      for (int n = 2; n >= 0; n--) begin
        if (d_tok[n].valid && fill < 3) begin
          packed_tok[fill] = d_tok[n];
          fill = fill + 1;
        end
      end
      for (int n = 0; n < 3; n++) begin
        if (rp_tok[n].valid && fill < 3) begin
          packed_tok[fill] = rp_tok[n];
          fill = fill + 1;
        end
      end
      for (int n = 0; n < 3; n++) begin
        d_tok[n]  <= '0;
        rp_tok[n] <= packed_tok[n];
      end
      d3_bank <= '0;
    end
  end

  assign prd_valid = d_tok[0].valid && !d_tok[0].stitch.flush;
  assign prd_page  = d_tok[0].page;
  assign prd_beat  = d_tok[0].beat;

  // ------------------------------------------------------------------
  // Select stage: bank read registers or capture
  // ------------------------------------------------------------------

  logic                 sel_valid;
  stitch_t              sel_stitch;
  logic [BEAT_BITS-1:0] sel_data;
  logic [BEAT_BITS-1:0] sel_in;
  logic                 sel_load;
  logic                 sel_clk;
  logic                 commit_free;
  logic [PAGE_BITS-1:0] commit_page;

  always_comb begin
    sel_in = '0;
    if (|d3_bank) begin
      sel_in = prd_rdata;
    end
    if (!d_tok[2].valid && hit) begin
      sel_in = sel_in | cap_data;
    end
  end

  assign sel_load = advance && ((d_tok[2].valid && !d_tok[2].stitch.flush) || io_cap);

  rbm_clock_gate u_sel_gate (
    .clk     (clk),
    .en      (sel_load),
    .test_en (scan_en),
    .gclk    (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_data <= sel_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else if (advance) begin
      sel_valid <= d_tok[2].valid || io_cap;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sel_stitch <= d_tok[2].valid ? d_tok[2].stitch : beat_stitch;
    end
  end

  // a page is done once its last beat is in the select register
  assign commit_free = advance && ((d_tok[2].valid && d_tok[2].page_last) || (io_cap && io_page_last));
  assign commit_page = d_tok[2].valid ? d_tok[2].page : hit_page;

  // ------------------------------------------------------------------
  // Output beat users, queued in issue order
  // ------------------------------------------------------------------

  // A beat's context, tag and sequence number are queued when it is first
  // issued and leave with it at the merge stage, so the read tokens and the
  // replay buffer do not carry them. At most four emitting beats are
  // between the two: three in the read stages or the replay buffer, and one
  // in the select register.
  localparam int USERS = 4;

  user_t      user_mem [USERS];
  logic [2:0] user_wr;
  logic [2:0] user_rd;
  logic       user_push;
  logic       user_pop;
  user_t      user_in;

  assign user_push = (consume && emit) || issue_flush;
  assign user_in   = issue_flush ? flush_user : '{seq: out_seq, tag: cur_tag, ctx: cur_ctx};

  always_ff @(posedge clk) begin
    if (rst) begin
      user_wr <= '0;
      user_rd <= '0;
    end else begin
      user_wr <= user_wr + 3'(user_push);
      user_rd <= user_rd + 3'(user_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (user_push) begin
      user_mem[user_wr[1:0]] <= user_in;
    end
  end

  // ------------------------------------------------------------------
  // Merge stage: residue in the low lanes, the rotated beat above
  // ------------------------------------------------------------------

  logic [BEAT_BITS-1:0]  rotated;
  logic [BEAT_BITS-1:0]  residue_data;
  logic [BEAT_BITS-1:0]  merged;
  logic [KEEP_BITS-1:0]  merged_keep;
  logic [DUSER_BITS-1:0] merged_user;
  logic [6:0]            split;
  logic                  merge_valid;
  logic                  residue_clk;

  assign rotated     = rotate_lanes(sel_data, sel_stitch.rot);
  assign split       = sel_stitch.flush ? 7'd64 : {1'b0, sel_stitch.rot};
  assign merge_valid = sel_valid && sel_stitch.emit;
  assign merged_user = {5'b0, user_mem[user_rd[1:0]]};
  assign user_pop    = advance && merge_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merged[lane*8 +: 8] = 7'(lane) < split ? residue_data[lane*8 +: 8] : rotated[lane*8 +: 8];
      merged_keep[lane]   = 7'(lane) < sel_stitch.out_bytes;
    end
  end

  // keep the merged lanes when nothing leaves, else the carried-over bytes
  rbm_clock_gate u_residue_gate (
    .clk     (clk),
    .en      (advance && sel_valid && !sel_stitch.flush),
    .test_en (scan_en),
    .gclk    (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue_data <= sel_stitch.emit ? rotated : merged;
  end

  // ------------------------------------------------------------------
  // Output register and skid buffer
  // ------------------------------------------------------------------

  // dma_tready only steers the two load enables, so the stages behind
  // stall on the registered skid state.
  logic                  out_valid;
  logic                  out_free;
  logic                  out_load;
  logic                  skid_load;
  logic                  out_clk;
  logic                  skid_clk;
  logic [BEAT_BITS-1:0]  skid_data;
  logic [KEEP_BITS-1:0]  skid_keep;
  logic                  skid_last;
  logic [DUSER_BITS-1:0] skid_user;

  assign out_free  = !out_valid || dma_tready;
  assign out_load  = out_free && (skid_valid || merge_valid);
  assign skid_load = !skid_valid && merge_valid && !out_free;

  rbm_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  rbm_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    dma_tdata <= skid_valid ? skid_data : merged;
    dma_tkeep <= skid_valid ? skid_keep : merged_keep;
    dma_tuser <= skid_valid ? skid_user : merged_user;
  end

  // dma_tlast is a control output, so it is reset and known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      dma_tlast <= 1'b0;
    end else if (out_load) begin
      dma_tlast <= skid_valid ? skid_last : sel_stitch.last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= merged;
    skid_keep <= merged_keep;
    skid_last <= sel_stitch.last;
    skid_user <= merged_user;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= out_load || (out_valid && !dma_tready);
      skid_valid <= skid_load || (skid_valid && !out_free);
    end
  end

  assign dma_tvalid = out_valid && !port_rst;

  // ------------------------------------------------------------------
  // Page returns, held until the page's link entry is written
  // ------------------------------------------------------------------

  logic [PAGE_BITS-1:0] fq_page [FQ_DEPTH];
  logic [3:0]           fq_wr;
  logic [3:0]           fq_rd;
  logic [2:0]           fq_second;
  logic                 fq_pop;
  logic                 fq_popped;
  logic                 head_ok;
  logic                 second_ok;
  logic                 fq_direct;
  logic                 fq_push;

  // A page read from the macros whose link is written goes back at once
  // when nothing waits before it, so the pool does not lag the output
  // register. The link-written bit is looked up as the token enters D3.
  // A page taken from the capture has just been written, so it waits.
  logic tok_linked;

  always_ff @(posedge clk) begin
    tok_linked <= link_written[d_tok[1].page];
  end

  assign fq_direct = advance && d_tok[2].valid && d_tok[2].page_last && tok_linked && fq_count == 4'd0;
  assign fq_push   = commit_free && !fq_direct;

  assign fq_count  = fq_wr - fq_rd;
  assign fq_second = fq_rd[2:0] + 3'd1;

  // The head and the entry behind it are looked up a cycle early, so a
  // page can go every cycle. An entry pushed in the last cycle waits one.
  assign fq_pop = fq_count != 4'd0 && (fq_popped ? second_ok : head_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      fq_wr            <= '0;
      fq_rd            <= '0;
      fq_popped        <= 1'b0;
      head_ok          <= 1'b0;
      second_ok        <= 1'b0;
      drain_free_valid <= 1'b0;
    end else begin
      fq_wr            <= fq_wr + {3'b0, fq_push};
      fq_rd            <= fq_rd + {3'b0, fq_pop};
      fq_popped        <= fq_pop;
      head_ok          <= fq_count != 4'd0 && link_written[fq_page[fq_rd[2:0]]];
      second_ok        <= fq_count > 4'd1 && link_written[fq_page[fq_second]];
      drain_free_valid <= fq_pop || fq_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (fq_push) begin
      fq_page[fq_wr[2:0]] <= commit_page;
    end
    drain_free_page <= fq_direct ? commit_page : fq_page[fq_rd[2:0]];
  end

  // ------------------------------------------------------------------
  // Steering hint, idle flag and events
  // ------------------------------------------------------------------

  // Steering hint: the banks of the beats the drain reads one to six beats
  // from now. A page offered now is taken one cycle later and written in
  // the four cycles after that, and the hint itself is one cycle old. The
  // allocator ranks on it in the cycle that it arrives, because a hint one
  // cycle older steers far less well. drain_here adds the bank of the page
  // at hand: a drain that waits on a write still wants that bank, and
  // without it the steering kept offering that bank to the spine for as
  // long as the drain waited.
  localparam int AHEAD_FROM = 1;
  localparam int AHEAD_TO   = 6;

  // The head of the job after the next one, for runs of short jobs
  logic                 later_valid;
  logic [BANK_BITS-1:0] later_bank;
  logic [PTR_BITS-1:0]  later_ptr;

  assign later_ptr   = fetch_ptr + 1'b1;
  assign later_valid = fetch_stored && later_ptr != job_wr;
  assign later_bank  = job_mem[later_ptr[JOB_BITS-1:0]].head[PAGE_BITS-1:INDEX_BITS];

  // Beat offsets are counted from four, so the current page's first beats,
  // which lie behind the drain, stay positive.
  logic [NUM_BANKS-1:0] busy_next;

  always_comb begin
    logic [JBEAT_BITS:0] left;
    logic [4:0]          from;
    logic [4:0]          to;
    logic [1:0]          slot;
    logic [2:0]          beats;
    logic                next_near;
    logic [4:0]          next_at;
    logic [5:0]          later_at;
    logic [11:0]         next_beats;
    busy_next = '0;
    slot      = '0;
    beats     = '0;
    next_near = !cur_valid;
    next_at   = 5'(AHEAD_FROM + 4);

    // in-order pages: this one, the next and the one after
    left = {1'b0, io_last_beat} - {1'b0, beat_index} + (JBEAT_BITS+1)'(4);
    if (in_order && !ct_wait) begin
      for (int q = 0; q < WINDOW; q++) begin
        from = 5'(q * 4 + 4) - {3'b0, beat_index[1:0]};
        to   = from + 5'd3;
        if (win_ok[q] && (JBEAT_BITS+1)'(from) <= left
            && 5'(AHEAD_FROM + 4) <= to && from <= 5'(AHEAD_TO + 4)) begin
          busy_next = busy_next | bank_onehot(win_page[q][PAGE_BITS-1:INDEX_BITS]);
        end
      end
      next_near = left < (JBEAT_BITS+1)'(AHEAD_TO + 4);
      next_at   = 5'(left) + 5'd1;
    end

    // island pages in the page FIFO, each with its own beat count
    from = 5'd4;
    for (int n = 0; n < PF_DEPTH; n++) begin
      slot  = pf_rd[1:0] + 2'(n);
      beats = {1'b0, pf_bytes[slot][7:6]} + 3'd1 - (n == 0 ? {1'b0, island_beat} : 3'd0);
      to    = from + {2'b0, beats} - 5'd1;
      if (island && 3'(n) < pf_count && 5'(AHEAD_FROM + 4) <= to && from <= 5'(AHEAD_TO + 4)) begin
        busy_next = busy_next | bank_onehot(pf_page[slot][PAGE_BITS-1:INDEX_BITS]);
      end
      if (island && 3'(n) < pf_count && pf_last[slot] && to < 5'(AHEAD_TO + 4)) begin
        next_near = 1'b1;
        next_at   = to + 5'd1;
      end
      from = to + 5'd1;
    end

    // the next job's first two pages, then the head of the one after
    next_beats = 12'(load_job.len[ILEN_BITS-1:6]) + 12'(load_job.len[5:0] != 6'd0);
    later_at   = {1'b0, next_at} + ((next_beats < 12'd16) ? 6'(next_beats) : 6'd63);
    if (next_near && load_valid) begin
      busy_next = busy_next | bank_onehot(load_job.head[PAGE_BITS-1:INDEX_BITS]);
      if (!load_job.island && second_seen[next_id] && next_at <= 5'(AHEAD_TO)) begin
        busy_next = busy_next | bank_onehot(second_page[next_id][PAGE_BITS-1:INDEX_BITS]);
      end
      if (later_valid && later_at <= 6'(AHEAD_TO + 4)) begin
        busy_next = busy_next | bank_onehot(later_bank);
      end
    end

    for (int n = 0; n < 3; n++) begin
      if (rp_tok[n].valid && !rp_tok[n].stitch.flush) begin
        busy_next = busy_next | bank_onehot(rp_tok[n].page[PAGE_BITS-1:INDEX_BITS]);
      end
    end
  end

  logic blocked;

  assign blocked = (rp_ready && !issue_replay) || (io_ready && !io_macro) || (is_ready && !is_macro);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy      <= '0;
      drain_here      <= '0;
      drain_idle      <= 1'b1;
      ev_beat_out     <= 1'b0;
      ev_blocked_read <= 1'b0;
    end else begin
      drain_busy      <= busy_next;
      drain_here      <= ((in_order && page_ok[0]) ? bank_onehot(page_win[0][PAGE_BITS-1:INDEX_BITS]) : '0)
                       | ((island && pf_count != 3'd0) ? bank_onehot(pf_head_page[PAGE_BITS-1:INDEX_BITS]) : '0);
      drain_idle      <= job_next_count == '0 && !flush_pending && !rp_any && d_empty && !issue
                         && !sel_valid && !out_valid && !skid_valid
                         && fq_count == 4'd0;
      ev_beat_out     <= dma_tvalid && dma_tready;
      ev_blocked_read <= blocked;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Checks wait while the reset is unknown, as it is before the synchronizer
  // settles in a four-state start.

  // Checks start at the first reset, since the state before it is undefined.
  /* verilator lint_off PROCASSINIT */
  logic checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  job_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    job_count + PTR_BITS'(job_push0) + PTR_BITS'(job_push1) <= PTR_BITS'(JOBS));

  read_returned: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    d3_bank == '0 || (prd_rvalid & d3_bank) == d3_bank);

  logic link_expected;

  assign link_expected = link_flight[1].valid;

  link_returned: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    link_expected == |dlr_rvalid);

  page_fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    pf_count + {2'b0, pf_push} <= 3'(PF_DEPTH));

  free_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    fq_count + {3'b0, fq_push} <= 4'(FQ_DEPTH));

  walker_ahead: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    PTR_BITS'(wk_ptr - job_rd) <= job_count);

  user_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    3'(user_wr - user_rd) <= 3'(USERS) && (!user_pop || user_wr != user_rd));

  spine_beat_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !spine_in_order || spine_beat == spine_job_beat[1:0]);

endmodule
