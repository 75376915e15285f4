// Cubic interpolator on the filter outputs.
// The window Y0 (newest) to Y3 shifts in one filter output per cycle, and the
// weights register takes the table row of the timing loop's mu. When a slip
// mark moves from Y1 into Y2 the base of the window jumps by one sample, so at
// that edge the row is taken from mu - 1 (advance) or mu + 1 (retard).
// When an advance mark moves from Y0 into Y1 the window holds a gap of two
// samples between Y2 and Y1, so at that edge the row is taken from the gap
// table, with the index of mu and no slip offset.
module pcc_interp
  import pcc_tables_pkg::*;
(
  input  logic        smp_clk,
  input  logic        rst_dp,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  input  logic [1:0]  y_mark,
  input  logic        y_tag_even,
  input  logic        y_tag_odd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] mu,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  base_mark,
  output logic [15:0] z_i,
  output logic [15:0] z_q,
  output logic [11:0] grad_weight_even,
  output logic        grad_active_even,
  output logic        grad_last_even,
  output logic [11:0] grad_weight_odd,
  output logic        grad_active_odd,
  output logic        grad_last_odd
);

  // mark 2'b01 is an advance, and a retard has bit 1 set (2'b10 or 2'b11)
  localparam logic [1:0] MARK_ADVANCE = 2'b01;

  // window, marks and tags (index 0 is Y0)
  logic signed [15:0] window_i [4];
  logic signed [15:0] window_q [4];
  logic [1:0]         window_mark [4];
  logic [3:0]         window_tag_even;
  logic [3:0]         window_tag_odd;

  // weights, index 0 is w_2 (for Y0) and index 3 is w_m1 (for Y3)
  logic signed [11:0] weight [4];

  assign base_mark = window_mark[1];

  // table index
  logic               gap_next;
  logic signed [11:0] index_wide;
  logic [7:0]         index;
  logic [47:0]        row;

  // the advance mark moves from Y0 into Y1 at the next edge
  assign gap_next = window_mark[0] == MARK_ADVANCE;

  always_comb begin
    index_wide = 12'($signed(mu[43:33])) + 12'sd32;
    // the gap row takes the index of mu, without a slip offset
    if (!gap_next) begin
      if (base_mark == MARK_ADVANCE) begin
        index_wide = index_wide - 12'sd128;
      end else if (base_mark[1]) begin
        index_wide = index_wide + 12'sd128;
      end
    end
    if (index_wide < 12'sd0) begin
      index = 8'd0;
    end else if (index_wide > 12'sd191) begin
      index = 8'd191;
    end else begin
      index = index_wide[7:0];
    end
  end

  assign row = gap_next ? gap_weight_row(index) : weight_row(index);

  // window and weights
  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      for (int k = 0; k < 4; k++) begin
        window_i[k] <= '0;
        window_q[k] <= '0;
        window_mark[k] <= '0;
        weight[k] <= '0;
      end
      window_tag_even <= '0;
      window_tag_odd <= '0;
    end else begin
      window_i[0] <= y_i;
      window_q[0] <= y_q;
      window_mark[0] <= y_mark;
      for (int k = 1; k < 4; k++) begin
        window_i[k] <= window_i[k-1];
        window_q[k] <= window_q[k-1];
        window_mark[k] <= window_mark[k-1];
      end
      window_tag_even <= {window_tag_even[2:0], y_tag_even};
      window_tag_odd <= {window_tag_odd[2:0], y_tag_odd};
      weight[3] <= row[47:36];
      weight[2] <= row[35:24];
      weight[1] <= row[23:12];
      weight[0] <= row[11:0];
    end
  end

  // products
  logic signed [27:0] product_i [4];
  logic signed [27:0] product_q [4];

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      for (int k = 0; k < 4; k++) begin
        product_i[k] <= '0;
        product_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        product_i[k] <= window_i[k] * weight[k];
        product_q[k] <= window_q[k] * weight[k];
      end
    end
  end

  // estimate
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;

  assign rounded_i = 20'((30'(product_i[0]) + 30'(product_i[1]) + 30'(product_i[2]) + 30'(product_i[3]) + 30'sd512) >>> 10);
  assign rounded_q = 20'((30'(product_q[0]) + 30'(product_q[1]) + 30'(product_q[2]) + 30'(product_q[3]) + 30'sd512) >>> 10);

  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -20'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      z_i <= '0;
      z_q <= '0;
    end else begin
      z_i <= sat16(rounded_i);
      z_q <= sat16(rounded_q);
    end
  end

  // gradient weights of the tagged outputs
  function automatic logic [11:0] tagged_weight(input logic [3:0] tag, input logic [47:0] row_of_window);
    if (tag[3]) begin
      tagged_weight = row_of_window[47:36];
    end else if (tag[2]) begin
      tagged_weight = row_of_window[35:24];
    end else if (tag[1]) begin
      tagged_weight = row_of_window[23:12];
    end else if (tag[0]) begin
      tagged_weight = row_of_window[11:0];
    end else begin
      tagged_weight = '0;
    end
  endfunction

  logic [47:0] window_row;
  logic [11:0] product_weight_even;
  logic        product_active_even;
  logic        product_last_even;
  logic [11:0] product_weight_odd;
  logic        product_active_odd;
  logic        product_last_odd;

  assign window_row = {weight[3], weight[2], weight[1], weight[0]};

  always_ff @(posedge smp_clk) begin
    if (rst_dp) begin
      product_weight_even <= '0;
      product_active_even <= 1'b0;
      product_last_even <= 1'b0;
      product_weight_odd <= '0;
      product_active_odd <= 1'b0;
      product_last_odd <= 1'b0;
      grad_weight_even <= '0;
      grad_active_even <= 1'b0;
      grad_last_even <= 1'b0;
      grad_weight_odd <= '0;
      grad_active_odd <= 1'b0;
      grad_last_odd <= 1'b0;
    end else begin
      product_weight_even <= tagged_weight(window_tag_even, window_row);
      product_active_even <= |window_tag_even;
      product_last_even <= window_tag_even[3];
      product_weight_odd <= tagged_weight(window_tag_odd, window_row);
      product_active_odd <= |window_tag_odd;
      product_last_odd <= window_tag_odd[3];
      grad_weight_even <= product_weight_even;
      grad_active_even <= product_active_even;
      grad_last_even <= product_last_even;
      grad_weight_odd <= product_weight_odd;
      grad_active_odd <= product_active_odd;
      grad_last_odd <= product_last_odd;
    end
  end

endmodule
