// Context tracker
module rbm_tracker
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [CTX_BITS-1:0]      in_ctx,
  input  logic [SEQ_BITS-1:0]      in_seq,
  input  logic [LEN_BITS-1:0]      in_len,
  input  logic                     in_open,
  input  logic [TAG_BITS-1:0]      in_tag,
  input  logic                     in_bad,

  input  logic                     advance,
  input  logic                     late_bad,
  output logic                     header_young,
  output logic                     decide_hold,

  output logic                     hdr_store,
  output logic                     hdr_in_order,
  output logic [LEN_BITS-1:0]      hdr_front_trim,
  output logic [LEN_BITS-1:0]      hdr_kept,
  output logic [PAGE_BITS-1:0]     hdr_last_page,
  output logic                     hdr_last_streams,
  output logic [PAGE_BITS-1:0]     hdr_next_page,
  output logic                     hdr_next_valid,
  output logic [JOB_BITS-1:0]      hdr_job_id,
  output logic                     hdr_relink,
  output logic                     hdr_may_relink,
  output logic [PAGE_BITS-1:0]     hdr_relink_page,
  output logic [LINK_BITS-1:0]     hdr_relink_data,
  input  logic [NUM_BANKS-1:0]     link_busy,
  input  logic [NUM_BANKS-1:0]     link_pending,

  input  logic [9:0]               cfg_floor,
  input  logic                     offer0_valid,
  input  logic [PAGE_BITS-1:0]     offer0_page,
  input  logic                     offer1_valid,
  input  logic [PAGE_BITS-1:0]     offer1_page,
  input  logic [COUNT_BITS-1:0]    avail,
  input  logic                     stream_take,
  output logic                     take0,
  output logic                     take1,
  output logic [NPAGE_BITS-1:0]    rsv_add,

  output logic [3:0]               discard_push,
  output logic [4*PAGE_BITS-1:0]   discard_head,
  output logic [4*ILEN_BITS-1:0]   discard_len,
  input  logic                     discard_room,

  output logic                     job_push0,
  output logic                     job0_island,
  output logic [CTX_BITS-1:0]      job0_ctx,
  output logic [TAG_BITS-1:0]      job0_tag,
  output logic [SEQ_BITS-1:0]      job0_seq,
  output logic [ILEN_BITS-1:0]     job0_len,
  output logic [PAGE_BITS-1:0]     job0_head,
  output logic                     job_push1,
  output logic                     job1_island,
  output logic [CTX_BITS-1:0]      job1_ctx,
  output logic [TAG_BITS-1:0]      job1_tag,
  output logic [SEQ_BITS-1:0]      job1_seq,
  output logic [ILEN_BITS-1:0]     job1_len,
  output logic [PAGE_BITS-1:0]     job1_head,
  input  logic                     job_room,
  input  logic [JOB_BITS-1:0]      job_next_id,

  output logic                     exp_valid,
  output logic [CTX_BITS-1:0]      exp_ctx,
  output logic [TAG_BITS-1:0]      exp_tag,
  output logic [SEQ_BITS-1:0]      exp_seq,
  output logic [CTX_BITS-1:0]      drop_ctx,
  output logic [TAG_BITS-1:0]      drop_tag,
  output logic                     seg_drop_valid,
  output logic [1:0]               seg_drop_reason,
  output logic [SEQ_BITS-1:0]      seg_drop_seq,
  output logic [ILEN_BITS-1:0]     seg_drop_len,
  output logic [3:0]               isl_drop_valid,
  output logic [1:0]               isl_drop_reason,
  output logic [4*SEQ_BITS-1:0]    isl_drop_seq,
  output logic [4*ILEN_BITS-1:0]   isl_drop_len,
  output logic                     release_slot,

  output logic                     ev_segment,
  output logic                     ev_duplicate,
  output logic                     ev_island
);

  localparam int BANK_BITS = PAGE_BITS - INDEX_BITS;
  localparam int CMP_BITS  = 22;

  typedef struct packed {
    logic                  valid;
    logic [OFF_BITS-1:0]   off;
    logic [ILEN_BITS-1:0]  len;
    logic [OFF_BITS:0]     end_off;
    logic [PAGE_BITS-1:0]  head;
    logic [PAGE_BITS-1:0]  tail;
    logic [7:0]            tail_bytes;
  } island_t;

  typedef struct packed {
    logic                  opened;
    logic [SEQ_BITS-1:0]   exp;
    logic [TAG_BITS-1:0]   tag;
    island_t [ISLANDS-1:0] island;
  } context_t;

  typedef struct packed {
    logic                  valid;
    logic [CTX_BITS-1:0]   ctx;
    context_t              state;
  } record_t;

  logic commit;

  // context and island tables
  logic [TABLE_BITS-1:0] read_word  [ISLANDS+1];
  logic [TABLE_BITS-1:0] write_word [ISLANDS+1];
  logic                  write_pending;
  record_t [2:0]         record;

  for (genvar t = 0; t <= ISLANDS; t++) begin : g_table
    rbm_table_ram u_table (
      .clk     (clk),
      .rd_en   (in_valid & in_first),
      .rd_addr (in_ctx),
      .rd_data (read_word[t]),
      .wr_en   (write_pending),
      .wr_addr (record[0].ctx),
      .wr_data (write_word[t])
    );
  end

  assign write_word[ISLANDS] = {24'd0,
                                record[0].state.island[3].valid,
                                record[0].state.island[2].valid,
                                record[0].state.island[1].valid,
                                record[0].state.island[0].valid,
                                record[0].state.tag,
                                record[0].state.exp};

  for (genvar i = 0; i < ISLANDS; i++) begin : g_island_word
    assign write_word[i] = {1'b0,
                            record[0].state.island[i].tail_bytes,
                            record[0].state.island[i].tail,
                            record[0].state.island[i].head,
                            record[0].state.island[i].len,
                            record[0].state.island[i].off};
  end

  // context valid bits
  logic [CONTEXTS-1:0] context_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_open <= '0;
    end else if (write_pending & record[0].state.opened) begin
      context_open[record[0].ctx] <= 1'b1;
    end
  end

  // lookup stage
  logic                  s1_header;
  logic [CTX_BITS-1:0]   s1_ctx;
  logic [SEQ_BITS-1:0]   s1_seq;
  logic [SEQ_BITS-1:0]   s1_end;
  logic [LEN_BITS-1:0]   s1_len;
  logic [LEN_BITS-1:0]   s1_len_less;
  logic                  s1_open;
  logic [TAG_BITS-1:0]   s1_tag;
  logic                  s1_bad;
  logic                  s1_opened;
  logic                  s1_fresh;
  logic [TABLE_BITS-1:0] s1_word [ISLANDS+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_header <= 1'b0;
      s1_fresh  <= 1'b0;
    end else begin
      s1_fresh <= advance & in_valid & in_first;
      if (advance) begin
        s1_header <= in_valid & in_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_ctx      <= in_ctx;
      s1_seq      <= in_seq;
      s1_end      <= in_seq + SEQ_BITS'(in_len);
      s1_len      <= in_len;
      s1_len_less <= in_len - LEN_BITS'(1);
      s1_open     <= in_open;
      s1_tag      <= in_tag;
      s1_bad      <= in_bad;
      s1_opened   <= context_open[in_ctx];
    end
  end

  // keep the read data of a held header, since the port reads again for the next one
  logic [TABLE_BITS-1:0] table_word [ISLANDS+1];

  always_ff @(posedge clk) begin
    if (s1_fresh) begin
      s1_word <= read_word;
    end
  end

  always_comb begin
    for (int t = 0; t <= ISLANDS; t++) begin
      table_word[t] = s1_fresh ? read_word[t] : s1_word[t];
    end
  end

  // decode the table entries
  context_t table_state;

  always_comb begin
    table_state.opened = s1_opened;
    table_state.exp    = table_word[ISLANDS][31:0];
    table_state.tag    = table_word[ISLANDS][35:32];
    for (int i = 0; i < ISLANDS; i++) begin
      table_state.island[i].valid      = s1_opened & table_word[ISLANDS][36+i];
      table_state.island[i].off        = table_word[i][19:0];
      table_state.island[i].len        = table_word[i][36:20];
      table_state.island[i].end_off    = {1'b0, table_word[i][19:0]} + (OFF_BITS+1)'(table_word[i][36:20]);
      table_state.island[i].head       = table_word[i][45:37];
      table_state.island[i].tail       = table_word[i][54:46];
      table_state.island[i].tail_bytes = table_word[i][62:55];
    end
  end

  // table stage
  logic                  s2_header;
  logic [CTX_BITS-1:0]   s2_ctx;
  logic [SEQ_BITS-1:0]   s2_seq;
  logic [SEQ_BITS-1:0]   s2_end;
  logic [LEN_BITS-1:0]   s2_len;
  logic [LEN_BITS-1:0]   s2_len_less;
  logic                  s2_open;
  logic [TAG_BITS-1:0]   s2_tag;
  logic                  s2_bad;
  context_t              s2_state;
  logic [SEQ_BITS-1:0]   s2_rel_start;
  logic [SEQ_BITS-1:0]   s2_rel_end;
  logic [3:0]            s2_pick;
  logic                  s3_header;
  logic [CTX_BITS-1:0]   s3_ctx;
  logic [2:0]            match;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_header <= 1'b0;
    end else if (advance) begin
      s2_header <= s1_header;
    end
  end

  // the newest header can still be dropped for a bad last beat until it reaches the compare stage
  assign header_young = s1_header | s2_header;

  // the records shift at the same edge, so match against their next positions
  assign match[0] = s3_header & (s3_ctx == s1_ctx);
  assign match[1] = record[0].valid & (record[0].ctx == s1_ctx);
  assign match[2] = record[1].valid & (record[1].ctx == s1_ctx);

  // Take the segment's range relative to exp here, with the exp that the compare stage will use. For
  // the newest write-back that is the exp being decided in this cycle.
  logic [SEQ_BITS-1:0] source_exp;
  logic [SEQ_BITS-1:0] decided_exp;

  assign source_exp = match[0] ? decided_exp :
                      match[1] ? record[0].state.exp :
                      match[2] ? record[1].state.exp : table_state.exp;

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_ctx      <= s1_ctx;
      s2_seq      <= s1_seq;
      s2_end      <= s1_end;
      s2_len      <= s1_len;
      s2_len_less <= s1_len_less;
      s2_open     <= s1_open;
      s2_tag      <= s1_tag;
      s2_bad      <= s1_bad | (late_bad & s1_header);
      s2_state    <= table_state;
      s2_rel_start <= s1_seq - source_exp;
      s2_rel_end   <= s1_end - source_exp;
      s2_pick[0]  <= match[0];
      s2_pick[1]  <= ~match[0] & match[1];
      s2_pick[2]  <= ~match[0] & ~match[1] & match[2];
      s2_pick[3]  <= match == '0;
    end
  end

  // compare stage: newest write-back first, then the table
  context_t state;

  assign state = ({$bits(context_t){s2_pick[0]}} & record[0].state) |
                 ({$bits(context_t){s2_pick[1]}} & record[1].state) |
                 ({$bits(context_t){s2_pick[2]}} & record[2].state) |
                 ({$bits(context_t){s2_pick[3]}} & s2_state);

  // segment against exp
  logic [SEQ_BITS-1:0]   rel_start;
  logic [SEQ_BITS-1:0]   rel_end;
  logic                  start_neg;
  logic                  start_zero;
  logic                  end_nonpos;
  logic                  beyond;

  assign rel_start  = s2_rel_start;
  assign rel_end    = s2_rel_end;
  assign start_neg  = rel_start[SEQ_BITS-1];
  assign start_zero = rel_start == '0;
  assign end_nonpos = rel_end[SEQ_BITS-1] | (rel_end == '0);
  assign beyond     = ~start_neg & (rel_start[SEQ_BITS-2:OFF_BITS] != '0);

  // Each test is the sign of one difference, less one where that spares a test for zero. Differences are
  // 22 bits wide, which holds every one once the segment lies in the window.
  logic [CMP_BITS-1:0]   start_low;
  logic [CMP_BITS-1:0]   end_low;
  logic [CMP_BITS-1:0]   off_gap   [ISLANDS];
  logic [CMP_BITS-1:0]   start_gap [ISLANDS];
  logic [CMP_BITS-1:0]   end_gap   [ISLANDS];
  logic [CMP_BITS-1:0]   tail_gap  [ISLANDS];
  logic [ISLANDS-1:0]    island_valid;
  logic [ISLANDS-1:0]    off_by_start;
  logic [ISLANDS-1:0]    off_by_end;
  logic [ISLANDS-1:0]    start_hit;
  logic [ISLANDS-1:0]    end_hit;
  logic [ISLANDS-1:0]    covered;

  assign start_low = rel_start[CMP_BITS-1:0];
  assign end_low   = rel_end[CMP_BITS-1:0];

  always_comb begin
    for (int i = 0; i < ISLANDS; i++) begin
      island_valid[i] = state.island[i].valid;
      // island start minus segment start, less one
      off_gap[i]      = CMP_BITS'(state.island[i].off) - start_low - CMP_BITS'(1);
      // island end minus segment start
      start_gap[i]    = CMP_BITS'(state.island[i].end_off) - start_low;
      // island start minus segment end, less one
      end_gap[i]      = CMP_BITS'(state.island[i].off) - end_low - CMP_BITS'(1);
      // segment end minus island end, less one
      tail_gap[i]     = end_low - CMP_BITS'(state.island[i].end_off) - CMP_BITS'(1);
      off_by_start[i] = ~start_neg & off_gap[i][CMP_BITS-1];
      off_by_end[i]   = end_gap[i][CMP_BITS-1];
      start_hit[i]    = island_valid[i] & off_by_start[i] & (start_neg | ~start_gap[i][CMP_BITS-1]);
      end_hit[i]      = island_valid[i] & off_by_end[i] & tail_gap[i][CMP_BITS-1];
      covered[i]      = island_valid[i] & ~off_by_start[i] & ~tail_gap[i][CMP_BITS-1];
    end
  end

  // kept length less one and front trim for each pair of roles; decide picks one
  logic [LEN_BITS-1:0]   end_less;
  logic [LEN_BITS-1:0]   kept_plain;
  logic [LEN_BITS-1:0]   kept_before [ISLANDS];
  logic [LEN_BITS-1:0]   kept_between [ISLANDS][ISLANDS];
  logic [LEN_BITS-1:0]   trim_plain;

  assign end_less   = rel_end[LEN_BITS-1:0] - LEN_BITS'(1);
  assign kept_plain = (start_neg & ~s2_open) ? end_less : s2_len_less;
  assign trim_plain = (start_neg & ~s2_open) ? (LEN_BITS'(0) - rel_start[LEN_BITS-1:0]) : '0;

  always_comb begin
    for (int j = 0; j < ISLANDS; j++) begin
      kept_before[j] = start_neg ? (state.island[j].off[LEN_BITS-1:0] - LEN_BITS'(1)) : off_gap[j][LEN_BITS-1:0];
      for (int i = 0; i < ISLANDS; i++) begin
        kept_between[i][j] = state.island[j].off[LEN_BITS-1:0] - state.island[i].end_off[LEN_BITS-1:0] - LEN_BITS'(1);
      end
    end
  end

  // classify the segment and its roles; an open is taken as in order at exp = seq
  logic                  any_start;
  logic                  any_end;
  logic                  both_hit;
  logic                  drop_invalid;
  logic                  duplicate_found;
  logic                  in_order_found;
  logic                  out_of_order_found;
  logic                  new_island_found;
  logic [ISLANDS-1:0]    free_found;
  logic                  may_discard;

  assign any_start          = ~s2_open & (start_hit != '0);
  assign any_end            = ~s2_open & (end_hit != '0);
  assign both_hit           = ~s2_open & ((start_hit & end_hit) != '0);
  assign drop_invalid       = s2_bad | ~(s2_open | state.opened) | (~s2_open & ~end_nonpos & beyond);
  assign duplicate_found    = ~drop_invalid & ~s2_open & (end_nonpos | both_hit);
  assign in_order_found     = ~drop_invalid & ~duplicate_found & (s2_open | start_neg | start_zero);
  assign out_of_order_found = ~drop_invalid & ~duplicate_found & ~s2_open & ~start_neg & ~start_zero;
  assign new_island_found   = out_of_order_found & ~any_start & ~any_end;
  assign free_found         = ~island_valid | covered;

  // discard room is checked before pressure is known, so count every discard that may follow
  assign may_discard = (s2_open & ~s2_bad & state.opened & (island_valid != '0)) |
                       (~s2_open & (covered != '0)) |
                       (out_of_order_found & ((island_valid & ~off_by_end) != '0)) |
                       (new_island_found & (free_found == '0));

  // a bad last beat found now drops the header that moves into the decide stage
  logic                  late_drop;

  assign late_drop = late_bad & s2_header & ~s1_header;

  // compare register
  logic                  s3_opens;
  logic [SEQ_BITS-1:0]   s3_seq;
  logic [SEQ_BITS-1:0]   s3_end;
  logic [LEN_BITS-1:0]   s3_len;
  logic [TAG_BITS-1:0]   s3_tag;
  logic                  s3_bad;
  context_t              s3_state;
  logic                  s3_drop_invalid;
  logic                  s3_duplicate;
  logic                  s3_in_order;
  logic                  s3_out_of_order;
  logic                  s3_new_island;
  logic                  s3_may_discard;
  logic                  s3_role_plain;
  logic [ISLANDS-1:0]    s3_role_after;
  logic [ISLANDS-1:0]    s3_role_before;
  logic [ISLANDS-1:0]    s3_role_between [ISLANDS];
  logic                  s3_hi_above;
  logic                  s3_hi_beyond;
  logic                  s3_open_discard;
  logic [ISLANDS-1:0]    s3_start_hit;
  logic [ISLANDS-1:0]    s3_end_hit;
  logic [ISLANDS-1:0]    s3_covered;
  logic [ISLANDS-1:0]    s3_free_slot;
  logic [LEN_BITS-1:0]   s3_kept_plain;
  logic [LEN_BITS-1:0]   s3_kept_after   [ISLANDS];
  logic [LEN_BITS-1:0]   s3_kept_before  [ISLANDS];
  logic [LEN_BITS-1:0]   s3_kept_between [ISLANDS][ISLANDS];
  logic [LEN_BITS-1:0]   s3_trim_plain;
  logic [LEN_BITS-1:0]   s3_trim_after   [ISLANDS];
  logic [OFF_BITS-1:0]   s3_rel_start;
  logic [OFF_BITS:0]     s3_rel_end;
  logic [SEQ_BITS-1:0]   s3_island_start [ISLANDS];
  logic [SEQ_BITS-1:0]   s3_island_end   [ISLANDS];

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_header <= 1'b0;
    end else if (advance) begin
      s3_header <= s2_header;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_ctx          <= s2_ctx;
      s3_opens        <= s2_open;
      s3_seq          <= s2_seq;
      s3_end          <= s2_end;
      s3_len          <= s2_len;
      s3_tag          <= s2_tag;
      s3_bad          <= s2_bad | late_drop;
      s3_state        <= state;
      s3_drop_invalid <= drop_invalid | late_drop;
      s3_duplicate    <= duplicate_found & ~late_drop;
      s3_in_order     <= in_order_found & ~late_drop;
      s3_out_of_order <= out_of_order_found & ~late_drop;
      s3_new_island   <= new_island_found & ~late_drop;
      s3_may_discard  <= may_discard;
      s3_role_plain   <= ~any_start & ~any_end;
      s3_role_after   <= s2_open ? '0 : (start_hit & {ISLANDS{~any_end}});
      s3_role_before  <= s2_open ? '0 : (end_hit & {ISLANDS{~any_start}});
      s3_hi_above     <= (island_valid & ~off_by_start) != '0;
      s3_hi_beyond    <= (island_valid & ~off_by_end) != '0;
      s3_open_discard <= s2_open & ~s2_bad & ~late_drop & state.opened;
      s3_start_hit    <= s2_open ? '0 : start_hit;
      s3_end_hit      <= s2_open ? '0 : end_hit;
      s3_covered      <= s2_open ? '0 : covered;
      s3_free_slot    <= free_found;
      s3_kept_plain   <= kept_plain;
      s3_kept_before  <= kept_before;
      s3_kept_between <= kept_between;
      s3_trim_plain   <= trim_plain;
      s3_rel_start    <= rel_start[OFF_BITS-1:0];
      s3_rel_end      <= s2_open ? (OFF_BITS+1)'(s2_len) : rel_end[OFF_BITS:0];
      for (int i = 0; i < ISLANDS; i++) begin
        for (int j = 0; j < ISLANDS; j++) begin
          s3_role_between[i][j] <= ~s2_open & (i != j) & start_hit[i] & end_hit[j];
        end
        s3_kept_after[i]   <= tail_gap[i][LEN_BITS-1:0];
        s3_trim_after[i]   <= start_gap[i][LEN_BITS-1:0];
        s3_island_start[i] <= state.exp + SEQ_BITS'(state.island[i].off);
        s3_island_end[i]   <= state.exp + SEQ_BITS'(state.island[i].end_off);
      end
    end
  end

  // Decide: take the classification from the compare register. The highest island starts after the
  // segment whenever any island does, so only the choice of victim slot needs the search below.
  logic [ISLANDS-1:0] highest;

  always_comb begin
    for (int i = 0; i < ISLANDS; i++) begin
      highest[i] = s3_state.island[i].valid;
      for (int j = 0; j < ISLANDS; j++) begin
        if ((i != j) && s3_state.island[j].valid && (s3_state.island[j].off > s3_state.island[i].off)) begin
          highest[i] = 1'b0;
        end
      end
    end
  end

  logic                  joins_start;
  logic                  joins_end;
  logic                  duplicate;
  logic                  in_order;
  logic                  out_of_order;
  logic                  new_island;
  logic                  no_slot;
  logic [ISLANDS-1:0]    new_slot;

  assign joins_start  = s3_start_hit != '0;
  assign joins_end    = s3_end_hit != '0;
  assign duplicate    = s3_duplicate;
  assign in_order     = s3_in_order;
  assign out_of_order = s3_out_of_order;
  assign new_island   = s3_new_island;
  assign no_slot      = s3_free_slot == '0;
  assign new_slot     = no_slot ? highest : (s3_free_slot & (~s3_free_slot + 4'd1));

  // pick the kept length by role, and test every candidate against the free pages at once
  logic [COUNT_BITS:0]   above_floor;
  logic                  floor_fit;
  logic [LEN_BITS-1:0]   kept_less;
  logic [LEN_BITS-1:0]   trim;
  logic                  in_room;
  logic                  floor_room;
  logic                  multi_page;

  assign above_floor = {1'b0, avail} - {1'b0, cfg_floor};

  always_comb begin
    kept_less  = s3_role_plain ? s3_kept_plain : '0;
    in_room    = s3_role_plain & (avail > COUNT_BITS'(s3_kept_plain[13:8]));
    floor_fit  = s3_role_plain & (above_floor > (COUNT_BITS+1)'(s3_kept_plain[13:8]));
    multi_page = s3_role_plain & (s3_kept_plain[13:8] != '0);
    trim       = joins_start ? '0 : s3_trim_plain;
    for (int i = 0; i < ISLANDS; i++) begin
      if (s3_role_after[i]) begin
        kept_less  = kept_less | s3_kept_after[i];
        in_room    = in_room | (avail > COUNT_BITS'(s3_kept_after[i][13:8]));
        floor_fit  = floor_fit | (above_floor > (COUNT_BITS+1)'(s3_kept_after[i][13:8]));
        multi_page = multi_page | (s3_kept_after[i][13:8] != '0);
      end
      if (s3_role_before[i]) begin
        kept_less  = kept_less | s3_kept_before[i];
        in_room    = in_room | (avail > COUNT_BITS'(s3_kept_before[i][13:8]));
        floor_fit  = floor_fit | (above_floor > (COUNT_BITS+1)'(s3_kept_before[i][13:8]));
        multi_page = multi_page | (s3_kept_before[i][13:8] != '0);
      end
      if (s3_start_hit[i]) begin
        trim = trim | s3_trim_after[i];
      end
      for (int j = 0; j < ISLANDS; j++) begin
        if (s3_role_between[i][j]) begin
          kept_less  = kept_less | s3_kept_between[i][j];
          in_room    = in_room | (avail > COUNT_BITS'(s3_kept_between[i][j][13:8]));
          floor_fit  = floor_fit | (above_floor > (COUNT_BITS+1)'(s3_kept_between[i][j][13:8]));
          multi_page = multi_page | (s3_kept_between[i][j][13:8] != '0);
        end
      end
    end
  end

  // pressure, slots and discards
  logic [5:0]            pages;
  logic [7:0]            tail_bytes;
  logic [LEN_BITS-1:0]   kept;
  logic                  offers_short;
  logic                  pressure;
  logic                  segment_loses;
  logic                  island_store;
  logic                  store;
  logic                  victim;
  logic [ISLANDS-1:0]    discard;
  logic [ISLANDS-1:0]    island_report;
  logic                  segment_report;

  assign pages          = kept_less[13:8] + 6'd1;
  assign tail_bytes     = kept_less[7:0];
  assign kept           = kept_less + LEN_BITS'(1);
  // the offers cannot hold the first and last pages in two banks
  assign offers_short   = (multi_page & ~offer1_valid) | ~offer0_valid;
  assign floor_room     = ~above_floor[COUNT_BITS] & floor_fit;
  assign pressure       = out_of_order & (~floor_room | offers_short);
  assign segment_loses  = new_island & no_slot & ~s3_hi_above;
  assign island_store   = out_of_order & ~pressure & ~segment_loses;
  assign store          = in_order | island_store;
  assign victim         = (pressure & s3_hi_beyond) | (island_store & new_island & no_slot);
  assign segment_report = s3_drop_invalid | pressure | segment_loses;

  always_comb begin
    for (int i = 0; i < ISLANDS; i++) begin
      island_report[i] = s3_open_discard ? s3_state.island[i].valid : (victim & highest[i]);
      discard[i]       = island_report[i] | (store & s3_covered[i]);
    end
  end

  // islands at the segment's two ends
  island_t start_island;
  island_t end_island;

  always_comb begin
    start_island = '0;
    end_island   = '0;
    for (int i = 0; i < ISLANDS; i++) begin
      if (s3_start_hit[i]) begin
        start_island = start_island | s3_state.island[i];
      end
      if (s3_end_hit[i]) begin
        end_island = end_island | s3_state.island[i];
      end
    end
  end

  // pages of the segment
  logic [PAGE_BITS-1:0]  first_page;
  logic [PAGE_BITS-1:0]  last_page;

  assign first_page = offer0_page;
  assign last_page  = multi_page ? offer1_page : offer0_page;

  // stages after decide that may wait on their consumers
  logic                  job_valid0;
  logic                  job_valid1;
  logic [3:0]            discard_valid;
  logic                  job_free;
  logic                  discard_free;

  assign job_free     = ~job_valid0 | job_room;
  assign discard_free = (discard_valid == '0) | discard_room;

  // hold when a resource is missing
  logic                  pages_ready;
  logic                  jobs_ready;
  logic                  discards_ready;
  logic                  link_ready;
  logic [BANK_BITS-1:0]  relink_bank;

  assign relink_bank    = start_island.tail[PAGE_BITS-1 -: BANK_BITS];
  assign pages_ready    = ~in_order | (in_room & offer0_valid);
  assign jobs_ready     = ~in_order | job_free;
  assign discards_ready = ~s3_may_discard | discard_free;
  assign link_ready     = ~(out_of_order & joins_start) |
                          ~(link_busy[relink_bank] |
                            ((first_page[PAGE_BITS-1 -: BANK_BITS] == relink_bank) & link_pending[relink_bank]));
  assign decide_hold    = s3_header & ~(pages_ready & jobs_ready & discards_ready & link_ready);
  assign commit         = advance & s3_header;

  // allocator requests
  assign take0   = (commit & store) | stream_take;
  assign take1   = commit & store & multi_page & offer1_valid;
  assign rsv_add = (commit & store) ? pages : '0;

  // the segment's beats and links
  logic [JOB_BITS-1:0] jobs_leaving;

  assign jobs_leaving     = JOB_BITS'(job_valid0 & job_room) + JOB_BITS'(job_valid1 & job_room);
  assign hdr_store        = store;
  assign hdr_in_order     = in_order;
  assign hdr_front_trim   = trim;
  assign hdr_kept         = kept;
  assign hdr_last_page    = last_page;
  assign hdr_last_streams = offers_short;
  assign hdr_next_page    = end_island.head;
  assign hdr_next_valid   = joins_end;
  assign hdr_job_id       = job_next_id + jobs_leaving;
  assign hdr_relink       = island_store & joins_start;
  assign hdr_may_relink   = out_of_order & joins_start;
  assign hdr_relink_page  = start_island.tail;
  assign hdr_relink_data  = {10'd0, start_island.tail_bytes, 1'b1, first_page};

  // absolute position where the delivery ends when it reaches an island
  logic [SEQ_BITS-1:0] reach_seq;
  logic [SEQ_BITS-1:0] reach_start;

  always_comb begin
    reach_seq   = '0;
    reach_start = '0;
    for (int i = 0; i < ISLANDS; i++) begin
      if (s3_end_hit[i]) begin
        reach_seq   = reach_seq | s3_island_end[i];
        reach_start = reach_start | s3_island_start[i];
      end
    end
  end

  // new state of the context
  context_t             next_state;
  logic [OFF_BITS:0]    shift;
  logic                 changed;

  assign shift = joins_end ? end_island.end_off : s3_rel_end;

  // lengths of an island that the segment joins
  logic [ILEN_BITS-1:0] start_len;
  logic [ILEN_BITS-1:0] end_len;
  logic [ILEN_BITS-1:0] merged_len;

  assign start_len  = ILEN_BITS'(s3_rel_end - {1'b0, start_island.off});
  assign end_len    = ILEN_BITS'(end_island.end_off - {1'b0, s3_rel_start});
  assign merged_len = ILEN_BITS'(end_island.end_off - {1'b0, start_island.off});

  assign decided_exp = ~in_order ? s3_state.exp : ((joins_end & ~s3_opens) ? reach_seq : s3_end);

  always_comb begin
    next_state        = s3_state;
    next_state.opened = s3_state.opened | (s3_opens & ~s3_bad);
    if (s3_opens & ~s3_bad) begin
      next_state.tag = s3_tag;
    end
    next_state.exp = decided_exp;
    for (int i = 0; i < ISLANDS; i++) begin
      if (s3_open_discard | (in_order & s3_end_hit[i]) | discard[i]) begin
        next_state.island[i].valid = 1'b0;
      end
      if (in_order) begin
        next_state.island[i].off     = s3_state.island[i].off - shift[OFF_BITS-1:0];
        next_state.island[i].end_off = s3_state.island[i].end_off - shift;
      end
      if (island_store) begin
        if (s3_start_hit[i]) begin
          next_state.island[i].len        = joins_end ? merged_len : start_len;
          next_state.island[i].end_off    = joins_end ? end_island.end_off : s3_rel_end;
          next_state.island[i].tail       = joins_end ? end_island.tail : last_page;
          next_state.island[i].tail_bytes = joins_end ? end_island.tail_bytes : tail_bytes;
        end else if (s3_end_hit[i]) begin
          if (joins_start) begin
            next_state.island[i].valid = 1'b0;
          end else begin
            next_state.island[i].off  = s3_rel_start;
            next_state.island[i].len  = end_len;
            next_state.island[i].head = first_page;
          end
        end else if (new_island & new_slot[i]) begin
          next_state.island[i].valid      = 1'b1;
          next_state.island[i].off        = s3_rel_start;
          next_state.island[i].len        = ILEN_BITS'(kept);
          next_state.island[i].end_off    = s3_rel_end;
          next_state.island[i].head       = first_page;
          next_state.island[i].tail       = last_page;
          next_state.island[i].tail_bytes = tail_bytes;
        end
      end
    end
  end

  assign changed = (s3_opens & ~s3_bad) | store | (discard != '0);

  // write-back register and the two write-backs before it
  always_ff @(posedge clk) begin
    if (rst) begin
      record[0].valid <= 1'b0;
      record[1].valid <= 1'b0;
      record[2].valid <= 1'b0;
      write_pending   <= 1'b0;
    end else begin
      write_pending <= advance & s3_header & changed;
      if (advance) begin
        record[0].valid <= s3_header;
        record[1].valid <= record[0].valid;
        record[2].valid <= record[1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      record[0].ctx   <= s3_ctx;
      record[0].state <= next_state;
      record[1].ctx   <= record[0].ctx;
      record[1].state <= record[0].state;
      record[2].ctx   <= record[1].ctx;
      record[2].state <= record[1].state;
    end
  end

  // drain jobs
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid0 <= 1'b0;
      job_valid1 <= 1'b0;
    end else if (commit & in_order) begin
      job_valid0 <= 1'b1;
      job_valid1 <= joins_end;
    end else if (job_room) begin
      job_valid0 <= 1'b0;
      job_valid1 <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit & in_order) begin
      job0_ctx  <= s3_ctx;
      job0_tag  <= next_state.tag;
      job0_seq  <= s3_opens ? s3_seq : s3_state.exp;
      job0_len  <= ILEN_BITS'(kept);
      job0_head <= first_page;
      job1_ctx  <= s3_ctx;
      job1_tag  <= s3_state.tag;
      job1_seq  <= reach_start;
      job1_len  <= end_island.len;
      job1_head <= end_island.head;
    end
  end

  assign job_push0   = job_valid0 & job_room;
  assign job_push1   = job_valid1 & job_room;
  assign job0_island = 1'b0;
  assign job1_island = 1'b1;

  // discard chains
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_valid <= '0;
    end else if (commit & (discard != '0)) begin
      discard_valid <= discard;
    end else if (discard_room) begin
      discard_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit & (discard != '0)) begin
      for (int i = 0; i < ISLANDS; i++) begin
        discard_head[i*PAGE_BITS +: PAGE_BITS] <= s3_state.island[i].head;
        discard_len[i*ILEN_BITS +: ILEN_BITS]  <= s3_state.island[i].len;
      end
    end
  end

  assign discard_push = discard_valid & {4{discard_room}};

  // status reports and events
  always_ff @(posedge clk) begin
    if (rst) begin
      exp_valid      <= 1'b0;
      seg_drop_valid <= 1'b0;
      isl_drop_valid <= '0;
      release_slot   <= 1'b0;
      ev_segment     <= 1'b0;
      ev_duplicate   <= 1'b0;
      ev_island      <= 1'b0;
    end else begin
      exp_valid      <= commit & in_order;
      seg_drop_valid <= commit & segment_report;
      isl_drop_valid <= commit ? island_report : '0;
      release_slot   <= commit;
      ev_segment     <= commit;
      ev_duplicate   <= commit & duplicate;
      ev_island      <= commit & island_store & new_island;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      exp_ctx         <= s3_ctx;
      exp_tag         <= next_state.tag;
      exp_seq         <= next_state.exp;
      drop_ctx        <= s3_ctx;
      drop_tag        <= s3_state.opened ? s3_state.tag : '0;
      seg_drop_reason <= s3_drop_invalid ? DROP_INVALID : DROP_SEGMENT;
      seg_drop_seq    <= s3_seq;
      seg_drop_len    <= ILEN_BITS'(s3_len);
      isl_drop_reason <= s3_open_discard ? DROP_OPEN : DROP_ISLAND;
      for (int i = 0; i < ISLANDS; i++) begin
        isl_drop_seq[i*SEQ_BITS +: SEQ_BITS]   <= s3_island_start[i];
        isl_drop_len[i*ILEN_BITS +: ILEN_BITS] <= s3_state.island[i].len;
      end
    end
  end

  // Checks start at the first reset, because the bench also runs from a random state.
  /* verilator lint_off PROCASSINIT */
  logic checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // roles are unique because islands never overlap or touch
  assert property (@(posedge clk) disable iff (rst | ~checked)
    ~s3_header | ((s3_start_hit & (s3_start_hit - 4'd1)) == '0));
  assert property (@(posedge clk) disable iff (rst | ~checked)
    ~s3_header | ((s3_end_hit & (s3_end_hit - 4'd1)) == '0));
  assert property (@(posedge clk) disable iff (rst | ~checked)
    ~s3_header | ((highest & (highest - 4'd1)) == '0));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(take1 & ~take0));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(commit & store & ~offer0_valid));

endmodule
