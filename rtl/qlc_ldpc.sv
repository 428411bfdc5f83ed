// ============================================================================
// qlc_ldpc.sv : QLC soft detector and LDPC decoder top
// ============================================================================

module qlc_ldpc #(
  parameter int LANES = 32
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // Bin stream
  input  logic         bin_tvalid,
  output logic         bin_tready,
  input  logic [63:0]  bin_tdata,
  input  logic         bin_tlast,

  // Result stream
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic         res_tlast,
  output logic         res_tuser,

  // Interrupt
  output logic         irq,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The APB reset is stretched as well, so that an acknowledge still in
  // flight from the core has settled before a new request can start.
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_ready;

  reset_sync #(.STRETCH(5)) u_core_reset (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .rst_in_n  (rst_core_n),
    .rst_n     (core_rst_n),
    .ready     ()
  );

  reset_sync #(.STRETCH(4)) u_apb_reset (
    .clk       (clk_apb),
    .scan_mode (scan_mode),
    .rst_in_n  (rst_apb_n),
    .rst_n     (apb_rst_n),
    .ready     (apb_ready)
  );

  // ==========================================================================
  // Unit interconnect
  // ==========================================================================

  // Buffers and table
  logic [1:0]   buf_full;
  logic [1:0]   buf_empty;
  logic [26:0]  buf_desc0;
  logic [26:0]  buf_desc1;
  logic [1:0]   buf_release;
  logic [1:0]   bank_valid;
  logic         decode_buffer;
  logic [575:0] decode_table;
  logic [7:0]   decode_generation;
  logic         table_request;
  logic         table_ack;
  logic         need_table;
  logic [575:0] table_data;
  logic [7:0]   table_generation;
  logic [4:0]   iter_limit;
  logic         full_iter;

  // Bin buffer ports
  logic         bin_wr_en;
  logic         bin_wr_buf;
  logic [7:0]   bin_wr_addr;
  logic [127:0] bin_wr_data;
  logic         bin_rd_en;
  logic [7:0]   bin_rd_addr;
  logic [127:0] bin_rd_data;

  // Demapper and egress control
  logic             dm_start;
  logic             dm_first;
  logic [3:0]       dm_frozen;
  logic             dm_done;
  logic             eg_start;
  logic [3:0][43:0] eg_status;
  logic             eg_decoded;
  logic             eg_done;

  // Engine commands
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

  // Posterior ports, one entry per page
  logic [3:0][1:0]   post_owner;
  logic [3:0]        engine_post_ce;
  logic [3:0]        engine_post_we;
  logic [3:0][7:0]   engine_post_addr;
  logic [3:0][223:0] engine_post_wdata;
  logic [3:0]        demapper_post_ce;
  logic [3:0]        demapper_post_we;
  logic [3:0][7:0]   demapper_post_addr;
  logic [3:0][223:0] demapper_post_wdata;
  logic [3:0]        egress_post_ce;
  logic [7:0]        egress_post_addr;
  logic [3:0][223:0] post_rdata;

  // Edge ports, one entry per engine
  logic [1:0]        edge_ce;
  logic [1:0]        edge_we;
  logic [1:0][7:0]   edge_addr;
  logic [1:0][255:0] edge_wdata;
  logic [1:0][255:0] edge_rdata;

  // LLR ports
  logic         llr_main_ce;
  logic         llr_main_we;
  logic [7:0]   llr_main_addr;
  logic [255:0] llr_main_wdata;
  logic [255:0] llr_main_rdata;
  logic         llr_tail_ce;
  logic         llr_tail_we;
  logic [5:0]   llr_tail_addr;
  logic [255:0] llr_tail_wdata;
  logic [255:0] llr_tail_rdata;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Every enable comes straight from a register of the unit that drives it
  // and is held high by that register during the core reset.
  logic [1:0] cg_engine;
  logic       cg_demapper;
  logic       cg_egress;
  logic       cg_ingress;
  logic [1:0] clk_engine;
  logic       clk_demapper;
  logic       clk_egress;
  logic       clk_ingress;

  clock_gate u_gate_demapper (
    .clk     (clk_core),
    .enable  (cg_demapper),
    .scan_en (scan_en),
    .gclk    (clk_demapper)
  );

  clock_gate u_gate_egress (
    .clk     (clk_core),
    .enable  (cg_egress),
    .scan_en (scan_en),
    .gclk    (clk_egress)
  );

  clock_gate u_gate_ingress (
    .clk     (clk_core),
    .enable  (cg_ingress),
    .scan_en (scan_en),
    .gclk    (clk_ingress)
  );

  // ==========================================================================
  // Registers and table
  // ==========================================================================

  apb_regs u_regs (
    .clk_apb          (clk_apb),
    .apb_rst_n        (apb_rst_n),
    .apb_ready        (apb_ready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .apb_port_rst_n   (rst_apb_n),
    .iter_limit       (iter_limit),
    .full_iter_core   (full_iter),
    .packet_done      (eg_done),
    .irq              (irq),
    .table_request    (table_request),
    .table_ack        (table_ack),
    .need_table       (need_table),
    .table_data       (table_data),
    .table_generation (table_generation)
  );

  metric_shadow u_shadow (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .table_request     (table_request),
    .table_data        (table_data),
    .table_generation  (table_generation),
    .table_ack         (table_ack),
    .need_table        (need_table),
    .buf_empty         (buf_empty),
    .bank_valid        (bank_valid),
    .decode_buffer     (decode_buffer),
    .decode_table      (decode_table),
    .decode_generation (decode_generation)
  );

  // ==========================================================================
  // Bin input and buffers
  // ==========================================================================

  bin_ingress u_ingress (
    .clk         (clk_core),
    .clk_gated   (clk_ingress),
    .rst_n       (core_rst_n),
    .bin_tvalid  (bin_tvalid),
    .bin_tready  (bin_tready),
    .bin_tdata   (bin_tdata),
    .bin_tlast   (bin_tlast),
    .gate_enable (cg_ingress),
    .buf_full    (buf_full),
    .buf_empty   (buf_empty),
    .buf_desc0   (buf_desc0),
    .buf_desc1   (buf_desc1),
    .buf_release (buf_release),
    .bank_valid  (bank_valid),
    .bin_wr_en   (bin_wr_en),
    .bin_wr_buf  (bin_wr_buf),
    .bin_wr_addr (bin_wr_addr),
    .bin_wr_data (bin_wr_data)
  );

  // Buffer port select
  // The ingress writes only the buffer it fills and the demapper reads only
  // the buffer being decoded, which is always a full one, so the two never
  // meet on one macro.
  logic [1:0][127:0] bin_rdata;

  for (genvar b = 0; b < 2; b++) begin : u_bins
    logic bin_write;
    logic bin_read;

    assign bin_write = bin_wr_en & (bin_wr_buf == 1'(b));
    assign bin_read  = bin_rd_en & (decode_buffer == 1'(b));

    sram_256x128 u_sram (
      .clk   (clk_core),
      .ce    (bin_write | bin_read),
      .we    (bin_write),
      .addr  (bin_write ? bin_wr_addr : bin_rd_addr),
      .wdata (bin_wr_data),
      .rdata (bin_rdata[b])
    );
  end

  assign bin_rd_data = bin_rdata[decode_buffer];

  // ==========================================================================
  // Control
  // ==========================================================================

  decode_control #(.LANES(LANES)) u_control (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .buf_full            (buf_full),
    .buf_desc0           (buf_desc0),
    .buf_desc1           (buf_desc1),
    .buf_release         (buf_release),
    .decode_buffer       (decode_buffer),
    .table_generation    (decode_generation),
    .iter_limit          (iter_limit),
    .full_iter           (full_iter),
    .dm_start            (dm_start),
    .dm_first            (dm_first),
    .dm_frozen           (dm_frozen),
    .dm_done             (dm_done),
    .eg_start            (eg_start),
    .eg_status           (eg_status),
    .eg_decoded          (eg_decoded),
    .eg_done             (eg_done),
    .post_owner          (post_owner),
    .eng_slot            (eng_slot),
    .eng_page            (eng_page),
    .eng_half            (eng_half),
    .eng_pass            (eng_pass),
    .eng_layer           (eng_layer),
    .eng_position        (eng_position),
    .eng_column          (eng_column),
    .eng_delta           (eng_delta),
    .eng_first_iteration (eng_first_iteration),
    .eng_check           (eng_check),
    .eng_active          (eng_active),
    .page_parity_fail    (page_parity_fail),
    .page_decision_flip  (page_decision_flip),
    .cg_engine           (cg_engine),
    .cg_demapper         (cg_demapper),
    .cg_egress           (cg_egress)
  );

  // ==========================================================================
  // Engines and their edge memories
  // ==========================================================================

  // Engine e holds pages 2e (port a) and 2e + 1 (port b).
  for (genvar e = 0; e < 2; e++) begin : g_engine
    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (cg_engine[e]),
      .scan_en (scan_en),
      .gclk    (clk_engine[e])
    );

    minsum_engine #(.LANES(LANES)) u_engine (
      .clk                 (clk_engine[e]),
      .rst_n               (core_rst_n),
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
      .post_a_ce           (engine_post_ce[2*e]),
      .post_a_we           (engine_post_we[2*e]),
      .post_a_addr         (engine_post_addr[2*e]),
      .post_a_wdata        (engine_post_wdata[2*e]),
      .post_a_rdata        (post_rdata[2*e]),
      .post_b_ce           (engine_post_ce[2*e+1]),
      .post_b_we           (engine_post_we[2*e+1]),
      .post_b_addr         (engine_post_addr[2*e+1]),
      .post_b_wdata        (engine_post_wdata[2*e+1]),
      .post_b_rdata        (post_rdata[2*e+1]),
      .edge_ce             (edge_ce[e]),
      .edge_we             (edge_we[e]),
      .edge_addr           (edge_addr[e]),
      .edge_wdata          (edge_wdata[e]),
      .edge_rdata          (edge_rdata[e])
    );
  end

  for (genvar e = 0; e < 2; e++) begin : u_edge
    sram_256x256 u_sram (
      .clk   (clk_core),
      .ce    (edge_ce[e]),
      .we    (edge_we[e]),
      .addr  (edge_addr[e]),
      .wdata (edge_wdata[e]),
      .rdata (edge_rdata[e])
    );
  end

  // ==========================================================================
  // Posterior memories
  // ==========================================================================

  // Bits 255 to 224 of a posterior word are written as 0 and never used.
  for (genvar p = 0; p < 4; p++) begin : u_post
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [255:0] wdata;
    logic [255:0] rdata;

    post_port u_port (
      .owner          (post_owner[p]),
      .engine_ce      (engine_post_ce[p]),
      .engine_we      (engine_post_we[p]),
      .engine_addr    (engine_post_addr[p]),
      .engine_wdata   (engine_post_wdata[p]),
      .demapper_ce    (demapper_post_ce[p]),
      .demapper_we    (demapper_post_we[p]),
      .demapper_addr  (demapper_post_addr[p]),
      .demapper_wdata (demapper_post_wdata[p]),
      .egress_ce      (egress_post_ce[p]),
      .egress_addr    (egress_post_addr),
      .ce             (ce),
      .we             (we),
      .addr           (addr),
      .wdata          (wdata)
    );

    sram_256x256 u_sram (
      .clk   (clk_core),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    assign post_rdata[p] = rdata[223:0];
  end

  // ==========================================================================
  // Demapper and LLR memories
  // ==========================================================================

  demapper u_demapper (
    .clk            (clk_demapper),
    .rst_n          (core_rst_n),
    .dm_start       (dm_start),
    .dm_first       (dm_first),
    .dm_frozen      (dm_frozen),
    .dm_done        (dm_done),
    .dm_table       (decode_table),
    .bin_rd_en      (bin_rd_en),
    .bin_rd_addr    (bin_rd_addr),
    .bin_rd_data    (bin_rd_data),
    .post_ce        (demapper_post_ce),
    .post_we        (demapper_post_we),
    .post_addr      (demapper_post_addr),
    .post_wdata     (demapper_post_wdata),
    .post_rdata     (post_rdata),
    .llr_main_ce    (llr_main_ce),
    .llr_main_we    (llr_main_we),
    .llr_main_addr  (llr_main_addr),
    .llr_main_wdata (llr_main_wdata),
    .llr_main_rdata (llr_main_rdata),
    .llr_tail_ce    (llr_tail_ce),
    .llr_tail_we    (llr_tail_we),
    .llr_tail_addr  (llr_tail_addr),
    .llr_tail_wdata (llr_tail_wdata),
    .llr_tail_rdata (llr_tail_rdata)
  );

  sram_256x256 u_llr_main (
    .clk   (clk_core),
    .ce    (llr_main_ce),
    .we    (llr_main_we),
    .addr  (llr_main_addr),
    .wdata (llr_main_wdata),
    .rdata (llr_main_rdata)
  );

  sram_64x256 u_llr_tail (
    .clk   (clk_core),
    .ce    (llr_tail_ce),
    .we    (llr_tail_we),
    .addr  (llr_tail_addr),
    .wdata (llr_tail_wdata),
    .rdata (llr_tail_rdata)
  );

  // ==========================================================================
  // Result output
  // ==========================================================================

  result_egress u_egress (
    .clk        (clk_core),
    .clk_gated  (clk_egress),
    .rst_n      (core_rst_n),
    .eg_start   (eg_start),
    .eg_status  (eg_status),
    .eg_decoded (eg_decoded),
    .eg_done    (eg_done),
    .post_ce    (egress_post_ce),
    .post_addr  (egress_post_addr),
    .post_rdata (post_rdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser)
  );

endmodule
