// Reset synchronizer: asynchronous assertion, release on the second edge
module pcc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      sync_rst_n <= stage1;
    end
  end

endmodule
