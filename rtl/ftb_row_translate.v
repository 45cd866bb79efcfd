// Circular translation of a layer slot and word to its physical row, sub-bank and memory entry.
module ftb_row_translate #(
  parameter RESIDENT_ROWS = 64
) (
  input  [1:0] layer,
  input  [5:0] slot,
  input  [1:0] word,
  output [7:0] row_index,
  output [1:0] subbank,
  output [7:0] entry
);

  localparam [7:0] REGION = RESIDENT_ROWS[7:0];

  assign row_index = {6'd0, layer} * REGION + {2'd0, slot};
  assign subbank = row_index[1:0];
  assign entry = {row_index[7:2], word};

endmodule
