module hsp_bank #(
    parameter int HOLD_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    input  logic         look_valid,
    input  logic         look_fetch,
    input  logic [37:0]  look_tag,
    input  logic [5:0]   look_set,
    input  logic [6:0]   look_slot,

    input  logic         snp_valid,
    input  logic         snp_inval,
    input  logic [37:0]  snp_tag,
    input  logic [5:0]   snp_set,
    input  logic [11:0]  snp_uqid,

    input  logic         arrive_valid,
    input  logic [5:0]   arrive_set,
    input  logic [1:0]   arrive_way,

    input  logic         fill_valid,
    input  logic [5:0]   fill_set,
    input  logic [1:0]   fill_way,
    input  logic         fill_poison,
    input  logic [511:0] fill_line,

    input  logic         rel_valid,
    input  logic [5:0]   rel_set,
    input  logic [1:0]   rel_way,
    input  logic [6:0]   rel_slot,

    input  logic         fetch_credit,
    input  logic         rsp_credit,

    output logic         fetch_valid,
    output logic [37:0]  fetch_tag,
    output logic [5:0]   fetch_set,
    output logic [1:0]   fetch_way,

    output logic         retry_valid,
    output logic [6:0]   retry_slot,

    output logic         rsp_valid,
    output logic [3:0]   rsp_opcode,
    output logic [11:0]  rsp_uqid,

    output logic         ready_valid,
    output logic [6:0]   ready_slot,
    output logic [5:0]   ready_set,
    output logic [1:0]   ready_way,

    output logic         rd_valid,
    output logic         rd_cancel,
    output logic         rd_poison,
    output logic [6:0]   rd_slot,
    output logic [511:0] rd_line,

    output logic         look_credit,
    output logic         snp_credit
);

    localparam int INDEX_WIDTH = $clog2(HOLD_DEPTH);
    localparam int COUNT_WIDTH = $clog2(HOLD_DEPTH + 1);

    // scan chains are stitched in the flow
    assign scan_out = 4'd0;

    // reset pipeline
    logic reset_n_first;
    logic reset_n;
    logic accepting;

    always_ff @(posedge clk) begin
        reset_n_first <= rst_n;
        reset_n <= reset_n_first;
    end

    assign accepting = reset_n_first && reset_n;

    // input registers
    logic         arrive_valid_in;
    logic [5:0]   arrive_set_in;
    logic [1:0]   arrive_way_in;
    logic         fill_valid_in;
    logic [5:0]   fill_set_in;
    logic [1:0]   fill_way_in;
    logic         fill_poison_in;
    logic [511:0] fill_line_in;
    logic         rel_valid_in;
    logic [5:0]   rel_set_in;
    logic [1:0]   rel_way_in;
    logic [6:0]   rel_slot_in;
    logic         fetch_credit_in;
    logic         rsp_credit_in;
    logic         fill_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            arrive_valid_in <= 1'b0;
            fill_valid_in <= 1'b0;
            rel_valid_in <= 1'b0;
            fetch_credit_in <= 1'b0;
            rsp_credit_in <= 1'b0;
        end else begin
            arrive_valid_in <= arrive_valid && accepting;
            fill_valid_in <= fill_valid && accepting;
            rel_valid_in <= rel_valid && accepting;
            fetch_credit_in <= fetch_credit && accepting;
            rsp_credit_in <= rsp_credit && accepting;
        end
    end

    always_ff @(posedge clk) begin
        arrive_set_in <= arrive_set;
        arrive_way_in <= arrive_way;
        rel_set_in <= rel_set;
        rel_way_in <= rel_way;
        rel_slot_in <= rel_slot;
    end

    hsp_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_valid),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        fill_set_in <= fill_set;
        fill_way_in <= fill_way;
        fill_poison_in <= fill_poison;
        fill_line_in <= fill_line;
    end

    // tag pipeline, line state and hold queue
    logic [5:0]             view_set;
    logic [3:0]             view_pending;
    logic [3:0]             view_filled;
    logic [3:0]             view_bound;
    logic [3:0]             view_arriving;
    logic [5:0]             probe_set;
    logic [3:0]             probe_held;
    logic                   insert_early;
    logic                   insert_valid;
    logic [1:0]             insert_way;
    logic                   insert_inval;
    logic [11:0]            insert_uqid;
    logic                   insert_go;
    logic                   result_valid;
    logic [INDEX_WIDTH-1:0] result_index;
    logic                   result_stay;
    logic                   result_last;
    logic                   candidate_valid;
    logic [INDEX_WIDTH-1:0] candidate_index;
    logic [5:0]             candidate_set;
    logic [1:0]             candidate_way;
    logic                   candidate_inval;
    logic [11:0]            candidate_uqid;
    logic                   candidate_take;
    logic [COUNT_WIDTH-1:0] entry_count;
    logic                   refetch_valid;
    logic [5:0]             refetch_set;
    logic [1:0]             refetch_way;
    logic                   refetch_take;
    logic [5:0]             op_set;
    logic [3:0]             op_allocate;
    logic [3:0]             op_bind;
    logic                   op_bound;
    logic [6:0]             op_slot;
    logic [3:0]             op_slot_write;
    logic [3:0]             op_recall;
    logic [3:0]             op_free;
    logic [3:0]             op_hold;
    logic [3:0]             op_unhold;
    logic                   replay_waiting;
    logic                   commit_fetch_valid;
    logic [37:0]            commit_fetch_tag;
    logic [5:0]             commit_fetch_set;
    logic [1:0]             commit_fetch_way;
    logic                   commit_retry_valid;
    logic [6:0]             commit_retry_slot;
    logic                   commit_rsp_valid;
    logic [3:0]             commit_rsp_opcode;
    logic [11:0]            commit_rsp_uqid;
    logic                   look_taken;
    logic                   snp_taken;
    logic                   check_filled;
    logic                   check_bound;
    logic [6:0]             check_slot;
    logic                   check_held;
    logic                   check_poison;
    logic                   release_free;
    logic                   release_unreport;
    logic                   ready_pick_valid;
    logic [6:0]             ready_pick_slot;
    logic [5:0]             ready_pick_set;
    logic [1:0]             ready_pick_way;

    hsp_tag_pipe #(
        .HOLD_DEPTH (HOLD_DEPTH)
    ) u_tag_pipe (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .accepting          (accepting),
        .look_valid         (look_valid),
        .look_fetch         (look_fetch),
        .look_tag           (look_tag),
        .look_set           (look_set),
        .look_slot          (look_slot),
        .look_taken         (look_taken),
        .snp_valid          (snp_valid),
        .snp_inval          (snp_inval),
        .snp_tag            (snp_tag),
        .snp_set            (snp_set),
        .snp_uqid           (snp_uqid),
        .snp_taken          (snp_taken),
        .fetch_credit       (fetch_credit_in),
        .rsp_credit         (rsp_credit_in),
        .fill_valid         (fill_valid && accepting),
        .fill_set           (fill_set),
        .fill_way           (fill_way),
        .view_set           (view_set),
        .view_pending       (view_pending),
        .view_filled        (view_filled),
        .view_bound         (view_bound),
        .view_arriving      (view_arriving),
        .probe_set          (probe_set),
        .probe_held         (probe_held),
        .insert_early       (insert_early),
        .insert_valid       (insert_valid),
        .insert_way         (insert_way),
        .insert_inval       (insert_inval),
        .insert_uqid        (insert_uqid),
        .insert_go          (insert_go),
        .result_valid       (result_valid),
        .result_index       (result_index),
        .result_stay        (result_stay),
        .result_last        (result_last),
        .candidate_valid    (candidate_valid),
        .candidate_index    (candidate_index),
        .candidate_set      (candidate_set),
        .candidate_way      (candidate_way),
        .candidate_inval    (candidate_inval),
        .candidate_uqid     (candidate_uqid),
        .candidate_take     (candidate_take),
        .replay_waiting     (replay_waiting),
        .entry_count        (entry_count),
        .refetch_valid      (refetch_valid),
        .refetch_set        (refetch_set),
        .refetch_way        (refetch_way),
        .refetch_take       (refetch_take),
        .op_set             (op_set),
        .op_allocate        (op_allocate),
        .op_bind            (op_bind),
        .op_bound           (op_bound),
        .op_slot            (op_slot),
        .op_slot_write      (op_slot_write),
        .op_recall          (op_recall),
        .op_free            (op_free),
        .op_hold            (op_hold),
        .op_unhold          (op_unhold),
        .commit_fetch_valid (commit_fetch_valid),
        .commit_fetch_tag   (commit_fetch_tag),
        .commit_fetch_set   (commit_fetch_set),
        .commit_fetch_way   (commit_fetch_way),
        .commit_retry_valid (commit_retry_valid),
        .commit_retry_slot  (commit_retry_slot),
        .commit_rsp_valid   (commit_rsp_valid),
        .commit_rsp_opcode  (commit_rsp_opcode),
        .commit_rsp_uqid    (commit_rsp_uqid)
    );

    hsp_hold_queue #(
        .HOLD_DEPTH (HOLD_DEPTH)
    ) u_hold_queue (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .probe_set       (probe_set),
        .probe_held      (probe_held),
        .insert_early    (insert_early),
        .insert_valid    (insert_valid),
        .insert_way      (insert_way),
        .insert_inval    (insert_inval),
        .insert_uqid     (insert_uqid),
        .insert_go       (insert_go),
        .result_valid    (result_valid),
        .result_index    (result_index),
        .result_stay     (result_stay),
        .result_last     (result_last),
        .fill_valid      (fill_valid_in),
        .fill_set        (fill_set_in),
        .fill_way        (fill_way_in),
        .candidate_valid (candidate_valid),
        .candidate_index (candidate_index),
        .candidate_set   (candidate_set),
        .candidate_way   (candidate_way),
        .candidate_inval (candidate_inval),
        .candidate_uqid  (candidate_uqid),
        .candidate_take  (candidate_take),
        .replay_waiting  (replay_waiting),
        .entry_count     (entry_count)
    );

    // release stages
    logic         release_read_valid;
    logic [5:0]   release_read_set;
    logic [1:0]   release_read_way;
    logic [6:0]   release_read_slot;
    logic         release_data_valid;
    logic [5:0]   release_data_set;
    logic [1:0]   release_data_way;
    logic [6:0]   release_data_slot;
    logic         release_data_filled;
    logic         release_data_bound;
    logic         release_data_slot_match;
    logic         release_data_held;
    logic         release_data_poison;
    logic         release_data_disturbed;
    logic [511:0] release_data_line;
    logic         release_ok;
    logic         release_commit_valid;
    logic         release_commit_cancel;
    logic         release_commit_poison;
    logic [6:0]   release_commit_slot;
    logic [511:0] release_commit_line;
    logic         release_commit_clk;
    logic         line_out_clk;

    hsp_line_state u_line_state (
        .clk              (clk),
        .reset_n          (reset_n),
        .view_set         (view_set),
        .view_pending     (view_pending),
        .view_filled      (view_filled),
        .view_bound       (view_bound),
        .view_arriving    (view_arriving),
        .check_set        (release_read_set),
        .check_way        (release_read_way),
        .check_filled     (check_filled),
        .check_bound      (check_bound),
        .check_slot       (check_slot),
        .check_held       (check_held),
        .check_poison     (check_poison),
        .fill_valid       (fill_valid_in),
        .fill_set         (fill_set_in),
        .fill_way         (fill_way_in),
        .fill_poison      (fill_poison_in),
        .arrive_valid     (arrive_valid_in),
        .arrive_set       (arrive_set_in),
        .arrive_way       (arrive_way_in),
        .op_set           (op_set),
        .op_allocate      (op_allocate),
        .op_bind          (op_bind),
        .op_bound         (op_bound),
        .op_slot          (op_slot),
        .op_slot_write    (op_slot_write),
        .op_recall        (op_recall),
        .op_free          (op_free),
        .op_hold          (op_hold),
        .op_unhold        (op_unhold),
        .release_set      (release_data_set),
        .release_way      (release_data_way),
        .release_free     (release_free),
        .release_unreport (release_unreport),
        .ready_valid      (ready_pick_valid),
        .ready_slot       (ready_pick_slot),
        .ready_set        (ready_pick_set),
        .ready_way        (ready_pick_way),
        .refetch_valid    (refetch_valid),
        .refetch_set      (refetch_set),
        .refetch_way      (refetch_way),
        .refetch_take     (refetch_take)
    );

    hsp_data_array u_data_array (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .write_valid (fill_valid_in),
        .write_set   (fill_set_in),
        .write_way   (fill_way_in),
        .write_line  (fill_line_in),
        .read_valid  (rel_valid_in),
        .read_set    (rel_set_in),
        .read_way    (rel_way_in),
        .read_line   (release_data_line)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            release_read_valid <= 1'b0;
            release_data_valid <= 1'b0;
        end else begin
            release_read_valid <= rel_valid_in;
            release_data_valid <= release_read_valid;
        end
    end

    // the line is read one cycle ahead of the check, so a fill, a tag op that
    // changes the line or a release of the line committing in between cancels it
    logic [3:0] op_changed;
    logic [3:0] op_invalidated;

    assign op_changed = op_allocate | op_bind | op_slot_write | op_recall | op_free | op_hold | op_unhold;
    assign op_invalidated = op_recall | op_free;

    always_ff @(posedge clk) begin
        release_read_set <= rel_set_in;
        release_read_way <= rel_way_in;
        release_read_slot <= rel_slot_in;
        release_data_set <= release_read_set;
        release_data_way <= release_read_way;
        release_data_slot <= release_read_slot;
        release_data_filled <= check_filled;
        release_data_bound <= check_bound;
        release_data_slot_match <= check_slot == release_read_slot;
        release_data_held <= check_held;
        release_data_poison <= check_poison;
        release_data_disturbed <= (fill_valid_in && fill_set_in == release_read_set && fill_way_in == release_read_way) ||
                                  (op_set == release_read_set && op_changed[release_read_way]) ||
                                  (release_data_valid && release_data_set == release_read_set && release_data_way == release_read_way);
    end

    // release check, after the fill and the tag op of this cycle
    assign release_ok = release_data_filled && release_data_bound && release_data_slot_match &&
                        !release_data_held && !release_data_disturbed &&
                        !(fill_valid_in && fill_set_in == release_data_set && fill_way_in == release_data_way) &&
                        !(op_set == release_data_set && op_invalidated[release_data_way]);
    assign release_free = release_data_valid && release_ok;
    assign release_unreport = release_data_valid && !release_ok;

    hsp_clock_gate u_release_commit_gate (
        .clk         (clk),
        .enable      (release_data_valid),
        .test_enable (scan_en),
        .gated_clk   (release_commit_clk)
    );

    always_ff @(posedge clk) begin
        if (!reset_n)
            release_commit_valid <= 1'b0;
        else
            release_commit_valid <= release_data_valid;
    end

    always_ff @(posedge release_commit_clk) begin
        release_commit_cancel <= !release_ok;
        release_commit_poison <= release_data_poison;
        release_commit_slot <= release_data_slot;
        release_commit_line <= release_data_line;
    end

    // output registers
    hsp_clock_gate u_line_out_gate (
        .clk         (clk),
        .enable      (release_commit_valid),
        .test_enable (scan_en),
        .gated_clk   (line_out_clk)
    );

    always_ff @(posedge line_out_clk) begin
        rd_cancel <= release_commit_cancel;
        rd_poison <= release_commit_poison;
        rd_slot <= release_commit_slot;
        rd_line <= release_commit_line;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fetch_valid <= 1'b0;
            retry_valid <= 1'b0;
            rsp_valid <= 1'b0;
            ready_valid <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            fetch_valid <= commit_fetch_valid && accepting;
            retry_valid <= commit_retry_valid && accepting;
            rsp_valid <= commit_rsp_valid && accepting;
            ready_valid <= ready_pick_valid && accepting;
            rd_valid <= release_commit_valid && accepting;
        end
    end

    always_ff @(posedge clk) begin
        if (commit_fetch_valid) begin
            fetch_tag <= commit_fetch_tag;
            fetch_set <= commit_fetch_set;
            fetch_way <= commit_fetch_way;
        end
        if (commit_retry_valid)
            retry_slot <= commit_retry_slot;
        if (commit_rsp_valid) begin
            rsp_opcode <= commit_rsp_opcode;
            rsp_uqid <= commit_rsp_uqid;
        end
        if (ready_pick_valid) begin
            ready_slot <= ready_pick_slot;
            ready_set <= ready_pick_set;
            ready_way <= ready_pick_way;
        end
    end

    // credit returns, four of each after reset and then one per entry taken
    logic [2:0] look_owed;
    logic [2:0] snp_owed;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            look_owed <= 3'd4;
            snp_owed <= 3'd4;
            look_credit <= 1'b0;
            snp_credit <= 1'b0;
        end else begin
            look_owed <= look_owed + 3'(look_taken) - 3'(look_owed != 3'd0);
            snp_owed <= snp_owed + 3'(snp_taken) - 3'(snp_owed != 3'd0);
            look_credit <= look_owed != 3'd0 && accepting;
            snp_credit <= snp_owed != 3'd0 && accepting;
        end
    end

endmodule
