diff -ruN a/rtl/rbm.sv b/rtl/rbm.sv
--- a/rtl/rbm.sv
+++ b/rtl/rbm.sv
@@ -62,21 +62,44 @@
   );
 
   // Register a copy of the core reset for each unit and bank, so that no
-  // reset net spans the die or drives every flop. The units enter and leave
-  // reset one cycle after core_rst, which still gates the handshake outputs
-  // from the synchronizer's edge.
+  // reset net spans the die or drives every flop. The units enter reset one
+  // cycle after core_rst, which still gates the handshake outputs from the
+  // synchronizer's edge, and leave it one cycle after the memory clear.
   logic                 allocator_rst;
   logic [NUM_BANKS-1:0] bank_rst;
   logic                 drain_rst;
   logic                 apb_core_rst;
+  logic                 clear_rst;
+  logic                 core_hold;
 
   always_ff @(posedge clk) begin
-    allocator_rst <= core_rst;
-    bank_rst      <= {NUM_BANKS{core_rst}};
-    drain_rst     <= core_rst;
-    apb_core_rst  <= core_rst;
+    allocator_rst <= core_hold;
+    bank_rst      <= {NUM_BANKS{core_hold}};
+    drain_rst     <= core_hold;
+    apb_core_rst  <= core_hold;
+    clear_rst     <= core_rst;
   end
 
+  // Clear the table and link memories after a core reset, one word a cycle
+  // in each, and hold the units in reset until the clear ends. A table or
+  // link read then never returns a word that was not written since the
+  // reset. The link memories have half as many words and take each twice.
+  logic                memory_clear;
+  logic [CTX_BITS-1:0] clear_index;
+
+  always_ff @(posedge clk) begin
+    if (clear_rst) begin
+      memory_clear <= 1'b1;
+      clear_index  <= '0;
+    end else if (memory_clear) begin
+      memory_clear <= clear_index != '1;
+      clear_index  <= clear_index + 1'b1;
+    end
+  end
+
+  // clear_rst covers the cycle between a one-cycle core_rst and the clear
+  assign core_hold = core_rst | clear_rst | memory_clear;
+
   // chains are stitched after placement
   assign scan_out = '0;
 
@@ -95,6 +118,7 @@
   // page offers and reservation
   logic                  offer0_valid;
   logic [PAGE_BITS-1:0]  offer0_page;
+  logic [NUM_BANKS-1:0]  offer0_bank;
   logic                  offer1_valid;
   logic [PAGE_BITS-1:0]  offer1_page;
   logic [COUNT_BITS-1:0] avail;
@@ -117,6 +141,10 @@
   logic                  spine_job_valid;
   logic [JOB_BITS-1:0]   spine_job_id;
   logic [JBEAT_BITS-1:0] spine_job_beat;
+  logic [NUM_BANKS-1:0]  moved_banks;
+  logic [NUM_BANKS-1:0]  held_banks;
+  logic                  banks_moved;
+  logic [NUM_BANKS-1:0]  spine_banks;
 
   // link writes
   logic                  lw0_valid;
@@ -152,6 +180,7 @@
   logic                  drain_free_valid;
   logic [PAGE_BITS-1:0]  drain_free_page;
   logic [NUM_BANKS-1:0]  drain_busy;
+  logic [NUM_BANKS-1:0]  drain_here;
 
   // payload reads
   logic                  prd_valid;
@@ -175,7 +204,10 @@
     .NUM_BANKS (NUM_BANKS)
   ) u_front (
     .clk             (clk),
-    .rst             (core_rst),
+    .rst             (core_hold),
+    .port_rst        (core_rst),
+    .table_clear     (memory_clear),
+    .table_clear_index (clear_index),
     .seg_tvalid      (seg_tvalid),
     .seg_tready      (seg_tready),
     .seg_tdata       (seg_tdata),
@@ -188,6 +220,7 @@
     .cfg_floor       (cfg_floor),
     .offer0_valid    (offer0_valid),
     .offer0_page     (offer0_page),
+    .offer0_bank     (offer0_bank),
     .offer1_valid    (offer1_valid),
     .offer1_page     (offer1_page),
     .avail           (avail),
@@ -206,6 +239,10 @@
     .spine_job_valid (spine_job_valid),
     .spine_job_id    (spine_job_id),
     .spine_job_beat  (spine_job_beat),
+    .moved_banks     (moved_banks),
+    .held_banks      (held_banks),
+    .banks_moved     (banks_moved),
+    .spine_banks     (spine_banks),
     .lw0_valid       (lw0_valid),
     .lw0_page        (lw0_page),
     .lw0_data        (lw0_data),
@@ -244,6 +281,7 @@
     .rst              (allocator_rst),
     .offer0_valid     (offer0_valid),
     .offer0_page      (offer0_page),
+    .offer0_bank      (offer0_bank),
     .offer1_valid     (offer1_valid),
     .offer1_page      (offer1_page),
     .avail            (avail),
@@ -259,6 +297,7 @@
     .drain_free_valid (drain_free_valid),
     .drain_free_page  (drain_free_page),
     .drain_busy       (drain_busy),
+    .drain_here       (drain_here),
     .lw_done          (lw_done),
     .lw_done_page     (lw_done_page),
     .link_written     (link_written),
@@ -299,6 +338,8 @@
       .clk          (clk),
       .rst          (bank_rst[b]),
       .scan_en      (scan_en),
+      .link_clear   (memory_clear),
+      .link_clear_index (clear_index[INDEX_BITS-1:0]),
       .spine_valid  (spine_valid),
       .spine_page   (spine_page),
       .spine_beat   (spine_beat),
@@ -361,6 +402,12 @@
     .spine_job_valid  (spine_job_valid),
     .spine_job_id     (spine_job_id),
     .spine_job_beat   (spine_job_beat),
+    .moved_banks      (moved_banks),
+    .held_banks       (held_banks),
+    .banks_moved      (banks_moved),
+    .spine_bank       (spine_banks),
+    .offer0_valid     (offer0_valid),
+    .offer0_bank      (offer0_bank),
     .prd_valid        (prd_valid),
     .prd_page         (prd_page),
     .prd_beat         (prd_beat),
@@ -375,6 +422,7 @@
     .drain_free_valid (drain_free_valid),
     .drain_free_page  (drain_free_page),
     .drain_busy       (drain_busy),
+    .drain_here       (drain_here),
     .dma_tvalid       (dma_tvalid),
     .dma_tready       (dma_tready),
     .dma_tdata        (dma_tdata),
diff -ruN a/rtl/rbm_allocator.sv b/rtl/rbm_allocator.sv
--- a/rtl/rbm_allocator.sv
+++ b/rtl/rbm_allocator.sv
@@ -9,6 +9,7 @@
 
   output logic                                offer0_valid,
   output logic [PAGE_BITS-1:0]                offer0_page,
+  output logic [NUM_BANKS-1:0]                offer0_bank,
   output logic                                offer1_valid,
   output logic [PAGE_BITS-1:0]                offer1_page,
   output logic [COUNT_BITS-1:0]               avail,
@@ -26,6 +27,7 @@
   input  logic                                drain_free_valid,
   input  logic [PAGE_BITS-1:0]                drain_free_page,
   input  logic [NUM_BANKS-1:0]                drain_busy,
+  input  logic [NUM_BANKS-1:0]                drain_here,
 
   input  logic [NUM_BANKS-1:0]                lw_done,
   input  logic [NUM_BANKS*PAGE_BITS-1:0]      lw_done_page,
@@ -145,7 +147,6 @@
 
   // Offers are registered with their bank, index group and index slot
   // decoded, so the map updates below start from flops.
-  logic [NUM_BANKS-1:0] offer0_bank;
   logic [NUM_BANKS-1:0] offer1_bank;
   logic [7:0]           offer0_group;
   logic [7:0]           offer1_group;
@@ -344,6 +345,17 @@
   // Banks rank on {has a page, not busy, not near, rest}, every two of them
   // compared once into a total order, and the best two are offered.
   logic [NUM_BANKS-1:0] wins [NUM_BANKS];
+  // The hint with the drain's bank at hand. Kept as a net so that the ECO
+  // moves the ranking's reads of drain_busy onto it.
+  (* keep *) logic [NUM_BANKS-1:0] hinted;
+
+  assign hinted = drain_busy | drain_here;
+
+  // release 1.0's hint, kept only so that the ECO finds the nets that carry
+  // it in the frozen database (the cuts in eco/rbm_eco1.endpoints)
+  (* keep *) logic [NUM_BANKS-1:0] busy_was;
+
+  assign busy_was = drain_busy;
   logic [NUM_BANKS-1:0] best;
   logic [NUM_BANKS-1:0] second;
 
@@ -353,8 +365,8 @@
       for (int other = b + 1; other < NUM_BANKS; other++) begin
         if (next_ok[b] != next_ok[other]) begin
           wins[b][other] = next_ok[b];
-        end else if (drain_busy[b] != drain_busy[other]) begin
-          wins[b][other] = drain_busy[other];
+        end else if (hinted[b] != hinted[other]) begin
+          wins[b][other] = hinted[other];
         end else if (near[b] != near[other]) begin
           wins[b][other] = near[other];
         end else begin
@@ -703,37 +715,48 @@
     drain_page_linked = link_written[drain_free_page];
   end
 
-  take1_with_take0: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  // Checks start at the first reset, since the state before it is undefined.
+  /* verilator lint_off PROCASSINIT */
+  logic checked = 1'b0;
+  /* verilator lint_on PROCASSINIT */
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checked <= 1'b1;
+    end
+  end
+
+  take1_with_take0: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     !take1 || take0);
 
-  take_offered: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  take_offered: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     (!take0 || offer0_valid) && (!take1 || offer1_valid));
 
-  offers_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  offers_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     !offer1_valid || offer0_bank != offer1_bank);
 
-  take_is_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  take_is_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     (!take0 || take0_was_free) && (!take1 || take1_was_free));
 
-  drain_free_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  drain_free_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     !drain_free_valid || !drain_was_free);
 
-  drain_free_linked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  drain_free_linked: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     !drain_free_valid || drain_page_linked);
 
-  walk_free_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  walk_free_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     !walk_release || !walk_was_free);
 
-  frees_differ: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  frees_differ: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     !(drain_free_valid && walk_release && drain_free_page == walk_release_page));
 
-  avail_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  avail_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     avail <= free_total);
 
-  takes_reserved: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  takes_reserved: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     {1'b0, free_total - avail} + (COUNT_BITS+1)'(rsv_add) >= (COUNT_BITS+1)'({1'b0, take0} + {1'b0, take1}));
 
-  discard_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  discard_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     dq_count + (DQ_BITS+1)'(dq_pushes) <= (DQ_BITS+1)'(DQ_DEPTH));
 
 endmodule
diff -ruN a/rtl/rbm_bank.sv b/rtl/rbm_bank.sv
--- a/rtl/rbm_bank.sv
+++ b/rtl/rbm_bank.sv
@@ -7,6 +7,8 @@
   input  logic                 clk,
   input  logic                 rst,
   input  logic                 scan_en,
+  input  logic                 link_clear,
+  input  logic [INDEX_BITS-1:0] link_clear_index,
 
   input  logic                 spine_valid,
   input  logic [PAGE_BITS-1:0] spine_page,
@@ -62,12 +64,15 @@
     if (rst) begin
       write_valid <= 1'b0;
     end else begin
-      write_valid <= write_load;
+      write_valid <= write_load || (write_valid && read_here);
     end
   end
 
+  // the address stays while a beat is held
   always_ff @(posedge clk) begin
-    write_addr <= {spine_page[INDEX_BITS-1:0], spine_beat};
+    if (write_load || !write_valid) begin
+      write_addr <= {spine_page[INDEX_BITS-1:0], spine_beat};
+    end
   end
 
   rbm_clock_gate u_write_gate (
@@ -85,7 +90,17 @@
   logic       read_go;
   logic [7:0] read_addr;
 
-  assign read_go   = prd_valid && prd_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID && !write_valid;
+  // The write register holds its beat while the drain reads the bank, and
+  // writes it in the first cycle without a read. The drain reads no bank
+  // whose write register the spine loads while it holds a beat, nor the
+  // held beat's address (the assertions below), so a read always takes the
+  // macros and the address follows the read alone.
+  logic       read_here;
+  logic       do_write;
+
+  assign read_here = prd_valid && prd_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID;
+  assign do_write  = write_valid && !read_here;
+  assign read_go   = read_here;
   assign read_addr = {prd_page[INDEX_BITS-1:0], prd_beat};
 
   // payload macros
@@ -93,14 +108,14 @@
   logic [7:0]           ram_addr;
   logic [BEAT_BITS-1:0] ram_rdata;
 
-  assign ram_ce   = write_valid || read_go;
-  assign ram_addr = write_valid ? write_addr : read_addr;
+  assign ram_ce   = write_valid || read_here;
+  assign ram_addr = read_here ? read_addr : write_addr;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     rbm_payload_ram u_ram (
       .clk   (clk),
       .ce    (ram_ce),
-      .we    (write_valid),
+      .we    (do_write),
       .addr  (ram_addr),
       .wdata (write_data[lane*LANE_BITS +: LANE_BITS]),
       .rdata (ram_rdata[lane*LANE_BITS +: LANE_BITS])
@@ -234,12 +249,34 @@
     ram_link_wdata <= LINK_BITS'(link_entry[link_head]);
   end
 
+  // Write zeros to every link word while the clear runs after a core reset,
+  // so that no read returns a word that was never written. The bank is held
+  // in reset meanwhile, so its own accesses are idle. The clear is registered
+  // here, beside the macro, and runs a cycle behind the top's count, as the
+  // bank's reset does.
+  logic                  clear_q;
+  logic [INDEX_BITS-1:0] clear_index_q;
+  logic                  macro_link_ce;
+  logic                  macro_link_we;
+  logic [INDEX_BITS-1:0] macro_link_addr;
+  logic [LINK_BITS-1:0]  macro_link_wdata;
+
+  always_ff @(posedge clk) begin
+    clear_q       <= link_clear;
+    clear_index_q <= link_clear_index;
+  end
+
+  assign macro_link_ce    = ram_link_ce | clear_q;
+  assign macro_link_we    = ram_link_we | clear_q;
+  assign macro_link_addr  = clear_q ? clear_index_q : ram_link_addr;
+  assign macro_link_wdata = clear_q ? '0 : ram_link_wdata;
+
   rbm_link_ram u_link_ram (
     .clk   (clk),
-    .ce    (ram_link_ce),
-    .we    (ram_link_we),
-    .addr  (ram_link_addr),
-    .wdata (ram_link_wdata),
+    .ce    (macro_link_ce),
+    .we    (macro_link_we),
+    .addr  (macro_link_addr),
+    .wdata (macro_link_wdata),
     .rdata (link_rdata)
   );
 
@@ -272,19 +309,37 @@
   assign lw_done_page = {BANK_ID, done_index};
   assign lr_rdata     = LINK_BITS'(link_rdata[LINK_USED-1:0]);
 
+  // Checks start at the first reset, since the state before it is undefined.
+  /* verilator lint_off PROCASSINIT */
+  logic checked = 1'b0;
+  /* verilator lint_on PROCASSINIT */
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checked <= 1'b1;
+    end
+  end
+
   // checks
   // Checks wait while the reset is unknown, as it is before the synchronizer
   // settles in a four-state start.
-  link_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  link_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     link_count + {2'b0, link_push0} + {2'b0, link_push1} - {2'b0, link_write} <= 3'(LINK_DEPTH));
 
-  link_upper_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  link_upper_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     (!lw0_valid || lw0_data[LINK_BITS-1:LINK_USED] == '0) && (!lw1_valid || lw1_data[LINK_BITS-1:LINK_USED] == '0));
 
-  read_upper_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  read_upper_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     !(lra_rvalid || lrb_rvalid) || link_rdata[LINK_BITS-1:LINK_USED] == '0);
 
-  read_write_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    !(prd_valid && prd_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID && write_valid));
+  // the clear runs only while the bank is in reset with its own port idle
+  link_clear_alone: assert property (@(posedge clk)
+    !checked || !clear_q || (rst && !ram_link_ce && !ram_link_we));
+
+  read_never_refused: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
+    !(read_here && write_valid && write_load));
+
+  read_not_held_beat: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
+    !(read_here && write_valid && read_addr == write_addr));
 
 endmodule
diff -ruN a/rtl/rbm_drain.sv b/rtl/rbm_drain.sv
--- a/rtl/rbm_drain.sv
+++ b/rtl/rbm_drain.sv
@@ -34,6 +34,12 @@
   input  logic                                spine_job_valid,
   input  logic [JOB_BITS-1:0]                 spine_job_id,
   input  logic [JBEAT_BITS-1:0]               spine_job_beat,
+  input  logic [NUM_BANKS-1:0]                moved_banks,
+  input  logic [NUM_BANKS-1:0]                held_banks,
+  input  logic                                banks_moved,
+  input  logic [NUM_BANKS-1:0]                spine_bank,
+  input  logic                                offer0_valid,
+  input  logic [NUM_BANKS-1:0]                offer0_bank,
 
   output logic                                prd_valid,
   output logic [PAGE_BITS-1:0]                prd_page,
@@ -51,6 +57,7 @@
   output logic                                drain_free_valid,
   output logic [PAGE_BITS-1:0]                drain_free_page,
   output logic [NUM_BANKS-1:0]                drain_busy,
+  output logic [NUM_BANKS-1:0]                drain_here,
 
   output logic                                dma_tvalid,
   input  logic                                dma_tready,
@@ -730,26 +737,144 @@
 
   assign fq_ok = fq_count + {2'b0, pl_flight} < 4'(FQ_DEPTH);
 
-  // A read waits one cycle when the bank is written in the cycle it would
-  // reach the macros, which the spine shows one cycle ahead.
+  // A read waits one cycle when the bank must write in the cycle it would
+  // reach the macros. io_clash, is_macro and issue_replay are kept as nets
+  // for the ECO's cuts (eco/rbm_eco1.endpoints).
   logic [BANK_BITS-1:0] write_bank;
-  logic                 io_clash;
+  (* keep *) logic      io_clash;
   logic                 is_clash;
   logic                 rp_clash;
 
   assign write_bank = spine_page[PAGE_BITS-1:INDEX_BITS];
-  assign io_clash   = spine_valid && write_bank == page_win[0][PAGE_BITS-1:INDEX_BITS];
-  assign is_clash   = spine_valid && write_bank == pf_head_page[PAGE_BITS-1:INDEX_BITS];
-  assign rp_clash   = spine_valid && write_bank == rp_tok[0].page[PAGE_BITS-1:INDEX_BITS];
+
+  // Write holding. A bank's write register keeps its beat while the drain
+  // reads that bank, and writes it in the first cycle without a read or when
+  // the spine brings the bank's next beat. The drain keeps a copy: the beat
+  // loaded from the spine a cycle ago (ls) and the beat held over a read
+  // (hd), each with its bank decoded into a register.
+  logic                 ls_valid;
+  logic [PAGE_BITS-1:0] ls_page;
+  logic [1:0]           ls_beat;
+  logic [NUM_BANKS-1:0] ls_banks;
+  logic                 hd_valid;
+  logic [PAGE_BITS-1:0] hd_page;
+  logic [1:0]           hd_beat;
+  logic [NUM_BANKS-1:0] hd_banks;
+  logic [BANK_BITS-1:0] rd_bank;
+  logic                 rd_ls;
+  logic                 hold_now;
+  logic [NUM_BANKS-1:0] spine_banks;
+  logic [NUM_BANKS-1:0] pending_banks;
+  logic [NUM_BANKS-1:0] load_moved;
+  logic [NUM_BANKS-1:0] load_held;
+
+  assign rd_bank     = prd_page[PAGE_BITS-1:INDEX_BITS];
+  assign spine_banks = spine_bank & {NUM_BANKS{spine_valid}};
+  assign rd_ls       = ls_banks[rd_bank];
+  assign hold_now    = prd_valid && (ls_banks[rd_bank] || hd_banks[rd_bank]) && !spine_banks[rd_bank];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ls_valid <= 1'b0;
+      ls_banks <= '0;
+      hd_valid <= 1'b0;
+      hd_banks <= '0;
+    end else begin
+      ls_valid <= spine_valid;
+      ls_banks <= spine_banks;
+      hd_valid <= hold_now;
+      hd_banks <= hold_now ? bank_onehot(rd_bank) : '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    ls_page <= spine_page;
+    ls_beat <= spine_beat;
+    hd_page <= rd_ls ? ls_page : hd_page;
+    hd_beat <= rd_ls ? ls_beat : hd_beat;
+  end
+
+  // A bank may hold a write in the next cycle if the spine loads it now or it
+  // holds one now, which is a superset of the bank's rule and leaves the
+  // drain's own read of this cycle off the issue path. The spine may load a
+  // bank in the next cycle with the segment's next beat or a page of the
+  // allocator's first offer (its bank, valid or not). Such a bank must write
+  // then. Every term is a register or a bank decode, and the read's own bank
+  // only selects.
+  assign pending_banks = ls_banks | hd_banks;
+  assign load_moved    = moved_banks | offer0_bank;
+  assign load_held     = held_banks | offer0_bank;
+
+  // A read clashes in a bank that must write, or at a beat that the bank
+  // holds, which lies in a bank with a held write. spine_valid comes last,
+  // from afar, so each clash is formed as spine_valid and a term of its own,
+  // or the rest; both terms are kept as nets, so that the spine's flag meets
+  // one gate before the clash. The segment's next beat is in moved_banks if
+  // the intake stepped in the last cycle and in held_banks if not, and
+  // banks_moved picks late too.
+  logic [NUM_BANKS-1:0] spine_moved;
+  logic [NUM_BANKS-1:0] spine_held;
+  logic [NUM_BANKS-1:0] other_moved;
+  logic [NUM_BANKS-1:0] other_held;
+
+  assign spine_moved = spine_bank & load_moved;
+  assign spine_held  = spine_bank & load_held;
+  assign other_moved = pending_banks & load_moved;
+  assign other_held  = pending_banks & load_held;
+
+  function automatic logic spine_clash(input logic [PAGE_BITS-1:0] page);
+    logic [BANK_BITS-1:0] bank;
+    bank = page[PAGE_BITS-1:INDEX_BITS];
+    return banks_moved ? spine_moved[bank] : spine_held[bank];
+  endfunction
+
+  function automatic logic other_clash(input logic [PAGE_BITS-1:0] page, input logic [1:0] beat);
+    logic [BANK_BITS-1:0] bank;
+    bank = page[PAGE_BITS-1:INDEX_BITS];
+    return (banks_moved ? other_moved[bank] : other_held[bank])
+           || (ls_valid && ls_page == page && ls_beat == beat)
+           || (hd_valid && hd_page == page && hd_beat == beat);
+  endfunction
+
+  (* keep *) logic io_spine_hit;
+  (* keep *) logic io_other_hit;
+  (* keep *) logic is_spine_hit;
+  (* keep *) logic is_other_hit;
+  (* keep *) logic rp_spine_hit;
+  (* keep *) logic rp_other_hit;
+
+  assign io_spine_hit = spine_clash(page_win[0]);
+  assign io_other_hit = other_clash(page_win[0], beat_index[1:0]);
+  assign is_spine_hit = spine_clash(pf_head_page);
+  assign is_other_hit = other_clash(pf_head_page, island_beat);
+  assign rp_spine_hit = spine_clash(rp_tok[0].page);
+  assign rp_other_hit = other_clash(rp_tok[0].page, rp_tok[0].beat);
+
+  assign io_clash   = (spine_valid && io_spine_hit) || io_other_hit;
+  assign is_clash   = (spine_valid && is_spine_hit) || is_other_hit;
+  assign rp_clash   = (spine_valid && rp_spine_hit) || rp_other_hit;
+
+  // Release 1.0's forms of the in-order clash, the island read and the
+  // replay, kept only so that the ECO finds the nets that compute them in the
+  // frozen database and moves their loads to the new ones (the cuts in
+  // eco/rbm_eco1.endpoints). Nothing reads them.
+  (* keep *) logic io_clash_was;
+  (* keep *) logic is_macro_was;
+  (* keep *) logic issue_replay_was;
+
+  assign io_clash_was     = spine_valid && write_bank == page_win[0][PAGE_BITS-1:INDEX_BITS];
+  assign is_macro_was     = is_ready && !(spine_valid && write_bank == pf_head_page[PAGE_BITS-1:INDEX_BITS]);
+  assign issue_replay_was = rp_ready && (rp_tok[0].stitch.flush
+                                         || !(spine_valid && write_bank == rp_tok[0].page[PAGE_BITS-1:INDEX_BITS]));
 
   logic base_ok;
   logic io_cap;
   logic io_ready;
   logic io_macro;
   logic is_ready;
-  logic is_macro;
+  (* keep *) logic is_macro;
   logic rp_ready;
-  logic issue_replay;
+  (* keep *) logic issue_replay;
   logic issue_flush;
   logic consume;
   logic issue;
@@ -1323,7 +1448,10 @@
   // from now. A page offered now is taken one cycle later and written in
   // the four cycles after that, and the hint itself is one cycle old. The
   // allocator ranks on it in the cycle that it arrives, because a hint one
-  // cycle older steers far less well.
+  // cycle older steers far less well. drain_here adds the bank of the page
+  // at hand: a drain that waits on a write still wants that bank, and
+  // without it the steering kept offering that bank to the spine for as
+  // long as the drain waited.
   localparam int AHEAD_FROM = 1;
   localparam int AHEAD_TO   = 6;
 
@@ -1414,11 +1542,14 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       drain_busy      <= '0;
+      drain_here      <= '0;
       drain_idle      <= 1'b1;
       ev_beat_out     <= 1'b0;
       ev_blocked_read <= 1'b0;
     end else begin
       drain_busy      <= busy_next;
+      drain_here      <= ((in_order && page_ok[0]) ? bank_onehot(page_win[0][PAGE_BITS-1:INDEX_BITS]) : '0)
+                       | ((island && pf_count != 3'd0) ? bank_onehot(pf_head_page[PAGE_BITS-1:INDEX_BITS]) : '0);
       drain_idle      <= job_next_count == '0 && !flush_pending && !rp_any && d_empty && !issue
                          && !sel_valid && !out_valid && !skid_valid
                          && fq_count == 4'd0;
@@ -1434,32 +1565,43 @@
   // Checks wait while the reset is unknown, as it is before the synchronizer
   // settles in a four-state start.
 
-  job_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  // Checks start at the first reset, since the state before it is undefined.
+  /* verilator lint_off PROCASSINIT */
+  logic checked = 1'b0;
+  /* verilator lint_on PROCASSINIT */
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checked <= 1'b1;
+    end
+  end
+
+  job_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     job_count + PTR_BITS'(job_push0) + PTR_BITS'(job_push1) <= PTR_BITS'(JOBS));
 
-  read_returned: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  read_returned: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     d3_bank == '0 || (prd_rvalid & d3_bank) == d3_bank);
 
   logic link_expected;
 
   assign link_expected = link_flight[1].valid;
 
-  link_returned: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  link_returned: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     link_expected == |dlr_rvalid);
 
-  page_fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  page_fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     pf_count + {2'b0, pf_push} <= 3'(PF_DEPTH));
 
-  free_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  free_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     fq_count + {3'b0, fq_push} <= 4'(FQ_DEPTH));
 
-  walker_ahead: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  walker_ahead: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     PTR_BITS'(wk_ptr - job_rd) <= job_count);
 
-  user_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  user_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     3'(user_wr - user_rd) <= 3'(USERS) && (!user_pop || user_wr != user_rd));
 
-  spine_beat_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  spine_beat_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     !spine_in_order || spine_beat == spine_job_beat[1:0]);
 
 endmodule
diff -ruN a/rtl/rbm_front.sv b/rtl/rbm_front.sv
--- a/rtl/rbm_front.sv
+++ b/rtl/rbm_front.sv
@@ -6,6 +6,9 @@
 ) (
   input  logic                    clk,
   input  logic                    rst,
+  input  logic                    port_rst,
+  input  logic                    table_clear,
+  input  logic [CTX_BITS-1:0]     table_clear_index,
 
   input  logic                    seg_tvalid,
   output logic                    seg_tready,
@@ -22,6 +25,7 @@
 
   input  logic                    offer0_valid,
   input  logic [PAGE_BITS-1:0]    offer0_page,
+  input  logic [NUM_BANKS-1:0]    offer0_bank,
   input  logic                    offer1_valid,
   input  logic [PAGE_BITS-1:0]    offer1_page,
   input  logic [COUNT_BITS-1:0]   avail,
@@ -42,6 +46,10 @@
   output logic                    spine_job_valid,
   output logic [JOB_BITS-1:0]     spine_job_id,
   output logic [JBEAT_BITS-1:0]   spine_job_beat,
+  output logic [NUM_BANKS-1:0]    moved_banks,
+  output logic [NUM_BANKS-1:0]    held_banks,
+  output logic                    banks_moved,
+  output logic [NUM_BANKS-1:0]    spine_banks,
 
   output logic                    lw0_valid,
   output logic [PAGE_BITS-1:0]    lw0_page,
@@ -162,7 +170,7 @@
   ) u_ingress (
     .clk           (clk),
     .rst           (ingress_rst),
-    .port_rst      (rst),
+    .port_rst      (port_rst),
     .seg_tvalid    (seg_tvalid),
     .seg_tready    (seg_tready),
     .seg_tdata     (seg_tdata),
@@ -222,6 +230,7 @@
     .link_pending    (link_pending),
     .offer0_valid    (offer0_valid),
     .offer0_page     (offer0_page),
+    .offer0_bank     (offer0_bank),
     .stream_take     (stream_take),
     .spine_valid     (spine_valid),
     .spine_page      (spine_page),
@@ -230,6 +239,10 @@
     .spine_job_valid (spine_job_valid),
     .spine_job_id    (spine_job_id),
     .spine_job_beat  (spine_job_beat),
+    .moved_banks     (moved_banks),
+    .held_banks      (held_banks),
+    .banks_moved     (banks_moved),
+    .spine_banks     (spine_banks),
     .lw0_valid       (lw0_valid),
     .lw0_page        (lw0_page),
     .lw0_data        (lw0_data),
@@ -244,6 +257,8 @@
   ) u_tracker (
     .clk             (clk),
     .rst             (tracker_rst),
+    .table_clear     (table_clear),
+    .table_clear_index (table_clear_index),
     .in_valid        (beat_valid),
     .in_first        (beat_first),
     .in_ctx          (beat_ctx),
@@ -332,7 +347,7 @@
   rbm_status u_status (
     .clk             (clk),
     .rst             (status_rst),
-    .port_rst        (rst),
+    .port_rst        (port_rst),
     .sts_valid       (sts_valid),
     .sts_ready       (sts_ready),
     .sts_data        (sts_data),
diff -ruN a/rtl/rbm_intake.sv b/rtl/rbm_intake.sv
--- a/rtl/rbm_intake.sv
+++ b/rtl/rbm_intake.sv
@@ -34,6 +34,7 @@
 
   input  logic                   offer0_valid,
   input  logic [PAGE_BITS-1:0]   offer0_page,
+  input  logic [NUM_BANKS-1:0]   offer0_bank,
   output logic                   stream_take,
 
   output logic                   spine_valid,
@@ -43,6 +44,10 @@
   output logic                   spine_job_valid,
   output logic [JOB_BITS-1:0]    spine_job_id,
   output logic [JBEAT_BITS-1:0]  spine_job_beat,
+  output logic [NUM_BANKS-1:0]   moved_banks,
+  output logic [NUM_BANKS-1:0]   held_banks,
+  output logic                   banks_moved,
+  output logic [NUM_BANKS-1:0]   spine_banks,
 
   output logic                   lw0_valid,
   output logic [PAGE_BITS-1:0]   lw0_page,
@@ -324,6 +329,63 @@
     end
   end
 
+  // The bank that the segment's next beat writes, unless it starts a page
+  // from offer 0: the current page's, or the segment's tail page's. It is
+  // registered with the segment registers, from the same step.
+  logic [7:0] step_index;
+  logic [7:0] step_left;
+  logic       step_same;
+  logic       step_tail;
+
+  // the bank of this beat's page, as out_page has it outside a header, and the
+  // segment registers after the beat; outside a header a step emits exactly
+  // when seg_emit is set, which keeps the decide stage off these registers
+  logic                 step_starts;
+  logic [NUM_BANKS-1:0] step_bank;
+
+  assign step_starts = (seg_index[1:0] == 2'd0) & (seg_index != 8'd0);
+  assign step_bank   = ~step_starts ? NUM_BANKS'(1) << seg_page[PAGE_BITS-1:INDEX_BITS]
+                     : (((seg_index[7:2] == seg_last_index) & ~seg_in_order)
+                        ? NUM_BANKS'(1) << seg_last_page[PAGE_BITS-1:INDEX_BITS] : offer0_bank);
+  assign step_index = seg_index + {7'd0, seg_emit};
+  assign step_left  = seg_left - {7'd0, seg_emit};
+  assign step_same  = (step_left != 8'd0) & (step_index[1:0] != 2'd0);
+  assign step_tail  = (step_left != 8'd0) & (step_index[1:0] == 2'd0) & (step_index != 8'd0) &
+                      (step_index[7:2] == seg_last_index) & ~seg_in_order;
+
+  // the spine page's bank, decoded into its own register for the drain's read
+  // rule, which qualifies it with spine_valid
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      spine_banks <= '0;
+    end else begin
+      spine_banks <= NUM_BANKS'(1) << out_page[PAGE_BITS-1:INDEX_BITS];
+    end
+  end
+
+  // The banks for the beat moving are registered every cycle (after a header
+  // the next beat stays in the first page, from offer 0, even for a segment
+  // of one beat), beside the last value and a flag that the beat moved, so
+  // that the step itself, which comes late, reaches a single register. The
+  // drain picks between the two with the flag at the end of its read rule.
+  logic [NUM_BANKS-1:0] next_banks;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      moved_banks <= '0;
+      held_banks  <= '0;
+      banks_moved <= 1'b0;
+    end else begin
+      moved_banks <= header_copy[1] ? offer0_bank
+                     : ((step_same ? step_bank : '0)
+                      | (step_tail ? NUM_BANKS'(1) << seg_last_page[PAGE_BITS-1:INDEX_BITS] : '0));
+      held_banks  <= next_banks;
+      banks_moved <= step & (s3_valid | flush);
+    end
+  end
+
+  assign next_banks = banks_moved ? moved_banks : held_banks;
+
   // Link writes waiting in each bank, assuming the bank writes one a cycle. The decide stage reads the
   // flags from flops, so both outcomes of this cycle are registered: the beat in the decide stage moves
   // (its writes counted whether or not the tracker keeps the segment) or it stays.
diff -ruN a/rtl/rbm_tracker.sv b/rtl/rbm_tracker.sv
--- a/rtl/rbm_tracker.sv
+++ b/rtl/rbm_tracker.sv
@@ -7,6 +7,8 @@
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     table_clear,
+  input  logic [CTX_BITS-1:0]      table_clear_index,
 
   input  logic                     in_valid,
   input  logic                     in_first,
@@ -225,15 +227,42 @@
 
   assign table_read_ctx = reclaim_read ? reclaim_ctx : read_ctx;
 
+  // Write zeros to every table word while the clear runs after a core reset,
+  // so that no read returns a word that was never written. The tracker is
+  // held in reset meanwhile, so its own writes are idle. The clear is
+  // registered here, beside the tables, and runs a cycle behind the top's
+  // count, as the tracker's reset does.
+  logic                  clear_q;
+  logic [CTX_BITS-1:0]   clear_index_q;
+  logic                  island_write_en;
+  logic [CTX_BITS-1:0]   island_write_ctx;
+  logic [TABLE_BITS-1:0] island_write_word [ISLANDS];
+  logic                  context_write_en;
+  logic [CTX_BITS-1:0]   context_write_addr;
+  logic [TABLE_BITS-1:0] context_write_word;
+
+  always_ff @(posedge clk) begin
+    clear_q       <= table_clear;
+    clear_index_q <= table_clear_index;
+  end
+
+  assign island_write_en    = write_pending | clear_q;
+  assign island_write_ctx   = clear_q ? clear_index_q : record[0].ctx;
+  assign context_write_en   = context_write | clear_q;
+  assign context_write_addr = clear_q ? clear_index_q : context_write_ctx;
+  assign context_write_word = clear_q ? '0 : context_word;
+
   for (genvar t = 0; t < ISLANDS; t++) begin : g_table
+    assign island_write_word[t] = clear_q ? '0 : write_word[t];
+
     rbm_table_ram u_table (
       .clk     (clk),
       .rd_en   (1'b1),
       .rd_addr (table_read_ctx),
       .rd_data (read_word[t]),
-      .wr_en   (write_pending),
-      .wr_addr (record[0].ctx),
-      .wr_data (write_word[t])
+      .wr_en   (island_write_en),
+      .wr_addr (island_write_ctx),
+      .wr_data (island_write_word[t])
     );
   end
 
@@ -242,9 +271,9 @@
     .rd_en   (1'b1),
     .rd_addr (table_read_ctx),
     .rd_data (read_word[ISLANDS]),
-    .wr_en   (context_write),
-    .wr_addr (context_write_ctx),
-    .wr_data (context_word)
+    .wr_en   (context_write_en),
+    .wr_addr (context_write_addr),
+    .wr_data (context_write_word)
   );
 
   // the reclaim writes back the context word with the reclaimed valid bits cleared
@@ -1412,6 +1441,10 @@
     end
   end
 
+  // the clear runs only while the tracker is in reset with its own writes idle
+  assert property (@(posedge clk)
+    !checked || !clear_q || (rst && !write_pending && !context_reclaim));
+
   // roles are unique because islands never overlap or touch
   assert property (@(posedge clk) disable iff (rst | ~checked)
     ~s3_header | ((s3_start_hit & (s3_start_hit - 4'd1)) == '0));
