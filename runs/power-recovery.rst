==============================
Power recovery for release 1.1
==============================

Release 1.0 (commit 3db5468) took 56.5 mW at the sustained workload,
typical corner. Its per-instance power put 35.7 mW in the 9,260 flops and
13.0 mW in the clock tree, 5.7 mW in the logic and 2.2 mW in the SRAMs. It
had 10 clock gates, on the run queue entries, the feature buffer and the
coefficient registers, so 6,816 flops were clocked in every cycle whether
they loaded or not. Such a flop drew about 4.6 uW, a flop behind a gate
that is almost never open 0.53 uW.

Analysis
========

``make power-table`` traced every register of the release 1.0 layout to
its clock gate and leaf buffer, took each group's power and its share of
the leaf buffers from the per-instance power of that layout's sign-off
run, and took from the workload run the share of cycles in which the group
must load (``scripts/gate_duty.sv`` counts every gate's enable and the load
condition of the ungated groups). A gate was predicted to save the group's
clock power, less that of a stopped flop, and its leaf buffers' share, in
the cycles when it is closed, less 2.1 uW for the gate itself. The table is
``clock-gating-table.rst``. The nine groups gated in 1.1 were predicted to
save 21.7 mW. The input beat register and the pixel stage load in 69% of
the cycles, the pass-through stages in every cycle, and the run
accumulators' enable is the foreground compare on the run accumulator
loop, so those keep the free-running clock. The record read capture
(predicted 1.25 mW) was left out, because the macro's output changes on
writes too and the target is met without it. The input skid was expected
to load in nearly every cycle, but each entry loads in about a third of
them, and its gates were predicted to save 1.4 mW.

Changes
=======

* Clock gates through ``ocu_clock_gate`` on the close queue entries (32),
  the label pool state vectors (16, one per 16 labels), the pending fetch
  bits (16), the record slices' last-record and contribution words (16),
  the scorer lanes, sums and bias products while scoring (5), the frame
  summary fields (1) and the input skid entries (2), 88 more than 1.0.
* The SRAMs hang on a tree net chosen by its arrival, because the nets
  above the leaf buffers nearest ``u_coef``, ``u_links`` and ``u_rec3`` were
  0.71 to 0.80 ns early once the tree ran through the gates.
* 56 clusters of spare cells, and decoupling up to 327 pF placed before
  detailed routing (``decap-m1b.rst``).

Results
=======

Both columns are sign-off figures on extracted parasitics. The 1.0 column
is the release run of commit 3db5468 (its power breakdown from the third
full sign-off, whose layout is the same). The 1.1 column is the full
sign-off run that renewed ``signoff.csv`` (``make signoff SIGNOFF_FLAGS=--record``), on the layout that
the release run of 1.1 rebuilt byte for byte (``release-1.1.rst``).

==========================================  ================  ================
figure                                      release 1.0       1.1
==========================================  ================  ================
clock gates                                 10                98
flops behind a gate                         2,444 of 9,260    7,092 of 9,260
power at the workload, typical corner       56.5 mW           33.6 mW
clock tree and gates                        13.0 mW           7.7 mW
flops                                       35.7 mW           18.2 mW
logic                                       5.7 mW            5.5 mW
SRAMs                                       2.2 mW            2.2 mW
clock buffers                               1,473             1,789
setup WNS, func, slow corner                0.860 ns          0.717 ns
setup WNS, shift, slow corner               13.06 ns          13.42 ns
hold WNS, func, fast corner                 0.080 ns          0.074 ns
hold WNS, shift, fast corner                0.080 ns          0.074 ns
item-7 loop, setup (slow, typ, fast)        1.211, 3.687,     1.415, 3.813,
                                            5.107 ns          5.251 ns
item-7 loop, hold (slow, typ, fast)         0.245, 0.153,     0.271, 0.176,
                                            0.100 ns          0.107 ns
run accumulators, setup (slow, typ, fast)   0.917, 3.530,     1.393, 3.850,
                                            5.072 ns          5.253 ns
run accumulators, hold (slow, typ, fast)    0.405, 0.237,     0.344, 0.217,
                                            0.135 ns          0.137 ns
register clock spread, slow corner          0.198 ns          0.286 ns
SRAM clock offsets, slow corner             -0.18 to -0.25,   -0.15 to -0.30
                                            ``u_coef`` -0.70  ns
synthesized cells                           49,948            44,616
placed cells (fill, decap, macros aside)    60,891            56,348
cell area                                   1,051,149 um2     1,028,433 um2
spare cells                                 0                 672 (504 logic,
                                                              168 ties), 56
                                                              clusters
decap cells                                 0                 9,993 (327 pF)
static IR drop                              0.063%            0.069%
==========================================  ================  ================

The prediction was 56.5 - 21.7 = 34.8 mW, and the layout gives 33.6 mW.
The clock tree gained 316 buffers, since every gate drives a subtree of
its own, but draws 5.3 mW less, since the buffers behind a closed gate do
not switch. The SRAMs sit 0.15 to 0.30 ns ahead of the mean arrival of
their registers at the slow corner, ``u_coef`` 0.30 ns ahead of its
launch registers and 0.26 ns ahead of its capture registers (clock
report). The register clock spread grew with the gates in the tree, and
the registers behind gates arrive 0.04 ns after the others at the slow
corner. The worst setup slack at global placement read -0.450 ns on the
record slice update, against the plan's -0.42 ns there, and is met after
the tree.

Sign-off
========

The full sign-off of the 1.1 layout, with the kit's extra DRC rules, in
``make signoff SIGNOFF_FLAGS=--record`` (49 minutes at eight threads, 48 of
them in DRC)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        15 of 15 items passed, 20 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 134 s
    PASS  crossings    6 of 6 items passed, 136 s
    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        39 of 39 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  corners      12 of 12 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  macros       19 of 19 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 202 s
    PASS  exceptions   3 of 3 items passed, 328 s
    PASS  constrained  19 of 19 items passed, 328 s
    PASS  clocks       10 of 10 items passed, 328 s
    PASS  sdc          20 of 20 items passed, 329 s
    PASS  gatesim      24 of 24 items passed, 394 s
    PASS  routing      6 of 6 items passed, 474 s
    PASS  power        3 of 3 items passed, 483 s
    PASS  rtl          7 of 7 items passed, 564 s
    PASS  ir           2 of 2 items passed, 574 s
    PASS  lvs          13 of 13 items passed, 761 s
    PASS  drc          3 of 3 items passed, 2869 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ocu: 30 passed; not applicable: frozen, levels, faults, record

Its goals include ``power_mw`` at most 45.0. The project's own checks
passed after it (scan shift, four-state reset, loop slack, the clock report
in both modes, views read-back).

Problems met on the way
=======================

* Sign-off takes at most twelve bench runs, so the new case for the
  pending fetch bits runs under the ``shapes`` entry as ``shapes_0``.
* Sign-off's RTL reader took the scorer's lane registers for memories with
  two write clocks, since the other elements of their arrays stayed on the
  free clock. Each lane now has registers of its own.
* The spare tie nets first had the names of their tie cells, which the
  netlist readers of sign-off refuse.
* The clock report failed on the spare flops, whose clock pins are tied,
  and now leaves them out by name.

Not checked
===========

The power figures leave out glitches, since the activity comes from a
simulation without cell delays. The power of each group after gating was
not measured group by group, only the totals by cell class. The decap was
sized from release 1.0's switched capacitance, not from a dynamic drop
analysis.
