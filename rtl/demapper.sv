// ============================================================================
// demapper.sv : eight-cell max-log demapper, LLR and posterior pass
// ============================================================================

module demapper (
  input  logic                  clk,
  input  logic                  rst_n,

  // Pass control
  input  logic                  dm_start,
  input  logic                  dm_first,
  input  logic [3:0]            dm_frozen,
  output logic                  dm_done,

  // Metric table bank
  input  logic [575:0]          dm_table,

  // Bin buffer read port
  output logic                  bin_rd_en,
  output logic [7:0]            bin_rd_addr,
  input  logic [127:0]          bin_rd_data,

  // Posterior ports
  output logic [3:0]            post_ce,
  output logic [3:0]            post_we,
  output logic [3:0][7:0]       post_addr,
  output logic [3:0][223:0]     post_wdata,
  input  logic [3:0][223:0]     post_rdata,

  // LLR ports
  output logic                  llr_main_ce,
  output logic                  llr_main_we,
  output logic [7:0]            llr_main_addr,
  output logic [255:0]          llr_main_wdata,
  input  logic [255:0]          llr_main_rdata,

  output logic                  llr_tail_ce,
  output logic                  llr_tail_we,
  output logic [5:0]            llr_tail_addr,
  output logic [255:0]          llr_tail_wdata,
  input  logic [255:0]          llr_tail_rdata
);

  localparam logic [9:0] LAST_STEP        = 10'd583;
  localparam logic [9:0] LAST_POST_READ   = 10'd573;
  localparam logic [9:0] FIRST_POST_WRITE = 10'd10;
  localparam logic [9:0] LAST_LLR_READ    = 10'd574;
  localparam logic [9:0] FIRST_LLR_WRITE  = 10'd7;
  localparam logic [9:0] LAST_LLR_WRITE   = 10'd581;
  localparam logic [8:0] FIRST_TAIL_WORD  = 9'd256;
  localparam logic [7:0] BIN_WORDS        = 8'd192;

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  logic       busy;
  logic [9:0] step;
  logic [1:0] bin_phase;
  logic [7:0] bin_word;
  logic       pass_first;
  logic [3:0] pass_frozen;
  logic       bin_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      bin_phase <= '0;
      bin_word <= '0;
      pass_first <= 1'b0;
      pass_frozen <= '0;
      dm_done <= 1'b0;
    end else begin
      dm_done <= busy && step == LAST_STEP;
      if (!busy) begin
        if (dm_start) begin
          busy <= 1'b1;
          step <= '0;
          bin_phase <= '0;
          bin_word <= '0;
          pass_first <= dm_first;
          pass_frozen <= dm_first ? 4'b0000 : dm_frozen;
        end
      end else begin
        step <= step + 10'd1;
        bin_phase <= bin_phase == 2'd2 ? 2'd0 : bin_phase + 2'd1;
        if (bin_read)
          bin_word <= bin_word + 8'd1;
        if (step == LAST_STEP)
          busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  // Group g (cells 8g to 8g + 7) is in the bottom slices of the read-hold
  // registers at step g + 4. It enters the LLR write-assembly at g + 7 and the
  // posterior write-assembly at g + 8. A request decided at step n is held in
  // the port registers at n + 1 and sampled by the macro at the edge after:
  //
  //   access            decided at    sampled at    word
  //   posterior read    4c + 1        4c + 3        c
  //   posterior write   4c + 10       4c + 12       c
  //   LLR read          2w            2w + 2        w
  //   LLR write         2w + 7        2w + 9        w
  //   bin read          3w + 1        3w + 3        w
  //
  // Reads and writes of one macro therefore never meet. The LLR read-to-write
  // distance is 7, odd, so the two alternate on the LLR macros.

  logic       post_read;
  logic       post_write;
  logic [7:0] post_read_column;
  logic [7:0] post_write_column;
  logic       llr_read;
  logic       llr_write;
  logic [8:0] llr_read_word;
  logic [8:0] llr_write_word;
  logic       llr_read_tail;
  logic       llr_write_tail;

  always_comb begin
    post_read = busy && !pass_first && step[1:0] == 2'd1 && step <= LAST_POST_READ;
    post_write = busy && step[1:0] == 2'd2 && step >= FIRST_POST_WRITE;
    post_read_column = step[9:2];
    post_write_column = step[9:2] - 8'd2;
    llr_read = busy && !pass_first && !step[0] && step <= LAST_LLR_READ;
    llr_write = busy && step[0] && step >= FIRST_LLR_WRITE && step <= LAST_LLR_WRITE;
    llr_read_word = step[9:1];
    llr_write_word = step[9:1] - 9'd3;
    llr_read_tail = llr_read_word >= FIRST_TAIL_WORD;
    llr_write_tail = llr_write_word >= FIRST_TAIL_WORD;
    bin_read = busy && bin_phase == 2'd1 && bin_word < BIN_WORDS;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_ce <= '0;
      post_we <= '0;
      llr_main_ce <= 1'b0;
      llr_main_we <= 1'b0;
      llr_tail_ce <= 1'b0;
      llr_tail_we <= 1'b0;
      bin_rd_en <= 1'b0;
    end else begin
      post_ce <= {4{post_read}} | ({4{post_write}} & ~pass_frozen);
      post_we <= {4{post_write}} & ~pass_frozen;
      llr_main_ce <= (llr_read && !llr_read_tail) || (llr_write && !llr_write_tail);
      llr_main_we <= llr_write && !llr_write_tail;
      llr_tail_ce <= (llr_read && llr_read_tail) || (llr_write && llr_write_tail);
      llr_tail_we <= llr_write && llr_write_tail;
      bin_rd_en <= bin_read;
    end
  end

  // One address register per macro, so that each can be placed at its macro.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      post_addr[p] <= post_write ? post_write_column : post_read_column;
    llr_main_addr <= llr_write ? llr_write_word[7:0] : llr_read_word[7:0];
    llr_tail_addr <= llr_write ? llr_write_word[5:0] : llr_read_word[5:0];
    bin_rd_addr <= bin_word;
  end

  // ==========================================================================
  // Read-hold registers
  // ==========================================================================

  // Each hold shifts one group towards slice 0 every step, so slice 0 is the
  // group being demapped. The top slice is only read the step after a load
  // and takes the read data every step without a select.
  logic [3:0][3:0][55:0] post_hold;
  logic [2:0][39:0]      bin_hold;
  logic [3:0][31:0]      llr_hold_low;
  logic [3:0][31:0]      llr_hold_high;
  logic [3:0][31:0]      llr_group;
  logic                  llr_from_tail;
  logic [255:0]          llr_rdata;
  logic [3:0]            post_hold_load;
  logic                  bin_hold_load;
  logic                  llr_hold_load;

  // Load strobes are registered, one for each macro, because each drives a
  // few hundred register selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_hold_load <= '0;
      bin_hold_load <= 1'b0;
      llr_hold_load <= 1'b0;
      llr_from_tail <= 1'b0;
    end else begin
      post_hold_load <= {4{step[1:0] == 2'd2}};
      bin_hold_load <= bin_phase == 2'd2;
      llr_hold_load <= step[0];
      llr_from_tail <= llr_tail_ce && !llr_tail_we;
    end
  end

  assign llr_rdata = llr_from_tail ? llr_tail_rdata : llr_main_rdata;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      post_hold[p][3] <= post_rdata[p][168 +: 56];
      for (int s = 0; s < 3; s++)
        post_hold[p][s] <= post_hold_load[p] ? post_rdata[p][56 * s +: 56] : post_hold[p][s + 1];
    end
    bin_hold[2] <= bin_rd_data[80 +: 40];
    for (int s = 0; s < 2; s++)
      bin_hold[s] <= bin_hold_load ? bin_rd_data[40 * s +: 40] : bin_hold[s + 1];
    for (int p = 0; p < 4; p++) begin
      llr_hold_high[p] <= llr_rdata[64 * p + 32 +: 32];
      llr_hold_low[p] <= llr_hold_load ? llr_rdata[64 * p +: 32] : llr_hold_high[p];
      llr_group[p] <= llr_hold_low[p];
    end
  end

  // ==========================================================================
  // Cell datapaths
  // ==========================================================================

  logic [3:0][55:0] post_group;
  logic [3:0][31:0] llr_top;

  for (genvar i = 0; i < 8; i++) begin : g_cell
    logic [3:0][6:0] post_in;
    logic [3:0][3:0] llr_in;
    logic [3:0][3:0] llr_next;
    logic [3:0][6:0] post_next;

    for (genvar p = 0; p < 4; p++) begin : g_page
      assign post_in[p] = post_hold[p][0][7 * i +: 7];
      assign llr_in[p] = llr_group[p][4 * i +: 4];
      assign post_group[p][7 * i +: 7] = post_next[p];
      assign llr_top[p][4 * i +: 4] = llr_next[p];
    end

    demap_cell u_cell (
      .clk          (clk),
      .first        (pass_first),
      .frozen       (pass_frozen),
      .metric_table (dm_table),
      .bin          (bin_hold[0][5 * i +: 5]),
      .post         (post_in),
      .llr          (llr_in),
      .llr_next     (llr_next),
      .post_next    (post_next)
    );
  end

  // ==========================================================================
  // Write-assembly registers
  // ==========================================================================

  // Both assemblies shift one group in every step. A posterior word is
  // complete after its fourth group and an LLR word after its second, on the
  // step when its write request is registered.
  logic [3:0][31:0] llr_bottom;
  logic [255:0]     llr_word;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      post_wdata[p] <= {post_group[p], post_wdata[p][223:56]};
      llr_bottom[p] <= llr_top[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++)
      llr_word[64 * p +: 64] = {llr_top[p], llr_bottom[p]};
    llr_main_wdata = llr_word;
    llr_tail_wdata = llr_word;
  end

endmodule
