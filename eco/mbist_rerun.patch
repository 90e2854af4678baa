--- a/rtl/dbf_mbist_ctrl.sv
+++ b/rtl/dbf_mbist_ctrl.sv
@@ -3,7 +3,8 @@
 // the checkerboard background, and sends the command to all four tiles at once. The mask pass
 // writes each half of a word alone with the opposite background and reads the whole word back,
 // so every mask pin is seen both enabled and disabled. Done and fail are set together once the
-// compare of the last read has had time to return from the tiles.
+// compare of the last read has had time to return from the tiles. A rising start after a run
+// clears the sequencer and the result and runs again; the tiles' fail bits stay sticky.
 // The controller runs on a gated clock that is enabled in reset, at a start and during a run,
 // so it holds its state while idle or done.
 module dbf_mbist_ctrl (
@@ -29,6 +30,7 @@
   localparam logic [4:0] DRAIN_EDGES = 5'd16;
 
   logic       start_request;
+  logic       start_previous;
   logic       launch;
   logic       running;
   logic       draining;
@@ -46,12 +48,13 @@
   logic       address_last;
   logic       op_last;
 
-  // start input register
+  // start input register, and its value one edge before for the rising start of a rerun
   always_ff @(posedge clk) begin
     start_request <= reset_n & mbist_start;
+    start_previous <= start_request;
   end
 
-  assign launch = start_request & ~started;
+  assign launch = start_request & (~started | (mbist_done & ~start_previous));
   assign enable = ~reset_n | launch | running | draining;
 
   dbf_clock_gate u_clock_gate (
@@ -123,6 +126,12 @@
     end else if (launch) begin
       started <= 1'b1;
       running <= 1'b1;
+      draining <= 1'b0;
+      drain_count <= 5'd0;
+      background <= 1'b0;
+      element <= 3'd0;
+      step <= 2'd0;
+      address <= 6'd0;
     end else if (running) begin
       if (!op_last) begin
         step <= step + 2'd1;
@@ -176,6 +185,9 @@
     if (!reset_n) begin
       mbist_done <= 1'b0;
       mbist_fail <= 1'b0;
+    end else if (launch) begin
+      mbist_done <= 1'b0;
+      mbist_fail <= 1'b0;
     end else if (draining & (drain_count == 5'd0)) begin
       mbist_done <= 1'b1;
       mbist_fail <= |fail_bits;
--- a/model/dbf_model.py
+++ b/model/dbf_model.py
@@ -151,6 +151,11 @@
 
 BIST_LENGTH = bist_done_edge(0)
 
+# A rerun is taken from the edge at which the controller sets mbist_done, one edge before it is seen,
+# and a start clears both outputs one edge after it is accepted, so they are seen low from s + 2.
+BIST_RERUN = BIST_LENGTH - 1
+BIST_CLEAR = 2
+
 
 def bist_run(macro, sequence=None):
     """Apply the self-test to a word model with write(address, data, mask) and read(address).
@@ -361,6 +366,10 @@
         self.edge = 0
         # The state before the first call is unknown, so edges 0 and 1 count as in reset.
         self.reset_line = [0, 0]
+        self.mbist_start_before = 0
+        self.mbist_done = 0
+        self.mbist_fail = 0
+        self.mbist_accepted = False
         self.top = Top()
         self.tiles = [Tile(order) for _ in range(TILES)]
         self.wsum = WeightSum()
@@ -374,10 +383,28 @@
         self.broadcasts = []
         self.phase_stored = (0, 0, 0)
         self.outputs = {}
-        self.mbist_running = False
+        self.mbist_started = None
         self.mbist_done_edge = None
+        self.mbist_previous = (0, 0)
+        self.mbist_fault_at_start = False
+        self.mbist_found = False
         self.beam_stop = None
 
+    def mbist_outputs(self, edge):
+        """mbist_done and mbist_fail as seen at edge, from the state before that edge."""
+        if self.mbist_started is None:
+            return 0, 0
+        if edge < self.mbist_started + BIST_CLEAR:
+            return self.mbist_previous
+        if edge < self.mbist_done_edge:
+            return 0, 0
+        return 1, int(self.mbist_found)
+
+    def mbist_accepts(self, edge, start_before):
+        if self.mbist_started is None:
+            return True
+        return edge >= self.mbist_started + BIST_RERUN and not start_before
+
     @property
     def frame_index(self):
         if not self.top.opened:
@@ -385,7 +412,8 @@
         return self.top.index
 
     def step(self, rst_n=1, mbist_start=0, cfg_valid=0, cfg_last=0, cfg_data=0,
-             valid=None, tid=None, data=None):
+             valid=None, tid=None, data=None, memory_fault=0):
+        """One edge. memory_fault says that the history macros have a fault that a self-test finds."""
         edge = self.edge
         self.edge += 1
         valid = valid or [0] * TILES
@@ -397,6 +425,12 @@
         if beam is not None and self.beam_stop is not None and edge > self.beam_stop:
             beam = None
 
+        # self-test outputs seen at this edge, and the start port one edge back
+        self.mbist_done, self.mbist_fail = self.mbist_outputs(edge)
+        self.mbist_accepted = False
+        start_before = self.mbist_start_before
+        self.mbist_start_before = 1 if mbist_start else 0
+
         # reset registered twice
         in_reset = not self.reset_line[0]
         self.reset_line = [self.reset_line[1], 1 if rst_n else 0]
@@ -404,10 +438,22 @@
             self.clear()
             return beam
 
-        if mbist_start and not self.mbist_running:
-            self.mbist_running = True
+        # Which reads see a fault that comes or goes during a run is left open, so it is refused
+        running = self.mbist_started is not None and edge < self.mbist_started + BIST_RERUN
+        if running and bool(memory_fault) != self.mbist_fault_at_start:
+            raise ValueError("memory fault changes at edge %d, during the self-test from edge %d"
+                             % (edge, self.mbist_started))
+
+        # the tiles' fail bits stay set until reset, so a rerun reports every fault since then
+        if mbist_start and self.mbist_accepts(edge, start_before):
+            self.mbist_previous = self.mbist_outputs(edge + 1)
+            self.mbist_started = edge
             self.mbist_done_edge = bist_done_edge(edge)
-            self.beam_stop = edge + 2
+            self.mbist_fault_at_start = bool(memory_fault)
+            self.mbist_found |= bool(memory_fault)
+            self.mbist_accepted = True
+            if self.beam_stop is None:
+                self.beam_stop = edge + 2
 
         # broadcast arrivals
         while self.broadcasts and self.broadcasts[0][0] <= edge:
--- a/model/check.py
+++ b/model/check.py
@@ -11,7 +11,7 @@
 from fractions import Fraction
 
 from model.dbf_model import (
-    BIST_LENGTH, BIST_LOWER_MASK, BIST_WORD_MASK, HISTORY_DEPTH, LATENCY,
+    BIST_CLEAR, BIST_LENGTH, BIST_LOWER_MASK, BIST_RERUN, BIST_WORD_MASK, HISTORY_DEPTH, LATENCY,
     MARCH_C_MINUS, MU_MAX, PHASE_MAX, SWAP_TAIL, Subsystem,
     beam_round, bist_done_edge, bist_run, bist_sequence, delay_split, interpolate, mu_factors,
 )
@@ -67,8 +67,10 @@
         self.beams = {}
         self.beam_edges = []
         self.samples = []
+        self.bist_seen = {}
+        self.bist_starts = []
 
-    def step(self, rst_n=1, tags=None, data=None, mbist=0):
+    def step(self, rst_n=1, tags=None, data=None, mbist=0, fault=0):
         edge = self.sim.edge
         word, last, cfg_valid = 0, 0, 0
         if edge in self.timed:
@@ -81,7 +83,10 @@
         tid = [0] * 4 if tags is None else [tag or 0 for tag in tags]
         before = self.sim.frame_index
         out = self.sim.step(rst_n=rst_n, mbist_start=mbist, cfg_valid=cfg_valid, cfg_last=last,
-                            cfg_data=word, valid=valid, tid=tid, data=data or [0] * 4)
+                            cfg_data=word, valid=valid, tid=tid, data=data or [0] * 4, memory_fault=fault)
+        self.bist_seen[edge] = (self.sim.mbist_done, self.sim.mbist_fail)
+        if self.sim.mbist_accepted:
+            self.bist_starts.append(edge)
         if self.sim.frame_index is not None and self.sim.frame_index != before:
             self.openings[edge] = self.sim.frame_index
         if out is not None:
@@ -916,6 +921,134 @@
     report("MBIST finds stuck write-mask pins", passed, "; ".join(outcomes))
 
 
+# rerun figures of the specification
+BIST_RERUN_FROM = 1938
+BIST_LOW_FROM = 2
+
+
+def bist_play(starts=(), held=(), resets=(), faults=(), edges=0):
+    """Model with mbist_start high at the given edges and ranges, rst_n low for 4 edges from each reset
+    edge and the macros faulty in each (first, end) range; returns the bench after edges edges."""
+    bench = constant_bench()
+    high = set(starts)
+    for first, last in held:
+        high.update(range(first, last + 1))
+    low = set()
+    for edge in resets:
+        low.update(range(edge, edge + 4))
+    for edge in range(edges):
+        fault = any(first <= edge < end for first, end in faults)
+        bench.step(rst_n=0 if edge < 6 or edge in low else 1, mbist=1 if edge in high else 0, fault=fault)
+    return bench
+
+
+def bist_expected(bench, start, before, done_from, fail):
+    """Edges from start + 1 to the rerun's done edge that differ from the interface's outcome."""
+    wrong = []
+    for edge in range(start + 1, done_from + 3):
+        if edge < start + BIST_LOW_FROM:
+            expected = before
+        elif edge < done_from:
+            expected = (0, 0)
+        else:
+            expected = (1, fail)
+        if bench.bist_seen[edge] != expected:
+            wrong.append(f"edge {edge - start} after the start sees {bench.bist_seen[edge]}, expected {expected}")
+    return wrong
+
+
+def check_bist_rerun():
+    passed = BIST_RERUN == BIST_RERUN_FROM and BIST_CLEAR == BIST_LOW_FROM
+    outcomes = [f"rerun from t + {BIST_RERUN}, outputs low from s + {BIST_CLEAR}"]
+
+    # clean run, then a rerun after done is seen
+    t = 100
+    s = t + BIST_DONE_AFTER + 11
+    bench = bist_play(starts=(t, s), edges=s + BIST_DONE_AFTER + 10)
+    wrong = bist_expected(bench, t, (0, 0), t + BIST_DONE_AFTER, 0)
+    wrong += bist_expected(bench, s, (1, 0), s + BIST_DONE_AFTER, 0)
+    ok = bench.bist_starts == [t, s] and not wrong
+    passed &= ok
+    outcomes.append(f"rerun at t + {s - t}: starts {[edge - t for edge in bench.bist_starts]}"
+                    + ("" if ok else ", " + "; ".join(wrong[:3])))
+    report("MBIST rerun after a clean run gives done at s + 1939", ok, outcomes[-1])
+
+    # the two edges that the interface names, alone and with the start high at the edge before
+    cases = (("t + 1937", (1937,), None), ("t + 1938", (1938,), 1938), ("t + 1937 and t + 1938", (1937, 1938), None),
+             ("t + 1936 to t + 1940", tuple(range(1936, 1941)), None), ("t + 2100", (2100,), 2100))
+    for label, leads, expected in cases:
+        end = t + max(leads) + BIST_DONE_AFTER + 10
+        bench = bist_play(starts=(t,) + tuple(t + lead for lead in leads), edges=end)
+        wrong = []
+        if expected is not None:
+            wrong = bist_expected(bench, t + expected, (1, 0), t + expected + BIST_DONE_AFTER, 0)
+        else:
+            done = [edge for edge in range(t + 2, end) if bench.bist_seen[edge][0]]
+            if done[0] != t + BIST_DONE_AFTER or len(done) != end - done[0]:
+                wrong.append("done not high for good from t + 1939")
+        starts = [edge - t for edge in bench.bist_starts[1:]]
+        ok = starts == ([] if expected is None else [expected]) and not wrong
+        passed &= ok
+        outcomes.append(f"start at {label}: " + (f"taken at t + {starts[0]}" if starts else "ignored")
+                        + ("" if ok else " (wrong: " + "; ".join(wrong[:3]) + ")"))
+    report("MBIST rerun edges t + 1937 and t + 1938, start high at the edge before", passed, "; ".join(outcomes[2:]))
+
+    # a start held high across the end of a run, then released and raised again
+    bench = bist_play(starts=(t, t + 2600), held=((t + 1000, t + 2500),), edges=t + 2600 + BIST_DONE_AFTER + 5)
+    ok = (bench.bist_starts == [t, t + 2600]
+          and all(bench.bist_seen[edge] == (1, 0) for edge in range(t + BIST_DONE_AFTER, t + 2600 + 2))
+          and bench.bist_seen[t + 2600 + 2] == (0, 0))
+    report("MBIST start held across the end of a run does not restart it", ok,
+           f"starts at t + {[edge - t for edge in bench.bist_starts]}")
+
+    # a fault after the first run is caught by a rerun, and stays reported after it is gone
+    s1 = t + 2000
+    s2 = s1 + 2000
+    bench = bist_play(starts=(t, s1, s2), faults=((t + 1960, s1 + 1960),), edges=s2 + BIST_DONE_AFTER + 5)
+    wrong = bist_expected(bench, t, (0, 0), t + BIST_DONE_AFTER, 0)
+    wrong += bist_expected(bench, s1, (1, 0), s1 + BIST_DONE_AFTER, 1)
+    wrong += bist_expected(bench, s2, (1, 1), s2 + BIST_DONE_AFTER, 1)
+    ok = bench.bist_starts == [t, s1, s2] and not wrong
+    report("MBIST rerun catches a later fault, and fail stays after a failing run", ok,
+           "clean run, failing rerun, rerun after the fault is gone still fails" if ok else "; ".join(wrong[:3]))
+
+    # a reset during a rerun, with a start during the reset, and a clean result after it
+    s = t + 2000
+    r = s + 500
+    bench = bist_play(starts=(t, s, r + 6), held=((r + 2, r + 5),), resets=(r,), faults=((0, r + 2),),
+                      edges=r + 6 + BIST_DONE_AFTER + 5)
+    wrong = [f"edge r + {edge - r}: {bench.bist_seen[edge]}" for edge in range(r + 3, r + 6 + BIST_DONE_AFTER)
+             if bench.bist_seen[edge] != (0, 0)]
+    wrong += [f"edge r + {edge - r} before the reset acts: {bench.bist_seen[edge]}" for edge in (r + 1, r + 2)
+              if bench.bist_seen[edge] != (0, 0)]
+    done = bench.bist_seen[r + 6 + BIST_DONE_AFTER]
+    ok = bench.bist_starts == [t, s, r + 6] and not wrong and done == (1, 0)
+    report("MBIST reset during a rerun: outputs low from the third edge, start in reset ignored, "
+           "a clean run after it passes", ok, f"starts at {[edge - t for edge in bench.bist_starts]} after t, "
+           f"after the reset {done}" + ("" if ok else ", " + "; ".join(wrong[:3])))
+
+    # a rerun leaves the beam stopped until reset
+    bench = constant_bench()
+    bench.reset()
+    base = bench.sim.edge
+    for edge in range(base, base + 8 * 500):
+        tag = (edge - base) % 8
+        start = edge in (base + 100, base + 100 + BIST_RERUN_FROM + 20)
+        bench.step(tags=[tag] * 4, data=bench.frame_data(0, tag), mbist=1 if start else 0)
+    late = [edge for edge in bench.beam_edges if edge > base + 102]
+    ok = len(bench.bist_starts) == 2 and not late
+    report("MBIST rerun keeps the beam stopped", ok, f"{len(bench.bist_starts)} runs, {len(late)} beam samples "
+           "after the first run's t + 2")
+
+    # a fault that comes during a run has no outcome in the model
+    try:
+        bist_play(starts=(t,), faults=((t + 500, t + 10000),), edges=t + 600)
+        ok = False
+    except ValueError:
+        ok = True
+    report("MBIST model refuses a fault that appears during a run", ok)
+
+
 def main():
     start = time.time()
     print(f"model constants: LATENCY {LATENCY}, SWAP_TAIL {SWAP_TAIL}")
@@ -924,7 +1057,7 @@
         check_frame_rule, check_commit_distances, check_commit_at_opening, check_back_to_back, check_swap_window, check_pause,
         check_reset_mid_frame, check_reset_release, check_lost_start, check_skew, check_phase_saturation,
         check_beam_saturation, check_malformed, check_mbist, check_bist_length, check_bist_mask_pins,
-        check_bist_faults,
+        check_bist_faults, check_bist_rerun,
     ]
     for check in checks:
         try:
--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -8,6 +8,9 @@
   localparam int MetaDepth = 64;
   localparam int TakeDelay = 25;
   localparam int BistLength = 1939;  // mbist_done edge after the start, from the reference model
+  localparam int BistRerun = BistLength - 1;
+  localparam int BistClear = 2;
+  localparam int BistRecords = 12;
   localparam logic [31:0] None = 32'hFFFF_FFFF;
 
   // ports
@@ -71,6 +74,7 @@
   logic [31:0] meta [MetaDepth];
 
   string test;
+  string cases;
   real period_ns;
   real half_ns;
   int edges = 0;
@@ -82,16 +86,29 @@
 
   // self-test records
   int bist_count;
-  int bist_start [4];
-  int bist_stop [4];
-  int bist_done_at [4];
-  bit bist_fail_at [4];
-  bit bist_expect_fail [4];
+  int bist_start [BistRecords];
+  int bist_stop [BistRecords];
+  int bist_done_at [BistRecords];
+  bit bist_fail_at [BistRecords];
+  bit bist_expect_fail [BistRecords];
+  bit bist_rerun [BistRecords];
+  bit bist_before_done [BistRecords];
+  bit bist_before_fail [BistRecords];
+  bit bist_reported [BistRecords];
   bit fail_reported = 1'b0;
   int memory_fault = 0;
+  int memory_fault_edge = 0;
+  int memory_fault_end = -1;
+  int fault_first;
+  int fault_last;
   bit compare_values = 1'b1;
   bit done_reported = 1'b0;
 
+  // starts by the interface's rules, held against the header
+  int bist_latest = -1;
+  int bist_taken = 0;
+  bit order_reported = 1'b0;
+
   // frame openings on port 0, for the latency figure
   int last_open = -1;
 
@@ -124,6 +141,7 @@
       "frames":   return "gaps, repeated and lost tags, skewed ports and a short frame, each with recovery";
       "mbist":    return "memory self-test from quiet and during traffic, starts that are ignored, stop of the beam";
       "mbist_fault": return "memory self-test with a read or mask fault in two history macros, fail with done";
+      "mbist_rerun": return "self-test reruns without reset, their start edges, a late fault, sticky fail, reset in a rerun";
       "bounds":   return "beam next to both saturation bounds, delays with mu at 1 and 4095, every mu on every element";
       default:    return "no description";
     endcase
@@ -147,6 +165,9 @@
   function automatic void observe(int e);
     int expected_edge;
     int active;
+    int since;
+    logic expect_done;
+    logic expect_fail;
     if (first_low < 0 || e < first_low + 3) return;
 
     // beam samples
@@ -183,36 +204,64 @@
       taken++;
     end
 
-    // memory self-test
+    // memory self-test, from the latest start that no reset has cleared yet
     active = -1;
     for (int j = 0; j < bist_count; j++)
       if (e > bist_start[j] && (bist_stop[j] < 0 || e <= bist_stop[j] + 2)) active = j;
-    // mbist_fail rises with mbist_done, and only in a run that expects a fault
-    if (!fail_reported && mbist_fail !== (active >= 0 && bist_expect_fail[active] && mbist_done)) begin
+    since = (active >= 0) ? e - bist_start[active] : 0;
+    expect_done = 1'b0;
+    expect_fail = 1'b0;
+    if (active >= 0 && since < BistClear) begin
+      expect_done = bist_before_done[active];
+      expect_fail = bist_before_fail[active];
+    end else if (active >= 0 && since >= BistLength) begin
+      expect_done = 1'b1;
+      expect_fail = bist_expect_fail[active];
+    end
+
+    // mbist_fail rises with mbist_done, and only when a fault has been found since reset
+    if (!fail_reported && mbist_fail !== expect_fail) begin
       fail_reported = 1'b1;
-      error($sformatf("edge %0d: mbist_fail is %0b (done %0b, fault %s)", e, mbist_fail, mbist_done,
-                      (active >= 0 && bist_expect_fail[active]) ? "expected" : "not expected"));
+      if (active < 0)
+        error($sformatf("edge %0d: mbist_fail is %0b (done %0b) with no self-test running", e, mbist_fail, mbist_done));
+      else if (bist_expect_fail[active])
+        error($sformatf("edge %0d: mbist_fail is %0b, expected %0b (done %0b, self-test %0d from edge %0d at s + %0d, fault expected)",
+                        e, mbist_fail, expect_fail, mbist_done, active, bist_start[active], since));
+      else
+        error($sformatf("edge %0d: mbist_fail is %0b, expected %0b (done %0b, self-test %0d from edge %0d at s + %0d, no fault expected)",
+                        e, mbist_fail, expect_fail, mbist_done, active, bist_start[active], since));
     end
+
     if (active < 0) begin
-      if (mbist_done && !done_reported) begin
+      if (mbist_done !== 1'b0 && !done_reported) begin
         done_reported = 1'b1;
-        error($sformatf("edge %0d: mbist_done is high with no self-test running", e));
+        error($sformatf("edge %0d: mbist_done is %0b with no self-test running", e, mbist_done));
       end
     end else begin
-      if (mbist_done && bist_done_at[active] < 0) begin
+      if (mbist_done === 1'b1 && since >= BistClear && bist_done_at[active] < 0) begin
         bist_done_at[active] = e;
         bist_fail_at[active] = mbist_fail;
-        if (e - bist_start[active] != BistLength)
-          error($sformatf("edge %0d: mbist_done after %0d edges, not %0d", e, e - bist_start[active],
-                          BistLength));
       end
-      if (!mbist_done && bist_done_at[active] >= 0 && !done_reported) begin
-        done_reported = 1'b1;
-        error($sformatf("edge %0d: mbist_done fell before a reset", e));
+      if (mbist_done === 1'b1 && since < BistClear && active > 0 && bist_done_at[active - 1] < 0) begin
+        bist_done_at[active - 1] = e;
+        bist_fail_at[active - 1] = mbist_fail;
+      end
+      if (mbist_done !== expect_done && !bist_reported[active]) begin
+        bist_reported[active] = 1'b1;
+        if (since < BistClear)
+          error($sformatf("edge %0d: mbist_done is %0b at s + 1 of the self-test accepted at edge %0d, expected the last run's %0b",
+                          e, mbist_done, bist_start[active], expect_done));
+        else if (mbist_done === 1'b1 && since == BistClear && bist_before_done[active])
+          error($sformatf("edge %0d: mbist_done still high at s + %0d of the rerun accepted at edge %0d", e, BistClear,
+                          bist_start[active]));
+        else if (mbist_done === 1'b1)
+          error($sformatf("edge %0d: mbist_done after %0d edges, not %0d", e, since, BistLength));
+        else if (bist_done_at[active] < 0)
+          error($sformatf("edge %0d: mbist_done not high %0d edges after the start at edge %0d", e, since,
+                          bist_start[active]));
+        else
+          error($sformatf("edge %0d: mbist_done fell before a reset", e));
       end
-      if (!mbist_done && e == bist_start[active] + BistLength)
-        error($sformatf("edge %0d: mbist_done not high %0d edges after the start at edge %0d", e, BistLength,
-                        bist_start[active]));
     end
   endfunction
 
@@ -223,6 +272,21 @@
     if (!accepting) last_open = -1;
     else if (stim[e][35] && stim[e][34:32] == 3'd0 && (last_open < 0 || e - last_open > 7)) last_open = e;
     if (!stim[e][179] && first_low < 0) first_low = e;
+
+    // A start is taken when the controller is idle since reset, or from t + 1938 after the last start
+    // when mbist_start was low at the edge before
+    if (!accepting) begin
+      bist_latest = -1;
+    end else if (stim[e][178] && (bist_latest < 0 || (e - bist_latest >= BistRerun && !stim[e - 1][178]))) begin
+      if (!order_reported && (bist_taken >= bist_count || bist_start[bist_taken] != e)) begin
+        order_reported = 1'b1;
+        error($sformatf("edge %0d: the interface takes mbist_start here, but the header has %s", e,
+                        (bist_taken < bist_count) ? $sformatf("self-test %0d at edge %0d", bist_taken, bist_start[bist_taken])
+                                                  : "no further self-test"));
+      end
+      bist_latest = e;
+      bist_taken++;
+    end
   endfunction
 
   // A process may run on after $finish in Verilator, so the verdict is printed in one place
@@ -234,8 +298,9 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
     void'($value$plusargs("report_limit=%d", report_limit));
     void'($value$plusargs("memory_fault=%d", memory_fault));
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
     half_ns = period_ns / 2.0;
-    base = {"tests/cases/", test};
+    base = {cases, "/", test};
     $display("RUN %s (clock period %0.3f ns): %s", test, period_ns, purpose(test));
 
     // header
@@ -249,7 +314,7 @@
     interval_last = field(5);
     bist_count = field(6);
     if (edges < 1 || edges > StimDepth || samples < 0 || samples > BeamDepth || bist_count < 0 ||
-        bist_count > 4) begin
+        bist_count > BistRecords) begin
       verdict = $sformatf("%s.meta.hex is missing or has a bad header", base);
       return;
     end
@@ -259,12 +324,43 @@
       bist_expect_fail[j] = field(9 + 3 * j) == 1;
       bist_done_at[j] = -1;
       bist_fail_at[j] = 1'b0;
+      bist_reported[j] = 1'b0;
+      bist_rerun[j] = 1'b0;
+      bist_before_done[j] = 1'b0;
+      bist_before_fail[j] = 1'b0;
+      if (j > 0 && (bist_stop[j - 1] < 0 || bist_start[j] < bist_stop[j - 1] + 2)) begin
+        bist_rerun[j] = 1'b1;
+        bist_before_done[j] = bist_start[j] + 1 - bist_start[j - 1] >= BistLength;
+        bist_before_fail[j] = bist_before_done[j] && bist_expect_fail[j - 1];
+      end
     end
+    fault_first = field(7 + 3 * bist_count);
+    fault_last = field(8 + 3 * bist_count);
+
+    // the macro model's fault plusargs must be the ones that the case was generated for
+    if (memory_fault != 0) begin
+      void'($value$plusargs("memory_fault_edge=%d", memory_fault_edge));
+      void'($value$plusargs("memory_fault_end=%d", memory_fault_end));
+    end
+    if (memory_fault == 0 && ($test$plusargs("memory_fault_edge=") || $test$plusargs("memory_fault_end=")))
+      verdict = "+memory_fault_edge or +memory_fault_end is given without +memory_fault";
+    else if (memory_fault != 0 && fault_first < 0)
+      verdict = $sformatf("+memory_fault=%0d is given, but %s.meta.hex has no memory fault", memory_fault, base);
+    else if (memory_fault == 0 && fault_first >= 0)
+      verdict = $sformatf("%s.meta.hex has a memory fault from edge %0d, but +memory_fault is not given", base,
+                          fault_first);
+    else if (memory_fault != 0 && (memory_fault_edge != fault_first || memory_fault_end != fault_last))
+      verdict = $sformatf("+memory_fault_edge=%0d and +memory_fault_end=%0d, but %s.meta.hex has the fault from edge %0d to %0d",
+                          memory_fault_edge, memory_fault_end, base, fault_first, fault_last);
+    for (int j = 0; j < bist_count; j++)
+      if (bist_expect_fail[j] && fault_first < 0)
+        verdict = $sformatf("%s.meta.hex expects mbist_fail from self-test %0d with no memory fault", base, j);
+    if (verdict != "") return;
 
     // A mask pin fault also corrupts functional writes: a pin stuck enabled overwrites one bit of
     // sample n with each write of sample n + 4, and one stuck disabled never writes its bit. In a run
     // planned for a macro fault the beam samples are then checked for their edges only.
-    if (memory_fault >= 2 && bist_count > 0 && bist_expect_fail[0]) begin
+    if (memory_fault >= 2 && fault_first >= 0) begin
       compare_values = 1'b0;
       $display("beam values are not compared: the write-mask fault corrupts the history");
     end
@@ -293,13 +389,19 @@
     if (taken < samples)
       error($sformatf("end of run: %0d expected beam samples never came, the first at edge %0d", samples - taken,
                       int'(beam[taken][79:48]) + TakeDelay));
-    for (int j = 0; j < bist_count; j++)
+    if (bist_taken != bist_count)
+      error($sformatf("end of run: the interface takes %0d self-test starts, the header has %0d", bist_taken, bist_count));
+    for (int j = 0; j < bist_count; j++) begin
+      string name;
+      name = bist_rerun[j] ? $sformatf("self-test %0d (rerun)", j) : $sformatf("self-test %0d", j);
       if (bist_done_at[j] >= 0)
-        $display("self-test %0d: started at edge %0d, mbist_done seen at edge %0d (%0d edges), mbist_fail %0b", j,
+        $display("%s: started at edge %0d, mbist_done seen at edge %0d (%0d edges), mbist_fail %0b", name,
                  bist_start[j], bist_done_at[j], bist_done_at[j] - bist_start[j], bist_fail_at[j]);
+      else if (bist_stop[j] >= 0)
+        $display("%s: started at edge %0d, stopped by reset at edge %0d", name, bist_start[j], bist_stop[j]);
       else
-        $display("self-test %0d: started at edge %0d, stopped by reset at edge %0d", j, bist_start[j],
-                 bist_stop[j]);
+        $display("%s: started at edge %0d, mbist_done never seen", name, bist_start[j]);
+    end
     $display("%s: %0d edges, %0d of %0d beam samples taken, %0d errors", test, edges, taken, samples, errors);
 
     // figures
--- a/tb/fakeregfile_64x64.sv
+++ b/tb/fakeregfile_64x64.sv
@@ -43,6 +43,16 @@
   string       instance_path;
   string       instance_name;
 
+  // A late fault (+memory_fault_edge=E) is held back until edge E and, with +memory_fault_end=F,
+  // withdrawn at edge F. The bench raises edge e at (e + 1/2) periods of +period_ns, so the fault
+  // changes midway between two edges.
+  int          late_edge = 0;
+  int          late_end = -1;
+  real         period_ns = 0.889;
+  int          late_word;
+  logic [63:0] late_stuck_enabled;
+  logic [63:0] late_stuck_disabled;
+
   function automatic bit name_has(string name, string part);
     for (int index = 0; index + part.len() <= name.len(); index++) begin
       if (name.substr(index, index + part.len() - 1) == part) return 1'b1;
@@ -97,12 +107,46 @@
       end
     end
 
+    // late fault: none of it acts before edge E
+    if (fault_mode != 0) begin
+      void'($value$plusargs("memory_fault_edge=%d", late_edge));
+      void'($value$plusargs("memory_fault_end=%d", late_end));
+      void'($value$plusargs("period_ns=%f", period_ns));
+    end
+    late_word = fault_word;
+    late_stuck_enabled = mask_stuck_enabled;
+    late_stuck_disabled = mask_stuck_disabled;
+    if (late_edge > 0) begin
+      fault_word = -1;
+      mask_stuck_enabled = '0;
+      mask_stuck_disabled = '0;
+      held_value = '0;
+    end
+
     // Random start content, so that a read of an unwritten word shows. Cells behind a stuck-disabled
     // pin hold a known value, so that the test does not rest on X pessimism.
     for (int word = 0; word < 64; word++) begin
       memory[word] = {$urandom, $urandom};
       memory[word] = (memory[word] & ~mask_stuck_disabled) | (held_value & mask_stuck_disabled);
     end
+
+    // late fault on and off
+    if (late_edge > 0) begin
+      #(late_edge * period_ns);
+      fault_word = late_word;
+      mask_stuck_enabled = late_stuck_enabled;
+      mask_stuck_disabled = late_stuck_disabled;
+      if (late_word >= 0 || late_stuck_enabled != '0 || late_stuck_disabled != '0)
+        $display("fakeregfile_64x64: %s fault in effect from edge %0d (%0.3f ns)", instance_name, late_edge, $realtime);
+    end
+    if (late_end > late_edge) begin
+      #((late_end - late_edge) * period_ns);
+      fault_word = -1;
+      mask_stuck_enabled = '0;
+      mask_stuck_disabled = '0;
+      if (late_word >= 0 || late_stuck_enabled != '0 || late_stuck_disabled != '0)
+        $display("fakeregfile_64x64: %s fault withdrawn from edge %0d (%0.3f ns)", instance_name, late_end, $realtime);
+    end
   end
 
   initial begin
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -12,11 +12,15 @@
                  of the latency window, 4 and 5 first and last take edge of the throughput window
                  (FFFFFFFF when the run has none), 6 number K of memory self-tests, then per test
                  the edge at which mbist_start is accepted, the first edge after it with rst_n
-                 low (FFFFFFFF if none) and 1 when the run's macros have a fault, else 0
+                 low (FFFFFFFF if none) and 1 when the test ends (or would end) with mbist_fail; last
+                 the first edge with a macro fault and the first edge after it without one
+                 (FFFFFFFF when the run has no fault, or the fault stays)
 
 Each file begins with one comment line that names this script. The output is the same on every run.
 The run mbist_fault needs the plusarg +memory_fault=N, which gives two history macros a read fault
 (N = 1), a write-mask pin stuck enabled in the lower half (2) or a write-mask pin stuck disabled (3).
+The run mbist_rerun needs +memory_fault=1 with +memory_fault_edge and +memory_fault_end set to the
+two fault edges of its header, which the script prints.
 """
 
 import argparse
@@ -27,7 +31,7 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 sys.path.insert(0, ROOT)
 
-from model.dbf_model import Subsystem  # noqa: E402
+from model.dbf_model import BIST_LENGTH, BIST_RERUN, Subsystem  # noqa: E402
 
 ORDER = 2
 TAKE_DELAY = 25
@@ -82,7 +86,7 @@
         self.cfg_busy = set()
         self.latency_window = (NONE, NONE)
         self.interval_window = (NONE, NONE)
-        self.memory_fault = False
+        self.memory_fault = None
         self.checks = []
 
     def __len__(self):
@@ -231,53 +235,49 @@
             index_at.append(m)
         return opens, index_at
 
-    def accepting(self, e):
-        return e >= 2 and self.edges[e - 2].rst_n == 1
-
-    def self_tests(self):
-        """Edges at which mbist_start is accepted, each with the first edge after it with rst_n low."""
-        records = []
-        running = False
-        for e, edge in enumerate(self.edges):
-            if not self.accepting(e):
-                running = False
-            elif edge.mbist and not running:
-                running = True
-                records.append([e, NONE])
-        for record in records:
-            for e in range(record[0] + 1, len(self.edges)):
-                if self.edges[e].rst_n == 0:
-                    record[1] = e
-                    break
-        return records
+    def faulty(self, e):
+        if self.memory_fault is None:
+            return False
+        first, end = self.memory_fault
+        return first <= e and (end == NONE or e < end)
 
     # expected output
 
     def expected(self):
+        """Beam samples, and per accepted self-test its start edge, the first edge after it with rst_n
+        low and its mbist_fail at done."""
         sim = Subsystem(order=ORDER)
         beams = []
+        tests = []
         for e, edge in enumerate(self.edges):
             out = sim.step(rst_n=edge.rst_n, mbist_start=edge.mbist, cfg_valid=edge.cfg_valid,
                            cfg_last=edge.cfg_last, cfg_data=edge.cfg_data, valid=list(edge.valid),
-                           tid=list(edge.tid), data=list(edge.data))
+                           tid=list(edge.tid), data=list(edge.data), memory_fault=self.faulty(e))
+            if sim.mbist_accepted:
+                tests.append([e, NONE, 1 if sim.mbist_found else 0])
             if out is None:
                 continue
             tdata = out["tdata"] & ((1 << 48) - 1)
             assert out["start"] + TAKE_DELAY == e, "model offers frame %d at edge %d" % (out["start"], e)
             assert tdata == ((out["beam_q"] & 0xFFFFFF) << 24 | (out["beam_i"] & 0xFFFFFF))
             beams.append((out["start"], tdata))
-        return beams
+        for record in tests:
+            for e in range(record[0] + 1, len(self.edges)):
+                if self.edges[e].rst_n == 0:
+                    record[1] = e
+                    break
+        return beams, tests
 
     def write(self, directory, name):
-        beams = self.expected()
-        tests = self.self_tests()
-        for start, stop in tests:
+        beams, tests = self.expected()
+        for start, stop, _ in tests:
             limit = start + BIST_LIMIT + 1
             assert (stop != NONE and stop + 2 < limit) or len(self.edges) > limit, "run too short for MBIST"
         meta = [len(self.edges), len(beams), self.latency_window[0], self.latency_window[1],
                 self.interval_window[0], self.interval_window[1], len(tests)]
         for record in tests:
-            meta.extend(record + [1 if self.memory_fault else 0])
+            meta.extend(record)
+        meta.extend(self.memory_fault or (NONE, NONE))
         sent = dict(beams)
         for start, tdata in self.checks:
             assert sent.get(start) == tdata, "frame at edge %d gives %r, not %012x" % (start, sent.get(start), tdata)
@@ -943,7 +943,7 @@
 def mbist_fault(seed):
     s = Stream(seed)
     rng = s.rng
-    s.memory_fault = True
+    s.memory_fault = (0, NONE)
 
     # at most 30 frames ahead of each self-test, so no beam sample reads a faulty word
     t = s.begin()
@@ -981,6 +981,78 @@
     return s
 
 
+def mbist_rerun(seed):
+    s = Stream(seed)
+    rng = s.rng
+
+    # first test in traffic, a start at t + 1937 that is ignored, and a rerun once done is seen
+    t = s.begin()
+    s.idle(2)
+    s.frames(30)
+    first = len(s) - 8 * 3 + 4
+    s.frames(10)
+    s.idle(first + BIST_LENGTH + 11 - len(s))
+
+    # element and configuration traffic during the rerun, then a rerun at exactly t + 1938
+    second = len(s)
+    s.frames(60)
+    s.idle(second + BIST_RERUN - len(s))
+    third = len(s)
+
+    # traffic after it, and a start held high across its end, then a rising start
+    s.frames(40)
+    s.idle(third + 2400 - len(s))
+    fourth = len(s)
+
+    # reset during that rerun, with a start while in reset
+    s.frames(80)
+    reset_one = fourth + 700
+    s.idle(reset_one - len(s))
+    t2 = s.reset(reset_one, 4)
+    s.idle(2)
+    s.frames(30)
+    s.idle(40)
+
+    # clean test, a fault from then on that a rerun catches, and a rerun after the fault is gone
+    fifth = len(s)
+    sixth = fifth + BIST_LENGTH + 40
+    seventh = sixth + BIST_LENGTH + 40
+    s.memory_fault = (fifth + BIST_LENGTH + 20, sixth + BIST_LENGTH + 20)
+    reset_two = seventh + BIST_LENGTH + 60
+    s.idle(reset_two - len(s))
+
+    # after a reset the result is clean again
+    s.reset(reset_two, 4)
+    s.idle(20)
+    eighth = len(s)
+    s.idle(BIST_LIMIT + 60)
+    opens, index_at = s.openings()
+
+    e = s.sync(t + 2)
+    e = s.program(e, weights=UNIT, offsets={k: rng.randrange(4 << 12) for k in range(32)})
+    s.commit(s.next_free(e), index_at[e] + 2)
+    e = s.program(second + 40, weights={k: random_weight(rng) for k in range(32)}, ratio=1 << 23)
+    s.commit(s.next_free(e), index_at[e] + 2)
+    e = s.program(third + BIST_LENGTH + 30, offsets={k: rng.randrange(1 << 17) for k in range(8)})
+    s.commit(s.next_free(e), index_at[e] + 2)
+    e = s.program(fourth + 20, weights={k: random_weight(rng) for k in range(16)})
+    s.commit(s.next_free(e), index_at[e] + 2)
+
+    # beamformer again after the reset, with nothing left of the traffic before it
+    e = s.sync(t2 + 2)
+    e = s.program(e, weights={k: random_weight(rng) for k in range(32)},
+                  offsets={k: rng.randrange(4 << 12) for k in range(32)}, ratio=rng.randrange(1 << 22))
+    s.commit(s.next_free(e), index_at[e] + 2)
+
+    for start in (first, first + BIST_RERUN - 1, second, third, fourth, fifth, sixth, seventh, eighth):
+        s.at(start).mbist = 1
+    for e in range(third + 1500, third + 2301):
+        s.at(e).mbist = 1
+    for e in range(reset_one + 2, t2 + 2):
+        s.at(e).mbist = 1
+    return s
+
+
 def beam_frame(targets):
     """Element samples for a zero-delay frame whose sums are the given (SI, SQ).
 
@@ -1077,6 +1149,7 @@
     ("frames", frames, 6),
     ("mbist", mbist, 7),
     ("mbist_fault", mbist_fault, 8),
+    ("mbist_rerun", mbist_rerun, 10),
     ("bounds", bounds, 9),
 ]
 
@@ -1090,8 +1163,14 @@
     for name, build, seed in RUNS:
         if args.runs and name not in args.runs:
             continue
-        lines, beams = build(seed).write(args.out, name)
-        print("%-11s %6d edges %5d beam samples" % (name, lines, beams))
+        stream = build(seed)
+        lines, beams = stream.write(args.out, name)
+        line = "%-11s %6d edges %5d beam samples" % (name, lines, beams)
+        if stream.memory_fault is not None and stream.memory_fault[0] > 0:
+            line += " +memory_fault_edge=%d" % stream.memory_fault[0]
+            if stream.memory_fault[1] != NONE:
+                line += " +memory_fault_end=%d" % stream.memory_fault[1]
+        print(line)
 
 
 if __name__ == "__main__":
