.. =============================================================================
.. 004-clock-tree-to-gds.rst : clock trees, routing and the first GDS
.. =============================================================================

Run 004: from placement to the first GDS
==========================================

The placed design was taken through clock trees, timing repair, spare cells,
decap, global and detailed routing, extraction, fill and seal ring. Five tries
decided the flow's settings. All runs used 8 threads, the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C).

Try 1 built the trees with the tool's defaults. The SRAM clock pins were plain
sinks at the same arrival as their registers, so SRAM input hold missed by up to
0.54 ns. ``cmd_out_clk``'s pad hung on a leaf of the link tree (output hold
-0.24 ns), and the clock multiplexers' test inputs hung on leaves of ``clk``, so
in shift mode the link and SPI registers were up to 2 ns late (hold -2.7 ns).
Repair had also resized the two clock multiplexers, and the flow SDC, which found
them by cell type, then let ``clk`` through their test inputs. The fix is the
clock plan of ``flow/baryte/clocks.tcl``: these pins are taken off before the
trees and hung back after, and the SDC names the multiplexer pins.

Try 2 hung the SRAM clocks on the root net, a 2 mm unbuffered wire that loaded
the whole tree (``clk`` latency 3.4 ns, 7,497 hold failures). The SRAMs now take
a trunk net whose arrival fits, with a repeater every 400 um (try 3). Hold repair
also spent its buffer budget on ``scan_en``, whose zero minimum input delay failed
against the built tree at 7,500 scan flops. ``scan_en`` is held by case analysis in
every sign-off mode, so the flow SDC no longer asks for that hold.

Try 4 was the first full run. The sign-off's routing check found the 45 signal
port pins on TopMetal2, the bond pads' top layer, above the Metal5 limit; the
finish stage now puts each port pin on the bond pad's Metal5. The first fill kept
away from the 413,000 vias, which the DEF brings in as cells, and left Metal2 at
31.8% against the 35% minimum and 22 windows of 800 um under 25% on Metal2 to
Metal5. Fill now keeps away only from SRAMs and pads. A first fill script that
searched the SRAM layouts grew to 43 GB and was stopped.

Try 5 (commit 0c0bf4f, the RTL with the reset bypass mux) gave the figures in the
following table, from the flow's own timing with extracted parasitics.

==================================  ==============================
Figure                              Value
==================================  ==============================
Setup slack, slow / fast            +0.372 ns / +4.988 ns
Hold slack, slow / fast             +0.168 ns / +0.081 ns
TNS                                 0
Global route overflow               none against real capacity
Router DRC markers, antenna nets    0, 0
Spare groups, share, worst reach    48, 1.84%, 209 um
Decap share of empty rows           62.0%
Utilization                         56%
Run time, netlist to GDS            4 min 43 s
==================================  ==============================

The sign-off's own figures on try 4 were: setup slack 0.631 ns slow, hold slack
0.078 ns fast, router violations 0, and LVS passed 26 of 26 items.
