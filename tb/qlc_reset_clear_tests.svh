// ============================================================================
// qlc_reset_clear_tests.svh : interrupt clear against an APB reset
// ============================================================================

    // ========================================================================
    // Clear and reset tasks
    // ========================================================================

    // Phase of the current time after the last clk_core rising edge
    function automatic int core_phase_ps();
      real    now_ns;
      longint now_ps;
      int     period_ps;
      int     high_ps;
      int     phase;
      period_ps = int'($floor(period_ns * 1000.0 + 0.5));
      high_ps   = int'($floor(period_ns * 500.0 + 0.5));

      // Scaled from a variable, because one simulator drops the fraction of
      // a nanosecond when $realtime itself is multiplied
      now_ns    = $realtime;
      now_ps    = longint'($floor(now_ns * 1000.0 + 0.5));
      phase     = int'((now_ps - longint'(period_ps - high_ps)) % longint'(period_ps));
      return phase < 0 ? phase + period_ps : phase;
    endfunction

    // A ten-beat stripe closed by tlast is not decoded, and the last beat of
    // its packet sets the pending bit.
    task automatic set_pending_short(input string name);
      bit [31:0] data;
      bit        error;
      int        done;
      done = packets_done;
      push_beats(make_stripe(0.18, 0.0).reads, 10, 1'b1, 0);
      wait_packets(done + 1);
      wait_cycles(60);
      apb_read(ADDR_IRQ_STATUS, data, error);
      if (error || data != 32'h1)
        fail($sformatf("%s: IRQ_STATUS 0x%08h pslverr %0d after a short stripe, expected 0x00000001", name, data,
                       error));
    endtask

    task automatic apb_setup(input bit [11:0] address, input bit [31:0] data);
      bit [63:0] random;
      random = next_random(seed);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'b1;
      apb_paddr   <= address;
      apb_pwdata  <= data;
      apb_pstrb   <= random[3:0];
      apb_pprot   <= random[6:4];
    endtask

    // Edge 0 is the clk_apb edge at which the clear's setup phase starts, so
    // without a wait state the clear completes at edge 2. rst_apb_n falls
    // fall_delay ns after edge fall_edge and is held low for hold_cycles
    // periods. With ctrl_first set, a CTRL write completes at edge 0 and the
    // clear follows it at once.
    task automatic clear_against_reset(input string name, input bit ctrl_first, input int fall_edge,
                                       input real fall_delay, input int hold_cycles);
      bit [31:0] data;
      bit        error;
      bit        done;
      bit        clear_error;
      int        done_edge;
      int        rise_edge;
      int        waits;
      int        phase;
      real       fall_time;
      real       rise_time;

      // The rise follows the fall by hold_cycles periods and a few ns.
      rise_edge   = fall_edge + hold_cycles + (fall_delay > 5.0 ? 1 : 0);
      done        = 1'b0;
      clear_error = 1'b0;
      done_edge   = 0;
      waits       = 0;
      phase       = 0;
      fall_time   = 0.0;
      rise_time   = 0.0;

      // bench model: clear in flight, CTRL value not yet in the core
      irq_clear_open    = 1'b1;
      irq_clear_overlap = 1'b0;
      irq_pending       = 2;
      if (ctrl_first) begin
        apb_full_iter  = 1'b0;
        apb_irq_enable = 1'b1;
        irq_enable     = 2;
        open_limit_epoch(5);
      end

      for (int edge_index = -3; edge_index <= 200 && !(done && edge_index > rise_edge); edge_index++) begin
        @(posedge clk_apb);
        if (edge_index == 0)
          phase = core_phase_ps();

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
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            apb_pwdata  <= 32'(next_random(seed));
          end else begin
            if (edge_index <= fall_edge)
              fail($sformatf("%s: the DONE clear has a wait state at edge n+%0d, before rst_apb_n falls", name,
                             edge_index));
            waits++;
          end
        end

        // APB reset
        if (edge_index == fall_edge) begin
          #(fall_delay);
          rst_apb_n = 1'b0;
          fall_time = $realtime;
        end
        if (edge_index == rise_edge) begin
          #4.1;
          rst_apb_n = 1'b1;
          rise_time = $realtime;
        end
      end

      // completion
      if (!done) begin
        fail($sformatf("%s: the DONE clear never completes", name));
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        if (rst_apb_n !== 1'b1)
          rst_apb_n = 1'b1;
      end else if (clear_error) begin
        fail($sformatf("%s: the DONE clear is answered with pslverr", name));
      end else if (waits > 0 && done_edge <= rise_edge) begin
        fail($sformatf("%s: the DONE clear waited %0d edges and completed before rst_apb_n rose", name, waits));
      end
      if (done && done_edge > fall_edge)
        $display("%s: clear completed at edge %0d after the fall, %s, clk_apb edge n %0d ps after clk_core, reset low %0.1f ns",
                 name, done_edge - fall_edge, waits > 0 ? $sformatf("after %0d wait states", waits) : "without a wait",
                 phase, rise_time - fall_time);
      else if (done)
        $display("%s: clear completed at edge %0d before the fall, without a wait, clk_apb edge n %0d ps after clk_core, reset low %0.1f ns",
                 name, fall_edge - done_edge + 1, phase, rise_time - fall_time);

      // after the reset
      after_apb_reset();
      repeat (60) @(posedge clk_apb);
      wait_config();
      apb_read(ADDR_IRQ_STATUS, data, error);
      if (error || data != 32'h0)
        fail($sformatf("%s: IRQ_STATUS 0x%08h pslverr %0d after the APB reset, expected 0 after the DONE clear", name,
                       data, error));
      check_apb_reset_values();
    endtask

    // ========================================================================
    // Reset clear case
    // ========================================================================

    // Sub-cases 1 to 3 drop rst_apb_n so that the clear completes at the
    // first, second and third clk_apb edge after the fall. In sub-case 4 it
    // completes about one period before the fall, and in sub-case 5 a CTRL
    // write precedes it as in sub-case 1. The second round moves the fall by
    // half a core period and lets the clocks drift by about 400 ps first.
    task automatic test_apb_reset_clear();
      int        fall_edges [5]  = '{1, 0, -1, 2, 1};
      real       fall_delays [5] = '{3.0, 3.0, 9.0, 9.0, 3.0};
      string     name;
      bit [63:0] random;

      startup(16, 1'b0);
      ready_mode = 0;

      for (int round = 0; round < 2; round++) begin
        if (round > 0)
          repeat (100) @(posedge clk_apb);
        for (int sub = 1; sub <= 5; sub++) begin
          name   = $sformatf("apb_reset_clear sub-case %0d round %0d", sub, round + 1);
          random = next_random(seed);
          set_pending_short(name);
          clear_against_reset(name, sub == 5, fall_edges[sub - 1], fall_delays[sub - 1] + 0.42 * real'(round),
                              4 + int'(random % 6));
        end
      end
      drain(1_000_000);
    endtask
