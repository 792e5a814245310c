.. =============================================================================
.. 033-scan-wire-power.rst : burst power of the scan branches, 3.0 and 4.0
.. =============================================================================

Run 033: burst power of the scan branches
=========================================

The flow hangs each scan input (``SCD``) on the output net of the register before
it in the chain, so the scan branch of that net is charged at every toggle of the
register in function, not only in shift. Revision 4.0 grouped the chains by clock
gate, and its scan wire (``scripts/scan_wire.py``, the distance between
consecutive links) grew from 235.3 mm to 313.9 mm. Its burst power at 125 MHz rose
by 0.27 mW over release 3.0's while 1,806 hold buffers went. This run takes the
share of the scan branches in the burst power of both layouts.

1. Method
---------

The inputs are those of the sign-off's power check of the 125 MHz grade: the
final database, the typical SPEF, the typical views, the port loads and the
activity of the burst window of the workload case. The 4.0 layout is that of the
clean-checkout sign-off of commit 9d8c19d (run 032). The 3.0 layout is read
through the sign-off of its metal ECO of release 3.1, which keeps 3.0's chains and
hold buffers and draws the 60.63 mW of the targets table.

``scripts/scan_wire_power.py branches`` walks the RC tree of every net that feeds
a scan input from its driver and takes as scan branch the wire nodes behind which
only scan inputs lie. The inputs of ``scan_out_gate_N`` count as scan inputs, and
a buffer or delay cell whose loads are all scan inputs (a scan buffer) counts as
part of the branch. The script writes a copy of the SPEF without these nodes and
without the neighbours' coupling to them. ``scripts/scan_wire_power.tcl`` then
reports the power of every instance in three OpenROAD sessions: the sign-off's
case, the same with the scan inputs and scan buffers held still, and a copy with
the scan inputs cut from their nets and the SPEF copy read. The first two differ
by the power of the scan inputs and the scan buffers, the last two by the load of
the branches on their drivers. Each session ran as ``openroad -no_splash -no_init
-threads 1 -exit scripts/scan_wire_power.tcl`` with ``SCAN_POWER_SESSION`` set to
base, quiet or copy, and ``scripts/scan_wire_power.py table`` compared them. The
first session gave the sign-off's figure exactly in both layouts (4.0 shown)::

    burst power with scan     60.903 mW
    burst power without       58.291 mW
    scan branch wire          14.557 pF on 7496 drivers

2. Breakdown
------------

The burst power of the scan branches is given in the following table, in mW
where the row gives no other unit, with the wire that only the branches use at the
typical corner.

=========================================  =======  =======  ======
Part                                       3.0      4.0      Change
=========================================  =======  =======  ======
Own wire of the branches (pF)              9.00     14.56    +5.55
Wire behind scan buffers (pF)              1.47     0.73     -0.74
Scan buffers                               1,657    107      -1,550
Internal power of the scan inputs          2.213    2.214    +0.001
Switching of the branches' own wire        0.086    0.106    +0.020
Switching of the scan input pins           0.253    0.262    +0.009
Internal power of the drivers              0.002    0.002    0.000
Scan buffers and their nets                0.048    0.008    -0.040
Other cells (slew, neighbours' coupling)   0.012    0.019    +0.007
Scan branches in all                       2.614    2.612    -0.002
Burst power, 125 MHz grade                 60.634   60.903   +0.269
=========================================  =======  =======  ======

The scan branches draw 2.61 mW of 4.0's 60.90 mW (4.3%), as they did in 3.0.
Most of it is the internal power of the scan flops' ``SCD`` inputs, which the
kit's views give at about 20 fJ a transition whatever ``SCE`` holds, the same as
for ``D``. That part follows the toggles of the registers and not the length of
the chains. The 78.6 mm of added scan wire became 5.6 pF of routed branch wire,
which costs 0.02 mW, and the scan buffers that went saved 0.04 mW, so the scan
branches account for none of the 0.27 mW rise. The sign-off groups place the rise
in the clock (+0.12 mW), the registers (+0.08 mW) and the logic (+0.06 mW).

3. Not measured
---------------

The branch is the part of the routed net that serves scan inputs only. A net
routed again without its scan input would take another shape, and the copy only
drops the nodes, so the wire share is that of the routes as they stand. The
neighbours' coupling to the dropped wire was removed with it and not moved to
other wires. The 117.6 MHz grade, the other corners and shift and capture were
not measured, nor was the power of the ``SCD`` input with ``SCE`` low apart from
the kit's tables. The rest of the 0.27 mW rise was not broken down below the
sign-off's groups.
