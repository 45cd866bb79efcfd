// Top level of the fused-layer tile buffer around its eight bank partitions.
module ftb_top #(
  parameter RESIDENT_ROWS = 64
) (
  input           clk,
  input           rst_n,
  input           pclk,
  input           presetn,
  input           wr_valid,
  output          wr_ready,
  input  [1:0]    wr_layer,
  input  [1023:0] wr_data,
  output          rd0_valid,
  input           rd0_ready,
  output [1023:0] rd0_data,
  output          rd1_valid,
  input           rd1_ready,
  output [1023:0] rd1_data,
  input           rq0_valid,
  output          rq0_ready,
  input  [1:0]    rq0_layer,
  input  [5:0]    rq0_row,
  input  [1:0]    rq0_word,
  input  [3:0]    rq0_shift,
  input           rq0_join,
  input  [1:0]    rq0_consumer,
  input           rq0_release,
  input           rq1_valid,
  output          rq1_ready,
  input  [1:0]    rq1_layer,
  input  [5:0]    rq1_row,
  input  [1:0]    rq1_word,
  input  [3:0]    rq1_shift,
  input           rq1_join,
  input  [1:0]    rq1_consumer,
  input           rq1_release,
  output [7:0]    cr_count,
  input           apb_psel,
  input           apb_penable,
  input           apb_pwrite,
  input  [11:0]   apb_paddr,
  input  [31:0]   apb_pwdata,
  output [31:0]   apb_prdata,
  output          apb_pready,
  output          apb_pslverr,
  input           scan_en,
  input           test_mode,
  input  [88:0]   scan_in,
  output [88:0]   scan_out
);

  // RESETS AND RUN
  wire rst;
  wire prst;
  wire run;

  ftb_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .run       (run)
  );

  ftb_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (prst),
    .run       ()
  );

  // CONTROL REGISTERS
  wire        cmd_req;
  wire [17:0] cmd_data;
  wire        cmd_ack;
  wire        cfg_pull;
  wire        snap_req;
  wire        snap_ack;
  wire [47:0] snap_data;
  wire [15:0] consumer_mask;
  wire        cfg_loaded;
  wire        bist_request;
  wire        err_clear;
  wire [15:0] status;
  wire [31:0] bist_fail;

  ftb_apb_regs u_apb_regs (
    .pclk        (pclk),
    .prst        (prst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cmd_req     (cmd_req),
    .cmd_data    (cmd_data),
    .cmd_ack     (cmd_ack),
    .cfg_pull    (cfg_pull),
    .core_run    (run),
    .snap_req    (snap_req),
    .snap_ack    (snap_ack),
    .snap_data   (snap_data)
  );

  ftb_core_regs u_core_regs (
    .clk           (clk),
    .rst           (rst),
    .cmd_req       (cmd_req),
    .cmd_data      (cmd_data),
    .cmd_ack       (cmd_ack),
    .cfg_pull      (cfg_pull),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data),
    .consumer_mask (consumer_mask),
    .cfg_loaded    (cfg_loaded),
    .bist_start    (bist_request),
    .err_clear     (err_clear),
    .status        (status),
    .bist_fail     (bist_fail)
  );

  // ISSUE PATH SIGNALS
  wire        hold;
  wire        clear_slots;
  wire [4*RESIDENT_ROWS-1:0] resident;
  wire [2:0]  free_valid;
  wire [5:0]  free_layer;
  wire [17:0] free_slot;
  wire [23:0] free_row_index;
  wire [1:0]  order_error;
  wire        room0;
  wire        room1;
  wire        write_grant;
  wire        read0_grant;
  wire        read1_grant;

  // WRITE REGISTER
  wire          write_accept;
  wire          write_valid;
  wire          write_armed;
  wire [1:0]    write_layer;
  wire [5:0]    write_slot;
  wire [1:0]    write_word;
  wire [7:0]    write_row_index;
  wire [1:0]    write_subbank;
  wire [7:0]    write_entry;
  wire [1023:0] write_data;
  wire          write_last_held;
  wire          write_last_incoming;
  wire [23:0]   write_layer_slots;
  wire          words_zero;

  ftb_write_stage #(
    .RESIDENT_ROWS (RESIDENT_ROWS)
  ) u_write_stage (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .port_open      (run & cfg_loaded & ~hold),
    .clear_slots    (clear_slots),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_layer       (wr_layer),
    .wr_data        (wr_data),
    .grant          (write_grant),
    .resident       (resident),
    .free_valid     (free_valid),
    .free_layer     (free_layer),
    .free_slot      (free_slot),
    .accept         (write_accept),
    .head_valid     (write_valid),
    .head_armed     (write_armed),
    .head_layer     (write_layer),
    .head_slot      (write_slot),
    .head_word      (write_word),
    .head_row_index (write_row_index),
    .head_subbank   (write_subbank),
    .head_entry     (write_entry),
    .head_data      (write_data),
    .last_held      (write_last_held),
    .last_incoming  (write_last_incoming),
    .layer_slots    (write_layer_slots),
    .words_zero     (words_zero)
  );

  // READ REGISTERS
  wire       read0_accept;
  wire       read0_valid;
  wire       read0_armed;
  wire [1:0] read0_layer;
  wire [5:0] read0_row;
  wire [7:0] read0_row_index;
  wire [1:0] read0_subbank;
  wire [7:0] read0_entry;
  wire [3:0] read0_shift;
  wire       read0_join;
  wire [1:0] read0_consumer;
  wire       read0_release;
  wire       read0_in_range;
  wire       read0_early;
  wire       read0_fresh;
  wire       read0_order_error;
  wire       read0_defer;

  wire       read1_accept;
  wire       read1_valid;
  wire       read1_armed;
  wire [1:0] read1_layer;
  wire [5:0] read1_row;
  wire [7:0] read1_row_index;
  wire [1:0] read1_subbank;
  wire [7:0] read1_entry;
  wire [3:0] read1_shift;
  wire       read1_join;
  wire [1:0] read1_consumer;
  wire       read1_release;
  wire       read1_in_range;
  wire       read1_early;
  wire       read1_fresh;
  wire       read1_order_error;
  wire       read1_defer;

  ftb_read_port #(
    .RESIDENT_ROWS (RESIDENT_ROWS)
  ) u_read_port0 (
    .clk                  (clk),
    .rst                  (rst),
    .port_open            (run & ~hold & room0),
    .rq_valid             (rq0_valid),
    .rq_ready             (rq0_ready),
    .rq_layer             (rq0_layer),
    .rq_row               (rq0_row),
    .rq_word              (rq0_word),
    .rq_shift             (rq0_shift),
    .rq_join              (rq0_join),
    .rq_consumer          (rq0_consumer),
    .rq_release           (rq0_release),
    .order_error          (order_error[0]),
    .grant                (read0_grant),
    .write_last_held      (write_last_held),
    .write_head_layer     (write_layer),
    .write_head_slot      (write_slot),
    .write_last_incoming  (write_last_incoming),
    .write_incoming_layer (wr_layer),
    .write_layer_slots    (write_layer_slots),
    .other_accept         (read1_accept),
    .other_rq_layer       (rq1_layer),
    .other_rq_row         (rq1_row),
    .other_rq_release     (rq1_release),
    .other_grant          (read1_grant),
    .other_head_valid     (read1_valid),
    .other_head_layer     (read1_layer),
    .other_head_row       (read1_row),
    .other_head_release   (read1_release),
    .accept               (read0_accept),
    .head_valid           (read0_valid),
    .head_armed           (read0_armed),
    .head_layer           (read0_layer),
    .head_row             (read0_row),
    .head_row_index       (read0_row_index),
    .head_subbank         (read0_subbank),
    .head_entry           (read0_entry),
    .head_shift           (read0_shift),
    .head_join            (read0_join),
    .head_consumer        (read0_consumer),
    .head_release         (read0_release),
    .head_in_range        (read0_in_range),
    .head_early           (read0_early),
    .head_fresh           (read0_fresh),
    .head_defer           (read0_defer),
    .head_order_error     (read0_order_error)
  );

  ftb_read_port #(
    .RESIDENT_ROWS (RESIDENT_ROWS)
  ) u_read_port1 (
    .clk                  (clk),
    .rst                  (rst),
    .port_open            (run & ~hold & room1),
    .rq_valid             (rq1_valid),
    .rq_ready             (rq1_ready),
    .rq_layer             (rq1_layer),
    .rq_row               (rq1_row),
    .rq_word              (rq1_word),
    .rq_shift             (rq1_shift),
    .rq_join              (rq1_join),
    .rq_consumer          (rq1_consumer),
    .rq_release           (rq1_release),
    .order_error          (order_error[1]),
    .grant                (read1_grant),
    .write_last_held      (write_last_held),
    .write_head_layer     (write_layer),
    .write_head_slot      (write_slot),
    .write_last_incoming  (write_last_incoming),
    .write_incoming_layer (wr_layer),
    .write_layer_slots    (write_layer_slots),
    .other_accept         (read0_accept),
    .other_rq_layer       (rq0_layer),
    .other_rq_row         (rq0_row),
    .other_rq_release     (rq0_release),
    .other_grant          (read0_grant),
    .other_head_valid     (read0_valid),
    .other_head_layer     (read0_layer),
    .other_head_row       (read0_row),
    .other_head_release   (read0_release),
    .accept               (read1_accept),
    .head_valid           (read1_valid),
    .head_armed           (read1_armed),
    .head_layer           (read1_layer),
    .head_row             (read1_row),
    .head_row_index       (read1_row_index),
    .head_subbank         (read1_subbank),
    .head_entry           (read1_entry),
    .head_shift           (read1_shift),
    .head_join            (read1_join),
    .head_consumer        (read1_consumer),
    .head_release         (read1_release),
    .head_in_range        (read1_in_range),
    .head_early           (read1_early),
    .head_fresh           (read1_fresh),
    .head_defer           (read1_defer),
    .head_order_error     (read1_order_error)
  );

  // ARBITER COPY
  // Same rule and same requests as the arbiter in every bank, one cycle
  // earlier, so the top knows each grant without a signal from the banks.
  ftb_subbank_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .wr_request  (write_armed),
    .wr_subbank  (write_subbank),
    .rq0_request (read0_armed),
    .rq0_subbank (read0_subbank),
    .rq0_defer   (read0_defer),
    .rq1_request (read1_armed),
    .rq1_subbank (read1_subbank),
    .rq1_defer   (read1_defer),
    .wr_grant    (write_grant),
    .rq0_grant   (read0_grant),
    .rq1_grant   (read1_grant)
  );

  // SCOREBOARD
  wire       complete = write_grant & (write_word == 2'd3);
  wire [1:0] release_valid = {read1_grant & read1_release & read1_in_range, read0_grant & read0_release & read0_in_range};
  wire [1:0] look_resident;
  wire [7:0] look_mask;
  wire       any_resident;

  ftb_row_scoreboard #(
    .RESIDENT_ROWS (RESIDENT_ROWS)
  ) u_scoreboard (
    .clk                (clk),
    .rst                (rst),
    .consumer_mask      (consumer_mask),
    .complete           (complete),
    .complete_layer     (write_layer),
    .complete_row_index (write_row_index),
    .read_row_index     ({read1_row_index, read0_row_index}),
    .release_valid      (release_valid),
    .release_consumer   ({read1_consumer, read0_consumer}),
    .free_valid         (free_valid),
    .free_row_index     (free_row_index),
    .look_resident      (look_resident),
    .look_mask          (look_mask),
    .resident           (resident),
    .any_resident       (any_resident)
  );

  // FREE AND CREDIT
  wire [3:0] write_layer_mask = consumer_mask[4*write_layer +: 4];
  wire       err_unwritten;
  wire       err_release;
  wire       err_range;
  wire       err_order;
  wire       events_pending;

  ftb_credit #(
    .RESIDENT_ROWS (RESIDENT_ROWS)
  ) u_credit (
    .clk                (clk),
    .rst                (rst),
    .run                (run),
    .clear_slots        (clear_slots),
    .err_clear          (err_clear),
    .complete           (complete),
    .complete_layer     (write_layer),
    .complete_slot      (write_slot),
    .complete_row_index (write_row_index),
    .complete_empty     (write_layer_mask == 4'd0),
    .read_grant         ({read1_grant, read0_grant}),
    .read_layer         ({read1_layer, read0_layer}),
    .read_row           ({read1_row, read0_row}),
    .read_row_index     ({read1_row_index, read0_row_index}),
    .read_in_range      ({read1_in_range, read0_in_range}),
    .read_release       ({read1_release, read0_release}),
    .read_consumer      ({read1_consumer, read0_consumer}),
    .read_early         ({read1_early, read0_early}),
    .read_order_error   ({read1_order_error, read0_order_error}),
    .read_resident      (look_resident),
    .read_mask          (look_mask),
    .read_fresh         ({read1_fresh, read0_fresh}),
    .resident           (resident),
    .fresh_order_error  (order_error),
    .free_valid         (free_valid),
    .free_layer         (free_layer),
    .free_slot          (free_slot),
    .free_row_index     (free_row_index),
    .cr_count           (cr_count),
    .err_unwritten      (err_unwritten),
    .err_release        (err_release),
    .err_range          (err_range),
    .err_order          (err_order),
    .events_pending     (events_pending)
  );

  // RETURN TRACKERS
  wire idle0;
  wire idle1;

  ftb_return_tracker u_tracker0 (
    .clk      (clk),
    .rst      (rst),
    .run      (run),
    .accept   (read0_accept),
    .grant    (read0_grant),
    .rd_ready (rd0_ready),
    .rd_valid (rd0_valid),
    .room     (room0),
    .idle     (idle0)
  );

  ftb_return_tracker u_tracker1 (
    .clk      (clk),
    .rst      (rst),
    .run      (run),
    .accept   (read1_accept),
    .grant    (read1_grant),
    .rd_ready (rd1_ready),
    .rd_valid (rd1_valid),
    .room     (room1),
    .idle     (idle1)
  );

  // BIST
  // Drained is cleared by any transfer at the sampling edge, so it is never
  // high while a request taken at the edge that raised the hold is in flight.
  reg         drained;
  wire        bank_start;
  wire [7:0]  bank_busy;
  wire [7:0]  bank_pass;
  wire [31:0] bank_fail;
  wire        bist_busy;
  wire        bist_done;
  wire        bist_pass;
  wire        bist_refused;

  wire quiet = ~write_valid & ~read0_valid & ~read1_valid & idle0 & idle1 & ~events_pending;
  wire taking = write_accept | read0_accept | read1_accept;

  always @(posedge clk) begin
    if (rst)
      drained <= 1'b0;
    else
      drained <= quiet & ~taking;
  end

  ftb_bist_ctrl u_bist_ctrl (
    .clk          (clk),
    .rst          (rst),
    .start        (bist_request),
    .drained      (drained),
    .any_resident (any_resident),
    .words_zero   (words_zero),
    .hold         (hold),
    .bank_start   (bank_start),
    .bank_busy    (bank_busy),
    .bank_pass    (bank_pass),
    .bank_fail    (bank_fail),
    .clear_slots  (clear_slots),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass),
    .refused      (bist_refused),
    .fail         (bist_fail)
  );

  // STATUS
  assign status = {4'd0, err_order, err_range, err_release, err_unwritten, 2'd0, bist_refused, bist_pass, bist_done, bist_busy, 1'b0, run};

  // BANKS
  // Every bank takes the same command straight from the request registers.
  // Lane b of the data and scan chains 10b to 10b+9 belong to bank b.

  ftb_bank u_bank0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:0]),
    .scan_out    (scan_out[9:0]),
    .wr_valid    (write_armed),
    .wr_subbank  (write_subbank),
    .wr_entry    (write_entry),
    .wr_data     (write_data[127:0]),
    .rq0_valid   (read0_armed),
    .rq0_subbank (read0_subbank),
    .rq0_entry   (read0_entry),
    .rq0_shift   (read0_shift),
    .rq0_join    (read0_join),
    .rq0_defer   (read0_defer),
    .rq1_valid   (read1_armed),
    .rq1_subbank (read1_subbank),
    .rq1_entry   (read1_entry),
    .rq1_shift   (read1_shift),
    .rq1_join    (read1_join),
    .rq1_defer   (read1_defer),
    .rd0_data    (rd0_data[127:0]),
    .rd0_ready   (rd0_ready),
    .rd1_data    (rd1_data[127:0]),
    .rd1_ready   (rd1_ready),
    .bist_start  (bank_start),
    .bist_pass   (bank_pass[0]),
    .bist_busy   (bank_busy[0]),
    .bist_fail   (bank_fail[3:0])
  );

  ftb_bank u_bank1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:10]),
    .scan_out    (scan_out[19:10]),
    .wr_valid    (write_armed),
    .wr_subbank  (write_subbank),
    .wr_entry    (write_entry),
    .wr_data     (write_data[255:128]),
    .rq0_valid   (read0_armed),
    .rq0_subbank (read0_subbank),
    .rq0_entry   (read0_entry),
    .rq0_shift   (read0_shift),
    .rq0_join    (read0_join),
    .rq0_defer   (read0_defer),
    .rq1_valid   (read1_armed),
    .rq1_subbank (read1_subbank),
    .rq1_entry   (read1_entry),
    .rq1_shift   (read1_shift),
    .rq1_join    (read1_join),
    .rq1_defer   (read1_defer),
    .rd0_data    (rd0_data[255:128]),
    .rd0_ready   (rd0_ready),
    .rd1_data    (rd1_data[255:128]),
    .rd1_ready   (rd1_ready),
    .bist_start  (bank_start),
    .bist_pass   (bank_pass[1]),
    .bist_busy   (bank_busy[1]),
    .bist_fail   (bank_fail[7:4])
  );

  ftb_bank u_bank2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[29:20]),
    .scan_out    (scan_out[29:20]),
    .wr_valid    (write_armed),
    .wr_subbank  (write_subbank),
    .wr_entry    (write_entry),
    .wr_data     (write_data[383:256]),
    .rq0_valid   (read0_armed),
    .rq0_subbank (read0_subbank),
    .rq0_entry   (read0_entry),
    .rq0_shift   (read0_shift),
    .rq0_join    (read0_join),
    .rq0_defer   (read0_defer),
    .rq1_valid   (read1_armed),
    .rq1_subbank (read1_subbank),
    .rq1_entry   (read1_entry),
    .rq1_shift   (read1_shift),
    .rq1_join    (read1_join),
    .rq1_defer   (read1_defer),
    .rd0_data    (rd0_data[383:256]),
    .rd0_ready   (rd0_ready),
    .rd1_data    (rd1_data[383:256]),
    .rd1_ready   (rd1_ready),
    .bist_start  (bank_start),
    .bist_pass   (bank_pass[2]),
    .bist_busy   (bank_busy[2]),
    .bist_fail   (bank_fail[11:8])
  );

  ftb_bank u_bank3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[39:30]),
    .scan_out    (scan_out[39:30]),
    .wr_valid    (write_armed),
    .wr_subbank  (write_subbank),
    .wr_entry    (write_entry),
    .wr_data     (write_data[511:384]),
    .rq0_valid   (read0_armed),
    .rq0_subbank (read0_subbank),
    .rq0_entry   (read0_entry),
    .rq0_shift   (read0_shift),
    .rq0_join    (read0_join),
    .rq0_defer   (read0_defer),
    .rq1_valid   (read1_armed),
    .rq1_subbank (read1_subbank),
    .rq1_entry   (read1_entry),
    .rq1_shift   (read1_shift),
    .rq1_join    (read1_join),
    .rq1_defer   (read1_defer),
    .rd0_data    (rd0_data[511:384]),
    .rd0_ready   (rd0_ready),
    .rd1_data    (rd1_data[511:384]),
    .rd1_ready   (rd1_ready),
    .bist_start  (bank_start),
    .bist_pass   (bank_pass[3]),
    .bist_busy   (bank_busy[3]),
    .bist_fail   (bank_fail[15:12])
  );

  ftb_bank u_bank4 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[49:40]),
    .scan_out    (scan_out[49:40]),
    .wr_valid    (write_armed),
    .wr_subbank  (write_subbank),
    .wr_entry    (write_entry),
    .wr_data     (write_data[639:512]),
    .rq0_valid   (read0_armed),
    .rq0_subbank (read0_subbank),
    .rq0_entry   (read0_entry),
    .rq0_shift   (read0_shift),
    .rq0_join    (read0_join),
    .rq0_defer   (read0_defer),
    .rq1_valid   (read1_armed),
    .rq1_subbank (read1_subbank),
    .rq1_entry   (read1_entry),
    .rq1_shift   (read1_shift),
    .rq1_join    (read1_join),
    .rq1_defer   (read1_defer),
    .rd0_data    (rd0_data[639:512]),
    .rd0_ready   (rd0_ready),
    .rd1_data    (rd1_data[639:512]),
    .rd1_ready   (rd1_ready),
    .bist_start  (bank_start),
    .bist_pass   (bank_pass[4]),
    .bist_busy   (bank_busy[4]),
    .bist_fail   (bank_fail[19:16])
  );

  ftb_bank u_bank5 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[59:50]),
    .scan_out    (scan_out[59:50]),
    .wr_valid    (write_armed),
    .wr_subbank  (write_subbank),
    .wr_entry    (write_entry),
    .wr_data     (write_data[767:640]),
    .rq0_valid   (read0_armed),
    .rq0_subbank (read0_subbank),
    .rq0_entry   (read0_entry),
    .rq0_shift   (read0_shift),
    .rq0_join    (read0_join),
    .rq0_defer   (read0_defer),
    .rq1_valid   (read1_armed),
    .rq1_subbank (read1_subbank),
    .rq1_entry   (read1_entry),
    .rq1_shift   (read1_shift),
    .rq1_join    (read1_join),
    .rq1_defer   (read1_defer),
    .rd0_data    (rd0_data[767:640]),
    .rd0_ready   (rd0_ready),
    .rd1_data    (rd1_data[767:640]),
    .rd1_ready   (rd1_ready),
    .bist_start  (bank_start),
    .bist_pass   (bank_pass[5]),
    .bist_busy   (bank_busy[5]),
    .bist_fail   (bank_fail[23:20])
  );

  ftb_bank u_bank6 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[69:60]),
    .scan_out    (scan_out[69:60]),
    .wr_valid    (write_armed),
    .wr_subbank  (write_subbank),
    .wr_entry    (write_entry),
    .wr_data     (write_data[895:768]),
    .rq0_valid   (read0_armed),
    .rq0_subbank (read0_subbank),
    .rq0_entry   (read0_entry),
    .rq0_shift   (read0_shift),
    .rq0_join    (read0_join),
    .rq0_defer   (read0_defer),
    .rq1_valid   (read1_armed),
    .rq1_subbank (read1_subbank),
    .rq1_entry   (read1_entry),
    .rq1_shift   (read1_shift),
    .rq1_join    (read1_join),
    .rq1_defer   (read1_defer),
    .rd0_data    (rd0_data[895:768]),
    .rd0_ready   (rd0_ready),
    .rd1_data    (rd1_data[895:768]),
    .rd1_ready   (rd1_ready),
    .bist_start  (bank_start),
    .bist_pass   (bank_pass[6]),
    .bist_busy   (bank_busy[6]),
    .bist_fail   (bank_fail[27:24])
  );

  ftb_bank u_bank7 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[79:70]),
    .scan_out    (scan_out[79:70]),
    .wr_valid    (write_armed),
    .wr_subbank  (write_subbank),
    .wr_entry    (write_entry),
    .wr_data     (write_data[1023:896]),
    .rq0_valid   (read0_armed),
    .rq0_subbank (read0_subbank),
    .rq0_entry   (read0_entry),
    .rq0_shift   (read0_shift),
    .rq0_join    (read0_join),
    .rq0_defer   (read0_defer),
    .rq1_valid   (read1_armed),
    .rq1_subbank (read1_subbank),
    .rq1_entry   (read1_entry),
    .rq1_shift   (read1_shift),
    .rq1_join    (read1_join),
    .rq1_defer   (read1_defer),
    .rd0_data    (rd0_data[1023:896]),
    .rd0_ready   (rd0_ready),
    .rd1_data    (rd1_data[1023:896]),
    .rd1_ready   (rd1_ready),
    .bist_start  (bank_start),
    .bist_pass   (bank_pass[7]),
    .bist_busy   (bank_busy[7]),
    .bist_fail   (bank_fail[31:28])
  );

  // The top's own chains are not stitched yet.
  assign scan_out[88:80] = 9'd0;

endmodule
