// Capture slice that writes four trace sources into a detailed and a summary buffer.
module tcu_slice
  import tcu_slice_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              ring_clk,
  input  logic                              core_rst_n,
  input  logic                              ring_rst_n,
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                        scan_in,       // used once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              test_mode,
  output logic [4:0]                        scan_out,

  input  logic [SOURCES-1:0]                src_valid,
  input  logic [SOURCES*RECORD_BITS-1:0]    src_record,
  input  logic [TIMESTAMP_BITS-1:0]         ts_value,
  input  logic                              cap_run,

  input  logic                              drn_cmd_valid,
  input  logic                              drn_cmd_buffer,
  input  logic [1:0]                        drn_cmd_queue,
  input  logic                              drn_credit,
  output logic [DETAIL_BITS-1:0]            drn_data,
  output logic                              drn_valid,
  output logic                              drn_last,

  input  logic [7:0]                        ring_in_data,
  input  logic                              ring_in_valid,
  input  logic                              ring_in_sof,
  output logic [7:0]                        ring_out_data,
  output logic                              ring_out_valid,
  output logic                              ring_out_sof
);

  // Tied low until the chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  tcu_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  tcu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // TIMESTAMP PIPELINE
  // The port register holds C(E-2) after edge E, which is the stamp of the record sampled at E.
  logic [TIMESTAMP_BITS-1:0] timestamp_port;
  logic [TIMESTAMP_BITS-1:0] timestamp_match;
  logic [TIMESTAMP_BITS-1:0] timestamp_message;

  always_ff @(posedge core_clk) begin
    timestamp_port    <= ts_value;
    timestamp_match   <= timestamp_port;
    timestamp_message <= timestamp_match;
  end

  // CAPTURE CONTROL
  // run_port after edge E tells whether the top was running after edge E-2. Two more stages give
  // the state after E-4, which decides whether the record sampled at E is captured. That flag is
  // run_delay just before E and capture_enable after E, and it opens the source stage gates.
  logic       run_port;
  logic       run_delay;
  logic       capture_enable;
  logic       capture_start;
  logic [2:0] stop_hold;
  logic       capturing;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      run_port       <= 1'b0;
      run_delay      <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      run_port       <= cap_run;
      run_delay      <= run_port;
      capture_enable <= run_delay;
    end
  end

  assign capture_start = run_port & ~run_delay;

  // Capturing covers the writes still in the pipeline after the stop, up to edge T+8.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stop_hold <= '0;
    end else if (run_port) begin
      stop_hold <= 3'd7;
    end else if (stop_hold != '0) begin
      stop_hold <= stop_hold - 3'd1;
    end
  end

  assign capturing = run_port | (stop_hold != '0);

  // CONFIGURATION
  logic [SOURCES-1:0][ID_BITS-1:0]                       match_value;
  logic [SOURCES-1:0][ID_BITS-1:0]                       match_mask;
  logic [SOURCES-1:0][SUMMARY_BITS-1:0][SELECT_BITS-1:0] filter_select;
  logic [SOURCE_MAP_BITS-1:0]                            detail_source_map;
  logic [BANK_MAP_BITS-1:0]                              detail_bank_map;
  logic [SOURCE_MAP_BITS-1:0]                            summary_source_map;
  logic [BANK_MAP_BITS-1:0]                              summary_bank_map;

  // SUMMARIZERS
  logic [SOURCES-1:0]                           detail_valid;
  logic [SOURCES-1:0][RECORD_BITS-1:0]          detail_payload;
  logic [SOURCES-1:0]                           summary_valid;
  logic [SOURCES-1:0][SUMMARY_PAYLOAD_BITS-1:0] summary_payload;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    tcu_summarizer u_summarizer (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .src_valid        (src_valid[s]),
      .src_record       (src_record[RECORD_BITS * s +: RECORD_BITS]),
      .capture_incoming (run_delay),
      .capture_enable   (capture_enable),
      .match_value      (match_value[s]),
      .match_mask       (match_mask[s]),
      .filter_select    (filter_select[s]),
      .detail_valid     (detail_valid[s]),
      .detail_payload   (detail_payload[s]),
      .summary_valid    (summary_valid[s]),
      .summary_payload  (summary_payload[s])
    );
  end

  // QUEUE ALLOCATION
  logic [BANKS-1:0][1:0]                detail_bank_queue;
  logic [BANKS-1:0][1:0]                detail_bank_rank;
  logic [QUEUES-1:0][2:0]               detail_queue_banks;
  logic [QUEUES-1:0][POSITION_BITS-1:0] detail_write_position;
  logic [QUEUES-1:0]                    detail_wrapped;
  logic [SOURCES-1:0][DROP_BITS-1:0]    detail_drops;
  logic [BANKS-1:0]                     detail_read_enable;
  logic [BANKS-1:0]                     detail_bank_drain;
  logic [BANKS-1:0]                     detail_ce;
  logic [BANKS-1:0]                     detail_we;
  logic [BANKS-1:0][ADDRESS_BITS-1:0]   detail_address;
  logic [BANKS-1:0][DETAIL_BITS-1:0]    detail_write_data;
  logic [BANKS-1:0][DETAIL_BITS-1:0]    detail_read_data;

  logic [BANKS-1:0][1:0]                summary_bank_queue;
  logic [BANKS-1:0][1:0]                summary_bank_rank;
  logic [QUEUES-1:0][2:0]               summary_queue_banks;
  logic [QUEUES-1:0][POSITION_BITS-1:0] summary_write_position;
  logic [QUEUES-1:0]                    summary_wrapped;
  logic [SOURCES-1:0][DROP_BITS-1:0]    summary_drops;
  logic [BANKS-1:0]                     summary_read_enable;
  logic [BANKS-1:0]                     summary_bank_drain;
  logic [BANKS-1:0]                     summary_ce;
  logic [BANKS-1:0]                     summary_we;
  logic [BANKS-1:0][ADDRESS_BITS-1:0]   summary_address;
  logic [BANKS-1:0][SUMMARY_MSG_BITS-1:0] summary_write_data;
  logic [BANKS-1:0][SUMMARY_MSG_BITS-1:0] summary_read_data;

  logic [ADDRESS_BITS-1:0]              read_address;

  tcu_queue_alloc #(
    .MSG_BITS (DETAIL_BITS)
  ) u_detail_alloc (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .capture_start     (capture_start),
    .capturing         (capturing),
    .source_map        (detail_source_map),
    .bank_map          (detail_bank_map),
    .message_valid     (detail_valid),
    .message_payload   (detail_payload),
    .message_timestamp (timestamp_message),
    .read_enable       (detail_read_enable),
    .bank_drain        (detail_bank_drain),
    .read_address      (read_address),
    .bank_queue        (detail_bank_queue),
    .bank_rank         (detail_bank_rank),
    .queue_banks       (detail_queue_banks),
    .write_position    (detail_write_position),
    .wrapped           (detail_wrapped),
    .drop_count        (detail_drops),
    .bank_ce           (detail_ce),
    .bank_we           (detail_we),
    .bank_address      (detail_address),
    .bank_data         (detail_write_data)
  );

  tcu_queue_alloc #(
    .MSG_BITS (SUMMARY_MSG_BITS)
  ) u_summary_alloc (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .capture_start     (capture_start),
    .capturing         (capturing),
    .source_map        (summary_source_map),
    .bank_map          (summary_bank_map),
    .message_valid     (summary_valid),
    .message_payload   (summary_payload),
    .message_timestamp (timestamp_message),
    .read_enable       (summary_read_enable),
    .bank_drain        (summary_bank_drain),
    .read_address      (read_address),
    .bank_queue        (summary_bank_queue),
    .bank_rank         (summary_bank_rank),
    .queue_banks       (summary_queue_banks),
    .write_position    (summary_write_position),
    .wrapped           (summary_wrapped),
    .drop_count        (summary_drops),
    .bank_ce           (summary_ce),
    .bank_we           (summary_we),
    .bank_address      (summary_address),
    .bank_data         (summary_write_data)
  );

  // BUFFER BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tcu_sram_256x128 u_detail_bank (
      .clk        (core_clk),
      .ce         (detail_ce[b]),
      .we         (detail_we[b]),
      .address    (detail_address[b]),
      .write_data (detail_write_data[b]),
      .read_data  (detail_read_data[b])
    );

    tcu_sram_256x64 u_summary_bank (
      .clk        (core_clk),
      .ce         (summary_ce[b]),
      .we         (summary_we[b]),
      .address    (summary_address[b]),
      .write_data (summary_write_data[b]),
      .read_data  (summary_read_data[b])
    );
  end

  // DRAIN
  tcu_slice_drain u_drain (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .drn_cmd_valid          (drn_cmd_valid),
    .drn_cmd_buffer         (drn_cmd_buffer),
    .drn_cmd_queue          (drn_cmd_queue),
    .drn_credit             (drn_credit),
    .drn_data               (drn_data),
    .drn_valid              (drn_valid),
    .drn_last               (drn_last),
    .detail_bank_queue      (detail_bank_queue),
    .detail_bank_rank       (detail_bank_rank),
    .detail_queue_banks     (detail_queue_banks),
    .detail_write_position  (detail_write_position),
    .detail_wrapped         (detail_wrapped),
    .summary_bank_queue     (summary_bank_queue),
    .summary_bank_rank      (summary_bank_rank),
    .summary_queue_banks    (summary_queue_banks),
    .summary_write_position (summary_write_position),
    .summary_wrapped        (summary_wrapped),
    .detail_read_enable     (detail_read_enable),
    .summary_read_enable    (summary_read_enable),
    .detail_bank_drain      (detail_bank_drain),
    .summary_bank_drain     (summary_bank_drain),
    .read_address           (read_address),
    .detail_read_data       (detail_read_data),
    .summary_read_data      (summary_read_data)
  );

  // REGISTER RING
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  reg_status;

  tcu_ring_node #(
    .ID_VALUE (SLICE_ID)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  tcu_slice_regs u_regs (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .reg_status             (reg_status),
    .capturing              (capturing),
    .match_value            (match_value),
    .match_mask             (match_mask),
    .filter_select          (filter_select),
    .detail_source_map      (detail_source_map),
    .detail_bank_map        (detail_bank_map),
    .summary_source_map     (summary_source_map),
    .summary_bank_map       (summary_bank_map),
    .detail_drops           (detail_drops),
    .summary_drops          (summary_drops),
    .detail_write_position  (detail_write_position),
    .detail_wrapped         (detail_wrapped),
    .summary_write_position (summary_write_position),
    .summary_wrapped        (summary_wrapped)
  );

  // WRITE LATENCY CHECK
  // A written detailed message carries C(E-2) of its sampling edge E, and the timestamp port register
  // holds C(X-3) before the write edge X, so X-E at most 7 means a difference of at most 6.
  for (genvar b = 0; b < BANKS; b++) begin : g_latency_check
    assert property (@(posedge core_clk) disable iff (!core_reset_n)
      !detail_we[b] || (timestamp_port - detail_write_data[b][DETAIL_STAMP_LSB +: TIMESTAMP_BITS]) <= TIMESTAMP_BITS'(MAX_WRITE_LATENCY - 1));
  end

endmodule
