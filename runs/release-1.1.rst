===========
Release 1.1
===========

Release 1.1 is commit 913776d. It was built once from a clean clone of
that commit, with a copy of the locked files beside it (the limits, the
testbench and the bench cases) and an empty home folder::

    make signoff SIGNOFF_FLAGS=--release

That run synthesized the RTL, made every layout stage to the repair on
extracted parasitics, wrote the views and the filled GDS, ran the whole
sign-off with the release bars and then the project's own checks. It
took 16 minutes at eight threads. Its DEF is byte for byte that of the
full sign-off that renewed ``signoff.csv`` with ``--record`` (the layout of
``power-recovery.rst``).

Sign-off
========

The summary lines of the release run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        15 of 15 items passed, 14 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 69 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  crossings    6 of 6 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  slack        39 of 39 items passed, 126 s
    PASS  corners      12 of 12 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  macros       19 of 19 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 180 s
    PASS  exceptions   3 of 3 items passed, 289 s
    PASS  clocks       10 of 10 items passed, 289 s
    PASS  constrained  19 of 19 items passed, 289 s
    PASS  sdc          20 of 20 items passed, 296 s
    PASS  gatesim      24 of 24 items passed, 349 s
    PASS  power        3 of 3 items passed, 428 s
    PASS  routing      6 of 6 items passed, 436 s
    PASS  rtl          7 of 7 items passed, 518 s
    PASS  ir           2 of 2 items passed, 519 s
    PASS  lvs          13 of 13 items passed, 701 s
    PASS  drc          3 of 3 items passed, 747 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ocu: 31 passed; not applicable: frozen, levels, faults

The release bars leave the kit's extra DRC rules out for a block of over
10,000 cells, which the command notes. The full sign-off that renewed
``signoff.csv`` ran them on the same filled GDS, and they passed.

Project checks
==============

``make own-checks`` ran after the sign-off command in the same build. The
second clock report is the one with the shift constraints::

    SCAN_SIM PASS chains 8 flops 9260
    RESET_CHECK PASS after 44 cycles
    RESET_CHECK PASS after 44 cycles
    LOOP_SLACK item7_loop slow 1.415 0.271
    LOOP_SLACK item7_loop typ 3.813 0.176
    LOOP_SLACK item7_loop fast 5.251 0.107
    LOOP_SLACK run_acc slow 1.393 0.344
    LOOP_SLACK run_acc typ 3.850 0.217
    LOOP_SLACK run_acc fast 5.253 0.137
    LOOP_SLACK_RESULT PASS
    CLOCK_TREE slow skew 0.420 insertion 1.453 1.746 1.873
    CLOCK_TREE slow register skew 0.286
    CLOCK_TREE typ skew 0.247 insertion 0.977 1.149 1.225
    CLOCK_TREE typ register skew 0.160
    CLOCK_TREE fast skew 0.157 insertion 0.699 0.803 0.856
    CLOCK_TREE fast register skew 0.100
    CLOCK_GATES slow registers 7092 gated, mean 1.756, 2168 ungated, mean 1.716; enable setup 1.950 hold 1.070
    CLOCK_GATES typ registers 7092 gated, mean 1.155, 2168 ungated, mean 1.129; enable setup 4.220 hold 0.650
    CLOCK_GATES fast registers 7092 gated, mean 0.807, 2168 ungated, mean 0.789; enable setup 5.530 hold 0.410
    CLOCK_REPORT PASS
    CLOCK_TREE slow skew 0.420 insertion 1.453 1.746 1.873
    CLOCK_TREE slow register skew 0.286
    CLOCK_TREE typ skew 0.247 insertion 0.977 1.149 1.225
    CLOCK_TREE typ register skew 0.160
    CLOCK_TREE fast skew 0.157 insertion 0.699 0.803 0.856
    CLOCK_TREE fast register skew 0.100
    CLOCK_GATES slow registers 7092 gated, mean 1.756, 2168 ungated, mean 1.716; enable setup 33.620 hold 1.070
    CLOCK_GATES typ registers 7092 gated, mean 1.155, 2168 ungated, mean 1.129; enable setup 35.890 hold 0.650
    CLOCK_GATES fast registers 7092 gated, mean 0.807, 2168 ungated, mean 0.789; enable setup 37.200 hold 0.410
    CLOCK_REPORT PASS
    VIEWS_READBACK PASS

Exit criteria
=============

==========================================  ===========  ====================
criterion                                   RTL          final routed netlist
==========================================  ===========  ====================
sustained throughput (``workload``)         0.9575       0.9575
peak throughput (``peak``)                  1.0          1.0
pass-through latency (every run)            2            2
result latency (every run, bound 51)        50           50
power at the workload, typical corner       not judged   33.6 mW (goal 45.0)
==========================================  ===========  ====================

The RTL figures are the bench check's and the netlist figures those of
the ``gatesim`` runs on the final netlist, from three random starts and
from all ones.

Not run or not judged here: density (the sign-off command does not check
it), the insides of the SRAMs, glitch power, dynamic drop, and the shift
mode in the timing models. ``make views-readback-test`` and ``make
test-scripts``, which show the read-back and the project's checks refusing
damaged inputs, ran on this layout outside the release run (17 of 17
cases and 7 of 7 damaged views refused). ``.ci/run`` passed on a clean
clone of the same commit in 4 minutes.

Targets at release 1.1
======================

Until release 1.3 the README gave each release's figures in a column of
its targets table. This is the column of release 1.1, from its release
build, as it stood there.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1
     - run
   * - clock
     - 120 MHz, 0.25 ns setup and 0.05 ns hold uncertainty, 5% OCV
     - setup slack 0.717 ns (slow), hold slack 0.074 ns (fast)
     - sign-off, both modes, three corners
   * - scan shift
     - 25 MHz
     - setup slack 13.42 ns, hold slack 0.074 ns
     - sign-off
   * - power at the workload
     - at most 45.0 mW (the 1.1 goal), typical corner
     - 33.6 mW (clock 7.7, flops 18.2)
     - sign-off (``power_mw`` goal from 1.1)
   * - sustained throughput
     - 0.95 pixel per cycle or more
     - 0.9575 on the RTL and the final netlist
     - bench ``workload``, sign-off ``gatesim``
   * - peak throughput
     - 1 pixel per cycle
     - 1.0
     - bench ``peak``
   * - result latency
     - 160 / LANES + 11 cycles (51 at 4 lanes)
     - 50
     - every bench run
   * - pass-through latency
     - exactly 2 cycles
     - 2
     - every bench run
   * - item-7 loop slack
     - not negative at any corner
     - setup 1.415 ns (slow), 3.813 ns (typical), 5.251 ns (fast); hold 0.271, 0.176 and 0.107 ns
     - ``make loop-slack`` on the routed database (1.0: typical corner after the release, commit 38460aa)
   * - run accumulator slack
     - not negative at any corner
     - setup 1.393 ns (slow), 3.850 ns (typical), 5.253 ns (fast); hold 0.344, 0.217 and 0.137 ns
     - ``make loop-slack`` on the routed database
   * - static IR drop
     - 3% per rail
     - 0.069% (0.83 mV), the block's grid only
     - sign-off, at the workload's power
   * - DRC and LVS
     - clean
     - 0 markers on the filled GDS, LVS clean
     - sign-off
   * - outline
     - 1.4:1, 52% starting utilization, at most 3,520,000 um2
     - the same
     - sign-off (``die_area_um2`` goal), ``make check_floorplan``
   * - size
     - about 31,000 cells (an estimate), at most 62,000 synthesized
     - 44,616 synthesized, 56,348 placed (672 of them spares)
     - sign-off ``size``; placed cells counted without fill, decap and macros
   * - clock gates
     - gate the groups that are idle most of the time
     - 98 gates, 7,092 gated flops
     - ``make clock-report``
   * - spare cells and decoupling
     - about 1% of the logic cells as spares; decap where DRC passes
     - 56 clusters, 504 spare logic cells and 168 ties; 9,993 decap cells, 327 pF
     - stage logs, ``doc/spare_cells.rst``
   * - mutants and coverage
     - 85% and 70% caught, 90% of lines and branches
     - 29 of 30 and 20 of 20, 98.7% and 97.6%
     - sign-off
   * - density below TopMetal2
     - the kit's rules on the filled GDS (from 1.2), TopMetal2 the chip's
     - Activ 31.0%, not judged (``runs/density-baseline.rst``)
     - sign-off ``drc`` with ``[decks] density``, ``make density-table``
   * - register clock spread
     - at most 0.20 ns at the slow corner (from 1.2); gates within 100 um of their registers
     - 0.286 ns; farthest gate 284.1 um
     - ``make clock-report``
   * - hand-off views
     - equal to a new build, models within 1%
     - ``rebuilt`` passes; read-back worst 2.1 ps
     - sign-off, ``make views-readback``

The README's paragraphs on release 1.1, as they stood until release 1.3:

**Release 1.1 is commit 913776d.** It adds clock gating on the register
groups that are idle most of the time, spare cells and decoupling, on the
outline, pins, macro places and grid of 1.0. Its release build gave
SIGNOFF PASS (31 checks passed, with ``lock``, the testbench and cases
included, ``record``, ``rebuilt`` and the power and outline goals judged),
and the project's own checks passed (``runs/release-1.1.rst``). Its DEF is
byte for byte that of the full sign-off, with the kit's extra DRC rules,
that renewed ``runs/signoff.csv``. The power analysis and the
before-and-after figures are in ``runs/power-recovery.rst``.

Closed in release 1.1: the power goal (45.0 mW) with clock gates on nine
more register groups, the power table and its prediction, the bench case
for the pending fetch bits of every label slice (DR-33), the SRAM clocks
chosen by arrival (``u_coef`` now sits with the other SRAMs), the clock
report's gate figures in both modes, 56 clusters of spare cells, and
327 pF of decoupling placed before routing, after the Metal1 fault that
had kept it out was not seen on this layout (``runs/decap-m1b.rst``).
