diff -ruN a/rtl/tlc_tx_intake.v b/rtl/tlc_tx_intake.v
--- a/rtl/tlc_tx_intake.v
+++ b/rtl/tlc_tx_intake.v
@@ -66,6 +66,7 @@
     reg  [3:0]  locate_mu_c;
     reg         locate_freeze_c;
 
+    wire        within_reach;
     wire        in_history;
     wire        from_flops;
     reg  [63:0] newest_read;
@@ -253,7 +254,8 @@
     // Pick the word
     // A beat accepted since the distance was taken has moved the two newest
     // words one place down, into the second and the write register.
-    assign in_history = (locate_distance[15:9] == 7'd0) & (locate_distance[8:0] < 9'd258) & (locate_distance[8:0] < locate_written);
+    assign within_reach = (locate_distance[15:9] == 7'd0) & (locate_distance[8:0] < 9'd258);
+    assign in_history = within_reach & (locate_distance[8:0] < locate_written);
     assign from_flops = (locate_distance[15:1] == 15'd0);
     always @(*) begin : history_read
         integer antenna;
@@ -288,10 +290,14 @@
         pick_freeze_c <= locate_freeze_c;
     end
 
+    // Flag the misses
+    // A read within reach but outside the history is a start-up read, of a
+    // beat from before the first one written since the core reset, and sets
+    // no flag.
     genvar slice;
     generate
         for (slice = 0; slice < 4; slice = slice + 1) begin : miss_slice
-            assign history_miss[slice] = locate_valid & ~in_history & locate_decoded[slice];
+            assign history_miss[slice] = locate_valid & ~within_reach & locate_decoded[slice];
         end
     endgenerate
 
--- a/model/tlc_model.py
+++ b/model/tlc_model.py
@@ -192,11 +192,14 @@
         return (self.anchor_transmit - PAIRING_OFFSET + (number - self.anchor_receive)
                 - self.settings.delay) & COUNT_MASK
 
+    # A read outside the history is a miss unless it is a start-up read, which lies within the
+    # history's reach but before the first beat written since the core reset.
     def read_history(self, beat):
         distance = (self.transmit_count - 1 - beat) & COUNT_MASK
-        if distance < HISTORY_DEPTH and distance < self.written:
-            return self.history[-1 - distance]
-        return None
+        within_reach = distance < HISTORY_DEPTH
+        if within_reach and distance < self.written:
+            return self.history[-1 - distance], False
+        return None, not within_reach
 
     def advance_window(self, first):
         length = self.length
@@ -210,13 +213,13 @@
 
     def generate(self, number):
         beat = self.paired_transmit((number + GENERATOR_LEAD) & COUNT_MASK)
-        word = self.read_history(beat)
+        word, missed = self.read_history(beat)
         x1, x2 = word if word else (ZERO, ZERO)
         u3, u5d = basis(x1, x2, self.coefficient)
         if not self.settings.freeze_c:
             self.coefficient = update_coefficient(self.coefficient, u3, u5d, self.settings.mu_c)
         self.staged = (window_entry(u3, 'window'), window_entry(u5d, 'window'))
-        return word is not None
+        return missed
 
 
 class Core:
@@ -344,7 +347,7 @@
 
         # start the basis sample two beats ahead
         events = 0
-        if not state.generate(number):
+        if state.generate(number):
             events = history_miss_flag(antenna)
             self.events |= events
         return Received(cycle, antenna, number, 'accepted', kind, y, error, events)
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -119,7 +119,7 @@
 
 class Beat:
     __slots__ = ('cycle', 'antenna', 'receive', 'data', 'extra', 'filled', 'removed', 'index',
-                 'result', 'order', 'distance')
+                 'result', 'order', 'distance', 'written')
 
     def __init__(self, cycle, antenna, receive, data, extra, order):
         self.cycle = cycle
@@ -133,6 +133,7 @@
         self.result = None
         self.order = order
         self.distance = None
+        self.written = None
 
 
 class Operation:
@@ -610,6 +611,7 @@
             state = self.core.antennas[beat.antenna]
             paired = state.paired_transmit((result.number + model.GENERATOR_LEAD) & model.COUNT_MASK)
             beat.distance = (state.transmit_count - 1 - paired) & model.COUNT_MASK
+            beat.written = state.written
         if result.outcome != 'ignored':
             self.last_activity = moment
         if result.events:
@@ -894,7 +896,204 @@
     length = 600
     run.core_reset(third, length)
     run.read_all(third + 40, STATUS_REGISTERS[:-1])
-    status_reads(run, third + length + QUIET_CYCLES + 50)
+    cycle = status_reads(run, third + length + QUIET_CYCLES + 50)
+    history_cases(run, cycle + 100)
+
+
+# Delays of the history cases after the fourth core reset. Antennas 0 and 3 take the longest delay, so that their
+# reads reach back to beats from before the reset until more than 255 beats have been written.
+CASE_DELAYS = (255, 8, 20, 255)
+START_UP_LEAD = 2
+START_UP_FRAMES = 24
+REANCHOR_FRAMES = 12
+RECEIVE_LEAD = 4
+STALL_FRAMES = 23
+AHEAD_BEATS = (100, 200)
+OVERWRITE_BEATS = 200
+OVERWRITE_DELAY = 57
+LIMIT_BEATS = 250
+SWEEP_BEATS = 32_637
+CASE_FRAMES = 2
+CLEAR_GAP = 60
+COUNT_HALF = (model.COUNT_MASK + 1) // 2
+REACH_SPAN = 512
+
+
+def within_reach(distance):
+    return distance < model.HISTORY_DEPTH
+
+
+def history_hit(distance, written):
+    return within_reach(distance) and distance < written
+
+
+def start_up_read(distance, written):
+    return within_reach(distance) and distance >= written
+
+
+def not_arrived(distance, written):
+    return distance >= COUNT_HALF
+
+
+def run_ahead(run, start, counts):
+    remaining = dict(counts)
+    while any(remaining.values()):
+        for antenna in sorted(remaining):
+            if remaining[antenna]:
+                run.transmit(start, antenna)
+                remaining[antenna] -= 1
+                start += 4
+    return start
+
+
+# Each case names antennas, a span of receive cycles and a test of (d, w) that every generator read of the
+# antenna in the span must pass, or at least one of them. Each FLAGS read expects an exact value.
+def history_cases(run, cycle):
+    cases = []
+    reads = []
+
+    def case(name, antennas, first, last, test, every=False):
+        for antenna in antennas:
+            cases.append((name, antenna, first, last, test, every))
+
+    def read_flags(start, expected):
+        following = run.read(start + QUIET_CYCLES, model.FLAGS)
+        reads.append((run.operations[-1], expected))
+        return following
+
+    def clear_flags(cycle):
+        return run.write(cycle, model.FLAGS, model.FLAGS_FIELDS) + CLEAR_GAP
+
+    def receive_frames(start, antenna):
+        for _ in range(CASE_FRAMES):
+            start = frame(run, start, 1, receivers=(antenna,), transmitters=(antenna,))
+        return start
+
+    # clear the flags and set the delays while the core is idle
+    cycle = run.write(cycle, model.FLAGS, model.FLAGS_FIELDS)
+    values = [model.antenna_config(delay, MU, MU_C) for delay in CASE_DELAYS]
+    cycle = run.configure(cycle, values) + 100
+
+    # start the transmit streams after a core reset, then anchor every antenna, and lead antenna 3 by two beats
+    release = run.core_reset(cycle, 24)
+    start = resend_take_edge(release, run.timing) + READY_EDGES + FRAME
+    first = start
+    start = frame(run, start, 1, receivers=())
+    start = frame(run, start, 1, transmitters=())
+    for _ in range(START_UP_LEAD):
+        start = frame(run, start, 1, receivers=(), transmitters=(3,))
+    for _ in range(START_UP_FRAMES):
+        start = frame(run, start, 1)
+    case('start-up d = 256 w = 1', (0, 3), first, start, lambda d, w: d == 256 and w == 1)
+    case('start-up d = 257', (3,), first, start, lambda d, w: d == 257 and start_up_read(d, w))
+    case('start-up d < 22 w = 1', (1, 2), first, start, lambda d, w: d < 22 and w == 1)
+    case('start-up', (0, 3), first, start, start_up_read, every=True)
+    case('hit after start-up', (1, 2), first, start, history_hit)
+    case('no miss in start-up', range(4), first, start,
+         lambda d, w: history_hit(d, w) or start_up_read(d, w), every=True)
+    cycle = read_flags(start, 0)
+
+    # re-anchor every antenna, which keeps the history and the written counts
+    written = run.place_write(cycle, model.REANCHOR, 0xF)
+    start = write_take_edge(written) + FRAME
+    first = start
+    for _ in range(REANCHOR_FRAMES):
+        start = frame(run, start, 1)
+    case('start-up after re-anchor', (0, 3), first, start, start_up_read, every=True)
+    case('hit after re-anchor', (1, 2), first, start, history_hit, every=True)
+    cycle = read_flags(start, 0)
+
+    # lead antenna 1's receive stream by four beats, then lower its delay below the lead (a)
+    start = cycle
+    for _ in range(RECEIVE_LEAD):
+        start = frame(run, start, 1, receivers=(1,), transmitters=())
+    values[1] = model.antenna_config(0, MU, MU_C)
+    written = run.place_write(start + FRAME, model.ANT_CFG + 4, values[1])
+    start = write_take_edge(written) + FRAME
+    first = start
+    for _ in range(CASE_FRAMES):
+        start = frame(run, start, 1, receivers=(1,), transmitters=(1,))
+    case('(a) delay below the newest beat', (1,), first, start, not_arrived, every=True)
+    cycle = clear_flags(read_flags(start, model.history_miss_flag(1)))
+
+    # stop antenna 2's transmit stream while it still receives, next to antenna 3 that keeps both (b)
+    start = cycle
+    first = start
+    for _ in range(STALL_FRAMES):
+        start = frame(run, start, 1, receivers=(2, 3), transmitters=(3,))
+    case('(b) transmit stream stopped', (2,), first, start, not_arrived)
+    case('(b) neighbour', (3,), first, start, start_up_read, every=True)
+    cycle = clear_flags(read_flags(start, model.history_miss_flag(2)))
+
+    # run antenna 0's transmit stream ahead of reach while its written count stays below the distance (d)
+    start = run_ahead(run, cycle, {0: AHEAD_BEATS[0]})
+    first = start
+    start = receive_frames(start, 0)
+    case('(d) 258 <= d < 512, w <= d', (0,), first, start,
+         lambda d, w: model.HISTORY_DEPTH <= d < REACH_SPAN and w <= d, every=True)
+    cycle = clear_flags(read_flags(start, model.history_miss_flag(0)))
+
+    # run it further, to a distance whose low nine bits are within reach (e)
+    start = run_ahead(run, cycle, {0: AHEAD_BEATS[1]})
+    first = start
+    start = receive_frames(start, 0)
+    case('(e) 512 <= d < 2^15', (0,), first, start,
+         lambda d, w: REACH_SPAN <= d < COUNT_HALF and within_reach(d % REACH_SPAN), every=True)
+    cycle = clear_flags(read_flags(start, model.history_miss_flag(0)))
+
+    # run antenna 3 ahead with a delay that puts its reads on the first beat overwritten (c)
+    start = run_ahead(run, cycle, {3: OVERWRITE_BEATS})
+    values[3] = model.antenna_config(OVERWRITE_DELAY, MU, MU_C)
+    cycle = run.place_write(start, model.ANT_CFG + 12, values[3])
+    start = write_take_edge(cycle) + FRAME
+    first = start
+    start = receive_frames(start, 3)
+    case('(c) 258 = d < w', (3,), first, start,
+         lambda d, w: d == model.HISTORY_DEPTH and d < w < model.WRITTEN_LIMIT, every=True)
+    cycle = clear_flags(read_flags(start, model.history_miss_flag(3)))
+
+    # run it on to the written limit (f)
+    start = run_ahead(run, cycle, {3: LIMIT_BEATS})
+    first = start
+    start = receive_frames(start, 3)
+    case('(f) w = 511, d >= 258', (3,), first, start,
+         lambda d, w: w == model.WRITTEN_LIMIT and model.HISTORY_DEPTH <= d < REACH_SPAN, every=True)
+    cycle = clear_flags(read_flags(start, model.history_miss_flag(3)))
+
+    # Receive on antenna 1 in every cycle, most beats dropped, until its next read is just over 2^15 beats
+    # ahead, where only the top bit of d is set above the low nine (g). The sweep's own reads set the flag,
+    # so it is cleared before that read.
+    start = cycle
+    for offset in range(SWEEP_BEATS):
+        run.receive(start + offset, 1)
+    cycle = read_flags(start + SWEEP_BEATS + FRAME, model.history_miss_flag(1) | model.receive_drop_flag(1))
+    start = clear_flags(cycle)
+    run.receive(start, 1)
+    case('(g) 2^15 <= d < 2^15 + 258', (1,), start, start + 1,
+         lambda d, w: COUNT_HALF <= d < COUNT_HALF + model.HISTORY_DEPTH, every=True)
+    cycle = read_flags(start, model.history_miss_flag(1))
+
+    # check that the vectors hold each case and each FLAGS value
+    def check():
+        found = []
+        for name, antenna, first, last, test, every in cases:
+            beats = [b for b in run.receives if b.antenna == antenna and first <= b.cycle < last
+                     and not b.removed and b.distance is not None]
+            passing = [b for b in beats if test(b.distance, b.written)]
+            if not passing or every and len(passing) != len(beats):
+                raise VectorError(f'history case {name} of antenna {antenna} is not met')
+            distances = sorted({b.distance for b in passing})
+            writes = sorted({b.written for b in passing})
+            found.append(f'{name} a{antenna} d {distances[0]}..{distances[-1]} w {writes[0]}..{writes[-1]}')
+        for operation, expected in reads:
+            if operation.data != expected:
+                raise VectorError(f'FLAGS read at cycle {operation.cycle} gives 0x{operation.data:04X}, '
+                                  f'0x{expected:04X} intended')
+        print('    history cases:\n' + '\n'.join(f'      {line}' for line in found))
+        print('    FLAGS reads: ' + ', '.join(f'0x{e:04X} at {o.cycle}' for o, e in reads))
+
+    run.checks.append(check)
+    return cycle
 
 
 def bank_reset(run):
diff -ruN a/tb/tuba_tlc_tb.sv b/tb/tuba_tlc_tb.sv
--- a/tb/tuba_tlc_tb.sv
+++ b/tb/tuba_tlc_tb.sv
@@ -223,7 +223,7 @@
     int end_count;
     logic [7:0] kind;
 
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {"build/eco1/tests/cases/", test_name, ".hex"};
     file = $fopen(path, "r");
     if (file == 0) begin
       finish_run({"cannot open ", path});
