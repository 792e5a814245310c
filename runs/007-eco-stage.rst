.. =============================================================================
.. 007-eco-stage.rst : the post-route repair stage
.. =============================================================================

Run 007: post-route repair stage
================================

The last repairs of setup, hold, slew, capacitance and fanout on the routed
database became a stage of their own, ``flow/baryte/eco.tcl``, which make runs
between routing and the final stage into ``build/baryte/eco`` (database, DEF, SPEF,
log and ``reports/eco.txt``). Each repair starts only when its trigger is crossed:
a standard-cell slew, capacitance or fanout violator, setup under 0.1 ns, or hold
under 0.1 ns, the margin of the repair at global route. Unchanged cells are locked
while new and resized cells are legalized, and the wires of every net whose pins
changed or moved are removed and routed again. The trials ran the whole layout
from the synthesized netlist of commit 7eeafda into a scratch build folder.

The first try timed the routed database on parasitics taken straight from
extraction. It read 360 hold failures at the slow corner (worst -0.205 ns, into
SRAM data inputs) that neither the final stage nor sign-off had seen, and it
counted 20 slew and 148 capacitance violators::

    routed   setup    1.063  hold   -0.205  slew    20  capacitance   148  fanout     0

The final stage reads its parasitics back from SPEF, as sign-off does, and on that
path the same database reads +0.168 ns. Read in memory, the SRAM clock branches
came out 0.4 ns late. The stage now writes and reads back a SPEF too. The
violators were the output pads' pins (the board's 10 pF), the ports (the board
driver's slew) and the single-port SRAM's outputs, which its fast view leaves
without a capacitance limit, none of which a repair can change. The trigger now
counts standard-cell pins only.

The second try read the database as the final stage does and repaired hold alone,
at the fast corner. The following figures are from ``reports/eco.txt`` and from the
slack check of sign-off (``--only timing``) before and after.

=========================================  ==============  ==============
Figure                                     Routed          After the ECO
=========================================  ==============  ==============
Flow, setup (slow)                         +0.372 ns       +0.372 ns
Flow, hold (fast)                          +0.081 ns       +0.142 ns
Flow, standard-cell electrical violators   0               0
Nets rerouted                              n/a             737
Router violations, antenna nets            0, 0            0, 0
Sign-off, setup (func, slow)               +0.328 ns       +0.328 ns
Sign-off, hold (worst mode and corner)     +0.068 ns       +0.139 ns
Sign-off, hold (func, slow)                +0.193 ns       +0.404 ns
=========================================  ==============  ==============

The stage took 10 s. All eight timing checks passed on the result in all four
modes.
