// =============================================================================
// cp_reference_model.sv         scoreboard reference model and checker
// =============================================================================
`timescale 1ns/1ps

package cp_reference_model_pkg;

  import fayalite_cp_tb_pkg::*;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // ===========================================================================
  // Task record
  // ===========================================================================

  class task_record;
    int           number;
    logic [127:0] desc;
    int           eng;
    bit           ntfy;
    bit           format_error;
    logic [3:0]   cause;
    int           deps[$];
    int           stall_deps[$];
    int           generation;
    longint       accept_edge;
    longint       dispatch_edge;
    longint       completion_edge;
    longint       response_edge;
    longint       tag_free_edge;
    int           tag;
    longint       lane_bound;
    longint       waiter_bound;
    longint       bank_bound[8];

    function new(int number, logic [127:0] desc, int generation);
      this.number          = number;
      this.desc            = desc;
      this.eng             = int'(desc[125:123]);
      this.ntfy            = desc[122];
      this.generation      = generation;
      this.format_error    = 0;
      this.cause           = '0;
      this.accept_edge     = -1;
      this.dispatch_edge   = -1;
      this.completion_edge = -1;
      this.response_edge   = -1;
      this.tag_free_edge   = -1;
      this.tag             = -1;
      this.lane_bound      = NEVER;
      this.waiter_bound    = NEVER;
      foreach (this.bank_bound[b])
        this.bank_bound[b] = NEVER;
    endfunction

    function bit is_null();
      return !format_error && cause != 0;
    endfunction

    function bit is_task();
      return !format_error && cause == 0;
    endfunction
  endclass

  // ===========================================================================
  // Expected response
  // ===========================================================================

  class expected_response;
    logic [63:0] word;
    logic [63:0] mask;
    int          number;
    int          barrier[$];
    bit          credits_owed;
    longint      since_edge;
    string       what;
  endclass

  // ===========================================================================
  // Reference model
  // ===========================================================================

  class reference_model;

    // Reporting
    bit     trace;
    int     errors;
    longint last_progress_edge;

    // Tasks
    int         generation;
    task_record tasks[int];
    int         order[$];
    int         undispatched[$];
    int         stalled[$];

    // Scoreboard entries
    logic [7:0] version[NUM_BUFFERS];
    int         writer[NUM_BUFFERS];
    int         latest_readers[NUM_BUFFERS][$];
    int         prev_readers[NUM_BUFFERS][$];

    // Engines and tags
    int     credit_limit[NUM_ENGINES];
    int     next_limit[NUM_ENGINES];
    bit     limits_waiting;
    int     outstanding[NUM_ENGINES];
    int     max_outstanding[NUM_ENGINES];
    int     peak_since_barrier[NUM_ENGINES];
    longint last_credit_edge[NUM_ENGINES];
    int     tag_owner[NUM_TAGS];
    int     tag_order[$];
    int     tag_cursor;
    int     tags_back_below_cursor;
    int     open_tasks;
    int     in_flight;
    int     peak_in_flight;

    // Responses
    expected_response expected[$];
    expected_response stale_expected[$];
    longint           reset_edge;
    longint           stale_until;
    int               credit_dropped[NUM_ENGINES];
    int               credit_reported[NUM_ENGINES];
    int               stale_credit_reports[NUM_ENGINES];

    // Credit pulses between the pin and the block's count. A pulse sampled at
    // edge p is judged at edge p+1, the edge that takes the credit of a task
    // whose word is sampled on its link at edge p+4, and is judged against
    // the count before that task.
    localparam int CREDIT_TO_LINK_EDGES = 4;
    int     credit_pipe_engine[$];
    longint credit_pipe_edge[$];
    int     credit_judged[NUM_ENGINES];

    // Configuration barrier
    bit     barrier_active;
    longint barrier_edge;
    int     barrier_tasks[$];

    // Age order check
    localparam int LOOKUP_EDGES_MIN = 10;
    localparam int NULL_WAKE_EDGES  = 5;
    int     credit_held[NUM_ENGINES];
    longint pulse_edges[NUM_ENGINES][$];
    bit     link_taken[NUM_ENGINES];
    bit     done_ready_before[NUM_ENGINES];
    int     lane_waiting[NUM_ENGINES][$];
    longint age_decisions;
    longint age_exact_decisions;
    longint age_free_tasks;

    // Counts
    int accepted_words;
    int accepted_tasks;
    int dispatched_tasks;
    int completed_tasks;
    int null_tasks;
    int format_errors;
    int config_packets;
    int response_count;
    int notify_count;
    int discarded_words;

    function new();
      errors             = 0;
      trace              = 0;
      last_progress_edge = 0;
      peak_in_flight     = 0;
      accepted_words     = 0;
      accepted_tasks     = 0;
      dispatched_tasks   = 0;
      completed_tasks    = 0;
      null_tasks         = 0;
      format_errors      = 0;
      config_packets     = 0;
      response_count     = 0;
      notify_count       = 0;
      discarded_words    = 0;
      age_decisions      = 0;
      age_exact_decisions = 0;
      age_free_tasks     = 0;
      barrier_edge       = -1;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        max_outstanding[e]      = 0;
        stale_credit_reports[e] = 0;
      end
      generation  = 0;
      reset_edge  = -100;
      stale_until = -100;
      clear_state();
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    // Every kind of error (its text without numbers) is shown five times at
    // most and counted.
    int kind_count[string];

    function string kind_of(string message);
      string kind;
      kind = "";
      for (int i = 0; i < message.len(); i++)
        if (!(message[i] >= "0" && message[i] <= "9"))
          kind = {kind, message.substr(i, i)};
      return kind;
    endfunction

    function void fail(string message);
      string kind;
      kind = kind_of(message);
      errors++;
      if (!kind_count.exists(kind))
        kind_count[kind] = 0;
      kind_count[kind]++;
      if (kind_count[kind] <= 5)
        $display("ERROR [%0t ns] %s", $realtime, message);
    endfunction

    function void error_summary();
      foreach (kind_count[kind])
        $display("ERRORS %0d of: %s", kind_count[kind], kind);
    endfunction

    // -------------------------------------------------------------------------
    // State after a core reset
    // -------------------------------------------------------------------------

    function void clear_state();
      order.delete();
      undispatched.delete();
      stalled.delete();
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        version[b] = '0;
        writer[b]  = -1;
        latest_readers[b].delete();
        prev_readers[b].delete();
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credit_limit[e]       = 4;
        next_limit[e]         = 4;
        outstanding[e]        = 0;
        peak_since_barrier[e] = 0;
        last_credit_edge[e]   = -1000;
        credit_dropped[e]     = 0;
        credit_reported[e]    = 0;
        credit_held[e]        = 4;
        link_taken[e]         = 0;
        done_ready_before[e]  = 0;
        pulse_edges[e].delete();
        lane_waiting[e].delete();
      end
      for (int t = 0; t < NUM_TAGS; t++)
        tag_owner[t] = -1;
      tag_order.delete();
      tag_cursor             = 0;
      tags_back_below_cursor = 0;
      credit_pipe_engine.delete();
      credit_pipe_edge.delete();
      for (int e = 0; e < NUM_ENGINES; e++)
        credit_judged[e] = 0;
      limits_waiting = 0;
      open_tasks     = 0;
      in_flight      = 0;
      barrier_active = 0;
      barrier_tasks.delete();
      expected.delete();
    endfunction

    // The first edge that samples the reset low is given. Words, dispatches
    // and responses at that edge and the two after it belong to the old state.
    function void core_reset(longint first_low_edge);
      reset_edge  = first_low_edge;
      stale_until = first_low_edge + 2;
      judge_credits(64'h7fff_ffff_ffff_ffff);
      apply_credits();
      stale_expected = expected;
      for (int e = 0; e < NUM_ENGINES; e++)
        stale_credit_reports[e] = credit_dropped[e] - credit_reported[e];
      generation++;
      clear_state();
    endfunction

    function void reset_max_outstanding();
      for (int e = 0; e < NUM_ENGINES; e++)
        max_outstanding[e] = outstanding[e];
    endfunction

    // -------------------------------------------------------------------------
    // Completion state
    // -------------------------------------------------------------------------

    // A null task completes inside the block, unseen, once its own waits are
    // over, so it counts as done when all its dependencies are.
    function bit done_before(int number, longint now);
      task_record t;
      t = tasks[number];
      if (t.format_error || t.generation != generation)
        return 1;
      if (t.is_null()) begin
        foreach (t.deps[i])
          if (!done_before(t.deps[i], now))
            return 0;
        return 1;
      end
      return t.completion_edge >= 0 && t.completion_edge < now;
    endfunction

    // Every credit is back if no engine has a task without credit return,
    // counting the credits sampled before the edge given.
    function bit credits_home(longint now);
      for (int e = 0; e < NUM_ENGINES; e++)
        if (owed(e) > 0 || last_credit_edge[e] >= now)
          return 0;
      return 1;
    endfunction

    // Tasks without credit return, counting every pulse already sampled
    function int owed(int eng);
      int pending;
      pending = credit_judged[eng];
      foreach (credit_pipe_engine[i])
        if (credit_pipe_engine[i] == eng)
          pending++;
      return outstanding[eng] - pending;
    endfunction

    function string credits_owed_text();
      string text;
      text = "";
      for (int e = 0; e < NUM_ENGINES; e++)
        if (owed(e) > 0)
          text = {text, $sformatf(" %s %0d", engine_name(e), owed(e))};
      return text;
    endfunction

    // The packet is applied once every task before it is done and every
    // credit is back, and new limits hold from then on.
    function void settle_barrier(longint now);
      if (!barrier_active)
        return;
      foreach (barrier_tasks[i])
        if (!done_before(barrier_tasks[i], now))
          return;
      if (!credits_home(now))
        return;
      end_barrier(now);
    endfunction

    function void end_barrier(longint now);
      barrier_active = 0;
      barrier_tasks.delete();
      peak_since_barrier = outstanding;
      if (limits_waiting) begin
        credit_limit   = next_limit;
        credit_held    = next_limit;
        limits_waiting = 0;
      end
    endfunction

    // Called after every edge. A configuration response may follow only an
    // edge after which every task before its packet was done and every
    // credit was back.
    function void edge_done(longint now);
      advance_tags(now);
      for (int e = 0; e < NUM_ENGINES; e++)
        if (owed(e) > 0)
          return;
      foreach (expected[i])
        if (expected[i].credits_owed) begin
          bit done;
          done = 1;
          foreach (expected[i].barrier[j])
            if (!done_before(expected[i].barrier[j], now + 1)) begin
              done = 0;
              break;
            end
          if (done)
            expected[i].credits_owed = 0;
        end
    endfunction

    // Tags are taken in decode order, so a task can have been decoded only
    // once fewer than 128 older tasks hold a tag. A null task counts as
    // holding its tag until its response is seen.
    function void advance_tags(longint now);
      while (tag_cursor < tag_order.size() &&
             tag_cursor - tags_back_below_cursor < NUM_TAGS) begin
        task_record t;
        t = tasks[tag_order[tag_cursor]];
        t.tag_free_edge = now;
        if (tag_back(t))
          tags_back_below_cursor++;
        tag_cursor++;
      end
    endfunction

    function bit tag_back(task_record t);
      return t.is_task() ? t.completion_edge >= 0 : t.response_edge >= 0;
    endfunction

    function void tag_returned(task_record t);
      if (t.tag_free_edge >= 0)
        tags_back_below_cursor++;
    endfunction

    // Earliest edge at which a task can have been in the window
    function longint window_edge(task_record t);
      if (t.tag_free_edge < 0)
        return NEVER;
      return t.tag_free_edge > t.accept_edge ? t.tag_free_edge : t.accept_edge;
    endfunction

    // Distinct buffers of a task in one bank, each one lookup
    function int bank_lookups(task_record t, int bank);
      int ids[$];
      int count;
      if (t.format_error)
        return 0;
      ids.push_back(int'(t.desc[119:109]));
      if (t.desc[121])
        ids.push_back(int'(t.desc[100:90]));
      if (t.desc[120])
        ids.push_back(int'(t.desc[81:71]));
      count = 0;
      foreach (ids[i]) begin
        bit repeated;
        repeated = 0;
        for (int j = 0; j < i; j++)
          if (ids[j] == ids[i])
            repeated = 1;
        if (!repeated && bank_of(ids[i]) == bank)
          count++;
      end
      return count;
    endfunction

    function bit stall_open(task_record s, longint now);
      foreach (s.stall_deps[j])
        if (!done_before(s.stall_deps[j], now))
          return 1;
      return 0;
    endfunction

    // Returns an older task whose destination lookup still waited at the edge
    // given, in a bank that the younger task names, or -1. Waits that are
    // over are dropped from the list, since the edge never goes back.
    function int open_stall(task_record younger, longint now);
      for (int i = 0; i < stalled.size(); i++) begin
        task_record s;
        s = tasks[stalled[i]];
        if (!stall_open(s, now)) begin
          stalled.delete(i);
          i--;
          continue;
        end
        if (s.number < younger.number && stall_open(s, now) &&
            bank_lookups(younger, bank_of(int'(s.desc[119:109]))) > 0)
          return s.number;
      end
      return -1;
    endfunction

    function bit finished(int number);
      task_record t;
      t = tasks[number];
      if (t.generation != generation)
        return 1;
      if (t.is_task())
        return t.completion_edge >= 0;
      return t.response_edge >= 0;
    endfunction

    function bit idle();
      return open_tasks == 0 && expected.size() == 0;
    endfunction

    function int unfinished_count();
      return open_tasks;
    endfunction

    // -------------------------------------------------------------------------
    // Expectations
    // -------------------------------------------------------------------------

    function void expect_response(logic [63:0] word, logic [63:0] mask, int number,
                                  longint now, string what);
      expected_response r;
      r            = new();
      r.word       = word;
      r.mask       = mask;
      r.number     = number;
      r.since_edge = now;
      r.what       = what;
      expected.push_back(r);
    endfunction

    // -------------------------------------------------------------------------
    // Host word taken
    // -------------------------------------------------------------------------

    function void accept(logic [127:0] word, longint now);
      int         number;
      task_record t;

      last_progress_edge = now;
      if (trace)
        $display("TRACE %0d host %032h", now, word);
      if (now >= reset_edge && now <= stale_until) begin
        discarded_words++;
        return;
      end
      accepted_words++;

      // host_ready is registered, so the word after a packet may still be
      // taken. It waits behind the packet, and any later word ends the
      // barrier.
      if (barrier_active && now != barrier_edge + 1) begin
        settle_barrier(now);
        if (barrier_active) begin
          bit open_task;
          open_task = 0;
          foreach (barrier_tasks[i])
            if (!done_before(barrier_tasks[i], now)) begin
              fail($sformatf("host word taken at edge %0d while task %0d from before the configuration packet taken at edge %0d is not done",
                             now, barrier_tasks[i], barrier_edge));
              open_task = 1;
              break;
            end
          if (!open_task)
            fail($sformatf("host word taken at edge %0d while credits are still owed (%s ) for tasks from before the configuration packet taken at edge %0d",
                           now, credits_owed_text(), barrier_edge));
          end_barrier(now);
        end
      end

      if (word[127:126] == 2'b01) begin
        accept_config(word, now);
        return;
      end

      number = number_of(word[61:0]);
      if (tasks.exists(number) && tasks[number].generation == generation) begin
        fail($sformatf("task number %0d taken twice", number));
        return;
      end
      t             = new(number, word, generation);
      t.accept_edge = now;
      tasks[number] = t;
      order.push_back(number);
      open_tasks++;

      if (word[127] || word[62]) begin
        t.format_error = 1;
        format_errors++;
        expect_response(response(CODE_DESC_ERROR, CAUSE_FORMAT, 7'd0, word[125:123], 32'd0),
                        '1, number, now, $sformatf("format error of task %0d", number));
        return;
      end

      accepted_tasks++;
      tag_order.push_back(number);
      decode(t);
      if (t.is_null()) begin
        null_tasks++;
        expect_response(response(CODE_DESC_ERROR, t.cause, 7'd0, 3'(t.eng), 32'd0),
                        ~(64'h7f << 49), number, now,
                        $sformatf("version error of task %0d", number));
      end else begin
        undispatched.push_back(number);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Scoreboard rules, in decode order
    // -------------------------------------------------------------------------

    function void decode(task_record t);
      bit   s0en, s1en, s0_ok, s1_ok, d_ok;
      int   did, s0id, s1id;
      logic [7:0] dver, s0ver, s1ver;
      int   reads[$];

      s0en  = t.desc[121];
      s1en  = t.desc[120];
      did   = int'(t.desc[119:109]);
      dver  = t.desc[108:101];
      s0id  = int'(t.desc[100:90]);
      s0ver = t.desc[89:82];
      s1id  = int'(t.desc[81:71]);
      s1ver = t.desc[70:63];

      // checks against the entries as decode finds them
      s0_ok   = !s0en || s0ver == version[s0id];
      s1_ok   = !s1en || s1ver == version[s1id];
      d_ok    = dver == 8'(version[did] + 8'd1);
      t.cause = {1'b0, !s0_ok, !s1_ok, !d_ok};

      // passing sources make a reader, once a buffer, never of the destination
      if (s0en && s0_ok && s0id != did)
        reads.push_back(s0id);
      if (s1en && s1_ok && s1id != did && !(s0en && s0_ok && s0id == s1id))
        reads.push_back(s1id);
      foreach (reads[i]) begin
        int b;
        b = reads[i];
        if (writer[b] >= 0)
          t.deps.push_back(writer[b]);
        latest_readers[b].push_back(t.number);
      end

      // passing destination moves the entry on, stalling on previous readers
      if (d_ok) begin
        t.stall_deps = prev_readers[did];
        if (t.stall_deps.size() > 0)
          stalled.push_back(t.number);
        for (int i = 0; i < prev_readers[did].size(); i++)
          t.deps.push_back(prev_readers[did][i]);
        for (int i = 0; i < latest_readers[did].size(); i++)
          t.deps.push_back(latest_readers[did][i]);
        if (writer[did] >= 0)
          t.deps.push_back(writer[did]);
        prev_readers[did] = latest_readers[did];
        latest_readers[did].delete();
        version[did] = 8'(version[did] + 8'd1);
        writer[did]  = t.number;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Configuration packet taken
    // -------------------------------------------------------------------------

    function void accept_config(logic [127:0] word, longint now);
      int               opcode;
      logic [31:0]      value;
      bit               good;
      expected_response r;

      config_packets++;
      opcode = int'(word[125:122]);
      value  = word[31:0];
      good   = 0;
      if (opcode == OPCODE_RING) begin
        good = value[8:0] <= value[24:16] && value[15:9] == '0 && value[31:25] == '0;
      end else if (opcode == OPCODE_CREDITS) begin
        good = 1;
        for (int e = 0; e < NUM_ENGINES; e++)
          if (value[4*e +: 4] == 0 || value[4*e +: 4] > 8)
            good = 0;
      end
      if (word[121:32] != '0)
        good = 0;

      r              = new();
      r.word         = response(good ? CODE_CONFIG_ACK : CODE_CONFIG_ERROR, 4'(opcode), 7'd0, 3'd0, value);
      r.mask         = '1;
      r.number       = -1;
      r.credits_owed = 1;
      r.since_edge   = now;
      r.what         = $sformatf("configuration %s, opcode %0d, value %08h",
                                 good ? "acknowledgement" : "error", opcode, value);
      foreach (order[i])
        if (!done_before(order[i], now))
          r.barrier.push_back(order[i]);
      expected.push_back(r);

      barrier_active = 1;
      barrier_edge   = now;
      barrier_tasks  = r.barrier;
      if (good && opcode == OPCODE_CREDITS) begin
        for (int e = 0; e < NUM_ENGINES; e++)
          next_limit[e] = int'(value[4*e +: 4]);
        limits_waiting = 1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Task word on a link
    // -------------------------------------------------------------------------

    function void dispatch(int eng, logic [127:0] word, longint now);
      int         number;
      logic [6:0] tag;
      task_record t;

      last_progress_edge = now;
      number = number_of(word[61:0]);
      tag    = word[127:121];
      if (trace)
        $display("TRACE %0d dispatch task %0d on %s tag %0d", now, number, engine_name(eng), tag);
      if (!tasks.exists(number)) begin
        fail($sformatf("%s link carries an unknown task word %032h at edge %0d",
                       engine_name(eng), word, now));
        return;
      end
      t = tasks[number];

      if (t.generation != generation) begin
        if (now < reset_edge || now > stale_until)
          fail($sformatf("task %0d from before the core reset dispatched at edge %0d", number, now));
        else if (word !== task_word(t.desc, tag))
          fail($sformatf("task word of task %0d wrong at edge %0d", number, now));
        return;
      end

      dispatched_tasks++;
      settle_barrier(now);
      if (barrier_active && t.accept_edge > barrier_edge)
        fail($sformatf("task %0d, taken after the configuration packet of edge %0d, dispatched at edge %0d before the tasks ahead of the packet were done",
                       number, barrier_edge, now));
      if (t.format_error) begin
        fail($sformatf("task %0d with a format error dispatched at edge %0d", number, now));
        return;
      end
      if (t.is_null()) begin
        fail($sformatf("null task %0d (cause %04b) dispatched on %s at edge %0d",
                       number, t.cause, engine_name(eng), now));
        return;
      end
      if (t.dispatch_edge >= 0) begin
        fail($sformatf("task %0d dispatched again at edge %0d (first at %0d)",
                       number, now, t.dispatch_edge));
        return;
      end
      if (t.eng != eng)
        fail($sformatf("task %0d for %s dispatched on %s at edge %0d",
                       number, engine_name(t.eng), engine_name(eng), now));
      if (word !== task_word(t.desc, tag))
        fail($sformatf("task %0d word at edge %0d is %032h, expected %032h",
                       number, now, word, task_word(t.desc, tag)));

      foreach (t.deps[i])
        if (!done_before(t.deps[i], now)) begin
          fail($sformatf("task %0d dispatched at edge %0d before task %0d, which it waits for, completed",
                         number, now, t.deps[i]));
          break;
        end

      if (tag_owner[tag] >= 0)
        fail($sformatf("task %0d dispatched at edge %0d with tag %0d, still held by task %0d",
                       number, now, tag, tag_owner[tag]));

      // no dispatch behind a waiting destination lookup of a named bank
      begin
        int staller;
        staller = open_stall(t, now);
        if (staller >= 0) begin
          task_record s;
          string      readers;
          s       = tasks[staller];
          readers = "";
          foreach (s.stall_deps[i])
            if (!done_before(s.stall_deps[i], now))
              readers = {readers, $sformatf(" %0d", s.stall_deps[i])};
          fail($sformatf("task %0d dispatched at edge %0d, although it names bank %0d, where the destination lookup of older task %0d (buffer %0d version %0d) still waits for readers of the previous version (tasks%s not completed)",
                         number, now, bank_of(int'(s.desc[119:109])), staller,
                         int'(s.desc[119:109]), int'(s.desc[108:101]), readers));
        end
      end

      check_age_order(t, now);
      record_witness(t, now);

      foreach (undispatched[i])
        if (undispatched[i] == number) begin
          undispatched.delete(i);
          break;
        end

      t.tag           = int'(tag);
      t.dispatch_edge = now;
      tag_owner[tag]  = number;
      in_flight++;
      if (in_flight > peak_in_flight)
        peak_in_flight = in_flight;
      if (in_flight > NUM_TAGS)
        fail($sformatf("%0d tasks dispatched and not completed at edge %0d", in_flight, now));

      outstanding[eng]++;
      if (outstanding[eng] > max_outstanding[eng])
        max_outstanding[eng] = outstanding[eng];
      if (outstanding[eng] > peak_since_barrier[eng])
        peak_since_barrier[eng] = outstanding[eng];
      link_taken[eng] = 1;
      if (outstanding[eng] > credit_limit[eng])
        fail($sformatf("%s holds %0d tasks without credit return at edge %0d, limit %0d",
                       engine_name(eng), outstanding[eng], now, credit_limit[eng]));
    endfunction

    // -------------------------------------------------------------------------
    // Completion word taken
    // -------------------------------------------------------------------------

    function void completion(int eng, logic [31:0] word, longint now);
      logic [6:0] tag;
      int         number;
      task_record t;

      last_progress_edge = now;
      if (now >= reset_edge && now <= stale_until)
        return;
      tag    = word[31:25];
      number = tag_owner[tag];
      if (trace)
        $display("TRACE %0d completion tag %0d on %s, task %0d", now, tag, engine_name(eng), number);
      if (number < 0 || tasks[number].eng != eng) begin
        expect_response(response(CODE_DONE_ERROR, 4'd0, tag, 3'(eng), {7'd0, word[24:0]}),
                        '1, -1, now,
                        $sformatf("completion error for tag %0d on %s", tag, engine_name(eng)));
        return;
      end
      t                 = tasks[number];
      t.completion_edge = now;
      tag_owner[tag]    = -1;
      tag_returned(t);
      open_tasks--;
      in_flight--;
      completed_tasks++;
      lane_waiting[eng].push_back(number);
      if (t.ntfy)
        expect_response(response(CODE_NOTIFY, 4'd0, tag, 3'(eng), {7'd0, word[24:0]}),
                        '1, number, now, $sformatf("notify of task %0d", number));
    endfunction

    // -------------------------------------------------------------------------
    // Credit pulse taken
    // -------------------------------------------------------------------------

    // A credit counted here may still be on its way into the block's counter,
    // so a full engine counts as full for three more edges.
    function void credit(int eng, longint now);
      last_progress_edge = now;
      if (trace)
        $display("TRACE %0d credit on %s", now, engine_name(eng));
      if (now >= reset_edge && now <= stale_until)
        return;
      last_credit_edge[eng] = now;
      pulse_edges[eng].push_back(now);
      credit_pipe_engine.push_back(eng);
      credit_pipe_edge.push_back(now);
    endfunction

    // Before the task links of an edge are read. A pulse finds the count
    // before the task of this edge, so it is dropped when no task is out.
    function void judge_credits(longint now);
      while (credit_pipe_edge.size() > 0 &&
             credit_pipe_edge[0] + CREDIT_TO_LINK_EDGES <= now) begin
        int eng;
        eng = credit_pipe_engine.pop_front();
        void'(credit_pipe_edge.pop_front());
        if (outstanding[eng] - credit_judged[eng] > 0)
          credit_judged[eng]++;
        else
          credit_dropped[eng]++;
      end
    endfunction

    // After the task links of an edge are read, so that no task uses a
    // credit judged in its own cycle
    function void apply_credits();
      for (int e = 0; e < NUM_ENGINES; e++) begin
        outstanding[e]  -= credit_judged[e];
        credit_judged[e] = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Response word taken
    // -------------------------------------------------------------------------

    function void take_response(logic [63:0] word, longint now);
      logic [3:0] code;
      int         eng;
      int         early;

      last_progress_edge = now;
      response_count++;
      if (trace)
        $display("TRACE %0d response %016h", now, word);
      code = word[63:60];

      if (now >= reset_edge && now <= stale_until) begin
        foreach (stale_expected[i])
          if ((word & stale_expected[i].mask) == (stale_expected[i].word & stale_expected[i].mask)) begin
            stale_expected.delete(i);
            return;
          end
        if (code == CODE_CREDIT_ERROR && stale_credit_reports[int'(word[48:46])] > 0) begin
          stale_credit_reports[int'(word[48:46])]--;
          return;
        end
        fail($sformatf("unexpected response %016h at edge %0d, in the first edges of a core reset", word, now));
        return;
      end

      if (code == CODE_CREDIT_ERROR) begin
        eng = int'(word[48:46]);
        if (word !== response(CODE_CREDIT_ERROR, 4'd0, 7'd0, 3'(eng), 32'd0))
          fail($sformatf("credit error response %016h has fields that must be 0", word));
        if (credit_reported[eng] >= credit_dropped[eng])
          fail($sformatf("credit error for %s at edge %0d, but %0d credits were dropped and %0d reported",
                         engine_name(eng), now, credit_dropped[eng], credit_reported[eng]));
        credit_reported[eng]++;
        return;
      end

      early = -1;
      foreach (expected[i]) begin
        expected_response r;
        bit               ready;
        r = expected[i];
        if ((word & r.mask) != (r.word & r.mask))
          continue;
        ready = 1;
        if (r.number >= 0) begin
          task_record t;
          t = tasks[r.number];
          if (t.is_null())
            foreach (t.deps[j])
              if (!done_before(t.deps[j], now))
                ready = 0;
        end
        foreach (r.barrier[j])
          if (!done_before(r.barrier[j], now))
            ready = 0;
        if (r.credits_owed)
          ready = 0;
        if (!ready) begin
          if (early < 0)
            early = i;
          continue;
        end
        if (r.number >= 0 && !tasks[r.number].is_task()) begin
          tasks[r.number].response_edge = now;
          tasks[r.number].tag           = int'(word[55:49]);
          if (!tasks[r.number].format_error)
            tag_returned(tasks[r.number]);
          open_tasks--;
        end

        // completion responses of one link in the order of its completions
        if (code == CODE_NOTIFY || code == CODE_DONE_ERROR) begin
          if (code == CODE_NOTIFY)
            notify_count++;
          for (int j = 0; j < i; j++)
            if ((expected[j].word[63:60] == CODE_NOTIFY || expected[j].word[63:60] == CODE_DONE_ERROR) &&
                expected[j].word[48:46] == word[48:46]) begin
              fail($sformatf("response %016h (%s) at edge %0d overtakes %s of the same link, completed earlier",
                             word, r.what, now, expected[j].what));
              break;
            end
        end
        expected.delete(i);
        return;
      end

      if (early >= 0 && expected[early].credits_owed)
        fail($sformatf("response %016h (%s) at edge %0d before the tasks ahead of its packet were done and every credit was back",
                       word, expected[early].what, now));
      else if (early >= 0)
        fail($sformatf("response %016h (%s) at edge %0d before the tasks it waits for are done",
                       word, expected[early].what, now));
      else
        fail($sformatf("unexpected response %016h at edge %0d", word, now));
    endfunction

    // -------------------------------------------------------------------------
    // Age order
    // -------------------------------------------------------------------------

    // Earliest edge that can load the ready bit of a task: its lookups after
    // the host word and a free tag, behind every older destination lookup
    // that waits in a bank it names, and one edge after the wake lane of each
    // task it waits for.
    function longint ready_earliest(task_record t);
      longint bound;
      bound = window_edge(t);
      if (bound != NEVER)
        bound += LOOKUP_EDGES_MIN;
      foreach (t.deps[i])
        bound = later(bound, wake_earliest(tasks[t.deps[i]]));
      foreach (stalled[i]) begin
        task_record s;
        s = tasks[stalled[i]];
        if (s.number < t.number && bank_lookups(t, bank_of(int'(s.desc[119:109]))) > 0)
          foreach (s.stall_deps[j])
            bound = later(bound, wake_earliest(tasks[s.stall_deps[j]]));
      end
      return bound;
    endfunction

    function longint wake_earliest(task_record d);
      longint bound;
      if (d.format_error || d.generation != generation)
        return 0;
      if (d.is_task())
        return d.completion_edge < 0 ? NEVER : d.completion_edge + 2;
      bound = ready_earliest(d);
      return bound == NEVER ? NEVER : bound + NULL_WAKE_EDGES;
    endfunction

    function longint later(longint a, longint b);
      return a > b ? a : b;
    endfunction

    // Latest edge by which the ready bit of a task is loaded, from what the
    // ports have shown so far, or NEVER
    function longint ready_latest(task_record t);
      longint bound;
      bound = window_edge(t);
      for (int b = 0; b < 8; b++)
        if (bank_lookups(t, b) > 0 && t.bank_bound[b] > bound)
          bound = t.bank_bound[b];
      foreach (t.deps[i]) begin
        task_record d;
        longint     wake;
        d = tasks[t.deps[i]];
        if (d.format_error || d.generation != generation)
          continue;
        wake = d.lane_bound == NEVER ? NEVER : d.lane_bound + 1;
        if (d.waiter_bound < wake)
          wake = d.waiter_bound;
        if (wake > bound)
          bound = wake;
      end
      return bound;
    endfunction

    // The task on a link at edge n was granted at edge n-3 from the ready
    // bits loaded at edge n-4 and the credit counts after that edge. Every
    // older task with a credit is judged against its earliest and latest
    // ready edge.
    function void check_age_order(task_record x, longint now);
      bit exact;
      exact = 1;
      age_decisions++;
      foreach (undispatched[i]) begin
        task_record y;
        longint     earliest, latest;
        if (undispatched[i] == x.number)
          break;
        y = tasks[undispatched[i]];
        if (y.generation != generation || credit_held[y.eng] == 0)
          continue;
        earliest = ready_earliest(y);
        if (earliest > now - 4)
          continue;
        latest = ready_latest(y);
        if (latest <= now - 4) begin
          fail($sformatf("task %0d dispatched at edge %0d, granted at edge %0d, while older task %0d was eligible: ready from edge %0d at the latest and %0d credits held on %s",
                         x.number, now, now - 3, y.number, latest, credit_held[y.eng], engine_name(y.eng)));
          break;
        end
        exact = 0;
        age_free_tasks++;
      end
      if (exact)
        age_exact_decisions++;
    endfunction

    // Lookups of one bank return in decode order, so an older task's lookups
    // in a bank that the dispatched task names were back an edge before its
    // own. A task that waited for another shows that the wake lane of the
    // other had passed.
    function void record_witness(task_record x, longint now);
      for (int b = 0; b < 8; b++) begin
        if (bank_lookups(x, b) == 0)
          continue;
        foreach (undispatched[i]) begin
          task_record y;
          if (undispatched[i] == x.number)
            break;
          y = tasks[undispatched[i]];
          if (y.bank_bound[b] == NEVER && bank_lookups(y, b) > 0)
            y.bank_bound[b] = now - 5;
        end
      end
      foreach (x.deps[i])
        if (tasks[x.deps[i]].waiter_bound > now - 4)
          tasks[x.deps[i]].waiter_bound = now - 4;
    endfunction

    // Called after the links of every edge. The credit count of edge n-3 is
    // settled once its grant shows on a link at edge n, and a link whose
    // done_ready is high at two edges in a row holds no completion taken
    // before the first of them, so every such completion had its lane.
    function void age_edge(longint now, bit done_ready[NUM_ENGINES]);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        bit pulse, counted;
        pulse = 0;
        while (pulse_edges[e].size() > 0 && pulse_edges[e][0] + 1 <= now - 3) begin
          void'(pulse_edges[e].pop_front());
          pulse = 1;
        end
        counted = pulse && credit_held[e] < credit_limit[e];
        if (link_taken[e] && !counted)
          credit_held[e]--;
        else if (counted && !link_taken[e])
          credit_held[e]++;
        link_taken[e] = 0;

        if (done_ready_before[e] && done_ready[e])
          while (lane_waiting[e].size() > 0 &&
                 tasks[lane_waiting[e][0]].completion_edge <= now - 2)
            tasks[lane_waiting[e].pop_front()].lane_bound = now - 1;
        done_ready_before[e] = done_ready[e];
      end
    endfunction

    // -------------------------------------------------------------------------
    // End of run
    // -------------------------------------------------------------------------

    function void final_check();
      int shown;
      shown = 0;
      foreach (order[i]) begin
        task_record t;
        t = tasks[order[i]];
        if (finished(t.number))
          continue;
        if (shown++ < 10) begin
          if (t.is_task())
            fail($sformatf("task %0d for %s never %s (taken at edge %0d)", t.number,
                           engine_name(t.eng), t.dispatch_edge < 0 ? "dispatched" : "completed",
                           t.accept_edge));
          else
            fail($sformatf("%s task %0d never answered (taken at edge %0d)",
                           t.format_error ? "format error" : "null", t.number, t.accept_edge));
        end else begin
          errors++;
        end
      end
      foreach (expected[i])
        if (i < 10)
          fail($sformatf("response never arrived: %s (%016h, due since edge %0d)",
                         expected[i].what, expected[i].word, expected[i].since_edge));
        else
          errors++;
      for (int e = 0; e < NUM_ENGINES; e++)
        if (credit_dropped[e] > 0 && credit_reported[e] == 0)
          fail($sformatf("%0d credits dropped on %s and no credit error reported",
                         credit_dropped[e], engine_name(e)));
    endfunction

  endclass

endpackage
