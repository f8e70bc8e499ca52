module hsp_read_tracker (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 block_ready_next,
  input  logic                 scan_en,

  input  logic [8:0]           read_limit,
  input  logic [4:0]           read_opcode,
  input  logic [15:0]          drain_cycles,

  input  logic [3:0]           fetch_valid,
  input  logic [3:0][37:0]     fetch_tag,
  input  logic [3:0][5:0]      fetch_set,
  input  logic [3:0][1:0]      fetch_way,
  output logic [3:0]           fetch_credit,

  input  logic                 request_credit,
  output logic                 request_valid,
  output logic [4:0]           request_opcode,
  output logic [45:0]          request_address,
  output logic [7:0]           request_cqid,

  input  logic                 data_valid,
  input  logic [7:0]           data_cqid,
  input  logic [15:0]          data_high,
  input  logic [15:0]          data_low,
  input  logic                 data_poison,
  input  logic [511:0]         data_line_n,

  output logic [3:0]           announce_veto,
  output logic                 mark_valid,
  output logic [1:0]           mark_bank,
  output logic [5:0]           mark_set,
  output logic [1:0]           mark_way,
  output logic                 fill_valid,
  output logic [1:0]           fill_bank,
  output logic [5:0]           fill_set,
  output logic [1:0]           fill_way,
  output logic                 fill_poison,
  output logic [511:0]         fill_line
);

  localparam int FETCH_DEPTH = 4;

  // fetch queues, one per bank, entry: tag, set, way
  logic [3:0][FETCH_DEPTH - 1:0][45:0] fetch_entry;
  logic [3:0][1:0]                     fetch_write_q;
  logic [3:0][1:0]                     fetch_read_q;
  logic [3:0][2:0]                     fetch_count_q;
  logic [3:0]                          fetch_waiting;
  logic [3:0][45:0]                    fetch_head;
  logic                                fetch_found;
  logic [1:0]                          fetch_bank;
  logic [3:0]                          fetch_select;
  logic                                issue;

  for (genvar bank = 0; bank < 4; bank++) begin : g_fetch
    logic       pop;
    logic [2:0] count_written;

    assign count_written = fetch_count_q[bank] + fetch_valid[bank];

    assign pop = issue && fetch_select[bank];
    assign fetch_waiting[bank] = fetch_count_q[bank] != '0;
    assign fetch_head[bank] = fetch_entry[bank][fetch_read_q[bank]];

    for (genvar index = 0; index < FETCH_DEPTH; index++) begin : g_entry
      logic        write_enable;
      logic        gated_clk_entry;
      logic [45:0] stored_q;

      assign write_enable = fetch_valid[bank] && fetch_write_q[bank] == index;

      hsp_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk_entry)
      );

      always_ff @(posedge gated_clk_entry) begin
        stored_q <= {fetch_tag[bank], fetch_set[bank], fetch_way[bank]};
      end

      assign fetch_entry[bank][index] = stored_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_write_q[bank] <= '0;
        fetch_read_q[bank] <= '0;
        fetch_count_q[bank] <= '0;
      end else begin
        fetch_write_q[bank] <= fetch_write_q[bank] + fetch_valid[bank];
        if (pop) begin
          fetch_read_q[bank] <= fetch_read_q[bank] + 1'b1;
          fetch_count_q[bank] <= count_written - 1'b1;
        end else begin
          fetch_count_q[bank] <= count_written;
        end
      end
    end

  // assertions are armed once rst_n has been seen low for the minimum reset length, because
  // every register may start at any value; both variables start at zero in simulation only
  logic [3:0] reset_low_cycles = 4'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      reset_low_cycles <= 4'd0;
    else if (reset_low_cycles != 4'd8)
      reset_low_cycles <= reset_low_cycles + 4'd1;
    if (reset_low_cycles == 4'd8)
      checks_armed <= 1'b1;
  end

    always @(posedge clk) begin
      if (checks_armed && rst_n)
        assert (!fetch_valid[bank] || fetch_count_q[bank] != 3'(FETCH_DEPTH) || pop);
    end

    hsp_credit_return #(
      .INITIAL (FETCH_DEPTH),
      .WIDTH   (3)
    ) u_credits (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (block_ready_next),
      .freed  (pop),
      .credit (fetch_credit[bank])
    );
  end

  hsp_round_robin #(
    .INDEX_BITS (2)
  ) u_fetch_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (fetch_waiting),
    .advance (issue),
    .found   (fetch_found),
    .index   (fetch_bank),
    .select  (fetch_select)
  );

  // post-reset drain
  logic [15:0] drain_count_q;
  logic        drain_done_q;

  // the count runs on until the flag is set, so the compare only feeds the flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count_q <= '0;
      drain_done_q <= 1'b0;
    end else if (!drain_done_q) begin
      drain_count_q <= drain_count_q + 1'b1;
      drain_done_q <= drain_count_q >= drain_cycles;
    end
  end

  // cqid allocation
  logic [255:0]      outstanding_q;
  logic [8:0]        outstanding_count_q;
  logic [255:0][3:0] cqid_bank_q;
  logic [255:0]      free_select;
  logic [7:0]        free_cqid_q;
  logic              free_valid_q;
  logic              fill_accept;

  // a free cqid is picked a cycle ahead, with a second pick for a cycle that issues
  logic [7:0]   now_cqid;
  logic         now_found;
  logic [7:0]   after_cqid;
  logic         after_found;
  // only the indexes are used here, because the one-hot results are slower than the tree
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] now_select;
  logic [255:0] now_beyond;
  logic [255:0] after_select;
  logic [255:0] after_beyond;
  /* verilator lint_on UNUSEDSIGNAL */

  // the held cqid decoded
  for (genvar cqid = 0; cqid < 256; cqid++) begin : g_free_select
    assign free_select[cqid] = free_cqid_q == cqid;
  end

  hsp_first_set #(
    .INDEX_BITS (8)
  ) u_free_now (
    .request (~outstanding_q),
    .found   (now_found),
    .index   (now_cqid),
    .first   (now_select),
    .beyond  (now_beyond)
  );

  hsp_first_set #(
    .INDEX_BITS (8)
  ) u_free_after (
    .request (~outstanding_q & ~free_select),
    .found   (after_found),
    .index   (after_cqid),
    .first   (after_select),
    .beyond  (after_beyond)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_valid_q <= 1'b0;
    else
      free_valid_q <= issue ? after_found : now_found;
  end

  always_ff @(posedge clk) begin
    free_cqid_q <= issue ? after_cqid : now_cqid;
  end

  assign issue = fetch_found && free_valid_q && drain_done_q && request_credit && outstanding_count_q < read_limit;

  // address rebuilt from tag, set and bank
  logic [45:0] issue_entry;
  logic [37:0] issue_tag;
  logic [5:0]  issue_set;
  logic [1:0]  issue_way;
  logic [5:0]  issue_set_bits;
  logic [1:0]  issue_bank_bits;

  always_comb begin
    issue_entry = '0;
    for (int bank = 0; bank < 4; bank++) begin
      issue_entry = issue_entry | ({46{fetch_select[bank]}} & fetch_head[bank]);
    end
  end

  assign issue_tag = issue_entry[45:8];
  assign issue_set = issue_entry[7:2];
  assign issue_way = issue_entry[1:0];

  // issue_tag[n] is A[n + 14]
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_rebuild_set
    logic [6:0] terms;
    for (genvar group = 0; group < 6; group++) begin : g_group
      assign terms[group] = issue_tag[6 * group + bit_index];
    end
    if (bit_index < 2) begin : g_top
      assign terms[6] = issue_tag[36 + bit_index];
    end else begin : g_none
      assign terms[6] = 1'b0;
    end
    assign issue_set_bits[bit_index] = issue_set[bit_index] ^ (^terms);
  end

  // A[13:8] from the set above and A[51:14] from the tag
  logic [43:0] issue_upper;

  assign issue_upper = {issue_tag, issue_set_bits};

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_rebuild_bank
    logic [21:0] terms;
    for (genvar group = 0; group < 22; group++) begin : g_group
      assign terms[group] = issue_upper[2 * group + bit_index];
    end
    assign issue_bank_bits[bit_index] = fetch_bank[bit_index] ^ (^terms);
  end

  assign request_valid = issue;
  assign request_opcode = read_opcode;
  assign request_address = {issue_upper, issue_bank_bits};
  assign request_cqid = free_cqid_q;

  // the header's cqid, decoded at the port, for the flags and the bank
  logic [255:0] data_select;
  logic [255:0] data_outstanding;
  logic [1:0]   data_bank;

  for (genvar cqid = 0; cqid < 256; cqid++) begin : g_data_select
    assign data_select[cqid] = data_high[cqid / 16] & data_low[cqid % 16];
  end

  assign data_outstanding = data_select & outstanding_q;

  // the bank of every cqid is kept one-hot, so that the announcement leaves as a veto for each
  // bank, found as deep as the outstanding check itself
  always_comb begin
    announce_veto = '0;
    for (int cqid = 0; cqid < 256; cqid++) begin
      announce_veto = announce_veto | ({4{data_outstanding[cqid]}} & cqid_bank_q[cqid]);
    end
  end

  assign data_bank = {announce_veto[3] | announce_veto[2], announce_veto[3] | announce_veto[1]};

  // outstanding flags and the bank of every cqid
  for (genvar cqid = 0; cqid < 256; cqid++) begin : g_cqid
    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding_q[cqid] <= 1'b0;
      else if (issue && free_select[cqid])
        outstanding_q[cqid] <= 1'b1;
      else if (data_select[cqid])
        outstanding_q[cqid] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (issue && free_select[cqid])
        cqid_bank_q[cqid] <= 4'b0001 << fetch_bank;
    end
  end

  // a fill is counted off a cycle late, from fill stage 1, because the header check is too slow for the adder
  // both sums are ready before the limit check, so the issue only selects one
  logic       stage1_valid_q;
  logic [8:0] count_up;
  logic [8:0] count_down;
  logic [8:0] count_filled;
  logic [8:0] count_issued;

  assign count_up = outstanding_count_q + 1'b1;
  assign count_down = outstanding_count_q - 1'b1;
  assign count_filled = stage1_valid_q ? count_down : outstanding_count_q;
  assign count_issued = stage1_valid_q ? outstanding_count_q : count_up;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding_count_q <= '0;
    else if (issue)
      outstanding_count_q <= count_issued;
    else
      outstanding_count_q <= count_filled;
  end

  // set and way of every cqid, in two register files
  logic [1:0][63:0] location_data;

  for (genvar half = 0; half < 2; half++) begin : g_location
    logic write_enable;
    logic read_enable;

    assign write_enable = issue && free_cqid_q[7] == half;
    assign read_enable = data_valid && data_cqid[7] == half;

    hsp_rf_128x64 u_rf (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (free_cqid_q[6:0]),
      .write_data    ({56'b0, issue_set, issue_way}),
      .read_enable   (read_enable),
      .read_address  (data_cqid[6:0]),
      .read_data     (location_data[half])
    );
  end

  // header check, the announcement is registered in the spine
  assign fill_accept = |announce_veto;

  // fill stage 1
  logic [1:0]   stage1_bank_q;
  logic         stage1_half_q;
  logic         stage1_poison_q;
  logic [511:0] stage1_line_n_q;
  logic         gated_clk_stage1;

  hsp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_stage1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid_q <= 1'b0;
    else
      stage1_valid_q <= fill_accept;
  end

  always_ff @(posedge clk) begin
    stage1_bank_q <= data_bank;
    stage1_half_q <= data_cqid[7];
    stage1_poison_q <= data_poison;
  end

  // the line passes the fill stages in alternating polarity. The kit's flops have only an
  // inverted output, so each stage then takes the one before it without an inverter per bit.
  always_ff @(posedge gated_clk_stage1) begin
    stage1_line_n_q <= data_line_n;
  end


  // fill stage 2: location read, fill-arriving mark sent
  logic         stage2_valid_q;
  logic [1:0]   stage2_bank_q;
  logic [5:0]   stage2_set_q;
  logic [1:0]   stage2_way_q;
  logic         stage2_poison_q;
  logic [511:0] stage2_line_q;
  logic [63:0]  stage1_read_data;
  logic [7:0]   stage1_location;
  logic         gated_clk_stage2;

  assign stage1_read_data = location_data[stage1_half_q];
  assign stage1_location = stage1_read_data[7:0];

  hsp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_stage2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid_q <= 1'b0;
    else
      stage2_valid_q <= stage1_valid_q;
  end

  always_ff @(posedge clk) begin
    stage2_bank_q <= stage1_bank_q;
    stage2_set_q <= stage1_location[7:2];
    stage2_way_q <= stage1_location[1:0];
    stage2_poison_q <= stage1_poison_q;
  end

  always_ff @(posedge gated_clk_stage2) begin
    stage2_line_q <= ~stage1_line_n_q;
  end

  assign mark_valid = stage2_valid_q;
  assign mark_bank = stage2_bank_q;
  assign mark_set = stage2_set_q;
  assign mark_way = stage2_way_q;

  // fill stage 3: delay until the announcement has passed the grant
  logic gated_clk_stage3;

  hsp_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_stage3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= stage2_valid_q;
  end

  always_ff @(posedge clk) begin
    fill_bank <= stage2_bank_q;
    fill_set <= stage2_set_q;
    fill_way <= stage2_way_q;
    fill_poison <= stage2_poison_q;
  end

  logic [511:0] fill_line_n_q;

  always_ff @(posedge gated_clk_stage3) begin
    fill_line_n_q <= ~stage2_line_q;
  end

  assign fill_line = ~fill_line_n_q;

endmodule
