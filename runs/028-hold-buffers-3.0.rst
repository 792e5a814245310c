.. =============================================================================
.. 028-hold-buffers-3.0.rst : hold buffer breakdown of release 3.0
.. =============================================================================

Run 028: hold buffer breakdown of release 3.0
=============================================

The release 3.0 final netlist of the clean run of release 3.1 (commit d2f1633) was
read by ``scripts/hold_buffers.py``. Repair names its hold buffers ``hold<N>``, and
buffers in series or in a tree form one group whose sinks decide the class. A
register's clock gate and leaf cluster come from its clock net, traced back
through the tree's buffers. The count of run 022 was a buffer that drives a scan
input itself, which the script gives again as 1,513 of 2,165.

1. Classes
----------

The classes of the 2,165 buffers are given in the following table.

=========================  =======  ======  ==========  =====  ============  ==========
Class                      Buffers  Groups  Area (um2)  Tree   Global route  Post-route
=========================  =======  ======  ==========  =====  ============  ==========
Scan, ungated into gated       132     119     1,037.8     13             1         118
Scan, gated into ungated       104      86     1,072.3     39             0          65
Scan, between two gates      1,267   1,203     9,950.2     84             0       1,183
Scan, within one bank           14      14       101.6      0             0          14
Scan, between leaves            68      61       600.6     15             0          53
Scan, from a port               62      12       952.6     41             0          21
SRAM inputs                    126      78     1,039.7     39            10          77
Functional                     392     192     5,365.2    278            19          95
Total                        2,165   1,665    20,119.9    509            30       1,626
=========================  =======  ======  ==========  =====  ============  ==========

The last three columns give the stage that inserted each buffer, from the names
in the tree and global-route databases. Three quarters of the buffers came from
the post-route stage, which found 58 endpoints below its 0.12 ns target at the
fast corner.

2. Slack without the buffers
----------------------------

``scripts/hold_buffers.tcl`` timed each group's worst sink at the fast corner on
the sign-off parasitics of the 125 MHz grade, with the flow's constraints
(``scan_en`` free). The slack less the group's own delay tells what the group was
needed for. The results are given in the following table, against the margin of
0.1 ns, with the capture less the launch clock latency.

=========================  ===========  ========  =========  =========================
Class                      Below 0      Margin    Above      Capture - launch (ns)
=========================  ===========  ========  =========  =========================
Scan, ungated into gated   6            20        106        -0.011 to +0.290, +0.040
Scan, gated into ungated   36           0         68         -0.024 to +0.149, +0.021
Scan, between two gates    84           0         1,183      -0.025 to +0.167, +0.007
Scan, within one bank      0            0         14         -0.009 to +0.017, +0.004
Scan, between leaves       13           2         53         -0.023 to +0.268, +0.042
Scan, from a port          61           0         1          n/a
SRAM inputs                0            95        31         n/a
Functional                 233          54        105        -0.015 to +0.291, +0.144
=========================  ===========  ========  =========  =========================

1,561 buffers sit on paths that would meet even the 0.1 ns margin without them. The
post-route stage was run again on the 3.0 routed database in one session, as the
flow runs it. Its hold repair with a margin of 0.12 ns reached +0.139 ns after 294
buffers and went on padding ends that met the margin, to 1,626 buffers and +0.141 ns
(the repair's table is in ``tools/logs/hold_repair_padding.txt``). Told to repair
missed ends only (``tools/layout_hooks.tcl``), the same call inserted 29 buffers and
left +0.121 ns at the fast corner and +0.278 ns at the slow one. Padding of met ends
is the main cause of the 1,513, not the chain order. The stitch by location entered
a gated bank 2,487 times in the eight chains, and the scan classes that sign-off
needs (below 0) still hold 200 buffers.

3. Erosion from the flow to sign-off
------------------------------------

``scripts/stage_hold.tcl`` timed every endpoint of the tree, global-route,
routed and post-route databases as each stage saw it, and
``scripts/signoff_hold.tcl`` the final layout on the sign-off parasitics, both at
the fast corner. ``scripts/hold_drift.py`` compared them, leaving out the
endpoints behind buffers that went in after the stage. The worst erosion of an
endpoint that the stage saw below 0.2 ns is given in the following table.

=========================================  ========  ================  ==========
From                                       To        Endpoints         Worst (ps)
=========================================  ========  ================  ==========
Tree, placement estimate                   sign-off  registers, SRAM   30, 41
Global route estimate                      sign-off  registers, SRAM   27, 48
Post-route stage, after its reroute        sign-off  registers, SRAM   23, 41
Routed, before the post-route stage        after it  all               20
=========================================  ========  ================  ==========

The last row is the shift of endpoints that the post-route stage did not repair
when it rerouted the nets around its buffers. The hold margins of revision 4.0
are derived from these figures in the specification, section 15.4.

4. Own check
------------

``make hold-buffers HOLD_NETLIST=...`` with the targets of revision 4.0 fails on
this netlist, as it must::

    target scan                       1513 <=    326  MISSED
    target scan_gate_to_gate          1267 <=     40  MISSED
    target total                      2165 <=    820  MISSED
    hold-buffers: FAIL, functional 392 above 330; scan 1513 above 326; ...

It also failed on a copy with one hold buffer's output cut off (``1 hold buffers
drive nothing``) and with targets whose classes summed to 821 against a total of
820.

5. Not checked
--------------

The breakdown was taken at the fast corner with the flow's constraints, not per
sign-off mode. A group's slack without its buffers leaves out the wire that the
buffers split, so it reads low by that wire's delay. Release 2.0's netlist was not
classed again.
