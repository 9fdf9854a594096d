// Status stream
module rbm_status
  import rbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  output logic                    sts_valid,
  input  logic                    sts_ready,
  output logic [STS_BITS-1:0]     sts_data,

  input  logic                    accept_first,
  input  logic                    release_slot,
  output logic                    drop_room,

  input  logic                    exp_valid,
  input  logic [CTX_BITS-1:0]     exp_ctx,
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

  output logic                    ev_drop
);

  localparam int DROP_BITS    = ILEN_BITS + SEQ_BITS + TAG_BITS + CTX_BITS + 2;
  localparam int LANES        = 4;
  localparam int ROWS         = 8;
  localparam int DEPTH        = LANES * ROWS;
  localparam int SOURCES      = 5;
  localparam int ROOM_ENTRIES = 5;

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
  logic [5:0]           occupancy;
  logic [1:0]           lane_offset [LANES];
  logic                 lane_write  [LANES];
  logic [2:0]           lane_row    [LANES];
  logic [DROP_BITS-1:0] lane_word   [LANES];
  logic [4:0]           lane_pos    [LANES];

  assign occupancy = write_pos - read_pos;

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

  // expected-sequence reports, one per context
  logic [SEQ_BITS-1:0] exp_table [CONTEXTS];
  logic [TAG_BITS-1:0] tag_table [CONTEXTS];
  logic [CONTEXTS-1:0] pending;

  always_ff @(posedge clk) begin
    if (exp_valid) begin
      exp_table[exp_ctx] <= exp_seq;
      tag_table[exp_ctx] <= exp_tag;
    end
  end

  // find the lowest pending context, sixteen at a time
  localparam int GROUPS = CONTEXTS / 16;

  logic [GROUPS-1:0] group_any;
  logic [3:0]        group_low [GROUPS];
  logic [2:0]        group_pick;
  logic [6:0]        pick;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = pending[g*16 +: 16] != '0;
      group_low[g] = '0;
      for (int b = 15; b >= 0; b--) begin
        if (pending[g*16 + b]) begin
          group_low[g] = 4'(b);
        end
      end
    end
    group_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 3'(g);
      end
    end
  end

  assign pick = {group_pick, group_low[group_pick]};

  // output register: a waiting drop first, then the lowest pending context
  logic                 out_valid;
  logic                 load;
  logic                 send_drop;
  logic                 send_exp;
  logic [DROP_BITS-1:0] head_word;

  assign load      = ~out_valid | sts_ready;
  assign send_drop = load & (occupancy != '0);
  assign send_exp  = load & (occupancy == '0) & (pending != '0);
  assign head_word = queue[read_pos[1:0]][read_pos[4:2]];
  assign sts_valid = out_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= send_drop | send_exp;
    end
  end

  always_ff @(posedge clk) begin
    if (send_drop) begin
      sts_data <= {head_word[DROP_BITS-1:2], head_word[1:0], STS_DROP};
    end else if (send_exp) begin
      sts_data <= {17'd0, exp_table[pick], tag_table[pick], pick, 2'b00, STS_EXPECTED};
    end
  end

  // pointers, pending bits and reservations
  logic [2:0] reserved;
  logic [2:0] reserved_next;
  logic [5:0] occupancy_next;
  logic [5:0] event_count;

  assign reserved_next  = reserved + {2'd0, accept_first} - {2'd0, release_slot};
  assign occupancy_next = occupancy + {3'd0, source_count} - {5'd0, send_drop};
  assign drop_room      = 7'(occupancy_next) + 7'(ROOM_ENTRIES) * (7'(reserved_next) + 7'd1) <= 7'(DEPTH);
  assign ev_drop        = event_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pos   <= '0;
      read_pos    <= '0;
      pending     <= '0;
      reserved    <= '0;
      event_count <= '0;
    end else begin
      write_pos   <= write_pos + {3'd0, source_count};
      read_pos    <= read_pos + {5'd0, send_drop};
      reserved    <= reserved_next;
      event_count <= event_count + {3'd0, source_count} - {5'd0, ev_drop};
      for (int c = 0; c < CONTEXTS; c++) begin
        if (exp_valid && (exp_ctx == 7'(c))) begin
          pending[c] <= 1'b1;
        end else if (send_exp && (pick == 7'(c))) begin
          pending[c] <= 1'b0;
        end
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

  assert property (@(posedge clk) disable iff (rst | ~checked) occupancy_next <= 6'(DEPTH));
  assert property (@(posedge clk) disable iff (rst | ~checked) source_count <= 3'd4);
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(release_slot & (reserved == '0)));

endmodule
