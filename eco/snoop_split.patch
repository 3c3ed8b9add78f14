--- a/rtl/l1d_snoop.sv
+++ b/rtl/l1d_snoop.sv
@@ -54,6 +54,7 @@
     IDLE,
     LOOK0,
     LOOK1,
+    CAPTURE,
     MERGE,
     ACT,
     WAIT,
@@ -74,6 +75,8 @@
   logic         request_gated_clk;
 
   // per-way results of the two tag reads
+  logic [1:0][21:0] colour1_tags;
+  logic         colour1_gated_clk;
   logic [1:0]   match0;
   logic [1:0]   exclusive0;
   logic [1:0]   dirty0;
@@ -83,8 +86,11 @@
   logic [1:0]   ptag_match;
   logic [1:0]   ptag_exclusive;
   logic [1:0]   ptag_dirty;
+  logic [1:0]   colour1_match;
+  logic [1:0]   colour1_exclusive;
+  logic [1:0]   colour1_dirty;
 
-  // race tracker answer, taken in S3
+  // race tracker answer, taken in S4
   logic         fill_wait;
   logic         wb_hit;
   logic         wb_selected;
@@ -136,7 +142,7 @@
 
   assign accept = ace_acvalid & ace_acready;
 
-  // Compare one physical-tag word with the snoop's line
+  // Compare colour 0 straight from the macro
   always_comb begin
     for (int w = 0; w < 2; w++) begin
       ptag_match[w] = (ptag_data[24*w+23 -: 2] != 2'd0) & (ptag_data[24*w+21 -: 20] == line[31:12]);
@@ -145,7 +151,16 @@
     end
   end
 
-  // Decide in S4 from registered matches
+  // Compare colour 1 from its registered tags
+  always_comb begin
+    for (int w = 0; w < 2; w++) begin
+      colour1_match[w] = (colour1_tags[w][21:20] != 2'd0) & (colour1_tags[w][19:0] == line[31:12]);
+      colour1_exclusive[w] = colour1_match[w] & colour1_tags[w][21];
+      colour1_dirty[w] = colour1_match[w] & (colour1_tags[w][21:20] == 2'd3);
+    end
+  end
+
+  // Decide in S5 from registered matches
   assign acting = (stage == ACT) & !fill_wait;
   assign tag_hit = (|match0) | (|match1);
   assign tag_exclusive = (|exclusive0) | (|exclusive1);
@@ -177,6 +192,9 @@
       stage_next = LOOK1;
     end
     if (stage == LOOK1) begin
+      stage_next = CAPTURE;
+    end
+    if (stage == CAPTURE) begin
       stage_next = MERGE;
     end
     if (stage == MERGE) begin
@@ -233,7 +251,7 @@
 
   assign snoop_line = line;
 
-  // Register colour 0 matches in S2 and colour 1 matches in S3
+  // Register colour 0 matches in S2
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       match0 <= 2'b00;
@@ -246,6 +264,26 @@
     end
   end
 
+  // Register colour 1's raw tags in S3
+  // Nothing is compared here, because the physical-tag read leaves too little of the cycle.
+  l1d_clock_gate u_colour1_gate (
+    .clk(clk),
+    .enable(stage == CAPTURE),
+    .scan_en(scan_en),
+    .gated_clk(colour1_gated_clk)
+  );
+
+  always_ff @(posedge colour1_gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      colour1_tags <= '0;
+    end else begin
+      for (int w = 0; w < 2; w++) begin
+        colour1_tags[w] <= ptag_data[24*w+23 -: 22];
+      end
+    end
+  end
+
+  // Register colour 1 matches and the tracker's answer in S4
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       match1 <= 2'b00;
@@ -256,9 +294,9 @@
       wb_selected <= 1'b0;
       wb_pass_dirty <= 1'b0;
     end else if (stage == MERGE) begin
-      match1 <= ptag_match;
-      exclusive1 <= ptag_exclusive;
-      dirty1 <= ptag_dirty;
+      match1 <= colour1_match;
+      exclusive1 <= colour1_exclusive;
+      dirty1 <= colour1_dirty;
       fill_wait <= race_fill_wait;
       wb_hit <= race_wb_hit;
       wb_selected <= race_wb_entry;
@@ -266,13 +304,13 @@
     end
   end
 
-  // Merge colour 1 with colour 0 and the tracker in S3
+  // Merge colour 1 with colour 0 and the tracker in S4
   // The way is an OR of both colours' matches, because the line is never valid in both.
-  assign merge_match = ptag_match;
+  assign merge_match = colour1_match;
   assign merge_hit = (|match0) | (|merge_match);
   assign merge_colour = |merge_match;
   assign merge_way = merge_match[1] | match0[1];
-  assign merge_dirty = (|dirty0) | (|ptag_dirty);
+  assign merge_dirty = (|dirty0) | (|colour1_dirty);
 
   // Register every array request so that arbitration starts from flip-flops
   always_ff @(posedge clk or negedge rst_n) begin
@@ -288,7 +326,7 @@
     end else begin
       read_tags <= (stage_next == LOOK0) | (stage_next == LOOK1);
       read_colour <= stage_next == LOOK1;
-      holding <= (stage_next == LOOK0) | (stage_next == LOOK1) | (stage_next == MERGE) | ((stage == MERGE) & !race_fill_wait);
+      holding <= (stage_next == LOOK0) | (stage_next == LOOK1) | (stage_next == CAPTURE) | (stage_next == MERGE) | ((stage == MERGE) & !race_fill_wait);
       write_tags <= (stage == MERGE) & !race_fill_wait & merge_hit;
       if (stage == MERGE) begin
         read_data <= !race_fill_wait & merge_dirty & !make_invalid;
@@ -314,13 +352,13 @@
   assign tag_write_way = request_way;
   assign tag_write_invalidate = invalidate;
 
-  // Read the dirty line in S4 (first pair) and S5 (other pair)
+  // Read the dirty line in S5 (first pair) and S6 (other pair)
   assign data_read = read_data;
   assign data_read_set = {request_colour, line[11:5]};
   assign data_read_way = request_way;
   assign data_read_pair = request_pair;
 
-  // Read a write-back entry one dword a cycle from S4, in beat order
+  // Read a write-back entry one dword a cycle from S5, in beat order
   assign wb_entry = wb_selected;
   assign wb_read = (acting & wb_transfer) | ((stage == RESP) & from_wb & (phase <= 3'd2));
   assign wb_dword = first_dword + ((stage == RESP) ? phase[1:0] + 2'd1 : 2'd0);
@@ -329,7 +367,7 @@
   assign wb_cancel = (acting & !tag_hit & wb_hit & wb_pass_dirty & make_invalid)
                    | ((stage == RESP) & cancel_pending & (phase == 3'd2));
 
-  // Count the cycles after S4
+  // Count the cycles after S5
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       phase <= 3'd0;
@@ -368,7 +406,7 @@
 
   assign ace_crvalid = cr_busy;
 
-  // Bank data arrive in S6 and S7, entry data from S5 to S8
+  // Bank data arrive in S7 and S8, entry data from S6 to S9
   assign bank_capture = (stage == RESP) & from_tags & ((phase == 3'd1) | (phase == 3'd2));
   assign wb_capture = (stage == RESP) & from_wb & (phase <= 3'd3);
   assign even_slot = {phase == 3'd2, 1'b0} - {1'b0, first_dword[0]};
--- a/model/README.rst
+++ b/model/README.rst
@@ -127,9 +127,9 @@
    * - write-back entry
      - one; held, AWVALID up, AW done, then W and B
    * - snoop
-     - S0 handshake, S1 and S2 tag reads, S3 race-tracker consult, S4 tag write and first data
-       read, S5 CR and second data read, S6 CD; hold on the sets from S1 to S4; wait and restart at
-       S1
+     - S0 handshake, S1 and S2 tag reads, S3 colour 1's raw tags registered, S4 compare and
+       race-tracker consult, S5 tag write and first data read, S6 CR and second data read, S7 CD;
+       hold on the sets from S1 to S5; wait and restart at S1
    * - arrays
      - one line: physical-tag state (the virtual tag copies follow it, as every write of state
        writes all three arrays together, except the store's E to M), one data dword, memory
@@ -227,6 +227,31 @@
 configurations in one model the search alone passed 900,000 states, and the progress check would
 have taken more than an hour.
 
+Splitting the snoop's colour 1 compare from its tag read added stage S3 and moved the hold's end to
+S5. Both configurations were run before and after the split on one machine, on four threads:
+
+.. list-table::
+   :header-rows: 1
+
+   * - model
+     - states, S0 to S6
+     - states, S0 to S7
+     - rules fired, S0 to S7
+     - time, S0 to S6
+     - time, S0 to S7
+   * - l1d_pipeline
+     - 145,464
+     - 170,628
+     - 16,380,288
+     - 137 s
+     - 171 s
+   * - l1d_pipeline_other_page
+     - 43,493
+     - 52,151
+     - 3,754,872
+     - 24 s
+     - 31 s
+
 Each property was seen to fail on a broken rule (``make model-faults``):
 
 .. list-table::
@@ -286,8 +311,8 @@
      - deadlock
    * - pipeline
      - 1
-     - no snoop hold from S1 to S4
-     - memory holds the latest committed store when nothing is dirty
+     - no snoop hold from S1 to S5
+     - one writer
    * - pipeline
      - 2
      - older-store mask taken at C1 instead of at acceptance
@@ -299,7 +324,7 @@
    * - pipeline
      - 4
      - a waiting snoop keeps its hold on the sets
-     - loads are answered (progress)
+     - loads are answered, the store buffer drains, snoops complete, fills complete (progress)
    * - pipeline
      - 5
      - AWVALID may rise in the cycle of the tracker's consult
@@ -320,6 +345,14 @@
      - 9
      - AC taken before an earlier fill's first R beat is accepted
      - one writer
+   * - pipeline
+     - 11
+     - snoop hold leaves out S3
+     - one writer
+   * - pipeline
+     - 12
+     - snoop hold leaves out S4
+     - memory holds the latest committed store when nothing is dirty
    * - pipeline, other page
      - 10
      - a unique fill never hands its store back
@@ -344,10 +377,10 @@
    hit. A store entry marks only the older loads whose data are not yet decided (skid, C1, C2,
    parked), clears a mark when that load hits, is fully forwarded or is answered, and keeps it
    through a replay.
-#. An AC handed over in the same cycle as the interconnect started a fill's burst reached S3 before
-   the first beat was accepted, so the snoop missed, and both agents held the line unique. A snoop
-   ordered after a fill is handed over no earlier than the cycle after that fill's first R beat
-   handshake, and the race tracker decides on the registered first-beat flag.
+#. An AC handed over in the same cycle as the interconnect started a fill's burst reached the race
+   tracker's consult before the first beat was accepted, so the snoop missed, and both agents held
+   the line unique. A snoop ordered after a fill is handed over no earlier than the cycle after that
+   fill's first R beat handshake, and the race tracker decides on the registered first-beat flag.
 #. The testbench found a wait across two lines that the first one-line model could not hold. A store
    to line Y merged into its fill only after every older load was answered, one of them a load of
    line X parked on X's fill. The interconnect held X's data behind the agent's snoop of X, which
@@ -366,12 +399,21 @@
    unique fill now hands its store back whenever the merge is still held after a bounded wait, not
    only when an alias fill waits on it.
 
+The model with the snoop split over S0 to S7 found no counterexample as first written. Neither did
+a hold that ends at S4, as it did before the split, because a snoop that hits takes the tag port
+itself in S5, and after a miss the only write that could bring the line in is the install of a fill
+that the consult has already made the snoop wait for. A hold that leaves
+out S3 or S4 fails (faults 11 and 12). In the first a unique fill installs M in S3, after the
+snoop's tag read and before its consult, and the snoop answers as a miss. In the second a store
+that looked up in S2 writes M in S4 to a line that the snoop read as E, and the snoop leaves the
+line S without its data.
+
 A further variant cleared a store's mark of an older load as soon as that load first read the
 arrays, which is the plain wording of the rule. It found no counterexample at this size. The mark is
 kept through a replay all the same, because a replayed load reads the arrays a second time.
 
 Two more points had to be decided to write the models. A write-back entry does not raise AWVALID
-while the active snoop is for its line, so an answer of "AWVALID low" given in S3 still holds when
-S4 cancels the entry. The line compare between fill entries may look at older entries only while
+while the active snoop is for its line, so an answer of "AWVALID low" given in S4 still holds when
+S5 cancels the entry. The line compare between fill entries may look at older entries only while
 MMU requests go out in allocation order and the MMU answers in order. Otherwise an entry must also
 wait for a younger one that has passed its compare.
--- a/model/l1d_pipeline.m
+++ b/model/l1d_pipeline.m
@@ -22,7 +22,7 @@
   OtherStage : enum { O_IDLE, O_AR };
   HeadStage  : enum { H_IDLE, H_C2, H_WRITE, H_FILL };
   FillStage  : enum { F_IDLE, F_SEARCH, F_AR, F_R1, F_BURST, F_FULL, F_DATA, F_TAGS };
-  SnoopStage : enum { SN_IDLE, SN_1, SN_2, SN_3, SN_4, SN_5, SN_CD, SN_WAIT, SN_OTHER };
+  SnoopStage : enum { SN_IDLE, SN_1, SN_2, SN_3, SN_4, SN_5, SN_6, SN_CD, SN_WAIT, SN_OTHER };
   Source     : enum { FROM_NONE, FROM_TAGS, FROM_HELD, FROM_AWVALID };
   WbStage    : enum { W_IDLE, W_HELD, W_AWVALID, W_SENT };
   Holder     : enum { O_INV, O_SHD, O_UNQ };
@@ -128,7 +128,7 @@
 function dirty() : boolean;
 begin
   return s.ptag = MOD | s.wb.stage != W_IDLE
-    | ((s.snoop.stage = SN_5 | s.snoop.stage = SN_CD) & s.snoop.source != FROM_NONE)
+    | ((s.snoop.stage = SN_6 | s.snoop.stage = SN_CD) & s.snoop.source != FROM_NONE)
     | ((s.fill.stage = F_DATA | s.fill.stage = F_TAGS) & s.fill.unique);
 end;
 
@@ -217,8 +217,15 @@
     vtag_port[p] := false;
   endfor;
 
-  -- The snoop holds every other tag write to its sets from S1 to S4.
-  hold := s.snoop.stage = SN_1 | s.snoop.stage = SN_2 | s.snoop.stage = SN_3 | s.snoop.stage = SN_4;
+  -- The snoop holds every other tag write to its sets from S1 to S5.
+  hold := s.snoop.stage = SN_1 | s.snoop.stage = SN_2 | s.snoop.stage = SN_3 | s.snoop.stage = SN_4
+          | s.snoop.stage = SN_5;
+  if FAULT = 11 then
+    hold := hold & s.snoop.stage != SN_3;
+  end;
+  if FAULT = 12 then
+    hold := hold & s.snoop.stage != SN_4;
+  end;
   if FAULT = 4 & s.snoop.stage = SN_WAIT then
     hold := true;
   end;
@@ -251,6 +258,9 @@
     tag_port := true;
     n.snoop.stage := SN_3;
   case SN_3:
+    -- colour 1's raw tags registered, no port
+    n.snoop.stage := SN_4;
+  case SN_4:
     if past_first_beat(s.fill.stage) & FAULT != 3 then
       n.snoop.stage := SN_WAIT;
       undefine n.snoop.tag;
@@ -264,9 +274,9 @@
       else
         n.snoop.source := FROM_NONE;
       end;
-      n.snoop.stage := SN_4;
+      n.snoop.stage := SN_5;
     end;
-  case SN_4:
+  case SN_5:
     tag_port := true;
     for p : Pipe do
       vtag_port[p] := true;
@@ -294,8 +304,8 @@
       n.snoop.data := s.wb.data;
     else
     endswitch;
-    n.snoop.stage := SN_5;
-  case SN_5:
+    n.snoop.stage := SN_6;
+  case SN_6:
     if s.snoop.source = FROM_TAGS then
       data_port := true;
     end;
@@ -460,7 +470,7 @@
   switch s.wb.stage
   case W_HELD:
     -- AWVALID stays low from the race tracker's consult to the cancel.
-    if bus = BUS_WRITE & (s.snoop.stage != SN_3 | FAULT = 5) & n.wb.stage = W_HELD then
+    if bus = BUS_WRITE & (s.snoop.stage != SN_4 | FAULT = 5) & n.wb.stage = W_HELD then
       n.wb.stage := W_AWVALID;
     end;
   case W_AWVALID:
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -887,6 +887,7 @@
           if (reads[index].beats_sent == 0) begin
             fill_not_seen_installed[reads[index].line] = -1;
             trigger_base[reads[index].line] = cycle;
+            first_beat_cycle[reads[index].line] = cycle;
             if (reads[index].user == 2'd1)
               trigger_unique_base[reads[index].line] = cycle;
           end
@@ -1093,6 +1094,7 @@
     agent_op_t op;
     longint ac_cycle;
     longint cr_first;
+    longint cd_first;
     bit cr_done;
     logic [4:0] cr;
     bit contended;
@@ -1106,6 +1108,24 @@
     bit last;
   } snoop_beat_t;
 
+  // Snoop timing without contention, counted from the AC transfer
+  localparam int SNOOP_CR_CYCLES = 6;
+  localparam int SNOOP_CD_CYCLES = 9;
+
+  typedef struct {
+    bit [26:0] line;
+    logic [3:0] code;
+    logic [4:0] cr;
+    logic [255:0] data;
+    longint ac_cycle;
+    longint cr_cycle;
+    longint cd_cycle;
+  } snoop_result_t;
+
+  snoop_result_t snoop_results[$];
+  bit keep_snoop_results = 0;
+  bit cd_valid_before = 0;
+
   agent_op_t agent_queue[$];
   longint head_waiting_since = -1;
   snoop_t snoops[$];
@@ -1118,6 +1138,7 @@
   longint last_cd_beat = -100;
   longint trigger_base[bit [26:0]];
   longint trigger_unique_base[bit [26:0]];
+  longint first_beat_cycle[bit [26:0]];
 
   function automatic void push_agent(agent_kind_t kind, bit [26:0] line, logic [3:0] code,
                                      logic [31:0] be = '0, logic [255:0] data = '0,
@@ -1289,6 +1310,9 @@
       agent_has[line] = 1;
     end
 
+    if (keep_snoop_results)
+      snoop_results.push_back('{line, snoop.op.code, snoop.cr, cd_data, snoop.ac_cycle,
+                                snoop.cr_first, snoop.cd_first});
     if (trace)
       $display("%0d snoop of %h done, crresp %b", cycle, {line, 5'b0}, snoop.cr);
     // the snoop acted on the installed line, or the line left the block
@@ -1304,6 +1328,7 @@
       snoops.delete();
       snoop_beats.delete();
       beats_allowed = 0;
+      cd_valid_before = 0;
       ace_acvalid <= 1'b0;
       ace_crready <= 1'b0;
       ace_cdready <= 1'b0;
@@ -1321,6 +1346,29 @@
           ? writes_landed[snoops[last].op.line] : 0;
       end
 
+      // first CD beat, no earlier than the cycle after CR
+      // Data from a write-back entry start a cycle later than data from the line, and any recent
+      // write-back of the set counts as contention, so only the line's timing is checked exactly.
+      if (ace_cdvalid && !cd_valid_before) begin
+        int owner;
+        owner = -1;
+        foreach (snoops[i])
+          if (owner < 0 && snoops[i].cr_first >= 0 && snoops[i].cr_first < cycle
+              && snoops[i].cd_first < 0 && (snoops[i].cr_done ? snoops[i].cr[0] : ace_crresp[0]))
+            owner = i;
+        if (owner < 0) begin
+          fail("cdvalid rose with no DataTransfer response in an earlier cycle");
+        end else begin
+          int latency;
+          snoops[owner].cd_first = cycle;
+          latency = int'(cycle - snoops[owner].ac_cycle);
+          if (!snoops[owner].contended && latency != SNOOP_CD_CYCLES)
+            fail($sformatf("first CD beat %0d cycles after the AC transfer without contention, expected %0d",
+                           latency, SNOOP_CD_CYCLES));
+        end
+      end
+      cd_valid_before = ace_cdvalid;
+
       // CD beats belong to the oldest snoop that answered with data
       if (ace_cdvalid && ace_cdready) begin
         if (beats_allowed == 0)
@@ -1347,8 +1395,12 @@
             latency = int'(cycle - snoops[index].ac_cycle);
             if (ace_crresp[0])
               beats_allowed += 4;
-            if (!snoops[index].contended && latency > 6)
-              fail($sformatf("CR %0d cycles after the AC transfer without contention", latency));
+            if (latency < SNOOP_CR_CYCLES)
+              fail($sformatf("CR %0d cycles after the AC transfer, expected at least %0d", latency,
+                             SNOOP_CR_CYCLES));
+            else if (!snoops[index].contended && latency != SNOOP_CR_CYCLES)
+              fail($sformatf("CR %0d cycles after the AC transfer without contention, expected %0d",
+                             latency, SNOOP_CR_CYCLES));
             if (measure_cr && !snoops[index].contended && latency > cr_latency_max)
               cr_latency_max = latency;
           end
@@ -1455,7 +1507,7 @@
             end
             agent_busy[line] = agent_busy.exists(line) ? agent_busy[line] + 1 : 1;
             touched_line[line] = 1;
-            snoop = '{op, -1, -1, 0, '0, 0, 0, 0, '{0, 0, 0}};
+            snoop = '{op, -1, -1, -1, 0, '0, 0, 0, 0, '{0, 0, 0}};
             snoops.push_back(snoop);
             ace_acvalid <= 1'b1;
             ace_acaddr <= {line, op.first, 3'(rng())};
@@ -2093,6 +2145,8 @@
       fail($sformatf("load hit latency %0d cycles", hit_latency_max));
     if (cr_latency_max > 6 || cr_latency_max == 0)
       fail($sformatf("snoop CR latency %0d cycles", cr_latency_max));
+    if (cr_latency_max != SNOOP_CR_CYCLES)
+      fail($sformatf("snoop CR latency %0d cycles, expected %0d", cr_latency_max, SNOOP_CR_CYCLES));
   endtask
 
   // Random mix of everything
@@ -3434,6 +3488,475 @@
     count_enable();
   endtask
 
+  // Snoops against fills, stores and installs of their own set
+  typedef enum int {HOLD_E, HOLD_M, HOLD_S, HOLD_MISS} hold_state_t;
+
+  // Cycles from a store's transfer, or from a fill's first R beat, to its tag write when no snoop
+  // runs, with the quiet knobs, no MMU or R delay and the work started on an even cycle. A dirty
+  // victim is read into its write-back entry before its tags are invalidated.
+  localparam int HOLD_STORE_WRITE = 5;
+  localparam int HOLD_UPGRADE_WRITE = 15;
+  localparam int HOLD_SHARED_INSTALL = 16;
+  localparam int HOLD_UNIQUE_INSTALL = 11;
+  localparam int HOLD_VICTIM_WRITE = 14;
+  localparam int HOLD_DIRTY_VICTIM_WRITE = 20;
+
+  // Stages at which that write is planned, S0 being the AC transfer. An install writes the new tags
+  // three cycles after it invalidates the victim, so its sweep starts three stages earlier.
+  localparam int HOLD_FIRST_STAGE = -1;
+  localparam int HOLD_LAST_STAGE = 7;
+  localparam int HOLD_TAGS_AFTER_VICTIM = 3;
+
+  int hold_line_next[2];
+  int hold_set_next[2];
+  int hold_poison_next = 0;
+  int hold_off_target = 0;
+  int hold_store_first[2];
+  int hold_store_later[2];
+
+  function automatic string hold_state_name(int state);
+    case (state)
+      HOLD_E: return "E";
+      HOLD_M: return "M";
+      HOLD_S: return "S";
+      default: return "miss";
+    endcase
+  endfunction
+
+  // Take a fresh line of one colour from sets 64 to 127 of that colour, leaving out the split lines
+  function automatic logic [31:0] hold_line_va(int colour);
+    int line;
+    if (hold_line_next[colour] % 8 == 5)
+      hold_line_next[colour]++;
+    line = 128 * colour + 64 + hold_line_next[colour] % 64 + 256 * (hold_line_next[colour] / 64);
+    hold_line_next[colour]++;
+    return line_va(line, 0);
+  endfunction
+
+  // Take a fresh set of one colour from sets 0 to 63 of that colour, leaving out the split sets
+  function automatic int hold_set(int colour);
+    if (hold_set_next[colour] % 8 == 5)
+      hold_set_next[colour]++;
+    hold_set_next[colour]++;
+    return 128 * colour + (hold_set_next[colour] - 1) % 64;
+  endfunction
+
+  function automatic logic [255:0] hold_line_data(bit [26:0] line);
+    logic [255:0] data;
+    for (int k = 0; k < 4; k++)
+      data[64*k +: 64] = model.final_value({line, 2'(k)});
+    return data;
+  endfunction
+
+  function automatic logic [255:0] hold_merge(logic [255:0] data, int dword, logic [63:0] value,
+                                              logic [7:0] be);
+    for (int b = 0; b < 8; b++)
+      if (be[b])
+        data[64*dword + 8*b +: 8] = value[8*b +: 8];
+    return data;
+  endfunction
+
+  // Start timed work on an even cycle, since the pipes take fill answers in alternate cycles
+  function automatic longint hold_start();
+    longint start;
+    start = cycle + 8;
+    return start + start % 2;
+  endfunction
+
+  function automatic longint hold_fills(bit [26:0] line);
+    return ar_count.exists(line) ? ar_count[line] : 0;
+  endfunction
+
+  // crresp of a snoop to a line that holds still in the given state
+  function automatic logic [4:0] hold_cr(int state, logic [3:0] code);
+    case (state)
+      HOLD_E: return snoop_invalidates(code) ? CR_UNIQUE_GONE : CR_UNIQUE_KEPT;
+      HOLD_M: return snoop_invalidates(code) ? CR_DIRTY_GONE : CR_DIRTY_KEPT;
+      HOLD_S: return snoop_invalidates(code) ? CR_MISS : CR_SHARED;
+      default: return CR_MISS;
+    endcase
+  endfunction
+
+  // Take the oldest finished snoop of a line
+  function automatic bit hold_take(bit [26:0] line, output snoop_result_t result);
+    int found;
+    found = -1;
+    result = '{line, '0, '0, '0, -1, -1, -1};
+    foreach (snoop_results[i])
+      if (found < 0 && snoop_results[i].line == line)
+        found = i;
+    if (found < 0) begin
+      fail($sformatf("no finished snoop of %h", {line, 5'b0}));
+      return 0;
+    end
+    result = snoop_results[found];
+    snoop_results.delete(found);
+    return 1;
+  endfunction
+
+  // Probe the line's state with a sharing snoop
+  task automatic hold_probe(string what, bit [26:0] line, logic [4:0] expect_cr,
+                            logic [255:0] expect_data);
+    snoop_result_t probe;
+    push_agent(AGENT_READ, line, SNOOP_READ_SHARED);
+    wait_bus_idle(2000);
+    if (!hold_take(line, probe))
+      return;
+    if (probe.cr != expect_cr)
+      fail($sformatf("%s: later ReadShared answered %b, expected %b", what, probe.cr, expect_cr));
+    else if (probe.cr[0] && probe.data != expect_data)
+      fail($sformatf("%s: later ReadShared data %h, expected %h", what, probe.data, expect_data));
+  endtask
+
+  // A snoop that waits for no install answers at a fixed stage
+  task automatic hold_check_timing(string what, snoop_result_t result);
+    if (result.cr_cycle - result.ac_cycle != SNOOP_CR_CYCLES)
+      fail($sformatf("%s: CR %0d cycles after the AC transfer, expected %0d", what,
+                     result.cr_cycle - result.ac_cycle, SNOOP_CR_CYCLES));
+  endtask
+
+  // Bring a line to E, M or S, or leave it out of the cache
+  task automatic hold_prepare(logic [31:0] vaddr, int state, int pipe);
+    if (state == HOLD_MISS)
+      return;
+    if (state == HOLD_S) begin
+      push_agent(AGENT_READ, pa_line_of(vaddr), SNOOP_READ_SHARED);
+      wait_bus_idle();
+    end
+    load_and_wait(pipe, vaddr);
+    if (state == HOLD_M) begin
+      push_store(vaddr + 24, rng64(), 8'hff);
+      wait_quiet();
+    end
+  endtask
+
+  // The store head writes its bytes and M, or upgrades, or misses, at the given stage
+  task automatic hold_store_case(int state, int stage, logic [3:0] code, int colour);
+    logic [31:0] vaddr;
+    bit [26:0] line;
+    int dword;
+    logic [63:0] value;
+    logic [7:0] be;
+    logic [255:0] old_data;
+    logic [255:0] new_data;
+    longint fills;
+    longint start;
+    int offset;
+    snoop_result_t result;
+    bit store_first;
+    string what;
+    string outcome;
+    vaddr = hold_line_va(colour);
+    line = pa_line_of(vaddr);
+    dword = rng_below(4);
+    hold_prepare(vaddr, state, stage & 1);
+    wait_bus_idle();
+    snoop_results.delete();
+
+    old_data = hold_line_data(line);
+    be = 8'(rng()) | 8'h01;
+    value = old_data[64*dword +: 64] ^ (rng64() | 64'h1);
+    new_data = hold_merge(old_data, dword, value, be);
+    fills = hold_fills(line);
+    offset = (state == HOLD_S ? HOLD_UPGRADE_WRITE : HOLD_STORE_WRITE) - stage;
+    start = hold_start();
+    push_store(vaddr + 8 * dword, value, be, ASID_MAIN, start);
+    push_agent(AGENT_READ, line, code, '0, '0, start + offset);
+    wait_quiet(2000);
+    wait_bus_idle(2000);
+
+    what = $sformatf("store to %s line %h colour %0d at S%0d, snoop %b", hold_state_name(state),
+                     {line, 5'b0}, colour, stage, code);
+    if (!hold_take(line, result))
+      return;
+    if (result.ac_cycle - last_store_accept != offset) begin
+      $display("note: %s: AC %0d cycles after the store, not %0d", what,
+               result.ac_cycle - last_store_accept, offset);
+      hold_off_target++;
+    end
+
+    // decide from crresp and data whether the store wrote before the snoop read the line
+    store_first = 0;
+    case (state)
+      HOLD_E: begin
+        if (result.cr == hold_cr(HOLD_M, code)) begin
+          store_first = 1;
+          if (result.data != new_data)
+            fail($sformatf("%s: crresp %b with data %h, expected %h with the store", what,
+                           result.cr, result.data, new_data));
+        end else if (result.cr != hold_cr(HOLD_E, code)) begin
+          fail($sformatf("%s: crresp %b, expected %b or %b", what, result.cr,
+                         hold_cr(HOLD_E, code), hold_cr(HOLD_M, code)));
+        end
+      end
+      HOLD_M: begin
+        if (result.cr != hold_cr(HOLD_M, code))
+          fail($sformatf("%s: crresp %b, expected %b", what, result.cr, hold_cr(HOLD_M, code)));
+        else if (result.data == new_data)
+          store_first = 1;
+        else if (result.data != old_data)
+          fail($sformatf("%s: data %h, expected %h without the store or %h with it", what,
+                         result.data, old_data, new_data));
+      end
+      HOLD_S: begin
+        if (result.cr != CR_MISS && result.cr != hold_cr(HOLD_S, code))
+          fail($sformatf("%s: crresp %b, expected %b or %b", what, result.cr, CR_MISS,
+                         hold_cr(HOLD_S, code)));
+      end
+      default: begin
+        if (result.cr != CR_MISS)
+          fail($sformatf("%s: crresp %b, expected a miss", what, result.cr));
+      end
+    endcase
+    if (state == HOLD_E || state == HOLD_M) begin
+      hold_check_timing(what, result);
+      if (store_first)
+        hold_store_first[state == HOLD_M]++;
+      else
+        hold_store_later[state == HOLD_M]++;
+      if (result.cr[0] && result.cd_cycle - result.ac_cycle != SNOOP_CD_CYCLES)
+        fail($sformatf("%s: first CD beat %0d cycles after the AC transfer, expected %0d", what,
+                       result.cd_cycle - result.ac_cycle, SNOOP_CD_CYCLES));
+    end
+
+    // a store that the snoop did not see must fetch the line again and write it
+    fills = hold_fills(line) - fills;
+    if (fills != (store_first ? 0 : 1))
+      fail($sformatf("%s: %0d fills of the line after the snoop, expected %0d", what, fills,
+                     store_first ? 0 : 1));
+    outcome = "store after the snoop";
+    if (store_first)
+      outcome = "store seen by the snoop";
+    $display("%s: crresp %b, AC at %0d, %0d cycles after the store, %s", what, result.cr,
+             result.ac_cycle, result.ac_cycle - last_store_accept, outcome);
+
+    if (!store_first)
+      hold_probe(what, line, CR_DIRTY_KEPT, new_data);
+    else
+      hold_probe(what, line, snoop_invalidates(code) ? CR_MISS : CR_SHARED, '0);
+    load_and_wait(stage & 1, vaddr + 8 * dword);
+  endtask
+
+  // A fill of the snooped line takes its R beats and installs, at the given stage
+  task automatic hold_fill_case(int state, int stage, logic [3:0] code, int colour);
+    logic [31:0] vaddr;
+    bit [26:0] line;
+    int dword;
+    logic [63:0] value;
+    logic [7:0] be;
+    logic [255:0] new_data;
+    longint fills;
+    int offset;
+    snoop_result_t result;
+    logic [4:0] expect_cr;
+    string what;
+    if (state == HOLD_MISS) begin
+      vaddr = {VPN_POISON, 7'(hold_poison_next % 16), 5'b0};
+      hold_poison_next++;
+    end else begin
+      vaddr = hold_line_va(colour);
+    end
+    line = pa_line_of(vaddr);
+    dword = rng_below(4);
+    if (state == HOLD_S) begin
+      push_agent(AGENT_READ, line, SNOOP_READ_SHARED);
+      wait_bus_idle();
+    end
+    snoop_results.delete();
+
+    // the snoop is ordered after the fill, so its AC comes after the first beat
+    be = 8'(rng()) | 8'h01;
+    value = rng64();
+    new_data = hold_merge(hold_line_data(line), dword, value, be);
+    fills = hold_fills(line);
+    offset = (state == HOLD_M ? HOLD_UNIQUE_INSTALL : HOLD_SHARED_INSTALL) - stage;
+    if (offset < 1)
+      offset = 1;
+    if (state == HOLD_M)
+      push_store(vaddr + 8 * dword, value, be, ASID_MAIN, hold_start());
+    else
+      push_load(0, vaddr + 8 * dword, ASID_MAIN, hold_start());
+    push_agent(AGENT_READ, line, code, '0, '0, 0, 1, offset, 0, '0, '1, state == HOLD_M);
+    wait_quiet(2000);
+    wait_bus_idle(2000);
+
+    what = $sformatf("fill of %s line %h colour %0d installing at S%0d, snoop %b",
+                     hold_state_name(state), {line, 5'b0}, colour, stage, code);
+    if (!hold_take(line, result))
+      return;
+    if (!first_beat_cycle.exists(line) || result.ac_cycle - first_beat_cycle[line] != offset) begin
+      $display("note: %s: AC not %0d cycles after the first beat", what, offset);
+      hold_off_target++;
+    end
+
+    // the snoop waits for the install and acts on the installed line
+    expect_cr = hold_cr(state, code);
+    if (result.cr != expect_cr)
+      fail($sformatf("%s: crresp %b, expected %b", what, result.cr, expect_cr));
+    else if (result.cr[0] && result.data != new_data)
+      fail($sformatf("%s: data %h, expected %h", what, result.data, new_data));
+    fills = hold_fills(line) - fills;
+    if (fills != 1)
+      fail($sformatf("%s: %0d fills, expected 1", what, fills));
+    $display("%s: crresp %b, AC at %0d, %0d cycles after the first beat, CR %0d cycles after AC",
+             what, result.cr, result.ac_cycle, offset, result.cr_cycle - result.ac_cycle);
+
+    hold_probe(what, line, state == HOLD_MISS || snoop_invalidates(code) ? CR_MISS : CR_SHARED, '0);
+    if (state != HOLD_MISS)
+      load_and_wait(stage & 1, vaddr + 8 * dword);
+  endtask
+
+  // Another line's fill evicts the snooped line, or fills a set that lacks it, at the given stage
+  task automatic hold_install_case(int state, int stage, logic [3:0] code, int colour);
+    int set;
+    logic [31:0] target;
+    logic [31:0] other;
+    logic [31:0] spare;
+    logic [31:0] incoming;
+    bit [26:0] line;
+    int dword;
+    logic [255:0] old_data;
+    longint fills;
+    int offset;
+    snoop_result_t result;
+    bit allowed;
+    string what;
+    set = hold_set(colour);
+    target = line_va(set, 0);
+    incoming = line_va(set + 256, 0);
+    other = line_va(set + 512, 0);
+    spare = line_va(set + 768, 0);
+    line = pa_line_of(target);
+    dword = rng_below(4);
+
+    // the target, or the spare line, fills way 0 and the other line way 1, so the replacement bit
+    // names way 0
+    if (state == HOLD_S) begin
+      push_agent(AGENT_READ, line, SNOOP_READ_SHARED);
+      wait_bus_idle();
+    end
+    if (state == HOLD_MISS)
+      load_and_wait(0, spare);
+    else
+      load_and_wait(0, target + 8 * dword);
+    load_and_wait(1, other);
+    if (state == HOLD_M) begin
+      push_store(target + 8 * dword, rng64(), 8'(rng()) | 8'h80);
+      wait_quiet();
+    end
+    wait_bus_idle();
+    snoop_results.delete();
+
+    old_data = hold_line_data(line);
+    offset = (state == HOLD_M ? HOLD_DIRTY_VICTIM_WRITE : HOLD_VICTIM_WRITE) - stage;
+    if (offset < 0)
+      offset = 0;
+
+    // hold AWREADY low under sharing snoops, so that a dirty victim can be met with AWVALID up
+    aw_ready_hold = state == HOLD_M && !snoop_invalidates(code);
+    push_load(0, incoming, ASID_MAIN, hold_start());
+    push_agent(AGENT_READ, line, code, '0, '0, 0, 1, offset, 0, '0, pa_line_of(incoming));
+    wait_cycles(offset + 80);
+    aw_ready_hold = 0;
+    wait_quiet(2000);
+    wait_bus_idle(2000);
+
+    what = $sformatf("install over %s line %h colour %0d at S%0d, snoop %b",
+                     hold_state_name(state), {line, 5'b0}, colour, stage, code);
+    if (!hold_take(line, result))
+      return;
+    if (!first_beat_cycle.exists(pa_line_of(incoming))
+        || result.ac_cycle - first_beat_cycle[pa_line_of(incoming)] != offset) begin
+      $display("note: %s: AC not %0d cycles after the first beat", what, offset);
+      hold_off_target++;
+    end
+
+    // the snoop finds the line in the cache, in its write-back entry or gone
+    case (state)
+      HOLD_M: allowed = result.cr == hold_cr(HOLD_M, code) || result.cr == CR_DIRTY_GONE
+                        || result.cr == CR_WRITE_PENDING || result.cr == CR_MISS;
+      HOLD_MISS: allowed = result.cr == CR_MISS;
+      default: allowed = result.cr == hold_cr(state, code) || result.cr == CR_MISS;
+    endcase
+    if (!allowed)
+      fail($sformatf("%s: crresp %b", what, result.cr));
+    else if (result.cr[0] && result.data != old_data)
+      fail($sformatf("%s: data %h, expected %h", what, result.data, old_data));
+    hold_check_timing(what, result);
+    if (result.cr == CR_DIRTY_KEPT && result.cd_cycle - result.ac_cycle != SNOOP_CD_CYCLES)
+      fail($sformatf("%s: first CD beat %0d cycles after the AC transfer, expected %0d", what,
+                     result.cd_cycle - result.ac_cycle, SNOOP_CD_CYCLES));
+
+    // only a write whose AWVALID was up may still go out after the snoop
+    if (result.cr != CR_WRITE_PENDING && aw_valid_seen.exists(line)
+        && aw_valid_seen[line] > result.cr_cycle)
+      fail($sformatf("%s: write-back of the line at cycle %0d, after crresp %b", what,
+                     aw_valid_seen[line], result.cr));
+    $display("%s: crresp %b, AC at %0d, %0d cycles after the first beat", what, result.cr,
+             result.ac_cycle, offset);
+
+    // the target has left the cache, and the incoming and other lines stay
+    hold_probe(what, line, CR_MISS, '0);
+    fills = hold_fills(pa_line_of(incoming)) + hold_fills(pa_line_of(other));
+    load_and_wait(0, incoming + 8);
+    load_and_wait(1, other + 8);
+    fills = hold_fills(pa_line_of(incoming)) + hold_fills(pa_line_of(other)) - fills;
+    if (fills != 0)
+      fail($sformatf("%s: %0d fills for lines that should have stayed", what, fills));
+    load_and_wait(stage & 1, target + 8 * dword);
+  endtask
+
+  task automatic test_snoop_hold();
+    logic [3:0] codes[3];
+    codes = '{SNOOP_READ_SHARED, SNOOP_CLEAN_INVALID, SNOOP_READ_UNIQUE};
+    quiet_knobs();
+    mmu_delay_max = 0;
+    r_delay_max = 0;
+    keep_snoop_results = 1;
+    hold_store_first = '{0, 0};
+    hold_store_later = '{0, 0};
+    hold_line_next = '{0, 0};
+    hold_set_next = '{0, 0};
+
+    for (int state = HOLD_E; state <= HOLD_MISS; state++) begin
+      subtest($sformatf("hold_store_%s", hold_state_name(state)));
+      for (int stage = HOLD_FIRST_STAGE; stage <= HOLD_LAST_STAGE; stage++)
+        for (int sharing = 0; sharing < 2; sharing++)
+          hold_store_case(state, stage, sharing ? codes[0] : codes[1 + (stage & 1)],
+                          (stage + sharing) & 1);
+    end
+
+    for (int state = HOLD_E; state <= HOLD_MISS; state++) begin
+      subtest($sformatf("hold_fill_%s", hold_state_name(state)));
+      for (int stage = HOLD_FIRST_STAGE; stage <= HOLD_LAST_STAGE; stage++)
+        for (int sharing = 0; sharing < 2; sharing++)
+          hold_fill_case(state, stage, sharing ? codes[0] : codes[1 + (stage & 1)],
+                          (stage + sharing) & 1);
+    end
+
+    for (int state = HOLD_E; state <= HOLD_MISS; state++) begin
+      subtest($sformatf("hold_install_%s", hold_state_name(state)));
+      for (int stage = HOLD_FIRST_STAGE - HOLD_TAGS_AFTER_VICTIM; stage <= HOLD_LAST_STAGE; stage++)
+        for (int sharing = 0; sharing < 2; sharing++)
+          hold_install_case(state, stage, sharing ? codes[0] : codes[1 + (stage & 1)],
+                          (stage + sharing) & 1);
+    end
+
+    // the sweep must put stores on both sides of the snoop's read
+    subtest("hold_summary");
+    for (int dirty = 0; dirty < 2; dirty++) begin
+      $display("stores to %s lines: %0d seen by the snoop, %0d after it", dirty ? "M" : "E",
+               hold_store_first[dirty], hold_store_later[dirty]);
+      if (hold_store_first[dirty] == 0 || hold_store_later[dirty] == 0)
+        fail($sformatf("stores to %s lines did not fall on both sides of the snoop",
+                       dirty ? "M" : "E"));
+    end
+    if (hold_off_target > 0)
+      fail($sformatf("%0d snoops missed their planned AC cycle", hold_off_target));
+    keep_snoop_results = 0;
+    snoop_results.delete();
+  endtask
+
   // Translation, permission and bus errors
   task automatic test_errors();
     quiet_knobs();
@@ -4083,6 +4606,7 @@
       "aliases": test_aliases();
       "ring": test_ring();
       "snoop_count": test_snoop_count();
+      "snoop_hold": test_snoop_hold();
       "errors": test_errors();
       "resets": test_resets();
       "fills": test_fills();
