--- a/rtl/l1d_snoop.sv
+++ b/rtl/l1d_snoop.sv
@@ -338,7 +338,7 @@
       cancel_pending <= 1'b0;
       snoop_hit <= 1'b0;
     end else begin
-      snoop_hit <= acting & (tag_hit | wb_hit);
+      snoop_hit <= acting & (tag_hit | wb_hit) & invalidate;
       if (acting) begin
         phase <= 3'd0;
         from_tags <= tag_transfer;
--- a/tb/l1d_ref_model.sv
+++ b/tb/l1d_ref_model.sv
@@ -48,6 +48,17 @@
     return code == SNOOP_READ_UNIQUE || code == SNOOP_CLEAN_INVALID || code == SNOOP_MAKE_INVALID;
   endfunction
 
+  // snoop-hit counter: only hits of invalidating snoops count, and it holds at 2^32-1
+  function automatic bit snoop_hit_counted(logic [3:0] code);
+    return snoop_invalidates(code);
+  endfunction
+
+  function automatic logic [31:0] counter_expected(logic [31:0] previous, longint hits);
+    if (longint'(previous) + hits > 64'hffff_ffff)
+      return '1;
+    return previous + 32'(hits);
+  endfunction
+
   // crresp codes
   localparam logic [4:0] CR_MISS = 5'b00000;
   localparam logic [4:0] CR_SHARED = 5'b01000;
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -1231,7 +1231,8 @@
     if (snoop.op.check_cr && snoop.cr != snoop.op.expect_cr)
       fail($sformatf("snoop %b to %h: crresp %b, expected %b", snoop.op.code, {line, 5'b0},
                      snoop.cr, snoop.op.expect_cr));
-    if (snoop.cr != CR_MISS) begin
+    // an invalidating snoop that hits an S line answers as a miss, so the tests count those
+    if (snoop.cr != CR_MISS && snoop_hit_counted(snoop.op.code)) begin
       snoops_sure_hit++;
     end
 
@@ -3183,7 +3184,7 @@
     count_check(1);
     // carry into bit 12 of the counter
     subtest("count_many");
-    count_check(1, 4200);
+    count_check(1, 300);
     subtest("count_off");
     ring_write(5'b00011);
     count_check(0);
@@ -3221,31 +3222,216 @@
     join
   endtask
 
-  task automatic count_check(bit counting, int snoop_count = 12);
+  // Snoop-hit counter: hits of invalidating snoops only
+  logic [3:0] sharing_codes[5] = '{SNOOP_READ_ONCE, SNOOP_READ_SHARED, SNOOP_READ_CLEAN,
+                                   SNOOP_READ_NOT_SHARED_DIRTY, SNOOP_CLEAN_SHARED};
+  logic [3:0] invalidating_codes[3] = '{SNOOP_READ_UNIQUE, SNOOP_CLEAN_INVALID, SNOOP_MAKE_INVALID};
+  int count_line_next = 200;
+
+  function automatic logic [31:0] count_va();
+    // split lines share their bytes with the agent
+    if (count_line_next % 8 == 5)
+      count_line_next++;
+    count_line_next++;
+    return line_va(count_line_next - 1, 0);
+  endfunction
+
+  // Capture the counter once the last hit has had its 16 ring_clk periods to cross
+  task automatic counter_read(output bit [31:0] counter);
     bit [4:0] fields;
-    bit [31:0] counter_before;
-    bit [31:0] counter_after;
-    longint hits;
-    for (int i = 0; i < 8; i++)
-      load_and_wait(i % 2, line_va(100 + i, 0));
     wait_bus_idle();
     ring_idle(18);
-    ring_read(fields, counter_before);
+    ring_read(fields, counter);
+    if (fields != ring_fields)
+      fail($sformatf("ring settings %b beside the counter, expected %b", fields, ring_fields));
+  endtask
+
+  task automatic counter_expect(string what, bit [31:0] previous, longint hits, bit counting = 1);
+    bit [31:0] counter;
+    bit [31:0] expected;
+    counter_read(counter);
+    expected = counting ? counter_expected(previous, hits) : previous;
+    if (counter != expected)
+      fail($sformatf("%s: snoop-hit counter %0d, expected %0d (%0d from %0d, counting %b)", what,
+                     counter, expected, hits, previous, counting));
+    if (counting && longint'(previous) + hits > 64'hffff_ffff)
+      $display("%s: counter saturated at %h", what, counter);
+    $display("%s: counter %0d to %0d over %0d counted hits", what, previous, counter, hits);
+  endtask
+
+  // Two groups of sixteen lines take turns: one is filled while the other, filled in the round
+  // before, is snooped. Two lines of each group take sharing snoops, which are not counted, and
+  // fourteen take invalidating snoops, which are.
+  task automatic count_check(bit counting, int rounds = 1);
+    bit [31:0] previous;
+    longint hits;
+    // take the lines from the agent first, so that their fills install E
+    for (int i = 0; i < 32; i++)
+      push_agent(AGENT_WRITE, pa_line_of(line_va(100 + i, 0)), SNOOP_READ_UNIQUE);
+    counter_read(previous);
     hits = snoops_sure_hit;
-    for (int i = 0; i < snoop_count; i++) begin
-      push_agent(AGENT_READ, pa_line_of(line_va(100 + i % 8, 0)), SNOOP_READ_SHARED);
-      if (snoop_count <= 12 || agent_queue.size() > 16)
-        wait_bus_idle();
+    for (int round = 0; round <= rounds; round++) begin
+      if (round < rounds)
+        for (int i = 0; i < 16; i++)
+          push_load(i % 2, line_va(100 + 16 * (round % 2) + i, 0));
+      if (round > 0)
+        for (int i = 0; i < 16; i++)
+          push_agent(AGENT_READ, pa_line_of(line_va(100 + 16 * ((round - 1) % 2) + i, 0)),
+                     i < 2 ? sharing_codes[(round + i) % 5] : invalidating_codes[(round + i) % 3]);
+      wait_bus_idle();
     end
+    hits = snoops_sure_hit - hits;
+    counter_expect($sformatf("%0d snoops", 16 * rounds), previous, hits, counting);
+  endtask
+
+  task automatic count_snoop(bit [26:0] line, logic [3:0] code, logic [4:0] expect_cr);
+    if (code == SNOOP_MAKE_INVALID)
+      push_agent(AGENT_WRITE, line, code, '1, random_line(), 0, 0, 0, 1, expect_cr);
+    else
+      push_agent(AGENT_READ, line, code, '0, '0, 0, 0, 0, 1, expect_cr);
     wait_bus_idle();
+  endtask
+
+  task automatic count_cache_lines();
+    bit [31:0] previous;
+    longint hits;
+
+    subtest("count_invalidating_lines");
+    counter_read(previous);
+    hits = 0;
+    for (int k = 0; k < 3; k++) begin
+      logic [31:0] vaddr;
+      vaddr = count_va();
+      load_and_wait(0, vaddr);
+      count_snoop(pa_line_of(vaddr), invalidating_codes[k], CR_UNIQUE_GONE);
+      hits++;
+
+      // an S line answers as a miss, and the hit still counts
+      vaddr = count_va();
+      load_and_wait(1, vaddr);
+      count_snoop(pa_line_of(vaddr), sharing_codes[k], CR_UNIQUE_KEPT);
+      count_snoop(pa_line_of(vaddr), invalidating_codes[k], CR_MISS);
+      hits++;
+
+      vaddr = count_va();
+      load_and_wait(0, vaddr);
+      push_store(vaddr + 8, rng64(), 8'hff);
+      wait_quiet();
+      count_snoop(pa_line_of(vaddr), invalidating_codes[k],
+                  invalidating_codes[k] == SNOOP_MAKE_INVALID ? CR_UNIQUE_GONE : CR_DIRTY_GONE);
+      hits++;
+
+      // a miss is not counted
+      count_snoop(pa_line_of(vaddr), invalidating_codes[k], CR_MISS);
+    end
+    counter_expect("invalidating snoops on E, S and M lines", previous, hits);
+
+    subtest("count_sharing_lines");
+    counter_read(previous);
+    for (int k = 0; k < 5; k++) begin
+      logic [31:0] vaddr;
+      vaddr = count_va();
+      load_and_wait(1, vaddr);
+      count_snoop(pa_line_of(vaddr), sharing_codes[k], CR_UNIQUE_KEPT);
+      count_snoop(pa_line_of(vaddr), sharing_codes[(k + 1) % 5], CR_SHARED);
+
+      vaddr = count_va();
+      load_and_wait(0, vaddr);
+      push_store(vaddr + 16, rng64(), 8'hff);
+      wait_quiet();
+      count_snoop(pa_line_of(vaddr), sharing_codes[k], CR_DIRTY_KEPT);
+    end
+    counter_expect("sharing snoops on E, S and M lines", previous, 0);
+  endtask
+
+  // Snoops that find their line in a write-back entry
+  task automatic count_writeback();
+    logic [3:0] codes[6];
+    bit [31:0] previous;
+    longint hits;
+    codes = '{SNOOP_READ_UNIQUE, SNOOP_READ_SHARED, SNOOP_CLEAN_INVALID, SNOOP_READ_ONCE,
+              SNOOP_MAKE_INVALID, SNOOP_CLEAN_SHARED};
+
+    subtest("count_writeback_awvalid");
+    quiet_knobs();
+    counter_read(previous);
+    hits = 0;
+    for (int i = 0; i < 6; i++) begin
+      logic [31:0] a;
+      logic [31:0] b;
+      logic [31:0] c;
+      bit [26:0] victim;
+      longint start;
+      dirty_pair(20 + 2 * i, a, b, c);
+      aw_ready_hold = 1;
+      push_load(0, c);
+      start = cycle;
+      while (!axi_awvalid && cycle - start < 300)
+        @(posedge clk);
+      if (!axi_awvalid) begin
+        fail("no write-back for a dirty victim");
+        aw_ready_hold = 0;
+        continue;
+      end
+      victim = axi_awaddr[31:5];
+      if (codes[i] == SNOOP_MAKE_INVALID)
+        push_agent(AGENT_WRITE, victim, codes[i], '1, random_line(), 0, 0, 0, 1, CR_UNIQUE_GONE);
+      else
+        push_agent(AGENT_READ, victim, codes[i], '0, '0, 0, 0, 0, 1, CR_WRITE_PENDING);
+      if (snoop_hit_counted(codes[i]))
+        hits++;
+      wait_cycles(25);
+      aw_ready_hold = 0;
+      wait_quiet();
+      wait_bus_idle();
+    end
+    counter_expect("snoops on write-back entries with AWVALID high", previous, hits);
+
+    // timed from the fill's first beat, so the victim is in the cache, in its write-back entry
+    // ahead of AWVALID, or written; crresp tells which
+    subtest("count_writeback_handover");
+    counter_read(previous);
+    hits = snoops_sure_hit;
+    for (int offset = 6; offset < 30; offset++) begin
+      logic [31:0] a;
+      logic [31:0] b;
+      logic [31:0] c;
+      aw_ready_percent = 100;
+      dirty_pair(32 + offset, a, b, c);
+      aw_ready_percent = 40;
+      push_load(0, c);
+      push_agent(AGENT_READ, pa_line_of(offset % 2 ? a : b), invalidating_codes[offset % 3],
+                 '0, '0, 0, 1, offset, 0, '0, pa_line_of(c));
+      wait_quiet();
+      wait_bus_idle();
+    end
+    quiet_knobs();
     hits = snoops_sure_hit - hits;
-    ring_idle(18);
-    ring_read(fields, counter_after);
-    if (counting && counter_after - counter_before != 32'(hits))
-      fail($sformatf("snoop-hit counter rose by %0d for %0d hits", counter_after - counter_before, hits));
-    if (!counting && counter_after != counter_before)
-      fail($sformatf("snoop-hit counter rose by %0d with counting disabled", counter_after - counter_before));
-    $display("counter %0d to %0d over %0d hits", counter_before, counter_after, hits);
+    counter_expect("invalidating snoops around the write-back hand-over", previous, hits);
+  endtask
+
+  task automatic count_enable();
+    bit [31:0] previous;
+    for (int enabled = 0; enabled < 2; enabled++) begin
+      subtest(enabled ? "count_enabled_again" : "count_disabled");
+      ring_write(enabled ? 5'b00111 : 5'b00011);
+      counter_read(previous);
+      for (int k = 0; k < 3; k++) begin
+        logic [31:0] vaddr;
+        vaddr = count_va();
+        load_and_wait(k % 2, vaddr);
+        count_snoop(pa_line_of(vaddr), invalidating_codes[k], CR_UNIQUE_GONE);
+      end
+      counter_expect(enabled ? "invalidating snoops with count_en high"
+                     : "invalidating snoops with count_en low", previous, 3, 1'(enabled));
+    end
+  endtask
+
+  task automatic test_snoop_count();
+    quiet_knobs();
+    count_cache_lines();
+    count_writeback();
+    count_enable();
   endtask
 
   // Translation, permission and bus errors
@@ -3896,6 +4082,7 @@
       "ordering": test_ordering();
       "aliases": test_aliases();
       "ring": test_ring();
+      "snoop_count": test_snoop_count();
       "errors": test_errors();
       "resets": test_resets();
       "fills": test_fills();
