.. =============================================================================
.. integration.rst : notes for board and system integration
.. =============================================================================

==================================
Baryte-TRK integration notes
==================================

1. Connection
=============

Baryte-TRK sits beside the correlator on one board. The correlator drives
``link_in_clk``, ``link_in_frame`` and ``link_in_data`` and receives
``cmd_out_clk``, ``cmd_out_frame`` and ``cmd_out_data``, which are timed against
the forwarded clock as it leaves its pad. A host processor owns the SPI port and
``irq``. ``clk`` comes from a 117.6 MHz oscillator. ``test_mode``, ``scan_en`` and
``scan_in`` are tied low on the board and used only on a tester. Baryte is the only
device on its SPI bus, because ``spi_miso`` is always driven.

The pad ring has six VDD, six VSS, four IOVDD and four IOVSS pads spread over all
four sides. Core supply is 1.2 V and pad supply 3.3 V. The supply pads of each rail
should be joined on the board.

2. Start-up
===========

A host brings the chip into operation in the following order.

1. Hold ``rst_n`` low for at least 320 ns with ``clk`` and ``link_in_clk``
   running, then release it.
2. Write the gain banks (GAIN, shadow bank), then ``GAIN_COMMIT``, and wait until
   ``SHADOW_BUSY`` clears. Write the other bank the same way if both should match.
3. Write ``CLASS_LO`` and ``CLASS_HI`` for the channels in use.
4. Set ``IRQ_MASK`` for the events that the host handles.
5. The correlator starts sending frames, at least 5 us apart. Channels start when
   their active bit sets.

Every command is 12 bytes with its own CRC. ``BIT_VALID`` rises after a channel has
processed 32 windows.

3. Memory test
==============

MBIST runs only with the link held. The host sets ``LINK_RESET``, waits until
``LANE_IDLE`` reads 1, writes ``MBIST_START``, and waits for ``MBIST_DONE``
(about 45 us). ``MBIST_RESULT`` then reads 0x00010000 when all nine SRAMs pass.
Every channel restarts afterwards, so tracking resumes from the start state when
``LINK_RESET`` is cleared between frames.

4. Timing at the pins
=====================

The port budgets are those of the interface specification, section 8. The
correlator must launch link bytes so that they arrive 2 to 9 ns after the rising
edge of ``link_in_clk`` at the pin, and must sample ``cmd_out_data`` on the next
rising edge of ``cmd_out_clk``, which leaves the chip up to 11 ns before the data
is valid. The output pads drive the 10 pF board load within their delay tables,
although it lies above their Liberty capacitance limit.

5. Hand-off views
=================

``make signoff`` builds the final GDS with seal ring and fill, the netlist, the
parasitics of each corner and the SDC of each mode under ``build/baryte/final``.
The pad order is written once, in ``flow/baryte/pads.tcl``.
