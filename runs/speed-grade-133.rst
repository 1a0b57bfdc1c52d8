=====================================
Speed grade at 133 MHz (release 1.4)
=====================================

The 133 MHz grade is the block of release 1.3 laid out again at 7.5 ns
from the patched sources, on the outline, pins, macro places and grid of
release 1.2 (specification, section "Speed grade at 133 MHz"). Its
synthesis, layout and views are built in ``build/g133/`` by ``make
g133-layout`` and ``make g133-views``, with ``constraints/ocu_func_133.sdc``
and the override file ``g133/flow.tcl``. The final figures are from the
layout of commit 56920b8 (DEF MD5 104384d4), whose full sign-off with the
kit's extra rules and ``--record`` renewed the grade's rows of
``runs/signoff.csv``, and from the project's checks on the same layout.
The 120 MHz figures are those of release 1.3 (``runs/eco-1.rst``).

.. image:: layout-133.png
   :width: 480

The grade's final layout (DEF MD5 104384d4), made by ``make g133-picture``:
the outline, macro places and pins of release 1.2.

Worst paths by class
====================

``make path-classes`` gives the worst setup slack of each class at the
slow corner and the worst hold slack at the fast one. The placed columns
are from global placement (ideal clock, no SRAM clock advance yet,
parasitics estimated from placement), run 1 is the first routed layout of
the final netlist with the 1.2 flow's settings, and the final columns are
from the routed layout that was signed off.

==================  ============  ============  ============  ============  ============
class               placed setup  placed hold   run 1 setup   final setup   final hold
==================  ============  ============  ============  ============  ============
results out         2.147         0.170         1.596         1.707         0.179
512x64 read         0.049         2.248         0.086         0.193         2.043
512x64 write        0.238         -0.187        0.820         0.921         0.099
256x32 read         0.538         1.878         0.833         0.632         1.671
256x32 write        0.558         -0.013        0.830         0.763         0.089
256x16 read         0.747         1.956         1.084         1.059         1.703
256x16 write        0.125         0.027         0.521         0.471         0.087
64x64 read          1.138         1.816         1.341         1.435         1.607
64x64 write         2.872         -0.065        3.033         3.175         0.101
item-7 loop         0.106         -0.042        1.139         1.064         0.107
run accumulators    0.889         0.171         0.855         0.854         0.121
``s_axis_tready``   0.590         0.262         0.280         0.282         0.203
pixel inputs        2.951         0.050         2.179         2.115         0.131
``raw_in``          1.671         0.051         1.027         1.011         0.112
``raw_out``         1.433         0.336         1.298         1.232         0.253
scorer              -0.110        -0.065        0.417         0.278         0.101
all                 -0.188        -0.187        0.086         0.193         0.087
==================  ============  ============  ============  ============  ============

At placement the worst paths are the select register ``word`` of record
slice 3, which fans out to the contribution word and to the scorer's
feature buffer (-0.188 and -0.110 ns), the 512x64 read with no clock
advance (0.049 ns), the loop (0.106 ns) and the writes into the SRAMs,
whose hold misses are the ones that the advance and the hold repair take
away. The repair after the tree mended every one of them but the read.

The plan had expected the results-out paths to keep about 0.05 ns and
the loop about 0.25 ns at 7.5 ns. Both budgets counted the 1.3 slack as
if it were theirs alone: the results out had 2.66 ns at 8.333 ns, and
the loop keeps about 1.06 ns at 7.5 ns against 1.08 ns at 8.333 ns, since
synthesis at the shorter period built a faster loop. The class that binds
is the 512x64 read, as the plan's cap of about 140 MHz predicts.

Fixes
=====

#. The first synthesis at 7.5 ns proved one contribution bit of record
   slice 3 (``g_word[1].contribution_word[63]``) unread and dropped it.
   That layout (DEF MD5 2e67ac5f) passed the ten timing, power and drop
   groups of sign-off that were run on it alone (``--only``: setup
   0.277 ns, hold 0.074 ns; the other groups, the goals among them, were
   not judged), but the paired equivalence of its final netlist with the
   patched RTL ended inconclusive (exit 2), with the RTL's register and
   the clock gate copies around it left without partners.
   The grade's synthesis now keeps every register that the 1.3 synthesis
   kept (``SYNTH_KEEP_ALSO``), so both parts hold the same 9,260
   registers. The kept bit loads ``word`` a little more, and it is the
   worst path at placement.
#. With the 1.2 flow's settings (run 1), the feeds of the record macros'
   clock buffers landed at the late end of the placement window, 0.17 to
   0.21 ns ahead, because the nearest feed inside the window wins. The
   512x64 read kept 0.086 ns, with 1.14 ns in the loop and 0.82 ns in the
   record writes. The grade's window at placement was moved into
   ``g133/flow.tcl``. At -0.32 to -0.24 ns the read had 0.301 ns, but two
   record macros came out 0.403 and 0.407 ns ahead after routing, past the
   specification's -0.40 ns for their class, and the clock report failed.
   At -0.28 to -0.20 ns (final) the record macros are 0.18 to 0.36 ns
   ahead, the read has 0.193 ns, the loop 1.06 ns, and every SRAM lies
   inside its class's window.

The placement target (-0.42 ns at global placement), the repair margins
and the placement settings stay those of 1.2, because every other class
met 7.5 ns with them.

The first layout's worst setup slack at global placement was -1.821 ns,
on a run accumulator path (``pixel_class`` to ``class_count``), which the
repair after the tree mended; the netlist that keeps the register placed
at -0.188 ns, within the target. The README of release 1.4 gave the first
figure for the grade, and the corrected README gives the second. The four
layouts are rows of the runs index (``runs/README.rst``) with their
periods, stage figures and DEF files.

What failed on the way
======================

* The views' rule for the hand-off constraints took ``constraints/ocu_%.sdc``
  by name, so the grade's ``ocu_func.sdc`` view would have carried
  8.333 ns. The rule now takes each mode's SDC from the make variables
  that the layout used, and the grade's view gives ``create_clock -period
  7.5000``.
* The own timing checks read whatever SDC they were handed. They now
  print the period and stop on a mismatch with the design file, and
  ``make test-scripts`` shows the grade's layout read with the 8.333 ns
  SDC stopping on it (case ``loop_grade_period``).
* The paired equivalence and the SRAM window of the clock report, as
  above.
* The grade's abstract is not byte for byte that of 1.2. Outline, pins,
  layers and obstructions are the same, and only the pins' antenna areas
  differ, because the wires from each pin to its port buffer were routed
  again.

Sign-off figures
================

The sign-off of the final layout, ``signoff/ocu_133.toml`` with the kit's
extra DRC rules and ``--record``, ended SIGNOFF PASS with 30 checks passed
and the goals met (``period_ns`` 7.5 against at most 7.5, power 40.5 mW
against at most 45.0 mW). The density configuration on the grade's GDS
was open on TM2.c alone, as for 1.2 and 1.3. The project's own checks
passed on the same layout: scan shift through 8 chains of 9,260 flops,
the reset checks on the patched RTL and the final netlist, the loop
slacks, the clock report in both modes with the grade's windows, no
TopMetal2 in the GDS, the views read back, and the paired equivalence of
the final netlist with the patched RTL (exit 0). Beside the 120 MHz part
(release 1.3, its sign-off that renewed ``runs/signoff.csv``):

=====================================  ==============================  ==============================
figure                                 120 MHz part (1.3)              133 MHz grade
=====================================  ==============================  ==============================
period                                 8.333 ns                        7.5 ns
func setup, slow / typical / fast      0.892 / 2.260 / 2.870 ns        0.198 / 1.619 / 2.018 ns
func hold, slow / typical / fast       0.323 / 0.187 / 0.089 ns        0.317 / 0.179 / 0.091 ns
shift setup (slow), hold (fast)        13.66, 0.089 ns                 13.27, 0.091 ns
item-7 loop setup, slow/typ/fast       1.082 / 3.665 / 5.158 ns        1.064 / 3.358 / 4.672 ns
item-7 loop hold, slow/typ/fast        0.253 / 0.163 / 0.098 ns        0.265 / 0.169 / 0.107 ns
run accumulator setup                  1.161 / 3.701 / 5.165 ns        0.854 / 3.182 / 4.541 ns
run accumulator hold                   0.372 / 0.214 / 0.119 ns        0.363 / 0.221 / 0.121 ns
power at the workload, typical         37.4 mW                         40.5 mW
clock power in it                      11.4 mW                         11.9 mW
static IR drop                         0.072% (0.87 mV)                0.075% (0.90 mV)
DRC (main and extra rules)             0 markers                       0 markers
LVS                                    clean                           clean
antennas                               none                            none
mean clock latency, slow               1.748 ns                        2.149 ns
register clock spread, slow            0.198 ns                        0.176 ns
farthest clock gate                    19.6 um                         24.9 um
clock gates                            476 (98 and 378 copies)         393 (98 and 295 copies)
record SRAM clocks ahead, slow         0.25 to 0.29 ns                 0.18 to 0.36 ns
other SRAM clocks ahead, slow          0.26 to 0.37 ns                 0.36 to 0.40 ns
synthesized cells                      44,552                          44,488
flops                                  9,260                           9,260
placed cells (no fill, decap, macros)  56,360                          56,314
spare cells                            56 clusters, 504 logic cells    57 clusters, 513 logic cells
mutants, control mutants               29 of 30, 20 of 20              29 of 30, 20 of 20
line and branch coverage               98.7%, 97.6%                    98.7%, 97.6%
=====================================  ==============================  ==============================

The SRAM clock offsets are against the mean arrival at every register
clock pin, as ``make clock-report`` measures them for the window check.
The grade's tree is deeper (mean latency 2.149 against 1.748 ns at
sign-off, 1.960 against 1.616 ns by the clock report), which the chip
allows for with the grade's own timing models ("Clock tree depth" below
gives the cause). The power rose by
3.1 mW, less than the 11% of the frequency (41.6 mW), since the grade's
registers needed 83 fewer gate copies, and it stays 4.5 mW under the
goal.

The loop slacks come from ``make loop-slack`` on the grade's routed
database at 7.5 ns, which printed the period that it read and held it to
the grade's design file. The bench passed on the patched RTL and on the
grade's final netlist (``bench`` and ``gatesim``) with the figures of the
120 MHz part: sustained throughput 0.9575, peak 1.0, result latency 50
cycles and pass-through 2 cycles. At 133.3 MHz the sustained pixel rate
is 0.9575 x 133.3 = 127.7 Mpixel/s, against 114.9 Mpixel/s for the
120 MHz part.

The verdict lines of the grade's full sign-off (``build/signoff/ocu_133-full``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  bench        15 of 15 items passed, 17 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 63 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  crossings    6 of 6 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 91 s
    PASS  electrical   19 of 19 items passed, 91 s
    PASS  corners      12 of 12 items passed, 98 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  mutants      2 of 2 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  exceptions   3 of 3 items passed, 243 s
    PASS  constrained  19 of 19 items passed, 244 s
    PASS  clocks       10 of 10 items passed, 244 s
    PASS  sdc          20 of 20 items passed, 248 s
    PASS  macros       19 of 19 items passed, 260 s
    PASS  power        3 of 3 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  rtl          7 of 7 items passed, 485 s
    PASS  ir           2 of 2 items passed, 604 s
    PASS  lvs          13 of 13 items passed, 734 s
    PASS  routing      6 of 6 items passed, 1127 s
    PASS  drc          3 of 3 items passed, 2002 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ocu_133: 30 passed; not applicable: frozen, levels, faults, record

and of the density configuration on its GDS (``build/signoff/density-133``)::

    OPEN  drc          3 of 4 items passed, 770 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1108.56, 791.91) in
    SIGNOFF PARTIAL ocu_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mut


Clock tree depth
================

``make clock-depth`` (commit 8bcf1d2) walks each routed tree from the
clock port, on the final layouts of the two parts (1.3, DEF 60c8f43d, at 8.333 ns; the
grade, DEF 104384d4, at 7.5 ns). A register's depth is the number of
buffers and clock gates between the port and its clock pin.

===========================================  ====================  ====================
figure                                       120 MHz part (1.3)    133 MHz grade
===========================================  ====================  ====================
levels of the tree                           9                     12
register depth, mean                         8 to 9, 9.00          10 to 12, 10.98
mean register clock arrival, slow            1.616 ns              1.960 ns
trunk (cells above the first gate level)     25 cells, 5 levels    33 cells, 7 levels
mean fan-out of trunk levels 1, 2, 3, ...    1, 2, 2.5, 3.2, 3.9   1, 1, 2, 1.5, 4, 1.1
clock gates and their levels                 476, levels 6 to 9    393, levels 8 to 12
registers a gate, mean and most              14.9, 94              18.0, 128
cells above a gated register's gate, mean    5.93                  7.87
cells from the gate down, gate included      3.06                  3.09
buffers below the gates                      1,475                 1,478
===========================================  ====================  ====================

The two extra levels lie all in the trunk, above the clock gates. From
each gate down the trees are alike (3.06 and 3.09 cells, 1,475 and 1,478
buffers), so the grade's 83 fewer gate copies, with 18.0 registers a gate
against 14.9, did not deepen its tree. The grade's trunk does not branch
where the 1.3 trunk does: its root buffer sits about 210 um from the clock
pin (at 20, 1459 um, against 545 um in 1.3), and it and the next buffer,
with one load each, carry the clock to the middle of the die (1182, 783
um) before the first branch, and at level 6 each of the 12 cells drives
one cell. The 1.3 trunk branches from its second level on and has 16
branches by its fifth.

Trials of the tree stage alone (``make tree-trial`` at commit 8bcf1d2, the
stage 6 script on a copy of a placed database; ``tools/README.rst`` quotes
their lines) show what makes the difference. The first and third rows
repeat the trees of the 1.2 and grade layouts exactly:

==========  ========  ========================  ======  ===================  =======================
placement   period    tree                      levels  latency, slow (ns)   setup after the stage
==========  ========  ========================  ======  ===================  =======================
1.2         8.333 ns  timed (the flow's)        8-9     1.746 to 1.846       0.810 ns
1.2         7.5 ns    timed                     10-11   1.980 to 2.069       0.098 ns
grade       7.5 ns    timed (the flow's)        10-12   2.068 to 2.169       0.154 ns
grade       7.5 ns    without timing the data   8-9     1.782 to 1.878       -0.018 ns
                      paths
==========  ========  ========================  ======  ===================  =======================

The period makes the difference, not the grade's netlist or placement: the
1.2 placement, whose tree the 1.3 change kept, gets about the grade's
depth at 7.5 ns. At 8.333 ns the tree builder notes that it paired far
cells in the upper levels, and neither 7.5 ns build notes it. Built
without timing the data paths, the grade's tree has the depth and latency
of the 1.2 tree, but the stage's repair then leaves -0.018 ns of setup
slack against 0.154 ns with the timed tree. So the depth is the tree
builder's own choice for the data paths at 7.5 ns, and it paid for itself
at that stage. Whether an untimed tree ends better after routing was not
tried.

What the depth costs under the 5% OCV derates: ``make clock-depth`` times
the worst setup path of each class with the SDC's derates and again with
the clock paths underated, the common part of launch and capture clocks
given back in both. The difference is what the derates on the clock paths
take from that class:

===================  ==================  ==================
class                120 MHz part (1.3)  133 MHz grade
===================  ==================  ==================
512x64 read          0.069 ns            0.107 ns
512x64 write         0.087 ns            0.120 ns
item-7 loop          0.101 ns            0.103 ns
run accumulators     0.098 ns            0.064 ns
256x32 read          0.031 ns            0.097 ns
pixel inputs         0.160 ns            0.195 ns
``raw_in``           0.161 ns            0.196 ns
results out          0.097 ns            0.096 ns
all classes          0.031 to 0.161 ns   0.064 to 0.196 ns
===================  ==================  ==================

On the class that binds, the 512x64 read, the deeper tree costs about
0.04 ns of derate (0.107 against 0.069 ns), against the 0.193 ns that the
read keeps. The ports' inputs pay about 0.035 ns more, with 1 ns or more
left. The loop, whose launch and capture registers share most of their
tree, pays the same in both parts.

To try at the grade's next layout: the tree built without timing the data
paths (the tree builder's option is named in ``tools/README.rst``),
judged at global route against the timed tree's 0.163 ns there, with the
SRAM clock target at placement set again, since the record macros' feeds
follow the tree. The grade is not laid out again for it in release 1.4.

Release build
=============

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
a3f0697, beside a copy of the locked files and with an empty HOME, built
the 1.2 base, the 1.3 change and the grade from the sources and ended
with exit 0 in 77 minutes::

    SIGNOFF PASS ocu: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ocu_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PARTIAL ocu_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mut
    SIGNOFF PARTIAL ocu_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mut
    SIGNOFF PASS ocu_133: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PARTIAL ocu_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mut

Each density run's only failed rule is TM2.c. The DEF files equal those of the recorded runs: 1.2 da05e273, 1.3
60c8f43d and the grade 104384d4. The project's own checks passed on 1.3
and on the grade (``SCAN_SIM``, ``RESET_CHECK`` twice, ``LOOP_SLACK``,
``CLOCK_REPORT`` in both modes, ``EMPTY_LAYERS``, ``VIEWS_READBACK``, the
paired equivalence with exit 0, and for 1.3 the mask comparison). In
clean clones of 3db5468, 913776d,
9cb4950 and 1c1d609 beside the same locked files, ``lock``, ``design``
and ``bench`` passed, so releases 1.0 to 1.3 still build from their
commits. ``.ci/run`` passed on a clean clone of a3f0697 in 6 minutes 42
seconds.

The density configuration was run again on the grade's GDS on 2026-12-23,
with the same sign-off version (1.6d). In 16 minutes, TM2.c was again its
only failed rule, so the pending row stays.

Not run or not judged: dynamic drop, glitch power, the insides of the
SRAMs (black boxes in LVS), the chip-level TopMetal2 density (the grade's
density run is open on TM2.c alone, as for 1.2 and 1.3), and an
equivalence job with free registers on the grade (the paired job ran on
its final netlist).
