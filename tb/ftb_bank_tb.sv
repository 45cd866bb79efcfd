`timescale 1ns/1ps

module ftb_bank_tb;

  localparam int ENTRIES = 256;
  localparam int MARCH_CYCLES = 5120;     // ten operations on each entry, two passes
  localparam int SETTLE_CYCLES = 6;       // every memory enable low on each side of a select change
  localparam int PREFILL_ENTRIES = 24;
  localparam int CUT_EDGE = 15;           // edges from the start to the one that samples rst in the cut run
  localparam bit [95:0] PROBE_MARK = 96'h0123_4567_89AB_CDEF_C0DE_0000;

  // CLOCK AND RESET
  real period_ns = 0.909;
  logic clk = 0;
  logic rst = 1;

  // PORTS
  logic          scan_en = 0;
  logic          test_mode = 0;
  logic [9:0]    scan_in = '0;
  logic [9:0]    scan_out;
  logic          wr_valid = 0;
  logic [1:0]    wr_subbank = 0;
  logic [7:0]    wr_entry = 0;
  logic [127:0]  wr_data = '0;
  logic          rq_valid [2] = '{0, 0};
  logic [1:0]    rq_subbank [2] = '{0, 0};
  logic [7:0]    rq_entry [2] = '{0, 0};
  logic [3:0]    rq_shift [2] = '{0, 0};
  logic          rq_join [2] = '{0, 0};
  logic          rq_defer [2] = '{0, 0};   // the arbitration is not driven here, so no release waits
  logic [127:0]  rd_data [2];
  logic          rd_ready [2] = '{1, 1};
  logic          bist_start = 0;
  logic          bist_busy;
  logic          bist_pass;
  logic [3:0]    bist_fail;

  ftb_bank dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .wr_valid    (wr_valid),
    .wr_subbank  (wr_subbank),
    .wr_entry    (wr_entry),
    .wr_data     (wr_data),
    .rq0_valid   (rq_valid[0]),
    .rq0_subbank (rq_subbank[0]),
    .rq0_entry   (rq_entry[0]),
    .rq0_shift   (rq_shift[0]),
    .rq0_join    (rq_join[0]),
    .rq0_defer   (rq_defer[0]),
    .rq1_valid   (rq_valid[1]),
    .rq1_subbank (rq_subbank[1]),
    .rq1_entry   (rq_entry[1]),
    .rq1_shift   (rq_shift[1]),
    .rq1_join    (rq_join[1]),
    .rq1_defer   (rq_defer[1]),
    .rd0_data    (rd_data[0]),
    .rd0_ready   (rd_ready[0]),
    .rd1_data    (rd_data[1]),
    .rd1_ready   (rd_ready[1]),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_pass   (bist_pass),
    .bist_fail   (bist_fail)
  );

  // RUN SELECTION
  string test_name = "bist";
  string ram_fault = "";
  bit [3:0] expected_fail = 0;
  int seed = 1;

  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("ram_fault=%s", ram_fault)) begin
      for (int m = 0; m < 4; m++) begin
        if (contains($sformatf("u_sram%0d", m), ram_fault)) expected_fail[m] = 1;
      end
    end
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // REPORTING
  int errors = 0;
  int edge_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns edge %0d [%s]: %s", $realtime, edge_count, test_name, message);
    if (errors == 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    #40000;
    $display("ERROR watchdog at %0.3f ns in %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // REFERENCE MEMORIES
  bit [127:0] stored [4][ENTRIES];
  bit         known [4][ENTRIES];
  bit [127:0] previous [2];

  function automatic bit [127:0] halo_align(bit [127:0] word, bit [127:0] leading, bit [3:0] shift, bit join_slice);
    bit [255:0] pair = {word, join_slice ? leading : 128'd0};
    return pair[128 - 8 * shift +: 128];
  endfunction

  // A memory named by +ram_fault reads bit 5 of every word as 1.
  function automatic bit [127:0] raw_word(int memory, int entry);
    return stored[memory][entry] | (expected_fail[memory] ? 128'h20 : 128'h0);
  endfunction

  // COMMANDS
  // Commands are driven after a falling edge and sampled at the next rising
  // edge. At most one is driven a cycle, so no two meet on a sub-bank and
  // every command is granted at once.
  typedef struct {
    bit         write;
    bit         collect;
    int         port;
    int         memory;
    int         entry;
    bit [3:0]   shift;
    bit         join_slice;
    bit [127:0] data;
  } command_t;

  typedef struct {
    bit         probe;
    bit         collect;   // kept for the test to judge, not compared
    int         due;       // edge that pushes the word into the return buffer
    int         seen_at;   // edge whose registers a probe shows
    int         memory;
    int         entry;
    bit [127:0] data;
    bit         checked;
  } return_t;

  command_t   commands [$];
  return_t    flights [2][$];
  return_t    buffered [2][$];
  bit         previous_known [2] = '{1, 1};
  bit [127:0] collected [4][ENTRIES];
  bit         probe_on = 0;
  int         returns_checked = 0;

  function automatic bit [127:0] probe_mark(int edge_index);
    return {PROBE_MARK, 32'(edge_index)};
  endfunction

  always @(negedge clk) begin
    int next_edge;
    command_t c;
    return_t r;
    next_edge = edge_count + 1;
    wr_valid = 0;
    rq_valid[0] = 0;
    rq_valid[1] = 0;
    wr_data = probe_mark(next_edge);
    if (commands.size() > 0) begin
      c = commands.pop_front();
      if (c.write) begin
        wr_valid = 1;
        wr_subbank = 2'(c.memory);
        wr_entry = 8'(c.entry);
        wr_data = c.data;
        stored[c.memory][c.entry] = c.data;
        known[c.memory][c.entry] = 1;
      end else begin
        r = '{default: 0};
        rq_valid[c.port] = 1;
        rq_subbank[c.port] = 2'(c.memory);
        rq_entry[c.port] = 8'(c.entry);
        rq_shift[c.port] = c.shift;
        rq_join[c.port] = c.join_slice & previous_known[c.port];
        r.due = next_edge + 3;
        r.memory = c.memory;
        r.entry = c.entry;
        r.collect = c.collect;
        if (test_mode) begin
          r.probe = 1;
          r.seen_at = next_edge + 1;
          previous_known[c.port] = 0;
        end else if (c.collect) begin
          previous_known[c.port] = 0;
        end else begin
          if (!known[c.memory][c.entry]) fail($sformatf("the bench read memory %0d entry %0d, which it never wrote", c.memory, c.entry));
          r.data = halo_align(raw_word(c.memory, c.entry), previous[c.port], c.shift, rq_join[c.port]);
          previous[c.port] = raw_word(c.memory, c.entry);
          previous_known[c.port] = 1;
        end
        flights[c.port].push_back(r);
      end
    end else if (probe_on) begin
      // In test mode the collars return their data inputs, which are the
      // write data register, or the BIST background while the select is high.
      r = '{default: 0};
      rq_valid[0] = 1;
      rq_subbank[0] = 0;
      rq_entry[0] = 0;
      rq_shift[0] = 0;
      rq_join[0] = 0;
      r.probe = 1;
      r.due = next_edge + 3;
      r.seen_at = next_edge + 1;
      flights[0].push_back(r);
      previous_known[0] = 0;
    end
  end

  // RETURN BUFFERS
  // A word is pushed three edges after its command is sampled, and the
  // oldest word leaves at each edge at which rdN_ready is high. The bank
  // registers rst once, so its logic clears at the edge after one that
  // samples rst high.
  bit rst_sampled = 1;
  bit bank_cleared = 1;

  always @(posedge clk) begin
    edge_count++;
    bank_cleared = rst_sampled;
    rst_sampled = rst;
    for (int n = 0; n < 2; n++) begin
      if (bank_cleared) begin
        flights[n].delete();
        buffered[n].delete();
        previous[n] = '0;
        previous_known[n] = 1;
        continue;
      end
      if (rd_ready[n] && buffered[n].size() > 0) void'(buffered[n].pop_front());
      while (flights[n].size() > 0 && flights[n][0].due == edge_count) buffered[n].push_back(flights[n].pop_front());
    end
  end

  // PROBE RECORD
  // Per edge: 0 with the select low, 1 and 2 with the select high and a
  // background of zeros or ones.
  int probe_state [int];

  always @(negedge clk) begin
    int seen_at;
    for (int n = 0; n < 2; n++) begin
      if (buffered[n].size() == 0 || buffered[n][0].checked) continue;
      buffered[n][0].checked = 1;
      returns_checked++;
      if (buffered[n][0].probe) begin
        seen_at = buffered[n][0].seen_at;
        if (rd_data[n] == probe_mark(seen_at)) probe_state[seen_at] = 0;
        else if (rd_data[n] == '0) probe_state[seen_at] = 1;
        else if (rd_data[n] == '1) probe_state[seen_at] = 2;
        else fail($sformatf("rd%0d_data %h in test mode is neither the write data of edge %0d nor a background", n, rd_data[n], seen_at));
      end else if (buffered[n][0].collect) begin
        collected[buffered[n][0].memory][buffered[n][0].entry] = rd_data[n];
      end else if (rd_data[n] != buffered[n][0].data) begin
        fail($sformatf("rd%0d_data %h, expected %h (memory %0d entry %0d)", n, rd_data[n], buffered[n][0].data,
                       buffered[n][0].memory, buffered[n][0].entry));
      end
    end
  end

  // BIST PORTS
  int  start_edge = -1;
  int  busy_rise = -1;
  int  busy_fall = -1;
  bit  busy_before = 0;
  bit  results_due = 0;
  bit  expect_pass = 0;
  bit  [3:0] run_fail = 0;   // memories that fail the current run

  always @(negedge clk) begin
    if (bank_cleared) begin
      busy_before = 0;
      results_due = 0;
      expect_pass = 0;
    end else begin
      if (bist_busy && !busy_before) busy_rise = edge_count;
      if (!bist_busy && busy_before) begin
        busy_fall = edge_count;
        results_due = 1;
        expect_pass = run_fail == 0;
      end
      busy_before = bist_busy;

      // A start clears the results of the run before it, and the new
      // results appear as busy falls.
      if (bist_busy) begin
        if (bist_pass) fail("bist_pass is high during a run");
        if (bist_fail & ~run_fail) fail($sformatf("bist_fail is %b during a run, expected no more than %b", bist_fail, run_fail));
        if (edge_count == start_edge && bist_fail != 0) fail($sformatf("bist_fail is %b at the start edge", bist_fail));
      end else if (results_due) begin
        if (bist_pass != expect_pass) fail($sformatf("bist_pass is %b after the run, expected %b", bist_pass, expect_pass));
        if (bist_fail != run_fail) fail($sformatf("bist_fail is %b after the run, expected %b", bist_fail, run_fail));
      end else begin
        if (bist_pass) fail("bist_pass is high with no run since reset");
        if (bist_fail != 0) fail($sformatf("bist_fail is %b with no run since reset", bist_fail));
      end
    end
  end

  // SEQUENCES
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_commands();
    int waited = 0;
    while (commands.size() > 0 || flights[0].size() > 0 || flights[1].size() > 0 ||
           buffered[0].size() > 0 || buffered[1].size() > 0) begin
      @(posedge clk);
      if (++waited > 4000) begin
        fail("commands did not drain");
        break;
      end
    end
    cycles(SETTLE_CYCLES + 2);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst = 1;
    repeat (length) @(negedge clk);
    rst = 0;
    cycles(4);
  endtask

  task automatic write_entry(int memory, int entry, bit [127:0] data);
    command_t c = '{default: 0};
    c.write = 1;
    c.memory = memory;
    c.entry = entry;
    c.data = data;
    commands.push_back(c);
  endtask

  task automatic read_entry(int port, int memory, int entry, bit [3:0] shift, bit join_slice, bit collect = 0);
    command_t c = '{default: 0};
    c.collect = collect;
    c.port = port;
    c.memory = memory;
    c.entry = entry;
    c.shift = shift;
    c.join_slice = join_slice;
    commands.push_back(c);
  endtask

  function automatic bit [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Writes and reads of random entries in every memory, each read shifted
  // and joined at random.
  task automatic traffic(int count);
    int memory;
    int entry;
    for (int k = 0; k < count; k++) begin
      memory = $urandom_range(3);
      entry = $urandom_range(ENTRIES - 1);
      write_entry(memory, entry, random_word());
    end
    wait_commands();
    for (int k = 0; k < count; k++) begin
      do begin
        memory = $urandom_range(3);
        entry = $urandom_range(ENTRIES - 1);
      end while (!known[memory][entry]);
      read_entry(k % 2, memory, entry, 4'($urandom), 1'($urandom));
    end
    wait_commands();
  endtask

  // In test mode the collars answer the BIST reads with their data inputs,
  // which fails every memory.
  task automatic start_bist();
    run_fail = test_mode ? 4'b1111 : expected_fail;
    @(negedge clk);
    bist_start = 1;
    start_edge = edge_count + 1;
    @(negedge clk);
    bist_start = 0;
  endtask

  task automatic finish_bist();
    int waited = 0;
    while (!results_due || bist_busy) begin
      @(posedge clk);
      if (++waited > 12000) begin
        fail("bist_busy did not fall");
        break;
      end
    end
    cycles(4);
  endtask

  // TESTS
  // Two runs, so that the second starts on the results of the first, each
  // followed by traffic, then a reset that clears the results.
  task automatic test_bist();
    apply_reset(8);
    cycles(20);
    traffic(48);
    for (int k = 0; k < 2; k++) begin
      int length;
      start_bist();
      finish_bist();
      if (busy_rise != start_edge) fail($sformatf("bist_busy rose %0d edges after the start edge", busy_rise - start_edge));
      length = busy_fall - busy_rise;
      $display("NOTE run %0d: bist_busy high for %0d cycles, pass %b, fail %b", k, length, bist_pass, bist_fail);
      if (length < MARCH_CYCLES + 3 * SETTLE_CYCLES) fail($sformatf("bist_busy was high for only %0d cycles", length));
      for (int m = 0; m < 4; m++) begin
        for (int e = 0; e < ENTRIES; e++) known[m][e] = 0;
      end
      traffic(32);
    end
    apply_reset(3);
    cycles(20);
    traffic(16);
  endtask

  // Every memory enable stays low for six cycles on each side of a change of
  // the BIST select. In test mode the probe shows the select and the
  // background. The first operation, a write, is found from the entries that
  // a run cut short by a reset had written. The last, a read, is sampled at
  // the edge at which the background falls at the end of the second pass.
  task automatic test_select();
    int select_rise;
    int select_fall;
    int last_operation;
    int first_write;
    int written [4];
    bit [127:0] prefill [4][PREFILL_ENTRIES];
    apply_reset(8);

    // Known data in the first entries of every memory
    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < PREFILL_ENTRIES; e++) begin
        prefill[m][e] = random_word() | 128'h1;
        write_entry(m, e, prefill[m][e]);
      end
    end
    wait_commands();

    // Run cut by a reset that is sampled CUT_EDGE edges after the start
    test_mode = 1;
    probe_on = 1;
    cycles(8);
    start_bist();
    do @(negedge clk); while (edge_count < start_edge + CUT_EDGE - 1);
    rst = 1;
    probe_on = 0;
    @(negedge clk);
    rst = 0;
    cycles(8);
    test_mode = 0;
    select_rise = -1;
    for (int e = start_edge - 4; e <= start_edge + 4; e++) begin
      if (!probe_state.exists(e)) fail($sformatf("no probe shows edge %0d", e));
      else if (select_rise < 0 && probe_state[e] != 0) select_rise = e;
    end
    if (select_rise != start_edge) fail($sformatf("the BIST select rose %0d edges after the start edge", select_rise - start_edge));

    // The cut run writes zeros from entry 0 up, in memories 0 and 1 only
    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < PREFILL_ENTRIES; e++) read_entry(m % 2, m, e, 0, 0, 1);
    end
    wait_commands();
    for (int m = 0; m < 4; m++) begin
      written[m] = 0;
      for (int e = 0; e < PREFILL_ENTRIES; e++) begin
        if (collected[m][e] == '0 && written[m] == e) written[m]++;
        else if (collected[m][e] != prefill[m][e]) fail($sformatf("memory %0d entry %0d reads %h after the cut run", m, e, collected[m][e]));
      end
    end
    $display("NOTE cut run: entries written %0d %0d %0d %0d", written[0], written[1], written[2], written[3]);
    if (written[0] == 0 || written[0] != written[1]) begin
      fail($sformatf("the cut run wrote %0d entries of memory 0 and %0d of memory 1", written[0], written[1]));
    end
    if (written[2] != 0 || written[3] != 0) fail("the cut run wrote memory 2 or 3 in the first pass");

    // The engine stops at the edge after the one that samples rst, and the
    // memories still take that edge's write.
    first_write = start_edge + CUT_EDGE + 1 - written[0] + 1;
    $display("NOTE select rose at edge %0d, first BIST write at %0d", select_rise, first_write);
    if (first_write - select_rise - 1 < SETTLE_CYCLES) begin
      fail($sformatf("a memory was written %0d cycles after the BIST select rose, expected every enable low for %0d",
                     first_write - select_rise - 1, SETTLE_CYCLES));
    end

    // Whole run with the probe throughout
    test_mode = 1;
    probe_on = 1;
    cycles(8);
    start_bist();
    finish_bist();
    probe_on = 0;
    wait_commands();
    test_mode = 0;
    select_rise = -1;
    select_fall = -1;
    last_operation = -1;
    for (int e = start_edge - 4; e <= busy_fall + 4; e++) begin
      if (!probe_state.exists(e) || !probe_state.exists(e - 1)) begin
        fail($sformatf("no probe shows edge %0d", e));
        break;
      end
      if (probe_state[e - 1] == 0 && probe_state[e] != 0) select_rise = e;
      if (probe_state[e - 1] != 0 && probe_state[e] == 0) select_fall = e;
      if (probe_state[e - 1] == 2 && probe_state[e] == 1) last_operation = e;
    end
    $display("NOTE select rose at edge %0d and fell at %0d, last operation at %0d, bist_busy fell at %0d", select_rise,
             select_fall, last_operation, busy_fall);
    if (select_rise != start_edge) fail($sformatf("the BIST select rose %0d edges after the start edge", select_rise - start_edge));
    if (select_fall - last_operation < SETTLE_CYCLES) begin
      fail($sformatf("the BIST select fell %0d cycles after the last memory operation, expected every enable low for %0d",
                     select_fall - last_operation, SETTLE_CYCLES));
    end
    if (busy_fall - select_fall < SETTLE_CYCLES) begin
      fail($sformatf("bist_busy fell %0d cycles after the BIST select, expected %0d", busy_fall - select_fall, SETTLE_CYCLES));
    end
    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < ENTRIES; e++) known[m][e] = 0;
    end
    traffic(16);
  endtask

  // MAIN
  initial begin
    #0;
    void'($urandom(seed));
    $display("NOTE run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "bist": test_bist();
      "select": test_select();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
    $display("NOTE %0d edges, %0d returned words checked", edge_count, returns_checked);
    if (returns_checked == 0) fail("no returned word was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
