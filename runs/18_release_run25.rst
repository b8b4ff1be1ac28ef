=========================================
Run 25: configuration reserved-bit ECO
=========================================

1 Cause and change
==================

Release 1.3 refuses a configuration packet whose reserved bits are not 0
(interface specification, section 6). The change was made as a functional
ECO on the routed database of release 1.2 (run 24), as plan section 16
describes. The RTL and bench changes are patches in ``eco/config_reserved``,
applied by make to a copy of ``rtl/`` and ``tb/``. The copy is synthesized
with the frozen synthesis script, ``scripts/eco_cones.py`` compares its
netlist with release 1.2's, and ``flow/eco_functional.tcl`` builds the new
cones of the 53 registers of plan section 16.2 into release 1.2's routed
database, sweeps what no longer drives a load, places the new cells in free
sites with every start cell locked, and routes the changed nets again.

The synthesis of the patched copy gave 72,899 cells against 72,692, and its
gate names and most of its structure differ from release 1.2's. The cone
comparison found 102 new gates, 205 nets of release 1.2 that the new gates
read, and 58 gates of release 1.2 left without a load. In the layout the
sweep removed those 58 and two repair buffers behind them. The script took
1,152 fill and decap cells out around the new cells, and placement moved 13
new cells more than one row from their target (the farthest by 7.5 um). The
detailed router ended with 0 violations after five passes (52, 6, 1 and 0
violations). The stage took 71 s.

2 Trials
========

The first ECO layout run (trial 25a) took fill out in a window of 2 x 0.54 um
around each new cell, and 23 new cells then moved over more than one row,
the farthest by 10.2 um. Run 25 takes a window of 3 x 0.81 um. A quick
sign-off of trial 25a and of run 25's database in the working build (frozen,
goals, logic, timing and routing checks, then the bench, coverage, mutants
and faults) passed before the whole run; its frozen figures were 102 cells
added, 60 removed, 0 moved and 406 nets rerouted.

To see that the equivalence check catches an incomplete register list, the
ECO was built once with ``config_apply`` left out of the list. Sign-off's
equiv check on that database failed:

::

    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 17508 registers' next states differ from
            the synthesised netlist: u_host_port.config_apply

3 Sign-off
==========

``make signoff`` ran from an empty ``build/`` in a clean clone of 8f0c1a5,
with the limits and the testbench of the lock. It rebuilt release 1.2, whose
sign-off gave ``SIGNOFF PASS fayalite_cp: 29 passed`` and whose DEF is equal
to run 24's, and then the ECO, whose DEF is equal to the working build's.
The ECO's sign-off ended:

::

    PASS  frozen       10 of 10 items passed
            note: placement: frozen.except allows 60 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF PASS fayalite_cp_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, record

The goals read ``cells_added`` 102 (bound 160), ``cells_removed`` 60 (100),
``cells_moved`` 0 (0) and ``nets_rerouted`` 408 (1,050); ``cells_resized``
was 0. The fault ``reserved_gaps`` (the gap bits of a bounds packet not
checked) failed the config run, as it must. Every project check passed on
both databases and ``make signoff`` exited with 0. On the ECO database:
the floorplan check of the final chains, scan shift of all 16 chains
(17,486 flops), the four-state run from reset, the design figures, the
power margin, the SRAM power split, the hold buffer count, the polarity
inverter count, the instance classes and the virus activity summary. The
clock tree is frozen, so release 1.2's clock report stands for it.

On the same ECO database, in the working build whose DEF is equal to this
run's, and with the sign-off record of this run committed, ``signoff run
signoff/fayalite_cp_eco1.toml --release`` with its own output folder gave:

::

    PASS  mutants      2 of 2 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       36 of 36 items passed
    SIGNOFF PASS fayalite_cp_eco1: 31 passed; not applicable: antenna,
    rebuilt, levels

An earlier ``--release`` run on the same database, before the record held
the ECO's figures, passed every other check and failed record for the
missing rows.

``make handoff`` in the same clone collected the views of the ECO database
(84 files, the signed-off DEF equal to the handed-off one). Its abstract LEF
is byte for byte release 1.2's, and its pin order files equal
``doc/pins``. CI (``bash .ci/run``) from a clean clone of 1beade1 (the same
flow and patches, with later documents) with an empty ``HOME`` passed all 7
steps in 24 minutes, beside this run.

4 Before and after
==================

The ECO database is set against run 24 below. Sign-off figures come from
each run's sign-off, the others from the project's scripts on the same
database.

==========================================  ==============  ==============
figure                                      run 24          run 25
==========================================  ==============  ==============
cells added, removed, resized, moved        n/a             102, 60, 0, 0
nets rerouted                               n/a             408
placed instances                            86,392          86,434
synthesis cells                             72,692          72,887
cell area, final                            13,971 um2      13,975 um2
wire length                                 960,789 um      963,056 um
core setup, func, SS                        +127.0 ps       +127.0 ps
core setup, func, TT / FF                   +290.1/+312.5   +289.7/+312.3
fabric setup, func, SS                      +249.2 ps       +248.3 ps
scan shift setup, SS                        +940.1 ps       +940.1 ps
hold, func, FF / SS / TT                    +1.1/+8.1/+7.5  +1.3/+8.1/+8.9
hold, shift, FF                             +1.8 ps         +1.5 ps
port register skew to the mean, SS          18.3 ps         18.3 ps
VDD drop at virus power                     2.261%          2.261%
power, virus, TT                            102.21 mW       102.23 mW
cells, virus                                27.55 mW        27.57 mW
power, sustained, TT                        85.29 mW        85.33 mW
cells, sustained                            23.71 mW        23.77 mW
SLVT share, final                           2.93%           2.93%
hold buffers                                1,433           1,433
polarity inverters, final                   8,050           8,051
DRC violations, windows checked             0, 65           0, 65
mutants, control mutants                    30 of 30,       29 of 30,
                                            19 of 20        19 of 20
==========================================  ==============  ==============

The worst core setup path is not on a changed net, and its figure stays.
The worst hold paths are those of run 24 (the ring's skid register into ring
bank 0's write data in func mode, a completion link register pair in shift
mode), on no changed net; they moved by 0.2 and 0.3 ps, which was not traced
further. At the 53 registers the flow's extraction
reads +146.3 ps of setup at SS (run 24: +256.6 ps) and +21.0 ps of hold at
FF (run 24: +34.6 ps). The setup at those registers fell by about 110 ps,
more than plan section 16.5 estimated (60 to 90 ps), because the reserved
bits come from the head word's registers along the north edge and their
reduction runs up to 90 um east to the registers.

The virus draws 16.0% more cell power than the sustained workload (run 24:
16.2%). The sustained figures moved by 0.04 mW because the ECO's bench draws
fewer random numbers in its configuration packets, so the sustained run's
traffic is not the same as release 1.2's. The fabric setup read +248.3 ps
(the fabric chain's scan output) against +249.2 ps; the difference was not
traced.

5 Failed or not checked
=======================

* Mutants: one mutant of the drawn set survived in run 25, ``window.sv``
  line 302, window entry 1's cause bit 1 inverted where the granted entry's
  cause is gathered. It is not on a changed line. Release 1.2's draw caught
  all 30; the ECO's bench draws fewer random numbers in the config run, so
  the random and backpressure runs changed, and the draw is made on the
  patched copy. The mutants check passed at its bar. The mutated OR input
  is entry 23's cause (the netlist's flat bit 1), reached only when entries
  0 to 22 are taken, and no null task of the bench got past entry 11. A
  case added to ``+test=errors`` after this run (run 25b) holds a writer,
  fills entries 0 to 22 with its readers and grants a source-version error
  from entry 23. With it the ECO's bench, coverage, mutants and faults
  passed again on the same patched copy, and the mutant was caught
  (mutants 30 of 30, control 19 of 20). That bench is not part of run 25's
  whole sign-off.
* The DRC deck ran on 65 of the 325 windows. Of the 11 windows that hold new
  cells, 5 were checked (50 of the 102 cells), with 0 violations, and 6 were
  not. The router reported 0 violations over the whole design.
* The incremental global route prints no overflow figure, so the ECO's
  overflow was not read; its detailed route ended with 0 violations.
* The clock report was not run on the ECO database. The frozen clock tree
  check passed, and the clock check of sign-off passed.
* The IR maps were not drawn again. The drop moved by 0.002 mV.
