=============
Hold recovery
=============

The frozen layout carried 7,105 hold cells, 6,446 of them from the repair
at global route with a margin of 0.2 ns (``route-hold.rst``). The scan
data pins (SCD) of stage 6 of that layout were timed in shift mode at the
fast corner, after the tree and its own hold repair at 0.1 ns:

==================================  ========  ==============  ============
scan path (Q to SCD)                paths     0.10-0.15 ns    0.15-0.2 ns
==================================  ========  ==============  ============
launch and capture on one leaf      4,098     0               1,977
launch and capture on two leaves    5,154     1,919           2,218
==================================  ========  ==============  ============

Every scan path met hold by 0.1 ns, so the repair at global route padded
some 6,100 of them only to reach its margin, and the routed wires later
gave them back what the estimate had taken. Paths on one leaf sit at
0.15 ns and more, the clock-to-output of a scan flop. Paths between leaves
lose the skew between the two leaf nets, up to 0.235 ns over the tree,
and the chains, stitched by location before the tree existed, changed
leaf 5,405 times.

These fixes went into one run:

* After the tree is built, each chain is put in order again so that the
  flops of one leaf net follow each other, keeping its members, its head
  and its last flop. Leaf changes along the chains fell from 5,405 to
  1,474.
* The hold margin at global route is 0.05 ns, below the tree stage's
  0.1 ns, so that the repair there only mends what the routes take away.
* A new stage after detailed routing (``flow/eco.tcl``) repairs on
  extracted parasitics the ends that miss, with a hold margin of 0.02 ns,
  and routes the touched nets again.
* The port buffers that came after the 0.2 ns margin (``port-buffers.rst``)
  already lengthen the short paths from the input pins that had missed.

The run also tried a skew bound of 0.10 ns on the tree. That gave fewer
hold cells at the tree stage (477 against 614) but 119 more clock buffers,
so a second run from the same placement went back to 0.15 ns.

Flow figures of the second run (stage logs)::

    scan: leaf changes along the chains 5221 before, 1372 after; 0 idle buffers removed
    timing at eco_start: shift_fast setup 17.16 hold 0.07
    eco: 13 cells added, 1 resized, 0 removed, 28 nets to route again
    route: 0 DRC markers from the router after the repair
    timing at eco: func_slow setup 0.79 hold 0.19

Figures by the sign-off command's timing, clock, power and placement
checks (``--only``). The frozen layout was judged again in this session
with the same command, and its figures equal those of full sign-off 2.

======================  ===============  ===============  ===============
figure                  frozen layout    skew 0.10 ns     skew 0.15 ns
======================  ===============  ===============  ===============
hold cells              7,105            706              653
placed cells            67,320           60,009           60,891
cell area               1,119,449 um2    1,048,478 um2    1,051,149 um2
power at the workload   56.82 mW         57.86 mW         56.52 mW
clock power             12.89 mW         14.30 mW         12.98 mW
setup WNS, func slow    0.560 ns         0.800 ns         0.860 ns
hold WNS, fast          0.129 ns         0.079 ns         0.080 ns
======================  ===============  ===============  ===============

The second run's settings are kept. It removed 6,452 hold cells and 9% of
the placed cells, saved 0.29 mW and gained 0.30 ns of setup slack. Hold
slack fell from 0.129 to 0.080 ns, because the margins no longer pad ends
that already meet. The tighter skew bound was dropped: its clock buffers
cost 1.3 mW, more than its hold cells saved, and setup was 0.06 ns worse.

DRC, LVS and the function checks were not part of these runs. They are
judged by the whole sign-off of the release build (``signoff-full.rst``).
