diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=clock_switch +seed=1",
       "+test=backpressure +seed=1",
       "+test=same_cycle +seed=1",
-      "+test=lane_errors +seed=1",
+      "+test=lane_errors,lane_guard +seed=1",
       "+test=fill_ring +seed=1"
     ]
   },
diff -ruN -x __pycache__ a/model/fill_order.py b/model/fill_order.py
--- a/model/fill_order.py
+++ b/model/fill_order.py
@@ -44,11 +44,12 @@
     status: int
     output: bytes
     lines: int
+    lane: int
     ended: bool = False
     staging: list = field(default_factory=list)
 
 
-def _start(demand, page):
+def _start(demand, page, lane):
     result = decode(page.data, demand.clen)
     status, output, lines = result.status, result.data, result.lines
     if page.read_error_beat is not None:
@@ -58,7 +59,7 @@
         if page.read_error_lines > min(limit, lines):
             raise ValueError("more lines before the read-data error than its beats can give")
         status, lines = STATUS_READ_ERROR, page.read_error_lines
-    instance = Instance(demand.caddr, demand.clen, demand.frame, status, output, lines)
+    instance = Instance(demand.caddr, demand.clen, demand.frame, status, output, lines, lane)
     for number in range(lines):
         address = (demand.frame << 6) | number
         data = output[number * LINE_BYTES:(number + 1) * LINE_BYTES]
@@ -68,7 +69,10 @@
 
 def expected(events, pages, lanes=LANES):
     # events in acceptance order: ("demand", Demand), ("end", caddr) when the page's
-    # end flit passes, ("free", caddr) when its lane is freed
+    # end flit passes, ("free", caddr) when its lane is freed, ("enable", value) for a
+    # LANE_ENABLE write
+    present = (1 << lanes) - 1
+    enabled = present
     resident = {}
     instances = []
     fills = []
@@ -76,9 +80,12 @@
         if kind == "demand":
             instance = resident.get(item.caddr)
             if instance is None:
-                if len(resident) == lanes:
-                    raise ValueError("demand for a new page while every lane is busy")
-                instance = _start(item, pages[item.caddr])
+                # next pages are left out, so a new page needs a free, enabled lane
+                busy = {held.lane for held in resident.values()}
+                free = [lane for lane in range(lanes) if enabled >> lane & 1 and lane not in busy]
+                if not free:
+                    raise ValueError("demand for a new page while no enabled lane is free")
+                instance = _start(item, pages[item.caddr], free[0])
                 resident[item.caddr] = instance
                 instances.append(instance)
             if instance.status == STATUS_GOOD:
@@ -93,6 +100,10 @@
             if not resident[item].ended:
                 raise ValueError(f"lane of page {item:#x} freed before its end")
             del resident[item]
+        elif kind == "enable":
+            # a write that clears every present lane is ignored
+            if item & present:
+                enabled = item & present
         else:
             raise ValueError(f"unknown event {kind}")
     return fills, instances
diff -ruN -x __pycache__ a/rtl/pfe_intake.sv b/rtl/pfe_intake.sv
--- a/rtl/pfe_intake.sv
+++ b/rtl/pfe_intake.sv
@@ -406,10 +406,12 @@
     end
   end
 
+  // a write that clears every lane is ignored, because a later demand for a new page
+  // would wait for good and hold the write that enables them again behind it
   always_ff @(posedge clk) begin
     if (rst) begin
       lane_enable <= '1;
-    end else if (stage_config) begin
+    end else if (stage_config && |stage_entry[LANES-1:0]) begin
       lane_enable <= stage_entry[LANES-1:0];
     end
   end
diff -ruN -x __pycache__ a/tb/kerava_pfe_tb.sv b/tb/kerava_pfe_tb.sv
--- a/tb/kerava_pfe_tb.sv
+++ b/tb/kerava_pfe_tb.sv
@@ -223,7 +223,8 @@
           bit [31:0] value;
           register = packet.data[39:32];
           value = packet.data[31:0];
-          if (register == 8'h01) lane_mask = value[LANES-1:0];
+          // a LANE_ENABLE write that clears every lane leaves the register as it was
+          if (register == 8'h01 && value[LANES-1:0] != '0) lane_mask = value[LANES-1:0];
           if (register == 8'h00) begin
             if (switch_active || clksw_busy === 1'b1) begin
               switch_queued = 1;
@@ -336,7 +337,8 @@
         fail($sformatf("%0d credit pulses after rst_n rose, expected %0d", credit_pulses - release_credit_pulses, 2 * LANES));
     end
     if (monitor && (accepted.size() > 0 || request_queue.size() > 0) && cycle - last_progress > 5000) begin
-      fail($sformatf("watchdog: no transfer for 5000 cycles, %0d demands outstanding, %0d packets waiting", accepted.size(), request_queue.size()));
+      fail($sformatf("watchdog: no transfer for 5000 cycles, %0d demands outstanding, %0d packets waiting%s",
+                     accepted.size(), request_queue.size(), oldest_waiting()));
       finish_run();
     end
   end
@@ -1418,6 +1420,153 @@
     every_lane_freed();
   endtask
 
+  // A LANE_ENABLE write of 0 is ignored. An engine that takes it leaves a later demand for a new page waiting for good,
+  // with the write that would enable the lanes again and every later request behind it, so each case below that sends
+  // such a demand ends at the watchdog there, which names the demand.
+  task automatic run_lane_guard();
+    switch_clock(1'b1);
+    guard_after_traffic();
+    guard_while_decoding();
+    guard_one_lane();
+    guard_at_reset();
+    every_lane_freed();
+  endtask
+
+  function automatic string demand_text(int p, int line, bit [11:0] tag);
+    return $sformatf("page %0d line %0d tag %03h", p, line, tag);
+  endfunction
+
+  function automatic string oldest_waiting();
+    if (accepted.size() == 0) return "";
+    return {", the oldest without a fill for ", demand_text(accepted[0].page, accepted[0].line, accepted[0].tag)};
+  endfunction
+
+  // a demand for a page that no lane holds, sent right behind a LANE_ENABLE write of 0
+  function automatic void queue_guarded(int p, int line, longint earliest);
+    queue_config(8'h01, 32'h0, earliest);
+    $display("INFO demand for %s behind a LANE_ENABLE write of 0", demand_text(p, line, next_tag));
+    queue_demand(p, line, earliest);
+  endfunction
+
+  // Traffic in flight on every lane, then the zero write, a demand for a new page, the write of all ones and more
+  // demands. The second round enables the low lanes before the traffic, so a zero write taken as all ones would
+  // give the new page to a disabled lane.
+  task automatic guard_after_traffic();
+    for (int round = 0; round < 2; round++) begin
+      int first;
+      int guarded;
+      longint start;
+
+      first = make_pages(LANES + 4, STYLE_MIXED);
+      guarded = first + LANES;
+      start = cycle;
+      queue_config(8'h01, 32'(round == 0 ? ALL_LANES : LOW_LANES), start);
+      for (int i = 0; i < LANES; i++) begin
+        queue_demand(first + i, rand_range(0, 63), start + 1);
+        queue_demand(first + i, rand_range(0, 63), start + rand_range(2, 60));
+      end
+      queue_guarded(guarded, rand_range(0, 63), start + 80);
+      queue_config(8'h01, 32'(ALL_LANES), start + 81);
+      queue_demand(guarded, 63, start + 82);
+      for (int i = guarded + 1; i < first + LANES + 4; i++) queue_demand(i, rand_range(0, 63), start + 83);
+      for (int i = 0; i < LANES; i++) queue_demand(first + i, rand_range(0, 63), start + 84);
+      wait_sent();
+      wait_idle();
+      if (fetch_count[guarded] != 1) fail($sformatf("page %0d, demanded behind a zero write, was fetched %0d times", guarded, fetch_count[guarded]));
+      $display("INFO round %0d: page %0d, demanded behind a zero write, on lane %0d", round, guarded, pages[guarded].lane);
+    end
+  endtask
+
+  // The zero write and a demand for a new page reach the engine while every lane decodes a page, so the page can only
+  // become a next page.
+  task automatic guard_while_decoding();
+    int first;
+    bit decoding;
+    longint start;
+
+    first = make_pages(LANES + 2, STYLE_RANDOM);
+    for (int l = 0; l < LANES; l++) queue_demand(first + l, 63, cycle);
+    wait_sent();
+    start = cycle;
+    do begin
+      @(posedge core_clock);
+      decoding = 1;
+      for (int l = 0; l < LANES; l++) if (line_stg_cycle[first + l][0] == 0) decoding = 0;
+    end while (!decoding && cycle - start < 2000);
+
+    queue_guarded(first + LANES, rand_range(0, 63), cycle);
+    queue_demand(first + LANES + 1, rand_range(0, 63), cycle + 1);
+    for (int l = 0; l < LANES; l++) queue_demand(first + l, rand_range(0, 63), cycle + 2);
+    queue_demand(first + LANES, 0, cycle + 3);
+    wait_sent();
+    for (int l = 0; l < LANES; l++)
+      if (line_stg_cycle[first + l][0] == 0 || page_last_line[first + l] != 0)
+        fail($sformatf("page %0d of lane %0d was not decoding when the zero write was sent", first + l, l));
+    wait_idle();
+    for (int i = LANES; i < LANES + 2; i++)
+      if (fetch_count[first + i] != 1) fail($sformatf("page %0d, demanded behind a zero write, was fetched %0d times", first + i, fetch_count[first + i]));
+  endtask
+
+  // Every lane has a page when a write leaves one lane enabled. The pages demanded after it go to that lane alone, as
+  // its current or next page, while the other lanes finish their pages and stay idle. Release 1.0.1 passes this case,
+  // which fails on a guard that also drops a write leaving a single lane.
+  task automatic guard_one_lane();
+    localparam int ONE_LANE = 2;
+    int first;
+
+    first = make_pages(LANES + 3, STYLE_MIXED);
+    for (int l = 0; l < LANES; l++) queue_demand(first + l, 63, cycle);
+    queue_config(8'h01, 32'(1 << ONE_LANE), cycle + 30);
+    queue_demand(first + LANES, 63, cycle + 31);
+    for (int i = LANES; i < LANES + 3; i++) queue_demand(first + i, rand_range(0, 63), cycle + 31);
+    wait_sent();
+    wait_idle();
+    for (int i = LANES; i < LANES + 3; i++)
+      if (pages[first + i].lane != ONE_LANE || fetch_count[first + i] != 1)
+        fail($sformatf("page %0d, demanded with lane %0d alone enabled, was fetched %0d times, first on lane %0d",
+                       first + i, ONE_LANE, fetch_count[first + i], pages[first + i].lane));
+    queue_config(8'h01, 32'(ALL_LANES), cycle);
+    wait_sent();
+  endtask
+
+  // The last lane alone is enabled and a demand for its next page waits in intake, so the zero write behind it is
+  // still queued in the engine when rst_n falls. The first request after the reset is another zero write. The pages
+  // demanded behind it take lanes 0 to LANES-1 in order, which fails if either write was taken or if the reset left
+  // the register at the last lane.
+  task automatic guard_at_reset();
+    int current;
+    int held;
+    int after [LANES];
+
+    current = new_page(STYLE_RANDOM, PAGE_GOOD);
+    held = new_page(STYLE_MIXED, PAGE_GOOD);
+    queue_config(8'h01, 32'(LAST_LANE), cycle);
+    queue_demand(current, 63, cycle);
+    queue_demand(held, 5, cycle + 20);
+    queue_demand(held, 40, cycle + 21);
+    queue_config(8'h01, 32'h0, cycle + 22);
+    queue_demand(current, 10, cycle + 23);
+    wait_sent();
+    run_cycles(30);
+    if (page_last_line[current] != 0) fail($sformatf("page %0d ended before the reset", current));
+    #(0.137);
+    reset_assert();
+    repeat (10) @(posedge lclk);
+    for (int l = 0; l < LANES; l++) after[l] = new_page(STYLE_MIXED, PAGE_GOOD);
+    queue_guarded(after[0], rand_range(0, 63), 0);
+    for (int l = 1; l < LANES; l++) queue_demand(after[l], rand_range(0, 63), 0);
+    #(0.21);
+    reset_release();
+    run_cycles(26);
+    if (first_send_cycle != first_ready_cycle + 2)
+      fail($sformatf("first request after reset in cycle %0d, req_ready first high in cycle %0d", first_send_cycle, first_ready_cycle));
+    wait_idle();
+    for (int l = 0; l < LANES; l++)
+      if (fetch_count[after[l]] != 1 || pages[after[l]].lane != l)
+        fail($sformatf("page %0d, demanded after the reset, was fetched %0d times, first on lane %0d, expected once on lane %0d",
+                       after[l], fetch_count[after[l]], pages[after[l]].lane, l));
+  endtask
+
   // every fill slot stays in use while fills leave slowly, and demands crowd onto a few lines at a time, so that
   // one line completes slots on both sides of the head as the slot ring wraps.
   task automatic run_fill_ring();
@@ -1541,7 +1690,24 @@
     reset_release();
     run_cycles(26);
 
-    case (test)
+    run_tests();
+    finish_run();
+  end
+
+  // +test= takes a comma list, run in turn
+  task automatic run_tests();
+    int start;
+    start = 0;
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i == test.len() || test[i] == ",") begin
+        run_test(test.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload();
       "incompressible": run_incompressible();
       "readthrough": run_readthrough();
@@ -1554,9 +1720,13 @@
       "same_cycle": run_same_cycle();
       "lane_errors": run_lane_errors();
       "fill_ring": run_fill_ring();
-      default: fail($sformatf("unknown test %s", test));
+      "lane_guard": run_lane_guard();
+      "lane_guard_traffic": guard_after_traffic();
+      "lane_guard_decoding": guard_while_decoding();
+      "lane_guard_one_lane": guard_one_lane();
+      "lane_guard_reset": guard_at_reset();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    finish_run();
-  end
+  endtask
 
 endmodule
diff -ruN -x __pycache__ a/tests/model/test_fill_order.py b/tests/model/test_fill_order.py
--- a/tests/model/test_fill_order.py
+++ b/tests/model/test_fill_order.py
@@ -89,6 +89,45 @@
         with self.assertRaises(ValueError):
             expected([self.demand(1, 0, 0x100), ("free", 0x100)], self.pages)
 
+    def test_zero_lane_enable_is_ignored(self):
+        # bits above the present lanes count as 0
+        events = [("enable", 0b0110), ("enable", 0), ("enable", 0xF0), self.demand(1, 4, 0x100), self.demand(2, 7, 0x200)]
+        fills, instances = expected(events, self.pages, lanes=4)
+        self.assertEqual([instance.lane for instance in instances], [1, 2])
+        self.assertEqual(fills[0].data, line(self.good_data, 4))
+        self.assertEqual(fills[1].data, line(self.other_data, 7))
+
+    def test_zero_lane_enable_after_reset_value(self):
+        _, instances = expected([("enable", 0), self.demand(1, 0, 0x100)], self.pages, lanes=4)
+        self.assertEqual(instances[0].lane, 0)
+
+    def test_one_lane_left_takes_every_new_page(self):
+        events = [("enable", 0b0100), self.demand(1, 3, 0x100), ("end", 0x100), ("free", 0x100),
+                  self.demand(2, 5, 0x200), ("end", 0x200), ("free", 0x200), self.demand(3, 6, 0x100)]
+        fills, instances = expected(events, self.pages, lanes=4)
+        self.assertEqual([instance.lane for instance in instances], [2, 2, 2])
+        self.assertEqual([fill.tag for fill in fills], [1, 2, 3])
+        self.assertEqual(fills[2].data, line(self.good_data, 6))
+
+    def test_one_lane_left_refuses_a_second_page(self):
+        events = [("enable", 0b0100), self.demand(1, 3, 0x100), self.demand(2, 5, 0x200)]
+        with self.assertRaisesRegex(ValueError, "no enabled lane is free"):
+            expected(events, self.pages, lanes=4)
+
+    def test_cleared_lanes_keep_their_pages(self):
+        # lanes 0 and 1 hold pages when they are disabled, and still fill demands for them
+        pages = dict(self.pages)
+        pages[0x400] = Page(self.other)
+        events = [self.demand(1, 1, 0x100), self.demand(2, 2, 0x200), ("enable", 0b1000),
+                  self.demand(3, 8, 0x100), self.demand(4, 9, 0x200), ("demand", Demand(5, 10, 0x400, len(self.other)))]
+        fills, instances = expected(events, pages, lanes=4)
+        self.assertEqual([instance.lane for instance in instances], [0, 1, 3])
+        self.assertEqual([fill.data for fill in fills[2:]],
+                         [line(self.good_data, 8), line(self.other_data, 9), line(self.other_data, 10)])
+        events += [("end", 0x100), ("free", 0x100), self.demand(6, 0, 0x100)]
+        with self.assertRaisesRegex(ValueError, "no enabled lane is free"):
+            expected(events, pages, lanes=4)
+
 
 if __name__ == "__main__":
     unittest.main()
