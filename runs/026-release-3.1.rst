.. =============================================================================
.. 026-release-3.1.rst : clean-checkout sign-off and release of revision 3.1
.. =============================================================================

Run 026: release 3.1
====================

``make signoff SIGNOFF_ARGS="-j 14 --record"`` ran in a fresh clone of commit
d2f1633 with an empty build folder and the locked files beside it. It rebuilt
the 3.0 synthesis, layout and GDS, the patched copy of 3.1, its synthesis, the
ECO on the 3.0 final database and its GDS, and ran the four configurations and
the own checks of both layouts. The run took 1 h 57 min (23:15 to 01:12) and ended with exit 0, every configuration and own check passing.

Verdicts
--------

The verdict of each configuration is given in the following table.

=========================  =========  ================  ==========================================
Configuration              Period     Verdict           Own checks
=========================  =========  ================  ==========================================
``baryte``                 8.5 ns     PASS, 29 checks   9 of 9, floorplan check pass
``baryte_125``             8.0 ns     PASS, 29 checks   9 of 9
``baryte_eco31``           8.5 ns     PASS, 30 checks   9 of 9 on the ECO layout, floorplan check pass
``baryte_125_eco31``       8.0 ns     PASS, 30 checks   9 of 9 on the ECO layout
=========================  =========  ================  ==========================================

The ECO configurations add the frozen check (9 of 9 items: ports, pins, pin order,
outline, placement, base layers, clock tree, TopMetal1 and TopMetal2 unchanged
against the 3.0 final DEF) and goals of 0 cells added, removed, moved and resized,
with ``nets_rerouted`` recorded at 60.

The record of the four configurations was committed (commit 05daa2b), and
``signoff run signoff/baryte_125_eco31.toml --release -j 14`` then ran in the same
clone. It ended in SIGNOFF PASS with 31 checks passed and nothing open, the record
check finding all 18 figures within 2% of ``runs/signoff.csv``; DRC ran without the
kit's extra rules, as every release of over 10,000 cells does::

    PASS  drc          3 of 3 items passed, 1123 s
    PASS  lvs          26 of 26 items passed, 1361 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baryte_125_eco31: 31 passed; not applicable: rebuilt, levels, faults

Timing, power and drop
----------------------

The figures of both layouts from the same run are given in the following table.

=====================================  ===============  ===============  ===============  ===============
Figure                                 3.0, 8.5 ns      3.1, 8.5 ns      3.0, 8.0 ns      3.1, 8.0 ns
=====================================  ===============  ===============  ===============  ===============
Setup, worst (ns)                      +1.037           +1.037           +0.537           +0.537
Hold, worst (ns)                       +0.139           +0.136           +0.139           +0.136
Burst power (mW)                       57.65            57.66            60.63            60.63
Registers, clock, pads (mW)            26.73, 9.50,     26.73, 9.50,     28.36, 10.06,    28.36, 10.06,
                                       10.73            10.73            10.91            10.91
Logic, SRAMs (mW)                      8.04, 2.66       8.04, 2.66       8.50, 2.80       8.50, 2.80
VDD drop at burst power                0.456%           0.456%           0.484%           0.484%
VDD, VSS drop at 1.25 x burst power    0.570%, 0.386%   0.570%, 0.386%   0.605%, 0.409%   0.605%, 0.409%
Wire length (um)                       2,758,021        2,763,568        2,758,021        2,763,568
Mutants, all and control               29/30, 18/20     29/30, 18/20     29/30, 18/20     29/30, 18/20
Coverage, lines and branches           99.42%, 99.20%   99.42%, 99.20%   99.42%, 99.33%   99.42%, 99.34%
=====================================  ===============  ===============  ===============  ===============

The worst setup path of every configuration is ``u_lane.sample_i[2]`` to
``u_lane.u_rotate.i_sin[28]`` (func and mbist, slow). The burst takes 5,274 cycles at
8.5 ns and 5,276 at 8.0 ns in both revisions. On the ECO layout at 8.0 ns, with the
sign-off's parasitics, ``make gating-timing`` reads clock gate enable setup +2.359
ns, enable hold +0.405 ns, and SRAM input hold +0.393 ns slow and +0.136 ns fast.

The two DEF files differ only in the 60 rerouted nets. The worst hold path of both
layouts runs from ``u_lane.u_filter.next_phase[29]`` to ``u_ctx0`` ``B_DIN[29]`` in
shift, func and capture at the fast corner. The ECO does not touch it, and it reads
3.3 ps less in 3.1 under the sign-off's extraction.

Function
--------

The bench passes on the patched RTL in both grades, and on the ECO's final netlist
from three random starts and from all ones (gatesim). ``reset_link`` holds 387
commands in each grade. On the unpatched 3.0 RTL the same cases fail, as they must:
29 STATUS reads of ``reset_link`` in each grade (the command sweep at offsets 1 to
12, the one-command sweep at offsets 0 to 11, the command in the output register
behind one on the pins, and the stopped-clock steps at 3, 9, 15 and 16 edges with
a command left on the link side) and the two reads of ``spi`` that hold the ID. That
probe ran in the working build, with a design file that points the ECO
configurations at the 3.0 RTL::

    signoff run signoff/baryte_125_eco31.toml --only design,bench -D eco=build/unpatched
    FAIL  bench        15 of 17 items passed, 23 s
    SUMMARY test=reset_link_125: 387 of 387 commands, 0 command errors, 26 cut off, 884 SPI reads, 29 read errors, ...
    SUMMARY test=spi: 8 of 8 commands, 0 command errors, 0 cut off, 56 SPI reads, 2 read errors, ...

The 3.0 bench with 3.0's cases passes on the 3.0 RTL in the same clean run.

``make eco-mutants`` runs 16 mutants of the lines that the RTL patch adds, each
through the 125 MHz grade's bench. The first run killed 15. The survivor freed the
FIFO entry at the launch of byte 12 instead of at the frame's fall
(``remaining == 4'd1``). With the link clock running the set edge is known only to
within 2 ``clk`` periods, so no step could tell the two apart. Section ``stopped`` of
``reset_link`` gained a step that stops the link clock with byte 12 on the pins
(bit 6 set, command cut after 11 bytes) and one just after the fall of a single
command (bit 6 clear). The mutant then failed the STATUS read after the 15-edge
step in both grades, and the run killed 16 of 16::

    mutant           file          verdict    failed checks
    none                           passes    
    release_at_load  gray_fifo.sv  killed     bench
    release_never    gray_fifo.sv  killed     bench
    release_always   gray_fifo.sv  killed     bench
    release_to_load  gray_fifo.sv  killed     bench
    step_down        gray_fifo.sv  killed     bench
    step_plain_decode gray_fifo.sv  killed     bench
    step_top_low     gray_fifo.sv  killed     bench
    empty_on_release gray_fifo.sv  killed     bench
    empty_on_binary  gray_fifo.sv  killed     bench
    empty_inverted   gray_fifo.sv  killed     bench
    end_early        cmd_tx.sv     killed     bench
    end_any_byte     cmd_tx.sv     killed     bench
    end_no_frame     cmd_tx.sv     killed     bench
    late_release_off cmd_fifo.sv   killed     bench
    revision_zero    reg_file.sv   killed     bench
    revision_bit1    reg_file.sv   killed     bench
    
    16 of 16 mutants killed, 0 equivalent, 0 faults

Own checks and comparisons
--------------------------

The own checks of the ECO layout ran at each grade's period: the scan shift
through the 8 chains of 936 flops with 4 patterns and no mismatch, MBIST in 5,134
cycles from the start write with both seeded faults found and every macro enable
low over the guard cycles (and the unguarded copy failing), the reset X check
with all 118 gate enables known, the MBIST refusal and restart cases on the
patched RTL and the ECO netlist, the gate timing above, the layout figures, IR drop
and the pad-swap copy that must fail. ``check_floorplan.py`` passed on the ECO
DEF with the pad order. ``make eco-netlist-diff`` found 0 cells added, removed or
resized and 84 changed pins, ``make eco-masks`` 12 of 57 layers changed (Via1 to
Via4, Metal2 to Metal5 with their fill), ``make eco-cases`` the patched cases
regenerated exactly, and ``make eco-mutants`` 16 of 16 mutants killed.
``make eco-equiv``, run in the same clone after the sign-off, proved the ECO's
final netlist equal to the patched RTL (exit 0).

``make eco-lef`` compares the abstracts of 3.0 and 3.1, header lines aside, and
found them equal. The same comparison, run by hand on a copy of the 3.1 abstract
with the die size changed, reported the difference and failed.

Hand-off
--------

``make handoff`` built the 16 views of revision 3.1 from the ECO's final database in
``build/eco31/handoff``, and ``make handoff-sims`` passed 3 of 3 on its netlist.
The abstract equals release 3.0's (``make eco-lef``). The summary reads::

    Hand-off netlist simulations
    
    Netlist  build/eco31/handoff/baryte.v (hand-off netlist)
    SHA-256  b42b3cea6d6131f01497cea08773119bc670a1e75dacff0d3a47022898d7964c
    Result   3 passed, 0 failed
    
    Scan shift: PASS
      Chain  Length  Patterns  Compared  Mismatches  Unknown
