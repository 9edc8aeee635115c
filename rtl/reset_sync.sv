// Reset synchronizer with asynchronous assertion, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage_rst_n;

  // In test mode the stages take the pad reset, because their own reset may come from a scan flop
  assign stage_rst_n = test_mode ? test_rst_n : async_rst_n;

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan needs rst_n to reach every flop directly
  assign rst_n = test_mode ? test_rst_n : stage2;

endmodule
