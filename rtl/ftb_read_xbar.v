// Read crossbar that brings each port's sub-bank data into its capture register.
module ftb_read_xbar (
  input              clk,
  input              rst,
  input      [127:0] memory0_data,
  input      [127:0] memory1_data,
  input      [127:0] memory2_data,
  input      [127:0] memory3_data,
  input              port0_valid,
  input      [3:0]   port0_select,   // one-hot sub-bank
  input      [3:0]   port0_shift,
  input              port0_join,
  input              port1_valid,
  input      [3:0]   port1_select,   // one-hot sub-bank
  input      [3:0]   port1_shift,
  input              port1_join,
  output reg         capture0_valid,
  output reg [127:0] capture0_data,
  output reg [3:0]   capture0_shift,
  output reg         capture0_join,
  output reg         capture1_valid,
  output reg [127:0] capture1_data,
  output reg [3:0]   capture1_shift,
  output reg         capture1_join
);

  // ACCESS STAGE
  reg       access0_valid;
  reg [3:0] access0_select;
  reg [3:0] access0_shift;
  reg       access0_join;
  reg       access1_valid;
  reg [3:0] access1_select;
  reg [3:0] access1_shift;
  reg       access1_join;

  always @(posedge clk) begin
    if (rst) begin
      access0_valid <= 1'b0;
      access1_valid <= 1'b0;
    end else begin
      access0_valid <= port0_valid;
      access1_valid <= port1_valid;
    end
  end

  always @(posedge clk) begin
    access0_select <= port0_select;
    access0_shift <= port0_shift;
    access0_join <= port0_join;
    access1_select <= port1_select;
    access1_shift <= port1_shift;
    access1_join <= port1_join;
  end

  // SUB-BANK SELECT
  // The select is registered one-hot so that a single AND-OR level follows
  // the collar bypass on the path from the macro.
  wire [127:0] select0_data;
  wire [127:0] select1_data;

  assign select0_data = ({128{access0_select[0]}} & memory0_data)
                      | ({128{access0_select[1]}} & memory1_data)
                      | ({128{access0_select[2]}} & memory2_data)
                      | ({128{access0_select[3]}} & memory3_data);
  assign select1_data = ({128{access1_select[0]}} & memory0_data)
                      | ({128{access1_select[1]}} & memory1_data)
                      | ({128{access1_select[2]}} & memory2_data)
                      | ({128{access1_select[3]}} & memory3_data);

  // CAPTURE STAGE
  always @(posedge clk) begin
    if (rst) begin
      capture0_valid <= 1'b0;
      capture1_valid <= 1'b0;
    end else begin
      capture0_valid <= access0_valid;
      capture1_valid <= access1_valid;
    end
  end

  always @(posedge clk) begin
    capture0_data <= select0_data;
    capture0_shift <= access0_shift;
    capture0_join <= access0_join;
    capture1_data <= select1_data;
    capture1_shift <= access1_shift;
    capture1_join <= access1_join;
  end

endmodule
