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
  input  logic [11:0]          data_cqid,
  input  logic                 data_poison,
  input  logic [511:0]         data_line,

  output logic                 announce_valid,
  output logic [1:0]           announce_bank,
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
  logic                                issue;

  for (genvar bank = 0; bank < 4; bank++) begin : g_fetch
    logic pop;

    assign pop = issue && fetch_bank == bank;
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
        fetch_read_q[bank] <= fetch_read_q[bank] + pop;
        fetch_count_q[bank] <= fetch_count_q[bank] + fetch_valid[bank] - pop;
      end
    end

    always @(posedge clk) begin
      if (rst_n)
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
    .index   (fetch_bank)
  );

  // post-reset drain
  logic [15:0] drain_count_q;
  logic        drain_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count_q <= '0;
      drain_done_q <= 1'b0;
    end else if (!drain_done_q) begin
      if (drain_count_q >= drain_cycles)
        drain_done_q <= 1'b1;
      else
        drain_count_q <= drain_count_q + 1'b1;
    end
  end

  // cqid allocation
  logic [255:0]      outstanding_q;
  logic [8:0]        outstanding_count_q;
  logic [255:0][1:0] cqid_bank_q;
  logic              free_found;
  logic [7:0]        free_cqid;
  logic              fill_accept;

  hsp_first_set #(
    .INDEX_BITS (8)
  ) u_free_cqid (
    .request (~outstanding_q),
    .found   (free_found),
    .index   (free_cqid)
  );

  assign issue = fetch_found && free_found && drain_done_q && request_credit && outstanding_count_q < read_limit;

  // address rebuilt from tag, set and bank
  logic [45:0] issue_entry;
  logic [37:0] issue_tag;
  logic [5:0]  issue_set;
  logic [1:0]  issue_way;
  logic [5:0]  issue_set_bits;
  logic [1:0]  issue_bank_bits;

  assign issue_entry = fetch_head[fetch_bank];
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
  assign request_cqid = free_cqid;

  // outstanding flags and the bank of every cqid
  for (genvar cqid = 0; cqid < 256; cqid++) begin : g_cqid
    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding_q[cqid] <= 1'b0;
      else if (issue && free_cqid == cqid)
        outstanding_q[cqid] <= 1'b1;
      else if (fill_accept && data_cqid[7:0] == cqid)
        outstanding_q[cqid] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (issue && free_cqid == cqid)
        cqid_bank_q[cqid] <= fetch_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding_count_q <= '0;
    else if (issue && !fill_accept)
      outstanding_count_q <= outstanding_count_q + 1'b1;
    else if (fill_accept && !issue)
      outstanding_count_q <= outstanding_count_q - 1'b1;
  end

  // set and way of every cqid, in two register files
  logic [1:0][63:0] location_data;

  for (genvar half = 0; half < 2; half++) begin : g_location
    logic write_enable;
    logic read_enable;

    assign write_enable = issue && free_cqid[7] == half;
    assign read_enable = data_valid && data_cqid[7] == half;

    hsp_rf_128x64 u_rf (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (free_cqid[6:0]),
      .write_data    ({56'b0, issue_set, issue_way}),
      .read_enable   (read_enable),
      .read_address  (data_cqid[6:0]),
      .read_data     (location_data[half])
    );
  end

  // header check and fill announcement, registered in the spine
  assign fill_accept = data_valid && data_cqid[11:8] == 4'd0 && outstanding_q[data_cqid[7:0]];
  assign announce_valid = fill_accept;
  assign announce_bank = cqid_bank_q[data_cqid[7:0]];

  // fill stage 1

  logic         stage1_valid_q;
  logic [1:0]   stage1_bank_q;
  logic         stage1_half_q;
  logic         stage1_poison_q;
  logic [511:0] stage1_line_q;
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
    stage1_bank_q <= announce_bank;
    stage1_half_q <= data_cqid[7];
    stage1_poison_q <= data_poison;
  end

  always_ff @(posedge gated_clk_stage1) begin
    stage1_line_q <= data_line;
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
    stage2_line_q <= stage1_line_q;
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

  always_ff @(posedge gated_clk_stage3) begin
    fill_line <= stage2_line_q;
  end

endmodule
