.. =============================================================================
.. 029-hold-flow-trials.rst : hold repair, scan order and margins on 3.0
.. =============================================================================

Run 029: hold repair, scan order and margins on the 3.0 netlist
===============================================================

Five layouts of the release 3.0 synthesis (clean run of commit d2f1633) were taken
to the final database with 4 threads each, so that each change of the flow is
judged on the netlist of run 028. Hold buffers are counted by
``scripts/hold_buffers.py`` on each final netlist, and the scan wire is the sum of
the Manhattan distances between consecutive links of the eight chains
(``scripts/scan_wire.py``). Slack is the flow's own, after the post-route stage,
with its extraction.

1. Trials
---------

The trials add one change each, as given in the following table.

=====  ========================================================================
Trial  Flow
=====  ========================================================================
r1     Release 3.0's flow, every hold repair of missed ends only
r2     r1, chains grouped by clock gate at the first stitch
r3     r2, margins 0.05 ns at the tree and global route, 0.065 ns after routing
       with a floor of 0.045 ns after the reroute (specification, section 15.4)
r4     r3, chains stitched again after the tree with each leaf cluster's
       registers together and each gated run entered at its earliest leaf
r5     r3, stitched again after the tree with only each run's earliest leaf
       moved to its start and its latest leaf to its end
=====  ========================================================================

2. Figures
----------

The figures of the trials, with release 3.0's, are given in the following table.

===============================  =======  =======  =======  =======  =======  =======
Figure                           3.0      r1       r2       r3       r4       r5
===============================  =======  =======  =======  =======  =======  =======
Entries into gated banks         2,487    2,487    205      205      205      205
Hold buffers                     2,165    550      431      343      336      345
Driving a scan input (run 022)   1,513    110      49       37       36       42
Scan, ungated into gated         132      17       8        6        2        2
Scan, gated into ungated         104      39       15       15       16       14
Scan, between two gates          1,267    88       4        4        4        4
Scan, between leaves             68       15       31       23       29       40
Scan, from a port                62       41       40       38       37       35
SRAM inputs                      126      70       65       34       31       31
Functional                       392      280      268      223      217      219
Hold buffer area (um2)           20,120   7,880    5,808    4,864    4,801    4,893
Scan wire (mm)                   235.3    235.3    314.0    314.0    330.0    344.7
Setup, slow (ns)                 +0.386   +0.365   +0.188   +0.190   +0.161   +0.175
Hold, fast (ns)                  +0.141   +0.120   +0.120   +0.069   +0.068   +0.070
===============================  =======  =======  =======  =======  =======  =======

Repair of missed ends only took 1,615 buffers out (r1), grouping the chains another 119
(r2) at 33% more scan wire, and the derived margins another 88 (r3). The
restitch after the tree did not lower the buffers between leaf clusters in either
form and lengthened the scan wire, so it was left out of the flow.

In r2 to r5 the routed database missed setup by up to 0.52 ns on the reset paths
of the register file's gain words (recovery from ``rst_n`` through the test
bypass, timed with ``test_mode`` free), which the post-route stage repaired by
sizing. The worst setup after that stage was the gate enable of a gain word, with
+0.187 ns in r3.

3. Not checked
--------------

These trials were not signed off. Their slack is the flow's, and hold was read at
the two corners of the flow's constraints, not per mode. Their burst power was not
taken; the hold buffers sit off the clock and toggle only behind a changing
register, and the power of the chosen flow is that of run 032.
