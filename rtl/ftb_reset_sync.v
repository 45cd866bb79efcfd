// Reset synchronizer with asynchronous assertion and synchronized release.
module ftb_reset_sync (
  input  clk,
  input  arst_n,
  input  test_mode,
  output rst
);

  // These two flops keep an asynchronous clear, so they stay out of the scan
  // chains, which use the kit's scan flop without one.
  reg stage1;
  reg stage2;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode takes the reset from the pin so the tester controls it directly.
  assign rst = test_mode ? !arst_n : !stage2;

endmodule
