// Lock detector of one loop, on the loop's own phase-detector error.
// Each sample is marked counted (loop on, residual used) and small or large
// in smp. At every sym edge the level takes the marks of the sample that
// stands there: a small error raises it by one and a large one lowers it
// by DOWN, within its range. The flag is set when the level reaches the top
// and cleared when it reaches zero, so the whole range is the hysteresis.
module pcc_lock_detect #(
  parameter int SMALL_BITS = 4,
  parameter int LEVEL_BITS = 8,
  parameter int DOWN       = 2
) (
  input  logic        smp_clk,
  input  logic        sym_clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        counted,
  input  logic [16:0] error,
  output logic        lock
);

  // sample marks (smp, with prop and inc)
  logic sample_counted;
  logic sample_small;

  always_ff @(posedge smp_clk) begin
    if (rst || !enable) begin
      sample_counted <= 1'b0;
      sample_small <= 1'b0;
    end else begin
      sample_counted <= counted;
      sample_small <= (error[16:SMALL_BITS] == '0) || (error[16:SMALL_BITS] == '1);
    end
  end

  // level and flag (sym)
  // The level runs at half the sample rate because its logic sits in spare
  // cells spread over several clusters, which cannot close a 9 ns cycle.
  logic [LEVEL_BITS-1:0] level;

  always_ff @(posedge sym_clk) begin
    if (rst || !enable) begin
      level <= '0;
      lock <= 1'b0;
    end else begin
      if (sample_counted) begin
        if (sample_small) begin
          if (level != '1) begin
            level <= level + 1'b1;
          end
        end else if (level < LEVEL_BITS'(DOWN)) begin
          level <= '0;
        end else begin
          level <= level - LEVEL_BITS'(DOWN);
        end
      end
      if (level == '1) begin
        lock <= 1'b1;
      end else if (level == '0) begin
        lock <= 1'b0;
      end
    end
  end

endmodule
