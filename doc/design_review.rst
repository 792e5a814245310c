.. =============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. =============================================================================

==========================
Baryte-TRK design review
==========================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by reading
the same documents. Each finding below was worked through as a concrete case. The
fixes are in the Baryte-TRK specification, the interface specification and the
integration notes. The
covering test is a run of the top-level testbench (``+test=NAME``), an assertion
in the RTL, a timing run or a proof. Revision 2.0 was reviewed twice, once on its
plan and once on its proposed stage map (section 5).

2. Findings of the first review
===============================

The findings of the first review are listed in the following table.

=====  ========  =========================================  ==================================================  ==================================
No.    Severity  Failing case                               Fix                                                 Covered by
=====  ========  =========================================  ==================================================  ==================================
R1     high      A coasted window gives both children of    A coasted window runs one branch per survivor,      ``coast`` and ``errors`` runs
                 a survivor equal metrics, so the kept      copied to its own index with an erased decision.    against the model
                 half holds only three tracks, then two,    A channel starts from one live survivor and the
                 then one                                   others at the lowest metric (specification 6.2,
                                                            6.4)
R2     high      A synchronized SPI reset loses the first   The SPI shift logic is released within four         ``spi`` run, first transfer at
                 two bits of the first transfer after       ``clk`` periods after ``spi_cs_n`` falls (T1),      the 50 ns minimum
                 ``rst_n``                                  before the first edge. One turnaround bit
R3     high      A 32-bit path metric wraps after about     Kept metrics are stored relative to the best        Assertion in ``survivor_select``
                 3,277 windows                              kept branch and saturate at 27 bits                 in every run, model unit test
R4     medium    A lost frame leaves a 19-epoch window      Epochs are counted by number, a window closes at    ``errors`` run against the model
                 that is either coasted or dropped          its close bit or at 20, and every other window is
                                                            coasted with an erased command
R5     medium    At 8 survivors and 4 us frames a new       A side is held from its close until the lane's      ``overrun`` run against the model
                 sample rewrites a window still in use      last fetch. A sample for a held side is dropped,
                                                            the window damaged, and OVERRUN flagged
R6     high      An SRAM read leaves about 1 ns of the      Every read is registered beside the macro and       Placed slow-corner timing in
                 cycle, too little for the side             used a cycle later. MBIST compares beside each      ``func`` and ``mbist``
                 multiplexer, the wires and the MBIST       macro
                 compare
R7     medium    The stage budget of 7.4 ns leaves out the  The budget is 6.9 ns (specification 10.1)           Placed slow-corner timing with
                 scan flop                                                                                      scan flops
R8     medium    The burst estimate leaves out slot         ``ceil(64 x SURVIVORS / 10) x 200`` cycles of       ``workload`` run, figure
                 rounding                                   updates (specification 10.2)                        ``burst_cycles``
R9     medium    A class write between two rounds of one    Class and gain bank are latched per window at its   ``gains`` run against the model
                 window splits its branches between two     close. Gain banks change as a whole on commit
                 gain sets
R10    medium    MBIST can start during a burst, and SRAM   MBIST starts only with ``LINK_RESET`` set and the   ``mbist`` run, four-state check
                 contents are undefined after it and after  lane idle, and every channel restarts after it      after reset in every run
                 reset                                      and after ``rst_n``
R11    medium    A ``spi_miso`` enable from ``spi_cs_n``    ``spi_miso`` is a plain output driven only by a     ``func`` timing of the SPI ports
                 has 4.7 ns between the port budgets        flop on ``spi_sclk`` and reset by ``rst_n`` alone
=====  ========  =========================================  ==================================================  ==================================

3. Findings of the second review
================================

Each of the following cases held for the plan. They are listed in the following
table with their fixes.

=====  ========  =========================================  ==================================================  ==================================
No.    Severity  Failing case                               Fix                                                 Covered by
=====  ========  =========================================  ==================================================  ==================================
S1     high      A window closed early at count 12 is       The elapsed count is latched at the close, and a    ``errors``, ``coast`` and
                 coasted over 20 epochs, so the phase       coasted branch holds its state after that many      ``active`` runs (close bits at
                 runs 8 epochs ahead                        updates (specification 5.3)                         counts below 20) against the
                                                                                                                model
S2     high      ``spi_cs_n`` rising right after the last   The write word, its address and its toggle are      ``reset_spi`` run, ``spi_cs_n``
                 write edge clears the request before the   held in flops that only ``rst_n`` resets            rising 0 ns after edge 40
                 core clock has taken it
S3     high      One bad frame damages all windows, and     Three kept sets (four at 4 survivors), and a        ``coast`` run, assertion on the
                 coasted windows of ``SURVIVORS`` branches  window is issued only when a set is free            kept-set pool
                 put three channels in flight (four at 4)
S4     medium    A gap across more than one window end      A gap across one window end closes the window and   ``errors`` run against the model
                 owes two closes from one frame, and        continues the next one damaged. A gap across more
                 readings differ                            gives one erased command and restarts the channel
                                                            (specification 4.4)
S5     medium    The plan does not say whether the          Commands are estimates. The correlator does not     Interface specification,
                 correlator applies commands to its         fold them into its wipe-off. No state change is     section 4. The model's correlator
                 wipe-off, which would correct twice        needed                                              runs open loop
=====  ========  =========================================  ==================================================  ==================================

4. Review of the revision 1.1 ECO
=================================

The change of revision 1.1 (interface specification, section 4.1) was reviewed
before its patch was written, by a reviewer who had only the change, the interface
specification and this specification. The cases worked were the link side taking
a command near the CONTROL write, ``LINK_RESET`` written in consecutive writes,
each reset alone during the change, and MBIST start and refusal around it. The
findings are listed in the following table.

=====  ========  =========================================  ==================================================  ==================================
No.    Severity  Failing case                               Fix                                                 Covered by
=====  ========  =========================================  ==================================================  ==================================
E1     high      The last command of a burst is on the      None in this ECO. The change is defined on the      ``reset_link`` run, ``dropped``
                 pins, or waits in the link side's output   core clock domain's view. Counting the link side    steps: a command in the output
                 register, when ``LINK_RESET`` is set. It   needs a pointer of sent commands synchronized back  register or on the pins is lost
                 is lost and ``COMMAND_DROPPED`` stays 0,   into ``clk``, new registers on both clock trees     and the bit stays 0
                 so a host still cannot tell                and a new crossing. The interface specification
                                                            states the residual loss and the host's procedure
                                                            (sections 4.1, integration notes section 4)
E2     medium    The outcome is stated in internal terms    Section 4.1 gives the set edge against edge 40,     ``reset_link`` sweep of the set
                 that a test at the ports cannot observe    the link side's take against the first byte on      edge around the take, with the
                                                            the pins, and the counting window in ``clk``        uncertain offsets masked
                                                            edges
E3     medium    A command still in the lane at the set     Section 4.1 states that such commands set the bit   ``reset_link`` run, ``forming``
                 edge sets the bit later, when it is        as they are discarded, and that a host reads        sweep
                 formed and discarded                       STATUS once ``LANE_IDLE`` is 1
E4     low       A STATUS clear cannot meet this event in   Section 4.1 says so, and keeps the rule that an     ``reset_link`` run, clears in
                 the same cycle, since both are SPI writes  event wins over its clear for the other cause       the transfers just before and
                                                                                                                after the write
E5     low       Section 6 and the ``LANE_IDLE`` row speak  Both rewritten: commands formed after the set       Document change
                 of commands dropped with the bit and of    edge are dropped with the bit, and ``LANE_IDLE``
                 commands waiting in the core clock domain  counts only ``cmd_builder``
                 in ways that the change contradicts
E6     low       A host that checks ID against 0x42540104,  ID bits 31:8 name the chip and its base layers,     ``spi`` run, ID read
                 or takes bits 7:0 as ``SURVIVORS``,        7:4 give the metal revision, 3:0 ``SURVIVORS``
                 rejects revision 1.1                       (section 5.2, integration notes section 10)
=====  ========  =========================================  ==================================================  ==================================

5. Review of revision 2.0
=========================

5.1 Plan
--------

The plan of revision 2.0 was reviewed before the work began. The findings are
listed in the following table.

=====  ========  =========================================  ==================================================  ==================================
No.    Severity  Failing case                               Fix                                                 Covered by
=====  ========  =========================================  ==================================================  ==================================
V1     high      The discriminator cannot be rebalanced     Each iteration made faster, and the pre-rotation    Run 015 (1.0 layout at 8.0 ns, L5
                 inside L4 to L6. Twelve equal iterations   joined with the hypothesis sign in L3               -0.172 ns, L4 -0.152 ns), run 017
                 over three stages leave four in one        (specification 5.1, 5.3). The unit was synthesized  (unit timing at 8.0 ns), sign-off
                 stage. Release 1.0's worst path, +0.328    and placed alone at 8.0 ns before the chip          of the 125 MHz grade
                 ns at 8.5 ns, is about -0.17 ns at 8.0 ns
V2     medium    Metal revision 0 in ID marks revision 2.0  The erratum is keyed to ID bits 31:4 = 0x4254010    ``spi`` run, ID read 0x42540204
                 as a part with the 1.0 erratum             (interface specification 4.2, 5.2, integration
                                                            notes section 10)
V3     medium    The fixed outline leaves 2.4% of the cell  Budget checked at the first synthesis at 8.0 ns.    Floorplan check, 53.0 +/- 0.5%.
                 area for new logic, 19,700 um2 over        Logic is moved in preference to registers added,    First 2.0 layout trial, 52.58%
                 805,220 um2                                and a miss is listed rather than the tolerance      (787,510 um2)
                                                            widened (specification 10.5)
=====  ========  =========================================  ==================================================  ==================================

5.2 Proposed stage map
----------------------

The proposed stage map was reviewed by one reviewer who had no part in the
revision and had only the specification, the interface specification and the
stage map. The reviewer also checked the 8.0 ns stage budget, the ranges of ``x``
and ``y``, the metric, the loop closure, the SRAM reads, the crossings, the burst,
MBIST and scan, and found no fault in them. The findings are listed in the
following table.

=====  ========  =========================================  ==================================================  ==================================
No.    Severity  Failing case                               Fix                                                 Covered by
=====  ========  =========================================  ==================================================  ==================================
W1     high      The joined negation is not bit-exact for   With ``h = 1`` L3 limits the rotate results to      ``make lane-equiv`` (run 017), a
                 ``h = 1`` with saturated values. I = Q =   -32767 before the one negation, and forms the       proof of L2 to L6 against release
                 -32768 at ``phase[31:22]`` = 40 gives      half-plane flag from its own condition              1.0 for every input, which fails
                 ``x`` = 32768 where section 5.3 gives      (specification 5.3)                                 on a copy with the join's sign
                 32767. The negation condition differs                                                          dropped. Bench runs against the
                 from that of ``z``, so a zero sample at                                                        model
                 ``h = 1`` gives -14591 instead of 18177
W2     high      Carry-select alone does not shorten the    The steps of L4 and L5 were narrowed to the proved  Run 017, unit timing placed before
                 chain. Each iteration still holds one      range of ``y``, and the angle sums moved out of L4  repair, L5 -0.150 ns in 1.0 and
                 full 18-bit carry-propagate add and a      and L5 into L6 (specification 5.1, 5.3)             +0.071 ns in 2.0. Sign-off of the
                 multiplexer in series, and the moved                                                           125 MHz grade
                 pre-rotation saves only about 0.02 ns
W3     medium    The area headroom was measured from        The ceiling is the absolute 824,930 um2 of          Floorplan check. Run 017, unit
                 53.04%, and the duplicated adders were     standard cells after scan swap, and the change is   area of the discriminator, 41,483
                 not costed (about 23,000 um2 against       costed from synthesis. It saves area instead,       to 25,549 um2
                 about 18,700 um2 of room)                  about 14,500 um2 net of the rotate's growth
                                                            (specification 10.5)
W4     low       ID 0x42540204 has bits 7:4 = 0, so a host  As V2                                               ``spi`` run, ID read 0x42540204.
                 that reads the revision from bits 7:4                                                          Interface specification 4.2,
                 alone takes revision 2.0 for 1.0                                                               integration notes section 10
=====  ========  =========================================  ==================================================  ==================================

Run 016 laid out the unchanged release 1.0 RTL at 8.0 ns and reached +0.455 ns at
sign-off, since the repairs upsize the iterations once they aim at 8.0 ns. It
stands as the fallback should the change of V1 not pay for its area.

6. Review of revision 3.0
=========================

6.1 Plan
--------

The plan of revision 3.0 was reviewed before the work began. The findings are
listed in the following table.

=====  ========  =========================================  ==================================================  ========================================
No.    Severity  Failing case                               Fix                                                 Covered by
=====  ========  =========================================  ==================================================  ========================================
P1     high      The MBIST engine's clock is gated off in   The control state (phase, guard counter, busy,      ``mbist_refuse`` and
                 cycles where it must act. A start strobe   done, ``bist_en``, ``bist_clear``) stays on the     ``mbist_restart`` runs on the RTL
                 arrives while the gate's enable is still   free-running clock, the refused-start flag in       and the netlist (``make
                 0, a refused start must be recorded        ``reg_file`` too. Only the address and data         bench-extra``). The project's MBIST
                 outside the run, and the guard cycles and  generator is gated, enabled by ``mbist_busy`` over  simulation checks ``MEN`` and
                 the channel restart come after the         the whole run with its guard cycles                 ``BIST_MEN`` low over the guard
                 active bit falls                           (specification 12.4)                                cycles at both edges of
                                                                                                                ``BIST_EN`` and fails on a copy
                                                                                                                with the guard removed
P2     medium    Balancing gated banks with the macros      The SRAM read registers stay ungated and the macro  Hold report of ``func`` and
                 removes the SRAM clock lead, and hold at   clock lead stays a latency target. Gated banks are  ``mbist`` at slow and fast with the
                 the slow corner becomes about -0.67 ns on  balanced only against the registers that they       macro input paths, hold buffer
                 1,344 macro inputs                         exchange data with (specification 12.5)             count against 2.0 (run record)
P3     low       The clock-pin estimate counts every        Each bank is ranked at its own clock from the       Breakdown run record, ranked bank
                 register at 125 MHz, overstating the link  workload's activity, and SPI banks are left off     table
                 side and listing SPI banks for no saving   (specification 12.3)
=====  ========  =========================================  ==================================================  ========================================

6.2 Power section
-----------------

The power section was reviewed before the RTL was changed, by one reviewer who had
no part in the revision and had only the specification, the interface
specification and the power section. The reviewer also worked the ready queue,
pair buffers, gain and class words, the read word, both FIFOs across their clocks
and in test mode, scan shift and capture, X after reset, timing of the enables and
the ten saving figures, and found no fault in them. The findings are listed in the
following table.

=====  ========  =========================================  ==================================================  ========================================
No.    Severity  Failing case                               Fix                                                 Covered by
=====  ========  =========================================  ==================================================  ========================================
X1     medium    The MBIST generator as one bank that       The generator's gate is a coarse gate. Its          ``mbist`` run and the project's
                 loads at every edge of its gated clock     registers keep their own step and hold terms, and   MBIST simulation on the netlist,
                 would advance the address between the two  only banks that load as one word lose their hold    clean result 0x00010000 and seeded
                 operations at one address, and a clean     multiplexer (specification 12.4)                    faults found in each macro type
                 run would report all nine macros failing
X2     medium    A start written during a run, or in its    A start is refused while ``MBIST_BUSY`` is set,     ``mbist_refuse`` run. The start is
                 last guard cycle, would either restart     its last guard cycles included, and                 accepted only with ``mbist_busy``
                 the control with the generator mid-march   ``MBIST_REFUSED`` is set (specification 8,          clear in the RTL, so a strobe
                 or run with its gate shut and report a     interface specification 5.5 and 7)                  never meets the end of a run
                 pass with no SRAM tested
X3     low       A frame whose first records arrive during  Stated: such a frame is discarded up to its END     ``mbist_restart`` run
                 a run and whose END arrives after it       record, as ``window_buffer`` does since release
                 could be taken with stale records          1.0 (specification 8, interface specification
                                                            5.5)
X4     low       ID bits 31:8 left at 0x425402 would make   ID bits 31:8 0x425403, ID 0x42540304, a 3.0 row in  ``spi`` run, ID read 0x42540304
                 a 3.0 part read as 2.0                     the revision tables (interface specification 4.2,
                                                            5.2, specification 1.2)
=====  ========  =========================================  ==================================================  ========================================

7. Review of revision 3.1
=========================

7.1 Plan
--------

The plan of revision 3.1 was reviewed before the work began. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - medium
     - The release pointer has no binary copy, so its increment is formed from the
       Gray code. With the enable from the frame's fall, the empty compare on the
       load pointer's Gray code and ID bit 4, the change needs more gates than the
       plan's 10 to 15, and a reach check against one group would pass while the
       ECO script fails
     - The function was counted on the 3.0 netlist and the free gates of each type
       near the ``cmd_fifo`` read side and ``cmd_tx`` listed before the patch.
       Gates come from several groups, and the new wires are timed at the link
       period (specification 14.2)
     - Function count and spare inventory in the run record, the ECO's gate table
       with each spare cell, its type and distance, and the netlist comparison
       (no cell added, removed, moved or resized)
   * - Q2
     - low
     - Command A is being sent and B is moved into the output register at A's
       first byte. A set edge 10 ``clk`` edges later meets the old row "link side
       took the last command 4 or more edges earlier, not set" and the new row
       "command in the output register, set"
     - For 3.1 the rows keyed to the load are replaced by rows keyed to the frame's
       fall, the old rows stay marked as revisions 1.1 to 3.0, and each row is one
       cause (interface specification 4.1)
     - ``reset_link`` sweep of the patched bench, with a set edge while a command
       waits in the output register behind one on the pins

7.2 Interface section
---------------------

The changed interface section (4.1, 4.2, 5.2 and 5.5) was reviewed before the
patch was written, by one reviewer who had no part in the revision and had only
the specification, the interface specification and the integration notes. The
reviewer found the ID and the MBIST arithmetic consistent. The findings are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Y1
     - medium
     - The rule that a "last command" row applies only when no other command is
       present made the table give "not set" for a take at the first byte of a
       command being sent, which 3.0 sets. The 1.0 row of 4.2 said "not set",
       against its own text
     - Each row is one cause, and the bit is set when any row that applies says
       set. The row "FIFO empty as seen by the core", which a test cannot see, was
       dropped. The 4.2 table says "not set by it", and 1.0's entry names the
       command that ``cmd_builder`` holds
     - Interface specification 4.1 and 4.2. The unpatched ``reset_link`` case on
       the 3.0 RTL
   * - Y2
     - medium
     - "N ``clk`` edges before the set edge" is a count at the flip-flops. Seen at
       the pins, clock tree and pad delays move it, and the bounds given in ns
       (25.5 and 24) did not hold
     - The edges are defined at the flip-flops, and the outcome is also given at
       the pins from edge 40 of the write: set when the frame falls 3 ``clk``
       periods or more after edge 40, not set when it fell 2 periods or more
       before, either in between
     - ``reset_link`` sweep across the frame's fall, with bit 6 masked only where
       either outcome is allowed, on the RTL and the ECO's netlist
   * - Y3
     - medium
     - New pointer registers from spare flops would load the link clock tree and
       stay off the scan chains. ``gray_fifo`` also serves ``link_fifo``, and the
       reset of the synchronizers at ``LINK_RESET`` was not stated
     - No register is added: the existing Gray register is the release pointer
       and the binary one the load pointer. ``link_fifo`` keeps the old behaviour
       through a parameter. 4.1 states that the link side, with its pointers and
       the write pointer's synchronizers, is reset at once
     - ``make equiv`` and the sign-off's equiv of the ECO netlist against the
       patched RTL, crossings, the scan shift of the ECO netlist, the netlist
       comparison (no cell added), the bench's link cases
   * - Y4
     - medium
     - The integration notes (weaknesses, revisions, host procedure) and the
       specification's revision table still described 3.0 alone
     - Updated with 3.1: one host rule by ID in the integration notes (section 4),
       a 3.1 row in both revision tables and the specification's section 14
     - ``spi`` case, ID read 0x42540314 on the patched RTL and the ECO's netlist
   * - Y5
     - medium
     - The load rule covered only two cases, and the integration notes said that
       ``link_in_clk`` must run in operation while 4.1 relies on stops
     - 4.1 gives one load rule (the first edge at which the output register is
       empty or the serializer takes its command). The integration notes allow
       stops between frames
     - Set edges with the link clock stopped and a command in the output register
       in ``reset_link``
   * - Y6
     - low
     - "Cut off" is not certain when the set edge lies just before the frame's
       fall, and a cut in the cycle of byte 1 sends nothing
     - The row says set, and that the command is cut off, not sent, or whole when
       the reset reaches the pins after the fall
     - ``reset_link`` sweep of the set edge over the load and every byte of a
       command, with bit 6 set at each step
   * - Y7
     - low
     - The smaller capacity's effect on holding back the lane and on throughput
       was not stated, and "no command lost" could be read as "no correction
       lost" although ``OVERRUN`` discards windows
     - 4.1 states that the lane is held back once 5 commands wait (7 in 3.0), that
       the throughput is unchanged, and that discarded windows are reported by
       ``OVERRUN``
     - ``workload`` case with ``burst_cycles`` against 3.0's (5,276 cycles at 8.0
       ns, 5,274 at 8.5 ns, as in 3.0), and every 3.0 case with link stops, which
       passes unchanged on the patched RTL
   * - Y8
     - low
     - The MBIST run length of 5,130 periods could not be checked against the
       march, the boundary at the end edge was not given, and clearing
       ``LINK_RESET`` during a run was not stated
     - 5.5 gives the breakdown (1 + 2 + 2 + 5,120 + 3 + 2), refuses a start that
       takes effect at the end edge or earlier, and allows ``LINK_RESET`` to be
       cleared during a run
     - ``mbist``, ``mbist_refuse`` and ``mbist_restart`` cases on the RTL and the
       netlist

8. Review of revision 4.0
=========================

The plan of revision 4.0 was reviewed before the work began. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - high
     - Hold margins cut to the flow-to-sign-off difference of the worst endpoint
       (2 ps on 3.0) leave sign-off hold negative, since the tree and
       global-route repairs work on estimates that routing erodes and the
       post-route stage reroutes its nets without timing again
     - The margins come from the erosion of every endpoint between the repairing
       stage and sign-off's extraction on the 3.0 layout: 0.05 ns at the tree and
       global route, 0.065 ns after routing with the shift of the reroute. The
       post-route stage times again after its reroute and stops below 0.045 ns
       (specification 15.4)
     - The erosion figures of run 028, measured again on the 4.0 layout, and
       sign-off hold of every mode at both corners in both grades
   * - W2
     - medium
     - Scan order alone leaves 652 buffers off scan inputs against 494 in 2.0, no
       step aims at the functional classes, and a count taken at another margin
       cannot be compared with 2.0's
     - Each class has a target and the targets sum to 820. The counts use run
       022's query and are reported at 3.0's margins and at the derived ones.
       The breakdown found the post-route stage's padding of met ends to be the
       main cause, and every repair now repairs missed ends only
       (specification 15.1, 15.2)
     - Run 028 and ``make hold-buffers`` on the 4.0 final netlist of both grades,
       which fails on the 3.0 netlist
   * - W3
     - medium
     - A restitch after the tree's hold repair leaves buffers on dead links and
       makes the scan output gates again under names in use
     - The restitch was tried inside the tree stage, after the tree and before
       any hold repair, reusing the scan output gates and removing buffers left
       without a load. It did not lower the buffers between leaf clusters, so the
       flow stitches once (specification 15.3)
     - Run 029, ``make hold-buffers`` (no buffer that drives nothing) and the scan
       shift through all eight chains on the 4.0 netlist
   * - W4
     - low
     - The rule "enter from a register whose clock arrives no earlier" cannot be
       judged at the first stitch, where every clock is ideal
     - The first stitch groups registers by clock gate alone. Clock latency is
       judged after the tree by ``make gate-latency`` and the scan classes
     - ``make gate-latency`` and the scan classes of ``make hold-buffers``
   * - W5
     - low
     - The extra DRC rules cannot stay on for the release run, and the setting
       sat in the file that both grades include
     - ``[decks]`` stands in each grade's configuration with the extra rules on.
       Their verdict comes from the ordinary sign-off run, and the release run
       leaves them out by the command's rule
     - A ``--only drc`` run with the extra rules on the 4.0 final GDS, and the drc
       item of the 4.0 ``make signoff`` run

9. Review of the derivative Baryte-TRK8
=======================================

9.1 Plan
--------

The derivative's design was reviewed before the work began, by one reviewer who
had only the requirements and the derivative's architecture. Two findings rested
in part on text that the built design had already settled, since the erased
history is a context word (``u_ctx4``) and a window issues only after its
channel's previous window has finished selection. Their remaining parts were fixed
with the other two findings. The reviewer also checked the burst of 52 rounds of
200 cycles, the context and traceback addresses with eight full nibbles, three
tags between full windows, the tie order of a fresh start's 14 tied branches and
the method for burst power and IR drop, and found no fault in them. The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - medium
     - The added size and the chain lengths were taken from run 001, whose RTL
       predates the reworked window buffer, gain banks and clock gates (43,518
       cells at 4 against 34,622 for 3.0), so its figures do not size the
       derivative
     - No register bank is added for the erased history. The added registers are
       the kept-set entries, and the cell count, flip-flops and chain lengths are
       taken from the first synthesis of the current RTL at 8 (specification
       16.8, 16.9)
     - Run 034 (36,597 cells, 195 flip-flops added, chains of 960 or 961), and the
       scan check's chain lengths on the derivative
   * - X2
     - medium
     - The added cells take utilization past 53.5%, so the core must grow. Macros
       flush with the core edge, the northeast keep-out, the ring and the straps
       kept at 4.0's coordinates would leave a strip of the keep-out open to cells
       and to routing on Metal1 to Metal5
     - The core is derived at 53.0%, square and centred in the same die, and
       macros, keep-out, ring and grid are placed on it by the same queries, so
       each moves with its core edge (specification 16.8)
     - Run 034 (53.67% of 4.0's core, then 528 x 4,158 sites at 53.06%), the
       derivative's layout run 036, and the floorplan check on the derivative in
       CI and in ``make signoff``
   * - X3
     - medium
     - A window that closes early behind the burst waits for its channel's burst
       window, the last of the burst, and the channel's samples are dropped until
       that window's side is released, about 16 frames at 5 us against about 7 at
       four survivors
     - The specification derives the keep-up margin at 8 (11.6 us against 20
       frames at 5 us) and states the outcome of an early close behind a burst
       (specification 16.7, interface specification section 10)
     - ``overrun_s8`` (run 035): 16 frames of channel 31 dropped, the next window
       coasted with ``OVERRUN``, the command count as expected
   * - X4
     - low
     - A full window, two coasted windows and a full window in a row need a fourth
       tag, so two slots wait for some turns, and a workload without adjacent
       coasted windows never shows the stall
     - The specification states the stall and its measured figures. Three tags are
       kept, and a fourth is added only if a case shows a need (specification
       16.3)
     - ``coast_s8`` and ``make hazards`` (run 035): 11 idle slot turns, a 50-cycle
       wait for a tag, burst 10,112 of 11,760 cycles. ``make hazards-bad`` fails
       on the edited logs

10. Review of the derivative Baryte-TRK-C
=========================================

10.1 Plan
---------

The plan of Baryte-TRK-C was reviewed before the work began. The following items
were worked through and found sound:

* the context address {bank, channel[4:0], index[1:0]} at four survivors, for the
  start state and coasted windows too
* the 16-bit decision word with nibbles 0 to 3, and the traceback address, which
  is unchanged
* March C- over addresses 0 to 511 with no access above word 255 of a 256-word
  SRAM
* the read access at the slow corner, 5.25 ns for the 256 x 32 macro and 6.36 ns
  for the 512 x 16 macro
* the Metal5 straps over the supply pins of the new macros
* scan chains of about 932 registers (931 or 932 measured, specification 17.6)

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Y1
     - high
     - The 53% rule gives 472 rows of 3,717 sites (1,784.16 um). The north row
       needs two context macros of 702.83 um, two halos of 40 um and the 300 um
       keep-out, 1,785.66 um in all, so the macro plan would stop
     - The core side is the larger of the 53% side and the macro plan's minimum,
       473 rows of 3,725 sites (1,788.0 um), 52.77% at the floorplan
       (specification 17.4)
     - The floorplan check on the part's placed design in CI and in
       ``make signoff``, which passes (run 040)
   * - Y2
     - high
     - A 2,560 um die would need the 24 west pads abutted (24 x 80 + 2 x 320 =
       2,560 um). The pad rule refuses it, since every gap is at least 1 um and
       supply pads never abut. The rule needs 1,945 um between the corners, a die
       of 2,585 um
     - The die is 2,590 um square, with gaps of 1 um on the west side
       (specification 17.4)
     - The sign-off's die goal (``die_area_um2`` at most 6,708,100) and the
       floorplan check's supply pad rule (run 040)
   * - Y3
     - medium
     - The RTL and the model formed ID from 0x425404, the metal revision and
       ``SURVIVORS``. The part would read 0x42540404 with every case passing, and
       a tester could not tell it from Baryte-TRK. The interface rows named
       revisions 3.1 and 4.0 only
     - The base-layer field is chosen per part in the RTL (package
       ``BASE_LAYERS`` from ``BARYTE_BASE_LAYERS``) and in the model
       (``gen_cases.py --base-layers 5``), and the part's ID case reads
       0x42540504. Every row of the interface specification and the integration
       notes that names 3.1 and 4.0 names the part as well
     - ``spi_c`` on the RTL and the netlists. ``make id-bad`` runs ``spi_c`` on a
       build that reads 0x42540404 and sees exactly its two ID reads fail
   * - Y4
     - medium
     - The floorplan check held a fixed 2,783 um die and Baryte-TRK's pad order
       document. A pad check that compared the part's pad order document with
       its own abstract, both written from its final DEF, would pass a misplaced
       pad
     - The specification derives every pad's position and bond pad centre from
       the die and the pad rule (``make pad-table``, equal to the Baryte-TRK pad
       order document on its die). The floorplan check takes the part's die side
       and derived table. ``make pad-ring`` holds the final DEF's pads and the
       hand-off abstract's pins to that table and to Baryte-TRK's order, cells
       and sides
     - ``make pad-ring-bad`` fails the check on a copy with ``u_pad_irq`` moved
       by one pitch and on a copy with ``spi_mosi`` and ``spi_miso`` swapped,
       each found in the DEF and in the abstract. The floorplan check passes on
       the part

10.2 Points found during the build
----------------------------------

The points of the following table were found while the part was built, after the
plan review.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Fix
     - Covered by
   * - The floorplan check read the core from the rows. Macros with their halos
       and the keep-out fill the top 47 rows of this core, so the check saw a core
       of 426 rows
     - The check takes the core from the floorplan stage's report and holds the
       rows to it
     - The rows check fails on a report with a taller core and passes on the part
   * - On this core the keep-out's west edge falls on the east edge of a
       TopMetal1 mesh strap, 1,488 um into the core, and the strap's via stacks
       reached 10 nm into the keep-out
     - The part's mesh is moved 3 um west, with an offset of 42 um instead of
       45 um, at the same width and pitch (specification 17.5)
     - The floorplan check, which passes on the part
   * - Synthesis removes the six registers that hold bit 2 of a survivor index
       in selection (``final_index``, ``history_index``). They fed only the
       context address bit that the part drops
     - None needed, since the bit is always zero at four survivors
     - The register count by name of run 039, and the part's cases in the bench
   * - No traceback walk of any case passes through survivor 3, so the walk's use
       of nibble 3 is counted but not judged by a command
     - None in the design. It is listed as a weakness in the integration notes,
       section 9
     - ``make memory-reach`` shows nibble 3 written and read at the macro pins in
       ``coast_c`` (122 words written on each traceback macro, 320 reads).
       ``make memory-reach-bad`` fails on its log with those reads zeroed. Closed
       in release 6.1: ``walk_c`` takes nibble 3 at 8 starts, 245 inner steps and
       8 last steps, judged by ``make walks`` on the RTL and the netlists
       (specification, section 6.5)

11. Review of the SPI port and scan timing, revision 7.0
========================================================

The SPI port and the scan timing were read again against the interface
specification, sections 5, 6 and 8, after release 6.1. The findings of the
following table hold for every part and grade, which share the sources, and are
fixed in revision 7.0 with one new layout of each part.

.. list-table::
   :header-rows: 1
   :widths: 10 34 30 26

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - T1
     - ``rst_n`` low for 320 ns inside a read of ``CLASS_LO`` after its first
       edge, ``spi_cs_n`` kept low. The shift logic was released when ``rst_n``
       rose and took the next edge as edge 1, so the rest of the read became a
       write of ``GAIN``. A write whose transfer met ``rst_n`` before its first
       edge was taken whole
     - The shift logic is released only after ``spi_cs_n`` has been seen high
       since the core reset, through a synchronizer on ``clk`` (specification
       9.3, interface specification, section 6)
     - ``make spi-reset`` on the RTL and the netlists, cases (a) and (b);
       ``make spi-reset-bad`` fails on a copy with the former release
   * - T2
     - ``spi_cs_n`` rising 0 ns after edge 40 cleared ``edge_count`` and
       ``read_op`` asynchronously, and the clear raced the ``spi_sclk`` tree to
       the write holding register's enable. The timer times no clear-to-output
       arc, so no mode checked it
     - ``spi_cs_n`` reaches the shift logic only through the synchronizer, so
       the clear comes at least two ``clk`` periods after ``spi_cs_n`` rises. The
       synchronizer's input and the release into the ``spi_clk`` registers are
       ordinary timed paths with a bound of one ``clk`` period
     - ``func`` and ``mbist`` timing of the paths from ``spi_cs_n`` and from
       ``spi_release``, the crossings check, and case (d) of ``make spi-reset``
   * - T3
     - ``scan_en`` was held by case analysis in every sign-off mode, and its
       hold was waived in the layout, so its change between shift and capture
       was never timed
     - ``scan_en`` is a timed input of the ``shift`` mode, from 4 ns to 16 ns
       after the edge (interface specification, section 8), and the layout
       times it too
     - ``shift`` timing at the slow and fast corners in every sign-off
