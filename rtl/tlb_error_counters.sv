module tlb_error_counters (
    input  logic        clk,
    input  logic        reset,
    input  logic        counter_clear,
    input  logic        cnt_parity_bank0,
    input  logic        cnt_parity_bank1,
    input  logic        cnt_parity_chain,
    input  logic        cnt_l2_error,
    input  logic        cnt_chain_limit,
    input  logic        cnt_page_fault,
    output logic [63:0] counters
);

    logic [15:0] parity_errors;
    logic [15:0] l2_errors;
    logic [15:0] chain_limits;
    logic [15:0] page_faults;
    logic [1:0]  parity_events;
    logic [16:0] parity_sum;

    // parity events of one cycle
    assign parity_events = {1'b0, cnt_parity_bank0} + {1'b0, cnt_parity_bank1} + {1'b0, cnt_parity_chain};
    assign parity_sum = {1'b0, parity_errors} + {15'd0, parity_events};

    // saturating counts
    always_ff @(posedge clk) begin
        if (reset | counter_clear) begin
            parity_errors <= 16'd0;
        end else if (parity_sum[16]) begin
            parity_errors <= 16'hffff;
        end else begin
            parity_errors <= parity_sum[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset | counter_clear) begin
            l2_errors <= 16'd0;
        end else if (cnt_l2_error & ~&l2_errors) begin
            l2_errors <= l2_errors + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset | counter_clear) begin
            chain_limits <= 16'd0;
        end else if (cnt_chain_limit & ~&chain_limits) begin
            chain_limits <= chain_limits + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset | counter_clear) begin
            page_faults <= 16'd0;
        end else if (cnt_page_fault & ~&page_faults) begin
            page_faults <= page_faults + 16'd1;
        end
    end

    assign counters = {page_faults, chain_limits, l2_errors, parity_errors};

endmodule
