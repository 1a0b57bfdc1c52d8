=======================================
Clock gates by region and the SRAM feeds
=======================================

The clock report of release 1.1 gave a register clock spread of 0.286 ns
at the slow corner, against 0.198 ns in 1.0, and placed the gate of run
queue entry 0 284 um from the centre of its 404 registers. The per-gate
lines that the report gained for 1.2 showed nine gates more than 100 um
from their registers, all with registers spread over most of the die
(radius up to 1,327 um for the run queue entries)::

    CLOCK_GATE u_front.u_run_queue.g_entry\[0\].u_gate.u_cell                                    404    284.1 1327.2  1.750  1.849  0.099
    CLOCK_GATE u_back.u_record.g_slice\[3\].u_slice.g_word\[1\].u_contribution_gate.u_cell        64    270.9  464.6  1.776  1.799  0.024
    CLOCK_GATE u_back.u_record.g_slice\[2\].u_slice.g_word\[1\].u_contribution_gate.u_cell        64    210.6  505.4  1.753  1.822  0.069

Tracing the earliest and latest registers of 1.1 up the tree showed that
the spread did not come from the gates. The latest registers (1.873 ns)
were ungated ones under ``clkbuf_8_7__f_clk``, an ``sg13g2_buf_2`` whose
net also carried the ``u_runs0`` SRAM clock over 506 um of wire. It took
0.31 ns, and its leaf buffer another 0.28 ns on the slow edge. The SRAMs
had been hung on tree nets chosen by arrival in 1.1, and the SRAM pin and
its wire slowed every register below the chosen net. The earliest
registers (1.587 ns) were a group of ungated leaves near x = 1,650 um.

Changes
=======

* Each SRAM clock pin hangs on its feed net through an ``sg13g2_buf_8`` of
  its own, placed at the feed net's driver. The arrival window counts the
  buffer and its wire (0.13 ns and 0.3 ps a micron, fitted on the first
  trial at placement parasitics).
* Stage 5 copies each clock gate by region (``flow/gate_clones.tcl``).
  The registers of a gate are halved along the longer side of their
  spread until each region lies within 200 um (x plus y) of its centre and
  the centre is clear of the macros and their halos. Each copy shares the
  gate's clock, enable and test enable nets and goes to the centre of its
  region. The tree stage holds the gates in place while the tree is built,
  since the tree builder had moved copies up to 480 um towards the tree.
* The tree's skew bound went from 0.15 to 0.10 ns. Any bound under the
  reserve that the tree builder keeps for routing (0.186 ns here) gives
  the same tree: 0.07 and 0.10 ns gave byte-identical layouts.

Trials
======

Each trial ran stages 5 to 9 (or 6 to 9) from the same placed netlist.
The spread and the farthest gate are the clock report's, or for trials
a, b and e a script of the same method on the same files. Power is
sign-off's ``power`` check alone (``--only power``), typical corner.
Setup is the worst at the end of stage 9.

=====  ================================================  =====  ======  ========  ======  =======
trial  regions and placement                             gates  spread  farthest  clock   setup
                                                                (ns)    gate (um) (mW)    (ns)
=====  ================================================  =====  ======  ========  ======  =======
1.1    none, SRAMs straight on the feed nets                98  0.286   284.1     7.7     0.607
a      150 um, at least 16 registers, at the centre;       275  0.227   \-        \-      0.566
       bound 0.15 ns
b      as a, bound 0.10 ns                                 275  0.208   482.3     \-      0.861
e      as b, with leaf buffers resized towards the mean    275  0.212   \-        \-      0.848
       after routing
f      120 um, at least 4, beside the nearest register;    589  0.221   484.6     \-      0.571
       stage 9 as in e
g      100 um, at least 2, nearest register, gates held    811  0.192   305.2     \-      0.826
       during the tree
h      as g, down to one register                          884  0.174   104.0     \-      0.902
i      as h at 80 um                                      1101  0.316   88.3      15.9    0.602
j      100 um, at the centre, split off macros             884  0.182   80.0      14.6    0.793
k      as j at 200 um (release 1.2)                        476  0.198   19.6      11.4    0.883
=====  ================================================  =====  ======  ========  ======  =======

Trials a to f left the gates free during the tree, and the tree builder
moved copies far from their registers (482 um in b). Resizing the late
leaf buffers on extracted parasitics (e) moved the spread by nothing,
because the larger buffers slowed their parents' other loads; it was
dropped. Placing a copy beside its nearest register left a pair of
registers 600 um apart with its gate 300 um from their centre (g) and a
pair 190 um apart 104 um from it (h), which led to placement at the
centre, with regions split while their centre lies on a macro.

The spread does not fall steadily with smaller regions (0.174 ns at
884 gates, 0.316 ns at 1,101), because the tree builder balances the many
small gated branches against the free ones only coarsely. The late
registers of i sat behind a copy that drives two registers through a
buffer (1.846 ns), and its early ones on copies that drive one register
without a buffer (1.540 ns). Clock power rises with the number of copies,
since the tree up to the gates runs every cycle: 11.4 mW at 476 gates
against 7.7 mW at 98. Trial k meets the spread of 0.20 ns, with
0.002 ns to spare, and was kept as the layout of release 1.2 for the
lower power.

Result
======

The clock report of the 1.2 layout (``make clock-report``, slow corner
lines)::

    CLOCK_TREE slow register skew 0.198
    CLOCK_TREE typ register skew 0.117
    CLOCK_TREE fast register skew 0.075
    CLOCK_GATES 476 largest fanout 2 at u_front.u_run_queue.g_entry\[1\].u_gate.u_cell_region26 (sg13g2_slgcp_1)
    CLOCK_GATES placement mean 11.2 um from the centre of their registers
    CLOCK_GATES farthest u_back.u_scorer.u_gate_feature0.u_cell_region16, 19.6 um from the centre of its 1 registers, bound 100 um
    CLOCK_REPORT PASS

The SRAMs now sit 0.26 to 0.38 ns ahead of their registers' mean at the
slow corner, against the plan's window of 0.15 to 0.30 ns. ``u_runs0``
(0.33 ns) and ``u_runs1`` (0.38 ns) are earlier than the window, because
the buffer's delay was fitted on another trial. Sign-off's slack checks
pass with them.

Not done: the spread of 0.198 ns has 2 ps of margin and moved by up to
0.14 ns between trials that changed only the regions, so a later change
to the layout can take it over 0.20 ns again.
