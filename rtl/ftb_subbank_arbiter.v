// Rotating arbiter of the four sub-banks among the write and the two reads.
module ftb_subbank_arbiter (
  input        clk,
  input        rst,
  input        wr_request,
  input  [1:0] wr_subbank,
  input        rq0_request,
  input  [1:0] rq0_subbank,
  input        rq1_request,
  input  [1:0] rq1_subbank,
  output       wr_grant,
  output       rq0_grant,
  output       rq1_grant
);

  // POINTERS
  // The pointer of each sub-bank is one-hot, so every pairwise priority below
  // is a single pointer bit and the grant is two gate levels deep.
  reg  [3:0] point_write;
  reg  [3:0] point_read0;
  reg  [3:0] point_read1;

  wire [3:0] want_write;
  wire [3:0] want_read0;
  wire [3:0] want_read1;
  wire [3:0] win_write;
  wire [3:0] win_read0;
  wire [3:0] win_read1;
  wire [3:0] conflict;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_subbank

      // Requests of this sub-bank
      assign want_write[s] = wr_request & (wr_subbank == s);
      assign want_read0[s] = rq0_request & (rq0_subbank == s);
      assign want_read1[s] = rq1_request & (rq1_subbank == s);

      // First requester at or after the pointer
      assign win_write[s] = want_write[s] & ~(want_read0[s] & point_read0[s]) & ~(want_read1[s] & ~point_write[s]);
      assign win_read0[s] = want_read0[s] & ~(want_write[s] & ~point_read0[s]) & ~(want_read1[s] & point_read1[s]);
      assign win_read1[s] = want_read1[s] & ~(want_write[s] & point_write[s]) & ~(want_read0[s] & ~point_read1[s]);

      assign conflict[s] = (want_write[s] & want_read0[s]) | (want_write[s] & want_read1[s]) | (want_read0[s] & want_read1[s]);

      // Pointer moves past the winner of a conflict
      always @(posedge clk) begin
        if (rst) begin
          point_write[s] <= 1'b1;
          point_read0[s] <= 1'b0;
          point_read1[s] <= 1'b0;
        end else if (conflict[s]) begin
          point_write[s] <= win_read1[s];
          point_read0[s] <= win_write[s];
          point_read1[s] <= win_read0[s];
        end
      end

    end
  endgenerate

  // GRANTS
  assign wr_grant = |win_write;
  assign rq0_grant = |win_read0;
  assign rq1_grant = |win_read1;

endmodule
