.. =============================================================================
.. 031-full-drc-deck.rst : the kit's full DRC deck on the 4.0 GDS
.. =============================================================================

Run 031: the kit's full DRC deck on the 4.0 GDS
===============================================

Every configuration up to revision 3.1 left the kit's extra DRC rules out. For
revision 4.0 the ``[decks]`` setting moved into each grade's configuration with
``extra_rules = true``, and the 125 MHz grade's drc check ran alone on the 4.0
final GDS: ``signoff run signoff/baryte_125.toml --only drc -j 4`` with its own
output folder.

1. First run
------------

The first run, on the GDS of commit dd97af9, took 2,657 s and failed one rule::

    FAIL  drc          3 of 4 items passed, 2657 s
            fail rule/GFil.j: 92513 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18' at (2720.00, 2062.95) in baryte_chip, ...
            note: not counted: 860 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The markers lay over the whole die, in the top cell, on the project's own fill.
``flow/gds.py`` laid GatPoly fill on a grid of its own (5.0 x 1.4 um at 10 x 2.5
um) and meant it to keep 1.1 um from the Activ fill. The spaces of a fill layer
were applied only for layers that keep off some cells, not for the device layers,
which keep off every cell, so the GatPoly rectangles crossed the Activ squares
with their edges on each other. The same fault was in every earlier release; the
main rules do not read the fill datatype.

2. Fix
------

The GatPoly fill now covers each Activ fill square (3.4 um at a 5 um pitch),
reaching 0.2 um beyond every edge, and the spaces of every fill layer to earlier
fill are applied (commit 9d8c19d). The fill's space to other GatPoly fill is 1.2
um (rule 0.8 um), and its space to the cells stays 1.4 um. GatPoly density over
the die went from 17.4% to 23.8% (rule: at least 15%). A KLayout script of the
four GatPoly fill rules found 123,343 end cap markers on the old GDS and none on
the new one, before the deck ran again.

3. Second run
-------------

The same run on the GDS of commit 9d8c19d passed, with every rule of the main,
extra and density decks::

    PASS  drc          3 of 3 items passed, 2822 s
            note: not counted: 860 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck item reads "ran 863 KLayout rules, density". No marker stands in a kit
cell outside the bond pad markers that the command itself does not count, so
both grades keep the extra rules on, and their verdicts come from the ordinary
``make signoff`` run (run 032). A release run of over 10,000 cells leaves them
out by the command's own rule.

4. Markers in the kit's cells
-----------------------------

The 860 markers that the command does not count come from the main deck
(``back.lyrdb`` of the second run, and the same in each grade's sign-off of
commit 9d8c19d). The first run's database was not read. Each marker lies inside
one of the 65 I/O cells, 3 um from the edge where the cell meets its bond pad,
and breaks the kit's recommended minimum exit length of 7.0 um for a metal from
the pad (section 6.9 of the kit's layout rules). They belong to the kit's pad
and bond pad cells as delivered and stand. They are given by cell and rule in the
following table.

=======================  =====  ====  ====  ====  ====  =====  =====  =======
Kit cell                 Cells  M2    M3    M4    M5    TM1    TM2    Markers
=======================  =====  ====  ====  ====  ====  =====  =====  =======
``sg13g2_IOPadIn``       25     75    25    25    25    25     25     200
``sg13g2_IOPadOut16mA``  10     60    10    10    10    10     10     110
``sg13g2_IOPadOut30mA``  10     90    10    10    10    10     10     140
``sg13g2_IOPadVdd``      6      144   6     6     6     6      24     192
``sg13g2_IOPadVss``      6      24    6     6     6     6      6      54
``sg13g2_IOPadIOVdd``    4      96    4     4     4     4      16     128
``sg13g2_IOPadIOVss``    4      16    4     4     4     4      4      36
All                      65     505   65    65    65    65     95     860
=======================  =====  ====  ====  ====  ====  =====  =====  =======

The columns M2 to TM2 are the rules Pad.fR_M2 to Pad.fR_TM2. The cells were
found by matching each marker's box to the placed I/O cells of the final DEF.

5. Not checked
--------------

The kit's cells, pads and SRAMs are black boxes to the deck. The antenna decks'
stricter reading of pad inputs was not run.
