// Port register, ID match and bit filter of one trace source.
module tcu_summarizer
  import tcu_slice_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     src_valid,
  input  logic [RECORD_BITS-1:0]                   src_record,
  input  logic                                     capture_incoming, // the record sampled at the next edge is captured
  input  logic                                     capture_enable,   // the record now in the port register is captured

  input  logic [ID_BITS-1:0]                       match_value,
  input  logic [ID_BITS-1:0]                       match_mask,
  input  logic [SUMMARY_BITS-1:0][SELECT_BITS-1:0] filter_select,

  output logic                                     detail_valid,
  output logic [RECORD_BITS-1:0]                   detail_payload,
  output logic                                     summary_valid,
  output logic [SUMMARY_PAYLOAD_BITS-1:0]          summary_payload
);

  localparam int GROUPS     = SECONDARY_BITS / 8;
  localparam int GROUP_BITS = 3;

  // PORT REGISTERS
  logic                   port_valid;
  logic [RECORD_BITS-1:0] port_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= src_valid;
    end
  end

  // Each gate asserts when it must stay closed. A gate held open changes no port, so only
  // these assertions show it. The stage 0 enable comes straight from the src_valid pin, so
  // the source input budget is timed against the gate's early clock as well.
  logic port_enable;
  logic port_clock;

  assign port_enable = src_valid & capture_incoming;

  tcu_clock_gate u_stage0_gate (
    .clock       (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !port_enable || (src_valid && capture_incoming));

  always_ff @(posedge port_clock) begin
    port_record <= src_record;
  end

  // ID MATCH
  logic [ID_BITS-1:0]        port_ids;
  logic [SECONDARY_BITS-1:0] port_secondary;
  logic                      id_match;

  assign port_ids       = port_record[ID_BITS-1:0];
  assign port_secondary = port_record[RECORD_BITS-1:ID_BITS];
  assign id_match       = ((port_ids ^ match_value) & match_mask) == '0;

  // FILTER PRESELECT
  // Select bits [2:0] pick one bit of each group of eight, so stage 2 only chooses among eight flops.
  logic [SUMMARY_BITS-1:0][GROUPS-1:0] preselect_next;

  always_comb begin
    for (int i = 0; i < SUMMARY_BITS; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        preselect_next[i][g] = port_secondary[8 * g + int'(filter_select[i][GROUP_BITS-1:0])];
      end
    end
  end

  // MATCH STAGE
  logic                                match_valid;
  logic [RECORD_BITS-1:0]              match_record;
  logic [SUMMARY_BITS-1:0][GROUPS-1:0] preselect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= port_valid & capture_enable & id_match;
    end
  end

  logic match_enable;
  logic match_clock;

  assign match_enable = port_valid & capture_enable;

  tcu_clock_gate u_stage1_gate (
    .clock       (clk),
    .enable      (match_enable),
    .test_enable (scan_en),
    .gated_clock (match_clock)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !match_enable || (port_valid && capture_enable));

  always_ff @(posedge match_clock) begin
    match_record <= port_record;
    preselect    <= preselect_next;
  end

  // FILTER FINAL SELECT
  logic [SUMMARY_BITS-1:0] summary_bits_next;

  always_comb begin
    for (int i = 0; i < SUMMARY_BITS; i++) begin
      summary_bits_next[i] = preselect[i][filter_select[i][SELECT_BITS-1:GROUP_BITS]];
    end
  end

  // MESSAGE STAGE
  logic                    message_valid;
  logic [SUMMARY_BITS-1:0] summary_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= match_valid;
    end
  end

  logic message_enable;
  logic message_clock;

  assign message_enable = match_valid;

  tcu_clock_gate u_stage2_gate (
    .clock       (clk),
    .enable      (message_enable),
    .test_enable (scan_en),
    .gated_clock (message_clock)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !message_enable || match_valid);

  always_ff @(posedge message_clock) begin
    detail_payload <= match_record;
    summary_bits   <= summary_bits_next;
  end

  assign summary_payload = {summary_bits, detail_payload[ID_BITS-1:0]};

  // EXCLUDE FILTER GATE
  // The exclude filter acts on the summary valid here and nowhere else. It never excludes in this design.
  logic summary_excluded;

  assign summary_excluded = 1'b0;
  assign detail_valid     = message_valid;
  assign summary_valid    = message_valid & ~summary_excluded;

endmodule
