ECO 1, broadcast configuration: the model, bench and test changes, for patch -p1
diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -53,13 +53,13 @@
       "+test=workload",
       "+test=latency",
       "+test=idle",
-      "+test=passthrough",
-      "+test=config,settings",
-      "+test=full,reservations",
-      "+test=broken",
+      "+test=passthrough,broadcast_numbers",
+      "+test=config,settings,broadcast",
+      "+test=full,reservations,broadcast_full",
+      "+test=broken,broadcast_jet",
       "+test=backtoback",
       "+test=reset_traffic",
-      "+test=reset_idle",
+      "+test=reset_idle,broadcast_reset",
       "+test=edge",
       "+test=transformed,seeding"
     ]
diff --git a/model/minke_model.py b/model/minke_model.py
index 70b937f..45dbd79 100644
--- a/model/minke_model.py
+++ b/model/minke_model.py
@@ -38,6 +38,13 @@ STATUS_REPLY = 1
 STATUS_JET_DROPPED = 2
 STATUS_INVALID_SETTING = 3
 
+SELECT_ROUNDS = 0
+SELECT_ENABLE = 1
+SELECT_STATUS = 2
+
+# a configuration beat to this address acts on every numbered engine and travels on
+BROADCAST = 15
+
 
 # Field helpers
 
@@ -178,6 +185,81 @@ def invalid_setting_data(select, payload):
     return (select << 16) | (payload & 0xFFFF)
 
 
+# Engine number and settings
+
+def config_decode(number, address):
+    """What a configuration beat to address does at an engine with this number (None when unnumbered).
+
+    Returns (acts, empties): whether it sets a register or asks for a status word, and whether it leaves an
+    empty slot behind. A beat to the broadcast address acts without emptying its slot, so an engine numbered
+    15 can no longer be addressed alone.
+    """
+    if number is None:
+        return False, False
+    acts = address == number or address == BROADCAST
+    return acts, acts and address != BROADCAST
+
+
+class EngineSettings:
+    """Number, enable, round count and status counts of one engine, as enumeration and configuration beats
+    set them at its middle stage. Jets are not modelled here, so headers and data beats are refused."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.number = None
+        self.enable = 0
+        self.rounds = 3
+        self.refused = 0
+        self.dropped = 0
+
+    def reply(self):
+        return pack_status(self.number, STATUS_REPLY,
+                           status_reply_data(self.refused, self.dropped, self.rounds, self.enable))
+
+    def beat(self, word, in_reset=False):
+        """One ring word through the middle stage. Returns the word passed on and the status words made."""
+        fields = unpack_ring(word)
+        if in_reset:
+            self.reset()
+            return word, []
+        if not fields["valid"]:
+            return word, []
+        if fields["kind"] in (KIND_HEADER, KIND_DATA):
+            raise ValueError("jet beats are outside the settings model")
+
+        if fields["kind"] == KIND_ENUMERATE:
+            self.number = fields["payload"] & 15
+            return (word & ~15) | ((self.number + 1) & 15), []
+
+        acts, empties = config_decode(self.number, fields["address"])
+        if not acts:
+            return word, []
+        select = fields["index"]
+        value = fields["payload"]
+        made = []
+        if select == SELECT_ROUNDS and value & 3:
+            self.rounds = value & 3
+        elif select == SELECT_ENABLE:
+            self.enable = value & 1
+        elif select == SELECT_STATUS:
+            made.append(self.reply())
+        else:
+            made.append(pack_status(self.number, STATUS_INVALID_SETTING, invalid_setting_data(select, value)))
+        return (0 if empties else word), made
+
+
+def row_beat(engines, word):
+    """One ring word along a row of engines, west to east. Returns the word that leaves the last engine and
+    the status words made, in row order."""
+    made = []
+    for engine in engines:
+        word, words = engine.beat(word)
+        made += words
+    return word, made
+
+
 # Arithmetic
 
 def distance2(a, b):
diff --git a/tb/bench.mk b/tb/bench.mk
index 1ef2ba4..aa6588e 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -2,7 +2,7 @@
 
 BENCH_DIR := build/bench
 BENCH_RUNS := workload latency idle passthrough config full broken backtoback reset_traffic reset_idle edge transformed \
-    settings reservations
+    settings reservations broadcast broadcast_jet broadcast_reset broadcast_full broadcast_numbers
 BENCH_PERIOD_NS := 0.941
 
 # Sources as design.json lists them (rtl/*.sv before it exists), plus the SRAM model and the clock gate model.
@@ -27,7 +27,7 @@ define bench_build_and_run
 	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
 	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
 	    figures=$$(sed -n 's/^FIGURE //p' $$log | tr '\n' ' '); \
-	    printf '%-14s %-11s %6s s  %s\n' $$run "$$verdict" "$$seconds" "$$figures"; \
+	    printf '%-18s %-11s %6s s  %s\n' $$run "$$verdict" "$$seconds" "$$figures"; \
 	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
 	done; \
 	[ $$failed -eq 0 ] || { echo "bench $(1): $$failed runs failed, logs in $(BENCH_DIR)/$(1)"; exit 1; }
diff --git a/tb/minke_tb.sv b/tb/minke_tb.sv
index 3d84481..1b08679 100644
--- a/tb/minke_tb.sv
+++ b/tb/minke_tb.sv
@@ -37,6 +37,7 @@ module minke_tb;
 
   localparam logic [3:0] ENGINE = 4'd5;
   localparam logic [3:0] OTHER = 4'd6;
+  localparam logic [3:0] BROADCAST = 4'd15;
 
   localparam int NEVER = 32'h7fffffff;
   localparam int ACCEPT = 1;
@@ -115,6 +116,10 @@ module minke_tb;
   int tag_history [8];
   int out_history [8];
 
+  // names of the beats that a run singles out, by the cycle they entered, for the error messages
+  string beat_label [int];
+  string status_label [int];
+
   // engine as seen from the ports
   typedef struct packed {
     int tag;
@@ -159,6 +164,7 @@ module minke_tb;
   int lag_from;
   int lag_to;
   bit lag_match [8];
+  bit chain_inserted;
   int bench_refusals;
 
   // reporting
@@ -266,6 +272,14 @@ module minke_tb;
     return 1;
   endfunction
 
+  function automatic string word_name(input int c, input string plain = "ring word");
+    return beat_label.exists(c) ? beat_label[c] : plain;
+  endfunction
+
+  function automatic string made_by(input int c);
+    return status_label.exists(c) ? $sformatf(", made by the %s in at %0d", status_label[c], c) : "";
+  endfunction
+
   function automatic string tag_name(input int tag);
     string name;
     case (tag / MAX_JETS)
@@ -377,6 +391,8 @@ module minke_tb;
         return;
     end else if (pending.size() - CAPACITY + statuses.size() >= QUEUE_WORDS)
       return;
+    if (beat_label.exists(c))
+      status_label[c] = beat_label[c];
     entry.word = word;
     entry.made_cycle = c;
     entry.ready_by = probe_fate.exists(c) ? c + STATUS_LEAD : NEVER;
@@ -434,7 +450,8 @@ module minke_tb;
 
     if (seen == '0) begin
       if (stored_least >= CAPACITY)
-        fail($sformatf("header in at %0d taken with at least %0d jets stored", c, stored_least));
+        fail($sformatf("%s in at %0d taken with at least %0d jets stored", word_name(c, "header"), c,
+                       stored_least));
       if (tag < 0)
         fail($sformatf("bench: header in at %0d carries no case", c));
       jet.tag = tag;
@@ -453,12 +470,13 @@ module minke_tb;
       fate[c] = TAKEN;
     end else if (seen == word) begin
       if (stored_most < CAPACITY && !queue_busy)
-        fail($sformatf("header in at %0d refused with at most %0d jets stored", c, stored_most));
+        fail($sformatf("%s in at %0d refused with at most %0d jets stored", word_name(c, "header"), c,
+                       stored_most));
       refused_count = (refused_count + 1) % 256;
       bench_refusals++;
       fate[c] = REFUSED;
     end else
-      fail($sformatf("header in at %0d left altered: %h", c, seen));
+      fail($sformatf("%s in at %0d left altered: %h", word_name(c, "header"), c, seen));
   endtask
 
   task automatic check_ring(input int c, input logic [146:0] word, input bit reset_low,
@@ -478,7 +496,7 @@ module minke_tb;
 
     if (reset_low) begin
       if (seen != word)
-        fail($sformatf("ring word in at %0d during reset: sent %h, seen %h", c, word, seen));
+        fail($sformatf("%s in at %0d during reset: sent %h, seen %h", word_name(c), c, word, seen));
       reset_engine();
       return;
     end
@@ -510,9 +528,11 @@ module minke_tb;
           numbered = 1;
           number = word[3:0];
         end
+        // A broadcast beat acts here and travels on, even at an engine numbered 15.
         CONFIG:
-          if (numbered && address == number) begin
-            expected = '0;
+          if (numbered && (address == number || address == BROADCAST)) begin
+            if (address != BROADCAST)
+              expected = '0;
             apply_config(c, index, word[135:0]);
           end
         HEADER:
@@ -524,7 +544,7 @@ module minke_tb;
       endcase
     end
     if (seen != expected)
-      fail($sformatf("ring word in at %0d: sent %h, expected %h, seen %h", c, word, expected, seen));
+      fail($sformatf("%s in at %0d: sent %h, expected %h, seen %h", word_name(c), c, word, expected, seen));
   endtask
 
   task automatic check_result(input int c, input logic [30:0] seen);
@@ -571,9 +591,9 @@ module minke_tb;
       if (match < 0 && statuses[i].made_cycle == statuses[0].made_cycle && statuses[i].word == seen)
         match = i;
     if (match < 0) begin
-      fail($sformatf("status word at %0d: expected engine %0d code %0d data %h, seen engine %0d code %0d data %h",
+      fail($sformatf("status word at %0d: expected engine %0d code %0d data %h%s, seen engine %0d code %0d data %h",
                      c, statuses[0].word[28:25], statuses[0].word[24:20], statuses[0].word[19:0],
-                     seen[28:25], seen[24:20], seen[19:0]));
+                     made_by(statuses[0].made_cycle), seen[28:25], seen[24:20], seen[19:0]));
       match = 0;
     end
     if (results_out < statuses[match].results_before)
@@ -609,19 +629,23 @@ module minke_tb;
       fail($sformatf("word %h inserted at %0d during reset", seen, c));
     else if (!seen[30])
       fail($sformatf("empty result slot in at %0d altered: sent %h, seen %h", c, word, seen));
-    else if (!seen[29])
-      check_result(c, seen);
-    else
-      check_status(c, seen);
+    else begin
+      chain_inserted = 1;
+      if (!seen[29])
+        check_result(c, seen);
+      else
+        check_status(c, seen);
+    end
   endtask
 
-  // ring and chain latency over the random words
+  // Ring and chain latency over the random words. A chain word that the engine inserted has been judged on its
+  // own, so only the ring is compared in its cycle.
   task automatic measure_lag();
     int word_cycle;
     for (int lag = 1; lag < 8; lag++) begin
       word_cycle = cycle - lag;
       if (word_cycle >= lag_from && word_cycle <= lag_to)
-        if (ring_out != ring_history[word_cycle & 7] || res_out != res_history[word_cycle & 7])
+        if (ring_out != ring_history[word_cycle & 7] || (!chain_inserted && res_out != res_history[word_cycle & 7]))
           lag_match[lag] = 0;
     end
   endtask
@@ -655,6 +679,7 @@ module minke_tb;
   always @(negedge clk) begin
     if (!finished) begin
       cycle++;
+      chain_inserted = 0;
       if (cycle >= 3) begin
         out_history[(cycle - 3) & 7] = 0;
         check_ring(cycle - 3, ring_history[(cycle - 3) & 7], !rst_history[(cycle - 3) & 7], ring_out,
@@ -684,12 +709,14 @@ module minke_tb;
 
   // stimulus steps
 
-  task automatic slot(input logic [146:0] word, input int tag = -1);
+  task automatic slot(input logic [146:0] word, input int tag = -1, input string label = "");
     @(posedge clk);
     stim_ring = word;
     stim_tag = tag;
     stim_valid = 1;
     last_slot_cycle = cycle + 1;
+    if (label != "")
+      beat_label[last_slot_cycle] = label;
   endtask
 
   task automatic idle(input int count);
@@ -709,8 +736,9 @@ module minke_tb;
     idle(3);
   endtask
 
-  task automatic configure(input logic [3:0] address, input logic [3:0] select, input logic [135:0] payload);
-    slot(ring_word(CONFIG, address, select, payload));
+  task automatic configure(input logic [3:0] address, input logic [3:0] select, input logic [135:0] payload,
+                           input string label = "");
+    slot(ring_word(CONFIG, address, select, payload), -1, label);
     idle(4);
   endtask
 
@@ -721,11 +749,11 @@ module minke_tb;
   endtask
 
   task automatic offer_jet(input int tag, input logic [3:0] address, output int outcome, input int symmetry = 0,
-                           input bit softened = 0);
+                           input bit softened = 0, input string label = "");
     int header_cycle;
     int divisor;
     divisor = softened ? common_pt(tag) : 1;
-    slot(ring_word(HEADER, address, 4'd0, 136'd0), tag);
+    slot(ring_word(HEADER, address, 4'd0, 136'd0), tag, label);
     header_cycle = last_slot_cycle;
     for (int beat = 0; beat < 8; beat++)
       slot(ring_word(DATA, address, 4'(beat), soften(mirror(beat_of(tag, beat), symmetry), divisor)));
@@ -757,19 +785,21 @@ module minke_tb;
       fail($sformatf("%0d results never left, the first of seq %0d (%s)", pending.size(), pending[0].seq,
                      tag_name(pending[0].tag)));
     if (statuses.size() != 0)
-      fail($sformatf("%0d status words never left, the first %h", statuses.size(), statuses[0].word));
+      fail($sformatf("%0d status words never left, the first %h%s", statuses.size(), statuses[0].word,
+                     made_by(statuses[0].made_cycle)));
     pending.delete();
     statuses.delete();
     idle(8);
   endtask
 
-  task automatic break_jet(input int tag, input int broken_slot, input logic [146:0] intruder);
+  task automatic break_jet(input int tag, input int broken_slot, input logic [146:0] intruder,
+                           input string label = "");
     int beat;
     slot(ring_word(HEADER, ENGINE, 4'd0, 136'd0), tag);
     beat = 0;
     for (int k = 1; k <= 8; k++)
       if (k == broken_slot)
-        slot(intruder);
+        slot(intruder, -1, label);
       else begin
         slot(ring_word(DATA, ENGINE, 4'(beat), beat_of(tag, beat)));
         beat++;
@@ -886,6 +916,7 @@ module minke_tb;
   task automatic run_passthrough();
     logic [146:0] word;
     int lag;
+    int broadcasts;
     cycle_limit = 2000;
     bring_up();
     foreach (lag_match[i])
@@ -893,13 +924,17 @@ module minke_tb;
     res_mode = RES_RANDOM;
     lag_to = cycle + 1000;
 
-    // random words that the engine must not act on
+    // Random words, none for this engine alone. Configuration beats to the broadcast address act and may queue
+    // status words, which take empty slots of the random chain.
+    broadcasts = 0;
     for (int i = 0; i < 400; i++) begin
       word = 147'({$urandom, $urandom, $urandom, $urandom, $urandom});
       if (word[146] && word[145:144] == ENUMERATION)
         word[146] = 1'b0;
       if (word[146] && word[145:144] != DATA && word[143:140] == ENGINE)
         word[143:140] = OTHER;
+      if (word[146] && word[145:144] == CONFIG && word[143:140] == BROADCAST)
+        broadcasts++;
       slot(word);
       if (i == 0)
         lag_from = last_slot_cycle;
@@ -916,6 +951,8 @@ module minke_tb;
     if (lag != 3)
       fail($sformatf("ring and chain words did not all pass with a latency of 3 cycles (found %0d)", lag));
     $display("FIGURE ring_latency_cycles %0d", lag);
+    $display("passthrough: %0d broadcast configuration beats among the random words", broadcasts);
+    wait_drain();
   endtask
 
   task automatic run_config();
@@ -980,6 +1017,7 @@ module minke_tb;
     configure(4'd9, SELECT_STATUS, 136'd0);
     enumerate(4'd15, 4'd2);
     offer_jet(tag_of(RANDOM, 27), 4'd15, outcome);
+    // numbered 15, so this beat acts as a broadcast and travels on
     configure(4'd15, SELECT_ROUNDS, 136'd2);
     offer_jet(tag_of(RANDOM, 28), 4'd15, outcome);
     wait_drain();
@@ -1192,14 +1230,14 @@ module minke_tb;
                                      input logic [3:0] address, input int expected, input string what);
     int outcome;
     string distance;
-    idle(6);
-    slot(beat);
-    for (int k = 1; k < gap; k++)
-      slot(ring_word(DATA, OTHER, 4'(k), beat_of(tag, k)));
-    offer_jet(tag, address, outcome);
     distance = $sformatf("%0d slots", gap);
     if (gap == 1)
       distance = "1 slot";
+    idle(6);
+    slot(beat, -1, what);
+    for (int k = 1; k < gap; k++)
+      slot(ring_word(DATA, OTHER, 4'(k), beat_of(tag, k)));
+    offer_jet(tag, address, outcome, 0, 0, $sformatf("header %s behind %s", distance, what));
     if (outcome != expected)
       fail($sformatf("header %s behind %s: %s, expected %s", distance, what, outcome_name(outcome),
                      outcome_name(expected)));
@@ -1263,8 +1301,9 @@ module minke_tb;
     end
   endtask
 
-  task automatic probe(input logic [3:0] select, input logic [135:0] payload, input int expected);
-    slot(ring_word(CONFIG, ENGINE, select, payload));
+  task automatic probe(input logic [3:0] select, input logic [135:0] payload, input int expected,
+                       input logic [3:0] address = ENGINE, input string label = "");
+    slot(ring_word(CONFIG, address, select, payload), -1, label);
     probe_fate[last_slot_cycle] = expected;
   endtask
 
@@ -1331,6 +1370,163 @@ module minke_tb;
     wait_drain();
   endtask
 
+  // broadcast writes of each register, each with a header close behind
+  task automatic run_broadcast();
+    int index;
+    cycle_limit = 8000;
+    bring_up();
+    res_mode = RES_SOME;
+
+    // round count, seen in the ratios of the jet right behind
+    index = differing_jet(RANDOM, 0, 3, 1);
+    setting_then_header(ring_word(CONFIG, BROADCAST, SELECT_ROUNDS, 136'd1), 1, tag_of(RANDOM, index), ENGINE,
+                        TAKEN, "the broadcast round count write");
+    index++;
+
+    setting_then_header(ring_word(CONFIG, BROADCAST, SELECT_ENABLE, 136'd0), 1, tag_of(RANDOM, index), ENGINE,
+                        PASSED, "the broadcast enable clear");
+    index++;
+    setting_then_header(ring_word(CONFIG, BROADCAST, SELECT_ENABLE, 136'd1), 1, tag_of(RANDOM, index), ENGINE,
+                        TAKEN, "the broadcast enable set");
+    index++;
+
+    // replies and invalid settings carry this engine's number
+    configure(BROADCAST, SELECT_STATUS, 136'd0, "broadcast status request");
+    configure(BROADCAST, 4'd9, {120'd0, 16'hb00c}, "broadcast invalid setting");
+    configure(BROADCAST, SELECT_ROUNDS, {120'd0, 16'h7ffc}, "broadcast round count of 0");
+    wait_drain();
+
+    index = differing_jet(RANDOM, index, 1, 2);
+    setting_then_header(ring_word(CONFIG, BROADCAST, SELECT_ROUNDS, 136'd2), 2, tag_of(RANDOM, index), ENGINE,
+                        TAKEN, "the second broadcast round count write");
+    configure(BROADCAST, SELECT_STATUS, 136'd0, "second broadcast status request");
+    wait_drain();
+  endtask
+
+  // broadcast beats in the beat slots of this engine's jets
+  task automatic run_broadcast_jet();
+    int index;
+    int outcome;
+    cycle_limit = 8000;
+    bring_up();
+    res_mode = RES_SOME;
+    send_jets(RANDOM, 44, 1, ENGINE);
+
+    // the jet breaks, and the next one is taken at the new round count
+    break_jet(tag_of(RANDOM, 45), 4, ring_word(CONFIG, BROADCAST, SELECT_ROUNDS, 136'd2),
+              "broadcast round count write in a beat slot");
+    index = differing_jet(RANDOM, 46, 3, 2);
+    send_jets(RANDOM, index, 1, ENGINE);
+
+    // dropped and invalid-setting words made in one cycle
+    break_jet(tag_of(RANDOM, 47), 8, ring_word(CONFIG, BROADCAST, 4'd12, {120'd0, 16'h0f0f}),
+              "broadcast invalid setting in a beat slot");
+    idle(4);
+
+    // cleared from the first beat slot, so the next header passes
+    break_jet(tag_of(RANDOM, 48), 1, ring_word(CONFIG, BROADCAST, SELECT_ENABLE, 136'd0),
+              "broadcast enable clear in a beat slot");
+    offer_jet(tag_of(RANDOM, 49), ENGINE, outcome, 0, 0, "header behind the jet broken by a broadcast enable clear");
+    configure(BROADCAST, SELECT_ENABLE, 136'd1, "broadcast enable set");
+    send_jets(RANDOM, 49, 2, ENGINE);
+    wait_drain();
+
+    // three drops counted
+    configure(BROADCAST, SELECT_STATUS, 136'd0, "broadcast status request after the broken jets");
+    wait_drain();
+  endtask
+
+  // broadcast beats while unnumbered, in reset and in the first cycle after reset
+  task automatic run_broadcast_reset();
+    int outcome;
+    cycle_limit = 6000;
+    power_up();
+    res_mode = RES_SOME;
+
+    slot(ring_word(CONFIG, BROADCAST, SELECT_ENABLE, 136'd1), -1, "broadcast enable set while unnumbered");
+    slot(ring_word(CONFIG, BROADCAST, SELECT_STATUS, 136'd0), -1, "broadcast status request while unnumbered");
+    slot(ring_word(CONFIG, BROADCAST, SELECT_ROUNDS, 136'd1), -1, "broadcast round count write while unnumbered");
+    idle(4);
+    enumerate(ENGINE);
+    offer_jet(tag_of(RANDOM, 0), ENGINE, outcome, 0, 0, "header after broadcast beats while unnumbered");
+    configure(ENGINE, SELECT_STATUS, 136'd0);
+    wait_drain();
+
+    // numbered and enabled by broadcast, then reset
+    configure(BROADCAST, SELECT_ENABLE, 136'd1, "broadcast enable set once numbered");
+    configure(BROADCAST, SELECT_ROUNDS, 136'd2, "broadcast round count write once numbered");
+    offer_jet(tag_of(RANDOM, 1), ENGINE, outcome, 0, 0, "header behind broadcast beats once numbered");
+    wait_drain();
+
+    // rst_n goes in with the word of the last slot() call, so each change follows the slot that it applies to
+    slot(ring_word(CONFIG, BROADCAST, SELECT_ENABLE, 136'd1), -1, "broadcast enable set in reset");
+    stim_rst = 0;
+    slot(ring_word(CONFIG, BROADCAST, SELECT_STATUS, 136'd0), -1, "broadcast status request in reset");
+    slot(ring_word(CONFIG, BROADCAST, SELECT_ROUNDS, 136'd1), -1, "broadcast round count write in reset");
+
+    // unnumbered again in the first cycle out of reset; the enumeration behind it numbers the engine
+    slot(ring_word(CONFIG, BROADCAST, SELECT_ENABLE, 136'd1), -1,
+         "broadcast enable set in the first cycle after reset");
+    stim_rst = 1;
+    slot(ring_word(ENUMERATION, 4'd0, 4'd0, {132'd0, ENGINE}));
+    slot(ring_word(CONFIG, BROADCAST, SELECT_STATUS, 136'd0), -1,
+         "broadcast status request right behind the enumeration");
+    idle(4);
+    offer_jet(tag_of(RANDOM, 2), ENGINE, outcome, 0, 0, "header after broadcast beats in and after reset");
+
+    // a one-cycle reset with a broadcast beat in its first cycle after
+    configure(BROADCAST, SELECT_ENABLE, 136'd1, "broadcast enable set before the short reset");
+    slot(ring_word(CONFIG, BROADCAST, SELECT_ROUNDS, 136'd2), -1, "broadcast round count write in the short reset");
+    stim_rst = 0;
+    slot(ring_word(CONFIG, BROADCAST, SELECT_ENABLE, 136'd1), -1,
+         "broadcast enable set in the first cycle after the short reset");
+    stim_rst = 1;
+    idle(4);
+    enumerate(ENGINE);
+    configure(BROADCAST, SELECT_STATUS, 136'd0, "broadcast status request after the short reset");
+    wait_drain();
+  endtask
+
+  // A full result queue discards a broadcast reply, as for any status word, and the beat travels on.
+  task automatic run_broadcast_full();
+    int index;
+    cycle_limit = 10000;
+    bring_up();
+    res_mode = RES_FULL;
+    idle(4);
+    index = 0;
+    fill_queue(QUEUE_WORDS, index);
+    probe(SELECT_STATUS, 136'd0, DISCARD, BROADCAST, "broadcast status request to a full queue");
+    probe(4'd11, {120'd0, 16'h5a5a}, DISCARD, BROADCAST, "broadcast invalid setting to a full queue");
+    idle(8);
+    res_mode = RES_SOME;
+    wait_drain();
+    configure(BROADCAST, SELECT_STATUS, 136'd0, "broadcast status request to an empty queue");
+    wait_drain();
+  endtask
+
+  // Renumbered from 0 to 15, with a status request to every address at each number. Up to 14, only the engine's
+  // own address and 15 answer. Numbered 15, the engine is reached only by broadcast.
+  task automatic run_broadcast_numbers();
+    string label;
+    cycle_limit = 16 * 400 + 1000;
+    power_up();
+    res_mode = RES_SOME;
+    for (int n = 0; n < 16; n++) begin
+      enumerate(4'(n));
+      for (int address = 0; address < 16; address++) begin
+        if (address == 15)
+          label = $sformatf("broadcast status request at engine %0d", n);
+        else if (address == n)
+          label = $sformatf("status request to engine %0d alone", n);
+        else
+          label = $sformatf("status request to engine %0d at engine %0d", address, n);
+        slot(ring_word(CONFIG, 4'(address), SELECT_STATUS, 136'd0), -1, label);
+      end
+      wait_drain();
+    end
+  endtask
+
   // Clock gates. The specification (Clocking, reset and test) has a gate open only while its unit has work or
   // its reset copy is asserted: an engine whose ring carries only other engines' traffic runs just the ring path,
   // the configuration and the trunk. gate_watch marks windows in which no unit has work: the idle run's traffic
@@ -1392,6 +1588,11 @@ module minke_tb;
       "transformed": run_transformed();
       "settings": run_settings();
       "reservations": run_reservations();
+      "broadcast": run_broadcast();
+      "broadcast_jet": run_broadcast_jet();
+      "broadcast_reset": run_broadcast_reset();
+      "broadcast_full": run_broadcast_full();
+      "broadcast_numbers": run_broadcast_numbers();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
diff --git a/tb/row.mk b/tb/row.mk
index 68a9189..775952f 100644
--- a/tb/row.mk
+++ b/tb/row.mk
@@ -1,8 +1,9 @@
-# Row-wide reset runs of row_tb on four abutted engines
+# Row-wide reset and broadcast runs of row_tb on four abutted engines
 
 ROW_DIR := build/row
 ROW_RESET14_SEEDS := 1 2 3 4
 ROW_RESET3_SEEDS := 1 2 3 4 5 6 7 8
+ROW_BROADCAST_SEEDS := 1 2 3 4
 
 ROW_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
     || echo rtl/*.sv)
@@ -13,7 +14,7 @@ ROW_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps --top-modu
     -Wno-fatal -Wno-lint -Wno-style
 ROW_RUN := +verilator+rand+reset+2 +period_ns=0.941
 
-.PHONY: row-reset
+.PHONY: row-reset row-broadcast
 
 $(ROW_DIR)/obj/Vrow_tb: $(ROW_SOURCES)
 	@mkdir -p $(ROW_DIR)
@@ -47,3 +48,16 @@ row-reset: $(ROW_DIR)/obj/Vrow_tb
 	done; \
 	[ $$seen -gt 0 ] || { echo "row-reset: reset3 showed no stale word at any seed"; failed=$$((failed + 1)); }; \
 	[ $$failed -eq 0 ] || { echo "row-reset: $$failed failures, logs in $(ROW_DIR)"; exit 1; }
+
+row-broadcast: $(ROW_DIR)/obj/Vrow_tb
+	@failed=0; \
+	for seed in $(ROW_BROADCAST_SEEDS); do \
+	    log=$(ROW_DIR)/broadcast_seed$$seed.log; \
+	    $(ROW_DIR)/obj/Vrow_tb +test=broadcast +verilator+seed+$$seed $(ROW_RUN) > $$log 2>&1 || true; \
+	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1 || true); \
+	    seconds=$$(sed -n 's/^- Verilator: .*walltime \([0-9.]*\) s.*/\1/p' $$log); \
+	    replies=$$(grep -c 'reply of engine [0-9]*, data' $$log || true); \
+	    printf 'broadcast seed %-2s %-11s %6s s  replies %s\n' $$seed "$$verdict" "$$seconds" "$$replies"; \
+	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
+	done; \
+	[ $$failed -eq 0 ] || { echo "row-broadcast: $$failed failures, logs in $(ROW_DIR)"; exit 1; }
diff --git a/tb/row_tb.sv b/tb/row_tb.sv
index d8178c7..750d4fe 100644
--- a/tb/row_tb.sv
+++ b/tb/row_tb.sv
@@ -1,4 +1,4 @@
-// Row of four abutted minke engines for the row-wide reset runs, one run per +test=NAME
+// Row of four abutted minke engines for the row-wide reset and broadcast runs, one run per +test=NAME
 `timescale 1ns/1ps
 
 module row_tb;
@@ -18,6 +18,12 @@ module row_tb;
   localparam logic [1:0] ENUMERATION = 2'd3;
 
   localparam logic [3:0] SELECT_ENABLE = 4'd1;
+  localparam logic [3:0] SELECT_STATUS = 4'd2;
+  localparam logic [3:0] BROADCAST = 4'd15;
+  localparam logic [4:0] STATUS_REPLY = 5'd1;
+
+  // A row of N is numbered from at most 15 - N, since 15 is the broadcast address.
+  localparam int HIGHEST_FIRST_NUMBER = 15 - ENGINES;
 
   localparam int MAX_JETS = 128;
   localparam int HISTORY = 32;
@@ -76,11 +82,15 @@ module row_tb;
   int last_slot_cycle;
 
   // what the row must put out, by cycle
+  logic [3:0] first_number;
   logic [146:0] expected_ring [HISTORY];
   logic [30:0] expected_result [ENGINES];
   bit result_owed [ENGINES];
+  logic [30:0] expected_reply [ENGINES];
+  bit reply_owed [ENGINES];
   int header_cycle [ENGINES];
   int results_seen;
+  int replies_seen;
   int stale_words;
   int stale_ring_words;
   int stale_chain_words;
@@ -159,10 +169,23 @@ module row_tb;
 
   // output checks
 
+  task automatic check_reply(input int engine, input logic [30:0] seen);
+    if (seen != expected_reply[engine])
+      fail($sformatf("reply of engine %0d: expected %h, seen %h", engine, expected_reply[engine], seen));
+    else
+      $display("cycle %0d: reply of engine %0d, data %h", cycle, engine, seen[19:0]);
+    reply_owed[engine] = 0;
+    replies_seen++;
+  endtask
+
   task automatic check_result(input logic [30:0] seen);
-    logic [3:0] engine;
-    engine = seen[28:25];
-    if (seen[29] || engine >= ENGINES || !result_owed[engine]) begin
+    int engine;
+    engine = int'(seen[28:25]) - int'(first_number);
+    if (seen[29] && engine >= 0 && engine < ENGINES && reply_owed[engine]) begin
+      check_reply(engine, seen);
+      return;
+    end
+    if (seen[29] || engine < 0 || engine >= ENGINES || !result_owed[engine]) begin
       fail($sformatf("result chain word %h was not owed", seen));
       stale_words++;
       stale_chain_words++;
@@ -193,7 +216,9 @@ module row_tb;
         stale_words++;
         stale_ring_words++;
       end
-      if (test_name != "reset3")
+      if (expected[146] && expected[145:144] == CONFIG && expected[143:140] == BROADCAST)
+        fail($sformatf("broadcast beat out of the row: expected %h, seen %h", expected, ring_out));
+      else if (test_name != "reset3")
         fail($sformatf("ring word out: expected %h, seen %h", expected, ring_out));
     end
 
@@ -247,9 +272,11 @@ module row_tb;
       @(posedge clk);
   endtask
 
-  task automatic send_jet(input int jet, input logic [3:0] address);
+  task automatic send_jet(input int jet, input int engine);
+    logic [3:0] address;
+    address = first_number + 4'(engine);
     slot(ring_word(HEADER, address, 4'd0, 136'd0), '0);
-    header_cycle[address] = last_slot_cycle;
+    header_cycle[engine] = last_slot_cycle;
     for (int beat = 0; beat < 8; beat++)
       slot(ring_word(DATA, address, 4'(beat), beat_file[jet*8 + beat]), '0);
   endtask
@@ -288,7 +315,7 @@ module row_tb;
     for (int k = 0; k < ENGINES; k++) begin
       expected_result[k] = {1'b1, 1'b0, 4'(k), 5'd0, ratio_file[k]};
       result_owed[k] = 1;
-      send_jet(k, 4'(k));
+      send_jet(k, k);
     end
 
     limit = cycle + RESULT_WAIT_CYCLES;
@@ -311,6 +338,73 @@ module row_tb;
     $display("FIGURE stale_words %0d", stale_words);
   endtask
 
+  task automatic owe_reply(input int engine, input bit enable);
+    expected_reply[engine] = {1'b1, 1'b1, first_number + 4'(engine), STATUS_REPLY, 8'd0, 8'd0, 2'(ROUNDS), enable,
+                              1'b1};
+    reply_owed[engine] = 1;
+  endtask
+
+  task automatic wait_replies(input string request);
+    int limit;
+    limit = cycle + RESULT_WAIT_CYCLES;
+    while (replies_seen < ENGINES && cycle < limit)
+      idle(1);
+    for (int k = 0; k < ENGINES; k++)
+      if (reply_owed[k])
+        fail($sformatf("reply of engine %0d to %s never left the row", k, request));
+    replies_seen = 0;
+  endtask
+
+  // Numbered from 11, so the last engine is 14. A status request to each engine alone is taken by it, and one
+  // broadcast beat then enables all four and a second one brings back four replies, both beats leaving the row
+  // unchanged.
+  task automatic run_broadcast();
+    logic [146:0] enumeration;
+    logic [146:0] returned;
+    logic [146:0] beat;
+    int limit;
+
+    cycle_limit = ROW_RESET_CYCLES + CLEAN_CYCLES + 200 + 3 * RESULT_WAIT_CYCLES;
+    first_number = 4'(HIGHEST_FIRST_NUMBER);
+    power_up(ROW_RESET_CYCLES);
+    idle(CLEAN_CYCLES);
+
+    enumeration = ring_word(ENUMERATION, 4'd0, 4'd0, {132'd0, first_number});
+    returned = enumeration;
+    returned[3:0] = first_number + 4'(ENGINES);
+    slot(enumeration, returned);
+    idle(ROW_LATENCY + 4);
+
+    for (int k = 0; k < ENGINES; k++) begin
+      owe_reply(k, 1'b0);
+      slot(ring_word(CONFIG, first_number + 4'(k), SELECT_STATUS, 136'd0), '0);
+    end
+    wait_replies("its own status request");
+
+    beat = ring_word(CONFIG, BROADCAST, SELECT_ENABLE, 136'd1);
+    slot(beat, beat);
+    idle(ROW_LATENCY + 4);
+    for (int k = 0; k < ENGINES; k++)
+      owe_reply(k, 1'b1);
+    beat = ring_word(CONFIG, BROADCAST, SELECT_STATUS, 136'd0);
+    slot(beat, beat);
+    wait_replies("the broadcast status request");
+
+    // every engine enabled
+    for (int k = 0; k < ENGINES; k++) begin
+      expected_result[k] = {1'b1, 1'b0, first_number + 4'(k), 5'd0, ratio_file[k]};
+      result_owed[k] = 1;
+      send_jet(k, k);
+    end
+    limit = cycle + RESULT_WAIT_CYCLES;
+    while (results_seen < ENGINES && cycle < limit)
+      idle(1);
+    for (int k = 0; k < ENGINES; k++)
+      if (result_owed[k])
+        fail($sformatf("result of engine %0d never left the row after the broadcast enable", k));
+    idle(ROW_LATENCY + 8);
+  endtask
+
   // clock
   initial begin
     int period_ps;
@@ -344,6 +438,8 @@ module row_tb;
     stim_valid = 0;
     last_slot_cycle = 0;
     results_seen = 0;
+    replies_seen = 0;
+    first_number = '0;
     stale_words = 0;
     stale_ring_words = 0;
     stale_chain_words = 0;
@@ -353,6 +449,10 @@ module row_tb;
       expected_result[i] = '0;
     foreach (result_owed[i])
       result_owed[i] = 0;
+    foreach (expected_reply[i])
+      expected_reply[i] = '0;
+    foreach (reply_owed[i])
+      reply_owed[i] = 0;
     foreach (header_cycle[i])
       header_cycle[i] = 0;
 
@@ -371,6 +471,7 @@ module row_tb;
     case (test_name)
       "reset14": run_reset14();
       "reset3": run_reset3();
+      "broadcast": run_broadcast();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff --git a/tb/unit/ring_side_tb.sv b/tb/unit/ring_side_tb.sv
index 1828f6a..dcf278b 100644
--- a/tb/unit/ring_side_tb.sv
+++ b/tb/unit/ring_side_tb.sv
@@ -29,7 +29,7 @@ module ring_side_tb;
   logic [30:0]  res_mid;
   logic         take;
   logic         ingest_take;
-  logic         cfg_take;
+  logic         cfg_empty;
   logic         renumber;
   logic [3:0]   renumber_value;
   logic         insert;
@@ -71,7 +71,7 @@ module ring_side_tb;
     rst_unit <= rst_pin;
   end
 
-  assign take = ingest_take || cfg_take;
+  assign take = ingest_take || cfg_empty;
 
   ring_path u_ring (
     .clk, .ring_in, .ring_out, .res_in, .res_out, .ring_mid, .res_mid,
@@ -80,7 +80,7 @@ module ring_side_tb;
 
   engine_config u_config (
     .clk, .rst(rst_unit), .ring_mid, .header_refused, .drop_status_push, .drop_status_data,
-    .drop_status_engine, .number, .numbered, .enable, .rounds, .cfg_take, .renumber, .renumber_value,
+    .drop_status_engine, .number, .numbered, .enable, .rounds, .cfg_empty, .renumber, .renumber_value,
     .status_push, .status_word
   );
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 88666d7..1c5248b 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -120,8 +120,100 @@ def range_checks():
         failures.append(f"range: {constituent} was accepted")
 
 
+def settings(address, select, value):
+    return model.pack_ring(1, model.KIND_CONFIG, address, select, value)
+
+
+def enumeration(first):
+    return model.pack_ring(1, model.KIND_ENUMERATE, 0, 0, first)
+
+
+def reply(number, rounds, enable):
+    return model.pack_status(number, model.STATUS_REPLY, model.status_reply_data(0, 0, rounds, enable))
+
+
+def broadcast_decode():
+    for number in range(15):
+        for address in range(16):
+            wanted = {number: (True, True), 15: (True, False)}.get(address, (False, False))
+            expect(f"decode {number} {address}", model.config_decode(number, address), wanted)
+    # the reserved number acts on every beat to 15 and never empties it
+    for address in range(16):
+        expect(f"decode 15 {address}", model.config_decode(15, address), (address == 15, False))
+        expect(f"decode unnumbered {address}", model.config_decode(None, address), (False, False))
+
+
+def broadcast_engine():
+    engine = model.EngineSettings()
+
+    # unnumbered, in reset and in the first cycle after it
+    beat = settings(15, model.SELECT_ENABLE, 1)
+    expect("unnumbered: passed", engine.beat(beat), (beat, []))
+    expect("unnumbered: enable", engine.enable, 0)
+    engine.beat(enumeration(5))
+    expect("numbered", engine.number, 5)
+    expect("in reset: passed", engine.beat(beat, in_reset=True), (beat, []))
+    expect("in reset: cleared", (engine.number, engine.enable), (None, 0))
+    expect("after reset: passed", engine.beat(beat), (beat, []))
+    expect("after reset: enable", engine.enable, 0)
+
+    # numbered: each register, passed on unchanged
+    engine.beat(enumeration(5))
+    beat = settings(15, model.SELECT_ROUNDS, 1)
+    expect("rounds: passed", engine.beat(beat), (beat, []))
+    expect("rounds", engine.rounds, 1)
+    beat = settings(15, model.SELECT_ENABLE, 1)
+    expect("enable: passed", engine.beat(beat), (beat, []))
+    expect("enable", engine.enable, 1)
+    beat = settings(15, model.SELECT_STATUS, 0)
+    expect("status", engine.beat(beat), (beat, [reply(5, 1, 1)]))
+    beat = settings(15, model.SELECT_ROUNDS, 0x8004)
+    expect("invalid", engine.beat(beat),
+           (beat, [model.pack_status(5, model.STATUS_INVALID_SETTING, model.invalid_setting_data(0, 0x8004))]))
+    expect("invalid: rounds kept", engine.rounds, 1)
+
+    # addressed to the engine alone, the beat is taken
+    expect("own: emptied", engine.beat(settings(5, model.SELECT_ROUNDS, 2)), (0, []))
+    expect("own: rounds", engine.rounds, 2)
+    beat = settings(6, model.SELECT_ROUNDS, 3)
+    expect("other: passed", engine.beat(beat), (beat, []))
+    expect("other: rounds", engine.rounds, 2)
+
+
+def row_numbered_to_14():
+    # A row of four numbered from 11 ends at 14; the enumeration beat leaves with 15.
+    row = [model.EngineSettings() for _ in range(4)]
+    word, made = model.row_beat(row, enumeration(11))
+    expect("row 11: enumeration out", word, enumeration(15))
+    expect("row 11: numbers", [engine.number for engine in row], [11, 12, 13, 14])
+
+    for k in range(4):
+        word, made = model.row_beat(row, settings(11 + k, model.SELECT_STATUS, 0))
+        expect(f"row 11: request to {11 + k}", (word, made), (0, [reply(11 + k, 3, 0)]))
+        word, made = model.row_beat(row, settings(11 + k, model.SELECT_ENABLE, 1))
+        expect(f"row 11: enable of {11 + k}", [engine.enable for engine in row], [1] * (k + 1) + [0] * (3 - k))
+
+    beat = settings(15, model.SELECT_ROUNDS, 2)
+    expect("row 11: broadcast rounds", model.row_beat(row, beat), (beat, []))
+    expect("row 11: rounds", [engine.rounds for engine in row], [2] * 4)
+    beat = settings(15, model.SELECT_STATUS, 0)
+    expect("row 11: broadcast status", model.row_beat(row, beat), (beat, [reply(11 + k, 2, 1) for k in range(4)]))
+
+
+def row_with_reserved_15():
+    # Numbered from 12, the last engine gets the reserved 15 and a beat meant for it reaches the whole row.
+    row = [model.EngineSettings() for _ in range(4)]
+    model.row_beat(row, enumeration(12))
+    expect("row 12: numbers", [engine.number for engine in row], [12, 13, 14, 15])
+    beat = settings(15, model.SELECT_ROUNDS, 1)
+    expect("row 12: beat to 15", model.row_beat(row, beat), (beat, []))
+    expect("row 12: rounds", [engine.rounds for engine in row], [1] * 4)
+    beat = settings(15, model.SELECT_STATUS, 0)
+    expect("row 12: status to 15", model.row_beat(row, beat)[1], [reply(12 + k, 1, 0) for k in range(4)])
+
+
 for check in (two_constituents, ties, winner_take_all, rounding, saturation, zero_denominator, words,
-              range_checks):
+              range_checks, broadcast_decode, broadcast_engine, row_numbered_to_14, row_with_reserved_15):
     try:
         check()
     except Exception:
