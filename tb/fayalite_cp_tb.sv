// =============================================================================
// fayalite_cp_tb.sv             self-checking testbench of fayalite_cp
// =============================================================================
`timescale 1ns/1ps

module fayalite_cp_tb;

  import fayalite_cp_tb_pkg::*;
  import cp_reference_model_pkg::*;
  import cp_engine_model_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  core_period  = 1.25;
  real  fab_period   = 1.0;
  bit   clocks_ready = 1'b0;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    clocks_ready = 1'b1;
    core_clk     = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.3;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         host_valid;
  logic [127:0] host_data;
  logic         host_ready;
  logic         resp_valid;
  logic [63:0]  resp_data;
  logic         resp_ready;
  logic         task_valid  [NUM_ENGINES];
  logic [127:0] task_data   [NUM_ENGINES];
  logic         task_credit [NUM_ENGINES];
  logic         done_valid  [NUM_ENGINES];
  logic [31:0]  done_data   [NUM_ENGINES];
  logic         done_ready  [NUM_ENGINES];
  logic         fab_in_valid;
  logic [511:0] fab_in_data;
  logic         fab_out_valid;
  logic [511:0] fab_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  fayalite_cp dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .host_valid       (host_valid),
    .host_data        (host_data),
    .host_ready       (host_ready),
    .resp_valid       (resp_valid),
    .resp_data        (resp_data),
    .resp_ready       (resp_ready),
    .dma0_task_valid  (task_valid[0]),
    .dma0_task_data   (task_data[0]),
    .dma0_task_credit (task_credit[0]),
    .dma0_done_valid  (done_valid[0]),
    .dma0_done_data   (done_data[0]),
    .dma0_done_ready  (done_ready[0]),
    .dma1_task_valid  (task_valid[1]),
    .dma1_task_data   (task_data[1]),
    .dma1_task_credit (task_credit[1]),
    .dma1_done_valid  (done_valid[1]),
    .dma1_done_data   (done_data[1]),
    .dma1_done_ready  (done_ready[1]),
    .mtx0_task_valid  (task_valid[2]),
    .mtx0_task_data   (task_data[2]),
    .mtx0_task_credit (task_credit[2]),
    .mtx0_done_valid  (done_valid[2]),
    .mtx0_done_data   (done_data[2]),
    .mtx0_done_ready  (done_ready[2]),
    .mtx1_task_valid  (task_valid[3]),
    .mtx1_task_data   (task_data[3]),
    .mtx1_task_credit (task_credit[3]),
    .mtx1_done_valid  (done_valid[3]),
    .mtx1_done_data   (done_data[3]),
    .mtx1_done_ready  (done_ready[3]),
    .mtx2_task_valid  (task_valid[4]),
    .mtx2_task_data   (task_data[4]),
    .mtx2_task_credit (task_credit[4]),
    .mtx2_done_valid  (done_valid[4]),
    .mtx2_done_data   (done_data[4]),
    .mtx2_done_ready  (done_ready[4]),
    .mtx3_task_valid  (task_valid[5]),
    .mtx3_task_data   (task_data[5]),
    .mtx3_task_credit (task_credit[5]),
    .mtx3_done_valid  (done_valid[5]),
    .mtx3_done_data   (done_data[5]),
    .mtx3_done_ready  (done_ready[5]),
    .vec0_task_valid  (task_valid[6]),
    .vec0_task_data   (task_data[6]),
    .vec0_task_credit (task_credit[6]),
    .vec0_done_valid  (done_valid[6]),
    .vec0_done_data   (done_data[6]),
    .vec0_done_ready  (done_ready[6]),
    .vec1_task_valid  (task_valid[7]),
    .vec1_task_data   (task_data[7]),
    .vec1_task_credit (task_credit[7]),
    .vec1_done_valid  (done_valid[7]),
    .vec1_done_data   (done_data[7]),
    .vec1_done_ready  (done_ready[7]),
    .fab_in_valid     (fab_in_valid),
    .fab_in_data      (fab_in_data),
    .fab_out_valid    (fab_out_valid),
    .fab_out_data     (fab_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string          test_name;
  reference_model model;
  engine_model    engines[NUM_ENGINES];
  longint         cycle;
  longint         fab_cycle;
  event           sampled;
  event           fab_sampled;

  // Host side
  logic [127:0] host_queue[$];
  bit           host_offer;
  int           host_gap_percent;
  int           next_number;
  int           host_version[NUM_BUFFERS];
  longint       host_transfers;
  longint       last_host_edge;
  longint       first_host_edge_after_reset;

  // Response side: 0 always ready, 1 random, 2 long stretches, 3 forced,
  // 4 high three edges in four
  int          resp_mode;
  bit          resp_forced;
  bit          resp_ready_prev;
  bit          resp_ready_prev2;
  int          resp_stretch;
  logic [63:0] resp_log_word[$];
  longint      resp_log_edge[$];

  // Core reset timing
  longint core_assert_edge;
  longint core_deassert_edge;
  longint core_watch_from;
  bit     engines_in_reset;
  longint first_done_edge_after_reset[NUM_ENGINES];

  // Fabric
  int           fab_valid_percent;
  longint       fab_assert_edge;
  longint       fab_deassert_edge;
  longint       fab_watch_from;
  logic         fab_in_valid_seen[3];
  logic [511:0] fab_in_data_seen[3];
  logic [511:0] fab_out_data_prev;
  longint       fab_words_passed;

  // Dispatch record and workload statistics
  longint dispatch_edges[$];
  bit     stats_on;
  longint stat_edges;
  longint stat_backlog;
  longint stat_completions;
  longint stat_banks;
  longint stat_dispatches;
  longint stat_two_completions;
  longint stat_waiting_banks;
  longint stat_busy_banks;
  longint stat_held_tasks;
  int     youngest_dispatched;
  longint credit_pin_edge[NUM_ENGINES];
  int     parked_reader[8];

  // Watchdog
  longint watchdog_edges;
  longint max_edges;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void bench_fail(string message);
    model.fail(message);
  endfunction

  function automatic int total_errors();
    return model.errors;
  endfunction

  // ===========================================================================
  // Core domain: drive a quarter period after each edge, sample before the next
  // ===========================================================================

  function automatic int banks_of_word(logic [127:0] desc);
    int mask;
    mask = 1 << bank_of(int'(desc[119:109]));
    if (desc[121])
      mask |= 1 << bank_of(int'(desc[100:90]));
    if (desc[120])
      mask |= 1 << bank_of(int'(desc[81:71]));
    return mask;
  endfunction

  function automatic void check_core_reset_window();
    bit in_window;
    bit quiet_window;
    in_window    = cycle >= core_assert_edge + 3 &&
                   (core_deassert_edge < 0 || cycle <= core_deassert_edge + 136);
    quiet_window = cycle >= core_assert_edge + 3 &&
                   (core_deassert_edge < 0 || cycle <= core_deassert_edge + 137);
    if (in_window) begin
      if (host_ready !== 1'b0)
        bench_fail($sformatf("host_ready not low at edge %0d of a core reset", cycle));
      for (int e = 0; e < NUM_ENGINES; e++)
        if (done_ready[e] !== 1'b0)
          bench_fail($sformatf("%s_done_ready not low at edge %0d of a core reset", engine_name(e), cycle));
    end
    if (quiet_window) begin
      if (resp_valid !== 1'b0)
        bench_fail($sformatf("resp_valid not low at edge %0d of a core reset", cycle));
      for (int e = 0; e < NUM_ENGINES; e++)
        if (task_valid[e] !== 1'b0)
          bench_fail($sformatf("%s_task_valid not low at edge %0d of a core reset", engine_name(e), cycle));
    end
    if (core_deassert_edge >= 0 && cycle == core_deassert_edge + 137) begin
      if (host_ready !== 1'b1)
        bench_fail($sformatf("host_ready not high at edge 137 after the core reset (edge %0d)", cycle));
      for (int e = 0; e < NUM_ENGINES; e++)
        if (done_ready[e] !== 1'b1)
          bench_fail($sformatf("%s_done_ready not high at edge 137 after the core reset (edge %0d)",
                               engine_name(e), cycle));
    end
  endfunction

  // Banks with a parked destination lookup, while the reader it waits for
  // has not completed
  function automatic int waiting_lookup_banks();
    int mask;
    mask = 0;
    for (int b = 0; b < 8; b++)
      if (parked_reader[b] >= 0 && model.tasks[parked_reader[b]].completion_edge < 0)
        mask |= 1 << b;
    return mask;
  endfunction

  function automatic void sample_core();
    bit ready_seen[NUM_ENGINES];
    int dispatches;
    int banks;
    int waiting;
    int completions;

    if (cycle < core_watch_from)
      return;
    check_core_reset_window();
    banks       = 0;
    completions = 0;

    // response stream
    // A word sampled at edge n was driven at edge n-1, which needs resp_ready
    // high at edge n-2.
    if (resp_valid === 1'b1) begin
      if (!resp_ready_prev2)
        bench_fail($sformatf("resp_valid high at edge %0d, so driven at edge %0d, although resp_ready was low at edge %0d",
                             cycle, cycle - 1, cycle - 2));
      model.take_response(resp_data, cycle);
      resp_log_word.push_back(resp_data);
      resp_log_edge.push_back(cycle);
    end
    resp_ready_prev2 = resp_ready_prev;
    resp_ready_prev  = resp_ready;

    // host stream
    if (host_offer && host_ready === 1'b1) begin
      model.accept(host_data, cycle);
      banks |= host_data[127:126] == 2'b00 ? banks_of_word(host_data) : 0;
      void'(host_queue.pop_front());
      host_offer     = 0;
      host_transfers++;
      last_host_edge = cycle;
      if (first_host_edge_after_reset < 0)
        first_host_edge_after_reset = cycle;
    end

    // task and completion links
    dispatches = 0;
    model.judge_credits(cycle);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (task_credit[e] === 1'b1) begin
        model.credit(e, cycle);
        credit_pin_edge[e] = cycle;
      end
      if (task_valid[e] === 1'b1) begin
        dispatches++;
        model.dispatch(e, task_data[e], cycle);
        if (number_of(task_data[e][61:0]) > youngest_dispatched)
          youngest_dispatched = number_of(task_data[e][61:0]);
        dispatch_edges.push_back(cycle);
      end else if (task_valid[e] !== 1'b0) begin
        bench_fail($sformatf("%s_task_valid unknown at edge %0d", engine_name(e), cycle));
      end
      if (!engines_in_reset) begin
        engines[e].step(cycle, task_valid[e] === 1'b1, task_data[e], done_ready[e] === 1'b1);
        if (engines[e].taken) begin
          if (first_done_edge_after_reset[e] < 0)
            first_done_edge_after_reset[e] = cycle;
          model.completion(e, engines[e].taken_word, cycle);
          completions++;
          if (!engines[e].taken_injected)
            banks |= banks_of_word(model.tasks[engines[e].taken_number].desc);
        end
      end
    end
    model.apply_credits();
    for (int e = 0; e < NUM_ENGINES; e++)
      ready_seen[e] = done_ready[e] === 1'b1;
    model.age_edge(cycle, ready_seen);
    if (dispatches > 1)
      bench_fail($sformatf("%0d task links valid at edge %0d", dispatches, cycle));
    model.edge_done(cycle);

    // workload statistics
    if (stats_on) begin
      stat_edges++;
      stat_backlog     += longint'(model.accepted_tasks - model.dispatched_tasks - model.null_tasks);
      stat_completions += longint'(completions);
      stat_dispatches  += longint'(dispatches);
      if (completions >= 2)
        stat_two_completions++;
      waiting = waiting_lookup_banks();
      for (int b = 0; b < 8; b++) begin
        if (banks[b])
          stat_banks++;
        if (waiting[b])
          stat_waiting_banks++;
        if (banks[b] || waiting[b])
          stat_busy_banks++;
      end

      // Decode runs in order, so a task older than one already dispatched
      // has passed decode and holds a window entry until it is dispatched.
      foreach (model.undispatched[i]) begin
        if (model.undispatched[i] >= youngest_dispatched)
          break;
        stat_held_tasks++;
      end
    end
  endfunction

  function automatic void drive_core();
    // host stream: a word stays offered until it is taken
    if (host_queue.size() == 0)
      host_offer = 0;
    else if (!host_offer && $urandom_range(99, 0) >= host_gap_percent)
      host_offer = 1;
    host_valid = host_offer;
    host_data  = host_offer ? host_queue[0] : {$urandom, $urandom, $urandom, $urandom};

    // response ready
    case (resp_mode)
      0: resp_ready = 1'b1;
      1: resp_ready = $urandom_range(99, 0) < 60;
      2: begin
        if (resp_stretch <= 0) begin
          resp_ready   = !resp_ready;
          resp_stretch = resp_ready ? $urandom_range(60, 10) : $urandom_range(300, 40);
        end
        resp_stretch--;
      end
      4: resp_ready = cycle % 4 != 0;
      default: resp_ready = resp_forced;
    endcase

    // engine link ends
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (engines_in_reset) begin
        task_credit[e] = 1'b0;
        done_valid[e]  = 1'b0;
        done_data[e]   = $urandom;
      end else begin
        task_credit[e] = engines[e].credit;
        done_valid[e]  = engines[e].done_valid;
        done_data[e]   = engines[e].done_valid ? engines[e].done_data : $urandom;
      end
    end
  endfunction

  // Outputs are read just before the edge that samples them, so the reading
  // does not depend on the order in which the simulator runs the design's
  // processes at that edge (clock gates add a step to some of them).
  initial begin : core_loop
    wait (clocks_ready);
    #(core_period * 0.45);
    forever begin
      cycle++;
      sample_core();
      -> sampled;
      @(posedge core_clk);
      #(core_period * 0.25);
      drive_core();
      #(core_period * 0.70);
    end
  end

  // ===========================================================================
  // Fabric domain: every word must appear two edges later
  // ===========================================================================

  // 0 not checked, 1 normal, 2 either passed or dropped, 3 valid must be low
  function automatic int fab_rule();
    if (fab_cycle < fab_watch_from)
      return 0;
    if (fab_deassert_edge < 0) begin
      if (fab_cycle >= fab_assert_edge + 3)
        return 3;
      if (fab_cycle >= fab_assert_edge)
        return 2;
      return 1;
    end
    if (fab_cycle <= fab_deassert_edge + 3)
      return 3;
    return 1;
  endfunction

  function automatic void sample_fabric();
    int           rule;
    logic         expected_valid;
    logic [511:0] expected_data;

    rule           = fab_rule();
    expected_valid = fab_in_valid_seen[int'((fab_cycle + 1) % 3)];
    expected_data  = fab_in_data_seen[int'((fab_cycle + 1) % 3)];
    if (rule != 0) begin
      if (fab_out_valid !== 1'b1 && fab_out_data !== fab_out_data_prev)
        bench_fail($sformatf("fab_out_data changed at fabric edge %0d while fab_out_valid was low (fabric reset low from edge %0d, high from edge %0d)",
                             fab_cycle, fab_assert_edge, fab_deassert_edge));
      case (rule)
        1: begin
          if (fab_out_valid !== expected_valid)
            bench_fail($sformatf("fab_out_valid is %b at fabric edge %0d, fab_in_valid two edges before was %b",
                                 fab_out_valid, fab_cycle, expected_valid));
          else if (expected_valid && fab_out_data !== expected_data)
            bench_fail($sformatf("fab_out_data at fabric edge %0d is not the word sampled two edges before",
                                 fab_cycle));
          else if (expected_valid)
            fab_words_passed++;
        end
        2: begin
          if (fab_out_valid === 1'b1 && !(expected_valid && fab_out_data === expected_data))
            bench_fail($sformatf("fab_out carries a word at fabric edge %0d that was not sampled two edges before",
                                 fab_cycle));
        end
        default: begin
          if (fab_out_valid !== 1'b0)
            bench_fail($sformatf("fab_out_valid not low at fabric edge %0d of a fabric reset", fab_cycle));
        end
      endcase
    end
    fab_out_data_prev                 = fab_out_data;
    fab_in_valid_seen[int'(fab_cycle % 3)] = fab_in_valid;
    fab_in_data_seen[int'(fab_cycle % 3)]  = fab_in_data;
  endfunction

  function automatic void drive_fabric();
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom;
    fab_in_valid = $urandom_range(99, 0) < fab_valid_percent;
    fab_in_data  = data;
  endfunction

  initial begin : fabric_loop
    #(0.3 + fab_period * 0.45);
    forever begin
      fab_cycle++;
      sample_fabric();
      -> fab_sampled;
      @(posedge fab_clk);
      #(fab_period * 0.25);
      drive_fabric();
      #(fab_period * 0.70);
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  function automatic void dump_state();
    int shown;
    shown = 0;
    $display("STATE edge %0d: %0d words queued at the host, host_ready %b, %0d tasks unfinished, %0d responses due",
             cycle, host_queue.size(), host_ready, model.unfinished_count(), model.expected.size());
    foreach (model.order[i]) begin
      task_record t;
      string      waits;
      t = model.tasks[model.order[i]];
      if (model.finished(t.number) || shown >= 8)
        continue;
      shown++;
      waits = "";
      foreach (t.deps[j])
        if (j < 6)
          waits = {waits, $sformatf(" %0d(%s)", t.deps[j],
                                    model.done_before(t.deps[j], cycle + 1) ? "done" : "open")};
      $display("STATE task %0d %s on %s, taken at edge %0d, dispatched %0d, cause %04b, waits for%s",
               t.number, t.is_task() ? "task" : "null", engine_name(t.eng), t.accept_edge,
               t.dispatch_edge, t.cause, waits);
    end
    for (int i = 0; i < model.expected.size() && i < 4; i++)
      $display("STATE response due: %s", model.expected[i].what);
  endfunction

  function automatic void end_run();
    $display("SUMMARY %s: %0d edges, %0d words taken, %0d tasks, %0d dispatched, %0d completed, %0d null, %0d format errors, %0d configuration packets, %0d responses, %0d fabric words checked",
             test_name, cycle, model.accepted_words, model.accepted_tasks, model.dispatched_tasks,
             model.completed_tasks, model.null_tasks, model.format_errors, model.config_packets,
             model.response_count, fab_words_passed);
    $display("AGE %s: %0d dispatch decisions, %0d judged exactly, %0d older tasks in a free interval",
             test_name, model.age_decisions, model.age_exact_decisions, model.age_free_tasks);
    model.error_summary();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : watchdog
    forever begin
      @(sampled);
      if (cycle > core_watch_from + 200) begin
        longint progress;
        progress = model.last_progress_edge > last_host_edge ? model.last_progress_edge : last_host_edge;
        if (cycle - progress > watchdog_edges && (!model.idle() || host_queue.size() > 0)) begin
          bench_fail($sformatf("watchdog: no progress for %0d edges", watchdog_edges));
          dump_state();
          end_run();
        end
      end
      if (cycle > max_edges) begin
        bench_fail($sformatf("watchdog: run longer than %0d edges", max_edges));
        dump_state();
        end_run();
      end
    end
  end

  // ===========================================================================
  // Host words
  // ===========================================================================

  function automatic int push_raw(int eng, bit ntfy, bit s0en, bit s1en, int did, int dver,
                                  int s0id, int s0ver, int s1id, int s1ver,
                                  logic [1:0] kind = 2'b00, bit bit62 = 0);
    int number;
    number = next_number++;
    host_queue.push_back(descriptor(eng, ntfy, s0en, s1en, did, dver, s0id, s0ver, s1id, s1ver,
                                    op_for(number), kind, bit62));
    if (kind == 2'b00 && !bit62 && 8'(dver) == 8'(host_version[did] + 1))
      host_version[did] = (host_version[did] + 1) & 255;
    return number;
  endfunction

  // Legal task. An unused source carries random fields, which must be ignored.
  function automatic int push_task(int eng, int did, int s0id = -1, int s1id = -1, bit ntfy = 0);
    int s0ver, s1ver, junk0, junk1;
    junk0 = $urandom;
    junk1 = $urandom;
    s0ver = s0id >= 0 ? host_version[s0id] : junk0 & 255;
    s1ver = s1id >= 0 ? host_version[s1id] : junk1 & 255;
    return push_raw(eng, ntfy, s0id >= 0, s1id >= 0, did, host_version[did] + 1,
                    s0id >= 0 ? s0id : (junk0 >> 8) & 2047, s0ver,
                    s1id >= 0 ? s1id : (junk1 >> 8) & 2047, s1ver);
  endfunction

  function automatic void push_config(int opcode, logic [31:0] value, logic [89:0] filler = '0);
    host_queue.push_back(config_packet(opcode, value, filler));
  endfunction

  // Packet with one more bit set, a reserved bit or a gap of the ring bounds
  function automatic void push_config_bit(int opcode, logic [31:0] value, int index);
    logic [127:0] word;
    word        = config_packet(opcode, value, '0);
    word[index] = 1'b1;
    host_queue.push_back(word);
  endfunction

  function automatic void clear_host();
    host_queue.delete();
    host_offer = 0;
    for (int b = 0; b < NUM_BUFFERS; b++)
      host_version[b] = 0;
  endfunction

  // ===========================================================================
  // Waits
  // ===========================================================================

  task automatic tick(int edges = 1);
    repeat (edges) @(sampled);
  endtask

  function automatic bit engines_idle();
    for (int e = 0; e < NUM_ENGINES; e++)
      if (engines[e].busy())
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit, string where);
    int waited;
    waited = 0;
    while (!(host_queue.size() == 0 && !host_offer && model.idle() && engines_idle())) begin
      tick();
      if (++waited > limit) begin
        bench_fail($sformatf("%s: not idle after %0d edges", where, limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_taken(int number, int limit, string where);
    int waited;
    waited = 0;
    while (!(model.tasks.exists(number) && model.tasks[number].generation == model.generation &&
             model.tasks[number].accept_edge >= 0)) begin
      tick();
      if (++waited > limit) begin
        bench_fail($sformatf("%s: task %0d not taken from the host after %0d edges", where, number, limit));
        return;
      end
    end
  endtask

  task automatic wait_dispatched(int number, int limit, string where);
    int waited;
    waited = 0;
    while (!(model.tasks.exists(number) && model.tasks[number].dispatch_edge >= 0)) begin
      tick();
      if (++waited > limit) begin
        bench_fail($sformatf("%s: task %0d not dispatched after %0d edges", where, number, limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_completed(int number, int limit, string where);
    int waited;
    waited = 0;
    while (!(model.tasks.exists(number) && model.tasks[number].completion_edge >= 0)) begin
      tick();
      if (++waited > limit) begin
        bench_fail($sformatf("%s: task %0d not completed after %0d edges", where, number, limit));
        return;
      end
    end
  endtask

  task automatic wait_answered(int number, int limit, string where);
    int waited;
    waited = 0;
    while (!(model.tasks.exists(number) && model.tasks[number].response_edge >= 0)) begin
      tick();
      if (++waited > limit) begin
        bench_fail($sformatf("%s: no response for task %0d after %0d edges", where, number, limit));
        dump_state();
        return;
      end
    end
  endtask

  // Every task of the list is let go as soon as it is dispatched.
  task automatic wait_dispatched_releasing(int numbers[$], int limit, string where);
    bit let_go[$];
    int open, waited;
    foreach (numbers[i])
      let_go.push_back(0);
    open   = numbers.size();
    waited = 0;
    while (open > 0) begin
      open = 0;
      foreach (numbers[i])
        if (!let_go[i]) begin
          if (model.tasks.exists(numbers[i]) && model.tasks[numbers[i]].dispatch_edge >= 0) begin
            release_task(numbers[i]);
            let_go[i] = 1;
          end else begin
            open++;
          end
        end
      if (open == 0)
        break;
      tick();
      if (++waited > limit) begin
        bench_fail($sformatf("%s: %0d tasks not dispatched after %0d edges", where, open, limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_credit_reports(int eng, int count, int limit, string where);
    int waited;
    waited = 0;
    while (model.credit_reported[eng] < count) begin
      tick();
      if (++waited > limit) begin
        bench_fail($sformatf("%s: %0d credit errors reported for %s, %0d expected",
                             where, model.credit_reported[eng], engine_name(eng), count));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Settings
  // ===========================================================================

  function automatic void set_engines(int latency_min, int latency_max, int credit_delay_max,
                                      bit credit_at_done, int gap_percent, bit in_order, bit hold);
    for (int e = 0; e < NUM_ENGINES; e++)
      engines[e].configure(latency_min, latency_max, credit_delay_max, credit_at_done,
                           gap_percent, in_order, hold);
  endfunction

  function automatic void set_late_credits(int lag_max);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engines[e].credit_after_done = lag_max >= 0;
      engines[e].credit_lag_max    = lag_max < 0 ? 0 : lag_max;
    end
  endfunction

  function automatic int engine_of(int number);
    return model.tasks[number].eng;
  endfunction

  function automatic void release_task(int number);
    engines[engine_of(number)].release_task(number, cycle + 1);
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  // The reset pin changes between edges, so the next edge is edge 1 (or 0).
  task automatic core_reset_assert();
    @(sampled);
    #(core_period * 0.35);
    core_rst_n         = 1'b0;
    core_assert_edge   = cycle + 1;
    core_deassert_edge = -1;
    model.core_reset(cycle + 1);
    engines_in_reset = 1;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engines[e].reset();
      task_credit[e] = 1'b0;
      done_valid[e]  = 1'b0;
    end
  endtask

  task automatic core_reset_release();
    @(sampled);
    #(core_period * 0.35);
    core_rst_n         = 1'b1;
    core_deassert_edge = cycle + 1;
    engines_in_reset   = 0;
    first_host_edge_after_reset = -1;
    for (int e = 0; e < NUM_ENGINES; e++)
      first_done_edge_after_reset[e] = -1;
  endtask

  task automatic core_reset(int edges_low);
    core_reset_assert();
    repeat (edges_low - 1) @(sampled);
    core_reset_release();
  endtask

  task automatic fab_reset_assert();
    @(fab_sampled);
    #(fab_period * 0.35);
    fab_rst_n         = 1'b0;
    fab_assert_edge   = fab_cycle + 1;
    fab_deassert_edge = -1;
  endtask

  task automatic fab_reset_release();
    @(fab_sampled);
    #(fab_period * 0.35);
    fab_rst_n         = 1'b1;
    fab_deassert_edge = fab_cycle + 1;
  endtask

  task automatic fab_reset(int edges_low);
    fab_reset_assert();
    repeat (edges_low - 1) @(fab_sampled);
    fab_reset_release();
  endtask

  // Both resets are low from time zero, longer than either minimum.
  task automatic power_up();
    tick(24);
    fork
      core_reset_release();
      fab_reset_release();
    join
    fab_watch_from = fab_deassert_edge;
    while (cycle < core_deassert_edge + 140)
      tick();
  endtask

  // ===========================================================================
  // Buffer sets
  // ===========================================================================

  // Buffer j of a rotating set, over banks 1 to 7. Bank 0 is left to the
  // weight buffer (id 0), which every task of a stream reads.
  function automatic int rotating_buffer(int j);
    int rest;
    rest = j / 7;
    return buffer_id(1 + j % 7, (rest >> 1) + 1, rest & 1);
  endfunction

  localparam int WEIGHT_BUFFER = 0;

  // ===========================================================================
  // Streams
  // ===========================================================================

  // Task i belongs to chain i % chains and alternates between the chain's two
  // buffers, so it waits for the chain's previous task as reader and writer.
  function automatic void push_chains(int count, int chains, int ntfy_every, int base);
    for (int i = 0; i < count; i++) begin
      int chain, step;
      chain = i % chains;
      step  = i / chains;
      void'(push_task(i % NUM_ENGINES,
                      rotating_buffer(base + 2 * chain + (step & 1)),
                      rotating_buffer(base + 2 * chain + ((step + 1) & 1)),
                      WEIGHT_BUFFER,
                      ntfy_every > 0 && i % ntfy_every == ntfy_every - 1));
    end
  endfunction

  // A task drawn with error_percent carries a wrong version in at least one
  // used field, and becomes a null task.
  function automatic void push_random(int count, int pool[$], int ntfy_percent,
                                      int s0_percent, int s1_percent, int error_percent = 0);
    for (int i = 0; i < count; i++) begin
      int did, s0, s1;
      did = pool[$urandom_range(pool.size() - 1, 0)];
      s0  = $urandom_range(99, 0) < s0_percent ? pool[$urandom_range(pool.size() - 1, 0)] : -1;
      s1  = $urandom_range(99, 0) < s1_percent ? pool[$urandom_range(pool.size() - 1, 0)] : -1;
      if ($urandom_range(99, 0) < error_percent) begin
        logic [2:0] spoil;
        int         dver, s0ver, s1ver;
        spoil = 3'($urandom_range(7, 1));
        if (s0 < 0)
          spoil[1] = 0;
        if (s1 < 0)
          spoil[0] = 0;
        if (spoil == 0)
          spoil[2] = 1;
        dver  = host_version[did] + 1 + (spoil[2] ? $urandom_range(255, 1) : 0);
        s0ver = s0 < 0 ? 0 : host_version[s0] + (spoil[1] ? $urandom_range(255, 1) : 0);
        s1ver = s1 < 0 ? 0 : host_version[s1] + (spoil[0] ? $urandom_range(255, 1) : 0);
        void'(push_raw($urandom_range(NUM_ENGINES - 1, 0), $urandom_range(99, 0) < ntfy_percent,
                       s0 >= 0, s1 >= 0, did, dver, s0 < 0 ? 0 : s0, s0ver, s1 < 0 ? 0 : s1, s1ver));
      end else begin
        void'(push_task($urandom_range(NUM_ENGINES - 1, 0), did, s0, s1,
                        $urandom_range(99, 0) < ntfy_percent));
      end
    end
  endfunction

  function automatic void random_pool(ref int pool[$], input int words, input int first_word);
    pool.delete();
    for (int w = 0; w < words; w++) begin
      int bank;
      bank = $urandom_range(7, 0);
      pool.push_back(buffer_id(bank, first_word + w, 0));
      pool.push_back(buffer_id(bank, first_word + w, 1));
    end
  endfunction

  // Dispatches per edge between the first and last dispatch of a range.
  function automatic real dispatch_rate(int first, int last);
    if (dispatch_edges.size() <= last || last <= first)
      return 0.0;
    return real'(last - first) / real'(dispatch_edges[last] - dispatch_edges[first]);
  endfunction

  // ===========================================================================
  // Probes
  // ===========================================================================

  // Each engine gets one task more than its expected limit. With completions
  // held long the most tasks outstanding on each engine must equal its limit.
  task automatic probe_limits(int limit[NUM_ENGINES], string where);
    set_engines(80, 80, 0, 1, 0, 0, 0);
    model.reset_max_outstanding();
    for (int round = 0; round <= 8; round++)
      for (int e = 0; e < NUM_ENGINES; e++)
        if (round <= limit[e])
          void'(push_task(e, rotating_buffer(200 + 9 * e + round)));
    wait_idle(3000, where);
    for (int e = 0; e < NUM_ENGINES; e++)
      if (model.max_outstanding[e] != limit[e])
        bench_fail($sformatf("%s: at most %0d tasks outstanding on %s, credit limit %0d",
                             where, model.max_outstanding[e], engine_name(e), limit[e]));
  endtask

  // One task is held on dma0 and every later task reads its destination.
  // Returns how many words the host got in before the block stopped taking.
  task automatic probe_ring(int words, output int taken);
    int     blocker;
    longint start_transfers;
    int     quiet;
    set_engines(2, 6, 0, 0, 0, 0, 0);
    engines[0].hold = 1;
    blocker = push_task(0, rotating_buffer(300));
    wait_dispatched(blocker, 400, "ring probe");
    start_transfers = host_transfers;
    for (int i = 0; i < words; i++)
      void'(push_task(1 + i % 7, rotating_buffer(301 + i % 50), rotating_buffer(300)));
    quiet = 0;
    while (quiet < 80 && host_queue.size() > 0) begin
      tick();
      quiet = host_ready === 1'b1 ? 0 : quiet + 1;
    end
    taken = int'(host_transfers - start_transfers);
    engines[0].hold = 0;
    release_task(blocker);
    wait_idle(4000, "ring probe");
  endtask

  // Traffic on sixteen chains, two to an engine, ends right before the
  // packet. The credits of the last task of each chain on the engines in slow
  // are withheld for 200 edges after every task before the packet has
  // completed, and the barrier must wait for them. Behind the packet each
  // engine gets one task more than its limit, all held, and must take
  // exactly its limit.
  task automatic late_credit_barrier(int opcode, logic [31:0] value, int limit[NUM_ENGINES],
                                     int slow[$], int base, string where);
    int traffic[$];
    int last[NUM_ENGINES][$];
    int     fill[NUM_ENGINES][$];
    int     waited;
    bit     filled;
    longint packet_edge;
    longint credits_edge;

    set_engines(4, 24, 0, 0, 10, 0, 0);
    set_late_credits(40);
    for (int i = 0; i < 192; i++) begin
      int chain, step, number;
      chain  = i % 16;
      step   = i / 16;
      number = push_task(i % NUM_ENGINES,
                         rotating_buffer(base + 2 * chain + (step & 1)),
                         rotating_buffer(base + 2 * chain + ((step + 1) & 1)),
                         WEIGHT_BUFFER, i % 6 == 5);
      traffic.push_back(number);
      if (i >= 192 - 16)
        last[i % NUM_ENGINES].push_back(number);
    end
    foreach (slow[k])
      engines[slow[k]].withheld = last[slow[k]];
    push_config(opcode, value);
    for (int e = 0; e < NUM_ENGINES; e++)
      for (int k = 0; k <= limit[e]; k++)
        fill[e].push_back(push_task(e, rotating_buffer(base + 40 + 9 * e + k)));

    // every task before the packet completes, credits still out
    foreach (traffic[i])
      wait_completed(traffic[i], 4000, where);
    for (int e = 0; e < NUM_ENGINES; e++)
      engines[e].hold = 1;
    tick(200);
    foreach (slow[k])
      if (engines[slow[k]].owed_count() < last[slow[k]].size())
        bench_fail($sformatf("%s: %s owes %0d credits, %0d were withheld",
                             where, engine_name(slow[k]), engines[slow[k]].owed_count(),
                             last[slow[k]].size()));
    foreach (slow[k])
      engines[slow[k]].release_credits();
    packet_edge  = model.barrier_edge;
    credits_edge = cycle + 1;

    // each engine fills to its limit and no further
    waited = 0;
    filled = 0;
    while (!filled && waited < 1000) begin
      tick();
      waited++;
      filled = 1;
      for (int e = 0; e < NUM_ENGINES; e++)
        foreach (fill[e][k])
          if (k < limit[e] && !(model.tasks.exists(fill[e][k]) &&
                                model.tasks[fill[e][k]].dispatch_edge >= 0))
            filled = 0;
    end
    tick(40);
    $display("PROBE %s: packet taken at edge %0d, withheld credits sent from edge %0d, second word behind the packet taken at edge %0d",
             where, packet_edge, credits_edge,
             model.tasks.exists(fill[0][1]) ? model.tasks[fill[0][1]].accept_edge : -1);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      int dispatched;
      dispatched = 0;
      foreach (fill[e][k])
        if (model.tasks.exists(fill[e][k]) && model.tasks[fill[e][k]].dispatch_edge >= 0)
          dispatched++;
      if (dispatched != limit[e])
        bench_fail($sformatf("%s: %0d of %0d tasks behind the packet dispatched to %s, credit limit %0d",
                             where, dispatched, limit[e] + 1, engine_name(e), limit[e]));
      if (model.peak_since_barrier[e] != limit[e])
        bench_fail($sformatf("%s: up to %0d tasks without credit return on %s after the packet, credit limit %0d",
                             where, model.peak_since_barrier[e], engine_name(e), limit[e]));
    end

    for (int e = 0; e < NUM_ENGINES; e++) begin
      engines[e].hold = 0;
      foreach (fill[e][k])
        release_task(fill[e][k]);
    end
    wait_idle(3000, where);
    set_late_credits(-1);
  endtask

  // ===========================================================================
  // Latency cases
  // ===========================================================================

  // Latency is counted as in the interface table. Edge 0 takes the completion
  // and the edge that loads the task link register is returned, which is one
  // before the edge at which task_valid is sampled high.
  function automatic int link_edge(int releaser, int waiter);
    if (model.tasks[waiter].dispatch_edge < 0 || model.tasks[releaser].completion_edge < 0)
      return 9999;
    return int'(model.tasks[waiter].dispatch_edge - model.tasks[releaser].completion_edge) - 1;
  endfunction

  // The engines hold their completions. The releasing task is let go once the
  // waiting task has had time to settle in the window.
  task automatic measure_release(int releaser, int waiter, int settle, output int latency);
    wait_dispatched(releaser, 400, "latency case");
    tick(settle);
    release_task(releaser);
    wait_completed(releaser, 400, "latency case");
    wait_dispatched(waiter, 400, "latency case");
    latency = link_edge(releaser, waiter);
  endtask

  function automatic void check_latency(string name, int latency, int limit);
    $display("LATENCY %-36s link register loaded at edge %0d (task_valid sampled at edge %0d), limit %0d",
             name, latency, latency + 1, limit);
    assert (latency <= limit)
    else bench_fail($sformatf("%s: task link register loaded at edge %0d after the completion, limit %0d",
                              name, latency, limit));
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_sustained();
    real rate;
    push_config(OPCODE_CREDITS, 32'h8888_8888);
    wait_idle(500, "credits");
    set_engines(3, 6, 0, 0, 0, 0, 0);

    // The power run reads the same window as the rate below
    fork
      begin
        while (dispatch_edges.size() <= 400)
          tick();
        $display("FIGURE sustained_start_ns %0.1f", $realtime);
        while (dispatch_edges.size() <= 2800)
          tick();
        $display("FIGURE sustained_end_ns %0.1f", $realtime);
      end
    join_none

    push_chains(3200, 48, 32, 0);
    wait_idle(12000, "sustained stream");
    rate = dispatch_rate(400, 2800);
    $display("FIGURE sustained_tasks_per_cycle %0.4f", rate);
    if (rate < 0.99)
      $display("NOTE sustained throughput %0.4f is below 0.99 tasks a cycle", rate);
  endtask

  // Banks 6 and 7 each hold a parked destination lookup: a reader is kept on
  // vec1, a first writer waits for it in the window, and the lookup of a
  // second writer waits in the bank. A lookup of word 27 queues behind it, so
  // that the bank selects the blocked lookup and the one behind it in turn
  // and reads and writes in every cycle. Word 27 is the complement of word
  // 100, so every address bit toggles. Task i of the stream names banks 0 to
  // 2 for even i and 3 to 5 for odd i. The host fills the ring and the window
  // behind a held gate task first, so that the ring stays full while tasks
  // then flow at one a cycle.
  //
  // The engines offer completions at even edges only, so that the tasks of
  // two neighbouring dispatch edges, one of each set, complete together and
  // both lanes load in every other cycle. Each bank of a set then sees one
  // lookup and one update in every two cycles. Whether these fill both
  // cycles depends on the latency: 9 edges (9 or 10 once paired) keeps all
  // six banks selecting in every cycle, where 7, 10 to 12 and 15 to 17 left
  // them idle in up to a quarter of the cycles.
  //
  // Seven readers of a buffer whose writer is kept on vec1 hold window
  // entries for the whole run. They name banks 0 to 5 only, because a task
  // that names bank 6 or 7 stays at decode behind the parked lookup there.
  // They go in after the gate, so that the gate's waiters keep their
  // entries. With 13 tasks held, the stream keeps 8 of the 21 entries that
  // one grant a cycle leaves valid. It kept one task a cycle with up to 9
  // readers and lost a tenth of its cycles with 10.
  task automatic test_virus();
    int     gate, gate_buffer, chains, held_writer, held_source;
    int     parked_readers[$];
    int     parked[$];
    int     held[$];
    real    two_pct, tasks_rate, held_tasks, busy_banks;
    longint start_edge;
    real    edges;

    push_config(OPCODE_CREDITS, 32'h8888_8888);
    wait_idle(500, "credits");
    set_engines(9, 9, 0, 0, 0, 0, 0);
    for (int e = 0; e < NUM_ENGINES; e++)
      engines[e].paired = 1;
    fab_valid_percent = 100;
    chains            = 24;

    // parked writers
    for (int bank = 6; bank < 8; bank++) begin
      int x, reader;
      x      = buffer_id(bank, 100, 0);
      reader = push_task(7, buffer_id(bank, 100, 1), x);
      engines[7].kept.push_back(reader);
      parked_readers.push_back(reader);
      wait_dispatched(reader, 400, "virus parked reader");
      parked.push_back(push_task(6, x));
      parked.push_back(push_task(6, x));
      parked.push_back(push_task(6, buffer_id(bank, 27, 1)));
      parked_reader[bank] = reader;
    end

    // held writer
    held_source = buffer_id(0, 50, 0);
    held_writer = push_task(7, held_source);
    engines[7].kept.push_back(held_writer);
    wait_dispatched(held_writer, 400, "virus held writer");

    gate_buffer     = buffer_id(3, 121, 0);
    engines[0].hold = 1;
    gate = push_task(0, gate_buffer);
    wait_dispatched(gate, 400, "virus gate");
    for (int i = 0; i < 3300; i++) begin
      int chain, step, first_bank, a, b, dst, src, read_only;
      chain      = i % chains;
      step       = i / chains;
      first_bank = 3 * (chain % 2);
      a          = buffer_id(first_bank + (chain / 2) % 3, 1 + chain, 0);
      b          = buffer_id(first_bank + (chain / 2 + 1) % 3, 1 + chain, 0);
      dst        = step & 1 ? b : a;
      src        = step & 1 ? a : b;
      read_only  = buffer_id(first_bank + (chain / 2 + 2) % 3, 120, 0);
      if (i == 200)
        for (int k = 0; k < 7; k++)
          held.push_back(push_task(k, buffer_id(1 + k % 5, 60 + k, 0), held_source));
      void'(push_task(i % NUM_ENGINES, dst, src, i < chains ? gate_buffer : read_only));
    end
    tick(400);
    release_task(gate);
    engines[0].hold = 0;
    while (model.dispatched_tasks < 400)
      tick();
    $display("FIGURE virus_start_ns %0.1f", $realtime);
    start_edge = cycle;
    stats_on   = 1;
    while (model.dispatched_tasks < 3000 && cycle < start_edge + 6000)
      tick();
    stats_on = 0;
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    edges      = real'(stat_edges);
    tasks_rate = real'(stat_dispatches) / edges;
    two_pct    = 100.0 * real'(stat_two_completions) / edges;
    busy_banks = real'(stat_busy_banks) / edges;
    held_tasks = real'(stat_held_tasks) / edges;
    $display("FIGURE virus_tasks_per_cycle %0.3f", tasks_rate);
    $display("FIGURE virus_backlog_tasks %0.1f", real'(stat_backlog) / edges);
    $display("FIGURE virus_completions_per_cycle %0.3f", real'(stat_completions) / edges);
    $display("FIGURE virus_two_completion_cycles_pct %0.1f", two_pct);
    $display("FIGURE virus_banks_per_cycle %0.2f", real'(stat_banks) / edges);
    $display("FIGURE virus_waiting_lookup_banks_per_cycle %0.2f", real'(stat_waiting_banks) / edges);
    $display("FIGURE virus_busy_banks_per_cycle %0.2f", busy_banks);
    $display("FIGURE virus_held_window_tasks %0.2f", held_tasks);

    // virus bars
    if (stat_edges < 2000)
      bench_fail($sformatf("virus: window of %0d edges, expected at least 2000", stat_edges));
    if (tasks_rate < 0.99)
      bench_fail($sformatf("virus: %0.3f tasks a cycle, bar 0.99", tasks_rate));
    if (two_pct < 49.0)
      bench_fail($sformatf("virus: two completions in %0.1f%% of cycles, bar 49.0%%", two_pct));
    if (busy_banks < 6.40)
      bench_fail($sformatf("virus: %0.2f busy banks a cycle, bar 6.40", busy_banks));
    if (held_tasks < 12.5)
      bench_fail($sformatf("virus: %0.2f tasks held in the window a cycle, bar 12.5", held_tasks));
    foreach (parked[i])
      if (model.tasks[parked[i]].dispatch_edge >= 0)
        bench_fail($sformatf("virus: parked task %0d dispatched while the reader that holds its bank runs",
                             parked[i]));
    foreach (held[i])
      if (model.tasks[held[i]].dispatch_edge >= 0)
        bench_fail($sformatf("virus: held task %0d dispatched while writer %0d runs", held[i], held_writer));
    foreach (parked_readers[i])
      release_task(parked_readers[i]);
    release_task(held_writer);
    wait_idle(8000, "virus stream");
    for (int b = 0; b < 8; b++)
      parked_reader[b] = -1;
    for (int e = 0; e < NUM_ENGINES; e++)
      engines[e].paired = 0;
  endtask

  task automatic test_random();
    int pool[$];
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    push_config(OPCODE_CREDITS, {4'($urandom_range(8, 1)), 4'($urandom_range(8, 1)),
                                 4'($urandom_range(8, 1)), 4'($urandom_range(8, 1)),
                                 4'($urandom_range(8, 1)), 4'($urandom_range(8, 1)),
                                 4'($urandom_range(8, 1)), 4'($urandom_range(8, 1))});
    wait_idle(500, "credits");
    for (int e = 0; e < NUM_ENGINES; e++)
      engines[e].configure($urandom_range(4, 1), $urandom_range(40, 5), $urandom_range(6, 0),
                           $urandom_range(1, 0), $urandom_range(30, 0), $urandom_range(1, 0), 0);
    resp_mode        = 1;
    host_gap_percent = 10;
    random_pool(pool, 12, 20);
    push_random(900, pool, 25, 70, 50, 6);
    push_config(OPCODE_CREDITS, {4'($urandom_range(8, 1)), 4'($urandom_range(8, 1)),
                                 4'($urandom_range(8, 1)), 4'($urandom_range(8, 1)),
                                 4'($urandom_range(8, 1)), 4'($urandom_range(8, 1)),
                                 4'($urandom_range(8, 1)), 4'($urandom_range(8, 1))});
    push_random(900, pool, 25, 70, 50, 6);
    wait_idle(40000, "random traffic");
  endtask

  task automatic test_hotbank();
    int  hot[$];
    real rate;
    push_config(OPCODE_CREDITS, 32'h8888_8888);
    wait_idle(500, "credits");
    pool_burst_on_last_slot();
    set_engines(3, 8, 0, 0, 0, 0, 0);
    for (int w = 0; w < 12; w++) begin
      hot.push_back(buffer_id(0, 4 + w, 0));
      hot.push_back(buffer_id(0, 4 + w, 1));
    end
    // every task names two or three words of bank 0
    for (int i = 0; i < 900; i++) begin
      int d, s0, s1;
      d  = $urandom_range(23, 0);
      s0 = (d + 2 * $urandom_range(10, 1)) % 24;
      s1 = $urandom_range(1, 0) ? hot[$urandom_range(23, 0)] : -1;
      void'(push_task(i % NUM_ENGINES, hot[d], hot[s0], s1, i % 16 == 0));
    end
    wait_idle(20000, "hot bank");
    rate = dispatch_rate(100, 800);
    $display("FIGURE hotbank_tasks_per_cycle %0.4f", rate);
    if (rate > 0.55)
      bench_fail($sformatf("hot bank stream ran at %0.3f tasks a cycle, although every task takes two decode cycles",
                           rate));

    // the same load on each other bank in turn
    for (int bank = 1; bank < 8; bank++) begin
      int first;
      first = model.dispatched_tasks;
      hot.delete();
      for (int w = 0; w < 12; w++) begin
        hot.push_back(buffer_id(bank, 4 + w, 0));
        hot.push_back(buffer_id(bank, 4 + w, 1));
      end
      for (int i = 0; i < 150; i++) begin
        int d, s0, s1;
        d  = $urandom_range(23, 0);
        s0 = (d + 2 * $urandom_range(10, 1)) % 24;
        s1 = $urandom_range(1, 0) ? hot[$urandom_range(23, 0)] : -1;
        void'(push_task(i % NUM_ENGINES, hot[d], hot[s0], s1, i % 16 == 0));
      end
      wait_idle(6000, $sformatf("hot bank %0d", bank));
      rate = dispatch_rate(first + 20, first + 140);
      if (rate > 0.55)
        bench_fail($sformatf("hot bank %0d stream ran at %0.3f tasks a cycle, although every task takes two decode cycles",
                             bank, rate));
    end

    hotbank_pairs();
    for (int pass = 0; pass < 2; pass++)
      for (int bank = 0; bank < 8; bank++)
        hotbank_pair_spacing(bank);
    full_pool_pairs();
    hotbank_stray_word();
  endtask

  // Six tasks, each naming three words of one bank, complete in pairs on
  // three consecutive edges, and a held task waits on each of them. A pool
  // takes a pair only with at most two of its updates left and drains one
  // word a cycle, so the pairs reach the lanes six edges apart, and the
  // waiting tasks go out in twos at the same spacing.
  task automatic hotbank_pair_spacing(int bank);
    int     workers[6];
    int     waiters[6];
    longint edges[$];
    longint start;
    set_engines(1, 1, 0, 0, 0, 0, 1);
    for (int j = 0; j < 6; j++)
      workers[j] = push_task(j, buffer_id(bank, 100 + 3 * j, 0),
                             buffer_id(bank, 101 + 3 * j, 0), buffer_id(bank, 102 + 3 * j, 0));
    for (int j = 0; j < 6; j++)
      waiters[j] = push_task(6 + j % 2, buffer_id((bank + 4) % 8, 100 + j, 1),
                             buffer_id(bank, 100 + 3 * j, 0));
    foreach (workers[j])
      wait_dispatched(workers[j], 400, "pair spacing");
    tick(60);

    for (int j = 0; j < 6; j += 2) begin
      release_task(workers[j]);
      release_task(workers[j + 1]);
      tick();
    end
    foreach (waiters[j])
      wait_dispatched(waiters[j], 400, "pair spacing");
    start = model.tasks[workers[0]].completion_edge;
    foreach (waiters[j])
      edges.push_back(model.tasks[waiters[j]].dispatch_edge - start);
    edges.sort();
    if (edges[2] - edges[0] != 6 || edges[4] - edges[2] != 6)
      bench_fail($sformatf("pair spacing, bank %0d: waiting tasks dispatched %0d, %0d, %0d, %0d, %0d and %0d edges after the first pair, pairs 6 edges apart expected",
                           bank, edges[0], edges[1], edges[2], edges[3], edges[4], edges[5]));
    else if (bank == 0)
      $display("PROBE pair spacing: waiting tasks dispatched %0d, %0d, %0d, %0d, %0d and %0d edges after the first pair",
               edges[0], edges[1], edges[2], edges[3], edges[4], edges[5]);
    engines_release_all();
    wait_idle(600, "pair spacing");
  endtask

  // A burst of six updates reaches the bank 7 pool in the cycle that merges
  // slot 4, the last slot of a burst of five. It must go to the free slots
  // and leave the merged one alone. The case runs first in the run, so the
  // pick starts at link 0 and the pool's round-robin at slot 0: dma0 and dma1
  // fill slots 0 to 4 with updates of entry 0, and the pair on mtx0 and mtx1,
  // all entry 1, is taken once only slots 3 and 4 are left. Slot 4 holds the
  // reader update of dma1's second source, and a writer of that buffer must
  // then run.
  task automatic pool_burst_on_last_slot();
    int    first[2];
    int    second[2];
    int    followers[$];
    int    buffers[$];
    string where;
    where = "pool burst on its last slot";
    set_engines(1, 1, 0, 0, 0, 0, 1);
    first[0]  = push_task(0, buffer_id(7, 60, 0), buffer_id(7, 61, 0), buffer_id(7, 62, 0));
    first[1]  = push_task(1, buffer_id(3, 60, 0), buffer_id(7, 63, 0), buffer_id(7, 64, 0));
    second[0] = push_task(2, buffer_id(7, 65, 1), buffer_id(7, 66, 1), buffer_id(7, 67, 1));
    second[1] = push_task(3, buffer_id(7, 68, 1), buffer_id(7, 69, 1), buffer_id(7, 70, 1));
    foreach (first[k]) begin
      wait_dispatched(first[k], 400, where);
      wait_dispatched(second[k], 400, where);
    end
    tick(40);

    release_task(first[0]);
    release_task(first[1]);
    tick(2);
    release_task(second[0]);
    release_task(second[1]);
    foreach (first[k]) begin
      wait_completed(first[k], 400, where);
      wait_completed(second[k], 400, where);
    end
    if (model.tasks[first[0]].completion_edge != model.tasks[first[1]].completion_edge ||
        model.tasks[second[0]].completion_edge != model.tasks[second[1]].completion_edge)
      bench_fail($sformatf("%s: the pairs were not taken on one edge each", where));

    // a writer of every source and a reader of every destination
    for (int w = 61; w <= 70; w++)
      if (w != 65 && w != 68)
        buffers.push_back(buffer_id(7, w, w < 65 ? 0 : 1));
    foreach (buffers[i])
      followers.push_back(push_task(4 + i % 4, buffers[i]));
    followers.push_back(push_task(4, buffer_id(5, 60, 0), buffer_id(7, 60, 0)));
    followers.push_back(push_task(5, buffer_id(5, 61, 0), buffer_id(3, 60, 0)));
    followers.push_back(push_task(6, buffer_id(5, 62, 0), buffer_id(7, 65, 1)));
    followers.push_back(push_task(7, buffer_id(5, 63, 0), buffer_id(7, 68, 1)));
    wait_dispatched_releasing(followers, 400, where);
    wait_idle(600, where);
  endtask

  // A task that reads two words of the bank is let go one edge before a pair
  // of tasks that name three words each, so the pair's six updates join two
  // in the pool and fill all eight slots. The first source of lane 0 then
  // arrives beside two valid slots, the most that the room rule allows. A
  // second pair must wait until the pool is down to two updates, which takes
  // six merges after the eight slots fill. A reader of each destination
  // waits, and is woken from the lane that carries its writer, so the pair's
  // readers follow the first reader by 1 edge and the second pair's by 7 more.
  task automatic full_pool_pair(int bank, output longint lead_to_pair, output longint pair_to_next);
    int     lead;
    int     pair[2];
    int     next[2];
    int     waiters[5];
    int     followers[$];
    int     other;
    longint edges[$];
    string  where;
    where = $sformatf("full pool, bank %0d", bank);
    other = (bank + 4) % 8;
    set_engines(1, 1, 0, 0, 0, 0, 1);
    lead       = push_task(0, buffer_id(other, 110, 0), buffer_id(bank, 110, 0), buffer_id(bank, 111, 0));
    pair[0]    = push_task(1, buffer_id(bank, 112, 0), buffer_id(bank, 113, 0), buffer_id(bank, 114, 0));
    pair[1]    = push_task(2, buffer_id(bank, 115, 1), buffer_id(bank, 116, 1), buffer_id(bank, 117, 1));
    next[0]    = push_task(3, buffer_id(bank, 118, 0), buffer_id(bank, 119, 0), buffer_id(bank, 120, 0));
    next[1]    = push_task(4, buffer_id(bank, 121, 1), buffer_id(bank, 122, 1), buffer_id(bank, 123, 1));
    waiters[0] = push_task(5, buffer_id(other, 111, 1), buffer_id(other, 110, 0));
    waiters[1] = push_task(6, buffer_id(other, 112, 1), buffer_id(bank, 112, 0));
    waiters[2] = push_task(7, buffer_id(other, 113, 1), buffer_id(bank, 115, 1));
    waiters[3] = push_task(5, buffer_id(other, 114, 1), buffer_id(bank, 118, 0));
    waiters[4] = push_task(6, buffer_id(other, 115, 1), buffer_id(bank, 121, 1));
    wait_dispatched(lead, 400, where);
    foreach (pair[k]) begin
      wait_dispatched(pair[k], 400, where);
      wait_dispatched(next[k], 400, where);
    end
    tick(60);

    // lead, pair and second pair on consecutive edges
    release_task(lead);
    tick();
    release_task(pair[0]);
    release_task(pair[1]);
    tick();
    release_task(next[0]);
    release_task(next[1]);
    foreach (waiters[j])
      wait_dispatched(waiters[j], 400, where);
    foreach (waiters[j])
      edges.push_back(model.tasks[waiters[j]].dispatch_edge);
    edges.sort();
    lead_to_pair = edges[1] - edges[0];
    pair_to_next = edges[3] - edges[1];
    if (lead_to_pair != 1 || pair_to_next != 7)
      bench_fail($sformatf("%s: readers dispatched %0d, %0d, %0d and %0d edges after the first, 1, 2, 8 and 9 expected",
                           where, edges[1] - edges[0], edges[2] - edges[0], edges[3] - edges[0],
                           edges[4] - edges[0]));
    engines_release_all();

    // a writer of every source
    for (int w = 110; w <= 123; w++)
      if (!(w inside {112, 115, 118, 121}))
        followers.push_back(push_task(5 + w % 3, buffer_id(bank, w, w inside {116, 117, 122, 123})));
    wait_dispatched_releasing(followers, 400, where);
    wait_idle(600, where);
  endtask

  task automatic full_pool_pairs();
    int     filled;
    longint lead_to_pair, pair_to_next;
    filled = 0;
    for (int bank = 0; bank < 8; bank++) begin
      full_pool_pair(bank, lead_to_pair, pair_to_next);
      if (lead_to_pair == 1 && pair_to_next == 7)
        filled++;
    end
    $display("PROBE full pool: in %0d of 8 banks a pair met two updates of the bank and filled the pool, and the next pair was held 7 edges",
             filled);
    set_engines(3, 8, 0, 0, 0, 0, 0);
  endtask

  // Every task of a stream reads the weight buffer, so that bank 0 serves an
  // update of word 0 nearly every cycle, and one task in the middle writes
  // word 9 of bank 0. The ring is cut to eight entries so that host_ready
  // falls soon after decode stops.
  task automatic hotbank_stray_word();
    int     alone, stray, first;
    int     seen_dispatches;
    longint alone_latency, stray_latency;
    longint host_low, longest_host_low, gap, longest_gap;

    push_config(OPCODE_RING, {7'h00, 9'd7, 7'h00, 9'd0});
    wait_idle(500, "stray word, ring of eight");
    set_engines(3, 6, 0, 0, 0, 0, 0);
    alone = push_task(1, buffer_id(0, 9, 1));
    wait_dispatched(alone, 400, "stray word alone");
    alone_latency = model.tasks[alone].dispatch_edge - model.tasks[alone].accept_edge;
    wait_idle(400, "stray word alone");

    set_engines(4, 4, 0, 0, 0, 0, 0);
    first = dispatch_edges.size();
    push_chains(600, 48, 0, 300);
    stray = push_task(1, buffer_id(0, 9, 1));
    push_chains(600, 48, 0, 300);
    wait_taken(stray, 4000, "stray word");
    seen_dispatches  = dispatch_edges.size();
    host_low         = 0;
    longest_host_low = 0;
    gap              = 0;
    longest_gap      = 0;
    while (!(model.tasks[stray].dispatch_edge >= 0 && cycle > model.tasks[stray].dispatch_edge + 100)) begin
      tick();
      host_low = host_ready !== 1'b1 && host_queue.size() > 0 ? host_low + 1 : 0;
      if (host_low > longest_host_low)
        longest_host_low = host_low;
      gap = dispatch_edges.size() > seen_dispatches ? 0 : gap + 1;
      seen_dispatches = dispatch_edges.size();
      if (gap > longest_gap)
        longest_gap = gap;
    end
    stray_latency = model.tasks[stray].dispatch_edge - model.tasks[stray].accept_edge;
    $display("PROBE weight stream ahead of the stray word: %0.3f tasks a cycle",
             dispatch_rate(first + 100, first + 550));
    $display("PROBE stray word of bank 0: host word to task link %0d edges alone, %0d edges in the weight stream",
             alone_latency, stray_latency);
    $display("FIGURE hotbank_stray_lookup_wait_edges %0d", stray_latency - alone_latency);
    $display("FIGURE hotbank_stray_host_stall_edges %0d", longest_host_low);
    $display("FIGURE hotbank_stray_dispatch_gap_edges %0d", longest_gap);
    wait_idle(8000, "stray word");
    push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0});
  endtask

  // Pairs of completions on one edge, each of a task that names three words
  // of one bank, so that six updates of the bank meet. Three pairs complete
  // on consecutive edges, and five tasks wait on each pair.
  task automatic hotbank_pairs();
    int pairs_apart;
    set_engines(1, 1, 0, 0, 0, 0, 1);
    pairs_apart = 0;
    for (int round = 0; round < 16; round++) begin
      int first[3];
      int second[3];
      int waiting[$];
      bit let_go[$];
      int bank, other, waited, open;

      bank  = round % 8;
      other = (bank + 4) % 8;
      for (int k = 0; k < 3; k++) begin
        int w, x, d1, a1, b1, d2, a2, b2;
        w  = 40 + 18 * (round / 8) + 6 * k;
        x  = 80 + 6 * (round / 8) + 2 * k;
        d1 = buffer_id(bank, w, 0);
        a1 = buffer_id(bank, w + 1, 1);
        b1 = buffer_id(bank, w + 2, 0);
        d2 = buffer_id(bank, w + 3, 1);
        a2 = buffer_id(bank, w + 4, 0);
        b2 = buffer_id(bank, w + 5, 1);
        first[k]  = push_task(2 * k, d1, a1, b1);
        second[k] = push_task(2 * k + 1, d2, a2, b2);
        waiting.push_back(push_task(6, buffer_id(other, x, 0), d1));
        waiting.push_back(push_task(7, buffer_id(other, x, 1), d2, b1));
        waiting.push_back(push_task(2 * k, a1, a2));
        waiting.push_back(push_task(2 * k + 1, b2, b1));
        waiting.push_back(push_task(6, d2, buffer_id(other, x + 1, 0)));
      end
      foreach (waiting[i])
        let_go.push_back(0);
      for (int k = 0; k < 3; k++) begin
        wait_dispatched(first[k], 400, "hot bank pairs");
        wait_dispatched(second[k], 400, "hot bank pairs");
      end
      tick(60);

      for (int k = 0; k < 3; k++) begin
        release_task(first[k]);
        release_task(second[k]);
        tick();
      end
      for (int k = 0; k < 3; k++) begin
        wait_completed(first[k], 400, "hot bank pairs");
        wait_completed(second[k], 400, "hot bank pairs");
        if (model.tasks[first[k]].completion_edge != model.tasks[second[k]].completion_edge)
          pairs_apart++;
      end

      // every waiting task dispatches and is let go at once
      waited = 0;
      open   = 1;
      while (open > 0 && waited < 600) begin
        tick();
        waited++;
        open = 0;
        foreach (waiting[i])
          if (!let_go[i]) begin
            if (model.tasks.exists(waiting[i]) && model.tasks[waiting[i]].dispatch_edge >= 0) begin
              release_task(waiting[i]);
              let_go[i] = 1;
            end else begin
              open++;
            end
          end
      end
      if (open > 0) begin
        bench_fail($sformatf("hot bank pairs, bank %0d: %0d waiting tasks not dispatched 600 edges after the pairs completed",
                             bank, open));
        dump_state();
      end
      wait_idle(600, $sformatf("hot bank pairs, bank %0d", bank));
    end
    if (pairs_apart > 0)
      bench_fail($sformatf("%0d of 48 pairs of completions in the hot bank cases were not taken on one edge",
                           pairs_apart));
    set_engines(3, 8, 0, 0, 0, 0, 0);
  endtask

  task automatic test_tagpool();
    int shared_id;
    int side[16];
    int late_tag_edges[2];
    push_config(OPCODE_CREDITS, 32'h8888_8888);
    wait_idle(500, "credits");
    set_engines(260, 320, 0, 0, 0, 0, 0);
    shared_id = buffer_id(3, 5, 0);
    for (int k = 0; k < 16; k++)
      side[k] = buffer_id(k % 8, 60 + k / 8, 0);

    // Readers naming the buffer in both sources count once each. The others
    // read a side buffer as source 1, so that every tag carries a counted
    // source 1 at some point, and a writer of each side buffer comes last.
    for (int i = 0; i < 200; i++)
      void'(push_task(i % NUM_ENGINES, 512 + i, shared_id, i % 4 == 3 ? shared_id : side[i % 16],
                      i % 8 == 0));
    void'(push_task(3, shared_id));
    for (int i = 0; i < 100; i++)
      void'(push_task(i % NUM_ENGINES, 768 + i, shared_id, shared_id));
    void'(push_task(5, shared_id, shared_id));
    for (int i = 0; i < 30; i++)
      void'(push_task(i % NUM_ENGINES, 896 + i, shared_id, i % 2 ? shared_id : -1));
    for (int k = 0; k < 16; k++)
      void'(push_task(k % NUM_ENGINES, side[k]));
    wait_idle(12000, "tag pool");
    $display("FIGURE tagpool_peak_tasks_in_flight %0d", model.peak_in_flight);
    if (model.peak_in_flight != NUM_TAGS)
      bench_fail($sformatf("at most %0d tasks were dispatched and not completed, the tag pool holds %0d",
                           model.peak_in_flight, NUM_TAGS));

    // tag return after one and after three words of one bank
    for (int words = 1; words <= 3; words += 2)
      tag_return_case(words, late_tag_edges[words / 2]);
    $display("PROBE tag return: task behind the last free tag on its link %0d edges after a pair naming two words of bank 6, %0d edges after a pair naming six",
             late_tag_edges[0], late_tag_edges[1]);
    if (late_tag_edges[1] < late_tag_edges[0] + 4)
      bench_fail($sformatf("tag return: the task behind the last free tag went out only %0d edges later behind six words of one bank than behind two, at least 4 expected",
                           late_tag_edges[1] - late_tag_edges[0]));
  endtask

  // Every tag is held by a task kept on its engine, two of which complete on
  // one edge, each naming the given number of words of bank 6. A waiting
  // task in bank 4 can only be decoded once a tag comes back, which is after
  // the pair's updates are applied at one word a cycle.
  task automatic tag_return_case(int words, output int edges);
    int fillers[$];
    int pair[2];
    int next_task;
    set_engines(2, 6, 0, 0, 0, 0, 1);
    for (int i = 0; i < NUM_TAGS - 2; i++)
      fillers.push_back(push_task(i % 4, buffer_id(1 + i % 3, 70 + i / 6, (i / 3) % 2)));
    for (int k = 0; k < 2; k++) begin
      int first;
      first   = 90 + 3 * k;
      pair[k] = push_task(4 + k, buffer_id(6, first, k),
                          words == 3 ? buffer_id(6, first + 1, k) : -1,
                          words == 3 ? buffer_id(6, first + 2, k) : -1);
    end
    next_task = push_task(6, buffer_id(4, 90, 0));
    foreach (fillers[i])
      wait_dispatched(fillers[i], 2000, "tag return");
    wait_dispatched(pair[0], 400, "tag return");
    wait_dispatched(pair[1], 400, "tag return");
    tick(40);
    if (model.tasks.exists(next_task) && model.tasks[next_task].dispatch_edge >= 0)
      bench_fail("tag return: a task was dispatched while every tag was held");
    release_task(pair[0]);
    release_task(pair[1]);
    wait_completed(pair[0], 400, "tag return");
    wait_completed(pair[1], 400, "tag return");
    if (model.tasks[pair[0]].completion_edge != model.tasks[pair[1]].completion_edge)
      bench_fail("tag return: the pair was not taken on one edge");
    wait_dispatched(next_task, 400, "tag return");
    edges = int'(model.tasks[next_task].dispatch_edge - model.tasks[pair[0]].completion_edge);
    engines_release_all();
    wait_idle(3000, "tag return");
  endtask

  task automatic test_config();
    int          limit[NUM_ENGINES];
    int          slow[$];
    int          taken;
    int          small_ring;
    int          ring_bits[6] = '{9, 15, 25, 31, 32, 121};
    logic [31:0] credits;

    // limits after reset
    for (int e = 0; e < NUM_ENGINES; e++)
      limit[e] = 4;
    probe_limits(limit, "limits after reset");

    // one to eight credits
    push_config(OPCODE_CREDITS, 32'h8765_4321);
    wait_idle(500, "credits 1 to 8");
    for (int e = 0; e < NUM_ENGINES; e++)
      limit[e] = e + 1;
    probe_limits(limit, "limits 1 to 8");

    // rejected packets change nothing
    push_config(OPCODE_CREDITS, 32'h8888_0888);
    push_config(OPCODE_CREDITS, 32'h8898_8888);
    push_config(OPCODE_CREDITS, 32'h8888_888f);
    push_config(2, 32'h0000_0001);
    push_config(7, 32'h1234_5678);
    push_config(15, 32'hffff_ffff);
    push_config(OPCODE_RING, {7'h55, 9'd19, 7'h2a, 9'd20});
    push_config(OPCODE_RING, {7'h00, 9'd19, 7'h00, 9'd20});
    wait_idle(1000, "rejected packets");
    probe_limits(limit, "limits after rejected packets");

    // a small ring, first with gap bits set
    push_config(OPCODE_RING, {7'h7f, 9'd12, 7'h7f, 9'd10});
    push_config(OPCODE_RING, {7'h00, 9'd12, 7'h00, 9'd10});
    wait_idle(500, "ring of three");
    probe_ring(300, small_ring);
    $display("PROBE ring of 3 entries took %0d words while blocked", small_ring);
    if (small_ring >= 256)
      bench_fail($sformatf("ring bounds 10 to 12: %0d words taken while every task waits", small_ring));

    // ring bounds refused for one bit, new credits right behind
    credits = 32'h8765_4321;
    foreach (ring_bits[i]) begin
      string where;
      where   = $sformatf("ring bounds 0 to 511 with bit %0d set", ring_bits[i]);
      credits = {credits[27:0], credits[31:28]};
      push_config_bit(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0}, ring_bits[i]);
      push_config(OPCODE_CREDITS, credits);
      wait_idle(500, where);
      probe_ring(300, taken);
      $display("PROBE %s: %0d words taken while blocked", where, taken);
      if (taken != small_ring)
        bench_fail($sformatf("%s: %0d words taken while every task waits, %0d by the ring of 3 entries",
                             where, taken, small_ring));
      for (int e = 0; e < NUM_ENGINES; e++)
        limit[e] = int'(credits[4*e +: 4]);
      probe_limits(limit, where);
    end

    // credits refused for one bit, new ring bounds right behind
    push_config_bit(OPCODE_CREDITS, 32'h1111_1111, 32);
    push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0});
    wait_idle(500, "credits with bit 32 set");
    probe_limits(limit, "credits with bit 32 set");
    probe_ring(600, taken);
    if (taken < 512)
      bench_fail($sformatf("ring bounds 0 to 511 behind credits with bit 32 set: only %0d words taken while every task waits",
                           taken));
    push_config_bit(OPCODE_CREDITS, 32'h8888_8888, 121);
    push_config(OPCODE_RING, {7'h00, 9'd12, 7'h00, 9'd10});
    wait_idle(500, "credits with bit 121 set");
    probe_limits(limit, "credits with bit 121 set");
    probe_ring(300, taken);
    if (taken != small_ring)
      bench_fail($sformatf("ring bounds 10 to 12 behind credits with bit 121 set: %0d words taken while every task waits, %0d before",
                           taken, small_ring));

    // a single entry, and the full ring again
    push_config(OPCODE_RING, {7'h00, 9'd7, 7'h00, 9'd7});
    push_chains(120, 6, 4, 0);
    wait_idle(4000, "ring of one");
    push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd511});
    push_chains(60, 3, 0, 20);
    wait_idle(4000, "ring entry 511");
    push_config(OPCODE_RING, {7'h31, 9'd511, 7'h4c, 9'd0});
    wait_idle(500, "full ring with gap bits");
    probe_ring(300, taken);
    $display("PROBE ring of 1 entry took %0d words while blocked", taken);
    if (taken >= 256)
      bench_fail($sformatf("ring bounds 0 to 511 with gap bits set: %0d words taken while every task waits", taken));
    push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0});
    wait_idle(500, "full ring");
    probe_ring(600, taken);
    $display("PROBE ring of 512 entries took %0d words while blocked", taken);
    if (taken < 512)
      bench_fail($sformatf("ring bounds 0 to 511: only %0d words taken while every task waits", taken));

    // packets under traffic, and back to back, refused ones among them
    set_engines(10, 40, 4, 0, 10, 0, 0);
    push_chains(150, 10, 5, 40);
    push_config(OPCODE_CREDITS, 32'h1111_1111, random_filler());
    push_config(OPCODE_CREDITS, 32'h2222_2222);
    push_chains(150, 10, 5, 40);
    push_config_bit(OPCODE_RING, {7'h00, 9'd3, 7'h00, 9'd0}, 25);
    push_config(OPCODE_RING, {7'h00, 9'd255, 7'h00, 9'd0});
    push_config(OPCODE_CREDITS, 32'h3456_7812);
    push_chains(150, 12, 3, 80);
    wait_idle(8000, "packets under traffic");
    for (int e = 0; e < NUM_ENGINES; e++)
      limit[e] = int'(32'h3456_7812 >> (4 * e)) & 15;
    probe_limits(limit, "limits after packets under traffic");

    // credits that follow completions across a barrier
    for (int e = 0; e < NUM_ENGINES; e++)
      limit[e] = int'(32'h5867_3184 >> (4 * e)) & 15;
    slow.delete();
    slow.push_back(0);
    slow.push_back(3);
    slow.push_back(6);
    late_credit_barrier(OPCODE_CREDITS, 32'h5867_3184, limit, slow, 400,
                        "late credits behind a credit packet");
    slow.delete();
    slow.push_back(0);
    slow.push_back(5);
    slow.push_back(7);
    late_credit_barrier(OPCODE_RING, {7'h00, 9'd300, 7'h00, 9'd40}, limit, slow, 600,
                        "late credits behind a ring bounds packet");

    // refused packet as the first word after a core reset, credits behind it
    core_reset(16);
    clear_host();
    push_config_bit(OPCODE_RING, {7'h00, 9'd12, 7'h00, 9'd10}, 121);
    push_config(OPCODE_CREDITS, 32'h1234_5678);
    while (cycle < core_deassert_edge + 140)
      tick();
    if (first_host_edge_after_reset != core_deassert_edge + 137)
      bench_fail($sformatf("first host word after the core reset taken at edge %0d, expected 137",
                           first_host_edge_after_reset - core_deassert_edge));
    wait_idle(500, "packets after the core reset");
    probe_ring(600, taken);
    if (taken < 512)
      bench_fail($sformatf("ring bounds 10 to 12 with bit 121 set after the core reset: only %0d words taken while every task waits",
                           taken));
    for (int e = 0; e < NUM_ENGINES; e++)
      limit[e] = int'(32'h1234_5678 >> (4 * e)) & 15;
    probe_limits(limit, "credits behind a refused packet after the core reset");
  endtask

  localparam int WINDOW_ENTRIES = 24;

  task automatic test_errors();
    int stale_source, fresh_dest, blocker, null_task, reader, late, first_reader, writer;
    int b, f, g, h, held_number, wrong_tag, shared;
    int readers[$];

    set_engines(2, 10, 0, 0, 0, 0, 0);

    // format errors change no entry
    f = buffer_id(6, 30, 0);
    void'(push_task(1, f));
    void'(push_raw(0, 0, 1, 0, f, host_version[f] + 1, f, host_version[f], 0, 0, 2'b10));
    void'(push_raw(0, 0, 0, 1, f, host_version[f] + 1, 0, 0, f, host_version[f], 2'b11));
    void'(push_raw(0, 0, 0, 0, f, host_version[f] + 1, 0, 0, 0, 0, 2'b00, 1));
    void'(push_task(2, f, f));
    void'(push_task(3, buffer_id(4, 30, 0), f));
    wait_idle(1000, "format errors");

    // version errors of every field, and of both sources naming one buffer
    g = buffer_id(2, 31, 1);
    h = buffer_id(5, 31, 0);
    void'(push_task(1, g));
    void'(push_task(2, g, h));
    void'(push_task(3, h));
    void'(push_raw(4, 0, 0, 0, g, host_version[g], 0, 0, 0, 0));
    void'(push_raw(5, 0, 0, 0, g, host_version[g] + 2, 0, 0, 0, 0));
    void'(push_raw(6, 0, 1, 1, buffer_id(7, 31, 0), host_version[buffer_id(7, 31, 0)] + 1,
                   h, host_version[h], h, host_version[h] - 1));
    void'(push_raw(7, 0, 1, 1, buffer_id(7, 31, 1), host_version[buffer_id(7, 31, 1)] + 1,
                   h, host_version[h] - 1, g, host_version[g] + 3));
    void'(push_raw(0, 0, 1, 0, g, host_version[g] + 1, g, host_version[g] - 1, 0, 0));
    void'(push_raw(1, 0, 1, 1, h, host_version[h] + 5, g, host_version[g] + 1, h, host_version[h] + 1));
    void'(push_task(2, h, g));
    void'(push_task(3, g, h, g));
    wait_idle(2000, "version errors");

    // Stale source in bank 1 and good destination in bank 2. The destination
    // moves on, the null task waits behind the old writer, a later reader of
    // the new version must run, and a later barrier must end.
    stale_source = buffer_id(1, 40, 0);
    fresh_dest   = buffer_id(2, 40, 0);
    void'(push_task(1, stale_source));
    void'(push_task(1, stale_source));
    engines[2].hold = 1;
    blocker = push_task(2, fresh_dest);
    wait_dispatched(blocker, 400, "stale source case");
    null_task = push_raw(4, 0, 1, 0, fresh_dest, host_version[fresh_dest] + 1,
                         stale_source, host_version[stale_source] - 1, 0, 0);
    reader    = push_task(5, buffer_id(6, 40, 0), fresh_dest);
    tick(60);
    if (model.tasks.exists(null_task) && model.tasks[null_task].response_edge >= 0)
      bench_fail("null task answered before the writer it waits for completed");
    release_task(blocker);
    engines[2].hold = 0;
    wait_answered(null_task, 400, "stale source case");
    wait_dispatched(reader, 400, "reader behind a null writer");
    push_config(OPCODE_CREDITS, 32'h4444_4444);
    void'(push_task(3, fresh_dest, fresh_dest));
    push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0});
    wait_idle(2000, "barriers after a null task");

    // a late reader of a superseded version is an error, and the counts of
    // the buffer stay right for the writers after it
    b = buffer_id(5, 41, 1);
    engines[1].hold = 1;
    first_reader = push_task(1, buffer_id(3, 41, 0), b);
    wait_dispatched(first_reader, 400, "late reader case");
    writer = push_task(2, b);
    late   = push_raw(3, 0, 1, 0, buffer_id(4, 41, 0), host_version[buffer_id(4, 41, 0)] + 1,
                      b, host_version[b] - 1, 0, 0);
    wait_answered(late, 400, "late reader case");
    tick(20);
    if (model.tasks[writer].dispatch_edge >= 0)
      bench_fail("writer dispatched while a reader of the previous version runs");
    release_task(first_reader);
    engines[1].hold = 0;
    void'(push_task(4, buffer_id(6, 41, 0), b));
    void'(push_raw(5, 0, 1, 0, buffer_id(6, 42, 0), host_version[buffer_id(6, 42, 0)] + 1,
                   b, host_version[b] - 1, 0, 0));
    void'(push_task(6, b, b));
    void'(push_task(7, buffer_id(7, 41, 0), b));
    wait_idle(2000, "late reader case");

    // null task in the last window entry
    // Readers of a held writer fill every other entry, so the null task must
    // take the last one. A grant from that entry must carry its cause intact.
    shared = buffer_id(0, 45, 0);
    engines[3].hold = 1;
    writer = push_task(3, shared);
    wait_dispatched(writer, 400, "full window case");
    for (int i = 0; i < WINDOW_ENTRIES - 1; i++)
      readers.push_back(push_task(i % NUM_ENGINES, buffer_id(1 + i % 7, 46 + i / 7, 0), shared));
    null_task = push_raw(6, 0, 1, 0, buffer_id(2, 50, 0), host_version[buffer_id(2, 50, 0)] + 1,
                         buffer_id(3, 50, 1), host_version[buffer_id(3, 50, 1)] + 1, 0, 0);
    wait_answered(null_task, 400, "full window case");
    foreach (readers[i])
      if (model.tasks[readers[i]].dispatch_edge >= 0)
        bench_fail($sformatf("full window case: reader %0d dispatched while its writer is held",
                             readers[i]));
    release_task(writer);
    engines[3].hold = 0;
    wait_idle(2000, "full window case");

    // completions for a tag never dispatched, on the wrong engine, and twice
    engines[6].inject_done.push_back({7'd77, 25'h0abcdef});
    wait_idle(400, "completion of an idle tag");
    engines[1].hold = 1;
    held_number = push_task(1, buffer_id(3, 43, 0));
    wait_dispatched(held_number, 400, "wrong engine case");
    wrong_tag = engines[1].tag_of(held_number);
    engines[5].inject_done.push_back({7'(wrong_tag), 25'h1555555});
    tick(30);
    release_task(held_number);
    engines[1].hold = 0;
    wait_completed(held_number, 400, "wrong engine case");
    engines[1].inject_done.push_back({7'(wrong_tag), 25'h0000001});
    wait_idle(400, "completion errors");

    // credits beyond the limit
    engines[6].inject_credits = 1;
    wait_credit_reports(6, 1, 200, "credit on an idle engine");
    engines[0].credit_at_done = 1;
    engines[0].hold           = 1;
    held_number = push_task(0, buffer_id(3, 44, 0));
    wait_dispatched(held_number, 400, "credit beyond the limit");
    engines[0].inject_credits = 2;
    tick(40);
    release_task(held_number);
    engines[0].hold = 0;
    wait_idle(400, "credit beyond the limit");
    wait_credit_reports(0, 2, 200, "credit beyond the limit");
    tick(20);
    for (int e = 0; e < NUM_ENGINES; e++)
      if (model.credit_reported[e] != model.credit_dropped[e])
        bench_fail($sformatf("%0d credit errors for %s, %0d credits dropped one at a time",
                             model.credit_reported[e], engine_name(e), model.credit_dropped[e]));
    engines[0].credit_at_done = 0;

    // queues of null tasks
    null_task_burst(0, 60, "null tasks behind a held response stream");
    null_task_burst(1, 80, "null tasks against eight busy completion links");
    null_beside_completion();
  endtask

  // A null task with a good source and a good destination waits at the head
  // of the null-task queue behind a full response path, beside one
  // completion on vec1. It holds tag 96, because 89 held tasks, the task of
  // that completion and six null tasks that fill the response path come
  // first. When the path frees, the pick puts vec1 on the first lane and the
  // null task on the second, so its in-flight row is read through the second
  // lane's tag select. Its read and its write must both be released.
  task automatic null_beside_completion();
    int fillers[$];
    int late[$];
    int stale, read, dest, null_task, beside;
    string where;
    where = "null task beside a completion";
    set_engines(1, 1, 0, 0, 0, 0, 1);
    for (int i = 0; i < 89; i++)
      fillers.push_back(push_task(i % 6, buffer_id(i % 8, 100 + i / 8, 1)));
    foreach (fillers[i])
      wait_dispatched(fillers[i], 400, where);
    beside = push_task(7, buffer_id(7, 120, 0));
    wait_dispatched(beside, 400, where);

    resp_mode   = 3;
    resp_forced = 0;
    for (int i = 0; i < 6; i++) begin
      int d;
      d = buffer_id(i % 8, 122 + i / 8, 0);
      void'(push_raw(i % 8, 0, 0, 0, d, host_version[d] + 2, 0, 0, 0, 0));
    end
    stale     = buffer_id(3, 124, 1);
    read      = buffer_id(5, 124, 0);
    dest      = buffer_id(6, 124, 0);
    null_task = push_raw(4, 0, 1, 1, dest, host_version[dest] + 1,
                         stale, host_version[stale] + 1, read, host_version[read]);
    wait_taken(null_task, 400, where);
    tick(60);
    release_task(beside);
    tick(60);
    resp_forced = 1;
    wait_answered(null_task, 400, where);
    wait_completed(beside, 400, where);
    $display("PROBE %s: null task with tag %0d answered at edge %0d, completion on vec1 taken at edge %0d",
             where, model.tasks[null_task].tag, model.tasks[null_task].response_edge,
             model.tasks[beside].completion_edge);

    late.push_back(push_task(2, read));
    late.push_back(push_task(3, buffer_id(2, 124, 0), dest));
    wait_dispatched_releasing(late, 400, where);
    engines_release_all();
    resp_mode = 0;
    wait_idle(2000, where);
  endtask

  // Twelve null tasks in a row, each with a stale source, a good source and a
  // good destination, whose reader and next writer must then run, as must a
  // writer of the good source. Engine and cause differ between them, so that
  // no two descriptor errors look alike. With busy_links set, each null task
  // also waits for a writer that completes while all eight links have
  // completions queued, else resp_ready is held low for 300 edges.
  task automatic null_task_burst(bit busy_links, int word, string where);
    int     nulls[$];
    int     followers[$];
    int     read_writers[$];
    int     background[$];
    int     tags[$];
    int     dest, stale, read, offered, all_offered;
    longint first_answer, last_answer;

    set_engines(1, 1, 0, 0, 0, busy_links, busy_links);
    if (busy_links)
      for (int i = 0; i < 96; i++) begin
        int e;
        e = i % NUM_ENGINES;
        background.push_back(push_task(e, buffer_id(i < 12 ? i % 8 : (e + 4) % 8, word + i / 8, i < 12)));
      end
    foreach (background[i])
      wait_dispatched(background[i], 400, where);
    if (!busy_links) begin
      resp_mode   = 3;
      resp_forced = 0;
    end

    for (int i = 0; i < 12; i++) begin
      dest  = buffer_id(i % 8, word + i / 8, busy_links ? i < 12 : 0);
      stale = buffer_id((i + 3) % 8, word + 20, 1);
      read  = buffer_id((i + 5) % 8, word + 21 + i / 8, 0);
      if (i < 8)
        nulls.push_back(push_raw(i, 0, 1, 1, dest, host_version[dest] + 1,
                                 stale, host_version[stale] + 1, read, host_version[read]));
      else
        nulls.push_back(push_raw(i % 8, 0, 1, 1, dest, host_version[dest] + 1,
                                 read, host_version[read], stale, host_version[stale] + 7));
    end
    for (int i = 0; i < 12; i++) begin
      dest = buffer_id(i % 8, word + i / 8, busy_links ? i < 12 : 0);
      followers.push_back(push_task((i + 1) % 8, buffer_id((i + 4) % 8, word + 24 + i / 8, 0), dest));
      followers.push_back(push_task((i + 2) % 8, dest));
    end

    if (busy_links) begin
      tick(60);
      foreach (background[i])
        release_task(background[i]);
      all_offered = 0;
      for (int k = 0; k < 40; k++) begin
        tick();
        offered = 0;
        for (int e = 0; e < NUM_ENGINES; e++)
          if (done_valid[e] === 1'b1)
            offered++;
        if (offered == NUM_ENGINES)
          all_offered++;
      end
      $display("PROBE %s: all eight links offered a completion at %0d of the 40 edges after the release",
               where, all_offered);
      if (all_offered < 30)
        bench_fail($sformatf("%s: all eight links offered a completion at only %0d of 40 edges",
                             where, all_offered));
    end else begin
      tick(300);
      resp_forced = 1;
    end

    foreach (nulls[i])
      wait_answered(nulls[i], 2000, where);
    wait_dispatched_releasing(followers, 2000, where);
    first_answer = model.tasks[nulls[0]].response_edge;
    last_answer  = first_answer;
    foreach (nulls[i]) begin
      task_record t;
      t = model.tasks[nulls[i]];
      if (t.response_edge < first_answer)
        first_answer = t.response_edge;
      if (t.response_edge > last_answer)
        last_answer = t.response_edge;
      foreach (tags[j])
        if (tags[j] == t.tag)
          bench_fail($sformatf("%s: null tasks %0d and %0d answered with tag %0d",
                               where, nulls[j], nulls[i], t.tag));
      tags.push_back(t.tag);
    end
    $display("PROBE %s: 12 descriptor errors from edge %0d to edge %0d",
             where, first_answer, last_answer);

    // the good sources of the null tasks are released
    for (int i = 0; i < 12; i++)
      read_writers.push_back(push_task((i + 3) % 8, buffer_id((i + 5) % 8, word + 21 + i / 8, 0)));
    wait_dispatched_releasing(read_writers, 600, {where, ", writers of the good sources"});
    engines_release_all();
    push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0});
    void'(push_task(5, buffer_id(2, word + 30, 0), buffer_id(0, word, 0)));
    wait_idle(3000, where);
    resp_mode   = 0;
    resp_forced = 1;
  endtask

  function automatic void engines_release_all();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      foreach (engines[e].held[i])
        engines[e].release_task(engines[e].held[i].number, cycle + 1);
      engines[e].hold = 0;
    end
  endfunction

  function automatic longint stalled_sum();
    longint sum;
    sum = 0;
    for (int e = 0; e < NUM_ENGINES; e++)
      sum += engines[e].stalled_edges;
    return sum;
  endfunction

  task automatic test_backpressure();
    int     pool[$];
    longint stalled;
    int     first_notify, due, late_taken;
    set_engines(1, 20, 0, 1, 30, 0, 0);
    resp_mode        = 2;
    host_gap_percent = 40;
    random_pool(pool, 20, 50);
    push_random(700, pool, 60, 60, 40);
    wait_idle(40000, "back-pressure traffic");

    // completions wait behind a full response queue
    resp_mode   = 3;
    resp_forced = 0;
    set_engines(1, 4, 0, 1, 0, 0, 0);
    stalled = stalled_sum();
    for (int i = 0; i < 30; i++)
      void'(push_task(i % 6, rotating_buffer(60 + i), -1, -1, 1));
    tick(200);
    if (stalled_sum() == stalled)
      bench_fail("no completion was ever offered while done_ready was low");
    resp_forced = 1;
    wait_idle(2000, "completions behind a full response queue");

    // Forty notify tasks on all engines with resp_ready low for 400 edges.
    // Once the queue and the link buffers are full no completion may be
    // taken, and after the release each notify arrives once, in link order.
    resp_forced  = 0;
    first_notify = model.notify_count;
    set_engines(1, 3, 0, 0, 0, 0, 0);
    for (int i = 0; i < 40; i++)
      void'(push_task(i % NUM_ENGINES, rotating_buffer(100 + i), -1, -1, 1));
    tick(150);
    stalled    = stalled_sum();
    late_taken = 0;
    repeat (250) begin
      tick();
      for (int e = 0; e < NUM_ENGINES; e++)
        if (engines[e].taken)
          late_taken++;
    end
    due = 0;
    foreach (model.expected[i])
      if (model.expected[i].word[63:60] == CODE_NOTIFY)
        due++;
    $display("PROBE resp_ready low for 400 edges: %0d notify responses due, %0d completion offers refused in the last 250 edges, %0d completions taken there",
             due, stalled_sum() - stalled, late_taken);
    if (due <= 8)
      bench_fail($sformatf("only %0d notify responses due with resp_ready low for 400 edges, more than 8 expected",
                           due));
    if (stalled_sum() == stalled)
      bench_fail("no completion offered while done_ready was low behind a full response queue");
    if (late_taken > 0)
      bench_fail($sformatf("%0d completions taken from 150 to 400 edges after resp_ready fell, with the response queue full",
                           late_taken));
    resp_forced = 1;
    wait_idle(3000, "notifications behind a full response queue");
    if (model.notify_count - first_notify != 40)
      bench_fail($sformatf("%0d notify responses for 40 notify tasks behind a full response queue",
                           model.notify_count - first_notify));

    // Acknowledgements enter the queue only while it holds at most 4 words,
    // so they stop at 5. The first three credit errors fill it to 8, and the
    // fourth and fifth drops find it full and give one report between them.
    resp_forced = 0;
    for (int i = 0; i < 12; i++)
      push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0});
    tick(150);
    engines[7].inject_spacing = 4;
    engines[7].inject_credits = 5;
    tick(60);
    resp_forced = 1;
    wait_idle(2000, "full response queue");
    tick(40);
    $display("PROBE 5 credits dropped on vec1 behind a full response queue: %0d credit errors",
             model.credit_reported[7]);
    if (model.credit_reported[7] != 4)
      bench_fail($sformatf("%0d credit errors for vec1 after 5 credits dropped behind a full queue, expected 4",
                           model.credit_reported[7]));
    resp_mode = 2;
    host_gap_percent = 20;
    set_engines(1, 12, 3, 0, 20, 1, 0);
    push_random(200, pool, 80, 50, 50, 10);
    wait_idle(20000, "back-pressure tail");
  endtask

  // Core reset in mid-traffic. The host keeps offering through the reset,
  // dma0 offers a stale completion from edge 0, and the first word and
  // completion must be taken at edge 137.
  task automatic core_reset_in_traffic(int edges_low, int pool[$], bit check_limits);
    int     stale_tags[NUM_ENGINES][$];
    int     limit[NUM_ENGINES];
    longint deassert;

    for (int e = 0; e < NUM_ENGINES; e++)
      foreach (engines[e].held[i])
        stale_tags[e].push_back(int'(engines[e].held[i].tag));
    if (stale_tags[0].size() == 0)
      stale_tags[0].push_back(5);

    core_reset_assert();
    tick(3);
    clear_host();
    void'(push_task(2, pool[0], pool[1]));
    repeat (edges_low - 4) @(sampled);
    core_reset_release();
    deassert = core_deassert_edge;
    engines[0].inject_done.push_back({7'(stale_tags[0][0]), 25'h0123456});
    while (cycle < deassert + 140)
      tick();
    if (first_host_edge_after_reset != deassert + 137)
      bench_fail($sformatf("first host word after the core reset taken at edge %0d, expected 137",
                           first_host_edge_after_reset - deassert));
    if (first_done_edge_after_reset[0] != deassert + 137)
      bench_fail($sformatf("first dma0 completion after the core reset taken at edge %0d, expected 137",
                           first_done_edge_after_reset[0] - deassert));

    // stale completions, then stale credits spread out so that no two
    // credit errors of one engine meet in the response queue
    resp_mode = 0;
    for (int e = 1; e < NUM_ENGINES; e++)
      for (int i = 0; i < stale_tags[e].size() && i < 2; i++)
        engines[e].inject_done.push_back({7'(stale_tags[e][i]), 25'(e * 1000 + i)});
    wait_idle(600, "stale completions after the core reset");
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engines[e].inject_spacing   = 40;
      engines[e].next_inject_edge = cycle + 4 + 5 * e;
      engines[e].inject_credits   = 1 + e % 2;
    end
    wait_idle(600, "stale credits after the core reset");
    for (int e = 0; e < NUM_ENGINES; e++)
      wait_credit_reports(e, 1 + e % 2, 200, "stale credits after the core reset");

    if (check_limits) begin
      for (int e = 0; e < NUM_ENGINES; e++)
        limit[e] = 4;
      probe_limits(limit, "limits after the core reset");
    end
  endtask

  // A stale credit on mtx1, at its limit of 4, sampled at the given offset
  // from the edge at which the engine's first task is on its link. The task
  // waits for a held task on mtx2, and a first round without a credit
  // measures how many edges after that release it leaves. At offset -4 the
  // block judges the credit in the cycle that takes the task's credit.
  task automatic stale_credit_at_dispatch(int offset, inout int lag);
    int     eng, limit, holder, first, reports, dropped, dispatched, expected;
    int     fill[$];
    longint release_edge, credit_edge;
    string  where;

    eng   = 3;
    limit = 4;
    where = lag < 0 ? "stale credit case, calibration" : $sformatf("stale credit at offset %0d", offset);
    set_engines(1, 1, 0, 1, 0, 0, 1);
    holder = push_task(eng + 1, buffer_id(5, 90 + offset + 8, 0));
    wait_dispatched(holder, 400, where);
    first = push_task(eng, buffer_id(6, 90 + offset + 8, 0), buffer_id(5, 90 + offset + 8, 0));
    tick(40);
    reports = model.credit_reported[eng];
    dropped = model.credit_dropped[eng];

    // The completion is offered from the second edge after the release, and
    // the engine drives the credit for the edge set here.
    release_edge = cycle + 2;
    if (lag >= 0) begin
      engines[eng].inject_credits   = 1;
      engines[eng].next_inject_edge = release_edge + lag + offset;
    end
    release_task(holder);
    wait_completed(holder, 100, where);
    wait_dispatched(first, 100, where);
    if (model.tasks[holder].completion_edge != release_edge)
      bench_fail($sformatf("%s: completion taken at edge %0d, offered from edge %0d",
                           where, model.tasks[holder].completion_edge, release_edge));
    if (lag < 0) begin
      lag = int'(model.tasks[first].dispatch_edge - release_edge);
      $display("PROBE %s: first mtx1 task sampled on its link %0d edges after the completion",
               where, lag);
      release_task(first);
      wait_idle(400, where);
      return;
    end
    tick(8);
    credit_edge = credit_pin_edge[eng];
    if (credit_edge - model.tasks[first].dispatch_edge != offset)
      bench_fail($sformatf("%s: credit sampled at edge %0d, task at edge %0d, so at offset %0d",
                           where, credit_edge, model.tasks[first].dispatch_edge,
                           credit_edge - model.tasks[first].dispatch_edge));

    // fill the engine and hold every task
    for (int k = 0; k <= limit; k++)
      fill.push_back(push_task(eng, buffer_id(7, 20 + 6 * (offset + 8) + k, 1)));
    tick(60);
    dispatched = 1;
    foreach (fill[k])
      if (model.tasks.exists(fill[k]) && model.tasks[fill[k]].dispatch_edge >= 0)
        dispatched++;
    expected = offset <= -4 ? limit : limit + 1;
    $display("PROBE %s: %0d credit errors while held, %0d tasks on mtx1 before any credit returns",
             where, model.credit_reported[eng] - reports, dispatched);
    if (dispatched != expected)
      bench_fail($sformatf("%s: %0d tasks dispatched to mtx1 without a completion, expected %0d",
                           where, dispatched, expected));
    if (model.credit_dropped[eng] - dropped != (offset <= -4 ? 1 : 0))
      bench_fail($sformatf("%s: the reference model dropped %0d credits",
                           where, model.credit_dropped[eng] - dropped));
    if (model.credit_reported[eng] - reports != (offset <= -4 ? 1 : 0))
      bench_fail($sformatf("%s: %0d credit errors before any task completed",
                           where, model.credit_reported[eng] - reports));

    // A counted stale credit leaves one credit return in excess, which is
    // dropped once the engine gives back its tasks.
    release_task(first);
    wait_dispatched_releasing(fill, 400, where);
    wait_idle(1000, where);
    wait_credit_reports(eng, reports + 1, 200, where);
    tick(20);
    if (model.credit_reported[eng] - reports != 1)
      bench_fail($sformatf("%s: %0d credit errors in all, expected 1",
                           where, model.credit_reported[eng] - reports));
  endtask

  task automatic test_reset_core();
    int pool[$];
    int taken;
    int lag;

    // junk in every entry the traffic names
    push_config(OPCODE_CREDITS, 32'h8888_8888);
    push_config(OPCODE_RING, {7'h00, 9'd63, 7'h00, 9'd0});
    wait_idle(600, "set-up");
    random_pool(pool, 24, 10);
    set_engines(5, 60, 2, 0, 0, 0, 0);
    resp_mode = 2;
    push_random(500, pool, 40, 60, 40);
    while (model.accepted_tasks < 300)
      tick();
    core_reset_in_traffic(16, pool, 1);
    probe_ring(600, taken);
    $display("PROBE ring after the core reset took %0d words while blocked", taken);
    if (taken < 512)
      bench_fail($sformatf("ring not back to 512 entries after the core reset: %0d words taken", taken));

    // fresh traffic from version 0, then a longer reset while a barrier waits
    set_engines(5, 40, 2, 0, 10, 0, 0);
    resp_mode = 1;
    push_random(300, pool, 40, 60, 40);
    push_config(OPCODE_CREDITS, 32'h1111_1111);
    push_random(100, pool, 40, 60, 40);
    while (model.accepted_tasks < 200)
      tick();
    core_reset_in_traffic(40, pool, 0);
    resp_mode = 0;
    push_random(300, pool, 30, 60, 40);
    wait_idle(20000, "traffic after the core resets");

    // stale credits around the first dispatch after a core reset
    core_reset(16);
    clear_host();
    while (cycle < core_deassert_edge + 140)
      tick();
    lag = -1;
    stale_credit_at_dispatch(0, lag);
    for (int offset = -6; offset <= -2; offset++)
      stale_credit_at_dispatch(offset, lag);
  endtask

  task automatic test_reset_fabric();
    int pool[$];
    random_pool(pool, 16, 70);
    set_engines(2, 30, 2, 0, 10, 0, 0);
    resp_mode = 1;
    push_random(500, pool, 30, 60, 40);
    tick(100);
    fab_valid_percent = 100;
    fab_reset(16);
    tick(40);
    fab_valid_percent = 60;
    tick(80);
    fab_reset(16);
    tick(20);
    fab_valid_percent = 100;
    tick(60);
    fab_reset(37);
    fab_valid_percent = 80;
    tick(100);
    if (model.dispatched_tasks == 0)
      bench_fail("no core traffic during the fabric resets");
    wait_idle(20000, "core traffic during fabric resets");
  endtask

  task automatic test_reset_both();
    int pool[$];
    random_pool(pool, 16, 90);
    set_engines(2, 30, 2, 0, 10, 0, 0);
    resp_mode         = 1;
    fab_valid_percent = 100;

    // together, each at its minimum
    push_random(200, pool, 30, 60, 40);
    tick(150);
    fork
      core_reset(16);
      fab_reset(16);
    join
    clear_host();
    tick(140);

    // core first, fabric inside it, core released first
    push_random(200, pool, 30, 60, 40);
    tick(120);
    fork
      core_reset(20);
      begin
        tick(4);
        fab_reset(16);
      end
    join
    clear_host();
    tick(140);

    // fabric first, core inside it, fabric released first
    push_random(200, pool, 30, 60, 40);
    tick(120);
    fork
      fab_reset(30);
      begin
        tick(3);
        core_reset(16);
      end
    join
    clear_host();
    tick(140);

    // overlapping, released in the other order
    push_random(200, pool, 30, 60, 40);
    tick(90);
    fork
      begin
        fab_reset_assert();
        tick(20);
        fab_reset_release();
      end
      begin
        tick(2);
        core_reset(16);
      end
    join
    clear_host();
    tick(140);

    // normal traffic afterwards
    fab_valid_percent = 70;
    push_random(400, pool, 30, 60, 40);
    wait_idle(20000, "traffic after the resets");
  endtask

  // A second writer of a buffer whose first writer still waits for a reader.
  // Its destination lookup waits, which holds every later task of the bank
  // and none of the others, until the queue of the bank fills and decode
  // stops. The engines hold every task until it is released.
  task automatic lookup_wait_case();
    int x, reader, first_writer, second_writer, tail;
    int same_bank[$];
    int other_bank[$];
    int filler[$];

    x = buffer_id(3, 70, 0);
    reader = push_task(0, buffer_id(5, 70, 0), x);
    wait_dispatched(reader, 400, "lookup wait");
    first_writer  = push_task(1, x);
    second_writer = push_task(2, x);
    same_bank.push_back(push_task(3, buffer_id(3, 71, 0)));
    same_bank.push_back(push_task(4, buffer_id(2, 71, 0), buffer_id(3, 71, 1)));
    other_bank.push_back(push_task(5, buffer_id(6, 71, 0)));
    other_bank.push_back(push_task(6, buffer_id(7, 71, 0), buffer_id(1, 71, 0)));
    foreach (other_bank[i])
      wait_dispatched(other_bank[i], 100, "lookup wait, task of another bank");
    tick(40);
    foreach (same_bank[i])
      if (model.tasks[same_bank[i]].dispatch_edge >= 0)
        bench_fail($sformatf("lookup wait: task %0d of bank 3 dispatched while the lookup of task %0d waits",
                             same_bank[i], second_writer));

    // five more lookups of bank 3 fill its queue
    for (int i = 0; i < 5; i++)
      filler.push_back(push_task(i, buffer_id(3, 72 + i, i & 1)));
    tail = push_task(7, buffer_id(4, 72, 0));
    tick(60);
    if (model.tasks.exists(tail) && model.tasks[tail].dispatch_edge >= 0)
      bench_fail($sformatf("lookup wait: task %0d of bank 4 dispatched behind a full bank 3 queue", tail));

    // the reader completes and all but the second writer run before the first
    // writer completes
    release_task(reader);
    wait_completed(reader, 400, "lookup wait");
    wait_dispatched(first_writer, 100, "lookup wait, first writer");
    foreach (same_bank[i])
      wait_dispatched(same_bank[i], 100, "lookup wait, task of bank 3 after the wait");
    foreach (filler[i])
      wait_dispatched(filler[i], 100, "lookup wait, task of bank 3 after the wait");
    wait_dispatched(tail, 100, "lookup wait, task of bank 4 after the wait");
    tick(20);
    if (model.tasks[second_writer].dispatch_edge >= 0)
      bench_fail($sformatf("lookup wait: task %0d dispatched before the writer it follows completed",
                           second_writer));
    release_task(first_writer);
    wait_dispatched(second_writer, 100, "lookup wait, second writer");
    release_task(second_writer);
    foreach (same_bank[i])
      release_task(same_bank[i]);
    foreach (other_bank[i])
      release_task(other_bank[i]);
    foreach (filler[i])
      release_task(filler[i]);
    release_task(tail);
    wait_idle(400, "lookup wait");
  endtask

  // Completions on all eight links at one edge, each releasing a reader on
  // its own engine. Two lanes take them a pair an edge, and dispatch takes
  // one task a cycle, so the k-th reader to leave (from 0) must be on its
  // link by edge 7 + k / 2 or right behind the reader before it.
  task automatic eight_links_case();
    int writers[NUM_ENGINES];
    int readers[NUM_ENGINES];
    int edges[$];
    int limit;
    string line;

    for (int e = 0; e < NUM_ENGINES; e++) begin
      writers[e] = push_task(e, buffer_id(e, 56, 0));
      wait_dispatched(writers[e], 400, "eight links");
    end
    for (int e = 0; e < NUM_ENGINES; e++)
      readers[e] = push_task(e, buffer_id((e + 4) % 8, 57, 0), buffer_id(e, 56, 0));
    tick(40);
    for (int e = 0; e < NUM_ENGINES; e++)
      release_task(writers[e]);
    for (int e = 0; e < NUM_ENGINES; e++)
      wait_completed(writers[e], 400, "eight links");
    for (int e = 1; e < NUM_ENGINES; e++)
      if (model.tasks[writers[e]].completion_edge != model.tasks[writers[0]].completion_edge)
        bench_fail($sformatf("eight links: completion of %s taken at edge %0d, of dma0 at edge %0d",
                             engine_name(e), model.tasks[writers[e]].completion_edge,
                             model.tasks[writers[0]].completion_edge));
    for (int e = 0; e < NUM_ENGINES; e++) begin
      wait_dispatched(readers[e], 400, "eight links");
      edges.push_back(link_edge(writers[e], readers[e]));
    end
    edges.sort();
    line = "";
    foreach (edges[i]) begin
      limit = 7 + i / 2;
      if (i > 0 && edges[i - 1] + 1 > limit)
        limit = edges[i - 1] + 1;
      line = {line, $sformatf(" %0d", edges[i])};
      check_latency($sformatf("eight links, reader %0d", i + 1), edges[i], limit);
    end
    $display("PROBE eight links: readers on their links at edges%s", line);
    for (int e = 0; e < NUM_ENGINES; e++)
      release_task(readers[e]);
    wait_idle(400, "eight links");
  endtask

  // Read after write, write after write, write after read and accumulation in
  // place, each with its engine holding a credit and no other task ready.
  task automatic test_latency();
    int latency, alone, worst_edge, worst_excess;
    int a, w, r, t, w0, w16, t1, t2;
    int writers[$];
    int edges[$];

    set_engines(1, 1, 0, 0, 0, 0, 1);

    a = push_task(0, buffer_id(1, 50, 0));
    wait_dispatched(a, 400, "read after write");
    r = push_task(1, buffer_id(2, 50, 0), buffer_id(1, 50, 0));
    measure_release(a, r, 40, latency);
    check_latency("read after write", latency, 7);
    release_task(r);
    wait_idle(400, "read after write");

    a = push_task(2, buffer_id(3, 50, 0));
    wait_dispatched(a, 400, "write after write");
    w = push_task(3, buffer_id(3, 50, 0));
    measure_release(a, w, 40, latency);
    check_latency("write after write", latency, 7);
    release_task(w);
    wait_idle(400, "write after write");

    r = push_task(4, buffer_id(5, 50, 0), buffer_id(4, 50, 0));
    wait_dispatched(r, 400, "write after read");
    w = push_task(5, buffer_id(4, 50, 0));
    measure_release(r, w, 40, latency);
    check_latency("write after read", latency, 7);
    release_task(w);
    wait_idle(400, "write after read");

    a = push_task(6, buffer_id(6, 50, 0));
    wait_dispatched(a, 400, "accumulation in place");
    t = push_task(7, buffer_id(6, 50, 0), buffer_id(6, 50, 0));
    measure_release(a, t, 40, latency);
    check_latency("accumulation in place", latency, 7);
    release_task(t);
    wait_idle(400, "latency cases");

    lookup_wait_case();

    // last reader of buffers 0 and 16, two words of bank 0
    t = push_task(0, buffer_id(5, 51, 0), 0, 16);
    wait_dispatched(t, 400, "bank 0 drain");
    w = push_task(1, 16);
    measure_release(t, w, 40, latency);
    check_latency("drain of buffer 16", latency, 7);
    release_task(w);
    wait_idle(400, "bank 0 drain");

    t = push_task(0, buffer_id(5, 51, 0), 0, 16);
    wait_dispatched(t, 400, "bank 0 drain");
    w = push_task(1, 0);
    measure_release(t, w, 40, latency);
    check_latency("drain of buffer 0", latency, 7);
    release_task(w);
    wait_idle(400, "bank 0 drain");

    t = push_task(0, buffer_id(5, 51, 0), 0, 16);
    wait_dispatched(t, 400, "bank 0 drain");
    w0  = push_task(1, 0);
    w16 = push_task(2, 16);
    measure_release(t, w0, 40, latency);
    wait_dispatched(w16, 400, "bank 0 drain");
    edges.delete();
    edges.push_back(link_edge(t, w0));
    edges.push_back(link_edge(t, w16));
    edges.sort();
    check_latency("drains of buffers 0 and 16, first", edges[0], 7);
    check_latency("drains of buffers 0 and 16, second", edges[1], 8);
    release_task(w0);
    release_task(w16);
    wait_idle(400, "bank 0 drain");

    // two completions on one edge, each the last reader of two buffers in
    // four banks; at most one dispatch a cycle, so the k-th writer may take
    // k edges more
    t1 = push_task(0, buffer_id(5, 52, 0), buffer_id(1, 52, 0), buffer_id(2, 52, 0));
    t2 = push_task(1, buffer_id(6, 52, 0), buffer_id(3, 52, 0), buffer_id(4, 52, 0));
    wait_dispatched(t1, 400, "four drains");
    wait_dispatched(t2, 400, "four drains");
    writers.delete();
    writers.push_back(push_task(2, buffer_id(1, 52, 0)));
    writers.push_back(push_task(3, buffer_id(2, 52, 0)));
    writers.push_back(push_task(4, buffer_id(3, 52, 0)));
    writers.push_back(push_task(5, buffer_id(4, 52, 0)));
    tick(40);
    release_task(t1);
    release_task(t2);
    wait_completed(t1, 400, "four drains");
    wait_completed(t2, 400, "four drains");
    if (model.tasks[t1].completion_edge != model.tasks[t2].completion_edge)
      bench_fail("the two completions of the four-drain case were not taken on one edge");
    edges.delete();
    foreach (writers[i]) begin
      wait_dispatched(writers[i], 400, "four drains");
      edges.push_back(link_edge(t1, writers[i]));
    end
    edges.sort();
    foreach (edges[i])
      check_latency($sformatf("four drains, writer %0d", i + 1), edges[i], 7 + i);
    foreach (writers[i])
      release_task(writers[i]);
    wait_idle(400, "four drains");

    eight_links_case();

    // host word to task link for a task that waits for nothing
    t = push_task(3, buffer_id(0, 125, 0));
    wait_dispatched(t, 400, "lookup alone");
    alone = int'(model.tasks[t].dispatch_edge - model.tasks[t].accept_edge);
    release_task(t);
    wait_idle(400, "lookup alone");

    // The next writer's lookup against the current writer's completion,
    // swept over the edges around it, and the same for a reader and a drain.
    // Below offset 28 the lookup may still be in its bank when the completion
    // takes its lane, so no limit applies. The excess is measured against the
    // later of the seven-edge limit and the lookup time alone.
    worst_edge   = -1;
    worst_excess = -1000;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -8; offset <= 32; offset++) begin
        int     x, first, second;
        longint base, last, bound;
        string  name;
        x = buffer_id(1 + (offset + 8) % 7, 60 + kind * 20 + (offset + 8) / 7, 0);
        case (kind)
          0: name = "write after write";
          1: name = "read after write";
          default: name = "write after read";
        endcase
        first = kind == 2 ? push_task(2, buffer_id(0, 80 + offset + 8, 1), x) : push_task(2, x);
        wait_dispatched(first, 400, "sweep");
        second = -1;
        base   = cycle + 10;
        last   = offset > 0 ? base + offset : base;
        while (cycle < last) begin
          tick();
          if (cycle == base + offset)
            release_task(first);
          if (cycle == base)
            second = kind == 1 ? push_task(3, buffer_id(0, 80 + offset + 8, 0), x) : push_task(3, x);
        end
        wait_completed(first, 400, "sweep");
        wait_dispatched(second, 400, $sformatf("sweep %s, offset %0d", name, offset));
        if (model.tasks[second].dispatch_edge >= 0) begin
          latency = link_edge(first, second);
          if (offset >= 28) begin
            check_latency($sformatf("sweep %s, offset %0d", name, offset), latency, 7);
          end else begin
            bound = model.tasks[second].accept_edge + alone;
            if (model.tasks[first].completion_edge + 8 > bound)
              bound = model.tasks[first].completion_edge + 8;
            $display("SWEEP %-18s offset %3d: completion %3d edges after the host word, task link register loaded at edge %0d, %0d edges behind the limit or the lookup",
                     name, offset, model.tasks[first].completion_edge - model.tasks[second].accept_edge,
                     latency, model.tasks[second].dispatch_edge - bound);
            if (latency > worst_edge)
              worst_edge = latency;
            if (model.tasks[second].dispatch_edge - bound > worst_excess)
              worst_excess = int'(model.tasks[second].dispatch_edge - bound);
          end
        end
        release_task(second);
        wait_idle(400, "sweep");
      end
    $display("FIGURE latency_lookup_alone_edges %0d", alone);
    $display("FIGURE latency_lookup_in_bank_worst_link_edge %0d", worst_edge);
    $display("FIGURE latency_lookup_in_bank_worst_excess_edges %0d", worst_excess);
  endtask

  // ===========================================================================
  // Credit error order
  // ===========================================================================

  // First response of the code and engine at or after a log position, or -1
  function automatic int find_response(logic [3:0] code, int eng, int from);
    for (int i = from; i < resp_log_word.size(); i++)
      if (resp_log_word[i][63:60] == code && int'(resp_log_word[i][48:46]) == eng)
        return i;
    return -1;
  endfunction

  localparam int CREDIT_ENGINE = 3;

  // Notify responses wait behind a low resp_ready while mtx1, which holds no
  // task, drops the given number of credits 20 edges apart. With late_pair
  // set, notify tasks held on mtx3 and vec0 complete 20 edges after the first
  // drop. Fewer than 8 words are due at each drop, so the queue has room and
  // every drop must give its own report, ahead of the late notifies.
  task automatic credit_behind_responses(int waiting, int drops, bit late_pair, int word);
    string  where;
    int     pair[$];
    int     early[$];
    int     from, reports, dropped, first_report, start;
    longint drop_edge, rise_edge;

    where = $sformatf("%0d notifies waiting, %0d credits dropped", waiting, drops);
    if (late_pair)
      where = {where, ", mtx3 and vec0 late"};
    set_engines(1, 2, 0, 1, 0, 0, 0);
    resp_mode   = 3;
    resp_forced = 1;
    wait_idle(1000, where);
    from    = resp_log_word.size();
    reports = model.credit_reported[CREDIT_ENGINE];

    // notify tasks held on mtx3 and vec0
    if (late_pair) begin
      engines[5].hold = 1;
      engines[6].hold = 1;
      pair.push_back(push_task(5, buffer_id(5, word, 1), -1, -1, 1));
      pair.push_back(push_task(6, buffer_id(6, word, 1), -1, -1, 1));
      foreach (pair[i])
        wait_dispatched(pair[i], 400, where);
    end

    // notifies of dma0, dma1 and mtx0 behind a low resp_ready
    resp_forced = 0;
    tick();
    start = int'(cycle);
    for (int i = 0; i < waiting; i++)
      early.push_back(push_task(i % 3, buffer_id(i, word, 0), -1, -1, 1));
    foreach (early[i])
      wait_completed(early[i], 100, where);
    while (cycle < start + 120)
      tick();

    // excess credits
    dropped = model.credit_dropped[CREDIT_ENGINE];
    engines[CREDIT_ENGINE].inject_spacing   = 20;
    engines[CREDIT_ENGINE].next_inject_edge = cycle + 1;
    engines[CREDIT_ENGINE].inject_credits   = drops;
    tick(2);
    drop_edge = credit_pin_edge[CREDIT_ENGINE];
    tick(20 * drops - 2);
    if (late_pair) begin
      foreach (pair[i])
        release_task(pair[i]);
      tick(40);
    end else begin
      tick(20);
    end
    rise_edge   = cycle + 1;
    resp_forced = 1;
    wait_idle(1000, where);
    tick(20);

    first_report = find_response(CODE_CREDIT_ERROR, CREDIT_ENGINE, from);
    if (model.credit_dropped[CREDIT_ENGINE] - dropped != drops)
      bench_fail($sformatf("%s: the reference model dropped %0d of the %0d credits",
                           where, model.credit_dropped[CREDIT_ENGINE] - dropped, drops));
    if (model.credit_reported[CREDIT_ENGINE] - reports != drops)
      bench_fail($sformatf("%s: %0d credit errors for mtx1, expected %0d since the queue had room at each drop",
                           where, model.credit_reported[CREDIT_ENGINE] - reports, drops));
    if (first_report < 0)
      return;
    foreach (pair[i]) begin
      int late, eng;
      eng  = engine_of(pair[i]);
      late = find_response(CODE_NOTIFY, eng, from);
      if (model.tasks[pair[i]].completion_edge <= drop_edge)
        bench_fail($sformatf("%s: %s completed at edge %0d, not after the drop at edge %0d",
                             where, engine_name(eng), model.tasks[pair[i]].completion_edge, drop_edge));
      if (late >= 0 && late < first_report)
        bench_fail($sformatf("%s: notify of %s (completion taken at edge %0d) sent at edge %0d, ahead of the credit error of mtx1 dropped at edge %0d and sent at edge %0d",
                             where, engine_name(eng), model.tasks[pair[i]].completion_edge,
                             resp_log_edge[late], drop_edge, resp_log_edge[first_report]));
    end
    $display("PROBE credit order, %s: first credit error sent at edge %0d, word %0d of %0d after resp_ready rose at edge %0d",
             where, resp_log_edge[first_report], first_report - from + 1,
             resp_log_word.size() - from, rise_edge);
  endtask

  task automatic test_credit_order();
    host_gap_percent = 0;
    push_config(OPCODE_CREDITS, 32'h4444_4444);
    wait_idle(500, "credit limits of 4");
    for (int waiting = 0; waiting <= 7; waiting++)
      credit_behind_responses(waiting, 1, 1, 96 + waiting);

    // Lane responses stop entering at 5 or 6 words, so with the first report
    // in the queue the second still finds room.
    for (int waiting = 0; waiting <= 7; waiting++)
      credit_behind_responses(waiting, 2, 0, 104 + waiting);
    resp_mode = 0;
  endtask

  // An excess credit on vec1 while independent notify tasks stream in at one
  // word a cycle and the receiver takes three words in four, so the response
  // stream holds the block back and the queue stays loaded.
  localparam int LOAD_TASKS = 1500;

  task automatic test_credit_load();
    int     from, reports, report, idle_latency, bound, first_notify, notifies;
    longint drop_edge, report_edge, load_first, load_last;
    real    load_rate;

    host_gap_percent = 0;
    push_config(OPCODE_CREDITS, 32'h8888_8888);
    wait_idle(500, "credit limits of 8");
    set_engines(1, 1, 0, 0, 0, 0, 0);
    resp_mode = 0;

    // empty queue
    from    = resp_log_word.size();
    reports = model.credit_reported[7];
    engines[7].inject_credits   = 1;
    engines[7].next_inject_edge = cycle + 2;
    wait_credit_reports(7, reports + 1, 100, "credit error with an empty queue");
    report = find_response(CODE_CREDIT_ERROR, 7, from);
    if (report < 0)
      return;
    idle_latency = int'(resp_log_edge[report] - credit_pin_edge[7]);

    // Bound under load. The report may find all 8 words of the queue taken,
    // enter at the next pop and have 7 words ahead of it, so 9 pops from the
    // drop to its own. At three ready edges in four these span at most 12
    // edges, 11 more than the single pop of the empty queue.
    bound = idle_latency + 11;

    // the load, with the drop a third of the way through its notifies
    resp_mode    = 4;
    from         = resp_log_word.size();
    first_notify = model.notify_count;
    reports      = model.credit_reported[7];
    for (int j = 0; j < LOAD_TASKS; j++)
      void'(push_task(j % 7, buffer_id(j % 8, 1 + (j / 8) % 120, (j / 960) & 1), -1, -1, 1));
    while (model.notify_count - first_notify < LOAD_TASKS / 3)
      tick();
    engines[7].inject_credits   = 1;
    engines[7].next_inject_edge = cycle + 1;
    tick(2);
    drop_edge = credit_pin_edge[7];
    wait_idle(20000, "notify load");
    wait_credit_reports(7, reports + 1, 1000, "credit error after the notify load");
    resp_mode = 0;

    // notify rate over the load
    load_first = -1;
    load_last  = -1;
    notifies   = 0;
    for (int i = from; i < resp_log_word.size(); i++)
      if (resp_log_word[i][63:60] == CODE_NOTIFY) begin
        if (load_first < 0)
          load_first = resp_log_edge[i];
        load_last = resp_log_edge[i];
        notifies++;
      end
    load_rate = load_last > load_first ? real'(notifies - 1) / real'(load_last - load_first) : 1.0;
    report      = find_response(CODE_CREDIT_ERROR, 7, from);
    report_edge = report >= 0 ? resp_log_edge[report] : -1;
    $display("PROBE credit under load: %0d notifies from edge %0d to edge %0d, %0.3f a cycle, vec1 credit dropped at edge %0d, credit error at edge %0d, %0d edges after the drop, bound %0d (empty queue %0d)",
             notifies, load_first, load_last, load_rate, drop_edge, report_edge,
             report_edge - drop_edge, bound, idle_latency);

    // the case holds only with the response stream saturated around the drop
    if (load_rate > 0.76)
      bench_fail($sformatf("credit under load: notifies at %0.3f words a cycle, above the receiver's 0.75",
                           load_rate));
    if (load_last < drop_edge + 10 * bound)
      bench_fail($sformatf("credit under load: the last notify at edge %0d, too soon after the drop at edge %0d",
                           load_last, drop_edge));
    if (report >= 0 && report_edge - drop_edge > bound)
      bench_fail($sformatf("credit under load: credit error of vec1 sent at edge %0d, %0d edges after the drop at edge %0d (last notify at edge %0d), at most %0d expected",
                           report_edge, report_edge - drop_edge, drop_edge, load_last, bound));
  endtask

  // ===========================================================================
  // Ring rate
  // ===========================================================================

  // Independent tasks in rotation over banks and engines stream in at one
  // word a cycle, each completed and its credit returned one edge after it
  // is sent. Nothing in this traffic may stop decode, so host_ready must stay
  // high at every edge of a window of at least 16 laps of the ring, where a
  // ring that loses a cycle a lap lowers it 16 times. From an empty ring the
  // window follows S + 1 laps of S words, time enough for such a ring to
  // fill. With filled set, the engines first hold every task until the tags
  // run out and the ring is full, then let them go.
  task automatic ring_rate(int lo, int hi, bit filled);
    string  where;
    int     size, window, settle, quiet, low_edges, waited;
    longint start_transfers, transfers;
    real    rate;

    size   = hi - lo + 1;
    window = 16 * (size + 1) > 2048 ? 16 * (size + 1) : 2048;
    settle = filled ? 400 + 2 * size : 400 + size * (size + 1);
    where  = $sformatf("ring %0d to %0d (%0d words)", lo, hi, size);
    if (filled)
      where = {where, ", filled"};
    push_config(OPCODE_RING, {7'h00, 9'(hi), 7'h00, 9'(lo)});
    wait_idle(1000, where);

    set_engines(1, 1, 0, 0, 0, 0, filled);
    for (int j = 0; j < 256 + size + settle + window + 64; j++)
      void'(push_task(j % NUM_ENGINES, buffer_id(j % 8, (j / 8) % 128, (j / 1024) & 1)));
    if (filled) begin
      quiet  = 0;
      waited = 0;
      while (quiet < 64) begin
        tick();
        quiet = host_ready === 1'b1 ? 0 : quiet + 1;
        if (++waited > 2000) begin
          bench_fail($sformatf("%s: host_ready never stayed low behind held tasks", where));
          break;
        end
      end
      engines_release_all();
    end

    // steady state
    tick(settle);
    start_transfers = host_transfers;
    low_edges       = 0;
    for (int k = 0; k < window; k++) begin
      tick();
      if (host_ready !== 1'b1)
        low_edges++;
    end
    transfers = host_transfers - start_transfers;
    rate      = real'(transfers) / real'(window);
    $display("RING %-36s host rate %0.3f words a cycle, host_ready low at %0d of %0d edges",
             where, rate, low_edges, window);
    if (host_queue.size() == 0)
      bench_fail($sformatf("%s: the host ran out of words inside the window", where));
    else if (low_edges > 0)
      bench_fail($sformatf("%s: host_ready low at %0d of %0d edges (%0.3f words a cycle), high at every edge expected",
                           where, low_edges, window, rate));
    wait_idle(20000, where);
  endtask

  // Odd sizes with even and odd lo, then even sizes
  task automatic ring_sizes(bit filled);
    host_gap_percent = 0;
    resp_mode        = 0;
    push_config(OPCODE_CREDITS, 32'h8888_8888);
    wait_idle(500, "credit limits of 8");
    ring_rate(328, 330, filled);
    ring_rate(101, 105, filled);
    ring_rate(0, 6, filled);
    ring_rate(17, 79, filled);
    ring_rate(200, 296, filled);
    ring_rate(311, 439, filled);
    ring_rate(13, 16, filled);
    ring_rate(40, 103, filled);
    if (filled)
      ring_rate(0, 510, filled);
    push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0});
    wait_idle(1000, "full ring");
  endtask

  task automatic test_odd_ring();
    ring_sizes(0);
  endtask

  task automatic test_full_ring();
    ring_sizes(1);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  // A run may name several tests, separated by commas, which then follow each
  // other in one simulation.
  function automatic void split_names(string names, ref string parts[$]);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        parts.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin : run
    core_rst_n       = 1'b0;
    fab_rst_n        = 1'b0;
    host_valid       = 1'b0;
    host_data        = '0;
    resp_ready       = 1'b1;
    resp_ready_prev  = 1'b1;
    resp_ready_prev2 = 1'b1;
    fab_in_valid     = 1'b0;
    fab_in_data      = '0;
    scan_en          = 1'b0;
    scan_in          = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      task_credit[e] = 1'b0;
      done_valid[e]  = 1'b0;
      done_data[e]   = '0;
      engines[e]     = new(e);
      first_done_edge_after_reset[e] = -1;
      credit_pin_edge[e]             = -1;
    end
    model                       = new();
    cycle                       = 0;
    fab_cycle                   = 0;
    host_offer                  = 0;
    host_gap_percent            = 0;
    next_number                 = 1;
    host_transfers              = 0;
    last_host_edge              = 0;
    first_host_edge_after_reset = -1;
    resp_mode                   = 0;
    resp_forced                 = 1;
    resp_stretch                = 0;
    core_assert_edge            = 1;
    core_deassert_edge          = -1;
    core_watch_from             = 4;
    engines_in_reset            = 1;
    fab_valid_percent           = 70;
    fab_assert_edge             = 1;
    fab_deassert_edge           = -1;
    fab_watch_from              = 64'h7fff_ffff_ffff_ffff;
    fab_out_data_prev           = '0;
    fab_words_passed            = 0;
    stats_on                    = 0;
    stat_edges                  = 0;
    stat_backlog                = 0;
    stat_completions            = 0;
    stat_banks                  = 0;
    stat_dispatches             = 0;
    stat_two_completions        = 0;
    stat_waiting_banks          = 0;
    stat_busy_banks             = 0;
    stat_held_tasks             = 0;
    youngest_dispatched         = -1;
    watchdog_edges              = 3000;
    max_edges                   = 150000;
    for (int b = 0; b < NUM_BUFFERS; b++)
      host_version[b] = 0;
    for (int b = 0; b < 8; b++)
      parked_reader[b] = -1;
    for (int i = 0; i < 3; i++) begin
      fab_in_valid_seen[i] = 1'b0;
      fab_in_data_seen[i]  = '0;
    end

    model.trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    $display("RUN %s, core period %0.3f ns, fabric period %0.3f ns", test_name, core_period, fab_period);

    power_up();
    begin
      string parts[$];
      split_names(test_name, parts);
      foreach (parts[i]) begin
        if (i > 0)
          wait_idle(20000, {"end of ", parts[i - 1]});
        case (parts[i])
          "sustained":    test_sustained();
          "virus":        test_virus();
          "random":       test_random();
          "hotbank":      test_hotbank();
          "tagpool":      test_tagpool();
          "config":       test_config();
          "errors":       test_errors();
          "backpressure": test_backpressure();
          "reset_core":   test_reset_core();
          "reset_fabric": test_reset_fabric();
          "reset_both":   test_reset_both();
          "latency":      test_latency();
          "credit_order": test_credit_order();
          "credit_load":  test_credit_load();
          "odd_ring":     test_odd_ring();
          "full_ring":    test_full_ring();
          default:        bench_fail($sformatf("unknown test %s", parts[i]));
        endcase
      end
    end

    wait_idle(20000, "end of run");
    tick(30);
    model.final_check();
    if (fab_words_passed < 100)
      bench_fail($sformatf("only %0d fabric words checked", fab_words_passed));
    end_run();
  end

endmodule
