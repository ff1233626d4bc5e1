module tlb_bank_arbiter (
    input  logic       clk,
    input  logic       reset,

    input  logic       if_valid,
    input  logic       if_bank,
    input  logic       op_valid,
    input  logic       op_bank,
    input  logic [1:0] purge_valid,
    input  logic       walker_valid,
    input  logic       walker_bank,
    input  logic       purge_accept,

    output logic       if_grant,
    output logic       op_grant,
    output logic       walker_grant,
    output logic [1:0] if_bank_grant,
    output logic [1:0] op_bank_grant,
    output logic [1:0] purge_bank_grant,
    output logic [1:0] walker_bank_grant,
    output logic       guard
);

    localparam logic [4:0] GUARD_WAIT = 5'd16;

    logic       if_lost;
    logic       op_lost;
    logic [1:0] tie_to_op;
    logic [1:0] if_wants;
    logic [1:0] op_wants;
    logic [1:0] if_wins;
    logic [1:0] collide;
    logic [1:0] free;
    logic [1:0] walker_wants;
    logic [1:0] shared_cycle;
    logic [1:0] walker_turn;
    logic       purge_grant;
    logic [4:0] purge_wait;
    logic [4:0] walker_wait;

    // per bank, older first and ties alternating
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            if_wants[b] = if_valid && (if_bank == b[0]);
            op_wants[b] = op_valid && (op_bank == b[0]);
            collide[b] = if_wants[b] && op_wants[b];
            if_wins[b] = if_lost || (!op_lost && !tie_to_op[b]);
            if_bank_grant[b] = if_wants[b] && (!op_wants[b] || if_wins[b]);
            op_bank_grant[b] = op_wants[b] && (!if_wants[b] || !if_wins[b]);
            free[b] = !if_wants[b] && !op_wants[b];
            walker_wants[b] = free[b] && walker_valid && (walker_bank == b[0]) && !purge_accept;
            shared_cycle[b] = walker_wants[b] && purge_valid[b];
            purge_bank_grant[b] = free[b] && purge_valid[b] && !(shared_cycle[b] && walker_turn[b]);
            walker_bank_grant[b] = walker_wants[b] && (!purge_valid[b] || walker_turn[b]);
        end
    end

    assign if_grant = |if_bank_grant;
    assign op_grant = |op_bank_grant;
    assign purge_grant = |purge_bank_grant;
    assign walker_grant = |walker_bank_grant;

    always_ff @(posedge clk) begin
        if (reset) begin
            if_lost <= 1'b0;
            op_lost <= 1'b0;
            tie_to_op <= 2'b00;
        end else begin
            if_lost <= if_valid && !if_grant;
            op_lost <= op_valid && !op_grant;
            for (int b = 0; b < 2; b++) begin
                if (collide[b] && !if_lost && !op_lost) begin
                    tie_to_op[b] <= !tie_to_op[b];
                end
            end
        end
    end

    // purge and walker take turns at a free cycle that both want, so that
    // an ASID sweep, which wants every free cycle of its bank, cannot hold
    // the walker off until the guard stops both ports
    always_ff @(posedge clk) begin
        if (reset) begin
            walker_turn <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (shared_cycle[b]) begin
                    walker_turn[b] <= !walker_turn[b];
                end
            end
        end
    end

    // starvation guard
    always_ff @(posedge clk) begin
        if (reset) begin
            purge_wait <= '0;
            walker_wait <= '0;
        end else begin
            if (!(|purge_valid) || purge_grant) begin
                purge_wait <= '0;
            end else if (purge_wait != GUARD_WAIT) begin
                purge_wait <= purge_wait + 5'd1;
            end
            if (!walker_valid || walker_grant) begin
                walker_wait <= '0;
            end else if (walker_wait != GUARD_WAIT) begin
                walker_wait <= walker_wait + 5'd1;
            end
        end
    end

    assign guard = (purge_wait == GUARD_WAIT) || (walker_wait == GUARD_WAIT);

endmodule
