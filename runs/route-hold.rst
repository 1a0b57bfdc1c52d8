===========================
Hold margin at global route
===========================

With a hold margin of 0.1 ns at both the clock tree and the global route,
the routed layout of the current netlist met setup by 0.81 ns but missed
hold at the fast corner on extracted parasitics::

    timing at detail_route: func_slow setup 0.81 hold 0.05
    timing at detail_route: func_fast setup 2.65 hold -0.03

The ends that missed were the short paths from input ports, whose minimum
input delay is 0 against the registers' mean clock arrival::

    u_front.u_run_queue.g_entry[2].stored[74]$_DFF_P_/SCD    0.82    0.80   -0.03 (VIOLATED)
    u_passthru.stage_west[80]$_DFF_P_/D                      0.78    0.78    0.00 (MET)
    u_passthru.stage_west[75]$_DFF_P_/D                      0.78    0.79    0.01 (MET)

The first comes from ``scan_in[5]``, the others from ``raw_in`` on the west
edge. Hold repair at global route had left them at 0.1 ns, and extraction
found about 0.1 ns less, since the routed wires are shorter than the global
routes that repair priced.

The margin of the repair at global route was raised to 0.2 ns
(``route_hold_margin``), and 0.1 ns was kept at the tree.

==========================  ===========  ===========
figure (after stage 8)      0.1 ns       0.2 ns
==========================  ===========  ===========
setup WNS, func slow        0.81 ns      0.71 ns
hold WNS, func fast         -0.03 ns     0.02 ns
hold buffers at stage 7     not kept     6,463
design area                 not kept     1,886,812 um2
==========================  ===========  ===========

The fix is costly: most of the 6,463 buffers went on scan paths (Q to SCD)
that had between 0.1 and 0.2 ns, not on the port paths that missed. A
repair after detailed routing on extracted parasitics, limited to the ends
that miss, would cost far less.
