--- a/rtl/tlb_miss_queue.sv
+++ b/rtl/tlb_miss_queue.sv
@@ -24,7 +24,7 @@
     output logic        walk_valid,
     output logic [2:0]  walk_index,
     output logic [63:0] walk_tag,
-    output logic        walk_store,
+    output logic        walk_store,       // store flag of the entry being walked
     input  logic        walk_take,
     input  logic        done_valid,
     input  logic [2:0]  done_index,
@@ -239,7 +239,10 @@
 
     assign walk_valid = |waiting;
     assign walk_tag = entry_tag[walk_index];
-    assign walk_store = entry_store[walk_index];
+    // The walker reads the store flag of the entry that it holds (done_index is that
+    // entry's index for the whole walk) in its match cycle, so stores that joined the
+    // entry up to the cycle before the match are counted.
+    assign walk_store = entry_store[done_index];
 
     // entry state
     always_ff @(posedge clk) begin
--- a/rtl/tlb_walker.sv
+++ b/rtl/tlb_walker.sv
@@ -18,7 +18,7 @@
     input  logic            mq_walk_valid,
     input  logic [2:0]      mq_walk_index,
     input  logic [63:0]     mq_walk_tag,
-    input  logic            mq_walk_store,
+    input  logic            mq_walk_store,      // store flag of the entry being walked
     input  logic [8:0]      mq_walk_hash,
     output logic            mq_walk_take,
     output logic            mq_done_valid,
@@ -95,7 +95,6 @@
     logic         repeat_walk;
 
     logic [63:0]  walk_tag;
-    logic         walk_store;
     logic [8:0]   walk_hash;
     logic [2:0]   walk_index;
 
@@ -166,7 +165,6 @@
     always_ff @(posedge clk) begin
         if (take) begin
             walk_tag <= mq_walk_tag;
-            walk_store <= mq_walk_store;
             walk_hash <= mq_walk_hash;
             walk_index <= mq_walk_index;
         end
@@ -224,9 +222,10 @@
     end
 
     // match and bits to set
+    // The entry's store flag is read in the match cycle, not sampled at the take.
     assign entry_match = beat_valid && (beat_tag == walk_tag);
     assign bits_needed[0] = !beat_result[51];
-    assign bits_needed[1] = walk_store && !beat_result[52] && !beat_result[45];
+    assign bits_needed[1] = mq_walk_store && !beat_result[52] && !beat_result[45];
 
     // install way
     always_comb begin
