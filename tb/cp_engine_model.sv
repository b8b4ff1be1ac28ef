// =============================================================================
// cp_engine_model.sv            engine end of a task and completion link
// =============================================================================
`timescale 1ns/1ps

package cp_engine_model_pkg;

  import fayalite_cp_tb_pkg::*;

  class held_task;
    int         number;
    logic [6:0] tag;
    longint     ready_edge;
    longint     credit_edge;
    bit         credit_sent;
    bit         credit_late;
    bit         released;
  endclass

  class engine_model;

    int index;

    // Settings
    int latency_min      = 2;
    int latency_max      = 8;
    int credit_delay_max = 0;
    bit credit_at_done   = 0;
    int gap_percent      = 0;
    bit in_order         = 0;
    bit hold             = 0;

    // With credit_after_done set, a task's credit goes out 1 to
    // credit_lag_max + 1 edges after its completion was taken.
    bit credit_after_done = 0;
    int credit_lag_max    = 0;

    // With paired set, completions are offered at even edges only, so that
    // tasks sent to two engines on neighbouring edges complete on one edge.
    bit paired = 0;

    // Tasks held, and tasks kept until released even while hold is off
    held_task held[$];
    int       kept[$];
    int       received;

    // Credits owed for completed tasks, and tasks whose credit waits for
    // release_credits()
    int     owed_numbers[$];
    longint owed_edges[$];
    int     withheld[$];

    // Stale or wrong words and credits to offer
    logic [31:0] inject_done[$];
    int          inject_credits;
    longint      inject_spacing = 8;
    longint      next_inject_edge;

    // Link outputs for the next edge
    bit          credit;
    bit          done_valid;
    logic [31:0] done_data;
    int          offered_number;
    bit          offered_injected;

    // Completion taken at the last edge
    bit          taken;
    logic [31:0] taken_word;
    int          taken_number;
    bit          taken_injected;
    longint      stalled_edges;

    function new(int index);
      this.index    = index;
      received      = 0;
      stalled_edges = 0;
      reset();
    endfunction

    function void reset();
      held.delete();
      kept.delete();
      inject_done.delete();
      owed_numbers.delete();
      owed_edges.delete();
      withheld.delete();
      inject_credits   = 0;
      next_inject_edge = 0;
      credit           = 0;
      done_valid       = 0;
      done_data        = '0;
      offered_number   = -1;
      offered_injected = 0;
      taken            = 0;
    endfunction

    function void configure(int latency_min, int latency_max, int credit_delay_max,
                            bit credit_at_done, int gap_percent, bit in_order, bit hold);
      this.latency_min      = latency_min;
      this.latency_max      = latency_max;
      this.credit_delay_max = credit_delay_max;
      this.credit_at_done   = credit_at_done;
      this.gap_percent      = gap_percent;
      this.in_order         = in_order;
      this.hold             = hold;
    endfunction

    function bit holds(int number);
      foreach (held[i])
        if (held[i].number == number)
          return 1;
      return 0;
    endfunction

    function int tag_of(int number);
      foreach (held[i])
        if (held[i].number == number)
          return int'(held[i].tag);
      return -1;
    endfunction

    // Completion of a held task is offered from the given edge on.
    function void release_task(int number, longint now);
      foreach (held[i])
        if (held[i].number == number) begin
          held[i].released = 1;
          if (held[i].ready_edge < now)
            held[i].ready_edge = now;
        end
    endfunction

    function void release_credits();
      withheld.delete();
    endfunction

    function bit is_withheld(int number);
      foreach (withheld[i])
        if (withheld[i] == number)
          return 1;
      return 0;
    endfunction

    function int owed_count();
      return owed_numbers.size();
    endfunction

    function bit busy();
      return held.size() > 0 || inject_done.size() > 0 || inject_credits > 0 || done_valid ||
             owed_numbers.size() > 0;
    endfunction

    function bit is_kept(int number);
      foreach (kept[i])
        if (kept[i] == number)
          return 1;
      return 0;
    endfunction

    function bit can_complete(held_task h, longint now);
      return h.ready_edge <= now && ((!hold && !is_kept(h.number)) || h.released);
    endfunction

    // -------------------------------------------------------------------------
    // One edge: the sampled link inputs in, the outputs for the next edge out
    // -------------------------------------------------------------------------

    function void step(longint now, bit task_valid, logic [127:0] task_data, bit done_ready);
      longint next_edge;
      int     choices[$];

      next_edge = now + 1;

      // completion handshake
      taken = 0;
      if (done_valid && done_ready) begin
        taken          = 1;
        taken_word     = done_data;
        taken_number   = offered_number;
        taken_injected = offered_injected;
        if (offered_injected)
          void'(inject_done.pop_front());
        else
          foreach (held[i])
            if (held[i].number == offered_number) begin
              if (!held[i].credit_sent) begin
                owed_numbers.push_back(held[i].number);
                owed_edges.push_back(now + 1 + longint'($urandom_range(credit_lag_max, 0)));
              end
              held.delete(i);
              break;
            end
        done_valid = 0;
      end else if (done_valid) begin
        stalled_edges++;
      end

      // new task
      if (task_valid) begin
        held_task h;
        h             = new();
        h.number      = number_of(task_data[61:0]);
        h.tag         = task_data[127:121];
        h.ready_edge  = now + longint'($urandom_range(latency_max, latency_min));
        h.credit_edge = credit_at_done || credit_after_done
                      ? 64'h7fff_ffff_ffff_ffff
                      : now + 1 + longint'($urandom_range(credit_delay_max, 0));
        h.credit_sent = 0;
        h.credit_late = credit_after_done;
        h.released    = 0;
        held.push_back(h);
        received++;
      end

      // credit pulse, one a cycle: injected, then owed by completed tasks,
      // then due for held tasks
      credit = 0;
      if (inject_credits > 0 && next_edge >= next_inject_edge) begin
        credit           = 1;
        inject_credits--;
        next_inject_edge = next_edge + inject_spacing;
      end else begin
        foreach (owed_numbers[i])
          if (owed_edges[i] <= next_edge && !is_withheld(owed_numbers[i])) begin
            credit = 1;
            owed_numbers.delete(i);
            owed_edges.delete(i);
            break;
          end
        if (!credit)
          foreach (held[i])
            if (!held[i].credit_sent && !held[i].credit_late &&
                (held[i].credit_edge <= next_edge ||
                 (credit_at_done && can_complete(held[i], next_edge)))) begin
              credit              = 1;
              held[i].credit_sent = 1;
              break;
            end
      end

      // completion offer, held until taken
      if (!done_valid && (!paired || next_edge % 2 == 0)) begin
        if (inject_done.size() > 0) begin
          done_valid       = 1;
          done_data        = inject_done[0];
          offered_number   = -1;
          offered_injected = 1;
        end else if ($urandom_range(99, 0) >= gap_percent) begin
          foreach (held[i]) begin
            if ((held[i].credit_sent || held[i].credit_late) && can_complete(held[i], next_edge))
              choices.push_back(i);
            if (in_order)
              break;
          end
          if (choices.size() > 0) begin
            int pick;
            pick             = choices[$urandom_range(choices.size() - 1, 0)];
            done_valid       = 1;
            done_data        = {held[pick].tag, status_for(held[pick].number)};
            offered_number   = held[pick].number;
            offered_injected = 0;
          end
        end
      end
    endfunction

  endclass

endpackage
