==========================================
Sustained throughput mend (release 1.5)
==========================================

Release 1.5 lays out both parts again from one mended RTL: the 120 MHz
part (until now release 1.3) and the 133 MHz grade (until now release
1.4). The change is in the label pool alone. Outline, pins, macro places
and grid are those of release 1.2 for both parts, and each part's flow,
settings and override file are unchanged.

The cause
=========

Requirement 6 asks for 0.95 pixel per cycle on the sustained belt
workload. Until this release the testbench took the figure with a gap
before one beat in six and quoted the share of offered beats taken
(0.9575 for both parts). With a beat offered in every cycle, the
evenly spaced lanes of the case ``workload`` gave 0.9503, and the same
counts with the items at random places (case ``belt``) gave 0.9268.

Two things held the input. An ``INIT`` of a label whose record still
waited for the scorer held the record sequencer until the fetch, so the
matcher could retire no run and ``s_axis_tready`` fell for up to about
1,000 cycles. Rotating allocation reached such labels whenever the labels
between the pointer and them were live or merged, which with about 96
free labels and 37 taken a line happened in most lines. The close pass at
each line end also waited 4 cycles a label for the label pool's search,
about 86 cycles for 21 closes, while the next line's runs filled the run
queue.

The mend
========

The label pool keeps the labels of the last close pass, and allocation
passes over them while any other label is free (specification, "Label
states"). Only when every free label is one of them is the first of them
taken, so the drop decision is unchanged and the ``INIT`` wait remains for
that case alone. The close pass starts each search above the label just
closed, so it does not wait for that label's state to change, and a
``CLOSE`` leaves every 3 cycles. The model follows the allocation rule,
and the expected outputs of ``workload`` and ``belt`` were written again
by it. The case ``shapes_1`` was added when a mutant of one label's bit of
the last close pass survived the bench.

Throughput
==========

RTL simulation, a beat offered in every cycle, ``m_axis_tready`` high.
The first two rows are the bench runs, the rest ``make belt-sweep``
(the belt case written again at other seeds and closes a line, with as
many more new runs). Before is the RTL of commit 9ed92d6, after that of
commit e6df335.

================================  ==================  ==================
case                              before              after
================================  ==================  ==================
``workload`` (lanes)              0.9503              0.9943
``belt`` (seed 121)               0.9268 (fails)      0.9885
``belt``, 12 seeds, 21 closes     0.9020 to 0.9430    0.9871 to 0.9911
16 closes a line, 3 seeds         0.9697 to 0.9774    0.9939 to 0.9950
26 closes a line                  0.8856 to 0.9072    0.9818 to 0.9821
30 closes a line                  0.8490 to 0.8720    0.9765 to 0.9785
34 closes a line                  0.7990 to 0.8185    0.9717 to 0.9731
36 closes a line                  0.7958 to 0.8052    0.9516 to 0.9533
37 closes a line                  0.7899 to 0.8078    0.9281 to 0.9308
================================  ==================  ==================

This sweep ran three placements at each count but 21, and each of them
meets 0.95 up to 36 closes a line. From 37 on the scorer, at about 58
cycles a record with four lanes, falls behind. At 21 closes the margin
is 0.037 over twelve seeds. With ``LANES`` set to 2 or 3 in a copy of
the RTL, the belt case gives 0.9888 and 0.9886, and the sweep at seed 1,
one placement per count, meets 0.95 up to 22 and 32 closes a line.

Placements at 35 and 36 closes
------------------------------

Three placements at 36 closes did not bound the figure. The sweep was run
again at 35 and 36 closes with 16 placements each (seeds 1 to 16) on the
RTL of commit e6df335, unchanged up to f54a475, with the bench
program that ``make belt-sweep`` builds::

    scripts/belt_sweep.py --program <bench program> --out <folder> \
        --seeds 1-1 --closes "35 36" --closes-seeds 1-16 --period 8.333 --jobs 8

Every run's results matched the model's.

================================  ==================  ==============
closes a line                     pixel per cycle     under 0.95
================================  ==================  ==============
35, 16 placements                 0.9693 to 0.9743    0 of 16
36, 16 placements                 0.9499 to 0.9544    1 of 16 (seed 7)
================================  ==================  ==============

The block therefore meets 0.95 up to 35 closes a line. At 36 the figure
lies within 0.005 of the target on either side, and which side depends on
the placement. The ``LANES`` = 2 and 3 figures above rest on one
placement each and were not run again.

Layouts
=======

Both parts ran the flow from synthesis to stage 9 at eight threads, each
with its own SDC and, for the grade, ``g133/flow.tcl``. Slacks are the
worst over both modes, setup at the slow corner and hold at the fast one,
from the stage logs.

==============================  ==================  ==================
figure                          120 MHz part        133 MHz grade
==============================  ==================  ==================
synthesized cells (sign-off)    46,726              46,672
setup at global placement       0.294 ns            -0.667 ns
setup after the clock tree      0.093 ns            0.180 ns
global route                    0.682 ns, 0 over    0.062 ns, 0 over
detailed route                  0.748 ns, 0 DRC     0.185 ns, 0 DRC
stage 9 (setup, hold)           0.747, 0.08 ns      0.185, 0.08 ns
placed cells (sign-off)         59,531              59,077
area, cells and macros          1,875,169 um2       1,867,782 um2
spare clusters                  59                  60
scan flops, 8 chains            9,614               9,614
mean insertion, slow            1.977 ns            1.757 ns
register spread, slow           0.199 ns            0.194 ns
DEF MD5                         f0beba56            4bd1878b
==============================  ==================  ==================

The grade's global placement missed the target of -0.42 ns, and the
tree stage's repair closed it. The grade's detailed route left one track
of overflow, which stage 9 cleared. The 120 MHz part's tree came out the
deeper one this time, although it is built at 8.333 ns, so the depth
follows the placement as much as the period. Its register spread meets
0.20 ns by 1 ps. The abstracts of both parts equal release 1.2's but for
the antenna areas of the pins.

.. image:: layout-133.png
   :width: 480

The grade's layout (DEF MD5 4bd1878b), made by ``make g133-picture``. The
120 MHz part's is in the README.

Sign-off
========

Full sign-off with the kit's extra rules and ``--record``, which renewed
both parts' rows of ``runs/signoff.csv``::

    SIGNOFF PASS ocu: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL ocu_133 (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record
            fail power_mw: 45.974 (at most 45)

==============================  ==================  ==================
figure                          120 MHz part        133 MHz grade
==============================  ==================  ==================
setup, hold (func)              0.744, 0.080 ns     0.205, 0.076 ns
setup (shift, slow)             13.03 ns            14.42 ns
power at the workload, typical  41.51 mW            45.97 mW
of it in the clock tree         12.37 mW            13.65 mW
static IR drop                  0.084% (1.01 mV)    0.086% (1.03 mV)
DRC, router markers             0, 0                0, 0
lines, branches covered         98.8%, 97.7%        the same RTL
mutants caught                  29 of 30, 20 of 20  the same RTL
==============================  ==================  ==================

The bench and the gate-level runs (the synthesized and the final
netlist, four starts each) gave 0.9943 on the lanes and 0.9885 on the
belt case for both parts, the same figures as the RTL.

The grade misses the power goal. The workload run now offers a beat in
every cycle, so the 120 MHz part takes 41.51 mW, and the grade spends the
same energy a cycle at 7.5 ns: flops 21.9 mW, clock buffers 12.4 mW,
logic 6.9 mW and SRAMs 3.4 mW against 19.8, 11.4, 6.3 and 3.1 mW (sums
over the sign-off's instance table). The label search's named cells take
0.93 mW in the grade, 0.43 mW of it in the fallback vector's first-stage
registers, which the mend added and which run on the free clock. The row
in ``signoff/pending`` lists the miss, and the grade is signed off without
the release bars.

The project's own checks passed on both layouts: ``scan-sim`` (8 chains,
9,614 flops), ``reset-check`` on the RTL and the final netlist,
``loop-slack``, ``clock-report`` in both modes, ``empty-layers``,
``views-readback``, and the paired equivalence of each final netlist
with the RTL (exit 0). The density configuration on each GDS was open on
TM2.c alone.

==================  =======================  =======================
loop slack          120 MHz part             133 MHz grade
==================  =======================  =======================
item-7 loop         1.414 / 0.092 ns         0.940 / 0.086 ns
run accumulators    1.285 / 0.112 ns         0.785 / 0.119 ns
==================  =======================  =======================

Not run or still open
=====================

* The grade's power goal, above.
* The failing belt run before the mend was run on the RTL only, not on
  the netlists of the earlier layouts, which this release no longer
  builds.
* ``LANES`` = 2 and 3 were swept at one seed only, on the RTL.
* Label 255's bit of the last close pass held at one is not caught by
  ``shapes_1``, as that label is only taken last (model run, above).
* The release build of commit 54a9926 (``releases.rst``) gave the same
  DEF files and verdicts: SIGNOFF PASS for the part and SIGNOFF OPEN for
  the grade, on its power goal alone.
