module hsp_tag_pipe #(
    parameter int HOLD_DEPTH  = 8,
    parameter int INDEX_WIDTH = $clog2(HOLD_DEPTH),
    parameter int COUNT_WIDTH = $clog2(HOLD_DEPTH + 1)
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   scan_en,
    input  logic                   accepting,

    input  logic                   look_valid,
    input  logic                   look_fetch,
    input  logic [37:0]            look_tag,
    input  logic [5:0]             look_set,
    input  logic [6:0]             look_slot,
    output logic                   look_taken,

    input  logic                   snp_valid,
    input  logic                   snp_inval,
    input  logic [37:0]            snp_tag,
    input  logic [5:0]             snp_set,
    input  logic [11:0]            snp_uqid,
    output logic                   snp_taken,

    input  logic                   fetch_credit,
    input  logic                   rsp_credit,

    input  logic                   fill_valid,
    input  logic [5:0]             fill_set,
    input  logic [1:0]             fill_way,

    output logic [5:0]             view_set,
    input  logic [3:0]             view_pending,
    input  logic [3:0]             view_filled,
    input  logic [3:0]             view_bound,
    input  logic [3:0]             view_arriving,

    output logic [5:0]             probe_set,
    input  logic [3:0]             probe_held,
    output logic                   insert_early,
    output logic                   insert_valid,
    output logic [1:0]             insert_way,
    output logic                   insert_inval,
    output logic [11:0]            insert_uqid,
    output logic                   insert_go,
    output logic                   result_valid,
    output logic [INDEX_WIDTH-1:0] result_index,
    output logic                   result_stay,
    input  logic                   result_last,
    input  logic                   candidate_valid,
    input  logic [INDEX_WIDTH-1:0] candidate_index,
    input  logic [5:0]             candidate_set,
    input  logic [1:0]             candidate_way,
    input  logic                   candidate_inval,
    input  logic [11:0]            candidate_uqid,
    output logic                   candidate_take,
    input  logic                   replay_waiting,
    input  logic [COUNT_WIDTH-1:0] entry_count,

    input  logic                   refetch_valid,
    input  logic [5:0]             refetch_set,
    input  logic [1:0]             refetch_way,
    output logic                   refetch_take,

    output logic [5:0]             op_set,
    output logic [3:0]             op_allocate,
    output logic [3:0]             op_bind,
    output logic                   op_bound,
    output logic [6:0]             op_slot,
    output logic [3:0]             op_slot_write,
    output logic [3:0]             op_recall,
    output logic [3:0]             op_free,
    output logic [3:0]             op_hold,
    output logic [3:0]             op_unhold,

    output logic                   commit_fetch_valid,
    output logic [37:0]            commit_fetch_tag,
    output logic [5:0]             commit_fetch_set,
    output logic [1:0]             commit_fetch_way,
    output logic                   commit_retry_valid,
    output logic [6:0]             commit_retry_slot,
    output logic                   commit_rsp_valid,
    output logic [3:0]             commit_rsp_opcode,
    output logic [11:0]            commit_rsp_uqid
);

    localparam logic [3:0] RSP_I_HIT_I = 4'h4;
    localparam logic [3:0] RSP_S_HIT_SE = 4'h1;
    localparam logic [3:0] RSP_I_HIT_SE = 4'h5;

    // lookup input queue
    logic        look_entry_fetch [4];
    logic [37:0] look_entry_tag   [4];
    logic [5:0]  look_entry_set   [4];
    logic [6:0]  look_entry_slot  [4];
    logic [1:0]  look_write_index;
    logic [1:0]  look_read_index;
    logic [2:0]  look_count;
    logic        look_write;
    logic        look_head_valid;

    assign look_write = look_valid && accepting;
    assign look_head_valid = look_count != 3'd0;

    for (genvar entry = 0; entry < 4; entry++) begin : g_look_entry
        logic entry_clk;

        hsp_clock_gate u_gate (
            .clk         (clk),
            .enable      (look_write && look_write_index == 2'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic        stored_fetch;
        logic [37:0] stored_tag;
        logic [5:0]  stored_set;
        logic [6:0]  stored_slot;

        always_ff @(posedge entry_clk) begin
            stored_fetch <= look_fetch;
            stored_tag <= look_tag;
            stored_set <= look_set;
            stored_slot <= look_slot;
        end

        assign look_entry_fetch[entry] = stored_fetch;
        assign look_entry_tag[entry] = stored_tag;
        assign look_entry_set[entry] = stored_set;
        assign look_entry_slot[entry] = stored_slot;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            look_write_index <= '0;
            look_read_index <= '0;
            look_count <= '0;
        end else begin
            if (look_write)
                look_write_index <= look_write_index + 2'd1;
            if (look_taken)
                look_read_index <= look_read_index + 2'd1;
            if (look_write && !look_taken)
                look_count <= look_count + 3'd1;
            else if (look_taken && !look_write)
                look_count <= look_count - 3'd1;
        end
    end

    // snoop input queue
    logic        snp_entry_inval [4];
    logic [37:0] snp_entry_tag   [4];
    logic [5:0]  snp_entry_set   [4];
    logic [11:0] snp_entry_uqid  [4];
    logic [1:0]  snp_write_index;
    logic [1:0]  snp_read_index;
    logic [2:0]  snp_count;
    logic        snp_write;
    logic        snp_head_valid;

    assign snp_write = snp_valid && accepting;
    assign snp_head_valid = snp_count != 3'd0;

    for (genvar entry = 0; entry < 4; entry++) begin : g_snp_entry
        logic entry_clk;

        hsp_clock_gate u_gate (
            .clk         (clk),
            .enable      (snp_write && snp_write_index == 2'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic        stored_inval;
        logic [37:0] stored_tag;
        logic [5:0]  stored_set;
        logic [11:0] stored_uqid;

        always_ff @(posedge entry_clk) begin
            stored_inval <= snp_inval;
            stored_tag <= snp_tag;
            stored_set <= snp_set;
            stored_uqid <= snp_uqid;
        end

        assign snp_entry_inval[entry] = stored_inval;
        assign snp_entry_tag[entry] = stored_tag;
        assign snp_entry_set[entry] = stored_set;
        assign snp_entry_uqid[entry] = stored_uqid;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            snp_write_index <= '0;
            snp_read_index <= '0;
            snp_count <= '0;
        end else begin
            if (snp_write)
                snp_write_index <= snp_write_index + 2'd1;
            if (snp_taken)
                snp_read_index <= snp_read_index + 2'd1;
            if (snp_write && !snp_taken)
                snp_count <= snp_count + 3'd1;
            else if (snp_taken && !snp_write)
                snp_count <= snp_count - 3'd1;
        end
    end

    // pipeline registers
    logic                   read_valid;
    logic                   read_lookup;
    logic                   read_snoop;
    logic                   read_replay;
    logic                   read_refetch;
    logic                   read_fetch;
    logic [37:0]            read_tag;
    logic [5:0]             read_set;
    logic [6:0]             read_slot;
    logic                   read_inval;
    logic [11:0]            read_uqid;
    logic [1:0]             read_way;
    logic [INDEX_WIDTH-1:0] read_entry;

    logic                   data_valid;
    logic                   data_lookup;
    logic                   data_snoop;
    logic                   data_replay;
    logic                   data_refetch;
    logic                   data_fetch;
    logic [37:0]            data_tag;
    logic [5:0]             data_set;
    logic [6:0]             data_slot;
    logic                   data_inval;
    logic [11:0]            data_uqid;
    logic [1:0]             data_way;
    logic [INDEX_WIDTH-1:0] data_entry;
    logic [37:0]            data_tags [4];
    logic [3:0]             data_fill_here;

    logic                   commit_writeback;
    logic [5:0]             commit_writeback_set;
    logic [37:0]            commit_writeback_tags [4];

    // credits held for fetch_ and rsp_
    logic [2:0] fetch_credits;
    logic [2:0] rsp_credits;
    logic       fetch_spend;
    logic       fetch_refund;
    logic       rsp_spend;
    logic       rsp_refund;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fetch_credits <= '0;
            rsp_credits <= '0;
        end else begin
            fetch_credits <= fetch_credits + 3'(fetch_credit) + 3'(fetch_refund) - 3'(fetch_spend);
            rsp_credits <= rsp_credits + 3'(rsp_credit) + 3'(rsp_refund) - 3'(rsp_spend);
        end
    end

    // tag port arbitration: write-back, replay, snoop, refetch, lookup
    logic       look_head_fetch;
    logic [37:0] look_head_tag;
    logic [5:0] look_head_set;
    logic [6:0] look_head_slot;
    logic       snp_head_inval;
    logic [37:0] snp_head_tag;
    logic [5:0] snp_head_set;
    logic [11:0] snp_head_uqid;
    logic       fetch_available;
    logic       rsp_available;
    logic       hold_space;
    logic       replay_request;
    logic       snoop_request;
    logic       refetch_request;
    logic       lookup_request;
    logic       grant_replay;
    logic       grant_snoop;
    logic       grant_refetch;
    logic       grant_lookup;
    logic       grant_any;
    logic [5:0] grant_set;
    logic       tag_chip_enable;
    logic [5:0] tag_address;
    logic [255:0] tag_write_data;
    logic [255:0] tag_read_data;
    logic [COUNT_WIDTH+1:0] hold_claimed;

    function automatic logic set_busy(input logic [5:0] set, input logic read_busy, input logic [5:0] read_busy_set,
                                      input logic data_busy, input logic [5:0] data_busy_set);
        return (read_busy && read_busy_set == set) || (data_busy && data_busy_set == set);
    endfunction

    assign look_head_fetch = look_entry_fetch[look_read_index];
    assign look_head_tag = look_entry_tag[look_read_index];
    assign look_head_set = look_entry_set[look_read_index];
    assign look_head_slot = look_entry_slot[look_read_index];
    assign snp_head_inval = snp_entry_inval[snp_read_index];
    assign snp_head_tag = snp_entry_tag[snp_read_index];
    assign snp_head_set = snp_entry_set[snp_read_index];
    assign snp_head_uqid = snp_entry_uqid[snp_read_index];

    assign fetch_available = fetch_credits != 3'd0;
    assign rsp_available = rsp_credits != 3'd0;

    // a snoop claims a hold queue place from the tag port until its commit
    assign hold_claimed = (COUNT_WIDTH+2)'(entry_count) + (COUNT_WIDTH+2)'(read_snoop) + (COUNT_WIDTH+2)'(data_snoop);
    assign hold_space = hold_claimed < (COUNT_WIDTH+2)'(HOLD_DEPTH);

    // new snoops and lookups wait while a held snoop waits for the candidate register, so that
    // a snoop to a line freed by a replay is not answered ahead of the line's next held snoop
    assign replay_request = candidate_valid && rsp_available &&
                            !set_busy(candidate_set, read_valid, read_set, data_valid, data_set);
    assign snoop_request = snp_head_valid && rsp_available && hold_space && !replay_waiting &&
                           !set_busy(snp_head_set, read_valid, read_set, data_valid, data_set);
    assign refetch_request = refetch_valid && fetch_available &&
                             !set_busy(refetch_set, read_valid, read_set, data_valid, data_set);
    assign lookup_request = look_head_valid && fetch_available && !replay_waiting &&
                            !set_busy(look_head_set, read_valid, read_set, data_valid, data_set);

    // A requester that an op passes over at a contest keeps a claim until it enters: a snoop gives
    // way to a refetch or lookup that holds a claim, and a refetch to a lookup that holds one.
    // The refetch register and the lookup head leave only by entering, so a claim is always that
    // of the op that was passed over, whatever ops of other sets enter between the contests.
    logic refetch_claim;
    logic lookup_claim;
    logic snoop_first;
    logic refetch_first;

    assign snoop_first = snoop_request && !(refetch_claim && refetch_request) && !(lookup_claim && lookup_request);
    assign refetch_first = refetch_request && !(lookup_claim && lookup_request);

    assign grant_replay = !commit_writeback && replay_request;
    assign grant_snoop = !commit_writeback && !replay_request && snoop_first;
    assign grant_refetch = !commit_writeback && !replay_request && !snoop_first && refetch_first;
    assign grant_lookup = !commit_writeback && !replay_request && !snoop_first && !refetch_first && lookup_request;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            refetch_claim <= 1'b0;
            lookup_claim <= 1'b0;
        end else begin
            if (grant_snoop && refetch_request)
                refetch_claim <= 1'b1;
            else if (grant_refetch)
                refetch_claim <= 1'b0;
            if ((grant_snoop || grant_refetch) && lookup_request)
                lookup_claim <= 1'b1;
            else if (grant_lookup)
                lookup_claim <= 1'b0;
        end
    end
    assign grant_any = grant_replay || grant_snoop || grant_refetch || grant_lookup;

    assign candidate_take = grant_replay;
    assign snp_taken = grant_snoop;
    assign refetch_take = grant_refetch;
    assign look_taken = grant_lookup;
    assign fetch_spend = grant_refetch || grant_lookup;
    assign rsp_spend = grant_replay || grant_snoop;

    always_comb begin
        grant_set = look_head_set;
        if (grant_replay)
            grant_set = candidate_set;
        else if (grant_snoop)
            grant_set = snp_head_set;
        else if (grant_refetch)
            grant_set = refetch_set;
    end

    // tag array
    assign tag_chip_enable = commit_writeback || grant_any;
    assign tag_address = commit_writeback ? commit_writeback_set : grant_set;

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            tag_write_data[64*way +: 64] = {26'd0, commit_writeback_tags[way]};
        end
    end

    hsp_sram_64x256 u_tag_array (
        .clk          (clk),
        .chip_enable  (tag_chip_enable),
        .write_enable (commit_writeback),
        .address      (tag_address),
        .write_data   (tag_write_data),
        .read_data    (tag_read_data)
    );

    // read stage
    logic read_clk;

    hsp_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (grant_any),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_lookup <= 1'b0;
            read_snoop <= 1'b0;
            read_replay <= 1'b0;
            read_refetch <= 1'b0;
        end else begin
            read_valid <= grant_any;
            read_lookup <= grant_lookup;
            read_snoop <= grant_snoop;
            read_replay <= grant_replay;
            read_refetch <= grant_refetch;
        end
    end

    always_ff @(posedge read_clk) begin
        read_fetch <= look_head_fetch;
        read_tag <= grant_snoop ? snp_head_tag : look_head_tag;
        read_set <= grant_set;
        read_slot <= look_head_slot;
        read_inval <= grant_replay ? candidate_inval : snp_head_inval;
        read_uqid <= grant_replay ? candidate_uqid : snp_head_uqid;
        read_way <= grant_replay ? candidate_way : refetch_way;
        read_entry <= candidate_index;
    end

    // the hold queue is probed beside the tag read
    assign probe_set = read_set;

    // data stage
    logic data_clk;

    hsp_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            data_valid <= 1'b0;
            data_lookup <= 1'b0;
            data_snoop <= 1'b0;
            data_replay <= 1'b0;
            data_refetch <= 1'b0;
        end else begin
            data_valid <= read_valid;
            data_lookup <= read_lookup;
            data_snoop <= read_snoop;
            data_replay <= read_replay;
            data_refetch <= read_refetch;
        end
    end

    // a fill at the pins now commits with the op now in the read stage
    always_ff @(posedge data_clk) begin
        for (int way = 0; way < 4; way++) begin
            data_fill_here[way] <= fill_valid && fill_set == read_set && fill_way == 2'(way);
        end
        data_fetch <= read_fetch;
        data_tag <= read_tag;
        data_set <= read_set;
        data_slot <= read_slot;
        data_inval <= read_inval;
        data_uqid <= read_uqid;
        data_way <= read_way;
        data_entry <= read_entry;
        for (int way = 0; way < 4; way++) begin
            data_tags[way] <= tag_read_data[64*way +: 38];
        end
    end

    // commit cycle
    logic [3:0] pending_now;
    logic [3:0] filled_now;
    logic [3:0] arriving_now;
    logic [3:0] tag_equal;
    logic [3:0] tag_match;
    logic [3:0] free_way;
    logic [3:0] evictable_way;
    logic [3:0] allocate_choice;
    logic [3:0] data_way_select;
    logic [3:0] wait_fill;
    logic [3:0] snoop_hold_way;
    logic [3:0] answer_way;
    logic       hit;
    logic       room;
    logic       allocate;
    logic       refuse;
    logic       snoop_hold;
    logic       replay_stay;
    logic       answer;
    logic       answer_filled;
    logic [1:0] hit_way;
    logic [1:0] allocate_way;

    function automatic logic [3:0] lowest_of_four(input logic [3:0] value);
        return {value[3] & ~value[2] & ~value[1] & ~value[0], value[2] & ~value[1] & ~value[0], value[1] & ~value[0], value[0]};
    endfunction

    function automatic logic [1:0] encode_four(input logic [3:1] one_hot);
        return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
    endfunction

    assign view_set = read_set;

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            pending_now[way] = view_pending[way] && !data_fill_here[way];
            filled_now[way] = view_filled[way] || data_fill_here[way];
            arriving_now[way] = view_arriving[way] && !data_fill_here[way];
            tag_equal[way] = data_tags[way] == data_tag;
            tag_match[way] = tag_equal[way] && (view_pending[way] || view_filled[way] || data_fill_here[way]);
            free_way[way] = !pending_now[way] && !filled_now[way] && !probe_held[way];
            evictable_way[way] = filled_now[way] && !view_bound[way] && !probe_held[way];
            data_way_select[way] = data_way == 2'(way);
            wait_fill[way] = pending_now[way] && arriving_now[way];
        end
    end

    // the way a miss takes depends on no tag, so it is ready early
    assign room = |free_way || |evictable_way;
    assign allocate_choice = |free_way ? lowest_of_four(free_way) : lowest_of_four(evictable_way);
    assign allocate_way = encode_four(allocate_choice[3:1]);
    assign hit = |tag_match;
    assign hit_way = encode_four(tag_match[3:1]);

    // lookup
    assign allocate = data_lookup && !hit && room;
    assign refuse = data_lookup && (hit ? |(tag_match & view_bound) : !room);

    // snoop and replay, each decided per way
    assign snoop_hold_way = data_snoop ? tag_match & (probe_held | wait_fill) : 4'd0;
    assign snoop_hold = |snoop_hold_way;
    assign replay_stay = data_replay && |(data_way_select & wait_fill);
    assign answer_way = data_snoop ? tag_match & ~snoop_hold_way : (data_replay && !replay_stay ? data_way_select : 4'd0);
    assign answer = (data_snoop && !snoop_hold) || (data_replay && !replay_stay);
    assign answer_filled = |((data_snoop ? tag_match : data_way_select) & filled_now);

    assign fetch_refund = data_lookup && !allocate;
    assign rsp_refund = snoop_hold || replay_stay;

    // line state and hold queue updates
    assign op_set = data_set;
    assign op_allocate = allocate ? allocate_choice : 4'd0;
    assign op_bind = data_lookup && data_fetch ? tag_match & ~view_bound : 4'd0;
    assign op_bound = data_fetch;
    assign op_slot = data_slot;

    // a slot counts only while its line is bound, so every unbound way of the
    // set takes the lookup's slot and the slot flops do not wait for the compare
    assign op_slot_write = data_lookup ? ~view_bound : 4'd0;
    assign op_recall = data_inval ? answer_way & filled_now & view_bound : 4'd0;
    assign op_free = data_inval ? answer_way & filled_now & ~view_bound : 4'd0;
    assign op_hold = snoop_hold_way;
    assign op_unhold = data_replay && !replay_stay && result_last ? data_way_select : 4'd0;

    assign insert_early = data_snoop;
    assign insert_valid = snoop_hold;
    assign insert_way = hit_way;
    assign insert_inval = data_inval;
    assign insert_uqid = data_uqid;
    assign insert_go = !(|(tag_match & wait_fill));
    assign result_valid = data_replay;
    assign result_index = data_entry;
    assign result_stay = replay_stay;

    // commit register
    logic writeback_clk;

    hsp_clock_gate u_writeback_gate (
        .clk         (clk),
        .enable      (data_lookup || data_refetch),
        .test_enable (scan_en),
        .gated_clk   (writeback_clk)
    );

    always_ff @(posedge writeback_clk) begin
        commit_writeback_set <= data_set;
        for (int way = 0; way < 4; way++) begin
            commit_writeback_tags[way] <= allocate_choice[way] ? data_tag : data_tags[way];
        end
        commit_fetch_tag <= data_refetch ? data_tags[data_way] : data_tag;
        commit_fetch_set <= data_set;
        commit_fetch_way <= data_refetch ? data_way : allocate_way;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            commit_writeback <= 1'b0;
            commit_fetch_valid <= 1'b0;
            commit_retry_valid <= 1'b0;
            commit_rsp_valid <= 1'b0;
        end else begin
            commit_writeback <= allocate;
            commit_fetch_valid <= allocate || data_refetch;
            commit_retry_valid <= refuse && data_fetch;
            commit_rsp_valid <= answer;
        end
    end

    always_ff @(posedge clk) begin
        commit_retry_slot <= data_slot;
        commit_rsp_uqid <= data_uqid;
        if (!answer_filled)
            commit_rsp_opcode <= RSP_I_HIT_I;
        else if (data_inval)
            commit_rsp_opcode <= RSP_I_HIT_SE;
        else
            commit_rsp_opcode <= RSP_S_HIT_SE;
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

    // one address at most one way, ops of one set never overlap in the
    // pipeline, and credits stay within what the top gives
    always @(posedge clk) begin
        if (checks_armed && reset_n) begin
            assert (!(data_valid && (tag_match & (tag_match - 4'd1)) != 4'd0));
            assert (!(read_valid && data_valid && read_set == data_set));
            assert (!(data_refetch && !(|(data_way_select & pending_now))));
            assert (!(data_replay && !(|(data_way_select & (pending_now | filled_now | probe_held)))));
            assert (fetch_credits <= 3'd4);
            assert (rsp_credits <= 3'd4);
            assert (look_count <= 3'd4);
            assert (snp_count <= 3'd4);
        end
    end

endmodule
