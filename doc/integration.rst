.. =============================================================================
.. integration.rst : notes for chip and board integration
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
``irq``. ``test_mode``, ``scan_en`` and ``scan_in`` are tied low on the board and
driven only by a tester. Baryte is the only device on its SPI bus, because
``spi_miso`` is always driven. The pad ring, with each pad's side, position, cell
and bond pad centre, is given in the Baryte-TRK pad order document. The derivative
Baryte-TRK8 of release 5.0 is pin compatible and is connected in the same way
(section 10). The derivative Baryte-TRK-C of release 6.0 is connected in the same
way and has the same pad order, but it sits on a smaller die with its bond pads
elsewhere (section 11).

2. Supplies
===========

The supplies and their pads are listed in the following table. The supply rails
run through every pad cell, so the pads of one rail are joined in the ring, and
they should also be joined on the board.

=========  ========  =====  ===========================================================
Supply     Voltage   Pads   Place
=========  ========  =====  ===========================================================
VDD        1.2 V     6      Core and SRAMs: one on the west and on the south side, two
                            on the east and on the north side
VSS        0 V       6      Core ground, beside each VDD pad
IOVDD      3.3 V     4      Pad ring, one on each side
IOVSS      0 V       4      Pad ring ground, beside each IOVDD pad
=========  ========  =====  ===========================================================

The core's highest load is the burst in which all 32 windows close in one frame.
Its power at the typical corner over that burst, and the static drop on the core
grid at that power and at 1.25 times it, are given in the following table for
each part and speed grade of release 7.0 (sign-off run 046), of revision 4.0
(run 032), of Baryte-TRK8 (release 5.0, run 038), of Baryte-TRK-C (release 6.0,
run 042) and of the parts already shipped. The limit is 2% per rail at 1.25 times the burst power. The pads' own
current is not included.

========  ==========  ===========  =================  ======================
Release   Grade       Burst power  Drop VDD / VSS     Drop at 1.25 x
========  ==========  ===========  =================  ======================
7.0       125 MHz     61.0 mW      0.427% / 0.325%    0.533% / 0.406%
7.0       117.6 MHz   58.0 mW      0.402% / 0.306%    0.503% / 0.383%
7.0 (8)   117.6 MHz   58.2 mW      0.363% / 0.322%    0.454% / 0.402%
7.0 (C)   117.6 MHz   57.6 mW      0.608% / 0.278%    0.760% / 0.347%
6.0 (C)   117.6 MHz   57.4 mW      0.493% / 0.266%    0.616% / 0.333%
5.0 (8)   117.6 MHz   58.4 mW      0.462% / 0.323%    0.578% / 0.404%
4.0       125 MHz     60.9 mW      0.439% / 0.365%    0.548% / 0.456%
4.0       117.6 MHz   57.9 mW      0.413% / 0.344%    0.517% / 0.430%
3.1       125 MHz     60.6 mW      0.484% / 0.328%    0.605% / 0.409%
3.1       117.6 MHz   57.7 mW      0.456% / 0.309%    0.570% / 0.386%
3.0       125 MHz     60.6 mW      0.484% / 0.328%    0.605% / 0.409%
3.0       117.6 MHz   57.7 mW      0.456% / 0.309%    0.570% / 0.386%
2.0       125 MHz     78.4 mW      0.515% / 0.402%    0.643% / 0.503%
2.0       117.6 MHz   74.5 mW      0.485% / 0.379%    0.606% / 0.474%
1.0, 1.1  117.6 MHz   75.9 mW      0.456% / 0.388%    0.571% / 0.485%
========  ==========  ===========  =================  ======================

A board supply sized for release 1.0 serves every later release of Baryte-TRK,
since revisions 3.0, 3.1, 4.0 and 7.0 draw less in both grades. Baryte-TRK8 draws 58.4 mW over a
burst twice as long (89 us, 5.2 uJ), also less than release 1.0, and
Baryte-TRK-C draws 57.4 mW over the burst of Baryte-TRK (44.8 us, 2.6 uJ). Release 2.0 at 125 MHz draws 2.5 mW more than that.

3. Clocks
=========

The clocks and their sources are listed in the following table.

==================  =====================  ============  ==========================================
Pad                 Source                 Frequency     Use
==================  =====================  ============  ==========================================
``clk``             Oscillator             117.6 MHz     Core, lane, SRAMs, MBIST (117.6 MHz grade)
``clk``             Oscillator             125 MHz max   Core, lane, SRAMs, MBIST (125 MHz grade)
``link_in_clk``     Correlator             50 MHz        Link receiver, command serializer;
                                                         forwarded on ``cmd_out_clk``
``spi_sclk``        Host                   10 MHz max    SPI shift logic, low when idle
``clk``             Tester (test mode)     25 MHz max    Every register, in scan shift and capture
==================  =====================  ============  ==========================================

Both speed grades are one layout, built for ``clk`` at 8.0 ns, and each part is
judged by the sign-off of its grade. A part of the 117.6 MHz grade takes ``clk`` at
117.6 MHz, and a part of the 125 MHz grade at up to 125 MHz. Baryte-TRK8 and
Baryte-TRK-C are sold in the 117.6 MHz grade only and take ``clk`` at 117.6 MHz.
Each has a layout of its own, built for ``clk`` at 8.5 ns. ``clk`` and
``link_in_clk`` must run while ``rst_n`` is low. ``link_in_clk`` may stop once it
has given three rising edges after the one that samples a frame's last byte, and
the command path then holds back the lane (interface specification, sections 4
and 6).
``cmd_out_clk`` follows ``link_in_clk`` in every state, reset included.

4. Reset and start-up
=====================

The minimum reset lengths are given in the interface specification, section 6. A
host brings the chip into operation in the following order.

1. Hold ``rst_n`` low for at least 320 ns (16 ``link_in_clk`` periods) with
   ``clk`` and ``link_in_clk`` running, then release it. The first SPI transfer
   may start 50 ns later.
2. Write the gain banks (GAIN, shadow bank), then ``GAIN_COMMIT``, and wait until
   ``SHADOW_BUSY`` clears. Write the other bank the same way if both should match.
3. Write ``CLASS_LO`` and ``CLASS_HI`` for the channels in use.
4. Set ``IRQ_MASK`` for the events that the host handles.
5. The correlator starts sending frames, at least 5 us apart, from the fifth
   rising edge of ``link_in_clk`` after ``rst_n`` rises. Channels start when their
   active bit sets.

``LINK_RESET`` holds the link receiver, the command serializer and both FIFOs for
as long as it is set (4 ``link_in_clk`` periods at least), and must be released
between frames. Every command is 12 bytes with its own CRC. ``BIT_VALID`` rises
after a channel has processed 32 windows.

A host that sets ``LINK_RESET`` in traffic and must know whether corrections were
lost clears ``COMMAND_DROPPED`` first, writes CONTROL, waits until ``LANE_IDLE``
reads 1 and then reads STATUS. What a clear bit then means depends on the whole
ID, read once after ``rst_n`` (interface specification, sections 4.1 and 4.2), as
given in the following table.

==================================  ===============================================================
ID                                  A clear ``COMMAND_DROPPED`` after ``LINK_RESET`` means
==================================  ===============================================================
0x4254010x                          Nothing. Waiting commands are lost without the bit, so the host
                                    takes every correction since the last command it saw as lost
0x4254011x, 0x4254020x, 0x4254030x  No command was lost on the core side. The command in the output
                                    register and the one on the pins can be lost without the bit,
                                    so the host takes the last two commands as possibly lost
0x4254031x, 0x4254040x, 0x4254050x  No command was lost. A set bit can also come from a command that
                                    left whole up to 3 ``clk`` periods before the set edge
==================================  ===============================================================

Baryte-TRK8 reads 0x42540408 and falls under the last row. Bits 3:0 of the same
ID tell Baryte-TRK (4) from Baryte-TRK8 (8), and a host that serves both parts
takes the burst time and the outcome of an early close behind a burst from them
(section 10). Baryte-TRK-C reads 0x42540504, which also falls under the last row.
It reads 4 in bits 3:0 and has the burst time of Baryte-TRK (section 11).

A set bit means in every revision that one or more commands may be lost. The
correlator sees a command that was cut off as shorter than 12 bytes.

5. Timing at the pins
=====================

The port budgets are those of the interface specification, section 8. The
correlator must launch link bytes so that they arrive 2 to 9 ns after the rising
edge of ``link_in_clk`` at the pin, and must sample ``cmd_out_data`` on the next
rising edge of ``cmd_out_clk``, which leaves the chip up to 11 ns before the data
is valid. The output pads drive the 10 pF board load within their delay tables,
although it lies above their Liberty capacitance limit. SPI inputs must be valid
within 45 ns of the rising ``spi_sclk`` edge and ``spi_miso`` is valid within
50 ns of it.

6. Test modes
=============

6.1 Scan
--------

The chip has eight scan chains of 936 or 937 registers between ``scan_in[7:0]``
and ``scan_out[7:0]``. Every register but the first stage of each synchronizer is
on a chain. Baryte-TRK8 has the same chains with 960 or 961 registers each, so it
shifts 961 cycles a pattern (Baryte-TRK specification, section 16.9). Baryte-TRK-C
has 932 or 933 registers a chain and shifts 933 cycles a pattern (Baryte-TRK
specification, section 18). A tester enters scan as follows.

1. Drive ``test_mode`` high. The link and SPI registers move onto ``clk`` through
   the test clock multiplexers, and the reset synchronizers are bypassed, so
   ``rst_n`` reaches every register directly.
2. Hold ``rst_n`` high and the functional inputs still.
3. Shift with ``scan_en`` high and ``clk`` at 25 MHz at most, 937 cycles a pattern.
4. Capture with ``scan_en`` low for one ``clk`` pulse, then shift again.

``scan_en`` may change from 4 ns to 16 ns after the rising edge of ``clk`` at the
pins, both where the last shift edge ends and where the capture pulse ends
(interface specification, section 8).

``scan_out`` is gated by ``test_mode`` and stays low in operation. From revision
3.0 on, the registers behind clock gates are clocked in shift through each gate's
test enable, which is ``scan_en``, and follow their functional enables in capture.

6.2 Memory test
---------------

MBIST runs in operation (``test_mode`` low), at speed on ``clk``, and only with the
link held. The host sets ``LINK_RESET``, waits until ``LANE_IDLE`` reads 1, writes
``MBIST_START`` (refused while a run is busy), and waits for ``MBIST_DONE``, which
is set 5,132 to 5,134 ``clk`` periods after edge 40 of the write (interface
specification, section 5.5), about 44 us at 117.6 MHz and 41 us at 125 MHz.
``MBIST_RESULT`` then reads 0x00010000 when all nine SRAMs pass. A failing SRAM
clears the pass bit and sets its own bit (0x00000001 for ``u_win0``, 0x00000010 for
``u_ctx2``). Every channel restarts afterwards, so tracking resumes from
the start state when ``LINK_RESET`` is cleared between frames. Baryte-TRK-C runs
MBIST in the same way, with the same length and the same MBIST_RESULT bits,
although its context and traceback SRAMs are smaller (interface specification,
section 11).

7. Keep-out
===========

The 300 x 300 um northeast corner of the core is reserved for the radiation
lot-acceptance monitor. It holds no rows, a placement blockage and routing
blockages on Metal1 to Metal5, so no cell or signal wire of Baryte is drawn there.
Only metal fill and the TopMetal1 and TopMetal2 power straps cross it. The monitor
may be drawn there on the device layers and Metal1 to Metal5, after the fill is
cleared from its outline. Its supply can be taken from the TopMetal1 straps.

8. Hand-off views
=================

``make handoff`` builds the views of revision 4.0 from its final layout under
``build/baryte/handoff`` (after ``make signoff``, which builds the layout and signs
off both speed grades). One set of views serves both grades, and only the SDC
comes at each grade's period. The views are listed in the following table.

==================================  ==========================================================
View                                Content
==================================  ==========================================================
``baryte.gds``                      Final layout with seal ring and fill, the one judged by
                                    DRC and LVS
``baryte.lef``                      Abstract: die outline, pins on their bond pads, supply
                                    pins, obstructions
``baryte.v``, ``baryte_pg.v``       Final netlist without and with supply pins
``baryte_CORNER.lib``               Timing model at the slow (1.08 V, 125 C), typical
                                    (1.2 V, 25 C) and fast (1.32 V, -40 C) corner
``baryte_CORNER.spef``              Parasitics of the final layout at each corner
``sdc/MODE.sdc``                    Constraints of func, shift, capture and mbist with
                                    ``clk`` at 8.0 ns (125 MHz grade), each standing alone
``sdc/MODE_8p5.sdc``                Constraints of func and mbist with ``clk`` at 8.5 ns
                                    (117.6 MHz grade), each standing alone
==================================  ==========================================================

The timing models and the SPEF files come from the layout flow's own extraction.
The sign-off extracts the layout with the kit's rules. In release 1.1 it read setup
at the slow corner about 0.14 ns better than the models did, so the models are the
more pessimistic. Shift and capture run on the 40 ns scan clock, and their views,
with the asynchronous pads bounded at 8.0 ns, serve both grades.

Baryte-TRK8 and Baryte-TRK-C have views of the same kinds from their own final
layouts, named ``baryte8`` and ``baryte_c`` under ``build/baryte8/handoff`` and
``build/baryte_c/handoff``, with the SDC of the four modes at 8.5 ns only. The
abstract of Baryte-TRK-C has the outline of its 2,590 um die and its pins on its
own bond pads, which ``make PART=baryte_c pad-ring`` holds to the positions that
the pad rule gives (section 11.1).

8.1 Four-state simulation
-------------------------

The kit's SRAM simulation models start with every word unknown, and a window
SRAM word is written only by the samples that arrive for it, each half by its
own epoch. The lane fetches all ten words of every window, 20 epochs, also of a
coasted window that holds fewer samples (closed early, or damaged by a lost or
skipped frame). It runs a coasted window with zero gains and holds the state
past the window's count (interface specification, section 3.2), so in silicon
the words read there change nothing. In a four-state simulation the
zero gain times the unknown error of such a word is unknown, in the RTL and in
the netlist alike. The first time that a coasted window reads a half word of
its channel and side that no sample has written since power-up, its state
becomes unknown, its command leaves with unknown ``cmd_out_data`` bytes, and the
channel's later windows, which start from that state, stay unknown.

In the bench's cases this happens at the following steps, at four and at eight
survivors alike. In errors, the first frame (section close19) brings channel 3's
close bit with its first sample, so its window closes coasted at count 1 on
side 0. The lane's first fetch of it, word 0 of channel 3 (epochs 0 and 1) on
``u_win0``, returns an unknown upper half, epoch 1, at 11.6 us, and the first
unknown byte leaves at 13.6 us. In random, channel 21 does the same in the
first frame (15.9 us, 17.9 us). In overrun, frame 21 (section short) closes all
32 windows after one epoch on side 1, whose words no sample has yet written
past epoch 0, and the lane reaches them behind the full windows of frame 20:
word 0 of channel 0 on ``u_win1`` returns an unknown upper half at 140.9 us, the
first unknown byte leaves at 143.1 us (185.1 us and 187.3 us at eight
survivors). The cases active, reset_link and spi, and at eight survivors
reset_core, read such words as well, in coasted windows that their steps cut
short or damage. The steps were found with ``make handoff-xsim-bad`` and the
same target with ``XSIM_RTL=1``, which names each window that reads an unknown
word, and the times are those of these runs, equal on the RTL and the netlists.

A simulation avoids it by writing every word of the SRAMs before the traffic
starts. An MBIST run does this (section 6.2): its March C- writes every word of
all nine SRAMs and leaves each at zero. The simulation releases ``rst_n``, sets
``LINK_RESET``, writes ``MBIST_START`` and waits for ``MBIST_DONE`` (at most
5,134 ``clk`` periods after edge 40 of the write) before its first frame. The
SRAMs keep their words through ``rst_n``, so the chip may be reset again before
the traffic, as in the runs below. Writing known values into the
SRAM models' memory arrays at time zero from the testbench avoids it in the
same way. That was not run.

``make handoff-xsim`` runs every case of a part this way on its hand-off
netlist, in a four-state simulation of the locked bench: the twelve bench cases
of each grade's sign-off configuration, the MBIST refusal and restart cases and
the walk case, with ``clk`` at the grade's period (8.5 ns, and for the 125 MHz
grade its own forms of the cases that the period changes at 8.0 ns). Each run is
reset, ``LINK_RESET``, ``MBIST_START``, ``MBIST_RESULT`` read back as 0x00010000,
then the case as committed, from its own reset. It passes when every command is
given without error, the bench passes, and none of the window SRAMs' reads
returns an unknown half. The results are given in the following table (run 043,
on the hand-off netlists of release 6.0, built in run 042; and again in the
clean-checkout run 044). Every case of every part passes, so no case shows an
unknown output after the MBIST run, and there is no finding to list.

==================  ========  ====================  =================  ====================
Case                clk (ns)  Baryte-TRK            Baryte-TRK8        Baryte-TRK-C
==================  ========  ====================  =================  ====================
workload            8.5       pass, 96 commands     pass, 96           pass, 96
spi                 8.5       pass, 8               pass, 8            pass, 8
errors              8.5       pass, 382             pass, 382          pass, 382
overrun             8.5       pass, 160             pass, 225          pass, 160
gains               8.5       pass, 128             pass, 128          pass, 128
mbist               8.5       pass, 128             pass, 128          pass, 128
reset_core          8.5       pass, 260             pass, 261          pass, 260
reset_link          8.5       pass, 387             pass, 387          pass, 387
reset_spi           8.5       pass, 96              pass, 96           pass, 96
coast               8.5       pass, 244             pass, 527          pass, 244
active              8.5       pass, 131             pass, 131          pass, 131
random              8.5       pass, 101             pass, 101          pass, 101
mbist_refuse        8.5       pass, 96              pass, 96           pass, 96
mbist_restart       8.5       pass, 96              pass, 96           pass, 96
walk                8.5       pass, 356             pass, 364          pass, 356
mbist_125           8.0       pass, 128             n/a                n/a
reset_link_125      8.0       pass, 387             n/a                n/a
random_125          8.0       pass, 101             n/a                n/a
mbist_restart_125   8.0       pass, 96              n/a                n/a
==================  ========  ====================  =================  ====================

The cases of Baryte-TRK8 and Baryte-TRK-C are their own forms (``NAME_s8``,
``NAME_c``). The 125 MHz grade shares the other cases with the 117.6 MHz grade,
which the runs at 8.5 ns cover. ``make handoff-xsim-bad`` runs errors, random and
overrun from their first reset without MBIST, and each fails on unknown
``cmd_out_data``. The same target with ``XSIM_CASES`` naming active, errors,
overrun, random, reset_link and spi, and at eight survivors reset_core too, gave
the same outcome before release 6.1: each of them fails without MBIST.

9. Known weaknesses
===================

* Two mutants of the bench's draw change no output under any input sequence of
  the RTL: a bit of a comparison that only bits 26 and 27 decide, and a counter
  that no output reads in the MBIST march. Two more act only through clocks and
  read enables whose extra activity the design discards (the lane clock gate's
  scan enable, caught by the scan simulation of the netlist, and an SRAM read
  enable during MBIST).
* Reads over SPI in test mode are not defined and not tested.
* In revisions 1.1, 2.0 and 3.0 a command that the link side has already taken,
  in its output register or on the pins, is lost at ``LINK_RESET`` without
  ``COMMAND_DROPPED`` (interface specification, section 4.2). Revisions 3.1 and
  4.0 and Baryte-TRK-C report it.
* In revisions 3.1 and 4.0 and in Baryte-TRK-C ``COMMAND_DROPPED`` can also be set
  by a command that left whole, when its frame fell up to 3 ``clk`` periods before
  the set edge.
* The bench checks the cause of ``COMMAND_DROPPED`` added in revision 1.1 only
  where its outcome is certain, so the two ``clk`` edges of the read pointer's
  synchronizer are not checked exactly. An assertion of the RTL checks instead
  that the FIFO's write side takes the read pointer only from its synchronizer.
* Until release 6.1 no traceback walk of any case at four survivors passed
  through survivor 3. The walk cases of release 6.1 take every index at the start,
  inside and at the last step of a walk on every part (on Baryte-TRK-C, nibble 3
  starts 8 walks and is taken at 245 inner and 8 last steps; specification,
  section 6.5).

10. Revisions
=============

The revisions are told apart by ID (address 0x00), as given in the following
table. Bits 31:8 name the chip and its base layers, bits 7:4 the metal revision,
and bits 3:0 ``SURVIVORS``, which is 4 up to release 4.0, 8 in release 5.0 and 4
in release 6.0. The metal revision restarts at 0 with new base layers, so a host
reads the whole ID. A host that read bits 7:4 alone would take revisions 2.0, 3.0
and 4.0 and release 6.0 for release 1.0, and 3.1 for 1.1 (interface
specification, section 4.2).

========  ==============  ===============  ================================================
Release   Metal revision  ID               Behaviour
========  ==============  ===============  ================================================
1.0       0               0x42540104       ``LINK_RESET`` drops waiting commands without
                                           ``COMMAND_DROPPED`` (erratum)
1.1       1               0x42540114       ``COMMAND_DROPPED`` also set when ``LINK_RESET``
                                           meets commands held on the core side
2.0       0               0x42540204       As 1.1, on new base layers, in speed grades of
                                           117.6 MHz and 125 MHz
3.0       0               0x42540304       As 2.0, on new base layers with clock-gated
                                           register banks and lower burst power
3.1       1               0x42540314       As 3.0, and ``COMMAND_DROPPED`` also set for a
                                           command in the output register or on the pins
4.0       0               0x42540404       As 3.1, on new base layers
5.0       0               0x42540408       Baryte-TRK8: as 4.0 with eight survivors, on
                                           new base layers, 117.6 MHz only
6.0       0               0x42540504       Baryte-TRK-C: as 4.0 on smaller SRAMs, new
                                           base layers and a smaller die, 117.6 MHz only
7.0       0               0x42540404,      Each part as before on new base layers, with
                          0x42540408,      the SPI port ignoring the rest of a transfer
                          0x42540504       that ``rst_n`` met; the IDs of 4.0, 5.0 and 6.0
========  ==============  ===============  ================================================

Release 1.1 is a metal-only change of release 1.0. The base layers, the placement,
the pad ring, the clock tree and the power grid are those of release 1.0, so the
die, the pin positions, the supplies and the timing at the pins are unchanged.
Release 2.0 has new base layers, placement, clock trees and routing, but keeps
the pad ring, the pad order, the die and the core outline of release 1.0.
Revision 3.0 has new base layers and a smaller core centred in the same die, and
keeps the pad ring and pad order of release 1.0. Revision 3.1 is a metal-only
change of revision 3.0 in both speed grades, with its base layers, placement,
clock trees and timing at the pins. Releases 1.0 to 3.1 are therefore pin
compatible with one another, with the same supplies and the same pin timing
requirements (section 5). Revision 4.0, the newest, has new base layers that hold
the logic of revision 3.1 on the core, pad ring, pad order and die of revision 3.0.
Its abstract's pins equal those of 3.0 (``make abstract-pins``), so it is pin
compatible with every earlier release, with the same supplies and pin timing
requirements.

Release 5.0 is the derivative Baryte-TRK8, built from the sources of revision 4.0
with eight survivors per channel on new base layers. It keeps the die, pad ring,
pad order, pins, supplies, clocks, modes, registers and frame and command formats
of revision 4.0, and it is sold at 117.6 MHz only. Its core is sized again for the
added selection logic, 11.52 um wider and 11.34 um taller and centred in the same
die, and the keep-out stays the 300 x 300 um northeast corner of that core
(Baryte-TRK specification, section 16.8). The host reads its ID as for every
revision (section 4). On Baryte-TRK8 the burst in which all 32 windows close
takes 10,474 ``clk`` cycles, about 89 us, against the same limit of 11,760, and a
window closed early just behind a burst makes its channel drop about 16 frames at
5 us with ``OVERRUN`` (interface specification, section 10).

Release 6.0 is the derivative Baryte-TRK-C, built from the sources of revision 4.0
at four survivors on smaller context and traceback SRAMs and new base layers. Its
function is that of revision 4.0, cycle for cycle, and it keeps the pad order,
pad cells and sides, pin functions, supplies, clocks, modes, registers and frame
and command formats of revision 4.0. It is sold at 117.6 MHz only. Its die is
smaller and its bond pads lie elsewhere, so it is not pin compatible with the
earlier releases at the die (section 11).

The GDS of releases 1.0 to 3.1 carries a fault of the fill. Its GatPoly fill ends
on the edges of the Activ fill and breaks the kit's rule GFil.j, which only the
kit's extra DRC rules check, and those were first run on revision 4.0 (run 031).
A rebuild of release 1.0, 1.1, 2.0, 3.0 or 3.1 for manufacture carries the same
fault and needs the fill of release 4.0 (``flow/gds.py`` at commit 9d8c19d) in
place of its own. Revision 4.0 is clean with those rules.

11. Baryte-TRK-C
================

Baryte-TRK-C, release 6.0, is connected, started and tested as Baryte-TRK
(sections 1 to 6). It reads ID 0x42540504, takes ``clk`` at 117.6 MHz, and its
pin timing, modes and figures are those of revision 4.0 (interface
specification, section 11). Only the outline of the chip changes, and with it the
position of every bond pad.

11.1 What differs for a board
-----------------------------

The die is 2,590 um square (6,708,100 um2), 13.4% less than Baryte-TRK's 2,783 um
square (7,745,089 um2). The 65 pads keep the order, cells and sides of release
1.0. On each side the pads are spread evenly between corner cells that end 320 um
from the die edge, with gaps of whole 1 um sites, so every side has a pitch of its
own. The bond pads are 70 x 70 um on both parts, with their centres 105 um from
the die edge. The outlines are compared in the following table.

========================================  ========================  ========================
Item                                      Baryte-TRK                Baryte-TRK-C
========================================  ========================  ========================
Die                                       2,783 x 2,783 um          2,590 x 2,590 um
Core                                      1,984.32 x 1,984.50 um    1,788.00 x 1,787.94 um
Rows x sites                              525 x 4,134               473 x 3,725
Pad pitch, west side (24 pads)            88 um                     81 um
Pad pitch, south side (23 pads)           92 um                     84 um
Pad pitch, east side (6 pads)             317 um                    290 um
Pad pitch, north side (12 pads)           171 um                    156 um
Centre of bond pad 1 (``cmd_out_frame``)  105, 2,403 um             105, 2,226 um
========================================  ========================  ========================

Every pad's position and bond pad centre is given in the Baryte-TRK-C pad order
document, and those of Baryte-TRK in the Baryte-TRK pad order document. A bond
diagram or package cavity made for Baryte-TRK does not fit the part. A board that
bonds the die needs a bond diagram of its own, and a package needs its own cavity
and bond diagram. The pad order and the signal of each pad are the same, so a package
redesigned for the die can keep Baryte-TRK's pin assignment.

The supplies, their pads and their places on each side are those of section 2,
and the pads of one rail should be joined on the board as there. The keep-out of
section 7 is the 300 x 300 um northeast corner of the part's own core. The part's
TopMetal1 mesh is offset 42 um instead of 45 um, 3 um further west, so that no via
stack reaches into the keep-out (Baryte-TRK specification, section 17.5).
