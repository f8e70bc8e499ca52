module hsp_release_scheduler #(
  parameter int LINE_ENTRIES = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 east_reset_n,
  output logic                 east_enable,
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

  input  logic [3:0][7:0]      retry_high,
  input  logic [3:0][15:0]     retry_low,
  input  logic [3:0][7:0]      ready_high,
  input  logic [3:0][15:0]     ready_low,
  input  logic [3:0][5:0]      ready_set,
  input  logic [3:0][1:0]      ready_way,
  input  logic [3:0]           announce_veto,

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

  // reset registers of the east strip
  // the first samples rst_n at the port, as the top's first register does, so the east outputs are
  // gated from the same edge without a reset net across the die
  logic reset_first_q;
  logic reset_q;
  logic bank_first_q;
  logic port_enable;
  logic block_ready_next;

  always_ff @(posedge clk) begin
    reset_first_q <= rst_n;
    reset_q <= reset_first_q;
    bank_first_q <= reset_q;
  end

  // bank_first_q follows the banks' first reset register
  assign port_enable = reset_first_q;
  assign block_ready_next = reset_first_q & reset_q & bank_first_q;
  assign east_reset_n = reset_q;
  assign east_enable = port_enable;

  // schedule port registers, two entries so that sched_ready can be registered
  // entry: kind, slot, bank, set, tag, hashed at the port
  logic [1:0][54:0] packet;
  logic             write_q;
  logic             read_q;
  logic [1:0]       count_q;
  logic             sched_ready_q;
  logic             accept;
  logic             pop;
  logic [1:0]       count_next;
  logic [1:0]       in_bank;
  logic [5:0]       in_set;
  logic [37:0]      in_tag;
  logic [54:0]      in_entry;

  assign sched_ready = sched_ready_q & port_enable;
  assign accept = sched_valid & sched_ready;
  assign count_next = count_q + accept - pop;

  hsp_line_hash u_hash (
    .address (sched_data[45:0]),
    .bank    (in_bank),
    .set     (in_set),
    .tag     (in_tag)
  );

  assign in_entry = {sched_data[63:62], sched_data[52:46], in_bank, in_set, in_tag};

  for (genvar index = 0; index < 2; index++) begin : g_packet
    logic        write_enable;
    logic [54:0] stored_q;

    // the free entry takes the port data every cycle, so its enable does not wait for the
    // handshake, and it only counts once accepted
    assign write_enable = count_q != 2'd2 && write_q == index;

    always_ff @(posedge clk) begin
      if (write_enable)
        stored_q <= in_entry;
    end

    assign packet[index] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      count_q <= '0;
      sched_ready_q <= 1'b0;
    end else begin
      write_q <= write_q ^ accept;
      read_q <= read_q ^ pop;
      count_q <= count_next;
      sched_ready_q <= block_ready_next && count_next != 2'd2;
    end
  end

  // configuration writes are registered at the port and pass a spine register on their way west
  always_ff @(posedge clk) begin
    if (!reset_q)
      config_valid <= 1'b0;
    else
      config_valid <= accept && sched_data[63:62] == KIND_CONFIG;
  end

  // the fields load every cycle and are read only with config_valid
  always_ff @(posedge clk) begin
    config_register <= sched_data[55:48];
    config_value <= sched_data[31:0];
  end

  // head packet
  logic [54:0] head;
  logic        head_valid;
  logic        head_lookup;
  logic [1:0]  head_bank;
  logic [5:0]  head_set;
  logic [37:0] head_tag;
  logic [6:0]  head_slot;
  logic        head_fetch;

  assign head = packet[read_q];
  assign head_valid = count_q != '0;
  assign head_lookup = head_valid && !head[54];
  assign head_fetch = head[54:53] == KIND_FETCH;
  assign head_slot = head[52:46];
  assign head_bank = head[45:44];
  assign head_set = head[43:38];
  assign head_tag = head[37:0];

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
      .rst_n     (reset_q),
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
    .write_data    ({20'b0, head_tag, head_set}),
    .read_enable   (retry_read_valid_next),
    .read_address  (retry_read_slot_next),
    .read_data     (table_data)
  );

  // retries wait as one flag per slot, with the bank that refused them
  logic [127:0]      retry_pending_q;
  logic [127:0][1:0] retry_bank;
  logic [127:0]      retry_select;
  logic              retry_found;
  logic [6:0]        retry_index;
  logic              retry_load;
  logic              retry_pick;
  logic [1:0]        retry_picked_bank;
  logic [1:0]        retry_read_bank_q;

  // assertions are armed once reset_q has been seen low for the minimum reset length, because
  // every register may start at any value; both variables start at zero in simulation only
  logic [3:0] reset_low_cycles = 4'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_q)
      reset_low_cycles <= 4'd0;
    else if (reset_low_cycles != 4'd8)
      reset_low_cycles <= reset_low_cycles + 4'd1;
    if (reset_low_cycles == 4'd8)
      checks_armed <= 1'b1;
  end

  for (genvar slot = 0; slot < 128; slot++) begin : g_retry
    logic [3:0] hit;
    logic [1:0] bank_q;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign hit[bank] = retry_high[bank][slot / 16] & retry_low[bank][slot % 16];
    end

    always_ff @(posedge clk) begin
      if (!reset_q)
        retry_pending_q[slot] <= 1'b0;
      else if (|hit)
        retry_pending_q[slot] <= 1'b1;
      else if (retry_load && retry_select[slot])
        retry_pending_q[slot] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (|hit)
        bank_q <= {hit[3] | hit[2], hit[3] | hit[1]};
    end

    assign retry_bank[slot] = bank_q;
  end

  hsp_round_robin #(
    .INDEX_BITS (7)
  ) u_retry_arbiter (
    .clk     (clk),
    .rst_n   (reset_q),
    .request (retry_pending_q),
    .advance (retry_pick),
    .found   (retry_found),
    .index   (retry_index),
    .select  (retry_select)
  );

  always_comb begin
    retry_picked_bank = '0;
    for (int slot = 0; slot < 128; slot++) begin
      retry_picked_bank = retry_picked_bank | ({2{retry_select[slot]}} & retry_bank[slot]);
    end
  end

  // the slot being retried is read again every cycle until it goes
  assign retry_load = !retry_read_valid_q || retry_go;
  assign retry_pick = retry_load && retry_found;
  assign retry_read_valid_next = retry_load ? retry_found : 1'b1;
  assign retry_read_slot_next = retry_load ? retry_index : retry_read_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_q)
      retry_read_valid_q <= 1'b0;
    else
      retry_read_valid_q <= retry_read_valid_next;
  end

  always_ff @(posedge clk) begin
    retry_read_slot_q <= retry_read_slot_next;
    if (retry_load)
      retry_read_bank_q <= retry_picked_bank;
  end

  // lookup register, retries and new lookups take turns
  logic       retry_can;
  logic       new_can;
  logic       prefer_retry_q;

  assign retry_can = retry_read_valid_q && bank_available[retry_read_bank_q];
  assign new_can = head_lookup && bank_available[head_bank];
  assign retry_go = retry_can && (!new_can || prefer_retry_q);
  assign new_go = new_can && !retry_go;
  assign pop = head_valid && (head[54] || new_go);
  assign lookup_bank_next = retry_go ? retry_read_bank_q : head_bank;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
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
    lookup_tag <= retry_go ? table_data[43:6] : head_tag;
    lookup_set <= retry_go ? table_data[5:0] : head_set;
    lookup_slot <= retry_go ? retry_read_slot_q : head_slot;
  end

  // fill announcement, vetoes the grant of that bank in the next cycle
  logic [3:0] veto_next;

  assign veto_next = announce_veto;

  // ready slots with their bank, set and way
  logic [127:0]      ready_q;
  logic [127:0]      eligible_q;
  logic [127:0][9:0] location;
  logic [127:0]      grant_select;
  logic              grant_found;
  logic [6:0]        grant_index;
  logic              grant_fire;
  logic              line_available;
  logic [127:0]      head_slot_match;

  for (genvar slot = 0; slot < 128; slot++) begin : g_slot
    logic [3:0] hit;
    logic [9:0] reported;
    logic       gated_clk_slot;
    logic [9:0] location_q;
    logic       ready_kept;
    logic       ready_next;
    logic       eligible_next;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign hit[bank] = ready_high[bank][slot / 16] & ready_low[bank][slot % 16];
    end

    always_comb begin
      reported = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (hit[bank])
          reported = reported | {2'(bank), ready_set[bank], ready_way[bank]};
      end
    end

    assign head_slot_match[slot] = head_slot == slot;

    // a report in the cycle of the grant wins, because it may follow a cancel
    always_comb begin
      if (line_available && grant_select[slot])
        ready_kept = 1'b0;
      else if (table_write && head_slot_match[slot])
        ready_kept = 1'b0;
      else
        ready_kept = ready_q[slot];
    end

    assign ready_next = |hit || ready_kept;

    // eligibility is registered beside the ready bit, with the veto of the next cycle applied. A
    // report comes from the bank of its line, so each report meets its own bank's veto.
    assign eligible_next = |(hit & ~veto_next) || (!(|hit) && ready_kept && !veto_next[location_q[9:8]]);

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        ready_q[slot] <= 1'b0;
        eligible_q[slot] <= 1'b0;
      end else begin
        ready_q[slot] <= ready_next;
        eligible_q[slot] <= eligible_next;
      end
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

    always @(posedge clk) begin
      if (checks_armed && reset_q)
        assert (!(grant_fire && grant_select[slot] && |hit) || reported == location_q);
    end

    assign location[slot] = location_q;
  end

  hsp_round_robin #(
    .INDEX_BITS (7)
  ) u_grant_arbiter (
    .clk     (clk),
    .rst_n   (reset_q),
    .request (eligible_q),
    .advance (grant_fire),
    .found   (grant_found),
    .index   (grant_index),
    .select  (grant_select)
  );

  assign grant_fire = grant_found && line_available;

  always_ff @(posedge clk) begin
    if (!reset_q)
      grant_valid <= 1'b0;
    else
      grant_valid <= grant_fire;
  end

  // the one-hot grant is registered and selects the location as an and-or in the next cycle, on
  // its way to the spine. A bound slot keeps its bank, set and way until its line is released, so
  // the location cannot change between the two cycles (asserted below).
  logic [127:0] grant_select_q;
  logic [9:0]   grant_location;

  always_ff @(posedge clk) begin
    grant_slot <= grant_index;
    grant_select_q <= grant_select;
  end

  always_comb begin
    grant_location = '0;
    for (int slot = 0; slot < 128; slot++) begin
      grant_location = grant_location | ({10{grant_select_q[slot]}} & location[slot]);
    end
  end

  assign {grant_bank, grant_set, grant_way} = grant_location;

  // output queue entries, the grant only picks between two sums
  logic [3:0] line_credit_q;
  logic [3:0] line_credit_returned;

  assign line_credit_returned = line_credit_q + line_taken + line_cancelled;

  always_ff @(posedge clk) begin
    if (!reset_q)
      line_credit_q <= 4'(LINE_ENTRIES);
    else if (grant_fire)
      line_credit_q <= line_credit_returned - 1'b1;
    else
      line_credit_q <= line_credit_returned;
  end

  assign line_available = line_credit_q != '0;

  always @(posedge clk) begin
    if (checks_armed && reset_q)
      assert (line_credit_q <= 4'(LINE_ENTRIES));
  end

endmodule
