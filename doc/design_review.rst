==============================
fayalite_cp design review
==============================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was shown
with a concrete failing case, and the plan was fixed before work went on. A
second reading of the plan gave the cases of section 2, whose fixes changed
the architecture, and the changed plan was then reviewed against the
requirements alone (section 3). Where a covering test or run has not been
run yet, it is marked "planned".

1 Review of the architecture plan
=================================

The findings on the first plan are listed below. The fixes stand in the
Fayalite-cp plan and the fayalite_cp interface specification, and the design
has changed since in the ways recorded in section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - Writer W of buffer B waits for the readers of version 1. The last one
       completes and W is dispatched. A reader of version 1 decoded after W
       is ready at once and reads B while W overwrites it. W's commit then
       removes that reader from the count, which later underflows and hangs
       the next writer of B.
     - The scoreboard holds the latest version that decode has seen. A source
       that names any other version is a version error.
     - message model, ``+test=errors`` (late readers of a
       superseded version)
   * - DR2
     - high
     - Every task reads one weight buffer in bank 0 and two other buffers in
       other banks. Bank 0 gets a lookup and an update each cycle on one read
       port. With lookups first its update queue fills, completions are held
       back and throughput settles at 0.5 tasks a cycle.
     - Each bank access merges every waiting request for its word, and
       updates win the read port. The full-rate condition is stated per bank
       (one distinct word a cycle on average).
     - ``+test=sustained`` (shared weight buffer, bar 0.99),
       ``+test=hotbank``
   * - DR3
     - high
     - A writer released by a drain (write after read) needs eight edges or
       more through the bank queue. An accumulation in place (T2 reads and
       writes C behind writer T1) stalls decode until T1 commits, and every
       younger task waits.
     - The second writer enters the window and waits on the first writer's
       tag. Drain releases now use reader counts in the window entry (R1), so
       every kind takes five edges against the limit of seven.
     - ``+test=latency``, pipeline model
   * - DR4
     - medium
     - 96 tags in flight, each task naming buffer X as both sources. A 7-bit
       reader count wraps at the 64th task, the next writer of X is ready at
       once and overwrites X under 63 readers.
     - Reader counts are 8 bits. A task counts once for each buffer and not
       for a source that is its own destination. At most 128 tags.
     - ``+test=tagpool`` (all tags, double-source tasks, overflow
       assertion)
   * - DR5
     - medium
     - The virus asks for every window entry to be valid while one task is
       granted each cycle, which cannot hold. Refilling a just-granted entry
       writes the payload row that dispatch reads in the same cycle.
     - The virus keeps every entry allocated, with at most the one granted
       in the previous cycle awaiting refill. An entry is freed only after its
       payload has been read.
     - ``+test=virus`` (reports the occupancy reached),
       ``+test=random`` (back-to-back grant and refill)
   * - DR6
     - high
     - At power-up a scoreboard word reads writer pending with tag 49. The
       first legal writer of that buffer stalls decode forever. Clearing needs
       128 writes a bank, far more than the reset length.
     - After every core reset the eight banks are cleared in parallel over
       128 cycles. ``host_ready`` and ``ENG_done_ready`` stay low until then,
       and the first accepting edge is stated.
     - ``+test=reset_core`` and ``+test=reset_both`` from a random
       start state with random SRAM contents, a host word offered at the first
       accepting edge
   * - DR7
     - high
     - Core reset alone while mtx0 holds tags 20 to 27. Afterwards a stale
       completion of tag 20 corrupts a reader count, one of tag 22 releases
       the dependents of a new task early, and returned credits overflow the
       counter.
     - The engines and their link ends are reset with ``core_rst_n``.
       Completions of tags not dispatched to that engine, and credits beyond
       the limit, are dropped and reported.
     - ``+test=reset_core`` (stale completions and credits offered
       after the reset)
   * - DR8
     - high
     - A configuration sets the vec1 credit to 0. A vec1 task waits in the
       window, and the packet that would raise the credit waits for an empty
       window, so the block hangs.
     - Credits are 1 to 8, 4 after reset, and a credit of 0 is a
       configuration error.
     - ``+test=config`` (zero credit, credit changes under traffic)
   * - DR9
     - high
     - A scoreboard region 50 x 100 um with eight banks and halos leaves
       1,282 um2 for 2,100 um2 of in-flight table and queue flops alone, while
       30 um link regions are 8% full.
     - The in-flight table moves to the window region, the link regions are
       narrowed and the scoreboard region widened. Each region's cell area and
       density are listed in the plan.
     - the per-region utilization report of ``make check`` on the
       placement (run 02: every region 55.5 to 57.1%)
   * - DR10
     - medium
     - The ring macros leave 12 um of rows in the corridor. The fabric stages,
       host port and response registers need 113% of the top strip, and the
       ring prefetch 87% of the channel.
     - Host and response pins and registers move out of the corridor. The
       fabric stages lie in 6 um bands along the north and south edges, 80 um
       wide. The ring macros stand back to back with no channel, and the ring
       prefetch sits in the scoreboard region.
     - the per-region utilization report of ``make check`` (run 02) and
       the sign-off hold check on ``fab_in``
   * - DR11
     - medium
     - VDD at (25 + 50i, 25 + 50j) and VSS offset by (25, 25) puts VSS pads
       on the die edge, and 16 bumps are modelled where the array holds 8.
     - One 50 um array, VDD where i + j is even and VSS where it is odd, with
       every pad inside the die, four a rail.
     - planned: the sign-off static IR check fed at these bump sites

The reviewers also recomputed and found sound the pin totals and tracks per
edge, the macro sizes and their 5,524 um2, the five-edge direct wake path,
the one-cycle select at depths 24 to 48, the port budgets at 800 MHz, the
fabric stage timing at 1 GHz, the 513 bus wires against the M5 and M7 tracks
over the ring macros, the 2.4% restatement of the IR limit, and the scan
chains, none of which crosses a clock domain.

2 Second reading of the plan
============================

The cases below were found by reading the plan and the requirements. Their
fixes changed three parts of the plan: drains release writers through reader
counts in the window entry, version errors become null tasks, and the banks
compare the lanes in their pipeline stages.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Two readers of different buffers in one bank complete in the same
       cycle, and each is the last reader before a waiting writer. The bank
       serves one word a cycle, so the second drain wake leaves the modify
       stage a cycle late and its writer is dispatched at edge 8, beyond the
       limit of seven. With both lanes taken by completions, the drain waits
       longer still.
     - Each window entry holds its destination's buffer id, previous version
       and count of previous readers, and subtracts every lane source that
       matches. A drain needs neither a bank access nor a lane.
     - ``+test=latency`` (write after read), pipeline model,
       ``+test=virus``
   * - R2
     - high
     - Task T names source A at a superseded version and destination B at
       its latest version plus one. T is rejected after B's lookup has
       advanced B with T as its pending writer. T never completes, so every
       later reader of B waits on T's tag forever and the next writer of B
       stalls decode.
     - A task with a version error enters the window as a null task and
       completes inside the block without an engine. Its valid lookups stand
       and its completion is applied like any other.
     - ``+test=errors``, message model
   * - R3
     - high
     - T1 writes C, and T2 reads and writes C behind it. T1's completion is
       on a lane in the cycle in which the bank reads C and finds T1 pending.
       T2's wait on T1 is registered in the window after that lane has
       passed, and T2 waits forever.
     - Updates always go ahead of lookups in the bank, the bank compares the
       lanes seen in its select, modify and result stages against the old
       writer's tag, and the window compares a new wait tag against the
       lanes from its first cycle. No tag-done vector is kept.
     - pipeline model, ``+test=latency`` (write after
       write), ``+test=random``
   * - R4
     - high
     - dma0 has four credits and completes its last task, but its credit
       return comes later. The window and tags are empty, so a credit packet
       reloads the counter to 4. The late credit is then dropped and
       reported, or, after a new dispatch, raises the count to 4 with one
       task out, and the engine is sent one task more than it holds.
     - The barrier also waits until every engine's counter is back at its
       limit. A credit may follow its completion by any number of cycles.
     - ``+test=config`` (credits held 200 edges behind their completions
       before a credit and a ring-bounds packet; seen to fail on a copy
       without the credit wait)
   * - R5
     - high
     - Two completions are accepted in one cycle and bring six updates of one
       bank, whose pool has too little room, or a notify completion is
       accepted while the response queue is full, and an update or a
       notification is lost.
     - Already in the design: a completion is accepted only when every
       bank's update pool, apart from the lookup queues, keeps room for six
       updates and both response registers are free. Stated in the
       specification (completion links).
     - ``+test=backpressure`` (``resp_ready`` low while 40 notify tasks
       complete), ``+test=hotbank`` (pairs of completions with six updates
       of one bank)

3 Review of the changed plan
============================

The changed plan was reviewed against the requirements alone, without the
RTL or the testbench. The findings are listed below. Where the design already
held, the plan or the specification was corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - With ``resp_ready`` low, five null tasks are granted in a row and the
       null-task queue of four entries overflows, so a destination keeps a
       pending writer whose tag never returns.
     - Already in the design: select grants a null task only while the queue
       has room for it and the two grants before it. The plan now says so.
     - ``+test=errors`` (bursts of twelve null tasks with ``resp_ready``
       low and with every link busy)
   * - C2
     - medium
     - The pool-room test counted against the occupied slots alone admits a
       second pair before the first pair's updates have entered, and eleven
       updates meet a pool of eight.
     - Already in the design: the test counts the updates of the loaded
       lanes. The plan states it, and the specification states that a held
       response stream stops every completion link.
     - ``+test=hotbank``, ``+test=backpressure`` (R5)
   * - C3
     - medium
     - The plan's wake-path table loaded the update pools at the lane's own
       edge and listed a tag-done vector. Built that way, a drain is
       counted twice and a writer overwrites a buffer under a reader.
     - The table was stale. Pools are loaded one edge after the lane, as
       the bank pipeline is built, and no tag-done vector exists.
     - pipeline model (pool entries one edge after their lane),
       ``+test=latency``
   * - C4
     - medium
     - A bank that gets an update of one word nearly every cycle never
       serves a lookup of another of its words, because updates always go
       first. Decode stalls until the completions pause.
     - Open. The stall ends when the updates pause, and the bank is then
       above the full-rate condition of the specification. Updates first is
       what keeps lookups behind every earlier update. Measured: the lookup
       waits 15 edges longer than alone and decode stops for 7 edges.
     - ``+test=hotbank`` (a stray word in a saturated bank, measured)
   * - C5
     - medium
     - Eight completions at one edge take the two lanes over four edges, so
       a dependent of the last pair reaches its link at edge 8. A dependent
       whose lookup is still in its bank is later still.
     - The specification now gives the conditions of the seven-edge limit:
       a completion that takes a lane at edge 1 and a dependent whose
       lookups have returned. Each further pair adds one edge, and the
       released tasks leave one a cycle.
     - ``+test=latency`` (eight completions at one edge: dependents at
       edges 5 to 12)
   * - C6
     - medium
     - The host port's ready flop is cleared by the synchronized reset, so
       ``host_ready`` is still high at the third edge after the reset pin
       falls, when the logic behind it is already in reset, and the word
       taken there is discarded. ``ENG_done_ready`` behaves alike.
     - Open. Closing it needs the ready flops cleared asynchronously from
       the pin and released by the synchronized reset, which the scan flops
       of the kit cannot do, so those flops would leave the scan chains.
     - ``+test=reset_core`` checks the edges of the specification
   * - C7
     - medium
     - With minimum input delays of 0 and 350 ps of clock insertion, every
       port flop misses hold by about 330 ps before repair.
     - Already in the constraints: port delays are set against the mean
       clock arrival at the port registers, so the insertion delay is not
       counted against the ports.
     - sign-off port budgets and hold in both modes
   * - C8
     - medium
     - The plan counted macro halos as free area, so the scoreboard region
       and the bank channels are denser than planned. Write masks add hold
       buffers.
     - The placed density by region is measured (runs, depth-24
       placement). The scoreboard and payload masks are tied high in the
       RTL already.
     - ``make check`` (placed utilization by region)
   * - C9
     - medium
     - The plan dropped "all scoreboard banks busy each cycle" from the
       virus, though blocked writers retry every cycle and can keep two
       banks reading while the stream alternates over the other six.
     - The virus parks writers in banks 6 and 7 and alternates the stream
       over two sets of three banks: 7.13 banks busy a cycle, 2.00 of them
       by a parked lookup. Both lanes in every cycle cannot be reached at
       one dispatch a cycle (two completions in 25% of cycles).
     - ``+test=virus`` (banks a cycle reported)
   * - C10
     - low
     - The plan sized the in-flight rows, lanes and entries with 8-bit
       versions, although only bit 0 is used after lookup.
     - Already in the design: rows and lanes carry version bit 0 only. The
       plan's size table is replaced by the measured counts.
     - synthesis cell count (runs, first synthesis)
   * - C11
     - low
     - The size estimate missed link queues, the lane comparisons in the
       banks and the port registers.
     - The plan's estimate stands as the estimate. The measured counts are
       in the run records, 1.85 times the planned flops at depth 24.
     - synthesis and placement records
   * - C12
     - low
     - A stale credit at the limit in the cycle of a dispatch was absorbed,
       and the engine could later be sent one task more than it holds.
     - The credit is judged before the dispatch, dropped and reported. RTL
       and specification changed.
     - ``+test=reset_core`` (stale credit at the first dispatch; seen to
       fail on the previous rule)
   * - C13
     - low
     - The credit-return rule was stated three ways.
     - The specification and integration notes now allow a credit after its
       completion, as the barrier waits for it.
     - ``+test=config`` (R4)
   * - C14
     - low
     - Bump distances were given to the nearest bump of either rail, and
       VSS in the north-east corner is 107 um from its nearest bump.
     - The static IR drop of each rail is judged by sign-off at the bump
       sites.
     - sign-off static IR
   * - C15
     - low
     - One fabric chain and fifteen core chains would shorten the longest
       chain by 91 flops.
     - First not taken, because one chain through both fabric bands crosses
       the die. Taken with L3 of section 4: the shift time follows the
       longest chain, and one crossing costs no timing at 100 MHz.
     - scan shift simulation, floorplan check

4 Closure review of the frozen outline
======================================

The routed and signed-off design of run 16 was read for what a chip team
needs at hand-off: its records, pending list, constraints, flow scripts,
layout picture and IR maps. No flow was run for the review. The findings and
their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - medium
     - 11,027 hold buffers after the trees, 11% of the placed instances.
       The chains were stitched by location before the trees, so chain
       neighbours sat on different gated branches (2,168 SI pins short of
       hold before repair).
     - The clock-tree stage stitches the chains again in the order of a
       depth-first walk through each tree. Port hold budgets unchanged.
     - runs 17 and 18: 14,333 hold buffers (9,678 on SI pins) fell to
       5,153 (263), instances from 99,722 to 90,620; scan shift simulation
       and equivalence on the reordered netlist
   * - L2
     - medium
     - Three gcell edges over capacity after repair, closed only by the
       detailed router.
     - The cause lay at the ring pair's south corners, not at the hold
       buffers: the cells that select between the ring banks' read data sat
       under the east bank's corner. They are placed in a region east of
       the pair at mid height, and the route stage allows no overflow.
     - run 18: 0 overflow before and after repair; every later run
   * - L3
     - low
     - Chains of 1,176 and 514 flops, the longest 2.29 times the shortest.
     - Fifteen core chains of 1,097 or 1,098 flops and one fabric chain of
       1,029 (ratio 1.07). The floorplan check holds the ratio to 1.10 and
       fails the old split.
     - floorplan check at placement and on the final database, scan shift
       simulation (1,098 shift cycles)
   * - L4
     - medium
     - No SDC stated that ``fab_clk`` is asynchronous to ``core_clk``, and
       the integration SDC is read with the chip's other clocks.
     - The SDC views of both modes declare the clocks asynchronous, from
       ``constraints/common/integration.sdc``. In the sign-off modes the
       groups matched no path, since none crosses, and sign-off failed them
       as exceptions without effect; the modes state the reason instead.
     - SDC views of ``make sdc-views``, checked by ``make handoff``;
       CI's early sign-off
   * - L5
     - low
     - No record listed a timing path, so the architecture's loops could
       not be seen to hold their margin.
     - ``make critical-paths`` lists the ten worst setup paths per clock
       and mode at SS and the ten worst hold paths at FF, by unit, from the
       sign-off run's parasitics, and the worst slack per clock from the
       run's own figures.
     - release run record
   * - L6
     - medium
     - The mutant of the second-lane completion pick (completion.sv line
       282) survived.
     - The null task beside a vec1 completion now reaches the second lane.
     - ``+test=errors``; mutants 30 of 30
   * - L7
     - medium
     - Banks 6 and 7 counted as busy while parked, without evidence that
       they read.
     - The virus parks a second lookup behind each parked destination, so
       the bank selects every cycle. The power run counts over the virus
       window, and ``scripts/virus_activity.py`` reads each bank's enables
       from that activity.
     - every bank reads and writes in 100% of the virus window
   * - L8
     - low
     - Pending rows gave figures without the requirement missed, and some
       missed nothing.
     - Each row names its requirement and the size of the miss. The two
       measured waits moved to the plan's latency section.
     - ``signoff/pending``

5 Findings on release 1.0
=========================

The signed-off release 1.0 (run 20) was read for what a chip team would not
accept in its bench, its power-virus workload, its power figures and its
pending rows. The findings, their fixes and the runs that cover them are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - high
     - The bench's select-order check allowed an inversion of up to 32
       edges, because it did not model the wait for a free window entry, so
       a select that granted a younger ready task up to 32 edges before an
       older one passed every run. A planted swap of two entries' age
       priority passed all 12 runs.
     - The interface specification states eligibility for a grant from the
       ports (section 5.7). The check has no allowance and runs in every
       test; where the ports cannot decide, the order is free and counted.
       The planted swap is a sign-off fault.
     - every bench run; the fault fails 5 of 12 runs. Still open: the
       ports bound a lookup's return only by a later grant of its bank, so
       0 to 281 older tasks a run fall in a free interval, and the sustained
       and virus runs miss the planted swap.
   * - V2
     - medium
     - The virus had two completions in 25% of cycles against a bound of
       about 50% at one dispatch a cycle.
     - The engine models return completions at even edges only, so the
       tasks of two neighbouring dispatch edges complete together. Seven
       readers of a kept writer hold window entries. The plan derives the
       bound (f1 + 2 f2 <= 1 + B/N, 50.2% over the virus window), and the
       virus run fails below its bars.
     - virus run: two completions in 50.0% of cycles (was 25.0%), 1.000
       tasks a cycle; from the power run's activity, lane 1 valid in 50.0%
       of cycles, every bank reading and writing in 100%, 21.00 of 24 window
       entries valid (was 17.0), the most that one grant a cycle leaves.
       The row stays: the requirement cannot be reached.
   * - V3
     - high
     - Power and IR rested on the old virus activity, which loaded both
       lanes in 25% of cycles and held 17 window entries.
     - Power and IR were run again on the paired virus of V2. No rail
       passed the limit, so the grid was not changed.
     - run 21: 102.96 mW (was 103.00), cells 16.1% over the sustained
       workload (was 16.3%), VDD 2.245% (was 2.249%), VSS 2.07% (was
       2.100%), worst point unchanged
   * - V4
     - medium
     - The records said that the SRAM power rested on the estimates, while
       sign-off adds each estimate to the macro's Liberty power: 74.75 mW
       counted against 25.0 mW of estimates in run 20.
     - The split per macro type comes from the power run's own instance
       report (``make macro-power``, in ``make signoff`` and ``make
       handoff``), and the plan, the integration notes and run 20's record
       state it and that the drop is pessimistic by the Liberty part.
     - run 21: 49.76 mW Liberty, mostly clock-pin internal power, and
       25.00 mW estimate of 74.76 mW; the script fails unless the parts add
       up to the run's own macro figure
   * - V5
     - medium
     - The pending row claimed without evidence that no legal input reaches
       the state in which the surviving control mutant (bank_pipe.sv line
       279) differs.
     - ``make proof`` proves on the whole RTL that the state never follows
       a reset in any bank, and that lanes load only with room in every
       pool. A planted fault (room for five) fails the scoreboard proof and
       the hotbank run. The hotbank run fills a pool in every bank. The
       bench may not reach inside the design, so the property is proved
       rather than asserted per run.
     - ``make proof`` in ``make signoff`` and CI; sign-off faults. The
       mutant still survives (19 of 20 control mutants); the whole-design
       task was not seen to fail on the planted fault (undecided after 5
       minutes).

6 Findings on the recovery plan
===============================

The recovery plan of release 1.2 (plan, section 15) was read against the
interface specification, the rest of the plan, the integration notes, the
constraints, the wrappers and models, the layout scripts and run 21's
reports before any change was made. Three small experiments stood beside the
reading: a zero-delay run of a gated scoreboard macro against an ungated one,
a synthesis and equivalence run of a five-register block with and without
the polarity rule, and a read of the kit's clock gate tables. The findings,
their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - Sign-off's equiv and rtl checks pair registers by name, so a register
       that stores its complement may fail them. The plan assumed it would not.
     - Three builds tried (plan, section 15.3). The one that stores complements
       (3,220 flops) fails sign-off's rtl check on 14,613 of 17,405 registers.
       The polarity rule stays.
     - sign-off's rtl check on the trial build (3 of 6 items failed). In run 22
       rtl and equiv pass with the rule kept. The polarity target stays open.
   * - P2
     - high
     - ``scripts/virus_activity.py`` reads each valid flop's QN as the
       complement. A flop storing the complement would read as 3.00 of 24
       window entries instead of 21.00.
     - The polarity rule stays, so every flop stores the RTL value, which the
       synthesis register record shows for each build.
     - register record of run 22, in which no flop stores the complement, and
       the virus activity summary of run 22
   * - P3
     - high
     - A 30 ps offset of the input port registers would break the core (40 ps)
       and fabric (25 ps) skew targets of the clock report.
     - The offset was tried and dropped (plan, section 15.2). The skew targets
       are unchanged.
     - clock report of run 22, skew core 36.6 ps, fabric 21.1 ps
   * - P4
     - high
     - Half of ``fab_clk``'s registers are input registers, so an offset of
       them moves the mean and the reference register with them.
     - Confirmed by the trial: the fabric input registers stayed within 10 ps
       of the mean. No offset is built.
     - the offset trials recorded in plan section 15.2
   * - P5
     - high
     - An offset of 30 ps at SS is about 19 ps at FF, short of the 23 to 30 ps
       shortfall, and paths launched by the moved registers lose the same.
     - No offset is built. Hold repair takes the kit's delay cells, and the
       port buffers are RVT, which give the port paths more of their own hold.
     - hold buffers of run 22, 2,177 (run 21: 5,136), of which 1,404 before
       flop inputs from ports and 202 before output ports
   * - P6
     - high
     - The padding of ends that meet the 5 ps margin was the only protection
       for sign-off hold after detailed routing, and the ECO stage had never
       repaired anything.
     - Hold repair buffers only the ends under the margin. The ECO stage holds
       routed hold at 2 ps with the delay cells, and reads the constraints
       again on the routed parasitics, as sign-off does, so that it sees the
       port paths that sign-off sees.
     - a trial layout missed sign-off hold by 3.2 ps on four port paths that
       the ECO stage did not see. In run 22 the ECO stage repaired hold from
       -2.3 to +2.4 ps by its own extraction, and sign-off hold is +1.3 ps at
       FF.
   * - P7
     - high
     - ``ICGx1`` driving a 25 fF macro clock pin gives 190 ps of slew at TT
       against the 60 ps limit, and 145 ps of delay at SS.
     - Each gate drives a twin of the leaf buffer of the nearest ungated flops,
       placed at the pin, and takes its clock one level above that leaf buffer.
     - sign-off clocks and electrical checks of run 22, and SRAM clock pins at
       279.8 to 310.8 ps at SS (run 21: 284.8 to 312.2 ps)
   * - P8
     - high
     - ``flow/cts.tcl`` finds macro clock pins only on the ``core_clk`` net and
       would give each gated pin a tree of its own.
     - The script finds the gates whose outputs reach only macro pins, holds
       them off the tree, hangs each as in P7, and stops if a macro pin is
       clocked without its gate. The gates join the spaced clock buffers.
     - ``Clock: 22 SRAM clock gates held off the tree`` in run 22's layout log,
       and the clock report times all 22 SRAM pins
   * - P9
     - medium
     - The plan did not say how the tree builder would make the input port
       registers early, and most sit behind clock gates.
     - Tried with latencies on the register pins built as skew, and with a
       buffer chain on the fabric's output gates (plan, section 15.2). Both
       were dropped.
     - the trials of plan section 15.2
   * - P10
     - medium
     - Input port registers, the ready outputs and the synchronizers must keep
       their polarity, and the port register check reads only the RTL.
     - The polarity rule stays for every register.
     - register record of run 22
   * - P11
     - medium
     - The ring banks are enabled in 98% of virus cycles, so the plan's 2.4 mW
       virus saving is about 0.1 mW, and the payload gates save nothing on
       either workload.
     - Plan section 15.4 corrected. All 22 pins stay gated for the idle block,
       and the saving is read from the sustained power run.
     - run 22, with SRAM power 61.58 mW on the sustained workload (run 21:
       74.72 mW) and 74.66 mW on the virus (run 21: 74.76 mW)
   * - P12
     - low
     - Gated and ungated macros must agree through the fill after reset, shift
       and random traffic.
     - Confirmed by a lockstep run of the models (20,132 reads and no mismatch,
       while a one-cycle-late enable gave 10,586). Each gate takes exactly the
       enable that its macro samples.
     - the locked bench, all 16 items, in run 22. A gate enable stuck at 0
       fails all 12 runs.
   * - P13
     - low
     - The plan and the shift constraints said that every clock gate is open in
       shift.
     - Plan sections 5 and 11 and the shift constraints' comment state that the
       SRAM gates are held off.
     - text
   * - P14
     - low
     - The scan flush and the four-state run do not depend on polarity, but the
       meaning of a loaded bit would.
     - No change, since the polarity rule stays.
     - scan shift of 16 chains and the four-state run of run 22
   * - P15
     - low
     - The inverter target had no baseline, and the cell power fallback would
       spend setup margin on paths that already lead.
     - The baseline is counted by ``scripts/polarity_inverters.py``, 7,883 at
       synthesis and 7,884 in run 21's final netlist. The fallback was tried at
       a 60 ps margin and changed no cell.
     - ``make polarity-inverters`` on run 22's final netlist, 7,984 (run 21:
       7,884)

7 Review of the ECO plan
========================

The ECO plan of release 1.3 (plan, section 16) was read against the
interface specification, the rest of the plan, the RTL and bench patches, the
cone script and release 1.2's routed database and reports, before the ECO's
first sign-off run. Beside the reading, the cone script was run with one
register left out of its list, every one of the 209 nets that it takes from
release 1.2 was checked equal to its new counterpart (208 by exhaustive
simulation of their inputs, one of 111 inputs by a SAT miter; both checkers
failed on a deliberately swapped pair), and the patched config run was run
on release 1.2's RTL, where it fails. The findings are listed below. Run 25
is the ECO's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - medium
     - Random patterns show a changed function at only 2 of the 53 registers,
       because the load condition of a packet is almost never met by them.
       With ``config_apply`` left out of the register list the script still
       exits 0 and leaves that register on its old cone.
     - The list is derived from the RTL (plan, section 16.2), and the
       equivalence check of the final netlist against the patched copy's
       synthesis proves it complete. That check was run on an ECO built with
       ``config_apply`` left out.
     - sign-off equiv of run 25; the equivalence run on the ECO without
       ``config_apply`` (run 25's record)
   * - E2
     - medium
     - The plan placed the new gates' inputs beside the 53 registers. The head
       word's registers and multiplexers lie along the north edge from x = 42
       to 122 um, so the first levels of the reduction go there and their
       outputs run up to 90 um east. The reset synchronizer lies among the
       registers, not in the west.
     - Plan section 16.4 corrected. The north strip holds 53 to 60% cell area
       in 10 um bins, so there are free sites.
     - slew, capacitance and setup in run 25 (electrical and slack pass)
   * - E3
     - medium
     - The setup estimate set a path delay (250 ps) against a slack (257 ps),
       counted four levels where the patch puts 7 to 10, and took run 24's
       slack at these registers as 257 ps where sign-off read +285.9 ps.
     - Plan section 16.5 derives the estimate from run 24's worst path at
       these registers, 16 levels, plus one level and the wire from the
       north strip.
     - sign-off slack of run 25 at SS
   * - E4
     - low
     - The hold argument said that every new path passes the head word's
       multiplexer. The synchronized reset, the settle count and the idle
       flag enter the new gates one or two levels before the data inputs.
     - Plan section 16.5 states hold by those paths: +37.8 and +42.1 ps at FF
       in run 24, so no hold repair is needed.
     - sign-off hold at FF in run 25
   * - E5
     - medium
     - The ECO takes fill and decap cells out around each new cell and places
       fill again, and the bounds and the frozen exceptions counted no fill.
     - A frozen check on the first ECO database showed that fill and decap
       cells are not counted: 102 cells added and 60 removed, with 1,152 fill
       cells taken out and fill placed again. Plan section 16.5 says so.
     - frozen check of run 25
   * - E6
     - low
     - Three bench cases (a refused bounds packet followed by the same bounds
       with clear gaps, a credits packet with random reserved bits, a bounds
       packet with bit 25 under traffic) show the refusal through the response
       code alone, with no probe of the state behind them.
     - Not changed. The model compares every response in full, so an
       acknowledgement in place of the error fails the run (seen on release
       1.2's RTL), and the single-bit cases probe the state.
     - the planted fault ``reserved_gaps`` in run 25's faults check

8 Review of the speed-grade plan
================================

The plan of the 1.0 GHz grade (plan, section 17) was read against the
requirements, the interface specification and the rest of the plan by a
reviewer who had no part in it, before the grid was routed. The cases
worked through were the select loop and the scoreboard path at 1.0 ns, the
denser straps against the critical nets, hold at FF, the drop at the scaled
power, the 800 MHz grade on the 1.0 GHz database, and both clocks at 1.0 ns
in the bench. The findings are listed below. Finding E6 of section 7 stays
as it is, because the bench is locked.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Section 17.4 named the chosen grid as the third row from the end of
       its table, which is the 2.39% row, while its text described the
       2.26% row. Its fallback for an overflow, the fourth candidate,
       drops 2.50% or 2.52% and misses the bar, and every candidate that
       keeps M6 as it was misses it too.
     - The full-core M6 grid was routed and left 237 router faults over
       the ring banks (run 29). Section 17.4 now gives the grid as built,
       with VDD twins on M6 west of the ring banks alone (what-if 2.30%
       VDD, 2.13% VSS), and the routed alternatives with both rails.
     - runs 29 to 32; sign-off IR at both grades (runs 33 and 34)
   * - S2
     - high
     - Logic between the facing scoreboard banks reaches their pins over
       the banks on M6. Denser M6 straps there cut the free M6 tracks by
       about a sixth where the read-modify-write class has the least slack.
     - Seen: twins of both nets west of the ring banks left 99 router
       faults over scoreboard bank 2 (run 30), and 39 when kept clear of the
       banks (run 30b). With VDD twins alone the route has no overflow and
       no fault (run 31).
     - run 31; slack by class of the sign-off run at 1.0 GHz
   * - S3
     - medium
     - The read-modify-write path reads and writes a scoreboard bank in one
       cycle on the macro's typical-only view with its 10% derate. A macro
       16% slower than typical at SS would take the path below +60 ps.
     - Section 17.2 marks every figure through a macro as an estimate, as
       section 5 does. No timing with a heavier macro derate was run.
     - not run
   * - S4
     - medium
     - Section 17 did not say whether the release margins of section 15.5
       (VDD at most 2.30%, setup +60 ps at the SRAM write data) hold, and
       the chosen grid leaves 0.04% to the first.
     - Section 17.4 states that release 2.0 is held to the limits, and that
       the aims of section 15.5 are reported for both grades but not held
       at 1.0 GHz. The setup margin of the repairs stays 40 ps.
     - run record of release 2.0
   * - S5
     - medium
     - M7 straps every 2.7 um block 47% of the M7 tracks, not 40% of the
       area, and the window's tag and source-id nets need M7. A route that
       fits can still be slow.
     - The grid is judged by the routed slack of each class as well as by
       overflow (``scripts/slack_classes.py`` on the sign-off run).
     - slack by class at 1.0 GHz in the run record
   * - S6
     - medium
     - Only one M8 and M9 candidate was tried before M6 and M7 tracks were
       spent.
     - None. Straps 2.0 um wide with 1.0 um between them are the most metal
       that the deck allows on M8 and M9 (2 um at most, and 1 um of spacing
       beside an edge of 1 um or longer), so a finer pitch carries less.
       Via arrays already fill every crossing. The ideal case was not split
       into metal and vias.
     - not run
   * - S7
     - medium
     - With release 1.3's change in the base RTL, make would still apply
       its ECO patches to a copy and build the ECO level from release 1.2's
       database.
     - The ECO's patches and configurations left the project when the
       change was folded in. make signoff builds the one database and signs
       it off at both grades, and section 17 says so.
     - make signoff from a clean clone (release run)
   * - S8
     - medium
     - Every figure of section 17.2 came from run 27, on release 1.3's grid,
       and the 2.26% was a what-if on that placement.
     - Runs 29 to 31 build the chosen grids. The release is judged by the
       sign-off of the release database (run 32, the same flow on the frozen
       outline) at both grades.
     - runs 33 and 34
   * - S9
     - low
     - The class totals of section 17.1 add to -70.49 ns, not -70.0 ns, and
       the table of run 27 leaves out the others class. Hold was given at
       two corners only.
     - Section 17 corrected. The run record gives hold at every corner in
       both modes.
     - run record of release 2.0
   * - S10
     - low
     - The interface specification gave the core clock as 800 MHz only,
       sections 5 and 6.1 of the plan give their budgets at 1.25 ns, and no
       SDC view or sustained power run was planned for 1.0 GHz.
     - The interface specification and the integration notes give both
       grades. Section 17.6 gives the 1.0 ns budgets. make views writes one
       SDC for each grade and mode, and make signoff runs the sustained
       power at each grade.
     - make handoff; power margin of each grade
   * - S11
     - low
     - ``host_ready`` and every ``ENG_done_ready`` pass a gate driven by the
       core reset synchronizer after their output register, which the
       interface specification did not state, and at 1.0 GHz a DMA or
       vector output has 350 ps for that path.
     - Interface specification section 1 states the gate and its reason.
       The path meets its budget at 1.0 GHz (ports class +81.4 ps in run
       27).
     - port budgets in the sign-off at 1.0 GHz
