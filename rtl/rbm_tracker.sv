// Context tracker
module rbm_tracker
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int COPIES    = 29
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     table_clear,
  input  logic [CTX_BITS-1:0]      table_clear_index,

  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [CTX_BITS-1:0]      in_ctx,
  input  logic [CTX_BITS-1:0]      read_ctx,
  input  logic [CTX_BITS-1:0]      match_ctx,
  input  logic [SEQ_BITS-1:0]      in_seq,
  input  logic [LEN_BITS-1:0]      in_len,
  input  logic                     in_open,
  input  logic [TAG_BITS-1:0]      in_tag,
  input  logic                     in_bad,

  input  logic                     advance,
  input  logic [COPIES-1:0]        advance_copy,
  input  logic                     late_bad,
  output logic                     header_young,
  output logic                     decide_hold,

  output logic                     hdr_store,
  output logic                     hdr_in_order,
  output logic [LEN_BITS-1:0]      hdr_front_trim,
  output logic [LEN_BITS-1:0]      hdr_kept,
  output logic [PAGE_BITS-1:0]     hdr_last_page,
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
  output logic                     pair_wait,
  output logic [NPAGE_BITS-1:0]    rsv_add,

  output logic [3:0]               discard_push,
  output logic [4*PAGE_BITS-1:0]   discard_head,
  output logic [4*ILEN_BITS-1:0]   discard_len,
  input  logic                     discard_room,
  input  logic                     walker_idle,
  input  logic                     drain_idle,
  input  logic                     drop_room,
  output logic                     reclaim_busy,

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
  output logic [CTX_BITS-1:0]      exp_ctx_data,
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
  input  logic                     exp_room,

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

  // The bypass picks steer a whole context state. Each pick bit is copied once for every group of
  // twelve state bits, and the copies load in sets of eight from copies of the header flags, so that
  // no net of the picks reaches more than about a dozen pins.
  localparam int STATE_BITS = $bits(context_t);
  localparam int GROUP_BITS = 12;
  localparam int GROUPS     = (STATE_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int SETS       = (GROUPS + 7) / 8;
  // The first-cycle flag of the lookup stage steers the table words; it is copied eight times, as the
  // words come late from the macros anyway.
  localparam int FRESH      = 8;

  // Register groups that load on their own copy of advance, each of about a hundred bits. The state
  // words load in quarters.
  localparam int A_S1      = 0;
  localparam int A_PICK    = 1;
  localparam int A_S2      = 2;
  localparam int A_REL     = 3;
  localparam int A_LOW     = 4;
  localparam int A_S2STATE = 5;
  localparam int A_S3      = 9;
  localparam int A_ROLES   = 10;
  localparam int A_KEPT    = 11;
  localparam int A_BETWEEN = 12;
  localparam int A_S3STATE = 14;
  localparam int A_RECORD  = 18;
  localparam int A_JOBS    = 26;
  localparam int A_DROPS   = 27;
  localparam int A_CHAINS  = 28;

  // island fields picked by role in decide
  localparam int F_OFF   = 0;
  localparam int F_LEN   = 1;
  localparam int F_END   = 2;
  localparam int F_HEAD  = 3;
  localparam int F_TAIL  = 4;
  localparam int F_BYTES = 5;
  localparam int FIELDS  = 6;

  // Write the sums on the long paths as parallel-prefix adders. Synthesis builds a plain '+' as a
  // ripple chain of full adders, about 40 ps a bit at SS. Narrower sums take the low bits, and a
  // difference less one is the sum with the complement and no carry in.
  function automatic logic [SEQ_BITS-1:0] prefix_add(input logic [SEQ_BITS-1:0] a,
                                                     input logic [SEQ_BITS-1:0] b,
                                                     input logic                carry_in);
    logic [SEQ_BITS-1:0] half;
    logic [SEQ_BITS-1:0] generate_bits;
    logic [SEQ_BITS-1:0] propagate_bits;
    logic [SEQ_BITS-1:0] generate_next;
    logic [SEQ_BITS-1:0] propagate_next;
    half           = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half;
    generate_bits[0] = generate_bits[0] | (half[0] & carry_in);
    for (int span = 1; span < SEQ_BITS; span = span * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = span; i < SEQ_BITS; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return half ^ {generate_bits[SEQ_BITS-2:0], carry_in};
  endfunction

  logic commit;
  logic [COPIES-1:0] commit_copy;

  // page reclaim, which borrows the table ports while the decide stage holds
  logic [ISLANDS-1:0]    island_load;
  logic                  reclaim_load;
  logic                  reclaim_read;
  logic                  reclaim_write;
  logic                  context_reclaim;
  logic [CTX_BITS-1:0]   reclaim_ctx;
  logic [SEQ_BITS-1:0]   reclaim_exp;
  logic [ISLANDS-1:0]    reclaim_valid;
  logic [ISLANDS-1:0]    reclaim_keep;
  logic                  reclaim_s1;
  logic                  reclaim_s2;
  logic                  reclaim_s3;
  logic [1:0]            reclaim_record;
  context_t              reclaim_mask;
  context_t              reclaim_s3_mask;
  context_t              reclaim_s3_fill;
  logic [CTX_BITS-1:0]   table_read_ctx;

  // context and island tables
  logic [TABLE_BITS-1:0] read_word  [ISLANDS+1];
  logic [TABLE_BITS-1:0] write_word [ISLANDS+1];
  logic                  write_pending;
  record_t [1:0]         record;
  logic                  context_write;
  logic [CTX_BITS-1:0]   context_write_ctx;
  logic [TABLE_BITS-1:0] context_word;

  assign table_read_ctx = reclaim_read ? reclaim_ctx : read_ctx;

  // Write zeros to every table word while the clear runs after a core reset,
  // so that no read returns a word that was never written. The tracker is
  // held in reset meanwhile, so its own writes are idle. The clear is
  // registered here, beside the tables, and runs a cycle behind the top's
  // count, as the tracker's reset does.
  logic                  clear_q;
  logic [CTX_BITS-1:0]   clear_index_q;
  logic                  island_write_en;
  logic [CTX_BITS-1:0]   island_write_ctx;
  logic [TABLE_BITS-1:0] island_write_word [ISLANDS];
  logic                  context_write_en;
  logic [CTX_BITS-1:0]   context_write_addr;
  logic [TABLE_BITS-1:0] context_write_word;

  always_ff @(posedge clk) begin
    clear_q       <= table_clear;
    clear_index_q <= table_clear_index;
  end

  assign island_write_en    = write_pending | clear_q;
  assign island_write_ctx   = clear_q ? clear_index_q : record[0].ctx;
  assign context_write_en   = context_write | clear_q;
  assign context_write_addr = clear_q ? clear_index_q : context_write_ctx;
  assign context_write_word = clear_q ? '0 : context_word;

  for (genvar t = 0; t < ISLANDS; t++) begin : g_table
    assign island_write_word[t] = clear_q ? '0 : write_word[t];

    rbm_table_ram u_table (
      .clk     (clk),
      .rd_en   (1'b1),
      .rd_addr (table_read_ctx),
      .rd_data (read_word[t]),
      .wr_en   (island_write_en),
      .wr_addr (island_write_ctx),
      .wr_data (island_write_word[t])
    );
  end

  rbm_table_ram u_context_table (
    .clk     (clk),
    .rd_en   (1'b1),
    .rd_addr (table_read_ctx),
    .rd_data (read_word[ISLANDS]),
    .wr_en   (context_write_en),
    .wr_addr (context_write_addr),
    .wr_data (context_write_word)
  );

  // the reclaim writes back the context word with the reclaimed valid bits cleared
  assign context_write     = write_pending | context_reclaim;
  assign context_write_ctx = context_reclaim ? reclaim_ctx : record[0].ctx;
  assign context_word      = context_reclaim ? {24'd0, reclaim_keep, drop_tag, reclaim_exp}
                                             : write_word[ISLANDS];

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
  logic [FRESH-1:0]      s1_fresh;
  logic [TABLE_BITS-1:0] s1_word [ISLANDS+1];
  logic                  s2_header;
  logic [CTX_BITS-1:0]   s2_ctx;
  logic                  s3_header;
  logic [CTX_BITS-1:0]   s3_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_header <= 1'b0;
      s1_fresh  <= '0;
    end else begin
      for (int g = 0; g < FRESH; g++) begin
        s1_fresh[g] <= advance_copy[g] & in_valid & in_first;
      end
      if (advance) begin
        s1_header <= in_valid & in_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_copy[A_S1]) begin
      s1_ctx      <= in_ctx;
      s1_seq      <= in_seq;
      s1_end      <= in_seq + SEQ_BITS'(in_len);
      s1_len      <= in_len;
      s1_len_less <= in_len - LEN_BITS'(1);
      s1_open     <= in_open;
      s1_tag      <= in_tag;
      s1_bad      <= in_bad;
      s1_opened   <= context_open[read_ctx];
    end
  end

  // keep the read data of a held header, since the port reads again for the next one
  always_ff @(posedge clk) begin
    if (s1_fresh[0]) begin
      s1_word <= read_word;
    end else if (reclaim_s1) begin
      s1_word[ISLANDS][39:36] <= s1_word[ISLANDS][39:36] & ~reclaim_valid;
    end
  end

  // Find the headers of the same context ahead, as they will stand once the beat is in the lookup
  // stage: the decide stage, and the two write-backs that the table read missed. The newest wins.
  logic [SETS:0]         s1_decided;
  logic [GROUPS-1:0]     s1_from_newer;
  logic [GROUPS-1:0]     s1_from_older;
  logic [GROUPS-1:0]     s1_from_table;

  logic [SETS-1:0]       s2_header_copy;
  logic [SETS-1:0]       s3_header_copy;
  logic [SETS-1:0]       written_copy;
  logic [SETS-1:0]       newer_set;
  logic [SETS-1:0]       older_set;

  always_comb begin
    for (int k = 0; k < SETS; k++) begin
      newer_set[k] = s3_header_copy[k] & (s3_ctx == match_ctx);
      older_set[k] = written_copy[k] & (record[0].ctx == match_ctx);
    end
  end

  always_ff @(posedge clk) begin
    if (advance_copy[A_PICK]) begin
      for (int k = 0; k < SETS; k++) begin
        s1_decided[k] <= s2_header_copy[k] & (s2_ctx == match_ctx);
      end
      s1_decided[SETS] <= s2_header & (s2_ctx == match_ctx);
      for (int g = 0; g < GROUPS; g++) begin
        s1_from_newer[g] <= newer_set[g / 8];
        s1_from_older[g] <= ~newer_set[g / 8] & older_set[g / 8];
        s1_from_table[g] <= ~newer_set[g / 8] & ~older_set[g / 8];
      end
    end
  end

  // decode the table entries, straight from the macros in the first cycle of a header
  logic [TABLE_BITS-1:0] table_word [ISLANDS+1];
  context_t              table_state;

  always_comb begin
    for (int t = 0; t <= ISLANDS; t++) begin
      for (int b = 0; b < TABLE_BITS; b++) begin
        table_word[t][b] = s1_fresh[(t * TABLE_BITS + b) % FRESH] ? read_word[t][b] : s1_word[t][b];
      end
    end
    table_state.opened = s1_opened;
    table_state.exp    = table_word[ISLANDS][31:0];
    table_state.tag    = table_word[ISLANDS][35:32];
    for (int i = 0; i < ISLANDS; i++) begin
      table_state.island[i].valid      = s1_opened & table_word[ISLANDS][36+i];
      table_state.island[i].off        = table_word[i][19:0];
      table_state.island[i].len        = table_word[i][36:20];
      table_state.island[i].end_off    = (OFF_BITS+1)'(prefix_add(SEQ_BITS'(table_word[i][19:0]),
                                                                  SEQ_BITS'(table_word[i][36:20]), 1'b0));
      table_state.island[i].head       = table_word[i][45:37];
      table_state.island[i].tail       = table_word[i][54:46];
      table_state.island[i].tail_bytes = table_word[i][62:55];
    end
  end

  // pick the state that the table read missed
  logic [STATE_BITS-1:0] older_bits;
  context_t              older_state;

  always_comb begin
    for (int b = 0; b < STATE_BITS; b++) begin
      older_bits[b] = (s1_from_newer[b / GROUP_BITS] & record[0].state[b]) |
                      (s1_from_older[b / GROUP_BITS] & record[1].state[b]) |
                      (s1_from_table[b / GROUP_BITS] & table_state[b]);
    end
  end

  assign older_state = older_bits;

  // table stage
  logic [LEN_BITS-1:0]   s2_len_less;
  logic [SEQ_BITS-1:0]   s2_seq;
  logic [LEN_BITS-1:0]   s2_len;
  logic                  s2_open;
  logic [TAG_BITS-1:0]   s2_tag;
  logic                  s2_bad;
  context_t              s2_state;
  logic [SEQ_BITS-1:0]   s2_rel_start;
  logic [SEQ_BITS-1:0]   s2_rel_end;
  logic [GROUPS-1:0]     s2_newest;

  // Copies of the range for the island compares: low bits once per pair of islands, and the start's
  // sign once per island, since each reaches many compares.
  logic [CMP_BITS-1:0]   s2_start_low [2];
  logic [CMP_BITS-1:0]   s2_end_low   [2];
  logic [ISLANDS-1:0]    s2_start_neg;
  logic [SEQ_BITS-1:0]   rel_start_next;
  logic [SEQ_BITS-1:0]   rel_end_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_header      <= 1'b0;
      s2_header_copy <= '0;
    end else if (advance) begin
      s2_header      <= s1_header;
      s2_header_copy <= {SETS{s1_header}};
    end
  end

  // the newest header can still be dropped for a bad last beat until it reaches the compare stage
  assign header_young = s1_header | s2_header;

  // Take the segment's range relative to exp here. The header in the decide stage moves its exp to
  // its base plus its shift, which are subtracted apart so that no sum of them is on the way. Both
  // differences are formed for each source of exp and picked after, so that the late table word
  // passes through one two-operand adder only.
  logic [SEQ_BITS-1:0]  decided_base;
  logic [OFF_BITS:0]    decided_shift;
  logic [SEQ_BITS-1:0]  start_from_older;
  logic [SEQ_BITS-1:0]  end_from_older;
  logic [SEQ_BITS-1:0]  start_from_decided;
  logic [SEQ_BITS-1:0]  end_from_decided;
  logic [SEQ_BITS-1:0]  base_inverse;
  logic [SEQ_BITS-1:0]  shift_inverse;
  logic [SEQ_BITS-1:0]  start_save_sum;
  logic [SEQ_BITS-1:0]  start_save_carry;
  logic [SEQ_BITS-1:0]  end_save_sum;
  logic [SEQ_BITS-1:0]  end_save_carry;

  assign start_from_older = prefix_add(s1_seq, ~older_state.exp, 1'b1);
  assign end_from_older   = prefix_add(s1_end, ~older_state.exp, 1'b1);

  // subtract the decided base and shift in carry-save form, as the two complements plus two
  assign base_inverse     = ~decided_base;
  assign shift_inverse    = ~SEQ_BITS'(decided_shift);
  assign start_save_sum   = s1_seq ^ base_inverse ^ shift_inverse;
  assign start_save_carry = {(s1_seq[SEQ_BITS-2:0] & base_inverse[SEQ_BITS-2:0]) |
                             (s1_seq[SEQ_BITS-2:0] & shift_inverse[SEQ_BITS-2:0]) |
                             (base_inverse[SEQ_BITS-2:0] & shift_inverse[SEQ_BITS-2:0]), 1'b1};
  assign end_save_sum     = s1_end ^ base_inverse ^ shift_inverse;
  assign end_save_carry   = {(s1_end[SEQ_BITS-2:0] & base_inverse[SEQ_BITS-2:0]) |
                             (s1_end[SEQ_BITS-2:0] & shift_inverse[SEQ_BITS-2:0]) |
                             (base_inverse[SEQ_BITS-2:0] & shift_inverse[SEQ_BITS-2:0]), 1'b1};
  assign start_from_decided = prefix_add(start_save_sum, start_save_carry, 1'b1);
  assign end_from_decided   = prefix_add(end_save_sum, end_save_carry, 1'b1);

  assign rel_start_next = s1_decided[SETS] ? start_from_decided : start_from_older;
  assign rel_end_next   = s1_decided[SETS] ? end_from_decided : end_from_older;

  always_ff @(posedge clk) begin
    if (advance_copy[A_S2]) begin
      s2_ctx       <= s1_ctx;
      s2_seq       <= s1_seq;
      s2_len       <= s1_len;
      s2_len_less  <= s1_len_less;
      s2_open      <= s1_open;
      s2_tag       <= s1_tag;
      s2_bad       <= s1_bad | (late_bad & s1_header);
      for (int g = 0; g < GROUPS; g++) begin
        s2_newest[g] <= s1_decided[g / 8];
      end
    end
    if (advance_copy[A_REL]) begin
      s2_rel_start <= rel_start_next;
      s2_rel_end   <= rel_end_next;
      s2_start_neg <= {ISLANDS{rel_start_next[SEQ_BITS-1]}};
    end
    if (advance_copy[A_LOW]) begin
      s2_start_low <= '{2{rel_start_next[CMP_BITS-1:0]}};
      s2_end_low   <= '{2{rel_end_next[CMP_BITS-1:0]}};
    end
    for (int b = 0; b < STATE_BITS; b++) begin
      if (advance_copy[A_S2STATE + b * 4 / STATE_BITS]) begin
        s2_state[b] <= older_state[b];
      end else if (reclaim_s2 & reclaim_mask[b]) begin
        s2_state[b] <= 1'b0;
      end
    end
  end

  // compare stage: the write-back decided just before, or the older state
  logic [STATE_BITS-1:0] state_bits;
  context_t              state;

  always_comb begin
    for (int b = 0; b < STATE_BITS; b++) begin
      state_bits[b] = s2_newest[b / GROUP_BITS] ? record[0].state[b] : s2_state[b];
    end
  end

  assign state = state_bits;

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

  // Compare as signed 22-bit numbers, which hold every offset once the segment lies in the window. The
  // low bits of three differences are kept apart for the lengths and trims.
  logic signed [CMP_BITS-1:0] start_low [ISLANDS];
  logic signed [CMP_BITS-1:0] end_low   [ISLANDS];
  logic signed [CMP_BITS-1:0] island_first [ISLANDS];
  logic signed [CMP_BITS-1:0] island_stop  [ISLANDS];
  logic [LEN_BITS-1:0]   off_gap   [ISLANDS];
  logic [LEN_BITS-1:0]   start_gap [ISLANDS];
  logic [LEN_BITS-1:0]   tail_gap  [ISLANDS];
  logic [ISLANDS-1:0]    island_valid;
  logic [ISLANDS-1:0]    off_by_start;
  logic [ISLANDS-1:0]    start_reached;
  logic [ISLANDS-1:0]    off_by_end;
  logic [ISLANDS-1:0]    end_inside;
  logic [ISLANDS-1:0]    start_hit;
  logic [ISLANDS-1:0]    end_hit;
  logic [ISLANDS-1:0]    covered;

  always_comb begin
    for (int i = 0; i < ISLANDS; i++) begin
      start_low[i]     = s2_start_low[i / 2];
      end_low[i]       = s2_end_low[i / 2];
      island_valid[i]  = state.island[i].valid;
      island_first[i]  = CMP_BITS'(state.island[i].off);
      island_stop[i]   = CMP_BITS'(state.island[i].end_off);
      // island start minus segment start, less one
      off_gap[i]       = LEN_BITS'(prefix_add(SEQ_BITS'(state.island[i].off[LEN_BITS-1:0]),
                                          SEQ_BITS'(~start_low[i][LEN_BITS-1:0]), 1'b0));
      // island end minus segment start
      start_gap[i]     = LEN_BITS'(prefix_add(SEQ_BITS'(state.island[i].end_off[LEN_BITS-1:0]),
                                          SEQ_BITS'(~start_low[i][LEN_BITS-1:0]), 1'b1));
      // segment end minus island end, less one
      tail_gap[i]      = LEN_BITS'(prefix_add(SEQ_BITS'(end_low[i][LEN_BITS-1:0]),
                                          SEQ_BITS'(~state.island[i].end_off[LEN_BITS-1:0]), 1'b0));
      off_by_start[i]  = ~s2_start_neg[i] & (island_first[i] <= start_low[i]);
      start_reached[i] = island_stop[i] >= start_low[i];
      off_by_end[i]    = island_first[i] <= end_low[i];
      end_inside[i]    = end_low[i] <= island_stop[i];
      start_hit[i]     = island_valid[i] & off_by_start[i] & (s2_start_neg[i] | start_reached[i]);
      end_hit[i]       = island_valid[i] & off_by_end[i] & end_inside[i];
      covered[i]       = island_valid[i] & ~off_by_start[i] & ~end_inside[i];
    end
  end

  // kept length less one for each pair of roles; decide picks one
  logic [LEN_BITS-1:0]   end_less;
  logic [LEN_BITS-1:0]   kept_plain;
  logic [LEN_BITS-1:0]   kept_before [ISLANDS];
  logic [LEN_BITS-1:0]   kept_between [ISLANDS][ISLANDS];
  logic [LEN_BITS-1:0]   trim_plain;
  logic [LEN_BITS-1:0]   trim_found;

  assign end_less   = LEN_BITS'(prefix_add(SEQ_BITS'(rel_end[LEN_BITS-1:0]), SEQ_BITS'({LEN_BITS{1'b1}}), 1'b0));
  assign kept_plain = (start_neg & ~s2_open) ? end_less : s2_len_less;
  assign trim_plain = (start_neg & ~s2_open) ? LEN_BITS'(prefix_add('0, SEQ_BITS'(~rel_start[LEN_BITS-1:0]), 1'b1)) : '0;

  always_comb begin
    trim_found = '0;
    for (int j = 0; j < ISLANDS; j++) begin
      kept_before[j] = s2_start_neg[j] ? LEN_BITS'(prefix_add(SEQ_BITS'(state.island[j].off[LEN_BITS-1:0]),
                                                              SEQ_BITS'({LEN_BITS{1'b1}}), 1'b0))
                                       : off_gap[j];
      for (int i = 0; i < ISLANDS; i++) begin
        kept_between[i][j] = (i == j) ? '0 :
                             LEN_BITS'(prefix_add(SEQ_BITS'(state.island[j].off[LEN_BITS-1:0]),
                                                  SEQ_BITS'(~state.island[i].end_off[LEN_BITS-1:0]), 1'b0));
      end
      if (start_hit[j]) begin
        trim_found = trim_found | start_gap[j];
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

  // The victim under pressure is the highest island; a lone one is its own highest.
  logic [ISLANDS-1:0]    highest;

  always_comb begin
    for (int i = 0; i < ISLANDS; i++) begin
      highest[i] = island_valid[i];
      for (int j = 0; j < ISLANDS; j++) begin
        if ((i != j) && island_valid[j] && (state.island[j].off > state.island[i].off)) begin
          highest[i] = 1'b0;
        end
      end
    end
  end

  // a bad last beat found now drops the header that moves into the decide stage
  logic                  late_drop;

  assign late_drop = late_bad & s2_header & ~s1_header;

  // compare register
  logic                  s3_opens;
  logic [SEQ_BITS-1:0]   s3_seq;
  logic [LEN_BITS-1:0]   s3_len;
  logic [TAG_BITS-1:0]   s3_tag;
  logic                  s3_bad;
  context_t              s3_state;
  logic                  s3_drop_invalid;
  logic                  s3_duplicate;
  logic                  s3_in_order;
  logic                  s3_exp_in_order;
  logic [ISLANDS-1:0]    s3_exp_end_hit;
  logic [ISLANDS-1:0]    s3_shift_end_hit [ISLANDS];
  logic [ISLANDS-1:0]    s3_shift_plain;
  logic [ISLANDS-1:0]    s3_start_pick [FIELDS];
  logic [ISLANDS-1:0]    s3_end_pick   [FIELDS];
  logic                  s3_out_of_order;
  logic [ISLANDS-1:0]    s3_island_out_of_order;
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
  logic [ISLANDS-1:0]    s3_highest;
  logic [NUM_BANKS-1:0]  s3_tail_bank [ISLANDS];
  logic [LEN_BITS-1:0]   s3_kept_plain;
  logic [LEN_BITS-1:0]   s3_kept_after   [ISLANDS];
  logic [LEN_BITS-1:0]   s3_kept_before  [ISLANDS];
  logic [LEN_BITS-1:0]   s3_kept_between [ISLANDS][ISLANDS];
  logic [LEN_BITS-1:0]   s3_trim;
  logic [OFF_BITS-1:0]   s3_rel_start;
  logic [OFF_BITS:0]     s3_rel_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_header      <= 1'b0;
      s3_header_copy <= '0;
    end else if (advance) begin
      s3_header      <= s2_header;
      s3_header_copy <= {SETS{s2_header}};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < STATE_BITS; b++) begin
      if (advance_copy[A_S3STATE + b * 4 / STATE_BITS]) begin
        s3_state[b] <= state[b];
      end else if (reclaim_s3 & reclaim_s3_mask[b]) begin
        s3_state[b] <= reclaim_s3_fill[b];
      end
    end
    if (advance_copy[A_S3]) begin
      s3_ctx                 <= s2_ctx;
      s3_opens               <= s2_open;
      s3_seq                 <= s2_seq;
      s3_len                 <= s2_len;
      s3_tag                 <= s2_tag;
      s3_bad                 <= s2_bad | late_drop;
      s3_drop_invalid        <= drop_invalid | late_drop;
      s3_duplicate           <= duplicate_found & ~late_drop;
      s3_in_order            <= in_order_found & ~late_drop;
      s3_exp_in_order        <= in_order_found & ~late_drop;
      s3_exp_end_hit         <= s2_open ? '0 : end_hit;
      s3_shift_end_hit       <= '{ISLANDS{s2_open ? '0 : end_hit}};
      s3_shift_plain         <= {ISLANDS{~any_end}};
      s3_start_pick          <= '{FIELDS{s2_open ? '0 : start_hit}};
      s3_out_of_order        <= out_of_order_found & ~late_drop;
      s3_island_out_of_order <= {ISLANDS{out_of_order_found & ~late_drop}};
      s3_new_island          <= new_island_found & ~late_drop;
      s3_may_discard         <= may_discard;
      s3_role_plain          <= ~any_start & ~any_end;
      s3_hi_above            <= (island_valid & ~off_by_start) != '0;
      s3_hi_beyond           <= (island_valid & ~off_by_end) != '0;
      s3_open_discard        <= s2_open & ~s2_bad & ~late_drop & state.opened;
      s3_start_hit           <= s2_open ? '0 : start_hit;
      s3_free_slot           <= free_found;
      s3_highest             <= highest;
    end
    // The reclaim can take the islands that the waiting segment covers or reaches. They then lose
    // their roles, but the copies of the end hits that move exp stay, since their end is moved back to
    // their start.
    if (advance_copy[A_S3]) begin
      s3_end_pick <= '{FIELDS{s2_open ? '0 : end_hit}};
      s3_end_hit  <= s2_open ? '0 : end_hit;
      s3_covered  <= s2_open ? '0 : covered;
    end else if (reclaim_s3) begin
      for (int f = 0; f < FIELDS; f++) begin
        s3_end_pick[f] <= s3_end_pick[f] & ~reclaim_valid;
      end
      s3_end_hit <= s3_end_hit & ~reclaim_valid;
      s3_covered <= s3_covered & ~reclaim_valid;
    end
    if (advance_copy[A_ROLES]) begin
      s3_role_after  <= s2_open ? '0 : (start_hit & {ISLANDS{~any_end}});
      s3_role_before <= s2_open ? '0 : (end_hit & {ISLANDS{~any_start}});
      s3_trim        <= any_start ? trim_found : trim_plain;
      s3_rel_start   <= rel_start[OFF_BITS-1:0];
      s3_rel_end     <= s2_open ? (OFF_BITS+1)'(s2_len) : rel_end[OFF_BITS:0];
      for (int i = 0; i < ISLANDS; i++) begin
        for (int j = 0; j < ISLANDS; j++) begin
          s3_role_between[i][j] <= ~s2_open & (i != j) & start_hit[i] & end_hit[j];
        end
        s3_tail_bank[i] <= NUM_BANKS'(1) << state.island[i].tail[PAGE_BITS-1 -: BANK_BITS];
      end
    end
    if (advance_copy[A_KEPT]) begin
      s3_kept_plain  <= kept_plain;
      s3_kept_before <= kept_before;
      s3_kept_after  <= tail_gap;
    end
    for (int i = 0; i < ISLANDS; i++) begin
      for (int j = 0; j < ISLANDS; j++) begin
        if ((i != j) && advance_copy[A_BETWEEN + i / 2]) begin
          s3_kept_between[i][j] <= kept_between[i][j];
        end
      end
    end
  end

  // decide: take the classification from the compare register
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
  assign new_slot     = no_slot ? s3_highest : (s3_free_slot & (~s3_free_slot + 4'd1));

  // pick the kept length by role, then test it against the free pages
  logic [COUNT_BITS:0]   above_floor;
  logic [LEN_BITS-1:0]   kept_less;
  logic [5:0]            pages_less;
  logic                  in_room;
  logic                  floor_room;
  logic                  multi_page;

  always_comb begin
    kept_less = s3_role_plain ? s3_kept_plain : '0;
    for (int i = 0; i < ISLANDS; i++) begin
      if (s3_role_after[i]) begin
        kept_less = kept_less | s3_kept_after[i];
      end
      if (s3_role_before[i]) begin
        kept_less = kept_less | s3_kept_before[i];
      end
      for (int j = 0; j < ISLANDS; j++) begin
        if ((i != j) && s3_role_between[i][j]) begin
          kept_less = kept_less | s3_kept_between[i][j];
        end
      end
    end
  end

  assign pages_less  = kept_less[13:8];
  assign multi_page  = pages_less != '0;
  assign in_room     = avail > COUNT_BITS'(pages_less);
  assign above_floor = {1'b0, avail} - {1'b0, cfg_floor};
  assign floor_room  = ~above_floor[COUNT_BITS] & (above_floor > (COUNT_BITS+1)'(pages_less));

  // Pressure, slots and discards. The store decision is formed once per island from its own copy of
  // the out-of-order flag, since each copy steers that island's fields of the write-back.
  logic [5:0]            pages;
  logic [7:0]            tail_bytes;
  logic [LEN_BITS-1:0]   kept;
  logic                  short_of_pages;
  logic                  pressure;
  logic                  segment_loses;
  logic                  island_store;
  logic [ISLANDS-1:0]    island_store_at;
  logic                  store;
  logic                  victim;
  logic [ISLANDS-1:0]    discard;
  logic [ISLANDS-1:0]    island_report;
  logic                  segment_report;

  assign pages           = pages_less + 6'd1;
  assign tail_bytes      = kept_less[7:0];
  assign kept            = LEN_BITS'(prefix_add(SEQ_BITS'(kept_less), SEQ_BITS'(1), 1'b0));
  // the page rule alone decides; the offers only make decide wait
  assign short_of_pages  = ~floor_room;
  assign pressure        = out_of_order & short_of_pages;
  assign segment_loses   = new_island & no_slot & ~s3_hi_above;
  assign island_store    = out_of_order & ~short_of_pages & ~segment_loses;
  assign island_store_at = s3_island_out_of_order & {ISLANDS{~short_of_pages & ~segment_loses}};
  assign store           = in_order | island_store;
  assign victim          = (pressure & s3_hi_beyond) | (island_store & new_island & no_slot);
  assign segment_report  = s3_drop_invalid | pressure | segment_loses;

  always_comb begin
    for (int i = 0; i < ISLANDS; i++) begin
      island_report[i] = s3_open_discard ? s3_state.island[i].valid : (victim & s3_highest[i]);
      discard[i]       = island_report[i] | (store & s3_covered[i]);
    end
  end

  // islands at the segment's two ends, each field picked by its own copy of the hits
  logic [OFF_BITS-1:0]   start_off;
  logic [PAGE_BITS-1:0]  start_tail;
  logic [7:0]            start_tail_bytes;
  logic [OFF_BITS-1:0]   end_first;
  logic [ILEN_BITS-1:0]  end_len_held;
  logic [OFF_BITS:0]     end_stop;
  logic [PAGE_BITS-1:0]  end_head;
  logic [PAGE_BITS-1:0]  end_tail;
  logic [7:0]            end_tail_bytes;

  always_comb begin
    start_off        = '0;
    start_tail       = '0;
    start_tail_bytes = '0;
    end_first        = '0;
    end_len_held     = '0;
    end_stop         = '0;
    end_head         = '0;
    end_tail         = '0;
    end_tail_bytes   = '0;
    for (int i = 0; i < ISLANDS; i++) begin
      start_off        = start_off | (s3_state.island[i].off & {OFF_BITS{s3_start_pick[F_OFF][i]}});
      start_tail       = start_tail | (s3_state.island[i].tail & {PAGE_BITS{s3_start_pick[F_TAIL][i]}});
      start_tail_bytes = start_tail_bytes | (s3_state.island[i].tail_bytes & {8{s3_start_pick[F_BYTES][i]}});
      end_first        = end_first | (s3_state.island[i].off & {OFF_BITS{s3_end_pick[F_OFF][i]}});
      end_len_held     = end_len_held | (s3_state.island[i].len & {ILEN_BITS{s3_end_pick[F_LEN][i]}});
      end_stop         = end_stop | (s3_state.island[i].end_off & {(OFF_BITS+1){s3_end_pick[F_END][i]}});
      end_head         = end_head | (s3_state.island[i].head & {PAGE_BITS{s3_end_pick[F_HEAD][i]}});
      end_tail         = end_tail | (s3_state.island[i].tail & {PAGE_BITS{s3_end_pick[F_TAIL][i]}});
      end_tail_bytes   = end_tail_bytes | (s3_state.island[i].tail_bytes & {8{s3_end_pick[F_BYTES][i]}});
    end
  end

  // Pages of the segment. An in-order segment takes only its first page here and the rest while its
  // beats stream, so that each page's bank is chosen just before the page is written. An island needs
  // its tail now, so an out-of-order segment takes its last page here too.
  logic [PAGE_BITS-1:0]  first_page;
  logic [PAGE_BITS-1:0]  last_page;

  assign first_page = offer0_page;
  assign last_page  = multi_page ? offer1_page : offer0_page;

  // stages after decide that may wait on their consumers
  logic                  job_valid0;
  logic                  job_valid1;
  logic [3:0]            discard_valid;
  logic                  job_free;

  assign job_free = ~job_valid0 | job_room;

  // Hold when a resource is missing. Every term comes from a register in a few gates, since the hold
  // fans out to every stage before decide.
  logic                  pages_ready;
  logic                  jobs_ready;
  logic                  discards_ready;
  logic                  link_ready;
  logic                  reports_ready;
  logic [NUM_BANKS-1:0]  first_bank;
  logic [ISLANDS-1:0]    tail_busy;

  assign first_bank = NUM_BANKS'(1) << first_page[PAGE_BITS-1 -: BANK_BITS];

  always_comb begin
    for (int i = 0; i < ISLANDS; i++) begin
      tail_busy[i] = ((s3_tail_bank[i] & (link_busy | (first_bank & link_pending))) != '0);
    end
  end

  // An in-order segment waits here until enough pages are free, and while a reclaim for it is under
  // way, since the reclaim uses the table ports. An out-of-order segment above the floor waits for
  // offer 0, and for offer 1 if it has more than one page. The allocator leaves a page out in the cycle
  // after it offered it, and offers two pages of one bank when no other bank has one, so the wait lasts
  // a cycle at a time.
  assign pages_ready    = in_order ? (in_room & offer0_valid & ~reclaim_busy)
                                   : (~out_of_order | ~floor_room | (offer0_valid & (~multi_page | offer1_valid)));
  assign jobs_ready     = ~in_order | job_free;
  assign discards_ready = ~s3_may_discard | discard_room;
  assign link_ready     = ~out_of_order | ((s3_start_hit & tail_busy) == '0);
  assign reports_ready  = ~in_order | exp_room;
  assign decide_hold    = s3_header & ~(pages_ready & jobs_ready & discards_ready & link_ready & reports_ready);
  assign commit         = advance & s3_header;
  assign commit_copy    = advance_copy & {COPIES{s3_header}};

  // Tell the allocator that decide waits for offer 1, so that a bank that offers its two lowest pages
  // in turn offers them together.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_wait <= 1'b0;
    end else begin
      pair_wait <= s3_header & out_of_order & floor_room & multi_page & ~offer1_valid;
    end
  end

  // allocator requests
  assign take0   = (commit & store) | stream_take;
  assign take1   = commit & island_store & multi_page;
  assign rsv_add = (commit & store) ? pages : '0;

  // the segment's beats and links
  logic [JOB_BITS-1:0] jobs_leaving;

  assign jobs_leaving     = JOB_BITS'(job_valid0 & job_room) + JOB_BITS'(job_valid1 & job_room);
  assign hdr_store        = store;
  assign hdr_in_order     = in_order;
  assign hdr_front_trim   = s3_trim;
  assign hdr_kept         = kept;
  assign hdr_last_page    = last_page;
  assign hdr_next_page    = end_head;
  assign hdr_next_valid   = joins_end;
  assign hdr_job_id       = job_next_id + jobs_leaving;
  assign hdr_relink       = island_store & joins_start;
  assign hdr_may_relink   = out_of_order & joins_start;
  assign hdr_relink_page  = start_tail;
  assign hdr_relink_data  = {10'd0, start_tail_bytes, 1'b1, first_page};

  // new exp: an in-order segment moves it past its end, or past the island that it reaches
  context_t             next_state;
  logic [OFF_BITS:0]    shift [ISLANDS];
  logic [SEQ_BITS-1:0]  decided_exp;
  logic [SEQ_BITS-1:0]  reach_start;
  logic [SEQ_BITS-1:0]  island_seq [ISLANDS];
  logic                 changed;

  // The operands of the new exp and the shift of the island offsets use their own copies of the end
  // hits, since the first feed the lookup stage and the second every island of the write-back. Each
  // island of the write-back forms its own shift, from its own copies of the hits and of the flag
  // that no island was reached, so that the shift is one gate deep and drives only that island.
  logic [OFF_BITS:0]    reach_end;

  always_comb begin
    reach_end = '0;
    for (int i = 0; i < ISLANDS; i++) begin
      if (s3_exp_end_hit[i]) begin
        reach_end = reach_end | s3_state.island[i].end_off;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < ISLANDS; k++) begin
      shift[k] = s3_rel_end & {(OFF_BITS+1){s3_shift_plain[k]}};
      for (int i = 0; i < ISLANDS; i++) begin
        shift[k] = shift[k] | (s3_state.island[i].end_off & {(OFF_BITS+1){s3_shift_end_hit[k][i]}});
      end
    end
  end

  assign decided_base  = (s3_exp_in_order & s3_opens) ? s3_seq : s3_state.exp;
  assign decided_shift = ~s3_exp_in_order ? '0 : ((s3_exp_end_hit != '0) ? reach_end : s3_rel_end);
  assign decided_exp   = prefix_add(decided_base, SEQ_BITS'(decided_shift), 1'b0);
  assign reach_start   = prefix_add(s3_state.exp, SEQ_BITS'(end_first), 1'b0);

  // The reclaim's sums have adders of their own, so that its flops choose
  // between two sums rather than steer the operands of one.
  logic [ISLANDS-1:0]  reclaim_adding;
  logic [SEQ_BITS-1:0] reclaim_seq [ISLANDS];

  always_comb begin
    for (int i = 0; i < ISLANDS; i++) begin
      island_seq[i]  = prefix_add(s3_state.exp, SEQ_BITS'(s3_state.island[i].off), 1'b0);
      reclaim_seq[i] = prefix_add(reclaim_exp, SEQ_BITS'(isl_drop_seq[i*SEQ_BITS +: OFF_BITS]), 1'b0);
    end
  end

  // lengths of an island that the segment joins
  logic [ILEN_BITS-1:0] start_len;
  logic [ILEN_BITS-1:0] end_len;
  logic [ILEN_BITS-1:0] merged_len;

  assign start_len  = ILEN_BITS'(prefix_add(SEQ_BITS'(s3_rel_end), SEQ_BITS'(~start_off), 1'b1));
  assign end_len    = ILEN_BITS'(prefix_add(SEQ_BITS'(end_stop), SEQ_BITS'(~s3_rel_start), 1'b1));
  assign merged_len = ILEN_BITS'(prefix_add(SEQ_BITS'(end_stop), SEQ_BITS'(~start_off), 1'b1));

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
        next_state.island[i].off     = OFF_BITS'(prefix_add(SEQ_BITS'(s3_state.island[i].off),
                                                            SEQ_BITS'(~shift[i][OFF_BITS-1:0]), 1'b1));
        next_state.island[i].end_off = (OFF_BITS+1)'(prefix_add(SEQ_BITS'(s3_state.island[i].end_off),
                                                                SEQ_BITS'(~shift[i]), 1'b1));
      end
      if (island_store_at[i]) begin
        if (s3_start_hit[i]) begin
          next_state.island[i].len        = joins_end ? merged_len : start_len;
          next_state.island[i].end_off    = joins_end ? end_stop : s3_rel_end;
          next_state.island[i].tail       = joins_end ? end_tail : last_page;
          next_state.island[i].tail_bytes = joins_end ? end_tail_bytes : tail_bytes;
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

  // write-back register and the write-back before it
  always_ff @(posedge clk) begin
    if (rst) begin
      record[0].valid <= 1'b0;
      record[1].valid <= 1'b0;
      written_copy    <= '0;
      write_pending   <= 1'b0;
    end else begin
      write_pending <= advance & s3_header & changed;
      if (advance) begin
        record[0].valid <= s3_header;
        record[1].valid <= record[0].valid;
        written_copy    <= {SETS{s3_header}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_copy[A_RECORD]) begin
      record[0].ctx <= s3_ctx;
      record[1].ctx <= record[0].ctx;
    end
    for (int b = 0; b < STATE_BITS; b++) begin
      if (advance_copy[A_RECORD + b * 4 / STATE_BITS]) begin
        record[0].state[b] <= next_state[b];
      end else if (reclaim_record[0] & reclaim_mask[b]) begin
        record[0].state[b] <= 1'b0;
      end
      if (advance_copy[A_RECORD + 4 + b * 4 / STATE_BITS]) begin
        record[1].state[b] <= record[0].state[b];
      end else if (reclaim_record[1] & reclaim_mask[b]) begin
        record[1].state[b] <= 1'b0;
      end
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
    if (commit_copy[A_JOBS] & in_order) begin
      job0_ctx  <= s3_ctx;
      job0_tag  <= next_state.tag;
      job0_seq  <= s3_opens ? s3_seq : s3_state.exp;
      job0_len  <= ILEN_BITS'(kept);
      job0_head <= first_page;
      job1_ctx  <= s3_ctx;
      job1_tag  <= s3_state.tag;
      job1_seq  <= reach_start;
      job1_len  <= end_len_held;
      job1_head <= end_head;
    end
  end

  assign job_push0   = job_valid0 & job_room;
  assign job_push1   = job_valid1 & job_room;
  assign job0_island = 1'b0;
  assign job1_island = 1'b1;

  // Push the discard chains in the cycle after decide. The room flag keeps eight entries free, four
  // for the chains pushed while this decide is made and four for its own, so the push never waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_valid <= '0;
    end else if (commit) begin
      discard_valid <= discard;
    end else if (reclaim_write) begin
      discard_valid <= reclaim_valid;
    end else begin
      discard_valid <= '0;
    end
  end

  // Load the chains of every segment that may discard, so that the pressure result steers only the valid
  // bits. A segment that may discard waits in decide until the chains before it have left.
  // The reclaim loads them too, chosen by its own flop so that the late commit only enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ISLANDS; i++) begin
      if ((commit_copy[A_CHAINS] & s3_may_discard) | island_load[i]) begin
        discard_head[i*PAGE_BITS +: PAGE_BITS] <= island_load[i] ? read_word[i][45:37] : s3_state.island[i].head;
        discard_len[i*ILEN_BITS +: ILEN_BITS]  <= island_load[i] ? read_word[i][36:20] : s3_state.island[i].len;
      end
    end
  end

  assign discard_push = discard_valid;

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
      isl_drop_valid <= commit ? island_report : (reclaim_write ? reclaim_valid : '0);
      release_slot   <= commit;
      ev_segment     <= commit;
      ev_duplicate   <= commit & duplicate;
      ev_island      <= commit & island_store & new_island;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_copy[A_DROPS]) begin
      exp_ctx         <= s3_ctx;
      exp_ctx_data    <= s3_ctx;
      exp_tag         <= next_state.tag;
      exp_seq         <= next_state.exp;
      seg_drop_reason <= s3_drop_invalid ? DROP_INVALID : DROP_SEGMENT;
      seg_drop_seq    <= s3_seq;
      seg_drop_len    <= ILEN_BITS'(s3_len);
    end
  end

  // The reclaim's reports share the island drop registers. Its own flops, one for each island, choose
  // the data, so that the late commit only enables, and its sequence numbers are summed a cycle after
  // their offsets were loaded.
  always_ff @(posedge clk) begin
    if (commit_copy[A_DROPS] | reclaim_load) begin
      drop_ctx        <= reclaim_load ? reclaim_ctx : s3_ctx;
      drop_tag        <= reclaim_load ? read_word[ISLANDS][35:32] : (s3_state.opened ? s3_state.tag : '0);
      isl_drop_reason <= (s3_open_discard & ~reclaim_load) ? DROP_OPEN : DROP_ISLAND;
    end
    for (int i = 0; i < ISLANDS; i++) begin
      if (commit_copy[A_DROPS] | island_load[i]) begin
        isl_drop_len[i*ILEN_BITS +: ILEN_BITS] <= island_load[i] ? read_word[i][36:20] : s3_state.island[i].len;
      end
      if (commit_copy[A_DROPS] | island_load[i] | reclaim_adding[i]) begin
        isl_drop_seq[i*SEQ_BITS +: SEQ_BITS] <= island_load[i]    ? SEQ_BITS'(read_word[i][19:0]) :
                                                reclaim_adding[i] ? reclaim_seq[i] :
                                                                    island_seq[i];
      end
    end
  end

  // Page reclaim. An in-order segment that waits for pages while nothing can return any would wait
  // forever, so after eight such cycles the islands of the lowest context that has some are discarded,
  // one context at a time, until the segment fits. Islands that the waiting segment reaches or covers
  // go last, once no other island is left: the covered ones first, then the reached one.
  localparam int CTX_GROUPS = CONTEXTS / 16;

  logic                  reclaim_start;
  logic                  reclaim_scan;
  logic                  reclaim_pick;
  logic                  reclaim_return;
  logic                  reclaim_found;
  logic                  reclaim_done;
  logic [2:0]            stuck_cycles;
  logic                  waiting;
  logic                  quiet;
  logic [CONTEXTS-1:0]   has_islands;
  logic [CONTEXTS-1:0]   candidates;
  logic [ISLANDS-1:0]    s3_spare;
  logic [ISLANDS-1:0]    own_take;
  logic                  own_last;
  logic [CTX_GROUPS-1:0] group_any;
  logic [3:0]            group_low [CTX_GROUPS];
  logic [ISLANDS-1:0]    table_valid;
  logic [ISLANDS-1:0]    take_valid;

  // find the wait
  assign waiting = s3_header & in_order & ~(in_room & offer0_valid);
  assign quiet   = drain_idle & walker_idle & (discard_valid == '0) & ~job_valid0 & ~job_valid1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stuck_cycles <= '0;
    end else if (waiting & quiet & ~reclaim_busy) begin
      stuck_cycles <= stuck_cycles + {2'd0, stuck_cycles != 3'd7};
    end else begin
      stuck_cycles <= '0;
    end
  end

  // keep a flag of the contexts that hold islands
  logic record_has_islands;

  assign record_has_islands = record[0].state.island[0].valid | record[0].state.island[1].valid |
                              record[0].state.island[2].valid | record[0].state.island[3].valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      has_islands <= '0;
    end else if (reclaim_write) begin
      has_islands[reclaim_ctx] <= reclaim_keep != '0;
    end else if (write_pending) begin
      has_islands[record[0].ctx] <= record_has_islands;
    end
  end

  // The waiting segment's own context competes only with the islands that it neither reaches nor
  // covers. The others are taken when no context competes.
  always_comb begin
    for (int i = 0; i < ISLANDS; i++) begin
      s3_spare[i] = s3_state.island[i].valid & ~s3_end_hit[i] & ~s3_covered[i];
    end
    candidates = has_islands;
    candidates[s3_ctx] = s3_spare != '0;
  end

  assign own_last = s3_header & ((s3_covered | s3_end_hit) != '0);
  assign own_take = (s3_spare != '0)   ? s3_spare   :
                    (s3_covered != '0) ? s3_covered :
                                         s3_end_hit;

  // pick the lowest candidate over two cycles, sixteen contexts a group first
  logic [3:0]          low_next [CTX_GROUPS];
  logic [CTX_BITS-1:0] pick_next;

  always_comb begin
    for (int g = 0; g < CTX_GROUPS; g++) begin
      low_next[g] = '0;
      for (int c = 15; c >= 0; c--) begin
        if (candidates[g*16 + c]) begin
          low_next[g] = 4'(c);
        end
      end
    end
    pick_next = s3_ctx;
    for (int g = CTX_GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_next = {(CTX_BITS-4)'(g), group_low[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reclaim_scan) begin
      for (int g = 0; g < CTX_GROUPS; g++) begin
        group_any[g] <= candidates[g*16 +: 16] != '0;
        group_low[g] <= low_next[g];
      end
    end
    if (reclaim_pick) begin
      reclaim_ctx <= pick_next;
    end
  end

  // Step through the reclaim, one flop a step. The ingress takes no first beat from the scan on, so
  // by the read the drop credit only grows. The decide stage waits until the walker has returned
  // every page, so that the waiting segment and those behind it see the whole pool.
  assign reclaim_start = waiting & quiet & ~reclaim_busy & (stuck_cycles == 3'd7);
  assign reclaim_found = (group_any != '0) | own_last;
  assign reclaim_done  = (discard_valid == '0) & walker_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      reclaim_busy    <= 1'b0;
      reclaim_scan    <= 1'b0;
      reclaim_pick    <= 1'b0;
      reclaim_read    <= 1'b0;
      reclaim_load    <= 1'b0;
      island_load     <= '0;
      reclaim_write   <= 1'b0;
      context_reclaim <= 1'b0;
      reclaim_return  <= 1'b0;
      reclaim_adding  <= '0;
    end else begin
      reclaim_busy    <= reclaim_start |
                         (reclaim_busy & ~(reclaim_pick & ~reclaim_found) & ~(reclaim_return & reclaim_done));
      reclaim_scan    <= reclaim_start;
      reclaim_pick    <= reclaim_scan;
      reclaim_read    <= (reclaim_pick & reclaim_found) | (reclaim_read & ~drop_room);
      reclaim_load    <= reclaim_read & drop_room;
      island_load     <= {ISLANDS{reclaim_read & drop_room}};
      reclaim_write   <= reclaim_load;
      context_reclaim <= reclaim_load;
      reclaim_return  <= reclaim_write | (reclaim_return & ~reclaim_done);
      reclaim_adding  <= {ISLANDS{reclaim_load}};
    end
  end

  // islands of the context read, less those that the waiting segment keeps
  assign table_valid = read_word[ISLANDS][39:36];
  assign take_valid  = (s3_header & (s3_ctx == reclaim_ctx)) ? (table_valid & own_take) : table_valid;

  always_ff @(posedge clk) begin
    if (reclaim_load) begin
      reclaim_exp   <= read_word[ISLANDS][31:0];
      reclaim_valid <= take_valid;
      reclaim_keep  <= table_valid & ~take_valid;
    end
  end

  // Clear the islands in every copy of the context's state. In the decide stage the end of each one
  // also moves back to its start, so that a reached island that goes stops exp at its first byte.
  always_comb begin
    reclaim_mask    = '0;
    reclaim_s3_mask = '0;
    reclaim_s3_fill = s3_state;
    for (int i = 0; i < ISLANDS; i++) begin
      reclaim_mask.island[i].valid       = reclaim_valid[i];
      reclaim_s3_mask.island[i].valid    = reclaim_valid[i];
      reclaim_s3_mask.island[i].end_off  = {(OFF_BITS+1){reclaim_valid[i]}};
      reclaim_s3_fill.island[i].valid    = 1'b0;
      reclaim_s3_fill.island[i].end_off  = {1'b0, s3_state.island[i].off};
    end
  end

  assign reclaim_s1        = reclaim_write & s1_header & (s1_ctx == reclaim_ctx);
  assign reclaim_s2        = reclaim_write & s2_header & (s2_ctx == reclaim_ctx);
  assign reclaim_s3        = reclaim_write & s3_header & (s3_ctx == reclaim_ctx);
  assign reclaim_record[0] = reclaim_write & (record[0].ctx == reclaim_ctx);
  assign reclaim_record[1] = reclaim_write & (record[1].ctx == reclaim_ctx);

  // Checks start at the first reset, because the bench also runs from a random state.
  /* verilator lint_off PROCASSINIT */
  logic checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // the clear runs only while the tracker is in reset with its own writes idle
  assert property (@(posedge clk)
    !checked || !clear_q || (rst && !write_pending && !context_reclaim));

  // roles are unique because islands never overlap or touch
  assert property (@(posedge clk) disable iff (rst | ~checked)
    ~s3_header | ((s3_start_hit & (s3_start_hit - 4'd1)) == '0));
  assert property (@(posedge clk) disable iff (rst | ~checked)
    ~s3_header | ((s3_end_hit & (s3_end_hit - 4'd1)) == '0));
  // Check the decide register, not the compare stage behind it, whose table word is stale when no
  // header is there.
  assert property (@(posedge clk) disable iff (rst | ~checked)
    ~s3_header | ((s3_highest & (s3_highest - 4'd1)) == '0));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(take1 & ~take0));
  // the reclaim writes the table only while no decision is written back
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(write_pending & context_reclaim));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(commit & reclaim_busy));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(commit & store & ~offer0_valid));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(commit & island_store & multi_page & ~offer1_valid));
  // A segment that the page rule lets in waits for its offers a cycle at a time: never more than
  // OFFER_WAIT_MAX cycles in a row.
  localparam int OFFER_WAIT_MAX = 3;
  logic [2:0] offer_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_wait <= '0;
    end else if (s3_header & (in_order ? in_room & ~reclaim_busy & ~offer0_valid
                                       : out_of_order & floor_room & ~(offer0_valid & (~multi_page | offer1_valid)))) begin
      offer_wait <= (offer_wait == 3'd7) ? offer_wait : offer_wait + 3'd1;
    end else begin
      offer_wait <= '0;
    end
  end

  offers_come: assert property (@(posedge clk) disable iff (rst | ~checked) offer_wait <= 3'(OFFER_WAIT_MAX));
  // discards only with room, and never of an island that is already gone
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(commit & (discard != '0) & ~discard_room));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(reclaim_write & ~discard_room));
  assert property (@(posedge clk) disable iff (rst | ~checked)
    ~commit | ((discard & ~{s3_state.island[3].valid, s3_state.island[2].valid,
                            s3_state.island[1].valid, s3_state.island[0].valid}) == '0));

endmodule
