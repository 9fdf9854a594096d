// Status stream
module rbm_status
  import rbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_rst,

  output logic                    sts_valid,
  input  logic                    sts_ready,
  output logic [STS_BITS-1:0]     sts_data,

  input  logic                    release_slot,
  output logic                    drop_room_one,
  output logic                    drop_room_two,
  output logic                    exp_full,
  output logic                    exp_room,

  input  logic                    exp_valid,
  input  logic [CTX_BITS-1:0]     exp_ctx,
  input  logic [CTX_BITS-1:0]     exp_ctx_data,
  input  logic [TAG_BITS-1:0]     exp_tag,
  input  logic [SEQ_BITS-1:0]     exp_seq,
  input  logic [CTX_BITS-1:0]     drop_ctx,
  input  logic [TAG_BITS-1:0]     drop_tag,
  input  logic                    seg_drop_valid,
  input  logic [1:0]              seg_drop_reason,
  input  logic [SEQ_BITS-1:0]     seg_drop_seq,
  input  logic [ILEN_BITS-1:0]    seg_drop_len,
  input  logic [3:0]              isl_drop_valid,
  input  logic [1:0]              isl_drop_reason,
  input  logic [4*SEQ_BITS-1:0]   isl_drop_seq,
  input  logic [4*ILEN_BITS-1:0]  isl_drop_len,

  input  logic                    accept_first,
  output logic                    ev_drop
);

  // A drop word holds the status word without its kind, which is always a drop.
  localparam int DROP_BITS    = STS_BITS - 2;
  localparam int LANES        = 4;
  localparam int ROWS         = 8;
  localparam int DEPTH        = LANES * ROWS;
  localparam int SOURCES      = 5;
  localparam int ROOM_ENTRIES = 5;
  localparam int EXP_ENTRIES  = 16;
  localparam int QUARTER      = STS_BITS / 4;

  // drop reports of the segment in the write stage
  logic [SOURCES-1:0]   source_valid;
  logic [DROP_BITS-1:0] source_word [SOURCES];
  logic [2:0]           source_rank [SOURCES];
  logic [2:0]           source_count;

  assign source_valid = {seg_drop_valid, isl_drop_valid};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      source_word[s] = {isl_drop_len[s*ILEN_BITS +: ILEN_BITS], isl_drop_seq[s*SEQ_BITS +: SEQ_BITS],
                        drop_tag, drop_ctx, isl_drop_reason};
    end
    source_word[4] = {seg_drop_len, seg_drop_seq, drop_tag, drop_ctx, seg_drop_reason};
    source_count = '0;
    for (int s = 0; s < SOURCES; s++) begin
      source_rank[s] = source_count;
      source_count   = source_count + {2'd0, source_valid[s]};
    end
  end

  // drop queue in four lanes, so several reports enter in one cycle
  logic [DROP_BITS-1:0] queue [LANES][ROWS];
  logic [5:0]           write_pos;
  logic [5:0]           read_pos;
  logic [1:0]           lane_offset [LANES];
  logic                 lane_write  [LANES];
  logic [2:0]           lane_row    [LANES];
  logic [DROP_BITS-1:0] lane_word   [LANES];
  logic [4:0]           lane_pos    [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_offset[l] = 2'(l) - write_pos[1:0];
      lane_write[l]  = {1'b0, lane_offset[l]} < source_count;
      lane_pos[l]    = write_pos[4:0] + {3'd0, lane_offset[l]};
      lane_row[l]    = lane_pos[l][4:2];
      lane_word[l]   = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (source_valid[s] && (source_rank[s] == {1'b0, lane_offset[l]})) begin
          lane_word[l] = lane_word[l] | source_word[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_write[l]) begin
        queue[l][lane_row[l]] <= lane_word[l];
      end
    end
  end

  // expected-sequence queue, one entry per context, oldest at the head
  logic [CTX_BITS-1:0]    entry_ctx   [EXP_ENTRIES];
  logic [TAG_BITS-1:0]    entry_tag   [EXP_ENTRIES];
  logic [SEQ_BITS-1:0]    entry_seq   [EXP_ENTRIES];
  logic [EXP_ENTRIES-1:0] entry_valid;
  logic [EXP_ENTRIES-1:0] head_slot;
  logic [EXP_ENTRIES-1:0] tail_slot;
  logic [4:0]             exp_count;
  logic [4:0]             exp_count_next;
  logic                   room_one;
  logic                   room_two;
  logic                   room_one_next;
  logic                   room_two_next;

  // pick the next word: a waiting drop first, then the oldest report
  logic                 skid_valid;
  logic                 drop_waiting;
  logic                 exp_waiting;
  logic                 take;
  logic                 take_drop;
  logic                 take_exp;
  logic [DROP_BITS-1:0] head_word;
  logic [CTX_BITS-1:0]  head_ctx;
  logic [TAG_BITS-1:0]  head_tag;
  logic [SEQ_BITS-1:0]  head_seq;
  logic [STS_BITS-1:0]  next_word;

  // Both queues keep registered flags of their own state. The drop flag is copied for the wide choice
  // of the next word.
  logic [3:0]           drop_next;
  logic                 exp_next;

  assign drop_waiting = drop_next[0];
  assign exp_waiting  = exp_next;
  assign take         = ~skid_valid & (drop_waiting | exp_waiting);
  assign take_drop    = take & drop_waiting;
  assign take_exp     = take & ~drop_waiting;
  assign head_word    = queue[read_pos[1:0]][read_pos[4:2]];

  always_comb begin
    head_ctx = '0;
    head_tag = '0;
    head_seq = '0;
    for (int e = 0; e < EXP_ENTRIES; e++) begin
      if (head_slot[e]) begin
        head_ctx = head_ctx | entry_ctx[e];
        head_tag = head_tag | entry_tag[e];
        head_seq = head_seq | entry_seq[e];
      end
    end
  end

  logic [STS_BITS-1:0]  drop_word;
  logic [STS_BITS-1:0]  exp_word;

  assign drop_word = {head_word, STS_DROP};
  assign exp_word  = {17'd0, head_seq, head_tag, head_ctx, 2'b00, STS_EXPECTED};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      next_word[q*QUARTER +: QUARTER] = drop_next[q] ? drop_word[q*QUARTER +: QUARTER] : exp_word[q*QUARTER +: QUARTER];
    end
  end

  // A report for a context that waits replaces that entry, unless the entry leaves in this cycle. The
  // free tail entry is written with every report, because writing it costs nothing and spares the words
  // from waiting on the search.
  logic [EXP_ENTRIES-1:0] match;
  logic [EXP_ENTRIES-1:0] hit;
  logic [EXP_ENTRIES-1:0] entry_write;
  logic                   push;

  always_comb begin
    for (int e = 0; e < EXP_ENTRIES; e++) begin
      match[e] = entry_valid[e] & (entry_ctx[e] == exp_ctx);
      hit[e]   = match[e] & ~(take_exp & head_slot[e]);
    end
  end

  assign push        = exp_valid & (hit == '0);
  assign entry_write = {EXP_ENTRIES{exp_valid}} & (match | tail_slot);

  always_ff @(posedge clk) begin
    for (int e = 0; e < EXP_ENTRIES; e++) begin
      if (entry_write[e]) begin
        entry_tag[e] <= exp_tag;
        entry_seq[e] <= exp_seq;
        entry_ctx[e] <= exp_ctx_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head_slot   <= EXP_ENTRIES'(1);
      tail_slot   <= EXP_ENTRIES'(1);
      exp_count   <= '0;
      exp_next    <= 1'b0;
      room_one    <= 1'b1;
      room_two    <= 1'b1;
    end else begin
      entry_valid <= (entry_valid & ~({EXP_ENTRIES{take_exp}} & head_slot)) | ({EXP_ENTRIES{push}} & tail_slot);
      if (take_exp) begin
        head_slot <= {head_slot[EXP_ENTRIES-2:0], head_slot[EXP_ENTRIES-1]};
      end
      if (push) begin
        tail_slot <= {tail_slot[EXP_ENTRIES-2:0], tail_slot[EXP_ENTRIES-1]};
      end
      exp_count <= exp_count_next;
      exp_next  <= exp_count_next != '0;
      room_one  <= room_one_next;
      room_two  <= room_two_next;
    end
  end

  assign exp_count_next = exp_count + {4'd0, push} - {4'd0, take_exp};

  // The decide stage needs one free entry for its own report, and a second one while the write stage
  // queues a report in the same cycle. Both flags are registered, each formed for every change of the
  // count and picked by the late push and take, and the report in the write stage picks between them.
  always_comb begin
    case ({push, take_exp})
      2'b10: begin
        room_one_next = exp_count <= 5'(EXP_ENTRIES - 2);
        room_two_next = exp_count <= 5'(EXP_ENTRIES - 3);
      end
      2'b01: begin
        room_one_next = 1'b1;
        room_two_next = exp_count <= 5'(EXP_ENTRIES - 1);
      end
      default: begin
        room_one_next = exp_count <= 5'(EXP_ENTRIES - 1);
        room_two_next = exp_count <= 5'(EXP_ENTRIES - 2);
      end
    endcase
  end

  assign exp_room = exp_valid ? room_two : room_one;

  assign exp_full = exp_count == 5'(EXP_ENTRIES);

  // Output register and skid register, so that sts_ready only steers flops. The valid flag is kept in
  // four copies, each steering a quarter of the output word, to keep the load on sts_ready low.
  logic [3:0]          out_valid;
  logic [3:0]          load;
  logic [STS_BITS-1:0] skid_word;

  assign load      = ~out_valid | {4{sts_ready}};
  assign sts_valid = out_valid[0] & ~port_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= '0;
      skid_valid <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (load[q]) begin
          out_valid[q] <= skid_valid | take;
        end
      end
      if (load[0]) begin
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // the skid register follows the next word while it is empty
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (load[q]) begin
        sts_data[q*QUARTER +: QUARTER] <= skid_valid ? skid_word[q*QUARTER +: QUARTER] : next_word[q*QUARTER +: QUARTER];
      end
    end
    if (~skid_valid) begin
      skid_word <= next_word;
    end
  end

  // Keep five free drop entries for every segment between ingress and decide. The credit counts the
  // free entries that no such segment has claimed. The ingress reads both outcomes of this cycle's first
  // beat, so no port input reaches the sums.
  logic [6:0] credit;
  logic [6:0] credit_base;
  logic [5:0] event_count;

  assign credit_base   = credit - 7'(source_count) + 7'(take_drop) + (release_slot ? 7'(ROOM_ENTRIES) : 7'd0);
  assign drop_room_one = credit_base >= 7'(ROOM_ENTRIES);
  assign drop_room_two = credit_base >= 7'(2 * ROOM_ENTRIES);
  assign ev_drop       = event_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pos   <= '0;
      read_pos    <= '0;
      drop_next   <= '0;
      credit      <= 7'(DEPTH);
      event_count <= '0;
    end else begin
      write_pos   <= write_pos + {3'd0, source_count};
      read_pos    <= read_pos + {5'd0, take_drop};
      drop_next   <= {4{(write_pos + {3'd0, source_count}) != (read_pos + {5'd0, take_drop})}};
      credit      <= credit_base - (accept_first ? 7'(ROOM_ENTRIES) : 7'd0);
      event_count <= event_count + {3'd0, source_count} - {5'd0, ev_drop};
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

  assert property (@(posedge clk) disable iff (rst | ~checked) 6'(write_pos - read_pos) <= 6'(DEPTH));
  assert property (@(posedge clk) disable iff (rst | ~checked) source_count <= 3'd4);
  assert property (@(posedge clk) disable iff (rst | ~checked) ~credit[6]);
  // the tail entry is free whenever a report arrives, and the room flags follow the count
  assert property (@(posedge clk) disable iff (rst | ~checked) room_one == (exp_count <= 5'(EXP_ENTRIES - 1)));
  assert property (@(posedge clk) disable iff (rst | ~checked) room_two == (exp_count <= 5'(EXP_ENTRIES - 2)));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(exp_valid & (exp_count == 5'(EXP_ENTRIES))));
  assert property (@(posedge clk) disable iff (rst | ~checked) (hit & (hit - 1'b1)) == '0);

endmodule
