// Core ends of the command and snapshot handshakes, with the loaded configuration.
module ftb_core_regs (
  input         clk,
  input         rst,
  input         cmd_req,
  input  [17:0] cmd_data,
  output        cmd_ack,
  output        cfg_pull,
  input         snap_req,
  output        snap_ack,
  output [47:0] snap_data,
  output [15:0] consumer_mask,
  output        cfg_loaded,
  output        bist_start,
  output        err_clear,
  input  [15:0] status,
  input  [31:0] bist_fail
);

  reg [1:0]  settle;
  reg        armed;
  reg        command_ack;
  reg        pull;          // no command since reset
  reg [15:0] masks;
  reg        start_pulse;
  reg        clear_pulse;
  reg        snapshot_ack;
  reg [47:0] snapshot;

  // SYNCHRONIZERS
  wire cmd_req_sync;
  wire snap_req_sync;

  ftb_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .rst (rst),
    .d   ({snap_req, cmd_req}),
    .q   ({snap_req_sync, cmd_req_sync})
  );

  // COMMAND ARMING
  // A request still high when the core leaves reset belongs to an access
  // that the APB side abandons once it sees the reset. The core takes a
  // command only after the synchronizer has settled and shown the request
  // low, so such a command never acts after the reset.
  always @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
      armed  <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] & !cmd_req_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // COMMAND
  // cmd_data is held by the APB side from the request until it sees the
  // acknowledge, so it is stable when the synchronized request arrives.
  wire take_command = armed & cmd_req_sync & !command_ack;

  always @(posedge clk) begin
    if (rst) begin
      command_ack <= 1'b0;
      pull        <= 1'b1;
      masks       <= 16'h0000;
      start_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      start_pulse <= take_command & cmd_data[16];
      clear_pulse <= take_command & cmd_data[17];
      if (take_command) begin
        command_ack <= 1'b1;
        pull        <= 1'b0;
        masks       <= cmd_data[15:0];
      end else if (!cmd_req_sync) begin
        command_ack <= 1'b0;
      end
    end
  end

  assign cmd_ack       = command_ack;
  assign cfg_pull      = pull;
  assign cfg_loaded    = !pull;
  assign consumer_mask = masks;
  assign bist_start    = start_pulse;
  assign err_clear     = clear_pulse;

  // SNAPSHOT
  wire take_snapshot = snap_req_sync & !snapshot_ack;

  always @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else if (take_snapshot) begin
      snapshot_ack <= 1'b1;
    end else if (!snap_req_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  // The snapshot has no reset and changes only when a request is taken. An
  // acknowledge that falls with a core reset may still reach the APB side,
  // which then samples this register, so it must not move under the reset.
  always @(posedge clk) begin
    if (take_snapshot) begin
      snapshot <= {bist_fail, status[15:2], !pull, status[0]};
    end
  end

  assign snap_ack  = snapshot_ack;
  assign snap_data = snapshot;

endmodule
