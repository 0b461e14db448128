// Drain read sequencer and credit-controlled drain bus of the slice.
module tcu_slice_drain
  import tcu_slice_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  drn_cmd_valid,
  input  logic                                  drn_cmd_buffer,
  input  logic [1:0]                            drn_cmd_queue,
  input  logic                                  drn_credit,
  output logic [DETAIL_BITS-1:0]                drn_data,
  output logic                                  drn_valid,
  output logic                                  drn_last,

  input  logic [BANKS-1:0][1:0]                 detail_bank_queue,
  input  logic [BANKS-1:0][1:0]                 detail_bank_rank,
  input  logic [QUEUES-1:0][2:0]                detail_queue_banks,
  input  logic [QUEUES-1:0][POSITION_BITS-1:0]  detail_write_position,
  input  logic [QUEUES-1:0]                     detail_wrapped,
  input  logic [BANKS-1:0][1:0]                 summary_bank_queue,
  input  logic [BANKS-1:0][1:0]                 summary_bank_rank,
  input  logic [QUEUES-1:0][2:0]                summary_queue_banks,
  input  logic [QUEUES-1:0][POSITION_BITS-1:0]  summary_write_position,
  input  logic [QUEUES-1:0]                     summary_wrapped,

  output logic [BANKS-1:0]                      detail_read_enable,
  output logic [BANKS-1:0]                      summary_read_enable,
  output logic [BANKS-1:0]                      detail_bank_drain,
  output logic [BANKS-1:0]                      summary_bank_drain,
  output logic [ADDRESS_BITS-1:0]               read_address,
  input  logic [BANKS-1:0][DETAIL_BITS-1:0]     detail_read_data,
  input  logic [BANKS-1:0][SUMMARY_MSG_BITS-1:0] summary_read_data
);

  typedef enum logic [1:0] {
    BEAT_INFO,
    BEAT_DETAIL,
    BEAT_SUMMARY_LOW,
    BEAT_SUMMARY_HIGH
  } beat_kind_t;

  typedef struct packed {
    logic       valid;
    beat_kind_t kind;
    logic [1:0] bank;
    logic       last;
  } beat_tag_t;

  // PORT REGISTERS
  logic       command_valid;
  logic       command_buffer;
  logic [1:0] command_queue;
  logic       credit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      credit_valid  <= 1'b0;
    end else begin
      command_valid <= drn_cmd_valid;
      credit_valid  <= drn_credit;
    end
  end

  always_ff @(posedge clk) begin
    command_buffer <= drn_cmd_buffer;
    command_queue  <= drn_cmd_queue;
  end

  // SEQUENCER STATE
  logic                     active;
  logic                     info_pending;
  logic                     second_half;    // next read completes a summary beat
  logic                     buffer;         // 0 detailed, 1 summary
  logic [1:0]               queue;
  logic [2:0]               banks;
  logic [POSITION_BITS-1:0] position;
  logic [COUNT_BITS-1:0]    remaining;
  logic [COUNT_BITS-1:0]    info_count;
  logic                     info_wrapped;
  logic                     info_owned;
  logic [CREDIT_BITS-1:0]   credits;
  beat_tag_t                read_tag;
  beat_tag_t                data_tag;
  logic                     busy;

  assign busy = active | read_tag.valid | data_tag.valid;

  // COMMAND
  // A command is taken only when the previous one has sent its last beat.
  logic                     accept;
  logic [2:0]               command_banks;
  logic [POSITION_BITS-1:0] command_position;
  logic                     command_wrapped;
  logic [COUNT_BITS-1:0]    command_count;

  assign accept = command_valid & ~busy;

  always_comb begin
    if (command_buffer) begin
      command_banks    = summary_queue_banks[command_queue];
      command_position = summary_write_position[command_queue];
      command_wrapped  = summary_wrapped[command_queue];
    end else begin
      command_banks    = detail_queue_banks[command_queue];
      command_position = detail_write_position[command_queue];
      command_wrapped  = detail_wrapped[command_queue];
    end
    if (command_wrapped) begin
      command_count = COUNT_BITS'(BANK_DEPTH) * COUNT_BITS'(command_banks);
    end else begin
      command_count = {1'b0, command_position};
    end
  end

  // ISSUE
  logic             issue;
  logic             issue_info;
  logic             issue_read;
  logic             issue_last;
  logic             position_end;
  logic [BANKS-1:0] bank_hit;
  logic [1:0]       bank_index;

  assign issue        = active & (second_half | (credits != '0));
  assign issue_info   = issue & info_pending;
  assign issue_read   = issue & ~info_pending;
  assign issue_last   = info_pending ? (remaining == '0) : (remaining == COUNT_BITS'(1));
  assign position_end = (position[ADDRESS_BITS-1:0] == '1) &&
                        ({1'b0, position[POSITION_BITS-1:ADDRESS_BITS]} == banks - 3'd1);

  always_comb begin
    bank_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (buffer) begin
        bank_hit[b] = (summary_bank_queue[b] == queue) && (summary_bank_rank[b] == position[POSITION_BITS-1:ADDRESS_BITS]);
      end else begin
        bank_hit[b] = (detail_bank_queue[b] == queue) && (detail_bank_rank[b] == position[POSITION_BITS-1:ADDRESS_BITS]);
      end
      if (bank_hit[b]) begin
        bank_index = 2'(b);
      end
    end
  end

  assign detail_read_enable  = (issue_read & ~buffer) ? bank_hit : '0;
  assign summary_read_enable = (issue_read & buffer) ? bank_hit : '0;
  assign read_address        = position[ADDRESS_BITS-1:0];

  // BANKS OF THE DRAINED QUEUE
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      detail_bank_drain[b]  = active & ~buffer & (detail_bank_queue[b] == queue);
      summary_bank_drain[b] = active & buffer & (summary_bank_queue[b] == queue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      info_pending <= 1'b0;
      second_half  <= 1'b0;
    end else if (accept) begin
      active       <= 1'b1;
      info_pending <= 1'b1;
      second_half  <= 1'b0;
    end else if (issue) begin
      if (issue_last) begin
        active <= 1'b0;
      end
      info_pending <= 1'b0;
      second_half  <= issue_read & buffer & ~second_half & ~issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer       <= command_buffer;
      queue        <= command_queue;
      banks        <= command_banks;
      info_count   <= command_count;
      info_wrapped <= command_wrapped;
      info_owned   <= command_banks != 3'd0;
      remaining    <= command_count;
      position     <= command_wrapped ? command_position : '0;
    end else if (issue_read) begin
      remaining <= remaining - 1'b1;
      if (position_end) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  // CREDITS
  // A beat takes its credit when its first read is issued, so a summary pair uses one.
  logic consume;

  assign consume = issue & ~second_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(credit_valid) - CREDIT_BITS'(consume);
    end
  end

  // READ PIPELINE
  // The bank registers take the read at the next edge and the macro returns the word one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag <= '0;
      data_tag <= '0;
    end else begin
      read_tag.valid <= issue;
      read_tag.kind  <= issue_info  ? BEAT_INFO :
                        !buffer     ? BEAT_DETAIL :
                        second_half ? BEAT_SUMMARY_HIGH : BEAT_SUMMARY_LOW;
      read_tag.bank  <= bank_index;
      read_tag.last  <= issue_last;
      data_tag       <= read_tag;
    end
  end

  // DRAIN BUS REGISTERS
  logic data_enable;
  logic data_clock;

  assign data_enable = busy;

  tcu_clock_gate u_data_gate (
    .clock       (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !data_enable || busy);
  assert property (@(posedge clk) disable iff (!rst_n) data_enable || !data_tag.valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_last  <= 1'b0;
    end else begin
      drn_valid <= data_tag.valid & ((data_tag.kind != BEAT_SUMMARY_LOW) | data_tag.last);
      drn_last  <= data_tag.valid & data_tag.last;
    end
  end

  always_ff @(posedge data_clock) begin
    if (data_tag.valid) begin
      case (data_tag.kind)
        BEAT_INFO: begin
          drn_data <= {{(DETAIL_BITS - COUNT_BITS - 2){1'b0}}, info_owned, info_wrapped, info_count};
        end
        BEAT_DETAIL: begin
          drn_data <= detail_read_data[data_tag.bank];
        end
        BEAT_SUMMARY_LOW: begin
          drn_data <= {{SUMMARY_MSG_BITS{1'b0}}, summary_read_data[data_tag.bank]};
        end
        default: begin
          drn_data[DETAIL_BITS-1:SUMMARY_MSG_BITS] <= summary_read_data[data_tag.bank];
        end
      endcase
    end
  end

endmodule
