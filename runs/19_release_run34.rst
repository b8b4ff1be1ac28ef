==============================================
Run 34: release 2.0, the 1.0 GHz speed grade
==============================================

1 Cause and change
==================

Release 2.0 builds one database with the core clock at 1.0 ns and signs it
off twice: at 1.0 GHz under the grade's limits and at 800 MHz under the
specification's (plan, section 17). Release 1.3's reserved-bit change was
folded into the base RTL and bench first. The constraints take the core
period from each configuration's modes, and each grade has its own design
description, so the bench runs at that grade's period.

Release 1.3's database, timed at 1.0 ns (run 26), missed setup at SS by
123.0 ps on 1,991 endpoints, the scoreboard's read-modify-write first. The
same flow at 1.0 ns (run 27) met every class, with SLVT open to synthesis
and repair. Its drop at the 1.0 GHz virus power was the limiting figure:

::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.7584 % (at most 2.4), 19.3 mV at _096861_ (13.284, 98.55)

With the resistance of M8, M9 and their vias set near zero the same solver
read 0.64%, and with M1 to M7 near zero 0.19% (run 28): the drop is the
lateral spread of the current from the VDD bumps at (25, 25) and (75, 75) um
to the north-west scoreboard rows, which every layer carries in parallel.

2 Grid trials
=============

The candidates were analysed on run 27's placement and power (run 28) and
then routed. The table below gives the what-if drop and the detailed
router's faults.

=========================================================  =======  =======  ========================
grid                                                       VDD (%)  VSS (%)  router
=========================================================  =======  =======  ========================
release 1.3                                                2.76     2.14     0 (run 27)
M8, M9 2.0 um every 6.0 um, M6 and M7 every 2.7 um         2.26     1.88     237 on M6 (run 29)
the same, M6 every 2.7 um only west of the ring banks      2.30     1.98     99, 46 after a second
                                                                             call (run 30)
the same, twins kept clear of the scoreboard banks         2.47     2.06     39 (run 30b)
the same, twins of the VDD straps alone                    2.30     2.13     0 (run 31)
=========================================================  =======  =======  ========================

The router's own diagnosis of run 29 read:

::

    [WARNING DRT-9910] 237 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over
    u_ring.g_bank\[1\].u_bank.u_ram): move or turn them so that buses go round, widen the
    channels, or thin out the supply straps that cross them.

and that of run 30 pointed at scoreboard bank 2, where the logic between
facing banks reaches their pins on M6. VSS meets the bar without twins, so
the release grid gives twins to the VDD straps alone. The detailed route is
now called again while its faults fall.

3 Outline, macro grid and placement
===================================

Runs 27 to 31 were built on a 249.48 x 124.74 um die. The floorplan script
derived the die from the synthesized cell area at 52%, and the 1.0 GHz
netlist's 0.5% more area rounded the height up by a pair of rows. The
comparison of the abstract LEF with release 1.3's found every signal pin
moved. The script now keeps the frozen outline (starting utilization 52.3%).

On the frozen outline (run 32a) the register-file banks' macro grid put its
M7 straps, which repeat every 2.7 um from each bank's own origin, out of step
with the core's, which now repeat at the same pitch. At bank 3's halo a core
via met a bank strap of the other net, and the router ended with three
shorts between VDD and VSS on M7. The macro grid now keeps its M5 straps and
its connections, and the core's M7 straps cross the banks.

Every build of the denser grid leaves one gcell edge beside the scoreboard
banks one track over at global route (run 32: x 66.7 um, y 88.4 um, 23 of
22 tracks; run 32b: x 61.0 um, y 22.8 um, south of bank 2, 17 of 16), and
the flow now hands
one such marker to the detailed router, which ends with 0 faults. CI's
floorplan check on run 32 found the window region at 60.1% of its free area
after placement, over the band of 50 to 60%, so global placement now caps
the window at 54% (run 32b: 59.2%).

4 Sign-off
==========

Run 33 signed off run 32b's database in the working build at both grades
with ``--record`` and wrote ``runs/signoff.csv``. Its IR check stopped on
feed points that the new M9 pitch had moved, and its faults check on a full
disk; the power, IR and faults checks were run again with the corrected
points (both grades: power, ir and faults passed), and the record committed
(3fb3428). Run 34 is ``make signoff SIGNOFF_FLAGS=--release`` from an empty
``build/`` in a clean clone of cf475f3, with the locked limits and the locked
bench. Its DEF is equal to run 32b's (sha256 e2ef1ac0...). The release runs
ended:

::

    PASS  slack        33 of 33 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS fayalite_cp_1ghz: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels
    ...
    SIGNOFF PASS fayalite_cp: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

Both reports carry ``release`` true. Sign-off's coverage was 100% of 800
lines and 212 branches at both grades, and its mutants 30 of 30 with 19 of
20 control mutants.

The project's own checks ran in the same ``make signoff``. At each grade:
the clock report (core skew 38.5 ps, insertion 329.3 ps, fabric skew
13.4 ps, 84.2% of flops gated, every target met at both periods), the power
margin (virus over sustained cell power +16.2% at both grades), the SRAM
power split (92.51 mW at 1.0 GHz, 74.32 mW at 800 MHz, as the runs report),
the IR run under the grid as planned and both maps
(``doc/ir_before_1ghz.png``, ``doc/ir_after_1ghz.png`` and the 800 MHz
pair), and the virus activity summary. Once: the floorplan check of the
final chains, scan shift of all 16 chains (17,486 flops, 1,194 shift
cycles), the four-state run from reset, the design figures, the proofs, the
hold buffer count, the polarity inverter count, the instance classes and the
SLVT share by region. Every one passed, and ``make signoff`` exited with 0
after 82 minutes. ``make handoff`` in the same clone collected 152 files,
with both reports at ``release`` true and the signed-off DEF equal to the
handed-off one.

The abstract LEF of ``make views`` has release 1.3's outline (248.4 x
124.2 um) and 2,571 signal pins equal to release 1.3's hand-off LEF in name,
direction, layer and shape; only the VDD and VSS pins differ, as the grid
did. ``make pin-order`` writes files equal to ``doc/pins``. The DRC deck
samples 65 of the die's 325 windows a run; the two release runs and 12 more
seeds (``make drc-windows``) checked 285 windows, all with 0 violations.

5 Before and after
==================

The release database is set against release 1.2 (run 24) and release 1.3
(run 25) below. Sign-off figures come from each run's sign-off, the others
from the project's scripts on the same database. Run 34's 800 MHz figures are
those of the same database timed at 1.25 ns.

==========================================  ================  ================  ================  ================
figure                                      run 24 (800)      run 25 (800)      run 34, 1.0       run 34, 800
                                                                                GHz               MHz
==========================================  ================  ================  ================  ================
core setup, func, SS                        +127.0 ps         +127.0 ps         +55.4 ps          +305.4 ps
core setup, func, TT / FF                   +290.1/+312.5     +289.7/+312.3     +143.9/+189.9     +290.7/+310.3
fabric setup, func, SS                      +249.2 ps         +248.3 ps         +252.2 ps         +252.2 ps
scan shift setup, SS                        +940.1 ps         +940.1 ps         +903.0 ps         +934.6 ps
hold, func, FF / SS / TT                    +1.1/+8.1/+7.5    +1.3/+8.1/+8.9    +0.8/+12.4/+8.9   the same
hold, shift, FF                             +1.8 ps           +1.5 ps           +1.2 ps           +1.2 ps
port register skew, SS                      18.3 ps           18.3 ps           17.3 ps           17.3 ps
VDD / VSS drop at virus power               2.261/1.709%      2.261/1.710%      2.159/2.126%      1.741/1.720%
power, virus, TT                            102.21 mW         102.23 mW         126.38 mW         102.71 mW
cells, virus                                27.55 mW          27.57 mW          33.87 mW          28.38 mW
power, sustained, TT                        85.29 mW          85.33 mW          105.38 mW         85.69 mW
cells, sustained                            23.71 mW          23.77 mW          29.15 mW          24.42 mW
leakage at TT                               not read          1.82 mW           1.92 mW           1.92 mW
SLVT share, final                           2.93%             2.93%             12.12%            12.12%
placed instances                            86,392            86,434            87,913            87,913
hold buffers                                1,433             1,433             1,485             1,485
clock buffers                               2,393             2,393             2,288             2,288
core skew / insertion (own script)          35.0/313.6 ps     frozen            38.5/329.3 ps     the same
polarity inverters, final                   8,050             8,051             7,835             7,835
wire length                                 960,789 um        963,056 um        940,452 um        940,452 um
DRC violations, windows checked             0, 65             0, 65             0, 285 of 325     the same
==========================================  ================  ================  ================  ================


Setup by class at 1.0 GHz (``scripts/slack_classes.py``, func mode at SS):

::

    class                                            endpoints  worst ps  total ns
    ports                                                 1544      55.4      0.00
    completion link pick                                  1825      74.6      0.00
    scoreboard read-modify-write                          6390      74.8      0.00
    wake comparators                                       793     101.6      0.00
    select loop                                           2307     101.9      0.00
    others                                               21108     112.2      0.00
    completion to scoreboard updates                      1059     118.7      0.00
    payload read to dispatch                              3101     156.1      0.00

The worst core path at 1.0 GHz is an input port, ``vec0_done_data[18]`` into
its link register, with the 620 ps budget; the worst internal class is the
completion link pick and the scoreboard read-modify-write at about +75 ps.
At 800 MHz the worst setup path of the block is the fabric's, +252.2 ps,
which does not depend on the core period. Hold at FF is +0.8 ps in func
mode, from the ring's skid register into ring bank 0's write data, and
it is at or above 0 at every corner in
both modes.

Under the grid as planned, rebuilt on the final netlist and placement, the
drop is 4.716% on VDD and 3.890% on VSS at 1.0 GHz, and 3.800% and 3.133% at
800 MHz (``make ir-before``); the maps of both grids are drawn on one scale
for each grade.

The SLVT share by floorplan region (``make vt-regions``) is listed below.

::

    region         cells   SLVT  SLVT %  of all SLVT %
    west            5862    548    9.35            5.1
    scoreboard     24143   4058   16.81           38.1
    corridor        6053    687   11.35            6.4
    window         47573   5021   10.55           47.1
    east            4282    343    8.01            3.2
    all            87913  10657   12.12          100.0

6 Failed or not checked
=======================

* DRC: 40 of the 325 windows were never checked, most of them over the ring
  banks and the corridor (columns 9 to 11): (column, row) 6,0 9,0 9,1 5,2
  9,2 10,2 11,2 8,3 9,3 10,3 11,3 22,3 10,4 11,4 7,5 10,5 11,5 22,5 9,6
  10,6 11,6 12,6 5,7 7,7 10,7 11,7 5,8 7,8 9,8 10,8 11,8 23,8 7,9 10,9
  11,9 2,10 9,10 10,10 11,10 16,12. Four of the 16 planned seeds were
  stopped for time. The router reported 0 violations over the whole design.
* Global route: one gcell edge beside scoreboard bank 2 is one track over
  (17 of 16), handed to the detailed router. The target of no overflow is
  not met.
* Hold at FF is +0.8 ps in func mode (the ring's skid register into ring
  bank 0's write data), thinner than release 1.3's +1.3 ps.
* Plan review finding S3: no timing with a heavier derate of the SRAMs'
  typical-only views was run, and S6's split of the ideal top layers into
  metal and vias was not run. Every figure through a macro is an estimate.
* The what-if drops of runs 28 to 31 were read on run 27's placement and a
  larger die; the release figures are sign-off's on the release database.
* The recovery targets (instances, polarity inverters, sustained cell power)
  stay open in ``signoff/pending`` with this database's figures.
