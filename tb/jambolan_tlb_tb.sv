`timescale 1ns/1ps

module jambolan_tlb_tb;

  import tlb_ref_model::*;

  localparam int MAX_PAGES = 4096;
  localparam int TR_SLOTS = 8;
  localparam int IF_PORT = 0;
  localparam int OP_PORT = 1;
  localparam longint WAKE_TIMEOUT = 20000;
  localparam longint PURGE_TIMEOUT = 40000;

  // result of a request as seen by its requester
  localparam int RESULT_NONE       = -1;
  localparam int RESULT_HIT        = 0;
  localparam int RESULT_RETRY      = 2;
  localparam int RESULT_PROT       = 3;
  localparam int RESULT_DONE       = 16;
  localparam int RESULT_PAGE_FAULT = 17;
  localparam int RESULT_ERROR      = 18;

  localparam int MASK_DONE  = 1;
  localparam int MASK_FAULT = 2;
  localparam int MASK_ERROR = 4;

  class lookup_request;
    int           port;
    int           page;
    logic [1:0]   kind;
    logic [3:0]   id;
    bit           auto_replay;
    longint       not_before;
    longint       accept_edge;
    longint       expected_edge;
    bit           latency_flexible;
    lookup_request tie_partner;
    int           latency;
    bit           responded;
    bit           woken;
    logic [2:0]   status;
    translation_t response_tr;
    logic [1:0]   wake_status;
    int           expect_first;
    int           expect_result;
    bit           first_seen;
    int           first_status;
    int           result;
    bit           finished;
    int           attempts;

    function new(int on_port, int of_page, logic [1:0] of_kind, bit replayed);
      port = on_port;
      page = of_page;
      kind = of_kind;
      auto_replay = replayed;
      this.expect_first = -1;
      this.expect_result = -1;
      this.result = RESULT_NONE;
    endfunction

    function void restart();
      accept_edge = 0;
      expected_edge = 0;
      latency_flexible = 0;
      tie_partner = null;
      responded = 0;
      woken = 0;
      attempts++;
    endfunction
  endclass

  typedef struct {
    logic [1:0]  kind;
    logic [51:0] vpn;
    logic [11:0] asid;
  } purge_t;

  typedef struct {
    bit          valid;
    bit          start;
    logic [7:0]  data;
    int          frame;
  } ring_symbol_t;

  typedef struct {
    bit          ended;
    bit          complete;
    bit          good;
    bit          addressed;
    bit          write;
    longint      start_edge;
    frame_t      out;
  } ring_result_t;

  typedef struct {
    longint      edge_number;
    logic        cmd;
    logic [39:0] address;
    logic [1:0]  bits;
    bit          error;
  } l2_record_t;

  // clocks and resets
  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // lookup ports, index 0 fetch, 1 operand
  logic [1:0]   req_valid;
  logic [1:0]   req_ready;
  logic [63:0]  req_va [2];
  logic [11:0]  req_asid [2];
  logic [1:0]   req_type [2];
  logic [3:0]   req_id [2];
  logic [1:0]   rsp_valid;
  logic [3:0]   rsp_id [2];
  logic [2:0]   rsp_status [2];
  logic [39:0]  rsp_rpn [2];
  logic [3:0]   rsp_key [2];
  logic [2:0]   rsp_prot [2];
  logic [3:0]   rsp_seg [2];
  logic [1:0]   wake_valid;
  logic [3:0]   wake_id [2];
  logic [1:0]   wake_status [2];

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_cmd;
  logic [39:0]  l2_req_addr;
  logic [1:0]   l2_req_bits;
  logic         l2_rsp_valid;
  logic         l2_rsp_ready;
  logic [255:0] l2_rsp_data;
  logic         l2_rsp_error;
  logic         l2_cancel;

  logic         pg_req_valid;
  logic         pg_req_ready;
  logic [1:0]   pg_req_kind;
  logic [51:0]  pg_req_vpn;
  logic [11:0]  pg_req_asid;
  logic         pg_ack;
  logic         pg_cancel;

  logic         ring_in_valid;
  logic         ring_in_start;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [7:0]   ring_out_data;

  jambolan_tlb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .if_req_valid    (req_valid[0]),
    .if_req_ready    (req_ready[0]),
    .if_req_va       (req_va[0]),
    .if_req_asid     (req_asid[0]),
    .if_req_type     (req_type[0]),
    .if_req_id       (req_id[0]),
    .if_rsp_valid    (rsp_valid[0]),
    .if_rsp_id       (rsp_id[0]),
    .if_rsp_status   (rsp_status[0]),
    .if_rsp_rpn      (rsp_rpn[0]),
    .if_rsp_key      (rsp_key[0]),
    .if_rsp_prot     (rsp_prot[0]),
    .if_rsp_seg      (rsp_seg[0]),
    .if_wake_valid   (wake_valid[0]),
    .if_wake_id      (wake_id[0]),
    .if_wake_status  (wake_status[0]),
    .op_req_valid    (req_valid[1]),
    .op_req_ready    (req_ready[1]),
    .op_req_va       (req_va[1]),
    .op_req_asid     (req_asid[1]),
    .op_req_type     (req_type[1]),
    .op_req_id       (req_id[1]),
    .op_rsp_valid    (rsp_valid[1]),
    .op_rsp_id       (rsp_id[1]),
    .op_rsp_status   (rsp_status[1]),
    .op_rsp_rpn      (rsp_rpn[1]),
    .op_rsp_key      (rsp_key[1]),
    .op_rsp_prot     (rsp_prot[1]),
    .op_rsp_seg      (rsp_seg[1]),
    .op_wake_valid   (wake_valid[1]),
    .op_wake_id      (wake_id[1]),
    .op_wake_status  (wake_status[1]),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_cmd      (l2_req_cmd),
    .l2_req_addr     (l2_req_addr),
    .l2_req_bits     (l2_req_bits),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_ready    (l2_rsp_ready),
    .l2_rsp_data     (l2_rsp_data),
    .l2_rsp_error    (l2_rsp_error),
    .l2_cancel       (l2_cancel),
    .pg_req_valid    (pg_req_valid),
    .pg_req_ready    (pg_req_ready),
    .pg_req_kind     (pg_req_kind),
    .pg_req_vpn      (pg_req_vpn),
    .pg_req_asid     (pg_req_asid),
    .pg_ack          (pg_ack),
    .pg_cancel       (pg_cancel),
    .ring_in_valid   (ring_in_valid),
    .ring_in_start   (ring_in_start),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_start  (ring_out_start),
    .ring_out_data   (ring_out_data)
  );

  // run control
  string  test_name;
  int     error_count;
  int     max_errors;
  longint core_edge;
  longint ring_edge;
  longint watchdog_cycles;
  int     max_hit_latency;
  logic [31:0] rng_state;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1) return 0;
    return int'(rand32() % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic logic [255:0] rand256();
    return {rand64(), rand64(), rand64(), rand64()};
  endfunction

  function automatic void finish_bench();
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    if (max_hit_latency > 6) begin
      error_count++;
      $display("ERROR: longest hit latency %0d cycles, the limit is 6", max_hit_latency);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d (%0t): %s", core_edge, $realtime, message);
    if (error_count >= max_errors) finish_bench();
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", core_edge, message);
  endfunction

  // clocks
  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk = 1'b0;
    next_edge = period_ns / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge = next_edge + period_ns / 2.0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(3.14159);
    forever begin
      #(5.0);
      ring_clk = ~ring_clk;
    end
  end

  // pages and memory image
  memory_image mem;
  int           page_count;
  logic [63:0]  page_tag [MAX_PAGES];
  int           page_of_tag [logic [63:0]];
  bit           resident [MAX_PAGES];
  translation_t allowed_tr [MAX_PAGES][TR_SLOTS];
  int           allowed_count [MAX_PAGES];
  int           owed_count [MAX_PAGES];
  int           owed_stores [MAX_PAGES];
  int           owed_mask [MAX_PAGES];
  int           owed_total;
  bit           purge_pending [2][MAX_PAGES];
  bit           purge_keep [2][MAX_PAGES];
  translation_t purge_tr [2*MAX_PAGES][TR_SLOTS];
  int           purge_count [2*MAX_PAGES];
  int           cache_version [MAX_PAGES];
  int           cache_mask [MAX_PAGES];
  translation_t cache_tr [MAX_PAGES][TR_SLOTS];
  int           cache_count [MAX_PAGES];
  walk_result_t cache_latest [MAX_PAGES];
  int           image_version;
  config_t      cfg_live [$];
  bit           index_used [logic [39:0]];
  bit           rc_check_enabled;
  longint       last_error_edge;
  int           set_load [logic [8:0]];

  function automatic int add_page(logic [63:0] tag);
    int p;
    if (page_of_tag.exists(tag)) return page_of_tag[tag];
    if (page_count >= MAX_PAGES) begin
      fail("page table of the bench is full");
      return 0;
    end
    p = page_count++;
    page_tag[p] = tag;
    page_of_tag[tag] = p;
    resident[p] = 0;
    allowed_count[p] = 0;
    owed_count[p] = 0;
    owed_stores[p] = 0;
    owed_mask[p] = 0;
    purge_pending[0][p] = 0;
    purge_pending[1][p] = 0;
    cache_version[p] = -1;
    refresh_page(p);
    for (int i = 0; i < cache_count[p]; i++) allow(p, cache_tr[p][i]);
    return p;
  endfunction

  function automatic int status_mask(int status);
    case (status)
      WAKE_DONE:       return MASK_DONE;
      WAKE_PAGE_FAULT: return MASK_FAULT;
      WAKE_ERROR:      return MASK_ERROR;
      default:         return 0;
    endcase
  endfunction

  // translation sets are fixed arrays with counts, because arrays of queues
  // lose their contents in this simulator
  function automatic void allow(int p, translation_t tr);
    for (int i = 0; i < allowed_count[p]; i++) if (allowed_tr[p][i] == tr) return;
    if (allowed_count[p] == TR_SLOTS) begin
      fail("translation set of the bench is full");
      return;
    end
    allowed_tr[p][allowed_count[p]] = tr;
    allowed_count[p]++;
  endfunction

  function automatic void allow_after_purge(int index, translation_t tr);
    for (int i = 0; i < purge_count[index]; i++) if (purge_tr[index][i] == tr) return;
    if (purge_count[index] == TR_SLOTS) begin
      fail("translation set of the bench is full");
      return;
    end
    purge_tr[index][purge_count[index]] = tr;
    purge_count[index]++;
  endfunction

  function automatic void cache_translation(int p, translation_t tr);
    for (int i = 0; i < cache_count[p]; i++) if (cache_tr[p][i] == tr) return;
    if (cache_count[p] == TR_SLOTS) begin
      fail("translation set of the bench is full");
      return;
    end
    cache_tr[p][cache_count[p]] = tr;
    cache_count[p]++;
  endfunction

  function automatic void refresh_page(int p);
    walk_result_t result;
    if (cache_version[p] == image_version) return;
    cache_version[p] = image_version;
    cache_mask[p] = 0;
    cache_count[p] = 0;
    foreach (cfg_live[i]) begin
      result = walk(cfg_live[i], mem, page_tag[p]);
      cache_mask[p] |= status_mask(result.status);
      if (result.status == WAKE_DONE) cache_translation(p, result.entry.tr);
      cache_latest[p] = result;
    end
  endfunction

  function automatic walk_result_t latest_result(int p);
    refresh_page(p);
    return cache_latest[p];
  endfunction

  // memory or live configuration changed
  function automatic void image_changed();
    image_version++;
    for (int p = 0; p < page_count; p++) begin
      refresh_page(p);
      for (int i = 0; i < cache_count[p]; i++) begin
        allow(p, cache_tr[p][i]);
        for (int s = 0; s < 2; s++) begin
          if (purge_pending[s][p]) allow_after_purge(s*MAX_PAGES+p, cache_tr[p][i]);
        end
      end
      if (owed_count[p] > 0) owed_mask[p] |= cache_mask[p];
    end
  endfunction

  function automatic void config_sent(config_t cfg);
    cfg_live.push_back(cfg);
    image_changed();
  endfunction

  function automatic void config_confirmed();
    config_t last;
    if (cfg_live.size() <= 1) return;
    last = cfg_live[$];
    cfg_live.delete();
    cfg_live.push_back(last);
    image_version++;
  endfunction

  // purges: slot 0 the purge port, slot 1 a ring purge-all
  function automatic bit purge_covers(purge_t purge, logic [63:0] tag);
    case (purge.kind)
      PURGE_PAGE: return tag == {purge.asid, purge.vpn};
      PURGE_ASID: return tag[63:52] == purge.asid;
      default:    return 1;
    endcase
  endfunction

  function automatic void purge_started(int slot, purge_t purge);
    for (int p = 0; p < page_count; p++) begin
      if (purge_covers(purge, page_tag[p])) begin
        purge_pending[slot][p] = 1;
        purge_keep[slot][p] = owed_count[p] > 0;
        refresh_page(p);
        purge_count[slot*MAX_PAGES+p] = 0;
        for (int i = 0; i < cache_count[p]; i++) allow_after_purge(slot*MAX_PAGES+p, cache_tr[p][i]);
      end
    end
  endfunction

  function automatic void purge_finished(int slot);
    for (int p = 0; p < page_count; p++) begin
      if (purge_pending[slot][p]) begin
        purge_pending[slot][p] = 0;
        if (!purge_keep[slot][p]) resident[p] = 0;
        allowed_count[p] = 0;
        for (int i = 0; i < purge_count[slot*MAX_PAGES+p]; i++) allow(p, purge_tr[slot*MAX_PAGES+p][i]);
      end
    end
  endfunction

  function automatic bit ring_purge_pending();
    for (int p = 0; p < page_count; p++) if (purge_pending[1][p]) return 1;
    return 0;
  endfunction

  function automatic void purge_dropped(int slot);
    for (int p = 0; p < page_count; p++) purge_pending[slot][p] = 0;
  endfunction

  // table building

  config_t cfg_a;
  config_t cfg_b;

  function automatic logic [63:0] unused_tag(logic [63:0] tag);
    while (page_of_tag.exists(tag)) tag[31:0] = rand32();
    return tag;
  endfunction

  function automatic logic [63:0] tag_for_anchor(config_t cfg, logic [11:0] asid, logic [19:0] anchor);
    logic [63:0] tag;
    logic [19:0] mask;
    logic [19:0] hashed;
    mask = 20'((64'd1 << effective_anchor_size(cfg.anchor_size)) - 1);
    for (int attempt = 0; attempt < 100; attempt++) begin
      tag = {asid, rand32(), rand32()};
      tag = {asid, tag[51:0]};
      hashed = anchor_hash(tag);
      tag[19:0] = tag[19:0] ^ ((hashed ^ anchor) & mask);
      if (!page_of_tag.exists(tag)) return tag;
    end
    fail("no free tag for an anchor");
    return tag;
  endfunction

  function automatic int new_page(logic [11:0] asid, int bank = -1);
    logic [63:0] tag;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      tag = {asid, rand32()[19:0], rand32()};
      if (bank >= 0 && lookup_bank(tag) != bank[0]) continue;
      if (page_of_tag.exists(tag)) continue;
      return add_page(tag);
    end
    fail("no new page found");
    return 0;
  endfunction

  // a page whose lookup set has room, so installs never evict it
  function automatic int roomy_page(logic [11:0] asid, int bank = -1);
    logic [63:0] tag;
    logic [8:0]  hash;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      tag = {asid, rand32()[19:0], rand32()};
      if (bank >= 0 && lookup_bank(tag) != bank[0]) continue;
      if (page_of_tag.exists(tag)) continue;
      hash = lookup_hash(tag);
      if (set_load.exists(hash) && set_load[hash] >= WAYS) continue;
      if (set_load.exists(hash)) set_load[hash]++;
      else set_load[hash] = 1;
      return add_page(tag);
    end
    fail("no roomy page found");
    return 0;
  endfunction

  function automatic logic [23:0] free_index(config_t cfg);
    logic [23:0] index;
    int size;
    size = (cfg.inv_size >= 24) ? 24 : int'(cfg.inv_size);
    for (int attempt = 0; attempt < 10000; attempt++) begin
      index = 24'(rand32() & ((32'd1 << size) - 1));
      if (!index_used.exists(entry_address(cfg, index))) begin
        index_used[entry_address(cfg, index)] = 1;
        return index;
      end
    end
    fail("inverted table of the bench is full");
    return 0;
  endfunction

  function automatic entry_t new_entry(logic [63:0] tag, logic [2:0] prot, bit r, bit c);
    entry_t e;
    e = '0;
    e.tag = tag;
    e.tr.rpn = {rand32()[7:0], rand32()};
    e.tr.key = rand32()[3:0];
    e.tr.prot = prot;
    e.tr.seg = rand32()[3:0];
    e.r = r;
    e.c = c;
    e.valid = 1'b1;
    return e;
  endfunction

  // put an entry at the head of its anchor's chain
  function automatic logic [23:0] link_entry(config_t cfg, entry_t e);
    logic [23:0] index;
    logic [19:0] anchor;
    logic [31:0] word;
    index = free_index(cfg);
    anchor = anchor_index(cfg, e.tag);
    word = mem.get_anchor(cfg, anchor);
    e.last = !word[31];
    e.next = word[31] ? word[23:0] : 24'd0;
    mem.write_entry(cfg, index, e);
    mem.set_anchor(cfg, anchor, 1'b1, index);
    return index;
  endfunction

  function automatic logic [23:0] map_page(config_t cfg, int p, logic [2:0] prot = 3'b000, bit r = 1, bit c = 1);
    return link_entry(cfg, new_entry(page_tag[p], prot, r, c));
  endfunction

  function automatic translation_t table_translation(config_t cfg, int p);
    walk_result_t result;
    result = walk(cfg, mem, page_tag[p]);
    if (result.status != WAKE_DONE) fail($sformatf("page %0d has no translation in the table", p));
    return result.entry.tr;
  endfunction

  // expected way contents, valid and nru bits of every set
  int              shadow_page [2][256][WAYS];
  bit              shadow_valid [2][256][WAYS];
  bit              shadow_change [2][256][WAYS];
  bit              shadow_corrupt [2][256][WAYS];
  logic [WAYS-1:0] shadow_nru [2][256];
  int              shadow_writes [2][WAYS];
  // each way macro stores its shadow_flip-th write corrupted (+way_sram_flip),
  // and every write from shadow_flip_from to shadow_flip_to (+way_sram_flip_from)
  int              shadow_flip;
  int              shadow_flip_from;
  int              shadow_flip_to;
  // counts from the start of the run, because a test task that cleared it read
  // it back as 0 after the increments in this simulator
  int              shadow_parity;
  int              fill_pages [512][5];

  function automatic logic [WAYS-1:0] nru_marked(logic [WAYS-1:0] current, int way);
    logic [WAYS-1:0] marked;
    marked = current;
    marked[way] = 1'b1;
    if (&marked) begin
      marked = '0;
      marked[way] = 1'b1;
    end
    return marked;
  endfunction

  function automatic void shadow_reset();
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 256; s++) begin
        shadow_nru[b][s] = '0;
        for (int w = 0; w < WAYS; w++) begin
          shadow_page[b][s][w] = -1;
          shadow_valid[b][s][w] = 0;
          shadow_change[b][s][w] = 0;
          shadow_corrupt[b][s][w] = 0;
        end
      end
    end
  endfunction

  // bank and set of a page, worked out once
  logic [8:0]      shadow_hash [MAX_PAGES];
  bit              shadow_hashed [MAX_PAGES];

  function automatic void shadow_place(int p, output int b, output int s);
    if (!shadow_hashed[p]) begin
      shadow_hash[p] = lookup_hash(page_tag[p]);
      shadow_hashed[p] = 1;
    end
    b = int'(shadow_hash[p][0]);
    s = int'(shadow_hash[p][8:1]);
  endfunction

  function automatic int shadow_way(int p);
    int b;
    int s;
    shadow_place(p, b, s);
    for (int w = 0; w < WAYS; w++) if (shadow_valid[b][s][w] && shadow_page[b][s][w] == p) return w;
    return -1;
  endfunction

  // a load of the page hits without a walk
  function automatic bit shadow_hits(int p);
    int b;
    int s;
    int w;
    shadow_place(p, b, s);
    w = shadow_way(p);
    return w >= 0 && !shadow_corrupt[b][s][w];
  endfunction

  // same tag in place, else the lowest invalid way, else the lowest way with nru clear
  function automatic int shadow_victim(int p);
    int b;
    int s;
    int w;
    shadow_place(p, b, s);
    w = shadow_way(p);
    if (w >= 0) return w;
    for (int v = 0; v < WAYS; v++) if (!shadow_valid[b][s][v]) return v;
    for (int v = 0; v < WAYS; v++) if (!shadow_nru[b][s][v]) return v;
    return 0;
  endfunction

  function automatic void shadow_install(int p, bit change);
    int b;
    int s;
    int w;
    shadow_place(p, b, s);
    w = shadow_victim(p);
    shadow_writes[b][w]++;
    shadow_page[b][s][w] = p;
    shadow_valid[b][s][w] = 1;
    shadow_change[b][s][w] = change;
    shadow_corrupt[b][s][w] = shadow_writes[b][w] == shadow_flip ||
                              (shadow_flip_from > 0 && shadow_writes[b][w] >= shadow_flip_from && shadow_writes[b][w] <= shadow_flip_to);
    shadow_nru[b][s] = nru_marked(shadow_nru[b][s], w);
  endfunction

  function automatic void shadow_purge(int p);
    int b;
    int s;
    shadow_place(p, b, s);
    for (int w = 0; w < WAYS; w++) if (shadow_page[b][s][w] == p) shadow_valid[b][s][w] = 0;
  endfunction

  // one lookup and its replays until it hits, returning the first status
  function automatic int shadow_lookup(int p, logic [1:0] kind, output int walks);
    int b;
    int s;
    int w;
    int first;
    int status;
    walk_result_t result;
    shadow_place(p, b, s);
    walks = 0;
    first = -1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      w = shadow_way(p);
      status = RSP_MISS;
      if (w >= 0) begin
        shadow_nru[b][s] = nru_marked(shadow_nru[b][s], w);
        if (shadow_corrupt[b][s][w]) begin
          shadow_valid[b][s][w] = 0;
          shadow_parity++;
        end else if (!(kind == TYPE_STORE && !shadow_change[b][s][w])) begin
          status = RSP_HIT;
        end
      end
      if (first < 0) first = status;
      if (status == RSP_HIT) return first;
      walks++;
      result = walk(cfg_live[$], mem, page_tag[p]);
      shadow_install(p, result.entry.c || kind == TYPE_STORE);
    end
    fail($sformatf("page %0d does not settle in the shadow of its set", p));
    return first;
  endfunction

  // l2 memory model state
  bit           l2_busy;
  bit           l2_offering;
  logic [255:0] l2_line;
  bit           l2_error_beat;
  longint       l2_due;
  int           l2_ready_percent;
  int           l2_latency_min;
  int           l2_latency_max;
  int           l2_error_percent;
  bit           l2_hold;
  bit           l2_hold_armed;
  logic [39:0]  l2_hold_address;
  bit           l2_hold_any;
  bit           l2_holding;
  bit           l2_error_armed;
  logic [39:0]  l2_error_address;
  bit           l2_error_any;
  int           l2_error_cmd;
  bit           interfere_armed;
  logic [39:0]  interfere_address;
  logic [63:0]  interfere_tag;
  l2_record_t   l2_log [$];
  logic [255:0] l2_last_read [logic [34:0]];
  bit           l2_waiting;
  logic         l2_waiting_cmd;
  logic [39:0]  l2_waiting_address;
  logic [1:0]   l2_waiting_bits;
  bit           l2_ready_driven;
  int           l2_dropped;

  // purge port state
  purge_t purge_queue [$];
  purge_t purge_storm_list [$];
  bit     purge_storm;
  bit     purge_offering;
  purge_t purge_current;
  bit     purge_outstanding;
  longint purge_accept_edge;
  int     purges_accepted;
  int     purges_acked;

  // lookup ports and scoreboard

  lookup_request queue_if [$];
  lookup_request queue_op [$];
  lookup_request offer [2];
  lookup_request inflight [2][16];
  lookup_request owed [2][16];
  int            random_mode [2];
  int            pool_if [$];
  int            pool_op [$];
  int            random_types;
  int            random_expect;
  int            offer_percent [2];
  longint        miss_edge [2][16];

  lookup_request s0 [2];
  int            s0_grant [2];
  bit            s0_lost [2];
  int            tie_next [2];

  // statistics
  int count_rsp [8];
  int count_wake [4];
  int count_merged;
  int count_pairs_apart;
  int count_pairs_same;
  int count_ties;
  int count_l2_reads;
  int count_l2_set_bits;
  int count_l2_errors;
  int count_retry_quiet;
  longint window_start;
  longint window_end;
  int window_hits;
  int forbid_hit_page;
  int forbid_after_ack;

  function automatic int queue_size(int port);
    return (port == IF_PORT) ? queue_if.size() : queue_op.size();
  endfunction

  function automatic lookup_request queue_front(int port);
    return (port == IF_PORT) ? queue_if[0] : queue_op[0];
  endfunction

  function automatic void queue_pop(int port);
    if (port == IF_PORT) void'(queue_if.pop_front());
    else void'(queue_op.pop_front());
  endfunction

  function automatic void queue_push(lookup_request r);
    if (r.port == IF_PORT) queue_if.push_back(r);
    else queue_op.push_back(r);
  endfunction

  function automatic void queue_push_front(lookup_request r);
    if (r.port == IF_PORT) queue_if.push_front(r);
    else queue_op.push_front(r);
  endfunction

  function automatic int pool_size(int port);
    return (port == IF_PORT) ? pool_if.size() : pool_op.size();
  endfunction

  function automatic int pool_pick(int port);
    if (port == IF_PORT) return pool_if[rand_below(pool_if.size())];
    return pool_op[rand_below(pool_op.size())];
  endfunction

  function automatic void set_pools(int first [$], int second [$]);
    pool_if = first;
    pool_op = second;
  endfunction

  function automatic int free_id(int port);
    int candidates [$];
    for (int i = 0; i < 16; i++) begin
      if (inflight[port][i] != null || owed[port][i] != null) continue;
      candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    return candidates[rand_below(candidates.size())];
  endfunction

  function automatic void port_drive();
    lookup_request r;
    int id;
    int choice;
    int pick;
    bit from_queue;
    for (int port = 0; port < 2; port++) begin
      if (offer[port] == null && chance(offer_percent[port])) begin
        r = null;
        from_queue = 0;
        if (queue_size(port) > 0 && queue_front(port).not_before <= core_edge) begin
          r = queue_front(port);
          from_queue = 1;
        end else if (random_mode[port] != 0 && pool_size(port) > 0) begin
          do choice = rand_below(4); while (!random_types[choice]);
          pick = pool_pick(port);
          r = new(port, pick, 2'(choice), 0);
          r.expect_first = random_expect;
        end
        if (r != null) begin
          id = free_id(port);
          if (id >= 0) begin
            if (from_queue) queue_pop(port);
            r.id = 4'(id);
            offer[port] = r;
          end
        end
      end
      if (offer[port] != null) begin
        r = offer[port];
        req_valid[port] = 1'b1;
        req_va[port] = {page_tag[r.page][51:0], rand32()[11:0]};
        req_asid[port] = page_tag[r.page][63:52];
        req_type[port] = r.kind;
        req_id[port] = r.id;
      end else begin
        req_valid[port] = 1'b0;
        req_va[port] = rand64();
        req_asid[port] = rand32()[11:0];
        req_type[port] = rand32()[1:0];
        req_id[port] = rand32()[3:0];
      end
    end
  endfunction

  function automatic logic s0_bank(int port);
    return lookup_bank(page_tag[s0[port].page]);
  endfunction

  // bank arbitration model, run before the edge that takes new requests
  function automatic void port_sample();
    bit ready [2];
    bit taken [2];
    bit phantom;
    int winner;
    int loser;
    lookup_request next [2];
    bit next_lost [2];

    ready[0] = req_ready[0];
    ready[1] = req_ready[1];

    // a tie of unknown outcome shows in the ready of the winner
    phantom = 0;
    if (s0_grant[0] == 2) begin
      if (ready[0] && ready[1]) begin
        fail("both ports ready during a same-bank collision");
        s0_grant[0] = 1;
        s0_grant[1] = 1;
      end else if (ready[0] || ready[1]) begin
        winner = ready[0] ? 0 : 1;
        loser = 1 - winner;
        s0_grant[winner] = 1;
        s0_grant[loser] = 0;
        s0[winner].expected_edge = core_edge + 4;
        tie_next[s0_bank(winner)] = loser;
      end else begin
        s0[0].latency_flexible = 1;
        s0[1].latency_flexible = 1;
        s0[0].tie_partner = s0[1];
        s0[1].tie_partner = s0[0];
        phantom = 1;
      end
    end

    for (int port = 0; port < 2; port++) begin
      if (s0[port] != null && s0_grant[port] == 0 && ready[port])
        fail($sformatf("port %0d ready while its request waits for a bank", port));
      // the page scan of ring_purge_pending runs only when the rest holds, because
      // this simulator evaluates it every cycle otherwise
      if (!ready[port] && (s0[port] == null || s0_grant[port] == 1) && owed_total == 0 && !purge_outstanding) begin
        if (!ring_purge_pending()) fail($sformatf("port %0d not ready with nothing to hold it", port));
      end
      taken[port] = offer[port] != null && ready[port];
    end

    for (int port = 0; port < 2; port++) begin
      next[port] = null;
      next_lost[port] = 0;
      if (taken[port]) begin
        next[port] = offer[port];
        offer[port] = null;
        next[port].accept_edge = core_edge;
        inflight[port][next[port].id] = next[port];
      end else if (phantom) begin
        next[port] = s0[port];
      end else if (s0[port] != null && s0_grant[port] == 0) begin
        next[port] = s0[port];
        next_lost[port] = 1;
      end
    end

    if (taken[0] && taken[1]) begin
      if (lookup_bank(page_tag[next[0].page]) == lookup_bank(page_tag[next[1].page])) count_pairs_same++;
      else count_pairs_apart++;
    end

    s0[0] = next[0];
    s0[1] = next[1];
    s0_lost[0] = next_lost[0];
    s0_lost[1] = next_lost[1];
    s0_grant[0] = 0;
    s0_grant[1] = 0;

    if (phantom) begin
      s0_grant[0] = 3;
      s0_grant[1] = 3;
      return;
    end

    if (s0[0] != null && s0[1] != null && s0_bank(0) == s0_bank(1)) begin
      if (s0_lost[0] != s0_lost[1]) begin
        winner = s0_lost[0] ? 0 : 1;
        s0_grant[winner] = 1;
      end else begin
        count_ties++;
        if (tie_next[s0_bank(0)] >= 0) begin
          winner = tie_next[s0_bank(0)];
          s0_grant[winner] = 1;
          tie_next[s0_bank(0)] = 1 - winner;
        end else begin
          s0_grant[0] = 2;
          s0_grant[1] = 2;
        end
      end
    end else begin
      if (s0[0] != null) s0_grant[0] = 1;
      if (s0[1] != null) s0_grant[1] = 1;
    end

    for (int port = 0; port < 2; port++) begin
      if (s0_grant[port] == 1 && !s0[port].latency_flexible) s0[port].expected_edge = core_edge + 1 + 4;
    end
  endfunction

  function automatic void requeue(lookup_request r, int delay);
    r.restart();
    r.not_before = core_edge + delay;
    queue_push(r);
  endfunction

  function automatic void finish_request(lookup_request r, int result);
    r.result = result;
    r.finished = 1;
    if (r.expect_result >= 0 && r.expect_result != result)
      fail($sformatf("port %0d page %0d type %0d: result %0d, expected %0d", r.port, r.page, r.kind, result, r.expect_result));
  endfunction

  function automatic bit same_translation(translation_t a, translation_t b);
    return a == b;
  endfunction

  function automatic void check_hit(lookup_request r, logic [2:0] status, translation_t tr);
    bit allowed;
    walk_result_t latest;
    entry_t e;
    int p;
    p = r.page;
    if (!resident[p])
      fail($sformatf("port %0d: hit on page %0d (tag %h) that is not in the cache (never walked, or purged and acknowledged)", r.port, p, page_tag[p]));
    if (forbid_hit_page == p)
      fail($sformatf("port %0d: hit on page %0d after its purge was acknowledged", r.port, p));
    allowed = 0;
    for (int i = 0; i < allowed_count[p]; i++) if (same_translation(allowed_tr[p][i], tr)) allowed = 1;
    if (!allowed)
      fail($sformatf("port %0d page %0d: translation rpn %h key %h prot %b seg %h is not the table's", r.port, p, tr.rpn, tr.key, tr.prot, tr.seg));
    if (status == RSP_HIT && access_forbidden(r.kind, tr.prot))
      fail($sformatf("port %0d page %0d: HIT for type %0d that prot %b forbids", r.port, p, r.kind, tr.prot));
    if (status == RSP_PROT && !access_forbidden(r.kind, tr.prot))
      fail($sformatf("port %0d page %0d: PROT for type %0d that prot %b allows", r.port, p, r.kind, tr.prot));
    if (rc_check_enabled) begin
      latest = latest_result(p);
      if (latest.status == WAKE_DONE && latest.entry.tr == tr) begin
        e = unpack_entry(mem.read(latest.address));
        if (!e.r) fail($sformatf("page %0d hits but its reference bit in memory is clear", p));
        if (status == RSP_HIT && r.kind == TYPE_STORE && !e.c)
          fail($sformatf("store to page %0d hits but its change bit in memory is clear", p));
      end
    end
  endfunction

  function automatic void take_response(int port);
    lookup_request r;
    logic [2:0] status;
    translation_t tr;
    int latency;
    int p;

    status = rsp_status[port];
    tr.rpn = rsp_rpn[port];
    tr.key = rsp_key[port];
    tr.prot = rsp_prot[port];
    tr.seg = rsp_seg[port];
    r = inflight[port][rsp_id[port]];
    if (r == null) begin
      fail($sformatf("port %0d: response with id %0d and no request in flight", port, rsp_id[port]));
      return;
    end
    inflight[port][rsp_id[port]] = null;
    p = r.page;
    count_rsp[status]++;

    latency = int'(core_edge - r.accept_edge);
    r.latency = latency;
    if (r.latency_flexible) begin
      if (latency != 5 && latency != 6)
        fail($sformatf("port %0d: response after %0d cycles", port, latency));
      if (r.tie_partner != null && r.tie_partner.responded && r.tie_partner.latency == latency)
        fail($sformatf("both requests of a same-bank collision took %0d cycles", latency));
    end else if (core_edge != r.expected_edge) begin
      fail($sformatf("port %0d id %0d: response after %0d cycles, expected %0d", port, r.id, latency, r.expected_edge - r.accept_edge));
    end
    r.responded = 1;
    r.status = status;
    r.response_tr = tr;
    if (!r.first_seen) begin
      r.first_seen = 1;
      r.first_status = status;
      if (r.expect_first >= 0 && r.expect_first != status)
        fail($sformatf("port %0d page %0d type %0d: status %0d, expected %0d", port, p, r.kind, status, r.expect_first));
    end

    case (status)
      RSP_HIT, RSP_PROT: begin
        if (latency > max_hit_latency) max_hit_latency = latency;
        check_hit(r, status, tr);
        if (status == RSP_HIT && core_edge >= window_start && core_edge < window_end) window_hits++;
        finish_request(r, int'(status));
      end
      RSP_MISS, RSP_RETRY: begin
        if (tr != '0) fail($sformatf("port %0d: status %0d with nonzero data fields", port, status));
        if (status == RSP_MISS) begin
          if (owed_count[p] > 0) count_merged++;
          else owed_mask[p] = 0;
          refresh_page(p);
          owed_mask[p] |= cache_mask[p];
          if (core_edge - last_error_edge < 16) owed_mask[p] |= MASK_ERROR;
          owed_count[p]++;
          owed_total++;
          if (r.kind == TYPE_STORE) owed_stores[p]++;
          owed[port][r.id] = r;
          miss_edge[port][r.id] = core_edge;
          resident[p] = 1;
          for (int s = 0; s < 2; s++) if (purge_pending[s][p]) purge_keep[s][p] = 1;
        end else begin
          if (distinct_owed_pages() < 8) count_retry_quiet++;
          if (r.auto_replay) requeue(r, 2);
          else finish_request(r, RESULT_RETRY);
        end
      end
      default: fail($sformatf("port %0d: reserved response status %0d", port, status));
    endcase
  endfunction

  function automatic int distinct_owed_pages();
    int n;
    n = 0;
    for (int p = 0; p < page_count; p++) if (owed_count[p] > 0) n++;
    return n;
  endfunction

  function automatic void take_wake(int port);
    lookup_request r;
    logic [1:0] status;
    int p;
    status = wake_status[port];
    r = owed[port][wake_id[port]];
    if (r == null) begin
      fail($sformatf("port %0d: wake-up for id %0d with no miss owed", port, wake_id[port]));
      return;
    end
    p = r.page;
    owed[port][wake_id[port]] = null;
    if (status == 2'd3) begin
      fail($sformatf("port %0d: reserved wake-up status", port));
      return;
    end
    count_wake[status]++;
    if ((owed_mask[p] & status_mask(int'(status))) == 0)
      fail($sformatf("port %0d page %0d (tag %h): wake-up status %0d, the table walk allows mask %b", port, p, page_tag[p], status, owed_mask[p]));
    owed_count[p]--;
    owed_total--;
    if (r.kind == TYPE_STORE) owed_stores[p]--;
    if (owed_count[p] == 0) owed_mask[p] = 0;
    r.woken = 1;
    r.wake_status = status;
    if (status == WAKE_DONE && r.auto_replay) requeue(r, 0);
    else finish_request(r, RESULT_DONE + int'(status));
  endfunction

  function automatic void port_checks();
    for (int port = 0; port < 2; port++) begin
      for (int id = 0; id < 16; id++) begin
        if (inflight[port][id] != null) begin
          if (core_edge > inflight[port][id].accept_edge + 6)
            fail($sformatf("port %0d id %0d: no response %0d cycles after acceptance", port, id, core_edge - inflight[port][id].accept_edge));
          else if (!inflight[port][id].latency_flexible && inflight[port][id].expected_edge != 0 && core_edge > inflight[port][id].expected_edge)
            fail($sformatf("port %0d id %0d: no response in the expected cycle", port, id));
          if (core_edge > inflight[port][id].accept_edge + 6) inflight[port][id] = null;
        end
        if (owed[port][id] != null && owed_mask[owed[port][id].page] != 0 && core_edge - miss_edge[port][id] > WAKE_TIMEOUT) begin
          fail($sformatf("port %0d id %0d: no wake-up %0d cycles after the miss", port, id, WAKE_TIMEOUT));
          miss_edge[port][id] = core_edge;
        end
      end
    end
  endfunction

  function automatic void ports_reset();
    for (int port = 0; port < 2; port++) begin
      for (int id = 0; id < 16; id++) begin
        if (owed[port][id] != null && !owed[port][id].finished) begin
          owed[port][id].finished = 1;
          owed[port][id].result = RESULT_NONE;
        end
        if (inflight[port][id] != null && !inflight[port][id].finished) begin
          inflight[port][id].finished = 1;
          inflight[port][id].result = RESULT_NONE;
        end
        inflight[port][id] = null;
        owed[port][id] = null;
      end
      if (offer[port] != null) queue_push_front(offer[port]);
      offer[port] = null;
      s0[port] = null;
      s0_grant[port] = 0;
      s0_lost[port] = 0;
      tie_next[port] = IF_PORT;
    end
    l2_waiting = 0;
    owed_total = 0;
    for (int p = 0; p < page_count; p++) begin
      owed_count[p] = 0;
      owed_stores[p] = 0;
      owed_mask[p] = 0;
      resident[p] = 0;
    end
  endfunction

  // l2 memory model


  function automatic void l2_observe();
    if (l2_cancel === 1'b1 && (l2_busy || l2_offering)) begin
      l2_dropped++;
      l2_busy = 0;
      l2_offering = 0;
      l2_holding = 0;
    end
  endfunction

  function automatic void l2_drive();
    if (l2_busy && !l2_offering && !l2_hold && !l2_holding && core_edge >= l2_due) l2_offering = 1;
    if (l2_offering) begin
      l2_rsp_valid = 1'b1;
      l2_rsp_data = l2_line;
      l2_rsp_error = l2_error_beat;
    end else begin
      l2_rsp_valid = 1'b0;
      l2_rsp_data = rand256();
      l2_rsp_error = rand32()[0];
    end
    l2_ready_driven = !l2_busy && !l2_hold && chance(l2_ready_percent);
    l2_req_ready = l2_ready_driven;
  endfunction

  function automatic void l2_error_delivered();
    count_l2_errors++;
    last_error_edge = core_edge + 1;
    for (int p = 0; p < page_count; p++) if (owed_count[p] > 0) owed_mask[p] |= MASK_ERROR;
  endfunction

  function automatic void l2_accept();
    logic         cmd;
    logic [39:0]  address;
    logic [1:0]   bits;
    bit           error;
    entry_t       e;
    entry_t       read_back;
    logic [255:0] line;
    int           p;
    l2_record_t   record;

    cmd = l2_req_cmd;
    address = l2_req_addr;
    bits = l2_req_bits;
    if (address[4:0] != 0) fail($sformatf("l2 request address %h is not 32-byte aligned", address));
    if (cmd == L2_READ && bits != 0) fail("l2 read with set bits");
    error = chance(l2_error_percent);
    if (l2_error_armed && (l2_error_any || address == l2_error_address) && (l2_error_cmd < 0 || int'(cmd) == l2_error_cmd)) begin
      error = 1;
      l2_error_armed = 0;
    end

    if (cmd == L2_READ) begin
      count_l2_reads++;
      line = mem.read(address);
      if (!error) l2_last_read[address[39:5]] = line;
    end else begin
      count_l2_set_bits++;
      line = mem.read(address);
      e = unpack_entry(line);
      if (bits == 0) fail("set-bits with no bits");
      if (!page_of_tag.exists(e.tag)) begin
        fail($sformatf("set-bits to %h, whose tag %h no request asked for", address, e.tag));
      end else begin
        p = page_of_tag[e.tag];
        if (bits[1] && e.tr.prot[1]) fail($sformatf("set-bits sets the change bit of page %0d, whose protection forbids stores", p));
        if (bits[1] && owed_stores[p] == 0) fail($sformatf("set-bits sets the change bit of page %0d with no store waiting", p));
      end
      if (!l2_last_read.exists(address[39:5])) begin
        fail($sformatf("set-bits to %h, which the walker never read", address));
      end else begin
        read_back = unpack_entry(l2_last_read[address[39:5]]);
        if (bits[0] && read_back.r) fail($sformatf("set-bits sets the reference bit at %h that was read as set", address));
        if (bits[1] && read_back.c) fail($sformatf("set-bits sets the change bit at %h that was read as set", address));
      end
      if (!error) begin
        if (interfere_armed && address == interfere_address) begin
          interfere_armed = 0;
          e.tag = interfere_tag;
          line = pack_entry(e);
          mem.write(address, line);
          image_changed();
        end
        line[115] = line[115] | bits[0];
        line[116] = line[116] | bits[1];
        mem.write(address, line);
      end
    end
    if (error) line = rand256();

    record.edge_number = core_edge + 1;
    record.cmd = cmd;
    record.address = address;
    record.bits = bits;
    record.error = error;
    l2_log.push_back(record);

    l2_line = line;
    l2_error_beat = error;
    l2_busy = 1;
    l2_due = core_edge + 1 + longint'(l2_latency_min + rand_below(l2_latency_max - l2_latency_min + 1));
    if (l2_hold_armed && (l2_hold_any || address == l2_hold_address)) begin
      l2_hold_armed = 0;
      l2_holding = 1;
    end
  endfunction

  function automatic void l2_sample();
    if (l2_offering && l2_rsp_ready === 1'b1) begin
      l2_offering = 0;
      l2_busy = 0;
      if (l2_error_beat) l2_error_delivered();
    end
    if (l2_waiting) begin
      if (l2_req_valid !== 1'b1) fail("l2_req_valid fell before l2_req_ready");
      else if (l2_req_cmd !== l2_waiting_cmd || l2_req_addr !== l2_waiting_address || l2_req_bits !== l2_waiting_bits)
        fail("l2 request changed before l2_req_ready");
    end
    l2_waiting = 0;
    if (l2_req_valid === 1'b1 && l2_busy) fail("l2_req_valid high while a beat is still owed");
    if (l2_req_valid === 1'b1 && !l2_busy) begin
      if (l2_ready_driven) begin
        l2_accept();
      end else begin
        l2_waiting = 1;
        l2_waiting_cmd = l2_req_cmd;
        l2_waiting_address = l2_req_addr;
        l2_waiting_bits = l2_req_bits;
      end
    end
  endfunction

  // purge port model

  function automatic void purge_drive();
    if (!purge_offering) begin
      if (purge_queue.size() > 0) begin
        purge_current = purge_queue.pop_front();
        purge_offering = 1;
      end else if (purge_storm && purge_storm_list.size() > 0) begin
        purge_current = purge_storm_list[rand_below(purge_storm_list.size())];
        purge_offering = 1;
      end
    end
    if (purge_offering) begin
      pg_req_valid = 1'b1;
      pg_req_kind = purge_current.kind;
      pg_req_vpn = purge_current.vpn;
      pg_req_asid = purge_current.asid;
    end else begin
      pg_req_valid = 1'b0;
      pg_req_kind = rand32()[1:0];
      pg_req_vpn = {rand32()[19:0], rand32()};
      pg_req_asid = rand32()[11:0];
    end
  endfunction

  function automatic void purge_sample();
    if (purge_offering && pg_req_ready === 1'b1) begin
      if (purge_outstanding) fail("purge accepted before the previous one was acknowledged");
      purge_offering = 0;
      purge_outstanding = 1;
      purge_accept_edge = core_edge + 1;
      purges_accepted++;
      purge_started(0, purge_current);
    end
  endfunction

  function automatic void purge_observe();
    if (pg_ack === 1'b1) begin
      if (!purge_outstanding) begin
        fail("pg_ack with no purge outstanding");
      end else begin
        purge_outstanding = 0;
        purges_acked++;
        purge_finished(0);
        if (forbid_after_ack >= 0) forbid_hit_page = forbid_after_ack;
      end
    end
    if (purge_outstanding && core_edge - purge_accept_edge > PURGE_TIMEOUT) begin
      fail("no pg_ack for an accepted purge");
      purge_outstanding = 0;
    end
  endfunction

  // core domain engine

  logic   rstn_at [longint];
  bit     core_in_reset;
  longint core_reset_start;
  longint core_reset_end;
  int     core_resets;
  bit     expect_ready_now;

  function automatic bit core_reset_expected(longint edge_number);
    if (!rstn_at.exists(edge_number - 1)) return 1;
    return !rstn_at[edge_number - 1];
  endfunction

  function automatic void core_observe();
    bit reset_now;
    reset_now = core_reset_expected(core_edge);
    if (core_edge >= 2) begin
      if (l2_cancel !== reset_now) fail($sformatf("l2_cancel is %b, the synchronized core reset is %b", l2_cancel, reset_now));
      if (pg_cancel !== reset_now) fail($sformatf("pg_cancel is %b, the synchronized core reset is %b", pg_cancel, reset_now));
      if (l2_rsp_ready !== !reset_now) fail($sformatf("l2_rsp_ready is %b during %s", l2_rsp_ready, reset_now ? "the core reset" : "operation"));
      if (reset_now) begin
        if (req_ready !== 2'b00 || rsp_valid !== 2'b00 || wake_valid !== 2'b00 || l2_req_valid !== 1'b0 || pg_req_ready !== 1'b0 || pg_ack !== 1'b0)
          fail("a ready or valid output is high during the core reset");
      end else begin
        if ($isunknown({req_ready, rsp_valid, wake_valid, l2_req_valid, pg_req_ready, pg_ack}))
          fail("a ready or valid output is unknown");
      end
    end

    if (reset_now && !core_in_reset) begin
      core_in_reset = 1;
      core_reset_start = core_edge;
      core_resets++;
      ports_reset();
      purge_outstanding = 0;
      purge_dropped(0);
      if (purge_offering) begin
        purge_queue.push_front(purge_current);
        purge_offering = 0;
      end
      cfg_live.delete();
      cfg_live.push_back(regs_config());
      image_changed();
      for (int p = 0; p < page_count; p++) begin
        allowed_count[p] = 0;
        for (int i = 0; i < cache_count[p]; i++) allow(p, cache_tr[p][i]);
      end
    end
    if (core_edge < 2) return;
    if (core_edge > watchdog_cycles) begin
      fail("watchdog: the test did not end in time");
      finish_bench();
    end
    l2_observe();

    if (!reset_now && core_in_reset) begin
      core_in_reset = 0;
      core_reset_end = core_edge;
      if (req_ready !== 2'b11 || pg_req_ready !== 1'b1)
        fail($sformatf("ready outputs %b, pg %b in the first cycle after the core reset", req_ready, pg_req_ready));
    end
    if (reset_now) return;

    purge_observe();
    for (int port = 0; port < 2; port++) if (rsp_valid[port] === 1'b1) take_response(port);
    for (int port = 0; port < 2; port++) if (wake_valid[port] === 1'b1) take_wake(port);
    port_checks();
  endfunction

  function automatic void core_drive();
    scan_en = 1'b0;
    scan_in = 8'h00;
    port_drive();
    l2_drive();
    purge_drive();
  endfunction

  function automatic void core_sample();
    rstn_at[core_edge + 1] = rst_n;
    if (rstn_at.exists(core_edge - 4)) rstn_at.delete(core_edge - 4);
    if (core_reset_expected(core_edge)) return;
    port_sample();
    l2_sample();
    purge_sample();
  endfunction

  initial begin : core_engine
    core_edge = 0;
    forever begin
      @(posedge clk);
      core_edge++;
      #(0.25 * period_ns);
      core_observe();
      core_drive();
      #(0.60 * period_ns);
      core_sample();
    end
  end

  // ring node model and driver

  ring_symbol_t ring_tx [$];
  ring_symbol_t ring_driven;
  ring_symbol_t ring_taken;
  logic         ring_rstn_at [longint];
  int           ring_frame_count;
  ring_result_t ring_results [int];
  bit           ring_in_reset;
  longint       ring_reset_end;

  logic [31:0]  ring_regs [16];
  bit           ring_purge_sticky;
  bit           ring_clear_sticky;
  longint       cfg_send_ring_edge;

  bit           node_active;
  bit           node_in_frame;
  bit           node_addressed;
  bit           node_write;
  bit           node_unchecked;
  int           node_index;
  int           node_frame;
  logic [7:0]   node_hop;
  logic [7:0]   node_in_xor;
  frame_t       node_in;
  frame_t       node_out;

  function automatic config_t regs_config();
    config_t cfg;
    cfg.anchor_base = ring_regs[REG_ANCHOR_BASE];
    cfg.anchor_size = ring_regs[REG_ANCHOR_SIZE][4:0];
    cfg.inv_base = ring_regs[REG_INV_BASE];
    cfg.inv_size = ring_regs[REG_INV_SIZE][4:0];
    cfg.chain_limit = ring_regs[REG_CHAIN_LIMIT][7:0];
    cfg.walker_enable = ring_regs[REG_CONTROL][CONTROL_WALKER];
    cfg.cache_enable = ring_regs[REG_CONTROL][CONTROL_CACHE];
    return cfg;
  endfunction

  function automatic void ring_regs_reset();
    foreach (ring_regs[i]) ring_regs[i] = '0;
    ring_regs[REG_CHAIN_LIMIT] = 32'd8;
    ring_purge_sticky = 0;
    ring_clear_sticky = 0;
  endfunction

  function automatic void ring_apply_write(logic [5:0] address, logic [31:0] data);
    purge_t all;
    case (address)
      REG_ANCHOR_BASE, REG_ANCHOR_SIZE, REG_INV_BASE, REG_INV_SIZE, REG_CHAIN_LIMIT:
        ring_regs[address] = data;
      REG_CONTROL: begin
        ring_regs[REG_CONTROL] = data;
        cfg_send_ring_edge = ring_edge;
        if (data[CONTROL_PURGE_ALL]) begin
          ring_purge_sticky = 1;
          all.kind = PURGE_ALL;
          all.vpn = '0;
          all.asid = '0;
          purge_started(1, all);
        end
        if (data[CONTROL_COUNTER_CLEAR]) ring_clear_sticky = 1;
        config_sent(regs_config());
      end
      default: ;
    endcase
  endfunction

  function automatic void node_malformed();
    if (node_frame >= 0 && ring_results.exists(node_frame)) ring_results[node_frame].ended = 1;
    node_in_frame = 0;
  endfunction

  function automatic void node_step(ring_symbol_t in);
    bit         expect_valid;
    bit         known;
    logic [7:0] expect_data;
    logic [7:0] out_xor;
    bit         good;
    ring_result_t result;

    expect_valid = 0;
    known = 0;
    expect_data = 8'h00;
    if (!node_active) begin
      if (in.valid && in.start) node_active = 1;
    end
    if (node_active) begin
      expect_valid = in.valid;
      if (!in.valid) begin
        if (node_in_frame) node_malformed();
      end else if (in.start) begin
        if (node_in_frame) node_malformed();
        node_in_frame = 1;
        node_index = 0;
        node_hop = in.data;
        node_frame = in.frame;
        node_addressed = 0;
        node_unchecked = 0;
        node_in[0] = in.data;
        expect_data = in.data - 8'd1;
        known = 1;
        if (in.frame >= 0) begin
          result.ended = 0;
          result.complete = 0;
          result.good = 0;
          result.addressed = 0;
          result.write = 0;
          result.start_edge = ring_edge;
          result.out = '0;
          ring_results[in.frame] = result;
        end
      end else if (node_in_frame) begin
        node_index++;
        node_in[node_index] = in.data;
        if (node_index == 1) begin
          node_addressed = node_hop == 8'd0;
          node_write = in.data[7];
          node_in_xor = in.data;
          expect_data = node_addressed ? (in.data | 8'h40) : in.data;
          known = 1;
        end else if (node_index <= 5) begin
          node_in_xor ^= in.data;
          known = !(node_addressed && !node_write);
          expect_data = in.data;
        end else begin
          good = in.data == node_in_xor;
          if (node_addressed) begin
            out_xor = node_out[1] ^ node_out[2] ^ node_out[3] ^ node_out[4] ^ node_out[5];
            expect_data = good ? out_xor : ~out_xor;
          end else begin
            expect_data = in.data;
          end
          known = 1;
        end
      end else begin
        expect_data = in.data;
        known = !node_unchecked;
      end
    end

    if (ring_out_valid !== expect_valid) begin
      fail($sformatf("ring_out_valid %b, expected %b (ring cycle %0d)", ring_out_valid, expect_valid, ring_edge));
      return;
    end
    if (!expect_valid) return;
    if (ring_out_start !== (in.valid && in.start)) fail($sformatf("ring_out_start %b, expected %b", ring_out_start, in.start));
    if (known && ring_out_data !== expect_data)
      fail($sformatf("ring_out_data %h, expected %h (byte %0d of a frame with hop %0d)", ring_out_data, expect_data, node_in_frame ? node_index : -1, node_hop));
    if (node_in_frame) node_out[node_index] = ring_out_data;

    if (node_in_frame && node_index == 6) begin
      node_in_frame = 0;
      if (node_frame >= 0 && ring_results.exists(node_frame)) begin
        ring_results[node_frame].ended = 1;
        ring_results[node_frame].complete = 1;
        ring_results[node_frame].good = good;
        ring_results[node_frame].addressed = node_addressed;
        ring_results[node_frame].write = node_write;
        ring_results[node_frame].out = node_out;
      end
      if (node_addressed && node_write && good) ring_apply_write(node_in[1][5:0], frame_data(node_in));
    end
  endfunction

  function automatic bit ring_reset_expected(longint edge_number);
    if (!ring_rstn_at.exists(edge_number - 1)) return 1;
    return !ring_rstn_at[edge_number - 1];
  endfunction

  function automatic void ring_observe();
    bit reset_now;
    bit reset_before;
    reset_now = ring_reset_expected(ring_edge);
    reset_before = ring_reset_expected(ring_edge - 1);
    if (ring_edge < 2) return;
    if (reset_now && !ring_in_reset) begin
      ring_in_reset = 1;
      ring_regs_reset();
      purge_dropped(1);
      config_sent(regs_config());
    end
    if (reset_now || reset_before) begin
      if (ring_out_valid !== 1'b0 || ring_out_start !== 1'b0) fail("ring_out_valid or ring_out_start high during or right after the ring reset");
      node_active = 0;
      node_in_frame = 0;
      if (node_frame >= 0 && ring_results.exists(node_frame)) ring_results[node_frame].ended = 1;
      node_frame = -1;
      if (!reset_now && ring_in_reset) begin
        ring_in_reset = 0;
        ring_reset_end = ring_edge;
        cfg_send_ring_edge = ring_edge + 30;
      end
      return;
    end
    node_step(ring_taken);
  endfunction

  function automatic void ring_drive();
    if (ring_tx.size() > 0) ring_driven = ring_tx.pop_front();
    else begin
      ring_driven.valid = 0;
      ring_driven.start = 0;
      ring_driven.data = rand32()[7:0];
      ring_driven.frame = -1;
    end
    ring_in_valid = ring_driven.valid;
    ring_in_start = ring_driven.start;
    ring_in_data = ring_driven.data;
  endfunction

  function automatic void ring_sample();
    ring_rstn_at[ring_edge + 1] = ring_rst_n;
    if (ring_rstn_at.exists(ring_edge - 4)) ring_rstn_at.delete(ring_edge - 4);
    ring_taken = ring_driven;
  endfunction

  initial begin : ring_engine
    ring_edge = 0;
    forever begin
      @(posedge ring_clk);
      ring_edge++;
      #2.5;
      ring_observe();
      ring_drive();
      #6.0;
      ring_sample();
    end
  end

  // test sequences, in a class so that each task is compiled once and not
  // copied into every caller
  class tests;


    static task automatic cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    static task automatic ring_cycles(int n);
      repeat (n) @(posedge ring_clk);
    endtask

    static task automatic ring_push_frame(frame_t f, output int frame);
      ring_symbol_t symbol;
      frame = ring_frame_count++;
      for (int i = 0; i < 7; i++) begin
        symbol.valid = 1;
        symbol.start = i == 0;
        symbol.data = f[i];
        symbol.frame = frame;
        ring_tx.push_back(symbol);
      end
    endtask

    static task automatic ring_push_idle(int n);
      ring_symbol_t symbol;
      symbol.valid = 0;
      symbol.start = 0;
      symbol.data = 8'h00;
      symbol.frame = -1;
      repeat (n) ring_tx.push_back(symbol);
    endtask

    static task automatic ring_wait(int frame, output ring_result_t result);
      int waited;
      waited = 0;
      while (!(ring_results.exists(frame) && ring_results[frame].ended)) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("ring frame %0d never came back", frame));
          result.ended = 0;
          result.complete = 0;
          return;
        end
      end
      result = ring_results[frame];
    endtask

    static task automatic ring_transfer(logic [7:0] hop, bit write, logic [5:0] address, logic [31:0] data, output ring_result_t result);
      int frame;
      ring_push_frame(make_frame(hop, write, address, data), frame);
      ring_push_idle(1);
      ring_wait(frame, result);
      if (!result.complete) fail($sformatf("ring frame to register %h did not complete", address));
    endtask

    static task automatic ring_write(logic [5:0] address, logic [31:0] data);
      ring_result_t result;
      ring_transfer(8'd0, 1'b1, address, data, result);
    endtask

    static task automatic ring_read(logic [5:0] address, output logic [31:0] data);
      ring_result_t result;
      ring_transfer(8'd0, 1'b0, address, 32'h0, result);
      data = frame_data(result.out);
      if (address == REG_STATUS && result.complete && !data[STATUS_BUSY] && result.start_edge > cfg_send_ring_edge)
        config_confirmed();
    endtask

    static task automatic ring_expect(logic [5:0] address, logic [31:0] expected);
      logic [31:0] data;
      logic [31:0] mask;
      ring_read(address, data);
      mask = register_mask(address);
      if (data !== (expected & mask))
        fail($sformatf("ring register %h reads %h, expected %h", address, data, expected & mask));
    endtask

    static task automatic write_config(config_t cfg);
      ring_write(REG_ANCHOR_BASE, cfg.anchor_base);
      ring_write(REG_ANCHOR_SIZE, 32'(cfg.anchor_size));
      ring_write(REG_INV_BASE, cfg.inv_base);
      ring_write(REG_INV_SIZE, 32'(cfg.inv_size));
      ring_write(REG_CHAIN_LIMIT, 32'(cfg.chain_limit));
      ring_write(REG_CONTROL, {30'b0, cfg.cache_enable, cfg.walker_enable});
    endtask

    static task automatic write_control(bit walker, bit cache, bit purge_all = 0, bit counter_clear = 0);
      ring_write(REG_CONTROL, {28'b0, counter_clear, purge_all, cache, walker});
    endtask

    // polls the busy bit; the word loads only while the walker is idle
    static task automatic wait_config_loaded();
      logic [31:0] status;
      for (int i = 0; i < 60; i++) begin
        ring_read(REG_STATUS, status);
        if (!status[STATUS_BUSY]) return;
      end
      fail("configuration word never loaded (status busy stays 1)");
    endtask

    static task automatic wait_counter(logic [5:0] address, int expected);
      logic [31:0] data;
      for (int i = 0; i < 40; i++) begin
        ring_read(address, data);
        if (data[15:0] == 16'(expected)) return;
      end
      fail($sformatf("counter %h reads %0d, expected %0d", address, data[15:0], expected));
    endtask

    static task automatic wait_counter_at_least(logic [5:0] address, int expected);
      logic [31:0] data;
      for (int i = 0; i < 40; i++) begin
        ring_read(address, data);
        if (int'(data[15:0]) >= expected) return;
      end
      fail($sformatf("counter %h reads %0d, expected at least %0d", address, data[15:0], expected));
    endtask

    static function automatic lookup_request make_request(int port, int page, logic [1:0] kind, bit auto_replay = 1,
                                                   int expect_first = -1, int expect_result = -1);
      lookup_request r;
      r = new(port, page, kind, auto_replay);
      r.expect_first = expect_first;
      r.expect_result = expect_result;
      return r;
    endfunction

    // two lookups accepted exactly gap cycles apart
    static task automatic issue_spaced(lookup_request first, lookup_request second, int gap, string what);
      longint start;
      start = core_edge + 2;
      first.not_before = start;
      second.not_before = start + gap;
      issue(first);
      issue(second);
      while (!second.first_seen) @(posedge clk);
      if (second.accept_edge - first.accept_edge != gap)
        fail($sformatf("%s accepted %0d cycles after the first, expected %0d",
                       what, second.accept_edge - first.accept_edge, gap));
    endtask

    static task automatic issue(lookup_request r);
      queue_push(r);
    endtask

    static task automatic wait_request(lookup_request r, int timeout = 30000);
      int waited;
      waited = 0;
      while (!r.finished) begin
        @(posedge clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("request port %0d page %0d type %0d did not finish", r.port, r.page, r.kind));
          return;
        end
      end
    endtask

    static task automatic wait_all(lookup_request list [$], int timeout = 60000);
      foreach (list[i]) wait_request(list[i], timeout);
    endtask

    static task automatic access(int port, int page, logic [1:0] kind, int expect_first, int expect_result, output lookup_request r);
      r = make_request(port, page, kind, 1, expect_first, expect_result);
      issue(r);
      wait_request(r);
    endtask

    static task automatic expect_access(int port, int page, logic [1:0] kind, int expect_first, int expect_result);
      lookup_request r;
      access(port, page, kind, expect_first, expect_result, r);
    endtask

    // auto-replayed requests on alternating ports, all must end in a hit
    static task automatic install(int pages [$], logic [1:0] kind = TYPE_LOAD);
      lookup_request list [$];
      foreach (pages[i]) begin
        list.push_back(make_request(i % 2, pages[i], kind, 1, -1, RESULT_HIT));
        issue(list[$]);
      end
      wait_all(list);
    endtask

    static task automatic wait_quiet(int timeout = 60000);
      int waited;
      bit busy;
      waited = 0;
      forever begin
        busy = 0;
        for (int port = 0; port < 2; port++) begin
          if (queue_size(port) > 0 || offer[port] != null) busy = 1;
          for (int id = 0; id < 16; id++) if (inflight[port][id] != null || owed[port][id] != null) busy = 1;
        end
        if (purge_queue.size() > 0 || purge_offering || purge_outstanding) busy = 1;
        if (!busy) return;
        @(posedge clk);
        waited++;
        if (waited > timeout) begin
          fail("traffic did not drain");
          return;
        end
      end
    endtask

    static task automatic purge(logic [1:0] kind, int page = -1, logic [11:0] asid = 12'h0, bit wait_ack = 1);
      purge_t request;
      int start;
      request.kind = kind;
      request.vpn = (page >= 0) ? page_tag[page][51:0] : {rand32()[19:0], rand32()};
      request.asid = (page >= 0) ? page_tag[page][63:52] : asid;
      start = purges_acked;
      purge_queue.push_back(request);
      if (!wait_ack) return;
      while (purges_acked == start) @(posedge clk);
    endtask

    static task automatic core_reset(int length);
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b1;
    endtask

    static task automatic ring_reset(int length);
      @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b0;
      repeat (length) @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b1;
    endtask

    static function automatic int first_read_of(logic [39:0] address, int from);
      for (int i = from; i < l2_log.size(); i++) if (l2_log[i].cmd == L2_READ && l2_log[i].address == address) return i;
      return l2_log.size();
    endfunction

    static function automatic int l2_reads_of(logic [39:0] address, int from);
      int n;
      n = 0;
      for (int i = from; i < l2_log.size(); i++) if (l2_log[i].cmd == L2_READ && l2_log[i].address == address) n++;
      return n;
    endfunction

    static function automatic void l2_defaults();
      l2_ready_percent = 70;
      l2_latency_min = 1;
      l2_latency_max = 8;
      l2_error_percent = 0;
      l2_hold = 0;
      l2_hold_armed = 0;
      l2_hold_any = 0;
      l2_error_armed = 0;
      l2_error_cmd = -1;
      interfere_armed = 0;
    endfunction

    static function automatic config_t table_config(logic [31:0] anchor_base, int anchor_size, logic [31:0] inv_base, int inv_size);
      config_t cfg;
      cfg = reset_config();
      cfg.anchor_base = anchor_base;
      cfg.anchor_size = 5'(anchor_size);
      cfg.inv_base = inv_base;
      cfg.inv_size = 5'(inv_size);
      cfg.chain_limit = 8'd8;
      cfg.walker_enable = 1'b1;
      cfg.cache_enable = 1'b1;
      return cfg;
    endfunction

    // both domains in reset, then table A loaded
    static task automatic start_run();
      cfg_a = table_config(32'h0001_0000, 6, 32'h0002_0000, 10);
      cfg_b = table_config(32'h0005_0000, 5, 32'h0006_0000, 9);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_cycles(4);
      #(1.0);
      ring_rst_n = 1'b1;
      cycles(3);
      #(0.3 * period_ns);
      rst_n = 1'b1;
      ring_cycles(3);
      write_config(cfg_a);
      wait_config_loaded();
    endtask

    static task automatic finish_run();
      wait_quiet();
      cycles(20);
      note($sformatf("responses hit %0d miss %0d retry %0d prot %0d, wake-ups done %0d fault %0d error %0d, merged %0d",
                     count_rsp[RSP_HIT], count_rsp[RSP_MISS], count_rsp[RSP_RETRY], count_rsp[RSP_PROT],
                     count_wake[WAKE_DONE], count_wake[WAKE_PAGE_FAULT], count_wake[WAKE_ERROR], count_merged));
      note($sformatf("pairs on different banks %0d, on one bank %0d, ties %0d; l2 reads %0d, set-bits %0d, error beats %0d, dropped %0d; purges %0d; core resets %0d",
                     count_pairs_apart, count_pairs_same, count_ties, count_l2_reads, count_l2_set_bits, count_l2_errors,
                     l2_dropped, purges_acked, core_resets));
      finish_bench();
    endtask

    // sustained random hits on both ports

    static task automatic test_workload();
      int pages [$];
      int extra [$];
      lookup_request list [$];
      real rate;
      logic [31:0] data;

      start_run();
      l2_ready_percent = 90;
      l2_latency_min = 1;
      l2_latency_max = 3;
      for (int i = 0; i < 128; i++) begin
        pages.push_back(roomy_page(12'(1 + i % 4)));
        void'(map_page(cfg_a, pages[$], 3'b000, chance(50), chance(50)));
      end
      image_changed();
      install(pages, TYPE_STORE);

      set_pools(pages, pages);
      random_types = 4'b1111;
      random_expect = RSP_HIT;
      random_mode[0] = 1;
      random_mode[1] = 1;
      cycles(100);
      window_start = core_edge + 1;
      window_end = window_start + 3000;
      window_hits = 0;
      cycles(3010);
      rate = real'(window_hits) / 3000.0;
      $display("FIGURE lookups_per_cycle %0.2f", rate);
      if (rate < 1.4) fail($sformatf("%0d hits in 3000 cycles, %0.2f lookups a cycle, below 1.4", window_hits, rate));
      if (count_pairs_same == 0 || count_pairs_apart == 0) fail("the workload made no same-bank or no different-bank pairs");

      // a little of every other interface
      set_pools(pages[0:63], pages[64:127]);
      random_expect = -1;
      for (int i = 0; i < 6; i++) begin
        extra.push_back(roomy_page(12'h7));
        if (i < 4) void'(map_page(cfg_a, extra[$], 3'b000, 0, 0));
      end
      image_changed();
      foreach (extra[i]) begin
        list.push_back(make_request(i % 2, extra[i], i % 3 == 0 ? TYPE_STORE : TYPE_LOAD, 1, RSP_MISS,
                                    i < 4 ? RESULT_HIT : RESULT_PAGE_FAULT));
        issue(list[$]);
      end
      purge(PURGE_PAGE, pages[5]);
      purge(PURGE_ASID, -1, 12'h3);
      wait_all(list);
      wait_counter(REG_PAGE_FAULTS, 2);
      wait_counter(REG_PARITY_ERRORS, 0);
      ring_read(REG_L2_ERRORS, data);
      ring_read(REG_CHAIN_LIMITS, data);
      random_mode[0] = 0;
      random_mode[1] = 0;
    endtask

    // arbitration and latency of pairs

    static task automatic test_pairs();
      int bank0 [$];
      int bank1 [$];
      int all [$];
      int other [$];
      int w;
      int first;
      int second;
      int last_loser;
      lookup_request a;
      lookup_request b;
      lookup_request r;
      int start;

      start_run();
      l2_latency_max = 3;
      for (int i = 0; i < 24; i++) begin
        bank0.push_back(roomy_page(12'h011, 0));
        void'(map_page(cfg_a, bank0[$]));
        all.push_back(bank0[$]);
        bank1.push_back(roomy_page(12'h011, 1));
        void'(map_page(cfg_a, bank1[$]));
        all.push_back(bank1[$]);
      end
      for (int i = 0; i < 16; i++) begin
        other.push_back(roomy_page(12'h022));
        void'(map_page(cfg_a, other[$]));
      end
      image_changed();
      install(all);
      install(other);

      // single lookups take 5 cycles
      for (int i = 0; i < 8; i++) expect_access(i % 2, all[rand_below(all.size())], TYPE_LOAD, RSP_HIT, RESULT_HIT);

      // different banks in one cycle: both accepted, both 5 cycles
      for (int i = 0; i < 20; i++) begin
        first = (i % 2 == 0) ? bank0[rand_below(24)] : bank1[rand_below(24)];
        second = (i % 2 == 0) ? bank1[rand_below(24)] : bank0[rand_below(24)];
        a = make_request(0, first, 2'(rand_below(3)), 0, RSP_HIT, RESULT_HIT);
        b = make_request(1, second, 2'(rand_below(3)), 0, RSP_HIT, RESULT_HIT);
        issue(a);
        issue(b);
        wait_request(a);
        wait_request(b);
        if (a.accept_edge != b.accept_edge) fail("a different-bank pair was not accepted in one cycle");
        if (a.latency != 5 || b.latency != 5) fail($sformatf("different-bank pair took %0d and %0d cycles", a.latency, b.latency));
        cycles(2);
      end

      // one bank in one cycle: one waits a cycle, and ties alternate
      last_loser = -1;
      for (int i = 0; i < 20; i++) begin
        first = bank0[rand_below(24)];
        second = bank0[rand_below(24)];
        a = make_request(0, first, TYPE_LOAD, 0, RSP_HIT, RESULT_HIT);
        b = make_request(1, second, TYPE_LOAD, 0, RSP_HIT, RESULT_HIT);
        issue(a);
        issue(b);
        wait_request(a);
        wait_request(b);
        if (a.accept_edge != b.accept_edge) fail("a same-bank pair was not accepted in one cycle");
        if (!((a.latency == 5 && b.latency == 6) || (a.latency == 6 && b.latency == 5)))
          fail($sformatf("same-bank pair took %0d and %0d cycles", a.latency, b.latency));
        if (last_loser >= 0 && (a.latency == 6 ? 0 : 1) == last_loser) fail("the same port lost two ties in a row");
        last_loser = a.latency == 6 ? 0 : 1;
        cycles(2);
      end

      // steady collisions, then random pairs
      random_expect = RSP_HIT;
      set_pools(bank0, bank0);
      random_mode[0] = 1;
      random_mode[1] = 1;
      cycles(200);
      set_pools(all, all);
      cycles(300);
      random_mode[0] = 0;
      random_mode[1] = 0;
      wait_quiet();

      // both ports on bank 0 every cycle while an ASID purge and a walk need bank 0
      w = roomy_page(12'h011, 0);
      void'(map_page(cfg_a, w));
      image_changed();
      set_pools(bank0, bank0);
      random_mode[0] = 1;
      random_mode[1] = 1;
      cycles(20);
      r = make_request(0, w, TYPE_LOAD, 1, RSP_MISS, RESULT_HIT);
      issue(r);
      start = purges_acked;
      purge(PURGE_ASID, -1, 12'h022, 0);
      wait_request(r, 20000);
      while (purges_acked == start) @(posedge clk);
      random_mode[0] = 0;
      random_mode[1] = 0;
      random_expect = -1;
      wait_quiet();
      for (int i = 0; i < 4; i++) expect_access(i % 2, other[i], TYPE_LOAD, RSP_MISS, RESULT_HIT);
    endtask

    // walker

    static function automatic logic [40:0] read_of(logic [39:0] address);
      return {L2_READ, address};
    endfunction

    static function automatic logic [40:0] set_bits_of(logic [39:0] address);
      return {L2_SET_BITS, address};
    endfunction

    static function automatic string l2_text(int from);
      string text;
      text = "";
      for (int i = from; i < l2_log.size(); i++)
        text = {text, $sformatf(" %s %h", l2_log[i].cmd == L2_READ ? "read" : "set", l2_log[i].address)};
      return text;
    endfunction

    static function automatic void expect_l2(int from, logic [40:0] expected [$], string what);
      bit same;
      same = (l2_log.size() - from) == expected.size();
      if (same) begin
        foreach (expected[i]) if ({l2_log[from + i].cmd, l2_log[from + i].address} != expected[i]) same = 0;
      end
      if (!same) begin
        string want;
        want = "";
        foreach (expected[i]) want = {want, $sformatf(" %s %h", expected[i][40] ? "set" : "read", expected[i][39:0])};
        fail($sformatf("%s: l2 requests%s, expected%s", what, l2_text(from), want));
      end
    endfunction

    static function automatic logic [19:0] free_anchor(config_t cfg);
      logic [19:0] anchor;
      logic [31:0] word;
      int size;
      size = effective_anchor_size(cfg.anchor_size);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        anchor = 20'(rand32() & ((32'd1 << size) - 1));
        word = mem.get_anchor(cfg, anchor);
        if (!word[31]) return anchor;
      end
      fail("no free anchor");
      return 0;
    endfunction

    static function automatic int anchor_page(config_t cfg, logic [11:0] asid, logic [19:0] anchor);
      return add_page(tag_for_anchor(cfg, asid, anchor));
    endfunction

    static function automatic logic [39:0] anchor_line_of(config_t cfg, int p);
      return anchor_line_address(cfg, anchor_index(cfg, page_tag[p]));
    endfunction

    static function automatic logic [39:0] entry_of(config_t cfg, int p);
      walk_result_t result;
      result = walk(cfg, mem, page_tag[p]);
      return result.address;
    endfunction

    static task automatic walk_basic();
      int pages [$];
      for (int i = 0; i < 8; i++) begin
        pages.push_back(roomy_page(12'h031));
        void'(map_page(cfg_a, pages[$], 3'b000, chance(50), chance(50)));
      end
      image_changed();
      for (int i = 0; i < 8; i++) expect_access(i % 2, pages[i], 2'(i % 3), RSP_MISS, RESULT_HIT);
      for (int i = 0; i < 8; i++) expect_access(1 - i % 2, pages[i], 2'(i % 3), RSP_HIT, RESULT_HIT);
    endtask

    static task automatic walk_merge();
      int m;
      int from;
      int merged;
      lookup_request list [$];
      m = roomy_page(12'h032);
      void'(map_page(cfg_a, m, 3'b000, 1, 1));
      image_changed();
      l2_latency_min = 12;
      l2_latency_max = 16;
      from = l2_log.size();
      merged = count_merged;
      list.push_back(make_request(0, m, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE));
      list.push_back(make_request(1, m, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE));
      issue(list[0]);
      issue(list[1]);
      cycles(3);
      list.push_back(make_request(0, m, TYPE_FETCH, 0, RSP_MISS, RESULT_DONE));
      list.push_back(make_request(1, m, TYPE_STORE, 0, RSP_MISS, RESULT_DONE));
      issue(list[2]);
      issue(list[3]);
      wait_all(list);
      if (l2_reads_of(entry_of(cfg_a, m), from) != 1) fail($sformatf("merged misses walked %0d times", l2_reads_of(entry_of(cfg_a, m), from)));
      if (count_merged - merged < 3) fail("misses to one page were not merged");
      l2_defaults();
      expect_access(0, m, TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(1, m, TYPE_STORE, RSP_HIT, RESULT_HIT);
    endtask

    // chains, chain-head cache hit and miss, cache disabled
    static task automatic walk_chains();
      logic [19:0] anchor;
      int c [4];
      int d [2];
      int from;
      logic [40:0] expected [$];

      anchor = free_anchor(cfg_a);
      for (int i = 0; i < 4; i++) begin
        c[i] = anchor_page(cfg_a, 12'h033, anchor);
        void'(map_page(cfg_a, c[i]));
      end
      image_changed();

      from = l2_log.size();
      expect_access(0, c[0], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(anchor_line_of(cfg_a, c[0])), read_of(entry_of(cfg_a, c[3])), read_of(entry_of(cfg_a, c[2])),
                  read_of(entry_of(cfg_a, c[1])), read_of(entry_of(cfg_a, c[0]))};
      expect_l2(from, expected, "walk to the end of a four-entry chain");

      from = l2_log.size();
      expect_access(1, c[2], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(entry_of(cfg_a, c[3])), read_of(entry_of(cfg_a, c[2]))};
      expect_l2(from, expected, "walk with the chain head in the cache");

      write_control(1, 0);
      wait_config_loaded();
      from = l2_log.size();
      expect_access(0, c[1], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(anchor_line_of(cfg_a, c[1])), read_of(entry_of(cfg_a, c[3])), read_of(entry_of(cfg_a, c[2])),
                  read_of(entry_of(cfg_a, c[1]))};
      expect_l2(from, expected, "walk with the chain-head cache disabled");

      write_control(1, 1);
      wait_config_loaded();
      anchor = free_anchor(cfg_a);
      for (int i = 0; i < 2; i++) begin
        d[i] = anchor_page(cfg_a, 12'h033, anchor);
        void'(map_page(cfg_a, d[i]));
      end
      image_changed();
      from = l2_log.size();
      expect_access(1, d[0], TYPE_FETCH, RSP_MISS, RESULT_HIT);
      expected = {read_of(anchor_line_of(cfg_a, d[0])), read_of(entry_of(cfg_a, d[1])), read_of(entry_of(cfg_a, d[0]))};
      expect_l2(from, expected, "walk after the cache was enabled again");
      from = l2_log.size();
      expect_access(0, d[1], TYPE_FETCH, RSP_MISS, RESULT_HIT);
      expected = {read_of(entry_of(cfg_a, d[1]))};
      expect_l2(from, expected, "walk with the head of a one-step chain in the cache");
    endtask

    // a cached head whose chain ends without a match is walked again from memory
    static task automatic walk_rewalk();
      logic [19:0] anchor;
      int x;
      int w;
      int v;
      int from;
      logic [40:0] expected [$];
      logic [39:0] entry_x;

      anchor = free_anchor(cfg_a);
      x = anchor_page(cfg_a, 12'h034, anchor);
      void'(map_page(cfg_a, x));
      image_changed();
      expect_access(0, x, TYPE_LOAD, RSP_MISS, RESULT_HIT);
      entry_x = entry_of(cfg_a, x);

      w = anchor_page(cfg_a, 12'h034, anchor);
      void'(map_page(cfg_a, w));
      image_changed();
      from = l2_log.size();
      expect_access(1, w, TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(entry_x), read_of(anchor_line_of(cfg_a, w)), read_of(entry_of(cfg_a, w))};
      expect_l2(from, expected, "walk from a cached head that misses the new chain head");

      v = anchor_page(cfg_a, 12'h034, anchor);
      image_changed();
      from = l2_log.size();
      expect_access(0, v, TYPE_LOAD, RSP_MISS, RESULT_PAGE_FAULT);
      expected = {read_of(anchor_line_of(cfg_a, v)), read_of(entry_of(cfg_a, w)), read_of(entry_x)};
      if (l2_log.size() - from < 3) begin
        fail($sformatf("page fault after a cached head:%s", l2_text(from)));
      end else begin
        expect_l2(l2_log.size() - 3, expected, "second walk from memory before a page fault");
        if (l2_reads_of(anchor_line_of(cfg_a, v), from) != 1) fail($sformatf("page fault walk:%s", l2_text(from)));
      end
    endtask

    // reference and change bits
    static task automatic walk_set_bits();
      int s [5];
      int from;
      entry_t e;
      logic [40:0] expected [$];

      for (int i = 0; i < 5; i++) s[i] = roomy_page(12'h035);
      void'(map_page(cfg_a, s[0], 3'b000, 0, 0));
      void'(map_page(cfg_a, s[1], 3'b000, 0, 0));
      void'(map_page(cfg_a, s[2], 3'b000, 1, 0));
      void'(map_page(cfg_a, s[3], 3'b000, 1, 1));
      void'(map_page(cfg_a, s[4], 3'b000, 0, 1));
      image_changed();

      from = l2_log.size();
      expect_access(0, s[0], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      if (l2_log[$].cmd != L2_SET_BITS || l2_log[$].bits != 2'b01 || l2_log[$].address != entry_of(cfg_a, s[0]))
        fail($sformatf("load to a page with R clear:%s", l2_text(from)));
      from = l2_log.size();
      expect_access(1, s[0], TYPE_STORE, RSP_MISS, RESULT_HIT);
      if (l2_log[$].cmd != L2_SET_BITS || l2_log[$].bits != 2'b10)
        fail($sformatf("store to a cached page with C clear:%s", l2_text(from)));
      e = unpack_entry(mem.read(entry_of(cfg_a, s[0])));
      if (!e.r || !e.c) fail("reference and change bits not both set after a load and a store");

      from = l2_log.size();
      expect_access(0, s[1], TYPE_STORE, RSP_MISS, RESULT_HIT);
      if (l2_log[$].cmd != L2_SET_BITS || l2_log[$].bits != 2'b11)
        fail($sformatf("store to a page with R and C clear:%s", l2_text(from)));

      from = l2_log.size();
      expect_access(1, s[2], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      for (int i = from; i < l2_log.size(); i++) if (l2_log[i].cmd == L2_SET_BITS) fail("set-bits for a load to a page with R set");
      expect_access(1, s[2], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(0, s[2], TYPE_STORE, RSP_MISS, RESULT_HIT);

      from = l2_log.size();
      expect_access(0, s[3], TYPE_STORE, RSP_MISS, RESULT_HIT);
      for (int i = from; i < l2_log.size(); i++) if (l2_log[i].cmd == L2_SET_BITS) fail("set-bits for a store to a page with R and C set");

      from = l2_log.size();
      expect_access(1, s[4], TYPE_FETCH, RSP_MISS, RESULT_HIT);
      if (l2_log[$].cmd != L2_SET_BITS || l2_log[$].bits != 2'b01)
        fail($sformatf("fetch from a page with R clear:%s", l2_text(from)));
    endtask

    // the entry changes under the set-bits, so the walker starts again
    static task automatic walk_interference();
      logic [19:0] anchor;
      int x;
      int other;
      entry_t first;
      entry_t second;
      logic [23:0] first_index;
      int from;
      lookup_request r;

      anchor = free_anchor(cfg_a);
      x = anchor_page(cfg_a, 12'h036, anchor);
      other = anchor_page(cfg_a, 12'h036, anchor);
      second = new_entry(page_tag[x], 3'b000, 0, 1);
      void'(link_entry(cfg_a, second));
      first = new_entry(page_tag[x], 3'b000, 0, 1);
      first_index = link_entry(cfg_a, first);
      image_changed();

      interfere_armed = 1;
      interfere_address = entry_address(cfg_a, first_index);
      interfere_tag = page_tag[other];
      from = l2_log.size();
      access(0, x, TYPE_LOAD, RSP_MISS, RESULT_HIT, r);
      if (r.response_tr != second.tr)
        fail($sformatf("after the entry changed under set-bits, rpn %h, expected %h from the entry further down", r.response_tr.rpn, second.tr.rpn));
      if (interfere_armed) fail("the walk never set bits on the first entry");
      if (l2_reads_of(anchor_line_address(cfg_a, anchor), from) < 1) fail($sformatf("no walk from memory after the tag changed:%s", l2_text(from)));
      for (int i = from; i < l2_log.size(); i++) begin
        if (l2_log[i].cmd == L2_SET_BITS && l2_log[i].address == interfere_address) begin
          if (l2_reads_of(anchor_line_address(cfg_a, anchor), i) < 1)
            fail($sformatf("the walk did not restart from the anchor after the tag changed:%s", l2_text(from)));
        end
      end
    endtask

    // protection, and stores never set C where stores are forbidden
    static task automatic walk_protection();
      int p [6];
      entry_t e;
      for (int i = 0; i < 6; i++) p[i] = roomy_page(12'h037);
      void'(map_page(cfg_a, p[0], 3'b010, 0, 0));
      void'(map_page(cfg_a, p[1], 3'b010, 1, 0));
      void'(map_page(cfg_a, p[2], 3'b100, 0, 0));
      void'(map_page(cfg_a, p[3], 3'b001, 1, 1));
      void'(map_page(cfg_a, p[4], 3'b000, 1, 0));
      void'(map_page(cfg_a, p[5], 3'b110, 0, 0));
      image_changed();

      expect_access(0, p[0], TYPE_STORE, RSP_MISS, RESULT_PROT);
      expect_access(1, p[0], TYPE_STORE, RSP_PROT, RESULT_PROT);
      e = unpack_entry(mem.read(entry_of(cfg_a, p[0])));
      if (e.c) fail("a store that protection forbids set the change bit");
      if (!e.r) fail("the walk of a forbidden store did not set the reference bit");

      expect_access(1, p[1], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(0, p[1], TYPE_STORE, RSP_PROT, RESULT_PROT);
      expect_access(1, p[1], TYPE_STORE, RSP_PROT, RESULT_PROT);

      expect_access(0, p[2], TYPE_FETCH, RSP_MISS, RESULT_PROT);
      expect_access(1, p[2], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(1, p[2], TYPE_RESERVED, RSP_HIT, RESULT_HIT);

      expect_access(1, p[3], TYPE_LOAD, RSP_MISS, RESULT_PROT);
      expect_access(0, p[3], TYPE_RESERVED, RSP_PROT, RESULT_PROT);
      expect_access(0, p[3], TYPE_STORE, RSP_HIT, RESULT_HIT);
      expect_access(1, p[3], TYPE_FETCH, RSP_HIT, RESULT_HIT);

      expect_access(0, p[4], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(1, p[4], TYPE_STORE, RSP_MISS, RESULT_HIT);

      expect_access(1, p[5], TYPE_STORE, RSP_MISS, RESULT_PROT);
      expect_access(0, p[5], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      e = unpack_entry(mem.read(entry_of(cfg_a, p[5])));
      if (e.c) fail("a store that protection forbids set the change bit");
    endtask

    // a miss lined up with the install of its page
    static task automatic walk_install_window();
      int x;
      lookup_request first;
      lookup_request list [$];
      int quiet_retries;
      l2_ready_percent = 100;
      l2_latency_min = 1;
      l2_latency_max = 1;
      quiet_retries = count_retry_quiet;
      for (int offset = 0; offset < 24; offset++) begin
        x = roomy_page(12'h038);
        void'(map_page(cfg_a, x));
        image_changed();
        list.delete();
        first = make_request(0, x, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
        issue(first);
        list.push_back(first);
        cycles(offset);
        for (int i = 0; i < 8; i++) begin
          for (int port = 0; port < 2; port++) begin
            list.push_back(make_request(port, x, TYPE_LOAD, 0));
            list[$].not_before = core_edge + i;
            issue(list[$]);
          end
        end
        wait_all(list);
      end
      if (count_retry_quiet == quiet_retries) fail("no miss met a finished queue entry (RETRY) in the install window sweep");
      l2_defaults();
    endtask

    // eight waiting entries, then RETRY
    // eight waiting entries, then RETRY; the fetch port wins the last free entry
    static task automatic walk_queue_full();
      int pages [$];
      lookup_request list [$];
      int from;
      write_control(0, 1);
      wait_config_loaded();
      for (int i = 0; i < 10; i++) begin
        pages.push_back(page_in_bank_and_anchor(cfg_a, 12'h039, (i == 8) ? 1 : 0, free_anchor(cfg_a)));
        void'(map_page(cfg_a, pages[$]));
      end
      image_changed();
      for (int i = 0; i < 7; i++) begin
        list.push_back(make_request(i % 2, pages[i], TYPE_LOAD, 0, RSP_MISS, RESULT_DONE));
        issue(list[$]);
      end
      cycles(20);
      list.push_back(make_request(IF_PORT, pages[7], TYPE_LOAD, 0, RSP_MISS, RESULT_DONE));
      list.push_back(make_request(OP_PORT, pages[8], TYPE_LOAD, 0, RSP_RETRY, RESULT_RETRY));
      issue(list[7]);
      issue(list[8]);
      wait_request(list[8]);
      if (list[7].accept_edge != list[8].accept_edge) fail("two new tags did not meet the last free entry in one cycle");
      list.push_back(make_request(0, pages[9], TYPE_LOAD, 0, RSP_RETRY, RESULT_RETRY));
      issue(list[$]);
      wait_request(list[$]);
      list.push_back(make_request(1, pages[3], TYPE_STORE, 0, RSP_MISS, RESULT_DONE));
      issue(list[$]);
      cycles(300);
      foreach (list[i]) if (list[i].result == RESULT_DONE) fail("a miss finished while the walker was disabled");
      from = l2_log.size();
      write_control(1, 1);
      wait_all(list);

      // the walker takes the oldest entry first
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (list[i].accept_edge + list[i].latency < list[j].accept_edge + list[j].latency &&
              first_read_of(entry_of(cfg_a, pages[i]), from) > first_read_of(entry_of(cfg_a, pages[j]), from))
            fail($sformatf("the walk of a younger miss (page %0d) came before an older one (page %0d)", pages[j], pages[i]));
        end
      end
      expect_access(0, pages[8], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(1, pages[9], TYPE_LOAD, RSP_MISS, RESULT_HIT);
    endtask

    // entries 0 to 2 and then 3 are taken again while older entries wait, and
    // every walk still follows the order of the misses
    static task automatic walk_queue_reuse();
      int pages [$];
      lookup_request list [$];
      bit used [64];
      logic [19:0] anchor;
      int from;

      purge(PURGE_ALL);
      foreach (used[i]) used[i] = 0;
      for (int i = 0; i < 10; i++) begin
        do anchor = 20'(rand_below(64)); while (used[anchor]);
        used[anchor] = 1;
        pages.push_back(page_in_bank_and_anchor(cfg_a, 12'h03e, i % 2, anchor));
        void'(map_page(cfg_a, pages[$]));
      end
      image_changed();
      l2_ready_percent = 100;
      l2_latency_min = 1;
      l2_latency_max = 1;
      for (int i = 0; i < 10; i++) list.push_back(make_request(i % 2, pages[i], TYPE_LOAD, 0, RSP_MISS, RESULT_DONE));
      from = l2_log.size();

      // entry 0 walks and is held while entries 1 to 4 fill
      l2_hold_armed = 1;
      l2_hold_any = 1;
      issue(list[0]);
      while (!l2_holding) @(posedge clk);
      for (int i = 1; i < 5; i++) begin
        issue(list[i]);
        while (!list[i].first_seen) @(posedge clk);
      end

      // entries 0 to 2 taken again while the walk of entry 3 is held
      l2_hold_armed = 1;
      l2_hold_any = 0;
      l2_hold_address = entry_of(cfg_a, pages[3]);
      l2_holding = 0;
      for (int i = 0; i < 3; i++) begin
        wait_request(list[i]);
        issue(list[5 + i]);
        while (!list[5 + i].first_seen) @(posedge clk);
      end
      while (!l2_holding) @(posedge clk);

      // entry 5, then entry 3 once it is free, while the walk of entry 4 is held
      issue(list[8]);
      while (!list[8].first_seen) @(posedge clk);
      l2_hold_armed = 1;
      l2_hold_address = entry_of(cfg_a, pages[4]);
      l2_holding = 0;
      wait_request(list[3]);
      issue(list[9]);
      while (!list[9].first_seen) @(posedge clk);
      while (!l2_holding) @(posedge clk);
      l2_holding = 0;
      wait_all(list);
      l2_defaults();

      for (int i = 0; i < 9; i++) begin
        if (first_read_of(entry_of(cfg_a, pages[i]), from) > first_read_of(entry_of(cfg_a, pages[i + 1]), from))
          fail($sformatf("miss %0d of the queue reuse was walked after miss %0d:%s", i, i + 1, l2_text(from)));
      end
    endtask

    // replacement follows the NRU bits; hits on ways 0, 1, 2, 0, 1 leave
    // only way 3 clear, whatever the bits were before
    static task automatic walk_replacement();
      int p [5];
      purge(PURGE_ALL);
      p[0] = new_page(12'h03b);
      for (int i = 1; i < 5; i++) p[i] = page_in_set(p[0], 4 * i);
      for (int i = 0; i < 5; i++) void'(map_page(cfg_a, p[i]));
      image_changed();
      for (int i = 0; i < 4; i++) expect_access(i % 2, p[i], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(0, p[0], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(1, p[1], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(0, p[2], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(1, p[0], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(0, p[1], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(1, p[4], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(0, p[0], TYPE_FETCH, RSP_HIT, RESULT_HIT);
      expect_access(1, p[1], TYPE_FETCH, RSP_HIT, RESULT_HIT);
      expect_access(0, p[2], TYPE_FETCH, RSP_HIT, RESULT_HIT);
      expect_access(1, p[4], TYPE_FETCH, RSP_HIT, RESULT_HIT);
      expect_access(0, p[3], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(1, p[1], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(0, p[2], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(1, p[4], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(0, p[3], TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(1, p[0], TYPE_LOAD, RSP_MISS, RESULT_HIT);
    endtask

    static function automatic logic [23:0] link_entry_at(config_t cfg, entry_t e, logic [23:0] index);
      logic [19:0] anchor;
      logic [31:0] word;
      index_used[entry_address(cfg, index)] = 1;
      anchor = anchor_index(cfg, e.tag);
      word = mem.get_anchor(cfg, anchor);
      e.last = !word[31];
      e.next = word[31] ? word[23:0] : 24'd0;
      mem.write_entry(cfg, index, e);
      mem.set_anchor(cfg, anchor, 1'b1, index);
      return index;
    endfunction

    // sizes above the limits, high index bits, and three anchors on one
    // chain-head cache set
    static task automatic walk_big_tables();
      config_t big;
      logic [19:0] anchor [3];
      int p [3][3];
      int from;
      logic [40:0] expected [$];
      logic [39:0] line [3];
      logic [39:0] entry [3][3];

      big = table_config(32'h0009_0000, 25, 32'h0100_0000, 26);
      anchor[0] = 20'(rand32()) & 20'h0007f;
      anchor[1] = anchor[0] | 20'h12380;
      anchor[2] = anchor[0] | 20'h0a500;
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 3; j++) begin
          p[k][j] = anchor_page(big, 12'h03c, anchor[k]);
          void'(link_entry_at(big, new_entry(page_tag[p[k][j]], 3'b000, 1, 1),
                              24'({k[1:0], j[1:0]} << 20) | 24'h020000 | 24'(rand32() & 32'h1ffff)));
        end
      end
      write_config(big);
      wait_config_loaded();
      image_changed();
      for (int k = 0; k < 3; k++) begin
        line[k] = anchor_line_address(big, anchor[k]);
        for (int j = 0; j < 3; j++) entry[k][j] = entry_of(big, p[k][j]);
      end

      from = l2_log.size();
      expect_access(0, p[0][0], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(line[0]), read_of(entry[0][2]), read_of(entry[0][1]), read_of(entry[0][0])};
      expect_l2(from, expected, "walk in a table of 2^24 entries");
      from = l2_log.size();
      expect_access(1, p[1][0], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(line[1]), read_of(entry[1][2]), read_of(entry[1][1]), read_of(entry[1][0])};
      expect_l2(from, expected, "walk of a second anchor on one chain-head set");
      from = l2_log.size();
      expect_access(0, p[0][1], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(entry[0][2]), read_of(entry[0][1])};
      expect_l2(from, expected, "first anchor of a chain-head set from the cache");
      from = l2_log.size();
      expect_access(1, p[1][1], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(entry[1][2]), read_of(entry[1][1])};
      expect_l2(from, expected, "second anchor of a chain-head set from the cache");
      from = l2_log.size();
      expect_access(0, p[2][0], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(line[2]), read_of(entry[2][2]), read_of(entry[2][1]), read_of(entry[2][0])};
      expect_l2(from, expected, "walk of a third anchor on one chain-head set");
      from = l2_log.size();
      expect_access(1, p[1][2], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(entry[1][2])};
      expect_l2(from, expected, "anchor filled last stays in the cache");
      from = l2_log.size();
      expect_access(0, p[0][2], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expected = {read_of(line[0]), read_of(entry[0][2])};
      expect_l2(from, expected, "anchor filled first was replaced");

      write_config(cfg_a);
      wait_config_loaded();
      purge(PURGE_ALL);
    endtask

    static task automatic test_walks();
      start_run();
      walk_big_tables();
      walk_replacement();
      walk_chains();
      walk_rewalk();
      walk_basic();
      walk_merge();
      walk_set_bits();
      walk_interference();
      walk_protection();
      walk_install_window();
      walk_queue_full();
      walk_queue_reuse();
    endtask

    // walk errors and the error counters

    static task automatic test_errors();
      logic [19:0] anchor;
      int page;
      int faults;
      int chains;
      int l2_faults;
      int q [5];
      entry_t e1;
      entry_t e2;
      logic [23:0] i1;
      logic [23:0] i2;
      int from;
      int reads;
      logic [31:0] data;

      start_run();
      faults = 0;
      chains = 0;
      l2_faults = 0;

      // page faults: empty anchor, chain without the page, entry not valid
      anchor = free_anchor(cfg_a);
      page = anchor_page(cfg_a, 12'h041, anchor);
      image_changed();
      for (int i = 0; i < 5; i++) begin
        expect_access(i % 2, page, TYPE_LOAD, RSP_MISS, RESULT_PAGE_FAULT);
        faults++;
      end

      anchor = free_anchor(cfg_a);
      for (int i = 0; i < 3; i++) void'(map_page(cfg_a, anchor_page(cfg_a, 12'h041, anchor)));
      page = anchor_page(cfg_a, 12'h041, anchor);
      image_changed();
      expect_access(1, page, TYPE_FETCH, RSP_MISS, RESULT_PAGE_FAULT);
      faults++;
      expect_access(0, page, TYPE_LOAD, RSP_MISS, RESULT_PAGE_FAULT);
      faults++;

      anchor = free_anchor(cfg_a);
      page = anchor_page(cfg_a, 12'h041, anchor);
      e1 = new_entry(page_tag[page], 3'b000, 1, 1);
      e1.valid = 1'b0;
      void'(link_entry(cfg_a, e1));
      void'(map_page(cfg_a, anchor_page(cfg_a, 12'h041, anchor)));
      image_changed();
      expect_access(1, page, TYPE_LOAD, RSP_MISS, RESULT_PAGE_FAULT);
      faults++;

      // a chain that loops ends at the chain limit
      anchor = free_anchor(cfg_a);
      i1 = free_index(cfg_a);
      i2 = free_index(cfg_a);
      e1 = new_entry(page_tag[anchor_page(cfg_a, 12'h042, anchor)], 3'b000, 1, 1);
      e2 = new_entry(page_tag[anchor_page(cfg_a, 12'h042, anchor)], 3'b000, 1, 1);
      e1.next = i2;
      e2.next = i1;
      mem.write_entry(cfg_a, i1, e1);
      mem.write_entry(cfg_a, i2, e2);
      mem.set_anchor(cfg_a, anchor, 1'b1, i1);
      page = anchor_page(cfg_a, 12'h042, anchor);
      image_changed();
      from = l2_log.size();
      expect_access(0, page, TYPE_LOAD, RSP_MISS, RESULT_ERROR);
      chains++;
      reads = l2_reads_of(entry_address(cfg_a, i1), from) + l2_reads_of(entry_address(cfg_a, i2), from);
      if (reads != 8) fail($sformatf("a looping chain was read %0d times with chain limit 8", reads));

      // an index out of the table, at the anchor and in a chain
      anchor = free_anchor(cfg_a);
      mem.set_anchor(cfg_a, anchor, 1'b1, 24'd1029);
      page = anchor_page(cfg_a, 12'h043, anchor);
      image_changed();
      from = l2_log.size();
      for (int i = 0; i < 5; i++) begin
        expect_access(i % 2, page, TYPE_STORE, RSP_MISS, RESULT_ERROR);
        chains++;
      end
      if (l2_reads_of(entry_address(cfg_a, 24'd1029), from) != 0) fail("the walker read an entry beyond the table");

      anchor = free_anchor(cfg_a);
      e1 = new_entry(page_tag[anchor_page(cfg_a, 12'h043, anchor)], 3'b000, 1, 1);
      e1.next = 24'hfff000;
      i1 = free_index(cfg_a);
      mem.write_entry(cfg_a, i1, e1);
      mem.set_anchor(cfg_a, anchor, 1'b1, i1);
      page = anchor_page(cfg_a, 12'h043, anchor);
      image_changed();
      expect_access(0, page, TYPE_LOAD, RSP_MISS, RESULT_ERROR);
      chains++;

      // chain limit 3, then 0 (taken as 1)
      ring_write(REG_CHAIN_LIMIT, 32'd3);
      write_control(1, 1);
      wait_config_loaded();
      anchor = free_anchor(cfg_a);
      for (int i = 0; i < 5; i++) begin
        q[i] = anchor_page(cfg_a, 12'h044, anchor);
        void'(map_page(cfg_a, q[i]));
      end
      image_changed();
      expect_access(1, q[0], TYPE_LOAD, RSP_MISS, RESULT_ERROR);
      chains++;
      expect_access(0, q[3], TYPE_LOAD, RSP_MISS, RESULT_HIT);

      ring_write(REG_CHAIN_LIMIT, 32'd0);
      write_control(1, 1);
      wait_config_loaded();
      anchor = free_anchor(cfg_a);
      for (int i = 0; i < 3; i++) begin
        q[i] = anchor_page(cfg_a, 12'h045, anchor);
        void'(map_page(cfg_a, q[i]));
      end
      image_changed();
      expect_access(0, q[2], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(1, q[0], TYPE_LOAD, RSP_MISS, RESULT_ERROR);
      chains++;
      ring_write(REG_CHAIN_LIMIT, 32'd8);
      write_control(1, 1);
      wait_config_loaded();

      // l2 error beats on the anchor, an entry and a set-bits
      anchor = free_anchor(cfg_a);
      page = anchor_page(cfg_a, 12'h046, anchor);
      void'(map_page(cfg_a, page));
      image_changed();
      l2_error_armed = 1;
      l2_error_any = 0;
      l2_error_address = anchor_line_of(cfg_a, page);
      l2_error_cmd = L2_READ;
      expect_access(0, page, TYPE_LOAD, RSP_MISS, RESULT_ERROR);
      l2_faults++;
      if (l2_error_armed) fail("the walk never read the anchor that carries the error");
      expect_access(1, page, TYPE_LOAD, RSP_MISS, RESULT_HIT);

      page = roomy_page(12'h046);
      void'(map_page(cfg_a, page));
      image_changed();
      l2_error_armed = 1;
      l2_error_address = entry_of(cfg_a, page);
      l2_error_cmd = L2_READ;
      expect_access(1, page, TYPE_FETCH, RSP_MISS, RESULT_ERROR);
      l2_faults++;
      if (l2_error_armed) fail("the walk never read the entry that carries the error");
      expect_access(0, page, TYPE_FETCH, RSP_MISS, RESULT_HIT);

      page = roomy_page(12'h046);
      void'(map_page(cfg_a, page, 3'b000, 0, 0));
      image_changed();
      l2_error_armed = 1;
      l2_error_address = entry_of(cfg_a, page);
      l2_error_cmd = L2_SET_BITS;
      expect_access(0, page, TYPE_STORE, RSP_MISS, RESULT_ERROR);
      l2_faults++;
      if (l2_error_armed) fail("the walk never set bits on the entry that carries the error");
      expect_access(1, page, TYPE_STORE, RSP_MISS, RESULT_HIT);
      l2_defaults();

      // counters through the ring, then clear
      wait_counter(REG_PAGE_FAULTS, faults);
      wait_counter(REG_CHAIN_LIMITS, chains);
      wait_counter(REG_L2_ERRORS, l2_faults);
      wait_counter(REG_PARITY_ERRORS, 0);
      write_control(1, 1, 0, 1);
      wait_counter(REG_PAGE_FAULTS, 0);
      wait_counter(REG_CHAIN_LIMITS, 0);
      wait_counter(REG_L2_ERRORS, 0);
      for (int i = 0; i < 20; i++) begin
        ring_read(REG_CONTROL, data);
        if (!data[CONTROL_COUNTER_CLEAR]) break;
      end
      if (data[CONTROL_COUNTER_CLEAR]) fail("counter clear bit never read back 0");
      if (data[1:0] != 2'b11) fail("control enables changed by a counter clear");
      page = roomy_page(12'h047);
      image_changed();
      expect_access(0, page, TYPE_LOAD, RSP_MISS, RESULT_PAGE_FAULT);
      wait_counter(REG_PAGE_FAULTS, 1);

      // a core reset clears the counters
      expect_access(1, page, TYPE_LOAD, RSP_MISS, RESULT_PAGE_FAULT);
      wait_counter(REG_PAGE_FAULTS, 2);
      core_reset(6);
      wait_counter(REG_PAGE_FAULTS, 0);
      wait_config_loaded();
      expect_access(0, page, TYPE_FETCH, RSP_MISS, RESULT_PAGE_FAULT);
      wait_counter(REG_PAGE_FAULTS, 1);
    endtask

    // purges

    static task automatic purge_in_flight(int page, int lead);
      int start;
      set_pools({page}, {page});
      random_types = 4'b0111;
      random_mode[0] = 1;
      random_mode[1] = 1;
      cycles(lead);
      l2_hold = 1;
      start = purges_acked;
      purge(PURGE_PAGE, page, 12'h0, 0);
      while (purges_acked == start) @(posedge clk);
      cycles(30);
      random_mode[0] = 0;
      random_mode[1] = 0;
      cycles(10);
      forbid_hit_page = -1;
      l2_hold = 0;
      wait_quiet();
    endtask

    // the anchor beat of a walk arrives around the acceptance of a purge
    // (offset cycles after the purge is offered, or before it when negative)
    static task automatic purge_stale_walk(int offset);
      logic [19:0] anchor;
      int p;
      int q;
      entry_t moved;
      logic [23:0] i9;
      logic [23:0] i11;
      lookup_request r;
      int accepted;
      int acked;

      anchor = free_anchor(cfg_a);
      p = anchor_page(cfg_a, 12'h05a, anchor);
      q = anchor_page(cfg_a, 12'h05a, anchor);
      i9 = map_page(cfg_a, q);
      void'(map_page(cfg_a, p));
      image_changed();
      purge(PURGE_ALL);

      l2_hold_armed = 1;
      l2_hold_any = 0;
      l2_hold_address = anchor_line_address(cfg_a, anchor);
      r = make_request(0, p, TYPE_LOAD, 1, RSP_MISS, RESULT_HIT);
      issue(r);
      while (!l2_holding) @(posedge clk);

      moved = new_entry(page_tag[p], 3'b000, 1, 1);
      moved.next = i9;
      moved.last = 1'b0;
      i11 = free_index(cfg_a);
      mem.write_entry(cfg_a, i11, moved);
      mem.set_anchor(cfg_a, anchor, 1'b1, i11);
      image_changed();

      accepted = purges_accepted;
      acked = purges_acked;
      if (offset < 0) begin
        l2_holding = 0;
        cycles(-offset);
      end
      purge(PURGE_PAGE, p, 12'h0, 0);
      if (offset >= 0) begin
        cycles(offset);
        l2_holding = 0;
      end
      wait_request(r);
      while (purges_acked == acked) @(posedge clk);
      if (offset >= 0 && r.response_tr != moved.tr)
        fail($sformatf("page moved before a purge translates to rpn %h, the table now gives %h", r.response_tr.rpn, moved.tr.rpn));
      access(1, p, TYPE_LOAD, -1, RESULT_HIT, r);
      if (r.response_tr != moved.tr)
        fail($sformatf("after the purge the moved page translates to rpn %h, the table gives %h", r.response_tr.rpn, moved.tr.rpn));
      expect_access(0, q, TYPE_LOAD, RSP_MISS, RESULT_HIT);
    endtask

    static task automatic purge_storm_walk();
      int x;
      int accepted;
      lookup_request r;
      purge_t unrelated;
      x = roomy_page(12'h05b);
      void'(map_page(cfg_a, x));
      image_changed();
      purge_storm_list.delete();
      for (int i = 0; i < 16; i++) begin
        unrelated.kind = PURGE_PAGE;
        unrelated.asid = 12'h5ff;
        unrelated.vpn = {rand32()[19:0], rand32()};
        purge_storm_list.push_back(unrelated);
      end
      l2_latency_min = 4;
      l2_latency_max = 8;
      purge_storm = 1;
      cycles(30);
      accepted = purges_accepted;
      r = make_request(1, x, TYPE_LOAD, 1, RSP_MISS, RESULT_HIT);
      issue(r);
      wait_request(r, 6000);
      if (purges_accepted - accepted < 2) fail($sformatf("only %0d purges were accepted while the miss waited", purges_accepted - accepted));
      purge_storm = 0;
      while (purge_offering || purge_outstanding) @(posedge clk);
      l2_defaults();
    endtask

    static task automatic purge_all_pending(int pages [$]);
      int w;
      lookup_request r;
      logic [31:0] data;
      w = roomy_page(12'h05c);
      void'(map_page(cfg_a, w));
      image_changed();
      install(pages);

      l2_hold_armed = 1;
      l2_hold_any = 1;
      r = make_request(0, w, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
      issue(r);
      while (!l2_holding) @(posedge clk);
      write_control(1, 1, 1, 0);
      write_control(1, 1, 0, 0);
      ring_read(REG_STATUS, data);
      if (!data[STATUS_BUSY]) fail("status busy reads 0 while a configuration word waits for the walker");
      ring_read(REG_CONTROL, data);
      if (!data[CONTROL_PURGE_ALL]) fail("purge-all reads 0 before the core domain has done it");
      l2_holding = 0;
      wait_request(r);
      wait_config_loaded();
      for (int i = 0; i < 20; i++) begin
        ring_read(REG_CONTROL, data);
        if (!data[CONTROL_PURGE_ALL]) break;
      end
      if (data[CONTROL_PURGE_ALL]) fail("purge-all bit never read back 0");
      purge_finished(1);
      foreach (pages[i]) expect_access(i % 2, pages[i], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(0, w, TYPE_LOAD, RSP_MISS, RESULT_HIT);

      // the purge-all comes second, while a plain word waits
      w = roomy_page(12'h05c);
      void'(map_page(cfg_a, w));
      image_changed();
      l2_hold_armed = 1;
      l2_hold_any = 1;
      r = make_request(1, w, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
      issue(r);
      while (!l2_holding) @(posedge clk);
      write_control(1, 1, 0, 0);
      write_control(1, 1, 1, 0);
      ring_read(REG_STATUS, data);
      if (!data[STATUS_BUSY]) fail("status busy reads 0 while a configuration word waits for the walker");
      l2_holding = 0;
      wait_request(r);
      wait_config_loaded();
      for (int i = 0; i < 20; i++) begin
        ring_read(REG_CONTROL, data);
        if (!data[CONTROL_PURGE_ALL]) break;
      end
      if (data[CONTROL_PURGE_ALL]) fail("purge-all bit never read back 0");
      purge_finished(1);
      foreach (pages[i]) expect_access(1 - i % 2, pages[i], TYPE_FETCH, RSP_MISS, RESULT_HIT);
      expect_access(0, w, TYPE_LOAD, RSP_MISS, RESULT_HIT);
    endtask

    // the page at the head of its chain moves to a new entry, which takes its
    // place in the chain
    static function automatic entry_t move_head(config_t cfg, int p);
      entry_t old;
      entry_t moved;
      logic [19:0] anchor;
      logic [31:0] word;
      logic [23:0] index;
      anchor = anchor_index(cfg, page_tag[p]);
      word = mem.get_anchor(cfg, anchor);
      old = mem.read_entry(cfg, word[23:0]);
      if (old.tag != page_tag[p]) fail("the page to move is not at the head of its chain");
      moved = new_entry(page_tag[p], 3'b000, 1, 1);
      moved.next = old.next;
      moved.last = old.last;
      index = free_index(cfg);
      mem.write_entry(cfg, index, moved);
      mem.set_anchor(cfg, anchor, 1'b1, index);
      return moved;
    endfunction

    // a page moves to a new entry and is purged (the page alone, or all) at
    // each point of its walk
    static task automatic purge_during_walk();
      int p;
      int offset;
      int from;
      entry_t moved;
      lookup_request r;
      logic [40:0] expected [$];
      l2_ready_percent = 100;
      l2_latency_min = 2;
      l2_latency_max = 2;
      for (int step = 0; step < 48; step++) begin
        offset = step / 2;
        p = roomy_page(12'h05d);
        void'(map_page(cfg_a, p, 3'b000, offset % 3 == 0, 1));
        image_changed();
        from = l2_log.size();
        r = make_request(offset % 2, p, TYPE_LOAD, 0, RSP_MISS, -1);
        issue(r);
        while (!r.responded) @(posedge clk);
        cycles(offset);
        moved = move_head(cfg_a, p);
        image_changed();
        purge(step % 2 == 0 ? PURGE_PAGE : PURGE_ALL, p);
        wait_request(r);
        access(1 - offset % 2, p, TYPE_LOAD, -1, RESULT_HIT, r);
        if (r.response_tr != moved.tr)
          fail($sformatf("page moved and purged during its walk translates to rpn %h, the table gives %h", r.response_tr.rpn, moved.tr.rpn));

        // after the start cycle only the repeat (or the next walk) sends, from the anchor
        while (from < l2_log.size() && l2_log[from].edge_number < purge_accept_edge + 2) from++;
        expected = {read_of(anchor_line_of(cfg_a, p)), read_of(entry_of(cfg_a, p))};
        expect_l2(from, expected, $sformatf("walk with a purge %0d cycles after its miss", offset));
      end
      l2_defaults();
    endtask

    static task automatic test_purges();
      int pages [$];
      purge_t request;

      start_run();
      for (int a = 0; a < 3; a++) begin
        for (int i = 0; i < 16; i++) begin
          pages.push_back(roomy_page(12'(12'h050 + a)));
          void'(map_page(cfg_a, pages[$]));
        end
      end
      image_changed();
      install(pages);

      purge(PURGE_PAGE, pages[0]);
      expect_access(0, pages[0], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(1, pages[1], TYPE_LOAD, RSP_HIT, RESULT_HIT);

      purge(PURGE_ASID, -1, 12'h051);
      for (int i = 0; i < 4; i++) expect_access(i % 2, pages[16 + i], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      for (int i = 0; i < 4; i++) expect_access(i % 2, pages[32 + i], TYPE_LOAD, RSP_HIT, RESULT_HIT);

      purge(PURGE_ALL);
      for (int i = 0; i < 4; i++) expect_access(i % 2, pages[16 * (i % 3) + i + 4], TYPE_LOAD, RSP_MISS, RESULT_HIT);
      install(pages);
      purge(PURGE_RESERVED);
      for (int i = 0; i < 4; i++) expect_access(i % 2, pages[16 * (i % 3) + i + 8], TYPE_FETCH, RSP_MISS, RESULT_HIT);
      install(pages);

      // purges while both ports run
      set_pools(pages, pages);
      random_types = 4'b0111;
      random_mode[0] = 1;
      random_mode[1] = 1;
      for (int i = 0; i < 8; i++) begin
        request.kind = 2'(rand_below(4));
        purge(request.kind, pages[rand_below(pages.size())], 12'(12'h050 + rand_below(3)));
        cycles(40);
      end
      random_mode[0] = 0;
      random_mode[1] = 0;
      wait_quiet();

      // lookups in every cycle around a page purge
      for (int lead = 3; lead < 12; lead += 4) begin
        expect_access(0, pages[32 + lead], TYPE_LOAD, -1, RESULT_HIT);
        forbid_after_ack = pages[32 + lead];
        purge_in_flight(pages[32 + lead], lead);
        forbid_after_ack = -1;
      end

      for (int offset = -3; offset <= 4; offset++) purge_stale_walk(offset);
      purge_during_walk();
      purge_storm_walk();
      purge_all_pending(pages[0:11]);
    endtask

    // table switches through the ring

    static task automatic expect_translation(int port, int page, config_t cfg);
      lookup_request r;
      translation_t expected;
      expected = table_translation(cfg, page);
      access(port, page, TYPE_LOAD, -1, RESULT_HIT, r);
      if (r.response_tr != expected)
        fail($sformatf("page %0d translates to rpn %h, the table at %h gives %h", page, r.response_tr.rpn, cfg.inv_base, expected.rpn));
    endtask

    static task automatic switch_tables(config_t cfg);
      ring_write(REG_ANCHOR_BASE, cfg.anchor_base);
      cycles(rand_below(40));
      ring_write(REG_ANCHOR_SIZE, 32'(cfg.anchor_size));
      ring_write(REG_INV_BASE, cfg.inv_base);
      cycles(rand_below(40));
      ring_write(REG_INV_SIZE, 32'(cfg.inv_size));
    endtask

    static task automatic test_tables();
      int pages [$];
      int busy [$];

      start_run();
      for (int i = 0; i < 48; i++) begin
        pages.push_back(roomy_page(12'(12'h061 + i % 3)));
        void'(map_page(cfg_a, pages[$]));
        void'(map_page(cfg_b, pages[$]));
      end
      image_changed();
      install(pages[0:15]);

      for (int round = 0; round < 2; round++) begin
        busy = pages[16:47];
        set_pools(busy, busy);
        random_types = 4'b0111;
        l2_latency_min = 2;
        l2_latency_max = 10;
        random_mode[0] = 1;
        random_mode[1] = 1;
        cycles(100);
        switch_tables(round == 0 ? cfg_b : cfg_a);
        cycles(200);
        write_control(1, 1);
        cycles(300);
        wait_config_loaded();
        cycles(100);
        random_mode[0] = 0;
        random_mode[1] = 0;
        wait_quiet();
        purge(PURGE_ALL);
        for (int i = 0; i < 8; i++) expect_translation(i % 2, pages[i * 5], round == 0 ? cfg_b : cfg_a);
        l2_defaults();
      end

      // register writes without a control write change nothing
      switch_tables(cfg_b);
      purge(PURGE_ALL);
      for (int i = 0; i < 6; i++) expect_translation(i % 2, pages[i * 7], cfg_a);
      write_control(1, 1);
      wait_config_loaded();
      purge(PURGE_ALL);
      for (int i = 0; i < 6; i++) expect_translation(i % 2, pages[i * 7 + 1], cfg_b);
    endtask

    // core domain reset

    static task automatic test_core_reset();
      int pages [$];
      int fresh [$];
      int x;
      lookup_request r;
      lookup_request list [$];
      logic [31:0] data;
      int frame;
      ring_result_t result;
      config_t target;
      int start;
      logic [31:0] held;

      start_run();
      for (int i = 0; i < 64; i++) begin
        pages.push_back(roomy_page(12'(12'h071 + i % 2)));
        void'(map_page(cfg_a, pages[$]));
        void'(map_page(cfg_b, pages[$]));
      end
      for (int i = 0; i < 24; i++) begin
        fresh.push_back(roomy_page(12'h073));
        void'(map_page(cfg_a, fresh[$]));
        void'(map_page(cfg_b, fresh[$]));
      end
      image_changed();
      install(pages[0:31]);

      // long reset in mid traffic, with the status read during it
      set_pools(pages, pages);
      random_types = 4'b0111;
      random_mode[0] = 1;
      random_mode[1] = 1;
      cycles(200);
      purge(PURGE_ASID, -1, 12'h071, 0);
      cycles(5);
      fork
        core_reset(150);
      join_none
      cycles(20);
      ring_read(REG_STATUS, data);
      if (!data[STATUS_CORE_RESET]) fail("status does not show the core domain in reset");
      while (rst_n !== 1'b1) @(posedge clk);
      purge(PURGE_PAGE, pages[3], 12'h0, 0);
      cycles(1500);
      random_mode[0] = 0;
      random_mode[1] = 0;
      wait_quiet();
      ring_read(REG_STATUS, data);
      if (data[STATUS_CORE_RESET]) fail("status shows the core domain in reset after it ended");

      // reset with an l2 read outstanding
      for (int i = 0; i < 2; i++) begin
        x = fresh[i];
        if (i == 0) begin
          l2_hold_armed = 1;
          l2_hold_any = 1;
        end else begin
          l2_latency_min = 40;
          l2_latency_max = 40;
        end
        r = make_request(i, x, TYPE_LOAD, 0, RSP_MISS, -1);
        issue(r);
        while (!l2_busy) @(posedge clk);
        cycles(2);
        core_reset(6);
        cycles(3);
        if (l2_busy || l2_holding) fail("the l2 model still owes a response after l2_cancel");
        l2_defaults();
        expect_translation(1 - i, x, cfg_a);
      end

      // short reset in mid traffic, then misses must finish
      random_mode[0] = 1;
      random_mode[1] = 1;
      cycles(150);
      core_reset(4);
      cycles(10);
      random_mode[0] = 0;
      random_mode[1] = 0;
      list.delete();
      for (int i = 2; i < 6; i++) begin
        list.push_back(make_request(i % 2, fresh[i], TYPE_LOAD, 1, -1, RESULT_HIT));
        issue(list[$]);
      end
      foreach (list[i]) wait_request(list[i], 4000);
      wait_quiet();

      // reset at several points of a configuration transfer
      for (int k = 0; k < 8; k++) begin
        target = (k % 2 == 0) ? cfg_b : cfg_a;
        switch_tables(target);
        if (k % 4 >= 2) write_control(1, 1);
        ring_push_frame(make_frame(8'd0, 1'b1, REG_CONTROL, 32'h3), frame);
        ring_push_idle(1);
        while (!(ring_results.exists(frame) && ring_results[frame].ended)) @(posedge clk);
        cycles(k * 3);
        core_reset(5);
        cycles(4);
        for (int i = 0; i < 3; i++) expect_translation(i % 2, fresh[6 + k * 2 + i % 2], target);
      end
      wait_quiet();

      // reset with a purge outstanding, then a purge in the first cycle after it
      install(pages[0:7]);
      start = purges_accepted;
      purge(PURGE_ASID, -1, 12'h072, 0);
      while (purges_accepted == start) @(posedge clk);
      cycles(10);
      purge(PURGE_PAGE, pages[1], 12'h0, 0);
      core_reset(5);
      while (purge_queue.size() > 0 || purge_offering || purge_outstanding) @(posedge clk);
      if (purges_accepted - start != 2) fail("purges lost around the core reset");

      // a counter keeps its last snapshot through a core reset, for resets spread
      // over the snapshot transfer, and reads 0 after it
      for (int k = 0; k < 8; k++) begin
        x = anchor_page(cfg_live[$], 12'h074, free_anchor(cfg_live[$]));
        image_changed();
        ring_read(REG_PAGE_FAULTS, data);
        expect_access(k % 2, x, TYPE_LOAD, RSP_MISS, RESULT_PAGE_FAULT);
        wait_counter(REG_PAGE_FAULTS, int'(data[15:0]) + 1);
        cycles(k * 4);
        fork
          core_reset(300);
        join_none
        cycles(40);
        ring_read(REG_PAGE_FAULTS, held);
        if (rst_n !== 1'b0) fail("the counter read outlasted the core reset");
        if (held[15:0] != data[15:0] + 16'd1)
          fail($sformatf("page fault counter reads %0d during a core reset, its last snapshot was %0d", held[15:0], data[15:0] + 16'd1));
        while (rst_n !== 1'b1) @(posedge clk);
        wait_counter(REG_PAGE_FAULTS, 0);
      end
    endtask

    // ring domain reset

    static task automatic ring_push_symbol(bit valid, bit start, logic [7:0] data, int frame);
      ring_symbol_t symbol;
      symbol.valid = valid;
      symbol.start = start;
      symbol.data = data;
      symbol.frame = frame;
      ring_tx.push_back(symbol);
    endtask

    // releases the ring reset and starts a frame in the first cycle the node can take it
    static task automatic ring_reset_then_read_id(int length);
      int frame;
      ring_result_t result;
      @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b0;
      repeat (length) @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b1;
      repeat (2) @(posedge ring_clk);
      ring_push_frame(make_frame(8'd0, 1'b0, REG_ID, 32'h0), frame);
      ring_push_idle(1);
      ring_wait(frame, result);
      if (!result.complete) fail("a frame starting in the first cycle after the ring reset was lost");
      else if (frame_data(result.out) != ID_VALUE) fail($sformatf("id reads %h right after the ring reset", frame_data(result.out)));
    endtask

    static task automatic test_ring_reset();
      int pages [$];
      int fresh [$];
      lookup_request list [$];
      int frame;
      int start;
      config_t target;

      start_run();
      for (int i = 0; i < 32; i++) begin
        pages.push_back(roomy_page(12'h081));
        void'(map_page(cfg_a, pages[$]));
        void'(map_page(cfg_b, pages[$]));
      end
      for (int i = 0; i < 16; i++) begin
        fresh.push_back(roomy_page(12'h082));
        void'(map_page(cfg_a, fresh[$]));
        void'(map_page(cfg_b, fresh[$]));
      end
      image_changed();
      install(pages);

      // cut a write frame after byte 2, with lookups and a purge going on
      set_pools(pages[0:29], pages[0:29]);
      random_types = 4'b0111;
      random_expect = RSP_HIT;
      random_mode[0] = 1;
      random_mode[1] = 1;
      ring_push_frame(make_frame(8'd0, 1'b1, REG_CHAIN_LIMIT, 32'd3), frame);
      for (int i = 0; i < 6; i++) ring_push_symbol(1, 0, rand32()[7:0], -1);
      while (ring_tx.size() > 10) @(posedge ring_clk);
      fork
        ring_reset(3);
      join_none
      ring_cycles(1);
      start = purges_acked;
      purge(PURGE_PAGE, pages[30], 12'h0, 0);
      while (ring_tx.size() > 0) @(posedge ring_clk);
      ring_cycles(4);
      random_mode[0] = 0;
      random_mode[1] = 0;
      random_expect = -1;
      while (purges_acked == start) @(posedge clk);
      ring_expect(REG_CHAIN_LIMIT, 32'd8);
      ring_expect(REG_CONTROL, 32'd0);
      ring_expect(REG_ANCHOR_BASE, 32'd0);
      ring_cycles(40);
      wait_config_loaded();

      // the walker stays disabled until the control register is written
      for (int i = 0; i < 2; i++) begin
        list.push_back(make_request(i, fresh[i], TYPE_LOAD, 1, RSP_MISS, RESULT_HIT));
        issue(list[$]);
      end
      cycles(600);
      foreach (list[i]) if (list[i].finished) fail("a miss finished while the walker was disabled by the ring reset");
      write_config(cfg_a);
      wait_all(list);
      expect_access(0, pages[0], TYPE_LOAD, RSP_HIT, RESULT_HIT);

      // ring reset at several points of a configuration transfer
      for (int k = 0; k < 4; k++) begin
        target = (k % 2 == 0) ? cfg_b : cfg_a;
        switch_tables(target);
        ring_push_frame(make_frame(8'd0, 1'b1, REG_CONTROL, 32'h3), frame);
        ring_push_idle(1);
        while (!(ring_results.exists(frame) && ring_results[frame].ended)) @(posedge ring_clk);
        ring_cycles(k);
        ring_reset_then_read_id(2 + k);
        ring_expect(REG_INV_BASE, 32'd0);
        ring_cycles(40);
        wait_config_loaded();
        write_config(target);
        wait_config_loaded();
        purge(PURGE_ALL);
        expect_translation(k % 2, fresh[2 + k * 2], target);
        expect_translation(1 - k % 2, pages[k], target);
      end
    endtask

    // ring protocol

    static task automatic test_ring();
      ring_result_t result;
      logic [31:0] data;
      frame_t f;
      int frame;
      int first;
      int page;

      start_run();
      ring_expect(REG_ID, ID_VALUE);
      ring_expect(REG_ANCHOR_BASE, cfg_a.anchor_base);
      ring_expect(REG_ANCHOR_SIZE, 32'(cfg_a.anchor_size));
      ring_expect(REG_INV_BASE, cfg_a.inv_base);
      ring_expect(REG_INV_SIZE, 32'(cfg_a.inv_size));
      ring_expect(REG_CHAIN_LIMIT, 32'd8);
      ring_expect(REG_CONTROL, 32'h3);
      ring_expect(REG_STATUS, 32'h0);
      ring_expect(REG_PARITY_ERRORS, 32'h0);
      ring_expect(REG_L2_ERRORS, 32'h0);
      ring_expect(REG_CHAIN_LIMITS, 32'h0);
      ring_expect(REG_PAGE_FAULTS, 32'h0);

      // unknown and read-only registers
      ring_expect(6'h0c, 32'h0);
      ring_expect(6'h3f, 32'h0);
      ring_write(6'h20, 32'hdead_beef);
      ring_expect(6'h20, 32'h0);
      ring_write(REG_ID, 32'h0);
      ring_expect(REG_ID, ID_VALUE);
      ring_write(REG_PAGE_FAULTS, 32'h1234);
      ring_expect(REG_PAGE_FAULTS, 32'h0);

      // read-write registers keep their fields, other bits read 0
      ring_write(REG_CHAIN_LIMIT, 32'hffff_ffa5);
      ring_expect(REG_CHAIN_LIMIT, 32'h0000_00a5);
      ring_write(REG_ANCHOR_BASE, 32'h5a5a_1234);
      ring_expect(REG_ANCHOR_BASE, 32'h5a5a_1234);
      ring_write(REG_INV_BASE, 32'ha5a5_edcb);
      ring_expect(REG_INV_BASE, 32'ha5a5_edcb);
      ring_write(REG_ANCHOR_SIZE, 32'hffff_fff3);
      ring_expect(REG_ANCHOR_SIZE, 32'h0000_0013);
      ring_write(REG_INV_SIZE, 32'h8000_0035);
      ring_expect(REG_INV_SIZE, 32'h0000_0015);
      ring_write(REG_ANCHOR_BASE, cfg_a.anchor_base);
      ring_write(REG_INV_BASE, cfg_a.inv_base);
      ring_write(REG_ANCHOR_SIZE, 32'(cfg_a.anchor_size));
      ring_write(REG_INV_SIZE, 32'(cfg_a.inv_size));
      ring_write(REG_CHAIN_LIMIT, 32'd8);

      // frames for other nodes pass with the hop count decremented
      ring_transfer(8'd1, 1'b1, REG_CHAIN_LIMIT, 32'd5, result);
      if (result.addressed) fail("a frame with hop count 1 was taken as addressed");
      ring_transfer(8'd7, 1'b0, REG_ID, 32'h1122_3344, result);
      ring_expect(REG_CHAIN_LIMIT, 32'd8);

      // a bad check byte, an idle cycle and a new start inside a frame have no effect
      f = make_frame(8'd0, 1'b1, REG_CHAIN_LIMIT, 32'd6);
      f[6] = f[6] ^ 8'h10;
      ring_push_frame(f, frame);
      ring_push_idle(1);
      ring_wait(frame, result);
      if (result.good) fail("the node took a bad check byte as good");
      f = make_frame(8'd0, 1'b0, REG_ID, 32'h0);
      f[6] = f[6] ^ 8'h01;
      ring_push_frame(f, frame);
      ring_push_idle(1);
      ring_wait(frame, result);
      ring_expect(REG_CHAIN_LIMIT, 32'd8);

      f = make_frame(8'd0, 1'b1, REG_CHAIN_LIMIT, 32'd7);
      frame = ring_frame_count++;
      for (int i = 0; i < 4; i++) ring_push_symbol(1, i == 0, f[i], frame);
      ring_push_symbol(0, 0, 8'h00, -1);
      for (int i = 4; i < 7; i++) ring_push_symbol(1, 0, f[i], frame);
      ring_push_idle(2);
      ring_wait(frame, result);
      ring_expect(REG_CHAIN_LIMIT, 32'd8);

      f = make_frame(8'd0, 1'b1, REG_CHAIN_LIMIT, 32'd7);
      frame = ring_frame_count++;
      for (int i = 0; i < 3; i++) ring_push_symbol(1, i == 0, f[i], frame);
      ring_push_frame(make_frame(8'd0, 1'b1, REG_CHAIN_LIMIT, 32'd9), frame);
      ring_push_idle(1);
      ring_wait(frame, result);
      ring_expect(REG_CHAIN_LIMIT, 32'd9);

      // frames back to back
      ring_push_frame(make_frame(8'd0, 1'b1, REG_ANCHOR_SIZE, 32'd7), first);
      ring_push_frame(make_frame(8'd0, 1'b0, REG_ANCHOR_SIZE, 32'd0), frame);
      ring_push_frame(make_frame(8'd3, 1'b0, REG_ANCHOR_SIZE, 32'd0), frame);
      ring_push_idle(1);
      ring_wait(frame, result);
      ring_expect(REG_ANCHOR_SIZE, 32'd7);
      ring_write(REG_ANCHOR_SIZE, 32'(cfg_a.anchor_size));
      ring_write(REG_CHAIN_LIMIT, 32'd8);
      write_control(1, 1);
      wait_config_loaded();

      // the ring answers while the core domain is in reset
      fork
        core_reset(200);
      join_none
      cycles(10);
      ring_expect(REG_ID, ID_VALUE);
      ring_read(REG_STATUS, data);
      if (!data[STATUS_CORE_RESET]) fail("status does not show the core domain in reset");
      while (rst_n !== 1'b1) @(posedge clk);
      cycles(10);
      wait_config_loaded();
      expect_access(0, roomy_page(12'h091), TYPE_LOAD, RSP_MISS, RESULT_PAGE_FAULT);
      page = roomy_page(12'h091);
      void'(map_page(cfg_a, page));
      image_changed();
      expect_access(1, page, TYPE_LOAD, RSP_MISS, RESULT_HIT);
      expect_access(0, page, TYPE_FETCH, RSP_HIT, RESULT_HIT);
    endtask

    // parity errors in the way and chain-head SRAMs

    static function automatic int page_in_bank_and_anchor(config_t cfg, logic [11:0] asid, int bank, logic [19:0] anchor);
      logic [63:0] tag;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        tag = tag_for_anchor(cfg, asid, anchor);
        if (lookup_bank(tag) == bank[0]) return add_page(tag);
      end
      fail("no page for that bank and anchor");
      return 0;
    endfunction

    // a tag in the same lookup set: equal changes in two slices keep the hash
    static function automatic int page_in_set(int p, int n);
      logic [63:0] tag;
      tag = page_tag[p];
      for (int attempt = 0; attempt < 100; attempt++) begin
        tag[12 + n] = ~tag[12 + n];
        tag[21 + n] = ~tag[21 + n];
        n = n + 1;
        if (!page_of_tag.exists(tag)) return add_page(tag);
      end
      fail("no page in that set");
      return 0;
    endfunction

    static task automatic test_parity();
      int way_flip;
      int chain_flip;
      logic [19:0] anchor;
      int a0;
      int a1;
      int b;
      int set_pages [4];
      int from;
      lookup_request r;
      int pages [$];

      way_flip = 0;
      chain_flip = 0;
      void'($value$plusargs("way_sram_flip=%d", way_flip));
      void'($value$plusargs("chain_sram_flip=%d", chain_flip));
      if (way_flip != 1 || chain_flip != 1) fail("the parity test runs with +way_sram_flip=1 +chain_sram_flip=1");
      start_run();

      anchor = free_anchor(cfg_a);
      a0 = page_in_bank_and_anchor(cfg_a, 12'h0a1, 0, anchor);
      b = page_in_bank_and_anchor(cfg_a, 12'h0a1, 1, anchor);
      do a1 = new_page(12'h0a2, 1); while (lookup_set(page_tag[a1]) == lookup_set(page_tag[b]));
      void'(map_page(cfg_a, a0));
      void'(map_page(cfg_a, b));
      void'(map_page(cfg_a, a1));
      image_changed();

      // first install in each bank lands in way 0 and is stored corrupted
      from = l2_log.size();
      access(0, a0, TYPE_LOAD, RSP_MISS, RESULT_HIT, r);
      if (r.attempts != 2) fail($sformatf("page installed into a corrupted way took %0d replays, expected a second walk", r.attempts));
      if (l2_reads_of(anchor_line_address(cfg_a, anchor), from) != 2)
        fail($sformatf("second walk after a corrupted chain-head word:%s", l2_text(from)));
      access(1, a1, TYPE_LOAD, RSP_MISS, RESULT_HIT, r);
      if (r.attempts != 2) fail($sformatf("page installed into a corrupted way took %0d replays, expected a second walk", r.attempts));
      from = l2_log.size();
      expect_access(0, b, TYPE_LOAD, RSP_MISS, RESULT_HIT);
      if (l2_reads_of(anchor_line_address(cfg_a, anchor), from) != 0)
        fail($sformatf("walk after the chain-head word was refilled:%s", l2_text(from)));
      expect_access(1, a0, TYPE_LOAD, RSP_HIT, RESULT_HIT);
      expect_access(0, a1, TYPE_LOAD, RSP_HIT, RESULT_HIT);

      // four pages in one set fill ways 1 to 3 for the first time
      do set_pages[0] = roomy_page(12'h0a3, 0); while (lookup_set(page_tag[set_pages[0]]) == lookup_set(page_tag[a0]));
      for (int i = 1; i < 4; i++) set_pages[i] = page_in_set(set_pages[0], 4 * i);
      for (int i = 0; i < 4; i++) begin
        if (lookup_hash(page_tag[set_pages[i]]) != lookup_hash(page_tag[set_pages[0]])) fail("set construction broke");
        void'(map_page(cfg_a, set_pages[i]));
      end
      image_changed();
      for (int i = 0; i < 4; i++) begin
        access(i % 2, set_pages[i], TYPE_LOAD, RSP_MISS, RESULT_HIT, r);
        if (r.attempts != ((i == 0) ? 1 : 2))
          fail($sformatf("install %0d of a set took %0d replays", i, r.attempts));
      end
      for (int i = 0; i < 4; i++) expect_access(1 - i % 2, set_pages[i], TYPE_FETCH, RSP_HIT, RESULT_HIT);
      wait_counter_at_least(REG_PARITY_ERRORS, 6);

      // traffic over many sets, every hit checked against the table
      for (int i = 0; i < 48; i++) begin
        pages.push_back(roomy_page(12'h0a4));
        void'(map_page(cfg_a, pages[$]));
      end
      image_changed();
      set_pools(pages, pages);
      random_types = 4'b0111;
      random_mode[0] = 1;
      random_mode[1] = 1;
      cycles(3000);
      purge(PURGE_ALL);
      cycles(1000);
      random_mode[0] = 0;
      random_mode[1] = 0;
      wait_quiet();
      wait_counter_at_least(REG_PARITY_ERRORS, 6);
      write_control(1, 1, 0, 1);
      wait_counter(REG_PARITY_ERRORS, 0);
    endtask

    // set tests against the shadow

    // a page of one bank and lookup set whose anchor has no chain yet
    static function automatic int page_at(config_t cfg, logic [11:0] asid, int bank, int set);
      logic [63:0] tag;
      logic [8:0]  target;
      logic [31:0] word;
      target = {set[7:0], bank[0]};
      for (int attempt = 0; attempt < 1000; attempt++) begin
        tag = {asid, rand32()[19:0], rand32()};
        tag[8:0] = tag[8:0] ^ lookup_hash(tag) ^ target;
        if (page_of_tag.exists(tag)) continue;
        word = mem.get_anchor(cfg, anchor_index(cfg, tag));
        if (word[31]) continue;
        return add_page(tag);
      end
      fail("no page with a free anchor in that set");
      return 0;
    endfunction

    // a page walks exactly when it misses, and each walk reads its entry once
    static function automatic void check_outcome(lookup_request r, int walks, int from);
      int reads;
      reads = l2_reads_of(entry_of(cfg_live[$], r.page), from);
      if (r.attempts != walks)
        fail($sformatf("page %0d (bank %0d set %0d): %0d replays, the shadow of its set expects %0d",
                       r.page, lookup_bank(page_tag[r.page]), lookup_set(page_tag[r.page]), r.attempts, walks));
      if (reads != walks)
        fail($sformatf("page %0d (bank %0d set %0d): %0d reads of its entry, the shadow of its set expects %0d walks",
                       r.page, lookup_bank(page_tag[r.page]), lookup_set(page_tag[r.page]), reads, walks));
    endfunction

    static task automatic set_access(int port, int page, logic [1:0] kind);
      lookup_request r;
      int walks;
      int first;
      int from;
      first = shadow_lookup(page, kind, walks);
      from = l2_log.size();
      r = make_request(port, page, kind, 1, first, RESULT_HIT);
      issue(r);
      wait_request(r);
      check_outcome(r, walks, from);
    endtask

    // a miss on another set of the bank lands between the store and its walk, so
    // the walker must read the set itself rather than rely on the read register
    static task automatic store_beside(int page, int other_page);
      lookup_request store;
      lookup_request other;
      int walks;
      int first;
      int from;
      first = shadow_lookup(page, TYPE_STORE, walks);
      from = l2_log.size();
      store = make_request(IF_PORT, page, TYPE_STORE, 1, first, RESULT_HIT);
      other = make_request(OP_PORT, other_page, TYPE_LOAD, 0, RSP_MISS, RESULT_PAGE_FAULT);
      other.not_before = core_edge + 2;
      issue(store);
      issue(other);
      wait_request(store);
      wait_request(other);
      check_outcome(store, walks, from);
    endtask

    // every listed set runs the same steps (page slots), one lookup at a time per
    // set and at most eight misses in flight, so that no miss gets RETRY
    static task automatic run_set_steps(int sets [$], string steps);
      int cursor [512];
      bit busy [512];
      bit next_hits [512];
      int slot_of_step [32];
      int count;
      lookup_request slot [16];
      int slot_set [16];
      int slot_walks [16];
      int slot_from [16];
      int next_set;
      int misses;
      int idle_hits;
      int idle_misses;
      int remaining;
      int s;
      int p;
      int walks;
      int first;
      bit found;

      count = sets.size();
      for (int k = 0; k < steps.len(); k++) slot_of_step[k] = int'(steps[k]) - 48;
      idle_hits = 0;
      idle_misses = 0;
      for (int i = 0; i < count; i++) begin
        cursor[i] = 0;
        busy[i] = 0;
        next_hits[i] = shadow_hits(fill_pages[sets[i]][slot_of_step[0]]);
        if (next_hits[i]) idle_hits++;
        else idle_misses++;
      end
      for (int i = 0; i < 16; i++) slot[i] = null;
      next_set = 0;
      misses = 0;
      remaining = count * steps.len();
      while (remaining > 0) begin
        for (int i = 0; i < 16; i++) begin
          if (slot[i] != null && slot[i].finished) begin
            check_outcome(slot[i], slot_walks[i], slot_from[i]);
            if (slot_walks[i] > 0) misses--;
            s = slot_set[i];
            busy[s] = 0;
            if (cursor[s] < steps.len()) begin
              next_hits[s] = shadow_hits(fill_pages[sets[s]][slot_of_step[cursor[s]]]);
              if (next_hits[s]) idle_hits++;
              else idle_misses++;
            end
            slot[i] = null;
            remaining--;
          end
        end

        for (int i = 0; i < 16; i++) begin
          if (slot[i] != null) continue;
          if (idle_hits == 0 && (idle_misses == 0 || misses >= 8)) break;
          found = 0;
          for (int tries = 0; tries < count && !found; tries++) begin
            s = (next_set + tries) % count;
            if (busy[s] || cursor[s] >= steps.len()) continue;
            if (!next_hits[s] && misses >= 8) continue;
            found = 1;
            next_set = (s + 1) % count;
          end
          if (!found) begin
            fail("set steps: the idle counts disagree with the sets");
            break;
          end
          p = fill_pages[sets[s]][slot_of_step[cursor[s]]];
          if (next_hits[s]) idle_hits--;
          else idle_misses--;
          first = shadow_lookup(p, TYPE_LOAD, walks);
          if (walks > 0) misses++;
          cursor[s]++;
          busy[s] = 1;
          slot_set[i] = s;
          slot_walks[i] = walks;
          slot_from[i] = l2_log.size();
          slot[i] = make_request(i % 2, p, TYPE_LOAD, 1, first, RESULT_HIT);
          issue(slot[i]);
        end
        @(posedge clk);
      end
    endtask

    // a hit on way 0 and, gap cycles after it, a miss in the same set, one set at
    // a time, so that the walk reads the nru bits a fixed number of cycles after
    // the hit has marked them
    static task automatic timed_victims(int sets [$], int hit_slot, int miss_slot, int gap);
      lookup_request hit;
      lookup_request miss;
      int hit_first;
      int hit_walks;
      int miss_first;
      int miss_walks;
      int from;
      int timed;

      // counted ahead, because this simulator loses a local count kept across waits
      timed = 0;
      foreach (sets[i]) if (shadow_way(fill_pages[sets[i]][hit_slot]) == 0) timed++;
      note($sformatf("victims %0d cycles after a hit on way 0 in %0d sets", gap, timed));

      foreach (sets[i]) begin
        if (shadow_way(fill_pages[sets[i]][hit_slot]) != 0) continue;
        hit_first = shadow_lookup(fill_pages[sets[i]][hit_slot], TYPE_LOAD, hit_walks);
        miss_first = shadow_lookup(fill_pages[sets[i]][miss_slot], TYPE_LOAD, miss_walks);
        from = l2_log.size();
        hit = make_request(IF_PORT, fill_pages[sets[i]][hit_slot], TYPE_LOAD, 1, hit_first, RESULT_HIT);
        miss = make_request(IF_PORT, fill_pages[sets[i]][miss_slot], TYPE_LOAD, 1, miss_first, RESULT_HIT);
        issue_spaced(hit, miss, gap, $sformatf("set %0d: miss", sets[i]));
        wait_request(miss);
        check_outcome(hit, hit_walks, from);
        check_outcome(miss, miss_walks, from);
      end
    endtask

    // loads that miss once each and are not replayed, at most eight at a time,
    // so that no lookup reads back the word that the walk installs
    static task automatic install_unread(int pages [$]);
      lookup_request slot [8];
      int slot_from [8];
      int next;
      int done;
      int p;
      int reads;
      walk_result_t result;
      for (int i = 0; i < 8; i++) slot[i] = null;
      next = 0;
      done = 0;
      while (done < pages.size()) begin
        for (int i = 0; i < 8; i++) begin
          if (slot[i] != null && slot[i].finished) begin
            reads = l2_reads_of(entry_of(cfg_live[$], slot[i].page), slot_from[i]);
            if (slot[i].attempts != 0 || reads != 1)
              fail($sformatf("page %0d: %0d replays and %0d reads of its entry for one unreplayed miss", slot[i].page, slot[i].attempts, reads));
            slot[i] = null;
            done++;
          end
          if (slot[i] == null && next < pages.size()) begin
            p = pages[next];
            if (shadow_way(p) >= 0) fail($sformatf("page %0d is still in its set", p));
            result = walk(cfg_live[$], mem, page_tag[p]);
            shadow_install(p, result.entry.c);
            slot_from[i] = l2_log.size();
            slot[i] = make_request(i % 2, p, TYPE_LOAD, 0, RSP_MISS, RESULT_DONE);
            issue(slot[i]);
            next++;
          end
        end
        @(posedge clk);
      end
    endtask

    // the lookup that takes the parity error and a second lookup of the page on
    // the other port gap cycles later, one page at a time. The second selects
    // its valid bits after the clear and before the install, so it must miss
    // without a second parity error and join the same walk.
    static task automatic parity_pairs(int pages [$], int gap);
      lookup_request first_lookup;
      lookup_request second_lookup;
      int first_status;
      int walks;
      int second_walks;
      int from;

      foreach (pages[i]) begin
        first_status = shadow_lookup(pages[i], TYPE_LOAD, walks);
        void'(shadow_lookup(pages[i], TYPE_LOAD, second_walks));
        if (first_status != RSP_MISS || walks != 1 || second_walks != 0)
          fail($sformatf("page %0d: the shadow of its set expects no parity error", pages[i]));
        from = l2_log.size();
        first_lookup = make_request(IF_PORT, pages[i], TYPE_LOAD, 1, RSP_MISS, RESULT_HIT);
        second_lookup = make_request(OP_PORT, pages[i], TYPE_LOAD, 1, RSP_MISS, RESULT_HIT);
        issue_spaced(first_lookup, second_lookup, gap, $sformatf("page %0d: second lookup", pages[i]));
        wait_request(first_lookup);
        wait_request(second_lookup);
        check_outcome(first_lookup, 1, from);
        if (second_lookup.attempts != 1)
          fail($sformatf("page %0d: the lookup after the parity clear took %0d replays, expected 1", pages[i], second_lookup.attempts));
      end
    endtask

    // a corrupted word in way s % 4 of every set s of both banks. The page of
    // that way is purged and walked again while the macros corrupt their writes,
    // then looked up twice, and the other three ways after it.
    static task automatic parity_every_set(int flip_from, int flip_to);
      int unread [$];
      int way_sets [WAYS][$];
      string steps [WAYS];
      int b;
      int s;

      for (int bank = 0; bank < 2; bank++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (shadow_writes[bank][w] != flip_from - 1)
            fail($sformatf("way %0d of bank %0d is at write %0d before the corrupted ones, expected %0d",
                           w, bank, shadow_writes[bank][w], flip_from - 1));
        end
      end

      // one way of every set purged and written corrupted
      for (int e = 0; e < 512; e++) begin
        unread.push_back(fill_pages[e][e % WAYS]);
        way_sets[e % WAYS].push_back(e);
        purge(PURGE_PAGE, unread[$], 12'h0, 0);
        shadow_purge(unread[$]);
      end
      wait_quiet();
      install_unread(unread);

      foreach (unread[i]) begin
        shadow_place(unread[i], b, s);
        if (shadow_way(unread[i]) != i % WAYS || !shadow_corrupt[b][s][i % WAYS])
          fail($sformatf("bank %0d set %0d: way %0d does not hold a corrupted word", b, s, i % WAYS));
      end
      for (int bank = 0; bank < 2; bank++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (shadow_writes[bank][w] != flip_to)
            fail($sformatf("way %0d of bank %0d is at write %0d after the corrupted ones, expected %0d",
                           w, bank, shadow_writes[bank][w], flip_to));
        end
      end
      wait_counter(REG_PARITY_ERRORS, shadow_parity);

      // parity clear in every set, with walks made slow so that the second
      // lookup comes well before the install
      l2_latency_min = 8;
      l2_latency_max = 8;
      parity_pairs(unread, 6);
      l2_latency_min = 0;
      l2_latency_max = 0;
      wait_counter(REG_PARITY_ERRORS, shadow_parity);

      // other ways still hit. Each string ends with the nru bits as the fill
      // left them (way 3 alone set), so the victim steps that follow see the
      // same state in every set.
      steps[0] = "12013";
      steps[1] = "02013";
      steps[2] = "01023";
      steps[3] = "012013";
      for (int w = 0; w < WAYS; w++) run_set_steps(way_sets[w], steps[w]);
      for (int e = 0; e < 512; e++) begin
        if (shadow_nru[e / 256][e % 256] != 4'b1000)
          fail($sformatf("bank %0d set %0d: nru bits %b after the parity steps", e / 256, e % 256, shadow_nru[e / 256][e % 256]));
      end
    endtask

    // every set of both banks filled, with a corrupted word in one way of every
    // set and in each way of one set in each bank, then emptied by a core reset
    // and refilled
    static task automatic set_fill(int way_flip, int flip_from, int flip_to);
      config_t cfg;
      int sets [$];
      int target_set [2];
      int blank [2];

      target_set[0] = rand_below(256);
      target_set[1] = rand_below(256);
      void'($value$plusargs("bank0_set=%d", target_set[0]));
      void'($value$plusargs("bank1_set=%d", target_set[1]));
      note($sformatf("parity sets: bank 0 set %0d, bank 1 set %0d", target_set[0], target_set[1]));

      cfg = table_config(32'h0011_0000, 16, 32'h0020_0000, 16);
      cfg.cache_enable = 1'b0;
      core_reset(6);
      shadow_reset();
      shadow_flip = way_flip;
      shadow_flip_from = flip_from;
      shadow_flip_to = flip_to;
      write_config(cfg);
      wait_config_loaded();
      l2_ready_percent = 100;
      l2_latency_min = 0;
      l2_latency_max = 0;
      for (int e = 0; e < 512; e++) begin
        for (int k = 0; k < 5; k++) begin
          fill_pages[e][k] = page_at(cfg, 12'h0e1, e / 256, e % 256);
          // stores in the parity sets find the change bit clear and rewrite their way
          if (e % 256 == target_set[e / 256]) void'(map_page(cfg, fill_pages[e][k], 3'b000, 1, k == 4));
          else void'(map_page(cfg, fill_pages[e][k]));
        end
        sets.push_back(e);
      end
      for (int b = 0; b < 2; b++) blank[b] = page_at(cfg, 12'h0e2, b, (target_set[b] + 128) % 256);
      image_changed();

      // one write of each way macro for every set
      run_set_steps(sets, "0123");
      parity_every_set(flip_from, flip_to);
      parity_ways(way_flip, target_set[0], target_set[1], blank[0], blank[1]);

      // no way of any other set lost its valid bit to the parity clears
      run_set_steps(sets, "0123");

      // victims read an odd and an even number of cycles after a hit on way 0,
      // when only way 3 has its nru bit clear
      run_set_steps(sets, "1012");
      timed_victims(sets, 0, 4, 1);
      run_set_steps(sets, "12012");
      timed_victims(sets, 0, 3, 2);

      // victims by nru: way 1, then way 3
      run_set_steps(sets, "01204120");
      core_reset(6);
      shadow_reset();
      wait_config_loaded();

      // an install into way 0 leaves the old word of way 3 invalid
      run_set_steps(sets, "31");

      // nru bits cleared by the reset
      run_set_steps(sets, "021341");
    endtask

    // a corrupted word in each way of a full set in each bank, way 3 and way 0 first
    static task automatic parity_ways(int way_flip, int set0, int set1, int blank0, int blank1);
      int p [2][5];
      int blank [2];

      blank[0] = blank0;
      blank[1] = blank1;
      for (int i = 0; i < 5; i++) begin
        p[0][i] = fill_pages[set0][i];
        p[1][i] = fill_pages[256 + set1][i];
      end

      // the store's rewrite in place is the corrupted write of its way
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 4; i++) set_access(1 - i % 2, p[b][i], TYPE_LOAD);

        // way 3 corrupted, only way 3 cleared
        store_beside(p[b][3], blank[b]);
        for (int i = 0; i < 3; i++) set_access(i % 2, p[b][i], TYPE_LOAD);

        // bank 1 leaves way 3 invalid, so a parity clear of way 0 must not revive it
        if (b == 1) begin
          purge(PURGE_PAGE, p[b][3]);
          shadow_purge(p[b][3]);
        end

        // way 0 corrupted, only way 0 cleared
        store_beside(p[b][0], blank[b]);
        for (int i = 1; i < 4; i++) set_access(i % 2, p[b][i], TYPE_LOAD);

        // ways 1 and 2 as well, so that no later write is corrupted
        for (int k = 1; k < 3; k++) begin
          store_beside(p[b][k], blank[b]);
          for (int i = 0; i < 4; i++) set_access(i % 2, p[b][i], TYPE_LOAD);
        end

        set_access(0, p[b][4], TYPE_LOAD);
        for (int i = 0; i < 5; i++) set_access(1, p[b][i], TYPE_LOAD);
      end
      wait_counter(REG_PARITY_ERRORS, shadow_parity);
      for (int b = 0; b < 2; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (shadow_writes[b][w] < way_flip) fail($sformatf("way %0d of bank %0d has not passed its corrupted write", w, b));
        end
      end
    endtask

    // loads of pages that each miss once, at most eight at a time
    static task automatic walk_pages(int pages [$]);
      lookup_request slot [8];
      int next;
      int done;
      int p;
      for (int i = 0; i < 8; i++) slot[i] = null;
      next = 0;
      done = 0;
      while (done < pages.size()) begin
        for (int i = 0; i < 8; i++) begin
          if (slot[i] != null && slot[i].finished) begin
            if (slot[i].attempts != 1) fail($sformatf("page %0d walked %0d times", slot[i].page, slot[i].attempts));
            slot[i] = null;
            done++;
          end
          if (slot[i] == null && next < pages.size()) begin
            p = pages[next];
            slot[i] = make_request(i % 2, p, TYPE_LOAD, 1, RSP_MISS, RESULT_HIT);
            issue(slot[i]);
            next++;
          end
        end
        @(posedge clk);
      end
    endtask

    static function automatic int reads_between(logic [39:0] low, logic [39:0] high, int from);
      int n;
      n = 0;
      for (int i = from; i < l2_log.size(); i++)
        if (l2_log[i].cmd == L2_READ && l2_log[i].address >= low && l2_log[i].address < high) n++;
      return n;
    endfunction

    // two anchors on every chain-head cache set, walked once from memory and
    // then from their cached heads
    static task automatic chain_heads();
      config_t cfg;
      int deep [$];
      int head [$];
      int from;
      int reads;
      logic [39:0] anchors_low;
      logic [39:0] anchors_high;

      cfg = table_config(32'h0031_0000, 8, 32'h0032_0000, 12);
      core_reset(6);
      write_config(cfg);
      wait_config_loaded();
      l2_ready_percent = 100;
      l2_latency_min = 0;
      l2_latency_max = 0;
      for (int i = 0; i < 256; i++) begin
        deep.push_back(anchor_page(cfg, 12'h0e5, 20'(i)));
        void'(map_page(cfg, deep[$]));
        head.push_back(anchor_page(cfg, 12'h0e5, 20'(i)));
        void'(map_page(cfg, head[$]));
      end
      image_changed();
      anchors_low = anchor_line_address(cfg, 20'd0);
      anchors_high = anchor_line_address(cfg, 20'd256);

      // each chain from memory: anchor line, head entry, deep entry
      from = l2_log.size();
      walk_pages(deep);
      if (l2_log.size() - from != 3 * 256) fail($sformatf("256 walks from memory made %0d l2 requests, expected %0d", l2_log.size() - from, 3 * 256));

      // each chain from its cached head: the head entry alone
      from = l2_log.size();
      walk_pages(head);
      reads = reads_between(anchors_low, anchors_high, from);
      if (reads != 0) fail($sformatf("walks from cached heads read %0d anchor lines", reads));
      foreach (head[i]) begin
        reads = l2_reads_of(entry_of(cfg, head[i]), from);
        if (reads != 1) fail($sformatf("walk of anchor %0d from its cached head read the head entry %0d times", i, reads));
      end
      if (l2_log.size() - from != 256) fail($sformatf("256 walks from cached heads made %0d l2 requests", l2_log.size() - from));
    endtask

    // the fill writes each way macro once for every set of its bank (256
    // writes), the walks into one way of every set take the next 64 and their
    // repeats after the parity clears another 64, so the stores in the parity
    // sets make write 385
    static task automatic test_sets();
      int way_flip;
      int flip_from;
      int flip_to;
      way_flip = 0;
      flip_from = 0;
      flip_to = 0;
      void'($value$plusargs("way_sram_flip=%d", way_flip));
      void'($value$plusargs("way_sram_flip_from=%d", flip_from));
      void'($value$plusargs("way_sram_flip_to=%d", flip_to));
      if (way_flip != 385 || flip_from != 257 || flip_to != 320)
        fail("the set tests run with +way_sram_flip=385 +way_sram_flip_from=257 +way_sram_flip_to=320");
      watchdog_cycles = 250000;
      start_run();
      set_fill(way_flip, flip_from, flip_to);
      chain_heads();
    endtask

    // random traffic on every interface

    static task automatic test_random();
      int pages [$];
      int loop_pages [$];
      logic [19:0] anchor;
      entry_t e1;
      logic [23:0] i1;
      logic [31:0] data;
      purge_t request;

      start_run();
      for (int i = 0; i < 160; i++) begin
        pages.push_back(new_page(12'(12'h0b0 + rand_below(4))));
        if (i < 130) void'(map_page(cfg_a, pages[$], 3'(rand_below(8) & (chance(70) ? 0 : 7)), chance(60), chance(40)));
      end
      anchor = free_anchor(cfg_a);
      i1 = free_index(cfg_a);
      e1 = new_entry(page_tag[anchor_page(cfg_a, 12'h0b5, anchor)], 3'b000, 1, 1);
      e1.next = i1;
      mem.write_entry(cfg_a, i1, e1);
      mem.set_anchor(cfg_a, anchor, 1'b1, i1);
      for (int i = 0; i < 4; i++) pages.push_back(anchor_page(cfg_a, 12'h0b5, anchor));
      image_changed();

      set_pools(pages, pages);
      random_types = 4'b1111;
      l2_ready_percent = 60;
      l2_latency_min = 0;
      l2_latency_max = 12;
      l2_error_percent = 2;
      offer_percent[0] = 40;
      offer_percent[1] = 60;
      random_mode[0] = 1;
      random_mode[1] = 1;
      for (int step = 0; step < 16; step++) begin
        cycles(300 + rand_below(300));
        request.kind = 2'(rand_below(4));
        purge(request.kind, pages[rand_below(pages.size())], 12'(12'h0b0 + rand_below(4)), chance(50));
        if (step % 4 == 1) ring_read(REG_PAGE_FAULTS, data);
        if (step % 4 == 3) write_control(1, chance(70));
      end
      random_mode[0] = 0;
      random_mode[1] = 0;
      l2_error_percent = 0;
      wait_quiet();
      offer_percent[0] = 100;
      offer_percent[1] = 100;
    endtask

  endclass

  initial begin : main
    error_count = 0;
    max_errors = 1;
    max_hit_latency = 0;
    watchdog_cycles = 60000;
    page_count = 0;
    image_version = 0;
    rc_check_enabled = 1;
    last_error_edge = -100;
    forbid_hit_page = -1;
    forbid_after_ack = -1;
    window_start = -1;
    window_end = -1;
    window_hits = 0;
    count_merged = 0;
    count_pairs_apart = 0;
    count_pairs_same = 0;
    count_ties = 0;
    count_l2_reads = 0;
    count_l2_set_bits = 0;
    count_l2_errors = 0;
    count_retry_quiet = 0;
    foreach (count_rsp[i]) count_rsp[i] = 0;
    foreach (count_wake[i]) count_wake[i] = 0;
    l2_busy = 0;
    l2_offering = 0;
    l2_holding = 0;
    l2_waiting = 0;
    l2_dropped = 0;
    purge_storm = 0;
    purge_offering = 0;
    purge_outstanding = 0;
    purges_accepted = 0;
    purges_acked = 0;
    core_in_reset = 0;
    core_resets = 0;
    ring_in_reset = 0;
    ring_frame_count = 0;
    cfg_send_ring_edge = 0;
    node_active = 0;
    node_in_frame = 0;
    node_frame = -1;
    node_unchecked = 0;
    random_types = 4'b0111;
    random_expect = -1;
    for (int port = 0; port < 2; port++) begin
      offer[port] = null;
      s0[port] = null;
      s0_grant[port] = 0;
      tie_next[port] = -1;
      random_mode[port] = 0;
      offer_percent[port] = 100;
      for (int id = 0; id < 16; id++) begin
        inflight[port][id] = null;
        owed[port][id] = null;
      end
    end
    mem = new();
    ring_regs_reset();
    cfg_live.delete();
    cfg_live.push_back(regs_config());
    tests::l2_defaults();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 2'b00;
    l2_rsp_valid = 1'b0;
    l2_req_ready = 1'b0;
    pg_req_valid = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = 8'h00;
    scan_en = 1'b0;
    scan_in = 8'h00;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", rng_state)) rng_state = 32'h1234_5678;
    rng_state = rng_state ^ 32'h9e37_79b9;
    if (rng_state == 0) rng_state = 32'h1;
    void'($value$plusargs("max_errors=%d", max_errors));
    $display("test %s", test_name);

    case (test_name)
      "workload":   tests::test_workload();
      "pairs":      tests::test_pairs();
      "walks":      tests::test_walks();
      "errors":     tests::test_errors();
      "purges":     tests::test_purges();
      "tables":     tests::test_tables();
      "core_reset": tests::test_core_reset();
      "ring_reset": tests::test_ring_reset();
      "ring":       tests::test_ring();
      "parity":     tests::test_parity();
      "random":     tests::test_random();
      "sets":       tests::test_sets();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    tests::finish_run();
  end

endmodule
