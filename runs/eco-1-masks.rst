Written by ``make mask-compare`` (scripts/gds_compare.py) from ``build/views/ocu.gds`` (old, sha256 da933c2b4d78) and ``build/eco1/views/ocu.gds`` (new, sha256 9bd7de6fb22c), top cell ``ocu``.

Layers that differ: Metal2.drawing (10/0), Metal2.filler (10/22), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Metal3.filler (30/22).
The placements in ``ocu`` differ.

======  ===================  ==========  ==========  ========  ==============  ====================
layer   name                 old shapes  new shapes  XOR um²   labels changed  verdict
======  ===================  ==========  ==========  ========  ==============  ====================
1/0     Activ.drawing        3551979     3551979     0.000                     same
1/22    Activ.filler         6553        6553        0.000                     same
5/0     GatPoly.drawing      2641662     2641662     0.000                     same
6/0     Cont.drawing         9625649     9625649     0.000                     same
8/0     Metal1.drawing       5207511     5207518     0.000                     same (counts differ)
8/2     Metal1.pin           864387      864387      0.000     0               same
8/22    Metal1.filler        10020       10020       0.000                     same
8/25    Metal1.text          723171      723171      0.000     0               same
8/29    Metal1.res           108         108         0.000                     same
10/0    Metal2.drawing       2526148     2526304     157.994                   differs
10/2    Metal2.pin           1766788     1766788     0.000     0               same
10/22   Metal2.filler        141795      141752      522.301                   differs
10/25   Metal2.text          1137616     1137616     0.000     0               same
10/29   Metal2.res           311386      311386      0.000                     same
14/0    pSD.drawing          920843      920843      0.000                     same
16/0    DigiBnd.drawing      196771      196771      0.000                     same
19/0    Via1.drawing         1884950     1884957     0.331                     differs
25/0    SRAM.drawing         178344      178344      0.000                     same
29/0    Via2.drawing         982110      982173      3.863                     differs
30/0    Metal3.drawing       1106402     1106540     297.738                   differs
30/2    Metal3.pin           834783      834783      0.000     0               same
30/22   Metal3.filler        141357      141250      1343.843                  differs
30/25   Metal3.text          488887      488887      0.000     0               same
30/29   Metal3.res           158048      158048      0.000                     same
31/0    NWell.drawing        615026      615026      0.000                     same
49/0    Via3.drawing         493466      493466      0.000                     same
50/0    Metal4.drawing       189225      189225      0.000                     same
50/2    Metal4.pin           1284        1284        0.000                     same
50/22   Metal4.filler        149389      149389      0.000                     same
50/25   Metal4.text          1284        1284        0.000     0               same
63/0    TEXT.drawing         1894500     1894500     0.000     0               same
66/0    Via4.drawing         185937      185937      0.000                     same
67/0    Metal5.drawing       76368       76368       0.000                     same
67/22   Metal5.filler        176607      176607      0.000                     same
125/0   TopVia1.drawing      24357       24357       0.000                     same
126/0   TopMetal1.drawing    9672        9672        0.000                     same
126/2   TopMetal1.pin        62          62          0.000                     same
126/22  TopMetal1.filler     20296       20296       0.000                     same
126/25  TopMetal1.text       2           2           0.000     0               same
189/4   prBoundary.boundary  257865      257865      0.000                     same
======  ===================  ==========  ==========  ========  ==============  ====================

Shapes are counted through the top cell, once per placement of their cell. Labels have no area and are compared by string and place.

Layers of the kit that both files leave empty (119, all same): BiWind.drawing (3/0), GatPoly.filler (5/22), nSD.drawing (7/0), Metal1.boundary (8/4), Passiv.drawing (9/0), Metal2.boundary (10/4), BasPoly.drawing (13/0), NLDB.drawing (15/0), BackMetal1.drawing (20/0), BackMetal1.filler (20/22), BackPassiv.drawing (23/0), RES.drawing (24/0), TRANS.drawing (26/0), IND.drawing (27/0), SalBlock.drawing (28/0), Metal3.boundary (30/4), nBuLay.drawing (32/0), EmWind.drawing (33/0), DeepCo.drawing (35/0), MIM.drawing (36/0), EdgeSeal.drawing (39/0), Substrate.drawing (40/0), dfpad.drawing (41/0), ThickGateOx.drawing (44/0), PLDB.drawing (45/0), PWell.drawing (46/0), IC.drawing (48/0), Metal4.boundary (50/4), HeatTrans.drawing (51/0), HeatRes.drawing (52/0), FBE.drawing (54/0), EmPoly.drawing (55/0), DigiSub.drawing (60/0), NoDRC.drawing (62/0), Metal5.pin (67/2), Metal5.boundary (67/4), Metal5.text (67/25), RadHard.drawing (68/0), MemCap.drawing (69/0), Varicap.drawing (70/0), IntBondVia.drawing (72/0), IntBondMet.drawing (73/0), DevBondVia.drawing (74/0), DevBondMet.drawing (75/0), DevTrench.drawing (76/0), Redist.drawing (77/0), GraphBot.drawing (78/0), GraphTop.drawing (79/0), AntVia1.drawing (83/0), AntMetal2.drawing (84/0), GraphCont.drawing (85/0), SiWG.drawing (86/0), SiWG.filler (86/22), SiGrating.drawing (87/0), SiNGrating.drawing (88/0), GraphPas.drawing (89/0), EmWind3.drawing (90/0), EmWiHV3.drawing (91/0), RedBuLay.drawing (92/0), SMOS.drawing (93/0), GraphPad.drawing (97/0), Polimide.drawing (98/0), Recog.drawing (99/0), ColOpen.drawing (101/0), GraphMetal1.drawing (109/0), GraphMetal1.filler (109/22), GraphMet1L.drawing (110/0), GraphMet1L.filler (110/22), EXTBlock.drawing (111/0), NLDD.drawing (112/0), PLDD.drawing (113/0), NExt.drawing (114/0), PExt.drawing (115/0), NExtHV.drawing (116/0), PExtHV.drawing (117/0), GraphGate.drawing (118/0), SiNWG.drawing (119/0), SiNWG.filler (119/22), MEMPAD.drawing (124/0), TopMetal1.boundary (126/4), INLDPWL.drawing (127/0), PolyRes.drawing (128/0), Vmim.drawing (129/0), nBuLayCut.drawing (131/0), AntMetal1.drawing (132/0), TopVia2.drawing (133/0), TopMetal2.drawing (134/0), TopMetal2.pin (134/2), TopMetal2.boundary (134/4), TopMetal2.filler (134/22), TopMetal2.text (134/25), SNSRing.drawing (135/0), Sensor.drawing (136/0), SNSArms.drawing (137/0), SNSCMOSVia.drawing (138/0), ColWind.drawing (139/0), FLM.drawing (142/0), HafniumOx.drawing (143/0), MEMVia.drawing (145/0), ThinFilmRes.drawing (146/0), RFMEM.drawing (147/0), NoRCX.drawing (148/0), SNSBotVia.drawing (149/0), SNSTopVia.drawing (151/0), DeepVia.drawing (152/0), FGEtch.drawing (153/0), CtrGat.drawing (154/0), FGImp.drawing (155/0), EmWiHV.drawing (156/0), LBE.drawing (157/0), AlCuStop.drawing (159/0), NoMetFiller.drawing (160/0), prBoundary.drawing (189/0), Exchange0.drawing (190/0), Exchange1.drawing (191/0), Exchange2.drawing (192/0), Exchange3.drawing (193/0), Exchange4.drawing (194/0), isoNWell.drawing (257/0).

==========================  ======  ======  =====  =======  =====  ==========
placements in the top cell  old     new     added  removed  moved  other cell
==========================  ======  ======  =====  =======  =====  ==========
cells placed in the top     83      83      0      0
named instances             257420  257420  0      0        0      0
unnamed instances (vias)    496071  496141  94     24
==========================  ======  ======  =====  =======  =====  ==========
