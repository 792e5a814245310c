diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -66,10 +66,12 @@
 ``workload``    96        0       358 us    32 channels at 5 us frames, three frames that close
                                             all 32 windows, each after BURST_MARK 32
 ``spi``         8         0       658 us    First write and read right after rst_n at 50 ns cs
-                                            to sclk, every register written and read back,
-                                            reserved and read-only addresses, both gain banks,
-                                            W1C, irq with its mask, CRC_ERROR, EPOCH_GAP,
-                                            MBIST_REFUSED, writes in test mode on clk
+                                            to sclk, ID (0x42540114: revision 1.1,
+                                            SURVIVORS = 4), every register written and
+                                            read back, reserved and read-only addresses, both
+                                            gain banks, W1C, irq with its mask, CRC_ERROR,
+                                            EPOCH_GAP, MBIST_REFUSED, writes in test mode on
+                                            clk
 ``errors``      382       0       1.08 ms   Close bit at count 19 and at 21, bad CRC, short and
                                             long frames, skipped epochs (N <= 20), gaps across
                                             one and across two window ends, repeated epoch,
@@ -91,11 +93,19 @@
                                             falling in each link cycle of a frame and of its
                                             END record's crossing, rst_n while LINK_RESET is
                                             set, rst_n during a write
-``reset_link``  352       0       5.84 ms   LINK_RESET rising in mid-frame, epoch count resumed
+``reset_link``  362       0       12.5 ms   LINK_RESET rising in mid-frame, epoch count resumed
                                             by number, LINK_RESET of minimum length. LINK_RESET
                                             reaching the link in each link cycle from before a
                                             frame to after its END record has crossed, and in
-                                            each link cycle of a command on cmd_out
+                                            each link cycle of a command on cmd_out.
+                                            COMMAND_DROPPED at the set edge (revision 1.1):
+                                            none, one, three, four and five commands waiting,
+                                            one command swept across its move to the output
+                                            register, clears just before and just after, a
+                                            second write of 1, a write of 0 and a cut write
+                                            with commands waiting, rst_n before edge 40, irq.
+                                            The set edge swept in 8 ns steps across the
+                                            formation of one command, each step after rst_n
 ``reset_spi``   96        0       1.06 ms   Writes with spi_cs_n rising 0 ns after edge 40 in
                                             traffic, each read back and used by later windows.
                                             Writes and reads cut at each edge, each followed
@@ -116,6 +126,10 @@
 drop races the release of its side. Every such window is coasted for another
 reason, so the mask never hides a difference in phase or frequency.
 
+The Masked column counts commands. Reads are masked too: in ``reset_link`` four
+STATUS reads mask bit 6 (COMMAND_DROPPED), those of the command sweep at offsets 0
+and 1 and of the one-command sweep at offsets -1 and 0 (section 4).
+
 4. Limits
 =========
 
@@ -150,9 +164,97 @@
 restart (two synchronizer stages, the FIFO read register and the serializer). The
 interface specification does not give that latency.
 
+The set edge of LINK_RESET (revision 1.1) sets COMMAND_DROPPED when the core
+clock domain still counts a command. The model counts a command from the cycle
+after its formation (``cmd_builder`` holds it, also when the FIFO takes it at the
+set edge) until the FIFO's read pointer, moved by the link edge that takes the
+command into the output register, has crossed to ``clk``: certainly at a set edge
+up to 2 ``clk`` periods after that link edge, maybe (metastable first stage) up to
+3, never later. The set edge lies 2 to 4 ``clk`` periods after edge 40, a span of
+17 ns, so it is never certainly within 2 periods after the move. The outcome is
+certain only where the set edge certainly comes before the move or more than 3
+periods after it. Elsewhere bit 6 is masked in the STATUS reads that follow until
+a clear: with edge 40 4.3 ns after a rising link edge, as in the command sweep,
+that is two link offsets for each command that the link side takes. An irq check
+that depends on it is rejected. For that reason the crossing delay itself (still
+counted at the second ``clk`` edge, no longer at the fourth) is not checked by any
+case: a design that compared the write pointer with the unsynchronized read
+pointer would pass.
+
+Outside the command sweep the model's bounds on a command's path are microseconds
+wide. There a set edge that may meet a command anywhere between its formation and
+its last byte at the pins is rejected already (LINK_RESET races the command), so
+the new cause is found to be certainly absent. With the FIFO full and the link clock stopped,
+``cmd_builder`` holds the fifth command (case ``reset_link``, section ``five``), but
+the FIFO term sets the bit as well. Revision 1.0 also sets the bit there: the
+command is discarded after the set edge, while LINK_RESET is set (interface
+specification, section 4.2). Section ``four``,
+with the FIFO full and ``cmd_builder`` empty, tells the revisions apart. At most
+five commands wait in a sweep step (``CMD_WAIT_MOST``): a sixth would hold back
+the lane, which the model's formation bounds do not follow.
+
+A command that only ``cmd_builder`` holds, with the FIFO empty, exists for the one
+cycle in which the FIFO takes it. The forming sweep in ``reset_link`` puts the set
+edge there without knowing when that cycle comes. Each of its 465 steps starts with
+``rst_n`` and sends the same frame, which closes one window, and the link clock is
+stopped from the frame until after the set edge. COMMAND_DROPPED is then certain
+wherever the set edge falls, since the command waits in the FIFO, is held by
+``cmd_builder`` or is formed while LINK_RESET is set. Edge 40 moves by 8 ns from
+step to step, less than one ``clk`` period, across the model's bounds on the
+formation (1.75 to 5.44 us after the frame's last byte, 434 ``clk`` periods) and 3
+periods beyond, so the set edge takes every ``clk`` edge from before the FIFO's
+take edge of the earliest formation to after that of the latest. The model checks
+this (``forming_check``). Every step lasts a whole number of 340 ns (40 ``clk``
+periods), so each frame meets ``clk`` in the same phase, and the command forms at
+the same ``clk`` edge after its frame in every step. One step therefore puts the
+set edge at the take edge, where only the ``cmd_builder`` term sets the bit. This
+rests on the lane's timing depending only on its state after ``rst_n`` and on the
+phase of its inputs, which the specifications do not state.
+
+No case tells whether a design takes a CONTROL write of 1 while LINK_RESET is set
+as another set edge, and no input can. A command that ``cmd_builder`` holds then is
+discarded with COMMAND_DROPPED in the same cycle. The FIFO is empty, because
+LINK_RESET holds its core side, except in test mode, where it may keep the words
+that it held at the set edge. That set edge has then set the bit already, and no
+STATUS write can clear it before a second write of 1, since the SPI edge count
+restarts only while ``spi_cs_n`` is high outside test mode, and leaving test mode
+with LINK_RESET set empties the FIFO.
+
+A write of 1 to STATUS bit 6 can never take effect at the set edge, because it is
+an SPI write of its own and two SPI writes are at least one transfer apart
+(interface specification, section 4.1). The cases clear the bit in the transfer
+just before and just after the CONTROL write. The set-wins rule for bit 6 applies
+only to its other cause, and is not covered, like the other set-wins.
+
 5. Changes
 ==========
 
+Revision 1.1 (metal ECO). ID reads ``0x42540110 + SURVIVORS``: bits 7:4 carry the
+metal revision (``METAL_REVISION`` in ``registers.py``). The set edge of a CONTROL
+write that raises LINK_RESET sets COMMAND_DROPPED when the core clock domain counts
+a command (``Model.core_holds``). A write of 1 while LINK_RESET is set and any write
+of 0 have no set edge. Commands record, where the command sweep knows it, the time
+from which the core no longer counts them (``core_end``), and a command emptied by
+a set edge or by ``rst_n`` is no longer counted (``gone``).
+
+The command sweep's step (``link_reset_on_command``) takes offsets -4 to 12 and
+frames that close 1 to 5 windows. The first command is lost in the FIFO or the
+output register at offsets -4 to 0. Every later command moves into the output
+register no earlier than the first byte of the command before it. Its ``transfer``
+argument also makes the write one of 0 while LINK_RESET is clear (``write0``), or a
+write of 1 cut by ``spi_cs_n`` after edge 39 (``cut``). Neither has an effect: the
+commands wait in the FIFO and ``cmd_builder`` at the time where the write would
+take effect (offsets -12 to -3), and then all leave whole, each at most 14 link
+cycles after the one before.
+
+The forming sweep's step (``link_reset_on_forming``) follows ``rst_n``. It takes
+the gap of the write that sets LINK_RESET, the link clock periods of the stop and
+the idle cycles after the STATUS read, and raises ``CaseError`` unless the bit is
+certainly set at that read. The command is lost in every step. ``forming_bounds``
+gives the model's bounds on the formation for the case builder, and
+``forming_check`` checks that the steps cover them. The testbench is unchanged.
+
+
 The stimulus has one opcode more than the first case format: ``0x0D SPI_CUT``
 with the address in bits 38:32, the data in bits 31:0, the number of
 ``spi_sclk`` edges in bits 47:40 (at most 39 for a write and 40 for a read) and
diff -ruN a/model/baryte_model.py b/model/baryte_model.py
--- a/model/baryte_model.py
+++ b/model/baryte_model.py
@@ -88,6 +88,20 @@
 # builder, traceback and every kept set
 STOP_BACKLOG = 12
 
+# Commands that wait with the link clock stopped without holding back the lane:
+# the command FIFO's 4 words on its core side and the one held by cmd_builder
+CMD_FIFO_WORDS = 4
+CMD_WAIT_MOST  = CMD_FIFO_WORDS + 1
+
+# The FIFO's read pointer reaches clk through two flip-flops. A command that the
+# link side moves into its output register at a link edge is still counted by the
+# core clock domain at the first and second rising clk edges after that edge, and
+# at the third when the first stage goes metastable (interface specification,
+# section 4.1): certainly at a clk edge up to 2 periods after the link edge, and
+# certainly not at one more than 3 periods after it.
+COUNT_SURE_NS  = 2 * CLK_NS
+COUNT_LATE_NS  = 3 * CLK_NS
+
 
 def survivors_from_package(path=None):
     path = path or os.path.join(ROOT, 'rtl', 'baryte_pkg.sv')
@@ -117,6 +131,11 @@
         self.fate = None
         self.logged = False
 
+        # The time from which the core clock domain no longer counts the command,
+        # when known better than from its pins, and whether a reset has emptied it
+        self.core_end = None
+        self.gone = False
+
 
 class SpiAction:
     def __init__(self, kind, addr, data, span):
@@ -148,6 +167,7 @@
         self.out = []
         self.waited = 0
         self.elapsed = 0.0
+        self.forming = []
 
     # =========================================================================
     # Stimulus
@@ -204,17 +224,34 @@
         self.now += (periods + 1) * LINK_NS
         self.out.append(word(OP_CLK_STOP, periods))
 
-    def op_link_reset_on_command(self, data, offset, gap):
+    def op_link_reset_on_command(self, data, offset, gap, transfer='set'):
         """One step of the LINK_RESET sweep across a command on cmd_out. The write that
         sets LINK_RESET is issued first, with spi_cs_n falling 'gap' ns before edge 1.
         The frame follows, and its closes form commands while the link clock is stopped
         after it. The clock restarts so that the first command's byte 'offset' is
         launched in the link cycle in which LINK_RESET lands. Offsets 1 to 11 cut the
         command after that many bytes. At offset 0 its first byte is cut before the
-        bench samples it, and at -1 it is lost in the FIFO. Offset 12 lets it finish.
-        Every later command of the frame is lost in the FIFO."""
-        if not -1 <= offset <= 12:
-            raise CaseError('sweep offset outside -1 to 12')
+        bench samples it, and at -1 to -4 it is lost in the FIFO or the output register.
+        Offset 12 lets it finish. Every later command of the frame is lost in the FIFO
+        or the output register.
+
+        The frame may close 1 to 5 windows, as many as the FIFO and cmd_builder hold
+        while the link clock is stopped. The set edge sets COMMAND_DROPPED (revision
+        1.1) when the core clock domain still counts one of them (see core_holds), so
+        the model records for each command the link edge at which the link side moves
+        it into the FIFO's output register: the first one a link period before its
+        first byte, the second at the first byte of the first one, and every later one
+        not before the first byte of the command before it.
+
+        'transfer' 'write0' makes the write one of 0 while LINK_RESET is clear, and
+        'cut' makes it a write of 1 cut after edge 39. Neither has an effect: the
+        commands wait in the FIFO and cmd_builder at the time where the write would
+        take effect, and then all leave whole. 'offset' is then at most -3."""
+        if transfer not in ('set', 'write0', 'cut'):
+            raise CaseError(f'sweep transfer {transfer} unknown')
+        lowest, highest = (-4, 12) if transfer == 'set' else (-12, -3)
+        if not lowest <= offset <= highest:
+            raise CaseError(f'sweep offset outside {lowest} to {highest}')
         if self.pending or self.spi_free.hi > self.now:
             raise CaseError('sweep step while the SPI thread may be busy')
         if self.regs.link_reset:
@@ -226,8 +263,14 @@
         issue = self.now
         previous_gap = self.cs_gap
         self.op_cs_gap(gap)
-        self.op_write(ADDR_CONTROL, 1, exact=True)
-        land = self.pending[-1].land
+        if transfer == 'cut':
+            # The instant where the write would have taken effect at its edge 40
+            self.op_cut(ADDR_CONTROL, 1, 39)
+            last = issue + SPI_OFFSET + gap + 39 * SCLK_NS
+            land = self.timeline.span(last + LINK_HOLD_EARLY, last + LINK_HOLD_LATE)
+        else:
+            self.op_write(ADDR_CONTROL, 1 if transfer == 'set' else 0, exact=True)
+            land = self.pending[-1].land
         self.op_cs_gap(previous_gap)
 
         # Link cycle of the landing, rising edges at 10 ns past each model step
@@ -240,6 +283,8 @@
         formed = self.commands[count:]
         if not formed:
             raise CaseError('sweep frame closes no window')
+        if len(formed) > CMD_WAIT_MOST:
+            raise CaseError('sweep frame closes more windows than the command path holds')
         self.op_idle(SWEEP_STOP_LEAD)
 
         # The clock stops after the next falling edge, and its first rising edge
@@ -256,6 +301,29 @@
                 raise CaseError('a sweep command may leave before the link clock stops')
             if not timing.formed.hi + 4 * CLK_NS < restart:
                 raise CaseError('a sweep command may be formed after the link clock restarts')
+            if not timing.formed.hi < land.lo:
+                raise CaseError('a sweep command may be formed after the write takes effect')
+
+        # Link edges that move each command into the output register
+        for number, command in enumerate(formed):
+            if number == 0:
+                move = (first - LINK_NS, first - LINK_NS)
+            else:
+                move = (first + (COMMAND_BYTES + 1) * LINK_NS * (number - 1),
+                        first + (COMMAND_BYTES + 2) * LINK_NS * (number - 1))
+            command.core_end = self.timeline.span(move[0] + COUNT_SURE_NS, move[1] + COUNT_LATE_NS)
+
+        if transfer != 'set':
+            if not land.hi < formed[0].core_end.lo - COUNT_SURE_NS:
+                raise CaseError('a waiting command may leave before the write would take effect')
+            for number, command in enumerate(formed):
+                pins = command.timing.pins
+                command.fate = 'sent'
+                pins.lo = first + (COMMAND_BYTES + (COMMAND_BYTES + 1) * number) * LINK_NS
+                pins.hi = first + (COMMAND_BYTES + (COMMAND_BYTES + 2) * number) * LINK_NS
+            self.out.append(word(OP_CLK_STOP, periods))
+            self.now = restart
+            return
 
         for number, command in enumerate(formed):
             pins = command.timing.pins
@@ -274,6 +342,94 @@
         self.out.append(word(OP_CLK_STOP, periods))
         self.now = restart
 
+    def op_link_reset_on_forming(self, data, gap, periods, tail):
+        """One step of the LINK_RESET sweep across the formation of a command. The step
+        follows rst_n, so that the lane is idle and every step starts from the same
+        state. The write that sets LINK_RESET is issued first, with spi_cs_n falling
+        'gap' ns before edge 1, and the frame follows and closes one window. The link
+        clock stops after the frame's END record is written and restarts 'periods'
+        periods later, after the set edge and the formation. A STATUS read follows the
+        restart, then 'tail' idle link cycles, by which the read has ended.
+
+        COMMAND_DROPPED is set wherever the set edge falls (interface specification,
+        section 4.1). A command formed before it waits in the FIFO, one that the FIFO
+        takes at the set edge is held by cmd_builder, and one formed later is discarded
+        while LINK_RESET is set. The command is lost in every case. The step records
+        edge 40, the set edge and the formation against the frame for forming_check."""
+        if self.pending or self.spi_free.hi > self.now:
+            raise CaseError('forming step while the SPI thread may be busy')
+        if self.regs.link_reset:
+            raise CaseError('forming step while LINK_RESET is set')
+        if self.lane.windows:
+            raise CaseError('forming step while the lane may hold a window')
+
+        previous_gap = self.cs_gap
+        self.op_cs_gap(gap)
+        self.op_write(ADDR_CONTROL, 1, exact=True)
+        write = self.pending[-1]
+        land = write.land
+        self.op_cs_gap(previous_gap)
+
+        start = self.now
+        count = len(self.commands)
+        self.op_frame(data)
+        last = start + (len(data) - 1) * LINK_NS
+        if len(self.commands) != count + 1:
+            raise CaseError('forming step frame must close exactly one window')
+        command = self.commands[-1]
+        formed = command.timing.formed
+        self.op_idle(SWEEP_STOP_LEAD)
+
+        stop = self.now + LINK_NS
+        restart = stop + periods * LINK_NS
+
+        # Set at the set edge or, for a command formed at or after it, at the edge after
+        # the formation
+        event = self.timeline.span(min(land.lo, formed.lo + CLK_NS), max(land.hi, formed.hi + CLK_NS))
+        if not formed.lo > stop:
+            raise CaseError('the forming step command may leave before the link clock stops')
+        if not event.hi < restart:
+            raise CaseError('the link clock may restart before the forming step is decided')
+        if not self.spi_free.hi <= restart:
+            raise CaseError('the forming step write may outlast the stop')
+        self.regs.event(COMMAND_DROPPED, event)
+        command.fate = 'killed'
+        command.gone = True
+        command.timing.pins.lo = formed.lo
+        command.timing.pins.hi = formed.hi + CLK_NS
+        self.forming.append(tuple(round(value - last, 3) for value in
+                                  (write.edges[1].lo, land.lo, land.hi, formed.lo, formed.hi)))
+        self.out.append(word(OP_CLK_STOP, periods))
+        self.now = restart
+
+        self.op_read(ADDR_STATUS)
+        item = self.out[-1]
+        self.op_idle(tail)
+        if self.spi_free.hi > self.now:
+            raise CaseError('the forming step read may outlast its tail')
+        self.advance(self.now)
+        if self.pending or not item.value >> COMMAND_DROPPED & 1:
+            raise CaseError('COMMAND_DROPPED not certainly set at the forming step read')
+
+    def op_forming_check(self):
+        """Checks the forming steps since the last check. The formation bounds must be
+        the same in every step, edge 40 must move by less than one clk period from step
+        to step, and the set edges must run from at or before the FIFO's take edge of
+        the earliest formation (one clk period after it) to at or after that of the
+        latest. The set edge then meets every take edge that the bounds allow."""
+        steps = sorted(self.forming)
+        self.forming = []
+        bounds = {step[3:] for step in steps}
+        if len(bounds) != 1:
+            raise CaseError('forming steps with different formation bounds')
+        earliest, latest = bounds.pop()
+        if steps[0][2] > earliest + CLK_NS:
+            raise CaseError('forming sweep starts after the earliest take edge')
+        if steps[-1][1] < latest + CLK_NS:
+            raise CaseError('forming sweep ends before the latest take edge')
+        if any(after[0] - before[0] >= CLK_NS for before, after in zip(steps, steps[1:])):
+            raise CaseError('forming sweep steps by a clk period or more')
+
     def op_test_write(self, addr, data):
         """A register write in test mode on clk, timed as the testbench makes it. It
         takes effect like an SPI write whose edge 40 lies within the TEST_EDGE40
@@ -426,6 +582,10 @@
             else:
                 raise CaseError('rst_n may cut a command on the link')
 
+        # rst_n empties the command path, so no command before it counts at a later set edge
+        for command in self.commands:
+            command.gone = True
+
         self.cut_pending = False
         self.regs.reset()
         self.buffer.restart()
@@ -539,6 +699,37 @@
                 if command.fate is None:
                     command.fate = 'dropped' if command.logged else 'sent'
 
+    def core_end(self, command):
+        """Span of the time from which the core clock domain no longer counts a
+        command: 2 clk periods (3 with a metastable first stage) after the link edge
+        that moves it into the FIFO's output register. That edge comes one link period
+        before its first byte is launched, or up to 14 before it while the serializer
+        is busy with the command before."""
+        if command.core_end is not None:
+            return command.core_end
+        pins = command.timing.pins
+        return Span(pins.lo - (2 * COMMAND_BYTES + 2) * LINK_NS + COUNT_SURE_NS,
+                    pins.hi - (COMMAND_BYTES + 1) * LINK_NS + COUNT_LATE_NS)
+
+    def core_holds(self, when):
+        """Whether the core clock domain counts a command in the cycle that ends with
+        the set edge of LINK_RESET, which lies within 'when': True, False or None
+        (unknown). A command is counted from the cycle after cmd_builder forms it
+        (cmd_builder holds it, also when the FIFO takes it at that edge) until the read
+        pointer that shows it moved to the output register has crossed to clk."""
+        unknown = False
+        for command in self.commands:
+            if command.gone or command.logged or command.fate == 'dropped':
+                continue
+            formed = command.timing.formed
+            end = self.core_end(command)
+            if not formed.lo < when.hi or end.hi < when.lo:
+                continue
+            if formed.hi < when.lo and when.hi <= end.lo:
+                return True
+            unknown = True
+        return None if unknown else False
+
     def done_of(self, window):
         command = window.command
         if command.logged:
@@ -566,6 +757,17 @@
             new = data & 1
             if new and not old:
                 self.link_resets.append([action.land, None])
+
+                # Revision 1.1: the set edge sets COMMAND_DROPPED when the core
+                # clock domain still counts a command (interface specification,
+                # section 4.1). A write of 1 to STATUS bit 6 is a transfer of its
+                # own, so it can never meet this event in one cycle.
+                held = self.core_holds(action.land)
+                if held is not False:
+                    self.regs.event(COMMAND_DROPPED, action.land, optional=held is None)
+                for command in self.commands:
+                    if command.fate in ('killed', 'cut'):
+                        command.gone = True
             if old and not new:
                 if self.mbist_end is not None and not self.mbist_end.hi < span.lo:
                     raise CaseError('LINK_RESET cleared during an MBIST run')
@@ -796,3 +998,16 @@
             value = int.from_bytes(bytes(command.data), 'big')
             result.append((command.mask << 96) | (value & command.mask))
         return result
+
+
+def forming_bounds(survivors, data):
+    """Earliest and latest formation of the command of the window that the frame
+    'data' closes right after rst_n, ns after the start of its last byte's cycle"""
+    model = Model(survivors)
+    model.op_reset(16)
+    model.op_idle(3)
+    start = model.now
+    model.op_frame(list(data))
+    formed = model.commands[-1].timing.formed
+    last = start + (len(data) - 1) * LINK_NS
+    return formed.lo - last, formed.hi - last
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,8 +12,9 @@
 
 from baryte_model import Model, survivors_from_package, ROOT
 from baryte_model import LINK_HOLD_EARLY, LINK_HOLD_LATE, END_TAKE_EARLY, END_TAKE_LATE, SPI_START_LATE
-from baryte_model import SPI_OFFSET, FIRST_BYTE_SAMPLE, LINK_RELEASE_LATE
-from timing import LINK_NS, SCLK_NS
+from baryte_model import SPI_OFFSET, FIRST_BYTE_SAMPLE, LINK_RELEASE_LATE, SWEEP_STOP_LEAD
+from baryte_model import CS_RISE_SLOW, CS_HIGH_LONGEST, forming_bounds
+from timing import CLK_NS, LINK_NS, SCLK_NS
 from frames import build_frame, CHANNELS, FRAME_BYTES
 from registers import ADDR_ID, ADDR_CONTROL, ADDR_ACTION, ADDR_STATUS, ADDR_IRQ_MASK
 from registers import ADDR_MBIST, ADDR_FRAMES, ADDR_CLASS_LO, ADDR_CLASS_HI, gain_address
@@ -251,6 +252,8 @@
     case.comment('first')
     case.write(ADDR_IRQ_MASK, 0x2A)
     case.read(ADDR_IRQ_MASK)
+
+    # ID with the metal revision in bits 7:4, 0x42540114 in revision 1.1 at SURVIVORS = 4
     case.read(ADDR_ID)
 
     case.comment('regs')
@@ -702,6 +705,8 @@
     case.spi_wait()
     reset_link_sweep(case)
     reset_command_sweep(case)
+    reset_link_dropped(case)
+    reset_link_forming(case)
     case.finish()
     return case
 
@@ -765,9 +770,12 @@
     before its first byte to the cycle after its last. Channels 11 and 12 close a
     window in the sweep frame, and the link clock stops until both commands wait in
     the command FIFO, so that the restart places the first command's bytes against
-    the landing. The second command is lost in the FIFO. STATUS then shows no
-    COMMAND_DROPPED, and a frame at the earliest cycle after the release closes both
-    windows again."""
+    the landing. The second command is lost in the FIFO or in the output register.
+    In revision 1.1 STATUS then shows COMMAND_DROPPED where the second command is
+    still in the FIFO as seen by the core (offset -1), not where the link side has
+    taken it (offsets 2 to 12), and the bit is masked at offsets 0 and 1, where the
+    set edge may meet the read pointer's crossing. A frame at the earliest cycle
+    after the release closes both windows again."""
     case.comment('cmdcut')
     case.wait_all()
     case.spi_wait()
@@ -789,6 +797,222 @@
         case.spi_wait()
 
 
+# spi_cs_n falls this long before edge 1 of the write in a step of the dropped
+# section whose frame closes three to five windows: the lane needs longer for them
+SWEEP_GAP_LONG = SWEEP_GAP + 300 * int(LINK_NS)
+
+
+def dropped_step(case, mask, offset, gap=SWEEP_GAP, transfer='set'):
+    """A frame that closes a window on each channel of 'mask' while a write, issued
+    before it, waits in the SPI thread. The link clock stops after the frame, so that
+    the commands wait in the command FIFO and cmd_builder, and restarts so that the
+    first command's byte 'offset' is launched in the link cycle in which the write
+    takes effect (see the command sweep)."""
+    data = case.frame_bytes(mask, mask)
+    case.active = mask
+    case.n += 1
+    case.ops.append(('link_reset_on_command', data, offset, gap, transfer))
+    case.spi_wait()
+
+
+def dropped_release(case):
+    """Clears LINK_RESET and waits until the link may take a frame again."""
+    case.write(ADDR_CONTROL, 0)
+    case.spi_wait()
+    case.idle(LINK_RELEASE_LATE)
+
+
+def reset_link_dropped(case):
+    """Revision 1.1 (interface specification, section 4.1): the set edge of LINK_RESET
+    sets COMMAND_DROPPED when the core clock domain still counts a command, held by
+    cmd_builder or in the command FIFO as seen through the read pointer's two clk
+    flip-flops. A command that the link side has moved into its output register, or
+    is sending, does not set it. Every STATUS read expects bit 6 from the model, which
+    masks it where the set edge may meet the read pointer's crossing. IRQ_MASK bit 6
+    is set, so each irq check follows the bit.
+
+    A write of 1 to STATUS bit 6 can never take effect at the set edge: it is an SPI
+    write of its own, and two SPI writes are at least one transfer apart. The clears
+    below are therefore in the transfer just before the CONTROL write and in the one
+    just after it, and the rule that an event wins over a clear in the same cycle is
+    not reached by this cause."""
+    case.comment('dropped')
+    case.wait_all()
+    case.spi_wait()
+    case.write(ADDR_IRQ_MASK, 1 << 6)
+    case.write(ADDR_STATUS, 0x7F)
+    case.spi_wait()
+    case.irq()
+
+    # No command anywhere: the set edge leaves the bit clear. A second write of 1
+    # while LINK_RESET is set has no set edge.
+    case.comment('none')
+    case.write(ADDR_CONTROL, 1)
+    case.read(ADDR_STATUS)
+    case.write(ADDR_CONTROL, 1)
+    case.read(ADDR_STATUS)
+    case.spi_wait()
+    case.irq()
+    dropped_release(case)
+
+    # One command, channel 13, swept across the link edge that moves it into the
+    # output register (a link period before its first byte). At offsets -4 to -2 the
+    # set edge comes before that edge (in the FIFO, bit set), at -1 and 0 it may come
+    # within three clk periods after it (masked), and at 1 and 2 later (in the output
+    # register or being sent, bit clear).
+    case.comment('one')
+    for offset in range(-4, 3):
+        dropped_step(case, 1 << 13, offset)
+        case.read(ADDR_STATUS)
+        case.write(ADDR_STATUS, 1 << 6)
+        case.spi_wait()
+        dropped_release(case)
+
+    # Three commands, channels 14 to 16. At offset 12 the first has been sent whole
+    # and the second waits in the output register, but the third is still in the
+    # FIFO: set. The bit is left set for the next step.
+    case.comment('three')
+    dropped_step(case, 0x7 << 14, 12, gap=SWEEP_GAP_LONG)
+    case.read(ADDR_STATUS)
+    case.spi_wait()
+    case.irq()
+    dropped_release(case)
+
+    # Four commands, channels 17 to 20, fill the FIFO. The bit is cleared in the
+    # transfer just before the CONTROL write and set again at its set edge. Then a
+    # write of 1 while LINK_RESET is set, after a clear: no set edge, the FIFO is
+    # already empty, the bit stays clear.
+    case.comment('four')
+    case.write(ADDR_STATUS, 1 << 6)
+    case.spi_wait()
+    case.irq()
+    dropped_step(case, 0xF << 17, -2, gap=SWEEP_GAP_LONG)
+    case.read(ADDR_STATUS)
+    case.spi_wait()
+    case.irq()
+    case.comment('again')
+    case.write(ADDR_STATUS, 1 << 6)
+    case.write(ADDR_CONTROL, 1)
+    case.read(ADDR_STATUS)
+    case.spi_wait()
+    case.irq()
+    dropped_release(case)
+
+    # Five commands, channels 21 to 25: four in the FIFO and the fifth held by
+    # cmd_builder at the set edge
+    case.comment('five')
+    dropped_step(case, 0x1F << 21, -2, gap=SWEEP_GAP_LONG)
+    case.read(ADDR_STATUS)
+    case.write(ADDR_STATUS, 1 << 6)
+    case.spi_wait()
+    dropped_release(case)
+
+    # Three commands, channels 26 to 28, the first cut after its first byte and the
+    # third still in the FIFO, and the bit cleared in the transfer just after the
+    # CONTROL write
+    case.comment('clear')
+    dropped_step(case, 0x7 << 26, 1, gap=SWEEP_GAP_LONG)
+    case.write(ADDR_STATUS, 1 << 6)
+    case.read(ADDR_STATUS)
+    case.spi_wait()
+    case.irq()
+    dropped_release(case)
+
+    # Two commands wait in the FIFO while a CONTROL write of 0 arrives (no set
+    # edge), and while a write of 1 is cut by spi_cs_n rising after edge 39 (no
+    # effect). Both commands then leave whole.
+    case.comment('write0')
+    dropped_step(case, 0x3 << 28, -4, transfer='write0')
+    case.wait_all()
+    case.read(ADDR_STATUS)
+    case.spi_wait()
+    case.irq()
+    case.write(ADDR_STATUS, 1 << 6)
+    case.spi_wait()
+    case.comment('cut')
+    dropped_step(case, 0x3 << 30, -4, transfer='cut')
+    case.wait_all()
+    case.read(ADDR_CONTROL)
+    case.read(ADDR_STATUS)
+    case.spi_wait()
+    case.irq()
+
+    # rst_n falls between edges 39 and 40 of the write of 1, while the lane holds
+    # the windows of a frame that closes two: the write is lost, the bit stays clear
+    case.comment('rst')
+    pair = 0x3 << 2
+    case.write(ADDR_CONTROL, 1)
+    case.frame(pair, pair)
+    case.idle(194 - FRAME_BYTES)
+    case.reset(16)
+    case.idle(3)
+    case.read(ADDR_CONTROL)
+    case.read(ADDR_STATUS)
+    case.frame(pair, pair)
+    case.wait_all()
+    case.read(ADDR_STATUS)
+    case.spi_wait()
+
+
+# Edge 40 of the write that sets LINK_RESET moves by this much from one step of the
+# forming sweep to the next. It is less than one clk period, so the set edge takes
+# every clk edge in turn.
+FORMING_STEP = 8
+
+# Each step of the forming sweep lasts a whole number of 17 link cycles at the bench
+# (340 ns, 40 clk periods), so that every frame meets clk in the same phase. The
+# bench's RESET entry takes one link cycle more than its count.
+CLOCK_BEAT  = 17
+RESET_EXTRA = 1
+
+
+def reset_link_forming(case):
+    """Revision 1.1 (interface specification, section 4.1): the set edge of LINK_RESET
+    swept across the formation of one command, in steps of less than one clk period.
+    Every step starts with rst_n, so that the lane is idle, and sends the same frame,
+    which closes a window of channel 5. The link clock stops after the frame, so that
+    the command can't leave. The set edge sets COMMAND_DROPPED wherever it falls. A
+    command formed before it waits in the FIFO, one that the FIFO takes at the set edge
+    itself is held by cmd_builder, and one formed later is discarded while LINK_RESET
+    is set. Only the cmd_builder term decides the step whose set edge is the FIFO's
+    take edge.
+
+    The steps cover the model's bounds on the formation. Every step lasts a whole
+    number of clock beats and starts from the same state, so the command forms at the
+    same clk edge after its frame in each, and the set edge reaches its take edge in
+    one of them. The model checks the coverage (forming_check)."""
+    case.comment('forming')
+    case.wait_all()
+    case.spi_wait()
+    channel = 1 << 5
+    data = case.frame_bytes(channel, channel)
+    case.n += 1
+    earliest, latest = forming_bounds(survivors_from_package(), data)
+
+    # Edge 40 against the start of the frame's last byte cycle, the write being issued
+    # at the frame's start. The set edge lies 2 to 4 clk periods after edge 40.
+    offset = SPI_OFFSET + 39 * SCLK_NS - (FRAME_BYTES - 1) * LINK_NS
+    first = math.floor(earliest + CLK_NS - 4 * CLK_NS - offset)
+    final = math.ceil(latest + CLK_NS - 2 * CLK_NS - offset)
+    gaps = list(range(first, final + FORMING_STEP, FORMING_STEP))
+
+    # The clock restarts once the write has ended and the bit is decided, and the read
+    # ends within the tail
+    write_end = gaps[-1] + offset + CS_RISE_SLOW + CS_HIGH_LONGEST
+    decided = max(latest + CLK_NS, gaps[-1] + offset + 4 * CLK_NS)
+    stop = (SWEEP_STOP_LEAD + 2) * LINK_NS
+    periods = math.floor((max(write_end, decided) - stop) / LINK_NS) + 1
+    tail = math.ceil((SPI_CS_LEAD + 40 * SCLK_NS + CS_RISE_SLOW + CS_HIGH_LONGEST) / LINK_NS)
+    length = 16 + RESET_EXTRA + 3 + FRAME_BYTES + SWEEP_STOP_LEAD + periods + 1 + tail
+    tail += -length % CLOCK_BEAT
+
+    for gap in gaps:
+        case.reset(16)
+        case.idle(3)
+        case.ops.append(('link_reset_on_forming', data, gap, periods, tail))
+    case.ops.append(('forming_check',))
+
+
 def case_reset_spi():
     case = Case('reset_spi', 109)
     case.start()
diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py
+++ b/model/registers.py
@@ -4,6 +4,9 @@
 
 ID_BASE        = 0x42540100
 
+# Metal revision in ID bits 7:4: 0 in revision 1.0, 1 in revision 1.1
+METAL_REVISION = 1
+
 ADDR_ID        = 0x00
 ADDR_CONTROL   = 0x01
 ADDR_ACTION    = 0x02
@@ -41,6 +44,11 @@
 ]
 
 
+def id_value(survivors, revision=METAL_REVISION):
+    """ID: bits 31:8 0x425401, bits 7:4 the metal revision, bits 3:0 SURVIVORS."""
+    return ID_BASE | (revision << 4) | survivors
+
+
 def gain_address(cls, g):
     return ADDR_GAIN + 4 * cls + g
 
@@ -179,7 +187,7 @@
         """(value, mask) of a read sampled within the span 'when'. lane_idle and
         shadow_busy are True, False or None (unknown)."""
         if addr == ADDR_ID:
-            return ID_BASE + self.survivors, 0xFFFFFFFF
+            return id_value(self.survivors), 0xFFFFFFFF
         if addr == ADDR_CONTROL:
             return self.control, 0xFFFFFFFF
         if addr == ADDR_IRQ_MASK:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,7 +10,10 @@
 
 from frames import crc16, build_command, build_frame, parse_frame
 from tracker import SINE, sin_cos, rotate, cordic, select_full, normalize, Context
-from tracker import ChannelTrack, WindowBuffer, METRIC_LOW, METRIC_HIGH
+from tracker import ChannelTrack, WindowBuffer, METRIC_LOW, METRIC_HIGH, CaseError
+from registers import Registers, ADDR_ID, id_value
+from timing import Timeline, Span
+from baryte_model import Model, Command, COUNT_SURE_NS, COUNT_LATE_NS
 
 
 def test_crc():
@@ -175,9 +178,79 @@
     assert [(e.channel, e.elapsed, e.coast, e.fresh, e.overrun) for e in closes] == [(1, 1, True, True, True)]
 
 
+def test_id():
+    # Bits 31:8 0x425401, bits 7:4 the metal revision (1 in revision 1.1), bits 3:0 SURVIVORS
+    assert id_value(4) == 0x42540114
+    assert id_value(4, revision=0) == 0x42540104
+    assert id_value(3) == 0x42540113
+    regs = Registers(4, Timeline())
+    assert regs.read(ADDR_ID, Span(0.0, 0.0), True, False) == (0x42540114, 0xFFFFFFFF)
+
+
+def test_set_edge_count():
+    # A command formed at -1000 ns and moved into the output register at the link
+    # edge at 0 ns is counted at a set edge up to 17 ns after that edge (first or
+    # second clk edge), maybe up to 25.5 ns (third, metastable), never later. The set
+    # edge lies within 17 ns (2 to 4 clk periods after edge 40).
+    assert (COUNT_SURE_NS, COUNT_LATE_NS) == (17.0, 25.5)
+    model = Model(4)
+    command = Command([0] * 12, 0, None)
+    command.timing = type('T', (), {'formed': Span(-1200.0, -1000.0)})()
+    command.core_end = Span(COUNT_SURE_NS, COUNT_LATE_NS)
+    command.fate = 'killed'
+    model.commands.append(command)
+    assert model.core_holds(Span(-18.7, -1.7)) is True
+    assert model.core_holds(Span(-8.0, 9.0)) is True
+    assert model.core_holds(Span(1.3, 18.3)) is None
+    assert model.core_holds(Span(21.3, 38.3)) is None
+    assert model.core_holds(Span(25.6, 42.6)) is False
+    assert model.core_holds(Span(-1110.0, -1093.0)) is None
+    assert model.core_holds(Span(-1300.0, -1283.0)) is False
+
+    # A command discarded as it was formed, or emptied by a reset, is not counted
+    command.logged = True
+    assert model.core_holds(Span(-18.7, -1.7)) is False
+    command.logged = False
+    command.gone = True
+    assert model.core_holds(Span(-18.7, -1.7)) is False
+
+
+def test_forming_check():
+    # Each step records edge 40, the set edge bounds and the formation bounds, ns after
+    # the frame's last byte. The FIFO takes the command 1754 ns after it at the earliest
+    # and 1844 ns at the latest, so the set edges must run from at most 1754 ns to at
+    # least 1844 ns, with edge 40 moving by less than one clk period.
+    model = Model(4)
+
+    def sweep(first, last, step, latest=1835.5):
+        model.forming = [(float(edge), edge + 17.0, edge + 34.0, 1745.5, latest)
+                         for edge in range(first, last + 1, step)]
+
+    sweep(1720, 1832, 8)
+    model.op_forming_check()
+
+    # Late start, early end, a step of 9 ns, different formation bounds
+    failing = [(1721, 1832, 8), (1720, 1824, 8), (1720, 1837, 9)]
+    for first, last, step in failing:
+        sweep(first, last, step)
+        try:
+            model.op_forming_check()
+        except CaseError:
+            continue
+        raise AssertionError(f'forming sweep {first} to {last} by {step} accepted')
+    sweep(1720, 1832, 8)
+    model.forming[-1] = model.forming[-1][:4] + (1836.0,)
+    try:
+        model.op_forming_check()
+    except CaseError:
+        pass
+    else:
+        raise AssertionError('forming steps with different bounds accepted')
+
+
 TESTS = [test_crc, test_frame_fields, test_table_and_rotate, test_cordic, test_selection_ties,
          test_metric_saturation, test_coast_keeps_tracks, test_traceback_depth, test_window_rules,
-         test_close_into_held_side]
+         test_close_into_held_side, test_id, test_set_edge_count, test_forming_check]
 
 if __name__ == '__main__':
     failed = 0
