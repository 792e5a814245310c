.. =============================================================================
.. 035-model-cases-at-8.rst : model, cases and hazard checks at 8 survivors
.. =============================================================================

Run 035: model and cases at eight survivors
===========================================

The model and its case builders take the survivor count of the part, and
``gen_cases.py --survivors 8`` writes every case of Baryte-TRK8 as
``tests/cases/NAME_s8``. The cases at four survivors are unchanged, which ``make
cases`` confirms by regenerating both grades of Baryte-TRK and the derivative
and comparing them with the committed files. The waits that some case builders
take from the lane's work (the command sweep's write lead, the 20 us frames of
``errors``, the one-epoch frames of ``coast``) scale with the survivor count and
are identical at four. The RTL was not changed in this run.

1. Window tag of the model
--------------------------

The model freed a window tag when the window's selection was final. The
specification (section 6.2) and the RTL free it when the window's command has been
formed. The model now frees the tag at the formation, which changes no case at
four survivors. The effect is given in the following table.

===============================================  ==================  ==================
Item                                             Freed at selection  Freed at formation
===============================================  ==================  ==================
Cases at four survivors                          as committed        unchanged
``coast_s8``, OVERRUN flags masked               n/a                 one more
``test_eight_tags`` (A full, B and C coasted,    fails               passes
D full, from an idle lane and after one window)
===============================================  ==================  ==================

As every masked OVERRUN flag, it belongs to a window whose sample drop races the
release of its side.

2. Bench
--------

The sign-off's design and bench items of ``baryte8`` ran on the RTL with
``BARYTE_SURVIVORS`` = 8 and ``clk`` at 8.5 ns. They reported::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 21 s
    figures: bench_burst_cycles=10474 bench_burst_start_ns=98193 bench_burst_end_ns=1.8722e+05

The runs of the bench are given in the following table, from their summary lines.

===================  ========  ===========  ==========================================
Case                 Commands  Time (us)    Notes
===================  ========  ===========  ==========================================
``workload_s8``      96        415.7        burst 10,474 cycles, 0 idle slot turns
``spi_s8``           8         664.1        ID read 0x42540408
``errors_s8``        382       1,360.1
``overrun_s8``       225       922.2        channel 31 drops 16 frames behind a burst
``gains_s8``         128       740.2
``mbist_s8``         128       743.6
``reset_core_s8``    260       2,601.3
``reset_link_s8``    387       13,984.2     26 commands cut off, as declared
``reset_spi_s8``     96        1,085.1
``coast_s8``         527       2,277.4      marked burst 10,112 cycles
``active_s8``        131       542.3
``random_s8``        101       632.8
===================  ========  ===========  ==========================================

All 12 runs pass with 0 command errors, 0 read errors and 0 output errors.

3. Hazard cases
---------------

``make hazards`` runs ``workload_s8``, ``coast_s8`` and ``overrun_s8`` on the RTL in
the project's four-state simulator with ``tests/hazard_monitor.sv`` as a second top,
and ``scripts/hazard_check.py`` judges the monitor's lines against the model. The
check printed::

    hazard-check: context word 511 read 128 and written 124 times
    hazard-check: adjacent coasted windows: span 9805 cycles, idle turns 11, stalled slots [(2, 6), (3, 5)], tag wait 50 cycles, burst 10112 cycles
    hazard-check: 527 decision words equal the model, 426 of them coasted copies of 8 branches, nibble 7 read 2106 times (33 at the last step)
    hazard-check: coast_s8: PASS
    hazard-check: channel 31 behind the burst: 16 samples dropped
    hazard-check: overrun_s8: PASS
    hazard-check: workload run 1: span 10201 cycles, idle turns 0
    hazard-check: workload_s8: PASS

The hazards that exist only at eight survivors and the case that holds each are
given in the following table.

=====  ==============  =====================================================================
Item   Case            Figure
=====  ==============  =====================================================================
a      ``coast_s8``    Context word 511 read 128 and written 124 times. Traceback nibble 7
                       read 2,106 times, 33 at the walk's last step, and a bit decided
                       from nibble 7
b      ``coast_s8``    Fresh full windows with 7 + 7 ties. Channel 20 on zero samples has
                       14 branches tied at the floor and keeps word 0x76543210
c      ``coast_s8``    527 decision words equal to the model's, 426 of them 0xECA86420,
                       the coasted copy of 8 branches
d      ``coast_s8``    Full A, coasted B and C, full D in a marked burst: 11 idle slot
                       turns (slot 2: 6, slot 3: 5), a 50-cycle wait for a tag, burst
                       10,112 of 11,760 cycles. A burst of 32 coasted windows shows 4
                       idle turns
e      ``overrun_s8``  Early close behind the burst: 16 frames dropped on channel 31
                       (frames 2 to 17), the next window coasted with OVERRUN, the
                       command count as expected
=====  ==============  =====================================================================

The workload's burst takes 10,474 cycles of the 11,760 allowed (89.1%), and none
of its three bursts has an idle slot turn. In the burst the last fetch, channel
31's side release, comes 88.4 us (about 10,400 cycles) after the closing frame's
last byte. That leaves 11.6 us against 20 frames at 5 us, and the first sample
that would reuse the side, that of frame 21, comes 16.6 us after the release. ``make hazards-bad``
edits the logs to a lane that never stalls and to a burst without drops, and the
check fails on both, as it must.

The stall of item d comes from three tags, as the Baryte-TRK specification,
section 16.3, states. No fourth tag was added, since the burst with the stall meets the
deadline.

4. Model checks
---------------

``model/test_model.py`` gains hand-computed checks at eight survivors, listed in
the following table. All pass on the fixed model.

=========================  ==============================================================
Check                      Expected
=========================  ==============================================================
Fresh-start ties           Kept branches 0, 1, 2, 12, 4, 10, 6, 8, word 0x86A4C210
Floor ties                 14 branches tied at the floor keep branches 0 to 7
Coasted copy               Word 0xECA86420, best entry at index 7
Walk on nibble 7           The walk ends on nibble 7 of the oldest word and decides bit 1
Three tags                 Tags freed at formation. Fails on the model before the fix
=========================  ==============================================================

5. Not checked and weaknesses
-----------------------------

In the four-state simulator ``errors``, ``random`` and ``overrun`` fail at both
four and eight survivors. A coasted window reads window words that were never
written, and the four-state multiply by a zero gain then gives an unknown phase,
so ``cmd_out_data`` shows x. In ``errors_s8`` the first x comes on channel 3 at
13.4 us. The two-state sign-off bench and silicon are not affected, since x times
zero is zero there. The RTL was not changed for it. ``make hazards`` therefore
judges ``overrun_s8`` on its monitor figures alone and takes its bench verdict
from the sign-off bench, where it passes. The failures stay listed as a weakness.

Layout, timing, power, IR drop, hold buffers and DRC of the derivative are not
part of this run.
