.. =============================================================================
.. 039-synthesis-baryte-c.rst : first synthesis of Baryte-TRK-C
.. =============================================================================

Run 039: first synthesis of Baryte-TRK-C
========================================

The current RTL was synthesized for Baryte-TRK-C (``make PART=baryte_c synth``)
with the part's defines ``BARYTE_CTX_WORDS=256``, ``BARYTE_TB_BITS=16`` and
``BARYTE_BASE_LAYERS=5``, the flow's synthesis script, the slow corner and
``constraints/flow.sdc``. The same sources were synthesized for Baryte-TRK and
Baryte-TRK8 in a build folder of their own. Both netlists are byte for byte those
of release 5.0's clean build (run 038), so the package defaults leave the two
released parts unchanged. The counts are those of ``cell_count.rpt``, and the
registers are counted by name in each netlist.

==================================  ===========  ============  =========
Count                               Baryte-TRK   Baryte-TRK-C  Change
==================================  ===========  ============  =========
All cells                           34,715       34,584        -131
Logic (without buffers and ties)    33,236       33,081        -155
Buffers                             1,403        1,427         +24
Flip-flops                          7,506        7,473         -33
SRAM macro area (um2)               1,354,756    958,501       -396,255
Area with SRAMs and pads (um2)      2,913,816    2,514,599     -399,216
==================================  ===========  ============  =========

Baryte-TRK's figures are those of release 4.0, whose netlist this is.
The macro areas are those of the kit's abstracts: 784.48 x 191.34 um for the
two window macros, 702.83 x 136.97 um for each of the five 256 x 32 context
macros and 402.61 x 219.77 um for each of the two 512 x 16 traceback macros.
The registers change in four places, as given in the following table.

====================================  ==============  =====  =====  ==========================================
Registers                             Unit            4.0    C      Cause
====================================  ==============  =====  =====  ==========================================
``u_tb0``, ``u_tb1`` read registers   traceback       64     32     16-bit decision words
``compare_q``                         context SRAMs   0      5      compare only after a read of words 0 to 255
``final_index``                       selection       12     8      bit 2 fed only context address bit 2
``history_index``                     selection       6      4      as ``final_index``
====================================  ==============  =====  =====  ==========================================

Bit 2 of a survivor index is always zero at four survivors, and the 256-word
context address no longer carries it, so synthesis removes the six registers that
held it and loaded nothing else. Apart from the macros the area falls by
2,962 um2. The floorplan sizes the core from the cells after scan swap, and the
north row of context macros sets a larger minimum (run 040).
