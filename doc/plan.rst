==========================
Fayalite-cp plan
==========================

1 Design
========

fayalite_cp is the task-descriptor command processor of one compute cluster
of an inference accelerator. The host streams 128-bit task descriptors into a
512-entry ring. Decode takes one descriptor a cycle from the ring, looks up
its three buffers in a 2,048-entry version scoreboard and places the task in
an out-of-order issue window. An age-ordered select sends one ready task a
cycle to one of eight engines over a 128-bit credit link. Engines report
completion on 32-bit links, and the completion tags wake the waiting tasks. A
512-bit activation bus of the global buffer passes through the block from
north to south on its own clock, in two register stages.

The block is one flat level, ``fayalite_cp``, in ASAP7 at 800 MHz, with twelve
SRAM macros. The interface is specified in the interface specification
(fayalite_cp interface specification). This document gives the internal structure.

2 Clocks and resets
===================

The two clocks are asynchronous to each other and no signal crosses between
them. The fabric pipeline is a pass-through with no core control.

==========  ===========  ============  ==================  ====================
clock       func period  shift period  uncertainty (ps)    reaches
==========  ===========  ============  ==================  ====================
core_clk    1.25 ns      10 ns         30 setup, 10 hold   everything else
fab_clk     1.00 ns      10 ns         25 setup, 10 hold   fabric pipeline
==========  ===========  ============  ==================  ====================

Each reset passes a two-flop ``synchronizer`` in its own domain and resets the
control registers synchronously. No ASAP7 scan flop has an asynchronous reset.
Data registers behind a valid bit are not reset. The scoreboard banks keep
their contents through a reset, so after every core reset the ``scoreboard``
writes the empty entry into all 128 words of the eight banks in parallel.

3 Units
=======

The units are listed below, one module each. SRAMs, clock gates and
synchronizers sit behind the wrappers ``ring_bank``, ``scoreboard_bank``,
``payload_bank``, ``clock_gate`` and ``synchronizer``.

============  =================================================================
unit          function
============  =================================================================
host_port     host input register and skid, registered ready, configuration
              packet hold and barrier
ring          512 x 128 ring in two single-port banks interleaved by entry bit
              0, pointers over whole rows of both banks so that rings of any
              size alternate banks, write skid and 4-entry read prefetch
decode        format checks, tag and window entry allocation, in-flight row
              and payload write, lookup requests to the banks
scoreboard    eight bank pipelines: lookup queue, update pool, word select,
              read-modify-write with forwarding, initialization
inflight      tag-indexed rows of each task's buffers, dispatched bits, tag
              free pool
window        entries with wait tags and reader counts, two wake lanes
              compared against every entry, age matrix
select        one-cycle loop from eligible through oldest-first grant to
              clearing the entry, its age row and one engine credit
dispatch      payload read and per-engine output registers
completion    eight link registers, pick of two a cycle onto the wake lanes,
              null-task completions, update requests to the banks
response      8-entry response queue and registered output
fabric_pipe   two 513-bit register stages on fab_clk, gated by valid
============  =================================================================

4 Pipeline
==========

4.1 Decode and lookup
---------------------

Decode takes a descriptor from the ring prefetch, allocates a tag and a window
entry, writes the in-flight row and the payload at the window entry, and sends
one lookup request for each distinct buffer word of the task to that buffer's
bank. A request carries the window entry, the tag, the word address, and for
each of the two entries of the word the operation (read, write, or write with
own source) and its versions. A bank takes at most one request a cycle from
decode, so a task with two different words in one bank is decoded over two
cycles. Decode stalls when a bank's lookup queue is full or no tag or window
entry is free.

The window entry is held from decode. Lookup results are written into it as
they return, and it becomes eligible for select once every lookup of the task
has returned. Since every task between decode and select already sits in the
window, every wake is compared against it in every cycle.

4.2 Bank pipeline
-----------------

Each bank has a lookup queue of 4 requests in decode order and an update pool
of 8 slots. A completion's updates enter the pools one edge after its lane is
loaded. In each cycle the bank selects one word: an update from the pool if
there is one, picked round-robin, else the lookup at the head of the queue.
Every update in the pool for the selected word, and the head lookup if it
names the same word, are merged into that access. Since updates always go
first, a lookup is applied only after every update that entered the pool
before it, and the order among updates has no effect on the result.

The access runs in three stages, given below.

=======  ============================================================
stage    step
=======  ============================================================
select   word chosen, read address presented to the bank
modify   word read, forwarded from the previous access if that wrote
         the same word, updates applied and then the lookup, write-back
result   lookup result registered and sent to the window entry
=======  ============================================================

The write of one access lands at the same edge as the read of the next, so the
previous access's word is forwarded when both name the same word. A lookup
stays in its queue until the modify stage retires it, and the select stage
offers the request behind it. A write lookup that finds previous readers still
remaining is not applied and stays at the head of the queue; it takes the
request behind it back out of the select stage, which costs one cycle, and is
tried again when the bank has no update to serve.

Outstanding readers of a buffer hold either its latest version or the one
before, so bit 0 of a reader's version tells the two counts apart, and the
in-flight rows and lanes carry only that bit. A writer's completion clears the
pending writer when the recorded tag is its own, because a pending writer's
tag identifies its version.

4.3 Wakes
---------

Two wake lanes carry completed tasks. Each lane holds the tag and, for each of
the task's counted sources, the buffer id and version bit 0.

A window entry waits in three ways.

* On a tag, for a source's writer and for the old writer of the destination.
  A writer whose lane came before the lookup's select stage has its clear
  update in the pool, and that update is merged ahead of the lookup, so the
  lookup finds no pending writer. The bank compares the lanes seen in the
  select, modify and result stages against the writer tag it read, and the
  window compares every later lane. No tag-done vector is needed.
* On a count of previous readers, for the destination. While a writer waits
  for a drain, every completing task that names its buffer as a source reads
  the previous version, so the lanes are matched on the buffer id alone. The
  updates of lanes before the select stage are merged into the access that
  gives the count, the bank subtracts the matching lanes seen in the select,
  modify and result stages, and the window entry subtracts every later one.
  So every reader is counted exactly once, and a drain needs neither a bank
  read nor a lane of its own.
* On its lookups, until all have returned. The ready bit is a register that
  reads the stored pending bits, so the entry is ready in the second cycle
  after its last result arrives.

4.4 Select and dispatch
-----------------------

An entry is eligible when it waits on nothing and either its engine holds a
credit or it is a null task and the null-task queue (4 entries) has room for
it and for the grants of the two cycles before, which may still be on their
way to the queue. Select grants the oldest eligible entry, clears it
and its age row, and takes the credit in the same cycle. The payload is read
at the granted entry in the next cycle and the task word is registered into
the engine's output register in the cycle after. The entry returns to the
free list once its payload has been read, so that a refill never writes the
row that is being read.

4.5 Completion
--------------

Each link has an input register, which its pins load on every edge, and a
two-entry queue, so that ``done_ready`` is computed from registered state
only. Each cycle, two requests from the eight links and the null-task queue (4
entries) are picked round-robin onto the two lanes. They are accepted only if
every bank pool, counting its occupied slots and the updates of the lanes now
loaded, which enter at the next edge, keeps room for six more updates, and
both response registers are free. A response register is loaded at the same
edge as its lane, so no response of an accepted pair is left uncounted. Whether the tag is dispatched to that link is checked on
the in-flight rows of the two picked requests, and a completion that fails the
check is dropped and reported. A tag returns to the free pool by epoch: each
update carries one of two epoch bits, and the tags of an epoch are freed once
no update of that epoch remains in the lanes, the pools or the bank stages.

5 Memories
==========

The twelve macros are the platform's fakeram and fakeregfile views. Each sits
behind its wrapper (``ring_bank``, ``scoreboard_bank``, ``payload_bank``),
which holds the write and chip enables off in ``shift``. Each macro clock pin
is driven by a clock gate that the enable of its own port opens, so a port is
clocked only in the cycles in which it is accessed. These gates have their
test enable tied low, because the macros are in no scan chain, and the macro
clocks stay off in ``shift``. The scoreboard uses
the bit masks to write one entry of a word, and the payload banks write whole
words. The platform's fakeregfile model
has single-port pins that do not match its LEF, so the project writes its own
model of the two-port macros.

The macros are listed below.

==========  ======================  =====  =============  ==========  =======  ==========
use         macro                   count  size (um)      area (um2)  ports    clock pins
==========  ======================  =====  =============  ==========  =======  ==========
ring        ``fakeram_256x128``     2      16.72 x 84.00  1,404.5     1RW      1 each
scoreboard  ``fakeregfile_128x64``  8      8.36 x 33.60   280.9       1R, 1W   2 each
payload     ``fakeregfile_64x64``   2      8.36 x 28.00   234.1       1R, 1W   2 each
==========  ======================  =====  =============  ==========  =======  ==========

Together they take 2 x 1,404.5 + 8 x 280.9 + 2 x 234.1 = 5,524 um2 and have
22 clock pins. Every signal pin lies on M4 along one long edge (west in R0),
the supply pins are M4 stripes across the macro, and the obstruction covers
M1 to M4 over the whole macro.

Each macro has a single typical Liberty view (0.7 V, 25 C) with a flat 218 ps
clock to output and 50 ps setup and hold. There is no slow or fast view, so
the typical view is used at every corner with a 10% derate on the macro
cells, which gives 240 ps clock to output and 55 ps setup and hold. Every
timing and power figure that rests on these views is an estimate. With the
derate, logic after a macro read has 1,250 - 240 - 30 = 980 ps at SS before
the setup of its capture flop, and logic before a macro write has
1,250 - 55 - 30 = 1,165 ps less the launching flop's clock to output.

The macros have 1,584 switching inputs: 2 x 138 on the ring, 8 x 144 on the
scoreboard (masks included) and 2 x 78 on the payload, whose masks are tied
high. The 55 ps hold requirement needs about five hold buffers an input
(estimate), some 7,900 in all, placed within a few micrometres of the pins. The halos and channels of
section 8 leave room for them.

6 Latency and throughput
========================

6.1 Wake path
-------------

All three dependency kinds are released on the same path. A read-after-write
or write-after-write wait ends when a lane's tag matches the wait tag. A
write-after-read wait ends when the entry's count of previous readers reaches
zero, and the lane sources are subtracted from it in the same cycle as the
tag comparison. No wake passes through the scoreboard, so no bank or lane is
shared between a drain and a completion.

The work of each cycle on the path is given below. Edge 0 is the edge at
which the completion word is loaded into the link input register.

=====  ===============================  ==============================================
edge   register loaded                  work in the cycle before the edge
=====  ===============================  ==============================================
1      wake lane                        round-robin pick of two of eight links and
                                        the null-task queue, dispatched-tag check,
                                        in-flight row read (two read ports)
2      operand ready bits and reader    2 x 72 seven-bit tag comparisons and
       counts, update requests into     4 x 24 eleven-bit source id comparisons
       the bank pools                   at depth 24, count subtraction
3      grant, entry and age row         one-cycle select loop and credit update
       cleared, engine credit taken
4      payload macro read               granted entry to the macro read address
5      engine output register           macro clock to output, tag insert, wire to
                                        the link edge (980 ps, section 5)
=====  ===============================  ==============================================

The limit is seven edges, so every kind keeps two spare edges. They can take a
repeated lane register near the window or a stage on the west task links if
placement needs one. The select loop stays one cycle at every depth.

6.2 Bank rate
-------------

At one task a cycle, decode sends up to three lookups a cycle (one for each
distinct buffer word of the task), and completions bring on average three
updates a cycle, in bursts of up to six when both lanes are loaded. Each bank
performs one read-modify-write a cycle. With buffer ids spread evenly the
load is 6 / 8 = 0.75 of a bank's capacity, which leaves 25% for bursts, and
the lookup queues (4) and update pools (8) absorb them.

Each access serves every request for the selected word, decode lookups and
completion updates alike. This is what makes a shared buffer cheap. When
every task reads one weight buffer, its bank sees one lookup and one update of
the same word each cycle. Served apart they would need two accesses a cycle
and hold decode at 0.5 tasks a cycle. Merged, the oldest update in the pool
selects the word and the head lookup, which names the same word, joins the
access, so the bank spends exactly one access a cycle. This gives the
full-rate condition of the interface specification (section 5.5): on average
at most one distinct word a cycle in each bank.

The weight buffer's bank is then full, so the sustained workload places the
other two buffers of each task in two different banks of the other seven.
Those banks see (2 lookups + 2 updates) / 7 = 0.57 distinct words a cycle. The
run prints ``FIGURE sustained_tasks_per_cycle`` over its steady-state window,
and the specification's bar is 0.99. The ``hotbank`` run holds one bank above
the condition and checks that decode slows and no wake is lost.

6.3 Measured waits
------------------

Two waits have no limit of their own. The bench prints them as figures on
every run and no bar applies to them. The figures below are those of the
sign-off run.

=====================================  ========================================  ===============
case                                   figure                                    bench run
=====================================  ========================================  ===============
a released task whose lookup is        link register loaded at edge 20 at        ``+test=latency``
still in its bank                      worst, 0 edges after the later of the
                                       seven-edge limit and its lookup alone
a lookup of word 9 of bank 0 behind    15 edges longer than alone, with          ``+test=hotbank``
a weight stream in that bank           ``host_ready`` low for 7 edges and no
                                       dispatch for 14 edges
=====================================  ========================================  ===============

The second case follows from the merge rule of section 6.2. A bank that is
saturated by updates of one word serves a lookup of another word only when
the updates pause, which the sustained workload never causes.

7 Size
======

7.1 Flip-flops
--------------

The flops are counted from the units of section 3 at ``WINDOW_DEPTH`` 32. A
window entry holds the fields below.

===============================================================  ====
field                                                            bits
===============================================================  ====
valid, null task                                                 2
engine                                                           3
own tag                                                          7
wait tags (two source writers, old destination writer), valid    24
drain count: destination id 11, previous version 8, count 8      27
lookups outstanding                                              2
version error causes                                             3
total                                                            68
===============================================================  ====

An in-flight row holds 56 bits: two counted sources of 20 bits each (buffer id
11, version 8, counted 1), the destination id and writer bit (12), the engine
(3) and the notify bit. A lookup request holds 62 bits (window entry 6, tag 7,
word 7, and for each of the two entries of the word an operation 2, version 8,
own-source version 8 and operand slots 3). An update request holds 26 bits
(word 7, entry 1, kind 2, version or writer tag 8, completing tag 7, valid 1).
A wake lane holds 48 bits (valid, tag and two sources of 20 bits).

The flops by unit, all plan estimates, are listed below.

===================  ====================================================  ======
unit                 contents                                              flops
===================  ====================================================  ======
port registers       host input and skid 3 x 129, task outputs 8 x 129,        1,901
                     completion inputs and skids 8 x 66, response output
                     65, credits, readies
host_port, decode    barrier state, descriptor stage, tag and entry        154
ring                 write skid 129, prefetch 4 x 129, pointers 46         691
scoreboard           lookup queues 8 x 4 x 62, update pools 8 x 8 x 26,    4,552
                     forwarding 8 x 72, stage registers 8 x 40, init 8
inflight             rows 128 x 56, tag state 128 x 5                      7,808
window               entries 32 x 68, free vector 32                       2,208
age matrix           32 x 32                                               1,024
select, dispatch     credit counters and limits 8 x 8, grant and read      90
                     stage 26
completion           wake lanes 2 x 48, null-task queue 4 x 10             136
response             queue 8 x 64, pointers and credit-error flags 16      528
fabric_pipe          2 x 513                                               1,026
synchronizers        2 x 2                                                 4
total                                                                      20,122
===================  ====================================================  ======

The in-flight table and the scoreboard queues hold 61% of the flops. Both are
fixed by the 128 tags and the eight banks, so the window depth moves the size
less than the other choices do.

7.2 Instances and area
----------------------

The logic is estimated by unit. The two in-flight read ports are 128-input
selects of 56 bits, about 85 cells a bit each (9,500). The window has 192
seven-bit tag comparators (2 lanes x 3 tags x 32 entries) and 128 nineteen-bit
source comparators (2 lanes x 2 sources x 32 entries), count subtractors,
ready logic and the oldest-first select (8,600). The scoreboard's crossbar,
word select, merge and forwarding take about 6,600, and the other units
4,000. A buffer is counted at each of the 2,571 switching ports.

The estimate of instances and cell area, all plan estimates, is given below.

=====================================  =========  ===========  ==========
group                                  instances  um2 each     area (um2)
=====================================  =========  ===========  ==========
scan flops (``SDFHx1``)                20,100     0.365        7,330
logic                                  28,700     0.10 (mean)  2,870
port, hold, clock and repair buffers,  12,300     0.08 (mean)  980
clock gates
total                                  61,100                  11,180
=====================================  =========  ===========  ==========

This is about 61,000 placed instances and 11,200 um2 of cells, above the
requirements' estimate of 48,000 instances and 7,600 um2, and below the
specification's ceiling of 96,000 cells. The scan flops alone take 7,330 um2,
so the earlier area figure cannot hold with the tables that sections 3 and 4
require.

7.3 Window depth
----------------

A depth step adds 69 flops (entry and free bit), about 220 logic cells
(comparators, subtractor, ready logic) and one row and one column of the age
matrix. The flop count is 16,890 + 69 D + D\ :sup:`2`. The table below gives
the estimate at the accepted depths.

=====  ======  =========  ==========
depth  flops   instances  area (um2)
=====  ======  =========  ==========
24     19,122  57,600     10,600
32     20,122  61,100     11,200
48     22,506  68,900     12,600
=====  ======  =========  ==========

The depth is set after the first synthesis, between 24 and 48, from the
placed instance count of that netlist. On this estimate every depth lies
above 48,000 instances, and 24 comes nearest. Throughput is one task a cycle
at every depth in that range.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle twice as wide (east-west) as tall, and the core
fills it. Utilization is the standard-cell area of the scan-inserted netlist
over the core area less the macro area, and starts at 52%. From the estimate
of section 7 the core needs 11,200 / 0.52 + 5,524 = 27,060 um2, which at 2:1
is 232.6 x 116.3 um. The planning outline is 232 x 116 um (26,912 um2), where
the utilization is 11,200 / 21,388 = 52.4%. The outline is fixed at RTL
freeze by the same rule from the scan-inserted netlist.

8.2 Regions
-----------

The data flow sets the regions from west to east. Each spans the full 116 um
height. The cell areas and densities in the table are plan estimates.

===========  =========  ==================================================  ==========  =========  =======
region       x (um)     contents                                            cells um2   free um2   density
===========  =========  ==================================================  ==========  =========  =======
west links   0 - 6      dma0, dma1, vec0, vec1 port registers, credit       360         696        52%
                        counters, completion inputs
scoreboard   6 - 82     eight banks, crossbar, lookup queues, update        3,320       6,569      51%
                        pools, merge, decode, ring write skid and read
                        prefetch, host port in the north strip
corridor     82 - 120   two ring macros, pass-through bus over them,        240         1,599      15%
                        fabric band rows north and south
window       120 - 226  window, age matrix, select, wake lanes, in-flight   6,740       11,828     57%
                        table, completion pick, both payload macros,
                        dispatch, response queue in the north strip
east links   226 - 232  mtx0 to mtx3 port registers, credit counters,       360         696        52%
                        completion inputs
===========  =========  ==================================================  ==========  =========  =======

The corridor is sparse on purpose. Its only rows lie north and south of the
ring macros, and they hold part of the fabric bands.

The first review found the scoreboard region short of room and the link
regions nearly empty (``DR9``). Here the scoreboard region has 6,569 um2 free
for 3,320 um2 of cells (51%) because the in-flight table (about 3,800 um2 with
its read ports) sits in the window region, and the link regions are 6 um wide
at 52%. The first placement reports the density of each region against the
50 to 60% plan, and the corridor against 60% alone. Its channels are held
to 50% during placement, because the nets between the scoreboard and window
regions pass the ring banks there, and the corridor placed at 42.5% in
run 16.

Global placement holds the link regions to 46% and the window region to 54%
of the plan's measure, because the port buffers and repair add about 12
points to the link regions after it. With 48% the RVT BUFx4 port buffers
took the east links to 60.4%, and with 55% the 1.0 GHz netlist took the
window region to 60.1%. The gaps between the backs of scoreboard banks
1 and 2 (and 5 and 6) are held to 50%, because logic there reaches the bank
pins only over the banks, where M6 is the one horizontal layer, and the global
route ran a track over at the banks' edges.

8.3 Macros
----------

Every macro keeps R0 or MY, so that its M4 pins face the logic that uses
them, and has a 2 um halo. The two ring macros stand back to back in the
corridor with no channel between them. The scoreboard banks form two rows
(banks 0 to 3 south, 4 to 7 north) of two facing pairs each. In a pair the
banks face each other across a 12 um channel that holds their read and write
registers, forwarding and hold buffers. The two payload macros face each other
across a 12 um channel in the south of the window region.

The planned lower-left corners are listed below.

===================  ===========  =============  ==================
macros               orientation  x (um)         y (um)
===================  ===========  =============  ==================
ring bank 0          R0           84.00          16.00
ring bank 1          MY           100.72         16.00
scoreboard 0, 4      MY           12.00          14.00, 68.40
scoreboard 1, 5      R0           32.36          14.00, 68.40
scoreboard 2, 6      MY           40.72          14.00, 68.40
scoreboard 3, 7      R0           61.08          14.00, 68.40
payload 0            MY           158.64         14.00
payload 1            R0           179.00         14.00
===================  ===========  =============  ==================

Between the two bank rows, a strip of 16.8 um of full-length rows carries the
crossbar, queues and pools. The channels leave row segments shorter than
14 um, which the stock tap insertion skips, so the floorplan places a tap at
each end of every such segment.

The ring macros leave 16 um above and below them, 14 um of rows after the
halos (``DR10``). About 800 signals cross the corridor east-west (the east
ring bank's pins, the in-flight row write, lookup results and the westward
task bus). They use M6 over the macros (1,312 tracks in 84 um) and M4 and M6
in the rows north and south, some 2,500 tracks in all, or about 40% after
the power straps.

8.4 Pass-through
----------------

Fabric stage 1 sits in a band along the north edge and stage 2 in a band along
the south edge, each 6 um deep and 80 um wide, centred on the corridor. A
stage is about 250 um2 of cells with its clock gates and buffers, 52% of its
480 um2 band. The pins sit on M5 at every second track (0.096 um), so the 513
pins of each side span 49.2 um centred on the corridor, and
``fab_in_data[i]`` lies directly above ``fab_out_data[i]``. Between the
bands the bus runs north-south on M5 and M7 over the ring macros, which block
only M1 to M4. The corridor's 38 um holds 791 M5 and 593 M7 tracks, so
the 513 wires and the fabric clock take 37% of them before the straps. The
window keeps its own tracks and sits beside the corridor, not under the bus.

8.5 Pins
--------

The pins of each interface stay on one edge, as listed in the integration
notes (section 6). The host stream pins lie on the north edge above the
scoreboard region and the response pins above the window region, both outside
the span of the pass-through pins. The clock and reset pins sit on the north
edge beside the west end of that span. The engine links are grouped by
engine on M4 and M6, in the order dma0, dma1, vec0, vec1 from north to south
on the west edge and mtx0 to mtx3 on the east edge. Each engine's 164 pins
take about 26 um of edge. The scan pins lie on the south edge east of the
pass-through span.

9 Clock trees
=============

``core_clk`` enters on the north edge beside the corridor, west of the
middle. A designed trunk carries it to a tap at the centre of each half
(63, 62 um and 185, 62 um on the 248.4 x 124.2 um die): straight from the
entry buffer to the west tap, and through a repeater at the middle of the
die to the east tap. The west half holds the scoreboard's deeper gating, so
its arm is the shorter. Delay buffers on the earlier arm then bring the mean
latencies of the halves within half a buffer (8 ps), and the tree builder
builds the rest below the taps. It balances each gated tree on its own, and
the tree above against the gates' clock pins, so the flops behind a shallow
gated tree (a scoreboard queue entry) come in up to 20 ps ahead of the rest.
Once the tree stands, a branch whose flops all come more than 34 ps before
the latest flop gets one delay buffer at its input, a twin of its first
buffer or a ``BUFx4`` ahead of a clock gate. The buffer goes on the branch
nearest the tap whose latest flop stays inside the 34 ps window with 16 ps to
spare, and a branch that still ends after the latest flop loses it again, so
the insertion delay does not grow. The 6 ps left to the target cover the
repair and legalization that follow. The 22
macro clock pins are hung on the register tree after the tree is built, not
on a separate macro tree, so that the banks are clocked with the flops that
read them. Each pin's clock gate takes its clock one level above the leaf
buffer of the nearest ungated flops and drives a twin of that leaf buffer
placed at the pin. Clock wires are estimated on M5 and the tree uses LVT buffers.
``fab_clk`` has its own small tree in the two fabric bands.

The targets at SS are listed below. The project's own script measures them.

=========================================  ========
target                                     value
=========================================  ========
core skew                                  40 ps
core insertion delay                       350 ps
fabric skew                                25 ps
flops behind a clock gate                  80%
=========================================  ========

With 30 ps of uncertainty and 40 ps of skew, a core path has
1,250 - 30 - 40 = 1,180 ps, and hold is checked against 10 ps of uncertainty
plus the skew. Clock gates (``clock_gate`` wrapper around the ICG cell, test
enable on ``scan_en``) cover every register group with an enable: in-flight
rows, window entries, age rows, queue and pool entries, link and response
registers, ring prefetch and the fabric stages. By the count of section 7 that
is about 19,300 of 20,100 flops (96%, estimate).

10 Power grid and IR
====================

The supply bumps lie on one 50 um array of sites at (25 + 50i, 25 + 50j) um
from the lower-left corner of the die. A site is VDD where i + j is even and
VSS where it is odd. Each bump is a 16 um pad on the M9 straps beneath it and
lies wholly inside the die, and these pads are the sources for sign-off. On
232 x 116 um the array holds i = 0 to 3 (the next column would end at 233 um)
and j = 0 to 1, which gives eight sites.

The sites are listed below.

=====  =====  ==========  ======
i      j      site (um)   rail
=====  =====  ==========  ======
0      0      25, 25      VDD
1      0      75, 25      VSS
2      0      125, 25     VDD
3      0      175, 25     VSS
0      1      25, 75      VSS
1      1      75, 75      VDD
2      1      125, 75     VSS
3      1      175, 75     VDD
=====  =====  ==========  ======

Each rail has four bumps. The strip east of the last pad (x = 183 um), which
holds the east link region and the east part of the window, reaches 57 um
from the nearest bump centre, so the grid there is planned denser from the
start.

The grid has follow-pin rails on M1 and M2, straps on M5, M6 and M7, and wide
straps on M8 and M9 for power only, with via stacks at every crossing (M7
straps 0.544 um wide, M8 and M9 straps 1.6 um). The macros connect through M5
over their M4 supply stripes.

As built on the frozen 248.4 x 124.2 um outline, the array holds i = 0 to 4
and ten sites, five a rail. The grid changes that the IR maps called for are
M8 and M9 straps 1.7 um wide, M7 straps every 5.4 um, feed points every
1.8 um along each strap under a pad, M5 straps every 1.35 um and M7 straps
every 2.7 um over the register-file banks, and clock buffers kept four sites
apart (runs 14 to 16 and 19). The grid as planned is still built by the grid
script for the map before these changes.

The limit is 3% of 0.7 V (21 mV) per rail at 1.25 times the power-virus power.
Static drop is linear in current, so the bar is 21 / 1.25 = 16.8 mV, or 2.4%,
at the virus power itself. Power and drop are taken at the typical corner,
whose supply is that 0.7 V.

The SRAM power estimates (each macro accessed every cycle) are listed below.
The sign-off power check adds each estimate to the power that the macro's
Liberty view gives at the simulated activity, so both parts are counted for
the IR analysis.

==========================  =====  ==========  ==========
macro                       count  mW each     mW total
==========================  =====  ==========  ==========
``fakeram_256x128``         2      3.0         6.0
``fakeregfile_128x64``      8      2.0         16.0
``fakeregfile_64x64``       2      1.5         3.0
total                                          25.0
==========================  =====  ==========  ==========

The estimates alone draw 25 / 0.7 = 36 mA a rail, 9 mA a bump. The eight
banks' estimates are 16 mW inside the scoreboard region, between the bumps at
x = 25 and 75 um. The standard-cell power comes from the virus run on the
final netlist.

The Liberty part of the macros' power is mostly the internal power of their
clock pins, drawn in every cycle whatever the enables, with little switching
and leakage on top. On the release 1.0 database (run 20) it was split as the
table below gives, from the power run's own instance report
(``make macro-power``).

==========================  =====  ===========  ===========  ==========
macro                       count  Liberty mW   estimate mW  total mW
==========================  =====  ===========  ===========  ==========
``fakeram_256x128``         2      4.72         6.00         10.72
``fakeregfile_128x64``      8      35.49        16.00        51.49
``fakeregfile_64x64``       2      9.55         3.00         12.55
total                       12     49.75        25.00        74.75
==========================  =====  ===========  ===========  ==========

The estimates already stand for every macro accessed in every cycle, so the
Liberty part is counted on top of an access power that they cover. The SRAM
power, and with it the drop, is therefore pessimistic by the Liberty part:
49.75 of the 74.75 mW, 48% of the virus power of run 20. The bar and the
configuration are left as the specification sets them.
Hot spots in its map (the window and the clock buffers are expected first) get
extra straps and vias and spread clock buffers, and timing is rerun after each
change.

11 Test
=======

Full scan uses 16 chains. Chain 15 holds the fabric flops and chains 0 to 14
the core flops, and each group is balanced to within one flop. The longest
chain sets the shift time, so the split is chosen to bring both groups close
to one length. As built at depth 24 there are 16,457 core flops (1,097 or
1,098 a chain) and 1,029 fabric flops, so a load takes 1,098 shift cycles,
11.0 us at 100 MHz, and the longest chain is 1.07 times the shortest. With
two fabric chains of 514 and 515 and fourteen core chains of 1,175 or 1,176,
a load took 1,176 cycles and the ratio was 2.29. The floorplan check holds the
ratio to 1.10 at most. No chain crosses a clock domain, so no lockup latch is
needed, and no chain ends on the first stage of a synchronizer.

Synthesis is kept off flops that have no scan twin. The flops are swapped to
``SDFHx1`` after the floorplan and the chains are first stitched by location
after global placement. Once the clock trees are built, every chain is
stitched again in the order of a depth-first walk through its clock tree, so
that neighbours share a leaf buffer or the deepest branch two leaves share,
and the order is cut into chains of equal length. Stitched by location,
2,168 SI pins had chain neighbours on different gated branches and missed hold
before repair. ``SDFHx1`` has only an inverted output, so each chain inverts
at every flop, and the shift simulation expects that. ``scan_en`` gets a
buffer tree.

In ``shift`` both clocks run at 100 MHz from the tester, ``scan_en`` is 1 by
case analysis, every register clock gate is open through its test enable,
and the SRAM clock gates and every SRAM write and chip enable are held off.
A scan shift simulation flushes a pattern through every chain.

12 Verification
===============

12.1 Models
-----------

The scoreboard protocol is checked in Murphi with rumur, in two models at the
smallest size at which requests collide. ``make model`` runs them outside CI,
and every run must end within five minutes. ``make -C model variants`` builds
broken copies of the rules, each of which must be caught.

The message model treats each step as one message: decode, the lookup of one
buffer, one pool update, a grant, a credit and an accepted completion. A
message that a state does not expect is an error. A checker of its own works
from the host's view of each buffer: no reader is dispatched before the
writer of its version has completed, and no writer of version v+1 before the
writer of v and every reader of v. Reader counts, the pending writer and every
drain count must equal the live tasks that they stand for. For deadlock the
host may stop at any time, after which every task must be able to complete.

The pipeline model follows the bank pipelines, lanes and window one cycle at a
time, with only the stalls and bypasses that the RTL has: updates before
lookups, merging of every update of the selected word, forwarding of the
previous write, the blocked write that takes back the request behind it, pool
entries one edge after their lane, lane comparisons in the three bank stages
and in the window, drains matched on the buffer id, and tags freed by epoch.
Every order of a lookup and an update on one entry is reached and checked by
cover points. A hang is a failure once six cycles pass without progress after
the host stops.

The runs are listed below.

==================  ==================================================  =========  ======
run                 size                                                states     time
==================  ==================================================  =========  ======
messages            3 tags, 2 buffers, versions mod 3, 2 engines        2,522,723  145 s
messages_errors     as messages, 1 engine, at most one failed check     5,049,058  211 s
pipeline            3 tags, 1 bank, 3 buffers in 2 words, queue of 2    99,375     26 s
pipeline_banks      4 tags, 2 banks, 4 buffers, two lanes draining      174,152    153 s
==================  ==================================================  =========  ======

No counterexample was found on the protocol or the pipeline as built. The
models leave out resets, configuration packets, format errors, responses,
payload timing and scan; the pipeline model leaves out version errors, null
tasks and credits, which the message model covers, and checks hangs only
after the host stops. The full message model with version errors on two
engines ran past five minutes and is split into the two runs above. The
models had to settle two points that are now rules of section 4: a lookup in
the modify stage keeps its queue slot, and a completion sends updates only for
the buffers whose checks passed, so a null task never clears another task's
pending writer. The window's and the bank's drain counts never fall below
zero in any reached state.

12.2 Testbench
--------------

The self-checking testbench is written from the specification, not by the
RTL's author. Its runs are listed below.

========================  =======================================================
run                       traffic and checks
========================  =======================================================
``+test=sustained``       rotated buffer ids with a shared weight buffer (section 6.2),
                          prints ``FIGURE sustained_tasks_per_cycle``, bar 0.99, gives
                          the activity of the normal workload
``+test=virus``           legal traffic at the highest activity, gives the activity
                          for power and IR (below)
``+test=random``          random dependency traffic against the reference model,
                          back-to-back grant and refill of one entry
``+test=hotbank``         one bank held above the full-rate condition, decode slows and
                          no wake is lost
``+test=tagpool``         all 128 tags in flight, tasks naming one buffer as both
                          sources, reader count overflow
``+test=config``          configuration barriers, a zero credit, credit changes under
                          traffic
``+test=errors``          format and version errors, late readers of a superseded
                          version, null tasks
``+test=backpressure``    ready held low on every stream, credits withheld
``+test=reset_core``      core reset alone in mid-traffic, with the scoreboard full of
                          earlier traffic, stale completions and
                          credits after it, a host word in the first accepting cycle
``+test=reset_fabric``    fabric reset alone in mid-traffic, a word in the first
                          cycle after it
``+test=reset_both``      both resets together and overlapping at their minimum
                          lengths, from a random start state
``+test=latency``         completion to dispatch for read-after-write,
                          write-after-write and write-after-read, at most seven edges
``+test=credit_order``    an excess credit with 0 to 7 notifies held behind a low
                          ready, reported ahead of later notifies, once for each
                          drop that finds room in the queue
``+test=credit_load``     an excess credit under a notify stream that a receiver at
                          three words in four holds back, reported within the
                          queue's drain time
``+test=odd_ring``        rings of 3 to 129 words, odd and even sizes, streamed from
                          empty, ``host_ready`` high for 16 laps of the ring
``+test=full_ring``       the same rings and one of 511 words, filled behind held
                          tasks before the stream
========================  =======================================================

Sign-off takes at most twelve entries in the bench's run list, so an entry can
name several runs, separated by commas, which follow each other in one
simulation. ``credit_order`` and ``credit_load`` follow ``errors``, and
``odd_ring`` and ``full_ring`` follow ``latency``.

The virus keeps the window as full as one dispatch a cycle allows, the ring
loading while it drains, and fresh random pass-through data every fabric
cycle. An entry granted at one edge is freed at the next edge, which reads its
payload, is staged as the next entry at the edge after, and is allocated again
at the third. At one grant a cycle three entries are therefore always between
grant and allocation, so at most 21 of the 24 entries can be valid, and the
aim of every entry valid but the one granted in the previous cycle cannot be
met at full rate.

Decode takes at most one task a cycle, as dispatch does, so the stream alone
holds only the tasks between their decode and their dispatch. Tasks that wait
for the whole virus window on a task kept on its engine fill the rest of the
window without slowing the stream. Besides the six tasks of the parked
lookups (below), the virus holds seven readers of a buffer in bank 0 whose
writer is kept on an engine. Each writes a fresh buffer of banks 1 to 5. None
names bank 6 or 7, where the waiting destination lookup would hold it and
every later task at decode, and none waits in a bank queue. With these 13
held tasks the stream keeps 8 entries valid. In a sweep on the RTL, 7 to 9
held readers gave 21 valid entries in every cycle at one task a cycle, and 10
lowered dispatch to 0.900 tasks a cycle, so the stream needs 6 entries and 7
readers leave a margin of two. The power run of run 21 measured 21.00 of
the 24 entries valid on average, entries 0 to 8 and 13 to 16 in every cycle
of the window and the other eleven in 73% of the cycles.

The held readers follow the first 200 tasks of the stream, so they are
decoded after the gate is released and the tasks that wait on the gate keep
their entries.

The virus run fails unless, over a window of at least 2,000 cycles, it
dispatches at least 0.99 tasks a cycle, two completions come in at least
49.0% of the cycles, at least 6.40 banks a cycle are named or hold a parked
lookup, and at least 12.5 tasks a cycle are held in the window. The bench
counts as held every undispatched task older than the youngest task
dispatched so far, which decode, working in order, has already placed in the
window. It cannot see the stream's own entries, so the count is a lower bound
(13.00 in the virus). The power run of run 21 measured each ring bank
reading in 50.0% and writing in 48.0% of the window's cycles, and 0.501
toggles per fabric cycle on the pass-through registers.

Dispatch is one task a cycle, so completions average at most one a cycle and
both lanes cannot be busy every cycle in steady state. Take a window of N
cycles that starts with B tasks dispatched and not yet completed, and let f1
be the share of its cycles with one completion and f2 the share with two.
The completions in the window number at most B + N, so

.. math::

   f_1 + 2 f_2 \le 1 + \frac{B}{N}, \qquad f_2 \le \frac{1}{2}\left(1 + \frac{B}{N}\right)

The bound on f2 is reached with f1 = 0, that is with every completion paired.
B is the engines' backlog, not the ring backlog that the bench prints. In the
virus it is about 13 tasks, 9.5 for the latency of 9 or 10 edges at one task
a cycle, the two kept readers of the parked lookups and the kept writer of
the held readers, so over the 2,600 cycles of the virus window f2 is at most
50.2%. The engines offer completions at even edges only, so that the tasks
dispatched on two neighbouring edges complete on one edge and both lanes load
in every other cycle. The virus run of the sign-off bench measured two
completions in 50.0% of the window's cycles, at 1.000 tasks and 1.000
completions a cycle, and in the power run's activity of run 21 lane 1's
valid register is set in 50.0% of the cycles and lane 0's alone in none.

A bank selects at most one word a cycle, reading it in the select cycle and
writing it one cycle later, so the bound is a read and a write in every cycle
of every bank. Work that moves tasks is at most six accesses a cycle: three
lookups of one task and, on average, the three updates of one completion, so
at one task a cycle six banks at most can be kept busy by flowing work. The
virus keeps the other two busy with a parked destination lookup each. Such a
lookup waits for the readers of its word and is retried in every cycle
without an update, and a second lookup queued behind it in the same bank
makes the select stage alternate between the two, so the bank selects in
every cycle. With all eight banks busy this way, the virus still dispatches
one task a cycle. With paired completions each bank of the stream sees one
lookup and one update in every two cycles, and whether these fill both cycles
depends on the engine latency. A latency of 9 edges (9 or 10 once paired)
kept all six banks selecting in every cycle (every bank's read and write
enables high in 100.0% of the power run's window), where 7, 10 to 12 and 15
to 17 edges left them idle in up to a quarter of the cycles. The bench
counts only the banks named by tasks taken or completed in each cycle (4.44
a cycle, 6.44 with the parked lookups), not the accesses that the queues and
pools defer.
The bench cannot see inside the block, so the share of cycles with two
completions, each window entry's valid bit, each bank's read and write
enables, the ring banks' reads and writes and the pass-through registers'
toggles are read from the activity of the power run
(``scripts/virus_activity.py``, section 13).

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. Mutant
testing applies from the first landing whose testbench passes and coverage
from RTL freeze. The bench cannot override parameters, so a script of the
project's own builds the design at depths 24 and 48, runs the sustained
workload on each and holds it to the same 0.99. A short four-state simulation
checks that no control output is unknown after reset.

13 Sign-off set-up
==================

The block is signed off as one level, ``fayalite_cp``. Its configuration
includes the locked limits, and sets the items below.

=====================  ========================================================
item                   setting
=====================  ========================================================
modes                  ``func`` and ``shift``, with ``core_clk`` and ``fab_clk``
                       in both
corners                SS (0.63 V, 100 C), TT and FF
derates                5% early and late on cells and nets, 10% on the macros
Vt                     LVT first (flops, clock tree, most logic), SLVT by
                       repair only and at most 35% of cells, RVT for the
                       port buffers
routing                signals on M1 to M7, M8 and M9 power only
power                  virus activity, SRAM estimates of section 10, typical
                       corner
=====================  ========================================================

The port budgets by interface are listed in the integration notes. Every
timing exception carries its written reason.

14 RTL freeze
=============

The RTL is frozen at commit 22e72e2, the last change to ``rtl/``, with
``WINDOW_DEPTH`` 24 and the 248.4 x 124.2 um outline. From then on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message.

15 Power and area recovery
==========================

Release 1.1 closed timing with margin to spare, and the first closure spent
area and power that a chip team takes back before integration. This section
plans that recovery on the frozen outline. Function, the scan chains and the
equivalence of the netlist with the RTL stay as they are, and the testbench
is not changed.

15.1 Starting point
-------------------

The costs below are those of run 21, read from its final database and from
its sign-off power run of the sustained workload (the power run's own
instance report, grouped by instance name).

==================================  ============  ==========================
cost                                run 21        read from
==================================  ============  ==========================
placed instances                    90,450        design figures, final
hold buffers                        5,136         hold buffer count by class
hold buffers, D from a port         2,068         hold buffer count by class
hold buffers, output port           1,091         hold buffer count by class
hold buffers, SRAM input            799           hold buffer count by class
inverters in the synthesis netlist  12,853        synthesis cell report
SRAM Liberty power, virus           49.76 mW      SRAM power split
SRAM clock-pin power, virus         47.37 mW      SRAM power split
power, sustained                    99.02 mW      sustained power run
cells, sustained                    24.30 mW      power margin script
==================================  ============  ==========================

Of the sustained cell power, the flops take 8.60 mW, the clock buffers 6.03,
logic 2.91, inverters named by synthesis 1.77, inverters and buffers of
timing repair 2.16, port buffers 1.27, hold buffers 1.22 and clock gates
0.34 mW.

15.2 Port registers and hold
----------------------------

The port budgets count from the mean clock arrival. Sign-off's derates time
the outside launch at the early arrival of the reference register and the
capture at the late arrival of the port register, so at FF, with a mean
latency of 181 ps on ``core_clk`` and 106 ps on ``fab_clk``, an input path
from a port needs about 10% of the latency (18 and 11 ps) plus the 10 ps
hold uncertainty plus the flop's hold time (about 7 ps) before it meets
hold. The input buffer and its wire give about 12 ps. Before hold repair in
run 21, all 514 fabric input registers and 166 of 417 core input registers
missed hold by up to 30 ps, and the repair put two to five buffers before
each (2,068 in all). The port registers sat within 10 ps of the mean, so
the shortfall is structural, not a stray clock branch.

An offset of the input port registers was tried at the clock tree stage of
run 21's placement and dropped. Asked for 30 ps ahead of the clock, the tree
builder could not move the registers behind the fabric's input gates, since
every register of those gated nets had the same request, and it moved 146
core input registers 10 to 20 ps ahead at FF by building the rest of the
tree 23 ps later. Core skew rose to 50 ps and the port hold buffers fell
only from 1,897 to 1,776. Delaying the fabric's output gates instead, by a
chain of three buffers (74 ps at SS), moved the fabric mean with them, so
the input registers still sat near the mean, and the later core tree added
SRAM input buffers (3,593 hold buffers against 3,569). Half of the fabric's
registers are input registers, so no offset of them stays ahead of the mean
that the budgets use.

The hold repair therefore takes the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which the general rule against weak cells kept out: one gives
the delay of three or four buffers. It buffers only the ends that miss the
5 ps margin and pads none of those that meet it. In run 21 the padding, and
the repair with the scan enable free, put in 1,282 and 282 buffers at the
global route stage, and the ECO stage added none. The routed hold is held to
2 ps by the ECO stage, because sign-off's extraction read 0.8 ps less hold
than the flow's own on run 21. With the setup margin of the repair raised
from 0 to 40 ps, hold buffers on shared paths cannot take the setup slack
of the SRAM write data below it.

The port buffers were the smallest and strongest buffer of the libraries,
an SLVT ``BUFx3``, which brings the least delay to a path that already
misses hold. They are now ``BUFx4`` in RVT, the cell that the specification
names as the outside driver, which is slower at FF and leaks less. The
input setup budgets lose a few picoseconds of the 227 ps that the fabric
inputs had to spare at placement.

The SRAM inputs need 55 ps of hold at the macro. The macro clock pins stay
at the arrival of the flops around them (section 9), because the worst
setup paths of run 21 end at the scoreboard macros' write data.

15.3 Register polarity
----------------------

The kit's scan flop has only an inverted output. Synthesis keeps every
register at the RTL's polarity, so a flop that feeds a register, a port or
a macro, or logic that cannot absorb the inversion, needs an inverter after
it. The project's own script counts the inverters driven by a flop's QN:
7,883 in run 21's synthesis netlist (917 before flop inputs, 5,685 before
logic, 262 before SRAM pins and 1,610 before output ports) and 7,884 in its
final netlist.

Three builds were made to let registers store the complement, and none
removes half of them. Without the polarity rule, the keep policy that pairs
registers by name with the RTL keeps the polarity anyway, and the netlist
is the same file as run 21's. The free policy with registers kept stores no
complement either (7,886 inverters). The free policy without kept registers
stores the complement in 3,220 flops and still leaves 7,861 inverters,
because most of those flops also feed logic that then needs the true value.
Its placed netlist passes equivalence, the scan shift simulation and the
four-state run, but sign-off's RTL check pairs registers by name and
compares their next states: 14,613 of 17,405 registers, 8 of 1,619 outputs
and 647 of 1,734 SRAM inputs differ, and 52 RTL registers find no partner.
The polarity rule therefore stays, and the target is listed as open with
these figures.

15.4 SRAM clock gates
---------------------

Each SRAM clock pin draws its Liberty internal power on every edge (1.35 pJ
a transition on a scoreboard bank's pin), whether the macro is accessed or
not. Each wrapper puts a clock gate in front of each macro clock pin,
enabled by the same enable that the macro samples on that edge. The macro
models hold their read data and contents when the enable is low, so the
gated macro behaves exactly as the ungated one. In ``shift`` the wrappers
already hold every enable low, and the gates' test enable is tied low, so
the macros are not clocked during a shift. The gate's enable must settle
before the clock edge at the gate, which comes one gate delay before the
edge at the macro.

On the sustained workload the scoreboard banks 1 to 7 are enabled in 53 to
58% of cycles, so gating saves about 13.5 mW of their 31 mW. The ring and
payload banks and scoreboard bank 0 are enabled in every sustained cycle and
save nothing there, and on the virus every macro is enabled in 98 to 100% of
cycles, so the virus power and the IR drop stay about as they are. Gating
every macro still serves the idle block, whose macros are then not clocked.
The specification's estimates per macro are added as before.

The kit's ``ICGx1`` cannot drive a macro clock pin (25 fF) within the 60 ps
slew limit, so in the layout each gate drives a twin of the leaf buffer of
the nearest ungated flops, placed at the pin. The gate stays where
placement put it and takes its clock one level above that leaf buffer, so
that gate and buffer together come about where the leaf buffer does.

15.5 Result
-----------

The recovery was signed off as run 22, and again as run 24 with the
regions inside the plan's band and the delayed clock branches of section 9.
Their figures against run 21 and the targets of this release are listed
below.

==============================  =========  ===========  ==============  ==============
figure                          run 21     target       run 22          run 24
==============================  =========  ===========  ==============  ==============
hold buffers                    5,136      2,500        2,177           1,433
polarity inverters, final       7,884      3,942        7,984           8,050
placed instances                90,450     81,400       86,971          86,392
power, sustained                99.02 mW   89.1 mW      85.32 mW        85.29 mW
cells, sustained                24.30 mW   21.9 mW      23.74 mW        23.71 mW
core setup at SS                +107.3 ps  +60 ps       +101.3 ps       +127.0 ps
hold at FF                      +7.5 ps    0 ps         +1.3 ps         +1.1 ps
VDD drop at virus power         2.245%     2.30%        2.247%          2.261%
core skew at SS                 39.5 ps    40 ps        36.6 ps         35.0 ps
==============================  =========  ===========  ==============  ==============

The hold buffer target is met. The polarity inverters and the placed instances
stay open for the reasons of section 15.3: the flops, the logic of synthesis
and the repair buffers make up most of the cells, and no setting of this
release removes them. The sustained power meets its target through the SRAM
clock gates, and the cell power does not. The flops (8.6 mW) and the clock
tree (6.4 to 6.6 mW) draw most of it. Two further attempts were made on the cell
power. A trial with SLVT port buffers, the SRAM gates at their pins and no
trim of late leaves drew 23.14 mW, but on the flow of run 22 SLVT port buffers
made the global route stage add 1,342 cells and leave a gcell edge a track
over, against 362 and none with RVT. Trading setup slack for smaller and RVT
cells after global routing, down to 60 ps, changed no cell. The open items
stand in the sign-off pending list with their figures.

Every change kept the release margins of section 13: setup at SS of at
least +60 ps on the core clock and +150 ps on the fabric clock, hold at or
above 0 at every corner in both modes, static IR of at most 2.4% on either
rail on the virus with VDD not above 2.30%, the clock targets of section 9,
SLVT at most 35%, no global route overflow, clean DRC and LVS, and coverage
of 100% of lines and branches.

16 Configuration reserved-bit ECO
=================================

Release 1.3 refuses a configuration packet whose reserved bits are not 0
(interface specification, section 6). The change is made as a functional ECO
on the routed and signed-off database of release 1.2 (run 24), so that every
placed cell, wire, clock buffer and scan connection of that release stays
where it is. The RTL, the testbench, the constraints and the layout scripts of
release 1.2 are frozen, and make rebuilds its database from them.

16.1 Change
-----------

The RTL patch adds one term to the packet check of the host port
(``host_port.sv``). A packet is legal only if bits 121:32 of the head word
are 0 and, for a ring bounds packet, bits 15:9 and 31:25 are 0 as well.

.. code-block:: systemverilog

   assign reserved_clear = ~|head_data[121:32]
                         & ((opcode != OPCODE_BOUNDS) | ~|{head_data[31:25], head_data[15:9]});

The term enters ``packet_legal`` by an AND, so a refused packet takes the
path of every other illegal packet. It passes the barrier, it is answered
with a configuration error that carries the opcode and bits 31:0, and it
loads no bound and no limit. The head word is held at the head of the skid
FIFO through the settle state, so the term reads a stable word at the edge
at which the packet is applied, as the rest of the check does. No register,
state or cycle is added.

The patches stand in ``eco/config_reserved/``: the RTL patch, and one patch
of the reference model and the bench that refuses such packets in the model
and adds the new cases to the ``+test=config`` run. make applies them to a
copy of ``rtl/`` and ``tb/`` under the build folder.

16.2 Registers
--------------

The registers whose next state the patch changes are those that read
``packet_legal``. They are listed below. ``response_data[63:62]`` are 0 for
both codes, and the state, settle count and response valid registers do not
read the check, so their next state is unchanged.

===============================  =====  ======================================
register                         bits   reads the check through
===============================  =====  ======================================
``config_apply``                 1      its data input
``ring_lo``, ``ring_hi``         18     the load enable of a bounds packet
``credit_limit``                 32     the load enable of a credits packet
``response_data[61:60]``         2      the response code, 1 or 2
===============================  =====  ======================================

No register is added or removed, so the clock tree, the scan chains and their
order stay as they are. The 53 registers keep their scan connections, and
only their functional data input changes.

16.3 Patch size
---------------

The patched copy is synthesized with the frozen synthesis script. Its netlist
has 72,899 cells against release 1.2's 72,704, but synthesis is global, so
most of the difference is a new arrangement of unchanged logic, and its gate
names differ. ``scripts/eco_cones.py`` compares the two netlists by the
function of each net over 1,024 random patterns of the register outputs,
with the support of the net (the register and port outputs that it reads)
as a second key. A net of the 53 registers' new fan-in cones that release
1.2's layout already carries is taken from there, and only the rest is
built. The figures below were derived from the synthesized netlists of the
patched copy and of release 1.2, before any ECO layout run.

=================================================  =====
figure                                             cells
=================================================  =====
new gates                                          102
of which AND2 to AND5, OR4, OR5 and NOR2           42
of which AO21, AO221, AO32, AO332, OA21, OA211,    60
OA33 and inverters
nets of release 1.2 read by the new gates          205
gates of release 1.2 left without a load           58
=================================================  =====

The new gates read the head word's multiplexer outputs (the nets that also
carry the word to the ring), the opcode and state decode of the host port,
and the synchronized core reset. Release 1.2's layout buffers the reset as a
tree, so each new gate reads the copy whose buffer lies nearest to it. Only
buffers are followed, never inverters, so every copy has the same polarity.

Random patterns say little about which registers change: the load condition
of a bounds or credits packet (settle state, settled count, idle core, legal
opcode and value) is almost never met by them, so only 2 of the 53 registers
show a different function over the 1,024 patterns. The list of section 16.2
is therefore taken from the RTL, and the equivalence check of the final
netlist against the patched copy's synthesis is what proves it complete. The
script can take no wrong net from release 1.2, because a shared net must
agree in its support as well as in its values, and all 209 pairs that it
takes were checked equal by exhaustive simulation or by proof.

16.4 Layout
-----------

The ECO is a script on the routed database (``flow/eco_functional.tcl``).
It adds the new gates and nets, connects the 53 registers' data inputs to
their new cones, and sweeps the gates, repair buffers and hold buffers that
are left without a load. Every start cell is locked. Each new gate is placed
at the centre of the pins that it connects and legalized into free sites near
there, after the fill cells in a window around it are taken out. The 53
registers lie between x = 128 and 155 um and y = 92 and 104 um, and the reset
synchronizer lies among them. The head word's registers and multiplexers lie
along the north edge under the host pins, from x = 42 to 122 um and y = 108
to 122 um, so the first levels of the reserved-bit reduction are placed
there, and their outputs run up to 90 um east to the registers. That strip
holds 53 to 60% cell area in 10 um bins, against up to 93% in the densest
bins of the core (x = 20 to 60 um). The core holds 86,147 fill and decap
cells (7,257 um2), so free sites are close to every new gate.

The nets whose pins change lose their wires, and the global route and the
detailed router route them again incrementally. M8, M9 and the vias between
them carry the supply grid alone, and no signal is routed there. The repair
of the new nets takes only new cells. The run then places fill again in the
freed sites, extracts and writes the final database.

The bounds below, for the ECO's sign-off configuration, were derived from the
figures of section 16.3 before the first ECO run.

===================  =====  ====================================================
figure               bound  derivation
===================  =====  ====================================================
``cells_added``      160    102 gates, up to 40 repair buffers on nets with
                            new loads, and 18 more for repair that the run may
                            need
``cells_removed``    100    58 gates and the repair and hold buffers behind them
``cells_moved``      0      every start cell is locked
``nets_rerouted``    1,050  about 515 nets whose pins change (up to 160 new,
                            205 read, 150 that lose a load), and as many
                            neighbours that the router may move
===================  =====  ====================================================

16.5 Checks kept
----------------

Equivalence compares the final netlist with the synthesized netlist of the
patched copy, and the RTL check compares it with the patched RTL. Scan is
added after synthesis in both releases, and the chains are compared in
functional mode, as before. The ECO's sign-off configuration keeps the
release 1.2 database's ports, pin shapes, pin order, outline, placement and
clock tree, and M8, V8 and M9, under its frozen table. A swept cell counts as
a removed start cell there, so each is listed with its reason. The scan
shift simulation of all 16 chains and the four-state run are repeated on the
ECO netlist.

Fill and decap cells are not counted by the frozen figures, so the fill
that the ECO takes out and places again needs no entry, while each swept
logic cell is a removed start cell and is listed.

In run 24 the worst setup slack at the 53 data inputs was +285.9 ps at SS
(``credit_limit[26]``, launched by the FIFO count that selects the head
word), on a path of 16 levels. The patch puts 7 to 10 new levels between the
nets that it reads and each data input, in place of about as many of release
1.2, so the worst such path has 17 levels: one level and the wire from the
north strip more, about 60 to 90 ps at SS. That leaves well over the +60 ps
of section 13 at these registers, and the block's worst path, elsewhere, is
not touched. The paths with the least hold are those from the synchronized
reset, the settle count and the idle flag, which enter the new gates one or
two levels before the data inputs. In run 24 they held +37.8 ps
(``config_apply`` from the reset) and +42.1 ps at FF, and the data input
with the least hold had +35.4 ps (``credit_limit[13]``), so the ECO needs no
hold repair, and the design's worst hold (+1.1 ps, ring skid register to
ring bank 0's write data) is on no changed net. The nets read by the new
gates take one load more, which slows the paths to the ring's write data
(hold improves, setup moves by a few ps). The new cells draw well under
0.1 mW, so the IR drop does not move measurably.

16.6 Metal-only change and spare cells
--------------------------------------

The patch needs 102 gates of 18 kinds, listed below from the ECO's cone
comparison. Release 1.2 carries no spare cells, so the change could not have
been made in the metal layers alone.

==================================  =====
kind                                cells
==================================  =====
AO32                                38
AND4                                19
AND5                                9
AO221                               7
AO332                               6
AND2                                6
AND3                                5
INV                                 5
OR4, OR5, NOR2, AO21, OA21, OA211,  7
OA33 (one each)
==================================  =====

Most of the cells rebuild each register's load multiplexer (AO32), because
the patch copies the resynthesized cones. With spare cells, the same change
would be made by hand at the shared signals instead: the 104-input reduction
of the reserved bits (about 30 AND4 and AND5 cells with a few NOR and inverter
cells, placed in the north strip under the host pins) and one AND gate into
each of the two load enables, the apply flag and the response code. That is
about 35 gates, an estimate that was not built. Spare cells must lie within
about 20 um of the logic that they join, or the new wires cost more than
the gates.

The next base build should carry one spare cluster in every 25 x 25 um tile
of the core outside the macros, about 40 clusters, each of two AND4, two AO32,
one AO221, one OR4, one NAND2, one NOR2, two INV and one BUF cell of LVT,
with inputs tied and the cells kept through repair (about 480 cells, 0.6% of
the instances and about 50 um2). No spare flop is planned, because a
dont-touch flop stops the clock tree builder and a free one is swept by
synthesis. Such a set serves a change of a few gates at any register. It
would have served the load enables, the apply flag and the response code of
this change, but not the reduction: the north strip spans about four tiles,
whose clusters hold 8 AND4 cells against the 30 or so four-input gates that
104 bits need. A change that reads a field this wide stays a resynthesis
ECO, as this one is. This release builds no spares.

17 1.0 GHz speed grade
======================

Release 2.0 adds a 1.0 GHz grade of the block. One new database is built
with the core clock at 1.0 ns, on the outline, pins, pin order and bump
array of release 1.3, and it is signed off twice: at 1.0 GHz under the
grade's limits and at 800 MHz under the specification's. The grade's limits
differ from the specification's in the core period alone and in the SRAM
power estimates, which scale by 1.25 (3.75, 2.5 and 1.875 mW), because the
energy of an access stays. The port budgets stay in the same picoseconds.
Release 1.3's reserved-bit change is part of the base RTL from this release
on, and its ECO patches and configurations have left the project, so make
builds the one database and signs it off at both grades. Figures of paths
through a macro rest on its typical-only view with the 10% derate of section
5, and are estimates.

17.1 Release 1.3 at 1.0 ns
--------------------------

Release 1.3's database, timed at 1.0 ns by the sign-off command (run 26),
misses setup at SS by 123.0 ps, with 1,991 failing endpoints and -70.49 ns
in all (-70.04 ns at the registers and -0.45 ns at the outputs). Hold does not depend on the period. The failing endpoints are grouped
below by the units of their start and end (``scripts/slack_classes.py``,
func mode at SS).

=================================  =========  ==========  =========
class                              endpoints  worst (ps)  total (ns)
=================================  =========  ==========  =========
scoreboard read-modify-write       639        -123.0      -26.78
completion link pick               110        -120.2      -3.93
completion to scoreboard updates   454        -82.9       -13.95
ports                              12         -82.3       -0.49
wake comparators                   629        -74.4       -19.45
select loop                        48         -71.0       -2.25
payload read to dispatch           0          --          --
others                             99         -102.2      -3.64
=================================  =========  ==========  =========

The worst path of each class has 18 to 27 cells after its launching
register. The worst ports are the core reset synchronizer's output to the
``*_done_ready`` outputs (620 ps budget), and the worst of the others run
inside the in-flight table and the host port. Release 1.3 was built for
1.25 ns with 2.93% SLVT cells, so none of these paths had been sped up
beyond what 1.25 ns needed.

17.2 Levers
-----------

Synthesis and every timing repair of the flow read the clock period, and
SLVT cells are open to both, within the budget of 35% of cells. The first
lever for every class is therefore the same flow at 1.0 ns. The other
levers, in the order they would be used for a class that still fails, are
sizing and SLVT on that class's cones, a placement bound that pulls its
cells together, useful skew at its end registers, and a macro move for the
scoreboard banks. An RTL change is kept for a class whose logic depth
cannot meet 1.0 ns with these.

Run 27 is the flow of release 1.3, unchanged but for the core period of
1.0 ns. Synthesis estimated a miss of 41 ps, and the layout repairs closed
it. Its netlist has 0.5% more cell area, and the floorplan script, which
derived the die from the cell area at 52% utilization, rounded it to
249.48 x 124.74 um. Runs 27 to 31 were built on that outline, so their
figures are those of a die 0.9% larger. The script now keeps the frozen
248.4 x 124.2 um (starting utilization 52.3%), and the release database is
built on it. The sign-off command times the routed database (slack, clock and
electrical checks) with the worst class figures below.

=================================  ============  ============
class                              run 26 (ps)   run 27 (ps)
=================================  ============  ============
scoreboard read-modify-write       -123.0        +76.8
ports                              -82.3         +81.4
completion link pick               -120.2        +82.2
select loop                        -71.0         +102.7
wake comparators                   -74.4         +110.2
completion to scoreboard updates   -82.9         +125.9
payload read to dispatch           --            +171.3
others                             -102.2        +135.3
=================================  ============  ============

Setup at SS is +76.8 ps and hold +1.4 ps in func mode at FF (+7.1 ps at TT,
+10.6 ps at SS), and the slack and electrical checks pass. The flow counts
88,076 placed instances, of which 11.0% are SLVT. Every class meets 1.0 ns
with the first lever, so no RTL change, bound, skew or macro move is made
for timing. The select loop stays one cycle, and the pipeline of section 6
is unchanged, so one task a cycle and the seven-edge wake hold at both
grades.

17.3 Power at 1.0 GHz
---------------------

Run 27's virus power is 127 mW against 102.2 mW on release 1.3 at 800 MHz
(run 25). Dynamic power scales with the clock, and the SRAM estimates are
31.25 mW in place of 25. The eight scoreboard banks draw 8.0 mW each (5.5 mW
of Liberty power and the 2.5 mW estimate), 64 mW in all, half the block's
power, in the west 80 um of the die.

17.4 Grid and IR
----------------

Under release 1.3's grid, run 27 drops 19.3 mV (2.76%) on VDD and 15.0 mV
(2.14%) on VSS, against the bar of 2.4%. The worst point is where it was at
800 MHz, at the north-west scoreboard rows (13, 98 um), 65 to 75 um from the
two nearest VDD bumps at (25, 25) and (75, 75) um, since the array has no
bump north of y = 75 um. The same solver on the same placement and power,
with the resistance of some layers set near zero, tells where the drop
arises (run 28): with ideal M8, M9 and their vias VDD drops 0.64%, and with
ideal M1 to M7 0.19%. The drop is the lateral spread of the current across
the grid, which every layer carries in parallel, and the local drop from M9
down to a cell is small.

The candidates below were built on run 27's final placement and analysed
with run 27's power (run 28). These are what-if figures, not sign-off ones.

===========================================================  =======  =======
grid                                                         VDD (%)  VSS (%)
===========================================================  =======  =======
release 1.3                                                  2.76     2.14
M7 straps every 2.7 um                                       2.53
M8 and M9 straps 2.0 um wide every 6.0 um                    2.64
M6 straps every 2.7 um                                       2.52
M8 and M9 2.0 um every 6.0 um, M7 every 2.7 um               2.50
M8 and M9 2.0 um every 6.0 um, M6 every 2.7 um               2.39
M8 and M9 2.0 um every 6.0 um, M6 and M7 every 2.7 um        2.26     1.88
the same with M7 straps 0.8 um wide                          2.16
===========================================================  =======  =======

The chosen candidate was the second from the end, with M6 straps every
2.7 um over the whole core. Routed, it left 237 router faults on M6 over the
ring banks (run 29), where M6 is the only horizontal signal layer. M6 straps
every 2.7 um west of the ring banks alone, as twins of both nets 1.35 um to
the south, left 99 faults over the scoreboard banks (run 30), where the
logic between facing banks reaches their pins on M6, and 39 with the twins
kept clear of the banks (run 30b, what-if 2.47% VDD). VSS meets the bar
without twins, so the grid for release 2.0 gives twins to the VDD straps
alone. It routes with no overflow and no router fault (run 31).

The grid as built, and the alternatives that were routed, are listed below
with their what-if figures on run 27's placement and power.

============================================================  =======  =======  =============
grid                                                          VDD (%)  VSS (%)  router faults
============================================================  =======  =======  =============
release 1.3                                                   2.76     2.14     0 (run 27)
M8 and M9 2.0 um every 6.0 um, M6 and M7 every 2.7 um         2.26     1.88     237 (run 29)
the same, M6 every 2.7 um west of the ring banks alone        2.30     1.98     99 (run 30)
the same, M6 twins kept clear of the scoreboard banks         2.47     2.06     39 (run 30b)
the same, M6 twins of VDD alone (release 2.0)                 2.30     2.13     0 (run 31)
============================================================  =======  =======  =============

M8 and M9 carry power alone, so they take no signal tracks. The M8 and M9
straps are as wide as the deck allows (2 um) with its 1 um spacing between
long edges, so no finer pitch carries more metal. M7 straps take 40% of the
M7 area in place of 20%, and block 47% of its tracks. The VDD twins add M6
straps over the west 84 um of the die. The grid is judged by the routed slack
of each class as well as by overflow. Clock buffers keep their spacing of
four sites, and the macro grids are unchanged.

Release 2.0 is held to the limits of both grades. The aims of section 15.5
(VDD at most 2.30%, +60 ps of setup at the SRAM write data) are reported for
both grades but not held at 1.0 GHz, where the VDD aim leaves no room, and
the setup margin of the flow's repairs stays 40 ps.

17.5 Hold and the clock tree
----------------------------

SLVT cells at FF are faster than the LVT cells they replace, so hold at FF
is the margin to watch: run 27 holds +1.4 ps in func mode at FF, with the
flow's hold margin of 5 ps unchanged. The clock tree targets stay as section
9 gives them (core skew 40 ps, insertion delay 350 ps, fabric skew 25 ps,
80% of flops behind a gate). At 1.0 GHz, 30 ps of uncertainty and 40 ps of
skew leave a core path 930 ps. The tree is built by the same script, and the
clock report measures it at each grade's period.

17.6 The 800 MHz grade on the 1.0 GHz database
----------------------------------------------

The budgets of sections 5 and 6.1 are given at 1.25 ns. At 1.0 ns a path
after a macro read has 730 ps in place of 980 ps, and one ahead of a macro
write 915 ps in place of 1,165 ps. The 800 MHz grade times the same
database at 1.25 ns, so every core setup path gains 250 ps over the 1.0 GHz
figure, and hold and the port budgets are
the same as at 1.0 GHz. Its virus run is the 800 MHz one, so its power and
drop are those of the lower clock, on the 1.0 GHz grid. Each grade has its
own design description, so that the bench runs all of its runs at that
grade's core period, with the fabric clock at 1.0 ns in both.
