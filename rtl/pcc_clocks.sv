// Divider phase, divided clocks, map write clock and datapath reset.
// The phase counter runs through reset so that the divided clocks keep their
// edges, and it loads 0 at the edge that first samples smp_rst_n high.
module pcc_clocks (
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       map_write,
  output logic       sym_clk,
  output logic       upd_clk,
  output logic       map_clk,
  output logic       rst_dp,
  output logic [1:0] phase,
  output logic       symbol_phase
);

  logic reset_request;
  logic upd_enable;

  assign reset_request = ~smp_rst_n & ~test_mode;

  // reset register and phase counter
  always_ff @(posedge smp_clk) begin
    rst_dp <= reset_request;
    if (rst_dp && !reset_request) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // upd gate enable, high in the cycle with phase 3
  always_ff @(posedge smp_clk) begin
    if (rst_dp && !reset_request) begin
      upd_enable <= 1'b0;
    end else begin
      upd_enable <= (phase == 2'd2);
    end
  end

  assign symbol_phase = phase[0];

  // every upd edge must also be a sym edge
  always_ff @(posedge smp_clk) begin
    assert (!upd_enable || phase[0])
      else $error("upd enabled in a cycle without a sym edge");
  end

  pcc_clock_gate u_sym_gate (
    .clk         (smp_clk),
    .enable      (phase[0]),
    .test_enable (test_mode),
    .gated_clk   (sym_clk)
  );

  pcc_clock_gate u_upd_gate (
    .clk         (smp_clk),
    .enable      (upd_enable),
    .test_enable (test_mode),
    .gated_clk   (upd_clk)
  );

  // The symbol map's clock is sym gated by the map write strobe. It is cut
  // from smp beside the sym gate rather than behind it, so the map's 4,096
  // flops sit no deeper in the clock tree than the other sym registers.
  logic map_enable;

  assign map_enable = map_write & (phase[0] | test_mode);

  pcc_clock_gate u_map_gate (
    .clk         (smp_clk),
    .enable      (map_enable),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

endmodule
