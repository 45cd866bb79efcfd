// BIST sequencing of the eight banks, from draining the ports to the results.
module ftb_bist_ctrl (
  input         clk,
  input         rst,
  input         start,
  input         drained,
  input         any_resident,
  input         words_zero,
  output        hold,
  output        bank_start,
  input  [7:0]  bank_busy,
  input  [7:0]  bank_pass,
  input  [31:0] bank_fail,
  output        clear_slots,
  output        busy,
  output        done,
  output        pass,
  output        refused,
  output [31:0] fail
);

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] DRAIN  = 3'd1;
  localparam [2:0] SETTLE = 3'd2;
  localparam [2:0] RISE   = 3'd3;
  localparam [2:0] FALL   = 3'd4;
  localparam [2:0] CLEAR  = 3'd5;

  localparam [12:0] DRAIN_LAST  = 13'd63;    // 64 cycles for the top to drain
  localparam [12:0] SETTLE_LAST = 13'd3;     // 4 cycles for the bank pipelines
  localparam [12:0] RUN_LAST    = 13'd5999;  // watchdog on a bank run of about 5,200

  reg  [2:0]  state;
  reg  [12:0] count;
  reg         hold_reg;
  reg         launch;
  reg         clear;
  reg         busy_reg;
  reg         done_reg;
  reg         pass_reg;
  reg         refused_reg;
  reg  [31:0] fail_reg;
  reg  [7:0]  busy_seen;
  reg  [7:0]  pass_seen;
  reg  [31:0] fail_seen;

  // BANK STATUS
  // The banks' status is registered beside the controller before it is
  // combined, because the far banks' wires take most of the cycle. The
  // sequence therefore sees every bank a cycle late, and all three fields
  // from the same edge.
  always @(posedge clk) begin
    if (rst) begin
      busy_seen <= 8'h00;
      pass_seen <= 8'h00;
      fail_seen <= 32'h00000000;
    end else begin
      busy_seen <= bank_busy;
      pass_seen <= bank_pass;
      fail_seen <= bank_fail;
    end
  end

  wire all_busy = &busy_seen;
  wire all_idle = ~|busy_seen;
  wire clean    = drained & !any_resident & words_zero;
  wire expired  = count == RUN_LAST;

  // SEQUENCE
  always @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      count       <= 13'd0;
      hold_reg    <= 1'b0;
      launch      <= 1'b0;
      clear       <= 1'b0;
      busy_reg    <= 1'b0;
      done_reg    <= 1'b0;
      pass_reg    <= 1'b0;
      refused_reg <= 1'b0;
      fail_reg    <= 32'h00000000;
    end else begin
      launch <= 1'b0;
      clear  <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= DRAIN;
            count       <= 13'd0;
            hold_reg    <= 1'b1;
            busy_reg    <= 1'b1;
            done_reg    <= 1'b0;
            pass_reg    <= 1'b0;
            refused_reg <= 1'b0;
            fail_reg    <= 32'h00000000;
          end
        end

        DRAIN: begin
          count <= count + 13'd1;
          if (drained) begin
            state <= SETTLE;
            count <= 13'd0;
          end else if (count == DRAIN_LAST) begin
            state       <= IDLE;
            hold_reg    <= 1'b0;
            busy_reg    <= 1'b0;
            done_reg    <= 1'b1;
            refused_reg <= 1'b1;
          end
        end

        SETTLE: begin
          count <= count + 13'd1;
          if (count == SETTLE_LAST) begin
            if (clean) begin
              state  <= RISE;
              count  <= 13'd0;
              launch <= 1'b1;
            end else begin
              state       <= IDLE;
              hold_reg    <= 1'b0;
              busy_reg    <= 1'b0;
              done_reg    <= 1'b1;
              refused_reg <= 1'b1;
            end
          end
        end

        RISE: begin
          count <= count + 13'd1;
          if (expired) begin
            state    <= CLEAR;
            clear    <= 1'b1;
            fail_reg <= fail_seen;
          end else if (all_busy) begin
            state <= FALL;
          end
        end

        FALL: begin
          count <= count + 13'd1;
          if (expired | all_idle) begin
            state    <= CLEAR;
            clear    <= 1'b1;
            fail_reg <= fail_seen;
            pass_reg <= !expired & (&pass_seen) & !(|fail_seen);
          end
        end

        // CLEAR and unused codes
        // The slot pointers clear a cycle before the readies rise, so no
        // write is taken against a pointer that is being cleared.
        default: begin
          state    <= IDLE;
          hold_reg <= 1'b0;
          busy_reg <= 1'b0;
          done_reg <= 1'b1;
        end
      endcase
    end
  end

  assign hold        = hold_reg;
  assign bank_start  = launch;
  assign clear_slots = clear;
  assign busy        = busy_reg;
  assign done        = done_reg;
  assign pass        = pass_reg;
  assign refused     = refused_reg;
  assign fail        = fail_reg;

endmodule
