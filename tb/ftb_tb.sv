`timescale 1ns/1ps

module ftb_tb;

  import ftb_model_pkg::*;
  import ftb_traffic_pkg::*;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONFIG = 12'h004;
  localparam bit [11:0] ADDRESS_CONTROL = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS = 12'h00C;
  localparam bit [11:0] ADDRESS_BIST_FAIL = 12'h010;
  localparam bit [31:0] BLOCK_ID = 32'h46544231;
  localparam bit [31:0] STATUS_FIELDS = 32'h00000F3F;
  localparam int READ_LATENCY_LIMIT = 7;
  localparam int CREDIT_LATENCY_LIMIT = 5;
  localparam int BIST_CYCLE_LIMIT = 12000;
  localparam int BIST_PASS_CYCLES = 2560;
  localparam int BIST_OVERHEAD = 256;   // drain, idle cycles around the select changes, collection
  localparam int BIST_EMPTY_CYCLES = 5147;   // run started with nothing to drain
  localparam int APB_FIRST_ANSWER = 3;       // set up at the first pclk edge after presetn rises, out of reset after the second

  // CLOCKS AND RESETS
  real period_ns = 0.909;
  real clk_high_ns = 0.455;
  real clk_low_ns = 0.454;
  real pclk_phase_ns = 1.37;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // PORTS
  logic          wr_valid = 0;
  logic          wr_ready;
  logic [1:0]    wr_layer = 0;
  logic [1023:0] wr_data = '0;
  logic          rd_valid [2];
  logic          rd_ready [2] = '{0, 0};
  logic [1023:0] rd_data [2];
  logic          rq_valid [2] = '{0, 0};
  logic          rq_ready [2];
  logic [1:0]    rq_layer [2] = '{0, 0};
  logic [5:0]    rq_row [2] = '{0, 0};
  logic [1:0]    rq_word [2] = '{0, 0};
  logic [3:0]    rq_shift [2] = '{0, 0};
  logic          rq_join [2] = '{0, 0};
  logic [1:0]    rq_consumer [2] = '{0, 0};
  logic          rq_release [2] = '{0, 0};
  logic [7:0]    cr_count;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [11:0]   apb_paddr = 0;
  logic [31:0]   apb_pwdata = 0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 0;
  logic          test_mode = 0;
  logic [88:0]   scan_in = '0;
  logic [88:0]   scan_out;

  ftb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_layer     (wr_layer),
    .wr_data      (wr_data),
    .rd0_valid    (rd_valid[0]),
    .rd0_ready    (rd_ready[0]),
    .rd0_data     (rd_data[0]),
    .rd1_valid    (rd_valid[1]),
    .rd1_ready    (rd_ready[1]),
    .rd1_data     (rd_data[1]),
    .rq0_valid    (rq_valid[0]),
    .rq0_ready    (rq_ready[0]),
    .rq0_layer    (rq_layer[0]),
    .rq0_row      (rq_row[0]),
    .rq0_word     (rq_word[0]),
    .rq0_shift    (rq_shift[0]),
    .rq0_join     (rq_join[0]),
    .rq0_consumer (rq_consumer[0]),
    .rq0_release  (rq_release[0]),
    .rq1_valid    (rq_valid[1]),
    .rq1_ready    (rq_ready[1]),
    .rq1_layer    (rq_layer[1]),
    .rq1_row      (rq_row[1]),
    .rq1_word     (rq_word[1]),
    .rq1_shift    (rq_shift[1]),
    .rq1_join     (rq_join[1]),
    .rq1_consumer (rq_consumer[1]),
    .rq1_release  (rq_release[1]),
    .cr_count     (cr_count),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SELECTION
  string test_name = "workload";
  int seed = 1;
  string ram_fault = "";
  bit [31:0] expected_fail = 0;

  ftb_model model;
  ftb_traffic traffic;

  initial begin
    model = new();
    traffic = new(model);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    // The memory model reads bit 5 of every word as 1 in each instance whose
    // path contains the text.
    if ($value$plusargs("ram_fault=%s", ram_fault)) begin
      for (int b = 0; b < 8; b++) begin
        for (int m = 0; m < 4; m++) begin
          if (contains($sformatf("u_bank%0d.u_sram%0d", b, m), ram_fault)) expected_fail[4*b + m] = 1;
        end
      end
    end
    model.stuck_memories = expected_fail;
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever #5 pclk = ~pclk;
  end

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // REPORTING
  int errors = 0;
  int words_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns edge %0d [%s]: %s", $realtime, model.edge_count, test_name, message);
    if (errors == 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    #120000;
    $display("ERROR watchdog at %0.3f ns in %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // OBSERVATION STATE
  bit core_in_reset = 1;
  bit awaiting_run = 1;
  int posedges_since_release = 0;
  int apb_posedges_in_reset = 0;
  realtime core_release_time = 0;
  bit bist_armed = 0;
  bit bist_finished = 0;
  int last_bist_cycles = 0;
  bit last_bist_ran = 0;
  bit [15:0] apb_config = 0;
  int accept_edges0 [$];
  int accept_edges1 [$];
  bit head_timed [2] = '{0, 0};
  bit measure_latency = 0;
  int worst_latency_seen = 0;
  int reads_timed = 0;
  int credit_seen [4][4];
  int after_last_word_reads = 0;
  int last_word_edge_reads = 0;
  int first_request_edge = 0;
  int request_ready_edge = 0;
  int first_write_edge = 0;
  int write_ready_edge = 0;
  int full_buffer_cycles = 0;
  int store_turns [RETURN_DEPTH + 1];   // pops with a word pushed at the same edge, by words waiting
  int config_loads = 0;

  // CORE RESET EDGES
  bit reset_held = 0;         // rst_n low at the last edge checked
  bit reset_drive = 0;        // every request and rdN_ready held high during a core reset
  int reset_edges = 0;
  int reset_transfers = 0;

  // EDGE TRACE
  int trace_first = 0;
  int trace_last = -1;
  int trace_subbank = 0;
  string trace_transfers [int];
  bit trace_write [int];
  bit trace_request [2][int];
  bit trace_grant [3][int];      // model grants of write, read 0 and read 1
  int trace_pointer [int];       // model pointer of trace_subbank after the edge
  bit trace_return [2][int];   // rdN_valid after the edge
  bit [1:0] trace_count [int];   // cr_count[1:0] after the edge
  bit [7:0] trace_credits [int]; // all of cr_count after the edge

  // CREDIT WATCH
  bit watch_credits = 0;
  int credit_low [4];
  int credit_high [4];
  int hold_cycles = 0;
  int longest_hold = 0;
  int layer0_count_edges [$];
  int layer0_count_values [$];

  // WORKLOAD WINDOW
  int window_first_write = -1;
  int window_length = 0;
  int window_edge = -1;
  int window_writes = 0;
  int window_reads = 0;

  // INPUT DRIVE
  function automatic void drive_inputs(int cycle);
    traffic.decide(cycle);
    wr_valid = traffic.write_held;
    wr_layer = traffic.write_held ? traffic.write_item.layer : 2'(cycle % 4);
    wr_data = traffic.write_held ? traffic.write_item.data : '0;
    for (int n = 0; n < 2; n++) begin
      request_t q = traffic.read_item[n].request;
      rq_valid[n] = traffic.read_held[n];
      rq_layer[n] = q.layer;
      rq_row[n] = q.row;
      rq_word[n] = q.word;
      rq_shift[n] = q.shift;
      rq_join[n] = q.join_slice;
      rq_consumer[n] = q.consumer;
      rq_release[n] = q.release_row;
      rd_ready[n] = traffic.rd_ready[n];
    end
  endfunction

  // A sender that has not seen the reset keeps its requests up.
  function automatic void drive_through_reset(int cycle);
    wr_valid = 1;
    wr_layer = 2'(cycle % 4);
    wr_data = traffic.random_word();
    for (int n = 0; n < 2; n++) begin
      rq_valid[n] = 1;
      rq_layer[n] = 2'(cycle + n);
      rq_row[n] = 6'(cycle);
      rq_word[n] = 2'(n);
      rq_shift[n] = 0;
      rq_join[n] = 0;
      rq_consumer[n] = 0;
      rq_release[n] = 0;
      rd_ready[n] = 1;
    end
  endfunction

  // CYCLE CHECK
  // Inputs change and outputs are sampled at the falling edge, so every
  // decision below is taken for the rising edge that follows.
  always @(posedge clk) begin
    if (!rst_n) posedges_since_release = 0;
    else posedges_since_release++;
  end

  // Every edge inside a core reset is judged by the values that it samples,
  // taken 1 ps before it. A reset that falls within 2 ps of an edge, as when
  // a task starts it at the edge, is a race and is judged from the next
  // edge on. The first edge after power-up is left out, since the registers
  // hold their initial values until it.
  always @(negedge clk) begin
    bit low;
    #(clk_low_ns - 0.002);
    low = !rst_n;
    #(0.001);
    reset_held = low && !rst_n;
    if (reset_held) begin
      reset_edges++;
      if (wr_valid && wr_ready) reset_transfers++;
      for (int n = 0; n < 2; n++) begin
        if (rq_valid[n] && rq_ready[n]) reset_transfers++;
        if (rd_valid[n] && rd_ready[n]) reset_transfers++;
      end
      if (wr_ready || rq_ready[0] || rq_ready[1] || rd_valid[0] || rd_valid[1] || cr_count != 0) begin
        fail($sformatf("at an edge inside core reset: wr_ready %0b, rq_ready %0b%0b, rd_valid %0b%0b, cr_count %h", wr_ready,
                       rq_ready[0], rq_ready[1], rd_valid[0], rd_valid[1], cr_count));
      end
    end
  end

  always @(negedge clk) cycle_step();

  function automatic string lane_report(word_t seen, word_t expected);
    string text = "";
    for (int b = 0; b < 8; b++) begin
      if (seen[128*b +: 128] != expected[128*b +: 128]) text = {text, $sformatf(" lane %0d", b)};
    end
    return text;
  endfunction

  function automatic void compare_outputs();
    for (int n = 0; n < 2; n++) begin
      if (rq_ready[n] !== model.rq_ready(n)) begin
        fail($sformatf("rq%0d_ready is %0b, expected %0b", n, rq_ready[n], model.rq_ready(n)));
      end
      if (rd_valid[n] !== model.rd_valid(n)) begin
        fail($sformatf("rd%0d_valid is %0b, expected %0b", n, rd_valid[n], model.rd_valid(n)));
      end else if (rd_valid[n] && model.rd_head(n).known) begin
        return_t expected = model.rd_head(n);
        words_checked++;
        if (rd_data[n] != expected.data) begin
          fail($sformatf("rd%0d_data differs in%s (read accepted at edge %0d)", n, lane_report(rd_data[n], expected.data),
                         expected.accepted));
        end
      end
    end
    if (wr_ready !== model.wr_ready()) fail($sformatf("wr_ready is %0b, expected %0b", wr_ready, model.wr_ready()));
    if (cr_count !== model.cr_count()) fail($sformatf("cr_count is %h, expected %h", cr_count, model.cr_count()));
  endfunction

  function automatic void trace_edge(int edge_index, bit wr_fire, bit rq_fire [2]);
    string text = "";
    trace_write[edge_index] = wr_fire;
    if (wr_fire) text = $sformatf(" write L%0d s%0d w%0d", wr_layer, model.slot_pointer[wr_layer], model.word_pointer[wr_layer]);
    for (int n = 0; n < 2; n++) begin
      request_t q = traffic.read_item[n].request;
      trace_request[n][edge_index] = rq_fire[n];
      if (rq_fire[n]) text = {text, $sformatf(" rq%0d L%0d s%0d w%0d", n, q.layer, q.row, q.word)};
      if (rq_fire[n] && q.release_row) text = {text, " release"};
    end
    if (text == "") text = " none";
    trace_grant[0][edge_index] = model.grant_write;
    trace_grant[1][edge_index] = model.grant_read[0];
    trace_grant[2][edge_index] = model.grant_read[1];
    trace_pointer[edge_index] = model.next_pointer[trace_subbank];
    trace_transfers[edge_index] = {text, $sformatf(" | model grants write %0b read0 %0b read1 %0b, sub-bank %0d pointer then %0d",
                                                   model.grant_write, model.grant_read[0], model.grant_read[1], trace_subbank,
                                                   model.next_pointer[trace_subbank])};
  endfunction

  function automatic void cycle_step();
    bit wr_fire;
    bit rq_fire [2];
    bit rd_fire [2];
    int next_edge;

    // CORE RESET
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        traffic.reset();
        accept_edges0.delete();
        accept_edges1.delete();
        head_timed[0] = 0;
        head_timed[1] = 0;
      end
      awaiting_run = 1;
      bist_armed = 0;
      first_request_edge = 0;
      request_ready_edge = 0;
      first_write_edge = 0;
      write_ready_edge = 0;
      model.reset();
      if (reset_held) begin
        if (wr_ready || rq_ready[0] || rq_ready[1]) fail("a ready is high during core reset");
        if (rd_valid[0] || rd_valid[1]) fail("rd_valid is high during core reset");
        if (cr_count != 0) fail("cr_count is not zero during core reset");
      end
      if (reset_drive) drive_through_reset(model.edge_count);
      else drive_inputs(model.edge_count);
      model.step(0, 0, '0, 0, '{default: 0}, 0, '{default: 0}, 0, 0);
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_release_time = $realtime;
    end

    // RUN AFTER RESET
    // In test mode the run flop sets at the first edge after the release.
    if (awaiting_run) begin
      int earliest = test_mode ? 1 : 2;
      int latest = test_mode ? 1 : 6;
      if (wr_ready || rq_ready[0] || rq_ready[1]) begin
        if (!(rq_ready[0] && rq_ready[1])) fail("the request readies did not rise together after core reset");
        if (posedges_since_release < earliest || posedges_since_release > latest) begin
          fail($sformatf("readies rose %0d edges after the core reset release", posedges_since_release));
        end
        awaiting_run = 0;
        request_ready_edge = posedges_since_release;
        model.start_run();
      end else if (posedges_since_release > latest) begin
        fail($sformatf("no ready rose within %0d edges of the core reset release", latest));
        awaiting_run = 0;
        model.start_run();
      end
    end
    if (model.run && !model.config_loaded && wr_ready) begin
      if (!presetn || apb_posedges_in_reset > 0) fail("wr_ready rose while the APB side is in reset");
      if ($realtime - core_release_time < 5.0) fail("wr_ready rose before the configuration could cross from APB");
      model.load_config(apb_config);
      config_loads++;
      write_ready_edge = posedges_since_release;
    end

    // BIST WINDOW
    if (bist_armed && model.run && !model.bist_blocked && !wr_ready && !rq_ready[0] && !rq_ready[1] &&
        (model.wr_ready() || model.rq_ready(0) || model.rq_ready(1))) begin
      model.bist_begin();
    end else if (model.bist_blocked && (wr_ready || rq_ready[0] || rq_ready[1])) begin
      last_bist_cycles = model.edge_count - model.bist_started;
      last_bist_ran = model.bist_would_run();
      model.bist_finish(last_bist_ran, last_bist_ran ? expected_fail : 0);
      if (last_bist_ran) begin
        if (last_bist_cycles < 2 * BIST_PASS_CYCLES || last_bist_cycles > 2 * BIST_PASS_CYCLES + BIST_OVERHEAD) begin
          fail($sformatf("BIST took %0d cycles", last_bist_cycles));
        end
        // A run that finds the block empty waits for no drain, so its length
        // is fixed (Design review, Changes after layout, C2).
        if (model.drained_at == model.bist_started && last_bist_cycles != BIST_EMPTY_CYCLES) begin
          fail($sformatf("BIST started on an empty block took %0d cycles, expected %0d", last_bist_cycles, BIST_EMPTY_CYCLES));
        end
        traffic.restart();
      end else if (last_bist_cycles > 200) begin
        fail($sformatf("a refused BIST start held the readies for %0d cycles", last_bist_cycles));
      end
      bist_armed = 0;
      bist_finished = 1;
    end

    // OUTPUTS
    compare_outputs();
    traffic.credit(cr_count);
    for (int l = 0; l < 4; l++) credit_seen[l][cr_count[2*l +: 2]]++;
    if (model.edge_count >= trace_first && model.edge_count <= trace_last) begin
      trace_return[0][model.edge_count] = rd_valid[0];
      trace_return[1][model.edge_count] = rd_valid[1];
      trace_count[model.edge_count] = cr_count[1:0];
      trace_credits[model.edge_count] = cr_count;
    end

    // CREDIT WATCH
    if (watch_credits) begin
      for (int l = 0; l < 4; l++) begin
        if (traffic.credits[l] < credit_low[l]) credit_low[l] = traffic.credits[l];
        if (traffic.credits[l] > credit_high[l]) credit_high[l] = traffic.credits[l];
        if (traffic.credits[l] < 0 || traffic.credits[l] > RESIDENT_ROWS) begin
          fail($sformatf("the sequencer holds %0d credits for layer %0d", traffic.credits[l], l));
        end
      end
      if (cr_count[1:0] != 0) begin
        layer0_count_edges.push_back(model.edge_count);
        layer0_count_values.push_back(cr_count[1:0]);
      end
    end
    if (model.outstanding[0] == RETURN_DEPTH || model.outstanding[1] == RETURN_DEPTH) full_buffer_cycles++;

    // READ LATENCY AT THE PORT
    for (int n = 0; n < 2; n++) begin
      if (rd_valid[n] && !head_timed[n] && (n == 0 ? accept_edges0.size() : accept_edges1.size()) > 0) begin
        int latency = model.edge_count - (n == 0 ? accept_edges0[0] : accept_edges1[0]);
        head_timed[n] = 1;
        if (measure_latency) begin
          reads_timed++;
          if (latency > worst_latency_seen) worst_latency_seen = latency;
          if (latency > READ_LATENCY_LIMIT) fail($sformatf("read on port %0d took %0d cycles", n, latency));
        end
      end
    end

    // NEXT EDGE
    model.read_bypass = test_mode;
    drive_inputs(model.edge_count);
    next_edge = model.edge_count + 1;
    wr_fire = wr_valid && wr_ready;
    for (int n = 0; n < 2; n++) begin
      rq_fire[n] = rq_valid[n] && rq_ready[n];
      rd_fire[n] = rd_valid[n] && rd_ready[n];
    end
    if (watch_credits) begin
      hold_cycles = wr_valid && !wr_ready ? hold_cycles + 1 : 0;
      if (hold_cycles > longest_hold) longest_hold = hold_cycles;
    end
    if (next_edge >= trace_first && next_edge <= trace_last) trace_edge(next_edge, wr_fire, rq_fire);

    if (wr_fire) begin
      if (first_write_edge == 0) first_write_edge = posedges_since_release + 1;
      if (window_first_write >= 0 && traffic.write_transfers == window_first_write) window_edge = next_edge;
      if (window_edge >= 0 && next_edge < window_edge + window_length) window_writes++;
      traffic.wrote(next_edge);
    end
    for (int n = 0; n < 2; n++) begin
      if (rq_fire[n]) begin
        request_t q = traffic.read_item[n].request;
        if (n == 0) accept_edges0.push_back(next_edge);
        else accept_edges1.push_back(next_edge);
        if (q.release_row && q.layer == 0 && traffic.last_word_edge[0] == next_edge - 1 &&
            int'(q.row) == (traffic.rows_done[0] - 1) % RESIDENT_ROWS) begin
          after_last_word_reads++;
        end
        if (wr_fire && model.word_pointer[wr_layer] == 3 && q.layer == wr_layer && q.row == model.slot_pointer[wr_layer]) begin
          last_word_edge_reads++;
        end
        if (first_request_edge == 0) first_request_edge = posedges_since_release + 1;
        traffic.requested(n, next_edge);
      end
      if (rd_fire[n]) begin
        if (model.push_due(n)) store_turns[model.returns_waiting(n)]++;
        if (n == 0 && accept_edges0.size() > 0) void'(accept_edges0.pop_front());
        if (n == 1 && accept_edges1.size() > 0) void'(accept_edges1.pop_front());
        head_timed[n] = 0;
        if (window_edge >= 0 && next_edge >= window_edge + 5 && next_edge < window_edge + 5 + window_length) window_reads++;
      end
    end

    model.step(wr_fire, wr_layer, wr_data, rq_fire[0], traffic.read_item[0].request, rq_fire[1],
               traffic.read_item[1].request, rd_fire[0], rd_fire[1]);
  endfunction

  // APB
  always @(posedge pclk) begin
    if (!presetn) apb_posedges_in_reset++;
    else apb_posedges_in_reset = 0;
  end

  always @(negedge pclk) begin
    if (!presetn && apb_posedges_in_reset >= 2 && apb_pready) fail("apb_pready is high during APB reset");
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] value,
                            output bit [31:0] data, output bit error, output bit aborted);
    int waited = 0;
    bit core_held;
    data = 0;
    error = 0;
    aborted = 0;
    @(negedge pclk);
    core_held = !rst_n;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      #4;
      core_held &= !rst_n;
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      @(negedge pclk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("APB access to %h never completed", address));
        aborted = 1;
        break;
      end
    end

    // Read data of writes
    if (write && !aborted && data != 0) begin
      if (address == ADDRESS_CONTROL && !error) fail($sformatf("CONTROL write completed with apb_prdata %h", data));
      if (!(address inside {ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_BIST_FAIL})) begin
        fail($sformatf("write to unused address %h ended with apb_prdata %h", address, data));
      end
      if (core_held && address inside {ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_BIST_FAIL}) begin
        fail($sformatf("write to %h during core reset ended with apb_prdata %h", address, data));
      end
    end

    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    if (write && address == ADDRESS_CONFIG && !error && !aborted) apb_config = value[15:0];
  endtask

  // The APB reset ends just after a falling pclk edge and an ID read starts
  // at once, so that its setup phase is the first rising edge after the reset.
  task automatic apb_release_and_read_id(input int answer_edge, input string what);
    int edge_index;
    @(negedge pclk);
    #1;
    presetn = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = ADDRESS_ID;
    @(negedge pclk);
    apb_penable = 1;
    edge_index = 2;
    #4;
    while (!apb_pready && edge_index < 40) begin
      @(negedge pclk);
      #4;
      edge_index++;
    end
    if (!apb_pready) fail($sformatf("%s: the access never completed", what));
    else if (edge_index != answer_edge) begin
      fail($sformatf("%s: completed at pclk edge %0d after the reset, expected %0d", what, edge_index, answer_edge));
    end
    else if (apb_pslverr || apb_prdata != BLOCK_ID) fail($sformatf("%s: read %h, pslverr %0b", what, apb_prdata, apb_pslverr));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value, input bit expect_error, input string what);
    bit [31:0] data;
    bit error;
    bit aborted;
    apb_access(1, address, value, data, error, aborted);
    if (aborted) fail($sformatf("%s: APB write aborted", what));
    else if (error != expect_error) fail($sformatf("%s: pslverr is %0b, expected %0b", what, error, expect_error));
  endtask

  task automatic apb_check(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                           input bit expect_error, input string what);
    bit [31:0] data;
    bit error;
    bit aborted;
    apb_access(0, address, 0, data, error, aborted);
    if (aborted) fail($sformatf("%s: APB read aborted", what));
    else if (error != expect_error) fail($sformatf("%s: pslverr is %0b, expected %0b", what, error, expect_error));
    else if ((data & mask) != (expected & mask)) fail($sformatf("%s: read %h, expected %h", what, data & mask, expected & mask));
  endtask

  task automatic check_status(input string what);
    apb_check(ADDRESS_STATUS, model.status(), STATUS_FIELDS, 0, what);
  endtask

  // Masks reach the core with the next command, and a CONTROL write completes
  // only when the core has taken its command, so writes pause meanwhile.
  task automatic set_config(input bit [15:0] value);
    traffic.pause_writes = 1;
    wait_write_quiet();
    apb_write(ADDRESS_CONFIG, {16'h0, value}, 0, "CONFIG write");
    apb_write(ADDRESS_CONTROL, 0, 0, "CONTROL write to carry CONFIG");
    model.set_masks(value);
    traffic.pause_writes = 0;
  endtask

  task automatic clear_errors();
    apb_write(ADDRESS_CONTROL, 32'h2, 0, "error clear");
    model.clear_errors();
    check_status("STATUS after error clear");
  endtask

  // WAITS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_write_quiet();
    int waited = 0;
    while (traffic.write_held || model.write_head.valid) begin
      @(posedge clk);
      if (++waited > 3000) begin
        fail("the write register did not empty");
        break;
      end
    end
  endtask

  task automatic wait_idle(int limit = 4000);
    int waited = 0;
    while (!(traffic.quiet() && model.idle())) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("traffic did not drain");
        break;
      end
    end
    cycles(4);
  endtask

  task automatic wait_running(int limit = 4000);
    int waited = 0;
    while (!(model.run && model.config_loaded)) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("the core did not start after reset");
        break;
      end
    end
  endtask

  // Only rows already started are finished, and every consumer reads and
  // releases what remains, so no slot stays resident.
  task automatic drain_traffic();
    int waited = 0;
    traffic.random_reads = 1;
    traffic.drain_writes = 1;
    while (!traffic.streams_caught_up()) begin
      @(posedge clk);
      if (++waited > 6000) begin
        fail("random traffic did not drain");
        break;
      end
    end
    traffic.random_writes = 0;
    traffic.random_reads = 0;
    traffic.drain_writes = 0;
    wait_idle();
  endtask

  // Random streams take over from the rows that directed reads have released.
  task automatic start_random();
    if (!traffic.random_reads) traffic.adopt();
    traffic.random_writes = 1;
    traffic.random_reads = 1;
  endtask

  // Bits 8 to 11 of STATUS: unwritten, release, range, order.
  task automatic check_misuse(input string what, input bit [3:0] flags);
    if (model.status()[11:8] != flags) fail($sformatf("%s: the case raised flags %b in the model, meant %b", what, model.status()[11:8], flags));
    check_status(what);
  endtask

  function automatic void check_legal(string what);
    if (model.status() & 32'hF00) fail($sformatf("%s: legal traffic raised misuse flags %h", what, model.status() & 32'hF00));
  endfunction

  task automatic stop_traffic();
    traffic.random_writes = 0;
    traffic.random_reads = 0;
    traffic.hammer = 0;
  endtask

  // RESETS
  task automatic core_reset(real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset(real length_ns);
    presetn = 0;
    apb_config = 0;
    #(length_ns);
    presetn = 1;
  endtask

  task automatic bring_up();
    #(50.3);
    presetn = 1;
    #(7.1);
    rst_n = 1;
    wait_running();
    if (config_loads == 0) fail("wr_ready never rose");
    apb_check(ADDRESS_ID, BLOCK_ID, '1, 0, "ID");
    check_status("STATUS after reset");
    apb_check(ADDRESS_BIST_FAIL, 0, '1, 0, "BIST_FAIL after reset");
  endtask

  // BIST
  task automatic run_bist(output int bist_cycles, output bit ran);
    int waited = 0;
    bist_armed = 1;
    bist_finished = 0;
    apb_write(ADDRESS_CONTROL, 32'h1, 0, "BIST start");
    while (!model.bist_blocked && !bist_finished) begin
      @(posedge clk);
      if (++waited > 64) begin
        fail("the readies did not fall after the BIST start");
        bist_armed = 0;
        break;
      end
    end
    waited = 0;
    while (model.bist_blocked && !bist_finished && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (model.bist_blocked && !bist_finished) begin
      bit [31:0] busy = 32'h7;
      apb_check(ADDRESS_STATUS, busy, 32'h3F, 0, "STATUS while BIST runs");
    end
    waited = 0;
    while (!bist_finished && model.bist_blocked) begin
      @(posedge clk);
      if (++waited > BIST_CYCLE_LIMIT + 1000) begin
        fail("the readies did not rise after BIST");
        break;
      end
    end
    bist_cycles = last_bist_cycles;
    ran = last_bist_ran;
    cycles(4);
  endtask

  task automatic check_bist_result(input int expect_run, input int least_cycles, input string what);
    int bist_cycles;
    bit ran;
    run_bist(bist_cycles, ran);
    if (expect_run != 2 && ran != expect_run[0]) begin
      fail($sformatf("%s: BIST %s, expected it %s", what, ran ? "ran" : "was refused", expect_run ? "to run" : "to be refused"));
    end
    if (bist_cycles < least_cycles) fail($sformatf("%s: readies came back after %0d cycles", what, bist_cycles));
    if (ran) $display("NOTE %s: BIST ran for %0d cycles", what, bist_cycles);
    else $display("NOTE %s: BIST was refused after %0d cycles", what, bist_cycles);
    check_status({what, ", STATUS"});
    apb_check(ADDRESS_BIST_FAIL, model.bist_fail, '1, 0, {what, ", BIST_FAIL"});
  endtask

  // TESTS
  task automatic test_workload();
    int groups = 524;
    real write_gbps;
    real read_gbps;
    bring_up();
    set_config(16'h1842);
    measure_latency = 1;
    window_first_write = 32;
    window_length = 2048;

    // Layer g mod 4 writes row g div 4 while its consumer reads the two rows before
    for (int g = 0; g < groups; g++) begin
      int layer = g % 4;
      int index = g / 4;
      int consumer = (layer + 1) % 4;
      traffic.push_row(layer);
      for (int w = 0; w < 4; w++) begin
        if (index >= 1) begin
          traffic.push_read(0, traffic.make_request(layer, (index - 1) % RESIDENT_ROWS, w, 0, 0, consumer, 0), layer, index, 4 * g + w);
        end
        if (index >= 2) begin
          traffic.push_read(1, traffic.make_request(layer, (index - 2) % RESIDENT_ROWS, w, (5 * g + 3 * w) % 16, w != 0,
                                                    consumer, w == 3),
                    layer, index - 1, 4 * g + w);
        end
      end
    end
    wait_idle(3 * 4 * groups);

    write_gbps = window_writes * 128.0 / (window_length * period_ns);
    read_gbps = window_reads * 128.0 / (window_length * period_ns);
    $display("FIGURE write_gbps %0.1f", write_gbps);
    $display("FIGURE read_gbps %0.1f", read_gbps);
    $display("NOTE window of %0d cycles: %0d writes, %0d reads", window_length, window_writes, window_reads);
    if (window_writes < window_length || window_reads < 2 * window_length) fail("the workload did not transfer in every cycle");
    check_status("STATUS after the workload");
    check_legal("after the workload");
  endtask

  task automatic test_latency();
    bring_up();
    set_config(16'h1112);
    measure_latency = 1;

    // Resident rows of layers 1 to 3 in every sub-bank
    for (int l = 1; l < 4; l++) begin
      for (int k = 0; k < 8; k++) traffic.push_row(l);
    end
    wait_idle();

    // Hammer one sub-bank at a time
    traffic.write_layers = 4'b0001;
    traffic.random_writes = 1;
    traffic.write_idle_pct = 15;
    traffic.hammer = 1;
    cycles(1500);
    traffic.random_writes = 0;
    traffic.drain_writes = 1;
    traffic.random_writes = 1;
    while (traffic.next_word[0] != 0 || traffic.hammer_released < traffic.rows_done[0]) @(posedge clk);
    traffic.random_writes = 0;
    traffic.drain_writes = 0;
    traffic.hammer = 0;
    wait_idle();

    $display("NOTE %0d reads timed, %0d released in the cycle after their last word, worst model latency %0d",
             reads_timed, after_last_word_reads, model.worst_read_latency);
    if (after_last_word_reads < 20) fail("too few reads followed their last word at once");
    $display("FIGURE read_latency_cycles %0d", worst_latency_seen);
    $display("FIGURE credit_latency_cycles %0d", model.worst_credit_latency);
    check_status("STATUS after the latency run");
    check_legal("after the latency run");
  endtask

  task automatic test_conflicts();
    int first;
    bring_up();
    set_config(16'h5802);

    // Three rows of layer 0 freed at one edge, one of them completed under an
    // empty mask, are counted two and then one
    traffic.push_row(0);
    traffic.push_row(0);
    wait_idle();
    set_config(16'h5800);
    first = traffic.write_transfers;
    for (int w = 0; w < 3; w++) traffic.push_write(0, 0);
    traffic.push_write(1, 0);
    traffic.push_write(0, 0);
    for (int w = 1; w < 4; w++) traffic.push_write(1, 0);
    traffic.push_read(0, traffic.make_request(0, 0, 3, 0, 0, 1, 1), -1, 0, first + 3);
    traffic.push_read(1, traffic.make_request(0, 1, 3, 0, 0, 1, 1), -1, 0, first + 4);
    wait_idle();
    if (credit_seen[0][2] != 1 || credit_seen[0][3] != 0) fail("layer 0 did not count three rows freed at one edge as two, then one");

    // Two rows of layer 2 freed at one edge by releases that arrive a cycle apart
    for (int k = 0; k < 5; k++) traffic.push_row(2);
    for (int k = 0; k < 3; k++) traffic.read_row(0, 2, k, 3, 0, 0, 3, 1);
    wait_idle();
    first = traffic.write_transfers;
    traffic.push_row(0);
    traffic.push_read(0, traffic.make_request(2, 3, 1, 0, 0, 3, 1), -1, 0, first);
    traffic.push_read(1, traffic.make_request(2, 4, 2, 0, 0, 3, 1), -1, 0, first + 1);
    wait_idle();
    if (credit_seen[2][2] != 1) fail("layer 2 never counted two rows freed at one edge");

    // Same row on both ports, then released by both consumers at once
    traffic.push_row(3);
    wait_idle();
    traffic.read(0, 3, 0, 1, 0, 0, 0, 0);
    traffic.read(1, 3, 0, 1, 0, 0, 2, 0);
    wait_idle();
    traffic.read(0, 3, 0, 2, 7, 1, 0, 1);
    traffic.read(1, 3, 0, 3, 9, 1, 2, 1);
    wait_idle();
    if (credit_seen[3][1] != 1 || credit_seen[3][2] != 0) fail("a row released on both ports was not counted exactly once");

    // Read in the cycle after the last word, into a slot holding an older row
    for (int k = 1; k < RESIDENT_ROWS; k++) traffic.push_row(1);
    wait_idle();
    set_config(16'h5811);
    first = traffic.rows_done[1];
    traffic.push_row(1);
    traffic.push_row(2);
    traffic.read_row(0, 1, first, 3, 0, 0, 0, 0);
    traffic.read_row(1, 1, first, 0, 4, 1, 0, 0);
    traffic.read_row(0, 1, first, 2, 0, 0, 0, 1);
    wait_idle();

    // Halo shift and join for every shift on both ports
    traffic.push_row(3);
    wait_idle();
    for (int s = 0; s < 16; s++) begin
      for (int j = 0; j < 2; j++) begin
        traffic.read(0, 3, 1, (s + j) % 4, s, j, 0, 0);
        traffic.read(1, 3, 1, (s + 2 * j + 1) % 4, 15 - s, j, 2, 0);
      end
    end
    traffic.read(0, 3, 1, 0, 0, 0, 0, 1);
    traffic.read(1, 3, 1, 0, 0, 0, 2, 1);
    wait_idle();

    // Release of layer 2 rows still waiting
    traffic.read_row(0, 2, 5, 0, 0, 0, 3, 1);
    wait_idle();
    if (model.any_resident()) fail("rows are still resident after the conflict cases");
    check_status("STATUS after the conflict cases");
    check_legal("after the conflict cases");

    // Every slot released by every consumer, on port (c + s + L) mod 2 in
    // the first pass over the slots and on the other port in the second
    core_reset(40.0);
    wait_running();
    set_config(16'hFFFF);
    for (int index = 0; index < 2 * RESIDENT_ROWS; index++) begin
      for (int l = 0; l < 4; l++) begin
        traffic.push_row(l);
        for (int c = 0; c < 4; c++) begin
          traffic.read_row((c + index + l + index / RESIDENT_ROWS) % 2, l, index, c, (index + c) % 16, c[0], c, 1);
        end
      end
    end
    wait_idle(20000);
    if (model.any_resident()) fail("rows are still resident after the sweep");
    check_status("STATUS after the sweep");
    check_legal("after the sweep");
  endtask

  task automatic test_misuse();
    int first;
    int edge_now;
    int last;
    int next_slot;
    bring_up();
    set_config(16'h1842);

    // Every slot of every layer resident, all credits used
    for (int k = 0; k < RESIDENT_ROWS; k++) begin
      for (int l = 0; l < 4; l++) traffic.push_row(l);
    end
    wait_idle();

    // A write into a resident slot waits and leaves the stored row intact
    first = traffic.write_transfers;
    for (int w = 0; w < 4; w++) traffic.push_write(0, 1);
    cycles(40);
    if (traffic.write_transfers != first + 1) fail("a write into a resident slot was not held");
    traffic.read(0, 0, 0, 0, 0, 0, 1, 0);
    cycles(20);
    if (traffic.write_transfers != first + 1) fail("a write into a resident slot went ahead of its release");
    traffic.read(1, 0, 0, 3, 0, 0, 1, 1);
    wait_idle();
    traffic.read(0, 0, 0, 0, 0, 0, 1, 0);
    wait_idle();

    // A waiting write taken one edge before, at and after the edge that frees
    // its slot, with the freeing release on either port
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 6; k++) begin
        int slot = l == 0 ? k + 1 : k;
        @(posedge clk);
        edge_now = model.edge_count;
        traffic.read(k % 2, l, slot, 3, 0, 0, (l + 1) % 4, 1);
        traffic.push_write_at(l, edge_now + 2 + k / 2);
        for (int w = 1; w < 4; w++) traffic.push_write(l, 1);
        wait_idle();
      end
    end

    // Release of every row, each consumer from the slot after its last release
    for (int l = 0; l < 4; l++) begin
      last = l == 0 ? 6 : 5;
      for (int k = 1; k <= RESIDENT_ROWS; k++) traffic.read(l % 2, l, (last + k) % RESIDENT_ROWS, k % 4, 0, 0, (l + 1) % 4, 1);
    end
    wait_idle();
    if (model.any_resident()) fail("rows are still resident after the release of every slot");
    check_status("STATUS after held writes");
    check_legal("after held writes");

    // A full layer whose next slot is freed one edge before, at and after the
    // last word of the row ahead of it, so that the slot pointer moves onto a
    // slot as it is freed
    for (int l = 0; l < 4; l++) begin
      int base = traffic.rows_done[l];
      for (int k = 0; k < RESIDENT_ROWS; k++) traffic.push_row(l);
      wait_idle();
      for (int d = 0; d < 3; d++) begin
        int slot = (base + 2 * d) % RESIDENT_ROWS;
        traffic.read(d % 2, l, slot, 0, 0, 0, (l + 1) % 4, 1);
        for (int w = 0; w < 3; w++) traffic.push_write(l, 1);
        wait_idle();
        @(posedge clk);
        edge_now = model.edge_count;
        traffic.read(1 - d % 2, l, (slot + 1) % RESIDENT_ROWS, 1, 0, 0, (l + 1) % 4, 1);
        traffic.push_write_at(l, edge_now + 2 + d);
        for (int w = 0; w < 4; w++) traffic.push_write(l, 1);
        wait_idle();
      end
      for (int k = 6; k < 6 + RESIDENT_ROWS; k++) traffic.read(l % 2, l, (base + k) % RESIDENT_ROWS, k % 4, 0, 0, (l + 1) % 4, 1);
      wait_idle();
    end
    if (model.any_resident()) fail("rows are still resident after the release of every slot");
    check_status("STATUS after slots freed as the pointer moves");
    check_legal("after slots freed as the pointer moves");

    // Read of a row that is not resident
    traffic.read(0, 3, 5, 1, 0, 0, 0, 0);
    traffic.read(1, 0, 1, 2, 0, 0, 2, 0);
    wait_idle();
    check_misuse("STATUS after reads of rows not resident", 4'b0001);
    clear_errors();

    // Release by a consumer whose bit is clear, then by its own consumer
    next_slot = traffic.rows_done[1] % RESIDENT_ROWS;
    traffic.push_row(1);
    wait_idle();
    traffic.read(0, 1, next_slot, 0, 0, 0, 3, 1);
    wait_idle();
    check_misuse("STATUS after a release by a consumer not in the mask", 4'b1010);
    clear_errors();
    traffic.read(1, 1, next_slot, 1, 0, 0, 2, 1);
    wait_idle();
    if (model.resident_count(1) != 0) fail("the row was not freed by its own consumer");

    // Release of a row that is not resident
    traffic.read(0, 3, 0, 0, 0, 0, 1, 1);
    wait_idle();
    check_misuse("STATUS after a release of a row not resident", 4'b0011);
    clear_errors();

    // One consumer releasing a row on both ports at once
    next_slot = traffic.rows_done[1] % RESIDENT_ROWS;
    traffic.push_row(1);
    wait_idle();
    traffic.read(0, 1, next_slot, 0, 0, 0, 2, 1);
    traffic.read(1, 1, next_slot, 1, 0, 0, 2, 1);
    wait_idle();
    check_misuse("STATUS after a double release", 4'b1010);
    clear_errors();

    // Releases out of slot order
    next_slot = traffic.rows_done[1] % RESIDENT_ROWS;
    traffic.push_row(1);
    traffic.push_row(1);
    wait_idle();
    traffic.read(0, 1, (next_slot + 1) % RESIDENT_ROWS, 0, 0, 0, 2, 1);
    wait_idle();
    check_misuse("STATUS after a release out of order", 4'b1000);
    clear_errors();
    traffic.read(0, 1, next_slot, 0, 0, 0, 2, 1);
    wait_idle();
    check_misuse("STATUS after the late release", 4'b1000);
    clear_errors();

    // Read of a row whose write is under way
    next_slot = traffic.rows_done[2] % RESIDENT_ROWS;
    traffic.push_write(2, 0);
    traffic.push_write(2, 0);
    wait_idle();
    traffic.read(0, 2, next_slot, 0, 0, 0, 3, 0);
    wait_idle();
    traffic.push_write(2, 0);
    traffic.push_write(2, 0);
    wait_idle();
    check_misuse("STATUS after a read of a row being written", 4'b0001);
    clear_errors();
    traffic.read(1, 2, next_slot, 2, 0, 0, 3, 1);
    wait_idle();

    // Reads transferred at the edge of their row's last word, on either port
    // and on both at once: each waits for that word and returns the new data
    for (int k = 0; k < 6; k++) begin
      int l = k % 3 == 0 ? 0 : k % 3 == 1 ? 2 : 3;
      int port = k % 2;
      int slot = traffic.rows_done[l] % RESIDENT_ROWS;
      int counted = last_word_edge_reads;
      bit both = k % 3 == 2;
      first = traffic.write_transfers;
      traffic.push_row(l);
      traffic.push_read(port, traffic.make_request(l, slot, 3, 2 * k + 1, port, 0, 0), -1, 0, first + 3);
      if (both) traffic.push_read(1 - port, traffic.make_request(l, slot, 3 - k / 3, 0, 0, 0, 0), -1, 0, first + 3);
      wait_idle();
      if (last_word_edge_reads != counted + 1 + both) fail($sformatf("a read of layer %0d missed the edge of its last word", l));
      check_misuse($sformatf("STATUS after a read of layer %0d at the edge of its last word", l), 4'b0001);
      clear_errors();
    end
    for (int l = 0; l < 4; l++) begin
      if (l == 1) continue;
      for (int k = 2; k >= 1; k--) traffic.read(l % 2, l, (traffic.rows_done[l] - k) % RESIDENT_ROWS, 0, 0, 0, (l + 1) % 4, 1);
    end
    wait_idle();
    check_misuse("STATUS after the release of the rows read at their last word", 4'b0000);

    // APB decode
    apb_check(ADDRESS_CONTROL, 0, '1, 0, "CONTROL reads 0");
    apb_check(12'h014, 0, '1, 1, "read of an unused address");
    apb_check(12'h800, 0, '1, 1, "read of a high unused address");
    apb_check(12'h002, 0, '1, 1, "read of an unaligned address");
    apb_write(12'h018, 32'hFFFFFFFF, 1, "write to an unused address");
    apb_write(ADDRESS_ID, 0, 1, "write to ID");
    apb_write(ADDRESS_STATUS, 32'hFFFFFFFF, 1, "write to STATUS");
    apb_write(ADDRESS_BIST_FAIL, 32'hFFFFFFFF, 1, "write to BIST_FAIL");
    apb_check(ADDRESS_ID, BLOCK_ID, '1, 0, "ID after a write");
    apb_check(ADDRESS_BIST_FAIL, 0, '1, 0, "BIST_FAIL after a write");
    check_status("STATUS after a write");
    apb_write(ADDRESS_CONFIG, 32'hFFFF1842, 0, "CONFIG write with upper bits");
    apb_check(ADDRESS_CONFIG, 32'h00001842, '1, 0, "CONFIG upper bits");

    // CONFIG writes alone reach the core, the second while the command of the first is under way
    apb_write(ADDRESS_CONFIG, 32'h2842, 0, "first CONFIG write without CONTROL");
    apb_write(ADDRESS_CONFIG, 32'h0842, 0, "second CONFIG write without CONTROL");
    #300;
    model.set_masks(16'h0842);
    traffic.push_row(3);
    wait_idle();
    if (model.resident_count(3) != 0) fail("the row of layer 3 did not take its empty mask");
    set_config(16'h1842);

    if (model.any_resident()) fail("rows are still resident after the misuse cases");
    if (model.err_range) fail("the model flagged a row out of range");
  endtask

  // One of the eight words of a layer's two rows, read unshifted.
  task automatic read_slice(input int port, input int layer, input int slots [4], input int index);
    traffic.read(port, layer, (slots[layer] + index / 4 % 2) % RESIDENT_ROWS, index % 4, 0, 0, 0, 0);
  endtask

  task automatic test_ready_toggle();
    int slots [4];
    bit [15:0] ready_patterns [8] = '{16'hFFFF, 16'hAAAA, 16'h6DB6, 16'hF0F0, 16'h8421, 16'hFBDE, 16'h3C3C, 16'hB5A5};
    bring_up();
    set_config(16'h1842);
    start_random();
    traffic.ready_mode = 1;
    cycles(1200);
    traffic.ready_mode = 3;
    cycles(40);
    traffic.ready_mode = 1;
    traffic.ready_in_phase = 1;
    cycles(400);
    traffic.ready_in_phase = 0;
    drain_traffic();
    traffic.ready_mode = 0;

    // Full return buffers emptied in patterns of rdN_ready while new reads
    // arrive, so that words enter the store at edges that move head and next
    for (int l = 0; l < 4; l++) begin
      slots[l] = traffic.rows_done[l] % RESIDENT_ROWS;
      traffic.push_row(l);
      traffic.push_row(l);
    end
    wait_idle();
    foreach (store_turns[w]) store_turns[w] = 0;
    for (int p = 0; p < 8; p++) begin
      int waited = 0;
      traffic.ready_mode = 3;
      for (int n = 0; n < 2; n++) begin
        for (int k = 0; k < RETURN_DEPTH; k++) read_slice(n, 2 * n + p % 2, slots, k + p);
      end
      while (model.returns_waiting(0) < RETURN_DEPTH || model.returns_waiting(1) < RETURN_DEPTH) begin
        @(posedge clk);
        if (++waited > 100) begin
          fail("a return buffer did not fill to eight words");
          break;
        end
      end
      for (int n = 0; n < 2; n++) begin
        for (int k = 0; k < 3 * RETURN_DEPTH; k++) read_slice(n, 2 * n + 1 - p % 2, slots, 3 * k + p);
      end
      traffic.ready_pattern[0] = ready_patterns[p];
      traffic.ready_pattern[1] = ready_patterns[(p + 3) % 8];
      traffic.ready_mode = 4;
      wait_idle();
    end
    traffic.ready_mode = 0;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 2; k++) traffic.read(k, l, (slots[l] + k) % RESIDENT_ROWS, 0, 0, 0, (l + 1) % 4, 1);
    end
    wait_idle();
    $display("NOTE %0d cycles with a full return buffer, %0d words checked", full_buffer_cycles, words_checked);
    $display("NOTE pops with a word pushed at the same edge, with 1 to 7 words waiting: %0d %0d %0d %0d %0d %0d %0d",
             store_turns[1], store_turns[2], store_turns[3], store_turns[4], store_turns[5], store_turns[6], store_turns[7]);
    if (full_buffer_cycles < 40) fail("the return buffers never filled");
    for (int w = 3; w < RETURN_DEPTH; w++) begin
      if (store_turns[w] < 8) fail($sformatf("a word entered the store with %0d waiting at only %0d pops", w, store_turns[w]));
    end
    check_status("STATUS after toggling readies");
    check_legal("after toggling readies");
  endtask

  task automatic test_random();
    bit [15:0] masks;
    masks = 16'($urandom);
    bring_up();
    set_config(masks);
    traffic.write_idle_pct = $urandom_range(50);
    traffic.read_idle_pct = $urandom_range(50);
    traffic.ready_mode = 2;
    traffic.ready_pct = 30 + $urandom_range(70);
    $display("NOTE seed %0d: masks %h, write idle %0d%%, read idle %0d%%, ready %0d%%", seed, masks, traffic.write_idle_pct,
             traffic.read_idle_pct, traffic.ready_pct);
    start_random();
    cycles(3000);
    traffic.ready_pct = 100;
    drain_traffic();
    if (model.any_resident()) fail("rows are still resident after the random traffic");
    check_status("STATUS after random traffic");
    check_legal("after random traffic");
  endtask

  task automatic test_bist();
    int bist_cycles;
    bit ran;
    bring_up();
    set_config(16'h1842);

    // Traffic first, leaving the slot pointers away from 0
    start_random();
    cycles(300);
    drain_traffic();
    for (int k = 0; k < 3 || model.slot_pointer[1] == 0; k++) begin
      traffic.push_row(1);
      traffic.read_row(0, 1, traffic.rows_done[1], 2, 5, 1, 2, 1);
      wait_idle();
    end

    // Rows queued while BIST runs go in as the readies rise, into slot 0 of every layer
    fork
      run_bist(bist_cycles, ran);
      begin
        wait (model.bist_blocked);
        for (int l = 0; l < 4; l++) traffic.push_row(l);
      end
    join
    if (!ran) fail("a clean BIST start was refused");
    $display("FIGURE bist_cycles %0d", bist_cycles);
    for (int l = 0; l < 4; l++) traffic.read_row(l % 2, l, 0, 3, 6 + l, 1, (l + 1) % 4, 0);
    check_status("STATUS after BIST");
    apb_check(ADDRESS_BIST_FAIL, 0, '1, 0, "BIST_FAIL after BIST");
    wait_idle();
    for (int l = 0; l < 4; l++) traffic.read_row(l % 2, l, 0, 1, 0, 0, (l + 1) % 4, 1);
    wait_idle();

    // Every slot is free after BIST
    for (int k = 1; k <= RESIDENT_ROWS; k++) traffic.push_row(3);
    wait_idle();
    if (model.resident_count(3) != RESIDENT_ROWS) fail("layer 3 did not hold a full set of rows after BIST");
    for (int k = 1; k <= RESIDENT_ROWS; k++) traffic.read_row(0, 3, k, 0, 0, 0, 0, 1);
    wait_idle();
    check_status("STATUS at the end of the BIST run");
    check_legal("at the end of the BIST run");
  endtask

  task automatic test_bist_fault();
    int bist_cycles;
    bit ran;
    bit [31:0] data;
    bit error;
    bit aborted;
    bring_up();
    set_config(16'h1842);
    if (expected_fail == 0) fail("no memory fault named by +ram_fault");
    for (int k = 0; k < 4; k++) begin
      traffic.push_row(0);
      traffic.read_row(k % 2, 0, k, k, 0, 0, 1, 1);
    end
    wait_idle();
    check_bist_result(1, 0, "BIST with a stuck bit");
    $display("NOTE BIST_FAIL expected %h", expected_fail);
    for (int k = 0; k < 8; k++) begin
      traffic.push_row(0);
      traffic.read_row(k % 2, 0, k, k % 4, k, 1, 1, 1);
    end
    wait_idle();
    check_status("STATUS after traffic");
    check_legal("after traffic");

    // In test mode the collars answer the BIST reads with their data inputs,
    // which fails sound memories. The next start must clear those bits.
    test_mode = 1;
    cycles(4);
    run_bist(bist_cycles, ran);
    if (!ran) fail("BIST in test mode was refused");
    apb_access(0, ADDRESS_BIST_FAIL, 0, data, error, aborted);
    if (aborted || error) fail("BIST_FAIL read after BIST in test mode did not complete");
    else if (data == 0) fail("BIST in test mode flagged no memory, so the clear by the next start goes unchecked");
    $display("NOTE BIST_FAIL after BIST in test mode %h", data);
    model.bist_fail = data;
    model.bist_pass = 0;
    check_status("STATUS after BIST in test mode");
    test_mode = 0;
    cycles(4);
    check_bist_result(1, 0, "BIST after a run in test mode");
  endtask

  task automatic test_bist_refused();
    int first;
    bring_up();
    set_config(16'h1842);

    // A partly written row
    traffic.push_write(0, 0);
    traffic.push_write(0, 0);
    wait_idle();
    check_bist_result(0, 0, "BIST with a partly written row");
    traffic.push_write(0, 0);
    traffic.push_write(0, 0);
    for (int w = 0; w < 4; w++) traffic.read_row(0, 0, 0, w, 0, 0, 1, w == 3);
    wait_idle();

    // A resident row
    traffic.push_row(1);
    wait_idle();
    check_bist_result(0, 0, "BIST with a resident row");
    for (int w = 0; w < 4; w++) traffic.read_row(0, 1, 0, w, w, 1, 2, w == 3);
    wait_idle();

    // Returned data the array does not take
    traffic.push_row(2);
    wait_idle();
    traffic.ready_mode = 3;
    for (int k = 0; k < 8; k++) traffic.read(0, 2, 0, k % 4, k, 1, 3, k == 7);
    cycles(20);
    fork
      check_bist_result(0, DRAIN_LIMIT, "BIST with a full return buffer");
      begin
        cycles(150);
        traffic.ready_mode = 0;
      end
    join
    wait_idle();

    // A write waiting on a resident slot
    for (int k = 1; k <= RESIDENT_ROWS; k++) traffic.push_row(1);
    wait_idle();
    first = traffic.write_transfers;
    traffic.push_write(1, 1);
    cycles(10);
    check_bist_result(0, DRAIN_LIMIT, "BIST with a write waiting");
    for (int k = 1; k <= RESIDENT_ROWS; k++) traffic.read(0, 1, k % RESIDENT_ROWS, 1, 0, 0, 2, 1);
    traffic.push_write(1, 1);
    traffic.push_write(1, 1);
    traffic.push_write(1, 1);
    traffic.push_read(0, traffic.make_request(1, 1, 0, 0, 0, 2, 1), -1, 0, first + 4);
    wait_idle();

    // Random traffic in flight
    start_random();
    cycles(200);
    check_bist_result(2, 0, "BIST during traffic");
    drain_traffic();

    // After draining, twice, so that the second run starts where the first ended
    for (int k = 0; k < 2; k++) begin
      check_bist_result(1, 0, k == 0 ? "BIST after draining" : "second BIST run");
      for (int l = 0; l < 4; l++) begin
        traffic.push_row(l);
        traffic.read_row(k, l, 0, 2, 3, 1, (l + 1) % 4, 1);
      end
      wait_idle();
    end

    // A refused start clears the results of the runs before it
    traffic.push_row(2);
    wait_idle();
    check_bist_result(0, 0, "BIST refused after two runs");
    traffic.read_row(1, 2, traffic.rows_done[2] - 1, 0, 0, 0, 3, 1);
    wait_idle();
    check_status("STATUS at the end of the refused BIST run");
    check_legal("at the end of the refused BIST run");
  endtask

  task automatic test_reset_core();
    int slots [4];
    bring_up();
    set_config(16'h1846);
    start_random();
    traffic.ready_mode = 2;
    traffic.ready_pct = 70;
    cycles(300);

    // Core reset in mid-traffic, with accesses from APB while it lasts
    #(0.31);
    fork
      core_reset(300.0);
      begin
        cycles(3);
        stop_traffic();
        traffic.ready_mode = 0;
        apb_check(ADDRESS_STATUS, 0, '1, 1, "STATUS during core reset");
        apb_check(ADDRESS_BIST_FAIL, 0, '1, 1, "BIST_FAIL during core reset");
        apb_check(ADDRESS_CONTROL, 0, '1, 1, "CONTROL during core reset");
        apb_write(ADDRESS_CONTROL, 32'h1, 1, "BIST start during core reset");
        apb_write(ADDRESS_STATUS, 32'hFFFFFFFF, 1, "write to STATUS during core reset");
        apb_check(ADDRESS_ID, BLOCK_ID, '1, 0, "ID during core reset");
        apb_check(ADDRESS_CONFIG, 32'h1846, '1, 0, "CONFIG during core reset");

        // Held over the release: a read, then a row for layer 0
        traffic.read(0, 2, 3, 1, 5, 1, 3, 0);
        traffic.push_row(0);
      end
    join
    wait_running();
    wait_idle();
    traffic.read_row(0, 0, 0, 2, 0, 0, 1, 1);
    traffic.read_row(1, 0, 0, 1, 3, 1, 2, 1);
    wait_idle();
    if (model.resident_count(0) != 0) fail("the first row after core reset was not freed by consumers 1 and 2");
    check_status("STATUS after core reset");
    clear_errors();

    // Rows resident at a core reset are gone after it, so releases by the
    // consumers of their masks, on either port, raise errors and send no credit
    for (int l = 0; l < 4; l++) begin
      slots[l] = traffic.rows_done[l] % RESIDENT_ROWS;
      traffic.push_row(l);
    end
    wait_idle();
    core_reset(40.0);
    wait_running();
    traffic.read(0, 0, slots[0], 0, 0, 0, 1, 1);
    traffic.read(1, 0, slots[0], 1, 0, 0, 2, 1);
    traffic.read(0, 1, slots[1], 2, 0, 0, 2, 1);
    traffic.read(1, 2, slots[2], 3, 0, 0, 3, 1);
    traffic.read(0, 3, slots[3], 3, 0, 0, 0, 1);
    wait_idle();
    check_misuse("STATUS after releases of rows resident before a core reset", 4'b1011);
    clear_errors();

    // Two CONFIG writes just before a core reset: the core loads the second
    apb_write(ADDRESS_CONFIG, 32'h1111, 0, "first CONFIG write");
    apb_write(ADDRESS_CONFIG, 32'h2222, 0, "second CONFIG write");
    core_reset(40.0);
    wait_running();
    if (model.masks[0] != 4'h2) fail("the core did not load the latest CONFIG");
    traffic.push_row(0);
    traffic.read_row(1, 0, 0, 3, 0, 0, 1, 1);
    wait_idle();

    // Core reset again in mid-traffic, then traffic goes on
    start_random();
    traffic.ready_mode = 2;
    cycles(200);
    #(0.53);
    core_reset(40.0);
    start_random();
    wait_running();
    cycles(300);
    drain_traffic();

    // Both resets in test mode, with reads held over the release. The
    // collars then return their data inputs, so read data is checked only
    // after the return to functional mode.
    test_mode = 1;
    cycles(4);
    rst_n = 0;
    presetn = 0;
    apb_config = 0;
    #(40.0);
    traffic.read(0, 1, 0, 2, 0, 0, 0, 0);
    traffic.read(1, 1, 1, 3, 7, 1, 0, 0);
    fork
      begin
        @(negedge clk);
        #(0.2);
        rst_n = 1;
      end
      apb_release_and_read_id(2, "ID read at once after an APB reset in test mode");
    join
    wait_running();
    if (first_request_edge != 2) begin
      fail($sformatf("in test mode the first request was taken at edge %0d after the reset", first_request_edge));
    end
    wait_idle();
    check_misuse("STATUS after reads held over a reset in test mode", 4'b0001);
    clear_errors();
    set_config(16'h1846);
    traffic.push_row(1);
    traffic.read_row(0, 1, 0, 3, 4, 1, 2, 0);
    traffic.read_row(1, 1, 0, 1, 0, 0, 2, 1);
    wait_idle();

    // Back to functional mode through a reset of both sides, with rdN_ready
    // low from before the reset until the return buffers are full
    test_mode = 0;
    traffic.ready_mode = 3;
    cycles(4);
    fork
      core_reset(40.0);
      apb_reset(40.0);
    join
    wait_running();
    set_config(16'h1846);
    for (int k = 0; k < RETURN_DEPTH; k++) begin
      traffic.read(0, 1, 0, k % 4, 0, 0, 2, 0);
      traffic.read(1, 1, 0, 3 - k % 4, k, 1, 2, 0);
    end
    cycles(30);
    traffic.ready_mode = 2;
    wait_idle();
    check_misuse("STATUS after reads of the row written in test mode", 4'b0001);
    clear_errors();
    start_random();
    cycles(200);
    drain_traffic();
    check_status("STATUS at the end of the core reset run");
    check_legal("at the end of the core reset run");
  endtask

  task automatic test_reset_apb();
    bit [31:0] data;
    bit error;
    bit aborted;
    bring_up();
    set_config(16'h1842);
    start_random();
    traffic.ready_mode = 2;
    traffic.ready_pct = 80;
    cycles(200);

    // APB reset alone in mid-traffic, and an access at once after it
    #(0.7);
    apb_reset(60.0);
    apb_access(0, ADDRESS_CONFIG, 0, data, error, aborted);
    if (aborted || error || data != 0) fail($sformatf("CONFIG read right after APB reset gave %h, pslverr %0b", data, error));
    cycles(300);
    apb_check(ADDRESS_ID, BLOCK_ID, '1, 0, "ID after APB reset");
    check_status("STATUS after APB reset");
    check_legal("after APB reset");

    // APB reset after one CONFIG write: the core keeps what it loaded
    set_config(16'h2481);
    cycles(100);
    apb_reset(40.0);
    cycles(300);
    drain_traffic();
    apb_check(ADDRESS_CONFIG, 0, '1, 0, "CONFIG after the second APB reset");

    // A core reset then pulls the empty configuration
    fork
      core_reset(200.0);
      begin
        cycles(3);
        apb_check(ADDRESS_STATUS, 0, '1, 1, "STATUS during core reset");
        apb_check(ADDRESS_BIST_FAIL, 0, '1, 1, "BIST_FAIL during core reset");
        apb_write(ADDRESS_CONTROL, 32'h2, 1, "error clear during core reset");
        apb_write(ADDRESS_BIST_FAIL, 32'hFFFFFFFF, 1, "write to BIST_FAIL during core reset");
      end
    join
    wait_running();
    if (model.masks[0] != 0 || model.masks[3] != 0) fail("the core did not pull the empty configuration");
    for (int l = 0; l < 4; l++) traffic.push_row(l);
    wait_idle();
    if (credit_seen[0][1] == 0) fail("rows under an empty mask were never freed");

    // CONFIG written while the core is in reset is pulled after it
    fork
      core_reset(200.0);
      begin
        cycles(3);
        apb_write(ADDRESS_CONFIG, 32'h1842, 0, "CONFIG during core reset");
      end
    join
    wait_running();
    if (model.masks[1] != 4'h4) fail("the core did not pull CONFIG written during its reset");
    start_random();
    cycles(300);
    drain_traffic();
    check_status("STATUS at the end of the APB reset run");
    check_legal("at the end of the APB reset run");
  endtask

  task automatic test_reset_both();
    bring_up();
    set_config(16'h1842);
    for (int i = 0; i < 12; i++) begin
      int handshake = (i / 3) % 2;
      int kind = i % 3;
      bit late = i >= 6;
      real offset = late ? 2.0 + 5.0 * (i - 6) : 4.0 + 12.0 * i;
      bit [31:0] data;
      bit error;
      bit aborted;
      realtime start_time;
      realtime reset_time;
      realtime done_time;
      bit done;
      string domain;
      string transfer;
      string outcome;
      string when;

      start_random();
      traffic.ready_mode = 2;
      traffic.ready_pct = 75;
      cycles(60 + $urandom_range(60));

      // An access across the clocks, and a reset while its request and
      // acknowledge rise or, later in the sweep, while they return to zero
      start_time = $realtime;
      done = 0;
      fork
        begin
          if (handshake == 0) apb_access(1, ADDRESS_CONTROL, 0, data, error, aborted);
          else apb_access(0, ADDRESS_STATUS, 0, data, error, aborted);
          done_time = $realtime;
          done = 1;
        end
        begin
          if (late) wait (done);
          #(offset);
          reset_time = $realtime;
          if (kind == 0) begin
            core_reset(40.0);
          end else if (kind == 1) begin
            apb_reset(40.0);
          end else begin
            fork
              core_reset(40.0);
              apb_reset(40.0 + 5.0 * (i % 4));
            join
          end
        end
      join
      domain = kind == 0 ? "core" : kind == 1 ? "APB" : "both";
      transfer = handshake == 0 ? "command" : "snapshot";
      outcome = aborted ? "aborted" : error ? "ended with pslverr" : "completed";
      when = late ? "after" : "into";
      $display("NOTE reset %0d: %s reset %0.1f ns %s a %s of %0.1f ns, access %s", i, domain, offset, when, transfer,
               done_time - start_time, outcome);
      // The APB side sees a core reset within four pclk edges, and the access
      // ends at the rising edge 5 ns before done_time.
      if (kind == 0 && !aborted && done_time - 5.0 - reset_time >= 40.0 && !error) begin
        fail($sformatf("an access ended %0.1f ns into a core reset without pslverr, reading %h", done_time - 5.0 - reset_time, data));
      end
      if (!aborted && error && done_time < reset_time) fail("an access before the reset ended with pslverr");
      if (kind == 1 && !aborted && done_time > reset_time) fail("an access across an APB reset completed");

      // An access at once, then recovery, and CONFIG lost with an APB reset is written again
      apb_check(ADDRESS_CONFIG, kind == 0 ? 32'h1842 : 32'h0, '1, 0, "CONFIG right after reset");
      if (kind != 1) wait_running();
      if (kind != 0) set_config(16'h1842);
      cycles(100);
    end
    drain_traffic();

    // A BIST start cut by a core reset at points across its command. It may
    // act before the reset, whose clearing wins, and never acts after it.
    for (int k = 0; k < 20; k++) begin
      bit [31:0] data;
      bit error;
      bit aborted;
      bist_armed = 1;
      @(posedge pclk);
      #1;
      fork
        apb_access(1, ADDRESS_CONTROL, 32'h1, data, error, aborted);
        begin
          #(2.5 * k);
          core_reset(40.0);
        end
      join
      wait_running();
      cycles(40);
      check_status("STATUS after a BIST start cut by a core reset");
    end
    reset_sweep();
    check_status("STATUS at the end of the reset run");
    check_legal("at the end of the reset run");
  endtask

  // APB reset of exactly 40 ns that ends 1 ns after a falling pclk edge
  // plus the given phase, with an access set up as it ends, so that the
  // access's setup phase is the first rising edge after the reset.
  task automatic apb_reset_and_access(input real phase, input bit [11:0] address, output bit [31:0] data, output bit error,
                                      output int edges);
    @(negedge pclk);
    #(1.0 + phase);
    presetn = 0;
    apb_config = 0;
    #(40.0);
    presetn = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1;
    edges = 2;
    #4;
    while (!apb_pready && edges < 40) begin
      @(negedge pclk);
      #4;
      edges++;
    end
    data = apb_prdata;
    error = apb_pslverr;
    if (!apb_pready) edges = -1;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // A core reset of 40 ns with a read and a row queued while it lasts, so
  // that both are held over the release.
  task automatic core_reset_holding_requests();
    fork
      core_reset(40.0);
      begin
        #(2.0);
        stop_traffic();
        traffic.read(0, 1, $urandom_range(RESIDENT_ROWS - 1), 1, 0, 0, 2, 0);
        traffic.push_row(2);
      end
    join
  endtask

  // Resets of 40 ns, the minimum, started in every pclk cycle of a command,
  // of a snapshot and of the core's configuration pull, from random traffic.
  // Core resets start at a phase that moves through the cycle, and both
  // resets come together, core first or APB first. The access in the first
  // cycle after each reset is checked: an APB access set up at the first
  // rising pclk edge, and a read and a write held over the core reset's
  // release, which must be taken at the edges at which their readies rise.
  task automatic reset_sweep();
    int sweeps = 0;
    int answered [6] = '{default: 0};
    for (int transfer = 0; transfer < 3; transfer++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int k = 0; k < 12; k++) begin
          real phase;
          real core_phase;
          int order;
          bit core_held;
          bit apb_held;
          bit [31:0] data;
          bit error;
          bit aborted;
          bit [31:0] first_data;
          bit first_error;
          int first_edges;
          realtime core_time;
          realtime apb_time;
          realtime done_time;

          phase = 0.37 * (k % 9);
          core_phase = 3.7 * k - 10.0 * $floor(0.37 * k);
          order = (k + transfer) % 3;
          core_held = kind != 1;
          apb_held = kind != 0;
          aborted = 0;
          error = 0;
          core_time = 0;
          apb_time = 0;
          done_time = 0;

          // Random start state
          start_random();
          traffic.ready_mode = 2;
          traffic.ready_pct = 50 + $urandom_range(50);
          cycles(10 + $urandom_range(40));
          @(negedge pclk);

          fork
            // A CONTROL write, a STATUS read, or a core reset whose release
            // starts the pull of CONFIG
            begin
              if (transfer == 0) apb_access(1, ADDRESS_CONTROL, 0, data, error, aborted);
              else if (transfer == 1) apb_access(0, ADDRESS_STATUS, 0, data, error, aborted);
              else core_reset(40.0);
              done_time = $realtime;
            end

            // The resets, k pclk cycles in
            begin
              if (transfer == 2) #(40.0);
              #(10.0 * k);
              fork
                if (core_held) begin
                  if (kind == 0 || order == 1) begin
                    #(core_phase);
                  end else begin
                    @(negedge pclk);
                    #(1.0 + phase + (order == 2 ? 13.0 : 0.0));
                  end
                  core_time = $realtime;
                  core_reset_holding_requests();
                end
                if (apb_held) begin
                  if (kind == 2 && order == 1) #(core_phase + 5.0);
                  apb_time = $realtime;
                  apb_reset_and_access(phase, ADDRESS_CONFIG, first_data, first_error, first_edges);
                end
              join
            end
          join

          // The cut access. It completes at the rising edge 5 ns before
          // done_time, and the APB side sees a core reset within four pclk
          // edges.
          if (transfer < 2) begin
            realtime reset_time = kind == 0 ? core_time : kind == 1 ? apb_time : (core_time < apb_time ? core_time : apb_time);
            if (!aborted && error && done_time - 5.0 < reset_time) fail("an access before the reset ended with pslverr");
            if (apb_held && !aborted && done_time - 5.0 > apb_time + 1.0 + phase) fail("an access across an APB reset completed");
            if (kind == 0 && !aborted && !error && done_time - 5.0 - core_time >= 40.0) begin
              fail($sformatf("an access ended %0.1f ns into a core reset without pslverr", done_time - 5.0 - core_time));
            end
          end

          // First access after the APB reset
          if (apb_held) begin
            answered[first_edges < 0 || first_edges > 5 ? 0 : first_edges]++;
            if (first_edges < 0) fail("the APB access at once after an APB reset never completed");
            else if (first_error || first_data != 0) begin
              fail($sformatf("CONFIG read at once after an APB reset gave %h, pslverr %0b", first_data, first_error));
            end else if (first_edges != APB_FIRST_ANSWER) begin
              fail($sformatf("the APB access at once after an APB reset was answered at pclk edge %0d, expected %0d", first_edges,
                             APB_FIRST_ANSWER));
            end
          end

          // First transfers after the core reset
          if (core_held) begin
            wait_running();
            wait_idle();
            if (first_request_edge != request_ready_edge + 1) begin
              fail($sformatf("a read held over a core reset was taken at edge %0d, and rqN_ready rose at %0d", first_request_edge,
                             request_ready_edge));
            end
            if (first_write_edge != write_ready_edge + 1) begin
              fail($sformatf("a write held over a core reset was taken at edge %0d, and wr_ready rose at %0d", first_write_edge,
                             write_ready_edge));
            end
            check_misuse("STATUS after a read held over a core reset", 4'b0001);
            clear_errors();
          end
          if (apb_held) set_config(16'h1842);
          if (core_held) begin
            if (model.resident_count(2) > 0) traffic.read_row(1, 2, 0, 3, 0, 0, 3, 1);
            wait_idle();
            if (model.any_resident()) fail("the row held over a core reset was not freed");
          end
          cycles(20);
          check_legal($sformatf("after sweep %0d, transfer %0d, reset kind %0d", k, transfer, kind));
          sweeps++;
        end
      end
    end
    // The last reset of both sides left the masks empty, and the row held
    // over it was freed without the consumers' releases, which puts their
    // release order behind. A core reset starts the order again.
    core_reset(40.0);
    wait_running();
    start_random();
    cycles(50);
    drain_traffic();
    $display("NOTE %0d resets of 40 ns across transfers between the clocks", sweeps);
    $display("NOTE first APB access after an APB reset answered at pclk edge 2, 3, 4, 5: %0d %0d %0d %0d", answered[2],
             answered[3], answered[4], answered[5]);
  endtask

  // CORE RESET AT ONCE
  // The power-up reset and two resets in mid-traffic, each with every request
  // and rdN_ready held high until it ends. A mid-traffic reset falls 300 ps
  // after a rising edge in a cycle in which a write, a port 1 request and a
  // port 0 return are all being transferred. The second also waits for a
  // cycle with cr_count not zero.
  task automatic test_reset_edge();
    reset_drive = 1;
    bring_up();
    $display("NOTE power-up reset: %0d edges checked with every request held, %0d transfers seen", reset_edges, reset_transfers);
    if (reset_edges < 40) fail($sformatf("only %0d edges were checked in the power-up reset", reset_edges));
    if (reset_transfers != 0) fail($sformatf("%0d transfers at edges inside the power-up reset", reset_transfers));
    set_config(16'h1842);

    for (int k = 0; k < 2; k++) begin
      int waited = 0;
      int fall_edge;
      int edges_before;
      int transfers_before;
      bit found = 0;
      start_random();
      cycles(100);

      // Cycle to cut
      while (!found && waited < 3000) begin
        @(posedge clk);
        #(0.25);
        found = wr_valid && wr_ready && rq_valid[1] && rq_ready[1] && rd_valid[0] && rd_ready[0] && (k == 0 || cr_count != 0);
        waited++;
      end
      if (!found) begin
        fail($sformatf("reset %0d: no cycle with wr_ready, rq1_ready and rd0_valid high against their partners in %0d cycles", k,
                       waited));
        break;
      end
      fall_edge = model.edge_count;
      $display("NOTE reset %0d: before the fall wr_ready %0b, rq1_ready %0b, rd0_valid %0b, cr_count %h", k, wr_ready, rq_ready[1],
               rd_valid[0], cr_count);

      // Fall, and the outputs 50 ps later
      edges_before = reset_edges;
      transfers_before = reset_transfers;
      #(0.05);
      rst_n = 0;
      #(0.05);
      $display("NOTE reset %0d: 50 ps after the fall wr_ready %0b, rq_ready %0b%0b, rd_valid %0b%0b, cr_count %h", k, wr_ready,
               rq_ready[0], rq_ready[1], rd_valid[0], rd_valid[1], cr_count);
      if (wr_ready || rq_ready[0] || rq_ready[1] || rd_valid[0] || rd_valid[1] || cr_count != 0) begin
        fail($sformatf("reset %0d: 50 ps after rst_n fell, 300 ps after edge %0d, a ready, rd_valid or cr_count is not low", k, fall_edge));
      end
      #(39.95);
      rst_n = 1;
      $display("NOTE reset %0d: %0d edges inside the reset checked, %0d transfers seen", k, reset_edges - edges_before,
               reset_transfers - transfers_before);
      if (reset_edges - edges_before < 43) fail($sformatf("reset %0d: only %0d edges were checked", k, reset_edges - edges_before));
      if (reset_transfers != transfers_before) fail($sformatf("reset %0d: %0d transfers at edges inside the reset", k,
                                                              reset_transfers - transfers_before));

      // Traffic goes on
      wait_running();
      start_random();
      cycles(200);
      drain_traffic();
    end
    reset_drive = 0;
    check_status("STATUS at the end of the reset edge run");
    check_legal("at the end of the reset edge run");
  endtask

  task automatic wait_edge(int edge_index);
    while (model.edge_count < edge_index) @(posedge clk);
  endtask

  task automatic start_trace(output int base, input int edges, input int subbank);
    @(posedge clk);
    base = model.edge_count;
    trace_first = base + 1;
    trace_last = base + edges;
    trace_subbank = subbank;
  endtask

  // Bit k-1 of each pattern is edge k.
  function automatic bit show_trace(string label, int base, int edges, bit [15:0] writes, bit [15:0] port0, bit [15:0] port1);
    bit kept = 1;
    for (int k = 1; k <= edges; k++) begin
      int e = base + k;
      $display("NOTE %s edge %2d:%s | after it rd_valid %0b%0b, cr_count[1:0] %0d", label, k, trace_transfers[e], trace_return[0][e],
               trace_return[1][e], trace_count[e]);
      if (trace_write[e] != writes[k - 1] || trace_request[0][e] != port0[k - 1] || trace_request[1][e] != port1[k - 1]) kept = 0;
    end
    trace_last = -1;
    return kept;
  endfunction

  function automatic int first_after(bit seen [int], int base, int from, int edges);
    for (int k = from; k <= edges; k++) if (seen[base + k]) return k;
    return -1;
  endfunction

  // RELEASE AFTER AN OLDER READ
  // Edges are counted from 1 at the first transfer of each case. Rows 0 to 7
  // of layer 1 are resident, and each case starts with the pointer of its
  // sub-bank at the write.
  task automatic test_release_order();
    int base;
    int words_before;
    int read_return;
    int release_return;
    int counted;
    bring_up();
    set_config(16'h0011);
    for (int k = 0; k < 8; k++) traffic.push_row(1);
    wait_idle();
    if (model.pointer[0] != 0 || model.slot_pointer[0] != 0 || model.slot_pointer[2] != 0) fail("the first case did not start from slot 0");

    // The fault's table in sub-bank 0. Port 1's release of layer 0 slot 0
    // waits for port 0's read of it, taken at the same edge. Both wait
    // behind word 3 until edge 7, the read goes at edge 8 and the release
    // at edge 9.
    words_before = words_checked;
    start_trace(base, 14, 0);
    for (int w = 0; w < 4; w++) traffic.push_write(0, 0);
    traffic.read(1, 1, 0, 0, 0, 0, 0, 0);
    wait_edge(base + 3);
    traffic.read(0, 1, 4, 1, 0, 0, 0, 0);
    wait_edge(base + 5);
    traffic.read(0, 0, 0, 2, 0, 0, 0, 0);
    traffic.read(1, 0, 0, 1, 0, 0, 0, 1);
    wait_edge(base + 6);
    traffic.push_write(2, 0);
    wait_edge(base + 15);
    if (!show_trace("table", base, 14, 16'b0000_0000_0101_1011, 16'b0000_0000_0010_1000, 16'b0000_0000_0010_0001)) begin
      fail("the transfers did not follow the edge table");
    end
    read_return = first_after(trace_return[0], base, 10, 14);
    release_return = first_after(trace_return[1], base, 10, 14);
    counted = first_after(trace_count, base, 1, 14);
    $display("NOTE table: model grants the read at edge %0d and the release at %0d; returned after edges %0d and %0d, counted after %0d",
             model.last_grant[0] - base, model.last_grant[1] - base, read_return, release_return, counted);
    if (model.last_grant[0] - base != 8 || model.last_grant[1] - base != 9) fail("the model did not grant the read at edge 8 and the release at 9");
    if (read_return < 0 || release_return <= read_return) fail("the release was not granted after the read of its row on the other port");
    if (counted != 10) fail($sformatf("layer 0 slot 0 was counted after edge %0d, expected 10", counted));
    if (words_checked - words_before < 4) fail($sformatf("only %0d returned words were compared", words_checked - words_before));
    apb_check(ADDRESS_STATUS, 0, 32'h100, 0, "err_unwritten after a release behind a read of its row");

    // Ports exchanged, in sub-bank 1. Port 1's read of layer 1 slot 5 loses
    // to word 0 at edge 2, which leaves the pointer at read 0. At edge 4
    // port 0 releases layer 1 slot 1 as port 1 reads it, and the release
    // waits. Port 1's read wins over word 1 at edge 5 with the pointer kept
    // at read 0, so the release goes at edge 6, ahead of word 1.
    traffic.read(0, 1, 0, 3, 0, 0, 0, 1);
    wait_idle();
    if (model.pointer[1] != 0 || model.slot_pointer[0] != 1) fail("the exchanged case did not start from slot 1");
    start_trace(base, 10, 1);
    traffic.push_write(0, 0);
    traffic.read(1, 1, 5, 0, 0, 0, 0, 0);
    wait_edge(base + 3);
    traffic.push_write(0, 0);
    traffic.read(1, 1, 1, 0, 0, 0, 0, 0);
    traffic.read(0, 1, 1, 2, 0, 0, 0, 1);
    wait_edge(base + 4);
    traffic.push_write(0, 0);
    traffic.push_write(0, 0);
    wait_edge(base + 11);
    if (!show_trace("exchanged", base, 10, 16'b0000_0000_1100_1001, 16'b0000_0000_0000_1000, 16'b0000_0000_0000_1001)) begin
      fail("with the ports exchanged, the write was not held to edges 1, 4, 7 and 8");
    end
    if (!trace_grant[2][base + 5] || trace_pointer[base + 5] != 1 || !trace_grant[1][base + 6] || !trace_grant[0][base + 7]) begin
      fail("with the ports exchanged, the model did not keep the pointer at read 0 for the waiting release");
    end
    if (!trace_return[1][base + 8] || !trace_return[0][base + 9]) fail("with the ports exchanged, the read and the release did not return after edges 8 and 9");

    // The rest of the layer 0 and layer 2 rows, and the layer 1 rows
    for (int w = 1; w < 4; w++) traffic.push_write(2, 0);
    wait_idle();
    traffic.read(0, 0, 1, 0, 0, 0, 0, 1);
    for (int k = 2; k < 8; k++) traffic.read(0, 1, k, 3, 0, 0, 0, 1);
    wait_idle();
    if (model.any_resident()) fail("rows are still resident after the exchanged case");

    // A waiting release passed by nothing. Port 1's release of layer 0 slot
    // 0 at edge 6 waits for port 0's read of it. Word 3 goes alone at edge
    // 7 and the read alone at edge 8, and each grant moves the pointer
    // towards the release, so the release goes at edge 9, ahead of the
    // layer 2 write and port 0's next read that arrive at edge 8. The
    // credit is 4 cycles after the release.
    core_reset(40.0);
    wait_running();
    for (int k = 0; k < 8; k++) traffic.push_row(1);
    wait_idle();
    if (model.pointer[0] != 0 || model.slot_pointer[0] != 0) fail("the third case did not start from slot 0");
    start_trace(base, 14, 0);
    for (int w = 0; w < 4; w++) traffic.push_write(0, 0);
    traffic.read(1, 1, 4, 0, 0, 0, 0, 0);
    wait_edge(base + 3);
    traffic.read(1, 1, 0, 0, 0, 0, 0, 0);
    wait_edge(base + 5);
    traffic.read(0, 0, 0, 2, 0, 0, 0, 0);
    traffic.read(1, 0, 0, 1, 0, 0, 0, 1);
    wait_edge(base + 6);
    traffic.push_write(0, 0);
    wait_edge(base + 7);
    traffic.push_write(2, 0);
    traffic.read(0, 1, 4, 2, 0, 0, 0, 0);
    wait_edge(base + 15);
    if (!show_trace("passed", base, 14, 16'b0000_0000_1101_1011, 16'b0000_0000_1010_0000, 16'b0000_0000_0010_1001)) begin
      fail("in the third case the transfers were not taken at their edges");
    end
    counted = first_after(trace_count, base, 1, 14);
    $display("NOTE passed: model grants the release at edge %0d; counted after edge %0d, %0d cycles after the release", model.last_grant[1] - base,
             counted, counted - 6);
    if (counted < 0 || counted - 6 > CREDIT_LATENCY_LIMIT) fail($sformatf("the waiting release was counted %0d cycles after its transfer", counted - 6));
    if (counted != 10) fail($sformatf("layer 0 slot 0 was counted after edge %0d, expected 10", counted));

    // The rest of the layer 0 and layer 2 rows, and the layer 1 rows
    for (int w = 1; w < 4; w++) traffic.push_write(0, 0);
    for (int w = 1; w < 4; w++) traffic.push_write(2, 0);
    wait_idle();
    traffic.read(0, 0, 1, 0, 0, 0, 0, 1);
    for (int k = 0; k < 8; k++) traffic.read(0, 1, k, 3, 0, 0, 0, 1);
    wait_idle();
    if (model.any_resident()) fail("rows are still resident after the release order cases");
    check_status("STATUS after the release order cases");
    check_legal("after the release order cases");
  endtask

  // MASK CHANGE WITH ROWS RESIDENT
  // Layer 0 rows 0 to 3 stay with consumer 1 while the rest of the layer is
  // written under an empty mask. None of those may be counted before row 0
  // is released, so the sequencer cannot write into slot 0 early.
  task automatic test_mask_change();
    int waited = 0;
    int free_edge = -1;
    int total = 0;
    int early = 0;
    int most = 0;
    string summary = "";
    bit credit_first;
    bring_up();
    set_config(16'h0012);
    for (int k = 0; k < 4; k++) traffic.push_row(0);
    wait_idle();
    traffic.read(0, 0, 0, 1, 0, 0, 1, 0);
    traffic.read(1, 0, 1, 2, 0, 0, 1, 0);
    wait_idle();
    set_config(16'h0010);

    // Rows 4 to 63 under the empty mask
    for (int l = 0; l < 4; l++) begin
      credit_low[l] = traffic.credits[l];
      credit_high[l] = traffic.credits[l];
    end
    layer0_count_edges.delete();
    layer0_count_values.delete();
    longest_hold = 0;
    hold_cycles = 0;
    watch_credits = 1;
    for (int k = 4; k < RESIDENT_ROWS; k++) traffic.push_row(0);
    wait_idle();
    $display("NOTE rows 4 to %0d written: layer 0 resident %0d, sequencer credits for layer 0 %0d", RESIDENT_ROWS - 1,
             model.resident_count(0), traffic.credits[0]);

    // The next layer 0 row goes first only if a credit allows it, then
    // consumer 1's output row into layer 1
    credit_first = traffic.credits[0] > 0;
    if (credit_first) traffic.push_row(0);
    traffic.push_row(1);
    if (!credit_first) traffic.push_row(0);
    while (traffic.rows_done[1] == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (traffic.rows_done[1] == 0) fail($sformatf("the layer 1 row did not enter in %0d cycles", waited));
    else $display("NOTE the layer 1 row was written %0d cycles after it was queued", waited);

    // Consumer 1 releases rows 0 to 3
    traffic.read(0, 0, 0, 3, 0, 0, 1, 1);
    waited = 0;
    while (model.resident[model.physical(0, 0)] && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    free_edge = model.edge_count;
    for (int k = 1; k < 4; k++) traffic.read(0, 0, k, 0, 0, 0, 1, 1);
    wait_idle();
    traffic.read(1, 1, 0, 0, 0, 0, 0, 1);
    wait_idle();
    waited = 0;
    while (model.counts_owed() && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    cycles(2);
    watch_credits = 0;

    // Layer 0 counts
    foreach (layer0_count_edges[i]) begin
      total += layer0_count_values[i];
      if (layer0_count_edges[i] < free_edge) early += layer0_count_values[i];
      if (layer0_count_values[i] > most) most = layer0_count_values[i];
      if (i < 6) summary = {summary, $sformatf(" %0d at edge %0d,", layer0_count_values[i], layer0_count_edges[i] - free_edge)};
    end
    $display("NOTE layer 0 counted %0d rows at %0d edges, at most %0d at one edge, %0d before row 0 was freed", total,
             layer0_count_edges.size(), most, early);
    $display("NOTE first layer 0 counts from the free of row 0:%s", summary);
    $display("NOTE sequencer credits stayed within %0d to %0d for layer 0 and %0d to %0d for layer 1, longest held write %0d cycles",
             credit_low[0], credit_high[0], credit_low[1], credit_high[1], longest_hold);
    if (early != 0) fail($sformatf("%0d layer 0 rows were counted before row 0 was freed", early));
    if (layer0_count_edges.size() == 0 || layer0_count_edges[0] != free_edge || layer0_count_values[0] != 1) begin
      fail("row 0 was not counted alone at the edge that freed it");
    end
    if (total != RESIDENT_ROWS + 1) fail($sformatf("layer 0 counted %0d rows, expected %0d", total, RESIDENT_ROWS + 1));
    if (most > 2) fail($sformatf("layer 0 counted %0d rows at one edge", most));
    if (longest_hold >= 4000) fail($sformatf("the block held a write for %0d cycles", longest_hold));
    if (model.any_resident()) fail("rows are still resident after the mask change case");
    check_status("STATUS after the mask change case");
    check_legal("after the mask change case");
  endtask

  // TWO ROWS COUNTED AT ONE EDGE
  // Layer L belongs to consumer L alone, and its slots run from 0 in each
  // layer. Edges are counted from 1 at the first transfer of each case. With
  // no write or sub-bank conflict, a release is counted two edges after its
  // transfer and a row completed under an empty mask two edges after its
  // last word.
  function automatic int rows_counted(int layer);
    return credit_seen[layer][1] + 2 * credit_seen[layer][2] + 3 * credit_seen[layer][3];
  endfunction

  task automatic set_layer_mask(int layer, bit [3:0] mask);
    bit [15:0] value = apb_config;
    value[4*layer +: 4] = mask;
    set_config(value);
  endtask

  // Bit k-1 of each pattern is edge k, and counts[k-1] is the layer's count
  // after edge k. Every other layer must count nothing in the window.
  task automatic check_counts(input string label, input int layer, input int base, input bit [7:0] writes, input bit [7:0] port0,
                              input bit [7:0] port1, input int counts [8]);
    string seen = "";
    wait_edge(base + 9);
    trace_last = -1;
    for (int k = 1; k <= 8; k++) begin
      int e = base + k;
      if (trace_write[e] != writes[k - 1] || trace_request[0][e] != port0[k - 1] || trace_request[1][e] != port1[k - 1]) begin
        fail($sformatf("layer %0d, %s: the transfers at edge %0d were not the planned ones", layer, label, k));
      end
      for (int l = 0; l < 4; l++) begin
        int expected = l == layer ? counts[k - 1] : 0;
        if (trace_credits[e][2*l +: 2] != expected) begin
          fail($sformatf("layer %0d, %s: cr_count[%0d:%0d] is %0d after edge %0d, expected %0d", layer, label, 2 * l + 1, 2 * l,
                         trace_credits[e][2*l +: 2], k, expected));
        end
      end
      seen = {seen, $sformatf(" %0d", trace_credits[e][2*layer +: 2])};
    end
    $display("NOTE layer %0d, %s: counted%s", layer, label, seen);
  endtask

  task automatic credit_cases(int layer);
    int consumer = layer;
    int base;
    int counted_before;
    if (traffic.rows_done[layer] != 0 || model.slot_pointer[layer] != 0) fail($sformatf("layer %0d did not start from slot 0", layer));

    // Port 1 frees slot 1 with slot 0, three rows owed
    for (int k = 0; k < 3; k++) traffic.push_row(layer);
    wait_idle();
    start_trace(base, 8, 0);
    traffic.read(0, layer, 0, 0, 0, 0, consumer, 1);
    traffic.read(1, layer, 1, 1, 0, 0, consumer, 1);
    traffic.read(0, layer, 2, 2, 0, 0, consumer, 1);
    check_counts("slot 1 on port 1 with slot 0", layer, base, 8'b0, 8'b011, 8'b001, '{0, 0, 2, 1, 0, 0, 0, 0});

    // Port 1 frees slots 4 and 6 with slots 3 and 5, four rows owed
    for (int k = 0; k < 4; k++) traffic.push_row(layer);
    wait_idle();
    start_trace(base, 8, 0);
    traffic.read(0, layer, 3, 3, 0, 0, consumer, 1);
    traffic.read(1, layer, 4, 0, 0, 0, consumer, 1);
    traffic.read(0, layer, 5, 1, 0, 0, consumer, 1);
    traffic.read(1, layer, 6, 2, 0, 0, consumer, 1);
    check_counts("slots 4 and 6 on port 1 with slots 3 and 5", layer, base, 8'b0, 8'b011, 8'b011, '{0, 0, 2, 2, 0, 0, 0, 0});

    // Port 0 frees slot 8 with slot 7, three rows owed. The release of slot
    // 7 on port 1 waits for the read of it on port 0, which lets the next
    // release on port 0 catch it up.
    for (int k = 0; k < 3; k++) traffic.push_row(layer);
    wait_idle();
    start_trace(base, 8, 0);
    traffic.read(0, layer, 7, 3, 0, 0, consumer, 0);
    traffic.read(1, layer, 7, 0, 0, 0, consumer, 1);
    traffic.read(0, layer, 8, 1, 0, 0, consumer, 1);
    traffic.read(0, layer, 9, 2, 0, 0, consumer, 1);
    check_counts("slot 8 on port 0 with slot 7", layer, base, 8'b0, 8'b0111, 8'b0001, '{0, 0, 0, 2, 1, 0, 0, 0});

    // Port 0 frees slot 11 with slot 10, then port 1 slot 13 with slot 12,
    // four rows owed
    for (int k = 0; k < 4; k++) traffic.push_row(layer);
    wait_idle();
    start_trace(base, 8, 0);
    traffic.read(0, layer, 10, 0, 0, 0, consumer, 0);
    traffic.read(1, layer, 10, 1, 0, 0, consumer, 1);
    traffic.read(0, layer, 11, 2, 0, 0, consumer, 1);
    traffic.read(0, layer, 12, 3, 0, 0, consumer, 1);
    traffic.read(1, layer, 13, 0, 0, 0, consumer, 1);
    check_counts("slot 11 on port 0 with slot 10", layer, base, 8'b0, 8'b0111, 8'b0101, '{0, 0, 0, 2, 2, 0, 0, 0});

    // Slots 15 and 16 complete under an empty mask behind slot 14
    traffic.push_row(layer);
    wait_idle();
    set_layer_mask(layer, 0);
    counted_before = rows_counted(layer);
    traffic.push_row(layer);
    traffic.push_row(layer);
    wait_idle();
    if (rows_counted(layer) != counted_before) fail($sformatf("layer %0d: slots 15 and 16 were counted ahead of slot 14", layer));
    start_trace(base, 8, 0);
    traffic.read(1, layer, 14, 1, 0, 0, consumer, 1);
    check_counts("slot 14 on port 1 with slots 15 and 16 freed", layer, base, 8'b0, 8'b0, 8'b1, '{0, 0, 2, 1, 0, 0, 0, 0});
    set_layer_mask(layer, 4'(1 << consumer));

    // Slot 18 completes under an empty mask at the edge that frees slot 17
    traffic.push_row(layer);
    wait_idle();
    set_layer_mask(layer, 0);
    for (int w = 0; w < 3; w++) traffic.push_write(layer, 0);
    wait_idle();
    start_trace(base, 8, 0);
    traffic.push_write(layer, 0);
    traffic.read(0, layer, 17, 2, 0, 0, consumer, 1);
    check_counts("slot 18 completed with slot 17 freed on port 0", layer, base, 8'b1, 8'b1, 8'b0, '{0, 0, 2, 0, 0, 0, 0, 0});
    set_layer_mask(layer, 4'(1 << consumer));

    // Slots 20 to 22 complete under an empty mask behind slot 19
    traffic.push_row(layer);
    wait_idle();
    set_layer_mask(layer, 0);
    counted_before = rows_counted(layer);
    for (int k = 0; k < 3; k++) traffic.push_row(layer);
    wait_idle();
    if (rows_counted(layer) != counted_before) fail($sformatf("layer %0d: slots 20 to 22 were counted ahead of slot 19", layer));
    start_trace(base, 8, 0);
    traffic.read(0, layer, 19, 3, 0, 0, consumer, 1);
    check_counts("slot 19 on port 0 with slots 20 to 22 freed", layer, base, 8'b0, 8'b1, 8'b0, '{0, 0, 2, 2, 0, 0, 0, 0});
    set_layer_mask(layer, 4'(1 << consumer));

    // Slot 24 released ahead of slot 23, then slots 23 and 25 at one edge
    for (int k = 0; k < 3; k++) traffic.push_row(layer);
    wait_idle();
    start_trace(base, 8, 0);
    traffic.read(0, layer, 24, 0, 0, 0, consumer, 1);
    check_counts("slot 24 released ahead of slot 23", layer, base, 8'b0, 8'b1, 8'b0, '{0, 0, 0, 0, 0, 0, 0, 0});
    start_trace(base, 8, 0);
    traffic.read(0, layer, 23, 1, 0, 0, consumer, 1);
    traffic.read(1, layer, 25, 2, 0, 0, consumer, 1);
    check_counts("slots 23 and 25 with slot 24 freed", layer, base, 8'b0, 8'b1, 8'b1, '{0, 0, 2, 1, 0, 0, 0, 0});
  endtask

  // A consumer that skips the rows of an empty mask, or releases out of
  // slot order, sets err_order and nothing else.
  task automatic test_credit_pairs();
    bring_up();
    set_config(16'h8421);
    for (int l = 0; l < 4; l++) credit_cases(l);
    wait_idle();

    // Credits against rows freed
    for (int l = 0; l < 4; l++) begin
      if (rows_counted(l) != traffic.rows_done[l]) fail($sformatf("layer %0d counted %0d rows of %0d freed", l, rows_counted(l), traffic.rows_done[l]));
      if (traffic.credits[l] != RESIDENT_ROWS) fail($sformatf("the sequencer holds %0d credits for layer %0d", traffic.credits[l], l));
    end
    if (model.any_resident()) fail("rows are still resident after the credit cases");
    check_misuse("after the credit cases", 4'b1000);
    clear_errors();
  endtask

  // Both resets, as at power-up, between the tests of one run
  task automatic restart_block();
    stop_traffic();
    traffic.drain_writes = 0;
    traffic.pause_writes = 0;
    traffic.write_layers = 4'hF;
    traffic.write_idle_pct = 0;
    traffic.read_idle_pct = 0;
    traffic.ready_mode = 0;
    traffic.ready_pct = 100;
    traffic.ready_in_phase = 0;
    test_mode = 0;
    measure_latency = 0;
    window_first_write = -1;
    window_edge = -1;
    config_loads = 0;
    for (int l = 0; l < 4; l++) begin
      for (int v = 0; v < 4; v++) credit_seen[l][v] = 0;
    end
    rst_n = 0;
    presetn = 0;
    apb_config = 0;
  endtask

  // MAIN
  // A run may name several tests, separated by commas.
  initial begin
    string tests [$];
    string run_name;
    int start = 0;
    for (int l = 0; l < 4; l++) begin
      for (int v = 0; v < 4; v++) credit_seen[l][v] = 0;
    end
    #0;
    void'($urandom(seed));
    run_name = test_name;
    $display("NOTE run %s, clk period %0.3f ns", run_name, period_ns);
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[t]) begin
      if (t > 0) restart_block();
      test_name = tests[t];
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "conflicts": test_conflicts();
        "misuse": test_misuse();
        "ready_toggle": test_ready_toggle();
        "random": test_random();
        "bist": test_bist();
        "bist_fault": test_bist_fault();
        "bist_refused": test_bist_refused();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_both": test_reset_both();
        "reset_edge": test_reset_edge();
        "release_order": test_release_order();
        "mask_change": test_mask_change();
        "credit_pairs": test_credit_pairs();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      cycles(10);
    end
    test_name = run_name;

    // Limits that hold in every run
    if (model.worst_read_latency > READ_LATENCY_LIMIT) fail($sformatf("a read took %0d cycles", model.worst_read_latency));
    if (model.worst_credit_latency > CREDIT_LATENCY_LIMIT) fail($sformatf("a credit took %0d cycles", model.worst_credit_latency));
    $display("NOTE %0d edges, %0d words compared, %0d rows freed", model.edge_count, words_checked, model.rows_freed);
    if (words_checked == 0) fail("no returned word was compared");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
