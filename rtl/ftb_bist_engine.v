// March C- engine that tests the four memories of a bank in two passes.
module ftb_bist_engine (
  input            clk,
  input            rst,
  input            start,
  input  [127:0]   capture0_data,
  input  [127:0]   capture1_data,
  output reg       select,           // collars on the BIST side
  output [3:0]     ram_ce,
  output           ram_we,
  output [7:0]     ram_addr,
  output           ram_background,
  output [3:0]     port0_steer,      // one-hot memory for read port 0
  output [3:0]     port1_steer,      // one-hot memory for read port 1
  output reg       busy,
  output reg       pass,
  output reg [3:0] fail
);

  localparam IDLE = 3'd0;
  localparam ENTER = 3'd1;
  localparam RUN = 3'd2;
  localparam LEAVE = 3'd3;
  localparam EXIT = 3'd4;

  reg [2:0] state;
  reg [2:0] settle;        // cycles with every enable low
  reg       second_pass;   // memories 2 and 3
  reg [2:0] element;
  reg [7:0] address;
  reg       phase;         // second operation of the address

  // MARCH ELEMENTS
  // Elements 0 to 5 are w0, up (r0 w1), up (r1 w0), down (r0 w1),
  // down (r1 w0) and r0. Odd elements write ones and read zeros, and even
  // elements the other way round.
  wire running;
  wire descending;
  wire paired;
  wire operation_write;
  wire address_done;
  wire element_done;
  wire next_descending;

  assign running = state == RUN;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign operation_write = (element == 3'd0) | phase;
  assign address_done = ~paired | phase;
  assign element_done = descending ? (address == 8'd0) : (address == 8'd255);
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  // MEMORY OPERATION
  assign ram_ce = {second_pass, second_pass, ~second_pass, ~second_pass} & {4{running}};
  assign ram_we = operation_write;
  assign ram_addr = address;
  assign ram_background = element[0];

  // CAPTURE STEERING
  assign port0_steer = {1'b0, select & second_pass, 1'b0, select & ~second_pass};
  assign port1_steer = {select & second_pass, 1'b0, select & ~second_pass, 1'b0};

  // SEQUENCE
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      select <= 1'b0;
      busy <= 1'b0;
      pass <= 1'b0;
      settle <= 3'd0;
      second_pass <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            select <= 1'b1;
            busy <= 1'b1;
            pass <= 1'b0;
            settle <= 3'd0;
            second_pass <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            phase <= 1'b0;
          end
        end
        ENTER: begin
          if (settle == 3'd5) begin
            state <= RUN;
            settle <= 3'd0;
          end else begin
            settle <= settle + 3'd1;
          end
        end
        RUN: begin
          if (!address_done) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end else begin
              element <= 3'd0;
              address <= 8'd0;
              second_pass <= 1'b1;
              if (second_pass)
                state <= LEAVE;
            end
          end
        end
        LEAVE: begin
          if (settle == 3'd5) begin
            state <= EXIT;
            select <= 1'b0;
            settle <= 3'd0;
          end else begin
            settle <= settle + 3'd1;
          end
        end
        EXIT: begin
          if (settle == 3'd5) begin
            state <= IDLE;
            busy <= 1'b0;
            pass <= ~(|fail);
            settle <= 3'd0;
          end else begin
            settle <= settle + 3'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMPARE
  // A read is compared two edges after the memory samples it, once its data
  // has passed the capture register.
  reg check_sampled;
  reg check_captured;
  reg expect_sampled;
  reg expect_captured;
  reg second_sampled;
  reg second_captured;

  always @(posedge clk) begin
    if (rst) begin
      check_sampled <= 1'b0;
      check_captured <= 1'b0;
    end else begin
      check_sampled <= running & ~operation_write;
      check_captured <= check_sampled;
    end
  end

  always @(posedge clk) begin
    expect_sampled <= ~element[0];
    expect_captured <= expect_sampled;
    second_sampled <= second_pass;
    second_captured <= second_sampled;
  end

  wire mismatch0;
  wire mismatch1;

  assign mismatch0 = |(capture0_data ^ {128{expect_captured}});
  assign mismatch1 = |(capture1_data ^ {128{expect_captured}});

  always @(posedge clk) begin
    if (rst) begin
      fail <= 4'd0;
    end else if (start && state == IDLE) begin
      fail <= 4'd0;
    end else if (check_captured) begin
      if (mismatch0)
        fail[{second_captured, 1'b0}] <= 1'b1;
      if (mismatch1)
        fail[{second_captured, 1'b1}] <= 1'b1;
    end
  end

endmodule
