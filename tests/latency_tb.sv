// ============================================================================
// latency_tb.sv : engine and demapper latencies at the SRAM wrappers
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  import qlc_model_pkg::*;

  parameter int ENGINE_LATENCY = 7;
  parameter int DEMAPPER_LIMIT = 12;

  localparam bit [11:0] ADDR_CTRL   = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_COMMIT = 12'h010;
  localparam bit [11:0] ADDR_METRIC = 12'h080;

  localparam int  BIN_WORDS       = 192;
  localparam int  LLR_MAIN_WORDS  = 256;
  localparam int  LLR_TAIL_WORDS  = 32;
  localparam int  OWNER_ENGINE    = 0;
  localparam int  OWNER_DEMAPPER  = 1;
  localparam int  WATCHDOG_CYCLES = 400_000;
  localparam int  SHOWN           = 5;
  localparam real SIGMA           = 0.2;

  // ==========================================================================
  // Ports and device
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_apb  = 1'b0;
  logic         rst_core_n;
  logic         rst_apb_n;
  logic         bin_tvalid;
  logic         bin_tready;
  logic [63:0]  bin_tdata;
  logic         bin_tlast;
  logic         res_tvalid;
  logic [127:0] res_tdata;
  logic         res_tlast;
  logic         res_tuser;
  logic         irq;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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
    .res_tready  (1'b1),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser),
    .irq         (irq),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (4'hF),
    .apb_pprot   (3'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always begin
    #0.417 clk_core = 1'b1;
    #0.416 clk_core = 1'b0;
  end

  initial begin
    #3.217;
    forever begin
      #5.0 clk_apb = 1'b1;
      #5.0 clk_apb = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk_core)
    cycle++;

  // ==========================================================================
  // Wrapper ports and phases
  // ==========================================================================

  logic [3:0]      post_ce;
  logic [3:0]      post_we;
  logic [3:0][7:0] post_addr;
  logic [3:0][1:0] post_owner;
  logic [1:0]      bin_ce;
  logic [1:0]      bin_we;
  logic [1:0][7:0] bin_addr;
  logic            llr_main_ce;
  logic            llr_main_we;
  logic [7:0]      llr_main_addr;
  logic            llr_tail_ce;
  logic            llr_tail_we;
  logic [5:0]      llr_tail_addr;
  logic [1:0]      read_valid;
  logic [1:0]      read_page;
  logic [1:0]      read_pass;

  for (genvar p = 0; p < 4; p++) begin : g_post
    assign post_ce[p]   = dut.u_post[p].u_sram.ce;
    assign post_we[p]   = dut.u_post[p].u_sram.we;
    assign post_addr[p] = dut.u_post[p].u_sram.addr;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bins
    assign bin_ce[b]   = dut.u_bins[b].u_sram.ce;
    assign bin_we[b]   = dut.u_bins[b].u_sram.we;
    assign bin_addr[b] = dut.u_bins[b].u_sram.addr;
  end

  // An engine's read reaches its macro while the operation is in the
  // engine's second control stage.
  for (genvar e = 0; e < 2; e++) begin : g_engine
    assign read_valid[e] = dut.g_engine[e].u_engine.control[1].valid;
    assign read_page[e]  = dut.g_engine[e].u_engine.control[1].page;
    assign read_pass[e]  = dut.g_engine[e].u_engine.control[1].pass;
  end

  assign post_owner    = dut.post_owner;
  assign llr_main_ce   = dut.u_llr_main.ce;
  assign llr_main_we   = dut.u_llr_main.we;
  assign llr_main_addr = dut.u_llr_main.addr;
  assign llr_tail_ce   = dut.u_llr_tail.ce;
  assign llr_tail_we   = dut.u_llr_tail.we;
  assign llr_tail_addr = dut.u_llr_tail.addr;

  // ==========================================================================
  // Engine: pass-2 read to the write of the same word
  // ==========================================================================

  // Ports are sampled on the falling edge, so a request seen there is taken
  // by the macro at the next rising edge.
  longint pending_read [4][256][$];
  int     engine_reads;
  int     engine_lowest;
  int     engine_highest;
  int     engine_misses;
  bit     running;

  initial begin
    engine_reads   = 0;
    engine_lowest  = 1_000_000;
    engine_highest = -1;
    engine_misses  = 0;
    running        = 1'b0;
  end

  always @(negedge clk_core) begin
    int     latency;
    longint issued;
    if (running) begin
      for (int p = 0; p < 4; p++) begin
        if (post_owner[p] == 2'(OWNER_ENGINE) && post_ce[p] !== 1'b0) begin
          if ($isunknown({post_ce[p], post_we[p], post_addr[p]})) begin
            engine_misses++;
            $display("cycle %0d: page %0d posterior port unknown", cycle, p);
          end else if (!post_we[p]) begin
            if (read_valid[p / 2] && read_page[p / 2] == 1'(p % 2) && read_pass[p / 2]) begin
              pending_read[p][post_addr[p]].push_back(cycle);
              engine_reads++;
            end
          end else if (pending_read[p][post_addr[p]].size() == 0) begin
            engine_misses++;
            if (engine_misses <= SHOWN)
              $display("cycle %0d: page %0d word %0d written with no pass-2 read", cycle, p, post_addr[p]);
          end else begin
            issued  = pending_read[p][post_addr[p]].pop_front();
            latency = int'(cycle - issued);
            if (latency < engine_lowest)
              engine_lowest = latency;
            if (latency > engine_highest)
              engine_highest = latency;
            if (latency != ENGINE_LATENCY) begin
              engine_misses++;
              if (engine_misses <= SHOWN)
                $display("cycle %0d: page %0d word %0d written %0d cycles after its read", cycle, p,
                         post_addr[p], latency);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Demapper: first read of a cell to the last write of its results
  // ==========================================================================

  // A cell's reads are its bin word, its posterior words and its LLR word,
  // and its writes are its LLR word and the posterior words of the pages
  // that are not frozen. Every pass is judged when the next one starts and
  // at the end of the run.
  longint   first_read  [CELLS];
  longint   last_write  [CELLS];
  bit       llr_written [CELLS];
  bit [3:0] post_written [CELLS];
  bit       pass_open;
  bit [3:0] pass_frozen;
  int       demapper_passes;
  int       demapper_highest;
  int       demapper_worst_cell;
  int       demapper_misses;

  initial begin
    pass_open           = 1'b0;
    demapper_passes     = 0;
    demapper_highest    = -1;
    demapper_worst_cell = -1;
    demapper_misses     = 0;
  end

  function automatic void note_read(input int first_cell, input int count);
    for (int n = first_cell; n < first_cell + count && n < CELLS; n++)
      if (first_read[n] < 0)
        first_read[n] = cycle;
  endfunction

  function automatic void note_write(input int first_cell, input int count, input int page);
    for (int n = first_cell; n < first_cell + count && n < CELLS; n++) begin
      last_write[n] = cycle;
      if (page < 0)
        llr_written[n] = 1'b1;
      else
        post_written[n][page] = 1'b1;
    end
  endfunction

  function automatic void open_pass(input bit [3:0] frozen);
    for (int n = 0; n < CELLS; n++) begin
      first_read[n]   = -1;
      last_write[n]   = -1;
      llr_written[n]  = 1'b0;
      post_written[n] = '0;
    end
    pass_frozen = frozen;
    pass_open   = 1'b1;
  endfunction

  function automatic void close_pass();
    int latency;
    int incomplete;
    incomplete = 0;
    for (int n = 0; n < CELLS; n++) begin
      if (first_read[n] < 0 || !llr_written[n] || (post_written[n] | pass_frozen) != 4'hF) begin
        incomplete++;
        if (incomplete <= SHOWN)
          $display("demapper pass %0d: cell %0d read %0d, LLR written %0d, posteriors written %b", demapper_passes,
                   n, first_read[n] >= 0, llr_written[n], post_written[n]);
        continue;
      end
      latency = int'(last_write[n] - first_read[n]);
      if (latency > demapper_highest) begin
        demapper_highest    = latency;
        demapper_worst_cell = n;
      end
      if (latency > DEMAPPER_LIMIT) begin
        demapper_misses++;
        if (demapper_misses <= SHOWN)
          $display("demapper pass %0d: cell %0d written %0d cycles after its first read", demapper_passes, n,
                   latency);
      end
    end
    demapper_misses += incomplete;
    demapper_passes++;
    pass_open = 1'b0;
  endfunction

  always @(negedge clk_core) begin
    if (running) begin
      if (dut.dm_start === 1'b1) begin
        if (pass_open)
          close_pass();
        open_pass(dut.dm_first ? 4'h0 : dut.dm_frozen);
      end

      if (pass_open) begin
        for (int b = 0; b < 2; b++)
          if (bin_ce[b] === 1'b1 && bin_we[b] === 1'b0 && bin_addr[b] < BIN_WORDS)
            note_read(24 * int'(bin_addr[b]), 24);

        for (int p = 0; p < 4; p++)
          if (post_owner[p] == 2'(OWNER_DEMAPPER) && post_ce[p] === 1'b1) begin
            if (post_we[p] === 1'b0)
              note_read(32 * int'(post_addr[p]), 32);
            else
              note_write(32 * int'(post_addr[p]), 32, p);
          end

        if (llr_main_ce === 1'b1) begin
          if (llr_main_we === 1'b0)
            note_read(16 * int'(llr_main_addr), 16);
          else
            note_write(16 * int'(llr_main_addr), 16, -1);
        end

        if (llr_tail_ce === 1'b1 && llr_tail_addr < LLR_TAIL_WORDS) begin
          if (llr_tail_we === 1'b0)
            note_read(16 * (LLR_MAIN_WORDS + int'(llr_tail_addr)), 16);
          else
            note_write(16 * (LLR_MAIN_WORDS + int'(llr_tail_addr)), 16, -1);
        end
      end
    end
  end

  // ==========================================================================
  // Result packet
  // ==========================================================================

  int       result_beats = 0;
  bit       packet_done  = 1'b0;
  bit [3:0] converged    = '0;
  int       iterations [PAGES];

  always @(posedge clk_core) begin
    if (res_tvalid === 1'b1) begin
      result_beats++;
      if (res_tuser) begin
        converged[res_tdata[35:34]]  = res_tdata[28];
        iterations[res_tdata[35:34]] = int'(res_tdata[33:29]);
      end
      if (res_tlast)
        packet_done = 1'b1;
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  int errors = 0;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data);
    @(posedge clk_apb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1)
      @(posedge clk_apb);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      errors++;
      $display("APB %s of 0x%03h answered with pslverr", write ? "write" : "read", address);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  qlc_model  model;
  bit [63:0] seed = 64'd1;

  initial begin
    word_t     pages  [PAGES];
    bit [3:0]  levels [CELLS];
    real       sigmas [LEVELS];
    real       offsets [LEVELS];
    bin_t      reads  [CELLS];
    metric_t   metric [BINS][CANDIDATES];
    bit [31:0] status;

    model = new();
    for (int p = 0; p < PAGES; p++)
      pages[p] = model.encode(random_data(seed));
    for (int v = 0; v < LEVELS; v++) begin
      sigmas[v]  = SIGMA;
      offsets[v] = 0.0;
    end
    model.map_levels(pages, levels);
    model.read_cells(levels, offsets, sigmas, seed, reads);
    model.noise_metrics(SIGMA, 1.0, metric);

    // Resets
    rst_core_n  = 1'b0;
    rst_apb_n   = 1'b0;
    bin_tvalid  = 1'b0;
    bin_tdata   = '0;
    bin_tlast   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    repeat (24) @(posedge clk_core);
    @(posedge clk_apb);
    #2.0 rst_apb_n = 1'b1;
    repeat (7) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;
    repeat (16) @(posedge clk_core);
    running = 1'b1;

    // Limit, table and commit
    apb_write(ADDR_CTRL, 32'd16);
    for (int b = 0; b < BINS; b++)
      apb_write(ADDR_METRIC + 12'(4 * b), {10'h0, metric[b][2], 2'b0, metric[b][1], 2'b0, metric[b][0]});
    apb_write(ADDR_COMMIT, 32'd1);
    status = 32'h2;
    for (int tries = 0; tries < 400 && (status[1] || !status[3]); tries++)
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status);
    if (status[1] || !status[3]) begin
      errors++;
      $display("the table commit never completes, STATUS 0x%08h", status);
    end

    // One stripe
    for (int beat = 0; beat < STRIPE_BEATS; beat++) begin
      bin_tvalid <= 1'b1;
      bin_tdata  <= model.bin_beat(reads, beat, 4'h0);
      bin_tlast  <= beat == STRIPE_BEATS - 1;
      do
        @(posedge clk_core);
      while (bin_tready !== 1'b1);
    end
    bin_tvalid <= 1'b0;
    bin_tlast  <= 1'b0;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    string failures;

    wait (packet_done || cycle >= WATCHDOG_CYCLES);
    repeat (32) @(posedge clk_core);
    if (pass_open)
      close_pass();
    running = 1'b0;

    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 256; a++)
        if (pending_read[p][a].size() != 0) begin
          engine_misses += pending_read[p][a].size();
          $display("page %0d word %0d: %0d pass-2 reads never written", p, a, pending_read[p][a].size());
        end

    $display("stripe: %0d result beats, converged %b, iterations %0d %0d %0d %0d, %0d core cycles", result_beats,
             converged, iterations[0], iterations[1], iterations[2], iterations[3], cycle);
    $display("engine: %0d pass-2 reads, write after %0d to %0d cycles, %0d misses", engine_reads, engine_lowest,
             engine_highest, engine_misses);
    $display("demapper: %0d passes, worst cell %0d at %0d cycles, %0d misses", demapper_passes, demapper_worst_cell,
             demapper_highest, demapper_misses);
    $display("FIGURE engine_latency %0d", engine_highest);
    $display("FIGURE demapper_latency %0d", demapper_highest);

    failures = "";
    if (!packet_done)
      failures = {failures, $sformatf(" no result packet in %0d cycles;", WATCHDOG_CYCLES)};
    else if (converged != 4'hF)
      failures = {failures, " the stripe did not converge;"};
    if (errors != 0)
      failures = {failures, " APB errors;"};
    if (engine_reads == 0)
      failures = {failures, " no pass-2 read seen;"};
    if (engine_misses != 0 || engine_lowest != ENGINE_LATENCY || engine_highest != ENGINE_LATENCY)
      failures = {failures, $sformatf(" engine latency %0d to %0d, specification %0d;", engine_lowest,
                                      engine_highest, ENGINE_LATENCY)};
    if (demapper_passes == 0)
      failures = {failures, " no demapper pass seen;"};
    if (demapper_misses != 0 || demapper_highest > DEMAPPER_LIMIT)
      failures = {failures, $sformatf(" demapper latency %0d, specification at most %0d;", demapper_highest,
                                      DEMAPPER_LIMIT)};
    if (failures != "")
      failures = failures.substr(0, failures.len() - 2);
    if (failures == "") begin
      $display("PASS");
    end else begin
      $display("FAIL%s", failures);
      $error("latency check failed");
    end
    $finish;
  end

endmodule
