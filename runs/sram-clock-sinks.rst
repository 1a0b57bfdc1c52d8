==========================
SRAM clock pins as sinks
==========================

The flow takes the eight SRAM clock pins off the clock while the tree is
built and then hangs each one on the net that feeds the nearest leaf
buffer with room, so that the SRAM is clocked about one buffer ahead of
its registers. The clock report of the first hold recovery layout (skew bound 0.10 ns,
``hold-recovery.rst``) shows
where that left them (slow corner, extracted parasitics)::

    SRAM_CLOCK instance                        corner arrival ... mean  offset ... slew  net                length  away
    SRAM_CLOCK u_back.u_record.u_rec0.u_macro  slow   1.424   ... 1.593 -0.170 ... 0.076 clknet_7_93__f_clk  395.9   65.6
    SRAM_CLOCK u_back.u_scorer.u_coef.u_macro  slow   0.917   ... 1.597 -0.680 ... 0.135 clknet_4_2__f_clk   694.6  688.1
    SRAM_CLOCK u_matcher.u_runs0.u_macro       slow   1.380   ... 1.563 -0.183 ... 0.088 clknet_7_45__f_clk  370.8  202.6

Seven SRAMs sit 0.14 to 0.21 ns ahead of the registers that launch their
inputs. ``u_coef`` found room only on a net four levels down the tree,
688 um from its driver, and is clocked 0.68 ns ahead. That costs its write
paths 0.68 ns of their slack, which they have to spare, and it is the
kind of drift that the hand-hung scheme cannot rule out.

The tree builder can instead take the SRAM pins as sinks and build a pin
latency into the tree. That was tried once (``sram_clock_lead`` of
0.2 ns, the router's option for built-in pin latency), from the same
placement, with every other setting of that run. The
SRAMs then came out evenly, 0.19 to 0.23 ns ahead at the slow corner and
0.08 to 0.10 ns at the fast one, most on short leaf nets (27 to 32 um),
and ``u_runs0`` and ``u_runs1`` on one 512 um net. But the whole tree
grew by 0.8 ns of insertion delay to make room for the lead.

Both layouts were judged by the sign-off command's timing, clock, power
and layout checks (``--only``), and both passed them:

===============================  ===============  ===============
figure                           hung on a leaf   sinks, 0.2 ns
===============================  ===============  ===============
setup WNS, slow                  0.800 ns         0.678 ns
hold WNS, fast                   0.079 ns         0.076 ns
mean clock latency, slow         1.70 ns          2.50 ns
register skew                    0.164 ns         0.139 ns
power at the workload            57.86 mW         61.45 mW
clock power                      14.30 mW         17.66 mW
placed cells                     60,009           61,904
cell area                        1,048,478 um2    1,072,205 um2
SRAM offset, slow                -0.14 to -0.68   -0.19 to -0.23
===============================  ===============  ===============

The SRAMs stay hung on the register tree. The sinks signed off worse
on setup, power and area, and the 3.4 mW of extra clock power is 6% of the
block's budget. The option stays in the flow behind ``sram_clock_lead``,
which is empty. The 0.68 ns lead of ``u_coef`` is listed as a weakness of
the hung scheme, and its paths are timed by sign-off like every other.
