Top-bench checks of the op port under pause and of PARAM, folded into the twelve runs of release 1.2. tb/vfu_tb.sv
follows CTRL.pause from the bytes on ring_in and the ring reset, derives the cycles in which the core sees it, and
checks op_ready in every cycle against them; a pause command arms checks of an op in the first cycle that sees
pause, of op_ready in the first cycle after it and of its length, op_ready may stay low after a core reset while the
core sees pause, and an op can be offered at a set cycle from the start or end of a pause. tests/gen_top_cases.py:
the ring run's pause cases expect no op accepted under pause, its mid-frame ring reset checks the short pause that
the cut write causes, PARAM reads 0x1C, pause_port follows a core reset at the end of ring, pause_reset one at the
end of reset_core, and random_a and random_b pause in mid-traffic. The reference model has no ring registers and
no timing, so it needs no change.

--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -31,7 +31,7 @@
     "wait_results": 0x06, "wait_cycles": 0x07, "core_reset": 0x08, "ring_reset": 0x09, "ring": 0x0A,
     "ring_poll": 0x0B, "snapshot": 0x0C, "ready_mode": 0x0D, "sample_mode": 0x0E, "check_stall": 0x0F,
     "check_quiet": 0x10, "rate": 0x11, "figures": 0x12, "ring_raw": 0x13, "wait_op": 0x14, "wait_samples": 0x15,
-    "ring_bytes": 0x16, "port_window": 0x17,
+    "ring_bytes": 0x16, "port_window": 0x17, "pause_check": 0x18,
 }
 
 FLAG_RESULT = 1 << 0
@@ -43,6 +43,7 @@
 FLAG_WINDOW_END = 1 << 6
 FLAG_ANCHOR = 1 << 7
 FLAG_AFTER = 1 << 8
+FLAG_AT_PAUSE = 1 << 9
 
 READY_HIGH = 0
 READY_RANDOM = 1
@@ -57,6 +58,11 @@
 ID, PARAM, CTRL, STATUS = 0x00, 0x01, 0x02, 0x03
 OPS_LO, OPS_HI, BEATS_LO, BEATS_HI, ERRORS = 0x04, 0x05, 0x06, 0x07, 0x08
 
+METAL_REVISION = 1
+
+# cycles of clk in which the core sees a pause of one ring_clk cycle: 10 ns at 943 ps
+ONE_RING_CYCLE_PAUSE = 11
+
 
 
 def entries_of_package():
@@ -69,6 +75,9 @@
 
 E = entries_of_package()
 
+# PARAM holds the metal revision in bits 7:4 and E in bits 3:0
+PARAM_VALUE = (METAL_REVISION << 4) | E
+
 # barrier before an op whose latency is checked exactly: the last of E - 1 loads and every write-back have landed
 SETTLE = 16 + 8 * E + 8
 
@@ -226,8 +235,20 @@
         self.command("case", int.from_bytes(text.rjust(15, b"\0"), "big"))
 
     def op(self, word, pace=0, exact=False, bound=False, figure=False, start=False, end=False, anchor=False,
-           after=None):
-        """after: the op's first result beat is due exactly this many cycles after the last anchor op's acceptance."""
+           after=None, at_pause=None, at_fall=None):
+        """after: the op's first result beat is due exactly this many cycles after the last anchor op's acceptance.
+        at_pause (at_fall): the op is offered first in the cycle at this offset, -1 or more, from the next cycle
+        in which the core starts (stops) seeing pause."""
+        if at_pause is not None or at_fall is not None:
+            if after is not None or (at_pause is not None and at_fall is not None):
+                raise ValueError("an op has one of after, at_pause and at_fall")
+            offset = at_pause if at_fall is None else at_fall
+            if not -1 <= offset < 255:
+                raise ValueError("a pause offset lies from -1 to 254")
+            after = (offset + 1) | (0x100 if at_fall is not None else 0)
+            flag_after = FLAG_AT_PAUSE
+        else:
+            flag_after = FLAG_AFTER if after is not None else 0
         flags = 0
         if model.illegal(word, E):
             flags |= FLAG_ILLEGAL
@@ -239,7 +260,7 @@
         flags |= FLAG_WINDOW_START if start else 0
         flags |= FLAG_WINDOW_END if end else 0
         flags |= FLAG_ANCHOR if anchor else 0
-        flags |= FLAG_AFTER if after is not None else 0
+        flags |= flag_after
         self.segment.ops.append(word)
         self.command("op", word | (min(pace, NONE16) << 48) | (flags << 64) | ((after or 0) << 80))
         self.queued += 1
@@ -344,6 +365,13 @@
     def ring_reset(self, low, mid_frame=True, first_cycle=True, offset=0):
         self.command("ring_reset", low | (int(mid_frame) << 16) | (int(first_cycle) << 17) | (offset << 18))
 
+    def pause_check(self, first=None, rise=False, most=0):
+        """Checks of the next pause: first True (False) wants an op (no op) accepted in the first cycle in which the
+        core sees it; rise wants op_ready high in the first cycle after the core stops seeing it; most bounds the
+        cycles in which the core sees it."""
+        code = 0 if first is None else (1 if first else 2)
+        self.command("pause_check", code | (int(rise) << 2) | (most << 8))
+
     def core_reset(self, low):
         self.commands.append(("core_reset", len(self.segments), low))
         self.segments.append(Segment(self.rng))
@@ -483,7 +511,7 @@
             return self.pause
         if STATUS <= address <= ERRORS:
             raise ValueError(f"ring register {address:02x} has no value known to the bench")
-        return {ID: 0x57, PARAM: E}.get(address, 0)
+        return {ID: 0x57, PARAM: PARAM_VALUE}.get(address, 0)
 
     def step(self, byte):
         state = self.state
@@ -1031,7 +1059,7 @@
     run.loadc(0, random_coefs(rng, 256))
     preload(run)
     simple_stream(run, 16, 0, 24, shift=17)
-    for address, value in ((ID, 0x57), (PARAM, E), (CTRL, 0x00), (STATUS, 0x02), (OPS_LO, 0), (OPS_HI, 0),
+    for address, value in ((ID, 0x57), (PARAM, PARAM_VALUE), (CTRL, 0x00), (STATUS, 0x02), (OPS_LO, 0), (OPS_HI, 0),
                            (BEATS_LO, 0), (BEATS_HI, 0), (ERRORS, 0), (0x09, 0), (0x0F, 0), (0x3F, 0), (0x7F, 0),
                            (0x80, 0), (0xFF, 0)):
         run.ring_read(address, value)
@@ -1071,9 +1099,10 @@
     run.ring_write(CTRL, 0xFD)
     run.ring_read(CTRL, 0x01)
     run.ring_poll(STATUS, 0x01, 0x01)
+    # the core already sees pause when the ops are offered, so none is accepted
     held = run.ops_in_segment()
     simple_stream(run, 16, 24, 6, shift=17)
-    run.check_stall(300, expected=held + 2, quiet=True)
+    run.check_stall(300, expected=held, quiet=True)
     run.ring_read(STATUS, 0x03)
     run.ring_write(CTRL, 0x00)
     run.ring_poll(STATUS, 0x00, 0x01)
@@ -1098,9 +1127,11 @@
     run.snapshot(0x02)
 
     run.case("ring reset")
-    # a ring reset in mid-traffic leaves the core running
+    # a ring reset in mid-traffic leaves the core running. It cuts a write of CTRL.pause whose data byte the node
+    # still takes, so the core sees pause for one ring_clk cycle and the op port closes for as many core cycles.
     simple_stream(run, 16, 40, 12, shift=17)
     run.wait_cycles(60)
+    run.pause_check(rise=True, most=ONE_RING_CYCLE_PAUSE)
     run.ring_reset(6, mid_frame=True, first_cycle=True)
     run.ring_read(CTRL, 0x00)
     run.ring_read(ID, 0x57)
@@ -1110,7 +1141,8 @@
     run.ring_poll(STATUS, 0x01, 0x01)
     held = run.ops_in_segment()
     simple_stream(run, 16, 52, 6, shift=17)
-    run.check_stall(200, expected=held + 2, quiet=True)
+    run.check_stall(200, expected=held, quiet=True)
+    run.pause_check(rise=True)
     run.ring_reset(3, mid_frame=False, first_cycle=True)
     run.ring_read(CTRL, 0x00)
     run.wait_results()
@@ -1126,6 +1158,10 @@
     # filler beats after a core reset
     run.restart()
     filler_errors(run)
+
+    # the op port under pause, after a core reset
+    run.restart()
+    pause_port(run)
     return run
 
 
@@ -1177,6 +1213,10 @@
     # filler beats after a core reset
     run.restart()
     filler_reset(run)
+
+    # core resets while the core sees pause
+    run.restart()
+    pause_reset(run)
     return run
 
 
@@ -1294,8 +1334,17 @@
     swaps = 0
     fresh = E
     kept = 0
+    pause_at = ops_wanted // 2
+    pause_end = None
     run.case("random")
     while kept < ops_wanted:
+        if pause_at is not None and kept >= pause_at:
+            pause_at = None
+            pause_end = kept + 8
+            pause_traffic_start(run)
+        if pause_end is not None and kept >= pause_end:
+            pause_end = None
+            pause_traffic_end(run)
         choice = rng.random()
         lo = swaps * half
         if choice < 0.04:
@@ -1373,7 +1422,12 @@
         run.op(word, rng.choice((0, 1, 3)))
         kept += 1
         if rng.random() < 0.03:
+            if pause_end is not None:
+                pause_end = None
+                pause_traffic_end(run)
             run.wait_results(rng.randrange(40))
+    if pause_end is not None:
+        pause_traffic_end(run)
     for tag in range(9, 16):
         run.segment.inserts.setdefault(rng.randrange(E, max(E + 1, supplied)), []).append((tag, rng.getrandbits(128)))
     # a generator of their own keeps the tile order of every burst
@@ -1391,6 +1445,116 @@
     return (FILLER, rng.getrandbits(128))
 
 
+def pause_traffic_start(run):
+    """A pause in random traffic once every result so far is taken: the ops queued next are offered while the core
+    sees it and wait at the closed op port, behind any op still in the op buffer."""
+    run.wait_results()
+    run.case("random pause")
+    run.ring_write(CTRL, 0x01)
+    run.ring_poll(STATUS, 0x01, 0x01)
+
+
+def pause_traffic_end(run):
+    run.wait_cycles(40)
+    run.ring_write(CTRL, 0x00)
+    run.case("random")
+
+
+def pause_port(run):
+    rng = run.reseed(31)
+    run.case("pause_port")
+    run.loadc(0, random_coefs(rng, 256))
+    preload(run)
+
+    # the MOVE returns once the LOADC and the preload are done, so the ops below meet no hold but pause
+    run.op(model.encode_move(E - 1), 1)
+    run.wait_results(SETTLE)
+
+    # op_valid held high through the pause. T = 1 FIRs, a draining one every eighth, issue one per cycle, so one op
+    # waits in the op buffer when the core first sees pause and exactly one more is accepted in that cycle; the
+    # snapshot counts both in OPS while they wait
+    run.case("pause traffic")
+    for index in range(200):
+        run.op(fir(model.FIRU, 1, index % E, drain=index % 8 == 0, shift=15, cbase=rng.randrange(256)))
+    run.wait_op(run.queued - 180)
+    run.pause_check(first=True, rise=True)
+    run.ring_write(CTRL, 0x01)
+    run.ring_poll(STATUS, 0x01, 0x01)
+    run.wait_cycles(100)
+    run.snapshot(0x03)
+    run.ring_read(PARAM, PARAM_VALUE)
+    run.ring_write(CTRL, 0x00)
+    run.wait_results()
+    simple_stream(run, 16, 0, 12, shift=17, pace=1)
+    run.wait_results()
+
+    # the first of three ops offered in the cycle before the core sees pause, in that cycle and in the one after:
+    # two, one and no op are accepted, and none issues until the pause ends
+    run.case("pause edges")
+    for offset, accepted in ((-1, 2), (0, 1), (1, 0)):
+        held = run.ops_in_segment()
+        run.op(fir(model.FIRU, 8, (offset + 1) % E, shift=15, cbase=rng.randrange(256)), at_pause=offset)
+        run.op(model.encode_move(offset + 4))
+        run.op(fir(model.FIRD, 16, offset + 8, shift=16, cbase=rng.randrange(256)))
+        run.pause_check(first=offset <= 0, rise=True)
+        run.ring_write(CTRL, 0x01)
+        run.check_stall(40, expected=held + accepted, quiet=True)
+        run.ring_write(CTRL, 0x00)
+        run.wait_results()
+
+    # an op offered first in the last cycle in which the core sees pause, in the first one in which it does not, and
+    # in the one after: each is accepted in that one after
+    run.case("pause falls")
+    for offset in (-1, 0, 1):
+        run.ring_write(CTRL, 0x01)
+        run.ring_poll(STATUS, 0x01, 0x01)
+        run.op(fir(model.FIRD, 24, offset + 6, shift=16, cbase=rng.randrange(256)), at_fall=offset)
+        run.op(model.encode_move(offset + 2))
+        run.pause_check(rise=True)
+        run.ring_write(CTRL, 0x00)
+        run.wait_results()
+    run.snapshot(0x02)
+
+
+def pause_reset(run):
+    rng = run.reseed(32)
+    run.case("pause_reset")
+    run.loadc(0, random_coefs(rng, 256))
+    preload(run)
+
+    # a one-cycle core reset while the core sees pause, with ops waiting in the op buffer and results in flight; the
+    # ops offered from the first cycle after it wait until the pause ends, beyond the 24 cycles of a plain reset
+    run.case("paused 1")
+    simple_stream(run, 16, 0, 12, shift=17, pace=1)
+    run.wait_accepted()
+    run.ring_write(CTRL, 0x01)
+    run.ring_poll(STATUS, 0x01, 0x01)
+    run.core_reset(1)
+    run.case("after pause 1")
+    preload(run)
+    simple_stream(run, 16, 0, 8, shift=17, pace=1)
+    run.wait_cycles(80)
+    run.ring_read(STATUS, 0x03)
+    run.pause_check(rise=True)
+    run.ring_write(CTRL, 0x00)
+    run.wait_results()
+    run.snapshot(0x02)
+
+    # a long reset in which the pause ends: the ports open as after any reset
+    run.case("paused 300")
+    simple_stream(run, 16, 8, 12, shift=17, pace=1)
+    run.wait_accepted()
+    run.ring_write(CTRL, 0x01)
+    run.ring_poll(STATUS, 0x01, 0x01)
+    run.core_reset(300)
+    run.ring_write(CTRL, 0x00)
+    run.case("after pause 300")
+    preload(run)
+    simple_stream(run, 16, 0, 8, shift=17, pace=1)
+    run.wait_results()
+    run.snapshot(0x02)
+
+
 def filler_positions(number):
     """Positions in the burst of vector number (0 before tile 0, 8 after tile 7) of its eight fillers. Over
     36 vectors every position gets fillers alone, in pairs, in fours and in a run of eight."""
--- a/tb/vfu_tb.sv
+++ b/tb/vfu_tb.sv
@@ -43,6 +43,7 @@
   localparam logic [7:0] COMMAND_WAIT_SAMPLES = 8'h15;
   localparam logic [7:0] COMMAND_RING_BYTES = 8'h16;
   localparam logic [7:0] COMMAND_PORT_WINDOW = 8'h17;
+  localparam logic [7:0] COMMAND_PAUSE_CHECK = 8'h18;
 
   // op flags
   localparam int FLAG_RESULT = 0;
@@ -54,6 +55,7 @@
   localparam int FLAG_WINDOW_END = 6;
   localparam int FLAG_ANCHOR = 7;
   localparam int FLAG_AFTER = 8;
+  localparam int FLAG_AT_PAUSE = 9;
 
   // res_ready modes
   localparam int READY_HIGH = 0;
@@ -320,19 +322,189 @@
     return total > 255 ? 255 : total;
   endfunction
 
+  // CTRL.pause as the node holds it, followed from the bytes on ring_in. The node takes the byte on ring_in at every
+  // ring_clk edge, except from the third edge after ring_rst_n falls to the second after it rises, where CTRL is 0.
+  logic ctrl_pause = 1'b0;
+  realtime ctrl_pause_time = -1.0;
+  realtime clk_edge_time = -1.0;
+  bit pause_edge_clash = 1'b0;
+
+  initial begin : ctrl_follower
+    int state;
+    bit write;
+    logic [7:0] address;
+    logic [1:0] ring_reset_edges;
+    logic next_pause;
+    state = 0;
+    write = 1'b0;
+    address = 8'h00;
+    ring_reset_edges = 2'b00;
+    forever begin
+      @(posedge ring_clk);
+      next_pause = ctrl_pause;
+      if (!ring_reset_edges[1]) begin
+        state = 0;
+        next_pause = 1'b0;
+      end else begin
+        case (state)
+          // between frames: a header with done clear and hop count 0 is for this node
+          0: begin
+            if (ring_in[7]) begin
+              write = ring_in[6];
+              state = (!ring_in[5] && ring_in[4:0] == 5'd0) ? 3 : 1;
+            end
+          end
+          1: state = 2;
+          3: begin
+            address = ring_in;
+            state = 4;
+          end
+          4: begin
+            if (write && address == RING_CTRL)
+              next_pause = ring_in[0];
+            state = 0;
+          end
+          default: state = 0;
+        endcase
+      end
+      ring_reset_edges = {ring_reset_edges[0], ring_rst_n};
+      if (next_pause !== ctrl_pause) begin
+        ctrl_pause = next_pause;
+        ctrl_pause_time = $realtime;
+        if (clk_edge_time == $realtime)
+          pause_edge_clash = 1'b1;
+      end
+    end
+  end
+
+  // the core sees a change of CTRL.pause from the second rising edge of clk after the ring_clk edge that makes it;
+  // pause_seen[n % 8] tells whether it sees pause in cycle n, the cycle that starts at edge n. Rises and falls are
+  // announced one edge ahead, so that an op can be offered in the cycle before.
+  bit pause_sample = 1'b0;
+  bit pause_seen [8];
+  int pause_clash_edge = -FAR;
+  int pause_rises = 0;
+  int pause_rise_edge = -FAR;
+  int pause_falls = 0;
+  int pause_fall_edge = -FAR;
+  int queue_pause_mark [OP_DEPTH];
+
+  // checks armed for the next pause: an op accepted in its first cycle (1) or none (2), op_ready high in the first
+  // cycle after it, and its length at most so many cycles
+  int pause_first_expected = 0;
+  int pause_first_check = 0;
+  bit pause_rise_expected = 1'b0;
+  bit pause_rise_owed = 1'b0;
+  bit pause_rise_check = 1'b0;
+  int pause_most_expected = 0;
+  int pause_ready_faults = 0;
+
+  function automatic bit pause_seen_in(input int cycle);
+    return cycle >= 0 && pause_seen[cycle % 8];
+  endfunction
+
+  task automatic pause_step(input int now);
+    bit seen;
+    bit accepted;
+    bit sure;
+    int cycles;
+    clk_edge_time = $realtime;
+    if (ctrl_pause_time == $realtime || pause_edge_clash) begin
+      pause_edge_clash = 1'b0;
+      pause_clash_edge = now;
+      $display("note [%s] edge %0d: CTRL.pause changed at a clk edge, so the cycles around it are not checked",
+               case_name, now);
+    end
+    sure = now - pause_clash_edge > 6;
+    seen = pause_sample;
+    pause_sample = ctrl_pause;
+    pause_seen[now % 8] = seen;
+    if (pause_sample && !seen) begin
+      pause_rises++;
+      pause_rise_edge = now + 1;
+    end
+    if (!pause_sample && seen) begin
+      pause_falls++;
+      pause_fall_edge = now + 1;
+    end
+
+    // op_ready in cycle now - 1 is low when the core saw pause in cycle now - 2; one error for each pause
+    if (!powering_up(now) && sure && pause_seen_in(now - 2) && op_ready === 1'b1) begin
+      if (pause_ready_faults == 0)
+        report_error("op_ready high in the cycle after one in which the core saw pause");
+      pause_ready_faults++;
+    end
+
+    // the first cycle that sees pause can still take one op, offered while op_ready is high
+    accepted = op_valid === 1'b1 && op_ready === 1'b1;
+    if (now == pause_rise_edge) begin
+      pause_first_check = pause_first_expected;
+      pause_first_expected = 0;
+    end
+    if (now == pause_rise_edge + 1) begin
+      $display("note [%s] edge %0d: the core sees pause from cycle %0d, in which %0d op was accepted", case_name, now,
+               pause_rise_edge, accepted);
+      if (sure && pause_first_check == 1 && !accepted)
+        report_error("no op accepted in the first cycle in which the core saw pause, expected one");
+      if (sure && pause_first_check == 2 && accepted)
+        report_error("an op accepted in the first cycle in which the core saw pause, expected none");
+      pause_first_check = 0;
+    end
+
+    // op_ready high again in the first cycle after the core stops seeing pause
+    if (now == pause_fall_edge) begin
+      cycles = now - pause_rise_edge;
+      $display("note [%s] edge %0d: the core saw pause in %0d cycles, %0d to %0d, op_ready held low in %0d to %0d",
+               case_name, now, cycles, pause_rise_edge, now - 1, pause_rise_edge + 1, now);
+      if (sure && pause_most_expected > 0 && cycles > pause_most_expected)
+        report_error($sformatf("the core saw pause in %0d cycles, expected at most %0d", cycles, pause_most_expected));
+      pause_rise_check = pause_rise_check || pause_rise_expected || pause_rise_owed;
+      pause_rise_expected = 1'b0;
+      pause_rise_owed = 1'b0;
+      pause_most_expected = 0;
+    end
+    if (now == pause_fall_edge + 2) begin
+      if (pause_ready_faults > 0)
+        $display("note [%s] edge %0d: op_ready was high in %0d cycles after ones in which the core saw pause",
+                 case_name, now, pause_ready_faults);
+      pause_ready_faults = 0;
+      if (sure && pause_rise_check && op_ready !== 1'b1)
+        report_error($sformatf("op_ready low in cycle %0d, the first after the core stopped seeing pause",
+                               pause_fall_edge + 1));
+      pause_rise_check = 1'b0;
+    end
+  endtask
+
+  // an op flagged at_pause is offered first in the cycle at its offset from the next cycle after its queueing in
+  // which the core starts seeing pause, or with bit 8 of its offset field stops seeing it
+  function automatic bit pause_offer_due(input int index, input int now);
+    int offset;
+    if (!queue_flags[index][FLAG_AT_PAUSE])
+      return 1'b1;
+    offset = (queue_after[index] & 32'hff) - 1;
+    if ((queue_after[index] & 32'h100) != 0)
+      return pause_falls > queue_pause_mark[index] && now >= pause_fall_edge + offset;
+    return pause_rises > queue_pause_mark[index] && now >= pause_rise_edge + offset;
+  endfunction
+
   // op driver
   initial begin : op_driver
     int now;
     int generation;
     int last_accept;
     int index;
+    int offered_index;
+    int offered_edge;
     logic previous_ready;
     generation = 0;
     last_accept = -FAR;
+    offered_index = -1;
+    offered_edge = -FAR;
     previous_ready = 1'bx;
     forever begin
       @(posedge clk);
       now = edge_number;
+      pause_step(now);
       if (generation != reset_generation && now >= reset_fall + 4) begin
         generation = reset_generation;
         result_ops_accepted = 0;
@@ -358,6 +530,10 @@
             error_ops_counted++;
           if (queue_flags[queue_head][FLAG_ANCHOR])
             anchor_edge = now;
+          if (queue_flags[queue_head][FLAG_AT_PAUSE])
+            $display("note [%s] op %0d offered from cycle %0d, accepted in cycle %0d; %s", case_name, queue_head,
+                     offered_edge, now - 1, $sformatf("pause last seen from cycle %0d, last unseen from cycle %0d",
+                                                      pause_rise_edge, pause_fall_edge));
           if (queue_flags[queue_head][FLAG_RESULT]) begin
             index = result_ops_accepted;
             result_accept_edge[index] = now;
@@ -373,7 +549,12 @@
         end
       end
 
-      if (queue_head < queue_tail && now + 1 >= last_accept + queue_pace[queue_head]) begin
+      if (queue_head < queue_tail && now + 1 >= last_accept + queue_pace[queue_head]
+          && pause_offer_due(queue_head, now)) begin
+        if (offered_index != queue_head) begin
+          offered_index = queue_head;
+          offered_edge = now;
+        end
         op_valid_next = 1'b1;
         op_data_next = queue_op[queue_head];
       end else begin
@@ -673,7 +854,8 @@
     end
   end
 
-  // both ready outputs must rise within 24 cycles after rst_n rises
+  // both ready outputs must rise within 24 cycles after rst_n rises; op_ready stays low while the core sees pause,
+  // and must then rise in the first cycle after the core stops seeing it
   initial begin : reset_release_monitor
     int now;
     int checked_rise;
@@ -691,6 +873,15 @@
         if (smp_ready === 1'b1)
           sample_seen = 1'b1;
         if (now == reset_rise + 24) begin
+          if (!op_seen && pause_seen_in(now - 2)) begin
+            $display("note [%s] edge %0d: op_ready still low 24 cycles after rst_n rose, since the core sees pause",
+                     case_name, now);
+            if (pause_fall_edge == now || pause_fall_edge == now - 1)
+              pause_rise_check = 1'b1;
+            else
+              pause_rise_owed = 1'b1;
+            op_seen = 1'b1;
+          end
           if (!op_seen || !sample_seen)
             report_error($sformatf("ready outputs not both high within 24 cycles after rst_n rose (op %0d sample %0d)",
                                    op_seen, sample_seen));
@@ -1230,6 +1421,7 @@
           queue_pace[queue_tail] = int'(word[63:48]);
           queue_flags[queue_tail] = word[79:64];
           queue_after[queue_tail] = int'(word[95:80]);
+          queue_pause_mark[queue_tail] = word[88] ? pause_falls : pause_rises;
           queue_tail++;
         end
         COMMAND_WAIT_ACCEPTED:
@@ -1302,6 +1494,11 @@
                    figure_ops, worst_latency_over_taps);
           $display("FIGURE latency_over_taps %0d", worst_latency_over_taps);
         end
+        COMMAND_PAUSE_CHECK: begin
+          pause_first_expected = int'(word[1:0]);
+          pause_rise_expected = word[2];
+          pause_most_expected = int'(word[15:8]);
+        end
         COMMAND_END:
           break;
         default:
