// Drain engine: queue commands and credits to the slices, packets onto AXI4-Stream.
module tcu_drain_engine (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  stream_reset_n,
  input  logic                  scan_en,
  input  logic                  drain_start,
  output logic                  drain_done,

  output logic            [3:0] drn_cmd_valid,
  output logic            [3:0] drn_cmd_buffer,    // one register per slice
  output logic       [3:0][1:0] drn_cmd_queue,
  output logic            [3:0] drn_credit,
  input  logic [3:0][127:0]     drn_data,
  input  logic            [3:0] drn_valid,
  input  logic            [3:0] drn_last,

  output logic          [127:0] axis_tdata,
  output logic           [15:0] axis_tkeep,
  output logic                  axis_tlast,
  output logic                  axis_tvalid,
  input  logic                  axis_tready
);

  // A slot stays reserved for 9 cycles from its credit to the pop of its beat, 5 of them in
  // the slice. Eleven entries keep full rate also with one spine register each way.
  localparam int DEPTH         = 11;
  localparam int POINTER_BITS  = 4;
  localparam int COUNT_BITS    = 4;             // 0 to DEPTH
  localparam int ENTRY_BITS    = 11;            // entry count of one queue, 0 to 1024

  // SEQUENCE
  logic       issue_pending;                    // the command at command_slice etc. is next
  logic       command_open;                     // issued, last beat not yet received
  logic       sequence_done;
  logic [1:0] command_slice;
  logic       command_buffer;
  logic [1:0] command_queue;
  logic       room;
  logic       issue;

  assign issue = issue_pending && room;

  // RECEIVE REGISTER
  logic         rx_valid;
  logic         rx_last;
  logic [127:0] rx_data;
  logic   [3:0] slice_select;
  logic         rx_enable;
  logic         rx_clock;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_select[k] = command_slice == 2'(k);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= (drn_valid & slice_select) != 4'h0;
    end
  end

  always_ff @(posedge core_clk) begin
    rx_last <= (drn_last & slice_select) != 4'h0;
  end

  // The beat valid comes late from the slice pins, so the data gate follows the command
  // instead. A beat is read only while command_open is high, and command_open rises only
  // at an issue, so every beat read was loaded at the edge before.
  assign rx_enable = issue_pending || command_open;

  tcu_clock_gate u_receive_gate (
    .clock       (core_clk),
    .enable      (rx_enable),
    .test_enable (scan_en),
    .gated_clock (rx_clock)
  );

  always_ff @(posedge rx_clock) begin
    rx_data <= drn_data[command_slice];
  end

  // Receive gate closed between drains
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    issue_pending || command_open || !rx_enable);

  // Every beat read is the slice's beat of the edge before
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(rx_valid && command_open) || rx_data == $past(drn_data[command_slice]));

  // BEAT FORMAT
  logic                  expect_info;
  logic                  summary_odd;           // the last summary beat holds one entry
  logic [ENTRY_BITS-1:0] info_count;
  logic                  info_wrapped;
  logic                  info_owned;
  logic                  beat_info;
  logic                  beat_entry;
  logic                  beat_half;
  logic                  push;
  logic                  discard;
  logic                  command_end;
  logic          [127:0] beat_data;
  logic [ENTRY_BITS-1:0] entry_beats;

  assign info_count   = rx_data[10:0];
  assign info_wrapped = rx_data[11];
  assign info_owned   = rx_data[12];

  assign beat_info   = rx_valid && command_open && expect_info;
  assign beat_entry  = rx_valid && command_open && !expect_info;
  assign beat_half   = beat_entry && summary_odd && rx_last;
  assign discard     = beat_info && !info_owned;
  assign push        = beat_entry || (beat_info && info_owned);
  assign command_end = rx_valid && command_open && rx_last;
  assign entry_beats = command_buffer ? (info_count + 11'd1) >> 1 : info_count;

  always_comb begin
    if (expect_info) begin
      beat_data = {109'h0, info_count, 2'b00, info_wrapped, command_queue, command_buffer, command_slice};
    end else if (beat_half) begin
      beat_data = {64'h0, rx_data[63:0]};
    end else begin
      beat_data = rx_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      expect_info <= 1'b0;
    end else if (issue) begin
      expect_info <= 1'b1;
    end else if (beat_info) begin
      expect_info <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_info) begin
      summary_odd <= command_buffer && info_count[0];
    end
  end

  // COMMANDS
  logic [4:0] command_next;

  always_comb begin
    command_next = {command_slice, command_buffer, command_queue};
    if (drain_start) begin
      command_next = 5'd0;
    end else if (!drain_done && !issue && command_end && command_next != 5'h1F) begin
      command_next = command_next + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_pending <= 1'b0;
      command_open  <= 1'b0;
      sequence_done <= 1'b0;
    end else if (drain_start) begin
      issue_pending <= 1'b1;
    end else if (drain_done) begin
      sequence_done <= 1'b0;
    end else if (issue) begin
      issue_pending <= 1'b0;
      command_open  <= 1'b1;
    end else if (command_end) begin
      command_open <= 1'b0;
      if ({command_slice, command_buffer, command_queue} == 5'h1F) begin
        sequence_done <= 1'b1;
      end else begin
        issue_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      {command_slice, command_buffer, command_queue} <= 5'd0;
    end else begin
      {command_slice, command_buffer, command_queue} <= command_next;
    end
  end

  // SLICE COPIES
  // Each slice takes the command fields from copies of its own, placed beside its spine
  // pins, which load the same next value as the command register.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        drn_cmd_buffer[slice] <= 1'b0;
        drn_cmd_queue[slice]  <= 2'd0;
      end else begin
        drn_cmd_buffer[slice] <= command_next[2];
        drn_cmd_queue[slice]  <= command_next[1:0];
      end
    end
  end

  // CREDITS
  // Every credit reserves one FIFO slot until its beat leaves the FIFO or is discarded.
  // The info beat gets its credit with the command, and the entries once the count is known.
  logic [ENTRY_BITS-1:0] credits_wanted;
  logic [COUNT_BITS-1:0] reserved;
  logic                  grant;
  logic                  pop;

  assign room  = reserved != COUNT_BITS'(DEPTH);
  assign grant = room && (issue || credits_wanted != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits_wanted <= '0;
      reserved       <= '0;
      drn_cmd_valid  <= 4'h0;
      drn_credit     <= 4'h0;
    end else begin
      if (beat_info) begin
        credits_wanted <= entry_beats;
      end else if (grant && !issue) begin
        credits_wanted <= credits_wanted - 1'b1;
      end
      reserved      <= reserved + COUNT_BITS'(grant) - COUNT_BITS'(pop) - COUNT_BITS'(discard);
      drn_cmd_valid <= issue ? slice_select : 4'h0;
      drn_credit    <= grant ? slice_select : 4'h0;
    end
  end

  // FIFO
  logic          [129:0] fifo_entry [DEPTH];    // {last, half, data}
  logic        [DEPTH-1:0] entry_load;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic   [COUNT_BITS-1:0] fifo_count;
  logic          [129:0] head;
  logic                  stream_full;

  assign pop  = fifo_count != '0 && !stream_full;
  assign head = fifo_entry[read_pointer];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [129:0] entry_data;

    assign entry_load[entry] = push && write_pointer == POINTER_BITS'(entry);

    tcu_clock_gate u_entry_gate (
      .clock       (core_clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {rx_last, beat_half, beat_data};
    end

    assign fifo_entry[entry] = entry_data;
  end

  // Only the entry at the write pointer is clocked, and only for a push
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    entry_load == (push ? DEPTH'(1) << write_pointer : DEPTH'(0)));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // The pointers wrap at DEPTH, so no read or write index passes the last entry.
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    read_pointer < POINTER_BITS'(DEPTH) && write_pointer < POINTER_BITS'(DEPTH)
    && fifo_count <= COUNT_BITS'(DEPTH));

  // STREAM REGISTER SLICE
  // Two entries at the spine's foot drive the stream ports through one mux on the read
  // side. A pop loads an entry only while the slice is not full, and full is a register,
  // so axis_tready reaches only the occupancy, the read side and drain_done.
  localparam int LANES = 9;                  // eight of tdata, one of tkeep and tlast

  logic         [1:0] side_load;
  logic [1:0][144:0] side_entry;             // {last, keep, data}
  logic               load_side;
  logic   [LANES-1:0] read_side;             // one copy per lane, all equal
  logic               out_valid;
  logic               accept;

  assign accept = out_valid && axis_tready;

  // Occupancy as a thermometer: out_valid holds one beat or more, stream_full two.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid   <= 1'b0;
      stream_full <= 1'b0;
      load_side   <= 1'b0;
      read_side   <= '0;
    end else begin
      if (pop && !accept) begin
        out_valid   <= 1'b1;
        stream_full <= out_valid;
      end else if (accept && !pop) begin
        out_valid   <= stream_full;
        stream_full <= 1'b0;
      end
      if (pop) begin
        load_side <= !load_side;
      end
      if (accept) begin
        read_side <= ~read_side;
      end
    end
  end

  // The entry gates open in reset too, because tlast and tkeep take their reset through them.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic         side_clock;
    logic [144:0] side_data;

    assign side_load[side] = pop && load_side == 1'(side);

    tcu_clock_gate u_side_gate (
      .clock       (core_clk),
      .enable      (side_load[side] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (side_clock)
    );

    always_ff @(posedge side_clock) begin
      if (!core_rst_n) begin
        side_data[144:128] <= '0;
      end else begin
        side_data[144]     <= head[129];
        side_data[143:128] <= head[128] ? 16'h00FF : 16'hFFFF;
      end
    end

    // The data bits matter only while their entry is valid, so they take no reset.
    always_ff @(posedge side_clock) begin
      side_data[127:0] <= head[127:0];
    end

    assign side_entry[side] = side_data;
  end

  // Each lane's mux takes its select from a copy of its own, so that no select net spans
  // the foot.
  for (genvar lane = 0; lane < LANES - 1; lane++) begin : g_lane
    assign axis_tdata[16 * lane +: 16] = side_entry[read_side[lane]][16 * lane +: 16];
  end

  assign {axis_tlast, axis_tkeep} = side_entry[read_side[LANES - 1]][144:128];

  // The valid's reset term is a stage at the foot that the raw reset clears at once.
  assign axis_tvalid = out_valid && stream_reset_n;

  // Only the side at the load pointer is clocked, and only for a pop
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    side_load == (pop ? 2'(1) << load_side : 2'(0)));

  // The pointers part exactly when one beat is held
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (load_side != read_side[0]) == (out_valid && !stream_full) && (out_valid || !stream_full)
    && (read_side == '0 || read_side == '1));

  // A beat not taken stays as it was
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(out_valid && !axis_tready) || out_valid && {axis_tlast, axis_tkeep, axis_tdata}
    == $past({axis_tlast, axis_tkeep, axis_tdata}));

  // DRAIN END
  // drain_done is a register set by the edge that takes the last beat, so that axis_tready
  // stays at the foot. The capture state reads it as FROZEN in the cycle behind that edge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= !drain_done && sequence_done && fifo_count == '0 && !stream_full
                    && (!out_valid || axis_tready);
    end
  end

endmodule
