============================
Run 21: release 1.1 sign-off
============================

1 Run
=====

``make signoff`` ran from an empty ``build/`` in a clean clone of commit
4c072cb, with the limits of the lock. It built the layout to GDS and the
views, ran the whole sign-off with ``--record``, then the project's own
checks. The RTL and the layout scripts are those of run 20, and the final
DEF is the same file (SHA-256 41c30e8c...); the GDS differs from run 20's
rebuild only in its time stamps (KLayout's layout comparison finds them
equal). What changed is the bench, the power-virus workload, the sign-off
faults and the project's own checks. The sign-off run ended:

::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PASS fayalite_cp: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

The project's own checks on the same database all passed: clock report,
floorplan check of the final chains, scan shift of all 16 chains, the
four-state run from reset, design figures at placement and final, the virus
power margin, the SRAM power split, the pool proof (``make proof``), the
hold buffer count and the virus activity summary. ``make critical-paths``,
``make ir-before``, ``make ir-maps`` and ``make handoff`` ran on it
afterwards; the hand-off holds 84 files, and its manifest names the
signed-off DEF.

On the same database, with its own output folder, ``signoff run
signoff/fayalite_cp.toml --release`` gave:

::

    PASS  faults       3 of 3 items passed
    PASS  record       36 of 36 items passed
    SIGNOFF PASS fayalite_cp: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

No release bar failed. The rows of ``signoff/pending`` carry the project's
own keys, not sign-off's, so the release run does not count them as open;
they stay open here (section 7). The same release run on release 1.0's
database, rebuilt from commit dea7bef, also passed (29 passed, without the
faults, which release 1.0 did not list).

2 Before and after
==================

Run 20 is the previous whole sign-off, on the same DEF. The figures below are
sign-off's unless marked.

====================================  ====================  ====================
figure                                run 20                run 21
====================================  ====================  ====================
setup WNS, func, SS                   +107.3 ps             +107.3 ps
hold WNS, FF (both modes)             +7.5 ps               +7.5 ps
setup WNS, fab_clk, func, SS          +238.9 ps             +238.9 ps
power at virus, TT                    103.00 mW             102.96 mW
cells at virus (own margin script)    28.25 mW              28.20 mW
SRAM, Liberty part and estimate       49.75 + 25.00 mW      49.76 + 25.00 mW
VDD drop at virus power               2.249% (15.74 mV)     2.245% (15.72 mV)
VSS drop at virus power               2.100%                2.07%
virus over sustained, cells           +16.3%                +16.1%
two completions a cycle (bench)       25.0%                 50.0%
window entries valid (activity)       17.0 of 24            21.00 of 24
scoreboard banks read and write       100%                  100%
sign-off faults                       none                  3, each caught
mutants, all and control              100%, 95.0%           100%, 95.0%
coverage, lines and branches          100%, 100%            100%, 100%
sign-off checks passed                28                    29 (faults added)
====================================  ====================  ====================

Timing, routing, DRC and the hold buffers (5,136) are those of run 20,
because the database is the same; ``make critical-paths`` gave run 20's
table of worst slack per clock, mode and corner again.

3 Virus, power and IR
=====================

The virus now returns completions in pairs and holds seven readers of a
kept writer in the window (plan, section 12). Read from the power run's
activity by ``scripts/virus_activity.py`` over the virus window (1,319 to
4,569 ns), every condition of the workload is listed below.

==================================  ==========================================
condition                           measured
==================================  ==========================================
both lanes loaded                   50.0% of cycles (lane 1 valid), one lane
                                    alone in 0.0%; bound 50.2%
window entries valid                21.00 of 24 a cycle; entries 0 to 8 and
                                    13 to 16 in 100%, the others in 72.7 to
                                    72.8%; 21 is the most at one grant a cycle
scoreboard banks                    every bank reads and writes in 100.0%
ring banks                          each reads in 50.0% and writes in 48.0%
pass-through registers              0.501 toggles per fabric cycle on average,
                                    0.472 the least, inputs and outputs
dispatch                            1.000 tasks a cycle (bench)
==================================  ==========================================

The power margin script gives:

::

    run          total mW    SRAM mW    pads mW   cells mW
    virus         102.958     74.755      0.000     28.202
    sustained      99.017     74.717      0.000     24.299
    power_margin: PASS, the virus exceeds the sustained workload by 16.1%

The paired virus draws 0.05 mW less cell power than release 1.0's: clock
and sequential power fell from 6.50 and 10.05 mW to 6.40 and 9.93 mW, and
combinational power rose from 11.71 to 11.87 mW. No rail passes the limit, so
the grid was not changed. VDD drops 2.245% and VSS 2.07%, against the bar of
2.4%; the worst VDD point is that of run 20, in the north-west scoreboard
rows (``clkbuf_0__018524_`` at 13.3, 93.7 um in both runs). The maps ``doc/ir_before.png`` (grid as planned) and
``doc/ir_after.png`` were drawn again on this activity: under the grid as
planned the same netlist drops 3.82% on VDD and 3.14% on VSS. The five
instances with the highest VDD drop, from ``make ir-maps``, are listed below.

==================================================================  ====================  ======  ======  =========
instance                                                            master                x (um)  y (um)  drop (mV)
==================================================================  ====================  ======  ======  =========
``clkbuf_0__018524_``                                               BUFx12f_ASAP7_75t_SL  13.338  93.690  15.72
``rebuffer7345``                                                    INVx2_ASAP7_75t_L     13.878  93.690  15.70
``u_scoreboard.g_bank[4].u_pipe.g_slot[3].stored_clear$_DFF_P_``    SDFHx1_ASAP7_75t_L    13.095  93.690  15.61
``u_scoreboard.g_bank[4].u_pipe.u_bank.u_regfile``                  fakeregfile_128x64    20.340  84.048  15.49
``clkbuf_leaf_1_core_clk_west``                                     BUFx16f_ASAP7_75t_L   30.510  83.430  15.26
==================================================================  ====================  ======  ======  =========

The SRAM power that sign-off counts, split by ``make macro-power`` from the
power run's instance report, is listed below. The estimates already stand
for every macro accessed in every cycle, so the power and the drop are
pessimistic by the Liberty part, 49.76 of the 102.96 mW.

==================  =====  ==========  ===========  ========
macro               count  Liberty mW  estimate mW  total mW
==================  =====  ==========  ===========  ========
fakeram_256x128     2      4.722       6.000        10.722
fakeregfile_128x64  8      35.485      16.000       51.485
fakeregfile_64x64   2      9.548       3.000        12.548
all                 12     49.755      25.000       74.755
==================  =====  ==========  ===========  ========

The Liberty part is mostly the clock pins' internal power (47.37 mW), with
0.84 mW of switching and 1.55 mW of leakage.

4 Age order and the control mutant
==================================

Every bench run judges every grant against the port-level eligibility of
the interface specification (section 5.7), with no allowance. The counts of
run 21's bench are listed below.

============  =========  ===============  =====================
run           decisions  judged exactly   older tasks, order free
============  =========  ===============  =====================
sustained     3,200      3,200            0
virus         3,317      3,288            46
random        1,692      1,655            44
hotbank       3,856      3,689            281
tagpool       606        604              2
config        2,188      2,165            38
errors        282        277              19
backpressure  953        829              272
reset_core    1,188      1,164            47
reset_fabric  500        494              6
reset_both    529        514              16
latency       297        294              6
============  =========  ===============  =====================

The faults check planted each of the three faults in a copy of the project:

::

    age_swap         caught by bench:run/test=hotbank: task 1205 dispatched
                     at edge 5845, granted at edge 5842, while older task
                     1203 was eligible
    pool_room        caught by bench:run/test=hotbank: task 14 dispatched at
                     edge 270, granted at edge 267, while older task 12 was
                     eligible
    pool_room_proof  the command exited with 2 and printed 'DONE (FAIL'

``make proof`` proved the pool property on the whole RTL (``DONE (PASS``,
about 2 minutes). The mutant of bank_pipe.sv line 279 survives as before
(survivor 97, 19 of 20 control mutants).

5 DRC windows
=============

The DRC deck runs on 65 of the die's 325 windows of 10 um a run, drawn by
a seed. Besides the sign-off run's own draw, ``signoff run --only drc`` ran
with seeds 2 to 17, each with its own output folder, on the same layout
(``make drc-windows``; the runs were made on the rebuild of release 1.0's
database, whose DEF is the same file and whose GDS KLayout finds equal).
``scripts/drc_windows.py`` finds each run's windows from its clipped GDS
files. Every run passed with 0 violations. The windows checked at least once
are marked below (column 0 at the west, row 0 at the south).

::

    row 12  #######################.#
    row 11  #########################
    row 10  #########...#############
    row  9  #######.#...#############
    row  8  #####.#.#...#############
    row  7  #####.#.##..#############
    row  6  ####.####....############
    row  5  #######.##..##########.##
    row  4  ##########..#############
    row  3  #########...#############
    row  2  #####.###.#.#############
    row  1  #########################
    row  0  #########################

    checked 291 of 325 windows, 34 never checked

The new windows a run fell from 43 with seed 2 to 1 with seeds 16 and 17.
The 34 windows never checked are unchecked:

::

    (column, row): 5,2 9,2 11,2 9,3 10,3 11,3 10,4 11,4 7,5 10,5 11,5 22,5
    4,6 9,6 10,6 11,6 12,6 5,7 7,7 10,7 11,7 5,8 7,8 9,8 10,8 11,8 7,9 9,9
    10,9 11,9 9,10 10,10 11,10 23,12

Most of them lie over SRAM macros, which the deck takes as black boxes: the
ring banks (columns 9 to 11, rows 2 to 10) and the scoreboard and payload
banks (columns 4 to 7 and 22). Window (23, 12), at the north edge, holds
standard cells only and was never drawn.

6 Left out by sign-off
======================

The notes of run 21 say what its checks left out or estimated:

* equivalence (``equiv`` and ``rtl``) was proved with ``scan_en`` at 0 only,
  and the 16 scan outputs were not compared;
* ``crossings`` did not search mode ``shift``, took inputs timed against a
  clock as synchronous, and judged structure only;
* the DRC deck ran on 65 of 325 windows (section 5), and the 113,029 markers
  of 15 rules that stock blocks break too were not judged;
* the SRAM macros are black boxes in DRC and LVS, taken as their LEF pins;
  the kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted;
* the kit has no antenna rules;
* one set of RC rules serves the slow and the fast corner;
* paths that touch an SRAM, the power and the IR drop are estimates (typical
  timing views only, power from Liberty and the estimates);
* power comes from a run without cell delays, so glitch power is left out;
  IR is static with ideal supplies at the feed points;
* nets with a non-default rule were held to the LEF's spacing;
* neither Liberty nor the SDC limits fanout;
* ``core_rst_n`` and ``fab_rst_n`` are timed by ``set_max_delay`` alone;
* 12 mutants were set aside by rule without proof and redrawn.

7 Open and not checked
======================

The three rows of ``signoff/pending`` stay open: ``virus_lanes`` (50.0% of
cycles against a bound of 50.2%, the requirement unreachable),
``oldest_first`` (free intervals, and the sustained and virus runs miss the
planted age swap) and ``gate_enable_mutant`` (proved unreachable, still a
survivor). The whole-design proof task was not seen to fail on a bad input:
on the planted room fault it was undecided after 5 minutes, and on a fault
that loads a lane without room it was undecided after 15 minutes of the
prover, and bounded checking found no counterexample in steps 0 to 20
before its 20-minute limit. Its property is seen
to fail in the scoreboard task. The VDD drop stays above the 2.2% aim, and
the core clock skew is 39.5 ps against the 40 ps target (sign-off's own
figure 41.9 ps, no bar).
