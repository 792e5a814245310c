.. =============================================================================
.. 001-survivor-count.rst : synthesis counts for each survivor count
.. =============================================================================

Run 001: survivor count from the synthesized cell count
=========================================================

The full design was synthesized once for each ``SURVIVORS`` value from 4 to 8,
with the synthesis script of the flow, the slow corner and ``constraints/flow.sdc``
(RTL of commit e672beb, run in a scratch copy with only ``baryte_pkg.sv``
changed). The counts are those of ``cell_count.rpt``.

==========  ===========  ===================================  =========
SURVIVORS   All cells    Logic (without buffers and ties)     Buffers
==========  ===========  ===================================  =========
4           43,518       41,049                               2,393
5           43,629       41,083                               2,470
6           44,079       41,317                               2,686
7           44,680       41,942                               2,662
8           45,104       42,422                               2,606
==========  ===========  ===================================  =========

The count barely depends on the survivor count, because the survivors live in
the context SRAMs and only the kept set and the branch numbers grow with it.
``SURVIVORS = 4`` comes nearest the planned 31,000 cells and was set. The
design is still about 10,000 logic cells (33%) above the plan, for these
reasons, taken from the per-unit syntheses:

* 7,511 flip-flops, each a cell of its own: the 64-entry ready queue (1,088
  bits), the ten 64-bit sample-pair registers (640), the lane's pipeline
  (about 1,800), per-channel window state (about 350) and the gain banks (384).
* The window buffer (8,600 cells) and the two crossing FIFOs (3,000) were
  planned inside the 12,000 cells of everything but the lane, and the engine's
  control units took another 10,700.
* The lane itself came to 16,000 cells, under its planned 19,000.

No function was cut or padded to reach the plan. The burst takes 5,274 cycles
at 4 survivors in the workload run (45% of the 11,760-cycle deadline).
