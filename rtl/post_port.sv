// ============================================================================
// post_port.sv : posterior macro port owner select
// ============================================================================

module post_port (
  input  logic [1:0]   owner,

  input  logic         engine_ce,
  input  logic         engine_we,
  input  logic [7:0]   engine_addr,
  input  logic [223:0] engine_wdata,

  input  logic         demapper_ce,
  input  logic         demapper_we,
  input  logic [7:0]   demapper_addr,
  input  logic [223:0] demapper_wdata,

  input  logic         egress_ce,
  input  logic [7:0]   egress_addr,

  output logic         ce,
  output logic         we,
  output logic [7:0]   addr,
  output logic [255:0] wdata
);

  localparam logic [1:0] OWNER_ENGINE   = 2'd0;
  localparam logic [1:0] OWNER_DEMAPPER = 2'd1;
  localparam logic [1:0] OWNER_EGRESS   = 2'd2;

  // Owner select
  // A requester that does not own the port cannot enable the macro, so a
  // stray chip enable from an idle unit never reaches it.
  always_comb begin
    ce    = 1'b0;
    we    = 1'b0;
    addr  = engine_addr;
    wdata = {32'd0, engine_wdata};
    case (owner)
      OWNER_ENGINE: begin
        ce = engine_ce;
        we = engine_we;
      end
      OWNER_DEMAPPER: begin
        ce    = demapper_ce;
        we    = demapper_we;
        addr  = demapper_addr;
        wdata = {32'd0, demapper_wdata};
      end
      OWNER_EGRESS: begin
        ce   = egress_ce;
        addr = egress_addr;
      end
      default: ;
    endcase
  end

endmodule
