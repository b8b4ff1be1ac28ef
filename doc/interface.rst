==========================================
fayalite_cp interface specification
==========================================

fayalite_cp is the task-descriptor command processor of one compute cluster.
This document gives every port, format and rule that is visible outside the
block, fully enough to verify the block from it. The block is built to the
internal plan in the plan document (Fayalite-cp plan).

1 Conventions
=============

Every edge below is a rising edge of the named clock. A signal "at edge n" is
the value sampled by that edge. A transfer on a valid/ready stream takes place
at an edge where valid and ready are both high, except on the response stream
(section 3.3). Fields are given as bit ranges of the named word. A field marked
"must be 0" is checked. Versions are 8-bit and wrap from 255 to 0, so "plus
one" is modulo 256.

Every port is registered at the boundary. Inputs go straight into a flip-flop
and outputs come straight from one, with two exceptions. ``host_ready`` and
every ``ENG_done_ready`` pass a gate after their output register, which the
output flop of the core reset synchronizer drives. The gate holds them low
while the core logic is in reset, because no port may accept a transfer while
the logic behind it is in reset (section 11.1). ``fab_in_valid`` also drives
the enables of the eight clock gates of the first pass-through stage, so its
first timing point is the latch in each gate.

2 Ports
=======

The ports of the block are listed in the table below. ENG stands for each of
the eight engines, which are numbered as follows: 0 ``dma0``, 1 ``dma1``,
2 ``mtx0``, 3 ``mtx1``, 4 ``mtx2``, 5 ``mtx3``, 6 ``vec0``, 7 ``vec1``.

==========================  =====  ===  ========  ==============================
port                        width  dir  clock     function
==========================  =====  ===  ========  ==============================
``core_clk``                1      in   --        core clock, by speed grade
``core_rst_n``              1      in   async     core reset, active low
``fab_clk``                 1      in   --        fabric clock, 1.0 GHz
``fab_rst_n``               1      in   async     fabric reset, active low
``host_valid``              1      in   core      host stream valid
``host_data``               128    in   core      descriptor or configuration
``host_ready``              1      out  core      host stream ready
``resp_valid``              1      out  core      response valid
``resp_data``               64     out  core      response word
``resp_ready``              1      in   core      response ready (latency 2)
``ENG_task_valid``          1      out  core      task link valid
``ENG_task_data``           128    out  core      task word
``ENG_task_credit``         1      in   core      one credit returned
``ENG_done_valid``          1      in   core      completion valid
``ENG_done_data``           32     in   core      completion word
``ENG_done_ready``          1      out  core      completion ready
``fab_in_valid``            1      in   fabric    pass-through valid
``fab_in_data``             512    in   fabric    pass-through data
``fab_out_valid``           1      out  fabric    pass-through valid
``fab_out_data``            512    out  fabric    pass-through data
``scan_en``                 1      in   --        scan shift enable
``scan_in``                 16     in   --        scan chain inputs
``scan_out``                16     out  --        scan chain outputs
==========================  =====  ===  ========  ==============================

The block is built in two speed grades, which differ in the core clock period
alone, as the table below gives. The rules of this specification are given
in clock edges and hold at both grades.

=======  ===============  ===============
grade    core_clk period  fab_clk period
=======  ===============  ===============
1.0 GHz  1.0 ns           1.0 ns
800 MHz  1.25 ns          1.0 ns
=======  ===============  ===============

In functional operation ``scan_en`` is 0. ``scan_in`` is not used in
functional operation, and ``scan_out`` is driven by the scan chains once they
are stitched. The RTL ties ``scan_out`` to 0.

3 Streams and links
===================

3.1 Host stream
---------------

The host sends one 128-bit word a transfer. Bits 127:126 of each word give its
kind: ``00`` a task descriptor (section 4), ``01`` a configuration packet
(section 6), ``10`` and ``11`` reserved, which are descriptor format errors.
``host_ready`` is registered and computed from internal state only, so the
block always has room for a word that is offered while ``host_ready`` is high,
and a word taken at edge n can lower ``host_ready`` from edge n+2 at the
earliest. The block accepts one word a cycle while
the ring has room and no configuration packet is waiting.

3.2 Task links
--------------

Each engine has a 128-bit task link with credit flow control. The block sends
a task with ``ENG_task_valid`` high for one cycle, and only while it holds a
credit for that engine. Each one-cycle pulse on ``ENG_task_credit`` returns
one credit. The credit and the completion of one task may come in either
order, and a credit may follow its completion by any number of cycles.

The credit limit of each engine is 4 after a core reset and can be set from 1
to 8 by a configuration packet. The block starts with as many credits as the
limit. A credit that arrives while the block already holds the limit is
dropped and reported with a credit error response (section 7).

3.3 Response stream
-------------------

``resp_ready`` is a ready with a latency of two cycles, because it passes an
input register before it reaches the queue. The block drives ``resp_valid``
high at edge n only if ``resp_ready`` was high at edge n-2, and every edge at
which ``resp_valid`` is high is a transfer. A receiver that lowers
``resp_ready`` must still take two more words.

3.4 Completion links
--------------------

Each engine returns one 32-bit completion word for each task, on a
valid/ready stream. ``ENG_done_ready`` is registered. A completion link can
accept one word a cycle, and lowers ``ENG_done_ready`` when its buffer fills.

A completion leaves its link buffer for a wake lane only when every bank's
update pool has room for the updates of two completions and both response
registers are free, whether or not the completion sends a response. A
response stream held low therefore stops the lanes once the queue holds more
than 4 words and a response register is full, and then lowers every
``ENG_done_ready``.

3.5 Pass-through
----------------

``fab_in_valid`` and ``fab_in_data`` are sampled at every ``fab_clk`` edge and
appear on ``fab_out_valid`` and ``fab_out_data`` exactly two edges later. A
word sampled at edge n is on the outputs from edge n+1 and is sampled by the
neighbour at edge n+2. The data registers hold their value while the valid bit
is low, so ``fab_out_data`` only changes behind a valid word. There is no
flow control and no crossing to the core clock.

4 Task descriptor
=================

A task descriptor is one host word with kind ``00``. It names an engine, up
to two source buffers and one destination buffer, each with a version, and an
operation field that the block passes to the engine unread.

============  =====  ==========================================================
bits          name   meaning
============  =====  ==========================================================
127:126       kind   ``00``
125:123       eng    engine number
122           ntfy   send a notify response when the task completes
121           s0en   source 0 is used
120           s1en   source 1 is used
119:109       did    destination buffer id
108:101       dver   destination version
100:90        s0id   source 0 buffer id
89:82         s0ver  source 0 version
81:71         s1id   source 1 buffer id
70:63         s1ver  source 1 version
62            --     must be 0
61:0          op     operation: tile shape and addresses
============  =====  ==========================================================

A buffer id names one of 2,048 buffers. A descriptor whose kind is ``1x`` or
whose bit 62 is 1 is a format error. It is dropped at decode and reported with
a descriptor error response (cause ``format``, tag 0), and changes nothing
else. Every other descriptor is a task: it gets a tag and runs through the
scoreboard, even if one of its versions is wrong (section 5.4).

5 Scoreboard rules
==================

5.1 Entries
-----------

The block keeps one entry for each buffer id. An entry holds the latest
version of the buffer that decode has seen, whether that version's writer is
still pending and its tag, the number of tasks reading the latest version,
and the number still reading the previous version. After every core reset
each entry holds version 0, no pending writer, and no readers.

A task is a reader of a buffer if one of its used sources names it and its
destination does not. It counts once however many of its sources name the
buffer. A task whose source and destination name the same buffer
(accumulation in place) is that buffer's next writer and not its reader.

5.2 Decode
----------

Tasks are decoded in the order in which the host sent them, one a cycle. Each
distinct buffer of a task is looked up in its entry as follows.

* A source must name the latest version. The task becomes a reader of it. The
  task waits for the writer of that version if a writer is pending and has not
  completed.
* A destination must name the latest version plus one. A source of the same
  task that names the same buffer must name the latest version. If readers of
  the previous version remain, the lookup waits until they have completed,
  because a third version cannot be tracked. Otherwise the entry moves on: the
  readers of the latest version become the previous readers, the version
  advances, and the task is recorded as the pending writer. The task then waits
  for every previous reader to complete (write after read) and for the old
  writer, if that was pending and has not completed (write after write).

Lookups wait in a queue of 4 for each bank (section 5.5), in decode order. A
waiting destination lookup holds up every later lookup of its bank, so a later
task that names any buffer of that bank is not dispatched before the wait
ends. Lookups in the other banks go on, and decode itself stops only when a
queue it needs is full.

A task whose waits are all satisfied is ready. A ready task is dispatched when
its engine has a credit. Tasks are dispatched out of order, oldest ready task
first, at most one a cycle over all engines.

5.3 Completion
--------------

When a task completes, each buffer it reads loses one reader from the count of
the version it read, which is either the latest or the previous one. If the
task's version of its destination is still the latest, the entry's pending
writer is cleared. Every task waiting on the completed task is released: its
readers, a later writer of a buffer it read once the last reader has
completed, and the next writer of its destination.

A task's tag returns to the free pool only after its completion has been
applied to every entry that it named. The block holds 128 tags, so at most 128
tasks are between decode and completion.

5.4 Version errors
------------------

If a source does not name the latest version, or a destination does not name
the latest version plus one, the task has a version error. The lookups of its
other buffers stand as if the task were correct. The task enters the window
as a null task: it waits for its dependencies like any other, and when it is
selected it goes to no engine and takes no credit. Instead it completes inside
the block, which applies its completion like any other, and a descriptor error
response is sent with its tag and the cause bits of every failed check. A
source of a task that failed its check does not make the task a reader, and a
destination that failed makes it no writer. A task can pass the check of a
source and fail that of its destination of the same buffer. Such a task is
neither reader nor writer of that buffer, and still waits for its pending
writer. A null task sends no notify response.

Because the valid lookups stand, the host can tell the state of every entry
from the descriptors it sent: a buffer whose destination check failed keeps
its version, and a buffer whose destination check passed has advanced.

5.5 Full-rate condition
-----------------------

The entries are held in eight banks by buffer id bits 3:1, two entries to a
bank word, by buffer id bits 10:4 for the word and bit 0 for the entry. Each
bank reads one word a cycle. Decode lookups and completion updates of the same
word in the same cycle share one access. Decode runs at one task a cycle
(0.99 or more over a steady-state window, as the sustained workload measures)
as long as each bank sees on average at most one distinct word a
cycle, decode lookups and completion updates together, and no task names two
different words of one bank. A task that names two different words of one
bank takes two decode cycles. A bank held above the condition slows decode,
and loses no wake.

5.6 Outcomes where requests meet
--------------------------------

The table below gives the outcome wherever two requests can meet on one
resource.

======================================  ========================================
requests                                outcome
======================================  ========================================
decode lookup and completion update,    the completion is applied first, and the
same entry, same cycle                  lookup sees its result
two completion updates, same entry      both are applied, in either order
completion of a writer while its        the waiting task is released; no wake is
dependent is between lookup and window  lost in any cycle
two completions that release one        both release it in that cycle
waiting task, same cycle
two tasks of one buffer in decode       applied in decode order
several ready tasks, one grant          the oldest by decode order is granted
credit return and dispatch on one       both take effect, and the count is
engine, same cycle                      unchanged, except that a credit that
                                        finds the count at its limit is
                                        dropped and reported, and the count
                                        falls by the dispatched task
window entry freed and refilled         the refill is written after the freed
                                        task's payload has been read
completions on several links            up to two are accepted a cycle, round-
                                        robin among links, so none waits forever
several responses due in one cycle      the order among their sources is free,
                                        and each source's own responses keep
                                        their order. The sources are the
                                        configuration packets, the format
                                        errors and each completion link. A
                                        null task's descriptor error follows
                                        its own completion.
host word while a configuration packet  ``host_ready`` is low until the
waits                                   packet's acknowledgement is queued
======================================  ========================================

5.7 Age order
-------------

The select grants at most one task a cycle, the oldest eligible task in
decode order. Eligibility is stated below in terms of the ports, so that a
bench can judge every grant from outside the block. All edges are
``core_clk`` edges, numbered as in section 1.

5.7.1 Grant timing
^^^^^^^^^^^^^^^^^^

A task whose word is sampled on its link at edge n was granted at edge n-3.
The grant is decided from the ready bits loaded at edge n-4 and the credit
counts after edge n-4, as the table below gives.

=========  ===========================================================
edge       event for a task sampled on its link at edge n
=========  ===========================================================
n-4        ready bit loaded, credit counts read by the grant
n-3        grant, engine credit taken
n-2        payload read
n-1        task link output register loaded
n          task word sampled by the engine
=========  ===========================================================

A task is eligible for the grant of edge n-3 if it has not been granted, its
ready bit was loaded at edge n-4 or earlier, and its engine holds at least
one credit after edge n-4. The task granted is the oldest eligible one. A
null task is eligible with room in the null-task queue, which the ports do
not show, so null tasks are not judged, although they take part in the
order.

5.7.2 Ready edge
^^^^^^^^^^^^^^^^

The ready bit of a task is loaded at the later of two edges: one edge after
the last of its lookup results has returned to the window, and one edge after
the wake lane of every task that it waits for (section 5.2). A wake lane
carries a completion from the link buffer to the window. A completion sampled
at edge c takes a lane at edge c+1 at the earliest, so a task that it
releases is ready from edge c+2, its link register is loaded at edge c+5 as
in section 10, and its word is sampled at edge c+6. A null task
takes a lane four edges after its own ready bit is loaded at the earliest,
so its waiters are ready five edges after it.

Lookups enter a bank queue in decode order and leave it in the same order.
The ready bit of a task is loaded 10 edges after its host word was taken at
the earliest. Decode starts a task only while a tag is free (section 5.3),
and a later lookup of a bank waits behind an older destination lookup that
waits for readers (section 5.2), so it returns only after those readers'
wake lanes.

5.7.3 Bounds from the ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The time that a lookup spends in its bank and the lane that a completion
takes depend on updates and completions inside the block, which the ports do
not show. The ready edge is therefore bounded from both sides by the events
in the table below. The earliest ready edge of a task is the latest of the
earliest edges of its terms, and its latest ready edge is the latest of the
latest edges of its terms.

=======================  ======================  ==================================
term                     earliest ready edge     latest ready edge
=======================  ======================  ==================================
lookups                  a + 10, where a is the  m - 5, where m is the first link
                         later of the edge at    edge of a younger task that names
                         which the host word     the same bank, taken over every
                         was taken and the edge  bank the task names
                         at which fewer than
                         128 older tasks held
                         a tag
lookups behind an older  the wake of every
waiting destination      reader that the older
lookup of a named bank   lookup waits for
wake of a task that      c + 2                   l + 1, where l = k - 1 for the
completed on its link                            first edge k after c + 1 at
at edge c                                        which ``ENG_done_ready`` is high
                                                 at both k - 1 and k, or m - 4,
                                                 where m is the link edge of any
                                                 other task that waited for it,
                                                 whichever is earlier
wake of a null task      its earliest ready      m - 4, where m is the link edge of
                         edge plus 5             any other task that waited for it
wake of a task not yet   never
completed
=======================  ======================  ==================================

The bound from ``ENG_done_ready`` holds because the link is high at two edges
in a row only when its buffer is empty (section 3.4), so every completion
sampled at edge k - 2 or earlier has left it for a lane. While responses are
held back, the completions stay in their buffers, ``ENG_done_ready`` falls,
and the bound waits for the buffer to empty.

5.7.4 Credit count
^^^^^^^^^^^^^^^^^^

The credit count of each engine follows exactly from its ports. After a core
reset it is 4, and the configuration packet that sets the limits loads each
count with its new limit before any later task can be granted. At every
other edge k the count changes as the table below gives. A credit pulse is
counted if it finds the count below the limit before any grant of the same
edge, and dropped otherwise (section 3.2).

=================================  ==============================  ============
pulse sampled at edge k-1          task of the engine on its       count after
                                   link at edge k+3                edge k
=================================  ==============================  ============
none or dropped                    none                            unchanged
none or dropped                    yes                             minus one
counted                            none                            plus one
counted                            yes                             unchanged
=================================  ==============================  ============

5.7.5 Judgement of a grant
^^^^^^^^^^^^^^^^^^^^^^^^^^

For a task sampled on its link at edge n, every older task that has not been
dispatched and whose engine holds a credit after edge n-4 is judged as
follows.

* If its earliest ready edge is after edge n-4, it was not eligible.
* If its latest ready edge is edge n-4 or earlier, it was eligible, and the
  grant breaks the age order.
* Otherwise the ports cannot tell whether its ready bit was loaded by edge
  n-4, and the order between the two tasks is free.

A grant is judged exactly when no older task falls in a free interval. A
free interval has no fixed length, because a bank's updates go before its
lookups and the lanes wait for update and response room. It closes as soon as
a younger task of the same bank or another waiter of the same completion is
dispatched, or the completion's link shows an empty buffer. The bench prints
for each run the number of grants judged exactly and the number of older
tasks found in a free interval.

6 Configuration packets
=======================

A configuration packet is a host word with kind ``01``. It is a barrier: the
block stops taking host words, waits until the ring, the window and every task
in flight are empty and every engine has returned all the credits of its
limit, applies the packet, and queues a configuration acknowledgement. A
credit return may follow its task's completion by any number of cycles, so an
engine that has completed its last task can still owe a credit; the barrier
waits for it, and the counter that the packet reloads holds no task. ``host_ready`` stays low until then. A packet with a bad
value changes nothing and is answered with a configuration error.

=========  ========  ==========================================================
bits       name      meaning
=========  ========  ==========================================================
127:126    kind      ``01``
125:122    opcode    0 ring bounds, 1 engine credits, others rejected
121:32     --        reserved, must be 0
31:0       value     by opcode, below
=========  ========  ==========================================================

Ring bounds (opcode 0) set the ring to entries ``lo`` (bits 8:0) up to and
including ``hi`` (bits 24:16). The ring then holds ``hi - lo + 1`` words. The
packet is rejected if ``lo`` is greater than ``hi``. Bits 15:9 and 31:25 are
reserved and must be 0. After a core reset the ring holds entries 0 to 511.

From release 1.3 on, a packet whose reserved bits are not all 0 is rejected:
bits 121:32 of either opcode, and bits 15:9 and 31:25 of a ring bounds
packet. Such a packet is answered with a configuration error like any other
rejected packet (detail: the opcode, value: bits 31:0), changes nothing, and
passes the barrier as every packet does. Release 1.2 and earlier do not read
these bits, so a packet with any of them set is applied there as if they
were 0.

Engine credits (opcode 1) set each engine's credit limit, engine e in bits
4e+3 to 4e. The packet is rejected if any limit is 0 or above 8, so that no
task can wait for an engine that takes none.

7 Responses
===========

The response word is given below. Fields that a code does not use are 0.

=========  ========  ==========================================================
bits       name      meaning
=========  ========  ==========================================================
63:60      code      1 configuration acknowledgement, 2 configuration error,
                     3 descriptor error, 4 completion error, 5 credit error,
                     6 notify
59:56      detail    configuration: the opcode; descriptor error: the cause
                     bits ``format``, ``s0ver``, ``s1ver``, ``dver`` (bit 59
                     down to bit 56)
55:49      tag       the task's tag (0 for a format error)
48:46      eng       the engine (descriptor error, completion error, credit
                     error, notify); for a format error, bits 125:123 of the
                     word
31:0       value     configuration: the packet's bits 31:0; completion error
                     and notify: bits 24:0 of the completion word
=========  ========  ==========================================================

The response queue holds 8 words. Configuration responses, format errors and
the responses of the two wake lanes enter it only while it holds at most 4
words, so that all four can enter at one edge, and a response that finds it
fuller waits. A credit error is remembered for its engine and enters once, at
the first edge at which the queue holds fewer than 8 words, however many
credits were dropped meanwhile. The other sources wait while a credit error
is pending, so none of them overtakes it.

8 Completion word
=================

===========  =======  =========================================================
bits         name     meaning
===========  =======  =========================================================
31:25        tag      tag from the task word
24:0         status   engine status, returned in a notify response
===========  =======  =========================================================

A completion is accepted only for a tag that has been dispatched to the same
engine and has not completed. Any other completion (a stale tag after a core
reset, say) is dropped and reported with a completion error response. When a
task with ``ntfy`` set completes, a notify response is sent.

9 Task word
===========

The task word is the descriptor with the tag in place of the kind, engine and
notify bits, so that an engine sees its buffers and their versions.

============  =====  ==========================================================
bits          name   meaning
============  =====  ==========================================================
127:121       tag    tag to return in the completion word
120           s0en   descriptor bit 121
119           s1en   descriptor bit 120
118:62        bufs   descriptor bits 119:63 (destination, source 0, source 1)
61:0          op     descriptor bits 61:0
============  =====  ==========================================================

10 Latency
==========

The table below gives the latency from a completion to the dispatch of a task
that it releases. Edge 0 is the edge at which the completion word is taken
from the link. The released task is on its link from edge 5, if no older task
is selected in the same cycle and its engine holds a credit. The limit for
read after write, write after write and write after read is seven edges.

The limit holds for a completion that takes a lane at edge 1 and for a
released task whose lookups have all returned to the window by edge 1. Two
lanes serve the eight links and the null tasks, so when more than two
completions wait, each further pair takes its lane one edge later, and
select then dispatches the released tasks one a cycle, oldest first. A
completion also waits while an update pool or a response register lacks
room (section 3.4). A released task whose lookup is still in its bank at
edge 1 is dispatched later by the cycles that the lookup still takes.

=====  ===============================================================
edge   register loaded
=====  ===============================================================
0      completion link input register
1      wake lane (two of eight links and null tasks picked)
2      operand ready bits, reader counts in the window
3      grant, entry and age row cleared, engine credit taken
4      payload read at the granted entry
5      task link output register
=====  ===============================================================

11 Resets
=========

11.1 Core reset
---------------

``core_rst_n`` is asynchronous at the pin and passes a two-flop synchronizer.
It must be held low for at least 16 ``core_clk`` edges. Counting the first
edge that samples it low as edge 1, the logic is in reset from edge 2 on.
``host_ready`` and every ``ENG_done_ready`` are masked by the synchronized
reset and are sampled low at every edge from edge 3 on, so no word is taken
while the logic behind the port is in reset. Every ``ENG_task_valid`` and
``resp_valid`` are sampled low from edge 4 on. Words taken at edges 1 and 2,
and credits taken at edges 1 to 3, are discarded.

A core reset discards every task, tag, completion and credit, and sets the
credit limits to 4 and the ring bounds to 0 and 511. It then clears every
scoreboard entry in 128 cycles. Counting the first edge that samples
``core_rst_n`` high as edge 0, ``host_ready`` and every ``ENG_done_ready`` are
sampled low at every edge up to and including edge 136 and high at edge 137,
which is the first edge at which a host word can be accepted. The fabric
pipeline is not affected.

The engines and their link ends must be reset with the core reset
(fayalite_cp integration notes). Completions and credits that arrive after a core reset
for tasks sent before it are dropped and reported (sections 3.2 and 8).

11.2 Fabric reset
-----------------

``fab_rst_n`` is asynchronous at the pin and passes a two-flop synchronizer.
It must be held low for at least 16 ``fab_clk`` edges. Counting the first edge
that samples it low as edge 1, ``fab_out_valid`` is sampled low at every edge
from edge 4 on, until words sampled after the reset reach it. A word sampled
at edge 1 or earlier still passes. Counting the
first edge that samples ``fab_rst_n`` high as edge 0, the first ``fab_in`` word
that passes is the one sampled at edge 2. The core is not affected.
