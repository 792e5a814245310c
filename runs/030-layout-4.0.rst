.. =============================================================================
.. 030-layout-4.0.rst : first layouts of revision 4.0
.. =============================================================================

Run 030: first layouts of revision 4.0
======================================

The revision 4.0 RTL (commit 186a0af, ID 0x42540404) was synthesized and taken to
GDS with the flow of run 029's r3, 8 threads in the project's build folder and 4
threads for the trials. Hold buffers are counted on each final netlist by
``scripts/hold_buffers.py``.

1. Test clock and SRAM clock buffers
------------------------------------

The first layout of the 4.0 netlist carried 608 hold buffers, 432 of them
functional, against 223 for r3 on the 3.0 netlist. The groups sat on paths from
the core registers into the link clock's registers, such as the command FIFO's
entries into ``read_data``, which ``scan_clk`` clocks through the link
multiplexer in shift and capture. The tree report read::

    scan_clk   register    7506     2.370     4.510     2.140     0.930     1.860     0.930

The link registers arrived 2.1 ns after the core registers at the slow corner,
against 1.35 ns for r3. The clock plan had hung three SRAM clock buffers on the
repeater net of the link test clock after that clock's latency was set, and the
test clock's buffer stood where the multiplexer had been at the start of the tree
stage, 0.8 mm from where the tree builder had moved it. The repeater estimate of
the plan (0.15 ns a repeater) had read the way 1 ns short. Three changes followed,
each judged on the same netlist, as given in the following table with the
``scan_clk`` register skew and the arrival at the link multiplexer's test input
(A1) at the tree stage.

==============================================  =======  ==========  =========  =======
Layout                                          Buffers  Functional  Skew (ns)  A1 (ns)
==============================================  =======  ==========  =========  =======
First 4.0 layout                                608      432         2.14       n/a
Plan buffers take no loads of each other        516      354         1.92       n/a
Each trunk net tried, timed arrival decides     500      338         1.74       1.72
The test clock buffer moved to the mux first    359      250         1.31       1.27
==============================================  =======  ==========  =========  =======

The A1 target of 0.73 ns at the tree stage is not reached from any trunk net, so
the link registers still arrive after the core registers in shift (section 15.5 of
the specification).

2. Final layout before sign-off
-------------------------------

With the last plan, the 4.0 layout gave the figures of the following table (flow
extraction). The same flow at release 3.0's margins (0.1 ns, and 0.12 ns after
routing) was laid out as trial r8 for the share of the margins.

===============================  ===============  ==============
Figure                           Derived margins  3.0's margins
===============================  ===============  ==============
Hold buffers                     359              381
Driving a scan input (run 022)   35               40
Scan classes                     89               92
SRAM inputs                      20               38
Functional                       250              251
Hold buffer area (um2)           5,427            5,708
Gated bank entries               182              182
Scan wire (mm)                   313.9            313.9
Setup, slow, after repair (ns)   +0.202           +0.227
Hold, fast, after repair (ns)    +0.067           +0.124
===============================  ===============  ==============

3. First timing sign-off
------------------------

``signoff run signoff/baryte_125.toml`` with the timing, power, IR and layout
checks alone (``--only``) passed every one of them. Its figures are given in the
following table.

=================================  ====================================================
Figure                             Value
=================================  ====================================================
Setup, every mode and corner       +0.563 ns (func and mbist, slow, ``u_rotate.vector_x[0]``
                                   to ``u_discrim.y_l4[13]``)
Hold, every mode and corner        +0.0597 ns (all four modes, fast, ``u_filter.next_phase[15]``
                                   to the data input of ``u_ctx0``)
Cell area                          869,353 um2 (3.0: 880,746)
Burst power                        60.90 mW (3.0: 60.63)
IR drop at burst power             0.439% (VDD)
=================================  ====================================================

The goals item reported only that the run had no bench, so no burst figure.

4. Hold erosion on the 4.0 layout
---------------------------------

Run 028's erosion was measured again on this layout against the sign-off
parasitics of the run above. The worst erosion of an endpoint that the stage saw
below 0.2 ns is given in the following table.

======================================  ==========================
From                                    Worst erosion (ps)
======================================  ==========================
Tree, placement estimate                46 (registers), 86 (SRAM)
Global route estimate                   35 (registers), 53 (SRAM)
Post-route stage, after its reroute     44
Post-route reroute, other ends          0.7
======================================  ==========================

The post-route figure stays under the floor of 45 ps, and the reroute of 8 nets
moved no other end by more than 1 ps. The floor check was seen to stop the stage
on a copy of the flow with the floor raised to 0.1 ns::

    Error: eco.tcl, 189 eco: hold 0.067 ns after the reroute, below the floor of 0.100 ns

The SRAM data inputs erode by up to 86 ps from the tree's estimate, above the
tree margin of 50 ps, because their clock pins are hung after the tree. The global-route and post-route repairs catch
them, and the SRAM inputs read +0.067 ns at the fast corner after the post-route
stage. The flow's last hold, +0.067 ns, read +0.0597 ns at sign-off.

5. Own checks
-------------

The own checks on this layout failed twice on their own inputs. The scan check
did not find the chain line of the flow log, since the stitch now printed its
bank entries on the same line, and the MBIST check expected the ID's base layers
3. Both were fixed (commit fa9f208), and the scan shift and MBIST runs then
passed. ``make hold-buffers`` and ``make gate-latency`` passed, with the
worst bank difference +0.127 ns at the slow corner (a gain word of the register
file) and +0.048 ns at the fast one. The IR figures need the bench's burst
window, which the partial run above did not have.

6. Not checked
--------------

The trial layouts were not signed off, and their burst power was not taken. The
erosion on the 4.0 layout was taken with the flow's constraints at the fast
corner, not per mode.
