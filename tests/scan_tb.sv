// ============================================================================
// scan_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  // Lengths, inversions and clocks of the chains, traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS   = 10.0;
  localparam int  FLUSH_EXTRA = 64;
  localparam int  MARKER_AT   = 32;
  localparam int  SHOWN       = 5;

  // ==========================================================================
  // Ports and device
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_apb  = 1'b0;
  logic [15:0]  scan_in  = '0;
  logic [15:0]  scan_out;
  logic         bin_tready;
  logic         res_tvalid;
  logic [127:0] res_tdata;
  logic         res_tlast;
  logic         res_tuser;
  logic         irq;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  qlc_ldpc dut (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (1'b1),
    .rst_apb_n   (1'b1),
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
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain first takes 0011 repeated until it has been flushed, then a
  // single 1 in a field of 0s, whose arrival fixes the length exactly.
  function automatic bit stream(input int chain, input int shift);
    int flush;
    flush = CHAIN_LENGTH[chain] + FLUSH_EXTRA;
    if (shift < flush)
      return shift[1];
    return shift == flush + MARKER_AT;
  endfunction

  function automatic int shifts_needed();
    int longest;
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return 2 * longest + FLUSH_EXTRA + MARKER_AT + 16;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Both clocks run in phase at the shift period. scan_in changes on the
  // falling edge and scan_out is compared just before it, after the bit
  // shifted in L edges earlier has reached the last flop of a chain of L.
  int errors;
  int compared [SCAN_CHAINS];
  int missed   [SCAN_CHAINS];
  int markers  [SCAN_CHAINS];

  initial begin
    int    total;
    int    source;
    bit    expected;
    string failed;

    errors = 0;
    total  = shifts_needed();
    foreach (compared[chain]) begin
      compared[chain] = 0;
      missed[chain]   = 0;
      markers[chain]  = 0;
    end

    for (int shift = 0; shift < total; shift++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        scan_in[chain] = stream(chain, shift);
      #(PERIOD_NS / 2);
      clk_core = 1'b1;
      clk_apb  = 1'b1;
      #(PERIOD_NS / 2 - 0.1);

      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        source = shift - CHAIN_LENGTH[chain] + 1;
        if (source < 0)
          continue;
        expected = stream(chain, source) ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (stream(chain, source) && source >= CHAIN_LENGTH[chain] + FLUSH_EXTRA && scan_out[chain] === expected)
          markers[chain]++;
        if (scan_out[chain] !== expected) begin
          missed[chain]++;
          if (missed[chain] <= SHOWN)
            $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
        end
      end

      #0.1;
      clk_core = 1'b0;
      clk_apb  = 1'b0;
    end

    failed = "";
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %2d  %s  %5d flops  %s  %5d bits compared  %0d missed  marker %s", chain,
               CHAIN_ON_APB[chain] ? "clk_apb " : "clk_core", CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "in phase ", compared[chain], missed[chain],
               markers[chain] == 1 ? "seen" : "missing");
      if (missed[chain] != 0 || markers[chain] != 1) begin
        errors++;
        failed = $sformatf("%s %0d", failed, chain);
      end
    end
    $display("%0d shifts at %0.1f ns", total, PERIOD_NS);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL chains%s", failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
