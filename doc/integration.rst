==================================
fayalite_cp integration notes
==================================

fayalite_cp is the task-descriptor command processor of one compute cluster.
Each cluster has one copy, between the host stream, eight engines (dma0,
dma1, mtx0 to mtx3, vec0, vec1) and the global buffer's activation bus, which
passes through it from north to south. These notes give the rules that the
chip and the neighbouring blocks must keep. Formats, handshakes and cycle
timing are in the fayalite_cp interface specification.

1 Block
=======

The block is one flat level in ASAP7, 248.4 x 124.2 um, with twelve SRAM
macros. It comes in two speed grades, 1.0 GHz and 800 MHz, which are timed
on one database (section 2). Its regions and macro placement are in the
Fayalite-cp plan (section 8). Signals are routed on M1 to M7, and M8 and M9
carry the supply straps only, so chip-level signals must not be routed over
the block on M8 or M9. The outline and the pins are fixed, and the pins do not move when the
layout inside the block is redone.

2 Clocks
========

The block has two clocks, listed below. They are asynchronous to each other
and no signal crosses between them, so the chip needs no phase or frequency
relation between them. Every SDC view declares them as asynchronous clock
groups (``set_clock_groups -asynchronous``), in the functional and the shift
mode of both grades.

==========  =============  =============  ==========  =================  ===================
clock       1.0 GHz grade  800 MHz grade  scan shift  uncertainty (ps)   reaches
==========  =============  =============  ==========  =================  ===================
core_clk    1.0 GHz        800 MHz        100 MHz     30 setup, 10 hold  everything else
fab_clk     1.0 GHz        1.0 GHz        100 MHz     25 setup, 10 hold  pass-through stages
==========  =============  =============  ==========  =================  ===================

The grades differ in the core clock period alone. Both are timed on one
database, which is built for 1.0 GHz and signed off at each grade's period
under a configuration of its own, as the table below gives. Each
configuration takes its limits from the file of the same name ending in
``.limits.toml``. The chip uses the same views at either grade, except for
the SDC (section 8).

=======  ===============  =================================
grade    core_clk period  sign-off configuration
=======  ===============  =================================
1.0 GHz  1.0 ns           ``signoff/fayalite_cp_1ghz.toml``
800 MHz  1.25 ns          ``signoff/fayalite_cp.toml``
=======  ===============  =================================

In scan shift both clocks come from the tester with ``scan_en`` high. Each
clock has its own tree inside the block. The port budgets of section 5 are
taken against the clock at a register near the mean insertion delay of its
tree, not at the clock pin. The chip's clock tree must therefore take each
clock pin as a sink with that insertion delay (section 10), so that the
neighbours' registers are clocked together with the block's. Both grades
share one clock tree, so the insertion delay does not depend on the grade.

3 Resets
========

Each reset is asynchronous at its pin and passes a two-flop synchronizer in
its own domain, so the chip may assert and release it at any time. A reset of
one domain leaves the other running. The minimum length of each reset is
listed below, and the cycles in which the ports are quiet after it are given
in the interface specification (sections 11.1 and 11.2).

================  ==========================  ===================================
reset             minimum low time            effect
================  ==========================  ===================================
``core_rst_n``    16 ``core_clk`` edges       Discards every task, tag, in-flight
                  (16 ns at 1.0 GHz, 20 ns    row, completion and credit, restores
                  at 800 MHz)                 the credit limits and ring bounds,
                                              clears the scoreboard, and keeps
                                              ``host_ready`` and every
                                              ``ENG_done_ready`` low until the
                                              clearing ends. The pass-through
                                              keeps running.
``fab_rst_n``     16 ``fab_clk`` edges        Empties the pass-through stages and
                  (16 ns at both grades)      holds ``fab_out_valid`` low until new
                                              words reach it. The core keeps
                                              running.
================  ==========================  ===================================

The path from each reset pin to the first stage of its synchronizer is held
within one period of its clock by a maximum delay, and has no hold check,
because the input is asynchronous. The bound on ``core_rst_n`` is 1,000 ps in
the views of the 1.0 GHz grade and 1,250 ps in those of the 800 MHz grade,
and the bound on ``fab_rst_n`` is 1,000 ps in both.

4 Neighbours
============

4.1 Engines
-----------

The engines and their link ends must be reset with ``core_rst_n``. A core
reset discards every tag, in-flight row and credit in the block, so an engine
that keeps running would return completions and credits for tasks that the
block no longer knows. The block drops such completions and excess credits
and reports them (interface specification, sections 3.2 and 8), but a stale
completion whose tag has been allocated again would be taken as the new
task's completion. Only a common reset prevents that.

An engine may return a task's credit before or after that task's completion.
A configuration barrier waits until every engine has returned all its
credits, so an engine that keeps a credit back holds up every configuration
packet.

An engine takes a task word whenever ``ENG_task_valid`` is high, because the
block sends only against a credit that the engine has granted. The completion
link is a valid/ready stream on which the engine must hold its word until
``ENG_done_ready`` is high.

4.2 Host and response streams
-----------------------------

The host stream is a valid/ready stream of 128-bit words. The host may offer
a word at any time and must hold it until ``host_ready`` is high.

``resp_ready`` has a latency of two cycles, because the block registers it
before use. The receiver must still take two words after it lowers
``resp_ready``, so its buffer needs two entries beyond what its own flow
control would need.

4.3 Pass-through
----------------

The activation bus enters on the north edge (``fab_in_valid``,
``fab_in_data``) and leaves on the south edge (``fab_out_valid``,
``fab_out_data``) exactly two ``fab_clk`` cycles later. There is no flow
control, and the data pins hold their value while the valid bit is low.

Each ``fab_in_data[i]`` on the north edge lies directly above
``fab_out_data[i]`` on the south edge, at the same x, and ``fab_in_valid``
lies above ``fab_out_valid``, so that the blocks above and below connect
straight through. The floorplan check of the flow fails if any of these 513
pairs is apart by more than 1 nm.

5 Port timing budgets
=====================

Every port is registered at the boundary, with at most a buffer between the
pin and its flop. ``host_ready`` and every ``ENG_done_ready`` are their flop
masked by the synchronized core reset in one AND gate, so that they fall one
edge sooner in a reset. ``fab_in_valid`` also drives the enables of the eight
clock gates of the first pass-through stage, whose latches are its first
timing point. The budget is the part of the cycle left to the
neighbouring block, counted from the clock at the reference register of
section 2. For an input it covers the neighbour's clock to output and the
wire up to the pin, and for an output the wire from the pin and the
neighbour's setup time. Every data port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, and with input and output
minimum delays of 0.

The budgets in the functional mode are listed below. They are the same in
picoseconds at both grades, so at 1.0 GHz the block keeps 250 ps less of each
core cycle for itself and the neighbours keep what they had at 800 MHz.

=============================  ========  =================  =================  ======
interface                      clock     period at 1.0 GHz  period at 800 MHz  budget
=============================  ========  =================  =================  ======
host stream, response stream   core_clk  1,000 ps           1,250 ps           560 ps
mtx0 to mtx3 links             core_clk  1,000 ps           1,250 ps           500 ps
dma0, dma1, vec0, vec1 links   core_clk  1,000 ps           1,250 ps           620 ps
pass-through in and out        fab_clk   1,000 ps           1,000 ps           500 ps
scan chains of core flops      core_clk  1,000 ps           1,250 ps           560 ps
scan chains of fabric flops    fab_clk   1,000 ps           1,000 ps           560 ps
=============================  ========  =================  =================  ======

The matrix engines sit next to the block, which is why their budget is the
tightest. In the functional mode ``scan_en`` must be held low. In scan shift
every data port has a budget of 3,000 ps of the 10 ns period, against the
clock of its own domain. The SDC views name the clock of each ``scan_in`` and
``scan_out`` bit.

Each grade has an SDC view for each mode and corner, as the table below
gives, with CORNER one of ``SS``, ``TT`` and ``FF``. The port delays are the
same in all twelve. Each view counts them from the register nearest the mean
clock arrival at its own corner, which is the one that sign-off timed the
budgets against there, so chip-level timing reads at each corner that
corner's view beside its Liberty model and SPEF. The views of the two grades
differ in the core clock period and in the bound on ``core_rst_n``
(section 3), which follows it.

=======  =========================================  ==========================================
grade    functional mode                            scan shift
=======  =========================================  ==========================================
1.0 GHz  ``fayalite_cp_1ghz_func_CORNER.sdc``       ``fayalite_cp_1ghz_shift_CORNER.sdc``
800 MHz  ``fayalite_cp_800mhz_func_CORNER.sdc``     ``fayalite_cp_800mhz_shift_CORNER.sdc``
=======  =========================================  ==========================================

6 Pins
======

6.1 Placement
-------------

The pins of each interface stay on one edge, as listed below. North and south
pins are on M5 at a pitch of two tracks (0.096 um) unless stated. East and
west pins alternate between M4 and M6, each on a track of its layer, 0.18 um
apart on average (0.132 to 0.228 um).

=============================  =====  =======  ===================================
interface                      edge   pins     position (um)
=============================  =====  =======  ===================================
host stream                    north  130      x 41.676 to 54.060
``core_rst_n``, ``core_clk``   north  2        x 75.852 and 76.236
pass-through in                north  513      x 78.060 to 127.212, bit 0 at the
                                               west end, the valid bit at the
                                               east end
``fab_clk``, ``fab_rst_n``     north  2        x 129.036 and 129.420
response stream                north  66       x 175.836 to 182.076
scan                           south  33       x 44.796 to 50.940, pitch 0.192
pass-through out               south  513      below the matching input pins
dma0, dma1, vec0, vec1 links   west   4 x 164  y 120.972 to 3.280, one engine
                                               after another from north to south
mtx0 to mtx3 links             east   4 x 164  y 120.972 to 3.280, one engine
                                               after another from north to south
=============================  =====  =======  ===================================

The edges hold 713 pins north, 546 south, 656 west and 656 east. Within an
engine's group the pins run in the order ``task_valid``, ``task_data[0]`` to
``[127]``, ``task_credit``, ``done_valid``, ``done_data[0]`` to ``[31]`` and
``done_ready``.

6.2 Pin order files
-------------------

The pin order of each edge is delivered as a file for the neighbour on that
edge, generated from the final DEF by ``scripts/pin_order.py`` and kept in
``doc/pins``. Scan pins are in the south file and the clock and reset pins in
the north file. North and south pins are numbered from west to east, east and
west pins from north to south. The columns are listed below.

==============  ===============================================================
column          content
==============  ===============================================================
``port``        port name, bus bits as ``name[i]``
``direction``   ``input`` or ``output``, seen from the block
``edge``        ``north``, ``south``, ``east`` or ``west``
``order``       position along the edge, from 1
``x_um``        x of the pin centre, from the lower-left corner of the block
``y_um``        y of the pin centre
``layer``       metal layer of the pin
``width_um``    width of the pin along the edge
==============  ===============================================================

``make pin-order`` rewrites the files from the current final DEF, and
``make handoff`` fails if they differ from it.

7 Supplies, bumps and IR drop
=============================

The block has one supply pair, VDD and VSS, at 0.7 V nominal. It is fed only
from bumps on a 50 um array at (25 + 50i, 25 + 50j) um from the lower-left
corner of the block, VDD where i + j is even and VSS where it is odd. Each
bump is a 16 um pad on the M9 straps, wholly inside the block. The
248.4 x 124.2 um outline holds ten sites, written by the flow to
``bumps.csv`` and listed below. The sites and pads are those of release 1.3.

=====  =====  ==========  ======
i      j      site (um)   rail
=====  =====  ==========  ======
0      0      25, 25      VDD
1      0      75, 25      VSS
2      0      125, 25     VDD
3      0      175, 25     VSS
4      0      225, 25     VDD
0      1      25, 75      VSS
1      1      75, 75      VDD
2      1      125, 75     VSS
3      1      175, 75     VDD
4      1      225, 75     VSS
=====  =====  ==========  ======

The grid inside the block is denser than in release 1.3, so that the drop
at 1.0 GHz stays within its bar. Its straps above M5 are listed below. Each
pitch is that of one net, and the other net lies half a pitch on.

=========  ==========================================================
layer      straps
=========  ==========================================================
M8, M9     2.0 um wide, every 6.0 um
M7         every 2.7 um
M6         every 2.7 um west of the ring banks, every 5.4 um elsewhere
=========  ==========================================================

The IR analysis feeds each rail at points along the M9 straps that each pad
covers. The pads have not moved, but the straps under them have, so these
feed points differ from those of release 1.3.

The static drop from the supply to any cell must stay within 3% of 0.7 V
(21 mV) per rail at 1.25 times the block's power-virus power. The block's own
share is its drop from its bumps, which static analysis gives in proportion to
the current. Sign-off holds it within 2.4% of 0.7 V (16.8 mV, or 21 mV at
1.25 times the current) per rail at the virus power of each grade. The
package and the chip grid above the bumps must hold the rest at the same
current. The virus power and its current are higher at 1.0 GHz, so the
drop, the current and the share left to the chip depend on the grade
(section 10).

Sign-off adds to the virus power an estimate of each SRAM macro's power with
the macro accessed in every cycle (section 9). The energy of an access stays
the same, so the estimates of the 1.0 GHz grade are 1.25 times those of the
800 MHz grade, as listed below for each macro and for the twelve together.

==========================  =====  ============  ============
macro                       count  1.0 GHz (mW)  800 MHz (mW)
==========================  =====  ============  ============
``fakeram_256x128``         2      3.75          3.0
``fakeregfile_128x64``      8      2.5           2.0
``fakeregfile_64x64``       2      1.875         1.5
all macros                  12     31.25         25.0
==========================  =====  ============  ============

8 Views
=======

``make views`` writes the views of the final database into ``build/views``,
and ``make handoff`` runs it and collects the hand-off into
``build/handoff``. Both grades are one database, so the layout, the netlist,
the Liberty models and the parasitics are one set. The Liberty models hold at
both grades, because their arcs do not depend on the clock period. They are
written without the port drivers, which the timing model would otherwise
count into every arc. The SDC views are written by the layout tool from the
project's constraints, one for each grade, mode and corner (section 5), with
every port delay resolved against its reference register, so they need none
of the helpers that the source constraints call. Each is written after the
grade's sign-off run, on that run's parasitics of its corner, and ``make
sdc-references`` holds it to the constraints that sign-off read there: the
same clock for every port delay, and a reference register whose clock
latency in sign-off's timing is within 0.1 ps of sign-off's own. Many
registers lie within a fraction of a picosecond of the mean, so the two can
name different registers. Timing, power and IR come from
each grade's own sign-off run, in a folder named after the grade (``1ghz``
or ``800mhz``). The hand-off folder contains the files below.

===============================  ================================================
entry                            content
===============================  ================================================
``layout``                       GDS, abstract LEF, bump sites
``netlist``                      Verilog netlist without tap, fill and decap
                                 cells
``liberty``                      timing models at SS, TT and FF, for both
                                 grades
``parasitics``                   SPEF at SS, TT and FF of the one database
``constraints``                  the twelve SDC views of section 5
``power``                        activity of each grade's power-virus run, its
                                 summary and the split of the SRAM power
                                 (``macro_power.rst``), in ``power/1ghz`` and
                                 ``power/800mhz``
``timing``                       worst paths, limit reports and slack table of
                                 both modes at every corner, from each grade's
                                 sign-off run, in ``timing/1ghz`` and
                                 ``timing/800mhz``, and a table of the worst
                                 setup and hold slack of both grades
                                 (``timing/summary.tsv``)
``ir``                           voltage and current of both rails with their
                                 logs, and the IR maps of the grid before and
                                 after its last change (``ir_before_1ghz.png``
                                 and ``ir_after_1ghz.png``, and the same for
                                 ``800mhz``), in ``ir/1ghz`` and ``ir/800mhz``
``pins``                         pin order of each edge (section 6.2)
``signoff_report_1ghz.json``     report of the 1.0 GHz sign-off run
``signoff_report_800mhz.json``   report of the 800 MHz sign-off run
``MANIFEST``                     verdict of both sign-off runs, checksum of the
                                 final DEF against each signed-off one, and the
                                 size and SHA-256 of every file
===============================  ================================================

The target stops if a file is missing, if one of the SDC views lacks the
clock groups of section 2, or if the pin order files differ from the final
DEF. It takes both sign-off runs as they stand and records their verdicts in
the manifest.

9 Estimates
===========

The SRAM macros (fakeram and fakeregfile) have a typical timing view only,
which is used at every corner with twice the cell derate (10%). Every path
into or out of an SRAM and every Liberty arc that passes a macro are
therefore estimates.

The SRAM power that sign-off counts is the sum of two parts: the power of
each macro's Liberty view at the simulated activity, which is mostly the
internal power of its clock pins in the cycles in which each port is enabled,
and the grade's estimate for the macro accessed in every cycle (section 7),
which sign-off adds on top. The estimates already cover the access power, so
the SRAM power and the IR drop are pessimistic by the Liberty part. The split
of each grade is given in ``power/1ghz/macro_power.rst`` and
``power/800mhz/macro_power.rst`` of the hand-off.

The kit has one set of extraction rules, so the three SPEF files are the
same and the corners differ in their cell libraries only. The Liberty views
are timed on the layout tool's own extraction, not on the sign-off SPEF.

10 Figures
==========

The measured figures of release 2.0, among them slack, clock insertion delay,
virus power, drop and current, are given for each grade in the table of
targets and results of the README (section 2). The hand-off holds them in
each grade's sign-off report and in its timing and IR files (section 8).

The package and the chip grid above the block's bumps may drop only what the
block leaves of the 3% at 1.25 times the virus power, at the current of the
grade in use. On release 1.3's grid the drop was worst in the north-west
scoreboard rows at both clocks (Fayalite-cp plan, section 17.4), and no bump
lies north of y = 75 um. A VDD bump in the north-west of the block would
lower the block's own drop most (run 19).

11 Open items
=============

The items below were open at release 1.3. They are kept, with their figures,
beside the sign-off configurations, and the README gives their state and
figures for the current release (section 1).

======================  ======================================================
item                    state
======================  ======================================================
virus lanes             Both wake lanes cannot be busy in every cycle at one
                        dispatch a cycle. The virus pairs its completions,
                        which can come two at a time in at most 50.2% of its
                        cycles, and it holds 21 of the 24 window entries
                        valid, the most that one grant a cycle leaves.
gate enable mutant      One control mutant, of a clock-gate enable in
                        scoreboard bank 7, survives. A proof on the whole RTL
                        (``make proof``) shows that the state in which it
                        differs never follows a reset.
SRAM gate mutants       Mutants of the SRAM clock gates that only clock an
                        idle macro pass the bench. They change power, not
                        function.
polarity inverters      The inverters that restore a flop's output polarity
                        stay above the target of half of run 21's 7,884.
placed instances        Above the target of 81,400.
sustained cell power    Above the target of 21.9 mW, while the whole
                        sustained power meets its target.
======================  ======================================================

12 Release 1.3
==============

Release 1.3 refuses configuration packets whose reserved bits are not 0
(interface specification, section 6). Host software that leaves any of
bits 121:32, or bits 15:9 and 31:25 of a ring bounds packet, set must clear
them, because such a packet is now answered with a configuration error and
changes nothing.

The change was made as an ECO on release 1.2's routed database, so nothing
changed at the boundary. The ports, pin shapes, pin order, outline, bump
sites, supply grid on M8 and M9 and the clock tree were those of release 1.2,
which the ECO's sign-off checked against release 1.2's DEF. The abstract LEF
and the pin order files are therefore unchanged. The netlist, the GDS, the
SPEF, the Liberty views and the timing reports are new: the ECO added 102
cells, removed 60, moved none and routed 408 nets again. The hand-off of
release 1.3 held the views and the sign-off reports of the ECO database, and
its manifest named that database's DEF.

The main figures of the release 1.3 sign-off (run 25) are listed below
against those of release 1.2 (run 24).

==========================================  ============  ============
figure                                      run 24        run 25
==========================================  ============  ============
placed instances                            86,392        86,434
worst setup slack, func, SS                 +127.0 ps     +127.0 ps
worst hold slack, func, FF                  +1.1 ps       +1.3 ps
worst hold slack, shift, FF                 +1.8 ps       +1.5 ps
power-virus power, TT                       102.21 mW     102.23 mW
VDD drop, at virus power                    2.261%        2.261%
port register skew to the mean, SS          18.3 ps       18.3 ps
==========================================  ============  ============

13 Release 2.0
==============

Release 2.0 adds the 1.0 GHz grade beside the 800 MHz one (section 2). Both
are built from one new database, so the GDS, netlist, Liberty views, SPEF and
timing reports are new.

Nothing changes at the pins. The outline, ports, pin shapes and layers, and
with them the abstract LEF, the pin order files and the bump sites, are those
of release 1.3. The constraints now come as one SDC view for each grade and
mode in place of one for each mode, and chip-level timing reads the pair of
the grade in use (section 5).

The rule that refuses configuration packets whose reserved bits are not 0,
made as an ECO in release 1.3, is part of the base design from release 2.0 on.
The rule itself is unchanged (interface specification, section 6), so host
software sees the behaviour of release 1.3.

14 Release 2.1
==============

Release 2.1 changes two rules of the interface specification. A pending
credit error now enters the response queue at the first edge at which the
queue has a free word, and the other sources wait while it is pending
(section 7), so it no longer waits behind responses that became due after
it or starves under a steady load. A ring of an odd number of words now
takes one word a cycle, as an even one does (section 3.1).

The block was laid out again from the changed RTL by the same floorplan,
pin and grid scripts. The outline, the ports, the pin order files and the
bump sites are those of release 2.0. The netlist, GDS, SPEF, Liberty views
and timing reports are new, and the constraints come as one SDC view for
each grade, mode and corner (section 5).
