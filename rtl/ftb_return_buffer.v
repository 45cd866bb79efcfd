// Eight-entry return buffer of one read port, whose head drives the port.
module ftb_return_buffer (
  input          clk,
  input          rst,
  input          scan_en,
  input          push,
  input  [127:0] push_data,
  input          ready,
  output [127:0] head_data
);

  reg [3:0]  count;
  reg [5:0]  write_slot;   // one-hot
  reg [5:0]  read_slot;    // one-hot
  reg [63:0] head_low;
  reg [63:0] head_high;
  reg [63:0] next_low;
  reg [63:0] next_high;

  // OCCUPANCY
  wire has_one;
  wire has_two;
  wire has_three;
  wire holds_one;
  wire holds_two;

  assign has_one = count != 4'd0;
  assign has_two = count >= 4'd2;
  assign has_three = count >= 4'd3;
  assign holds_one = count == 4'd1;
  assign holds_two = count == 4'd2;

  // LOAD CONDITIONS
  // Each register has one condition for a pop and one for a held head, both
  // from registers and push only.
  wire head_load_pop;
  wire head_load_hold;
  wire next_load_pop;
  wire next_load_hold;

  wire not_ready;

  assign not_ready = ~ready;
  assign head_load_pop = has_two | push;
  assign head_load_hold = ~has_one & push;
  assign next_load_pop = has_three | (holds_two & push);
  assign next_load_hold = holds_one & push;

  // STORE
  wire         store_write;
  wire [767:0] store_masked;
  wire [127:0] store_out;

  assign store_write = push & has_two;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_store
      wire        entry_clk;
      reg [127:0] entry;

      ftb_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_write & write_slot[k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign store_masked[128*k +: 128] = {128{read_slot[k]}} & entry;
    end
  endgenerate

  assign store_out = store_masked[127:0]
                   | store_masked[255:128]
                   | store_masked[383:256]
                   | store_masked[511:384]
                   | store_masked[639:512]
                   | store_masked[767:640];

  // HEAD AND NEXT
  // The gates open whenever either value of ready could load, so their
  // enables come from registers only. ready then chooses each flop's data
  // through a kept select, because a ready on the gate enables missed the
  // gating setup by 165 ps.
  wire [127:0] head_in;
  wire [127:0] next_in;
  wire [127:0] head_popped;
  wire [127:0] head_held;
  wire [127:0] next_popped;
  wire [127:0] next_held;
  wire [127:0] head_next;
  wire [127:0] next_next;
  wire         head_open;
  wire         next_open;
  wire         head_low_clk;
  wire         head_high_clk;
  wire         next_low_clk;
  wire         next_high_clk;

  assign head_in = has_two ? {next_high, next_low} : push_data;
  assign next_in = has_three ? store_out : push_data;
  assign head_popped = head_load_pop ? head_in : {head_high, head_low};
  assign head_held = head_load_hold ? head_in : {head_high, head_low};
  assign next_popped = next_load_pop ? next_in : {next_high, next_low};
  assign next_held = next_load_hold ? next_in : {next_high, next_low};
  assign head_open = head_load_pop | head_load_hold;
  assign next_open = next_load_pop | next_load_hold;

  genvar d;
  generate
    for (d = 0; d < 128; d = d + 1) begin : g_data_select
      ftb_ready_select u_head (
        .ready        (ready),
        .waiting      (not_ready),
        .when_ready   (head_popped[d]),
        .when_waiting (head_held[d]),
        .selected     (head_next[d])
      );

      ftb_ready_select u_next (
        .ready        (ready),
        .waiting      (not_ready),
        .when_ready   (next_popped[d]),
        .when_waiting (next_held[d]),
        .selected     (next_next[d])
      );
    end
  endgenerate

  ftb_clock_gate u_gate_head_low (
    .clk         (clk),
    .enable      (head_open),
    .test_enable (scan_en),
    .gated_clk   (head_low_clk)
  );

  ftb_clock_gate u_gate_head_high (
    .clk         (clk),
    .enable      (head_open),
    .test_enable (scan_en),
    .gated_clk   (head_high_clk)
  );

  ftb_clock_gate u_gate_next_low (
    .clk         (clk),
    .enable      (next_open),
    .test_enable (scan_en),
    .gated_clk   (next_low_clk)
  );

  ftb_clock_gate u_gate_next_high (
    .clk         (clk),
    .enable      (next_open),
    .test_enable (scan_en),
    .gated_clk   (next_high_clk)
  );

  always @(posedge head_low_clk) begin
    head_low <= head_next[63:0];
  end

  always @(posedge head_high_clk) begin
    head_high <= head_next[127:64];
  end

  always @(posedge next_low_clk) begin
    next_low <= next_next[63:0];
  end

  always @(posedge next_high_clk) begin
    next_high <= next_next[127:64];
  end

  assign head_data = {head_high, head_low};

  // COUNT AND SLOTS
  wire [3:0] count_hold;
  wire [3:0] count_pop;
  wire [5:0] write_slot_step;
  wire [5:0] read_slot_step;
  wire [5:0] write_slot_hold;
  wire [5:0] write_slot_pop;
  wire [5:0] read_slot_pop;

  assign count_hold = count + {3'd0, push};
  assign count_pop = count_hold - {3'd0, has_one};
  assign write_slot_step = {write_slot[4:0], write_slot[5]};
  assign read_slot_step = {read_slot[4:0], read_slot[5]};
  assign write_slot_hold = store_write ? write_slot_step : write_slot;
  assign write_slot_pop = (push & has_three) ? write_slot_step : write_slot;
  assign read_slot_pop = has_three ? read_slot_step : read_slot;

  wire [15:0] state_pop;
  wire [15:0] state_hold;
  wire [15:0] state_next;

  // The reset is folded into both candidates, so the select drives the
  // flops directly.
  localparam [15:0] STATE_RESET = {4'd0, 6'b000001, 6'b000001};

  assign state_pop = rst ? STATE_RESET : {count_pop, write_slot_pop, read_slot_pop};
  assign state_hold = rst ? STATE_RESET : {count_hold, write_slot_hold, read_slot};

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_state_select
      ftb_ready_select u_select (
        .ready        (ready),
        .waiting      (not_ready),
        .when_ready   (state_pop[b]),
        .when_waiting (state_hold[b]),
        .selected     (state_next[b])
      );
    end
  endgenerate

  always @(posedge clk) begin
    count <= state_next[15:12];
    write_slot <= state_next[11:6];
    read_slot <= state_next[5:0];
  end

endmodule
