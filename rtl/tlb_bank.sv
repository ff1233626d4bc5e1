module tlb_bank #(
    parameter int WAYS = 4
) (
    input  logic            clk,
    input  logic            reset,
    input  logic            scan_en,

    input  logic            if_grant,
    input  logic [7:0]      if_set,
    input  logic [63:0]     if_tag,
    input  logic            op_grant,
    input  logic [7:0]      op_set,
    input  logic [63:0]     op_tag,
    input  logic            purge_grant,
    input  logic [7:0]      purge_set,
    input  logic [63:0]     purge_tag,
    input  logic            purge_asid_only,
    input  logic            walker_grant,
    input  logic [7:0]      walker_set,
    input  logic [63:0]     walker_tag,
    input  logic            walker_write,
    input  logic [2:0]      walker_way,
    input  logic [127:0]    walker_wdata,
    input  logic            clear_all,

    output logic [63:0]     s2_tag,
    output logic            s3_hit,
    output logic            s3_parity_error,
    output logic [51:0]     s3_result,

    output logic            walker_rsp_valid,
    output logic [WAYS-1:0] walker_rsp_hit,
    output logic [WAYS-1:0] walker_rsp_valid_bits,
    output logic [WAYS-1:0] walker_rsp_nru,

    output logic            parity_count
);

    logic [WAYS-1:0] valid_bits [256];
    logic [WAYS-1:0] nru_bits [256];
    logic [WAYS-1:0] valid_next [256];
    logic [WAYS-1:0] nru_next [256];

    logic            read_grant;
    logic            install;
    logic [WAYS-1:0] install_way;
    logic [7:0]      grant_set;
    logic [63:0]     grant_tag;
    logic [127:0]    sram_rdata [WAYS];

    logic            s1_read;
    logic            s1_lookup;
    logic            s1_walker_read;
    logic            s1_purge_read;
    logic            s1_asid_only;
    logic            s1_write;
    logic [WAYS-1:0] s1_write_way;
    logic [7:0]      s1_set;
    logic [63:0]     s1_tag;
    logic [WAYS-1:0] s1_valid_bits;
    logic [WAYS-1:0] s1_nru;

    logic            read_clk;
    logic            s2_lookup;
    logic            s2_walker_read;
    logic            s2_purge_read;
    logic            s2_asid_only;
    logic [7:0]      s2_set;
    logic [WAYS-1:0] s2_valid_bits;
    logic [WAYS-1:0] s2_nru;
    logic [127:0]    s2_data [WAYS];
    logic [WAYS-1:0] s2_hit;
    logic [WAYS-1:0] s2_first_hit;
    logic [127:0]    s2_selected;
    logic [WAYS-1:0] purge_clear_mask;
    logic            purge_clear;
    logic            hit_update;

    logic            s3_lookup;
    logic            s3_walker_read;
    logic [7:0]      s3_set;
    logic [WAYS-1:0] s3_hit_way;
    logic [WAYS-1:0] s3_hit_vector;
    logic [WAYS-1:0] s3_valid_bits;
    logic [WAYS-1:0] s3_nru;
    logic [127:0]    s3_word;
    logic            tag_parity_bad;
    logic            result_parity_bad;
    logic            parity_clear;

    function automatic logic [WAYS-1:0] nru_mark(input logic [WAYS-1:0] current, input logic [WAYS-1:0] way);
        logic [WAYS-1:0] marked;
        marked = current | way;
        if (&marked) begin
            marked = way;
        end
        return marked;
    endfunction

    // access selected by the arbiter
    assign read_grant = if_grant || op_grant || purge_grant || (walker_grant && !walker_write);
    assign install = walker_grant && walker_write;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            install_way[w] = walker_way == 3'(w);
        end
    end

    assign grant_set = ({8{if_grant}} & if_set)
                     | ({8{op_grant}} & op_set)
                     | ({8{purge_grant}} & purge_set)
                     | ({8{walker_grant}} & walker_set);
    assign grant_tag = ({64{if_grant}} & if_tag)
                     | ({64{op_grant}} & op_tag)
                     | ({64{purge_grant}} & purge_tag)
                     | ({64{walker_grant}} & walker_tag);

    for (genvar w = 0; w < WAYS; w++) begin : gen_way
        tlb_way_sram u_way (
            .clk        (clk),
            .enable     (read_grant || (install && install_way[w])),
            .write      (install && install_way[w]),
            .address    (grant_set),
            .write_data (walker_wdata),
            .read_data  (sram_rdata[w])
        );
    end

    // s1: address at the macros, state of the set
    always_ff @(posedge clk) begin
        if (reset) begin
            s1_read <= 1'b0;
            s1_lookup <= 1'b0;
            s1_walker_read <= 1'b0;
            s1_purge_read <= 1'b0;
            s1_write <= 1'b0;
        end else begin
            s1_read <= read_grant;
            s1_lookup <= if_grant || op_grant;
            s1_walker_read <= walker_grant && !walker_write;
            s1_purge_read <= purge_grant;
            s1_write <= install;
        end
    end

    always_ff @(posedge clk) begin
        s1_asid_only <= purge_grant && purge_asid_only;
        s1_write_way <= install_way;
        s1_set <= grant_set;
        s1_tag <= grant_tag;
        s1_valid_bits <= valid_bits[grant_set];
        s1_nru <= nru_bits[grant_set];
    end

    // s2: read register
    tlb_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (s1_read),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        for (int w = 0; w < WAYS; w++) begin
            s2_data[w] <= sram_rdata[w];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            s2_lookup <= 1'b0;
            s2_walker_read <= 1'b0;
            s2_purge_read <= 1'b0;
        end else begin
            s2_lookup <= s1_lookup;
            s2_walker_read <= s1_walker_read;
            s2_purge_read <= s1_purge_read;
        end
    end

    always_ff @(posedge clk) begin
        s2_asid_only <= s1_asid_only;
        s2_set <= s1_set;
        s2_tag <= s1_tag;
        s2_valid_bits <= s1_valid_bits;
        s2_nru <= s1_nru;
    end

    // tag compare and way select
    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            if (s2_asid_only) begin
                s2_hit[w] = s2_valid_bits[w] && (s2_data[w][63:52] == s2_tag[63:52]);
            end else begin
                s2_hit[w] = s2_valid_bits[w] && (s2_data[w][63:0] == s2_tag);
            end
        end
    end

    always_comb begin
        s2_first_hit = '0;
        for (int w = WAYS - 1; w >= 0; w--) begin
            if (s2_hit[w]) begin
                s2_first_hit = '0;
                s2_first_hit[w] = 1'b1;
            end
        end
    end

    always_comb begin
        s2_selected = '0;
        for (int w = 0; w < WAYS; w++) begin
            s2_selected = s2_selected | ({128{s2_first_hit[w]}} & s2_data[w]);
        end
    end

    // a way written since the purge read keeps its new entry
    assign purge_clear = s2_purge_read;
    assign purge_clear_mask = s2_hit & ~((s1_write && (s1_set == s2_set)) ? s1_write_way : '0);
    assign hit_update = s2_lookup && (|s2_hit);

    // s3
    always_ff @(posedge clk) begin
        if (reset) begin
            s3_lookup <= 1'b0;
            s3_walker_read <= 1'b0;
        end else begin
            s3_lookup <= s2_lookup;
            s3_walker_read <= s2_walker_read;
        end
    end

    always_ff @(posedge clk) begin
        s3_set <= s2_set;
        s3_hit_way <= s2_first_hit;
        s3_hit_vector <= s2_hit;
        s3_valid_bits <= s2_valid_bits;
        s3_nru <= s2_nru;
        s3_word <= s2_selected;
    end

    // parity of the hit way
    assign tag_parity_bad = ^{s3_word[127], s3_word[63:0]};
    assign result_parity_bad = ^s3_word[126:64];
    assign s3_hit = |s3_hit_way;
    assign s3_parity_error = s3_hit && (tag_parity_bad || result_parity_bad);
    assign s3_result = {s3_word[116], s3_word[114:64]};
    assign parity_clear = s3_lookup && s3_parity_error;
    assign parity_count = parity_clear;

    assign walker_rsp_valid = s3_walker_read;
    assign walker_rsp_hit = s3_hit_vector;
    assign walker_rsp_valid_bits = s3_valid_bits;
    assign walker_rsp_nru = s3_nru;

    // valid and nru state, install last so that it wins
    always_comb begin
        for (int s = 0; s < 256; s++) begin
            valid_next[s] = valid_bits[s];
            nru_next[s] = nru_bits[s];
            if (clear_all) begin
                valid_next[s] = '0;
            end
            if (purge_clear && (s2_set == 8'(s))) begin
                valid_next[s] = valid_next[s] & ~purge_clear_mask;
            end
            if (parity_clear && (s3_set == 8'(s))) begin
                valid_next[s] = valid_next[s] & ~s3_hit_way;
            end
            if (hit_update && (s2_set == 8'(s))) begin
                nru_next[s] = nru_mark(nru_next[s], s2_first_hit);
            end
            if (install && (walker_set == 8'(s))) begin
                valid_next[s] = valid_next[s] | install_way;
                nru_next[s] = nru_mark(nru_next[s], install_way);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 256; s++) begin
            if (reset) begin
                valid_bits[s] <= '0;
                nru_bits[s] <= '0;
            end else begin
                valid_bits[s] <= valid_next[s];
                nru_bits[s] <= nru_next[s];
            end
        end
    end

endmodule
