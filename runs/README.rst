.. =============================================================================
.. README.rst : table of the runs
.. =============================================================================

Runs
====

Each run that decided something has a record beside this file. The table gives
the stage that each run reached and its main figures. Slack is setup slack of
``clk`` at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns uncertainty,
at 8.5 ns up to run 014 and at 8.0 ns from run 015 on, unless the record says
otherwise. Runs 021, 022, 025, 029 and 036 give the flow's slack after the repair
stage or the ECO, with its own extraction, and runs 037, 038, 041 and 042 the
derivatives' sign-off slack at their 8.5 ns, and run 040 the flow's slack of
Baryte-TRK-C's release layout. Runs 045 and 046 give the worst of the three
parts at 8.5 ns (Baryte-TRK8's slack, Baryte-TRK-C's cell area). A cell area marked (plan) is that of the standard cells after scan swap
at the floorplan, the others that of every placed standard cell.

===  ==============================  ================  ========  ========  ======  ========  ===  ===============
Run  Record                          Stage             WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Cell area (um2)
===  ==============================  ================  ========  ========  ======  ========  ===  ===============
001  001-survivor-count.rst          synthesis         n/a       n/a       n/a     n/a       n/a  n/a
002  002-trial-placement.rst         placement         0.000     0.000     n/a     n/a       n/a  805,220 (cells)
003  003-mutants-coverage.rst        bench             n/a       n/a       n/a     n/a       n/a  n/a
004  004-clock-tree-to-gds.rst       GDS               +0.372    0.000     +0.081  0         0    916,522 (cells)
005  005-first-signoff.rst           sign-off          +0.328    0.000     +0.068  0         14   933,473 (cells)
006  006-capture-mode.rst            sign-off, timing  +0.328    0.000     +0.068  0         n/a  933,473 (cells)
007  007-eco-stage.rst               ECO, timing       +0.328    0.000     +0.139  0         0    936,762 (cells)
008  008-equivalence-exception.rst   sign-off, rtl     n/a       n/a       n/a     n/a       n/a  n/a
009  009-test-gaps.rst               bench, mutants    n/a       n/a       n/a     n/a       n/a  n/a
010  010-closure-signoff.rst         sign-off          +0.328    0.000     +0.139  0         0    936,762 (cells)
011  011-release.rst                 release, views    +0.328    0.000     +0.139  0         0    936,762 (cells)
012  012-rtl-check-x-inputs.rst      sign-off, rtl     n/a       n/a       n/a     n/a       n/a  n/a
013  013-metal-eco.rst               ECO, sign-off     +0.328    0.000     +0.139  0         0    936,762 (cells)
014  014-release-1.1.rst             release, views    +0.328    0.000     +0.139  0         0    936,762 (cells)
015  015-release-1.0-at-8ns.rst      timing at 8.0 ns  -0.172    -2.247    n/a     n/a       n/a  936,762 (cells)
016  016-unchanged-rtl-at-8ns.rst    sign-off, slack   +0.455    0.000     +0.140  0         n/a  807,216 (plan)
017  017-discriminator.rst           unit, sign-off    +0.530    0.000     +0.129  0         n/a  787,509 (plan)
018  018-layout-2.0.rst              sign-off          +0.530    0.000     +0.129  0         0    911,952 (cells)
019  019-release-2.0.rst             release, views    +0.530    0.000     +0.129  0         0    911,952 (cells)
020  020-power-breakdown-2.0.rst     power, banks      n/a       n/a       n/a     n/a       n/a  n/a
021  021-gated-layout.rst            GDS, power        +0.215    0.000     +0.127  0         n/a  732,921 (plan)
022  022-core-and-clock-tree.rst     GDS, power        +0.383    0.000     +0.141  0         n/a  732,921 (plan)
023  023-release-3.0.rst             release, views    +0.537    0.000     +0.139  0         0    880,746 (cells)
024  024-eco31-count.rst             netlist count     n/a       n/a       n/a     n/a       n/a  n/a
025  025-eco31-stage.rst             ECO, equivalence  +0.383    0.000     +0.141  0         0    880,746 (cells)
026  026-release-3.1.rst             release, views    +0.537    0.000     +0.136  0         0    880,746 (cells)
027  027-read-pointer-assertion.rst  bench             n/a       n/a       n/a     n/a       n/a  n/a
028  028-hold-buffers-3.0.rst        netlist, timing   n/a       n/a       +0.139  n/a       n/a  880,746 (cells)
029  029-hold-flow-trials.rst        ECO stage         +0.190    0.000     +0.069  0         0    n/a
030  030-layout-4.0.rst              GDS, timing       +0.563    0.000     +0.060  0         n/a  869,353 (cells)
031  031-full-drc-deck.rst           sign-off, drc     n/a       n/a       n/a     n/a       0    n/a
032  032-release-4.0.rst             release, views    +0.563    0.000     +0.060  0         0    869,353 (cells)
033  033-scan-wire-power.rst         power, scan       n/a       n/a       n/a     n/a       n/a  869,353 (cells)
034  034-synthesis-at-8.rst          synthesis         n/a       n/a       n/a     n/a       n/a  n/a
035  035-model-cases-at-8.rst        model, bench      n/a       n/a       n/a     n/a       n/a  n/a
036  036-layout-baryte8.rst          GDS, erosion      +0.193    0.000     +0.066  0         n/a  758,742 (plan)
037  037-signoff-baryte8.rst         sign-off, 8.5 ns  +0.755    0.000     +0.040  0         0    890,705 (cells)
038  038-release-5.0.rst             release, views    +0.755    0.000     +0.040  0         0    890,705 (cells)
039  039-synthesis-baryte-c.rst      synthesis         n/a       n/a       n/a     n/a       n/a  n/a
040  040-layout-baryte-c.rst         GDS, floorplan    +0.224    0.000     +0.067  0         0    728,518 (plan)
041  041-signoff-baryte-c.rst        sign-off, 8.5 ns  +1.163    0.000     +0.062  0         0    855,136 (cells)
042  042-release-6.0.rst             release, views    +1.013    0.000     +0.059  0         0    855,018 (cells)
043  043-walk-coverage.rst           bench, erosion    n/a       n/a       n/a     n/a       n/a  n/a
044  044-release-6.1.rst             release, views    +1.013    0.000     +0.059  0         0    855,018 (cells)
045  045-spi-reset-scan-en.rst       timing, 8.5 ns    +0.810    0.000     +0.056  0         n/a  n/a
046  046-release-7.0.rst             release, views    +0.810    0.000     +0.056  0         0    856,232 (cells)
===  ==============================  ================  ========  ========  ======  ========  ===  ===============
