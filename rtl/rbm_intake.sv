// Beat intake
module rbm_intake
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int COPIES    = 1
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [BEAT_BITS-1:0]   in_data,

  input  logic                   decide_hold,
  output logic                   advance,
  output logic [COPIES-1:0]      advance_copy,

  input  logic                   hdr_store,
  input  logic                   hdr_in_order,
  input  logic [LEN_BITS-1:0]    hdr_front_trim,
  input  logic [LEN_BITS-1:0]    hdr_kept,
  input  logic [PAGE_BITS-1:0]   hdr_last_page,
  input  logic [PAGE_BITS-1:0]   hdr_next_page,
  input  logic                   hdr_next_valid,
  input  logic [JOB_BITS-1:0]    hdr_job_id,
  input  logic                   hdr_relink,
  input  logic                   hdr_may_relink,
  input  logic [PAGE_BITS-1:0]   hdr_relink_page,
  input  logic [LINK_BITS-1:0]   hdr_relink_data,
  output logic [NUM_BANKS-1:0]   link_busy,
  output logic [NUM_BANKS-1:0]   link_pending,

  input  logic                   offer0_valid,
  input  logic [PAGE_BITS-1:0]   offer0_page,
  input  logic [NUM_BANKS-1:0]   offer0_bank,
  output logic                   stream_take,

  output logic                   spine_valid,
  output logic [PAGE_BITS-1:0]   spine_page,
  output logic [1:0]             spine_beat,
  output logic [BEAT_BITS-1:0]   spine_data,
  output logic                   spine_job_valid,
  output logic [JOB_BITS-1:0]    spine_job_id,
  output logic [JBEAT_BITS-1:0]  spine_job_beat,
  output logic [NUM_BANKS-1:0]   moved_banks,
  output logic [NUM_BANKS-1:0]   held_banks,
  output logic                   banks_moved,
  output logic [NUM_BANKS-1:0]   spine_banks,

  output logic                   lw0_valid,
  output logic [PAGE_BITS-1:0]   lw0_page,
  output logic [LINK_BITS-1:0]   lw0_data,
  output logic                   lw1_valid,
  output logic [PAGE_BITS-1:0]   lw1_page,
  output logic [LINK_BITS-1:0]   lw1_data
);

  localparam int BANK_BITS   = PAGE_BITS - INDEX_BITS;
  localparam int CHUNKS      = BEAT_BITS / 64;
  // the beat registers load in 32-bit slices, each on its own copy of advance
  localparam int SLICES      = BEAT_BITS / 32;
  localparam int ALL_COPIES  = SLICES + COPIES;
  // copies of the first-beat flag, each steering one group of about twenty selects
  localparam int HEAD_COPIES = 5;

  // Pipeline control. Each copy of advance comes from its own copy of the flush flag, so that it drives
  // about a hundred register enables of its own.
  logic                    flush;
  logic [ALL_COPIES-1:0]   flush_copy;
  logic [ALL_COPIES-1:0]   advance_all;
  logic                    flush_set;
  logic                    take_hold;
  logic                    flush_step;
  logic                    step;

  assign advance      = ~rst & ~flush & ~decide_hold & ~take_hold;
  assign advance_all  = ~flush_copy & {ALL_COPIES{~rst & ~decide_hold & ~take_hold}};
  assign advance_copy = advance_all[SLICES +: COPIES];
  assign flush_step   = ~rst & flush & ~take_hold;
  assign step         = advance | flush_step;

  // beat stages alongside the tracker's lookup, table and compare stages
  logic                    s1_valid;
  logic                    s1_first;
  logic                    s1_last;
  logic [BEAT_BITS-1:0]    s1_data;
  logic                    s2_valid;
  logic                    s2_first;
  logic                    s2_last;
  logic [BEAT_BITS-1:0]    s2_data;
  logic                    s3_valid;
  logic                    s3_first;
  logic [CHUNKS-1:0]       s3_first_chunk;
  logic [HEAD_COPIES-1:0]  s3_first_copy;
  logic                    s3_last;
  logic [BEAT_BITS-1:0]    s3_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_first       <= in_first;
      s1_last        <= in_last;
      s2_first       <= s1_first;
      s2_last        <= s1_last;
      s3_first       <= s2_first;
      s3_first_chunk <= {CHUNKS{s2_first}};
      s3_first_copy  <= {HEAD_COPIES{s2_first}};
      s3_last        <= s2_last;
    end
    for (int c = 0; c < SLICES; c++) begin
      if (advance_all[c]) begin
        s1_data[c*32 +: 32] <= in_data[c*32 +: 32];
        s2_data[c*32 +: 32] <= s1_data[c*32 +: 32];
        s3_data[c*32 +: 32] <= s2_data[c*32 +: 32];
      end
    end
  end

  // segment being written
  logic                  seg_in_order;
  logic [5:0]            seg_rotate;
  logic [7:0]            seg_skip;
  logic [7:0]            seg_left;
  logic [7:0]            seg_index;
  logic [5:0]            seg_pages;
  logic [5:0]            seg_last_index;
  logic [PAGE_BITS-1:0]  seg_page;
  logic [PAGE_BITS-1:0]  seg_last_page;
  logic [PAGE_BITS-1:0]  seg_next_page;
  logic                  seg_next_valid;
  logic [7:0]            seg_tail_bytes;
  logic [JOB_BITS-1:0]   seg_job_id;
  logic [BEAT_BITS-1:0]  residue;

  // header parameters
  logic                  header;
  logic [HEAD_COPIES-1:0] header_copy;
  logic [5:0]            hdr_rotate;
  logic [7:0]            hdr_skip;
  logic [7:0]            hdr_beats;
  logic [5:0]            hdr_pages;
  logic [7:0]            hdr_tail_bytes;

  assign header         = s3_valid & s3_first & ~flush;
  assign header_copy    = {HEAD_COPIES{s3_valid & ~flush}} & s3_first_copy;
  assign hdr_rotate     = hdr_front_trim[5:0];
  assign hdr_skip       = hdr_front_trim[13:6] + {7'd0, hdr_rotate != 6'd0};
  assign hdr_beats      = hdr_kept[13:6] + {7'd0, hdr_kept[5:0] != 6'd0};
  assign hdr_pages      = hdr_kept[13:8] + {5'd0, hdr_kept[7:0] != 8'd0};
  assign hdr_tail_bytes = hdr_kept[7:0] - 8'd1;

  // parameters in force in the decide stage
  logic                  cur_in_order;
  logic [7:0]            cur_skip;
  logic [7:0]            cur_left;
  logic [7:0]            cur_index;
  logic [5:0]            cur_pages;
  logic [PAGE_BITS-1:0]  cur_page;
  logic [PAGE_BITS-1:0]  cur_last_page;
  logic                  cur_last_streams;
  logic [PAGE_BITS-1:0]  cur_next_page;
  logic                  cur_next_valid;
  logic [7:0]            cur_tail_bytes;
  logic [JOB_BITS-1:0]   cur_job_id;

  assign cur_in_order     = header_copy[1] ? hdr_in_order : seg_in_order;
  assign cur_skip         = header_copy[1] ? hdr_skip : seg_skip;
  assign cur_left         = header_copy[1] ? (hdr_store ? hdr_beats : 8'd0) : seg_left;
  assign cur_index        = header_copy[1] ? 8'd0 : seg_index;
  assign cur_pages        = header_copy[2] ? hdr_pages : seg_pages;
  assign cur_page         = header_copy[2] ? offer0_page : seg_page;
  assign cur_last_page    = header_copy[2] ? hdr_last_page : seg_last_page;
  assign cur_last_streams = header_copy[2] ? hdr_in_order : seg_in_order;
  assign cur_next_page    = header_copy[3] ? hdr_next_page : seg_next_page;
  assign cur_next_valid   = header_copy[3] ? hdr_next_valid : seg_next_valid;
  assign cur_tail_bytes   = header_copy[3] ? hdr_tail_bytes : seg_tail_bytes;
  assign cur_job_id       = header_copy[3] ? hdr_job_id : seg_job_id;

  // choose the output beat and its page
  logic                  emit;
  logic                  page_start;
  logic                  last_page_start;
  logic                  new_page;
  logic                  before_last_page_end;
  logic [PAGE_BITS-1:0]  out_page;
  logic [PAGE_BITS-1:0]  final_page;

  assign emit = flush | (s3_valid & (cur_skip == 8'd0) & (cur_left != 8'd0));

  assign page_start           = (cur_index[1:0] == 2'd0) & (cur_index != 8'd0);
  assign last_page_start      = page_start & (cur_index[7:2] == cur_pages - 6'd1);
  // the last page of an in-order segment streams too
  assign new_page             = page_start & (~last_page_start | cur_last_streams);
  assign before_last_page_end = ~cur_last_streams & (cur_pages > 6'd1) & (cur_index[1:0] == 2'd3) &
                                (cur_index[7:2] == cur_pages - 6'd2);
  assign out_page             = new_page ? offer0_page : (last_page_start ? cur_last_page : cur_page);
  assign final_page           = (last_page_start & cur_last_streams) ? offer0_page : cur_last_page;

  // A middle page is taken from offer 0 as its first beat leaves. The header never takes one here, so
  // the wait is found from the segment registers alone and stays off the decide stage's paths.
  logic                  seg_emit;
  logic                  seg_new_page;

  assign seg_emit     = flush | ((seg_skip == 8'd0) & (seg_left != 8'd0));
  assign seg_new_page = (seg_index[1:0] == 2'd0) & (seg_index != 8'd0) &
                        ((seg_index[7:2] != seg_last_index) | seg_in_order);
  assign take_hold    = (flush | (s3_valid & ~s3_first)) & seg_emit & seg_new_page & ~offer0_valid;
  assign stream_take  = step & emit & new_page;

  // the segment's last beat leaves a residue that needs one more beat out
  assign flush_set = s3_valid & s3_last & (cur_left != {7'd0, emit});

  // Realign a front-trimmed segment to byte 0. A header beat with a rotation is always held back as
  // the residue, so the shifter takes the segment's own rotation, and an emitted header beat goes out
  // as it is. The choice of the output is made per 64-bit chunk from its own copies of the flags.
  logic [BEAT_BITS-1:0] joined;
  logic [BEAT_BITS-1:0] out_data;
  logic [CHUNKS-1:0]    seg_straight;

  assign joined = BEAT_BITS'({s3_data, residue} >> {seg_rotate, 3'b000});

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      out_data[c*64 +: 64] = ((s3_first_chunk[c] & ~flush) | seg_straight[c]) ? s3_data[c*64 +: 64]
                                                                              : joined[c*64 +: 64];
    end
  end

  // link entries
  logic [LINK_BITS-1:0] full_link;
  logic [LINK_BITS-1:0] last_link;
  logic                 next_lw0_valid;
  logic                 next_lw1_valid;
  logic [PAGE_BITS-1:0] next_lw0_page;
  logic [PAGE_BITS-1:0] next_lw1_page;

  assign full_link      = {10'd0, 8'd255, 1'b1, new_page ? offer0_page : cur_last_page};
  assign last_link      = {10'd0, cur_tail_bytes, cur_next_valid, cur_next_page};
  assign next_lw0_valid = step & ((header & hdr_relink) | (emit & (new_page | before_last_page_end)));
  assign next_lw1_valid = step & emit & (cur_left == 8'd1);
  assign next_lw0_page  = header_copy[3] ? hdr_relink_page : cur_page;
  assign next_lw1_page  = final_page;

  // register the write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid     <= 1'b0;
      spine_job_valid <= 1'b0;
      lw0_valid       <= 1'b0;
      lw1_valid       <= 1'b0;
    end else begin
      spine_valid     <= step & emit;
      spine_job_valid <= step & emit & cur_in_order;
      lw0_valid       <= next_lw0_valid;
      lw1_valid       <= next_lw1_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_page     <= out_page;
    spine_beat     <= cur_index[1:0];
    spine_data     <= out_data;
    spine_job_id   <= cur_job_id;
    spine_job_beat <= cur_index;
    lw0_page       <= next_lw0_page;
    lw0_data       <= header_copy[3] ? hdr_relink_data : full_link;
    lw1_page       <= next_lw1_page;
    lw1_data       <= last_link;
  end

  // follow the segment across its beats
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_skip   <= '0;
      seg_left   <= '0;
      seg_index  <= '0;
      flush      <= 1'b0;
      flush_copy <= '0;
    end else begin
      // each copy loads through its own gate, so that no net drives all of them
      flush_copy <= (flush_copy & {ALL_COPIES{~flush_step}}) | (advance_all & {ALL_COPIES{flush_set}});
      if (flush_step) begin
        flush <= 1'b0;
      end
      if (step & (s3_valid | flush)) begin
        seg_skip  <= cur_skip - {7'd0, ~emit & (cur_skip != 8'd0)};
        seg_left  <= cur_left - {7'd0, emit};
        seg_index <= cur_index + {7'd0, emit};
      end
      if (advance & flush_set) begin
        flush <= 1'b1;
      end
    end
  end

  // The pages have a reset because the spine's bank decode reads them
  // between segments.
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_page      <= '0;
      seg_last_page <= '0;
    end else if (step & (s3_valid | flush)) begin
      seg_page      <= out_page;
      seg_last_page <= final_page;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < SLICES; c++) begin
      if (advance_all[c] & s3_valid) begin
        residue[c*32 +: 32] <= s3_data[c*32 +: 32];
      end
    end
    if (advance & header_copy[4]) begin
      seg_in_order     <= hdr_in_order;
      seg_rotate       <= hdr_rotate;
      seg_straight     <= {CHUNKS{hdr_rotate == 6'd0}};
      seg_pages        <= hdr_pages;
      seg_last_index   <= hdr_pages - 6'd1;
      seg_next_page    <= hdr_next_page;
      seg_next_valid   <= hdr_next_valid;
      seg_tail_bytes   <= hdr_tail_bytes;
      seg_job_id       <= hdr_job_id;
    end
  end

  // The bank that the segment's next beat writes, unless it starts a page
  // from offer 0: the current page's, or the segment's tail page's. It is
  // registered with the segment registers, from the same step.
  logic [7:0] step_index;
  logic [7:0] step_left;
  logic       step_same;
  logic       step_tail;

  // the bank of this beat's page, as out_page has it outside a header, and the
  // segment registers after the beat; outside a header a step emits exactly
  // when seg_emit is set, which keeps the decide stage off these registers
  logic                 step_starts;
  logic [NUM_BANKS-1:0] step_bank;

  assign step_starts = (seg_index[1:0] == 2'd0) & (seg_index != 8'd0);
  assign step_bank   = ~step_starts ? NUM_BANKS'(1) << seg_page[PAGE_BITS-1:INDEX_BITS]
                     : (((seg_index[7:2] == seg_last_index) & ~seg_in_order)
                        ? NUM_BANKS'(1) << seg_last_page[PAGE_BITS-1:INDEX_BITS] : offer0_bank);
  assign step_index = seg_index + {7'd0, seg_emit};
  assign step_left  = seg_left - {7'd0, seg_emit};
  assign step_same  = (step_left != 8'd0) & (step_index[1:0] != 2'd0);
  assign step_tail  = (step_left != 8'd0) & (step_index[1:0] == 2'd0) & (step_index != 8'd0) &
                      (step_index[7:2] == seg_last_index) & ~seg_in_order;

  // the spine page's bank, decoded into its own register for the drain's read
  // rule, which qualifies it with spine_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      spine_banks <= '0;
    end else begin
      spine_banks <= NUM_BANKS'(1) << out_page[PAGE_BITS-1:INDEX_BITS];
    end
  end

  // The banks for the beat moving are registered every cycle (after a header
  // the next beat stays in the first page, from offer 0, even for a segment
  // of one beat), beside the last value and a flag that the beat moved, so
  // that the step itself, which comes late, reaches a single register. The
  // drain picks between the two with the flag at the end of its read rule.
  logic [NUM_BANKS-1:0] next_banks;

  always_ff @(posedge clk) begin
    if (rst) begin
      moved_banks <= '0;
      held_banks  <= '0;
      banks_moved <= 1'b0;
    end else begin
      moved_banks <= header_copy[1] ? offer0_bank
                     : ((step_same ? step_bank : '0)
                      | (step_tail ? NUM_BANKS'(1) << seg_last_page[PAGE_BITS-1:INDEX_BITS] : '0));
      held_banks  <= next_banks;
      banks_moved <= step & (s3_valid | flush);
    end
  end

  assign next_banks = banks_moved ? moved_banks : held_banks;

  // Link writes waiting in each bank, assuming the bank writes one a cycle. The decide stage reads the
  // flags from flops, so both outcomes of this cycle are registered: the beat in the decide stage moves
  // (its writes counted whether or not the tracker keeps the segment) or it stays.
  logic                  may_emit;
  logic                  may_lw0;
  logic                  may_lw1;
  logic [2:0]            link_count      [NUM_BANKS];
  logic [2:0]            link_count_next [NUM_BANKS];
  logic [2:0]            count_if_moved  [NUM_BANKS];
  logic [2:0]            count_if_held   [NUM_BANKS];
  logic [NUM_BANKS-1:0]  busy_if_moved;
  logic [NUM_BANKS-1:0]  busy_if_held;
  logic [NUM_BANKS-1:0]  pending_if_moved;
  logic [NUM_BANKS-1:0]  pending_if_held;
  logic                  moved;

  assign may_emit = flush | (s3_valid & (cur_skip == 8'd0) & ((header_copy[0] ? hdr_beats : seg_left) != 8'd0));
  assign may_lw0  = (header_copy[0] & hdr_may_relink) | (may_emit & (new_page | before_last_page_end));
  assign may_lw1  = may_emit & ((header_copy[0] ? hdr_beats : seg_left) == 8'd1);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      link_count_next[b] = link_count[b]
                         + {2'd0, lw0_valid & (lw0_page[PAGE_BITS-1 -: BANK_BITS] == BANK_BITS'(b))}
                         + {2'd0, lw1_valid & (lw1_page[PAGE_BITS-1 -: BANK_BITS] == BANK_BITS'(b))}
                         - {2'd0, link_count[b] != 3'd0};
      count_if_held[b]   = link_count_next[b] - {2'd0, link_count_next[b] != 3'd0};
      count_if_moved[b]  = count_if_held[b]
                         + {2'd0, may_lw0 & (next_lw0_page[PAGE_BITS-1 -: BANK_BITS] == BANK_BITS'(b))}
                         + {2'd0, may_lw1 & (next_lw1_page[PAGE_BITS-1 -: BANK_BITS] == BANK_BITS'(b))};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      moved            <= 1'b0;
      busy_if_moved    <= '0;
      busy_if_held     <= '0;
      pending_if_moved <= '0;
      pending_if_held  <= '0;
    end else begin
      moved <= step;
      for (int b = 0; b < NUM_BANKS; b++) begin
        busy_if_moved[b]    <= count_if_moved[b] >= 3'd2;
        busy_if_held[b]     <= count_if_held[b] >= 3'd2;
        pending_if_moved[b] <= count_if_moved[b] != 3'd0;
        pending_if_held[b]  <= count_if_held[b] != 3'd0;
      end
    end
  end

  assign link_busy    = moved ? busy_if_moved : busy_if_held;
  assign link_pending = moved ? pending_if_moved : pending_if_held;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        link_count[b] <= '0;
      end else begin
        link_count[b] <= link_count_next[b];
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

  // the flush slot carries only the segment's last beat
  assert property (@(posedge clk) disable iff (rst | ~checked) ~flush | ((seg_skip == 8'd0) & (seg_left == 8'd1)));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(lw0_valid & lw1_valid & (lw0_page == lw1_page)));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(stream_take & ~offer0_valid));

  // A segment's next page is reserved, so a wait for offer 0 lasts a cycle at a time: never more
  // than TAKE_WAIT_MAX cycles in a row.
  localparam int TAKE_WAIT_MAX = 3;
  logic [2:0] take_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_wait <= '0;
    end else if (take_hold) begin
      take_wait <= (take_wait == 3'd7) ? take_wait : take_wait + 3'd1;
    end else begin
      take_wait <= '0;
    end
  end

  offer_comes: assert property (@(posedge clk) disable iff (rst | ~checked) take_wait <= 3'(TAKE_WAIT_MAX));
  assert property (@(posedge clk) disable iff (rst | ~checked) flush_copy == {ALL_COPIES{flush}});

endmodule
