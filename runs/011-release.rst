.. =============================================================================
.. 011-release.rst : release 1.0, hand-off views and netlist simulations
.. =============================================================================

Run 011: release 1.0
====================

Release run
-----------

In the clean clone of run 010 (commit 4fd9aef), after its sign-off,
``signoff run signoff/baryte.toml --release -j 14`` judged the same layout with
the release bars, under which nothing may be open. It ended in SIGNOFF PASS
with 30 checks passed. The run's summary lines were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        17 of 17 items passed, 15 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  coverage     6 of 6 items passed, 133 s
    PASS  crossings    16 of 16 items passed, 138 s
    PASS  parasitics   3 of 3 items passed, 150 s
    PASS  electrical   37 of 37 items passed, 152 s
    PASS  corners      18 of 18 items passed, 158 s
    PASS  slack        75 of 75 items passed, 159 s
    PASS  grid         11 of 11 items passed, 162 s
    PASS  macros       11 of 11 items passed, 192 s
    PASS  clocks       23 of 23 items passed, 224 s
    PASS  constrained  33 of 33 items passed, 224 s
    PASS  exceptions   3 of 3 items passed, 225 s
    PASS  sdc          40 of 40 items passed, 226 s
    PASS  gatesim      24 of 24 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 286 s
    PASS  power        5 of 5 items passed, 369 s
    PASS  ir           2 of 2 items passed, 629 s
    PASS  rtl          7 of 7 items passed, 803 s
    PASS  routing      6 of 6 items passed, 890 s
    PASS  lvs          26 of 26 items passed, 1211 s
    PASS  drc          3 of 3 items passed, 1287 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baryte: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` was empty, and the record check found all 18 figures within
2% of those that run 010 wrote to ``runs/signoff.csv``. The kit's extra DRC rules
were not run, as the release bars leave them out above 10,000 cells. Setup and
hold slack by mode and corner are given in the following table.

========  ================  ================  ================
Mode      Setup, slow (ns)  Hold, slow (ns)   Hold, fast (ns)
========  ================  ================  ================
func      +0.328            +0.404            +0.139
shift     +2.423            +0.404            +0.139
capture   +2.423            +0.404            +0.139
mbist     +0.328            +0.404            +0.139
========  ================  ================  ================

Hand-off views
--------------

``make handoff`` then built the views from the final routed database in 19 s, one
router session for the abstract and netlists, one for each corner and one for the
SDC of each mode. The views are listed in the following table with their sizes.

==================================  ============  ===============================================
View                                Size (bytes)  Checked
==================================  ============  ===============================================
``baryte.gds``                      185,591,938   the file that drc and lvs of run 010 judged
``baryte.lef``                      24,609        die 2,783 um square, 49 pins (45 signal, VDD and
                                                  VSS with 6 shapes, IOVDD and IOVSS with 4), each
                                                  shape on its bond pad, obstructions on Metal1
                                                  to TopMetal2
``baryte.v``                        7,616,289     equal to the final netlist that sign-off judged
``baryte_pg.v``                     9,362,412     supply pins on every cell, SRAM and pad
``baryte_slow_1p08V_125C.lib``      81,439        45 pins, 61 arcs, 1.08 V, 125 C
``baryte_typ_1p20V_25C.lib``        81,439        1.20 V, 25 C
``baryte_fast_1p32V_m40C.lib``      81,686        1.32 V, -40 C
``baryte_CORNER.spef``              68 to 82 MB   one extraction per corner
``sdc/MODE.sdc``                    4 to 7 kB     func, shift, capture, mbist, each standing alone
==================================  ============  ===============================================

The timing models were written from the func constraints without the board's
driving cell, one corner per session, so the fast model does not take the slow
corner's delays: the clock-to-output of ``cmd_out_data[0]`` reads 9.04, 5.50 and
3.70 ns at the slow, typical and fast corner. The flow's extraction, which the
views come from, gave setup +0.191 ns and hold +0.413 ns at the slow corner and
hold +0.137 ns at the fast one, against +0.328 ns, +0.404 ns and +0.139 ns in the
sign-off, so the slow model is 0.137 ns more pessimistic in setup. A missing view
was seen to fail the target once (an emptied Liberty file).

Netlist simulations
-------------------

``make handoff-sims`` ran the scan shift, MBIST and reset simulations on the
hand-off netlist (``baryte.v``), four-state, with the kit's cell models and no
timing, in 38 s. All three passed.

* Scan shift: chains 0, 2 and 4 hold 937 registers and chains 1, 3, 5, 6 and 7
  hold 938. Four patterns filled each chain (lone one and lone zero, pairs,
  toggle, random), 3,748 or 3,752 bits compared a chain, with no mismatch and no
  unknown bit, in 4,690 shift cycles at 40 ns.
* MBIST over SPI: the clean run passed all nine SRAMs (``MBIST_RESULT``
  0x00010000). A read data bit of ``u_ctx2`` (dual-port) held at 0 gave
  0x00000010 and one of ``u_win0`` (single-port) held at 1 gave 0x00000001, each
  failing only its own macro. Each run took 5,134 ``clk`` cycles (43.6 us) from
  the start write to ``irq``.
* Reset: every output pad read 0 at the end of reset and 4,000 ns later
  (``cmd_out_clk``, ``cmd_out_frame``, ``cmd_out_data``, ``irq``, ``spi_miso``,
  ``scan_out``), with no unknown value in any sample.

Power-integrity and physical figures
------------------------------------

The figures of run 010's final layout are given in the following table, from
``make ir-figures`` (the sign-off's ir check, scaled) and ``make figures``.

====================================  ==============================================
Figure                                Value
====================================  ==============================================
Power over the burst (typical)        75.9 mW
VDD drop, burst and 1.25 x burst      0.456% and 0.571% (6.85 mV), limit 2% at 1.25 x
VDD worst spot                        (1137.0, 1315.8) um, 908 um from ``u_pad_vdd_0``
VSS drop, burst and 1.25 x burst      0.388% and 0.485% (5.83 mV)
VSS worst spot                        (1362.8, 1802.8) um, 803 um from ``u_pad_vss_1``
Feeds                                 6 VDD and 6 VSS pads, pin shapes on Metal5
Spare groups                          48 of 28 cells (2 flip-flops, 2 multiplexers,
                                      4 NAND2, 4 NOR2, 2 A21OI, 2 O21AI, 2 XOR2,
                                      2 INV4, 2 BUF4, 6 ties)
Spare share of cell area              1.84%
Worst register to a spare group       209 um
Decap share of empty row space        65.8% (799,639 of 1,214,541 um2)
Keep-out                              no cell, fill only
====================================  ==============================================

The IR figures leave out the pads' own current and do not analyse IOVDD and
IOVSS, as the sign-off's notes say.
