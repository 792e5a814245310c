.. =============================================================================
.. 009-test-gaps.rst : reset sweep across a command and the last mutants
.. =============================================================================

Run 009: reset sweep and surviving mutants
==========================================

Two gaps of the testbench were closed on the frozen RTL of commit 959838a. The
sign-off takes at most twelve bench runs and the bench already had twelve, so the
new work went into two existing runs as new sections.

``reset_link`` now ends with a sweep in which ``LINK_RESET`` takes hold at each of
14 cycle offsets of a command on ``cmd_out``: the cycle before its first byte,
each of its 12 byte cycles, and the cycle after its last. The frame before the
reset closes two windows, so two commands wait in the command FIFO. At offset -1
both are lost, at 0 to 11 the first is cut after exactly that many bytes, which
must match the expected command, at 12 it is complete, and the second is always
lost. After each step STATUS is read with every bit compared (``COMMAND_DROPPED``
must be 0), ``LINK_RESET`` is cleared, and the next frame's first byte comes at the
earliest cycle that the interface specification allows; its commands must be
correct. An undeclared cut and any command byte later than 4 ``clk`` periods after
the reset takes hold are errors. On the RTL 352 of 352 commands matched, with 11
cuts at exactly 1 to 11 bytes. The checks were seen to fail on a wrong first-byte
latency (12 errors), a flipped bit in an expected cut command and a hold bound of
1 ``clk`` period, none of which was left in.

``spi`` now ends with register writes in test mode (``test_mode`` 1, ``scan_en``
0) at ``clk`` rate, read back over normal SPI. It kills mutant 25, which inverts
the SPI clock multiplexer's test input: on an RTL copy with that change the
read-back failed three times.

The mutant check (``--only lock,design,bench,coverage,mutants``) gave the figures
in the following table.

=======================  ==========  ==========  =====
Figure                   Before      After       Bar
=======================  ==========  ==========  =====
Mutants, full draw       27 of 30    28 of 30    26
Mutants, control draw    18 of 20    18 of 20    14
Line coverage            99.4%       99.4%       90%
Branch coverage          99.2%       99.2%       90%
Bench runs               12 pass     12 pass
=======================  ==========  ==========  =====

The four survivors change no output of the RTL under any input sequence, so no
bench run can kill them.

* Mutant 20 inverts bit 15 of ``sum`` in ``sum > 28'sd67108863``. For a 28-bit
  signed value that comparison is decided by bits 26 and 27 alone; an exhaustive
  run over all 2^28 values found no difference.
* Mutant 102 holds ``wait_count`` at 2 instead of 0 during the march. No output
  and nothing else in the march reads it, and both designs load 2 at the last
  operation. A k-induction proof on a copy of ``mbist`` showed every output equal
  in every cycle after reset for any input, and failed on a further change.
* Mutant 101 sets the read register of ``u_ctx2`` on every cycle of MBIST. Both
  designs load the same read data one cycle after every read, and that data is
  used only in that cycle, so the extra loads are overwritten before any use.
* Mutant 26 holds the lane clock gate's scan enable at 0. With the gate's enable
  low every lane valid bit is 0, so extra lane clocks move only data that nothing
  uses. A bench copy with ``scan_en`` at 1 through all twelve runs passed. The
  enable matters for scan shift: the same change made in a copy of the final
  netlist failed the scan shift simulation (``make scan-sim``) on seven of the
  eight chains, with every bit unknown (3,748 or 3,752 mismatches each); chain 0
  holds no lane register.

Not checked: reads over SPI in test mode, which the interface specification does
not define, and ``scan_en`` at 1 in the bench.
