// Replica of one read port's return buffer occupancy in the banks.
module ftb_return_tracker (
  input      clk,
  input      rst,
  input      run,
  input      accept,
  input      grant,
  input      rd_ready,
  output     rd_valid,
  output     room,
  output     idle
);

  reg       word_valid;    // head word offered on rd_data
  reg [2:0] granted;       // grants at E1, E2 and E3
  reg [3:0] count;         // words in the return buffer
  reg [3:0] outstanding;   // accepted and not yet returned

  wire push = granted[2];
  wire not_ready = ~rd_ready;

  // CANDIDATES
  // Every next value is formed for both values of rd_ready, and rd_ready
  // only chooses between them, so the late ready meets one select before
  // each flop.
  wire [3:0] count_hold = count + {3'd0, push};
  wire [3:0] count_taken = word_valid ? count_hold - 4'd1 : count_hold;
  wire [3:0] outstanding_more = outstanding + 4'd1;
  wire [3:0] outstanding_less = word_valid ? outstanding - 4'd1 : outstanding;

  // The request transfer is late as well, so it only chooses between sums
  // formed from registers, through the same kept select as rd_ready. As a
  // plain mux it was merged into the increment, and top-r17c put a half
  // adder of 111 ps behind the acceptance.
  wire not_accept = ~accept;
  wire [3:0] outstanding_taken_more = word_valid ? outstanding : outstanding_more;
  wire [3:0] outstanding_hold;
  wire [3:0] outstanding_taken;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_accept
      ftb_ready_select u_hold (
        .ready        (accept),
        .waiting      (not_accept),
        .when_ready   (outstanding_more[b]),
        .when_waiting (outstanding[b]),
        .selected     (outstanding_hold[b])
      );

      ftb_ready_select u_taken (
        .ready        (accept),
        .waiting      (not_accept),
        .when_ready   (outstanding_taken_more[b]),
        .when_waiting (outstanding_less[b]),
        .selected     (outstanding_taken[b])
      );
    end
  endgenerate

  wire [8:0] state_ready;
  wire [8:0] state_waiting;
  wire [8:0] state_next;

  assign state_ready = rst ? 9'd0 : {count_taken != 4'd0, count_taken, outstanding_taken};
  assign state_waiting = rst ? 9'd0 : {count_hold != 4'd0, count_hold, outstanding_hold};

  generate
    for (b = 0; b < 9; b = b + 1) begin : g_select
      ftb_ready_select u_select (
        .ready        (rd_ready),
        .waiting      (not_ready),
        .when_ready   (state_ready[b]),
        .when_waiting (state_waiting[b]),
        .selected     (state_next[b])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      granted <= 3'd0;
    end else begin
      granted <= {granted[1:0], grant};
    end
  end

  always @(posedge clk) begin
    word_valid <= state_next[8];
    count <= state_next[7:4];
    outstanding <= state_next[3:0];
  end

  // The run flop falls with the reset pin, and the valid with it.
  assign rd_valid = word_valid & run;
  assign room = ~outstanding[3];
  assign idle = outstanding == 4'd0;

endmodule
