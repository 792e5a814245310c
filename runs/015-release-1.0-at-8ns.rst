.. =============================================================================
.. 015-release-1.0-at-8ns.rst : release 1.0 layout timed at 8.0 ns
.. =============================================================================

Run 015: release 1.0 layout timed at 8.0 ns
===========================================

Revision 2.0 is to close at 125 MHz (``clk`` 8.0 ns). Before any change, the
routed and filled release 1.0 database (commit 4fd9aef, rebuilt byte for byte in
run 014) was timed against the 8.0 ns constraints, with no new layout. The
parasitics were sign-off's own slow-corner extraction from run 014, and the SDC of
``func`` and ``mbist`` was read with ``CLK_PERIOD_NS`` at 8.0. ``make worklist``
runs ``scripts/endpoint_slack.tcl`` for each mode and groups the failing
endpoints with ``scripts/endpoint_groups.py``::

    make worklist WORKLIST_DEF=<1.0 build>/baryte/final/baryte.def \
      WORKLIST_SPEF=<1.0 build>/signoff/baryte/parasitics/slow_1p08V_125C.spef

1. Work list
------------

Both modes give the same 26 failing endpoints, all in the discriminator. The
following table is the work list.

==========  ==========================  =======================  ============  =====
Stage       Endpoint register           Start register           Worst slack   Count
==========  ==========================  =======================  ============  =====
L5          ``u_discrim.state_l5``      ``u_discrim.state_l4``   -0.172 ns     18
L4          ``u_discrim.state_l4``      ``u_rotate.signed_i``    -0.152 ns     8
==========  ==========================  =======================  ============  =====

The worst endpoint, from the script's report::

    period 8.000000
    endpoints 26
    -0.1723 u_core.u_lane.u_discrim.state_l5[31]$_DFF_P_/D u_core.u_lane.u_discrim.state_l4[45]$_DFF_P_/Q

2. Paths close to failing
-------------------------

With the report widened to 0.4 ns of slack, 60 more endpoints appear. None fails,
but the new layout must hold them. They are listed in the following table.

==========  ==========================================  =============  =====
Stage       Endpoint                                    Worst slack    Count
==========  ==========================================  =============  =====
traceback   ``survivor`` from ``lane_sched.head_ptr``   +0.046 ns      1
L7          ``u_filter.step_phase`` from ``error``      +0.100 ns      3
L2          ``u_rotate.i_sin`` from ``sin_value``       +0.212 ns      3
L6          ``u_discrim.error`` from ``state_l5``       +0.241 ns      5
L7          ``u_filter.step_rate``, ``step_freq``       +0.265 ns      4
L9          ``u_filter.next_freq``, ``next_phase``      +0.283 ns      2
2P read     ``u_ctx3.rd_data`` from ``A_DOUT``          +0.341 ns      1
L8          ``u_filter.phase_upd``                      +0.354 ns      1
SRAM pins   ``u_ctx3`` ``B_DIN``, ``u_win0/1`` enables  +0.384 ns      8
==========  ==========================================  =============  =====

The SRAM read registers, which start at a macro output and have the macro clock
ahead of them (design review R6), read +0.341 ns at the worst two-port macro
(``u_ctx3``), +0.499 ns at the worst single-port macro (``u_win0``) and +0.587 ns
at the traceback macros. These agree with the plan's estimate of about +0.17 ns to
+0.45 ns.

3. Conclusion
-------------

The release 1.0 netlist misses 8.0 ns in L4 and L5 of the discriminator and
nowhere else. Four iterations of the vectoring loop in one stage take about 6.6 ns
at the slow corner, against 6.4 ns of logic that the 8.0 ns stage leaves. Because
the twelve iterations take equal time, moving work between L4, L5 and L6 recovers
nothing, and the work goes into the iterations themselves (run 017).

The same database passes at 8.5 ns with no endpoint below zero, which checks the
script against sign-off's +0.328 ns of run 014.
