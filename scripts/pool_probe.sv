  // Pool probe
  // Appended to a copy of rbm_tb for side runs, never to the bench itself,
  // which may not reach inside the design. Prints the free pages of each
  // bank whenever at most eight are free and they change, every decide of
  // an out-of-order segment near the floor with the offers and the banks'
  // free counts, and a decide or a page take held for 50 cycles. It shows
  // which layout a last-page case reached, which the bench can only infer
  // from the allocator's order.
  string  probe_free_last;
  int     probe_held;
  int     probe_take_held;

  always @(posedge clk) begin
    automatic int    total = 0;
    automatic string text  = "";

    // free pages by bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      automatic string bank = "";
      for (int i = 0; i < 64; i++)
        if (dut.u_allocator.free_map[b][i] === 1'b1) begin
          total++;
          bank = {bank, $sformatf(" %0d", i)};
        end
      if (bank != "")
        text = {text, $sformatf(" b%0d:%s", b, bank)};
    end
    if (total <= 8 && text != probe_free_last)
      $display("[%0d] probe: %0d free pages:%s (avail %0d)", cycle, total, text, dut.u_allocator.avail);
    probe_free_last = total <= 8 ? text : "";

    // out-of-order decides near the floor
    if (dut.u_front.u_tracker.commit === 1'b1 && dut.u_front.u_tracker.out_of_order === 1'b1
        && (dut.u_front.u_tracker.pressure === 1'b1 || dut.u_allocator.avail < 120))
      $display("[%0d] probe: out-of-order decide, pressure %0d, avail %0d, floor %0d, pages %0d, offers %0d%0d, banks %0d %0d %0d %0d %0d",
               cycle, dut.u_front.u_tracker.pressure, dut.u_allocator.avail, dut.u_front.u_tracker.cfg_floor,
               dut.u_front.u_tracker.pages, dut.offer0_valid, dut.offer1_valid, dut.u_allocator.bank_free[0],
               dut.u_allocator.bank_free[1], dut.u_allocator.bank_free[2], dut.u_allocator.bank_free[3],
               dut.u_allocator.bank_free[4]);

    // decide held
    if (dut.u_front.u_tracker.s3_header === 1'b1 && dut.u_front.u_tracker.decide_hold === 1'b1)
      probe_held++;
    else
      probe_held = 0;
    if (probe_held == 50)
      $display("[%0d] probe: decide held 50 cycles, in order %0d, avail %0d, offers %0d%0d, pages %0d %0d", cycle,
               dut.u_front.u_tracker.in_order, dut.u_allocator.avail, dut.offer0_valid, dut.offer1_valid,
               dut.offer0_page, dut.offer1_page);

    // page take of a streaming in-order segment held
    if (dut.u_front.u_intake.take_hold === 1'b1)
      probe_take_held++;
    else
      probe_take_held = 0;
    if (probe_take_held == 50)
      $display("[%0d] probe: intake held 50 cycles for offer 0, offers %0d%0d, avail %0d", cycle, dut.offer0_valid,
               dut.offer1_valid, dut.u_allocator.avail);
  end
