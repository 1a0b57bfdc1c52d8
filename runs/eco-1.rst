=====================================
Metal-only change 1 (release 1.3)
=====================================

Release 1.3 gives grade 7 to every result with the limit flag, so that the
scheduler diverts a limit piece on the grade alone. The change was built
as a metal-only change after tape-out: the 1.2 layout is rebuilt exactly
from its own scripts (its DEF has the MD5 sum da05e273 of the 1.2 release
build), and a scripted stage wires spare cells into its routed database.
Every 1.3 figure here is from the sign-off of the changed layout that
renewed ``runs/signoff.csv`` and from the project's checks on it, and
every 1.2 figure from a sign-off run of the rebuilt 1.2 layout in the
same build folder, all of one day.

Patch
=====

``eco/rtl.patch`` changes one line of ``ocu_scorer`` and adds one
assignment: ``result_grade = context_limit ? 3'd7 : winner``, which takes
the place of ``winner`` in the object result. ``eco/model.patch`` gives
the model the same rule and adds the case ``backpressure_0``, which runs
second in the ``backpressure`` run under its long result stalls. It holds
eight limit pieces of four pixels whose fold would pass 65,535 pixels,
graded 0, 3, 5, 6, 1, 2, 4 and 0 by the discriminant, and one fold to
exactly 65,535 graded 0, each between two results without the flag. Seven
of the nine wait behind a low ``m_axis_tready``. ``eco/tests.patch``
brings the model tests to the rule (69 pass on the copy, 59 on 1.2).
make applies the patches to a copy in ``build/eco1/src`` and writes its
cases again with the patched model.

The locked bench with the patched cases passes all twelve runs on the
patched RTL with the 1.2 figures (0.9575, 1.0, 50 and 2). On the 1.2 RTL
the ``limit`` and ``backpressure`` runs fail, and so do they on each RTL
mutant of the changed line that was tried by hand (grade from the
discriminant, only two of the three bits forced, forced without the flag,
condition inverted). A grade forced on the summary while
``context_limit`` is set cannot be seen at the ports, because a close of
the same label always clears the flag first.

Cone
====

The patched copy is synthesized with the same script. The comparison of
the 1.2 synthesis with the patched RTL (``tools/README.rst``) finds six
registers whose next state changed: bits 2:0 of ``m_axis_tdata`` and of
the result queue's ``spare_data``. Their fan-in cones hold 193 to 198
cells in the 1.2 final netlist and 196 to 201 in the patched synthesis.
The nets that the checker suspects include ``_08861_``, ``_08870_`` and
``_08879_``, bits 2:0 of the queue's push data, which feed both registers
of each bit. ``scripts/eco_cone.py`` holds the patch to that list: it
must name the same six registers, and every net that it cuts must lie in
their cones.

The gate-level patch (``eco/gates.tcl``) ORs each push bit with
``context_limit`` and not the summary beat, from the NOR gates and
inverters that every spare cluster holds:

===============  ======================================  ========================  ========
gate             function                                spare                     distance
===============  ======================================  ========================  ========
``limit_force``  NOR2 of ``!context_limit`` and summary  ``spare_back_17_nor2_0``  91.2 um
``grade_0_n``    NOR2 of push bit 0 and the force        ``spare_back_17_nor2_1``  192.0 um
``grade_0``      inverter                                ``spare_back_17_inv_1``   156.6 um
``grade_1_n``    NOR2 of push bit 1 and the force        ``spare_back_26_nor2_0``  197.2 um
``grade_1``      inverter                                ``spare_back_26_inv_1``   57.5 um
``grade_2_n``    NOR2 of push bit 2 and the force        ``spare_back_26_nor2_1``  204.5 um
``grade_2``      inverter                                ``spare_back_26_inv_0``   64.0 um
===============  ======================================  ========================  ========

The distance is from the middle of what the gate connects. Each spare is
the free one of its kind nearest to that point. The loads of the three
push bits move to the inverters' outputs.

Routing
=======

``flow/eco_change.tcl`` frees the spares' tied inputs, connects them, and
destroys the wires of the 16 touched nets: the seven new nets, the three
push bits, the two inputs of the force gate and the four tie nets of the
two clusters. The incremental global route takes them on Metal2 and
Metal3 only, and the detailed router connects them with 0 markers and no
antenna violation. It had one Metal2 short after its first pass, and its
second pass cleared it by moving one neighbouring net, ``_29336_``, which
the patch did not touch. That net stays on Metal1 to Metal3, so it is
listed here and not held. The stage takes 12 seconds.

Sign-off's ``frozen`` check compares the changed DEF with the 1.2 DEF. It
passes on the base layers, placement, clock tree, ports, pins, pin order
and outline, and on every layer from Via3 up. Its figures are 0 cells
added, removed, resized or moved and 17 nets rerouted. The DEF differs on
Metal1 to Metal3 and Via1 to Via2. In the GDS, Metal1 is the same shape
for shape, because each new Via1 lands inside a pin, so the masks that
differ are Via1, Metal2, Via2 and Metal3 (below).

Before and after
================

The sign-off figures, with the kit's extra DRC rules in both runs. Slack
is in ns, setup at each corner and hold at each corner, for both modes.

==================================  ==========================  ==========================
figure                              1.2                         1.3
==================================  ==========================  ==========================
func setup, slow / typ / fast       0.892 / 2.265 / 2.872       0.892 / 2.260 / 2.870
func hold, slow / typ / fast        0.323 / 0.187 / 0.089       0.323 / 0.187 / 0.089
shift setup, slow / typ / fast      13.663 / 16.151 / 17.540    13.663 / 16.151 / 17.540
shift hold, slow / typ / fast       0.323 / 0.187 / 0.089       0.323 / 0.187 / 0.089
item-7 loop, setup slow/typ/fast    1.082 / 3.665 / 5.158       1.082 / 3.665 / 5.158
item-7 loop, hold slow/typ/fast     0.253 / 0.163 / 0.098       0.253 / 0.163 / 0.098
run accumulators, setup             1.161 / 3.701 / 5.165       1.161 / 3.701 / 5.165
run accumulators, hold              0.372 / 0.214 / 0.119       0.372 / 0.214 / 0.119
DRC (router, kit deck)              0, 0                        0, 0
LVS                                 clean                       clean
antenna violations                  0                           0
static drop, worst rail             0.072% (0.87 mV)            0.072% (0.87 mV)
power at the workload, typical      37.413 mW                   37.414 mW
clock power                         11.353 mW                   11.353 mW
wire length                         4,088,560 um                4,090,604 um
==================================  ==========================  ==========================

The loop slacks are from ``make loop-slack`` on each routed database.
The 1.2 slacks and power are from a sign-off run of the timing and power
checks on the rebuilt 1.2 layout, and its DRC, LVS, antenna and drop
figures from its full sign-off (``runs/release-1.2.rst``). At the six
changed registers the stage's own timing gives a worst setup slack of
1.16 ns (``m_axis_tdata[1]``, slow corner) and a worst hold slack of
0.17 ns, so the new gates sit well inside the period.

The kit's density rules, in ``signoff/ocu_density.toml`` with ``--only
drc``, gave the same result on both GDS files: every rule passes but
TM2.c, which asks for 25% TopMetal2 (1.2 in 18 minutes, 1.3 in 15)::

    OPEN  drc          3 of 4 items passed, 894 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1108.56, 791.91) in ocu [open: tool: ...]

The changed layout's sign-off ended::

    PASS  frozen       15 of 15 items passed, 351 s
    PASS  drc          3 of 3 items passed, 2573 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS ocu_eco1: 31 passed; not applicable: levels, faults, record

with ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 17. The project's own
checks passed on the changed layout: scan shift through all eight chains
(9,260 flops), the four-state reset of the patched RTL and of the final
netlist, the loop slack, the clock report in both modes (register spread
0.198, 0.117 and 0.075 ns, farthest gate 19.6 um), no TopMetal2 in the
GDS, and the read-back of the 1.3 views (worst 2.2 ps). The paired
equivalence job proved the final netlist equal to the patched RTL.

What failed on the way
======================

* The first patch took the summary select from ``net5219``. That copy is
  wired on Metal4 and Metal5, so routing it again on Metal2 and Metal3
  would have changed Via3 to Metal5 too (a DEF comparison showed it). The
  patch now takes ``net5227``, an equal copy wired on Metal3 and below.
* The first stage chose every spare nearest to the changed registers. Bit
  1's NOR2 and inverter then fell in different clusters, and the wire
  between them took the setup slack of ``m_axis_tdata[1]`` to 0.392 ns
  (from 0.88 ns at the end of 1.2's stage 9). Choosing each spare at the
  middle of its own connections gave 0.88 ns again.
* The first ECO configuration listed the changed layers under
  ``[frozen] layers``, and the check failed on each of them: the key names
  the layers that must stay unchanged. It now lists Via3 to TopMetal2.
* The new case first ran as a thirteenth bench run, and sign-off's design
  check allows twelve. It now runs second in the ``backpressure`` run.

* The first release build (commit 3f1309b) gave SIGNOFF PASS for both
  configurations and the density runs open on TM2.c alone, but make
  stopped in the project's own checks. Its equivalence of the changed
  netlist runs an inner make with ``SYNTH_DIR`` set to the patched
  synthesis, and the rule that lists the changed registers read its
  netlist from ``SYNTH_DIR``. That make found the list out of date,
  compared the patched synthesis with the patched RTL, and stopped as it
  must when nothing differs. The rule now reads the base synthesis from a
  folder of its own.

Not run here: the kit's extra DRC rules in the release build (the full
sign-off ran them), dynamic drop, and the insides of the SRAMs.

Masks
=====

.. include:: eco-1-masks.rst

Release build
=============

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
1c1d609, beside a copy of the locked files and with an empty ``HOME``,
took 47 minutes. Both DEF files equal those of the runs above (MD5
da05e273 for 1.2, 60c8f43d for 1.3)::

    SIGNOFF PASS ocu: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ocu_eco1: 32 passed; not applicable: levels, faults
    OPEN  drc          3 of 4 items passed, 819 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1108.56, 791.91) in ocu [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 812 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1108.56, 791.91) in ocu [open: tool: ...]
    SCAN_SIM PASS chains 8 flops 9260
    RESET_CHECK PASS after 44 cycles
    LOOP_SLACK_RESULT PASS
    CLOCK_REPORT PASS
    EMPTY_LAYERS PASS
    VIEWS_READBACK PASS
    equivalence of build/eco1/flow/final.v, paired registers: exit 0
    MASK_COMPARE DONE: 6 of 159 layers differ, hierarchy differs; build/eco1/mask_compare.rst

``record`` passed 22 of 22 figures in both configurations. The release
bars leave the kit's extra DRC rules out, and the full sign-off above ran
them. ``.ci/run`` passed on clean clones of commits 3f1309b and 1c1d609
(5 and 4 minutes). ``make test-scripts`` refused all 24 damaged inputs,
the new patch with a register missing and the GDS with a Metal2 box among
them. In clones of commits 3db5468, 913776d and 9cb4950 beside the locked
files, ``lock``, ``design`` and ``bench`` passed, so releases 1.0 to 1.2
still build from their commits.
