--- a/rtl/jambolan_tlb.sv
+++ b/rtl/jambolan_tlb.sv
@@ -165,6 +165,7 @@
     logic            cnt_parity_chain;
 
     logic            purge_accept;
+    logic            purge_starting;
     logic            clear_all;
     logic [63:0]     purge_page_tag;
     logic [7:0]      purge_page_set;
@@ -469,6 +470,7 @@
         .wk_rsp_valid_bits  (wk_rsp_valid_bits),
         .wk_rsp_nru         (wk_rsp_nru),
         .purge_accept       (purge_accept),
+        .purge_starting     (purge_starting),
         .walk_stale         (walk_stale),
         .walk_repeating     (walk_repeating),
         .l2_req_valid       (l2_req_valid),
@@ -501,6 +503,7 @@
         .walk_stale        (walk_stale),
         .walk_repeating    (walk_repeating),
         .purge_accept      (purge_accept),
+        .purge_starting    (purge_starting),
         .clear_all         (clear_all),
         .page_tag          (purge_page_tag),
         .page_set          (purge_page_set),
--- a/rtl/tlb_purge.sv
+++ b/rtl/tlb_purge.sv
@@ -14,6 +14,7 @@
     input  logic        walk_stale,
     input  logic        walk_repeating,
     output logic        purge_accept,
+    output logic        purge_starting,
     output logic        clear_all,
 
     output logic [63:0] page_tag,
@@ -133,6 +134,7 @@
     end
 
     assign purge_accept = state == START;
+    assign purge_starting = port_accept || ring_start;
     assign clear_all = purge_accept && !page_kind && !asid_kind;
 
     // one page, or every set of both banks, each bank on its own free cycles
--- a/rtl/tlb_walker.sv
+++ b/rtl/tlb_walker.sv
@@ -39,6 +39,7 @@
     input  logic [WAYS-1:0] wk_rsp_nru,
 
     input  logic            purge_accept,
+    input  logic            purge_starting,     // port handshake or ring_start of a purge
     output logic            walk_stale,
     output logic            walk_repeating,
 
@@ -91,6 +92,7 @@
     logic         take;
     logic         stale;
     logic         stale_now;
+    state_t       l2_request_next;
     logic         repeating;
     logic         repeat_walk;
 
@@ -159,6 +161,10 @@
 
     assign walker_idle = (state == S_IDLE) && !take;
     assign walk_stale = stale;
+
+    // No new L2 request is raised in a purge's start cycle: the handshake holds the
+    // walker out of S_L2_REQUEST, and the walk, stale in the start cycle, is repeated.
+    assign l2_request_next = purge_starting ? state : S_L2_REQUEST;
     assign walk_repeating = repeating;
     assign mq_walk_take = take;
 
@@ -309,7 +315,7 @@
                     l2_req_cmd <= 1'b0;
                     l2_req_bits <= '0;
                     fetch_kind <= FETCH_ANCHOR;
-                    state <= S_L2_REQUEST;
+                    state <= l2_request_next;
                 end
 
                 S_ENTRY: begin
@@ -330,7 +336,7 @@
                         fetch_kind <= FETCH_ENTRY;
                         steps <= steps + 9'd1;
                         head_from_cache <= 1'b0;
-                        state <= S_L2_REQUEST;
+                        state <= l2_request_next;
                     end
                 end
 
@@ -367,7 +373,7 @@
                             l2_req_cmd <= 1'b1;
                             l2_req_bits <= bits_needed;
                             fetch_kind <= FETCH_SET_BITS;
-                            state <= S_L2_REQUEST;
+                            state <= l2_request_next;
                         end
                         else if (entry_match) begin
                             state <= S_SET_READ;
