.. =============================================================================
.. 017-discriminator.rst : faster discriminator steps for 8.0 ns
.. =============================================================================

Run 017: faster discriminator steps
===================================

Run 015 left the discriminator's L4 and L5 as the only stages that miss 8.0 ns on
the release 1.0 layout. The twelve iterations take equal time, so the change went
into the iterations themselves. The RTL change is commit b74dd15.

1. Change
---------

L3 hands the discriminator its start vector. With the hypothesis set, the rotate
results are limited to -32767 before they are negated, which equals the clamp of
32768 to 32767 after the negation. One conditional negation then takes the vector
into the right half plane, and a flag records the half cycle that this adds to
the angle. L3 still registers ``signed_i`` for the metric.

L4, L5 and L6 run iterations 0 to 3, 4 to 7 and 8 to 11 as before, on ``x`` and
``y`` only. Each step records whether it turned up, and L6 forms the angle from
the twelve step signs and the half-cycle flag, so no angle is summed in L4 and L5.
Each step sums ``y`` only to the width of its range, which a sweep over every
start vector (``x`` from 0 to 32768, ``y`` from -32768 to 32768) found to shrink
from 17 bits to 8 bits before step 11, while ``x`` stays below 76,313.

A carry-select form of the steps, with both candidate sums and the direction as
the select, was tried first, written as a multiplexer and as an AND-OR of the two
sums. Synthesis folded both back into one adder-subtractor and gave netlists equal
to the plain form, so it gained nothing and was dropped. The narrowed steps are
what shortened the carry chains.

2. Proof
--------

``make lane-equiv`` turns every stage register of the release 1.0 and the new
``lane_rotate`` and ``lane_discrim`` into a wire, joins the two copies in a miter
over the samples, the table values and the hypothesis, and proves it unsatisfiable
with ABC's ``dprove``. ``signed_i`` and the phase error are equal for every input::

    lane-equiv: PASS, L2 to L6 equal release 4fd9aef for every input

The proof took 26 s. A copy with the hypothesis dropped from the negation's select
was proved different (``lane-equiv: FAIL, the miter is SATISFIABLE``), and four
more changed copies (an angle constant, the width of ``x``, a width of ``y``, the
clamp) were also found different during the work. The twelve bench runs pass on
the new RTL at 8.5 ns and at 8.0 ns.

3. Timing and area of the unit
------------------------------

``make unit-timing UNIT=lane_discrim`` synthesizes the module alone at 8.0 ns and
places it between scan flops at the slow corner, with 0.26 ns of uncertainty, 5%
derates, 0.38 ns of clock-to-output on the inputs and 0.34 ns of setup on the
outputs. The report gives the worst slack of each stage after placement and after
the placement stage's timing repair. ``UNIT_REV=4fd9aef`` takes release 1.0's
module. The results are given in the following table.

=====  ==================  ==================  ==================  ==================
Stage  1.0 placed          1.0 repaired        2.0 placed          2.0 repaired
=====  ==================  ==================  ==================  ==================
L3     +0.373 ns           +0.789 ns           +0.407 ns           +0.623 ns
L4     -0.031 ns           +0.358 ns           +0.015 ns           +0.398 ns
L5     -0.150 ns           +0.370 ns           +0.071 ns           +0.455 ns
L6     +0.058 ns           +0.402 ns           +0.247 ns           +0.504 ns
=====  ==================  ==================  ==================  ==================

At 8.0 ns the repair stops once a stage meets the clock, which hides part of the
difference. Aimed at 6.5 ns, the repaired slack of L4, L5 and L6 moved from
-0.664, -0.601 and -0.557 ns to -0.347, -0.339 and -0.236 ns, about 0.3 ns faster
per stage. The unit runs leave out clock skew and routed parasitics.

The area after scan swap is given in the following table.

================  ==============  ==============
Module            Release 1.0     Revision 2.0
================  ==============  ==============
``lane_discrim``  41,483 um2      25,549 um2
``lane_rotate``   46,160 um2      47,617 um2
Both              87,643 um2      73,166 um2
================  ==============  ==============

4. On the chip
--------------

The whole chip with the new lane, laid out at 8.0 ns as in run 016, gave the
following figures. The sign-off figures come from ``signoff run
signoff/baryte_125.toml --only slack``.

=============================================  ===============  ===============
Figure                                         Run 016          This run
=============================================  ===============  ===============
Standard cells at the floorplan, scan swapped  807,216 um2      787,510 um2
Utilization at the floorplan                   53.07%           52.58%
Sign-off setup at 8.0 ns (func, slow)          +0.455 ns        +0.530 ns
Sign-off hold (worst mode and corner)          +0.140 ns        +0.129 ns
Worst discriminator endpoint at 8.0 ns         +0.455 ns (L5)   +0.537 ns (L4)
=============================================  ===============  ===============

The discriminator no longer limits the chip. The closest endpoints are now the
read registers of the two-port SRAM ``u_ctx2`` (+0.530 ns), L4 (+0.537 ns), the
window SRAM address from ``lane_sched`` (+0.568 ns), the rate update in L8
(+0.597 ns) and the rotate multiplies in L2 (+0.615 ns).

The standard-cell area falls by 18,668 um2 against release 1.0's 806,178 um2, so
the budget of 824,930 um2 after scan swap holds with 37,420 um2 to spare.
Utilization stays inside the floorplan check's 53.0 +/- 0.5%, 0.08% above its
lower edge.
