// Write request register, the one retiming stage of the row write bus.
module ftb_write_stage #(
  parameter RESIDENT_ROWS = 64
) (
  input                        clk,
  input                        rst,
  input                        scan_en,
  input                        port_open,        // run, configuration loaded, no BIST hold
  input                        clear_slots,
  input                        wr_valid,
  output                       wr_ready,
  input  [1:0]                 wr_layer,
  input  [1023:0]              wr_data,
  input                        grant,
  input  [4*RESIDENT_ROWS-1:0] resident,
  input  [2:0]                 free_valid,
  input  [5:0]                 free_layer,
  input  [17:0]                free_slot,
  output                       accept,
  output reg                   head_valid,
  output reg                   head_armed,       // valid and its slot not resident
  output reg [1:0]             head_layer,
  output reg [5:0]             head_slot,
  output reg [1:0]             head_word,
  output reg [7:0]             head_row_index,
  output reg [1:0]             head_subbank,
  output reg [7:0]             head_entry,
  output reg [1023:0]          head_data,
  output                       last_held,
  output                       last_incoming,
  output [23:0]                layer_slots,      // next write slot of each layer
  output                       words_zero
);

  localparam integer LAST = RESIDENT_ROWS - 1;
  localparam [5:0] LAST_SLOT = LAST[5:0];
  localparam integer SLOT_BITS = (RESIDENT_ROWS > 32) ? 6 : 5;

  // FREE EVENTS
  function freed;
    input [1:0] layer;
    input [5:0] slot;
    integer e;
    begin
      freed = 1'b0;
      for (e = 0; e < 3; e = e + 1)
        freed = freed | (free_valid[e] & (free_layer[2*e +: 2] == layer) & (free_slot[6*e +: 6] == slot));
    end
  endfunction

  // ACCEPTANCE
  assign wr_ready = port_open & (~head_valid | grant);
  assign accept = wr_valid & wr_ready;

  // LAYER POINTERS
  wire [7:0]  word_pointer;
  wire [23:0] slot_pointer;
  wire [3:0]  free_now;
  wire [31:0] layer_row_index;
  wire [7:0]  layer_subbank;
  wire [31:0] layer_entry;

  genvar layer;
  generate
    for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
      localparam [1:0] LAYER = layer;

      reg  [1:0] word;
      reg  [5:0] slot;
      reg        free;           // slot under the pointer is not resident

      wire [RESIDENT_ROWS-1:0] region = resident[layer*RESIDENT_ROWS +: RESIDENT_ROWS];
      wire [5:0] following = (slot == LAST_SLOT) ? 6'd0 : slot + 6'd1;
      wire resident_following = region[following[SLOT_BITS-1:0]];
      wire hit_slot = freed(LAYER, slot);
      wire hit_following = freed(LAYER, following);
      wire take = accept & (wr_layer == LAYER);
      wire step = take & (word == 2'd3);

      ftb_row_translate #(
        .RESIDENT_ROWS (RESIDENT_ROWS)
      ) u_translate (
        .layer     (LAYER),
        .slot      (slot),
        .word      (word),
        .row_index (layer_row_index[8*layer +: 8]),
        .subbank   (layer_subbank[2*layer +: 2]),
        .entry     (layer_entry[8*layer +: 8])
      );

      // The flag stays exact across a pointer step because the lookup of the
      // next slot is made from registers a cycle ahead, and a slot freed at
      // the stepping edge is added from the free events.
      always @(posedge clk) begin
        if (rst) begin
          word <= 2'd0;
          slot <= 6'd0;
          free <= 1'b1;
        end else begin
          if (take)
            word <= word + 2'd1;
          if (clear_slots) begin
            slot <= 6'd0;
            free <= ~region[0];
          end else if (step) begin
            slot <= following;
            free <= ~resident_following | hit_following;
          end else begin
            free <= free | hit_slot;
          end
        end
      end

      assign word_pointer[2*layer +: 2] = word;
      assign slot_pointer[6*layer +: 6] = slot;
      assign free_now[layer] = free | hit_slot;
    end
  endgenerate

  assign words_zero = ~|word_pointer;

  // HEAD
  wire [1:0] pick_word = word_pointer[2*wr_layer +: 2];
  wire hit_head = freed(head_layer, head_slot);

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_armed <= 1'b0;
      head_layer <= 2'd0;
      head_slot <= 6'd0;
      head_word <= 2'd0;
      head_row_index <= 8'd0;
      head_subbank <= 2'd0;
      head_entry <= 8'd0;
    end else if (accept) begin
      head_valid <= 1'b1;
      head_armed <= free_now[wr_layer];
      head_layer <= wr_layer;
      head_slot <= slot_pointer[6*wr_layer +: 6];
      head_word <= pick_word;
      head_row_index <= layer_row_index[8*wr_layer +: 8];
      head_subbank <= layer_subbank[2*wr_layer +: 2];
      head_entry <= layer_entry[8*wr_layer +: 8];
    end else if (grant) begin
      head_valid <= 1'b0;
      head_armed <= 1'b0;
    end else begin
      head_armed <= head_armed | (head_valid & hit_head);
    end
  end

  // WRITE DATA
  // One clock gate a lane, so each lane's 128 flops stay in one group near
  // their bank column.
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire lane_clk;

      ftb_clock_gate u_gate (
        .clk         (clk),
        .enable      (wr_ready),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        head_data[128*lane +: 128] <= wr_data[128*lane +: 128];
      end
    end
  endgenerate

  // LAST WORD AFTER THIS EDGE
  assign last_held = head_valid & (head_word == 2'd3) & ~grant;
  assign last_incoming = accept & (pick_word == 2'd3);
  assign layer_slots = slot_pointer;

endmodule
