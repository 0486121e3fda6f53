// Reset synchronizer for one clock root

module mirror_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // The test modes take the pin directly, so the tester controls reset in capture
  // without waiting for the two stages.
  assign reset_n = test_mode ? rst_n : stage2;

endmodule
