// ============================================================================
// decode_control.sv : stripe, iteration and layer sequencing
// ============================================================================

module decode_control #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       buf_full,
  input  logic [26:0]      buf_desc0,
  input  logic [26:0]      buf_desc1,
  output logic [1:0]       buf_release,
  output logic             decode_buffer,
  input  logic [7:0]       table_generation,
  input  logic [4:0]       iter_limit,
  input  logic             full_iter,

  output logic             dm_start,
  output logic             dm_first,
  output logic [3:0]       dm_frozen,
  input  logic             dm_done,

  output logic             eg_start,
  output logic [3:0][43:0] eg_status,
  output logic             eg_decoded,
  input  logic             eg_done,

  output logic [3:0][1:0]  post_owner,

  output logic             eng_slot,
  output logic             eng_page,
  output logic             eng_half,
  output logic             eng_pass,
  output logic [3:0]       eng_layer,
  output logic [5:0]       eng_position,
  output logic [7:0]       eng_column,
  output logic [4:0]       eng_delta,
  output logic             eng_first_iteration,
  output logic             eng_check,
  output logic [3:0]       eng_active,
  input  logic [3:0]       page_parity_fail,
  input  logic [3:0]       page_decision_flip,

  output logic [1:0]       cg_engine,
  output logic             cg_demapper,
  output logic             cg_egress
);

  localparam int ROWS         = 32 / LANES;
  localparam int GROUP        = 8 * ROWS;
  localparam int STRIPE_BEATS = 384;

  // The last engine write and its flag pulses land 8 cycles after the last
  // command, so the stop test is taken on the ninth.
  localparam int DRAIN_CYCLES = 9;

  localparam logic [1:0] OWNER_ENGINE   = 2'd0;
  localparam logic [1:0] OWNER_DEMAPPER = 2'd1;
  localparam logic [1:0] OWNER_EGRESS   = 2'd2;

  // ==========================================================================
  // Stripe phase
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_TAKE,
    PHASE_DEMAP,
    PHASE_LAYERS,
    PHASE_DRAIN,
    PHASE_EGRESS,
    PHASE_CHECK
  } phase_t;

  phase_t      phase;
  logic        take;
  logic [26:0] descriptor;
  logic        decoded;
  logic [4:0]  limit;
  logic        full_run;
  logic [4:0]  iteration;
  logic [3:0]  converged;
  logic [4:0]  iterations [4];
  logic [7:0]  generation;
  logic [3:0]  parity_bad;
  logic [3:0]  flipped;
  logic [3:0]  drain_count;
  logic        sequence_done;
  logic        checking;

  logic [26:0] take_descriptor;
  logic [3:0]  converged_now;
  logic        decode_end;
  logic        check_next;

  // A check pass at the limit changes no posterior, so only its parities
  // decide. While full_run is set, no page converges before that pass, so
  // every page runs to the limit.
  always_comb begin
    take_descriptor = take ? buf_desc1 : buf_desc0;
    converged_now   = converged | (~parity_bad & ((~flipped & {4{~full_run}}) | {4{checking}}));
    decode_end      = (&converged_now) || iteration >= limit;
    check_next      = decode_end && !(&converged_now) && !checking;
  end

  always_ff @(posedge clk) begin
    dm_start    <= 1'b0;
    eg_start    <= 1'b0;
    buf_release <= 2'b00;

    case (phase)
      PHASE_IDLE: begin
        cg_engine   <= 2'b00;
        cg_demapper <= 1'b0;
        cg_egress   <= 1'b0;
        if (buf_full[take])
          phase <= PHASE_TAKE;
      end

      PHASE_TAKE: begin
        descriptor <= take_descriptor;
        decoded    <= take_descriptor[24:16] == 9'(STRIPE_BEATS);
        limit      <= iter_limit;
        full_run   <= full_iter;
        iteration  <= 5'd1;
        converged  <= 4'b0000;
        checking   <= 1'b0;
        for (int p = 0; p < 4; p++)
          iterations[p] <= 5'd0;
        if (take_descriptor[24:16] == 9'(STRIPE_BEATS)) begin
          phase       <= PHASE_DEMAP;
          dm_start    <= 1'b1;
          dm_first    <= 1'b1;
          dm_frozen   <= 4'b0000;
          post_owner  <= {4{OWNER_DEMAPPER}};
          cg_demapper <= 1'b1;
        end else begin
          phase      <= PHASE_EGRESS;
          eg_start   <= 1'b1;
          generation <= table_generation;
          cg_egress  <= 1'b1;
        end
      end

      PHASE_DEMAP: begin
        if (dm_done) begin
          phase       <= PHASE_LAYERS;
          post_owner  <= {4{OWNER_ENGINE}};
          cg_engine   <= {|eng_active[3:2], |eng_active[1:0]};
          parity_bad  <= 4'b0000;
          flipped     <= 4'b0000;
        end
      end

      PHASE_CHECK: begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == 4'd1) begin
          phase      <= PHASE_LAYERS;
          cg_engine  <= {|eng_active[3:2], |eng_active[1:0]};
          parity_bad <= 4'b0000;
          flipped    <= 4'b0000;
        end
      end

      PHASE_LAYERS: begin
        cg_demapper <= 1'b0;
        drain_count <= 4'd0;
        if (sequence_done)
          phase <= PHASE_DRAIN;
      end

      PHASE_DRAIN: begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
          cg_engine <= 2'b00;
          converged <= converged_now;
          for (int p = 0; p < 4; p++) begin
            if (!converged[p])
              iterations[p] <= (converged_now[p] || decode_end) ? iteration : 5'd0;
          end
          if (check_next) begin
            phase       <= PHASE_CHECK;
            checking    <= 1'b1;
            drain_count <= 4'd0;
          end else if (decode_end) begin
            phase      <= PHASE_EGRESS;
            eg_start   <= 1'b1;
            generation <= table_generation;
            post_owner <= {4{OWNER_EGRESS}};
            cg_egress  <= 1'b1;
          end else begin
            phase       <= PHASE_DEMAP;
            iteration   <= iteration + 5'd1;
            dm_start    <= 1'b1;
            dm_first    <= 1'b0;
            dm_frozen   <= converged_now;
            post_owner  <= {4{OWNER_DEMAPPER}};
            cg_demapper <= 1'b1;
          end
        end
      end

      PHASE_EGRESS: begin
        if (eg_done) begin
          phase             <= PHASE_IDLE;
          buf_release[take] <= 1'b1;
          take              <= !take;
        end
      end

      default: begin
        phase <= PHASE_IDLE;
      end
    endcase

    // Flags of the iteration
    if (phase != PHASE_DEMAP && phase != PHASE_CHECK) begin
      parity_bad <= parity_bad | page_parity_fail;
      flipped    <= flipped | page_decision_flip;
    end

    // Clock gates stay open in reset so that gated registers see it
    if (!rst_n) begin
      phase       <= PHASE_IDLE;
      take        <= 1'b0;
      dm_start    <= 1'b0;
      eg_start    <= 1'b0;
      buf_release <= 2'b00;
      converged   <= 4'b0000;
      full_run    <= 1'b0;
      checking    <= 1'b0;
      decoded     <= 1'b0;
      descriptor  <= '0;
      generation  <= 8'd0;
      dm_first    <= 1'b0;
      dm_frozen   <= 4'b0000;
      for (int p = 0; p < 4; p++)
        iterations[p] <= 5'd0;
      post_owner  <= {4{OWNER_ENGINE}};
      cg_engine   <= 2'b11;
      cg_demapper <= 1'b1;
      cg_egress   <= 1'b1;
    end
  end

  assign decode_buffer = take;
  assign eng_active    = ~converged;

  // ==========================================================================
  // Status words
  // ==========================================================================

  always_comb begin
    eg_decoded = decoded;
    for (int p = 0; p < 4; p++)
      eg_status[p] = {generation, 2'(p), iterations[p], converged[p], decoded, descriptor};
  end

  // ==========================================================================
  // Slot sequencer
  // ==========================================================================

  // Stage 0 counts slots, stage 1 holds the next command with its table
  // entry, and the eng_* registers carry the command issued.

  logic            s0_pass;
  logic            s0_page;
  logic            s0_half;
  logic [3:0]      s0_layer;
  logic [5:0]      s0_position;
  logic [9:0]      s0_index;
  logic [2:0][9:0] s0_index_rep;
  logic [9:0]      s0_base;

  logic       s1_pass;
  logic       s1_page;
  logic       s1_half;
  logic [3:0] s1_layer;
  logic [5:0] s1_position;
  logic       s1_last;
  logic [7:0] s1_column;
  logic [4:0] s1_delta;

  logic       running;
  logic       prime;
  logic       issue;
  logic       advance;
  logic       conflict;
  logic [3:0] stall_count;

  // The check pass has no demapper pass to prime under, so it primes for two
  // cycles of its own and starts in the second.
  assign prime   = (phase == PHASE_DEMAP && !dm_done) || phase == PHASE_CHECK;
  assign advance = prime || issue;

  always_ff @(posedge clk) begin
    if (prime) begin
      s0_layer     <= 4'd0;
      s0_pass      <= 1'b0;
      s0_position  <= 6'd0;
      s0_page      <= ROWS == 1;
      s0_half      <= ROWS == 2;
      s0_index     <= 10'd0;
      s0_index_rep <= '0;
      s0_base      <= 10'd0;
    end else if (issue) begin
      if (ROWS == 2 && !s0_half) begin
        s0_half <= 1'b1;
      end else begin
        s0_half <= 1'b0;
        if (!s0_page) begin
          s0_page <= 1'b1;
        end else begin
          s0_page <= 1'b0;
          if (s0_position != 6'd35) begin
            s0_position  <= s0_position + 6'd1;
            s0_index     <= s0_index + 10'd1;
            s0_index_rep <= {3{s0_index + 10'd1}};
          end else begin
            s0_position <= 6'd0;
            if (!s0_pass) begin
              s0_pass      <= 1'b1;
              s0_index     <= s0_base;
              s0_index_rep <= {3{s0_base}};
            end else begin
              s0_pass      <= 1'b0;
              s0_layer     <= s0_layer + 4'd1;
              s0_base      <= (s0_layer == 4'd15) ? 10'd0 : s0_base + 10'd36;
              s0_index     <= (s0_layer == 4'd15) ? 10'd0 : s0_base + 10'd36;
              s0_index_rep <= {3{(s0_layer == 4'd15) ? 10'd0 : s0_base + 10'd36}};
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      s1_layer    <= 4'd0;
      s1_pass     <= 1'b0;
      s1_position <= 6'd0;
      s1_page     <= 1'b0;
      s1_half     <= 1'b0;
      s1_last     <= 1'b0;
    end else if (issue) begin
      s1_layer    <= s0_layer;
      s1_pass     <= s0_pass;
      s1_position <= s0_position;
      s1_page     <= s0_page;
      s1_half     <= s0_half;
      s1_last     <= s0_layer == 4'd15 && s0_pass && s0_position == 6'd35 && s0_page
                     && s0_half == 1'(ROWS - 1);
    end
  end

  // Index and copies share the table
  code_table #(
    .COPIES (4)
  ) u_code_table (
    .clk     (clk),
    .advance (advance),
    .index   ({s0_index, s0_index_rep}),
    .column  (s1_column),
    .delta   (s1_delta)
  );

  // --------------------------------------------------------------------------
  // Column scoreboard
  // --------------------------------------------------------------------------

  // A read must come at least 8 cycles after the command that writes the
  // same column of the same page. A conflict holds the sequence for a whole
  // group period, which keeps the engines' edge memory schedule intact.

  logic [6:0] flight_write;
  logic [6:0] flight_page;
  logic [7:0] flight_column [7];

  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < 7; i++) begin
      if (flight_write[i] && flight_page[i] == s1_page && flight_column[i] == s1_column)
        conflict = 1'b1;
    end
    conflict = conflict && !s1_half;
  end

  assign issue = running && stall_count == 4'd0 && !conflict;

  always_ff @(posedge clk) begin
    flight_write[0]  <= issue && s1_pass;
    flight_page[0]   <= s1_page;
    flight_column[0] <= s1_column;
    for (int i = 1; i < 7; i++) begin
      flight_write[i]  <= flight_write[i-1];
      flight_page[i]   <= flight_page[i-1];
      flight_column[i] <= flight_column[i-1];
    end

    if (stall_count != 4'd0)
      stall_count <= stall_count - 4'd1;
    else if (running && conflict)
      stall_count <= 4'(GROUP - 1);

    if ((phase == PHASE_DEMAP && dm_done) || (phase == PHASE_CHECK && drain_count == 4'd1))
      running <= 1'b1;
    else if (issue && s1_last)
      running <= 1'b0;

    sequence_done <= issue && s1_last;

    if (!rst_n) begin
      flight_write  <= '0;
      stall_count   <= 4'd0;
      running       <= 1'b0;
      sequence_done <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Command to both engines
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    eng_slot <= issue;
    if (issue) begin
      eng_page            <= s1_page;
      eng_half            <= s1_half;
      eng_pass            <= s1_pass;
      eng_layer           <= s1_layer;
      eng_position        <= s1_position;
      eng_column          <= s1_column;
      eng_delta           <= s1_delta;
      eng_first_iteration <= iteration == 5'd1;
      eng_check           <= checking;
    end
    if (!rst_n)
      eng_slot <= 1'b0;
  end

endmodule
