.. =============================================================================
.. 021-gated-layout.rst : first layout of the clock-gated RTL
.. =============================================================================

Run 021: first layout of the clock-gated RTL
============================================

The revision 3.0 RTL (commit 3540dbe: 117 new clock gates, hold multiplexers of
the gated banks removed) was synthesized and laid out with the unchanged flow,
still on release 1.0's core outline, from synthesis to the merged GDS with 8
threads, and its burst power was taken by the sign-off's power check alone
(``signoff run signoff/baryte_125.toml --only power``). The run decided two
things: the gating reaches the power limit with room to spare, and the core must
be resized.

1. Power
--------

The sign-off power of release 2.0 (run 019) and of this layout are given in the
following table, in mW over the burst at 125 MHz.

======================  ===========  ========  ========
Group                   Release 2.0  Run 021   Change
======================  ===========  ========  ========
Total                   78.45        61.81     -16.64
Registers               41.64        28.30     -13.34
Clock network           14.41        11.24     -3.17
Combinational           8.69         8.56      -0.13
SRAMs                   2.80         2.80      0.00
Pads                    10.91        10.91     0.00
Internal                55.58        41.49     -14.09
Switching               22.80        20.26     -2.54
======================  ===========  ========  ========

The saving, 16.6 mW, is close to the 15.9 mW that the ranked work list estimated
(run 020). The registers saved less than the estimate and the clock network saved
3.2 mW that the estimate left out, since a gate's subtree stops with it.

2. Area and timing
------------------

Synthesis gave 33,135 logic cells against release 2.0's 39,065, and the standard
cells after scan swap came to 732,921 um2, 51.24% of the release 1.0 core, below
the floorplan check's lower edge of 52.5% (784,189 um2). The layout's flow
figures are given in the following table (slow corner unless noted).

==========================================  ========================================
Figure                                      Value
==========================================  ========================================
Setup after placement                       +0.255 ns
Setup, hold after the tree                  +0.578 ns, +0.149 ns
Setup after global route                    +0.501 ns
Global route overflow                       none, 13 edges over their adjusted share
Setup after the repair stage                +0.215 ns
Hold after the repair stage (fast)          +0.127 ns
==========================================  ========================================

The register skew after the tree rose from release 2.0's 0.11 ns to 0.27 ns at
the slow corner, since the gated branches were built with larger buffers than
their few sinks need (run 022).

3. Outcome
----------

The core was resized as the specification (section 10.5) states, and the
floorplan check now holds a core sized by release 1.0's rule and centred in the
unchanged die (run 022). Nothing was signed off on this layout.
