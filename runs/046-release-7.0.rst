.. =============================================================================
.. 046-release-7.0.rst : clean-checkout sign-off and release runs of 7.0
.. =============================================================================

Run 046: release 7.0, new layouts of the three parts
====================================================

Release 7.0 is the design of commit 8a65848 (the SPI shift logic released
through a synchronizer on ``clk``, ``spi_cs_n`` sampled there alone, ``scan_en``
timed in ``shift``; run 045) with the extra bench of the 125 MHz grade mended in
commit 9610a7d and the records of this run committed in a051f18. No RTL,
constraint, flow script or setting differs between 8a65848 and a051f18.

1. make signoff from a clean checkout
-------------------------------------

A fresh clone of 8a65848 with ``build/`` a link to an empty folder ran ``make
signoff SIGNOFF_RECORD="baryte_c baryte8 baryte baryte_125"`` as one command,
from 09:06:53 to 11:16:31 (2 h 10 min). It built the three layouts (the
synthesized netlists, final netlists and final DEFs came out byte for byte
those of run 045), passed the floorplan check on each, and ran the four
configurations two at a time, each followed by its own checks. It ended with
exit 2, as given in the following table.

=================  ===========================================  ===========  ===========
Configuration      Verdict                                      Own checks   Time
=================  ===========================================  ===========  ===========
``baryte_c``       SIGNOFF PASS, 29 checks, extra DRC rules on  20 of 20     56 min
``baryte8``        SIGNOFF PASS, 29 checks, extra DRC rules on  20 of 20     59 min
``baryte``         SIGNOFF PASS, 29 checks, extra DRC rules on  18 of 18     56 min
``baryte_125``     SIGNOFF FAIL, 27 checks, coverage, mutants   18 of 18     56 min
=================  ===========================================  ===========  ===========

The 125 MHz grade's configuration gave the SPI reset bench two plusargs
entries, which the command takes as two runs, so the second ran without an
expected ID::

    ERROR coverage     1 of 2 items passed, 91 s
            error run: run period_ns=8.0 of spi_reset_tb does not pass: BENCH FAIL, after: spi_reset: no +id=HEX given, the ID has no expected value
    ERROR mutants      0 of 1 items passed, 179 s

The command gives every run the grade's ``clk`` period by itself, so commit
9610a7d keeps the ID alone. The coverage check of that configuration then passed
in the working tree (99.4% of lines, 99.3% of branches). The records of all four
configurations, written by this run (the 125 MHz grade's failure touched only
coverage and mutants, which the record does not hold), were committed in
a051f18, and the clean clone was brought to that commit.

At a051f18 the same clone ran the 125 MHz grade again, ``make PART=baryte
signoff-grade GRADE=baryte_125`` (sign-off and own checks, no record), from
11:18 to 12:20: SIGNOFF PASS, 30 checks, the record check finding its 18
figures within 2% of the committed record, coverage 99.43% of lines and 99.34%
of branches, mutants 29 of 30 and 18 of 20, own checks 18 of 18. The other three
configurations read no file that changed between 8a65848 and a051f18.

2. Release runs
---------------

In the same clone at a051f18, ``signoff run signoff/NAME.toml --release``, each
with its own ``--out``, at most two at a time beside the 125 MHz grade's run,
gave the results of the following table. Each leaves the kit's extra DRC rules
out by the command's rule for over 10,000 cells (591 rules); they passed in the
ordinary runs above.

==============  ============================================  ================
Configuration   Verdict                                       Time
==============  ============================================  ================
``baryte_c``    SIGNOFF PASS, 30 checks, record 18 of 18      11:18 to 11:43
``baryte8``     SIGNOFF PASS, 30 checks, record 18 of 18      11:43 to 12:06
``baryte``      SIGNOFF PASS, 30 checks, record 18 of 18      12:08 to 12:32
``baryte_125``  SIGNOFF PASS, 30 checks, record 18 of 18      12:15 to 12:38
==============  ============================================  ================

Nothing was open in any of them. ``signoff lock`` passes, ``tb/pending`` holds
no open row, and ``signoff/pending`` has no entry.

3. Figures
----------

The sign-off figures of the three parts at 8.5 ns (and of the 125 MHz grade) are
given in the following table, against the releases that the layouts replace.

=============================  =============  =============  =============  =============  ================================
Figure                         TRK 125 MHz    TRK 117.6      TRK8           TRK-C          4.0 / 5.0 / 6.0
=============================  =============  =============  =============  =============  ================================
Setup (ns)                     +0.611         +1.111         +0.810         +1.166         +0.563, +1.063 / +0.755 / +1.013
Hold (ns)                      +0.062         +0.062         +0.056         +0.062         +0.060 / +0.040 / +0.059
Burst power (mW)               60.98          57.98          58.15          57.60          60.90, 57.91 / 58.42 / 57.40
Drop at 1.25 x burst, VDD/VSS  0.533/0.406%   0.503/0.383%   0.454/0.402%   0.760/0.347%   see README
Cells (``synth_cells``)        34,484         34,484         36,355         34,450         34,686 / 36,568 / 34,555
Cell area (um2)                869,876        869,876        889,332        856,232        869,353 / 890,705 / 855,018
Hold buffers (on scan inputs)  351 (42)       351 (42)       374 (39)       253 (43)       359 (35) / 378 (40) / 222 (39)
Per-gate latency, slow/fast    +0.136/+0.052  +0.136/+0.052  +0.106/+0.064  +0.097/+0.058  see README
Lines / branches covered       99.43/99.34%   99.43/99.21%   99.57/99.47%   99.30/99.09%   unchanged
Mutants (of 30 / of 20)        29 / 18        29 / 18        28 / 18        29 / 19        unchanged
LVS items                      26 of 26       26 of 26       26 of 26       27 of 27       the same
=============================  =============  =============  =============  =============  ================================

The worst setup paths are those of the lane and selection (scheduler
``tag_channel[0][4]`` to ``next_trace[24][0]`` on Baryte-TRK, discriminator on the
derivatives). The worst hold paths are the SPI read toggle into its synchronizer
(Baryte-TRK, shift and capture), a command FIFO register into a gain register's
scan data input (Baryte-TRK8) and the window buffer into ``u_win1``'s data input
(Baryte-TRK-C). The shift mode, which now times the capture paths beside the
chains and ``scan_en``, shows no worse slack than capture in any part, and the
clocks check passed with every scan register on ``scan_en``'s path. Synthesis
gives 100 to 213 fewer cells than for release 6.1 on each part although four
registers were added; the logic of the other units is unchanged and was not
compared cell by cell.

4. Hold erosion
---------------

``make PART=NAME hold-erosion`` in the clean clone measured each repairing
stage's endpoint hold slack against the final layout on sign-off's fast
parasitics. The make target reports the ends that the stage saw below 0.3 ns;
``scripts/hold_drift.py --near 0.2`` gave the population of the specification's
rule (section 15.4). The worst erosion of each stage is given in the following
table.

==============  ===================  ===================  ===================  =============  =========
Part            Tree (0.3 / 0.2)     Global route         Post-route stage     Routed to      Floor
==============  ===================  ===================  ===================  =============  =========
Baryte-TRK      139 / 101 ps         122 / 64 ps          54 / 49 ps           0.8 ps         0.045 ns
Baryte-TRK8     110 / 73 ps          55 / 55 ps           48 / 48 ps           0.4 ps         0.055 ns
Baryte-TRK-C    127 / 70 ps          81 / 61 ps           49 / 44 ps           8.6 ps         0.045 ns
==============  ===================  ===================  ===================  =============  =========

The tree and global-route figures lie above their 0.05 ns margins at the SRAM
data inputs, as on every layout since release 4.0, and the later repairs cover
them. On Baryte-TRK-C the post-route erosion over the rule's population, 44 ps,
stays within the floor; on Baryte-TRK it is 49 ps, at the scan data input of
``reg_file.bad_frames[11]`` (54 ps over the ends below 0.3 ns, at
``u_ctx0`` B_DIN[19]), 4 ps above the floor. The rule therefore does not hold
for Baryte-TRK's 7.0 layout. No end is short of hold at sign-off (worst
+0.062 ns in both grades), and the layout was not changed; the floor is to be
raised to 0.055 ns, as Baryte-TRK8's was, at the part's next layout.

5. Layout reach
---------------

``make layout-reach`` on the final DEFs gave the scan wire and the lane's
distance to each SRAM's pin edge (east-west along Metal5, total), as given in
the following table.

==============  =========  ====================================================================================
Part            Scan wire  ``u_win0``, ``u_win1``, ``u_ctx0`` to ``u_ctx4`` (um)
==============  =========  ====================================================================================
Baryte-TRK      293.4 mm   381/1,469; 34/1,122; 480/966; 0/486; 133/259; 133/147; 133/627
Baryte-TRK8     322.2 mm   326/1,408; 101/1,184; 425/927; 0/502; 200/343; 200/203; 200/677
Baryte-TRK-C    288.5 mm   139/1,127; 80/1,069; 220/691; 0/471; 162/293; 162/171; 162/485
==============  =========  ====================================================================================

6. Hand-off
-----------

In the same clone, during and after the release runs: ``make handoff`` built 16,
14 and 14 views; ``make abstract-pins`` and ``make PART=baryte8 abstract-pins``
found 49 pins equal to release 3.0's; ``make PART=baryte_c pad-ring`` found the
65 pads and 49 pins equal to the derived table; ``make PART=NAME handoff-sims``
passed 3 of 3 on each part; ``make PART=NAME handoff-xsim`` passed 15, 15 and 19
of 15, 15 and 19 cases (Baryte-TRK-C 141 s, Baryte-TRK8 193 s, Baryte-TRK 265 s);
``make pad-order`` for Baryte-TRK and Baryte-TRK-C left both pad order
documents unchanged. The layout pictures of the README were reduced from the
flow's final pictures of this clone by ``convert build/PART/final/PART.png
-resize 640x640 -colors 256 PNG8:doc/layout_PART.png``.

CI (``.ci/run`` in a fresh clone of 1c0bc74 with an empty HOME) passed 38 of 38
steps in 1,605 s, with this run's sign-off going on beside it, and again at
dfef0c0, the commit that holds this record's first form, in 753 s.

7. Not checked
--------------

The ``make signoff`` command was not run whole at a051f18; its result there
rests on the whole run at 8a65848 for three configurations and on the 125 MHz
grade's run at a051f18. The release runs leave out the kit's extra DRC rules by
the command's rule for over 10,000 cells; they passed in the ordinary runs. The
clear-to-output arcs from ``spi_release`` into the SPI write holding register's
enable are not timed (run 045). Baryte-TRK's post-route hold erosion exceeds its
floor by 4 ps (section 4), and its layout was not changed for it.
