// Wrapper of one 256x128 single-port SRAM macro.
module ftb_sram (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] write_data,
  output [127:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
