--- a/rtl/tlb_bank.sv
+++ b/rtl/tlb_bank.sv
@@ -40,6 +40,7 @@
     logic [WAYS-1:0] nru_bits [256];
     logic [WAYS-1:0] valid_next [256];
     logic [WAYS-1:0] nru_next [256];
+    logic [WAYS-1:0] nru_way [256];
 
     logic            read_grant;
     logic            install;
@@ -255,10 +256,13 @@
     assign walker_rsp_nru = s3_nru;
 
     // valid and nru state, install last so that it wins
+    // A hit and an install in one set mark both ways in one step, so that
+    // the rule for a full set keeps both bits.
     always_comb begin
         for (int s = 0; s < 256; s++) begin
             valid_next[s] = valid_bits[s];
             nru_next[s] = nru_bits[s];
+            nru_way[s] = '0;
             if (clear_all) begin
                 valid_next[s] = '0;
             end
@@ -269,11 +273,14 @@
                 valid_next[s] = valid_next[s] & ~s3_hit_way;
             end
             if (hit_update && (s2_set == 8'(s))) begin
-                nru_next[s] = nru_mark(nru_next[s], s2_first_hit);
+                nru_way[s] = nru_way[s] | s2_first_hit;
             end
             if (install && (walker_set == 8'(s))) begin
                 valid_next[s] = valid_next[s] | install_way;
-                nru_next[s] = nru_mark(nru_next[s], install_way);
+                nru_way[s] = nru_way[s] | install_way;
+            end
+            if (|nru_way[s]) begin
+                nru_next[s] = nru_mark(nru_bits[s], nru_way[s]);
             end
         end
     end
--- a/rtl/tlb_config_sync.sv
+++ b/rtl/tlb_config_sync.sv
@@ -52,6 +52,8 @@
     logic        cfg_acked_last;
     logic        cfg_acked_held;
     logic        send_request;
+    logic        cfg_send_last;
+    logic [83:0] cfg_word_kept;
     logic [85:0] cfg_word_hold;
     logic        counter_ack_toggle;
     logic        counter_take;
@@ -321,9 +323,32 @@
         end
     end
 
+    // registers of the last control write
+    // The cycle after a control write is the first in which the word holds
+    // that write's control bits, and its registers are kept from then on. A
+    // word launched later, after a pending word or a reset, is sent with
+    // them, so registers written since wait for the next control write. Purge
+    // all and counter clear are taken live at the launch, since they stay set
+    // until a word that carried them is taken.
+    always_ff @(posedge ring_clk) begin
+        if (ring_reset) begin
+            cfg_send_last <= 1'b0;
+        end else begin
+            cfg_send_last <= cfg_send;
+        end
+    end
+
+    always_ff @(posedge ring_clk) begin
+        if (ring_reset) begin
+            cfg_word_kept <= {1'b0, 1'b0, 8'd8, 5'd0, 32'd0, 5'd0, 32'd0};
+        end else if (cfg_send_last) begin
+            cfg_word_kept <= cfg_word[83:0];
+        end
+    end
+
     always_ff @(posedge ring_clk) begin
         if (cfg_launch) begin
-            cfg_word_hold <= cfg_word;
+            cfg_word_hold <= {cfg_word[85:84], cfg_send_last ? cfg_word[83:0] : cfg_word_kept};
         end
     end
 
