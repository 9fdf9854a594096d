// Parrotlet-RBM testbench
module rbm_tb;

  import rbm_model_pkg::*;

  // register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_FLOOR         = 12'h008;
  localparam logic [11:0] REG_FREE_PAGES    = 12'h00C;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_SEGMENTS      = 12'h020;
  localparam logic [11:0] REG_BEATS_OUT     = 12'h024;
  localparam logic [11:0] REG_DROPS         = 12'h028;
  localparam logic [11:0] REG_DUPLICATES    = 12'h02C;
  localparam logic [11:0] REG_ISLANDS       = 12'h030;
  localparam logic [11:0] REG_BLOCKED_READS = 12'h034;
  localparam logic [11:0] REG_ERRORS        = 12'h038;
  localparam logic [31:0] ID_VALUE          = 32'h52424D01;
  localparam logic [31:0] CTRL_RESET        = 32'h00000001;
  localparam logic [31:0] FLOOR_MASK        = 32'h000003FF;

  // limits of the bench itself
  localparam int APB_TIMEOUT  = 200;
  localparam int LATENCY_SPEC = 8;
  localparam int LATENCY_MAX  = 12;
  localparam int ERROR_PRINTS = 40;
  localparam int WORKLOAD_CONTEXTS = 48;

  // pool fill of the last-page cases: contexts that hold islands, and the
  // distance between their islands
  localparam int FILL_CONTEXTS = 80;
  localparam int FILL_STRIDE   = 4096;

  // One beat in and one out a cycle. Blocked reads and the reordered
  // segments take a little under 1% of the window.
  localparam int THROUGHPUT_MIN_PCT = 98;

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

  // run state
  string       test_name;
  int          seed;
  real         clk_period_ns;
  real         pclk_period_ns;
  longint      cycle;
  longint      watchdog_cycles;
  int          error_count;
  logic [63:0] rng;
  rbm_model    model;
  int          core_reset_min;
  int          apb_reset_min;

  // synchronized resets as the ports see them
  logic [1:0]  core_sync;
  logic [1:0]  apb_sync;
  logic        core_in_reset;
  logic        apb_in_reset;
  bit          judge_core;
  bit          judge_apb;
  bit          core_flushed;
  int          core_resets;
  bit          drive_garbage;
  bit          trace;

  assign core_in_reset = core_sync[1];
  assign apb_in_reset  = apb_sync[1];

  // segment driver
  segment_t    seg_queue[$];
  segment_t    seg_current;
  bit          seg_active;
  int          seg_beat;
  int          seg_delay;
  int          seg_started;
  int          seg_finished;
  int          seg_abandoned;
  bit          seg_hold;
  outcome_e    seg_outcome;

  // host DMA and status
  int          dma_ready_pct;
  int          sts_ready_pct;
  rbm_delivery dma_current;
  int          dma_beat;
  int          beats_out;
  longint      beat_cycle;
  int          gap_max [int];
  int          gap_beats [int];
  longint      gap_first [int];
  longint      gap_last [int];
  int          sts_taken;
  int          out_delay [int];
  logic [63:0] drop_words [$];
  logic [31:0] exp_seen [CONTEXTS];
  logic [3:0]  exp_tag_seen [CONTEXTS];
  longint      last_in_cycle;
  longint      last_out_cycle;
  longint      last_status_cycle;
  int          sts_kind [4];

  // latency and throughput figures
  int          latency_worst;
  int          latency_samples;
  int          window_from;
  int          window_to;
  longint      window_cycles;
  longint      window_in;
  longint      window_out;

  // APB master and reset pins, set by the steps and driven below
  bit          apb_busy;
  logic        apb_next_psel;
  logic        apb_next_penable;
  logic        apb_next_pwrite;
  logic [11:0] apb_next_paddr;
  logic [31:0] apb_next_pwdata;
  logic        rst_n_next;
  logic        presetn_next;
  logic        test_mode_next;
  int          apb_setups;

  // traffic generator
  bit          gen_open [CONTEXTS];
  logic [31:0] gen_next [CONTEXTS];
  int          hole_ctx [$];
  logic [31:0] hole_first [$];
  int          hole_len [$];
  int          gen_gap_pct;
  int          gen_max_len;

  // ---------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINTS)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (error_count == ERROR_PRINTS + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (latency_samples > 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    $display("%0d errors, %0d segments in, %0d cut by a reset, %0d beats out, %0d status words, %0d core resets",
             error_count, seg_started, seg_abandoned, beats_out, sts_taken, core_resets);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ---------------------------------------------------------------------
  // Random numbers, the same in every simulator
  // ---------------------------------------------------------------------

  function automatic int unsigned urand();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(urand() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(urand() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  initial begin
    clk           = 1'b0;
    pclk          = 1'b0;
    clk_period_ns = 0.6896;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.6896;
    pclk_period_ns = 10.0;
    fork
      forever #(clk_period_ns * 0.5 * 1ns) clk = ~clk;
      begin
        // offset pclk so its edges fall between core edges
        #(1.234ns);
        forever #(pclk_period_ns * 0.5 * 1ns) pclk = ~pclk;
      end
    join_none
  end

  always @(posedge clk)
    core_sync <= {core_sync[0], ~rst_n};

  always @(posedge pclk)
    apb_sync <= {apb_sync[0], ~presetn};

  // The simulator does not wake logic on writes made inside class methods,
  // so the steps set these requests and the pins change only here.
  always @(negedge clk) begin
    rst_n     <= rst_n_next;
    test_mode <= test_mode_next;
  end

  always @(negedge pclk) begin
    presetn     <= presetn_next;
    apb_psel    <= apb_next_psel;
    apb_penable <= apb_next_penable;
    apb_pwrite  <= apb_next_pwrite;
    apb_paddr   <= apb_next_paddr;
    apb_pwdata  <= apb_next_pwdata;
  end

  // ---------------------------------------------------------------------
  // Core clock: segment driver, scoreboards and reset tracking
  // ---------------------------------------------------------------------

  function automatic void build_beat(segment_t seg, int beat, output logic [511:0] data,
                                     output logic [63:0] user, output logic last);
    int index;
    for (int i = 0; i < 64; i += 4)
      data[8*i +: 32] = urand();
    for (int i = 0; i < 64; i++) begin
      index = beat * 64 + i;
      if (index < seg.len)
        data[8*i +: 8] = payload_byte(seg.ctx, seg.seq + index, seg.gen);
    end
    if (beat == 0)
      user = {6'd0, seg.tag, seg.open, seg.len[13:0], seg.seq, seg.ctx[6:0]};
    else
      user = {urand(), urand()};
    last = (beat == seg.beats - 1);
  endfunction

  function automatic void drive_idle_segment();
    seg_tvalid <= 1'b0;
    seg_tdata  <= {16{urand()}};
    seg_tuser  <= {urand(), urand()};
    seg_tlast  <= urand() % 2;
  endfunction

  // An out-of-order segment whose pressure decision would depend on when
  // the drain frees pages waits at the driver while host DMA runs, since
  // the drain only makes that decision certain. Traffic queued ahead can
  // deliver an island after the segment was made, which moves its pages to
  // the drain.
  function automatic bit pressure_undecided(segment_t seg);
    int start;
    int stop;
    if (model.hold_drain || seg.open || seg.ctx < 0 || seg.ctx >= CONTEXTS || !model.opened[seg.ctx]
        || seg.beats != beats_for(seg.len) || seg.len == 0 || seg.len > MAX_LEN)
      return 1'b0;
    if (model.kept_range(seg.ctx, seg.seq, seg.len, start, stop) != 2'd1 || start == 0)
      return 1'b0;
    return model.near_floor(pages_for(stop - start), 0);
  endfunction

  function automatic void segment_step();
    logic [511:0] data;
    logic [63:0]  user;
    logic         last;
    bit           keep;

    // handshake at this edge
    if (seg_tvalid && seg_tready && seg_active) begin
      last_in_cycle = cycle;
      if (seg_beat == 0 && judge_core) begin
        seg_outcome     = model.handle(seg_current, cycle);
        seg_started++;
        if (trace)
          note($sformatf("first beat: ctx %0d seq 0x%08h len %0d, %s", seg_current.ctx, seg_current.seq,
                         seg_current.len, seg_outcome.name()));
      end
      seg_beat++;
      if (seg_beat >= seg_current.beats) begin
        seg_active = 1'b0;
        seg_finished++;
      end
    end

    // a core reset ends the segment in progress, but not one still waiting
    if (core_in_reset && seg_active && seg_beat > 0) begin
      seg_active = 1'b0;
      seg_abandoned++;
    end

    keep = seg_tvalid && !seg_tready && seg_active;
    if (!seg_active && seg_queue.size() > 0 && !seg_hold && !pressure_undecided(seg_queue[0])) begin
      seg_current = seg_queue.pop_front();
      seg_active  = 1'b1;
      seg_beat    = 0;
      seg_delay   = seg_current.delay;
    end

    // drive the next beat or a bubble
    if (keep) begin
    end else if (seg_active && seg_delay > 0) begin
      seg_delay--;
      drive_idle_segment();
    end else if (seg_active && !chance(seg_current.gap_pct)) begin
      build_beat(seg_current, seg_beat, data, user, last);
      seg_tvalid <= 1'b1;
      seg_tdata  <= data;
      seg_tuser  <= user;
      seg_tlast  <= last;
    end else begin
      drive_idle_segment();
    end
  endfunction

  function automatic logic [63:0] keep_mask(int bytes);
    if (bytes >= 64)
      return '1;
    return (64'd1 << bytes) - 64'd1;
  endfunction

  function automatic string describe(rbm_delivery delivery);
    return $sformatf("delivery %0d (%s, ctx %0d seq 0x%08h len %0d)", delivery.id,
                     delivery.island ? "island" : "in-order", delivery.ctx, delivery.first, delivery.len);
  endfunction

  function automatic void dma_check();
    logic [511:0] data;
    int           bytes;
    logic [63:0]  keep;
    logic [47:0]  user;
    bit           last;
    int           bad;
    longint       gap;

    if (dma_current == null) begin
      if (model.deliveries.size() == 0) begin
        fail($sformatf("host DMA beat with no delivery due: ctx %0d tag %0d seq 0x%08h keep %h last %0d",
                       dma_tuser[6:0], dma_tuser[10:7], dma_tuser[42:11], dma_tkeep, dma_tlast));
        return;
      end
      dma_current = model.deliveries.pop_front();
      dma_beat    = 0;
      out_delay[dma_current.id] = int'(cycle - dma_current.start_cycle);
      gap_first[dma_current.id] = cycle;
      gap_max[dma_current.id]   = 0;
      gap_beats[dma_current.id] = 0;
      if (dma_current.measure) begin
        int latency;
        latency = int'(cycle - dma_current.start_cycle);
        note($sformatf("latency %0d cycles, in-order segment of %0d beats at an idle block",
                       latency, dma_current.beats()));
        if (latency > latency_worst)
          latency_worst = latency;
        latency_samples++;
        if (latency > LATENCY_MAX)
          fail($sformatf("cut-through latency %0d cycles is over the limit of %0d", latency, LATENCY_MAX));
        else if (latency != LATENCY_SPEC)
          note($sformatf("note: latency differs from the specified %0d cycles", LATENCY_SPEC));
      end
    end else begin
      gap = cycle - beat_cycle;
      if (gap > gap_max[dma_current.id])
        gap_max[dma_current.id] = int'(gap);
    end
    beat_cycle     = cycle;
    last_out_cycle = cycle;
    gap_last[dma_current.id] = cycle;
    gap_beats[dma_current.id]++;

    // expected beat
    dma_current.beat(dma_beat, data, bytes);
    keep = keep_mask(bytes);
    last = (dma_beat == dma_current.beats() - 1);
    user = {5'd0, dma_current.first + 32'(dma_beat * 64), dma_current.tag, dma_current.ctx[6:0]};

    if (dma_tuser !== user)
      fail($sformatf("%s beat %0d: tuser ctx %0d tag %0d seq 0x%08h top %0d, expected ctx %0d tag %0d seq 0x%08h",
                     describe(dma_current), dma_beat, dma_tuser[6:0], dma_tuser[10:7], dma_tuser[42:11], dma_tuser[47:43],
                     dma_current.ctx, dma_current.tag, user[42:11]));
    if (dma_tkeep !== keep)
      fail($sformatf("%s beat %0d: tkeep %h, expected %h", describe(dma_current), dma_beat, dma_tkeep, keep));
    if (dma_tlast !== last)
      fail($sformatf("%s beat %0d: tlast %0d, expected %0d", describe(dma_current), dma_beat, dma_tlast, last));
    bad = -1;
    for (int i = 0; i < bytes; i++)
      if (bad < 0 && dma_tdata[8*i +: 8] !== data[8*i +: 8])
        bad = i;
    if (bad >= 0)
      fail($sformatf("%s beat %0d: byte %0d (seq 0x%08h) is %02h, expected %02h", describe(dma_current), dma_beat, bad,
                     dma_current.first + 32'(dma_beat * 64 + bad), dma_tdata[8*bad +: 8], data[8*bad +: 8]));

    dma_beat++;
    beats_out++;
    if (last || dma_tlast) begin
      model.delivery_done(dma_current);
      dma_current = null;
    end
  endfunction

  function automatic void status_check();
    string why;
    sts_taken++;
    last_status_cycle = cycle;
    sts_kind[sts_data[1:0]]++;
    if (sts_data[1:0] == KIND_DROP)
      drop_words.push_back(sts_data);
    if (sts_data[1:0] == KIND_EXPECTED) begin
      exp_seen[sts_data[10:4]]     = sts_data[46:15];
      exp_tag_seen[sts_data[10:4]] = sts_data[14:11];
    end
    if (!model.take_status(sts_data, why))
      fail($sformatf("status word %s not expected: %s", status_text(sts_data), why));
  endfunction

  // flush what the block held when its core reset acts
  function automatic void core_flush();
    model.reset();
    dma_current = null;
    beats_out   = 0;
    gap_max.delete();
    out_delay.delete();
    gap_beats.delete();
    gap_first.delete();
    gap_last.delete();
    for (int c = 0; c < CONTEXTS; c++)
      gen_open[c] = 1'b0;
    hole_ctx.delete();
    hole_first.delete();
    hole_len.delete();
    core_resets++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      note($sformatf("state: %0d segments queued, segment offered %0d, seg_tready %0d, last beat in at %0d",
                     seg_queue.size() + int'(seg_active), seg_tvalid, seg_tready, last_in_cycle));
      if (seg_active)
        note($sformatf("state: segment at the ingress is ctx %0d seq 0x%08h len %0d, %0d beats taken", seg_current.ctx,
                       seg_current.seq, seg_current.len, seg_beat));
      note($sformatf("state: %0d deliveries and %0d status words due, last beat out at %0d, last status at %0d",
                     model.deliveries.size() + int'(dma_current != null), model.status_pending(),
                     last_out_cycle, last_status_cycle));
      finish_run();
    end

    if (drive_garbage) begin
      seg_tvalid <= urand() % 2;
      seg_tdata  <= {16{urand()}};
      seg_tuser  <= {urand(), urand()};
      seg_tlast  <= urand() % 2;
      dma_tready <= urand() % 2;
      sts_ready  <= urand() % 2;
    end else begin
      // outputs of the block seen at this edge
      if (judge_core && dma_tvalid && dma_tready)
        dma_check();
      if (judge_core && sts_valid && sts_ready)
        status_check();
      if (window_from > 0 && seg_started >= window_from && seg_started < window_to) begin
        window_cycles++;
        if (seg_tvalid && seg_tready)
          window_in++;
        if (dma_tvalid && dma_tready)
          window_out++;
      end
      segment_step();

      dma_tready <= chance(dma_ready_pct);
      sts_ready  <= chance(sts_ready_pct);
    end

    // Judge from the first time the core reset has acted, and flush the
    // expectations once per reset.
    if (core_in_reset) begin
      judge_core = 1'b1;
      if (!core_flushed)
        core_flush();
      core_flushed = 1'b1;
    end else begin
      core_flushed = 1'b0;
    end
  end

  always @(posedge pclk)
    if (apb_in_reset)
      judge_apb = 1'b1;

  // ---------------------------------------------------------------------
  // Port assertions
  // ---------------------------------------------------------------------

  // no handshake while the domain is in reset
  a_seg_reset: assert property (@(posedge clk) disable iff (!judge_core)
    core_in_reset |-> !(seg_tvalid && seg_tready))
    else fail("seg_* handshake while the core is in reset");

  a_sts_reset: assert property (@(posedge clk) disable iff (!judge_core)
    core_in_reset |-> !(sts_valid && sts_ready))
    else fail("sts_* handshake while the core is in reset");

  a_dma_reset: assert property (@(posedge clk) disable iff (!judge_core)
    core_in_reset |-> !(dma_tvalid && dma_tready))
    else fail("dma_* handshake while the core is in reset");

  a_apb_reset: assert property (@(posedge pclk) disable iff (!judge_apb)
    apb_in_reset |-> !(apb_psel && apb_penable && apb_pready))
    else fail("APB transfer completed while the APB side is in reset");

  // host DMA holds its beat until taken
  a_dma_hold: assert property (@(posedge clk) disable iff (!judge_core || core_in_reset)
    (dma_tvalid && !dma_tready) |=> (dma_tvalid && $stable(dma_tdata) && $stable(dma_tkeep)
                                     && $stable(dma_tlast) && $stable(dma_tuser)))
    else fail("dma_* changed while valid and not ready");

  // status holds its word until taken
  a_sts_hold: assert property (@(posedge clk) disable iff (!judge_core || core_in_reset)
    (sts_valid && !sts_ready) |=> (sts_valid && $stable(sts_data)))
    else fail("sts_* changed while valid and not ready");

  // keep is a run from byte 0, full on every beat but the last
  a_dma_keep: assert property (@(posedge clk) disable iff (!judge_core || core_in_reset)
    dma_tvalid |-> (dma_tkeep != 64'd0 && ((dma_tkeep + 64'd1) & dma_tkeep) == 64'd0
                    && (dma_tlast || dma_tkeep == '1) && dma_tuser[47:43] == 5'd0))
    else fail($sformatf("dma_tkeep %h with tlast %0d is not a run from byte 0", dma_tkeep, dma_tlast));

  // control outputs are known once the reset has acted
  a_core_known: assert property (@(posedge clk) disable iff (!judge_core)
    !$isunknown({seg_tready, sts_valid, dma_tvalid}))
    else fail("a core handshake output is unknown");

  a_apb_known: assert property (@(posedge pclk) disable iff (!judge_apb)
    !$isunknown(apb_pready))
    else fail("apb_pready is unknown");

  // the bench keeps the ingress and APB rules it drives
  a_seg_hold: assert property (@(posedge clk) disable iff (!judge_core || core_in_reset || drive_garbage)
    (seg_tvalid && !seg_tready) |=> (seg_tvalid && $stable(seg_tdata) && $stable(seg_tuser) && $stable(seg_tlast)))
    else fail("bench: seg_* changed while valid and not ready");

  a_apb_enable: assert property (@(posedge pclk) disable iff (!judge_apb || apb_in_reset || drive_garbage || !presetn)
    (apb_psel && !apb_penable) |=> (apb_psel && apb_penable))
    else fail("bench: APB setup phase not followed by the access phase");

  a_apb_hold: assert property (@(posedge pclk) disable iff (!judge_apb || apb_in_reset || drive_garbage || !presetn)
    (apb_psel && apb_penable && !apb_pready) |=> (apb_psel && apb_penable && $stable(apb_paddr)
                                                  && $stable(apb_pwrite) && $stable(apb_pwdata)))
    else fail("bench: APB request changed before pready");

  // Every task with timing is a method of this class, so that the
  // simulator compiles each once instead of at every call.
  class bench_steps;

    // ---------------------------------------------------------------------
    // APB master
    // ---------------------------------------------------------------------

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit slverr, output bit done);
      int waited;
      while (apb_busy)
        @(posedge pclk);
      apb_busy = 1'b1;
      rdata    = '0;
      slverr   = 1'b0;
      done     = 1'b0;

      // Requests are set after a rising edge and reach the pins on the
      // falling edge that follows, so the block never sees one change at
      // its own clock edge.
      @(posedge pclk);
      apb_next_psel    = 1'b1;
      apb_next_penable = 1'b0;
      apb_next_pwrite  = write;
      apb_next_paddr   = addr;
      apb_next_pwdata  = wdata;
      apb_setups++;
      @(posedge pclk);
      apb_next_penable = 1'b1;

      // access phase, ended early by the master's own reset
      waited = 0;
      while (!done) begin
        @(posedge pclk);
        if (!presetn)
          break;
        if (apb_pready) begin
          rdata  = apb_prdata;
          slverr = apb_pslverr;
          done   = 1'b1;
        end else begin
          waited++;
          if (waited > APB_TIMEOUT) begin
            fail($sformatf("APB access to 0x%03h did not complete in %0d pclk cycles", addr, APB_TIMEOUT));
            break;
          end
        end
      end

      apb_next_psel    = 1'b0;
      apb_next_penable = 1'b0;
      apb_next_pwrite  = urand() % 2;
      apb_next_paddr   = urand();
      apb_next_pwdata  = urand();
      apb_busy = 1'b0;
    endtask

    task apb_read(input logic [11:0] addr, output logic [31:0] data, output bit slverr);
      bit done;
      apb_access(1'b0, addr, urand(), data, slverr, done);
      if (!done)
        fail($sformatf("APB read of 0x%03h ended without pready", addr));
    endtask

    task apb_write(input logic [11:0] addr, input logic [31:0] data, output bit slverr);
      bit          done;
      logic [31:0] unused;
      apb_access(1'b1, addr, data, unused, slverr, done);
      if (!done)
        fail($sformatf("APB write of 0x%03h ended without pready", addr));
    endtask

    task read_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                     input bit slverr_expected, input string label);
      logic [31:0] data;
      bit          slverr;
      apb_read(addr, data, slverr);
      if (slverr !== slverr_expected)
        fail($sformatf("%s: read of 0x%03h gave pslverr %0d, expected %0d", label, addr, slverr, slverr_expected));
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", label, addr, data, value, mask));
    endtask

    task write_expect(input logic [11:0] addr, input logic [31:0] value, input bit slverr_expected,
                      input string label);
      bit slverr;
      apb_write(addr, value, slverr);
      if (slverr !== slverr_expected)
        fail($sformatf("%s: write of 0x%03h gave pslverr %0d, expected %0d", label, addr, slverr, slverr_expected));
      if (addr == REG_FLOOR && !slverr)
        model.floor_pages = value[9:0];
    endtask

    task set_floor(input int pages);
      write_expect(REG_FLOOR, pages, 1'b0, "set FLOOR");
      read_expect(REG_FLOOR, pages, '1, 1'b0, "set FLOOR");
    endtask

    // wait until the APB side sees the core out of reset
    task wait_core_up(input string label);
      logic [31:0] data;
      bit          slverr;
      int          tries;
      tries = 0;
      data  = '0;
      while (!data[0]) begin
        apb_read(REG_STATUS, data, slverr);
        tries++;
        if (slverr)
          fail($sformatf("%s: STATUS read gave pslverr", label));
        if (tries > 40) begin
          fail($sformatf("%s: STATUS bit 0 still clear after %0d reads", label, tries));
          break;
        end
      end
    endtask

    // ---------------------------------------------------------------------
    // Segments and waiting
    // ---------------------------------------------------------------------

    function segment_t make_segment(int ctx, logic [31:0] seq, int len, bit open = 1'b0,
                                    logic [3:0] tag = 4'd0, logic [7:0] gen = 8'd0);
      segment_t seg;
      seg.ctx     = ctx;
      seg.seq     = seq;
      seg.len     = len;
      seg.open    = open;
      seg.tag     = tag;
      seg.gen     = gen;
      seg.beats   = beats_for(len);
      seg.gap_pct = 0;
      seg.delay   = 0;
      seg.measure = 1'b0;
      return seg;
    endfunction

    task send(input segment_t seg);
      seg_queue.push_back(seg);
    endtask

    task wait_sent();
      while (seg_queue.size() > 0 || seg_active)
        @(posedge clk);
    endtask

    // send one segment, wait for it and compare the model's outcome
    task send_expect(input segment_t seg, input outcome_e expected, input string label);
      wait_sent();
      send(seg);
      wait_sent();
      if (seg_outcome != expected)
        fail($sformatf("%s: model outcome %s, the case expects %s", label, seg_outcome.name(), expected.name()));
    endtask

    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    function bit quiet();
      return seg_queue.size() == 0 && !seg_active && dma_current == null && model.deliveries.size() == 0
             && model.status_pending() == 0 && !dma_tvalid && !sts_valid;
    endfunction

    task wait_idle(input int limit, input string label);
      int still;
      int waited;
      still  = 0;
      waited = 0;
      while (still < 40) begin
        @(posedge clk);
        waited++;
        still = quiet() ? still + 1 : 0;
        if (waited > limit) begin
          fail($sformatf("%s: not idle after %0d cycles (%0d segments queued, %0d deliveries and %0d status words due)",
                         label, limit, seg_queue.size() + int'(seg_active), model.deliveries.size()
                         + (dma_current != null), model.status_pending()));
          if (seg_active)
            note($sformatf("segment waiting at the ingress: ctx %0d seq 0x%08h len %0d, %0d beats taken, seg_tready %0d",
                           seg_current.ctx, seg_current.seq, seg_current.len, seg_beat, seg_tready));
          if (model.deliveries.size() > 0)
            note($sformatf("first delivery due: ctx %0d seq 0x%08h len %0d", model.deliveries[0].ctx,
                           model.deliveries[0].first, model.deliveries[0].len));
          for (int c = 0; c < CONTEXTS; c++) begin
            if (model.exp_reports[c].size() > 0)
              note($sformatf("report due: %s", status_text(model.exp_reports[c][$])));
            if (model.drops[c].size() > 0)
              note($sformatf("drop due: %s", status_text(model.drops[c][0].word)));
          end
          break;
        end
      end
    endtask

    // in-order segment that opens a context at an idle block, timed
    task idle_probe(input int ctx, input int len, input string label);
      segment_t seg;
      dma_ready_pct = 100;
      sts_ready_pct = 100;
      wait_idle(4000, label);
      seg         = make_segment(ctx, urand(), len, 1'b1, urand() % 16, urand() % 256);
      seg.measure = 1'b1;
      send_expect(seg, OUT_DELIVERED, label);
      gen_open[ctx] = 1'b1;
      gen_next[ctx] = seg.seq + len;
      wait_idle(4000, label);
    endtask

    // open a context without timing it
    task open_context(input int ctx, input logic [31:0] seq, input logic [3:0] tag);
      send_expect(make_segment(ctx, seq - 64, 64, 1'b1, tag, 8'd0), OUT_DELIVERED, $sformatf("open ctx %0d", ctx));
      gen_open[ctx] = 1'b1;
      gen_next[ctx] = seq;
    endtask

    // fill every hole below the islands so that their pages come back
    task close_islands(input string label);
      int          rounds;
      int          first;
      int          len;
      segment_t    seg;
      wait_sent();
      for (int c = 0; c < CONTEXTS; c++) begin
        rounds = 0;
        while (model.islands[c].size() > 0 && rounds < 200) begin
          first = WINDOW;
          foreach (model.islands[c][i])
            if (offset_of(model.islands[c][i].first, model.expected[c]) < first)
              first = offset_of(model.islands[c][i].first, model.expected[c]);
          len = first > MAX_LEN ? MAX_LEN : first;
          seg = make_segment(c, model.expected[c], len, 1'b0, 4'd0, urand() % 256);
          send(seg);
          wait_sent();
          rounds++;
        end
        if (model.islands[c].size() > 0)
          fail($sformatf("%s: islands of ctx %0d could not be closed", label, c));
      end
    endtask

    task check_free_pages(input string label);
      logic [31:0] data;
      bit          slverr;
      int          tries;
      tries = 0;
      data  = '0;
      while (data != PAGES && tries < 20) begin
        apb_read(REG_FREE_PAGES, data, slverr);
        if (slverr)
          fail($sformatf("%s: FREE_PAGES read gave pslverr", label));
        if (data != PAGES)
          wait_cycles(100);
        tries++;
      end
      if (data != PAGES)
        fail($sformatf("%s: FREE_PAGES is %0d at idle, expected %0d (pages lost)", label, data, PAGES));
      else
        note($sformatf("%s: FREE_PAGES back to %0d", label, PAGES));
    endtask

    // FREE_PAGES between the bounds that the model gives
    task check_free_range(input int low, input int high, input string label);
      logic [31:0] data;
      bit          slverr;
      apb_read(REG_FREE_PAGES, data, slverr);
      note($sformatf("%s: FREE_PAGES %0d, expected %0d to %0d", label, data, low, high));
      if (slverr || int'(data) < low || int'(data) > high)
        fail($sformatf("%s: FREE_PAGES %0d (pslverr %0d) outside %0d to %0d", label, data, slverr, low, high));
    endtask

    task check_counters(input string label);
      logic [31:0] data;
      bit          slverr;
      read_expect(REG_SEGMENTS, model.segments, '1, 1'b0, {label, ": SEGMENTS"});
      read_expect(REG_BEATS_OUT, beats_out, '1, 1'b0, {label, ": BEATS_OUT"});
      read_expect(REG_DROPS, model.drop_count, '1, 1'b0, {label, ": DROPS"});
      read_expect(REG_DUPLICATES, model.duplicates, '1, 1'b0, {label, ": DUPLICATES"});
      read_expect(REG_ISLANDS, model.islands_opened, '1, 1'b0, {label, ": ISLANDS"});
      read_expect(REG_ERRORS, model.errors, '1, 1'b0, {label, ": ERRORS"});
      read_expect(REG_FLOOR, model.floor_pages, '1, 1'b0, {label, ": FLOOR"});
      apb_read(REG_BLOCKED_READS, data, slverr);
      if (slverr)
        fail({label, ": BLOCKED_READS read gave pslverr"});
      note($sformatf("%s: %0d segments, %0d beats out, %0d drops, %0d duplicates, %0d islands, %0d errors, %0d blocked reads",
                     label, model.segments, beats_out, model.drop_count, model.duplicates, model.islands_opened,
                     model.errors, data));
    endtask

    // close islands, drain, and check pages and counters
    task end_checks(input string label);
      dma_ready_pct    = 100;
      sts_ready_pct    = 100;
      model.hold_drain = 1'b0;
      seg_hold         = 1'b0;
      close_islands(label);
      wait_idle(60000, label);
      if (model.ambiguous > 0)
        fail($sformatf("bench: %0d pressure decisions depended on timing", model.ambiguous));
      check_free_pages(label);
      check_counters(label);
    endtask

    // ---------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------

    task pulse_core_reset(input int cycles);
      @(posedge clk);
      rst_n_next = 1'b0;
      repeat (cycles) @(posedge clk);
      rst_n_next = 1'b1;
    endtask

    task pulse_apb_reset(input int cycles);
      @(posedge pclk);
      presetn_next = 1'b0;
      repeat (cycles) @(posedge pclk);
      presetn_next = 1'b1;
    endtask

    // first reset of a run, both domains
    task start_block();
      rst_n_next   = 1'b0;
      presetn_next = 1'b0;
      fork
        pulse_core_reset(core_reset_min + 16);
        pulse_apb_reset(apb_reset_min + 2);
      join
      wait (!core_in_reset && !apb_in_reset);
      wait_cycles(8);
      wait_core_up("start");
    endtask

    // ---------------------------------------------------------------------
    // Traffic generator
    // ---------------------------------------------------------------------

    function int random_length();
      if (chance(50))
        return urange(1, 256);
      return urange(1, gen_max_len);
    endfunction

    function segment_t random_segment(int ctx_base, int ctx_count);
      segment_t    seg;
      int          ctx;
      int          len;
      int          kind;
      int          hole;
      int          pick;
      logic [31:0] first;
      bit          later;

      ctx = ctx_base + urange(0, ctx_count - 1);
      len = random_length();

      // open a context that the generator has not opened since reset
      if (!gen_open[ctx] || chance(1)) begin
        seg           = make_segment(ctx, urand(), len, 1'b1, urand() % 16, urand() % 256);
        gen_open[ctx] = 1'b1;
        gen_next[ctx] = seg.seq + len;
        for (int i = hole_ctx.size() - 1; i >= 0; i--)
          if (hole_ctx[i] == ctx) begin
            hole_ctx.delete(i);
            hole_first.delete(i);
            hole_len.delete(i);
          end
        seg.gap_pct = gen_gap_pct;
        return seg;
      end

      kind = urange(0, 99);
      pick = -1;
      foreach (hole_ctx[i])
        if (pick < 0 && hole_ctx[i] == ctx)
          pick = i;

      if (kind < 60) begin
        // next bytes
        seg = make_segment(ctx, gen_next[ctx], len, 1'b0, 4'd0, urand() % 256);
        gen_next[ctx] += len;
      end else if (kind < 72) begin
        // leave a hole
        hole = urange(1, 1500);
        hole_ctx.push_back(ctx);
        hole_first.push_back(gen_next[ctx]);
        hole_len.push_back(hole);
        seg = make_segment(ctx, gen_next[ctx] + hole, len, 1'b0, 4'd0, urand() % 256);
        gen_next[ctx] += hole + len;
      end else if (kind < 86 && pick >= 0) begin
        // fill a hole, with some overlap on either side
        first = hole_first[pick] - urange(0, 80);
        len   = hole_len[pick] + int'(hole_first[pick] - first) + urange(0, 80);
        if (len > MAX_LEN)
          len = MAX_LEN;
        seg = make_segment(ctx, first, len, 1'b0, 4'd0, urand() % 256);
        hole_ctx.delete(pick);
        hole_first.delete(pick);
        hole_len.delete(pick);
      end else if (kind < 97) begin
        // retransmission over bytes already sent
        first = gen_next[ctx] - urange(1, 3000);
        if (offset_of(first + len, gen_next[ctx]) > 0)
          len = offset_of(gen_next[ctx], first);
        seg = make_segment(ctx, first, len, 1'b0, 4'd0, urand() % 256);
      end else if (kind < 98) begin
        // beyond the window
        seg = make_segment(ctx, model.expected[ctx] + WINDOW + urange(0, 5000), len, 1'b0, 4'd0, 8'd0);
      end else begin
        // a context that is never opened
        seg = make_segment(CONTEXTS - 1 - urange(0, 3), urand(), len, 1'b0, 4'd0, 8'd0);
      end

      // Keep every pressure decision away from the floor, where its result
      // would depend on when the drain frees pages, and send no segment
      // that pressure would drop while it covers an island.
      later = seg.ctx < CONTEXTS - 4 && model.opened[seg.ctx]
              && offset_of(seg.seq, model.expected[seg.ctx]) > 0
              && offset_of(seg.seq, model.expected[seg.ctx]) < WINDOW;
      if (later && (model.near_floor(pages_for(seg.len) + queued_pages(), 4)
                    || model.dropped_over_island(seg.ctx, seg.seq, seg.len))) begin
        seg = make_segment(ctx, model.expected[ctx], len, 1'b0, 4'd0, urand() % 256);
        if (offset_of(seg.seq + len, gen_next[ctx]) > 0)
          gen_next[ctx] = seg.seq + len;
      end
      seg.gap_pct = gen_gap_pct;
      return seg;
    endfunction

    function int queued_pages();
      int total;
      total = 0;
      foreach (seg_queue[i])
        total += pages_for(seg_queue[i].len);
      if (seg_active)
        total += pages_for(seg_current.len);
      return total;
    endfunction

    // random traffic over a range of contexts, a few segments queued ahead
    task random_traffic(input int count, input int ctx_base, input int ctx_count, input int ahead);
      for (int i = 0; i < count; i++) begin
        while (seg_queue.size() >= ahead)
          @(posedge clk);
        send(random_segment(ctx_base, ctx_count));
      end
    endtask

    // ---------------------------------------------------------------------
    // Runs
    // ---------------------------------------------------------------------

    // Full-rate workload. The window opens once every context is open and
    // a further 200 segments have started, so the pipeline and the drain
    // are busy, and closes 200 segments before the last one starts, so the
    // tail drain is left out.
    task run_workload();
      int          count;
      int          ctx;
      int          beats;
      int          previous_ctx;
      int          previous_beats;
      bit          held [WORKLOAD_CONTEXTS];
      segment_t    held_segment [WORKLOAD_CONTEXTS];
      segment_t    seg;
      segment_t    stream[$];
      logic [31:0] data;
      bit          slverr;
      int          reorder_pct;

      count = 1800;
      void'($value$plusargs("segments=%d", count));
      reorder_pct = 12;
      void'($value$plusargs("reorder_pct=%d", reorder_pct));
      watchdog_cycles = 40000 + 20 * count;
      start_block();
      idle_probe(0, 64 * urange(1, 23), "workload: first segment");

      // open the other contexts
      for (int c = 1; c < WORKLOAD_CONTEXTS; c++) begin
        seg           = make_segment(c, urand(), 64 * urange(1, 23), 1'b1, urand() % 16, 8'd0);
        gen_next[c]   = seg.seq + seg.len;
        held[c]       = 1'b0;
        stream.push_back(seg);
      end
      held[0] = 1'b0;

      // full beats, reordered by one segment within a context
      previous_ctx   = -1;
      previous_beats = 0;
      while (stream.size() < count + WORKLOAD_CONTEXTS) begin
        ctx = urange(0, WORKLOAD_CONTEXTS - 1);
        if (ctx == previous_ctx && previous_beats == 1)
          continue;
        if (held[ctx]) begin
          seg       = held_segment[ctx];
          held[ctx] = 1'b0;
        end else begin
          beats = urange(1, 23);
          seg   = make_segment(ctx, gen_next[ctx], 64 * beats, 1'b0, 4'd0, 8'd0);
          gen_next[ctx] += seg.len;
          if (chance(reorder_pct)) begin
            held_segment[ctx] = seg;
            held[ctx]         = 1'b1;
            beats             = urange(1, 23);
            seg               = make_segment(ctx, gen_next[ctx], 64 * beats, 1'b0, 4'd0, 8'd0);
            gen_next[ctx] += seg.len;
          end
        end
        stream.push_back(seg);
        previous_ctx   = ctx;
        previous_beats = seg.beats;
      end
      for (int c = 0; c < WORKLOAD_CONTEXTS; c++)
        if (held[c])
          stream.push_back(held_segment[c]);

      window_from = seg_started + WORKLOAD_CONTEXTS + 200;
      window_to   = seg_started + stream.size() - 200;
      note($sformatf("workload: %0d segments over %0d contexts", stream.size(), WORKLOAD_CONTEXTS));
      foreach (stream[i])
        send(stream[i]);
      wait_sent();
      end_checks("workload");

      apb_read(REG_BLOCKED_READS, data, slverr);
      if (slverr)
        fail("workload: BLOCKED_READS read gave pslverr");
      note($sformatf("workload: %0d cycles in the window, %0d beats in, %0d beats out, %0d blocked reads",
                     window_cycles, window_in, window_out, data));
      if (window_cycles == 0)
        fail("workload: the measurement window is empty");
      else begin
        $display("FIGURE ingress_pct %0.2f", 100.0 * real'(window_in) / real'(window_cycles));
        $display("FIGURE egress_pct %0.2f", 100.0 * real'(window_out) / real'(window_cycles));
        if (100 * window_in < THROUGHPUT_MIN_PCT * window_cycles || 100 * window_out < THROUGHPUT_MIN_PCT * window_cycles)
          fail($sformatf("workload: %0d beats in and %0d beats out in %0d cycles, under %0d%% of one beat a cycle",
                         window_in, window_out, window_cycles, THROUGHPUT_MIN_PCT));
      end
    endtask

    // delivery gaps, for the drain rate of island pages
    task check_gaps(input int id, input int beats, input int max_gap, input string label);
      if (!gap_max.exists(id)) begin
        fail($sformatf("%s: delivery %0d was not seen", label, id));
        return;
      end
      note($sformatf("%s: %0d beats in %0d cycles, at most %0d cycles between beats", label, gap_beats[id],
                     gap_last[id] - gap_first[id] + 1, gap_max[id]));
      if (gap_beats[id] != beats)
        fail($sformatf("%s: %0d beats, expected %0d", label, gap_beats[id], beats));
      if (gap_max[id] > max_gap)
        fail($sformatf("%s: %0d cycles between beats, the specification allows %0d", label, gap_max[id], max_gap));
    endtask

    // bytes in the first page of a piece
    function int page_bytes(int len);
      return len < PAGE_BYTES ? len : PAGE_BYTES;
    endfunction

    task island_drain(input int ctx, input int pieces, input int piece_len, input int max_gap,
                      input string label);
      logic [31:0] base;
      int          id;
      int          hops;
      int          start_limit;
      base = urand();
      open_context(ctx, base, urand() % 16);
      for (int i = 1; i <= pieces; i++)
        send_expect(make_segment(ctx, base + i * piece_len, piece_len, 1'b0, 4'd0, 8'd7),
                    i == 1 ? OUT_NEW_ISLAND : OUT_JOINED, label);
      id = model.next_delivery;
      send_expect(make_segment(ctx, base, piece_len, 1'b0, 4'd0, 8'd7), OUT_DELIVERED, label);
      wait_idle(4000, label);
      if (gap_first.exists(id + 1) && gap_last.exists(id))
        note($sformatf("%s: island starts %0d cycles after the in-order segment's last beat", label,
                       gap_first[id + 1] - gap_last[id]));
      check_gaps(id + 1, beats_for(pieces * piece_len), max_gap, label);

      // The walker takes the island from the write stage's push (cycle 5),
      // requests the head link in cycle 6 and has it back at 8, and the
      // first payload read then takes the bank's three stages, so the
      // island's first beat leaves by cycle 14. Every further page that the
      // first beat stitches costs a hop of two cycles. The in-order beats
      // come from the spine capture, which skips those stages, so the
      // limit is never less than four cycles after the in-order segment's
      // last beat.
      hops        = (BEAT_BYTES + page_bytes(piece_len) - 1) / page_bytes(piece_len) - 1;
      start_limit = 14 + 2 * hops;
      if (LATENCY_SPEC + beats_for(piece_len) + 3 > start_limit)
        start_limit = LATENCY_SPEC + beats_for(piece_len) + 3;
      if (!out_delay.exists(id + 1))
        fail($sformatf("%s: the island's delivery was not seen", label));
      else begin
        note($sformatf("%s: island's first beat %0d cycles after the segment's first beat in, limit %0d", label,
                       out_delay[id + 1], start_limit));
        if (out_delay[id + 1] > start_limit)
          fail($sformatf("%s: island's first beat left %0d cycles after the in-order segment's first beat, limit %0d",
                         label, out_delay[id + 1], start_limit));
      end
    endtask

    // ---------------------------------------------------------------------
    // Cases from the protocol models and the reviews
    // ---------------------------------------------------------------------

    // one-beat segment at seq 0 that opens its context with tag 1
    function segment_t opener(int ctx, int delay = 0);
      segment_t seg;
      seg       = make_segment(ctx, 32'd0, 64, 1'b1, 4'd1, 8'(ctx));
      seg.delay = delay;
      return seg;
    endfunction

    function segment_t delayed(segment_t seg, int delay);
      segment_t result;
      result       = seg;
      result.delay = delay;
      return result;
    endfunction

    // let the discard walker return what the model still counts as held
    task wait_discards_back();
      while (model.recent_discards() > 0)
        @(posedge clk);
    endtask

    task stall_host_dma();
      dma_ready_pct    = 0;
      model.hold_drain = 1'b1;
      wait_cycles(4);
    endtask

    task release_host_dma();
      model.hold_drain = 1'b0;
      dma_ready_pct    = 100;
    endtask

    // Fill the drain's job queue with one-beat open segments while host DMA
    // is stalled. Segments that the queue has no room for wait at the
    // ingress, and the stimulus queues up behind them.
    task fill_job_queue(input int jobs, input int ctx_base);
      int started;
      int waited;
      stall_host_dma();
      started = seg_started;
      for (int i = 0; i < jobs; i++)
        send(opener(ctx_base + i));
      waited = 0;
      while (seg_started < started + jobs && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(20);
    endtask

    // send back-to-back segments, release host DMA some cycles after the
    // first of them is taken, and wait for every delivery
    task stimulus_then_release(input segment_t stimulus[$], input int release_after, input string label);
      int started;
      int waited;
      started = seg_started;
      foreach (stimulus[i])
        send(stimulus[i]);
      waited = 0;
      while (seg_started == started && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(release_after);
      release_host_dma();
      wait_idle(6000, label);
    endtask

    // One- and two-beat segments of three contexts a few cycles apart, with
    // host DMA and status stalling at random, so that segments of one
    // context meet every bypass entry while the decide stage holds
    task short_segments_few_contexts();
      segment_t seg;
      note("case: short segments of three contexts with random stalls");
      wait_idle(4000, "short segments");
      gen_gap_pct   = 0;
      gen_max_len   = 128;
      dma_ready_pct = 40;
      sts_ready_pct = 50;
      for (int i = 0; i < 600; i++) begin
        while (seg_queue.size() >= 2)
          @(posedge clk);
        seg       = random_segment(50, 3);
        seg.len   = seg.len > 128 ? 128 : seg.len;
        seg.beats = beats_for(seg.len);
        seg.delay = urange(0, 3);
        send(seg);
      end
      dma_ready_pct = 100;
      sts_ready_pct = 100;
      wait_idle(8000, "short segments");
    endtask

    // In-order jobs queued behind a host DMA stall are read from the banks
    // and must all arrive. No rate is set for them, so the idle cycles
    // inside a delivery are only reported.
    task inorder_after_stall();
      int first_id;
      int ctx;
      int len;
      int worst;
      note("case: in-order jobs queued behind a stall");
      for (int c = 30; c < 34; c++)
        open_context(c, urand(), 4'(c));
      wait_idle(4000, "in-order behind a stall");
      for (int round = 0; round < 2; round++) begin
        stall_host_dma();
        first_id = model.next_delivery;
        for (int i = 0; i < 16; i++) begin
          ctx = 30 + i % 4;
          len = round == 0 ? 64 * urange(1, 23) : urange(1, 1500);
          send(make_segment(ctx, gen_next[ctx], len, 1'b0, 4'd0, 8'(i)));
          gen_next[ctx] += len;
        end
        wait_sent();
        wait_cycles(100);
        release_host_dma();
        wait_idle(4000, "in-order behind a stall");
        worst = 0;
        for (int id = first_id; id < model.next_delivery; id++) begin
          if (!gap_max.exists(id))
            fail($sformatf("in-order behind a stall: delivery %0d was not seen", id));
          else if (gap_max[id] > worst)
            worst = gap_max[id];
        end
        note($sformatf("in-order behind a stall: at most %0d cycles between beats, %s lengths", worst,
                       round == 0 ? "whole-beat" : "random"));
      end
    endtask

    // segment whose seg_tlast comes on beat beats - 1 whatever its len
    function segment_t malformed(int ctx, logic [31:0] seq, int len, int beats, bit open = 1'b0,
                                 logic [3:0] tag = 4'd0, logic [7:0] gen = 8'd0);
      segment_t seg;
      seg       = make_segment(ctx, seq, len, open, tag, gen);
      seg.beats = beats;
      return seg;
    endfunction

    // tests/cases/late_malformed.txt: segments whose seg_tlast disagrees
    // with len, found before decide (dropped) and after it (padded with
    // zero bytes or cut at len), each followed at once by a segment of
    // another context
    task case_late_malformed();
      logic [31:0] base;
      int          errors;
      int          duplicates;
      int          drops;
      string       label;
      segment_t    seg;
      segment_t    stimulus[$];
      note("case: malformed segments found before and after decide (late_malformed)");
      wait_idle(4000, "malformed");
      base = urand();
      open_context(46, base, 4'd5);
      open_context(39, urand(), 4'd6);
      wait_idle(4000, "malformed: opened");
      errors = model.errors;

      // found early: on beat 0, and on beats 1 and 2 of back-to-back beats
      send_expect(malformed(46, base, 200, 1, 1'b0, 4'd0, 8'd1), OUT_MALFORMED, "early: seg_tlast on beat 0");
      send_expect(malformed(46, base, 50, 3, 1'b0, 4'd0, 8'd2), OUT_MALFORMED, "early: no seg_tlast on beat 0");
      send_expect(malformed(46, base + 500, 100, 4, 1'b0, 4'd0, 8'd3), OUT_MALFORMED,
                  "early: out of order, no seg_tlast on beat 1");
      send_expect(malformed(46, base, 640, 3, 1'b0, 4'd0, 8'd4), OUT_MALFORMED, "early: seg_tlast on beat 2");
      send_expect(malformed(46, base + 7, 640, 2, 1'b1, 4'd9, 8'd5), OUT_MALFORMED, "early: open not acted on");
      send(make_segment(39, gen_next[39], 64, 1'b0, 4'd0, 8'd6));
      gen_next[39] += 64;
      send_expect(make_segment(46, base, 64, 1'b0, 4'd0, 8'd7), OUT_DELIVERED, "early: context unchanged");
      wait_idle(4000, "malformed, early");
      read_expect(REG_ERRORS, errors + 5, '1, 1'b0, "malformed, early: ERRORS");

      // found late, in order: short on beats 3 and 19, long cut at len
      base = model.expected[46];
      send(malformed(46, base, 640, 4, 1'b0, 4'd0, 8'd8));
      send(make_segment(39, gen_next[39], 64, 1'b0, 4'd0, 8'd9));
      send(malformed(46, base + 640, MAX_LEN, 20, 1'b0, 4'd0, 8'd10));
      send(malformed(46, base + 640 + MAX_LEN, 300, 9, 1'b0, 4'd0, 8'd11));
      send(make_segment(39, gen_next[39] + 64, 64, 1'b0, 4'd0, 8'd12));
      gen_next[39] += 128;
      wait_sent();
      if (model.expected[46] != base + 640 + MAX_LEN + 300 || model.errors != errors + 8)
        fail("malformed, late in order: the model does not deliver the three segments at their len");
      wait_idle(4000, "malformed, late in order");
      read_expect(REG_ERRORS, model.errors, '1, 1'b0, "malformed, late in order: ERRORS");

      // found late, out of order: a long island, a short one that joins it
      base = model.expected[46];
      send_expect(malformed(46, base + 1000, 256, 8, 1'b0, 4'd0, 8'd13), OUT_NEW_ISLAND, "late: long island");
      send_expect(malformed(46, base + 1256, 512, 5, 1'b0, 4'd0, 8'd14), OUT_JOINED, "late: short joins the island");
      send_expect(make_segment(46, base, 1000, 1'b0, 4'd0, 8'd15), OUT_DELIVERED, "late: hole filled");

      // found late, trimmed at the front, and a duplicate
      base       = model.expected[46];
      duplicates = model.duplicates;
      send_expect(malformed(46, base - 100, 640, 5, 1'b0, 4'd0, 8'd16), OUT_DELIVERED, "late: front trimmed");
      send_expect(malformed(46, base - 1000, 640, 4, 1'b0, 4'd0, 8'd17), OUT_DUPLICATE, "late: duplicate");
      wait_idle(4000, "malformed, late out of order");
      read_expect(REG_ERRORS, model.errors, '1, 1'b0, "malformed, late out of order: ERRORS");
      read_expect(REG_DUPLICATES, duplicates + 1, '1, 1'b0, "malformed, late: DUPLICATES");

      // found late on an open that discards an island
      base = model.expected[46];
      send_expect(make_segment(46, base + 3000, 100, 1'b0, 4'd0, 8'd18), OUT_NEW_ISLAND, "late open: island");
      send(malformed(46, urand(), 640, 6, 1'b1, 4'd11, 8'd19));
      send(make_segment(39, gen_next[39], 64, 1'b0, 4'd0, 8'd20));
      gen_next[39] += 64;
      wait_sent();
      if (model.tag[46] != 4'd11 || model.islands[46].size() != 0)
        fail("malformed, late open: the model does not open the context");
      wait_idle(4000, "malformed, late open");

      // Every mismatch beat from 0 to 4, short and long, at an idle block,
      // right behind a segment of another context, one cycle behind one of
      // its own context, behind a decide that holds for job room, and with
      // idle cycles between the beats. Idle cycles before beat 1 or 2 leave
      // the outcome open, so that setting skips those beats.
      for (int setting = 0; setting < 5; setting++)
        for (int k = 0; k <= 4; k++)
          for (int cut = 0; cut < 2; cut++) begin
            if (setting == 4 && (k == 1 || k == 2))
              continue;
            label  = $sformatf("malformed sweep, setting %0d, %s, mismatch on beat %0d", setting,
                               cut ? "long" : "short", k);
            if (setting == 3)
              fill_job_queue(29, 40);
            base   = model.expected[46];
            errors = model.errors;
            drops  = model.drop_count;
            stimulus.delete();
            if (setting == 1) begin
              stimulus.push_back(make_segment(39, gen_next[39], 64, 1'b0, 4'd0, 8'(k)));
              gen_next[39] += 64;
            end
            if (setting == 2) begin
              stimulus.push_back(make_segment(46, base, 64, 1'b0, 4'd0, 8'(k)));
              base += 64;
            end
            seg = malformed(46, base, cut ? 64 * k + 54 : 64 * k + 192, cut ? k + 3 : k + 1, 1'b0, 4'd0,
                            8'(k + 32));
            if (setting == 4)
              seg.gap_pct = 50;
            stimulus.push_back(seg);
            stimulus.push_back(make_segment(39, gen_next[39], 64, 1'b0, 4'd0, 8'(k + 64)));
            gen_next[39] += 64;
            if (setting == 3) begin
              stimulus_then_release(stimulus, 30, label);
            end else begin
              foreach (stimulus[i])
                send(stimulus[i]);
              wait_idle(4000, label);
            end
            if (model.errors != errors + 1 || model.drop_count != drops + (k <= 2 ? 1 : 0))
              fail($sformatf("%s: the model gives %0d errors and %0d drops", label, model.errors - errors,
                             model.drop_count - drops));
          end
      read_expect(REG_ERRORS, model.errors, '1, 1'b0, "malformed sweep: ERRORS");

      // found late on a context never opened and beyond the window
      send_expect(malformed(118, urand(), 640, 5, 1'b0, 4'd0, 8'd23), OUT_DROP_CLOSED, "late: never opened");
      send_expect(malformed(46, model.expected[46] + WINDOW + 100, 300, 8, 1'b0, 4'd0, 8'd24), OUT_DROP_WINDOW,
                  "late: beyond the window");
      wait_idle(4000, "malformed, late drops");

      // len of 0 and above 9216
      errors    = model.errors - 15;
      seg       = make_segment(46, model.expected[46], 0, 1'b0, 4'd0, 8'd21);
      seg.beats = 1;
      send_expect(seg, OUT_MALFORMED, "len 0");
      send_expect(make_segment(46, model.expected[46], MAX_LEN + 64, 1'b0, 4'd0, 8'd22), OUT_MALFORMED,
                  "len 9280");
      wait_idle(4000, "malformed, length");
      read_expect(REG_ERRORS, errors + 17, '1, 1'b0, "malformed: ERRORS");
      check_counters("malformed");
    endtask

    // tests/cases/model_bypass_depth.txt: a segment that needs the oldest
    // of the three bypass entries, with its context's second segment at
    // cycles 2, 3 and 4
    task case_bypass_depth();
      int order [3][5] = '{'{5, 6, 5, 7, 6}, '{5, 6, 7, 5, 6}, '{5, 6, 7, 6, 5}};
      segment_t stimulus[$];
      bit       seen [int];
      note("case: bypass depth (model_bypass_depth)");
      for (int v = 0; v < 3; v++) begin
        wait_idle(4000, "bypass depth");
        stimulus.delete();
        seen.delete();
        foreach (order[v][i]) begin
          if (!seen.exists(order[v][i]))
            stimulus.push_back(opener(order[v][i]));
          else
            stimulus.push_back(make_segment(order[v][i], 32'd64, 64, 1'b0, 4'd0, 8'(i)));
          seen[order[v][i]] = 1'b1;
        end
        foreach (stimulus[i])
          send(stimulus[i]);
        wait_idle(4000, $sformatf("bypass depth, second ctx 5 segment at cycle %0d", v + 2));
        if (model.expected[5] != 128)
          fail("bypass depth: model does not deliver both ctx 5 segments");
      end
    endtask

    // tests/cases/bypass_far_island.txt: a segment two to four cycles
    // behind one of its context that opened an island at an offset of 2^19
    // or more, in each slot, and joins that island at its end. The reopen
    // that starts the next variant reports every island with its sequence
    // number, so a lost offset bit shows in the drop reports.
    task case_bypass_far_island();
      logic [31:0] base;
      logic [31:0] first;
      int          len;
      int          filler;
      segment_t    stimulus[$];
      note("case: join at distance 2 to 4 of an island beyond 2^19 (bypass_far_island)");
      for (int c = 91; c < 94; c++)
        open_context(c, urand(), 4'(c));
      for (int slot = 0; slot < 4; slot++)
        for (int distance = 2; distance <= 4; distance++)
          for (int own_beats = 0; own_beats < 2; own_beats++) begin
            base = urand();
            send_expect(make_segment(90, base, 64, 1'b1, 4'(slot * 4 + distance), 8'd1), OUT_DELIVERED,
                        "far island: reopen");
            base += 64;
            for (int s = 0; s < slot; s++)
              send_expect(make_segment(90, base + 32'h8_0000 + 32'(s * 32'h1_0000), 64, 1'b0, 4'd0, 8'd2),
                          OUT_NEW_ISLAND, "far island: lower slot");
            first = base + 32'hC_0000 + 32'(slot * 32'h8000) + 32'(distance * 256);
            len   = own_beats ? distance * 64 : 64;
            stimulus.delete();
            stimulus.push_back(make_segment(90, first, len, 1'b0, 4'd0, 8'd3));
            if (!own_beats)
              for (int f = 0; f < distance - 1; f++) begin
                filler = 91 + f;
                stimulus.push_back(make_segment(filler, gen_next[filler], 64, 1'b0, 4'd0, 8'd4));
                gen_next[filler] += 64;
              end
            stimulus.push_back(make_segment(90, first + len, 64, 1'b0, 4'd0, 8'd5));
            wait_sent();
            foreach (stimulus[i])
              send(stimulus[i]);
            wait_sent();
            if (seg_outcome != OUT_JOINED)
              fail($sformatf("far island: model outcome %s for the join in slot %0d at distance %0d",
                             seg_outcome.name(), slot, distance));
            wait_idle(4000, $sformatf("far island, slot %0d, distance %0d", slot, distance));
          end
      send_expect(make_segment(90, urand(), 64, 1'b1, 4'd0, 8'd6), OUT_DELIVERED, "far island: last reopen");
      wait_idle(4000, "far island");
    endtask

    // tests/cases/trim_to_boundary.txt: retransmissions that start before
    // exp and end at exp plus 2^k or a multiple of 256, so that the kept
    // length less one borrows through every low bit, once with the wrap of
    // the sequence space in the kept bytes and once in the trimmed ones
    task case_trim_to_boundary();
      int          ends [16] = '{1, 2, 4, 8, 16, 32, 64, 128, 256, 512, 768, 1024, 2048, 4096, 4352, 8192};
      int          front;
      logic [31:0] start;
      note("case: front trim up to a boundary past exp (trim_to_boundary)");
      foreach (ends[i])
        for (int wrap_front = 0; wrap_front < 2; wrap_front++) begin
          front = 1 + (i * 97 + wrap_front * 31) % 900;
          start = wrap_front ? 32'((front + 1) / 2) : 32'h0 - 32'((ends[i] + 1) / 2);
          open_context(96, start, 4'(i));
          send_expect(make_segment(96, start - 32'(front), front + ends[i], 1'b0, 4'd0, 8'(i)), OUT_DELIVERED,
                      $sformatf("trim to boundary: %0d bytes past exp 0x%08h", ends[i], start));
          if (model.expected[96] != start + 32'(ends[i]))
            fail($sformatf("trim to boundary: model exp 0x%08h, expected 0x%08h", model.expected[96],
                           start + 32'(ends[i])));
        end
      wait_idle(4000, "trim to boundary");
    endtask

    // Give exp with bits low to high-1 set and the bits below low clear, so
    // that exp + 2^low + T carries up to bit high. A high of 32 wraps past zero.
    function logic [31:0] carry_base(int low, int high);
      logic [31:0] ones;
      if (high >= 32)
        return 32'h0 - (32'd1 << low);
      ones = (32'd1 << high) - (32'd1 << low);
      return (urand() & ~((32'd2 << high) - 32'd1)) | ones;
    endfunction

    // tests/cases/island_report_carry.txt: reopens and a slot victim that
    // report islands whose exp plus offset carries from bit J to bit K, so
    // that each slot's report adder passes a carry across long groups
    task case_island_report_carry();
      int          spans [10][2] = '{'{0, 32}, '{4, 32}, '{8, 32}, '{12, 32}, '{19, 32},
                                     '{3, 16}, '{8, 20}, '{8, 24}, '{13, 22}, '{11, 28}};
      int          order [4] = '{0, 64, 192, 128};
      logic [31:0] base;
      logic [31:0] first;
      int          drops;
      string       label;
      note("case: island drop reports carrying across a run of ones (island_report_carry)");
      drops = model.drop_count;
      foreach (spans[v]) begin
        label = $sformatf("island report carry, bits %0d to %0d", spans[v][0], spans[v][1]);
        base  = carry_base(spans[v][0], spans[v][1]);
        first = base + (32'd1 << spans[v][0]);

        // reopen, which reports the previous variant's islands
        send_expect(make_segment(97, base - 32'd64, 64, 1'b1, 4'(v), 8'(v)), OUT_DELIVERED, {label, ": open"});

        // fill the four slots, the highest island in slot 2
        foreach (order[s])
          send_expect(make_segment(97, first + 32'(order[s]), 32, 1'b0, 4'd0, 8'(s)), OUT_NEW_ISLAND,
                      {label, ": island"});

        // push the slot 2 island out with a lower one
        send_expect(make_segment(97, first + 32'd104, 16, 1'b0, 4'd0, 8'd9), OUT_NEW_ISLAND,
                    {label, ": slot victim"});
      end
      send_expect(make_segment(97, urand(), 64, 1'b1, 4'd15, 8'd15), OUT_DELIVERED, "island report carry: last open");
      wait_idle(4000, "island report carry");
      note($sformatf("island report carry: %0d island drops reported", model.drop_count - drops));
      if (model.drop_count - drops != 5 * $size(spans))
        fail($sformatf("island report carry: the model gives %0d island drops, the case expects %0d",
                       model.drop_count - drops, 5 * $size(spans)));
    endtask

    // tests/cases/model_bypass_hold.txt: decide holds for job room while a
    // segment of the same context waits in compare, with one, two or three
    // segments of other contexts between the two, and the same again behind
    // a segment of another context that holds at decide
    task case_bypass_hold();
      segment_t stimulus[$];
      note("case: bypass history while decide holds (model_bypass_hold)");
      for (int between = 1; between <= 6; between++)
        for (int jobs = 27; jobs <= 31; jobs++) begin
          wait_idle(4000, "bypass hold");
          fill_job_queue(jobs, 40);
          stimulus.delete();
          if (between > 3)
            stimulus.push_back(opener(9));
          stimulus.push_back(opener(1));
          for (int c = 2; c < 2 + (between - 1) % 3 + 1; c++)
            stimulus.push_back(opener(c));
          stimulus.push_back(make_segment(1, 32'd64, 64, 1'b0, 4'd0, 8'd2));
          stimulus_then_release(stimulus, 12, $sformatf("bypass hold, %0d between, %0d jobs ahead", between, jobs));
          if (model.expected[1] != 128 || model.islands[1].size() != 0)
            fail("bypass hold: model does not deliver both ctx 1 segments");
        end
      check_counters("bypass hold");
    endtask

    // tests/cases/model_hold_table_read.txt: segments of four contexts in
    // lookup and table while decide holds
    task case_hold_table_read();
      segment_t stimulus[$];
      int       opened;
      note("case: table read while the pipeline holds (model_hold_table_read)");
      for (int jobs = 28; jobs <= 32; jobs++) begin
        wait_idle(4000, "hold table read");
        send_expect(opener(3), OUT_DELIVERED, "hold table read: open ctx 3");
        fill_job_queue(jobs, 40);
        opened = model.islands_opened;
        stimulus.delete();
        stimulus.push_back(opener(1));
        stimulus.push_back(opener(2));
        stimulus.push_back(make_segment(3, 32'd128, 64, 1'b0, 4'd0, 8'd3));
        stimulus.push_back(opener(4));
        stimulus_then_release(stimulus, 15, $sformatf("hold table read, %0d jobs ahead", jobs));
        if (model.islands_opened != opened + 1 || model.islands[3].size() != 1)
          fail("hold table read: model does not open one island of ctx 3");
        send_expect(make_segment(3, 32'd64, 64, 1'b0, 4'd0, 8'd4), OUT_DELIVERED, "hold table read: hole of ctx 3");
      end
      check_counters("hold table read");
    endtask

    // tests/cases/model_room_write_stage.txt: two decides in a row against
    // one job room, then against one discard room
    task case_room_write_stage();
      segment_t stimulus[$];
      note("case: job room in consecutive decides (model_room_write_stage)");
      for (int jobs = 27; jobs <= 31; jobs++) begin
        wait_idle(4000, "room write stage");
        send_expect(opener(1), OUT_DELIVERED, "room: open ctx 1");
        send_expect(make_segment(1, 32'd128, 64, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "room: island of ctx 1");
        fill_job_queue(jobs, 40);
        stimulus.delete();
        stimulus.push_back(make_segment(1, 32'd64, 64, 1'b0, 4'd0, 8'd2));
        stimulus.push_back(opener(2));
        stimulus_then_release(stimulus, 20, $sformatf("room write stage, %0d jobs ahead", jobs));
      end

      // four contexts with four islands of eight pages, reopened back to back
      note("case: discard room in consecutive decides");
      for (int c = 11; c < 15; c++) begin
        send_expect(opener(c), OUT_DELIVERED, "discard room: open");
        for (int i = 1; i <= 4; i++)
          send_expect(make_segment(c, 32'(i * 4096), 2048, 1'b0, 4'd0, 8'(i)), OUT_NEW_ISLAND, "discard room: island");
      end
      wait_idle(4000, "discard room: islands");
      stimulus.delete();
      for (int c = 11; c < 15; c++)
        stimulus.push_back(make_segment(c, 32'h8000_0000, 64, 1'b1, 4'd2, 8'd9));
      foreach (stimulus[i])
        send(stimulus[i]);
      wait_idle(6000, "discard room");
      check_free_pages("discard room");
      check_counters("room write stage");
    endtask

    // four islands in each of some contexts, every island pieces x 64
    // bytes long, one segment per island
    task build_islands(input int ctx_first, input int ctx_count, input int bytes, input int spacing,
                       input string label);
      logic [31:0] base;
      for (int c = ctx_first; c < ctx_first + ctx_count; c++) begin
        open_context(c, urand(), 4'(c));
        base = model.expected[c] + 32'd1000;
        for (int i = 0; i < ISLANDS; i++)
          send_expect(make_segment(c, base + 32'(i * spacing), bytes, 1'b0, 4'd0, 8'(i)), OUT_NEW_ISLAND,
                      {label, ": island"});
      end
    endtask

    // Send segments back to back with sts_ready low, raise sts_ready for
    // one cycle some cycles after the first of them is taken (none when
    // pulse is negative), and release it 200 cycles later.
    task burst_with_status_pulse(input segment_t stimulus[$], input int pulse);
      int started;
      int waited;
      started = seg_started;
      foreach (stimulus[i])
        send(stimulus[i]);
      if (pulse >= 0) begin
        waited = 0;
        while (seg_started == started && waited < 300) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(pulse);
        sts_ready_pct = 100;
        wait_cycles(1);
        sts_ready_pct = 0;
      end
      wait_cycles(200);
      sts_ready_pct = 100;
    endtask

    // tests/cases/model_room_discard_write_stage.txt: two or more decides
    // in consecutive cycles against the last free entries of the discard
    // queue, the expected-sequence queue and the drop queue
    task case_room_discard_write_stage();
      segment_t stimulus[$];
      int       kind_two;
      int       drops;
      int       islands;
      string    label;

      // reopens that discard four chains of eight pages each, then, in
      // form 1, one-beat segments that each cover four islands of one page
      for (int form = 0; form < 2; form++) begin
        label = $sformatf("discard room, form %0d", form);
        note($sformatf("case: %s (model_room_discard_write_stage)", label));
        wait_idle(4000, label);
        wait_discards_back();
        build_islands(100, form == 0 ? 6 : 4, 2048, 4096, label);
        if (form == 1)
          build_islands(106, 2, 8, 16, label);
        wait_idle(4000, {label, ": islands"});
        islands = model.islands_opened;
        stimulus.delete();
        for (int c = 100; c < (form == 0 ? 106 : 104); c++)
          stimulus.push_back(make_segment(c, urand(), 64, 1'b1, 4'(c + 1), 8'd9));
        for (int c = 106; c < (form == 0 ? 106 : 108); c++)
          stimulus.push_back(make_segment(c, model.expected[c] + 32'd996, 64, 1'b0, 4'd0, 8'd9));
        foreach (stimulus[i])
          send(stimulus[i]);
        wait_idle(6000, label);
        if (model.islands_opened != islands + 2 * form)
          fail($sformatf("%s: the model does not open one island for each covering segment", label));
        close_islands(label);
        wait_idle(4000, {label, ": closed"});
        check_free_pages(label);
      end

      // Expected-sequence reports of 14 to 18 contexts wait, then three
      // one-beat segments of three more contexts follow back to back. The
      // range covers the status output register, which holds one report
      // outside the queue. In all but the first variant sts_ready rises for
      // one cycle, from 0 to 5 cycles after the first of the three is taken,
      // so that an entry leaves near the decides.
      for (int waiting = 14; waiting <= 18; waiting++)
        for (int pulse = -1; pulse < 6; pulse++) begin
          label = $sformatf("report queue, %0d waiting, pulse %0d", waiting, pulse);
          note($sformatf("case: %s, three more back to back (model_room_discard_write_stage)", label));
          for (int c = 64; c < 85; c++)
            if (!gen_open[c] || !model.opened[c])
              open_context(c, urand(), 4'(c));
          wait_idle(4000, label);
          sts_ready_pct = 0;
          wait_cycles(4);
          for (int i = 0; i < waiting; i++) begin
            send(delayed(make_segment(64 + i, gen_next[64 + i], 64, 1'b0, 4'd0, 8'(pulse)), 6));
            gen_next[64 + i] += 64;
          end
          wait_sent();
          wait_cycles(20);
          stimulus.delete();
          for (int i = waiting; i < waiting + 3; i++) begin
            stimulus.push_back(make_segment(64 + i, gen_next[64 + i], 64, 1'b0, 4'd0, 8'(pulse)));
            gen_next[64 + i] += 64;
          end
          burst_with_status_pulse(stimulus, pulse);
          wait_idle(4000, label);
          for (int c = 64; c < 64 + waiting + 3; c++)
            if (exp_seen[c] != model.expected[c])
              fail($sformatf("%s: last report of ctx %0d is 0x%08h, expected 0x%08h", label, c, exp_seen[c],
                             model.expected[c]));
        end

      // Drop reports wait, then two reopens of four islands each follow
      // back to back, with a one-cycle sts_ready pulse as above once 26 or
      // 27 drops wait.
      for (int waiting = 18; waiting <= 27; waiting++)
        for (int pulse = -1; pulse < (waiting >= 26 ? 6 : 0); pulse++) begin
          label = $sformatf("drop queue, %0d waiting, pulse %0d", waiting, pulse);
          note($sformatf("case: %s, two reopens back to back (model_room_discard_write_stage)", label));
          wait_idle(4000, label);
          build_islands(108, 2, 64, 256, label);
          wait_idle(4000, {label, ": islands"});
          kind_two      = sts_kind[2];
          drops         = model.drop_count;
          sts_ready_pct = 0;
          wait_cycles(4);
          for (int i = 0; i < waiting; i++)
            send(make_segment(119, urand(), 64, 1'b0, 4'd0, 8'd0));
          wait_sent();
          wait_cycles(20);
          stimulus.delete();
          stimulus.push_back(make_segment(108, urand(), 64, 1'b1, 4'd3, 8'd1));
          stimulus.push_back(make_segment(109, urand(), 64, 1'b1, 4'd4, 8'd1));
          burst_with_status_pulse(stimulus, pulse);
          wait_idle(4000, label);
          if (sts_kind[2] - kind_two != model.drop_count - drops || model.drop_count - drops != waiting + 8)
            fail($sformatf("%s: %0d drop reports, the model gives %0d and the case %0d", label,
                           sts_kind[2] - kind_two, model.drop_count - drops, waiting + 8));
        end
      read_expect(REG_DROPS, model.drop_count, '1, 1'b0, "room at the boundary: DROPS");
      check_free_pages("room at the boundary");
    endtask

    // tests/cases/model_relink_last_beat.txt: a join at the end of an island
    // in the cycles right after the island's last beat
    task case_relink_last_beat();
      int beats [3] = '{5, 9, 23};
      int id;
      note("case: join right after an island's last beat (model_relink_last_beat)");
      foreach (beats[b])
        for (int delay = 0; delay < 3; delay++) begin
          wait_idle(4000, "relink");
          open_context(8, 32'd0, 4'd5);
          send(make_segment(8, 32'd640, beats[b] * 64, 1'b0, 4'd0, 8'd1));
          send(delayed(make_segment(8, 32'(640 + beats[b] * 64), 64, 1'b0, 4'd0, 8'd2), delay));
          send(delayed(make_segment(8, 32'd0, 640, 1'b0, 4'd0, 8'd3), 4));
          wait_sent();
          id = model.next_delivery - 1;
          wait_idle(4000, $sformatf("relink, %0d-beat island, join %0d cycles after", beats[b], delay));
          if (!gap_beats.exists(id) || gap_beats[id] != beats[b] + 1)
            fail($sformatf("relink: island of %0d beats plus one left as %0d beats", beats[b],
                           gap_beats.exists(id) ? gap_beats[id] : 0));
        end
      check_free_pages("relink");
    endtask

    // tests/cases/model_reopen_tag.txt: reopen while the old connection's
    // bytes wait in the drain behind host DMA
    task case_reopen_tag();
      note("case: reopen while the old connection waits (model_reopen_tag)");
      wait_idle(4000, "reopen tag");
      stall_host_dma();
      send_expect(make_segment(5, 32'd1000, 64, 1'b1, 4'd3, 8'd1), OUT_DELIVERED, "reopen tag: open, tag 3");
      send_expect(make_segment(5, 32'd1064, 64, 1'b0, 4'd0, 8'd2), OUT_DELIVERED, "reopen tag: in order");
      send_expect(make_segment(5, 32'd1256, 64, 1'b0, 4'd0, 8'd3), OUT_NEW_ISLAND, "reopen tag: island of tag 3");
      send_expect(make_segment(5, 32'd5000, 128, 1'b1, 4'd4, 8'd4), OUT_DELIVERED, "reopen tag: open, tag 4");
      wait_cycles(20);
      release_host_dma();
      wait_idle(4000, "reopen tag");
      if (exp_seen[5] != 5128 || exp_tag_seen[5] != 4'd4)
        fail($sformatf("reopen tag: last expected-sequence report of ctx 5 is 0x%08h tag %0d, expected 5128 tag 4",
                       exp_seen[5], exp_tag_seen[5]));
    endtask

    // Context X delivers several pages that wait behind host DMA, keeps an
    // island, and is reopened for connection Y, which delivers at once.
    task case_reopen_backpressure();
      logic [31:0] x_base;
      logic [31:0] y_base;
      note("case: reopen for another connection under host DMA back-pressure");
      wait_idle(4000, "reopen under back-pressure");
      x_base = urand();
      y_base = urand();
      stall_host_dma();
      send_expect(make_segment(45, x_base, 3000, 1'b1, 4'd2, 8'd1), OUT_DELIVERED, "X: open, tag 2");
      send_expect(make_segment(45, x_base + 3000, 2000, 1'b0, 4'd0, 8'd2), OUT_DELIVERED, "X: in order");
      send_expect(make_segment(45, x_base + 6000, 500, 1'b0, 4'd0, 8'd3), OUT_NEW_ISLAND, "X: island");
      send(make_segment(45, y_base, 2500, 1'b1, 4'd9, 8'd4));
      send(make_segment(45, y_base + 2500, 700, 1'b0, 4'd0, 8'd5));
      wait_sent();
      wait_cycles(50);
      release_host_dma();
      wait_idle(4000, "reopen under back-pressure");
      if (exp_seen[45] != y_base + 3200 || exp_tag_seen[45] != 4'd9)
        fail($sformatf("reopen under back-pressure: last report of ctx 45 is 0x%08h tag %0d, expected 0x%08h tag 9",
                       exp_seen[45], exp_tag_seen[45], y_base + 3200));
    endtask

    // Expected-sequence reports of 24 contexts with sts_ready low. The queue
    // holds 16 contexts, so the ingress must hold the rest, and every
    // context's newest exp must arrive once sts_ready rises.
    task case_coalescing_queue();
      int started;
      int taken;
      note("case: expected-sequence queue filled");
      for (int c = 64; c < 88; c++)
        open_context(c, urand(), c % 16);
      wait_idle(4000, "report queue");
      sts_ready_pct = 0;
      wait_cycles(4);
      started = seg_started;
      for (int round = 0; round < 3; round++)
        for (int c = 64; c < 88; c++) begin
          send(make_segment(c, gen_next[c], 128, 1'b0, 4'd0, 8'(round)));
          gen_next[c] += 128;
        end
      wait_cycles(2000);
      taken = seg_started - started;
      note($sformatf("report queue: %0d of 72 segments taken with 24 contexts advancing, seg_tready %0d", taken,
                     seg_tready));
      if (taken >= 72 || seg_tready !== 1'b0)
        fail("report queue: the ingress did not hold with 16 contexts' reports waiting");
      if (taken < 16)
        fail($sformatf("report queue: only %0d segments taken before the queue was full", taken));
      sts_ready_pct = 100;
      wait_idle(6000, "report queue released");
      for (int c = 64; c < 88; c++)
        if (exp_seen[c] != model.expected[c])
          fail($sformatf("report queue: last report of ctx %0d is 0x%08h, expected 0x%08h", c, exp_seen[c],
                         model.expected[c]));
    endtask

    // tests/cases/report_room_release.txt: a segment held at decide for
    // report room goes on as soon as one status word is taken
    task case_report_room_release();
      int     id;
      int     waited;
      int     taken;
      longint taken_at;
      note("case: segment held for report room, one status word taken (report_room_release)");
      for (int c = 64; c < 83; c++)
        if (!gen_open[c] || !model.opened[c])
          open_context(c, urand(), 4'(c));
      wait_idle(4000, "report room release");
      dma_ready_pct = 100;
      sts_ready_pct = 0;
      wait_cycles(4);

      // fill the output register, the skid word and 15 queue entries
      for (int i = 0; i < 17; i++) begin
        send(delayed(make_segment(64 + i, gen_next[64 + i], 64, 1'b0, 4'd0, 8'd4), 6));
        gen_next[64 + i] += 64;
      end
      wait_sent();
      wait_cycles(20);

      // the first takes the last free entry, the second waits at decide
      id = model.next_delivery + 1;
      for (int c = 81; c < 83; c++) begin
        send(make_segment(c, gen_next[c], 64, 1'b0, 4'd0, 8'd4));
        gen_next[c] += 64;
      end
      wait_sent();
      wait_cycles(30);
      if (gap_first.exists(id))
        fail("report room release: ctx 82 was delivered with 16 reports queued, so the case did not hold it");

      // Raise sts_ready for exactly one cycle. It changes only at a rising
      // edge, so the steps here wait for falling edges.
      taken = sts_taken;
      @(negedge clk);
      sts_ready_pct = 100;
      @(negedge clk);
      sts_ready_pct = 0;
      waited = 0;
      while (!gap_first.exists(id) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      taken_at = last_status_cycle;

      // The handshake moves the skid word up, the queue's oldest report
      // leaves for the skid in the next cycle, and the decide stage sees the
      // registered room flag one cycle later, at cycle 4 of the held segment.
      if (sts_taken != taken + 1 || !gap_first.exists(id))
        fail($sformatf("report room release: %0d status words taken, ctx 82 delivered %0d", sts_taken - taken,
                       gap_first.exists(id)));
      else begin
        note($sformatf("report room release: first beat %0d cycles after the status handshake",
                       gap_first[id] - taken_at));
        if (gap_first[id] - taken_at != 6)
          fail($sformatf("report room release: first beat of the held segment %0d cycles after the status word that freed an entry, expected 6",
                         gap_first[id] - taken_at));
      end
      sts_ready_pct = 100;
      wait_idle(4000, "report room release");
      for (int c = 64; c < 83; c++)
        if (exp_seen[c] != model.expected[c])
          fail($sformatf("report room release: last report of ctx %0d is 0x%08h, expected 0x%08h", c, exp_seen[c],
                         model.expected[c]));
    endtask

    // In-order data of one context with host DMA stalled until the pool is
    // short, leaving about `free` pages.
    task fill_pool_in_order(input int ctx, input int free);
      int pages;
      pages = PAGES - free - model.used_high();
      while (pages > 0) begin
        send(make_segment(ctx, model.expected[ctx], pages >= MAX_PAGES ? MAX_LEN : pages * 256, 1'b0, 4'd0, 8'd7));
        wait_sent();
        pages = PAGES - free - model.used_high();
      end
      wait_cycles(100);
    endtask

    // tests/cases/model_drop_entries.txt, and the same with three segments
    // in flight: each out-of-order segment under pressure drops itself and
    // the highest island of its context while sts_ready is low.
    task case_drop_entries(input int waiting, input int segments);
      int kind_two;
      int drops;
      note($sformatf("case: %0d segments each giving two drop reports behind %0d waiting drops (model_drop_entries)",
                     segments, waiting));
      set_floor(FLOOR_RESET);
      wait_idle(4000, "drop entries");
      wait_discards_back();
      kind_two = sts_kind[2];
      drops    = model.drop_count;
      sts_ready_pct = 0;
      stall_host_dma();
      for (int c = 3; c < 3 + segments; c++)
        send_expect(make_segment(c, 32'd0, 64, 1'b1, 4'd1, 8'd0), OUT_DELIVERED, "drop entries: open");
      for (int i = 0; i < waiting; i++)
        send(make_segment(120, urand(), 64, 1'b0, 4'd0, 8'd0));
      wait_sent();
      for (int c = 3; c < 3 + segments; c++)
        send_expect(make_segment(c, 32'd4096, 64, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "drop entries: island");
      send_expect(opener(2), OUT_DELIVERED, "drop entries: open ctx 2");
      fill_pool_in_order(2, 20);
      check_free_range(PAGES - model.used_high(), PAGES - model.used_low(), "drop entries");
      for (int c = 3; c < 3 + segments; c++)
        send(make_segment(c, 32'd1024, 64, 1'b0, 4'd0, 8'd2));
      wait_cycles(200);
      for (int c = 3; c < 3 + segments; c++)
        if (model.islands[c].size() != 0)
          fail("drop entries: the model keeps an island that pressure should discard");
      sts_ready_pct = 100;
      release_host_dma();
      wait_idle(8000, "drop entries released");
      note($sformatf("drop entries: %0d drop reports for %0d drops", sts_kind[2] - kind_two, model.drop_count - drops));
      if (sts_kind[2] - kind_two != model.drop_count - drops || model.drop_count - drops != waiting + 2 * segments)
        fail("drop entries: drop reports lost");
      read_expect(REG_DROPS, model.drop_count, '1, 1'b0, "drop entries: DROPS");
    endtask

    // ctx 1 builds one island that holds all but 20 pages under FLOOR 2
    task island_holds_pool();
      set_floor(2);
      wait_idle(4000, "island holds the pool");
      wait_discards_back();
      send_expect(make_segment(1, 32'd0, 64, 1'b1, 4'd1, 8'd0), OUT_DELIVERED, "island holds the pool: open ctx 1");
      for (int i = 0; i < (PAGES - 20) / 2; i++)
        send(make_segment(1, 32'(320 + i * 512), 512, 1'b0, 4'd0, 8'(i)));
      wait_sent();
      wait_idle(4000, "island holds the pool");
      check_free_range(20, 20, "island holds the pool");
      set_floor(FLOOR_RESET);
    endtask

    // tests/cases/model_floor_raise.txt: an in-order segment that needs the
    // pages of another context's island, taken before FLOOR was raised
    task case_floor_raise();
      int id;
      note("case: FLOOR raised after an island took the pool (model_floor_raise)");
      island_holds_pool();
      id = model.next_delivery;
      send(make_segment(0, 32'd0, MAX_LEN, 1'b1, 4'd2, 8'd1));
      send(make_segment(1, 32'd64, 256, 1'b0, 4'd0, 8'd2));
      wait_sent();
      if (model.reclaims == 0 || model.islands[1].size() != 0)
        fail("FLOOR raise: the model does not reclaim the island of ctx 1");
      wait_idle(2000, "FLOOR raise: reclaim");
      if (out_delay.exists(id))
        note($sformatf("FLOOR raise: the waiting segment left %0d cycles after its first beat", out_delay[id]));
      check_free_pages("FLOOR raise");
    endtask

    // Reclaim from the waiting segment's own context: ctx 0 holds the pool
    // with a far island, and the island that the waiting segment reaches
    // must survive the reclaim and leave behind it.
    task case_reclaim_own_context(input int follow_delay);
      note($sformatf("case: reclaim of the waiting segment's own context, next segment %0d cycles behind",
                     follow_delay));
      set_floor(2);
      wait_idle(4000, "own reclaim");
      wait_discards_back();
      open_context(0, 32'd0, 4'd6);
      send_expect(make_segment(0, 32'(MAX_LEN), 300, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "own reclaim: reached island");
      for (int i = 0; i < (PAGES - 22) / 2; i++)
        send(make_segment(0, 32'(65536 + i * 512), 512, 1'b0, 4'd0, 8'(i)));
      wait_sent();
      wait_idle(4000, "own reclaim: far island");
      set_floor(FLOOR_RESET);
      send(make_segment(0, 32'd0, MAX_LEN, 1'b0, 4'd0, 8'd2));
      send(delayed(make_segment(0, 32'(MAX_LEN + 300), 64, 1'b0, 4'd0, 8'd3), follow_delay));
      send(make_segment(0, 32'(MAX_LEN + 500), 64, 1'b0, 4'd0, 8'd4));
      wait_sent();
      if (model.islands[0].size() != 1 || model.expected[0] != MAX_LEN + 364)
        fail("own reclaim: the model does not keep and deliver the reached island");
      wait_idle(4000, "own reclaim");
      close_islands("own reclaim");
      wait_idle(4000, "own reclaim: closed");
      check_free_pages("own reclaim");
    endtask

    // tests/cases/model_reclaim_own_islands.txt: the waiting segment covers
    // one island of its own context and reaches the other, and no other
    // context holds an island, so the reclaim must take both. With an
    // overlap the reached island starts that many bytes before the
    // segment's end, so the segment stops at the island's first byte.
    task case_reclaim_own_islands(input int overlap);
      logic [31:0] reach;
      segment_t    seg;
      int          mark;
      int          finished;
      int          waited;
      logic [63:0] covered;
      logic [63:0] reached;
      note($sformatf("case: reclaim of the waiting segment's own islands, %0d bytes overlap (model_reclaim_own_islands)",
                     overlap));
      reach = 32'(MAX_LEN - overlap);
      set_floor(2);
      wait_idle(4000, "own islands");
      wait_discards_back();
      for (int c = 0; c < CONTEXTS; c++)
        if (model.islands[c].size() != 0)
          fail($sformatf("own islands: ctx %0d still holds islands, so the case would reclaim those", c));

      // build the covered island and the reached island
      open_context(0, 32'd64, 4'd1);
      send_expect(make_segment(0, 32'd1024, 512, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "own islands: covered island");
      for (int i = 0; i < (PAGES - 22) / 2; i++)
        send(make_segment(0, reach + 32'(i * 512), 512, 1'b0, 4'd0, 8'(i)));
      wait_sent();
      wait_idle(4000, "own islands: reached island");
      check_free_range(20, 20, "own islands");
      set_floor(FLOOR_RESET);

      // send the in-order segment and give the reclaim time to act
      mark     = drop_words.size();
      finished = seg_finished;
      seg      = make_segment(0, 32'd64, MAX_LEN - 64, 1'b0, 4'd0, 8'd2);
      send(seg);
      waited = 0;
      while (seg_finished == finished && waited < 4000) begin
        @(posedge clk);
        waited++;
      end

      // A block that never takes the segment cannot run the cases after it.
      if (seg_finished == finished) begin
        fail($sformatf("own islands: in-order segment ctx %0d seq 0x%08h len %0d still waits after %0d cycles, %0d of %0d beats taken, seg_tready %0d",
                       seg.ctx, seg.seq, seg.len, waited, seg_beat, seg.beats, seg_tready));
        finish_run();
      end
      if (seg_outcome != OUT_DELIVERED || model.expected[0] != reach || model.islands[0].size() != 0)
        fail("own islands: the model does not reclaim both islands and deliver the segment");
      wait_idle(4000, "own islands");

      // covered island first, then the reached one
      covered = status_word(KIND_DROP, DROP_ISLAND, 0, 4'd1, 32'd1024, 512);
      reached = status_word(KIND_DROP, DROP_ISLAND, 0, 4'd1, reach, (PAGES - 22) / 2 * 512);
      if (drop_words.size() - mark != 2)
        fail($sformatf("own islands: %0d drop reports, expected 2", drop_words.size() - mark));
      else if (drop_words[mark] != covered || drop_words[mark + 1] != reached)
        fail($sformatf("own islands: drops %s then %s, expected %s then %s", status_text(drop_words[mark]),
                       status_text(drop_words[mark + 1]), status_text(covered), status_text(reached)));
      if (exp_seen[0] != reach || exp_tag_seen[0] != 4'd1)
        fail($sformatf("own islands: last report of ctx 0 is 0x%08h tag %0d, expected 0x%08h tag 1", exp_seen[0],
                       exp_tag_seen[0], reach));
      read_expect(REG_DROPS, model.drop_count, '1, 1'b0, "own islands: DROPS");
      check_free_pages("own islands");
    endtask

    // out-of-order bytes of one context from an offset, in pieces of at
    // most MAX_LEN, taken under any FLOOR that leaves room
    task island_pieces(input int ctx, input int offset, input int bytes, input string label);
      int done;
      int piece;
      done = 0;
      while (done < bytes) begin
        piece = bytes - done > MAX_LEN ? MAX_LEN : bytes - done;
        send(make_segment(ctx, model.expected[ctx] + offset + done, piece, 1'b0, 4'd0, 8'd5));
        wait_sent();
        done += piece;
      end
      wait_idle(4000, label);
    endtask

    // check the contexts and reasons of the drop reports since a mark
    task drops_in_order(input int mark, input int contexts[$], input logic [1:0] reasons[$], input string label);
      if (drop_words.size() - mark != contexts.size()) begin
        fail($sformatf("%s: %0d drop reports, expected %0d", label, drop_words.size() - mark, contexts.size()));
        return;
      end
      foreach (contexts[i])
        if (drop_words[mark + i][10:4] != contexts[i] || drop_words[mark + i][3:2] != reasons[i])
          fail($sformatf("%s: drop report %0d is %s, expected ctx %0d reason %0d", label, i,
                         status_text(drop_words[mark + i]), contexts[i], reasons[i]));
    endtask

    // tests/cases/stuck_in_order.txt: islands of three contexts hold the
    // pool, and an in-order segment of ctx 2 that reaches one of its own
    // islands makes the block reclaim context by context
    task case_stuck_in_order();
      logic [31:0] e2;
      int          mark;
      note("case: in-order segment stuck behind islands (stuck_in_order)");
      wait_idle(4000, "stuck in order");
      wait_discards_back();
      set_floor(0);
      open_context(2, urand(), 4'd2);
      open_context(5, urand(), 4'd5);
      open_context(9, urand(), 4'd9);
      e2 = model.expected[2];
      wait_idle(4000, "stuck in order: opened");
      island_pieces(2, MAX_LEN, MAX_LEN, "stuck in order: ctx 2 near island");
      island_pieces(2, 100000, 2048, "stuck in order: ctx 2 far island");
      island_pieces(5, 5000, 2048, "stuck in order: ctx 5 island");
      island_pieces(9, 1000, (PAGES - 64) * 256, "stuck in order: ctx 9 island");
      check_free_range(12, 12, "stuck in order");
      set_floor(FLOOR_RESET);
      mark = drop_words.size();
      send(make_segment(2, e2, MAX_LEN, 1'b0, 4'd0, 8'd6));
      wait_idle(4000, "stuck in order");
      drops_in_order(mark, '{2, 5, 9}, '{DROP_ISLAND, DROP_ISLAND, DROP_ISLAND}, "stuck in order");
      if (exp_seen[2] != e2 + 2 * MAX_LEN)
        fail($sformatf("stuck in order: last report of ctx 2 is 0x%08h, expected 0x%08h", exp_seen[2],
                       e2 + 2 * MAX_LEN));
      read_expect(REG_DROPS, model.drop_count, '1, 1'b0, "stuck in order: DROPS");
      check_free_pages("stuck in order");
    endtask

    // stuck_in_order.txt, follow-on a: segments behind the waiting one. The
    // variants give W three beats, send U before T, and put one or two
    // duplicates between L and W.
    task case_stuck_behind(input int variant);
      int          mark;
      int          w_len;
      int          duplicates;
      logic [31:0] end9;
      logic [31:0] end10;
      segment_t    t_seg;
      segment_t    u_seg;
      w_len      = variant == 1 ? 192 : 64;
      duplicates = variant >= 3 ? variant - 2 : 0;
      note($sformatf("case: segments behind a waiting one, variant %0d (stuck_in_order a)", variant));
      wait_idle(4000, "stuck behind");
      wait_discards_back();
      set_floor(0);
      open_context(9, urand(), 4'd9);
      open_context(10, urand(), 4'd10);
      open_context(40, urand(), 4'd4);
      island_pieces(10, 1000, PAGES / 2 * 256, "stuck behind: ctx 10 island");
      island_pieces(9, 1000, (PAGES - PAGES / 2 - 1) * 256, "stuck behind: ctx 9 island");
      check_free_range(1, 1, "stuck behind");
      set_floor(FLOOR_RESET);
      end9  = model.expected[9] + 1000 + (PAGES - PAGES / 2 - 1) * 256;
      end10 = model.expected[10] + 1000 + PAGES / 2 * 256;
      mark  = drop_words.size();
      set_floor(0);
      send(make_segment(9, end9, 64, 1'b0, 4'd0, 8'd7));
      for (int d = 0; d < duplicates; d++)
        send(make_segment(2, model.expected[2] - 1000, 64, 1'b0, 4'd0, 8'd7));
      send(make_segment(40, gen_next[40], w_len, 1'b0, 4'd0, 8'd7));
      gen_next[40] += w_len;
      t_seg = make_segment(9, end9 + 64, 64, 1'b0, 4'd0, 8'd8);
      u_seg = make_segment(10, end10, 64, 1'b0, 4'd0, 8'd8);
      if (variant == 2) begin
        send(u_seg);
        send(t_seg);
      end else begin
        send(t_seg);
        send(u_seg);
      end
      wait_idle(4000, "stuck behind");
      drops_in_order(mark, '{9}, '{DROP_ISLAND}, "stuck behind");
      if (model.islands[9].size() != 1 || model.islands[10].size() != 1)
        fail("stuck behind: the model does not keep T as a new island and U in ctx 10's island");
      set_floor(FLOOR_RESET);
      close_islands("stuck behind");
      wait_idle(6000, "stuck behind: closed");
      check_free_pages("stuck behind");
    endtask

    // stuck_in_order.txt, follow-on b: the reclaim goes ahead with sts_ready
    // low and two drops already waiting. The pool is filled to the last
    // page, since with one page left the first in-order segment would take
    // it and its successors would wait only for the drain.
    task case_stuck_status_stalled();
      int          mark;
      logic [31:0] data;
      bit          slverr;
      note("case: reclaim with sts_ready low (stuck_in_order b)");
      wait_idle(4000, "stuck, status stalled");
      wait_discards_back();
      set_floor(0);
      open_context(9, urand(), 4'd9);
      open_context(10, urand(), 4'd10);
      for (int c = 40; c < 46; c++)
        open_context(c, urand(), 4'(c));
      island_pieces(10, 1000, PAGES / 2 * 256, "stuck, status stalled: ctx 10 island");
      island_pieces(9, 1000, (PAGES - PAGES / 2) * 256, "stuck, status stalled: ctx 9 island");
      check_free_range(0, 0, "stuck, status stalled");
      set_floor(FLOOR_RESET);
      mark          = drop_words.size();
      sts_ready_pct = 0;
      wait_cycles(4);
      send(make_segment(122, urand(), 64, 1'b0, 4'd0, 8'd0));
      send(make_segment(122, urand(), 64, 1'b0, 4'd0, 8'd0));
      for (int c = 40; c < 46; c++) begin
        send(make_segment(c, gen_next[c], 64, 1'b0, 4'd0, 8'd9));
        gen_next[c] += 64;
      end
      wait_cycles(600);
      apb_read(REG_DROPS, data, slverr);
      if (slverr || data != model.drop_count)
        fail($sformatf("stuck, status stalled: DROPS %0d before sts_ready rises, expected %0d", data, model.drop_count));
      sts_ready_pct = 100;
      wait_idle(4000, "stuck, status stalled");
      drops_in_order(mark, '{122, 122, 9}, '{DROP_INVALID, DROP_INVALID, DROP_ISLAND}, "stuck, status stalled");
      close_islands("stuck, status stalled");
      wait_idle(6000, "stuck, status stalled: closed");
      check_free_pages("stuck, status stalled");
    endtask

    // stuck_in_order.txt, follow-on c: an open that waits for the pages of
    // its own context's islands
    task case_stuck_open();
      int mark;
      note("case: open waiting for its own islands (stuck_in_order c)");
      wait_idle(4000, "stuck open");
      wait_discards_back();
      set_floor(0);
      open_context(11, urand(), 4'd3);
      island_pieces(11, 1000, PAGES / 2 * 256, "stuck open: first island");
      island_pieces(11, 200000, (PAGES - PAGES / 2) * 256, "stuck open: second island");
      check_free_range(0, 0, "stuck open");
      set_floor(FLOOR_RESET);
      mark = drop_words.size();
      send(make_segment(11, urand(), 64, 1'b1, 4'd7, 8'd1));
      wait_idle(4000, "stuck open");
      drops_in_order(mark, '{11, 11}, '{DROP_ISLAND, DROP_ISLAND}, "stuck open");
      foreach (drop_words[i])
        if (i >= mark && drop_words[i][14:11] != 4'd3)
          fail($sformatf("stuck open: %s does not carry the old tag 3", status_text(drop_words[i])));
      check_free_pages("stuck open");
    endtask

    // tests/cases/reclaim_report_carry.txt: a reclaim that reports four
    // islands of ctx 3 whose exp plus offset carries from bit J to bit K,
    // one in each slot, so that the reclaim's own report adders pass a carry
    // across long groups
    task case_reclaim_report_carry();
      int          spans [3][2] = '{'{8, 32}, '{11, 20}, '{4, 24}};
      logic [31:0] base;
      logic [31:0] first;
      int          mark;
      string       label;
      foreach (spans[v]) begin
        label = $sformatf("reclaim report carry, bits %0d to %0d", spans[v][0], spans[v][1]);
        note($sformatf("case: %s (reclaim_report_carry)", label));
        wait_idle(4000, label);
        wait_discards_back();
        for (int c = 0; c < 3; c++)
          if (model.islands[c].size() != 0)
            fail($sformatf("%s: ctx %0d holds islands, so the reclaim would not start at ctx 3", label, c));
        set_floor(0);

        // open the three contexts, ctx 3 at the carry base
        base  = carry_base(spans[v][0], spans[v][1]);
        first = base + (32'd1 << spans[v][0]);
        open_context(3, base, 4'(v + 1));
        open_context(12, urand(), 4'd12);
        open_context(13, urand(), 4'd13);

        // one island of ctx 3 in each slot, then ctx 12 takes the pool
        for (int s = 0; s < 4; s++)
          send_expect(make_segment(3, first + 32'(64 * s), 32, 1'b0, 4'd0, 8'(s)), OUT_NEW_ISLAND,
                      {label, ": island"});
        island_pieces(12, 1000, (PAGES - 16) * 256, {label, ": ctx 12 island"});
        check_free_range(12, 12, label);
        set_floor(FLOOR_RESET);

        // send the in-order segment that must wait for the reclaim
        mark = drop_words.size();
        send(make_segment(13, model.expected[13], MAX_LEN, 1'b0, 4'd0, 8'd7));
        wait_idle(4000, label);
        drops_in_order(mark, '{3, 3, 3, 3, 12}, '{DROP_ISLAND, DROP_ISLAND, DROP_ISLAND, DROP_ISLAND, DROP_ISLAND},
                       label);
        check_free_pages(label);
      end
    endtask

    // tests/cases/model_rescue_drop_entry.txt: the same reclaim while two
    // drops wait with sts_ready low
    task case_rescue_drop_entry();
      int kind_two;
      int drops;
      note("case: reclaim with the drop queue held (model_rescue_drop_entry)");
      island_holds_pool();
      kind_two      = sts_kind[2];
      drops         = model.drop_count;
      sts_ready_pct = 0;
      wait_cycles(4);
      send(make_segment(121, urand(), 64, 1'b0, 4'd0, 8'd0));
      send(make_segment(121, urand(), 64, 1'b0, 4'd0, 8'd0));
      send(make_segment(0, 32'd0, MAX_LEN, 1'b1, 4'd2, 8'd1));
      for (int c = 2; c < 7; c++)
        send(opener(c));
      wait_cycles(500);
      sts_ready_pct = 100;
      wait_idle(4000, "reclaim with the drop queue held");
      if (sts_kind[2] - kind_two != model.drop_count - drops || model.drop_count - drops != 3)
        fail($sformatf("reclaim with the drop queue held: %0d drop reports, %0d expected", sts_kind[2] - kind_two,
                       model.drop_count - drops));
      read_expect(REG_DROPS, model.drop_count, '1, 1'b0, "reclaim with the drop queue held: DROPS");
      check_free_pages("reclaim with the drop queue held");
    endtask

    // tests/cases/model_offers_one_bank.txt, as far as the bench can go.
    // The bench cannot see or steer the free maps, so it leaves four free
    // pages after islands of one and of three pages and checks that two-page
    // segments, in order and out of order, are still taken at once.
    task case_offers_one_bank();
      int sizes [2] = '{256, 768};
      int id;
      int pages;
      note("case: two-page segments with four pages free (model_offers_one_bank)");
      foreach (sizes[v]) begin
        wait_idle(4000, "four pages free");
        wait_discards_back();
        set_floor(2);
        for (int c = 1; c < 8; c++)
          send_expect(opener(c), OUT_DELIVERED, "four pages free: open");
        wait_idle(4000, "four pages free: opened");
        pages = 0;
        for (int i = 0; pages < PAGES - 4; i++)
          for (int c = 1; c < 8 && pages < PAGES - 4; c++) begin
            int len;
            len = (PAGES - 4 - pages) * 256 < sizes[v] ? (PAGES - 4 - pages) * 256 : sizes[v];
            send(make_segment(c, 32'((c == 1 ? 1024 : 128) + i * sizes[v]), len, 1'b0, 4'd0, 8'd1));
            pages += pages_for(len);
          end
        wait_idle(4000, "four pages free: islands");
        check_free_range(4, 4, "four pages free");
        id = model.next_delivery;
        send_expect(make_segment(1, 32'd64, 320, 1'b0, 4'd0, 8'd2), OUT_DELIVERED, "four pages free: in order");
        wait_idle(4000, "four pages free: in order");
        send_expect(make_segment(9, 32'd0, 64, 1'b1, 4'd3, 8'd3), OUT_DELIVERED, "four pages free: open ctx 9");
        wait_idle(4000, "four pages free: open ctx 9");
        send_expect(make_segment(9, 32'd1000, 320, 1'b0, 4'd0, 8'd4), OUT_NEW_ISLAND, "four pages free: out of order");
        send_expect(make_segment(9, 32'd64, 64, 1'b0, 4'd0, 8'd5), OUT_DELIVERED, "four pages free: after it");
        wait_idle(4000, "four pages free: delivered");
        for (int d = id; d < id + 3; d++)
          if (out_delay.exists(d))
            note($sformatf("four pages free: delivery %0d left %0d cycles after its first beat", d, out_delay[d]));
        for (int d = id; d < id + 3; d++)
          if (!out_delay.exists(d) || out_delay[d] > 30)
            fail($sformatf("four pages free: delivery %0d left %0d cycles after its first beat, limit 30", d,
                           out_delay.exists(d) ? out_delay[d] : -1));
        set_floor(FLOOR_RESET);
        close_islands("four pages free");
        wait_idle(8000, "four pages free: closed");
        check_free_pages("four pages free");
      end
    endtask

    // Islands of one-beat pages in two contexts released by back-to-back
    // in-order segments, so the second island job arrives while the walker
    // still follows the first one's links.
    task islands_back_to_back();
      logic [31:0] base [2];
      note("case: two islands of one-beat pages released back to back");
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < 2; k++) begin
          base[k] = urand();
          open_context(20 + k, base[k], 4'(k));
          for (int i = 1; i <= 6 + 2 * round; i++)
            send_expect(make_segment(20 + k, base[k] + i * 64, 64, 1'b0, 4'd0, 8'd3),
                        i == 1 ? OUT_NEW_ISLAND : OUT_JOINED, "islands back to back");
        end
        wait_idle(4000, "islands back to back: built");
        if (round == 2)
          stall_host_dma();
        send(make_segment(20, base[0], 64, 1'b0, 4'd0, 8'd4));
        send(delayed(make_segment(21, base[1], 64, 1'b0, 4'd0, 8'd4), round));
        wait_sent();
        wait_cycles(30);
        release_host_dma();
        wait_idle(4000, "islands back to back");
      end
    endtask

    task run_cutthrough();
      int lengths [7] = '{64, 128, 256, 320, 1472, 40, 300};
      watchdog_cycles = 40000;
      start_block();
      foreach (lengths[i])
        idle_probe(i, lengths[i], $sformatf("cut-through, %0d bytes", lengths[i]));

      // An island of one-beat pages leaves one beat every two cycles, one
      // of four-beat pages with no idle cycle.
      island_drain(10, 8, 64, 2, "island of one-beat pages");
      island_drain(11, 4, 256, 1, "island of four-beat pages");
      island_drain(12, 6, 40, 4, "island of partial one-beat pages");
      island_drain(13, 3, 320, 4, "island of five-beat segments");
      island_drain(14, 5, 1000, 4, "island of 1000-byte segments");
      islands_back_to_back();
      end_checks("cutthrough");
    endtask

    // Bridge islands trimmed at both ends and deliver the joined island (interface, Handling a segment).
    // The four orders of placement bridge every ordered pair of slots once, since this design gives a new
    // island its lowest free slot and a bridge the slot of its lower island. Every bridge's kept length
    // less one has bit 3 set.
    task case_bridge_slot_pairs();
      int          slot_of_rank [4][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1}};
      int          gaps [3] = '{9, 77, 256};
      int          ctx;
      int          gap;
      logic [31:0] base;
      logic [31:0] first [4];
      ctx = 6;
      note("case: islands bridged across every pair of slots (bridge_slot_pairs)");
      open_context(ctx, urand(), 4'd6);
      foreach (slot_of_rank[r]) begin
        base = model.expected[ctx];

        // place 100-byte islands by rank
        first[0] = base + 32'd100;
        for (int k = 1; k < 4; k++)
          first[k] = first[k - 1] + 32'(100 + gaps[(k - 1 + r) % 3]);

        // make them in slot order
        for (int s = 0; s < 4; s++)
          foreach (slot_of_rank[r][k])
            if (slot_of_rank[r][k] == s)
              send_expect(make_segment(ctx, first[k], 100, 1'b0, 4'd0, 8'(16 * r + s)), OUT_NEW_ISLAND,
                          $sformatf("slot pairs: island in slot %0d", s));

        // bridge from the top, each bridge trimmed at both ends
        for (int k = 2; k >= 0; k--) begin
          gap = gaps[(k + r) % 3];
          send_expect(make_segment(ctx, first[k] + 32'd80, gap + 50, 1'b0, 4'd0, 8'(16 * r + 4 + k)), OUT_JOINED,
                      $sformatf("slot pairs: %0d-byte bridge from slot %0d to slot %0d", gap,
                                slot_of_rank[r][k], slot_of_rank[r][k + 1]));
        end
        if (model.islands[ctx].size() != 1)
          fail("slot pairs: model does not hold one island");

        // deliver the bridged island
        send_expect(make_segment(ctx, base, 100, 1'b0, 4'd0, 8'(16 * r + 8)), OUT_DELIVERED, "slot pairs: in order");
        if (model.expected[ctx] != first[3] + 32'd100)
          fail("slot pairs: model expected sequence is not past the last island");
        wait_idle(4000, "slot pairs");
      end
    endtask

    task run_islands();
      int          hole_sizes [8] = '{1, 9, 77, 256, 264, 1000, 4104, 9216};
      logic [31:0] base;
      int          ctx;
      watchdog_cycles = 60000;
      start_block();
      idle_probe(1, 200, "islands: first segment");

      // two islands joined by a segment that meets both
      note("case: two islands joined by one segment");
      ctx  = 3;
      open_context(ctx, 1000, 4'd3);
      send_expect(make_segment(ctx, 4000, 1000, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "spanning: [4000,5000)");
      send_expect(make_segment(ctx, 2000, 1000, 1'b0, 4'd0, 8'd2), OUT_NEW_ISLAND, "spanning: [2000,3000)");
      send_expect(make_segment(ctx, 3000, 1000, 1'b0, 4'd0, 8'd3), OUT_JOINED, "spanning: [3000,4000)");
      if (model.islands[ctx].size() != 1)
        fail("spanning: model does not hold one island");
      send_expect(make_segment(ctx, 1000, 1000, 1'b0, 4'd0, 8'd4), OUT_DELIVERED, "spanning: [1000,2000)");
      if (model.expected[ctx] != 5000)
        fail("spanning: model expected sequence is not 5000");
      wait_idle(4000, "spanning");

      // hole between two islands
      note("case: hole between two islands");
      ctx  = 4;
      base = urand();
      open_context(ctx, base, 4'd4);
      send_expect(make_segment(ctx, base + 100, 200, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "hole: island A");
      send_expect(make_segment(ctx, base + 500, 200, 1'b0, 4'd0, 8'd2), OUT_NEW_ISLAND, "hole: island B");
      send_expect(make_segment(ctx, base + 300, 200, 1'b0, 4'd0, 8'd3), OUT_JOINED, "hole: filled");
      send_expect(make_segment(ctx, base, 100, 1'b0, 4'd0, 8'd4), OUT_DELIVERED, "hole: in order");
      wait_idle(4000, "hole");

      // holes between two islands filled exactly, over a spread of sizes
      note("case: holes of many sizes between two islands");
      foreach (hole_sizes[h]) begin
        base = model.expected[ctx];
        send_expect(make_segment(ctx, base + 100, 200, 1'b0, 4'd0, 8'd5), OUT_NEW_ISLAND, "exact hole: island A");
        send_expect(make_segment(ctx, base + 300 + hole_sizes[h], 200, 1'b0, 4'd0, 8'd6), OUT_NEW_ISLAND,
                    "exact hole: island B");
        send_expect(make_segment(ctx, base + 300, hole_sizes[h], 1'b0, 4'd0, 8'd7), OUT_JOINED, "exact hole: filled");
        send_expect(make_segment(ctx, base, 100, 1'b0, 4'd0, 8'd8), OUT_DELIVERED, "exact hole: in order");
        wait_idle(4000, $sformatf("hole of %0d bytes", hole_sizes[h]));
      end
      case_bridge_slot_pairs();

      // overlap of two islands, the islands' bytes kept
      note("case: overlap of two islands");
      base = model.expected[ctx];
      send_expect(make_segment(ctx, base + 100, 200, 1'b0, 4'd0, 8'd11), OUT_NEW_ISLAND, "overlap: island A");
      send_expect(make_segment(ctx, base + 500, 200, 1'b0, 4'd0, 8'd12), OUT_NEW_ISLAND, "overlap: island B");
      send_expect(make_segment(ctx, base + 250, 300, 1'b0, 4'd0, 8'd13), OUT_JOINED, "overlap: both ends trimmed");
      send_expect(make_segment(ctx, base + 150, 400, 1'b0, 4'd0, 8'd14), OUT_DUPLICATE, "overlap: inside the island");
      send_expect(make_segment(ctx, base - 30, 140, 1'b0, 4'd0, 8'd15), OUT_DELIVERED, "overlap: front and back trim");
      wait_idle(4000, "overlap");

      // segment covering an island, then one covering an island and joining the next
      note("case: segment covering an island");
      base = model.expected[ctx];
      send_expect(make_segment(ctx, base + 1000, 100, 1'b0, 4'd0, 8'd21), OUT_NEW_ISLAND, "cover: island C");
      send_expect(make_segment(ctx, base + 900, 300, 1'b0, 4'd0, 8'd22), OUT_NEW_ISLAND, "cover: segment over C");
      send_expect(make_segment(ctx, base + 1700, 100, 1'b0, 4'd0, 8'd23), OUT_NEW_ISLAND, "cover: island D");
      send_expect(make_segment(ctx, base + 1500, 50, 1'b0, 4'd0, 8'd24), OUT_NEW_ISLAND, "cover: island E");
      send_expect(make_segment(ctx, base + 1400, 300, 1'b0, 4'd0, 8'd25), OUT_JOINED, "cover: over E, joins D");
      if (model.islands[ctx].size() != 2)
        fail("cover: model does not hold two islands");
      send_expect(make_segment(ctx, base + 1200, 200, 1'b0, 4'd0, 8'd26), OUT_JOINED, "cover: merge");
      send_expect(make_segment(ctx, base, 900, 1'b0, 4'd0, 8'd27), OUT_DELIVERED, "cover: in order");
      wait_idle(4000, "cover");

      // in-order segments covering an island and ending inside one
      note("case: in-order segment covering an island");
      base = model.expected[ctx];
      send_expect(make_segment(ctx, base + 100, 100, 1'b0, 4'd0, 8'd31), OUT_NEW_ISLAND, "in-order cover: island");
      send_expect(make_segment(ctx, base, 300, 1'b0, 4'd0, 8'd32), OUT_DELIVERED, "in-order cover: segment");
      base = model.expected[ctx];
      send_expect(make_segment(ctx, base + 100, 300, 1'b0, 4'd0, 8'd33), OUT_NEW_ISLAND, "in-order into island: island");
      send_expect(make_segment(ctx, base, 200, 1'b0, 4'd0, 8'd34), OUT_DELIVERED, "in-order into island: segment");
      wait_idle(4000, "in-order cover");

      // duplicates and partial overlaps with the expected sequence
      note("case: duplicates and partial overlaps");
      base = model.expected[ctx];
      send_expect(make_segment(ctx, base - 500, 500, 1'b0, 4'd0, 8'd41), OUT_DUPLICATE, "duplicate: ends at exp");
      send_expect(make_segment(ctx, base - 70000, 64, 1'b0, 4'd0, 8'd42), OUT_DUPLICATE, "duplicate: far behind");
      send_expect(make_segment(ctx, base - 100, 200, 1'b0, 4'd0, 8'd43), OUT_DELIVERED, "partial: 100 bytes trimmed");
      base = model.expected[ctx];
      send_expect(make_segment(ctx, base - 63, 9216, 1'b0, 4'd0, 8'd44), OUT_DELIVERED, "partial: long, realigned");
      base = model.expected[ctx];
      send_expect(make_segment(ctx, base + 100, 100, 1'b0, 4'd0, 8'd45), OUT_NEW_ISLAND, "partial: island");
      send_expect(make_segment(ctx, base + 50, 100, 1'b0, 4'd0, 8'd46), OUT_JOINED, "partial: back trimmed into island");
      send_expect(make_segment(ctx, base + 150, 100, 1'b0, 4'd0, 8'd47), OUT_JOINED, "partial: front trimmed");
      send_expect(make_segment(ctx, base - 10, 70, 1'b0, 4'd0, 8'd48), OUT_DELIVERED, "partial: fills up to the island");
      wait_idle(4000, "partial");

      // four islands and no free slot
      note("case: four islands and no free slot");
      ctx  = 5;
      base = urand();
      open_context(ctx, base, 4'd5);
      for (int i = 1; i <= 4; i++)
        send_expect(make_segment(ctx, base + i * 1000, 100, 1'b0, 4'd0, 8'(i)), OUT_NEW_ISLAND, "slots: island");
      send_expect(make_segment(ctx, base + 6000, 100, 1'b0, 4'd0, 8'd9), OUT_DROP_SLOT, "slots: highest segment");
      send_expect(make_segment(ctx, base + 2500, 100, 1'b0, 4'd0, 8'd9), OUT_NEW_ISLAND, "slots: highest island dropped");
      send_expect(make_segment(ctx, base + 1100, 100, 1'b0, 4'd0, 8'd9), OUT_JOINED, "slots: join while full");
      wait_idle(4000, "slots");

      // random overlap over a few contexts
      note("case: random overlap");
      gen_gap_pct = 20;
      gen_max_len = 1500;
      random_traffic(600, 20, 6, 4);
      end_checks("islands");
    endtask

    task run_backtoback();
      logic [31:0] base;
      int          ctx;
      watchdog_cycles = 200000;
      start_block();
      idle_probe(2, 320, "back-to-back: first segment");

      // in-order segments followed at once by their successors
      note("case: in-order 320 and 9000 bytes followed at once");
      ctx  = 5;
      base = urand();
      open_context(ctx, base, 4'd1);
      wait_sent();
      send(make_segment(ctx, base, 320, 1'b0, 4'd0, 8'd1));
      send(make_segment(ctx, base + 320, 64, 1'b0, 4'd0, 8'd2));
      send(make_segment(ctx, base + 384, 9000, 1'b0, 4'd0, 8'd3));
      send(make_segment(ctx, base + 9384, 64, 1'b0, 4'd0, 8'd4));
      wait_idle(4000, "in-order back-to-back");

      // island of 320 bytes, joined at once at its end
      note("case: 320-byte island followed at once");
      base = model.expected[ctx];
      send(make_segment(ctx, base + 1000, 320, 1'b0, 4'd0, 8'd5));
      send(make_segment(ctx, base + 1320, 64, 1'b0, 4'd0, 8'd6));
      wait_sent();
      send_expect(make_segment(ctx, base, 1000, 1'b0, 4'd0, 8'd7), OUT_DELIVERED, "320-byte island");
      wait_idle(4000, "320-byte island");

      // island of 9000 bytes, joined at once at its end
      note("case: 9000-byte island followed at once");
      base = model.expected[ctx];
      send(make_segment(ctx, base + 20000, 9000, 1'b0, 4'd0, 8'd8));
      send(make_segment(ctx, base + 29000, 64, 1'b0, 4'd0, 8'd9));
      wait_sent();
      send(make_segment(ctx, base, 9000, 1'b0, 4'd0, 8'd10));
      send(make_segment(ctx, base + 9000, 9000, 1'b0, 4'd0, 8'd11));
      send(make_segment(ctx, base + 18000, 2000, 1'b0, 4'd0, 8'd12));
      wait_idle(6000, "9000-byte island");

      // a streaming island merged with the island after it
      note("case: streaming island merged with the next");
      base = model.expected[ctx];
      send_expect(make_segment(ctx, base + 1384, 116, 1'b0, 4'd0, 8'd13), OUT_NEW_ISLAND, "merge while streaming: X");
      send(make_segment(ctx, base + 1000, 320, 1'b0, 4'd0, 8'd14));
      send(make_segment(ctx, base + 1320, 64, 1'b0, 4'd0, 8'd15));
      send(make_segment(ctx, base, 1000, 1'b0, 4'd0, 8'd16));
      wait_idle(4000, "merge while streaming");

      // a 9000-byte island reached by an in-order segment while it streams
      note("case: island reached while it streams");
      base = model.expected[ctx];
      send(make_segment(ctx, base + 64, 9000, 1'b0, 4'd0, 8'd17));
      send(make_segment(ctx, base, 64, 1'b0, 4'd0, 8'd18));
      wait_idle(6000, "island reached while streaming");

      // the same with host DMA stalled, so the drain follows links
      note("case: back to back behind a host DMA stall");
      base = model.expected[ctx];
      dma_ready_pct = 0;
      send(make_segment(ctx, base + 320, 9000, 1'b0, 4'd0, 8'd19));
      send(make_segment(ctx, base, 320, 1'b0, 4'd0, 8'd20));
      send(make_segment(ctx, base + 9320, 320, 1'b0, 4'd0, 8'd21));
      send(make_segment(ctx, base + 9640, 64, 1'b0, 4'd0, 8'd22));
      wait_sent();
      wait_cycles(300);
      dma_ready_pct = 100;
      wait_idle(6000, "back-to-back behind a stall");

      // short segments of two contexts interleaved back to back
      note("case: two contexts interleaved");
      base = model.expected[ctx];
      open_context(6, 32'h1000, 4'd2);
      for (int i = 0; i < 40; i++) begin
        send(make_segment(ctx, base + i * 100, 100, 1'b0, 4'd0, 8'(i)));
        send(make_segment(6, 32'h1000 + i * 64, 64, 1'b0, 4'd0, 8'(i)));
      end
      wait_idle(6000, "interleaved");

      case_bypass_depth();
      case_bypass_far_island();
      case_bypass_hold();
      case_hold_table_read();
      case_room_write_stage();
      case_room_discard_write_stage();
      case_relink_last_beat();
      inorder_after_stall();
      short_segments_few_contexts();
      end_checks("backtoback");
    endtask

    task run_pressure();
      logic [31:0] base;
      logic [31:0] held;
      int          ctx;
      int          full;
      watchdog_cycles = 300000;
      start_block();
      idle_probe(6, 9000, "pressure: first segment");

      case_offers_one_bank();
      case_floor_raise();
      for (int follow = 0; follow < 4; follow++)
        case_reclaim_own_context(follow);
      case_reclaim_own_islands(0);
      case_reclaim_own_islands(100);
      case_stuck_in_order();
      case_stuck_status_stalled();
      case_stuck_open();
      case_reclaim_report_carry();
      case_rescue_drop_entry();
      case_drop_entries(27, 1);
      case_drop_entries(12, 3);
      wait_idle(4000, "pressure cases");

      // Host DMA stalled until the pool is full. As many 9000-byte segments
      // as the pool holds are taken, and the next one must wait and is never
      // dropped.
      note("case: host DMA stalled until the pool is full");
      ctx  = 6;
      base = model.expected[ctx];
      dma_ready_pct = 0;
      wait_cycles(20);
      model.hold_drain = 1'b1;
      full = seg_finished;
      for (int i = 0; i <= PAGES / MAX_PAGES; i++)
        send(make_segment(ctx, base + i * 9000, 9000, 1'b0, 4'd0, 8'(i)));
      while (seg_finished < full + PAGES / MAX_PAGES)
        @(posedge clk);
      wait_cycles(1500);
      if (seg_queue.size() == 0 && !seg_active)
        fail("full pool: the last segment was taken while the pool was full");
      else
        note($sformatf("full pool: segment %0d waits, %0d of its beats taken", PAGES / MAX_PAGES + 1,
                       seg_active ? seg_beat : 0));
      check_free_range(PAGES % MAX_PAGES, PAGES % MAX_PAGES + READ_AHEAD, "full pool");
      model.hold_drain = 1'b0;
      dma_ready_pct    = 100;
      wait_idle(20000, "full pool released");

      // islands of one context dropped under pressure while the same
      // context keeps sending; FLOOR above the pool makes the pressure certain
      note("case: pressure with same-context traffic");
      ctx  = 9;
      base = urand();
      open_context(ctx, base, 4'd9);
      send_expect(make_segment(ctx, base + 1000, 200, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "pressure: I1");
      send_expect(make_segment(ctx, base + 3000, 200, 1'b0, 4'd0, 8'd2), OUT_NEW_ISLAND, "pressure: I2");
      send_expect(make_segment(ctx, base + 5000, 200, 1'b0, 4'd0, 8'd3), OUT_NEW_ISLAND, "pressure: I3");
      set_floor(1000);
      send(make_segment(ctx, base + 4000, 100, 1'b0, 4'd0, 8'd4));
      send(make_segment(ctx, base + 5200, 100, 1'b0, 4'd0, 8'd5));
      send(make_segment(ctx, base + 1200, 100, 1'b0, 4'd0, 8'd6));
      send(make_segment(ctx, base + 900, 100, 1'b0, 4'd0, 8'd7));
      send(make_segment(ctx, base, 1000, 1'b0, 4'd0, 8'd8));
      wait_idle(4000, "pressure with same-context traffic");
      if (model.islands[ctx].size() != 0 || model.expected[ctx] != base + 1200)
        fail("pressure: model state after the same-context case is not the one the case expects");
      set_floor(FLOOR_RESET);
      send_expect(make_segment(ctx, base + 1400, 100, 1'b0, 4'd0, 8'd9), OUT_NEW_ISLAND, "pressure: after release");
      send_expect(make_segment(ctx, base + 1200, 200, 1'b0, 4'd0, 8'd10), OUT_DELIVERED, "pressure: fill");
      wait_idle(4000, "pressure release");

      // Pressure near a full pool with host DMA stalled: 20 pages left free,
      // so a one-page island leaves 19, under the floor of 36.
      note("case: pressure near a full pool");
      ctx  = 10;
      base = urand();
      open_context(ctx, base, 4'd10);
      send_expect(make_segment(ctx, base + 1000, 256, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "near full: J1");
      send_expect(make_segment(ctx, base + 5000, 512, 1'b0, 4'd0, 8'd2), OUT_NEW_ISLAND, "near full: J2");
      held = model.expected[6];
      dma_ready_pct = 0;
      wait_cycles(20);
      model.hold_drain = 1'b1;
      for (int i = 0; i < (PAGES - 23) / MAX_PAGES; i++)
        send(make_segment(6, held + i * 9216, 9216, 1'b0, 4'd0, 8'(i)));
      send(make_segment(6, held + (PAGES - 23) / MAX_PAGES * 9216, (PAGES - 23) % MAX_PAGES * 256, 1'b0, 4'd0, 8'd13));
      wait_sent();
      wait_cycles(200);
      check_free_range(PAGES - model.used_high(), PAGES - model.used_low(), "near full");
      send(make_segment(ctx, base + 3000, 100, 1'b0, 4'd0, 8'd3));
      send(make_segment(ctx, base + 1256, 100, 1'b0, 4'd0, 8'd4));
      wait_sent();
      wait_cycles(200);
      set_floor(4);
      send_expect(make_segment(ctx, base + 8000, 100, 1'b0, 4'd0, 8'd5), OUT_NEW_ISLAND, "near full: low floor");
      wait_cycles(200);
      model.hold_drain = 1'b0;
      dma_ready_pct    = 100;
      set_floor(FLOOR_RESET);
      wait_idle(20000, "near full released");

      // Run these last. A failure in them leaves the model out of step
      // with the block for every case after it.
      for (int variant = 0; variant < 5; variant++)
        case_stuck_behind(variant);
      end_checks("pressure");
    endtask

    task run_stall();
      int          started;
      int          kind_one;
      int          ctx;
      bit          traffic_done;
      logic [31:0] data;
      bit          slverr;
      watchdog_cycles = 200000;
      start_block();
      idle_probe(16, 1000, "stall: first segment");
      case_coalescing_queue();

      // status stalled: drops must hold the ingress, reports coalesce
      note("case: sts_ready low for a long time");
      for (int c = 32; c < 36; c++)
        open_context(c, urand(), c % 16);
      wait_idle(4000, "status stall");
      sts_ready_pct = 0;
      started       = seg_started;
      for (int i = 0; i < 60; i++) begin
        send(make_segment(100 + i % 20, urand(), 64, 1'b0, 4'd0, 8'd0));
        send(make_segment(32 + i % 4, gen_next[32 + i % 4], 128, 1'b0, 4'd0, 8'd1));
        gen_next[32 + i % 4] += 128;
      end
      wait_cycles(4000);
      note($sformatf("status stall: %0d of 120 segments taken, %0d status words due", seg_started - started,
                     model.status_pending()));
      if (seg_started - started >= 120)
        fail("status stall: every segment was taken although 60 drop reports cannot be queued");
      kind_one      = sts_kind[1];
      sts_ready_pct = 100;
      wait_idle(20000, "status stall released");
      note($sformatf("status stall: %0d expected-sequence reports after release for 60 in-order segments",
                     sts_kind[1] - kind_one));

      // Long host DMA stall: in-order data fills most of the pool, then
      // mixed traffic runs into the floor and waits.
      note("case: long host DMA stall");
      gen_gap_pct = 0;
      gen_max_len = MAX_LEN;
      for (int c = 16; c < 32; c++)
        if (!gen_open[c])
          open_context(c, urand(), c % 16);
      wait_idle(4000, "long stall");
      dma_ready_pct = 0;
      wait_cycles(20);
      model.hold_drain = 1'b1;
      for (int i = 0; i < (PAGES - 64) / MAX_PAGES; i++) begin
        ctx = 16 + i;
        send(make_segment(ctx, model.expected[ctx], MAX_LEN, 1'b0, 4'd0, 8'(i)));
        gen_next[ctx] = model.expected[ctx] + MAX_LEN;
      end
      wait_sent();
      traffic_done = 1'b0;
      fork
        begin
          random_traffic(160, 16, 16, 1);
          traffic_done = 1'b1;
        end
      join_none
      wait_cycles(6000);
      apb_read(REG_FREE_PAGES, data, slverr);
      if (slverr)
        fail("long stall: FREE_PAGES read gave pslverr");
      note($sformatf("long stall: %0d segments taken, %0d deliveries due, FREE_PAGES %0d", seg_started,
                     model.deliveries.size(), data));
      if (data > PAGES * 3 / 16)
        fail($sformatf("long stall: %0d pages still free, so the case did not fill the pool", data));
      model.hold_drain = 1'b0;
      dma_ready_pct    = 100;
      wait (traffic_done);
      wait_idle(40000, "long stall released");
      apb_read(REG_BLOCKED_READS, data, slverr);
      if (slverr)
        fail("long stall: BLOCKED_READS read gave pslverr");
      note($sformatf("long stall: %0d blocked reads so far", data));

      // random status and host DMA back-pressure
      note("case: random back-pressure");
      sts_ready_pct = 30;
      dma_ready_pct = 60;
      gen_max_len   = 2000;
      gen_gap_pct   = 10;
      random_traffic(400, 16, 16, 3);
      case_report_room_release();
      end_checks("stall");
    endtask

    task run_contexts();
      logic [31:0] base;
      int          ctx;
      segment_t    seg;
      watchdog_cycles = 100000;
      start_block();
      idle_probe(7, 700, "contexts: first segment");

      // never opened
      note("case: context never opened");
      send_expect(make_segment(40, urand(), 300, 1'b0, 4'd0, 8'd0), OUT_DROP_CLOSED, "never opened");
      send_expect(make_segment(41, urand(), 9216, 1'b0, 4'd0, 8'd0), OUT_DROP_CLOSED, "never opened, long");

      // beyond the window, and just inside it
      note("case: beyond the window");
      ctx  = 42;
      base = urand();
      open_context(ctx, base, 4'd5);
      send_expect(make_segment(ctx, base + WINDOW, 64, 1'b0, 4'd0, 8'd0), OUT_DROP_WINDOW, "window: at 2^20");
      send_expect(make_segment(ctx, base + WINDOW + 12345, 500, 1'b0, 4'd0, 8'd0), OUT_DROP_WINDOW, "window: beyond");
      send_expect(make_segment(ctx, base + WINDOW - 64, 64, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "window: last offset");
      send_expect(make_segment(ctx, base + 2000, 300, 1'b0, 4'd0, 8'd2), OUT_NEW_ISLAND, "window: island");
      send_expect(make_segment(ctx, base + 7000, 300, 1'b0, 4'd0, 8'd3), OUT_NEW_ISLAND, "window: island");

      // reopen with islands: each island dropped with reason 3
      note("case: reopen of a context with islands");
      send_expect(make_segment(ctx, urand(), 500, 1'b1, 4'd9, 8'd4), OUT_DELIVERED, "reopen with three islands");
      send_expect(make_segment(ctx, model.expected[ctx] + 100, 50, 1'b0, 4'd0, 8'd5), OUT_NEW_ISLAND, "reopen: new island");
      send_expect(make_segment(ctx, model.expected[ctx] - 500, 600, 1'b0, 4'd0, 8'd6), OUT_DELIVERED, "reopen: retransmission reaching the island");
      wait_idle(4000, "reopen");

      // a second open of the same sequence delivers again
      note("case: open repeated");
      base = urand();
      send_expect(make_segment(ctx, base, 200, 1'b1, 4'd3, 8'd7), OUT_DELIVERED, "open");
      send_expect(make_segment(ctx, base, 200, 1'b1, 4'd4, 8'd8), OUT_DELIVERED, "open repeated");

      // sequence numbers that wrap
      note("case: sequence numbers that wrap");
      ctx  = 43;
      open_context(ctx, 32'hFFFF_FE00, 4'd6);
      send_expect(make_segment(ctx, 32'h0000_0100, 300, 1'b0, 4'd0, 8'd1), OUT_NEW_ISLAND, "wrap: island past zero");
      send_expect(make_segment(ctx, 32'hFFFF_FE00, 600, 1'b0, 4'd0, 8'd2), OUT_DELIVERED, "wrap: in order across zero");
      send_expect(make_segment(ctx, 32'hFFFF_FF00, 200, 1'b0, 4'd0, 8'd3), OUT_DUPLICATE, "wrap: duplicate before zero");
      wait_idle(4000, "wrap");
      case_trim_to_boundary();
      case_island_report_carry();

      case_reopen_tag();
      case_reopen_backpressure();

      // a spread of contexts opened and reopened at random
      note("case: random opens");
      gen_gap_pct = 30;
      gen_max_len = 3000;
      random_traffic(300, 48, 40, 4);
      wait_idle(20000, "random opens");

      case_late_malformed();
      end_checks("contexts");
    endtask

    task run_apb();
      logic [11:0] undefined [8] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
      logic [11:0] read_only [10] = '{REG_ID, REG_FREE_PAGES, REG_STATUS, REG_SEGMENTS, REG_BEATS_OUT, REG_DROPS,
                                      REG_DUPLICATES, REG_ISLANDS, REG_BLOCKED_READS, REG_ERRORS};
      logic [31:0] reset_value [10] = '{ID_VALUE, PAGES, 1, 0, 0, 0, 0, 0, 0, 0};
      logic [31:0] previous;
      bit          slverr;
      logic [31:0] base;
      int          started;
      watchdog_cycles = 60000;
      start_block();

      // reset values
      note("case: reset values");
      read_expect(REG_CTRL, CTRL_RESET, '1, 1'b0, "reset value CTRL");
      read_expect(REG_FLOOR, FLOOR_RESET, '1, 1'b0, "reset value FLOOR");
      foreach (read_only[i])
        read_expect(read_only[i], reset_value[i], read_only[i] == REG_STATUS ? 32'd1 : '1, 1'b0,
                    $sformatf("reset value 0x%03h", read_only[i]));
      idle_probe(8, 640, "apb: first segment");

      // read and write every register
      note("case: read and write every register");
      write_expect(REG_CTRL, 32'h0, 1'b0, "CTRL");
      read_expect(REG_CTRL, 32'h0, '1, 1'b0, "CTRL cleared");
      write_expect(REG_CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL");
      read_expect(REG_CTRL, 32'h1, '1, 1'b0, "CTRL set, undefined bits read zero");
      write_expect(REG_FLOOR, 32'h155, 1'b0, "FLOOR");
      read_expect(REG_FLOOR, 32'h155, '1, 1'b0, "FLOOR");
      write_expect(REG_FLOOR, 32'hFFFF_FFFF, 1'b0, "FLOOR");
      read_expect(REG_FLOOR, FLOOR_MASK, '1, 1'b0, "FLOOR bits 9:0");
      set_floor(FLOOR_RESET);
      foreach (read_only[i]) begin
        apb_read(read_only[i], previous, slverr);
        write_expect(read_only[i], ~previous, 1'b0, $sformatf("write to read-only 0x%03h", read_only[i]));
        read_expect(read_only[i], previous, read_only[i] == REG_STATUS ? 32'd1 : '1, 1'b0,
                    $sformatf("read-only 0x%03h unchanged", read_only[i]));
      end

      // undefined addresses
      note("case: undefined addresses");
      foreach (undefined[i]) begin
        read_expect(undefined[i], 32'h0, '1, 1'b1, $sformatf("undefined 0x%03h", undefined[i]));
        write_expect(undefined[i], urand(), 1'b1, $sformatf("undefined 0x%03h", undefined[i]));
      end
      read_expect(REG_CTRL, CTRL_RESET, '1, 1'b0, "CTRL after undefined writes");
      read_expect(REG_FLOOR, FLOOR_RESET, '1, 1'b0, "FLOOR after undefined writes");

      // CTRL low stops new segments after the one in progress
      note("case: CTRL bit 0 low");
      base = model.expected[8];
      wait_idle(4000, "CTRL");
      begin
        segment_t seg;
        int       waited;
        seg         = make_segment(8, base, 1472, 1'b0, 4'd0, 8'd1);
        seg.gap_pct = 97;
        send(seg);
        while (!(seg_active && seg_beat > 0))
          @(posedge clk);
        started = seg_started;
        write_expect(REG_CTRL, 32'h0, 1'b0, "CTRL cleared in a segment");
        if (!seg_active)
          fail("CTRL: the slow segment ended before the write, so the case tests nothing");
        send(make_segment(8, base + 1472, 64, 1'b0, 4'd0, 8'd2));
        waited = 0;
        while (seg_active && seg_current.seq == base && waited < 4000) begin
          @(posedge clk);
          waited++;
        end
        if (seg_active && seg_current.seq == base)
          fail("CTRL: the segment in progress was not completed");
        wait_cycles(800);
        if (seg_started != started)
          fail("CTRL: a segment was taken with CTRL bit 0 low");
        write_expect(REG_CTRL, 32'h1, 1'b0, "CTRL set");
        wait_idle(4000, "CTRL set");
        if (seg_started != started + 1)
          fail("CTRL: the held segment was not taken after CTRL was set");
      end

      // counters over known events
      note("case: counters");
      base = model.expected[8];
      send_expect(make_segment(8, base - 300, 200, 1'b0, 4'd0, 8'd3), OUT_DUPLICATE, "counters: duplicate");
      send_expect(make_segment(8, base + 300, 200, 1'b0, 4'd0, 8'd4), OUT_NEW_ISLAND, "counters: island");
      send_expect(make_segment(70, urand(), 200, 1'b0, 4'd0, 8'd5), OUT_DROP_CLOSED, "counters: drop");
      wait_idle(4000, "counters");
      check_counters("counters");

      // core reset: core registers answer with an error, APB ones do not
      note("case: accesses during a core reset");
      fork
        pulse_core_reset(2200);
        begin
          repeat (4) @(posedge pclk);
          foreach (read_only[i])
            if (read_only[i] != REG_ID && read_only[i] != REG_STATUS)
              read_expect(read_only[i], 32'h0, '1, 1'b1, $sformatf("core reset: 0x%03h", read_only[i]));
          read_expect(REG_CTRL, 32'h0, '1, 1'b1, "core reset: CTRL");
          read_expect(REG_FLOOR, 32'h0, '1, 1'b1, "core reset: FLOOR");
          write_expect(REG_FLOOR, 32'h77, 1'b1, "core reset: FLOOR write");
          write_expect(REG_CTRL, 32'h0, 1'b1, "core reset: CTRL write");
          read_expect(REG_ID, ID_VALUE, '1, 1'b0, "core reset: ID");
          read_expect(REG_STATUS, 32'h0, 32'h1, 1'b0, "core reset: STATUS");
        end
      join
      wait_core_up("after core reset");
      read_expect(REG_FLOOR, FLOOR_RESET, '1, 1'b0, "after core reset: FLOOR");
      read_expect(REG_CTRL, CTRL_RESET, '1, 1'b0, "after core reset: CTRL");
      foreach (read_only[i])
        read_expect(read_only[i], reset_value[i], read_only[i] == REG_STATUS ? 32'd1 : '1, 1'b0,
                    $sformatf("after core reset: 0x%03h", read_only[i]));
      idle_probe(9, 64, "apb: after core reset");
      end_checks("apb");
    endtask

    // traffic that keeps running while a test resets the block
    task background_traffic(input int count, input int ctx_base, input int ctx_count);
      gen_gap_pct = 20;
      gen_max_len = 2500;
      random_traffic(count, ctx_base, ctx_count, 2);
    endtask

    // Core reset with test_mode high, where the resets act straight from
    // the pins (interface, Resets) and STATUS bit 0 must still follow the
    // core (interface, APB registers). The block is idle through it,
    // because the bench's own reset tracking keeps the two-flop delay.
    task case_test_mode_reset();
      note("case: core reset in test mode");
      wait_idle(4000, "test mode");
      set_floor(50);

      // switch while both resets are released, so no reset edge is made
      test_mode_next = 1'b1;
      wait_cycles(4);
      read_expect(REG_STATUS, 32'h1, 32'h1, 1'b0, "test mode, before the reset: STATUS");
      fork
        pulse_core_reset(core_reset_min + 40 * 15);
        begin
          repeat (4) @(posedge pclk);
          read_expect(REG_STATUS, 32'h0, 32'h1, 1'b0, "test mode, in core reset: STATUS");
          read_expect(REG_FLOOR, 32'h0, '1, 1'b1, "test mode, in core reset: FLOOR");
        end
      join

      // poll STATUS, since the release time depends on the release
      wait_core_up("test mode, after the core reset");
      read_expect(REG_FLOOR, FLOOR_RESET, '1, 1'b0, "test mode, after the core reset: FLOOR");
      idle_probe(40, 256, "test mode: segment after the core reset");

      test_mode_next = 1'b0;
      wait_cycles(4);
      wait_core_up("test mode off");
    endtask

    // ctx 1 holds all but 20 pages in one island, and an in-order segment
    // of ctx 0 that needs 36 waits for the reclaim of that island
    task reclaim_setup(input string label);
      set_floor(2);
      open_context(0, urand(), 4'd3);
      open_context(1, urand(), 4'd4);
      island_pieces(1, PAGE_BYTES, (PAGES - 20) * PAGE_BYTES, label);
      wait_discards_back();
      check_free_range(20, 20, label);
    endtask

    // Core reset at a spread of points from the waiting segment's first
    // beat: before the reclaim starts, in its table steps, and while the
    // walker returns the island's pages. The block must come back with
    // every page free, counters clear and no context open (interface,
    // Resets), and take and deliver a segment at the idle latency.
    task case_reset_in_reclaim();
      int          offsets [10] = '{4, 6, 8, 10, 12, 14, 16, 20, 60, 200};
      int          started;
      int          mark;
      int          reported;
      int          before_report;
      longint      first;
      string       label;
      note("case: core reset during a context reclaim");
      dma_ready_pct = 100;
      sts_ready_pct = 100;
      close_islands("reset in reclaim");
      wait_idle(20000, "reset in reclaim");
      check_free_pages("reset in reclaim");
      before_report = 0;
      foreach (offsets[i]) begin
        label = $sformatf("reset in reclaim, %0d cycles after the first beat", offsets[i]);
        reclaim_setup(label);

        // send the waiting segment and reset the core behind it
        mark    = drop_words.size();
        started = seg_started;
        send(make_segment(0, model.expected[0], MAX_LEN, 1'b0, 4'd0, 8'(i)));
        while (seg_started == started)
          @(posedge clk);
        wait_cycles(offsets[i]);
        fork
          pulse_core_reset(core_reset_min);
          begin
            wait (core_in_reset);
            reported = drop_words.size() - mark;
          end
        join
        wait_core_up(label);
        note($sformatf("%s: %0d reclaim drop reports before the reset", label, reported));
        if (reported == 0)
          before_report++;

        // check the block comes back clean
        check_free_range(PAGES, PAGES, label);
        read_expect(REG_BLOCKED_READS, 32'h0, '1, 1'b0, {label, ": BLOCKED_READS"});
        if (i == 0 || i == $size(offsets) - 1)
          check_counters(label);
        send_expect(make_segment(1, 32'd0, 64, 1'b0, 4'd0, 8'd0), OUT_DROP_CLOSED, {label, ": ctx 1 closed"});
        idle_probe(0, MAX_LEN, {label, ": segment after the reset"});
      end
      note($sformatf("reset in reclaim: %0d resets before the first drop report, %0d after it", before_report,
                     $size(offsets) - before_report));
      if (before_report == 0 || before_report == $size(offsets))
        fail("reset in reclaim: the resets did not fall both before and after the reclaim's drop report");

      // a whole reclaim after them
      reclaim_setup("reclaim after the resets");
      mark    = drop_words.size();
      started = seg_started;
      send(make_segment(0, model.expected[0], MAX_LEN, 1'b0, 4'd0, 8'd9));
      while (seg_started == started)
        @(posedge clk);
      first = cycle;
      while (drop_words.size() == mark && cycle < first + 1000)
        @(posedge clk);
      note($sformatf("reclaim after the resets: drop report %0d cycles after the first beat", cycle - first));
      wait_idle(4000, "reclaim after the resets");
      drops_in_order(mark, '{1}, '{DROP_ISLAND}, "reclaim after the resets");
      check_free_pages("reclaim after the resets");
      set_floor(FLOOR_RESET);
    endtask

    task run_core_reset();
      logic [31:0] data;
      bit          slverr;
      bit          done;
      watchdog_cycles = 150000;
      start_block();
      idle_probe(0, 1472, "core reset: first segment");
      set_floor(50);

      // a long core reset in mid-traffic, with APB accesses during it
      note("case: core reset in mid-traffic");
      dma_ready_pct = 70;
      sts_ready_pct = 80;
      fork
        background_traffic(400, 0, 8);
        begin
          wait_cycles(1500);
          note("core reset in mid-traffic");
          fork
            pulse_core_reset(core_reset_min + 40 * 15);
            begin
              repeat (4) @(posedge pclk);
              read_expect(REG_SEGMENTS, 32'h0, '1, 1'b1, "in core reset: SEGMENTS");
              write_expect(REG_FLOOR, 32'h77, 1'b1, "in core reset: FLOOR write");
              read_expect(REG_ID, ID_VALUE, '1, 1'b0, "in core reset: ID");
              read_expect(REG_STATUS, 32'h0, 32'h1, 1'b0, "in core reset: STATUS");
            end
          join
          wait_core_up("after core reset");
          read_expect(REG_FLOOR, FLOOR_RESET, '1, 1'b0, "after core reset: FLOOR");
          read_expect(REG_FREE_PAGES, 0, 32'h0, 1'b0, "after core reset: FREE_PAGES readable");
        end
      join
      wait_idle(60000, "after the first core reset");
      close_islands("after the first core reset");
      wait_idle(20000, "after the first core reset");
      check_free_pages("after the first core reset");
      check_counters("after the first core reset");

      // Minimum-length core reset in mid-traffic; one segment and one APB
      // access wait for the first cycle after it.
      note("case: minimum-length core reset, access in the first cycle after");
      fork
        background_traffic(150, 0, 8);
        begin
          wait_cycles(1200);
          seg_hold = 1'b1;
          wait (!seg_active);
          note("minimum-length core reset");
          fork
            pulse_core_reset(core_reset_min);
            begin
              wait (core_in_reset);
              seg_queue.push_front(make_segment(30, urand(), 320, 1'b1, 4'd3, 8'd1));
              seg_hold = 1'b0;
              wait (!core_in_reset);
              apb_access(1'b0, REG_FLOOR, 32'h0, data, slverr, done);
              if (!done)
                fail("first APB access after the core reset did not complete");
              else if (slverr ? data != 32'h0 : data != FLOOR_RESET)
                fail($sformatf("first APB access after the core reset: FLOOR 0x%08h with pslverr %0d", data, slverr));
              else
                note($sformatf("first APB access after the core reset: pslverr %0d", slverr));
            end
          join
        end
      join
      wait_core_up("after the minimum core reset");

      // core reset alone keeps the APB side: ID reads through it
      note("case: APB side across a core reset");
      fork
        pulse_core_reset(core_reset_min);
        read_expect(REG_ID, ID_VALUE, '1, 1'b0, "ID across a core reset");
      join
      wait_core_up("after the third core reset");

      // short core resets while host DMA and status stall at random, so
      // the drain holds beats and replays reads when each reset arrives
      note("case: core resets with the drain part way through its reads");
      dma_ready_pct = 50;
      sts_ready_pct = 50;
      for (int r = 0; r < 6; r++) begin
        fork
          background_traffic(40, 0, 8);
          begin
            wait_cycles(150 + 41 * r);
            pulse_core_reset(core_reset_min);
          end
        join
        wait_core_up($sformatf("after short core reset %0d", r));
      end
      wait_idle(20000, "short core resets");
      case_reset_in_reclaim();
      case_test_mode_reset();
      end_checks("core_reset");
    endtask

    task run_apb_reset();
      logic [31:0] data;
      logic [31:0] segments_before;
      bit          slverr;
      bit          done;
      watchdog_cycles = 120000;
      start_block();
      idle_probe(1, 900, "apb reset: first segment");
      set_floor(60);
      write_expect(REG_CTRL, 32'h1, 1'b0, "CTRL");

      // APB reset in mid-traffic, ending a write that crosses to the core
      note("case: APB reset in mid-traffic");
      dma_ready_pct = 80;
      fork
        background_traffic(300, 0, 8);
        begin
          wait_cycles(1000);
          apb_read(REG_SEGMENTS, segments_before, slverr);
          fork
            apb_access(1'b1, REG_FLOOR, 32'h70, data, slverr, done);
            begin
              repeat (3) @(posedge pclk);
              note("APB reset at minimum length during a write");
              pulse_apb_reset(apb_reset_min);
            end
          join
          if (done)
            note("the write completed before the APB reset");

          // access in the first cycle after the reset ends
          wait (!apb_in_reset);
          apb_access(1'b0, REG_ID, 32'h0, data, slverr, done);
          if (!done || slverr || data != ID_VALUE)
            fail($sformatf("first APB access after the APB reset: done %0d pslverr %0d ID 0x%08h", done, slverr, data));
          apb_read(REG_FLOOR, data, slverr);
          if (slverr || (data != 60 && data != 32'h70))
            fail($sformatf("after the APB reset: FLOOR 0x%08h, expected the old value or the one written", data));
          model.floor_pages = data[9:0];
          read_expect(REG_CTRL, 32'h1, '1, 1'b0, "after the APB reset: CTRL kept");
          apb_read(REG_SEGMENTS, data, slverr);
          if (slverr || data < segments_before)
            fail($sformatf("after the APB reset: SEGMENTS %0d fell below %0d", data, segments_before));
          set_floor(60);

          // a longer APB reset while idle on the bus
          wait_cycles(800);
          pulse_apb_reset(apb_reset_min + 10);
          wait (!apb_in_reset);
          read_expect(REG_ID, ID_VALUE, '1, 1'b0, "after the second APB reset: ID");
          read_expect(REG_FLOOR, 60, '1, 1'b0, "after the second APB reset: FLOOR kept");
        end
      join
      end_checks("apb_reset");
    endtask

    // A core reset in each core cycle of an APB write or read to a core
    // register, from its setup phase to a few cycles after it ends.
    task run_reset_crossing();
      logic [31:0] data;
      bit          slverr;
      bit          done;
      int          span;
      longint      begin_cycle;
      int          stride;
      watchdog_cycles = 400000;
      start_block();
      idle_probe(2, 256, "reset crossing: first segment");

      // length of one crossing in core cycles
      begin_cycle = cycle;
      apb_write(REG_FLOOR, FLOOR_RESET, slverr);
      span = int'(cycle - begin_cycle) + 30;
      note($sformatf("a core register access takes %0d core cycles", span - 30));
      stride = 1;
      void'($value$plusargs("stride=%d", stride));

      for (int offset = 0; offset < span; offset += stride) begin
        int setups;
        bit write;
        write  = (offset % 2) == 0;
        setups = apb_setups;
        fork
          apb_access(write, write ? REG_FLOOR : REG_SEGMENTS, 32'h100 + offset, data, slverr, done);
          begin
            wait (apb_setups != setups);
            wait_cycles(offset);
            pulse_core_reset(core_reset_min);
          end
        join
        if (!done)
          fail($sformatf("reset at cycle %0d of the access: access did not complete", offset));
        else if (slverr && data != 32'h0)
          fail($sformatf("reset at cycle %0d of the access: error response read 0x%08h", offset, data));
        wait_core_up($sformatf("reset at cycle %0d", offset));

        // the write is lost with the reset or done before it, never after
        read_expect(REG_FLOOR, FLOOR_RESET, '1, 1'b0, $sformatf("reset at cycle %0d of a %s", offset,
                    write ? "write: FLOOR" : "read: FLOOR"));
        read_expect(REG_SEGMENTS, 32'h0, '1, 1'b0, $sformatf("reset at cycle %0d: SEGMENTS", offset));
      end
      idle_probe(3, 64, "reset crossing: block after the resets");
      end_checks("reset_crossing");
    endtask

    task reset_both_minimum();
      fork
        pulse_core_reset(core_reset_min);
        pulse_apb_reset(apb_reset_min);
      join
      wait (!core_in_reset && !apb_in_reset);
    endtask

    // garbage on every input with no reset, then both resets at minimum length
    task run_random_start();
      logic [31:0] data;
      bit          slverr;
      watchdog_cycles = 150000;
      rst_n_next    = 1'b1;
      presetn_next  = 1'b1;
      drive_garbage = 1'b1;
      fork
        repeat (40) begin
          @(posedge pclk);
          apb_next_psel    = urand() % 2;
          apb_next_penable = urand() % 2;
          apb_next_pwrite  = urand() % 2;
          apb_next_paddr   = urand();
          apb_next_pwdata  = urand();
        end
      join
      @(posedge pclk);
      apb_next_psel    = 1'b0;
      apb_next_penable = 1'b0;
      note("both resets at minimum length from a random state");
      fork
        reset_both_minimum();
        begin
          // the ingress garbage stops once the reset holds the block
          wait (core_in_reset);
          drive_garbage = 1'b0;
        end
      join
      wait_core_up("random start");
      read_expect(REG_FREE_PAGES, PAGES, '1, 1'b0, "random start: FREE_PAGES");
      read_expect(REG_SEGMENTS, 32'h0, '1, 1'b0, "random start: SEGMENTS");
      idle_probe(5, 1000, "random start: first segment");

      // random traffic with back-pressure on both outputs
      note("case: random traffic after a random start");
      dma_ready_pct = 75;
      sts_ready_pct = 60;
      fork
        background_traffic(500, 0, 12);
        repeat (30) begin
          apb_read(REG_ID, data, slverr);
          if (slverr || data != ID_VALUE)
            fail($sformatf("random start: ID read 0x%08h pslverr %0d", data, slverr));
          apb_read(REG_FREE_PAGES, data, slverr);
          if (slverr || data > PAGES)
            fail($sformatf("random start: FREE_PAGES read %0d pslverr %0d", data, slverr));
        end
      join

      // both resets together at minimum length in mid-traffic
      note("case: both resets in mid-traffic");
      fork
        background_traffic(300, 0, 12);
        begin
          wait_cycles(1000);
          note("both resets at minimum length in mid-traffic");
          reset_both_minimum();
          wait_core_up("both resets");
        end
      join
      end_checks("random_start");
    endtask

    // ---------------------------------------------------------------------
    // Last pages of the pool and the floor rule
    // ---------------------------------------------------------------------

    // The pool is filled with one-page islands, sent one at a time to an
    // idle block, which takes them from the five banks in turn while every
    // bank has two pages or more. Context c of the fill then holds four
    // islands, all in bank c % 5. Which page of the bank an island gets
    // depends on the allocator's offer cycle, which the bench cannot see,
    // so a case that needs page 0 of a bank sweeps every island of it.
    logic [31:0] fill_base [CONTEXTS];
    int          fill_top [CONTEXTS];
    logic [31:0] spare_end [CONTEXTS];
    int          spare_next;

    // open contexts with one-byte segments
    task open_contexts(input int first, input int count, input string label);
      segment_t seg;
      for (int c = first; c < first + count; c++) begin
        seg = make_segment(c, urand(), 1, 1'b1, urand() % 16, urand() % 256);
        send(seg);
        fill_base[c] = seg.seq + 1;
        fill_top[c]  = -1;
        spare_end[c] = '0;
      end
      wait_sent();
      wait_idle(20000, label);
      check_free_range(PAGES, PAGES, label);
    endtask

    function logic [31:0] fill_first(int ctx, int slot);
      return fill_base[ctx] + 32'(1024 + slot * FILL_STRIDE);
    endfunction

    // Fill every page with FLOOR at 0, so that the free pages are exactly
    // the ones that a case frees afterwards. Each context's highest island
    // is taken first.
    task fill_pool(input string label);
      set_floor(0);
      note($sformatf("%s: filling the pool with %0d one-page islands", label, PAGES));
      for (int k = 0; k < PAGES; k++) begin
        int ctx;
        ctx = k % FILL_CONTEXTS;
        send_expect(make_segment(ctx, fill_first(ctx, 3 - k / FILL_CONTEXTS), urange(1, PAGE_BYTES), 1'b0, 4'd0,
                                 8'(k)), OUT_NEW_ISLAND, label);
        fill_top[ctx] = 3;
        // let the bank counts settle, so the next island goes by them alone
        wait_cycles(12);
        if (k % 80 == 79)
          note($sformatf("%s: %0d islands", label, k + 1));
      end
      wait_idle(4000, label);
      spare_next = 0;
      check_free_range(0, 0, label);
    endtask

    // Free the highest island left in a context of the fill with a pressure
    // drop just below it, which discards that island. FLOOR must be above
    // the free pages less the drop's pages.
    task free_island(input int ctx, input string label);
      logic [31:0] first;
      segment_t    drop;
      int          slot;
      slot = fill_top[ctx];
      if (slot < 0) begin
        fail($sformatf("%s: bench: ctx %0d has no island left to free", label, ctx));
        return;
      end
      first = fill_first(ctx, slot);
      if (slot > 0)
        drop = make_segment(ctx, first - 32'(FILL_STRIDE - 1024), 2048, 1'b0, 4'd0, 8'd200);
      else
        drop = make_segment(ctx, fill_base[ctx] + 32'd16, 1000, 1'b0, 4'd0, 8'd200);
      send_expect(drop, OUT_DROP_PRESSURE, label);
      fill_top[ctx] = slot - 1;
      wait_discards_back();
      wait_idle(4000, label);
    endtask

    // Take the free pages again with islands that join the spare contexts'
    // islands (ctx 90 to 99), with FLOOR at 0 for the while.
    task refill(input int pages, input int floor, input string label);
      int       ctx;
      segment_t seg;
      write_expect(REG_FLOOR, 0, 1'b0, label);
      for (int i = 0; i < pages; i++) begin
        ctx = 90 + spare_next % 10;
        spare_next++;
        if (spare_end[ctx] == '0) begin
          seg = make_segment(ctx, model.expected[ctx] + 32'd200000, 200, 1'b0, 4'd0, 8'd210);
          send_expect(seg, OUT_NEW_ISLAND, label);
        end else begin
          seg = make_segment(ctx, spare_end[ctx], 200, 1'b0, 4'd0, 8'd210);
          send_expect(seg, OUT_JOINED, label);
        end
        spare_end[ctx] = seg.seq + 32'(seg.len);
      end
      write_expect(REG_FLOOR, floor, 1'b0, label);
      wait_idle(4000, label);
    endtask

    // check FREE_PAGES, ISLANDS and DROPS against the model
    task check_pool(input int free, input string label);
      check_free_range(free, free, label);
      read_expect(REG_ISLANDS, model.islands_opened, '1, 1'b0, {label, ": ISLANDS"});
      read_expect(REG_DROPS, model.drop_count, '1, 1'b0, {label, ": DROPS"});
    endtask

    // Reopen every context that holds islands, which discards them with
    // reason 3, then check that every page is back. A few pages are freed
    // first, so that no open waits long enough for a reclaim.
    task clear_pool(input string label);
      int freed;
      freed = 0;
      for (int c = 0; c < FILL_CONTEXTS && freed < 4; c++)
        if (fill_top[c] >= 0 && model.island_pages() > PAGES - 4) begin
          free_island(c, label);
          freed++;
        end
      for (int c = 0; c < CONTEXTS; c++)
        if (model.opened[c] && model.islands[c].size() > 0)
          send(make_segment(c, urand(), 1, 1'b1, urand() % 16, urand() % 256));
      wait_sent();
      set_floor(FLOOR_RESET);
      end_checks(label);
    endtask

    // Two in-order segments of two pages each, back to back, with two pages
    // free: one in bank 1 to 4 and one in bank 0, alone in its bank. Every
    // page of bank 0 takes the second place in turn.
    task run_last_page();
      segment_t first;
      segment_t second;
      int       id;
      int       tries;
      int       other;
      watchdog_cycles = cycle + 150000;
      start_block();
      note("case: two in-order segments on the last two pages, every page of bank 0 in turn as one of them");
      open_contexts(0, 100, "last page: open");
      fill_pool("last page");
      set_floor(2);

      tries = 0;
      for (int slot = 3; slot >= 0; slot--)
        for (int c = 0; c < FILL_CONTEXTS; c += NUM_BANKS) begin
          // take the other page from the next context of banks 1 to 4 with an island left
          other = 1 + tries % 4;
          while (other < FILL_CONTEXTS && fill_top[other] < 0)
            other += NUM_BANKS;
          free_island(other, "last page");
          free_island(c, "last page");
          if (tries == 0)
            check_pool(2, "last page: two pages free");

          id            = model.next_delivery;
          first         = make_segment(80, model.expected[80], 512, 1'b0, 4'd0, 8'(tries));
          first.measure = 1'b1;
          second        = make_segment(81, model.expected[81], 512, 1'b0, 4'd0, 8'(tries));
          note($sformatf("last page: try %0d, islands of ctx %0d (bank %0d) and ctx %0d (bank 0) freed", tries, other,
                         other % NUM_BANKS, c));
          send(first);
          send(second);
          wait_idle(3000, "last page: both segments delivered");
          for (int d = id; d < id + 2; d++)
            if (!gap_beats.exists(d))
              fail($sformatf("last page: try %0d: delivery %0d never started", tries, d));
            else if (gap_beats[d] != 8)
              fail($sformatf("last page: try %0d: delivery %0d stopped after %0d of 8 beats", tries, d, gap_beats[d]));
          if (error_count > 0)
            return;
          if (tries == 0)
            check_pool(2, "last page: after the deliveries");
          refill(2, 2, "last page");
          tries++;
        end
      note($sformatf("last page: %0d tries, every island of bank 0", tries));
      check_pool(0, "last page: end of the sweep");
      clear_pool("last page");
    endtask

    // An in-order segment of one page with one page free, every page of
    // bank 0 in turn. It must be delivered at once, with no island
    // discarded.
    task run_last_page_floor();
      segment_t seg;
      int       drops;
      int       tries;
      watchdog_cycles = cycle + 150000;
      start_block();
      note("case: an in-order segment on the last free page, every page of bank 0 in turn");
      open_contexts(0, 100, "last page floor: open");
      fill_pool("last page floor");
      set_floor(1);

      tries = 0;
      for (int slot = 3; slot >= 0; slot--)
        for (int c = 0; c < FILL_CONTEXTS; c += NUM_BANKS) begin
          free_island(c, "last page floor");
          if (tries == 0)
            check_pool(1, "last page floor: one page free");
          drops       = model.drop_count;
          seg         = make_segment(80 + tries % 10, model.expected[80 + tries % 10], 256, 1'b0, 4'd0, 8'(tries));
          seg.measure = 1'b1;
          note($sformatf("last page floor: try %0d, island of ctx %0d freed", tries, c));
          send_expect(seg, OUT_DELIVERED, "last page floor");
          wait_idle(3000, "last page floor: delivered");
          if (model.drop_count != drops)
            fail("last page floor: bench: the model expects a drop");
          if (error_count > 0)
            return;
          refill(1, 1, "last page floor");
          tries++;
        end
      note($sformatf("last page floor: %0d tries, every island of bank 0", tries));
      check_pool(0, "last page floor: end of the sweep");
      clear_pool("last page floor");
    endtask

    // Out-of-order segment of two pages that joins nothing. The page rule
    // leaves it room, so it must open an island, and within 500 cycles
    // however the block steers its offers.
    task floor_room_segment(input int ctx, input int delay, input int free, input string label);
      segment_t seg;
      longint   start;
      seg       = make_segment(ctx, model.expected[ctx] + 32'd5000, 381, 1'b0, 4'd0, 8'(delay));
      seg.delay = delay;
      note($sformatf("%s: out-of-order segment of 2 pages, %0d cycles after the last one", label, delay));
      wait_sent();
      send(seg);
      start = cycle;
      while ((seg_queue.size() > 0 || seg_active) && cycle - start < 500)
        @(posedge clk);
      if (seg_queue.size() > 0 || seg_active) begin
        fail($sformatf("%s: the segment still waits at the ingress after %0d cycles, %0d beats taken, seg_tready %0d",
                       label, cycle - start, seg_beat, seg_tready));
        return;
      end
      note($sformatf("%s: taken in %0d cycles", label, cycle - start));
      if (seg_outcome != OUT_NEW_ISLAND)
        fail($sformatf("%s: model outcome %s, the case expects %s", label, seg_outcome.name(), "OUT_NEW_ISLAND"));
      wait_idle(3000, label);
      check_pool(free - 2, label);
    endtask

    task run_floor_room();
      segment_t seg;
      int       id;
      int       single [2] = '{7, 2};
      watchdog_cycles = cycle + 150000;
      start_block();
      note("case: out-of-order segments of two pages with room above FLOOR");
      open_contexts(0, 100, "floor room: open");
      fill_pool("floor room");

      // One free page in bank 2 and three in bank 4. Two pages of bank 2
      // are tried, since one of them may be page 0.
      set_floor(2);
      foreach (single[s]) begin
        free_island(single[s], "floor room");
        for (int c = 4; c < 19; c += NUM_BANKS)
          free_island(c + 15 * s, "floor room");
        check_pool(4, $sformatf("floor room: island of ctx %0d (bank 2) and three of bank 4 freed", single[s]));

        // try each phase of the allocator's offer cycle, freeing the island after each try
        for (int delay = 0; delay < 4; delay++) begin
          floor_room_segment(80, delay, 4, "floor room: two banks");
          if (error_count > 0)
            return;
          send_expect(make_segment(80, model.expected[80] + 32'd1000, 2048, 1'b0, 4'd0, 8'd201), OUT_DROP_PRESSURE,
                      "floor room: two banks, island freed");
          wait_discards_back();
          wait_idle(4000, "floor room: two banks, island freed");
        end
        refill(4, 2, "floor room");
      end
      check_pool(0, "floor room: refilled");

      // free four pages of bank 3 alone
      for (int c = 3; c < 23; c += NUM_BANKS)
        free_island(c, "floor room");
      check_pool(4, "floor room: four islands of bank 3 freed");

      // the in-order segment right behind the island must not wait long
      id  = model.next_delivery;
      seg = make_segment(82, model.expected[82], 64, 1'b0, 4'd0, 8'd203);
      note("floor room: one bank: out-of-order segment of 2 pages, an in-order one behind it");
      send_expect(make_segment(81, model.expected[81] + 32'd5000, 300, 1'b0, 4'd0, 8'd204), OUT_NEW_ISLAND,
                  "floor room: one bank");
      send(seg);
      wait_sent();
      wait_idle(3000, "floor room: one bank");
      if (!out_delay.exists(id))
        fail("floor room: one bank: the in-order segment behind the island was not delivered");
      else begin
        note($sformatf("floor room: one bank: the in-order segment behind the island left %0d cycles after its first beat",
                       out_delay[id]));
        if (out_delay[id] > 30)
          fail($sformatf("floor room: one bank: the in-order segment behind the island left after %0d cycles, limit 30",
                         out_delay[id]));
      end
      check_pool(2, "floor room: one bank");
      if (error_count > 0)
        return;

      // Every free page in bank 3 again, but left there by a take from the
      // other bank: one page free in bank 1 and six in bank 3, then two
      // islands of two pages.
      refill(2, 2, "floor room");
      free_island(1, "floor room");
      for (int c = 23; c < 53; c += NUM_BANKS)
        free_island(c, "floor room");
      check_pool(7, "floor room: one island of bank 1 and six of bank 3 freed");
      for (int delay = 0; delay < 4; delay++) begin
        floor_room_segment(83, delay, 7, "floor room: bank 1 and bank 3");
        if (error_count > 0)
          return;
        floor_room_segment(84, 0, 5, "floor room: then the next one");
        if (error_count > 0)
          return;
        for (int c = 83; c < 85; c++)
          send_expect(make_segment(c, model.expected[c] + 32'd1000, 2048, 1'b0, 4'd0, 8'd201), OUT_DROP_PRESSURE,
                      "floor room: islands freed");
        wait_discards_back();
        wait_idle(4000, "floor room: islands freed");
        check_pool(7, "floor room: islands freed");
      end
      clear_pool("floor room");
    endtask

    // whether a segment of the context waits at the driver or ahead of it
    function bit queued_for(int ctx);
      if (seg_active && seg_beat == 0 && seg_current.ctx == ctx)
        return 1'b1;
      foreach (seg_queue[i])
        if (seg_queue[i].ctx == ctx)
          return 1'b1;
      return 1'b0;
    endfunction

    // Host DMA at 2 to 6% under pairs of an in-order segment and an
    // out-of-order one at the reset FLOOR. Each out-of-order segment of a
    // context extends its one island, so only the page rule can drop it.
    // The model decides it from the most pages that can be in use (islands,
    // in-order data not yet out and recent discards), so a drop that it
    // does not expect is one that the page rule forbids however early the
    // drain frees its pages. A segment between that bound and the pages
    // held by islands alone waits at the driver until host DMA decides it.
    // The pool passes the state where only two banks have pages once a
    // round, so the rounds start again from an empty pool.
    task run_floor_backpressure();
      int          rounds;
      int          pairs;
      int          ctx;
      int          len;
      logic [31:0] next_in [32];
      logic [31:0] data;
      bit          slverr;
      segment_t    seg;
      watchdog_cycles = cycle + 400000;
      rounds = 16;
      pairs  = 24;
      void'($value$plusargs("rounds=%d", rounds));
      void'($value$plusargs("pairs=%d", pairs));
      start_block();
      note($sformatf("case: %0d rounds of %0d pairs of an in-order and an out-of-order segment, host DMA at 2 to 6%%",
                     rounds, pairs));
      read_expect(REG_FLOOR, FLOOR_RESET, '1, 1'b0, "floor backpressure: FLOOR");
      open_contexts(0, 64, "floor backpressure: open");
      for (int c = 0; c < 32; c++)
        next_in[c] = fill_base[c];

      for (int r = 0; r < rounds; r++) begin
        for (int p = 0; p < pairs; p++) begin
          while (seg_queue.size() > 0 && error_count == 0)
            @(posedge clk);
          if (error_count > 0)
            return;
          dma_ready_pct = urange(2, 6);

          // send the in-order segment 30 cycles after the last pair
          ctx       = urange(0, 31);
          len       = urange(1000, 4096);
          seg       = make_segment(ctx, next_in[ctx], len, 1'b0, 4'd0, 8'(p));
          seg.delay = 30;
          next_in[ctx] += len;
          send(seg);

          // extend the context's island, or open it past a hole
          do
            ctx = urange(32, 63);
          while (queued_for(ctx));
          len = urange(1, 2048);
          if (model.islands[ctx].size() > 0)
            seg = make_segment(ctx, model.islands[ctx][0].first + 32'(model.islands[ctx][0].len), len, 1'b0, 4'd0,
                               8'(p));
          else
            seg = make_segment(ctx, model.expected[ctx] + 32'(urange(1, 300)), len, 1'b0, 4'd0, 8'(p));
          send(seg);

          if (p % 8 == 7) begin
            apb_read(REG_FREE_PAGES, data, slverr);
            note($sformatf("floor backpressure: round %0d, %0d pairs sent, FREE_PAGES %0d, %0d pages in islands, %0d drops",
                           r, p + 1, data, model.island_pages(), model.drop_count));
          end
        end
        wait_sent();

        // deliver the islands and let host DMA empty the pool
        dma_ready_pct = 100;
        close_islands("floor backpressure");
        wait_idle(20000, "floor backpressure: round end");
        if (error_count > 0)
          return;
      end
      note($sformatf("floor backpressure: %0d islands opened, %0d drops", model.islands_opened, model.drop_count));
      end_checks("floor backpressure");
    endtask

  endclass

  bench_steps steps;

  // ---------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------

  initial begin
    // every bench variable starts known
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));

    // the random start begins with both resets high, every other run low
    rst_n          = test_name == "random_start";
    presetn        = test_name == "random_start";
    rst_n_next     = rst_n;
    presetn_next   = presetn;
    apb_next_psel    = 1'b0;
    apb_next_penable = 1'b0;
    apb_next_pwrite  = 1'b0;
    apb_next_paddr   = '0;
    apb_next_pwdata  = '0;
    seg_tvalid     = 1'b0;
    seg_tdata      = '0;
    seg_tlast      = 1'b0;
    seg_tuser      = '0;
    sts_ready      = 1'b0;
    dma_tready     = 1'b0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
    test_mode      = 1'b0;
    test_mode_next = 1'b0;
    core_sync      = 2'b00;
    apb_sync       = 2'b00;
    judge_core     = 1'b0;
    judge_apb      = 1'b0;
    core_flushed   = 1'b0;
    core_resets    = 0;
    drive_garbage  = 1'b0;
    trace          = $test$plusargs("trace");
    cycle          = 0;
    error_count    = 0;
    seg_active     = 1'b0;
    seg_beat       = 0;
    seg_delay      = 0;
    seg_started    = 0;
    seg_finished   = 0;
    seg_abandoned  = 0;
    seg_hold       = 1'b0;
    seg_outcome    = OUT_DUPLICATE;
    seg_queue.delete();
    dma_ready_pct  = 100;
    sts_ready_pct  = 100;
    dma_current    = null;
    dma_beat       = 0;
    beats_out      = 0;
    beat_cycle     = 0;
    sts_taken      = 0;
    last_in_cycle  = 0;
    last_out_cycle = 0;
    last_status_cycle = 0;
    sts_kind       = '{0, 0, 0, 0};
    latency_worst  = -1;
    latency_samples = 0;
    window_from    = 0;
    window_to      = 0;
    window_cycles  = 0;
    window_in      = 0;
    window_out     = 0;
    apb_busy       = 1'b0;
    apb_setups     = 0;
    gen_gap_pct    = 0;
    gen_max_len    = 1500;
    for (int c = 0; c < CONTEXTS; c++) begin
      gen_open[c]     = 1'b0;
      gen_next[c]     = '0;
      exp_seen[c]     = '0;
      exp_tag_seen[c] = '0;
    end
    watchdog_cycles = 100000;
    model = new();
    steps = new();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    if (rng == 0)
      rng = 64'd1;
    clk_period_ns = 0.6896;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    core_reset_min = $rtoi(40.0 / clk_period_ns) + 1;
    if (core_reset_min < 64)
      core_reset_min = 64;
    apb_reset_min = $rtoi(8.0 * clk_period_ns / 10.0) + 1;
    if (apb_reset_min < 4)
      apb_reset_min = 4;
    $display("rbm_tb: test %s, seed %0d, clk %0.4f ns, core reset %0d cycles, APB reset %0d cycles",
             test_name, seed, clk_period_ns, core_reset_min, apb_reset_min);

    case (test_name)
      "workload":       steps.run_workload();
      "cutthrough":     steps.run_cutthrough();
      "islands":        steps.run_islands();
      "backtoback":     steps.run_backtoback();
      // The sign-off's bench takes twelve runs, so the last-page cases follow the pressure cases in
      // one run, each from a reset. Each also runs alone by its own name.
      "pressure": begin
        steps.run_pressure();
        steps.run_last_page();
        steps.run_last_page_floor();
        steps.run_floor_room();
        steps.run_floor_backpressure();
      end
      "stall":          steps.run_stall();
      "contexts":       steps.run_contexts();
      "apb":            steps.run_apb();
      "core_reset":     steps.run_core_reset();
      "apb_reset":      steps.run_apb_reset();
      "reset_crossing": steps.run_reset_crossing();
      "random_start":   steps.run_random_start();
      "last_page":      steps.run_last_page();
      "last_page_floor": steps.run_last_page_floor();
      "floor_room":     steps.run_floor_room();
      "floor_backpressure": steps.run_floor_backpressure();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    steps.wait_cycles(20);
    finish_run();
  end

endmodule
