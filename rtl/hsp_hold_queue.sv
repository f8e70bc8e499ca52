module hsp_hold_queue #(
    parameter int HOLD_DEPTH  = 8,
    parameter int INDEX_WIDTH = $clog2(HOLD_DEPTH),
    parameter int COUNT_WIDTH = $clog2(HOLD_DEPTH + 1)
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   scan_en,

    input  logic [5:0]             probe_set,
    output logic [3:0]             probe_held,

    input  logic                   insert_early,
    input  logic                   insert_valid,
    input  logic [1:0]             insert_way,
    input  logic                   insert_inval,
    input  logic [11:0]            insert_uqid,
    input  logic                   insert_go,

    input  logic                   result_valid,
    input  logic [INDEX_WIDTH-1:0] result_index,
    input  logic                   result_stay,
    output logic                   result_last,

    input  logic                   fill_valid,
    input  logic [5:0]             fill_set,
    input  logic [1:0]             fill_way,

    output logic                   candidate_valid,
    output logic [INDEX_WIDTH-1:0] candidate_index,
    output logic [5:0]             candidate_set,
    output logic [1:0]             candidate_way,
    output logic                   candidate_inval,
    output logic [11:0]            candidate_uqid,
    input  logic                   candidate_take,
    output logic                   replay_waiting,

    output logic [COUNT_WIDTH-1:0] entry_count
);

    logic [HOLD_DEPTH-1:0]  entry_valid;
    logic [HOLD_DEPTH-1:0]  entry_first;
    logic [HOLD_DEPTH-1:0]  entry_last;
    logic [HOLD_DEPTH-1:0]  entry_go;
    logic [HOLD_DEPTH-1:0]  entry_busy;
    logic [INDEX_WIDTH-1:0] entry_next  [HOLD_DEPTH];
    logic [5:0]             entry_set   [HOLD_DEPTH];
    logic [1:0]             entry_way   [HOLD_DEPTH];
    logic                   entry_inval [HOLD_DEPTH];
    logic [11:0]            entry_uqid  [HOLD_DEPTH];

    logic [HOLD_DEPTH-1:0]  tail_match [4];
    logic [HOLD_DEPTH-1:0]  probe_tail [4];
    logic [5:0]             commit_set;
    logic [HOLD_DEPTH-1:0]  previous_tail;
    logic                   join_line;
    logic [INDEX_WIDTH-1:0] free_index;
    logic [HOLD_DEPTH-1:0]  fill_match;
    logic [HOLD_DEPTH-1:0]  eligible;
    logic                   pick_valid;
    logic [INDEX_WIDTH-1:0] pick_index;
    logic                   candidate_load;
    logic                   remove;
    logic                   promote;

    // tails of each way of the probed set, one cycle ahead of commit
    always_comb begin
        for (int way = 0; way < 4; way++) begin
            for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
                tail_match[way][entry] = entry_valid[entry] && entry_last[entry] &&
                                         entry_set[entry] == probe_set && entry_way[entry] == 2'(way);
            end
        end
    end

    always_ff @(posedge clk) begin
        commit_set <= probe_set;
        for (int way = 0; way < 4; way++) begin
            probe_tail[way] <= tail_match[way];
        end
    end

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            probe_held[way] = |probe_tail[way];
        end
    end

    function automatic logic [HOLD_DEPTH-1:0] lowest_one(input logic [HOLD_DEPTH-1:0] value);
        logic [HOLD_DEPTH-1:0] below;
        for (int position = 0; position < HOLD_DEPTH; position++) begin
            below[position] = |(value & ((HOLD_DEPTH'(1) << position) - HOLD_DEPTH'(1)));
        end
        return value & ~below;
    endfunction

    function automatic logic [INDEX_WIDTH-1:0] encode(input logic [HOLD_DEPTH-1:0] one_hot);
        logic [INDEX_WIDTH-1:0] index;
        index = '0;
        for (int position = 0; position < HOLD_DEPTH; position++) begin
            index = index | (one_hot[position] ? INDEX_WIDTH'(position) : INDEX_WIDTH'(0));
        end
        return index;
    endfunction

    // insertion place and the entry it joins
    assign free_index = encode(lowest_one(~entry_valid));

    assign previous_tail = probe_tail[insert_way];
    assign join_line = probe_held[insert_way];

    always_comb begin
        for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
            fill_match[entry] = fill_valid && entry_valid[entry] &&
                                entry_set[entry] == fill_set && entry_way[entry] == fill_way;
        end
    end

    // replay candidate
    assign eligible = entry_valid & entry_first & entry_go & ~entry_busy;

    assign pick_valid = |eligible;
    assign pick_index = encode(lowest_one(eligible));

    assign candidate_load = pick_valid && !candidate_valid;
    assign replay_waiting = pick_valid;

    always_ff @(posedge clk) begin
        if (!reset_n)
            candidate_valid <= 1'b0;
        else if (candidate_load)
            candidate_valid <= 1'b1;
        else if (candidate_take)
            candidate_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (candidate_load) begin
            candidate_index <= pick_index;
            candidate_set <= entry_set[pick_index];
            candidate_way <= entry_way[pick_index];
            candidate_inval <= entry_inval[pick_index];
            candidate_uqid <= entry_uqid[pick_index];
        end
    end

    // entry flags
    assign remove = result_valid && !result_stay;
    assign promote = remove && !entry_last[result_index];
    assign result_last = entry_last[result_index];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= '0;
            entry_first <= '0;
            entry_last <= '0;
            entry_go <= '0;
            entry_busy <= '0;
        end else begin
            entry_go <= entry_go | fill_match;

            if (candidate_load)
                entry_busy[pick_index] <= 1'b1;

            if (insert_valid) begin
                entry_valid[free_index] <= 1'b1;
                entry_first[free_index] <= !join_line;
                entry_last[free_index] <= 1'b1;
                entry_go[free_index] <= insert_go;
                entry_busy[free_index] <= 1'b0;
                if (join_line)
                    entry_last <= (entry_last & ~previous_tail) | (HOLD_DEPTH'(1) << free_index);
            end

            if (result_valid) begin
                entry_busy[result_index] <= 1'b0;
                if (result_stay)
                    entry_go[result_index] <= 1'b0;
                else
                    entry_valid[result_index] <= 1'b0;
            end

            if (promote)
                entry_first[entry_next[result_index]] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
            if (insert_valid && join_line && previous_tail[entry])
                entry_next[entry] <= free_index;
        end
    end

    // entry fields, clocked for every snoop at commit because the insert
    // decision itself arrives late in the cycle
    for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_entry
        logic entry_clk;

        hsp_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (insert_early && free_index == INDEX_WIDTH'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [5:0]  stored_set;
        logic [1:0]  stored_way;
        logic        stored_inval;
        logic [11:0] stored_uqid;

        always_ff @(posedge entry_clk) begin
            stored_set <= commit_set;
            stored_way <= insert_way;
            stored_inval <= insert_inval;
            stored_uqid <= insert_uqid;
        end

        assign entry_set[entry] = stored_set;
        assign entry_way[entry] = stored_way;
        assign entry_inval[entry] = stored_inval;
        assign entry_uqid[entry] = stored_uqid;
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            entry_count <= '0;
        else if (insert_valid && !remove)
            entry_count <= entry_count + 1'b1;
        else if (remove && !insert_valid)
            entry_count <= entry_count - 1'b1;
    end

    // assertions are armed once reset_n has been seen low for the minimum reset length, because
    // every register may start at any value; both variables start at zero in simulation only
    logic [3:0] reset_low_cycles = 4'd0;
    logic       checks_armed = 1'b0;

    always @(posedge clk) begin
        if (reset_n)
            reset_low_cycles <= 4'd0;
        else if (reset_low_cycles != 4'd8)
            reset_low_cycles <= reset_low_cycles + 4'd1;
        if (reset_low_cycles == 4'd8)
            checks_armed <= 1'b1;
    end

    // one commit a cycle, and a held snoop always finds a place
    always @(posedge clk) begin
        if (checks_armed && reset_n) begin
            assert (!(insert_valid && result_valid));
            assert (!(insert_valid && &entry_valid));
            assert (!(insert_valid && !insert_early));
            assert (!(result_valid && !entry_valid[result_index]));
        end
    end

endmodule
