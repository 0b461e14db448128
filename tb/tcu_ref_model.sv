package tcu_ref_pkg;

  import tcu_slice_pkg::SUMMARY_BITS;

  // CAPTURE STATES
  localparam int ST_UNKNOWN  = -1;
  localparam int ST_IDLE     = 0;
  localparam int ST_RUNNING  = 1;
  localparam int ST_STOPPING = 2;
  localparam int ST_FROZEN   = 3;
  localparam int ST_DRAINING = 4;

  // RING STATUS CODES
  localparam int RS_NOT_EXECUTED = 0;
  localparam int RS_OK           = 1;
  localparam int RS_NO_RESPONSE  = 2;
  localparam int RS_REFUSED      = 3;
  localparam int RS_BAD_ADDRESS  = 4;
  localparam int RS_BAD_OPCODE   = 5;

  // REGISTER CONSTANTS
  localparam bit [31:0] TOP_ID     = 32'h5443_5501;
  localparam bit [31:0] SLICE_ID   = 32'h5443_5502;
  localparam bit [31:0] QMAP_RESET = 32'h00E4_0FAC;
  localparam bit [31:0] QMAP_MASK  = 32'h00FF_0FFF;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } beat_t;

  typedef struct packed {
    bit [63:0]   at;
    bit [15:0]   valid;
    bit [1407:0] record;
  } sample_t;

  class tcu_ref_model;

    // SLICE CONFIGURATION
    bit [23:0] match_value [4][4];
    bit [23:0] match_mask  [4][4];
    bit [5:0]  select      [4][4][24];
    bit [31:0] qmap        [4][2];
    bit [31:0] qmap_run    [4][2];

    // QUEUE STATE
    int        wpos       [4][2][4];
    bit        wrapped    [4][2][4];
    int        rr_next    [4][2][4];
    int        drops      [4][2][4];
    bit        drop_mark  [4][4];
    bit        first_done [4][4];
    bit        sum_seen   [4][4];
    longint    sum_last   [4][4];

    // QUEUE CONTENTS, with the sampling edge of every entry
    bit [127:0] det_mem [4][4][1024];
    bit [63:0]  sum_mem [4][4][1024];
    longint     det_at  [4][4][1024];
    longint     sum_at  [4][4][1024];

    // TOP STATE, in edges of the bench counter
    longint    coff;                 // C(E) = E + coff
    bit        started;
    int        state_before;
    longint    start_lo;
    longint    start_hi;
    bit        stop_pending;
    longint    stop_lo;
    bit        stopped;
    longint    stop_at;
    bit        cause;
    bit        last_stop_valid;
    longint    last_stop_at;
    bit        refused;
    bit        refused_known;
    bit        drain_on;
    longint    drain_lo;
    longint    drain_hi;
    bit        drain_over;
    longint    drain_end;
    int        captured_cycles;

    // CONTROL WRITES IN FLIGHT
    int        hold_count;
    longint    hold_from;
    longint    deferred [$];

    sample_t   pending [$];
    string     bench_error;

    function new();
      core_reset();
    endfunction

    // RESET
    function void core_reset();
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 4; s++) begin
          match_value[k][s] = '0;
          match_mask[k][s] = '0;
          for (int i = 0; i < 24; i++) begin
            select[k][s][i] = (i < SUMMARY_BITS) ? 6'(i) : 6'd0;
          end
        end
        qmap[k][0] = QMAP_RESET;
        qmap[k][1] = QMAP_RESET;
        qmap_run[k][0] = QMAP_RESET;
        qmap_run[k][1] = QMAP_RESET;
      end
      clear_capture();
      coff = 0;
      started = 1'b0;
      state_before = ST_IDLE;
      start_lo = 0;
      start_hi = 0;
      stop_pending = 1'b0;
      stopped = 1'b0;
      stop_at = 0;
      cause = 1'b0;
      last_stop_valid = 1'b0;
      last_stop_at = 0;
      refused = 1'b0;
      refused_known = 1'b1;
      drain_on = 1'b0;
      drain_over = 1'b0;
      hold_count = 0;
      hold_from = 0;
      deferred.delete();
      pending.delete();
      bench_error = "";
    endfunction

    function void clear_capture();
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 2; b++) begin
          for (int q = 0; q < 4; q++) begin
            wpos[k][b][q] = 0;
            wrapped[k][b][q] = 1'b0;
            rr_next[k][b][q] = 0;
            drops[k][b][q] = 0;
          end
        end
        for (int s = 0; s < 4; s++) begin
          drop_mark[k][s] = 1'b0;
          first_done[k][s] = 1'b0;
          sum_seen[k][s] = 1'b0;
          sum_last[k][s] = 0;
        end
      end
      captured_cycles = 0;
    endfunction

    // STATE OVER TIME
    function int state_raw(longint e);
      if (!started || e < start_lo) begin
        return started ? state_before : ST_IDLE;
      end
      if (e < start_hi) begin
        return ST_UNKNOWN;
      end
      if (stop_pending && e >= stop_lo) begin
        return ST_UNKNOWN;
      end
      if (!stopped || e < stop_at) begin
        return ST_RUNNING;
      end
      if (e < stop_at + 8) begin
        return ST_STOPPING;
      end
      if (!drain_on || e < drain_lo) begin
        return ST_FROZEN;
      end
      if (e < drain_hi) begin
        return ST_UNKNOWN;
      end
      if (!drain_over || e < drain_end) begin
        return ST_DRAINING;
      end
      return ST_FROZEN;
    endfunction

    // A CONTROL write in flight leaves every later edge open
    function int state_after(longint e);
      if (hold_count > 0 && e >= hold_from) begin
        return ST_UNKNOWN;
      end
      return state_raw(e);
    endfunction

    // The state seen by an access that executes at one edge of [lo, hi]
    function int state_in_window(longint lo, longint hi);
      int first;
      first = state_raw(lo - 1);
      for (longint e = lo; e <= hi; e++) begin
        if (state_raw(e - 1) != first) begin
          return ST_UNKNOWN;
        end
      end
      return first;
    endfunction

    function void hold(longint from);
      if (hold_count == 0 || from < hold_from) begin
        hold_from = from;
      end
      hold_count++;
    endfunction

    // Ends one hold and applies the triggers up to edge upto, so that a CONTROL
    // write at upto sees them; later triggers wait for replay
    function void release_hold(longint upto);
      longint edges [$];
      if (hold_count > 0) begin
        hold_count--;
      end
      if (hold_count > 0 || stop_pending) begin
        return;
      end
      edges = deferred;
      deferred.delete();
      edges.sort();
      foreach (edges[i]) begin
        if (edges[i] <= upto) begin
          trigger(edges[i]);
        end else begin
          deferred.push_back(edges[i]);
        end
      end
    endfunction

    function void replay();
      longint edges [$];
      if (hold_count > 0 || stop_pending) begin
        return;
      end
      edges = deferred;
      deferred.delete();
      edges.sort();
      foreach (edges[i]) begin
        trigger(edges[i]);
      end
    endfunction

    function bit [31:0] trigger_time();
      return last_stop_valid ? 32'(last_stop_at + coff) : 32'd0;
    endfunction

    // CONTROL REGISTER
    // Returns the expected ring status of a CONTROL write that executes in [lo, hi],
    // or -1 where the window leaves the outcome open.
    function int control(bit [31:0] data, longint lo, longint hi);
      int st;
      int bits;
      bits = int'(data[0]) + int'(data[1]) + int'(data[2]);
      if (data[2:0] == 3'b000) begin
        return RS_OK;
      end
      if (bits > 1) begin
        if (data[0]) begin
          refused_known = 1'b0;
        end
        return RS_REFUSED;
      end
      st = state_in_window(lo, hi);
      if (st == ST_UNKNOWN) begin
        return -1;
      end
      if (data[0]) begin
        if (st == ST_IDLE || st == ST_FROZEN) begin
          start(lo, hi);
          refused = 1'b0;
          refused_known = 1'b1;
          return RS_OK;
        end
        refused = 1'b1;
        refused_known = 1'b1;
        return RS_REFUSED;
      end
      if (data[1]) begin
        if (st != ST_RUNNING) begin
          return RS_REFUSED;
        end
        if (lo == hi) begin
          stop(lo, 1'b0);
        end else begin
          stop_pending = 1'b1;
          stop_lo = lo;
        end
        return RS_OK;
      end
      if (st != ST_FROZEN) begin
        return RS_REFUSED;
      end
      drain_on = 1'b1;
      drain_lo = lo;
      drain_hi = hi;
      drain_over = 1'b0;
      return RS_OK;
    endfunction

    function void start(longint lo, longint hi);
      state_before = started ? state_raw(lo - 1) : ST_IDLE;
      started = 1'b1;
      start_lo = lo;
      start_hi = hi;
      stop_pending = 1'b0;
      stopped = 1'b0;
      drain_on = 1'b0;
      drain_over = 1'b0;
      for (int k = 0; k < 4; k++) begin
        qmap_run[k][0] = qmap[k][0];
        qmap_run[k][1] = qmap[k][1];
      end
      clear_capture();
    endfunction

    // A stop at edge t with its cause; a trigger and a STOP at one edge count as a trigger
    function void stop(longint t, bit by_trigger);
      if (stopped && t > stop_at) begin
        return;
      end
      if (stopped && t == stop_at) begin
        cause = cause | by_trigger;
      end else begin
        cause = by_trigger;
      end
      stopped = 1'b1;
      stop_pending = 1'b0;
      stop_at = t;
      last_stop_valid = 1'b1;
      last_stop_at = t;
    endfunction

    function void trigger(longint x);
      int st;
      st = state_after(x - 1);
      if (st == ST_UNKNOWN) begin
        if (hold_count > 0 || stop_pending) begin
          deferred.push_back(x);
        end else begin
          bench_error = $sformatf("trigger at edge %0d while the state is open", x);
        end
        return;
      end
      if (st == ST_RUNNING) begin
        stop(x, 1'b1);
      end
    endfunction

    function void set_stop(longint t);
      stop(t, 1'b0);
      replay();
    endfunction

    function void finish_drain(longint e);
      drain_over = 1'b1;
      drain_end = e;
    endfunction

    // RECORDS
    // Every sample is kept until its fate is known, which a CONTROL write in flight can delay
    function void sample(longint at, bit [15:0] valid, bit [1407:0] record);
      sample_t entry;
      if (valid == '0) begin
        return;
      end
      entry.at = 64'(at);
      entry.valid = valid;
      entry.record = record;
      pending.push_back(entry);
    endfunction

    function void advance();
      while (pending.size() > 0) begin
        int     st;
        longint at;
        at = longint'(pending[0].at);
        if (hold_count > 0 && at - 4 >= hold_from) begin
          return;
        end
        st = state_raw(at - 4);
        if (st == ST_UNKNOWN) begin
          if (started && at - 4 >= start_lo && at - 4 < start_hi) begin
            bench_error = $sformatf("a record at edge %0d falls in the open start window", at);
            void'(pending.pop_front());
            continue;
          end
          return;
        end
        if (st == ST_RUNNING) begin
          capture_cycle(at, pending[0].valid, pending[0].record);
        end
        void'(pending.pop_front());
      end
    endfunction

    function int bank_count(int k, int b, int q);
      int n;
      n = 0;
      for (int bank = 0; bank < 4; bank++) begin
        if (qmap_run[k][b][16 + 2 * bank +: 2] == 2'(q)) begin
          n++;
        end
      end
      return n;
    endfunction

    function bit [87:0] local_record(bit [1407:0] record, int n);
      return record[88 * n +: 88];
    endfunction

    function void capture_cycle(longint at, bit [15:0] valid, bit [1407:0] record);
      captured_cycles++;
      for (int k = 0; k < 4; k++) begin
        bit [3:0]  accepted;
        bit [87:0] rec [4];
        for (int s = 0; s < 4; s++) begin
          rec[s] = local_record(record, 4 * k + s);
          accepted[s] = valid[4 * k + s] && (((rec[s][23:0] ^ match_value[k][s]) & match_mask[k][s]) == 24'd0);
        end
        for (int b = 0; b < 2; b++) begin
          for (int q = 0; q < 4; q++) begin
            bit [3:0] want;
            int       banks;
            int       winner;
            want = '0;
            banks = bank_count(k, b, q);
            if (banks == 0) begin
              continue;
            end
            for (int s = 0; s < 4; s++) begin
              if (accepted[s] && qmap_run[k][b][3 * s + 2] && qmap_run[k][b][3 * s +: 2] == 2'(q)) begin
                want[s] = 1'b1;
              end
            end
            if (want == '0) begin
              continue;
            end
            winner = -1;
            for (int i = 0; i < 4; i++) begin
              int s;
              s = (rr_next[k][b][q] + i) % 4;
              if (winner < 0 && want[s]) begin
                winner = s;
              end
            end
            if (b == 0) begin
              write_detailed(k, q, winner, at, rec[winner], banks);
            end else begin
              write_summary(k, q, winner, at, rec[winner], banks);
            end
            rr_next[k][b][q] = (winner + 1) % 4;
            for (int s = 0; s < 4; s++) begin
              if (want[s] && s != winner) begin
                if (drops[k][b][s] < 65535) begin
                  drops[k][b][s]++;
                end
                if (b == 0) begin
                  drop_mark[k][s] = 1'b1;
                end
              end
            end
          end
        end
      end
    endfunction

    function void write_detailed(int k, int q, int s, longint at, bit [87:0] rec, int banks);
      bit [127:0] message;
      bit [31:0]  stamp;
      stamp = 32'(at + coff - 2);
      message = {4'b0000, !first_done[k][s], drop_mark[k][s], 2'(s), stamp, rec};
      det_mem[k][q][wpos[k][0][q]] = message;
      det_at[k][q][wpos[k][0][q]] = at;
      first_done[k][s] = 1'b1;
      drop_mark[k][s] = 1'b0;
      advance_queue(k, 0, q, banks);
    endfunction

    function void write_summary(int k, int q, int s, longint at, bit [87:0] rec, int banks);
      bit [63:0] message;
      bit [23:0] bits;
      bit [15:0] delta;
      bits = '0;
      for (int i = 0; i < SUMMARY_BITS; i++) begin
        bits[i] = rec[24 + int'(select[k][s][i])];
      end
      if (!sum_seen[k][s] || at - sum_last[k][s] > 65535) begin
        delta = 16'hFFFF;
      end else begin
        delta = 16'(at - sum_last[k][s]);
      end
      message = {delta, bits, rec[23:0]};
      sum_mem[k][q][wpos[k][1][q]] = message;
      sum_at[k][q][wpos[k][1][q]] = at;
      sum_seen[k][s] = 1'b1;
      sum_last[k][s] = at;
      advance_queue(k, 1, q, banks);
    endfunction

    function void advance_queue(int k, int b, int q, int banks);
      if (wpos[k][b][q] == 256 * banks - 1) begin
        wpos[k][b][q] = 0;
        wrapped[k][b][q] = 1'b1;
      end else begin
        wpos[k][b][q]++;
      end
    endfunction

    // DRAIN
    function int entry_count(int k, int b, int q);
      int banks;
      banks = bank_count(k, b, q);
      return wrapped[k][b][q] ? 256 * banks : wpos[k][b][q];
    endfunction

    function int entry_index(int k, int b, int q, int i);
      int banks;
      banks = bank_count(k, b, q);
      return wrapped[k][b][q] ? (wpos[k][b][q] + i) % (256 * banks) : i;
    endfunction

    function void drain_beats(ref beat_t beats [$]);
      beat_t beat;
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 2; b++) begin
          for (int q = 0; q < 4; q++) begin
            int count;
            if (bank_count(k, b, q) == 0) begin
              continue;
            end
            count = entry_count(k, b, q);
            beat.data = '0;
            beat.data[1:0] = 2'(k);
            beat.data[2] = 1'(b);
            beat.data[4:3] = 2'(q);
            beat.data[5] = wrapped[k][b][q];
            beat.data[18:8] = 11'(count);
            beat.keep = 16'hFFFF;
            beat.last = (count == 0);
            beats.push_back(beat);
            if (b == 0) begin
              for (int i = 0; i < count; i++) begin
                beat.data = det_mem[k][q][entry_index(k, b, q, i)];
                beat.keep = 16'hFFFF;
                beat.last = (i == count - 1);
                beats.push_back(beat);
              end
            end else begin
              for (int i = 0; i < count; i += 2) begin
                beat.data = '0;
                beat.data[63:0] = sum_mem[k][q][entry_index(k, b, q, i)];
                if (i + 1 < count) begin
                  beat.data[127:64] = sum_mem[k][q][entry_index(k, b, q, i + 1)];
                  beat.keep = 16'hFFFF;
                end else begin
                  beat.keep = 16'h00FF;
                end
                beat.last = (i + 2 >= count);
                beats.push_back(beat);
              end
            end
          end
        end
      end
    endfunction

    // SLICE REGISTERS
    function bit [31:0] select_word(int k, int s, int w);
      bit [31:0] word;
      word = '0;
      for (int j = 0; j < 5; j++) begin
        int i;
        i = 5 * w + j;
        if (i < SUMMARY_BITS) begin
          word[6 * j +: 6] = select[k][s][i];
        end
      end
      return word;
    endfunction

    function bit is_select(bit [7:0] addr, output int s, output int w);
      s = 0;
      w = 0;
      if (addr < 8'h10 || addr > 8'h2F) begin
        return 1'b0;
      end
      s = int'(addr - 8'h10) / 8;
      w = int'(addr - 8'h10) % 8;
      return w < 5;
    endfunction

    // Read of a slice register; the status is OK or BAD_ADDRESS
    function bit [31:0] slice_read(int k, bit [7:0] addr, bit capturing, output int status);
      int s;
      int w;
      status = RS_OK;
      if (is_select(addr, s, w)) begin
        return select_word(k, s, w);
      end
      case (addr) inside
        8'h00: return SLICE_ID;
        8'h01: return {31'd0, capturing};
        [8'h04:8'h07]: return {8'd0, match_value[k][addr - 8'h04]};
        [8'h08:8'h0B]: return {8'd0, match_mask[k][addr - 8'h08]};
        8'h0C, 8'h0D: return '0;
        8'h30: return qmap[k][0];
        8'h31: return qmap[k][1];
        [8'h38:8'h3B]: return 32'(drops[k][0][addr - 8'h38]);
        [8'h3C:8'h3F]: return 32'(drops[k][1][addr - 8'h3C]);
        [8'h40:8'h43]: return {21'd0, wrapped[k][0][addr - 8'h40], 10'(wpos[k][0][addr - 8'h40])};
        [8'h44:8'h47]: return {21'd0, wrapped[k][1][addr - 8'h44], 10'(wpos[k][1][addr - 8'h44])};
        default: begin
          status = RS_BAD_ADDRESS;
          return '0;
        end
      endcase
    endfunction

    // Status of a slice register write, applied when it is OK
    function int slice_write(int k, bit [7:0] addr, bit [31:0] data, bit capturing, bit apply);
      int s;
      int w;
      if (is_select(addr, s, w)) begin
        if (capturing) begin
          return RS_REFUSED;
        end
        if (apply) begin
          for (int j = 0; j < 5; j++) begin
            if (5 * w + j < SUMMARY_BITS) begin
              select[k][s][5 * w + j] = data[6 * j +: 6];
            end
          end
        end
        return RS_OK;
      end
      case (addr) inside
        [8'h04:8'h0B], 8'h30, 8'h31: begin
          if (capturing) begin
            return RS_REFUSED;
          end
          if (apply) begin
            if (addr < 8'h08) begin
              match_value[k][addr - 8'h04] = data[23:0];
            end else if (addr < 8'h0C) begin
              match_mask[k][addr - 8'h08] = data[23:0];
            end else begin
              qmap[k][addr - 8'h30] = data & QMAP_MASK;
            end
          end
          return RS_OK;
        end
        8'h0C, 8'h0D: return RS_OK;
        default: return RS_BAD_ADDRESS;
      endcase
    endfunction

  endclass

endpackage
