// Parrotlet-RBM four-state reset check
module rbm_xcheck_tb;

  localparam real CLK_PERIOD_NS   = 0.6896;
  localparam real PCLK_PERIOD_NS  = 10.0;
  localparam int  CORE_RESET      = 70;
  localparam int  APB_RESET       = 5;
  localparam int  RUN_CYCLES      = 600;

  // first edges with known outputs, counted from the reset pins' fall
  localparam int  GATED_EDGE      = 2;
  localparam int  APB_LOGIC_EDGE  = 3;
  localparam int  CORE_LOGIC_EDGE = 4;

  // ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         seg_tvalid;
  logic         seg_tready;
  logic [511:0] seg_tdata;
  logic         seg_tlast;
  logic [63:0]  seg_tuser;
  logic         sts_valid;
  logic         sts_ready;
  logic [63:0]  sts_data;
  logic         dma_tvalid;
  logic         dma_tready;
  logic [511:0] dma_tdata;
  logic [63:0]  dma_tkeep;
  logic         dma_tlast;
  logic [47:0]  dma_tuser;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         test_mode;

  rbm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .seg_tvalid  (seg_tvalid),
    .seg_tready  (seg_tready),
    .seg_tdata   (seg_tdata),
    .seg_tlast   (seg_tlast),
    .seg_tuser   (seg_tuser),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .sts_data    (sts_data),
    .dma_tvalid  (dma_tvalid),
    .dma_tready  (dma_tready),
    .dma_tdata   (dma_tdata),
    .dma_tkeep   (dma_tkeep),
    .dma_tlast   (dma_tlast),
    .dma_tuser   (dma_tuser),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .test_mode   (test_mode)
  );

  int core_edges;
  int apb_edges;
  int unknown_count;
  int core_checks;
  int apb_checks;
  int beats_out;
  int words_out;

  // clocks
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    fork
      forever #(CLK_PERIOD_NS * 0.5 * 1ns) clk = ~clk;
      begin
        #(1.234ns);
        forever #(PCLK_PERIOD_NS * 0.5 * 1ns) pclk = ~pclk;
      end
    join_none
  end

  // A rising edge sees the outputs as the edge before it left them, so each
  // check reads the edge count before raising it.
  // The handshake outputs are gated by the synchronized reset from the second
  // edge. The APB logic is reset from that edge and the core units one edge
  // later, so their registered outputs are known one edge after that.
  always @(posedge clk) begin
    if (core_edges >= GATED_EDGE) begin
      core_checks++;
      if ($isunknown({seg_tready, sts_valid, dma_tvalid}) ||
          (core_edges >= CORE_LOGIC_EDGE && $isunknown(dma_tlast))) begin
        unknown_count++;
        if (unknown_count <= 20)
          $display("unknown after core edge %0d: seg_tready %b sts_valid %b dma_tvalid %b dma_tlast %b",
                   core_edges, seg_tready, sts_valid, dma_tvalid, dma_tlast);
      end
    end
    core_edges++;
    if (dma_tvalid === 1'b1 && dma_tready === 1'b1)
      beats_out++;
    if (sts_valid === 1'b1 && sts_ready === 1'b1)
      words_out++;
  end

  always @(posedge pclk) begin
    if (apb_edges >= GATED_EDGE) begin
      apb_checks++;
      if ($isunknown(apb_pready) ||
          (apb_edges >= APB_LOGIC_EDGE && $isunknown(apb_pslverr))) begin
        unknown_count++;
        if (unknown_count <= 20)
          $display("unknown after APB edge %0d: apb_pready %b apb_pslverr %b", apb_edges, apb_pready, apb_pslverr);
      end
    end
    apb_edges++;
  end

  // host DMA and status back-pressure
  always @(negedge clk) begin
    dma_tready <= (core_edges % 7) != 3;
    sts_ready  <= (core_edges % 5) != 1;
  end

  // one segment, a beat a cycle, driven on the falling edge
  task automatic send_segment(input int ctx, input logic [31:0] seq, input int len, input bit open);
    int beats;
    beats = (len + 63) / 64;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      seg_tvalid = 1'b1;
      for (int i = 0; i < 64; i++)
        seg_tdata[8*i +: 8] = 8'(seq + beat * 64 + i);
      seg_tuser = {6'd0, 4'd5, open, 14'(len), seq, 7'(ctx)};
      seg_tlast = (beat == beats - 1);
      @(posedge clk);
      while (seg_tready !== 1'b1)
        @(posedge clk);
    end
    @(negedge clk);
    seg_tvalid = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(posedge pclk);
      waited++;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // inputs known from the start, resets low
    rst_n       = 1'b0;
    presetn     = 1'b0;
    seg_tvalid  = 1'b0;
    seg_tdata   = '0;
    seg_tlast   = 1'b0;
    seg_tuser   = '0;
    sts_ready   = 1'b1;
    dma_tready  = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_in     = '0;
    test_mode   = 1'b0;
    core_edges    = 0;
    apb_edges     = 0;
    unknown_count = 0;
    core_checks   = 0;
    apb_checks    = 0;
    beats_out     = 0;
    words_out     = 0;
    $display("xcheck: resets low for %0d core and %0d APB cycles", CORE_RESET, APB_RESET);

    // release the resets
    fork
      begin
        repeat (CORE_RESET) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (100) @(negedge clk);

    // traffic: open, island, fill, drop, registers
    $display("xcheck: traffic after reset");
    fork
      begin
        send_segment(1, 32'h1000, 256, 1'b1);
        send_segment(1, 32'h1200, 100, 1'b0);
        send_segment(1, 32'h1100, 256, 1'b0);
        send_segment(2, 32'h5000, 64, 1'b0);
        send_segment(1, 32'h0F00, 128, 1'b0);
        send_segment(3, 32'h7000, 640, 1'b1);
      end
      begin
        apb_access(1'b0, 12'h000, 32'h0);
        apb_access(1'b1, 12'h008, 32'h30);
        apb_access(1'b0, 12'h008, 32'h0);
        apb_access(1'b0, 12'h00C, 32'h0);
        apb_access(1'b0, 12'h014, 32'h0);
      end
    join
    repeat (RUN_CYCLES) @(negedge clk);

    $display("xcheck: %0d core and %0d APB edges checked, %0d beats and %0d status words out",
             core_checks, apb_checks, beats_out, words_out);
    if (beats_out == 0 || words_out == 0) begin
      $display("XCHECK FAIL: the traffic gave no host DMA beat or no status word");
      $error("no output to check");
    end else if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown_count);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
