.. =============================================================================
.. 041-signoff-baryte-c.rst : first sign-off of Baryte-TRK-C and its hold erosion
.. =============================================================================

Run 041: first sign-off of Baryte-TRK-C
=======================================

The first layout of run 040 was signed off with ``make PART=baryte_c
signoff-grade GRADE=baryte_c`` (sign-off with ``-j 10``, then the own checks at
8.5 ns). The configuration ``signoff/baryte_c.toml`` includes the locked limits
of the part and the kit's extra DRC rules. It ended in SIGNOFF PASS with 29
checks passed (frozen, rebuilt, levels, faults and record not applicable) in
about 50 minutes, the DRC with the extra rules taking 45 of them::

    PASS  slack        75 of 75 items passed, 143 s
    PASS  lvs          27 of 27 items passed, 1355 s
    PASS  drc          3 of 3 items passed, 2716 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS baryte_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the run are given in the following table beside those of
Baryte-TRK at 117.6 MHz (run 032).

===============================  ======================================  ==============
Figure                           Baryte-TRK-C, first layout              Baryte-TRK 4.0
===============================  ======================================  ==============
Setup, every mode and corner     +1.163 ns, func and mbist, slow, lane   +1.063 ns
                                 ``u_metric.ring[9][1]`` to ``u_ctx0``
Hold, every mode and corner      +0.062 ns, fast, lane filter            +0.060 ns
                                 ``next_rate[6]`` to ``u_ctx2``
Burst                            5,274 cycles                            5,274 cycles
Burst power                      57.13 mW                                57.91 mW
Burst energy                     2,561 nJ over 44.8 us                   2,596 nJ
Drop at 1.25 x burst, VDD / VSS  0.661% / 0.345%                         0.517% / 0.430%
Cell area                        855,136 um2                             869,353 um2
Die area                         6,708,100 um2                           7,745,089 um2
Coverage, lines / branches       99.29% / 99.09%                         99.43% / 99.21%
Mutants                          29 of 30, 19 of 20                      29 of 30, 18 of 20
===============================  ======================================  ==============

The VDD drop at 1.25 times the burst power rises from 0.517% to 0.661% of the
2% limit. Its worst spot is a clock leaf buffer north of the lane, 599 um from
the nearest VDD pad.

The own checks passed 14 of 15. The figures check stopped at its start, because
it read the core from the rows through a function of the floorplan check that
had been replaced (run 040). It now takes the core from the floorplan stage's
report as well, and passes on this layout and on release 4.0's. It then put the
spare share at 1.50% of the cell area, on the lower edge of 2.0 +/- 0.5%, so the
spare grid was made finer for the release layout (run 040). The hold buffers
were 228, 39 of them on scan inputs, every class within its target (functional
137, SRAM inputs 20, from ports 33, between leaves 15, gated into ungated 16,
ungated into gated 7).

Hold erosion
------------

``make PART=baryte_c hold-erosion`` timed each repairing stage's database as the
stage saw it against the final layout on this run's fast parasitics. The worst
erosion of the ends that the stage saw below 0.3 ns is given in the following
table beside Baryte-TRK8's (run 036).

=========================  =============================  ===============================
Stage to sign-off          Baryte-TRK-C                   Baryte-TRK8, registers / SRAMs
=========================  =============================  ===============================
Clock tree estimate        122 ps, ``u_ctx2`` B_DIN[28]   48 / 113 ps
Global route               80 ps, ``u_ctx3`` B_DIN[10]    49 / 107 ps
Post-route                 35 ps, lane ``sample_q[13]``   44 / 50 ps
Routed to post-route       15 ps, ``u_win0`` A_DIN[26]    n/a
=========================  =============================  ===============================

As on the other parts, the SRAM data inputs erode more than the tree and
global-route margins of 0.05 ns, and the post-route stage, which repairs on the
routed extraction, covers them. From the post-route stage the worst erosion is
35 ps, within the floor of 0.045 ns at which that stage stops, so Baryte-TRK's
margins are kept for this part. The erosion was measured on the first layout;
the release layout differs from it in the spare grid only.
