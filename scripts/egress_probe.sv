  // Egress probe
  // Appended to a copy of rbm_tb by scripts/egress_study.py, never to the
  // bench itself. Counts the drain's issue slots in the workload's
  // measurement window by cause, and the age of the page that each blocked
  // in-order read met, and how that page was taken: while the segment
  // streamed, as its first page at decide, or as an island's tail page at
  // decide. For a page taken from offer 0 less than five cycles before it
  // blocked a read, it also tells whether the drain's steering hint marked
  // that page's bank when the allocator ranked the offer (the steering fell
  // back) or did not (the hint missed the read).
  longint probe_slots [14];
  longint probe_cycle;
  longint probe_take_at [1 << rbm_pkg::PAGE_BITS];
  int     probe_take_kind [1 << rbm_pkg::PAGE_BITS];
  longint probe_by_kind [3];
  longint probe_young;
  longint probe_old;
  logic [15:0] probe_hint;
  int     probe_take_hinted [1 << rbm_pkg::PAGE_BITS];
  longint probe_young_hinted;
  longint probe_young_missed;

  always @(posedge clk) begin
    probe_cycle++;
    if (dut.take0) begin
      probe_take_at[dut.offer0_page]   = probe_cycle;
      probe_take_kind[dut.offer0_page] = dut.u_front.u_tracker.stream_take ? 0 : 1;
      probe_take_hinted[dut.offer0_page] = probe_hint[dut.offer0_page >> rbm_pkg::INDEX_BITS];
    end
    if (dut.take1) begin
      probe_take_at[dut.offer1_page]   = probe_cycle;
      probe_take_kind[dut.offer1_page] = 2;
    end

    // the hint as the allocator ranked the offers taken in the next cycle
    probe_hint = 16'(dut.drain_busy);

    if (window_from > 0 && seg_started >= window_from && seg_started < window_to) begin
      automatic int cause;

      // classify the slot
      if (!dut.u_drain.advance)
        cause = 1;
      else if (dut.u_drain.io_cap || dut.u_drain.io_macro || dut.u_drain.is_macro)
        cause = 0;
      else if (dut.u_drain.rp_any)
        cause = 2;
      else if (dut.u_drain.flush_pending)
        cause = 3;
      else if (!dut.u_drain.cur_valid)
        cause = 4;
      else if (dut.u_drain.io_ready)
        cause = 5;
      else if (dut.u_drain.in_order && !dut.u_drain.d_empty)
        cause = 6;
      else if (dut.u_drain.in_order && !dut.u_drain.seen)
        cause = 7;
      else if (dut.u_drain.in_order && !dut.u_drain.page_ok[0])
        cause = 8;
      else if (dut.u_drain.in_order)
        cause = 9;
      else if (dut.u_drain.is_ready)
        cause = 10;
      else if (dut.u_drain.island && !dut.u_drain.pf_nonempty)
        cause = 11;
      else
        cause = 12;
      probe_slots[cause]++;

      // age of the written page that blocks an in-order read
      if (cause == 5) begin
        probe_by_kind[probe_take_kind[dut.spine_page]]++;
        if (probe_cycle - probe_take_at[dut.spine_page] < 5) begin
          probe_young++;
          if (probe_take_kind[dut.spine_page] != 2) begin
            if (probe_take_hinted[dut.spine_page])
              probe_young_hinted++;
            else
              probe_young_missed++;
          end
        end else
          probe_old++;
      end
    end
  end

  final
    $display("PROBE beat=%0d output_held=%0d replay=%0d flush=%0d no_job=%0d in_order_blocked=%0d in_order_pipeline=%0d in_order_unseen=%0d in_order_page=%0d in_order_other=%0d island_blocked=%0d island_no_page=%0d island_other=%0d blocked_by_page_taken_under_5=%0d blocked_by_page_taken_earlier=%0d blocked_by_streamed_page=%0d blocked_by_first_page=%0d blocked_by_island_tail_page=%0d young_page_bank_hinted=%0d young_page_bank_not_hinted=%0d",
             probe_slots[0], probe_slots[1], probe_slots[2], probe_slots[3], probe_slots[4], probe_slots[5],
             probe_slots[6], probe_slots[7], probe_slots[8], probe_slots[9], probe_slots[10], probe_slots[11],
             probe_slots[12], probe_young, probe_old, probe_by_kind[0], probe_by_kind[1], probe_by_kind[2],
             probe_young_hinted, probe_young_missed);
