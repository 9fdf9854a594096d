// Segment ingress
module rbm_ingress
  import rbm_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,

  input  logic                  seg_tvalid,
  output logic                  seg_tready,
  input  logic [BEAT_BITS-1:0]  seg_tdata,
  input  logic                  seg_tlast,
  // bits 63:58 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [USER_BITS-1:0]  seg_tuser,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  cfg_enable,
  input  logic                  drop_room_one,
  input  logic                  drop_room_two,
  input  logic                  exp_full,
  input  logic                  hold_first,
  output logic                  accept_first,

  input  logic                  advance,
  input  logic [COPIES-1:0]     advance_copy,
  input  logic                  header_young,
  output logic                  late_bad,
  output logic                  beat_valid,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic [CTX_BITS-1:0]   beat_ctx,
  output logic [CTX_BITS-1:0]   read_ctx,
  output logic [CTX_BITS-1:0]   match_ctx,
  output logic [SEQ_BITS-1:0]   beat_seq,
  output logic [LEN_BITS-1:0]   beat_len,
  output logic                  beat_open,
  output logic [TAG_BITS-1:0]   beat_tag,
  output logic                  beat_bad,

  output logic                  ev_error
);

  localparam int SIDE_BITS  = 58;
  localparam int SLICE_BITS = BEAT_BITS / COPIES;

  // skid buffer: the head beat and one beat behind it
  logic                 main_valid;
  logic [BEAT_BITS-1:0] main_data;
  logic [SIDE_BITS-1:0] main_side;
  logic [CTX_BITS-1:0]  main_read_ctx;
  logic [CTX_BITS-1:0]  main_match_ctx;
  logic                 main_last;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic [SIDE_BITS-1:0] skid_side;
  logic                 skid_last;
  logic                 ready_q;
  logic                 accept;
  logic                 port_first;
  logic                 port_first_next;
  logic                 pop;
  logic                 main_load;
  logic [COPIES-1:0]    main_load_copy;

  assign seg_tready   = ready_q & ~port_rst;
  assign accept       = seg_tvalid & seg_tready;
  assign accept_first = accept & port_first;
  assign main_load    = ~main_valid | pop;

  // the skid register follows the port while it is empty
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= seg_tdata;
      skid_side <= seg_tuser[SIDE_BITS-1:0];
      skid_last <= seg_tlast;
    end
  end

  // The head loads in slices, each on its own copy of advance, to keep the load on each copy low. The
  // last slice also carries the sideband.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (main_load_copy[c]) begin
        main_data[c*SLICE_BITS +: SLICE_BITS] <= skid_valid ? skid_data[c*SLICE_BITS +: SLICE_BITS]
                                                            : seg_tdata[c*SLICE_BITS +: SLICE_BITS];
      end
    end
    // The context is copied for the table read and for the compares with the stages ahead, since the
    // read alone drives five macros and a table of 128 flags.
    if (main_load_copy[COPIES-1]) begin
      main_side      <= skid_valid ? skid_side : seg_tuser[SIDE_BITS-1:0];
      main_read_ctx  <= skid_valid ? skid_side[6:0] : seg_tuser[6:0];
      main_match_ctx <= skid_valid ? skid_side[6:0] : seg_tuser[6:0];
      main_last      <= skid_valid ? skid_last : seg_tlast;
    end
  end

  // decode the beat at the head
  logic [BEAT_BITS-1:0] head_data;
  logic [SIDE_BITS-1:0] head_side;
  logic                 head_last;
  logic                 head_present;
  logic [LEN_BITS-1:0]  head_len;
  logic [CTX_BITS-1:0]  head_ctx;
  logic [7:0]           head_beats;
  logic                 head_bad;

  assign head_data    = main_data;
  assign head_side    = main_side;
  assign head_last    = main_last;
  assign head_present = main_valid;
  assign head_ctx     = head_side[6:0];
  assign head_len     = head_side[52:39];
  assign head_beats   = head_len[13:6] + {7'd0, head_len[5:0] != 6'd0};
  assign head_bad     = (head_len == '0) | (head_len > LEN_BITS'(MAX_LEN));

  // segment state at the output
  logic                 in_segment;
  logic                 segment_bad;
  logic [7:0]           beats_left;
  logic [7:0]           pad_left;
  logic                 skip_rest;
  logic                 ahead_header;
  logic [CTX_BITS-1:0]  ahead_ctx;

  logic                 first;
  logic                 current_bad;
  logic [7:0]           remaining;
  logic                 count_last;
  logic                 padding;
  logic                 bubble;
  logic                 early_last;
  logic                 late_last;
  logic                 mismatch;
  logic                 cut_short;
  logic                 send;

  assign first       = ~in_segment;
  assign current_bad = first ? head_bad : segment_bad;
  assign remaining   = first ? head_beats : beats_left;
  assign count_last  = remaining == 8'd1;
  assign padding     = pad_left != 8'd0;

  // hold a header that would follow a header of its own context
  assign bubble = first & ahead_header & (ahead_ctx == main_match_ctx);

  // A segment whose last beat disagrees with its length is dropped while its header has not reached
  // the decide stage. Later than that it is completed with empty beats or cut at its length instead.
  assign early_last = ~padding & ~current_bad & head_last & ~count_last;
  assign late_last  = ~padding & ~current_bad & ~head_last & count_last;
  assign mismatch   = early_last | late_last;
  assign cut_short  = early_last & (first | header_young);
  assign send       = advance & head_present & ~padding & ~skip_rest & ~bubble;
  assign late_bad   = send & ~first & mismatch & header_young;

  assign beat_valid = padding | (head_present & ~skip_rest & ~bubble);
  assign beat_first = ~padding & first;
  assign beat_last  = padding ? (pad_left == 8'd1) : (current_bad ? head_last : (count_last | cut_short));
  assign beat_data  = padding ? '0 : head_data;
  assign beat_ctx   = head_ctx;
  assign read_ctx   = main_read_ctx;
  assign match_ctx  = main_match_ctx;
  assign beat_seq   = head_side[38:7];
  assign beat_len   = head_len;
  assign beat_open  = head_side[53];
  assign beat_tag   = head_side[57:54];
  assign beat_bad   = head_bad | mismatch;
  assign pop        = send | (head_present & skip_rest & ~padding);

  // the same decision on each copy of advance
  logic send_ready;

  assign send_ready     = head_present & ~padding & ~skip_rest & ~bubble;
  assign main_load_copy = {COPIES{~main_valid | (head_present & skip_rest & ~padding)}} |
                          (advance_copy & {COPIES{send_ready}});

  always_ff @(posedge clk) begin
    if (rst) begin
      in_segment   <= 1'b0;
      segment_bad  <= 1'b0;
      beats_left   <= '0;
      pad_left     <= '0;
      skip_rest    <= 1'b0;
      ahead_header <= 1'b0;
      ahead_ctx    <= '0;
      ev_error     <= 1'b0;
    end else begin
      ev_error <= 1'b0;

      // follow the beat sent into the lookup stage
      if (advance) begin
        ahead_header <= beat_valid & beat_first;
        ahead_ctx    <= head_ctx;
      end

      // count beats against the length
      if (send) begin
        in_segment <= ~beat_last;
        beats_left <= remaining - 8'd1;
        if (first) begin
          segment_bad <= head_bad;
        end
        if (early_last & ~cut_short) begin
          pad_left <= remaining - 8'd1;
        end
        if (late_last) begin
          skip_rest <= 1'b1;
        end
        ev_error <= (first & head_bad) | mismatch;
      end

      // fill a short segment with empty beats
      if (advance & padding) begin
        pad_left <= pad_left - 8'd1;
        if (pad_left == 8'd1) begin
          in_segment <= 1'b0;
        end
      end

      // discard beats past the length up to the port's last beat
      if (head_present & skip_rest & ~padding & head_last) begin
        skip_rest <= 1'b0;
      end
    end
  end

  // Take a first beat only with drop room for its segment and a free report entry, and not while the
  // tracker reclaims pages, whose drop reports need room that no new segment has claimed. The room
  // for this cycle's first beat is chosen last, so that seg_tvalid passes few gates before the ready
  // flop.
  logic                 skid_valid_next;
  logic                 main_valid_next;
  logic                 first_room;

  assign skid_valid_next = skid_valid ? ~main_load : (accept & ~main_load);
  assign main_valid_next = ~main_load | skid_valid | accept;
  assign port_first_next = accept ? seg_tlast : port_first;
  assign first_room      = cfg_enable & ~exp_full & ~hold_first & (accept_first ? drop_room_two : drop_room_one);

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_first <= 1'b1;
      ready_q    <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      port_first <= port_first_next;
      ready_q    <= ~skid_valid_next & ~(port_first_next & ~first_room);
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

  assert property (@(posedge clk) disable iff (rst | ~checked) ~(accept & skid_valid));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(padding & skip_rest));
  assert property (@(posedge clk) disable iff (rst | ~checked) main_load_copy == {COPIES{main_load}});
  assert property (@(posedge clk) disable iff (rst | ~checked)
    ~main_valid | ((main_read_ctx == head_ctx) & (main_match_ctx == head_ctx)));

endmodule
