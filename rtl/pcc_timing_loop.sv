// Timing loop: timing error, loop filter, fraction mu, slip requests and the
// ignore counter. The error of each residual is taken against the slope of
// the rotated estimate around the one it cancelled, and drives omega and mu.
// When mu leaves [-1/8, 9/8) a slip is requested from the history and held
// until a sym edge takes it, and mu steps by one sample when the slip mark
// reaches the base of the interpolator window.
module pcc_timing_loop (
  input  logic        smp_clk,
  input  logic        upd_clk,
  input  logic        rst_dp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_timing,
  input  logic [4:0]  cfg_timing_kp,
  input  logic [4:0]  cfg_timing_ki,
  input  logic        offset_load,
  input  logic [15:0] zr_i,
  input  logic [15:0] zr_q,
  input  logic        res_valid,
  input  logic [13:0] res_i,
  input  logic [13:0] res_q,
  input  logic [1:0]  base_mark,
  input  logic        advance_ok,
  input  logic        retard_ok,
  output logic [43:0] mu,
  output logic        slip_advance,
  output logic        slip_retard,
  output logic        ignore,
  output logic        window_low,
  output logic        window_high,
  output logic        lock
);

  // mark 2'b01 is an advance, and a retard has bit 1 set (2'b10 or 2'b11)
  localparam logic [1:0] MARK_ADVANCE = 2'b01;

  // mu in units of 2^-40 sample
  localparam logic signed [44:0] ONE_SAMPLE     = 45'sd1 <<< 40;
  localparam logic signed [44:0] MU_LOW         = -(45'sd1 <<< 38);
  localparam logic signed [44:0] MU_HIGH        = (45'sd5 <<< 38) - 45'sd1;
  localparam logic signed [43:0] ADVANCE_AT     = 44'sd9 <<< 37;
  localparam logic signed [43:0] RETARD_BELOW   = -(44'sd1 <<< 37);
  localparam logic [7:0]         IGNORE_SLIP    = 8'd48;
  localparam logic [7:0]         IGNORE_OFFSET  = 8'd128;

  // The lock detector calls err_t small when 32 |err_t| is below the squared
  // magnitude of d10, that is when the timing offset is below half a sample.
  localparam int TIMING_LOCK_SHIFT      = 5;
  localparam int TIMING_LOCK_LEVEL_BITS = 8;
  localparam int TIMING_LOCK_DOWN       = 2;

  // sym events, acted on once
  logic sym_edge_next;
  logic offset_taken;

  assign sym_edge_next = phase[0];
  assign offset_taken = offset_load && !phase[0];

  // slope of the rotated estimate: the later zr minus the earlier one
  logic signed [15:0] zr_delay_i [2];
  logic signed [15:0] zr_delay_q [2];
  logic signed [9:0]  slope_i;
  logic signed [9:0]  slope_q;
  logic signed [9:0]  d10_i;
  logic signed [9:0]  d10_q;

  assign slope_i = 10'((17'($signed(zr_i)) - 17'(zr_delay_i[1])) >>> 7);
  assign slope_q = 10'((17'($signed(zr_q)) - 17'(zr_delay_q[1])) >>> 7);

  // d10 is loaded with the residual, from the zr one cycle after and one cycle
  // before the zr that residual cancelled
  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      zr_delay_i[0] <= '0;
      zr_delay_q[0] <= '0;
      zr_delay_i[1] <= '0;
      zr_delay_q[1] <= '0;
      d10_i <= '0;
      d10_q <= '0;
    end else begin
      zr_delay_i[0] <= zr_i;
      zr_delay_q[0] <= zr_q;
      zr_delay_i[1] <= zr_delay_i[0];
      zr_delay_q[1] <= zr_delay_q[0];
      d10_i <= slope_i;
      d10_q <= slope_q;
    end
  end

  // timing error products and the lock detector's scale (+1)
  // The whole residual enters each product, which is rounded to a 256th, so
  // the error keeps its scale, r times the slope over 2^15.
  // A residual cut to 8 bits first is only 0 or -1 once the echo is
  // cancelled, and the loop then follows that quantization.
  logic signed [23:0] full_i;
  logic signed [23:0] full_q;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic signed [19:0] square_i;
  logic signed [19:0] square_q;
  logic        [19:0] scale;
  logic               usable;

  assign full_i = $signed(res_i) * d10_i;
  assign full_q = $signed(res_q) * d10_q;
  assign square_i = d10_i * d10_i;
  assign square_q = d10_q * d10_q;

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      product_i <= '0;
      product_q <= '0;
      scale <= '0;
      usable <= 1'b0;
    end else begin
      product_i <= 16'((full_i + 24'sd128) >>> 8);
      product_q <= 16'((full_q + 24'sd128) >>> 8);
      scale <= square_i + square_q;
      usable <= res_valid && !ignore;
    end
  end

  // error and PI terms (+2)
  logic signed [16:0] error;
  logic signed [32:0] error_scaled;
  logic signed [32:0] prop;
  logic signed [32:0] inc;

  logic signed [33:0] half_kp;
  logic signed [33:0] half_ki;

  assign error = (cfg_timing && usable) ? 17'(product_i) + 17'(product_q) : 17'sd0;
  assign error_scaled = {error, 16'd0};

  // rounded like the carrier loop, to keep the integrator unbiased
  assign half_kp = (cfg_timing_kp == 5'd0) ? 34'sd0 : (34'sd1 <<< (cfg_timing_kp - 5'd1));
  assign half_ki = (cfg_timing_ki == 5'd0) ? 34'sd0 : (34'sd1 <<< (cfg_timing_ki - 5'd1));

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      prop <= '0;
      inc <= '0;
    end else begin
      prop <= 33'((34'(error_scaled) + half_kp) >>> cfg_timing_kp);
      inc <= 33'((34'(error_scaled) + half_ki) >>> cfg_timing_ki);
    end
  end

  // lock detector
  pcc_lock_detect #(
    .SHIFT      (TIMING_LOCK_SHIFT),
    .LEVEL_BITS (TIMING_LOCK_LEVEL_BITS),
    .DOWN       (TIMING_LOCK_DOWN)
  ) u_lock (
    .smp_clk (smp_clk),
    .upd_clk (upd_clk),
    .rst     (rst_dp),
    .enable  (cfg_timing),
    .counted (usable),
    .error   (error),
    .scale   (scale),
    .lock    (lock)
  );

  // omega and mu (+3)
  logic signed [31:0] omega;
  logic signed [33:0] omega_sum;
  logic signed [44:0] slip_step;
  logic signed [44:0] mu_sum;
  logic signed [43:0] mu_next;

  assign omega_sum = 34'(omega) + 34'(inc);

  always_comb begin
    if (base_mark == MARK_ADVANCE) begin
      slip_step = ONE_SAMPLE;
    end else if (base_mark[1]) begin
      slip_step = -ONE_SAMPLE;
    end else begin
      slip_step = '0;
    end
  end

  always_comb begin
    if (cfg_timing) begin
      mu_sum = 45'($signed(mu)) + 45'(omega) + 45'(prop) - slip_step;
    end else begin
      mu_sum = 45'($signed(mu)) - slip_step;
    end
    if (mu_sum < MU_LOW) begin
      mu_next = 44'(MU_LOW);
    end else if (mu_sum > MU_HIGH) begin
      mu_next = 44'(MU_HIGH);
    end else begin
      mu_next = 44'(mu_sum);
    end
  end

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      omega <= '0;
      mu <= '0;
    end else begin
      if (cfg_timing) begin
        if (omega_sum > 34'sd2147483647) begin
          omega <= 32'sh7fffffff;
        end else if (omega_sum < -34'sd2147483648) begin
          omega <= 32'sh80000000;
        end else begin
          omega <= 32'(omega_sum);
        end
      end
      mu <= mu_next;
    end
  end

  // slip requests
  logic pending;
  logic slip_wanted;
  logic advance_wanted;
  logic retard_wanted;
  logic advance_set;
  logic retard_set;

  // No request is raised while offset_load is high, because the history's
  // allow flags still describe the old distance then.
  assign slip_wanted = cfg_timing && !pending && !offset_load;
  assign advance_wanted = slip_wanted && ($signed(mu) >= ADVANCE_AT);
  assign retard_wanted = slip_wanted && ($signed(mu) < RETARD_BELOW);
  assign advance_set = advance_wanted && advance_ok;
  assign retard_set = retard_wanted && retard_ok;

  // a request is set only while none is pending, so the pending flag covers it
  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      slip_advance <= 1'b0;
      slip_retard <= 1'b0;
      pending <= 1'b0;
    end else begin
      slip_advance <= advance_set || (slip_advance && !sym_edge_next);
      slip_retard <= retard_set || (slip_retard && !sym_edge_next);
      if (advance_set || retard_set) begin
        pending <= 1'b1;
      end else if (base_mark != 2'b00) begin
        pending <= 1'b0;
      end
    end
  end

  // Clear the window bits in both cycles of offset_load. In the second the
  // history still has the old distance, and a refusal there must not set them.
  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      window_low <= 1'b0;
      window_high <= 1'b0;
    end else if (offset_load) begin
      window_low <= 1'b0;
      window_high <= 1'b0;
    end else begin
      window_low <= window_low || (advance_wanted && !advance_ok);
      window_high <= window_high || (retard_wanted && !retard_ok);
    end
  end

  // ignore counter
  logic [7:0] ignore_count;
  logic [7:0] count_down;
  logic [7:0] count_next;
  logic       slip_taken;

  assign slip_taken = sym_edge_next && (slip_advance || slip_retard);
  assign count_down = (ignore_count == 8'd0) ? 8'd0 : ignore_count - 8'd1;

  // a slip never shortens the longer count of an offset write
  always_comb begin
    if (offset_taken) begin
      count_next = IGNORE_OFFSET;
    end else if (slip_taken && count_down < IGNORE_SLIP) begin
      count_next = IGNORE_SLIP;
    end else begin
      count_next = count_down;
    end
  end

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      ignore_count <= '0;
      ignore <= 1'b0;
    end else begin
      ignore_count <= count_next;
      ignore <= (count_next != 8'd0);
    end
  end

endmodule
