.. =============================================================================
.. 040-layout-baryte-c.rst : pad ring, floorplan and first layout of Baryte-TRK-C
.. =============================================================================

Run 040: pad ring, floorplan and first layout of Baryte-TRK-C
=============================================================

The netlist of run 039 was laid out with the flow of release 4.0 (``make
PART=baryte_c final``, 8 threads, flow constraints at 8.0 ns) on an outline
derived for the part. The stage scripts are those of Baryte-TRK, and only
``flow/baryte_c/settings.tcl`` differs. The whole layout took 4 minutes.

1. Pad ring and outline
-----------------------

The pad table was derived from the die side and the pad rule with the pad
script's arithmetic (``make pad-table``). On Baryte-TRK's 2,783 um die it equals
the committed pad order document from its title on, so the derivation is the
script's. At 2,590 um it gives the following gaps and pitches.

=====  ====  ========  ==========  =====================
Side   Pads  Gap (um)  Pitch (um)  Baryte-TRK pitch (um)
=====  ====  ========  ==========  =====================
West   24    1         81          88
South  23    4         84          92
East   6     210       290         317
North  12    76        156         171
=====  ====  ========  ==========  =====================

The core of 473 rows by 3,725 sites (1,788.00 x 1,787.94 um) was taken from the
macro plan's minimum, since the 53% rule gives 472 rows by 3,717 sites, 1.50 um
too narrow for the north row of context macros. The floorplan stage reported
728,518 um2 of standard cells after scan swap and 958,501 um2 of macros, 52.77%
of the core.

2. Floorplan check
------------------

The first placed design failed the floorplan check with 26 faults. Twenty-four
came from the check itself. It took the core from the rows, and macros, halos
and the keep-out fill the top 47 rows of this core but for pieces of 2.34 um,
which the row cutting drops, so the check saw a core of 426 rows, a wrong
utilization and centre, a shifted keep-out and the north macros outside the
core. The check now takes the core from the floorplan stage's report and holds
the rows to it, and it fails on a report whose core is 20 rows taller::

    FAULT rows: none at y 2230.20 um, where 1488.00 um are free

The other two faults were real::

    FAULT floorplan: Metal5 shape of special in the keep-out at 1882.57 2010.65
    FAULT placed: Metal5 shape of special in the keep-out at 1882.57 2010.65

The keep-out's west edge lies 1,488 um into this core, exactly on the east edge
of the seventeenth TopMetal1 mesh strap (offset 45 um, pitch 90 um, width 6 um),
and the via stacks from that strap to the rails reach 10 nm past it. The part's
mesh offset was set to 42 um, so the strap ends 3 um west of the keep-out. After
both changes the check passed::

    rows: the top 47 rows of the core are filled by macros, halos and the keep-out
    standard 728518 um2, macros 958501 um2, utilization 52.77%
    die 2590.00 x 2590.00 um, core 473 rows x 3725 sites, 1788.00 x 1787.94 um
    core centre -0.20 -0.35 um from the die centre, planned +0.00 +0.00
    scan: 8 chains of 931, 932, 932, 932, 932, 932, 932, 932 flops
    check_floorplan: PASS, 0 faults

Baryte-TRK's and Baryte-TRK8's placed designs pass the changed check with the same
report as before.

3. Placement and routing
------------------------

Placement met the flow's 8.0 ns at +0.248 ns with ideal clocks. Global routing
left no overflow (17 gcell edges over the adjusted capacity, all with free
tracks, near the southwest corner of ``u_ctx4``). The detailed route left one
setup end at -0.466 ns and five hold ends at -0.153 ns, which the post-route
stage mended on 36 nets (11 cells resized, 9 hold buffers), with no DRC marker
and no antenna violation. The flow's extraction of the final layout gave the
figures of the following table.

======  =====  ==============  ============
Corner  Check  Baryte-TRK-C    Release 4.0
======  =====  ==============  ============
slow    setup  +0.163 ns       +0.202 ns
slow    hold   +0.072 ns       +0.143 ns
fast    hold   +0.068 ns       +0.067 ns
======  =====  ==============  ============

Decap fills 62.0% of the empty row space. The spare groups took 1.51% of the
cell area in 36 groups, with no register farther than 207.5 um from one. The
300 um grid of spare groups lands on 36 rows of this smaller core, so the share
lies at the lower edge of 2.0 +/- 0.5%. The scan chains hold 931 or 932
registers and 287.3 mm of wire. ``make PART=baryte_c pad-ring`` passed on the
final DEF and the hand-off abstract (65 pads, 49 pins), and ``make
PART=baryte_c pad-ring-bad`` found the pad moved by one pitch (5 faults) and
the swapped pair (12 faults) in both views.

4. Spare grid of the second layout
----------------------------------

The first sign-off (run 041) passed, but the project's figures put the spare share
at 1.50%, on the edge of its window. The part's spare grid was set to 260 um,
which lands on 49 rows and gives 49 groups, and the layout was run again from
the floorplan with nothing else changed. The figures of both layouts, from the
flow's extraction at 8.0 ns and from a sign-off run of ``parasitics``, ``slack``
and ``electrical`` at 8.5 ns on the second, are given in the following table.

================================  ====================  ====================
Figure                            Spare grid 300 um     Spare grid 260 um
================================  ====================  ====================
Spare groups, share of cell area  36, 1.51%             49, 2.05%
Farthest register from a group    207.5 um              188.1 um
Flow, slow setup / hold           +0.163 / +0.072 ns    +0.224 / +0.088 ns
Flow, fast hold                   +0.068 ns             +0.067 ns
Sign-off setup / hold at 8.5 ns   +1.163 / +0.062 ns    +1.013 / +0.059 ns
================================  ====================  ====================

The second layout is the one of release 6.0, signed off in run 042.
