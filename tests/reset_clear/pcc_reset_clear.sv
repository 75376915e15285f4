// Datapath reset check: the estimate path holds its reset values while rst_dp is high
`timescale 1ns / 1ps

module pcc_reset_clear #(
  parameter int NUM_TAPS = 38
) (
  input logic smp_clk,
  input logic rst_dp
);

  localparam int TREE_GROUPS = (NUM_TAPS / 2 + 3) / 4;
  localparam int REPORT_LIMIT = 20;

  // rst_dp is a register on smp, and the phase counter runs through the
  // reset. So an smp register is at its reset value after the first smp edge
  // with rst_dp high, a sym register after the second and an upd register
  // after the fourth. We wait no longer than that, because a register that
  // loads data during the reset is back at zero as soon as its own sources
  // are cleared.
  localparam int SMP_EDGES = 1;
  localparam int SYM_EDGES = 2;
  localparam int UPD_EDGES = 4;

  localparam logic signed [11:0] COSINE_ONE = 12'sd1024;

  int held = 0;
  int resets = 0;
  int full_resets = 0;
  int loaded_resets = 0;
  longint checks = 0;
  int failures = 0;
  bit loaded = 1'b0;
  bit announced = 1'b0;

  // Signed registers arrive widened with their sign, so values print as signed.
  function automatic void expect_value(input string name, input logic [63:0] value,
                                       input logic [63:0] reset_value);
    checks++;
    if (value === reset_value) return;
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("reset-clear: FAIL at %0.2f ns, %0d edges into a datapath reset: %s is %0d, not %0d",
             $realtime, held, name, $signed(value), $signed(reset_value));
  endfunction

  function automatic void expect_zero(input string name, input logic [63:0] value);
    expect_value(name, value, 64'd0);
  endfunction

  // data in the trees or the interpolator products when the reset arrives
  function automatic bit estimate_loaded();
    bit any = 1'b0;
    for (int parity = 0; parity < 2; parity++)
      any |= (u_filter.tree_i[parity] != 0) || (u_filter.tree_q[parity] != 0);
    for (int k = 0; k < 4; k++)
      any |= (u_interp.product_i[k] != 0) || (u_interp.product_q[k] != 0);
    return any;
  endfunction

  // smp registers: phase select, interpolator, rotator and both loops
  function automatic void check_smp();
    expect_zero("u_filter.y_i", u_filter.y_i);
    expect_zero("u_filter.y_q", u_filter.y_q);
    expect_zero("u_filter.y_mark", u_filter.y_mark);
    for (int k = 0; k < 4; k++) begin
      expect_zero($sformatf("u_interp.window_i[%0d]", k), u_interp.window_i[k]);
      expect_zero($sformatf("u_interp.window_q[%0d]", k), u_interp.window_q[k]);
      expect_zero($sformatf("u_interp.window_mark[%0d]", k), u_interp.window_mark[k]);
      expect_zero($sformatf("u_interp.weight[%0d]", k), u_interp.weight[k]);
      expect_zero($sformatf("u_interp.product_i[%0d]", k), u_interp.product_i[k]);
      expect_zero($sformatf("u_interp.product_q[%0d]", k), u_interp.product_q[k]);
    end
    expect_zero("u_interp.z_i", u_interp.z_i);
    expect_zero("u_interp.z_q", u_interp.z_q);

    expect_zero("u_carrier_loop.zi_cos", u_carrier_loop.zi_cos);
    expect_zero("u_carrier_loop.zq_sin", u_carrier_loop.zq_sin);
    expect_zero("u_carrier_loop.zq_cos", u_carrier_loop.zq_cos);
    expect_zero("u_carrier_loop.zi_sin", u_carrier_loop.zi_sin);
    expect_zero("u_carrier_loop.zr_i", u_carrier_loop.zr_i);
    expect_zero("u_carrier_loop.zr_q", u_carrier_loop.zr_q);
    expect_zero("u_carrier_loop.theta", u_carrier_loop.theta);
    expect_zero("u_carrier_loop.freq_int", u_carrier_loop.freq_int);
    expect_zero("u_carrier_loop.freq", u_carrier_loop.freq);
    expect_value("u_carrier_loop.cosine", 64'(u_carrier_loop.cosine), 64'(COSINE_ONE));
    expect_zero("u_carrier_loop.sine", u_carrier_loop.sine);

    expect_zero("u_timing_loop.mu", u_timing_loop.mu);
    expect_zero("u_timing_loop.omega", u_timing_loop.omega);
  endfunction

  // sym registers: tap line, filter products, partial sums and tree outputs
  function automatic void check_sym();
    expect_zero("u_tap_line.taps (any bit)", 64'(u_tap_line.taps != 0));
    expect_zero("u_tap_line.line_flip", u_tap_line.line_flip);
    expect_zero("u_tap_line.line_mark", u_tap_line.line_mark);
    for (int k = 0; k < NUM_TAPS; k++) begin
      expect_zero($sformatf("u_filter.product_i[%0d]", k), u_filter.product_i[k]);
      expect_zero($sformatf("u_filter.product_q[%0d]", k), u_filter.product_q[k]);
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int group = 0; group < TREE_GROUPS; group++) begin
        expect_zero($sformatf("u_filter.partial_i[%0d][%0d]", parity, group),
                    u_filter.partial_i[parity][group]);
        expect_zero($sformatf("u_filter.partial_q[%0d][%0d]", parity, group),
                    u_filter.partial_q[parity][group]);
      end
      expect_zero($sformatf("u_filter.tree_i[%0d]", parity), u_filter.tree_i[parity]);
      expect_zero($sformatf("u_filter.tree_q[%0d]", parity), u_filter.tree_q[parity]);
    end
    expect_zero("u_filter.tree_flip", u_filter.tree_flip);
    expect_zero("u_filter.tree_mark", u_filter.tree_mark);
  endfunction

  // upd registers: working copies
  function automatic void check_upd();
    for (int k = 0; k < NUM_TAPS; k++)
      expect_zero($sformatf("u_tap_update.working[%0d]", k), u_tap_update.working[k]);
  endfunction

  // Values read here are those left by the previous edge, and rst_dp is the
  // level that this edge samples.
  always @(posedge smp_clk) begin
    if (held >= SMP_EDGES) check_smp();
    if (held >= SYM_EDGES) check_sym();
    if (held >= UPD_EDGES) check_upd();
    if (held == UPD_EDGES) full_resets++;

    if (rst_dp && held == 0) begin
      resets++;
      loaded = estimate_loaded();
      if (loaded) loaded_resets++;
    end
    if (!rst_dp && held > 0 && loaded && !announced) begin
      announced = 1'b1;
      $display("reset-clear: datapath reset %0d met data in the estimate path and held it clear until %0.2f ns (%0d edges)",
               resets, $realtime, held);
    end

    held = rst_dp ? held + 1 : 0;
  end

  // A run without a datapath reset long enough to reach the upd registers
  // has not checked the whole list, which counts as a failure.
  final begin
    if (full_resets == 0 || failures > 0)
      $error("reset-clear: FAIL, %0d datapath resets (%0d long enough, %0d with data in the estimate path), %0d register checks, %0d failed",
             resets, full_resets, loaded_resets, checks, failures);
  end

endmodule

bind pcc pcc_reset_clear #(.NUM_TAPS(NUM_TAPS)) reset_clear (.smp_clk(smp_clk), .rst_dp(rst_dp));
