.. =============================================================================
.. 032-release-4.0.rst : clean-checkout sign-off and release of revision 4.0
.. =============================================================================

Run 032: release 4.0
====================

``make signoff SIGNOFF_ARGS="-j 10 --record"`` ran in a fresh clone of commit
9d8c19d with an empty build folder and the locked files beside it. It rebuilt the
synthesis, the layout and the GDS, and ran both grades' sign-off, each with the
kit's extra DRC rules, followed by the own checks at its core clock period. The
run took 1 h 53 min (04:23 to 06:16) and ended with exit 0. An earlier clean run
of commit dd97af9 was stopped after the drc check of run 031 had failed on the
same fill.

1. Verdicts
-----------

The verdict of each configuration is given in the following table.

=================  =========  ================  ==========================================
Configuration      Period     Verdict           Own checks
=================  =========  ================  ==========================================
``baryte``         8.5 ns     PASS, 29 checks   11 of 11, floorplan check pass
``baryte_125``     8.0 ns     PASS, 29 checks   11 of 11
=================  =========  ================  ==========================================

The drc item of each grade ran the main, extra and density rules (3,071 s and
2,901 s), and the sign-off's lines read::

    PASS  drc          3 of 3 items passed, 2901 s
    SIGNOFF PASS baryte_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record of both grades was committed (commit 57b06ac), and
``signoff run signoff/baryte_125.toml --release -j 14`` then ran in the same clone,
where DRC leaves the extra rules out by the command's rule::

    PASS  drc          3 of 3 items passed, 1140 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 1258 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baryte_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran 591 rules against the ordinary run's 863, and ended with nothing open in
21 min. Coverage read 99.43% of lines and 99.34% of branches at 8.0 ns (99.21% at
8.5 ns), and mutants 29 of 30 and 18 of 20 in both grades, with the three
survivors of release 1.0's kinds.

2. Hold buffers
---------------

``make hold-buffers`` read the final netlist in each grade's own checks. The
classes are given in the following table, beside release 3.0's (run 028).

=================================  =========  ============  ======
Class                              4.0        3.0           Target
=================================  =========  ============  ======
Scan, ungated into a gated bank    8          132           40
Scan, gated bank into ungated      12         104           60
Scan, between two gated banks      4          1,267         40
Scan, within one bank              0          14            20
Scan, between leaf clusters        28         68            80
Scan, same leaf cluster            0          0             20
Scan, from a port                  37         62            80
SRAM inputs                        20         126           130
Clock gate enables                 0          0             20
Functional, register to register   250        392           330
Total                              359        2,165         820
Driving a scan input (run 022)     35         1,513         326
Area (um2)                         5,427      20,120        n/a
=================================  =========  ============  ======

No hold buffer drives nothing. Release 2.0 had 820 and 326 by run 022's count.

3. Timing, power and drop
-------------------------

The figures of both grades are given in the following table, with release 3.0's
from run 026.

=====================================  ===============  ===============  ===============  ===============
Figure                                 4.0, 8.5 ns      3.0, 8.5 ns      4.0, 8.0 ns      3.0, 8.0 ns
=====================================  ===============  ===============  ===============  ===============
Setup, worst (ns)                      +1.063           +1.037           +0.563           +0.537
Hold, worst (ns)                       +0.060           +0.139           +0.060           +0.139
Burst power (mW)                       57.91            57.65            60.90            60.63
Registers, clock, pads (mW)            26.81, 9.61,     26.73, 9.50,     28.44, 10.19,    28.36, 10.06,
                                       10.73            10.73            10.91            10.91
Logic, SRAMs (mW)                      8.09, 2.66       8.04, 2.66       8.56, 2.81       8.50, 2.80
VDD, VSS drop at burst power           0.413%, 0.344%   0.456%, 0.309%   0.439%, 0.365%   0.484%, 0.328%
VDD, VSS drop at 1.25 x burst power    0.517%, 0.430%   0.570%, 0.386%   0.548%, 0.456%   0.605%, 0.409%
Cell area (um2)                        869,353          880,746          869,353          880,746
Wire length (m)                        2.881            2.758            2.881            2.758
=====================================  ===============  ===============  ===============  ===============

The worst setup path of both grades runs from ``u_lane.u_rotate.vector_x[0]`` to
``u_lane.u_discrim.y_l4[13]`` (func and mbist, slow). The worst hold path, in every
mode at the fast corner, runs from ``u_lane.u_filter.next_phase[15]`` to a data
input of ``u_ctx0``, the same lane filter to SRAM path as in 3.0. Burst power rose
by 0.27 mW at 125 MHz, 0.13 mW of it in the clock network, and stays 9.6 mW under
the goal of 70.5 mW.

The gate and SRAM input report (``make gating-timing``, the flow's extraction, 8.0
ns) read an enable setup of +2.976 ns, an enable hold of +0.392 ns, and an SRAM
input hold of +0.143 ns at the slow corner and +0.067 ns at the fast one, with 13
SRAM inputs below 0.1 ns (3.0: none). ``make gate-latency`` read a worst bank
difference of +0.127 ns at the slow corner and +0.048 ns at the fast one, against
the limit of 0.15 ns. The figures check read spares at 1.90% in 46 full groups
with the farthest register 210 um away, and decap in 66.5% of the empty row space.

4. Views and proofs
-------------------

In the same clone ``make handoff`` built 16 views, ``make handoff-sims`` passed 3
of 3 on the hand-off netlist, ``make abstract-pins`` found the 49 pins of the
abstract equal to release 3.0's, and ``make equiv
EQUIV_NETLIST=build/baryte/final/baryte.v`` ended ``EQUIVALENT`` (exit 0). CI
(``.ci/run`` in a fresh clone with an empty HOME, commit 9d8c19d) passed 17 of 17
in 8 min 51 s while this run went on beside it, and again at commit 6a49361,
after the release documents, in 7 min 47 s.

5. Not checked
--------------

The release run was made for the 125 MHz grade only. The extra DRC rules judged
both grades in the ordinary run and not in the release run. The counts of hold
buffers at 3.0's margins (381) come from the trial r8 of run 030, not from a
sign-off.
