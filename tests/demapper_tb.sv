// ============================================================================
// demapper_tb.sv : demapper unit testbench with behavioural memories
// ============================================================================

module demapper_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CELLS         = 4608;
  localparam int POST_WORDS    = 144;
  localparam int LLR_WORDS     = 288;
  localparam int BIN_WORDS     = 192;
  parameter  int LATENCY_LIMIT = 12;
  localparam int REPORT_LIMIT  = 10;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #417 clk = !clk;

  logic                  dm_start = 1'b0;
  logic                  dm_first = 1'b0;
  logic [3:0]            dm_frozen = '0;
  logic                  dm_done;
  logic [575:0]          dm_table;
  logic                  bin_rd_en;
  logic [7:0]            bin_rd_addr;
  logic [127:0]          bin_rd_data;
  logic [3:0]            post_ce;
  logic [3:0]            post_we;
  logic [3:0][7:0]       post_addr;
  logic [3:0][223:0]     post_wdata;
  logic [3:0][223:0]     post_rdata;
  logic                  llr_main_ce;
  logic                  llr_main_we;
  logic [7:0]            llr_main_addr;
  logic [255:0]          llr_main_wdata;
  logic [255:0]          llr_main_rdata;
  logic                  llr_tail_ce;
  logic                  llr_tail_we;
  logic [5:0]            llr_tail_addr;
  logic [255:0]          llr_tail_wdata;
  logic [255:0]          llr_tail_rdata;

  demapper u_demapper (.*);

  // ==========================================================================
  // Behavioural single-port memories
  // ==========================================================================

  // Read data is valid only in the cycle after the read. It is replaced by
  // random bits at every other edge, so a unit that reads it late fails.
  logic [127:0] bin_memory [256];
  logic [223:0] post_memory [4][256];
  logic [255:0] llr_main_memory [256];
  logic [255:0] llr_tail_memory [64];

  function automatic logic [255:0] noise();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  always @(posedge clk) begin
    bin_rd_data <= bin_rd_en ? bin_memory[bin_rd_addr] : 128'(noise());
    for (int p = 0; p < 4; p++) begin
      post_rdata[p] <= (post_ce[p] && !post_we[p]) ? post_memory[p][post_addr[p]] : 224'(noise());
      if (post_ce[p] && post_we[p])
        post_memory[p][post_addr[p]] <= post_wdata[p];
    end
    llr_main_rdata <= (llr_main_ce && !llr_main_we) ? llr_main_memory[llr_main_addr] : noise();
    if (llr_main_ce && llr_main_we)
      llr_main_memory[llr_main_addr] <= llr_main_wdata;
    llr_tail_rdata <= (llr_tail_ce && !llr_tail_we) ? llr_tail_memory[llr_tail_addr] : noise();
    if (llr_tail_ce && llr_tail_we)
      llr_tail_memory[llr_tail_addr] <= llr_tail_wdata;
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  int errors = 0;
  int edge_count = 0;
  int first_read [CELLS];
  int first_update_read [CELLS];
  int last_write [CELLS];
  int post_reads [4][POST_WORDS];
  int post_writes [4][POST_WORDS];
  int llr_reads [LLR_WORDS];
  int llr_writes [LLR_WORDS];
  int bin_reads [BIN_WORDS];
  int pass_cycles;
  int latency_worst = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic void clear_monitor();
    for (int n = 0; n < CELLS; n++) begin
      first_read[n] = -1;
      first_update_read[n] = -1;
      last_write[n] = -1;
    end
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < POST_WORDS; c++) begin
        post_reads[p][c] = 0;
        post_writes[p][c] = 0;
      end
    for (int w = 0; w < LLR_WORDS; w++) begin
      llr_reads[w] = 0;
      llr_writes[w] = 0;
    end
    for (int w = 0; w < BIN_WORDS; w++)
      bin_reads[w] = 0;
  endfunction

  // Bin reads count towards the latency, but are also left out of a second
  // figure that covers only the words that are read and written back.
  function automatic void note_read(input int first_cell, input int count, input bit update);
    for (int n = first_cell; n < first_cell + count; n++) begin
      if (first_read[n] < 0 || edge_count < first_read[n])
        first_read[n] = edge_count;
      if (update && (first_update_read[n] < 0 || edge_count < first_update_read[n]))
        first_update_read[n] = edge_count;
    end
  endfunction

  function automatic void note_write(input int first_cell, input int count);
    for (int n = first_cell; n < first_cell + count; n++)
      if (edge_count > last_write[n])
        last_write[n] = edge_count;
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n) begin
      if ($isunknown({bin_rd_en, post_ce, llr_main_ce, llr_tail_ce}))
        fail("unknown chip enable");
      if (bin_rd_en && $isunknown(bin_rd_addr))
        fail("unknown bin address");
      for (int p = 0; p < 4; p++)
        if (post_ce[p] && $isunknown({post_we[p], post_addr[p]}))
          fail($sformatf("unknown posterior %0d request", p));
        else if (post_ce[p] && post_we[p] && $isunknown(post_wdata[p]))
          fail($sformatf("unknown posterior %0d write data", p));
      if (llr_main_ce && $isunknown({llr_main_we, llr_main_addr}))
        fail("unknown LLR main request");
      else if (llr_main_ce && llr_main_we && $isunknown(llr_main_wdata))
        fail("unknown LLR main write data");
      if (llr_tail_ce && $isunknown({llr_tail_we, llr_tail_addr}))
        fail("unknown LLR tail request");
      else if (llr_tail_ce && llr_tail_we && $isunknown(llr_tail_wdata))
        fail("unknown LLR tail write data");
      if (bin_rd_en) begin
        if (int'(bin_rd_addr) >= BIN_WORDS)
          fail($sformatf("bin read of word %0d", bin_rd_addr));
        else begin
          bin_reads[bin_rd_addr]++;
          note_read(24 * bin_rd_addr, 24, 1'b0);
        end
      end
      for (int p = 0; p < 4; p++)
        if (post_ce[p]) begin
          if (int'(post_addr[p]) >= POST_WORDS)
            fail($sformatf("page %0d access to posterior word %0d", p, post_addr[p]));
          else if (post_we[p]) begin
            post_writes[p][post_addr[p]]++;
            note_write(32 * post_addr[p], 32);
          end else begin
            post_reads[p][post_addr[p]]++;
            note_read(32 * post_addr[p], 32, 1'b1);
          end
        end
      if (llr_main_ce) begin
        if (llr_main_we) begin
          llr_writes[int'(llr_main_addr)]++;
          note_write(16 * llr_main_addr, 16);
        end else begin
          llr_reads[int'(llr_main_addr)]++;
          note_read(16 * llr_main_addr, 16, 1'b1);
        end
      end
      if (llr_tail_ce) begin
        if (int'(llr_tail_addr) >= LLR_WORDS - 256)
          fail($sformatf("LLR tail access to address %0d", llr_tail_addr));
        else if (llr_tail_we) begin
          llr_writes[256 + int'(llr_tail_addr)]++;
          note_write(16 * (256 + int'(llr_tail_addr)), 16);
        end else begin
          llr_reads[256 + int'(llr_tail_addr)]++;
          note_read(16 * (256 + int'(llr_tail_addr)), 16, 1'b1);
        end
      end
    end
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  int metric [32][3];
  int bin_of [CELLS];
  int post_expected [4][CELLS];
  int llr_expected [4][CELLS];

  function automatic int clip(input int value, input int limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int positive(input int value);
    return value > 0 ? value : 0;
  endfunction

  function automatic void demap_reference(input bit first, input bit [3:0] frozen);
    int          extrinsic [4];
    int          updated [4];
    int          centre;
    int          score;
    int          best [2];
    bit          seen [2];
    logic [3:0]  code;

    for (int n = 0; n < CELLS; n++) begin
      centre = clip(int'(bin_of[n] >> 1), 14);
      if (centre < 1)
        centre = 1;
      for (int q = 0; q < 4; q++)
        extrinsic[q] = first ? 0 : clip(post_expected[q][n] - llr_expected[q][n], 31);
      for (int p = 0; p < 4; p++) begin
        seen[0] = 1'b0;
        seen[1] = 1'b0;
        for (int k = 0; k < 3; k++) begin
          code = 4'(centre - 1 + k);
          code = code ^ (code >> 1);
          score = metric[bin_of[n]][k];
          for (int q = 0; q < 4; q++)
            if (q != p)
              score += code[q] ? positive(extrinsic[q]) : positive(-extrinsic[q]);
          if (!seen[code[p]] || score < best[code[p]])
            best[code[p]] = score;
          seen[code[p]] = 1'b1;
        end
        if (!seen[1])
          updated[p] = 7;
        else if (!seen[0])
          updated[p] = -7;
        else
          updated[p] = clip(best[1] - best[0], 7);
      end
      for (int p = 0; p < 4; p++)
        if (first) begin
          post_expected[p][n] = updated[p];
          llr_expected[p][n] = updated[p];
        end else if (!frozen[p]) begin
          post_expected[p][n] = clip(post_expected[p][n] - llr_expected[p][n] + updated[p], 63);
          llr_expected[p][n] = updated[p];
        end
    end
  endfunction

  // ==========================================================================
  // Memory images
  // ==========================================================================

  function automatic int post_cell(input int p, input int n);
    logic [6:0] field;
    field = post_memory[p][n / 32][7 * (n % 32) +: 7];
    return int'(signed'(field));
  endfunction

  function automatic int llr_cell(input int p, input int n);
    logic [255:0] word;
    logic [3:0]   field;
    word = (n / 16 < 256) ? llr_main_memory[n / 16] : llr_tail_memory[n / 16 - 256];
    field = word[64 * p + 4 * (n % 16) +: 4];
    return int'(signed'(field));
  endfunction

  function automatic void load_bins_and_table();
    for (int w = 0; w < 256; w++)
      bin_memory[w] = '0;
    for (int n = 0; n < CELLS; n++) begin
      bin_of[n] = $urandom_range(31);
      bin_memory[n / 24][5 * (n % 24) +: 5] = 5'(bin_of[n]);
    end
    for (int b = 0; b < 32; b++)
      for (int k = 0; k < 3; k++) begin
        metric[b][k] = $urandom_range(63);
        dm_table[18 * b + 6 * k +: 6] = 6'(metric[b][k]);
      end
  endfunction

  // Legal starting values, with P and L drawn so that P - L often saturates.
  function automatic void load_state();
    logic [223:0] post_word;
    logic [255:0] llr_word;
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < CELLS; n++) begin
        post_expected[p][n] = $urandom_range(126) - 63;
        llr_expected[p][n] = $urandom_range(14) - 7;
      end
    for (int c = 0; c < 256; c++)
      for (int p = 0; p < 4; p++) begin
        post_word = 224'(noise());
        if (c < POST_WORDS)
          for (int j = 0; j < 32; j++)
            post_word[7 * j +: 7] = 7'(post_expected[p][32 * c + j]);
        post_memory[p][c] = post_word;
      end
    for (int w = 0; w < LLR_WORDS; w++) begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 16; i++)
          llr_word[64 * p + 4 * i +: 4] = 4'(llr_expected[p][16 * w + i]);
      if (w < 256)
        llr_main_memory[w] = llr_word;
      else
        llr_tail_memory[w - 256] = llr_word;
    end
  endfunction

  function automatic void load_noise();
    for (int c = 0; c < 256; c++)
      for (int p = 0; p < 4; p++)
        post_memory[p][c] = 224'(noise());
    for (int w = 0; w < 256; w++)
      llr_main_memory[w] = noise();
    for (int w = 0; w < 64; w++)
      llr_tail_memory[w] = noise();
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void check_pass(input string name, input bit first, input bit [3:0] frozen);
    int latency;
    int update_latency;
    int mismatches;

    mismatches = 0;
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < CELLS; n++) begin
        if (post_cell(p, n) != post_expected[p][n] || llr_cell(p, n) != llr_expected[p][n]) begin
          mismatches++;
          fail($sformatf("%s page %0d cell %0d bin %0d: P %0d L %0d, expected P %0d L %0d", name, p, n,
                         bin_of[n], post_cell(p, n), llr_cell(p, n), post_expected[p][n], llr_expected[p][n]));
        end
      end

    for (int p = 0; p < 4; p++)
      for (int c = 0; c < POST_WORDS; c++) begin
        if (post_reads[p][c] != (first ? 0 : 1))
          fail($sformatf("%s posterior %0d word %0d read %0d times", name, p, c, post_reads[p][c]));
        if (post_writes[p][c] != (frozen[p] && !first ? 0 : 1))
          fail($sformatf("%s posterior %0d word %0d written %0d times", name, p, c, post_writes[p][c]));
      end
    for (int w = 0; w < LLR_WORDS; w++) begin
      if (llr_reads[w] != (first ? 0 : 1))
        fail($sformatf("%s LLR word %0d read %0d times", name, w, llr_reads[w]));
      if (llr_writes[w] != 1)
        fail($sformatf("%s LLR word %0d written %0d times", name, w, llr_writes[w]));
    end
    for (int w = 0; w < BIN_WORDS; w++)
      if (bin_reads[w] != 1)
        fail($sformatf("%s bin word %0d read %0d times", name, w, bin_reads[w]));

    latency = 0;
    update_latency = 0;
    for (int n = 0; n < CELLS; n++) begin
      if (first_read[n] >= 0 && last_write[n] - first_read[n] > latency)
        latency = last_write[n] - first_read[n];
      if (first_update_read[n] >= 0 && last_write[n] - first_update_read[n] > update_latency)
        update_latency = last_write[n] - first_update_read[n];
    end
    if (latency > latency_worst)
      latency_worst = latency;

    $display("%s: first %0b frozen %4b, %0d cells differ, %0d cycles from start to done, latency %0d (%0d without bin reads)",
             name, first, frozen, mismatches, pass_cycles, latency, update_latency);
  endfunction

  // ==========================================================================
  // Passes
  // ==========================================================================

  // The start pulse is driven after a falling edge. With overlap set it is
  // driven in the cycle of the previous pass's done pulse. With stray set a
  // second start pulse, which must be ignored, comes in mid-pass. The pass
  // length is counted from the cycle of the start pulse to the cycle of the
  // done pulse.
  task automatic run_pass(input string name, input bit first, input bit [3:0] frozen, input bit overlap,
                          input bit stray);
    if (!overlap)
      @(negedge clk);
    clear_monitor();
    dm_start = 1'b1;
    dm_first = first;
    dm_frozen = frozen;
    pass_cycles = 0;
    do begin
      @(negedge clk);
      pass_cycles++;
      dm_start = stray && pass_cycles == 100;
      dm_first = stray ? !first : 1'bx;
      dm_frozen = stray ? ~frozen : 4'bxxxx;
    end while (!dm_done && pass_cycles < 1000);
    if (!dm_done)
      fail($sformatf("%s: no done pulse", name));
    demap_reference(first, frozen);
    check_pass(name, first, frozen);
  endtask

  logic done_before = 1'b0;

  always @(posedge clk) begin
    done_before <= dm_done;
    if (dm_done && done_before)
      fail("done longer than one cycle");
  end

  initial begin
    bit [3:0] frozen;

    load_bins_and_table();
    load_noise();
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // First pass over memories that hold noise, with a frozen mask that the
    // unit must ignore
    frozen = 4'($urandom);
    run_pass("first", 1'b1, frozen, 1'b0, 1'b0);

    // Later passes from random states
    load_state();
    frozen = 4'($urandom_range(14, 1));
    run_pass("random", 1'b0, frozen, 1'b0, 1'b0);
    run_pass("chained", 1'b0, 4'b0000, 1'b1, 1'b1);
    run_pass("all frozen", 1'b0, 4'b1111, 1'b0, 1'b0);

    // Reset in mid-pass, then a pass with a new table that starts in the
    // first cycle after the reset
    @(negedge clk);
    dm_start = 1'b1;
    dm_first = 1'b0;
    dm_frozen = 4'b0000;
    @(negedge clk);
    dm_start = 1'b0;
    repeat (300)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (bin_rd_en || post_ce != 4'b0000 || llr_main_ce || llr_tail_ce || dm_done)
        fail("memory access or done in reset");
    end
    load_bins_and_table();
    load_state();
    rst_n = 1'b1;
    frozen = 4'($urandom_range(14, 1));
    run_pass("after reset", 1'b0, frozen, 1'b1, 1'b0);

    $display("FIGURE demapper_latency %0d", latency_worst);
    $display("FIGURE demapper_pass_cycles %0d", pass_cycles);
    if (latency_worst > LATENCY_LIMIT)
      fail($sformatf("latency %0d exceeds %0d", latency_worst, LATENCY_LIMIT));
    if (errors > 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
