// ============================================================================
// apb_regs.sv : APB4 registers, metric table and core crossings
// ============================================================================

module apb_regs (
  // APB side
  input  logic         clk_apb,
  input  logic         apb_rst_n,
  input  logic         apb_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Core side
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         apb_port_rst_n,
  output logic [4:0]   iter_limit,
  output logic         full_iter_core,
  input  logic         packet_done,
  output logic         irq,

  // Table commit
  output logic         table_request,
  input  logic         table_ack,
  input  logic         need_table,
  output logic [575:0] table_data,
  output logic [7:0]   table_generation
);

  // The ID register reads 0x514C44 above the version byte, which comes from
  // the tie cells of the version module (specification section 11).
  localparam logic [23:0] ID_VALUE      = 24'h514C_44;
  localparam logic [4:0]  LIMIT_DEFAULT = 5'd16;
  localparam logic [4:0]  LIMIT_MAX     = 5'd16;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CTRL       = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_COMMIT     = 10'h004;
  localparam logic [4:0] METRIC_BLOCK    = 5'h01;

  // ==========================================================================
  // APB side
  // ==========================================================================

  // Crossings into the APB domain
  logic cfg_ack_apb;
  logic table_ack_apb;
  logic cfg_valid_apb;
  logic need_table_apb;
  logic irq_pending_apb;

  logic cfg_ack;
  logic cfg_valid;
  logic irq_pending;

  sync_cell u_cfg_ack_sync (
    .clk (clk_apb),
    .d   (cfg_ack),
    .q   (cfg_ack_apb)
  );

  sync_cell u_table_ack_sync (
    .clk (clk_apb),
    .d   (table_ack),
    .q   (table_ack_apb)
  );

  sync_cell u_cfg_valid_sync (
    .clk (clk_apb),
    .d   (cfg_valid),
    .q   (cfg_valid_apb)
  );

  sync_cell u_need_table_sync (
    .clk (clk_apb),
    .d   (need_table),
    .q   (need_table_apb)
  );

  sync_cell u_irq_pending_sync (
    .clk (clk_apb),
    .d   (irq_pending),
    .q   (irq_pending_apb)
  );

  // Address decode
  logic [9:0] word;
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_irq;
  logic       select_commit;
  logic       select_metric;
  logic       in_map;

  assign word          = apb_paddr[11:2];
  assign select_id     = (word == WORD_ID);
  assign select_ctrl   = (word == WORD_CTRL);
  assign select_status = (word == WORD_STATUS);
  assign select_irq    = (word == WORD_IRQ_STATUS);
  assign select_commit = (word == WORD_COMMIT);
  assign select_metric = (word[9:5] == METRIC_BLOCK);
  assign in_map        = select_id | select_ctrl | select_status | select_irq | select_commit | select_metric;

  // Registers
  logic [4:0]  limit;
  logic        irq_enable;
  logic        full_iter;
  logic [7:0]  generation;
  logic        table_loaded;
  logic        cfg_pending;
  logic        clear_pending;
  logic        cfg_req;
  logic [7:0]  cfg_word;
  logic        commit_pending;
  logic        table_req;
  logic [17:0] metric [32];
  logic [17:0] committed [32];

  logic cfg_busy;
  logic commit_busy;
  logic core_ready;

  assign cfg_busy    = cfg_pending | cfg_req | cfg_ack_apb;
  assign commit_busy = commit_pending | table_req | table_ack_apb;
  assign core_ready  = cfg_valid_apb & ~cfg_busy;

  // Transfer
  // A table write or commit is refused while a commit is in flight, because
  // the core may still be copying the words and the generation.
  logic transfer;
  logic write;
  logic refused;
  logic ctrl_write;
  logic irq_clear;
  logic commit_write;
  logic metric_write;

  assign transfer     = apb_psel & apb_penable & apb_ready;
  assign write        = transfer & apb_pwrite;
  assign refused      = (select_metric | select_commit) & commit_busy;
  assign ctrl_write   = write & select_ctrl;
  assign irq_clear    = write & select_irq & apb_pwdata[0];
  assign commit_write = write & select_commit & ~commit_busy & apb_pwdata[0];
  assign metric_write = write & select_metric & ~commit_busy;

  assign apb_pready  = apb_ready;
  assign apb_pslverr = transfer & (~in_map | (apb_pwrite & refused));

  // Version byte
  logic [7:0] version;

  version_id #(.VALUE(8'd4)) u_version (
    .version (version)
  );

  // Read data
  always_comb begin
    apb_prdata = '0;
    if (select_id)
      apb_prdata = {ID_VALUE, version};
    if (select_ctrl)
      apb_prdata = {22'd0, full_iter, irq_enable, 3'd0, limit};
    if (select_status)
      apb_prdata = {16'd0, generation, 4'd0, table_loaded, core_ready, commit_busy, cfg_busy};
    if (select_irq)
      apb_prdata = {31'd0, irq_pending_apb};
    if (select_metric)
      apb_prdata = {10'd0, metric[word[4:0]][17:12], 2'd0, metric[word[4:0]][11:6], 2'd0, metric[word[4:0]][5:0]};
  end

  // Iteration limit clamp
  logic [4:0] limit_written;

  always_comb begin
    limit_written = apb_pwdata[4:0];
    if (apb_pwdata[4:0] == 5'd0)
      limit_written = 5'd1;
    if (apb_pwdata[4:0] > LIMIT_MAX)
      limit_written = LIMIT_MAX;
  end

  // Handshake starts
  // The configuration is sent again whenever the core reports that it holds
  // none, and the table whenever the core has lost both banks, which is how
  // a core reset is noticed on this side. No request rises in the cycle that
  // loads the committed table, so the words never change under a new request.
  logic cfg_start;
  logic table_start;

  assign cfg_start   = ~cfg_req & ~cfg_ack_apb & (cfg_pending | ~cfg_valid_apb);
  assign table_start = ~table_req & ~table_ack_apb & ~commit_write & (commit_pending | (table_loaded & need_table_apb));

  // Control and status
  // A DONE clear that still waits for a handshake in flight when the APB
  // reset arrives is kept, and is sent with the configuration after the
  // reset. It is dropped once the core's pending bit reads 0, which also
  // gives the bit a known value after a power-up reset.
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      limit          <= LIMIT_DEFAULT;
      irq_enable     <= 1'b0;
      full_iter      <= 1'b0;
      generation     <= '0;
      table_loaded   <= 1'b0;
      cfg_pending    <= 1'b1;
      clear_pending  <= clear_pending & irq_pending_apb;
      cfg_req        <= 1'b0;
      commit_pending <= 1'b0;
      table_req      <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_req       <= 1'b1;
        cfg_pending   <= 1'b0;
        clear_pending <= 1'b0;
      end
      if (cfg_req && cfg_ack_apb)
        cfg_req <= 1'b0;

      if (ctrl_write) begin
        limit       <= limit_written;
        irq_enable  <= apb_pwdata[8];
        full_iter   <= apb_pwdata[9];
        cfg_pending <= 1'b1;
      end
      if (irq_clear) begin
        clear_pending <= 1'b1;
        cfg_pending   <= 1'b1;
      end

      if (table_start) begin
        table_req      <= 1'b1;
        commit_pending <= 1'b0;
      end
      if (table_req && table_ack_apb)
        table_req <= 1'b0;

      if (commit_write) begin
        generation     <= generation + 1'b1;
        table_loaded   <= 1'b1;
        commit_pending <= 1'b1;
      end
    end
  end

  // Words held for the core
  // These have no reset, so an APB reset cannot change them while the core
  // may still be capturing them.
  always_ff @(posedge clk_apb) begin
    if (cfg_start && apb_rst_n)
      cfg_word <= {full_iter, clear_pending, irq_enable, limit};
    if (table_start && apb_rst_n)
      table_generation <= generation;
  end

  // Metric table
  always_ff @(posedge clk_apb) begin
    if (metric_write)
      metric[word[4:0]] <= {apb_pwdata[21:16], apb_pwdata[13:8], apb_pwdata[5:0]};
  end

  // Committed table
  // Only this copy reaches the core, so a table sent again after a core
  // reset is the last committed one, even while firmware is writing the next.
  // It has no reset, like the words it copies.
  always_ff @(posedge clk_apb) begin
    for (int b = 0; b < 32; b++) begin
      if (commit_write)
        committed[b] <= metric[b];
    end
  end

  for (genvar b = 0; b < 32; b++) begin : g_table
    assign table_data[18*b +: 18] = committed[b];
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic cfg_req_synced;
  logic table_req_synced;
  logic cfg_req_core;
  logic cfg_capture;
  logic irq_enable_core;
  logic pending_next;
  logic enable_next;

  sync_cell u_cfg_req_sync (
    .clk (clk_core),
    .d   (cfg_req),
    .q   (cfg_req_synced)
  );

  sync_cell u_table_req_sync (
    .clk (clk_core),
    .d   (table_req),
    .q   (table_req_synced)
  );

  // Power-up hold
  // At power-up the APB registers take the APB reset only at the fourth or
  // fifth clk_apb edge after rst_apb_n falls, and hold their power-up values
  // until then, while the core may already be out of its own reset. A core
  // reset that meets the port low therefore starts a hold of both requests,
  // which lasts while the port is low and for 63 cycles after it rises, and
  // covers three periods of a clk_apb as slow as 16 ns. An APB reset alone
  // starts none, because the requests then hold valid values throughout. The
  // count has no reset of its own, since the core reset loads it.
  localparam logic [5:0] HOLD_CYCLES = 6'd63;

  logic       apb_port_core;
  logic [5:0] hold_count;
  logic       apb_hold;

  sync_cell u_apb_port_sync (
    .clk (clk_core),
    .d   (apb_port_rst_n),
    .q   (apb_port_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && !apb_port_core)
      hold_count <= HOLD_CYCLES;
    else if (apb_port_core && hold_count != 6'd0)
      hold_count <= hold_count - 1'b1;
  end

  assign apb_hold      = hold_count != 6'd0;
  assign cfg_req_core  = cfg_req_synced & ~apb_hold;
  assign table_request = table_req_synced & ~apb_hold;

  // Configuration capture
  assign cfg_capture = cfg_req_core & ~cfg_ack;

  // A packet end in the cycle of a clear wins, so no packet is lost.
  assign pending_next = packet_done | (irq_pending & ~(cfg_capture & cfg_word[6]));
  assign enable_next  = cfg_capture ? cfg_word[5] : irq_enable_core;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_ack         <= 1'b0;
      cfg_valid       <= 1'b0;
      iter_limit      <= LIMIT_DEFAULT;
      full_iter_core  <= 1'b0;
      irq_enable_core <= 1'b0;
      irq_pending     <= 1'b0;
      irq             <= 1'b0;
    end else begin
      cfg_ack         <= cfg_req_core;
      irq_pending     <= pending_next;
      irq_enable_core <= enable_next;
      irq             <= pending_next & enable_next;
      if (cfg_capture) begin
        cfg_valid      <= 1'b1;
        iter_limit     <= cfg_word[4:0];
        full_iter_core <= cfg_word[7];
      end
    end
  end

endmodule
