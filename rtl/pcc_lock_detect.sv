// Lock detector of one loop, on the loop's own phase-detector error.
// Each sample is marked counted (loop on, residual used) and small or large
// in smp. Every upd edge takes the marks of the sample that stands there,
// and at the next the level follows them: a small error raises it by one
// and a large one lowers it by DOWN, within its range. The flag is set when the level reaches the top
// and cleared when it reaches zero, so the whole range is the hysteresis.
module pcc_lock_detect #(
  parameter int SMALL_BITS = 4,
  parameter int LEVEL_BITS = 8,
  parameter int DOWN       = 2
) (
  input  logic        smp_clk,
  input  logic        upd_clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        counted,
  input  logic [16:0] error,
  output logic        lock
);

  // sample marks (smp, with prop and inc)
  // The error is small when its bits from 16 down to SMALL_BITS are all
  // ones or all zeros. That test is kept in two halves, since the error
  // arrives late in its cycle, and the halves are joined in upd.
  localparam int SPLIT = (16 + SMALL_BITS + 1) / 2;

  logic       sample_clear;
  logic       sample_counted;
  logic [1:0] sample_ones;
  logic [1:0] sample_zeros;

  always_ff @(posedge smp_clk) begin
    sample_clear <= rst || !enable;
    if (rst || !enable) begin
      sample_counted <= 1'b0;
      sample_ones <= 2'b00;
      sample_zeros <= 2'b00;
    end else begin
      sample_counted <= counted;
      sample_ones <= {&error[16:SPLIT], &error[SPLIT-1:SMALL_BITS]};
      sample_zeros <= {~|error[16:SPLIT], ~|error[SPLIT-1:SMALL_BITS]};
    end
  end

  // marks, level and flag (upd)
  // The level runs at a quarter of the sample rate because its logic sits
  // in spare cells spread over several clusters, whose carry paths need most
  // of an upd cycle. The marks, the clear among them, are taken into upd
  // first, so that every path of the level logic starts at an upd register.
  logic                  taken_clear;
  logic                  taken_counted;
  logic                  taken_small;
  logic [LEVEL_BITS-1:0] level;

  always_ff @(posedge upd_clk) begin
    taken_clear <= sample_clear;
    taken_counted <= sample_counted;
    taken_small <= (&sample_ones) || (&sample_zeros);
    if (taken_clear) begin
      level <= '0;
      lock <= 1'b0;
    end else begin
      if (taken_counted) begin
        if (taken_small) begin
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
