.. =============================================================================
.. 020-power-breakdown-2.0.rst : burst power of release 2.0 by group and bank
.. =============================================================================

Run 020: burst power of release 2.0 by group, unit and register bank
=====================================================================

Release 2.0 draws 78.4 mW over the all-windows burst of the workload case at 125
MHz, 7.9 mW over the 70.5 mW limit of revision 3.0. This run breaks the figure
down from run 019's sign-off of both grades (the clean-checkout build of commit
6d6639c), read by ``make power-breakdown`` (``scripts/power_breakdown.py``):
``report.json`` for the group figures, the per-instance power report, the clock
group list and the activity file of each sign-off, and a value-change dump of the
release 2.0 RTL running the workload case at 8.0 ns for the register banks. The
RTL run passed (96 of 96 commands) and its burst window, 98,193 to 140,404 ns with
5,277 rising edges of ``clk``, equals the sign-off's.

1. Groups and units
-------------------

The sign-off figures by group are given in the following table, in mW at the
typical corner in ``func``.

==========  =====  =====  ==========  =============  =====  =====  ========  =========  =======
grade       total  clock  sequential  combinational  macro  pad    internal  switching  leakage
==========  =====  =====  ==========  =============  =====  =====  ========  =========  =======
baryte_125  78.45  14.41  41.64       8.69           2.80   10.91  55.58     22.80      0.06
baryte      74.48  13.61  39.26       8.22           2.66   10.73  52.58     21.83      0.06
==========  =====  =====  ==========  =============  =====  =====  ========  =========  =======

The per-instance report of the 125 MHz grade, summed by unit, is given in the
following table (mW). Registers and SRAMs keep their RTL names through synthesis,
but logic gates and the clock tree's buffers do not, so these stand at the top
level. The three clock pads (``clk``, ``link_in_clk`` and the forwarded ``cmd_out_clk``)
draw 7.9 mW of the pads' 10.9 mW.

======================================  =====  =====  ==========  =============  =====  =====
unit                                    total  clock  sequential  combinational  macro  pad
======================================  =====  =====  ==========  =============  =====  =====
top level (tree, repair, spares, fill)  23.07  14.39  0.09        8.60           0.00   0.00
u_core.u_lane                           15.67  0.00   15.67       0.00           0.00   0.00
pads                                    10.91  0.00   0.00        0.00           0.00   10.91
u_core.u_window_buffer                  9.08   0.00   9.08        0.00           0.00   0.00
u_core.u_survivor_select                4.18   0.00   4.18        0.00           0.00   0.00
u_core.u_lane_sched                     4.06   0.00   4.06        0.00           0.00   0.00
u_core.u_reg_file                       3.00   0.00   3.00        0.00           0.00   0.00
u_core.u_win0                           2.43   0.00   0.35        0.00           2.08   0.00
u_core.u_cmd_fifo                       1.62   0.00   1.62        0.00           0.00   0.00
u_core.u_link_fifo                      0.77   0.00   0.77        0.00           0.00   0.00
u_core.u_ctx2                           0.45   0.00   0.18        0.00           0.26   0.00
u_core.u_win1                           0.42   0.00   0.35        0.00           0.06   0.00
u_core.u_ctx1                           0.41   0.00   0.20        0.00           0.21   0.00
u_core.u_ctx0                           0.35   0.00   0.18        0.00           0.17   0.00
u_core.u_cmd_builder                    0.35   0.00   0.35        0.00           0.00   0.00
u_core.u_link_rx                        0.23   0.00   0.23        0.00           0.00   0.00
u_core.u_cmd_tx                         0.22   0.00   0.22        0.00           0.00   0.00
u_core.u_mbist                          0.21   0.00   0.21        0.00           0.00   0.00
u_core.u_ctx3                           0.19   0.00   0.18        0.00           0.01   0.00
u_core.u_ctx4                           0.19   0.00   0.18        0.00           0.01   0.00
u_core.u_tb1                            0.18   0.00   0.18        0.00           0.00   0.00
u_core.u_tb0                            0.18   0.00   0.18        0.00           0.00   0.00
u_core.u_context_store                  0.14   0.00   0.14        0.00           0.00   0.00
u_core.u_traceback                      0.10   0.00   0.10        0.00           0.00   0.00
u_core.u_clock_ctrl                     0.02   0.02   0.00        0.00           0.00   0.00
u_core.u_reset_ctrl                     0.02   0.00   0.02        0.00           0.00   0.00
u_core.u_spi_slave                      0.00   0.00   0.00        0.00           0.00   0.00
all                                     78.45  14.41  41.73       8.60           2.80   10.91
======================================  =====  =====  ==========  =============  =====  =====

Registers draw 41.7 mW, more than half. A register whose output did not toggle in
the burst took a median of 42.9 fJ of internal energy at each edge of its clock
(2,393 such registers on ``clk``), and its 2.9 fF clock pin adds 4.2 fJ at 1.2 V,
so a register costs about 47 fJ a cycle, 5.9 uW at 125 MHz, whether it loads or
not. The plan's figure of 26 fJ a cycle was a third of the kit's internal power
tables. Of the 7,506 registers, 5,026 run on the free-running ``clk``, 1,800 (the
lane) behind the lane's clock gate, 586 on the link clock at 50 MHz and 94 on the
SPI clock, which has no edge in the burst. Synthesis put a hold multiplexer in
front of 5,521 of them.

2. Register banks
-----------------

A bank is one RTL register, each element of an array a bank of its own, with its
clock read from its flops' clock pin activity and its load share from the RTL run
(the share of its own clock edges at which it takes a new value). The saving of a
gate is estimated at the bank's own clock as bits x 47 fJ x f x (1 - load share)
less 22 fJ x f for the idle gate. Banks on the SPI clock are left out (plan review
P3). The 24 largest savings, banks of one register summed, are given in the
following table (power and saving in mW, loads the largest share of one bank).

=======================================  ===========  =====  ====  =====  ======  ======  =====
Register                                 Clock        Banks  Bits  Power  Loads   Saving  Sum
=======================================  ===========  =====  ====  =====  ======  ======  =====
``u_window_buffer.queue_mem[]``          clk          64     1088  5.84   0.02%   6.22    6.22
``u_lane_sched.pair_data[]``             clk          10     640   2.73   4.93%   3.55    9.77
``u_reg_file.gain[][]``                  clk          24     384   2.06   0.00%   2.19    11.97
``u_cmd_fifo.u_fifo.entries[]``          clk          4      320   1.40   0.15%   1.87    13.84
``u_survivor_select.next_trace[]``       clk          32     160   0.84   0.02%   0.85    14.69
``u_window_buffer.count[]``              clk          32     160   0.72   0.17%   0.85    15.54
``u_survivor_select.result_freq[]``      clk          4      128   0.54   0.23%   0.74    16.28
``u_survivor_select.result_phase[]``     clk          4      128   0.54   0.23%   0.74    17.02
``u_link_fifo.u_fifo.entries[]``         link_in_clk  8      280   0.49   1.75%   0.64    17.66
``u_survivor_select.final_metric[]``     clk          4      108   0.50   1.82%   0.62    18.28
``u_survivor_select.entry_metric[]``     clk          4      108   0.50   2.39%   0.61    18.89
``u_cmd_builder.cmd_word``               clk          1      80    0.34   0.61%   0.46    19.36
``u_win1.rdata``                         clk          1      64    0.34   0.00%   0.37    19.73
``u_survivor_select.result_decision[]``  clk          4      64    0.31   0.08%   0.37    20.10
``u_win0.rdata``                         clk          1      64    0.34   9.67%   0.34    20.43
``u_lane.epoch[]``                       clk gated    10     50    0.22   10.39%  0.23    20.67
``u_lane_sched.arm_branch[]``            clk          10     40    0.19   0.49%   0.21    20.87
``u_lane_sched.fetch_pair[]``            clk          10     40    0.18   4.93%   0.20    21.07
``u_link_fifo.u_fifo.read_data``         clk          1      35    0.16   5.50%   0.19    21.26
``u_ctx0.rd_data``                       clk          1      32    0.17   0.00%   0.19    21.45
``u_ctx1.rd_data``                       clk          1      32    0.18   0.00%   0.19    21.63
``u_ctx2.rd_data``                       clk          1      32    0.17   0.00%   0.19    21.82
``u_ctx3.rd_data``                       clk          1      32    0.17   0.00%   0.19    22.00
``u_ctx4.rd_data``                       clk          1      32    0.17   0.00%   0.19    22.19
=======================================  ===========  =====  ====  =====  ======  ======  =====

The whole list holds 643 banks; the 164 banks on ``clk`` of at least 8 bits with a
positive saving hold 4,149 registers and an estimated 23.6 mW. The lane's pipeline
registers load in 95% of the burst cycles and save nothing.

3. Work list
------------

The work list takes the banks in the order of the ranking that load as one word
under one simple enable, leaving out the SRAM read registers (whose clock keeps its
place in the tree, plan review P2) and the sets of ``survivor_select``, whose load
conditions follow the sorting compare. The items and their estimated savings are
given in the following table.

============================================  ========  ======  ===========
Item                                          Clock     Gates   Saving (mW)
============================================  ========  ======  ===========
``window_buffer`` ready queue entries         clk       64      6.22
``lane_sched`` pair buffers                   clk       10      3.55
``reg_file`` gain words                       clk       24      2.19
``cmd_fifo`` entries                          clk       4       1.87
``link_fifo`` entries                         link      8       0.64
``reg_file`` CLASS_LO, CLASS_HI, read word    clk       3       0.55
``cmd_builder`` command word                  clk       1       0.47
``link_fifo`` read word                       clk       1       0.19
``cmd_fifo`` read word                        link      1       0.18
MBIST address and data generator              clk       1       0.15
Total                                                   117     15.9
============================================  ========  ======  ===========

The total is about twice the 7.9 mW needed, which leaves room for the gates' own
clock pins and the tree that feeds them, neither of which is in the estimate. The
reserve, in ranking order, is the result, final and entry sets of
``survivor_select`` (about 3.4 mW) and ``next_trace`` and the per-channel counts of
``window_buffer`` (about 1.7 mW).

4. Not covered
--------------

The load share counts edges with a new value, so it is a lower bound of the share
of edges at which a gate must open; the figure of the gated layout comes from its
own sign-off. The estimate counts no change of the clock tree above the gates and
no switching of the hold multiplexers that go.
