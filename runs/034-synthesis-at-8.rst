.. =============================================================================
.. 034-synthesis-at-8.rst : first synthesis of the current RTL at 8 survivors
.. =============================================================================

Run 034: first synthesis of the current RTL at eight survivors
==============================================================

The release 4.0 RTL was synthesized with ``BARYTE_SURVIVORS=8`` (``make PART=baryte8
synth``), with the flow's synthesis script, the slow corner and
``constraints/flow.sdc``, beside the same RTL at the default of 4. Only the
package's ``SURVIVORS`` differs between the two builds. The 4-survivor netlist is
byte for byte that of release 4.0 (commit 9d8c19d, clean build of run 032). The
counts are those of ``cell_count.rpt``, and the registers are counted by name in
each netlist.

==================================  ===========  ===========  =========  ==========
Count                               4 (4.0)      8            Added      Run 001 at 8
==================================  ===========  ===========  =========  ==========
All cells                           34,715       36,597       +1,882     45,104
Logic (without buffers and ties)    33,236       35,045       +1,809     42,422
Buffers                             1,403        1,476        +73        2,606
Flip-flops                          7,506        7,701        +195       n/a
Area with SRAMs and pads (um2)      2,913,816    2,937,754    +23,939    n/a
==================================  ===========  ===========  =========  ==========

Run 001 was taken on the first RTL, before the window buffer, the gain banks and
the clock gates were reworked, so its counts do not size the derivative. The
added registers sit in two units, as given in the following table.

=================================  ==========  =====  =====  ===========================================
Registers                          Unit        At 4   At 8   Cause
=================================  ==========  =====  =====  ===========================================
``entry_metric``, ``_branch``,     selection   136    272    the kept set being built has 8 entries
``_index``
``final_metric``, ``final_index``  selection   120    240    the finished kept set has 8 entries
``result_decision``                selection   64     96     16 decision bits a window, in 3 sets
other ``result_*`` words           selection   296    222    one set fewer (``SETS`` = 3 at 6 or more)
``tag_*``                          scheduler   76     57     one tag fewer, three windows in flight
=================================  ==========  =====  =====  ===========================================

Selection gains 214 registers and the scheduler loses 19, so 195 more in all,
against the 300 to 400 that the plan estimated. No register bank is added for the
erased history, which stays in the context SRAM ``u_ctx4``. The added logic is the
compare of an arriving 27-bit metric against eight entries, the choice of the
worst entry and the wider decision words. The floorplan stage of the derivative
counts 758,742 um2 of standard cells after scan swap, 53.67% of Baryte-TRK's core,
so the core was sized again (run 036). Placement spreads the registers over eight
chains of 960 or 961 flops.
