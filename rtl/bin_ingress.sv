// ============================================================================
// bin_ingress.sv : bin stream input and buffer fill control
// ============================================================================

module bin_ingress (
  input  logic         clk,
  input  logic         clk_gated,
  input  logic         rst_n,

  // Bin stream
  input  logic         bin_tvalid,
  output logic         bin_tready,
  input  logic [63:0]  bin_tdata,
  input  logic         bin_tlast,

  // Ingress clock gate
  output logic         gate_enable,

  // Buffers
  output logic [1:0]   buf_full,
  output logic [1:0]   buf_empty,
  output logic [26:0]  buf_desc0,
  output logic [26:0]  buf_desc1,
  input  logic [1:0]   buf_release,
  input  logic [1:0]   bank_valid,

  // Buffer write port
  output logic         bin_wr_en,
  output logic         bin_wr_buf,
  output logic [7:0]   bin_wr_addr,
  output logic [127:0] bin_wr_data
);

  localparam logic [8:0] LAST_BEAT = 9'd383;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Bits 63 to 60 carry no cell and are not registered.
  logic        ready_q;
  logic        accept;
  logic        beat_valid;
  logic        beat_last;
  logic [59:0] beat_data;

  assign bin_tready = ready_q & rst_n;
  assign accept     = bin_tvalid & bin_tready;

  always_ff @(posedge clk) begin
    beat_valid <= accept;
    beat_last  <= bin_tlast;
    beat_data  <= bin_tdata[59:0];
  end

  // Gate enable
  // The gated word registers take the beat at the edge that ends its cycle
  // in the port register, so the enable is registered from the acceptance.
  always_ff @(posedge clk) begin
    gate_enable <= accept | ~rst_n;
  end

  // ==========================================================================
  // Stripe control
  // ==========================================================================

  logic        active;
  logic [8:0]  count;
  logic        final_beat;  // the next beat is the stripe's 384th
  logic        fill_buf;
  logic [1:0]  full;
  logic [26:0] desc [2];
  logic [15:0] stripe;

  // A buffer is busy from the edge that registers its stripe's first beat
  // until its release.
  logic [1:0]  busy;

  assign busy[0]      = full[0] | ((active | beat_valid) & ~fill_buf);
  assign busy[1]      = full[1] | ((active | beat_valid) & fill_buf);
  assign buf_full     = full;
  assign buf_empty    = ~busy;
  assign buf_desc0    = desc[0];
  assign buf_desc1    = desc[1];

  // Port-side stripe tracking
  // Ready is decided a cycle ahead from the beats accepted at the port, so a
  // stripe's first beat is accepted only once its buffer and bank are free.
  // A buffer, once free, becomes busy again only through this unit.
  logic [8:0] port_count;
  logic       port_buf;
  logic       port_close;
  logic       port_free;
  logic       other_free;
  logic       ready_next;

  assign port_close = accept & (bin_tlast | (port_count == LAST_BEAT));
  assign port_free  = ~busy[port_buf] & bank_valid[port_buf];
  assign other_free = ~busy[~port_buf] & bank_valid[~port_buf];

  always_comb begin
    ready_next = 1'b1;
    if (port_count == 9'd0 && !accept)
      ready_next = port_free;
    if (port_close)
      ready_next = other_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      port_count <= '0;
      port_buf   <= 1'b0;
    end else begin
      ready_q <= ready_next;
      if (port_close) begin
        port_count <= '0;
        port_buf   <= ~port_buf;
      end else if (accept) begin
        port_count <= port_count + 1'b1;
      end
    end
  end

  // Beat decisions
  logic       begin_stripe;
  logic       continue_beat;
  logic       close;
  logic [8:0] close_beats;
  logic       close_early;
  logic       close_missing;

  assign begin_stripe  = beat_valid & ~active;
  assign continue_beat = beat_valid & active;

  always_comb begin
    close         = 1'b0;
    close_beats   = count + 1'b1;
    close_early   = 1'b0;
    close_missing = 1'b0;
    if (begin_stripe && beat_last) begin
      close       = 1'b1;
      close_beats = 9'd1;
      close_early = 1'b1;
    end
    if (continue_beat && (beat_last || final_beat)) begin
      close         = 1'b1;
      close_early   = beat_last & ~final_beat;
      close_missing = ~beat_last & final_beat;
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      count      <= '0;
      final_beat <= 1'b0;
      fill_buf   <= 1'b0;
      full       <= 2'b00;
      stripe     <= '0;
    end else begin
      full <= full & ~buf_release;

      if (begin_stripe) begin
        active     <= 1'b1;
        count      <= 9'd1;
        final_beat <= 1'b0;
      end
      if (continue_beat) begin
        count      <= count + 1'b1;
        final_beat <= (count == LAST_BEAT - 1'b1);
      end

      if (close) begin
        active         <= 1'b0;
        fill_buf       <= ~fill_buf;
        full[fill_buf] <= 1'b1;
        stripe         <= stripe + 1'b1;
      end
    end
  end

  // Descriptors
  always_ff @(posedge clk) begin
    if (close)
      desc[fill_buf] <= {close_missing, close_early, close_beats, stripe};
  end

  // ==========================================================================
  // Word assembly and buffer write
  // ==========================================================================

  // Even beats wait in the low half. An odd beat completes the word, which
  // is written at the next edge.
  logic [59:0]  low_half;
  logic [119:0] word;

  always_ff @(posedge clk_gated) begin
    low_half <= beat_data;
    word     <= {beat_data, low_half};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_wr_en <= 1'b0;
    end else begin
      bin_wr_en <= continue_beat & count[0];
    end
    bin_wr_buf  <= fill_buf;
    bin_wr_addr <= count[8:1];
  end

  assign bin_wr_data = {8'd0, word};

endmodule
