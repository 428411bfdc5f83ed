// ============================================================================
// engine_tb.sv : min-sum engine unit testbench at 32 and 16 lanes
// ============================================================================

module engine_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int POST_WORDS   = 144;
  localparam int REPORT_LIMIT = 8;
  localparam int TRACE_LINES  = 10;
  localparam int ITERATIONS   = 4;
  localparam int HISTORY      = 1 << 16;

  // ==========================================================================
  // Clock, reset and sequencing of the two benches
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #417 clk = !clk;

  int   cycle = 0;
  int   errors = 0;
  logic [1:0] go = 2'b00;
  logic [1:0] done = 2'b00;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // One bench for each lane count
  // ==========================================================================

  for (genvar g = 0; g < 2; g++) begin : g_bench

    localparam int LANES  = (g == 0) ? 32 : 16;
    localparam int ROWS   = 32 / LANES;
    localparam int PERIOD = 2 * ROWS;
    localparam int GROUP  = 8 * ROWS;

    // Flag latencies from the command cycle, as decode_control expects them
    localparam int PARITY_DELAY = (LANES == 32) ? 6 : 5;
    localparam int FLIP_DELAY   = (LANES == 32) ? 8 : 7;

    typedef struct {
      bit       slot;
      bit       page;
      bit       half;
      bit       pass;
      int       layer;
      int       position;
      bit       first_iteration;
      bit       check;
      bit [1:0] active;
      int       iteration;
    } plan_t;

    typedef struct {
      int       edge_index;
      int       iteration;
      int       layer;
      bit       check;
      bit [1:0] active;
    } check_t;

    // ------------------------------------------------------------------------
    // Unit and code table
    // ------------------------------------------------------------------------

    logic         cmd_slot = 1'b0;
    logic         cmd_page;
    logic         cmd_half;
    logic         cmd_pass;
    logic [3:0]   cmd_layer;
    logic [5:0]   cmd_position;
    logic [7:0]   cmd_column;
    logic [4:0]   cmd_delta;
    logic         cmd_first_iteration;
    logic         cmd_check;
    logic [1:0]   page_active = 2'b11;
    logic [1:0]   parity_fail;
    logic [1:0]   decision_flip;
    logic         post_a_ce;
    logic         post_a_we;
    logic [7:0]   post_a_addr;
    logic [223:0] post_a_wdata;
    logic [223:0] post_a_rdata;
    logic         post_b_ce;
    logic         post_b_we;
    logic [7:0]   post_b_addr;
    logic [223:0] post_b_wdata;
    logic [223:0] post_b_rdata;
    logic         edge_ce;
    logic         edge_we;
    logic [7:0]   edge_addr;
    logic [255:0] edge_wdata;
    logic [255:0] edge_rdata;
    logic [9:0]   table_index = '0;

    minsum_engine #(
      .LANES (LANES)
    ) u_engine (
      .clk                 (clk),
      .rst_n               (rst_n),
      .cmd_slot            (cmd_slot),
      .cmd_page            (cmd_page),
      .cmd_half            (cmd_half),
      .cmd_pass            (cmd_pass),
      .cmd_layer           (cmd_layer),
      .cmd_position        (cmd_position),
      .cmd_column          (cmd_column),
      .cmd_delta           (cmd_delta),
      .cmd_first_iteration (cmd_first_iteration),
      .cmd_check           (cmd_check),
      .page_active         (page_active),
      .parity_fail         (parity_fail),
      .decision_flip       (decision_flip),
      .post_a_ce           (post_a_ce),
      .post_a_we           (post_a_we),
      .post_a_addr         (post_a_addr),
      .post_a_wdata        (post_a_wdata),
      .post_a_rdata        (post_a_rdata),
      .post_b_ce           (post_b_ce),
      .post_b_we           (post_b_we),
      .post_b_addr         (post_b_addr),
      .post_b_wdata        (post_b_wdata),
      .post_b_rdata        (post_b_rdata),
      .edge_ce             (edge_ce),
      .edge_we             (edge_we),
      .edge_addr           (edge_addr),
      .edge_wdata          (edge_wdata),
      .edge_rdata          (edge_rdata)
    );

    code_table u_table (
      .clk     (clk),
      .advance (1'b1),
      .index   (table_index),
      .column  (cmd_column),
      .delta   (cmd_delta)
    );

    // ------------------------------------------------------------------------
    // Behavioural single-port memories
    // ------------------------------------------------------------------------

    // Read data is valid only in the cycle after the read and is replaced
    // by random bits at every other edge, so a late capture fails.
    logic [223:0] post_memory [2][256];
    logic [255:0] edge_memory [256];

    function automatic logic [255:0] noise();
      logic [255:0] value;
      for (int k = 0; k < 8; k++)
        value[32*k +: 32] = $urandom;
      return value;
    endfunction

    always @(posedge clk) begin
      if (post_a_ce && post_a_we)
        post_memory[0][post_a_addr] <= post_a_wdata;
      post_a_rdata <= (post_a_ce && !post_a_we) ? post_memory[0][post_a_addr] : noise();
      if (post_b_ce && post_b_we)
        post_memory[1][post_b_addr] <= post_b_wdata;
      post_b_rdata <= (post_b_ce && !post_b_we) ? post_memory[1][post_b_addr] : noise();
      if (edge_ce && edge_we)
        edge_memory[edge_addr] <= edge_wdata;
      edge_rdata <= (edge_ce && !edge_we) ? edge_memory[edge_addr] : noise();
    end

    // ------------------------------------------------------------------------
    // Command driver
    // ------------------------------------------------------------------------

    // The table index leads the command by one cycle, as in decode_control
    plan_t plan [$];
    plan_t pending;
    plan_t issued;
    int    layer_of   [HISTORY];
    int    iteration_of [HISTORY];

    initial begin
      pending.slot = 1'b0;
      issued.slot  = 1'b0;
    end

    always @(posedge clk) begin
      plan_t next;
      next.slot = 1'b0;
      if (plan.size() > 0)
        next = plan.pop_front();
      table_index <= next.slot ? 10'(qlc_code_pkg::DEGREE * next.layer + next.position) : 10'd0;
      pending     <= next;
      issued      <= pending;
      cmd_slot            <= pending.slot;
      cmd_page            <= pending.page;
      cmd_half            <= pending.half;
      cmd_pass            <= pending.pass;
      cmd_layer           <= 4'(pending.layer);
      cmd_position        <= 6'(pending.position);
      cmd_first_iteration <= pending.first_iteration;
      cmd_check           <= pending.check;
      if (pending.slot)
        page_active <= pending.active;
    end

    function automatic void add_gap(input int cycles);
      plan_t gap;
      gap.slot = 1'b0;
      for (int k = 0; k < cycles; k++)
        plan.push_back(gap);
    endfunction

    // Two whole-group stalls inside iteration 2 stand in for scoreboard holds
    function automatic void add_iteration(input int iteration, input bit check, input bit [1:0] active);
      plan_t s;
      for (int layer = 0; layer < qlc_code_pkg::LAYERS; layer++) begin
        for (int pass = 0; pass < 2; pass++) begin
          for (int position = 0; position < qlc_code_pkg::DEGREE; position++) begin
            if (iteration == 2 && layer == 5 && pass == 0 && position == 13)
              add_gap(GROUP);
            if (iteration == 2 && layer == 9 && pass == 1 && position == 0)
              add_gap(GROUP);
            for (int page = 0; page < 2; page++) begin
              for (int half = 0; half < ROWS; half++) begin
                s.slot            = 1'b1;
                s.page            = 1'(page);
                s.half            = 1'(half);
                s.pass            = 1'(pass);
                s.layer           = layer;
                s.position        = position;
                s.first_iteration = iteration == 1;
                s.check           = check;
                s.active          = active;
                s.iteration       = iteration;
                plan.push_back(s);
              end
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Port monitor
    // ------------------------------------------------------------------------

    int latency_min = 1000;
    int latency_max = 0;
    int latency_count = 0;
    int last_read [2][256];
    int first_command = -1;
    int trace_start = -1;
    int trace_lines = 0;
    bit [1:0] parity_seen [ITERATIONS+1][qlc_code_pkg::LAYERS];
    bit [1:0] flip_seen   [ITERATIONS+1][qlc_code_pkg::LAYERS];
    check_t checks [$];
    int bench_errors = 0;
    int checks_done = 0;
    int check_odd = 0;
    int check_even = 0;

    task automatic port_event(input int page, input logic ce, input logic we, input logic [7:0] address,
                              input int offset);
      int latency;
      int read_slot;
      int write_slot;
      read_slot  = (page == 0) ? 0 : PERIOD / 2;
      write_slot = (read_slot + 7) % PERIOD;
      if (ce && !we) begin
        last_read[page][address] = cycle;
        if (offset >= 0 && offset % PERIOD != read_slot) begin
          if (bench_errors < REPORT_LIMIT)
            $error("L%0d: page %0d read at slot %0d of %0d", LANES, page, offset % PERIOD, PERIOD);
          bench_errors++;
        end
      end
      if (ce && we) begin
        latency = cycle - last_read[page][address];
        latency_count++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (offset >= 0 && offset % PERIOD != write_slot) begin
          if (bench_errors < REPORT_LIMIT)
            $error("L%0d: page %0d write at slot %0d of %0d", LANES, page, offset % PERIOD, PERIOD);
          bench_errors++;
        end
      end
    endtask

    function automatic string port_text(input logic ce, input logic we, input logic [7:0] address);
      if (!ce)
        return "--       ";
      return $sformatf("%s %3d    ", we ? "write" : "read ", address);
    endfunction

    always @(posedge clk) begin
      int offset;
      int layer;

      if (cmd_slot) begin
        layer_of[cycle % HISTORY]     <= issued.layer;
        iteration_of[cycle % HISTORY] <= issued.iteration;
        if (first_command < 0 || (issued.layer == 0 && !cmd_pass && cmd_position == 0 && cmd_page == 0
                                  && cmd_half == 0))
          first_command <= cycle;
        if (cmd_pass && cmd_position == 6'd35 && cmd_page && cmd_half == 1'(ROWS - 1))
          checks.push_back('{cycle + FLIP_DELAY + 4, issued.iteration, issued.layer, issued.check, issued.active});
        if (issued.iteration == 1 && issued.layer == 0 && cmd_pass && cmd_position == 0 && trace_start < 0)
          trace_start <= cycle + 4;
      end

      // Slots count from the first command of the iteration, whose read is
      // one cycle later.
      offset = (first_command >= 0) ? cycle - first_command - 1 : -1;
      port_event(0, post_a_ce, post_a_we, post_a_addr, offset);
      port_event(1, post_b_ce, post_b_we, post_b_addr, offset);

      if (trace_start >= 0 && cycle >= trace_start && trace_lines < TRACE_LINES) begin
        $display("TRACE L%0d cycle %0d slot %0d  A: %s B: %s", LANES, cycle - trace_start, offset % PERIOD,
                 port_text(post_a_ce, post_a_we, post_a_addr), port_text(post_b_ce, post_b_we, post_b_addr));
        trace_lines++;
      end

      if (u_engine.read_a && u_engine.write_a || u_engine.read_b && u_engine.write_b) begin
        $error("L%0d: read and write meet on a posterior port", LANES);
        bench_errors++;
      end
      if (int'(u_engine.sign_read) + int'(u_engine.sign_write) + int'(u_engine.state_read)
          + int'(u_engine.state_write) > 1) begin
        $error("L%0d: edge memory requests meet", LANES);
        bench_errors++;
      end

      for (int p = 0; p < 2; p++) begin
        if (parity_fail[p]) begin
          layer = layer_of[(cycle - PARITY_DELAY) % HISTORY];
          parity_seen[iteration_of[(cycle - PARITY_DELAY) % HISTORY]][layer][p] = 1'b1;
        end
        if (decision_flip[p]) begin
          layer = layer_of[(cycle - FLIP_DELAY) % HISTORY];
          flip_seen[iteration_of[(cycle - FLIP_DELAY) % HISTORY]][layer][p] = 1'b1;
        end
      end

      if (checks.size() > 0 && checks[0].edge_index == cycle)
        check_layer(checks.pop_front());
    end

    // ------------------------------------------------------------------------
    // Layer check against the model
    // ------------------------------------------------------------------------

    // order[p][c] is the shift of the last layer that wrote word c
    qlc_model_pkg::qlc_model model;
    int order [2][POST_WORDS];

    // A check pass leaves the model's posteriors as they are and flags a
    // layer when any row has odd parity over the hard decisions.
    function automatic void check_parity(input int page, input int layer, inout bit parity_failed);
      bit row_parity;
      for (int row = 0; row < qlc_code_pkg::CIRCULANT; row++) begin
        row_parity = 1'b0;
        for (int position = 0; position < qlc_code_pkg::DEGREE; position++)
          row_parity ^= model.posterior[page][model.connection[layer][position][row]] < 0;
        if (row_parity)
          parity_failed = 1'b1;
      end
    endfunction

    task automatic check_layer(input check_t c);
      bit        parity_failed;
      bit        decision_changed;
      int        link;
      int        column;
      int        expected;
      int        actual;
      int        word_errors;

      for (int p = 0; p < 2; p++) begin
        if (!c.active[p])
          continue;
        parity_failed    = 1'b0;
        decision_changed = 1'b0;
        if (c.check) begin
          check_parity(p, c.layer, parity_failed);
          if (parity_failed)
            check_odd++;
          else
            check_even++;
        end else
          model.decode_layer(p, c.layer, c.iteration == 1, parity_failed, decision_changed);
        for (int position = 0; position < qlc_code_pkg::DEGREE; position++) begin
          link = model.connection[c.layer][position][0];
          order[p][link / 32] = link % 32;
        end
        if (parity_seen[c.iteration][c.layer][p] != parity_failed
            || flip_seen[c.iteration][c.layer][p] != decision_changed) begin
          if (bench_errors < REPORT_LIMIT)
            $error("L%0d: iteration %0d layer %0d page %0d flags parity %0d flip %0d, model %0d %0d",
                   LANES, c.iteration, c.layer, p, parity_seen[c.iteration][c.layer][p],
                   flip_seen[c.iteration][c.layer][p], parity_failed, decision_changed);
          bench_errors++;
        end
      end

      for (int p = 0; p < 2; p++) begin
        word_errors = 0;
        for (column = 0; column < POST_WORDS; column++) begin
          for (int lane = 0; lane < 32; lane++) begin
            expected = model.posterior[p][32*column + (lane + order[p][column]) % 32];
            actual   = int'($signed(post_memory[p][column][7*lane +: 7]));
            if (actual != expected) begin
              if (bench_errors < REPORT_LIMIT)
                $error("L%0d: iteration %0d layer %0d page %0d word %0d lane %0d is %0d, model %0d",
                       LANES, c.iteration, c.layer, p, column, lane, actual, expected);
              bench_errors++;
              word_errors++;
            end
          end
        end
        checks_done++;
      end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    initial begin
      bit [63:0] seed;
      bit [63:0] value;
      int        p0;

      wait (go[g]);
      seed = 64'h5151_4c44_0000_0001 + 64'(g);
      model = new();

      // Page A is a noisy all-zero word, page B is uniform noise
      for (int n = 0; n < qlc_model_pkg::CELLS; n++) begin
        value = qlc_model_pkg::next_random(seed);
        if (value[9:0] < 10'd40)
          p0 = -1 - int'(value[13:10]) % 10;
        else
          p0 = 5 + int'(value[20:14]) % 26;
        model.posterior[0][n] = p0;
        value = qlc_model_pkg::next_random(seed);
        model.posterior[1][n] = int'(value[5:0]) % 41 - 20;
      end
      for (int c = 0; c < POST_WORDS; c++) begin
        for (int lane = 0; lane < 32; lane++) begin
          post_memory[0][c][7*lane +: 7] = 7'(model.posterior[0][32*c + lane]);
          post_memory[1][c][7*lane +: 7] = 7'(model.posterior[1][32*c + lane]);
        end
        order[0][c] = 0;
        order[1][c] = 0;
      end
      for (int w = 0; w < 256; w++)
        edge_memory[w] = noise();

      add_iteration(1, 1'b0, 2'b11);
      add_gap(40);
      add_iteration(2, 1'b0, 2'b11);
      add_gap(37);
      add_iteration(3, 1'b0, 2'b10);
      add_gap(11);

      // Page A becomes a codeword of mixed magnitudes before the check pass,
      // written in the lane order that its words now have.
      wait (plan.size() == 0 && checks.size() == 0);
      for (int n = 0; n < qlc_model_pkg::CELLS; n++) begin
        if (model.posterior[0][n] < 0)
          model.posterior[0][n] = -model.posterior[0][n];
      end
      for (int c = 0; c < POST_WORDS; c++) begin
        for (int lane = 0; lane < 32; lane++)
          post_memory[0][c][7*lane +: 7] = 7'(model.posterior[0][32*c + (lane + order[0][c]) % 32]);
      end
      add_iteration(4, 1'b1, 2'b11);
      add_gap(30);

      wait (plan.size() == 0 && checks.size() == 0);
      repeat (4) @(posedge clk);

      if (latency_count == 0 || latency_min != 7 || latency_max != 7) begin
        $error("L%0d: read-to-write latency %0d to %0d over %0d writes, expected 7", LANES, latency_min,
               latency_max, latency_count);
        bench_errors++;
      end
      if (check_odd == 0 || check_even == 0) begin
        $error("L%0d: check pass saw %0d odd and %0d even layers, expected both kinds", LANES, check_odd,
               check_even);
        bench_errors++;
      end
      $display("FIGURE engine_latency_%0d %0d", LANES, latency_max);
      $display("engine_tb L%0d: check pass %0d odd and %0d even layers", LANES, check_odd, check_even);
      $display("engine_tb L%0d: %0d layer checks, %0d writes, %0d errors", LANES, checks_done,
               latency_count, bench_errors);
      errors += bench_errors;
      done[g] = 1'b1;
    end

  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    go[0] = 1'b1;
    wait (done[0]);
    go[1] = 1'b1;
    wait (done[1]);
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
