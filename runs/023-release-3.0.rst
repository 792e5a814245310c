.. =============================================================================
.. 023-release-3.0.rst : revision 3.0 sign-off from a clean checkout
.. =============================================================================

Run 023: revision 3.0 sign-off from a clean checkout
====================================================

``make signoff SIGNOFF_ARGS="-j 14 --record"`` ran in a fresh clone of commit
a863730 with an empty build folder. It synthesized the RTL, laid it out on the
resized core with the clock tree of run 022, merged the GDS, ran the floorplan
check, and then the whole sign-off and the project's own checks of each grade.
The final DEF and netlist are byte-identical to those of the working build's
layout B (run 022).

1. Verdict
----------

The results of each configuration are given in the following table.

==============================  ========================  ========================
Item                            ``baryte`` (117.6 MHz)    ``baryte_125`` (125 MHz)
==============================  ========================  ========================
Verdict                         SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed
Power goal                      recorded                  at most 70.5 mW, met
Own checks                      9 of 9                    9 of 9
Floorplan check                 pass, 53.02%              (one layout)
==============================  ========================  ========================

The record check is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv``; the release run (section 6) compared them.

2. Power
--------

The burst power of both grades by group, against release 2.0 (run 019), is given
in the following table, in mW at the typical corner in ``func``.

=============  ==========  ==========  ============  ============
Group          2.0, 125    3.0, 125    2.0, 117.6    3.0, 117.6
=============  ==========  ==========  ============  ============
Total          78.45       60.63       74.48         57.66
Registers      41.64       28.36       39.26         26.73
Clock network  14.41       10.06       13.61         9.50
Combinational  8.69        8.50        8.22          8.04
SRAMs          2.80        2.81        2.66          2.66
Pads           10.91       10.91       10.73         10.73
Internal       55.58       40.44       52.58         38.29
Switching      22.80       20.13       21.83         19.30
Leakage        0.06        0.06        0.06          0.06
=============  ==========  ==========  ============  ============

The 125 MHz grade draws 60.63 mW, 22.7% below release 2.0 and 9.9 mW under the
limit. The static drop is 0.484% on VDD and 0.328% on VSS at that power, and
0.605% and 0.409% at 1.25 times it (0.456%, 0.309%, 0.570% and 0.386% in the
117.6 MHz grade), against 2% at 1.25 times.

3. Timing
---------

The worst paths of sign-off are given in the following table. Every mode (func,
shift, capture, mbist) passes at the slow, typical and fast corners in both
grades.

=========  ===============================  ==========  =========================================================
Grade      Check                            Slack       Path
=========  ===============================  ==========  =========================================================
125 MHz    setup, func and mbist, slow      +0.537 ns   ``u_lane.sample_i[2]`` to ``u_lane.u_rotate.i_sin[28]``
117.6 MHz  setup, func and mbist, slow      +1.037 ns   the same path
both       hold, shift, func, capture,      +0.139 ns   ``u_lane.u_filter.next_phase[29]`` to ``u_ctx0`` B_DIN[29]
           fast
=========  ===============================  ==========  =========================================================

The SRAM read registers kept their macro clock lead. Their worst setup slack at
8.0 ns at the slow corner on sign-off's parasitics, read in an own timing session
of the final layout, is given in the following table; release 2.0's worst path of
all, the ``u_ctx2`` read register at +0.530 ns, is now at +0.784 ns.

========  ===========  ========  ===========
SRAM      Slack (ns)   SRAM      Slack (ns)
========  ===========  ========  ===========
u_ctx0    +0.684       u_tb0     +1.003
u_ctx1    +0.762       u_tb1     +0.890
u_ctx2    +0.784       u_win0    +0.835
u_ctx3    +0.758       u_win1    +1.001
u_ctx4    +1.048
========  ===========  ========  ===========

``make gating-timing GATING_SPEF_DIR=build/signoff/baryte_125/parasitics`` timed
the 118 clock gates and the SRAM inputs on sign-off's parasitics at 8.0 ns. The
worst enable setup is +2.354 ns (slow, ``cmd_fifo`` entry 3 from ``LINK_RESET``)
and the worst enable hold +0.403 ns (fast, the read word's gate from the read
request synchronizer), in ``func`` and ``mbist``. SRAM input hold is at worst
+0.393 ns at the slow corner and +0.139 ns at the fast one, and no input lies
below 0.1 ns.

4. Verification
---------------

Bench 12 of 12 runs and gate-level 24 of 24 in each grade. Coverage 99.42% of
lines in both grades and 99.20% (117.6 MHz) and 99.33% (125 MHz) of branches.
Mutants 29 of 30 and 18 of 20 in both grades: the draw's mutant on a gain word's
gate enable survived the first run of the 125 MHz grade (28 of 30) and is killed
by the gains case's sweep of every word of both banks. The three survivors are of
release 1.0's kinds: the metric clamp's compare bit, an MBIST read enable and the
MBIST wait count during the march (runs/009). equiv, rtl and crossings pass in
both grades, ``make equiv`` proves the final netlist equal to the RTL, and ``make
lane-equiv`` still proves L2 to L6 equal to release 1.0.

The own checks of each grade: scan shift through 8 chains of 936 registers, every
gated register on a chain (the 18 registers off the chains are the
synchronizers' first stages); MBIST clean in 5,134 cycles with the seeded faults
of ``u_ctx2`` and ``u_win0`` found, and ``MEN`` and ``BIST_MEN`` low over the
guard cycles at all 32 ``BIST_EN`` edges; the guard check failing on the copy
without the guard waits; the reset run with all 118 gate enables known; the
``mbist_refuse`` and ``mbist_restart`` runs on the final netlist at both periods;
46 spare groups, 1.87% of the cell area, worst register 213 um; decap 67.0% of
the empty row space; keep-out empty; IR figures; the pad order held to release
1.0's and the swapped copy failing.

5. Figures
----------

The layout's main figures are given in the following table.

==========================================  ========================================
Figure                                      Value
==========================================  ========================================
Synthesized cells (logic, buffers, ties)    33,135, 1,440, 2
Clock gates                                 118 (117 new, the lane's gate of 2.0)
Registers behind the new gates              3,033
Standard cells after scan swap              732,921 um2, 53.02% of the new core
Placed standard cells                       880,746 um2
Core                                        1,984.32 x 1,984.50 um, 525 x 4,134
Die                                         2,783 um square, 7,745,089 um2
Wire length                                 2,758,021 um
Router markers, antenna violations          0, 0
DRC, LVS                                    clean (without the extra rules), 26/26
==========================================  ========================================

6. Release run and hand-off
---------------------------

With the record committed (commit 55e7685, the same design), ``signoff run
signoff/baryte_125.toml --release -j 14`` ran in the same clone on the same
layout in 23 minutes. Its last lines were::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=60.631 period_ns=8 setup_slack_ns=0.53663 hold_slack_ns=0.13882 ...
    SIGNOFF PASS baryte_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clean run's own verdicts were::

    SIGNOFF PASS baryte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: 9 passed, 0 failed
    SIGNOFF PASS baryte_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: 9 passed, 0 failed

``make handoff`` built 16 views (GDS, LEF, two netlists, Liberty and SPEF at three
corners, the SDC of four modes at 8.0 ns and of ``func`` and ``mbist`` at 8.5 ns)
and ``make handoff-sims`` passed its scan, MBIST and reset runs on the hand-off
netlist. The release run was made for the 125 MHz grade, which carries the power
goal; the 117.6 MHz grade's whole sign-off passed in the clean run.
