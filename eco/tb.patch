--- a/tb/jambolan_tlb_tb.sv
+++ b/tb/jambolan_tlb_tb.sv
@@ -45,6 +45,7 @@
     int           expect_result;
     bit           first_seen;
     int           first_status;
+    longint       first_edge;
     int           result;
     bit           finished;
     int           attempts;
@@ -99,6 +100,7 @@
     logic [39:0] address;
     logic [1:0]  bits;
     bit          error;
+    longint      beat_edge;
   } l2_record_t;
 
   // clocks and resets
@@ -759,6 +761,7 @@
   logic [63:0]  interfere_tag;
   l2_record_t   l2_log [$];
   logic [255:0] l2_last_read [logic [34:0]];
+  longint       l2_read_match [logic [34:0]];
   bit           l2_waiting;
   logic         l2_waiting_cmd;
   logic [39:0]  l2_waiting_address;
@@ -813,6 +816,12 @@
   int window_hits;
   int forbid_hit_page;
   int forbid_after_ack;
+  // store joins and their walks by class, and walks of the load-then-store
+  // pairs; kept here because counters local to a test task read back as 0
+  // after its waits in this simulator
+  int store_joins [5];
+  int join_walks [5];
+  int pair_walks;
 
   function automatic int queue_size(int port);
     return (port == IF_PORT) ? queue_if.size() : queue_op.size();
@@ -1099,6 +1108,7 @@
     if (!r.first_seen) begin
       r.first_seen = 1;
       r.first_status = status;
+      r.first_edge = core_edge;
       if (r.expect_first >= 0 && r.expect_first != status)
         fail($sformatf("port %0d page %0d type %0d: status %0d, expected %0d", port, p, r.kind, status, r.expect_first));
     end
@@ -1142,6 +1152,17 @@
     return n;
   endfunction
 
+  // store flag of the page's queue entry as read in a match cycle
+  function automatic bit store_flag_at(int p, longint match);
+    for (int port = 0; port < 2; port++) begin
+      for (int id = 0; id < 16; id++) begin
+        if (owed[port][id] != null && owed[port][id].page == p && owed[port][id].kind == TYPE_STORE &&
+            store_in_flag(miss_edge[port][id], match)) return 1;
+      end
+    end
+    return 0;
+  endfunction
+
   function automatic void take_wake(int port);
     lookup_request r;
     logic [1:0] status;
@@ -1262,6 +1283,8 @@
     entry_t       read_back;
     logic [255:0] line;
     int           p;
+    logic [1:0]   expected_bits;
+    longint       match;
     l2_record_t   record;
 
     cmd = l2_req_cmd;
@@ -1297,6 +1320,13 @@
         read_back = unpack_entry(l2_last_read[address[39:5]]);
         if (bits[0] && read_back.r) fail($sformatf("set-bits sets the reference bit at %h that was read as set", address));
         if (bits[1] && read_back.c) fail($sformatf("set-bits sets the change bit at %h that was read as set", address));
+        if (page_of_tag.exists(read_back.tag) && l2_read_match.exists(address[39:5])) begin
+          match = l2_read_match[address[39:5]];
+          expected_bits = bits_to_set(read_back, store_flag_at(page_of_tag[read_back.tag], match));
+          if (bits != expected_bits)
+            fail($sformatf("set-bits %b to page %0d, expected %b from the store flag in match cycle %0d",
+                           bits, page_of_tag[read_back.tag], expected_bits, match));
+        end
       end
       if (!error) begin
         if (interfere_armed && address == interfere_address) begin
@@ -1318,6 +1348,7 @@
     record.address = address;
     record.bits = bits;
     record.error = error;
+    record.beat_edge = -1;
     l2_log.push_back(record);
 
     l2_line = line;
@@ -1335,6 +1366,10 @@
       l2_offering = 0;
       l2_busy = 0;
       if (l2_error_beat) l2_error_delivered();
+      if (l2_log.size() > 0) begin
+        l2_log[l2_log.size() - 1].beat_edge = core_edge;
+        if (l2_log[$].cmd == L2_READ && !l2_error_beat) l2_read_match[l2_log[$].address[39:5]] = match_cycle(core_edge);
+      end
     end
     if (l2_waiting) begin
       if (l2_req_valid !== 1'b1) fail("l2_req_valid fell before l2_req_ready");
@@ -2771,6 +2806,170 @@
       purge(PURGE_ALL);
     endtask
 
+    // store flag read at the match
+
+    static function automatic string set_bits_to(logic [39:0] address, int from);
+      string text;
+      text = "";
+      for (int i = from; i < l2_log.size(); i++)
+        if (l2_log[i].cmd == L2_SET_BITS && l2_log[i].address == address) text = {text, $sformatf(" %b", l2_log[i].bits)};
+      return text;
+    endfunction
+
+    static function automatic longint match_of_read(int i);
+      if (i >= l2_log.size() || l2_log[i].beat_edge < 0) return -1;
+      return match_cycle(l2_log[i].beat_edge);
+    endfunction
+
+    static task automatic wait_holding(string what);
+      for (int waited = 0; !l2_holding; waited++) begin
+        if (waited > 2000) begin
+          fail($sformatf("%s: the l2 request to hold never came", what));
+          l2_hold_armed = 0;
+          return;
+        end
+        @(posedge clk);
+      end
+    endtask
+
+    static function automatic string from_match(int status, longint offset);
+      string name;
+      string cycles_text;
+      if (status == RSP_MISS) name = "MISS";
+      else if (status == RSP_RETRY) name = "RETRY";
+      else name = $sformatf("status %0d", status);
+      if (offset == 0) return {name, " in the match cycle"};
+      cycles_text = (offset == 1 || offset == -1) ? "1 cycle" : $sformatf("%0d cycles", offset < 0 ? -offset : offset);
+      if (offset < 0) return {name, " ", cycles_text, " before the match cycle"};
+      return {name, " ", cycles_text, " after the match cycle"};
+    endfunction
+
+    // walks and set-bits of a page since from, and replays of its store
+    static function automatic void expect_walks(string what, int p, int from, int walks, string bits, lookup_request store, int attempts);
+      logic [39:0] entry;
+      entry = entry_of(cfg_a, p);
+      if (l2_reads_of(entry, from) != walks || set_bits_to(entry, from) != bits)
+        fail($sformatf("%s: %0d walks with set-bits%s, expected %0d with set-bits%s:%s",
+                       what, l2_reads_of(entry, from), set_bits_to(entry, from), walks, bits, l2_text(from)));
+      if (store.attempts != attempts)
+        fail($sformatf("%s: the store was replayed %0d times, expected %0d", what, store.attempts, attempts));
+    endfunction
+
+    // a store joins a load's walk around its match; the delay moves the held
+    // entry beat past the store's MISS response
+    static task automatic walk_store_join();
+      int p;
+      int from;
+      int delay;
+      bit referenced;
+      bit forbidden;
+      longint offset;
+      logic [39:0] entry;
+      lookup_request load;
+      lookup_request store;
+      entry_t e;
+      string what;
+
+      l2_ready_percent = 100;
+      l2_latency_min = 2;
+      l2_latency_max = 2;
+      foreach (store_joins[i]) begin
+        store_joins[i] = 0;
+        join_walks[i] = 0;
+      end
+      for (int step = 0; step < 23; step++) begin
+        forbidden = step >= 20;
+        referenced = step >= 10 && !forbidden;
+        delay = forbidden ? 4 + 2 * (step - 20) : step % 10;
+        p = roomy_page(12'h03f);
+        void'(map_page(cfg_a, p, forbidden ? 3'b010 : 3'b000, referenced, 0));
+        image_changed();
+        entry = entry_of(cfg_a, p);
+        what = $sformatf("store joining a load's walk, entry beat released %0d cycles after its acceptance (R %0d, prot %b)",
+                         delay, referenced, forbidden ? 3'b010 : 3'b000);
+        from = l2_log.size();
+
+        l2_hold_armed = 1;
+        l2_hold_any = 0;
+        l2_hold_address = entry;
+        load = make_request(IF_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+        store = make_request(OP_PORT, p, TYPE_STORE, 1, -1, forbidden ? RESULT_PROT : RESULT_HIT);
+        issue(load);
+        wait_holding(what);
+        issue(store);
+        while (store.accept_edge == 0) @(posedge clk);
+        cycles(delay);
+
+        // the set-bits reply is held too, so that late stores still join
+        if (!referenced) l2_hold_armed = 1;
+        l2_holding = 0;
+        if (!referenced) begin
+          wait_holding(what);
+          cycles(12);
+          l2_holding = 0;
+        end
+        wait_request(load);
+        wait_request(store);
+        l2_hold_armed = 0;
+
+        offset = store.first_edge - match_of_read(first_read_of(entry, from));
+        what = $sformatf("%s, %s", what, from_match(store.first_status, offset));
+        e = unpack_entry(mem.read(entry));
+        if (forbidden) begin
+          if (store.first_status != RSP_MISS || offset > 0) fail($sformatf("%s: the step needs a MISS by the match cycle", what));
+          expect_walks(what, p, from, 1, " 01", store, 1);
+          if (e.c) fail($sformatf("%s: a store that protection forbids set the change bit", what));
+        end else if (store.first_status == RSP_MISS && offset <= 0) begin
+          store_joins[referenced]++;
+          join_walks[referenced] += l2_reads_of(entry, from);
+          expect_walks(what, p, from, 1, referenced ? " 10" : " 11", store, 1);
+        end else begin
+          if (store.first_status == RSP_RETRY) store_joins[4]++;
+          else if (offset == 1) store_joins[2]++;
+          else store_joins[3]++;
+          join_walks[store.first_status == RSP_RETRY ? 4 : 2] += l2_reads_of(entry, from);
+          expect_walks(what, p, from, 2, referenced ? " 10" : " 01 10", store, 2);
+        end
+        if (!forbidden && !e.c) fail($sformatf("%s: change bit clear after the store hit", what));
+      end
+      note($sformatf("store joins: %0d with R clear and %0d with R set before the match cycle, %0d walks; %0d in it and %0d after it, %0d walks; %0d RETRY",
+                     store_joins[0], store_joins[1], join_walks[0] + join_walks[1], store_joins[2], store_joins[3], join_walks[2], store_joins[4]));
+      if (store_joins[0] == 0 || store_joins[1] == 0 || store_joins[2] == 0 || store_joins[3] == 0)
+        fail("the store joins missed a case: before the match cycle with R clear and with R set, in it, after it");
+      l2_defaults();
+    endtask
+
+    // load-then-store pairs on new pages, the store joining the load's walk
+    static task automatic walk_store_pairs();
+      int p;
+      int from;
+      int pairs;
+      lookup_request load;
+      lookup_request store;
+      l2_ready_percent = 100;
+      l2_latency_min = 3;
+      l2_latency_max = 3;
+      pair_walks = 0;
+      pairs = 64;
+      for (int i = 0; i < pairs; i++) begin
+        p = roomy_page(12'h03d);
+        void'(map_page(cfg_a, p, 3'b000, chance(50), 0));
+        image_changed();
+        from = l2_log.size();
+        load = make_request(i % 2, p, TYPE_LOAD, 1, RSP_MISS, RESULT_HIT);
+        store = make_request(1 - i % 2, p, TYPE_STORE, 1, RSP_MISS, RESULT_HIT);
+        issue_spaced(load, store, 3 + rand_below(3), "the store of a pair");
+        wait_request(load);
+        wait_request(store);
+        if (store.first_edge > match_of_read(first_read_of(entry_of(cfg_a, p), from)))
+          fail($sformatf("pair %0d: the store missed after the match of the load's walk", i));
+        pair_walks += l2_reads_of(entry_of(cfg_a, p), from);
+      end
+      $display("store_join: %0d load-then-store pairs on new pages, %0d walks, %0.2f walks per page", pairs, pair_walks, real'(pair_walks) / real'(pairs));
+      if (pair_walks != pairs) fail($sformatf("%0d walks for %0d pages that a load and a store missed on", pair_walks, pairs));
+      l2_defaults();
+    endtask
+
     static task automatic test_walks();
       start_run();
       walk_big_tables();
@@ -2785,6 +2984,8 @@
       walk_install_window();
       walk_queue_full();
       walk_queue_reuse();
+      walk_store_join();
+      walk_store_pairs();
     endtask
 
     // walk errors and the error counters
@@ -3201,6 +3402,83 @@
       l2_defaults();
     endtask
 
+    // stores join a walk before and after a purge makes it stale, and its
+    // repeat, and the repeat sets C for all of them
+    static task automatic purge_store_repeat();
+      int p;
+      int from;
+      int stale_read;
+      int accepted;
+      int acked;
+      bit referenced;
+      logic [39:0] entry;
+      lookup_request load;
+      lookup_request store [3];
+      longint match;
+      entry_t e;
+      string what;
+
+      l2_ready_percent = 100;
+      l2_latency_min = 2;
+      l2_latency_max = 2;
+      for (int step = 0; step < 2; step++) begin
+        referenced = step[0];
+        p = roomy_page(12'h05e);
+        void'(map_page(cfg_a, p, 3'b000, referenced, 0));
+        image_changed();
+        entry = entry_of(cfg_a, p);
+        what = $sformatf("stores around a purge and the repeat of a load's walk (R %0d)", referenced);
+        from = l2_log.size();
+
+        // the walk waits on its entry beat while the purge makes it stale
+        l2_hold_armed = 1;
+        l2_hold_any = 0;
+        l2_hold_address = entry;
+        load = make_request(IF_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+        foreach (store[i]) store[i] = make_request(OP_PORT, p, TYPE_STORE, 1, RSP_MISS, RESULT_HIT);
+        issue(load);
+        wait_holding(what);
+        issue(store[0]);
+        while (!store[0].first_seen) @(posedge clk);
+        accepted = purges_accepted;
+        acked = purges_acked;
+        purge(PURGE_PAGE, p, 12'h0, 0);
+        while (purges_accepted == accepted) @(posedge clk);
+        issue(store[1]);
+        while (!store[1].first_seen) @(posedge clk);
+
+        // the stale walk ends, and the repeat waits on its entry beat
+        stale_read = l2_log.size() - 1;
+        l2_hold_armed = 1;
+        l2_holding = 0;
+        cycles(1);
+        wait_holding(what);
+        issue(store[2]);
+        while (!store[2].first_seen) @(posedge clk);
+        cycles(2);
+        l2_holding = 0;
+        wait_request(load);
+        foreach (store[i]) wait_request(store[i]);
+        while (purges_acked == acked) @(posedge clk);
+
+        match = match_of_read(first_read_of(entry, stale_read + 1));
+        if (store[2].first_edge > match) fail($sformatf("%s: the last store missed after the repeat's match", what));
+        if (l2_log[stale_read].address != entry || l2_log[stale_read].beat_edge < 0)
+          fail($sformatf("%s: the held entry read is not the last request before the purge:%s", what, l2_text(from)));
+        if (l2_reads_of(entry, from) != 2 || set_bits_to(entry, from) != (referenced ? " 10" : " 11"))
+          fail($sformatf("%s: %0d entry reads with set-bits%s, expected the stale read and the repeat's with set-bits %s:%s",
+                         what, l2_reads_of(entry, from), set_bits_to(entry, from), referenced ? "10" : "11", l2_text(from)));
+        foreach (store[i]) begin
+          if (store[i].attempts != 1) fail($sformatf("%s: store %0d was replayed %0d times, expected once", what, i, store[i].attempts));
+        end
+        e = unpack_entry(mem.read(entry));
+        if (!e.c) fail($sformatf("%s: change bit clear after the stores hit", what));
+        note($sformatf("purge repeat (R %0d): stores joined before the purge, after it and in the repeat, replayed %0d, %0d and %0d times; %0d entry reads, set-bits%s",
+                       referenced, store[0].attempts, store[1].attempts, store[2].attempts, l2_reads_of(entry, from), set_bits_to(entry, from)));
+      end
+      l2_defaults();
+    endtask
+
     static task automatic test_purges();
       int pages [$];
       purge_t request;
@@ -3256,6 +3534,7 @@
       purge_during_walk();
       purge_storm_walk();
       purge_all_pending(pages[0:11]);
+      purge_store_repeat();
     endtask
 
     // table switches through the ring
--- a/tb/tlb_ref_model.sv
+++ b/tb/tlb_ref_model.sv
@@ -240,6 +240,18 @@
     return bits;
   endfunction
 
+  // store flag at the match
+  //
+  // the walk reads the flag in the cycle after the matching beat is taken, so
+  // a store is in it when its MISS response came in or before that cycle
+  function automatic longint match_cycle(longint beat_cycle);
+    return beat_cycle + 1;
+  endfunction
+
+  function automatic bit store_in_flag(longint miss_cycle, longint match);
+    return miss_cycle <= match;
+  endfunction
+
   // memory image, 256-bit lines
 
   class memory_image;
