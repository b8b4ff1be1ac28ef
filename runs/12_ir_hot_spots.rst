==========================
Run 19: IR drop hot spots
==========================

1 Hot spot
==========

On run 18 every point over 2.2% of 0.7 V lay on VDD, in the north-west
quarter of the die (x 0 to 40 um, y 60 to 120 um). The mean drop there was
11 to 14 mV in every 10 um square, a plateau rather than a peak: the nearest
VDD bumps are at (25, 25) and (75, 75) um, 50 um and more away, and the
current of four scoreboard banks and their logic climbs the M9 and M7 straps
from the bump at (25, 25). The worst point was bank 4's register file
(15.83 mV, 2.262%), and the worst clock buffer 15.31 mV.

2 Attempts
==========

Three changes were tried on the netlist of run 18, each through the whole
flow. IR is sign-off's static analysis (``--only power,ir``).

19a spaces every clock buffer by four free sites on both sides in the
clock-tree stage. The worst point stayed where it was (2.263%), and as many
instances stood above 14 mV as before, because the drop there does not come
from buffers packed side by side.

19b adds M7 straps over the register-file banks at 2.7 um, twice the core's
density, through their macro grid. Over the scoreboard columns the straps
then conduct a third more current north, and VDD fell to 2.160%. Both
changes are kept (commit 9015497).

19c doubled M7 over the whole core instead. The global route then left one
gcell edge over capacity beside scoreboard bank 2 and the setup slack after
repair fell from +68.8 to +29.1 ps, because the straps took the tracks of
the scoreboard and window nets. The flow stopped at global route, and its IR
was not measured. A grid over the strip west of bank 4 through the bank's
macro grid could not be built either: a macro grid may not reach over rows
(PDN-0008).

3 Results
=========

The figures of 19a and 19b are on the old virus, averaged over the whole
bench run. The last column is run 19's database with the virus that keeps
every bank busy, averaged over the virus window alone (102.99 mW in all).

=========================  ==========  ==========  ==========  ============
figure                     run 18      19a         19b         19b, new
                                                               virus
=========================  ==========  ==========  ==========  ============
VDD drop                   2.262%      2.263%      2.160%      2.249%
VDD worst point            bank 4      bank 4      bank 4      clock buffer
                           regfile     regfile     regfile     (13.3, 93.7)
VSS drop                   1.987%      1.978%      1.980%      2.094%
setup WNS (flow, SS)       +73.2 ps    +85.9 ps    +83.6 ps    same database
hold WNS (flow, FF)        +8.5 ps     +8.4 ps     +8.1 ps
core clock skew            31.8 ps     31.9 ps     39.5 ps
overflow, router faults    0, 0        0, 0        0, 0
=========================  ==========  ==========  ==========  ============

The VDD drop of the release database on the new virus stays above the 2.2%
aim and below the 2.4% limit. What limits it is the distance from the
north-west scoreboard rows to the VDD bumps of the 50 um array, which starts
at (25, 25) um and so puts no VDD bump north of y = 75 um in the west half.
A VDD bump there, or the array moved by half a pitch, is the next step, and
it lies with the chip's bump plan.

4 Not checked
=============

19a and 19b were not signed off whole; the release run (run 20) is. The
core clock skew of 19b (39.5 ps) is within the 40 ps target by 0.5 ps.
