=============
Runs
=============

The runs of the layout flow that decided something are listed below, each
with the stage that it reached. Setup and hold are the flow's own figures at
SS and FF (placement estimates up to the global route, the flow's extraction
after routing), markers are the global router's overflow markers, and the
instance count holds the 5,542 taps up to run 05 and leaves them out in
run 06; fill cells are never counted.

====  ===========================  ==========  =========  =========  ========  =======  =========  ==========
run   stage reached                WNS (ps)    TNS (ps)   hold WNS   overflow  DRC      area um2   instances
====  ===========================  ==========  =========  =========  ========  =======  =========  ==========
01    placement, depth 32          +31.8       0          not read   n/a       n/a      not read   95,995
02    placement, depth 24          +104.4      0          not read   n/a       n/a      18,892     88,694
03a   clock trees, one call        +28.2       0          >= +5      n/a       n/a      20,664     105,260
03c   clock trees, by gate level   +43.7       0          >= +5      n/a       n/a      20,311     101,376
04-1  global route, 25% reserve    +77.2       0          >= +5      184       n/a      20,695     105,489
04-3  global route, 15% on M5-M7   +90.3       0          >= +5      44        n/a      20,673     105,171
04-5  global route, 10% on M5-M7   +81.0       0          >= +5      4         n/a      20,673     105,313
05-1  detailed route               not timed   n/a        not timed  4         1,150    20,673     105,313
05-2  detailed route, banks moved  +54.9       0          +5.5       7         0        20,564     104,388
06    ECO, sign-off first run      +73.0       0          +4.9       7         0        20,616     99,555
07    route, barrier RTL           +37.4       0          +5.3       7         0        not kept   99,641
08    clock arm balance            stopped     n/a        n/a        9         n/a      n/a        98,203
09    corner density caps          stopped     n/a        n/a        8         n/a      n/a        99,035
10    channel density caps         stopped     n/a        n/a        5         n/a      n/a        98,995
11    band-width caps, 20% M2-M4   +42.7       0          +4.8       4         0        20,421     97,066
12    route, credit RTL            +37.9       0          +2.5       2         0        20,585     99,162
13    whole sign-off, clean clone  +67.9       0          +3.8       8         0        20,751     101,019
14    clock trunk, west tap        +52.9       0          +6.0       6         0        20,852     101,962
15a   grid trial, 2 um M8 and M9   +83.2       0          +3.7       3         134      n/a        n/a
15b   grid trial, dense M5 banks   +65.6       0          +5.8       6         134      n/a        n/a
16    final grid, whole sign-off   +98.8       0          +4.9       3         0        20,639     99,710
17    scan chains by clock leaf    +71.7       0          +8.4       3         0        not kept   91,177
18    ring read select region      +73.2       0          +8.5       0         0        not kept   90,608
19a   clock buffer spacing         +85.9       0          +8.4       0         0        19,944     90,827
19    M7 over register banks       +83.6       0          +8.1       0         0        19,885     90,348
19c   M7 over the whole core       stopped     n/a        n/a        1         n/a      19,857     90,193
20    release, whole sign-off      +107.3      0          +7.5       0         0        19,896     90,450
21    release 1.1, paired virus    +107.3      0          +7.5       0         0        19,896     90,450
22a   SRAM gates, delay cells      +102.5      0          +2.3       0         0        19,587     86,758
22b   late leaves taken out        stopped     n/a        n/a        1         n/a      n/a        86,446
22c   gated trees, RVT port bufs   +86.9       0          +2.4       0         0        19,665     86,971
22    release 1.2, whole sign-off  +101.3      0          +1.3       0         0        19,665     86,971
23c   link caps 46%, window 55%    stopped     n/a        n/a        4         n/a      n/a        n/a
23f   tree skew bound 24 ps        stopped     n/a        n/a        3         n/a      n/a        86,714
23    bank gap caps, sign-off      +123.7      0          +0.9       0         0        not read   86,541
24a   delayed clock branches       stopped     n/a        n/a        1         n/a      n/a        86,365
24d   24a, gap caps 35%, no M6     stopped     n/a        n/a        1         n/a      n/a        87,334
      reserve
24e   24a, no M6 reserve           +104.9      0          +3.3       0         0        not read   86,392
24    release 1.2, sign-off        +127.0      0          +1.1       0         0        13,971     86,392
25a   ECO, fill window 2 um        +104.9      0          +3.5       n/a       0        not read   86,434
25    release 1.3, ECO sign-off    +127.0      0          +1.3       n/a       0        13,975     86,434
26    release 1.3 timed at 1.0 ns  -123.0      -70,490    +1.3       n/a       n/a      13,975     86,434
27    1.0 GHz, release 1.3 grid    +61.3       0          +2.1       0         0        not read   88,076
29    M6, M7 every 2.7 um          stopped     n/a        n/a        0         237      not read   88,639
30    M6 twins of both nets        stopped     n/a        n/a        0         99       not read   89,485
30b   twins clear of the banks     stopped     n/a        n/a        0         39       not read   89,413
31    M6 twins of VDD alone        +63.8       0          +4.1       0         0        not read   88,126
32a   frozen outline               stopped     n/a        n/a        1         3        not read   87,665
32    macro grid without M7        +33.2       0          +3.1       1         0        not read   88,307
32b   window cap 54%, release 2.0  +49.1       0          +3.0       1         0        14,103     87,913
34    release 2.0, sign-off        +55.4       0          +0.8       1         0        14,103     87,913
35    credit and ring RTL          +62.8       0          +2.5       0         0        14,101     87,855
36    ECO hold margin 4 ps         +62.8       0          +4.2       0         0        not read   87,863
37    release 2.1, sign-off        +53.0       0          +4.1       1         0        14,220     89,063
====  ===========================  ==========  =========  =========  ========  =======  =========  ==========

The hold figure of runs 03 to 04 is the repair's own floor (``HOLD_MARGIN``
5 ps); it was not read separately. Run 06 gives sign-off's slack of the
first sign-off run (on run 05-2), and the cells and area of the ECO database
``6_final``, which added one slew buffer and 708 hold buffers and routed to
0 violations. Runs 07 to 12 are recorded together (global route overflow);
their ECO stage found nothing to repair, so ``6_final`` is the routed
database. Runs 13 and 16 give the whole sign-off run's slack (setup at
SS, hold at FF, both modes), the others the flow's. The DRC column of the
grid trials counts the router's spacing faults between their 2 um straps.
Runs 17 to 19 give the flow's figures and its placed instance count, and
run 20 sign-off's slack and placed cells with the flow's area. Records: runs 07 to 12
(global route overflow), run 13 (first whole sign-off), runs 14 to 16 (power
grid and IR), run 16 (sign-off), runs 17 and 18 (scan order and ring select),
run 19 (IR hot spots), run 20 (release sign-off) and run 21 (release 1.1
sign-off, with the paired virus, the release bars and further DRC windows).
Run 21 rebuilt run 20's database, so its flow figures are run 20's.
Runs 22a to 22c are the trials of release 1.2 on the gated RTL, with run 21's
synthesis settings. 22a passed sign-off setup (+117.4 ps) but missed sign-off
hold by 3.2 ps on four port paths that its ECO stage did not see, 22b stopped
at the global route, and 22c is the flow of run 22, which rebuilt it in a
clean clone and gives sign-off's slack. Record: run 22 (release 1.2 sign-off,
with the recovery of area and power).

Runs 23c and 23f are trials of the new link and window caps, and run 23 is
the whole sign-off of commit 4ceaf0a, whose clock report misses the core
skew target. Record: run 23 (link caps and bank gaps).

Runs 24a, 24d and 24e are trials of the delayed clock branches on run 23's
synthesis and placement (24d placed again), with the instances at the
global route for the stopped ones, and run 24 is the whole sign-off of
commit 7491da3, which replaces run 22 as release 1.2. Record: run 24 (early
clock branches).

Run 25a is the first layout of the configuration reserved-bit ECO on run
24's routed database, and run 25 the whole sign-off of commit 8f0c1a5,
which rebuilt release 1.2 and built the ECO on it as release 1.3. The ECO's
incremental global route prints no overflow figure. Record: run 25
(configuration reserved-bit ECO).

Run 26 is sign-off's timing of release 1.3's routed database at a core
period of 1.0 ns, and run 27 the flow of release 1.3 at that period. Run 28
is the what-if drop analysis of candidate grids on run 27's placement and
power, with no layout of its own. Runs 29 to 31 route the candidate grids,
30 and 30b stopping in detailed routing with the faults given. Runs 27 to 31
were built on a die of 249.48 x 124.74 um, as the floorplan script then
derived the outline from the cell area. Runs 32a to 32b keep the frozen
outline: 32a stopped on 3 shorts between the core's M7 straps and those of
the register-file banks' macro grid, 32 routed clean but placed the window
region at 60.1%, and 32b is the release database. Run 33 is the sign-off of
run 32b in the working build that wrote the record, and run 34 the release
run of commit 3fb3428 (``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone), which gives sign-off's slack at 1.0 GHz. The overflow of runs 32 to
34 is one gcell edge beside the scoreboard banks one track over, passed to
the detailed router, which ends with 0 faults. Record: run 34 (release 2.0, the 1.0 GHz
grade).

Run 35 is the layout of the first credit admission and ring change and its
``make signoff`` in the working build, which missed hold at FF by 0.18 fs
on one endpoint. Run 36 is the ECO on run 35's routed database with routed
hold held to 4 ps, whose sign-off slack check passed. Run 37 is the layout
of release 2.1's RTL, its ``--record`` runs and the release run of commit
38e6dab from a clean clone. The global route of runs 35 and 36 ends with no
overflow, and that of run 37 with one marker, which the detailed router
clears. Record: run 37 (release 2.1, credit errors and odd rings).
