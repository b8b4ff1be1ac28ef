=================================
Run 24: early clock branches
=================================

1 Cause and change
==================

Run 23's clock report measured a core skew of 45.2 ps against the plan's
40 ps. The earliest flops (268.6 ps) were the scoreboard queue entries, each
behind its own clock gate with a two-level tree, and the latest (313.8 ps)
the flops of wake lane 0 behind a four-level gated tree: the tree builder
balances each gated tree on its own, and the tree above against the gates'
clock pins, so it does not see how deep the trees behind the gates are.

Commit 89fe061 adds a step to the clock tree script, after the tree is
built (plan, section 9). It measures every core flop's latency at SS, and
gives a delay buffer to each branch whose flops all come more than 34 ps
before the latest flop, at the branch nearest the tap whose latest flop
stays inside that window with 16 ps to spare. The buffer is a twin of the
branch's first buffer, or a ``BUFx4`` ahead of a clock gate; a branch that
still ends after the latest flop loses its buffer again. A first version
put a ``BUFx4`` ahead of every branch; ahead of a ``BUFx12f`` that drives a
subtree it slowed the edge enough to make those flops the latest (321.9 ps),
which the twin avoids. On run 23's placement three rounds delayed 73, 16 and
7 branches. The tree step then read 34.7 ps, and the clock report after
repair 35.0 ps (run 23: 45.2 ps), with the latest flop at 313.6 ps (run 23:
313.8 ps).

With the delayed branches the global route ended one gcell edge a track
over, on M6 at a power strap row over the pin edge of scoreboard bank 2.
The route's reserve of 10% on M5 to M7 takes one of the three M6 tracks
that a gcell keeps where a strap crosses it, and a reserve of 5% takes the
same track. Commit 7491da3 gives M6 no reserve, and the route then ended
with 0 markers and the detailed route with 0 violations.

2 Trials
========

The trials started from run 23's synthesis and placement (one trial placed
again). Skew is the clock report's core skew at SS where it was run, and
the tree step's own figure otherwise.

=====  ==============================================  ========  ==========  ==========================
trial  change                                          markers   skew        result
=====  ==============================================  ========  ==========  ==========================
24a    delayed branches, reserve 10% on M6             1         35.0 ps     edge over at bank 2
24b    24a with the bank gap caps at 35%               1         33.9 ps     edge over at ring bank 1
                                                                 (tree)
24c    24a and 24b with a reserve of 5% on M6          1 and 1   as above    the same edges
24d    24b with no reserve on M6                       1         33.9 ps     edge over at ring bank 0
                                                                 (tree)
24e    24a with no reserve on M6                       0         35.0 ps     flow of run 24
=====  ==============================================  ========  ==========  ==========================

Trial 24e routed with 0 violations; its ECO stage read setup +104.9 ps and
hold +3.3 ps after repair, with 86,392 placed instances. Run 24 rebuilt it
from a clean clone and gave the same figures.

3 Sign-off
==========

``make signoff`` ran from an empty ``build/`` in a clean clone of 7491da3,
with the limits and the testbench of the lock. The sign-off run ended:

::

    PASS  ir           2 of 2 items passed
    PASS  slack        33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS fayalite_cp: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

Every project check on the same database passed, and ``make signoff``
exited with 0: the clock report, the floorplan check of the final chains,
scan shift of all 16 chains, the four-state run from reset, the design
figures at placement and final, the virus power margin, the SRAM power
split, the formal proofs, the hold buffer count, the polarity inverter
count, the instance classes and the virus activity summary. The clock
report read:

::

    core_clk: 16457 registers, latency 278.6 to 313.6 ps, mean 294.1 ps
    pass  core_clk skew 35.0 ps (target 40 ps)
    pass  core_clk insertion delay 313.6 ps (target 350 ps)
    pass  fab_clk skew 11.3 ps (target 25 ps)
    SRAM clock pins: latency 264.8 to 297.4 ps

On the same database, with its own output folder, ``signoff run
signoff/fayalite_cp.toml --release`` gave:

::

    PASS  faults       5 of 5 items passed
    PASS  record       36 of 36 items passed
    SIGNOFF PASS fayalite_cp: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

``make handoff`` collected the views of the database (84 files, the
signed-off DEF equal to the handed-off one). CI (``bash .ci/run``) from a
clean clone of 7491da3 with an empty ``HOME`` passed all 6 steps in 25
minutes, beside this run, and from a clean clone of ab52239 (this record
and the README) in 22 minutes; the floorplan check read west 58.9%, scoreboard
55.0%, corridor 40.1%, window 59.9% and east 58.9%.

4 Before and after
==================

Every figure is set against run 21 (release 1.1) and run 22 (the first
build of release 1.2). The sign-off figures come from each run's sign-off,
the others from the project's scripts on the same database.

==========================================  ==============  ==============  ==============
figure                                      run 21          run 22          run 24
==========================================  ==============  ==============  ==============
core setup, func, SS                        +107.3 ps       +101.3 ps       +127.0 ps
fabric setup, func, SS                      +238.9 ps       +266.7 ps       +249.2 ps
hold, both modes, FF                        +7.5 ps         +1.3 ps         +1.1 ps
hold, func, SS / TT                         +28.2 / +15.0   +13.2 / +6.3    +8.1 / +7.5
core skew, insertion (clock report, SS)     39.5, 310.9 ps  36.6, 312.3 ps  35.0, 313.6 ps
fabric skew (clock report, SS)              20.0 ps         21.1 ps         11.3 ps
SRAM clock pins (clock report, SS)          284.8-312.2 ps  279.8-310.8 ps  264.8-297.4 ps
port register skew to the mean, SS          18.4 ps         19.0 ps         18.3 ps
VDD drop at virus power                     2.245%          2.247%          2.261%
VSS drop at virus power                     2.07%           2.036%          1.709%
SLVT share, final                           2.45%           2.37%           2.93%
synthesis cells                             73,281          72,692          72,692
cell area, final                            14,210 um2      13,979 um2      13,971 um2
wire length                                 961,517 um      951,156 um      960,789 um
==========================================  ==============  ==============  ==============

The hold figure at FF of run 24 lies on the path from the ring's skid
register into ring bank 0's write data in func mode, and on a completion
link register pair in shift mode (+1.8 ps).

The placed instances by class (``scripts/instance_classes.py`` on each
final netlist) are listed below.

==============================  ======  ======  ======
class                           run 21  run 22  run 24
==============================  ======  ======  ======
flops                           17,486  17,486  17,486
clock gates                     503     525     525
clock buffers                   2,282   2,214   2,393
hold buffers                    5,136   2,177   1,433
port buffers                    2,567   2,568   2,566
scan enable tree                711     687     722
repair buffers and inverters    8,409   8,063   8,437
tie cells                       717     739     739
inverters of synthesis          11,929  11,976  11,942
logic of synthesis              40,710  40,536  40,149
placed cells                    90,450  86,971  86,392
==============================  ======  ======  ======

The clock buffers hold the 96 delay buffers of the early branches. The hold
buffers by the class of endpoint that they serve (``make hold-buffers``)
and the polarity inverters (``make polarity-inverters``) are listed below.

==============================  ======  ======  ======
class                           run 21  run 22  run 24
==============================  ======  ======  ======
D from a port                   2,068   1,404   936
D internal                      497     58      120
SI                              261     76      93
SRAM input                      799     405     243
output port                     1,091   202     0
shared with logic               420     32      41
all hold buffers                5,136   2,177   1,433
polarity inverters, synthesis   7,883   7,908   7,908
polarity inverters, final       7,884   7,984   8,050
==============================  ======  ======  ======

The power by group on both workloads is listed below, in mW at TT. The
SRAM Liberty part is ``make macro-power`` on each run.

==================  ==========  ==========  ==========  ==========  ==========  ==========
group               sustained   sustained   sustained   virus       virus       virus
                    run 21      run 22      run 24      run 21      run 22      run 24
==================  ==========  ==========  ==========  ==========  ==========  ==========
total               99.02       85.32       85.29       102.96      102.29      102.21
SRAM                74.72       61.58       61.58       74.76       74.66       74.66
SRAM, Liberty part  49.72       36.58       36.58       49.76       49.66       49.66
cells               24.30       23.74       23.71       28.20       27.63       27.55
clock               6.36        6.39        6.60        6.40        6.50        6.65
sequential          8.60        8.62        8.62        9.93        9.96        9.98
combinational       9.33        8.74        8.49        11.87       11.17       10.93
leakage, all        1.82        1.81        1.82        1.82        1.81        1.82
==================  ==========  ==========  ==========  ==========  ==========  ==========

The virus draws 16.2% more cell power than the sustained workload (run 22:
16.4%). Against run 22 the clock power rose by 0.21 mW (sustained) and
0.15 mW (virus), with 179 more clock buffers, 96 of them the delay buffers
of the early branches, and the combinational power fell by 0.25 and
0.24 mW.

The IR maps ``doc/ir_before.png`` and ``doc/ir_after.png`` were drawn on run
24 (``make ir-before`` and ``make ir-maps``). Under the grid as planned the
same netlist drops 3.783% on VDD and 3.118% on VSS (run 22: 3.80% and
3.13%), and under the final grid 2.261% and 1.709%, with no instance over
2.4%. The worst VDD point is a gated-tree root buffer at (13.3, 98.6) um,
north-west of scoreboard bank 4, where run 22's worst point also lay.

5 Targets of the release
========================

The release's targets against run 24 are listed below.

======  ==========================================  ==============  ======
target  requirement                                 run 24          met
======  ==========================================  ==============  ======
R1      at most 2,500 hold buffers, hold >= 0       1,433, +1.1 ps  yes
R2      half of the polarity inverters removed      8,050 left      no
R3      at most 81,400 placed instances             86,392          no
R4      sustained total at most 89.1 mW             85.29 mW        yes
R4      sustained cells at most 21.9 mW             23.71 mW        no
R4      virus cells over sustained, stated          +16.2%          yes
R5      core setup at SS at least +60 ps            +127.0 ps       yes
R5      fabric setup at SS at least +150 ps         +249.2 ps       yes
R5      scan shift closed                           +940.1, +1.8    yes
                                                    ps
R5      port budgets met, registers within window   18.3 of 62.5    yes
                                                    ps
R5      IR at most 2.4%, VDD at most 2.30%          2.261%, 1.709%  yes
R5      core skew 40 ps, insertion 350, fabric 25   35.0, 313.6,    yes
                                                    11.3 ps
R5      SLVT at most 35%                            2.93%           yes
R5      no global route overflow                    0 markers       yes
R5      DRC and LVS clean                           0, pass         yes
R5      coverage 100% of lines and branches         800/800,        yes
                                                    212/212
C1      oldest-first grant proved, fault fails it   PASS, swap      yes
                                                    fails
C2      whole pool proof fails on a planted fault   stale lane      yes
C3      every DRC window checked                    312 of 325,     no
                                                    0 violations
======  ==========================================  ==============  ======

R2, R3 and the cell power of R4 stay in ``signoff/pending`` with their
figures and what limits them (plan, section 15.5). The control mutant of
bank_pipe.sv line 279 survives as before (19 of 20), and all 30 mutants of
the draw were caught.

6 DRC windows
=============

The DRC deck runs on 65 of the die's 325 windows of 10 um a run, drawn by
a seed. Besides the sign-off run's own draw, ``make drc-windows`` ran
``signoff run --only drc`` on run 24's layout with the 24 further seeds of
run 22's record (2, 3, 6, 9, 10, 11, 13, 14, 15, 18, 19, 20, 22, 23, 25,
28, 29, 30, 34, 35, 41, 46, 50 and 54), each with its own output folder.
Every run passed with 0 violations. ``scripts/drc_windows.py`` finds the
windows checked at least once:

::

      row 12  #########################
      row 11  #########################
      row 10  #########..##############
      row  9  #########...#############
      row  8  #########################
      row  7  ###########.#############
      row  6  #########...#############
      row  5  ##########..#############
      row  4  ##########..#############
      row  3  #########################
      row  2  #########################
      row  1  #########################
      row  0  #########################

    checked 312 of 325 windows, 13 never checked

The 13 windows never checked, (10,4) (11,4) (10,5) (11,5) (9,6) (10,6)
(11,6) (11,7) (9,9) (10,9) (11,9) (9,10) and (10,10), lie over the ring
banks, which the deck takes as black boxes. Of run 22's 15 such windows,
(10,3) and (10,8) were drawn on this layout.


7 Failed or not checked
=======================

* The polarity inverters, the placed instances and the sustained cell
  power miss their targets (section 5).
* Hold at FF is met by 1.1 ps.
* The delayed branches are chosen by the latencies of the placement
  estimate at the tree stage; the window of 34 ps leaves 6 ps for the
  repair and legalization that follow, which took 0.3 ps of it in this run.
