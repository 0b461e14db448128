// Trace capture unit: four capture slices, timestamp, capture control, drain engine and ring.
module tcu_top (
  input  logic           core_clk,
  input  logic           ring_clk,
  input  logic           core_rst_n,
  input  logic           ring_rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic    [23:0] scan_in,
  output logic    [23:0] scan_out,
  input  logic    [15:0] src_valid,
  input  logic  [1407:0] src_record,
  input  logic           trig_in,
  output logic   [127:0] axis_tdata,
  output logic    [15:0] axis_tkeep,
  output logic           axis_tlast,
  output logic           axis_tvalid,
  input  logic           axis_tready,
  input  logic     [7:0] ring_in_data,
  input  logic           ring_in_valid,
  input  logic           ring_in_sof,
  output logic     [7:0] ring_out_data,
  output logic           ring_out_valid,
  output logic           ring_out_sof
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  tcu_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  // A stage behind the synchronizer drives only the reset term of axis_tvalid, from the
  // spine's foot. The raw reset clears it like the synchronizer's own stages, so the valid
  // drops at once, and it releases a cycle after core_reset_n.
  logic stream_reset_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stream_reset_n <= 1'b0;
    end else begin
      stream_reset_n <= core_reset_n;
    end
  end

  tcu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // SCAN
  // The top chains 20 to 23 are stitched in the layout.
  logic unused_scan;

  assign unused_scan     = ^scan_in[23:20];
  assign scan_out[23:20] = 4'h0;

  // TIMESTAMP
  logic [31:0] timestamp;
  logic [3:0][31:0] ts_value;

  tcu_timestamp u_timestamp (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .timestamp  (timestamp),
    .ts_value   (ts_value)
  );

  // REGISTERS AND RING NODE 0
  logic  [7:0] node_out_data;
  logic        node_out_valid;
  logic        node_out_sof;
  logic        control_write;
  logic  [2:0] control_command;
  logic        control_unknown;
  logic        control_refused;
  logic  [2:0] state;
  logic        stop_cause;
  logic        start_refused;
  logic [31:0] trigger_time;

  tcu_top_regs u_regs (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sof     (ring_in_sof),
    .ring_out_data   (node_out_data),
    .ring_out_valid  (node_out_valid),
    .ring_out_sof    (node_out_sof),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .control_write   (control_write),
    .control_command (control_command),
    .control_unknown (control_unknown),
    .control_refused (control_refused),
    .state           (state),
    .stop_cause      (stop_cause),
    .start_refused   (start_refused),
    .timestamp       (timestamp),
    .trigger_time    (trigger_time)
  );

  // CAPTURE CONTROL
  logic [3:0] cap_run;
  logic drain_start;
  logic drain_done;

  tcu_capture_ctrl u_capture_ctrl (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .trig_in         (trig_in),
    .timestamp       (timestamp),
    .control_write   (control_write),
    .control_command (control_command),
    .control_unknown (control_unknown),
    .control_refused (control_refused),
    .state           (state),
    .stop_cause      (stop_cause),
    .start_refused   (start_refused),
    .trigger_time    (trigger_time),
    .cap_run         (cap_run),
    .drain_start     (drain_start),
    .drain_done      (drain_done)
  );

  // DRAIN ENGINE
  logic           [3:0] drn_cmd_valid;
  logic           [3:0] drn_cmd_buffer;
  logic      [3:0][1:0] drn_cmd_queue;
  logic           [3:0] drn_credit;
  logic [3:0][127:0]    drn_data;
  logic           [3:0] drn_valid;
  logic           [3:0] drn_last;

  tcu_drain_engine u_drain_engine (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .stream_reset_n (stream_reset_n),
    .scan_en        (scan_en),
    .drain_start    (drain_start),
    .drain_done     (drain_done),
    .drn_cmd_valid  (drn_cmd_valid),
    .drn_cmd_buffer (drn_cmd_buffer),
    .drn_cmd_queue  (drn_cmd_queue),
    .drn_credit     (drn_credit),
    .drn_data       (drn_data),
    .drn_valid      (drn_valid),
    .drn_last       (drn_last),
    .axis_tdata     (axis_tdata),
    .axis_tkeep     (axis_tkeep),
    .axis_tlast     (axis_tlast),
    .axis_tvalid    (axis_tvalid),
    .axis_tready    (axis_tready)
  );

  // RING BETWEEN THE SLICES
  // Each slice output is registered in the top before the next slice and before ring_out,
  // so no slice drives another slice or a port directly.
  logic [3:0][7:0] slice_ring_data;
  logic      [3:0] slice_ring_valid;
  logic      [3:0] slice_ring_sof;
  logic [3:0][7:0] hop_data;                // hop k follows slice k, hop 3 is ring_out
  logic      [3:0] hop_valid;
  logic      [3:0] hop_sof;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      hop_data  <= '0;
      hop_valid <= '0;
      hop_sof   <= '0;
    end else begin
      hop_data  <= slice_ring_data;
      hop_valid <= slice_ring_valid;
      hop_sof   <= slice_ring_sof;
    end
  end

  assign ring_out_data  = hop_data[3];
  assign ring_out_valid = hop_valid[3] && ring_reset_n;
  assign ring_out_sof   = hop_sof[3];

  // SLICES
  tcu_slice u_slice_0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0]),
    .src_valid      (src_valid[3:0]),
    .src_record     (src_record[351:0]),
    .ts_value       (ts_value[0]),
    .cap_run        (cap_run[0]),
    .drn_cmd_valid  (drn_cmd_valid[0]),
    .drn_cmd_buffer (drn_cmd_buffer[0]),
    .drn_cmd_queue  (drn_cmd_queue[0]),
    .drn_credit     (drn_credit[0]),
    .drn_data       (drn_data[0]),
    .drn_valid      (drn_valid[0]),
    .drn_last       (drn_last[0]),
    .ring_in_data   (node_out_data),
    .ring_in_valid  (node_out_valid),
    .ring_in_sof    (node_out_sof),
    .ring_out_data  (slice_ring_data[0]),
    .ring_out_valid (slice_ring_valid[0]),
    .ring_out_sof   (slice_ring_sof[0])
  );

  tcu_slice u_slice_1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5]),
    .src_valid      (src_valid[7:4]),
    .src_record     (src_record[703:352]),
    .ts_value       (ts_value[1]),
    .cap_run        (cap_run[1]),
    .drn_cmd_valid  (drn_cmd_valid[1]),
    .drn_cmd_buffer (drn_cmd_buffer[1]),
    .drn_cmd_queue  (drn_cmd_queue[1]),
    .drn_credit     (drn_credit[1]),
    .drn_data       (drn_data[1]),
    .drn_valid      (drn_valid[1]),
    .drn_last       (drn_last[1]),
    .ring_in_data   (hop_data[0]),
    .ring_in_valid  (hop_valid[0]),
    .ring_in_sof    (hop_sof[0]),
    .ring_out_data  (slice_ring_data[1]),
    .ring_out_valid (slice_ring_valid[1]),
    .ring_out_sof   (slice_ring_sof[1])
  );

  tcu_slice u_slice_2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10]),
    .src_valid      (src_valid[11:8]),
    .src_record     (src_record[1055:704]),
    .ts_value       (ts_value[2]),
    .cap_run        (cap_run[2]),
    .drn_cmd_valid  (drn_cmd_valid[2]),
    .drn_cmd_buffer (drn_cmd_buffer[2]),
    .drn_cmd_queue  (drn_cmd_queue[2]),
    .drn_credit     (drn_credit[2]),
    .drn_data       (drn_data[2]),
    .drn_valid      (drn_valid[2]),
    .drn_last       (drn_last[2]),
    .ring_in_data   (hop_data[1]),
    .ring_in_valid  (hop_valid[1]),
    .ring_in_sof    (hop_sof[1]),
    .ring_out_data  (slice_ring_data[2]),
    .ring_out_valid (slice_ring_valid[2]),
    .ring_out_sof   (slice_ring_sof[2])
  );

  tcu_slice u_slice_3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15]),
    .src_valid      (src_valid[15:12]),
    .src_record     (src_record[1407:1056]),
    .ts_value       (ts_value[3]),
    .cap_run        (cap_run[3]),
    .drn_cmd_valid  (drn_cmd_valid[3]),
    .drn_cmd_buffer (drn_cmd_buffer[3]),
    .drn_cmd_queue  (drn_cmd_queue[3]),
    .drn_credit     (drn_credit[3]),
    .drn_data       (drn_data[3]),
    .drn_valid      (drn_valid[3]),
    .drn_last       (drn_last[3]),
    .ring_in_data   (hop_data[2]),
    .ring_in_valid  (hop_valid[2]),
    .ring_in_sof    (hop_sof[2]),
    .ring_out_data  (slice_ring_data[3]),
    .ring_out_valid (slice_ring_valid[3]),
    .ring_out_sof   (slice_ring_sof[3])
  );

endmodule
