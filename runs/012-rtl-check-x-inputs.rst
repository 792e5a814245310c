.. =============================================================================
.. 012-rtl-check-x-inputs.rst : SRAM inputs unknown in the rtl check
.. =============================================================================

Run 012: SRAM inputs that the rtl check leaves unknown
======================================================

The rtl check of sign-off runs 010 and 011 passed with this note::

    always X in the RTL's random cycles, so not compared there:
    u_core.u_win1.u_macro/A_ADDR[0], u_core.u_win1.u_macro/A_ADDR[1], ...
    and 77 more

The same check proves all 2,752 macro inputs of the netlist equal to the RTL, so
the note concerns only the 64 random runs of 20,000 cycles that it adds. It lists
the macros in reverse name order, so ``u_win1`` leads, but only 9 of the 82 pins
belong to it. The check writes no full list, and the list below was rebuilt from
the RTL and confirmed by simulation.

Cause
-----

The X comes from unreset registers that the random runs never load. The check
starts every register that it does not pair with the netlist as unknown, and the
23 unpacked arrays under ``[[retimed]]`` (run 008) are such registers. Six of
them have no reset and are loaded only when a window is popped from the ready
queue or a branch is issued: ``tag_channel`` and ``tag_side``, ``arm_tag`` and
``arm_branch``, ``fetch_tag`` and ``fetch_pair`` of ``lane_sched``. A window is
queued only for an active channel, which needs a good frame, and random link
input never forms a 140-byte frame with a matching CRC. The queue stays empty,
so these registers stay unknown, and so do the addresses derived from them. The
cause is therefore a side that random inputs never reach. It is neither a
don't-care assignment (the RTL has none) nor a register that is never defined.

The pins are given in the following table with the signals that keep them
unknown.

=========================  ========================  ====  ==============================================
Macro                      Pins                      Bits  Source
=========================  ========================  ====  ==============================================
``u_win1``                 ``A_ADDR[8:0]``           9     ``fetch_addr`` of ``lane_sched``, from
                                                           ``fetch_tag``, ``fetch_pair``, ``tag_channel``
``u_ctx0`` to ``u_ctx3``   ``A_ADDR[7:0]``           32    parent address, from ``arm_tag``,
                                                           ``arm_branch``, ``tag_channel``
``u_ctx0`` to ``u_ctx2``   ``B_ADDR[7:3]``           15    kept address, from the arrival channel of
                                                           ``survivor_select``, from ``tag_channel``
``u_ctx3``                 ``B_ADDR[7:3]``           5     metric write-out address, from ``tag_channel``
``u_ctx4``                 ``A_ADDR[7:3]``           5     history read address, from ``tag_channel``
``u_tb0``, ``u_tb1``       ``A_ADDR[8:5]``,          16    traceback addresses, from the head channel
                           ``B_ADDR[8:5]``                 of ``lane_sched``, from ``tag_channel``
=========================  ========================  ====  ==============================================

``u_win0`` is not affected, because every sample of a bad frame is still written
to side 0, and its address then comes from ``write_addr`` of ``window_buffer``,
which has a reset. ``u_win1`` is written only after a channel's side has flipped
at a window close, so its multiplexer always selects ``fetch_addr``. No data, byte
mask, BIST or enable pin is unknown.

Evidence
--------

A four-state bench of its own (outside the repository) ran the RTL from reset
with ``scan_en`` and ``test_mode`` at 0 and random link and SPI inputs, 20,000
cycles a run, with each SRAM model recording which input bits were ever known.

==========================================  =====  ==========================================
Run                                         Seeds  Result
==========================================  =====  ==========================================
Paired registers at 0, the 23 arrays at X   16     The 82 pins always X. 16 more where the
                                                   bench's start differs from the check's
Every unreset register at X                 1      315 pins always X
Back-to-back good frames, random contents   2      No pin always X
All of the above                            19     0 cycles with an enable X, 0 enabled
                                                   accesses with an X address or data
==========================================  =====  ==========================================

Every run counted no good frame, no queue push and no fetch grant, and in the
three seeds that also sent no sample record ``u_win0``'s address was X as well.
With good frames the queue filled and every pin became known.

Verdict
-------

Not a fault. Every macro enable has a reset, and no enabled access ever had an
unknown address or data, so nothing unknown reaches a macro's array or an output
in operation. No RTL change follows, and the ECO of release 1.1 carries none for
it. The gap is listed among the weaknesses: the rtl check compares these 82
inputs only through its proof, not in its random runs.

Two assertions failed in the probe runs, both outside this question. The one on
``link_fifo``'s read rate failed where the random link input sent records faster
than one every four link cycles, which the interface forbids. The one on metric
saturation in ``survivor_select`` failed 27 times in the runs with random good
frames of full-scale samples. It is the assumption already listed for release
1.0 (a kept track less than about 2^26 below the best), here reached by inputs
far from a correlator's. It was not investigated further and stays listed.
