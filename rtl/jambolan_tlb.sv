module jambolan_tlb #(
    parameter int WAYS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    // chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,

    input  logic         if_req_valid,
    output logic         if_req_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  if_req_va,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [11:0]  if_req_asid,
    input  logic [1:0]   if_req_type,
    input  logic [3:0]   if_req_id,
    output logic         if_rsp_valid,
    output logic [3:0]   if_rsp_id,
    output logic [2:0]   if_rsp_status,
    output logic [39:0]  if_rsp_rpn,
    output logic [3:0]   if_rsp_key,
    output logic [2:0]   if_rsp_prot,
    output logic [3:0]   if_rsp_seg,
    output logic         if_wake_valid,
    output logic [3:0]   if_wake_id,
    output logic [1:0]   if_wake_status,

    input  logic         op_req_valid,
    output logic         op_req_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  op_req_va,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [11:0]  op_req_asid,
    input  logic [1:0]   op_req_type,
    input  logic [3:0]   op_req_id,
    output logic         op_rsp_valid,
    output logic [3:0]   op_rsp_id,
    output logic [2:0]   op_rsp_status,
    output logic [39:0]  op_rsp_rpn,
    output logic [3:0]   op_rsp_key,
    output logic [2:0]   op_rsp_prot,
    output logic [3:0]   op_rsp_seg,
    output logic         op_wake_valid,
    output logic [3:0]   op_wake_id,
    output logic [1:0]   op_wake_status,

    output logic         l2_req_valid,
    input  logic         l2_req_ready,
    output logic         l2_req_cmd,
    output logic [39:0]  l2_req_addr,
    output logic [1:0]   l2_req_bits,
    input  logic         l2_rsp_valid,
    output logic         l2_rsp_ready,
    input  logic [255:0] l2_rsp_data,
    input  logic         l2_rsp_error,
    output logic         l2_cancel,

    input  logic         pg_req_valid,
    output logic         pg_req_ready,
    input  logic [1:0]   pg_req_kind,
    input  logic [51:0]  pg_req_vpn,
    input  logic [11:0]  pg_req_asid,
    output logic         pg_ack,
    output logic         pg_cancel,

    input  logic         ring_in_valid,
    input  logic         ring_in_start,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_start,
    output logic [7:0]   ring_out_data
);

    logic            reset;
    logic            ring_reset;

    logic            guard;
    logic            if_s0_valid;
    logic            if_s0_bank;
    logic [7:0]      if_s0_set;
    logic [63:0]     if_s0_tag;
    logic            if_s2_bank;
    logic [63:0]     if_s2_tag;
    logic            op_s0_valid;
    logic            op_s0_bank;
    logic [7:0]      op_s0_set;
    logic [63:0]     op_s0_tag;
    logic            op_s2_bank;
    logic [63:0]     op_s2_tag;

    logic            if_grant;
    logic            op_grant;
    logic            walker_grant;
    logic [1:0]      if_bank_grant;
    logic [1:0]      op_bank_grant;
    logic [1:0]      purge_bank_grant;
    logic [1:0]      walker_bank_grant;

    logic [63:0]     bank0_s2_tag;
    logic [63:0]     bank1_s2_tag;
    logic [1:0]      bank_hit;
    logic [1:0]      bank_parity_error;
    logic [51:0]     bank0_result;
    logic [51:0]     bank1_result;
    logic [1:0]      bank_walker_rsp_valid;
    logic [WAYS-1:0] bank0_walker_hit;
    logic [WAYS-1:0] bank1_walker_hit;
    logic [WAYS-1:0] bank0_walker_valid_bits;
    logic [WAYS-1:0] bank1_walker_valid_bits;
    logic [WAYS-1:0] bank0_walker_nru;
    logic [WAYS-1:0] bank1_walker_nru;
    logic [1:0]      bank_parity_count;

    logic            if_miss_valid;
    logic            if_miss_store;
    logic [3:0]      if_miss_id;
    logic            if_miss_queued;
    logic            op_miss_valid;
    logic            op_miss_store;
    logic [3:0]      op_miss_id;
    logic            op_miss_queued;
    logic            if_queue_wake_valid;
    logic [3:0]      if_queue_wake_id;
    logic [1:0]      if_queue_wake_status;
    logic            op_queue_wake_valid;
    logic [3:0]      op_queue_wake_id;
    logic [1:0]      op_queue_wake_status;

    logic            mq_walk_valid;
    logic [2:0]      mq_walk_index;
    logic [63:0]     mq_walk_tag;
    logic            mq_walk_store;
    logic [7:0]      mq_walk_set;
    logic            mq_walk_bank;
    logic            mq_walk_take;
    logic            mq_done_valid;
    logic [2:0]      mq_done_index;
    logic [1:0]      mq_done_status;

    logic            wk_req_valid;
    logic            wk_req_bank;
    logic [7:0]      wk_req_set;
    logic            wk_req_write;
    logic [2:0]      wk_req_way;
    logic [127:0]    wk_req_wdata;
    logic [63:0]     wk_req_tag;
    logic            wk_rsp_valid;
    logic [WAYS-1:0] wk_rsp_hit;
    logic [WAYS-1:0] wk_rsp_valid_bits;
    logic [WAYS-1:0] wk_rsp_nru;
    logic            walker_idle;
    logic            cfg_load_waiting;
    logic            mq_walk_ready;
    logic            walk_stale;
    logic            walk_repeating;
    logic            cnt_l2_error;
    logic            cnt_chain_limit;
    logic            cnt_page_fault;
    logic            cnt_parity_chain;

    logic            purge_accept;
    logic            clear_all;
    logic [63:0]     purge_page_tag;
    logic [7:0]      purge_page_set;
    logic            purge_page_bank;
    logic [1:0]      purge_bank_valid;
    logic [7:0]      purge_bank0_set;
    logic [7:0]      purge_bank1_set;
    logic [63:0]     purge_bank_tag;
    logic            purge_bank_asid_only;

    logic [31:0]     cfg_anchor_base;
    logic [4:0]      cfg_anchor_size;
    logic [31:0]     cfg_inv_base;
    logic [4:0]      cfg_inv_size;
    logic [7:0]      cfg_chain_limit;
    logic            cfg_walker_enable;
    logic            cfg_cache_enable;
    logic            cfg_tables_changed;
    logic            purge_all_request;
    logic            purge_all_done;
    logic            counter_clear;
    logic [63:0]     core_counters;
    logic [85:0]     cfg_word;
    logic            cfg_send;
    logic            cfg_launch;
    logic            cfg_done;
    logic            cfg_busy;
    logic            core_in_reset;
    logic [63:0]     ring_counters;

    // resets
    tlb_reset_sync u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    tlb_reset_sync u_ring_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .reset (ring_reset)
    );

    assign l2_cancel = reset;
    assign pg_cancel = reset;
    assign scan_out = '0;

    // lookup ports
    tlb_lookup_port u_if_port (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .req_valid         (if_req_valid),
        .req_ready         (if_req_ready),
        .req_vpn           (if_req_va[63:12]),
        .req_asid          (if_req_asid),
        .req_type          (if_req_type),
        .req_id            (if_req_id),
        .rsp_valid         (if_rsp_valid),
        .rsp_id            (if_rsp_id),
        .rsp_status        (if_rsp_status),
        .rsp_rpn           (if_rsp_rpn),
        .rsp_key           (if_rsp_key),
        .rsp_prot          (if_rsp_prot),
        .rsp_seg           (if_rsp_seg),
        .wake_valid        (if_wake_valid),
        .wake_id           (if_wake_id),
        .wake_status       (if_wake_status),
        .guard             (guard),
        .s0_valid          (if_s0_valid),
        .s0_bank           (if_s0_bank),
        .s0_set            (if_s0_set),
        .s0_tag            (if_s0_tag),
        .s0_grant          (if_grant),
        .s2_bank           (if_s2_bank),
        .bank_hit          (bank_hit),
        .bank_parity_error (bank_parity_error),
        .bank0_result      (bank0_result),
        .bank1_result      (bank1_result),
        .miss_valid        (if_miss_valid),
        .miss_store        (if_miss_store),
        .miss_id           (if_miss_id),
        .miss_queued       (if_miss_queued),
        .queue_wake_valid  (if_queue_wake_valid),
        .queue_wake_id     (if_queue_wake_id),
        .queue_wake_status (if_queue_wake_status)
    );

    tlb_lookup_port u_op_port (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .req_valid         (op_req_valid),
        .req_ready         (op_req_ready),
        .req_vpn           (op_req_va[63:12]),
        .req_asid          (op_req_asid),
        .req_type          (op_req_type),
        .req_id            (op_req_id),
        .rsp_valid         (op_rsp_valid),
        .rsp_id            (op_rsp_id),
        .rsp_status        (op_rsp_status),
        .rsp_rpn           (op_rsp_rpn),
        .rsp_key           (op_rsp_key),
        .rsp_prot          (op_rsp_prot),
        .rsp_seg           (op_rsp_seg),
        .wake_valid        (op_wake_valid),
        .wake_id           (op_wake_id),
        .wake_status       (op_wake_status),
        .guard             (guard),
        .s0_valid          (op_s0_valid),
        .s0_bank           (op_s0_bank),
        .s0_set            (op_s0_set),
        .s0_tag            (op_s0_tag),
        .s0_grant          (op_grant),
        .s2_bank           (op_s2_bank),
        .bank_hit          (bank_hit),
        .bank_parity_error (bank_parity_error),
        .bank0_result      (bank0_result),
        .bank1_result      (bank1_result),
        .miss_valid        (op_miss_valid),
        .miss_store        (op_miss_store),
        .miss_id           (op_miss_id),
        .miss_queued       (op_miss_queued),
        .queue_wake_valid  (op_queue_wake_valid),
        .queue_wake_id     (op_queue_wake_id),
        .queue_wake_status (op_queue_wake_status)
    );

    // bank arbitration
    tlb_bank_arbiter u_arbiter (
        .clk               (clk),
        .reset             (reset),
        .if_valid          (if_s0_valid),
        .if_bank           (if_s0_bank),
        .op_valid          (op_s0_valid),
        .op_bank           (op_s0_bank),
        .purge_valid       (purge_bank_valid),
        .walker_valid      (wk_req_valid),
        .walker_bank       (wk_req_bank),
        .purge_accept      (purge_accept),
        .if_grant          (if_grant),
        .op_grant          (op_grant),
        .walker_grant      (walker_grant),
        .if_bank_grant     (if_bank_grant),
        .op_bank_grant     (op_bank_grant),
        .purge_bank_grant  (purge_bank_grant),
        .walker_bank_grant (walker_bank_grant),
        .guard             (guard)
    );

    // banks
    tlb_bank #(
        .WAYS (WAYS)
    ) u_bank0 (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .if_grant              (if_bank_grant[0]),
        .if_set                (if_s0_set),
        .if_tag                (if_s0_tag),
        .op_grant              (op_bank_grant[0]),
        .op_set                (op_s0_set),
        .op_tag                (op_s0_tag),
        .purge_grant           (purge_bank_grant[0]),
        .purge_set             (purge_bank0_set),
        .purge_tag             (purge_bank_tag),
        .purge_asid_only       (purge_bank_asid_only),
        .walker_grant          (walker_bank_grant[0]),
        .walker_set            (wk_req_set),
        .walker_tag            (wk_req_tag),
        .walker_write          (wk_req_write),
        .walker_way            (wk_req_way),
        .walker_wdata          (wk_req_wdata),
        .clear_all             (clear_all),
        .s2_tag                (bank0_s2_tag),
        .s3_hit                (bank_hit[0]),
        .s3_parity_error       (bank_parity_error[0]),
        .s3_result             (bank0_result),
        .walker_rsp_valid      (bank_walker_rsp_valid[0]),
        .walker_rsp_hit        (bank0_walker_hit),
        .walker_rsp_valid_bits (bank0_walker_valid_bits),
        .walker_rsp_nru        (bank0_walker_nru),
        .parity_count          (bank_parity_count[0])
    );

    tlb_bank #(
        .WAYS (WAYS)
    ) u_bank1 (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .if_grant              (if_bank_grant[1]),
        .if_set                (if_s0_set),
        .if_tag                (if_s0_tag),
        .op_grant              (op_bank_grant[1]),
        .op_set                (op_s0_set),
        .op_tag                (op_s0_tag),
        .purge_grant           (purge_bank_grant[1]),
        .purge_set             (purge_bank1_set),
        .purge_tag             (purge_bank_tag),
        .purge_asid_only       (purge_bank_asid_only),
        .walker_grant          (walker_bank_grant[1]),
        .walker_set            (wk_req_set),
        .walker_tag            (wk_req_tag),
        .walker_write          (wk_req_write),
        .walker_way            (wk_req_way),
        .walker_wdata          (wk_req_wdata),
        .clear_all             (clear_all),
        .s2_tag                (bank1_s2_tag),
        .s3_hit                (bank_hit[1]),
        .s3_parity_error       (bank_parity_error[1]),
        .s3_result             (bank1_result),
        .walker_rsp_valid      (bank_walker_rsp_valid[1]),
        .walker_rsp_hit        (bank1_walker_hit),
        .walker_rsp_valid_bits (bank1_walker_valid_bits),
        .walker_rsp_nru        (bank1_walker_nru),
        .parity_count          (bank_parity_count[1])
    );

    assign if_s2_tag = if_s2_bank ? bank1_s2_tag : bank0_s2_tag;
    assign op_s2_tag = op_s2_bank ? bank1_s2_tag : bank0_s2_tag;

    assign wk_rsp_valid = |bank_walker_rsp_valid;
    assign wk_rsp_hit = bank_walker_rsp_valid[1] ? bank1_walker_hit : bank0_walker_hit;
    assign wk_rsp_valid_bits = bank_walker_rsp_valid[1] ? bank1_walker_valid_bits : bank0_walker_valid_bits;
    assign wk_rsp_nru = bank_walker_rsp_valid[1] ? bank1_walker_nru : bank0_walker_nru;

    // misses
    tlb_miss_queue u_miss_queue (
        .clk            (clk),
        .reset          (reset),
        .if_s2_tag      (if_s2_tag),
        .op_s2_tag      (op_s2_tag),
        .if_miss_valid  (if_miss_valid),
        .if_miss_store  (if_miss_store),
        .if_miss_id     (if_miss_id),
        .if_miss_queued (if_miss_queued),
        .op_miss_valid  (op_miss_valid),
        .op_miss_store  (op_miss_store),
        .op_miss_id     (op_miss_id),
        .op_miss_queued (op_miss_queued),
        .if_wake_valid  (if_queue_wake_valid),
        .if_wake_id     (if_queue_wake_id),
        .if_wake_status (if_queue_wake_status),
        .op_wake_valid  (op_queue_wake_valid),
        .op_wake_id     (op_queue_wake_id),
        .op_wake_status (op_queue_wake_status),
        .walk_valid     (mq_walk_valid),
        .walk_index     (mq_walk_index),
        .walk_tag       (mq_walk_tag),
        .walk_store     (mq_walk_store),
        .walk_take      (mq_walk_take),
        .done_valid     (mq_done_valid),
        .done_index     (mq_done_index),
        .done_status    (mq_done_status)
    );

    tlb_hash u_walk_hash (
        .tag  (mq_walk_tag),
        .set  (mq_walk_set),
        .bank (mq_walk_bank)
    );

    // walker
    // a configuration word waiting to load holds off new walks
    assign mq_walk_ready = mq_walk_valid & ~cfg_load_waiting;

    tlb_walker #(
        .WAYS (WAYS)
    ) u_walker (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .cfg_anchor_base    (cfg_anchor_base),
        .cfg_anchor_size    (cfg_anchor_size),
        .cfg_inv_base       (cfg_inv_base),
        .cfg_inv_size       (cfg_inv_size),
        .cfg_chain_limit    (cfg_chain_limit),
        .cfg_walker_enable  (cfg_walker_enable),
        .cfg_cache_enable   (cfg_cache_enable),
        .cfg_tables_changed (cfg_tables_changed),
        .walker_idle        (walker_idle),
        .mq_walk_valid      (mq_walk_ready),
        .mq_walk_index      (mq_walk_index),
        .mq_walk_tag        (mq_walk_tag),
        .mq_walk_store      (mq_walk_store),
        .mq_walk_hash       ({mq_walk_set, mq_walk_bank}),
        .mq_walk_take       (mq_walk_take),
        .mq_done_valid      (mq_done_valid),
        .mq_done_index      (mq_done_index),
        .mq_done_status     (mq_done_status),
        .wk_req_valid       (wk_req_valid),
        .wk_req_bank        (wk_req_bank),
        .wk_req_set         (wk_req_set),
        .wk_req_write       (wk_req_write),
        .wk_req_way         (wk_req_way),
        .wk_req_wdata       (wk_req_wdata),
        .wk_req_tag         (wk_req_tag),
        .wk_req_grant       (walker_grant),
        .wk_rsp_valid       (wk_rsp_valid),
        .wk_rsp_hit         (wk_rsp_hit),
        .wk_rsp_valid_bits  (wk_rsp_valid_bits),
        .wk_rsp_nru         (wk_rsp_nru),
        .purge_accept       (purge_accept),
        .walk_stale         (walk_stale),
        .walk_repeating     (walk_repeating),
        .l2_req_valid       (l2_req_valid),
        .l2_req_ready       (l2_req_ready),
        .l2_req_cmd         (l2_req_cmd),
        .l2_req_addr        (l2_req_addr),
        .l2_req_bits        (l2_req_bits),
        .l2_rsp_valid       (l2_rsp_valid),
        .l2_rsp_ready       (l2_rsp_ready),
        .l2_rsp_data        (l2_rsp_data),
        .l2_rsp_error       (l2_rsp_error),
        .cnt_l2_error       (cnt_l2_error),
        .cnt_chain_limit    (cnt_chain_limit),
        .cnt_page_fault     (cnt_page_fault),
        .cnt_parity         (cnt_parity_chain)
    );

    // purges
    tlb_purge u_purge (
        .clk               (clk),
        .reset             (reset),
        .pg_req_valid      (pg_req_valid),
        .pg_req_ready      (pg_req_ready),
        .pg_req_kind       (pg_req_kind),
        .pg_req_vpn        (pg_req_vpn),
        .pg_req_asid       (pg_req_asid),
        .pg_ack            (pg_ack),
        .purge_all_request (purge_all_request),
        .purge_all_done    (purge_all_done),
        .walk_stale        (walk_stale),
        .walk_repeating    (walk_repeating),
        .purge_accept      (purge_accept),
        .clear_all         (clear_all),
        .page_tag          (purge_page_tag),
        .page_set          (purge_page_set),
        .page_bank         (purge_page_bank),
        .bank_valid        (purge_bank_valid),
        .bank0_set         (purge_bank0_set),
        .bank1_set         (purge_bank1_set),
        .bank_tag          (purge_bank_tag),
        .bank_asid_only    (purge_bank_asid_only),
        .bank_grant        (purge_bank_grant)
    );

    tlb_hash u_purge_hash (
        .tag  (purge_page_tag),
        .set  (purge_page_set),
        .bank (purge_page_bank)
    );

    // error counts and the register ring
    tlb_error_counters u_error_counters (
        .clk              (clk),
        .reset            (reset),
        .counter_clear    (counter_clear),
        .cnt_parity_bank0 (bank_parity_count[0]),
        .cnt_parity_bank1 (bank_parity_count[1]),
        .cnt_parity_chain (cnt_parity_chain),
        .cnt_l2_error     (cnt_l2_error),
        .cnt_chain_limit  (cnt_chain_limit),
        .cnt_page_fault   (cnt_page_fault),
        .counters         (core_counters)
    );

    tlb_config_sync u_config_sync (
        .clk                (clk),
        .reset              (reset),
        .cfg_anchor_base    (cfg_anchor_base),
        .cfg_anchor_size    (cfg_anchor_size),
        .cfg_inv_base       (cfg_inv_base),
        .cfg_inv_size       (cfg_inv_size),
        .cfg_chain_limit    (cfg_chain_limit),
        .cfg_walker_enable  (cfg_walker_enable),
        .cfg_cache_enable   (cfg_cache_enable),
        .cfg_tables_changed (cfg_tables_changed),
        .purge_all_request  (purge_all_request),
        .purge_all_done     (purge_all_done),
        .counter_clear      (counter_clear),
        .walker_idle        (walker_idle),
        .cfg_load_waiting   (cfg_load_waiting),
        .core_counters      (core_counters),
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .cfg_word           (cfg_word),
        .cfg_send           (cfg_send),
        .cfg_launch         (cfg_launch),
        .cfg_done           (cfg_done),
        .cfg_busy           (cfg_busy),
        .core_in_reset      (core_in_reset),
        .counters           (ring_counters)
    );

    tlb_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_start  (ring_in_start),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .ring_out_data  (ring_out_data),
        .cfg_word       (cfg_word),
        .cfg_send       (cfg_send),
        .cfg_launch     (cfg_launch),
        .cfg_done       (cfg_done),
        .cfg_busy       (cfg_busy),
        .core_in_reset  (core_in_reset),
        .counters       (ring_counters)
    );

endmodule
