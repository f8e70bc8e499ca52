module hsp_line_state (
    input  logic       clk,
    input  logic       reset_n,

    input  logic [5:0] view_set,
    output logic [3:0] view_pending,
    output logic [3:0] view_filled,
    output logic [3:0] view_bound,
    output logic [3:0] view_arriving,

    input  logic [5:0] check_set,
    input  logic [1:0] check_way,
    output logic       check_filled,
    output logic       check_bound,
    output logic [6:0] check_slot,
    output logic       check_held,
    output logic       check_poison,

    input  logic       fill_valid,
    input  logic [5:0] fill_set,
    input  logic [1:0] fill_way,
    input  logic       fill_poison,

    input  logic       arrive_valid,
    input  logic [5:0] arrive_set,
    input  logic [1:0] arrive_way,

    input  logic [5:0] op_set,
    input  logic [3:0] op_allocate,
    input  logic [3:0] op_bind,
    input  logic       op_bound,
    input  logic [6:0] op_slot,
    input  logic [3:0] op_slot_write,
    input  logic [3:0] op_recall,
    input  logic [3:0] op_free,
    input  logic [3:0] op_hold,
    input  logic [3:0] op_unhold,

    input  logic [5:0] release_set,
    input  logic [1:0] release_way,
    input  logic       release_free,
    input  logic       release_unreport,

    output logic       ready_valid,
    output logic [6:0] ready_slot,
    output logic [5:0] ready_set,
    output logic [1:0] ready_way,

    output logic       refetch_valid,
    output logic [5:0] refetch_set,
    output logic [1:0] refetch_way,
    input  logic       refetch_take
);

    localparam int PAYLOAD = 15;

    logic [255:0] line_pending;
    logic [255:0] line_filled;
    logic [255:0] line_bound;
    logic [255:0] line_refetch;
    logic [255:0] line_arriving;
    logic [255:0] line_reported;
    logic [255:0] line_held;
    logic [255:0] line_poison;
    logic [6:0]   line_slot [256];

    logic [255:0] fill_select;
    logic [255:0] arrive_select;
    logic [255:0] op_select;
    logic [255:0] release_select;
    logic [255:0] ready_want;
    logic [255:0] ready_select;
    logic [255:0] refetch_select;
    logic         refetch_load;
    logic [7:0]   refetch_line;
    logic [256*PAYLOAD-1:0] ready_payload;
    logic [256*PAYLOAD-1:0] refetch_payload;

    // pickers are trees of four-way choices, to keep them shallow
    function automatic logic [3:0] lowest_of_four(input logic [3:0] value);
        return {value[3] & ~value[2] & ~value[1] & ~value[0], value[2] & ~value[1] & ~value[0], value[1] & ~value[0], value[0]};
    endfunction

    function automatic logic [255:0] pick_select(input logic [255:0] value);
        logic [63:0]  any_four;
        logic [15:0]  any_sixteen;
        logic [3:0]   any_sixty_four;
        logic [15:0]  select_sixteen;
        logic [63:0]  select_four;
        logic [3:0]   select_sixty_four;
        logic [255:0] result;
        for (int group = 0; group < 64; group++) begin
            any_four[group] = |value[4*group +: 4];
        end
        for (int group = 0; group < 16; group++) begin
            any_sixteen[group] = |any_four[4*group +: 4];
        end
        for (int group = 0; group < 4; group++) begin
            any_sixty_four[group] = |any_sixteen[4*group +: 4];
        end
        select_sixty_four = lowest_of_four(any_sixty_four);
        for (int group = 0; group < 4; group++) begin
            select_sixteen[4*group +: 4] = select_sixty_four[group] ? lowest_of_four(any_sixteen[4*group +: 4]) : 4'd0;
        end
        for (int group = 0; group < 16; group++) begin
            select_four[4*group +: 4] = select_sixteen[group] ? lowest_of_four(any_four[4*group +: 4]) : 4'd0;
        end
        for (int group = 0; group < 64; group++) begin
            result[4*group +: 4] = select_four[group] ? lowest_of_four(value[4*group +: 4]) : 4'd0;
        end
        return result;
    endfunction

    function automatic logic [PAYLOAD-1:0] pick_payload(input logic [255:0] value, input logic [256*PAYLOAD-1:0] payload);
        logic [63:0]            any_four;
        logic [15:0]            any_sixteen;
        logic [3:0]             any_sixty_four;
        logic [3:0]             choice;
        logic [64*PAYLOAD-1:0]  payload_four;
        logic [16*PAYLOAD-1:0]  payload_sixteen;
        logic [4*PAYLOAD-1:0]   payload_sixty_four;
        logic [PAYLOAD-1:0]     result;
        payload_four = '0;
        payload_sixteen = '0;
        payload_sixty_four = '0;
        result = '0;
        for (int group = 0; group < 64; group++) begin
            any_four[group] = |value[4*group +: 4];
            choice = lowest_of_four(value[4*group +: 4]);
            for (int member = 0; member < 4; member++) begin
                payload_four[PAYLOAD*group +: PAYLOAD] = payload_four[PAYLOAD*group +: PAYLOAD] |
                    (choice[member] ? payload[PAYLOAD*(4*group+member) +: PAYLOAD] : PAYLOAD'(0));
            end
        end
        for (int group = 0; group < 16; group++) begin
            any_sixteen[group] = |any_four[4*group +: 4];
            choice = lowest_of_four(any_four[4*group +: 4]);
            for (int member = 0; member < 4; member++) begin
                payload_sixteen[PAYLOAD*group +: PAYLOAD] = payload_sixteen[PAYLOAD*group +: PAYLOAD] |
                    (choice[member] ? payload_four[PAYLOAD*(4*group+member) +: PAYLOAD] : PAYLOAD'(0));
            end
        end
        for (int group = 0; group < 4; group++) begin
            any_sixty_four[group] = |any_sixteen[4*group +: 4];
            choice = lowest_of_four(any_sixteen[4*group +: 4]);
            for (int member = 0; member < 4; member++) begin
                payload_sixty_four[PAYLOAD*group +: PAYLOAD] = payload_sixty_four[PAYLOAD*group +: PAYLOAD] |
                    (choice[member] ? payload_sixteen[PAYLOAD*(4*group+member) +: PAYLOAD] : PAYLOAD'(0));
            end
        end
        choice = lowest_of_four(any_sixty_four);
        for (int member = 0; member < 4; member++) begin
            result = result | (choice[member] ? payload_sixty_four[PAYLOAD*member +: PAYLOAD] : PAYLOAD'(0));
        end
        return result;
    endfunction

    // set view for the next commit, read one cycle ahead with the fill, release
    // and arrival of the same edge applied, since the tag op of that edge is
    // of another set
    logic [3:0] view_fill;
    logic [3:0] view_release;
    logic [3:0] view_arrive;

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            view_fill[way] = fill_valid && fill_set == view_set && fill_way == 2'(way);
            view_release[way] = release_free && release_set == view_set && release_way == 2'(way);
            view_arrive[way] = arrive_valid && arrive_set == view_set && arrive_way == 2'(way);
        end
    end

    always_ff @(posedge clk) begin
        for (int way = 0; way < 4; way++) begin
            view_pending[way] <= line_pending[{view_set, 2'(way)}] && !view_fill[way];
            view_filled[way] <= (line_filled[{view_set, 2'(way)}] || view_fill[way]) && !view_release[way];
            view_bound[way] <= line_bound[{view_set, 2'(way)}] && !view_release[way];
            view_arriving[way] <= (line_arriving[{view_set, 2'(way)}] && !view_fill[way]) || view_arrive[way];
        end
    end

    assign check_filled = line_filled[{check_set, check_way}];
    assign check_bound = line_bound[{check_set, check_way}];
    assign check_slot = line_slot[{check_set, check_way}];
    assign check_held = line_held[{check_set, check_way}];
    assign check_poison = line_poison[{check_set, check_way}];

    // event decode
    always_comb begin
        for (int line = 0; line < 256; line++) begin
            fill_select[line] = fill_valid && {fill_set, fill_way} == 8'(line);
            arrive_select[line] = arrive_valid && {arrive_set, arrive_way} == 8'(line);
            op_select[line] = op_set == 6'(line >> 2);
            release_select[line] = {release_set, release_way} == 8'(line);
        end
    end

    // ready report picker
    assign ready_want = line_filled & line_bound & ~line_held & ~line_reported;
    assign ready_select = pick_select(ready_want);
    assign ready_valid = |ready_want;

    always_comb begin
        for (int line = 0; line < 256; line++) begin
            ready_payload[PAYLOAD*line +: PAYLOAD] = {line_slot[line], 8'(line)};
            refetch_payload[PAYLOAD*line +: PAYLOAD] = {7'd0, 8'(line)};
        end
    end

    assign {ready_slot, ready_set, ready_way} = pick_payload(ready_want, ready_payload);

    // refetch candidate
    assign refetch_select = pick_select(line_refetch);
    assign refetch_line = 8'(pick_payload(line_refetch, refetch_payload));
    assign refetch_load = |line_refetch && (!refetch_valid || refetch_take);

    always_ff @(posedge clk) begin
        if (!reset_n)
            refetch_valid <= 1'b0;
        else if (refetch_load)
            refetch_valid <= 1'b1;
        else if (refetch_take)
            refetch_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (refetch_load) begin
            refetch_set <= refetch_line[7:2];
            refetch_way <= refetch_line[1:0];
        end
    end

    // per-line update, in commit order: pickers, fill, tag op, release, arrival
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            line_pending <= '0;
            line_filled <= '0;
            line_bound <= '0;
            line_refetch <= '0;
            line_arriving <= '0;
            line_reported <= '0;
            line_held <= '0;
        end else begin
            for (int line = 0; line < 256; line++) begin
                if (ready_select[line])
                    line_reported[line] <= 1'b1;
                if (refetch_load && refetch_select[line])
                    line_refetch[line] <= 1'b0;

                if (fill_select[line]) begin
                    line_pending[line] <= 1'b0;
                    line_filled[line] <= 1'b1;
                    line_arriving[line] <= 1'b0;
                end

                if (op_select[line]) begin
                    if (op_allocate[line % 4]) begin
                        line_pending[line] <= 1'b1;
                        line_filled[line] <= 1'b0;
                        line_bound[line] <= op_bound;
                    end
                    if (op_bind[line % 4])
                        line_bound[line] <= 1'b1;
                    if (op_recall[line % 4]) begin
                        line_pending[line] <= 1'b1;
                        line_filled[line] <= 1'b0;
                        line_refetch[line] <= 1'b1;
                        line_reported[line] <= 1'b0;
                    end
                    if (op_free[line % 4])
                        line_filled[line] <= 1'b0;
                    if (op_hold[line % 4])
                        line_held[line] <= 1'b1;
                    if (op_unhold[line % 4])
                        line_held[line] <= 1'b0;
                end

                if (release_select[line]) begin
                    if (release_free) begin
                        line_filled[line] <= 1'b0;
                        line_bound[line] <= 1'b0;
                        line_reported[line] <= 1'b0;
                    end
                    if (release_unreport)
                        line_reported[line] <= 1'b0;
                end

                if (arrive_select[line])
                    line_arriving[line] <= 1'b1;
            end
        end
    end

    // slot and poison carry no reset because each is written before it is read
    always_ff @(posedge clk) begin
        for (int line = 0; line < 256; line++) begin
            if (op_select[line] && op_slot_write[line % 4])
                line_slot[line] <= op_slot;
            if (fill_select[line])
                line_poison[line] <= fill_poison;
        end
    end

endmodule
