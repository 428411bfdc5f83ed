// ============================================================================
// engine_lane.sv : check-node lane for two pages
// ============================================================================

module engine_lane #(
  parameter int ROWS = 1
) (
  input  logic                 clk,

  input  logic [1:0]           r_page,
  input  logic [1:0]           r_half,
  input  logic [5:0]           r_position,
  input  logic                 r_first_iteration,
  input  logic [8*ROWS-1:0]    r_signs,

  input  logic                 q_valid,
  input  logic [1:0]           q_page,
  input  logic [1:0]           q_half,
  input  logic                 q_pass,
  input  logic                 q_first,
  input  logic [5:0]           q_position,
  input  logic [7*ROWS-1:0]    q_posterior,

  input  logic                 u_valid,
  input  logic                 u_page,
  input  logic                 u_half,
  input  logic                 u_pass,
  input  logic                 u_first,
  input  logic                 u_check,
  input  logic [5:0]           u_position,

  input  logic [4*ROWS-1:0]    old_load,
  input  logic [30*ROWS-1:0]   old_next,

  output logic [6:0]           p_new,
  output logic                 q_sign,
  output logic                 flip,
  output logic [30*ROWS-1:0]   state,
  output logic [2*ROWS-1:0]    parity
);

  // --------------------------------------------------------------------------
  // Check-node state {parity, index, min2, min1}
  // --------------------------------------------------------------------------

  localparam int SLOTS = 2 * ROWS;
  localparam logic [14:0] STATE_INIT = {1'b0, 6'd0, 4'd15, 4'd15};
  localparam logic [14:0] STATE_ZERO = '0;

  logic [14:0] old_state   [SLOTS];
  logic [14:0] build_state [SLOTS];
  logic        row_parity  [SLOTS];

  function automatic logic [3:0] less_one(input logic [3:0] value);
    return (value == 4'd0) ? 4'd0 : value - 4'd1;
  endfunction

  function automatic int slot_of(input logic page, input logic half);
    return (ROWS == 2) ? int'({page, half}) : int'(page);
  endfunction

  function automatic int sign_of(input logic [1:0] position, input logic page, input logic half);
    return (ROWS == 2) ? int'({position, page, half}) : int'({position, page});
  endfunction

  // The slot selects and loads arrive in two copies, so that one register
  // need not drive a whole state word. Copy 0 serves the magnitudes (bits 7
  // to 0) and the posterior row, copy 1 the index and parity (bits 14 to 8).

  // --------------------------------------------------------------------------
  // Old state, swapped in at the layer change
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (old_load[2*s])
        old_state[s][7:0] <= old_next[15*s +: 8];
      if (old_load[2*s + 1])
        old_state[s][14:8] <= old_next[15*s + 8 +: 7];
    end
  end

  // --------------------------------------------------------------------------
  // R_old
  // --------------------------------------------------------------------------

  logic [14:0] r_state;
  logic [3:0]  r_magnitude;
  logic        rold_sign;
  logic [3:0]  rold_magnitude;

  always_comb begin
    r_state[7:0]  = old_state[slot_of(r_page[0], r_half[0])][7:0];
    r_state[14:8] = old_state[slot_of(r_page[1], r_half[1])][14:8];
    if (r_position == r_state[13:8])
      r_magnitude = less_one(r_state[7:4]);
    else
      r_magnitude = less_one(r_state[3:0]);
  end

  always_ff @(posedge clk) begin
    rold_sign      <= r_state[14] ^ r_signs[sign_of(r_position[1:0], r_page[1], r_half[1])];
    rold_magnitude <= r_first_iteration ? 4'd0 : r_magnitude;
  end

  // --------------------------------------------------------------------------
  // Q = P - R_old, R_new magnitude, hard-decision parity
  // --------------------------------------------------------------------------

  logic [6:0]  q_p;
  logic [7:0]  q_sum;
  logic [14:0] q_state;
  logic [7:0]  q_value;
  logic        p_sign;
  logic [3:0]  rnew_magnitude;
  logic        rnew_parity;

  always_comb begin
    q_p = (ROWS == 2 && q_half[0]) ? q_posterior[7*ROWS-1 -: 7] : q_posterior[6:0];
    if (rold_sign)
      q_sum = {q_p[6], q_p} + {4'd0, rold_magnitude};
    else
      q_sum = {q_p[6], q_p} - {4'd0, rold_magnitude};
    q_state[7:0]  = build_state[slot_of(q_page[0], q_half[0])][7:0];
    q_state[14:8] = build_state[slot_of(q_page[1], q_half[1])][14:8];
  end

  always_ff @(posedge clk) begin
    q_value <= q_sum;
    p_sign  <= q_p[6];
    if (q_position == q_state[13:8])
      rnew_magnitude <= less_one(q_state[7:4]);
    else
      rnew_magnitude <= less_one(q_state[3:0]);
    rnew_parity <= q_state[14];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (q_valid && !q_pass && s == slot_of(q_page[1], q_half[1]))
        row_parity[s] <= (q_first ? 1'b0 : row_parity[s]) ^ q_p[6];
    end
  end

  assign q_sign = q_value[7];

  // --------------------------------------------------------------------------
  // P' = sat(Q + R_new, 63)
  // --------------------------------------------------------------------------

  logic       rnew_sign;
  logic [8:0] p_sum;
  logic [6:0] p_saturated;

  always_comb begin
    rnew_sign = rnew_parity ^ q_value[7];
    if (rnew_sign)
      p_sum = {q_value[7], q_value} - {5'd0, rnew_magnitude};
    else
      p_sum = {q_value[7], q_value} + {5'd0, rnew_magnitude};
    if (!p_sum[8] && p_sum[7:6] != 2'b00)
      p_saturated = 7'sd63;
    else if (p_sum[8] && (p_sum[7:6] != 2'b11 || p_sum[5:0] == 6'd0))
      p_saturated = -7'sd63;
    else
      p_saturated = p_sum[6:0];
  end

  always_ff @(posedge clk) begin
    p_new <= p_saturated;
    flip  <= p_sum[8] ^ p_sign;
  end

  // --------------------------------------------------------------------------
  // Check-node update in pass 1
  // --------------------------------------------------------------------------

  logic [3:0]  u_magnitude;
  logic [14:0] u_init;
  logic [14:0] u_current;
  logic [14:0] u_next;

  // |Q| is limited to 15. A Q of -16 has zero low bits and saturates too.
  // A check pass starts every row with both minima at 0, so that R_new is 0
  // and pass 2 writes back the posterior that it read.
  always_comb begin
    if (!q_value[7])
      u_magnitude = (q_value[6:4] != 3'd0) ? 4'd15 : q_value[3:0];
    else if (q_value[6:4] != 3'b111 || q_value[3:0] == 4'd0)
      u_magnitude = 4'd15;
    else
      u_magnitude = ~q_value[3:0] + 4'd1;

    u_init    = u_check ? STATE_ZERO : STATE_INIT;
    u_current = u_first ? u_init : build_state[slot_of(u_page, u_half)];
    u_next[14] = u_current[14] ^ q_value[7];
    if (u_magnitude < u_current[3:0]) begin
      u_next[13:8] = u_position;
      u_next[7:4]  = u_current[3:0];
      u_next[3:0]  = u_magnitude;
    end else if (u_magnitude < u_current[7:4]) begin
      u_next[13:8] = u_current[13:8];
      u_next[7:4]  = u_magnitude;
      u_next[3:0]  = u_current[3:0];
    end else begin
      u_next[13:0] = u_current[13:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (u_valid && !u_pass && s == slot_of(u_page, u_half))
        build_state[s] <= u_next;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      state[15*s +: 15] = build_state[s];
      parity[s]         = row_parity[s];
    end
  end

endmodule
