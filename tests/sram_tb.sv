// ============================================================================
// sram_tb.sv : SRAM wrapper and macro model testbench
// ============================================================================

`timescale 1ps/1ps

module sram_tb;

  logic clk = 1'b0;

  always #417 clk = ~clk;

  int errors = 0;

  // ==========================================================================
  // Wrappers under test
  // ==========================================================================

  logic         wide_ce;
  logic         wide_we;
  logic [7:0]   wide_addr;
  logic [255:0] wide_wdata;
  logic [255:0] wide_rdata;

  logic         bins_ce;
  logic         bins_we;
  logic [7:0]   bins_addr;
  logic [127:0] bins_wdata;
  logic [127:0] bins_rdata;

  logic         tail_ce;
  logic         tail_we;
  logic [5:0]   tail_addr;
  logic [255:0] tail_wdata;
  logic [255:0] tail_rdata;

  sram_256x256 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  sram_256x128 u_bins (
    .clk   (clk),
    .ce    (bins_ce),
    .we    (bins_we),
    .addr  (bins_addr),
    .wdata (bins_wdata),
    .rdata (bins_rdata)
  );

  sram_64x256 u_tail (
    .clk   (clk),
    .ce    (tail_ce),
    .we    (tail_we),
    .addr  (tail_addr),
    .wdata (tail_wdata),
    .rdata (tail_rdata)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A word mixes its address into every 32-bit lane, so a wrong address or a
  // stuck lane shows up as a mismatch.
  function automatic logic [255:0] pattern(input int address);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[32 * lane +: 32] = 32'h9E37_79B9 * (address + 1) ^ (32'h0101_0101 * lane) ^ 32'h5A5A_0000;
    return word;
  endfunction

  task automatic idle_all();
    wide_ce = 1'b0;
    wide_we = 1'b0;
    bins_ce = 1'b0;
    bins_we = 1'b0;
    tail_ce = 1'b0;
    tail_we = 1'b0;
  endtask

  // ==========================================================================
  // Access tasks
  // ==========================================================================

  // Inputs change on the falling edge and the macro samples on the rising
  // edge; read data is checked on the falling edge after the read.
  task automatic wide_write(input int address, input logic [255:0] data);
    @(negedge clk);
    wide_ce    = 1'b1;
    wide_we    = 1'b1;
    wide_addr  = 8'(address);
    wide_wdata = data;
    @(negedge clk);
    idle_all();
  endtask

  task automatic wide_read(input int address, output logic [255:0] data);
    @(negedge clk);
    wide_ce   = 1'b1;
    wide_we   = 1'b0;
    wide_addr = 8'(address);
    @(negedge clk);
    idle_all();
    data = wide_rdata;
  endtask

  task automatic bins_write(input int address, input logic [127:0] data);
    @(negedge clk);
    bins_ce    = 1'b1;
    bins_we    = 1'b1;
    bins_addr  = 8'(address);
    bins_wdata = data;
    @(negedge clk);
    idle_all();
  endtask

  task automatic bins_read(input int address, output logic [127:0] data);
    @(negedge clk);
    bins_ce   = 1'b1;
    bins_we   = 1'b0;
    bins_addr = 8'(address);
    @(negedge clk);
    idle_all();
    data = bins_rdata;
  endtask

  task automatic tail_write(input int address, input logic [255:0] data);
    @(negedge clk);
    tail_ce    = 1'b1;
    tail_we    = 1'b1;
    tail_addr  = 6'(address);
    tail_wdata = data;
    @(negedge clk);
    idle_all();
  endtask

  task automatic tail_read(input int address, output logic [255:0] data);
    @(negedge clk);
    tail_ce   = 1'b1;
    tail_we   = 1'b0;
    tail_addr = 6'(address);
    @(negedge clk);
    idle_all();
    data = tail_rdata;
  endtask

  task automatic check(input string name, input int address, input logic [255:0] seen, input logic [255:0] expected);
    if (seen !== expected) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %s word %0d: read %h, expected %h", name, address, seen, expected);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [255:0] word;
  logic [127:0] half;
  logic [255:0] held;

  initial begin
    idle_all();
    wide_addr  = '0;
    wide_wdata = '0;
    bins_addr  = '0;
    bins_wdata = '0;
    tail_addr  = '0;
    tail_wdata = '0;
    repeat (2) @(negedge clk);

    // Idle read port
    if ($isunknown(wide_rdata) || $isunknown(bins_rdata) || $isunknown(tail_rdata)) begin
      errors++;
      $display("ERROR read port unknown before any read");
    end

    // Fill, then overwrite every word with its complement
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++)
        wide_write(a, pass == 0 ? pattern(a) : ~pattern(a));
      for (int a = 0; a < 256; a++)
        bins_write(a, pass == 0 ? pattern(a)[127:0] : ~pattern(a)[127:0]);
      for (int a = 0; a < 64; a++)
        tail_write(a, pass == 0 ? pattern(a) : ~pattern(a));

      for (int a = 0; a < 256; a++) begin
        wide_read(a, word);
        check("256x256", a, word, pass == 0 ? pattern(a) : ~pattern(a));
      end
      for (int a = 0; a < 256; a++) begin
        bins_read(a, half);
        check("256x128", a, {128'd0, half}, {128'd0, pass == 0 ? pattern(a)[127:0] : ~pattern(a)[127:0]});
      end
      for (int a = 0; a < 64; a++) begin
        tail_read(a, word);
        check("64x256", a, word, pass == 0 ? pattern(a) : ~pattern(a));
      end
    end

    // Read data held through idle cycles and a write
    wide_read(5, held);
    repeat (3) @(negedge clk);
    check("256x256 hold", 5, wide_rdata, held);
    wide_write(6, pattern(200));
    check("256x256 hold after write", 5, wide_rdata, held);
    wide_read(6, word);
    check("256x256 write after hold", 6, word, pattern(200));

    if (errors != 0)
      $fatal(1, "FAIL sram_tb: %0d errors", errors);
    $display("PASS sram_tb");
    $finish;
  end

endmodule
