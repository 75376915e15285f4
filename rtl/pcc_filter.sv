// Echo filter: one complex multiplier per tap, even and odd adder trees, phase select.
// Each tap slice picks its tap-line position by the pairing and registers the product
// with its working copy at the sym edge. The trees add the products of one tap parity
// in groups of four and then whole, and the phase select hands out the two tree outputs
// of a symbol period in the two smp cycles, first the one that the pairing names.
module pcc_filter #(
  parameter int NUM_TAPS = 32
) (
  input  logic                         sym_clk,
  input  logic                         smp_clk,
  input  logic                         rst_dp,
  input  logic [1:0]                   phase,
  input  logic [(NUM_TAPS/2+1)*16-1:0] taps,
  input  logic                         line_flip,
  input  logic [1:0]                   line_mark,
  input  logic [NUM_TAPS*28-1:0]       coef_bus,
  input  logic                         slot_odd,
  output logic [NUM_TAPS*16-1:0]       operand_bus,
  output logic [15:0]                  y_i,
  output logic [15:0]                  y_q,
  output logic [1:0]                   y_mark,
  output logic                         y_tag_even,
  output logic                         y_tag_odd
);

  localparam int TREE_TAPS = NUM_TAPS / 2;
  localparam int NUM_GROUPS = (TREE_TAPS + 3) / 4;

  // tap slices
  logic signed [22:0] product_i [NUM_TAPS];
  logic signed [22:0] product_q [NUM_TAPS];

  for (genvar k = 0; k < NUM_TAPS; k++) begin : tap
    logic [15:0]        operand;
    logic signed [7:0]  a_i;
    logic signed [7:0]  a_q;
    logic signed [13:0] w_i;
    logic signed [13:0] w_q;

    // even taps move to T[j] in the flipped pairing
    if (k % 2 == 0) begin : even
      assign operand = line_flip ? taps[16*(k/2) +: 16] : taps[16*(k/2+1) +: 16];
    end else begin : odd
      assign operand = taps[16*(k/2+1) +: 16];
    end

    assign operand_bus[16*k +: 16] = operand;
    assign a_i = operand[15:8];
    assign a_q = operand[7:0];
    assign w_i = coef_bus[28*k+14 +: 14];
    assign w_q = coef_bus[28*k +: 14];

    always_ff @(posedge sym_clk) begin
      if (rst_dp) begin
        product_i[k] <= 23'sd0;
        product_q[k] <= 23'sd0;
      end else begin
        product_i[k] <= 23'(a_i) * 23'(w_i) - 23'(a_q) * 23'(w_q);
        product_q[k] <= 23'(a_i) * 23'(w_q) + 23'(a_q) * 23'(w_i);
      end
    end
  end

  // pairing, slip mark and LMS tags along the pipeline
  logic       product_flip;
  logic [1:0] product_mark;
  logic       product_tag_even;
  logic       product_tag_odd;
  logic       partial_flip;
  logic [1:0] partial_mark;
  logic       partial_tag_even;
  logic       partial_tag_odd;
  logic       tree_flip;
  logic [1:0] tree_mark;
  logic       tree_tag_even;
  logic       tree_tag_odd;
  logic       update_edge;

  // The edge that ends a cycle with phase 3 is also an upd edge.
  assign update_edge = phase == 2'd3;

  always_ff @(posedge sym_clk) begin
    if (rst_dp) begin
      product_flip <= 1'b0;
      product_mark <= 2'd0;
      product_tag_even <= 1'b0;
      product_tag_odd <= 1'b0;
      partial_flip <= 1'b0;
      partial_mark <= 2'd0;
      partial_tag_even <= 1'b0;
      partial_tag_odd <= 1'b0;
      tree_flip <= 1'b0;
      tree_mark <= 2'd0;
      tree_tag_even <= 1'b0;
      tree_tag_odd <= 1'b0;
    end else begin
      product_flip <= line_flip;
      product_mark <= line_mark;
      product_tag_even <= update_edge && !slot_odd;
      product_tag_odd <= update_edge && slot_odd;
      partial_flip <= product_flip;
      partial_mark <= product_mark;
      partial_tag_even <= product_tag_even;
      partial_tag_odd <= product_tag_odd;
      tree_flip <= partial_flip;
      tree_mark <= partial_mark;
      tree_tag_even <= partial_tag_even;
      tree_tag_odd <= partial_tag_odd;
    end
  end

  logic signed [24:0] partial_i [2][NUM_GROUPS];
  logic signed [24:0] partial_q [2][NUM_GROUPS];
  logic [15:0]        tree_i [2];
  logic [15:0]        tree_q [2];

  for (genvar parity = 0; parity < 2; parity++) begin : tree
    for (genvar group = 0; group < NUM_GROUPS; group++) begin : part
      localparam int FIRST = 4 * group;
      localparam int SIZE = (TREE_TAPS - FIRST < 4) ? TREE_TAPS - FIRST : 4;

      logic signed [24:0] sum_i;
      logic signed [24:0] sum_q;

      always_comb begin
        sum_i = 25'sd0;
        sum_q = 25'sd0;
        for (int member = 0; member < SIZE; member++) begin
          sum_i = sum_i + 25'(product_i[2*(FIRST+member)+parity]);
          sum_q = sum_q + 25'(product_q[2*(FIRST+member)+parity]);
        end
      end

      always_ff @(posedge sym_clk) begin
        if (rst_dp) begin
          partial_i[parity][group] <= 25'sd0;
          partial_q[parity][group] <= 25'sd0;
        end else begin
          partial_i[parity][group] <= sum_i;
          partial_q[parity][group] <= sum_q;
        end
      end
    end

    // tree sum with the rounding half added in
    logic signed [26:0] rounded_i;
    logic signed [26:0] rounded_q;

    always_comb begin
      rounded_i = 27'sd32;
      rounded_q = 27'sd32;
      for (int group = 0; group < NUM_GROUPS; group++) begin
        rounded_i = rounded_i + 27'(partial_i[parity][group]);
        rounded_q = rounded_q + 27'(partial_q[parity][group]);
      end
    end

    always_ff @(posedge sym_clk) begin
      if (rst_dp) begin
        tree_i[parity] <= 16'd0;
        tree_q[parity] <= 16'd0;
      end else begin
        tree_i[parity] <= saturate(rounded_i[26:6]);
        tree_q[parity] <= saturate(rounded_q[26:6]);
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [20:0] value);
    if (value[20:15] == 6'b000000 || value[20:15] == 6'b111111) begin
      return value[15:0];
    end
    return value[20] ? 16'h8000 : 16'h7fff;
  endfunction

  // phase select: the first output of the pair at the middle smp edge, the second at the sym edge
  logic select_odd;

  assign select_odd = tree_flip ^ phase[0];

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      y_i <= 16'd0;
      y_q <= 16'd0;
      y_mark <= 2'd0;
      y_tag_even <= 1'b0;
      y_tag_odd <= 1'b0;
    end else begin
      y_i <= tree_i[select_odd];
      y_q <= tree_q[select_odd];
      y_mark <= phase[0] ? 2'd0 : tree_mark;
      y_tag_even <= !select_odd && tree_tag_even;
      y_tag_odd <= select_odd && tree_tag_odd;
    end
  end

endmodule
