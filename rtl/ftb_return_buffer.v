// Eight-entry return buffer of one read port, whose oldest word drives the port.
module ftb_return_buffer (
  input          clk,
  input          rst,
  input          scan_en,
  input          push,
  input  [127:0] push_data,
  input          ready,
  output [127:0] head_data
);

  reg [3:0] count;         // words in the buffer
  reg [1:0] staged;        // words in the output stage
  reg [4:0] write_slot;    // one-hot
  reg [4:0] read_slot;     // one-hot

  // OCCUPANCY
  wire [3:0] stored;
  wire       has_one;
  wire       stage_free;
  wire       store_empty;

  assign stored = count - {2'd0, staged};
  assign has_one = count != 4'd0;
  assign stage_free = staged != 2'd3;
  assign store_empty = stored == 4'd0;

  // OUTPUT STAGE FILL
  // Three output registers rotate. The oldest word is shown, and a free
  // register is filled one edge after it was freed, so every load enable
  // comes from registers. ready only moves the shown pointer and the counts.
  reg  [2:0] shown;        // one-hot, the register with the oldest word
  wire [2:0] fill_target;
  wire       fill;
  wire       fill_from_store;
  wire       push_to_store;

  assign fill_target = staged == 2'd0 ? shown
                     : staged == 2'd1 ? {shown[1:0], shown[2]}
                     : {shown[0], shown[2:1]};
  assign fill_from_store = !store_empty;
  assign fill = stage_free & (fill_from_store | push);
  assign push_to_store = push & !(fill & !fill_from_store);

  // STORE
  wire [639:0] store_masked;
  wire [127:0] store_out;

  genvar k;
  generate
    for (k = 0; k < 5; k = k + 1) begin : g_store
      wire        entry_clk;
      reg [127:0] entry;

      ftb_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_to_store & write_slot[k]),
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
                   | store_masked[639:512];

  // OUTPUT REGISTERS
  wire [127:0] fill_data;
  wire [383:0] stage_words;

  assign fill_data = fill_from_store ? store_out : push_data;

  genvar s;
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_stage
      wire       low_clk;
      wire       high_clk;
      reg [63:0] low;
      reg [63:0] high;

      ftb_clock_gate u_gate_low (
        .clk         (clk),
        .enable      (fill & fill_target[s]),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      ftb_clock_gate u_gate_high (
        .clk         (clk),
        .enable      (fill & fill_target[s]),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always @(posedge low_clk) begin
        low <= fill_data[63:0];
      end

      always @(posedge high_clk) begin
        high <= fill_data[127:64];
      end

      assign stage_words[128*s +: 128] = {high, low};
    end
  endgenerate

  // OUTPUT SELECT
  // Each group of 16 bits has its own copy of the shown pointer, so that
  // no copy drives more than 16 selects.
  wire [23:0] shown_copies;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      wire [2:0] select = shown_copies[3*g +: 3];

      assign head_data[16*g +: 16] = ({16{select[0]}} & stage_words[16*g +: 16])
                                   | ({16{select[1]}} & stage_words[128 + 16*g +: 16])
                                   | ({16{select[2]}} & stage_words[256 + 16*g +: 16]);
    end
  endgenerate

  // NEXT STATE
  // Both candidates are formed from registers and push, and ready chooses
  // between them through one kept select for every state bit.
  wire       not_ready;
  wire [3:0] count_hold;
  wire [3:0] count_pop;
  wire [1:0] staged_hold;
  wire [1:0] staged_pop;
  wire [2:0] shown_step;
  wire [4:0] write_slot_next;
  wire [4:0] read_slot_next;

  assign not_ready = ~ready;
  assign count_hold = count + {3'd0, push};
  assign count_pop = count_hold - {3'd0, has_one};
  assign staged_hold = staged + {1'b0, fill};
  assign staged_pop = staged_hold - {1'b0, has_one};
  assign shown_step = has_one ? {shown[1:0], shown[2]} : shown;
  assign write_slot_next = push_to_store ? {write_slot[3:0], write_slot[4]} : write_slot;
  assign read_slot_next = (fill & fill_from_store) ? {read_slot[3:0], read_slot[4]} : read_slot;

  localparam [8:0] STATE_RESET = {4'd0, 2'd0, 3'b001};

  wire [8:0] state_pop;
  wire [8:0] state_hold;
  wire [8:0] state_next;

  assign state_pop = rst ? STATE_RESET : {count_pop, staged_pop, shown_step};
  assign state_hold = rst ? STATE_RESET : {count_hold, staged_hold, shown};

  genvar b;
  generate
    for (b = 0; b < 9; b = b + 1) begin : g_state_select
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
    count <= state_next[8:5];
    staged <= state_next[4:3];
    shown <= state_next[2:0];
  end

  // The copies take the same next value as shown, each through selects of
  // its own.
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_copy
      wire [2:0] copy_next;
      reg  [2:0] copy;

      for (b = 0; b < 3; b = b + 1) begin : g_bit
        ftb_ready_select u_select (
          .ready        (ready),
          .waiting      (not_ready),
          .when_ready   (state_pop[b]),
          .when_waiting (state_hold[b]),
          .selected     (copy_next[b])
        );
      end

      always @(posedge clk) begin
        copy <= copy_next;
      end

      assign shown_copies[3*g +: 3] = copy;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      write_slot <= 5'b00001;
      read_slot <= 5'b00001;
    end else begin
      write_slot <= write_slot_next;
      read_slot <= read_slot_next;
    end
  end

endmodule
