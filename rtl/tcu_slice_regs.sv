// Register file of the capture slice, behind its ring node.
module tcu_slice_regs
  import tcu_slice_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,

  input  logic                                                   reg_req,
  input  logic                                                   reg_write,
  input  logic [7:0]                                             reg_addr,
  input  logic [31:0]                                            reg_wdata,
  output logic                                                   reg_ack,
  output logic [31:0]                                            reg_rdata,
  output logic [7:0]                                             reg_status,

  input  logic                                                   capturing,

  output logic [SOURCES-1:0][ID_BITS-1:0]                        match_value,
  output logic [SOURCES-1:0][ID_BITS-1:0]                        match_mask,
  output logic [SOURCES-1:0][SUMMARY_BITS-1:0][SELECT_BITS-1:0]  filter_select,
  output logic [SOURCE_MAP_BITS-1:0]                             detail_source_map,
  output logic [BANK_MAP_BITS-1:0]                               detail_bank_map,
  output logic [SOURCE_MAP_BITS-1:0]                             summary_source_map,
  output logic [BANK_MAP_BITS-1:0]                               summary_bank_map,

  input  logic [SOURCES-1:0][DROP_BITS-1:0]                      detail_drops,
  input  logic [SOURCES-1:0][DROP_BITS-1:0]                      summary_drops,
  input  logic [QUEUES-1:0][POSITION_BITS-1:0]                   detail_write_position,
  input  logic [QUEUES-1:0]                                      detail_wrapped,
  input  logic [QUEUES-1:0][POSITION_BITS-1:0]                   summary_write_position,
  input  logic [QUEUES-1:0]                                      summary_wrapped
);

  // ADDRESS DECODE
  logic [1:0] low_index;
  logic [7:0] filter_offset;
  logic [1:0] filter_source;
  logic [2:0] filter_word;
  logic       hit_status;
  logic       hit_match_value;
  logic       hit_match_mask;
  logic       hit_exclude;
  logic       hit_filter;
  logic       hit_detail_map;
  logic       hit_summary_map;
  logic       hit_read_only;
  logic       hit_config;
  logic       mapped;

  assign low_index       = reg_addr[1:0];
  assign filter_offset   = reg_addr - ADDR_FILTER_SEL;
  assign filter_source   = filter_offset[4:3];
  assign filter_word     = filter_offset[2:0];

  assign hit_status      = reg_addr == ADDR_STATUS;
  assign hit_match_value = reg_addr[7:2] == ADDR_MATCH_VALUE[7:2];
  assign hit_match_mask  = reg_addr[7:2] == ADDR_MATCH_MASK[7:2];
  assign hit_exclude     = (reg_addr == ADDR_EXCL_VALUE) || (reg_addr == ADDR_EXCL_MASK);
  assign hit_filter      = (filter_offset[7:5] == 3'd0) && (filter_word < 3'(FILTER_WORDS));
  assign hit_detail_map  = reg_addr == ADDR_QMAP_DET;
  assign hit_summary_map = reg_addr == ADDR_QMAP_SUM;
  assign hit_read_only   = hit_status ||
                           (reg_addr[7:2] == ADDR_DROP_DET[7:2]) ||
                           (reg_addr[7:2] == ADDR_DROP_SUM[7:2]) ||
                           (reg_addr[7:2] == ADDR_WPTR_DET[7:2]) ||
                           (reg_addr[7:2] == ADDR_WPTR_SUM[7:2]);
  assign hit_config      = hit_match_value || hit_match_mask || hit_filter || hit_detail_map || hit_summary_map;
  assign mapped          = hit_config || hit_exclude || hit_read_only;

  // WRITE CHECK
  // Configuration is refused while capturing, so a capture never sees a half-written setting.
  logic write_request;
  logic write_refused;
  logic write_enable;

  assign write_request = reg_req & reg_write;
  assign write_refused = write_request & hit_config & capturing;
  assign write_enable  = write_request & hit_config & ~capturing;

  // MATCH REGISTERS
  // Each configuration word has its own clock gate, open for the word's write and while
  // reset is asserted, so that it takes its reset value on the same edges as ungated flops.
  // The gate alone holds the word between writes, so its flops take the write data at every
  // edge that passes and need no hold multiplexer.
  // The gate assertions sample the reset with the enable and take no disable iff, which
  // would read the released reset against an enable sampled before the release.
  for (genvar s = 0; s < SOURCES; s++) begin : g_match
    logic value_strobe;
    logic mask_strobe;
    logic value_enable;
    logic mask_enable;
    logic value_clock;
    logic mask_clock;

    assign value_strobe = write_enable && hit_match_value && low_index == 2'(s);
    assign mask_strobe  = write_enable && hit_match_mask && low_index == 2'(s);
    assign value_enable = value_strobe | ~rst_n;
    assign mask_enable  = mask_strobe | ~rst_n;

    tcu_clock_gate u_value_gate (
      .clock       (clk),
      .enable      (value_enable),
      .test_enable (scan_en),
      .gated_clock (value_clock)
    );

    tcu_clock_gate u_mask_gate (
      .clock       (clk),
      .enable      (mask_enable),
      .test_enable (scan_en),
      .gated_clock (mask_clock)
    );

    assert property (@(posedge clk) !value_enable || value_strobe || !rst_n);
    assert property (@(posedge clk) !mask_enable || mask_strobe || !rst_n);
    assert property (@(posedge clk) rst_n || (value_enable && mask_enable));

    always_ff @(posedge value_clock) begin
      if (!rst_n) begin
        match_value[s] <= '0;
      end else begin
        match_value[s] <= reg_wdata[ID_BITS-1:0];
      end
    end

    always_ff @(posedge mask_clock) begin
      if (!rst_n) begin
        match_mask[s] <= '0;
      end else begin
        match_mask[s] <= reg_wdata[ID_BITS-1:0];
      end
    end
  end

  // FILTER SELECTS
  for (genvar s = 0; s < SOURCES; s++) begin : g_filter
    for (genvar w = 0; w < FILTER_WORDS; w++) begin : g_word
      logic word_strobe;
      logic word_enable;
      logic word_clock;

      assign word_strobe = write_enable && hit_filter && filter_source == 2'(s) && filter_word == 3'(w);
      assign word_enable = word_strobe | ~rst_n;

      tcu_clock_gate u_word_gate (
        .clock       (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gated_clock (word_clock)
      );

      assert property (@(posedge clk) !word_enable || word_strobe || !rst_n);
      assert property (@(posedge clk) rst_n || word_enable);

      for (genvar k = 0; k < SELECTS_PER_WORD; k++) begin : g_select
        localparam int SELECT = SELECTS_PER_WORD * w + k;

        if (SELECT < SUMMARY_BITS) begin : g_used
          always_ff @(posedge word_clock) begin
            if (!rst_n) begin
              filter_select[s][SELECT] <= SELECT_BITS'(SELECT);
            end else begin
              filter_select[s][SELECT] <= reg_wdata[SELECT_BITS * k +: SELECT_BITS];
            end
          end
        end
      end
    end
  end

  // QUEUE MAPS
  // Index 0 is the detailed buffer's word, index 1 the summary buffer's.
  logic [1:0]                      map_hit;
  logic [1:0][SOURCE_MAP_BITS-1:0] source_map;
  logic [1:0][BANK_MAP_BITS-1:0]   bank_map;

  assign map_hit = {hit_summary_map, hit_detail_map};

  for (genvar m = 0; m < 2; m++) begin : g_map
    logic map_strobe;
    logic map_enable;
    logic map_clock;

    assign map_strobe = write_enable && map_hit[m];
    assign map_enable = map_strobe | ~rst_n;

    tcu_clock_gate u_map_gate (
      .clock       (clk),
      .enable      (map_enable),
      .test_enable (scan_en),
      .gated_clock (map_clock)
    );

    assert property (@(posedge clk) !map_enable || map_strobe || !rst_n);
    assert property (@(posedge clk) rst_n || map_enable);

    always_ff @(posedge map_clock) begin
      if (!rst_n) begin
        source_map[m] <= SOURCE_MAP_RESET;
        bank_map[m]   <= BANK_MAP_RESET;
      end else begin
        source_map[m] <= reg_wdata[SOURCE_MAP_BITS-1:0];
        bank_map[m]   <= reg_wdata[16 +: BANK_MAP_BITS];
      end
    end
  end

  assign detail_source_map  = source_map[0];
  assign detail_bank_map    = bank_map[0];
  assign summary_source_map = source_map[1];
  assign summary_bank_map   = bank_map[1];

  // READ DATA
  // Only the bits that some register can return are built. The widest word is a filter word.
  // The address decodes never overlap, so each register's word is masked by its own hit and
  // the words are ORed in one tree. Assignments that overrode each other in turn left the
  // read path a dozen cells deep ahead of the response register.
  localparam int READ_BITS  = SELECT_BITS * SELECTS_PER_WORD;
  localparam int READ_TERMS = 10;

  logic                                     hit_drop_detail;
  logic                                     hit_drop_summary;
  logic                                     hit_position_detail;
  logic                                     hit_position_summary;
  logic [SUMMARY_BITS-1:0][SELECT_BITS-1:0] source_selects;
  logic [READ_BITS-1:0]                     filter_data;
  logic [READ_TERMS-1:0][READ_BITS-1:0]     read_term;
  logic [READ_BITS-1:0]                     read_word;

  assign hit_drop_detail      = reg_addr[7:2] == ADDR_DROP_DET[7:2];
  assign hit_drop_summary     = reg_addr[7:2] == ADDR_DROP_SUM[7:2];
  assign hit_position_detail  = reg_addr[7:2] == ADDR_WPTR_DET[7:2];
  assign hit_position_summary = reg_addr[7:2] == ADDR_WPTR_SUM[7:2];
  assign source_selects       = filter_select[filter_source];

  always_comb begin
    filter_data = '0;
    for (int i = 0; i < SUMMARY_BITS; i++) begin
      if (i / SELECTS_PER_WORD == int'(filter_word)) begin
        filter_data[SELECT_BITS * (i % SELECTS_PER_WORD) +: SELECT_BITS] =
          filter_data[SELECT_BITS * (i % SELECTS_PER_WORD) +: SELECT_BITS] | source_selects[i];
      end
    end
  end

  always_comb begin
    read_term = '0;
    if (hit_status) begin
      read_term[0][0] = capturing;
    end
    if (hit_match_value) begin
      read_term[1][ID_BITS-1:0] = match_value[low_index];
    end
    if (hit_match_mask) begin
      read_term[2][ID_BITS-1:0] = match_mask[low_index];
    end
    if (hit_filter) begin
      read_term[3] = filter_data;
    end
    if (hit_detail_map) begin
      read_term[4][SOURCE_MAP_BITS-1:0] = detail_source_map;
      read_term[4][16 +: BANK_MAP_BITS] = detail_bank_map;
    end
    if (hit_summary_map) begin
      read_term[5][SOURCE_MAP_BITS-1:0] = summary_source_map;
      read_term[5][16 +: BANK_MAP_BITS] = summary_bank_map;
    end
    if (hit_drop_detail) begin
      read_term[6][DROP_BITS-1:0] = detail_drops[low_index];
    end
    if (hit_drop_summary) begin
      read_term[7][DROP_BITS-1:0] = summary_drops[low_index];
    end
    if (hit_position_detail) begin
      read_term[8][POSITION_BITS:0] = {detail_wrapped[low_index], detail_write_position[low_index]};
    end
    if (hit_position_summary) begin
      read_term[9][POSITION_BITS:0] = {summary_wrapped[low_index], summary_write_position[low_index]};
    end
  end

  always_comb begin
    for (int j = 0; j < READ_BITS; j++) begin
      logic [READ_TERMS-1:0] column;
      for (int t = 0; t < READ_TERMS; t++) begin
        column[t] = read_term[t][j];
      end
      read_word[j] = |column;
    end
  end

  // RESPONSE
  logic                 response_bad_address;
  logic                 response_refused;
  logic [READ_BITS-1:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      response_bad_address <= !mapped || (reg_write && hit_read_only);
      response_refused     <= write_refused;
      if (reg_write || !mapped) begin
        response_data <= '0;
      end else begin
        response_data <= read_word;
      end
    end
  end

  always_comb begin
    reg_rdata                = '0;
    reg_rdata[READ_BITS-1:0] = response_data;
    if (response_bad_address) begin
      reg_status = STATUS_BAD_ADDRESS;
    end else if (response_refused) begin
      reg_status = STATUS_REFUSED;
    end else begin
      reg_status = STATUS_OK;
    end
  end

endmodule
