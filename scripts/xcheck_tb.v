`timescale 1ns/1ps

module xcheck_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;

  wire          wr_ready;
  wire          rd0_valid;
  wire          rd1_valid;
  wire [1023:0] rd0_data;
  wire [1023:0] rd1_data;
  wire          rq0_ready;
  wire          rq1_ready;
  wire [7:0]    cr_count;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [88:0]   scan_out;

  // Every input other than the clocks and resets is held at 0.
  ftb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .wr_valid     (1'b0),
    .wr_ready     (wr_ready),
    .wr_layer     (2'd0),
    .wr_data      (1024'd0),
    .rd0_valid    (rd0_valid),
    .rd0_ready    (1'b0),
    .rd0_data     (rd0_data),
    .rd1_valid    (rd1_valid),
    .rd1_ready    (1'b0),
    .rd1_data     (rd1_data),
    .rq0_valid    (1'b0),
    .rq0_ready    (rq0_ready),
    .rq0_layer    (2'd0),
    .rq0_row      (6'd0),
    .rq0_word     (2'd0),
    .rq0_shift    (4'd0),
    .rq0_join     (1'b0),
    .rq0_consumer (2'd0),
    .rq0_release  (1'b0),
    .rq1_valid    (1'b0),
    .rq1_ready    (rq1_ready),
    .rq1_layer    (2'd0),
    .rq1_row      (6'd0),
    .rq1_word     (2'd0),
    .rq1_shift    (4'd0),
    .rq1_join     (1'b0),
    .rq1_consumer (2'd0),
    .rq1_release  (1'b0),
    .cr_count     (cr_count),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (89'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  // CONTROL OUTPUTS
  localparam OUTPUTS = 8;

  reg [8*12-1:0] names [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] unknown;

  initial begin
    names[0] = "wr_ready";
    names[1] = "rd0_valid";
    names[2] = "rd1_valid";
    names[3] = "rq0_ready";
    names[4] = "rq1_ready";
    names[5] = "cr_count";
    names[6] = "apb_pready";
    names[7] = "apb_pslverr";
  end

  always @* begin
    unknown[0] = ^wr_ready === 1'bx;
    unknown[1] = ^rd0_valid === 1'bx;
    unknown[2] = ^rd1_valid === 1'bx;
    unknown[3] = ^rq0_ready === 1'bx;
    unknown[4] = ^rq1_ready === 1'bx;
    unknown[5] = ^cr_count === 1'bx;
    unknown[6] = ^apb_pready === 1'bx;
    unknown[7] = ^apb_pslverr === 1'bx;
  end

  // SEQUENCE
  // The resets stay released for the first 20 ns, so every register has
  // clocked while unknown before the reset is asserted.
  real    reset_ns;
  integer cycles;
  integer cycle;
  integer failures;
  integer i;
  reg [OUTPUTS-1:0] ever_unknown;
  reg [8*160-1:0] failed_names;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 40.0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100;
    failures = 0;
    ever_unknown = 0;

    #20;
    $display("xcheck: %0d of %0d control outputs unknown before reset", count(unknown), OUTPUTS);
    if (unknown == 0) begin
      $display("xcheck: FAIL, every control output is known before reset, so the registers did not start unknown");
      $finish;
    end

    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: both resets held %.1f ns, released at %.3f ns", reset_ns, $realtime);

    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (i = 0; i < OUTPUTS; i = i + 1) begin
        if (unknown[i]) begin
          failures = failures + 1;
          ever_unknown[i] = 1'b1;
          if (failures <= 20)
            $display("xcheck: %0s unknown in cycle %0d after release, at %.3f ns", names[i], cycle, $realtime);
        end
      end
    end

    $display("xcheck: wr_ready %b rd0_valid %b rd1_valid %b rq0_ready %b rq1_ready %b cr_count %b apb_pready %b apb_pslverr %b",
             wr_ready, rd0_valid, rd1_valid, rq0_ready, rq1_ready, cr_count, apb_pready, apb_pslverr);
    failed_names = "";
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      if (ever_unknown[i])
        $sformat(failed_names, "%0s %0s", failed_names, names[i]);
    end
    if (failures)
      $display("xcheck: FAIL, %0d unknown samples in %0d cycles, on%0s", failures, cycles, failed_names);
    else
      $display("xcheck: PASS, %0d control outputs known in every one of %0d cycles", OUTPUTS, cycles);
    $finish;
  end

  function integer count;
    input [OUTPUTS-1:0] bits;
    integer k;
    begin
      count = 0;
      for (k = 0; k < OUTPUTS; k = k + 1)
        count = count + bits[k];
    end
  endfunction

endmodule
