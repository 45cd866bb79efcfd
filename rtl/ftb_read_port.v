// Read request register of one port, with its read-after-write eligibility.
module ftb_read_port #(
  parameter RESIDENT_ROWS = 64
) (
  input            clk,
  input            rst,
  input            port_open,            // run, no BIST hold, return buffer entry free
  input            rq_valid,
  output           rq_ready,
  input  [1:0]     rq_layer,
  input  [5:0]     rq_row,
  input  [1:0]     rq_word,
  input  [3:0]     rq_shift,
  input            rq_join,
  input  [1:0]     rq_consumer,
  input            rq_release,
  input            order_error,          // release order, checked in the first cycle
  input            grant,
  input            write_last_held,
  input  [1:0]     write_head_layer,
  input  [5:0]     write_head_slot,
  input            write_last_incoming,
  input  [1:0]     write_incoming_layer,
  input  [23:0]    write_layer_slots,    // next write slot of each layer
  input            other_accept,         // the other read port
  input  [1:0]     other_rq_layer,
  input  [5:0]     other_rq_row,
  input            other_rq_release,
  input            other_grant,
  input            other_head_valid,
  input  [1:0]     other_head_layer,
  input  [5:0]     other_head_row,
  input            other_head_release,
  output           accept,
  output reg       head_valid,
  output reg       head_armed,           // valid and not behind its row's last word
  output reg [1:0] head_layer,
  output reg [5:0] head_row,
  output reg [7:0] head_row_index,
  output reg [1:0] head_subbank,
  output reg [7:0] head_entry,
  output reg [3:0] head_shift,
  output reg       head_join,
  output reg [1:0] head_consumer,
  output reg       head_release,
  output reg       head_in_range,
  output reg       head_early,           // row's last word transferred at or after this request
  output reg       head_fresh,           // first cycle after acceptance
  output reg       head_defer,           // release waiting for the other port's read of its row
  output           head_order_error
);

  localparam [6:0] REGION = RESIDENT_ROWS[6:0];

  // ACCEPTANCE
  assign rq_ready = port_open & (~head_valid | grant);
  assign accept = rq_valid & rq_ready;

  wire [7:0] row_index;
  wire [1:0] subbank;
  wire [7:0] entry;

  ftb_row_translate #(
    .RESIDENT_ROWS (RESIDENT_ROWS)
  ) u_translate (
    .layer     (rq_layer),
    .slot      (rq_row),
    .word      (rq_word),
    .row_index (row_index),
    .subbank   (subbank),
    .entry     (entry)
  );

  // ELIGIBILITY
  // Decided from the state of both registers after this edge, so a request
  // taken at the edge that takes its row's last word, or waiting on a last
  // word that retires at this edge, is classed correctly. The row compares
  // are made for both candidates and selected late by the acceptance.
  wire next_valid = accept | (head_valid & ~grant);
  wire new_held = (write_head_layer == rq_layer) & (write_head_slot == rq_row);
  wire old_held = (write_head_layer == head_layer) & (write_head_slot == head_row);

  // The incoming write's layer comes from its port late in the cycle, so
  // both rows are compared with every layer's write slot and that layer
  // picks the result last.
  wire [3:0] new_slot_match;
  wire [3:0] old_slot_match;

  genvar layer;
  generate
    for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
      localparam [1:0] INDEX = layer;

      assign new_slot_match[layer] = (rq_layer == INDEX) & (write_layer_slots[6*layer +: 6] == rq_row);
      assign old_slot_match[layer] = (head_layer == INDEX) & (write_layer_slots[6*layer +: 6] == head_row);
    end
  endgenerate

  wire new_incoming = new_slot_match[write_incoming_layer];
  wire old_incoming = old_slot_match[write_incoming_layer];
  wire behind_held = write_last_held & (accept ? new_held : old_held);
  wire behind_incoming = write_last_incoming & (accept ? new_incoming : old_incoming);

  // RELEASE AFTER THE OTHER PORT'S READ
  // A release waits while the other port holds a read of the same row
  // without release that was taken at an earlier edge or at the same edge,
  // because a release granted first would free the row under that read. It
  // waits until that read is granted, and a read taken later never holds it.
  wire other_new_match = (other_rq_layer == rq_layer) & (other_rq_row == rq_row);
  wire other_old_match = (other_head_layer == rq_layer) & (other_head_row == rq_row);
  wire other_new_read = other_accept & ~other_rq_release & other_new_match;
  wire other_old_read = ~other_accept & other_head_valid & ~other_grant & ~other_head_release & other_old_match;
  wire next_defer = accept ? rq_release & (other_new_read | other_old_read) : head_defer & ~other_grant;

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_armed <= 1'b0;
      head_early <= 1'b0;
      head_fresh <= 1'b0;
      head_defer <= 1'b0;
    end else begin
      head_fresh <= accept;
      head_valid <= next_valid;
      head_armed <= next_valid & ~behind_held & ~behind_incoming;
      head_early <= next_valid & (behind_incoming | (head_early & ~accept));
      head_defer <= next_valid & next_defer;
    end
  end

  // REQUEST FIELDS
  always @(posedge clk) begin
    if (rst) begin
      head_layer <= 2'd0;
      head_row <= 6'd0;
      head_row_index <= 8'd0;
      head_subbank <= 2'd0;
      head_entry <= 8'd0;
      head_shift <= 4'd0;
      head_join <= 1'b0;
      head_consumer <= 2'd0;
      head_release <= 1'b0;
      head_in_range <= 1'b0;
    end else if (accept) begin
      head_layer <= rq_layer;
      head_row <= rq_row;
      head_row_index <= row_index;
      head_subbank <= subbank;
      head_entry <= entry;
      head_shift <= rq_shift;
      head_join <= rq_join;
      head_consumer <= rq_consumer;
      head_release <= rq_release;
      head_in_range <= {1'b0, rq_row} < REGION;
    end
  end

  // RELEASE ORDER
  reg order_seen;

  always @(posedge clk) begin
    if (rst)
      order_seen <= 1'b0;
    else if (head_fresh)
      order_seen <= order_error;
  end

  assign head_order_error = head_fresh ? order_error : order_seen;

endmodule
