// ============================================================================
// minsum_engine.sv : layered min-sum engine, two pages
// ============================================================================

module minsum_engine #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_slot,
  input  logic         cmd_page,
  input  logic         cmd_half,
  input  logic         cmd_pass,
  input  logic [3:0]   cmd_layer,
  input  logic [5:0]   cmd_position,
  input  logic [7:0]   cmd_column,
  input  logic [4:0]   cmd_delta,
  input  logic         cmd_first_iteration,
  input  logic         cmd_check,
  input  logic [1:0]   page_active,

  output logic [1:0]   parity_fail,
  output logic [1:0]   decision_flip,

  output logic         post_a_ce,
  output logic         post_a_we,
  output logic [7:0]   post_a_addr,
  output logic [223:0] post_a_wdata,
  input  logic [223:0] post_a_rdata,

  output logic         post_b_ce,
  output logic         post_b_we,
  output logic [7:0]   post_b_addr,
  output logic [223:0] post_b_wdata,
  input  logic [223:0] post_b_rdata,

  output logic         edge_ce,
  output logic         edge_we,
  output logic [7:0]   edge_addr,
  output logic [255:0] edge_wdata,
  input  logic [255:0] edge_rdata
);

  // ==========================================================================
  // Pipeline plan
  // ==========================================================================

  // Stage 0 is the command at the ports, stage 1 the posterior read. At 16
  // lanes a lane serves two rows and the rotator has one stage, so the
  // write of the second half still lands 7 cycles after the read.

  localparam int ROWS       = 32 / LANES;
  localparam int ROT_STAGES = (LANES == 32) ? 2 : 1;
  localparam int STAGE_R    = 2 + ROT_STAGES;
  localparam int STAGE_Q    = STAGE_R + 1;
  localparam int STAGE_U    = STAGE_Q + 1;
  localparam int STAGE_W    = STAGE_U + 1;
  localparam int STAGE_E    = STAGE_R - 3;
  localparam int GROUP      = 8 * ROWS;

  // Edge traffic in each group of 4 circulants. The four kinds fall on
  // different residues of the group period, so they never meet, even
  // across a layer change or a whole-group stall.
  localparam int STATE_READ_SLOT  = 2;
  localparam int STATE_WRITE_SLOT = 6;
  localparam int STATE_BASE       = 144;

  // Copies of the selects. No register may drive more than 32 gate inputs
  // after placement, and a 2:1 select or a load enable takes up to three a
  // bit. A copy therefore serves one 7-bit lane of a posterior word, 8 bits
  // of an edge word, half of a lane's check-node state at 32 lanes or a
  // small group of lanes for the narrow flags. At 16 lanes the 4:1 slot
  // select is decoded first, so one copy serves a whole lane. Selects with
  // more than 16 copies are fed by a first row of EARLY copies one stage
  // ahead. The check flag sets 8 bits of a lane's initial state, so it is
  // copied like the first-circulant flag, one copy for two lanes. At 32
  // lanes the update stage's first-circulant flag selects a lane's whole
  // initial state, so it gets one copy a lane there.
  localparam int SLICES               = 32;
  localparam int EDGE_SLICES          = 32;
  localparam int STATE_SLICES         = 30;
  localparam int EARLY                = 4;
  localparam int SLICES_PER_EARLY     = SLICES / EARLY;
  localparam int LANES_PER_EARLY      = LANES / EARLY;
  localparam int FLAG_COPIES          = LANES / 4;
  localparam int LANES_PER_FLAG       = LANES / FLAG_COPIES;
  localparam int FIRST_COPIES         = LANES / 2;
  localparam int LANES_PER_FIRST      = LANES / FIRST_COPIES;
  localparam int U_FIRST_COPIES       = (LANES == 32) ? LANES : LANES / 2;
  localparam int LANES_PER_U_FIRST    = LANES / U_FIRST_COPIES;
  localparam int STATE_COPIES         = (LANES == 32) ? 2 : 1;
  localparam int POSITION_COPIES      = 4;
  localparam int LANES_PER_POSITION   = LANES / POSITION_COPIES;
  localparam int R_POSITION_COPIES    = (LANES == 32) ? 4 : 8;
  localparam int LANES_PER_R_POSITION = LANES / R_POSITION_COPIES;
  localparam int ASSEMBLY_COPIES      = LANES / 8;

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  typedef struct packed {
    logic       slot;
    logic       valid;
    logic       page;
    logic       half;
    logic       pass;
    logic [3:0] layer;
    logic [5:0] position;
    logic [7:0] column;
    logic [4:0] delta;
    logic       first_iteration;
    logic       check;
  } control_t;

  control_t control [STAGE_W+1];

  always_comb begin
    control[0].slot            = cmd_slot;
    control[0].valid           = cmd_slot & page_active[cmd_page];
    control[0].page            = cmd_page;
    control[0].half            = (ROWS == 2) ? cmd_half : 1'b0;
    control[0].pass            = cmd_pass;
    control[0].layer           = cmd_layer;
    control[0].position        = cmd_position;
    control[0].column          = cmd_column;
    control[0].delta           = cmd_delta;
    control[0].first_iteration = cmd_first_iteration;
    control[0].check           = cmd_check;
  end

  generate
    for (genvar k = 1; k <= STAGE_W; k++) begin : g_stage
      always_ff @(posedge clk) begin
        control[k] <= control[k-1];
        if (!rst_n) begin
          control[k].slot  <= 1'b0;
          control[k].valid <= 1'b0;
        end
      end
    end
  endgenerate

  function automatic int group_slot(input control_t c);
    return (ROWS == 2) ? int'({c.position[1:0], c.page, c.half}) : int'({c.position[1:0], c.page});
  endfunction

  function automatic logic last_of_page(input control_t c);
    return c.slot && c.pass && c.position == 6'd35 && c.half == 1'(ROWS - 1);
  endfunction

  // ==========================================================================
  // Posterior read and page select
  // ==========================================================================

  logic              read_a;
  logic              read_b;
  logic [7:0]        read_address;
  logic [EARLY-1:0]  read_page_early_rep;
  logic [SLICES-1:0] read_page_rep;
  logic [223:0]      read_word;

  always_ff @(posedge clk) begin
    read_a              <= control[0].valid && !control[0].page && !control[0].half;
    read_b              <= control[0].valid && control[0].page && !control[0].half;
    read_address        <= control[0].column;
    read_page_early_rep <= {EARLY{control[0].page}};
    for (int s = 0; s < SLICES; s++)
      read_page_rep[s] <= read_page_early_rep[s / SLICES_PER_EARLY];
    if (!rst_n) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++)
      read_word[7*i +: 7] <= read_page_rep[i] ? post_b_rdata[7*i +: 7] : post_a_rdata[7*i +: 7];
  end

  // ==========================================================================
  // Rotation by the delta shift
  // ==========================================================================

  logic [4:0]          shift_early_rep [EARLY];
  logic [SLICES*2-1:0] high_shift_rep;
  logic [SLICES*3-1:0] low_shift_rep;
  logic [SLICES-1:0]   rotate_enable_rep;
  logic [SLICES-1:0]   low_enable_rep;
  logic [223:0]        rotated;

  always_ff @(posedge clk) begin
    for (int e = 0; e < EARLY; e++)
      shift_early_rep[e] <= control[1].delta;
    for (int s = 0; s < SLICES; s++)
      high_shift_rep[2*s +: 2] <= shift_early_rep[s / SLICES_PER_EARLY][4:3];
  end

  generate
    if (ROT_STAGES == 2) begin : g_rotate_two
      // The word is never held at 32 lanes, where every operation is a
      // whole circulant.
      logic [2:0] low_shift_early_rep [EARLY];

      always_ff @(posedge clk) begin
        for (int e = 0; e < EARLY; e++)
          low_shift_early_rep[e] <= shift_early_rep[e][2:0];
        for (int s = 0; s < SLICES; s++)
          low_shift_rep[3*s +: 3] <= low_shift_early_rep[s / SLICES_PER_EARLY];
      end

      assign rotate_enable_rep = '1;
      assign low_enable_rep    = '1;
    end else begin : g_rotate_one
      // The rotated word is held for the second half of the rows
      logic [EARLY-1:0] rotate_enable_early_rep;

      always_ff @(posedge clk) begin
        rotate_enable_early_rep <= {EARLY{!control[1].half}};
        for (int s = 0; s < SLICES; s++) begin
          low_shift_rep[3*s +: 3] <= shift_early_rep[s / SLICES_PER_EARLY][2:0];
          rotate_enable_rep[s]    <= rotate_enable_early_rep[s / SLICES_PER_EARLY];
        end
      end

      assign low_enable_rep = '1;
    end
  endgenerate

  rotator #(
    .STAGES (ROT_STAGES)
  ) u_rotator (
    .clk            (clk),
    .enable_rep     (rotate_enable_rep),
    .low_enable_rep (low_enable_rep),
    .word_in        (read_word),
    .high_shift_rep (high_shift_rep),
    .low_shift_rep  (low_shift_rep),
    .word_out       (rotated)
  );

  // ==========================================================================
  // Lane controls
  // ==========================================================================

  logic [EARLY-1:0]             r_page_early_rep;
  logic [EARLY-1:0]             r_half_early_rep;
  logic [STATE_COPIES-1:0]      r_page_rep [LANES];
  logic [STATE_COPIES-1:0]      r_half_rep [LANES];
  logic [FLAG_COPIES-1:0]       r_first_iteration_rep;
  logic [5:0]                   r_position_rep [R_POSITION_COPIES];
  logic [EARLY-1:0]             q_page_early_rep;
  logic [EARLY-1:0]             q_half_early_rep;
  logic [FLAG_COPIES-1:0]       q_valid_rep;
  logic [STATE_COPIES-1:0]      q_page_rep [LANES];
  logic [STATE_COPIES-1:0]      q_half_rep [LANES];
  logic [FLAG_COPIES-1:0]       q_pass_rep;
  logic [FIRST_COPIES-1:0]      q_first_rep;
  logic [5:0]                   q_position_rep [POSITION_COPIES];
  logic [EARLY-1:0]             u_page_early_rep;
  logic [EARLY-1:0]             u_half_early_rep;
  logic [FLAG_COPIES-1:0]       u_valid_rep;
  logic [LANES-1:0]             u_page_rep;
  logic [LANES-1:0]             u_half_rep;
  logic [FLAG_COPIES-1:0]       u_pass_rep;
  logic [U_FIRST_COPIES-1:0]    u_first_rep;
  logic [FIRST_COPIES-1:0]      u_check_rep;
  logic [5:0]                   u_position_rep [POSITION_COPIES];
  logic [1:0]                   old_load_early_rep [EARLY];
  logic [4*ROWS-1:0]            old_load_rep [LANES];

  // First row, one stage ahead
  always_ff @(posedge clk) begin
    r_page_early_rep <= {EARLY{control[STAGE_R-2].page}};
    r_half_early_rep <= {EARLY{control[STAGE_R-2].half}};
    q_page_early_rep <= {EARLY{control[STAGE_Q-2].page}};
    q_half_early_rep <= {EARLY{control[STAGE_Q-2].half}};
    u_page_early_rep <= {EARLY{control[STAGE_U-2].page}};
    u_half_early_rep <= {EARLY{control[STAGE_U-2].half}};
    for (int e = 0; e < EARLY; e++) begin
      old_load_early_rep[e][0] <= last_of_page(control[STAGE_R-2]) && !control[STAGE_R-2].page;
      old_load_early_rep[e][1] <= last_of_page(control[STAGE_R-2]) && control[STAGE_R-2].page;
    end
    if (!rst_n) begin
      for (int e = 0; e < EARLY; e++)
        old_load_early_rep[e] <= 2'b00;
    end
  end

  // Copies at the lanes
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      r_page_rep[j] <= {STATE_COPIES{r_page_early_rep[j / LANES_PER_EARLY]}};
      r_half_rep[j] <= {STATE_COPIES{r_half_early_rep[j / LANES_PER_EARLY]}};
      q_page_rep[j] <= {STATE_COPIES{q_page_early_rep[j / LANES_PER_EARLY]}};
      q_half_rep[j] <= {STATE_COPIES{q_half_early_rep[j / LANES_PER_EARLY]}};
      u_page_rep[j] <= u_page_early_rep[j / LANES_PER_EARLY];
      u_half_rep[j] <= u_half_early_rep[j / LANES_PER_EARLY];
      for (int s = 0; s < 2 * ROWS; s++) begin
        old_load_rep[j][2*s]     <= old_load_early_rep[j / LANES_PER_EARLY][s / ROWS];
        old_load_rep[j][2*s + 1] <= old_load_early_rep[j / LANES_PER_EARLY][s / ROWS];
      end
    end
    r_first_iteration_rep <= {FLAG_COPIES{control[STAGE_R-1].first_iteration || control[STAGE_R-1].check}};
    q_valid_rep           <= {FLAG_COPIES{control[STAGE_Q-1].valid}};
    q_pass_rep            <= {FLAG_COPIES{control[STAGE_Q-1].pass}};
    q_first_rep           <= {FIRST_COPIES{control[STAGE_Q-1].position == 6'd0}};
    u_valid_rep           <= {FLAG_COPIES{control[STAGE_U-1].valid}};
    u_pass_rep            <= {FLAG_COPIES{control[STAGE_U-1].pass}};
    u_first_rep           <= {U_FIRST_COPIES{control[STAGE_U-1].position == 6'd0}};
    u_check_rep           <= {FIRST_COPIES{control[STAGE_U-1].check}};
    for (int c = 0; c < R_POSITION_COPIES; c++)
      r_position_rep[c] <= control[STAGE_R-1].position;
    for (int c = 0; c < POSITION_COPIES; c++) begin
      q_position_rep[c] <= control[STAGE_Q-1].position;
      u_position_rep[c] <= control[STAGE_U-1].position;
    end
    if (!rst_n) begin
      q_valid_rep <= '0;
      u_valid_rep <= '0;
    end
  end

  // ==========================================================================
  // Edge memory schedule
  // ==========================================================================

  // Sign word 9*layer + group holds the edge signs of the group's four
  // circulants for both pages, bit 64*circulant + 32*page + row. State word
  // 144 + 4*layer + 2*page + half holds rows 16*half to 16*half + 15 of a
  // page, 15 bits a row. Old signs and states are not read in the first
  // iteration, where R_old is zero, except the states for the next one.

  logic       sign_read;
  logic       sign_write;
  logic       state_read;
  logic       state_write;
  logic [7:0] sign_address;
  logic [7:0] sign_write_address;
  logic [7:0] state_read_address;
  logic [7:0] state_write_address;
  logic [3:0] next_layer;

  always_comb begin
    next_layer          = control[STAGE_E].layer + 4'd1;
    sign_read           = control[STAGE_E].slot && !control[STAGE_E].first_iteration
                          && group_slot(control[STAGE_E]) == 0;
    state_read          = control[STAGE_E].slot && !control[STAGE_E].pass
                          && control[STAGE_E].position[5:4] == 2'd0
                          && group_slot(control[STAGE_E]) == STATE_READ_SLOT
                          && (!control[STAGE_E].first_iteration || control[STAGE_E].layer == 4'd15);
    state_write         = control[STAGE_E].slot && control[STAGE_E].pass
                          && control[STAGE_E].position[5:4] == 2'd0
                          && group_slot(control[STAGE_E]) == STATE_WRITE_SLOT;
    sign_write          = control[STAGE_U].slot && control[STAGE_U].pass
                          && group_slot(control[STAGE_U]) == GROUP - 1;
    sign_address        = 8'(9 * control[STAGE_E].layer) + 8'(control[STAGE_E].position[5:2]);
    sign_write_address  = 8'(9 * control[STAGE_U].layer) + 8'(control[STAGE_U].position[5:2]);
    state_read_address  = 8'(STATE_BASE) + {2'b00, next_layer, control[STAGE_E].position[3:2]};
    state_write_address = 8'(STATE_BASE) + {2'b00, control[STAGE_E].layer, control[STAGE_E].position[3:2]};
  end

  // Port request, one-hot write source and read-capture flags. The source
  // and capture copies each serve 8 bits of the edge word.
  logic                    edge_ce_q;
  logic                    edge_we_q;
  logic [7:0]              edge_address_q;
  logic [EDGE_SLICES-1:0]  sign_source_rep;
  logic [3:0]              state_source_rep [STATE_SLICES];
  logic [EARLY-1:0]        sign_pending_rep;
  logic [3:0]              state_pending_rep [EARLY];
  logic [EDGE_SLICES-1:0]  sign_capture_rep;
  logic [3:0]              state_capture_rep [STATE_SLICES];

  always_ff @(posedge clk) begin
    edge_ce_q <= sign_write || sign_read || state_read || state_write;
    edge_we_q <= sign_write || state_write;
    if (sign_write)
      edge_address_q <= sign_write_address;
    else if (state_write)
      edge_address_q <= state_write_address;
    else if (state_read)
      edge_address_q <= state_read_address;
    else
      edge_address_q <= sign_address;
    sign_source_rep <= {EDGE_SLICES{sign_write}};
    for (int c = 0; c < STATE_SLICES; c++) begin
      for (int w = 0; w < 4; w++)
        state_source_rep[c][w] <= !sign_write && state_write && control[STAGE_E].position[3:2] == 2'(w);
    end
    for (int e = 0; e < EARLY; e++) begin
      sign_pending_rep[e] <= !sign_write && sign_read;
      for (int w = 0; w < 4; w++)
        state_pending_rep[e][w] <= !sign_write && state_read && control[STAGE_E].position[3:2] == 2'(w);
    end
    for (int c = 0; c < EDGE_SLICES; c++)
      sign_capture_rep[c] <= sign_pending_rep[c * EARLY / EDGE_SLICES];
    for (int c = 0; c < STATE_SLICES; c++)
      state_capture_rep[c] <= state_pending_rep[c * EARLY / STATE_SLICES];
    if (!rst_n) begin
      edge_ce_q        <= 1'b0;
      edge_we_q        <= 1'b0;
      sign_pending_rep <= '0;
      sign_capture_rep <= '0;
      for (int e = 0; e < EARLY; e++)
        state_pending_rep[e] <= '0;
      for (int c = 0; c < STATE_SLICES; c++)
        state_capture_rep[c] <= '0;
    end
  end

  assign edge_ce   = edge_ce_q;
  assign edge_we   = edge_we_q;
  assign edge_addr = edge_address_q;

  // Old sign word and next layer's state
  logic [255:0] sign_word;
  logic [239:0] prefetch [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 256; b++) begin
      if (sign_capture_rep[b / 8])
        sign_word[b] <= edge_rdata[b];
    end
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 240; b++) begin
        if (state_capture_rep[b / 8][w])
          prefetch[w][b] <= edge_rdata[b];
      end
    end
  end

  // New edge signs, gathered over the group
  logic [ASSEMBLY_COPIES-1:0] assembly_load_rep [GROUP];
  logic [255:0]               assembly;
  logic [LANES-1:0]           lane_sign;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUP; g++)
      assembly_load_rep[g] <= {ASSEMBLY_COPIES{control[STAGE_Q].slot && group_slot(control[STAGE_Q]) == g}};
    if (!rst_n) begin
      for (int g = 0; g < GROUP; g++)
        assembly_load_rep[g] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUP; g++) begin
      for (int j = 0; j < LANES; j++) begin
        if (assembly_load_rep[g][j / 8])
          assembly[32 * (g / ROWS) + LANES * (g % ROWS) + j] <= lane_sign[j];
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [6:0]          lane_p_new  [LANES];
  logic [LANES-1:0]    lane_flip;
  logic [30*ROWS-1:0]  lane_state  [LANES];
  logic [2*ROWS-1:0]   lane_parity [LANES];
  logic [30*ROWS-1:0]  lane_old    [LANES];
  logic [8*ROWS-1:0]   lane_signs  [LANES];
  logic [7*ROWS-1:0]   lane_posterior [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int h = 0; h < ROWS; h++) begin
        lane_posterior[j][7*h +: 7] = rotated[7*(LANES*h + j) +: 7];
        for (int p = 0; p < 2; p++) begin
          lane_old[j][15*(ROWS*p + h) +: 15] =
            prefetch[2*p + (LANES*h + j) / 16][15*((LANES*h + j) % 16) +: 15];
          for (int c = 0; c < 4; c++)
            lane_signs[j][(2*c + p)*ROWS + h] = sign_word[64*c + 32*p + LANES*h + j];
        end
      end
    end
  end

  generate
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      engine_lane #(
        .ROWS (ROWS)
      ) u_lane (
        .clk               (clk),
        .r_page            ({r_page_rep[j][STATE_COPIES-1], r_page_rep[j][0]}),
        .r_half            ({r_half_rep[j][STATE_COPIES-1], r_half_rep[j][0]}),
        .r_position        (r_position_rep[j / LANES_PER_R_POSITION]),
        .r_first_iteration (r_first_iteration_rep[j / LANES_PER_FLAG]),
        .r_signs           (lane_signs[j]),
        .q_valid           (q_valid_rep[j / LANES_PER_FLAG]),
        .q_page            ({q_page_rep[j][STATE_COPIES-1], q_page_rep[j][0]}),
        .q_half            ({q_half_rep[j][STATE_COPIES-1], q_half_rep[j][0]}),
        .q_pass            (q_pass_rep[j / LANES_PER_FLAG]),
        .q_first           (q_first_rep[j / LANES_PER_FIRST]),
        .q_position        (q_position_rep[j / LANES_PER_POSITION]),
        .q_posterior       (lane_posterior[j]),
        .u_valid           (u_valid_rep[j / LANES_PER_FLAG]),
        .u_page            (u_page_rep[j]),
        .u_half            (u_half_rep[j]),
        .u_pass            (u_pass_rep[j / LANES_PER_FLAG]),
        .u_first           (u_first_rep[j / LANES_PER_U_FIRST]),
        .u_check           (u_check_rep[j / LANES_PER_FIRST]),
        .u_position        (u_position_rep[j / LANES_PER_POSITION]),
        .old_load          (old_load_rep[j]),
        .old_next          (lane_old[j]),
        .p_new             (lane_p_new[j]),
        .q_sign            (lane_sign[j]),
        .flip              (lane_flip[j]),
        .state             (lane_state[j]),
        .parity            (lane_parity[j])
      );
    end
  endgenerate

  // ==========================================================================
  // Edge write data
  // ==========================================================================

  logic [239:0] state_word [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int r = 0; r < 16; r++)
        state_word[w][15*r +: 15] = lane_state[(16*w[0] + r) % LANES][15*(ROWS*w[1] + (16*w[0] + r) / LANES) +: 15];
    end
  end

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      edge_wdata[b] = sign_source_rep[b / 8] & assembly[b];
      if (b < 240) begin
        for (int w = 0; w < 4; w++)
          edge_wdata[b] = edge_wdata[b] | (state_source_rep[b / 8][w] & state_word[w][b]);
      end
    end
  end

  // ==========================================================================
  // Posterior write
  // ==========================================================================

  logic [223:0] write_word;
  logic         write_a;
  logic         write_b;
  logic [7:0]   write_address;

  generate
    if (ROWS == 1) begin : g_write_full
      always_ff @(posedge clk) begin
        for (int j = 0; j < 32; j++)
          write_word[7*j +: 7] <= lane_p_new[j];
      end
    end else begin : g_write_halves
      // The first half moves down when the second half arrives
      always_ff @(posedge clk) begin
        for (int j = 0; j < 16; j++) begin
          write_word[7*(j + 16) +: 7] <= lane_p_new[j];
          write_word[7*j +: 7]        <= write_word[7*(j + 16) +: 7];
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    write_a       <= control[STAGE_W].valid && control[STAGE_W].pass && !control[STAGE_W].page
                     && control[STAGE_W].half == 1'(ROWS - 1);
    write_b       <= control[STAGE_W].valid && control[STAGE_W].pass && control[STAGE_W].page
                     && control[STAGE_W].half == 1'(ROWS - 1);
    write_address <= control[STAGE_W].column;
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end
  end

  assign post_a_ce    = read_a | write_a;
  assign post_a_we    = write_a;
  assign post_a_addr  = write_a ? write_address : read_address;
  assign post_a_wdata = write_word;
  assign post_b_ce    = read_b | write_b;
  assign post_b_we    = write_b;
  assign post_b_addr  = write_b ? write_address : read_address;
  assign post_b_wdata = write_word;

  // ==========================================================================
  // Layer parity and decision changes
  // ==========================================================================

  logic [1:0] parity_any;

  always_comb begin
    parity_any = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int p = 0; p < 2; p++) begin
        for (int h = 0; h < ROWS; h++)
          parity_any[p] = parity_any[p] | lane_parity[j][ROWS*p + h];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      parity_fail[p]   <= control[STAGE_Q].valid && control[STAGE_Q].pass
                          && control[STAGE_Q].position == 6'd0 && !control[STAGE_Q].half
                          && control[STAGE_Q].page == 1'(p) && parity_any[p];
      decision_flip[p] <= control[STAGE_W].valid && control[STAGE_W].pass
                          && control[STAGE_W].page == 1'(p) && (|lane_flip);
    end
    if (!rst_n) begin
      parity_fail   <= '0;
      decision_flip <= '0;
    end
  end

endmodule
