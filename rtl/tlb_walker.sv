module tlb_walker #(
    parameter int WAYS = 4
) (
    input  logic            clk,
    input  logic            reset,
    input  logic            scan_en,

    input  logic [31:0]     cfg_anchor_base,
    input  logic [4:0]      cfg_anchor_size,
    input  logic [31:0]     cfg_inv_base,
    input  logic [4:0]      cfg_inv_size,
    input  logic [7:0]      cfg_chain_limit,
    input  logic            cfg_walker_enable,
    input  logic            cfg_cache_enable,
    input  logic            cfg_tables_changed,
    output logic            walker_idle,

    input  logic            mq_walk_valid,
    input  logic [2:0]      mq_walk_index,
    input  logic [63:0]     mq_walk_tag,
    input  logic            mq_walk_store,
    input  logic [8:0]      mq_walk_hash,
    output logic            mq_walk_take,
    output logic            mq_done_valid,
    output logic [2:0]      mq_done_index,
    output logic [1:0]      mq_done_status,

    output logic            wk_req_valid,
    output logic            wk_req_bank,
    output logic [7:0]      wk_req_set,
    output logic            wk_req_write,
    output logic [2:0]      wk_req_way,
    output logic [127:0]    wk_req_wdata,
    output logic [63:0]     wk_req_tag,
    input  logic            wk_req_grant,
    input  logic            wk_rsp_valid,
    input  logic [WAYS-1:0] wk_rsp_hit,
    input  logic [WAYS-1:0] wk_rsp_valid_bits,
    input  logic [WAYS-1:0] wk_rsp_nru,

    input  logic            purge_accept,
    output logic            walk_stale,
    output logic            walk_repeating,

    output logic            l2_req_valid,
    input  logic            l2_req_ready,
    output logic            l2_req_cmd,
    output logic [39:0]     l2_req_addr,
    output logic [1:0]      l2_req_bits,
    input  logic            l2_rsp_valid,
    output logic            l2_rsp_ready,
    input  logic [255:0]    l2_rsp_data,
    input  logic            l2_rsp_error,

    output logic            cnt_l2_error,
    output logic            cnt_chain_limit,
    output logic            cnt_page_fault,
    output logic            cnt_parity
);

    localparam int WAY_BITS = $clog2(WAYS);

    localparam logic [1:0] STATUS_DONE = 2'd0;
    localparam logic [1:0] STATUS_PAGE_FAULT = 2'd1;
    localparam logic [1:0] STATUS_ERROR = 2'd2;

    typedef enum logic [3:0] {
        S_IDLE,
        S_HASH,
        S_LOOKUP,
        S_CACHE_WAIT,
        S_ANCHOR,
        S_ENTRY,
        S_L2_REQUEST,
        S_L2_WAIT,
        S_CHECK,
        S_SET_READ,
        S_SET_WAIT,
        S_WRITE,
        S_FINISH
    } state_t;

    typedef enum logic [1:0] {
        FETCH_ANCHOR,
        FETCH_ENTRY,
        FETCH_SET_BITS
    } fetch_t;

    state_t       state;
    fetch_t       fetch_kind;
    logic         take;
    logic         stale;
    logic         stale_now;
    logic         repeating;
    logic         repeat_walk;

    logic [63:0]  walk_tag;
    logic         walk_store;
    logic [8:0]   walk_hash;
    logic [2:0]   walk_index;

    logic [19:0]  anchor_hash;
    logic [19:0]  anchor_mask;
    logic [19:0]  anchor_index;

    logic         from_cache;
    logic         head_from_cache;
    logic [8:0]   steps;
    logic [8:0]   step_limit;
    logic [23:0]  chain_index;
    logic [23:0]  inv_mask;
    logic         index_out_of_range;
    logic [31:0]  table_base;
    logic [23:0]  table_offset;
    logic [39:5]  table_address;
    logic [39:5]  request_address;

    logic         cache_lookup;
    logic         cache_fill;
    logic         cache_result_valid;
    logic         cache_hit;
    logic [23:0]  cache_head;

    logic         beat_load;
    logic         beat_clk;
    logic [24:0]  anchor_word;
    logic         beat_error;
    logic [63:0]  beat_tag;
    logic [52:0]  beat_result;
    logic         beat_valid;
    logic [23:0]  beat_next;
    logic         beat_last;
    logic         entry_match;
    logic [1:0]   bits_needed;

    logic [WAY_BITS-1:0] install_way;
    logic [WAY_BITS-1:0] way;
    logic         tag_parity;
    logic         result_parity;

    logic [1:0]   result_status;
    logic         result_l2_error;
    logic         finish;

    // take and staleness
    assign take = (state == S_IDLE) && mq_walk_valid && cfg_walker_enable && !purge_accept && !reset;
    assign stale_now = stale || purge_accept;

    // a stale walk ends at the first point where nothing is owed to it
    always_comb begin
        case (state)
            S_IDLE:       repeat_walk = 1'b0;
            S_L2_REQUEST: repeat_walk = 1'b0;
            S_L2_WAIT:    repeat_walk = 1'b0;
            S_CACHE_WAIT: repeat_walk = stale_now && cache_result_valid;
            S_SET_WAIT:   repeat_walk = stale_now && wk_rsp_valid;
            default:      repeat_walk = stale_now;
        endcase
    end

    assign walker_idle = (state == S_IDLE) && !take;
    assign walk_stale = stale;
    assign walk_repeating = repeating;
    assign mq_walk_take = take;

    always_ff @(posedge clk) begin
        if (take) begin
            walk_tag <= mq_walk_tag;
            walk_store <= mq_walk_store;
            walk_hash <= mq_walk_hash;
            walk_index <= mq_walk_index;
        end
    end

    // anchor hash
    assign anchor_hash = walk_tag[19:0] ^ walk_tag[39:20] ^ {8'b0, walk_tag[51:40]} ^ {8'b0, walk_tag[63:52]};

    // a size of 0 is taken as 1, and sizes above 20 as 20
    always_comb begin
        anchor_mask[0] = 1'b1;
        for (int i = 1; i < 20; i++) begin
            anchor_mask[i] = i < int'(cfg_anchor_size);
        end
        for (int i = 0; i < 24; i++) begin
            inv_mask[i] = i < int'(cfg_inv_size);
        end
    end

    // chain position and limits
    assign chain_index = head_from_cache ? cache_head : beat_next;
    assign index_out_of_range = |(chain_index & ~inv_mask);
    assign step_limit = (cfg_chain_limit == 8'd0) ? 9'd1 : {1'b0, cfg_chain_limit};

    // l2 address
    assign table_base = (state == S_ANCHOR) ? cfg_anchor_base : cfg_inv_base;
    assign table_offset = (state == S_ANCHOR) ? {7'b0, anchor_index[19:3]} : chain_index;
    assign table_address = {table_base, 3'b0} + {11'b0, table_offset};

    // beat register
    assign beat_load = (state == S_L2_WAIT) && l2_rsp_valid && !reset;
    assign anchor_word[23:0] = l2_rsp_data[32 * anchor_index[2:0] +: 24];
    assign anchor_word[24] = l2_rsp_data[32 * anchor_index[2:0] + 31];

    tlb_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (beat_load),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_error <= l2_rsp_error;
        beat_tag <= l2_rsp_data[63:0];
        beat_result <= l2_rsp_data[116:64];
        beat_last <= l2_rsp_data[152];
        if (fetch_kind == FETCH_ANCHOR) begin
            beat_valid <= anchor_word[24];
            beat_next <= anchor_word[23:0];
        end
        else begin
            beat_valid <= l2_rsp_data[127];
            beat_next <= l2_rsp_data[151:128];
        end
    end

    // match and bits to set
    assign entry_match = beat_valid && (beat_tag == walk_tag);
    assign bits_needed[0] = !beat_result[51];
    assign bits_needed[1] = walk_store && !beat_result[52] && !beat_result[45];

    // install way
    always_comb begin
        install_way = '0;
        for (int w = WAYS - 1; w >= 0; w--) begin
            if (!wk_rsp_nru[w]) begin
                install_way = WAY_BITS'(w);
            end
        end
        for (int w = WAYS - 1; w >= 0; w--) begin
            if (!wk_rsp_valid_bits[w]) begin
                install_way = WAY_BITS'(w);
            end
        end
        for (int w = WAYS - 1; w >= 0; w--) begin
            if (wk_rsp_hit[w]) begin
                install_way = WAY_BITS'(w);
            end
        end
    end

    // walk sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= S_IDLE;
            stale <= 1'b0;
            repeating <= 1'b0;
            l2_req_cmd <= 1'b0;
            l2_req_bits <= '0;
            result_status <= STATUS_DONE;
            result_l2_error <= 1'b0;
        end
        else if (repeat_walk) begin
            state <= S_HASH;
            stale <= 1'b0;
            repeating <= 1'b1;
        end
        else begin
            if (purge_accept && (state != S_IDLE)) begin
                stale <= 1'b1;
            end
            case (state)
                S_IDLE: begin
                    if (take) begin
                        state <= S_HASH;
                    end
                end

                S_HASH: begin
                    anchor_index <= anchor_hash & anchor_mask;
                    steps <= '0;
                    from_cache <= 1'b0;
                    head_from_cache <= 1'b0;
                    state <= S_LOOKUP;
                end

                S_LOOKUP: begin
                    if (cfg_cache_enable) begin
                        state <= S_CACHE_WAIT;
                    end
                    else begin
                        state <= S_ANCHOR;
                    end
                end

                S_CACHE_WAIT: begin
                    if (cache_result_valid) begin
                        if (cache_hit) begin
                            from_cache <= 1'b1;
                            head_from_cache <= 1'b1;
                            state <= S_ENTRY;
                        end
                        else begin
                            state <= S_ANCHOR;
                        end
                    end
                end

                S_ANCHOR: begin
                    request_address <= table_address;
                    l2_req_cmd <= 1'b0;
                    l2_req_bits <= '0;
                    fetch_kind <= FETCH_ANCHOR;
                    state <= S_L2_REQUEST;
                end

                S_ENTRY: begin
                    if (((steps >= step_limit) || index_out_of_range) && from_cache) begin
                        // a chain from a cached head that runs out is walked once more from memory
                        steps <= '0;
                        state <= S_ANCHOR;
                    end
                    else if ((steps >= step_limit) || index_out_of_range) begin
                        result_status <= STATUS_ERROR;
                        result_l2_error <= 1'b0;
                        state <= S_FINISH;
                    end
                    else begin
                        request_address <= table_address;
                        l2_req_cmd <= 1'b0;
                        l2_req_bits <= '0;
                        fetch_kind <= FETCH_ENTRY;
                        steps <= steps + 9'd1;
                        head_from_cache <= 1'b0;
                        state <= S_L2_REQUEST;
                    end
                end

                S_L2_REQUEST: begin
                    if (l2_req_ready) begin
                        state <= S_L2_WAIT;
                    end
                end

                S_L2_WAIT: begin
                    if (l2_rsp_valid) begin
                        state <= S_CHECK;
                    end
                end

                S_CHECK: begin
                    if (beat_error) begin
                        result_status <= STATUS_ERROR;
                        result_l2_error <= 1'b1;
                        state <= S_FINISH;
                    end
                    else if (fetch_kind == FETCH_ANCHOR) begin
                        if (beat_valid) begin
                            from_cache <= 1'b0;
                            state <= S_ENTRY;
                        end
                        else begin
                            result_status <= STATUS_PAGE_FAULT;
                            state <= S_FINISH;
                        end
                    end
                    else if (fetch_kind == FETCH_ENTRY) begin
                        if (entry_match && (bits_needed != 2'b00)) begin
                            l2_req_cmd <= 1'b1;
                            l2_req_bits <= bits_needed;
                            fetch_kind <= FETCH_SET_BITS;
                            state <= S_L2_REQUEST;
                        end
                        else if (entry_match) begin
                            state <= S_SET_READ;
                        end
                        else if (beat_last && from_cache) begin
                            // the cached head may be older than the table, so the chain is walked again from memory
                            steps <= '0;
                            state <= S_ANCHOR;
                        end
                        else if (beat_last) begin
                            result_status <= STATUS_PAGE_FAULT;
                            state <= S_FINISH;
                        end
                        else begin
                            state <= S_ENTRY;
                        end
                    end
                    else begin
                        if (entry_match) begin
                            state <= S_SET_READ;
                        end
                        else begin
                            steps <= steps + 9'd1;
                            state <= S_ANCHOR;
                        end
                    end
                end

                S_SET_READ: begin
                    if (wk_req_grant) begin
                        state <= S_SET_WAIT;
                    end
                end

                S_SET_WAIT: begin
                    if (wk_rsp_valid) begin
                        way <= install_way;
                        tag_parity <= ^walk_tag;
                        result_parity <= ^beat_result;
                        state <= S_WRITE;
                    end
                end

                S_WRITE: begin
                    if (wk_req_grant) begin
                        repeating <= 1'b0;
                        state <= S_IDLE;
                    end
                end

                S_FINISH: begin
                    repeating <= 1'b0;
                    state <= S_IDLE;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // chain-head cache
    assign cache_lookup = (state == S_LOOKUP) && cfg_cache_enable && !stale_now && !reset;
    assign cache_fill = (state == S_CHECK) && (fetch_kind == FETCH_ANCHOR) && !beat_error && beat_valid && cfg_cache_enable && !stale_now && !reset;

    tlb_chain_cache u_chain_cache (
        .clk          (clk),
        .reset        (reset),
        .clear        (purge_accept || cfg_tables_changed),
        .anchor_index (anchor_index),
        .lookup_valid (cache_lookup),
        .result_valid (cache_result_valid),
        .result_hit   (cache_hit),
        .result_head  (cache_head),
        .parity_error (cnt_parity),
        .fill_valid   (cache_fill),
        .fill_head    (beat_next)
    );

    // l2 port
    assign l2_req_valid = (state == S_L2_REQUEST) && !reset;
    assign l2_req_addr = {request_address, 5'b0};
    assign l2_rsp_ready = !reset;

    // bank requests
    assign wk_req_valid = ((state == S_SET_READ) || (state == S_WRITE)) && !stale_now && !reset;
    assign wk_req_write = (state == S_WRITE);
    assign wk_req_bank = walk_hash[0];
    assign wk_req_set = walk_hash[8:1];
    assign wk_req_way = 3'(way);
    assign wk_req_tag = walk_tag;
    assign wk_req_wdata = {tag_parity, result_parity, 9'b0, beat_result, walk_tag};

    // results
    assign finish = (state == S_FINISH) && !stale_now && !reset;
    assign mq_done_valid = finish || (wk_req_valid && wk_req_write && wk_req_grant);
    assign mq_done_index = walk_index;
    assign mq_done_status = (state == S_WRITE) ? STATUS_DONE : result_status;
    assign cnt_l2_error = finish && (result_status == STATUS_ERROR) && result_l2_error;
    assign cnt_chain_limit = finish && (result_status == STATUS_ERROR) && !result_l2_error;
    assign cnt_page_fault = finish && (result_status == STATUS_PAGE_FAULT);

endmodule
