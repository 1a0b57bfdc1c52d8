=====================
OCU integration notes
=====================

The OCU is one flat hard macro of the IHP SG13G2 kit, ``ocu``, with a
single clock (``clk``), eight SRAM macros inside and its signal pins on
Metal3 and Metal4. This page gives what the chip needs to place it, feed
it, route to it and time it. The port functions are in "OCU interface"
and the design in the specification. The chip takes release 1.5 in one of
two parts, the 120 MHz part or the 133 MHz grade (see "The two parts"
below). Outline, pins, supplies and keep-outs are those of release 1.2 in
both. Unless a line names another run, the figures here come from the 1.5
layouts and sign-offs (``runs/release-1.5.rst``), and a figure that names
no part is the 120 MHz part's.

The two parts
=============

Both parts are laid out from the same RTL, in which the label pool passes
over the labels of the last close pass at allocation (specification,
section "Label states"). The 120 MHz part is laid out at 8.333 ns and the
grade at 7.5 ns (133.3 MHz), both on the outline, pins, macro places and
grid of release 1.2. They have the same function and ports and fit the
same SoC slot. The chip takes one part or the other and times it with
that part's own views. The metal-only change of release 1.3 is no longer
built, since its change to the results is in the RTL of both parts.

=====================  ==============================  ==============================
view                   120 MHz part                    133 MHz grade
=====================  ==============================  ==============================
abstract               ``views/ocu.lef``               ``views/g133/ocu.lef``
timing models          ``views/ocu_*.lib``             ``views/g133/ocu_*.lib``
GDS, netlists, SPEF,   ``make views``, in              ``make g133-views``, in
constraints            ``build/views``                 ``build/g133/views``
=====================  ==============================  ==============================

The two abstracts have the same outline, pins, layers and obstructions as
each other and as release 1.2. They differ only in the pins' antenna
areas, because the wires from each pin to its port buffer were routed in
each layout, so the chip's antenna check must read the abstract of the
part that it places. Every file of a view set has the same name in both
parts, and the timing models have the same library names, so a chip must
never load both sets.

At the ports the parts differ in these figures. The port budgets in ns
are the same for both, and the scan ports keep a quarter of the
functional period.

==============================  ===================  ===================
figure                          120 MHz part         133 MHz grade
==============================  ===================  ===================
``clk`` period, functional      8.333 ns             7.5 ns
scan port budgets, functional   2.08 ns              1.875 ns
mean clock insertion, slow      1.977 ns             1.757 ns
mean clock insertion, typical   1.280 ns             1.152 ns
mean clock insertion, fast      0.872 ns             0.797 ns
register spread, slow           0.199 ns             0.194 ns
power at the workload           41.5 mW              46.0 mW
sustained pixel rate, belt      118.6 Mpixel/s       131.8 Mpixel/s
==============================  ===================  ===================

Each part's clock tree has its own depth, and in 1.5 the 120 MHz part's
is the deeper one, by 0.22 ns at the slow corner. The chip's tree must
therefore allow for the insertion of the part that it places (see
"Clock"), which that part's timing models carry in their arcs.

The sustained rate is taken with a beat offered in every cycle. Both parts
take 0.9885 pixel per cycle on the testbench's belt case (the sustained
workload with its items at random places) and 0.9943 on its evenly spaced
lanes, on the RTL and on the synthesized and final netlists, so the pixel
rate is 0.9885 times the clock. On the testbench's peak case (16
full-width lines of 4 to 8 runs) both take 1 pixel per cycle.

The sign-off of the 120 MHz part passes. That of the grade misses its
power goal (see "IR drop and power").

Outline
=======

The die is 2217.12 x 1583.82 um (3,511,519 um2), with its origin at the
lower left corner, and it is placed in R0 or MX. The core sits 20.16 um
inside the west and east edges and 22.68 um inside the south and north
edges. The outline is fixed in the floorplan settings, so later builds of
the block keep it and every pin.

Pins
====

Signal pins are 0.72 um along the edge's normal by 0.2 um on the west and
east edges (Metal3) and 0.2 x 0.72 um on the north edge (Metal4), at the
die edge. Positions are the pin centres, in um from the die's lower left
corner. Buses run at a pitch of 1.68 um on the sides and 4.8 um on the
north edge.

=========================  =====  =======  ========  =======================================
pins                       edge   layer    pitch     position
=========================  =====  =======  ========  =======================================
``s_axis_tdata[207:0]``    west   Metal3   1.68      y = 299.88 (bit 207) to 647.64 (bit 0)
``s_axis_tuser[1:0]``      west   Metal3   1.68      y = 649.32 (bit 1), 651.00 (bit 0)
``s_axis_tlast``           west   Metal3             y = 652.68
``s_axis_tready``          west   Metal3             y = 654.36
``s_axis_tvalid``          west   Metal3             y = 656.04
``raw_in[136:0]``          west   Metal3   1.68      y = 677.88 (bit 136) to 906.36 (bit 0)
``m_axis_tdata[63:0]``     east   Metal3   1.68      y = 545.16 (bit 63) to 651.00 (bit 0)
``m_axis_tlast``           east   Metal3             y = 652.68
``m_axis_tready``          east   Metal3             y = 654.36
``m_axis_tvalid``          east   Metal3             y = 656.04
``raw_out[136:0]``         east   Metal3   1.68      y = 677.88 (bit 136) to 906.36 (bit 0)
``scan_in[7:0]``           north  Metal4   4.8       x = 60.0 (bit 0) to 93.6 (bit 7)
``scan_en``                north  Metal4             x = 98.4
``scan_mode``              north  Metal4             x = 103.2
``clk``                    north  Metal4             x = 108.0
``rst_n``                  north  Metal4             x = 112.8
``scan_out[7:0]``          north  Metal4   4.8       x = 117.6 (bit 0) to 151.2 (bit 7)
=========================  =====  =======  ========  =======================================

The west and east pins of ``raw_in`` and ``raw_out`` face each other at
the same heights, as do the control pins of the two streams, so the
chip's buses can run straight across the block's edges.

Supplies
========

``VDD`` and ``VSS`` are pins on TopMetal1, in vertical straps 2.2 um wide
that run the height of the core (from y = 6.68 to 1577.14 um), 75.6 um
apart, 29 of each, with the two nets interleaved 37.8 um apart. The
first ``VDD`` strap is centred at x = 71.56 um and the first ``VSS`` strap
at x = 33.76 um. Each net also has its 5 um wide ring legs on TopMetal1
at the west and east core edges among its pin shapes. The chip's
TopMetal2 grid joins the block by horizontal stripes across these straps,
with TopVia2 where a stripe crosses a strap of its own net. Every strap
must be reached by the chip's grid, since the block's drop figures assume
supplies at all of them (see IR drop).

Keep-outs
=========

The block routes signals and its clock on Metal2 to Metal5, and its grid
uses Metal1, Metal4 (inside the SRAMs), Metal5 and TopMetal1. The abstract
LEF puts obstructions over the whole outline on Metal1 to Metal5 and on
TopMetal1, apart from the pins. TopMetal2 is left to the chip, which may
route over the block there, and the chip puts no fill, shapes or cells
inside the outline below TopMetal2. The GDS is filled on every layer below
TopMetal2 already.

Fill and density
================

The block meets the kit's density rules on its own for every layer that
it draws. Those rules judge a GDS as a whole die, so they run apart from
the block's sign-off, in ``signoff/ocu_density.toml`` with ``--only
drc``. On the filled GDS of releases 1.2, 1.3 and 1.4 every density rule
passed there except TM2.c, which asks for 25% TopMetal2 and fails, since
the block draws none. On the filled GDS of both parts of 1.5 the run is
open on TM2.c alone as well.

The rows hold ``sg13g2_decap_4`` in every gap of four sites or more and
plain fillers in the narrower ones. Activ filler squares fill the area
that no instance covers, and metal fill the free tracks. The figures
below are from ``make density-table`` on the hand-off GDS of release 1.2
(``runs/density-tables.rst``), over the die and over the kit's 800 um
windows. No table was made from the GDS files of 1.5.

==========  ===========================================  ======  ===============
layer       what the GDS holds besides the cells' and    die     800 um windows
            the SRAMs' own shapes
==========  ===========================================  ======  ===============
Activ       squares of 3.4 um at a 5 um pitch on the     37.98%  35.79% to
            filler datatype (1/22), 1.2 um clear of                40.33%
            every instance and 1 um inside the outline
GatPoly     nothing                                      22.33%  19.14% to
                                                                   24.18%
Metal1      fill squares of 5, 2 and 1 um (8/22)         42.15%  40.95% to
                                                                   43.37%
Metal2 to   routing, the grid, and fill squares of 5,    37.26%  30.01% to
Metal5      2 and 1 um (datatype 22)                     to      52.79%
                                                         48.38%
TopMetal1   the grid, pins and fill of 10 x 5 um         35.50%  35.01% to
            (126/22)                                               36.80%
TopMetal2   nothing; the chip's                          0%      0%
==========  ===========================================  ======  ===============

The chip's TopMetal2 over the block, with its own grid stripes, must
bring that layer to the kit's 25% over the die. Fill that the chip draws
just outside the outline should keep the kit's filler spacings to the
block's fill, which reaches 1 um from the outline on Activ and the edge
itself on the metals.

Clock
=====

``clk`` enters on the north edge and drives one buffered tree, which
runs through the RTL's 98 clock gates and their copies, each placed at the
centre of the registers that it clocks. The 120 MHz part has 420 gates in
all and the grade 446. The insertion delay below is from the ``clk`` pin
to the clock pins of the registers and SRAMs, on extracted parasitics,
with the OCV derates taken back out, as the clock report gives it. Each
SRAM is clocked through a buffer of its own, ahead of the mean of the
registers on purpose. At the slow corner the SRAMs lead by 0.105 to
0.390 ns in the 120 MHz part and by 0.150 to 0.373 ns in the grade.

======================  ================  ================  ================  ================
corner                  120 MHz part,     120 MHz part,     grade, mean       grade, register
                        mean insertion    register spread   insertion         spread
======================  ================  ================  ================  ================
slow, 1.08 V, 125 C     1.977 ns          0.199 ns          1.757 ns          0.194 ns
typical, 1.20 V, 25 C   1.280 ns          0.117 ns          1.152 ns          0.126 ns
fast, 1.32 V, -40 C     0.872 ns          0.069 ns          0.797 ns          0.081 ns
======================  ================  ================  ================  ================

The chip's tree must deliver ``clk`` to the block's pin earlier, by the
mean insertion of the part that it places, than to the chip's own
registers that talk to the block, so that both sides share the same edge.
Each part's Liberty models carry its latency in their arcs.

Port budgets
============

Every budget counts from the mean clock arrival at the block's registers,
at the slow corner with 5% OCV, and 0.25 ns of setup uncertainty. An input
budget is the latest arrival at the pin after that edge that the chip may
give, clock-to-output of its own register included. An output budget is
the time that the chip may take from the pin to its register, setup
included. The earliest arrival at an input and the shortest path after an
output are 0 ns for hold.

==========================================  ==========  ==========
ports                                       input       output
==========================================  ==========  ==========
``s_axis`` inputs                           3.3 ns
``s_axis_tready``                                       3.3 ns
``m_axis_tready``                           4.2 ns
``m_axis`` outputs                                      4.2 ns
``raw_in``                                  4.6 ns
``raw_out``                                             3.8 ns
``scan_in``, ``scan_en``, ``scan_mode``     2.08 ns
                                            (1.875 ns)
``scan_out``                                            2.08 ns
                                                        (1.875 ns)
==========================================  ==========  ==========

The scan budgets are a quarter of the functional period, 2.08 ns in the
120 MHz part and 1.875 ns in the grade (in parentheses), and 10 ns in
shift at 25 MHz.

The block was timed with each input driven by an ``sg13g2_buf_4`` and each
output loaded with 10 fF. ``rst_n`` is asynchronous and has no budget. Its
wire inside the block is bounded to 4 ns from the pin to the synchronizer,
and in shift to 20 ns from the pin to every flop.

Reset
=====

``rst_n`` is active low. It clears the block at once when it falls and is
released through a two-flop synchronizer. Counting the first rising edge
of ``clk`` after ``rst_n`` rises as edge 1, ``s_axis_tready`` first goes
high at edge 259, after the label table has been cleared one entry a
cycle. No output is unknown after reset, which the four-state reset check
shows on the routed netlist.

Scan
====

Every functional flop is in one of eight chains, ``scan_in[i]`` to
``scan_out[i]``, of 1,202 flops (chains 0 to 5) and 1,201 flops (chains 6
and 7), 9,614 in all. The chains have these lengths in both parts. The
SRAMs and the spare flops (59 in the 120 MHz part, 60 in the grade) are
not in the chains. Every clock gate is open while ``scan_en`` is high.
Test is launch-off-capture: ``scan_en`` high shifts the chains at 25 MHz,
and the capture cycles run at speed with ``scan_en`` low. ``scan_mode``
high hands ``rst_n`` straight to every flop, bypassing the synchronizer,
so that the tester controls the reset. In operation ``scan_en`` and
``scan_mode`` must be held low. Each chain ends on a flop with a reset, so
every ``scan_out`` is known after reset. A shift simulation of each part's
final netlist takes a pattern through every chain with the delay of its
length.

IR drop and power
=================

The specification allows 3% static drop on each rail from the chip's pads
to the cells. At the workload the block's own grid drops at most 0.084%
(1.01 mV, on ``VDD``) in the 120 MHz part and 0.086% (1.03 mV, on ``VDD``)
in the grade, from ideal supplies at its TopMetal1 pins, so 2.91% is left
to the chip's grid, bumps and package. The figure covers the block's grid
only and assumes that every TopMetal1 strap is fed.

The power in the table of "The two parts" is taken at the typical corner
(1.20 V, 25 C) on the testbench's lane workload with a beat offered in
every cycle, at each part's own clock. The sign-off puts these shares of
it in the clock tree, the flops and the SRAMs. The grade takes about the
same energy a cycle as the 120 MHz part (345 pJ) in a shorter period, so
its 46.0 mW (45.97 mW) is over the sign-off's power goal of 45.0 mW. The
grade is therefore not signed off, although every other check of its
sign-off passes.

=========================================  ===============  ===============
figure                                     120 MHz part     133 MHz grade
=========================================  ===============  ===============
clock tree and its gates                   12.4 mW          13.7 mW
flops                                      19.7 mW          21.9 mW
SRAMs                                      3.1 mW           3.4 mW
static drop, ``VDD`` / ``VSS``             0.084% / 0.057%  0.086% / 0.064%
decoupling cells (``sg13g2_decap_4``)      166,448          167,595
decoupling capacitance                     2,979 pF         3,000 pF
=========================================  ===============  ===============

The decoupling cells fill every row gap wide enough and also bring Activ
to the kit's density. Their leakage is 0.07 mW by the kit's Liberty, which
the power holds. Measured with ngspice for release 1.2, a cell leaks
1.0 nA at 1.2 V and 25 C, about 0.20 mW for either part. No dynamic drop
was analysed, so the chip's own decoupling should still cover the charge
drawn at each clock edge.

Spare cells
===========

Clusters of spare cells (two each of NAND2, NOR2 and inverters, a
buffer, a 2-input mux and a scan flop with reset, with their own tie
cells) are spread over the block for metal-only changes, 59 clusters in
the 120 MHz part and 60 in the grade. The specification lists the 120 MHz
part's with their positions, and the grade's are in its DEF.

Views
=====

``make views`` writes every view of the 120 MHz part into
``build/views`` from its routed database, and ``make g133-views`` those of
the grade into ``build/g133/views``. The abstract and the timing models
are also committed, the 120 MHz part's under ``views/`` and the grade's
under ``views/g133/``, and sign-off holds each set equal to a new build.
Both sets hold the files below, under the same names.

=====================================  ===========================================
view                                   contents
=====================================  ===========================================
``ocu.gds``                            merged with the kit's cells and SRAMs, and
                                       filled
``ocu.lef``                            abstract: pins, obstructions on Metal1 to
                                       Metal5 and TopMetal1, antenna gate and
                                       diffusion areas on every signal pin
``ocu_slow_1p08V_125C.lib``            timing model, functional mode, slow corner
``ocu_typ_1p20V_25C.lib``              timing model, functional mode, typical
                                       corner
``ocu_fast_1p32V_m40C.lib``            timing model, functional mode, fast corner
``ocu_shift_slow_1p08V_125C.lib``      timing model, scan shift, slow corner
``ocu_shift_typ_1p20V_25C.lib``        timing model, scan shift, typical corner
``ocu_shift_fast_1p32V_m40C.lib``      timing model, scan shift, fast corner
``ocu.v``                              routed netlist without fill
``ocu_lvs.v``                          routed netlist with supply pins, for LVS
                                       at the top
``ocu.spef``                           parasitics of the routed layout
``ocu_func.sdc``, ``ocu_shift.sdc``    hand-off constraints by mode, every value
                                       written out
=====================================  ===========================================

The layout, abstract, netlists and parasitics serve both modes.

Timing models
-------------

Each corner has two timing models of the cell ``ocu``, one for each mode,
and both are clocked on ``clk``. The chip times its functional mode with
``ocu_<corner>.lib`` (library ``ocu_<corner>``) and scan shift with
``ocu_shift_<corner>.lib`` (library ``ocu_shift_<corner>``). Each model
was written from the block's constraints of its mode, which set the clock,
the test inputs and the scan budgets as below.

=========================  ==========================  ==========================
                           functional models           shift models
=========================  ==========================  ==========================
``clk``                    120 MHz (8.333 ns), grade   25 MHz (40 ns)
                           133.3 MHz (7.5 ns)
``scan_en``                held low, no arcs           timed, with setup and
                                                       hold arcs
``scan_mode``              held low, no arcs           held high, no arcs
``rst_n``                  recovery at the             recovery at every flop
                           synchronizer
scan port budgets          2.08 ns, grade 1.875 ns     10 ns
=========================  ==========================  ==========================

In shift ``scan_mode`` hands ``rst_n`` straight to every flop, so its arc
is their recovery check. The bound on the ``rst_n`` wire has no place in
a model and stays in the hand-off constraints.

Each model was written in a session with only its own corner loaded, from
its mode's constraints without driving cells. Its port timing agrees with
the block's own in the same mode and at the same corner within the
tolerance of the views read-back (``make views-readback``).

Estimates
=========

These figures rest on models that are not full views, and are estimates:

* The platform's extraction rules hold one nominal RC model. The slow and
  fast corners take its capacitance times 1.12 and 0.88, and the SPEF is
  the nominal one.
* The SRAMs have no fast view at -40 C, so their -55 C view stands in at
  the fast corner in the layout, sign-off and the fast timing model.
* SRAM power comes from their Liberty models, and the drop inside the
  SRAMs is not analysed, since their LEF gives only the supply pins.
* The SRAMs are checked at their pins by LVS and timing only. Their
  layouts are the kit's and are not analysed for drop or antennas.
* Power uses activity from a simulation without cell delays, so glitch
  power is left out.
