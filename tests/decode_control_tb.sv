// ============================================================================
// decode_control_tb.sv : decode control with both engines, unit testbench
// ============================================================================

module decode_control_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter  int LANES           = 32;
  parameter  int DEMAP_CYCLES    = 588;
  localparam int POST_WORDS      = 144;
  localparam int LIMIT           = 4;
  localparam int REPORT_LIMIT    = 8;
  localparam int BUDGET          = (LANES == 32) ? 2920 : 5224;

  // ==========================================================================
  // Clock, reset and gated engine clocks
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #417 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic [1:0] cg_engine;
  logic       cg_demapper;
  logic       cg_egress;
  logic [1:0] gate_open;
  logic [1:0] engine_clk;

  // Latch-based gate, as the clock_gate wrapper behaves
  always_latch begin
    if (!clk)
      gate_open = cg_engine;
  end

  assign engine_clk[0] = clk & gate_open[0];
  assign engine_clk[1] = clk & gate_open[1];

  // ==========================================================================
  // Unit under test and engines
  // ==========================================================================

  logic [1:0]       buf_full = 2'b00;
  logic [26:0]      buf_desc0 = '0;
  logic [26:0]      buf_desc1 = '0;
  logic [1:0]       buf_release;
  logic             decode_buffer;
  logic [7:0]       table_generation = 8'h5a;
  logic [4:0]       iter_limit = 5'(LIMIT);
  logic             full_iter = 1'b0;
  logic             dm_start;
  logic             dm_first;
  logic [3:0]       dm_frozen;
  logic             dm_done = 1'b0;
  logic             eg_start;
  logic [3:0][43:0] eg_status;
  logic             eg_decoded;
  logic             eg_done = 1'b0;
  logic [3:0][1:0]  post_owner;
  logic             eng_slot;
  logic             eng_page;
  logic             eng_half;
  logic             eng_pass;
  logic [3:0]       eng_layer;
  logic [5:0]       eng_position;
  logic [7:0]       eng_column;
  logic [4:0]       eng_delta;
  logic             eng_first_iteration;
  logic             eng_check;
  logic [3:0]       eng_active;
  logic [3:0]       page_parity_fail;
  logic [3:0]       page_decision_flip;

  decode_control #(
    .LANES (LANES)
  ) u_control (.*);

  logic [3:0]         post_ce;
  logic [3:0]         post_we;
  logic [3:0][7:0]    post_addr;
  logic [3:0][223:0]  post_wdata;
  logic [3:0][223:0]  post_rdata;
  logic [1:0]         edge_ce;
  logic [1:0]         edge_we;
  logic [1:0][7:0]    edge_addr;
  logic [1:0][255:0]  edge_wdata;
  logic [1:0][255:0]  edge_rdata;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    minsum_engine #(
      .LANES (LANES)
    ) u_engine (
      .clk                 (engine_clk[e]),
      .rst_n               (rst_n),
      .cmd_slot            (eng_slot),
      .cmd_page            (eng_page),
      .cmd_half            (eng_half),
      .cmd_pass            (eng_pass),
      .cmd_layer           (eng_layer),
      .cmd_position        (eng_position),
      .cmd_column          (eng_column),
      .cmd_delta           (eng_delta),
      .cmd_first_iteration (eng_first_iteration),
      .cmd_check           (eng_check),
      .page_active         (eng_active[2*e +: 2]),
      .parity_fail         (page_parity_fail[2*e +: 2]),
      .decision_flip       (page_decision_flip[2*e +: 2]),
      .post_a_ce           (post_ce[2*e]),
      .post_a_we           (post_we[2*e]),
      .post_a_addr         (post_addr[2*e]),
      .post_a_wdata        (post_wdata[2*e]),
      .post_a_rdata        (post_rdata[2*e]),
      .post_b_ce           (post_ce[2*e+1]),
      .post_b_we           (post_we[2*e+1]),
      .post_b_addr         (post_addr[2*e+1]),
      .post_b_wdata        (post_wdata[2*e+1]),
      .post_b_rdata        (post_rdata[2*e+1]),
      .edge_ce             (edge_ce[e]),
      .edge_we             (edge_we[e]),
      .edge_addr           (edge_addr[e]),
      .edge_wdata          (edge_wdata[e]),
      .edge_rdata          (edge_rdata[e])
    );
  end

  // ==========================================================================
  // Behavioural memories
  // ==========================================================================

  logic [223:0] post_memory [4][256];
  logic [255:0] edge_memory [2][256];

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (post_ce[p] && post_we[p])
        post_memory[p][post_addr[p]] <= post_wdata[p];
      post_rdata[p] <= (post_ce[p] && !post_we[p]) ? post_memory[p][post_addr[p]] : noise();
    end
    for (int e = 0; e < 2; e++) begin
      if (edge_ce[e] && edge_we[e])
        edge_memory[e][edge_addr[e]] <= edge_wdata[e];
      edge_rdata[e] <= (edge_ce[e] && !edge_we[e]) ? edge_memory[e][edge_addr[e]] : noise();
    end
  end

  // ==========================================================================
  // Demapper and egress stand-ins
  // ==========================================================================

  // The demapper pass leaves the posteriors as they are; its length is the
  // specification's 576 cycles and 12 of latency. The demapper itself gives
  // its done pulse 585 cycles after the start pulse, so an iteration here is
  // 3 cycles longer than in the block. The posterior window is the
  // demapper's, from the first read at the port 3 cycles after the start
  // pulse to the last write 584 cycles after it.
  localparam int DEMAP_FIRST_ACCESS = 3;
  localparam int DEMAP_LAST_ACCESS  = 584;

  int  demap_count = 0;
  bit  demap_busy = 1'b0;
  int  demap_passes = 0;
  bit  demap_first_seen [$];
  logic [3:0] demap_frozen_seen [$];

  always @(posedge clk) begin
    dm_done <= 1'b0;
    if (dm_start) begin
      demap_busy  <= 1'b1;
      demap_count <= 1;
      demap_passes++;
      demap_first_seen.push_back(dm_first);
      demap_frozen_seen.push_back(dm_frozen);
    end else if (demap_busy) begin
      demap_count <= demap_count + 1;
      if (demap_count == DEMAP_CYCLES - 1) begin
        dm_done    <= 1'b1;
        demap_busy <= 1'b0;
      end
    end
  end

  int  egress_count = 0;
  bit  egress_busy = 1'b0;
  logic [3:0][43:0] status_seen [$];
  bit  decoded_seen [$];

  always @(posedge clk) begin
    eg_done <= 1'b0;
    if (eg_start) begin
      egress_busy  <= 1'b1;
      egress_count <= 1;
      status_seen.push_back(eg_status);
      decoded_seen.push_back(eg_decoded);
    end else if (egress_busy) begin
      egress_count <= egress_count + 1;
      if (egress_count == 131) begin
        eg_done     <= 1'b1;
        egress_busy <= 1'b0;
      end
    end
  end

  // Released buffers empty at once
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (buf_release[b])
        buf_full[b] <= 1'b0;
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int first_commands [$];
  bit first_checks [$];
  int held_cycles = 0;
  int egress_cycles [$];

  always @(posedge clk) begin
    if (u_control.running && !u_control.issue)
      held_cycles++;
    if (eng_slot && eng_layer == 4'd0 && !eng_pass && eng_position == 6'd0 && !eng_page && !eng_half) begin
      first_commands.push_back(cycle);
      first_checks.push_back(eng_check);
    end
    if (eg_start)
      egress_cycles.push_back(cycle);

    for (int p = 0; p < 4; p++) begin
      if (post_ce[p] && (post_owner[p] != 2'd0 || !gate_open[p/2])) begin
        if (errors < REPORT_LIMIT)
          $error("engine port %0d used with owner %0d, gate %0d", p, post_owner[p], gate_open[p/2]);
        errors++;
      end
    end
    if ((dm_start || demap_busy) && (post_owner[0] != 2'd1 || !cg_demapper)) begin
      if (errors < REPORT_LIMIT)
        $error("demapper pass with owner %0d and gate %0d", post_owner[0], cg_demapper);
      errors++;
    end
    if (egress_busy && eg_decoded && (post_owner[0] != 2'd2 || !cg_egress)) begin
      if (errors < REPORT_LIMIT)
        $error("egress with owner %0d and gate %0d", post_owner[0], cg_egress);
      errors++;
    end
  end

  // ==========================================================================
  // Iteration parts
  // ==========================================================================

  // A record opens each time the sequencer starts and closes with the
  // demapper pass after its last command.
  typedef struct {
    int start;
    int first_command;
    int last_command;
    int operations;
    int stalls;
    int last_write;
    int demap_first;
    int demap_last;
  } iteration_record_t;

  localparam int PARTS = 6;
  localparam string PART_NAMES [PARTS] = '{"operation", "stall", "fill", "drain", "handover", "demapper"};

  iteration_record_t iteration_records [$];
  logic              running_before = 1'b0;

  always @(posedge clk) begin
    int last;
    running_before <= u_control.running;
    if (u_control.running && !running_before)
      iteration_records.push_back('{cycle, -1, -1, 0, 0, -1, -1, -1});
    last = iteration_records.size() - 1;
    if (last >= 0) begin
      if (eng_slot) begin
        if (iteration_records[last].first_command < 0)
          iteration_records[last].first_command = cycle;
        iteration_records[last].last_command = cycle;
        iteration_records[last].operations++;
      end
      if (running_before && !eng_slot)
        iteration_records[last].stalls++;
      if (|(post_ce & post_we))
        iteration_records[last].last_write = cycle;
      if (demap_busy && demap_count >= DEMAP_FIRST_ACCESS && demap_count <= DEMAP_LAST_ACCESS) begin
        if (iteration_records[last].demap_first < 0)
          iteration_records[last].demap_first = cycle;
        iteration_records[last].demap_last = cycle;
      end
    end
  end

  // Parts of the period from one first command to the next. The fill is the
  // next iteration's, which lies inside the period.
  function automatic void iteration_parts(input iteration_record_t current, input iteration_record_t next,
                                          output int parts [PARTS], output int handover_out,
                                          output int handover_back);
    handover_out  = current.demap_first - current.last_write - 1;
    handover_back = next.start - current.demap_last - 1;
    parts[0] = current.operations;
    parts[1] = current.stalls;
    parts[2] = next.first_command - next.start;
    parts[3] = current.last_write - current.last_command;
    parts[4] = handover_out + handover_back;
    parts[5] = current.demap_last - current.demap_first + 1;
  endfunction

  // ==========================================================================
  // Model of the decode without demapper passes
  // ==========================================================================

  // The check pass at the limit reports a page converged when its hard
  // decisions form a codeword, with the limit as its iteration count. With
  // full set no page converges before it.
  qlc_model_pkg::qlc_model model;
  bit [3:0] model_converged;
  bit [3:0] model_by_check;
  int       model_iterations [4];
  int       model_passes;
  bit       model_check_pass;

  task automatic run_model(input int limit, input bit full);
    bit [3:0] parity_failed;
    bit [3:0] decision_changed;
    qlc_model_pkg::word_t hard;
    model_converged  = '0;
    model_by_check   = '0;
    model_check_pass = 1'b0;
    for (int p = 0; p < 4; p++)
      model_iterations[p] = limit;
    for (int iteration = 1; iteration <= limit; iteration++) begin
      model_passes     = iteration;
      parity_failed    = '0;
      decision_changed = '0;
      for (int layer = 0; layer < 16; layer++) begin
        for (int p = 0; p < 4; p++) begin
          if (!model_converged[p])
            model.decode_layer(p, layer, iteration == 1, parity_failed[p], decision_changed[p]);
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (!full && !model_converged[p] && !parity_failed[p] && !decision_changed[p]) begin
          model_converged[p]  = 1'b1;
          model_iterations[p] = iteration;
        end
      end
      if (&model_converged)
        break;
    end
    if (!(&model_converged)) begin
      model_check_pass = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (model_converged[p])
          continue;
        for (int n = 0; n < qlc_model_pkg::CELLS; n++)
          hard[n] = model.posterior[p][n] < 0;
        if (model.failed_checks(hard) == 0) begin
          model_converged[p] = 1'b1;
          model_by_check[p]  = 1'b1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  function automatic logic [26:0] descriptor(input int stripe, input int beats, input bit early,
                                             input bit missing);
    return {missing, early, 9'(beats), 16'(stripe)};
  endfunction

  // Page 0 clean and page 1 lightly noisy. Pages 2 and 3 carry heavy noise,
  // or the light noise of page 1 when every page must converge.
  task automatic load_pages(input bit [63:0] seed_start, input bit all_light);
    bit [63:0] seed;
    bit [63:0] value;
    int        level;
    seed = seed_start;
    for (int n = 0; n < qlc_model_pkg::CELLS; n++) begin
      for (int p = 0; p < 4; p++) begin
        value = qlc_model_pkg::next_random(seed);
        if (p == 0)
          level = 20;
        else if (p == 1 || all_light)
          level = (value[9:0] < 10'd20) ? -3 : 12 + int'(value[15:10]) % 10;
        else
          level = int'(value[5:0]) % 41 - 18;
        model.posterior[p][n] = level;
        post_memory[p][n / 32][7*(n % 32) +: 7] = 7'(level);
      end
    end
    for (int e = 0; e < 2; e++) begin
      for (int w = 0; w < 256; w++)
        edge_memory[e][w] = noise();
    end
  endtask

  // Checks one decoded stripe against the model: status, demapper and engine
  // passes, the iteration period and the posteriors.
  task automatic check_stripe(input string name, input int limit, input int stripe, input int packet,
                              input bit full);
    int          period;
    int          period_max;
    int          normal;
    logic [43:0] status;
    int          parts [PARTS];
    int          part_sum;
    int          handover_out;
    int          handover_back;
    bit          shown;

    run_model(limit, full);
    normal = model_passes;

    period_max = 0;
    for (int i = 1; i < normal && i < first_commands.size(); i++) begin
      period = first_commands[i] - first_commands[i-1];
      if (period > period_max)
        period_max = period;
    end
    $display("%s: FIGURE iteration_cycles_%0d %0d", name, LANES, period_max);
    if (normal > 1 && period_max > BUDGET) begin
      $error("%s: iteration takes %0d cycles, budget %0d", name, period_max, BUDGET);
      errors++;
    end

    // Parts of every iteration against its period, shown for the longest
    shown = 1'b0;
    for (int i = 1; i < normal && i < first_commands.size(); i++) begin
      period = first_commands[i] - first_commands[i-1];
      if (i >= iteration_records.size() || iteration_records[i-1].first_command != first_commands[i-1]
          || iteration_records[i].first_command != first_commands[i] || iteration_records[i-1].last_write < 0
          || iteration_records[i-1].demap_first < 0) begin
        $error("%s: iteration %0d has no complete record of its parts", name, i);
        errors++;
        continue;
      end
      iteration_parts(iteration_records[i-1], iteration_records[i], parts, handover_out, handover_back);
      part_sum = 0;
      for (int k = 0; k < PARTS; k++) begin
        part_sum += parts[k];
        if (parts[k] < 0) begin
          $error("%s: iteration %0d part %s is %0d cycles", name, i, PART_NAMES[k], parts[k]);
          errors++;
        end
      end
      if (handover_out < 0 || handover_back < 0) begin
        $error("%s: iteration %0d hand-over is %0d and %0d cycles", name, i, handover_out, handover_back);
        errors++;
      end
      if (part_sum != period) begin
        $error("%s: iteration %0d parts add up to %0d cycles, period %0d", name, i, part_sum, period);
        errors++;
      end
      if (period == period_max && !shown) begin
        shown = 1'b1;
        for (int k = 0; k < PARTS; k++)
          $display("%s: FIGURE iteration_part_%s_%0d %0d", name, PART_NAMES[k], LANES, parts[k]);
        $display("%s: iteration %0d, hand-over %0d cycles to the demapper and %0d back, parts sum %0d", name, i,
                 handover_out, handover_back, part_sum);
      end
    end

    for (int p = 0; p < 4; p++) begin
      status = status_seen[packet][p];
      $display("%s: page %0d status %h: converged %0d iterations %0d (model %0d %0d%s)", name, p, status,
               status[28], status[33:29], model_converged[p], model_iterations[p],
               model_by_check[p] ? ", in the check pass" : "");
      if (status[26:0] != descriptor(stripe, 384, 1'b0, 1'b1) || !status[27] || status[35:34] != 2'(p)
          || status[43:36] != 8'h5a || status[28] != model_converged[p]
          || int'(status[33:29]) != model_iterations[p]) begin
        $error("%s: page %0d status %h wrong", name, p, status);
        errors++;
      end
    end
    if (!decoded_seen[packet]) begin
      $error("%s: full stripe not decoded", name);
      errors++;
    end

    // One demapper pass before each iteration, none around the check pass,
    // and the check pass last with the check flag set
    if (demap_passes != normal || !demap_first_seen[0]
        || first_commands.size() != normal + int'(model_check_pass)) begin
      $error("%s: %0d demapper passes and %0d engine passes, model %0d iterations and %0d check passes", name,
             demap_passes, first_commands.size(), normal, model_check_pass);
      errors++;
    end
    for (int i = 0; i < first_checks.size(); i++) begin
      if (first_checks[i] != (model_check_pass && i == normal)) begin
        $error("%s: engine pass %0d has the check flag %0d", name, i, first_checks[i]);
        errors++;
      end
    end
    for (int i = 1; i < demap_frozen_seen.size(); i++) begin
      $display("%s: demapper pass %0d frozen %b", name, i, demap_frozen_seen[i]);
      if (full && demap_frozen_seen[i] != 4'b0000) begin
        $error("%s: demapper pass %0d has pages %b frozen with the full run set", name, i, demap_frozen_seen[i]);
        errors++;
      end
    end
    if (model_check_pass && first_commands.size() == normal + 1) begin
      period = egress_cycles[packet] - first_commands[normal];
      $display("%s: FIGURE check_pass_cycles_%0d %0d", name, LANES, period);
      if (period > BUDGET) begin
        $error("%s: check pass takes %0d cycles", name, period);
        errors++;
      end
    end

    // Posteriors against the model, which the check pass leaves unchanged
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < qlc_model_pkg::CELLS; n++) begin
        if (int'($signed(post_memory[p][n / 32][7*(n % 32) +: 7])) != model.posterior[p][n]) begin
          if (errors < REPORT_LIMIT)
            $error("%s: page %0d cell %0d is %0d, model %0d", name, p, n,
                   $signed(post_memory[p][n / 32][7*(n % 32) +: 7]), model.posterior[p][n]);
          errors++;
        end
      end
    end
  endtask

  task automatic clear_records();
    first_commands.delete();
    first_checks.delete();
    demap_first_seen.delete();
    demap_frozen_seen.delete();
    iteration_records.delete();
    demap_passes = 0;
  endtask

  // One full stripe from the buffer that decode_control takes next
  task automatic decode_stripe(input int stripe, input int limit);
    int buffer;
    int packets;
    buffer  = decode_buffer;
    packets = status_seen.size() + 1;
    iter_limit <= 5'(limit);
    if (buffer == 0)
      buf_desc0 <= descriptor(stripe, 384, 1'b0, 1'b1);
    else
      buf_desc1 <= descriptor(stripe, 384, 1'b0, 1'b1);
    buf_full[buffer] <= 1'b1;
    wait (status_seen.size() == packets);
    for (int k = 0; k < 200 && buf_full != 2'b00; k++)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  initial begin
    logic [43:0] status;
    bit [63:0]   seed;
    bit [3:0]    by_check;

    model = new();
    seed = 64'h0123_4567_89ab_cdef;
    load_pages(seed, 1'b0);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (cg_engine != 2'b00 || cg_demapper || cg_egress) begin
      $error("clock gates open while idle: %b %b %b", cg_engine, cg_demapper, cg_egress);
      errors++;
    end

    // A full stripe, then a short one behind it. Pages 2 and 3 reach the
    // limit and fail the check pass too.
    buf_desc0 <= descriptor(7, 384, 1'b0, 1'b1);
    buf_desc1 <= descriptor(8, 100, 1'b1, 1'b0);
    buf_full  <= 2'b11;

    wait (status_seen.size() == 2);
    for (int k = 0; k < 200 && buf_full != 2'b00; k++)
      @(posedge clk);
    repeat (4) @(posedge clk);

    check_stripe("limit 4", LIMIT, 7, 0, 1'b0);
    by_check = model_by_check;
    $display("FIGURE scoreboard_hold_cycles_%0d %0d", LANES, held_cycles);

    // Short stripe
    for (int p = 0; p < 4; p++) begin
      status = status_seen[1][p];
      if (status[26:0] != descriptor(8, 100, 1'b1, 1'b0) || status[27] || status[28] || status[33:29] != 5'd0
          || status[35:34] != 2'(p)) begin
        $error("short stripe page %0d status %h wrong", p, status);
        errors++;
      end
    end
    if (decoded_seen[1]) begin
      $error("short stripe decoded");
      errors++;
    end

    // The same pages with a limit of 2. Page 1 is a codeword only after the
    // writes of iteration 2, which the stop test cannot see.
    clear_records();
    model = new();
    load_pages(seed, 1'b0);
    decode_stripe(9, 2);
    check_stripe("limit 2", 2, 9, 2, 1'b0);
    by_check |= model_by_check;
    if (!model_by_check[1]) begin
      $error("limit 2: page 1 did not converge in the check pass, so the case is not reached");
      errors++;
    end

    // Every page converges before the limit, so no check pass runs
    clear_records();
    model = new();
    load_pages(seed, 1'b1);
    decode_stripe(10, LIMIT);
    check_stripe("all converge", LIMIT, 10, 3, 1'b0);
    if (model_check_pass) begin
      $error("all converge: the model needed a check pass, so the case is not reached");
      errors++;
    end

    // The same pages with the full run taken at the start. The input falls
    // in the first iteration, and every page still runs to the limit and
    // converges in the check pass.
    clear_records();
    model = new();
    load_pages(seed, 1'b1);
    full_iter <= 1'b1;
    fork
      decode_stripe(11, LIMIT);
      begin
        wait (first_commands.size() > 0);
        full_iter <= 1'b0;
      end
    join
    check_stripe("full run", LIMIT, 11, 4, 1'b1);
    if (model_by_check != 4'b1111) begin
      $error("full run: pages %b converged in the check pass, so the case is not reached", model_by_check);
      errors++;
    end

    // The input rises in the first iteration of a decode taken without it,
    // and the pages converge as before
    clear_records();
    model = new();
    load_pages(seed, 1'b1);
    fork
      decode_stripe(12, LIMIT);
      begin
        wait (first_commands.size() > 0);
        full_iter <= 1'b1;
      end
    join
    full_iter <= 1'b0;
    check_stripe("full run raised late", LIMIT, 12, 5, 1'b0);

    if (buf_full != 2'b00) begin
      $error("buffers not released: %b", buf_full);
      errors++;
    end

    $display("decode_control_tb L%0d: pages converged in the check pass %b, %0d errors", LANES, by_check,
             errors);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
