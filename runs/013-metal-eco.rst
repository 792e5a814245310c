.. =============================================================================
.. 013-metal-eco.rst : revision 1.1 built from spare gates
.. =============================================================================

Run 013: the revision 1.1 metal ECO
===================================

Revision 1.1 sets ``COMMAND_DROPPED`` when a CONTROL write takes ``LINK_RESET``
from 0 to 1 while the core clock domain holds a command, and puts the metal
revision in ID bits 7:4 (interface specification, sections 4.1 and 5.2). It is a
metal-only change of the release 1.0 final database, built from the spare groups
that the floorplan placed. The figures below come from the working build of
commit acafd30. The clean clone of run 014 rebuilt the same ECO layout, with an
identical final DEF, and its figures are the same.

Logic and spare gates
---------------------

The RTL patch (``eco/1.1/rtl.patch``) adds ``write_pending`` to ``gray_fifo`` (write
pointer against the read pointer synchronized into ``clk``), ``commands_held`` to
``cmd_fifo`` (that flag or ``cmd_valid``) and the rising edge of ``LINK_RESET``
with its event to ``reg_file``. Mapped onto the 1.0 netlist, the function needs
seven gates, because synthesis had already left the three pointer bit compares
(one XNOR and two XOR gates for ``write_full``), the inverse of the STATUS bit 6
keep term, the next state of ``LINK_RESET``, and the read address decodes
``[6:2] == 0`` and ``[1:0] == 0`` as nets. ``eco/1.1/metal.tcl`` finds each of them
by query from the registers' RTL names, checks the gate types it relies on, and
stops on any difference. The gates are given in the following table.

=================  ==============  =====  ========================  ==============
Net (label)        Function        Gate   Spare cell                To logic (um)
=================  ==============  =====  ========================  ==============
fifo_upper_same    command drop    nor2   spare_22_nor2_1_0_0       79.2
fifo_pending       command drop    nand2  spare_22_nand2_1_0_0      71.9
link_reset_rise    command drop    mux2   spare_22_mux2_1_0_0       76.0
reset_drop_n       command drop    o21ai  spare_22_o21ai_1_0_0      76.5
status_keep_n      command drop    mux2   spare_22_mux2_1_0_1       87.1
read_address_n     ID revision     nand2  spare_22_nand2_1_0_1      30.4
read_word4_next    ID revision     o21ai  spare_22_o21ai_1_0_1      35.8
=================  ==============  =====  ========================  ==============

Each distance is from the gate to the centre of the cells that its function
joins. Group 22 is the nearest group to both functions (78.4 um and 35.0 um from
their centres) and holds every gate type needed, so no other group was used.
Within 250 um of the command drop logic lie 8 free nor2, 8 nand2, 4 mux2 and 4
o21ai gates, and within 250 um of the read logic 4 nand2 and 2 o21ai, so an
all-layer ECO was not needed. The mux2 gates keep their unused data input on the
group's tie cell. Two pins of existing cells moved to the new nets: B1 of the
o21ai that forms STATUS bit 6's next state, and D of ``read_word[4]``. No spare
flip-flop is used, so the clock tree is untouched and the frozen table lists no
exception.

``make eco-netlist-diff`` compares the 1.0 and 1.1 final netlists: 58,114 cells
in both, 0 added, removed or resized, and 25 pins changed, all on the seven
spare gates and the two pins above. The inverter that drove the old D net of
``read_word[4]`` is left with no load. The changed pins, as the comparison of
run 014 listed them, are::

    cell                                         master             pin    before                           after
    \u_core.u_reg_file.read_word[4]$_DFFE_PN0P_  sg13g2_sdfrbpq_1   D      _24497_                          eco1_read_word4_next
    _62554_                                      sg13g2_o21ai_1     B1     _26594_                          eco1_status_keep_n
    spare_22_mux2_1_0_0                          sg13g2_mux2_1      A0     spare_22_tie1_net                _34941_
    spare_22_mux2_1_0_0                          sg13g2_mux2_1      S      spare_22_tie2_net                \u_core.u_reg_file.link_reset
    spare_22_mux2_1_0_0                          sg13g2_mux2_1      X      (open)                           eco1_link_reset_rise
    spare_22_mux2_1_0_1                          sg13g2_mux2_1      A1     spare_22_tie2_net                _26594_
    spare_22_mux2_1_0_1                          sg13g2_mux2_1      S      spare_22_tie2_net                eco1_reset_drop_n
    spare_22_mux2_1_0_1                          sg13g2_mux2_1      X      (open)                           eco1_status_keep_n
    spare_22_nand2_1_0_0                         sg13g2_nand2_1     A      spare_22_tie2_net                eco1_fifo_upper_same
    spare_22_nand2_1_0_0                         sg13g2_nand2_1     B      spare_22_tie2_net                _04960_
    spare_22_nand2_1_0_0                         sg13g2_nand2_1     Y      (open)                           eco1_fifo_pending
    spare_22_nand2_1_0_1                         sg13g2_nand2_1     A      spare_22_tie2_net                _24241_
    spare_22_nand2_1_0_1                         sg13g2_nand2_1     B      spare_22_tie2_net                _24244_
    spare_22_nand2_1_0_1                         sg13g2_nand2_1     Y      (open)                           eco1_read_address_n
    spare_22_nor2_1_0_0                          sg13g2_nor2_1      A      spare_22_tie3_net                _04959_
    spare_22_nor2_1_0_0                          sg13g2_nor2_1      B      spare_22_tie3_net                _04961_
    spare_22_nor2_1_0_0                          sg13g2_nor2_1      Y      (open)                           eco1_fifo_upper_same
    spare_22_o21ai_1_0_0                         sg13g2_o21ai_1     A1     spare_22_tie5_net                eco1_fifo_pending
    spare_22_o21ai_1_0_0                         sg13g2_o21ai_1     A2     spare_22_tie5_net                \u_core.u_cmd_builder.cmd_valid
    spare_22_o21ai_1_0_0                         sg13g2_o21ai_1     B1     spare_22_tie5_net                eco1_link_reset_rise
    spare_22_o21ai_1_0_0                         sg13g2_o21ai_1     Y      (open)                           eco1_reset_drop_n
    spare_22_o21ai_1_0_1                         sg13g2_o21ai_1     A1     spare_22_tie5_net                eco1_read_address_n
    spare_22_o21ai_1_0_1                         sg13g2_o21ai_1     A2     spare_22_tie5_net                net60478
    spare_22_o21ai_1_0_1                         sg13g2_o21ai_1     B1     spare_22_tie5_net                _24496_
    spare_22_o21ai_1_0_1                         sg13g2_o21ai_1     Y      (open)                           eco1_read_word4_next

Routing
-------

The script opens an incremental global route, moves the pins, removes the wires
of every net whose pins changed, closes the global route and runs the detailed
router, which then routes only those nets. 23 nets were rerouted: the seven new
nets, four tie nets of group 22 and twelve nets that gained or lost a pin. The
router left 0 markers and 0 antenna violations, and the script confirmed that no
cell was added, removed, moved or resized. The stage takes 4 s. Fill, seal ring
and GDS follow as in release 1.0.

The layers of the 1.1 GDS that differ from the 1.0 GDS (``make eco-masks``, an
XOR of every layer) are given in the following table. Metal1 and every layer
below it, and both top metals with their vias, are unchanged.

=========================  =================  =====================
Layer                      Differing shapes   Differing area (um2)
=========================  =================  =====================
Metal2, Metal2 fill        479, 40            23.0, 70.9
Metal3, Metal3 fill        295, 111           101.0, 320.0
Metal4, Metal4 fill        99, 116            55.1, 341.8
Metal5, Metal5 fill        52, 660            359.9, 2,610.0
Via1 to Via4               32, 74, 39, 26     0.8, 2.7, 1.4, 0.9
=========================  =================  =====================

The masks that change are therefore Via1 to Via4 and Metal2 to Metal5, with
their fill.

The frozen check of ``signoff/baryte_eco1.toml`` compares the ECO's final layout
with the release 1.0 final DEF. All nine items passed: ports, pins, pin order,
outline, placement, base layers, clock tree, TopMetal1 and TopMetal2. Its figures
were ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0
against a goal of at most 0, and ``nets_rerouted`` 23.

Timing of the touched paths
---------------------------

The slack at the two registers that the new logic feeds, from the flow's
extraction of each layout, is given in the following table.

====================  ======  ======  ==========  ==========
Endpoint              Corner  Check   1.0 (ns)    1.1 (ns)
====================  ======  ======  ==========  ==========
``status[6]``         slow    setup   +6.421      +5.825
``status[6]``         slow    hold    +0.746      +1.030
``status[6]``         fast    setup   +7.656      +7.408
``status[6]``         fast    hold    +0.278      +0.382
``read_word[4]``      slow    setup   +4.163      +3.882
``read_word[4]``      slow    hold    +0.726      +0.922
``read_word[4]``      fast    setup   +6.739      +6.627
``read_word[4]``      fast    hold    +0.269      +0.349
====================  ======  ======  ==========  ==========

The worst paths through the new nets start at ``spi_read_addr[0]`` (setup +3.88
ns, slow) and at ``spi_write_addr[5]`` (+5.83 ns). ``make eco-touched-paths``
times the paths through the seven new nets in each mode, with the mode's
constraints and the ECO stage's parasitics, one timer session for each mode and
corner. The worst slack is given in the following table. Every worst path ends
at ``read_word[4]``.

=======  ================  ================  ================  ================
Mode     Setup, slow (ns)  Hold, slow (ns)   Setup, fast (ns)  Hold, fast (ns)
=======  ================  ================  ================  ================
func     +3.882            +0.922            +6.627            +0.349
mbist    +3.882            +0.922            +6.627            +0.349
shift    +35.075           +0.922            +37.855           +0.349
capture  +35.075           +0.922            +37.855           +0.349
=======  ================  ================  ================  ================

The sign-off timing of the ECO layout equalled release 1.0's in every mode and
corner: setup +0.328 ns (func and mbist, slow), hold +0.139 ns (fast), capture and
shift +2.423 ns setup.

Verification
------------

The bench, with the model and case patches, passed all twelve runs on the
patched RTL and on the ECO netlist and its synthesis (gatesim 24 of 24). The
new steps in ``reset_link`` and the ID reads in ``spi`` fail on the 1.0 RTL (two
runs, ID read ``got 42540104 expected 42540114`` and STATUS reads ``got 00020000
expected 00020040``). Coverage was 6 of 6 items and the sign-off's mutants 28 of
30 and 18 of 20, with the same four survivors as release 1.0. Its draw held one
mutant of the new logic (``cmd_valid`` inverted in ``commands_held``), caught by
``mbist``.

``make eco-mutants`` changes one operator, operand or constant of each new line
in a copy of the patched RTL and runs the bench on it. It killed 17 of 17
mutants in 1.5 minutes. A mutant that drops ``cmd_valid`` from
``commands_held`` only shows in the cycle in which the FIFO takes a fresh command
at the set edge, so ``reset_link`` sweeps the set edge in 8 ns steps over the
model's whole span of one command's formation (465 steps, 6.3 ms of simulated
time), and one step meets that cycle. A mutant that drops ``!link_reset`` from
the rising edge changes no output under any input, because a second write of 1
finds the FIFO empty outside test mode, in test mode can only find words that set
the bit at the first edge, and a command held by ``cmd_builder`` sets the bit
through the discard cause in the same cycle. It is listed as equivalent with that
reason and still runs. ``make eco-equivalent-mutant`` synthesizes it and proves
the netlist equal to the patched RTL from reset with ``test_mode`` and ``scan_en``
at 0, so the claim is proved for operation and argued for test mode. The same
target on a mutant that the bench kills found no proof in 21 minutes and failed.
The mutation script failed as it should on a mutant that changes nothing.

``make eco-equiv`` proves the ECO's final netlist equal to the patched RTL from
reset, and the sign-off's equiv check proves it equal to the patched synthesis.

The ECO configuration's frozen, equiv, structure, crossings, size, timing,
layout and decks groups passed in partial runs on this build, with rtl proving
7,301 of 7,515 registers and the other 214 points showing no difference in its
random runs. ``make eco-cases`` regenerated the patched cases from the patched
model byte for byte, and failed on a case file with one line added.

What stays open or unchecked
----------------------------

* A command in the link side's output register or on the pins is lost at
  ``LINK_RESET`` without ``COMMAND_DROPPED`` (design review E1). The bench shows
  it in the one-command sweep, where the bit stays 0 at offsets 1 and 2.
* The counting window of the synchronized read pointer is checked only where
  the model is certain. At the two offsets of each command where the set edge may
  meet the synchronizer, bit 6 is masked, so a design that compared against the
  unsynchronized read pointer would pass.
* The forming sweep rests on the lane's timing depending only on its state after
  ``rst_n`` and on the phase of its inputs, which the specifications do not state.
* The mutant that drops ``!link_reset`` is equivalent, so not every mutant of the
  new logic is killed. The equivalence is proved with ``test_mode`` at 0 only.
