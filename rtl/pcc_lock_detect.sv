// Lock detector of one loop. Each counted error is judged small or large
// against its scale, the squared magnitude of the estimate term that the
// loop multiplied the residual by, so the test follows the echo's level; a
// sample with a scale of 0 (a transmit gap) has no phase and does not count.
// At every upd edge an 8-bit level takes one sample, up one for a small
// error and down DOWN for a large one, and the flag is set at the top and
// cleared at zero.
module pcc_lock_detect #(
  parameter int SHIFT      = 6,
  parameter int LEVEL_BITS = 8,
  parameter int DOWN       = 2
) (
  input  logic        smp_clk,
  input  logic        upd_clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        counted,
  input  logic [16:0] error,
  input  logic [19:0] scale,
  output logic        lock
);

  // sample marks, error and scale (smp, with prop and inc)
  logic        sample_clear;
  logic        sample_counted;
  logic [16:0] sample_error;
  logic [19:0] sample_scale;

  always_ff @(posedge smp_clk) begin
    sample_clear <= rst || !enable;
    if (rst || !enable) begin
      sample_counted <= 1'b0;
      sample_error <= '0;
      sample_scale <= '0;
    end else begin
      sample_counted <= counted;
      sample_error <= error;
      sample_scale <= scale;
    end
  end

  // small and counted marks (smp, one cycle later)
  // The test is judged in smp, so that three marks cross into upd rather
  // than the 37 bits of error and scale.
  localparam int WIDTH = (17 + SHIFT > 20) ? 17 + SHIFT : 20;

  logic [16:0] magnitude;
  logic        mark_counted;
  logic        mark_small;

  // the magnitude of -2^16 is 2^16, which 17 unsigned bits hold
  assign magnitude = sample_error[16] ? 17'(-sample_error) : sample_error;

  always_ff @(posedge smp_clk) begin
    if (rst || !enable) begin
      mark_counted <= 1'b0;
      mark_small <= 1'b0;
    end else begin
      mark_counted <= sample_counted && (sample_scale != '0);
      mark_small <= (WIDTH'(magnitude) << SHIFT) < WIDTH'(sample_scale);
    end
  end

  // marks, level and flag (upd)
  logic                  taken_clear;
  logic                  taken_counted;
  logic                  taken_small;
  logic [LEVEL_BITS-1:0] level;

  always_ff @(posedge upd_clk) begin
    taken_clear <= sample_clear;
    taken_counted <= mark_counted;
    taken_small <= mark_small;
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
