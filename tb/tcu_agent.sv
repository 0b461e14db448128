package tcu_agent_pkg;

  import tcu_ref_pkg::*;

  localparam int  FRAMES      = 4096;
  localparam real RING_PERIOD = 10.0;

  class tcu_agent;

    static int      errors = 0;
    static realtime stamp = 0.0;     // bench time of the last clock edge, for messages

    tcu_ref_model model;
    bit [63:0]    rng;

    // CLOCK VIEW, kept by the bench
    longint  core_edges;
    realtime core_edge_time;
    real     core_period;
    longint  ring_edges;
    bit      coff_known;
    realtime reset_from [$];          // core reset intervals
    realtime reset_to [$];

    // FRAMES
    bit [7:0]  fr_byte        [FRAMES][20];
    bit        fr_raw         [FRAMES];     // judged by fr_allowed and fr_expect alone
    bit [7:0]  fr_allowed     [FRAMES];     // one bit per status code
    bit        fr_check       [FRAMES];
    bit [31:0] fr_expect      [FRAMES];
    bit        fr_phased      [FRAMES];     // waits for a launch phase whose execution edge is known
    int        fr_gap         [FRAMES];     // byte sent after one idle ring cycle, 0 for none
    longint    fr_not_before  [FRAMES];
    bit        fr_launched    [FRAMES];
    bit        fr_done        [FRAMES];
    bit        fr_lost        [FRAMES];
    bit [7:0]  fr_status      [FRAMES];
    bit [31:0] fr_rdata       [FRAMES];
    longint    fr_launch_ring [FRAMES];
    longint    fr_launch_core [FRAMES];
    realtime   fr_launch_time [FRAMES];
    real       fr_phase       [FRAMES];
    longint    fr_pred        [FRAMES];
    longint    fr_lo          [FRAMES];     // core edge when byte 6 is driven
    longint    fr_hi          [FRAMES];     // core edge when byte 15 leaves the ring
    realtime   fr_hi_time     [FRAMES];
    realtime   fr_done_time   [FRAMES];
    longint    fr_out_ring    [FRAMES];
    int        frame_count;

    // RING STATE
    int        tx_queue [$];
    int        tx_tag;
    int        tx_index;
    bit        tx_gap_done;
    int        rx_queue [$];
    bit [7:0]  rx_bytes [20];
    int        rx_count;
    bit        rx_active;
    bit        rx_gap_seen;
    int        reset_edges;
    longint    resume;
    int        phase_wait;

    // Execution edge of CONTROL writes against the launch phase
    real       cal_x [$];
    longint    cal_d [$];

    // STREAM
    beat_t     expected [$];
    int        expected_index [$];
    beat_t     received [$];
    longint    received_at [$];
    bit        drain_expect;
    int        drains_in_flight;
    longint    beats_checked;
    bit        keep_log;
    beat_t     beat_log [$];

    function new(tcu_ref_model m, int seed);
      model = m;
      rng = 64'hA076_1D64_78BD_642F ^ 64'(seed);
      core_edges = 0;
      core_edge_time = 0.0;
      core_period = 0.943;
      ring_edges = 0;
      coff_known = 1'b0;
      frame_count = 0;
      tx_tag = -1;
      tx_index = 0;
      rx_count = 0;
      rx_active = 1'b0;
      reset_edges = 0;
      resume = 0;
      phase_wait = 0;
      drain_expect = 1'b0;
      drains_in_flight = 0;
      beats_checked = 0;
      keep_log = 1'b0;
    endfunction

    // REPORTING
    static function void fail(string text);
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL %0.3f ns %s", stamp, text);
      end
      if (errors == 20) begin
        $display("BENCH FAIL stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("[%0.3f ns] %s", stamp, text);
    endfunction

    function bit [31:0] random();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng[63:32];
    endfunction

    // POSTING
    function int post(bit [7:0] node, bit [7:0] op, bit [7:0] addr, bit [31:0] data);
      int tag;
      if (frame_count >= FRAMES) begin
        fail("bench: frame table full");
        $finish;
        return 0;
      end
      tag = frame_count;
      frame_count++;
      fr_byte[tag][0] = node;
      fr_byte[tag][1] = op;
      fr_byte[tag][2] = addr;
      for (int i = 0; i < 4; i++) begin
        fr_byte[tag][3 + i] = data[8 * i +: 8];
      end
      for (int i = 7; i < 15; i++) begin
        fr_byte[tag][i] = 8'(random() >> 8);
      end
      for (int i = 15; i < 20; i++) begin
        fr_byte[tag][i] = 8'h00;
      end
      fr_raw[tag] = 1'b0;
      fr_allowed[tag] = '0;
      fr_check[tag] = 1'b0;
      fr_expect[tag] = '0;
      fr_phased[tag] = 1'b0;
      fr_gap[tag] = 0;
      fr_not_before[tag] = 0;
      fr_launched[tag] = 1'b0;
      fr_done[tag] = 1'b0;
      fr_lost[tag] = 1'b0;
      fr_status[tag] = 8'hFF;
      fr_rdata[tag] = '0;
      fr_pred[tag] = -1;
      fr_lo[tag] = 0;
      fr_hi[tag] = 0;
      fr_hi_time[tag] = 0.0;
      fr_done_time[tag] = 0.0;
      fr_out_ring[tag] = 0;
      tx_queue.push_back(tag);
      return tag;
    endfunction

    function int raw(int node, bit [7:0] op, bit [7:0] addr, bit [31:0] data, bit [7:0] allowed);
      int tag;
      tag = post(8'(node), op, addr, data);
      fr_raw[tag] = 1'b1;
      fr_allowed[tag] = allowed;
      return tag;
    endfunction

    function int phased(bit [31:0] data);
      int tag;
      tag = post(8'h00, 8'h02, 8'h01, data);
      fr_phased[tag] = 1'b1;
      return tag;
    endfunction

    function bit is_control(int tag);
      return fr_byte[tag][0] == 8'h00 && fr_byte[tag][1] == 8'h02 && fr_byte[tag][2] == 8'h01 && !fr_raw[tag];
    endfunction

    function bit [31:0] frame_data(int tag);
      return {fr_byte[tag][6], fr_byte[tag][5], fr_byte[tag][4], fr_byte[tag][3]};
    endfunction

    function string frame_name(int tag);
      return $sformatf("frame %0d (node %0d op 0x%02h addr 0x%02h data 0x%08h)", tag, fr_byte[tag][0],
                       fr_byte[tag][1], fr_byte[tag][2], frame_data(tag));
    endfunction

    function bit open_frames();
      return tx_queue.size() > 0 || tx_tag >= 0 || rx_queue.size() > 0;
    endfunction

    // PREDICTION
    function longint predict(real x);
      int a;
      int b;
      a = -1;
      b = -1;
      foreach (cal_x[i]) begin
        if (cal_x[i] <= x - 0.03 && (a < 0 || cal_x[i] > cal_x[a])) begin
          a = i;
        end
        if (cal_x[i] >= x + 0.03 && (b < 0 || cal_x[i] < cal_x[b])) begin
          b = i;
        end
      end
      if (a < 0 || b < 0 || cal_d[a] != cal_d[b]) begin
        return -1;
      end
      return cal_d[a];
    endfunction

    // A frame whose byte 6 left before a core reset ended and whose reply was not complete when it began
    function bit core_reset_touch(int tag);
      realtime byte6;
      byte6 = fr_launch_time[tag] + 6.0 * RING_PERIOD;
      foreach (reset_from[i]) begin
        if (byte6 < reset_to[i] && fr_done_time[tag] > reset_from[i]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Capture window of the slices, S+3 to T+9, with 10 cycles either way that may go either way
    function int slice_capturing(longint lo, longint hi);
      longint from_lo;
      longint from_hi;
      longint to_lo;
      longint to_hi;
      longint far;
      far = 64'sh3FFF_FFFF_FFFF_FFFF;
      if (!model.started) begin
        return 0;
      end
      from_lo = model.start_lo + 3;
      from_hi = model.start_hi + 3;
      if (model.stopped) begin
        to_lo = model.stop_at + 9;
        to_hi = to_lo;
      end else if (model.stop_pending) begin
        to_lo = model.stop_lo + 9;
        to_hi = far;
      end else begin
        to_lo = far;
        to_hi = far;
      end
      if (lo - 10 >= from_hi && hi + 10 <= to_lo) begin
        return 1;
      end
      if (hi + 10 < from_lo || lo - 10 > to_hi) begin
        return 0;
      end
      return -1;
    endfunction

    // JUDGING REPLIES
    function void expect_status(int tag, int want);
      if (fr_status[tag] != 8'(want)) begin
        fail($sformatf("%s: status %0d, expected %0d", frame_name(tag), fr_status[tag], want));
      end
    endfunction

    function void expect_read(int tag, bit [31:0] want);
      if (fr_status[tag] != 8'(RS_OK)) begin
        fail($sformatf("%s: status %0d, expected OK", frame_name(tag), fr_status[tag]));
      end else if (fr_rdata[tag] != want) begin
        fail($sformatf("%s: read 0x%08h, expected 0x%08h", frame_name(tag), fr_rdata[tag], want));
      end
    endfunction

    // STATUS of the top against the states that the access window allows
    function void check_top_status(int tag, longint lo, longint hi);
      bit [31:0] value;
      bit [7:0]  states;
      bit        open;
      int        st;
      value = fr_rdata[tag];
      states = '0;
      open = 1'b0;
      for (longint e = lo - 1; e <= hi; e++) begin
        st = model.state_raw(e);
        if (st == ST_UNKNOWN) begin
          open = 1'b1;
        end else begin
          states[st] = 1'b1;
        end
      end
      if (value[3] || value[7:5] != 3'd0 || value[31:9] != 23'd0) begin
        fail($sformatf("%s: STATUS 0x%08h has bits outside its fields", frame_name(tag), value));
      end
      if (!open && (value[2:0] > 3'd4 || !states[value[2:0]])) begin
        fail($sformatf("%s: STATUS state %0d, expected one of 0b%05b", frame_name(tag), value[2:0], states[4:0]));
      end
      if (!open && !states[ST_RUNNING] && value[4] != model.cause) begin
        fail($sformatf("%s: STATUS stop cause %0d, expected %0d", frame_name(tag), value[4], model.cause));
      end
      if (model.refused_known && value[8] != model.refused) begin
        fail($sformatf("%s: STATUS start refused %0d, expected %0d", frame_name(tag), value[8], model.refused));
      end
    endfunction

    function void evaluate_top(int tag, longint lo, longint hi);
      bit [7:0]  op;
      bit [7:0]  addr;
      bit [31:0] value;
      op = fr_byte[tag][1];
      addr = fr_byte[tag][2];
      value = fr_rdata[tag];
      if (op == 8'h01) begin
        case (addr)
          8'h00: expect_read(tag, TOP_ID);
          8'h01: begin
            if (fr_status[tag] != 8'(RS_OK) && fr_status[tag] != 8'(RS_BAD_ADDRESS)) begin
              fail($sformatf("%s: status %0d for a read of CONTROL", frame_name(tag), fr_status[tag]));
            end
          end
          8'h02: begin
            expect_status(tag, RS_OK);
            if (fr_status[tag] == 8'(RS_OK)) begin
              check_top_status(tag, lo, hi);
            end
          end
          8'h03: begin
            expect_status(tag, RS_OK);
            if (fr_status[tag] == 8'(RS_OK) && coff_known) begin
              longint at;
              at = longint'(32'(value - 32'(model.coff)));
              if (at < lo - 1 || at > hi + 1) begin
                fail($sformatf("%s: TIMESTAMP gives edge %0d outside the access window %0d to %0d",
                               frame_name(tag), at, lo, hi));
              end
            end
          end
          8'h04: begin
            expect_status(tag, RS_OK);
            if (fr_status[tag] == 8'(RS_OK)) begin
              if (model.stop_pending) begin
                longint t;
                t = longint'(32'(value - 32'(model.coff)));
                if (t < model.stop_lo || t > hi) begin
                  fail($sformatf("%s: TRIGGER_TIME gives edge %0d outside the STOP window from %0d",
                                 frame_name(tag), t, model.stop_lo));
                end
                model.set_stop(t);
              end else begin
                int st;
                st = model.state_in_window(lo, hi);
                if (st != ST_RUNNING && st != ST_UNKNOWN && value != model.trigger_time()) begin
                  fail($sformatf("%s: TRIGGER_TIME 0x%08h, expected 0x%08h", frame_name(tag), value,
                                 model.trigger_time()));
                end
              end
            end
          end
          default: expect_status(tag, RS_BAD_ADDRESS);
        endcase
      end else if (addr == 8'h01) begin
        longint elo;
        longint ehi;
        int     want;
        elo = fr_phased[tag] ? fr_pred[tag] : lo;
        ehi = fr_phased[tag] ? fr_pred[tag] : hi;
        model.release_hold(elo);
        want = model.control(frame_data(tag), elo, ehi);
        model.replay();
        if (frame_data(tag) == 32'd4 && drains_in_flight > 0) begin
          drains_in_flight--;
        end
        if (want < 0) begin
          fail($sformatf("bench: %s executes in an open state window %0d to %0d", frame_name(tag), elo, ehi));
        end else begin
          expect_status(tag, want);
          if (want == RS_OK && frame_data(tag) == 32'd4) begin
            load_drain();
          end
        end
      end else begin
        expect_status(tag, RS_BAD_ADDRESS);
      end
    endfunction

    function void evaluate_slice(int tag, int k, longint lo, longint hi);
      bit [7:0]  op;
      bit [7:0]  addr;
      bit [31:0] want;
      int        status;
      int        capturing;
      op = fr_byte[tag][1];
      addr = fr_byte[tag][2];
      capturing = slice_capturing(lo, hi);
      if (op == 8'h01) begin
        want = model.slice_read(k, addr, capturing == 1, status);
        if (status != RS_OK) begin
          expect_status(tag, status);
        end else if (addr == 8'h01 && capturing < 0) begin
          expect_status(tag, RS_OK);
          if (fr_rdata[tag][31:1] != '0) begin
            fail($sformatf("%s: slice STATUS 0x%08h", frame_name(tag), fr_rdata[tag]));
          end
        end else if (addr >= 8'h38 && addr <= 8'h47 && capturing != 0) begin
          expect_status(tag, RS_OK);
        end else begin
          expect_read(tag, want);
        end
      end else begin
        if (capturing < 0 && model.slice_write(k, addr, frame_data(tag), 1'b1, 1'b0) == RS_REFUSED) begin
          if (fr_status[tag] == 8'(RS_OK)) begin
            void'(model.slice_write(k, addr, frame_data(tag), 1'b0, 1'b1));
          end else begin
            expect_status(tag, RS_REFUSED);
          end
        end else begin
          expect_status(tag, model.slice_write(k, addr, frame_data(tag), capturing == 1, 1'b1));
        end
      end
    endfunction

    function void evaluate(int tag);
      bit [7:0] node;
      bit [7:0] op;
      bit [7:0] addr;
      node = fr_byte[tag][0];
      op = fr_byte[tag][1];
      addr = fr_byte[tag][2];
      if (fr_raw[tag]) begin
        if (fr_status[tag] > 8'd5 || !fr_allowed[tag][fr_status[tag][2:0]]) begin
          fail($sformatf("%s: status %0d, allowed 0b%06b", frame_name(tag), fr_status[tag], fr_allowed[tag][5:0]));
        end else if (fr_status[tag] == 8'(RS_OK) && fr_check[tag] && fr_rdata[tag] != fr_expect[tag]) begin
          fail($sformatf("%s: read 0x%08h, expected 0x%08h", frame_name(tag), fr_rdata[tag], fr_expect[tag]));
        end
        return;
      end
      if (core_reset_touch(tag) && !(op == 8'h01 && addr == 8'h00)) begin
        // The model was reset under this access, so only the status is judged
        if (is_control(tag)) begin
          model.release_hold(fr_hi[tag]);
          model.replay();
          if (frame_data(tag) == 32'd4 && drains_in_flight > 0) begin
            drains_in_flight--;
          end
        end
        if (fr_status[tag] == 8'(RS_NOT_EXECUTED) || fr_status[tag] > 8'd5) begin
          fail($sformatf("%s: status %0d across a core reset", frame_name(tag), fr_status[tag]));
        end
        return;
      end
      if (op != 8'h01 && op != 8'h02) begin
        expect_status(tag, RS_BAD_OPCODE);
        return;
      end
      if (node == 8'h00) begin
        evaluate_top(tag, fr_lo[tag] + 1, fr_hi[tag]);
      end else begin
        evaluate_slice(tag, int'(node) - 1, fr_lo[tag] + 1, fr_hi[tag]);
      end
    endfunction

    function void complete_frame();
      int       tag;
      bit [7:0] node;
      if (rx_queue.size() == 0) begin
        fail("ring frame that no frame sent explains");
        return;
      end
      tag = rx_queue.pop_front();
      node = fr_byte[tag][0];
      if (rx_bytes[0] != node - 8'd5) begin
        fail($sformatf("%s: byte 0 left as 0x%02h, expected 0x%02h", frame_name(tag), rx_bytes[0], node - 8'd5));
      end
      for (int i = 1; i < 15; i++) begin
        if (rx_bytes[i] != fr_byte[tag][i]) begin
          fail($sformatf("%s: byte %0d changed from 0x%02h to 0x%02h", frame_name(tag), i, fr_byte[tag][i],
                         rx_bytes[i]));
        end
      end
      fr_status[tag] = rx_bytes[19];
      fr_rdata[tag] = {rx_bytes[18], rx_bytes[17], rx_bytes[16], rx_bytes[15]};
      fr_done[tag] = 1'b1;
      if (node >= 8'd5) begin
        if (fr_status[tag] != 8'(RS_NOT_EXECUTED) || fr_rdata[tag] != '0) begin
          fail($sformatf("%s: a frame past the last node came back with status %0d data 0x%08h",
                         frame_name(tag), fr_status[tag], fr_rdata[tag]));
        end
        return;
      end
      if (fr_byte[tag][1] == 8'h02 && fr_rdata[tag] != '0) begin
        fail($sformatf("%s: a write returned read data 0x%08h", frame_name(tag), fr_rdata[tag]));
      end else if (fr_status[tag] != 8'(RS_OK) && fr_rdata[tag] != '0) begin
        fail($sformatf("%s: status %0d with read data 0x%08h", frame_name(tag), fr_status[tag], fr_rdata[tag]));
      end
      evaluate(tag);
    endfunction

    function void lose_ring();
      foreach (rx_queue[i]) begin
        int tag;
        tag = rx_queue[i];
        fr_lost[tag] = 1'b1;
        fr_done[tag] = 1'b1;
        if (is_control(tag)) begin
          fail($sformatf("bench: %s was lost in a ring reset", frame_name(tag)));
        end
      end
      rx_queue.delete();
      rx_active = 1'b0;
      tx_tag = -1;
    endfunction

    // ONE RING EDGE: monitor the output, then choose the byte for the next edge
    function void ring_edge(bit rst_n, bit checks, bit noise, realtime now, logic out_valid, logic out_sof,
                            logic [7:0] out_data, output bit in_valid, output bit in_sof, output bit [7:0] in_data);
      ring_edges++;
      in_valid = 1'b0;
      in_sof = 1'b0;
      in_data = 8'(random() >> 24);

      if (!rst_n) begin
        if (checks && reset_edges >= 1 && out_valid !== 1'b0) begin
          fail("ring_out_valid is not low during ring reset");
        end
        reset_edges++;
        if (reset_edges == 1) begin
          lose_ring();
        end
        tx_tag = -1;
        if (noise) begin
          in_valid = 1'b1;
          in_sof = (ring_edges % 20) == 0;
        end
        return;
      end

      // MONITOR
      if (reset_edges > 0) begin
        // Released at a falling edge, so byte 0 sent two edges on arrives 3.5 cycles after the rise
        resume = ring_edges + 2;
        reset_edges = 0;
      end
      if (checks) begin
        if (out_valid === 1'b1) begin
          if (out_sof === 1'b1) begin
            if (rx_active) begin
              fail("ring frame cut short by a new start of frame");
            end
            rx_active = 1'b1;
            rx_count = 0;
            rx_gap_seen = 1'b0;
            if (rx_queue.size() > 0) begin
              fr_out_ring[rx_queue[0]] = ring_edges;
            end
          end else if (!rx_active) begin
            fail("ring byte outside a frame");
          end
          if (rx_active && rx_queue.size() > 0 && rx_count > 0 && fr_gap[rx_queue[0]] == rx_count
              && !rx_gap_seen) begin
            fail($sformatf("%s: the idle cycle before byte %0d did not reach the ring output",
                           frame_name(rx_queue[0]), rx_count));
          end
          if (rx_active) begin
            rx_bytes[rx_count] = out_data;
            rx_count++;
            if (rx_count == 16 && rx_queue.size() > 0) begin
              fr_hi[rx_queue[0]] = core_edges;
              fr_hi_time[rx_queue[0]] = now;
            end
            if (rx_count == 20) begin
              rx_active = 1'b0;
              if (rx_queue.size() > 0) begin
                fr_done_time[rx_queue[0]] = now;
              end
              complete_frame();
            end
          end
        end else begin
          if (out_valid !== 1'b0) begin
            fail("ring_out_valid is unknown");
          end
          if (out_sof !== 1'b0) begin
            fail("ring_out_sof high without ring_out_valid");
          end
          if (rx_active && rx_queue.size() > 0 && fr_gap[rx_queue[0]] == rx_count && !rx_gap_seen) begin
            rx_gap_seen = 1'b1;
          end else if (rx_active) begin
            fail("gap inside a ring frame");
            rx_active = 1'b0;
          end
        end
        if (rx_queue.size() > 0 && ring_edges - fr_launch_ring[rx_queue[0]] > 300) begin
          fail($sformatf("%s: no reply after 300 ring cycles", frame_name(rx_queue[0])));
          fr_lost[rx_queue[0]] = 1'b1;
          fr_done[rx_queue[0]] = 1'b1;
          void'(rx_queue.pop_front());
        end
      end

      // DRIVER
      if (tx_tag < 0 && tx_queue.size() > 0 && ring_edges >= resume && ring_edges >= fr_not_before[tx_queue[0]]) begin
        int     tag;
        bit     go;
        real    x;
        longint d;
        tag = tx_queue[0];
        x = (now - core_edge_time) / core_period;
        d = -1;
        go = 1'b1;
        if (fr_phased[tag]) begin
          d = (x >= 0.03 && x <= 0.97) ? predict(x) : -1;
          go = d >= 0;
          phase_wait = go ? 0 : phase_wait + 1;
          if (phase_wait > 400) begin
            fail("bench: no launch phase with a known execution edge");
            go = 1'b1;
            phase_wait = 0;
          end
        end
        if (go) begin
          void'(tx_queue.pop_front());
          tx_tag = tag;
          tx_index = 0;
          tx_gap_done = 1'b0;
          fr_launched[tag] = 1'b1;
          fr_launch_ring[tag] = ring_edges;
          fr_launch_core[tag] = core_edges;
          fr_launch_time[tag] = now;
          fr_phase[tag] = x;
          fr_pred[tag] = (d >= 0) ? core_edges + d : -1;
          rx_queue.push_back(tag);
          if (is_control(tag)) begin
            model.hold(fr_pred[tag] >= 0 ? fr_pred[tag] : core_edges);
            if (frame_data(tag) == 32'd4) begin
              drains_in_flight++;
            end
          end
        end
      end
      if (tx_tag >= 0 && tx_index > 0 && tx_index == fr_gap[tx_tag] && !tx_gap_done) begin
        tx_gap_done = 1'b1;
      end else if (tx_tag >= 0) begin
        in_valid = 1'b1;
        in_sof = (tx_index == 0);
        in_data = fr_byte[tx_tag][tx_index];
        if (tx_index == 6) begin
          fr_lo[tx_tag] = core_edges;
        end
        tx_index++;
        if (tx_index == 20) begin
          tx_tag = -1;
        end
      end
    endfunction

    // STREAM
    function void load_drain();
      beat_t beats [$];
      model.drain_beats(beats);
      foreach (beats[i]) begin
        expected.push_back(beats[i]);
        expected_index.push_back(i);
      end
      drain_expect = 1'b1;
    endfunction

    function void clear_stream();
      expected.delete();
      expected_index.delete();
      received.delete();
      received_at.delete();
      drain_expect = 1'b0;
      drains_in_flight = 0;
    endfunction

    function void stream_edge(logic [127:0] data, logic [15:0] keep, logic last);
      beat_t beat;
      beat.data = data;
      beat.keep = keep;
      beat.last = last;
      received.push_back(beat);
      received_at.push_back(core_edges);
      if (keep_log) begin
        beat_log.push_back(beat);
      end
    endfunction

    function void match_beats();
      while (received.size() > 0 && expected.size() > 0) begin
        beat_t  got;
        beat_t  want;
        longint at;
        int     index;
        got = received.pop_front();
        at = received_at.pop_front();
        want = expected.pop_front();
        index = expected_index.pop_front();
        beats_checked++;
        if (got !== want) begin
          fail($sformatf("drain beat %0d at edge %0d: data %032h keep %04h last %0d, expected %032h keep %04h last %0d",
                         index, at, got.data, got.keep, got.last, want.data, want.keep, want.last));
        end
        if (expected.size() == 0) begin
          model.finish_drain(at);
          drain_expect = 1'b0;
        end
      end
      if (received.size() > 0 && expected.size() == 0 && drains_in_flight == 0) begin
        fail($sformatf("drain beat at edge %0d with no drain accepted", received_at[0]));
        received.delete();
        received_at.delete();
      end
    endfunction

  endclass

endpackage
