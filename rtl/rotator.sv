// ============================================================================
// rotator.sv : posterior word rotation by 0 to 31 lanes
// ============================================================================

module rotator #(
  parameter int STAGES = 2,
  parameter int COPIES = 8
) (
  input  logic                clk,
  input  logic [COPIES-1:0]   enable_rep,
  input  logic [223:0]        word_in,
  input  logic [COPIES*5-1:0] shift_rep,
  output logic [223:0]        word_out
);

  // Output lane i takes input lane (i + shift) mod 32. Each copy of the
  // shift and enable serves its own group of lanes.

  localparam int GROUP = 32 / COPIES;

  logic [6:0] lane_in  [32];
  logic [6:0] by16     [32];
  logic [6:0] by8      [32];
  logic [6:0] middle   [32];
  logic [6:0] by4      [32];
  logic [6:0] by2      [32];
  logic [6:0] by1      [32];

  logic [COPIES*3-1:0] low_shift;
  logic [COPIES-1:0]   low_enable;

  // --------------------------------------------------------------------------
  // Levels 16 and 8
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 32; i++)
      lane_in[i] = word_in[7*i +: 7];
    for (int i = 0; i < 32; i++)
      by16[i] = shift_rep[5*(i/GROUP) + 4] ? lane_in[(i + 16) % 32] : lane_in[i];
    for (int i = 0; i < 32; i++)
      by8[i] = shift_rep[5*(i/GROUP) + 3] ? by16[(i + 8) % 32] : by16[i];
  end

  // --------------------------------------------------------------------------
  // Pipeline cut between the levels
  // --------------------------------------------------------------------------

  generate
    if (STAGES == 2) begin : g_cut
      always_ff @(posedge clk) begin
        for (int i = 0; i < 32; i++) begin
          if (enable_rep[i/GROUP])
            middle[i] <= by8[i];
        end
        low_enable <= enable_rep;
        for (int c = 0; c < COPIES; c++)
          low_shift[3*c +: 3] <= shift_rep[5*c +: 3];
      end
    end else begin : g_single
      always_comb begin
        for (int i = 0; i < 32; i++)
          middle[i] = by8[i];
        low_enable = enable_rep;
        for (int c = 0; c < COPIES; c++)
          low_shift[3*c +: 3] = shift_rep[5*c +: 3];
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Levels 4, 2 and 1
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 32; i++)
      by4[i] = low_shift[3*(i/GROUP) + 2] ? middle[(i + 4) % 32] : middle[i];
    for (int i = 0; i < 32; i++)
      by2[i] = low_shift[3*(i/GROUP) + 1] ? by4[(i + 2) % 32] : by4[i];
    for (int i = 0; i < 32; i++)
      by1[i] = low_shift[3*(i/GROUP)] ? by2[(i + 1) % 32] : by2[i];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (low_enable[i/GROUP])
        word_out[7*i +: 7] <= by1[i];
    end
  end

endmodule
