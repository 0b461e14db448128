  // RING ACCESS FIELDS WITH A SLOW OR STOPPED CORE CLOCK
  // Frames go out while core_clk is stopped or slow, and the registers they name are read back
  // at the rated clock. The first access at an idle node always executes. A later one executes
  // when it answered OK, and with a slow clock a NO_RESPONSE may also have executed, because it
  // can be late as well as busy.
  localparam int FIELD_RATES_PS [6] = '{6666, 10000, 15152, 20000, 28571, 50000};  // 150 to 20 MHz
  localparam int FIELD_SLOWEST_PS = 50000;
  localparam int FIELD_RESET_CYCLES = 40;   // 8 ring cycles and 8 core_clk cycles at 20 MHz
  localparam realtime FIELD_STOP_NS = 600.0;

  // Windows
  localparam int MODE_STOP    = 0;          // stopped until every frame is back
  localparam int MODE_RESTART = 1;          // stopped, restarted while frames pass
  localparam int MODE_RATE    = 2;          // below 150 MHz
  localparam int MODE_FAST    = 3;          // 150 MHz

  // Effect of a write frame
  localparam int RULE_STATUS  = 0;          // OK executes, NO_RESPONSE or a lost frame may
  localparam int RULE_BUSY    = 1;          // OK executes, NO_RESPONSE does not
  localparam int RULE_EXECUTE = 2;
  localparam int RULE_NEVER   = 3;

  int        field_mode;
  string     field_pass;
  string     field_context;
  int        field_tags [$];
  int        field_rule [FRAMES];
  bit        field_busy [5];
  bit [7:0]  field_addresses [$];
  bit [31:0] field_used [$];
  bit [31:0] field_legal [$];
  realtime   field_stopped_at;
  int        field_errors;
  int        field_checked;

  // REGISTER HELPERS
  function automatic bit field_register(bit [7:0] addr);
    int s;
    int w;
    return (addr >= 8'h04 && addr <= 8'h0B) || addr == 8'h30 || addr == 8'h31 || model.is_select(addr, s, w);
  endfunction

  function automatic bit [31:0] field_value(int node, bit [7:0] addr);
    int status;
    return model.slice_read(node - 1, addr, 1'b0, status);
  endfunction

  // Value that a read returns after the write
  function automatic bit [31:0] field_stored(int node, bit [7:0] addr, bit [31:0] data);
    bit [31:0] keep;
    bit [31:0] value;
    keep = field_value(node, addr);
    void'(model.slice_write(node - 1, addr, data, 1'b0, 1'b1));
    value = field_value(node, addr);
    void'(model.slice_write(node - 1, addr, keep, 1'b0, 1'b1));
    return value;
  endfunction

  // MATCH, FILTER_SEL words 0 to 3 and QMAP, none used before in the window
  function automatic bit [7:0] field_address();
    bit [7:0] addr;
    bit       taken;
    do begin
      int pick;
      pick = main_below(26);
      if (pick < 8) begin
        addr = 8'h04 + 8'(pick);
      end else if (pick < 24) begin
        addr = 8'h10 + 8'(8 * ((pick - 8) / 4) + (pick - 8) % 4);
      end else begin
        addr = 8'h30 + 8'(pick - 24);
      end
      taken = 1'b0;
      foreach (field_addresses[i]) begin
        taken |= field_addresses[i] == addr;
      end
    end while (taken);
    field_addresses.push_back(addr);
    return addr;
  endfunction

  // Every byte nonzero and unlike the same byte of every other frame in the window
  function automatic bit [31:0] field_data(bit [31:0] avoid = 32'h0);
    bit [31:0] value;
    bit        clash;
    field_used.push_back(avoid);
    do begin
      value = main_random();
      clash = 1'b0;
      for (int i = 0; i < 4; i++) begin
        clash |= value[8 * i +: 8] == 8'h00;
        foreach (field_used[u]) begin
          clash |= value[8 * i +: 8] == field_used[u][8 * i +: 8];
        end
      end
    end while (clash);
    field_used.push_back(value);
    return value;
  endfunction

  function automatic void set_core_rate(int period_ps);
    core_rate_ps = period_ps;
    core_shift_ps = int'(main_random() % 32'((period_ps > 0) ? period_ps : rated_ps));
  endfunction

  // WINDOWS
  task automatic field_open(int mode, int period_ps = 0);
    field_mode = mode;
    field_errors = tcu_agent::errors;
    field_tags.delete();
    field_addresses.delete();
    field_used.delete();
    foreach (field_busy[n]) begin
      field_busy[n] = 1'b0;
    end
    if (mode == MODE_STOP || mode == MODE_RESTART) begin
      core_stop = 1'b1;
      ring_cycles(1);
      field_stopped_at = $realtime;
    end else begin
      set_core_rate(period_ps);
    end
  endtask

  // answer is the status of an access that executes in time
  function automatic int field_post(int node, bit [7:0] op, bit [7:0] addr, bit [31:0] data, int answer = RS_OK);
    int       tag;
    bit       request;
    bit       first;
    bit [7:0] allowed;
    request = node < 5 && (op == 8'h01 || op == 8'h02) && addr != 8'h00;
    first = 1'b0;
    if (request) begin
      first = !field_busy[node];
      field_busy[node] = 1'b1;
    end
    if (op != 8'h01 && op != 8'h02) begin
      allowed = 8'(1 << RS_BAD_OPCODE);
    end else if (addr == 8'h00) begin
      allowed = 8'(1 << ((op == 8'h01) ? RS_OK : RS_BAD_ADDRESS));
    end else if (field_mode == MODE_STOP) begin
      allowed = 8'(1 << RS_NO_RESPONSE);
    end else if (field_mode == MODE_FAST && first) begin
      allowed = 8'(1 << answer);
    end else begin
      allowed = 8'(1 << answer) | 8'(1 << RS_NO_RESPONSE);
    end
    tag = agent.raw(node, op, addr, data, allowed);
    if (op == 8'h01 && addr == 8'h00) begin
      agent.fr_check[tag] = 1'b1;
      agent.fr_expect[tag] = (node == 0) ? TOP_ID : SLICE_ID;
    end
    if (!request) begin
      field_rule[tag] = RULE_NEVER;
    end else if (first) begin
      field_rule[tag] = RULE_EXECUTE;
    end else if (field_mode == MODE_STOP) begin
      field_rule[tag] = RULE_NEVER;
    end else if (field_mode == MODE_RESTART) begin
      field_rule[tag] = RULE_BUSY;
    end else begin
      field_rule[tag] = RULE_STATUS;
    end
    field_tags.push_back(tag);
    return tag;
  endfunction

  function automatic int field_write(int node, bit [7:0] addr);
    return field_post(node, 8'h02, addr, field_data(field_value(node, addr)));
  endfunction

  function automatic int field_read(int node, bit [7:0] addr);
    return field_post(node, 8'h01, addr, field_data());
  endfunction

  // 0 none, 1 may have executed, 2 executed
  function automatic int field_effect(int tag);
    bit ok;
    bit late;
    ok = !agent.fr_lost[tag] && agent.fr_status[tag] == 8'(RS_OK);
    late = agent.fr_lost[tag] || agent.fr_status[tag] == 8'(RS_NO_RESPONSE);
    case (field_rule[tag])
      RULE_EXECUTE: return 2;
      RULE_NEVER:   return 0;
      RULE_BUSY:    return ok ? 2 : 0;
      default:      return ok ? 2 : late ? 1 : 0;
    endcase
  endfunction

  function automatic string field_values();
    string text;
    text = "";
    foreach (field_legal[i]) begin
      if (i > 0) begin
        text = {text, " or "};
      end
      text = {text, $sformatf("0x%08h", field_legal[i])};
    end
    return text;
  endfunction

  function automatic bit field_allows(bit [31:0] value);
    foreach (field_legal[i]) begin
      if (field_legal[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Values the register may hold after the window; an OK read in the window must see one of the
  // values allowed at its place, and narrows them to what it saw
  function automatic void field_outcomes(int node, bit [7:0] addr);
    field_legal.delete();
    field_legal.push_back(field_value(node, addr));
    foreach (field_tags[i]) begin
      int tag;
      tag = field_tags[i];
      if (agent.fr_byte[tag][0] != 8'(node) || agent.fr_byte[tag][2] != addr) begin
        continue;
      end
      if (agent.fr_byte[tag][1] == 8'h01) begin
        if (!agent.fr_lost[tag] && agent.fr_status[tag] == 8'(RS_OK)) begin
          if (!field_allows(agent.fr_rdata[tag])) begin
            fail($sformatf("%s: %s read 0x%08h, expected %s", field_context, agent.frame_name(tag),
                           agent.fr_rdata[tag], field_values()));
          end
          field_legal.delete();
          field_legal.push_back(agent.fr_rdata[tag]);
        end
      end else if (agent.fr_byte[tag][1] == 8'h02) begin
        case (field_effect(tag))
          2: begin
            field_legal.delete();
            field_legal.push_back(field_stored(node, addr, agent.frame_data(tag)));
          end
          1: field_legal.push_back(field_stored(node, addr, agent.frame_data(tag)));
          default: ;
        endcase
      end
    end
  endfunction

  // Brings core_clk back to its rated period and reads back, at the given node or at all four,
  // every register that a frame of the window names
  task automatic field_close(int only_node = 0);
    bit [7:0] addresses [$];
    int       nodes [$];
    int       reads [$];
    int       top;

    foreach (field_tags[i]) begin
      wait_frame(field_tags[i]);
    end
    if (field_mode == MODE_STOP) begin
      if ($realtime < field_stopped_at + FIELD_STOP_NS) begin
        #(field_stopped_at + FIELD_STOP_NS - $realtime);
      end
      #(real'(main_below(1000)) / 100.0);
    end
    core_stop = 1'b0;
    set_core_rate(0);
    ring_cycles(12);

    foreach (field_tags[i]) begin
      bit [7:0] addr;
      bit       seen;
      addr = agent.fr_byte[field_tags[i]][2];
      seen = 1'b0;
      foreach (addresses[j]) begin
        seen |= addresses[j] == addr;
      end
      if (field_register(addr) && !seen) begin
        addresses.push_back(addr);
      end
    end
    for (int node = 1; node < 5; node++) begin
      if (only_node == 0 || node == only_node) begin
        foreach (addresses[j]) begin
          nodes.push_back(node);
          reads.push_back(agent.raw(node, 8'h01, addresses[j], field_data(), 8'(1 << RS_OK)));
        end
      end
    end
    top = read_frame(0, 8'h02);
    foreach (reads[i]) begin
      wait_frame(reads[i]);
    end
    wait_frame(top);
    field_checked = reads.size();

    foreach (reads[i]) begin
      bit [7:0]  addr;
      bit [31:0] value;
      addr = agent.fr_byte[reads[i]][2];
      value = agent.fr_rdata[reads[i]];
      field_outcomes(nodes[i], addr);
      if (agent.fr_status[reads[i]] != 8'(RS_OK)) begin
        continue;
      end
      if (!field_allows(value)) begin
        fail($sformatf("%s: node %0d address 0x%02h reads 0x%08h, expected %s", field_context, nodes[i], addr,
                       value, field_values()));
      end
      void'(model.slice_write(nodes[i] - 1, addr, value, 1'b0, 1'b1));
    end
  endtask

  function automatic string field_errors_since(int from);
    int    count;
    string plural;
    count = tcu_agent::errors - from;
    plural = (count == 1) ? "" : "s";
    return $sformatf("%0d error%s", count, plural);
  endfunction

  function automatic void field_report();
    note($sformatf("%s: %0d registers read back, %s", field_context, field_checked, field_errors_since(field_errors)));
  endfunction

  // CASES
  task automatic field_pair(int mode, int period_ps, bit same);
    int       node;
    bit [7:0] first;
    string    target;
    node = 1 + main_below(4);
    target = same ? "register" : "node";
    field_context = $sformatf("%s, two writes to one %s at node %0d", field_pass, target, node);
    field_open(mode, period_ps);
    first = field_address();
    void'(field_write(node, first));
    void'(field_write(node, same ? first : field_address()));
    field_close();
    field_report();
  endtask

  task automatic field_spread(int mode, int period_ps);
    int node;
    int others [$];
    node = 1 + main_below(4);
    for (int m = 0; m < 7; m++) begin
      if (m != node && m != 5) begin
        others.push_back(m);
      end
    end
    shuffle(others);
    field_context = $sformatf("%s, a write to node %0d, then frames to the others", field_pass, node);
    field_open(mode, period_ps);
    void'(field_write(node, field_address()));
    foreach (others[i]) begin
      int m;
      m = others[i];
      if (m == 0 && main_below(2) == 0) begin
        int tag;
        tag = field_post(0, 8'h01, 8'h04, field_data());
        agent.fr_check[tag] = 1'b1;
        agent.fr_expect[tag] = model.trigger_time();
      end else if (m == 0) begin
        // bits above bit 2 make the CONTROL write REFUSED, so it changes nothing
        void'(field_post(0, 8'h02, 8'h01, field_data() & ~32'h7 | 32'h8, RS_REFUSED));
      end else if (m == 6) begin
        // past the last node, so it leaves the ring NOT_EXECUTED
        void'(field_post(m, 8'h02, field_address(), field_data()));
      end else begin
        void'(field_write(m, field_address()));
        void'(field_read(m, field_address()));
      end
    end
    field_close();
    field_report();
  endtask

  task automatic field_read_first(int mode, int period_ps);
    int node;
    int other;
    node = 1 + main_below(4);
    other = 1 + (node + main_below(3)) % 4;
    field_context = $sformatf("%s, a read at node %0d, then a write at node %0d", field_pass, node, other);
    field_open(mode, period_ps);
    void'(field_read(node, field_address()));
    void'(field_write(other, field_address()));
    field_close();
    field_report();
  endtask

  task automatic field_pending_id(int mode, int period_ps);
    int       node;
    int       order [$] = '{0, 1, 2};
    bit [7:0] opcodes [5] = '{8'h00, 8'h03, 8'h04, 8'h80, 8'hFF};
    node = 1 + main_below(4);
    shuffle(order);
    field_context = $sformatf("%s, ID, bad opcode and address zero behind a write at node %0d", field_pass, node);
    field_open(mode, period_ps);
    void'(field_write(node, field_address()));
    foreach (order[i]) begin
      case (order[i])
        0: void'(field_post(node, 8'h01, 8'h00, field_data()));
        1: void'(field_post(node, opcodes[main_below(5)], field_address(), field_data()));
        default: void'(field_post(node, 8'h02, 8'h00, field_data()));
      endcase
    end
    field_close();
    field_report();
  endtask

  // A STOP at the top, then a slice frame that reads as a START at CONTROL's address. A read of the
  // top's ID goes between them and must answer while the STOP is pending.
  task automatic field_stop_start(int mode, int period_ps, bit running);
    int    slice;
    int    stop;
    int    tags [$];
    string state;
    if (running) begin
      start_capture();
    end
    slice = 1 + main_below(4);
    state = running ? "RUNNING" : "FROZEN";
    field_context = $sformatf("%s, a STOP while %s, then a START pattern at slice %0d", field_pass, state,
                              slice - 1);
    field_open(mode, period_ps);
    stop = field_post(0, 8'h02, 8'h01, 32'd2, running ? RS_OK : RS_REFUSED);
    void'(field_post(0, 8'h01, 8'h00, field_data()));
    void'(field_post(slice, 8'h02, 8'h01, 32'd1, RS_BAD_ADDRESS));
    foreach (field_tags[i]) begin
      wait_frame(field_tags[i]);
    end
    if (running) begin
      model.stop_pending = 1'b1;
      model.stop_lo = agent.fr_launch_core[stop];
    end
    field_close();
    tags.push_back(read_frame(0, 8'h04));
    foreach (tags[i]) begin
      wait_frame(tags[i]);
    end
    if (running) begin
      wait_frozen();
      core_cycles(20);
    end
    tags.push_back(read_frame(0, 8'h02));
    for (int k = 1; k < 5; k++) begin
      tags.push_back(read_frame(k, 8'h01));
    end
    foreach (tags[i]) begin
      wait_frame(tags[i]);
    end
    field_checked += tags.size();
    field_report();
  endtask

  task automatic field_cases(int mode, int period_ps);
    field_pass = (mode == MODE_STOP) ? "core_clk stopped" : $sformatf("core_clk at %0d ps", period_ps);
    field_pair(mode, period_ps, 1'b1);
    field_pair(mode, period_ps, 1'b0);
    field_spread(mode, period_ps);
    field_read_first(mode, period_ps);
    field_pending_id(mode, period_ps);
    field_stop_start(mode, period_ps, 1'b0);
    field_stop_start(mode, period_ps, 1'b1);
  endtask

  // RESTART DURING A FRAME
  // Two frames to one node follow each other with core_clk stopped, and core_clk starts again in
  // one ring cycle after another, from byte 0 of the second frame at the ring input to byte 7 at
  // the ring output. The phase within the ring cycle is the same for every restart, so every byte
  // of the second frame at every node sees exactly one restart.
  task automatic field_restart_sweep(bit read_second);
    int      node;
    int      answered;
    int      errors;
    string   second_kind;
    realtime phase;
    node = 1 + main_below(4);
    phase = real'(main_below(1000)) / 100.0;
    answered = 0;
    errors = tcu_agent::errors;
    second_kind = read_second ? "read" : "write";
    for (int offset = 0; offset <= round_trip + 8; offset++) begin
      int first;
      int second;
      field_context = $sformatf("restart %0d ring cycles after the launch of a %s behind a write at node %0d",
                                offset, second_kind, node);
      field_open(MODE_RESTART);
      first = field_write(node, field_address());
      second = read_second ? field_read(node, field_address()) : field_write(node, field_address());
      while (!agent.fr_launched[first]) begin
        @(negedge ring_clk);
      end
      #(agent.fr_launch_time[first] + real'(20 + offset) * RING_PERIOD + phase - $realtime);
      core_stop = 1'b0;
      field_close(node);
      answered += int'(agent.fr_status[second] == 8'(RS_OK));
    end
    note($sformatf("node %0d: %0d restarts across a %s behind a write, %0d of them answered OK, %s", node,
                   round_trip + 9, second_kind, answered, field_errors_since(errors)));
  endtask

  // RING RESET DURING A PENDING ACCESS
  // A ring reset of the minimum length at 20 MHz (40 ring cycles, 8 core_clk cycles) starts at one
  // ring cycle after another of a write, from byte 6 at the ring input on, and a second write goes
  // in the first frame that the ring accepts. Every other trial sends the second write to the
  // address of the first, so that a first write executed after it is seen. The first write cannot
  // have raised its request at the first offset, and it must have taken effect at the last one, or
  // the sweep does not span it.
  task automatic field_reset_sweep();
    int node;
    int executed;
    int trials;
    int errors;
    bit last_executed;
    node = 1 + main_below(4);
    executed = 0;
    trials = 0;
    errors = tcu_agent::errors;
    for (int offset = 6; offset <= round_trip + 60; offset++) begin
      int        first;
      int        second;
      bit        same;
      bit [7:0]  addr;
      bit [31:0] value;
      same = (round_trip + 60 - offset) % 2 == 1;
      field_context = $sformatf("ring reset %0d ring cycles after the launch of a write at node %0d", offset, node);
      field_open(MODE_RATE, FIELD_SLOWEST_PS);
      addr = field_address();
      first = field_write(node, addr);
      value = field_stored(node, addr, agent.frame_data(first));

      // byte 6 is still in the bench at offset 6, so no request can have risen
      field_rule[first] = (offset == 6) ? RULE_NEVER : RULE_STATUS;
      while (!agent.fr_launched[first]) begin
        @(negedge ring_clk);
      end
      while (ring_edges < agent.fr_launch_ring[first] + offset) begin
        @(negedge ring_clk);
      end
      ring_rst_n = 1'b0;
      ring_cycles(FIELD_RESET_CYCLES);
      ring_rst_n = 1'b1;
      second = field_write(node, same ? addr : field_address());
      field_rule[second] = RULE_EXECUTE;
      wait_frame(second);
      if (agent.fr_launch_ring[second] != agent.resume) begin
        fail("bench: the write after the ring reset was not in the first accepted frame");
      end
      field_close(node);
      if (!same) begin
        last_executed = field_value(node, addr) == value;
        executed += int'(last_executed);
        trials++;
      end
    end
    if (!last_executed) begin
      fail($sformatf("bench: the last of %0d ring resets across a write at node %0d still lost it", trials, node));
    end
    note($sformatf("node %0d: %0d ring resets across a write at 20 MHz, taking effect in %0d of %0d checked, %s", node,
                   round_trip + 55, executed, trials, field_errors_since(errors)));
  endtask

  task automatic test_ring_fields();
    set_watchdog(1800, 0);
    bring_up();
    calibrate_timestamp();

    field_cases(MODE_STOP, 0);
    field_restart_sweep(1'b0);
    field_restart_sweep(1'b1);
    for (int i = 0; i < 6; i++) begin
      field_cases((i == 0) ? MODE_FAST : MODE_RATE, FIELD_RATES_PS[i]);
    end
    field_reset_sweep();

    // Every writable register of every node against the model
    for (int node = 1; node < 5; node++) begin
      for (int addr = 8'h04; addr < 8'h32; addr++) begin
        if (field_register(8'(addr))) begin
          void'(read_frame(node, 8'(addr)));
        end
      end
    end
    void'(read_frame(0, 8'h02));
    void'(read_frame(0, 8'h04));
    ring_flush();
    note("every writable slice register and the top's STATUS and TRIGGER_TIME read against the model");
  endtask
