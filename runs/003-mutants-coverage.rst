.. =============================================================================
.. 003-mutants-coverage.rst : mutant survivors and the tests that caught them
.. =============================================================================

Run 003: mutants and coverage of the testbench
================================================

The mutant check on the RTL of commit f80d1c3 caught 22 of the 30 mutants of the
full draw, against a bar of 26, and passed the control draw. The survivors and the
cause of each are listed below, with the test that was added.

========  ============================================  ==========================================
Mutant    Survivor                                      Test added
========  ============================================  ==========================================
9         traceback walk state decode                   ``coast``: two full windows ahead of the
                                                        one-epoch windows, so walks decide bits
                                                        of full windows
18        negative clamp of the rotated Q               ``errors``: full-scale samples a quarter
                                                        cycle off the carrier
19        core side of the FIFOs not reset by rst_n     ``reset_core``: rst_n with both FIFO
                                                        pointers away from zero
21        command valid not cleared                     ``overrun``: link clock stopped for 30 us
                                                        in a burst (command backpressure)
22        link FIFO read word loaded every cycle        ``errors``: frames one link cycle apart,
                                                        so records wait during a frame end
91, 94    held-side close rule, command handshake       ``overrun``: closes into held sides
97        MBIST last-address term                       ``mbist``: STATUS read during the run
========  ============================================  ==========================================

The check was then run again on commit 5eed80f (after the link and command FIFOs
were merged into one module). The figures are given in the following table.

=======================  ==========  ==========  =====
Figure                   Before      After       Bar
=======================  ==========  ==========  =====
Mutants, full draw       22 of 30    27 of 30    26
Mutants, control draw    14 of 20    18 of 20    14
Line coverage            98.2%       99.4%       90%
Branch coverage          97.8%       99.1%       90%
=======================  ==========  ==========  =====

Three survivors of the full draw remain. Mutant 20 inverts a bit of the upper
metric clamp, which no input reaches, because stored metrics are at most 0 and a
window adds at most 655,340. Mutants 25 and 26 change the test clock input of the
SPI clock multiplexer and the scan enable of the lane's clock gate, which show
only with ``test_mode`` or ``scan_en`` at 1, and the bench holds both at 0. The
two control survivors change only the read register of ``u_ctx2`` during MBIST
and an MBIST wait count that is set again on the next state, and neither reaches
an output.

Coverage excludes three lines, each with its reason in ``signoff/baryte.toml``:
the upper metric clamp, the default of the sine table's case and the default of
MBIST's phase decoder. Reachable code left uncovered: the test-mode branch of
``reset_sync``, SPI edges after the 41st, MBIST mismatches (they need a faulty
macro, which the netlist MBIST check seeds) and the metric floor of
``survivor_select``.
