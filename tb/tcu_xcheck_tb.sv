`timescale 1ns/1ps

module tcu_xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // The core period comes from +period_ns in whole picoseconds, as in the main bench
  real core_period = 0.943;
  int  half_ps;

  initial begin : core_clock_gen
    void'($value$plusargs("period_ns=%f", core_period));
    core_period = real'(int'(core_period * 1000.0)) / 1000.0;
    half_ps = int'(core_period * 1000.0) / 2;
    forever begin
      #(real'(half_ps) / 1000.0) core_clk = 1'b1;
      #(core_period - real'(half_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  always #5.0 ring_clk = ~ring_clk;

  // PORTS
  logic [15:0]   src_valid = '0;
  logic [1407:0] src_record = '0;
  logic          trig_in = 1'b0;
  logic [127:0]  axis_tdata;
  logic [15:0]   axis_tkeep;
  logic          axis_tlast;
  logic          axis_tvalid;
  logic          axis_tready = 1'b1;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_sof = 1'b0;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic          ring_out_sof;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;

  tcu_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .src_valid      (src_valid),
    .src_record     (src_record),
    .trig_in        (trig_in),
    .axis_tdata     (axis_tdata),
    .axis_tkeep     (axis_tkeep),
    .axis_tlast     (axis_tlast),
    .axis_tvalid    (axis_tvalid),
    .axis_tready    (axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHECKS
  bit judging = 1'b0;
  int unknowns = 0;
  int beats = 0;
  int frames_out = 0;

  task automatic report(string name);
    unknowns++;
    if (unknowns <= 20) begin
      $error("%0.3f ns: %s is unknown", $realtime, name);
    end
  endtask

  always @(posedge core_clk) begin
    if (judging) begin
      if ($isunknown(axis_tvalid)) report("axis_tvalid");
      if ($isunknown(axis_tlast)) report("axis_tlast");
      if ($isunknown(axis_tkeep)) report("axis_tkeep");
      if ($isunknown(scan_out)) report("scan_out");
      if (axis_tvalid === 1'b1 && $isunknown(axis_tdata)) report("axis_tdata of a valid beat");
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        beats++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (judging) begin
      if ($isunknown(ring_out_valid)) report("ring_out_valid");
      if ($isunknown(ring_out_sof)) report("ring_out_sof");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report("ring_out_data of a valid byte");
      if (ring_out_valid === 1'b1 && ring_out_sof === 1'b1) begin
        frames_out++;
      end
    end
  end

  // STIMULUS
  task automatic send_frame(bit [7:0] node, bit [7:0] op, bit [7:0] addr, bit [31:0] data);
    bit [7:0] frame [20];
    foreach (frame[i]) begin
      frame[i] = 8'h00;
    end
    frame[0] = node;
    frame[1] = op;
    frame[2] = addr;
    {frame[6], frame[5], frame[4], frame[3]} = data;
    for (int i = 0; i < 20; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_sof = (i == 0);
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'h00;
    repeat (40) @(negedge ring_clk);
  endtask

  initial begin
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #30.0;
    judging = 1'b1;
    #50.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (5) @(negedge ring_clk);

    // One capture and one drain
    send_frame(8'd0, 8'h01, 8'h00, 32'd0);
    send_frame(8'd2, 8'h02, 8'h30, 32'h00E4_0FAC);
    send_frame(8'd0, 8'h02, 8'h01, 32'd1);
    for (int i = 0; i < 40; i++) begin
      @(negedge core_clk);
      src_valid = '1;
      for (int n = 0; n < 16; n++) begin
        src_record[88 * n +: 88] = {32'(i * 7 + n), 32'(n * 13 + i), 8'(i), 8'(n), 8'(n)};
      end
    end
    @(negedge core_clk);
    src_valid = '0;
    trig_in = 1'b1;
    @(negedge core_clk);
    trig_in = 1'b0;
    repeat (20) @(negedge core_clk);
    send_frame(8'd0, 8'h02, 8'h01, 32'd4);
    repeat (3000) @(negedge core_clk);
    send_frame(8'd0, 8'h01, 8'h02, 32'd0);

    if (beats == 0 || frames_out < 4) begin
      $error("the check saw %0d beats and %0d ring frames, too few to judge", beats, frames_out);
    end else if (unknowns == 0) begin
      $display("XCHECK PASS: %0d beats and %0d ring frames with every control output known", beats, frames_out);
    end else begin
      $error("%0d unknown control outputs", unknowns);
    end
    $finish;
  end

endmodule
