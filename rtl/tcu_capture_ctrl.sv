// Capture state machine, trigger input and the run signal to the slices.
module tcu_capture_ctrl (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        trig_in,
  input  logic [31:0] timestamp,
  input  logic        control_write,     // CONTROL write executing at this edge
  input  logic  [2:0] control_command,   // bit 0 START, bit 1 STOP, bit 2 DRAIN
  input  logic        control_unknown,   // a bit above bit 2 is set
  output logic        control_refused,
  output logic  [2:0] state,
  output logic        stop_cause,        // 1 trigger, 0 STOP
  output logic        start_refused,
  output logic [31:0] trigger_time,
  output logic  [3:0] cap_run,           // one register per slice
  output logic        drain_start,       // one cycle, after the DRAIN edge
  input  logic        drain_done         // last beat accepted at the edge before
);

  // STATE CODES
  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] RUNNING  = 3'd1;
  localparam logic [2:0] STOPPING = 3'd2;
  localparam logic [2:0] FROZEN   = 3'd3;
  localparam logic [2:0] DRAINING = 3'd4;

  // COMMAND DECODE
  logic command_start;
  logic command_stop;
  logic command_drain;
  logic command_invalid;
  logic start_allowed;
  logic start_accepted;
  logic stop_accepted;
  logic drain_accepted;
  logic trigger_stop;
  logic stop_now;

  // A write that sets any bit above bit 2 is refused like one with several bits.
  assign command_start   = control_write && !control_unknown && control_command == 3'b001;
  assign command_stop    = control_write && !control_unknown && control_command == 3'b010;
  assign command_drain   = control_write && !control_unknown && control_command == 3'b100;
  assign command_invalid = control_write
                           && (control_unknown || (control_command & (control_command - 3'd1)) != 3'd0);

  assign start_allowed  = state == IDLE || state == FROZEN;
  assign start_accepted = command_start && start_allowed;
  assign stop_accepted  = command_stop && state == RUNNING;
  assign drain_accepted = command_drain && state == FROZEN;
  assign trigger_stop   = trig_in && state == RUNNING;
  assign stop_now       = trigger_stop || stop_accepted;

  assign control_refused = command_invalid
                           || (command_start && !start_allowed)
                           || (command_stop && state != RUNNING)
                           || (command_drain && state != FROZEN);

  // STATE
  // The state register still holds DRAINING in the cycle after the last beat, and state
  // reads FROZEN from it then, so every decision sees the drain end as the stream did.
  logic [2:0] state_register;
  logic [2:0] stop_count;            // edges since the stop, back at zero when FROZEN

  assign state = state_register == DRAINING && drain_done ? FROZEN : state_register;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_register <= IDLE;
      stop_count     <= 3'd0;
    end else if (start_accepted) begin
      state_register <= RUNNING;
    end else if (stop_now) begin
      state_register <= STOPPING;
    end else if (state == STOPPING) begin
      stop_count <= stop_count + 3'd1;
      if (stop_count == 3'd7) begin
        state_register <= FROZEN;
      end
    end else if (drain_accepted) begin
      state_register <= DRAINING;
    end else begin
      state_register <= state;
    end
  end

  // STATUS FIELDS
  logic stop_taken;                  // stop edge was the previous one

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stop_cause    <= 1'b0;
      start_refused <= 1'b0;
      stop_taken    <= 1'b0;
      trigger_time  <= 32'h0;
    end else begin
      stop_taken <= stop_now;
      if (stop_now) begin
        stop_cause <= trig_in;
      end
      if (start_accepted) begin
        start_refused <= 1'b0;
      end else if (command_start) begin
        start_refused <= 1'b1;
      end
      if (stop_taken) begin
        trigger_time <= timestamp;
      end
    end
  end

  // SLICE CONTROL
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cap_run     <= 4'h0;
      drain_start <= 1'b0;
    end else begin
      cap_run     <= {4{state == RUNNING}};
      drain_start <= drain_accepted;
    end
  end

endmodule
