// Behavioural model of the 256x128 single-port SRAM macro for simulation.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  reg [127:0] stuck_high;    // bits read as 1 in a faulty instance
  reg [63:0]  noise;         // scrambler behind undefined read data

  // FAULT SELECTION
  // With +ram_fault=TEXT, the instance whose path contains TEXT reads bit 5
  // of every word as 1. Each dot-separated part of TEXT is matched in turn,
  // anywhere after the part before it, because a flattened netlist renames
  // the levels inside a partition (u_sram2 becomes \u_u_sram2.u_macro).
  reg [2047:0] path;
  reg [1023:0] fault_text;
  integer      path_length;
  integer      text_length;
  integer      part_start;
  integer      part_end;
  integer      search;
  integer      start;
  integer      k;
  reg          same;
  reg          found;
  reg          all_found;

  initial begin
    stuck_high = 128'd0;
    noise = 64'h9e3779b97f4a7c15;
    if ($value$plusargs("ram_fault=%s", fault_text)) begin
      $sformat(path, "%m");
      path_length = 0;
      for (k = 0; k < 256; k = k + 1) begin
        if (path[8*k +: 8] != 8'd0)
          path_length = k + 1;
      end
      text_length = 0;
      for (k = 0; k < 128; k = k + 1) begin
        if (fault_text[8*k +: 8] != 8'd0)
          text_length = k + 1;
      end

      // Strings are held with their first character in the top byte.
      all_found = text_length > 0;
      search = path_length;
      part_end = text_length;
      while (part_end > 0 && all_found) begin
        part_start = part_end;
        while (part_start > 0 && fault_text[8*(part_start - 1) +: 8] != ".")
          part_start = part_start - 1;
        found = 1'b0;
        for (start = search - (part_end - part_start); start >= 0 && !found; start = start - 1) begin
          same = 1'b1;
          for (k = 0; k < part_end - part_start; k = k + 1) begin
            if (path[8*(start + k) +: 8] != fault_text[8*(part_start + k) +: 8])
              same = 1'b0;
          end
          if (same) begin
            found = 1'b1;
            search = start;
          end
        end
        all_found = all_found & found;
        part_end = part_start - 1;
      end
      if (all_found)
        stuck_high[5] = 1'b1;
    end
  end

  // UNDEFINED DATA
  // The output is undefined after a cycle without a read, and X in a
  // four-state simulator. A two-state simulator turns the X constant into a
  // fixed value, so the word is scrambled as well and cannot be taken for
  // stored data.
  function [63:0] scramble;
    input [63:0] value;
    reg   [63:0] mixed;
    begin
      mixed = value ^ (value << 13);
      mixed = mixed ^ (mixed >> 7);
      scramble = mixed ^ (mixed << 17);
    end
  endfunction

  wire [127:0] undefined;

  assign undefined = {128{1'bx}} ^ {noise, ~noise};

  // ACCESS
  // A write replaces the word and leaves rd_out undefined. The kit's Liberty
  // has no read function for a write cycle and its Verilog returns the old
  // word, which the design never uses, so a capture of a write cycle shows
  // here as bad data. A write with unknown controls loses every word.
  wire    address_known;
  integer word;

  assign address_known = (^addr_in === 1'b0) || (^addr_in === 1'b1);

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= undefined;
      noise <= scramble(noise);
    end else if (we_in === 1'b0) begin
      if (ce_in === 1'b1 && address_known)
        rd_out <= mem[addr_in] | stuck_high;
      else
        rd_out <= {128{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b1 && address_known) begin
      mem[addr_in] <= wd_in;
      rd_out <= undefined;
      noise <= scramble(noise);
    end else begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
  end

endmodule
