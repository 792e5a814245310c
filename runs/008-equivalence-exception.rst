.. =============================================================================
.. 008-equivalence-exception.rst : narrowing the rtl check's exception
.. =============================================================================

Run 008: registers outside the rtl check's proof
================================================

The sign-off's rtl check proves each register's next state of the final netlist
equal to the RTL's. Its configuration listed all of ``u_lane``, ``u_lane_sched``,
``u_survivor_select`` and ``u_window_buffer`` under ``[[retimed]]``, 5,353 of the
7,519 register bits, on the belief that synthesis had joined registers that hold
equal values from reset on. This run found which registers the check cannot pair
and why, on the final netlist of commit 7eeafda.

Synthesis joined nothing. Its record keeps all 7,519 registers under their own
names, with none merged or removed, and 58 storing their complement (CRC and gain
registers that reset to 1). A rerun by hand reproduced the netlist bit for bit.

The check was run three ways, with the results in the following table.

==================================  =======  =====================  ===================
``[[retimed]]`` entry               Verdict  Registers differing    Macro inputs
==================================  =======  =====================  ===================
none                                FAIL     698 of 7,511           19
the 165 undecided points only       FAIL     697 of 7,514           19
23 unpacked arrays                  PASS     0                      0
==================================  =======  =====================  ===================

600 of the 698 are bits of 23 unpacked arrays, and the other 98 are registers
that read them (``issue_last``, ``tag_busy``, ``u_ctx4.read_q``). The check reads
the RTL with element 0 of ``reg v[4]`` in the top bit of one vector, while
synthesis names that flip-flop ``v[0]``, so the two sides pair the wrong bits. A
trial synthesis with the check's array naming matched these arrays, but left
rows of arrays with constant indexes and ``pair_data`` unmatched (717 points), so
it was not taken. ``[[retimed]]`` now names exactly the 23 arrays (606 bits).

The check then passed with 7,302 of 7,517 registers proved. The 215 compare
points that rest on its 64 random runs of 20,000 cycles are all datapath
arithmetic of the lane, none in the list, and showed no difference:

==================================================  =======
Registers                                           Points
==================================================  =======
Products of ``u_rotate`` and ``u_filter``           172
``u_discrim.state_l5``                              38
``u_discrim.state_l4[51]``, never 1                 1
``u_sincos.sin_value``                              4
==================================================  =======

The products are 16 x 14 and 16 x 16 bit radix-4 trees that synthesis builds at
its cell stage, which the check's solver leaves undecided.

Before the change 165 points rested on random cycles and 7,383 of 7,548 registers
were proved, because the blanket took the arrays' readers out of the count. The
two bits ``state_l4[0]`` and ``state_l4[51]`` were shown to be 0 for all 2^32
inputs of the first CORDIC stage by an exhaustive run. ``make equiv`` proves the
whole final netlist equal to the RTL from reset.
