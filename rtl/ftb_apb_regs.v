// APB registers on pclk, with the APB ends of the command and snapshot handshakes.
module ftb_apb_regs (
  input         pclk,
  input         prst,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        cmd_req,
  output [17:0] cmd_data,
  input         cmd_ack,
  input         cfg_pull,
  input         core_run,
  output        snap_req,
  input         snap_ack,
  input  [47:0] snap_data
);

  localparam [31:0] ID_VALUE = 32'h46544231;

  localparam [2:0] IDLE          = 3'd0;
  localparam [2:0] COMMAND_WAIT  = 3'd1;
  localparam [2:0] COMMAND_ACK   = 3'd2;
  localparam [2:0] SNAPSHOT_WAIT = 3'd3;
  localparam [2:0] SNAPSHOT_ACK  = 3'd4;
  localparam [2:0] FINISHED      = 3'd5;

  reg  [2:0]  state;
  reg  [31:0] result;
  reg         result_error;
  reg  [15:0] config_masks;
  reg         config_dirty;
  reg         command_req;
  reg  [17:0] command_data;
  reg         snapshot_req;
  reg  [1:0]  settle;

  // SYNCHRONIZERS
  wire cmd_ack_sync;
  wire snap_ack_sync;
  wire cfg_pull_sync;
  wire core_run_sync;

  ftb_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk (pclk),
    .rst (prst),
    .d   ({core_run, cfg_pull, snap_ack, cmd_ack}),
    .q   ({core_run_sync, cfg_pull_sync, snap_ack_sync, cmd_ack_sync})
  );

  // The synchronizers read 0 for two edges after a reset, whatever the core
  // drives. No handshake starts until they carry the real levels, so an
  // acknowledge left high from before the reset is always waited out.
  always @(posedge pclk) begin
    if (prst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  wire live = settle[1];

  // ADDRESS DECODE
  wire access        = apb_psel & apb_penable;
  wire sel_id        = apb_paddr == 12'h000;
  wire sel_config    = apb_paddr == 12'h004;
  wire sel_control   = apb_paddr == 12'h008;
  wire sel_status    = apb_paddr == 12'h00c;
  wire sel_bist_fail = apb_paddr == 12'h010;

  wire sel_snapshot    = sel_status | sel_bist_fail;
  wire mapped          = sel_id | sel_config | sel_control | sel_snapshot;
  wire read_only_write = apb_pwrite & (sel_id | sel_snapshot);
  wire needs_core      = sel_control | sel_snapshot & !apb_pwrite;
  wire needs_handshake = sel_control & apb_pwrite | sel_snapshot & !apb_pwrite;

  // Accesses that depend on the core wait until the synchronizers are live.
  wire immediate       = !needs_core | live & (!core_run_sync | !needs_handshake);
  wire immediate_error = !mapped | read_only_write | needs_core & !core_run_sync;

  reg [31:0] immediate_data;

  always @(*) begin
    if (sel_id) begin
      immediate_data = ID_VALUE;
    end else if (sel_config) begin
      immediate_data = {16'h0000, config_masks};
    end else begin
      immediate_data = 32'h00000000;
    end
  end

  // APB RESPONSE
  wire finished = state == FINISHED;
  wire ready    = !prst & access & (state == IDLE & immediate | finished);

  assign apb_pready  = ready;
  assign apb_prdata  = finished ? result : immediate_data;
  assign apb_pslverr = ready & (finished ? result_error : immediate_error);

  wire write_config = ready & apb_pwrite & sel_config;

  // CHANNEL LAUNCH
  wire command_free    = live & core_run_sync & !command_req & !cmd_ack_sync;
  wire launch_control  = command_free & state == COMMAND_WAIT;
  wire launch_config   = command_free & state != COMMAND_WAIT & (config_dirty | cfg_pull_sync);
  wire launch_command  = launch_control | launch_config;
  wire launch_snapshot = state == SNAPSHOT_WAIT & core_run_sync & !snapshot_req & !snap_ack_sync;

  // ACCESS STATE
  always @(posedge pclk) begin
    if (prst) begin
      state        <= IDLE;
      result       <= 32'h00000000;
      result_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access & live & core_run_sync & needs_handshake) begin
            state <= apb_pwrite ? COMMAND_WAIT : SNAPSHOT_WAIT;
          end
        end

        COMMAND_WAIT: begin
          if (!core_run_sync) begin
            state        <= FINISHED;
            result       <= 32'h00000000;
            result_error <= 1'b1;
          end else if (launch_control) begin
            state <= COMMAND_ACK;
          end
        end

        COMMAND_ACK: begin
          if (!core_run_sync) begin
            state        <= FINISHED;
            result       <= 32'h00000000;
            result_error <= 1'b1;
          end else if (cmd_ack_sync) begin
            state        <= FINISHED;
            result       <= 32'h00000000;
            result_error <= 1'b0;
          end
        end

        SNAPSHOT_WAIT: begin
          if (!core_run_sync) begin
            state        <= FINISHED;
            result       <= 32'h00000000;
            result_error <= 1'b1;
          end else if (launch_snapshot) begin
            state <= SNAPSHOT_ACK;
          end
        end

        SNAPSHOT_ACK: begin
          if (!core_run_sync) begin
            state        <= FINISHED;
            result       <= 32'h00000000;
            result_error <= 1'b1;
          end else if (snap_ack_sync) begin
            state        <= FINISHED;
            result       <= sel_status ? {16'h0000, snap_data[15:0]} : snap_data[47:16];
            result_error <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONFIGURATION
  always @(posedge pclk) begin
    if (prst) begin
      config_masks <= 16'h0000;
    end else if (write_config) begin
      config_masks <= apb_pwdata[15:0];
    end
  end

  // COMMAND CHANNEL
  // Every command carries the masks, so any launch settles a pending CONFIG
  // write. A write at the launch edge itself stays pending, because the
  // launch took the old masks.
  always @(posedge pclk) begin
    if (prst) begin
      config_dirty <= 1'b0;
    end else if (write_config) begin
      config_dirty <= 1'b1;
    end else if (launch_command) begin
      config_dirty <= 1'b0;
    end
  end

  // A command is dropped when the core stops running, because the core pulls
  // the configuration again after its reset and a held CONTROL command must
  // not act after that reset.
  always @(posedge pclk) begin
    if (prst) begin
      command_req <= 1'b0;
    end else if (launch_command) begin
      command_req <= 1'b1;
    end else if (cmd_ack_sync | !core_run_sync) begin
      command_req <= 1'b0;
    end
  end

  // The command data has no reset. A request that falls with the reset can
  // still be taken by the core a cycle later, and must then find the data
  // it was launched with.
  always @(posedge pclk) begin
    if (launch_command) begin
      command_data <= {launch_control & apb_pwdata[1], launch_control & apb_pwdata[0], config_masks};
    end
  end

  assign cmd_req  = command_req;
  assign cmd_data = command_data;

  // SNAPSHOT CHANNEL
  always @(posedge pclk) begin
    if (prst) begin
      snapshot_req <= 1'b0;
    end else if (launch_snapshot) begin
      snapshot_req <= 1'b1;
    end else if (snap_ack_sync | !core_run_sync) begin
      snapshot_req <= 1'b0;
    end
  end

  assign snap_req = snapshot_req;

endmodule
