// ============================================================================
// xcheck_tb.sv : no unknown control output or added register after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // The internal reset ends two synchroniser stages and the stretch after
  // the port is released: 5 core cycles of stretch and 4 APB cycles.
  localparam int CORE_RESET_CYCLES = 2 + 5;
  localparam int APB_RESET_CYCLES  = 2 + 4;
  localparam int CORE_CYCLES       = 1200;
  localparam int SHOWN             = 10;

  // ==========================================================================
  // Ports and device
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_apb  = 1'b0;
  logic         rst_core_n;
  logic         rst_apb_n;
  logic         bin_tready;
  logic         res_tvalid;
  logic [127:0] res_tdata;
  logic         res_tlast;
  logic         res_tuser;
  logic         irq;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  qlc_ldpc dut (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .bin_tvalid  (1'b0),
    .bin_tready  (bin_tready),
    .bin_tdata   (64'h0),
    .bin_tlast   (1'b0),
    .res_tvalid  (res_tvalid),
    .res_tready  (1'b1),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser),
    .irq         (irq),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // Written by the check for each run: SCAN_JUDGED, and the registers that
  // a change adds as WATCHED bits watched[WATCHED-1:0] with their names
  // watched_name.
  `include "xcheck_run.svh"

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  always begin
    #0.417 clk_core = 1'b1;
    #0.416 clk_core = 1'b0;
  end

  always begin
    #5.0 clk_apb = 1'b1;
    #5.0 clk_apb = 1'b0;
  end

  // Both resets start asserted and are released apart, off either clock edge
  initial begin
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    #103.0 rst_apb_n  = 1'b1;
    #17.3  rst_core_n = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Edge 1 is the first rising edge after a reset's release, so the
  // internal reset is low up to edge CORE_RESET_CYCLES. The outputs are
  // sampled on the falling edge, away from the registers' updates.
  int core_edges = 0;
  int apb_edges  = 0;
  int core_checked;
  int apb_checked;
  int unknown;

  always @(posedge clk_core)
    if (rst_core_n === 1'b1)
      core_edges++;

  always @(posedge clk_apb)
    if (rst_apb_n === 1'b1)
      apb_edges++;

  initial begin
    core_checked = 0;
    apb_checked  = 0;
    unknown      = 0;
  end

  always @(negedge clk_core) begin
    if (core_edges >= CORE_RESET_CYCLES) begin
      core_checked++;
      if ($isunknown({bin_tready, res_tvalid, res_tlast, res_tuser, irq, SCAN_JUDGED ? scan_out : 16'h0})) begin
        unknown++;
        if (unknown <= SHOWN)
          $display("core cycle %0d: bin_tready %b res_tvalid %b res_tlast %b res_tuser %b irq %b scan_out %b",
                   core_edges, bin_tready, res_tvalid, res_tlast, res_tuser, irq, scan_out);
      end
    end
  end

  always @(negedge clk_apb) begin
    if (apb_edges >= APB_RESET_CYCLES) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown++;
        if (unknown <= SHOWN)
          $display("APB cycle %0d: apb_pready %b apb_pslverr %b", apb_edges, apb_pready, apb_pslverr);
      end
    end
  end

  // A watched register may wait for its first load, but must then stay
  // known, and be known at the end.
  int known_from [WATCHED + 1];
  int lost;

  initial begin
    foreach (known_from[i])
      known_from[i] = -1;
    lost = 0;
  end

  always @(negedge clk_core) begin
    if (core_edges >= CORE_RESET_CYCLES) begin
      for (int i = 0; i < WATCHED; i++) begin
        if (!$isunknown(watched[i])) begin
          if (known_from[i] < 0)
            known_from[i] = core_edges;
        end else if (known_from[i] >= 0) begin
          lost++;
          if (lost <= SHOWN)
            $display("core cycle %0d: %s unknown again", core_edges, watched_name[i]);
        end
      end
    end
  end

  initial begin
    int late;
    wait (core_edges == CORE_RESET_CYCLES + CORE_CYCLES);
    @(negedge clk_core);
    $display("checked %0d core cycles and %0d APB cycles after reset", core_checked, apb_checked);
    late = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (known_from[i] >= 0 && !$isunknown(watched[i])) begin
        $display("register %s known from core cycle %0d", watched_name[i], known_from[i]);
      end else begin
        late++;
        $display("register %s unknown at core cycle %0d", watched_name[i], core_edges);
      end
    end
    if (unknown == 0 && lost == 0 && late == 0 && core_checked > 0 && apb_checked > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d samples with an unknown control output, %0d registers unknown at the end, %0d losses",
               unknown, late, lost);
      $error("unknown control output or register after reset");
    end
    $finish;
  end

endmodule
