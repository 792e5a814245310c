.. =============================================================================
.. interface.rst : Baryte-TRK ports, protocols and registers
.. =============================================================================

=======================================
Baryte-TRK interface specification
=======================================

1. Overview
===========

Baryte-TRK receives one frame of prompt correlations per epoch from the correlator
on an 8-bit link with a forwarded clock, and returns one command for every closed
window on a second 8-bit link clocked by the same clock. A host configures it and
reads its status over SPI. This document gives everything that is seen at the
ports and registers. The arithmetic behind each command is in the Baryte-TRK
specification, sections 4 to 6. The derivatives Baryte-TRK8 and Baryte-TRK-C have
the same ports, formats and registers and differ as given in sections 10 and 11.

2. Ports
========

The signal ports of ``baryte_chip`` are listed in the following table. All are
3.3 V pads. Port timing is given in section 8.

==================  ====  =====  ============================================================
Port                Dir   Bits   Function
==================  ====  =====  ============================================================
``clk``             in    1      Core clock, 117.6 MHz or 125 MHz by speed grade
``rst_n``           in    1      Reset, active low, asynchronous
``link_in_clk``     in    1      Link clock from the correlator, 50 MHz
``link_in_frame``   in    1      High during the 140 bytes of a frame
``link_in_data``    in    8      Frame bytes, sampled on the rising edge of ``link_in_clk``
``cmd_out_clk``     out   1      ``link_in_clk`` forwarded
``cmd_out_frame``   out   1      High during the 12 bytes of a command
``cmd_out_data``    out   8      Command bytes, launched on the rising edge of the link clock
``spi_sclk``        in    1      SPI clock, 10 MHz at most, low when idle
``spi_cs_n``        in    1      SPI select, active low
``spi_mosi``        in    1      SPI data in, sampled on the rising edge of ``spi_sclk``
``spi_miso``        out   1      SPI data out, launched on the rising edge of ``spi_sclk``
``irq``             out   1      Interrupt, active high, level
``test_mode``       in    1      Scan and MBIST test mode, 0 in operation
``scan_en``         in    1      Scan shift enable, 0 in operation
``scan_in``         in    8      Scan chain inputs
``scan_out``        out   8      Scan chain outputs
==================  ====  =====  ============================================================

3. Correlator link
==================

3.1 Frame format
----------------

A frame carries one epoch for all 32 channels. ``link_in_frame`` is high for exactly
140 consecutive bytes and low for at least one cycle between frames.
``link_in_data`` is ignored while ``link_in_frame`` is low. The bytes are listed in
the following table. Multi-byte fields are sent most significant byte first.


=========  ======  ===========================================================
Bytes      Field   Content
=========  ======  ===========================================================
0-1        EPOCH   Epoch number, 16 bits, counting up by one per epoch
2-5        ACTIVE  Active mask, bit n for channel n
6-9        CLOSE   Close mask, bit n set when this epoch is channel n's 20th
10-137     DATA    32 samples in channel order, each I then Q, 16 bits signed
138-139    CRC     CRC of bytes 0 to 137
=========  ======  ===========================================================

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR. The CRC of ``123456789`` in ASCII is 0x29B1. A frame is
good when it has 140 bytes and its CRC matches. Frames must be at least 5 us apart,
start to start.

3.2 Windows
-----------

Each active channel collects its samples into windows of up to 20 epochs, one data
bit. A window closes at its close bit or when its count reaches 20, whichever comes
first, and every close produces exactly one command. A window that is not 20 good
consecutive epochs ended by its close bit is damaged and coasted, and its command
has ``WINDOW_ERASED`` set. The cases and their outcomes are given in the following
table. ``N`` is the epoch count that the open window would reach with this frame,
counting skipped epoch numbers.

==============================================  =================================================
Case                                            Outcome
==============================================  =================================================
Good frame, next epoch number, no close bit     Sample added, window stays open
Close bit at count 20                           Window closes, good
Count reaches 20 without a close bit            Window closes, damaged
Close bit at count 1 to 19                      Window closes, damaged, state advanced by the
                                                count only
Bad CRC or wrong length                         Taken as the next epoch with no close bit, every
                                                open window damaged, ``CRC_ERROR`` set
Skipped epoch numbers, ``N <= 20``              Window damaged, count advanced by the gap,
                                                ``EPOCH_GAP`` set
Skipped epoch numbers, ``21 <= N <= 39``        Window closes, damaged. The next window is open
                                                at count ``N - 20``, damaged. The close bit of
                                                this frame is ignored
Repeated epoch number, or ``N >= 40``           Window closes, damaged. The channel restarts
                                                from the start state with a new damaged window
                                                at count 1. The close bit is ignored
Sample for a side still held by the lane        Sample dropped, window damaged, command has
                                                ``OVERRUN``. ``OVERRUN`` status set only when
                                                the frame leaves its channel active
Close of a window whose side is still held      Window discarded without a command, ``OVERRUN``
                                                set. The channel restarts, and its next command
                                                has ``RESTART`` and ``OVERRUN``
Active bit clears                               Open window discarded without a command
Active bit sets                                 Channel starts a fresh window at this sample
==============================================  =================================================

A channel that starts (after ``rst_n``, after MBIST, when its active bit sets, or
after a gap of more than one window) begins from one live survivor with zero state
and the others at the lowest metric. Its decided bits are flagged invalid until it
has processed 32 windows. Frames at least 5 us apart with windows of 20 epochs never
overrun, and every close then produces a command.

4. Command link
===============

Each command is 12 bytes, sent on ``cmd_out_data`` with ``cmd_out_frame`` high,
one byte per link clock cycle. ``cmd_out_frame`` is low for at least one cycle
between commands, and ``cmd_out_data`` is 0 while it is low. Commands leave in the
order in which their windows closed. Within one frame, windows close in channel
order. The bytes are listed in the following table.

=========  ==============================================================
Bytes      Content
=========  ==============================================================
0          Channel number in bits 4:0, bits 7:5 are 0
1          Flags (below)
2-5        Phase estimate, 32 bits unsigned, 2^32 = one cycle
6-9        Frequency estimate, 32 bits signed, 2^32 = one cycle per epoch
10-11      CRC-16/CCITT-FALSE of bytes 0 to 9
=========  ==============================================================

Multi-byte fields are sent most significant byte first. The flag bits of byte 1 are
listed in the following table.


=====  ==================  =================================================================
Bit    Name                Meaning
=====  ==================  =================================================================
0      BIT                 Decided data bit, for the window 31 windows before this one
1      BIT_VALID           The channel has processed at least 32 windows since it started
2      BIT_ERASED          The window of the decided bit was coasted
3      WINDOW_ERASED       This window was damaged and coasted
4      OVERRUN             A sample of this window was dropped at a held side
5      RESTART             This window started from the start state
7:6    none                0
=====  ==================  =================================================================

BIT and BIT_ERASED are 0 when BIT_VALID is 0. The phase is the best survivor's
predicted phase for the first epoch after the window, and the frequency its
frequency, both relative to the carrier that the correlator wiped off.

Commands are estimates only. The correlator must not fold them into the wipe-off
of later correlations, because the tracker's survivors already hold them. A
correlator that steers its own carrier would make the correction twice.

The command path holds back the lane if the link clock stops, so no command is
lost while ``LINK_RESET`` is clear. While ``LINK_RESET`` is set, commands are
discarded as they are formed and ``COMMAND_DROPPED`` is set. Section 4.1 gives the
commands that are lost when ``LINK_RESET`` is set.

4.1 Commands lost at LINK_RESET
-------------------------------

A command passes four places on its way to the pins. ``cmd_builder`` holds it
until the command FIFO takes it. The FIFO holds it on its core side. The link
side then moves it into the FIFO's output register, and the serializer sends it.
The link side moves a command into the output register at the first rising edge
of ``link_in_clk`` at which the register is empty or the serializer takes the
command that it holds. A command that finds the serializer idle is so moved one
link clock period before its first byte is launched, and one that waits behind a
command being sent is moved at the launch of that command's first byte, or at the
first edge after it arrives. When the link clock
restarts after a stop with commands waiting in the FIFO, the link side moves the
first one into the output register at the third rising edge of ``link_in_clk``,
and its first byte is launched at the fourth. The frame of a command falls at the
rising edge of ``link_in_clk`` that follows the launch of its 12th byte, the
frame's fall; ``cmd_out_frame`` is low from that edge.

The FIFO has four entries. In revisions 1.1 to 3.0 (ID bits 31:4 = 0x4254011,
0x4254020 and 0x4254030) an entry is freed when the link side moves its command
into the output register, so up to 4 commands wait on the core side, and one more
in the output register and one on the pins. In revisions 3.1 and 4.0 and in
Baryte-TRK-C (ID bits 31:4 = 0x4254031, 0x4254040 and 0x4254050) an entry is
freed at the frame's fall of its command, so the four entries hold the commands
waiting on the core side, the one in the output register and the one on the pins
together: the command path holds 4 commands after ``cmd_builder`` in all. With the link clock stopped, the lane is
therefore held back once 5 commands wait (4 and the one that ``cmd_builder``
holds), against up to 7 in revisions 1.1 to 3.0. Moving commands into the output
register and sending them are timed as before, and so is the throughput: a
command takes 13 link clock periods (260 ns) on the link, far less than the lane
spends on a window, so the burst is not slowed.

Setting ``LINK_RESET`` empties every place. The write that sets it takes effect
at one rising edge of ``clk``, the set edge, 2 to 4 ``clk`` periods after edge 40 of
the write. The core side of the FIFO, with the synchronizers of the read pointer,
is reset at the set edge, and the link side, with the read pointers and the
synchronizers of the write pointer, at once, since the reset is asserted
asynchronously. A command that is being sent
is cut off, and the commands in the FIFO and the output register are lost. A
command that ``cmd_builder`` still holds after the set edge is discarded in the
next cycle, like every command formed while ``LINK_RESET`` is set.

From revision 1.1 on the set edge also sets ``COMMAND_DROPPED`` when the core clock
domain still counts a command as its own in the cycle that ends with that edge.
This is the case when either of the following holds.

* ``cmd_builder`` holds a command for the FIFO. This includes a command that
  the FIFO takes at the set edge itself.
* The FIFO's write pointer differs from its read pointer as seen in the core
  clock domain. The read pointer reaches that domain through two ``clk``
  flip-flops. It steps at the rising edge of ``link_in_clk`` at which an entry is
  freed: in revisions 1.1 to 3.0 when the link side moves the command into its
  output register, from revision 3.1 on at the command's frame's fall. The
  command is therefore still counted at the first and second rising edges of
  ``clk`` after that link edge, and no longer from the third on. A metastable
  first stage can add one ``clk`` edge.

Below, an event N ``clk`` edges before the set edge means that the set edge is the
Nth rising edge of ``clk`` after the rising edge of ``link_in_clk`` at which the
event took place, both taken at the flip-flops. The outcome of each case is given
in the following table. Each row is one cause. The bit is set when any row that
applies says set, and stays clear only when every row that applies says not set.
Rows that name revisions 1.1 to 3.0 hold only for those revisions, and rows that
name revisions 3.1 and 4.0 and Baryte-TRK-C only for those three (ID bits 31:4 =
0x4254031, 0x4254040 and 0x4254050). Rows that name no revision hold for revision
1.1 and later.

.. list-table::
   :header-rows: 1
   :widths: 66 34

   * - Case at the set edge
     - ``COMMAND_DROPPED``
   * - No command held by ``cmd_builder``, in the FIFO, in the output register or on the pins, and no frame fell in the last 3 ``clk`` edges before the set edge (idle link)
     - Not set
   * - One or more commands waiting in the FIFO on its core side
     - Set
   * - Command held by ``cmd_builder``, FIFO empty
     - Set
   * - Revisions 1.1 to 3.0: link side took a command into its output register 1 or 2 ``clk`` edges earlier
     - Set
   * - Revisions 1.1 to 3.0: link side took a command 3 ``clk`` edges earlier
     - Not set, or set after a metastable first stage
   * - Revisions 1.1 to 3.0: link side took a command 4 or more ``clk`` edges earlier
     - Not set
   * - Revisions 1.1 to 3.0: command in the link side's output register or being sent
     - Not set by it alone, lost
   * - Revisions 3.1 and 4.0 and Baryte-TRK-C: command in the output register, with ``link_in_clk`` running or stopped
     - Set, the command is lost
   * - Revisions 3.1 and 4.0 and Baryte-TRK-C: command on the pins, the set edge in the link cycle of any of its 12 bytes (from the launch of byte 1 to the frame's fall), with ``link_in_clk`` running or stopped
     - Set. The command is cut off, not sent at all when the set edge comes in the cycle of byte 1, or may reach the correlator whole when the link side's reset reaches ``cmd_out_frame`` only after the frame's fall
   * - Revisions 3.1 and 4.0 and Baryte-TRK-C: a command's frame fell 1 or 2 ``clk`` edges before the set edge
     - Set, although the command left whole
   * - Revisions 3.1 and 4.0 and Baryte-TRK-C: a command's frame fell 3 ``clk`` edges before the set edge
     - Not set, or set after a metastable first stage
   * - Revisions 3.1 and 4.0 and Baryte-TRK-C: a command's frame fell 4 or more ``clk`` edges before the set edge
     - Not set
   * - CONTROL write of 1 while ``LINK_RESET`` is already set
     - Not set by the write. The FIFO is already empty, and commands formed meanwhile set the bit as they are discarded
   * - CONTROL write of 0
     - Not set by the write
   * - ``rst_n`` falls before edge 40 of the write
     - Not set, the write is lost
   * - ``spi_cs_n`` rises before edge 40
     - Not set, the write has no effect

A write of 1 to STATUS bit 6 cannot take effect at the set edge, because it is
a separate SPI write and two SPI writes are at least one transfer apart. The rule
that an event wins over its clear in the same cycle applies to the other cause of
bit 6. ``rst_n`` clears the bit with every other register. Windows that are still
in the lane at the set edge form their commands later, and each of those sets the
bit as it is discarded. To see the outcome of one reset alone, a host clears bit 6
before the CONTROL write and reads STATUS once ``LANE_IDLE`` is 1.

In revisions 1.1 to 3.0 a host that reads ``COMMAND_DROPPED`` as 0 after setting
``LINK_RESET`` knows that no command was lost on the core side. At most the
command in the link side's output register and the one being sent can have been
lost without the bit, and the one being sent reaches the correlator as a command
shorter than 12 bytes.

From revision 3.1 on a host that reads ``COMMAND_DROPPED`` as 0 knows that no
command was lost: every command that ``LINK_RESET`` discards, empties from the
FIFO or the output register, or cuts off before its frame's fall sets the bit. The
bit can also be set for a command that left whole, when its frame fell up to 3
``clk`` edges before the set edge (2 edges, and 3 after a metastable first
stage). A host that reads the bit as 1 can therefore not tell such a command from
a lost one. Seen at the pins, where the set edge lies 2 to 4 ``clk`` periods after
edge 40 of the write and the clock tree and pads add their delays, a command sets
the bit certainly when its frame falls 3 ``clk`` periods or more after edge 40,
and certainly not when its frame fell 2 ``clk`` periods or more before edge 40.
In between, either outcome is correct. ``COMMAND_DROPPED`` counts commands only. Windows that are discarded
at a held side are reported by ``OVERRUN`` in the next command of their channel
(section 4).

4.2 Errata of revisions 1.0 to 3.0
----------------------------------

In revision 1.0 (ID bits 31:4 = 0x4254010), setting ``LINK_RESET`` does not set
``COMMAND_DROPPED``. The commands in the command FIFO and on the link side, and a
command that the FIFO takes at the set edge, are lost without it, and a host
cannot tell from STATUS whether corrections were lost. The bit is set in revision
1.0 only by commands that ``cmd_builder`` offers while ``LINK_RESET`` is set,
which includes a command that it still holds at the set edge because the FIFO
is full.

In revisions 1.1, 2.0 and 3.0 (ID bits 31:4 = 0x4254011, 0x4254020 and
0x4254030), a command that the link side has already moved into its output
register, and one on the pins, are lost at ``LINK_RESET`` without
``COMMAND_DROPPED`` (section 4.1). Revision 3.1 (ID bits 31:4 = 0x4254031), a
metal-only change of revision 3.0, reports them as well, and so does revision 4.0
(ID bits 31:4 = 0x4254040), which has the logic of revision 3.1 in new base layers.
Baryte-TRK-C, release 6.0 (ID bits 31:4 = 0x4254050), has the logic of revision
4.0 on base layers of its own and reports them too.

The metal revision in bits 7:4 restarts at 0 with each new set of base layers,
so a host reads the whole ID (section 5.2). A host that read bits 7:4 alone would
take revisions 2.0, 3.0 and 4.0 and Baryte-TRK-C for 1.0, and 3.1 for 1.1. Release
5.0, the derivative Baryte-TRK8, has the logic of revision 4.0 with ``SURVIVORS``
at 8. Its ID differs from that of 4.0 in bits 3:0 only, and every rule of section
4 that names revision 4.0 holds for it. Baryte-TRK-C differs from revision 4.0 in
bits 15:8, and every rule of section 4 that names revision 4.0 names it as well.
Revision 7.0 keeps the ID of each part that it replaces (section 6). The
revisions are told apart as given in the following table, with ``SURVIVORS`` at 4
up to revision 4.0, at 8 in release 5.0 and at 4 in release 6.0.

========  =============  ==========  ========================  ==========================
Revision  ID bits 31:4   ID          ``LINK_RESET`` with       ``LINK_RESET`` with a
                                     commands held on the      command in the output
                                     core side                 register or on the pins
========  =============  ==========  ========================  ==========================
1.0       0x4254010      0x42540104  ``COMMAND_DROPPED`` set   ``COMMAND_DROPPED`` not
                                     only for a command that   set by it (erratum)
                                     ``cmd_builder`` still
                                     holds (erratum)
1.1       0x4254011      0x42540114  Set (section 4.1)         Not set by it (erratum)
2.0       0x4254020      0x42540204  Set (section 4.1)         Not set by it (erratum)
3.0       0x4254030      0x42540304  Set (section 4.1)         Not set by it (erratum)
3.1       0x4254031      0x42540314  Set (section 4.1)         Set (section 4.1)
4.0       0x4254040      0x42540404  Set (section 4.1)         Set (section 4.1)
5.0       0x4254040      0x42540408  Set (section 4.1)         Set (section 4.1)
6.0       0x4254050      0x42540504  Set (section 4.1)         Set (section 4.1)
========  =============  ==========  ========================  ==========================

5. SPI register port
====================

5.1 Protocol
------------

``spi_sclk`` is low when idle. ``spi_mosi`` is sampled and ``spi_miso`` is launched
on every rising edge of ``spi_sclk``, so the host samples each ``spi_miso`` bit on
the rising edge after it was launched. Edges are counted from 1 after ``spi_cs_n``
falls.

=========  =============================================================
Edge       Meaning
=========  =============================================================
1          R/W bit on ``spi_mosi``: 1 reads, 0 writes
2-8        Register address, bits 6 to 0
9-40       Write: data bits 31 to 0 on ``spi_mosi``
9          Read: turnaround, ``spi_mosi`` ignored
9-40       Read: data bits 31 to 0 launched on ``spi_miso``, sampled by the host
           on edges 10 to 41
10-41      Read: ``spi_mosi`` ignored
=========  =============================================================

A write takes effect when edge 40 has been seen, also if ``spi_cs_n`` rises at once
after it. A read returns the register's value at about 50 ns after edge 8. Edges
after the 40th (41st for a read) are ignored until ``spi_cs_n`` rises. A transfer
cut short before edge 40 has no effect. ``spi_miso`` is 0 after every other rising
edge and keeps its value while ``spi_cs_n`` is high. ``spi_cs_n`` must be high for
at least 100 ns between transfers, and the first rising edge of ``spi_sclk`` must
come at least 50 ns after ``spi_cs_n`` falls. SPI transfers are ignored while
``rst_n`` is low.

``spi_cs_n`` is sampled on ``clk`` only, through a two-stage synchronizer. The shift
logic is cleared two to four ``clk`` periods after ``spi_cs_n`` rises, so a write
whose ``spi_cs_n`` rises at once after edge 40 is still taken at that edge, while a
rise within the input budget of section 8 after edge 39 clears the logic before
edge 40. The shift logic is released two to four ``clk`` periods after ``spi_cs_n``
falls, within the 50 ns before the first edge, so the SPI port needs ``clk``
running.

5.2 Register map
----------------

The registers are listed in the following table. Unlisted addresses read 0 and
ignore writes. Unused bits read 0. ID bits 31:8 name the chip and its base
layers (0x425401 in revisions 1.0 and 1.1, 0x425402 in revision 2.0, 0x425403 in
revisions 3.0 and 3.1, 0x425404 in revision 4.0 and release 5.0, 0x425405 in
release 6.0), bits 7:4 give the metal revision, which restarts at 0 with new base
layers (1 in revision 3.1, 0 in revisions 3.0 and 4.0 and in releases 5.0 and
6.0), and bits 3:0 give ``SURVIVORS``. ID therefore reads 0x42540404 in revision
4.0 (four survivors), 0x42540408 in Baryte-TRK8, release 5.0 (eight survivors,
section 10), and 0x42540504 in Baryte-TRK-C, release 6.0 (four survivors, section
11). A part of release 7.0 reads the ID of the part that it replaces (section
6), so the whole ID tells the revision up to 6.0 only (section 4.2).

=======  ===============  ======  ============  ==================================================
Addr     Name             Access  Reset         Content
=======  ===============  ======  ============  ==================================================
0x00     ID               RO      see content   Bits 3:0 ``SURVIVORS``, bits 7:4 metal
                                                revision, bits 31:8 chip and base layers.
                                                0x42540404 in revisions 4.0 and 7.0,
                                                0x42540408 in releases 5.0 and 7.0,
                                                0x42540504 in releases 6.0 and 7.0
0x01     CONTROL          RW      0             Bit 0 ``LINK_RESET``
0x02     ACTION           WO      none          Bit 0 ``MBIST_START``, bit 1 ``GAIN_COMMIT``,
                                                reads 0
0x03     STATUS           RW1C    0             Sticky events, bits 6:0 (table below),
                                                and read-only state in bits 19:16
0x04     IRQ_MASK         RW      0             Bits 6:0 enable the matching STATUS bits
0x05     MBIST_RESULT     RO      0             Bits 8:0 fail for ``u_win0``, ``u_win1``,
                                                ``u_ctx0`` to ``u_ctx4``, ``u_tb0``, ``u_tb1``,
                                                bit 16 pass (run done, no fail)
0x06     FRAME_COUNT      RO      0             Bits 15:0 good frames, bits 31:16 bad frames,
                                                each wrapping
0x08     CLASS_LO         RW      0             C/N0 class of channels 0 to 15, 2 bits each,
                                                channel n in bits 2n+1:2n
0x09     CLASS_HI         RW      0             Channels 16 to 31 likewise
0x10+    GAIN             RW      see 5.4       Address 0x10 + 4 x class + g, g = 0 for K1,
                                                1 for K2, 2 for K3, in bits 15:0
=======  ===============  ======  ============  ==================================================

The bits of STATUS are listed in the following table. Writing 1 to a sticky bit
clears it. An event in the same cycle as the clear wins, and the bit stays set.

=====  =====================  ====================================================
Bit    Name                   Set when
=====  =====================  ====================================================
0      CRC_ERROR              A bad frame was received
1      OVERRUN                A sample was dropped at a held side, only when
                              the frame leaves its channel active, or a window
                              closed while its side was still held (section
                              3.2)
2      EPOCH_GAP              A good frame skipped or repeated an epoch number
3      MBIST_REFUSED          ``MBIST_START`` was written while not allowed
4      MBIST_DONE             An MBIST run ended
5      GAIN_WRITE_DROPPED     A GAIN write arrived while ``SHADOW_BUSY`` was set
6      COMMAND_DROPPED        A command was discarded while ``LINK_RESET`` was
                              set, or ``LINK_RESET`` was set while the core clock
                              domain held a command (section 4.1)
16     MBIST_BUSY             (read-only) An MBIST run is in progress
17     LANE_IDLE              (read-only) No window is queued or in process and
                              ``cmd_builder`` holds no command. Commands in the
                              command FIFO and on the link side are not counted
18     SHADOW_BUSY            (read-only) A queued or running window uses the
                              shadow gain bank
19     ACTIVE_BANK            (read-only) Gain bank used by windows that close now
=====  =====================  ====================================================

``irq`` is high while any STATUS bit 6:0 is set together with its IRQ_MASK bit.

5.3 Gain banks
--------------

There are two banks of 4 classes x 3 gains. Windows latch the active bank and their
channel's class at their close. GAIN reads and writes go to the other bank, the
shadow. ``GAIN_COMMIT`` swaps the banks at once, so windows that close after it use
the new gains. After a swap the new shadow may still be used by queued windows.
While it is (``SHADOW_BUSY``), GAIN writes are dropped and ``GAIN_WRITE_DROPPED`` is
set. A host writes a full gain set, commits, and waits for ``SHADOW_BUSY`` to clear
before the next set.

5.4 Gain reset values
---------------------

Both banks reset to the values in the following table.

=======  ========  ========  ========
Class    K1        K2        K3
=======  ========  ========  ========
0        0x1000    0x0200    0x0010
1        0x2000    0x0400    0x0020
2        0x3000    0x0800    0x0040
3        0x4000    0x1000    0x0080
=======  ========  ========  ========

5.5 MBIST
---------

Writing ``MBIST_START`` while ``LINK_RESET`` is set, ``LANE_IDLE`` is set and
``MBIST_BUSY`` is clear starts a March C- run on all nine SRAMs (Baryte-TRK
specification, section 8). Otherwise the write sets ``MBIST_REFUSED`` and nothing
else happens, so a start written during a run, its last guard cycles included, is
refused. During the run ``MBIST_BUSY`` is set, and frames are discarded without
counting in FRAME_COUNT or setting a STATUS bit. A frame whose first record arrives
during the run is discarded up to its END record, even where it ends after the run.
At the end ``MBIST_DONE`` is set, MBIST_RESULT holds the outcome, and every channel
restarts. MBIST_RESULT is cleared when a run starts.


The write of ``MBIST_START`` takes effect at one rising edge of ``clk``, 2 to 4
``clk`` periods after edge 40 of the write, as every SPI write does (section 4.1).
``MBIST_BUSY`` is set from the next rising edge of ``clk``. The run ends 5,130
``clk`` periods after the edge at which the write takes effect: ``MBIST_BUSY``
clears and ``MBIST_DONE`` is set at that edge, 5,132 to 5,134 ``clk`` periods
after edge 40 of the write. The 5,130 periods are 1 for the start to reach the
controller, 2 quiet cycles before ``BIST_EN`` rises and 2 after, 5,120 march
operations, 3 cycles to drain the last reads and 2 quiet cycles after ``BIST_EN``
falls. A start that takes effect at the edge at which ``MBIST_BUSY`` clears, or
earlier, is refused. ``LINK_RESET`` may be cleared during
a run. The run length is the same in every revision from 2.0 on and in both speed
grades.

6. Resets
=========

The resets, their minimum lengths and their outcomes are given in the following
table.

==================  ===================================  ===================================================
Reset               Minimum length                       Outcome
==================  ===================================  ===================================================
``rst_n`` low       16 ``link_in_clk`` periods (320 ns)  Every register at its reset value. Every channel
                    with ``clk`` and ``link_in_clk``     inactive, no window queued, MBIST idle. Outputs
                    running                              ``cmd_out_frame``, ``cmd_out_data``, ``irq`` and
                                                         ``spi_miso`` at 0. SRAM contents are not used
                                                         until written again
``LINK_RESET``      4 ``link_in_clk`` periods (two SPI   Link receiver, command serializer and both FIFOs
                    writes are always further apart)     held. A frame in progress is discarded without
                                                         effect. Commands formed meanwhile are discarded.
                                                         Tracking of queued windows goes on, and the
                                                         epoch count resumes by epoch number
``spi_cs_n`` high   100 ns                               SPI shift logic cleared. A write completed at
                                                         edge 40 still takes effect
==================  ===================================  ===================================================

A frame is in progress until the core has taken its last record, which happens
within 140 ns of its last byte with ``link_in_clk`` running. ``link_in_clk`` may
stop once it has given three rising edges after the one that samples a frame's last
byte. With fewer, the frame stays in progress until the clock runs again. A frame
that ``rst_n`` or ``LINK_RESET`` meets in progress has no effect, and the next frame
then shows a skipped epoch. A frame taken before ``LINK_RESET`` arrives closes its
windows as usual, and the commands that they form after the set edge are dropped
with ``COMMAND_DROPPED``. ``LINK_RESET`` takes hold within 4 ``clk`` periods after
edge 40 of the write that sets it. ``rst_n`` clears ``LINK_RESET``. A write whose
edge 40 comes after ``rst_n`` falls is lost. Edges that follow the rise of ``rst_n``
within the same transfer are ignored until ``spi_cs_n`` rises, and ``spi_miso``
stays 0 for them.


No port accepts a transfer while the logic behind it is in reset. Link bytes are
ignored while ``rst_n`` is low or ``LINK_RESET`` is set. SPI edges are ignored while
``rst_n`` is low. ``cmd_out_clk`` follows ``link_in_clk`` in every state. The first
byte of a frame may be sampled at the fifth rising edge of ``link_in_clk`` after
``rst_n`` rises, or at the 12th rising edge of ``link_in_clk`` after edge 40 of the
SPI write that clears ``LINK_RESET``. ``LINK_RESET`` must be released between
frames, because the tail of a frame in progress is received as a short, bad frame.
The first SPI transfer may start 50 ns after ``rst_n`` rises.


Revisions up to 6.1 release the SPI shift logic as soon as ``rst_n`` rises, so the
edges that follow within the same transfer are counted again from edge 1 and can
form a write. A host that resets those parts during a transfer raises
``spi_cs_n`` at least 100 ns before it releases ``rst_n``. Revision 7.0 keeps the IDs
of revisions 4.0, 5.0 and 6.0, so the ID does not tell it from them, and the same
sequence is harmless on it.

7. Contention
=============

Where two requests meet on one address or resource, the outcome is given in the
following table.

==================================================  ===============================================
Requests                                            Outcome
==================================================  ===============================================
Link sample write and lane fetch on one window      The write takes the cycle, the fetch retries.
SRAM                                                No update is delayed
Context SRAM read of parents and write of kept      Never the same word: parents are in the
branches                                            channel's bank, kept branches in the other
Traceback SRAM decision write and walk              Never the same word: the write and walk of one
                                                    window finish before the next window's start
CLASS or GAIN write and a window's close            A write that reaches the core clock before the
                                                    channel's close is used by that window
Two GAIN_COMMIT writes                              Each swaps the banks
STATUS event and write-1-to-clear in one cycle      The event wins
``MBIST_START`` during traffic                      Refused, ``MBIST_REFUSED``
``MBIST_START`` during a run                        Refused, ``MBIST_REFUSED``
SPI write and a read of the same register in the    The read returns the written value
next transfer
==================================================  ===============================================

8. Port timing
==============

Port timing is given in the following table. Every budget is taken at the pin of
the clock named. The budgets are those of release 1.0, with the ``scan_en`` row
added in revision 7.0, and hold in both speed grades, since each is taken against
the link, SPI or scan clock, whose periods do not change.

======================================  ==========  =================================  ============
Ports                                   Clock       Budget                             Modes
======================================  ==========  =================================  ============
``link_in_data``, ``link_in_frame``     link_clk    input 2 ns min, 9 ns max           func, mbist
``cmd_out_data``, ``cmd_out_frame``     cmd_clk     output 0 ns min, 11 ns max, 10 pF  func, mbist
``spi_cs_n``, ``spi_mosi``              spi_clk     input 45 ns max                    func, mbist
``spi_miso``                            spi_clk     output 50 ns max                   func, mbist
``scan_in``, ``scan_out``               scan_clk    input 16 ns, output 20 ns          shift
``scan_en``                             scan_clk    input 4 ns min, 16 ns max          shift
``scan_out``                            scan_clk    40 ns maximum delay                capture
``rst_n``, ``irq``                      none        asynchronous                       all
======================================  ==========  =================================  ============

``scan_en`` changes between shift and capture, in either direction, no earlier
than 4 ns and no later than 16 ns after the rising edge of ``clk`` at its pin. The
``shift`` mode times that change for setup and hold at every scan register and
clock gate. ``spi_cs_n`` keeps its budget against ``spi_sclk``, although only its
synchronizer on ``clk`` samples it (section 5.1).

9. Figures of the testbench
===========================

The workload run (plusargs beginning ``+test=workload``) closes all 32 windows in
one frame, repeatedly, and prints three figures. ``FIGURE burst_cycles N`` counts
``clk`` cycles from the last byte of the frame that closes all 32 windows at the
pins to the last command byte at the pins. ``FIGURE burst_start_ns`` and
``FIGURE burst_end_ns`` bound one such burst in simulation time and give the
window for power. The limit for ``burst_cycles`` is 11,760 in both speed grades
and for both derivatives.

10. Baryte-TRK8
===============

Baryte-TRK8 is release 5.0, a derivative of revision 4.0 that keeps eight
survivors per channel instead of four. It is sold at 117.6 MHz only, with ``clk``
at 8.5 ns. Its ports, pad order, frame and command formats, registers, resets,
contention rules and port timing are those of revision 4.0, and so is every rule
of sections 2 to 9 unless this section gives another figure.

ID reads 0x42540408. Bits 31:4 are those of revision 4.0 (0x4254040) and bits 3:0
give ``SURVIVORS`` = 8. A host reads the whole ID once after ``rst_n``. Bits 31:4
give the revision and its rules, which are the same for both parts, and bits 3:0
tell Baryte-TRK (4) from Baryte-TRK8 (8). A host that serves both parts takes the
burst time and the outcome of an early close below from bits 3:0. Baryte-TRK-C
reads 4 in bits 3:0 and has the figures of Baryte-TRK (section 11).

What a host sees differently on Baryte-TRK8 is given in the following table.

==================================  ==========================  ==========================
Item                                Baryte-TRK, revision 4.0    Baryte-TRK8, release 5.0
==================================  ==========================  ==========================
ID                                  0x42540404                  0x42540408
``clk``                             117.6 MHz or 125 MHz        117.6 MHz
``burst_cycles`` of the workload    5,274, about 45 us at       10,474, about 89 us at
                                    8.5 ns                      8.5 ns
Limit of ``burst_cycles``           11,760                      11,760
==================================  ==========================  ==========================

The commands of a burst in which all 32 windows close therefore arrive over about
twice the time. Frames at least 5 us apart with windows of 20 epochs still never
overrun (section 3.2), with about 12 us in hand. A close bit that ends a window
early just behind a burst costs more samples than on Baryte-TRK. When all 32
windows close at frame 0 and channel 31's next window is closed at frame 1 after
one epoch, that channel's samples of frames 2 to 17 at 5 us, 16 frames, are
dropped and ``OVERRUN`` is set in STATUS. The window that holds them is coasted,
and its command has ``WINDOW_ERASED`` and ``OVERRUN`` set. Every close still gives
one command. At four survivors about half as many frames are dropped. The figures
are derived in the Baryte-TRK specification, sections 16.6 and 16.7.

11. Baryte-TRK-C
================

Baryte-TRK-C is release 6.0, a cost-down derivative of revision 4.0 on smaller
SRAMs and a smaller die. Its function is that of revision 4.0 at four survivors,
cycle for cycle. It is sold at 117.6 MHz only, with ``clk`` at 8.5 ns. Its ports,
pad order, frame and command formats, registers, resets, contention rules, port
timing, burst and MBIST are those of revision 4.0, and so is every rule of
sections 2 to 9. A host drives it exactly as Baryte-TRK. Its bond pads lie
elsewhere on a smaller die (integration notes, section 11).

ID reads 0x42540504. Bits 31:8 (0x425405) name the part's own base layers, bits
7:4 give metal revision 0 and bits 3:0 give ``SURVIVORS`` = 4. Bits 31:4
(0x4254050) carry the rules of revisions 3.1 and 4.0, and the rules of section 4
name the part beside them. Only the whole ID tells the part from Baryte-TRK, which
reads 0x42540404. The testbench's cases of the part are those of Baryte-TRK at
8.5 ns with the ID read changed, and every other word of them is equal.

At four survivors half of the words of every context SRAM and half of every
decision word are never used, so the part holds smaller SRAMs. A host never sees
them, and apart from the ID no register, command, status bit or figure changes.
The items are compared in the following table.

========================================  ========================  =========================
Item                                      Baryte-TRK, revision 4.0  Baryte-TRK-C, release 6.0
========================================  ========================  =========================
ID                                        0x42540404                0x42540504
``clk``                                   117.6 MHz or 125 MHz      117.6 MHz
Context SRAMs (``u_ctx0`` to ``u_ctx4``)  512 words of 32 bits      256 words of 32 bits
Traceback SRAMs (``u_tb0``, ``u_tb1``)    512 words of 32 bits      512 words of 16 bits
``burst_cycles`` of the workload          5,274 at 8.5 ns           5,274 at 8.5 ns
========================================  ========================  =========================

MBIST is the same seen from the pins (section 5.5). A run marches addresses 0 to
511 on all nine SRAMs, and each SRAM is marched over its own words only, so a
256-word context SRAM takes no access at addresses 256 to 511. The run still ends
5,130 ``clk`` periods after the edge at which the start takes effect, and
``MBIST_DONE`` is set 5,132 to 5,134 periods after edge 40 of the write.
MBIST_RESULT keeps its bits (bit 7 for ``u_tb0``) and reads 0x00010000 when all
nine SRAMs pass. The memories are given in the Baryte-TRK specification, section
17.
