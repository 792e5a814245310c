.. =============================================================================
.. 044-release-6.1.rst : clean-checkout sign-off and release runs of release 6.1
.. =============================================================================

Run 044: release 6.1
====================

Commit 7784a3f was cloned into a fresh folder with an empty build folder, and
``make signoff SIGNOFF_RECORD="baryte_c baryte8 baryte baryte_125"`` was run
whole, as one command. It synthesized and laid out Baryte-TRK, Baryte-TRK8 and
Baryte-TRK-C, passed the floorplan check on each, and ran the four sign-off
configurations two at a time, each followed by its own checks. It ended with
exit 0 after 2 hours 8 minutes, as given in the following table.

=================  ========  ========  ======  ============  ============
Configuration      Start     End       Checks  Verdict       Own checks
=================  ========  ========  ======  ============  ============
``baryte_c``       21:13     22:08     29      SIGNOFF PASS  17 of 17
``baryte8``        21:13     22:13     29      SIGNOFF PASS  17 of 17
``baryte``         22:08     23:02     29      SIGNOFF PASS  15 of 15
``baryte_125``     22:13     23:07     29      SIGNOFF PASS  15 of 15
=================  ========  ========  ======  ============  ============

Each configuration wrote its record (16 figures, the record check not
applicable as it writes), and ``runs/signoff.csv`` came out equal to the
committed file, so the records of releases 4.0, 5.0 and 6.0 stand as committed
and no record commit was needed. Every configuration ran the kit's extra DRC
rules (863 rules).

1. Netlists and layouts equal to release 6.0
--------------------------------------------

The synthesized netlists, final netlists and final DEFs of the three parts built
in this run are byte for byte those of release 6.0's clean build (run 042,
commit a2e1634), as ``cmp`` found. Their SHA-256 sums are given below.

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``baryte/synth/baryte.v``          83739710575908a1fbc8d6205366de6b460b9dc4753db5b439d0620f2b833fa3
``baryte8/synth/baryte8.v``        e96abb58e5ba3e055ceec530fc77a8d71076911830ed2afc505ef07d6c5cff4d
``baryte_c/synth/baryte_c.v``      be843a762dc9af4582c9cd84a8ee126b6b42dbce538d178695c8c9a77be6d853
``baryte/final/baryte.def``        71658aab59ecdb9835ed5c96af8c9765298e31ec04a3df17df4a95e85889da34
``baryte8/final/baryte8.def``      9be70f865a716f27ccc88e2de91220cd2228956dc7f54f007a8ada05cc1a8ea4
``baryte_c/final/baryte_c.def``    c3a0eac6d4329ff851191ab42dee185088270e7185853320f6a6c3a2aaf7a245
=================================  ================================================================

2. Figures
----------

The sign-off figures equal those of releases 4.0, 5.0 and 6.0, as given in the
following table.

================  ========  =======  ========  ===========  ======  ===============  ===============
Configuration     Setup     Hold     Power     Cell area    Cells   Mutants          Coverage
                  (ns)      (ns)     (mW)      (um2)                all, control     lines, branches
================  ========  =======  ========  ===========  ======  ===============  ===============
``baryte_c``      +1.013    +0.059   57.40     855,018      34,555  29/30, 19/20     99.29%, 99.09%
``baryte8``       +0.755    +0.040   58.42     890,705      36,568  28/30, 18/20     99.57%, 99.47%
``baryte``        +1.063    +0.060   57.91     869,353      34,686  29/30, 18/20     99.43%, 99.21%
``baryte_125``    +0.563    +0.060   60.90     869,353      34,686  29/30, 18/20     99.43%, 99.34%
================  ========  =======  ========  ===========  ======  ===============  ===============

The mutant and coverage runs take the walk case as an extra bench. The draws and
survivors are those of the earlier releases, and no mutant of the walk survives.

3. Own checks with the walk
---------------------------

Each grade's own checks ran ``walks`` (RTL) and ``walks-netlist`` (synthesized
and final netlist), which passed with the counts of run 043 equal to the
model's, and ``bench-extra`` with the walk case on the RTL and the final netlist.
Baryte-TRK's two grades also ran ``walks-bad``, in which the judge failed on the
model's counts over release 6.0's 14 cases (index 3 at zero at the start, inside
and at the last step) and on the monitor's counts of ``coast`` (the same, and no
walk starting at index 2), and ``walks-copy-bad``, in which ``walk`` and
``walk_s8`` failed on the copy whose walk takes nibble 0 for the highest index.
``make PART=baryte_c hold-erosion`` in the same clone gave the figures of run 043
(176, 89, 38 and 9 ps).

4. Release runs
---------------

With the records equal to those committed, ``signoff run signoff/NAME.toml
--release -j 7 --out build/release/NAME`` ran in the same clone for each of the
four configurations, two at a time, as given in the following table.

=================  ===========  ======  ============  ====================  ===========
Configuration      Time         Checks  Verdict       Record                DRC rules
=================  ===========  ======  ============  ====================  ===========
``baryte_c``       20 min       30      SIGNOFF PASS  18 of 18 within 2%    591
``baryte8``        23 min       30      SIGNOFF PASS  18 of 18 within 2%    591
``baryte``         28 min       30      SIGNOFF PASS  18 of 18 within 2%    591
``baryte_125``     28 min       30      SIGNOFF PASS  18 of 18 within 2%    591
=================  ===========  ======  ============  ====================  ===========

Each passed with nothing open and no check left out. The release runs leave the
kit's extra DRC rules out by the command's rule for over 10,000 cells; they
passed in the ordinary runs above. At a release the coverage and mutant checks
take the part's own bench alone, without the extra bench, and gave the figures
of the table in section 2.

5. Hand-off
-----------

In the same clone ``make handoff`` built the views of the three parts from their
final databases (16, 14 and 14 views) in about a minute, ``make PART=baryte_c
pad-ring`` held Baryte-TRK-C's 65 pads and 49 abstract pins to its derived
table, and ``make PART=NAME handoff-sims`` passed 3 of 3 (scan shift, MBIST,
reset X check) on each part's hand-off netlist. ``make PART=NAME handoff-xsim``
ran every case of each part on its hand-off netlist in four states behind an
MBIST run: Baryte-TRK 19 of 19 (292 s), Baryte-TRK8 15 of 15 (239 s),
Baryte-TRK-C 15 of 15 (195 s), each case with every command, no error and no
unknown window read, as in run 043 (integration notes, section 8.1).
