// Halo aligner of one read port, which shifts in bytes of the port's previous slice.
module ftb_halo_aligner (
  input          clk,
  input          rst,
  input          word_valid,
  input  [127:0] word,
  input  [3:0]   shift,
  input          join_previous,
  output [127:0] aligned
);

  // PREVIOUS SLICE
  reg [127:0] previous;

  always @(posedge clk) begin
    if (rst)
      previous <= 128'd0;
    else if (word_valid)
      previous <= word;
  end

  // BYTE SHIFT
  wire [127:0] leading;
  wire [255:0] pair;
  wire [7:0]   base;

  assign leading = join_previous ? previous : 128'd0;
  assign pair = {word, leading};
  assign base = 8'd128 - {1'b0, shift, 3'b000};
  assign aligned = pair[base +: 128];

endmodule
