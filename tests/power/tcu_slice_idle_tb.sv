`timescale 1ns/1ps

module tcu_slice_idle_tb;

  localparam int    SETTLE_CYCLES = 200;      // after both resets are released
  localparam int    WINDOW_CYCLES = 240;
  localparam int    TAIL_CYCLES   = 20;
  localparam real   RESET_NS      = 100.0;    // ten ring_clk cycles

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // The grade's period comes as +period_ns, as for the bench
  real core_period_ns = 0.943;
  int  core_period_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
  end

  assign core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);

  always begin
    #((core_period_ps / 2) * 0.001) core_clk = 1'b1;
    #((core_period_ps - core_period_ps / 2) * 0.001) core_clk = 1'b0;
  end

  always #5.0 ring_clk = ~ring_clk;

  // PORTS
  logic [3:0]   src_valid = '0;
  logic [351:0] src_record = '0;
  logic [31:0]  ts_value = '0;
  logic [127:0] drn_data;
  logic         drn_valid;
  logic         drn_last;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [4:0]   scan_out;

  tcu_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .test_mode      (1'b0),
    .scan_out       (scan_out),
    .src_valid      (src_valid),
    .src_record     (src_record),
    .ts_value       (ts_value),
    .cap_run        (1'b0),
    .drn_cmd_valid  (1'b0),
    .drn_cmd_buffer (1'b0),
    .drn_cmd_queue  (2'd0),
    .drn_credit     (1'b0),
    .drn_data       (drn_data),
    .drn_valid      (drn_valid),
    .drn_last       (drn_last),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof)
  );

  // SOURCES AND TIMESTAMP
  // Every source is valid in every cycle with a new record, and the timestamp counts as
  // the top's does.
  bit running = 1'b0;

  always @(posedge core_clk) begin
    if (running) begin
      logic [351:0] record;
      for (int word = 0; word < 11; word++) begin
        record[32 * word +: 32] = $urandom;
      end
      src_valid <= '1;
      src_record <= record;
      ts_value <= ts_value + 32'd1;
    end
  end

  // IDLE OUTPUTS
  // Capture never starts and no drain is asked for, so the slice must neither send a
  // drain beat nor answer on the ring.
  int errors = 0;

  always @(posedge core_clk) begin
    if (running && (drn_valid !== 1'b0 || ring_out_valid !== 1'b0)) begin
      errors++;
      $error("drain or ring output active while idle: drn_valid %b ring_out_valid %b", drn_valid, ring_out_valid);
    end
  end

  // SEQUENCE
  initial begin
    #RESET_NS;
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    running = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    $display("FIGURE idle_window_start_ns %0.3f", $realtime);
    repeat (WINDOW_CYCLES + TAIL_CYCLES) @(negedge core_clk);
    if (errors == 0) begin
      $display("IDLE PASS");
    end
    $finish;
  end

endmodule
