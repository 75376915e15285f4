// Sample input register, difference and residual register
module pcc_cancel (
  input  logic        smp_clk,
  input  logic        rst_dp,
  input  logic        cfg_cancel,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [15:0] zr_i,
  input  logic [15:0] zr_q,
  output logic        res_valid,
  output logic [13:0] res_i,
  output logic [13:0] res_q
);

  localparam logic signed [13:0] RES_MAX = 14'sd8191;
  localparam logic signed [13:0] RES_MIN = -14'sd8192;

  function automatic logic signed [13:0] sat14(input logic signed [16:0] value);
    if (value > 17'(RES_MAX)) begin
      sat14 = RES_MAX;
    end else if (value < 17'(RES_MIN)) begin
      sat14 = RES_MIN;
    end else begin
      sat14 = value[13:0];
    end
  endfunction

  logic              sample_valid_in;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic              diff_valid;
  logic signed [14:0] diff_i;
  logic signed [14:0] diff_q;

  // sample input register
  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      sample_valid_in <= 1'b0;
      x_i <= '0;
      x_q <= '0;
    end else begin
      sample_valid_in <= sample_valid;
      x_i <= sample_i;
      x_q <= sample_q;
    end
  end

  // cancelled estimate
  logic signed [16:0] zr_round_i;
  logic signed [16:0] zr_round_q;
  logic signed [13:0] e_i;
  logic signed [13:0] e_q;

  assign zr_round_i = (17'($signed(zr_i)) + 17'sd2) >>> 2;
  assign zr_round_q = (17'($signed(zr_q)) + 17'sd2) >>> 2;
  assign e_i = cfg_cancel ? sat14(zr_round_i) : 14'sd0;
  assign e_q = cfg_cancel ? sat14(zr_round_q) : 14'sd0;

  // difference
  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      diff_valid <= 1'b0;
      diff_i <= '0;
      diff_q <= '0;
    end else begin
      diff_valid <= sample_valid_in;
      diff_i <= 15'(x_i) - 15'(e_i);
      diff_q <= 15'(x_q) - 15'(e_q);
    end
  end

  // residual register
  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      res_valid <= 1'b0;
      res_i <= '0;
      res_q <= '0;
    end else begin
      res_valid <= diff_valid;
      res_i <= sat14(17'(diff_i));
      res_q <= sat14(17'(diff_q));
    end
  end

endmodule
