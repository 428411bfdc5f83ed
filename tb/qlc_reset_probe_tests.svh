// ============================================================================
// qlc_reset_probe_tests.svh : interrupt clear probed against resets and packets
// ============================================================================

    // ========================================================================
    // Probe timing
    // ========================================================================

    function automatic real core_period_ns();
      return $floor(period_ns * 1000.0 + 0.5) / 1000.0;
    endfunction

    // Value of core_cycle once every clk_core rising edge up to time_ns is taken
    function automatic longint core_cycle_at(input real time_ns);
      longint period_ps;
      longint low_ps;
      longint time_ps;
      period_ps = longint'($floor(period_ns * 1000.0 + 0.5));
      low_ps    = period_ps - longint'($floor(period_ns * 500.0 + 0.5));
      time_ps   = longint'($floor(time_ns * 1000.0 + 0.5));
      return time_ps < low_ps ? 0 : (time_ps - low_ps) / period_ps + 1;
    endfunction

    // Phase of time_ns after the last clk_core rising edge. The time comes in
    // as an argument and is scaled from a variable, because one simulator
    // drops the fraction of a nanosecond when $realtime itself is multiplied.
    function automatic int phase_at(input real time_ns);
      longint period_ps;
      longint low_ps;
      longint time_ps;
      period_ps = longint'($floor(period_ns * 1000.0 + 0.5));
      low_ps    = period_ps - longint'($floor(period_ns * 500.0 + 0.5));
      time_ps   = longint'($floor(time_ns * 1000.0 + 0.5));
      return int'(((time_ps - low_ps) % period_ps + period_ps) % period_ps);
    endfunction

    // Delay from now_ns, at least from_ns, to a time phase_ps after a
    // clk_core rising edge
    function automatic real phase_delay(input real now_ns, input real from_ns, input int phase_ps);
      int period_ps;
      int from_ps;
      int reached;
      period_ps = int'($floor(period_ns * 1000.0 + 0.5));
      from_ps   = int'($floor(from_ns * 1000.0 + 0.5));
      reached   = (phase_at(now_ns) + from_ps) % period_ps;
      return real'(from_ps + (phase_ps - reached + period_ps) % period_ps) / 1000.0;
    endfunction

    // Eight phases of the core period. Each lies half a step off the rising
    // edge, because a reset edge in the same time step as a clock edge would
    // leave the synchroniser's sample to the event order.
    function automatic int sweep_phase(input int index);
      int period_ps;
      period_ps = int'($floor(period_ns * 1000.0 + 0.5));
      return (period_ps * (2 * (index % 8) + 1)) / 16;
    endfunction

    // rst_apb_n takes level after apb_delay, and rst_core_n with it,
    // core_offset core periods later or earlier
    task automatic move_resets(input real apb_delay, input bit with_core, input int core_offset, input bit level,
                               output real apb_time, output int apb_phase);
      real core_delay;
      core_delay = apb_delay + real'(core_offset) * core_period_ns();
      if (with_core && core_offset < 0) begin
        #(core_delay);
        rst_core_n = level;
        #(apb_delay - core_delay);
        rst_apb_n = level;
      end else begin
        #(apb_delay);
        rst_apb_n = level;
      end
      apb_time  = $realtime;
      apb_phase = phase_at(apb_time);
      if (with_core && core_offset >= 0) begin
        if (core_offset > 0)
          #(core_delay - apb_delay);
        rst_core_n = level;
      end
    endtask

    // ========================================================================
    // Held packet
    // ========================================================================

    // The sink takes the packet of a ten-beat stripe one beat at a time and
    // holds its last beat, so that the pending bit is set in a chosen cycle.
    task automatic hold_short_packet(input string name);
      int cycles;
      int done;
      done = packets_done;
      @(negedge clk_core);
      stall_left = 1_000_000;
      push_beats(make_stripe(0.18, 0.0).reads, 10, 1'b1, 0);

      cycles = 0;
      while (packet_data.size() < PACKET_BEATS - 1 && packets_done == done && cycles < 20_000) begin
        @(negedge clk_core);
        cycles++;
        if (res_tvalid === 1'b1 && res_tlast !== 1'b1) begin
          stall_left = 0;
          @(negedge clk_core);
          stall_left = 1_000_000;
        end
      end
      while (res_tvalid !== 1'b1 && cycles < 20_000) begin
        @(negedge clk_core);
        cycles++;
      end

      if (packets_done != done || packet_data.size() != PACKET_BEATS - 1 || res_tvalid !== 1'b1 ||
          res_tlast !== 1'b1)
        fail($sformatf("%s: the last beat of the held packet is not offered (%0d beats taken, res_tvalid %b res_tlast %b)",
                       name, packet_data.size(), res_tvalid, res_tlast));
    endtask

    // ========================================================================
    // Clear against the resets
    // ========================================================================

    // Edge 0 is the clk_apb edge at which the clear's setup phase starts, so
    // without a wait state the clear completes at edge 2. rst_apb_n falls
    // after edge fall_edge, at least fall_ns later and fall_phase after a
    // clk_core rising edge, and rises about hold_cycles periods later at the
    // same phase. With with_core set, rst_core_n moves with it, core_offset
    // core periods apart. With ctrl_first set, a CTRL write completes at edge
    // 0. With take_held set, the held last beat is taken release_offset core
    // cycles after the clear completes. clear_cycle is the core cycle of the
    // clear's completion, and irq_low the first cycle from then on in which
    // irq is low.
    task automatic probe_clear(input string name, input bit ctrl_first, input int fall_edge, input real fall_ns,
                               input int fall_phase, input int hold_cycles, input bit with_core,
                               input int core_offset, input bit take_held, input int release_offset,
                               output longint clear_cycle, output longint irq_low, output bit irq_at_clear);
      bit     done;
      bit     clear_error;
      bit     pready_shown;
      bit     transfer_over;
      bit     released;
      bit     irq_sampled;
      int     done_edge;
      int     rise_edge;
      int     waits;
      int     apb_phase;
      int     fall_phase_seen;
      int     rise_phase_seen;
      int     errors_before;
      longint release_cycle;
      string  side;
      real    now;
      real    now_reset;
      real    edge_time;
      real    fall_time;
      real    rise_time;

      rise_edge       = fall_edge + hold_cycles + (fall_ns > 5.0 ? 1 : 0);
      done            = 1'b0;
      clear_error     = 1'b0;
      pready_shown    = 1'b0;
      transfer_over   = 1'b0;
      released        = 1'b0;
      irq_sampled     = 1'b0;
      done_edge       = 0;
      waits           = 0;
      apb_phase       = 0;
      fall_phase_seen = 0;
      rise_phase_seen = 0;
      release_cycle   = -1;
      fall_time       = 0.0;
      rise_time       = 0.0;
      clear_cycle     = -1;
      irq_low         = -1;
      irq_at_clear    = 1'b0;

      // bench model: clear in flight, pending bit and irq not judged
      irq_clear_open    = 1'b1;
      irq_clear_overlap = 1'b0;
      irq_pending       = 2;
      irq_enable        = 2;
      if (ctrl_first) begin
        apb_full_iter  = 1'b0;
        apb_irq_enable = 1'b1;
        open_limit_epoch(5);
      end

      fork
        // transfers
        begin
          for (int edge_index = -3; edge_index <= 200 && !(done && edge_index > rise_edge + 5); edge_index++) begin
            @(posedge clk_apb);
            now = $realtime;
            if (edge_index == -3 && take_held)
              release_cycle = core_cycle_at(now + 50.0) + longint'(release_offset);
            if (edge_index == 0)
              apb_phase = phase_at(now);

            // apb_pready low from the third edge after the fall to the fifth
            // after the rise
            if (edge_index - fall_edge >= 3 && edge_index <= rise_edge + 5 && apb_pready !== 1'b0 &&
                !pready_shown) begin
              pready_shown = 1'b1;
              fail($sformatf("%s: apb_pready is %b at clk_apb edge %0d after the fall of rst_apb_n, expected low from edge 3 after the fall to edge 5 after the rise",
                             name, apb_pready, edge_index - fall_edge));
            end

            // CTRL write, ITER_LIMIT 5 and IRQ_EN 1
            if (ctrl_first && edge_index == -2)
              apb_setup(ADDR_CTRL, 32'h0000_0105);
            if (ctrl_first && edge_index == -1)
              apb_penable <= 1'b1;
            if (ctrl_first && edge_index == 0 && (apb_pready !== 1'b1 || apb_pslverr !== 1'b0))
              fail($sformatf("%s: CTRL write not complete at edge n, pready %b pslverr %b", name, apb_pready,
                             apb_pslverr));

            // DONE clear
            if (edge_index == 0)
              apb_setup(ADDR_IRQ_STATUS, 32'h0000_0001);
            if (edge_index == 1)
              apb_penable <= 1'b1;
            if (edge_index >= 2 && !done) begin
              if (apb_pready === 1'b1) begin
                done        = 1'b1;
                done_edge   = edge_index;
                clear_error = apb_pslverr !== 1'b0;
                clear_cycle = core_cycle_at(now);
                apb_psel    <= 1'b0;
                apb_penable <= 1'b0;
                apb_pwdata  <= 32'(next_random(seed));
              end else begin
                if (edge_index - fall_edge <= 2)
                  fail($sformatf("%s: the DONE clear has a wait state at clk_apb edge %0d after the fall of rst_apb_n, expected apb_pready high up to edge 2",
                                 name, edge_index - fall_edge));
                waits++;
              end
            end
          end

          // completion
          if (!done) begin
            fail($sformatf("%s: the DONE clear never completes", name));
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
          end else if (clear_error) begin
            fail($sformatf("%s: the DONE clear is answered with pslverr", name));
          end else if (waits > 0 && (done_edge - rise_edge < 6 || done_edge - rise_edge > 8)) begin
            fail($sformatf("%s: the DONE clear waited %0d edges and completed at clk_apb edge %0d after the rise of rst_apb_n, expected edge 6 to 8",
                           name, waits, done_edge - rise_edge));
          end
          if (done_edge > fall_edge)
            side = $sformatf("edge %0d after", done_edge - fall_edge);
          else
            side = $sformatf("edge %0d before", fall_edge - done_edge + 1);
          if (waits > 0)
            side = $sformatf("%s the fall, after %0d wait states", side, waits);
          else
            side = $sformatf("%s the fall, without a wait", side);
          if (done)
            $display("%s: clear completed at %s, rst_apb_n fell %0d ps after clk_core, clk_apb edge n %0d ps after clk_core, reset low %0.1f ns",
                     name, side, fall_phase_seen, apb_phase, rise_time - fall_time);

          // after the reset
          after_apb_reset();
          repeat (60) @(posedge clk_apb);
          errors_before = errors;
          wait_config();
          if (errors != errors_before)
            fail($sformatf("%s: CFG_BUSY or CORE_READY does not return after the reset", name));
          transfer_over = 1'b1;
        end

        // resets
        begin
          repeat (fall_edge + 4) @(posedge clk_apb);
          edge_time = $realtime;
          move_resets(phase_delay(edge_time, fall_ns, fall_phase), with_core, core_offset, 1'b0, fall_time,
                      fall_phase_seen);
          if (fall_phase_seen != fall_phase)
            fail($sformatf("%s: bench error, rst_apb_n fell at phase %0d ps, not %0d ps", name, fall_phase_seen,
                           fall_phase));
          now_reset = $realtime;
          #(edge_time + 10.0 * real'(rise_edge - fall_edge) - now_reset);
          now_reset = $realtime;
          move_resets(phase_delay(now_reset, 4.1, fall_phase), with_core, core_offset, 1'b1, rise_time,
                      rise_phase_seen);
          if (rise_phase_seen != fall_phase)
            fail($sformatf("%s: bench error, rst_apb_n rose at phase %0d ps, not %0d ps", name, rise_phase_seen,
                           fall_phase));
        end

        // held beat and irq
        begin
          while (!(transfer_over && (released || !take_held))) begin
            @(negedge clk_core);
            if (take_held && !released && release_cycle >= 0 && core_cycle >= release_cycle - 2) begin
              if (core_cycle > release_cycle - 2)
                fail($sformatf("%s: bench error, the held beat is released late", name));
              stall_left = 0;
              released   = 1'b1;
            end
            if (clear_cycle >= 0 && core_cycle >= clear_cycle) begin
              if (!irq_sampled) begin
                irq_sampled  = 1'b1;
                irq_at_clear = irq === 1'b1;
              end
              if (irq_low < 0 && irq === 1'b0)
                irq_low = core_cycle;
            end
          end
        end
      join
    endtask

    // ========================================================================
    // Sub-case (a): phase sweep
    // ========================================================================

    // The clear completes at the first, second or third clk_apb edge after
    // the fall of rst_apb_n, or one period before it, at eight phases of the
    // fall. At the third edge apb_pready is already low, so the clear waits
    // for the end of the reset. Every clear completes, so IRQ_STATUS must
    // read 0.
    task automatic probe_sweep();
      int        fall_edges [4] = '{1, 0, -1, 2};
      real       fall_from [4]  = '{3.0, 3.0, 3.0, 8.0};
      string     where [4]      = '{"at the first edge after", "at the second edge after", "at the third edge after",
                                    "one period before"};
      string     name;
      bit [31:0] data;
      bit        error;
      longint    clear_cycle;
      longint    irq_low;
      bit        irq_at_clear;

      for (int position = 0; position < 4; position++)
        for (int step = 0; step < 8; step++) begin
          name = $sformatf("apb_reset_clear_probe (a) clear %s the fall, phase %0d ps", where[position],
                           sweep_phase(step));
          set_pending_short(name);
          probe_clear(name, 1'b0, fall_edges[position], fall_from[position], sweep_phase(step), 4, 1'b0, 0, 1'b0, 0,
                      clear_cycle, irq_low, irq_at_clear);
          apb_read(ADDR_IRQ_STATUS, data, error);
          if (error || data != 32'h0)
            fail($sformatf("%s: IRQ_STATUS 0x%08h pslverr %0d after the APB reset, expected 0 after the DONE clear",
                           name, data, error));
          check_apb_reset_values();
        end
    endtask

    // ========================================================================
    // Sub-case (b): packet end against the clear
    // ========================================================================

    // The pending bit is set, IRQ_EN is 1, and the last beat of a second
    // packet is taken at an offset from the clear's completion. A packet end
    // up to the clear's own cycle came before the clear and must be cleared.
    // Once irq has fallen the clear has reached the core, and a packet end
    // from then on must leave DONE at 1. In between, the documents give no
    // bound on the handshake, so the result is shown and not judged.
    task automatic probe_packet_ends(output int judged, output int open_window);
      int        offsets [15]   = '{-30, -12, -1, 0, 2, 6, 10, 13, 14, 15, 16, 24, 80, 130, 300};
      int        fall_edges [4] = '{2, 0, 1, 1};
      real       fall_from [4]  = '{8.0, 3.0, 3.0, 3.0};
      string     where [4]      = '{"one period before the fall", "at the second edge after the fall",
                                    "at the first edge after the fall", "at the first edge after the fall behind CTRL"};
      string     name;
      string     verdict;
      bit [31:0] data;
      bit        error;
      longint    clear_cycle;
      longint    irq_low;
      longint    packet_end;
      bit        irq_at_clear;
      int        ends;
      int        expected;

      judged      = 0;
      open_window = 0;
      for (int variant = 0; variant < 4; variant++)
        for (int step = 0; step < 15; step++) begin
          name = $sformatf("apb_reset_clear_probe (b) clear %s, packet end at %0d", where[variant], offsets[step]);
          set_ctrl(MAX_ITERATIONS, 1'b1);
          set_pending_short(name);
          hold_short_packet(name);
          ends = packet_end_cycle.size();
          probe_clear(name, variant == 3, fall_edges[variant], fall_from[variant], sweep_phase(step), 4, 1'b0, 0,
                      1'b1, offsets[step], clear_cycle, irq_low, irq_at_clear);
          apb_read(ADDR_IRQ_STATUS, data, error);

          // when the packet ended
          packet_end = -1;
          if (packet_end_cycle.size() != ends + 1)
            fail($sformatf("%s: the held packet did not end once (%0d packet ends)", name,
                           packet_end_cycle.size() - ends));
          else
            packet_end = packet_end_cycle[ends];
          if (!irq_at_clear)
            fail($sformatf("%s: irq low when the DONE clear completed, with the pending bit and IRQ_EN set", name));

          // expected DONE
          expected = 2;
          if (packet_end >= 0 && clear_cycle >= 0 && packet_end <= clear_cycle)
            expected = 0;
          else if (packet_end >= 0 && irq_low >= 0 && irq_low <= packet_end)
            expected = 1;
          if (expected == 2) begin
            verdict = "not judged";
            open_window++;
          end else begin
            verdict = $sformatf("expected %0d", expected);
            judged++;
          end
          $display("%s: packet end %0d and irq low %0d core cycles after the clear completed, IRQ_STATUS %0d, %s",
                   name, packet_end - clear_cycle, irq_low < 0 ? -1 : irq_low - clear_cycle, data, verdict);
          if (error || (expected != 2 && data != 32'(expected)))
            fail($sformatf("%s: IRQ_STATUS 0x%08h pslverr %0d after the APB reset, %s (packet end %0d, irq low %0d, clear %0d)",
                           name, data, error, verdict, packet_end, irq_low, clear_cycle));

          // bench model follows the judged value, or what was read
          irq_pending = expected != 2 ? expected : int'(data[0]);
          check_apb_reset_values();
        end
    endtask

    // ========================================================================
    // Sub-case (c): both resets
    // ========================================================================

    // rst_core_n falls with rst_apb_n, or a few core cycles before or after
    // it, while the clear is in flight. The core reset clears the pending bit
    // and the APB reset clears TABLE_LOADED, so no table is sent again and a
    // beat waits for the next commit.
    task automatic probe_both_resets();
      int         offsets [5]    = '{-3, -1, 0, 1, 3};
      int         fall_edges [3] = '{1, 2, 1};
      real        fall_from [3]  = '{3.0, 8.0, 3.0};
      string      where [3]      = '{"at the first edge after the fall", "one period before the fall",
                                     "at the first edge after the fall behind CTRL"};
      string      name;
      bit [31:0]  data;
      bit [31:0]  status;
      bit         error;
      longint     clear_cycle;
      longint     irq_low;
      bit         irq_at_clear;
      int         beats;
      int         first;
      int         cycles;
      int         expected [$];
      metric_t    metric [BINS][CANDIDATES];

      for (int variant = 0; variant < 3; variant++)
        for (int step = 0; step < 5; step++) begin
          name = $sformatf("apb_reset_clear_probe (c) clear %s, rst_core_n at %0d core cycles from rst_apb_n",
                           where[variant], offsets[step]);
          set_pending_short(name);
          probe_clear(name, variant == 2, fall_edges[variant], fall_from[variant], sweep_phase(3 * variant + step), 4,
                      1'b1, offsets[step], 1'b0, 0, clear_cycle, irq_low, irq_at_clear);

          // Both banks lost their tables, and none is sent again.
          current_tables = '0;
          bank_from[0]   = -1;
          bank_from[1]   = -1;
          reload_waiting = 1'b0;
          timed_open     = 1'b0;

          // registers
          apb_read(ADDR_IRQ_STATUS, data, error);
          if (error || data != 32'h0)
            fail($sformatf("%s: IRQ_STATUS 0x%08h pslverr %0d after both resets, expected 0", name, data, error));
          read_status(status);
          if (status[STATUS_CFG_BUSY] || !status[STATUS_CORE_READY])
            fail($sformatf("%s: STATUS 0x%08h after both resets, expected CFG_BUSY 0 and CORE_READY 1", name,
                           status));
          check_apb_reset_values();
          if (irq !== 1'b0)
            fail($sformatf("%s: irq is %b after both resets", name, irq));

          // a beat before the commit waits
          beats = beats_accepted;
          first = summaries.size();
          push_beats(make_stripe(0.2, 0.0).reads, 1, 1'b1, 0);
          wait_cycles(400);
          if (beats_accepted != beats || bin_tready !== 1'b0)
            fail($sformatf("%s: bin_tready %b, %0d beats accepted after both resets with no table committed", name,
                           bin_tready, beats_accepted - beats));

          // commit, then a stripe
          noise_table(0.2, 1.0, metric);
          commit_table(metric);
          cycles = 0;
          while (beats_accepted == beats && cycles < 2000) begin
            @(posedge clk_core);
            cycles++;
          end
          if (beats_accepted == beats)
            fail($sformatf("%s: the waiting beat is not accepted after the commit", name));
          send_stripe(make_stripe(0.19, 0.0), 0);
          drain(1_000_000);
          expected.delete();
          expected.push_back(apb_generation);
          expected.push_back(apb_generation);
          expect_generations(first, expected);
        end
    endtask

    // ========================================================================
    // Reset probe case
    // ========================================================================

    task automatic test_apb_reset_clear_probe();
      int judged;
      int open_window;
      startup(16, 1'b0);
      ready_mode = 0;
      probe_sweep();
      probe_packet_ends(judged, open_window);
      probe_both_resets();
      drain(1_000_000);
      $display("%s: %0d packet ends judged against the clear, %0d inside the handshake and not judged", test_name,
               judged, open_window);
    endtask
