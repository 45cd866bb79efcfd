// Memory collar that switches the macro inputs between function and BIST.
module ftb_collar (
  input          test_mode,
  input          bist_select,
  input          func_ce,
  input          func_we,
  input  [7:0]   func_addr,
  input  [127:0] func_data,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_background,   // written to every bit
  output         ram_ce,
  output         ram_we,
  output [7:0]   ram_addr,
  output [127:0] ram_write_data,
  input  [127:0] ram_read_data,
  output [127:0] read_data
);

  // INPUT SELECT
  assign ram_ce = bist_select ? bist_ce : func_ce;
  assign ram_we = bist_select ? bist_we : func_we;
  assign ram_addr = bist_select ? bist_addr : func_addr;
  assign ram_write_data = bist_select ? {128{bist_background}} : func_data;

  // TEST BYPASS
  // In test mode the read data is taken from the macro's data inputs, so the
  // crossbar behind the macro can be loaded and observed by scan.
  assign read_data = test_mode ? ram_write_data : ram_read_data;

endmodule
