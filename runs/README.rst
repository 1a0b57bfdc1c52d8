====
Runs
====

Each row is one layout run from the placed netlist through the clock tree
and routing. The period is that of the func mode: 8.333 ns for the 120 MHz
part and 7.5 ns for the 133 MHz grade. Slacks are the worst over both modes
(func at the row's period, shift at 40 ns), setup at the slow corner and
hold at the fast one, with 5% OCV.
Stages 6 and 7 time on estimated parasitics and stages 8 and 9 on extracted
ones. Overflow is the global router's total in tracks, at the first route of
stage 7, after its repair, at stage 8 and, from the hold recovery on, at the
repair of stage 9. DRC is the detailed router's own marker
count. Area is the cells and macros that the layout reports, fill left out.

The synthesis runs and the choice of ``LANES`` are in
``first-synthesis.rst``. The first netlist is the one of the first synthesis. The current one came
after the change in the scorer's latency and has the same size within 1%.

=====================  ======  ========  ==========  ======  =====  ======  =========  ===  ===========  =========================
run                    period  netlist   reached     WNS     TNS    hold    overflow   DRC  area (um2)   record
=====================  ======  ========  ==========  ======  =====  ======  =========  ===  ===========  =========================
tree at 160 um         8.333   first     6           0.06    0      0.10    \-         \-   1,863,430    clock-tree-distance.rst
tree unspaced          8.333   first     6           0.54    0      0.09    \-         \-   1,828,952    clock-tree-distance.rst
route at 0.65/0.5      8.333   first     7           0.51    0      -0.01   1419/770   \-   1,835,667    route-congestion.rst
route at 0.3/0.3       8.333   first     8           0.62    0      0.02    2/4/2      0    1,837,137    route-congestion.rst
route at 0.2/0.2       8.333   current   7, stopped  0.47    0      0.10    2          \-   1,816,555    route-congestion.rst
hold margin 0.1        8.333   current   8           0.81    0      -0.03   2/1/0      0    not kept     route-hold.rst
hold margin 0.2        8.333   current   9 (GDS)     0.71    0      0.02    2/1/1      0    1,886,812    route-hold.rst
port buffers           8.333   current   8           0.74    0      0.10    1/1/0      0    1,897,691    port-buffers.rst
ungated SRAM clocks    8.333   current   8           0.67    0      0.09    1/1/0      0    1,897,451    signoff-full.rst
full sign-off 2        8.333   freeze    sign-off    0.56    0      0.13    1/1/0      0    1,897,451    signoff-full.rst
hold recovery, 0.10    8.333   freeze    9           0.80    0      0.08    0/0/0/0    0    1,826,481    hold-recovery.rst
SRAM pins as sinks     8.333   freeze    9           0.56    0      0.06    0/0/0/0    0    1,850,208    sram-clock-sinks.rst
hold recovery, 0.15    8.333   freeze    9           0.79    0      0.08    0/0/0/0    0    1,829,152    hold-recovery.rst
release 1.0            8.333   freeze    sign-off    0.86    0      0.08    0/0/0/0    0    1,829,152    release.rst
clock gates            8.333   gated     9           0.71    0      0.08    0/0/0/0    0    1,794,769    power-recovery.rst
full sign-off 1.1      8.333   gated     sign-off    0.72    0      0.07    1/1/0/0    0    1,806,436    power-recovery.rst
release 1.1            8.333   gated     sign-off    0.72    0      0.07    1/1/0/0    0    1,806,436    release-1.1.rst
gate regions (a to k)  8.333   gated     9           \-      0      \-      \-          0    \-           clock-gate-regions.rst
full sign-off 1.2      8.333   gated     sign-off    0.89    0      0.09    0/0/3/0    0    1,826,066    release-1.2.rst
metal-only change 1    8.333   patched   sign-off    0.89    0      0.09    0          0    1,826,066    eco-1.rst
release 1.3            8.333   patched   sign-off    0.89    0      0.09    0          0    1,826,066    eco-1.rst
grade first layout     7.5     grade 1   9           0.25    0      0.08    0/0/0/0    0    1,817,387    speed-grade-133.rst
grade run 1            7.5     grade     9           0.09    0      0.07    0/0/0/0    0    1,822,814    speed-grade-133.rst
grade at -0.32/-0.24   7.5     grade     9           0.30    0      0.07    0/0/0/0    0    1,822,134    speed-grade-133.rst
grade at -0.28/-0.20   7.5     grade     9           0.19    0      0.09    0/0/0/0    0    1,822,170    speed-grade-133.rst
full sign-off 1.4      7.5     grade     sign-off    0.20    0      0.09    0/0/0/0    0    1,822,170    speed-grade-133.rst
release 1.4            7.5     grade     sign-off    0.20    0      0.09    0/0/0/0    0    1,822,170    releases.rst
part 1.5               8.333   mended    9           0.75    0      0.08    0/0/0/0    0    1,875,169    release-1.5.rst
full sign-off 1.5      8.333   mended    sign-off    0.74    0      0.08    0/0/0/0    0    1,875,169    release-1.5.rst
grade 1.5              7.5     mended    9           0.19    0      0.08    0/0/1/0    0    1,867,782    release-1.5.rst
grade sign-off 1.5     7.5     mended    sign-off    0.21    0      0.08    0/0/1/0    0    1,867,782    release-1.5.rst
=====================  ======  ========  ==========  ======  =====  ======  =========  ===  ===========  =========================

The run that stopped did so on an overflow of 2 tracks with no overflow
allowed, and its slacks are those of stage 6. The ``hold margin 0.2`` run
went through the whole sign-off (see ``signoff-full.rst``). The
``full sign-off 2`` row is the layout that the scripts make from the frozen
RTL (commit 72e5442), timed by the sign-off command on extracted
parasitics, and every check passed there but the first ``record``. The ``release 1.0`` row
is the clean-clone build of the release commit, timed by the sign-off
command, and equals the ``hold recovery, 0.15`` layout. The ``gated`` netlist is that of
release 1.1, with the clock gates. Its ``clock gates`` row is the first
layout of it, with the SRAMs on the nets above their nearest leaf buffers
and without spares or decap. The ``full sign-off 1.1`` row has the SRAMs
placed by arrival, the spares, the decap and the scorer's lane registers
of their own. The ``release 1.1`` row is the clean-clone build of commit
913776d and equals it. The ``patched`` netlist is the 1.2 routed netlist
with seven spare gates wired in, whose only route is the change's own
incremental one (overflow 0). The ``release 1.3`` row is the clean-clone
build of commit 1c1d609 and equals it.

The grade rows are the layouts of the 133 MHz grade at 7.5 ns
(``speed-grade-133.rst``), each named by the SRAM clock target at
placement where it differs from the 120 MHz part's -0.30 to -0.15 ns. The
``grade 1`` netlist is the first synthesis at 7.5 ns, which dropped one
register that it had proved unread. Its layout (DEF MD5 2e67ac5f) passed
the ten timing, power and drop groups of sign-off that were run on it
(setup 0.277 ns, hold 0.074 ns, the other groups not run), but its paired
equivalence ended inconclusive. The ``grade`` netlist keeps the registers
of the 1.3 synthesis. ``grade run 1`` (DEF 8d3d5798) kept 0.086 ns on the
512x64 read. The -0.32 to -0.24 ns target (DEF 2731a78a) gave the read
0.301 ns, but two record macros came out 0.403 and 0.407 ns ahead, past
the class's -0.40 ns, and the clock report failed on them. The -0.28 to
-0.20 ns target is the final layout (DEF 104384d4), and the ``full
sign-off 1.4`` row is its sign-off with the kit's extra rules (commit
56920b8). The ``release 1.4`` row is the grade in the clean-clone build of
commit a3f0697, which also rebuilt the 1.2 and 1.3 layouts unchanged (DEF
da05e273 and 60c8f43d). The rows of the first three grade layouts were
read from the stage logs of rebuilds made for this index: commit fb10187,
whose DEF equals the recorded 2e67ac5f, and the flow of commit 56920b8
with the target taken out of ``g133/flow.tcl`` (DEF 8d3d5798, as the kept
logs of run 1) or set to -0.32 -0.24 (DEF 2731a78a, with the read and the
two record macros as recorded). The grade's overflow was 0 at every stage.

Run times of the last run at 4 threads, on a machine shared with other
jobs: clock tree 66 s, global route 36 s, detailed route 25 s, GDS 8 s.
Two runs of stages 6 to 8 from the same placement gave the same figures.

The ``mended`` netlist is the RTL of release 1.5, in which allocation
passes over the labels of the last close pass (``release-1.5.rst``). Both
parts were synthesized and laid out from it by the unchanged flows, the
part at 8.333 ns (DEF MD5 f0beba56) and the grade at 7.5 ns with its
override file (DEF 4bd1878b). The sign-off rows are their full sign-offs
with the kit's extra rules and ``--record``. The grade's detailed route
left one track of overflow, which stage 9 cleared.
