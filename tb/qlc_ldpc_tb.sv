// ============================================================================
// qlc_ldpc_tb.sv : self-checking top-level testbench of qlc_ldpc
// ============================================================================

`timescale 1ns/1ps

module qlc_ldpc_tb;

  import qlc_code_pkg::*;
  import qlc_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] ADDR_ID         = 12'h000;
  localparam bit [11:0] ADDR_CTRL       = 12'h004;
  localparam bit [11:0] ADDR_STATUS     = 12'h008;
  localparam bit [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_COMMIT     = 12'h010;
  localparam bit [11:0] ADDR_METRIC     = 12'h080;
  localparam bit [11:0] ADDR_UNUSED     = 12'h040;

  localparam bit [31:0] ID_VALUE   = 32'h514C_4404;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0010;

  localparam int STATUS_CFG_BUSY     = 0;
  localparam int STATUS_COMMIT_BUSY  = 1;
  localparam int STATUS_CORE_READY   = 2;
  localparam int STATUS_TABLE_LOADED = 3;

  // ==========================================================================
  // Ports and device
  // ==========================================================================

  logic         clk_core;
  logic         clk_apb;
  logic         rst_core_n;
  logic         rst_apb_n;
  logic         bin_tvalid;
  logic         bin_tready;
  logic [63:0]  bin_tdata;
  logic         bin_tlast;
  logic         res_tvalid;
  logic         res_tready;
  logic [127:0] res_tdata;
  logic         res_tlast;
  logic         res_tuser;
  logic         irq;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  qlc_ldpc dut (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .bin_tvalid  (bin_tvalid),
    .bin_tready  (bin_tready),
    .bin_tdata   (bin_tdata),
    .bin_tlast   (bin_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser),
    .irq         (irq),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  qlc_model  model;
  string     test_name;
  int        errors;

  // A run can chain cases (+test=NAME,NAME). Counts taken when the current
  // case started keep its checks relative.
  int        cases_started;
  int        case_packets;
  int        case_beats;
  bit        verbose;
  bit [63:0] seed;
  longint    core_cycle;
  real       period_ns;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock splits its period in whole picoseconds. The APB clock
  // starts at an odd phase so that the two clocks drift against each other.
  initial begin
    string text;
    int    high_ps;
    int    low_ps;

    clk_core  = 1'b0;
    period_ns = 0.8333;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    high_ps = int'($floor(period_ns * 500.0 + 0.5));
    low_ps  = int'($floor(period_ns * 1000.0 + 0.5)) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_apb = 1'b0;
    #3.217;
    forever begin
      #5.0;
      clk_apb = 1'b1;
      #5.0;
      clk_apb = 1'b0;
    end
  end

  // ==========================================================================
  // Table versions and buffers
  // ==========================================================================

  class table_version;
    metric_t metric [BINS][CANDIDATES];
    int      generation;
  endclass

  table_version versions [$];

  // APB side: the words as written, the version of the last commit, the
  // generation and the loaded flag
  metric_t apb_metric [BINS][CANDIDATES];
  int      committed_version;
  int      apb_generation;
  bit      apb_table_loaded;
  bit      apb_irq_enable;

  // The tables a new stripe can be bound to, one bit a version. A stripe
  // that starts after a commit is acknowledged takes the new table, in
  // either buffer, and two bits remain where the ports cannot tell whether
  // a commit landed.
  bit [63:0] current_tables;
  bit        buffer_busy [2];
  longint    buffer_release_cycle [2];

  bit        commit_open;
  int        commit_version;
  bit        commit_busy_at_start [2];
  bit        commit_changed [2];
  int        determinate_generations;
  int        ambiguous_generations;

  // ==========================================================================
  // Table banks after a core reset
  // ==========================================================================

  // A core reset leaves no bank valid, and only the APB side can load one
  // again, by sending the committed table or by a new commit. bank_from is
  // the first core cycle in which a beat may be taken into each bank, or -1
  // while no table is on its way. The table cannot start before the core's
  // need has crossed into the APB domain and the request has come back, so
  // a reset with no table transfer in flight gives the banks no earlier
  // than two core edges after the third APB edge since rst_core_n fell.
  longint bank_from [2];
  bit     reload_waiting;
  int     reload_edges;
  bit     table_quiet;
  bit     reload_unproven;
  int     core_resets;
  int     resets_timed;
  bit     timed_open;
  longint closest_beat;
  bit     early_shown;
  int     early_beats;

  // ==========================================================================
  // Iteration limit epochs
  // ==========================================================================

  // A limit written at epoch_from is certain in the core from epoch_certain
  // (-1 while unconfirmed). A stripe whose decode may start while two
  // values can be in force is checked against both.
  longint epoch_from [$];
  longint epoch_certain [$];
  int     epoch_value [$];
  bit     epoch_full [$];

  // CTRL.FULL_ITER as written, which travels with the limit. A set of
  // candidate limits has those with FULL_ITER set in its upper half.
  bit     apb_full_iter;

  typedef bit [2*MAX_ITERATIONS+1:0] limit_set_t;

  // ==========================================================================
  // Stripes
  // ==========================================================================

  class stripe_record;
    stripe_info_t info;
    bin_t         reads [CELLS];
    int           buffer;
    bit [63:0]    table_mask;
    longint       close_cycle;
    longint       first_result_cycle;
    bit           stalled;
  endclass

  class stripe_data;
    bin_t  reads [CELLS];
    word_t pages [PAGES];
  endclass

  stripe_record filling;
  stripe_record closed [$];
  int           stripe_number;
  int           fill_pointer;
  int           stripes_closed;
  int           beats_accepted;

  function automatic int open_beats();
    if (filling == null)
      return -1;
    return int'(filling.info.beats);
  endfunction

  // ==========================================================================
  // Bin driver
  // ==========================================================================

  typedef struct {
    bit [63:0] data;
    bit        last;
    int        idle;
  } input_beat_t;

  input_beat_t input_queue [$];
  bit          offering;
  int          idle_count;
  bit          flush_request;

  // ==========================================================================
  // Result sink
  // ==========================================================================

  // 0: always ready, 1: random, 2: random with long stalls
  int     ready_mode;
  int     ready_percent;
  int     stall_left;
  beat_t  packet_data [$];
  bit     packet_user [$];
  bit     packet_last [$];
  int     packets_done;
  longint packet_end_cycle [$];
  int     result_beats;

  // ==========================================================================
  // Reset models
  // ==========================================================================

  // The ports see a reset only after the two-stage synchroniser, and the
  // core reset is stretched past the synchronised input. The models below
  // mark the cycles that are certainly in reset, one cycle short at each
  // end. A transfer is forbidden where the two cycles before were in reset,
  // so that a ready from a register and one from logic are judged alike.
  // irq is a register cleared by the reset, so it is given one cycle more.
  bit       core_sync1;
  bit       core_sync2;
  int       core_stretch;
  bit [3:0] core_history;
  bit       core_forbid;
  bit       core_masking;
  bit       core_forget;
  bit       irq_forbid;
  int       core_quiet;
  bit       core_started;
  bit       apb_sync1;
  bit       apb_sync2;
  bit [2:0] apb_history;
  bit       apb_forbid;
  int       apb_quiet;

  // ==========================================================================
  // Interrupt model
  // ==========================================================================

  // 0, 1 or 2 for unknown
  int     irq_pending;
  int     irq_enable;
  longint irq_set_cycle;
  bit     irq_clear_open;
  bit     irq_clear_overlap;

  // ==========================================================================
  // Packet statistics
  // ==========================================================================

  // Status of every whole packet, as the device reported it
  class packet_summary;
    int             stripe;
    int             generation;
    bit [PAGES-1:0] converged;
    int             iterations [PAGES];
  endclass

  packet_summary summaries [$];

  // Pages that converged, and packets whose pages stopped in different
  // iterations, as the device reported them
  int pages_converged;
  int staggered_packets;

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // The procedures are methods of one object, because the simulator would
  // otherwise inline every task at every call into a single process too
  // large to compile in reasonable time.
  class bench;

    // ========================================================================
    // Reporting
    // ========================================================================

    task automatic fail(input string message);
      errors++;
      $error("%s: core cycle %0d: %s", test_name, core_cycle, message);
    endtask

    // ========================================================================
    // Table versions
    // ========================================================================

    function automatic int add_version(input int generation);
      table_version version;
      version = new();
      for (int b = 0; b < BINS; b++)
        for (int k = 0; k < CANDIDATES; k++)
          version.metric[b][k] = apb_metric[b][k];
      version.generation = generation;
      versions.push_back(version);
      if (versions.size() > 64)
        $fatal(1, "more than 64 table versions");
      return versions.size() - 1;
    endfunction

    function automatic bit [63:0] version_bit(input int index);
      bit [63:0] mask;
      mask        = '0;
      mask[index] = 1'b1;
      return mask;
    endfunction

    // ========================================================================
    // Limit epochs
    // ========================================================================

    function automatic void open_limit_epoch(input int value);
      epoch_from.push_back(core_cycle);
      epoch_certain.push_back(-1);
      epoch_value.push_back(value);
      epoch_full.push_back(apb_full_iter);
    endfunction

    function automatic void confirm_limit_epochs();
      for (int i = 0; i < epoch_certain.size(); i++)
        if (epoch_certain[i] < 0)
          epoch_certain[i] = core_cycle;
    endfunction

    function automatic limit_set_t limit_candidates(input longint first, input longint last);
      limit_set_t            mask;
      longint                finish;
      mask = '0;
      for (int i = 0; i < epoch_value.size(); i++) begin
        finish = 64'h7FFF_FFFF_FFFF_FFFF;
        if (i + 1 < epoch_value.size() && epoch_certain[i + 1] >= 0)
          finish = epoch_certain[i + 1];
        if (epoch_from[i] <= last && finish >= first)
          mask[(MAX_ITERATIONS + 1) * int'(epoch_full[i]) + epoch_value[i]] = 1'b1;
      end
      return mask;
    endfunction

    // ========================================================================
    // Bin driver
    // ========================================================================

    task automatic push_beats(input bin_t reads [CELLS], input int count, input bit last_at_end,
                              input int idle_percent);
      input_beat_t beat;
      bit [63:0]   random;
      for (int k = 0; k < count; k++) begin
        random    = next_random(seed);
        beat.data = model.bin_beat(reads, k % STRIPE_BEATS, random[3:0]);
        beat.last = last_at_end && k == count - 1;
        beat.idle = (random[15:8] % 100) < idle_percent ? int'(random[19:16]) : 0;
        input_queue.push_back(beat);
      end
    endtask

    // ========================================================================
    // Interrupt model
    // ========================================================================

    // Both known and set, either known clear, or else unknown
    function automatic int and3(input int a, input int b);
      if (a == 0 || b == 0)
        return 0;
      if (a == 1 && b == 1)
        return 1;
      return 2;
    endfunction

    // ========================================================================
    // Core reset of the bench's view
    // ========================================================================

    task automatic forget_core_state();
      if (packet_data.size() > 0 && closed.size() > 0)
        evaluate_packet(closed[0], packet_data.size());
      packet_data.delete();
      packet_user.delete();
      packet_last.delete();
      closed.delete();
      filling        = null;
      stripe_number  = 0;
      fill_pointer   = 0;
      buffer_busy[0] = 1'b0;
      buffer_busy[1] = 1'b0;
      irq_pending    = 0;
      irq_enable     = apb_irq_enable ? 2 : 0;
      if (apb_table_loaded) begin
        current_tables = version_bit(committed_version);
      end else begin
        current_tables = '0;
      end
      if (commit_open) begin
        commit_busy_at_start[0] = 1'b0;
        commit_busy_at_start[1] = 1'b0;
        commit_changed[0]       = 1'b0;
        commit_changed[1]       = 1'b0;
      end
      lose_banks();
    endtask

    // ========================================================================
    // Table banks after a core reset
    // ========================================================================

    // Where a table transfer may still be in flight, the core can load a
    // bank as soon as its reset ends, so only the reset window is judged.
    function automatic void lose_banks();
      core_resets++;
      reload_waiting = 1'b0;
      timed_open     = 1'b0;
      early_shown    = 1'b0;
      if (!apb_table_loaded) begin
        bank_from[0] = -1;
        bank_from[1] = -1;
      end else if (table_quiet) begin
        bank_from[0]   = -1;
        bank_from[1]   = -1;
        reload_waiting = 1'b1;
        timed_open     = 1'b1;
        resets_timed++;
      end else begin
        bank_from[0] = core_cycle;
        bank_from[1] = core_cycle;
      end
      if (apb_table_loaded) begin
        table_quiet     = 1'b0;
        reload_unproven = 1'b1;
      end
    endfunction

    function automatic void table_on_way(input longint from);
      for (int k = 0; k < 2; k++)
        if (bank_from[k] < 0 || bank_from[k] > from)
          bank_from[k] = from;
      reload_waiting = 1'b0;
    endfunction

    task automatic check_bank(input int buffer);
      if (bank_from[buffer] >= 0 && core_cycle >= bank_from[buffer]) begin
        if (timed_open && (closest_beat < 0 || core_cycle - bank_from[buffer] < closest_beat))
          closest_beat = core_cycle - bank_from[buffer];
        timed_open = 1'b0;
        return;
      end
      // A ready that ignores the bank takes a whole stripe, so only the
      // first beat after each reset is reported.
      early_beats++;
      timed_open = 1'b0;
      if (early_shown)
        return;
      early_shown = 1'b1;
      if (reload_waiting)
        fail($sformatf("bin beat into buffer %0d after core reset %0d, before the table sent again can arrive",
                       buffer, core_resets));
      else if (bank_from[buffer] < 0)
        fail($sformatf("bin beat into buffer %0d after core reset %0d, with no table committed since the APB reset",
                       buffer, core_resets));
      else
        fail($sformatf("bin beat into buffer %0d after core reset %0d, before its bank can hold a table at cycle %0d",
                       buffer, core_resets, bank_from[buffer]));
    endtask

    // ========================================================================
    // Input monitor
    // ========================================================================

    task automatic accept_bin_beat(input bit [63:0] data, input bit last);
      int beat;
      beats_accepted++;
      check_bank(filling == null ? fill_pointer : filling.buffer);
      reload_unproven = 1'b0;
      if (filling == null) begin
        filling                    = new();
        filling.info               = '0;
        filling.info.stripe        = 16'(stripe_number);
        filling.buffer             = fill_pointer;
        filling.first_result_cycle = -1;
        filling.table_mask         = current_tables;
        if (commit_open) begin
          filling.table_mask |= version_bit(commit_version);
          commit_changed[fill_pointer] = 1'b1;
        end
        if (verbose)
          $display("%0d: stripe %0d starts in buffer %0d", core_cycle, stripe_number, fill_pointer);
        if (filling.table_mask == 0)
          fail($sformatf("stripe %0d accepted with no table committed", stripe_number));
        buffer_busy[fill_pointer] = 1'b1;
      end
      beat = int'(filling.info.beats);
      for (int j = 0; j < CELLS_PER_BEAT; j++)
        filling.reads[CELLS_PER_BEAT * beat + j] = data[5*j +: 5];
      filling.info.beats = filling.info.beats + 9'd1;

      if (last || filling.info.beats == 9'(STRIPE_BEATS)) begin
        filling.info.early_tlast   = last && filling.info.beats != 9'(STRIPE_BEATS);
        filling.info.missing_tlast = !last;
        filling.close_cycle        = core_cycle;
        if (verbose)
          $display("%0d: stripe %0d closed in buffer %0d, %0d beats, early %0d missing %0d, tables %h",
                   core_cycle, filling.info.stripe, filling.buffer, filling.info.beats, filling.info.early_tlast,
                   filling.info.missing_tlast, filling.table_mask);
        closed.push_back(filling);
        filling       = null;
        stripe_number = (stripe_number + 1) % 65536;
        fill_pointer  = 1 - fill_pointer;
        stripes_closed++;
      end
    endtask

    // ========================================================================
    // Packet check
    // ========================================================================

    function automatic string describe_beat(input int beat);
      int page;
      int offset;
      page   = beat / PAGE_BEATS;
      offset = beat % PAGE_BEATS;
      if (offset == DATA_BEATS)
        return $sformatf("page %0d status beat", page);
      return $sformatf("page %0d data beat %0d", page, offset);
    endfunction

    function automatic string describe_status(input beat_t beat);
      return $sformatf("stripe %0d beats %0d early %0d missing %0d decoded %0d converged %0d iterations %0d page %0d generation %0d",
                       beat[15:0], beat[24:16], beat[25], beat[26], beat[27], beat[28], beat[33:29], beat[35:34],
                       beat[43:36]);
    endfunction

    // Compares the first count beats of the packet in hand with every
    // candidate table and limit, and reports against the closest one.
    task automatic evaluate_packet(input stripe_record stripe, input int count);
      beat_t                 expected [PACKET_BEATS];
      bit [PACKET_BEATS-1:0] user;
      bit [PACKET_BEATS-1:0] last;
      bit [PAGES-1:0]        converged;
      word_t                 hard [PAGES];
      limit_set_t            limits;
      stripe_info_t          info;
      int                    limit;
      int                    mismatches;
      int                    best_mismatches;
      int                    best_first;
      beat_t                 best_expected;
      bit                    best_user;
      bit                    best_last;
      int                    first;
      int                    candidates;

      limits = limit_candidates(stripe.close_cycle,
                                stripe.first_result_cycle >= 0 ? stripe.first_result_cycle : core_cycle);
      if (stripe.info.beats != 9'(STRIPE_BEATS))
        limits = 17'b1_0000_0000_0000_0000;
      candidates      = 0;
      best_mismatches = PACKET_BEATS + 1;
      best_first      = -1;

      for (int version = 0; version < versions.size(); version++) begin
        if (!stripe.table_mask[version])
          continue;
        for (int choice = 1; choice <= 2 * MAX_ITERATIONS + 1; choice++) begin
          limit = choice % (MAX_ITERATIONS + 1);
          if (limit == 0 || !limits[choice])
            continue;
          candidates++;
          info            = stripe.info;
          info.generation = 8'(versions[version].generation);
          model.expect_packet(info, stripe.reads, versions[version].metric, limit, expected, user, last,
                              converged, hard, choice > MAX_ITERATIONS);

          // every word that the model calls converged must be a codeword
          for (int p = 0; p < PAGES; p++)
            if (converged[p] && model.failed_checks(hard[p]) != 0)
              fail($sformatf("model: stripe %0d page %0d converged with %0d failed checks",
                             stripe.info.stripe, p, model.failed_checks(hard[p])));

          mismatches = 0;
          first      = -1;
          for (int b = 0; b < count; b++)
            if (packet_data[b] !== expected[b] || packet_user[b] !== user[b] || packet_last[b] !== last[b]) begin
              mismatches++;
              if (first < 0)
                first = b;
            end
          if (mismatches < best_mismatches) begin
            best_mismatches = mismatches;
            best_first      = first;
            if (first >= 0) begin
              best_expected = expected[first];
              best_user     = user[first];
              best_last     = last[first];
            end
          end
          if (mismatches == 0)
            break;
        end
        if (best_mismatches == 0)
          break;
      end

      if (candidates == 0) begin
        fail($sformatf("stripe %0d has no table to check against", stripe.info.stripe));
      end else if (best_mismatches != 0) begin
        fail($sformatf("stripe %0d packet: %0d of %0d beats differ, first at beat %0d (%s)",
                       stripe.info.stripe, best_mismatches, count, best_first, describe_beat(best_first)));
        $display("  expected tuser %0d tlast %0d data %h", best_user, best_last, best_expected);
        $display("  got      tuser %0d tlast %0d data %h", packet_user[best_first], packet_last[best_first],
                 packet_data[best_first]);
        if (best_first % PAGE_BEATS == DATA_BEATS) begin
          $display("  expected %s", describe_status(best_expected));
          $display("  got      %s", describe_status(packet_data[best_first]));
        end else if (count > DATA_BEATS) begin
          $display("  got page 0 %s", describe_status(packet_data[DATA_BEATS]));
        end
        for (int version = 0; version < versions.size(); version++)
          if (stripe.table_mask[version])
            $display("  candidate table version %0d, generation %0d", version, versions[version].generation);
        $display("  candidate limits %b, stripe closed at cycle %0d, first result at %0d", limits,
                 stripe.close_cycle, stripe.first_result_cycle);
      end
      if ($countones(stripe.table_mask) > 1)
        ambiguous_generations++;
      else
        determinate_generations++;
      if (count == PACKET_BEATS) begin
        count_convergence();
        summarize_packet();
      end
    endtask

    function automatic void summarize_packet();
      packet_summary summary;
      beat_t         status;
      summary = new();
      for (int p = 0; p < PAGES; p++) begin
        status                = packet_data[PAGE_BEATS*p + DATA_BEATS];
        summary.stripe        = int'(status[15:0]);
        summary.generation    = int'(status[43:36]);
        summary.converged[p]  = status[28];
        summary.iterations[p] = int'(status[33:29]);
      end
      summaries.push_back(summary);
    endfunction

    function automatic void count_convergence();
      beat_t status;
      int    lowest;
      int    highest;
      lowest  = MAX_ITERATIONS + 1;
      highest = 0;
      for (int p = 0; p < PAGES; p++) begin
        status = packet_data[PAGE_BEATS*p + DATA_BEATS];
        if (status[27]) begin
          pages_converged += int'(status[28]);
          if (int'(status[33:29]) < lowest)
            lowest = int'(status[33:29]);
          if (int'(status[33:29]) > highest)
            highest = int'(status[33:29]);
        end
      end
      if (highest > lowest)
        staggered_packets++;
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                                output bit [31:0] read_data, output bit error);
      bit [63:0] random;
      int        waits;
      bit        quiet;

      random = next_random(seed);
      @(posedge clk_apb);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= write;
      apb_paddr   <= address;
      apb_pwdata  <= write_data;
      apb_pstrb   <= random[3:0];
      apb_pprot   <= random[6:4];
      @(posedge clk_apb);
      apb_penable <= 1'b1;
      @(posedge clk_apb);
      quiet = apb_quiet > 2;
      waits = 0;
      while (apb_pready !== 1'b1) begin
        if (quiet)
          fail($sformatf("APB %s of 0x%03h has a wait state", write ? "write" : "read", address));
        quiet = 1'b0;
        waits++;
        if (waits > 200) begin
          fail($sformatf("APB %s of 0x%03h never completes", write ? "write" : "read", address));
          break;
        end
        @(posedge clk_apb);
      end
      read_data = apb_prdata;
      error     = apb_pslverr === 1'b1;
      if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
        fail($sformatf("APB %s of 0x%03h returns unknown bits", write ? "write" : "read", address));
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwdata  <= 32'(next_random(seed));
    endtask

    task automatic apb_write(input bit [11:0] address, input bit [31:0] data, output bit error);
      bit [31:0] ignored;
      apb_transfer(1'b1, address, data, ignored, error);
    endtask

    task automatic apb_read(input bit [11:0] address, output bit [31:0] data, output bit error);
      apb_transfer(1'b0, address, 32'h0, data, error);
    endtask

    task automatic write_expect(input bit [11:0] address, input bit [31:0] data, input bit expected_error);
      bit error;
      apb_write(address, data, error);
      if (error != expected_error)
        fail($sformatf("write of 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, address, error,
                       expected_error));
    endtask

    task automatic read_expect(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] expected,
                               input bit expected_error);
      bit [31:0] data;
      bit        error;
      apb_read(address, data, error);
      if (error != expected_error || (data & mask) != (expected & mask))
        fail($sformatf("read of 0x%03h: 0x%08h pslverr %0d, expected 0x%08h (mask 0x%08h) pslverr %0d", address,
                       data, error, expected, mask, expected_error));
    endtask

    // IRQ_STATUS.DONE shows the core's pending bit, which an APB reset does
    // not change. The bit is compared only while the pending bit is known and
    // has been stable for longer than the synchroniser delay.
    task automatic check_irq_status();
      bit [31:0] data;
      bit        error;
      longint    set_before;
      int        pending;
      set_before = irq_set_cycle;
      pending    = irq_pending;
      apb_read(ADDR_IRQ_STATUS, data, error);
      if (error)
        fail("IRQ_STATUS read answered with pslverr");
      if (pending != 2 && !irq_clear_open && irq_set_cycle == set_before && core_cycle > irq_set_cycle + 40 &&
          data != 32'(pending))
        fail($sformatf("IRQ_STATUS is 0x%08h, the core's pending bit is %0d", data, pending));
    endtask

    // COMMIT_BUSY low shows that no table transfer is in flight, but after a
    // core reset only once a beat has shown that the table was sent again.
    task automatic read_status(output bit [31:0] status);
      bit error;
      int resets;
      bit unproven;
      resets   = core_resets;
      unproven = reload_unproven;
      apb_read(ADDR_STATUS, status, error);
      if (error)
        fail("STATUS read answered with pslverr");
      else if (!status[STATUS_COMMIT_BUSY] && !unproven && core_resets == resets)
        table_quiet = 1'b1;
    endtask

    // ========================================================================
    // Register helpers
    // ========================================================================

    function automatic bit [31:0] metric_word(input int b);
      return {10'h0, apb_metric[b][2], 2'b0, apb_metric[b][1], 2'b0, apb_metric[b][0]};
    endfunction

    task automatic write_table(input metric_t metric [BINS][CANDIDATES]);
      write_words(metric, 0, BINS - 1);
    endtask

    task automatic write_words(input metric_t metric [BINS][CANDIDATES], input int first, input int last);
      bit [31:0] word;
      bit [63:0] random;
      bit        error;
      for (int b = first; b <= last; b++) begin
        random = next_random(seed);
        word   = {random[9:0], metric[b][2], random[11:10], metric[b][1], random[13:12], metric[b][0]};
        apb_write(ADDR_METRIC + 12'(4 * b), word, error);
        if (error)
          fail($sformatf("METRIC[%0d] write refused outside a commit", b));
        else
          for (int k = 0; k < CANDIDATES; k++)
            apb_metric[b][k] = metric[b][k];
      end
    endtask

    task automatic check_table_words();
      for (int b = 0; b < BINS; b++)
        read_expect(ADDR_METRIC + 12'(4 * b), 32'hFFFF_FFFF, metric_word(b), 1'b0);
    endtask

    task automatic wait_config();
      bit [31:0] status;
      for (int tries = 0; tries < 400; tries++) begin
        read_status(status);
        if (!status[STATUS_CFG_BUSY] && status[STATUS_CORE_READY]) begin
          confirm_limit_epochs();
          irq_enable = apb_irq_enable ? 1 : 0;
          if (irq_clear_open) begin
            irq_clear_open = 1'b0;
            if (irq_clear_overlap)
              irq_pending = 2;
            else if (irq_pending == 2)
              irq_pending = 0;
          end
          return;
        end
      end
      fail("configuration never reaches the core (CFG_BUSY or CORE_READY)");
    endtask

    task automatic set_ctrl(input int limit, input bit irq_enable_value);
      bit [31:0] word;
      bit [63:0] random;
      int        stored;
      random = next_random(seed);
      word   = {random[31:10], apb_full_iter, irq_enable_value, random[39:37], 5'(limit)};
      stored = limit < 1 ? 1 : (limit > MAX_ITERATIONS ? MAX_ITERATIONS : limit);
      write_expect(ADDR_CTRL, word, 1'b0);
      if (apb_irq_enable != irq_enable_value)
        irq_enable = 2;
      apb_irq_enable = irq_enable_value;
      open_limit_epoch(stored);
      wait_config();
      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, {22'h0, apb_full_iter, irq_enable_value, 3'b0, 5'(stored)}, 1'b0);
    endtask

    // Opens the commit window at the write and resolves it once COMMIT_BUSY
    // is seen low.
    task automatic start_commit(output bit refused);
      bit error;
      apb_write(ADDR_COMMIT, 32'h1, error);
      refused = error;
      if (error)
        return;
      apb_generation          = (apb_generation + 1) % 256;
      apb_table_loaded        = 1'b1;
      table_quiet             = 1'b0;
      table_on_way(core_cycle + 2);
      commit_version          = add_version(apb_generation);
      committed_version       = commit_version;
      commit_open             = 1'b1;
      if (verbose)
        $display("%0d: commit of version %0d, generation %0d, buffers busy %0d %0d", core_cycle, commit_version,
                 apb_generation, buffer_busy[0], buffer_busy[1]);
      for (int k = 0; k < 2; k++) begin
        commit_busy_at_start[k] = buffer_busy[k];
        commit_changed[k]       = core_cycle - buffer_release_cycle[k] < 8;
      end
    endtask

    // A commit is acknowledged only once it has loaded a free buffer, so an
    // acknowledge while both buffers held stripes throughout is a fault.
    task automatic resolve_commit(input bit landed_for_sure);
      bit free_seen;
      free_seen = 1'b0;
      for (int k = 0; k < 2; k++)
        free_seen |= commit_changed[k] || !commit_busy_at_start[k];
      if (landed_for_sure && !free_seen)
        fail("commit acknowledged while both buffers held stripes throughout");
      if (verbose)
        $display("%0d: commit of version %0d resolved, landed %0d", core_cycle, commit_version, landed_for_sure);
      if (landed_for_sure)
        current_tables = version_bit(commit_version);
      else
        current_tables |= version_bit(commit_version);
      commit_open = 1'b0;
    endtask

    task automatic wait_commit();
      bit [31:0] status;
      for (int tries = 0; tries < 20000; tries++) begin
        read_status(status);
        if (!status[STATUS_COMMIT_BUSY]) begin
          resolve_commit(1'b1);
          if (status[15:8] != 8'(apb_generation) || !status[STATUS_TABLE_LOADED])
            fail($sformatf("STATUS after commit: generation %0d loaded %0d, expected %0d and 1", status[15:8],
                           status[STATUS_TABLE_LOADED], apb_generation));
          return;
        end
      end
      fail("commit never completes");
      commit_open = 1'b0;
    endtask

    task automatic commit_table(input metric_t metric [BINS][CANDIDATES]);
      bit refused;
      write_table(metric);
      start_commit(refused);
      if (refused)
        fail("COMMIT refused with no commit in flight");
      wait_commit();
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic apb_reset(input int cycles);
      @(posedge clk_apb);
      #3.3;
      rst_apb_n = 1'b0;
      repeat (cycles) @(posedge clk_apb);
      #4.1;
      rst_apb_n = 1'b1;
    endtask

    // APB side after its own reset: registers at reset values, configuration
    // sent again
    task automatic after_apb_reset();
      apb_generation   = 0;
      apb_table_loaded = 1'b0;
      table_quiet      = 1'b1;
      reload_unproven  = 1'b0;
      apb_irq_enable   = 1'b0;
      apb_full_iter    = 1'b0;
      irq_enable       = 2;
      if (commit_open)
        resolve_commit(1'b0);
      open_limit_epoch(MAX_ITERATIONS);
    endtask

    task automatic check_apb_reset_values();
      bit [31:0] status;
      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_RESET, 1'b0);
      read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0);
      check_irq_status();
      read_status(status);
      if (status[15:8] != 8'd0 || status[STATUS_TABLE_LOADED] || status[STATUS_COMMIT_BUSY])
        fail($sformatf("STATUS after APB reset is 0x%08h: generation, TABLE_LOADED or COMMIT_BUSY not clear",
                       status));
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    function automatic stripe_data make_stripe(input real sigma, input real page0_bias);
      stripe_data stripe;
      bit [3:0]   levels [CELLS];
      real        sigmas [LEVELS];
      real        offsets [LEVELS];
      stripe = new();
      for (int p = 0; p < PAGES; p++)
        stripe.pages[p] = model.encode(random_data(seed));
      for (int v = 0; v < LEVELS; v++) begin
        sigmas[v]  = sigma;
        offsets[v] = (v % 2 == 0) ? page0_bias : -page0_bias;
      end
      model.map_levels(stripe.pages, levels);
      model.read_cells(levels, offsets, sigmas, seed, stripe.reads);
      return stripe;
    endfunction

    task automatic send_stripe(input stripe_data stripe, input int idle_percent);
      push_beats(stripe.reads, STRIPE_BEATS, 1'b1, idle_percent);
    endtask

    // ========================================================================
    // Directed stripes
    // ========================================================================

    // A directed stripe reads bins of two adjacent hard levels only, whose
    // candidates span four levels. These flip page 0 and one other page and
    // agree on the remaining two, which become constant codewords at LLR
    // magnitude 7, while the metrics set the LLRs of the two flipping pages
    // freely. Bins that no directed stripe reads keep a noise table.
    task automatic directed_table(output metric_t metric [BINS][CANDIDATES]);
      model.noise_metrics(0.2, 1.0, metric);

      // candidates 0 to 2, pages 0 and 1 at +7 +7, +1 +1 and -1 -1
      metric[0] = '{6'd10, 6'd30, 6'd30};
      metric[1] = '{6'd10, 6'd11, 6'd11};
      metric[2] = '{6'd11, 6'd12, 6'd10};

      // candidates 2 to 5, pages 0 and 2 at +1 +1, -1 +1, +1 -1 and -1 -1
      metric[6] = '{6'd11, 6'd10, 6'd11};
      metric[7] = '{6'd10, 6'd20, 6'd11};
      metric[8] = '{6'd11, 6'd10, 6'd11};
      metric[9] = '{6'd11, 6'd30, 6'd10};

      // candidates 6 to 9, pages 0 and 3 in the same four pairs
      metric[14] = '{6'd11, 6'd10, 6'd11};
      metric[15] = '{6'd10, 6'd20, 6'd11};
      metric[16] = '{6'd11, 6'd10, 6'd11};
      metric[17] = '{6'd11, 6'd30, 6'd10};

      // candidates 4 to 7, page 0 at +1 or -1 and page 1 at -7, and the
      // page 1 probe bin
      metric[10] = '{6'd10, 6'd11, 6'd17};
      metric[11] = '{6'd10, 6'd9, 6'd16};
      metric[12] = '{6'd51, 6'd21, 6'd20};

      // candidates 10 to 13, page 0 at +1 or -1 and page 2 at -7, and the
      // page 2 probe bin
      metric[22] = '{6'd11, 6'd10, 6'd17};
      metric[23] = '{6'd9, 6'd10, 6'd16};
      metric[24] = '{6'd52, 6'd63, 6'd20};
    endtask

    // Pages 0 and 2 (candidates 2 to 5) or 0 and 3 (candidates 6 to 9) at
    // LLR magnitude 1 with the signs of the given words. Every check row then
    // has two smallest magnitudes of 1, so min-sum sends only zero messages
    // and no decision ever changes. A word that fails a check never
    // converges.
    function automatic stripe_data weak_stripe(input int other, input word_t page0, input word_t page_other);
      stripe_data stripe;
      int         first_bin;
      stripe          = new();
      stripe.pages[0] = page0;
      if (other == 2) begin
        first_bin       = 6;
        stripe.pages[1] = '1;
        stripe.pages[2] = page_other;
        stripe.pages[3] = '0;
      end else begin
        first_bin       = 14;
        stripe.pages[1] = '0;
        stripe.pages[2] = '1;
        stripe.pages[3] = page_other;
      end
      for (int n = 0; n < CELLS; n++)
        stripe.reads[n] = bin_t'(first_bin + int'(page0[n]) + 2 * int'(page_other[n]));
      return stripe;
    endfunction

    // Both weak pages fail only rows 0 and 16 of one layer, which lane 0
    // handles at 16 lanes and whose parity comes first in each page's layer
    // parity, so a parity lost anywhere in that sum lets the page converge.
    task automatic faulty_weak_stripe(input int other, output stripe_data stripe);
      word_t page0;
      word_t page_other;
      page0      = model.encode(random_data(seed)) ^ model.error_for_checks(32 * 5, 32 * 5 + 16);
      page_other = model.encode(random_data(seed)) ^ model.error_for_checks(32 * 15, 32 * 15 + 16);
      if (model.failed_checks(page0) != 2 || model.failed_checks(page_other) != 2)
        fail("model: a faulty weak word does not fail exactly two checks");
      stripe = weak_stripe(other, page0, page_other);
    endtask

    // Pages 0 and 1 are all-zero words at LLR 7, but for the 32 cells of a
    // column of layer 15, read at -1, and for one helper column at +1 in each
    // of that column's other layers. A helper is first read in that layer
    // and so still has magnitude 1, which keeps the messages to the wrong
    // cells at 0 until layer 15 corrects them all. Every row of layer 15 thus
    // fails as it is read in the first iteration, and the pages converge in
    // the second. A parity that lingers from the last layer of one iteration
    // into the next shows as a page that converges late.
    task automatic late_parity_stripe(output stripe_data stripe);
      bit [17:0]        entry;
      int               column;
      int               helper;
      int               layer;
      int               helpers [$];
      bit [COLUMNS-1:0] in_last;
      int               first_layer [COLUMNS];
      bit               parity_failed;
      bit               decision_changed;
      word_t            hard [PAGES];
      bit [PAGES-1:0]   converged;
      int               iterations [PAGES];
      metric_t          metric [BINS][CANDIDATES];

      // columns of layer 15 and the first layer of every column
      in_last = '0;
      for (int c = 0; c < COLUMNS; c++)
        first_layer[c] = LAYERS;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        entry                           = code_entry(10'(i));
        first_layer[int'(entry[17:10])] = i / DEGREE;
        if (i / DEGREE == LAYERS - 1)
          in_last[int'(entry[17:10])] = 1'b1;
      end

      // the first column of layer 15 with a helper in each of its layers
      column = -1;
      for (int j = DEGREE * (LAYERS - 1); j < ENTRIES && column < 0; j++) begin
        entry = code_entry(10'(j));
        helpers.delete();
        for (int i = 0; i < DEGREE * (LAYERS - 1); i++) begin
          if (code_entry(10'(i)) >> 10 != entry >> 10)
            continue;
          layer  = i / DEGREE;
          helper = -1;
          for (int k = DEGREE * layer; k < DEGREE * (layer + 1) && helper < 0; k++)
            if (!in_last[code_entry(10'(k)) >> 10] && first_layer[code_entry(10'(k)) >> 10] == layer)
              helper = int'(code_entry(10'(k)) >> 10);
          helpers.push_back(helper);
        end
        if (!(-1 inside {helpers}))
          column = int'(entry[17:10]);
      end
      if (column < 0) begin
        fail("no column of layer 15 has a helper in each of its layers");
        stripe = make_stripe(0.2, 0.0);
        return;
      end

      stripe = new();
      for (int p = 0; p < PAGES; p++)
        stripe.pages[p] = '0;
      for (int n = 0; n < CELLS; n++)
        stripe.reads[n] = bin_t'(0);
      foreach (helpers[k])
        for (int row = 0; row < CIRCULANT; row++)
          stripe.reads[CIRCULANT * helpers[k] + row] = bin_t'(1);
      for (int row = 0; row < CIRCULANT; row++)
        stripe.reads[CIRCULANT * column + row] = bin_t'(2);

      // the premise, checked on the model
      directed_table(metric);
      model.demap(stripe.reads, metric, 1'b1, '0);
      for (int l = 0; l < LAYERS - 1; l++)
        model.decode_layer(0, l, 1'b1, parity_failed, decision_changed);
      for (int row = 0; row < CIRCULANT; row++)
        if (model.posterior[0][CIRCULANT * column + row] >= 0)
          fail($sformatf("model: cell %0d is corrected before layer 15", CIRCULANT * column + row));
      model.decode(stripe.reads, metric, 4, hard, converged, iterations);
      if (converged != 4'b1111 || iterations[0] != 2 || iterations[1] != 2)
        fail($sformatf("model: the late parity stripe converges as %b in %0d and %0d iterations, not in 2",
                       converged, iterations[0], iterations[1]));
    endtask

    // Page 1 (candidates 4 to 7) or page 2 (candidates 10 to 13) is the
    // all-ones word at LLR -7 but for four probe cells read at +7, and page 0
    // is a word with one error at LLR magnitude 1. The probes were chosen
    // with the model: each ends the first iteration at a posterior of
    // exactly -25, an extrinsic of -32 that the demapper must clip to -31,
    // and they lie in four different demapper slots. The probe bin puts page
    // 0's second-pass LLR at the sign boundary, where an unclipped extrinsic
    // moves it by one and changes the decision at a limit of 2.
    task automatic probe_stripe(input int page, output stripe_data stripe);
      word_t   page0;
      bit      parity_failed;
      bit      decision_changed;
      int      probes [4];
      int      first_bin;
      metric_t metric [BINS][CANDIDATES];

      probes    = '{227, 292, 913, 3290};
      first_bin = page == 1 ? 10 : 22;
      page0     = model.encode(random_data(seed));
      page0[77] = !page0[77];

      stripe          = new();
      stripe.pages[0] = page0;
      stripe.pages[1] = '1;
      stripe.pages[2] = '1;
      stripe.pages[3] = page == 1 ? '0 : '1;
      for (int n = 0; n < CELLS; n++)
        stripe.reads[n] = bin_t'(first_bin + int'(page0[n]));
      foreach (probes[i])
        stripe.reads[probes[i]] = bin_t'(first_bin + 2);

      // the premise, checked on the model
      directed_table(metric);
      model.demap(stripe.reads, metric, 1'b1, '0);
      for (int l = 0; l < LAYERS; l++)
        model.decode_layer(page, l, 1'b1, parity_failed, decision_changed);
      foreach (probes[i])
        if (model.posterior[page][probes[i]] != -25)
          fail($sformatf("model: probe cell %0d ends the first iteration at %0d, not -25", probes[i],
                         model.posterior[page][probes[i]]));
    endtask

    // One-beat stripes with tlast, which are not decoded and give their
    // packets at once
    task automatic send_short_stripes(input int count);
      bin_t reads [CELLS];
      for (int n = 0; n < CELLS; n++)
        reads[n] = bin_t'(n);
      for (int i = 0; i < count; i++)
        push_beats(reads, 1, 1'b1, 0);
    endtask

    function automatic real random_sigma(input real low, input real high);
      return low + (high - low) * uniform(seed);
    endfunction

    task automatic noise_table(input real sigma, input real scale, output metric_t metric [BINS][CANDIDATES]);
      model.noise_metrics(sigma, scale, metric);
    endtask

    task automatic wait_cycles(input int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    // Waits until every queued beat is sent and every closed stripe has its
    // packet
    task automatic drain(input longint limit_cycles);
      longint start;
      start = core_cycle;
      while (input_queue.size() > 0 || offering || closed.size() > 0 || filling != null) begin
        @(posedge clk_core);
        if (core_cycle - start > limit_cycles) begin
          fail($sformatf("drain timed out: %0d beats queued, %0d packets outstanding, %s stripe open",
                         input_queue.size(), closed.size(), filling == null ? "no" : "a"));
          return;
        end
      end
    endtask

    task automatic wait_closed(input int count);
      while (stripes_closed < count)
        @(posedge clk_core);
    endtask

    task automatic wait_packets(input int count);
      while (packets_done < count)
        @(posedge clk_core);
    endtask

    // ========================================================================
    // Start and end of a run
    // ========================================================================

    task automatic startup(input int limit, input bit irq_enable_value);
      metric_t metric [BINS][CANDIDATES];

      if (cases_started > 0)
        after_apb_reset();
      cases_started++;
      case_packets = packets_done;
      case_beats   = beats_accepted;
      rst_core_n = 1'b0;
      rst_apb_n  = 1'b0;
      wait_cycles(24);
      @(posedge clk_apb);
      #2.0;
      rst_apb_n = 1'b1;
      wait_cycles(7);
      #(period_ns * 0.4);
      rst_core_n = 1'b1;
      wait_cycles(4);

      // registers at reset
      check_apb_reset_values();
      read_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, 1'b0);
      read_expect(ADDR_UNUSED, 32'hFFFF_FFFF, 32'h0, 1'b1);
      write_expect(ADDR_UNUSED, 32'hFFFF_FFFF, 1'b1);
      write_expect(ADDR_ID, 32'h0, 1'b0);
      write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
      read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0);
      write_expect(ADDR_METRIC + 12'h080, 32'h0, 1'b1);

      // no table yet, so no beat may be accepted
      push_beats(make_stripe(0.2, 0.0).reads, 1, 1'b1, 0);
      wait_cycles(300);
      if (beats_accepted != case_beats)
        fail("a bin beat was accepted before any table was committed");

      set_ctrl(limit, irq_enable_value);
      noise_table(0.2, 1.0, metric);
      commit_table(metric);
      check_table_words();
    endtask

    task automatic finish_run();
      drain(2_000_000);
      wait_cycles(300);
      if (packet_data.size() != 0)
        fail($sformatf("%0d result beats after the last packet", packet_data.size()));
      if (model.faults != 0)
        fail($sformatf("the model failed %0d of its own assertions", model.faults));
      $display("%s: %0d stripes, %0d packets, %0d result beats, %0d pages converged, %0d staggered, %0d core cycles",
               test_name, stripes_closed, packets_done, result_beats, pages_converged, staggered_packets, core_cycle);
      $display("%s: tables checked %0d determinate, %0d with two candidates", test_name, determinate_generations,
               ambiguous_generations);
      $display("%s: %0d core resets, %0d timed from the APB side, %0d beats before their bank could hold a table",
               test_name, core_resets, resets_timed, early_beats);
      if (closest_beat >= 0)
        $display("%s: first beats after the timed resets at least %0d cycles after their bank could hold a table",
                 test_name, closest_beat);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    `include "qlc_full_iter_tests.svh"
    `include "qlc_power_up_tests.svh"
    `include "qlc_reset_clear_tests.svh"
    `include "qlc_reset_probe_tests.svh"

    task automatic test_random();
      int count;
      count = 4;
      void'($value$plusargs("stripes=%d", count));
      startup(16, 1'b0);
      ready_mode    = 1;
      ready_percent = 90;
      for (int i = 0; i < count; i++)
        send_stripe(make_stripe(random_sigma(0.15, 0.20), 0.0), 20);
      drain(2_000_000);
      if (pages_converged < 2 * count)
        fail($sformatf("only %0d pages converged in %0d stripes", pages_converged, count));
    endtask

    // Stripes that never converge, back to back, first at limit 1 and then
    // at the full limit. The first demapper pass, the check pass and the
    // packet take the same time at both limits, so the difference of the
    // two packet periods over the difference of the limits is one iteration.
    task automatic test_workload();
      int     low_count;
      int     count;
      int     total;
      int     first;
      int     first_summary;
      int     expected;
      longint low_span;
      longint high_span;
      real    low_period;
      real    high_period;
      real    cycle_ns;

      low_count = 2;
      count     = 4;
      void'($value$plusargs("stripes=%d", count));
      if (count < 1) begin
        fail("workload: no stripe at the full limit to measure");
        return;
      end
      total = low_count + count;

      startup(1, 1'b1);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      first         = packets_done;
      first_summary = summaries.size();
      for (int i = 0; i < total; i++)
        send_stripe(make_stripe(0.8, 0.0), 0);

      // The full limit is written once the last stripe at limit 1 has begun
      // its decode, and must reach the core before that packet ends, because
      // the next decode samples the limit as it starts.
      wait_packets(first + low_count - 1);
      wait_cycles(200);
      set_ctrl(MAX_ITERATIONS, 1'b1);
      if (packets_done != first + low_count - 1)
        fail("workload: the full limit was not confirmed during the decode of the last stripe at limit 1");
      drain(4_000_000);

      // every packet ran to its limit
      if (packets_done - first < total || summaries.size() - first_summary < total) begin
        fail($sformatf("workload: %0d packets, too few to measure the iteration time", packets_done - first));
        return;
      end
      for (int i = 0; i < total; i++) begin
        expected = i < low_count ? 1 : MAX_ITERATIONS;
        for (int p = 0; p < PAGES; p++)
          if (summaries[first_summary + i].converged[p] || summaries[first_summary + i].iterations[p] != expected)
            fail($sformatf("workload: stripe %0d page %0d converged %0d after %0d iterations, expected 0 after %0d",
                           summaries[first_summary + i].stripe, p, summaries[first_summary + i].converged[p],
                           summaries[first_summary + i].iterations[p], expected));
      end

      // periods and the iteration
      low_span    = packet_end_cycle[first + low_count - 1] - packet_end_cycle[first];
      high_span   = packet_end_cycle[first + total - 1] - packet_end_cycle[first + low_count - 1];
      low_period  = real'(low_span) / real'(low_count - 1);
      high_period = real'(high_span) / real'(count);
      $display("%s: packet ends every %0.1f cycles at limit 1 and every %0.1f at limit %0d", test_name, low_period,
               high_period, MAX_ITERATIONS);
      if (high_period <= low_period) begin
        fail("workload: the packet period at the full limit is not longer than at limit 1");
        return;
      end
      $display("FIGURE iteration_cycles %0d", int'((high_period - low_period) / real'(MAX_ITERATIONS - 1)));

      // the full-load stretch, from the last packet at limit 1 to the end
      cycle_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0;
      $display("FIGURE load_from_ns %0d", int'(real'(packet_end_cycle[first + low_count - 1]) * cycle_ns));
      $display("FIGURE load_to_ns %0d", int'(real'(packet_end_cycle[first + total - 1]) * cycle_ns));
    endtask

    task automatic test_backpressure();
      startup(16, 1'b0);
      ready_mode    = 2;
      ready_percent = 50;
      for (int i = 0; i < 3; i++)
        send_stripe(make_stripe(random_sigma(0.16, 0.20), 0.0), 30);
      while (result_beats < 140)
        @(posedge clk_core);
      stall_left = 3000;
      drain(2_000_000);
    endtask

    task automatic test_malformed();
      stripe_data stripe;
      startup(16, 1'b0);
      ready_mode    = 1;
      ready_percent = 80;

      send_stripe(make_stripe(0.18, 0.0), 10);
      push_beats(make_stripe(0.18, 0.0).reads, 100, 1'b1, 10);
      push_beats(make_stripe(0.18, 0.0).reads, 1, 1'b1, 0);

      // long: 384 beats close without tlast, the 40 after form a short stripe
      push_beats(make_stripe(0.18, 0.0).reads, STRIPE_BEATS + 40, 1'b1, 10);

      // missing tlast, then a normal stripe
      push_beats(make_stripe(0.18, 0.0).reads, STRIPE_BEATS, 1'b0, 10);
      send_stripe(make_stripe(0.18, 0.0), 10);

      // one beat short, then a normal stripe
      push_beats(make_stripe(0.18, 0.0).reads, STRIPE_BEATS - 1, 1'b1, 10);
      send_stripe(make_stripe(0.18, 0.0), 10);
      drain(2_000_000);
      if (stripes_closed != 10)
        fail($sformatf("%0d stripes closed, expected 10", stripes_closed));

      // one-beat stripes until the stripe number passes 512
      ready_mode = 0;
      send_short_stripes(514 - stripes_closed);
      drain(2_000_000);
      if (stripes_closed != 514)
        fail($sformatf("%0d stripes closed, expected 514", stripes_closed));
    endtask

    // Commits with idle buffers, with both buffers full, and during a
    // stripe's input, under continuous traffic
    task automatic test_commit();
      metric_t   metric [BINS][CANDIDATES];
      bit [31:0] status;
      bit        refused;
      bit        error;
      int        done;
      int        generation;

      startup(6, 1'b0);
      ready_mode = 0;

      noise_table(0.2, 0.7, metric);
      commit_table(metric);

      // The same words again up to generation 7, so that the commits below
      // carry generations with bit 3 set into a stale bank.
      while (apb_generation < 7) begin
        start_commit(refused);
        if (refused)
          fail("COMMIT refused with no commit in flight");
        wait_commit();
      end
      for (int i = 0; i < 5; i++)
        send_stripe(make_stripe(0.19, 0.0), 0);

      // both buffers hold stripes, so the commit waits for a release
      while (!(closed.size() == 2 && packet_data.size() == 0))
        @(posedge clk_core);
      model.random_metrics(seed, metric);
      write_table(metric);
      done       = packets_done;
      generation = apb_generation + 1;
      start_commit(refused);
      if (refused)
        fail("COMMIT refused with no commit in flight");
      apb_write(ADDR_METRIC + 12'(4 * 5), 32'h003F_3F3F, error);
      if (!error)
        for (int k = 0; k < CANDIDATES; k++)
          apb_metric[5][k] = 6'h3F;
      apb_write(ADDR_COMMIT, 32'h1, refused);
      read_status(status);
      if (packets_done == done) begin
        if (!status[STATUS_COMMIT_BUSY] || status[15:8] != 8'(generation))
          fail($sformatf("STATUS 0x%08h during a waiting commit, expected COMMIT_BUSY and generation %0d", status,
                         generation));
        if (!error)
          fail("METRIC write accepted during a commit");
        if (!refused)
          fail("COMMIT accepted during a commit");
      end else begin
        $display("%s: a packet ended during the commit checks, pslverr not judged", test_name);
      end
      wait_commit();
      check_table_words();

      // Commit while a stripe is being received. The words are written
      // first, because 32 writes take longer than a stripe's input.
      noise_table(0.2, 1.4, metric);
      write_table(metric);
      while (open_beats() < 50)
        @(posedge clk_core);
      start_commit(refused);
      wait_commit();
      check_table_words();
      drain(4_000_000);

      // one more stripe after the traffic
      send_stripe(make_stripe(0.19, 0.0), 0);
      drain(1_000_000);
    endtask

    task automatic test_apb_reset();
      metric_t metric [BINS][CANDIDATES];
      bit      refused;

      startup(8, 1'b0);
      ready_mode = 0;

      // reset during a commit copy into idle buffers
      noise_table(0.2, 0.8, metric);
      write_table(metric);
      start_commit(refused);
      apb_reset(3);
      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_RESET, 1'b0);
      after_apb_reset();
      check_apb_reset_values();
      check_table_words();
      wait_config();
      set_ctrl(8, 1'b0);
      for (int i = 0; i < 4; i++)
        send_stripe(make_stripe(0.19, 0.0), 0);

      // reset during a commit that waits for a buffer
      while (!(closed.size() == 2 && packet_data.size() == 0))
        @(posedge clk_core);
      noise_table(0.2, 1.2, metric);
      write_table(metric);
      start_commit(refused);
      wait_cycles(40);
      apb_reset(2);
      read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0);
      after_apb_reset();
      check_apb_reset_values();
      check_table_words();
      wait_config();

      // reset during traffic alone
      send_stripe(make_stripe(0.19, 0.0), 0);
      while (filling == null)
        @(posedge clk_core);
      apb_reset(4);
      check_irq_status();
      after_apb_reset();
      check_apb_reset_values();
      wait_config();

      set_ctrl(8, 1'b0);
      noise_table(0.2, 1.0, metric);
      commit_table(metric);
      send_stripe(make_stripe(0.19, 0.0), 0);
      drain(4_000_000);
    endtask

    // Core reset at a chosen point: the driver drops its beats, a new stripe
    // is offered from inside the reset, and the APB is read in the first
    // cycle after it.
    task automatic core_reset_with_access(input int cycles, input real sigma);
      bit [31:0] status;
      @(posedge clk_core);
      #(period_ns * 0.37);
      rst_core_n = 1'b0;
      flush_request = 1'b1;
      while (!core_forbid)
        @(posedge clk_core);
      send_stripe(make_stripe(sigma, 0.0), 0);
      repeat (cycles) @(posedge clk_core);
      #(period_ns * 0.61);
      rst_core_n = 1'b1;
      read_status(status);
      wait_config();
    endtask

    task automatic test_core_reset();
      startup(16, 1'b1);
      ready_mode = 0;

      // mid-stripe input
      send_stripe(make_stripe(0.19, 0.0), 0);
      while (open_beats() < 100)
        @(posedge clk_core);
      core_reset_with_access(8, 0.19);
      drain(1_000_000);

      // mid-decode, with a second stripe waiting
      send_stripe(make_stripe(0.21, 0.0), 0);
      send_stripe(make_stripe(0.21, 0.0), 0);
      wait_closed(stripes_closed + 2);
      wait_cycles(3000);
      core_reset_with_access(6, 0.19);
      drain(1_000_000);

      // mid-result, with a slow sink
      ready_mode    = 1;
      ready_percent = 20;
      send_stripe(make_stripe(0.19, 0.0), 0);
      while (packet_data.size() < 40)
        @(posedge clk_core);
      core_reset_with_access(5, 0.19);
      ready_mode = 0;
      drain(1_000_000);
    endtask

    task automatic core_pulse();
      @(posedge clk_core);
      #(period_ns * 0.3);
      rst_core_n = 1'b0;
      #(period_ns);
      rst_core_n = 1'b1;
      repeat (4) @(posedge clk_core);
      if (!core_forbid)
        fail("model error: a one-cycle pulse opened no reset window");
    endtask

    task automatic test_pulse();
      startup(16, 1'b0);
      ready_mode = 0;

      // mid-decode
      send_stripe(make_stripe(0.21, 0.0), 0);
      send_stripe(make_stripe(0.21, 0.0), 0);
      wait_closed(stripes_closed + 2);
      wait_cycles(2000);
      core_pulse();
      wait_config();
      send_stripe(make_stripe(0.19, 0.0), 0);
      drain(1_000_000);

      // mid-result
      send_stripe(make_stripe(0.19, 0.0), 0);
      while (packet_data.size() < 20)
        @(posedge clk_core);
      core_pulse();
      wait_config();
      send_stripe(make_stripe(0.19, 0.0), 0);
      drain(1_000_000);

      // APB pulse
      set_ctrl(12, 1'b1);
      @(posedge clk_apb);
      #3.0;
      rst_apb_n = 1'b0;
      #10.0;
      rst_apb_n = 1'b1;
      after_apb_reset();
      check_apb_reset_values();
      wait_config();
      send_stripe(make_stripe(0.19, 0.0), 0);
      drain(1_000_000);
    endtask

    task automatic test_limit1();
      metric_t    metric [BINS][CANDIDATES];
      stripe_data stripe;
      startup(1, 1'b0);
      ready_mode = 0;
      for (int i = 0; i < 2; i++)
        send_stripe(make_stripe(0.19, 0.0), 0);
      drain(1_000_000);

      // weak pages with a failed check each, at limit 1
      directed_table(metric);
      commit_table(metric);
      faulty_weak_stripe(2, stripe);
      send_stripe(stripe, 0);
      faulty_weak_stripe(3, stripe);
      send_stripe(stripe, 0);
      drain(1_000_000);

      set_ctrl(0, 1'b0);
      set_ctrl(17, 1'b0);
      set_ctrl(31, 1'b1);

      // late parity and the page 2 probes at limit 2
      set_ctrl(2, 1'b0);
      late_parity_stripe(stripe);
      send_stripe(stripe, 0);
      probe_stripe(2, stripe);
      send_stripe(stripe, 0);
      drain(1_000_000);

      // a limit written during a decode, the first stripe with page 1 probes
      probe_stripe(1, stripe);
      send_stripe(stripe, 0);
      wait_closed(stripes_closed + 1);
      wait_cycles(200);
      set_ctrl(3, 1'b0);
      send_stripe(make_stripe(0.21, 0.0), 0);

      // late parity at limit 3
      // At limit 2 a page that converges one iteration late still reports
      // iteration 2 after the check pass, so only a higher limit shows it.
      late_parity_stripe(stripe);
      send_stripe(stripe, 0);
      drain(1_000_000);
    endtask

    // Pages that stop in different iterations, a page that never converges
    // beside frozen ones, and the interrupt cleared after every packet
    task automatic test_staggered();
      bit [31:0] data;
      bit        error;
      int        done;
      startup(8, 1'b1);
      ready_mode = 0;
      wait_packets(1);
      for (int i = 0; i < 3; i++) begin
        done = packets_done;
        if (i == 1)
          send_stripe(make_stripe(0.17, 0.3), 0);
        else
          send_stripe(make_stripe(0.20, 0.0), 0);
        wait_packets(done + 1);
        wait_cycles(6);
        if (irq !== 1'b1)
          fail("irq not raised after a packet");
        wait_cycles(60);
        read_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, 1'b0);
        write_expect(ADDR_IRQ_STATUS, 32'h0, 1'b0);
        read_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, 1'b0);
        irq_clear_open    = 1'b1;
        irq_clear_overlap = 1'b0;
        irq_pending       = 2;
        write_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0);
        wait_config();
        wait_cycles(60);
        if (irq !== 1'b0)
          fail("irq still high after IRQ_STATUS.DONE was cleared");
        read_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, 1'b0);
      end
      drain(1_000_000);
      if (staggered_packets < 2)
        fail($sformatf("only %0d packets had pages stopping in different iterations", staggered_packets));
    endtask

    // ========================================================================
    // Directed review cases
    // ========================================================================

    function automatic void splice_table(input metric_t low [BINS][CANDIDATES],
                                         input metric_t high [BINS][CANDIDATES], input int words,
                                         output metric_t mixed [BINS][CANDIDATES]);
      for (int b = 0; b < BINS; b++)
        mixed[b] = b < words ? low[b] : high[b];
    endfunction

    function automatic bit tells_apart(input bin_t reads [CELLS], input metric_t first [BINS][CANDIDATES],
                                       input metric_t second [BINS][CANDIDATES], input int limit);
      beat_t                 packet_first [PACKET_BEATS];
      beat_t                 packet_second [PACKET_BEATS];
      bit [PACKET_BEATS-1:0] user;
      bit [PACKET_BEATS-1:0] last;
      bit [PAGES-1:0]        converged;
      word_t                 hard [PAGES];
      stripe_info_t          info;
      info       = '0;
      info.beats = 9'(STRIPE_BEATS);
      model.expect_packet(info, reads, second, limit, packet_second, user, last, converged, hard);
      model.expect_packet(info, reads, first, limit, packet_first, user, last, converged, hard);
      for (int b = 0; b < PACKET_BEATS; b++)
        if (packet_first[b] != packet_second[b])
          return 1'b1;
      return 1'b0;
    endfunction

    // No page of the stripe converges in the check pass at any of the
    // limits, so that a run about tables or resets does not hinge on it
    function automatic bit check_pass_free(input bin_t reads [CELLS], input metric_t metric [BINS][CANDIDATES],
                                           input bit [MAX_ITERATIONS:0] limits);
      word_t          hard [PAGES];
      bit [PAGES-1:0] converged;
      int             iterations [PAGES];
      for (int limit = 1; limit <= MAX_ITERATIONS; limit++)
        if (limits[limit]) begin
          model.decode(reads, metric, limit, hard, converged, iterations);
          if (model.check_pass_converged != 0)
            return 1'b0;
        end
      return 1'b1;
    endfunction

    task automatic plain_stripe(input real sigma, input metric_t metric [BINS][CANDIDATES],
                                input bit [MAX_ITERATIONS:0] limits, output stripe_data stripe);
      for (int tries = 0; tries < 16; tries++) begin
        stripe = make_stripe(sigma, 0.0);
        if (check_pass_free(stripe.reads, metric, limits))
          return;
      end
      fail("model: every stripe in 16 has a page that converges in the check pass");
    endtask

    // A plain stripe whose packet differs between the two tables, so that a
    // stripe decoded with the wrong one cannot pass
    task automatic telling_stripe(input real sigma, input metric_t expected [BINS][CANDIDATES],
                                  input metric_t other [BINS][CANDIDATES], input int limit,
                                  output stripe_data stripe);
      for (int tries = 0; tries < 16; tries++) begin
        stripe = make_stripe(sigma, 0.0);
        if (tells_apart(stripe.reads, expected, other, limit) && model.check_pass_converged == 0)
          return;
      end
      fail("model: no plain stripe in 16 tells the two tables apart");
    endtask

    task automatic expect_generations(input int first, input int expected [$]);
      if (summaries.size() != first + expected.size()) begin
        fail($sformatf("%0d packets after packet %0d, expected %0d", summaries.size() - first, first,
                       expected.size()));
        return;
      end
      foreach (expected[i])
        if (summaries[first + i].generation != expected[i])
          fail($sformatf("stripe %0d decoded with generation %0d, expected %0d", summaries[first + i].stripe,
                         summaries[first + i].generation, expected[i]));
    endtask

    task automatic expect_page(input int index, input int page, input bit converged, input int iterations);
      if (index >= summaries.size()) begin
        fail($sformatf("packet %0d never arrived", index));
        return;
      end
      if (summaries[index].converged[page] != converged || summaries[index].iterations[page] != iterations)
        fail($sformatf("stripe %0d page %0d: converged %0d in %0d iterations, expected %0d in %0d",
                       summaries[index].stripe, page, summaries[index].converged[page],
                       summaries[index].iterations[page], converged, iterations));
    endtask

    // Bins 0 to 3 read levels 0 and 1 only, which differ in page 0 alone,
    // at page 0 LLRs of +7, -7, -1 and +1. Pages 1 to 3 read +7.
    task automatic check_table(output metric_t metric [BINS][CANDIDATES]);
      model.noise_metrics(0.2, 1.0, metric);
      metric[0] = '{6'd0, 6'd63, 6'd63};
      metric[1] = '{6'd63, 6'd0, 6'd63};
      metric[2] = '{6'd11, 6'd10, 6'd63};
      metric[3] = '{6'd10, 6'd11, 6'd63};
    endtask

    // Page 0 is a random word whose given block column is 0 but reads -1,
    // and whose helper columns are 0 and read +1. Every other cell reads
    // page 0 at magnitude 7, and pages 1 to 3 are zero.
    function automatic stripe_data check_stripe(input int column, input int helpers [$]);
      stripe_data stripe;
      data_t      data;
      int         block;
      stripe = new();
      data   = random_data(seed);
      for (int row = 0; row < CIRCULANT; row++) begin
        data[CIRCULANT * column + row] = 1'b0;
        foreach (helpers[k])
          data[CIRCULANT * helpers[k] + row] = 1'b0;
      end
      stripe.pages[0] = model.encode(data);
      for (int p = 1; p < PAGES; p++)
        stripe.pages[p] = '0;
      for (int n = 0; n < CELLS; n++) begin
        block = n / CIRCULANT;
        if (block == column)
          stripe.reads[n] = bin_t'(2);
        else if (block inside {helpers})
          stripe.reads[n] = bin_t'(3);
        else
          stripe.reads[n] = bin_t'(stripe.pages[0][n]);
      end
      return stripe;
    endfunction

    // For each layer of a data column, another data column that the layer
    // reads first (-1 where there is none). At magnitude 1 such a helper
    // gives every row of the layer two smallest magnitudes of 1, so the
    // column gets no message in the first iteration.
    function automatic void find_helpers(input int column, output int helpers [$]);
      int first_layer [COLUMNS];
      int candidate;
      int helper;
      int layer;
      helpers.delete();
      for (int c = 0; c < COLUMNS; c++)
        first_layer[c] = LAYERS;
      for (int i = ENTRIES - 1; i >= 0; i--)
        first_layer[int'(code_entry(10'(i)) >> 10)] = i / DEGREE;
      for (int i = 0; i < ENTRIES; i++) begin
        if (int'(code_entry(10'(i)) >> 10) != column)
          continue;
        layer  = i / DEGREE;
        helper = -1;
        for (int k = DEGREE * layer; k < DEGREE * (layer + 1) && helper < 0; k++) begin
          candidate = int'(code_entry(10'(k)) >> 10);
          if (candidate != column && candidate < DATA_BITS / CIRCULANT && first_layer[candidate] == layer &&
              !(candidate inside {helpers}))
            helper = candidate;
        end
        helpers.push_back(helper);
      end
    endfunction

    // One commit after power-up serves both banks. Then commits with both
    // buffers idle, with buffer 1 in decode and with both buffers full,
    // each followed by stripes back to back.
    task automatic test_commit_banks();
      metric_t    table_old [BINS][CANDIDATES];
      metric_t    table_new [BINS][CANDIDATES];
      stripe_data stripe;
      bit [31:0]  status;
      bit         refused;
      int         expected [$];
      int         first;
      int         count;
      int         done;

      startup(1, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      first     = summaries.size();
      table_old = versions[committed_version].metric;

      // power-up table only, ending with buffer 0 next
      count = fill_pointer == 0 ? 4 : 3;
      for (int i = 0; i < count; i++) begin
        plain_stripe(0.12, table_old, 17'd1 << 1, stripe);
        send_stripe(stripe, 0);
        expected.push_back(apb_generation);
      end
      drain(1_000_000);

      // both banks idle
      if (fill_pointer != 0 || buffer_busy[0] || buffer_busy[1])
        fail("commit_banks: buffer 0 is not next with both buffers idle");
      model.random_metrics(seed, table_new);
      commit_table(table_new);
      for (int i = 0; i < 3; i++) begin
        telling_stripe(0.12, table_new, table_old, 1, stripe);
        send_stripe(stripe, 0);
        expected.push_back(apb_generation);
      end
      drain(1_000_000);

      // buffer 1 in decode
      table_old = table_new;
      noise_table(0.2, 0.6, table_new);
      write_table(table_new);
      if (fill_pointer != 1)
        fail("commit_banks: buffer 1 is not next");
      plain_stripe(0.12, table_old, 17'd1 << 1, stripe);
      send_stripe(stripe, 0);
      expected.push_back(apb_generation);
      wait_closed(stripes_closed + 1);
      done = packets_done;
      start_commit(refused);
      if (refused || !buffer_busy[1] || buffer_busy[0])
        fail("commit_banks: the commit did not find buffer 1 busy and buffer 0 idle");
      wait_commit();
      if (packets_done != done)
        fail("commit_banks: buffer 1 was released before the commit completed");
      for (int i = 0; i < 4; i++) begin
        telling_stripe(0.12, table_new, table_old, 1, stripe);
        send_stripe(stripe, 0);
        expected.push_back(apb_generation);
      end
      drain(1_000_000);

      // buffer 0 in decode and buffer 1 waiting, so the commit waits
      table_old = table_new;
      model.random_metrics(seed, table_new);
      write_table(table_new);
      if (fill_pointer != 0)
        fail("commit_banks: buffer 0 is not next");
      for (int i = 0; i < 2; i++) begin
        plain_stripe(0.12, table_old, 17'd1 << 1, stripe);
        send_stripe(stripe, 0);
        expected.push_back(apb_generation);
      end
      while (!(closed.size() == 2 && packet_data.size() == 0))
        @(posedge clk_core);
      done = packets_done;
      start_commit(refused);
      read_status(status);
      if (refused || packets_done != done || !status[STATUS_COMMIT_BUSY])
        fail("commit_banks: the commit did not wait for two full buffers");
      wait_commit();
      for (int i = 0; i < 3; i++) begin
        telling_stripe(0.12, table_new, table_old, 1, stripe);
        send_stripe(stripe, 0);
        expected.push_back(apb_generation);
      end
      drain(1_000_000);
      expect_generations(first, expected);
    endtask

    // Page 0 corrected in pass 2 of the last permitted iteration, at limits
    // 1 and 2, and a page that is still wrong at the limit
    task automatic test_check_pass();
      metric_t        metric [BINS][CANDIDATES];
      stripe_data     corrected;
      stripe_data     helped;
      word_t          word;
      word_t          hard [PAGES];
      bit [PAGES-1:0] converged;
      int             iterations [PAGES];
      int             helpers [$];
      int             first;
      bit             found;

      startup(1, 1'b0);
      ready_mode = 0;
      check_table(metric);
      commit_table(metric);
      wait_packets(case_packets + 1);
      first = summaries.size();

      // column 0 wrong, corrected in its first layer
      helpers.delete();
      corrected = check_stripe(0, helpers);
      word      = corrected.pages[0];
      for (int row = 0; row < CIRCULANT; row++)
        word[row] = 1'b1;
      model.decode(corrected.reads, metric, 1, hard, converged, iterations);
      if (model.failed_checks(word) == 0 || converged != 4'b1111 || model.check_pass_converged != 4'b0001 ||
          iterations[0] != 1)
        fail("model: the first stripe does not reach the check pass at limit 1");

      // a helped column, wrong through the first iteration
      found = 1'b0;
      for (int column = 1; column < DATA_BITS / CIRCULANT && !found; column++) begin
        find_helpers(column, helpers);
        if (helpers.size() != 4 || -1 inside {helpers})
          continue;
        helped = check_stripe(column, helpers);
        model.decode(helped.reads, metric, 1, hard, converged, iterations);
        if (converged[0] || model.failed_checks(hard[0]) == 0)
          continue;
        model.decode(helped.reads, metric, 2, hard, converged, iterations);
        found = model.check_pass_converged[0] && iterations[0] == 2;
        if (found && verbose)
          $display("check_pass: column %0d with helpers %p", column, helpers);
      end
      if (!found) begin
        fail("model: no column gives a page that converges in the check pass at limit 2");
        return;
      end

      // limit 1
      send_stripe(corrected, 0);
      send_stripe(helped, 0);
      drain(1_000_000);

      // limit 2
      set_ctrl(2, 1'b0);
      send_stripe(helped, 0);
      drain(1_000_000);

      expect_page(first, 0, 1'b1, 1);
      expect_page(first + 1, 0, 1'b0, 1);
      expect_page(first + 2, 0, 1'b1, 2);
    endtask

    // A core reset while firmware has written part of the next table
    task automatic test_reset_reload();
      metric_t    table_one [BINS][CANDIDATES];
      metric_t    table_two [BINS][CANDIDATES];
      metric_t    mixed [BINS][CANDIDATES];
      stripe_data stripe;
      bit [31:0]  status;
      bit         refused;
      int         expected [$];
      int         first;

      startup(2, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      first = summaries.size();

      // T1 committed, words 0 to 9 of T2 written
      noise_table(0.2, 0.6, table_one);
      commit_table(table_one);
      model.random_metrics(seed, table_two);
      write_words(table_two, 0, 9);
      splice_table(table_two, table_one, 10, mixed);

      // core reset alone, the APB read in its first cycle after
      @(posedge clk_core);
      #(period_ns * 0.37);
      rst_core_n = 1'b0;
      repeat (6) @(posedge clk_core);
      #(period_ns * 0.61);
      rst_core_n = 1'b1;
      read_status(status);
      if (status[15:8] != 8'(apb_generation) || !status[STATUS_TABLE_LOADED])
        fail($sformatf("STATUS 0x%08h after a core reset, expected generation %0d and TABLE_LOADED", status,
                       apb_generation));
      wait_config();
      check_table_words();

      telling_stripe(0.19, table_one, mixed, 2, stripe);
      send_stripe(stripe, 0);
      expected.push_back(apb_generation);
      drain(1_000_000);

      // the rest of T2, then its commit
      write_words(table_two, 10, BINS - 1);
      start_commit(refused);
      if (refused)
        fail("COMMIT refused with no commit in flight");
      wait_commit();
      telling_stripe(0.19, table_two, mixed, 2, stripe);
      send_stripe(stripe, 0);
      expected.push_back(apb_generation);
      drain(1_000_000);
      expect_generations(first, expected);
    endtask

    // An APB reset while a commit waits for two full buffers, then part of
    // the next table written
    task automatic test_apb_reset_wait();
      metric_t    table_zero [BINS][CANDIDATES];
      metric_t    table_one [BINS][CANDIDATES];
      metric_t    table_two [BINS][CANDIDATES];
      metric_t    mixed [BINS][CANDIDATES];
      stripe_data stripe;
      bit [31:0]  status;
      bit         refused;
      int         version_zero;
      int         expected [$];
      int         first;
      int         done;

      startup(3, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      first        = summaries.size();
      version_zero = committed_version;
      table_zero   = versions[version_zero].metric;

      // T1 written, then both buffers full
      noise_table(0.2, 0.6, table_one);
      write_table(table_one);
      for (int i = 0; i < 2; i++) begin
        plain_stripe(0.12, table_zero, (17'd1 << 3) | (17'd1 << MAX_ITERATIONS), stripe);
        send_stripe(stripe, 0);
        expected.push_back(apb_generation);
      end
      while (!(closed.size() == 2 && packet_data.size() == 0))
        @(posedge clk_core);
      done = packets_done;

      // waiting commit, then the APB reset
      start_commit(refused);
      read_status(status);
      if (refused || packets_done != done || !status[STATUS_COMMIT_BUSY])
        fail("apb_reset_wait: the commit did not wait for two full buffers");
      apb_reset(3);
      if (packets_done != done)
        fail("apb_reset_wait: a buffer was released before the APB reset");
      after_apb_reset();

      // Both buffers held stripes until the request fell, so the core cannot
      // have loaded a bank, and the commit is dropped.
      current_tables = version_bit(version_zero);

      // words 0 to 9 of T2, the first from the first cycle after the reset
      model.random_metrics(seed, table_two);
      write_words(table_two, 0, 9);
      check_apb_reset_values();
      check_table_words();
      wait_config();
      drain(1_000_000);

      splice_table(table_two, table_zero, 10, mixed);
      for (int i = 0; i < 3; i++) begin
        telling_stripe(0.12, table_zero, mixed, MAX_ITERATIONS, stripe);
        send_stripe(stripe, 0);
        expected.push_back(versions[version_zero].generation);
      end
      drain(1_000_000);
      expect_generations(first, expected);
    endtask

    // A two-cycle core reset between two APB clock edges, with ITER_LIMIT 2
    // and IRQ_EN set, and a stripe offered from inside it
    task automatic test_short_reset();
      stripe_data     stripe;
      word_t          hard [PAGES];
      bit [PAGES-1:0] converged;
      int             iterations [PAGES];
      bit [31:0]      status;
      realtime        apb_edge;
      realtime        rise;
      int             first;
      int             done;
      int             longest;

      startup(2, 1'b1);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      first = summaries.size();
      done  = packets_done;

      // a stripe that needs more than two iterations at the default limit
      longest = 0;
      for (int tries = 0; tries < 16 && longest <= 2; tries++) begin
        stripe = make_stripe(0.3, 0.0);
        model.decode(stripe.reads, versions[committed_version].metric, MAX_ITERATIONS, hard, converged,
                     iterations);
        foreach (iterations[p])
          if (iterations[p] > longest)
            longest = iterations[p];
        if (!check_pass_free(stripe.reads, versions[committed_version].metric, 17'd1 << 2))
          longest = 0;
      end
      if (longest <= 2)
        fail("model: no plain stripe in 16 needs more than two iterations");

      // the pulse
      @(posedge clk_apb);
      apb_edge = $realtime;
      @(posedge clk_core);
      #(period_ns * 0.3);
      rst_core_n = 1'b0;
      #(2.0 * period_ns);
      rst_core_n = 1'b1;
      rise = $realtime;
      if (rise - apb_edge >= 5.0)
        fail("short_reset: the pulse is not between two APB clock edges");

      // the stripe offered from inside the reset, and both ports used in
      // the first cycle after it
      fork
        read_status(status);
        begin
          while (!core_forbid)
            @(posedge clk_core);
          send_stripe(stripe, 0);
          while (core_forbid)
            @(posedge clk_core);
          if (bin_tvalid !== 1'b1)
            fail("short_reset: no beat offered in the first cycle after the reset");
        end
      join
      wait_config();
      if (irq !== 1'b0)
        fail("short_reset: irq high after the core reset before any packet");

      wait_packets(done + 1);
      wait_cycles(6);
      if (irq !== 1'b1)
        fail("short_reset: irq not raised after the first packet after the reset");
      drain(1_000_000);

      if (summaries.size() != first + 1) begin
        fail($sformatf("short_reset: %0d packets after the reset, expected 1", summaries.size() - first));
        return;
      end
      if (summaries[first].generation != apb_generation)
        fail($sformatf("short_reset: generation %0d, expected %0d", summaries[first].generation, apb_generation));
      for (int p = 0; p < PAGES; p++)
        if (summaries[first].iterations[p] > 2)
          fail($sformatf("short_reset: page %0d ran %0d iterations at ITER_LIMIT 2", p,
                         summaries[first].iterations[p]));
    endtask

    // A core reset after an APB reset, with no commit since, so no table is
    // sent again. The stripe offered from inside the reset must wait for the
    // next commit.
    task automatic test_reset_no_table();
      metric_t   metric [BINS][CANDIDATES];
      bit [31:0] status;
      int        expected [$];
      int        first;
      int        beats;

      startup(4, 1'b0);
      ready_mode = 0;
      wait_packets(case_packets + 1);
      first = summaries.size();

      apb_reset(3);
      after_apb_reset();
      check_apb_reset_values();
      wait_config();

      beats = beats_accepted;
      core_reset_with_access(8, 0.15);
      wait_cycles(1200);
      if (bin_tvalid !== 1'b1)
        fail("reset_no_table: no beat offered after the core reset");
      if (beats_accepted != beats)
        fail($sformatf("reset_no_table: %0d beats accepted with no table committed since the APB reset",
                       beats_accepted - beats));
      read_status(status);
      if (status[15:8] != 8'd0 || status[STATUS_TABLE_LOADED])
        fail($sformatf("reset_no_table: STATUS 0x%08h, expected generation 0 and no table loaded", status));

      noise_table(0.2, 0.9, metric);
      commit_table(metric);
      expected.push_back(apb_generation);
      drain(1_000_000);
      expect_generations(first, expected);
    endtask

  endclass

  bench tb;

  // ==========================================================================
  // Core clock process
  // ==========================================================================

  bit     stalled_before;
  int     ready_wait;
  logic   trace_reset;
  logic   trace_irq;
  beat_t  stalled_data;
  bit     stalled_last;
  bit     stalled_user;

  always @(posedge clk_core) begin
    bit [63:0] random;
    int        beat;
    int        expected_irq;

    core_cycle++;

    // reset model
    core_forbid  = core_history[0] && core_history[1];
    core_masking = core_history[0] || core_history[1];
    core_forget  = core_forbid && !core_history[2];
    irq_forbid   = core_forbid && core_history[2];
    core_sync2   = core_sync1;
    core_sync1   = rst_core_n === 1'b1;
    if (!core_sync2)
      core_stretch = 0;
    else if (core_stretch < 100)
      core_stretch++;
    core_history = {core_history[2:0], !core_sync2 || core_stretch <= 3};
    if (core_masking || rst_core_n !== 1'b1)
      core_quiet = 0;
    else if (core_quiet < 1000)
      core_quiet++;
    if (core_forbid && !core_started)
      core_started = 1'b1;
    if (core_forget)
      tb.forget_core_state();
    if (reload_waiting && reload_edges >= 3)
      tb.table_on_way(core_cycle + 2);

    if (verbose && (rst_core_n !== trace_reset || irq !== trace_irq))
      $display("%0d: rst_core_n %b irq %b bin_tready %b res_tvalid %b forbid %b", core_cycle, rst_core_n, irq,
               bin_tready, res_tvalid, core_forbid);
    trace_reset = rst_core_n;
    trace_irq   = irq;

    // ports in reset
    if (core_forbid) begin
      if (bin_tready !== 1'b0)
        tb.fail($sformatf("bin_tready is %b while the core is in reset", bin_tready));
      if (res_tvalid !== 1'b0)
        tb.fail($sformatf("res_tvalid is %b while the core is in reset", res_tvalid));
      if (irq !== 1'b0 && irq_forbid)
        tb.fail($sformatf("irq is %b while the core is in reset", irq));
    end else if (core_started && core_quiet > 8) begin
      if ($isunknown(bin_tready) || $isunknown(res_tvalid) || $isunknown(irq))
        tb.fail("bin_tready, res_tvalid or irq unknown after reset");
      if (filling != null)
        if (bin_tready !== 1'b1 && !filling.stalled) begin
          filling.stalled = 1'b1;
          tb.fail($sformatf("bin_tready low within stripe %0d after %0d beats", filling.info.stripe,
                            filling.info.beats));
        end
    end

    // A beat offered for a new stripe must be taken once the next buffer is
    // free and the banks are loaded. The release reaches the ingress a few
    // cycles after the packet's last beat.
    if (bin_tvalid && bin_tready !== 1'b1 && filling == null && core_quiet >= 1000 && current_tables != 0 &&
        !buffer_busy[fill_pointer] && core_cycle - buffer_release_cycle[fill_pointer] > 16) begin
      ready_wait++;
      if (ready_wait == 16)
        tb.fail($sformatf("bin_tready low for 16 cycles with buffer %0d free for stripe %0d", fill_pointer,
                          stripe_number));
    end else begin
      ready_wait = 0;
    end

    // bin beats, judged only once the reset has acted
    if (bin_tvalid && bin_tready === 1'b1 && core_started) begin
      tb.accept_bin_beat(bin_tdata, bin_tlast);
      void'(input_queue.pop_front());
      offering = 1'b0;
    end
    if (flush_request) begin
      input_queue.delete();
      offering      = 1'b0;
      flush_request = 1'b0;
    end
    if (!offering) begin
      if (input_queue.size() > 0 && idle_count >= input_queue[0].idle) begin
        offering   = 1'b1;
        idle_count = 0;
        bin_tvalid <= 1'b1;
        bin_tdata  <= input_queue[0].data;
        bin_tlast  <= input_queue[0].last;
      end else begin
        if (input_queue.size() > 0)
          idle_count++;
        bin_tvalid <= 1'b0;
        bin_tdata  <= 64'(next_random(seed));
        bin_tlast  <= 1'b0;
      end
    end

    // result stream stability
    if (stalled_before && !core_masking && core_started) begin
      if (res_tvalid !== 1'b1 || res_tdata !== stalled_data || res_tlast !== stalled_last ||
          res_tuser !== stalled_user)
        tb.fail("result beat changed or withdrawn while res_tready was low");
    end
    stalled_before = res_tvalid === 1'b1 && res_tready !== 1'b1;
    stalled_data   = res_tdata;
    stalled_last   = res_tlast;
    stalled_user   = res_tuser;

    // result beats
    if (res_tvalid === 1'b1 && res_tready === 1'b1 && core_started) begin
      beat = packet_data.size();
      result_beats++;
      if (closed.size() == 0) begin
        tb.fail($sformatf("result beat with no stripe closed: tuser %b tlast %b data %h", res_tuser, res_tlast,
                       res_tdata));
      end else begin
        if (beat == 0)
          closed[0].first_result_cycle = core_cycle;
        packet_data.push_back(res_tdata);
        packet_user.push_back(res_tuser);
        packet_last.push_back(res_tlast);
        if (res_tlast === 1'b1 || packet_data.size() == PACKET_BEATS) begin
          if (packet_data.size() != PACKET_BEATS)
            tb.fail($sformatf("stripe %0d packet ended after %0d beats", closed[0].info.stripe, packet_data.size()));
          tb.evaluate_packet(closed[0], packet_data.size());
          buffer_busy[closed[0].buffer]          = 1'b0;
          buffer_release_cycle[closed[0].buffer] = core_cycle;
          if (commit_open)
            commit_changed[closed[0].buffer] = 1'b1;
          void'(closed.pop_front());
          packet_data.delete();
          packet_user.delete();
          packet_last.delete();
          packets_done++;
          if (verbose)
            $display("%0d: packet %0d ends", core_cycle, packets_done);
          packet_end_cycle.push_back(core_cycle);
          irq_pending   = 1;
          irq_set_cycle = core_cycle;
          if (irq_clear_open)
            irq_clear_overlap = 1'b1;
        end
      end
    end

    // result ready
    random = next_random(seed);
    if (stall_left > 0) begin
      stall_left--;
      res_tready <= 1'b0;
    end else if (ready_mode == 0) begin
      res_tready <= 1'b1;
    end else begin
      if (ready_mode == 2 && random[31:20] == 0)
        stall_left = 1000 + int'(random[43:32] % 2000);
      res_tready <= (random[7:0] % 100) < ready_percent;
    end

    // interrupt
    expected_irq = tb.and3(irq_pending, irq_enable);
    if (!core_masking && core_started && core_quiet > 8) begin
      if (expected_irq == 0 && irq === 1'b1)
        tb.fail("irq high with no pending packet or with IRQ_EN clear");
      if (expected_irq == 1 && irq !== 1'b1 && core_cycle > irq_set_cycle + 4)
        tb.fail("irq low although a packet ended and IRQ_EN is set");
    end
  end

  // ==========================================================================
  // APB clock process
  // ==========================================================================

  always @(posedge clk_apb) begin
    apb_forbid  = apb_history[0] && apb_history[1];
    apb_sync2   = apb_sync1;
    apb_sync1   = rst_apb_n === 1'b1;
    apb_history = {apb_history[1:0], !apb_sync2};
    if (apb_history != 0 || rst_apb_n !== 1'b1)
      apb_quiet = 0;
    else if (apb_quiet < 1000)
      apb_quiet++;
    if (apb_forbid && apb_pready !== 1'b0)
      tb.fail($sformatf("apb_pready is %b while the APB domain is in reset", apb_pready));
    if (reload_edges < 3)
      reload_edges++;
  end

  // APB edges since the core reset began
  always @(negedge rst_core_n)
    reload_edges = 0;

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int     seed_value;
    longint watchdog_cycles;
    string  cases [$];
    int     start;

    tb                      = new();
    errors                  = 0;
    core_cycle              = 0;
    seed_value              = 1;
    rst_core_n              = 1'b0;
    rst_apb_n               = 1'b0;
    bin_tvalid              = 1'b0;
    bin_tdata               = '0;
    bin_tlast               = 1'b0;
    res_tready              = 1'b0;
    apb_psel                = 1'b0;
    apb_penable             = 1'b0;
    apb_pwrite              = 1'b0;
    apb_paddr               = '0;
    apb_pwdata              = '0;
    apb_pstrb               = '0;
    apb_pprot               = '0;
    scan_en                 = 1'b0;
    scan_mode               = 1'b0;
    scan_in                 = '0;
    core_sync1              = 1'b1;
    core_sync2              = 1'b1;
    core_stretch            = 100;
    core_history            = '0;
    core_forbid             = 1'b0;
    core_masking            = 1'b0;
    core_forget             = 1'b0;
    core_quiet              = 0;
    core_started            = 1'b0;
    apb_sync1               = 1'b1;
    apb_sync2               = 1'b1;
    apb_history             = '0;
    apb_forbid              = 1'b0;
    apb_quiet               = 0;
    offering                = 1'b0;
    idle_count              = 0;
    flush_request           = 1'b0;
    ready_mode              = 0;
    ready_percent           = 100;
    stall_left              = 0;
    packets_done            = 0;
    result_beats            = 0;
    stripes_closed          = 0;
    beats_accepted          = 0;
    stripe_number           = 0;
    fill_pointer            = 0;
    filling                 = null;
    current_tables          = '0;
    buffer_busy[0]          = 1'b0;
    buffer_busy[1]          = 1'b0;
    buffer_release_cycle[0] = -1000;
    buffer_release_cycle[1] = -1000;
    commit_open             = 1'b0;
    committed_version       = -1;
    bank_from[0]            = -1;
    bank_from[1]            = -1;
    reload_waiting          = 1'b0;
    reload_edges            = 0;
    table_quiet             = 1'b1;
    reload_unproven         = 1'b0;
    core_resets             = 0;
    resets_timed            = 0;
    timed_open              = 1'b0;
    closest_beat            = -1;
    early_shown             = 1'b0;
    early_beats             = 0;
    cases_started           = 0;
    case_packets            = 0;
    case_beats              = 0;
    determinate_generations = 0;
    ambiguous_generations   = 0;
    pages_converged         = 0;
    staggered_packets       = 0;
    apb_generation          = 0;
    apb_table_loaded        = 1'b0;
    apb_irq_enable          = 1'b0;
    irq_pending             = 0;
    irq_enable              = 0;
    irq_set_cycle           = 0;
    irq_clear_open          = 1'b0;
    irq_clear_overlap       = 1'b0;
    stalled_before          = 1'b0;
    ready_wait              = 0;
    epoch_from.delete();
    epoch_certain.delete();
    epoch_value.delete();
    epoch_full.delete();
    epoch_from.push_back(0);
    epoch_certain.push_back(0);
    epoch_value.push_back(MAX_ITERATIONS);
    epoch_full.push_back(1'b0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    void'($value$plusargs("seed=%d", seed_value));
    verbose = $test$plusargs("verbose");
    seed  = 64'(seed_value) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
    model = new();

    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        cases.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end

    watchdog_cycles = 0;
    foreach (cases[i])
      case (cases[i])
        "workload":  watchdog_cycles += 1_500_000;
        "commit":    watchdog_cycles += 1_500_000;
        "apb_reset": watchdog_cycles += 1_500_000;
        default:     watchdog_cycles += 1_000_000;
      endcase
    fork
      begin
        tb.wait_cycles(int'(watchdog_cycles));
        tb.fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    foreach (cases[i]) begin
      if (i > 0) begin
        tb.drain(2_000_000);
        tb.wait_cycles(300);
      end
      case (cases[i])
        "random":                tb.test_random();
        "workload":              tb.test_workload();
        "backpressure":          tb.test_backpressure();
        "malformed":             tb.test_malformed();
        "commit":                tb.test_commit();
        "apb_reset":             tb.test_apb_reset();
        "core_reset":            tb.test_core_reset();
        "pulse":                 tb.test_pulse();
        "limit1":                tb.test_limit1();
        "staggered":             tb.test_staggered();
        "commit_banks":          tb.test_commit_banks();
        "check_pass":            tb.test_check_pass();
        "reset_reload":          tb.test_reset_reload();
        "apb_reset_wait":        tb.test_apb_reset_wait();
        "short_reset":           tb.test_short_reset();
        "reset_no_table":        tb.test_reset_no_table();
        "full_early":            tb.test_full_early();
        "full_noisy":            tb.test_full_noisy();
        "full_switch":           tb.test_full_switch();
        "full_regs":             tb.test_full_regs();
        "full_resets":           tb.test_full_resets();
        "full_load":             tb.test_full_load();
        "power_up_core":         tb.test_power_up_core();
        "power_up_skew":         tb.test_power_up_skew();
        "apb_reset_clear":       tb.test_apb_reset_clear();
        "apb_reset_clear_probe": tb.test_apb_reset_clear_probe();
        default:                 tb.fail($sformatf("unknown test %s", cases[i]));
      endcase
    end
    tb.finish_run();
  end

endmodule
