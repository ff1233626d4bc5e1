module tlb_purge (
    input  logic        clk,
    input  logic        reset,

    input  logic        pg_req_valid,
    output logic        pg_req_ready,
    input  logic [1:0]  pg_req_kind,
    input  logic [51:0] pg_req_vpn,
    input  logic [11:0] pg_req_asid,
    output logic        pg_ack,

    input  logic        purge_all_request,
    output logic        purge_all_done,
    input  logic        walk_stale,
    input  logic        walk_repeating,
    output logic        purge_accept,
    output logic        clear_all,

    output logic [63:0] page_tag,
    input  logic [7:0]  page_set,
    input  logic        page_bank,

    output logic [1:0]  bank_valid,
    output logic [7:0]  bank0_set,
    output logic [7:0]  bank1_set,
    output logic [63:0] bank_tag,
    output logic        bank_asid_only,
    input  logic [1:0]  bank_grant
);

    typedef enum logic [1:0] {
        IDLE,
        START,
        SWEEP,
        DRAIN
    } state_t;

    localparam logic [1:0] KIND_PAGE = 2'd0;
    localparam logic [1:0] KIND_ASID = 2'd1;

    // the last valid-bit clear lands two edges after the last grant, and
    // every lookup that selected valid bits up to then leaves s4 four edges later
    localparam logic [2:0] DRAIN_CYCLES = 3'd5;

    state_t      state;
    logic        page_kind;
    logic        asid_kind;
    logic        from_ring;
    logic [7:0]  sweep_set [2];
    logic [1:0]  sweep_done;
    logic [1:0]  sweep_last;
    logic [2:0]  drain_count;
    logic        ack_pulse;
    logic        done_pulse;
    logic        port_accept;
    logic        ring_start;
    logic        finish;

    assign pg_req_ready = !reset && (state == IDLE) && !purge_all_request && !walk_repeating;
    assign port_accept = pg_req_valid && pg_req_ready;
    assign ring_start = !reset && (state == IDLE) && purge_all_request && !walk_repeating && !done_pulse;
    assign finish = (state == DRAIN) && (drain_count == '0) && !walk_stale;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            page_kind <= 1'b0;
            asid_kind <= 1'b0;
            from_ring <= 1'b0;
            sweep_set[0] <= '0;
            sweep_set[1] <= '0;
            sweep_done <= '0;
            drain_count <= '0;
            ack_pulse <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            ack_pulse <= finish && !from_ring;
            done_pulse <= finish && from_ring;
            case (state)
                IDLE: begin
                    if (port_accept) begin
                        state <= START;
                        page_kind <= pg_req_kind == KIND_PAGE;
                        asid_kind <= pg_req_kind == KIND_ASID;
                        from_ring <= 1'b0;
                    end else if (ring_start) begin
                        state <= START;
                        page_kind <= 1'b0;
                        asid_kind <= 1'b0;
                        from_ring <= 1'b1;
                    end
                end
                START: begin
                    sweep_set[0] <= '0;
                    sweep_set[1] <= '0;
                    sweep_done <= page_kind ? {!page_bank, page_bank} : 2'b00;
                    drain_count <= DRAIN_CYCLES;
                    if (page_kind || asid_kind) begin
                        state <= SWEEP;
                    end else begin
                        state <= DRAIN;
                    end
                end
                SWEEP: begin
                    for (int b = 0; b < 2; b++) begin
                        if (bank_grant[b]) begin
                            sweep_set[b] <= sweep_set[b] + 8'd1;
                            sweep_done[b] <= page_kind || (sweep_set[b] == '1);
                        end
                    end
                    if ((sweep_done | sweep_last) == 2'b11) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drain_count != '0) begin
                        drain_count <= drain_count - 3'd1;
                    end else if (!walk_stale) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (port_accept) begin
            page_tag <= {pg_req_asid, pg_req_vpn};
        end
    end

    assign purge_accept = state == START;
    assign clear_all = purge_accept && !page_kind && !asid_kind;

    // one page, or every set of both banks, each bank on its own free cycles
    assign bank_valid = {2{state == SWEEP}} & ~sweep_done;
    assign sweep_last[0] = bank_grant[0] && (page_kind || (sweep_set[0] == '1));
    assign sweep_last[1] = bank_grant[1] && (page_kind || (sweep_set[1] == '1));
    assign bank0_set = page_kind ? page_set : sweep_set[0];
    assign bank1_set = page_kind ? page_set : sweep_set[1];
    assign bank_tag = page_tag;
    assign bank_asid_only = asid_kind;

    assign pg_ack = ack_pulse && !reset;
    assign purge_all_done = done_pulse;

endmodule
