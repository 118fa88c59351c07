package es_ref_pkg;

  localparam int TRIBS = 256;
  localparam int PAGES = 512;
  localparam int READ_LATENCY = 6;
  localparam int FIRST_EDGE = 133;
  localparam int FREE_DELAY = 3;
  localparam int POOL_GUARD = 508;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam int OP_ENABLE = 1;
  localparam int OP_DISABLE = 2;
  localparam int OP_QUOTA = 3;
  localparam int OP_STATUS = 4;
  localparam int OP_CLEAR = 5;
  localparam int OP_COUNTER = 6;
  localparam int OP_CLEAR_COUNTERS = 7;

  localparam int COUNT_OVERFLOW = 0;
  localparam int COUNT_QUEUE_FULL = 1;
  localparam int COUNT_DISABLED = 2;
  localparam int COUNT_UNDERFLOW = 3;

  typedef enum int {
    OUT_IGNORED,
    OUT_ACCEPTED,
    OUT_DISABLED,
    OUT_QUOTA,
    OUT_POOL,
    OUT_AMBIGUOUS
  } outcome_t;

  typedef enum int {
    RESP_NONE,
    RESP_BEAT,
    RESP_UNDERFLOW
  } response_kind_t;

  typedef struct {
    response_kind_t kind;
    int trib;
    int seq;
    int gen;
    longint write_edge;
    bit ambiguous;
  } response_t;

  int unsigned data_salt = 32'h5eed_0001;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(int trib, int seq, int gen);
    logic [255:0] data;
    logic [31:0] base;
    base = mix32(data_salt ^ (32'(trib) << 24) ^ (32'(gen) << 16) ^ 32'(seq) * 32'h9e37_79b1);
    for (int word = 0; word < 8; word++)
      data[word * 32 +: 32] = mix32(base + 32'(word) * 32'h85eb_ca77);
    return data;
  endfunction

  function automatic logic [31:0] status_word(int occupancy, bit page, bit enabled, bit overflow, bit underflow);
    return {17'd0, underflow, overflow, enabled, page, 11'(occupancy)};
  endfunction

  class es_ref_model;

    bit enabled[TRIBS];
    int quota[TRIBS];

    // pages that the pool rule counts for each tributary: a lowered quota or a DISABLE counts
    // with the old quota until the tributary has been read down to the new one
    int counted[TRIBS];
    int counted_target[TRIBS];

    // unread beats of each tributary, oldest first
    int beat_seq[TRIBS][$];
    longint beat_edge[TRIBS][$];

    // pages held by each tributary, oldest first
    int page_fill[TRIBS][$];
    int page_read[TRIBS][$];
    longint page_start[TRIBS][$];

    longint last_return[TRIBS];
    bit overflow[TRIBS];
    bit underflow[TRIBS];
    bit overflow_open[TRIBS];
    bit underflow_open[TRIBS];

    // pending queue-full outcome of a beat, resolved by the bench
    bit beat_unsure[TRIBS];

    int count_low[4];
    int count_high[4];
    longint events[4];

    int held;
    longint return_ready[$];
    int return_trib[$];
    bit return_waits[$];

    longint first_edge;
    int generation;

    // command in flight
    bit command_active;
    int command_op;
    int command_trib;
    int command_quota;
    int occupancy_low;
    int occupancy_high;
    bit [1:0] seen_page;
    bit [1:0] seen_enabled;
    bit [1:0] seen_overflow;
    bit [1:0] seen_underflow;
    bit alarm_event;
    int low_at_open[4];
    longint events_at_open[4];

    string last_note;

    // beats of a tributary written while its ENABLE or DISABLE is in flight, settled by the
    // bench from STATUS afterwards because the order of command and beat is free
    int loose_trib;
    int loose_seq[$];
    longint loose_edge[$];
    int loose_closed_at;

    function new();
      generation = 0;
      wipe();
      first_edge = NEVER;
    endfunction

    // data path state lost by es_rst_n or power-on
    function void wipe();
      for (int t = 0; t < TRIBS; t++) begin
        enabled[t] = 0;
        quota[t] = 0;
        counted[t] = 0;
        counted_target[t] = 0;
        beat_seq[t] = {};
        beat_edge[t] = {};
        page_fill[t] = {};
        page_read[t] = {};
        page_start[t] = {};
        last_return[t] = -10;
        overflow[t] = 0;
        underflow[t] = 0;
        overflow_open[t] = 0;
        underflow_open[t] = 0;
        beat_unsure[t] = 0;
      end
      for (int c = 0; c < 4; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
        events[c] = 0;
      end
      held = 0;
      return_ready = {};
      return_trib = {};
      return_waits = {};
      command_active = 0;
      loose_trib = -1;
      loose_seq = {};
      loose_edge = {};
      loose_closed_at = -1;
      generation++;
    endfunction

    function void es_reset_assert();
      wipe();
      first_edge = NEVER;
    endfunction

    // clock_edge is the last edge that sampled es_rst_n low
    function void es_reset_release(longint clock_edge);
      first_edge = clock_edge + FIRST_EDGE;
    endfunction

    function bit ready(longint clock_edge);
      return clock_edge >= first_edge;
    endfunction

    function int occupancy(int trib);
      return beat_seq[trib].size();
    endfunction

    function bit holds_page(int trib);
      return page_fill[trib].size() != 0;
    endfunction

    function int pages_held();
      return held;
    endfunction

    function int quota_sum();
      int sum = 0;
      for (int t = 0; t < TRIBS; t++) begin
        if (counted[t] > counted_target[t] && page_fill[t].size() <= counted_target[t])
          counted[t] = counted_target[t];
        sum += counted[t];
      end
      return sum;
    endfunction

    function void count_pages(int trib, int target);
      if (target >= counted[trib])
        counted[trib] = target;
      counted_target[trib] = target;
    endfunction

    function bit alarm_any(output bit known);
      bit any = 0;
      known = 1;
      for (int t = 0; t < TRIBS; t++) begin
        if (overflow_open[t] || underflow_open[t])
          known = 0;
        if (overflow[t] || underflow[t])
          any = 1;
      end
      return any;
    endfunction

    function void count(int which);
      events[which]++;
      if (count_low[which] < 16'hffff)
        count_low[which]++;
      if (count_high[which] < 16'hffff)
        count_high[which]++;
    endfunction

    function void set_alarm(int trib, bit is_overflow);
      if (is_overflow) begin
        overflow[trib] = 1;
        overflow_open[trib] = 0;
      end else begin
        underflow[trib] = 1;
        underflow_open[trib] = 0;
      end
      if (command_active && command_trib == trib)
        alarm_event = 1;
    endfunction

    // pages that a beat sampled at clock_edge can take
    function int free_sure(longint clock_edge);
      int waiting = 0;
      foreach (return_ready[i])
        if (return_ready[i] > clock_edge)
          waiting++;
      return PAGES - held - waiting;
    endfunction

    function void return_page(int trib, longint ready_edge, bit waits);
      held--;
      return_ready.push_back(ready_edge);
      return_trib.push_back(trib);
      return_waits.push_back(waits);
    endfunction

    // a page freed at its second beat right after the next page began may go back only at the next read
    function void settle_returns(int trib, longint clock_edge);
      foreach (return_ready[i])
        if (return_trib[i] == trib && return_waits[i]) begin
          return_ready[i] = clock_edge + FREE_DELAY;
          return_waits[i] = 0;
        end
    endfunction

    function void tick(longint clock_edge);
      while (return_ready.size() != 0 && return_ready[0] <= clock_edge && !return_waits[0]) begin
        void'(return_ready.pop_front());
        void'(return_trib.pop_front());
        void'(return_waits.pop_front());
      end
      if (command_active)
        watch_command();
    endfunction

    function bit starts_page(int trib);
      return page_fill[trib].size() == 0 || page_fill[trib][$] == 2;
    endfunction

    function outcome_t judge(int trib, bit on, int limit, longint clock_edge);
      int seen;
      if (!on)
        return OUT_DISABLED;
      seen = beat_seq[trib].size() + ((last_return[trib] == clock_edge - 1) ? 1 : 0);
      if (seen + 1 > 2 * limit)
        return OUT_QUOTA;
      if (starts_page(trib)) begin
        if (free_sure(clock_edge) > 0)
          return OUT_ACCEPTED;
        if (PAGES - held <= 0)
          return OUT_POOL;
        if (quota_sum() <= POOL_GUARD)
          return OUT_ACCEPTED;
        return OUT_AMBIGUOUS;
      end
      return OUT_ACCEPTED;
    endfunction

    function bit setting_pending(int trib);
      return command_active && command_trib == trib &&
             (command_op == OP_ENABLE || command_op == OP_DISABLE || command_op == OP_QUOTA);
    endfunction

    function void setting_after(int trib, output bit on, output int limit);
      on = enabled[trib];
      limit = quota[trib];
      if (command_op == OP_ENABLE) begin
        on = 1;
        limit = command_quota;
      end else if (command_op == OP_DISABLE) begin
        on = 0;
      end else if (command_op == OP_QUOTA) begin
        limit = command_quota;
      end
    endfunction

    function void loose_start(int trib);
      loose_trib = trib;
      loose_seq = {};
      loose_edge = {};
      loose_closed_at = -1;
    endfunction

    // taken counts the beats before the close that were accepted, which are the last ones after
    // an ENABLE and the first ones after a DISABLE. Beats after the close follow the new setting.
    function void loose_settle(int taken);
      int trib = loose_trib;
      int before_close = (loose_closed_at < 0) ? loose_seq.size() : loose_closed_at;
      bit keep;
      loose_trib = -1;
      for (int i = 0; i < loose_seq.size(); i++) begin
        if (i < before_close)
          keep = enabled[trib] ? (i >= before_close - taken) : (i < taken);
        else
          keep = enabled[trib];
        if (keep) begin
          if (starts_page(trib)) begin
            page_fill[trib].push_back(1);
            page_read[trib].push_back(0);
            page_start[trib].push_back(loose_edge[i]);
            held++;
          end else begin
            page_fill[trib][$] = 2;
          end
          beat_seq[trib].push_back(loose_seq[i]);
          beat_edge[trib].push_back(loose_edge[i]);
        end else begin
          count(COUNT_DISABLED);
        end
      end
      loose_seq = {};
      loose_edge = {};
    endfunction

    function int loose_count(bit after_close);
      int before_close = (loose_closed_at < 0) ? loose_seq.size() : loose_closed_at;
      return after_close ? loose_seq.size() - before_close : before_close;
    endfunction

    // a beat sampled at clock_edge
    function outcome_t write(longint clock_edge, int trib, int seq, bit unsure = 0);
      outcome_t outcome;
      if (!ready(clock_edge))
        return OUT_IGNORED;
      if (trib == loose_trib) begin
        loose_seq.push_back(seq);
        loose_edge.push_back(clock_edge);
        return OUT_ACCEPTED;
      end
      outcome = judge(trib, enabled[trib], quota[trib], clock_edge);
      if (setting_pending(trib)) begin
        bit on;
        int limit;
        setting_after(trib, on, limit);
        if (judge(trib, on, limit, clock_edge) != outcome) begin
          last_note = $sformatf("beat for tributary %0d during its command, outcome depends on the order", trib);
          return OUT_AMBIGUOUS;
        end
      end
      case (outcome)
        OUT_ACCEPTED: begin
          if (starts_page(trib)) begin
            page_fill[trib].push_back(1);
            page_read[trib].push_back(0);
            page_start[trib].push_back(clock_edge);
            held++;
          end else begin
            page_fill[trib][$] = 2;
          end
          beat_seq[trib].push_back(seq);
          beat_edge[trib].push_back(clock_edge);
          beat_unsure[trib] = unsure;
        end
        OUT_DISABLED: count(COUNT_DISABLED);
        OUT_QUOTA, OUT_POOL: begin
          count(COUNT_OVERFLOW);
          set_alarm(trib, 1);
        end
        OUT_AMBIGUOUS:
          last_note = $sformatf("beat for tributary %0d needs a page that may still be on its way back", trib);
        default: ;
      endcase
      return outcome;
    endfunction

    // the bench found that the last beat of trib was dropped with a full write queue
    function void queue_full_drop(int trib);
      void'(beat_seq[trib].pop_back());
      void'(beat_edge[trib].pop_back());
      if (page_fill[trib][$] == 2) begin
        page_fill[trib][$] = 1;
      end else begin
        void'(page_fill[trib].pop_back());
        void'(page_read[trib].pop_back());
        void'(page_start[trib].pop_back());
        held--;
      end
      beat_unsure[trib] = 0;
      count(COUNT_QUEUE_FULL);
      set_alarm(trib, 1);
    endfunction

    function void queue_full_kept(int trib);
      beat_unsure[trib] = 0;
    endfunction

    // a request sampled at clock_edge
    function response_t request(longint clock_edge, int trib);
      response_t response;
      response.kind = RESP_NONE;
      response.trib = trib;
      response.seq = -1;
      response.gen = generation;
      response.write_edge = -1;
      response.ambiguous = 0;
      if (!ready(clock_edge))
        return response;
      settle_returns(trib, clock_edge);
      if (beat_seq[trib].size() == 0) begin
        bit on = enabled[trib];
        bit either = 0;
        response.kind = RESP_UNDERFLOW;
        count(COUNT_UNDERFLOW);
        if (setting_pending(trib)) begin
          bit after_on;
          int after_limit;
          setting_after(trib, after_on, after_limit);
          either = after_on != on;
        end

        // the alarm is raised for an enabled tributary only, and left open while its ENABLE or DISABLE is in flight
        if (either) begin
          if (!underflow[trib])
            underflow_open[trib] = 1;
        end else if (on) begin
          set_alarm(trib, 0);
        end

        if (page_fill[trib].size() != 0) begin
          if (either) begin
            response.ambiguous = 1;
            last_note = $sformatf("empty read of tributary %0d during its command, page return depends on the order", trib);
          end
          if (!on) begin
            page_fill[trib] = {};
            page_read[trib] = {};
            page_start[trib] = {};
            return_page(trib, clock_edge + FREE_DELAY, 0);
          end
        end
        return response;
      end
      if (beat_unsure[trib] && beat_seq[trib].size() == 1)
        response.ambiguous = 1;
      response.kind = RESP_BEAT;
      response.seq = beat_seq[trib].pop_front();
      response.write_edge = beat_edge[trib].pop_front();
      last_return[trib] = clock_edge;
      if (page_read[trib][0] == 2) begin
        void'(page_fill[trib].pop_front());
        void'(page_read[trib].pop_front());
        void'(page_start[trib].pop_front());
        return_page(trib, clock_edge + FREE_DELAY, 0);
      end
      page_read[trib][0]++;
      if (page_read[trib][0] == 2 && page_fill[trib].size() > 1) begin
        bit waits = page_start[trib][1] >= clock_edge - 3;
        void'(page_fill[trib].pop_front());
        void'(page_read[trib].pop_front());
        void'(page_start[trib].pop_front());
        return_page(trib, waits ? NEVER : clock_edge + FREE_DELAY, waits);
      end
      return response;
    endfunction

    // whether a request at clock_edge would free a page with a known return time
    function bit read_frees(int trib, longint clock_edge);
      if (beat_seq[trib].size() == 0)
        return 0;
      if (page_read[trib][0] == 2)
        return 1;
      return page_read[trib][0] == 1 && page_fill[trib].size() > 1 && page_start[trib][1] < clock_edge - 3;
    endfunction

    // commands
    function void watch_command();
      int beats = beat_seq[command_trib].size();
      if (beats < occupancy_low)
        occupancy_low = beats;
      if (beats > occupancy_high)
        occupancy_high = beats;
      seen_page[holds_page(command_trib)] = 1;
      seen_enabled[enabled[command_trib]] = 1;
      seen_overflow[overflow[command_trib]] = 1;
      seen_underflow[underflow[command_trib]] = 1;
      if (overflow_open[command_trib])
        seen_overflow = 2'b11;
      if (underflow_open[command_trib])
        seen_underflow = 2'b11;
    endfunction

    function void command_open(int op, int trib, int quota_arg);
      command_active = 1;
      command_op = op;
      command_trib = (op == OP_COUNTER) ? trib % 4 : trib;
      command_quota = quota_arg;
      occupancy_low = 1 << 30;
      occupancy_high = -1;
      seen_page = 0;
      seen_enabled = 0;
      seen_overflow = 0;
      seen_underflow = 0;
      alarm_event = 0;
      for (int c = 0; c < 4; c++) begin
        low_at_open[c] = count_low[c];
        events_at_open[c] = events[c];
      end
      watch_command();
    endfunction

    // a command cut off by presetn, to be sent again
    function void command_cut();
      command_active = 0;
    endfunction

    function bit status_fits(logic [31:0] result, output string why);
      int beats = result[10:0];
      why = "";
      if (result[31:15] != 0)
        why = "reserved bits set";
      else if (beats < occupancy_low || beats > occupancy_high)
        why = $sformatf("occupancy %0d outside %0d..%0d", beats, occupancy_low, occupancy_high);
      else if (!seen_page[result[11]])
        why = $sformatf("holds-page bit %0b", result[11]);
      else if (!seen_enabled[result[12]])
        why = $sformatf("enabled bit %0b", result[12]);
      else if (!seen_overflow[result[13]])
        why = $sformatf("overflow alarm %0b", result[13]);
      else if (!seen_underflow[result[14]])
        why = $sformatf("underflow alarm %0b", result[14]);
      return why == "";
    endfunction

    function string expected_status();
      return $sformatf("occupancy %0d..%0d page %b enabled %b overflow %b underflow %b",
                       occupancy_low, occupancy_high, seen_page, seen_enabled, seen_overflow, seen_underflow);
    endfunction

    // called once BUSY is seen low, returns whether the result is right
    function bit command_close(logic [31:0] result, output string why);
      int t = command_trib;
      bit fits = 1;
      watch_command();
      why = "";
      case (command_op)
        OP_ENABLE: begin
          enabled[t] = 1;
          quota[t] = command_quota;
          count_pages(t, command_quota + 1);
          fits = result == 0;
        end
        OP_DISABLE: begin
          enabled[t] = 0;
          count_pages(t, 0);
          fits = result == 0;
        end
        OP_QUOTA: begin
          quota[t] = command_quota;
          if (enabled[t])
            count_pages(t, command_quota + 1);
          fits = result == 0;
        end
        OP_STATUS: begin
          fits = status_fits(result, why);
          if (fits && !alarm_event) begin
            overflow[t] = result[13];
            underflow[t] = result[14];
            overflow_open[t] = 0;
            underflow_open[t] = 0;
          end
        end
        OP_CLEAR: begin
          fits = status_fits(result, why);
          overflow[t] = 0;
          underflow[t] = 0;
          overflow_open[t] = alarm_event;
          underflow_open[t] = alarm_event;
        end
        OP_COUNTER: begin
          int value = result[15:0];
          fits = result[31:16] == 0 && value >= low_at_open[t] && value <= count_high[t];
          if (!fits)
            why = $sformatf("counter %0d reads %0d, expected %0d..%0d", t, value, low_at_open[t], count_high[t]);
          else if (count_low[t] != count_high[t] && events[t] == events_at_open[t]) begin
            count_low[t] = value;
            count_high[t] = value;
          end
        end
        OP_CLEAR_COUNTERS: begin
          fits = result == 0;
          for (int c = 0; c < 4; c++) begin
            longint since = events[c] - events_at_open[c];
            count_low[c] = 0;
            count_high[c] = (since > 16'hffff) ? 16'hffff : int'(since);
          end
        end
        default: fits = 0;
      endcase
      if (!fits && why == "")
        why = $sformatf("result %h", result);
      if (t == loose_trib)
        loose_closed_at = loose_seq.size();
      command_active = 0;
      return fits;
    endfunction

    // the values each alarm bit of a tributary may have, 2'b11 where it is open
    function void alarms(int trib, output bit [1:0] over, output bit [1:0] under);
      over = overflow_open[trib] ? 2'b11 : (overflow[trib] ? 2'b10 : 2'b01);
      under = underflow_open[trib] ? 2'b11 : (underflow[trib] ? 2'b10 : 2'b01);
    endfunction

  endclass

endpackage
