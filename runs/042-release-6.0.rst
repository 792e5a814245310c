.. =============================================================================
.. 042-release-6.0.rst : clean-checkout sign-off of release 6.0
.. =============================================================================

Run 042: release 6.0
====================

Commit a2e1634 was cloned into a fresh folder with an empty build folder, and
``make signoff SIGNOFF_RECORD=baryte_c`` was run whole, as one command. It
synthesized and laid out Baryte-TRK, Baryte-TRK8 and Baryte-TRK-C, passed the
floorplan check on each, and ran the four sign-off configurations two at a
time, Baryte-TRK-C beside Baryte-TRK8 and then Baryte-TRK beside its 125 MHz
grade, each followed by its own checks. It ended with exit 0 after 2 hours 2 minutes, as given in the following table.

=================  ========  ========  =========  ======================  ============
Configuration      Start     End       Checks     Verdict                 Own checks
=================  ========  ========  =========  ======================  ============
``baryte_c``       16:36     17:29     29         SIGNOFF PASS            15 of 15
``baryte8``        16:36     17:34     30         SIGNOFF PASS            15 of 15
``baryte``         17:29     18:22     30         SIGNOFF PASS            11 of 11
``baryte_125``     17:34     18:24     30         SIGNOFF PASS            11 of 11
=================  ========  ========  =========  ======================  ============

Baryte-TRK-C's sign-off ran the kit's extra DRC rules (863 rules, 49 minutes of
its 53), and its record was written, not compared, since the part had none. The
record was committed (5199ef7). The other three configurations compared their
figures with the record of release 5.0 and found them within 2%.

1. Baryte-TRK and Baryte-TRK8 from main
---------------------------------------

The synthesized netlists and final DEFs of Baryte-TRK and Baryte-TRK8 built in
this run are byte for byte those of release 5.0's clean build (run 038). Their
sign-off figures are those of releases 4.0 and 5.0: Baryte-TRK8 setup +0.755 ns,
hold +0.040 ns, 58.42 mW. Their GDS files hold the same 15,735,691 and 15,920,510 records as release 5.0's, apart from the dates.

2. Baryte-TRK-C
---------------

The part's figures are given in specification section 17.7 and in the README's
targets. Its worst setup is +1.013 ns in func and mbist at the slow corner, from
the discriminator's ``y_l4[0]`` to ``y_l5[10]``, and its worst hold +0.059 ns in
shift and capture at the fast corner, from the command FIFO's
``g_entry[1].word[69]`` to its ``read_data[69]`` (+0.068 ns in func and mbist,
into ``u_ctx2``). The burst takes 5,274 cycles and draws 57.40 mW at the typical
corner, 2,573 nJ over 44.8 us. The static drop at 1.25 times that power is 0.616%
on VDD and 0.333% on VSS. The final netlist holds 222 hold buffers, 39 of them
on scan inputs, each class within its target, and 49 spare groups (2.06%, no
register farther than 188 um). The mutants caught were 29 of 30 and 19 of 20;
the survivors are the metric clamp's compare bit and the MBIST wait count during
the march, two of release 1.0's three kinds. Coverage was 99.29% of lines and
99.09% of branches. The own checks passed 15 of 15: scan shift, the five MBIST
runs, the guard and its failing copy, the reset X check, the MBIST cases,
gating timing, figures, IR figures, the swapped-pad copy, hold buffers, gate
latency, memory reach and its failing judge, the ID's failing build, and the pad
ring with its failing copies.

3. Release run and views
------------------------

The record commit 5199ef7 was checked out in the same clone, and ``signoff run
signoff/baryte_c.toml --release`` ended in SIGNOFF PASS in 19 minutes, with 30
checks passed and nothing open. The record check found all 18 figures within 2%
of ``runs/signoff.csv``. The DRC ran 591 rules, since the command leaves the
kit's extra rules out of a release run of over 10,000 cells. They passed in the
ordinary run above. Beside it, ``make handoff`` built 16 views of Baryte-TRK, 14
of Baryte-TRK8 and 14 of Baryte-TRK-C, ``make PART=baryte_c pad-ring`` passed on
the final DEF and the abstract (65 pads, 49 pins), ``make PART=baryte_c
handoff-sims`` passed 3 of 3 on the hand-off netlist, and ``make PART=baryte_c
handoff-xsim`` passed errors, random and overrun after an MBIST run, which
``handoff-xsim-bad`` saw fail without it.
