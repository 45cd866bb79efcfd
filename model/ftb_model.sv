`timescale 1ns/1ps

package ftb_model_pkg;

  localparam int RESIDENT_ROWS = 64;
  localparam int LAYERS = 4;
  localparam int ROWS = LAYERS * RESIDENT_ROWS;
  localparam int RETURN_DEPTH = 8;
  localparam int GRANT_TO_RETURN = 3;   // grant edge E1 to return buffer push E4
  localparam int DRAIN_LIMIT = 64;

  typedef bit [1023:0] word_t;

  typedef struct {
    bit       valid;
    bit [1:0] layer;
    bit [5:0] row;
    bit [1:0] word;
    bit [3:0] shift;
    bit       join_slice;
    bit [1:0] consumer;
    bit       release_row;
    int       accepted;   // edge of the request transfer
    bit       unwritten;  // transferred at the edge of its row's last word
    bit       defers;     // release waiting for the other port's older read of its row
  } request_t;

  typedef struct {
    bit       valid;
    bit [1:0] layer;
    bit [1:0] word;
    bit [5:0] slot;
    word_t    data;
  } write_t;

  typedef struct {
    int       due;
    word_t    raw;
    bit       known;
    bit [3:0] shift;
    bit       join_slice;
    int       accepted;
    int       row;
  } flight_t;

  typedef struct {
    word_t data;
    bit    known;
    int    accepted;
    int    row;
  } return_t;

  typedef struct {
    int row;
    int accepted;   // request edge of the freeing read, or -1 for a row completed under an empty mask
  } free_t;

  typedef struct {
    int edge_index;
    int row;
    int word;
  } landing_t;

  // Lane b of the result is bytes [16-s, 32-s) of the sequence P, W.
  function automatic word_t halo_align(word_t raw, word_t previous, bit [3:0] shift, bit join_slice);
    word_t result;
    for (int lane = 0; lane < 8; lane++) begin
      bit [255:0] sequence_bytes;
      sequence_bytes[127:0] = join_slice ? previous[lane*128 +: 128] : 128'b0;
      sequence_bytes[255:128] = raw[lane*128 +: 128];
      result[lane*128 +: 128] = sequence_bytes[(16 - int'(shift)) * 8 +: 128];
    end
    return result;
  endfunction

  class ftb_model;

    // CONTROL
    bit run;
    bit config_loaded;
    bit [3:0] masks [LAYERS];
    bit bist_blocked;
    bit bist_done;
    bit bist_pass;
    bit bist_refused;
    bit [31:0] bist_fail;
    int bist_started;
    int drained_at;

    // WRITE STAGE
    write_t write_head;
    bit [1:0] word_pointer [LAYERS];
    bit [5:0] slot_pointer [LAYERS];

    // READ PORTS
    request_t read_head [2];
    int outstanding [2];
    flight_t flights0 [$];
    flight_t flights1 [$];
    return_t returns0 [$];
    return_t returns1 [$];
    word_t previous [2];
    bit previous_known [2];

    // ARBITRATION
    int pointer [4];
    int next_pointer [4];
    bit grant_write;
    bit grant_read [2];
    int last_grant [2];   // edge of each port's latest read grant

    // SCOREBOARD
    bit resident [ROWS];
    bit [3:0] consumers [ROWS];
    free_t frees [$];
    bit [7:0] credit_count;
    int last_release [LAYERS][LAYERS];

    // CREDITS
    int count_slot [LAYERS];         // oldest completed slot not yet counted
    int owed [LAYERS];               // completed rows not yet counted
    int freed_accepted [ROWS];       // request edge of the read that freed the row, -1 for an empty mask
    int counted_accepted [LAYERS];   // latest such edge among the counted rows

    // MEMORY
    bit [31:0] stuck_memories;   // bit 4b+m: memory m of bank b reads bit 5 of its lane as 1
    bit read_bypass;             // test mode, in which the collars return their data inputs
    word_t memory [ROWS][4];
    bit known [ROWS][4];
    landing_t landings [$];

    // MISUSE
    bit err_unwritten;
    bit err_release;
    bit err_range;
    bit err_order;

    // FIGURES
    int edge_count;
    int worst_read_latency;
    int worst_credit_latency;
    int reads_returned;
    int rows_freed;

    function new();
      edge_count = 0;
      stuck_memories = 0;
      read_bypass = 0;
      worst_read_latency = 0;
      worst_credit_latency = 0;
      reads_returned = 0;
      rows_freed = 0;
      write_head = '{default: 0};
      for (int r = 0; r < ROWS; r++) begin
        for (int w = 0; w < 4; w++) begin
          memory[r][w] = '0;
          known[r][w] = 0;
        end
      end
      bist_blocked = 0;
      reset();
    endfunction

    function automatic int physical(bit [1:0] layer, int slot);
      return (int'(layer) * RESIDENT_ROWS + slot) % ROWS;
    endfunction

    // CORE RESET
    // Memory keeps its contents, except words whose write may have been cut
    // short by the reset, and everything once a BIST run was under way.
    function void reset();
      foreach (landings[i]) begin
        if (landings[i].edge_index >= edge_count - 2) known[landings[i].row][landings[i].word] = 0;
      end
      landings.delete();
      if (bist_blocked) forget_memory();
      run = 0;
      config_loaded = 0;
      bist_blocked = 0;
      bist_done = 0;
      bist_pass = 0;
      bist_refused = 0;
      bist_fail = 0;
      bist_started = 0;
      drained_at = -1;
      write_head = '{default: 0};
      for (int l = 0; l < LAYERS; l++) begin
        masks[l] = 0;
        word_pointer[l] = 0;
        slot_pointer[l] = 0;
        for (int c = 0; c < LAYERS; c++) last_release[l][c] = RESIDENT_ROWS - 1;
      end
      for (int n = 0; n < 2; n++) begin
        read_head[n] = '{default: 0};
        last_grant[n] = -1;
        outstanding[n] = 0;
        previous[n] = '0;
        previous_known[n] = 1;
      end
      flights0.delete();
      flights1.delete();
      returns0.delete();
      returns1.delete();
      for (int s = 0; s < 4; s++) pointer[s] = 0;
      for (int r = 0; r < ROWS; r++) begin
        resident[r] = 0;
        consumers[r] = 0;
      end
      frees.delete();
      credit_count = 0;
      clear_counts();
      err_unwritten = 0;
      err_release = 0;
      err_range = 0;
      err_order = 0;
      arbitrate();
    endfunction

    function void clear_counts();
      for (int l = 0; l < LAYERS; l++) begin
        count_slot[l] = 0;
        owed[l] = 0;
        counted_accepted[l] = -1;
      end
    endfunction

    function void forget_memory();
      for (int r = 0; r < ROWS; r++) begin
        for (int w = 0; w < 4; w++) known[r][w] = 0;
      end
    endfunction

    function void start_run();
      run = 1;
    endfunction

    function void load_config(bit [15:0] value);
      config_loaded = 1;
      set_masks(value);
    endfunction

    function void set_masks(bit [15:0] value);
      for (int l = 0; l < LAYERS; l++) masks[l] = value[4*l +: 4];
    endfunction

    function void clear_errors();
      err_unwritten = 0;
      err_release = 0;
      err_range = 0;
      err_order = 0;
    endfunction

    // ELIGIBILITY AND ARBITRATION
    function bit write_eligible();
      return write_head.valid && !resident[physical(write_head.layer, write_head.slot)];
    endfunction

    function bit read_eligible(int n);
      request_t q = read_head[n];
      bit waits = write_head.valid && write_head.word == 3 && write_head.layer == q.layer && write_head.slot == q.row;
      return q.valid && !waits;
    endfunction

    function void arbitrate();
      bit requested [3];
      int subbank [3];
      requested[0] = write_eligible();
      subbank[0] = physical(write_head.layer, write_head.slot) % 4;
      for (int n = 0; n < 2; n++) begin
        requested[n + 1] = read_eligible(n) && !read_head[n].defers;
        subbank[n + 1] = physical(read_head[n].layer, read_head[n].row) % 4;
      end
      grant_write = 0;
      grant_read[0] = 0;
      grant_read[1] = 0;
      for (int s = 0; s < 4; s++) begin
        int count = 0;
        int winner = -1;
        bit waiting;
        bit keep;
        next_pointer[s] = pointer[s];
        for (int k = 0; k < 3; k++) begin
          int candidate = (pointer[s] + k) % 3;
          if (requested[candidate] && subbank[candidate] == s) begin
            count++;
            if (winner < 0) winner = candidate;
          end
        end
        if (winner == 0) grant_write = 1;
        if (winner == 1) grant_read[0] = 1;
        if (winner == 2) grant_read[1] = 1;

        // A deferring release counts as a requester of its sub-bank, so any
        // grant there moves the pointer. Port 0 deferring with the pointer on
        // it keeps its turn.
        waiting = 0;
        for (int n = 0; n < 2; n++) if (read_head[n].valid && read_head[n].defers && subbank[n + 1] == s) waiting = 1;
        keep = read_head[0].valid && read_head[0].defers && subbank[1] == s && pointer[s] == 1;
        if ((count >= 2 || (waiting && count >= 1)) && !keep) next_pointer[s] = (winner + 1) % 3;
      end
    endfunction

    // PREDICTED OUTPUTS
    function bit rq_ready(int n);
      return run && !bist_blocked && (!read_head[n].valid || grant_read[n]) && outstanding[n] < RETURN_DEPTH;
    endfunction

    function bit wr_ready();
      return run && config_loaded && !bist_blocked && (!write_head.valid || grant_write);
    endfunction

    function int returns_waiting(int n);
      return n == 0 ? returns0.size() : returns1.size();
    endfunction

    function bit push_due(int n);
      if (n == 0) return flights0.size() > 0 && flights0[0].due <= edge_count + 1;
      return flights1.size() > 0 && flights1[0].due <= edge_count + 1;
    endfunction

    function bit rd_valid(int n);
      return returns_waiting(n) > 0;
    endfunction

    function return_t rd_head(int n);
      return n == 0 ? returns0[0] : returns1[0];
    endfunction

    function bit [7:0] cr_count();
      return credit_count;
    endfunction

    function bit [31:0] status();
      bit [31:0] value = 0;
      value[0] = run;
      value[1] = config_loaded;
      value[2] = bist_blocked;
      value[3] = bist_done;
      value[4] = bist_pass;
      value[5] = bist_refused;
      value[8] = err_unwritten;
      value[9] = err_release;
      value[10] = err_range;
      value[11] = err_order;
      return value;
    endfunction

    function bit idle();
      return !write_head.valid && !read_head[0].valid && !read_head[1].valid && flights0.size() == 0 &&
             flights1.size() == 0 && returns0.size() == 0 && returns1.size() == 0 && frees.size() == 0;
    endfunction

    function bit counts_owed();
      for (int l = 0; l < LAYERS; l++) if (owed[l] != 0) return 1;
      return 0;
    endfunction

    // The BIST drain also waits for every completed row to be counted.
    function bit drained();
      return idle() && !counts_owed();
    endfunction

    function bit any_resident();
      foreach (resident[r]) if (resident[r]) return 1;
      return 0;
    endfunction

    function int resident_count(bit [1:0] layer);
      int count = 0;
      for (int s = 0; s < RESIDENT_ROWS; s++) count += resident[physical(layer, s)];
      return count;
    endfunction

    // READ GRANT
    function void grant_read_port(int n, ref free_t next_frees [$]);
      request_t q = read_head[n];
      int r = physical(q.layer, q.row);
      flight_t f;
      f.due = edge_count + GRANT_TO_RETURN;
      f.raw = memory[r][q.word];
      for (int b = 0; b < 8; b++) if (stuck_memories[4*b + r % 4]) f.raw[128*b + 5] = 1;
      f.known = known[r][q.word] && !read_bypass;
      f.shift = q.shift;
      f.join_slice = q.join_slice;
      f.accepted = q.accepted;
      f.row = r;
      if (n == 0) flights0.push_back(f);
      else flights1.push_back(f);
      if (q.row >= RESIDENT_ROWS) begin
        err_range = 1;
      end else begin
        if (!resident[r] || q.unwritten) err_unwritten = 1;
        if (q.release_row) begin
          if (int'(q.row) != (last_release[q.layer][q.consumer] + 1) % RESIDENT_ROWS) err_order = 1;
          last_release[q.layer][q.consumer] = q.row;
          if (resident[r] && consumers[r][q.consumer]) begin
            consumers[r][q.consumer] = 0;
            if (consumers[r] == 0) next_frees.push_back('{row: r, accepted: q.accepted});
          end else begin
            err_release = 1;
          end
        end
      end
      read_head[n].valid = 0;
      read_head[1 - n].defers = 0;
      last_grant[n] = edge_count;
    endfunction

    function void push_returns(int n);
      flight_t f;
      return_t entry;
      forever begin
        if (n == 0) begin
          if (flights0.size() == 0 || flights0[0].due > edge_count) break;
          f = flights0.pop_front();
        end else begin
          if (flights1.size() == 0 || flights1[0].due > edge_count) break;
          f = flights1.pop_front();
        end
        entry.data = halo_align(f.raw, previous[n], f.shift, f.join_slice);
        entry.known = f.known && (!(f.join_slice && f.shift != 0) || previous_known[n]);
        entry.accepted = f.accepted;
        entry.row = f.row;
        previous[n] = f.raw;
        previous_known[n] = f.known;
        if (edge_count - f.accepted > worst_read_latency) worst_read_latency = edge_count - f.accepted;
        reads_returned++;
        if (n == 0) returns0.push_back(entry);
        else returns1.push_back(entry);
      end
    endfunction

    // EDGE
    function void step(bit wr_fire, bit [1:0] wr_layer, word_t wr_data,
                       bit rq0_fire, request_t rq0, bit rq1_fire, request_t rq1,
                       bit rd0_fire, bit rd1_fire);
      free_t next_frees [$];
      bit port1_first;
      int completed_row;
      edge_count++;

      // Write grant
      if (grant_write) begin
        int r = physical(write_head.layer, write_head.slot);
        memory[r][write_head.word] = write_head.data;
        known[r][write_head.word] = 1;
        landings.push_back('{edge_index: edge_count, row: r, word: write_head.word});
        while (landings.size() > 0 && landings[0].edge_index < edge_count - 2) void'(landings.pop_front());
        if (write_head.word == 3) begin
          resident[r] = 1;
          owed[write_head.layer]++;
          consumers[r] = masks[write_head.layer];
          if (masks[write_head.layer] == 0) next_frees.push_back('{row: r, accepted: -1});
        end
        write_head.valid = 0;
      end

      // Read grants, with two releases of one consumer and layer taken in slot order
      port1_first = grant_read[0] && grant_read[1] && read_head[0].release_row && read_head[1].release_row &&
                    read_head[0].layer == read_head[1].layer && read_head[0].consumer == read_head[1].consumer &&
                    int'(read_head[1].row) == (last_release[read_head[1].layer][read_head[1].consumer] + 1) % RESIDENT_ROWS;
      if (port1_first) begin
        grant_read_port(1, next_frees);
        grant_read_port(0, next_frees);
      end else begin
        if (grant_read[0]) grant_read_port(0, next_frees);
        if (grant_read[1]) grant_read_port(1, next_frees);
      end
      for (int s = 0; s < 4; s++) pointer[s] = next_pointer[s];

      // Rows whose last consumer bit cleared at the previous edge. A read
      // granted at this edge was arbitrated while its row was still resident.
      foreach (frees[i]) begin
        resident[frees[i].row] = 0;
        freed_accepted[frees[i].row] = frees[i].accepted;
        rows_freed++;
      end

      // Credits in slot order, two rows of a layer at most. A row held back
      // by an older row is timed from the later release that let it go.
      for (int l = 0; l < LAYERS; l++) begin
        int counted = 0;
        while (counted < 2 && owed[l] > 0 && !resident[physical(l, count_slot[l])]) begin
          int r = physical(l, count_slot[l]);
          if (freed_accepted[r] >= 0) begin
            if (freed_accepted[r] > counted_accepted[l]) counted_accepted[l] = freed_accepted[r];
            if (edge_count - counted_accepted[l] > worst_credit_latency) worst_credit_latency = edge_count - counted_accepted[l];
          end
          count_slot[l] = (count_slot[l] + 1) % RESIDENT_ROWS;
          owed[l]--;
          counted++;
        end
        credit_count[2*l +: 2] = 2'(counted);
      end

      // Return buffers
      if (rd0_fire && returns0.size() > 0) begin
        void'(returns0.pop_front());
        outstanding[0]--;
      end
      if (rd1_fire && returns1.size() > 0) begin
        void'(returns1.pop_front());
        outstanding[1]--;
      end
      push_returns(0);
      push_returns(1);

      // Acceptances
      completed_row = wr_fire && word_pointer[wr_layer] == 3 ? physical(wr_layer, slot_pointer[wr_layer]) : -1;
      if (wr_fire) begin
        write_head.valid = 1;
        write_head.layer = wr_layer;
        write_head.word = word_pointer[wr_layer];
        write_head.slot = slot_pointer[wr_layer];
        write_head.data = wr_data;
        if (word_pointer[wr_layer] == 3) begin
          word_pointer[wr_layer] = 0;
          slot_pointer[wr_layer] = (int'(slot_pointer[wr_layer]) + 1) % RESIDENT_ROWS;
        end else begin
          word_pointer[wr_layer]++;
        end
      end
      if (rq0_fire) begin
        read_head[0] = rq0;
        read_head[0].valid = 1;
        read_head[0].accepted = edge_count;
        read_head[0].unwritten = physical(rq0.layer, rq0.row) == completed_row;
        outstanding[0]++;
      end
      if (rq1_fire) begin
        read_head[1] = rq1;
        read_head[1].valid = 1;
        read_head[1].accepted = edge_count;
        read_head[1].unwritten = physical(rq1.layer, rq1.row) == completed_row;
        outstanding[1]++;
      end

      // A release defers to a read of its row already in the other register
      for (int n = 0; n < 2; n++) begin
        request_t other = read_head[1 - n];
        if (n == 0 ? rq0_fire : rq1_fire) begin
          read_head[n].defers = read_head[n].release_row && other.valid && !other.release_row && other.layer == read_head[n].layer &&
                                other.row == read_head[n].row;
        end
      end

      frees = next_frees;
      if (bist_blocked && drained_at < 0 && drained()) drained_at = edge_count;
      arbitrate();
    endfunction

    // BIST
    function void bist_begin();
      bist_blocked = 1;
      bist_started = edge_count;
      drained_at = drained() ? edge_count : -1;
      bist_done = 0;
      bist_pass = 0;
      bist_refused = 0;
      bist_fail = 0;
    endfunction

    function bit bist_would_run();
      if (drained_at < 0 || drained_at - bist_started > DRAIN_LIMIT) return 0;
      if (any_resident()) return 0;
      for (int l = 0; l < LAYERS; l++) if (word_pointer[l] != 0) return 0;
      return 1;
    endfunction

    function void bist_finish(bit ran, bit [31:0] failed);
      bist_blocked = 0;
      bist_done = 1;
      if (ran) begin
        bist_pass = failed == 0;
        bist_fail = failed;
        for (int l = 0; l < LAYERS; l++) begin
          word_pointer[l] = 0;
          slot_pointer[l] = 0;
          for (int c = 0; c < LAYERS; c++) last_release[l][c] = RESIDENT_ROWS - 1;
        end
        for (int r = 0; r < ROWS; r++) begin
          resident[r] = 0;
          consumers[r] = 0;
        end
        clear_counts();
        forget_memory();
      end else begin
        bist_refused = 1;
      end
      arbitrate();
    endfunction

  endclass

endpackage
