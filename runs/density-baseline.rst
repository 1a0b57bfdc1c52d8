=========================
Density of release 1.1
=========================

The kit's density rules were run once on the filled GDS of release 1.1
(commit 913776d), to set the baseline for release 1.2. The layout and GDS
were those of the full sign-off that renewed ``signoff.csv`` for 1.1, whose
DEF equals the 1.1 release build's. The configuration was the project's at
commit df86e04 with ``[decks] density = true`` added, and only the DRC group
ran, into a folder of its own::

    signoff run signoff/ocu.toml --only drc --out build/signoff/density-1.1 -j 8

The run took 41 minutes, most of it in the extra rules. The main and extra
rules found nothing, and the density rules failed two of 37::

    FAIL  drc          3 of 5 items passed, 2472 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1108.56, 791.91) in ocu
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1108.56, 791.91) in ocu

Rules and verdicts
==================

The global figures are the deck's own (its density table). The deck
reports a window only where it fails, so the window figures come from
``make density-table`` (``scripts/density_table.py``) on the same GDS, with
windows of 800 um at a step of 400 um and a last row and column flush with
the die's edges, 15 windows in all. Its global figures equal the deck's to
the digit shown.

==========  ===================================  ==========================  =======
layer       rules (global; any 800 um window)    figures of 1.1              verdict
==========  ===================================  ==========================  =======
Activ       AFil.g >= 35%, AFil.g1 <= 55%;       31.02%; windows 29.02% to   AFil.g
            AFil.g2 >= 25%, AFil.g3 <= 65%       34.72%                      fails
GatPoly     GFil.g >= 15%                        21.38%                      pass
Metal1      M1.j >= 35%, M1.k <= 60%;            43.01%; 41.45% to 44.39%    pass
            M1Fil.h >= 25%, M1Fil.k <= 75%
Metal2      M2.j, M2.k; M2Fil.h, M2Fil.k         37.29%; 30.18% to 43.37%    pass
Metal3      M3.j, M3.k; M3Fil.h, M3Fil.k         38.02%; 30.67% to 44.17%    pass
Metal4      M4.j, M4.k; M4Fil.h, M4Fil.k         43.48%; 34.84% to 46.93%    pass
Metal5      M5.j, M5.k; M5Fil.h, M5Fil.k         48.74%; 37.92% to 52.79%    pass
TopMetal1   TM1.c >= 25%, TM1.d <= 70%           35.50%; 35.01% to 36.80%    pass
TopMetal2   TM2.c >= 25%, TM2.d <= 70%           0.00%                       TM2.c
                                                                             fails
LBE         LBE.i <= 20%                         0.00%                       pass
slits       Slt.i on Metal1 to TopMetal2         no marker                   pass
==========  ===================================  ==========================  =======

Metal2 to Metal5 use the same limits as Metal1. The full window table of
1.1 is in ``density-tables.rst``.

What the figures say
====================

Activ was short by 4 points over the die, and no window was under the
25% of AFil.g2. It came from the cells and the SRAMs alone, since the GDS
had no front-end fill. The rows were full of ``sg13g2_fill_4`` and smaller
fillers, which draw 24% to 34% Activ of their area against 49% for
``sg13g2_decap_4``, and the 340,000 um2 that no instance covers (core
margin, the macros' halos, rowless pieces) drew none. GatPoly and every
metal passed with room. TopMetal2 is left to the chip, which routes over
the block there, so the block draws none of it.
