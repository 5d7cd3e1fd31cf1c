--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -31,7 +31,7 @@
     "wait_results": 0x06, "wait_cycles": 0x07, "core_reset": 0x08, "ring_reset": 0x09, "ring": 0x0A,
     "ring_poll": 0x0B, "snapshot": 0x0C, "ready_mode": 0x0D, "sample_mode": 0x0E, "check_stall": 0x0F,
     "check_quiet": 0x10, "rate": 0x11, "figures": 0x12, "ring_raw": 0x13, "wait_op": 0x14, "wait_samples": 0x15,
-    "ring_bytes": 0x16, "port_window": 0x17, "pause_check": 0x18,
+    "ring_bytes": 0x16, "port_window": 0x17, "pause_check": 0x18, "snapshot_reset": 0x19,
 }
 
 FLAG_RESULT = 1 << 0
@@ -50,6 +50,7 @@
 READY_FILL = 2
 READY_LOW = 3
 READY_PATTERN = 4
+READY_STALL = 5
 
 NONE16 = 0xFFFF
 NONE32 = 0xFFFFFFFF
@@ -296,17 +297,18 @@
     def wait_samples(self, count):
         self.command("wait_samples", count)
 
-    def wait_mark(self, name):
-        """Waits until every beat of the segment's stream ahead of the mark has been accepted."""
-        self.commands.append(("wait_beats", len(self.segments) - 1, ("mark", name)))
+    def wait_mark(self, name, limit=0):
+        """Waits until every beat of the segment's stream ahead of the mark has been accepted, for at most limit
+        cycles (0: the bench's own limit)."""
+        self.commands.append(("wait_beats", len(self.segments) - 1, ("mark", name), limit))
 
     def wait_vector(self, number):
         """Waits until every beat ahead of the burst of vector number has been accepted."""
-        self.commands.append(("wait_beats", len(self.segments) - 1, ("vector", number)))
+        self.commands.append(("wait_beats", len(self.segments) - 1, ("vector", number), 0))
 
     def wait_stream(self):
         """Waits until the segment's whole sample stream has been accepted."""
-        self.commands.append(("wait_beats", len(self.segments) - 1, ("end", None)))
+        self.commands.append(("wait_beats", len(self.segments) - 1, ("end", None), 0))
 
     def check_quiet(self, cycles):
         self.command("check_quiet", cycles)
@@ -377,6 +379,13 @@
         self.segments.append(Segment(self.rng))
         self.next_vector = 0
 
+    def snapshot_reset(self, offset, low=2):
+        """A snapshot (CTRL 0x02) and a core reset whose rst_n falls offset ns, a multiple of 0.1, after the ring_clk
+        edge that takes the write; the ring must read the counts from before the reset."""
+        self.commands.append(("snapshot_reset", len(self.segments), low, round(offset * 10)))
+        self.segments.append(Segment(self.rng))
+        self.next_vector = 0
+
     def restart(self, low=2):
         """Ends the segment as the end of a run does, with every op, result and sample beat taken and the result
         port quiet, then starts the next one with a core reset, res_ready high and the sample port free, as a run
@@ -453,6 +462,9 @@
                 program.append((COMMAND["segment"] << 120) | self.segment_fields(item[1]))
             elif kind == "core_reset":
                 program.append((COMMAND["core_reset"] << 120) | self.segment_fields(item[1]) | (item[2] << 80))
+            elif kind == "snapshot_reset":
+                program.append((COMMAND["snapshot_reset"] << 120) | self.segment_fields(item[1]) | (item[2] << 80)
+                               | (item[3] << 96))
             elif kind == "samples":
                 _, number, mode, percent, vector = item
                 if vector is None:
@@ -467,7 +479,7 @@
                 which, key = item[2]
                 count = {"mark": segment.marks.get, "vector": segment.first_beat.get,
                          "end": lambda _: len(segment.stream)}[which](key)
-                program.append((COMMAND["wait_samples"] << 120) | count)
+                program.append((COMMAND["wait_samples"] << 120) | count | (item[3] << 32))
         program.append(COMMAND["end"] << 120)
         lengths = (COMMAND["lengths"] << 120) | (self.cycle_limit << 96) | (len(self.result_words) << 64) \
             | (len(self.sample_words) << 32) | (len(program) + 1)
@@ -1030,9 +1042,49 @@
     for scenario in (filler_burst, filler_loadc, filler_full):
         run.restart()
         scenario(run)
+
+    # SWAPs far ahead of the vectors, each scenario after a core reset
+    run.restart()
+    window_ahead_load(run)
+    run.restart()
+    window_ahead_port(run)
     return run
 
 
+def window_ahead_load(run):
+    """Nine SWAPs put the window 288 vectors ahead of every tile; a FIR that loads vector 288 and a MOVE of its
+    entry wait, with the sample port idle, and return vector 288 once every tile has sent vectors 0 to 288."""
+    run.reseed(41)
+    run.case("window 288")
+    run.samples(limit_vector=0)
+    for _ in range(9):
+        run.op(model.encode_swap(), 1)
+    run.op(fir(model.FIRU, 1, 2, drain=False, lcount=1, lentry=0, lvec=32), 1)
+    run.op(model.encode_move(0), 1)
+    run.check_quiet(300)
+    run.samples()
+    run.wait_results()
+
+
+def window_ahead_port(run):
+    """Fourteen SWAPs, then 40 vectors of tile 0 alone, which lie below the window and are taken at once; then
+    vectors 0 to 448 of every tile, and a FIR that loads vector 448 and a MOVE of its entry."""
+    rng = run.reseed(42)
+    run.case("window 448")
+    run.segment.inserts[-1] = [("mark", "start")] + [(0, random_vector(rng)) for _ in range(40)] + [("mark", "lead")]
+    run.samples(limit_mark="start")
+    for _ in range(14):
+        run.op(model.encode_swap(), 1)
+    run.op(fir(model.FIRU, 1, 2, drain=False, lcount=1, lentry=0, lvec=0), 1)
+    run.op(model.encode_move(0), 1)
+    # the ports open about 25 cycles after the restart's reset
+    run.wait_cycles(80)
+    run.samples(limit_mark="lead")
+    run.wait_mark("lead", limit=200)
+    run.samples()
+    run.wait_results()
+
+
 def illegal_ops(rng):
     words = []
     for opcode in (5, 6, 7):
@@ -1217,9 +1269,29 @@
     # core resets while the core sees pause
     run.restart()
     pause_reset(run)
+
+    # snapshots with a core reset between the acknowledge and the ring's copy
+    run.restart()
+    snapshot_reset(run)
     return run
 
 
+def snapshot_reset(run):
+    """Illegal ops to count, then a snapshot whose core reset lets rst_n fall 0.4 to 28.4 ns after the ring_clk
+    edge that takes the write: the internal reset falls after the core has copied its counters and, up to about
+    26 ns, before the ring copies them."""
+    rng = run.reseed(43)
+    run.case("snapshot reset")
+    words = illegal_ops(rng)
+    for step in range(8):
+        for index in range(20 + 7 * step):
+            run.op(words[index % len(words)], 1)
+        run.wait_accepted()
+        run.wait_cycles(8)
+        run.snapshot_reset(0.4 + 4 * step)
+        run.wait_cycles(40)
+
+
 def run_backpressure():
     run = Run("backpressure", seed=19, cycles=80000)
     rng = run.rng
@@ -1296,6 +1368,28 @@
         run.ready(READY_HIGH)
     run.wait_results()
     run.port_window("even", stop=True, required=True, rated=False)
+
+    # stalls of 1 to 10 cycles in a T = 8 stream, some followed by a second one a few beats later, each pair after a
+    # gap in the stream that empties the buffer: the port must take a beat in every cycle with res_ready high while
+    # a beat is owed
+    run.core_reset(2)
+    run.case("d short stalls")
+    run.wait_samples(8 * 16)
+    stalls = [(1, 0, 0), (2, 0, 0), (3, 0, 0), (4, 0, 0), (1, 9, 3), (10, 7, 2), (1, 1, 1), (3, 9, 1), (2, 2, 10),
+              (5, 3, 4), (6, 12, 1), (8, 2, 8), (1, 30, 1), (2, 5, 2)]
+    period = 12
+    gaps = {period * (k + 1): 48 for k in range(len(stalls))}
+    ops, indexes = filter_stream(run, 8, period * len(stalls) + 8, shift=16, bound=False, gaps=gaps)
+    run.port_window("short", rated=False)
+    for k, (first, beats, second) in enumerate(stalls):
+        run.wait_op(next(i for op, i in zip(ops, indexes) if op.output == period * k + 4))
+        run.ready(READY_STALL, stall=first)
+        if second:
+            run.wait_cycles(first + beats)
+            run.ready(READY_STALL, stall=second)
+    run.wait_results()
+    run.port_window("short", stop=True, required=True, rated=False)
+    run.ready(READY_HIGH)
     return run
 
 
--- a/tb/vfu_tb.sv
+++ b/tb/vfu_tb.sv
@@ -44,6 +44,7 @@
   localparam logic [7:0] COMMAND_RING_BYTES = 8'h16;
   localparam logic [7:0] COMMAND_PORT_WINDOW = 8'h17;
   localparam logic [7:0] COMMAND_PAUSE_CHECK = 8'h18;
+  localparam logic [7:0] COMMAND_SNAPSHOT_RESET = 8'h19;
 
   // op flags
   localparam int FLAG_RESULT = 0;
@@ -63,6 +64,7 @@
   localparam int READY_FILL = 2;
   localparam int READY_LOW = 3;
   localparam int READY_PATTERN = 4;
+  localparam int READY_STALL = 5;
 
   // ring registers
   localparam logic [7:0] RING_ID = 8'h00;
@@ -224,8 +226,9 @@
     $finish;
   endtask
 
-  // core reset window: transfers between fall and rise + 12 are discarded, and from fall + 4 forbidden, which
-  // allows the two-flop synchroniser and one register stage to reach the ports
+  // core reset window: reset_fall is the first edge that samples rst_n low. Transfers between fall and rise + 12 are
+  // discarded, and from fall + 3, the fourth edge, forbidden, which allows the two-flop synchroniser and one register
+  // stage to reach the ports
   int reset_fall = 0;
   int reset_rise = FAR;
   int reset_generation = 1;
@@ -239,6 +242,11 @@
   endfunction
 
   function automatic bit forbidden(input int edge_index);
+    return edge_index >= reset_fall + 3 && edge_index <= reset_rise + 12;
+  endfunction
+
+  // the result port's registers take the internal reset at the fourth edge, so res_valid may be high until then
+  function automatic bit result_forbidden(input int edge_index);
     return edge_index >= reset_fall + 4 && edge_index <= reset_rise + 12;
   endfunction
 
@@ -325,6 +333,7 @@
   // CTRL.pause as the node holds it, followed from the bytes on ring_in. The node takes the byte on ring_in at every
   // ring_clk edge, except from the third edge after ring_rst_n falls to the second after it rises, where CTRL is 0.
   logic ctrl_pause = 1'b0;
+  event snap_write_taken;
   realtime ctrl_pause_time = -1.0;
   realtime clk_edge_time = -1.0;
   bit pause_edge_clash = 1'b0;
@@ -360,6 +369,8 @@
             state = 4;
           end
           4: begin
+            if (write && address == RING_CTRL && ring_in[1])
+              -> snap_write_taken;
             if (write && address == RING_CTRL)
               next_pause = ring_in[0];
             state = 0;
@@ -633,6 +644,11 @@
         READY_RANDOM: res_ready_next = $urandom_range(99) < ready_percent;
         READY_LOW: res_ready_next = 1'b0;
         // low in the last cycle of every ready_percent
+        // low in the first ready_stall_cycles cycles, then high
+        READY_STALL: begin
+          res_ready_next = stall_run >= ready_stall_cycles;
+          stall_run++;
+        end
         READY_PATTERN: begin
           res_ready_next = pattern_step != ready_percent - 1;
           pattern_step = (pattern_step + 1) % ready_percent;
@@ -749,7 +765,7 @@
                                op_ready, smp_ready, res_valid));
 
       if (forbidden(now)) begin
-        if (res_valid === 1'b1)
+        if (res_valid === 1'b1 && result_forbidden(now))
           report_error("result beat offered while the core is in reset");
         if (op_ready === 1'b1)
           report_error("op_ready high while the core is in reset");
@@ -867,6 +883,12 @@
     forever begin
       @(posedge clk);
       now = edge_number;
+
+      // no transfer can be taken at the fourth edge that samples rst_n low
+      if (now == reset_fall + 3 && !powering_up(now) && (op_ready !== 1'b0 || smp_ready !== 1'b0))
+        report_error($sformatf("%s: op_ready %b, smp_ready %b", "ready outputs high at the fourth edge sampling rst_n low",
+                               op_ready, smp_ready));
+
       if (reset_rise != FAR && reset_rise != checked_rise && now > reset_rise) begin
         if (op_ready === 1'b1)
           op_seen = 1'b1;
@@ -1129,6 +1151,48 @@
   endtask
 
   // core reset pulse: rst_n changes between clock edges
+  // a snapshot whose core reset lets rst_n fall offset_ns after the ring_clk edge that takes the CTRL write, so that
+  // the internal reset falls between the acknowledge and the ring's copy; the ring must read the counts from before
+  // the reset
+  task automatic snapshot_reset(input logic [79:0] fields, input int low_cycles, input real offset_ns);
+    int ops;
+    int beats;
+    int errors;
+    logic [7:0] value;
+    bit ok;
+    if (queue_head != queue_tail)
+      abort_run("core reset with ops still queued in the bench");
+    ops = ops_counted;
+    beats = beats_counted;
+    errors = saturated_errors();
+    set_segment(fields);
+    fork
+      begin
+        @(snap_write_taken);
+        #(offset_ns);
+        reset_fall = edge_number;
+        reset_rise = FAR;
+        reset_generation++;
+        rst_n = 1'b0;
+        $display("note [%s] rst_n falls %.1f ns after the ring edge that takes the snapshot write, before edge %0d",
+                 case_name, offset_ns, reset_fall);
+        repeat (low_cycles)
+          @(posedge clk);
+        #(period_ns * 0.3);
+        rst_n = 1'b1;
+        reset_rise = edge_number;
+      end
+      ring_access(1'b1, RING_CTRL, 8'h02, value, ok);
+    join
+    ring_poll(RING_CTRL, 8'h00, 8'h02, 40);
+    ring_expect(RING_OPS_LO, ops[7:0], 8'hff, "OPS_LO");
+    ring_expect(RING_OPS_HI, ops[15:8], 8'hff, "OPS_HI");
+    ring_expect(RING_BEATS_LO, beats[7:0], 8'hff, "BEATS_LO");
+    ring_expect(RING_BEATS_HI, beats[15:8], 8'hff, "BEATS_HI");
+    ring_expect(RING_ERRORS, errors[7:0], 8'hff, "ERRORS");
+    $display("note [%s] snapshot across a core reset: ops %0d beats %0d errors %0d", case_name, ops, beats, errors);
+  endtask
+
   task automatic core_reset_pulse(input int low_cycles);
     @(posedge clk);
     #(period_ns * 0.3);
@@ -1179,12 +1243,14 @@
     end
   endtask
 
-  task automatic wait_samples(input int count);
+  task automatic wait_samples(input int count, input int limit);
     int start;
     start = edge_number;
+    if (limit == 0)
+      limit = WAIT_LIMIT;
     while (reset_generation_pending() || sample_pointer - sample_start < count) begin
       @(posedge clk);
-      if (edge_number - start > WAIT_LIMIT)
+      if (edge_number - start > limit)
         abort_run($sformatf("time-out waiting for sample beat %0d", count));
     end
   endtask
@@ -1463,6 +1529,8 @@
           ring_poll(word[15:8], word[31:24], word[39:32], int'(word[63:48]));
         COMMAND_SNAPSHOT:
           snapshot(word[7:0]);
+        COMMAND_SNAPSHOT_RESET:
+          snapshot_reset(word[79:0], int'(word[95:80]), real'(word[111:96]) / 10.0);
         COMMAND_READY_MODE: begin
           ready_mode = int'(word[7:0]);
           ready_percent = int'(word[15:8]);
@@ -1480,7 +1548,7 @@
         COMMAND_WAIT_OP:
           wait_op(int'(word[31:0]));
         COMMAND_WAIT_SAMPLES:
-          wait_samples(int'(word[31:0]));
+          wait_samples(int'(word[31:0]), int'(word[63:32]));
         COMMAND_CHECK_QUIET:
           check_quiet(int'(word[15:0]));
         COMMAND_RATE:
