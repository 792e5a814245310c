.. =============================================================================
.. 010-closure-signoff.rst : fill density and the passing sign-off
.. =============================================================================

Run 010: fill density and the whole sign-off
=============================================

Fill density
------------

The second whole run of 005 left drc open on four fill density markers, with
Metal2 at 34.5% over the die against the 35% minimum and three 800 um windows over
the lane under 25% (Metal2 22.1% and 24.7%, Metal3 23.7%). The density of every
metal was measured in every window of that GDS, with drawing and fill apart, and
drawn per layer. Two causes stood out.

* The pad ring took no Metal2 fill. Fill stayed 3 um off every pad cell, pad
  filler and corner, and the pad row, 21.6% of the die, holds only 11.3% Metal2
  of its own (the fillers and corners none).
* Fill barely entered the lane. Each fill shape was placed only where its whole
  step box fitted (5.6 x 2.6 um for the blocks, 1.6 x 1.6 um for the squares), on
  one fixed grid, so it stood 0.5 um from wires on two sides and 1.1 um on the
  others. In a 40 um patch of the lane 32.5% of the Metal2 area was free for fill
  at the rule spacing, but only 10.5% was filled, and on Metal3 19% and 1.9%.

The worst windows before the change are given in the following table, each by
its extent (the deck names a window by its centre).

========  ========  ========================  ============  =========================
Layer     Global    Worst window (um)         Coverage      Drawing and fill there
========  ========  ========================  ============  =========================
Metal2    34.48%    x 800-1600, y 1200-2000   22.07%        9.0% and 13.1%
Metal3    51.54%    x 800-1600, y 1200-2000   23.69%        12.5% and 11.2%
Metal4    50.67%                              25.86%
Metal5    56.41%                              32.06%
========  ========  ========================  ============  =========================

``flow/gds.py`` now lays Metal2 to Metal5 fill as strips along each layer's
routing direction, 0.43 um from wires (the rule is 0.42), in passes. The first
pass lays 2 x 5 um blocks over open ground at about 50%, and each later pass
fills the room left between wires with strips 1 to 5 um wide, as wide as the gap
allows, 0.6 um from other fill, on rows at a fixed step and origin on the 5 nm
grid. Metal2 fill now also covers the pad ring and the space inside it, at the
same spacing from the pads' own shapes. Metal1, the device layers and the top
metals keep their fixed patterns. In the 40 um lane patch the fill rose from 10.5%
to 28.0% on Metal2 and from 1.9% to 10.9% on Metal3, and of the global Metal2
gain the pad ring gives 9.25% of the die. The figures over a partition of the die into
400 um squares are given in the following table, for the layout of commit
4fd9aef.

========  ===============  ==========================  ==============
Layer     Global density   Lowest and highest window   Before, global
========  ===============  ==========================  ==============
Metal2    45.6%            37.2% to 48.7%              34.5%
Metal3    52.2%            39.0% to 57.1%
Metal4    53.7%            43.0% to 57.9%
Metal5    56.0%            47.1% to 59.6%
========  ===============  ==========================  ==============

The kit's density deck found no marker, and the GDS merge took 186 s (278 s
before). A first version laid the open-ground blocks at 68.7% and took Metal5 to
about 63%, over the 60% global maximum. The kit's extra deck holds fill rules that
the main deck does not (fill width, fill space, fill to TRANS). They were run from
a scratch script together with the 5 um maximum, 0.42 um to metal, 0.6 um between
fill shapes and the 5 nm grid, 52 checks that flagged every case of a deliberately
bad GDS, and found nothing on the new fill. A full run of the main deck with its
recommended rules left only ``Pad.fR`` (metal exit length at the pads, judged on
drawn metal) and ``metal1_pin_Offgrid`` inside the kit's SRAM and clamp cells,
neither of which the sign-off counts and neither caused by fill. The global maximum of 60% on Metal3 to Metal5 is kept by
the first pass, whose 1.2 um gaps are too narrow for later strips.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS="-j 14 --record"`` then ran in a fresh clone of
commit 4fd9aef with an empty build folder, so the netlist, layout, ECO stage, fill
and GDS were all rebuilt. The final DEF was identical to the one of the working
build. The run ended in::

    SIGNOFF PASS baryte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc passed with its 3 items (no marker of the kit's main deck with density, the
GDS equal to the database) in 1,338 s, and lvs with 26 of 26 items in 1,364 s. The
floorplan check and all six own checks passed (scan shift through all eight
chains, MBIST clean and with a seeded fault in each macro type, the four-state
reset run, the layout figures, the IR figures and the swapped-pad check). Its
figures were written to ``runs/signoff.csv``. The main ones are given in the
following table.

========================================  ==========================================
Figure                                    Value
========================================  ==========================================
Setup slack, worst mode and corner        +0.328 ns (func and mbist, slow)
Hold slack, worst mode and corner         +0.139 ns (fast)
Power over the burst                      75.9 mW
Static IR drop, VDD and VSS               0.456% and 0.388% (limit 1.6%)
Cells (synthesis), die area               43,528, 7,745,089 um2
Cell area, wire length                    936,762 um2, 2,961,788 um
Mutants, full and control draw            28 of 30, 18 of 20
Line and branch coverage                  99.4%, 99.2%
rtl check                                 7,302 of 7,517 registers proved, 215
                                          points on 64 random runs, 0 differences
Spare cells                               48 groups, 1.84%, worst register 209 um
Decap                                     65.8% of the empty row space
========================================  ==========================================

A release run was then started with the default output folder, which emptied
this run's report folder, so the per-item report of this run is gone. Its log and
``runs/signoff.csv`` remain, and the release run (run 011) judged the same
layout.

Notes of the run that say what was left out: the antenna check could not judge
the inputs of the bond pad and the two output pad cells, whose LEF has no gate
area; the pads' own current is not in the IR drop, and IOVDD and IOVSS are not
analysed; four crossing entries (``rst_n`` twice, the tester-held inputs and the
SPI read word) are taken as listed and not verified in the netlist; glitch power
is left out.
