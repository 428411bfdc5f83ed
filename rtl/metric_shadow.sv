// ============================================================================
// metric_shadow.sv : metric table banks, one per bin buffer
// ============================================================================

module metric_shadow (
  input  logic         clk,
  input  logic         rst_n,

  // Commit from the register side
  input  logic         table_request,
  input  logic [575:0] table_data,
  input  logic [7:0]   table_generation,
  output logic         table_ack,
  output logic         need_table,

  // Buffers
  input  logic [1:0]   buf_empty,
  output logic [1:0]   bank_valid,

  // Bank of the buffer being decoded
  input  logic         decode_buffer,
  output logic [575:0] decode_table,
  output logic [7:0]   decode_generation
);

  logic [575:0] bank       [2];
  logic [7:0]   generation [2];
  logic [1:0]   stale;
  logic         latest;

  // Load and copy decisions
  // A commit loads every empty buffer's bank in one cycle. A bank whose
  // buffer still holds a stripe keeps the old table for that stripe and is
  // marked stale; it takes a copy of the newest bank as soon as its buffer is
  // empty, so every stripe that starts after the commit sees the new table.
  // A stripe may start in the very cycle of a load or copy, and then simply
  // decodes with the new table.
  logic       pending;
  logic [1:0] load;
  logic [1:0] copy;
  logic       loaded;

  assign pending = table_request & ~table_ack;
  assign load    = pending ? buf_empty : 2'b00;
  assign copy    = pending ? 2'b00 : (buf_empty & stale);
  assign loaded  = |load;

  // Handshake and validity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ack  <= 1'b0;
      need_table <= 1'b1;
      bank_valid <= 2'b00;
      stale      <= 2'b00;
      latest     <= 1'b0;
    end else begin
      if (loaded) begin
        table_ack  <= 1'b1;
        need_table <= 1'b0;
        bank_valid <= bank_valid | load;
        stale      <= ~load;
        latest     <= ~load[0];
      end else begin
        stale <= stale & ~copy;
      end
      if (!table_request)
        table_ack <= 1'b0;
    end
  end

  // Banks
  // The words have no reset; a bank is read only while its valid bit is set.
  for (genvar i = 0; i < 2; i++) begin : g_bank
    always_ff @(posedge clk) begin
      if (load[i]) begin
        bank[i]       <= table_data;
        generation[i] <= table_generation;
      end
      if (copy[i]) begin
        bank[i]       <= bank[latest];
        generation[i] <= generation[latest];
      end
    end
  end

  // Decode bank select
  assign decode_table      = bank[decode_buffer];
  assign decode_generation = generation[decode_buffer];

endmodule
