// Divider phase, divided clocks and datapath reset.
// The phase counter runs through reset so that the divided clocks keep their
// edges, and it loads 0 at the edge that first samples smp_rst_n high.
module pcc_clocks (
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic       test_mode,
  output logic       sym_clk,
  output logic       upd_clk,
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

endmodule
