// Rotating arbiter of the four sub-banks among the write and the two reads.
module ftb_subbank_arbiter (
  input        clk,
  input        rst,
  input        wr_request,
  input  [1:0] wr_subbank,
  input        rq0_request,
  input  [1:0] rq0_subbank,
  input        rq0_defer,      // release waiting for the other port's read
  input        rq1_request,
  input  [1:0] rq1_subbank,
  input        rq1_defer,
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
  wire [3:0] waiting;
  wire [3:0] keep_turn;
  wire [3:0] move;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_subbank

      // Requests of this sub-bank
      assign want_write[s] = wr_request & (wr_subbank == s);
      assign want_read0[s] = rq0_request & ~rq0_defer & (rq0_subbank == s);
      assign want_read1[s] = rq1_request & ~rq1_defer & (rq1_subbank == s);

      // First requester at or after the pointer
      assign win_write[s] = want_write[s] & ~(want_read0[s] & point_read0[s]) & ~(want_read1[s] & ~point_write[s]);
      assign win_read0[s] = want_read0[s] & ~(want_write[s] & ~point_read0[s]) & ~(want_read1[s] & point_read1[s]);
      assign win_read1[s] = want_read1[s] & ~(want_write[s] & point_write[s]) & ~(want_read0[s] & ~point_read1[s]);

      assign conflict[s] = (want_write[s] & want_read0[s]) | (want_write[s] & want_read1[s]) | (want_read0[s] & want_read1[s]);

      // A release that waits for the other port's read of its row is not
      // granted, but still counts as a requester, so every grant of its
      // sub-bank moves the pointer. A release on port 0 that stands first
      // gives its turn to port 1's read and keeps the pointer, so it is
      // granted next, ahead of the write. Without these two rules a waiting
      // release could be passed by a later read and the write, and its
      // credit come 6 cycles after its transfer.
      assign waiting[s] = (rq0_defer & (rq0_subbank == s)) | (rq1_defer & (rq1_subbank == s));
      assign keep_turn[s] = rq0_defer & (rq0_subbank == s) & point_read0[s];
      assign move[s] = (conflict[s] | (waiting[s] & (want_write[s] | want_read0[s] | want_read1[s]))) & ~keep_turn[s];

      // Pointer moves past the winner
      always @(posedge clk) begin
        if (rst) begin
          point_write[s] <= 1'b1;
          point_read0[s] <= 1'b0;
          point_read1[s] <= 1'b0;
        end else if (move[s]) begin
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
