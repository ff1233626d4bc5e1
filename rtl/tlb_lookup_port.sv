module tlb_lookup_port (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        req_valid,
    output logic        req_ready,
    input  logic [51:0] req_vpn,
    input  logic [11:0] req_asid,
    input  logic [1:0]  req_type,
    input  logic [3:0]  req_id,

    output logic        rsp_valid,
    output logic [3:0]  rsp_id,
    output logic [2:0]  rsp_status,
    output logic [39:0] rsp_rpn,
    output logic [3:0]  rsp_key,
    output logic [2:0]  rsp_prot,
    output logic [3:0]  rsp_seg,

    output logic        wake_valid,
    output logic [3:0]  wake_id,
    output logic [1:0]  wake_status,

    input  logic        guard,
    output logic        s0_valid,
    output logic        s0_bank,
    output logic [7:0]  s0_set,
    output logic [63:0] s0_tag,
    input  logic        s0_grant,
    output logic        s2_bank,

    input  logic [1:0]  bank_hit,
    input  logic [1:0]  bank_parity_error,
    input  logic [51:0] bank0_result,
    input  logic [51:0] bank1_result,

    output logic        miss_valid,
    output logic        miss_store,
    output logic [3:0]  miss_id,
    input  logic        miss_queued,

    input  logic        queue_wake_valid,
    input  logic [3:0]  queue_wake_id,
    input  logic [1:0]  queue_wake_status
);

    localparam logic [2:0] STATUS_HIT = 3'd0;
    localparam logic [2:0] STATUS_MISS = 3'd1;
    localparam logic [2:0] STATUS_RETRY = 3'd2;
    localparam logic [2:0] STATUS_PROT = 3'd3;
    localparam logic [1:0] TYPE_FETCH = 2'd0;
    localparam logic [1:0] TYPE_STORE = 2'd2;

    logic        accept;
    logic        request_clk;
    logic [63:0] request_tag;
    logic [7:0]  request_set;
    logic        request_bank;

    logic [1:0]  s0_type;
    logic [3:0]  s0_id;
    logic        s1_valid;
    logic        s1_bank;
    logic [1:0]  s1_type;
    logic [3:0]  s1_id;
    logic        s2_valid;
    logic [1:0]  s2_type;
    logic [3:0]  s2_id;
    logic        s3_valid;
    logic        s3_bank;
    logic [1:0]  s3_type;
    logic [3:0]  s3_id;

    logic        hit;
    logic        parity_error;
    logic [51:0] result;
    logic        fields_valid;
    logic        rsp_valid_q;
    logic        wake_valid_q;
    logic        forbidden;
    logic        store;
    logic        change_clear;
    logic        translated;
    logic        protected_hit;
    logic [2:0]  status;

    // request register, hashed on the way in
    assign req_ready = !reset && !guard && (!s0_valid || s0_grant);
    assign accept = req_valid && req_ready;
    assign request_tag = {req_asid, req_vpn};

    tlb_hash u_hash (
        .tag  (request_tag),
        .set  (request_set),
        .bank (request_bank)
    );

    tlb_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        s0_tag <= request_tag;
        s0_set <= request_set;
        s0_bank <= request_bank;
        s0_type <= req_type;
        s0_id <= req_id;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            s0_valid <= 1'b0;
        end else if (accept) begin
            s0_valid <= 1'b1;
        end else if (s0_grant) begin
            s0_valid <= 1'b0;
        end
    end

    // request fields behind the bank
    always_ff @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid && s0_grant;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_bank <= s0_bank;
        s1_type <= s0_type;
        s1_id <= s0_id;
        s2_bank <= s1_bank;
        s2_type <= s1_type;
        s2_id <= s1_id;
        s3_bank <= s2_bank;
        s3_type <= s2_type;
        s3_id <= s2_id;
    end

    // result of the bank that served s3
    assign hit = s3_bank ? bank_hit[1] : bank_hit[0];
    assign parity_error = s3_bank ? bank_parity_error[1] : bank_parity_error[0];
    assign result = s3_bank ? bank1_result : bank0_result;

    // protection and change bit
    assign store = s3_type == TYPE_STORE;
    always_comb begin
        case (s3_type)
            TYPE_FETCH: forbidden = result[46];
            TYPE_STORE: forbidden = result[45];
            default:    forbidden = result[44];
        endcase
    end
    assign change_clear = !result[51];

    // status, parity first
    assign translated = hit && !parity_error;
    assign protected_hit = translated && forbidden;
    assign miss_valid = s3_valid && !(translated && (forbidden || !(store && change_clear)));
    assign miss_store = store;
    assign miss_id = s3_id;

    always_comb begin
        if (!s3_valid) begin
            status = STATUS_HIT;
        end else if (miss_valid) begin
            status = miss_queued ? STATUS_MISS : STATUS_RETRY;
        end else if (protected_hit) begin
            status = STATUS_PROT;
        end else begin
            status = STATUS_HIT;
        end
    end

    // response register
    always_ff @(posedge clk) begin
        if (reset) begin
            rsp_valid_q <= 1'b0;
            wake_valid_q <= 1'b0;
        end else begin
            rsp_valid_q <= s3_valid;
            wake_valid_q <= queue_wake_valid;
        end
    end

    assign rsp_valid = rsp_valid_q && !reset;
    assign wake_valid = wake_valid_q && !reset;
    assign fields_valid = s3_valid && !miss_valid;

    always_ff @(posedge clk) begin
        rsp_id <= s3_valid ? s3_id : 4'd0;
        rsp_status <= status;
        rsp_rpn <= fields_valid ? result[39:0] : 40'd0;
        rsp_key <= fields_valid ? result[43:40] : 4'd0;
        rsp_prot <= fields_valid ? result[46:44] : 3'd0;
        rsp_seg <= fields_valid ? result[50:47] : 4'd0;
        wake_id <= queue_wake_valid ? queue_wake_id : 4'd0;
        wake_status <= queue_wake_valid ? queue_wake_status : 2'd0;
    end

endmodule
