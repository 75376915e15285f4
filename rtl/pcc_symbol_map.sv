// Symbol map: 256 I/Q entries in flops with two lookups and the register bank's port
module pcc_symbol_map (
  input  logic        sym_clk,
  input  logic        map_clk,
  input  logic        rst_dp,
  input  logic [7:0]  read_code [2],
  input  logic [1:0]  read_written,
  input  logic [1:0]  read_shift,
  input  logic        read_flip,
  input  logic [1:0]  read_mark,
  output logic [15:0] mapped_symbol [2],
  output logic [1:0]  mapped_shift,
  output logic        mapped_flip,
  output logic [1:0]  mapped_mark,
  input  logic        map_write,
  input  logic [7:0]  map_address,
  input  logic [15:0] map_write_data,
  output logic [15:0] map_read_data
);

  // The entries have no reset, so the map keeps its contents through both resets.
  // map_clk is sym gated by map_write, so the entry flops see no clock edge
  // while the canceller runs.
  logic [15:0] entry [256];

  always_ff @(posedge map_clk) begin
    if (map_write) begin
      entry[map_address] <= map_write_data;
    end
  end

  assign map_read_data = entry[map_address];

  // lookups, zero for entries not written since reset
  always_ff @(posedge sym_clk) begin
    if (rst_dp) begin
      mapped_symbol[0] <= 16'd0;
      mapped_symbol[1] <= 16'd0;
      mapped_shift <= 2'd0;
      mapped_flip <= 1'b0;
      mapped_mark <= 2'd0;
    end else begin
      mapped_symbol[0] <= read_written[0] ? entry[read_code[0]] : 16'd0;
      mapped_symbol[1] <= read_written[1] ? entry[read_code[1]] : 16'd0;
      mapped_shift <= read_shift;
      mapped_flip <= read_flip;
      mapped_mark <= read_mark;
    end
  end

endmodule
