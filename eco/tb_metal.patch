--- a/tb/jambolan_tlb_tb.sv
+++ b/tb/jambolan_tlb_tb.sv
@@ -823,6 +823,45 @@
   int join_walks [5];
   int pair_walks;
 
+  // purge start cycles: rises and acceptances of l2 requests, and the rise
+  // of every logged request
+  bit           l2_valid_before;
+  longint       l2_rise_edge;
+  longint       l2_accept_edge;
+  longint       l2_rises [$];
+  longint       l2_rise_log [$];
+
+  // timed inputs: a purge offered in one cycle only, the release of a held
+  // beat, l2_req_ready low over a window, and lookups that pg_ack releases
+  bit            timed_purge_armed;
+  bit            timed_purge_offered;
+  longint        timed_purge_edge;
+  purge_t        timed_purge;
+  bit            l2_release_armed;
+  longint        l2_release_edge;
+  longint        l2_low_from;
+  longint        l2_low_to;
+  longint        purge_ack_edge;
+  longint        last_wake_edge [2];
+  lookup_request ack_release [$];
+
+  // learned cycles and sweep results of the start-cycle steps, kept here for
+  // the same reason as the store joins
+  config_t      cfg_start;
+  logic [40:0]  start_walk [$];
+  int           start_rise [4];
+  int           start_wake;
+  int           start_met [4];
+  int           start_runs;
+  int           start_before [5];
+  int           start_repeats;
+  int           start_clear;
+  longint       ring_span;
+  int           ring_entry_delay;
+  int           ring_anchor_delay;
+  int           ring_met [2];
+  int           ring_runs [2];
+
   function automatic int queue_size(int port);
     return (port == IF_PORT) ? queue_if.size() : queue_op.size();
   endfunction
@@ -1175,6 +1214,7 @@
     end
     p = r.page;
     owed[port][wake_id[port]] = null;
+    last_wake_edge[port] = core_edge;
     if (status == 2'd3) begin
       fail($sformatf("port %0d: reserved wake-up status", port));
       return;
@@ -1254,6 +1294,10 @@
   endfunction
 
   function automatic void l2_drive();
+    if (l2_release_armed && l2_holding && core_edge >= l2_release_edge) begin
+      l2_holding = 0;
+      l2_release_armed = 0;
+    end
     if (l2_busy && !l2_offering && !l2_hold && !l2_holding && core_edge >= l2_due) l2_offering = 1;
     if (l2_offering) begin
       l2_rsp_valid = 1'b1;
@@ -1265,6 +1309,7 @@
       l2_rsp_error = rand32()[0];
     end
     l2_ready_driven = !l2_busy && !l2_hold && chance(l2_ready_percent);
+    if (core_edge >= l2_low_from && core_edge <= l2_low_to) l2_ready_driven = 0;
     l2_req_ready = l2_ready_driven;
   endfunction
 
@@ -1351,6 +1396,9 @@
     record.beat_edge = -1;
     l2_log.push_back(record);
 
+    l2_rise_log.push_back(l2_rise_edge);
+    l2_accept_edge = core_edge;
+
     l2_line = line;
     l2_error_beat = error;
     l2_busy = 1;
@@ -1361,6 +1409,30 @@
     end
   endfunction
 
+  // an l2 request rises when l2_req_valid goes high, and never in the start
+  // cycle of a port purge
+  function automatic void l2_track();
+    if (l2_req_valid === 1'b1 && (!l2_valid_before || l2_accept_edge == core_edge - 1)) begin
+      l2_rise_edge = core_edge;
+      l2_rises.push_back(core_edge);
+      if (l2_rises.size() > 64) void'(l2_rises.pop_front());
+      if (core_edge == purge_accept_edge)
+        fail($sformatf("l2 request %s %h raised in the start cycle of the purge accepted in cycle %0d",
+                       l2_command(l2_req_cmd), l2_req_addr, purge_accept_edge - 1));
+    end
+    l2_valid_before = l2_req_valid === 1'b1;
+  endfunction
+
+  function automatic string l2_command(logic cmd);
+    if (cmd == L2_SET_BITS) return "set";
+    return "read";
+  endfunction
+
+  function automatic bit l2_rose_in(longint edge_number);
+    foreach (l2_rises[i]) if (l2_rises[i] == edge_number) return 1;
+    return 0;
+  endfunction
+
   function automatic void l2_sample();
     if (l2_offering && l2_rsp_ready === 1'b1) begin
       l2_offering = 0;
@@ -1393,6 +1465,12 @@
   // purge port model
 
   function automatic void purge_drive();
+    if (timed_purge_armed && !purge_offering && core_edge == timed_purge_edge) begin
+      purge_current = timed_purge;
+      purge_offering = 1;
+      timed_purge_offered = 1;
+    end
+    timed_purge_armed = timed_purge_armed && core_edge < timed_purge_edge;
     if (!purge_offering) begin
       if (purge_queue.size() > 0) begin
         purge_current = purge_queue.pop_front();
@@ -1424,6 +1502,13 @@
       purges_accepted++;
       purge_started(0, purge_current);
     end
+    if (timed_purge_offered) begin
+      timed_purge_offered = 0;
+      if (purge_offering) begin
+        fail($sformatf("purge offered for cycle %0d only was not accepted", core_edge));
+        purge_offering = 0;
+      end
+    end
   endfunction
 
   function automatic void purge_observe();
@@ -1433,6 +1518,9 @@
       end else begin
         purge_outstanding = 0;
         purges_acked++;
+        purge_ack_edge = core_edge;
+        foreach (ack_release[i]) ack_release[i].not_before = core_edge;
+        ack_release.delete();
         purge_finished(0);
         if (forbid_after_ack >= 0) forbid_hit_page = forbid_after_ack;
       end
@@ -1498,6 +1586,7 @@
       finish_bench();
     end
     l2_observe();
+    l2_track();
 
     if (!reset_now && core_in_reset) begin
       core_in_reset = 0;
@@ -1543,6 +1632,22 @@
     end
   end
 
+  // l2 outputs hold still between clock edges, so that no pg_ or ring_
+  // input reaches them in the cycle it changes
+  initial begin : l2_steady
+    logic [45:0] early;
+    forever begin
+      @(posedge clk);
+      #(0.05 * period_ns);
+      early = {l2_req_valid, l2_req_cmd, l2_req_addr, l2_req_bits, l2_rsp_ready, l2_cancel};
+      #(0.9 * period_ns);
+      if (core_edge >= 2 && {l2_req_valid, l2_req_cmd, l2_req_addr, l2_req_bits, l2_rsp_ready, l2_cancel} !== early) begin
+        if (pg_req_valid === 1'b1 && pg_req_ready === 1'b1) fail("an l2 output changed inside the handshake cycle of a purge");
+        else fail("an l2 output changed inside a cycle");
+      end
+    end
+  end
+
   // ring node model and driver
 
   ring_symbol_t ring_tx [$];
@@ -3479,6 +3584,456 @@
       l2_defaults();
     endtask
 
+    // purge start cycle
+
+    static function automatic bit in_start_walk(logic [40:0] request);
+      foreach (start_walk[i]) if (start_walk[i] == request) return 1;
+      return 0;
+    endfunction
+
+    static function automatic int first_request_of(logic [40:0] request, int from);
+      for (int i = from; i < l2_log.size(); i++) if ({l2_log[i].cmd, l2_log[i].address} == request) return i;
+      return l2_log.size();
+    endfunction
+
+    static function automatic string requests_text(logic [40:0] list [$]);
+      string text;
+      text = "";
+      foreach (list[i]) text = {text, " ", l2_command(list[i][40]), $sformatf(" %h", list[i][39:0])};
+      return text;
+    endfunction
+
+    // requests of the walk around a purge: a prefix of the walk by the
+    // handshake cycle, then the whole repeat (less a set-bits already sent),
+    // or nothing when the walk had ended. A beat still owed in the start cycle
+    // comes before pg_ack (ack < 0 leaves that out).
+    static function automatic int check_start_walk(string what, int from, longint handshake, longint ack);
+      logic [40:0] presented [$];
+      logic [40:0] after [$];
+      logic [40:0] repeated [$];
+      logic [40:0] request;
+      bit same;
+      string or_none;
+      for (int i = from; i < l2_log.size(); i++) begin
+        request = {l2_log[i].cmd, l2_log[i].address};
+        if (!in_start_walk(request)) continue;
+        if (l2_rise_log[i] > handshake) begin
+          after.push_back(request);
+          continue;
+        end
+        presented.push_back(request);
+        if (ack >= 0 && l2_log[i].beat_edge > handshake && ack <= l2_log[i].beat_edge)
+          fail($sformatf("%s: pg_ack in cycle %0d, not after the beat of the presented %s %h in cycle %0d",
+                         what, ack, l2_command(request[40]), request[39:0], l2_log[i].beat_edge));
+      end
+      same = presented.size() <= start_walk.size();
+      foreach (presented[i]) if (same && presented[i] != start_walk[i]) same = 0;
+      if (!same) fail($sformatf("%s: requests by the handshake cycle%s, the walk is%s", what, requests_text(presented), requests_text(start_walk)));
+      foreach (start_walk[i]) if (!(start_walk[i][40] == L2_SET_BITS && i < presented.size())) repeated.push_back(start_walk[i]);
+      same = after.size() == repeated.size();
+      foreach (after[i]) if (same && after[i] != repeated[i]) same = 0;
+      or_none = "";
+      if (presented.size() == start_walk.size()) begin
+        or_none = " or none";
+        if (after.size() == 0) same = 1;
+      end
+      if (!same) fail($sformatf("%s: requests after the start cycle%s, expected%s%s", what, requests_text(after), requests_text(repeated), or_none));
+      note($sformatf("%s: %0d l2 requests by the handshake cycle, %0d after the start cycle", what, presented.size(), after.size()));
+      if (presented.size() < 5) start_before[presented.size()]++;
+      if (after.size() > 0) start_repeats++;
+      return presented.size();
+    endfunction
+
+    static task automatic wait_ack_after(int acked, string what);
+      for (int waited = 0; purges_acked == acked; waited++) begin
+        if (waited > 2000) begin
+          fail($sformatf("%s: no pg_ack", what));
+          return;
+        end
+        @(posedge clk);
+      end
+    endtask
+
+    // a page at the end of a two-entry chain, with R clear: anchor read,
+    // entry read of the head, entry read of the page, set-bits
+    static function automatic int start_page(logic [11:0] asid);
+      logic [19:0] anchor;
+      int x;
+      int head;
+      anchor = free_anchor(cfg_start);
+      x = anchor_page(cfg_start, asid, anchor);
+      head = anchor_page(cfg_start, asid, anchor);
+      void'(map_page(cfg_start, x, 3'b000, 0, 1));
+      void'(map_page(cfg_start, head));
+      image_changed();
+      start_walk = {read_of(anchor_line_of(cfg_start, x)), read_of(entry_of(cfg_start, head)), read_of(entry_of(cfg_start, x)),
+                    set_bits_of(entry_of(cfg_start, x))};
+      return x;
+    endfunction
+
+    // a walk and a page purge of another page, offered only in the cycle
+    // offset cycles after the MISS response (none when learning). reset 1
+    // drops rst_n and reset 2 ring_rst_n in the handshake cycle, and low holds
+    // l2_req_ready low for that many cycles from the rise of the second entry
+    // read.
+    static task automatic start_cycle_run(bit learn, int offset, int reset, int low, string what);
+      int x;
+      int from;
+      int acked;
+      int frame;
+      longint accept;
+      longint miss;
+      longint handshake;
+      lookup_request r;
+      lookup_request again;
+      ring_result_t result;
+
+      x = start_page(12'h06c);
+      from = l2_log.size();
+      accept = core_edge + 3;
+      miss = accept + 5;
+      handshake = miss + offset;
+      acked = purges_acked;
+      r = make_request(IF_PORT, x, TYPE_LOAD, 0, RSP_MISS, reset == 1 ? -1 : RESULT_DONE);
+      r.not_before = accept;
+      issue(r);
+      if (!learn) begin
+        timed_purge.kind = PURGE_PAGE;
+        timed_purge.asid = 12'h5fe;
+        timed_purge.vpn = {rand32()[19:0], rand32()};
+        timed_purge_edge = handshake;
+        timed_purge_armed = 1;
+      end
+      if (low > 0) begin
+        l2_low_from = miss + start_rise[2];
+        l2_low_to = l2_low_from + low - 1;
+      end
+
+      // reset pin in the handshake cycle
+      if (reset != 0) begin
+        while (core_edge < handshake) begin
+          @(posedge clk);
+          #(0.1 * period_ns);
+        end
+        #(0.2 * period_ns);
+        if (reset == 1) rst_n = 1'b0;
+        else ring_rst_n = 1'b0;
+      end
+      if (reset == 1) begin
+        // the lookup and the purge wait for the first cycle after the reset
+        repeat (3) @(posedge clk);
+        #(0.1 * period_ns);
+        if (!core_in_reset) fail($sformatf("%s: the core reset is not in effect two cycles after the handshake", what));
+        again = make_request(OP_PORT, x, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
+        issue(again);
+        purge(PURGE_PAGE, -1, 12'h5fe, 0);
+        @(posedge clk);
+        #(0.2 * period_ns);
+        rst_n = 1'b1;
+        wait_request(again, 4000);
+        if (again.accept_edge != core_reset_end)
+          fail($sformatf("%s: lookup accepted in cycle %0d, the first cycle after the reset is %0d", what, again.accept_edge, core_reset_end));
+        wait_ack_after(acked, what);
+        if (purge_accept_edge != core_reset_end + 1)
+          fail($sformatf("%s: purge accepted in cycle %0d, the first cycle after the reset is %0d", what, purge_accept_edge - 1, core_reset_end));
+        for (int i = from; i < l2_log.size(); i++) begin
+          if (l2_rise_log[i] > handshake && l2_rise_log[i] < core_reset_end)
+            fail($sformatf("%s: l2 request raised in cycle %0d, between the handshake and the end of the reset", what, l2_rise_log[i]));
+        end
+        void'(check_start_walk(what, from, handshake, -1));
+      end else begin
+        if (reset == 2) begin
+          repeat (3) @(posedge ring_clk);
+          #(1.0);
+          ring_rst_n = 1'b1;
+          repeat (2) @(posedge ring_clk);
+          ring_push_frame(make_frame(8'd0, 1'b0, REG_ID, 32'h0), frame);
+          ring_push_idle(1);
+          ring_wait(frame, result);
+          if (!result.complete || frame_data(result.out) != ID_VALUE)
+            fail($sformatf("%s: the id read in the first ring cycle after the reset failed", what));
+        end
+        wait_request(r, 4000);
+        if (!learn) wait_ack_after(acked, what);
+        cycles(4);
+        if (r.first_edge != miss) fail($sformatf("%s: MISS response in cycle %0d, expected %0d", what, r.first_edge, miss));
+        if (learn) begin
+          foreach (start_rise[i]) start_rise[i] = int'(l2_rise_log[first_request_of(start_walk[i], from)] - miss);
+          start_wake = int'(last_wake_edge[IF_PORT] - miss);
+          ring_entry_delay = start_rise[1] - int'(l2_log[first_read_of(start_walk[0][39:0], from)].beat_edge - miss);
+          if (l2_log.size() - from != 4) fail($sformatf("%s: l2 requests%s", what, l2_text(from)));
+        end else begin
+          if (purge_accept_edge != handshake + 1)
+            fail($sformatf("%s: purge accepted in cycle %0d, offered in cycle %0d", what, purge_accept_edge - 1, handshake));
+          void'(check_start_walk(what, from, handshake, purge_ack_edge));
+          foreach (start_rise[i]) if (handshake + 1 == miss + start_rise[i]) start_met[i]++;
+          start_runs++;
+        end
+        if (low > 0) begin
+          for (int i = from; i < l2_log.size(); i++) begin
+            if (l2_rise_log[i] == l2_low_from && l2_log[i].edge_number - 1 != l2_low_to + 1)
+              fail($sformatf("%s: request raised in cycle %0d with l2_req_ready low to cycle %0d accepted in cycle %0d",
+                             what, l2_rise_log[i], l2_low_to, l2_log[i].edge_number - 1));
+          end
+        end
+      end
+      l2_low_from = -1;
+      l2_low_to = -2;
+      expect_access(OP_PORT, x, TYPE_LOAD, RSP_HIT, RESULT_HIT);
+    endtask
+
+    // cycle of the first miss after hits in consecutive cycles
+    static function automatic longint stream_first_miss(lookup_request stream [$], string what);
+      longint found;
+      found = -1;
+      foreach (stream[i]) begin
+        if (stream[i].accept_edge != stream[0].accept_edge + i) begin
+          fail($sformatf("%s: lookup %0d of the stream accepted in cycle %0d, not %0d", what, i, stream[i].accept_edge, stream[0].accept_edge + i));
+          return -1;
+        end
+        if (found < 0 && stream[i].first_status != RSP_HIT) found = stream[i].accept_edge;
+        else if (found >= 0 && stream[i].first_status == RSP_HIT) begin
+          fail($sformatf("%s: lookup accepted in cycle %0d hits after a miss in cycle %0d", what, stream[i].accept_edge, found));
+          return -1;
+        end
+      end
+      if (found <= stream[0].accept_edge) fail($sformatf("%s: the stream found no hit followed by a miss", what));
+      return found;
+    endfunction
+
+    // a resident page looked up in every cycle around a port purge all. The
+    // first miss comes start_clear cycles after the handshake, and the ring's
+    // purge all clears the ways in its own start cycle in the same way, which
+    // is how its handshake is found at the ports.
+    static task automatic start_clear_cycle();
+      int q;
+      int acked;
+      longint first;
+      longint found;
+      lookup_request stream [$];
+      q = roomy_page(12'h06e);
+      void'(map_page(cfg_start, q));
+      image_changed();
+      expect_access(IF_PORT, q, TYPE_LOAD, RSP_MISS, RESULT_HIT);
+      first = core_edge + 3;
+      for (int i = 0; i < 10; i++) begin
+        stream.push_back(make_request(IF_PORT, q, TYPE_LOAD, 0));
+        stream[$].not_before = first;
+        issue(stream[$]);
+      end
+      acked = purges_acked;
+      timed_purge.kind = PURGE_ALL;
+      timed_purge.asid = 12'h0;
+      timed_purge.vpn = '0;
+      timed_purge_edge = first + 4;
+      timed_purge_armed = 1;
+      wait_all(stream, 4000);
+      wait_ack_after(acked, "lookups around a port purge all");
+      if (purge_accept_edge != first + 5) fail($sformatf("port purge all accepted in cycle %0d, offered in cycle %0d", purge_accept_edge - 1, first + 4));
+      found = stream_first_miss(stream, "lookups around a port purge all");
+      start_clear = int'(found - (first + 4));
+      note($sformatf("port purge all accepted in cycle %0d: lookups accepted from cycle %0d miss", first + 4, found));
+    endtask
+
+    static function automatic int ring_page(logic [11:0] asid, int bank = -1);
+      logic [19:0] anchor;
+      int p;
+      anchor = free_anchor(cfg_start);
+      if (bank < 0) p = anchor_page(cfg_start, asid, anchor);
+      else p = page_in_bank_and_anchor(cfg_start, asid, bank, anchor);
+      void'(map_page(cfg_start, p));
+      image_changed();
+      return p;
+    endfunction
+
+    // a walk of x around the ring's purge all. The word can't load while the
+    // walk of z holds its anchor beat, and it loads when the repeat of z after
+    // an ASID purge has ended, so the purge unit is busy and takes the purge
+    // all only at that purge's pg_ack. Lookups of q from pg_ack on find the
+    // start cycle. Mode 0 holds the anchor beat of the repeat of z so that the
+    // anchor read of x is due target cycles after the expected pg_ack, mode 1
+    // holds the anchor beat of x so that its entry read is. z is a page fault,
+    // because an install during the ASID purge would move its pg_ack.
+    static task automatic ring_start_run(int mode, int target, bit learn);
+      int x;
+      int z;
+      int q;
+      int from;
+      int accepted;
+      int acked;
+      int presented;
+      int first_z;
+      longint start;
+      longint ack;
+      longint found;
+      longint handshake;
+      longint would;
+      longint rise_anchor;
+      longint rise_entry;
+      logic [31:0] data;
+      lookup_request r;
+      lookup_request rz;
+      lookup_request stream [$];
+      string what;
+
+      what = "ring purge all, learning walk";
+      if (!learn && mode == 0) what = $sformatf("ring purge all, anchor read due %0d after the expected pg_ack", target);
+      if (!learn && mode == 1) what = $sformatf("ring purge all, entry read due %0d after the expected pg_ack", target);
+      // the learning walk is a page fault as well, for the same pg_ack
+      if (learn) x = anchor_page(cfg_start, 12'h06d, free_anchor(cfg_start));
+      else x = ring_page(12'h06d);
+      z = anchor_page(cfg_start, 12'h06d, free_anchor(cfg_start));
+      image_changed();
+      q = ring_page(12'h06e, 1 - int'(lookup_bank(page_tag[x])));
+      start_walk = {read_of(anchor_line_of(cfg_start, x))};
+      if (!learn) start_walk.push_back(read_of(entry_of(cfg_start, x)));
+      expect_access(IF_PORT, q, TYPE_LOAD, RSP_MISS, RESULT_HIT);
+      from = l2_log.size();
+
+      // the word waits behind the walk of z
+      l2_hold_armed = 1;
+      l2_hold_any = 0;
+      l2_hold_address = anchor_line_of(cfg_start, z);
+      rz = make_request(OP_PORT, z, TYPE_LOAD, 0, RSP_MISS, RESULT_PAGE_FAULT);
+      issue(rz);
+      wait_holding(what);
+      write_control(1, 1, 1, 0);
+      cycles(100);
+      r = make_request(OP_PORT, x, TYPE_LOAD, 0, RSP_MISS, learn ? RESULT_PAGE_FAULT : RESULT_DONE);
+      issue(r);
+      for (int i = 0; i < 10; i++) begin
+        stream.push_back(make_request(IF_PORT, q, TYPE_LOAD, 0));
+        stream[$].not_before = 64'h7fff_ffff_ffff_ffff;
+        issue(stream[$]);
+        ack_release.push_back(stream[$]);
+      end
+      cycles(10);
+      accepted = purges_accepted;
+      acked = purges_acked;
+      purge(PURGE_ASID, -1, 12'h5fd, 0);
+      while (purges_accepted == accepted) @(posedge clk);
+      start = purge_accept_edge;
+
+      // stale walk of z ends, repeat of z or walk of x held
+      first_z = l2_log.size();
+      l2_hold_armed = 1;
+      l2_hold_address = anchor_line_of(cfg_start, (mode == 0 || learn) ? z : x);
+      if (learn) l2_release_edge = start + 60;
+      else l2_release_edge = start + ring_span + target - (mode == 0 ? ring_anchor_delay : ring_entry_delay);
+      l2_release_armed = 1;
+      l2_holding = 0;
+      wait_request(rz, 4000);
+      wait_request(r, 4000);
+      wait_all(stream, 4000);
+      wait_ack_after(acked, what);
+      ack = purge_ack_edge;
+      wait_config_loaded();
+      for (int i = 0; i < 20; i++) begin
+        ring_read(REG_CONTROL, data);
+        if (!data[CONTROL_PURGE_ALL]) break;
+      end
+      if (data[CONTROL_PURGE_ALL]) fail($sformatf("%s: purge-all bit never read back 0", what));
+      purge_finished(1);
+      l2_release_armed = 0;
+
+      // start cycle of the purge all
+      found = stream_first_miss(stream, what);
+      handshake = found - start_clear;
+      if (handshake < ack)
+        fail($sformatf("%s: purge all taken in cycle %0d, before the ASID purge's pg_ack in cycle %0d", what, handshake, ack));
+      if (l2_rose_in(handshake + 1))
+        fail($sformatf("%s: l2 request raised in cycle %0d, the start cycle of the purge all", what, handshake + 1));
+      rise_anchor = first_read_of(start_walk[0][39:0], from);
+      rise_entry = learn ? rise_anchor : first_read_of(start_walk[1][39:0], from);
+      if (rise_anchor >= l2_log.size() || rise_entry >= l2_log.size()) begin
+        fail($sformatf("%s: the walk made no anchor or entry read:%s", what, l2_text(from)));
+        return;
+      end
+      note($sformatf("%s: ASID purge started in cycle %0d, pg_ack in cycle %0d, purge all taken in cycle %0d",
+                     what, start, ack, handshake));
+      if (learn) begin
+        if (l2_rise_log[rise_anchor] > handshake) fail($sformatf("%s: the walk did not end before the purge all", what));
+        ring_span = ack - start;
+        ring_anchor_delay = int'(l2_rise_log[rise_anchor] - l2_log[first_read_of(anchor_line_of(cfg_start, z), first_z)].beat_edge);
+        return;
+      end
+      presented = check_start_walk(what, from, handshake, -1);
+      if (mode == 0) begin
+        would = l2_log[first_read_of(anchor_line_of(cfg_start, z), first_z)].beat_edge + ring_anchor_delay;
+        if (presented > 0 && l2_rise_log[rise_anchor] != would)
+          fail($sformatf("%s: anchor read raised in cycle %0d, %0d cycles after the beat that ends the walk before it, learned %0d",
+                         what, l2_rise_log[rise_anchor], ring_anchor_delay + l2_rise_log[rise_anchor] - would, ring_anchor_delay));
+      end else begin
+        would = l2_log[rise_anchor].beat_edge + ring_entry_delay;
+        if (presented > 1 && l2_rise_log[rise_entry] != would)
+          fail($sformatf("%s: entry read raised in cycle %0d, %0d cycles after the anchor beat, learned %0d",
+                         what, l2_rise_log[rise_entry], ring_entry_delay + l2_rise_log[rise_entry] - would, ring_entry_delay));
+      end
+      if (would == handshake + 1) ring_met[mode]++;
+      ring_runs[mode]++;
+    endtask
+
+    // the walker raises no l2 request in the start cycle of a purge
+    static task automatic purge_start_cycle();
+      int lows [3];
+      l2_ready_percent = 100;
+      l2_latency_min = 1;
+      l2_latency_max = 1;
+      foreach (start_met[i]) start_met[i] = 0;
+      foreach (start_before[i]) start_before[i] = 0;
+      start_runs = 0;
+      start_repeats = 0;
+
+      // a table of its own, so that every walk has a new anchor
+      cfg_start = table_config(32'h0040_0000, 12, 32'h0041_0000, 14);
+      write_config(cfg_start);
+      wait_config_loaded();
+
+      // walk alone
+      start_cycle_run(1, 0, 0, 0, "walk without a purge");
+      note($sformatf("walk without a purge: anchor read %0d, entry reads %0d and %0d, set-bits %0d cycles after the MISS response, wake-up after %0d",
+                     start_rise[0], start_rise[1], start_rise[2], start_rise[3], start_wake));
+
+      // handshake in every cycle of the walk
+      for (int offset = -2; offset <= start_wake + 1; offset++)
+        start_cycle_run(0, offset, 0, 0, $sformatf("handshake %0d after the MISS response", offset));
+      note($sformatf("start cycle sweep: %0d runs with 0 to 4 requests by the handshake cycle in %0d, %0d, %0d, %0d and %0d, %0d repeated",
+                     start_runs, start_before[0], start_before[1], start_before[2], start_before[3], start_before[4], start_repeats));
+      foreach (start_met[i])
+        if (start_met[i] == 0) fail($sformatf("the start cycle sweep missed the cycle of request %0d of the walk", i));
+
+      // l2_req_ready low across the handshake
+      lows = '{1, 3, 8};
+      foreach (lows[k]) begin
+        for (int j = 0; j <= lows[k] + 1; j++)
+          start_cycle_run(0, start_rise[2] - 1 + j, 0, lows[k],
+                          $sformatf("l2_req_ready low %0d from the second entry read, handshake %0d after its rise", lows[k], j - 1));
+      end
+
+      // resets in the handshake cycle
+      start_cycle_run(0, start_rise[0] - 1, 1, 0, "core reset in the handshake cycle before the anchor read");
+      start_cycle_run(0, start_rise[1] - 1, 2, 0, "ring reset in the handshake cycle before the first entry read");
+      write_config(cfg_start);
+      wait_config_loaded();
+
+      // ring purge all
+      start_clear_cycle();
+      ring_start_run(0, 0, 1);
+      note($sformatf("ring purge all: pg_ack %0d cycles after the ASID purge's start, anchor read %0d cycles after the beat of the walk before it, entry read %0d after the anchor beat",
+                     ring_span, ring_anchor_delay, ring_entry_delay));
+      foreach (ring_met[i]) begin
+        ring_met[i] = 0;
+        ring_runs[i] = 0;
+      end
+      for (int mode = 0; mode < 2; mode++) begin
+        for (int target = -3; target <= 4; target++) ring_start_run(mode, target, 0);
+      end
+      note($sformatf("ring purge all: %0d and %0d runs, %0d and %0d with the anchor and entry read due in the start cycle",
+                     ring_runs[0], ring_runs[1], ring_met[0], ring_met[1]));
+      if (ring_met[0] == 0 || ring_met[1] == 0) fail("the ring purge-all sweep missed the start cycle");
+      l2_defaults();
+    endtask
+
     static task automatic test_purges();
       int pages [$];
       purge_t request;
@@ -3535,6 +4090,7 @@
       purge_storm_walk();
       purge_all_pending(pages[0:11]);
       purge_store_repeat();
+      purge_start_cycle();
     endtask
 
     // table switches through the ring
@@ -4691,6 +5247,16 @@
     purge_outstanding = 0;
     purges_accepted = 0;
     purges_acked = 0;
+    purge_accept_edge = -10;
+    purge_ack_edge = -10;
+    l2_valid_before = 0;
+    l2_rise_edge = -10;
+    l2_accept_edge = -10;
+    timed_purge_armed = 0;
+    timed_purge_offered = 0;
+    l2_release_armed = 0;
+    l2_low_from = -1;
+    l2_low_to = -2;
     core_in_reset = 0;
     core_resets = 0;
     ring_in_reset = 0;
