module hsp_west_port (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_enable,
  input  logic                 block_ready,
  input  logic                 block_ready_next,
  input  logic                 scan_en,

  output logic                 d2h_req_valid,
  output logic [63:0]          d2h_req_data,
  input  logic                 d2h_req_credit,
  input  logic                 h2d_data_valid,
  input  logic [31:0]          h2d_data_hdr,
  input  logic [511:0]         h2d_data_line,
  output logic                 h2d_data_credit,
  input  logic                 h2d_snp_valid,
  input  logic [63:0]          h2d_snp_data,
  output logic                 h2d_snp_credit,
  output logic                 d2h_rsp_valid,
  output logic [15:0]          d2h_rsp_data,
  input  logic                 d2h_rsp_credit,

  input  logic                 request_valid,
  input  logic [4:0]           request_opcode,
  input  logic [45:0]          request_address,
  input  logic [7:0]           request_cqid,
  output logic                 request_credit,
  output logic                 data_valid,
  output logic [7:0]           data_cqid,
  output logic [15:0]          data_high,
  output logic [15:0]          data_low,
  output logic                 data_poison,
  output logic [511:0]         data_line_n,

  output logic                 snoop_valid,
  output logic [1:0]           snoop_bank,
  output logic                 snoop_inval,
  output logic [37:0]          snoop_tag,
  output logic [5:0]           snoop_set,
  output logic [11:0]          snoop_uqid,
  input  logic [3:0]           snoop_credit,
  input  logic [3:0]           response_valid,
  input  logic [3:0][3:0]      response_opcode,
  input  logic [3:0][11:0]     response_uqid,
  output logic [3:0]           response_credit
);

  localparam int SNOOP_DEPTH = 8;
  localparam int RESPONSE_DEPTH = 4;

  // d2h request port register
  logic        request_valid_q;
  logic [4:0]  request_opcode_q;
  logic [45:0] request_address_q;
  logic [7:0]  request_cqid_q;
  logic        request_credit_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_credit_in_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid;
      request_credit_in_q <= d2h_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    request_opcode_q <= request_opcode;
    request_address_q <= request_address;
    request_cqid_q <= request_cqid;
  end

  assign d2h_req_valid = request_valid_q & port_enable;
  assign d2h_req_data = {5'b0, request_cqid_q, request_address_q, request_opcode_q};

  hsp_credit_counter #(
    .WIDTH (6)
  ) u_request_credits (
    .clk       (clk),
    .rst_n     (rst_n),
    .give      (request_credit_in_q),
    .take      (request_valid),
    .available (request_credit)
  );

  // h2d data port register, loaded every cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= h2d_data_valid & block_ready;
  end

  // the cqid is also decoded here in two one-hot groups, the upper one carrying the valid and the
  // range check, so that the read tracker's lookup of 256 flags starts one gate deep
  always_ff @(posedge clk) begin
    if (!rst_n)
      data_high <= '0;
    else if (h2d_data_valid && block_ready && h2d_data_hdr[11:8] == 4'd0)
      data_high <= 16'b1 << h2d_data_hdr[7:4];
    else
      data_high <= '0;
  end

  // no clock gate here, because a gated port register would race the link's data in simulation
  logic [511:0] data_line_q;

  always_ff @(posedge clk) begin
    data_cqid <= h2d_data_hdr[7:0];
    data_low <= 16'b1 << h2d_data_hdr[3:0];
    data_poison <= h2d_data_hdr[12];
    data_line_q <= h2d_data_line;
  end

  // the line leaves inverted, as the fill stages take it (see the read tracker)
  assign data_line_n = ~data_line_q;

  // data is never stalled, so its entry is free once registered
  logic data_credit_q;

  hsp_credit_return #(
    .INITIAL (8),
    .WIDTH   (4)
  ) u_data_credits (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (block_ready_next),
    .freed  (data_valid),
    .credit (data_credit_q)
  );

  assign h2d_data_credit = data_credit_q & port_enable;

  // h2d snoop port register
  logic        snoop_in_valid_q;
  logic [60:0] snoop_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      snoop_in_valid_q <= 1'b0;
    else
      snoop_in_valid_q <= h2d_snp_valid & block_ready;
  end

  always_ff @(posedge clk) begin
    snoop_in_q <= h2d_snp_data[60:0];
  end

  logic [1:0]  snoop_in_bank;
  logic [5:0]  snoop_in_set;
  logic [37:0] snoop_in_tag;
  logic [58:0] snoop_in_entry;

  hsp_line_hash u_snoop_hash (
    .address (snoop_in_q[48:3]),
    .bank    (snoop_in_bank),
    .set     (snoop_in_set),
    .tag     (snoop_in_tag)
  );

  // entry: bank, invalidate, tag, set, uqid
  assign snoop_in_entry = {snoop_in_bank, snoop_in_q[2:0] == 3'd2, snoop_in_tag, snoop_in_set, snoop_in_q[60:49]};

  // snoop input queue, bypassed when empty
  logic [SNOOP_DEPTH - 1:0][58:0] snoop_entry;
  logic [2:0]                     snoop_write_q;
  logic [2:0]                     snoop_read_q;
  logic [3:0]                     snoop_count_q;
  logic                           snoop_queue_empty;
  logic [58:0]                    snoop_head;
  logic                           snoop_head_valid;
  logic [3:0]                     snoop_bank_available;
  logic                           snoop_issue;
  logic                           snoop_push;
  logic                           snoop_pop;

  assign snoop_queue_empty = snoop_count_q == '0;
  assign snoop_head = snoop_queue_empty ? snoop_in_entry : snoop_entry[snoop_read_q];
  assign snoop_head_valid = !snoop_queue_empty || snoop_in_valid_q;
  assign snoop_issue = snoop_head_valid && snoop_bank_available[snoop_head[58:57]];
  assign snoop_pop = snoop_issue && !snoop_queue_empty;
  assign snoop_push = snoop_in_valid_q && !(snoop_issue && snoop_queue_empty);

  for (genvar index = 0; index < SNOOP_DEPTH; index++) begin : g_snoop_entry
    logic        write_enable;
    logic        gated_clk_entry;
    logic [58:0] stored_q;

    // an entry is also written when its snoop bypasses the empty queue, which keeps the hash and
    // the bank credit out of the gate enable; it is never read, as the pointer does not move
    assign write_enable = snoop_in_valid_q && snoop_write_q == index;

    hsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_entry)
    );

    always_ff @(posedge gated_clk_entry) begin
      stored_q <= snoop_in_entry;
    end

    assign snoop_entry[index] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_write_q <= '0;
      snoop_read_q <= '0;
      snoop_count_q <= '0;
    end else begin
      snoop_write_q <= snoop_write_q + snoop_push;
      snoop_read_q <= snoop_read_q + snoop_pop;
      snoop_count_q <= snoop_count_q + snoop_push - snoop_pop;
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
      assert (!snoop_push || snoop_count_q != 4'(SNOOP_DEPTH) || snoop_pop);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_snoop_credit
    logic take;

    assign take = snoop_issue && snoop_head[58:57] == bank;

    hsp_credit_counter #(
      .WIDTH (3)
    ) u_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .give      (snoop_credit[bank]),
      .take      (take),
      .available (snoop_bank_available[bank])
    );
  end

  // snoop delay register, the same for every bank
  always_ff @(posedge clk) begin
    if (!rst_n)
      snoop_valid <= 1'b0;
    else
      snoop_valid <= snoop_issue;
  end

  always_ff @(posedge clk) begin
    snoop_bank <= snoop_head[58:57];
    snoop_inval <= snoop_head[56];
    snoop_tag <= snoop_head[55:18];
    snoop_set <= snoop_head[17:12];
    snoop_uqid <= snoop_head[11:0];
  end

  logic snoop_credit_q;

  hsp_credit_return #(
    .INITIAL (8),
    .WIDTH   (4)
  ) u_snoop_credits (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (block_ready_next),
    .freed  (snoop_issue),
    .credit (snoop_credit_q)
  );

  assign h2d_snp_credit = snoop_credit_q & port_enable;

  // response queues, one per bank, each bypassed when empty
  logic [3:0][RESPONSE_DEPTH - 1:0][15:0] response_entry;
  logic [3:0][1:0]                        response_write_q;
  logic [3:0][1:0]                        response_read_q;
  logic [3:0][2:0]                        response_count_q;
  logic [3:0]                             response_waiting;
  logic [3:0][15:0]                       response_head;
  logic                                   response_found;
  logic [3:0]                             response_select;
  // only the one-hot choice is used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                             response_bank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                   response_link_available;
  logic                                   response_send;
  logic                                   response_credit_in_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_response
    logic empty;
    logic chosen;
    logic push;
    logic pop;

    assign empty = response_count_q[bank] == '0;
    assign chosen = response_send && response_select[bank];
    assign push = response_valid[bank] && !(chosen && empty);
    assign pop = chosen && !empty;
    assign response_waiting[bank] = !empty || response_valid[bank];
    assign response_head[bank] = empty ? {response_uqid[bank], response_opcode[bank]} : response_entry[bank][response_read_q[bank]];

    for (genvar index = 0; index < RESPONSE_DEPTH; index++) begin : g_entry
      logic        write_enable;
      logic        gated_clk_entry;
      logic [15:0] stored_q;

      // written also when the response bypasses the empty queue, so that the arbiter and the
      // link credit stay out of the gate enable; the pointer does not move, so it is never read
      assign write_enable = response_valid[bank] && response_write_q[bank] == index;

      hsp_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk_entry)
      );

      always_ff @(posedge gated_clk_entry) begin
        stored_q <= {response_uqid[bank], response_opcode[bank]};
      end

      assign response_entry[bank][index] = stored_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_write_q[bank] <= '0;
        response_read_q[bank] <= '0;
        response_count_q[bank] <= '0;
      end else begin
        response_write_q[bank] <= response_write_q[bank] + push;
        response_read_q[bank] <= response_read_q[bank] + pop;
        response_count_q[bank] <= response_count_q[bank] + push - pop;
      end
    end

    always @(posedge clk) begin
      if (checks_armed && rst_n)
        assert (!push || response_count_q[bank] != 3'(RESPONSE_DEPTH) || pop);
    end

    hsp_credit_return #(
      .INITIAL (RESPONSE_DEPTH),
      .WIDTH   (3)
    ) u_credits (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (block_ready_next),
      .freed  (chosen),
      .credit (response_credit[bank])
    );
  end

  hsp_round_robin #(
    .INDEX_BITS (2)
  ) u_response_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (response_waiting),
    .advance (response_send),
    .found   (response_found),
    .index   (response_bank),
    .select  (response_select)
  );

  assign response_send = response_found && response_link_available;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_credit_in_q <= 1'b0;
    else
      response_credit_in_q <= d2h_rsp_credit;
  end

  hsp_credit_counter #(
    .WIDTH (6)
  ) u_response_link_credits (
    .clk       (clk),
    .rst_n     (rst_n),
    .give      (response_credit_in_q),
    .take      (response_send),
    .available (response_link_available)
  );

  // d2h response port register
  logic        response_out_valid_q;
  logic [15:0] response_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_out_valid_q <= 1'b0;
    else
      response_out_valid_q <= response_send;
  end

  logic [15:0] response_chosen;

  always_comb begin
    response_chosen = '0;
    for (int bank = 0; bank < 4; bank++) begin
      response_chosen = response_chosen | ({16{response_select[bank]}} & response_head[bank]);
    end
  end

  always_ff @(posedge clk) begin
    response_out_q <= response_chosen;
  end

  assign d2h_rsp_valid = response_out_valid_q & port_enable;
  assign d2h_rsp_data = response_out_q;

endmodule
