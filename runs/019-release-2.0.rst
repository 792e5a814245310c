.. =============================================================================
.. 019-release-2.0.rst : revision 2.0 sign-off from a clean checkout
.. =============================================================================

Run 019: release 2.0
====================

Commit 6d6639c was cloned afresh, with ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_ARGS="-j 14 --record"`` rebuilt the netlist and the layout
from the RTL to the merged GDS, then ran the floorplan check, the sign-off of the
117.6 MHz grade with its own checks, and the sign-off of the 125 MHz grade with its
own checks. It ended with exit 0 after 42 minutes. The layout equals that of run
018 (the same figures in every flow report). The ``--record`` option wrote the
figures of both grades to ``runs/signoff.csv``, committed as aa389fb.

1. Sign-off of both grades
--------------------------

Both configurations ended in SIGNOFF PASS with 29 checks passed and nothing
failed or pending. The 117.6 MHz grade's checks, from the run's log::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  bench        17 of 17 items passed, 13 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  grid         11 of 11 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  crossings    16 of 16 items passed, 86 s
    PASS  coverage     6 of 6 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   37 of 37 items passed, 104 s
    PASS  corners      18 of 18 items passed, 107 s
    PASS  slack        75 of 75 items passed, 108 s
    PASS  macros       11 of 11 items passed, 130 s
    PASS  constrained  33 of 33 items passed, 160 s
    PASS  clocks       23 of 23 items passed, 160 s
    PASS  sdc          40 of 40 items passed, 160 s
    PASS  exceptions   3 of 3 items passed, 160 s
    PASS  gatesim      24 of 24 items passed, 216 s
    PASS  power        5 of 5 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 299 s
    PASS  ir           2 of 2 items passed, 454 s
    PASS  rtl          7 of 7 items passed, 598 s
    PASS  routing      6 of 6 items passed, 706 s
    PASS  lvs          26 of 26 items passed, 944 s
    PASS  drc          3 of 3 items passed, 1040 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS baryte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 125 MHz grade gave the same list and ended in::

    SIGNOFF PASS baryte_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures of each grade are given in the following table.

==========================================  =====================  =====================
Figure                                      ``baryte_125``         ``baryte``
==========================================  =====================  =====================
``clk`` period                              8.0 ns                 8.5 ns
Setup, worst mode and corner                +0.530 ns              +1.030 ns
Hold, worst mode and corner                 +0.129 ns              +0.129 ns
Burst of 32 windows                         5,276 cycles           5,274 cycles
Power over the burst                        78.4 mW                74.5 mW
IR drop at 1.25 x burst power, VDD / VSS    0.643% / 0.503%        0.606% / 0.474%
Bench, netlist runs                         12 of 12, 24 of 24     12 of 12, 24 of 24
Mutants, all and control                    28 of 30, 18 of 20     28 of 30, 18 of 20
Line and branch coverage                    99.42%, 99.34%         99.42%, 99.21%
Synthesized cells                           41,593                 41,593
Placed standard cell area                   911,952 um2            911,952 um2
==========================================  =====================  =====================

The worst setup path of both grades starts at the read data of the two-port SRAM
``u_ctx2`` (``A_DOUT``) and ends in its read register ``u_ctx2.rd_data``, with the
macro clock ahead of the register (design review R6). The worst hold path is the
second stage of a link FIFO pointer synchronizer, in shift and capture at the fast
corner. DRC ran the kit's main and density rules. Its extra rules were left out
(``[decks] extra_rules = false``), as the command itself does at a release of over
10,000 cells.

2. Own checks
-------------

The floorplan check passed on the final layout. The own checks passed in both
grades, six of six each, with the figures of run 018: eight chains of 936 flops
shifted without a mismatch, MBIST clean at 8.0 ns and both seeded faults found,
no control output unknown after reset, spare groups at 1.89% with the farthest
register 211 um away, decap in 65.6% of the empty row space, the keep-out empty,
and a copy with two pads swapped found.

``make equiv`` proved the final netlist equal to the RTL in the working build
(the same layout), and ``make lane-equiv`` proved L2 to L6 equal to release 1.0.

3. Release run and hand-off
---------------------------

The record of commit aa389fb was pulled into the same clone, and
``signoff run signoff/baryte_125.toml --release -j 14`` judged the same layout
with the release bars in 23 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baryte_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, and the pending list is empty. ``make handoff`` then wrote the
16 views of revision 2.0 under ``build/baryte/handoff``: the GDS that DRC and LVS
judged, the LEF abstract, the netlist with and without supply pins, Liberty and
SPEF at the three corners, the SDC of the four modes at 8.0 ns and of ``func`` and
``mbist`` at 8.5 ns, each with its period written as a number
(``set ::clk_period 8.000`` and ``8.500``). ``make handoff-sims`` passed its scan,
MBIST and reset runs on the hand-off netlist (3 passed, 0 failed).

The 125 MHz grade's branch coverage in this run was 99.34% (753 of 758). The
release run of the 117.6 MHz grade was not made, since the 125 MHz grade is the
release's bar and both grades judge the one layout. Its whole sign-off passed in
the clean run above.
