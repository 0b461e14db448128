// Port register, ID match and bit filter of one trace source.
module tcu_summarizer
  import tcu_slice_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     src_valid,
  input  logic [RECORD_BITS-1:0]                   src_record,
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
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
