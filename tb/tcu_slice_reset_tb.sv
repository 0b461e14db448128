`timescale 1ns/1ps

module tcu_slice_reset_tb;

  localparam real RING_PERIOD = 10.0;
  localparam real RESET_NS    = 80.0;       // minimum reset length, 8 ring cycles
  localparam int  RESET_EDGES = 8;          // minimum reset length in core cycles
  localparam int  TRIALS      = 10;
  localparam int  MAX_CREDITS = 31;
  localparam int  BEAT_WAIT   = 64;         // edges without a beat before a drain counts as stuck
  localparam int  TRIAL_EDGES = 1000;       // watchdog allowance per trial

  typedef enum {RUN_THROUGH, LOW_THROUGH, RUN_LATER} trial_kind_e;

  // CLOCKS AND RESETS
  real  core_period = 0.943;
  int   period_ps = 943;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // DUT PORTS
  logic [3:0]   src_valid = '0;
  logic [351:0] src_record = '0;
  logic [31:0]  ts_value = '0;
  logic         cap_run = 1'b0;
  logic         drn_cmd_valid = 1'b0;
  logic         drn_cmd_buffer = 1'b0;
  logic [1:0]   drn_cmd_queue = '0;
  logic         drn_credit = 1'b0;
  logic [127:0] drn_data;
  logic         drn_valid;
  logic         drn_last;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [4:0]   scan_out;

  tcu_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .test_mode      (1'b0),
    .scan_out       (scan_out),
    .src_valid      (src_valid),
    .src_record     (src_record),
    .ts_value       (ts_value),
    .cap_run        (cap_run),
    .drn_cmd_valid  (drn_cmd_valid),
    .drn_cmd_buffer (drn_cmd_buffer),
    .drn_cmd_queue  (drn_cmd_queue),
    .drn_credit     (drn_credit),
    .drn_data       (drn_data),
    .drn_valid      (drn_valid),
    .drn_last       (drn_last),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof)
  );

  // BENCH STATE
  int        seed = 1;
  int        errors = 0;
  bit [63:0] rng = 64'h1;
  int        edges = 0;                     // core edges since time zero
  bit [31:0] ts_base = '0;                  // timestamp driven after edge 0
  bit [31:0] trial_tag = '0;                // upper record bits, new for every trial
  bit        cap_level = 1'b0;              // cap_run after the next edge
  bit        draining = 1'b0;
  bit        command_pending = 1'b0;
  int        credit_window = 1;
  int        credits_to_grant = 0;
  int        credits_granted = 0;           // credits sampled by the slice since its reset
  int        beats_seen = 0;
  bit [127:0] beats [$];
  bit         lasts [$];

  // RANDOM NUMBERS
  function automatic bit [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function automatic int below(int n);
    return int'(random32() % 32'(n));
  endfunction

  // REPORTING
  // The run stops at the twentieth error
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.3f ns %s", $realtime, text);
    if (errors >= 20) $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // RECORDS
  // The sampling edge's number is the record's sequence number, in secondary bits 0 to 31.
  function automatic bit [87:0] record_of(int edge_number);
    bit [31:0] number;
    number = 32'(edge_number);
    return {trial_tag, number, ~number[23:0]};
  endfunction

  function automatic bit [31:0] stamp_of(int edge_number);
    return ts_base + 32'(edge_number - 1);
  endfunction

  function automatic bit [127:0] entry_of(int edge_number, bit first);
    return {4'd0, first, 1'b0, 2'd0, stamp_of(edge_number), record_of(edge_number)};
  endfunction

  // CLOCK GENERATION
  // The core period comes from +period_ns in whole picoseconds, as in the top's bench
  initial begin : core_clock_gen
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = int'(core_period * 1000.0);
    core_period = real'(period_ps) / 1000.0;
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0) core_clk = 1'b0;
      #(real'(period_ps - period_ps / 2) / 1000.0);
    end
  end

  always #5.0 ring_clk = ~ring_clk;

  // CORE EDGES
  always @(posedge core_clk) begin
    edges = edges + 1;

    // SAMPLED AT THIS EDGE
    if (core_rst_n === 1'b1) begin
      if (drn_valid === 1'b1) begin
        if (credits_granted <= beats_seen) begin
          fail($sformatf("drain beat at edge %0d without a credit", edges));
        end
        if (!draining) begin
          fail($sformatf("drain beat at edge %0d with no command open", edges));
        end
        beats_seen++;
        beats.push_back(drn_data);
        lasts.push_back(drn_last === 1'b1);
      end
      if (drn_credit === 1'b1) begin
        credits_granted++;
      end
    end

    // DRIVEN FOR THE NEXT EDGE
    src_valid <= 4'b0001;
    src_record[87:0] <= record_of(edges + 1);
    ts_value <= ts_base + 32'(edges);
    cap_run <= cap_level;
    drn_cmd_valid <= command_pending;
    command_pending = 1'b0;
    if (core_rst_n === 1'b1 && credits_to_grant > 0 && credits_granted - beats_seen < credit_window
        && below(4) != 0) begin
      drn_credit <= 1'b1;
      credits_to_grant--;
    end else begin
      drn_credit <= 1'b0;
    end
  end

  // SEQUENCING
  task automatic until_edge(int e);
    while (edges < e) begin
      @(negedge core_clk);
    end
  endtask

  task automatic at_phase(int phase_ps);
    @(posedge core_clk);
    #(real'(phase_ps) / 1000.0);
  endtask

  // Asserts the core reset at a random phase and holds it for its minimum length and a
  // few cycles more, with both clocks running.
  task automatic core_reset(int release_ps, output int release_edge);
    int hold_edges;
    hold_edges = int'($ceil(RESET_NS * 1000.0 / real'(period_ps)));
    if (hold_edges < RESET_EDGES) begin
      hold_edges = RESET_EDGES;
    end
    hold_edges += 1 + below(8);
    if (core_rst_n === 1'b1) begin
      at_phase(1 + below(period_ps - 1));
      core_rst_n = 1'b0;
    end
    credits_granted = 0;
    credits_to_grant = 0;
    beats_seen = 0;
    until_edge(edges + hold_edges);
    at_phase(release_ps);
    core_rst_n = 1'b1;
    release_edge = edges;
  endtask

  // Drains detailed queue 0 and checks it against the records sampled at edges first_min
  // to last, where the first may also be first_max. A last before first_min expects an
  // empty queue.
  task automatic drain_check(string trial, int release_edge, int first_min, int first_max, int last);
    int idle;
    int count;
    int first;
    beats.delete();
    lasts.delete();
    credit_window = 1 + below(MAX_CREDITS);
    draining = 1'b1;
    credits_to_grant = 1;
    command_pending = 1'b1;
    drn_cmd_buffer = 1'b0;
    drn_cmd_queue = 2'd0;
    idle = 0;
    count = -1;
    while (!(lasts.size() > 0 && lasts[lasts.size() - 1]) && idle < BEAT_WAIT) begin
      int seen;
      seen = beats.size();
      @(negedge core_clk);
      idle = (beats.size() == seen) ? idle + 1 : 0;
      if (count < 0 && beats.size() > 0) begin
        count = int'(beats[0][10:0]);
        credits_to_grant += count;
      end
    end
    repeat (8) @(negedge core_clk);
    draining = 1'b0;
    credits_to_grant = 0;

    if (beats.size() == 0) begin
      fail($sformatf("%s: no info beat", trial));
      return;
    end
    if (!(lasts.size() > 0 && lasts[lasts.size() - 1])) begin
      fail($sformatf("%s: drain stuck after %0d beats", trial, beats.size()));
    end
    if (beats[0][127:13] != '0 || beats[0][11]) begin
      fail($sformatf("%s: info beat %h", trial, beats[0]));
    end
    if (beats.size() != count + 1) begin
      fail($sformatf("%s: info beat counts %0d entries, %0d beats followed", trial, count, beats.size() - 1));
    end
    for (int i = 0; i + 1 < lasts.size(); i++) begin
      if (lasts[i]) begin
        fail($sformatf("%s: drn_last on beat %0d of %0d", trial, i, lasts.size()));
      end
    end

    // Nothing captured
    if (last < first_min) begin
      if (count != 0) begin
        fail($sformatf("%s: %0d entries, the first sampled at edge %0d after the release, expected none",
                       trial, count, int'(beats.size() > 1 ? beats[1][55:24] : 0) - release_edge));
      end else begin
        note($sformatf("%s: no entry", trial));
      end
      return;
    end

    // Captured from the first to the last edge
    if (!beats[0][12]) begin
      fail($sformatf("%s: the info beat says the queue owns no bank", trial));
    end
    if (count == 0 || beats.size() < 2) begin
      fail($sformatf("%s: no entry, expected the records sampled from edge %0d to edge %0d after the release",
                     trial, first_min - release_edge, last - release_edge));
      return;
    end
    first = int'(beats[1][55:24]);
    if (first < first_min || first > first_max) begin
      fail($sformatf("%s: first captured record sampled at edge %0d after the release, expected %0d%s",
                     trial, first - release_edge, first_min - release_edge,
                     first_max > first_min ? $sformatf(" or %0d", first_max - release_edge) : ""));
    end
    if (count != last - first + 1) begin
      fail($sformatf("%s: %0d entries from edge %0d after the release, expected %0d up to edge %0d",
                     trial, count, first - release_edge, last - first + 1, last - release_edge));
    end
    for (int i = 1; i < beats.size(); i++) begin
      if (beats[i] !== entry_of(first + i - 1, i == 1)) begin
        fail($sformatf("%s: entry %0d is %h, expected %h", trial, i - 1, beats[i], entry_of(first + i - 1, i == 1)));
        break;
      end
    end
    note($sformatf("%s: %0d entries sampled from edge %0d to edge %0d after the release", trial, count,
                   first - release_edge, first + count - 1 - release_edge));
  endtask

  // TRIALS
  // R is the last edge before the release. The release takes effect two to three cycles
  // later, so the slice first samples cap_run at edge R+3 or R+4. A record sampled at edge
  // E is captured when cap_run was high after edge E-3, so with cap_run high through the
  // reset the first record captured is sampled at edge R+5 or R+6. When cap_run is high
  // after edge D for the last time, the last one is sampled at edge D+3. A cap_run that
  // rises after edge R+3 or later gives a normal start, three edges after its rise.
  task automatic trial(int number, trial_kind_e kind, int release_ps);
    string name;
    int    release_edge;
    int    run_from;
    int    run_to;
    int    run_edges;
    trial_tag = random32();
    run_edges = 3 + below(78);
    cap_level = (kind == RUN_THROUGH);
    core_reset(release_ps, release_edge);
    name = $sformatf("trial %0d (%s, release %0d ps after edge %0d)", number, kind.name(), release_ps, release_edge);

    case (kind)
      RUN_THROUGH: begin
        until_edge(release_edge + run_edges);
        cap_level = 1'b0;
        run_to = edges;
        drain_wait(run_to);
        drain_check(name, release_edge, release_edge + 5, release_edge + 6, run_to + 3);
      end
      LOW_THROUGH: begin
        until_edge(release_edge + 4 + below(40));
        drain_wait(edges);
        drain_check(name, release_edge, release_edge + 5, release_edge + 6, release_edge);
      end
      RUN_LATER: begin
        until_edge(release_edge + 2 + below(8));
        cap_level = 1'b1;
        run_from = edges + 1;
        until_edge(run_from + run_edges);
        cap_level = 1'b0;
        run_to = edges;
        drain_wait(run_to);
        drain_check(name, release_edge, run_from + 3, run_from + 3, run_to + 3);
      end
    endcase
  endtask

  // The last write follows edge D+8 at the latest.
  task automatic drain_wait(int run_to);
    until_edge(run_to + 12 + below(8));
  endtask

  // MAIN
  initial begin : main
    trial_kind_e kinds [$];
    int          phases [$];
    realtime     watchdog_ns;

    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(random32());
    ts_base = random32();
    #0.1;
    note($sformatf("seed %0d core period %0.3f ns", seed, core_period));

    // One release phase in each tenth of the cycle, and every kind of trial at least twice
    for (int i = 0; i < TRIALS; i++) begin
      phases.push_back(period_ps * i / TRIALS + 1 + below(period_ps / TRIALS - 1));
      kinds.push_back(i == 0 || i > 4 ? RUN_THROUGH : i < 3 ? LOW_THROUGH : RUN_LATER);
    end
    for (int i = TRIALS - 1; i > 0; i--) begin
      int j;
      int phase;
      trial_kind_e kind;
      j = below(i + 1);
      phase = phases[i];
      phases[i] = phases[j];
      phases[j] = phase;
      if (j > 0) begin
        kind = kinds[i];
        kinds[i] = kinds[j];
        kinds[j] = kind;
      end
    end

    fork
      begin : watchdog
        watchdog_ns = real'(TRIALS * TRIAL_EDGES) * core_period + 2.0 * RESET_NS;
        #(watchdog_ns);
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        $finish;
      end
    join_none

    // Both resets from the start, the ring's released first
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 2.0);
    ring_rst_n = 1'b1;

    for (int i = 0; i < TRIALS; i++) begin
      trial(i, kinds[i], phases[i]);
    end

    note($sformatf("%0d trials, %0d edges", TRIALS, edges));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // A failing run also ends in $error, so that its exit code shows it
  final begin
    if (errors > 0) begin
      $error("%0d bench errors", errors);
    end
  end

endmodule
