// Segment ingress
module rbm_ingress
  import rbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  seg_tvalid,
  output logic                  seg_tready,
  input  logic [BEAT_BITS-1:0]  seg_tdata,
  input  logic                  seg_tlast,
  // bits 63:58 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [USER_BITS-1:0]  seg_tuser,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  cfg_enable,
  input  logic                  drop_room,
  output logic                  accept_first,

  input  logic                  advance,
  input  logic                  header_young,
  output logic                  late_bad,
  output logic                  beat_valid,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic [CTX_BITS-1:0]   beat_ctx,
  output logic [SEQ_BITS-1:0]   beat_seq,
  output logic [LEN_BITS-1:0]   beat_len,
  output logic                  beat_open,
  output logic [TAG_BITS-1:0]   beat_tag,
  output logic                  beat_bad,

  output logic                  ev_error
);

  localparam int SIDE_BITS = 58;

  // skid buffer of port beats
  logic [BEAT_BITS-1:0] buffer_data [2];
  logic [SIDE_BITS-1:0] buffer_side [2];
  logic [1:0]           buffer_last;
  logic                 write_slot;
  logic                 read_slot;
  logic [1:0]           buffer_count;
  logic [1:0]           buffer_count_next;
  logic                 ready_q;
  logic                 accept;
  logic                 port_first;
  logic                 port_first_next;
  logic                 pop;

  assign seg_tready   = ready_q & ~rst;
  assign accept       = seg_tvalid & seg_tready;
  assign accept_first = accept & port_first;

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_data[write_slot] <= seg_tdata;
      buffer_side[write_slot] <= seg_tuser[SIDE_BITS-1:0];
      buffer_last[write_slot] <= seg_tlast;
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

  assign head_data    = buffer_data[read_slot];
  assign head_side    = buffer_side[read_slot];
  assign head_last    = buffer_last[read_slot];
  assign head_present = buffer_count != 2'd0;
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
  assign bubble = first & ahead_header & (ahead_ctx == head_ctx);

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
  assign beat_seq   = head_side[38:7];
  assign beat_len   = head_len;
  assign beat_open  = head_side[53];
  assign beat_tag   = head_side[57:54];
  assign beat_bad   = head_bad | mismatch;
  assign pop        = send | (head_present & skip_rest & ~padding);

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

  // buffer pointers and ready
  assign buffer_count_next = buffer_count + {1'b0, accept} - {1'b0, pop};
  assign port_first_next   = accept ? seg_tlast : port_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      buffer_count <= '0;
      port_first   <= 1'b1;
      ready_q      <= 1'b0;
    end else begin
      if (accept) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      buffer_count <= buffer_count_next;
      port_first   <= port_first_next;
      ready_q      <= (buffer_count_next < 2'd2) & ~(port_first_next & (~cfg_enable | ~drop_room));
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

  assert property (@(posedge clk) disable iff (rst | ~checked) ~(accept & (buffer_count == 2'd2)));
  assert property (@(posedge clk) disable iff (rst | ~checked) ~(padding & skip_rest));

endmodule
