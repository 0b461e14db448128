`timescale 1ns/1ps

module tcu_tb;

  import tcu_ref_pkg::*;
  import tcu_agent_pkg::*;

  localparam real RESET_NS = 80.0;          // minimum reset length, 8 ring cycles
  localparam real RING_START_NS = 5.25;     // first rising ring edge
  localparam int  FRAME_RING_CYCLES = 40;   // watchdog time of one frame, its 20 cycles and its answer

  // CLOCKS AND RESETS
  real  core_period = 0.943;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  bit   core_pause = 1'b0;
  int   core_steps = 0;                     // edges let through while core_pause is set
  bit   core_stop = 1'b0;                   // holds core_clk low from the end of its cycle
  int   core_rate_ps = 0;                   // run-time period, 0 for the one of +period_ns
  int   core_shift_ps = 0;                  // extra low time before the next edge, taken once
  int   rated_ps = 0;

  // DUT PORTS
  logic [15:0]   src_valid = '0;
  logic [1407:0] src_record = '0;
  logic          trig_in = 1'b0;
  logic [127:0]  axis_tdata;
  logic [15:0]   axis_tkeep;
  logic          axis_tlast;
  logic          axis_tvalid;
  logic          axis_tready = 1'b0;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_sof = 1'b0;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic          ring_out_sof;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;

  tcu_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .src_valid      (src_valid),
    .src_record     (src_record),
    .trig_in        (trig_in),
    .axis_tdata     (axis_tdata),
    .axis_tkeep     (axis_tkeep),
    .axis_tlast     (axis_tlast),
    .axis_tvalid    (axis_tvalid),
    .axis_tready    (axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bit checks_on = 1'b0;

  tcu_axis_checker u_axis_check (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .enable (checks_on),
    .tdata  (axis_tdata),
    .tkeep  (axis_tkeep),
    .tlast  (axis_tlast),
    .tvalid (axis_tvalid),
    .tready (axis_tready)
  );

  // BENCH STATE
  tcu_ref_model model;
  tcu_agent  agent;
  string     test_name = "workload";
  string     tests [$];
  int        seed = 1;
  realtime   watchdog_ns = 100000.0;
  realtime   test_start = 0.0;
  bit [63:0] main_rng = 64'h1;
  bit [63:0] traffic_rng = 64'h2;

  longint    core_edges = 0;
  longint    ring_edges = 0;
  longint    core_release_edge = 0;
  int        round_trip = 0;
  bit        ring_noise = 1'b0;

  // RANDOM NUMBERS
  function automatic bit [63:0] xorshift(bit [63:0] x);
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  function automatic bit [31:0] main_random();
    main_rng = xorshift(main_rng);
    return main_rng[63:32];
  endfunction

  function automatic int main_below(int n);
    return int'(main_random() % 32'(n));
  endfunction

  function automatic void shuffle(ref int items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = main_below(i + 1);
      swap = items[i];
      items[i] = items[j];
      items[j] = swap;
    end
  endfunction

  function automatic bit [31:0] traffic_random();
    traffic_rng = xorshift(traffic_rng);
    return traffic_rng[63:32];
  endfunction

  // REPORTING
  function automatic void fail(string text);
    tcu_agent::fail(text);
  endfunction

  function automatic void note(string text);
    tcu_agent::note(text);
  endfunction

  // CLOCK GENERATION
  initial begin : core_clock_gen
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.943;
    end
    period_ps = int'(core_period * 1000.0);
    high_ps = period_ps / 2;
    rated_ps = period_ps;
    core_period = real'(period_ps) / 1000.0;
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
      while (core_pause && core_steps == 0) begin
        #(real'(period_ps) / 1000.0);
      end
      if (core_pause) begin
        core_steps--;
      end
      if (core_stop) begin
        wait (!core_stop);
      end
      if (core_shift_ps > 0) begin
        #(real'(core_shift_ps) / 1000.0);
        core_shift_ps = 0;
      end
      if (period_ps != (core_rate_ps > 0 ? core_rate_ps : rated_ps)) begin
        period_ps = (core_rate_ps > 0) ? core_rate_ps : rated_ps;
        high_ps = period_ps / 2;
      end
    end
  end

  initial begin : ring_clock_gen
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // CORE PHASE
  // The core clock is stepped against the ring clock before each calibration STOP and each phased
  // launch, as a pair of asynchronous clocks moves in a system. The launches then cover the core
  // phase at any ratio of the two periods, an exact one among them.
  bit [63:0] phase_rng = 64'h3;
  real       launch_target [FRAMES];
  bit        launch_aimed [FRAMES];

  // Stretches the low time before the next core edge so that the next rising ring edge comes the
  // fraction target of a period after a core edge. Only at the rated clock, from a falling ring edge.
  function automatic void aim_phase(real target);
    longint period_ps;
    longint now_ps;
    longint next_ps;
    longint start_ps;
    longint ring_ps;
    longint shift_ps;
    if (core_pause || core_stop || core_rate_ps > 0) begin
      return;
    end
    period_ps = longint'(rated_ps);
    now_ps = longint'($realtime * 1000.0);
    next_ps = longint'(agent.core_edge_time * 1000.0) + period_ps;
    start_ps = longint'(RING_START_NS * 1000.0);
    ring_ps = start_ps + longint'(RING_PERIOD * 1000.0) * ((now_ps - start_ps) / longint'(RING_PERIOD * 1000.0) + 1);
    shift_ps = (ring_ps - longint'(target * real'(period_ps)) - next_ps) % period_ps;
    if (shift_ps < 0) begin
      shift_ps += period_ps;
    end
    core_shift_ps = int'(shift_ps);
  endfunction

  // The middle of two neighbouring calibration phases that give the same execution edge, or -1
  function automatic real launch_phase();
    int  order [$];
    real middles [$];
    int  pick;
    for (int i = 0; i < agent.cal_x.size(); i++) begin
      order.push_back(i);
    end
    order.sort() with (agent.cal_x[item]);
    for (int i = 0; i + 1 < order.size(); i++) begin
      real lo;
      real hi;
      lo = agent.cal_x[order[i]];
      hi = agent.cal_x[order[i + 1]];
      if (hi - lo >= 0.07 && agent.cal_d[order[i]] == agent.cal_d[order[i + 1]] && (lo + hi) / 2.0 >= 0.03
          && (lo + hi) / 2.0 <= 0.97) begin
        middles.push_back((lo + hi) / 2.0);
      end
    end
    if (middles.size() == 0) begin
      return -1.0;
    end
    phase_rng = xorshift(phase_rng);
    pick = int'(phase_rng[63:32] % 32'(middles.size()));
    return middles[pick];
  endfunction

  always @(negedge ring_clk) begin
    if (agent != null && agent.tx_tag < 0 && agent.tx_queue.size() > 0 && agent.fr_phased[agent.tx_queue[0]]) begin
      int tag;
      tag = agent.tx_queue[0];
      if (!launch_aimed[tag]) begin
        launch_target[tag] = launch_phase();
        launch_aimed[tag] = 1'b1;
      end
      if (launch_target[tag] >= 0.0) begin
        aim_phase(launch_target[tag]);
      end
    end
  end

  // RING

  // The ring is reset where ring_rst_n is low outside test mode, since test_mode holds the
  // synchronized resets released
  always @(posedge ring_clk) begin
    bit       valid;
    bit       sof;
    bit [7:0] data;
    ring_edges = ring_edges + 1;
    tcu_agent::stamp = $realtime;
    agent.ring_edge(ring_rst_n === 1'b1 || test_mode === 1'b1, checks_on, ring_noise, $realtime, ring_out_valid, ring_out_sof,
                    ring_out_data, valid, sof, data);
    ring_in_valid <= valid;
    ring_in_sof <= sof;
    ring_in_data <= data;
  end

  function automatic int read_frame(int node, bit [7:0] addr);
    return agent.post(8'(node), 8'h01, addr, main_random());
  endfunction

  function automatic int write_frame(int node, bit [7:0] addr, bit [31:0] data);
    return agent.post(8'(node), 8'h02, addr, data);
  endfunction

  task automatic wait_frame(int tag);
    longint limit;
    limit = ring_edges + 1500;
    while (!agent.fr_done[tag]) begin
      @(negedge ring_clk);
      if (ring_edges > limit) begin
        fail($sformatf("%s: never answered", agent.frame_name(tag)));
        agent.fr_done[tag] = 1'b1;
        agent.fr_lost[tag] = 1'b1;
      end
    end
  endtask

  task automatic ring_flush();
    longint limit;
    limit = ring_edges + 20000;
    while (agent.open_frames()) begin
      @(negedge ring_clk);
      if (ring_edges > limit) begin
        fail("bench: ring frames still open");
        return;
      end
    end
  endtask

  // SOURCES, TRIGGER AND STREAM

  int          density [16];
  bit          scripted [16];
  longint      script [16][$];
  bit          traffic_gate = 1'b1;        // keeps every source idle
  longint      window_from = -1;           // traffic only inside [from, to] when from >= 0
  longint      window_to = -1;
  int          id_spread = 0;              // percent of records with random source and context bytes
  longint      trig_edges [$];
  bit          trig_level = 1'b0;
  int          ready_pct = 100;
  longint      stall_from [$];
  longint      stall_to [$];
  longint      packet_ends [$];            // edges at which a beat with axis_tlast was accepted

  function automatic bit [87:0] make_record(int n);
    bit [31:0] r0;
    bit [31:0] r1;
    bit [31:0] r2;
    bit [7:0]  source;
    bit [7:0]  context_id;
    r0 = traffic_random();
    r1 = traffic_random();
    r2 = traffic_random();
    source = 8'(n);
    context_id = {5'd0, r2[2:0]};
    if (id_spread > 0 && int'(r2[31:24]) % 100 < id_spread) begin
      source = r2[23:16];
      context_id = r2[7:0];
    end
    return {r1, r0, r2[15:8], context_id, source};
  endfunction

  function automatic void schedule_trigger(longint at);
    trig_edges.push_back(at);
    trig_edges.sort();
  endfunction

  always @(posedge core_clk) begin
    longint      next;
    bit [15:0]   valid;
    bit [1407:0] record;
    bit          on;
    bit          trig;
    bit          ready;

    core_edges = core_edges + 1;
    agent.core_edges = core_edges;
    agent.core_edge_time = $realtime;
    tcu_agent::stamp = $realtime;

    // SAMPLED AT THIS EDGE
    if (core_rst_n === 1'b1 && checks_on) begin
      if (trig_in === 1'b1) begin
        model.trigger(core_edges);
      end
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        agent.stream_edge(axis_tdata, axis_tkeep, axis_tlast);
        if (axis_tlast === 1'b1) begin
          packet_ends.push_back(core_edges);
        end
      end
      agent.match_beats();
    end

    // DRIVEN FOR THE NEXT EDGE
    next = core_edges + 1;
    on = !traffic_gate && (window_from < 0 || (next >= window_from && next <= window_to));
    valid = '0;
    for (int n = 0; n < 16; n++) begin
      bit v;
      if (scripted[n]) begin
        v = 1'b0;
        while (script[n].size() > 0 && script[n][0] < next) begin
          void'(script[n].pop_front());
        end
        if (script[n].size() > 0 && script[n][0] == next) begin
          v = !traffic_gate;
          void'(script[n].pop_front());
        end
      end else begin
        v = on && (density[n] >= 100 || int'(traffic_random() % 100) < density[n]);
      end
      valid[n] = v;
      record[88 * n +: 88] = make_record(n);
    end
    src_valid <= valid;
    src_record <= record;
    if (core_rst_n === 1'b1) begin
      model.sample(next, valid, record);
    end

    trig = trig_level;
    while (trig_edges.size() > 0 && trig_edges[0] < next) begin
      void'(trig_edges.pop_front());
    end
    if (trig_edges.size() > 0 && trig_edges[0] == next) begin
      trig = 1'b1;
      void'(trig_edges.pop_front());
    end
    trig_in <= trig;

    ready = (ready_pct >= 100) || int'(traffic_random() % 100) < ready_pct;
    foreach (stall_from[i]) begin
      if (next >= stall_from[i] && next <= stall_to[i]) begin
        ready = 1'b0;
      end
    end
    axis_tready <= ready;

    model.advance();
    if (model.bench_error != "") begin
      fail({"bench: ", model.bench_error});
      model.bench_error = "";
    end
  end

  // SEQUENCING

  // Core edges in a time, rounded up
  function automatic longint edges_in(realtime ns);
    longint edges;
    edges = longint'(ns / core_period);
    return (real'(edges) * core_period < ns) ? edges + 1 : edges;
  endfunction

  // A watchdog counts from its test's start: frames at FRAME_RING_CYCLES each and edges at the
  // core period
  function automatic void set_watchdog(longint frames, longint edges);
    watchdog_ns = test_start + real'(frames * FRAME_RING_CYCLES) * RING_PERIOD + real'(edges) * core_period;
  endfunction

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  task automatic until_edge(longint e);
    while (core_edges < e) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_launch(int tag);
    longint limit;
    limit = ring_edges + 2000;
    while (!agent.fr_launched[tag]) begin
      @(negedge core_clk);
      if (ring_edges > limit) begin
        fail($sformatf("%s: never launched", agent.frame_name(tag)));
        return;
      end
    end
  endtask

  function automatic void set_density(int percent);
    for (int n = 0; n < 16; n++) begin
      density[n] = percent;
      scripted[n] = 1'b0;
      script[n].delete();
    end
  endfunction

  function automatic void set_window(longint from, longint to);
    window_from = from;
    window_to = to;
  endfunction

  function automatic void core_reset_low();
    core_rst_n = 1'b0;
    model.core_reset();
    agent.clear_stream();
    agent.coff_known = 1'b0;
    agent.reset_from.push_back($realtime);
    agent.reset_to.push_back(1.0e15);
  endfunction

  function automatic void core_reset_high();
    core_rst_n = 1'b1;
    agent.reset_to[agent.reset_to.size() - 1] = $realtime;
    core_release_edge = core_edges;
  endfunction

  // Both resets from the start state, at their minimum length
  task automatic bring_up();
    int      tags [$];
    realtime release_at;
    #0.1;
    core_reset_low();
    ring_rst_n = 1'b0;
    checks_on = 1'b1;
    release_at = $realtime + RESET_NS;
    while ($realtime < release_at) begin
      @(negedge ring_clk);
    end
    core_reset_high();
    ring_rst_n = 1'b1;

    // The first frame goes as early as the ring accepts one
    for (int node = 0; node < 5; node++) begin
      tags.push_back(read_frame(node, 8'h00));
    end
    tags.push_back(read_frame(0, 8'h02));
    tags.push_back(read_frame(0, 8'h04));
    foreach (tags[i]) begin
      wait_frame(tags[i]);
    end
    if (agent.fr_launch_ring[tags[0]] != agent.resume) begin
      fail("bench: the first frame did not go in the first accepted cycle");
    end
    round_trip = int'(agent.fr_out_ring[tags[0]] - agent.fr_launch_ring[tags[0]]);
    note($sformatf("ring round trip %0d ring cycles", round_trip));
  endtask

  task automatic start_capture();
    bit gate;
    int tag;
    gate = traffic_gate;
    traffic_gate = 1'b1;
    core_cycles(6);
    tag = write_frame(0, 8'h01, 32'd1);
    wait_frame(tag);
    if (agent.fr_status[tag] != 8'(RS_OK)) begin
      fail("START was not accepted");
    end
    core_cycles(6);
    traffic_gate = gate;
  endtask

  task automatic stop_capture();
    int tag;
    tag = write_frame(0, 8'h01, 32'd2);
    wait_frame(tag);
    tag = read_frame(0, 8'h04);
    wait_frame(tag);
  endtask

  task automatic wait_frozen();
    longint limit;
    limit = core_edges + 2000;
    while (!model.stopped || model.stop_pending) begin
      @(negedge core_clk);
      if (core_edges > limit) begin
        fail("bench: waiting for a freeze that has no stop");
        return;
      end
    end
    until_edge(model.stop_at + 10);
  endtask

  task automatic wait_drained(longint limit_cycles);
    longint limit;
    limit = core_edges + limit_cycles;
    while (agent.drain_expect || agent.drains_in_flight > 0) begin
      @(negedge core_clk);
      if (core_edges > limit) begin
        fail($sformatf("drain not finished after %0d cycles, %0d beats missing", limit_cycles, agent.expected.size()));
        agent.clear_stream();
        return;
      end
    end
  endtask

  task automatic drain_all(int ready, longint limit_cycles);
    int tag;
    ready_pct = ready;
    tag = write_frame(0, 8'h01, 32'd4);
    wait_frame(tag);
    if (agent.fr_status[tag] == 8'(RS_OK)) begin
      wait_drained(limit_cycles);
    end
    tag = read_frame(0, 8'h02);
    wait_frame(tag);
  endtask

  // Timestamp offset from a trigger at a known edge
  task automatic calibrate_timestamp();
    longint x;
    longint offset;
    int     tag;
    start_capture();
    x = core_edges + 20;
    schedule_trigger(x);
    until_edge(x + 12);
    tag = agent.raw(0, 8'h01, 8'h04, main_random(), 8'(1 << RS_OK));
    wait_frame(tag);
    offset = longint'(agent.fr_rdata[tag]) - x;
    model.coff = offset;
    agent.coff_known = 1'b1;
    if (offset > -(core_release_edge + 1) || offset < -(core_release_edge + 6)) begin
      fail($sformatf("timestamp counts from edge %0d, but the core reset was released after edge %0d",
                     -offset, core_release_edge));
    end
  endtask

  // Execution edge of CONTROL writes against the launch phase, from STOPs read back
  task automatic calibrate_control(int samples);
    for (int i = 0; i < samples; i++) begin
      int stop_tag;
      int read_tag;
      ring_cycles(main_below(10));
      start_capture();
      ring_cycles(1 + main_below(5));
      aim_phase((real'(i) + 0.5) / real'(samples));
      stop_tag = write_frame(0, 8'h01, 32'd2);
      wait_frame(stop_tag);
      read_tag = read_frame(0, 8'h04);
      wait_frame(read_tag);
      if (!model.stopped || agent.fr_status[stop_tag] != 8'(RS_OK)) begin
        fail("bench: calibration STOP did not stop");
        continue;
      end
      agent.cal_x.push_back(agent.fr_phase[stop_tag]);
      agent.cal_d.push_back(model.stop_at - agent.fr_launch_core[stop_tag]);
    end
    for (int i = 0; i < agent.cal_x.size(); i++) begin
      for (int j = 0; j < agent.cal_x.size(); j++) begin
        if (agent.cal_x[i] < agent.cal_x[j] && (agent.cal_d[i] > agent.cal_d[j] || agent.cal_d[j] - agent.cal_d[i] > 1)) begin
          fail($sformatf("CONTROL writes do not execute at a fixed delay: phase %0.3f gives %0d, phase %0.3f gives %0d",
                         agent.cal_x[i], agent.cal_d[i], agent.cal_x[j], agent.cal_d[j]));
        end
      end
    end
    foreach (agent.cal_x[i]) begin
      note($sformatf("CONTROL write at phase %0.3f executes %0d edges after launch", agent.cal_x[i], agent.cal_d[i]));
    end
  endtask

  // Queue map from the queue of each bank and of each source (-1 disables the source)
  function automatic bit [31:0] make_qmap(int bank_queue [4], int source_queue [4]);
    bit [31:0] value;
    value = '0;
    for (int b = 0; b < 4; b++) begin
      value[16 + 2 * b +: 2] = 2'(bank_queue[b]);
    end
    for (int s = 0; s < 4; s++) begin
      if (source_queue[s] >= 0) begin
        value[3 * s +: 3] = {1'b1, 2'(source_queue[s])};
      end else begin
        value[3 * s +: 3] = {1'b0, 2'(main_below(4))};
      end
    end
    return value;
  endfunction

  function automatic void read_counters(int k);
    for (int i = 0; i < 16; i++) begin
      void'(read_frame(k + 1, 8'h38 + 8'(i)));
    end
  endfunction

  // TESTS

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint t;
    longint from;
    longint count [4];
    real    lowest;
    realtime capture_ns;
    realtime drain_ns;
    bit [1:0] slice;
    bit     buffer;
    int     left;

    set_watchdog(100, 25000);
    bring_up();
    calibrate_timestamp();
    set_density(100);
    traffic_gate = 1'b0;
    start_capture();
    capture_ns = $realtime;
    core_cycles(3000);
    t = core_edges + 4;
    schedule_trigger(t);
    wait_frozen();

    agent.keep_log = 1'b1;
    drain_all(100, 20000);
    agent.keep_log = 1'b0;
    drain_ns = $realtime;
    for (int k = 0; k < 4; k++) begin
      read_counters(k);
    end
    ring_flush();

    // Records written per slice in a steady window just before the trigger
    from = t - 240;
    foreach (count[k]) begin
      count[k] = 0;
    end
    left = 0;
    foreach (agent.beat_log[i]) begin
      if (left == 0) begin
        slice = agent.beat_log[i].data[1:0];
        buffer = agent.beat_log[i].data[2];
        left = buffer ? (int'(agent.beat_log[i].data[18:8]) + 1) / 2 : int'(agent.beat_log[i].data[18:8]);
      end else begin
        if (!buffer) begin
          longint at;
          at = longint'(agent.beat_log[i].data[119:88]) - model.coff + 2;
          if (at >= from && at < t) begin
            count[slice]++;
          end
        end
        left--;
      end
    end
    lowest = 1.0e9;
    foreach (count[k]) begin
      real rate;
      rate = real'(count[k]) / 240.0;
      note($sformatf("slice %0d wrote %0d records in 240 cycles", k, count[k]));
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE slice_records_per_cycle %0.3f", lowest);
    $display("FIGURE workload_capture_start_ns %0.1f", capture_ns);
    $display("FIGURE workload_drain_end_ns %0.1f", drain_ns);
    if (lowest < 4.0) begin
      fail($sformatf("a slice wrote %0.3f records per cycle", lowest));
    end
  endtask

  // SHARED QUEUES
  task automatic test_queues();
    bit wrapped_size [5];
    int parts [4][4] = '{'{4, 0, 0, 0}, '{3, 1, 0, 0}, '{2, 1, 1, 0}, '{1, 1, 1, 1}};
    int parts_alt [4][4] = '{'{4, 0, 0, 0}, '{2, 2, 0, 0}, '{1, 2, 1, 0}, '{1, 1, 1, 1}};

    set_watchdog(700, 60000);
    bring_up();
    calibrate_timestamp();
    foreach (wrapped_size[i]) begin
      wrapped_size[i] = 1'b0;
    end

    for (int round = 0; round < 3; round++) begin
      longint t;
      id_spread = 20;
      for (int n = 0; n < 16; n++) begin
        density[n] = (round == 0) ? 80 + main_below(21) : 30 + main_below(71);
        scripted[n] = 1'b0;
      end

      // MAPS
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 2; b++) begin
          int nq;
          int order [$];
          int bank_queue [4];
          int source_queue [4];
          int bank;
          nq = 1 + (k + round + 3 * b) % 4;
          order = '{0, 1, 2, 3};
          shuffle(order);
          bank = 0;
          for (int i = 0; i < nq; i++) begin
            int size;
            size = (round == 1) ? parts_alt[nq - 1][i] : parts[nq - 1][i];
            repeat (size) begin
              bank_queue[bank] = order[i];
              bank++;
            end
          end
          if (round == 2) begin
            int scattered [$];

            // scatter the banks so that queues are not contiguous
            foreach (bank_queue[i]) begin
              scattered.push_back(bank_queue[i]);
            end
            shuffle(scattered);
            foreach (bank_queue[i]) begin
              bank_queue[i] = scattered[i];
            end
          end
          for (int s = 0; s < 4; s++) begin
            int pick;
            pick = main_below(20);
            if (round == 0 || pick < 16) begin
              source_queue[s] = order[main_below(nq)];
            end else if (pick < 18 && nq < 4) begin
              source_queue[s] = order[nq + main_below(4 - nq)];
            end else begin
              source_queue[s] = -1;
            end
          end
          void'(write_frame(k + 1, 8'h30 + 8'(b), make_qmap(bank_queue, source_queue)));
        end
        for (int s = 0; s < 4; s++) begin
          if (main_below(3) == 0) begin
            void'(write_frame(k + 1, 8'h04 + 8'(s), main_random()));
            void'(write_frame(k + 1, 8'h08 + 8'(s), 32'(1) << main_below(3)));
          end else begin
            void'(write_frame(k + 1, 8'h08 + 8'(s), 32'd0));
          end
        end
        // Each select of a summary bit takes a rotating group of eight secondary bits
        for (int s = 0; s < 4; s++) begin
          for (int w = 0; w < 5; w++) begin
            bit [31:0] word;
            word = main_random();
            for (int j = 0; j < 5; j++) begin
              word[6 * j + 3 +: 3] = 3'(5 * w + j + s + k + round + 3 * seed);
            end
            void'(write_frame(k + 1, 8'h10 + 8'(8 * s + w), word));
          end
        end
        void'(read_frame(k + 1, 8'h30));
        void'(read_frame(k + 1, 8'h31));
      end
      ring_flush();

      // CAPTURE
      traffic_gate = 1'b0;
      start_capture();
      core_cycles(1300 + main_below(200));
      t = core_edges + 3;
      schedule_trigger(t);
      wait_frozen();
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 2; b++) begin
          for (int q = 0; q < 4; q++) begin
            if (model.wrapped[k][b][q]) begin
              wrapped_size[model.bank_count(k, b, q)] = 1'b1;
            end
          end
        end
      end

      // COUNTERS AND DRAIN
      for (int k = 0; k < 4; k++) begin
        read_counters(k);
      end
      drain_all(70, 40000);
      ring_flush();
    end
    for (int size = 1; size <= 4; size++) begin
      if (!wrapped_size[size]) begin
        fail($sformatf("bench: no queue of %0d banks wrapped", size));
      end
    end
  endtask

  // SUMMARY DELTAS
  task automatic rebuild_summary_times();
    int     left;
    int     slice;
    int     buffer;
    int     queue;
    int     index;
    longint last [4];
    bit     known [4];
    int     checked;
    checked = 0;
    left = 0;
    foreach (agent.beat_log[i]) begin
      if (left == 0) begin
        slice = agent.beat_log[i].data[1:0];
        buffer = agent.beat_log[i].data[2];
        queue = agent.beat_log[i].data[4:3];
        left = buffer ? (int'(agent.beat_log[i].data[18:8]) + 1) / 2 : int'(agent.beat_log[i].data[18:8]);
        index = 0;
        foreach (known[s]) begin
          known[s] = 1'b0;
        end
        continue;
      end
      left--;
      if (!buffer) begin
        continue;
      end
      for (int half = 0; half < 2; half++) begin
        bit [63:0] entry;
        int        s;
        longint    at;
        entry = agent.beat_log[i].data[64 * half +: 64];
        if (half == 1 && agent.beat_log[i].keep == 16'h00FF) begin
          continue;
        end
        s = int'(entry[7:0]) % 4;
        at = model.sum_at[slice][queue][model.entry_index(slice, 1, queue, index)];
        if (known[s] && entry[63:48] != 16'hFFFF) begin
          checked++;
          if (last[s] + longint'(entry[63:48]) != at) begin
            fail($sformatf("slice %0d summary queue %0d entry %0d: time rebuilt from the deltas is edge %0d, sampled at %0d",
                           slice, queue, index, last[s] + longint'(entry[63:48]), at));
          end
        end
        last[s] = at;
        known[s] = 1'b1;
        index++;
      end
    end
    note($sformatf("%0d summary times rebuilt from their deltas", checked));
  endtask

  task automatic test_delta();
    longint e0;
    longint t;
    int     bank_queue [4];
    int     source_queue [4];
    longint gaps [4] = '{65534, 65535, 65536, 88000};

    set_watchdog(120, 110000);
    bring_up();
    calibrate_timestamp();

    // slice 1: one queue of four banks for all sources, so drops saturate
    bank_queue = '{0, 0, 0, 0};
    source_queue = '{0, 0, 0, 0};
    void'(write_frame(2, 8'h30, make_qmap(bank_queue, source_queue)));
    void'(write_frame(2, 8'h31, make_qmap(bank_queue, source_queue)));
    // slice 2: pairs of sources share summary queues
    bank_queue = '{0, 0, 1, 1};
    source_queue = '{0, 0, 1, 1};
    void'(write_frame(3, 8'h31, make_qmap(bank_queue, source_queue)));
    bank_queue = '{2, 3, 1, 0};
    source_queue = '{3, 3, 2, 0};
    void'(write_frame(3, 8'h30, make_qmap(bank_queue, source_queue)));
    for (int s = 0; s < 4; s++) begin
      void'(write_frame(3, 8'h04 + 8'(s), main_random()));
      void'(write_frame(3, 8'h08 + 8'(s), 32'h0000_0100 << main_below(2)));
      void'(write_frame(4, 8'h04 + 8'(s), main_random()));
      void'(write_frame(4, 8'h08 + 8'(s), 32'h0000_0001 << main_below(3)));
    end
    ring_flush();

    for (int n = 0; n < 16; n++) begin
      density[n] = (n < 4) ? 0 : (n < 8) ? 100 : (n < 12) ? 60 : 5;
      scripted[n] = n < 4;
      script[n].delete();
    end
    traffic_gate = 1'b0;
    start_capture();
    e0 = core_edges + 20;
    for (int s = 0; s < 4; s++) begin
      script[s].push_back(e0);
      script[s].push_back(e0 + 1 + s);
      script[s].push_back(e0 + 1 + s + gaps[s]);
      script[s].push_back(e0 + 2 + s + gaps[s]);
      script[s].push_back(e0 + 9 + gaps[s]);
    end
    until_edge(e0 + 88020);
    t = core_edges + 3;
    schedule_trigger(t);
    wait_frozen();
    for (int k = 0; k < 4; k++) begin
      read_counters(k);
    end
    agent.keep_log = 1'b1;
    drain_all(90, 20000);
    agent.keep_log = 1'b0;
    ring_flush();
    rebuild_summary_times();
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 4; s++) begin
        if (model.drops[1][b][s] != 65535) begin
          fail($sformatf("bench: slice 1 drop counter %0d of buffer %0d did not saturate", s, b));
        end
      end
    end
  endtask

  // TRIGGER AND STOP
  task automatic test_trigger();
    int     tag;
    int     tags [$];
    longint s;
    longint e;
    longint t;

    set_watchdog(120, 20000);
    bring_up();

    // Triggers in IDLE are ignored
    schedule_trigger(core_edges + 5);
    schedule_trigger(core_edges + 6);
    core_cycles(20);
    tags.delete();
    tags.push_back(read_frame(0, 8'h02));
    tags.push_back(read_frame(0, 8'h04));
    tags.push_back(write_frame(0, 8'h01, 32'd2));
    tags.push_back(write_frame(0, 8'h01, 32'd4));
    tags.push_back(read_frame(0, 8'h02));
    ring_flush();

    calibrate_timestamp();
    calibrate_control(8);
    set_density(100);
    traffic_gate = 1'b0;

    // Start and trigger edges under traffic in every cycle. The second window opens once the
    // START has answered, so the trigger goes 300 edges after the start or 20 edges after the
    // answer, whichever is later.
    set_window(core_edges, core_edges + 100000);
    tag = agent.phased(32'd1);
    wait_launch(tag);
    s = agent.fr_pred[tag];
    set_window(s - 30, s + 20);
    wait_frame(tag);
    t = (core_edges + 20 > s + 300) ? core_edges + 20 : s + 300;
    schedule_trigger(t);
    set_window(t - 10, t + 20);
    wait_frozen();
    drain_all(60, 20000);
    if (model.stop_at != t || model.captured_cycles != 17 + 14) begin
      fail($sformatf("bench: capture from %0d to %0d took %0d cycles, trigger at %0d", s, model.stop_at,
                     model.captured_cycles, t));
    end

    // A START and a trigger at one edge: the START acts, and a trigger one edge later stops it
    tag = agent.phased(32'd1);
    wait_launch(tag);
    s = agent.fr_pred[tag];
    schedule_trigger(s);
    schedule_trigger(s + 1);
    set_window(s - 10, s + 12);
    wait_frame(tag);
    wait_frozen();
    tags.delete();
    tags.push_back(read_frame(0, 8'h02));
    tags.push_back(read_frame(0, 8'h04));
    ring_flush();
    drain_all(100, 20000);
    if (model.stop_at != s + 1 || model.captured_cycles != 1) begin
      fail($sformatf("bench: the capture started at %0d stopped at %0d", s, model.stop_at));
    end

    // A trigger and a STOP at one edge, one edge before it and one edge after it
    for (int shift = 0; shift < 3; shift++) begin
      start_capture();
      tag = agent.phased(32'd2);
      wait_launch(tag);
      e = agent.fr_pred[tag];
      schedule_trigger(e + ((shift == 0) ? 0 : (shift == 1) ? -1 : 1));
      set_window(e - 6, e + 8);
      wait_frame(tag);
      tags.delete();
      tags.push_back(read_frame(0, 8'h04));
      tags.push_back(read_frame(0, 8'h02));
      ring_flush();
      case (shift)
        0: if (agent.fr_status[tag] != 8'(RS_OK) || !model.cause || model.stop_at != e) fail("trigger and STOP at one edge");
        1: if (agent.fr_status[tag] != 8'(RS_REFUSED) || !model.cause || model.stop_at != e - 1) fail("trigger before STOP");
        default: if (agent.fr_status[tag] != 8'(RS_OK) || model.cause || model.stop_at != e) fail("trigger after STOP");
      endcase
      drain_all(100, 20000);
    end

    // A STOP while STOPPING, triggers while STOPPING, FROZEN and DRAINING
    start_capture();
    set_window(-1, -1);
    set_density(50);
    core_cycles(40);
    tag = agent.phased(32'd2);
    wait_launch(tag);
    e = agent.fr_pred[tag];
    schedule_trigger(e - 3);
    schedule_trigger(e + 2);
    wait_frame(tag);
    if (agent.fr_status[tag] != 8'(RS_REFUSED)) begin
      fail("STOP while STOPPING was not refused");
    end
    wait_frozen();
    schedule_trigger(core_edges + 4);
    core_cycles(10);
    tags.delete();
    tags.push_back(read_frame(0, 8'h04));
    tags.push_back(read_frame(0, 8'h02));
    tags.push_back(write_frame(0, 8'h01, 32'd2));
    tags.push_back(write_frame(0, 8'h01, 32'd0));
    tags.push_back(write_frame(0, 8'h01, 32'd3));
    tags.push_back(write_frame(0, 8'h01, 32'd6));
    tags.push_back(write_frame(0, 8'h01, 32'd5));
    tags.push_back(read_frame(0, 8'h02));
    ring_flush();
    stall_from.push_back(core_edges + 1);
    stall_to.push_back(core_edges + 1000000);
    tag = write_frame(0, 8'h01, 32'd4);
    wait_frame(tag);
    core_cycles(50);
    schedule_trigger(core_edges + 3);
    core_cycles(10);
    tags.delete();
    tags.push_back(read_frame(0, 8'h04));
    tags.push_back(read_frame(0, 8'h02));
    tags.push_back(write_frame(0, 8'h01, 32'd2));
    ring_flush();
    stall_from.delete();
    stall_to.delete();
    wait_drained(20000);

    // START while RUNNING is refused, and STOP and DRAIN in RUNNING
    start_capture();
    tags.delete();
    tags.push_back(write_frame(0, 8'h01, 32'd1));
    tags.push_back(read_frame(0, 8'h02));
    tags.push_back(write_frame(0, 8'h01, 32'd4));
    tags.push_back(read_frame(0, 8'h03));
    ring_flush();
    stop_capture();
    tags.delete();
    tags.push_back(read_frame(0, 8'h02));
    tags.push_back(write_frame(0, 8'h01, 32'd0));
    tags.push_back(read_frame(0, 8'h02));
    ring_flush();
    wait_frozen();
    start_capture();
    tag = read_frame(0, 8'h02);
    wait_frame(tag);
    traffic_gate = 1'b1;
    stop_capture();
    wait_frozen();
    drain_all(100, 20000);
  endtask

  // DRAIN
  task automatic test_drain();
    longint t;
    longint d;
    int     tag;
    int     tags [$];
    int     bank_queue [4];
    int     source_queue [4];

    set_watchdog(90, 40000);
    bring_up();
    calibrate_timestamp();
    calibrate_control(8);

    // Shared queues, one empty queue and one missing queue per slice
    for (int k = 0; k < 4; k++) begin
      bank_queue = '{0, 1, 1, 3};
      source_queue = '{0, 1, 0, 1};
      void'(write_frame(k + 1, 8'h30, make_qmap(bank_queue, source_queue)));
      bank_queue = '{2, 2, 0, 1};
      source_queue = '{2, 0, 2, -1};
      void'(write_frame(k + 1, 8'h31, make_qmap(bank_queue, source_queue)));
    end
    ring_flush();
    for (int n = 0; n < 16; n++) begin
      density[n] = 20 + main_below(60);
      scripted[n] = 1'b0;
    end
    set_window(-1, -1);
    traffic_gate = 1'b0;
    start_capture();
    core_cycles(700 + main_below(100));
    t = core_edges + 3;
    schedule_trigger(t);
    wait_frozen();

    // QMAP after the freeze and before the drain
    bank_queue = '{3, 2, 1, 0};
    source_queue = '{3, 2, 1, 0};
    tags.delete();
    tags.push_back(write_frame(2, 8'h30, make_qmap(bank_queue, source_queue)));
    tags.push_back(read_frame(2, 8'h30));
    ring_flush();

    // A drain under random back-pressure with long stalls. The first starts 400 edges after the
    // DRAIN is sent and at least 20 after its answer. It lasts 3000 edges and at least 280 ring
    // cycles, so that the eight frames sent into it (about 190 ring cycles) are back before it ends.
    ready_pct = 50;
    t = core_edges + 400;
    tag = write_frame(0, 8'h01, 32'd4);
    wait_frame(tag);
    if (t < core_edges + 20) begin
      t = core_edges + 20;
    end
    d = edges_in(280.0 * RING_PERIOD);
    stall_from.push_back(t);
    stall_to.push_back(t + ((d > 3000) ? d : 3000));
    stall_from.push_back(t + 4600);
    stall_to.push_back(t + 5000);
    until_edge(stall_from[0] + 10);
    tags.delete();
    tags.push_back(write_frame(0, 8'h01, 32'd1));
    tags.push_back(read_frame(0, 8'h02));
    tags.push_back(write_frame(0, 8'h01, 32'd4));
    tags.push_back(write_frame(0, 8'h01, 32'd2));
    tags.push_back(write_frame(3, 8'h31, make_qmap(bank_queue, source_queue)));
    tags.push_back(write_frame(1, 8'h04, main_random()));
    tags.push_back(read_frame(3, 8'h31));
    tags.push_back(read_frame(3, 8'h01));
    ring_flush();
    if (core_edges >= stall_to[0]) begin
      fail("bench: the stall ended before its frames came back");
    end
    wait_drained(40000);
    stall_from.delete();
    stall_to.delete();
    tags.delete();
    tags.push_back(read_frame(0, 8'h02));
    ring_flush();

    // The same data again, then a restart with the new maps
    drain_all(100, 20000);
    start_capture();
    tag = read_frame(0, 8'h02);
    wait_frame(tag);
    core_cycles(300);
    schedule_trigger(core_edges + 3);
    wait_frozen();
    drain_all(30, 60000);

    // DRAIN at the earliest edge: refused at T+8, accepted at T+9 and T+10
    for (int after = 8; after <= 10; after++) begin
      set_density(100);
      set_window(0, 0);
      traffic_gate = 1'b0;
      start_capture();
      tag = agent.phased(32'd4);
      wait_launch(tag);
      d = agent.fr_pred[tag];
      t = d - after;
      schedule_trigger(t);
      set_window(t - 3, t + 6);
      wait_frame(tag);
      if (agent.fr_status[tag] != 8'(after < 9 ? RS_REFUSED : RS_OK)) begin
        fail($sformatf("DRAIN at T+%0d: status %0d", after, agent.fr_status[tag]));
      end
      wait_drained(20000);
      set_window(-1, -1);
      if (after < 9) begin
        drain_all(100, 20000);
      end
    end
  endtask

  // RING ACCESS
  task automatic test_ring();
    int     tags [$];
    int     tag;
    int     k;
    bit [7:0] unmapped_slice [] = '{8'h02, 8'h03, 8'h0E, 8'h0F, 8'h15, 8'h17, 8'h1D, 8'h25, 8'h2D, 8'h2F,
                                   8'h32, 8'h37, 8'h48, 8'h4F, 8'h80, 8'hFF};
    bit [7:0] unmapped_top [] = '{8'h05, 8'h06, 8'h10, 8'h80, 8'hFF};
    bit [31:0] value_a;
    bit [31:0] value_b;

    set_watchdog(800, 5000);
    bring_up();
    calibrate_timestamp();
    k = main_below(4);

    // Reset values: every register of one slice, the writable ones of all
    for (int a = 0; a < 8'h48; a++) begin
      void'(read_frame(k + 1, 8'(a)));
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int a = 8'h04; a < 8'h32; a++) begin
        if (slice != k) begin
          void'(read_frame(slice + 1, 8'(a)));
        end
      end
    end
    ring_flush();

    // Every writable register of every slice, back to back, then read back
    for (int slice = 0; slice < 4; slice++) begin
      for (int a = 8'h04; a < 8'h0E; a++) begin
        void'(write_frame(slice + 1, 8'(a), main_random()));
      end
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 5; w++) begin
          void'(write_frame(slice + 1, 8'h10 + 8'(8 * s + w), main_random()));
        end
      end
      void'(write_frame(slice + 1, 8'h30, main_random()));
      void'(write_frame(slice + 1, 8'h31, main_random()));
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int a = 0; a < 8'h34; a++) begin
        void'(read_frame(slice + 1, 8'(a)));
      end
    end
    ring_flush();

    // BAD_ADDRESS, BAD_OPCODE and NOT_EXECUTED
    foreach (unmapped_slice[i]) begin
      void'(read_frame(1 + main_below(4), unmapped_slice[i]));
      void'(write_frame(1 + main_below(4), unmapped_slice[i], main_random()));
    end
    foreach (unmapped_top[i]) begin
      void'(read_frame(0, unmapped_top[i]));
      void'(write_frame(0, unmapped_top[i], main_random()));
    end
    void'(write_frame(0, 8'h00, main_random()));
    void'(write_frame(0, 8'h02, main_random()));
    void'(write_frame(0, 8'h03, main_random()));
    void'(write_frame(0, 8'h04, main_random()));
    void'(read_frame(0, 8'h01));
    for (int a = 0; a < 2; a++) begin
      void'(write_frame(k + 1, 8'(a), main_random()));
    end
    for (int a = 8'h38; a < 8'h48; a += 3) begin
      void'(write_frame(k + 1, 8'(a), main_random()));
    end
    void'(agent.post(8'(k + 1), 8'h00, 8'h30, main_random()));
    void'(agent.post(8'(k + 1), 8'h03, 8'h31, main_random()));
    void'(agent.post(8'(k + 1), 8'hFF, 8'h04, main_random()));
    void'(agent.post(8'(k + 1), 8'h80, 8'h00, main_random()));
    void'(agent.post(8'h00, 8'h00, 8'h02, main_random()));
    void'(agent.post(8'h00, 8'h03, 8'h01, 32'd1));
    void'(agent.post(8'h00, 8'hFE, 8'h00, main_random()));
    for (int a = 8'h30; a < 8'h48; a++) begin
      void'(read_frame(k + 1, 8'(a)));
    end
    void'(read_frame(0, 8'h02));
    void'(agent.post(8'h05, 8'h01, 8'h00, main_random()));
    void'(agent.post(8'h06, 8'h02, 8'h30, main_random()));
    void'(agent.post(8'h7F, 8'h01, 8'h02, main_random()));
    void'(agent.post(8'hFF, 8'h02, 8'h01, 32'd1));
    ring_flush();

    // Configuration writes during capture are refused and change nothing
    set_density(70);
    id_spread = 30;
    traffic_gate = 1'b0;
    start_capture();
    core_cycles(30);
    for (int slice = 0; slice < 4; slice++) begin
      void'(write_frame(slice + 1, 8'h04 + 8'(main_below(4)), main_random()));
      void'(write_frame(slice + 1, 8'h08 + 8'(main_below(4)), main_random()));
      void'(write_frame(slice + 1, 8'h10 + 8'(8 * main_below(4) + main_below(5)), main_random()));
      void'(write_frame(slice + 1, 8'h30, main_random()));
      void'(write_frame(slice + 1, 8'h31, main_random()));
      void'(write_frame(slice + 1, 8'h0C, main_random()));
      void'(read_frame(slice + 1, 8'h01));
      void'(read_frame(slice + 1, 8'h30));
    end
    void'(read_frame(0, 8'h03));
    void'(read_frame(0, 8'h02));
    ring_flush();
    schedule_trigger(core_edges + 3);
    wait_frozen();
    core_cycles(20);
    tags.delete();
    for (int slice = 0; slice < 4; slice++) begin
      void'(read_frame(slice + 1, 8'h01));
    end
    void'(read_frame(0, 8'h03));
    drain_all(80, 40000);
    ring_flush();

    // A node whose core side cannot answer: late reply, then busy
    value_a = main_random() & 32'h00FF_FFFF;
    value_b = main_random() & 32'h00FF_FFFF;
    ring_cycles(2);
    tags.delete();
    tags.push_back(agent.raw(3, 8'h02, 8'h04, value_a, 8'(1 << RS_NO_RESPONSE)));
    tags.push_back(agent.raw(3, 8'h02, 8'h05, value_b, 8'(1 << RS_NO_RESPONSE)));
    tags.push_back(agent.raw(0, 8'h01, 8'h00, main_random(), 8'(1 << RS_OK)));
    agent.fr_check[tags[2]] = 1'b1;
    agent.fr_expect[tags[2]] = TOP_ID;
    core_pause = 1'b1;
    wait_frame(tags[1]);
    wait_frame(tags[2]);
    core_pause = 1'b0;
    ring_cycles(5);
    tags.push_back(agent.raw(3, 8'h01, 8'h04, main_random(), 8'(1 << RS_OK)));
    tags.push_back(agent.raw(3, 8'h01, 8'h05, main_random(), 8'(1 << RS_OK)));
    agent.fr_check[tags[4]] = 1'b1;
    agent.fr_expect[tags[4]] = {8'd0, model.match_value[2][1]};
    ring_flush();
    if (agent.fr_rdata[tags[3]] == value_a) begin
      model.match_value[2][0] = value_a[23:0];
      note("the late write took effect after the clock came back");
    end else if (agent.fr_rdata[tags[3]] != {8'd0, model.match_value[2][0]}) begin
      fail($sformatf("MATCH_VALUE after a late write reads 0x%08h", agent.fr_rdata[tags[3]]));
    end
    tags.delete();
    tags.push_back(read_frame(3, 8'h04));
    tags.push_back(read_frame(0, 8'h02));
    ring_flush();
  endtask

  // RESETS IN MID-TRAFFIC
  // Releases at the falling ring edge after hold_ns, with the next access arriving at the first ring edge behind it
  task automatic release_core_with(int tag, realtime hold_ns);
    realtime release_at;
    release_at = $realtime + hold_ns;
    while ($realtime + RING_PERIOD < release_at) begin
      @(negedge ring_clk);
    end
    agent.fr_not_before[tag] = ring_edges + 1;
    @(negedge ring_clk);
    core_reset_high();
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(1);
    ring_noise = 1'b1;
    ring_cycles(5);
    ring_noise = 1'b0;
    ring_cycles(2);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_sent();
    while (agent.tx_queue.size() > 0 || agent.tx_tag >= 0) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic test_resets();
    int tags [$];
    int tag;
    int first;
    int bank_queue [4];
    int source_queue [4];

    set_watchdog(150, 30000);
    bring_up();
    calibrate_timestamp();

    // CORE RESET DURING A DRAIN
    // Frames whose requests fall inside the reset answer NO_RESPONSE, the ID registers answer
    for (int k = 0; k < 4; k++) begin
      bank_queue = '{0, 0, 1, 1};
      source_queue = '{0, 1, 0, 1};
      void'(write_frame(k + 1, 8'h30, make_qmap(bank_queue, source_queue)));
      void'(write_frame(k + 1, 8'h08 + 8'(k), 32'h0000_0001));
      void'(write_frame(k + 1, 8'h13 + 8'(8 * k), main_random()));
    end
    ring_flush();
    set_density(60);
    id_spread = 0;
    traffic_gate = 1'b0;
    start_capture();
    core_cycles(600);
    schedule_trigger(core_edges + 2);
    wait_frozen();
    ready_pct = 30;
    tag = write_frame(0, 8'h01, 32'd4);
    wait_frame(tag);
    core_cycles(200);
    if (!agent.drain_expect) begin
      fail("bench: the drain ended before the reset");
    end
    @(negedge ring_clk);
    tags.delete();
    tags.push_back(agent.raw(0, 8'h01, 8'h02, main_random(), 8'(1 << RS_NO_RESPONSE)));
    tags.push_back(agent.raw(2, 8'h01, 8'h40, main_random(), 8'(1 << RS_NO_RESPONSE)));
    tags.push_back(agent.raw(4, 8'h01, 8'h00, main_random(), 8'(1 << RS_OK)));
    agent.fr_check[tags[2]] = 1'b1;
    agent.fr_expect[tags[2]] = SLICE_ID;
    agent.fr_not_before[tags[0]] = ring_edges + 1;
    @(negedge ring_clk);
    core_reset_low();
    trig_level = 1'b1;
    wait_sent();
    first = read_frame(0, 8'h02);
    release_core_with(first, 0.0);
    trig_level = 1'b0;
    wait_frame(first);
    if (agent.fr_launch_ring[first] != agent.fr_not_before[first]) begin
      fail("bench: the access after the core reset was late");
    end
    void'(read_frame(0, 8'h04));
    void'(read_frame(0, 8'h03));
    for (int k = 0; k < 4; k++) begin
      void'(read_frame(k + 1, 8'h30));
      void'(read_frame(k + 1, 8'h08 + 8'(k)));
      void'(read_frame(k + 1, 8'h13 + 8'(8 * k)));
      void'(read_frame(k + 1, 8'h38 + 8'(k)));
      void'(read_frame(k + 1, 8'h40));
      void'(read_frame(k + 1, 8'h01));
    end
    ring_flush();
    if (axis_tvalid !== 1'b0) begin
      fail("the drain went on after the core reset");
    end

    // CORE RESET DURING CAPTURE, MINIMUM LENGTH
    calibrate_timestamp();
    for (int k = 0; k < 4; k++) begin
      void'(write_frame(k + 1, 8'h04 + 8'(k), main_random()));
    end
    ring_flush();
    set_density(100);
    traffic_gate = 1'b0;
    start_capture();
    core_cycles(300);
    tags.delete();
    tags.push_back(read_frame(0, 8'h02));
    tags.push_back(read_frame(2, 8'h04));
    wait_launch(tags[1]);
    ring_cycles(13);
    core_reset_low();
    first = read_frame(2, 8'h05);
    release_core_with(first, RESET_NS);
    wait_frame(first);
    if (agent.fr_launch_ring[first] != agent.fr_not_before[first]) begin
      fail("bench: the access after the core reset was late");
    end
    void'(read_frame(0, 8'h02));
    void'(read_frame(0, 8'h04));
    void'(read_frame(2, 8'h04));
    void'(read_frame(3, 8'h06));
    ring_flush();
    calibrate_timestamp();
    set_density(80);
    traffic_gate = 1'b0;
    start_capture();
    core_cycles(400);
    schedule_trigger(core_edges + 2);
    wait_frozen();
    drain_all(90, 20000);

    // RING RESET DURING CAPTURE AND DURING A DRAIN
    start_capture();
    core_cycles(100);
    tags.delete();
    tags.push_back(read_frame(0, 8'h00));
    tags.push_back(read_frame(3, 8'h01));
    wait_launch(tags[1]);
    ring_cycles(10);
    ring_reset_pulse();
    first = read_frame(0, 8'h02);
    wait_frame(first);
    if (agent.fr_launch_ring[first] != agent.resume) begin
      fail("bench: the first frame after the ring reset was late");
    end
    for (int k = 0; k < 4; k++) begin
      void'(read_frame(k + 1, 8'h01));
    end
    ring_flush();
    core_cycles(200);
    schedule_trigger(core_edges + 2);
    wait_frozen();
    ready_pct = 40;
    tag = write_frame(0, 8'h01, 32'd4);
    wait_frame(tag);
    core_cycles(100);
    tags.delete();
    tags.push_back(read_frame(1, 8'h40));
    tags.push_back(read_frame(3, 8'h3C));
    wait_launch(tags[1]);
    ring_cycles(4);
    ring_reset_pulse();
    first = read_frame(0, 8'h02);
    wait_frame(first);
    if (agent.fr_launch_ring[first] != agent.resume) begin
      fail("bench: the first frame after the ring reset was late");
    end
    wait_drained(20000);
    ring_flush();

    // BOTH RESETS DURING CAPTURE, MINIMUM LENGTH
    start_capture();
    core_cycles(150);
    tags.delete();
    tags.push_back(read_frame(0, 8'h00));
    tags.push_back(read_frame(4, 8'h30));
    wait_launch(tags[1]);
    ring_cycles(3);
    @(negedge ring_clk);
    core_reset_low();
    ring_rst_n = 1'b0;
    ring_cycles(8);
    core_reset_high();
    ring_rst_n = 1'b1;
    first = read_frame(0, 8'h02);
    wait_frame(first);
    if (agent.fr_launch_ring[first] != agent.resume) begin
      fail("bench: the first frame after both resets was late");
    end
    for (int k = 0; k < 4; k++) begin
      void'(read_frame(k + 1, 8'h30));
      void'(read_frame(k + 1, 8'h31));
      void'(read_frame(k + 1, 8'h38));
    end
    ring_flush();
    calibrate_timestamp();
    set_density(50);
    traffic_gate = 1'b0;
    start_capture();
    core_cycles(200);
    schedule_trigger(core_edges + 2);
    wait_frozen();
    drain_all(100, 20000);

    // TEST MODE HOLDS BOTH RESETS RELEASED
    // Frames to a slice and to the top while both resets are low get their normal answers
    void'(write_frame(3, 8'h30, main_random()));
    void'(write_frame(1, 8'h09, main_random()));
    ring_flush();
    test_mode = 1'b1;
    @(negedge ring_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(8);
    tags.delete();
    tags.push_back(read_frame(3, 8'h30));
    tags.push_back(write_frame(2, 8'h31, main_random()));
    tags.push_back(read_frame(0, 8'h02));
    foreach (tags[i]) begin
      wait_frame(tags[i]);
    end
    ring_cycles(2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(2);
    test_mode = 1'b0;
    void'(read_frame(0, 8'h02));
    void'(read_frame(0, 8'h03));
    void'(read_frame(3, 8'h30));
    void'(read_frame(1, 8'h09));
    ring_flush();
    drain_all(100, 20000);
  endtask

  // RESETS ACROSS A RING TO CORE TRANSFER
  // A core reset offset_ns after the launch of an access, then the next access
  task automatic core_hit(int kind, realtime offset_ns);
    int      a;
    int      b;
    realtime launch;
    @(negedge ring_clk);
    case (kind)
      0: a = write_frame(0, 8'h01, 32'd1);
      1: a = read_frame(0, 8'h02);
      default: a = write_frame(1, 8'h30, main_random() | 32'h0000_0200);
    endcase
    agent.fr_not_before[a] = ring_edges + 1;
    wait_launch(a);
    launch = agent.fr_launch_time[a];
    #(launch + offset_ns - $realtime);
    core_reset_low();
    b = (kind == 2) ? read_frame(1, 8'h30) : read_frame(0, 8'h02);
    release_core_with(b, RESET_NS);
    wait_frame(a);
    wait_frame(b);
    // Before byte 6 reaches the top node no request can have risen outside the reset
    if (kind < 2 && offset_ns < 6.5 * RING_PERIOD && agent.fr_status[a] != 8'(RS_NO_RESPONSE)) begin
      fail($sformatf("%s: status %0d with the core reset %0.3f ns after launch", agent.frame_name(a),
                     agent.fr_status[a], offset_ns));
    end
  endtask

  task automatic ring_hit(int node, realtime offset_ns);
    int        a;
    int        b;
    bit [31:0] previous;
    bit [31:0] value;
    realtime   launch;
    realtime   release_at;
    @(negedge ring_clk);
    value = main_random();
    previous = model.qmap[node - 1][1];
    a = write_frame(node, 8'h31, value);
    agent.fr_not_before[a] = ring_edges + 1;
    wait_launch(a);
    launch = agent.fr_launch_time[a];
    #(launch + offset_ns - $realtime);
    ring_rst_n = 1'b0;
    release_at = $realtime + RESET_NS;
    while ($realtime < release_at) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    b = agent.raw(node, 8'h01, 8'h31, main_random(), 8'(1 << RS_OK));
    void'(read_frame(0, 8'h02));
    wait_frame(b);
    ring_flush();
    if (agent.fr_launch_ring[b] != agent.resume) begin
      fail("bench: the access after the ring reset was late");
    end
    if (agent.fr_lost[a]) begin
      // The write may or may not have reached the core side
      if (agent.fr_rdata[b] == (value & QMAP_MASK)) begin
        model.qmap[node - 1][1] = value & QMAP_MASK;
      end else if (agent.fr_rdata[b] != previous) begin
        fail($sformatf("QMAP_SUM after a write lost in a ring reset reads 0x%08h, written 0x%08h over 0x%08h",
                       agent.fr_rdata[b], value & QMAP_MASK, previous));
      end
    end else if (agent.fr_rdata[b] != model.qmap[node - 1][1]) begin
      fail($sformatf("QMAP_SUM reads 0x%08h, expected 0x%08h", agent.fr_rdata[b], model.qmap[node - 1][1]));
    end
  endtask

  task automatic both_hit(realtime offset_ns);
    int      a;
    realtime launch;
    realtime release_at;
    @(negedge ring_clk);
    a = write_frame(1 + main_below(4), 8'h30, main_random());
    agent.fr_not_before[a] = ring_edges + 1;
    wait_launch(a);
    launch = agent.fr_launch_time[a];
    #(launch + offset_ns - $realtime);
    core_reset_low();
    ring_rst_n = 1'b0;
    release_at = $realtime + RESET_NS;
    while ($realtime < release_at) begin
      @(negedge ring_clk);
    end
    core_reset_high();
    ring_rst_n = 1'b1;
    for (int node = 0; node < 5; node++) begin
      void'(read_frame(node, 8'h30 - 8'h2E * 8'(node == 0)));
    end
    ring_flush();
    if (agent.fr_launch_ring[a + 1] != agent.resume) begin
      fail("bench: the access after both resets was late");
    end
  endtask

  task automatic test_handshake();
    realtime span;
    int      trials;
    int      core_trials;
    int      ring_trials;
    int      both_trials;
    set_watchdog(20, 0);
    bring_up();
    span = (round_trip + 22) * RING_PERIOD;

    // Each trial's wait and reset count as one more frame
    core_trials = int'($ceil((span - 35.0) / core_period));
    ring_trials = int'($ceil((span - 2.5) / (RING_PERIOD / 2.0)));
    both_trials = int'($ceil((span - 2.5) / RING_PERIOD));
    set_watchdog(20 + 3 * core_trials + 4 * ring_trials + 7 * both_trials, 0);

    trials = 0;
    for (realtime offset = 35.0; offset < span; offset += core_period) begin
      core_hit(trials % 3, offset);
      trials++;
    end
    note($sformatf("%0d core resets across transfers", trials));

    trials = 0;
    for (realtime offset = 2.5; offset < span; offset += RING_PERIOD / 2.0) begin
      ring_hit(1 + trials % 4, offset);
      trials++;
    end
    note($sformatf("%0d ring resets across transfers", trials));

    trials = 0;
    for (realtime offset = 2.5; offset < span; offset += RING_PERIOD) begin
      both_hit(offset);
      trials++;
    end
    note($sformatf("%0d double resets across transfers", trials));
  endtask

  // RING FRAMES WITH AN IDLE CYCLE
  // A frame is sent in 20 consecutive ring cycles, and an idle cycle inside one is not defined.
  // The bench requires a frame with one idle cycle to get the answer of the whole frame, with the
  // idle cycle forwarded in its place.
  task automatic test_gaps();
    set_watchdog(100, 0);
    bring_up();
    for (int gap = 1; gap < 20; gap++) begin
      int       node;
      bit [7:0] addr;
      node = 1 + gap % 4;
      addr = 8'h04 + 8'(main_below(8));
      agent.fr_gap[write_frame(node, addr, main_random())] = gap;
      agent.fr_gap[read_frame(node, addr)] = gap;
      agent.fr_gap[read_frame(0, 8'h02)] = gap;
      void'(read_frame(node, addr));
    end
    ring_flush();
  endtask

  // WRITES AROUND THE END OF THE REFUSAL WINDOW
  localparam bit [31:0] QMAP_SOURCE_0 = 32'h0000_0004;     // every bank to queue 0, source 0 alone
  localparam bit [31:0] QMAP_NO_SOURCE = 32'h0000_0000;    // the same banks, no source

  // One capture of slice k with traffic on its source 0 alone, and a QMAP_DET write near the stop
  // that removes the source. A WPTR_DET read shortly before counts the records written by its own
  // execution edge, and the write executes the same number of edges after its launch, which
  // places it against the records to within one edge. The trigger lands offset edges before that
  // point. Whatever the write answers, every record up to T+3 must be written, and the map must
  // read back as the status says.
  task automatic window_trial(int k, int offset, bit first);
    int     start_tag;
    int     probe_tag;
    int     write_tag;
    longint from;
    longint written;
    longint aim;

    traffic_gate = 1'b1;
    if (first) begin
      void'(write_frame(k + 1, 8'h30, QMAP_SOURCE_0));
    end
    start_tag = write_frame(0, 8'h01, 32'd1);
    wait_frame(start_tag);
    from = core_edges + 4;
    set_density(0);
    density[4 * k] = 100;
    set_window(from, from + 100000);
    traffic_gate = 1'b0;
    until_edge(from + 20);

    probe_tag = read_frame(k + 1, 8'h40);
    wait_frame(probe_tag);
    written = longint'(agent.fr_rdata[probe_tag][9:0]);
    write_tag = write_frame(k + 1, 8'h30, QMAP_NO_SOURCE);
    wait_launch(write_tag);
    aim = from + written + agent.fr_launch_core[write_tag] - agent.fr_launch_core[probe_tag];
    schedule_trigger(aim - offset);
    wait_frame(write_tag);
    wait_frozen();
    traffic_gate = 1'b1;

    void'(read_frame(k + 1, 8'h40));
    void'(read_frame(k + 1, 8'h30));
    if (agent.fr_status[write_tag] == 8'(RS_OK)) begin
      void'(write_frame(k + 1, 8'h30, QMAP_SOURCE_0));
    end
    ring_flush();
    note($sformatf("slice %0d: QMAP_DET write with the trigger %0d edges before the aim, status %0d", k, offset,
                   agent.fr_status[write_tag]));
  endtask

  // A START and a slice write are separate frames of 20 ring cycles on one ring, so at the rated
  // clocks no slice write executes near a capture start, and the start end of the window cannot
  // be reached. The trigger places the stop end at any edge.
  task automatic test_window();
    int offsets [] = '{0, 1, 2, 5, 6, 7, 8};
    set_watchdog(200, 10000);
    bring_up();
    for (int k = 0; k < 4; k++) begin
      foreach (offsets[i]) begin
        window_trial(k, offsets[i], i == 0);
      end
    end
    set_window(-1, -1);
  endtask

  // ACKNOWLEDGE AT EVERY RING CYCLE AROUND BYTE 15
  // The core clock is held from the launch of the first frame for hold_ns, which moves the
  // acknowledge to a chosen ring cycle at the node. Frames must be posted just before the call.
  task automatic held_frames(int tags [$], realtime hold_ns, realtime burst_ns = 0.0, int burst = 0);
    realtime release_at;
    core_pause = 1'b1;
    while (!agent.fr_launched[tags[0]]) begin
      @(negedge ring_clk);
    end
    if (burst > 0) begin
      release_at = agent.fr_launch_time[tags[0]] + burst_ns;
      if (release_at > $realtime) begin
        #(release_at - $realtime);
      end
      core_steps = burst;
    end
    release_at = agent.fr_launch_time[tags[0]] + hold_ns;
    if (release_at > $realtime) begin
      #(release_at - $realtime);
    end
    core_pause = 1'b0;
    foreach (tags[i]) begin
      wait_frame(tags[i]);
    end
    ring_cycles(4);
  endtask

  // A read that may answer OK with the register's value, or NO_RESPONSE
  function automatic int late_read(int node, bit [7:0] addr, bit [31:0] value);
    int tag;
    tag = agent.raw(node, 8'h01, addr, main_random(),
                    8'(1 << RS_OK) | 8'(1 << RS_NO_RESPONSE) | 8'((node == 0 && addr == 8'h01) << RS_BAD_ADDRESS));
    agent.fr_check[tag] = 1'b1;
    agent.fr_expect[tag] = value;
    return tag;
  endfunction

  task automatic acknowledge_node(int node, bit [7:0] addr_a, bit [31:0] value_a, bit [7:0] addr_b,
                                  bit [31:0] value_b);
    int      tag;
    int      busy;
    realtime lo;
    realtime hi;

    // No hold answers normally, a hold past the frame cannot
    tag = late_read(node, addr_a, value_a);
    held_frames('{tag}, 0.0);
    if (agent.fr_status[tag] != 8'(RS_OK)) begin
      fail($sformatf("%s: status %0d with the core clock running", agent.frame_name(tag), agent.fr_status[tag]));
    end
    lo = 0.0;
    hi = 40.0 * RING_PERIOD;
    tag = late_read(node, addr_a, value_a);
    held_frames('{tag}, hi);
    if (agent.fr_status[tag] != 8'(RS_NO_RESPONSE)) begin
      fail($sformatf("%s: status %0d with the core clock held past the frame", agent.frame_name(tag),
                     agent.fr_status[tag]));
    end

    // Shortest hold that misses byte 15
    while (hi - lo > RING_PERIOD / 2.0) begin
      realtime mid;
      mid = (lo + hi) / 2.0;
      tag = late_read(node, addr_a, value_a);
      held_frames('{tag}, mid);
      if (agent.fr_status[tag] == 8'(RS_NO_RESPONSE)) begin
        hi = mid;
      end else begin
        lo = mid;
      end
    end

    // Every half ring cycle from byte 14 to byte 19
    for (realtime hold = hi - RING_PERIOD; hold < hi + 4.75 * RING_PERIOD; hold += RING_PERIOD / 2.0) begin
      tag = late_read(node, addr_a, value_a);
      held_frames('{tag}, hold);
    end

    // The acknowledge of a late first frame within bytes 6 to 15 of a second frame to the node.
    // A burst of core edges near byte 13 of the first frame lets the core side take that access
    // before the second frame arrives, and the rest of the handshake waits for the release.
    busy = 0;
    for (int burst = 0; burst <= 6; burst++) begin
      int tags [$];
      tags.push_back(late_read(node, addr_a, value_a));
      tags.push_back(late_read(node, addr_b, value_b));
      held_frames(tags, hi + (burst == 0 ? 12.0 : 14.0) * RING_PERIOD, hi, burst);
      busy += int'(agent.fr_status[tags[1]] == 8'(RS_NO_RESPONSE));
    end
    note($sformatf("node %0d: reads from a hold of %0.1f ns answer NO_RESPONSE, %0d of 7 second frames too",
                   node, hi, busy));
  endtask

  task automatic test_acknowledge();
    bit [31:0] frozen;
    set_watchdog(220, 5000);
    bring_up();
    calibrate_timestamp();
    wait_frozen();
    frozen = {23'd0, model.refused, 3'd0, model.cause, 1'b0, 3'(ST_FROZEN)};
    acknowledge_node(0, 8'h02, frozen, 8'h01, 32'd0);
    for (int k = 0; k < 4; k++) begin
      acknowledge_node(k + 1, 8'h30, model.qmap[k][0], 8'h01, 32'd0);
    end
  endtask

  // CORE RESET IN EVERY CYCLE OF A DRAIN COMMAND
  // With every queue empty, each command of slice 0 is one header packet. The packet ends give the
  // command period, and one reset per trial falls a cycle later into it. The stream must drop at
  // once and the block must come back IDLE.
  task automatic test_drain_reset();
    int     period;
    int     tag;
    longint limit;
    set_watchdog(40, 10000);
    bring_up();
    period = 1;
    ready_pct = 100;
    for (int shift = 0; shift < period; shift++) begin
      start_capture();
      schedule_trigger(core_edges + 3);
      wait_frozen();
      packet_ends.delete();
      tag = write_frame(0, 8'h01, 32'd4);
      limit = core_edges + 2000;
      while (packet_ends.size() < 3 && core_edges < limit) begin
        @(negedge core_clk);
      end
      if (packet_ends.size() < 3) begin
        fail("bench: the drain sent no packets");
        return;
      end
      period = int'(packet_ends[1] - packet_ends[0]);
      if (packet_ends[2] - packet_ends[1] != longint'(period)) begin
        fail("bench: empty packets do not follow at a fixed period");
      end
      until_edge(packet_ends[2] + shift);
      core_reset_low();
      #0.1;
      if (axis_tvalid !== 1'b0) begin
        fail("axis_tvalid did not drop with the core reset");
      end
      ring_cycles(int'(RESET_NS / RING_PERIOD) + 1);
      core_reset_high();
      ring_flush();
      tag = read_frame(0, 8'h02);
      wait_frame(tag);
    end
    note($sformatf("%0d core resets across a drain command period", period));
  endtask

`include "tcu_ring_fields_tests.sv"

  // MAIN

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog at %0.0f ns in test %s", watchdog_ns, test_name));
    $finish;
  end

  // A failing run also ends in $error, so that its exit code shows it, even after the stop at 20 errors
  final begin
    if (tcu_agent::errors + u_axis_check.errors > 0) begin
      $error("%0d bench errors", tcu_agent::errors + u_axis_check.errors);
    end
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_rng = xorshift(64'h9E37_79B9_7F4A_7C15 ^ 64'(seed));
    traffic_rng = xorshift(64'hD1B5_4A32_D192_ED03 ^ 64'(seed));
    phase_rng = xorshift(64'hBF58_476D_1CE4_E5B9 ^ 64'(seed));
    model = new();
    agent = new(model, seed);
    agent.core_period = core_period;
    for (int n = 0; n < 16; n++) begin
      density[n] = 0;
      scripted[n] = 1'b0;
    end
    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));

    // A list separated by commas runs its tests in order in one run
    tests.delete();
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    foreach (tests[i]) begin
      int     first_frame;
      longint first_edge;
      longint first_ring;
      test_start = $realtime;
      first_frame = agent.frame_count;
      first_edge = core_edges;
      first_ring = ring_edges;
      case (tests[i])
        "workload":    test_workload();
        "queues":      test_queues();
        "delta":       test_delta();
        "trigger":     test_trigger();
        "drain":       test_drain();
        "ring":        test_ring();
        "resets":      test_resets();
        "handshake":   test_handshake();
        "gaps":        test_gaps();
        "window":      test_window();
        "acknowledge": test_acknowledge();
        "drain_reset": test_drain_reset();
        "ring_fields": test_ring_fields();
        default:       fail($sformatf("unknown test %s", tests[i]));
      endcase
      note($sformatf("test %s: %0d frames, %0d ring cycles, %0d edges, %0.0f ns of its watchdog's %0.0f", tests[i],
                     agent.frame_count - first_frame, ring_edges - first_ring, core_edges - first_edge,
                     $realtime - test_start, watchdog_ns - test_start));
    end

    ring_flush();
    traffic_gate = 1'b1;
    core_cycles(20);
    for (int tag = 0; tag < agent.frame_count; tag++) begin
      if (!agent.fr_done[tag]) begin
        fail($sformatf("%s: never answered", agent.frame_name(tag)));
      end
    end
    if (agent.expected.size() > 0 || agent.received.size() > 0) begin
      fail($sformatf("%0d drain beats still expected, %0d unmatched", agent.expected.size(), agent.received.size()));
    end
    note($sformatf("%0d frames, %0d drain beats checked, %0d edges", agent.frame_count, agent.beats_checked, core_edges));
    if (tcu_agent::errors == 0 && u_axis_check.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", tcu_agent::errors + u_axis_check.errors);
    end
    $finish;
  end

endmodule
