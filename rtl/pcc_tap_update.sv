// LMS tap update.
// In smp we derotate every residual, weight it by the interpolator weight of
// the tagged output and sum the four terms of that output into the gradient G,
// one channel for the even taps and one for the odd. In upd we first zero the
// coefficient macros, then serve one tap per edge: the operand is taken at the
// slot edge, C[k] is read back five edges later, and the new C[k] and W[k] are
// written at the eighth edge, 32 smp cycles after the slot edge.
module pcc_tap_update #(
  parameter int NUM_TAPS = 32
) (
  input  logic                   smp_clk,
  input  logic                   upd_clk,
  input  logic                   rst_dp,
  // phase and test_mode are read only by the simulation check of the
  // gradient phase below
  input  logic [1:0]             phase,
  input  logic                   test_mode,
  input  logic                   cfg_lms,
  input  logic [4:0]             cfg_lms_step,
  input  logic                   res_valid,
  input  logic [13:0]            res_i,
  input  logic [13:0]            res_q,
  input  logic                   ignore,
  input  logic [11:0]            residual_cos,
  input  logic [11:0]            residual_sin,
  input  logic [11:0]            grad_weight_even,
  input  logic                   grad_active_even,
  input  logic                   grad_last_even,
  input  logic [11:0]            grad_weight_odd,
  input  logic                   grad_active_odd,
  input  logic                   grad_last_odd,
  input  logic [NUM_TAPS*16-1:0] operand_bus,
  output logic [NUM_TAPS*28-1:0] coef_bus,
  output logic                   slot_odd,
  output logic                   coef_cleared
);

  localparam int TAP_BITS = $clog2(NUM_TAPS);
  localparam int LAST_TAP = NUM_TAPS - 1;

  // tag delay: stage 3 lines up with the residual register, 5 with derotated
  localparam int TAG_STAGES = 6;

  function automatic logic [31:0] saturate_coef(input logic [43:0] value);
    if (value[43:31] == {13{value[31]}}) begin
      saturate_coef = value[31:0];
    end else if (value[43]) begin
      saturate_coef = 32'h8000_0000;
    end else begin
      saturate_coef = 32'h7fff_ffff;
    end
  endfunction

  // sat 14 of round(C / 2^18)
  function automatic logic [13:0] working_copy(input logic [31:0] coef);
    logic [14:0] rounded;
    rounded = 15'(({coef[31], coef} + 33'd131072) >> 18);
    if (rounded[14:13] == 2'b01) begin
      working_copy = 14'h1fff;
    end else if (rounded[14:13] == 2'b10) begin
      working_copy = 14'h2000;
    end else begin
      working_copy = rounded[13:0];
    end
  endfunction

  // ---------------------------------------------------------------- smp

  // channel 0 follows the even taps, channel 1 the odd taps
  logic [11:0] grad_weight [2];
  logic [1:0]  grad_active;
  logic [1:0]  grad_last;

  assign grad_weight[0] = grad_weight_even;
  assign grad_weight[1] = grad_weight_odd;
  assign grad_active = {grad_active_odd, grad_active_even};
  assign grad_last = {grad_last_odd, grad_last_even};

  // derotation, shared by both channels
  logic signed [25:0] rotate_ic;
  logic signed [25:0] rotate_qs;
  logic signed [25:0] rotate_qc;
  logic signed [25:0] rotate_is;
  logic               rotate_ok;
  logic signed [14:0] derotated_i;
  logic signed [14:0] derotated_q;
  logic               derotated_ok;

  always_ff @(posedge smp_clk) begin
    rotate_ic <= $signed(res_i) * $signed(residual_cos);
    rotate_qs <= $signed(res_q) * $signed(residual_sin);
    rotate_qc <= $signed(res_q) * $signed(residual_cos);
    rotate_is <= $signed(res_i) * $signed(residual_sin);
  end

  // The sums stay below 8192 * 1449 + 512 in magnitude (1449 is the largest
  // |cos| + |sin| of the sine table), so r' fits 15 bits.
  always_ff @(posedge smp_clk) begin
    derotated_i <= 15'((rotate_ic + rotate_qs + 27'sd512) >>> 10);
    derotated_q <= 15'((rotate_qc - rotate_is + 27'sd512) >>> 10);
  end

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      rotate_ok <= 1'b0;
      derotated_ok <= 1'b0;
    end else begin
      rotate_ok <= res_valid && !ignore;
      derotated_ok <= rotate_ok;
    end
  end

  // |G| stays below 27,200 even with the largest weight in every position
  logic signed [15:0] gradient_i [2];
  logic signed [15:0] gradient_q [2];
  logic [1:0]         gradient_valid;
  logic [1:0]         gradient_load;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [11:0]        tag_weight [TAG_STAGES];
    logic               tag_active [TAG_STAGES];
    logic               tag_last [TAG_STAGES];
    logic signed [25:0] term_i;
    logic signed [25:0] term_q;
    logic               term_active;
    logic               term_last;
    logic               term_ok;
    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;
    logic               sum_busy;
    logic               sum_ok;
    logic signed [25:0] sum_next_i;
    logic signed [25:0] sum_next_q;
    logic               sum_next_ok;

    // tag delay
    always_ff @(posedge smp_clk) begin
      tag_weight[0] <= grad_weight[c];
      for (int n = 1; n < TAG_STAGES; n++) begin
        tag_weight[n] <= tag_weight[n-1];
      end
    end

    always_ff @(posedge smp_clk) begin
      if (rst_dp) begin
        for (int n = 0; n < TAG_STAGES; n++) begin
          tag_active[n] <= 1'b0;
          tag_last[n] <= 1'b0;
        end
      end else begin
        tag_active[0] <= grad_active[c];
        tag_last[0] <= grad_last[c];
        for (int n = 1; n < TAG_STAGES; n++) begin
          tag_active[n] <= tag_active[n-1];
          tag_last[n] <= tag_last[n-1];
        end
      end
    end

    // weighted terms
    always_ff @(posedge smp_clk) begin
      term_i <= derotated_i * $signed(tag_weight[TAG_STAGES-1]);
      term_q <= derotated_q * $signed(tag_weight[TAG_STAGES-1]);
    end

    always_ff @(posedge smp_clk) begin
      if (rst_dp) begin
        term_active <= 1'b0;
        term_last <= 1'b0;
        term_ok <= 1'b0;
      end else begin
        term_active <= tag_active[TAG_STAGES-1];
        term_last <= tag_last[TAG_STAGES-1];
        term_ok <= derotated_ok;
      end
    end

    // four-term sum, started at half an LSB of G for the rounding
    assign sum_next_i = (sum_busy ? sum_i : 26'sd512) + term_i;
    assign sum_next_q = (sum_busy ? sum_q : 26'sd512) + term_q;
    assign sum_next_ok = (sum_busy ? sum_ok : 1'b1) && term_ok;
    assign gradient_load[c] = term_active && term_last;

    always_ff @(posedge smp_clk) begin
      if (term_active) begin
        sum_i <= sum_next_i;
        sum_q <= sum_next_q;
      end
      if (gradient_load[c]) begin
        gradient_i[c] <= sum_next_i[25:10];
        gradient_q[c] <= sum_next_q[25:10];
      end
    end

    always_ff @(posedge smp_clk) begin
      if (rst_dp) begin
        sum_busy <= 1'b0;
        sum_ok <= 1'b0;
        gradient_valid[c] <= 1'b0;
      end else begin
        sum_busy <= term_active && !term_last;
        if (term_active) begin
          sum_ok <= sum_next_ok;
        end
        if (gradient_load[c]) begin
          gradient_valid[c] <= sum_next_ok;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The slot at upd edge U takes G at U+6 (smp edge 24), and the tagged
  // output's G lands at smp edge 19 or 20, so in a cycle with phase 2 or 3.
  // A load in any other phase means the tags have moved against the slots.
  // That pairing is promised only in functional operation after a datapath
  // reset taken with test_mode low, so test_mode disarms the check and only
  // such a reset arms it again. Simulation only: no logic in synthesis.
  logic phase_check_armed;

  // a plain always, since the initial block writes the flag too
  initial begin
    phase_check_armed = 1'b0;
  end

  always @(posedge smp_clk) begin
    if (test_mode) begin
      phase_check_armed <= 1'b0;
    end else if (rst_dp) begin
      phase_check_armed <= 1'b1;
    end
  end

  always_ff @(posedge smp_clk) begin
    if (phase_check_armed && !rst_dp && !test_mode) begin
      assert (gradient_load == 2'b00 || phase[1])
        else $error("gradient loaded in phase %0d", phase);
    end
  end
`endif

  // ---------------------------------------------------------------- upd

  typedef struct packed {
    logic [4:0]          step;
    logic [15:0]         symbol;
    logic [TAP_BITS-1:0] tap;
  } slot_t;

  // slot line: entry n holds the slot whose edge was n upd edges ago
  localparam int SLOT_STAGES = 6;

  logic                cleared;
  logic [TAP_BITS-1:0] next_tap;
  slot_t               slot_line [SLOT_STAGES];
  logic                slot_enable [SLOT_STAGES];

  // The tap counter also runs through the clear, which takes exactly
  // NUM_TAPS edges, so slot_odd alternates from the first edge after reset
  // and the filter never tags two outputs of one parity 4 cycles apart.
  always_ff @(posedge upd_clk) begin
    if (rst_dp) begin
      next_tap <= '0;
    end else if (next_tap == TAP_BITS'(LAST_TAP)) begin
      next_tap <= '0;
    end else begin
      next_tap <= next_tap + 1'b1;
    end
  end

  assign slot_odd = next_tap[0];

  // operand, step and enable as they stand at the slot edge
  always_ff @(posedge upd_clk) begin
    slot_line[0].step <= cfg_lms_step;
    slot_line[0].symbol <= operand_bus[16*next_tap +: 16];
    slot_line[0].tap <= next_tap;
    for (int n = 1; n < SLOT_STAGES; n++) begin
      slot_line[n] <= slot_line[n-1];
    end
  end

  always_ff @(posedge upd_clk) begin
    if (rst_dp) begin
      for (int n = 0; n < SLOT_STAGES; n++) begin
        slot_enable[n] <= 1'b0;
      end
    end else begin
      slot_enable[0] <= cleared && cfg_lms;
      for (int n = 1; n < SLOT_STAGES; n++) begin
        slot_enable[n] <= slot_enable[n-1];
      end
    end
  end

  // coefficient read, issued at U+5 and taken at U+6
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data_i;
  logic [31:0] read_data_q;

  assign read_enable = slot_enable[SLOT_STAGES-2];
  assign read_address = 8'(slot_line[SLOT_STAGES-2].tap);

  // U+6: G of the tap's parity, old coefficient
  slot_t              slot_taken;
  logic               taken_enable;
  logic signed [15:0] taken_gradient_i;
  logic signed [15:0] taken_gradient_q;
  logic signed [31:0] coef_old_i;
  logic signed [31:0] coef_old_q;
  logic               parity;

  assign parity = slot_line[SLOT_STAGES-1].tap[0];

  always_ff @(posedge upd_clk) begin
    slot_taken <= slot_line[SLOT_STAGES-1];
    taken_gradient_i <= gradient_i[parity];
    taken_gradient_q <= gradient_q[parity];
    coef_old_i <= read_data_i;
    coef_old_q <= read_data_q;
  end

  always_ff @(posedge upd_clk) begin
    if (rst_dp) begin
      taken_enable <= 1'b0;
    end else begin
      taken_enable <= slot_enable[SLOT_STAGES-1] && gradient_valid[parity];
    end
  end

  // C + ((G conj(a)) * 2^18) >>> LMS_STEP
  logic signed [7:0]  symbol_i;
  logic signed [7:0]  symbol_q;
  logic signed [24:0] correlation_i;
  logic signed [24:0] correlation_q;
  logic signed [42:0] step_i;
  logic signed [42:0] step_q;
  logic signed [43:0] coef_sum_i;
  logic signed [43:0] coef_sum_q;

  assign symbol_i = slot_taken.symbol[15:8];
  assign symbol_q = slot_taken.symbol[7:0];
  assign correlation_i = taken_gradient_i * symbol_i + taken_gradient_q * symbol_q;
  assign correlation_q = taken_gradient_q * symbol_i - taken_gradient_i * symbol_q;
  assign step_i = $signed({correlation_i, 18'd0}) >>> slot_taken.step;
  assign step_q = $signed({correlation_q, 18'd0}) >>> slot_taken.step;
  assign coef_sum_i = 44'(coef_old_i) + step_i;
  assign coef_sum_q = 44'(coef_old_q) + step_q;

  // U+7: write-back register, shared with the clear
  logic                write_enable;
  logic [TAP_BITS-1:0] write_tap;
  logic [31:0]         write_data_i;
  logic [31:0]         write_data_q;

  // The write register comes out of reset holding a write of zero to
  // address 0, so the first upd edge after reset already clears tap 0.
  always_ff @(posedge upd_clk) begin
    if (rst_dp) begin
      cleared <= 1'b0;
      write_enable <= 1'b1;
      write_tap <= '0;
      write_data_i <= '0;
      write_data_q <= '0;
    end else if (!cleared) begin
      cleared <= write_tap == TAP_BITS'(LAST_TAP);
      write_enable <= write_tap != TAP_BITS'(LAST_TAP);
      write_tap <= write_tap + 1'b1;
    end else begin
      write_enable <= taken_enable;
      write_tap <= slot_taken.tap;
      write_data_i <= saturate_coef(coef_sum_i);
      write_data_q <= saturate_coef(coef_sum_q);
    end
  end

  assign coef_cleared = cleared;

  // macros
  pcc_coef_ram ram_i (
    .clk           (upd_clk),
    .write_enable  (write_enable),
    .write_address (8'(write_tap)),
    .write_data    (write_data_i),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_i)
  );

  pcc_coef_ram ram_q (
    .clk           (upd_clk),
    .write_enable  (write_enable),
    .write_address (8'(write_tap)),
    .write_data    (write_data_q),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_q)
  );

  // U+8: working copies
  logic [27:0] working [NUM_TAPS];

  always_ff @(posedge upd_clk) begin
    if (rst_dp) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        working[k] <= '0;
      end
    end else if (cleared && write_enable) begin
      working[write_tap] <= {working_copy(write_data_i), working_copy(write_data_q)};
    end
  end

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_coef_bus
    assign coef_bus[28*k +: 28] = working[k];
  end

endmodule
