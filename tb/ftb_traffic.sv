`timescale 1ns/1ps

package ftb_traffic_pkg;

  import ftb_model_pkg::*;

  localparam int HISTORY = 4096;   // rows of one layer remembered by the sequencer

  typedef struct {
    bit [1:0] layer;
    word_t    data;
    bit       ignore_credit;
    int       after_edge;
  } write_item_t;

  typedef struct {
    request_t request;
    int       need_layer;
    int       need_rows;
    int       after_writes;
    int       stream_layer;
    int       stream_consumer;
  } read_item_t;

  class ftb_traffic;

    ftb_model model;

    // ITEMS
    write_item_t write_queue [$];
    read_item_t read_queue0 [$];
    read_item_t read_queue1 [$];
    bit write_held;
    write_item_t write_item;
    bit read_held [2];
    read_item_t read_item [2];
    bit rd_ready [2];

    // SEQUENCER STATE
    int write_transfers;
    int rows_done [4];
    int credits [4];
    bit [1:0] next_word [4];
    bit [3:0] row_masks [4][HISTORY];
    int last_word_edge [4];
    int stream_row [4][4];
    int stream_left [4][4];
    int stream_port [4][4];
    bit release_pending [4][4];
    int release_edge [4][4];
    int hammer_released;

    // KNOBS
    bit random_writes;
    bit random_reads;
    bit hammer;
    bit drain_writes;
    bit pause_writes;
    bit [3:0] write_layers;
    int write_idle_pct;
    int read_idle_pct;
    int ready_mode;   // 0 high, 1 toggling, 2 random, 3 low, 4 pattern
    int ready_pct;
    bit ready_in_phase;
    bit [15:0] ready_pattern [2];

    function new(ftb_model model);
      this.model = model;
      random_writes = 0;
      random_reads = 0;
      hammer = 0;
      drain_writes = 0;
      pause_writes = 0;
      write_layers = 4'hF;
      write_idle_pct = 0;
      read_idle_pct = 0;
      ready_mode = 0;
      ready_pct = 100;
      ready_in_phase = 0;
      ready_pattern[0] = '1;
      ready_pattern[1] = '1;
      rd_ready[0] = 0;
      rd_ready[1] = 0;
      write_item = '{default: 0};
      read_item[0] = '{default: 0};
      read_item[1] = '{default: 0};
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < HISTORY; k++) row_masks[l][k] = 0;
      end
      reset();
    endfunction

    // STATE
    function void restart();
      for (int l = 0; l < 4; l++) begin
        rows_done[l] = 0;
        credits[l] = RESIDENT_ROWS;
        next_word[l] = 0;
        last_word_edge[l] = -100;
        for (int c = 0; c < 4; c++) begin
          stream_row[l][c] = 0;
          stream_left[l][c] = 0;
          stream_port[l][c] = 0;
          release_pending[l][c] = 0;
          release_edge[l][c] = -100;
        end
      end
      hammer_released = 0;
    endfunction

    function void reset();
      restart();
      write_transfers = 0;
      write_queue.delete();
      read_queue0.delete();
      read_queue1.delete();
      write_held = 0;
      read_held[0] = 0;
      read_held[1] = 0;
    endfunction

    function bit quiet();
      return !write_held && !read_held[0] && !read_held[1] && write_queue.size() == 0 && read_queue0.size() == 0 &&
             read_queue1.size() == 0;
    endfunction

    // DIRECTED ITEMS
    function word_t random_word();
      word_t value;
      for (int i = 0; i < 32; i++) value[32*i +: 32] = $urandom;
      return value;
    endfunction

    function request_t make_request(int layer, int row, int word, int shift, bit join_slice, int consumer, bit last);
      request_t q;
      q = '{default: 0};
      q.valid = 1;
      q.layer = 2'(layer);
      q.row = 6'(row);
      q.word = 2'(word);
      q.shift = 4'(shift);
      q.join_slice = join_slice;
      q.consumer = 2'(consumer);
      q.release_row = last;
      return q;
    endfunction

    function void push_write(int layer, bit ignore_credit);
      write_item_t item;
      item.layer = 2'(layer);
      item.data = random_word();
      item.ignore_credit = ignore_credit;
      item.after_edge = -1;
      write_queue.push_back(item);
    endfunction

    // A write without a credit, taken no earlier than the given edge
    function void push_write_at(int layer, int after_edge);
      write_item_t item;
      item.layer = 2'(layer);
      item.data = random_word();
      item.ignore_credit = 1;
      item.after_edge = after_edge;
      write_queue.push_back(item);
    endfunction

    function void push_row(int layer);
      for (int w = 0; w < 4; w++) push_write(layer, 0);
    endfunction

    // The item waits until the layer has completed need_rows rows and until
    // after_writes words were written, whichever of them is set.
    function void push_read(int port, request_t q, int need_layer, int need_rows, int after_writes);
      read_item_t item;
      item.request = q;
      item.need_layer = need_layer;
      item.need_rows = need_rows;
      item.after_writes = after_writes;
      item.stream_layer = -1;
      item.stream_consumer = -1;
      if (port == 0) read_queue0.push_back(item);
      else read_queue1.push_back(item);
    endfunction

    function void read(int port, int layer, int row, int word, int shift, bit join_slice, int consumer, bit last);
      push_read(port, make_request(layer, row, word, shift, join_slice, consumer, last), -1, 0, -1);
    endfunction

    // Row index counts the rows of the layer since reset or BIST.
    function void read_row(int port, int layer, int index, int word, int shift, bit join_slice, int consumer, bit last);
      push_read(port, make_request(layer, index % RESIDENT_ROWS, word, shift, join_slice, consumer, last), layer, index + 1, -1);
    endfunction

    // RANDOM TRAFFIC
    function bit release_ok(int layer, int consumer);
      return !release_pending[layer][consumer] && model.edge_count - release_edge[layer][consumer] >= 4;
    endfunction

    // Rows whose mask leaves the consumer out are skipped.
    function void stream_skip(int l, int c);
      while (stream_row[l][c] < rows_done[l] && stream_left[l][c] == 0 && !row_masks[l][stream_row[l][c] % HISTORY][c]) begin
        stream_row[l][c]++;
      end
    endfunction

    function bit streams_caught_up();
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 4; c++) begin
          stream_skip(l, c);
          if (stream_row[l][c] < rows_done[l] || stream_left[l][c] != 0 || release_pending[l][c]) return 0;
        end
        if (next_word[l] != 0) return 0;
      end
      return 1;
    endfunction

    function void adopt();
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 4; c++) begin
          stream_row[l][c] = rows_done[l];
          stream_left[l][c] = 0;
          release_pending[l][c] = 0;
        end
      end
    endfunction

    function bit generate_write(output write_item_t item);
      int candidates [$];
      for (int l = 0; l < 4; l++) begin
        if (next_word[l] != 0) candidates.push_back(l);
        else if (write_layers[l] && !drain_writes && credits[l] > 0) candidates.push_back(l);
      end
      if (candidates.size() == 0) return 0;
      item.layer = 2'(candidates[$urandom_range(candidates.size() - 1)]);
      item.data = random_word();
      item.ignore_credit = 0;
      item.after_edge = -1;
      return 1;
    endfunction

    // Every consumer reads the rows of a layer in slot order, all reads of one
    // row on one port, the last of them with release. A release waits four
    // edges after the previous one of its consumer and layer was taken, so
    // the two are granted in that order even when the ports differ.
    function bit generate_read(int port, output read_item_t item);
      int choice_layer [$];
      int choice_consumer [$];
      int pick;
      int l;
      int c;
      bit last;
      for (int ll = 0; ll < 4; ll++) begin
        for (int cc = 0; cc < 4; cc++) begin
          stream_skip(ll, cc);
          if (stream_row[ll][cc] >= rows_done[ll]) continue;
          if (stream_left[ll][cc] != 0 && stream_port[ll][cc] != port) continue;
          if (stream_left[ll][cc] <= 1 && !release_ok(ll, cc)) continue;
          choice_layer.push_back(ll);
          choice_consumer.push_back(cc);
        end
      end
      if (choice_layer.size() == 0) return 0;
      pick = $urandom_range(choice_layer.size() - 1);
      l = choice_layer[pick];
      c = choice_consumer[pick];
      if (stream_left[l][c] == 0) begin
        stream_left[l][c] = 1 + $urandom_range(3);
        stream_port[l][c] = port;
      end
      last = stream_left[l][c] == 1;
      item.request = make_request(l, stream_row[l][c] % RESIDENT_ROWS, $urandom_range(3),
                                  $urandom_range(1) != 0 ? $urandom_range(15) : 0, $urandom_range(1) != 0, c, last);
      item.need_layer = -1;
      item.need_rows = 0;
      item.after_writes = -1;
      item.stream_layer = l;
      item.stream_consumer = c;
      stream_left[l][c]--;
      if (last) begin
        release_pending[l][c] = 1;
        stream_row[l][c]++;
      end
      return 1;
    endfunction

    // Three requesters on one sub-bank: both ports read the sub-bank of the
    // write, and each new layer-0 row is released by the first free port.
    // Port 0 stays free over the last two words of a row, so that it can
    // request the row in the cycle after its last word.
    function bit generate_hammer_read(int port, output read_item_t item);
      int subbank;
      int layer;
      int row;
      item.need_layer = -1;
      item.need_rows = 0;
      item.after_writes = -1;
      item.stream_layer = -1;
      item.stream_consumer = -1;
      if (hammer_released < rows_done[0] && release_ok(0, 1)) begin
        item.request = make_request(0, hammer_released % RESIDENT_ROWS, $urandom_range(3), $urandom_range(15),
                                    $urandom_range(1) != 0, 1, 1);
        item.stream_layer = 0;
        item.stream_consumer = 1;
        release_pending[0][1] = 1;
        hammer_released++;
        return 1;
      end
      if (port == 0 && write_held && next_word[write_item.layer] >= 2) return 0;
      subbank = write_held ? (rows_done[write_item.layer] % RESIDENT_ROWS) % 4 : $urandom_range(3);
      if ($urandom_range(4) == 0) subbank = (subbank + 1) % 4;
      layer = 1 + $urandom_range(2);
      row = subbank + 4 * $urandom_range(1);
      item.request = make_request(layer, row, $urandom_range(3), $urandom_range(15), $urandom_range(1) != 0, 0, 0);
      return 1;
    endfunction

    // INPUTS FOR THE NEXT EDGE
    function bit read_gate_open(read_item_t item);
      if (item.need_layer >= 0 && rows_done[item.need_layer] < item.need_rows) return 0;
      if (item.after_writes >= 0 && write_transfers < item.after_writes) return 0;
      return 1;
    endfunction

    function bit write_gate_open(write_item_t item);
      if (pause_writes) return 0;
      if (item.after_edge >= 0 && model.edge_count + 1 < item.after_edge) return 0;
      if (next_word[item.layer] == 0 && credits[item.layer] <= 0 && !item.ignore_credit) return 0;
      return 1;
    endfunction

    function void decide(int cycle);
      if (!write_held) begin
        if (write_queue.size() > 0) begin
          if (write_gate_open(write_queue[0])) begin
            write_item = write_queue.pop_front();
            write_held = 1;
          end
        end else if (random_writes && !pause_writes && $urandom_range(99) >= write_idle_pct) begin
          write_held = generate_write(write_item);
        end
      end

      for (int n = 0; n < 2; n++) begin
        if (!read_held[n]) begin
          if ((n == 0 ? read_queue0.size() : read_queue1.size()) > 0) begin
            read_item_t head = n == 0 ? read_queue0[0] : read_queue1[0];
            if (read_gate_open(head)) begin
              read_item[n] = head;
              read_held[n] = 1;
              if (n == 0) void'(read_queue0.pop_front());
              else void'(read_queue1.pop_front());
            end
          end else if (hammer) begin
            read_held[n] = generate_hammer_read(n, read_item[n]);
          end else if (random_reads && $urandom_range(99) >= read_idle_pct) begin
            read_held[n] = generate_read(n, read_item[n]);
          end
        end
        case (ready_mode)
          0: rd_ready[n] = 1;
          1: rd_ready[n] = ready_in_phase ? cycle[0] : cycle[0] ^ n[0];
          2: rd_ready[n] = $urandom_range(99) < ready_pct;
          4: rd_ready[n] = ready_pattern[n][cycle % 16];
          default: rd_ready[n] = 0;
        endcase
      end
    endfunction

    // TRANSFERS
    function void wrote(int next_edge);
      int l = write_item.layer;
      if (next_word[l] == 0) credits[l]--;
      if (next_word[l] == 3) begin
        row_masks[l][rows_done[l] % HISTORY] = model.masks[l];
        rows_done[l]++;
        last_word_edge[l] = next_edge;
      end
      next_word[l]++;
      write_transfers++;
      write_held = 0;
    endfunction

    function void requested(int n, int next_edge);
      request_t q = read_item[n].request;
      if (q.release_row && read_item[n].stream_layer >= 0) begin
        release_pending[q.layer][q.consumer] = 0;
        release_edge[q.layer][q.consumer] = next_edge;
      end
      read_held[n] = 0;
    endfunction

    function void credit(bit [7:0] count);
      for (int l = 0; l < 4; l++) credits[l] += int'(count[2*l +: 2]);
    endfunction

  endclass

endpackage
