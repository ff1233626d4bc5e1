module tlb_miss_queue (
    input  logic        clk,
    input  logic        reset,

    input  logic [63:0] if_s2_tag,
    input  logic [63:0] op_s2_tag,

    input  logic        if_miss_valid,
    input  logic        if_miss_store,
    input  logic [3:0]  if_miss_id,
    output logic        if_miss_queued,
    input  logic        op_miss_valid,
    input  logic        op_miss_store,
    input  logic [3:0]  op_miss_id,
    output logic        op_miss_queued,

    output logic        if_wake_valid,
    output logic [3:0]  if_wake_id,
    output logic [1:0]  if_wake_status,
    output logic        op_wake_valid,
    output logic [3:0]  op_wake_id,
    output logic [1:0]  op_wake_status,

    output logic        walk_valid,
    output logic [2:0]  walk_index,
    output logic [63:0] walk_tag,
    output logic        walk_store,
    input  logic        walk_take,
    input  logic        done_valid,
    input  logic [2:0]  done_index,
    input  logic [1:0]  done_status
);

    localparam int ENTRIES = 8;
    localparam logic [1:0] WAITING = 2'd0;
    localparam logic [1:0] WALKING = 2'd1;
    localparam logic [1:0] FINISHED = 2'd2;

    logic [ENTRIES-1:0] entry_valid;
    logic [1:0]         entry_state [ENTRIES];
    logic [63:0]        entry_tag [ENTRIES];
    logic               entry_store [ENTRIES];
    logic [1:0]         entry_status [ENTRIES];
    logic [15:0]        entry_waiters [ENTRIES][2];
    logic [ENTRIES-1:0] older [ENTRIES];

    logic [ENTRIES-1:0] waiting;
    logic [ENTRIES-1:0] open_entry;
    logic [ENTRIES-1:0] finished;

    logic [63:0]        s2_tag [2];
    logic [ENTRIES-1:0] s2_match [2];
    logic [1:0]         s2_ahead [2];
    logic [63:0]        s3_tag [2];
    logic [ENTRIES-1:0] s3_match [2];
    logic [1:0]         s3_ahead [2];
    logic               s3_pair;
    logic [1:0]         allocated;
    logic [2:0]         allocated_index [2];

    logic [1:0]         miss_valid;
    logic [1:0]         miss_store;
    logic [3:0]         miss_id [2];
    logic [ENTRIES-1:0] match [2];
    logic [1:0]         join_entry;
    logic [1:0]         need_alloc;
    logic [1:0]         queued;
    logic               any_free;
    logic               two_free;
    logic [2:0]         first_free;
    logic [2:0]         second_free;
    logic               if_alloc;
    logic               op_shares;
    logic               op_alloc;
    logic [2:0]         op_alloc_index;
    logic [ENTRIES-1:0] new_entry;
    logic [ENTRIES-1:0] new_by_if;

    logic [1:0]         wake_valid;
    logic [2:0]         wake_entry [2];
    logic [3:0]         wake_id [2];
    logic [ENTRIES-1:0] oldest;
    logic [15:0]        joined [ENTRIES][2];
    logic [15:0]        woken [ENTRIES][2];
    logic [15:0]        remaining [ENTRIES][2];
    logic [ENTRIES-1:0] join_store;
    logic [ENTRIES-1:0] drained;

    assign s2_tag[0] = if_s2_tag;
    assign s2_tag[1] = op_s2_tag;
    assign miss_valid = {op_miss_valid, if_miss_valid};
    assign miss_store = {op_miss_store, if_miss_store};
    assign miss_id[0] = if_miss_id;
    assign miss_id[1] = op_miss_id;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            waiting[i] = entry_valid[i] && (entry_state[i] == WAITING);
            open_entry[i] = entry_valid[i] && (entry_state[i] != FINISHED);
            finished[i] = entry_valid[i] && (entry_state[i] == FINISHED);
        end
    end

    // tag compare one stage ahead of the decision
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                s2_match[p][i] = entry_valid[i] && (entry_tag[i] == s2_tag[p]);
            end
            for (int q = 0; q < 2; q++) begin
                s2_ahead[p][q] = s2_tag[p] == s3_tag[q];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            s3_tag[p] <= s2_tag[p];
            s3_match[p] <= s2_match[p];
            s3_ahead[p] <= s2_ahead[p];
        end
        s3_pair <= s2_tag[0] == s2_tag[1];
    end

    // entries allocated at the last edge were not seen by the compare
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            match[p] = s3_match[p] & entry_valid;
            for (int q = 0; q < 2; q++) begin
                if (s3_ahead[p][q] && allocated[q]) begin
                    match[p][allocated_index[q]] = 1'b1;
                end
            end
            join_entry[p] = miss_valid[p] && (|(match[p] & open_entry));
            need_alloc[p] = miss_valid[p] && (match[p] == '0);
        end
    end

    // free entries
    always_comb begin
        any_free = 1'b0;
        two_free = 1'b0;
        first_free = '0;
        second_free = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (!entry_valid[i]) begin
                two_free = any_free;
                second_free = first_free;
                any_free = 1'b1;
                first_free = 3'(i);
            end
        end
    end

    // allocation, both ports on one new tag share an entry
    assign if_alloc = need_alloc[0] && any_free;
    assign op_shares = need_alloc[1] && need_alloc[0] && s3_pair;
    assign op_alloc = need_alloc[1] && !op_shares && (if_alloc ? two_free : any_free);
    assign op_alloc_index = if_alloc ? second_free : first_free;
    assign queued[0] = join_entry[0] || if_alloc;
    assign queued[1] = join_entry[1] || op_alloc || (op_shares && if_alloc);
    assign if_miss_queued = queued[0];
    assign op_miss_queued = queued[1];

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            new_by_if[i] = if_alloc && (first_free == 3'(i));
            new_entry[i] = new_by_if[i] || (op_alloc && (op_alloc_index == 3'(i)));
        end
    end

    // wake-ups, lowest entry and lowest id first
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            wake_valid[p] = 1'b0;
            wake_entry[p] = '0;
            wake_id[p] = '0;
            for (int i = ENTRIES - 1; i >= 0; i--) begin
                if (finished[i] && (entry_waiters[i][p] != '0)) begin
                    wake_valid[p] = 1'b1;
                    wake_entry[p] = 3'(i);
                end
            end
            for (int k = 15; k >= 0; k--) begin
                if (entry_waiters[wake_entry[p]][p][k]) begin
                    wake_id[p] = 4'(k);
                end
            end
        end
    end

    assign if_wake_valid = wake_valid[0];
    assign if_wake_id = wake_id[0];
    assign if_wake_status = entry_status[wake_entry[0]];
    assign op_wake_valid = wake_valid[1];
    assign op_wake_id = wake_id[1];
    assign op_wake_status = entry_status[wake_entry[1]];

    // waiter updates
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            join_store[i] = 1'b0;
            for (int p = 0; p < 2; p++) begin
                joined[i][p] = '0;
                woken[i][p] = '0;
                if (miss_valid[p] && match[p][i] && open_entry[i]) begin
                    joined[i][p] = id_bit(miss_id[p]);
                    join_store[i] = join_store[i] || miss_store[p];
                end
                if (wake_valid[p] && (wake_entry[p] == 3'(i))) begin
                    woken[i][p] = id_bit(wake_id[p]);
                end
                remaining[i][p] = (entry_waiters[i][p] | joined[i][p]) & ~woken[i][p];
            end
            drained[i] = finished[i] && (remaining[i][0] == '0) && (remaining[i][1] == '0);
        end
    end

    // oldest waiting entry goes to the walker
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            oldest[i] = waiting[i];
            for (int j = 0; j < ENTRIES; j++) begin
                if ((j != i) && waiting[j] && older[j][i]) begin
                    oldest[i] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        walk_index = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (oldest[i]) begin
                walk_index = 3'(i);
            end
        end
    end

    assign walk_valid = |waiting;
    assign walk_tag = entry_tag[walk_index];
    assign walk_store = entry_store[walk_index];

    // entry state
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (reset) begin
                entry_valid[i] <= 1'b0;
                entry_state[i] <= WAITING;
            end else if (new_entry[i]) begin
                entry_valid[i] <= 1'b1;
                entry_state[i] <= WAITING;
            end else if (walk_take && (walk_index == 3'(i))) begin
                entry_state[i] <= WALKING;
            end else if (done_valid && (done_index == 3'(i))) begin
                entry_state[i] <= FINISHED;
            end else if (drained[i]) begin
                entry_valid[i] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (new_entry[i]) begin
                entry_tag[i] <= new_by_if[i] ? s3_tag[0] : s3_tag[1];
            end
            if (done_valid && (done_index == 3'(i))) begin
                entry_status[i] <= done_status;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (new_by_if[i]) begin
                entry_store[i] <= miss_store[0] || (op_shares && miss_store[1]);
                entry_waiters[i][0] <= id_bit(miss_id[0]);
                entry_waiters[i][1] <= op_shares ? id_bit(miss_id[1]) : '0;
            end else if (new_entry[i]) begin
                entry_store[i] <= miss_store[1];
                entry_waiters[i][0] <= '0;
                entry_waiters[i][1] <= id_bit(miss_id[1]);
            end else begin
                entry_store[i] <= entry_store[i] || join_store[i];
                entry_waiters[i][0] <= remaining[i][0];
                entry_waiters[i][1] <= remaining[i][1];
            end
        end
    end

    // allocation order
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            for (int j = 0; j < ENTRIES; j++) begin
                if (new_entry[i] && new_entry[j]) begin
                    older[i][j] <= new_by_if[i];
                end else if (new_entry[i]) begin
                    older[i][j] <= 1'b0;
                end else if (new_entry[j]) begin
                    older[i][j] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            allocated <= '0;
        end else begin
            allocated[0] <= if_alloc;
            allocated[1] <= op_alloc || (op_shares && if_alloc);
        end
    end

    always_ff @(posedge clk) begin
        allocated_index[0] <= first_free;
        allocated_index[1] <= op_shares ? first_free : op_alloc_index;
    end

    function automatic logic [15:0] id_bit(input logic [3:0] id);
        logic [15:0] decoded;
        decoded = '0;
        decoded[id] = 1'b1;
        return decoded;
    endfunction

endmodule
