// ============================================================================
// rotator.sv : posterior word rotation by 0 to 31 lanes
// ============================================================================

module rotator #(
  parameter int STAGES = 2
) (
  input  logic         clk,
  input  logic [31:0]  enable_rep,
  input  logic [31:0]  low_enable_rep,
  input  logic [223:0] word_in,
  input  logic [63:0]  high_shift_rep,
  input  logic [95:0]  low_shift_rep,
  output logic [223:0] word_out
);

  // Output lane i takes input lane (i + shift) mod 32. Each output lane has
  // its own copy of the shift and the enables. Bits 2i + 1 and 2i of
  // high_shift_rep are shift bits 4 and 3, and bits 3i + 2 to 3i of
  // low_shift_rep are shift bits 2 to 0. With two stages the low copies and
  // low_enable_rep come one cycle after the others. With one stage
  // low_enable_rep is not used.

  logic [6:0]  lane_in  [32];
  logic [6:0]  by16     [32];
  logic [6:0]  by8      [32];
  logic [6:0]  middle   [32];
  logic [6:0]  by4      [32];
  logic [6:0]  by2      [32];
  logic [6:0]  by1      [32];
  logic [31:0] out_enable;

  // --------------------------------------------------------------------------
  // Levels 16 and 8
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 32; i++)
      lane_in[i] = word_in[7*i +: 7];
    for (int i = 0; i < 32; i++)
      by16[i] = high_shift_rep[2*i + 1] ? lane_in[(i + 16) % 32] : lane_in[i];
    for (int i = 0; i < 32; i++)
      by8[i] = high_shift_rep[2*i] ? by16[(i + 8) % 32] : by16[i];
  end

  // --------------------------------------------------------------------------
  // Pipeline cut between the levels
  // --------------------------------------------------------------------------

  generate
    if (STAGES == 2) begin : g_cut
      always_ff @(posedge clk) begin
        for (int i = 0; i < 32; i++) begin
          if (enable_rep[i])
            middle[i] <= by8[i];
        end
      end
      assign out_enable = low_enable_rep;
    end else begin : g_single
      always_comb begin
        for (int i = 0; i < 32; i++)
          middle[i] = by8[i];
      end
      assign out_enable = enable_rep;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Levels 4, 2 and 1
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 32; i++)
      by4[i] = low_shift_rep[3*i + 2] ? middle[(i + 4) % 32] : middle[i];
    for (int i = 0; i < 32; i++)
      by2[i] = low_shift_rep[3*i + 1] ? by4[(i + 2) % 32] : by4[i];
    for (int i = 0; i < 32; i++)
      by1[i] = low_shift_rep[3*i] ? by2[(i + 1) % 32] : by2[i];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (out_enable[i])
        word_out[7*i +: 7] <= by1[i];
    end
  end

endmodule
