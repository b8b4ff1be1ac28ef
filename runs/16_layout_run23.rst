=================================
Run 23: link caps and bank gaps
=================================

1 Cause
=======

CI's floorplan check failed on release 1.2 (run 22): the east link region
was placed at 60.4% of its free area, over the plan's band of 50 to 60%,
because the RVT ``BUFx4`` port buffers and repair add about 12 points to
the link regions after global placement. Commit 4ceaf0a lowers the link
regions' density cap in global placement from 48% to 46% and raises the
window's from 54% to 55% (plan, section 8.2).

With those caps alone the global route left four gcell edges a track over
at the edges of scoreboard bank 2. The nets across them ran from logic in
the gap between the backs of banks 1 and 2 to the pins of bank 2 and to the
channel east of it, over the bank, where M6 is the one horizontal layer.
A 50% density cap over that gap (and the one between banks 5 and 6) cleared
them.

2 Trials
========

The trials below started from run 22's synthesis. Skew is the clock
report's core skew at SS.

=====  ===========================================  ========  ========  ==========================
trial  change                                       markers   skew      result
=====  ===========================================  ========  ========  ==========================
23a    east link cap 47% alone                      2         42.4 ps   west links at 60.1%
23b    23a with the window cap at 55%               1         37.7 ps   west links at 60.1%
23c    link caps 46%, window 55%                    4         35.7 ps   edges over at bank 2
23d    23c with the 50% caps between bank backs     0         45.2 ps   flow of run 23
23e    23d with the window cap at 54%               1         44.0 ps   edge over at bank 1
23f    23d with a tree skew bound of 24 to 27 ps    3         35.2 ps   edges over at ring bank 0
=====  ===========================================  ========  ========  ==========================

The markers of 23f lie at the south-west corner of ring bank 0, on nets
from the scoreboard banks' report registers to the window logic, which the
repair buffers at both sides of the ring banks at the height of their south
edge. A full global route of the repaired netlist, more rounds, a lower
reserve on M5 to M7 and routing without critical nets all left the same
one to four edges over in diagnostic runs on the stopped trials.

3 Sign-off
==========

``make signoff`` ran from an empty ``build/`` in a clean clone of 4ceaf0a.
The sign-off run ended:

::

    PASS  slack        33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS fayalite_cp: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

Every own check passed except the clock report:

::

    core_clk: 16457 registers, latency 268.6 to 313.8 ps, mean 288.5 ps
    MISS  core_clk skew 45.2 ps (target 40 ps)
    pass  core_clk insertion delay 313.8 ps (target 350 ps)
    pass  fab_clk skew 11.3 ps (target 25 ps)

so ``make signoff`` exited with 1 and the layout is not signed off
(``core_skew`` in ``signoff/pending``). ``signoff run --release`` and the
further DRC seeds were not run on this layout. CI (``bash .ci/run``) from a
clean clone of 4ceaf0a with an empty ``HOME`` passed all 6 steps in 20
minutes, its floorplan check included.

4 Before and after
==================

The figures of run 23 are set against run 22 below.

==========================================  ==============  ==============
figure                                      run 22          run 23
==========================================  ==============  ==============
region west / east, placement               59.8 / 60.4%    58.9 / 58.9%
region scoreboard / window, placement       57.7 / 58.2%    55.0 / 59.9%
global route overflow markers               0               0
core setup, func, SS                        +101.3 ps       +123.7 ps
hold, func, FF / SS / TT                    +1.3 / +13.2    +0.9 / +7.2
                                            / +6.3 ps       / +5.0 ps
hold, shift, FF                             +1.4 ps         +2.7 ps
core skew, insertion (clock report, SS)     36.6, 312.3 ps  45.2, 313.8 ps
fabric skew (clock report, SS)              21.1 ps         11.3 ps
SRAM clock pins (clock report, SS)          279.8-310.8 ps  264.8-293.8 ps
VDD / VSS drop at virus power               2.247 / 2.036%  2.266 / 1.707%
virus / sustained total                     102.29 / 85.32  102.0 / 85.05
                                            mW              mW
virus / sustained cells                     27.63 / 23.74   27.34 / 23.47
                                            mW              mW
SLVT share, final                           2.37%           2.82%
cell area, final                            13,979 um2      13,961 um2
wire length                                 951,156 um      959,663 um
placed instances                            86,971          86,541
hold buffers                                2,177           1,457
polarity inverters, final                   7,984           8,050
==========================================  ==============  ==============

The hold buffers of run 23 serve D pins fed from ports (901), internal D
pins (167), SI pins (78), SRAM inputs (252) and shared nets (59), and no
output port. The virus draws 16.5% more cell power than the sustained
workload.

5 Failed or not checked
=======================

* The core skew misses the plan's 40 ps (``core_skew``).
* Hold at FF is met by 0.9 ps, from the ring's skid register into a ring
  bank's write data.
* ``signoff run --release``, ``make handoff`` and the further DRC seeds
  were not run on this layout, so release 1.2 stays run 22's database.
