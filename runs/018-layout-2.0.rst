.. =============================================================================
.. 018-layout-2.0.rst : revision 2.0 layout and its first sign-off
.. =============================================================================

Run 018: revision 2.0 layout and its first sign-off
===================================================

The revision 2.0 sources (commit b74dd15 for the RTL) were taken through the whole
flow against the 8.0 ns constraints, from synthesis to the merged GDS, in the
working build folder with 8 threads, and judged by the whole sign-off of the 125
MHz grade (``signoff run signoff/baryte_125.toml -j 10``). The 117.6 MHz grade's
configuration judged the same layout on its timing, constraint and electrical
checks. The floorplan holds the outline of release 1.0.

1. Layout
---------

The flow's figures are given in the following table. The flow's slack is over every
path group, with its own extraction after routing.

==========================================  ========================================
Figure                                      Value
==========================================  ========================================
Synthesized cells (logic, buffers, ties)    39,065, 2,481, 2
Standard cells at the floorplan             787,509 um2 (678,820 and 108,690 swap)
Utilization at the floorplan                52.58%
Setup after placement (slow)                +0.205 ns
Setup after global route (slow)             +0.524 ns
Global route overflow                       none, 12 edges over their adjusted share
Setup, hold after routing                   -0.199 ns, +0.046 ns
Setup, hold after the repair stage          +0.163 ns (slow), +0.134 ns (fast)
Nets changed by the repair stage            899
Router markers, antenna nets                0, 0
Layout run time, floorplan to final         65 s
==========================================  ========================================

Routing lost 0.4 ns of setup against global route on the read registers of the
SRAMs, which the repair stage won back by sizing, as in release 1.0. The floorplan
check passes: 65 pads in the order of the pad order document, the nine SRAMs where
release 1.0 had them, read registers at most 69 um from the pin edge, and eight
scan chains of 936 flops.

2. Sign-off
-----------

The 125 MHz grade passed 29 checks and failed one, ``record``, because
``runs/signoff.csv`` had no row for ``baryte_125`` yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for baryte_125: run once with --record, and commit it
    SIGNOFF FAIL baryte_125 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record is written by the sign-off from the clean checkout (run 019). The main
figures of both grades are given in the following table.

==========================================  =====================  =====================
Figure                                      ``baryte_125``         ``baryte``
==========================================  =====================  =====================
``clk`` period                              8.0 ns                 8.5 ns
Setup, worst mode and corner                +0.530 ns              +1.030 ns
Hold, worst mode and corner                 +0.129 ns              +0.129 ns
Setup in shift and capture (slow)           +1.799 ns              +2.299 ns
Burst of 32 windows                         5,276 cycles           5,274 cycles
Power over the burst                        78.4 mW                not run
==========================================  =====================  =====================

In shift and capture only the bounds on ``rst_n`` and ``irq``, one core clock
period each, follow the grade, and they are the worst paths there.

The worst setup path of both grades runs from the two-port SRAM ``u_ctx2``'s read
data (``A_DOUT``) into its read register ``u_ctx2.rd_data``. The worst hold path
is the second stage of a link FIFO pointer synchronizer in shift mode at the fast
corner. The next endpoints at 8.0 ns are those of run 017: L4 at +0.537 ns, the
window SRAM address at +0.568 ns, L8 at +0.597 ns and L2 at +0.615 ns.

3. Own checks
-------------

``make own-checks`` on the final netlist and DEF, with the 125 MHz grade's report,
passed all six checks. Their figures are given in the following table.

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
Scan shift                                  8 chains of 936, 4 patterns, no mismatch
MBIST at 8.0 ns                             clean 0x00010000 in 5,134 cycles (41,066 ns);
                                            seeded faults in ``u_ctx2`` and ``u_win0`` found
Reset from an unknown start                 no control output unknown after reset
Spare groups                                1.89% of cell area in 48 groups, worst
                                            register 211 um from a group
Decap                                       65.6% of the empty row space
Keep-out                                    empty of cells
IR drop at 1.25 x the 8.0 ns burst power    VDD 0.643%, VSS 0.503% (0.515% and 0.402% at
                                            78.4 mW), limit 2%
Pad order                                   held, and a copy with two pads swapped fails
==========================================  ==============================================

The drop is 13% above release 1.0's (0.571% on VDD at 1.25 x 75.9 mW), as the
burst power rose from 75.9 mW to 78.4 mW and the cells moved.
