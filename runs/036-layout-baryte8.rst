.. =============================================================================
.. 036-layout-baryte8.rst : first layout of the derivative Baryte-TRK8
.. =============================================================================

Run 036: first layout of Baryte-TRK8
====================================

The netlist of run 034 was laid out with the flow of release 4.0 (``make
PART=baryte8 final``, 8 threads, flow constraints at 8.0 ns) on a floorplan
derived for the derivative. The stage scripts are those of Baryte-TRK, and only
``flow/baryte8/settings.tcl`` differs. The whole layout took about 4 minutes.

1. Floorplan
------------

At Baryte-TRK's core of 525 rows by 4,134 sites the derivative's cells fill
53.67%, outside the window of 53.0 +/- 0.5%, so the floorplan stage's sizing rule
was applied as in release 3.0. It asks for 528 rows by 4,158 sites, 1,995.84 um on
each side, centred in the unchanged 2,783 um die. The pads, macros, keep-out, core
ring and grid are placed by the same queries on the new core, so each macro stays
flush with its core edge and the keep-out stays 300 um at the northeast corner. The
floorplan check passed on the placed design::

    standard 758742 um2, macros 1354756 um2, utilization 53.06%
    die 2783.00 x 2783.00 um, core 528 rows x 4158 sites, 1995.84 x 1995.84 um
    core centre -0.46 -0.46 um from the die centre, planned +0.00 +0.00
    scan: 8 chains of 960, 960, 960, 961, 960, 961, 960, 961 flops
    check_floorplan: PASS, 0 faults

2. Placement and routing
------------------------

Placement met the flow's 8.0 ns at +0.185 ns with ideal clocks, all its worst
paths being SRAM reads that the clock lead of the tree later serves. Global
routing left no overflow (34 gcell edges over the adjusted capacity, all with free
tracks). The post-route stage took setup from +0.088 to +0.195 ns and hold from
+0.027 to +0.066 ns on 36 nets, with no DRC marker and no antenna violation. The
flow's extraction of the final layout read the figures of the following table.

======  =====  ==============  ============
Corner  Check  Baryte-TRK8     Release 4.0
======  =====  ==============  ============
slow    setup  +0.193 ns       +0.202 ns
slow    hold   +0.109 ns       +0.143 ns
fast    hold   +0.066 ns       +0.067 ns
======  =====  ==============  ============

3. Hold buffers and erosion
---------------------------

``make hold-buffers`` counts 378 hold buffers, 40 of them driving a scan input by
run 022's count, every class within its target: scan into gated banks 3, gated
into ungated 12, between gates 0, within a bank 0, between leaf clusters 34, from
ports 46, SRAM inputs 21 and functional 262.

``make hold-erosion`` timed each repairing stage's database as the stage saw it
and the final layout on the first sign-off run's fast parasitics (run 037), over
the ends that the stage saw below 0.2 ns and that no later buffer changed. The
worst erosion is given in the following table beside run 028's on the release 3.0
layout.

==========================================  ==========  =========  ==========  =========
From                                        Registers   SRAM       3.0 regs    3.0 SRAM
==========================================  ==========  =========  ==========  =========
Tree, placement estimate, to sign-off       48 ps       113 ps     30 ps       41 ps
Global route estimate, to sign-off          49 ps       107 ps     27 ps       48 ps
Post-route stage to sign-off                44 ps       50 ps      23 ps       41 ps
Routed to the post-route stage (shift)      0.3 ps      none       20 ps       n/a
==========================================  ==========  =========  ==========  =========

The register erosion at the tree and global route stays within their 0.05 ns
margin, so that margin is kept. The SRAM inputs erode more than it, as in release
4.0, and the post-route stage repairs them again. The post-route stage's target of
0.065 ns covers the 50 ps of the SRAM inputs, but its floor of 0.045 ns did not, so
the derivative's settings raise the floor to 0.055 ns. The layout was built again
with that floor and its final DEF is the same, since the stage ended at +0.066 ns.
The worst end at sign-off is the data input of ``u_ctx0`` at +0.040 ns, 31 ps
below the flow's +0.071 ns there.

4. Figures
----------

The layout figures beside those of release 4.0 (run 032) are given in the
following table. The lane's reach to the SRAMs is taken from its area-weighted
centre to the middle of each macro's pin edge (``make layout-reach``), split into
the east-west part that Metal5 carries and the north-south part.

============================================  ======================  ======================
Figure                                        Baryte-TRK8             Release 4.0
============================================  ======================  ======================
Spare cells                                   1.85%, 46 groups,       1.90%, 46 groups,
                                              farthest register       farthest register
                                              211 um                  210 um
Decap in the empty row space                  66.2%                   66.5%
Scan chains                                   960 or 961              936
Scan wire                                     284.9 mm                313.9 mm
Lane centre (um)                              1,565.0, 1,676.4        1,347.0, 1,716.8
Reach to ``u_win0``, ``u_win1``, east-west    387, 40 um              164, 252 um
Reach to ``u_win0``, ``u_win1``, total        1,479, 1,131 um         1,292, 1,380 um
Reach to ``u_ctx0`` to ``u_ctx4``, east-west  486, 0, 139, 139,       263, 0, 351, 351,
                                              139 um                  351 um
Reach to ``u_ctx0`` to ``u_ctx4``, total      979, 493, 272, 145,     707, 445, 436, 406,
                                              625 um                  885 um
============================================  ======================  ======================

The lane sits 218 um further east than in release 4.0, nearer the east column of
context SRAMs and further from ``u_win0`` and ``u_ctx0``.

5. Not checked
--------------

The trial was not laid out at other settings, since every target was met at the
first try. The erosion was measured at the fast corner with the flow's
constraints, not per sign-off mode.
