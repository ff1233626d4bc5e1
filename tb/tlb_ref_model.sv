package tlb_ref_model;

  localparam int WAYS = 4;

  // response status
  localparam logic [2:0] RSP_HIT   = 3'd0;
  localparam logic [2:0] RSP_MISS  = 3'd1;
  localparam logic [2:0] RSP_RETRY = 3'd2;
  localparam logic [2:0] RSP_PROT  = 3'd3;

  // wake-up status
  localparam logic [1:0] WAKE_DONE       = 2'd0;
  localparam logic [1:0] WAKE_PAGE_FAULT = 2'd1;
  localparam logic [1:0] WAKE_ERROR      = 2'd2;

  // walk outcome when the walker is disabled
  localparam int WALK_WAIT = 3;

  // access types
  localparam logic [1:0] TYPE_FETCH    = 2'd0;
  localparam logic [1:0] TYPE_LOAD     = 2'd1;
  localparam logic [1:0] TYPE_STORE    = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // purge kinds
  localparam logic [1:0] PURGE_PAGE     = 2'd0;
  localparam logic [1:0] PURGE_ASID     = 2'd1;
  localparam logic [1:0] PURGE_ALL      = 2'd2;
  localparam logic [1:0] PURGE_RESERVED = 2'd3;

  // l2 commands
  localparam logic L2_READ     = 1'b0;
  localparam logic L2_SET_BITS = 1'b1;

  // ring registers
  localparam logic [5:0] REG_ID            = 6'h00;
  localparam logic [5:0] REG_ANCHOR_BASE   = 6'h01;
  localparam logic [5:0] REG_ANCHOR_SIZE   = 6'h02;
  localparam logic [5:0] REG_INV_BASE      = 6'h03;
  localparam logic [5:0] REG_INV_SIZE      = 6'h04;
  localparam logic [5:0] REG_CHAIN_LIMIT   = 6'h05;
  localparam logic [5:0] REG_CONTROL       = 6'h06;
  localparam logic [5:0] REG_STATUS        = 6'h07;
  localparam logic [5:0] REG_PARITY_ERRORS = 6'h08;
  localparam logic [5:0] REG_L2_ERRORS     = 6'h09;
  localparam logic [5:0] REG_CHAIN_LIMITS  = 6'h0a;
  localparam logic [5:0] REG_PAGE_FAULTS   = 6'h0b;

  localparam logic [31:0] ID_VALUE = 32'h544C4201;

  localparam int CONTROL_WALKER        = 0;
  localparam int CONTROL_CACHE         = 1;
  localparam int CONTROL_PURGE_ALL     = 2;
  localparam int CONTROL_COUNTER_CLEAR = 3;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_CORE_RESET = 1;

  typedef struct packed {
    logic [31:0] anchor_base;
    logic [4:0]  anchor_size;
    logic [31:0] inv_base;
    logic [4:0]  inv_size;
    logic [7:0]  chain_limit;
    logic        walker_enable;
    logic        cache_enable;
  } config_t;

  typedef struct packed {
    logic [39:0] rpn;
    logic [3:0]  key;
    logic [2:0]  prot;
    logic [3:0]  seg;
  } translation_t;

  typedef struct packed {
    logic [63:0]  tag;
    translation_t tr;
    logic         r;
    logic         c;
    logic         valid;
    logic [23:0]  next;
    logic         last;
  } entry_t;

  typedef struct {
    int           status;
    logic [23:0]  index;
    logic [39:0]  address;
    entry_t       entry;
    int           reads;
  } walk_result_t;

  function automatic config_t reset_config();
    config_t cfg;
    cfg = '0;
    cfg.chain_limit = 8'd8;
    return cfg;
  endfunction

  // hashes

  function automatic logic [63:0] make_tag(logic [11:0] asid, logic [51:0] vpn);
    return {asid, vpn};
  endfunction

  function automatic logic [8:0] lookup_hash(logic [63:0] tag);
    logic [71:0] x;
    logic [8:0]  h;
    x = {8'b0, tag};
    h = '0;
    for (int k = 0; k < 8; k++) h ^= x[9*k +: 9];
    return h;
  endfunction

  function automatic logic lookup_bank(logic [63:0] tag);
    logic [8:0] h;
    h = lookup_hash(tag);
    return h[0];
  endfunction

  function automatic logic [7:0] lookup_set(logic [63:0] tag);
    logic [8:0] h;
    h = lookup_hash(tag);
    return h[8:1];
  endfunction

  function automatic logic [19:0] anchor_hash(logic [63:0] tag);
    logic [51:0] vpn;
    logic [11:0] asid;
    vpn = tag[51:0];
    asid = tag[63:52];
    return vpn[19:0] ^ vpn[39:20] ^ {8'b0, vpn[51:40]} ^ {8'b0, asid};
  endfunction

  function automatic int effective_anchor_size(logic [4:0] size);
    if (size == 0) return 1;
    if (size > 20) return 20;
    return int'(size);
  endfunction

  function automatic logic [19:0] anchor_index(config_t cfg, logic [63:0] tag);
    logic [19:0] mask;
    mask = 20'((64'd1 << effective_anchor_size(cfg.anchor_size)) - 1);
    return anchor_hash(tag) & mask;
  endfunction

  function automatic logic [39:0] anchor_line_address(config_t cfg, logic [19:0] index);
    return {cfg.anchor_base, 8'b0} + 40'(index >> 3) * 40'd32;
  endfunction

  function automatic logic [39:0] entry_address(config_t cfg, logic [23:0] index);
    return {cfg.inv_base, 8'b0} + 40'(index) * 40'd32;
  endfunction

  function automatic bit index_in_table(config_t cfg, logic [23:0] index);
    if (cfg.inv_size >= 24) return 1;
    return 32'(index) < (32'd1 << cfg.inv_size);
  endfunction

  function automatic int effective_chain_limit(config_t cfg);
    return (cfg.chain_limit == 0) ? 1 : int'(cfg.chain_limit);
  endfunction

  // formats

  function automatic logic [255:0] pack_entry(entry_t e);
    logic [255:0] line;
    line = '0;
    line[63:0]    = e.tag;
    line[103:64]  = e.tr.rpn;
    line[107:104] = e.tr.key;
    line[110:108] = e.tr.prot;
    line[114:111] = e.tr.seg;
    line[115]     = e.r;
    line[116]     = e.c;
    line[127]     = e.valid;
    line[151:128] = e.next;
    line[152]     = e.last;
    return line;
  endfunction

  function automatic entry_t unpack_entry(logic [255:0] line);
    entry_t e;
    e.tag     = line[63:0];
    e.tr.rpn  = line[103:64];
    e.tr.key  = line[107:104];
    e.tr.prot = line[110:108];
    e.tr.seg  = line[114:111];
    e.r       = line[115];
    e.c       = line[116];
    e.valid   = line[127];
    e.next    = line[151:128];
    e.last    = line[152];
    return e;
  endfunction

  function automatic logic [127:0] way_word(entry_t e);
    logic [127:0] w;
    w = '0;
    w[63:0]    = e.tag;
    w[103:64]  = e.tr.rpn;
    w[107:104] = e.tr.key;
    w[110:108] = e.tr.prot;
    w[114:111] = e.tr.seg;
    w[115]     = e.r;
    w[116]     = e.c;
    w[126]     = ^w[125:64];
    w[127]     = ^w[63:0];
    return w;
  endfunction

  function automatic logic [31:0] anchor_word(logic valid, logic [23:0] head);
    return {valid, 7'b0, head};
  endfunction

  // protection and status

  function automatic bit access_forbidden(logic [1:0] kind, logic [2:0] prot);
    case (kind)
      TYPE_FETCH: return prot[2];
      TYPE_STORE: return prot[1];
      default:    return prot[0];
    endcase
  endfunction

  // status of a lookup that finds a way with the given contents
  function automatic logic [2:0] hit_status(logic [1:0] kind, entry_t cached, bit parity_error);
    if (parity_error) return RSP_MISS;
    if (access_forbidden(kind, cached.tr.prot)) return RSP_PROT;
    if (kind == TYPE_STORE && !cached.c) return RSP_MISS;
    return RSP_HIT;
  endfunction

  // bits that a walk sets on the matched entry
  function automatic logic [1:0] bits_to_set(entry_t e, bit store_flag);
    logic [1:0] bits;
    bits[0] = !e.r;
    bits[1] = store_flag && !e.c && !e.tr.prot[1];
    return bits;
  endfunction

  // memory image, 256-bit lines

  class memory_image;
    logic [255:0] lines [logic [34:0]];

    function logic [255:0] read(logic [39:0] address);
      if (lines.exists(address[39:5])) return lines[address[39:5]];
      return '0;
    endfunction

    function void write(logic [39:0] address, logic [255:0] data);
      lines[address[39:5]] = data;
    endfunction

    function void set_anchor(config_t cfg, logic [19:0] index, logic valid, logic [23:0] head);
      logic [39:0]  address;
      logic [255:0] line;
      address = anchor_line_address(cfg, index);
      line = read(address);
      line[32*index[2:0] +: 32] = anchor_word(valid, head);
      write(address, line);
    endfunction

    function logic [31:0] get_anchor(config_t cfg, logic [19:0] index);
      logic [255:0] line;
      line = read(anchor_line_address(cfg, index));
      return line[32*index[2:0] +: 32];
    endfunction

    function void write_entry(config_t cfg, logic [23:0] index, entry_t e);
      write(entry_address(cfg, index), pack_entry(e));
    endfunction

    function entry_t read_entry(config_t cfg, logic [23:0] index);
      return unpack_entry(read(entry_address(cfg, index)));
    endfunction
  endclass

  // walk of one page against a memory image
  //
  // reads count entry reads; a chain that reaches chain_limit reads
  // without a match or an end ends in ERROR
  function automatic walk_result_t walk(config_t cfg, memory_image mem, logic [63:0] tag);
    walk_result_t result;
    logic [31:0]  anchor;
    logic [23:0]  index;
    entry_t       e;
    int           limit;

    result.status = WALK_WAIT;
    result.index = '0;
    result.address = '0;
    result.entry = '0;
    result.reads = 0;
    if (!cfg.walker_enable) return result;

    anchor = mem.get_anchor(cfg, anchor_index(cfg, tag));
    if (!anchor[31]) begin
      result.status = WAKE_PAGE_FAULT;
      return result;
    end

    index = anchor[23:0];
    limit = effective_chain_limit(cfg);
    forever begin
      if (!index_in_table(cfg, index)) begin
        result.status = WAKE_ERROR;
        return result;
      end
      e = mem.read_entry(cfg, index);
      result.reads++;
      if (e.valid && e.tag == tag) begin
        result.status = WAKE_DONE;
        result.index = index;
        result.address = entry_address(cfg, index);
        result.entry = e;
        return result;
      end
      if (e.last) begin
        result.status = WAKE_PAGE_FAULT;
        return result;
      end
      if (result.reads >= limit) begin
        result.status = WAKE_ERROR;
        return result;
      end
      index = e.next;
    end
  endfunction

  // ring frames: hop, command, four data bytes, check byte

  typedef logic [6:0][7:0] frame_t;

  function automatic logic [7:0] check_byte(frame_t f);
    return f[1] ^ f[2] ^ f[3] ^ f[4] ^ f[5];
  endfunction

  function automatic frame_t make_frame(logic [7:0] hop, bit write, logic [5:0] address, logic [31:0] data);
    frame_t f;
    f[0] = hop;
    f[1] = {write, 1'b0, address};
    f[2] = data[7:0];
    f[3] = data[15:8];
    f[4] = data[23:16];
    f[5] = data[31:24];
    f[6] = check_byte(f);
    return f;
  endfunction

  function automatic logic [31:0] frame_data(frame_t f);
    return {f[5], f[4], f[3], f[2]};
  endfunction

  // bits of each register that the specification defines
  function automatic logic [31:0] register_mask(logic [5:0] address);
    case (address)
      REG_ID, REG_ANCHOR_BASE, REG_INV_BASE: return 32'hffff_ffff;
      REG_ANCHOR_SIZE, REG_INV_SIZE:         return 32'h0000_001f;
      REG_CHAIN_LIMIT:                       return 32'h0000_00ff;
      REG_CONTROL:                           return 32'h0000_000f;
      REG_STATUS:                            return 32'h0000_0003;
      REG_PARITY_ERRORS, REG_L2_ERRORS,
      REG_CHAIN_LIMITS, REG_PAGE_FAULTS:     return 32'h0000_ffff;
      default:                               return 32'hffff_ffff;
    endcase
  endfunction

endpackage
