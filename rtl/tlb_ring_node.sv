module tlb_ring_node (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        scan_en,
    input  logic        ring_in_valid,
    input  logic        ring_in_start,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_start,
    output logic [7:0]  ring_out_data,
    output logic [85:0] cfg_word,
    output logic        cfg_send,
    input  logic        cfg_launch,
    input  logic        cfg_done,
    input  logic        cfg_busy,
    input  logic        core_in_reset,
    input  logic [63:0] counters
);

    localparam logic [31:0] ID_VALUE = 32'h544c4201;

    localparam logic [5:0] ADDR_ID = 6'h00;
    localparam logic [5:0] ADDR_ANCHOR_BASE = 6'h01;
    localparam logic [5:0] ADDR_ANCHOR_SIZE = 6'h02;
    localparam logic [5:0] ADDR_INV_BASE = 6'h03;
    localparam logic [5:0] ADDR_INV_SIZE = 6'h04;
    localparam logic [5:0] ADDR_CHAIN_LIMIT = 6'h05;
    localparam logic [5:0] ADDR_CONTROL = 6'h06;
    localparam logic [5:0] ADDR_STATUS = 6'h07;
    localparam logic [5:0] ADDR_PARITY_ERRORS = 6'h08;
    localparam logic [5:0] ADDR_L2_ERRORS = 6'h09;
    localparam logic [5:0] ADDR_CHAIN_LIMITS = 6'h0a;
    localparam logic [5:0] ADDR_PAGE_FAULTS = 6'h0b;

    // frame state
    logic        forwarding;
    logic        frame_active;
    logic [2:0]  byte_index;
    logic        frame_addressed;
    logic        frame_write;
    logic [5:0]  frame_address;
    logic [7:0]  in_check;
    logic [7:0]  out_check;
    logic [31:0] write_data;
    logic [31:8] read_data;

    logic        frame_byte;
    logic        answer_byte;
    logic        check_good;
    logic        frame_commit;
    logic [7:0]  out_data_next;
    logic        out_valid;
    logic        out_start;
    logic [31:0] register_value;

    // registers
    logic [31:0] anchor_base;
    logic [4:0]  anchor_size;
    logic [31:0] inv_base;
    logic [4:0]  inv_size;
    logic [7:0]  chain_limit;
    logic        walker_enable;
    logic        cache_enable;
    logic        purge_all;
    logic        purge_all_carried;
    logic        counter_clear;
    logic        counter_clear_carried;

    logic        control_write;
    logic        anchor_base_enable;
    logic        anchor_size_enable;
    logic        inv_base_enable;
    logic        inv_size_enable;
    logic        chain_limit_enable;
    logic        anchor_base_clk;
    logic        anchor_size_clk;
    logic        inv_base_clk;
    logic        inv_size_clk;
    logic        chain_limit_clk;

    // byte classification
    assign frame_byte = ring_in_valid & ~ring_in_start & frame_active;
    assign answer_byte = frame_byte & frame_addressed;
    assign check_good = in_check == ring_in_data;
    assign frame_commit = answer_byte & (byte_index == 3'd6) & frame_write & check_good;

    // frame tracking
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            forwarding <= 1'b0;
        end else if (ring_in_valid & ring_in_start) begin
            forwarding <= 1'b1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            frame_active <= 1'b0;
        end else if (ring_in_valid & ring_in_start) begin
            frame_active <= 1'b1;
        end else if (~ring_in_valid | (byte_index == 3'd6)) begin
            frame_active <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            byte_index <= 3'd0;
        end else if (ring_in_valid & ring_in_start) begin
            byte_index <= 3'd1;
        end else if (frame_byte) begin
            byte_index <= byte_index + 3'd1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            frame_addressed <= 1'b0;
        end else if (ring_in_valid & ring_in_start) begin
            frame_addressed <= ring_in_data == 8'd0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            frame_write <= 1'b0;
        end else if (frame_byte & (byte_index == 3'd1)) begin
            frame_write <= ring_in_data[7];
        end
    end

    always_ff @(posedge ring_clk) begin
        if (frame_byte & (byte_index == 3'd1)) begin
            frame_address <= ring_in_data[5:0];
        end
    end

    // write data, least significant byte first
    always_ff @(posedge ring_clk) begin
        if (frame_byte & (byte_index >= 3'd2) & (byte_index <= 3'd5)) begin
            write_data <= {ring_in_data, write_data[31:8]};
        end
    end

    // check bytes
    always_ff @(posedge ring_clk) begin
        if (frame_byte & (byte_index == 3'd1)) begin
            in_check <= ring_in_data;
            out_check <= out_data_next;
        end else if (frame_byte & (byte_index <= 3'd5)) begin
            in_check <= in_check ^ ring_in_data;
            out_check <= out_check ^ out_data_next;
        end
    end

    // register read
    always_comb begin
        case (frame_address)
            ADDR_ID: register_value = ID_VALUE;
            ADDR_ANCHOR_BASE: register_value = anchor_base;
            ADDR_ANCHOR_SIZE: register_value = {27'd0, anchor_size};
            ADDR_INV_BASE: register_value = inv_base;
            ADDR_INV_SIZE: register_value = {27'd0, inv_size};
            ADDR_CHAIN_LIMIT: register_value = {24'd0, chain_limit};
            ADDR_CONTROL: register_value = {28'd0, counter_clear, purge_all, cache_enable, walker_enable};
            ADDR_STATUS: register_value = {30'd0, core_in_reset, cfg_busy};
            ADDR_PARITY_ERRORS: register_value = {16'd0, counters[15:0]};
            ADDR_L2_ERRORS: register_value = {16'd0, counters[31:16]};
            ADDR_CHAIN_LIMITS: register_value = {16'd0, counters[47:32]};
            ADDR_PAGE_FAULTS: register_value = {16'd0, counters[63:48]};
            default: register_value = 32'd0;
        endcase
    end

    // the whole value is taken at byte 2, so the four bytes of a counter
    // come from one snapshot
    always_ff @(posedge ring_clk) begin
        if (answer_byte & (byte_index == 3'd2)) begin
            read_data <= register_value[31:8];
        end
    end

    // outgoing byte
    always_comb begin
        out_data_next = ring_in_data;
        if (ring_in_start) begin
            out_data_next = ring_in_data - 8'd1;
        end else if (answer_byte) begin
            case (byte_index)
                3'd1: out_data_next = ring_in_data | 8'h40;
                3'd2: out_data_next = frame_write ? ring_in_data : register_value[7:0];
                3'd3: out_data_next = frame_write ? ring_in_data : read_data[15:8];
                3'd4: out_data_next = frame_write ? ring_in_data : read_data[23:16];
                3'd5: out_data_next = frame_write ? ring_in_data : read_data[31:24];
                3'd6: out_data_next = check_good ? out_check : ~out_check;
                default: out_data_next = ring_in_data;
            endcase
        end
    end

    // forwarding, one cycle of delay
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            out_valid <= 1'b0;
            out_start <= 1'b0;
        end else begin
            out_valid <= ring_in_valid & (forwarding | ring_in_start);
            out_start <= ring_in_valid & ring_in_start;
        end
    end

    // the byte loaded at the edge that asserts the reset is masked as well
    assign ring_out_valid = out_valid & ~ring_reset;
    assign ring_out_start = out_start & ~ring_reset;

    always_ff @(posedge ring_clk) begin
        ring_out_data <= out_data_next;
    end

    // table registers, one clock gate each
    assign anchor_base_enable = ring_reset | (frame_commit & (frame_address == ADDR_ANCHOR_BASE));
    assign anchor_size_enable = ring_reset | (frame_commit & (frame_address == ADDR_ANCHOR_SIZE));
    assign inv_base_enable = ring_reset | (frame_commit & (frame_address == ADDR_INV_BASE));
    assign inv_size_enable = ring_reset | (frame_commit & (frame_address == ADDR_INV_SIZE));
    assign chain_limit_enable = ring_reset | (frame_commit & (frame_address == ADDR_CHAIN_LIMIT));

    tlb_clock_gate u_anchor_base_gate (
        .clk       (ring_clk),
        .enable    (anchor_base_enable),
        .scan_en   (scan_en),
        .gated_clk (anchor_base_clk)
    );

    tlb_clock_gate u_anchor_size_gate (
        .clk       (ring_clk),
        .enable    (anchor_size_enable),
        .scan_en   (scan_en),
        .gated_clk (anchor_size_clk)
    );

    tlb_clock_gate u_inv_base_gate (
        .clk       (ring_clk),
        .enable    (inv_base_enable),
        .scan_en   (scan_en),
        .gated_clk (inv_base_clk)
    );

    tlb_clock_gate u_inv_size_gate (
        .clk       (ring_clk),
        .enable    (inv_size_enable),
        .scan_en   (scan_en),
        .gated_clk (inv_size_clk)
    );

    tlb_clock_gate u_chain_limit_gate (
        .clk       (ring_clk),
        .enable    (chain_limit_enable),
        .scan_en   (scan_en),
        .gated_clk (chain_limit_clk)
    );

    always_ff @(posedge anchor_base_clk) begin
        if (ring_reset) begin
            anchor_base <= 32'd0;
        end else begin
            anchor_base <= write_data;
        end
    end

    always_ff @(posedge anchor_size_clk) begin
        if (ring_reset) begin
            anchor_size <= 5'd0;
        end else begin
            anchor_size <= write_data[4:0];
        end
    end

    always_ff @(posedge inv_base_clk) begin
        if (ring_reset) begin
            inv_base <= 32'd0;
        end else begin
            inv_base <= write_data;
        end
    end

    always_ff @(posedge inv_size_clk) begin
        if (ring_reset) begin
            inv_size <= 5'd0;
        end else begin
            inv_size <= write_data[4:0];
        end
    end

    always_ff @(posedge chain_limit_clk) begin
        if (ring_reset) begin
            chain_limit <= 8'd8;
        end else begin
            chain_limit <= write_data[7:0];
        end
    end

    // control register
    assign control_write = frame_commit & (frame_address == ADDR_CONTROL);
    assign cfg_send = control_write;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            walker_enable <= 1'b0;
            cache_enable <= 1'b0;
        end else if (control_write) begin
            walker_enable <= write_data[0];
            cache_enable <= write_data[1];
        end
    end

    // purge all and counter clear stay set until the core domain has
    // taken a word that carried them. A write of 1 made after that word
    // was sent is left for the next word.
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            purge_all <= 1'b0;
        end else if (control_write & write_data[2]) begin
            purge_all <= 1'b1;
        end else if (cfg_done & purge_all_carried) begin
            purge_all <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            purge_all_carried <= 1'b0;
        end else if (control_write & write_data[2]) begin
            purge_all_carried <= 1'b0;
        end else if (cfg_launch) begin
            purge_all_carried <= purge_all;
        end else if (cfg_done) begin
            purge_all_carried <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            counter_clear <= 1'b0;
        end else if (control_write & write_data[3]) begin
            counter_clear <= 1'b1;
        end else if (cfg_done & counter_clear_carried) begin
            counter_clear <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            counter_clear_carried <= 1'b0;
        end else if (control_write & write_data[3]) begin
            counter_clear_carried <= 1'b0;
        end else if (cfg_launch) begin
            counter_clear_carried <= counter_clear;
        end else if (cfg_done) begin
            counter_clear_carried <= 1'b0;
        end
    end

    assign cfg_word = {counter_clear, purge_all, cache_enable, walker_enable, chain_limit, inv_size, inv_base, anchor_size, anchor_base};

endmodule
