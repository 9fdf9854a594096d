diff -ruN a/rtl/rbm.sv b/rtl/rbm.sv
--- a/rtl/rbm.sv
+++ b/rtl/rbm.sv
@@ -69,14 +69,35 @@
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
 
+  // Clear the link memories after a core reset, one word a cycle in every
+  // bank, and hold the units in reset until the clear ends. A link read
+  // then never returns a word that was not written since the reset.
+  logic                  link_clear;
+  logic [INDEX_BITS-1:0] link_clear_index;
+
+  always_ff @(posedge clk) begin
+    if (clear_rst) begin
+      link_clear       <= 1'b1;
+      link_clear_index <= '0;
+    end else if (link_clear) begin
+      link_clear       <= link_clear_index != '1;
+      link_clear_index <= link_clear_index + 1'b1;
+    end
+  end
+
+  assign core_hold = core_rst | link_clear;
+
   // chains are stitched after placement
   assign scan_out = '0;
 
@@ -175,7 +196,8 @@
     .NUM_BANKS (NUM_BANKS)
   ) u_front (
     .clk             (clk),
-    .rst             (core_rst),
+    .rst             (core_hold),
+    .port_rst        (core_rst),
     .seg_tvalid      (seg_tvalid),
     .seg_tready      (seg_tready),
     .seg_tdata       (seg_tdata),
@@ -299,6 +321,8 @@
       .clk          (clk),
       .rst          (bank_rst[b]),
       .scan_en      (scan_en),
+      .link_clear   (link_clear),
+      .link_clear_index (link_clear_index),
       .spine_valid  (spine_valid),
       .spine_page   (spine_page),
       .spine_beat   (spine_beat),
diff -ruN a/rtl/rbm_allocator.sv b/rtl/rbm_allocator.sv
--- a/rtl/rbm_allocator.sv
+++ b/rtl/rbm_allocator.sv
@@ -703,37 +703,48 @@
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
@@ -234,12 +236,25 @@
     ram_link_wdata <= LINK_BITS'(link_entry[link_head]);
   end
 
+  // Write zeros to every link word while the clear runs after a core reset,
+  // so that no read returns a word that was never written. The bank is held
+  // in reset meanwhile, so its own accesses are idle.
+  logic                  macro_link_ce;
+  logic                  macro_link_we;
+  logic [INDEX_BITS-1:0] macro_link_addr;
+  logic [LINK_BITS-1:0]  macro_link_wdata;
+
+  assign macro_link_ce    = ram_link_ce | link_clear;
+  assign macro_link_we    = ram_link_we | link_clear;
+  assign macro_link_addr  = link_clear ? link_clear_index : ram_link_addr;
+  assign macro_link_wdata = link_clear ? '0 : ram_link_wdata;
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
 
@@ -272,19 +287,34 @@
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
+  // the clear runs only while the bank is in reset with its own port idle
+  link_clear_alone: assert property (@(posedge clk)
+    !checked || !link_clear || (rst && !ram_link_ce && !ram_link_we));
+
+  read_write_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
     !(prd_valid && prd_page[PAGE_BITS-1:INDEX_BITS] == BANK_ID && write_valid));
 
 endmodule
diff -ruN a/rtl/rbm_drain.sv b/rtl/rbm_drain.sv
--- a/rtl/rbm_drain.sv
+++ b/rtl/rbm_drain.sv
@@ -1434,32 +1434,43 @@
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
@@ -6,6 +6,7 @@
 ) (
   input  logic                    clk,
   input  logic                    rst,
+  input  logic                    port_rst,
 
   input  logic                    seg_tvalid,
   output logic                    seg_tready,
@@ -162,7 +163,7 @@
   ) u_ingress (
     .clk           (clk),
     .rst           (ingress_rst),
-    .port_rst      (rst),
+    .port_rst      (port_rst),
     .seg_tvalid    (seg_tvalid),
     .seg_tready    (seg_tready),
     .seg_tdata     (seg_tdata),
@@ -332,7 +333,7 @@
   rbm_status u_status (
     .clk             (clk),
     .rst             (status_rst),
-    .port_rst        (rst),
+    .port_rst        (port_rst),
     .sts_valid       (sts_valid),
     .sts_ready       (sts_ready),
     .sts_data        (sts_data),
diff -ruN a/rtl/rbm_tracker.sv b/rtl/rbm_tracker.sv
--- a/rtl/rbm_tracker.sv
+++ b/rtl/rbm_tracker.sv
@@ -362,10 +362,13 @@
         s1_decided[k] <= s2_header_copy[k] & (s2_ctx == match_ctx);
       end
       s1_decided[SETS] <= s2_header & (s2_ctx == match_ctx);
+      // The table words of a context that is not open may never have been
+      // written, so such a context takes no bit from the table and reads as
+      // zeros.
       for (int g = 0; g < GROUPS; g++) begin
         s1_from_newer[g] <= newer_set[g / 8];
         s1_from_older[g] <= ~newer_set[g / 8] & older_set[g / 8];
-        s1_from_table[g] <= ~newer_set[g / 8] & ~older_set[g / 8];
+        s1_from_table[g] <= ~newer_set[g / 8] & ~older_set[g / 8] & context_open[read_ctx];
       end
     end
   end
