.. =============================================================================
.. 024-eco31-count.rst : revision 3.1 function count and spare inventory
.. =============================================================================

Run 024: function count and spare inventory for revision 3.1
============================================================

Revision 3.1 must be built from the spare groups of the revision 3.0 layout
(specification, section 14). Before the patch was written, the function was
counted on the 3.0 final netlist of the working build of commit 0dce6c2, and the
free gates near the command FIFO's read side and the serializer were listed.

Function on the 3.0 netlist
---------------------------

Synthesis left the link side's empty compare as two XOR gates (read pointer
bits 0 and 1 against the synchronized write pointer) and one XNOR gate (bit 2),
feeding an a21oi that forms the load condition. Each bit of ``read_gray`` feeds
its synchronizer's first stage, one scan input, one of these compare gates and one
gate of its own next-state logic (an inverter or nand2 ahead of the a22oi or o21ai
that drives its D input). ``read_bin`` exists as three scan flops. ``read_word[4]``
is a gated register whose D is the read value (an or3). No net of the 3.0 netlist
gives ``remaining == 0`` or the read address 0 alone, so both are built from the
register outputs.

The release pointer's next state was first written, as in the plan, as a parity
and a toggle term for each bit, which needs five XOR functions for the pointer
alone and seven with the compare. A 3-bit Gray count reflects about its top bit,
so the next state can be formed without parity: bit 0 steps to ``g2 XNOR g1``,
and bits 1 and 2 to ``g1 AND NOT g0`` or ``g1 OR g0``, swapped by ``g2``. That form
was chosen. The count is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 8 52 16

   * - Function
     - Gates
     - Made of
     - XOR functions
   * - Frame end
     - 4
     - 2 nor2, 1 nand2, 1 mux2 (A1 left on its tie)
     - 0
   * - Release pointer
     - 11
     - 1 nand2 and 1 o21ai (XNOR), 2 nor2, 2 inv_4, 2 o21ai, 3 mux2 (hold)
     - 1
   * - Load pointer's Gray code
     - 2
     - 2 xor2, and a wire for bit 2
     - 2
   * - ID bit 4
     - 7
     - 4 nor2, 2 nand2, 1 mux2
     - 0
   * - Total
     - 24
     - 8 nor2, 4 nand2, 5 mux2, 3 o21ai, 2 inv_4, 2 xor2
     - 3

The ID bit was counted at 6 gates at first, with an o21ai for "read address not
0". That gate had the wrong sense, which the equivalence check of run 025 found,
and the ID takes 7 gates.

Spare gates within reach
------------------------

Each group holds 2 mux2, 4 nand2, 4 nor2, 2 a21oi, 2 o21ai, 2 xor2, 2 inv_4, 2 buf_4
and 2 dfrbpq, and no group had a gate in use. The groups near the change are
listed in the following table, with the distance of each group's centre from the
centre of the read side's registers and compare gates, of the serializer's frame
and count registers, and of ``read_word[4]`` with the read address registers
(report ``build/eco31/final/reports/inventory.txt`` of the ECO stage).

=====  ==============  ============  ==============  ============
Group  Centre (um)     Read side     Serializer      Reg file
=====  ==============  ============  ==============  ============
22     850, 1448       211.9         535.2           302.2
23     1149, 1447      305.1         742.6           42.1
28     551, 1749       382.3         147.5           652.6
29     851, 1749       122.3         327.8           396.0
30     1150, 1748      251.0         609.9           259.2
33     551, 2047       543.8         151.0           818.8
=====  ==============  ============  ==============  ============

Group 29 alone holds every type but one mux2 and one o21ai that the read side
needs (3 mux2, 3 o21ai), so the read side takes gates of a second group. Within
250 um of the read side lie groups 29 and 22 with 4 mux2, 4 o21ai, 4 xor2 and 8
nor2 between them, and within 250 um of the serializer groups 28, 33 and 40. The
function fits, and no shortfall stands. The new wires between the serializer and
the read side run about 300 um in the 20 ns link domain, and are timed in run 025.
