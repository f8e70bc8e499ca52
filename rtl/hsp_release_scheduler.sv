module hsp_release_scheduler #(
  parameter int LINE_ENTRIES = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_enable,
  input  logic                 block_ready_next,
  input  logic                 scan_en,

  input  logic                 sched_valid,
  output logic                 sched_ready,
  input  logic [63:0]          sched_data,

  output logic                 config_valid,
  output logic [7:0]           config_register,
  output logic [31:0]          config_value,

  output logic                 lookup_valid,
  output logic [1:0]           lookup_bank,
  output logic                 lookup_fetch,
  output logic [37:0]          lookup_tag,
  output logic [5:0]           lookup_set,
  output logic [6:0]           lookup_slot,
  input  logic [3:0]           lookup_credit,

  input  logic [3:0]           retry_valid,
  input  logic [3:0][6:0]      retry_slot,
  input  logic [3:0]           ready_valid,
  input  logic [3:0][6:0]      ready_slot,
  input  logic [3:0][5:0]      ready_set,
  input  logic [3:0][1:0]      ready_way,
  input  logic                 announce_valid,
  input  logic [1:0]           announce_bank,

  input  logic                 line_taken,
  input  logic                 line_cancelled,
  output logic                 grant_valid,
  output logic [1:0]           grant_bank,
  output logic [5:0]           grant_set,
  output logic [1:0]           grant_way,
  output logic [6:0]           grant_slot
);

  localparam logic [1:0] KIND_FETCH = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // schedule port registers, two entries so that sched_ready can be registered
  logic [1:0][57:0] packet;
  logic             write_q;
  logic             read_q;
  logic [1:0]       count_q;
  logic             sched_ready_q;
  logic             accept;
  logic             accepted_q;
  logic             pop;
  logic [1:0]       count_next;

  assign sched_ready = sched_ready_q & port_enable;
  assign accept = sched_valid & sched_ready;
  assign count_next = count_q + accept - pop;

  for (genvar index = 0; index < 2; index++) begin : g_packet
    logic        write_enable;
    logic [57:0] stored_q;

    assign write_enable = accept && write_q == index;

    always_ff @(posedge clk) begin
      if (write_enable)
        stored_q <= {sched_data[63:62], sched_data[55:0]};
    end

    assign packet[index] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      count_q <= '0;
      sched_ready_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      write_q <= write_q ^ accept;
      read_q <= read_q ^ pop;
      count_q <= count_next;
      sched_ready_q <= block_ready_next && count_next != 2'd2;
      accepted_q <= accept;
    end
  end

  // configuration writes act on the packet just taken
  logic [57:0] packet_last;

  assign packet_last = packet[!write_q];
  assign config_valid = accepted_q && packet_last[57:56] == KIND_CONFIG;
  assign config_register = packet_last[55:48];
  assign config_value = packet_last[31:0];

  // head packet
  logic [57:0] head;
  logic        head_valid;
  logic        head_lookup;
  logic [1:0]  head_bank;
  logic [5:0]  head_set;
  logic [37:0] head_tag;
  logic [6:0]  head_slot;
  logic        head_fetch;

  assign head = packet[read_q];
  assign head_valid = count_q != '0;
  assign head_lookup = head_valid && !head[57];
  assign head_fetch = head[57:56] == KIND_FETCH;
  assign head_slot = head[52:46];

  hsp_line_hash u_hash (
    .address (head[45:0]),
    .bank    (head_bank),
    .set     (head_set),
    .tag     (head_tag)
  );

  // lookup credits
  logic [3:0] bank_available;
  logic       retry_go;
  logic       new_go;
  logic [1:0] lookup_bank_next;

  for (genvar bank = 0; bank < 4; bank++) begin : g_lookup_credit
    logic take;

    assign take = (retry_go || new_go) && lookup_bank_next == bank;

    hsp_credit_counter #(
      .WIDTH (3)
    ) u_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .give      (lookup_credit[bank]),
      .take      (take),
      .available (bank_available[bank])
    );
  end

  // slot table, read for retries
  logic [63:0] table_data;
  logic        retry_read_valid_q;
  logic [6:0]  retry_read_slot_q;
  logic        retry_read_valid_next;
  logic [6:0]  retry_read_slot_next;
  logic        table_write;

  assign table_write = new_go && head_fetch;

  hsp_rf_128x64 u_slot_table (
    .clk           (clk),
    .write_enable  (table_write),
    .write_address (head_slot),
    .write_data    ({18'b0, head_tag, head_set, head_bank}),
    .read_enable   (retry_read_valid_next),
    .read_address  (retry_read_slot_next),
    .read_data     (table_data)
  );

  // retries wait as one flag per slot
  logic [127:0] retry_pending_q;
  logic         retry_found;
  logic [6:0]   retry_index;
  logic         retry_load;
  logic         retry_pick;

  for (genvar slot = 0; slot < 128; slot++) begin : g_retry
    logic [3:0] hit;
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign hit[bank] = retry_valid[bank] && retry_slot[bank] == slot;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        retry_pending_q[slot] <= 1'b0;
      else if (|hit)
        retry_pending_q[slot] <= 1'b1;
      else if (retry_pick && retry_index == slot)
        retry_pending_q[slot] <= 1'b0;
    end
  end

  hsp_round_robin #(
    .INDEX_BITS (7)
  ) u_retry_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (retry_pending_q),
    .advance (retry_pick),
    .found   (retry_found),
    .index   (retry_index)
  );

  // the slot being retried is read again every cycle until it goes
  assign retry_load = !retry_read_valid_q || retry_go;
  assign retry_pick = retry_load && retry_found;
  assign retry_read_valid_next = retry_load ? retry_found : 1'b1;
  assign retry_read_slot_next = retry_load ? retry_index : retry_read_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      retry_read_valid_q <= 1'b0;
    else
      retry_read_valid_q <= retry_read_valid_next;
  end

  always_ff @(posedge clk) begin
    retry_read_slot_q <= retry_read_slot_next;
  end

  // lookup register, retries and new lookups take turns
  logic       retry_can;
  logic       new_can;
  logic       prefer_retry_q;

  assign retry_can = retry_read_valid_q && bank_available[table_data[1:0]];
  assign new_can = head_lookup && bank_available[head_bank];
  assign retry_go = retry_can && (!new_can || prefer_retry_q);
  assign new_go = new_can && !retry_go;
  assign pop = head_valid && (head[57] || new_go);
  assign lookup_bank_next = retry_go ? table_data[1:0] : head_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_retry_q <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      if (retry_go)
        prefer_retry_q <= 1'b0;
      else if (new_go)
        prefer_retry_q <= 1'b1;
      lookup_valid <= retry_go || new_go;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bank <= lookup_bank_next;
    lookup_fetch <= retry_go || head_fetch;
    lookup_tag <= retry_go ? table_data[45:8] : head_tag;
    lookup_set <= retry_go ? table_data[7:2] : head_set;
    lookup_slot <= retry_go ? retry_read_slot_q : head_slot;
  end

  // fill announcement, vetoes the grant of that bank in this cycle
  logic       veto_valid_q;
  logic [1:0] veto_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      veto_valid_q <= 1'b0;
    else
      veto_valid_q <= announce_valid;
  end

  always_ff @(posedge clk) begin
    veto_bank_q <= announce_bank;
  end

  // ready slots with their bank, set and way
  logic [127:0]      ready_q;
  logic [127:0][9:0] location;
  logic [127:0]      eligible;
  logic              grant_found;
  logic [6:0]        grant_index;
  logic              grant_fire;
  logic              line_available;

  for (genvar slot = 0; slot < 128; slot++) begin : g_slot
    logic [3:0] hit;
    logic [9:0] reported;
    logic       gated_clk_slot;
    logic [9:0] location_q;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign hit[bank] = ready_valid[bank] && ready_slot[bank] == slot;
    end

    always_comb begin
      reported = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (hit[bank])
          reported = reported | {2'(bank), ready_set[bank], ready_way[bank]};
      end
    end

    // a report in the cycle of the grant wins, because it may follow a cancel
    always_ff @(posedge clk) begin
      if (!rst_n)
        ready_q[slot] <= 1'b0;
      else if (|hit)
        ready_q[slot] <= 1'b1;
      else if (grant_fire && grant_index == slot)
        ready_q[slot] <= 1'b0;
      else if (table_write && head_slot == slot)
        ready_q[slot] <= 1'b0;
    end

    hsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_slot)
    );

    always_ff @(posedge gated_clk_slot) begin
      location_q <= reported;
    end

    assign location[slot] = location_q;
    assign eligible[slot] = ready_q[slot] && !(veto_valid_q && location_q[9:8] == veto_bank_q);
  end

  hsp_round_robin #(
    .INDEX_BITS (7)
  ) u_grant_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (grant_fire),
    .found   (grant_found),
    .index   (grant_index)
  );

  assign grant_fire = grant_found && line_available;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= grant_fire;
  end

  always_ff @(posedge clk) begin
    grant_slot <= grant_index;
    {grant_bank, grant_set, grant_way} <= location[grant_index];
  end

  // output queue entries
  logic [3:0] line_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_credit_q <= 4'(LINE_ENTRIES);
    else
      line_credit_q <= line_credit_q + line_taken + line_cancelled - grant_fire;
  end

  assign line_available = line_credit_q != '0;

  always @(posedge clk) begin
    if (rst_n)
      assert (line_credit_q <= 4'(LINE_ENTRIES));
  end

endmodule
