.. =============================================================================
.. 014-release-1.1.rst : release 1.1 from a clean checkout
.. =============================================================================

Run 014: release 1.1
====================

Whole sign-off of both revisions
--------------------------------

``make signoff SIGNOFF_ARGS="-j 14 --record"`` ran in a fresh clone of commit
acafd30 with an empty build folder. It synthesized release 1.0, laid it out to
its final GDS, built the patched copy of revision 1.1, synthesized it, ran the
metal ECO on the 1.0 final database and merged its GDS. It then ran the sign-off
of ``signoff/baryte.toml`` with the own checks on the 1.0 layout, and the sign-off
of ``signoff/baryte_eco1.toml`` with the own checks on the ECO layout. The target
ended with exit code 0.

The 1.0 final DEF was identical to the one of run 010, so ``make final`` still
rebuilds the release 1.0 database unchanged, and its recorded figures in
``runs/signoff.csv`` did not change. The two 1.0 GDS files differ in their bytes
only: ``scripts/mask_diff.py`` found 0 of 57 layers different between them, so
the difference is in the files' headers. The 1.0 sign-off ended in::

    SIGNOFF PASS baryte: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its lock check found no locked folder beside the clone at that moment and was
not applicable. The lock check of the ECO configuration, run later in the same
target with the locked folder in place, passed, and it compares the same file.
The ECO configuration's sign-off lines were::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        17 of 17 items passed, 15 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 92 s
    PASS  grid         11 of 11 items passed, 97 s
    PASS  electrical   37 of 37 items passed, 98 s
    PASS  corners      18 of 18 items passed, 103 s
    PASS  slack        75 of 75 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  crossings    16 of 16 items passed, 106 s
    PASS  coverage     6 of 6 items passed, 134 s
    PASS  macros       11 of 11 items passed, 147 s
    PASS  constrained  33 of 33 items passed, 150 s
    PASS  clocks       23 of 23 items passed, 151 s
    PASS  sdc          40 of 40 items passed, 152 s
    PASS  exceptions   3 of 3 items passed, 152 s
    PASS  frozen       9 of 9 items passed, 175 s
    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 272 s
    PASS  power        5 of 5 items passed, 284 s
    PASS  ir           2 of 2 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 634 s
    PASS  routing      6 of 6 items passed, 721 s
    PASS  lvs          26 of 26 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS baryte_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of the ECO configuration are given in the following table beside
those of release 1.0 (run 010).

========================================  ==============  ==============
Figure                                    Release 1.0     Release 1.1
========================================  ==============  ==============
Setup slack, worst (func, slow)           +0.328 ns       +0.328 ns
Hold slack, worst (fast)                  +0.139 ns       +0.139 ns
Setup slack, shift and capture (slow)     +2.423 ns       +2.423 ns
Power over the burst (typical)            75.909 mW       75.909 mW
Static IR drop, VDD and VSS at 1.25 x     0.571%, 0.485%  0.571%, 0.485%
Synthesized cells, logic cells            43,528, 40,889  43,562, 41,028
Signal wire length                        2,961,790 um    2,963,017 um
Cells added, removed, moved, resized      n/a             0, 0, 0, 0
Nets rerouted                             n/a             23
Mutants, all and control                  28/30, 18/20    28/30, 18/20
========================================  ==============  ==============

The synthesized counts are those of each revision's own synthesis, which the
sign-off reads as ``files.synth``. The layout of release 1.1 keeps the 1.0 cells,
and the patched synthesis differs from 1.0's by 139 logic cells because the
synthesis of a changed RTL maps the whole design again.

Own checks on the ECO layout
----------------------------

Every own check passed on the ECO's final netlist and DEF: the floorplan check
(pad order, keep-out, macros, 8 chains of 937 or 938 flops, with the 96 spare
flip-flops outside the chains as planned), the scan shift through all eight
chains, MBIST clean and with a seeded fault in each macro type (0x00010000,
0x00000010 for ``u_ctx2``, 0x00000001 for ``u_win0``), the four-state reset run,
the layout figures (decap 65.8% of the empty rows, keep-out empty), the IR
figures (VDD 0.571% and VSS 0.485% at 1.25 times the burst power) and the pad
order check on a copy with two pads swapped, which failed as it should. The layout
figures count the seven used gates with the spare cells (1.84%), and the ECO
stage's report gives 1.83% left after them. ``make eco-netlist-diff`` found 25
changed pins on 7 spare and 2 other cells and no cell added, removed or resized,
``make eco-mutants`` killed 17 of 17 mutants with 1 equivalent, and ``make
eco-masks`` found the 12 layers of run 013 changed.

Release run
-----------

In the same clone, after the sign-off, ``signoff run signoff/baryte_eco1.toml
--release -j 14`` judged the ECO layout with the release bars.
It ended in SIGNOFF PASS with 31 checks passed and nothing open::

    PASS  frozen       9 of 9 items passed, 169 s
    PASS  rtl          7 of 7 items passed, 630 s
    PASS  lvs          26 of 26 items passed, 1001 s
    PASS  drc          3 of 3 items passed, 1057 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baryte_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check found all 18 figures within 2% of the rows that the sign-off
had just written to ``runs/signoff.csv`` for ``baryte_eco1``.

Hand-off views
--------------

``make handoff`` then built the 14 views of release 1.1 from the ECO's final
database under ``build/eco1/handoff`` in 12 s (the GDS that drc and lvs judged,
the LEF abstract, the netlist with and without supply pins, Liberty and SPEF at
the three corners, and the SDC of the four modes). ``make handoff-sims`` ran on
the hand-off netlist and passed all three runs, as given in the following table.

==================  ==========================================================
Run                 Result
==================  ==========================================================
Scan shift          8 chains of 937 or 938 flops, 4 patterns, 4,690 shift
                    cycles, 0 mismatches, 0 unknown
MBIST               0x00010000 clean, 0x00000010 with a fault in ``u_ctx2``,
                    0x00000001 with a fault in ``u_win0``, 5,134 ``clk`` cycles
Reset               Every output 0 and none unknown at the end of ``rst_n``
                    and for 4 us after it
==================  ==========================================================

What failed or went unchecked
-----------------------------

Nothing failed in this run. The lock check of the 1.0 configuration was not
applicable in the clone, as said above. The weaknesses of run 013 stand: the
commands already on the link side, the masked synchronizer window, the forming
sweep's assumption and the one equivalent mutant.
