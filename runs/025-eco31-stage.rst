.. =============================================================================
.. 025-eco31-stage.rst : revision 3.1 ECO stage on the 3.0 database
.. =============================================================================

Run 025: the revision 3.1 metal ECO
===================================

``eco/3.1/metal.tcl`` wires the spare gates of run 024 on the revision 3.0 final
database (``make eco-layout``, 8 threads). The figures below come from the working
build of commit 861fb46 and its 3.0 layout, rebuilt from that commit. The ECO
stage itself takes 6 s, the GDS merge about 3 minutes.

First run: ID bit 4 of the wrong sense
--------------------------------------

The first run built the read address's nonzero term as
``o21ai(address_low_any, a6, address_high_zero)``, which is
``NOT((low_any OR a6) AND high_zero)``, and so was 1 at address 0. Routing, the
cell comparison and the antenna check passed. ``make eco-equiv`` proved the
release pointer, the compare and every other register equal to the patched RTL,
and reported one point that differs, the data input of ``read_word[4]``, naming
the new o21ai as the gate whose change mends it (the excerpt stands in
``tools/logs/eco31_equiv.txt``).

The term is now ``nand2(nor2(address_low_any, a6), address_high_zero)``, one gate
more (24 in all). The second run was proved equal to the patched RTL.

Gates
-----

Each new gate takes the nearest free spare of its type to the existing cells that
it joins, or to the new gates that it joins where it joins no existing cell. The
gates are listed in the following table, with the distance from the spare cell
to the centre of the cells that it joins.

==========================  ================  =====  ======================  =====  ========
Net                         Function          Gate   Spare cell              Group  To (um)
==========================  ================  =====  ======================  =====  ========
eco31_remaining_low_zero    frame end         nor2   spare_28_nor2_1_0_1     28     92.9
eco31_remaining_high_zero   frame end         nor2   spare_33_nor2_1_0_2     33     73.3
eco31_remaining_any         frame end         nand2  spare_28_nand2_1_0_2    28     147.4
eco31_frame_end             frame end         mux2   spare_28_mux2_1_0_1     28     97.9
eco31_upper_differ_n        release pointer   nand2  spare_29_nand2_1_0_3    29     126.0
eco31_upper_same            release pointer   o21ai  spare_29_o21ai_1_0_1    29     118.3
eco31_lower_none            release pointer   nor2   spare_29_nor2_1_0_1     29     119.0
eco31_lower_one             release pointer   nor2   spare_29_nor2_1_0_0     29     116.7
eco31_lower_one_n           release pointer   inv_4  spare_29_inv_4_0_0      29     8.3
eco31_upper_n               release pointer   inv_4  spare_29_inv_4_0_1      29     119.0
eco31_step1                 release pointer   o21ai  spare_29_o21ai_1_0_0    29     121.1
eco31_step2                 release pointer   o21ai  spare_28_o21ai_1_0_1    28     295.4
eco31_release0_next         release pointer   mux2   spare_29_mux2_1_0_0     29     110.3
eco31_release1_next         release pointer   mux2   spare_29_mux2_1_0_1     29     123.9
eco31_release2_next         release pointer   mux2   spare_22_mux2_1_0_0     22     190.1
eco31_load_gray0            load Gray code    xor2   spare_29_xor2_1_0_0     29     114.0
eco31_load_gray1            load Gray code    xor2   spare_29_xor2_1_0_1     29     124.7
eco31_address_low_zero      ID bit 4          nor2   spare_23_nor2_1_0_0     23     59.8
eco31_address_mid_zero      ID bit 4          nor2   spare_23_nor2_1_0_2     23     47.3
eco31_address_high_zero     ID bit 4          nor2   spare_23_nor2_1_0_3     23     31.1
eco31_address_low_any       ID bit 4          nand2  spare_23_nand2_1_0_0    23     5.7
eco31_address_rest_zero     ID bit 4          nor2   spare_23_nor2_1_0_1     23     11.6
eco31_address_nonzero       ID bit 4          nand2  spare_23_nand2_1_0_1    23     3.8
eco31_read_word4_next       ID bit 4          mux2   spare_23_mux2_1_0_1     23     118.3
==========================  ================  =====  ======================  =====  ========

Groups 22, 23, 28, 29 and 33 gave 24 gates (255.8 um2). ``remaining[2]`` stands
apart from the other serializer registers, so its nor2 came from group 33. The
third o21ai of the pointer came from group 28, about 300 um from group 29, since
group 29's two were taken. Every group still holds free gates, 15,936 um2 of
spare cells remain (1.84% of the cell area), and no register lies farther than
213.5 um from a group with a free gate.

Changed pins and masks
----------------------

``make eco-netlist-diff`` compares the 3.0 and 3.1 final netlists: 50,915 cells in
both, 0 added, removed or resized, 84 pins changed on the 24 spare cells and on
seven existing cells. Those seven are the D inputs of ``read_gray[0..2]`` and of
``read_word[4]``, and the pointer inputs of the three compare gates::

    cell                                                master            pin  before                                  after
    \u_core.u_cmd_fifo.u_fifo.read_gray[0]$_DFFE_PN0P_  sg13g2_sdfrbpq_1  D    _23019_                                 eco31_release0_next
    \u_core.u_cmd_fifo.u_fifo.read_gray[1]$_DFFE_PN0P_  sg13g2_sdfrbpq_1  D    _23020_                                 eco31_release1_next
    \u_core.u_cmd_fifo.u_fifo.read_gray[2]$_DFFE_PN0P_  sg13g2_sdfrbpq_1  D    _23022_                                 eco31_release2_next
    \u_core.u_reg_file.read_word[4]$_DFF_PN0_           sg13g2_sdfrbpq_1  D    _15137_                                 eco31_read_word4_next
    _29409_                                             sg13g2_xor2_1     B    \u_core.u_cmd_fifo.u_fifo.read_gray[1]  eco31_load_gray1
    _29410_                                             sg13g2_xor2_1     A    \u_core.u_cmd_fifo.u_fifo.read_gray[0]  eco31_load_gray0
    _29412_                                             sg13g2_xnor2_1    B    \u_core.u_cmd_fifo.u_fifo.read_gray[2]  \u_core.u_cmd_fifo.u_fifo.read_bin[2]

The old next-state gates of ``read_gray`` (``_49968_``, ``_49969_``, ``_49971_``)
keep their inputs and drive nets with no load. The full list of the 84 pins is
``build/checks/eco31/netlist_diff.txt``. 60 nets were rerouted: the 24 new nets,
the tie nets that the spare inputs left, the three old D nets and the existing nets
that gained a load. The router left 0 markers and 0 antenna violations, and no
cell was added, removed, moved or resized.

``make eco-masks`` compares the layers of the two GDS files: 12 of 57 differ,
Via1 to Via4 and Metal2 to Metal5 with their fill. Activ, GatPoly, Cont, Metal1
and the top metals are unchanged, so 3.1 parts can be made from the 3.0 base-layer
masks.

New paths
---------

The flow's extraction times the endpoints that the change feeds before and after
it. Setup and hold at the slow and fast corners, from
``reports/touched_slack.txt``, are given in the following table (ns, flow
constraints at 8.0 ns).

=================  ===============  ===============  ==============  ==============
Endpoint           3.0 setup slow   3.1 setup slow   3.0 hold fast   3.1 hold fast
=================  ===============  ===============  ==============  ==============
read_gray[0] D     14.574           16.954           0.261           0.356
read_gray[1] D     14.536           16.941           0.264           0.375
read_gray[2] D     14.795           16.613           0.270           0.468
read_bin[0] D      14.534           14.452           0.263           0.305
read_bin[1] D      14.546           14.468           0.278           0.327
read_bin[2] D      14.558           14.477           0.256           0.312
read_word[4] D     3.090            2.595            0.292           0.446
=================  ===============  ===============  ==============  ==============

The link-domain paths have 20 ns and more than 14 ns to spare, so the 300 um wire
from group 28 costs nothing that matters. The worst path through the new nets is
``spi_read_addr[1]`` to ``read_word[4]`` at 2.58 ns setup (slow) and 0.45 ns hold
(fast). The flow's whole-chip figures are those of 3.0: setup +0.383 ns and hold
+0.141 ns at the flow's extraction.

Picture
-------

``make eco-picture`` draws the ECO area (``scripts/eco_picture.py``): the cells
as grey outlines, the spare groups in green, the 24 used spare cells in red and
the rerouted nets by layer. The picture of this run is
``runs/025-eco31-area.png``.
