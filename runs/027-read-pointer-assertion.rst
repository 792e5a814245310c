.. =============================================================================
.. 027-read-pointer-assertion.rst : assertion on the FIFO's read pointer crossing
.. =============================================================================

Run 027: assertion on the FIFO's read pointer crossing
======================================================

The cases mask ``COMMAND_DROPPED`` in the STATUS reads where the set edge may meet
the read pointer's synchronizer, since the set edge is known only to within 2
``clk`` periods. A design whose write side compared the write pointer with the
unsynchronized read pointer would therefore pass the bench. Revision 4.0 adds two
immediate assertions to ``gray_fifo`` on the write clock. They require
``write_full`` and ``write_pending`` to equal their functions of ``write_gray``
and ``read_gray_synced`` in every RTL simulation, in both FIFOs.

1. Bad and good RTL
-------------------

The bench ran through ``signoff run signoff/GRADE.toml --only design,bench -j 4``
on the revision 4.0 sources and on three scratch copies of them outside the
repository, each with ``rtl/gray_fifo.sv`` changed. The first copy takes both
flags from ``read_gray`` in both FIFOs. The second takes them from ``read_gray``
only where ``LATE_RELEASE`` is set, in the command FIFO. The third is the first
without the assertions. The results are given in the following table.

=======================================  =========  ===============  ===================================
RTL                                      Grade      Bench runs       First assertion failure
=======================================  =========  ===============  ===================================
Revision 4.0 sources                     117.6 MHz  12 of 12 pass    none
Revision 4.0 sources                     125 MHz    12 of 12 pass    none
Flags on ``read_gray``, both FIFOs       117.6 MHz  0 of 12 pass     504 ns, ``u_link_fifo.u_fifo``
Flags on ``read_gray``, both FIFOs       125 MHz    0 of 12 pass     524 ns, ``u_link_fifo.u_fifo``
Flags on ``read_gray``, command FIFO     117.6 MHz  0 of 12 pass     100.565 us, ``u_cmd_fifo.u_fifo``
Flags on ``read_gray``, command FIFO     125 MHz    0 of 12 pass     100.449 us, ``u_cmd_fifo.u_fifo``
Flags on ``read_gray``, no assertions    117.6 MHz  12 of 12 pass    n/a
Flags on ``read_gray``, no assertions    125 MHz    12 of 12 pass    n/a
=======================================  =========  ===============  ===================================

Every failing run stopped at the ``write_pending`` assertion. The assertions were
then written without their empty reset branch, as committed, and the command FIFO
copy was run again on them at 8.5 ns. The sign-off's bench reported::

    FAIL  bench        0 of 12 items passed, 19 s
            fail run/test=workload: %Error: gray_fifo.sv:170: Assertion failed in baryte_tb.dut.u_core.u_cmd_fifo.u_fifo: 'assert' failed.

and for the revision 4.0 sources::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 23 s

The third copy passed the bench in both grades with the same burst of 5,274 and
5,276 cycles, so the bench alone does not see the change. The MBIST refusal and
restart cases, run on the RTL in the project's simulator as ``make bench-extra``
runs them, pass on the revision 4.0 sources at both periods with no assertion
message. On the command FIFO copy ``mbist_refuse`` at 8.5 ns ends with exit status
1 and 156 lines of immediate assertion failures at ``rtl/gray_fifo.sv``, which that target counts as a failure.

2. Not checked
--------------

The assertions judge the flags against the synchronizer's output. A design that
wired ``read_gray_synced`` straight to ``read_gray``, leaving the synchronizer
out, passes them. That is left to the crossings check, which was not run here.
The assertions act in RTL simulation only. The netlist runs and the equivalence
check do not see them.
