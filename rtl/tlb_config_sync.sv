module tlb_config_sync (
    input  logic        clk,
    input  logic        reset,
    output logic [31:0] cfg_anchor_base,
    output logic [4:0]  cfg_anchor_size,
    output logic [31:0] cfg_inv_base,
    output logic [4:0]  cfg_inv_size,
    output logic [7:0]  cfg_chain_limit,
    output logic        cfg_walker_enable,
    output logic        cfg_cache_enable,
    output logic        cfg_tables_changed,
    output logic        purge_all_request,
    input  logic        purge_all_done,
    output logic        counter_clear,
    input  logic        walker_idle,
    output logic        cfg_load_waiting,
    input  logic [63:0] core_counters,
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic [85:0] cfg_word,
    input  logic        cfg_send,
    output logic        cfg_launch,
    output logic        cfg_done,
    output logic        cfg_busy,
    output logic        core_in_reset,
    output logic [63:0] counters
);

    // core domain state
    logic        core_reset_flag;
    logic        core_reset_ack;
    logic        core_quiet;
    logic        core_hold;
    logic        cfg_ack_toggle;
    logic        counter_request_toggle;
    logic [63:0] counter_hold;
    logic        cfg_pending;
    logic        cfg_pending_last;
    logic        cfg_pending_held;
    logic        cfg_load;
    logic        tables_differ;
    logic        counter_launch;

    // ring domain state
    logic        ring_reset_flag;
    logic        ring_reset_ack;
    logic        ring_quiet;
    logic        ring_hold;
    logic        cfg_request_toggle;
    logic        cfg_waiting;
    logic        cfg_acked;
    logic        cfg_acked_last;
    logic        cfg_acked_held;
    logic        send_request;
    logic [85:0] cfg_word_hold;
    logic        counter_ack_toggle;
    logic        counter_take;
    logic [63:0] counter_snapshot;

    // synchronized views of the other domain
    logic        cfg_request_seen;
    logic        counter_ack_seen;
    logic        ring_reset_flag_seen;
    logic        ring_reset_ack_seen;
    logic        cfg_ack_seen;
    logic        counter_request_seen;
    logic        core_reset_flag_seen;
    logic        core_reset_ack_seen;

    // ring to core
    tlb_sync u_cfg_request_sync (
        .clk (clk),
        .d   (cfg_request_toggle),
        .q   (cfg_request_seen)
    );

    tlb_sync u_counter_ack_sync (
        .clk (clk),
        .d   (counter_ack_toggle),
        .q   (counter_ack_seen)
    );

    tlb_sync u_ring_reset_flag_sync (
        .clk (clk),
        .d   (ring_reset_flag),
        .q   (ring_reset_flag_seen)
    );

    tlb_sync u_ring_reset_ack_sync (
        .clk (clk),
        .d   (ring_reset_ack),
        .q   (ring_reset_ack_seen)
    );

    // core to ring
    tlb_sync u_cfg_ack_sync (
        .clk (ring_clk),
        .d   (cfg_ack_toggle),
        .q   (cfg_ack_seen)
    );

    tlb_sync u_counter_request_sync (
        .clk (ring_clk),
        .d   (counter_request_toggle),
        .q   (counter_request_seen)
    );

    tlb_sync u_core_reset_flag_sync (
        .clk (ring_clk),
        .d   (core_reset_flag),
        .q   (core_reset_flag_seen)
    );

    tlb_sync u_core_reset_ack_sync (
        .clk (ring_clk),
        .d   (core_reset_ack),
        .q   (core_reset_ack_seen)
    );

    // core reset flag
    // the flag outlives a reset shorter than a ring_clk period and falls
    // only after the ring side has acknowledged it
    always_ff @(posedge clk) begin
        if (reset) begin
            core_reset_flag <= 1'b1;
        end else if (ring_reset_ack_seen) begin
            core_reset_flag <= 1'b0;
        end
    end

    assign core_hold = reset | core_reset_flag | ring_reset_ack_seen | ring_reset_flag_seen | core_reset_ack;

    // acknowledge of the ring reset flag
    // quiet adds a cycle so that the cleared toggles reach the ring side
    // ahead of the acknowledge
    always_ff @(posedge clk) begin
        if (reset) begin
            core_quiet <= 1'b0;
        end else begin
            core_quiet <= core_hold & ~cfg_ack_toggle & ~counter_request_toggle;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            core_reset_ack <= 1'b0;
        end else begin
            core_reset_ack <= ring_reset_flag_seen & core_quiet;
        end
    end

    // configuration load
    // a toggle change must be seen for three cycles before it is taken,
    // because the other side's reset moves its toggle and its reset flag
    // at one edge and the flag can arrive up to two cycles later
    assign cfg_pending = cfg_request_seen ^ cfg_ack_toggle;

    always_ff @(posedge clk) begin
        if (core_hold) begin
            cfg_pending_last <= 1'b0;
            cfg_pending_held <= 1'b0;
        end else begin
            cfg_pending_last <= cfg_pending;
            cfg_pending_held <= cfg_pending & cfg_pending_last;
        end
    end

    // a waiting word holds off new walks, so that steady misses cannot
    // keep the walker busy and the word from ever loading
    assign cfg_load_waiting = ~core_hold & cfg_pending & cfg_pending_held;

    assign cfg_load = cfg_load_waiting & walker_idle & ~purge_all_request;

    always_ff @(posedge clk) begin
        if (core_hold) begin
            cfg_ack_toggle <= 1'b0;
        end else if (cfg_load) begin
            cfg_ack_toggle <= ~cfg_ack_toggle;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_anchor_base <= 32'd0;
            cfg_anchor_size <= 5'd0;
            cfg_inv_base <= 32'd0;
            cfg_inv_size <= 5'd0;
            cfg_chain_limit <= 8'd8;
            cfg_walker_enable <= 1'b0;
            cfg_cache_enable <= 1'b0;
        end else if (cfg_load) begin
            cfg_anchor_base <= cfg_word_hold[31:0];
            cfg_anchor_size <= cfg_word_hold[36:32];
            cfg_inv_base <= cfg_word_hold[68:37];
            cfg_inv_size <= cfg_word_hold[73:69];
            cfg_chain_limit <= cfg_word_hold[81:74];
            cfg_walker_enable <= cfg_word_hold[82];
            cfg_cache_enable <= cfg_word_hold[83];
        end
    end

    assign tables_differ = cfg_word_hold[73:0] != {cfg_inv_size, cfg_inv_base, cfg_anchor_size, cfg_anchor_base};

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_tables_changed <= 1'b0;
        end else begin
            cfg_tables_changed <= cfg_load & tables_differ;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            purge_all_request <= 1'b0;
        end else if (cfg_load & cfg_word_hold[84]) begin
            purge_all_request <= 1'b1;
        end else if (purge_all_done) begin
            purge_all_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            counter_clear <= 1'b0;
        end else begin
            counter_clear <= cfg_load & cfg_word_hold[85];
        end
    end

    // counter snapshot send
    assign counter_launch = ~core_hold & (counter_ack_seen == counter_request_toggle);

    always_ff @(posedge clk) begin
        if (core_hold) begin
            counter_request_toggle <= 1'b0;
        end else if (counter_launch) begin
            counter_request_toggle <= ~counter_request_toggle;
        end
    end

    always_ff @(posedge clk) begin
        if (counter_launch) begin
            counter_hold <= core_counters;
        end
    end

    // ring reset flag
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_reset_flag <= 1'b1;
        end else if (core_reset_ack_seen) begin
            ring_reset_flag <= 1'b0;
        end
    end

    assign ring_hold = ring_reset | ring_reset_flag | core_reset_ack_seen | core_reset_flag_seen | ring_reset_ack;

    // acknowledge of the core reset flag
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_quiet <= 1'b0;
        end else begin
            ring_quiet <= ring_hold & ~cfg_request_toggle & ~counter_ack_toggle;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_reset_ack <= 1'b0;
        end else begin
            ring_reset_ack <= core_reset_flag_seen & ring_quiet;
        end
    end

    assign core_in_reset = core_reset_flag_seen;

    // configuration send
    // a hold leaves a send request behind, so the whole word goes out
    // once both domains are out of reset
    assign cfg_launch = ~ring_hold & send_request & ~cfg_waiting;
    assign cfg_acked = cfg_waiting & (cfg_request_toggle == cfg_ack_seen);
    assign cfg_done = ~ring_hold & cfg_acked & cfg_acked_held;
    assign cfg_busy = send_request | cfg_waiting;

    // acknowledge filter, as on the core side
    always_ff @(posedge ring_clk) begin
        if (ring_hold) begin
            cfg_acked_last <= 1'b0;
            cfg_acked_held <= 1'b0;
        end else begin
            cfg_acked_last <= cfg_acked;
            cfg_acked_held <= cfg_acked & cfg_acked_last;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_hold) begin
            send_request <= 1'b1;
        end else if (cfg_send) begin
            send_request <= 1'b1;
        end else if (cfg_launch) begin
            send_request <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_hold) begin
            cfg_waiting <= 1'b0;
        end else if (cfg_launch) begin
            cfg_waiting <= 1'b1;
        end else if (cfg_done) begin
            cfg_waiting <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_hold) begin
            cfg_request_toggle <= 1'b0;
        end else if (cfg_launch) begin
            cfg_request_toggle <= ~cfg_request_toggle;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (cfg_launch) begin
            cfg_word_hold <= cfg_word;
        end
    end

    // counter snapshot receive
    assign counter_take = ~ring_hold & (counter_request_seen ^ counter_ack_toggle);

    always_ff @(posedge ring_clk) begin
        if (ring_hold) begin
            counter_ack_toggle <= 1'b0;
        end else if (counter_take) begin
            counter_ack_toggle <= ~counter_ack_toggle;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            counter_snapshot <= 64'd0;
        end else if (counter_take) begin
            counter_snapshot <= counter_hold;
        end
    end

    assign counters = counter_snapshot;

endmodule
