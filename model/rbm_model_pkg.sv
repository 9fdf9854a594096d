// Parrotlet-RBM reference model
package rbm_model_pkg;

  // sizes at five banks of 64 pages
  localparam int NUM_BANKS   = 5;
  localparam int PAGES       = NUM_BANKS * 64;
  localparam int PAGE_BYTES  = 256;
  localparam int BEAT_BYTES  = 64;
  localparam int CONTEXTS    = 128;
  localparam int ISLANDS     = 4;
  localparam int WINDOW      = 1 << 20;
  localparam int MAX_LEN     = 9216;
  localparam int MAX_PAGES   = 36;
  localparam int FLOOR_RESET = 36;

  // Pages that the drain may free before their beats leave, counted only
  // while the bench holds host DMA stalled. The drain reads ahead through
  // its read, stitch and output registers, which hold fewer pages than this.
  localparam int READ_AHEAD = 8;

  // status kinds and drop reasons
  localparam logic [1:0] KIND_EXPECTED = 2'd1;
  localparam logic [1:0] KIND_DROP     = 2'd2;
  localparam logic [1:0] DROP_INVALID  = 2'd0;
  localparam logic [1:0] DROP_SEGMENT  = 2'd1;
  localparam logic [1:0] DROP_ISLAND   = 2'd2;
  localparam logic [1:0] DROP_OPEN     = 2'd3;

  typedef enum int {
    OUT_DELIVERED,
    OUT_JOINED,
    OUT_NEW_ISLAND,
    OUT_DUPLICATE,
    OUT_DROP_CLOSED,
    OUT_DROP_WINDOW,
    OUT_DROP_PRESSURE,
    OUT_DROP_SLOT,
    OUT_MALFORMED
  } outcome_e;

  // run of bytes that came from one segment, or zero bytes that padded a
  // short malformed one
  typedef struct packed {
    logic [31:0] first;
    logic [31:0] bytes;
    logic [7:0]  gen;
    logic        zero;
  } piece_t;

  // segment as the bench sends it
  typedef struct {
    int          ctx;
    logic [31:0] seq;
    int          len;
    bit          open;
    logic [3:0]  tag;
    logic [7:0]  gen;
    int          beats;
    int          gap_pct;
    int          delay;
    bit          measure;
  } segment_t;

  // expected drop report and the segment that caused it
  typedef struct packed {
    logic [63:0] word;
    int          group;
  } drop_entry_t;

  // Payload byte at a sequence number. A retransmission with another gen
  // carries other bytes, so the bench sees which copy was kept.
  function automatic logic [7:0] payload_byte(int ctx, logic [31:0] seq, logic [7:0] gen);
    logic [31:0] x;
    x = seq * 32'h9E3779B1;
    x = x ^ ({8'h5A, gen, 9'd0, ctx[6:0]} * 32'h85EBCA77);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  function automatic logic [63:0] status_word(logic [1:0] kind, logic [1:0] reason, int ctx,
                                              logic [3:0] tag, logic [31:0] seq, int len);
    logic [63:0] word;
    word        = '0;
    word[1:0]   = kind;
    word[3:2]   = reason;
    word[10:4]  = ctx[6:0];
    word[14:11] = tag;
    word[46:15] = seq;
    word[63:47] = len[16:0];
    return word;
  endfunction

  function automatic string status_text(logic [63:0] word);
    return $sformatf("kind %0d reason %0d ctx %0d tag %0d seq 0x%08h len %0d",
                     word[1:0], word[3:2], word[10:4], word[14:11], word[46:15], word[63:47]);
  endfunction

  function automatic int pages_for(int bytes);
    return (bytes + PAGE_BYTES - 1) / PAGE_BYTES;
  endfunction

  function automatic int beats_for(int bytes);
    return (bytes + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // signed distance of a sequence number from a base, modulo 2^32
  function automatic int offset_of(logic [31:0] seq, logic [31:0] base);
    logic [31:0] diff;
    diff = seq - base;
    return $signed(diff);
  endfunction

  class rbm_island;
    logic [31:0] first;
    int          len;
    int          pages;
    piece_t      pieces[$];

    function new();
      first = '0;
      len   = 0;
      pages = 0;
    endfunction
  endclass

  class rbm_delivery;
    int          id;
    int          ctx;
    logic [3:0]  tag;
    logic [31:0] first;
    int          len;
    int          pages;
    bit          island;
    bit          measure;
    longint      start_cycle;
    piece_t      pieces[$];

    function new();
      id          = 0;
      ctx         = 0;
      tag         = '0;
      first       = '0;
      len         = 0;
      pages       = 0;
      island      = 1'b0;
      measure     = 1'b0;
      start_cycle = 0;
    endfunction

    function int beats();
      return beats_for(len);
    endfunction

    // expected data and byte count of one beat
    function void beat(int index, output logic [511:0] data, output int bytes);
      int          piece;
      int          base;
      logic [31:0] seq;
      data  = '0;
      base  = index * BEAT_BYTES;
      bytes = len - base;
      if (bytes > BEAT_BYTES)
        bytes = BEAT_BYTES;
      piece = 0;
      for (int i = 0; i < bytes; i++) begin
        seq = first + base + i;
        while (piece < pieces.size() - 1 &&
               offset_of(seq, pieces[piece].first) >= int'(pieces[piece].bytes))
          piece++;
        data[8*i +: 8] = pieces[piece].zero ? 8'h00 : payload_byte(ctx, seq, pieces[piece].gen);
      end
    endfunction
  endclass

  class rbm_model;
    // configuration mirrored from the registers
    int          floor_pages;

    // context state
    bit          opened [CONTEXTS];
    logic [31:0] expected [CONTEXTS];
    logic [3:0]  tag [CONTEXTS];
    rbm_island   islands [CONTEXTS][$];

    // expectations for the scoreboard
    rbm_delivery deliveries[$];
    logic [63:0] exp_reports [CONTEXTS][$];
    drop_entry_t drops [CONTEXTS][$];

    // counters as the registers count them
    int          segments;
    int          drop_count;
    int          duplicates;
    int          islands_opened;
    int          errors;

    // page accounting
    int          pending_pages;
    int          discard_pages[$];
    longint      discard_cycle[$];
    bit          hold_drain;
    int          ambiguous;
    longint      now;

    int          group;
    int          reclaims;
    rbm_island   remaining_islands[$];
    int          next_delivery;
    outcome_e    last_outcome;

    function new();
      reset();
    endfunction

    // core reset: every context, island, queue and counter is cleared
    function void reset();
      floor_pages = FLOOR_RESET;
      for (int c = 0; c < CONTEXTS; c++) begin
        opened[c]   = 1'b0;
        expected[c] = '0;
        tag[c]      = '0;
        islands[c].delete();
        exp_reports[c].delete();
        drops[c].delete();
      end
      deliveries.delete();
      segments       = 0;
      drop_count     = 0;
      duplicates     = 0;
      islands_opened = 0;
      errors         = 0;
      pending_pages  = 0;
      discard_pages.delete();
      discard_cycle.delete();
      hold_drain     = 1'b0;
      ambiguous      = 0;
      now            = 0;
      group          = 0;
      reclaims       = 0;
      next_delivery  = 0;
      last_outcome   = OUT_DUPLICATE;
    endfunction

    // pages held by islands of every context
    function int island_pages();
      int total;
      total = 0;
      for (int c = 0; c < CONTEXTS; c++)
        foreach (islands[c][i])
          total += islands[c][i].pages;
      return total;
    endfunction

    // Discarded chains go back through the discard walker, one page a
    // cycle after each link read. Count them as held for a while.
    function int recent_discards();
      int total;
      total = 0;
      while (discard_cycle.size() > 0 &&
             now - discard_cycle[0] > 64 + 4 * discard_pages[0]) begin
        void'(discard_cycle.pop_front());
        void'(discard_pages.pop_front());
      end
      foreach (discard_pages[i])
        total += discard_pages[i];
      return total;
    endfunction

    function int used_high();
      return island_pages() + pending_pages + recent_discards();
    endfunction

    function int used_low();
      int drained;
      drained = hold_drain ? pending_pages - READ_AHEAD : 0;
      if (drained < 0)
        drained = 0;
      return island_pages() + drained;
    endfunction

    function void discard(rbm_island island);
      discard_pages.push_back(island.pages);
      discard_cycle.push_back(now);
    endfunction

    function void delivery_done(rbm_delivery delivery);
      pending_pages -= delivery.pages;
    endfunction

    function void push_drop(int ctx, logic [1:0] reason, logic [3:0] drop_tag,
                            logic [31:0] seq, int len);
      drop_entry_t entry;
      entry.word  = status_word(KIND_DROP, reason, ctx, drop_tag, seq, len);
      entry.group = group;
      drops[ctx].push_back(entry);
      drop_count++;
    endfunction

    function void push_delivery(int ctx, rbm_island run, bit island, segment_t seg, longint cycle);
      rbm_delivery delivery;
      delivery             = new();
      delivery.id          = next_delivery;
      delivery.ctx         = ctx;
      delivery.tag         = tag[ctx];
      delivery.first       = run.first;
      delivery.len         = run.len;
      delivery.pages       = run.pages;
      delivery.island      = island;
      delivery.measure     = seg.measure && !island;
      delivery.start_cycle = cycle;
      delivery.pieces      = run.pieces;
      deliveries.push_back(delivery);
      pending_pages += run.pages;
      next_delivery++;
    endfunction

    // Decide whether an out-of-order segment of n pages is taken. Both
    // bounds of the pool's use are tried, and a result that depends on
    // when the drain or the walker frees pages is counted as ambiguous.
    function bit pressure(int pages);
      int remain_low;
      int remain_high;
      remain_low  = PAGES - used_high() - pages;
      remain_high = PAGES - used_low() - pages;
      if (remain_low >= floor_pages)
        return 1'b0;
      if (remain_high < floor_pages)
        return 1'b1;
      ambiguous++;
      return 1'b0;
    endfunction

    // whether an out-of-order segment of n pages would be decided by timing
    function bit near_floor(int pages, int margin);
      int remain_low;
      int remain_high;
      remain_low  = PAGES - used_high() - pages - margin;
      remain_high = PAGES - used_low() - pages + margin;
      return !(remain_low >= floor_pages || remain_high < floor_pages);
    endfunction

    // Bytes of a segment left after trimming, as offsets from exp. Gives
    // 0 for a duplicate, 2 beyond the window and 1 otherwise.
    function logic [1:0] kept_range(int ctx, logic [31:0] seq, int len, output int start, output int stop);
      start = offset_of(seq, expected[ctx]);
      stop  = start + len;
      if (stop <= 0)
        return 2'd0;
      if (start < 0)
        start = 0;
      if (start >= WINDOW)
        return 2'd2;
      foreach (islands[ctx][i]) begin
        int first;
        int last;
        first = offset_of(islands[ctx][i].first, expected[ctx]);
        last  = first + islands[ctx][i].len;
        if (first <= start && start < last)
          start = last;
      end
      foreach (islands[ctx][i]) begin
        int first;
        int last;
        first = offset_of(islands[ctx][i].first, expected[ctx]);
        last  = first + islands[ctx][i].len;
        if (first < stop && stop <= last)
          stop = first;
      end
      return (stop <= start) ? 2'd0 : 2'd1;
    endfunction

    // An out-of-order segment that would be dropped under pressure while
    // it covers an island. The specification does not say whether the
    // covered island survives, so the generators avoid the case.
    function bit dropped_over_island(int ctx, logic [31:0] seq, int len);
      int start;
      int stop;
      int remain_high;
      if (!opened[ctx] || kept_range(ctx, seq, len, start, stop) != 2'd1 || start == 0)
        return 1'b0;
      remain_high = PAGES - used_low() - pages_for(stop - start);
      if (remain_high >= floor_pages)
        return 1'b0;
      foreach (islands[ctx][i]) begin
        int first;
        first = offset_of(islands[ctx][i].first, expected[ctx]);
        if (first >= start && first + islands[ctx][i].len <= stop)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Role of an island for the reclaim of a segment that keeps the offsets
    // start to stop: 0 neither covered nor reached, 1 covered, 2 reached
    function int reclaim_role(int ctx, int i, int start, int stop);
      int first;
      first = offset_of(islands[ctx][i].first, expected[ctx]);
      if (first >= start && first + islands[ctx][i].len <= stop)
        return 1;
      if (first == stop)
        return 2;
      return 0;
    endfunction

    // Discard whole contexts' islands, lowest context first, until an
    // in-order segment of n pages fits beside the islands. The waiting
    // segment's own context first gives up only the islands that it neither
    // covers nor reaches. Once no other context holds an island, its covered
    // islands go, and the reached island last. The decide stage waits until
    // the walker has returned these pages, so they are not counted as held
    // afterwards.
    function void reclaim_for(int ctx, int pages, int start, int stop);
      int victim;
      int take;
      while (island_pages() + pages > PAGES) begin
        victim = -1;
        take   = 0;
        for (int c = 0; c < CONTEXTS && victim < 0; c++)
          foreach (islands[c][i])
            if (c != ctx || reclaim_role(c, i, start, stop) == 0)
              victim = c;

        // the waiting segment's own covered islands, then the reached one
        if (victim < 0) begin
          foreach (islands[ctx][i])
            if (reclaim_role(ctx, i, start, stop) == 1)
              take = 1;
          if (take == 0)
            foreach (islands[ctx][i])
              if (reclaim_role(ctx, i, start, stop) == 2)
                take = 2;
          if (take == 0)
            return;
          victim = ctx;
        end

        remaining_islands.delete();
        foreach (islands[victim][i])
          if (victim == ctx && reclaim_role(ctx, i, start, stop) != take)
            remaining_islands.push_back(islands[victim][i]);
          else
            push_drop(victim, DROP_ISLAND, tag[victim], islands[victim][i].first, islands[victim][i].len);
        islands[victim] = remaining_islands;
        reclaims++;
      end
    endfunction

    // handle one segment at its first beat
    function outcome_e handle(segment_t seg, longint cycle);
      int          ctx;
      int          start;
      int          stop;
      int          kept;
      int          pages;
      int          join_before;
      int          join_after;
      int          highest;
      int          highest_offset;
      rbm_island   run;
      rbm_island   merged;
      rbm_island   remaining[$];
      piece_t      piece;
      piece_t      seg_pieces[$];
      int          sent_bytes;
      int          mismatch;
      int          real_stop;
      int          zero_start;

      ctx = seg.ctx;
      now = cycle;
      segments++;
      group++;

      // length outside 1 to 9216
      if (seg.len == 0 || seg.len > MAX_LEN) begin
        errors++;
        push_drop(ctx, DROP_INVALID, opened[ctx] ? tag[ctx] : 4'd0, seg.seq, seg.len);
        last_outcome = OUT_MALFORMED;
        return last_outcome;
      end

      // The mismatch shows on the beat with seg_tlast or on the last beat
      // that len gives, whichever comes first. On beats 0 to 2 of a
      // segment sent without gaps it is found before decide and drops the
      // segment. With gaps on beat 1 or 2 either outcome is allowed, which
      // the bench must avoid.
      sent_bytes = seg.len;
      if (seg.beats != beats_for(seg.len)) begin
        errors++;
        mismatch = (seg.beats < beats_for(seg.len) ? seg.beats : beats_for(seg.len)) - 1;
        if (mismatch <= 2) begin
          if (mismatch > 0 && seg.gap_pct != 0)
            ambiguous++;
          push_drop(ctx, DROP_INVALID, opened[ctx] ? tag[ctx] : 4'd0, seg.seq, seg.len);
          last_outcome = OUT_MALFORMED;
          return last_outcome;
        end
        if (seg.beats < beats_for(seg.len))
          sent_bytes = seg.beats * BEAT_BYTES;
      end

      // An open that finds no pages waits like any in-order segment. A
      // reclaim can then take its own context's islands, which are reported
      // with reason 2, not 3.
      if (seg.open)
        reclaim_for(ctx, pages_for(seg.len), 0, 0);

      // open discards the islands with the old tag
      if (seg.open) begin
        foreach (islands[ctx][i]) begin
          push_drop(ctx, DROP_OPEN, tag[ctx], islands[ctx][i].first, islands[ctx][i].len);
          discard(islands[ctx][i]);
        end
        islands[ctx].delete();
        opened[ctx]   = 1'b1;
        expected[ctx] = seg.seq;
        tag[ctx]      = seg.tag;
      end

      // context never opened
      if (!opened[ctx]) begin
        push_drop(ctx, DROP_INVALID, 4'd0, seg.seq, seg.len);
        last_outcome = OUT_DROP_CLOSED;
        return last_outcome;
      end

      // trim against the expected sequence and the islands
      case (kept_range(ctx, seg.seq, seg.len, start, stop))
        2'd0: begin
          duplicates++;
          last_outcome = OUT_DUPLICATE;
          return last_outcome;
        end
        2'd2: begin
          push_drop(ctx, DROP_INVALID, tag[ctx], seg.seq, seg.len);
          last_outcome = OUT_DROP_WINDOW;
          return last_outcome;
        end
        default: begin
        end
      endcase

      // an in-order segment waits for pages before its covered islands go
      if (start == 0)
        reclaim_for(ctx, pages_for(stop - start), start, stop);

      // islands inside the segment are discarded without a report
      remaining.delete();
      foreach (islands[ctx][i]) begin
        int first;
        int last;
        first = offset_of(islands[ctx][i].first, expected[ctx]);
        last  = first + islands[ctx][i].len;
        if (first >= start && last <= stop)
          discard(islands[ctx][i]);
        else
          remaining.push_back(islands[ctx][i]);
      end
      islands[ctx] = remaining;

      // the kept bytes, and the zero bytes that complete a short segment
      kept      = stop - start;
      pages     = pages_for(kept);
      real_stop = offset_of(seg.seq + 32'(sent_bytes), expected[ctx]);
      seg_pieces.delete();
      if (start < real_stop) begin
        piece.first = expected[ctx] + start;
        piece.bytes = (stop < real_stop ? stop : real_stop) - start;
        piece.gen   = seg.gen;
        piece.zero  = 1'b0;
        seg_pieces.push_back(piece);
      end
      if (stop > real_stop) begin
        zero_start  = start > real_stop ? start : real_stop;
        piece.first = expected[ctx] + zero_start;
        piece.bytes = stop - zero_start;
        piece.gen   = seg.gen;
        piece.zero  = 1'b1;
        seg_pieces.push_back(piece);
      end
      run        = new();
      run.first  = expected[ctx] + start;
      run.len    = kept;
      run.pages  = pages;
      run.pieces = seg_pieces;

      // islands that meet the segment
      join_before = -1;
      join_after  = -1;
      foreach (islands[ctx][i]) begin
        int first;
        first = offset_of(islands[ctx][i].first, expected[ctx]);
        if (first + islands[ctx][i].len == start)
          join_before = i;
        if (first == stop)
          join_after = i;
      end

      // in-order delivery, then the island that it reaches
      if (start == 0) begin
        push_delivery(ctx, run, 1'b0, seg, cycle);
        expected[ctx] = expected[ctx] + kept;
        if (join_after >= 0) begin
          push_delivery(ctx, islands[ctx][join_after], 1'b1, seg, cycle);
          expected[ctx] = expected[ctx] + islands[ctx][join_after].len;
          islands[ctx].delete(join_after);
        end
        exp_reports[ctx].push_back(status_word(KIND_EXPECTED, 2'd0, ctx, tag[ctx], expected[ctx], 0));
        last_outcome = OUT_DELIVERED;
        return last_outcome;
      end

      // highest island by offset
      highest        = -1;
      highest_offset = -1;
      foreach (islands[ctx][i]) begin
        int first;
        first = offset_of(islands[ctx][i].first, expected[ctx]);
        if (first > highest_offset) begin
          highest        = i;
          highest_offset = first;
        end
      end

      // pressure drops the segment and frees the highest island beyond it
      if (pressure(pages)) begin
        push_drop(ctx, DROP_SEGMENT, tag[ctx], run.first, kept);
        if (highest >= 0 && highest_offset > start && highest != join_after && highest != join_before) begin
          push_drop(ctx, DROP_ISLAND, tag[ctx], islands[ctx][highest].first, islands[ctx][highest].len);
          discard(islands[ctx][highest]);
          islands[ctx].delete(highest);
        end
        last_outcome = OUT_DROP_PRESSURE;
        return last_outcome;
      end

      // join one or both neighbours
      if (join_before >= 0 || join_after >= 0) begin
        merged       = new();
        merged.first = run.first;
        merged.len   = 0;
        merged.pages = 0;
        if (join_before >= 0) begin
          merged.first  = islands[ctx][join_before].first;
          merged.len   += islands[ctx][join_before].len;
          merged.pages += islands[ctx][join_before].pages;
          merged.pieces = islands[ctx][join_before].pieces;
        end
        merged.len   += run.len;
        merged.pages += run.pages;
        foreach (seg_pieces[p])
          merged.pieces.push_back(seg_pieces[p]);
        if (join_after >= 0) begin
          merged.len   += islands[ctx][join_after].len;
          merged.pages += islands[ctx][join_after].pages;
          foreach (islands[ctx][join_after].pieces[p])
            merged.pieces.push_back(islands[ctx][join_after].pieces[p]);
        end
        remaining.delete();
        foreach (islands[ctx][i])
          if (i != join_before && i != join_after)
            remaining.push_back(islands[ctx][i]);
        remaining.push_back(merged);
        islands[ctx] = remaining;
        last_outcome = OUT_JOINED;
        return last_outcome;
      end

      // no free slot: the highest of the islands and the segment goes
      if (islands[ctx].size() >= ISLANDS) begin
        if (highest_offset < start) begin
          push_drop(ctx, DROP_SEGMENT, tag[ctx], run.first, kept);
          last_outcome = OUT_DROP_SLOT;
          return last_outcome;
        end
        push_drop(ctx, DROP_ISLAND, tag[ctx], islands[ctx][highest].first, islands[ctx][highest].len);
        discard(islands[ctx][highest]);
        islands[ctx].delete(highest);
      end

      // new island
      islands[ctx].push_back(run);
      islands_opened++;
      last_outcome = OUT_NEW_ISLAND;
      return last_outcome;
    endfunction

    // Match a status word. Expected-sequence reports of a context may be
    // coalesced, so a report may skip older ones but never go back. Drops
    // of one context keep their order, except within one segment's group.
    function bit take_status(logic [63:0] word, output string why);
      int ctx;
      int found;
      why = "";
      ctx = word[10:4];
      if (word[1:0] == KIND_EXPECTED) begin
        found = -1;
        foreach (exp_reports[ctx][i])
          if (found < 0 && exp_reports[ctx][i] == word)
            found = i;
        if (found < 0) begin
          why = (exp_reports[ctx].size() == 0) ? "no expected-sequence report is due for this context"
                : $sformatf("next due report is %s", status_text(exp_reports[ctx][0]));
          return 1'b0;
        end
        for (int i = 0; i <= found; i++)
          void'(exp_reports[ctx].pop_front());
        return 1'b1;
      end
      if (word[1:0] == KIND_DROP) begin
        found = -1;
        foreach (drops[ctx][i])
          if (found < 0 && drops[ctx][i].group == drops[ctx][0].group && drops[ctx][i].word == word)
            found = i;
        if (found < 0) begin
          why = (drops[ctx].size() == 0) ? "no drop report is due for this context"
                : $sformatf("next due drop is %s", status_text(drops[ctx][0].word));
          return 1'b0;
        end
        drops[ctx].delete(found);
        return 1'b1;
      end
      why = "undefined kind";
      return 1'b0;
    endfunction

    function int status_pending();
      int total;
      total = 0;
      for (int c = 0; c < CONTEXTS; c++)
        total += exp_reports[c].size() + drops[c].size();
      return total;
    endfunction

    function int island_count(int ctx);
      return islands[ctx].size();
    endfunction
  endclass

endpackage
