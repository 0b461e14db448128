// Queue arbitration, write positions, crossbar and bank registers of one message buffer.
module tcu_queue_alloc
  import tcu_slice_pkg::*;
#(
  parameter  int MSG_BITS     = DETAIL_BITS,
  localparam bit SUMMARY      = (MSG_BITS == SUMMARY_MSG_BITS),
  localparam int PAYLOAD_BITS = SUMMARY ? SUMMARY_PAYLOAD_BITS : RECORD_BITS
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      capture_start,
  input  logic                                      capturing,          // writes may still be in the pipeline

  input  logic [SOURCE_MAP_BITS-1:0]                source_map,         // live register
  input  logic [BANK_MAP_BITS-1:0]                  bank_map,           // copied at capture start

  input  logic [SOURCES-1:0]                        message_valid,
  input  logic [SOURCES-1:0][PAYLOAD_BITS-1:0]      message_payload,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TIMESTAMP_BITS-1:0]                 message_timestamp,  // detailed buffer only
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [BANKS-1:0]                          read_enable,
  input  logic [BANKS-1:0]                          bank_drain,         // the drain reads the bank's queue
  input  logic [ADDRESS_BITS-1:0]                   read_address,

  output logic [BANKS-1:0][1:0]                     bank_queue,
  output logic [BANKS-1:0][1:0]                     bank_rank,          // place of the bank within its queue
  output logic [QUEUES-1:0][2:0]                    queue_banks,
  output logic [QUEUES-1:0][POSITION_BITS-1:0]      write_position,
  output logic [QUEUES-1:0]                         wrapped,
  output logic [SOURCES-1:0][DROP_BITS-1:0]         drop_count,

  output logic [BANKS-1:0]                          bank_ce,
  output logic [BANKS-1:0]                          bank_we,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0]        bank_address,
  output logic [BANKS-1:0][MSG_BITS-1:0]            bank_data
);

  localparam int FIELD_BITS = SUMMARY ? DELTA_BITS : 2;

  // BANK MAP COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_queue <= BANK_MAP_RESET;
    end else if (capture_start) begin
      bank_queue <= bank_map;
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_banks[q] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_rank[b] = '0;
      for (int lower = 0; lower < b; lower++) begin
        if (bank_queue[lower] == bank_queue[b]) begin
          bank_rank[b] = bank_rank[b] + 2'd1;
        end
      end
      queue_banks[bank_queue[b]] = queue_banks[bank_queue[b]] + 3'd1;
    end
  end

  // REQUESTS
  logic [SOURCES-1:0]             source_enable;
  logic [SOURCES-1:0][1:0]        source_queue;
  logic [SOURCES-1:0]             request;
  logic [QUEUES-1:0][SOURCES-1:0] queue_request;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_enable[s] = source_map[3 * s + 2];
      source_queue[s]  = source_map[3 * s +: 2];
      request[s]       = message_valid[s] & source_enable[s] & (queue_banks[source_queue[s]] != 3'd0);
    end
    for (int q = 0; q < QUEUES; q++) begin
      for (int s = 0; s < SOURCES; s++) begin
        queue_request[q][s] = request[s] & (source_queue[s] == 2'(q));
      end
    end
  end

  // ROUND ROBIN
  logic [QUEUES-1:0][1:0]         priority_source;   // first source in the order
  logic [QUEUES-1:0][SOURCES-1:0] grant;
  logic [QUEUES-1:0][1:0]         winner;
  logic [QUEUES-1:0]              queue_write;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [1:0] candidate;
      grant[q]       = '0;
      winner[q]      = '0;
      queue_write[q] = |queue_request[q];
      for (int k = SOURCES - 1; k >= 0; k--) begin
        candidate = priority_source[q] + 2'(k);
        if (queue_request[q][candidate]) begin
          grant[q]            = '0;
          grant[q][candidate] = 1'b1;
          winner[q]           = candidate;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_source <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (capture_start) begin
          priority_source[q] <= '0;
        end else if (queue_write[q]) begin
          priority_source[q] <= winner[q] + 2'd1;
        end
      end
    end
  end

  // WRITE POSITIONS
  // Increment and wrap finish in one cycle, because a write in the next cycle needs the new position.
  logic [QUEUES-1:0] queue_end;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_end[q] = (write_position[q][ADDRESS_BITS-1:0] == '1) &&
                     ({1'b0, write_position[q][POSITION_BITS-1:ADDRESS_BITS]} == queue_banks[q] - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position <= '0;
      wrapped        <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (capture_start) begin
          write_position[q] <= '0;
          wrapped[q]        <= 1'b0;
        end else if (queue_write[q]) begin
          if (queue_end[q]) begin
            write_position[q] <= '0;
            wrapped[q]        <= 1'b1;
          end else begin
            write_position[q] <= write_position[q] + 1'b1;
          end
        end
      end
    end
  end

  // DROPS
  logic [SOURCES-1:0] granted;
  logic [SOURCES-1:0] lost;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      granted[s] = grant[source_queue[s]][s];
      lost[s]    = request[s] & ~granted[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (capture_start) begin
          drop_count[s] <= '0;
        end else if (lost[s] && drop_count[s] != '1) begin
          drop_count[s] <= drop_count[s] + 1'b1;
        end
      end
    end
  end

  // PER-SOURCE FIELDS
  logic [SOURCES-1:0][FIELD_BITS-1:0] field;

  if (SUMMARY) begin : g_delta
    // Cycles since the source's last written summary, saturating. A grant restarts it at one,
    // so the next record of the source carries the distance between the two sampling edges.
    logic [SOURCES-1:0][DELTA_BITS-1:0] since_written;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since_written <= '1;
      end else begin
        for (int s = 0; s < SOURCES; s++) begin
          if (capture_start) begin
            since_written[s] <= '1;
          end else if (granted[s]) begin
            since_written[s] <= DELTA_BITS'(1);
          end else if (since_written[s] != '1) begin
            since_written[s] <= since_written[s] + 1'b1;
          end
        end
      end
    end

    assign field = since_written;
  end else begin : g_marks
    logic [SOURCES-1:0] drop_pending;
    logic [SOURCES-1:0] first_pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_pending  <= '0;
        first_pending <= '1;
      end else begin
        for (int s = 0; s < SOURCES; s++) begin
          if (capture_start) begin
            drop_pending[s]  <= 1'b0;
            first_pending[s] <= 1'b1;
          end else if (granted[s]) begin
            drop_pending[s]  <= 1'b0;
            first_pending[s] <= 1'b0;
          end else if (lost[s]) begin
            drop_pending[s]  <= 1'b1;
          end
        end
      end
    end

    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        field[s] = {first_pending[s], drop_pending[s]};
      end
    end
  end

  // ALLOCATE STAGE
  logic [SOURCES-1:0][PAYLOAD_BITS-1:0] alloc_payload;
  logic [SOURCES-1:0][FIELD_BITS-1:0]   alloc_field;
  logic [BANKS-1:0][SOURCES-1:0]        alloc_select;    // one-hot source written to the bank, zero when idle
  logic [BANKS-1:0][ADDRESS_BITS-1:0]   alloc_address;
  logic [BANKS-1:0]                     alloc_write;

  always_ff @(posedge clk) begin
    alloc_payload <= message_payload;
    alloc_field   <= field;
  end

  logic [BANKS-1:0][SOURCES-1:0]        select_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_position[bank_queue[b]][POSITION_BITS-1:ADDRESS_BITS] == bank_rank[b]) begin
        select_next[b] = grant[bank_queue[b]];
      end else begin
        select_next[b] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_select <= '0;
    end else begin
      alloc_select <= select_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      alloc_address[b] <= write_position[bank_queue[b]][ADDRESS_BITS-1:0];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      alloc_write[b] = |alloc_select[b];
    end
  end

  // WORD SELECT COPIES
  // The detailed bank word takes a copy of its bank select for each quarter of its bits,
  // because one select bit would drive about 80 crossbar cells across the slice. The copies
  // are equal registers, which synthesis keeps apart only because it keeps every register.
  localparam int WORD_GROUPS = SUMMARY ? 1 : 4;
  localparam int GROUP_WIDTH = MSG_BITS / WORD_GROUPS;

  logic [WORD_GROUPS-1:0][BANKS-1:0][SOURCES-1:0] word_select;

  if (SUMMARY) begin : g_shared_select
    assign word_select[0] = alloc_select;
  end else begin : g_select_copies
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_select <= '0;
      end else begin
        for (int g = 0; g < WORD_GROUPS; g++) begin
          word_select[g] <= select_next;
        end
      end
    end

    for (genvar g = 0; g < WORD_GROUPS; g++) begin : g_copy_check
      assert property (@(posedge clk) disable iff (!rst_n) word_select[g] == alloc_select);
    end
  end

  // CROSSBAR
  // Each word group builds the whole crossbar from its own select copy, and keeps its bits.
  logic [WORD_GROUPS-1:0][BANKS-1:0][MSG_BITS-1:0] group_crossbar;
  logic [BANKS-1:0][MSG_BITS-1:0]                  crossbar;

  if (SUMMARY) begin : g_summary_word
    always_comb begin
      for (int g = 0; g < WORD_GROUPS; g++) begin
        for (int b = 0; b < BANKS; b++) begin
          group_crossbar[g][b] = '0;
          for (int s = 0; s < SOURCES; s++) begin
            if (word_select[g][b][s]) begin
              group_crossbar[g][b][PAYLOAD_BITS-1:0] =
                group_crossbar[g][b][PAYLOAD_BITS-1:0] | alloc_payload[s];
              group_crossbar[g][b][SUMMARY_DELTA_LSB +: DELTA_BITS] =
                group_crossbar[g][b][SUMMARY_DELTA_LSB +: DELTA_BITS] | alloc_field[s];
            end
          end
        end
      end
    end
  end else begin : g_detail_word
    logic [TIMESTAMP_BITS-1:0] alloc_timestamp;

    always_ff @(posedge clk) begin
      alloc_timestamp <= message_timestamp;
    end

    always_comb begin
      for (int g = 0; g < WORD_GROUPS; g++) begin
        for (int b = 0; b < BANKS; b++) begin
          group_crossbar[g][b] = '0;
          for (int s = 0; s < SOURCES; s++) begin
            if (word_select[g][b][s]) begin
              group_crossbar[g][b][PAYLOAD_BITS-1:0] =
                group_crossbar[g][b][PAYLOAD_BITS-1:0] | alloc_payload[s];
              group_crossbar[g][b][DETAIL_SOURCE_LSB +: 2] =
                group_crossbar[g][b][DETAIL_SOURCE_LSB +: 2] | 2'(s);
              group_crossbar[g][b][DETAIL_FIRST_BIT:DETAIL_DROP_BIT] =
                group_crossbar[g][b][DETAIL_FIRST_BIT:DETAIL_DROP_BIT] | alloc_field[s];
            end
          end
          if (|word_select[g][b]) begin
            group_crossbar[g][b][DETAIL_STAMP_LSB +: TIMESTAMP_BITS] = alloc_timestamp;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < MSG_BITS; i++) begin
        crossbar[b][i] = group_crossbar[i / GROUP_WIDTH][b][i];
      end
    end
  end

  // BANK REGISTERS
  // The chip and write enables take the free clock, so that they fall after the last write or read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= alloc_write | read_enable;
      bank_we <= alloc_write;
    end
  end

  // BANK CLOCK GATES
  // A bank's address and data registers load during capture and during a drain of its queue.
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_clock;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_gate
    assign bank_enable[b] = capturing | bank_drain[b];

    tcu_clock_gate u_bank_gate (
      .clock       (clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_en),
      .gated_clock (bank_clock[b])
    );

    assert property (@(posedge clk) disable iff (!rst_n) !bank_enable[b] || capturing || bank_drain[b]);
    assert property (@(posedge clk) disable iff (!rst_n) bank_enable[b] || !(alloc_write[b] || read_enable[b]));

    always_ff @(posedge bank_clock[b]) begin
      if (alloc_write[b]) begin
        bank_address[b] <= alloc_address[b];
      end else begin
        bank_address[b] <= read_address;
      end
    end
  end

  // Bits that are always zero go to the macro pins as constants and get no register.
  if (SUMMARY) begin : g_summary_bank
    logic [BANKS-1:0][PAYLOAD_BITS-1:0] bank_payload;
    logic [BANKS-1:0][DELTA_BITS-1:0]   bank_delta;

    for (genvar b = 0; b < BANKS; b++) begin : g_word
      always_ff @(posedge bank_clock[b]) begin
        bank_payload[b] <= crossbar[b][PAYLOAD_BITS-1:0];
        bank_delta[b]   <= crossbar[b][SUMMARY_DELTA_LSB +: DELTA_BITS];
      end
    end

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        bank_data[b]                                  = '0;
        bank_data[b][PAYLOAD_BITS-1:0]                = bank_payload[b];
        bank_data[b][SUMMARY_DELTA_LSB +: DELTA_BITS] = bank_delta[b];
      end
    end
  end else begin : g_detail_bank
    logic [BANKS-1:0][DETAIL_FIRST_BIT:0] bank_word;

    for (genvar b = 0; b < BANKS; b++) begin : g_word
      always_ff @(posedge bank_clock[b]) begin
        bank_word[b] <= crossbar[b][DETAIL_FIRST_BIT:0];
      end
    end

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        bank_data[b]                     = '0;
        bank_data[b][DETAIL_FIRST_BIT:0] = bank_word[b];
      end
    end
  end

  // Capture writes and drain reads never meet, because the drain starts only after the freeze.
  for (genvar b = 0; b < BANKS; b++) begin : g_port_check
    assert property (@(posedge clk) disable iff (!rst_n) !(alloc_write[b] && read_enable[b]));
  end

endmodule
