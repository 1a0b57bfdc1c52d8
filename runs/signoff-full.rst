===================
First full sign-off
===================

The first whole sign-off ran on the layout of the ``hold margin 0.2`` run
(``signoff run signoff/ocu.toml -j 4 --out build/signoff-full``). These are
the summary lines it had printed when this record was written::

    PASS  placement    3 of 3 items passed, 61 s
    FAIL  crossings    2 of 4 items passed, 131 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.second_stage (clk).
            fail unlisted/shift: 1642 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.second_stage (clk).
    PASS  antenna      1 of 1 items passed, 141 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 233 s
    FAIL  electrical   18 of 19 items passed, 235 s
            fail port_buffers: 31 ports meet logic with no buffer or pad between: raw_in[128], raw_in[129], raw_in[130], raw_in[131], raw_in[132] and 26 more
    PASS  slack        39 of 39 items passed, 237 s
    PASS  corners      12 of 12 items passed, 238 s
    PASS  bench        15 of 15 items passed, 361 s
    FAIL  equiv        5 of 6 items passed, 405 s
            fail macros: 1 of 1812 macro inputs differ from the synthesised netlist: u_back.u_scorer.u_coef.u_macro/A_CLK
    PASS  routing      6 of 6 items passed, 459 s
    PASS  clocks       10 of 10 items passed, 494 s
    PASS  lvs          13 of 13 items passed, 811 s

Timing passes in both modes at every corner, and so do routing, antennas,
the grid, the clock checks and LVS. Three items fail.

The reset crossings are not listed in the sign-off configuration. They are a
design and configuration matter, not one of the layout. The func entry can
be taken from the draft that sign-off wrote (``scheme = "reset"`` from
``rst_n`` to the two stages of ``u_reset_sync``), and the shift mode needs
an entry of its own for the bypassed reset.

The port buffers are described in ``port-buffers.rst``. The clock tree
stage now buffers every port.

The equivalence failure is a fault of the clock tree stage. The SRAM clock
pins are hung on the tree after it is built, one level above the leaf
nearest each SRAM, and the leaf nearest ``u_coef`` was behind one of the
scorer's clock gates. The coefficient memory would then have stopped with
that gate. The stage now takes a net for an SRAM only where the way up to
the clock port has tree buffers alone, and ``u_coef`` joins an ungated net
214 um away.

DRC, power, IR drop, mutants and the gate-level runs had not reported yet.
Their lines will be at the end of ``build/signoff-full.log``, and the full
report in ``build/signoff-full/report.json``. Neither of the two fixes above
has been through a whole sign-off.

Second full sign-off
====================

The second whole run (commit 72e5442, ``signoff run signoff/ocu.toml --out
build/signoff-full``) read the layout that the scripts make now, with the
port buffers, the SRAM clocks on ungated nets and the reset crossing listed
for both modes. Every check passed but ``record``, which needs a first run
with ``--record`` to write ``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        15 of 15 items passed, 11 s
    PASS  coverage     3 of 3 items passed, 15 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  crossings    6 of 6 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  macros       19 of 19 items passed, 165 s
    PASS  mutants      2 of 2 items passed, 173 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 179 s
    PASS  slack        39 of 39 items passed, 191 s
    PASS  corners      12 of 12 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 379 s
    PASS  exceptions   3 of 3 items passed, 430 s
    PASS  clocks       10 of 10 items passed, 430 s
    PASS  constrained  19 of 19 items passed, 431 s
    PASS  sdc          20 of 20 items passed, 437 s
    PASS  power        3 of 3 items passed, 441 s
    PASS  routing      6 of 6 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 544 s
    PASS  ir           2 of 2 items passed, 544 s
    PASS  lvs          13 of 13 items passed, 747 s
    PASS  drc          3 of 3 items passed, 2828 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

The main figures of that run:

==========================================  ==========
figure                                      value
==========================================  ==========
worst setup slack, func, slow corner        0.560 ns
worst hold slack, both modes, fast corner   0.129 ns
worst setup slack, shift, slow corner       13.21 ns
clock skew / mean latency                   0.235 / 1.70 ns
port skew                                   0.144 ns
placed cells / logic cells                  67,320 / 47,156
utilization                                 56.7%
power at the workload, typical corner       56.8 mW
static IR drop                              0.09% (1.1 mV)
DRC markers (main and extra rules)          0
==========================================  ==========

DRC took 47 minutes of the 48. The block is flat, so this run is also its
flat timing. The drop is measured from ideal supplies at the block's own
TopMetal1 pins, so the chip's grid above them is not counted.

Release rebuild
===============

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 5169e02
rebuilt synthesis, the layout and the GDS, and ended with::

    PASS  drc          3 of 3 items passed, 2747 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ocu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SCAN_SIM PASS chains 8 flops 9260
    LOOP_SLACK item7_loop slow 1.327 0.381
    LOOP_SLACK run_acc slow 1.215 0.498

Its figures equal those of the second run, so the flow repeats exactly at
four threads. The clone had no copy of the locked limits beside it, so
``lock`` and ``record`` were not judged there. The figures it recorded are
in ``runs/signoff.csv``.

Full sign-off 3, after the hold recovery
========================================

The hold recovery (``hold-recovery.rst``) and the repair stage moved the
area, power and slack figures, so the whole sign-off was run again with
``--record`` on the layout of commit 07446bd's settings, built from the
sources in a folder of its own (``make signoff FLOW_BUILD=build/flow-rel
SIGNOFF_FLAGS="--record -D flow=build/flow-rel"``). The locked limits lay
beside the checkout, so ``lock`` was judged. It ended::

    PASS  lvs          13 of 13 items passed, 628 s
    PASS  drc          3 of 3 items passed, 2632 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ocu: 30 passed; not applicable: frozen, levels, faults, record
    LOOP_SLACK item7_loop slow 1.211 0.245
    LOOP_SLACK run_acc slow 0.917 0.405

Its DEF is byte for byte that of the ``hold recovery, 0.15`` run, made
from the same sources two hours earlier, so the flow repeats exactly at
eight threads. That run judged the unfilled GDS. The filled hand-off GDS
of the same layout passed the same DRC and LVS checks on their own
(``--only drc,lvs``).

==========================================  ===============  ===============
figure                                      sign-off 2       sign-off 3
==========================================  ===============  ===============
worst setup slack, func, slow corner        0.560 ns         0.860 ns
worst hold slack, both modes, fast corner   0.129 ns         0.080 ns
worst setup slack, shift, slow corner       13.21 ns         13.06 ns
clock skew / mean latency                   0.235 / 1.70 ns  0.199 / 1.67 ns
port skew                                   0.144 ns         0.101 ns
placed cells                                67,320           60,891
cell area                                   1,119,449 um2    1,051,149 um2
utilization                                 56.7%            54.6%
power at the workload, typical corner       56.8 mW          56.5 mW
static IR drop                              0.09% (1.1 mV)   0.063% (0.75 mV)
DRC markers (main and extra rules)          0                0
==========================================  ===============  ===============

``runs/signoff.csv`` holds this run's figures.
