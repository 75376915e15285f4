// Carrier loop: phase error, PI filter, NCO, sine table and rotator.
// The phase error of each residual is taken against the rotated estimate that
// it cancelled, filtered into freq and integrated into theta. The cosine and
// sine of theta rotate the estimate, and the pair that rotated each residual's
// estimate is passed on with that residual for the derotation in the update.
module pcc_carrier_loop
  import pcc_tables_pkg::*;
(
  input  logic        smp_clk,
  input  logic        upd_clk,
  input  logic        rst_dp,
  input  logic        cfg_carrier,
  input  logic [4:0]  cfg_carrier_kp,
  input  logic [4:0]  cfg_carrier_ki,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  input  logic        res_valid,
  input  logic [13:0] res_i,
  input  logic [13:0] res_q,
  input  logic        ignore,
  output logic [15:0] zr_i,
  output logic [15:0] zr_q,
  output logic [11:0] residual_cos,
  output logic [11:0] residual_sin,
  output logic        lock
);

  localparam logic signed [11:0] ONE = 12'sd1024;

  // The lock detector calls err_c small when 64 |err_c| is below the squared
  // magnitude of zr10, that is when the phase error's sine is below 1/4
  // (zr carries two bits below the sample's LSB).
  localparam int CARRIER_LOCK_SHIFT      = 6;
  localparam int CARRIER_LOCK_LEVEL_BITS = 8;
  localparam int CARRIER_LOCK_DOWN       = 2;

  // rotated estimate that each residual cancelled, shifted right by 6
  logic signed [9:0] zr10_i [2];
  logic signed [9:0] zr10_q [2];

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      zr10_i[0] <= '0;
      zr10_q[0] <= '0;
      zr10_i[1] <= '0;
      zr10_q[1] <= '0;
    end else begin
      zr10_i[0] <= zr_i[15:6];
      zr10_q[0] <= zr_q[15:6];
      zr10_i[1] <= zr10_i[0];
      zr10_q[1] <= zr10_q[0];
    end
  end

  // phase error products and the lock detector's scale (+1)
  // The whole residual enters each product, which is rounded to a 256th, so
  // the error keeps its scale, r times zr over 2^14. A residual cut to 8 bits
  // first is only 0 or -1 once the echo is cancelled.
  logic signed [23:0] full_qi;
  logic signed [23:0] full_iq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;
  logic signed [19:0] square_i;
  logic signed [19:0] square_q;
  logic        [19:0] scale;
  logic               usable;

  assign full_qi = $signed(res_q) * zr10_i[1];
  assign full_iq = $signed(res_i) * zr10_q[1];
  assign square_i = zr10_i[1] * zr10_i[1];
  assign square_q = zr10_q[1] * zr10_q[1];

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      product_qi <= '0;
      product_iq <= '0;
      scale <= '0;
      usable <= 1'b0;
    end else begin
      product_qi <= 16'((full_qi + 24'sd128) >>> 8);
      product_iq <= 16'((full_iq + 24'sd128) >>> 8);
      scale <= square_i + square_q;
      usable <= res_valid && !ignore;
    end
  end

  // error and PI terms (+2)
  logic signed [16:0] error;
  logic signed [24:0] error_scaled;
  logic signed [23:0] prop;
  logic signed [23:0] inc;

  logic signed [32:0] half_kp;
  logic signed [32:0] half_ki;

  assign error = (cfg_carrier && usable) ? 17'(product_qi) - 17'(product_iq) : 17'sd0;
  assign error_scaled = {error, 8'd0};

  // Both terms are rounded, not floored, because a floor adds a bias of
  // half an LSB that walks the integrator off lock.
  assign half_kp = (cfg_carrier_kp == 5'd0) ? 33'sd0 : (33'sd1 <<< (cfg_carrier_kp - 5'd1));
  assign half_ki = (cfg_carrier_ki == 5'd0) ? 33'sd0 : (33'sd1 <<< (cfg_carrier_ki - 5'd1));

  // error_scaled stays within 24 bits, so dropping its top bit is exact
  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      prop <= '0;
      inc <= '0;
    end else begin
      prop <= 24'((33'(error_scaled) + half_kp) >>> cfg_carrier_kp);
      inc <= 24'((33'(error_scaled) + half_ki) >>> cfg_carrier_ki);
    end
  end

  // lock detector
  pcc_lock_detect #(
    .SHIFT      (CARRIER_LOCK_SHIFT),
    .LEVEL_BITS (CARRIER_LOCK_LEVEL_BITS),
    .DOWN       (CARRIER_LOCK_DOWN)
  ) u_lock (
    .smp_clk (smp_clk),
    .upd_clk (upd_clk),
    .rst     (rst_dp),
    .enable  (cfg_carrier),
    .counted (usable),
    .error   (error),
    .scale   (scale),
    .lock    (lock)
  );

  // loop filter (+3)
  logic [23:0] freq_int;
  logic [23:0] freq;
  logic [23:0] freq_int_next;

  assign freq_int_next = freq_int + inc;

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      freq_int <= '0;
      freq <= '0;
    end else if (cfg_carrier) begin
      freq_int <= freq_int_next;
      freq <= freq_int_next + prop;
    end
  end

  // NCO (+4)
  logic [23:0] theta;

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      theta <= '0;
    end else begin
      theta <= theta + freq;
    end
  end

  // sine table (+5)
  logic [1:0]  quadrant;
  logic [7:0]  table_index;
  logic [8:0]  mirror_index;
  logic [10:0] table_cos;
  logic [10:0] table_sin;
  logic [1:0]  table_quadrant;

  assign quadrant = theta[23:22];
  assign table_index = theta[21:14];
  assign mirror_index = 9'd256 - 9'(table_index);

  // reset to the entries of theta = 0 so that the cosine stays at 1.0
  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      table_cos <= 11'd1024;
      table_sin <= 11'd0;
      table_quadrant <= 2'd0;
    end else begin
      table_cos <= quarter_sine(mirror_index);
      table_sin <= quarter_sine(9'(table_index));
      table_quadrant <= quadrant;
    end
  end

  // cosine and sine registers (+6)
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] plus_cos;
  logic signed [11:0] plus_sin;

  assign plus_cos = 12'(table_cos);
  assign plus_sin = 12'(table_sin);

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      cosine <= ONE;
      sine <= '0;
    end else begin
      case (table_quadrant)
        2'd0: begin
          cosine <= plus_cos;
          sine <= plus_sin;
        end
        2'd1: begin
          cosine <= -plus_sin;
          sine <= plus_cos;
        end
        2'd2: begin
          cosine <= -plus_cos;
          sine <= -plus_sin;
        end
        default: begin
          cosine <= plus_sin;
          sine <= -plus_cos;
        end
      endcase
    end
  end

  // rotator products (+7)
  logic signed [27:0] zi_cos;
  logic signed [27:0] zq_sin;
  logic signed [27:0] zq_cos;
  logic signed [27:0] zi_sin;

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      zi_cos <= '0;
      zq_sin <= '0;
      zq_cos <= '0;
      zi_sin <= '0;
    end else begin
      zi_cos <= $signed(z_i) * cosine;
      zq_sin <= $signed(z_q) * sine;
      zq_cos <= $signed(z_q) * cosine;
      zi_sin <= $signed(z_i) * sine;
    end
  end

  // rotated estimate (+8)
  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -19'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  logic signed [18:0] rotated_i;
  logic signed [18:0] rotated_q;

  assign rotated_i = 19'((29'(zi_cos) - 29'(zq_sin) + 29'sd512) >>> 10);
  assign rotated_q = 19'((29'(zq_cos) + 29'(zi_sin) + 29'sd512) >>> 10);

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      zr_i <= '0;
      zr_q <= '0;
    end else begin
      zr_i <= sat16(rotated_i);
      zr_q <= sat16(rotated_q);
    end
  end

  // cosine and sine carried along to the residual register
  logic signed [11:0] cos_delay [3];
  logic signed [11:0] sin_delay [3];

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      for (int k = 0; k < 3; k++) begin
        cos_delay[k] <= ONE;
        sin_delay[k] <= '0;
      end
      residual_cos <= ONE;
      residual_sin <= '0;
    end else begin
      cos_delay[0] <= cosine;
      sin_delay[0] <= sine;
      for (int k = 1; k < 3; k++) begin
        cos_delay[k] <= cos_delay[k-1];
        sin_delay[k] <= sin_delay[k-1];
      end
      residual_cos <= cos_delay[2];
      residual_sin <= sin_delay[2];
    end
  end

endmodule
