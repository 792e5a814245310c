diff --git a/model/README.rst b/model/README.rst
index 77058bb..a5c7aa3 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -66,7 +66,8 @@ Case                   Reason
                        cycles earlier
 ``reset_link_125``     The forming sweep steps by 7 ns, less than one ``clk`` period, in
                        507 steps that each last a whole number of 40 ns (5 ``clk``
-                       periods)
+                       periods). The steps of the fall sweep last a whole number of
+                       40 ns too, and one read less masks COMMAND_DROPPED there
 ``random_125``         The bounds on the lane's timing shrink, so LANE_IDLE is certain in
                        one STATUS read and masked in another
 ``mbist_restart_125``  The MBIST run is shorter at 8.0 ns, so the first frame after it
@@ -93,7 +94,7 @@ Case               Commands  Masked  Time      Content
 ``workload``       96        0       358 us    32 channels at 5 us frames, three frames that close
                                                all 32 windows, each after BURST_MARK 32
 ``spi``            8         0       658 us    First write and read right after rst_n at 50 ns cs
-                                               to sclk, ID (0x42540204: revision 2.0,
+                                               to sclk, ID (0x42540314: revision 3.1,
                                                SURVIVORS = 4), every register written and
                                                read back, reserved and read-only addresses, both
                                                gain banks, W1C, irq with its mask, CRC_ERROR,
@@ -120,19 +121,23 @@ Case               Commands  Masked  Time      Content
                                                falling in each link cycle of a frame and of its
                                                END record's crossing, rst_n while LINK_RESET is
                                                set, rst_n during a write
-``reset_link``     362       0       12.5 ms   LINK_RESET rising in mid-frame, epoch count resumed
+``reset_link``     385       0       13.1 ms   LINK_RESET rising in mid-frame, epoch count resumed
                                                by number, LINK_RESET of minimum length. LINK_RESET
                                                reaching the link in each link cycle from before a
                                                frame to after its END record has crossed, and in
                                                each link cycle of a command on cmd_out.
-                                               COMMAND_DROPPED at the set edge (revision 1.1):
-                                               none, one, three, four and five commands waiting,
-                                               one command swept across its move to the output
-                                               register, clears just before and just after, a
-                                               second write of 1, a write of 0 and a cut write
-                                               with commands waiting, rst_n before edge 40, irq.
-                                               The set edge swept in 8 ns steps across the
-                                               formation of one command, each step after rst_n
+                                               COMMAND_DROPPED at the set edge (revision 3.1):
+                                               an idle link, one, three, four and five commands
+                                               waiting, one command swept across its move to the
+                                               output register, each of its bytes and its frame's
+                                               fall, a command waiting in the output register
+                                               behind one on the pins, the link clock stopped with
+                                               a command in the output register or on the pins,
+                                               clears just before and just after, a second write
+                                               of 1, a write of 0 and a cut write with commands
+                                               waiting, rst_n before edge 40, irq. The set edge
+                                               swept in 8 ns steps across the formation of one
+                                               command, each step after rst_n
 ``reset_spi``      96        0       1.06 ms   Writes with spi_cs_n rising 0 ns after edge 40 in
                                                traffic, each read back and used by later windows.
                                                Writes and reads cut at each edge, each followed
@@ -167,9 +172,32 @@ Masked fields are the OVERRUN flag (and the command CRC) of a window whose sampl
 drop races the release of its side. Every such window is coasted for another
 reason, so the mask never hides a difference in phase or frequency.
 
-The Masked column counts commands. Reads are masked too: in ``reset_link`` four
-STATUS reads mask bit 6 (COMMAND_DROPPED), those of the command sweep at offsets 0
-and 1 and of the one-command sweep at offsets -1 and 0 (section 4).
+The Masked column counts commands. Reads are masked too. In ``reset_link`` bit 6
+(COMMAND_DROPPED) is masked in the STATUS reads of the fall sweep whose set edge
+may come within 3 ``clk`` edges after the frame's fall, where the interface
+specification, section 4.1, lets the bit be set or not (section 4). That is the
+case while edge 40 lies less than 2 ``clk`` periods before the fall or up to one
+period after it. The steps of the fall sweep are given in the following table,
+with edge 40 against the link edge of the frame's fall.
+
+==========  ===========  ==================  ==================
+Offset      Edge 40, ns  Bit 6 at 8.5 ns     Bit 6 at 8.0 ns
+==========  ===========  ==================  ==================
+12          -15.7        Masked              Masked
+12          -11.7        Masked              Masked
+12          -7.7         Masked              Masked
+12          -3.7         Masked              Masked
+12          0.3          Masked              Masked
+13          4.3          Masked              Masked
+13          8.3          Masked              Clear
+13          12.3         Clear               Clear
+13          16.3         Clear               Clear
+13          20.3         Clear               Clear
+14          24.3         Clear               Clear
+==========  ===========  ==================  ==================
+
+Seven reads are masked at 8.5 ns and six at 8.0 ns. Every other STATUS read of
+the case checks bit 6.
 
 4. Limits
 =========
@@ -194,8 +222,9 @@ since the interface specification does not say what happens to its records. The
 run ends 5,120 to 6,020 ``clk`` periods after the start write takes effect. For the
 restart case that span is too wide, so a start write that the model marks as exact
 ends its run 5,126 to 5,134 periods after its land (``MBIST_RUN_EARLY`` and
-``MBIST_RUN_LATE``). Release 2.0 takes 5,130, from the start register to the fall
-of MBIST_BUSY. The interface specification gives only the upper bound.
+``MBIST_RUN_LATE``). The interface specification, section 5.5, gives 5,130 periods
+from the edge at which the write takes effect, 5,132 to 5,134 after edge 40, and
+the model keeps 4 periods of margin on either side.
 
 ``rst_n`` always falls 5.1 ns after a falling edge of ``link_in_clk``, so the
 sweep in ``reset_core`` moves it by whole link cycles and meets the core clock at
@@ -209,39 +238,67 @@ that sets LINK_RESET is issued before the sweep frame, with ``spi_cs_n`` falling
 6,067 ns before edge 1, and the link clock stops after the frame until both of its
 commands wait in the command FIFO. Edge 40 then comes 4.3 ns after a rising link
 edge, so LINK_RESET lands inside the next link cycle, and the restart of the clock
-sets which byte of the first command is on the pins in that cycle. The model takes
-the first byte of a waiting command to leave at the fourth rising edge after the
-restart (two synchronizer stages, the FIFO read register and the serializer). The
-interface specification does not give that latency.
-
-The set edge of LINK_RESET (revision 1.1) sets COMMAND_DROPPED when the core
-clock domain still counts a command. The model counts a command from the cycle
-after its formation (``cmd_builder`` holds it, also when the FIFO takes it at the
-set edge) until the FIFO's read pointer, moved by the link edge that takes the
-command into the output register, has crossed to ``clk``: certainly at a set edge
-up to 2 ``clk`` periods after that link edge, maybe (metastable first stage) up to
-3, never later. The set edge lies 2 to 4 ``clk`` periods after edge 40, a span of
-17 ns, so it is never certainly within 2 periods after the move. The outcome is
-certain only where the set edge certainly comes before the move or more than 3
-periods after it. Elsewhere bit 6 is masked in the STATUS reads that follow until
-a clear: with edge 40 4.3 ns after a rising link edge, as in the command sweep,
-that is two link offsets for each command that the link side takes. An irq check
-that depends on it is rejected. For that reason the crossing delay itself (still
-counted at the second ``clk`` edge, no longer at the fourth) is not checked by any
-case: a design that compared the write pointer with the unsynchronized read
-pointer would pass.
+sets which byte of the first command is on the pins in that cycle. A waiting
+command moves into the output register at the third rising edge after the restart
+and launches its first byte at the fourth (interface specification, section 4.1).
+
+The steps of section ``stopped`` restart the link clock for 3, 9 or 16 rising
+edges and stop it again at the falling edge after the last one, a link cycle
+before the rising edge that precedes edge 40. The set edge then comes more than 2
+``clk`` periods and a link cycle after the last edge, with the clock stopped. At 3
+edges the command waits in the output register, and at 9 it is cut off after 5
+bytes. At 16 the first of two commands has left whole, its frame falling at the
+last edge, and the second waits in the output register.
+
+The fall sweep moves edge 40 by 4 ns (``FALL_STEP``) from step to step, from
+15.7 ns before the link edge of the frame's fall to 24.3 ns after it. Its steps
+have no wait. The STATUS read, the clear and the write that releases LINK_RESET
+are queued behind the CONTROL write, and each step is padded with idle link cycles
+to a whole number of clock beats (``beat``), 340 ns at 8.5 ns and 40 ns at 8.0 ns.
+Every fall then meets ``clk`` in the same phase, which holds for the testbench's
+free-running clocks, and the set edge moves by at most one ``clk`` edge from step
+to step. The set edge may lie across the link edge after the fall, since the
+command has left whole by then.
+
+The set edge of LINK_RESET sets COMMAND_DROPPED when the core clock domain still
+counts a command (interface specification, section 4.1). In revision 3.1 the
+model counts a command from the cycle after its formation (``cmd_builder`` holds
+it, also when the FIFO takes it at the set edge), through the FIFO, the output
+register and the pins, until the FIFO's read pointer, stepped by the link edge of
+the frame's fall, has crossed to ``clk``. It is counted certainly at a set edge up
+to 2 ``clk`` periods after the fall, maybe (metastable first stage) up to 3, and
+never later. A command that the set edge empties from the FIFO or the output
+register, or cuts off on the pins, is counted up to the set edge, with the link
+clock running or stopped. The set edge lies 2 to 4 ``clk`` periods after edge 40,
+so it is never certainly within 2 periods after the fall of a command that leaves
+whole. Where no other command is on its way, the outcome is certain only where the
+set edge comes more than 3 periods after the last fall. Elsewhere bit 6 is masked
+in the STATUS reads that follow until a clear, and an irq check that depends on it
+is rejected.
+
+For that reason the crossing delay itself is checked only at its far end. A set
+edge 4 or more ``clk`` edges after the fall must leave the bit clear, but the bit
+at the first and second edge is masked. A design that compared the write pointer
+with the unsynchronized read pointer would pass. So would a design that freed the
+entry at the launch of the 12th byte, one link edge before the fall. It is told
+apart only by a set edge 3 ``clk`` edges after that launch in the same link cycle,
+which no step places for certain.
 
 Outside the command sweep the model's bounds on a command's path are microseconds
 wide. There a set edge that may meet a command anywhere between its formation and
-its last byte at the pins is rejected already (LINK_RESET races the command), so
-the new cause is found to be certainly absent. With the FIFO full and the link clock stopped,
-``cmd_builder`` holds the fifth command (case ``reset_link``, section ``five``), but
-the FIFO term sets the bit as well. Revision 1.0 also sets the bit there: the
-command is discarded after the set edge, while LINK_RESET is set (interface
-specification, section 4.2). Section ``four``,
-with the FIFO full and ``cmd_builder`` empty, tells the revisions apart. At most
-five commands wait in a sweep step (``CMD_WAIT_MOST``): a sixth would hold back
-the lane, which the model's formation bounds do not follow.
+its last byte at the pins is rejected already (LINK_RESET races the command), and
+one up to 3 ``clk`` periods after that last byte masks the bit. No case outside
+the sweeps has such a mask. With the FIFO full and the link clock stopped,
+``cmd_builder`` holds the fifth command (case ``reset_link``, section ``five``),
+but the FIFO term sets the bit as well. Revision 1.0 also sets the bit there,
+since the command is discarded after the set edge, while LINK_RESET is set
+(interface specification, section 4.2). Section ``four``, with the FIFO full and
+``cmd_builder`` empty, tells revision 1.0 apart. Sections ``one`` (offsets 0 to
+11), ``outreg`` and ``stopped``, and the command sweep at offsets 1 to 12, tell
+revision 3.1 apart from revisions 1.1 to 3.0, where a command in the output
+register or on the pins does not set the bit. At most five commands wait in a
+sweep step (``CMD_WAIT_MOST``), since a sixth would hold back the lane, which the
+model's formation bounds do not follow.
 
 A command that only ``cmd_builder`` holds, with the FIFO empty, exists for the one
 cycle in which the FIFO takes it. The forming sweep in ``reset_link`` puts the set
@@ -281,6 +338,19 @@ only to its other cause, and is not covered, like the other set-wins.
 5. Changes
 ==========
 
+Revision 3.1 (metal ECO). ID reads ``0x42540310 + SURVIVORS``, with
+``METAL_REVISION`` at 1. The command FIFO frees an entry at the frame's fall of its
+command, so its 4 entries (``CMD_FIFO_WORDS``) hold the output register and the
+command on the pins as well, and a stopped link clock holds back at most 10
+commands (``STOP_BACKLOG``). ``core_end`` counts a command until its frame's fall has
+crossed to ``clk``, and a command that a set edge empties or cuts off is counted
+up to it (``sweep_lost``). The command sweep's step takes offsets up to 14, past
+the fall, for a frame with one command. ``link_reset_on_stop`` restarts the link
+clock for a number of rising edges and stops it again before the set edge, and
+``beat`` pads the stimulus since the last beat to a whole number of clock beats.
+The cases ``spi``, ``reset_link`` and ``reset_link_125`` change, and the testbench
+and every other case are unchanged.
+
 Revision 2.0 (base layers, two speed grades). ID reads ``0x42540200 + SURVIVORS``:
 bits 31:8 are 0x425402 and the metal revision in bits 7:4 restarts at 0. The
 changes of revision 1.1 below are part of the sources. The model and the case
diff --git a/model/baryte_model.py b/model/baryte_model.py
index 0dcc47f..509aed7 100644
--- a/model/baryte_model.py
+++ b/model/baryte_model.py
@@ -66,9 +66,9 @@ RESET_FALL_LATE    = 2 * LINK_NS
 SPI_OFFSET         = 7.3
 FIRST_BYTE_SAMPLE  = 1.5 * LINK_NS
 
-# A command that waits in the command FIFO while the link clock is stopped leaves
-# its first byte at this rising edge after the restart: two synchronizer stages,
-# the FIFO read register and the serializer
+# A command that waits in the command FIFO while the link clock is stopped moves
+# into the output register at the third rising edge after the restart and leaves
+# its first byte at the fourth
 RESTART_FIRST_BYTE = 4
 
 # Test-mode write: edge 40 after the entry, ns, and the link cycles the entry takes
@@ -80,21 +80,24 @@ TEST_WRITE_CYCLES  = 32
 SWEEP_STOP_LEAD    = 6
 COMMAND_BYTES      = 12
 
-# Commands that a stopped link clock can hold back: command FIFO, command
-# builder, traceback and every kept set
-STOP_BACKLOG = 12
+# The command FIFO's entries. From revision 3.1 on an entry is freed at the frame's
+# fall of its command, so the 4 entries hold the output register and the command
+# on the pins as well.
+CMD_FIFO_WORDS = 4
+
+# Commands that a stopped link clock can hold back: the command FIFO's 4 entries,
+# the command builder, traceback and the 4 kept sets
+STOP_BACKLOG = 10
 
 # Commands that wait with the link clock stopped without holding back the lane:
-# the command FIFO's 4 words on its core side and the one held by cmd_builder
-CMD_FIFO_WORDS = 4
+# the FIFO's entries, with nothing loaded yet, and the one held by cmd_builder
 CMD_WAIT_MOST  = CMD_FIFO_WORDS + 1
 
-# The FIFO's read pointer reaches clk through two flip-flops. A command that the
-# link side moves into its output register at a link edge is still counted by the
-# core clock domain at the first and second rising clk edges after that edge, and
-# at the third when the first stage goes metastable (interface specification,
-# section 4.1): certainly at a clk edge up to 2 periods after the link edge, and
-# certainly not at one more than 3 periods after it.
+# The FIFO's read pointer reaches clk through two flip-flops and steps at the frame's
+# fall. A command is still counted by the core clock domain at the first and second
+# rising clk edges after the link edge of its fall, and at the third when the first
+# stage goes metastable. It is so certainly counted at a clk edge up to 2 periods
+# after the fall, and certainly not at one more than 3 periods after it.
 COUNT_SURE     = 2
 COUNT_LATE     = 3
 
@@ -178,6 +181,7 @@ class Model:
         self.waited = 0
         self.elapsed = 0.0
         self.forming = []
+        self.beat_from = None
 
     # =========================================================================
     # Stimulus
@@ -234,34 +238,11 @@ class Model:
         self.now += (periods + 1) * LINK_NS
         self.out.append(word(OP_CLK_STOP, periods))
 
-    def op_link_reset_on_command(self, data, offset, gap, transfer='set'):
-        """One step of the LINK_RESET sweep across a command on cmd_out. The write that
-        sets LINK_RESET is issued first, with spi_cs_n falling 'gap' ns before edge 1.
-        The frame follows, and its closes form commands while the link clock is stopped
-        after it. The clock restarts so that the first command's byte 'offset' is
-        launched in the link cycle in which LINK_RESET lands. Offsets 1 to 11 cut the
-        command after that many bytes. At offset 0 its first byte is cut before the
-        bench samples it, and at -1 to -4 it is lost in the FIFO or the output register.
-        Offset 12 lets it finish. Every later command of the frame is lost in the FIFO
-        or the output register.
-
-        The frame may close 1 to 5 windows, as many as the FIFO and cmd_builder hold
-        while the link clock is stopped. The set edge sets COMMAND_DROPPED (revision
-        1.1) when the core clock domain still counts one of them (see core_holds), so
-        the model records for each command the link edge at which the link side moves
-        it into the FIFO's output register: the first one a link period before its
-        first byte, the second at the first byte of the first one, and every later one
-        not before the first byte of the command before it.
-
-        'transfer' 'write0' makes the write one of 0 while LINK_RESET is clear, and
-        'cut' makes it a write of 1 cut after edge 39. Neither has an effect: the
-        commands wait in the FIFO and cmd_builder at the time where the write would
-        take effect, and then all leave whole. 'offset' is then at most -3."""
-        if transfer not in ('set', 'write0', 'cut'):
-            raise CaseError(f'sweep transfer {transfer} unknown')
-        lowest, highest = (-4, 12) if transfer == 'set' else (-12, -3)
-        if not lowest <= offset <= highest:
-            raise CaseError(f'sweep offset outside {lowest} to {highest}')
+    def sweep_write(self, gap, transfer):
+        """Issues the CONTROL write of a sweep step, with spi_cs_n falling 'gap' ns before
+        edge 1, and returns the span of its set edge. A cut write returns the span where
+        it would have taken effect."""
+        self.advance(self.now)
         if self.pending or self.spi_free.hi > self.now:
             raise CaseError('sweep step while the SPI thread may be busy')
         if self.regs.link_reset:
@@ -282,12 +263,11 @@ class Model:
             self.op_write(ADDR_CONTROL, 1 if transfer == 'set' else 0, exact=True)
             land = self.pending[-1].land
         self.op_cs_gap(previous_gap)
+        return land
 
-        # Link cycle of the landing, rising edges at 10 ns past each model step
-        cycle = issue + LINK_NS / 2 + LINK_NS * math.floor((land.lo - issue - LINK_NS / 2) / LINK_NS)
-        if not (cycle < land.lo and land.hi < cycle + LINK_NS):
-            raise CaseError('LINK_RESET may land on a link clock edge')
-
+    def sweep_frame(self, data):
+        """Sends the frame of a sweep step and the idle cycles before the stop, and
+        returns the commands that its closes form."""
         count = len(self.commands)
         self.op_frame(data)
         formed = self.commands[count:]
@@ -296,15 +276,11 @@ class Model:
         if len(formed) > CMD_WAIT_MOST:
             raise CaseError('sweep frame closes more windows than the command path holds')
         self.op_idle(SWEEP_STOP_LEAD)
+        return formed
 
-        # The clock stops after the next falling edge, and its first rising edge
-        # comes half a cycle after the stop's last period
-        stop = self.now + LINK_NS
-        first = cycle - LINK_NS * offset
-        periods = round((first - stop - LINK_NS / 2 - (RESTART_FIRST_BYTE - 1) * LINK_NS) / LINK_NS)
-        restart = stop + periods * LINK_NS
-        if periods < 1:
-            raise CaseError('sweep gap too short for the stop')
+    def sweep_formed(self, formed, stop, restart, land):
+        """Checks that the commands of a sweep step wait in the command path from the
+        stop of the link clock to its restart, formed before the set edge."""
         for command in formed:
             timing = command.timing
             if not timing.formed.lo > stop:
@@ -314,17 +290,70 @@ class Model:
             if not timing.formed.hi < land.lo:
                 raise CaseError('a sweep command may be formed after the write takes effect')
 
-        # Link edges that move each command into the output register
-        for number, command in enumerate(formed):
-            if number == 0:
-                move = (first - LINK_NS, first - LINK_NS)
-            else:
-                move = (first + (COMMAND_BYTES + 1) * LINK_NS * (number - 1),
-                        first + (COMMAND_BYTES + 2) * LINK_NS * (number - 1))
-            command.core_end = self.timeline.span(move[0] + self.count_sure, move[1] + self.count_late)
+    def sweep_lost(self, command, fate, gone):
+        """A command that the set edge empties or cuts off. The core clock domain counts
+        it up to the set edge, and it has left the link by 'gone'."""
+        command.fate = fate
+        command.core_end = self.timeline.span(math.inf)
+        command.timing.pins.lo = command.timing.pins.hi = gone
+
+    def op_link_reset_on_command(self, data, offset, gap, transfer='set'):
+        """One step of the LINK_RESET sweep across a command on cmd_out. The write that
+        sets LINK_RESET is issued first, with spi_cs_n falling 'gap' ns before edge 1.
+        The frame follows, and its closes form commands while the link clock is stopped
+        after it. The clock restarts so that the first command's byte 'offset' is
+        launched in the link cycle in which the earliest set edge lies. Offsets 1 to 11
+        cut the command after that many bytes. At offset 0 its first byte is cut before
+        the bench samples it, and at -1 to -4 it is lost in the FIFO or the output
+        register. At offset 12 the set edge follows the frame's fall within one link
+        cycle, and offsets 13 and 14 come one and two cycles later. Every later command
+        of the frame is lost in the FIFO or the output register.
+
+        The set edge lies inside one link cycle, except after the frame's fall of a
+        frame with one command, where 'gap' may move it across the next link edge.
+
+        The frame may close 1 to 5 windows, as many as the FIFO and cmd_builder hold
+        while the link clock is stopped, and only one for an offset past 12. The set
+        edge sets COMMAND_DROPPED when the core clock domain still counts one of them
+        (see core_holds). A command that the set edge empties or cuts off is counted
+        up to it. A command that leaves whole is counted until its frame's fall has
+        crossed to clk, so the model records each fall: the first command's 12 link
+        periods after its first byte, and each later one 13 or 14 periods after the
+        one before.
+
+        'transfer' 'write0' makes the write one of 0 while LINK_RESET is clear, and
+        'cut' makes it a write of 1 cut after edge 39. Neither has an effect: the
+        commands wait in the FIFO and cmd_builder at the time where the write would
+        take effect, and then all leave whole. 'offset' is then at most -3."""
+        if transfer not in ('set', 'write0', 'cut'):
+            raise CaseError(f'sweep transfer {transfer} unknown')
+        lowest, highest = (-4, COMMAND_BYTES + 2) if transfer == 'set' else (-12, -3)
+        if not lowest <= offset <= highest:
+            raise CaseError(f'sweep offset outside {lowest} to {highest}')
+        issue = self.now
+        land = self.sweep_write(gap, transfer)
+
+        # Link cycle of the earliest set edge, rising edges at 10 ns past each model step
+        cycle = issue + LINK_NS / 2 + LINK_NS * math.floor((land.lo - issue - LINK_NS / 2) / LINK_NS)
+        formed = self.sweep_frame(data)
+        if offset > COMMAND_BYTES and len(formed) > 1:
+            raise CaseError('a sweep offset past the frame\'s fall takes one command')
+        whole = offset >= COMMAND_BYTES and len(formed) == 1
+        if not (cycle < land.lo and (whole or land.hi < cycle + LINK_NS)):
+            raise CaseError('LINK_RESET may land on a link clock edge')
+
+        # The clock stops after the next falling edge, and its first rising edge
+        # comes half a cycle after the stop's last period
+        stop = self.now + LINK_NS
+        first = cycle - LINK_NS * offset
+        periods = round((first - stop - LINK_NS / 2 - (RESTART_FIRST_BYTE - 1) * LINK_NS) / LINK_NS)
+        restart = stop + periods * LINK_NS
+        if periods < 1:
+            raise CaseError('sweep gap too short for the stop')
+        self.sweep_formed(formed, stop, restart, land)
 
         if transfer != 'set':
-            if not land.hi < formed[0].core_end.lo - self.count_sure:
+            if not land.hi < first - LINK_NS:
                 raise CaseError('a waiting command may leave before the write would take effect')
             for number, command in enumerate(formed):
                 pins = command.timing.pins
@@ -336,22 +365,69 @@ class Model:
             return
 
         for number, command in enumerate(formed):
-            pins = command.timing.pins
-            if number == 0 and offset == 12:
+            if number == 0 and offset >= COMMAND_BYTES:
                 command.fate = 'sent'
-                pins.lo = pins.hi = first + COMMAND_BYTES * LINK_NS
+                command.timing.pins.lo = command.timing.pins.hi = first + COMMAND_BYTES * LINK_NS
             elif number == 0 and offset >= 1:
-                command.fate = 'cut'
+                self.sweep_lost(command, 'cut', cycle + LINK_NS)
                 command.cut = offset
-                pins.lo = pins.hi = cycle + LINK_NS
             else:
-                command.fate = 'killed'
-                pins.lo = pins.hi = cycle + LINK_NS
+                self.sweep_lost(command, 'killed', cycle + LINK_NS)
         if formed[0].fate == 'cut':
             self.out.append(word(OP_CMD_CUT, offset))
         self.out.append(word(OP_CLK_STOP, periods))
         self.now = restart
 
+    def op_link_reset_on_stop(self, data, edges, gap):
+        """One step of the LINK_RESET sweep with the link clock stopped at the set edge.
+        As in the sweep across a command on cmd_out, the write is issued first and the
+        frame's commands wait in the FIFO while the link clock is stopped. The clock then
+        gives 'edges' rising edges, 3 to 16, and stops again until after the set edge,
+        which comes more than 3 clk periods after the last of them. The first command
+        moves into the output register at the third edge and launches its bytes from the
+        fourth. At 3 edges it is lost in the output register, at 5 to 15 it is cut after
+        'edges' - 4 bytes, and at 16 its frame has fallen at the last edge, so it leaves
+        whole and the second command waits in the output register."""
+        if not 3 <= edges <= RESTART_FIRST_BYTE + COMMAND_BYTES or edges == RESTART_FIRST_BYTE:
+            raise CaseError('stopped sweep step with edges outside 3 and 5 to 16')
+        issue = self.now
+        land = self.sweep_write(gap, 'set')
+        formed = self.sweep_frame(data)
+        if edges == RESTART_FIRST_BYTE + COMMAND_BYTES and len(formed) < 2:
+            raise CaseError('stopped sweep step after the frame\'s fall without a second command')
+
+        # The last edge comes a link cycle before the rising edge that precedes edge 40,
+        # so that the set edge lies more than 2 clk periods plus a link cycle after it
+        edge40 = land.lo - self.hold_early
+        before = issue + LINK_NS / 2 + LINK_NS * math.floor((edge40 - issue - LINK_NS / 2) / LINK_NS)
+        last = before - LINK_NS
+        stop = self.now + LINK_NS
+        restart = last - LINK_NS / 2 - (edges - 1) * LINK_NS
+        periods = round((restart - stop) / LINK_NS)
+        if periods < 1:
+            raise CaseError('stopped sweep gap too short for the stop')
+        self.sweep_formed(formed, stop, restart, land)
+
+        # The second stop starts at the falling edge after the last edge and ends after
+        # the set edge
+        halt = last + LINK_NS / 2
+        hold = math.floor((land.hi - halt) / LINK_NS) + 1
+        for number, command in enumerate(formed):
+            if number == 0 and edges == RESTART_FIRST_BYTE + COMMAND_BYTES:
+                command.fate = 'sent'
+                command.timing.pins.lo = command.timing.pins.hi = last
+            elif number == 0 and edges > RESTART_FIRST_BYTE:
+                self.sweep_lost(command, 'cut', land.hi)
+                command.cut = edges - RESTART_FIRST_BYTE
+            else:
+                self.sweep_lost(command, 'killed', land.hi)
+        if formed[0].fate == 'cut':
+            self.out.append(word(OP_CMD_CUT, formed[0].cut))
+        self.out.append(word(OP_CLK_STOP, periods))
+        self.out.append(word(OP_LINK_IDLE, edges - 1))
+        self.out.append(word(OP_CLK_STOP, hold))
+        self.now = halt + hold * LINK_NS
+
     def op_link_reset_on_forming(self, data, gap, periods, tail):
         """One step of the LINK_RESET sweep across the formation of a command. The step
         follows rst_n, so that the lane is idle and every step starts from the same
@@ -461,6 +537,29 @@ class Model:
         self.spi_free = self.timeline.span(self.now)
         self.out.append(word(OP_TEST_WRITE, (addr << 32) | (data & 0xFFFFFFFF)))
 
+    def op_beat(self, cycles, beat):
+        """At least 'cycles' idle link cycles, so many more that the stimulus since the
+        previous beat lasts a whole number of 'beat' link cycles at the bench. Every
+        entry in between must have a fixed length."""
+        if self.beat_from is not None:
+            length = cycles
+            for item in self.out[self.beat_from:]:
+                if isinstance(item, ReadItem):
+                    continue
+                opcode, operand = item >> 56, item & ((1 << 56) - 1)
+                if opcode == OP_LINK_BYTE:
+                    length += 1
+                elif opcode == OP_LINK_IDLE:
+                    length += operand
+                elif opcode == OP_CLK_STOP:
+                    length += operand + 1
+                elif opcode not in (OP_SPI_WRITE, OP_SPI_CS_GAP, OP_CMD_CUT, OP_COMMENT):
+                    raise CaseError('a beat spans an entry of unknown length')
+            cycles += -length % beat
+        if cycles:
+            self.op_idle(cycles)
+        self.beat_from = len(self.out)
+
     def op_burst_mark(self, count):
         self.out.append(word(OP_BURST_MARK, count))
 
@@ -712,21 +811,19 @@ class Model:
     def core_end(self, command):
         """Span of the time from which the core clock domain no longer counts a
         command: 2 clk periods (3 with a metastable first stage) after the link edge
-        that moves it into the FIFO's output register. That edge comes one link period
-        before its first byte is launched, or up to 14 before it while the serializer
-        is busy with the command before."""
+        of its frame's fall, at which the bench samples its last byte."""
         if command.core_end is not None:
             return command.core_end
         pins = command.timing.pins
-        return Span(pins.lo - (2 * COMMAND_BYTES + 2) * LINK_NS + self.count_sure,
-                    pins.hi - (COMMAND_BYTES + 1) * LINK_NS + self.count_late)
+        return Span(pins.lo + self.count_sure, pins.hi + self.count_late)
 
     def core_holds(self, when):
         """Whether the core clock domain counts a command in the cycle that ends with
         the set edge of LINK_RESET, which lies within 'when': True, False or None
         (unknown). A command is counted from the cycle after cmd_builder forms it
-        (cmd_builder holds it, also when the FIFO takes it at that edge) until the read
-        pointer that shows it moved to the output register has crossed to clk."""
+        (cmd_builder holds it, also when the FIFO takes it at that edge), through the
+        FIFO, the output register and the pins, until the read pointer that its frame's
+        fall steps has crossed to clk."""
         unknown = False
         for command in self.commands:
             if command.gone or command.logged or command.fate == 'dropped':
@@ -768,10 +865,9 @@ class Model:
             if new and not old:
                 self.link_resets.append([action.land, None])
 
-                # Revision 1.1: the set edge sets COMMAND_DROPPED when the core
-                # clock domain still counts a command (interface specification,
-                # section 4.1). A write of 1 to STATUS bit 6 is a transfer of its
-                # own, so it can never meet this event in one cycle.
+                # The set edge sets COMMAND_DROPPED when the core clock domain
+                # still counts a command. A write of 1 to STATUS bit 6 is a transfer
+                # of its own, so it can never meet this event in one cycle.
                 held = self.core_holds(action.land)
                 if held is not False:
                     self.regs.event(COMMAND_DROPPED, action.land, optional=held is None)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index c2f8cdd..12408d0 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -277,6 +277,10 @@ class Case:
     def burst_mark(self, count):
         self.ops.append(('burst_mark', count))
 
+    def beat(self, cycles):
+        """Idle link cycles up to a whole number of clock beats since the last beat."""
+        self.ops.append(('beat', cycles, clock_beat(self.period)))
+
     def classes(self):
         lo = hi = 0
         for c in range(CHANNELS):
@@ -332,7 +336,7 @@ def case_spi(period):
     case.write(ADDR_IRQ_MASK, 0x2A)
     case.read(ADDR_IRQ_MASK)
 
-    # ID with the metal revision in bits 7:4, 0x42540304 in revision 3.0 at SURVIVORS = 4
+    # ID with the metal revision in bits 7:4, 0x42540314 in revision 3.1 at SURVIVORS = 4
     case.read(ADDR_ID)
 
     case.comment('regs')
@@ -1000,12 +1004,9 @@ def reset_command_sweep(case):
     before its first byte to the cycle after its last. Channels 11 and 12 close a
     window in the sweep frame, and the link clock stops until both commands wait in
     the command FIFO, so that the restart places the first command's bytes against
-    the landing. The second command is lost in the FIFO or in the output register.
-    In revision 1.1 STATUS then shows COMMAND_DROPPED where the second command is
-    still in the FIFO as seen by the core (offset -1), not where the link side has
-    taken it (offsets 2 to 12), and the bit is masked at offsets 0 and 1, where the
-    set edge may meet the read pointer's crossing. A frame at the earliest cycle
-    after the release closes both windows again."""
+    the landing. The second command is lost in the FIFO or in the output register,
+    so STATUS shows COMMAND_DROPPED at every offset (revision 3.1). A frame at the
+    earliest cycle after the release closes both windows again."""
     case.comment('cmdcut')
     case.wait_all()
     case.spi_wait()
@@ -1045,6 +1046,17 @@ def dropped_step(case, mask, offset, gap=SWEEP_GAP, transfer='set'):
     case.spi_wait()
 
 
+def stopped_step(case, mask, edges, gap=SWEEP_GAP):
+    """A frame that closes a window on each channel of 'mask', as in dropped_step. The
+    link clock restarts for 'edges' rising edges and stops again until after the write
+    has taken effect."""
+    data = case.frame_bytes(mask, mask)
+    case.active = mask
+    case.n += 1
+    case.ops.append(('link_reset_on_stop', data, edges, gap))
+    case.spi_wait()
+
+
 def dropped_release(case):
     """Clears LINK_RESET and waits until the link may take a frame again."""
     case.write(ADDR_CONTROL, 0)
@@ -1052,14 +1064,52 @@ def dropped_release(case):
     case.idle(LINK_RELEASE_LATE)
 
 
+def dropped_check(case):
+    """Reads STATUS after a sweep step, clears bit 6 and releases LINK_RESET."""
+    case.read(ADDR_STATUS)
+    case.write(ADDR_STATUS, 1 << 6)
+    case.spi_wait()
+    dropped_release(case)
+
+
+# Edge 40 moves by this many ns from step to step of the sweep across the frame's
+# fall, less than one clk period in either grade
+FALL_STEP = 4
+
+# Idle link cycles after each step of that sweep, by which its transfers have ended
+# and the link is released
+FALL_TAIL = 700
+
+
+def reset_link_fall(case):
+    """One command, channel 13, with the set edge swept across its frame's fall. Edge
+    40 moves from 15.7 ns before the fall to 24.3 ns after it, by less than one clk
+    period from step to step. Each step lasts a whole number of clock beats and has
+    no wait, so every fall meets clk in the same phase, and the set edge moves by at
+    most one clk edge from step to step: from one of the first 3 clk edges after the
+    fall to the 5th or later. The command leaves whole. The bit is masked while the
+    set edge may come within 3 clk edges of the fall, and is clear from there on."""
+    case.comment('fall')
+    case.beat(0)
+    steps = [(offset, shift) for offset in (12, 13) for shift in range(0, int(LINK_NS), FALL_STEP)]
+    for offset, shift in steps + [(14, 0)]:
+        data = case.frame_bytes(1 << 13, 1 << 13)
+        case.active = 1 << 13
+        case.n += 1
+        case.ops.append(('link_reset_on_command', data, offset, SWEEP_GAP + shift))
+        case.read(ADDR_STATUS)
+        case.write(ADDR_STATUS, 1 << 6)
+        case.write(ADDR_CONTROL, 0)
+        case.beat(FALL_TAIL)
+
+
 def reset_link_dropped(case):
-    """Revision 1.1 (interface specification, section 4.1): the set edge of LINK_RESET
-    sets COMMAND_DROPPED when the core clock domain still counts a command, held by
-    cmd_builder or in the command FIFO as seen through the read pointer's two clk
-    flip-flops. A command that the link side has moved into its output register, or
-    is sending, does not set it. Every STATUS read expects bit 6 from the model, which
-    masks it where the set edge may meet the read pointer's crossing. IRQ_MASK bit 6
-    is set, so each irq check follows the bit.
+    """Revision 3.1: the set edge of LINK_RESET sets COMMAND_DROPPED when the core
+    clock domain still counts a command, held by cmd_builder, waiting in the command
+    FIFO, in its output register or on the pins, until the read pointer that the
+    frame's fall steps has crossed through two clk flip-flops. Every STATUS read
+    expects bit 6 from the model, which masks it where the set edge may meet that
+    crossing. IRQ_MASK bit 6 is set, so each irq check follows the bit.
 
     A write of 1 to STATUS bit 6 can never take effect at the set edge: it is an SPI
     write of its own, and two SPI writes are at least one transfer apart. The clears
@@ -1086,21 +1136,40 @@ def reset_link_dropped(case):
     dropped_release(case)
 
     # One command, channel 13, swept across the link edge that moves it into the
-    # output register (a link period before its first byte). At offsets -4 to -2 the
-    # set edge comes before that edge (in the FIFO, bit set), at -1 and 0 it may come
-    # within three clk periods after it (masked), and at 1 and 2 later (in the output
-    # register or being sent, bit clear).
+    # output register (a link period before its first byte) and across each of its
+    # bytes. At offsets -4 to -2 the set edge comes before the move (in the FIFO), at
+    # -1 and 0 around it (in the FIFO or the output register), and at 1 to 11 in the
+    # link cycle of byte 2 to 12, which is cut off. The bit is set in every step.
     case.comment('one')
-    for offset in range(-4, 3):
+    for offset in range(-4, 12):
         dropped_step(case, 1 << 13, offset)
-        case.read(ADDR_STATUS)
-        case.write(ADDR_STATUS, 1 << 6)
-        case.spi_wait()
-        dropped_release(case)
-
-    # Three commands, channels 14 to 16. At offset 12 the first has been sent whole
-    # and the second waits in the output register, but the third is still in the
-    # FIFO: set. The bit is left set for the next step.
+        dropped_check(case)
+
+    reset_link_fall(case)
+
+    # Two commands, channels 8 and 9. The second moves into the output register at
+    # the first byte of the first, and waits there while the first is on the pins.
+    # The set edge comes about 10 clk edges after the move and cuts the first after
+    # 4 bytes, and the bit is set.
+    case.comment('outreg')
+    dropped_step(case, 0x3 << 8, 4)
+    dropped_check(case)
+
+    # The link clock stopped at the set edge. The command of channel 10 alone is lost
+    # in the output register (3 edges after the restart) or cut off after 5 bytes (9
+    # edges). Of channels 0 and 1, the first command's frame falls at the 16th edge,
+    # more than 3 clk periods before the set edge, and the second waits in the output
+    # register. The bit is set in every step.
+    case.comment('stopped')
+    for edges in (3, 9):
+        stopped_step(case, 1 << 10, edges)
+        dropped_check(case)
+    stopped_step(case, 0x3, 16)
+    dropped_check(case)
+
+    # Three commands, channels 14 to 16. At offset 12 the first has been sent whole,
+    # the second waits in the output register and the third in the FIFO: set. The
+    # bit is left set for the next step.
     case.comment('three')
     dropped_step(case, 0x7 << 14, 12, gap=SWEEP_GAP_LONG)
     case.read(ADDR_STATUS)
diff --git a/model/registers.py b/model/registers.py
index 5aa2e93..0c02c4d 100644
--- a/model/registers.py
+++ b/model/registers.py
@@ -5,8 +5,9 @@
 # Chip and base layer revision in ID bits 31:8, 0x425403 from revision 3.0
 ID_BASE        = 0x42540300
 
-# Metal revision in ID bits 7:4, restarting at 0 with each base layer revision
-METAL_REVISION = 0
+# Metal revision in ID bits 7:4, restarting at 0 with each base layer revision,
+# 1 in revision 3.1
+METAL_REVISION = 1
 
 ADDR_ID        = 0x00
 ADDR_CONTROL   = 0x01
diff --git a/model/test_model.py b/model/test_model.py
index 5ae04e4..ebd45a7 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -179,26 +179,26 @@ def test_close_into_held_side():
 
 
 def test_id():
-    # Bits 31:8 0x425403, bits 7:4 the metal revision (0 in revision 3.0), bits 3:0 SURVIVORS
-    assert id_value(4) == 0x42540304
-    assert id_value(4, revision=1) == 0x42540314
-    assert id_value(3) == 0x42540303
+    # Bits 31:8 0x425403, bits 7:4 the metal revision (1 in revision 3.1), bits 3:0 SURVIVORS
+    assert id_value(4) == 0x42540314
+    assert id_value(4, revision=0) == 0x42540304
+    assert id_value(3) == 0x42540313
     regs = Registers(4, Timeline())
-    assert regs.read(ADDR_ID, Span(0.0, 0.0), True, False) == (0x42540304, 0xFFFFFFFF)
+    assert regs.read(ADDR_ID, Span(0.0, 0.0), True, False) == (0x42540314, 0xFFFFFFFF)
 
 
 def test_set_edge_count():
-    # A command formed at -1000 ns and moved into the output register at the link
-    # edge at 0 ns is counted at a set edge up to 17 ns after that edge (first or
-    # second clk edge), maybe up to 25.5 ns (third, metastable), never later. The set
-    # edge lies within 17 ns (2 to 4 clk periods after edge 40).
+    # A command formed at -1000 ns whose frame falls at the link edge at 0 ns is
+    # counted at a set edge up to 17 ns after that edge (first or second clk edge),
+    # maybe up to 25.5 ns (third, metastable), never later. The set edge lies within
+    # 17 ns (2 to 4 clk periods after edge 40).
     model = Model(4)
     assert (model.count_sure, model.count_late) == (17.0, 25.5)
     command = Command([0] * 12, 0, None)
-    command.timing = type('T', (), {'formed': Span(-1200.0, -1000.0)})()
-    command.core_end = Span(model.count_sure, model.count_late)
-    command.fate = 'killed'
+    command.timing = type('T', (), {'formed': Span(-1200.0, -1000.0), 'pins': Span(0.0, 0.0)})()
+    command.fate = 'sent'
     model.commands.append(command)
+    assert (model.core_end(command).lo, model.core_end(command).hi) == (17.0, 25.5)
     assert model.core_holds(Span(-18.7, -1.7)) is True
     assert model.core_holds(Span(-8.0, 9.0)) is True
     assert model.core_holds(Span(1.3, 18.3)) is None
@@ -214,6 +214,38 @@ def test_set_edge_count():
     command.gone = True
     assert model.core_holds(Span(-18.7, -1.7)) is False
 
+    # A command that a set edge empties or cuts off is counted up to that edge
+    lost = Command([0] * 12, 0, None)
+    lost.timing = type('T', (), {'formed': Span(-1200.0, -1000.0), 'pins': Span(30.0, 30.0)})()
+    model.sweep_lost(lost, 'cut', 30.0)
+    model.commands.append(lost)
+    assert model.core_holds(Span(21.3, 38.3)) is True
+    assert model.core_holds(Span(10000.0, 10017.0)) is True
+
+
+def test_beat():
+    # 140 bytes, 6 idle cycles and a stop of 337 periods (338 cycles) take 484 link
+    # cycles. With at least 700 idle cycles after them the step is padded to 1190
+    # cycles, 70 beats of 17.
+    model = Model(4)
+    model.op_beat(0, 17)
+    assert model.out == []
+    model.op_frame([0] * 140)
+    model.op_idle(6)
+    model.op_write(0x01, 1)
+    model.out.append(0x0B << 56 | 337)
+    model.op_beat(700, 17)
+    assert model.out[-1] == (0x02 << 56 | 706)
+
+    # A wait has no fixed length
+    model.op_spi_wait()
+    try:
+        model.op_beat(10, 17)
+    except CaseError:
+        pass
+    else:
+        raise AssertionError('beat across a wait accepted')
+
 
 def test_forming_check():
     # Each step records edge 40, the set edge bounds and the formation bounds, ns after
@@ -273,7 +305,7 @@ def test_period():
 
 TESTS = [test_crc, test_frame_fields, test_table_and_rotate, test_cordic, test_selection_ties,
          test_metric_saturation, test_coast_keeps_tracks, test_traceback_depth, test_window_rules,
-         test_close_into_held_side, test_id, test_set_edge_count, test_forming_check,
+         test_close_into_held_side, test_id, test_set_edge_count, test_beat, test_forming_check,
          test_period]
 
 if __name__ == '__main__':
