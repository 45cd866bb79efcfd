// Reset synchronizer with asynchronous assertion and synchronized release.
module ftb_reset_sync (
  input  clk,
  input  arst_n,
  input  test_mode,
  output rst,
  output reg run          // domain out of reset, cleared with the reset
);

  // These flops keep an asynchronous clear, so they stay out of the scan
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

  // RUN FLOP
  // It falls with the reset pin, without a clock edge, so that the readies it
  // gates fall at once and no edge inside a reset takes a transfer. It rises
  // at the first edge after the synchronized release, or after the pin's
  // release in test mode.
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      run <= 1'b0;
    else
      run <= test_mode | stage2;
  end

  // Test mode takes the reset from the pin so the tester controls it directly.
  assign rst = test_mode ? !arst_n : !stage2;

endmodule
