=========================================
Runs 17 and 18: scan order and ring select
=========================================

1 Hold buffers and scan order
=============================

Run 16 held 14,333 hold buffers, 9,678 of them on SI pins. The chains were
stitched by location after global placement, before the trees, so chain
neighbours often sat on different gated branches. Their clock paths then
share little, and the 5% derates on some 300 ps of insertion delay left the
QN to SI paths short of hold.

Run 17 (commit 4f6de63) stitches the chains again in the clock-tree stage,
in the order of a depth-first walk through each tree, so that neighbours
share a leaf buffer or the deepest branch two leaves share. The walk is cut
into 15 core chains and one fabric chain. On run 16's tree, before repair,
SI pins missing hold fell from 1,949 to 20 (``scripts/hold_buffers.tcl``
and a hold report with ``scan_en`` free). The clock-tree stage then inserted
4,871 hold buffers, against 11,610 in run 16.

The hold buffers of each final database are counted below by the class of
endpoint they serve (``make hold-buffers``). Port hold budgets were left as
they are, so the buffers on D pins from ports stay.

======================  ==========  ==========  ==========
class                   run 16      run 17      run 18
======================  ==========  ==========  ==========
SI                      9,678       302         263
D from a port           2,623       2,503       2,696
D internal              169         379         476
SRAM input              975         1,192       1,004
output port             257         536         171
shared with logic       631         947         543
total                   14,333      5,859       5,153
placed instances        99,722      91,189      90,620
======================  ==========  ==========  ==========

The instance counts leave out taps, fill and decap cells. Run 17's core
clock skew came out at 54.4 ps by the clock report, against the 40 ps
target; run 18's placement gave 31.8 ps.

2 Global route overflow
=======================

Run 17 left three gcell edges one track over after repair, at the same
places as run 16, so the hold buffers were not their cause:

::

    bbox = (117.9900, 14.8200) - (118.5600, 15.3900)   capacity:22 usage:23
    bbox = (118.5600, 16.5300) - (119.1300, 17.1000)   capacity:25 usage:24
    bbox = (85.5000, 18.8100) - (86.0700, 19.3800)     capacity:24 usage:25

All three lie below the south corners of the ring pair, on M2 and M4. The
nets through them included ring read data (``rd_out`` of both banks), and
the 2-to-1 cells that select between the banks sat at 117 to 119 um,
16 to 17.5 um, under the east bank's south-east corner. Of the west bank's
read nets, whose pins face west, most ran round its south-west corner and
along the channel under the pair to that cluster.

Run 18 (commit 896747b) places the cells that read the ring data in a region
8 x 40 um east of the ring pair at mid height. The crossing nets then go over
the banks on M6. The first global route ends with 0 overflow, and so does the
route after repair. The route stage now fails on any overflow
(``ROUTE_OVERFLOW_ALLOWED`` 0).

Other trials on run 17's tree, each a first global route alone, are listed
for the record. None was kept, because each changed a layer's reserve for the
whole die.

===============================  =====================
trial                            overflowed edges
===============================  =====================
reserve M2-M4 0.20 (kept)        3
M4 0.15                          0
M2-M4 0.15                       2
M6 0.0                           0 (1 on run 16's tree)
M6 0.05                          3
===============================  =====================

A lower density in the channels under the ring banks (0.40 for 0.50) was
also tried; global placement could not fit the other cells (GPL-0301).

3 Results
=========

Setup and hold are the flow's own figures at SS and FF after the ECO stage.
IR is sign-off's static analysis of the old virus activity (``--only ir``).

===============================  ===========  ===========  ===========
figure                           run 16       run 17       run 18
===============================  ===========  ===========  ===========
setup WNS (flow)                 +98.8 (1)    +71.7 ps     +73.2 ps
hold WNS (flow)                  +4.9 (1)     +8.4 ps      +8.5 ps
global route overflow markers    3            3            0
router violations                0            0            0
VDD drop                         2.354%       2.248%       2.262%
VSS drop                         1.782%       1.797%       1.987%
===============================  ===========  ===========  ===========

(1) Sign-off's figures of the whole run 16.

Run 18's worst VDD point is the register file of scoreboard bank 4
(15.83 mV). The worst VSS point moved to the cells beside bank 6's north
edge (63.6, 98.8 um). Both are below the 2.4% limit; VDD stays above the
2.2% aim, which runs 19a and 19b address.
