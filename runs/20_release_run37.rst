======================================================
Run 37: release 2.1, credit errors and odd rings
======================================================

1 Cause and change
==================

Release 2.0 had two RTL faults and one fault in its views.

A credit error entered the response queue only while the queue held at most
3 words, the other sources at 4 or fewer, and nothing held the other
sources back while a credit error was pending. With 4 to 7 words waiting a
credit error therefore went out behind notifies whose completions came in
after the drop, two drops that found room merged into one report, and a
steady load that kept the queue at 4 or 5 words never let it in. The
credit error now enters at the first edge at which the queue holds fewer
than 8 words, and the other sources wait while one is pending
(``rtl/response.sv``, interface specification, section 7).

The ring put entry p in bank p[0] and wrapped from ``hi`` to ``lo``. In an
odd ring both ends have the same bit 0, so each wrap put two entries in a
row in one bank, the read waited a cycle, and a ring of S words took
S/(S+1) words a cycle once it had filled. The first change (commit 91d75ee)
ran the pointers over whole rows, ``lo`` rounded down to even up to ``hi``
rounded up to odd, with the fill count alone holding the size. The bench's
new ``full_ring`` run then showed that a filled odd ring took one word every
two cycles: the write waited for a read, which left the pointers an even
distance apart and so in one bank. A full ring now takes the write in a
cycle whose read frees an entry of the other bank (commit ace9696).

The ``sdc`` job of ``flow/views.tcl`` read the constraints with no
parasitics loaded, so ``at_mean_arrival`` chose its reference registers
without wire delays, while sign-off reads its parasitics first and chooses
at each corner on its own. The SDC views are now written after each grade's
sign-off run, one for each mode and corner, on that run's parasitics, and
``scripts/sdc_references.py`` holds them to the constraints that sign-off
read.

The window depth script printed the sustained figure at depths 24 and 48
but never compared it with the bar. It now fails below the sign-off goal's
0.99 and runs in ``make signoff`` and in CI.

2 Runs
======

The runs of this release are listed below. Runs 35 and 36 were made in the
working build, run 37 in a clean clone.

=====  ==========================================================================
run    what it showed
=====  ==========================================================================
35     Layout of commit 91d75ee (credit admission and row pointers) and
       ``make signoff`` of both grades. The bench's back-pressure run still
       expected one credit error for five drops behind twelve held
       configuration acknowledgements, which enter only while the queue
       holds at most 4 words, and got 4. Hold at FF missed by 0.18 fs on 1
       of 36,490 endpoints (decode stage register to payload bank 0's write
       data), where the ECO had left 2.5 ps in its own extraction.
36     The ECO with routed hold held to 4 ps in place of 2 ps, on run 35's
       routed database: 8 cells more, 4.2 ps in the ECO's extraction and
       sign-off's slack check 33 of 33 at 1.0 GHz (+73.0 ps setup, +0.9 ps
       hold).
37     Layout of commit 22a66db (the full-ring change and the bench runs),
       ``--record`` runs of both grades on it, and ``make signoff
       SIGNOFF_FLAGS=--release`` from a clean clone of 38e6dab.
=====  ==========================================================================

Run 35's failing lines read:

::

    fail run/test=backpressure: BENCH FAIL, after: PROBE 5 credits dropped on vec1
        behind a full response queue: 4 credit errors
    fail hold/func/FF: -0.00018 ns (at least 0), u_decode.stage_operation[35]$_DFF_P_/QN
        to u_dispatch.g_payload[0].u_bank.u_regfile/wdata_in[35]; 1 of 36490 endpoints miss

The back-pressure run now expects 4 reports: three fill the queue beside
five acknowledgements and the last two drops merge behind it.

3 Bench runs
============

The new runs fail on release 2.0's RTL and pass on release 2.1's at both
core periods. On release 2.0's RTL they printed, among others:

::

    ERROR 4 notifies waiting, 1 credit  dropped, mtx3 and vec0 late: notify of mtx3
        (completion taken at edge 1228) sent at edge 1273, ahead of the credit error
        of mtx1 dropped at edge 1208 and sent at edge 1275
    ERROR credit under load: credit error of vec1 sent at edge 2202, 1332 edges after
        the drop at edge 870 (last notify at edge 2201), at most 16 expected
    ERROR ring 328 to 330 (3 words): host_ready low at 512 of 2048 edges (0.750 words
        a cycle)

and on commit 91d75ee, the first ring change:

::

    ERROR ring 328 to 330 (3 words), filled: host_ready low at 1024 of 2048 edges
        (0.500 words a cycle), high at every edge expected

Run 37's bench (800 MHz) printed:

::

    PROBE credit under load: 1500 notifies from edge 5284 to edge 7284, 0.750 a cycle,
        vec1 credit dropped at edge 5951, credit error at edge 5961, 10 edges after
        the drop, bound 16 (empty queue 5)
    RING ring 328 to 330 (3 words), filled    host rate 1.000 words a cycle,
        host_ready low at 0 of 2048 edges
    RING ring 0 to 510 (511 words), filled    host rate 1.000 words a cycle,
        host_ready low at 0 of 8192 edges

Sign-off allows twelve entries in the run list, so an entry now names several
tests, which run one after another in one simulation. The planted faults
``credit_admission`` and ``odd_ring_wrap`` restore release 2.0's response
queue and ring, and sign-off's faults check requires each to fail its
entry.

4 SDC views and window depths
=============================

On run 35, release 2.0's way of writing the views (one per grade and mode,
in a typical session) named registers whose clock latency in sign-off's
timing lay 2.839, 1.305 and 3.869 ps from that of sign-off's own reference
at SS, TT and FF in the functional mode, and up to 4.867 ps in scan shift,
and ``scripts/sdc_references.py`` failed all six views of the 1.0 GHz grade.
With the parasitics read first, a view still names other registers than
sign-off, because sign-off's extraction and libraries differ from the
flow's by fractions of a picosecond and many registers lie that close to
the mean. The check therefore compares latencies, not names. Run 37 gave
(the 1.0 GHz grade's six views, then both summaries):

::

    pass func SS: 5134 port delays, 0 with sign-off's register, largest latency gap 0.059 ps (tolerance 0.1 ps)
    pass func TT: 5134 port delays, 2056 with sign-off's register, largest latency gap 0.032 ps (tolerance 0.1 ps)
    pass func FF: 5134 port delays, 2056 with sign-off's register, largest latency gap 0.020 ps (tolerance 0.1 ps)
    pass shift SS: 5134 port delays, 0 with sign-off's register, largest latency gap 0.025 ps (tolerance 0.1 ps)
    pass shift TT: 5134 port delays, 2056 with sign-off's register, largest latency gap 0.013 ps (tolerance 0.1 ps)
    pass shift FF: 5134 port delays, 2056 with sign-off's register, largest latency gap 0.009 ps (tolerance 0.1 ps)
    sdc_references fayalite_cp_1ghz: 6 of 6 views agree with sign-off
    sdc_references fayalite_cp_800mhz: 6 of 6 views agree with sign-off

The window depth script gave, in run 37's ``make signoff``:

::

    WINDOW_DEPTH 24  sustained_tasks_per_cycle 1.0000, bar 0.99
    WINDOW_DEPTH 48  sustained_tasks_per_cycle 1.0000, bar 0.99

and the planted fault ``deep_window_rate`` (a window deeper than 24 entries
grants every other cycle) printed ``WINDOW_DEPTH 48
sustained_tasks_per_cycle 0.5000 below 0.99`` and made it exit 1.

5 Results
=========

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 38e6dab gave
``SIGNOFF PASS`` with the release bars at both grades, 30 checks passed
each, record 36 of 36, faults 9 of 9. The table below sets run 37 against
release 2.0 (run 34).

======================================  ==================  ==================
figure                                  run 34              run 37
======================================  ==================  ==================
core setup at SS, 1.0 GHz / 800 MHz     +55.4 / +305.4 ps   +67.7 / +317.7 ps
fabric setup at SS                      +252.2 ps           +121.3 ps
hold at FF, func / shift                +0.8 / +1.2 ps      +3.2 / +3.8 ps
scan shift setup at SS, 1.0 GHz         +903.0 ps           +919.4 ps
port register skew                      17.3 ps             18.4 ps
VDD / VSS drop, 1.0 GHz                 2.159 / 2.126%      2.208 / 2.145%
VDD / VSS drop, 800 MHz                 1.741 / 1.720%      1.779 / 1.740%
virus power, 1.0 GHz / 800 MHz          126.38 / 102.71 mW  126.73 / 103.01 mW
sustained cell power, 800 MHz           24.42 mW            24.79 mW
virus over sustained cell power         +16.2%              +15.8%
placed instances                        87,913              89,065
hold buffers                            1,485               1,768
core clock skew, insertion at SS        38.5, 329.3 ps      34.0, 328.0 ps
wire length                             940,452 um          951,960 um
global route overflow markers           1                   1
coverage, lines and branches            100%, 100%          100%, 100%
mutants, control mutants                30 of 30, 19 of 20  30 of 30, 19 of 20
======================================  ==================  ==================

The fabric figure is a scan port: the fabric chain now ends at a
pass-through input-stage register, whose path to ``scan_out[15]`` has
+121.3 ps against the 560 ps budget of a scan port in the functional mode.
Hold rose with the routed margin of 4 ps (run 36).

6 Failed or not checked
=======================

``make signoff`` ended with an error from its final floorplan check alone.
Its scan tracer followed buffers and inverters by name and stopped at a
``CKINVDCx20`` that repair had put on chain 8:

::

    MISS  16 chains run from scan_in to scan_out (1 broken)
    MISS  16393 of 17486 flops on a chain
    MISS  longest chain 1098 flops, shortest 4 (274.50, at most 1.10)

The scan shift simulation of the same netlist passed (``scan_shift_sim:
PASS, 16 chains, 17486 flops``). The tracer now follows the kit's clock
inverters (commit d0ee6ad), and the check on run 37's final database meets
every target, chain 8 holding 1,097 flops.

The DRC deck ran on 65 of the 325 windows in each grade's run, with the
seed of that run; no further seeds were run on this database. The spacing
of nets with a non-default rule was held to the LEF's, as sign-off notes.
The SDC views rest on sign-off's own parasitics, so ``make handoff`` must
follow a sign-off run of each grade. The CI run of 38e6dab (6 of 6 steps,
24.3 minutes) shared the machine with the release run.
