==========================================
First synthesis, size and the LANES choice
==========================================

The first synthesis of the complete RTL (commit 1d76567, all eight macros,
every unit) ran at the slow corner with registers kept as written. The
same RTL was then synthesized at ``LANES`` = 2 and 3 from a copy of the
package, and the testbench was run at each value to see which ones meet
the throughput and latency targets.

Cells per unit
==============

Counts come from a second synthesis that keeps every module, so they add
up to about 10% more than the flat netlist (49,818 cells, 9,261 flops).

===========================  =======  =====
unit                         cells    flops
===========================  =======  =====
front end                    13,514   2,958
of which run queue           6,918    1,623
matcher and label pool       9,274    1,368
record sequencer and slices  9,790    1,714
scorer with 4 lanes          21,445   2,813
of which close queue         3,625    816
of which one lane            2,260    139
result port                  525      132
pass-through                 274      274
===========================  =======  =====

The plan expected about 31,300 logic cells and 8,100 flops. The flop count
is close, and the difference is in the logic around them. The label pool
keeps 256 labels of state with their search (7,572 cells against 5,500
planned for the whole matcher), the run queue holds four 400-bit tokens
behind clock gates, and the scorer's feature buffer and the close queue's
pending bits are wider than the plan counted. Every IHP flop has a reset
pin, so the 5,000 flops without a reset also take a tie cell each.

After scan insertion and placement (``make detail_place``), the layout
holds 57,093 placed instances, 9,210 of them scan flops and 1,328 tie
cells. That is the planned size corrected to the result. The locked cell
ceiling is 62,000.

LANES
=====

=====  ============  ==========================  ==========================
LANES  logic cells   sustained throughput        result latency (port,
                     (target 0.95)               raw, target + depth)
=====  ============  ==========================  ==========================
2      42,834        0.9177, missed              106 to 108
3      46,162        0.9413, missed              80 to 82
4      49,818        0.9539, met                 66 to 68
=====  ============  ==========================  ==========================

Only ``LANES`` = 4 meets the sustained belt workload's 0.95, because the
workload closes 21 objects a line and the record port and the scorer both
run longer per close at fewer lanes. ``LANES`` therefore stays at 4, the
value nearest 31,000 cells among those that meet the targets.

The latency column is the raw port figure (closing beat to result valid),
before the fixed idle depth is taken off. It varied by two cycles between
results, which is followed up in the record of the latency measurement.
