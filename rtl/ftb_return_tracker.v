// Replica of one read port's return buffer occupancy in the banks.
module ftb_return_tracker (
  input      clk,
  input      rst,
  input      accept,
  input      grant,
  input      rd_ready,
  output reg rd_valid,
  output     room,
  output     idle
);

  reg [2:0] granted;       // grants at E1, E2 and E3
  reg [3:0] count;         // words in the return buffer
  reg [3:0] outstanding;   // accepted and not yet returned

  wire push = granted[2];
  wire pop = rd_ready & rd_valid;
  wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};

  always @(posedge clk) begin
    if (rst) begin
      granted <= 3'd0;
      count <= 4'd0;
      rd_valid <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      granted <= {granted[1:0], grant};
      count <= count_next;
      rd_valid <= count_next != 4'd0;
      outstanding <= outstanding + {3'd0, accept} - {3'd0, pop};
    end
  end

  assign room = ~outstanding[3];
  assign idle = outstanding == 4'd0;

endmodule
