.. =============================================================================
.. spec.rst : Baryte-TRK specification
.. =============================================================================

=================================
Baryte-TRK specification
=================================

1. Design
=========

Baryte-TRK tracks the carrier phase of 32 GNSS channels from 1 ms prompt
correlations, decides the navigation data bits by a survivor search, and returns
the phase and frequency estimates and the decided bits to the correlator. It is a
single flat level named ``baryte`` in IHP SG13G2. The top module ``baryte_chip``
holds the pad ring and the core instance ``u_core`` of module ``baryte_core``.
One layout is sold in two speed grades, each judged by its own sign-off, with
``clk`` at 8.5 ns (117.6 MHz) and at 8.0 ns (125 MHz). The layout is built against
the 8.0 ns constraints.

Each channel keeps ``SURVIVORS`` bit-sequence hypotheses (4 to 8, see section 1.1).
At each bit boundary every survivor spawns two branches, one for each value of the
new bit, so a window of 20 epochs is processed by 2 x ``SURVIVORS`` branches of 20
updates each. The best half of the branches become the next survivors.

The main figures are given in the following table.

==========================================  =======================================
Item                                        Value
==========================================  =======================================
Core clock ``clk``                          117.6 MHz (8.5 ns) or 125 MHz (8.0 ns)
Link clock ``link_in_clk``                  50 MHz, asynchronous to ``clk``
SPI clock ``spi_sclk``                      10 MHz at most, asynchronous
Channels                                    32
Epochs per window                           20
Branches per window                         2 x ``SURVIVORS`` (``SURVIVORS`` if coasted)
Lane slots                                  10
Burst deadline                              11,760 ``clk`` cycles (100 us at 8.5 ns)
SRAMs                                       9
==========================================  =======================================

What is seen at the ports and registers is given in the Baryte-TRK interface
specification. This document gives the internal organization and the arithmetic
that decides every command bit for bit. The reference model (``model/``) follows
both documents.

1.1 Survivor count
------------------

``SURVIVORS`` is a parameter of ``baryte_core``, set to 4 in this release because
that value came nearest the first estimate of 31,000 cells. The planned size is the
first synthesis at 4, corrected to 43,500 cells with buffers and ties. Every rule
below holds for 4 to 8. The derivative Baryte-TRK8 of release 5.0 is built from
the same sources with ``SURVIVORS`` = 8 (section 16).

The RTL of release 1.0 was frozen at its release, and release 1.1 was made as an
ECO on its layout. Revision 2.0 changes the RTL in two places only, the change of
release 1.1 and the discriminator's stages L3 to L6 (section 5.1). The arithmetic
of every stage is unchanged bit for bit. ``SURVIVORS``, the SRAMs, every port,
register, frame and command format, the pad ring and the outline of release 1.0
are kept. Scan runs at 25 MHz on eight chains as before.

Revision 3.0 lowers the burst power of the 125 MHz grade by clock gating the
register banks that hold their value in most burst cycles (section 12). The
arithmetic, every port, register, frame and command format, ``SURVIVORS``, the
SRAMs, both speed grades, the die, the pad ring and the pad order are those of
revision 2.0.

1.2 Revisions
-------------

Release 1.0 is the first design, commit 4fd9aef. Release 1.1, commit acafd30, is a
metal-only ECO of its final layout, whose logic was built from spare gates
(section 11.2). Revision 2.0 holds the change of release 1.1 in its sources and has
new base layers. It keeps the pad ring, pad order, die and core outline of release
1.0, so it is pin compatible. Revision 3.0 keeps the die, pad ring and pad order
and so stays pin compatible. Its one layout is sold in two speed grades, with
``clk`` at 8.5 ns and at 8.0 ns. Revision 3.1 is a metal-only ECO of the 3.0 final
layout in both grades (section 14). Revision 4.0 holds the change of 3.1 in its
sources, has new base layers, and keeps the die, pad ring, pad order and pins
(section 15). Release 5.0 adds the derivative Baryte-TRK8, built from the 4.0
sources with eight survivors on base layers of its own. It keeps the die, pad
ring, pad order and pins of 4.0 and is sold at 117.6 MHz only (section 16).
Release 6.0 adds Baryte-TRK-C, built from the same sources at four survivors on
smaller SRAMs, with a 2,590 um die that its pad ring sets. It keeps the pad order,
cells and sides of release 1.0 at pad positions of its own and is sold at 117.6
MHz only (section 17). Baryte-TRK itself stays at revision 4.0. The releases are
listed in the following table.

=======  ==============  ================================================================
Release  Metal revision  Change
=======  ==============  ================================================================
1.0      0               Frozen design
1.1      1               ``COMMAND_DROPPED`` is set when ``LINK_RESET`` rises while the
                         core clock domain holds a command (interface specification,
                         section 4.1). ID bits 7:4 give the metal revision
2.0      0               New base layers with the change of 1.1, ID bits 31:8 0x425402,
                         speed grades of 117.6 MHz and 125 MHz, discriminator stages
                         rebuilt (section 5.1)
3.0      0               New base layers, ID bits 31:8 0x425403, register banks clock
                         gated for a burst power of at most 70.5 mW at 125 MHz
                         (section 12)
3.1      1               ``COMMAND_DROPPED`` also set for a command in the output register
                         or on the pins at ``LINK_RESET``: the command FIFO frees an
                         entry at its command's frame fall (section 14)
4.0      0               New base layers with the change of 3.1 in the sources, ID bits
                         31:8 0x425404, hold buffers taken back (section 15)
5.0      0               Derivative Baryte-TRK8 with ``SURVIVORS`` = 8, ID 0x42540408,
                         117.6 MHz only, core sized again in the same die (section 16)
6.0      0               Derivative Baryte-TRK-C on 256 x 32 context and 512 x 16
                         traceback SRAMs, ID 0x42540504, die 2,590 um, 117.6 MHz only
                         (section 17)
=======  ==============  ================================================================

From release 1.1 on ``gray_fifo`` gives its write side a flag, set while the write
pointer differs from the read pointer synchronized into the write clock.
``cmd_fifo`` ORs it with ``cmd_valid`` into ``commands_held``, and ``reg_file``
raises STATUS bit 6 in the cycle in which a CONTROL write takes ``LINK_RESET``
from 0 to 1 while ``commands_held`` is high. From revision 3.1 on the read pointer
that crosses into ``clk`` steps at the frame's fall of each command, so
``commands_held`` also covers the commands in the output register and on the pins
(section 14).

2. Data flow and units
======================

Correlations enter on the west pads, are written into the window buffer, run
through the update lane, and leave as commands on the west pads. The units of
``baryte_core`` are listed in the following table.

====================  =============  ===================================================
Unit                  Clock          Function
====================  =============  ===================================================
``link_rx``           link           Byte capture, frame alignment, CRC, record build
``link_fifo``         link to core   Gray-pointer FIFO of link records
``window_buffer``     core           Window state per channel, SRAM write and arbitration,
                                     ready queue of closed windows
``lane_sched``        core           Branch issue into 10 slots, context and sample fetch
``lane``              core           Epoch updates, one per cycle (section 5)
``context_store``     core           Five context SRAMs, bank per channel
``survivor_select``   core           Kept set, metric write-out, window results
``traceback``         core           Decision words, 32-deep walk, decided bit
``cmd_builder``       core           Command words in window order
``cmd_fifo``          core to link   Gray-pointer FIFO of command words
``cmd_tx``            link           Byte serializer with CRC and forwarded clock
``spi_slave``         SPI            Shift register, write holding register, read load
``reg_file``          core           Registers, gain banks, status, interrupt
``mbist``             core           March C- on all nine SRAMs
``reset_ctrl``        all            Reset synchronizers
``clock_ctrl``        all            Test-mode clock multiplexers, lane clock gate
====================  =============  ===================================================

SRAMs, clock gates, clock multiplexers and synchronizers are used only through the
wrappers ``sram_1p_512x64``, ``sram_2p_512x32``, ``clock_gate``, ``clock_mux``,
``sync_bit`` and ``reset_sync``.

3. Link records
===============

``link_rx`` turns each frame (interface specification, section 3) into records of
35 bits, a 3-bit kind and 32 bits of data, and writes them into ``link_fifo``.

=====  ============  =====================================================
Kind   Name          Data
=====  ============  =====================================================
0      EPOCH         Epoch number in bits 15:0
1      ACTIVE        Active mask, bit n for channel n
2      CLOSE         Close mask, bit n for channel n
3      SAMPLE        I in bits 31:16, Q in bits 15:0, channels in order 0 to 31
4      END           Bit 0 set when the frame had 140 bytes and a good CRC
=====  ============  =====================================================

A frame always ends with an END record, also when it was cut short by
``link_in_frame`` falling early. A sample cut short by the end of its frame gives no
record. Bytes after the 140th are not passed on, and the frame's END record is then
bad. ``link_fifo`` has 8 entries. It can't overflow, because records arrive at most
once every four link cycles (80 ns) and ``window_buffer`` stalls reads for at most
40 core cycles at a frame end.


4. Window buffer
================

4.1 Memory map
--------------

Window side 0 is ``u_win0`` and side 1 is ``u_win1``. The word at address
{channel[4:0], pair[3:0]} holds epochs 2 x pair (bits 31:0) and 2 x pair + 1
(bits 63:32) of that channel's window. A sample is stored as I in the upper and Q
in the lower 16 bits of its half, written by bit mask. Pairs 10 to 15 are unused.

4.2 Per-channel state
---------------------

``window_buffer`` keeps, for each channel, the state in the following table, and a
global last epoch number ``E`` with its valid bit.

===========  ==========================================================
Field        Meaning
===========  ==========================================================
active       The channel is tracking
count        Epochs in the open window, 0 to 20
side         Window side that the open window is written to
held[1:0]    Side closed and not yet released by the lane
damaged      The open window is damaged
overrun      The open window lost a sample to a held side
fresh        The open window starts from the start state (section 6.4)
dropped      This frame's sample was dropped
===========  ==========================================================

4.3 Samples
-----------

When the SAMPLE record of channel ``c`` arrives, it is written at position
``count`` of side ``side`` (word {c, count / 2}, half count mod 2), unless
``held[side]`` is set, in which case it is dropped and ``dropped`` is set. The
write takes the SRAM port for one cycle and wins over the lane's fetch, which
retries in the next cycle.

4.4 Frame end
-------------

The header fields of a frame are trusted only after its CRC has been checked, so
the window state changes only at the END record. ``window_buffer`` then visits the
channels in order 0 to 31, one a cycle. For a good frame with epoch number ``e``
it first sets ``d = (e - E) mod 65536`` (``d = 1`` when ``E`` is not valid), then
``E = e``. For each channel, with ``A`` and ``C`` its active and close bits:

1. ``A = 0``: an active channel becomes inactive. Its open window is discarded
   without a command, and ``count`` is cleared. Held sides stay held until
   released.
2. ``A = 1`` on an inactive channel: the channel becomes active and opens a fresh
   window with ``count = 1`` holding this sample. The close bit is taken as below.
3. ``A = 1`` on an active channel: let ``N = count + d``, or ``N = 64`` when
   ``d = 0`` or ``d > 63``.

   * ``N <= 20``: ``count = N``. The window is damaged when ``d > 1``. It closes
     when ``C = 1`` or ``N = 20``, and is damaged when it closes with ``C = 1`` and
     ``N < 20`` or with ``C = 0`` and ``N = 20``.
   * ``21 <= N <= 39``: the gap crosses one window end. The open window closes,
     damaged, with 20 elapsed epochs. A new window opens, damaged, with
     ``count = N - 20``. ``C`` is ignored in this frame.
   * ``N >= 40``: the gap crosses more than one window end. The open window closes,
     damaged, with 20 elapsed epochs. The channel restarts: a new window opens,
     fresh and damaged, with ``count = 1``. ``C`` is ignored in this frame.

In every case a set ``dropped`` damages the window that holds the sample and marks
it as overrun, and ``dropped`` is then cleared. A sample dropped in a frame whose
gap closes the window marks the window that closes.

A bad frame (END bit 0) is taken as the next epoch with no close bits: ``E`` is
incremented, and each active channel proceeds as for ``d = 1`` and ``C = 0``, with
its window damaged. Inactive channels stay inactive. A bad frame before the first
good one changes no window state. It is counted in FRAME_COUNT and sets
``CRC_ERROR`` like any bad frame. A frame cut off by ``LINK_RESET`` (records without
an END) changes nothing: a sample that it dropped at a held side marks no window and
sets no ``OVERRUN``. Samples that it wrote lie at the position of the next sample
and are rewritten by the next good frame, or lie in a window that is damaged.


4.5 Close
---------

A close pushes an entry into the ready queue, sets ``held[side]``, toggles
``side``, and clears ``count`` (unless a new window opened above). The entry holds
the fields in the following table. The class and the gain bank are latched here, so
a register write applies only to windows that close after it.

===========  =========================================================
Field        Meaning
===========  =========================================================
channel      Channel number
side         Side of the closed window
coast        The window is damaged and is coasted (section 6.3)
overrun      A sample of the window was dropped
fresh        The window starts from the start state
elapsed      Epochs from the window start to its close, 1 to 20
class        C/N0 class of the channel (``CLASS_LO``/``CLASS_HI``)
bank         Active gain bank
===========  =========================================================

The lane releases a side after the last fetch of its window, and ``held[side]`` is
cleared. A window that closes while its own side is still held has lost all its
samples, and queuing it would give its channel a third outstanding window. It is
discarded without a command, the channel keeps its side and restarts, and its next
window is fresh, damaged and overrun. When an epoch gap closes a window whose side
is still held, the window is discarded and the new window opens fresh, damaged and
overrun at the count that section 4.4 gives (``N - 20``, or 1 for ``N`` of 40 or
more). Every queued window so holds a side of its own, and the ready queue, a FIFO
of 64 entries (two sides for each of 32 channels), can't overflow.


``rst_n`` and the end of MBIST make every channel inactive with ``count = 0``,
``side = 0``, no side held, an empty ready queue and ``E`` not valid.

5. Update lane
==============

5.1 Slots and stages
--------------------

The lane interleaves ten slots. Slot ``s`` issues one update in every cycle ``t``
with ``t mod 10 = s``, so each update of a branch sees the result of the previous
one after exactly ten cycles. A slot runs one branch for its 20 updates. The state
of a slot rides in the pipeline registers. Each stage has about 6.4 ns of logic at
8.0 ns and 6.9 ns at 8.5 ns (section 10.1). The stage map of revision 2.0 is shown
in the following table.

=======  ==========================================================================
Stage    Work
=======  ==========================================================================
L0       Predicted phase to table address and quadrant
L1       Sine and cosine table read and quadrant fold
L2       Rotate multiplies, four of 16 x 14 bits
L3       Rotate sums, rounding, saturation, hypothesis sign joined with the
         discriminator's pre-rotation into its start vector
L4       Discriminator iterations 0 to 3 on ``x`` and ``y``, step signs
L5       Discriminator iterations 4 to 7 on ``x`` and ``y``, step signs
L6       Discriminator iterations 8 to 11, angle from the step signs, phase error
L7       Gain multiplies, three of 16 x 16 bits
L8       State update of phase, frequency and rate, metric
L9       Prediction to the next epoch
=======  ==========================================================================

The metric accumulation runs beside the loop and is not part of it. Samples are
fetched one pair ahead into a 64-bit register per slot, and parent contexts one
turn ahead, so a link write that takes the window SRAM port, or the two-cycle SRAM
read, never delays an update.

Release 1.0 did the pre-rotation in L4 and carried the angle through L4 to L6.
Timed at 8.0 ns, its layout fails only in L4 and L5, by up to 0.17 ns (run 015).
The twelve iterations take equal time, so any split over L4 to L6 leaves four in
one stage. Revision 2.0 therefore makes each iteration faster. The pre-rotation
moves into L3, where it shares the hypothesis sign's negation, and L4 and L5
carry neither the angle nor bits of ``y`` beyond its range (section 5.3).

5.2 Number formats
------------------

All values are two's complement unless marked unsigned.

==========  ======  ================================================================
Value       Bits    Scale
==========  ======  ================================================================
I, Q        16      Correlator units
sin, cos    14      8191 = 1.0
phase       32      Unsigned, 2^32 = one cycle, predicted for the next epoch
frequency   32      2^32 = one cycle per epoch
rate        32      2^32 = one cycle per epoch per epoch
error       16      2^16 = one cycle
gain        16      Unsigned, K1 in 2^-16, K2 and K3 as used in section 5.3
metric      27      Correlator units, saturating
==========  ======  ================================================================

5.3 One update
--------------

An update of a branch at epoch ``u`` (0 to 19) takes the sample (``I``, ``Q``) of
epoch ``u`` and the branch state (``phase``, ``freq``, ``rate``, ``metric``), and
the window's ``coast`` flag, ``elapsed`` count and gains ``K1``, ``K2``, ``K3``. The
branch's hypothesis ``h`` is section 6.1's. ``sat16`` clamps to -32768..32767 and
``sat27`` to -2^26..2^26-1. ``>>>`` is an arithmetic shift right (floor).

Table and fold (L0, L1). ``a = phase[31:22]``, ``q = a[9:8]``, ``k = a[7:0]``.
``S[j] = round(8191 x sin(pi x j / 512))`` for ``j = 0..256`` (``S[0] = 0``,
``S[256] = 8191``).

====  ============  ============
q     sin           cos
====  ============  ============
0     S[k]          S[256-k]
1     S[256-k]      -S[k]
2     -S[k]         -S[256-k]
3     -S[256-k]     S[k]
====  ============  ============

Rotate (L2, L3), removing the predicted phase::

    rotated_i = sat16((I x cos + Q x sin + 4096) >>> 13)
    rotated_q = sat16((Q x cos - I x sin + 4096) >>> 13)

Hypothesis sign (L3). With ``h = 1`` both values are negated, ``sat16(-x)``,
otherwise they pass unchanged. The results are ``signed_i`` and ``signed_q``.

Discriminator (L4 to L6), a 12-step CORDIC in vectoring mode on 18-bit ``x`` and
``y`` and a 16-bit angle ``z`` that wraps modulo 2^16::

    x = signed_i ; y = signed_q ; z = 0
    if x < 0:  x = -x ; y = -y ; z = 32768
    for i in 0..11:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    error = z taken as a signed 16-bit value

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``
(``round(65536 x atan(2^-i) / (2 x pi))``). The right-hand sides of one step use the
values from before that step. ``x`` and ``y`` stay within 18 bits for every input.
A zero sample gives ``error = 18177``.

L3 to L6 reach the same ``error`` by another route. Besides ``signed_i`` for the
metric, L3 forms the start vector, ``x`` and ``y`` after the pre-rotation above,
with one conditional negation of the saturated rotate results, which joins the
hypothesis sign with the turn into the right half plane. With ``h = 1`` the
results are first limited to -32767, which equals the clamp of ``sat16(-(-32768))``
to 32767. A flag marks a start in the left half plane, ``z = 32768`` above, by its
own condition, ``rotated_i < 0`` with ``h = 0`` and ``rotated_i > 0`` with
``h = 1``. L4 and L5 run iterations 0 to 3 and 4 to 7 on ``x`` and ``y`` only,
each sum of ``y`` only as wide as its proved range, and record whether each step
turned up (``y < 0``). Over every start vector ``y`` shrinks from -32768..32768 to
-77..76 before step 11, and ``x`` stays within 0..76312. L6 runs iterations 8 to
11 and forms the angle as the sum of all ``A[i]``, less twice the ``A[i]`` of the
steps that turned up, plus 32768 for a start in the left half plane. The result
equals the arithmetic above bit for bit. ``make lane-equiv`` proves L2 to L6 equal
to release 1.0 for every input, as a combinational miter with the stage registers
made wires, and fails on a copy with the join's sign dropped.

Gains (L7). With ``coast`` set all three steps are zero::

    step_phase = error x K1
    step_freq  = (error x K2) >>> 8
    step_rate  = (error x K3) >>> 16

State update (L8), all modulo 2^32::

    phase_upd = phase + step_phase
    freq_upd  = freq  + step_freq
    rate_upd  = rate  + step_rate
    metric    = sat27(metric + signed_i)        only when coast is clear

Prediction (L9). Without ``coast``, or with ``coast`` and ``u < elapsed``::

    phase = phase_upd + freq_upd
    freq  = freq_upd + rate_upd
    rate  = rate_upd

With ``coast`` and ``u >= elapsed`` the state is held. A coasted window so advances
the state by exactly its elapsed epochs.

6. Branches, selection and traceback
=====================================

6.1 Branches
------------

A full window has branches ``b = 0 .. 2 x SURVIVORS - 1``. Branch ``b`` starts from
parent survivor ``b >> 1`` with hypothesis ``h = b & 1`` (``h = 1`` means the data
bit is 1 and the symbol is negative). A coasted window has branches
``b = 0 .. SURVIVORS - 1``, each from parent ``b`` with ``h = 0``, zero gains and no
metric.

The lane scheduler takes windows from the ready queue in order and issues their
branches in order of ``b``. A slot that is free at its turn starts the next branch.
A window's branches may be issued only when the channel's previous window has
finished selection (6.2) and a window tag is free. Because every branch takes exactly
200 cycles, branches finish in issue order and windows finish in queue order.

6.2 Kept set
------------

Windows finish in queue order, so ``survivor_select`` fills one kept set of
``SURVIVORS`` entries at a time, and a copy of the finished set is written out
while the next one fills. The scheduler holds at most 3 windows in flight (4 when
``SURVIVORS`` is 4), which is the most that 10 slots can hold at once when windows
of ``SURVIVORS`` branches follow each other. Each has a tag that carries the
window's attributes and, after selection, its result. A tag is taken when the
window is popped from the ready queue and freed when its command has been formed.
An entry of the kept set holds a metric and a branch number. Finished branches of a
full window arrive in order of ``b`` and are inserted as follows.

1. While fewer than ``SURVIVORS`` entries are filled, the branch takes the next
   free index.
2. Otherwise the worst entry is found: the lowest metric, and among equal lowest
   metrics the highest branch number. The branch replaces it only if its metric is
   strictly higher. Ties so go to the lower branch number.

A branch that enters the set writes its phase, frequency, rate and history words
(6.3) to its index in the other bank at once. A replaced entry's words are
overwritten in the same way. The best entry is the highest metric, ties to the
lowest branch number.

When the last branch has finished, the set is final. Its metrics are written
relative to the best entry, ``sat27(metric - best)``, so the best stored metric is
0 and the path metric can't wrap. This is the subtraction of the best parent metric
at the start of the next window. The decision word is written to the traceback
memory, and the channel's bank toggles.

In a coasted window branch ``b`` is copied to index ``b`` without comparison, so
coasting never duplicates a track. The best entry is then the highest metric, ties
to the lowest index.

6.3 Contexts
------------

The five context SRAMs hold one word each of a survivor's context at address
{bank, channel[4:0], index[2:0]}. Parents are read from the channel's current bank
and kept branches are written to the other bank, so the two ports of a context SRAM
never address the same word in one cycle.

=========  ==============================================================
SRAM       Word
=========  ==============================================================
u_ctx0     phase
u_ctx1     frequency
u_ctx2     rate
u_ctx3     metric, sign-extended from 27 bits
u_ctx4     erased history: bit n set when the window n windows back was coasted
=========  ==============================================================

A kept branch's history is its parent's shifted left by one, with bit 0 set when the
window was coasted.

6.4 Start state
---------------

A fresh window takes its parents from the start state instead of the context SRAMs:
survivor 0 with zero phase, frequency, rate, metric and history, and every other
survivor the same but with the lowest metric, -2^26. The channel's processed-window
count is cleared. A window is fresh after the channel becomes active, after
``rst_n`` and MBIST (which make every channel inactive), and after a gap that
crosses more than one window end.

6.5 Traceback
-------------

``u_tb0`` holds channels 0 to 15 and ``u_tb1`` channels 16 to 31, at address
{channel[3:0], trace[4:0]}, where ``trace`` is a per-channel count of processed
windows modulo 32. The decision word of a window holds, in bits 4n+3 to 4n, the
parent index (bits 4n+3 to 4n+1) and hypothesis (bit 4n) of the entry at index n.
Unused nibbles are 0. A coasted window writes parent n and hypothesis 0 at index n.

The trace count restarts at 0 in a fresh window. After the decision word of window
``k`` is written at ``trace = k``, the walk starts from the best entry ``s`` and
reads the words at ``k, k-1, ..., k-31`` (modulo 32), one word a cycle, since the
addresses do not depend on the data. At each word the nibble of ``s`` gives a bit and the next ``s``. The
bit read from the last word is the decided bit, which belongs to window ``k-31``.
Its erased flag is bit 31 of the best entry's history. The decision write and the
walk of one window are never overlapped with another window's, so the two ports of
a traceback SRAM never address the same word in one cycle.

The channel's processed-window count (including this window) saturates at 32. Below
32 no walk is made, and the command's decided bit, bit-valid and bit-erased flags
are 0.

Every survivor index can be taken at each place of a walk. In a full window the
branches 0 to ``SURVIVORS`` - 1 fill the kept set in order of ``b`` and stay at the
index of their branch number unless replaced (6.2), and branch ``b = 2p + h``
descends from parent ``p``. On a strong carrier the best branch is the best
parent's child with the data bit as its hypothesis, so a fresh channel (survivor 0
best, 6.4) moves its best entry from ``p`` to ``2p + h`` while that is below
``SURVIVORS``, and reaches index ``n`` after as many windows as ``n`` has binary
digits below ``SURVIVORS``, with those digits as its data bits. A coasted window
copies index ``n`` to index ``n`` and keeps the best there, so the walks that follow
start at ``n``, take nibble ``n`` at every step inside and end on it. No index is
unreachable at the start, inside or at the last step of a walk.

The ``walk`` case (``walk_s8`` at eight survivors, ``walk_c`` on Baryte-TRK-C) is
built on these rules. Index channels start fresh with the digits of their index
as data bits (channels 4n and 4n + 16 at four survivors, one on each traceback
SRAM, and channel 4n at eight), then coast in 33 one-epoch windows. Channels 2
and 18 run five full windows at 18 dB-Hz from noise seeds whose path takes an
earlier window's worst entry at four survivors, and an entry that was not that
window's best at eight, where none of the first 1,000 seeds reaches the worst.
The walk monitor counts, at the traceback, the walks that start at each index, the
steps 1 to 30 that take its nibble and the last steps (the decided bit) that take
it, and the judge requires each to be above zero and equal to the model's counts
(``make walks``, on the RTL and on each part's synthesized and final netlist,
run 043). The counts are given in the following table.

===========  ===========================================  ===========================================
Index        Four survivors (``walk``, ``walk_c``):       Eight survivors (``walk_s8``):
             start, inside, last                          start, inside, last
===========  ===========================================  ===========================================
0            15, 444, 14                                  12, 359, 15
1            8, 244, 13                                   5, 153, 11
2            15, 447, 11                                  5, 151, 5
3            8, 245, 8                                    5, 155, 7
4            n/a                                          5, 149, 3
5            n/a                                          5, 149, 3
6            n/a                                          5, 151, 4
7            n/a                                          12, 353, 6
===========  ===========================================  ===========================================

Before release 6.1 no case at four survivors had a walk through index 3: over the
14 cases of release 6.0 the model's counts of index 3 are 0 at every place, and
``coast``'s walks never start at index 2 (``make walks-bad``). A copy of the RTL
whose walk takes nibble 0 in place of nibble ``SURVIVORS`` - 1 fails ``walk`` on 7
of its 356 commands and ``walk_s8`` on 4 of its 364, each differing in the decided
bit and the command's CRC only (``make walks-copy-bad``).

6.6 Commands
------------

``cmd_builder`` forms one command for every window, in queue order, from the
channel number, the window's coast, overrun and fresh flags, the decided bit with
its flags, and the best entry's phase and frequency (interface specification,
section 4).

7. Memories
===========

The nine SRAMs are the kit's macros, listed in the following table.

=====================  ===================================  ====================
Instances              Macro                                Size (um)
=====================  ===================================  ====================
u_win0, u_win1         RM_IHPSG13_1P_512x64_c2_bm_bist      784.48 x 191.34
u_ctx0 to u_ctx4       RM_IHPSG13_2P_512x32_c2_bm_bist      685.49 x 219.77
u_tb0, u_tb1           RM_IHPSG13_2P_512x32_c2_bm_bist      685.49 x 219.77
=====================  ===================================  ====================

Every ``A_DLY`` and ``B_DLY`` pin is tied to 1. Every read is registered in the
wrapper, beside the macro's pin row, and used in the next cycle, because the read
data arrives 6.5 to 6.6 ns after the clock at the slow corner. The two-port macros
are read on port A and written on port B. MBIST uses the same ports through the
macros' BIST inputs, and its comparator sits in each wrapper on the registered
word.

8. MBIST
========

MBIST runs March C- on all nine SRAMs in parallel at ``clk``, with solid data
backgrounds of all zeros and all ones::

    up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

over addresses 0 to 511. The two-port macros are written on port B and read on
port A. ``MEN`` and ``BIST_MEN`` are held low in the two cycles before and after
each change of ``BIST_EN``. A run takes at most 6,000 cycles. A start is taken only
while ``LINK_RESET`` is set, the lane is idle (``LANE_IDLE``) and no run is busy.
Otherwise it is refused and ``MBIST_REFUSED`` is set. Records that arrive during a
run are discarded, and a frame whose first record arrives during the run is
discarded up to its END record. At the end every channel restarts as in section
4.5.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The SDC clock names are listed in the following table.

===============  ===========================================  ========  ==============
SDC clock        Source                                       Period    Modes
===============  ===========================================  ========  ==============
``clk``          port ``clk``                                 8.0 ns    func, mbist
``link_clk``     port ``link_in_clk``                         20 ns     func, mbist
``cmd_clk``      generated on port ``cmd_out_clk``            20 ns     func, mbist
``spi_clk``      port ``spi_sclk``                            100 ns    func, mbist
``scan_clk``     port ``clk``                                 40 ns     shift, capture
===============  ===========================================  ========  ==============

Every SDC takes the period of ``clk`` from one setting, ``CLK_PERIOD_NS``, which is
8.0 ns unless set otherwise. The sign-off of the 117.6 MHz grade sets it to 8.5 ns,
and the bounds that count in core clock periods follow it.

``cmd_out_clk`` is the link clock taken from the root of its tree. In test mode
(``test_mode = 1``) the wrapped multiplexers of ``clock_ctrl`` put the link and SPI
registers on ``clk``. The lane's registers are behind one clock gate, enabled while
any slot holds a branch or a window waits in the ready queue. The register banks of
section 12.4 have a gate each. Every gate's test enable is ``scan_en``.

9.2 Crossings
-------------

Every crossing between the three clocks is listed below. Each is bounded in the
SDC by a maximum delay of one period of the faster clock.

=======================  ===========================  ==========================================
From                     To                           Scheme
=======================  ===========================  ==========================================
``link_rx``              ``window_buffer``            ``link_fifo``, Gray pointers synchronized
``cmd_builder``          ``cmd_tx``                   ``cmd_fifo``, Gray pointers synchronized
SPI write holding word   ``reg_file``                 Toggle synchronized, word held 4 us
SPI read request         ``reg_file``                 Toggle synchronized
``reg_file`` read word   ``spi_slave``                Held word, loaded 100 ns after the request
``spi_cs_n``             SPI shift logic              Synchronized on ``clk``, release changes only
                                                      while ``spi_sclk`` is idle
``LINK_RESET``           link clock domain            Reset synchronizer
``rst_n``                every clock domain           Reset synchronizer
=======================  ===========================  ==========================================

9.3 Resets
----------

``rst_n`` resets every domain. It is asserted asynchronously and released through
``reset_sync`` on ``clk`` and on the link clock. The SPI shift logic is held in
reset by ``spi_release``, a register on ``clk`` that follows ``spi_cs_n`` through a
two-stage synchronizer. It is cleared by the core reset and rises only once
``spi_cs_n`` has been seen high since then, so the rest of a transfer that ``rst_n``
met is ignored. Its fall reaches the shift logic at least two ``clk`` periods after
``spi_cs_n`` rises, long after the holding register has taken edge 40, and its
rise comes within four ``clk`` periods of the fall of ``spi_cs_n``, inside the 50 ns
before the first edge. The SPI write holding register, its toggle and
``spi_miso``'s flop are reset by ``rst_n`` alone, so a write completed at the last
``spi_sclk`` edge survives ``spi_cs_n`` rising at once. ``LINK_RESET`` holds
``link_rx``, ``cmd_tx`` and both FIFOs in reset. The outcome of each reset and its
minimum length are given in the interface specification, section 6. In test mode
the synchronizers are bypassed and ``rst_n`` reaches every register directly.

9.4 Modes
---------

``func`` is normal operation. ``shift`` is scan shift at 25 MHz on eight chains,
with ``test_mode`` at 1 and ``scan_en`` free as a timed input, so that its change
between shift and capture is timed for setup and hold at every scan register and
clock gate (interface specification, section 8). ``capture`` is the scan capture
pulse on the same 40 ns clock, with ``test_mode`` at 1 and ``scan_en`` at 0. Every register
then takes ``scan_clk`` through the test multiplexers, so the paths across the
FIFOs and the SPI holding words become paths within one clock and are timed for
setup and hold, and the layout repairs their hold on ``scan_clk``. The tester holds
the functional inputs still during capture. ``mbist`` is the March test at speed
on ``clk``, timed like ``func``.

10. Budgets
===========

10.1 Stage budget
-----------------

At the slow corner a stage has the period less 0.26 ns of uncertainty, the scan
flop's 0.34 ns setup and 0.38 ns clock-to-output, 5% derate and clock skew
(0.2 ns). The budget of each speed grade is given in the following table.

==========================  ==============  ==============
Item                        117.6 MHz       125 MHz
==========================  ==============  ==============
Period                      8.50 ns         8.00 ns
Uncertainty                 0.26 ns         0.26 ns
Scan flop setup             0.34 ns         0.34 ns
Scan flop clock-to-output   0.38 ns         0.38 ns
Derate, 5%                  0.43 ns         0.40 ns
Clock skew                  0.20 ns         0.20 ns
Logic                       about 6.9 ns    about 6.4 ns
==========================  ==============  ==============

The layout is built against the 8.0 ns budget. A stage that starts at an SRAM
output has about 1 ns at 8.5 ns and 0.5 ns at 8.0 ns, so no logic follows a macro
output in that cycle.

10.2 Burst
----------

A slot runs a whole branch of 200 cycles, so the updates of a burst in which all 32
windows close take ``ceil(64 x SURVIVORS / 10) x 200`` cycles: 7,800 at 6 and
10,400 at 8. After the last update about 160 cycles remain (pipeline drain, the last
selection and write-out, a 32-word walk of one word a cycle, the command crossing
and 12 bytes on the link). The burst so takes about 7,960 cycles at 6 (68% of
11,760). At 8 the workload case measures 10,474 cycles (89.1%, run 035), 74 more
than the updates (section 16.6). Coasted windows have half the branches and take
less.
The testbench measures the figure (interface specification, section 9). The limit
of 11,760 cycles holds in both speed grades, 100 us at 8.5 ns and 94.08 us at
8.0 ns.

10.3 Frame rate
---------------

A window spans 20 frames. At the fastest frame rate (5 us) that is 100 us, more than
the burst, so a side is always released before it is written again and no overrun
occurs. Frames closer than that, or close bits at short counts, can overrun.

10.4 IR drop
------------

The limit is 2% per rail at 1.25 times the burst power. Drop is linear in current,
so the limit at the measured burst power is 1.6%. Baryte is one level, so the whole
limit belongs to it.

10.5 Core and die
-----------------

The die, 2,783 um square, and the pad ring of release 1.0 are fixed, so every
revision stays pin compatible. The core is square, centred in the die, and sized
so that standard cells (with the area that the scan flops add) and macros fill 53%
of it:

    side  = sqrt(cell area / 0.53)
    rows  = round(side / 3.78 um)
    sites = round(rows x 3.78 um / 0.48 um)

The floorplan check holds the utilization to 53.0 +/- 0.5%. Releases 1.0 to 2.0
used release 1.0's core of 534 rows of 4,205 sites. Revision 3.0 removes the hold
multiplexers of the gated banks, and its standard cells after scan swap came to
732,921 um2, 51.24% of that core, below the window's lower edge of 784,189 um2. Its
core is therefore sized again by the same rule from its first synthesis, cell area
2,087,677 um2, which gives 525 rows of 4,134 sites. The figures are given in the
following table.

==========================================  ========================  ========================
Item                                        Releases 1.0 to 2.0       Revision 3.0
==========================================  ========================  ========================
Core                                        2,018.40 x 2,018.52 um    1,984.32 x 1,984.50 um
Rows x sites                                534 x 4,205               525 x 4,134
Core origin                                 380.16, 381.78 um         398.88, 396.90 um
Macros                                      1,354,756 um2             1,354,756 um2
Standard cells after scan swap              806,178 um2 (1.0)         732,921 um2
Utilization at the floorplan                53.04% (1.0)              53.02%
Standard cells for 53.0 +/- 0.5%            784,189 to 824,930 um2    712,633 to 752,011 um2
Die side                                    2,783 um                  2,783 um
==========================================  ========================  ========================

The origin is taken on the site and row grid nearest the die centre, so the 3.0
core centre lies 0.46 um west and 2.35 um south of it. The core ring space grows
from 60 um to 77 to 82 um, which the ring, the straps to the supply pads and the
pad connections cover, since they are placed from the core and die edges. The
west side carries 24 pads, 1,920 um, inside the core edge, so the ring is not
pad-limited. The die area, 7,745,089 um2, stays under the limit of 7,746,000 um2.
A standard-cell area outside the window is listed as a miss, and the tolerance is
not widened.

11. Floorplan
=============

The SRAM signal pins all lie on the lower long edge on Metal2, so R0 faces them
south and MX north. The macros are placed as in the following table, flush with
the core edge, with a 40 um halo, and with 140 um shared pin channels where two pin
edges face each other. A 100 um channel would leave only 20 um of rows between the
two halos, too little for the read registers and their buffers. Positions are the
lower left corners in core coordinates of revision 3.0, worked out from the core
size by the same rule as in release 1.0.

========  ======  =================  ====================================================
SRAM      Orient  Position (um)      Place
========  ======  =================  ====================================================
u_ctx0    R0      0, 1765            North edge, pins south
u_ctx1    R0      725, 1765          North edge, pins south
u_ctx2    R0      1299, 1405         East column below the keep-out, over u_ctx3
u_ctx3    MX      1299, 1045         Shares the pin channel with u_ctx2
u_ctx4    R0      1299, 785          East column, pins south
u_win0    MX      0, 0               South edge, pins north
u_win1    MX      1200, 0            South edge, pins north
u_tb1     MX      0, 331             West column, 140 um above the pin edge of u_win0
u_tb0     R0      0, 691             Shares the pin channel with u_tb1
========  ======  =================  ====================================================

The read registers of each SRAM are fenced into its pin channel during global
placement and end at most 85 um from the pin edge. The 300 x 300 um northeast core
corner holds no rows and carries a placement blockage and routing blockages on
Metal1 to Metal5, so only TopMetal1, TopMetal2 and fill cross it. The link receiver
and the command serializer sit on the west edge near their pads, and the lane,
scheduler, selection and register file fill the centre.

11.1 Clock trees
----------------

The trees are built by the layout flow from the plan in
``flow/baryte/clocks.tcl``, with a fanout of at most 8 at every level. Before the
trees are built, the SRAM clock pins, the test inputs of the two clock
multiplexers and the ``cmd_out_clk`` pad input are taken off their nets. After it,
each SRAM clock is hung on a trunk net of the ``clk`` tree whose arrival lies
ahead of the read registers, with a repeater every 400 um, the clock
multiplexers' test inputs on a net early enough for shift mode, and
``cmd_out_clk`` on the root of the link tree. Clocking an SRAM ahead gives its read
path time and covers the macro's input hold. The clock gates of section 12.4 are
sinks of the ``clk`` and link trees, and the tree below each gate is built from
its output and balanced with the rest of the registers, never with the SRAM pins,
which keep their lead as a latency target of 0.8 ns.

Every sink cluster holds at most 8 registers, the Liberty fanout limit, and is
driven by a ``sg13g2_buf_4``; the levels above use ``sg13g2_buf_4`` to
``sg13g2_buf_16``. Left to pick its own cells, the tree builder drove clusters of
six or seven registers with 494 ``sg13g2_buf_8`` and 31 ``sg13g2_buf_16``. The
choice of ``sg13g2_buf_4`` lowered the clock network's burst power from 11.18 mW
to 10.06 mW and the register skew from 0.27 ns to 0.14 ns at placement. The
figures of the revision 3.0 final layout at the slow corner (the flow's
extraction) are given in the following table.

==================  =========  ================  ==========
Sinks               Count      Arrival (ns)      Skew (ns)
==================  =========  ================  ==========
``clk`` registers   6,826      4.05 to 4.23      0.18
``clk`` SRAM pins   32         3.22 to 3.66      0.44
``link_clk``        586        4.59 to 4.72      0.13
``spi_clk``         94         3.43 to 3.46      0.03
==================  =========  ================  ==========

Each SRAM is clocked 0.46 ns (``u_ctx0``) to 0.91 ns (``u_win1``) ahead of its read
registers. The arrivals include about 1.9 ns that the flow's extraction puts on
the pad pin of each clock port, which the sign-off's extraction does not.

11.2 Spare cells and decap
--------------------------

Spare-cell groups are placed after global placement on a grid, with their inputs
tied and kept from optimization. Decap cells fill the row space that placement
left empty and are placed before detailed routing, so that the router sees them.
The figures of the revision 3.0 final layout are given in the following table.

==============================  ==================  =======================
Figure                          Value               Target
==============================  ==================  =======================
Spare groups                    46
Spare area                      1.87% of cells      about 2% of cell area
Worst register to a group       213 um              250 um at most
Decap area                      760,353 um2
Decap share of empty rows       67.0%               60% at least
==============================  ==================  =======================

The release 1.1 ECO used 7 gates of group 22 (76.2 um2). 16,819 um2 of spare
cells remain, 1.83% of the cell area, and every group still holds free gates, so
no register lies farther than 209 um from one (run 013).

12. Power
=========

12.1 Supply grid
----------------

The core ring and mesh are on TopMetal1 (vertical) and TopMetal2 (horizontal),
6 um straps at a 90 um pitch. Standard-cell rails on Metal1 reach the TopMetal1
straps through via stacks. Over each SRAM, 2 um Metal5 straps at a 60 um pitch
cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and rise to TopMetal1,
leaving most Metal5 tracks over the macros to signals. The ring is fed only from
the six VDD and six VSS pads.

12.2 Burst power limit
----------------------

Burst power is the power over the all-windows burst of the workload case
(interface specification, section 9), at the typical corner in ``func``, with the
activity of the whole chip in that window. It sets the peak current and the static
drop, and the board supplies and heat path of the part were sized for release 1.0
at 117.6 MHz: 75.9 mW. Release 2.0 draws 78.4 mW over the same burst at 125 MHz and
74.5 mW at 117.6 MHz. Revision 3.0 lowers the 125 MHz grade by at least 10%:

    78.4 mW x 0.9 = 70.56 mW, taken down to the limit of 70.5 mW

which also puts it 5.4 mW under the figure the board was sized for. The limit
stands in the sign-off configuration of the 125 MHz grade as a bound on
``power_mw``. The 117.6 MHz grade's burst power is recorded in its configuration
without a bound; it draws less than the 125 MHz grade at the same activity per
cycle. The workload case and the testbench are those of release 2.0, so the figure
is taken on the same stimulus.

12.3 Where the power goes
-------------------------

Release 2.0's sign-off at 125 MHz splits its 78.4 mW as follows: registers 41.6 mW,
clock network 14.4 mW, pads 10.9 mW (7.9 mW of it in the three clock pads, the
forwarded ``cmd_out_clk`` with its 10 pF board load among them), combinational
logic 8.7 mW and SRAMs 2.8 mW; 55.6 mW internal, 22.8 mW switching and 0.06 mW
leakage. A scan register that holds its value still takes about 43 fJ of internal
energy at each edge of its clock, plus about 4 fJ to charge its clock pin, so a
register costs about 5.9 uW at 125 MHz whether its value changes or not. Of the
7,506 registers, 5,026 run on the free-running ``clk``, 1,800 (the lane) behind the
lane clock gate, 586 on the link clock at 50 MHz and 94 on the SPI clock, which has
no edge in the burst. 5,521 registers hold their value through a hold multiplexer.

A bank is one register (one element of a register array) of one clock. Each bank
is ranked by the power that a gate would save at its own clock, from the share of
its own clock edges at which it takes a new value in the burst of the workload run:

    saving = bits x 47 fJ x f x (1 - share of loads) - 22 fJ x f

with ``f`` the bank's own clock frequency (125 MHz for ``clk``, 50 MHz for the link
clock) and 22 fJ the energy of an idle latch-based gate at each edge. SPI-side
banks save nothing in the burst and are left off the list. The lane's pipeline
registers load in about 95% of the burst cycles behind their own gate and are not
on the list. The banks of the list, largest first, are given in the following
table; the figures are estimates from release 2.0's per-instance report.

============================================  ========  ======  =======  ======  ===========
Banks                                         Clock     Gates   Bits     Loads   Saving (mW)
============================================  ========  ======  =======  ======  ===========
``window_buffer`` ready queue entries         clk       64      17 each  0.02%   6.22
``lane_sched`` pair buffers                   clk       10      64 each  4.9%    3.55
``reg_file`` gain words                       clk       24      16 each  0%      2.19
``cmd_fifo`` entries                          clk       4       80 each  0.15%   1.87
``link_fifo`` entries                         link      8       35 each  1.8%    0.64
``reg_file`` class words and read word        clk       3       32 each  0%      0.55
``cmd_builder`` command word                  clk       1       80       0.6%    0.47
``link_fifo`` read word                       clk       1       35       5.5%    0.19
``cmd_fifo`` read word                        link      1       80       1.5%    0.18
MBIST address and data generator              clk       1       30       0%      0.15
============================================  ========  ======  =======  ======  ===========

The list totals about 15.9 mW against the 7.9 mW to be saved. The gates' own clock
pins and the change of the clock tree are not in the estimate; the figure is taken
from the sign-off of the gated layout. That sign-off gives 60.6 mW at 125 MHz and
57.7 mW at 117.6 MHz, with the 117 new gates holding 3,033 registers, so no bank
of the reserve was needed. Further banks are held in reserve in the
order of the ranking: the result, final and entry sets of ``survivor_select``
(about 3.4 mW), ``next_trace`` and the per-channel counts of ``window_buffer``
(about 1.7 mW). The SRAM read registers stay ungated, so that their clock keeps its
place in the tree (section 12.5). Operand isolation in the lane would gain at most
the 1.5% of idle issue cycles and is not done.

12.4 Clock gating
-----------------

Every gated bank is clocked through one instance of ``clock_gate``: a latch that
is open while the clock is low and ANDs its output with the clock. Its enable is
the bank's load condition; its test enable is ``scan_en``, so that in shift every
gated register is clocked and stays on its chain. The registers of a gated bank
that load as one word take their new value at every edge of their gated clock and
have no hold multiplexer. Each enable is formed from registers of the same clock with at most a
pointer compare and a few gates, so that it settles well before the clock rises at
the gate at 8.0 ns. Every enable is qualified by a register that ``rst_n`` clears, so it is
known from reset on. The gates of registers with a reset value (the gain, class
and read words and the MBIST generator) are also open while ``rst_n`` is low, so
that in simulation the asynchronous reset meets a clock edge as it did without
the gate. The gates are listed in the following table.

=================================  ======  =====================================================
Gate                               Clock   Enable
=================================  ======  =====================================================
``window_buffer`` entry e          clk     ``queue_push`` and ``queue_write`` = e
``lane_sched`` pair buffer s       clk     ``grant_valid[1]`` and ``grant_slot[1]`` = s
``reg_file`` gain word (b, i)      clk     gain store, shadow bank = b and index = i
``reg_file`` CLASS_LO, CLASS_HI    clk     the SPI write of that register
``reg_file`` read word             clk     the SPI read request (``read_strobe``)
``gray_fifo`` entry e, write side  write   write taken and write pointer = e
``gray_fifo`` read word            read    a word loaded into the read register
``cmd_builder`` command word       clk     ``window_retire``
``mbist`` generator                clk     ``mbist_busy``
=================================  ======  =====================================================

``gray_fifo`` serves both FIFOs, so ``cmd_fifo`` has four entry gates on ``clk`` and
one read gate on the link clock, and ``link_fifo`` eight entry gates on the link
clock and one read gate on ``clk``. A register that a gate's enable reads is never
behind that gate.

MBIST (section 8) keeps its control state on the free-running clock: the phase,
the guard counter, ``mbist_busy``, ``mbist_done``, ``bist_en`` and ``bist_clear``.
That state takes a start strobe in the cycle it arrives (a start is accepted only
while ``mbist_busy`` is clear, so a strobe never meets the end of a run), holds the macro enables
low over the two guard cycles on each side of a change of ``bist_en``, and
signals the end that restarts the channels, all while the generator's gate may be
shut. The refused-start flag stands in ``reg_file`` on the free-running clock. Only
the address and data generator (element, address, operation step, the test port
registers and the expected-data pipeline) is gated, enabled by ``mbist_busy``,
which is set from the edge after the start and cleared after the last guard cycle,
so the gate is open over the whole run with its guard cycles. This is a coarse
gate: the generator's registers keep their own step and hold terms (the address
holds between the two operations at one address, the element for a whole pass). The generator's
registers are all 0 outside the march, so the test port holds ``MEN`` and
``BIST_MEN`` low while the gate is shut. The compare flags of the SRAM wrappers
(one bit each) stay on the free-running clock.

The SRAMs' chip and write enables are asserted only on an access: a window SRAM on
a sample write or a fetch, a context or traceback SRAM on a read or a write of its
port, and on the test port only during the march.

12.5 Clock tree of the gated banks
----------------------------------

Each gate is placed beside its bank, and the tree below it is built from the gate's
output. The tree builder balances each gated bank against the registers that it
exchanges data with, never against an SRAM. The SRAM clock pins keep their lead over
the registers around them as a latency target, since that lead gives the macro
inputs their hold margin and the read registers their setup. The buffer sizes and
sink clustering of the tree are chosen from the clock power report of the layout
and are given in section 11.1.

13. Test
========

Every register except the synchronizer first stages is a scan flop in one of eight
chains of equal length (within one flop), stitched by location after the first
global placement between ``scan_in[n]`` and ``scan_out[n]``, with the registers
of each clock gate in one run of their chain from revision 4.0 (section 15.3). No chain ends on a
synchronizer's first stage. ``scan_en`` has its own buffer tree with a fanout of
at most 8. Every clock gate takes ``scan_en`` as its test enable, so the registers
behind it are clocked in shift and stay on their chains. In capture each gate
follows its functional enable. In test mode
the link and SPI registers run on ``clk`` and the reset synchronizers are bypassed.
MBIST is started and read over SPI (interface specification, section 5.5).

14. Revision 3.1
================

Revision 3.1 changes the command FIFO so that ``LINK_RESET`` reports every command
that it loses (interface specification, section 4.1). It is a metal-only ECO of the
revision 3.0 final layout. Base layers, placement, clock trees, scan chains, die,
pad ring and pad order stay, and so do both speed grades and every target of 3.0.
ID reads 0x42540314.

14.1 Two read pointers
----------------------

``gray_fifo`` takes a parameter ``LATE_RELEASE``, set in ``cmd_fifo`` and clear in
``link_fifo``. With it set, the link side keeps two read pointers in the registers
that revision 3.0 already has. The binary ``read_bin`` is the load pointer. It
addresses the entry for the output register, steps when the output register
loads, and its Gray code is compared with the synchronized write pointer for
emptiness on the link side. The Gray ``read_gray`` is the release pointer, the one
that crosses into ``clk``. It steps by one, from its own Gray code, at the
``link_in_clk`` edge at which the serializer's frame falls after a command's 12th
byte, which ``cmd_tx`` gives as ``frame_end`` (frame high and no byte left). The
write side's full and pending flags compare with the release pointer, so a
command counts as the core's own until its frame has fallen. No register, clock
sink or crossing is added, and the crossing stays one Gray pointer that steps by
one through the existing synchronizers.

The four entries then hold the commands on the core side, in the output register
and on the pins together. An entry is never written before its command's frame
has fallen, so the output register and the serializer still read it after the
load, as in revision 3.0.

14.2 Logic from spare gates
---------------------------

The function was counted on the revision 3.0 final netlist before the patch. The
release pointer's next state needs no parity or toggle terms, because a 3-bit Gray
count reflects about its top bit. With ``g`` the pointer, bit 0 steps to
``g2 XNOR g1``, and bits 1 and 2 step to ``g1 AND NOT g0`` or ``g1 OR g0``, the one
or the other as ``g2`` selects. The gates are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 56 14

   * - Function
     - Gates
     - Made of
     - XOR functions
   * - Frame end
     - 4
     - 2 nor2, 1 nand2, 1 mux2 (frame and no byte left)
     - 0
   * - Release pointer
     - 11
     - XNOR from nand2 and o21ai, 2 nor2, 2 inv_4, 2 o21ai, 3 mux2 that hold the pointer unless the frame falls
     - 1
   * - Load pointer's Gray code
     - 2
     - 2 xor2, bit 2 being ``read_bin[2]`` itself
     - 2
   * - ID bit 4
     - 7
     - 4 nor2 and 2 nand2 (read address 0), 1 mux2
     - 0
   * - Total
     - 24
     - 8 nor2, 4 nand2, 5 mux2, 3 o21ai, 2 inv_4, 2 xor2
     - 3

The plan had expected 15 to 22 gates with seven to nine XOR functions, from a
parity and a toggle term for each bit. The reflected form takes 24 gates but three
XOR functions, and no group has to give more than two XOR gates. A group holds 2
mux2, 4 nand2, 4 nor2, 2 a21oi, 2 o21ai, 2 xor2, 2 inv_4, 2 buf_4 and 2 dfrbpq, so
the change takes gates from several groups. Each new gate takes the nearest free
spare of its type to the existing cells that it joins.

14.3 ECO stage
--------------

The ECO is a script on the revision 3.0 final database. It finds every net by
query from register names (``read_gray``, ``read_bin``, the write pointer's second
synchronizer stages, ``cmd_out_frame``, ``remaining``, ``read_word[4]`` and
``spi_read_addr``), checks the cell types of the compare gates and registers that
it relies on, and checks that every other load of the release pointer is its
synchronizer, a scan input or its own old next-state logic. It stops on any
difference. It then connects the spare gates, moves the read pointer's D inputs,
the compare gates' pointer inputs and the D input of ``read_word[4]`` onto the new
nets, removes the wires of the touched nets and routes only those, with antennas
cured by metal bridges alone. It stops if any cell was added, removed, moved or
resized, and writes the ECO database, DEF, netlist and parasitics. The old
next-state gates of the release pointer stay in place with their outputs
unloaded. The fill of the GDS is made as for revision 3.0.


15. Revision 4.0
================

Revision 4.0 is a new base-layer revision of 3.1 that takes back the hold buffers
which clock gating brought in. Release 3.0 carries 2,165 hold buffers against 820
in release 2.0. It holds the function of 3.1 in its sources (section 14.1, written
as RTL), and ID reads 0x42540404. The die, pad ring, pad order, pins, ``SURVIVORS``,
the SRAMs, the 118 clock gates with their enables, scan at 25 MHz on eight chains,
both speed grades and every target of 3.0 and 3.1 stay.

15.1 Hold buffers of release 3.0
--------------------------------

A hold buffer is a buffer or delay cell that a hold repair inserted, named
``hold<N>`` by the repair. Buffers in series or in a tree form one group, and the
group's sinks give its class. A register's clock gate and leaf cluster are found by
tracing its clock net back through the tree. The classes of the release 3.0 final
netlist are given in the following table (run 028).

==================================  =======  ============================================
Class                               Buffers  Inserted by
==================================  =======  ============================================
Scan, ungated into a gated bank         132  post-route stage (118)
Scan, gated bank into ungated           104  tree (39), post-route stage (65)
Scan, between two gated banks         1,267  post-route stage (1,183)
Scan, within one bank                    14  post-route stage
Scan, between leaf clusters              68  post-route stage (53)
Scan, from a port                        62  tree (41)
SRAM inputs                             126  tree (39), post-route stage (77)
Functional, register to register        392  tree (278)
Total                                 2,165  tree 509, global route 30, post-route 1,626
==================================  =======  ============================================

Run 022 counted a buffer that drives a scan input itself, 1,513 of these. Timed
without its group, 1,561 of the buffers sit on paths that meet even the 0.1 ns
margin. The post-route stage's hold repair pads ends that already meet its target
unless it is told to repair missed ends only, and it put in 1,626 buffers for 58
ends below 0.12 ns. The stitch by location entered a gated bank 2,487 times.

15.2 Targets by class
---------------------

The targets of each grade's final netlist are given in the following table. The
classes sum to 820, release 2.0's count before gating, and the scan count is that
of run 022, at most 326. Each class keeps room above what revision 4.0's flow
gives on the 3.0 and 4.0 netlists (runs 029 and 030). ``make hold-buffers`` judges
them from ``signoff/hold_buffers.txt`` and fails on any buffer that drives nothing.

==================================  ======
Class                               Target
==================================  ======
Scan, ungated into a gated bank         40
Scan, gated bank into ungated           60
Scan, between two gated banks           40
Scan, within one bank                   20
Scan, between leaf clusters             80
Scan, same leaf cluster                 20
Scan, from a port                       80
SRAM inputs                            130
Clock gate enables                      20
Functional, register to register       330
Total                                  820
Driving a scan input (run 022)         326
==================================  ======

15.3 Scan order
---------------

The chains are stitched after the first global placement, when clocks are still
ideal, so the order follows gate membership alone. Within each chain's region the
registers are ordered along the U of section 13, and the registers of one clock
gate are then taken out as one run, placed where the mean of their positions
along the U falls. A chain so enters each gated bank once in its region. The
eight regions, pins and lengths of 936 stay. A restitch after the tree, which put
the registers of one leaf cluster together and entered each gated run at its
earliest leaf, was tried and left out, because the buffers between leaf clusters
did not fall and the scan wire grew (run 029).

15.4 Hold margins
-----------------

The flow's hold margins above the 50 ps uncertainty of the constraints are taken
from the erosion of each endpoint's slack between the stage that repairs it and
sign-off's extraction, measured on the release 3.0 layout at the fast corner, over
the endpoints that the stage saw below 0.2 ns and that no later buffer changed
(run 028). The figures are given in the following table.

=======================================  ==================  =========
Stage                                    Worst erosion (ps)  Margin
=======================================  ==================  =========
Tree, placement estimate                 30 (SRAM 41)        0.050 ns
Global route estimate                    27 (SRAM 48)        0.050 ns
Post-route stage to sign-off             23 (SRAM 41)        floor 0.045 ns
Post-route reroute, shift of other ends  20                  target 0.065 ns
=======================================  ==================  =========

The tree and global-route repairs aim at 0.05 ns, the worst erosion rounded up.
The post-route stage aims at 0.065 ns, the flow-to-sign-off erosion plus the shift
that its own reroute gives other ends. It times again after its reroute and stops
if an endpoint lies below 0.045 ns, the flow-to-sign-off erosion. Every repair
repairs missed ends only.

15.5 Clock tree through the gates
---------------------------------

The tree builder balances the branch below each gate, the gate's own delay
included, against the rest of its tree. ``make gate-latency`` compares the mean
clock arrival at each gate's registers with that at the ungated registers on the
same tree that they exchange data or scan with, at both corners on sign-off's
parasitics, and fails if a gate differs by more than the tree's skew limit of
0.15 ns.

The SRAM clock pins and the test inputs of the clock multiplexers are hung on the
tree after it is built (section 11.1). From revision 4.0 each buffer is tried on
the best ranked trunk nets in turn and kept where the timed arrival at its macro
or multiplexer pin comes closest to its target, and no buffer of this plan takes
the load of another. The link multiplexer's test buffer is moved to the
multiplexer first, since the tree builder moves the multiplexer. The SRAM clock
lead stays a latency target of 0.8 ns. In shift the link registers still arrive
after the core registers, because the test input cannot be reached as early as the
link tree's insertion asks, and the paths between them carry hold buffers.

15.6 Full DRC deck
------------------

The kit's extra DRC rules judge the 4.0 final GDS in both grades. The setting
stands in each grade's configuration, since an included file cannot be
overridden. A release run of over 10,000 cells leaves the extra rules out by the
command's own rule, so their verdict comes from the ordinary sign-off run.


16. Derivative Baryte-TRK8
==========================

Baryte-TRK8 is a second part built from the sources of revision 4.0 with
``SURVIVORS`` = 8, so a full window has 16 branches per channel. It is release
5.0, its ID reads 0x42540408, and it is sold in the 117.6 MHz grade only, with
``clk`` at 8.5 ns. The die, pad ring, pad order, pins, the nine SRAMs, the clocks,
the modes, every register and the frame and command formats are those of revision
4.0, so the part is pin compatible with every earlier release. The rules of
sections 1 to 15 that are written for any ``SURVIVORS`` hold at 8 as stated there.
Baryte-TRK is built from the same sources at the package default of 4, and its
synthesis netlist is byte for byte that of release 4.0 (run 034).

16.1 Part and build
-------------------

``SURVIVORS`` is chosen for each part at the top of the build. The package default
stays 4, and the macro ``BARYTE_SURVIVORS`` overrides it. The derivative's design
description, ``design8.json``, sets the macro to 8. ``make PART=baryte8`` builds
the part in a build folder of its own, with the layout settings of
``flow/baryte8`` over the stage scripts of Baryte-TRK, and ``make signoff`` builds
both parts and runs the sign-off of ``baryte``, ``baryte_125`` and ``baryte8``.
The model takes the survivor count of the part (``gen_cases.py --survivors 8``)
and writes every case of the derivative as ``tests/cases/NAME_s8``, which the
testbench runs unchanged. The derivative's sign-off configuration is
``signoff/baryte8.toml``.

The parts differ in the items of the following table.

=============================  ===============================  ==================
Item                           Baryte-TRK                       Baryte-TRK8
=============================  ===============================  ==================
Release                        4.0                              5.0
``SURVIVORS``                  4                                8
ID                             0x42540404                       0x42540408
Speed grades                   117.6 MHz and 125 MHz            117.6 MHz
Branches of a full window      8                                16
Kept sets                      4                                3
Window tags                    4                                3
Design description             ``design.json``,                 ``design8.json``
                               ``design_125.json``
Cases                          ``NAME``, ``NAME_125``           ``NAME_s8``
Core rows x sites              525 x 4,134                      528 x 4,158
Scan chain length              936                              960 or 961
=============================  ===============================  ==================

16.2 Kept sets
--------------

Each of the three kept sets holds 8 entries, and the insertion rule of section 6.2
is unchanged. Branches finish in issue order, at most one a cycle, and a set takes
each branch in the cycle in which it finishes. The arriving branch's 27-bit metric
is compared with all eight entries and the worst entry is chosen in that cycle.
This compare is the main logic that the derivative adds (run 034).

16.3 Windows in flight
----------------------

A full window of 16 branches takes more than one round of the ten slots. The issue
rule of section 6.1 holds: a window's branches issue only after the channel's
previous window has finished selection, and only while a tag is free. Three tags
are held at 8. Each is taken when its window leaves the ready queue and freed when
its command has been formed. When full windows follow each other, the window three
places back has formed its command some hundreds of cycles before the next
window's first branch is due, and every slot stays busy. The workload case shows
no idle slot turn in any of its three bursts (run 035).

Two coasted windows in a row between full windows can stall the lane. Let A be a
full window whose last branch issues at turn 0 to 3 of its round, B and C coasted
windows of 8 branches, and D a full window. B and C take the next 16 turns, so D's
first branch is due about 200 cycles after A's last branch issued. A forms its
command no earlier than 264 cycles after that issue (run 035) and holds its tag
until then, while B and C hold the other two. D waits for A's tag, and the two
slots of D's first turns stay idle for about 5 to 6 turns each, about 60 cycles. A
burst of coasted windows alone shows 4 idle turns. Each coasted window has 8
branches fewer than a full one and saves 160 lane cycles, more than the stall
costs, so a burst with coasted windows still ends before one of full windows.

The idle slot turns measured on the RTL are given in the following table
(run 035).

==================  ==================================  ===================  ==============
Case                Windows                             Idle slot turns      Burst (cycles)
==================  ==================================  ===================  ==============
``workload_s8``     32 full, three bursts               0                    10,474
``coast_s8``        32 coasted                          4                    not marked
``coast_s8``        Full, two coasted, full (channels   11 (slot 2: 6,       10,112
                    16 to 19) in a marked burst         slot 3: 5)
==================  ==================================  ===================  ==============

In the marked burst channel 19 waits 50 cycles for channel 16's tag. Three tags
are kept, because the burst with the stall ends within the deadline and earlier
than the workload's burst, on which the keep-up margin of section 16.7 is taken. A
fourth tag is added only if a case shows a need.

16.4 Start state and ties
-------------------------

A fresh window starts from survivor 0 and seven survivors at the lowest metric
(section 6.4), so its first selection ranks 16 branches of which 14 start from the
floor. The floor branches of one hypothesis start from the same state and see the
same samples, so they tie, and ties go to the lower branch number (section 6.2).
With the floor branches of hypothesis 0 ahead of those of hypothesis 1, branches
8, 10 and 12 replace branches 7, 5 and 3, and branch 14 only ties the worst entry
and is not kept. On zero samples the two branches of survivor 0 tie with each
other and the other 14 tie at the floor, so branches 0 to 7 are kept in fill
order. A coasted window copies survivor n to index n with hypothesis 0, so nibble
n of its decision word holds parent n. The resulting decision words are given in
the following table.

===========================================  ========================  ==============
Window                                       Kept branches, index 0-7  Decision word
===========================================  ========================  ==============
Fresh, floor branches of hypothesis 0 ahead  0, 1, 2, 12, 4, 10, 6, 8  0x86A4C210
Fresh on zero samples, 14 tied at the floor  0 to 7                    0x76543210
Coasted                                      0 to 7, each from itself  0xECA86420
===========================================  ========================  ==============

The model's hand-computed checks hold the first and third words and the kept
branches of the second. ``coast_s8`` reaches the second on channel 20 and the third
in 426 of its 527 decision words, all of which equal the model's (run 035).

16.5 Memories
-------------

At 8 the context and traceback memories are used in full. The context address
{bank, channel[4:0], index[2:0]} takes all 512 words of each context SRAM, and word
511 is {bank 1, channel 31, index 7}. A decision word holds eight nibbles with none
unused, and nibble 7 (bits 31:28) holds the parent and hypothesis of index 7. Both
are used only at 8. MBIST marches over every address of every SRAM in both parts,
so each word that the derivative uses is tested. ``coast_s8`` reads context word
511 128 times and writes it 124 times. It reads nibble 7 2,106 times, 33 of them
at the last step of a walk, where the decided bit comes from nibble 7 (run 035).
``walk_s8`` takes every index from 0 to 7 at the start, inside and at the last
step of its walks: nibble 7 starts 12 walks, is taken at 353 inner steps and at 6
last steps, and the fewest are 5 starts (indices 1 to 6), 149 inner steps and 3
last steps (indices 4 and 5), equal on the RTL and the synthesized and final
netlists (section 6.5, run 043).

16.6 Burst
----------

The burst of section 10.2 issues 32 x 16 = 512 branches over the ten slots, so its
updates take ceil(512 / 10) x 200 = 10,400 cycles, and the tail adds the last
selection, the walk, the command crossing and the command bytes. The workload case
measures 10,474 cycles of the 11,760 allowed (89.1%), which leaves 1,286 cycles in
hand (run 035). Bursts with coasted windows take less, the stall of section 16.3
included. The figures of both parts at 8.5 ns are given in the following table.

==========================  ==================  ==================
Item                        Baryte-TRK          Baryte-TRK8
==========================  ==================  ==================
Branches                    256                 512
Rounds of ten slots         26                  52
Updates (cycles)            5,200               10,400
Measured burst (cycles)     5,274 (run 027)     10,474 (run 035)
Share of 11,760 cycles      44.8%               89.1%
==========================  ==================  ==================

16.7 Keep-up
------------

A side is released at the lane's last fetch of its window (section 4.5). In the
burst of the workload case the last fetch, which releases channel 31's side, comes
88.4 us (about 10,400 cycles) after the last byte of the frame that closed the
windows (run 035). A window spans 20 frames, 100 us at the fastest frame rate of
5 us, so frames 5 us apart with windows of 20 epochs still never overrun, with
11.6 us in hand. The first sample that is written to the released side, that of
frame 21, comes 16.6 us after the release.

An early close just behind a burst costs more frames than at 4. When all 32
windows close at frame 0 and channel 31 closes again at frame 1 after one epoch,
its new window is damaged and queues behind the burst. It issues only after
channel 31's burst window, the last of the burst, has finished selection. From
frame 2 on the channel writes the side of its burst window, which is released only
at the lane's last fetch of that window, so the samples of frames 2 to 17 are
dropped, 16 frames at 5 us. The window that holds them is coasted with ``OVERRUN``
set, and every close still gives one command. ``overrun_s8`` covers the case (run
035). At four survivors the burst is half as long and about half as many frames
are dropped.

16.8 Size and floorplan
-----------------------

No register bank is added for the erased history, which stays a context word
(``u_ctx4``). Selection gains the entries of the 8-entry kept sets and the wider
decision words, and loses one set of results, since ``SETS`` is 3 from 6
survivors on. The scheduler loses one tag. The first synthesis of the current RTL
at 8 gives the counts in the following table (run 034). The counts of run 001,
taken on the first RTL, do not size the derivative.

==================================  ===========  ===========  ========
Count                               Baryte-TRK   Baryte-TRK8  Added
==================================  ===========  ===========  ========
All cells                           34,715       36,597       +1,882
Logic (without buffers and ties)    33,236       35,045       +1,809
Buffers                             1,403        1,476        +73
Flip-flops                          7,506        7,701        +195
==================================  ===========  ===========  ========

Selection gains 214 flip-flops and the scheduler loses 19. The standard cells after
scan swap come to 758,742 um2, which with the macros fill 53.67% of the core of
revision 4.0, past the window of 53.0 +/- 0.5%. The core is therefore sized again
by the rule of section 10.5 from a cell area of 2,113,498 um2:

    side  = sqrt(2,113,498 um2 / 0.53) = 1,996.9 um
    rows  = round(1,996.9 um / 3.78 um) = 528
    sites = round(528 x 3.78 um / 0.48 um) = 4,158

The figures are given in the following table (run 034).

==========================================  ========================  ========================
Item                                        Revision 4.0              Baryte-TRK8
==========================================  ========================  ========================
Core                                        1,984.32 x 1,984.50 um    1,995.84 x 1,995.84 um
Rows x sites                                525 x 4,134               528 x 4,158
Core origin                                 398.88, 396.90 um         393.12, 393.12 um
Macros                                      1,354,756 um2             1,354,756 um2
Standard cells after scan swap              732,921 um2 (3.0)         758,742 um2
Utilization at the floorplan                53.02% (3.0)              53.06%
Standard cells for 53.0 +/- 0.5%            712,633 to 752,011 um2    736,517 to 776,351 um2
Die side                                    2,783 um                  2,783 um
==========================================  ========================  ========================

The origin is taken on the site and row grid nearest the die centre, so the core
centre lies 0.46 um west and 0.46 um south of it. The core is 11.52 um wider and
11.34 um taller than that of revision 4.0. Macros, the keep-out, the core ring and
the supply grid are placed on the new core by the same queries as in Baryte-TRK,
so each moves with the core edge that it is placed from. The keep-out stays the
300 x 300 um northeast corner of the core. The macros keep their orientation, and
their lower left corners in core coordinates are given in the following table.

========  ======  ====================  ====================
SRAM      Orient  Baryte-TRK (um)       Baryte-TRK8 (um)
========  ======  ====================  ====================
u_ctx0    R0      0.00, 1764.73         0.00, 1776.07
u_ctx1    R0      725.49, 1764.73       725.49, 1776.07
u_ctx2    R0      1298.83, 1404.96      1310.35, 1416.30
u_ctx3    MX      1298.83, 1045.19      1310.35, 1056.53
u_ctx4    R0      1298.83, 785.42       1310.35, 796.76
u_win0    MX      0.00, 0.00            0.00, 0.00
u_win1    MX      1199.84, 0.00         1211.36, 0.00
u_tb1     MX      0.00, 331.34          0.00, 331.34
u_tb0     R0      0.00, 691.11          0.00, 691.11
========  ======  ====================  ====================

The floorplan check holds the derivative to 53.0 +/- 0.5% as well, and runs on
its placed design in CI and in ``make signoff``.

16.9 Scan
---------

The added registers join the eight chains, which are stitched after the first
global placement by the rule of section 15.3, with the registers of each clock
gate in one run. The chains hold 960 or 961 registers, against 936 in Baryte-TRK,
so a pattern takes 961 shift cycles at 25 MHz at most. The scan wire, the sum of
the distances between consecutive links, is 284.9 mm against 313.9 mm in revision
4.0 (run 034).

16.10 Sign-off figures
----------------------

The derivative's sign-off at 8.5 ns (run 038) gave the figures of the following
table beside those of Baryte-TRK at 117.6 MHz (run 032).

===============================  ==============================  ===============
Figure                           Baryte-TRK8                     Baryte-TRK
===============================  ==============================  ===============
Setup, every mode and corner     +0.755 ns, selection            +1.063 ns
                                 ``final_metric`` to ``u_ctx3``
Hold, every mode and corner      +0.040 ns, lane filter to       +0.060 ns
                                 ``u_ctx0``
Burst power                      58.42 mW                        57.91 mW
Burst energy                     5,201 nJ over 89.0 us           2,596 nJ
Drop at 1.25 x burst, VDD / VSS  0.578% / 0.404%                 0.517% / 0.430%
Cell area                        890,705 um2                     869,353 um2
Hold buffers (on scan inputs)    378 (40)                        359 (35)
===============================  ==============================  ===============

The flow's hold margins of section 15.4 were measured again on the derivative's
first layout (run 036). The registers eroded at most 49 ps from the tree and
global-route estimates, within their 0.05 ns margin, and 44 ps from the
post-route stage. The SRAM data inputs eroded 50 ps from the post-route stage, so
the derivative's post-route stage stops below 0.055 ns instead of 0.045 ns. Its
target of 0.065 ns is kept.

17. Derivative Baryte-TRK-C
===========================

Baryte-TRK-C is a third part built from the same sources. Its function is that of
revision 4.0 at ``SURVIVORS`` = 4, cycle for cycle, and only its memories, die and
pad positions differ. At four survivors half of every context SRAM and half of
every decision word are never used (sections 6.3 and 6.5), so the part takes the
kit's 256-word context macros and 16-bit traceback macros. With the smaller
macros the core at 53% shrinks, and the die is set by the pad ring. The part is
release 6.0, its ID reads 0x42540504, and it is sold in the 117.6 MHz grade only,
with ``clk`` at 8.5 ns. The rules of sections 1 to 15 hold for it as stated there,
but for those that this section changes. Baryte-TRK (revision 4.0) and Baryte-TRK8
(release 5.0) are built from the same sources, and their synthesized netlists are
byte for byte those of release 5.0 (run 039).

17.1 Part and build
-------------------

Two memory sizes and the ID's base-layer field are chosen for each part at the
top of the build, beside ``SURVIVORS``. The package defaults stay those of
Baryte-TRK, and the macros of the following table override them.

======================  ===============  =======  ============
Macro                   Package value    Default  Baryte-TRK-C
======================  ===============  =======  ============
``BARYTE_SURVIVORS``    ``SURVIVORS``    4        4
``BARYTE_CTX_WORDS``    ``CTX_WORDS``    512      256
``BARYTE_TB_BITS``      ``TB_BITS``      32       16
``BARYTE_BASE_LAYERS``  ``BASE_LAYERS``  4        5
======================  ===============  =======  ============

The base-layer field forms ID bits 15:8, so the part reads 0x42540504 and a host or
tester tells it from Baryte-TRK. ``BARYTE_CTX_WORDS`` and ``BARYTE_TB_BITS`` choose
the wrappers of the 256 x 32 context macro and the 512 x 16 traceback macro. Each
wrapper stops elaboration on a size that it does not hold, and the core stops it
when the context words are fewer than 64 x ``SURVIVORS`` (two banks of 32
channels) or the decision word is narrower than 4 x ``SURVIVORS`` bits. ``make
sizes`` elaborates each part and shows elaboration stopping at eight survivors on
either smaller macro and at 1,024 context words.

The part's design description is ``design_c.json``, its layout settings are those
of ``flow/baryte_c`` over the stage scripts of Baryte-TRK, and ``make
PART=baryte_c`` builds it in a folder of its own. The model takes the base-layer
field (``gen_cases.py --base-layers 5 --suffix _c``) and writes every case of the
part as ``tests/cases/NAME_c``, which the testbench runs unchanged. These are
Baryte-TRK's 8.5 ns cases with the ID read changed, and ``make cases-same`` holds
every other word of every case equal to them. The three parts differ in the items
of the following table.

=============================  ================  ================  ================
Item                           Baryte-TRK        Baryte-TRK8       Baryte-TRK-C
=============================  ================  ================  ================
Release                        4.0               5.0               6.0
ID                             0x42540404        0x42540408        0x42540504
``SURVIVORS``                  4                 8                 4
Speed grades                   117.6, 125 MHz    117.6 MHz         117.6 MHz
Context macros                 2P 512 x 32       2P 512 x 32       2P 256 x 32
Traceback macros               2P 512 x 32       2P 512 x 32       2P 512 x 16
Macro area (um2)               1,354,756         1,354,756         958,501
Die side (um)                  2,783             2,783             2,590
Core rows x sites              525 x 4,134       528 x 4,158       473 x 3,725
Scan chain length              936               960 or 961        931 or 932
Design description             ``design.json``   ``design8.json``  ``design_c.json``
Cases                          ``NAME``          ``NAME_s8``       ``NAME_c``
=============================  ================  ================  ================

17.2 Memories
-------------

The window SRAMs are unchanged. The other seven are given in the following table,
with the slow-corner read access of each macro from the kit's Liberty views.

==================  ===================================  ===================  ============
Instances           Macro                                Size (um)            Read access
==================  ===================================  ===================  ============
u_ctx0 to u_ctx4    RM_IHPSG13_2P_256x32_c2_bm_bist      702.83 x 136.97      5.25 ns
u_tb0, u_tb1        RM_IHPSG13_2P_512x16_c2_bm_bist      402.61 x 219.77      6.36 ns
==================  ===================================  ===================  ============

The macros total 958,501 um2, 396,255 um2 less than those of Baryte-TRK. Reads
stay registered in the wrapper, as in section 7. The context address drops bit 2
of the survivor index, which is always zero at four survivors, and becomes {bank,
channel[4:0], index[1:0]}, so word 255 is {bank 1, channel 31, index 3}. The core
keeps its 9-bit address with bit 8 at zero, and the wrapper passes bits 7:0 to the
macro. The traceback address {channel[3:0], trace[4:0]} is unchanged. A decision
word keeps nibbles 0 to 3, written into the 16-bit macro, and reads back with
bits 31:16 at zero, which no walk at four survivors selects. The traceback read
registers lose 32 flip-flops, and synthesis removes the six selection registers
that held index bit 2 for the context address (run 039).

The ports of a context SRAM still never meet on one word, since dropping a bit that
is always zero joins no two addresses. In ``coast_c`` each context macro is written
and read at word 255 at its own pins, and each traceback macro takes 122 decision
words with a nonzero nibble 3 and returns them in 320 reads (``make
memory-reach``). ``coast_c``'s walks never pass through survivor 3, but those of
``walk_c`` do: nibble 3 starts 8 walks and is taken at 245 inner steps and 8 last
steps, and every index from 0 to 3 is taken at each place, as in ``walk``, on the
part's RTL and its synthesized and final netlists (section 6.5, run 043).

17.3 MBIST over a smaller macro
-------------------------------

The controller is unchanged. It marches addresses 0 to 511 as in section 8, and
each wrapper marches its own macro over exactly its own words and bits. A 256-word
wrapper gives its macro no access, write or read at addresses 256 to 511, which
would alias the lower half and fail March C- on a good macro, and it compares only
the words that it has read. The 16-bit wrapper writes and compares bits 15:0. A
run therefore keeps its length, 5,134 ``clk`` cycles from the start write to the
interrupt in simulation, as on Baryte-TRK (interface specification, section 5.5).
The seeded-fault runs of the part's MBIST check are given in the following table,
with the ``MBIST_RESULT`` that each must read.

=====================================================  ====================  ==============
Seeded fault                                           Macro type            MBIST_RESULT
=====================================================  ====================  ==============
None                                                   every macro           0x00010000
Read data bit 5 stuck at 0 in every word of u_ctx2     2P 256 x 32           0x00000010
Read data bit 5 stuck at 0 in word 255 of u_ctx2 only  2P 256 x 32           0x00000010
Read data bit 15 stuck at 1 in u_tb0                   2P 512 x 16           0x00000080
Read data bit 40 stuck at 1 in u_win0                  1P 512 x 64           0x00000001
=====================================================  ====================  ==============

17.4 Outline and pad ring
-------------------------

The core is sized by the rule of section 10.5, but no smaller than the macro plan
needs. The floorplan counts 728,518 um2 of standard cells after scan swap and
958,501 um2 of macros, which give a side of 1,784.14 um, 472 rows of 3,717 sites
(1,784.16 um). The north row holds ``u_ctx0`` and ``u_ctx1``, each 702.83 um wide,
a 40 um halo between them, a 40 um halo to the keep-out and the 300 um keep-out,
1,785.66 um in all, so the core takes the next square outline that holds them, 473
rows of 3,725 sites (1,788.00 x 1,787.94 um). Cells and macros fill 52.77% of it,
inside 53.0 +/- 0.5%, which holds for 719,838 to 751,807 um2 of standard cells.

The die is set by the pad ring. The pads keep release 1.0's order, cells, sides and
supply pads, and the rule of the pad script. The corner cells end 320 um from the
die edge (bond pad 70 um, seal ring offset 70 um, pad cell 180 um), so each side
has L = die side - 640 um between its corners. A side of n pads of 80 um is
spread evenly with gaps of whole 1 um sites::

    gap   = floor((L - 80 n) / (n + 1))
    start = floor((L - 80 n - (n - 1) x gap) / 2)

The first pad in the order of placement (west and east from the south, north and
south from the west) begins at 320 um + start from that corner, and each next pad
one pitch, 80 um + gap, further on. Its bond pad centre lies 105 um from the die
edge at the pad cell's centre. The rule needs a gap of at least 1 um, so supply
pads never abut, and the west side's 24 pads need L of at least 1,945 um, a die of
2,585 um. The die is 2,590 um square, 6,708,100 um2, 13.4% less than 7,745,089
um2. The rule gives the figures of the following table on both dies.

=====  ====  =======================  =======================
Side   Pads  Baryte-TRK (2,783 um)    Baryte-TRK-C (2,590 um)
             gap, pitch (um)          gap, pitch (um)
=====  ====  =======================  =======================
West   24    8, 88                    1, 81
South  23    12, 92                   4, 84
East   6     237, 317                 210, 290
North  12    91, 171                  76, 156
=====  ====  =======================  =======================

Every pad's position and bond pad centre follow from the die side and these
formulas. ``make pad-table`` derives them with the pad script's arithmetic, and on
Baryte-TRK's die the table equals its pad order document. The Baryte-TRK-C pad
order document, written from the part's final DEF, gives the table for 2,590 um.
The floorplan check holds the part's placed pads to the derived table, and ``make
pad-ring`` holds the final DEF's pads and the hand-off abstract's pins to it and to
Baryte-TRK's order, cells and sides. It fails on a copy with ``u_pad_irq`` moved by
one pitch and on a copy with ``spi_mosi`` and ``spi_miso`` swapped (``make
pad-ring-bad``). The core is centred, 0.20 um west and 0.35 um south of the die
centre on the site and row grid, with a ring space of 80.68 to 81.38 um for the
core ring, the straps to the supply pads and the pad connections, which the same
scripts place from the core and die edges.

17.5 Floorplan
--------------

The arrangement of Baryte-TRK is kept and placed by the same queries on the new
core. The macros keep their orientation, and their lower left corners in core
coordinates are given in the following table.

========  ======  ====================  ====================
SRAM      Orient  Baryte-TRK (um)       Baryte-TRK-C (um)
========  ======  ====================  ====================
u_ctx0    R0      0.00, 1764.73         0.00, 1650.97
u_ctx1    R0      725.49, 1764.73       742.83, 1650.97
u_ctx2    R0      1298.83, 1404.96      1085.17, 1310.97
u_ctx3    MX      1298.83, 1045.19      1085.17, 1034.00
u_ctx4    R0      1298.83, 785.42       1085.17, 857.03
u_win0    MX      0.00, 0.00            0.00, 0.00
u_win1    MX      1199.84, 0.00         1003.52, 0.00
u_tb1     MX      0.00, 331.34          0.00, 331.34
u_tb0     R0      0.00, 691.11          0.00, 691.11
========  ======  ====================  ====================

``u_ctx1``'s halo ends 2.34 um west of the keep-out. Macros, halos and the
keep-out fill the top 47 rows of the core but for pieces of 2.34 um, which the row
cutting drops, so the floorplan check takes the core from the floorplan stage and
holds the rows to it. The keep-out's west edge lies 1,488 um into this core, where
the east edge of a TopMetal1 mesh strap falls with the mesh offset of 45 um, and
the via stacks of that strap reached 10 nm into the keep-out. The part's mesh is
therefore offset by 42 um, 3 um further west, at the same width and pitch. The
lane, scheduler, selection and register file fill the centre, and the distance
from the lane's centre to each macro's pin edge on the final layout is given in
the following table (``make layout-reach``).

========  ========  ==========================  ==========================
SRAM      Pin edge  Baryte-TRK8 (um)            Baryte-TRK-C (um)
                    east-west, total            east-west, total
========  ========  ==========================  ==========================
u_win0    north     387, 1,479                  238, 1,123
u_win1    north     40, 1,131                   0, 885
u_ctx0    south     486, 979                    320, 894
u_ctx1    south     0, 493                      0, 574
u_ctx2    south     139, 272                    63, 297
u_ctx3    north     139, 145                    63, 157
u_ctx4    south     139, 625                    63, 282
========  ========  ==========================  ==========================

17.6 Scan
---------

The eight chains hold 931 or 932 registers, stitched by the rule of section 15.3,
so a pattern takes 932 shift cycles at 25 MHz at most. The scan wire is 287.3 mm
against 313.9 mm in revision 4.0.

17.7 Sign-off figures
---------------------

The part's sign-off at 8.5 ns (run 042) gave the figures of the following table
beside those of Baryte-TRK at 117.6 MHz (run 032).

===============================  ===================================  ===============
Figure                           Baryte-TRK-C                         Baryte-TRK
===============================  ===================================  ===============
Setup, every mode and corner     +1.013 ns, discriminator ``y_l4``    +1.063 ns
                                 to ``y_l5``
Hold, every mode and corner      +0.059 ns, command FIFO entry to     +0.060 ns
                                 its read register (shift, capture)
Burst power                      57.40 mW                             57.91 mW
Burst energy                     2,573 nJ over 44.8 us                2,596 nJ
Drop at 1.25 x burst, VDD / VSS  0.616% / 0.333%                      0.517% / 0.430%
Cell area                        855,018 um2                          869,353 um2
Die area                         6,708,100 um2                        7,745,089 um2
Hold buffers (on scan inputs)    222 (39)                             359 (35)
Spare cells                      2.06%, 49 groups                     1.90%, 46 groups
===============================  ===================================  ===============

The hold margins of section 15.4 were measured again on the part's release
layout (run 043, on the layout and fast parasitics of run 042), as they had been
on its first layout (run 041). The figures are given in the following table.

===============================  =================================  ==============================
Stage to sign-off                Release layout (run 043)           First layout (run 041)
===============================  =================================  ==============================
Clock tree estimate              176 ps, ``u_win0`` A_DIN[29]       122 ps, ``u_ctx2`` B_DIN[28]
Global route estimate            89 ps, ``u_win0`` A_DIN[26]        80 ps, ``u_ctx3`` B_DIN[10]
Post-route stage                 38 ps, lane ``gain_k1[15]``        35 ps, lane ``sample_q[13]``
Routed to post-route             9 ps, scheduler ``g_pair[8]``      15 ps, ``u_win0`` A_DIN[26]
===============================  =================================  ==============================

The SRAM data inputs erode more than the tree and global-route margins of
0.05 ns on both layouts, by up to 176 ps on the release layout, and the
post-route stage, which repairs on the routed extraction, covers them. From the
post-route stage the worst erosion is 38 ps, within its floor of 0.045 ns, and
the routed-to-post-route shift of 9 ps stays within the 0.065 ns target less
that floor, so the margins of Baryte-TRK are kept for this part.

18. Revision 7.0
================

Revision 7.0 gives every part a new layout for two changes at the SPI port and
one in the scan timing (design review, section 11). The SPI shift logic is held
in reset by ``spi_release`` on ``clk``, which follows ``spi_cs_n`` through a
two-stage synchronizer and rises only once ``spi_cs_n`` has been seen high since
the core reset (section 9.3). ``scan_en`` is a timed input of the ``shift`` mode
and of the layout constraints, from 4 ns to 16 ns after the edge of ``scan_clk``
(section 9.4). The logic adds four registers to each part, three of which join
the scan chains. The chain lengths of revision 7.0 are given in the following
table.

============================  ==============  ==============  ==============
Part                          Baryte-TRK      Baryte-TRK8     Baryte-TRK-C
============================  ==============  ==============  ==============
Scan chain length             936 or 937      960 or 961      932 or 933
Shift cycles a pattern        937             961             933
``scan_en`` buffer tree       1,088 buffers   1,116 buffers   1,083 buffers
============================  ==============  ==============  ==============

The layouts are built by the flow of revision 6.0 with the changed constraints,
and the floorplans, macro placements, pad rings and settings are unchanged.

The sign-off figures of revision 7.0 (run 046) are given in the following table.

===============================  ==============  ==============  ==============  ==============
Figure                           Baryte-TRK,     Baryte-TRK,     Baryte-TRK8     Baryte-TRK-C
                                 125 MHz         117.6 MHz
===============================  ==============  ==============  ==============  ==============
Setup, every mode and corner     +0.611 ns       +1.111 ns       +0.810 ns       +1.166 ns
Hold, every mode and corner      +0.062 ns       +0.062 ns       +0.056 ns       +0.062 ns
Burst power                      60.98 mW        57.98 mW        58.15 mW        57.60 mW
Cells (``synth_cells``)          34,484          34,484          36,355          34,450
Hold buffers                     351             351             374             253
Scan wire                        293.4 mm        293.4 mm        322.2 mm        288.5 mm
===============================  ==============  ==============  ==============  ==============

The hold erosion from each repairing stage to sign-off was measured again on the
7.0 layouts (``make hold-erosion``). On Baryte-TRK the post-route stage's
erosion is 49 ps over the ends that the stage saw below 0.2 ns, 4 ps above its
floor of 0.045 ns, so the rule of section 15.4 does not hold for that layout,
although no end is short of hold at sign-off. Baryte-TRK8 (48 ps against its
floor of 0.055 ns) and Baryte-TRK-C (44 ps) keep it.
