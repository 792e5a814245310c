.. =============================================================================
.. 002-trial-placement.rst : first placement of the full design
.. =============================================================================

Run 002: trial netlist placed on the planned floorplan
========================================================

The synthesized netlist of commit cb80519 (``SURVIVORS`` = 4, 43,518 cells) was
taken through ``make place``: floorplan at 53% utilization, pad ring, SRAM
placement, keep-out, power grid, scan swap, global placement, eight chains
stitched by location, scan enable tree, setup repair and legalization. Timing is
at the slow corner (1.08 V, 125 C) with placement parasitics, 5% OCV from the SDC,
0.26 ns uncertainty and ideal clocks.

Two settings came from the first tries of the flow, made on this netlist and on an
earlier one of the same RTL:

* The placer's own timing buffering strung chains of up to 20 inverters on the
  SRAM read-enable nets. It is off, and ``repair_timing -setup -skip_pin_swap``
  runs after placement instead, which also keeps the synthesized logic for the
  equivalence proof.
* The read registers are fenced into their SRAM's pin channel only during global
  placement. With the fences kept through legalization, repair buffers found no
  room near the registers and read paths failed by up to 10.9 ns. Without them
  the registers stay within 73 um of the pin edge.

The result is given in the following table.

==================================  ==================================
Figure                              Value
==================================  ==================================
Core and die                        2,018 um and 2,783 um square
Utilization (cells and macros)      53.0% at floorplan, 54% placed
Worst setup slack of ``clk``        +0.334 ns
TNS                                 0
Scan chains                         8, of 937 or 938 flops
Scan enable tree                    1,073 buffers, fanout at most 8
Run time                            1 s floorplan, 34 s placement
==================================  ==================================

The worst paths all start at an SRAM output and end at its read register, as the
plan expected. The first of them::

    u_core.u_win0.u_macro/A_DOUT[16]      6.77   6.77 ^
    rebuffer63458/X (sg13g2_buf_1)        0.44   7.21 ^
    _66874_/Y (sg13g2_a22oi_1)            0.28   7.49 v
    _66875_/Y (sg13g2_inv_1)              0.08   7.57 ^
    u_core.u_win0.rdata[16]/D                    7.57
    library setup time                   -0.33   7.91
    slack (MET)                                  0.33

The lane's deepest stages (CORDIC iterations and rotate sums), which synthesis
alone timed at -1.67 ns by fan-out wires, met after placement and repair. The
placed netlist was proved equal to the RTL, and ``signoff run --early`` on the
placed DEF passed its sdc, constrained and exceptions checks. The pad output
pins show slew and capacitance above their Liberty limits under the 10 pF board
load, which the sign-off configuration lists as ``[[timing.macro_pin]]``.

Not yet run: clock trees, hold repair, routing and every sign-off check that
needs them.
