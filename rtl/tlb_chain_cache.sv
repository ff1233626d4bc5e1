module tlb_chain_cache (
    input  logic        clk,
    input  logic        reset,
    input  logic        clear,
    // held from a lookup until its result, and during a fill
    input  logic [19:0] anchor_index,
    input  logic        lookup_valid,
    output logic        result_valid,
    output logic        result_hit,
    output logic [23:0] result_head,
    output logic        parity_error,
    input  logic        fill_valid,
    input  logic [23:0] fill_head
);

    logic [6:0]   set_index;
    logic [12:0]  anchor_tag;
    logic [1:0][127:0] valid_bits;
    logic [127:0] replace_way;
    logic         read_pending;
    logic [63:0]  read_word [2];
    logic [1:0]   way_match;
    logic [1:0]   way_parity_ok;
    logic         match_way;
    logic         any_match;
    logic         lookup_hit;
    logic         lookup_parity_error;
    logic         last_match;
    logic         last_match_way;
    logic         fill_way;
    logic [63:0]  fill_word;

    assign set_index = anchor_index[6:0];
    assign anchor_tag = anchor_index[19:7];

    // result of a lookup
    always_comb begin
        for (int w = 0; w < 2; w++) begin
            way_match[w] = valid_bits[w][set_index] && (read_word[w][12:0] == anchor_tag);
            way_parity_ok[w] = !(^read_word[w]);
        end
    end

    assign any_match = |way_match;
    assign match_way = !way_match[0];
    assign lookup_hit = any_match && way_parity_ok[match_way] && read_word[match_way][37];
    assign lookup_parity_error = any_match && !way_parity_ok[match_way];

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            result_valid <= 1'b0;
            parity_error <= 1'b0;
            last_match <= 1'b0;
        end
        else begin
            read_pending <= lookup_valid;
            result_valid <= read_pending;
            parity_error <= read_pending && lookup_parity_error;
            if (read_pending) begin
                last_match <= any_match;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            result_hit <= lookup_hit;
            result_head <= read_word[match_way][36:13];
            last_match_way <= match_way;
        end
    end

    // an anchor that matched at its lookup is refilled in its own way, so a
    // refill after a parity error or a walk from memory never leaves two copies
    assign fill_way = last_match ? last_match_way : replace_way[set_index];
    assign fill_word[12:0] = anchor_tag;
    assign fill_word[36:13] = fill_head;
    assign fill_word[37] = 1'b1;
    assign fill_word[62:38] = '0;
    assign fill_word[63] = ^fill_word[62:0];

    // valid and replacement state
    always_ff @(posedge clk) begin
        if (reset || clear) begin
            valid_bits[0] <= '0;
            valid_bits[1] <= '0;
        end
        else if (fill_valid) begin
            valid_bits[fill_way][set_index] <= 1'b1;
        end
        else if (read_pending && lookup_parity_error) begin
            valid_bits[match_way][set_index] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            replace_way <= '0;
        end
        else if (fill_valid) begin
            replace_way[set_index] <= !fill_way;
        end
    end

    // one way in each macro
    for (genvar w = 0; w < 2; w++) begin : g_way
        tlb_chain_sram u_sram (
            .clk        (clk),
            .enable     (lookup_valid || (fill_valid && (fill_way == w[0]))),
            .write      (fill_valid && (fill_way == w[0])),
            .address    (set_index),
            .write_data (fill_word),
            .read_data  (read_word[w])
        );
    end

endmodule
