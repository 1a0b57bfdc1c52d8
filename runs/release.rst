===========
Release 1.0
===========

Release 1.0 is commit 3db5468, tagged v1.0. It was built once from a
clean clone of that commit, with a copy of the locked limits beside it and
an empty home folder::

    make signoff SIGNOFF_FLAGS=--release

That run synthesized the frozen RTL, made every layout stage to the repair
on extracted parasitics, wrote the views and the filled GDS, ran the whole
sign-off with the release bars, and then the project's own checks. Its
DEF is byte for byte that of the third full sign-off (``signoff-full.rst``),
which recorded ``runs/signoff.csv``.

Sign-off
========

The summary lines of the release run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        15 of 15 items passed, 14 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 83 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 111 s
    PASS  electrical   19 of 19 items passed, 114 s
    PASS  crossings    6 of 6 items passed, 117 s
    PASS  slack        39 of 39 items passed, 118 s
    PASS  corners      12 of 12 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 165 s
    PASS  macros       19 of 19 items passed, 181 s
    PASS  gatesim      24 of 24 items passed, 272 s
    PASS  exceptions   3 of 3 items passed, 273 s
    PASS  constrained  19 of 19 items passed, 273 s
    PASS  clocks       10 of 10 items passed, 273 s
    PASS  sdc          20 of 20 items passed, 275 s
    PASS  power        3 of 3 items passed, 372 s
    PASS  routing      6 of 6 items passed, 406 s
    PASS  ir           2 of 2 items passed, 468 s
    PASS  rtl          7 of 7 items passed, 488 s
    PASS  lvs          13 of 13 items passed, 668 s
    PASS  drc          3 of 3 items passed, 702 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ocu: 31 passed; not applicable: frozen, levels, faults

Project checks
==============

``make own-checks`` ran after the sign-off command in the same build::

    SCAN_SIM PASS chains 8 flops 9260
    RESET_CHECK PASS after 44 cycles
    RESET_CHECK PASS after 44 cycles
    LOOP_SLACK item7_loop slow 1.211 0.245
    LOOP_SLACK item7_loop fast 5.107 0.100
    LOOP_SLACK run_acc slow 0.917 0.405
    LOOP_SLACK run_acc fast 5.072 0.135
    LOOP_SLACK_RESULT PASS
    CLOCK_TREE slow skew 0.791 insertion 0.852 1.548 1.643
    CLOCK_TREE slow register skew 0.198
    CLOCK_TREE fast skew 0.323 insertion 0.412 0.699 0.735
    CLOCK_TREE fast register skew 0.078
    CLOCK_REPORT PASS
    VIEWS_READBACK PASS

The views read-back held the three timing models to the block's own port
timing within 3.2 ps (tolerance 10 ps or 1%)::

    corner            figure                 ports  block from       to  worst diff  port
    slow_1p08V_125C   setup                    359      -0.552    1.196      -0.9ps  raw_in[129]
    slow_1p08V_125C   clock_to_output_max      212       2.096    3.948       3.2ps  raw_out[9]
    fast_1p32V_m40C   hold                     358       0.221    0.440      -0.5ps  raw_in[127]

The SRAMs are clocked 0.18 to 0.25 ns ahead of their registers at the slow
corner, and ``u_coef`` 0.70 ns ahead (clock report).

Exit criteria
=============

==========================================  ===========  ====================
criterion                                   RTL          final routed netlist
==========================================  ===========  ====================
sustained throughput (``workload``)         0.9575       0.9575
peak throughput (``peak``)                  1.0          1.0
pass-through latency (every run)            2            2
result latency (every run, bound 51)        50           50
==========================================  ===========  ====================

The RTL figures are the bench check's and the netlist figures those of
the ``gatesim`` runs on the final netlist, from three random starts and
from all ones. The loop-slack figures above are all non-negative at both
corners.

Before and after the closure work
=================================

==========================================  ===============  ===============
figure                                      sign-off 2       release
==========================================  ===============  ===============
worst setup slack, func, slow corner        0.560 ns         0.860 ns
worst hold slack, both modes, fast corner   0.129 ns         0.080 ns
hold cells                                  7,105            653
placed cells                                67,320           60,891
cell area                                   1,119,449 um2    1,051,149 um2
power at the workload, typical corner       56.8 mW          56.5 mW
static IR drop                              0.09%            0.063%
die                                         2217 x 1584 um   2217.12 x
                                            (from the        1583.82 um,
                                            netlist)         fixed
mutants caught                              28 of 30         29 of 30
lines and branches covered                  98.6%, 97.2%     98.7%, 97.6%
GDS judged                                  unfilled         filled
==========================================  ===============  ===============

The release bars leave the kit's extra DRC rules out for a block of over
10,000 cells, which the command notes. The third full sign-off ran them on
the unfilled GDS, and a run of ``drc`` and ``lvs`` alone ran them on the
filled GDS of the same layout, and both passed.

Not run or not judged here: density (the sign-off command does not check
it, and the fill leaves Activ at 30.8% against 35%), the insides of the
SRAMs, glitch power, and the shift mode in the timing models. ``make views-readback-test``, which shows the read-back refusing seven
damaged views, ran on the views of this layout outside the release run.

Typical corner, after the release
=================================

The project's timing scripts timed the slow and fast corners only in the
release run. Sign-off times all three, so the scripts were given the
typical corner too, and ``make loop-slack clock-report`` ran again on the
release layout (the same DEF, in a build of its own)::

    LOOP_SLACK item7_loop typ 3.687 0.153
    LOOP_SLACK run_acc typ 3.530 0.237
    LOOP_SLACK_RESULT PASS
    CLOCK_TREE typ skew 0.495 insertion 0.573 1.010 1.068
    CLOCK_TREE typ register skew 0.121

The slow and fast lines were the same as in the release run.

Targets at release 1.0
======================

Until release 1.3 the README gave each release's figures in a column of
its targets table. This is the column of release 1.0, from its release
build, as it stood there.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
     - run
   * - clock
     - 120 MHz, 0.25 ns setup and 0.05 ns hold uncertainty, 5% OCV
     - setup slack 0.860 ns (slow), hold slack 0.080 ns (fast)
     - sign-off, both modes, three corners
   * - scan shift
     - 25 MHz
     - setup slack 13.06 ns, hold slack 0.080 ns
     - sign-off
   * - power at the workload
     - at most 45.0 mW (the 1.1 goal), typical corner
     - 56.5 mW (clock 13.0, flops 35.7)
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
     - setup 1.211 ns (slow), 3.687 ns (typical), 5.107 ns (fast); hold 0.245, 0.153 and 0.100 ns
     - ``make loop-slack`` on the routed database (1.0: typical corner after the release, commit 38460aa)
   * - run accumulator slack
     - not negative at any corner
     - setup 0.917 ns (slow), 3.530 ns (typical), 5.072 ns (fast); hold 0.405, 0.237 and 0.135 ns
     - ``make loop-slack`` on the routed database
   * - static IR drop
     - 3% per rail
     - 0.063% (0.75 mV), the block's grid only
     - sign-off, at the workload's power
   * - DRC and LVS
     - clean
     - 0 markers on the filled GDS, LVS clean
     - sign-off
   * - outline
     - 1.4:1, 52% starting utilization, at most 3,520,000 um2
     - 2217.12 x 1583.82 um (3,511,519 um2), fixed in the settings
     - sign-off (``die_area_um2`` goal), ``make check_floorplan``
   * - size
     - about 31,000 cells (an estimate), at most 62,000 synthesized
     - 49,948 synthesized, 60,891 placed
     - sign-off ``size``; placed cells counted without fill, decap and macros
   * - clock gates
     - gate the groups that are idle most of the time
     - 10 gates, 2,444 gated flops
     - ``make clock-report``
   * - spare cells and decoupling
     - about 1% of the logic cells as spares; decap where DRC passes
     - none
     - stage logs, ``doc/spare_cells.rst``
   * - mutants and coverage
     - 85% and 70% caught, 90% of lines and branches
     - 29 of 30 and 20 of 20, 98.7% and 97.6%
     - sign-off
   * - density below TopMetal2
     - the kit's rules on the filled GDS (from 1.2), TopMetal2 the chip's
     - Activ 30.8%, not judged
     - sign-off ``drc`` with ``[decks] density``, ``make density-table``
   * - register clock spread
     - at most 0.20 ns at the slow corner (from 1.2); gates within 100 um of their registers
     - 0.198 ns
     - ``make clock-report``
   * - hand-off views
     - equal to a new build, models within 1%
     - ``rebuilt`` passes; read-back worst 3.2 ps
     - sign-off, ``make views-readback``

The README's paragraphs on release 1.0, as they stood until release 1.3:

**Release 1.0 is commit 3db5468.** Its release build gave SIGNOFF PASS
(``runs/release.rst``). It still builds from that commit with the same
locked files: the locked limits, testbench and cases equal that commit's
own byte for byte, and ``lock``, ``design`` and ``bench`` pass in a clone
of it beside them. Its whole release build was not repeated.

Closed in release 1.0: every check of the sign-off command at 120 MHz,
the hold recovery, the repair stage on extracted parasitics in every
build, the fixed outline, the ``s_axis_tready`` rule and its check in
every cycle, the three-link chain test, and equivalence with registers
paired as well as free.
