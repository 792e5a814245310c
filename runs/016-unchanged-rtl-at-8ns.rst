.. =============================================================================
.. 016-unchanged-rtl-at-8ns.rst : release 1.0 RTL laid out at 8.0 ns
.. =============================================================================

Run 016: release 1.0 RTL laid out at 8.0 ns
===========================================

Before the RTL was touched, the release 1.0 RTL was taken through synthesis and the
whole layout flow against the 8.0 ns constraints, to see which paths the repairs
close by themselves once they aim at the faster clock. The outline was the
release 1.0 one. The run used commit b77671f in a scratch clone with 8 threads,
and its slack was judged by ``signoff run signoff/baryte.toml --only slack`` with
the SDC at 8.0 ns.

1. Figures
----------

The flow's reports and the slack check gave the following figures. The flow's
figures are over every path group, the slack check's over every mode.

=============================================  ===============  ===============
Figure                                         Release 1.0      This run
=============================================  ===============  ===============
Target period                                  8.5 ns           8.0 ns
Synthesized cells (logic, buffers)             40,889, 2,592    41,154, 2,395
Standard cells at the floorplan, scan swapped  806,178 um2      807,216 um2
Utilization at the floorplan                   53.04%           53.07%
Flow setup after global route (slow)           +0.365 ns        +0.507 ns
Flow setup after the repair stage (slow)       +0.372 ns        +0.162 ns
Flow hold after the repair stage (fast)        +0.142 ns        +0.136 ns
Global route overflow                          none             none
Sign-off setup at 8.0 ns (func, slow)          -0.172 ns        +0.455 ns
Sign-off hold (worst mode and corner)          +0.139 ns        +0.140 ns
=============================================  ===============  ===============

The closest endpoints of the new layout at 8.0 ns are those of run 015, with more
slack. They are listed in the following table.

==========  ===================================  ============  =====
Stage       Endpoint                             Worst slack   Count
==========  ===================================  ============  =====
L5          ``u_discrim.state_l5``               +0.455 ns     32
L4          ``u_discrim.state_l4``               +0.540 ns     7
2P read     ``u_ctx0.rd_data``                   +0.589 ns     1
L7          ``u_filter.step_freq``               +0.647 ns     4
L2          ``u_rotate.q_sin``                   +0.651 ns     3
1P read     ``u_tb0.rd_data``, ``u_tb1``         +0.696 ns     2
==========  ===================================  ============  =====

2. Cause
--------

The synthesized discriminator is of the same size in both netlists (772 and 773
cells). The gain comes from the layout's repairs. Release 1.0 was repaired against
8.5 ns, where the discriminator had 0.33 ns to spare, so its cells were never
upsized. Aimed at 8.0 ns, placement and the repairs at global route and after
routing size the iterations' adders up until the stage fits.

3. Conclusion
-------------

The release 1.0 RTL meets 8.0 ns in every mode and corner once the layout is built
for it, with about 0.45 ns to spare, and the standard-cell area stays within the
budget. The discriminator remains the limiting stage. The change of run 017 makes
its iterations faster, as planned, and this run stands as the fallback if that
change does not pay for its area.
