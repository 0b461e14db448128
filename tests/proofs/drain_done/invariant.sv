module invariant (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            trig_in,
  input  logic     [31:0] timestamp,
  input  logic            control_write,
  input  logic      [2:0] control_command,
  input  logic            control_unknown,
  input  logic [3:0][127:0] drn_data,
  input  logic      [3:0] drn_valid,
  input  logic      [3:0] drn_last,
  input  logic            axis_tready
);
  logic refused, cause, srefused, start, done, tlast, tvalid;
  logic [2:0] state;
  logic [31:0] ttime;
  logic [3:0] run, cmd_valid, credit, cmd_buffer_copies;
  logic [3:0][1:0] cmd_queue;
  logic [127:0] tdata;
  logic [15:0] tkeep;

  tcu_capture_ctrl u_ctrl (.core_clk, .core_rst_n, .trig_in, .timestamp, .control_write, .control_command,
    .control_unknown, .control_refused(refused), .state(state), .stop_cause(cause),
    .start_refused(srefused), .trigger_time(ttime), .cap_run(run), .drain_start(start),
    .drain_done(done));
  tcu_drain_engine u_drain (.core_clk, .core_rst_n, .stream_reset_n(core_rst_n), .scan_en(1'b0), .drain_start(start), .drain_done(done),
    .drn_cmd_valid(cmd_valid), .drn_cmd_buffer(cmd_buffer_copies), .drn_cmd_queue(cmd_queue),
    .drn_credit(credit), .drn_data, .drn_valid, .drn_last, .axis_tdata(tdata), .axis_tkeep(tkeep),
    .axis_tlast(tlast), .axis_tvalid(tvalid), .axis_tready);

  logic started = 1'b0;
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) started <= 1'b1;
  end
  // Every run starts in reset, as the design's own assertions expect.
  always_comb begin
    if (!started) assume (!core_rst_n);
  end

  always_comb begin
    if (started && core_rst_n) assert (!done || u_ctrl.state_register == 3'd4);
  end
endmodule
