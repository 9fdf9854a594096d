// Page allocator and discard walker
module rbm_allocator
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                clk,
  input  logic                                rst,

  output logic                                offer0_valid,
  output logic [PAGE_BITS-1:0]                offer0_page,
  output logic                                offer1_valid,
  output logic [PAGE_BITS-1:0]                offer1_page,
  output logic [COUNT_BITS-1:0]               avail,
  output logic [9:0]                          free_pages,
  input  logic                                take0,
  input  logic                                take1,
  input  logic [NPAGE_BITS-1:0]               rsv_add,

  input  logic [3:0]                          discard_push,
  input  logic [4*PAGE_BITS-1:0]              discard_head,
  input  logic [4*ILEN_BITS-1:0]              discard_len,
  output logic                                discard_room,
  output logic                                walker_idle,

  input  logic                                drain_free_valid,
  input  logic [PAGE_BITS-1:0]                drain_free_page,
  input  logic [NUM_BANKS-1:0]                drain_busy,

  input  logic [NUM_BANKS-1:0]                lw_done,
  input  logic [NUM_BANKS*PAGE_BITS-1:0]      lw_done_page,
  output logic [NUM_BANKS*PAGES_PER_BANK-1:0] link_written,

  output logic                                flr_valid,
  output logic [PAGE_BITS-1:0]                flr_page,
  input  logic [NUM_BANKS-1:0]                flr_grant,
  input  logic [NUM_BANKS-1:0]                flr_rvalid,
  input  logic [NUM_BANKS*LINK_BITS-1:0]      lr_rdata
);

  localparam int PAGES      = NUM_BANKS * PAGES_PER_BANK;
  localparam int BANK_BITS  = PAGE_BITS - INDEX_BITS;
  localparam int BFREE_BITS = INDEX_BITS + 1;
  localparam int RANK_BITS  = $clog2(NUM_BANKS);
  localparam int DQ_DEPTH   = 16;
  localparam int DQ_BITS    = 4;

  // lowest set bit of an eight-bit vector
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] position;
    position = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  // The lowest two set bits of a 64-bit map as {found, index} each, from
  // groups of eight, so no step is wider than eight bits.
  function automatic logic [2*INDEX_BITS+1:0] lowest_two(input logic [PAGES_PER_BANK-1:0] map);
    logic [7:0] group_any;
    logic [7:0] group_two;
    logic [7:0] later_groups;
    logic [7:0] group_bits;
    logic [7:0] rest_bits;
    logic [2:0] first_group;
    logic [2:0] next_group;
    logic [INDEX_BITS:0] first;
    logic [INDEX_BITS:0] second;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |map[g*8 +: 8];
      group_two[g] = |(map[g*8 +: 8] & (map[g*8 +: 8] - 8'd1));
    end
    later_groups = group_any & (group_any - 8'd1);
    first_group  = lowest_of_eight(group_any);
    next_group   = lowest_of_eight(later_groups);
    group_bits   = map[first_group*8 +: 8];
    rest_bits    = map[next_group*8 +: 8];
    first = {|group_any, first_group, lowest_of_eight(group_bits)};
    if (group_two[first_group]) begin
      second = {1'b1, first_group, lowest_of_eight(group_bits & (group_bits - 8'd1))};
    end else begin
      second = {|later_groups, next_group, lowest_of_eight(rest_bits)};
    end
    return {second, first};
  endfunction

  // free maps
  logic [PAGES_PER_BANK-1:0] free_map  [NUM_BANKS];
  logic [BFREE_BITS-1:0]     bank_free [NUM_BANKS];

  // discard walker page return
  logic                 walk_free;
  logic [PAGE_BITS-1:0] walk_free_page;

  // decode takes and frees per bank
  logic [BANK_BITS-1:0]  take0_bank;
  logic [BANK_BITS-1:0]  take1_bank;
  logic [INDEX_BITS-1:0] take0_index;
  logic [INDEX_BITS-1:0] take1_index;

  assign take0_bank  = offer0_page[PAGE_BITS-1:INDEX_BITS];
  assign take1_bank  = offer1_page[PAGE_BITS-1:INDEX_BITS];
  assign take0_index = offer0_page[INDEX_BITS-1:0];
  assign take1_index = offer1_page[INDEX_BITS-1:0];

  logic [PAGES_PER_BANK-1:0] take_bits  [NUM_BANKS];
  logic [PAGES_PER_BANK-1:0] free_bits  [NUM_BANKS];
  logic [1:0]                take_count [NUM_BANKS];
  logic [1:0]                free_count [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic take0_here;
      logic take1_here;
      logic drain_here;
      logic walk_here;
      take0_here = take0 && take0_bank == BANK_BITS'(b);
      take1_here = take1 && take1_bank == BANK_BITS'(b);
      drain_here = drain_free_valid && drain_free_page[PAGE_BITS-1:INDEX_BITS] == BANK_BITS'(b);
      walk_here  = walk_free && walk_free_page[PAGE_BITS-1:INDEX_BITS] == BANK_BITS'(b);
      take_bits[b] = '0;
      free_bits[b] = '0;
      if (take0_here) begin
        take_bits[b][take0_index] = 1'b1;
      end
      if (take1_here) begin
        take_bits[b][take1_index] = 1'b1;
      end
      if (drain_here) begin
        free_bits[b][drain_free_page[INDEX_BITS-1:0]] = 1'b1;
      end
      if (walk_here) begin
        free_bits[b][walk_free_page[INDEX_BITS-1:0]] = 1'b1;
      end
      take_count[b] = {1'b0, take0_here} + {1'b0, take1_here};
      free_count[b] = {1'b0, drain_here} + {1'b0, walk_here};
    end
  end

  // update maps and bank counts
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        free_map[b]  <= '1;
        bank_free[b] <= BFREE_BITS'(PAGES_PER_BANK);
      end else begin
        free_map[b]  <= (free_map[b] & ~take_bits[b]) | free_bits[b];
        bank_free[b] <= bank_free[b] - BFREE_BITS'(take_count[b]) + BFREE_BITS'(free_count[b]);
      end
    end
  end

  // lowest two free pages of each bank
  logic [INDEX_BITS:0] first_free  [NUM_BANKS];
  logic [INDEX_BITS:0] second_free [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      {second_free[b], first_free[b]} = lowest_two(free_map[b]);
    end
  end

  // Rank the banks on {has a page, not busy, free pages}, ties to the lower
  // bank, and keep the best three. The page and free-page comparisons are
  // registered a cycle ahead and only the busy hint is taken in the cycle,
  // to keep the ranking short. Busy banks stay eligible, so no free page is
  // ever stranded. The takes, which come late in the cycle, only pick each
  // bank's page.
  logic [NUM_BANKS-1:0] count_beats [NUM_BANKS];
  logic [NUM_BANKS-1:0] has_page;
  logic [RANK_BITS-1:0] steer_wins  [NUM_BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        has_page[b] <= 1'b1;
      end else begin
        has_page[b] <= first_free[b][INDEX_BITS];
      end
      for (int other = 0; other < NUM_BANKS; other++) begin
        if (rst) begin
          count_beats[b][other] <= b < other;
        end else begin
          count_beats[b][other] <= bank_free[b] > bank_free[other]
                                   || (bank_free[b] == bank_free[other] && b < other);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      steer_wins[b] = '0;
      for (int other = 0; other < NUM_BANKS; other++) begin
        if (other != b) begin
          if ((has_page[b] && !has_page[other])
              || (has_page[b] == has_page[other]
                  && ((!drain_busy[b] && drain_busy[other])
                      || (drain_busy[b] == drain_busy[other] && count_beats[b][other])))) begin
            steer_wins[b] = steer_wins[b] + 1'b1;
          end
        end
      end
    end
  end

  // page of each bank once this cycle's takes are removed
  logic                  cand_ok    [NUM_BANKS];
  logic [INDEX_BITS-1:0] cand_index [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic offered0;
      logic offered1;
      logic use_second;
      offered0 = take0_bank == BANK_BITS'(b) && take0_index == first_free[b][INDEX_BITS-1:0];
      offered1 = take1_bank == BANK_BITS'(b) && take1_index == first_free[b][INDEX_BITS-1:0];
      use_second = (take0 && offered0) || (take1 && offered1);
      if (use_second) begin
        cand_ok[b]    = second_free[b][INDEX_BITS];
        cand_index[b] = second_free[b][INDEX_BITS-1:0];
      end else begin
        cand_ok[b]    = first_free[b][INDEX_BITS];
        cand_index[b] = first_free[b][INDEX_BITS-1:0];
      end
    end
  end

  // best three banks, then the first two that still have a page
  localparam int PICKS = (NUM_BANKS < 3) ? NUM_BANKS : 3;

  logic                  pick_ok    [PICKS];
  logic [BANK_BITS-1:0]  pick_bank  [PICKS];
  logic [INDEX_BITS-1:0] pick_index [PICKS];

  always_comb begin
    for (int r = 0; r < PICKS; r++) begin
      pick_ok[r]    = 1'b0;
      pick_bank[r]  = '0;
      pick_index[r] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (steer_wins[b] == RANK_BITS'(NUM_BANKS - 1 - r)) begin
          pick_ok[r]    = cand_ok[b];
          pick_bank[r]  = BANK_BITS'(b);
          pick_index[r] = cand_index[b];
        end
      end
    end
  end

  logic                 next_offer0_valid;
  logic                 next_offer1_valid;
  logic [PAGE_BITS-1:0] next_offer0_page;
  logic [PAGE_BITS-1:0] next_offer1_page;

  // The ranking is a cycle old, so up to four banks may have run out since.
  // When none of the three has a page left, the lowest bank that has one is
  // offered instead, so an offer is made whenever a page is free.
  logic                  spare_ok;
  logic [BANK_BITS-1:0]  spare_bank;
  logic [INDEX_BITS-1:0] spare_index;

  always_comb begin
    spare_ok    = 1'b0;
    spare_bank  = '0;
    spare_index = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (cand_ok[b]) begin
        spare_ok    = 1'b1;
        spare_bank  = BANK_BITS'(b);
        spare_index = cand_index[b];
      end
    end
  end

  always_comb begin
    next_offer0_valid = 1'b0;
    next_offer1_valid = 1'b0;
    next_offer0_page  = '0;
    next_offer1_page  = '0;
    for (int r = PICKS - 1; r >= 0; r--) begin
      if (pick_ok[r]) begin
        next_offer1_valid = next_offer0_valid;
        next_offer1_page  = next_offer0_page;
        next_offer0_valid = 1'b1;
        next_offer0_page  = {pick_bank[r], pick_index[r]};
      end
    end
    if (!next_offer0_valid) begin
      next_offer0_valid = spare_ok;
      next_offer0_page  = {spare_bank, spare_index};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer0_valid <= 1'b0;
      offer1_valid <= 1'b0;
    end else begin
      offer0_valid <= next_offer0_valid;
      offer1_valid <= next_offer1_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer0_page <= next_offer0_page;
    offer1_page <= next_offer1_page;
  end

  // free and reserved counters
  logic [COUNT_BITS-1:0] free_total;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] next_free_total;
  logic [COUNT_BITS-1:0] next_reserved;
  logic [1:0]            takes;
  logic [1:0]            frees;

  assign takes = {1'b0, take0} + {1'b0, take1};
  assign frees = {1'b0, drain_free_valid} + {1'b0, walk_free};
  assign next_free_total = free_total - COUNT_BITS'(takes) + COUNT_BITS'(frees);
  assign next_reserved   = reserved + COUNT_BITS'(rsv_add) - COUNT_BITS'(takes);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_total <= COUNT_BITS'(PAGES);
      reserved   <= '0;
      avail      <= COUNT_BITS'(PAGES);
      free_pages <= 10'(PAGES);
    end else begin
      free_total <= next_free_total;
      reserved   <= next_reserved;
      avail      <= next_free_total - next_reserved;
      free_pages <= 10'(next_free_total - next_reserved);
    end
  end

  // link-written bits, a take clears and a bank's write sets
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < PAGES_PER_BANK; i++) begin
        if (rst || take_bits[b][i]) begin
          link_written[b*PAGES_PER_BANK + i] <= 1'b0;
        end else if (lw_done[b] && lw_done_page[b*PAGE_BITS +: INDEX_BITS] == INDEX_BITS'(i)) begin
          link_written[b*PAGES_PER_BANK + i] <= 1'b1;
        end
      end
    end
  end

  // discard queue
  logic [PAGE_BITS-1:0] dq_head [DQ_DEPTH];
  logic [ILEN_BITS-1:0] dq_len  [DQ_DEPTH];
  logic [DQ_BITS:0]     dq_wr;
  logic [DQ_BITS:0]     dq_rd;
  logic [DQ_BITS:0]     dq_count;
  logic [DQ_BITS:0]     dq_next_count;
  logic [2:0]           dq_pushes;
  logic                 dq_pop;
  logic [DQ_BITS-1:0]   dq_slot [4];

  always_comb begin
    logic [2:0] offset;
    offset = '0;
    for (int i = 0; i < 4; i++) begin
      dq_slot[i] = dq_wr[DQ_BITS-1:0] + DQ_BITS'(offset);
      offset = offset + {2'b0, discard_push[i]};
    end
    dq_pushes = offset;
  end

  assign dq_count      = dq_wr - dq_rd;
  assign dq_next_count = dq_count + (DQ_BITS+1)'(dq_pushes) - (DQ_BITS+1)'(dq_pop);

  // Four consecutive slots fall in four different quarters, so each quarter
  // takes one chain a cycle through its own input mux.
  logic [PAGE_BITS-1:0] quarter_head [4];
  logic [ILEN_BITS-1:0] quarter_len  [4];
  logic [DQ_DEPTH-1:0]  dq_load;

  always_comb begin
    dq_load = '0;
    for (int q = 0; q < 4; q++) begin
      quarter_head[q] = '0;
      quarter_len[q]  = '0;
      for (int i = 0; i < 4; i++) begin
        if (discard_push[i] && dq_slot[i][1:0] == 2'(q)) begin
          quarter_head[q] = discard_head[i*PAGE_BITS +: PAGE_BITS];
          quarter_len[q]  = discard_len[i*ILEN_BITS +: ILEN_BITS];
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (discard_push[i]) begin
        dq_load[dq_slot[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DQ_DEPTH; e++) begin
      if (dq_load[e]) begin
        dq_head[e] <= quarter_head[e % 4];
        dq_len[e]  <= quarter_len[e % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_wr        <= '0;
      dq_rd        <= '0;
      discard_room <= 1'b1;
    end else begin
      dq_wr        <= dq_wr + (DQ_BITS+1)'(dq_pushes);
      dq_rd        <= dq_rd + (DQ_BITS+1)'(dq_pop);
      discard_room <= dq_next_count <= (DQ_BITS+1)'(DQ_DEPTH - 4);
    end
  end

  // discard walker
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_WAIT,
    WALK_REQUEST,
    WALK_RETURN
  } walk_state_t;

  walk_state_t          walk_state;
  logic [PAGE_BITS-1:0] walk_page;
  logic [ILEN_BITS-1:0] walk_bytes;
  logic [LINK_BITS-1:0] walk_link;
  logic [8:0]           walk_link_bytes;
  logic                 walk_returned;
  logic                 walk_done;

  always_comb begin
    walk_link = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (flr_rvalid[b]) begin
        walk_link = walk_link | lr_rdata[b*LINK_BITS +: LINK_BITS];
      end
    end
  end

  assign walk_returned   = walk_state == WALK_RETURN && |flr_rvalid;
  assign walk_link_bytes = {1'b0, walk_link[17:10]} + 9'd1;
  assign walk_done       = walk_bytes <= ILEN_BITS'(walk_link_bytes);

  // A page goes back only once its next pointer is known or the chain ends,
  // so a relink still on its way is never lost.
  assign walk_free      = walk_returned && (walk_done || walk_link[9]);
  assign walk_free_page = walk_page;
  assign dq_pop         = walk_state == WALK_IDLE && dq_count != '0;

  walk_state_t walk_next;

  always_comb begin
    walk_next = walk_state;
    case (walk_state)
      WALK_IDLE: begin
        if (dq_pop) begin
          walk_next = WALK_WAIT;
        end
      end
      WALK_WAIT: begin
        if (link_written[walk_page]) begin
          walk_next = WALK_REQUEST;
        end
      end
      WALK_REQUEST: begin
        if (|flr_grant) begin
          walk_next = WALK_RETURN;
        end
      end
      WALK_RETURN: begin
        if (walk_returned) begin
          walk_next = walk_done ? WALK_IDLE : WALK_WAIT;
        end
      end
      default: begin
        walk_next = WALK_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_IDLE;
    end else begin
      walk_state <= walk_next;
    end
  end

  always_ff @(posedge clk) begin
    if (dq_pop) begin
      walk_page  <= dq_head[dq_rd[DQ_BITS-1:0]];
      walk_bytes <= dq_len[dq_rd[DQ_BITS-1:0]];
    end else if (walk_free && !walk_done) begin
      walk_page  <= walk_link[PAGE_BITS-1:0];
      walk_bytes <= walk_bytes - ILEN_BITS'(walk_link_bytes);
    end
  end

  assign flr_valid = walk_state == WALK_REQUEST;
  assign flr_page  = walk_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_idle <= 1'b1;
    end else begin
      walker_idle <= dq_next_count == '0 && walk_next == WALK_IDLE;
    end
  end

  // checks
  logic take0_was_free;
  logic take1_was_free;
  logic drain_was_free;
  logic walk_was_free;
  logic drain_page_linked;

  always_comb begin
    take0_was_free = free_map[take0_bank][take0_index];
    take1_was_free = free_map[take1_bank][take1_index];
    drain_was_free = free_map[drain_free_page[PAGE_BITS-1:INDEX_BITS]][drain_free_page[INDEX_BITS-1:0]];
    walk_was_free  = free_map[walk_free_page[PAGE_BITS-1:INDEX_BITS]][walk_free_page[INDEX_BITS-1:0]];
    drain_page_linked = link_written[drain_free_page];
  end

  take1_with_take0: assert property (@(posedge clk) disable iff (rst)
    !take1 || take0);

  take_offered: assert property (@(posedge clk) disable iff (rst)
    (!take0 || offer0_valid) && (!take1 || offer1_valid));

  take_is_free: assert property (@(posedge clk) disable iff (rst)
    (!take0 || take0_was_free) && (!take1 || take1_was_free));

  drain_free_once: assert property (@(posedge clk) disable iff (rst)
    !drain_free_valid || !drain_was_free);

  drain_free_linked: assert property (@(posedge clk) disable iff (rst)
    !drain_free_valid || drain_page_linked);

  walk_free_once: assert property (@(posedge clk) disable iff (rst)
    !walk_free || !walk_was_free);

  frees_differ: assert property (@(posedge clk) disable iff (rst)
    !(drain_free_valid && walk_free && drain_free_page == walk_free_page));

  free_in_range: assert property (@(posedge clk) disable iff (rst)
    free_total <= COUNT_BITS'(PAGES) && reserved <= free_total);

  takes_reserved: assert property (@(posedge clk) disable iff (rst)
    {1'b0, reserved} + (COUNT_BITS+1)'(rsv_add) >= (COUNT_BITS+1)'(takes));

  discard_queue_room: assert property (@(posedge clk) disable iff (rst)
    dq_count + (DQ_BITS+1)'(dq_pushes) <= (DQ_BITS+1)'(DQ_DEPTH));

endmodule
