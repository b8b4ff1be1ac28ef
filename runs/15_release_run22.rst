============================
Run 22: release 1.2 sign-off
============================

1 Run
=====

``make signoff`` ran from an empty ``build/`` in a clean clone of commit
97a3bb5, with the limits and the testbench of the lock. It built the layout
to GDS and the views, ran the whole sign-off with ``--record``, then the
project's own checks. Against run 21 the RTL gates each SRAM clock pin, the
clock tree script hangs those gates on the register tree, hold repair takes
the kit's delay cells and pads no ends, the port buffers are RVT, and the
ECO stage reads the constraints again on the routed parasitics (plan,
section 15). The sign-off run ended:

::

    PASS  slack        33 of 33 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS fayalite_cp: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

The project's own checks on the same database all passed: clock report,
floorplan check of the final chains, scan shift of all 16 chains, the
four-state run from reset, design figures at placement and final, the virus
power margin, the SRAM power split, the formal proofs (``make proof``), the
hold buffer count, the polarity inverter count and the virus activity
summary. The instance classes were counted by hand on the same final
netlist with ``make instance-classes``, whose script came in after 97a3bb5.
On the same database, with its own output folder, ``signoff run
signoff/fayalite_cp.toml --release`` gave:

::

    PASS  faults       5 of 5 items passed
    PASS  record       36 of 36 items passed
    SIGNOFF PASS fayalite_cp: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

2 Before and after
==================

Every figure of run 22 is set against run 21's in the tables below. The
sign-off figures come from each run's sign-off, the others from the
project's scripts on the same database.

==========================================  ==============  ==============
figure                                      run 21          run 22
==========================================  ==============  ==============
core setup, func, SS                        +107.3 ps       +101.3 ps
fabric setup, func, SS                      +238.9 ps       +266.7 ps
hold, both modes, FF                        +7.5 ps         +1.3 ps
hold, func, SS / TT                         +28.2 / +15.0   +13.2 / +6.3
core skew, insertion (clock report, SS)     39.5, 310.9 ps  36.6, 312.3 ps
fabric skew (clock report, SS)              20.0 ps         21.1 ps
SRAM clock pins (clock report, SS)          284.8-312.2 ps  279.8-310.8 ps
port register skew to the mean, SS          18.4 ps         19.0 ps
VDD drop at virus power                     2.245%          2.247%
VSS drop at virus power                     2.07%           2.036%
SLVT share, final                           2.45%           2.37%
synthesis cells                             73,281          72,692
cell area, final                            14,210 um2      13,979 um2
wire length                                 961,517 um      951,156 um
==========================================  ==============  ==============

The placed instances by class (``scripts/instance_classes.py`` on each
final netlist) are listed below.

==============================  ======  ======
class                           run 21  run 22
==============================  ======  ======
flops                           17,486  17,486
clock gates                     503     525
clock buffers                   2,282   2,214
hold buffers                    5,136   2,177
port buffers                    2,567   2,568
scan enable tree                711     687
repair buffers and inverters    8,409   8,063
tie cells                       717     739
inverters of synthesis          11,929  11,976
logic of synthesis              40,710  40,536
placed cells                    90,450  86,971
==============================  ======  ======

The hold buffers by the class of endpoint that they serve
(``make hold-buffers``) and the polarity inverters (``make
polarity-inverters``) are listed below.

==============================  ======  ======
class                           run 21  run 22
==============================  ======  ======
D from a port                   2,068   1,404
D internal                      497     58
SI                              261     76
SRAM input                      799     405
output port                     1,091   202
shared with logic               420     32
all hold buffers                5,136   2,177
polarity inverters, synthesis   7,883   7,908
polarity inverters, final       7,884   7,984
==============================  ======  ======

Of the 2,177 hold buffers of run 22, 402 are the delay cells ``HB1xp67`` to
``HB3xp67`` and 1,775 are buffers. Hold repair also resized 9 output and 2
input port buffers to delay cells, which adds no cell.

The power by group on both workloads is listed below, in mW at TT.

==================  ==========  ==========  ==========  ==========
group               sustained   sustained   virus       virus
                    run 21      run 22      run 21      run 22
==================  ==========  ==========  ==========  ==========
total               99.02       85.32       102.96      102.29
SRAM                74.72       61.58       74.76       74.66
SRAM, Liberty part  49.72       36.58       49.76       49.66
cells               24.30       23.74       28.20       27.63
clock               6.36        6.39        6.40        6.50
sequential          8.60        8.62        9.93        9.96
combinational       9.33        8.74        11.87       11.17
leakage, all        1.82        1.81        1.82        1.81
==================  ==========  ==========  ==========  ==========

The sustained SRAM power fell by 13.1 mW, all of it in the Liberty part of
the scoreboard banks (35.56 to 22.43 mW, ``make macro-power`` on each
sustained run), whose gates close in the 42 to 47% of sustained cycles in
which banks 1 to 7 are idle. The ring, payload and bank 0
macros are enabled in every sustained cycle, and every macro in 98 to 100%
of virus cycles, so their part did not move. The virus draws 16.4% more cell
power than the sustained workload (run 21: 16.1%).

The IR maps ``doc/ir_before.png`` and ``doc/ir_after.png`` were drawn on run
22 (``make ir-before`` and ``make ir-maps``). Under the grid as planned the
same netlist drops 3.80% on VDD and 3.13% on VSS (run 21: 3.82% and 3.14%),
and under the final grid 2.247% and 2.036%, with no instance over 2.4%.

3 Targets of the release
========================

The release's targets against run 22 are listed below.

======  ==========================================  ==============  ======
target  requirement                                 run 22          met
======  ==========================================  ==============  ======
R1      at most 2,500 hold buffers, hold >= 0       2,177, +1.3 ps  yes
R2      half of the polarity inverters removed      7,984 left      no
R3      at most 81,400 placed instances             86,971          no
R4      sustained total at most 89.1 mW             85.32 mW        yes
R4      sustained cells at most 21.9 mW             23.74 mW        no
R4      virus cells over sustained, stated          +16.4%          yes
R5      core setup at SS at least +60 ps            +101.3 ps       yes
R5      fabric setup at SS at least +150 ps         +266.7 ps       yes
R5      scan shift closed                           +938.9, +1.4    yes
                                                    ps
R5      port budgets met, registers within window   19.0 of 62.5    yes
                                                    ps
R5      IR at most 2.4%, VDD at most 2.30%          2.247%, 2.036%  yes
R5      core skew 40 ps, insertion 350, fabric 25   36.6, 312.3,    yes
                                                    21.1 ps
R5      SLVT at most 35%                            2.37%           yes
R5      no global route overflow                    0 markers       yes
R5      DRC and LVS clean                           0, pass         yes
R5      coverage 100% of lines and branches         800/800,        yes
                                                    212/212
C1      oldest-first grant proved, fault fails it   DONE (PASS,     yes
                                                    swap fails
C2      whole pool proof fails on a planted fault   stale lane      yes
C3      every DRC window checked                    310 of 325,     no
                                                    0 violations
======  ==========================================  ==============  ======

R2, R3 and the cell power of R4 stay in ``signoff/pending`` with their
figures and what limits them (plan, section 15.5). Scan shift passed on
all 16 chains, and the four-state run and equivalence passed with the
polarity rule kept.

4 Proofs and faults
===================

``make proof`` proved the update pool property on the whole RTL (task
``whole``), the oldest-first grant on the window and select (task
``grant``, k-induction), and the decode rule that the grant proof assumes
(task ``decode``). Sign-off's faults check planted five faults:

::

    age_swap          caught by bench:run/test=hotbank
    age_swap_proof    the command exited with 2 and printed 'DONE (FAIL'
    pool_room         caught by bench:run/test=hotbank
    pool_room_proof   the command exited with 2 and printed 'DONE (FAIL'
    stale_lane_proof  the command exited with 2 and printed 'DONE (FAIL'

The control mutant of bank_pipe.sv line 279 survives as before (19 of 20),
and the SRAM gate mutants made by hand survive the bench
(``sram_gate_mutants``).

5 DRC windows
=============

The DRC deck runs on 65 of the die's 325 windows of 10 um a run, drawn by
a seed. Besides the sign-off run's own draw, ``signoff run --only drc`` ran
with 24 further seeds on run 22's layout, each with its own output folder
(2, 3, 6, 9, 10, 11, 13, 14, 15, 18, 19, 20, 22, 23, 25, 28, 29, 30, 34,
35, 41, 46, 50 and 54). The seeds were picked to cover the most windows not
yet checked, from the draws of seeds 2 to 60 read off short runs of the same
command on a trial layout of the same outline, which were stopped once the
windows were cut out. Every run passed with 0 violations.
``scripts/drc_windows.py`` finds the windows checked at least once:

::

      row 12  #########################
      row 11  #########################
      row 10  #########..##############
      row  9  #########...#############
      row  8  ##########.##############
      row  7  ###########.#############
      row  6  #########...#############
      row  5  ##########..#############
      row  4  ##########..#############
      row  3  ##########.##############
      row  2  #########################
      row  1  #########################
      row  0  #########################

    checked 310 of 325 windows, 15 never checked

The 15 windows never checked, (10,3) (10,4) (11,4) (10,5) (11,5) (9,6)
(10,6) (11,6) (11,7) (10,8) (9,9) (10,9) (11,9) (9,10) and (10,10), lie over
the ring banks, which the deck takes as black boxes. No seed from 2 to 60
drew 14 of them in the short runs (seed 20 drew (10,8) on the trial layout
and not on run 22's), so further seeds of this command are not expected to
reach them.

6 Failed or not checked
=======================

* The polarity inverters, the placed instances and the sustained cell
  power miss their targets (section 3).
* CI's floorplan check fails on run 22's placement: the east link region is
  placed at 60.4% of its free area, over the plan's band of 50 to 60%,
  because the RVT ``BUFx4`` port buffers are one site wider than run 21's
  ``BUFx3``. ``make signoff`` does not run that check. A trial with RVT
  ``BUFx3`` placed the region at 59.7% but left two gcell edges a track over
  and a core skew of 46.1 ps, and one with the link regions' density cap at
  46% placed it at 58.1% and left one edge over, so the miss is listed
  (``east_region_fill``).
* CI's equivalence of the placed netlist did not know the RVT buffer until
  commit 20f9304, after 97a3bb5. Sign-off's own equiv and rtl checks, which
  read every library, passed in run 22.
* Hold at FF is met by 1.3 ps, on a path from the ring's skid register into
  a ring bank's write data, and by 1.4 ps on a port path in shift. The ECO
  stage holds routed hold at 2 ps by its own extraction.
* Sign-off's notes say what it left out, as listed in run 21's record: the
  equivalence only at ``scan_en`` 0, the DRC deck on 65 windows a run, the
  macros as black boxes, estimates for SRAM paths and power, and no glitch
  power.
