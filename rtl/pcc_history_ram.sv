// History macro wrapper: port 0 writes, port 1 reads
module pcc_history_ram (
  input  logic       clk,
  input  logic       test_enable,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  // Each port's clock is gated by its own enable. The macro draws its clock
  // power on every edge whether it is selected or not, and a sym edge uses
  // one write port and two read ports of the eight macros.
  logic write_clk;
  logic read_clk;

  pcc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  pcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
