.. =============================================================================
.. 005-first-signoff.rst : the first whole sign-off run
.. =============================================================================

Run 005: first whole sign-off
===============================

``make signoff`` ran on commit 0c0bf4f's layout (the RTL of 959838a) with
``signoff run signoff/baryte.toml -j 12 --record`` and then the project's own
checks. The sign-off ended in SIGNOFF FAIL with 28 checks passed and one
failed, drc. Its figures are in ``runs/signoff.csv``. The main ones are given in
the following table.

====================================  ==================================
Figure                                Value
====================================  ==================================
Setup slack, worst mode and corner    +0.328 ns (func, slow)
Hold slack (worst)                    +0.068 ns
Router violations, antenna            0, passed
Power over the burst                  75.9 mW
Static IR drop                        0.46% (limit 1.6%)
Mutants, coverage                     90% and 90%, 99.4% and 99.2%
LVS                                   26 of 26 items passed
DRC markers                           14, all fill density
====================================  ==================================

The own checks passed (scan shift, MBIST with and without a seeded fault, the
four-state reset run, the layout figures and the cell ceiling), except the
floorplan check, whose chain tracer did not yet pass the test-mode gates in front
of the scan outputs. That was fixed in the script, which then passed.

The DRC markers were::

    M2.j     Min. global Metal2 density 35.00%        33.6%
    M2Fil.h  800 um windows, Metal2 coverage 25.00%   3 windows, lowest 20.0%
    M3Fil.h  800 um windows, Metal3 coverage 25.00%   4 windows
    M4Fil.h  800 um windows, Metal4 coverage 25.00%   5 windows
    M5Fil.h  800 um windows, Metal5 coverage 25.00%   1 window

The windows all lie over the lane in the centre, where routing on Metal2 to
Metal4 leaves few gaps for fill that stands 1.0 um from wires. The fill was
changed to stand 0.5 um from wires (the rule is 0.42 um) and 0.6 um from other
fill, with the same 5 x 2 um and 1 x 1 um shapes on a closer pitch. The kit's
density deck alone, run on the new GDS, gave the figures in the following table.
The whole sign-off was not run again on it.

=================  =====================  ======================
Rule               Before                 After
=================  =====================  ======================
M2.j               33.6%                  34.5%
M2Fil.h            3 windows, 20.0%       2 windows, 22.1%
M3Fil.h            4 windows              1 window, 23.7%
M4Fil.h            5 windows              none
M5Fil.h            1 window               none
=================  =====================  ======================

Metal2 stays short by 0.5% of the die. The next step is fill on Metal2 over the
pad ring's free area and a finer shape between the lane's wires, or a floorplan
that spreads the lane; these remain open in ``signoff/pending``.

Second whole run
----------------

``make signoff`` then ran again on the GDS with the closer fill (commit 9f588c4),
with the density rules listed in ``signoff/pending``. It ended in SIGNOFF OPEN:
29 checks passed, and drc is open with 4 markers, all listed (M2.j, M2Fil.h in two
windows, M3Fil.h in one). The record check found every main figure within 2% of
``runs/signoff.csv``. The project's own checks, the cell ceiling and the
floorplan check passed.
