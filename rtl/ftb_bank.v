// Bank partition holding one 128-bit lane of every row in four sub-bank memories.
module ftb_bank (
  input          clk,
  input          rst,
  input          scan_en,
  input          test_mode,
  input  [9:0]   scan_in,
  output [9:0]   scan_out,
  input          wr_valid,
  input  [1:0]   wr_subbank,
  input  [7:0]   wr_entry,
  input  [127:0] wr_data,
  input          rq0_valid,
  input  [1:0]   rq0_subbank,
  input  [7:0]   rq0_entry,
  input  [3:0]   rq0_shift,
  input          rq0_join,
  input          rq0_defer,
  input          rq1_valid,
  input  [1:0]   rq1_subbank,
  input  [7:0]   rq1_entry,
  input  [3:0]   rq1_shift,
  input          rq1_join,
  input          rq1_defer,
  output [127:0] rd0_data,
  input          rd0_ready,
  output [127:0] rd1_data,
  input          rd1_ready,
  input          bist_start,
  output         bist_busy,
  output         bist_pass,
  output [3:0]   bist_fail
);

  // RESET
  // The reset is registered once here and drives all bank logic. The bank
  // leaves reset one edge after the top, which sends its first command no
  // earlier than the edge after that.
  reg reset_bank;

  always @(posedge clk) begin
    reset_bank <= rst;
  end

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = 10'd0;

  // COMMAND REGISTERS
  reg         write_valid;
  reg [1:0]   write_subbank;
  reg [7:0]   write_entry;
  reg [127:0] write_data;
  reg         read0_valid;
  reg [1:0]   read0_subbank;
  reg [7:0]   read0_entry;
  reg [3:0]   read0_shift;
  reg         read0_join;
  reg         read0_defer;
  reg         read1_valid;
  reg [1:0]   read1_subbank;
  reg [7:0]   read1_entry;
  reg [3:0]   read1_shift;
  reg         read1_join;
  reg         read1_defer;

  always @(posedge clk) begin
    if (reset_bank) begin
      write_valid <= 1'b0;
      read0_valid <= 1'b0;
      read0_defer <= 1'b0;
      read1_valid <= 1'b0;
      read1_defer <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      read0_valid <= rq0_valid;
      read0_defer <= rq0_defer;
      read1_valid <= rq1_valid;
      read1_defer <= rq1_defer;
    end
  end

  always @(posedge clk) begin
    write_subbank <= wr_subbank;
    write_entry <= wr_entry;
    write_data <= wr_data;
    read0_subbank <= rq0_subbank;
    read0_entry <= rq0_entry;
    read0_shift <= rq0_shift;
    read0_join <= rq0_join;
    read1_subbank <= rq1_subbank;
    read1_entry <= rq1_entry;
    read1_shift <= rq1_shift;
    read1_join <= rq1_join;
  end

  // ARBITRATION
  wire write_grant;
  wire read0_grant;
  wire read1_grant;

  ftb_subbank_arbiter u_arbiter (
    .clk         (clk),
    .rst         (reset_bank),
    .wr_request  (write_valid),
    .wr_subbank  (write_subbank),
    .rq0_request (read0_valid),
    .rq0_subbank (read0_subbank),
    .rq0_defer   (read0_defer),
    .rq1_request (read1_valid),
    .rq1_subbank (read1_subbank),
    .rq1_defer   (read1_defer),
    .wr_grant    (write_grant),
    .rq0_grant   (read0_grant),
    .rq1_grant   (read1_grant)
  );

  // MEMORY REQUESTS
  wire [3:0]  write_hit;
  wire [3:0]  read0_hit;
  wire [3:0]  read1_hit;
  wire [3:0]  func_ce;
  wire [31:0] func_addr;

  assign write_hit = {4{write_grant}} & (4'b0001 << write_subbank);
  assign read0_hit = {4{read0_grant}} & (4'b0001 << read0_subbank);
  assign read1_hit = {4{read1_grant}} & (4'b0001 << read1_subbank);
  assign func_ce = write_hit | read0_hit | read1_hit;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_address
      assign func_addr[8*m +: 8] = ({8{write_hit[m]}} & write_entry)
                                 | ({8{read0_hit[m]}} & read0_entry)
                                 | ({8{read1_hit[m]}} & read1_entry);
    end
  endgenerate

  // BIST ENGINE
  wire         bist_select;
  wire [3:0]   bist_ce;
  wire         bist_we;
  wire [7:0]   bist_addr;
  wire         bist_background;
  wire [3:0]   bist_steer0;
  wire [3:0]   bist_steer1;
  wire [127:0] capture0_data;
  wire [127:0] capture1_data;

  ftb_bist_engine u_bist (
    .clk            (clk),
    .rst            (reset_bank),
    .start          (bist_start),
    .capture0_data  (capture0_data),
    .capture1_data  (capture1_data),
    .select         (bist_select),
    .ram_ce         (bist_ce),
    .ram_we         (bist_we),
    .ram_addr       (bist_addr),
    .ram_background (bist_background),
    .port0_steer    (bist_steer0),
    .port1_steer    (bist_steer1),
    .busy           (bist_busy),
    .pass           (bist_pass),
    .fail           (bist_fail)
  );

  // MEMORY 0
  wire         ram0_ce;
  wire         ram0_we;
  wire [7:0]   ram0_addr;
  wire [127:0] ram0_write_data;
  wire [127:0] ram0_read_data;
  wire [127:0] memory0_data;

  ftb_collar u_collar0 (
    .test_mode       (test_mode),
    .bist_select     (bist_select),
    .func_ce         (func_ce[0]),
    .func_we         (write_hit[0]),
    .func_addr       (func_addr[7:0]),
    .func_data       (write_data),
    .bist_ce         (bist_ce[0]),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .ram_ce          (ram0_ce),
    .ram_we          (ram0_we),
    .ram_addr        (ram0_addr),
    .ram_write_data  (ram0_write_data),
    .ram_read_data   (ram0_read_data),
    .read_data       (memory0_data)
  );

  ftb_sram u_sram0 (
    .clk        (clk),
    .ce         (ram0_ce),
    .we         (ram0_we),
    .addr       (ram0_addr),
    .write_data (ram0_write_data),
    .read_data  (ram0_read_data)
  );

  // MEMORY 1
  wire         ram1_ce;
  wire         ram1_we;
  wire [7:0]   ram1_addr;
  wire [127:0] ram1_write_data;
  wire [127:0] ram1_read_data;
  wire [127:0] memory1_data;

  ftb_collar u_collar1 (
    .test_mode       (test_mode),
    .bist_select     (bist_select),
    .func_ce         (func_ce[1]),
    .func_we         (write_hit[1]),
    .func_addr       (func_addr[15:8]),
    .func_data       (write_data),
    .bist_ce         (bist_ce[1]),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .ram_ce          (ram1_ce),
    .ram_we          (ram1_we),
    .ram_addr        (ram1_addr),
    .ram_write_data  (ram1_write_data),
    .ram_read_data   (ram1_read_data),
    .read_data       (memory1_data)
  );

  ftb_sram u_sram1 (
    .clk        (clk),
    .ce         (ram1_ce),
    .we         (ram1_we),
    .addr       (ram1_addr),
    .write_data (ram1_write_data),
    .read_data  (ram1_read_data)
  );

  // MEMORY 2
  wire         ram2_ce;
  wire         ram2_we;
  wire [7:0]   ram2_addr;
  wire [127:0] ram2_write_data;
  wire [127:0] ram2_read_data;
  wire [127:0] memory2_data;

  ftb_collar u_collar2 (
    .test_mode       (test_mode),
    .bist_select     (bist_select),
    .func_ce         (func_ce[2]),
    .func_we         (write_hit[2]),
    .func_addr       (func_addr[23:16]),
    .func_data       (write_data),
    .bist_ce         (bist_ce[2]),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .ram_ce          (ram2_ce),
    .ram_we          (ram2_we),
    .ram_addr        (ram2_addr),
    .ram_write_data  (ram2_write_data),
    .ram_read_data   (ram2_read_data),
    .read_data       (memory2_data)
  );

  ftb_sram u_sram2 (
    .clk        (clk),
    .ce         (ram2_ce),
    .we         (ram2_we),
    .addr       (ram2_addr),
    .write_data (ram2_write_data),
    .read_data  (ram2_read_data)
  );

  // MEMORY 3
  wire         ram3_ce;
  wire         ram3_we;
  wire [7:0]   ram3_addr;
  wire [127:0] ram3_write_data;
  wire [127:0] ram3_read_data;
  wire [127:0] memory3_data;

  ftb_collar u_collar3 (
    .test_mode       (test_mode),
    .bist_select     (bist_select),
    .func_ce         (func_ce[3]),
    .func_we         (write_hit[3]),
    .func_addr       (func_addr[31:24]),
    .func_data       (write_data),
    .bist_ce         (bist_ce[3]),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .ram_ce          (ram3_ce),
    .ram_we          (ram3_we),
    .ram_addr        (ram3_addr),
    .ram_write_data  (ram3_write_data),
    .ram_read_data   (ram3_read_data),
    .read_data       (memory3_data)
  );

  ftb_sram u_sram3 (
    .clk        (clk),
    .ce         (ram3_ce),
    .we         (ram3_we),
    .addr       (ram3_addr),
    .write_data (ram3_write_data),
    .read_data  (ram3_read_data)
  );

  // READ CROSSBAR
  wire       capture0_valid;
  wire [3:0] capture0_shift;
  wire       capture0_join;
  wire       capture1_valid;
  wire [3:0] capture1_shift;
  wire       capture1_join;

  ftb_read_xbar u_xbar (
    .clk            (clk),
    .rst            (reset_bank),
    .memory0_data   (memory0_data),
    .memory1_data   (memory1_data),
    .memory2_data   (memory2_data),
    .memory3_data   (memory3_data),
    .port0_valid    (read0_grant),
    .port0_select   (read0_hit | bist_steer0),
    .port0_shift    (read0_shift),
    .port0_join     (read0_join),
    .port1_valid    (read1_grant),
    .port1_select   (read1_hit | bist_steer1),
    .port1_shift    (read1_shift),
    .port1_join     (read1_join),
    .capture0_valid (capture0_valid),
    .capture0_data  (capture0_data),
    .capture0_shift (capture0_shift),
    .capture0_join  (capture0_join),
    .capture1_valid (capture1_valid),
    .capture1_data  (capture1_data),
    .capture1_shift (capture1_shift),
    .capture1_join  (capture1_join)
  );

  // HALO ALIGNERS
  wire [127:0] aligned0;
  wire [127:0] aligned1;

  ftb_halo_aligner u_aligner0 (
    .clk           (clk),
    .rst           (reset_bank),
    .word_valid    (capture0_valid),
    .word          (capture0_data),
    .shift         (capture0_shift),
    .join_previous (capture0_join),
    .aligned       (aligned0)
  );

  ftb_halo_aligner u_aligner1 (
    .clk           (clk),
    .rst           (reset_bank),
    .word_valid    (capture1_valid),
    .word          (capture1_data),
    .shift         (capture1_shift),
    .join_previous (capture1_join),
    .aligned       (aligned1)
  );

  // RETURN BUFFERS
  ftb_return_buffer u_buffer0 (
    .clk       (clk),
    .rst       (reset_bank),
    .scan_en   (scan_en),
    .push      (capture0_valid),
    .push_data (aligned0),
    .ready     (rd0_ready),
    .head_data (rd0_data)
  );

  ftb_return_buffer u_buffer1 (
    .clk       (clk),
    .rst       (reset_bank),
    .scan_en   (scan_en),
    .push      (capture1_valid),
    .push_data (aligned1),
    .ready     (rd1_ready),
    .head_data (rd1_data)
  );

endmodule
