===================================
Clock tree without a buffer spacing
===================================

The first clock tree was built from the placed netlist of the first synthesis
with the leaves at 8 sinks, a skew limit of 150 ps and a spacing of 160 um
between the tree's buffers. The tree builder takes 40 rows (151 um) as its
least spacing, and warned that it could not keep it, with buffers up to
204 um apart::

    [INFO CTS-0017]     Max level of the clock tree: 35.
    [INFO CTS-0901]  Latency 4139.5 - 4205.5 ps, skew 66.0 ps, largest slew at a register 110.4 ps, wire 243283 um

Thirty-five levels of buffers for 9,261 sinks means the tree padded every
branch to the length of its longest chain. With 5% OCV on 4.2 ns of
insertion delay, about 0.2 ns of each path's budget goes to the derate on
the parts of the tree that launch and capture do not share, and setup repair
only reached 0.06 ns.

The spacing was dropped, so that the tree builder placed its own buffers. The
same netlist then gave a tree of 10 levels::

    [INFO CTS-0017]     Max level of the clock tree: 10.
    [INFO CTS-0901]  Latency 1758.8 - 1853.8 ps, skew 95.1 ps, largest slew at a register 96.7 ps, wire 233660 um

=========================  =============  =============
figure (after stage 6)     160 um         no spacing
=========================  =============  =============
tree levels                35             10
clock buffers              2,322          1,552
insertion delay, slow      4.14-4.21 ns   1.76-1.85 ns
setup WNS, func slow       0.06 ns        0.54 ns
hold WNS, func fast        0.10 ns        0.09 ns
design area                1,863,430 um2  1,828,952 um2
=========================  =============  =============

Both runs hung the SRAM clock pins on the register tree after it was built,
one level above the leaves. Each SRAM then sees the clock 0.2 to 0.3 ns
before the registers around it, which the read path (6.8 ns from A_CLK to
A_DOUT at the slow corner) uses. The write path into A_DIN keeps 1.3 ns.
