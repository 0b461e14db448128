diff -ruN a/rtl/tcu_slice.sv b/rtl/tcu_slice.sv
--- a/rtl/tcu_slice.sv
+++ b/rtl/tcu_slice.sv
@@ -325,6 +325,7 @@
     .reg_rdata              (reg_rdata),
     .reg_status             (reg_status),
     .capturing              (capturing),
+    .capture_start          (capture_start),
     .match_value            (match_value),
     .match_mask             (match_mask),
     .filter_select          (filter_select),
diff -ruN a/rtl/tcu_slice_regs.sv b/rtl/tcu_slice_regs.sv
--- a/rtl/tcu_slice_regs.sv
+++ b/rtl/tcu_slice_regs.sv
@@ -15,6 +15,7 @@
   output logic [7:0]                                             reg_status,
 
   input  logic                                                   capturing,
+  input  logic                                                   capture_start,
 
   output logic [SOURCES-1:0][ID_BITS-1:0]                        match_value,
   output logic [SOURCES-1:0][ID_BITS-1:0]                        match_mask,
@@ -158,6 +159,30 @@
     end
   end
 
+  // DROP STATUS
+  // A drop counter leaves zero only at a counted loss, and its first one sets bit 0. The
+  // counters clear at the same edges as this flag, so the flag rises one edge after the
+  // slice's first loss since the start, saturated counters included.
+  logic drop_seen;
+  logic drop_status;
+
+  always_comb begin
+    drop_seen = 1'b0;
+    for (int s = 0; s < SOURCES; s++) begin
+      drop_seen = drop_seen | detail_drops[s][0] | summary_drops[s][0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_status <= 1'b0;
+    end else if (capture_start) begin
+      drop_status <= 1'b0;
+    end else if (drop_seen) begin
+      drop_status <= 1'b1;
+    end
+  end
+
   // FILTER SELECTS
   for (genvar s = 0; s < SOURCES; s++) begin : g_filter
     for (genvar w = 0; w < FILTER_WORDS; w++) begin : g_word
@@ -273,6 +298,7 @@
     read_term = '0;
     if (hit_status) begin
       read_term[0][0] = capturing;
+      read_term[0][1] = drop_status;
     end
     if (hit_match_value) begin
       read_term[1][ID_BITS-1:0] = match_value[low_index];
diff -ruN a/tb/tcu_agent.sv b/tb/tcu_agent.sv
--- a/tb/tcu_agent.sv
+++ b/tb/tcu_agent.sv
@@ -388,6 +388,23 @@
       end
     endfunction
 
+    // Slice STATUS against the capture window and the drop status, each judged where known
+    function void check_slice_status(int tag, int capturing, int dropped);
+      expect_status(tag, RS_OK);
+      if (fr_status[tag] != 8'(RS_OK)) begin
+        return;
+      end
+      if (fr_rdata[tag][31:2] != '0) begin
+        fail($sformatf("%s: slice STATUS 0x%08h", frame_name(tag), fr_rdata[tag]));
+      end
+      if (capturing >= 0 && fr_rdata[tag][0] != 1'(capturing)) begin
+        fail($sformatf("%s: slice STATUS 0x%08h, capturing %0d expected", frame_name(tag), fr_rdata[tag], capturing));
+      end
+      if (dropped >= 0 && fr_rdata[tag][1] != 1'(dropped)) begin
+        fail($sformatf("%s: slice STATUS 0x%08h, drop status %0d expected", frame_name(tag), fr_rdata[tag], dropped));
+      end
+    endfunction
+
     function void evaluate_slice(int tag, int k, longint lo, longint hi);
       bit [7:0]  op;
       bit [7:0]  addr;
@@ -401,11 +418,8 @@
         want = model.slice_read(k, addr, capturing == 1, status);
         if (status != RS_OK) begin
           expect_status(tag, status);
-        end else if (addr == 8'h01 && capturing < 0) begin
-          expect_status(tag, RS_OK);
-          if (fr_rdata[tag][31:1] != '0) begin
-            fail($sformatf("%s: slice STATUS 0x%08h", frame_name(tag), fr_rdata[tag]));
-          end
+        end else if (addr == 8'h01) begin
+          check_slice_status(tag, capturing, model.drop_status_seen(k, lo, hi));
         end else if (addr >= 8'h38 && addr <= 8'h47 && capturing != 0) begin
           expect_status(tag, RS_OK);
         end else begin
diff -ruN a/tb/tcu_drop_status_tests.sv b/tb/tcu_drop_status_tests.sv
--- a/tb/tcu_drop_status_tests.sv
+++ b/tb/tcu_drop_status_tests.sv
@@ -0,0 +1,225 @@
+  // DROP STATUS
+
+  // MAPS
+  // Slice 0 shares a detailed queue between sources 0 and 1, slice 1 a summary queue
+  // between sources 2 and 3. Slice 2 keeps the reset maps. Slice 3 shares a summary queue
+  // between sources 0 and 1, and its exclude filter takes every record of source 1.
+  task automatic drop_maps();
+    int bank_queue [4];
+    int source_queue [4];
+
+    for (int k = 0; k < 4; k++) begin
+      qmap_set[k][0] = QMAP_RESET;
+      qmap_set[k][1] = QMAP_RESET;
+    end
+    bank_queue = '{0, 1, 2, 3};
+    source_queue = '{0, 0, 2, 3};
+    qmap_set[0][0] = make_qmap(bank_queue, source_queue);
+    source_queue = '{0, 1, 2, 2};
+    qmap_set[1][1] = make_qmap(bank_queue, source_queue);
+    source_queue = '{0, 0, 2, 3};
+    qmap_set[3][1] = make_qmap(bank_queue, source_queue);
+    for (int k = 0; k < 4; k++) begin
+      void'(write_frame(k + 1, 8'h30, qmap_set[k][0]));
+      void'(write_frame(k + 1, 8'h31, qmap_set[k][1]));
+    end
+    write_exclude(3, 32'h0000_0000, 32'h0000_F800);
+    ring_flush();
+  endtask
+
+  function automatic void expect_drop_status(bit [3:0] want);
+    for (int k = 0; k < 4; k++) begin
+      expect_word(k, 8'h01, {30'd0, want[k], 1'b0});
+    end
+  endfunction
+
+  // One lost message in each of slices 0 and 1, from records sampled at the same edge
+  function automatic void script_losses(longint at);
+    foreach (scripted[n]) begin
+      scripted[n] = 1'b1;
+      script[n].delete();
+    end
+    script[0].push_back(at);
+    script[1].push_back(at);
+    script[6].push_back(at);
+    script[7].push_back(at);
+  endfunction
+
+  function automatic void check_held(int tag, string when, bit [31:0] want);
+    if (agent.fr_status[tag] != 8'(RS_OK) || agent.fr_rdata[tag] != want) begin
+      fail($sformatf("%s %s: status %0d data 0x%08h, expected OK and 0x%08h", agent.frame_name(tag), when,
+                     agent.fr_status[tag], agent.fr_rdata[tag], want));
+    end
+  endfunction
+
+  // EDGES AROUND THE SET
+  // Records of two sources that share a queue, sampled at edge E, lose one message that is
+  // counted at edge E + 3, and the status bit rises at E + 4. A read of slice k is held so
+  // that it executes at edge E + after. Round robin starts at source 0 after the START, so
+  // source 1 of slice 0 loses its detailed message and source 3 of slice 1 its summary.
+  task automatic drop_edge(int k, bit [7:0] addr, int after, longint delay);
+    int        tag;
+    longint    last;
+    bit [31:0] want;
+
+    start_capture();
+    tag = read_frame(k + 1, addr);
+    wait_launch(tag);
+    last = core_edges + 12;
+    script_losses(last + delay - longint'(after));
+    traffic_gate = 1'b0;
+    hold_core(tag, k + 1, last);
+    wait_frame(tag);
+    traffic_gate = 1'b1;
+    if (addr == 8'h01) begin
+      want = {30'd0, after >= 5, 1'b1};
+    end else begin
+      want = 32'(after >= 4);
+    end
+    check_held(tag, $sformatf("at edge E+%0d after a loss at E", after), want);
+    schedule_trigger(core_edges + 3);
+    wait_frozen();
+    foreach (scripted[n]) begin
+      scripted[n] = 1'b0;
+      script[n].delete();
+    end
+  endtask
+
+  // One capture with every source valid in every cycle of a short window
+  task automatic drop_capture(bit [3:0] want);
+    start_capture();
+    set_density(100);
+    short_capture(core_edges + 10, core_edges + 70);
+    set_window(-1, -1);
+    expect_drop_status(want);
+    check_words();
+    for (int k = 0; k < 4; k++) begin
+      read_counters(k);
+    end
+    ring_flush();
+  endtask
+
+  // START CLEAR
+  // A START with no record behind it, held to execute at edge S, and a read of slice 0
+  // held to execute at S + after. The START may answer NO_RESPONSE, because the clock stops
+  // again for the read before it has executed, so the model takes its edge from the hold.
+  task automatic drop_start_clear(int after, longint delay);
+    int     start_tag;
+    int     tag;
+    longint last;
+
+    start_tag = agent.raw(0, 8'h02, 8'h01, 32'd1, 8'((1 << RS_OK) | (1 << RS_NO_RESPONSE)));
+    tag = read_frame(1, 8'h01);
+    wait_launch(start_tag);
+    last = core_edges + 12;
+    hold_core(start_tag, 0, last);
+    hold_core(tag, 1, last + longint'(after));
+    model.start(last + delay, last + delay);
+    model.refused = 1'b0;
+    model.refused_known = 1'b1;
+    wait_frame(start_tag);
+    wait_frame(tag);
+    check_held(tag, $sformatf("at edge S+%0d after a START at S", after), {30'd0, after < 4, 1'b1});
+    for (int k = 0; k < 4; k++) begin
+      expect_word(k, 8'h01, 32'h0000_0001);
+    end
+    check_words();
+    schedule_trigger(core_edges + 3);
+    wait_frozen();
+  endtask
+
+  task automatic test_drop_status();
+    longint delay;
+    int     first;
+
+    watchdog_ns = $realtime + 150000.0;
+    id_spread = 0;
+    set_window(-1, -1);
+    bring_up();
+    calibrate_timestamp();
+    calibrate_hold(delay);
+    expect_drop_status(4'b0000);
+    check_words();
+    drop_maps();
+
+    // STATUS at E + 3, E + 4 and E + 5 for a detailed loss and at E + 4 and E + 5 for a
+    // summary loss, and the detailed counter at E + 3 and E + 4
+    for (int after = 3; after <= 5; after++) begin
+      drop_edge(0, 8'h01, after, delay);
+    end
+    for (int after = 4; after <= 5; after++) begin
+      drop_edge(1, 8'h01, after, delay);
+    end
+    for (int after = 3; after <= 4; after++) begin
+      drop_edge(0, 8'h39, after, delay);
+    end
+
+    // Losses in each buffer, none in slice 2, and an excluded summary message in slice 3
+    // that costs the other source of its queue nothing
+    drop_capture(4'b0011);
+    write_exclude(3, 32'h0000_0000, 32'h0000_0000);
+    ring_flush();
+    drop_capture(4'b1011);
+
+    // START alone, before and at the edge after the clear
+    drop_start_clear(3, delay);
+    drop_capture(4'b1011);
+    drop_start_clear(4, delay);
+
+    // A core reset alone, and the first access after it
+    drop_capture(4'b1011);
+    core_reset_low();
+    first = read_frame(1, 8'h01);
+    agent.fr_not_before[first] = ring_edges + 1000000;
+    release_core_with(first, RESET_NS);
+    wait_frame(first);
+    if (agent.fr_launch_ring[first] != agent.fr_not_before[first]) begin
+      fail("bench: the access after the core reset was late");
+    end
+    check_held(first, "as the first access after a core reset", 32'd0);
+    expect_drop_status(4'b0000);
+    check_words();
+  endtask
+
+  // SATURATED COUNTERS
+  // Slice 2 sends all four sources to one queue of each buffer, so that every counter of
+  // the slice saturates. The bit stays set through the losses that no longer count.
+  task automatic test_drop_saturated();
+    int bank_queue [4];
+    int source_queue [4];
+
+    watchdog_ns = $realtime + 100000.0;
+    id_spread = 0;
+    set_window(-1, -1);
+    bring_up();
+    calibrate_timestamp();
+    bank_queue = '{0, 1, 2, 3};
+    source_queue = '{1, 1, 1, 1};
+    void'(write_frame(3, 8'h30, make_qmap(bank_queue, source_queue)));
+    void'(write_frame(3, 8'h31, make_qmap(bank_queue, source_queue)));
+    ring_flush();
+    for (int n = 0; n < 16; n++) begin
+      density[n] = (n >= 8 && n < 12) ? 100 : 0;
+      scripted[n] = 1'b0;
+    end
+    traffic_gate = 1'b0;
+    start_capture();
+    until_edge(core_edges + 88000);
+    for (int k = 0; k < 4; k++) begin
+      void'(read_frame(k + 1, 8'h01));
+    end
+    ring_flush();
+    traffic_gate = 1'b1;
+    schedule_trigger(core_edges + 3);
+    wait_frozen();
+    for (int s = 0; s < 4; s++) begin
+      for (int b = 0; b < 2; b++) begin
+        if (model.drops[2][b][s] != 65535) begin
+          fail($sformatf("bench: slice 2 drop counter %0d of buffer %0d did not saturate", s, b));
+        end
+        expect_word(2, (b == 0 ? 8'h38 : 8'h3C) + 8'(s), 32'h0000_FFFF);
+      end
+    end
+    expect_drop_status(4'b0100);
+    check_words();
+  endtask
diff -ruN a/tb/tcu_ref_model.sv b/tb/tcu_ref_model.sv
--- a/tb/tcu_ref_model.sv
+++ b/tb/tcu_ref_model.sv
@@ -57,6 +57,12 @@
     bit        sum_seen   [4][4];
     longint    sum_last   [4][4];
 
+    // DROP STATUS
+    // STATUS bit 1 of each slice as a list of changes: the bit holds drop_value[k][i] after
+    // edge drop_from[k][i] and until the next change, -1 where a start window leaves it open.
+    longint    drop_from  [4][$];
+    int        drop_value [4][$];
+
     // QUEUE CONTENTS, with the sampling edge of every entry
     bit [127:0] det_mem [4][4][1024];
     bit [63:0]  sum_mem [4][4][1024];
@@ -115,6 +121,12 @@
         excl_mask[k] = '0;
       end
       clear_capture();
+      for (int k = 0; k < 4; k++) begin
+        drop_from[k].delete();
+        drop_value[k].delete();
+        drop_from[k].push_back(-64'sd1 <<< 62);
+        drop_value[k].push_back(0);
+      end
       coff = 0;
       started = 1'b0;
       state_before = ST_IDLE;
@@ -317,10 +329,61 @@
       for (int k = 0; k < 4; k++) begin
         qmap_run[k][0] = qmap[k][0];
         qmap_run[k][1] = qmap[k][1];
+        if (lo != hi && drop_after(k, lo + 3) != 0) begin
+          drop_change(k, lo + 3, -1);
+        end
+        drop_change(k, hi + 3, 0);
       end
       clear_capture();
     endfunction
 
+    // DROP STATUS
+    function void drop_change(int k, longint from, int value);
+      int last;
+      last = drop_value[k].size() - 1;
+      if (from < drop_from[k][last]) begin
+        bench_error = $sformatf("slice %0d drop status changes at edge %0d, before edge %0d", k, from, drop_from[k][last]);
+        return;
+      end
+      if (drop_value[k][last] == value) begin
+        return;
+      end
+      if (from == drop_from[k][last]) begin
+        drop_value[k][last] = value;
+      end else begin
+        drop_from[k].push_back(from);
+        drop_value[k].push_back(value);
+      end
+    endfunction
+
+    function int drop_after(int k, longint e);
+      int value;
+      value = drop_value[k][0];
+      foreach (drop_from[k][i]) begin
+        if (drop_from[k][i] <= e) begin
+          value = drop_value[k][i];
+        end
+      end
+      return value;
+    endfunction
+
+    // Bit 1 as seen by a read that executes at one edge of [lo, hi], which samples the bit as
+    // it stands after the edge before, or -1 where the window leaves it open. Records whose
+    // fate waits on a CONTROL write in flight may still set it.
+    function int drop_status_seen(int k, longint lo, longint hi);
+      int first;
+      first = drop_after(k, lo - 1);
+      for (longint e = lo; e < hi; e++) begin
+        if (drop_after(k, e) != first) begin
+          return -1;
+        end
+      end
+      if (first == 0 && pending.size() > 0 && longint'(pending[0].at) + 4 <= hi - 1) begin
+        return -1;
+      end
+      return first;
+    endfunction
+
     // A stop at edge t with its cause; a trigger and a STOP at one edge count as a trigger
     function void stop(longint t, bit by_trigger);
       if (stopped && t > stop_at) begin
@@ -472,9 +535,11 @@
             rr_next[k][b][q] = (winner + 1) % 4;
             for (int s = 0; s < 4; s++) begin
               if (want[s] && s != winner) begin
+                // Counted at edge at + 3, and the status bit follows at the next edge
                 if (drops[k][b][s] < 65535) begin
                   drops[k][b][s]++;
                 end
+                drop_change(k, at + 4, 1);
                 if (b == 0) begin
                   drop_mark[k][s] = 1'b1;
                 end
@@ -620,7 +685,7 @@
       end
       case (addr) inside
         8'h00: return SLICE_ID;
-        8'h01: return {31'd0, capturing};
+        8'h01: return {30'd0, drop_after(k, 64'sh3FFF_FFFF_FFFF_FFFF) == 1, capturing};
         [8'h04:8'h07]: return {8'd0, match_value[k][addr - 8'h04]};
         [8'h08:8'h0B]: return {8'd0, match_mask[k][addr - 8'h08]};
         8'h0C: return excl_value[k];
diff -ruN a/tb/tcu_tb.sv b/tb/tcu_tb.sv
--- a/tb/tcu_tb.sv
+++ b/tb/tcu_tb.sv
@@ -2062,6 +2062,8 @@
       case (tests[i])
         "exclude":     test_exclude();
         "exclude_pending": test_exclude_pending();
+        "drop_status": test_drop_status();
+        "drop_saturated": test_drop_saturated();
         "workload":    test_workload();
         "queues":      test_queues();
         "delta":       test_delta();
@@ -2103,5 +2105,6 @@
   end
 
 `include "tcu_exclude_tests.sv"
+`include "tcu_drop_status_tests.sv"
 
 endmodule
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -223,7 +223,7 @@
 Address            Name               Access  Reset          Content
 =================  =================  ======  =============  ===================================================
 0x00               ID                 R       0x54435502     constant
-0x01               STATUS             R       0              [0] the slice is capturing (see below)
+0x01               STATUS             R       0              [0] capturing, [1] drop status (see below)
 0x04 + s           MATCH_VALUE[s]     RW      0              [23:0] ID value
 0x08 + s           MATCH_MASK[s]      RW      0              [23:0] ID bits that must match
 0x0C               EXCL_VALUE         RW      0              [8s+7:8s] context ID value of source s
@@ -290,6 +290,22 @@
 A second access to a node whose handshake is not idle        the second answers NO_RESPONSE; frames that follow each other to one node both answer normally with ``core_clk`` at 150 MHz or faster
 ===========================================================  ====================================================================
 
+ECO changes
+-----------
+
+Two functions follow the signed-off design as ECOs: the exclude filter (see Exclude filter under Capture) and the drop status in STATUS bit 1 of each slice. In the signed-off design STATUS bit 1 reads zero. Every other register and port behaves as described above.
+
+Drop status
+~~~~~~~~~~~
+
+STATUS bit 1 of a slice is set when any source of the slice loses a detailed or a summary message in arbitration, which is every loss that counts in DROP_DET or DROP_SUM, also when that counter already holds 0xFFFF. It is cleared by an accepted START, at the same edge as the drop counters, and by a core reset. It is read-only, and it keeps its value through the freeze and any drain. An excluded summary message makes no request, so it is never a loss and never sets the bit.
+
+A read sees the bit at these edges:
+
+- For the first loss since the start, with E the sampling edge of its record, the bit is set at edge E+4, one edge after the loss counts in DROP (section Slice registers). A STATUS read that executes at E+4 or earlier returns bit 1 as zero, and one at E+5 or later returns one.
+- A START accepted at edge S clears the bit at edge S+3, the edge at which it clears the drop counters (section Slice registers). A STATUS read at S+3 returns the value from before the start, and one at S+4 returns zero. The first records of the capture are sampled at S+4, so the bit can be set again at edge S+8 at the earliest.
+- While ``core_rst_n`` is asserted the bit is cleared, and the first access that the slice answers after the reset returns zero.
+
 Slice ports
 -----------
 
