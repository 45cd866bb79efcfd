// Resident bit and consumer mask of every row slot.
module ftb_row_scoreboard #(
  parameter RESIDENT_ROWS = 64
) (
  input                        clk,
  input                        rst,
  input  [15:0]                consumer_mask,
  input                        complete,
  input  [1:0]                 complete_layer,
  input  [7:0]                 complete_row_index,
  input  [15:0]                read_row_index,     // rows of both read registers
  input  [1:0]                 release_valid,
  input  [3:0]                 release_consumer,
  input  [2:0]                 free_valid,
  input  [23:0]                free_row_index,
  output [1:0]                 look_resident,
  output [7:0]                 look_mask,
  output [4*RESIDENT_ROWS-1:0] resident,
  output reg                   any_resident
);

  localparam integer SLOTS = 4 * RESIDENT_ROWS;

  // ROW SELECTS
  // Each row index is decoded as two groups of sixteen lines, which are
  // combined at each slot. An index past the last slot selects nothing.
  wire [15:0] complete_high = {16{complete}} & (16'd1 << complete_row_index[7:4]);
  wire [15:0] complete_low = 16'd1 << complete_row_index[3:0];
  wire [15:0] read0_high = 16'd1 << read_row_index[7:4];
  wire [15:0] read0_low = 16'd1 << read_row_index[3:0];
  wire [15:0] read1_high = 16'd1 << read_row_index[15:12];
  wire [15:0] read1_low = 16'd1 << read_row_index[11:8];
  wire [15:0] free0_high = {16{free_valid[0]}} & (16'd1 << free_row_index[7:4]);
  wire [15:0] free0_low = 16'd1 << free_row_index[3:0];
  wire [15:0] free1_high = {16{free_valid[1]}} & (16'd1 << free_row_index[15:12]);
  wire [15:0] free1_low = 16'd1 << free_row_index[11:8];
  wire [15:0] free2_high = {16{free_valid[2]}} & (16'd1 << free_row_index[23:20]);
  wire [15:0] free2_low = 16'd1 << free_row_index[19:16];

  wire [3:0] complete_mask = consumer_mask[4*complete_layer +: 4];
  wire [3:0] release0_bit = {4{release_valid[0]}} & (4'd1 << release_consumer[1:0]);
  wire [3:0] release1_bit = {4{release_valid[1]}} & (4'd1 << release_consumer[3:2]);

  wire [SLOTS-1:0] select0;
  wire [SLOTS-1:0] select1;
  wire [SLOTS-1:0] mask0;            // bit c of every slot's mask, for c = 0 to 3
  wire [SLOTS-1:0] mask1;
  wire [SLOTS-1:0] mask2;
  wire [SLOTS-1:0] mask3;

  // SLOTS
  // The mask has no reset. It is loaded when the row completes and is read
  // only while the row is resident.
  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      reg       held;
      reg [3:0] consumers;

      wire complete_hit = complete_high[s/16] & complete_low[s%16];
      wire free_hit = (free0_high[s/16] & free0_low[s%16]) | (free1_high[s/16] & free1_low[s%16]) | (free2_high[s/16] & free2_low[s%16]);
      wire [3:0] cleared = ({4{select0[s]}} & release0_bit) | ({4{select1[s]}} & release1_bit);

      assign select0[s] = read0_high[s/16] & read0_low[s%16];
      assign select1[s] = read1_high[s/16] & read1_low[s%16];

      always @(posedge clk) begin
        if (rst)
          held <= 1'b0;
        else if (complete_hit)
          held <= 1'b1;
        else if (free_hit)
          held <= 1'b0;
      end

      always @(posedge clk) begin
        if (complete_hit)
          consumers <= complete_mask;
        else
          consumers <= consumers & ~cleared;
      end

      assign resident[s] = held;
      assign mask0[s] = consumers[0];
      assign mask1[s] = consumers[1];
      assign mask2[s] = consumers[2];
      assign mask3[s] = consumers[3];
    end
  endgenerate

  // LOOKUP FOR THE READ REGISTERS
  assign look_resident[0] = |(select0 & resident);
  assign look_resident[1] = |(select1 & resident);
  assign look_mask[3:0] = {|(select0 & mask3), |(select0 & mask2), |(select0 & mask1), |(select0 & mask0)};
  assign look_mask[7:4] = {|(select1 & mask3), |(select1 & mask2), |(select1 & mask1), |(select1 & mask0)};

  always @(posedge clk) begin
    if (rst)
      any_resident <= 1'b0;
    else
      any_resident <= |resident;
  end

endmodule
