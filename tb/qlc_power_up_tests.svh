// ============================================================================
// qlc_power_up_tests.svh : power-up cases of the top-level testbench
// ============================================================================

    // ========================================================================
    // Power-up tasks
    // ========================================================================

    // No page converges, so every page reports the limit that the core holds
    task automatic limit_stripe(input metric_t metric [BINS][CANDIDATES], output stripe_data stripe);
      word_t          hard [PAGES];
      bit [PAGES-1:0] converged;
      int             iterations [PAGES];
      for (int tries = 0; tries < 16; tries++) begin
        stripe = make_stripe(0.8, 0.0);
        model.decode(stripe.reads, metric, MAX_ITERATIONS, hard, converged, iterations);
        if (converged == 0)
          return;
      end
      fail("model: every stripe in 16 has a page that converges at the reset limit");
    endtask

    // Both resets are low from time 0 and rise at the given times. The power-up
    // state of the block comes from the start of the simulation, so the case
    // must open its run. bin_tready is watched from the core reset to the
    // commit, and the stripe offered from the later rise must wait for it.
    task automatic power_up(input string name, input real core_rise_ns, input real apb_rise_ns,
                            input stripe_data stripe, input metric_t metric [BINS][CANDIDATES]);
      bit     committing;
      bit     refused;
      int     watched;
      int     ready_cycles;
      longint first_ready;
      int     expected [$];
      int     first;

      if (cases_started > 0 || $realtime > 0) begin
        fail($sformatf("%s must be the first case of its run", name));
        return;
      end
      cases_started++;
      case_packets = packets_done;
      case_beats   = beats_accepted;
      first        = summaries.size();
      ready_mode   = 0;
      committing   = 1'b0;
      watched      = 0;
      ready_cycles = 0;
      first_ready  = -1;

      fork
        begin
          while (!core_forbid)
            @(posedge clk_core);
          while (!committing) begin
            @(posedge clk_core);
            watched++;
            if (bin_tready !== 1'b0) begin
              ready_cycles++;
              if (first_ready < 0)
                first_ready = core_cycle;
            end
          end
        end
        begin
          fork
            #(core_rise_ns) rst_core_n = 1'b1;
            #(apb_rise_ns) rst_apb_n = 1'b1;
          join
          send_stripe(stripe, 0);
          wait_cycles(1000);
          check_apb_reset_values();
          wait_config();
          write_table(metric);
          committing = 1'b1;
        end
      join

      $display("%s: rst_core_n rose at %0.3f ns and rst_apb_n at %0.3f ns, %0d core cycles watched up to the commit",
               name, core_rise_ns, apb_rise_ns, watched);
      if (ready_cycles != 0)
        fail($sformatf("%s: bin_tready high in %0d cycles before any commit, first at core cycle %0d", name,
                       ready_cycles, first_ready));
      if (beats_accepted != case_beats)
        fail($sformatf("%s: %0d bin beats accepted before any commit", name, beats_accepted - case_beats));

      // first commit, then the stripe that waited for it
      start_commit(refused);
      if (refused)
        fail("COMMIT refused with no commit in flight");
      wait_commit();
      drain(1_000_000);
      expected.push_back(1);
      expect_generations(first, expected);
    endtask

    // ========================================================================
    // Power-up cases
    // ========================================================================

    // The shortest core reset, two core periods, and the APB reset two APB
    // periods. The core leaves its reset before the first APB clock edge. The
    // stripe runs to the reset limit, so every page shows the core's limit.
    task automatic test_power_up_core();
      metric_t    metric [BINS][CANDIDATES];
      stripe_data stripe;
      noise_table(0.2, 1.0, metric);
      limit_stripe(metric, stripe);
      power_up("power_up_core", 2.0 * period_ns, 20.0, stripe, metric);
    endtask

    // Both resets held three APB periods. The core reset is released first
    // and the APB reset 20 core periods later, the widest gap allowed, so the
    // core is out of reset and offered a stripe for longest while the APB
    // domain is still in reset.
    task automatic test_power_up_skew();
      metric_t    metric [BINS][CANDIDATES];
      stripe_data stripe;
      noise_table(0.2, 1.0, metric);
      plain_stripe(0.19, metric, 17'd1 << MAX_ITERATIONS, stripe);
      power_up("power_up_skew", 30.0, 30.0 + 20.0 * period_ns, stripe, metric);
    endtask
