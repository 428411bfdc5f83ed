// ============================================================================
// result_egress.sv : hard decision and status stream output
// ============================================================================

module result_egress (
  input  logic               clk,
  input  logic               clk_gated,
  input  logic               rst_n,

  // Packet control
  input  logic               eg_start,
  input  logic [3:0][43:0]   eg_status,
  input  logic               eg_decoded,
  output logic               eg_done,

  // Posterior reads
  output logic [3:0]         post_ce,
  output logic [7:0]         post_addr,
  input  logic [3:0][223:0]  post_rdata,

  // Result stream
  output logic               res_tvalid,
  input  logic               res_tready,
  output logic [127:0]       res_tdata,
  output logic               res_tlast,
  output logic               res_tuser
);

  localparam logic [7:0] PAGE_READS = 8'd128;
  localparam logic [5:0] PAGE_BEATS = 6'd32;

  // ==========================================================================
  // Packet sequence
  // ==========================================================================

  logic       running;
  logic       decoded;
  logic [1:0] page;
  logic [7:0] issued;
  logic [5:0] delivered;
  logic       assembled;
  logic       out_valid;

  logic out_free;
  logic issue;
  logic page_done;
  logic zero_ready;
  logic status_ready;
  logic offer;
  logic move;
  logic zero_beat;
  logic status_beat;

  // A data beat needs four posterior words. Its first read is issued only
  // while the output register is empty, which guarantees that the previous
  // beat has left the assembly register before the new words land in it.
  assign page_done    = (delivered == PAGE_BEATS);
  assign issue        = running & decoded & (issued != PAGE_READS) & ((issued[1:0] != 2'd0) | ~out_valid);
  assign zero_ready   = running & ~decoded & ~page_done;
  assign status_ready = running & page_done;
  assign offer        = assembled | zero_ready | status_ready;

  // res_tready only enables the output register and these three updates,
  // through one gate each, to keep its path short.
  assign out_free    = ~out_valid | res_tready;
  assign move        = assembled & out_free;
  assign zero_beat   = zero_ready & out_free;
  assign status_beat = status_ready & out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      decoded   <= 1'b0;
      page      <= '0;
      issued    <= '0;
      delivered <= '0;
    end else begin
      if (eg_start) begin
        running   <= 1'b1;
        decoded   <= eg_decoded;
        page      <= '0;
        issued    <= '0;
        delivered <= '0;
      end
      if (issue)
        issued <= issued + 1'b1;
      if (move || zero_beat)
        delivered <= delivered + 1'b1;
      if (status_beat) begin
        page      <= page + 1'b1;
        issued    <= '0;
        delivered <= '0;
        if (page == 2'd3)
          running <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Posterior reads
  // ==========================================================================

  // Data beat b of a page is built from block columns 4b to 4b + 3, one
  // 32-bit slice of hard decisions (the sign of each lane) per word.
  logic       land;
  logic [1:0] land_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_ce <= '0;
      land    <= 1'b0;
    end else begin
      post_ce <= issue ? (4'b0001 << page) : 4'b0000;
      land    <= |post_ce;
    end
    post_addr  <= issued;
    land_slice <= post_addr[1:0];
  end

  // Hard decisions of the page being sent
  logic [31:0] signs;

  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      signs[lane] = post_rdata[page][7 * lane + 6];
  end

  // Assembly register
  logic [127:0] assembly;

  // One enable per slice keeps every write at a constant bit range.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk_gated) begin
      if (land && land_slice == 2'(s))
        assembly[32 * s +: 32] <= signs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembled <= 1'b0;
    end else begin
      if (move)
        assembled <= 1'b0;
      if (land && land_slice == 2'd3)
        assembled <= 1'b1;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [127:0] out_data;
  logic         out_last;
  logic         out_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      eg_done   <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= offer;
      eg_done <= out_valid & res_tready & out_last;
    end
    if (out_free) begin
      out_data <= '0;
      if (assembled)
        out_data <= assembly;
      if (status_ready)
        out_data <= {84'd0, eg_status[page]};
      out_user <= status_ready;
      out_last <= status_ready & (page == 2'd3);
    end
  end

  assign res_tvalid = out_valid & rst_n;
  assign res_tdata  = out_data;
  assign res_tlast  = out_last;
  assign res_tuser  = out_user;

endmodule
