.. =============================================================================
.. 038-release-5.0.rst : clean-checkout sign-off of release 5.0
.. =============================================================================

Run 038: clean-checkout sign-off of release 5.0
===============================================

Commit 34f3fba was cloned into an empty folder with an empty build folder beside
it. Both parts' layouts were built (``make PART=baryte8 final`` and ``make
final``) and the floorplan check passed on each. The grade targets that ``make
signoff`` runs one after another were then started two at a time by hand, to fit
the session: ``make PART=baryte8 signoff-grade GRADE=baryte8 SIGNOFF_RECORD=baryte8``
beside ``make signoff-grade GRADE=baryte`` and then ``GRADE=baryte_125``, each with
``SIGNOFF_ARGS=-j 7``. Three grades side by side in an earlier clean run (commit
7529fab) had run the machine out of memory, which killed the derivative's run
after its two Baryte-TRK grades had passed; two side by side peaked at 33 of the
47 GB. ``make signoff`` itself was not run whole at 34f3fba.

1. Same layouts as release 4.0
------------------------------

Baryte-TRK's synthesized netlist and final DEF built from 34f3fba are byte for
byte those of the clean build of 9d8c19d (run 032). Its GDS has the same records
apart from the dates of the library and its cells (15,735,691 records). The
derivative's final DEF equals that of run 036.

2. Verdicts
-----------

The verdicts are given in the following table.

==============  ===================  ==========  ==============================
Configuration   Verdict              Own checks  Time
==============  ===================  ==========  ==============================
``baryte8``     SIGNOFF PASS, 29     13 of 13    10:46 to 11:50, with its layout
``baryte``      SIGNOFF PASS, 30     11 of 11    10:46 to 11:45, with its layout
``baryte_125``  SIGNOFF PASS, 30     11 of 11    11:45 to 12:36
==============  ===================  ==========  ==============================

The derivative's run recorded its figures (``SIGNOFF_RECORD=baryte8``), so its
record check was not applicable; the record was committed as 3fb2ec1. The release
run ``signoff run signoff/baryte8.toml --release -j 6`` in the same clone, with
that record, gave SIGNOFF PASS with 30 checks and nothing open, the record check finding all 18
figures within 2%. As for every run of over 10,000 cells it left the
kit's extra DRC rules out; the whole run above passed DRC with them (863 rules).

3. Baryte-TRK8 figures
----------------------

The derivative's figures are those of run 037, with the changed ``reset_core_s8``:
setup +0.755 ns and hold +0.040 ns at 8.5 ns, burst 10,474 cycles, burst power
58.42 mW over 89,031 ns (5,201 nJ), drop 0.462% on VDD and 0.323% on VSS at burst
power (0.578% and 0.404% at 1.25 times), cell area 890,705 um2, 36,568 cells by
the size check, coverage 99.57% of lines and 99.47% of branches, and mutants 28 of
30 and 18 of 20. The survivors are the lost reset of ``bank_take`` (run 037) and
three of release 1.0's kinds (the metric clamp's compare bit, an MBIST read enable
and the MBIST wait count).

The derivative's own checks were scan shift through the eight chains, MBIST with a
seeded fault in each macro type, the guard check's failing copy, the reset run,
the MBIST refusal and restart cases, gate enables and SRAM input hold, layout
figures, IR figures at 1.25 times the burst power, the floorplan check's failing
copy, hold buffers by class (378), per-gate latency and the hazard monitor with its
failing logs. ``make PART=baryte8 handoff-part`` then built its 14 views,
``make PART=baryte8 abstract-pins`` found the abstract's 49 pins equal to release
3.0's, and ``make PART=baryte8 handoff-sims`` passed 3 of 3 (scan, MBIST, reset) on
the hand-off netlist.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 22 of 22 steps at
commit 3fb2ec1, the derivative's synthesis, placement, floorplan check, early
sign-off and bench among them, in about 11 minutes beside the last sign-off grade.
