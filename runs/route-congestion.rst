===============================================
Global-route adjustments and the overflow limit
===============================================

The first global route took the layer adjustments that had halved detailed
routing time on another IHP block (0.65 on Metal2, 0.5 on Metal3, 0.15 on
Metal4 and Metal5). On this die they left too little of Metal2 and Metal3::

    Metal2          241580         78408           32.46%             0 /  7 / 977
    Metal3          420882        154480           36.70%             3 /  0 / 316
    Total          2222955        583817           26.26%             5 /  9 / 1419

The congestion report put the overflow in the middle of the die, around
x = 1,390 to 1,510 um and y = 860 to 960 um, on nets of the pass-through
(``raw_out``) and the scorer's feature buffers (``u_back.u_scorer.buffer0``,
``buffer1``). The 137-bit pass-through crosses the die from west to east at
half height, right through the scorer's logic, so the horizontal layers are
the crowded ones there.

With 0.3 on Metal2 and Metal3 the overflow fell to 2 tracks, and with 0.2
on Metal2 and Metal3 and 0.1 above it stayed at 1 or 2 tracks on one or two
vertical edges. The place moved with the adjustments, and on the current
netlist it is the west corner of ``u_rec0`` beside the record channel
(x = 389 to 418 um, y = 1,195 to 1,224 um). More congestion iterations did
not clear it. The detailed router cleared it every time, with no marker left.

The adjustments 0.2, 0.2, 0.1 and 0.1 were kept, and the stage passes up to 4 tracks of
overflow (``overflow_limit`` in the settings). Anything more stops stages 7
and 8.

======================  ==============  ==============  ==============
figure                  0.65/0.5/0.15   0.3/0.3/0.15    0.2/0.2/0.1
======================  ==============  ==============  ==============
netlist                 first           first           current
overflow, first route   1,419           2               2
overflow, after repair  770             4               1
router DRC markers      not routed      0               0
detailed route time     not routed      12 s            11 s
======================  ==============  ==============  ==============

The limit is a weakness: an overflow of one track is not checked for
being in the same place from run to run.
