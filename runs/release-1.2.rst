===========
Release 1.2
===========

Release 1.2 lays the base layers again on the outline, pins, macro places
and grid of 1.1, with the RTL unchanged. Three things changed in the
layout:

* Every row gap of four sites or more holds an ``sg13g2_decap_4`` in place
  of a plain filler, and the hand-off GDS gains Activ filler where no
  instance lies, so that Activ meets the kit's density rules
  (``density-baseline.rst`` gives the 1.1 baseline).
* Clock gates are copied by region and placed at the centres of their
  registers, and each SRAM clock hangs on the tree through a buffer of its
  own (``clock-gate-regions.rst``).
* The views add Liberty models of the scan shift mode at the three
  corners.

Full sign-off
=============

The layout was built with the layout scripts of commit 85638b3, which
the release commit keeps unchanged, and signed off with the kit's extra
DRC rules and the density rules, renewing ``signoff.csv``::

    make signoff SIGNOFF_FLAGS=--record

The summary lines::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  gatesim      24 of 24 items passed, 441 s
    PASS  power        3 of 3 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 536 s
    PASS  ir           2 of 2 items passed, 683 s
    PASS  lvs          13 of 13 items passed, 815 s
    PASS  routing      6 of 6 items passed, 1351 s
    OPEN  drc          3 of 4 items passed, 2487 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1108.56, 791.91) in ocu [open: tool: ...]
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ocu (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

Every other check passed as in 1.1 (lock, design, size, bench, structure,
placement, antenna, parasitics, electrical, crossings, slack, equiv,
corners, grid, coverage, mutants, macros, exceptions, constrained, clocks,
sdc). The DRC took 41 minutes, most of it in the extra rules. Its main
and extra rules found nothing, and the density rules failed only TM2.c,
which asks for 25% TopMetal2 over the die. The block leaves TopMetal2 to
the chip, and sign-off has no setting that confines the density rules to
the layers that a block draws, so the item stands in ``signoff/pending``
with a ``tool:`` reason and ``make empty-layers`` holds the GDS free of
TopMetal2. No attempt was made to draw TopMetal2 in the block, since any
shape there would take room that the chip routes over the block.

The project's own checks ran in the same build::

    SCAN_SIM PASS chains 8 flops 9260
    RESET_CHECK PASS after 44 cycles
    RESET_CHECK PASS after 44 cycles
    LOOP_SLACK item7_loop slow 1.082 0.253
    LOOP_SLACK item7_loop typ 3.665 0.163
    LOOP_SLACK item7_loop fast 5.158 0.098
    LOOP_SLACK run_acc slow 1.161 0.372
    LOOP_SLACK run_acc typ 3.701 0.214
    LOOP_SLACK run_acc fast 5.165 0.119
    LOOP_SLACK_RESULT PASS
    CLOCK_TREE slow register skew 0.198
    CLOCK_TREE typ register skew 0.117
    CLOCK_TREE fast register skew 0.075
    CLOCK_GATES farthest u_back.u_scorer.u_gate_feature0.u_cell_region16, 19.6 um from the centre of its 1 registers, bound 100 um
    CLOCK_REPORT PASS
    EMPTY_LAYERS PASS
    VIEWS_READBACK PASS

Outside that build, on the same layout: ``make test-scripts`` refused all
21 damaged inputs (the moved clock gate, the bypassed gates, the bad bound
and the TopMetal2 box among them), ``make views-readback-test`` refused 8
of 8 damaged views (a damaged shift model among them), ``make
check_floorplan`` passed unchanged, and ``make eq`` proved the final
netlist equal to the RTL with the paired job (``cloned_gates: allow``).

Release build
=============

Release 1.2 is commit 9cb4950. It was built once from a clean clone of
that commit, with a copy of the locked files beside it (the limits, the
testbench and the bench cases) and an empty home folder::

    make signoff SIGNOFF_FLAGS=--release

That run synthesized the RTL, made every layout stage, wrote the views
and the filled GDS, ran the whole sign-off with the release bars and then
the project's own checks, in 30 minutes at eight threads. Its DEF is byte
for byte that of the full sign-off above, and its ``signoff.csv`` equals
the committed one. The release bars fail on any open item, so the
TopMetal2 density rule ends it as a failure::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  gatesim      24 of 24 items passed, 458 s
    PASS  power        3 of 3 items passed, 471 s
    PASS  rtl          7 of 7 items passed, 596 s
    PASS  lvs          13 of 13 items passed, 914 s
    FAIL  drc          3 of 4 items passed, 1224 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1108.56, 791.91) in ocu [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  routing      6 of 6 items passed, 1432 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ocu (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults

The other 20 checks passed as in the full sign-off. Within ``drc`` the
main rules and every density rule but TM2.c passed. The project's own
checks passed with the same figures as above (``SCAN_SIM``,
``RESET_CHECK`` twice, ``LOOP_SLACK``, ``CLOCK_REPORT`` in both modes,
``EMPTY_LAYERS``, ``VIEWS_READBACK``). Release 1.2 is therefore not
signed off by its release build, and the only item that stops it is
TM2.c.

``.ci/run`` passed on a clean clone of the same commit in 4 minutes 45
seconds. In a clean clone of 913776d beside the same locked files,
``lock``, ``design`` and ``bench`` passed, so release 1.1 still builds
from its commit. Its whole release build was not repeated.

Before and after
================

The 1.1 figures are those of its release build (``release-1.1.rst``) and
of the density run on its GDS, the 1.2 figures those of the full sign-off
and checks above.

=====================================  ==============================  ==============================
figure                                 release 1.1                     release 1.2
=====================================  ==============================  ==============================
Activ density, die (windows)           31.02% (29.02 to 34.72%)        37.98% (35.79 to 40.33%)
GatPoly density                        21.38% (18.65 to 23.22%)        22.33% (19.14 to 24.18%)
Metal1 density                         43.01% (41.45 to 44.39%)        42.15% (40.95 to 43.37%)
Metal2 to Metal5 density               37.29 to 48.74%                 37.26 to 48.38%
TopMetal1 density                      35.50%                          35.50%
TopMetal2 density                      0% (TM2.c fails)                0% (TM2.c open)
density rules failed                   AFil.g, TM2.c                   TM2.c
decoupling cells                       8,416 decap_8, 1,577 decap_4    173,897 decap_4
decoupling capacitance                 327 pF                          3,113 pF
clock gates                            98                              476 (98 and 378 copies)
register clock spread, slow/typ/fast   0.286 / 0.160 / 0.100 ns        0.198 / 0.117 / 0.075 ns
farthest gate from its registers       284.1 um                        19.6 um
func setup (slow), hold (fast)         0.717, 0.074 ns                 0.892, 0.089 ns
shift setup (slow), hold (fast)        13.42, 0.074 ns                 13.66, 0.089 ns
item-7 loop setup, slow/typ/fast       1.415 / 3.813 / 5.251 ns        1.082 / 3.665 / 5.158 ns
item-7 loop hold, slow/typ/fast        0.271 / 0.176 / 0.107 ns        0.253 / 0.163 / 0.098 ns
run accumulator setup                  1.393 / 3.850 / 5.253 ns        1.161 / 3.701 / 5.165 ns
run accumulator hold                   0.344 / 0.217 / 0.137 ns        0.372 / 0.214 / 0.119 ns
power at the workload, typical         33.6 mW (clock 7.7)             37.4 mW (clock 11.4)
leakage in it (Liberty)                0.022 mW                        0.084 mW
decap leakage by ngspice               not estimated                   0.21 mW, not in the figure
static IR drop                         0.069% (0.83 mV)                0.072% (0.87 mV)
placed cells (no fill, decap, macros)  56,348                          56,360
=====================================  ==============================  ==============================

The power rose by 3.8 mW, almost all of it in the clock tree, which now
runs every cycle up to 476 gates instead of 98. The decap adds 0.06 mW of
Liberty leakage (0.40 nW a cell), and ngspice gives 1.0 nA a cell at
1.2 V and 25 C (``tests/decap/decap_cap.spice``), 0.21 mW in all, which
would still leave the block at 37.6 mW against the goal of 45.0 mW. The
decap draws no static current through the grid, so the drop barely moved.
The DRC, with the Metal1 rules that decap had once been feared to break,
found nothing.

Not run or not judged: dynamic drop, glitch power, the insides of the
SRAMs, and the chip-level TopMetal2 density. The equivalence job with free
registers ran on the netlist before the gate copies only
(``tools/README.rst``).

README text
===========

The README's paragraphs on release 1.2, as they stood until release 1.3:

**Release 1.2 is commit 9cb4950.** It lays the base layers again on the same outline, pins,
macro places and grid, as the base for later metal-only changes. Its rows
are filled with decap and its free area with Activ filler, so that the
block meets the kit's density rules below TopMetal2 on its own, its clock
gates are copied to the centres of their registers, and its views add
timing models of the scan shift mode. Its full sign-off, with the kit's
extra DRC rules and the density rules, ended SIGNOFF OPEN: 29 checks
passed, and the one open item is the TopMetal2 density rule, which asks
for a layer that the block leaves to the chip. Its release build ended
SIGNOFF FAIL on that item alone, since the release bars allow no open
item, with 30 checks passed, ``record`` and the goals among them, and the
project's own checks passed. The DEF of both builds is the same. The
records and the before-and-after figures are in ``runs/release-1.2.rst``.

Closed in release 1.2: the kit's density rules on the filled GDS for
every layer that the block draws (Activ from 31.0% to 38.0% by decap in
the rows and Activ filler in the free area), judged at every full and
release sign-off; timing models of the scan shift mode at three corners;
clock gates copied by region to the centres of their registers (farthest
19.6 um against the plan's 100 um) and SRAM clocks on buffers of their
own, which took the register clock spread at the slow corner from 0.286
to 0.198 ns; the clock report's per-gate lines and bound; one detailed
route procedure for stages 8 and 9 and the decap case.

README column
=============

The README's column for release 1.2, as it stood until release 1.4, when
the README moved to one column for each part that ships:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.2
     - run
   * - clock
     - 120 MHz, 0.25 ns setup and 0.05 ns hold uncertainty, 5% OCV
     - setup slack 0.892 ns (slow), hold slack 0.089 ns (fast)
     - sign-off, both modes, three corners
   * - scan shift
     - 25 MHz
     - setup slack 13.66 ns, hold slack 0.089 ns
     - sign-off
   * - power at the workload
     - at most 45.0 mW (the 1.1 goal), typical corner
     - 37.4 mW (clock 11.4, flops 18.3), decap leakage 0.07 mW of it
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
     - setup 1.082 ns (slow), 3.665 ns (typical), 5.158 ns (fast); hold 0.253, 0.163 and 0.098 ns
     - ``make loop-slack`` on the routed database (1.0: typical corner after the release, commit 38460aa)
   * - run accumulator slack
     - not negative at any corner
     - setup 1.161 ns (slow), 3.701 ns (typical), 5.165 ns (fast); hold 0.372, 0.214 and 0.119 ns
     - ``make loop-slack`` on the routed database
   * - static IR drop
     - 3% per rail
     - 0.072% (0.87 mV), the block's grid only
     - sign-off, at the workload's power
   * - DRC and LVS
     - clean
     - 0 markers but TopMetal2 density (TM2.c, open), LVS clean
     - sign-off
   * - outline
     - 1.4:1, 52% starting utilization, at most 3,520,000 um2
     - the same
     - sign-off (``die_area_um2`` goal), ``make check_floorplan``
   * - size
     - about 31,000 cells (an estimate), at most 62,000 synthesized
     - 44,616 synthesized, 56,360 placed (672 of them spares)
     - sign-off ``size``; placed cells counted without fill, decap and macros
   * - clock gates
     - gate the groups that are idle most of the time
     - 476 gates (98 and 378 copies by region), 7,092 gated flops
     - ``make clock-report``
   * - spare cells and decoupling
     - about 1% of the logic cells as spares; decap where DRC passes
     - 56 clusters, 504 spare logic cells and 168 ties; 173,897 ``sg13g2_decap_4``, 3,113 pF
     - stage logs, ``doc/spare_cells.rst``
   * - mutants and coverage
     - 85% and 70% caught, 90% of lines and branches
     - 29 of 30 and 20 of 20, 98.7% and 97.6%
     - sign-off
   * - density below TopMetal2
     - the kit's rules on the filled GDS (from 1.2), TopMetal2 the chip's
     - Activ 38.0%, GatPoly 22.3%, Metal1 to TopMetal1 35.5% to 48.4%; every rule passes but TM2.c
     - ``ocu_density`` with ``--only drc``, ``make density-table``
   * - register clock spread
     - at most 0.20 ns at the slow corner (from 1.2); gates within 100 um of their registers
     - 0.198 ns; farthest gate 19.6 um
     - ``make clock-report``
   * - hand-off views
     - equal to a new build, models within 1%
     - ``rebuilt`` passes with the shift models; read-back worst 2.2 ps
     - sign-off, ``make views-readback``
   * - metal-only change
     - no cell added, removed, moved or resized; Metal1 to Metal3 and Via1 to Via2 only (from 1.3)
     - not applicable
     - sign-off ``frozen`` and goals, ``make mask-record`` (``runs/eco-1.rst``)
