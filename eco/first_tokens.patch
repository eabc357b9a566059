diff --git a/doc/model.rst b/doc/model.rst
index b77bd09..7b5a683 100644
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -26,7 +26,7 @@ which is +0 for a masked key. The names of the step then clear their score sums
 window in the order named, and the scan lists the 32 eligible slots with the lowest score sums,
 ties to the lower slot. The window holds names, so a slot named twice takes two of its 64 entries.
 A slot is eligible only below both its bank's frozen key count and ``32 * TILES``, so slots
-beyond the step's tiles are never listed.
+beyond the step's tiles are never listed. Slots 0 to 3 are never eligible.
 
 Cycle timing is not modelled. The model takes the names of a step as applied at that step's
 boundary, which matches a testbench that writes them after the previous eviction list has been
diff --git a/doc/spec.rst b/doc/spec.rst
index 4d373d2..b820803 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -333,8 +333,9 @@ holds the last 64 names, so a slot named twice takes two entries. It then freeze
 The scan reads the score sums of all 2,048 slots in ascending order, one slot per cycle, and
 feeds each eligible slot to a 32-entry list sorted by score sum and then by slot number. A slot is
 eligible when its index within its bank is below both that bank's frozen key count and
-``32 * TILES``, and it is not among the last ``RECENT`` entries of the frozen window. Slots beyond
-the step's tiles are never listed, because their sums were not updated in the step. The eligibility test is a module of its own beside
+``32 * TILES``, it is not among the last ``RECENT`` entries of the frozen window, and it is not
+one of slots 0 to 3, which hold the first tokens of the context. Slots beyond the step's tiles
+are never listed, because their sums were not updated in the step. The eligibility test is a module of its own beside
 the score SRAMs. When the scan ends, merge emits the list in ascending order on ``evict_`` over
 32 cycles, at most one entry per cycle, with ``evict_last`` on the last entry, which leaves in
 the 32nd cycle. A left-out entry or a shorter list leaves idle cycles between entries. An entry whose slot has
diff --git a/model/kve_model.py b/model/kve_model.py
index 5f0cd16..8d41925 100644
--- a/model/kve_model.py
+++ b/model/kve_model.py
@@ -30,6 +30,7 @@ HEADS = 4
 DIMS = 128
 WINDOW = 64
 LIST_LENGTH = 32
+FIRST_TOKENS = 4
 TILE_BEATS = 512
 KEY_BEATS = 256
 QUERY_BEATS = 32
@@ -238,7 +239,7 @@ class Engine:
         recent = set(self.window[-config.recent:]) if config.recent else set()
 
         # eviction scan
-        eligible = [slot for slot in range(SLOTS)
+        eligible = [slot for slot in range(FIRST_TOKENS, SLOTS)
                     if slot % BANK_SLOTS < min(config.keys[slot // BANK_SLOTS], TILE_KEYS * config.tiles)
                     and slot not in recent]
         eligible.sort(key=lambda slot: (self.sums[slot], slot))
diff --git a/rtl/kve_eligibility.sv b/rtl/kve_eligibility.sv
index 1f7b65d..c224761 100644
--- a/rtl/kve_eligibility.sv
+++ b/rtl/kve_eligibility.sv
@@ -13,6 +13,7 @@ module kve_eligibility (
   logic        holds_key;
   logic [63:0] recent_match;
   logic        recent;
+  logic        first_tokens;
 
   // a slot holds a key below its bank's frozen key count and within the step's tiles
   assign index = {1'b0, slot[8:0]};
@@ -26,8 +27,11 @@ module kve_eligibility (
 
   assign recent = recent_match != '0;
 
+  // slots 0 to 3 hold the first tokens and are never listed
+  assign first_tokens = slot[10:2] == '0;
+
   always_ff @(posedge clk) begin
-    eligible <= holds_key && !recent;
+    eligible <= holds_key && !recent && !first_tokens;
   end
 
 endmodule
diff --git a/tb/kve_tb.sv b/tb/kve_tb.sv
index b13fe57..aab55e7 100644
--- a/tb/kve_tb.sv
+++ b/tb/kve_tb.sv
@@ -13,6 +13,7 @@ module kve_tb;
   localparam int KV_LINES = MAX_STEPS * MAX_TILES * TILE_BEATS;
   localparam int LIST_LENGTH = 32;
   localparam int LIST_LINES = LIST_LENGTH + 1;
+  localparam int FIRST_TOKENS = 4;
   localparam int MAX_NAMES = 1024;
 
   // Clocks and strobes. Inputs change only at a falling edge of clk, and the bench judges
@@ -467,8 +468,9 @@ module kve_tb;
     axi_rst_n = 1'b1;
   endtask
 
-  // case vectors
+  // case vectors, from tests/cases or the folder that +cases= names
   string        case_name = "";
+  string        case_root = "tests/cases";
   int           step_count = 0;
   logic [31:0]  meta_lines [1];
   logic [31:0]  config_lines [MAX_STEPS * 8];
@@ -562,7 +564,7 @@ module kve_tb;
     string folder;
     string files [10];
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
     files = '{"meta.hex", "config.hex", "newest.hex", "query.hex", "kv0.hex", "kv1.hex", "kv2.hex", "kv3.hex",
               "out.hex", "evict.hex"};
     foreach (files[index]) begin
@@ -606,7 +608,7 @@ module kve_tb;
   task automatic preset_config(string name);
     string path;
 
-    path = {"tests/cases/", name, "/config.hex"};
+    path = {case_root, "/", name, "/config.hex"};
     if (!readable(path)) begin
       fail($sformatf("vector file %s cannot be read", path));
       finish_run();
@@ -731,6 +733,14 @@ module kve_tb;
     if (list_length != count) begin
       fail($sformatf("case %s step %0d eviction list: expected %0d entries, got %0d", case_name, step, count, list_length));
     end
+
+    // slots 0 to 3 hold the first tokens, which are never listed
+    for (int index = 0; index < list_length && index < LIST_LENGTH; index++) begin
+      if (list_got[index] < FIRST_TOKENS) begin
+        fail($sformatf("case %s step %0d eviction entry %0d: slot %0d of the first tokens listed", case_name, step,
+                       index, list_got[index]));
+      end
+    end
     mismatch = 0;
     for (int index = 0; index < count && index < list_length && index < LIST_LENGTH; index++) begin
       if (list_got[index] != expected[index] && mismatch < 4) begin
@@ -1841,6 +1851,7 @@ module kve_tb;
       void'($urandom(seed));
     end
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_root));
     reset_options();
     note($sformatf("test %s, clk period %0.3f ns, DOT_WIDTH %0d", test_name, period_ns, DOT_WIDTH));
     begin
diff --git a/tests/cases/backtoback/evict.hex b/tests/cases/backtoback/evict.hex
index 1288e6c..7f3e35a 100644
--- a/tests/cases/backtoback/evict.hex
+++ b/tests/cases/backtoback/evict.hex
@@ -6,10 +6,8 @@
 427
 20a
 433
-003
 01b
 428
-000
 006
 01a
 05e
@@ -32,8 +30,9 @@
 05f
 247
 404
+244
+640
 020
-003
 00c
 601
 01a
@@ -42,7 +41,6 @@
 21e
 20e
 007
-001
 00d
 00e
 019
@@ -65,6 +63,8 @@
 21b
 206
 20c
+216
+21d
 020
 22b
 427
@@ -80,7 +80,6 @@
 03e
 42e
 426
-003
 23b
 22e
 022
@@ -98,6 +97,7 @@
 035
 02d
 236
+62a
 020
 04d
 05e
@@ -119,7 +119,6 @@
 23f
 41b
 24a
-003
 039
 64e
 244
@@ -131,3 +130,4 @@
 434
 65a
 61a
+242
diff --git a/tests/cases/masked/evict.hex b/tests/cases/masked/evict.hex
index ee79c95..5ac434b 100644
--- a/tests/cases/masked/evict.hex
+++ b/tests/cases/masked/evict.hex
@@ -7,7 +7,6 @@
 634
 604
 63f
-002
 623
 608
 018
@@ -32,6 +31,7 @@
 61d
 61f
 619
+019
 000
 000
 000
diff --git a/tests/cases/merge/events.hex b/tests/cases/merge/events.hex
index 575c637..dd13b9a 100644
--- a/tests/cases/merge/events.hex
+++ b/tests/cases/merge/events.hex
@@ -519,9 +519,9 @@
 000019ce1422ba1a9429bf532430662a4c2a763d5c2b95353c2e01666c31a76f7432454e2
 000019d4143223023c205a983c30dab74c34211d7c2aea819c30c13a4414e855742ee0711
 000019d61c3455f89c24adab0c316c890422cccce4281b8324296cc30c24f20f1432c4f25
-00001a2823fa02ff13e221c8f407f424a4037eb9d402e3ea24064f2683e385f123eccf524
-00001a2a24019484740138c293f9df8214057ac933fc0fed23f8e0e9a3f9898a6402bfc94
-00001a2c240048c403fa2ae703ff429354019173a401368a33fbec323407806333ffdf3bf
+00001a2823fa02ff13e221c8f407f424a4037eb9d402e3ea24064f2680000000000000000
+00001a2a24019484740138c293f9df8214057ac933fc0fed23f8e0e9a0000000000000000
+00001a2c240048c403fa2ae703ff429354019173a401368a33fbec3234078063300000000
 00001a2f23feb46e04022cc633f5361024042c95b4064a5a2400304f83fb5c143406976be
 00001a3123f0f3c1f4060ba6900000000401554a2400256c73fd639bb3f3776f240579e73
 00001a3323fae4c4c401291083ffcd1fc3ffa591f3fe091223fb0c84a4050304c00000000
diff --git a/tests/cases/merge/evict.hex b/tests/cases/merge/evict.hex
index 9f23f0a..6356c94 100644
--- a/tests/cases/merge/evict.hex
+++ b/tests/cases/merge/evict.hex
@@ -1,5 +1,6 @@
 // generated by tests/unit/merge/merge_vectors.py (seed 1)
 01f
+004
 00a
 01f
 02a
@@ -22,7 +23,6 @@
 433
 026
 224
-001
 033
 029
 228
@@ -33,7 +33,6 @@
 624
 000
 020
-001
 20e
 213
 01b
@@ -42,7 +41,6 @@
 211
 218
 01d
-003
 018
 20a
 611
@@ -65,6 +63,8 @@
 21b
 609
 00e
+601
+615
 020
 047
 04f
@@ -177,6 +177,7 @@
 615
 41f
 418
+004
 407
 007
 409
@@ -185,10 +186,8 @@
 609
 018
 211
-004
 61d
 611
-001
 20c
 01d
 619
@@ -197,6 +196,7 @@
 005
 20e
 41d
+61f
 020
 029
 02b
@@ -222,6 +222,7 @@
 036
 02c
 022
+004
 03a
 005
 023
@@ -229,7 +230,6 @@
 008
 02f
 00c
-00e
 020
 41a
 618
@@ -251,9 +251,9 @@
 407
 607
 61d
-001
 00c
 008
+004
 619
 213
 018
diff --git a/tests/unit/merge/kve_merge_unit_tb.sv b/tests/unit/merge/kve_merge_unit_tb.sv
index db21aa0..872d305 100644
--- a/tests/unit/merge/kve_merge_unit_tb.sv
+++ b/tests/unit/merge/kve_merge_unit_tb.sv
@@ -199,6 +199,10 @@ module kve_merge_unit_tb;
       out_count++;
     end
     if (rst_n && evict_valid) begin
+      if (evict_slot < 11'd4) begin
+        $error("step %0d entry %0d: slot %0d of the first tokens listed", evict_step, evict_entry, evict_slot);
+        errors++;
+      end
       if (evict_entry >= int'(evict_expected[33 * evict_step])
           || {1'b0, evict_slot} !== evict_expected[33 * evict_step + 1 + evict_entry]
           || evict_last !== (evict_entry == int'(evict_expected[33 * evict_step]) - 1)) begin
diff --git a/tests/unit/merge/merge_vectors.py b/tests/unit/merge/merge_vectors.py
index c424a58..0d9e023 100644
--- a/tests/unit/merge/merge_vectors.py
+++ b/tests/unit/merge/merge_vectors.py
@@ -30,6 +30,7 @@ BANK_SLOTS = 512
 SLOTS = 2048
 WINDOW = 64
 LIST_LENGTH = 32
+FIRST_TOKENS = 4
 ROUND = 2048
 
 # bank 0 timing of one round: partial outputs in pairs every 8 cycles, statistics in a gap between them
@@ -44,7 +45,7 @@ INCR_START = 2200
 # entries with slots in banks 2 and 3, recent names beside listed slots, and score sums that tie
 # only when every addition rounds exactly as specified.
 STEPS = [
-    dict(tiles=2, keys=(64, 64, 64, 64), recent=4, before=6, after=1),
+    dict(tiles=2, keys=(64, 64, 64, 64), recent=4, before=6, after=1, first_tokens=True),
     dict(tiles=1, keys=(70, 33, 0, 96), recent=64, before=3, after=0),
     dict(tiles=3, keys=(96, 90, 96, 31), recent=2, before=2, after=0),
     dict(tiles=4, keys=(128, 128, 128, 128), recent=0, before=26, after=1, spread=True, masked_head=1,
@@ -346,6 +347,10 @@ def main():
                 target = fp32_add(sums[high], increments[high])
                 tied = tied_increment(sums[low], target)
                 increments[low] = tied if tied is not None else increments[high]
+        if step.get("first_tokens"):
+            # slots 0 to 4 end with the lowest sum, so the list starts at slot 4
+            for slot in range(FIRST_TOKENS + 1):
+                increments[slot] = 0
         cycle = base + ROUND * tiles + INCR_START
         for w in range(16 * tiles):
             data = 0
@@ -386,7 +391,7 @@ def main():
             window.append(slot)
         del window[:-WINDOW]
         recent = set(window[len(window) - step["recent"]:]) if step["recent"] else set()
-        eligible = [s for s in range(SLOTS)
+        eligible = [s for s in range(FIRST_TOKENS, SLOTS)
                     if s % BANK_SLOTS < min(keys[s // BANK_SLOTS], 32 * tiles) and s not in recent]
         eligible.sort(key=lambda s: (sums[s], s))
         listed = eligible[:LIST_LENGTH]
@@ -396,6 +401,8 @@ def main():
         for i, slot in enumerate(pending):
             names.append(hex_line(incr_end + 600 + 60 * i, 8) + hex_line(slot, 4))
         emitted = [s for s in listed if s not in pending]
+        if step.get("first_tokens") and (emitted[:1] != [FIRST_TOKENS] or recent & set(range(FIRST_TOKENS))):
+            sys.exit("the step that keeps the first tokens off the list does not list slot %d first" % FIRST_TOKENS)
         evict.append(hex_line(len(emitted), 3))
         evict.extend(hex_line(s, 3) for s in emitted + [0] * (LIST_LENGTH - len(emitted)))
 
diff --git a/tests/cases/ahead_list/evict.hex b/tests/cases/ahead_list/evict.hex
--- a/tests/cases/ahead_list/evict.hex
+++ b/tests/cases/ahead_list/evict.hex
@@ -1,8 +1,5 @@
 // generated by model/gen_vectors.py (case ahead_list, seed 3434)
 020
-000
-002
-003
 004
 201
 202
@@ -21,7 +18,6 @@
 009
 203
 400
-001
 211
 60f
 60c
@@ -32,6 +28,10 @@
 206
 204
 40b
+409
+00d
+40e
+404
 020
 013
 01f
