=====================================
Decoupling cells and Metal1 spacing
=====================================

The release 1.0 layout has no decoupling cells. The flow's settings left
them out because the kit's ``sg13g2_decap_4`` and ``sg13g2_decap_8`` were
said to break rule M1.b (Metal1 space or notch of at least 0.18 um) beside
some cells. This run tested that claim on the release 1.0 layout and placed
decap before detailed routing. ``make -f tests/decap/decap.mk`` from the
repository root repeats the window checks, the routing with decap and the
capacitance in ``build/decap``, and its target ``decap_die`` repeats the
whole-die Metal1 checks. The whole-die run of the full deck and the copies
of stages 8 and 9 were run by hand.

Decap after routing
===================

The fill of the routed release 1.0 layout (``8_detail_route.odb``) was
removed and placed again with the decap cells first, as a stock flow does
after routing. This gave 93,096 ``sg13g2_decap_8``, 11,045
``sg13g2_decap_4`` and 25,886 fill cells, which is a decap in every gap of
1.92 um or more. The densest tile of logic away from the macros
(x = 20.16 to 120.16 um, y = 322.68 to 422.68 um, 72.8% cell area, 156
``sg13g2_decap_8`` and 58 ``sg13g2_decap_4``) was merged with the kit's
cell layouts by the flow's own GDS code and checked with the kit's KLayout
deck (``run_drc.py``, flat, without the extra rules).

No M1.b marker was found. Every marker of the window lies within 1 um of
the cut, where clipping leaves slivers and broken contacts, and much the
same rules appear on the release window without decap::

    rule CntB.h1: 0 inside, 135 at the cut
    rule M1.a: 0 inside, 23 at the cut
    total: 0 inside, 333 at the cut
    chosen M1.b: 0 inside

The Metal1 table of the deck was then run on the whole filled die. It
passed with no marker at all::

    Executing rule M1.b
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The cell layouts explain this. Away from the rails, the Metal1 of a decap
stays 0.13 um (``sg13g2_decap_4``) and 0.155 um (``sg13g2_decap_8``) from
its edge, and no cell of the library brings its own Metal1 closer than
0.105 um (``sg13g2_and2_1``) to its edge. The least gap across an abutment
is therefore 0.235 um. The whole-die run also covers the router's own
Metal1 at the cells' pins. The M1.b fault is not seen on this design with
this kit.

The check was seen to fail. A Metal1 bar drawn 0.1 um from a decap finger
in the window gave one M1.b marker, and the check failed and named the
decap::

    marker M1.b at (50.845, 402.930) to (50.945, 403.830): DECAP_1254 (sg13g2_decap_8)

Decap before routing
====================

From ``7_global_route.odb``, ``analyze_power_grid`` on VDD and
``insert_decap`` placed 8,457 ``sg13g2_decap_8`` and 1,495
``sg13g2_decap_4`` where the IR drop is largest, then the fill, the global
connections and the detailed route with the flow's settings followed. The
router reported 0 DRC markers and 0 antenna violations, and the detailed
route took 6 s. The same window holds 97 ``sg13g2_decap_8`` and 42
``sg13g2_decap_4`` and shows no marker away from the cut::

    total: 0 inside, 318 at the cut
    chosen M1.b: 0 inside

The whole die with this decap was also checked with the full deck, on the
unfilled GDS of stage 8 (27 minutes at four threads, without the extra
rules). Apart from the
minimum-density rules (``M1.j`` to ``M5.j``, ``M1Fil.h`` to ``M5Fil.h``,
``AFil.g``, ``TM1.c``, ``TM2.c``), which the views' metal fill is there to
meet, it reported only 5,888 ``metal1_pin_Offgrid`` markers on the SRAM
macros' pins. The release 1.0 layout's own ``final.gds`` gives the same
5,888 markers at the same places, so the decap adds none.

The Liberty gives no capacitance for the decap cells, so it was simulated
with ngspice from the kit's SPICE netlist of each cell (the same two MOS
capacitors as its CDL) and the typical MOS models at 1.2 V and 25 C
(``tests/decap/decap_cap.spice``). It is flat from 1 MHz to 100 MHz.

==================  ============  ============  ===================
cell                width         area          capacitance
==================  ============  ============  ===================
``sg13g2_decap_4``  1.92 um       7.26 um2      17.9 fF
``sg13g2_decap_8``  3.36 um       12.70 um2     35.5 fF
==================  ============  ============  ===================

Size
====

At the workload's 56.5 mW (typical corner) and 120 MHz, the block draws
0.0565 / (1.2 x 120e6) = 392 pC per cycle, which is a switched capacitance
of 327 pF. The block's own grid drops only 0.75 mV at the mean current of
47 mA (about 16 mOhm), so it refills a local decap within a few
picoseconds. The decap is there for the charge that the chip's supply
can't deliver within the burst after a clock edge. That part is taken as
5% of a cycle's charge (20 pC) at a droop of 5% (60 mV), which gives
327 pF, the switched capacitance itself. A decap in every gap would give
3.5 nF, ten times as much, and once kept through stage 9 it would leave
the repair only the gaps narrower than 1.92 um. The chip's own decoupling
figure should replace the 5% once it is known.

==============================  ============  ==============  ============
figure                          release 1.0   decap in every  decap before
                                              gap, after      routing
                                              routing
==============================  ============  ==============  ============
``sg13g2_decap_8``              0             93,096          8,457
``sg13g2_decap_4``              0             11,045          1,495
decap capacitance               0             3.50 nF         327 pF
decap area                      0             1,262,554 um2   118,261 um2
router DRC markers              0             not routed      0
window markers, M1.b            0             0               0
window markers, away from cut   0             0               0
whole die, Metal1 table         0 (sign-off)  0               0
whole die, Metal1 pin offgrid   5,888         not run         5,888
==============================  ============  ==============  ============

Stage 9
=======

``remove_fillers`` removes the decap cells too, since they are spacer
cells in the LEF. On the routed layout with decap, it left no decap, and
the refill of stage 9 (``filler_placement`` of the fill cells) put none
back. Deleting only the ``sg13g2_fill_*`` instances kept all 9,952 decap
cells, and the refill then placed the same fill as stage 8 with no overlap.
Stage 9 must therefore delete the fill by master instead of calling
``remove_fillers``. The decap cells then stay in its list of routed cells,
so they are held in place while the repaired cells are legalized.

Copies of stages 8 and 9 with these changes were run from the release
1.0 layout's ``7_global_route.odb``. Timing and the repair came out as in
the release::

    eco: 13 cells added, 1 resized, 0 removed, 28 nets to route again
    route: 0 DRC markers from the router after the repair
    timing at eco: func_slow setup 0.79 hold 0.19
    timing at eco: func_fast setup 2.75 hold 0.08

==============================  ============  ============
figure, after stage 9           release 1.0   with decap
==============================  ============  ============
setup slack, func, slow         0.79 ns       0.79 ns
hold slack, func, fast          0.08 ns       0.08 ns
cells added by the repair       13            13
router DRC markers              0             0
decap cells in ``final.def``    0             9,952
==============================  ============  ============

Not checked
===========

Sign-off was not run on the layout with decap, so its full DRC of the
filled GDS, static IR drop and LVS are open. The decap cells are in
``final.v`` as cells without signal pins, and the views keep them in the
LVS netlist, since they remove only the fill cells. The capacitance is the
typical corner's only, and no dynamic IR drop was analyzed, so the 5% share
of the cycle's charge is an assumption, not a measured figure.
