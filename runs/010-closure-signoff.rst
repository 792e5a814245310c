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

* The fill was a fixed pattern of 5 x 2 um blocks and 1 x 1 um squares on a fixed
  pitch. Between the lane's wires the free tracks run long and narrow, and a gap
  that did not hold a whole step of the pattern took nothing, although it held a
  strip of the 1 um minimum width.
* Metal2 fill stayed 3 um off every pad cell and pad filler, so the pad ring, a
  band 180 um wide around the die that carries little Metal2 of its own, and the
  space between the core ring and the pads took almost none.

``flow/gds.py`` now lays Metal2 to Metal5 fill as strips along each layer's
routing direction, 0.43 um from wires (the rule is 0.42), in passes. The first
pass lays 2 x 5 um blocks over open ground at about 50%, and each later pass
fills the room left between wires with strips 1 to 5 um wide, as wide as the gap
allows, 0.6 um from other fill, on rows at a fixed step and origin on the 5 nm
grid. Metal2 fill now also covers the pad ring and the space inside it, at the
same spacing from the pads' own shapes. Metal1, the device layers and the top
metals keep their fixed patterns. The figures over a partition of the die into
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
before). The global maximum of 60% on Metal3 to Metal5 is kept by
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
