// Tap line: mapped symbols T[0] (newest, read-ahead) to T[NUM_POSITIONS-1]
module pcc_tap_line #(
  parameter int NUM_POSITIONS = 17
) (
  input  logic                        sym_clk,
  input  logic                        rst_dp,
  input  logic [15:0]                 mapped_symbol [2],
  input  logic [1:0]                  mapped_shift,
  input  logic                        mapped_flip,
  input  logic [1:0]                  mapped_mark,
  output logic [NUM_POSITIONS*16-1:0] taps,
  output logic                        line_flip,
  output logic [1:0]                  line_mark
);

  // position p at bits 16p, I above Q
  always_ff @(posedge sym_clk) begin
    if (rst_dp) begin
      taps <= '0;
      line_flip <= 1'b0;
      line_mark <= 2'd0;
    end else begin
      case (mapped_shift)
        2'd1: taps <= {taps[NUM_POSITIONS*16-17:0], mapped_symbol[0]};
        2'd2: taps <= {taps[NUM_POSITIONS*16-33:0], mapped_symbol[0], mapped_symbol[1]};
        default: taps <= taps;
      endcase
      line_flip <= mapped_flip;
      line_mark <= mapped_mark;
    end
  end

endmodule
