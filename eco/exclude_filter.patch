diff -ruN a/rtl/tcu_slice.sv b/rtl/tcu_slice.sv
--- a/rtl/tcu_slice.sv
+++ b/rtl/tcu_slice.sv
@@ -113,6 +113,8 @@
   logic [BANK_MAP_BITS-1:0]                              detail_bank_map;
   logic [SOURCE_MAP_BITS-1:0]                            summary_source_map;
   logic [BANK_MAP_BITS-1:0]                              summary_bank_map;
+  logic [SOURCES-1:0][CONTEXT_BITS-1:0]                  exclude_value;
+  logic [SOURCES-1:0][CONTEXT_BITS-1:0]                  exclude_mask;
 
   // SUMMARIZERS
   logic [SOURCES-1:0]                           detail_valid;
@@ -132,6 +134,8 @@
       .match_value      (match_value[s]),
       .match_mask       (match_mask[s]),
       .filter_select    (filter_select[s]),
+      .exclude_value    (exclude_value[s]),
+      .exclude_mask     (exclude_mask[s]),
       .detail_valid     (detail_valid[s]),
       .detail_payload   (detail_payload[s]),
       .summary_valid    (summary_valid[s]),
@@ -328,6 +332,8 @@
     .detail_bank_map        (detail_bank_map),
     .summary_source_map     (summary_source_map),
     .summary_bank_map       (summary_bank_map),
+    .exclude_value          (exclude_value),
+    .exclude_mask           (exclude_mask),
     .detail_drops           (detail_drops),
     .summary_drops          (summary_drops),
     .detail_write_position  (detail_write_position),
diff -ruN a/rtl/tcu_slice_pkg.sv b/rtl/tcu_slice_pkg.sv
--- a/rtl/tcu_slice_pkg.sv
+++ b/rtl/tcu_slice_pkg.sv
@@ -17,6 +17,8 @@
   localparam int SELECT_BITS      = 6;
   localparam int TIMESTAMP_BITS   = 32;
   localparam int DELTA_BITS       = 16;
+  localparam int CONTEXT_LSB      = 8;      // context ID, record bits 15 to 8
+  localparam int CONTEXT_BITS     = 8;
   localparam int SUMMARY_PAYLOAD_BITS = ID_BITS + SUMMARY_BITS;
 
   // DETAILED MESSAGE FIELDS
diff -ruN a/rtl/tcu_slice_regs.sv b/rtl/tcu_slice_regs.sv
--- a/rtl/tcu_slice_regs.sv
+++ b/rtl/tcu_slice_regs.sv
@@ -23,6 +23,8 @@
   output logic [BANK_MAP_BITS-1:0]                               detail_bank_map,
   output logic [SOURCE_MAP_BITS-1:0]                             summary_source_map,
   output logic [BANK_MAP_BITS-1:0]                               summary_bank_map,
+  output logic [SOURCES-1:0][CONTEXT_BITS-1:0]                   exclude_value,
+  output logic [SOURCES-1:0][CONTEXT_BITS-1:0]                   exclude_mask,
 
   input  logic [SOURCES-1:0][DROP_BITS-1:0]                      detail_drops,
   input  logic [SOURCES-1:0][DROP_BITS-1:0]                      summary_drops,
@@ -40,6 +42,8 @@
   logic       hit_status;
   logic       hit_match_value;
   logic       hit_match_mask;
+  logic       hit_excl_value;
+  logic       hit_excl_mask;
   logic       hit_exclude;
   logic       hit_filter;
   logic       hit_detail_map;
@@ -56,7 +60,9 @@
   assign hit_status      = reg_addr == ADDR_STATUS;
   assign hit_match_value = reg_addr[7:2] == ADDR_MATCH_VALUE[7:2];
   assign hit_match_mask  = reg_addr[7:2] == ADDR_MATCH_MASK[7:2];
-  assign hit_exclude     = (reg_addr == ADDR_EXCL_VALUE) || (reg_addr == ADDR_EXCL_MASK);
+  assign hit_excl_value  = reg_addr == ADDR_EXCL_VALUE;
+  assign hit_excl_mask   = reg_addr == ADDR_EXCL_MASK;
+  assign hit_exclude     = hit_excl_value || hit_excl_mask;
   assign hit_filter      = (filter_offset[7:5] == 3'd0) && (filter_word < 3'(FILTER_WORDS));
   assign hit_detail_map  = reg_addr == ADDR_QMAP_DET;
   assign hit_summary_map = reg_addr == ADDR_QMAP_SUM;
@@ -65,7 +71,8 @@
                            (reg_addr[7:2] == ADDR_DROP_SUM[7:2]) ||
                            (reg_addr[7:2] == ADDR_WPTR_DET[7:2]) ||
                            (reg_addr[7:2] == ADDR_WPTR_SUM[7:2]);
-  assign hit_config      = hit_match_value || hit_match_mask || hit_filter || hit_detail_map || hit_summary_map;
+  assign hit_config      = hit_match_value || hit_match_mask || hit_filter || hit_detail_map || hit_summary_map ||
+                           hit_exclude;
   assign mapped          = hit_config || hit_exclude || hit_read_only;
 
   // WRITE CHECK
@@ -133,6 +140,24 @@
     end
   end
 
+  // EXCLUDE REGISTERS
+  // The exclude words take the ungated clock. The layout ECO can only join their flops to
+  // leaves of the frozen tree, and a leaf behind another group's gate would lose a write
+  // while that group is idle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      exclude_value <= '0;
+      exclude_mask  <= '0;
+    end else if (write_enable) begin
+      if (hit_excl_value) begin
+        exclude_value <= reg_wdata;
+      end
+      if (hit_excl_mask) begin
+        exclude_mask <= reg_wdata;
+      end
+    end
+  end
+
   // FILTER SELECTS
   for (genvar s = 0; s < SOURCES; s++) begin : g_filter
     for (genvar w = 0; w < FILTER_WORDS; w++) begin : g_word
@@ -290,10 +315,26 @@
     end
   end
 
+  // The exclude words are ORed in just ahead of the read register, beside the mux above. They
+  // fill all 32 bits, so the read register is two bits wider than the filter words need.
+  localparam int RESPONSE_BITS = SOURCES * CONTEXT_BITS;
+
+  logic [RESPONSE_BITS-1:0] exclude_word;
+
+  always_comb begin
+    exclude_word = '0;
+    if (hit_excl_value) begin
+      exclude_word = exclude_value;
+    end
+    if (hit_excl_mask) begin
+      exclude_word = exclude_mask;
+    end
+  end
+
   // RESPONSE
-  logic                 response_bad_address;
-  logic                 response_refused;
-  logic [READ_BITS-1:0] response_data;
+  logic                     response_bad_address;
+  logic                     response_refused;
+  logic [RESPONSE_BITS-1:0] response_data;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -310,14 +351,14 @@
       if (reg_write || !mapped) begin
         response_data <= '0;
       end else begin
-        response_data <= read_word;
+        response_data <= RESPONSE_BITS'(read_word) | exclude_word;
       end
     end
   end
 
   always_comb begin
-    reg_rdata                = '0;
-    reg_rdata[READ_BITS-1:0] = response_data;
+    reg_rdata                    = '0;
+    reg_rdata[RESPONSE_BITS-1:0] = response_data;
     if (response_bad_address) begin
       reg_status = STATUS_BAD_ADDRESS;
     end else if (response_refused) begin
diff -ruN a/rtl/tcu_summarizer.sv b/rtl/tcu_summarizer.sv
--- a/rtl/tcu_summarizer.sv
+++ b/rtl/tcu_summarizer.sv
@@ -14,6 +14,8 @@
   input  logic [ID_BITS-1:0]                       match_value,
   input  logic [ID_BITS-1:0]                       match_mask,
   input  logic [SUMMARY_BITS-1:0][SELECT_BITS-1:0] filter_select,
+  input  logic [CONTEXT_BITS-1:0]                  exclude_value,
+  input  logic [CONTEXT_BITS-1:0]                  exclude_mask,
 
   output logic                                     detail_valid,
   output logic [RECORD_BITS-1:0]                   detail_payload,
@@ -66,6 +68,15 @@
   assign port_secondary = port_record[RECORD_BITS-1:ID_BITS];
   assign id_match       = ((port_ids ^ match_value) & match_mask) == '0;
 
+  // EXCLUDE DECISION
+  // The decision is taken from the port register, two edges ahead of the gate, and carried
+  // with the valid. That is safe because the exclude words change only while capture is stopped.
+  logic [CONTEXT_BITS-1:0] port_context;
+  logic                    port_excluded;
+
+  assign port_context  = port_record[CONTEXT_LSB +: CONTEXT_BITS];
+  assign port_excluded = (exclude_mask != '0) && (((port_context ^ exclude_value) & exclude_mask) == '0);
+
   // FILTER PRESELECT
   // Select bits [2:0] pick one bit of each group of eight, so stage 2 only chooses among eight flops.
   logic [SUMMARY_BITS-1:0][GROUPS-1:0] preselect_next;
@@ -80,6 +91,7 @@
 
   // MATCH STAGE
   logic                                match_valid;
+  logic                                match_excluded;
   logic [RECORD_BITS-1:0]              match_record;
   logic [SUMMARY_BITS-1:0][GROUPS-1:0] preselect;
 
@@ -110,6 +122,12 @@
     preselect    <= preselect_next;
   end
 
+  // The decision flops take the ungated clock, so that they load in every cycle as the valid
+  // flops do and never wait on this source's stage gates.
+  always_ff @(posedge clk) begin
+    match_excluded <= port_excluded;
+  end
+
   // FILTER FINAL SELECT
   logic [SUMMARY_BITS-1:0] summary_bits_next;
 
@@ -121,6 +139,7 @@
 
   // MESSAGE STAGE
   logic                    message_valid;
+  logic                    message_excluded;
   logic [SUMMARY_BITS-1:0] summary_bits;
 
   always_ff @(posedge clk) begin
@@ -150,14 +169,15 @@
     summary_bits   <= summary_bits_next;
   end
 
+  always_ff @(posedge clk) begin
+    message_excluded <= match_excluded;
+  end
+
   assign summary_payload = {summary_bits, detail_payload[ID_BITS-1:0]};
 
   // EXCLUDE FILTER GATE
-  // The exclude filter acts on the summary valid here and nowhere else. It never excludes in this design.
-  logic summary_excluded;
-
-  assign summary_excluded = 1'b0;
-  assign detail_valid     = message_valid;
-  assign summary_valid    = message_valid & ~summary_excluded;
+  // The exclude filter acts on the summary valid here and nowhere else. A zero mask turns it off.
+  assign detail_valid  = message_valid;
+  assign summary_valid = message_valid & ~message_excluded;
 
 endmodule
diff -ruN a/tb/tcu_exclude_tests.sv b/tb/tcu_exclude_tests.sv
--- a/tb/tcu_exclude_tests.sv
+++ b/tb/tcu_exclude_tests.sv
@@ -0,0 +1,580 @@
+  // EXCLUDE FILTER
+
+  // RECORD MONITOR
+  // The records driven while watching, one entry per edge, for expectations made apart from
+  // the reference model.
+  bit              watch_on = 1'b0;
+  bit [15:0]       watch_valid [$];
+  bit [15:0][23:0] watch_ids [$];
+
+  always @(posedge core_clk) begin
+    bit [15:0][23:0] ids;
+    if (watch_on && core_rst_n === 1'b1) begin
+      for (int n = 0; n < 16; n++) begin
+        ids[n] = src_record[88 * n +: 24];
+      end
+      watch_valid.push_back(src_valid);
+      watch_ids.push_back(ids);
+    end
+  end
+
+  // SETTINGS AS WRITTEN
+  bit [31:0] excl_value_set [4];
+  bit [31:0] excl_mask_set [4];
+  bit [31:0] qmap_set [4][2];
+
+  function automatic bit excluded_by(int k, int s, bit [7:0] context_id);
+    bit [7:0] mask;
+    mask = excl_mask_set[k][8 * s +: 8];
+    return mask != 8'd0 && (context_id & mask) == (excl_value_set[k][8 * s +: 8] & mask);
+  endfunction
+
+  function automatic bit owns_bank(bit [31:0] map, int q);
+    for (int bank = 0; bank < 4; bank++) begin
+      if (map[16 + 2 * bank +: 2] == 2'(q)) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // REGISTER CHECKS
+  int        word_tag [$];
+  bit [31:0] word_want [$];
+
+  function automatic void expect_word(int k, bit [7:0] addr, bit [31:0] want);
+    word_tag.push_back(read_frame(k + 1, addr));
+    word_want.push_back(want);
+  endfunction
+
+  task automatic check_words();
+    ring_flush();
+    foreach (word_tag[i]) begin
+      if (agent.fr_status[word_tag[i]] != 8'(RS_OK) || agent.fr_rdata[word_tag[i]] != word_want[i]) begin
+        fail($sformatf("%s: status %0d data 0x%08h, expected OK and 0x%08h", agent.frame_name(word_tag[i]),
+                       agent.fr_status[word_tag[i]], agent.fr_rdata[word_tag[i]], word_want[i]));
+      end
+    end
+    word_tag.delete();
+    word_want.delete();
+  endtask
+
+  task automatic write_exclude(int k, bit [31:0] value, bit [31:0] mask);
+    void'(write_frame(k + 1, 8'h0C, value));
+    void'(write_frame(k + 1, 8'h0D, mask));
+    excl_value_set[k] = value;
+    excl_mask_set[k] = mask;
+  endtask
+
+  task automatic expect_status_of(int tag, int want);
+    wait_frame(tag);
+    if (agent.fr_status[tag] != 8'(want)) begin
+      fail($sformatf("%s: status %0d, expected %0d", agent.frame_name(tag), agent.fr_status[tag], want));
+    end
+  endtask
+
+  // QUEUE COUNTS
+  // Entries and drops of each queue that the watched records must give, with the maps and
+  // exclude settings as written. No queue may wrap.
+  task automatic check_queues();
+    int writes [4][2][4];
+    int losses [4][2][4];
+    int position_tag [4][2][4];
+    int drop_tag [4][2][4];
+
+    foreach (writes[k, b, q]) begin
+      writes[k][b][q] = 0;
+      losses[k][b][q] = 0;
+    end
+    foreach (watch_valid[e]) begin
+      for (int k = 0; k < 4; k++) begin
+        for (int b = 0; b < 2; b++) begin
+          int requests [4];
+          requests = '{0, 0, 0, 0};
+          for (int s = 0; s < 4; s++) begin
+            bit [31:0] map;
+            int        q;
+            map = qmap_set[k][b];
+            q = int'(map[3 * s +: 2]);
+            if (watch_valid[e][4 * k + s] && map[3 * s + 2] && owns_bank(map, q) &&
+                !(b == 1 && excluded_by(k, s, watch_ids[e][4 * k + s][15:8]))) begin
+              requests[q]++;
+            end
+          end
+          for (int q = 0; q < 4; q++) begin
+            if (requests[q] > 0) begin
+              writes[k][b][q]++;
+              losses[k][b][q] += requests[q] - 1;
+            end
+          end
+        end
+      end
+    end
+
+    for (int k = 0; k < 4; k++) begin
+      for (int b = 0; b < 2; b++) begin
+        for (int i = 0; i < 4; i++) begin
+          position_tag[k][b][i] = read_frame(k + 1, (b == 0 ? 8'h40 : 8'h44) + 8'(i));
+          drop_tag[k][b][i] = read_frame(k + 1, (b == 0 ? 8'h38 : 8'h3C) + 8'(i));
+        end
+      end
+    end
+    ring_flush();
+
+    for (int k = 0; k < 4; k++) begin
+      for (int b = 0; b < 2; b++) begin
+        for (int q = 0; q < 4; q++) begin
+          bit [31:0] map;
+          int        dropped;
+          map = qmap_set[k][b];
+          if (!owns_bank(map, q)) begin
+            continue;
+          end
+          if (agent.fr_rdata[position_tag[k][b][q]] != 32'(writes[k][b][q])) begin
+            fail($sformatf("slice %0d buffer %0d queue %0d: write position 0x%08h, expected %0d entries",
+                           k, b, q, agent.fr_rdata[position_tag[k][b][q]], writes[k][b][q]));
+          end
+          dropped = 0;
+          for (int s = 0; s < 4; s++) begin
+            if (map[3 * s + 2] && map[3 * s +: 2] == 2'(q)) begin
+              dropped += int'(agent.fr_rdata[drop_tag[k][b][s]]);
+            end
+          end
+          if (dropped != losses[k][b][q]) begin
+            fail($sformatf("slice %0d buffer %0d queue %0d: %0d drops, expected %0d", k, b, q, dropped,
+                           losses[k][b][q]));
+          end
+        end
+      end
+    end
+  endtask
+
+  // SUMMARY DELTAS
+  // Slice k must keep the reset summary map. Each source's drained summaries must be its
+  // records that were not excluded, in order, each delta counted from the last one written.
+  task automatic check_deltas(int k);
+    bit [63:0] drained [4][$];
+    int        position;
+    int        skipped;
+    int        excluded [4];
+
+    // Packets from their header beats, two summary entries a beat
+    position = 0;
+    while (position < agent.beat_log.size()) begin
+      bit [127:0] header;
+      int         count;
+      header = agent.beat_log[position].data;
+      count = int'(header[18:8]);
+      position++;
+      if (header[2] && header[1:0] == 2'(k)) begin
+        for (int entry = 0; entry < count; entry++) begin
+          drained[header[4:3]].push_back(agent.beat_log[position + entry / 2].data[64 * (entry % 2) +: 64]);
+        end
+      end
+      position += header[2] ? (count + 1) / 2 : count;
+    end
+
+    excluded = '{0, 0, 0, 0};
+
+    skipped = 0;
+    for (int s = 0; s < 4; s++) begin
+      int     index;
+      longint last;
+      int     between;
+      index = 0;
+      last = -1;
+      between = 0;
+      foreach (watch_valid[e]) begin
+        bit [23:0] ids;
+        bit [15:0] delta;
+        if (!watch_valid[e][4 * k + s]) begin
+          continue;
+        end
+        ids = watch_ids[e][4 * k + s];
+        if (excluded_by(k, s, ids[15:8])) begin
+          between++;
+          excluded[s]++;
+          continue;
+        end
+        delta = (last < 0 || e - last > 65535) ? 16'hFFFF : 16'(e - last);
+        if (index >= drained[s].size()) begin
+          fail($sformatf("slice %0d source %0d: %0d summaries drained, more expected", k, s, index));
+          break;
+        end
+        if (drained[s][index][23:0] != ids || drained[s][index][63:48] != delta) begin
+          fail($sformatf("slice %0d source %0d summary %0d: IDs 0x%06h delta %0d, expected 0x%06h delta %0d", k, s,
+                         index, drained[s][index][23:0], drained[s][index][63:48], ids, delta));
+        end
+        if (between > 0 && last >= 0) begin
+          skipped++;
+        end
+        between = 0;
+        last = e;
+        index++;
+      end
+      if (index != drained[s].size()) begin
+        fail($sformatf("slice %0d source %0d: %0d summaries drained, expected %0d", k, s, drained[s].size(), index));
+      end
+      if (excl_mask_set[k][8 * s +: 8] != 8'd0 && (excluded[s] == 0 || index == 0)) begin
+        fail($sformatf("bench: slice %0d source %0d had %0d records excluded and %0d written", k, s, excluded[s], index));
+      end
+    end
+    if (skipped == 0) begin
+      fail("bench: no excluded record fell between two written summaries");
+    end
+  endtask
+
+  // HELD ACCESSES
+  // core_clk stops after edge last and starts again two ring cycles after the frame's request
+  // has risen at its node, and late ring cycles more. The access then executes a fixed number
+  // of edges after last, which lets two ring accesses meet a few edges apart.
+
+  // Ring cycles from a launch to the request at a node. Byte 6 reaches the top's node first,
+  // the first slice node 2 cycles later and each further one 3 cycles later, which gives the
+  // 15-cycle round trip that bring_up measures.
+  function automatic int request_after(int node);
+    return (node == 0) ? 8 : 7 + 3 * node;
+  endfunction
+
+  task automatic hold_core(int tag, int node, longint last, int late = 0);
+    if (core_edges > last) begin
+      fail($sformatf("bench: the hold after edge %0d comes at edge %0d", last, core_edges));
+    end
+    until_edge(last);
+    core_pause = 1'b1;
+    while (!agent.fr_launched[tag]) begin
+      @(negedge ring_clk);
+    end
+    while (ring_edges < agent.fr_launch_ring[tag] + request_after(node) + 2 + late) begin
+      @(negedge ring_clk);
+    end
+    core_pause = 1'b0;
+  endtask
+
+  // Edges from the hold to the execution, measured on a STOP through TRIGGER_TIME
+  task automatic calibrate_hold(output longint delay);
+    int     tag;
+    longint last;
+    if (round_trip != 15) begin
+      fail($sformatf("bench: the hold expects a ring round trip of 15 cycles, not %0d", round_trip));
+    end
+    start_capture();
+    tag = write_frame(0, 8'h01, 32'd2);
+    wait_launch(tag);
+    last = core_edges + 12;
+    hold_core(tag, 0, last);
+    expect_status_of(tag, RS_OK);
+    tag = read_frame(0, 8'h04);
+    wait_frame(tag);
+    delay = model.stop_at - last;
+    note($sformatf("a held access executes %0d edges after the hold", delay));
+    if (!model.stopped || delay < 3 || delay > 8) begin
+      fail($sformatf("bench: a held STOP executed %0d edges after the hold", delay));
+    end
+    wait_frozen();
+  endtask
+
+  // Two held accesses back to back on the ring, which execute delay + 1 edges apart
+  task automatic held_pair(int first_tag, int first_node, int second_tag, int second_node, longint delay);
+    longint last;
+    wait_launch(first_tag);
+    last = core_edges + 12;
+    hold_core(first_tag, first_node, last);
+    hold_core(second_tag, second_node, last + delay + 1);
+  endtask
+
+  // A mask write to slice 0 and a START, held so that they execute delay + 1 edges apart in
+  // the order given, then a short capture in which source 0 of slice 0 must write 51
+  // detailed messages and, under the mask that stands, no summary.
+  task automatic meet_start(bit write_first, bit [31:0] mask, int want, longint delay);
+    int mask_tag;
+    int start_tag;
+    if (write_first) begin
+      mask_tag = write_frame(1, 8'h0D, mask);
+      start_tag = write_frame(0, 8'h01, 32'd1);
+      held_pair(mask_tag, 1, start_tag, 0, delay);
+    end else begin
+      start_tag = write_frame(0, 8'h01, 32'd1);
+      mask_tag = write_frame(1, 8'h0D, mask);
+      held_pair(start_tag, 0, mask_tag, 1, delay);
+    end
+    expect_status_of(start_tag, RS_OK);
+    expect_status_of(mask_tag, want);
+    if (want == RS_OK) begin
+      excl_mask_set[0] = mask;
+    end
+    short_capture(core_edges + 10, core_edges + 60);
+    expect_word(0, 8'h0D, excl_mask_set[0]);
+    expect_word(0, 8'h44, 32'd0);
+    expect_word(0, 8'h40, 32'd51);
+    check_words();
+  endtask
+
+  // One capture with traffic in every cycle of [from, to]
+  task automatic short_capture(longint from, longint to);
+    set_window(from, to);
+    traffic_gate = 1'b0;
+    until_edge(to + 12);
+    traffic_gate = 1'b1;
+    schedule_trigger(core_edges + 3);
+    wait_frozen();
+  endtask
+
+  // DIRECTED CAPTURE
+  // Slice 0 keeps the reset maps and gives each source a case of its own, which a second
+  // capture moves by two sources. Slice 1 shares summary queues in pairs, slice 2 sends every
+  // source to one summary queue and slice 3 shares detailed queues, so that exclusions meet
+  // arbitration, drops and marks.
+  task automatic directed_capture(bit [31:0] value, bit [31:0] mask);
+    int     tag;
+    int     mask_tag;
+    longint from;
+
+    write_exclude(0, value, mask);
+    write_exclude(1, 32'h00_00_7A_00, 32'h00_00_00_F8);
+    write_exclude(2, 32'h00_04_01_00, 32'h00_04_01_01);
+    write_exclude(3, 32'h02_06_80_03, 32'h07_FF_80_03);
+    ring_flush();
+
+    set_density(100);
+    id_spread = 25;
+    start_capture();
+    watch_valid.delete();
+    watch_ids.delete();
+    watch_on = 1'b1;
+    from = core_edges + 5;
+    set_window(from, from + 149);
+    traffic_gate = 1'b0;
+    until_edge(from + 160);
+    traffic_gate = 1'b1;
+
+    // Writes during capture are refused and change nothing
+    tag = write_frame(1, 8'h0C, ~excl_value_set[0]);
+    mask_tag = write_frame(1, 8'h0D, 32'd0);
+    expect_status_of(tag, RS_REFUSED);
+    expect_status_of(mask_tag, RS_REFUSED);
+    expect_word(0, 8'h0C, excl_value_set[0]);
+    expect_word(0, 8'h0D, excl_mask_set[0]);
+    check_words();
+
+    schedule_trigger(core_edges + 3);
+    wait_frozen();
+    watch_on = 1'b0;
+    agent.beat_log.delete();
+    agent.keep_log = 1'b1;
+    drain_all(100, 20000);
+    agent.keep_log = 1'b0;
+    check_queues();
+    check_deltas(0);
+    id_spread = 0;
+  endtask
+
+  task automatic test_exclude();
+    int        bank_queue [4];
+    int        source_queue [4];
+    int        tag;
+    int        mask_tag;
+    longint    delay;
+    longint    last;
+    bit [31:0] value;
+    int        answered;
+
+    watchdog_ns = $realtime + 100000.0;
+    bring_up();
+    calibrate_timestamp();
+
+    // RESET VALUES AND READBACK
+    for (int k = 0; k < 4; k++) begin
+      expect_word(k, 8'h0C, 32'd0);
+      expect_word(k, 8'h0D, 32'd0);
+    end
+    check_words();
+    for (int k = 0; k < 4; k++) begin
+      write_exclude(k, main_random(), main_random());
+      expect_word(k, 8'h0C, excl_value_set[k]);
+      expect_word(k, 8'h0D, excl_mask_set[k]);
+    end
+    check_words();
+
+    // DIRECTED CAPTURES
+    // Slice 0's cases: a full mask, a partial mask, a zero mask over a nonzero value, and a
+    // mask that sets field bits 7 and 6.
+    for (int k = 0; k < 4; k++) begin
+      qmap_set[k][0] = QMAP_RESET;
+      qmap_set[k][1] = QMAP_RESET;
+    end
+    bank_queue = '{0, 0, 1, 1};
+    source_queue = '{0, 0, 1, 1};
+    qmap_set[1][1] = make_qmap(bank_queue, source_queue);
+    qmap_set[3][0] = qmap_set[1][1];
+    bank_queue = '{0, 0, 0, 0};
+    source_queue = '{0, 0, 0, 0};
+    qmap_set[2][1] = make_qmap(bank_queue, source_queue);
+    for (int k = 1; k < 4; k++) begin
+      void'(write_frame(k + 1, 8'h30, qmap_set[k][0]));
+      void'(write_frame(k + 1, 8'h31, qmap_set[k][1]));
+    end
+    directed_capture(32'h01_03_02_05, 32'hC1_00_06_FF);
+    directed_capture(32'h02_05_01_03, 32'h06_FF_C1_00);
+
+    // WRITES AT THE END OF THE REFUSAL WINDOW
+    // In every slice the held write executes at T+9, the last edge of the window, and then
+    // at T+10.
+    calibrate_hold(delay);
+    for (int k = 0; k < 4; k++) begin
+      for (int after = 9; after <= 10; after++) begin
+        value = excl_mask_set[k] ^ 32'h8000_0001;
+        start_capture();
+        mask_tag = write_frame(k + 1, 8'h0D, value);
+        wait_launch(mask_tag);
+        last = core_edges + 12;
+        schedule_trigger(last + delay - after);
+        hold_core(mask_tag, k + 1, last);
+        expect_status_of(mask_tag, after == 9 ? RS_REFUSED : RS_OK);
+        if (after == 10) begin
+          excl_mask_set[k] = value;
+        end
+        expect_word(k, 8'h0D, excl_mask_set[k]);
+        check_words();
+        wait_frozen();
+      end
+    end
+
+    // ACKNOWLEDGE AT THE TIMEOUT
+    // Held reads of the top's STATUS start core_clk again one ring cycle later each time, so
+    // that the acknowledge reaches the node before, at and after byte 15. Each answer must be
+    // NO_RESPONSE or OK with the whole value.
+    answered = 0;
+    for (int late = 0; late <= 6; late++) begin
+      tag = agent.raw(0, 8'h01, 8'h02, main_random(), 8'((1 << RS_OK) | (1 << RS_NO_RESPONSE)));
+      agent.fr_check[tag] = 1'b1;
+      agent.fr_expect[tag] = {23'd0, model.refused, 3'd0, model.cause, 1'b0, 3'(ST_FROZEN)};
+      wait_launch(tag);
+      hold_core(tag, 0, core_edges + 12, late);
+      wait_frame(tag);
+      answered += (agent.fr_status[tag] == 8'(RS_OK)) ? 1 : 0;
+    end
+    note($sformatf("%0d of 7 held reads answered OK before the timeout", answered));
+    if (answered == 0 || answered == 7) begin
+      fail($sformatf("bench: %0d of 7 held reads answered OK, so none met the timeout", answered));
+    end
+
+    // WRITES AROUND A CAPTURE START
+    // A held write and a held START, back to back on the ring, execute delay + 1 edges apart,
+    // the closest that two ring accesses can meet. The write before the START turns on a
+    // filter that takes every record of source 0, and the one after it is refused.
+    write_exclude(0, 32'd0, 32'd0);
+    ring_flush();
+    meet_start(1'b1, 32'h0000_00F8, RS_OK, delay);
+    meet_start(1'b0, 32'd0, RS_REFUSED, delay);
+    drain_all(100, 20000);
+
+    // BUSY NODE
+    // The core side stops before the first read reaches slice 0 and starts again while the
+    // second read, right behind it, waits for its answer. The second finds the handshake busy
+    // and must answer NO_RESPONSE, not take the answer meant for the first.
+    tag = agent.raw(1, 8'h01, 8'h0C, main_random(), 8'(1 << RS_NO_RESPONSE));
+    mask_tag = agent.raw(1, 8'h01, 8'h0D, main_random(), 8'(1 << RS_NO_RESPONSE));
+    wait_launch(tag);
+    hold_core(mask_tag, 1, core_edges + 12);
+    ring_flush();
+
+    // RESET VALUES AFTER A CORE RESET
+    // Accesses to address 0x01 while the core side is in reset answer NO_RESPONSE, which
+    // tells them from the ID register at address 0x00.
+    for (int k = 0; k < 4; k++) begin
+      write_exclude(k, main_random() | 32'd1, main_random() | 32'd1);
+    end
+    ring_flush();
+    @(negedge ring_clk);
+    core_reset_low();
+    ring_cycles(3);
+    void'(agent.raw(1, 8'h01, 8'h01, main_random(), 8'(1 << RS_NO_RESPONSE)));
+    void'(agent.raw(2, 8'h02, 8'h01, main_random(), 8'(1 << RS_NO_RESPONSE)));
+    wait_sent();
+    ring_cycles(12);
+    core_reset_high();
+    ring_flush();
+    ring_cycles(8);
+    for (int k = 0; k < 4; k++) begin
+      expect_word(k, 8'h0C, 32'd0);
+      expect_word(k, 8'h0D, 32'd0);
+    end
+    check_words();
+  endtask
+
+  // PENDING EXCLUDE WRITES
+  // A write that sets bits 31 and 30 of an EXCL word is left pending at its node with core_clk
+  // stopped or slow, while frames for the other nodes, and with core_clk stopped a second frame
+  // for the same node, pass it with byte 6 = 0. Bits 31 and 30 travel in byte 6, so the word
+  // must still read back as the first write sent it.
+  task automatic pending_exclude(int k, bit [7:0] addr, int rate_ps);
+    int        tags [$];
+    int        tag;
+    bit [31:0] value;
+    bit [31:0] other_value [4];
+    bit [7:0]  pending;
+
+    write_exclude(k, 32'h0000_0000, 32'h0000_0000);
+    ring_flush();
+    core_cycles(4);
+    value = main_random() | 32'hC000_0000;
+    for (int m = 0; m < 4; m++) begin
+      other_value[m] = main_random() & 32'h00FF_FFFF;
+    end
+
+    if (rate_ps == 0) begin
+      core_stop = 1'b1;
+      pending = 8'(1 << RS_NO_RESPONSE);
+    end else begin
+      core_rate_ps = rate_ps;
+      core_shift_ps = int'(main_random() % 32'(rate_ps));
+      pending = 8'((1 << RS_OK) | (1 << RS_NO_RESPONSE));
+    end
+    ring_cycles(1);
+    tags.push_back(agent.raw(k + 1, 8'h02, addr, value, pending));
+    for (int m = 0; m < 4; m++) begin
+      if (m != k) begin
+        tags.push_back(agent.raw(m + 1, 8'h02, addr, other_value[m], pending));
+      end
+    end
+    tags.push_back(agent.raw(0, 8'h01, 8'h02, main_random() & 32'h00FF_FFFF, pending));
+    tags.push_back(agent.raw(6, 8'h02, addr, main_random() & 32'h00FF_FFFF, 8'(1 << RS_NOT_EXECUTED)));
+    if (rate_ps == 0) begin
+      tags.push_back(agent.raw(k + 1, 8'h02, addr, main_random() & 32'h00FF_FFFF, pending));
+    end
+    foreach (tags[i]) begin
+      wait_frame(tags[i]);
+    end
+    if (rate_ps == 0) begin
+      ring_cycles(20);
+      core_stop = 1'b0;
+    end
+    core_rate_ps = 0;
+    ring_cycles(12);
+
+    // Each node's first access executes once, as sent
+    for (int m = 0; m < 4; m++) begin
+      bit [31:0] want;
+      want = (m == k) ? value : other_value[m];
+      void'(model.slice_write(m, addr, want, 1'b0, 1'b1));
+      if (addr == 8'h0C) begin
+        excl_value_set[m] = want;
+      end else begin
+        excl_mask_set[m] = want;
+      end
+      expect_word(m, addr, want);
+    end
+    check_words();
+  endtask
+
+  task automatic test_exclude_pending();
+    watchdog_ns = $realtime + 200000.0;
+    bring_up();
+    for (int k = 0; k < 4; k++) begin
+      pending_exclude(k, 8'h0C, 0);
+      pending_exclude(k, 8'h0D, 0);
+    end
+    pending_exclude(0, 8'h0D, 50000);
+    pending_exclude(main_below(4), 8'h0C, 28571);
+  endtask
diff -ruN a/tb/tcu_ref_model.sv b/tb/tcu_ref_model.sv
--- a/tb/tcu_ref_model.sv
+++ b/tb/tcu_ref_model.sv
@@ -44,6 +44,8 @@
     bit [5:0]  select      [4][4][24];
     bit [31:0] qmap        [4][2];
     bit [31:0] qmap_run    [4][2];
+    bit [31:0] excl_value  [4];
+    bit [31:0] excl_mask   [4];
 
     // QUEUE STATE
     int        wpos       [4][2][4];
@@ -109,6 +111,8 @@
         qmap[k][1] = QMAP_RESET;
         qmap_run[k][0] = QMAP_RESET;
         qmap_run[k][1] = QMAP_RESET;
+        excl_value[k] = '0;
+        excl_mask[k] = '0;
       end
       clear_capture();
       coff = 0;
@@ -412,14 +416,25 @@
       return record[88 * n +: 88];
     endfunction
 
+    // A zero mask field turns the source's exclude filter off
+    function bit excluded(int k, int s, bit [87:0] rec);
+      bit [7:0] value;
+      bit [7:0] mask;
+      value = excl_value[k][8 * s +: 8];
+      mask = excl_mask[k][8 * s +: 8];
+      return mask != 8'd0 && ((rec[15:8] ^ value) & mask) == 8'd0;
+    endfunction
+
     function void capture_cycle(longint at, bit [15:0] valid, bit [1407:0] record);
       captured_cycles++;
       for (int k = 0; k < 4; k++) begin
         bit [3:0]  accepted;
+        bit [3:0]  summarized;
         bit [87:0] rec [4];
         for (int s = 0; s < 4; s++) begin
           rec[s] = local_record(record, 4 * k + s);
           accepted[s] = valid[4 * k + s] && (((rec[s][23:0] ^ match_value[k][s]) & match_mask[k][s]) == 24'd0);
+          summarized[s] = accepted[s] && !excluded(k, s, rec[s]);
         end
         for (int b = 0; b < 2; b++) begin
           for (int q = 0; q < 4; q++) begin
@@ -432,7 +447,9 @@
               continue;
             end
             for (int s = 0; s < 4; s++) begin
-              if (accepted[s] && qmap_run[k][b][3 * s + 2] && qmap_run[k][b][3 * s +: 2] == 2'(q)) begin
+              bit offered;
+              offered = (b == 0) ? accepted[s] : summarized[s];
+              if (offered && qmap_run[k][b][3 * s + 2] && qmap_run[k][b][3 * s +: 2] == 2'(q)) begin
                 want[s] = 1'b1;
               end
             end
@@ -606,7 +623,8 @@
         8'h01: return {31'd0, capturing};
         [8'h04:8'h07]: return {8'd0, match_value[k][addr - 8'h04]};
         [8'h08:8'h0B]: return {8'd0, match_mask[k][addr - 8'h08]};
-        8'h0C, 8'h0D: return '0;
+        8'h0C: return excl_value[k];
+        8'h0D: return excl_mask[k];
         8'h30: return qmap[k][0];
         8'h31: return qmap[k][1];
         [8'h38:8'h3B]: return 32'(drops[k][0][addr - 8'h38]);
@@ -638,7 +656,7 @@
         return RS_OK;
       end
       case (addr) inside
-        [8'h04:8'h0B], 8'h30, 8'h31: begin
+        [8'h04:8'h0D], 8'h30, 8'h31: begin
           if (capturing) begin
             return RS_REFUSED;
           end
@@ -647,13 +665,16 @@
               match_value[k][addr - 8'h04] = data[23:0];
             end else if (addr < 8'h0C) begin
               match_mask[k][addr - 8'h08] = data[23:0];
+            end else if (addr == 8'h0C) begin
+              excl_value[k] = data;
+            end else if (addr == 8'h0D) begin
+              excl_mask[k] = data;
             end else begin
               qmap[k][addr - 8'h30] = data & QMAP_MASK;
             end
           end
           return RS_OK;
         end
-        8'h0C, 8'h0D: return RS_OK;
         default: return RS_BAD_ADDRESS;
       endcase
     endfunction
diff -ruN a/tb/tcu_tb.sv b/tb/tcu_tb.sv
--- a/tb/tcu_tb.sv
+++ b/tb/tcu_tb.sv
@@ -2060,6 +2060,8 @@
       first_edge = core_edges;
       first_ring = ring_edges;
       case (tests[i])
+        "exclude":     test_exclude();
+        "exclude_pending": test_exclude_pending();
         "workload":    test_workload();
         "queues":      test_queues();
         "delta":       test_delta();
@@ -2100,4 +2102,6 @@
     $finish;
   end
 
+`include "tcu_exclude_tests.sv"
+
 endmodule
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -1,7 +1,7 @@
 TAMPERE-TCU interface
 =====================
 
-TAMPERE-TCU captures the trace of sixteen cores. Each of four capture slices takes four sources, filters every record, and writes a detailed and a summary message for each accepted record into its own SRAM buffers. A cross-trigger or a software stop freezes the buffers, and the drain engine in the top then sends their contents onto a 128-bit AXI4-Stream. Software configures everything through an 8-bit register ring.
+TAMPERE-TCU captures the trace of sixteen cores. Each of four capture slices takes four sources, filters every record, and writes each accepted record into its own SRAM buffers as a detailed message and, unless its exclude filter drops it, a summary message. A cross-trigger or a software stop freezes the buffers, and the drain engine in the top then sends their contents onto a 128-bit AXI4-Stream. Software configures everything through an 8-bit register ring.
 
 This note gives what is seen at the ports and registers of both levels. Times are in cycles of ``core_clk`` unless a ring cycle (``ring_clk``) is named. An edge means a rising edge of ``core_clk``, and "after edge E" means in the cycle that edge E starts.
 
@@ -60,7 +60,7 @@
 The top holds a capture state with the values of the STATUS register (IDLE, RUNNING, STOPPING, FROZEN, DRAINING). A START write in IDLE or FROZEN moves it to RUNNING. While RUNNING, every record goes through the steps below.
 
 1. Match. The record is accepted if ``((id ^ MATCH_VALUE) & MATCH_MASK) == 0`` on its 24 ID bits, with the source's own registers. A mask of zero accepts every record.
-2. Messages. An accepted record forms a detailed message and a summary message.
+2. Messages. An accepted record forms a detailed message, and a summary message unless the exclude filter drops it (see below).
 3. Queues. Each buffer (detailed, summary) has four banks of 256 entries and up to four queues. Each bank belongs to one queue, and a queue is a circular buffer over its banks in ascending bank order. Each source is mapped to one queue of each buffer, or to none. A source mapped to a queue that owns no bank is treated as unmapped.
 4. Arbitration. A queue takes one message per cycle. When several sources send to one queue in the same cycle, one wins by round robin and the others lose the message. Each loss increments the loser's drop counter of that buffer.
 5. Write. The winning message is written at the queue's write position, which then advances by one. After the last entry of the queue's highest bank it returns to entry 0 of its lowest bank, and the queue is marked wrapped.
@@ -101,7 +101,14 @@
 
 Summary bit i is secondary bit ``FILTER_SEL[i]`` of the record (a 6-bit select per summary bit and source). The slice is built with ``SUMMARY_BITS`` = 24.
 
-The delta is the number of cycles between the sampling edges of this record and of the same source's previous record whose summary message was written, limited to 0xFFFF. A summary message that is dropped, unmapped or (after the exclude change) excluded is not a previous written message. The first summary message of each source after a capture start carries 0xFFFF. The delta never wraps: 2^32 or more cycles after the previous written message it still reads 0xFFFF.
+The delta is the number of cycles between the sampling edges of this record and of the same source's previous record whose summary message was written, limited to 0xFFFF. A summary message that is dropped, unmapped or excluded is not a previous written message. The first summary message of each source after a capture start carries 0xFFFF. The delta never wraps: 2^32 or more cycles after the previous written message it still reads 0xFFFF.
+
+Exclude filter
+~~~~~~~~~~~~~~
+
+The exclude filter removes the summary message of an accepted record and keeps its detailed message. A record of source s is excluded when mask field s is nonzero and ``((context ^ value) & mask) == 0``, where context is record bits [15:8] and value and mask are field s (bits [8s+7:8s]) of EXCL_VALUE and EXCL_MASK. A mask field of zero turns the filter off for that source, so the reset value excludes nothing.
+
+An excluded record makes no request to its summary queue. It takes no entry, counts no summary drop and costs no other source an arbitration, and the round-robin order of that queue does not move. It is not a previous written summary message, so the delta of the source's next written summary still counts from the last one written. The detailed message is written as for any accepted record, with its drop and first marks unchanged by the exclusion.
 
 Timestamp
 ~~~~~~~~~
@@ -219,8 +226,8 @@
 0x01               STATUS             R       0              [0] the slice is capturing (see below)
 0x04 + s           MATCH_VALUE[s]     RW      0              [23:0] ID value
 0x08 + s           MATCH_MASK[s]      RW      0              [23:0] ID bits that must match
-0x0C               EXCL_VALUE         R       0              reserved for the exclude filter, reads zero
-0x0D               EXCL_MASK          R       0              reserved for the exclude filter, reads zero
+0x0C               EXCL_VALUE         RW      0              [8s+7:8s] context ID value of source s
+0x0D               EXCL_MASK          RW      0              [8s+7:8s] context ID bits compared for source s
 0x10 + 8s + k      FILTER_SEL[s][k]   RW      see below      k = 0 to 4, selects 5k to 5k+4
 0x30               QMAP_DET           RW      0x00E40FAC     detailed buffer map
 0x31               QMAP_SUM           RW      0x00E40FAC     summary buffer map
@@ -236,9 +243,9 @@
 
 The write position is the entry count of the queue so far, counted over its banks in ascending order (0 to 256 times its bank count minus one). Entry p of a queue lies in its (p / 256)-th bank, at address p mod 256. A message of a record sampled at edge E counts in WPTR and DROP from edge E+3, so a read that executes at E+4 or later shows it, and a START at S clears them at edge S+3.
 
-EXCL_VALUE and EXCL_MASK are reserved. They read zero, and a write returns OK at any time, capture included, and has no effect.
+EXCL_VALUE and EXCL_MASK read back as written, all 32 bits. The filter compares against these registers directly, and a capture start makes no copy of them.
 
-A slice register access executes at the ``core_clk`` edge at which the register takes the new value, or at which a read samples it. Writes to MATCH, FILTER_SEL and QMAP are REFUSED while the slice is capturing, which is from edge S+3 through edge T+9 as the slice sees them. A write that executes within 10 cycles of either end of that window may get either outcome, and the status tells which. A write accepted up to edge S+2 applies to every record of the capture started at S, and one accepted later to none of its records. The drain uses the map copied at the start, so a QMAP write after the freeze never changes what is drained.
+A slice register access executes at the ``core_clk`` edge at which the register takes the new value, or at which a read samples it. Writes to MATCH, EXCL, FILTER_SEL and QMAP are REFUSED while the slice is capturing, which is from edge S+3 through edge T+9 as the slice sees them. A write that executes within 10 cycles of either end of that window may get either outcome, and the status tells which. A write accepted up to edge S+2 applies to every record of the capture started at S, and one accepted later to none of its records. For EXCL this holds because the filter judges the first record of a capture (sampled at S+4) at edge S+5 and the last (sampled at T+3) at edge T+4, so an EXCL write never lands within a capture. The drain uses the map copied at the start, so a QMAP write after the freeze never changes what is drained.
 
 Resets
 ------
@@ -273,7 +280,9 @@
 A START and a trigger at the same edge                       the START acts (the trigger is ignored because the state is not RUNNING)
 A START during DRAINING, RUNNING or STOPPING                 REFUSED, STATUS bit 8 set, nothing changes
 A DRAIN before FROZEN or during DRAINING                     REFUSED
-A MATCH, FILTER_SEL or QMAP write while capturing            REFUSED, capture unchanged
+A MATCH, EXCL, FILTER_SEL or QMAP write while capturing      REFUSED, capture unchanged
+An EXCL write accepted just before a capture start           applies to every record of that capture
+An EXCL write accepted just after the freeze                 applies to the next capture only
 A QMAP write after the freeze, before or during a drain      accepted for the next capture, the drain is unchanged
 A ring access while the ``core_clk`` side is in reset        NO_RESPONSE, except the ID register, a bad opcode and a write to address zero (see Resets)
 A ring access while ``ring_clk`` is in reset                 frame lost
