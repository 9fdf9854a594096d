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
  output logic [NUM_BANKS-1:0]                offer0_bank,
  output logic                                offer1_valid,
  output logic [PAGE_BITS-1:0]                offer1_page,
  output logic [COUNT_BITS-1:0]               avail,
  output logic [9:0]                          free_pages,
  input  logic                                take0,
  input  logic                                take1,
  input  logic                                pair_wait,
  input  logic [NPAGE_BITS-1:0]               rsv_add,

  input  logic [3:0]                          discard_push,
  input  logic [4*PAGE_BITS-1:0]              discard_head,
  input  logic [4*ILEN_BITS-1:0]              discard_len,
  output logic                                discard_room,
  output logic                                walker_idle,

  input  logic                                drain_free_valid,
  input  logic [PAGE_BITS-1:0]                drain_free_page,
  input  logic [NUM_BANKS-1:0]                drain_busy,
  input  logic [NUM_BANKS-1:0]                drain_here,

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

  // The lowest two set bits of a 64-bit map as {found, index} each. Every
  // group of eight is searched at once, and the groups are then picked by
  // one-hot selects, so no step is wider than eight bits.
  function automatic logic [2*INDEX_BITS+1:0] lowest_two(input logic [PAGES_PER_BANK-1:0] map);
    logic [7:0]          group_any;
    logic [7:0]          group_two;
    logic [2:0]          group_first  [8];
    logic [2:0]          group_second [8];
    logic [7:0]          first_pick;
    logic [7:0]          next_pick;
    logic [7:0]          later_groups;
    logic                two_in_first;
    logic [INDEX_BITS:0] first;
    logic [INDEX_BITS:0] second;
    for (int g = 0; g < 8; g++) begin
      logic [7:0] bits;
      logic [7:0] rest;
      bits            = map[g*8 +: 8];
      rest            = bits & (bits - 8'd1);
      group_any[g]    = |bits;
      group_two[g]    = |rest;
      group_first[g]  = lowest_of_eight(bits);
      group_second[g] = lowest_of_eight(rest);
    end
    first_pick   = group_any & ~(group_any - 8'd1);
    later_groups = group_any & ~first_pick;
    next_pick    = later_groups & ~(later_groups - 8'd1);
    two_in_first = |(first_pick & group_two);
    first  = {|group_any, 6'd0};
    second = {two_in_first || |later_groups, 6'd0};
    for (int g = 0; g < 8; g++) begin
      if (first_pick[g]) begin
        first[INDEX_BITS-1:0] = first[INDEX_BITS-1:0] | {3'(g), group_first[g]};
      end
      if (first_pick[g] && two_in_first) begin
        second[INDEX_BITS-1:0] = second[INDEX_BITS-1:0] | {3'(g), group_second[g]};
      end
      if (next_pick[g] && !two_in_first) begin
        second[INDEX_BITS-1:0] = second[INDEX_BITS-1:0] | {3'(g), group_first[g]};
      end
    end
    return {second, first};
  endfunction

  // The lowest two set bits of a 64-bit map, each as a one-hot vector, found
  // group by group as in lowest_two but never encoded.
  function automatic logic [2*PAGES_PER_BANK-1:0] lowest_two_hot(input logic [PAGES_PER_BANK-1:0] map);
    logic [7:0]                group_any;
    logic [7:0]                group_two;
    logic [7:0]                first_pick;
    logic [7:0]                next_pick;
    logic [7:0]                later_groups;
    logic                      two_in_first;
    logic [PAGES_PER_BANK-1:0] first_hot;
    logic [PAGES_PER_BANK-1:0] second_hot;
    logic [7:0]                group_first [8];
    logic [7:0]                group_second [8];
    for (int g = 0; g < 8; g++) begin
      logic [7:0] bits;
      logic [7:0] rest;
      bits            = map[g*8 +: 8];
      rest            = bits & (bits - 8'd1);
      group_any[g]    = |bits;
      group_two[g]    = |rest;
      group_first[g]  = bits & ~(bits - 8'd1);
      group_second[g] = rest & ~(rest - 8'd1);
    end
    first_pick   = group_any & ~(group_any - 8'd1);
    later_groups = group_any & ~first_pick;
    next_pick    = later_groups & ~(later_groups - 8'd1);
    two_in_first = |(first_pick & group_two);
    for (int g = 0; g < 8; g++) begin
      first_hot[g*8 +: 8]  = group_first[g] & {8{first_pick[g]}};
      second_hot[g*8 +: 8] = (group_second[g] & {8{first_pick[g] & two_in_first}}) |
                             (group_first[g] & {8{next_pick[g] & ~two_in_first}});
    end
    return {second_hot, first_hot};
  endfunction

  // free maps and per-bank counts
  logic [PAGES_PER_BANK-1:0] free_map  [NUM_BANKS];
  logic [BFREE_BITS-1:0]     bank_free [NUM_BANKS];

  // pages returned by the discard walker, one cycle after its link read
  logic                 walk_release;
  logic [PAGE_BITS-1:0] walk_release_page;

  // Offers are registered with their bank, index group and index slot
  // decoded, so the map updates below start from flops.
  logic [NUM_BANKS-1:0] offer1_bank;
  logic [7:0]           offer0_group;
  logic [7:0]           offer1_group;
  logic [7:0]           offer0_slot;
  logic [7:0]           offer1_slot;

  // pages taken in the last cycle, for the maps, the lows, the counts and the steering
  logic [NUM_BANKS-1:0] took0_bank;
  logic [NUM_BANKS-1:0] took1_bank;
  logic [NUM_BANKS-1:0] took_bank;
  logic [7:0]           took0_group;
  logic [7:0]           took1_group;
  logic [7:0]           took0_slot;
  logic [7:0]           took1_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      took0_bank <= '0;
      took1_bank <= '0;
    end else begin
      took0_bank <= offer0_bank & {NUM_BANKS{take0}};
      took1_bank <= offer1_bank & {NUM_BANKS{take1}};
    end
  end

  always_ff @(posedge clk) begin
    took0_group <= offer0_group;
    took1_group <= offer1_group;
    took0_slot  <= offer0_slot;
    took1_slot  <= offer1_slot;
  end

  assign took_bank = took0_bank | took1_bank;

  // Decode the frees per bank, and the pages taken in the last cycle. The
  // late take0 and take1 only load the take registers, and the map and the
  // link-written bits drop a taken page a cycle later.
  logic [PAGES_PER_BANK-1:0] taken_bits  [NUM_BANKS];
  logic [PAGES_PER_BANK-1:0] freed_bits  [NUM_BANKS];
  logic [1:0]                freed_count [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic drain_here;
      logic walk_here;
      drain_here = drain_free_valid && drain_free_page[PAGE_BITS-1:INDEX_BITS] == BANK_BITS'(b);
      walk_here  = walk_release && walk_release_page[PAGE_BITS-1:INDEX_BITS] == BANK_BITS'(b);
      freed_bits[b] = '0;
      if (drain_here) begin
        freed_bits[b][drain_free_page[INDEX_BITS-1:0]] = 1'b1;
      end
      if (walk_here) begin
        freed_bits[b][walk_release_page[INDEX_BITS-1:0]] = 1'b1;
      end
      for (int i = 0; i < PAGES_PER_BANK; i++) begin
        logic taken0;
        logic taken1;
        taken0           = took0_bank[b] && took0_group[i / 8] && took0_slot[i % 8];
        taken1           = took1_bank[b] && took1_group[i / 8] && took1_slot[i % 8];
        taken_bits[b][i] = taken0 || taken1;
      end
      freed_count[b] = {1'b0, drain_here} + {1'b0, walk_here};
    end
  end

  // Update the maps and bank counts, and register the lowest two free pages
  // of each bank, so that the next offers start from flops. Pages freed in
  // this cycle reach the lows a cycle later, and pages taken in this cycle
  // two cycles later. A bank loses at most two pages a cycle, both offers
  // lying in it only when no other bank offers a page.
  //
  // Each low is also compared now with the pages that can rule it out in
  // the next cycle: this cycle's offers, which may be taken, the page that
  // its bank will offer next, and the page taken in the last cycle, which
  // the map still holds. A compare with a page on offer counts only if that
  // page is offered: an absent low's index field and the page of a bank
  // that offers nothing are not pages. The compares are registered with the
  // lows, so the ranking starts from flops.
  logic [INDEX_BITS:0]       low_a      [NUM_BANKS];
  logic [INDEX_BITS:0]       low_b      [NUM_BANKS];
  logic [2*INDEX_BITS+1:0]   lows       [NUM_BANKS];
  logic [NUM_BANKS-1:0]      a_offered0;
  logic [NUM_BANKS-1:0]      a_offered1;
  logic [NUM_BANKS-1:0]      a_next;
  logic [NUM_BANKS-1:0]      b_offered0;
  logic [NUM_BANKS-1:0]      b_offered1;
  logic [NUM_BANKS-1:0]      b_next;
  logic [NUM_BANKS-1:0]      a_alt;
  logic [NUM_BANKS-1:0]      b_alt;
  logic [NUM_BANKS-1:0]      a_gone;
  logic [NUM_BANKS-1:0]      b_gone;
  logic                      next_ok    [NUM_BANKS];
  logic [INDEX_BITS-1:0]     next_at    [NUM_BANKS];
  logic [NUM_BANKS-1:0]      next_oks;
  logic [NUM_BANKS-1:0]      alt_ok;
  logic [INDEX_BITS-1:0]     alt_at     [NUM_BANKS];
  logic                      one_bank;
  logic [NUM_BANKS-1:0]      alt_sel;
  logic [NUM_BANKS-1:0]      held;
  logic                      single_held;
  logic [NUM_BANKS-1:0]      alt_offered;

  // Rule out a low taken in the last cycle by its one-hot position, so that
  // the low is not encoded and decoded again on the way.
  logic [2*PAGES_PER_BANK-1:0] lows_hot [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      lows[b]     = lowest_two(free_map[b]);
      lows_hot[b] = lowest_two_hot(free_map[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        free_map[b]  <= '1;
        bank_free[b] <= BFREE_BITS'(PAGES_PER_BANK);
        low_a[b]     <= {1'b1, INDEX_BITS'(0)};
        low_b[b]     <= {1'b1, INDEX_BITS'(1)};
      end else begin
        free_map[b]  <= (free_map[b] & ~taken_bits[b]) | freed_bits[b];
        bank_free[b] <= bank_free[b] - BFREE_BITS'(took0_bank[b]) - BFREE_BITS'(took1_bank[b]) +
                        BFREE_BITS'(freed_count[b]);
        {low_b[b], low_a[b]} <= lows[b];
      end
    end
  end

  // reset, since the offers that they are compared with have no reset
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        a_offered0[b] <= 1'b0;
        a_offered1[b] <= 1'b0;
        a_next[b]     <= 1'b0;
        a_alt[b]      <= 1'b0;
        b_alt[b]      <= 1'b0;
        b_offered0[b] <= 1'b0;
        b_offered1[b] <= 1'b0;
        b_next[b]     <= 1'b0;
        a_gone[b]     <= 1'b0;
        b_gone[b]     <= 1'b0;
      end else begin
        a_offered0[b] <= offer0_bank[b] && lows[b][INDEX_BITS-1:0] == offer0_page[INDEX_BITS-1:0];
        a_offered1[b] <= offer1_bank[b] && lows[b][INDEX_BITS-1:0] == offer1_page[INDEX_BITS-1:0];
        a_next[b]     <= next_ok[b] && !single_held && lows[b][INDEX_BITS] && lows[b][INDEX_BITS-1:0] == next_at[b];
        a_alt[b]      <= alt_sel[b] && lows[b][INDEX_BITS] && lows[b][INDEX_BITS-1:0] == alt_at[b];
        b_offered0[b] <= offer0_bank[b] && lows[b][2*INDEX_BITS:INDEX_BITS+1] == offer0_page[INDEX_BITS-1:0];
        b_offered1[b] <= offer1_bank[b] && lows[b][2*INDEX_BITS:INDEX_BITS+1] == offer1_page[INDEX_BITS-1:0];
        b_next[b]     <= next_ok[b] && !single_held && lows[b][2*INDEX_BITS+1] &&
                         lows[b][2*INDEX_BITS:INDEX_BITS+1] == next_at[b];
        b_alt[b]      <= alt_sel[b] && lows[b][2*INDEX_BITS+1] && lows[b][2*INDEX_BITS:INDEX_BITS+1] == alt_at[b];
        a_gone[b]     <= |(lows_hot[b][PAGES_PER_BANK-1:0] & taken_bits[b]);
        b_gone[b]     <= |(lows_hot[b][2*PAGES_PER_BANK-1:PAGES_PER_BANK] & taken_bits[b]);
      end
    end
  end

  // The page that each bank offers next: the lower of its two lows that was
  // neither taken in the last two cycles nor is on offer now. Since neither offer
  // is offered again in the next cycle, a take never leaves a taken page on
  // offer, and the next offers do not wait for take0 and take1. A bank whose
  // two lows are both ruled out offers nothing for a cycle. A bank that can
  // offer both of its lows also has the higher one as its second page
  // (alt_ok), which offer 1 takes when no other bank has a page to offer.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic on_offer;
      logic a_out;
      logic b_out;
      on_offer    = offer0_bank[b] || offer1_bank[b];
      a_out       = (a_offered0[b] && took0_bank[b]) || (a_offered1[b] && took1_bank[b]) || (a_next[b] && on_offer) ||
                    a_alt[b] || a_gone[b];
      b_out       = (b_offered0[b] && took0_bank[b]) || (b_offered1[b] && took1_bank[b]) || (b_next[b] && on_offer) ||
                    b_alt[b] || b_gone[b];
      held[b]     = (a_next[b] && on_offer) || a_alt[b] || (b_next[b] && on_offer) || b_alt[b];
      next_ok[b]  = a_out ? low_b[b][INDEX_BITS] && !b_out : low_a[b][INDEX_BITS];
      next_at[b]  = a_out ? low_b[b][INDEX_BITS-1:0] : low_a[b][INDEX_BITS-1:0];
      next_oks[b] = next_ok[b];
      alt_ok[b]   = !a_out && low_a[b][INDEX_BITS] && low_b[b][INDEX_BITS] && !b_out;
      alt_at[b]   = low_b[b][INDEX_BITS-1:0];
    end
  end

  // At most one bank has a page to offer, so offer 1 is that bank's second
  // page if it has one. This needs no ranking: the one bank is the best.
  assign one_bank = (next_oks & (next_oks - NUM_BANKS'(1))) == '0;
  assign alt_sel  = one_bank ? (next_oks & alt_ok) : '0;

  // A lone bank with a low on offer now can offer only its other low, and
  // would go on offering its two lows in turn. While decide waits for two
  // pages, it offers nothing for that cycle instead, and both in the next.
  assign single_held = pair_wait && one_bank && |(next_oks & held);

  // Steering state: the banks of the takes in the last two cycles, which a
  // drain close behind the spine reads next, and for every two banks the
  // order of the rest of the key, registered to keep the ranking short.
  logic [NUM_BANKS-1:0] recent;
  logic [NUM_BANKS-1:0] near;
  logic [NUM_BANKS-1:0] rest_wins [NUM_BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      recent <= '0;
    end else begin
      recent <= took_bank;
    end
  end

  assign near = took_bank | recent;

  // The takes three cycles ago first, then the bank with more free pages,
  // then the lower bank. Only pairs with the lower bank first are kept, the
  // others are their complements.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int other = b + 1; other < NUM_BANKS; other++) begin
        if (rst) begin
          rest_wins[b][other] <= 1'b1;
        end else if (recent[b] != recent[other]) begin
          rest_wins[b][other] <= recent[other];
        end else begin
          rest_wins[b][other] <= bank_free[b] >= bank_free[other];
        end
      end
    end
  end

  // Banks rank on {has a page, not busy, not near, rest}, every two of them
  // compared once into a total order, and the best two are offered.
  logic [NUM_BANKS-1:0] wins [NUM_BANKS];
  // the drain's hint, with the bank that it reads at hand
  logic [NUM_BANKS-1:0] hinted;

  assign hinted = drain_busy | drain_here;

  logic [NUM_BANKS-1:0] best;
  logic [NUM_BANKS-1:0] second;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      wins[b][b] = 1'b1;
      for (int other = b + 1; other < NUM_BANKS; other++) begin
        if (next_ok[b] != next_ok[other]) begin
          wins[b][other] = next_ok[b];
        end else if (hinted[b] != hinted[other]) begin
          wins[b][other] = hinted[other];
        end else if (near[b] != near[other]) begin
          wins[b][other] = near[other];
        end else begin
          wins[b][other] = rest_wins[b][other];
        end
        wins[other][b] = !wins[b][other];
      end
    end
  end

  // the bank that wins against all, then the one that loses only to it
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      best[b] = &wins[b];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      second[b] = !best[b] && &(wins[b] | best);
    end
  end

  // pick the two pages, with their index decoded per bank ahead of the pick
  logic                 next_valid0;
  logic                 next_valid1;
  logic [PAGE_BITS-1:0] next_page0;
  logic [PAGE_BITS-1:0] next_page1;
  logic [7:0]           next_group0;
  logic [7:0]           next_group1;
  logic [7:0]           next_slot0;
  logic [7:0]           next_slot1;

  always_comb begin
    next_valid0 = 1'b0;
    next_valid1 = 1'b0;
    next_page0  = '0;
    next_page1  = '0;
    next_group0 = '0;
    next_group1 = '0;
    next_slot0  = '0;
    next_slot1  = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [7:0] group;
      logic [7:0] slot;
      group = 8'(1) << next_at[b][INDEX_BITS-1:3];
      slot  = 8'(1) << next_at[b][2:0];
      if (best[b]) begin
        next_valid0 = next_valid0 | next_ok[b];
        next_page0  = next_page0 | {BANK_BITS'(b), next_at[b]};
        next_group0 = next_group0 | group;
        next_slot0  = next_slot0 | slot;
      end
      if (alt_sel[b]) begin
        next_valid1 = 1'b1;
        next_page1  = next_page1 | {BANK_BITS'(b), alt_at[b]};
        next_group1 = next_group1 | (8'(1) << alt_at[b][INDEX_BITS-1:3]);
        next_slot1  = next_slot1 | (8'(1) << alt_at[b][2:0]);
      end else if (second[b] && !one_bank) begin
        next_valid1 = next_valid1 | next_ok[b];
        next_page1  = next_page1 | {BANK_BITS'(b), next_at[b]};
        next_group1 = next_group1 | group;
        next_slot1  = next_slot1 | slot;
      end
    end
  end

  assign alt_offered = one_bank ? next_oks : second;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer0_valid <= 1'b0;
      offer1_valid <= 1'b0;
    end else begin
      offer0_valid <= next_valid0 && !single_held;
      offer1_valid <= next_valid1;
    end
  end

  always_ff @(posedge clk) begin
    offer0_page  <= next_page0;
    offer1_page  <= next_page1;
    offer0_bank  <= best;
    offer1_bank  <= alt_offered;
    offer0_group <= next_group0;
    offer1_group <= next_group1;
    offer0_slot  <= next_slot0;
    offer1_slot  <= next_slot1;
  end

  // Available pages, free less reserved. A take moves a page from both
  // counts at once, so only frees and new reservations change it.
  // rsv_add comes late from the decide stage, so only the low bits wait for
  // it, and their borrow picks the high part.
  logic [1:0]                       frees;
  logic [COUNT_BITS-1:0]            avail_freed;
  logic [COUNT_BITS-NPAGE_BITS-1:0] avail_high_less;
  logic [NPAGE_BITS:0]              avail_low;

  assign frees           = {1'b0, drain_free_valid} + {1'b0, walk_release};
  assign avail_freed     = avail + COUNT_BITS'(frees);
  assign avail_high_less = avail_freed[COUNT_BITS-1:NPAGE_BITS] - 1'b1;
  assign avail_low       = {1'b0, avail_freed[NPAGE_BITS-1:0]} - {1'b0, rsv_add};

  always_ff @(posedge clk) begin
    if (rst) begin
      avail <= COUNT_BITS'(PAGES);
    end else begin
      avail <= {avail_low[NPAGE_BITS] ? avail_high_less : avail_freed[COUNT_BITS-1:NPAGE_BITS],
                avail_low[NPAGE_BITS-1:0]};
    end
  end

  assign free_pages = 10'(avail);

  // Link-written bits. A bank's write sets, and a take clears a cycle after
  // the take. The write wins, as it can only be newer than the take.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < PAGES_PER_BANK; i++) begin
        if (rst) begin
          link_written[b*PAGES_PER_BANK + i] <= 1'b0;
        end else if (lw_done[b] && lw_done_page[b*PAGE_BITS +: INDEX_BITS] == INDEX_BITS'(i)) begin
          link_written[b*PAGES_PER_BANK + i] <= 1'b1;
        end else if (taken_bits[b][i]) begin
          link_written[b*PAGES_PER_BANK + i] <= 1'b0;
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
  // The room flag asks for eight free entries after this cycle's pushes,
  // since the front pushes the chains of one decide while it makes the
  // next. It is worked out for every number of pushes from the count ahead
  // of them, and the number of pushes then picks it.
  logic [DQ_BITS:0] dq_kept;
  logic [4:0]       dq_room_after;

  assign dq_kept = dq_count - (DQ_BITS+1)'(dq_pop);

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      dq_room_after[k] = dq_kept + (DQ_BITS+1)'(k) <= (DQ_BITS+1)'(DQ_DEPTH - 8);
    end
  end

  // Four consecutive slots fall in four different quarters, so each quarter
  // takes one chain a cycle through its own input mux. A chain is queued
  // with its length less one, which the walker counts down, so that the
  // decrement stays off the path from the queue to the walker.
  logic [PAGE_BITS-1:0] quarter_head [4];
  logic [ILEN_BITS-1:0] quarter_len  [4];
  logic [ILEN_BITS-1:0] push_left    [4];
  logic [DQ_DEPTH-1:0]  dq_load;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      push_left[i] = discard_len[i*ILEN_BITS +: ILEN_BITS] - 1'b1;
    end
  end

  always_comb begin
    dq_load = '0;
    for (int q = 0; q < 4; q++) begin
      quarter_head[q] = '0;
      quarter_len[q]  = '0;
      for (int i = 0; i < 4; i++) begin
        if (discard_push[i] && dq_slot[i][1:0] == 2'(q)) begin
          quarter_head[q] = discard_head[i*PAGE_BITS +: PAGE_BITS];
          quarter_len[q]  = push_left[i];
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
      discard_room <= dq_room_after[dq_pushes];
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
  logic [ILEN_BITS-1:0] walk_left;
  logic [ILEN_BITS-1:0] walk_left_next;
  logic [8:0]           walk_left_low;
  logic [LINK_BITS-1:0] walk_link;
  logic                 walk_returned;
  logic                 walk_done;
  logic                 walk_free;

  always_comb begin
    walk_link = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (flr_rvalid[b]) begin
        walk_link = walk_link | lr_rdata[b*LINK_BITS +: LINK_BITS];
      end
    end
  end

  assign walk_returned   = walk_state == WALK_RETURN && |flr_rvalid;
  assign walk_done       = walk_left[ILEN_BITS-1:8] == '0 && walk_left[7:0] <= walk_link[17:10];

  // Bytes left after this page, less one. Only the low byte waits for the
  // link, and its carry picks the high part.
  assign walk_left_low  = {1'b0, walk_left[7:0]} + {1'b0, ~walk_link[17:10]};
  assign walk_left_next = {walk_left_low[8] ? walk_left[ILEN_BITS-1:8] : walk_left[ILEN_BITS-1:8] - 1'b1,
                           walk_left_low[7:0]};

  // A page goes back only once its next pointer is known or the chain ends,
  // so a relink still on its way is never lost.
  assign walk_free = walk_returned && (walk_done || walk_link[9]);
  assign dq_pop    = walk_state == WALK_IDLE && dq_count != '0;

  // register the return, to keep the link data off the map update
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_release <= 1'b0;
    end else begin
      walk_release <= walk_free;
    end
  end

  always_ff @(posedge clk) begin
    walk_release_page <= walk_page;
  end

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
      walk_left  <= dq_len[dq_rd[DQ_BITS-1:0]];
    end else if (walk_free && !walk_done) begin
      walk_page  <= walk_link[PAGE_BITS-1:0];
      walk_left  <= walk_left_next;
    end
  end

  assign flr_valid = walk_state == WALK_REQUEST;
  assign flr_page  = walk_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_idle <= 1'b1;
    end else begin
      walker_idle <= dq_kept == '0 && discard_push == '0 && walk_next == WALK_IDLE;
    end
  end

  // checks
  // Checks wait while the reset is unknown, as it is before the synchronizer
  // settles in a four-state start.
  logic [COUNT_BITS-1:0] free_total;
  logic                  take0_was_free;
  logic                  take1_was_free;
  logic                  drain_was_free;
  logic                  walk_was_free;
  logic                  drain_page_linked;

  always_comb begin
    free_total = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      free_total = free_total + COUNT_BITS'(bank_free[b]) - COUNT_BITS'(took0_bank[b]) - COUNT_BITS'(took1_bank[b]);
    end
    take0_was_free    = free_map[offer0_page[PAGE_BITS-1:INDEX_BITS]][offer0_page[INDEX_BITS-1:0]];
    take1_was_free    = free_map[offer1_page[PAGE_BITS-1:INDEX_BITS]][offer1_page[INDEX_BITS-1:0]];
    drain_was_free    = free_map[drain_free_page[PAGE_BITS-1:INDEX_BITS]][drain_free_page[INDEX_BITS-1:0]];
    walk_was_free     = free_map[walk_release_page[PAGE_BITS-1:INDEX_BITS]][walk_release_page[INDEX_BITS-1:0]];
    drain_page_linked = link_written[drain_free_page];
  end

  // Checks start at the first reset, since the state before it is undefined.
  /* verilator lint_off PROCASSINIT */
  logic checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  take1_with_take0: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !take1 || take0);

  take_offered: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    (!take0 || offer0_valid) && (!take1 || offer1_valid));

  // two offers are two pages, in one bank only when no other bank offers one
  offers_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !offer1_valid || (offer0_valid && offer0_page != offer1_page));


  take_is_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    (!take0 || take0_was_free) && (!take1 || take1_was_free));

  drain_free_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !drain_free_valid || !drain_was_free);

  drain_free_linked: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !drain_free_valid || drain_page_linked);

  walk_free_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !walk_release || !walk_was_free);

  frees_differ: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !(drain_free_valid && walk_release && drain_free_page == walk_release_page));

  avail_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    avail <= free_total);

  takes_reserved: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    {1'b0, free_total - avail} + (COUNT_BITS+1)'(rsv_add) >= (COUNT_BITS+1)'({1'b0, take0} + {1'b0, take1}));

  discard_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    dq_count + (DQ_BITS+1)'(dq_pushes) <= (DQ_BITS+1)'(DQ_DEPTH));

endmodule
