.. =============================================================================
.. 022-core-and-clock-tree.rst : resized core and the clock tree's cells
.. =============================================================================

Run 022: resized core and the clock tree's cells
================================================

Two layouts of the revision 3.0 netlist (the synthesis of run 021) were taken to
the merged GDS with 8 threads, both on the core resized by release 1.0's rule
(specification, section 10.5): 525 rows of 4,134 sites, 1,984.32 x 1,984.50 um,
centred in the 2,783 um die, at 53.02%. Layout A kept the tree builder's own
choice of cells. Layout B drove every sink cluster with a ``sg13g2_buf_4`` and
built the levels above from ``sg13g2_buf_4`` to ``sg13g2_buf_16``, a choice taken
from A's clock power report. Each layout's burst power was taken by the sign-off's
power check alone, and its clock network was summed by ``scripts/clock_power.py``
(sign-off per-instance power, sinks from the final netlist).

1. Clock power of layout A
--------------------------

The report of layout A split the network's 11.18 mW as follows (mW, registers and
gates driven per level).

======  ================  ======  ========  =====
Level   Cell              Count   Total     Sinks
======  ================  ======  ========  =====
gate    sg13g2_slgcp_1    118     0.223
leaf    sg13g2_buf_4      572     4.980     4012
leaf    sg13g2_buf_8      494     1.532     3155
leaf    sg13g2_buf_16     31      0.621     205
leaf    sg13g2_buf_2      78      0.040     249
upper   sg13g2_buf_8      227     2.285
upper   sg13g2_buf_16     52      1.404
upper   others            82      0.097
======  ================  ======  ========  =====

494 ``sg13g2_buf_8`` and 31 ``sg13g2_buf_16`` each drove a cluster of six or seven
registers, which a ``sg13g2_buf_4`` drives within the clock slew limit. Most of
the ``sg13g2_buf_8`` leaves sat below gates and idled in the burst, so their cost
showed more in the upper levels that feed them than in their own row. Clusters of
more than 8 sinks are not open, since 8 is the Liberty fanout limit.

2. Clock power of layout B
--------------------------

The same report for layout B is given in the following table.

======  ================  ======  ========  =====
Level   Cell              Count   Total     Sinks
======  ================  ======  ========  =====
gate    sg13g2_slgcp_1    118     0.224
leaf    sg13g2_buf_4      1370    6.080     7506
leaf    sg13g2_buf_16     11      0.397     33
leaf    sg13g2_buf_8      19      0.325     85
upper   sg13g2_buf_8      174     1.439
upper   sg13g2_buf_16     41      0.931
upper   sg13g2_buf_4      120     0.648
upper   sg13g2_mux2_2     2       0.018
======  ================  ======  ========  =====

The few larger leaves drive the SRAM clock nets and the test clock inputs, which
the plan of ``flow/baryte/clocks.tcl`` builds with cells of its own.

3. Comparison
-------------

The figures of both layouts are given in the following table (slow corner unless
noted, burst power at 125 MHz).

==========================================  ===========  ===========
Figure                                      Layout A     Layout B
==========================================  ===========  ===========
Setup after placement                       +0.225 ns    +0.225 ns
Setup, hold after the tree                  +0.588 ns,   +0.625 ns,
                                            +0.147 ns    +0.148 ns
Register skew after the tree, slow / fast   0.27 / 0.09  0.14 / 0.11
Setup after global route                    +0.472 ns    +0.526 ns
Global route overflow                       none         none
Setup after the repair stage                +0.205 ns    +0.383 ns
Hold after the repair stage (fast)          +0.143 ns    +0.141 ns
Clock network power                         11.18 mW     10.06 mW
Burst power                                 61.82 mW     60.63 mW
==========================================  ===========  ===========

Layout B was taken: ``clock_leaf_buffer`` and ``clock_buffers`` in
``flow/baryte/settings.tcl``. Both layouts pass the floorplan check (53.02%, 8
chains of 936 registers, read registers at most 66 um from their pin edge).

4. Gates, SRAM inputs and hold buffers
--------------------------------------

``scripts/gating_timing.tcl`` timed layout B's final database with the flow's
extraction in ``func`` and ``mbist`` at 8.0 ns. The figures, with release 2.0's
final layout timed the same way, are given in the following table.

==========================================  ==============  ==============
Figure                                      Release 2.0     Layout B
==========================================  ==============  ==============
Clock gates                                 1               118
Gate enable setup, worst (slow)             +3.558 ns       +2.638 ns
Gate enable hold, worst (fast)              +0.774 ns       +0.419 ns
SRAM input hold, worst, slow                +0.363 ns       +0.343 ns
SRAM input hold, worst, fast                +0.169 ns       +0.155 ns
SRAM inputs below 0.1 ns of hold            0 of 1,156      0 of 1,156
Hold buffers                                820             2,165
Hold buffers on scan inputs                 326             1,513
==========================================  ==============  ==============

The SRAM clock lead held (0.46 to 0.91 ns ahead of the read registers) and the
macro inputs kept their hold, so plan review P2 did not come about. The hold
buffers nearly tripled, almost all of them on scan inputs in the gated banks:
scan shift is timed with ``scan_en`` free in the flow, and a chain that runs from
an ungated register into a gated one crosses the gate's insertion. Those buffers
toggle only when the register before them changes, so they cost little burst
power, and they sit after the floorplan's utilization is judged. The enable setup
of the worst gate, ``cmd_fifo`` entry 3 from ``LINK_RESET``, has 2.6 ns to spare.
