// ============================================================================
// demap_cell.sv : max-log datapath of one cell, four pages
// ============================================================================

module demap_cell (
  input  logic            clk,
  input  logic            first,
  input  logic [3:0]      frozen,
  input  logic [575:0]    metric_table,
  input  logic [4:0]      bin,
  input  logic [3:0][6:0] post,
  input  logic [3:0][3:0] llr,
  output logic [3:0][3:0] llr_next,
  output logic [3:0][6:0] post_next
);

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic signed [5:0] clip31(input logic signed [7:0] value);
    if (value > 8'sd31)
      return 6'sd31;
    if (value < -8'sd31)
      return -6'sd31;
    return value[5:0];
  endfunction

  function automatic logic signed [3:0] clip7(input logic signed [7:0] value);
    if (value > 8'sd7)
      return 4'sd7;
    if (value < -8'sd7)
      return -4'sd7;
    return value[3:0];
  endfunction

  function automatic logic [6:0] clip63(input logic signed [7:0] value);
    if (value > 8'sd63)
      return 7'sd63;
    if (value < -8'sd63)
      return -7'sd63;
    return value[6:0];
  endfunction

  // ==========================================================================
  // Stage A: candidates, metrics, posterior minus LLR
  // ==========================================================================

  logic [3:0]        centre;
  logic [3:0]        below;
  logic [3:0]        above;
  logic [3:0]        code_centre;
  logic [3:0]        flip_low;
  logic [3:0]        flip_high;
  logic [17:0]       metric_row;
  logic signed [7:0] difference [4];

  always_comb begin
    centre = bin[4:1];
    if (bin[4:1] == 4'd0)
      centre = 4'd1;
    if (bin[4:1] == 4'd15)
      centre = 4'd14;
    below = centre - 4'd1;
    above = centre + 4'd1;
    code_centre = centre ^ (centre >> 1);
    flip_low = code_centre ^ below ^ (below >> 1);
    flip_high = code_centre ^ above ^ (above >> 1);
    metric_row = metric_table[18 * bin +: 18];
    for (int p = 0; p < 4; p++) begin
      difference[p] = signed'({post[p][6], post[p]}) - signed'({{4{llr[p][3]}}, llr[p]});
      if (first)
        difference[p] = 8'sd0;
    end
  end

  logic [3:0]        code_b;
  logic [3:0]        flip_low_b;
  logic [3:0]        flip_high_b;
  logic              low_sign_b;
  logic              high_sign_b;
  logic [5:0]        metric_b [3];
  logic signed [7:0] difference_b [4];
  logic [3:0]        llr_b [4];

  always_ff @(posedge clk) begin
    code_b <= code_centre;
    flip_low_b <= flip_low;
    flip_high_b <= flip_high;
    low_sign_b <= |(code_centre & flip_low);
    high_sign_b <= |(code_centre & flip_high);
    for (int k = 0; k < 3; k++)
      metric_b[k] <= metric_row[6 * k +: 6];
    for (int p = 0; p < 4; p++) begin
      difference_b[p] <= difference[p];
      llr_b[p] <= llr[p];
    end
  end

  // ==========================================================================
  // Stage B: extrinsic of the flipping pages, score margins
  // ==========================================================================

  // The three candidates are adjacent levels, so the Gray code of the low
  // candidate differs from the centre's in one page (flip_low) and that of the
  // high candidate in another (flip_high). Page costs shared by the candidates
  // cancel in m1 - m0, which leaves for page flip_low
  //   L' = +/- sat(max(M0 - M1, M0 - M2 - shift_high), 7)
  // and for page flip_high
  //   L' = +/- sat(min(M0 + shift_low - M2, M1 - M2), 7).
  // A shift is the change of the summed page costs when the centre is replaced
  // by the low or high candidate. The other two pages have the same bit in all
  // three candidates and get +7 or -7.
  logic signed [5:0] extrinsic [4];
  logic signed [5:0] extrinsic_low;
  logic signed [5:0] extrinsic_high;
  logic signed [7:0] shift_low;
  logic signed [7:0] shift_high;
  logic signed [7:0] metric_low;
  logic signed [7:0] metric_centre;
  logic signed [7:0] metric_high;

  always_comb begin
    extrinsic_low = '0;
    extrinsic_high = '0;
    for (int p = 0; p < 4; p++) begin
      extrinsic[p] = clip31(difference_b[p]);
      extrinsic_low = extrinsic_low | (extrinsic[p] & {6{flip_low_b[p]}});
      extrinsic_high = extrinsic_high | (extrinsic[p] & {6{flip_high_b[p]}});
    end
    shift_low = low_sign_b ? -8'(extrinsic_low) : 8'(extrinsic_low);
    shift_high = high_sign_b ? -8'(extrinsic_high) : 8'(extrinsic_high);
    metric_low = signed'({2'b00, metric_b[0]});
    metric_centre = signed'({2'b00, metric_b[1]});
    metric_high = signed'({2'b00, metric_b[2]});
  end

  logic [3:0]        code_c;
  logic [3:0]        flip_low_c;
  logic [3:0]        flip_high_c;
  logic              low_sign_c;
  logic              high_sign_c;
  logic signed [7:0] low_over_centre_c;
  logic signed [7:0] low_over_high_c;
  logic signed [7:0] low_under_high_c;
  logic signed [7:0] centre_under_high_c;
  logic signed [7:0] difference_c [4];

  // A frozen page's posterior is not written, so its difference slot carries
  // the old LLR from here on.
  always_ff @(posedge clk) begin
    code_c <= code_b;
    flip_low_c <= flip_low_b;
    flip_high_c <= flip_high_b;
    low_sign_c <= low_sign_b;
    high_sign_c <= high_sign_b;
    low_over_centre_c <= metric_low - metric_centre;
    low_over_high_c <= metric_low - metric_high - shift_high;
    low_under_high_c <= metric_low + shift_low - metric_high;
    centre_under_high_c <= metric_centre - metric_high;
    for (int p = 0; p < 4; p++)
      difference_c[p] <= frozen[p] ? signed'({4'b0000, llr_b[p]}) : difference_b[p];
  end

  // ==========================================================================
  // Stage C: new LLRs
  // ==========================================================================

  logic signed [7:0] low_best;
  logic signed [7:0] high_best;
  logic signed [3:0] llr_low;
  logic signed [3:0] llr_high;
  logic signed [3:0] llr_choice [4];

  always_comb begin
    low_best = low_over_centre_c;
    if (low_over_high_c > low_over_centre_c)
      low_best = low_over_high_c;
    high_best = centre_under_high_c;
    if (low_under_high_c < centre_under_high_c)
      high_best = low_under_high_c;
    llr_low = clip7(low_best);
    if (low_sign_c)
      llr_low = -llr_low;
    llr_high = clip7(high_best);
    if (!high_sign_c)
      llr_high = -llr_high;
    for (int p = 0; p < 4; p++) begin
      llr_choice[p] = code_c[p] ? -4'sd7 : 4'sd7;
      if (flip_low_c[p])
        llr_choice[p] = llr_low;
      if (flip_high_c[p])
        llr_choice[p] = llr_high;
      if (frozen[p])
        llr_choice[p] = difference_c[p][3:0];
    end
  end

  logic signed [7:0] difference_d [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      llr_next[p] <= llr_choice[p];
      difference_d[p] <= difference_c[p];
    end
  end

  // ==========================================================================
  // Stage D: new posteriors
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < 4; p++)
      post_next[p] = clip63(difference_d[p] + signed'({{4{llr_next[p][3]}}, llr_next[p]}));
  end

endmodule
