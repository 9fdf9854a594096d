// Payload bank
module rbm_bank
  import rbm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 link_clear,
  input  logic [INDEX_BITS-1:0] link_clear_index,

  input  logic                 spine_valid,
  input  logic [PAGE_BITS-1:0] spine_page,
  input  logic [1:0]           spine_beat,
  input  logic [BEAT_BITS-1:0] spine_data,

  input  logic                 prd_valid,
  input  logic [PAGE_BITS-1:0] prd_page,
  input  logic [1:0]           prd_beat,
  input  logic [BEAT_BITS-1:0] prd_chain_in,
  output logic [BEAT_BITS-1:0] prd_chain_out,
  output logic                 prd_rvalid,

  input  logic                 lw0_valid,
  input  logic [PAGE_BITS-1:0] lw0_page,
  input  logic [LINK_BITS-1:0] lw0_data,
  input  logic                 lw1_valid,
  input  logic [PAGE_BITS-1:0] lw1_page,
  input  logic [LINK_BITS-1:0] lw1_data,
  output logic                 lw_done,
  output logic [PAGE_BITS-1:0] lw_done_page,

  input  logic                 lra_valid,
  input  logic [PAGE_BITS-1:0] lra_page,
  output logic                 lra_grant,
  output logic                 lra_rvalid,
  input  logic                 lrb_valid,
  input  logic [PAGE_BITS-1:0] lrb_page,
  output logic                 lrb_grant,
  output logic                 lrb_rvalid,
  output logic [LINK_BITS-1:0] lr_rdata
);

  localparam int LANES      = BEAT_BITS / LANE_BITS;
  localparam int LINK_DEPTH = 4;

  // A link entry is zero above its byte count, so only the low bits are
  // queued and read back.
  localparam int LINK_USED  = 18;

  localparam logic [PAGE_BITS-INDEX_BITS-1:0] BANK_ID = (PAGE_BITS-INDEX_BITS)'(BANK);

  // write register
  logic                 write_load;
  logic                 write_valid;
  logic [7:0]           write_addr;
  logic [BEAT_BITS-1:0] write_data;
  logic                 write_clk;

  assign write_load = spine_valid && spine_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID;

  // payload read request
  logic       read_go;
  logic [7:0] read_addr;

  // The write register holds its beat while the drain reads the bank, and
  // writes it in the first cycle without a read. The drain reads no bank
  // whose write register the spine loads while it holds a beat, nor the
  // held beat's address (the assertions below), so a read always takes the
  // macros and the address follows the read alone.
  logic       read_here;
  logic       do_write;

  assign read_here = prd_valid && prd_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID;
  assign do_write  = write_valid && !read_here;
  assign read_go   = read_here;
  assign read_addr = {prd_page[INDEX_BITS-1:0], prd_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load || (write_valid && read_here);
    end
  end

  // the address stays while a beat is held
  always_ff @(posedge clk) begin
    if (write_load || !write_valid) begin
      write_addr <= {spine_page[INDEX_BITS-1:0], spine_beat};
    end
  end

  rbm_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_load),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= spine_data;
  end

  // payload macros
  logic                 ram_ce;
  logic [7:0]           ram_addr;
  logic [BEAT_BITS-1:0] ram_rdata;

  assign ram_ce   = write_valid || read_here;
  assign ram_addr = read_here ? read_addr : write_addr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rbm_payload_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (do_write),
      .addr  (ram_addr),
      .wdata (write_data[lane*LANE_BITS +: LANE_BITS]),
      .rdata (ram_rdata[lane*LANE_BITS +: LANE_BITS])
    );
  end

  // read register
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      prd_rvalid   <= 1'b0;
    end else begin
      read_pending <= read_go;
      prd_rvalid   <= read_pending;
    end
  end

  rbm_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  logic [BEAT_BITS-1:0] prd_rdata;

  always_ff @(posedge read_clk) begin
    prd_rdata <= ram_rdata;
  end

  // Put the beat on the read chain only while it is valid, so that the banks
  // share one bus to the drain.
  assign prd_chain_out = prd_chain_in | (prd_rvalid ? prd_rdata : '0);

  // Link write queue. The tail is kept one-hot with its successor, so the
  // entry enables are two gates after the late bank compare.
  logic [INDEX_BITS-1:0] link_index [LINK_DEPTH];
  logic [LINK_USED-1:0]  link_entry [LINK_DEPTH];
  logic [1:0]            link_head;
  logic [LINK_DEPTH-1:0] link_tail;
  logic [LINK_DEPTH-1:0] link_after;
  logic [2:0]            link_count;
  logic                  link_push0;
  logic                  link_push1;
  logic                  link_write;

  assign link_push0 = lw0_valid && lw0_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID;
  assign link_push1 = lw1_valid && lw1_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID;
  assign link_write = link_count != 3'd0;
  assign link_after = {link_tail[LINK_DEPTH-2:0], link_tail[LINK_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      link_head  <= '0;
      link_tail  <= LINK_DEPTH'(1);
      link_count <= '0;
    end else begin
      link_head  <= link_head + {1'b0, link_write};
      link_count <= link_count + {2'b0, link_push0} + {2'b0, link_push1} - {2'b0, link_write};
      if (link_push0 && link_push1) begin
        link_tail <= {link_after[LINK_DEPTH-2:0], link_after[LINK_DEPTH-1]};
      end else if (link_push0 || link_push1) begin
        link_tail <= link_after;
      end
    end
  end

  // the second link of a cycle takes the entry after the first
  always_ff @(posedge clk) begin
    for (int e = 0; e < LINK_DEPTH; e++) begin
      if (link_push1 && (link_push0 ? link_after[e] : link_tail[e])) begin
        link_index[e] <= lw1_page[INDEX_BITS-1:0];
        link_entry[e] <= lw1_data[LINK_USED-1:0];
      end else if (link_push0 && link_tail[e]) begin
        link_index[e] <= lw0_page[INDEX_BITS-1:0];
        link_entry[e] <= lw0_data[LINK_USED-1:0];
      end
    end
  end

  // link read grants, drain first, only in a cycle without a link write
  logic lra_here;
  logic lrb_here;

  assign lra_here  = lra_valid && lra_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID;
  assign lrb_here  = lrb_valid && lrb_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID;
  assign lra_grant = lra_here && !link_write;
  assign lrb_grant = lrb_here && !link_write && !lra_here;

  // link macro
  logic                  link_ce;
  logic [INDEX_BITS-1:0] link_addr;
  logic [LINK_BITS-1:0]  link_rdata;

  assign link_ce = link_write || lra_grant || lrb_grant;

  always_comb begin
    if (link_write) begin
      link_addr = link_index[link_head];
    end else if (lra_grant) begin
      link_addr = lra_page[INDEX_BITS-1:0];
    end else begin
      link_addr = lrb_page[INDEX_BITS-1:0];
    end
  end

  // Register the macro's inputs. The macro is clocked ahead of the registers,
  // so a grant could not reach it in its own cycle. The read data then comes
  // straight from the macro, which holds it through the return cycle, and a
  // read still returns two cycles after its grant.
  logic                  ram_link_ce;
  logic                  ram_link_we;
  logic [INDEX_BITS-1:0] ram_link_addr;
  logic [LINK_BITS-1:0]  ram_link_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_link_ce <= 1'b0;
      ram_link_we <= 1'b0;
    end else begin
      ram_link_ce <= link_ce;
      ram_link_we <= link_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_link_addr  <= link_addr;
    ram_link_wdata <= LINK_BITS'(link_entry[link_head]);
  end

  // Write zeros to every link word while the clear runs after a core reset,
  // so that no read returns a word that was never written. The bank is held
  // in reset meanwhile, so its own accesses are idle. The clear is registered
  // here, beside the macro, and runs a cycle behind the top's count, as the
  // bank's reset does.
  logic                  clear_q;
  logic [INDEX_BITS-1:0] clear_index_q;
  logic                  macro_link_ce;
  logic                  macro_link_we;
  logic [INDEX_BITS-1:0] macro_link_addr;
  logic [LINK_BITS-1:0]  macro_link_wdata;

  always_ff @(posedge clk) begin
    clear_q       <= link_clear;
    clear_index_q <= link_clear_index;
  end

  assign macro_link_ce    = ram_link_ce | clear_q;
  assign macro_link_we    = ram_link_we | clear_q;
  assign macro_link_addr  = clear_q ? clear_index_q : ram_link_addr;
  assign macro_link_wdata = clear_q ? '0 : ram_link_wdata;

  rbm_link_ram u_link_ram (
    .clk   (clk),
    .ce    (macro_link_ce),
    .we    (macro_link_we),
    .addr  (macro_link_addr),
    .wdata (macro_link_wdata),
    .rdata (link_rdata)
  );

  // link write done and read return
  logic lra_pending;
  logic lrb_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      lw_done     <= 1'b0;
      lra_pending <= 1'b0;
      lrb_pending <= 1'b0;
      lra_rvalid  <= 1'b0;
      lrb_rvalid  <= 1'b0;
    end else begin
      lw_done     <= link_write;
      lra_pending <= lra_grant;
      lrb_pending <= lrb_grant;
      lra_rvalid  <= lra_pending;
      lrb_rvalid  <= lrb_pending;
    end
  end

  logic [INDEX_BITS-1:0] done_index;

  always_ff @(posedge clk) begin
    done_index <= link_index[link_head];
  end

  assign lw_done_page = {BANK_ID, done_index};
  assign lr_rdata     = LINK_BITS'(link_rdata[LINK_USED-1:0]);

  // Checks start at the first reset, since the state before it is undefined.
  /* verilator lint_off PROCASSINIT */
  logic checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // checks
  // Checks wait while the reset is unknown, as it is before the synchronizer
  // settles in a four-state start.
  link_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    link_count + {2'b0, link_push0} + {2'b0, link_push1} - {2'b0, link_write} <= 3'(LINK_DEPTH));

  link_upper_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    (!lw0_valid || lw0_data[LINK_BITS-1:LINK_USED] == '0) && (!lw1_valid || lw1_data[LINK_BITS-1:LINK_USED] == '0));

  read_upper_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !(lra_rvalid || lrb_rvalid) || link_rdata[LINK_BITS-1:LINK_USED] == '0);

  // the clear runs only while the bank is in reset with its own port idle
  link_clear_alone: assert property (@(posedge clk)
    !checked || !clear_q || (rst && !ram_link_ce && !ram_link_we));

  read_never_refused: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !(read_here && write_valid && write_load));

  read_not_held_beat: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !(read_here && write_valid && read_addr == write_addr));

endmodule
