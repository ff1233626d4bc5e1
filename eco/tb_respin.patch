--- a/tb/jambolan_tlb_tb.sv
+++ b/tb/jambolan_tlb_tb.sv
@@ -327,6 +327,7 @@
   walk_result_t cache_latest [MAX_PAGES];
   int           image_version;
   config_t      cfg_live [$];
+  config_t      cfg_control;
   bit           index_used [logic [39:0]];
   bit           rc_check_enabled;
   longint       last_error_edge;
@@ -613,15 +614,20 @@
   int              shadow_parity;
   int              fill_pages [512][5];
 
+  // a hit and an install that update one set in the same cycle mark both ways
+  // in one step, so a full set keeps both bits
+  function automatic logic [WAYS-1:0] nru_marked_ways(logic [WAYS-1:0] current, logic [WAYS-1:0] ways);
+    logic [WAYS-1:0] marked;
+    marked = current | ways;
+    if (&marked) marked = ways;
+    return marked;
+  endfunction
+
   function automatic logic [WAYS-1:0] nru_marked(logic [WAYS-1:0] current, int way);
     logic [WAYS-1:0] marked;
-    marked = current;
+    marked = '0;
     marked[way] = 1'b1;
-    if (&marked) begin
-      marked = '0;
-      marked[way] = 1'b1;
-    end
-    return marked;
+    return nru_marked_ways(current, marked);
   endfunction
 
   function automatic void shadow_reset();
@@ -682,10 +688,11 @@
     return 0;
   endfunction
 
-  function automatic void shadow_install(int p, bit change);
+  function automatic void shadow_install(int p, bit change, int hit_way = -1);
     int b;
     int s;
     int w;
+    logic [WAYS-1:0] marked;
     shadow_place(p, b, s);
     w = shadow_victim(p);
     shadow_writes[b][w]++;
@@ -694,7 +701,46 @@
     shadow_change[b][s][w] = change;
     shadow_corrupt[b][s][w] = shadow_writes[b][w] == shadow_flip ||
                               (shadow_flip_from > 0 && shadow_writes[b][w] >= shadow_flip_from && shadow_writes[b][w] <= shadow_flip_to);
-    shadow_nru[b][s] = nru_marked(shadow_nru[b][s], w);
+    marked = '0;
+    marked[w] = 1'b1;
+    if (hit_way >= 0) marked[hit_way] = 1'b1;
+    shadow_nru[b][s] = nru_marked_ways(shadow_nru[b][s], marked);
+  endfunction
+
+  // a hit on a page of the set whose nru update meets the install's
+  function automatic void shadow_meet(int hit_page, int install_page, bit change);
+    if (!shadow_hits(hit_page)) fail($sformatf("page %0d does not hit in the shadow of its set", hit_page));
+    shadow_install(install_page, change, shadow_way(hit_page));
+  endfunction
+
+  // one set of the shadow kept aside while other orders are tried
+  int              saved_page [WAYS];
+  bit              saved_valid [WAYS];
+  bit              saved_change [WAYS];
+  bit              saved_corrupt [WAYS];
+  int              saved_writes [WAYS];
+  logic [WAYS-1:0] saved_nru;
+
+  function automatic void shadow_save(int b, int s);
+    for (int w = 0; w < WAYS; w++) begin
+      saved_page[w] = shadow_page[b][s][w];
+      saved_valid[w] = shadow_valid[b][s][w];
+      saved_change[w] = shadow_change[b][s][w];
+      saved_corrupt[w] = shadow_corrupt[b][s][w];
+      saved_writes[w] = shadow_writes[b][w];
+    end
+    saved_nru = shadow_nru[b][s];
+  endfunction
+
+  function automatic void shadow_restore(int b, int s);
+    for (int w = 0; w < WAYS; w++) begin
+      shadow_page[b][s][w] = saved_page[w];
+      shadow_valid[b][s][w] = saved_valid[w];
+      shadow_change[b][s][w] = saved_change[w];
+      shadow_corrupt[b][s][w] = saved_corrupt[w];
+      shadow_writes[b][w] = saved_writes[w];
+    end
+    shadow_nru[b][s] = saved_nru;
   endfunction
 
   function automatic void shadow_purge(int p);
@@ -862,6 +908,14 @@
   int           ring_met [2];
   int           ring_runs [2];
 
+  // orders that fit each round of the nru meeting sweep, by probe and offset,
+  // and the cycles of the hit's nru update and of the install's wake-up
+  int           meet_wake_delay;
+  string        meet_rule;
+  int           meet_fits [2][32];
+  longint       meet_hit_edge [2][32];
+  longint       meet_wake_edge [2][32];
+
   function automatic int queue_size(int port);
     return (port == IF_PORT) ? queue_if.size() : queue_op.size();
   endfunction
@@ -1572,8 +1626,10 @@
         purge_queue.push_front(purge_current);
         purge_offering = 0;
       end
+      // the word sent again after the reset holds the registers of the last
+      // control write, not the ones written since
       cfg_live.delete();
-      cfg_live.push_back(regs_config());
+      cfg_live.push_back(cfg_control);
       image_changed();
       for (int p = 0; p < page_count; p++) begin
         allowed_count[p] = 0;
@@ -1693,6 +1749,7 @@
     ring_regs[REG_CHAIN_LIMIT] = 32'd8;
     ring_purge_sticky = 0;
     ring_clear_sticky = 0;
+    cfg_control = regs_config();
   endfunction
 
   function automatic void ring_apply_write(logic [5:0] address, logic [31:0] data);
@@ -1711,7 +1768,8 @@
           purge_started(1, all);
         end
         if (data[CONTROL_COUNTER_CLEAR]) ring_clear_sticky = 1;
-        config_sent(regs_config());
+        cfg_control = regs_config();
+        config_sent(cfg_control);
       end
       default: ;
     endcase
@@ -2171,7 +2229,8 @@
       wait_config_loaded();
     endtask
 
-    static task automatic finish_run();
+    // traffic drained, then the counts of the test
+    static task automatic end_test();
       wait_quiet();
       cycles(20);
       note($sformatf("responses hit %0d miss %0d retry %0d prot %0d, wake-ups done %0d fault %0d error %0d, merged %0d",
@@ -2180,6 +2239,10 @@
       note($sformatf("pairs on different banks %0d, on one bank %0d, ties %0d; l2 reads %0d, set-bits %0d, error beats %0d, dropped %0d; purges %0d; core resets %0d",
                      count_pairs_apart, count_pairs_same, count_ties, count_l2_reads, count_l2_set_bits, count_l2_errors,
                      l2_dropped, purges_acked, core_resets));
+    endtask
+
+    static task automatic finish_run();
+      end_test();
       finish_bench();
     endtask
 
@@ -5010,6 +5073,39 @@
 
       // nru bits cleared by the reset
       run_set_steps(sets, "021341");
+
+      install_marks(sets);
+    endtask
+
+    // The installs here are loads that are not replayed, because a replay hits
+    // the way just written and marks its nru bit again, which hides an install
+    // that left the bit clear. A miss in every set then picks the next victim
+    // before the installed page is looked up.
+    static task automatic install_marks(int sets [$]);
+      int unread [$];
+
+      core_reset(6);
+      shadow_reset();
+      wait_config_loaded();
+
+      // ways 0 to 3 installed in order, so only way 3's nru bit stays set
+      for (int k = 0; k < WAYS; k++) begin
+        unread.delete();
+        foreach (sets[i]) unread.push_back(fill_pages[sets[i]][k]);
+        install_unread(unread);
+      end
+      foreach (sets[i]) begin
+        if (shadow_nru[sets[i] / 256][sets[i] % 256] != 4'b1000)
+          fail($sformatf("bank %0d set %0d: nru bits %b after the unread fill", sets[i] / 256, sets[i] % 256,
+                         shadow_nru[sets[i] / 256][sets[i] % 256]));
+      end
+      run_set_steps(sets, "4123");
+
+      // way 0 installed with ways 2 and 3 marked, then a miss picks way 1
+      unread.delete();
+      foreach (sets[i]) unread.push_back(fill_pages[sets[i]][0]);
+      install_unread(unread);
+      run_set_steps(sets, "40");
     endtask
 
     // a corrupted word in each way of a full set in each bank, way 3 and way 0 first
@@ -5211,13 +5307,557 @@
       offer_percent[1] = 100;
     endtask
 
+    // remembered control writes
+
+    static task automatic wait_l2_presented(string what);
+      for (int waited = 0; l2_req_valid !== 1'b1; waited++) begin
+        if (waited > 2000) begin
+          fail($sformatf("%s: no l2 request was presented", what));
+          return;
+        end
+        @(posedge clk);
+      end
+    endtask
+
+    // fails at the first l2 request that leaves the expected walk, before the
+    // walk's result reaches the wake-up checks
+    static task automatic watch_walk(lookup_request r, int from, logic [40:0] expected [$], string what);
+      int seen;
+      seen = 0;
+      while (!r.finished) begin
+        for (int i = from + seen; i < l2_log.size(); i++) begin
+          if (seen >= expected.size() || {l2_log[i].cmd, l2_log[i].address} != expected[seen]) begin
+            expect_l2(from, expected, what);
+            return;
+          end
+          seen++;
+        end
+        @(posedge clk);
+      end
+      expect_l2(from, expected, what);
+    endtask
+
+    static task automatic wait_control_reads(logic [31:0] expected, string what);
+      logic [31:0] data;
+      for (int i = 0; i < 20; i++) begin
+        ring_read(REG_CONTROL, data);
+        if (data == expected) return;
+      end
+      fail($sformatf("%s: control reads %h, expected %h", what, data, expected));
+    endtask
+
+    // a chain of three entries on one free anchor, the page's own entry last
+    static function automatic int deep_page(config_t cfg, logic [11:0] asid, output int above [2]);
+      logic [19:0] anchor;
+      int p;
+      anchor = free_anchor(cfg);
+      p = anchor_page(cfg, asid, anchor);
+      void'(map_page(cfg, p));
+      for (int i = 0; i < 2; i++) begin
+        above[i] = anchor_page(cfg, asid, anchor);
+        void'(map_page(cfg, above[i]));
+      end
+      image_changed();
+      return p;
+    endfunction
+
+    static function automatic int mapped_page(config_t cfg, logic [11:0] asid);
+      int p;
+      p = anchor_page(cfg, asid, free_anchor(cfg));
+      void'(map_page(cfg, p));
+      image_changed();
+      return p;
+    endfunction
+
+    // a control write while the word of the one before waits behind a held
+    // walk, then a register write. Mode 0 writes the other table's anchor
+    // base, mode 1 raises the chain limit from 1 to 8.
+    static task automatic remembered_round(int round, config_t from_cfg, config_t to_cfg, int mode, int hold);
+      int held;
+      int fault;
+      int p;
+      int above [2];
+      int from;
+      logic [31:0] data;
+      logic [40:0] expected [$];
+      lookup_request r;
+      lookup_request held_request;
+      string what;
+
+      what = $sformatf("crossing round %0d", round);
+      if (mode == 1) from_cfg.chain_limit = 8'd1;
+      write_config(from_cfg);
+      wait_config_loaded();
+
+      // a page fault, so that the counter clear has something to clear
+      fault = anchor_page(from_cfg, 12'h0c1, free_anchor(from_cfg));
+      expect_access(IF_PORT, fault, TYPE_LOAD, RSP_MISS, RESULT_PAGE_FAULT);
+      wait_counter_at_least(REG_PAGE_FAULTS, 1);
+
+      // walk held at its anchor read
+      held = mapped_page(from_cfg, 12'h0c2);
+      if (mode == 1) p = deep_page(from_cfg, 12'h0c3, above);
+      else p = mapped_page(from_cfg, 12'h0c3);
+      l2_hold = 1;
+      from = l2_log.size();
+      held_request = make_request(IF_PORT, held, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+      issue(held_request);
+      wait_l2_presented(what);
+
+      write_control(1, 0);
+      ring_read(REG_STATUS, data);
+      if (!data[STATUS_BUSY]) fail($sformatf("%s: status busy reads 0 while the walker holds the word", what));
+      write_control(1, 0, 0, 1);
+      if (mode == 1) ring_write(REG_CHAIN_LIMIT, 32'd8);
+      else ring_write(REG_ANCHOR_BASE, to_cfg.anchor_base);
+      ring_read(REG_STATUS, data);
+      if (!data[STATUS_BUSY]) fail($sformatf("%s: status busy reads 0 with a word pending and one remembered", what));
+      ring_expect(REG_CONTROL, 32'h9);
+      if (l2_req_valid !== 1'b1 || l2_log.size() != from) fail($sformatf("%s: the held anchor read was not held", what));
+
+      // both words load once the held walk ends
+      cycles(hold);
+      l2_hold = 0;
+      wait_request(held_request);
+      wait_config_loaded();
+      wait_control_reads(32'h1, what);
+      wait_counter(REG_PAGE_FAULTS, 0);
+
+      // the remembered word carries the registers of its own control write
+      from = l2_log.size();
+      expected = {read_of(anchor_line_of(from_cfg, p))};
+      if (mode == 1) begin
+        expected.push_back(read_of(entry_of(from_cfg, above[1])));
+        r = make_request(OP_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_ERROR);
+      end else begin
+        expected.push_back(read_of(entry_of(from_cfg, p)));
+        r = make_request(OP_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+      end
+      issue(r);
+      watch_walk(r, from, expected, $sformatf("%s, walk after the remembered control write", what));
+
+      // the next control write completes the change
+      if (mode == 0) begin
+        ring_write(REG_ANCHOR_SIZE, 32'(to_cfg.anchor_size));
+        ring_write(REG_INV_BASE, to_cfg.inv_base);
+        ring_write(REG_INV_SIZE, 32'(to_cfg.inv_size));
+        ring_write(REG_CHAIN_LIMIT, 32'(to_cfg.chain_limit));
+      end
+      write_control(1, 0);
+      wait_config_loaded();
+      if (mode == 1) begin
+        from_cfg.chain_limit = 8'd8;
+        expected = {read_of(anchor_line_of(from_cfg, p)), read_of(entry_of(from_cfg, above[1])),
+                    read_of(entry_of(from_cfg, above[0])), read_of(entry_of(from_cfg, p))};
+      end else begin
+        p = mapped_page(to_cfg, 12'h0c4);
+        expected = {read_of(anchor_line_of(to_cfg, p)), read_of(entry_of(to_cfg, p))};
+      end
+      from = l2_log.size();
+      r = make_request(IF_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+      issue(r);
+      watch_walk(r, from, expected, $sformatf("%s, walk after the next control write", what));
+    endtask
+
+    // register writes that no control write has sent yet, then a core reset.
+    // Mode 0 writes the other table's anchor base, mode 1 raises the chain
+    // limit from 1 to 8.
+    static task automatic reset_round(int round, config_t from_cfg, config_t to_cfg, int mode, int length);
+      int p;
+      int above [2];
+      int from;
+      logic [40:0] expected [$];
+      lookup_request r;
+      string what;
+
+      what = $sformatf("crossing round %0d", round);
+      if (mode == 1) from_cfg.chain_limit = 8'd1;
+      write_config(from_cfg);
+      wait_config_loaded();
+      ring_expect(REG_CONTROL, 32'h1);
+      if (mode == 1) ring_write(REG_CHAIN_LIMIT, 32'd8);
+      else ring_write(REG_ANCHOR_BASE, to_cfg.anchor_base);
+
+      core_reset(length);
+      shadow_reset();
+      ring_cycles(3);
+      wait_config_loaded();
+
+      // the word sent after the reset is the one of the last control write
+      if (mode == 1) p = deep_page(from_cfg, 12'h0c5, above);
+      else p = mapped_page(from_cfg, 12'h0c5);
+      from = l2_log.size();
+      expected = {read_of(anchor_line_of(from_cfg, p))};
+      if (mode == 1) begin
+        expected.push_back(read_of(entry_of(from_cfg, above[1])));
+        r = make_request(IF_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_ERROR);
+      end else begin
+        expected.push_back(read_of(entry_of(from_cfg, p)));
+        r = make_request(IF_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+      end
+      issue(r);
+      watch_walk(r, from, expected, $sformatf("%s, walk after the core reset", what));
+
+      // the next control write completes the change
+      if (mode == 0) begin
+        ring_write(REG_ANCHOR_SIZE, 32'(to_cfg.anchor_size));
+        ring_write(REG_INV_BASE, to_cfg.inv_base);
+        ring_write(REG_INV_SIZE, 32'(to_cfg.inv_size));
+        ring_write(REG_CHAIN_LIMIT, 32'(to_cfg.chain_limit));
+      end
+      write_control(1, 0);
+      wait_config_loaded();
+      if (mode == 1) begin
+        from_cfg.chain_limit = 8'd8;
+        expected = {read_of(anchor_line_of(from_cfg, p)), read_of(entry_of(from_cfg, above[1])),
+                    read_of(entry_of(from_cfg, above[0])), read_of(entry_of(from_cfg, p))};
+      end else begin
+        p = mapped_page(to_cfg, 12'h0c6);
+        expected = {read_of(anchor_line_of(to_cfg, p)), read_of(entry_of(to_cfg, p))};
+      end
+      from = l2_log.size();
+      r = make_request(OP_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+      issue(r);
+      watch_walk(r, from, expected, $sformatf("%s, walk after the next control write", what));
+    endtask
+
+    // the control write of a table switch made during a long core reset, then
+    // the first write of a switch back, which must wait for its own control
+    // write
+    static task automatic reset_control_round(int round, config_t from_cfg, config_t to_cfg, int length);
+      int p;
+      int from;
+      logic [31:0] data;
+      logic [40:0] expected [$];
+      lookup_request r;
+      string what;
+
+      what = $sformatf("crossing round %0d", round);
+      write_config(from_cfg);
+      wait_config_loaded();
+      ring_write(REG_ANCHOR_BASE, to_cfg.anchor_base);
+      ring_write(REG_ANCHOR_SIZE, 32'(to_cfg.anchor_size));
+      ring_write(REG_INV_BASE, to_cfg.inv_base);
+      ring_write(REG_INV_SIZE, 32'(to_cfg.inv_size));
+      ring_write(REG_CHAIN_LIMIT, 32'(to_cfg.chain_limit));
+
+      fork
+        core_reset(length);
+      join_none
+      cycles(20);
+      ring_read(REG_STATUS, data);
+      if (!data[STATUS_CORE_RESET]) fail($sformatf("%s: status does not show the core domain in reset", what));
+      write_control(1, 0);
+      ring_write(REG_ANCHOR_BASE, from_cfg.anchor_base);
+      if (rst_n !== 1'b0) fail($sformatf("%s: the ring writes outlasted the core reset", what));
+      while (rst_n !== 1'b1) @(posedge clk);
+      shadow_reset();
+      ring_cycles(3);
+      wait_config_loaded();
+
+      // the word of the control write made during the reset
+      p = mapped_page(to_cfg, 12'h0c7);
+      from = l2_log.size();
+      expected = {read_of(anchor_line_of(to_cfg, p)), read_of(entry_of(to_cfg, p))};
+      r = make_request(IF_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+      issue(r);
+      watch_walk(r, from, expected, $sformatf("%s, walk after the core reset", what));
+
+      // the switch back completed by its control write
+      ring_write(REG_ANCHOR_SIZE, 32'(from_cfg.anchor_size));
+      ring_write(REG_INV_BASE, from_cfg.inv_base);
+      ring_write(REG_INV_SIZE, 32'(from_cfg.inv_size));
+      ring_write(REG_CHAIN_LIMIT, 32'(from_cfg.chain_limit));
+      write_control(1, 0);
+      wait_config_loaded();
+      p = mapped_page(from_cfg, 12'h0c8);
+      from = l2_log.size();
+      expected = {read_of(anchor_line_of(from_cfg, p)), read_of(entry_of(from_cfg, p))};
+      r = make_request(OP_PORT, p, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+      issue(r);
+      watch_walk(r, from, expected, $sformatf("%s, walk after the next control write", what));
+    endtask
+
+    static task automatic test_crossing();
+      int first;
+
+      start_run();
+      l2_ready_percent = 100;
+      l2_latency_min = 1;
+      l2_latency_max = 1;
+      cfg_a.cache_enable = 1'b0;
+      cfg_b.cache_enable = 1'b0;
+
+      // +crossing_from=N starts at round N
+      first = 0;
+      void'($value$plusargs("crossing_from=%d", first));
+      if (first <= 0) remembered_round(0, cfg_a, cfg_b, 0, 0);
+      if (first <= 1) remembered_round(1, cfg_b, cfg_a, 0, 37);
+      if (first <= 2) remembered_round(2, cfg_a, cfg_b, 0, 150);
+      if (first <= 3) remembered_round(3, cfg_b, cfg_b, 1, 0);
+      if (first <= 4) remembered_round(4, cfg_a, cfg_a, 1, 90);
+
+      // core resets with registers written since the last control write
+      if (first <= 5) reset_round(5, cfg_a, cfg_b, 0, 6);
+      if (first <= 6) reset_round(6, cfg_b, cfg_a, 0, 2);
+      if (first <= 7) reset_round(7, cfg_a, cfg_a, 1, 4);
+      if (first <= 8) reset_round(8, cfg_b, cfg_b, 1, 30);
+      if (first <= 9) reset_control_round(9, cfg_a, cfg_b, 600);
+    endtask
+
+    // nru bits when a hit and an install meet in one set
+
+    static function automatic string order_name(int order);
+      case (order)
+        0: return "hit first";
+        1: return "same cycle";
+        default: return "hit last";
+      endcase
+    endfunction
+
+    static function automatic string nru_text(logic [WAYS-1:0] bits);
+      return $sformatf("%b", bits);
+    endfunction
+
+    static function automatic void expect_nru(int p, logic [WAYS-1:0] expected, string what);
+      int b;
+      int s;
+      shadow_place(p, b, s);
+      if (shadow_nru[b][s] != expected)
+        fail($sformatf("%s: the shadow of the set has nru bits %s, expected %s", what, nru_text(shadow_nru[b][s]), nru_text(expected)));
+    endfunction
+
+    // the hit on t0 and the install of x in the given order, then new pages;
+    // returns whether the probe page then hits
+    static function automatic bit meet_outcome(int order, int t0, int x, int fresh [$], int probe);
+      int walks;
+      bit change;
+      change = latest_result(x).entry.c;
+      case (order)
+        0: begin
+          void'(shadow_lookup(t0, TYPE_LOAD, walks));
+          shadow_install(x, change);
+        end
+        1: shadow_meet(t0, x, change);
+        default: begin
+          shadow_install(x, change);
+          void'(shadow_lookup(t0, TYPE_LOAD, walks));
+        end
+      endcase
+      foreach (fresh[i]) shadow_install(fresh[i], latest_result(fresh[i]).entry.c);
+      return shadow_hits(probe);
+    endfunction
+
+    // one round of the sweep in its own set. Probe 0 looks up t1 after one new
+    // page, probe 1 looks up x after WAYS - 1 new pages.
+    static task automatic meet_round(int probe_kind, int offset, int bank, int set);
+      int t [WAYS];
+      int x;
+      int fresh [$];
+      int none [$];
+      int probe;
+      int b;
+      int s;
+      int walks;
+      int fits;
+      bit predicted [3];
+      logic [WAYS-1:0] middle;
+      logic [WAYS-1:0] meeting;
+      lookup_request install_request;
+      lookup_request hit_request;
+      lookup_request probe_request;
+      lookup_request r;
+      string what;
+
+      what = $sformatf("nru meeting, probe %0d, offset %0d", probe_kind, offset);
+      for (int w = 0; w < WAYS; w++) begin
+        t[w] = page_at(cfg_a, 12'h0d1, bank, set);
+        void'(map_page(cfg_a, t[w]));
+      end
+      x = page_at(cfg_a, 12'h0d2, bank, set);
+      void'(map_page(cfg_a, x));
+      for (int i = 0; i < ((probe_kind == 0) ? 1 : WAYS - 1); i++) begin
+        fresh.push_back(page_at(cfg_a, 12'h0d3, bank, set));
+        void'(map_page(cfg_a, fresh[$]));
+      end
+      image_changed();
+      probe = (probe_kind == 0) ? t[1] : x;
+
+      // one way of each page, the last install clears the others
+      for (int w = 0; w < WAYS; w++) set_access(w % 2, t[w], TYPE_LOAD);
+      for (int w = 0; w < WAYS; w++) begin
+        if (shadow_way(t[w]) != w) fail($sformatf("%s: page t%0d is not in way %0d", what, w, w));
+      end
+      expect_nru(t[0], {1'b1, {(WAYS - 1){1'b0}}}, what);
+      for (int w = 0; w < WAYS - 1; w++) set_access(w % 2, t[w], TYPE_LOAD);
+      expect_nru(t[0], {2'b01, {(WAYS - 2){1'b0}}}, what);
+      purge(PURGE_PAGE, t[WAYS - 1]);
+      shadow_purge(t[WAYS - 1]);
+      for (int w = 1; w < WAYS - 2; w++) set_access(w % 2, t[w], TYPE_LOAD);
+      middle = '0;
+      for (int w = 1; w < WAYS - 1; w++) middle[w] = 1'b1;
+      expect_nru(t[0], middle, what);
+
+      // outcome of each order
+      shadow_place(x, b, s);
+      shadow_save(b, s);
+      for (int order = 0; order < 3; order++) begin
+        shadow_restore(b, s);
+        predicted[order] = meet_outcome(order, t[0], x, fresh, probe);
+      end
+      shadow_restore(b, s);
+      void'(meet_outcome(1, t[0], x, none, probe));
+      meeting = '0;
+      meeting[0] = 1'b1;
+      meeting[WAYS - 1] = 1'b1;
+      meet_rule = $sformatf("bits %s, a hit on way 0 and an install into way %0d in one cycle give %s",
+                            nru_text(saved_nru), WAYS - 1, nru_text(shadow_nru[b][s]));
+      if (shadow_nru[b][s] != meeting)
+        fail($sformatf("%s: a meeting gives %s in the shadow, expected %s", what, nru_text(shadow_nru[b][s]), nru_text(meeting)));
+      if (predicted[0] == predicted[1] && predicted[1] == predicted[2])
+        fail($sformatf("%s: the probe does not tell the orders apart", what));
+      shadow_restore(b, s);
+
+      // install of x and hit on t0, offset cycles apart
+      install_request = make_request(IF_PORT, x, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+      hit_request = make_request(OP_PORT, t[0], TYPE_LOAD, 0, RSP_HIT, RESULT_HIT);
+      issue_spaced(install_request, hit_request, offset, {what, ": hit"});
+      wait_request(install_request);
+      wait_request(hit_request);
+      meet_hit_edge[probe_kind][offset] = hit_request.expected_edge - 2;
+      meet_wake_edge[probe_kind][offset] = last_wake_edge[IF_PORT];
+
+      foreach (fresh[i]) begin
+        r = make_request(i % 2, fresh[i], TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+        issue(r);
+        wait_request(r);
+      end
+      probe_request = make_request(OP_PORT, probe, TYPE_LOAD, 0);
+      issue(probe_request);
+      wait_request(probe_request);
+
+      fits = 0;
+      for (int order = 0; order < 3; order++) begin
+        if (predicted[order] == (probe_request.first_status == RSP_HIT)) fits |= 1 << order;
+      end
+      meet_fits[probe_kind][offset] = fits;
+
+      // the shadow follows the first order that fits
+      for (int order = 0; order < 3; order++) begin
+        if (fits & (1 << order)) begin
+          void'(meet_outcome(order, t[0], x, fresh, probe));
+          break;
+        end
+      end
+      void'(shadow_lookup(probe, TYPE_LOAD, walks));
+    endtask
+
+    // cycles from the acceptance of a lone miss to its wake-up
+    static task automatic meet_learn(int bank, int set);
+      int x;
+      lookup_request r;
+      x = page_at(cfg_a, 12'h0d4, bank, set);
+      void'(map_page(cfg_a, x));
+      image_changed();
+      r = make_request(IF_PORT, x, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+      issue(r);
+      wait_request(r);
+      meet_wake_delay = int'(last_wake_edge[IF_PORT] - r.accept_edge);
+      note($sformatf("nru meeting: a lone miss is woken %0d cycles after its acceptance", meet_wake_delay));
+    endtask
+
+    // the hit's nru update swept over the install's, each round in a new set
+    static task automatic test_nru_meet();
+      int met;
+      int order;
+      int last_order;
+      int fits;
+      int first_offset;
+      int last_offset;
+      string text;
+
+      // a table with room for a free anchor for every page
+      start_run();
+      cfg_a = table_config(32'h0011_0000, 16, 32'h0020_0000, 16);
+      write_config(cfg_a);
+      wait_config_loaded();
+      l2_ready_percent = 100;
+      l2_latency_min = 1;
+      l2_latency_max = 1;
+
+      // the install is a few cycles ahead of the wake-up, and the hit's nru
+      // update is 3 cycles after its acceptance
+      meet_learn(0, 12);
+      first_offset = meet_wake_delay - 11;
+      last_offset = meet_wake_delay + 1;
+      if (first_offset < 1 || last_offset > 31) begin
+        fail($sformatf("nru meeting: wake-up %0d cycles after the miss leaves the sweep outside its range", meet_wake_delay));
+        return;
+      end
+      for (int offset = first_offset; offset <= last_offset; offset++) begin
+        for (int probe_kind = 0; probe_kind < 2; probe_kind++)
+          meet_round(probe_kind, offset, offset % 2, 20 + 2 * offset + probe_kind);
+      end
+
+      // the order of each offset, from both probes
+      note({"nru meeting: ", meet_rule});
+      met = 0;
+      last_order = 0;
+      text = "";
+      for (int offset = first_offset; offset <= last_offset; offset++) begin
+        fits = meet_fits[0][offset] & meet_fits[1][offset];
+        order = -1;
+        for (int o = 0; o < 3; o++) if (fits == (1 << o)) order = o;
+        text = {text, $sformatf(", %0d %s", offset, order < 0 ? "none" : order_name(order))};
+        note($sformatf("nru meeting, offset %0d: hit's nru update %0d cycles from the install's wake-up, %s",
+                       offset, meet_hit_edge[0][offset] - meet_wake_edge[0][offset], order < 0 ? "no order fits" : order_name(order)));
+        if (meet_hit_edge[0][offset] - meet_wake_edge[0][offset] != meet_hit_edge[1][offset] - meet_wake_edge[1][offset])
+          fail($sformatf("nru meeting, offset %0d: the probes' rounds have the hit's update in cycles %0d and %0d, the wake-ups in %0d and %0d",
+                         offset, meet_hit_edge[0][offset], meet_hit_edge[1][offset], meet_wake_edge[0][offset], meet_wake_edge[1][offset]));
+        if (order < 0) begin
+          fail($sformatf("nru meeting, offset %0d: the probes fit orders %b and %b, which leave no single order",
+                         offset, meet_fits[0][offset], meet_fits[1][offset]));
+          continue;
+        end
+        if (order < last_order)
+          fail($sformatf("nru meeting, offset %0d: %s after a round with %s", offset, order_name(order), order_name(last_order)));
+        last_order = order;
+        if (order == 1) met++;
+      end
+      if (met == 0) fail($sformatf("nru meeting: no round of the sweep met (offsets and orders%s)", text.substr(1, text.len() - 1)));
+    endtask
+
+    static task automatic run_test(string name);
+      test_name = name;
+      $display("test %s", name);
+      case (name)
+        "workload":   test_workload();
+        "pairs":      test_pairs();
+        "walks":      test_walks();
+        "errors":     test_errors();
+        "purges":     test_purges();
+        "tables":     test_tables();
+        "core_reset": test_core_reset();
+        "ring_reset": test_ring_reset();
+        "ring":       test_ring();
+        "parity":     test_parity();
+        "random":     test_random();
+        "sets":       test_sets();
+        "crossing":   test_crossing();
+        "nru_meet":   test_nru_meet();
+        default: begin
+          fail($sformatf("unknown test %s", name));
+        end
+      endcase
+    endtask
+
   endclass
 
-  initial begin : main
-    error_count = 0;
-    max_errors = 1;
-    max_hit_latency = 0;
-    watchdog_cycles = 60000;
+  // bench state of a new run, with the errors and figures of the run kept.
+  // The way macros count their writes over the whole simulation, so
+  // shadow_writes and the flip settings are left alone.
+  function automatic void reset_bench();
+    watchdog_cycles = core_edge + 60000;
     page_count = 0;
     image_version = 0;
     rc_check_enabled = 1;
@@ -5268,6 +5908,7 @@
     node_unchecked = 0;
     random_types = 4'b0111;
     random_expect = -1;
+    owed_total = 0;
     for (int port = 0; port < 2; port++) begin
       offer[port] = null;
       s0[port] = null;
@@ -5280,11 +5921,50 @@
         owed[port][id] = null;
       end
     end
+
+    // pages, tables and l2 history
     mem = new();
+    page_of_tag.delete();
+    index_used.delete();
+    set_load.delete();
+    foreach (shadow_hashed[p]) shadow_hashed[p] = 0;
+    shadow_reset();
+    shadow_parity = 0;
+    l2_log.delete();
+    l2_last_read.delete();
+    l2_read_match.delete();
+    l2_rises.delete();
+    l2_rise_log.delete();
+    tests::l2_defaults();
+
+    // queues of the ports, purges and ring
+    queue_if.delete();
+    queue_op.delete();
+    pool_if.delete();
+    pool_op.delete();
+    ack_release.delete();
+    purge_queue.delete();
+    purge_storm_list.delete();
+    ring_tx.delete();
+    ring_results.delete();
     ring_regs_reset();
     cfg_live.delete();
     cfg_live.push_back(regs_config());
-    tests::l2_defaults();
+
+    // random stream from +seed
+    if (!$value$plusargs("seed=%d", rng_state)) rng_state = 32'h1234_5678;
+    rng_state = rng_state ^ 32'h9e37_79b9;
+    if (rng_state == 0) rng_state = 32'h1;
+  endfunction
+
+  initial begin : main
+    string first_test;
+    string next_test;
+
+    error_count = 0;
+    max_errors = 1;
+    max_hit_latency = 0;
+    reset_bench();
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     req_valid = 2'b00;
@@ -5297,30 +5977,19 @@
     scan_en = 1'b0;
     scan_in = 8'h00;
 
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", rng_state)) rng_state = 32'h1234_5678;
-    rng_state = rng_state ^ 32'h9e37_79b9;
-    if (rng_state == 0) rng_state = 32'h1;
+    if (!$value$plusargs("test=%s", first_test)) first_test = "workload";
     void'($value$plusargs("max_errors=%d", max_errors));
-    $display("test %s", test_name);
+    tests::run_test(first_test);
 
-    case (test_name)
-      "workload":   tests::test_workload();
-      "pairs":      tests::test_pairs();
-      "walks":      tests::test_walks();
-      "errors":     tests::test_errors();
-      "purges":     tests::test_purges();
-      "tables":     tests::test_tables();
-      "core_reset": tests::test_core_reset();
-      "ring_reset": tests::test_ring_reset();
-      "ring":       tests::test_ring();
-      "parity":     tests::test_parity();
-      "random":     tests::test_random();
-      "sets":       tests::test_sets();
-      default: begin
-        fail($sformatf("unknown test %s", test_name));
-      end
-    endcase
+    // +then runs a second test on the quiet bench from the state of a new
+    // run. Its start_run drops rst_n at once, so step off the clock edge
+    // that the reset synchronizer samples.
+    if ($value$plusargs("then=%s", next_test)) begin
+      tests::end_test();
+      #(0.3 * period_ns);
+      reset_bench();
+      tests::run_test(next_test);
+    end
     tests::finish_run();
   end
 
