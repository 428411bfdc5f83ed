// ============================================================================
// qlc_full_iter_tests.svh : CTRL.FULL_ITER cases of the top-level testbench
// ============================================================================

    // ========================================================================
    // FULL_ITER tasks
    // ========================================================================

    task automatic set_full_iter(input bit value, input int limit, input bit irq_enable_value);
      apb_full_iter = value;
      set_ctrl(limit, irq_enable_value);
    endtask

    // Status of a packet against the model's decode of its stripe with the
    // committed table
    task automatic expect_mode(input int index, input stripe_data stripe, input int limit, input bit full);
      word_t          hard [PAGES];
      bit [PAGES-1:0] converged;
      int             iterations [PAGES];
      model.decode(stripe.reads, versions[committed_version].metric, limit, hard, converged, iterations, full);
      for (int p = 0; p < PAGES; p++)
        expect_page(index, p, converged[p], iterations[p]);
    endtask

    task automatic expect_limit(input string name, input int index, input int limit);
      if (index >= summaries.size())
        return;
      for (int p = 0; p < PAGES; p++)
        if (summaries[index].iterations[p] != limit)
          fail($sformatf("%s: stripe %0d page %0d ran %0d iterations with FULL_ITER set, limit %0d", name,
                         summaries[index].stripe, p, summaries[index].iterations[p], limit));
    endtask

    // Every page converges before the limit with FULL_ITER clear, so that
    // the bit changes every page's status
    task automatic early_stripe(input real sigma, input int limit, output stripe_data stripe);
      word_t          hard [PAGES];
      bit [PAGES-1:0] converged;
      int             iterations [PAGES];
      int             longest;
      for (int tries = 0; tries < 16; tries++) begin
        stripe = make_stripe(sigma, 0.0);
        model.decode(stripe.reads, versions[committed_version].metric, limit, hard, converged, iterations);
        longest = 0;
        foreach (iterations[p])
          if (iterations[p] > longest)
            longest = iterations[p];
        if (&converged && longest < limit)
          return;
      end
      fail("model: no stripe in 16 converges on every page before the limit");
    endtask

    // No page converges, in the iterations or in the check pass
    task automatic failing_stripe(input int limit, output stripe_data stripe);
      word_t          hard [PAGES];
      bit [PAGES-1:0] converged;
      int             iterations [PAGES];
      for (int tries = 0; tries < 16; tries++) begin
        stripe = make_stripe(0.8, 0.0);
        model.decode(stripe.reads, versions[committed_version].metric, limit, hard, converged, iterations);
        if (converged == 0)
          return;
      end
      fail("model: every stripe in 16 has a page that converges");
    endtask

    // Cycles from the last beat of a stripe that finds the decoder idle to
    // the last beat of its packet
    task automatic decode_latency(input stripe_data stripe, output longint cycles);
      stripe_record record;
      int           done;
      if (filling != null || closed.size() != 0)
        fail("a stripe is still in the block, so the decode time cannot be measured");
      stall_left = 0;
      done       = packets_done;
      send_stripe(stripe, 0);
      wait_closed(stripes_closed + 1);
      record = closed[closed.size() - 1];
      wait_packets(done + 1);
      cycles = packet_end_cycle[done] - record.close_cycle;
    endtask

    // ========================================================================
    // FULL_ITER cases
    // ========================================================================

    // A stripe that converges early runs to the limit with the bit set, as
    // long as one that never converges
    task automatic test_full_early();
      stripe_data early;
      stripe_data failing;
      longint     early_cycles;
      longint     failing_cycles;
      int         first;

      startup(2, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      first = summaries.size();
      early_stripe(0.12, 2, early);
      failing_stripe(2, failing);

      set_full_iter(1'b1, 2, 1'b0);
      decode_latency(early, early_cycles);
      decode_latency(failing, failing_cycles);
      drain(1_000_000);

      expect_mode(first, early, 2, 1'b1);
      expect_limit("full_early", first, 2);
      if (summaries.size() > first && summaries[first].converged != 4'b1111)
        fail($sformatf("full_early: pages converged %b after the check pass, expected 1111",
                       summaries[first].converged));
      expect_mode(first + 1, failing, 2, 1'b1);
      $display("%s: decode at limit 2 with FULL_ITER set: %0d cycles converging early, %0d never converging",
               test_name, early_cycles, failing_cycles);
      if (early_cycles != failing_cycles)
        fail($sformatf("full_early: a stripe that converges early took %0d cycles, one that never does %0d",
                       early_cycles, failing_cycles));
    endtask

    // A stripe that never converges gives the same packet, in the same time,
    // with the bit clear and set
    task automatic test_full_noisy();
      stripe_data failing;
      longint     cycles [2];
      int         first;

      startup(2, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      first = summaries.size();
      failing_stripe(2, failing);

      decode_latency(failing, cycles[0]);
      set_full_iter(1'b1, 2, 1'b0);
      decode_latency(failing, cycles[1]);
      drain(1_000_000);

      expect_mode(first, failing, 2, 1'b0);
      expect_mode(first + 1, failing, 2, 1'b1);
      if (summaries.size() == first + 2 && (summaries[first].converged != summaries[first + 1].converged ||
                                            summaries[first].iterations != summaries[first + 1].iterations))
        fail("full_noisy: the status differs between FULL_ITER clear and set");
      if (cycles[0] != cycles[1])
        fail($sformatf("full_noisy: the decode took %0d cycles with FULL_ITER clear and %0d set", cycles[0],
                       cycles[1]));
    endtask

    // The bit written during a decode changes only the stripes whose decode
    // starts after it, when set and when cleared again
    task automatic test_full_switch();
      stripe_data early;
      int         first;
      int         done;

      startup(2, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      first = summaries.size();
      early_stripe(0.12, 2, early);

      // set before the first stop test of a running stripe
      done = packets_done;
      send_stripe(early, 0);
      wait_closed(stripes_closed + 1);
      wait_cycles(200);
      set_full_iter(1'b1, 2, 1'b0);
      if (packets_done != done)
        fail("full_switch: the bit was not confirmed during the first decode");
      send_stripe(early, 0);

      // cleared during the second decode
      wait_packets(done + 1);
      wait_cycles(200);
      set_full_iter(1'b0, 2, 1'b0);
      if (packets_done != done + 1)
        fail("full_switch: the bit was not cleared during the second decode");
      send_stripe(early, 0);
      drain(1_000_000);

      expect_mode(first, early, 2, 1'b0);
      expect_mode(first + 1, early, 2, 1'b1);
      expect_limit("full_switch", first + 1, 2);
      expect_mode(first + 2, early, 2, 1'b0);
    endtask

    // CTRL bit 9 reads back as written, beside the other fields, and ID
    // carries version 2
    task automatic test_full_regs();
      bit [31:0] data;
      bit        error;

      startup(16, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);

      apb_read(ADDR_ID, data, error);
      if (error || data[31:8] != 24'h514C44 || data[7:0] != 8'd4)
        fail($sformatf("full_regs: ID reads 0x%08h, expected 0x514C44 with version byte 4", data));

      set_full_iter(1'b1, 5, 1'b0);
      set_full_iter(1'b1, 16, 1'b1);
      set_full_iter(1'b0, 7, 1'b1);
      set_full_iter(1'b1, 1, 1'b0);

      // every other bit set, with IRQ_EN clear so that the interrupt model
      // stays valid
      write_expect(ADDR_CTRL, 32'hFFFF_FEFF, 1'b0);
      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0210, 1'b0);
      write_expect(ADDR_CTRL, 32'hFFFF_FCFF, 1'b0);
      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0010, 1'b0);
      read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0);
      set_full_iter(1'b1, 16, 1'b0);

      // an APB reset clears it
      apb_reset(2);
      after_apb_reset();
      check_apb_reset_values();
      wait_config();
    endtask

    // Core reset alone and APB reset alone, each during traffic with the bit
    // set, with an APB access and a bin beat in the first cycle after each
    task automatic test_full_resets();
      stripe_data early;
      bit [31:0]  status;
      int         first;
      int         missed;

      startup(2, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      early_stripe(0.12, 2, early);

      // Core reset with one stripe in decode and one waiting. The first
      // stripe after it, offered from inside it, is decoded with the bit
      // that the APB side sends again.
      set_full_iter(1'b1, 2, 1'b1);
      send_stripe(early, 0);
      send_stripe(early, 0);
      wait_closed(stripes_closed + 2);
      wait_cycles(1000);
      first = summaries.size();
      @(posedge clk_core);
      #(period_ns * 0.37);
      rst_core_n    = 1'b0;
      flush_request = 1'b1;
      while (!core_forbid)
        @(posedge clk_core);
      send_stripe(early, 0);
      repeat (6) @(posedge clk_core);
      #(period_ns * 0.61);
      rst_core_n = 1'b1;
      fork
        read_status(status);
        begin
          @(posedge clk_core);
          if (bin_tvalid !== 1'b1)
            fail("full_resets: no bin beat offered in the first cycle after the core reset");
        end
      join
      wait_config();
      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0302, 1'b0);
      drain(1_000_000);
      if (summaries.size() != first + 1)
        fail($sformatf("full_resets: %0d packets after the core reset, expected 1", summaries.size() - first));
      expect_mode(first, early, 2, 1'b1);
      expect_limit("full_resets", first, 2);

      // APB reset in the first decode and the input of the second stripe.
      // The running decode keeps the bit, and the next takes the reset's
      // configuration.
      set_full_iter(1'b1, 2, 1'b0);
      first = summaries.size();
      send_stripe(early, 0);
      send_stripe(early, 0);
      wait_closed(stripes_closed + 1);
      while (open_beats() < 100)
        @(posedge clk_core);
      apb_reset(2);
      after_apb_reset();
      fork
        read_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_RESET, 1'b0);
        begin
          missed = 0;
          for (int k = 0; k < 100; k++) begin
            @(posedge clk_core);
            if (bin_tvalid !== 1'b1 || bin_tready !== 1'b1)
              missed++;
            if (k == 0 && missed != 0)
              fail("full_resets: no bin beat taken in the first cycle after the APB reset");
          end
          if (missed != 0)
            fail($sformatf("full_resets: %0d of the 100 cycles after the APB reset took no bin beat", missed));
        end
      join
      check_apb_reset_values();
      wait_config();
      drain(1_000_000);
      expect_mode(first, early, 2, 1'b1);
      expect_limit("full_resets", first, 2);
      expect_mode(first + 1, early, MAX_ITERATIONS, 1'b0);
    endtask

    // A stripe that converges early, decoded at the full limit with the bit
    // clear and then set, from an idle decoder. More stripes can follow back
    // to back (+load_stripes=N).
    task automatic test_full_load();
      stripe_data   early;
      stripe_record record;
      longint       clear_cycles;
      longint       set_cycles;
      longint       period;
      int           count;
      int           first;
      int           done;

      count = 1;
      void'($value$plusargs("load_stripes=%d", count));
      startup(MAX_ITERATIONS, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      early_stripe(0.17, MAX_ITERATIONS, early);
      decode_latency(early, clear_cycles);

      set_full_iter(1'b1, MAX_ITERATIONS, 1'b0);
      first = summaries.size();
      done  = packets_done;
      for (int i = 0; i < count; i++)
        send_stripe(early, 0);
      wait_closed(stripes_closed + 1);
      record = closed[0];
      drain(4_000_000);
      if (packets_done != done + count) begin
        fail($sformatf("full_load: %0d packets, expected %0d", packets_done - done, count));
        return;
      end

      for (int i = 0; i < count; i++)
        expect_limit("full_load", first + i, MAX_ITERATIONS);
      set_cycles = packet_end_cycle[done] - record.close_cycle;
      for (int i = 1; i < count; i++) begin
        period = packet_end_cycle[done + i] - packet_end_cycle[done + i - 1];
        $display("%s: packet %0d ended %0d cycles after the one before", test_name, i, period);
        if (period > set_cycles || period < set_cycles - 16)
          fail($sformatf("full_load: back to back a decode took %0d cycles, from idle %0d", period, set_cycles));
      end
      $display("%s: decode at limit %0d: %0d cycles with FULL_ITER set, %0d clear", test_name, MAX_ITERATIONS,
               set_cycles, clear_cycles);
      $display("FIGURE full_iter_cycles %0d", set_cycles);
    endtask
