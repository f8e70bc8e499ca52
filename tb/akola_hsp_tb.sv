module akola_hsp_tb;
  import hsp_tb_pkg::*;

  localparam int SLOTS = 128;
  localparam int CQIDS = 256;
  localparam int UQIDS = 4096;
  localparam int CASE_WORDS = 8192;
  localparam longint NONE = -1;
  localparam longint FAR = 64'h3fff_ffff_ffff_ffff;

  // clock
  logic clk = 1'b0;
  real period_ns = 0.889;
  real half_high = 0.445;
  real half_low = 0.444;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    half_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low) clk = 1'b1;
      #(half_high) clk = 1'b0;
    end
  end

  // ports
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic d2h_req_valid;
  logic [63:0] d2h_req_data;
  logic d2h_req_credit = 1'b0;
  logic h2d_data_valid = 1'b0;
  logic [31:0] h2d_data_hdr = '0;
  logic [511:0] h2d_data_line = '0;
  logic h2d_data_credit;
  logic h2d_snp_valid = 1'b0;
  logic [63:0] h2d_snp_data = '0;
  logic h2d_snp_credit;
  logic d2h_rsp_valid;
  logic [15:0] d2h_rsp_data;
  logic d2h_rsp_credit = 1'b0;
  logic sched_valid = 1'b0;
  logic sched_ready;
  logic [63:0] sched_data = '0;
  logic line_valid;
  logic line_ready = 1'b0;
  logic [511:0] line_data;
  logic [6:0] line_slot;
  logic line_poison;

  akola_hsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .d2h_req_valid(d2h_req_valid),
    .d2h_req_data(d2h_req_data),
    .d2h_req_credit(d2h_req_credit),
    .h2d_data_valid(h2d_data_valid),
    .h2d_data_hdr(h2d_data_hdr),
    .h2d_data_line(h2d_data_line),
    .h2d_data_credit(h2d_data_credit),
    .h2d_snp_valid(h2d_snp_valid),
    .h2d_snp_data(h2d_snp_data),
    .h2d_snp_credit(h2d_snp_credit),
    .d2h_rsp_valid(d2h_rsp_valid),
    .d2h_rsp_data(d2h_rsp_data),
    .d2h_rsp_credit(d2h_rsp_credit),
    .sched_valid(sched_valid),
    .sched_ready(sched_ready),
    .sched_data(sched_data),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_slot(line_slot),
    .line_poison(line_poison)
  );

  // run control
  string test_name = "";
  int seed = 1;
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;
  int error_count = 0;
  longint cycle = 0;
  longint cycle_limit = 60000;
  longint last_progress = 0;
  bit finished = 1'b0;
  longint trace_from = FAR;
  longint trace_to = 0;

  function automatic int unsigned rand32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= 40) begin
      $display("too many errors");
      finish_run();
    end
  endfunction

  // reset tracking
  int rst_low_left = 12;
  bit rst_drive = 1'b0;
  bit rst_reg = 1'b1;
  bit rst_reg_prev = 1'b1;
  bit reset_seen = 1'b0;
  bit in_reset = 1'b1;
  bit block_ready = 1'b0;
  longint base_edge = 0;
  longint ready_launch = 0;
  int reset_count = 0;
  int rise_count = 0;
  longint first_sched_edge = NONE;
  int first_cycle_offset = -1;
  longint credit_start = FAR;

  // host credits
  int data_credits = 0;
  int snp_credits = 0;
  int req_given = 0;
  int rsp_given = 0;
  bit req_pulse_prev = 1'b0;
  bit rsp_pulse_prev = 1'b0;
  int req_cap = 32;
  int rsp_cap = 32;

  // host reads by CQID: 0 free, 1 waiting for data, 2 data sent and CQID not yet free
  int rd_state [CQIDS];
  bit rd_stale [CQIDS];
  logic [45:0] rd_line [CQIDS];
  longint rd_issue [CQIDS];
  longint rd_plan [CQIDS];
  bit rd_strict [CQIDS];
  bit rd_poison [CQIDS];
  bit rd_planned [CQIDS];
  longint rd_free_at [CQIDS];
  int open_reads = 0;
  int host_latency_min = 48;
  int host_latency_max = 96;
  bit poison_mode = 1'b0;
  int poison_modulus = 8;

  // per line history
  bit line_open [logic [45:0]];
  longint last_fill_d [logic [45:0]];
  longint last_fill_r [logic [45:0]];
  longint last_read [logic [45:0]];
  longint deliver_launch [logic [45:0]][$];
  longint deliver_fetch [logic [45:0]][$];
  longint inv_answers [logic [45:0]][$];
  longint inv_hit_s [logic [45:0]][$];
  longint inv_hit_d [logic [45:0]][$];
  int snp_count [logic [45:0]];
  longint pend_s [logic [45:0]];
  longint pend_d [logic [45:0]];
  longint pend_r [logic [45:0]];
  int pend_u [logic [45:0]];
  bit [1:0] sent_poison [logic [61:0]];
  int case_reads [logic [45:0]];
  longint no_read_before [logic [45:0]];

  // host snoops by UQID
  bit snp_open [UQIDS];
  bit snp_resend [UQIDS];
  bit snp_reserved [UQIDS];
  logic [45:0] snp_line [UQIDS];
  logic [2:0] snp_op [UQIDS];
  longint snp_t [UQIDS];
  longint snp_d [UQIDS];
  longint snp_r [UQIDS];
  longint snp_s [UQIDS];
  logic [3:0] snp_code [UQIDS];
  int resend_queue [$];
  int next_uqid = 0;

  typedef struct {
    int kind;
    logic [45:0] line;
    logic [2:0] opcode;
    int uqid;
  } snoop_request_t;
  snoop_request_t snoop_queue [$];
  bit strict_snoop = 1'b0;
  int strict_uqid = 0;

  // fabric
  bit slot_used [SLOTS];
  bit slot_reserved [SLOTS];
  logic [45:0] slot_line [SLOTS];
  longint slot_fetch [SLOTS];
  longint slot_launch [SLOTS];
  int slot_search = 0;
  logic [63:0] sched_queue [$];
  bit offer_valid = 1'b0;
  logic [63:0] offer_data = '0;
  int ready_mode = 0;
  bit ready_level = 1'b1;
  int ready_run = 0;
  bit present_pending = 1'b0;
  logic [6:0] present_slot = '0;
  logic [511:0] present_data = '0;
  bit present_poison = 1'b0;
  longint present_launch = 0;
  bit present_exact = 1'b0;
  bit exact_state = 1'b0;
  int offer_wait = 0;
  int offer_wait_limit = 0;

  // configuration as the bench sees it
  int limit_now = 256;
  int limit_old [$];
  longint limit_until [$];
  logic [4:0] opcode_now = 5'h03;
  logic [4:0] opcode_old [$];
  longint opcode_until [$];
  longint drain_until = FAR;

  // generators
  int gen_mode = 0;
  logic [45:0] stream_next = '0;
  logic [45:0] stream_stride = 46'd1;
  bit gen_snoops = 1'b0;
  int snoop_phase = 0;
  logic [45:0] pool [256];
  int credit_phase = 0;
  bit set_snoops = 1'b0;
  logic [45:0] set_snoop_line = '0;
  int set_snoop_gap = 0;
  longint set_snoop_next = 0;
  bit recalls = 1'b0;
  logic [45:0] recall_line [24];
  longint recall_sent [24];
  bit stage_stream = 1'b0;
  logic [45:0] stream_line [4];
  int stream_sent = 0;

  // measurement
  bit window_on = 1'b0;
  longint window_fills = 0;
  longint window_lines = 0;
  longint window_cycles = 0;

  // statistics
  longint count_reads = 0;
  longint count_fills = 0;
  longint count_stale_fills = 0;
  longint count_lines = 0;
  longint count_exact_lines = 0;
  longint count_snoops = 0;
  longint count_rsp [16];
  longint count_fetch = 0;
  longint count_stage = 0;
  longint count_config = 0;
  longint count_reserved = 0;
  longint count_poison_lines = 0;
  longint count_resent = 0;

  // directed cases
  logic [127:0] case_mem [CASE_WORDS];
  bit case_pending = 1'b0;
  bit case_on = 1'b0;
  int case_ptr = 0;
  int case_stop = 0;
  longint case_base = 0;
  int case_number = 0;
  bit [15:0] exp_snp_mask [int];
  longint exp_snp_deadline [int];
  bit exp_snp_seen [int];
  bit [15:0] exp_line_vmask [int];
  bit [1:0] exp_line_pmask [int];
  bit exp_line_seen [int];
  int exp_reads_min [logic [45:0]];
  int exp_reads_max [logic [45:0]];
  int exp_first [$];
  int exp_second [$];
  longint plan_edge [logic [53:0]];
  bit plan_poison [logic [53:0]];
  bit plan_strict [logic [53:0]];

  // expectations of the coded scenarios, kept outside the case files
  bit [15:0] expect_code [int];
  int expect_version [int];
  int delivered_order [$];
  longint host_plan [logic [45:0]];
  bit probe_on_read [logic [45:0]];

  initial begin
    for (int i = 0; i < CQIDS; i++) begin
      rd_state[i] = 0;
      rd_stale[i] = 1'b0;
      rd_line[i] = '0;
      rd_issue[i] = 0;
      rd_plan[i] = 0;
      rd_strict[i] = 1'b0;
      rd_poison[i] = 1'b0;
      rd_planned[i] = 1'b0;
      rd_free_at[i] = 0;
    end
    for (int i = 0; i < UQIDS; i++) begin
      snp_open[i] = 1'b0;
      snp_resend[i] = 1'b0;
      snp_reserved[i] = 1'b0;
      snp_line[i] = '0;
      snp_op[i] = '0;
      snp_t[i] = 0;
      snp_d[i] = NONE;
      snp_r[i] = NONE;
      snp_s[i] = NONE;
      snp_code[i] = '0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_used[i] = 1'b0;
      slot_reserved[i] = 1'b0;
      slot_line[i] = '0;
      slot_fetch[i] = 0;
      slot_launch[i] = NONE;
    end
    for (int i = 0; i < 16; i++) count_rsp[i] = 0;
    for (int i = 0; i < 256; i++) pool[i] = '0;
    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = '0;
  end

  // host side helpers

  function automatic int line_version(input logic [45:0] line);
    if (!inv_answers.exists(line)) return 0;
    return inv_answers[line].size();
  endfunction

  function automatic bit auto_poison(input logic [45:0] line, input int version);
    if (!poison_mode) return 1'b0;
    return mix32(line[31:0] ^ 32'(version) ^ 32'h00c0ffee) % poison_modulus == 0;
  endfunction

  function automatic bit line_blocked(input logic [45:0] line);
    if (!snp_count.exists(line)) return 1'b0;
    return snp_count[line] > 0;
  endfunction

  function automatic int allocate_uqid();
    for (int i = 0; i < UQIDS; i++) begin
      int candidate;
      candidate = (next_uqid + i) % UQIDS;
      if (!snp_open[candidate] && !snp_reserved[candidate]) begin
        next_uqid = (candidate + 1) % UQIDS;
        snp_reserved[candidate] = 1'b1;
        return candidate;
      end
    end
    report_error("no free UQID");
    return 0;
  endfunction

  function automatic int free_slot();
    for (int i = 0; i < SLOTS; i++) begin
      int candidate;
      candidate = (slot_search + i) % SLOTS;
      if (!slot_used[candidate] && !slot_reserved[candidate]) begin
        slot_search = (candidate + 1) % SLOTS;
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic void push_fetch(input int slot, input logic [45:0] line);
    slot_reserved[slot] = 1'b1;
    sched_queue.push_back(fetch_packet(7'(slot), line));
  endfunction

  function automatic void push_snoop(input logic [2:0] opcode, input logic [45:0] line, input int uqid);
    snoop_request_t request;
    request.kind = 0;
    request.line = line;
    request.opcode = opcode;
    request.uqid = uqid;
    snoop_queue.push_back(request);
  endfunction

  function automatic logic [45:0] absent_line();
    logic [45:0] line;
    line = {1'b1, 13'(rand32()), rand32()};
    return line;
  endfunction

  // a line between its fill and its release, else any line in use, else none
  function automatic logic [45:0] staged_line(output bit found);
    found = 1'b0;
    for (int i = 0; i < 16; i++) begin
      int slot;
      slot = int'(rand32() % SLOTS);
      if (slot_used[slot] && last_fill_d.exists(slot_line[slot]) && last_fill_d[slot_line[slot]] > slot_fetch[slot]) begin
        found = 1'b1;
        return slot_line[slot];
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_used[i]) begin
        found = 1'b1;
        return slot_line[i];
      end
    end
    return '0;
  endfunction

  // the line filled at d has certainly left the block before the commit of a snoop registered at t
  function automatic bit line_gone(input logic [45:0] line, input longint d, input longint r, input longint t);
    if (deliver_launch.exists(line)) begin
      for (int i = 0; i < deliver_launch[line].size(); i++) begin
        if (deliver_launch[line][i] > d && deliver_fetch[line][i] + 15 > r && deliver_launch[line][i] <= t + 8) return 1'b1;
      end
    end
    if (inv_hit_s.exists(line)) begin
      for (int i = 0; i < inv_hit_s[line].size(); i++) begin
        if (inv_hit_d[line][i] == d && inv_hit_s[line][i] <= t + 8) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit line_delivered_since(input logic [45:0] line, input longint d, input longint r);
    if (!deliver_launch.exists(line)) return 1'b0;
    for (int i = 0; i < deliver_launch[line].size(); i++) begin
      if (deliver_launch[line][i] > d && deliver_fetch[line][i] + 15 > r) return 1'b1;
    end
    return 1'b0;
  endfunction

  // reset of the bench's view of the block

  function automatic void model_reset();
    in_reset = 1'b1;
    block_ready = 1'b0;
    reset_count++;
    data_credits = 0;
    snp_credits = 0;
    req_given = 0;
    rsp_given = 0;
    req_pulse_prev = 1'b0;
    rsp_pulse_prev = 1'b0;
    credit_start = FAR;
    for (int i = 0; i < CQIDS; i++) begin
      if (rd_state[i] != 0) rd_stale[i] = 1'b1;
      rd_strict[i] = 1'b0;
    end
    open_reads = 0;
    line_open.delete();
    last_fill_d.delete();
    last_fill_r.delete();
    last_read.delete();
    deliver_launch.delete();
    deliver_fetch.delete();
    inv_hit_s.delete();
    inv_hit_d.delete();
    pend_s.delete();
    pend_d.delete();
    pend_r.delete();
    pend_u.delete();
    resend_queue.delete();
    host_plan.delete();
    probe_on_read.delete();
    for (int i = 0; i < UQIDS; i++) begin
      if (snp_open[i]) snp_resend[i] = 1'b1;
    end
    // present again oldest first
    for (int i = 0; i < UQIDS; i++) begin
      if (snp_open[i]) begin
        int place;
        place = resend_queue.size();
        while (place > 0 && snp_t[resend_queue[place - 1]] > snp_t[i]) place--;
        resend_queue.insert(place, i);
      end
    end
    strict_snoop = 1'b0;
    limit_now = 256;
    limit_old.delete();
    limit_until.delete();
    opcode_now = 5'h03;
    opcode_old.delete();
    opcode_until.delete();
    drain_until = FAR;
    for (int i = 0; i < SLOTS; i++) begin
      slot_used[i] = 1'b0;
      slot_reserved[i] = 1'b0;
    end
    sched_queue.delete();
    offer_valid = 1'b0;
    present_pending = 1'b0;
    exact_state = 1'b0;
    first_sched_edge = NONE;
  endfunction

  // output checks

  function automatic void check_quiet(input string when);
    if (d2h_req_valid || d2h_rsp_valid || line_valid) report_error($sformatf("a valid left the block %s (req %0b rsp %0b line %0b)", when, d2h_req_valid, d2h_rsp_valid, line_valid));
    if (!rst_reg_prev && (sched_ready || h2d_data_credit || h2d_snp_credit)) report_error($sformatf("sched_ready or a credit left the block %s (ready %0b data %0b snoop %0b)", when, sched_ready, h2d_data_credit, h2d_snp_credit));
  endfunction

  function automatic void sample_credits();
    if (h2d_data_credit) begin
      data_credits++;
      if (data_credits > 8) report_error($sformatf("h2d data credits at the host exceed 8 (%0d)", data_credits));
    end
    if (h2d_snp_credit) begin
      snp_credits++;
      if (snp_credits > 8) report_error($sformatf("h2d snoop credits at the host exceed 8 (%0d)", snp_credits));
    end
  endfunction

  function automatic void sample_request();
    longint launch;
    logic [45:0] line;
    int cqid;
    int limit;
    bit opcode_ok;
    logic [53:0] key;
    if (!d2h_req_valid) return;
    launch = cycle - 1;
    line = d2h_req_data[50:5];
    cqid = int'(d2h_req_data[62:51]);
    count_reads++;
    last_progress = cycle;
    if (req_given - int'(req_pulse_prev) <= 0) report_error($sformatf("D2H request without a credit (line %h)", line));
    else req_given--;
    if (d2h_req_data[63] || cqid >= CQIDS) begin
      report_error($sformatf("D2H request with bad fields %h", d2h_req_data));
      return;
    end
    // a write reaches reads launched from three edges after its packet is taken
    opcode_ok = d2h_req_data[4:0] == opcode_now;
    for (int i = 0; i < opcode_old.size(); i++) if (launch < opcode_until[i] && d2h_req_data[4:0] == opcode_old[i]) opcode_ok = 1'b1;
    if (!opcode_ok) report_error($sformatf("read opcode %h, READ_OPCODE is %h", d2h_req_data[4:0], opcode_now));
    if (launch < drain_until) report_error($sformatf("read of line %h during the drain (launched %0d, drain ends %0d)", line, launch, drain_until));
    if (rd_state[cqid] != 0) report_error($sformatf("CQID %0d reused while its read of line %h (%s) is outstanding at the host", cqid, rd_line[cqid], rd_stale[cqid] ? "issued before reset" : "current"));
    if (line_open.exists(line)) report_error($sformatf("second read of line %h while its first is outstanding", line));
    limit = limit_now;
    for (int i = 0; i < limit_old.size(); i++) if (launch < limit_until[i] && limit_old[i] > limit) limit = limit_old[i];
    if (open_reads >= limit) report_error($sformatf("read of line %h makes %0d outstanding, READ_LIMIT %0d", line, open_reads + 1, limit));
    if (no_read_before.exists(line) && launch < case_base + no_read_before[line]) report_error($sformatf("read of line %h at %0d, none expected before %0d", line, launch - case_base, no_read_before[line]));
    if (!case_reads.exists(line)) case_reads[line] = 0;
    key = {line, 8'(case_reads[line])};
    case_reads[line]++;
    rd_state[cqid] = 1;
    rd_stale[cqid] = 1'b0;
    rd_line[cqid] = line;
    rd_issue[cqid] = launch;
    rd_planned[cqid] = 1'b0;
    rd_strict[cqid] = 1'b0;
    rd_poison[cqid] = 1'b0;
    if (host_plan.exists(line)) begin
      rd_plan[cqid] = host_plan[line];
      host_plan.delete(line);
    end else if (case_on && plan_edge.exists(key)) begin
      rd_planned[cqid] = 1'b1;
      rd_plan[cqid] = case_base + plan_edge[key];
      rd_strict[cqid] = plan_strict[key];
      rd_poison[cqid] = plan_poison[key];
      if (rd_plan[cqid] < cycle + 1 && plan_strict[key]) report_error($sformatf("read of line %h came at %0d, after its planned data edge %0d", line, launch - case_base, plan_edge[key]));
    end else begin
      rd_plan[cqid] = launch + longint'(rand_range(host_latency_min, host_latency_max));
    end
    open_reads++;
    line_open[line] = 1'b1;
    last_read[line] = launch;

    // a snoop while the read is open and no data has been sent must miss at once
    if (probe_on_read.exists(line)) begin
      int uqid;
      bit [15:0] allowed;
      probe_on_read.delete(line);
      uqid = allocate_uqid();
      allowed = '0;
      allowed[RSP_IHITI] = 1'b1;
      expect_code[uqid] = allowed;
      push_snoop(SNP_DATA, line, uqid);
    end
    if (pend_s.exists(line)) begin
      pend_s.delete(line);
      pend_d.delete(line);
      pend_r.delete(line);
      pend_u.delete(line);
    end
  endfunction

  function automatic void sample_response();
    longint s;
    int uqid;
    logic [3:0] code;
    logic [45:0] line;
    logic [3:0] hit_code;
    bit possible;
    if (!d2h_rsp_valid) return;
    s = cycle - 1;
    uqid = int'(d2h_rsp_data[15:4]);
    code = d2h_rsp_data[3:0];
    last_progress = cycle;
    count_rsp[code]++;
    if (rsp_given - int'(rsp_pulse_prev) <= 0) report_error($sformatf("D2H response without a credit (UQID %0d)", uqid));
    else rsp_given--;
    if (!snp_open[uqid] || snp_resend[uqid]) begin
      report_error($sformatf("response %h for UQID %0d, which has no snoop open", code, uqid));
      return;
    end
    line = snp_line[uqid];
    hit_code = (snp_op[uqid] == SNP_INV) ? RSP_IHITSE : RSP_SHITSE;
    possible = snp_d[uqid] != NONE && !line_gone(line, snp_d[uqid], snp_r[uqid], snp_t[uqid]);
    if (code == hit_code) begin
      if (!possible) report_error($sformatf("UQID %0d (opcode %0d, line %h, registered %0d) answered %h, but no fill of the line can be held (last fill %0d)", uqid, snp_op[uqid], line, snp_t[uqid], code, snp_d[uqid]));
    end else if (code == RSP_IHITI) begin
      if (possible && !line_delivered_since(line, snp_d[uqid], snp_r[uqid]) && (!last_read.exists(line) || last_read[line] <= snp_r[uqid])) begin
        if (!pend_s.exists(line) || pend_s[line] > s) begin
          pend_s[line] = s;
          pend_d[line] = snp_d[uqid];
          pend_r[line] = snp_r[uqid];
          pend_u[line] = uqid;
        end
      end
    end else begin
      report_error($sformatf("UQID %0d (opcode %0d, line %h) answered with opcode %h", uqid, snp_op[uqid], line, code));
    end
    if (expect_code.exists(uqid)) begin
      if (!expect_code[uqid][code]) report_error($sformatf("UQID %0d (opcode %0d, line %h) answered %h, expected mask %h", uqid, snp_op[uqid], line, code, expect_code[uqid]));
      expect_code.delete(uqid);
    end
    if (case_on && exp_snp_mask.exists(uqid)) begin
      if (!exp_snp_mask[uqid][code]) report_error($sformatf("case %0d: UQID %0d answered %h, expected mask %h", case_number, uqid, code, exp_snp_mask[uqid]));
      if (exp_snp_deadline[uqid] != 0 && s > case_base + exp_snp_deadline[uqid]) report_error($sformatf("case %0d: UQID %0d answered at %0d, deadline %0d", case_number, uqid, s - case_base, exp_snp_deadline[uqid]));
      exp_snp_seen[uqid] = 1'b1;
    end
    snp_open[uqid] = 1'b0;
    snp_s[uqid] = s;
    snp_code[uqid] = code;
    if (snp_count.exists(line)) snp_count[line]--;
    if (snp_op[uqid] == SNP_INV) begin
      inv_answers[line].push_back(s);
      if (code == RSP_IHITSE) begin
        inv_hit_s[line].push_back(s);
        inv_hit_d[line].push_back(snp_d[uqid]);
      end
    end
  endfunction

  function automatic void deliver(input int slot, input logic [511:0] data, input bit poison, input longint launch, input bit exact);
    logic [45:0] line;
    longint bound;
    int needed;
    int newest;
    int found;
    int older;
    line = slot_line[slot];
    count_lines++;
    if (exact) count_exact_lines++;
    if (poison) count_poison_lines++;
    last_progress = cycle;
    if (window_on) window_lines++;
    if (!slot_used[slot]) begin
      report_error($sformatf("line for slot %0d, which is not in use", slot));
      return;
    end
    bound = exact ? launch : slot_fetch[slot] + 18;
    needed = 0;
    if (inv_answers.exists(line)) begin
      for (int i = 0; i < inv_answers[line].size(); i++) if (inv_answers[line][i] <= bound) needed = i + 1;
    end
    newest = line_version(line);
    found = -1;
    for (int v = newest; v >= needed; v--) begin
      if (found < 0 && sent_poison.exists({line, 16'(v)}) && data == line_pattern(line, v)) found = v;
    end
    if (found < 0) begin
      older = -1;
      for (int v = needed - 1; v >= 0; v--) if (older < 0 && data == line_pattern(line, v)) older = v;
      if (older >= 0) report_error($sformatf("slot %0d line %h launched %0d carries version %0d, at least %0d required (%s)", slot, line, launch, older, needed, exact ? "exact" : "bound from FETCH"));
      else report_error($sformatf("slot %0d line %h launched %0d carries data of no version of the line", slot, line, launch));
    end else begin
      if (poison && !sent_poison[{line, 16'(found)}][1]) report_error($sformatf("slot %0d line %h version %0d delivered poisoned, the host sent it clean", slot, line, found));
      if (!poison && !sent_poison[{line, 16'(found)}][0]) report_error($sformatf("slot %0d line %h version %0d delivered clean, the host sent it poisoned", slot, line, found));
    end
    if (expect_version.exists(slot)) begin
      if (found != expect_version[slot]) report_error($sformatf("slot %0d line %h carries version %0d, expected %0d", slot, line, found, expect_version[slot]));
      expect_version.delete(slot);
    end
    delivered_order.push_back(slot);
    if (case_on && exp_line_vmask.exists(slot)) begin
      if (found < 0 || found > 15 || !exp_line_vmask[slot][found]) report_error($sformatf("case %0d: slot %0d version %0d, expected mask %h", case_number, slot, found, exp_line_vmask[slot]));
      if (!exp_line_pmask[slot][poison]) report_error($sformatf("case %0d: slot %0d poison %0b, expected mask %b", case_number, slot, poison, exp_line_pmask[slot]));
      exp_line_seen[slot] = 1'b1;
    end
    if (pend_s.exists(line)) begin
      if (slot_fetch[slot] + 15 > pend_r[line]) begin
        if (exact && launch >= pend_s[line] && (!last_read.exists(line) || last_read[line] <= pend_r[line])) report_error($sformatf("UQID %0d for line %h answered RspIHitI at %0d, but the line filled at %0d stayed until its release at %0d", pend_u[line], line, pend_s[line], pend_d[line], launch));
        pend_s.delete(line);
        pend_d.delete(line);
        pend_r.delete(line);
        pend_u.delete(line);
      end
    end
    deliver_launch[line].push_back(launch);
    deliver_fetch[line].push_back(slot_fetch[slot]);
    slot_used[slot] = 1'b0;
    slot_launch[slot] = launch;
  endfunction

  function automatic void sample_line();
    if (line_valid) begin
      if (present_pending) begin
        if (line_slot != present_slot || line_data != present_data || line_poison != present_poison) report_error($sformatf("line fields changed while line_valid waited for line_ready (slot %0d to %0d)", present_slot, line_slot));
      end else begin
        present_launch = cycle - 1;
        present_exact = exact_state;
        present_slot = line_slot;
        present_data = line_data;
        present_poison = line_poison;
      end
      if (line_ready) begin
        deliver(int'(line_slot), line_data, line_poison, present_launch, present_exact);
        present_pending = 1'b0;
      end else begin
        present_pending = 1'b1;
      end
    end else begin
      if (present_pending) report_error($sformatf("line_valid fell before slot %0d was taken", present_slot));
      present_pending = 1'b0;
    end
    if (!line_ready) exact_state = 1'b0;
    else if (!line_valid) exact_state = 1'b1;
  endfunction

  function automatic void sample_sched();
    logic [63:0] packet;
    int slot;
    int value;
    if (!(sched_valid && sched_ready)) return;
    packet = sched_data;
    offer_valid = 1'b0;
    if (first_sched_edge == NONE) first_sched_edge = cycle;
    case (packet[63:62])
      KIND_FETCH: begin
        slot = int'(packet[52:46]);
        count_fetch++;
        if (slot_used[slot]) report_error($sformatf("bench sent a FETCH for slot %0d in use", slot));
        slot_used[slot] = 1'b1;
        slot_reserved[slot] = 1'b0;
        slot_line[slot] = packet[45:0];
        slot_fetch[slot] = cycle;
        slot_launch[slot] = NONE;
      end
      KIND_STAGE: count_stage++;
      KIND_CONFIG: begin
        count_config++;
        if (cycle >= trace_from && cycle <= trace_to) $display("edge %0d: CONFIG %h value %0d", cycle, packet[55:48], packet[31:0]);
        case (packet[55:48])
          REG_READ_LIMIT: begin
            value = int'(packet[31:0]);
            if (value < 1) value = 1;
            if (value > 256) value = 256;
            limit_old.push_back(limit_now);
            limit_until.push_back(cycle + 3);
            limit_now = value;
          end
          REG_READ_OPCODE: begin
            opcode_old.push_back(opcode_now);
            opcode_until.push_back(cycle + 3);
            opcode_now = packet[4:0];
          end
          REG_DRAIN_CYCLES: begin
            if (cycle < drain_until) begin
              drain_until = base_edge - 1 + longint'(packet[15:0]);
              if (drain_until < cycle) drain_until = cycle;
            end
          end
          default: ;
        endcase
      end
      default: count_reserved++;
    endcase
  endfunction

  // CQIDs are counted free two edges after the data is driven, so no read launched at the data's own edge may reuse them
  function automatic void release_cqids();
    for (int i = 0; i < CQIDS; i++) begin
      if (rd_state[i] == 2 && rd_free_at[i] <= cycle) begin
        rd_state[i] = 0;
        if (!rd_stale[i]) begin
          open_reads--;
          line_open.delete(rd_line[i]);
        end
      end
    end
  endfunction

  function automatic int open_snoops();
    int count;
    count = 0;
    for (int i = 0; i < UQIDS; i++) if (snp_open[i]) count++;
    return count;
  endfunction

  function automatic bit work_pending();
    for (int i = 0; i < SLOTS; i++) if (slot_used[i] || slot_reserved[i]) return 1'b1;
    for (int i = 0; i < CQIDS; i++) if (rd_state[i] != 0) return 1'b1;
    for (int i = 0; i < UQIDS; i++) if (snp_open[i]) return 1'b1;
    return sched_queue.size() != 0 || offer_valid || snoop_queue.size() != 0;
  endfunction

  function automatic void dump_state();
    int shown;
    shown = 0;
    for (int i = 0; i < SLOTS; i++) if (slot_used[i] && shown < 8) begin
      $display("  slot %0d line %h fetched %0d", i, slot_line[i], slot_fetch[i]);
      shown++;
    end
    shown = 0;
    for (int i = 0; i < CQIDS; i++) if (rd_state[i] != 0 && shown < 8) begin
      $display("  CQID %0d line %h issued %0d state %0d stale %0b plan %0d", i, rd_line[i], rd_issue[i], rd_state[i], rd_stale[i], rd_plan[i]);
      shown++;
    end
    shown = 0;
    for (int i = 0; i < UQIDS; i++) if (snp_open[i] && shown < 8) begin
      $display("  UQID %0d line %h opcode %0d registered %0d resend %0b", i, snp_line[i], snp_op[i], snp_t[i], snp_resend[i]);
      shown++;
    end
    $display("  credits at host: data %0d snoop %0d; given to block: req %0d rsp %0d; queued packets %0d snoops %0d", data_credits, snp_credits, req_given, rsp_given, sched_queue.size(), snoop_queue.size());
  endfunction

  // input drive

  function automatic void drive_host_data();
    int best;
    int version;
    bit poison;
    logic [45:0] line;
    h2d_data_valid <= 1'b0;
    best = -1;
    for (int i = 0; i < CQIDS; i++) begin
      if (rd_state[i] == 1 && rd_plan[i] <= cycle + 1 && !line_blocked(rd_line[i])) begin
        if (best < 0) best = i;
        else if (rd_strict[i] && rd_plan[i] == cycle + 1 && !(rd_strict[best] && rd_plan[best] == cycle + 1)) best = i;
        else if (!(rd_strict[best] && rd_plan[best] == cycle + 1) && rd_plan[i] < rd_plan[best]) best = i;
      end
    end
    if (data_credits == 0) best = -1;
    for (int i = 0; i < CQIDS; i++) begin
      if (rd_state[i] == 1 && rd_strict[i] && rd_plan[i] == cycle + 1 && i != best) report_error($sformatf("planned data for line %h could not be sent at %0d", rd_line[i], cycle + 1 - case_base));
    end
    if (best < 0) return;
    line = rd_line[best];
    version = line_version(line);
    poison = rd_planned[best] ? rd_poison[best] : auto_poison(line, version);
    h2d_data_valid <= 1'b1;
    h2d_data_hdr <= {16'b0, 3'b0, poison, 4'b0, 8'(best)};
    h2d_data_line <= line_pattern(line, version);
    data_credits--;
    if (!sent_poison.exists({line, 16'(version)})) sent_poison[{line, 16'(version)}] = 2'b00;
    sent_poison[{line, 16'(version)}] |= poison ? 2'b10 : 2'b01;
    rd_state[best] = 2;
    rd_free_at[best] = cycle + 2;
    if (rd_stale[best]) begin
      count_stale_fills++;
    end else begin
      count_fills++;
      if (window_on) window_fills++;
      last_fill_d[line] = cycle + 1;
      last_fill_r[line] = rd_issue[best];
    end
  endfunction

  function automatic void send_snoop(input int uqid, input logic [45:0] line, input logic [2:0] opcode, input bit again);
    h2d_snp_valid <= 1'b1;
    h2d_snp_data <= snoop_word(opcode, line, 12'(uqid));
    snp_credits--;
    snp_open[uqid] = 1'b1;
    snp_resend[uqid] = 1'b0;
    snp_reserved[uqid] = 1'b0;
    snp_line[uqid] = line;
    snp_op[uqid] = opcode;
    snp_t[uqid] = cycle + 1;
    snp_d[uqid] = last_fill_d.exists(line) ? last_fill_d[line] : NONE;
    snp_r[uqid] = last_fill_r.exists(line) ? last_fill_r[line] : NONE;
    snp_s[uqid] = NONE;
    if (again) count_resent++;
    if (!again) begin
      count_snoops++;
      if (!snp_count.exists(line)) snp_count[line] = 0;
      snp_count[line]++;
    end
  endfunction

  function automatic void drive_host_snoop();
    snoop_request_t request;
    logic [45:0] line;
    bit found;
    int uqid;
    h2d_snp_valid <= 1'b0;
    if (strict_snoop) begin
      strict_snoop = 1'b0;
      if (snp_credits == 0 || !block_ready) begin
        report_error($sformatf("no snoop credit for the planned snoop UQID %0d", strict_uqid));
        return;
      end
      send_snoop(strict_uqid, snp_line[strict_uqid], snp_op[strict_uqid], 1'b0);
      return;
    end
    if (snp_credits == 0 || !block_ready) return;
    if (resend_queue.size() != 0) begin
      uqid = resend_queue.pop_front();
      send_snoop(uqid, snp_line[uqid], snp_op[uqid], 1'b1);
      return;
    end
    if (snoop_queue.size() == 0) return;
    request = snoop_queue.pop_front();
    line = request.line;
    if (request.kind == 1) begin
      line = staged_line(found);
      if (!found) line = absent_line();
    end
    uqid = request.uqid >= 0 ? request.uqid : allocate_uqid();
    send_snoop(uqid, line, request.opcode, 1'b0);
  endfunction

  function automatic void drive_credits();
    bit allowed;
    allowed = rst_drive && !in_reset && cycle >= credit_start;
    if (allowed && req_given < req_cap) begin
      d2h_req_credit <= 1'b1;
      req_given++;
      req_pulse_prev = 1'b1;
    end else begin
      d2h_req_credit <= 1'b0;
      req_pulse_prev = 1'b0;
    end
    if (allowed && rsp_given < rsp_cap) begin
      d2h_rsp_credit <= 1'b1;
      rsp_given++;
      rsp_pulse_prev = 1'b1;
    end else begin
      d2h_rsp_credit <= 1'b0;
      rsp_pulse_prev = 1'b0;
    end
  endfunction

  function automatic void drive_line_ready();
    bit level;
    case (ready_mode)
      1: begin
        if (ready_run == 0) begin
          ready_level = (rand32() % 4) != 0;
          ready_run = ready_level ? rand_range(1, 30) : ((rand32() % 8 == 0) ? rand_range(20, 60) : rand_range(1, 6));
        end
        ready_run--;
        level = ready_level;
      end
      default: level = ready_level;
    endcase
    line_ready <= level && rst_drive;
  endfunction

  function automatic void generate_workload();
    int slot;
    if (!offer_valid && sched_queue.size() == 0) begin
      slot = free_slot();
      if (slot >= 0) begin
        push_fetch(slot, stream_next);
        stream_next += stream_stride;
      end
    end
    if (gen_snoops && cycle % 4 == 0) begin
      snoop_request_t request;
      request.uqid = -1;
      request.kind = 0;
      request.line = absent_line();
      case (snoop_phase % 4)
        0: begin request.kind = 1; request.opcode = SNP_INV; end
        1: begin request.kind = 1; request.opcode = SNP_DATA; end
        2: request.opcode = SNP_CUR;
        default: request.opcode = SNP_INV;
      endcase
      snoop_phase++;
      snoop_queue.push_back(request);
    end
  endfunction

  // a quarter of the picks go to the groups that share a set
  function automatic int pool_pick();
    if (rand32() % 4 == 0) return int'(rand32() % 48);
    return int'(rand32() % 256);
  endfunction

  function automatic void generate_random();
    int choice;
    int slot;

    // periods with D2H credits held back, so that responses and requests queue inside the block
    if (credit_phase > 0) begin
      credit_phase--;
    end else begin
      choice = int'(rand32() % 8);
      req_cap = (choice == 0) ? 0 : (choice == 1) ? 2 : 32;
      rsp_cap = (choice == 2 || choice == 3) ? 0 : (choice == 4) ? 1 : 32;
      credit_phase = (req_cap == 32 && rsp_cap == 32) ? rand_range(100, 400) : rand_range(20, 120);
    end
    if (!offer_valid && sched_queue.size() == 0) begin
      choice = int'(rand32() % 100);
      if (choice < 45) begin
        slot = free_slot();
        if (slot >= 0) push_fetch(slot, pool[pool_pick()]);
      end else if (choice < 60) begin
        sched_queue.push_back(stage_packet(pool[pool_pick()]));
      end else if (choice < 61) begin
        int limits [8] = '{0, 4, 64, 128, 256, 256, 256, 300};
        sched_queue.push_back(config_packet(REG_READ_LIMIT, 32'(limits[rand32() % 8])));
      end else if (choice < 63) begin
        sched_queue.push_back({KIND_RESERVED, 8'(rand32()), 22'(rand32()), rand32()});
      end else if (choice < 64) begin
        int registers [4] = '{3, 4, 'h40, 'hff};
        sched_queue.push_back(config_packet(8'(registers[rand32() % 4]), 32'd1));
      end
    end
    if (rand32() % 6 == 0 && snoop_queue.size() < 16) begin
      snoop_request_t request;
      int pick;
      request.uqid = -1;
      request.kind = 0;
      pick = int'(rand32() % 16);
      request.opcode = (pick < 6) ? SNP_INV : (pick < 11) ? SNP_DATA : (pick < 15) ? SNP_CUR : 3'(rand32() % 8);
      request.line = (rand32() % 8 == 0) ? absent_line() : pool[pool_pick()];
      if (rand32() % 4 == 0) request.kind = 1;
      snoop_queue.push_back(request);
    end
  endfunction

  // SnpInv to each recall line as soon as the data of its latest read has been sent, one for each read
  function automatic void generate_recalls();
    for (int k = 0; k < 24; k++) begin
      if (last_fill_d.exists(recall_line[k]) && last_fill_d[recall_line[k]] <= cycle && last_fill_d[recall_line[k]] > recall_sent[k]) begin
        recall_sent[k] = last_fill_d[recall_line[k]];
        push_snoop(SNP_INV, recall_line[k], allocate_uqid());
      end
    end
  endfunction

  // STAGEs of the four stream lines in turn, one queued at every chance
  function automatic void generate_stage_stream();
    if (sched_queue.size() != 0) return;
    sched_queue.push_back(stage_packet(stream_line[stream_sent % 4]));
    stream_sent++;
  endfunction

  // SnpData to one line, one every set_snoop_gap cycles, or queued at every chance when the gap is 0
  function automatic void generate_set_snoops();
    int uqid;
    bit [15:0] allowed;
    if (set_snoop_gap == 0 && snoop_queue.size() != 0) return;
    if (set_snoop_gap != 0 && cycle < set_snoop_next) return;
    set_snoop_next = cycle + set_snoop_gap;
    uqid = allocate_uqid();
    allowed = '0;
    allowed[RSP_IHITI] = 1'b1;
    expect_code[uqid] = allowed;
    push_snoop(SNP_DATA, set_snoop_line, uqid);
  endfunction

  function automatic void apply_case_records();
    logic [127:0] record;
    longint at;
    while (case_ptr < case_stop) begin
      record = case_mem[case_ptr];
      if (!(record[127:120] inside {OP_SCHED, OP_SNOOP, OP_LINE_READY, OP_REQ_CREDITS, OP_RSP_CREDITS, OP_CASE_END})) begin
        case_ptr++;
        continue;
      end
      at = case_base + longint'(record[119:96]) - 1;
      if (at > cycle) break;
      if (at < cycle) report_error($sformatf("case %0d: record %0d applied late", case_number, case_ptr));
      case (record[127:120])
        OP_SCHED: begin
          if (record[63:62] == KIND_FETCH) slot_reserved[record[52:46]] = 1'b1;
          sched_queue.push_back(record[63:0]);
        end
        OP_SNOOP: if (record[64]) begin
          snp_reserved[int'(record[60:49])] = 1'b1;
          push_snoop(record[2:0], record[48:3], int'(record[60:49]));
        end else begin
          if (strict_snoop) report_error($sformatf("case %0d: two planned snoops in one cycle", case_number));
          strict_snoop = 1'b1;
          strict_uqid = int'(record[60:49]);
          snp_line[strict_uqid] = record[48:3];
          snp_op[strict_uqid] = record[2:0];
          snp_reserved[strict_uqid] = 1'b1;
        end
        OP_LINE_READY: ready_level = record[64];
        OP_REQ_CREDITS: req_cap = int'(record[95:64]);
        OP_RSP_CREDITS: rsp_cap = int'(record[95:64]);
        default: ;
      endcase
      case_ptr++;
    end
  endfunction

  // engine: sample outputs launched at the previous edge, then drive inputs registered at the next
  always @(posedge clk) begin
    cycle++;
    rst_reg_prev = rst_reg;
    rst_reg = rst_n;
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("edge %0d: rst_n %b sched %b/%b %h line %b/%b slot %0d req %b %h data %b cqid %0d snp %b %h rsp %b %h credits in %b%b out %b%b", cycle, rst_n,
               sched_valid, sched_ready, sched_data, line_valid, line_ready, line_slot, d2h_req_valid, d2h_req_data, h2d_data_valid, h2d_data_hdr[11:0],
               h2d_snp_valid, h2d_snp_data, d2h_rsp_valid, d2h_rsp_data, d2h_req_credit, d2h_rsp_credit, h2d_data_credit, h2d_snp_credit);
    end

    if (reset_seen) begin
      if (!rst_reg_prev) begin
        check_quiet("while rst_n was low");
      end else if (!in_reset && !block_ready) begin
        check_quiet("before the block was ready");
        if (sched_ready || h2d_data_credit || h2d_snp_credit) begin
          block_ready = 1'b1;
          ready_launch = cycle - 1;
          if (ready_launch > base_edge + 4) report_error($sformatf("block ready %0d cycles after rst_n rose", ready_launch - base_edge + 1));
          if (credit_start == FAR) credit_start = cycle;
          sample_credits();
          sample_sched();
        end
      end else begin
        sample_credits();
        sample_request();
        sample_response();
        sample_line();
        sample_sched();
      end
      release_cqids();
      while (limit_until.size() != 0 && limit_until[0] < cycle - 4) begin
        void'(limit_until.pop_front());
        void'(limit_old.pop_front());
      end
      while (opcode_until.size() != 0 && opcode_until[0] < cycle - 4) begin
        void'(opcode_until.pop_front());
        void'(opcode_old.pop_front());
      end
      if (window_on) window_cycles++;
    end

    if (!rst_reg && (rst_reg_prev || !reset_seen)) model_reset();
    if (!rst_reg) reset_seen = 1'b1;
    if (rst_reg && !rst_reg_prev && reset_seen) begin
      in_reset = 1'b0;
      rise_count++;
      base_edge = cycle;
      drain_until = base_edge - 1 + 256;
      if (first_cycle_offset >= 0) credit_start = base_edge + longint'(first_cycle_offset);
      if (case_pending) begin
        case_pending = 1'b0;
        case_on = 1'b1;
        case_base = base_edge;
      end
    end

    if (rst_low_left > 0) begin
      rst_drive = 1'b0;
      rst_low_left--;
    end else begin
      rst_drive = 1'b1;
    end
    rst_n <= rst_drive;

    if (case_on) apply_case_records();
    if (rst_drive && !in_reset) begin
      if (gen_mode == 1) generate_workload();
      if (gen_mode == 2) generate_random();
      if (set_snoops) generate_set_snoops();
      if (recalls) generate_recalls();
      if (stage_stream) generate_stage_stream();
    end

    drive_credits();
    if (rst_drive && !in_reset) begin
      drive_host_data();
      drive_host_snoop();
    end else begin
      h2d_data_valid <= 1'b0;
      h2d_snp_valid <= 1'b0;
      strict_snoop = 1'b0;
    end
    if (!offer_valid && sched_queue.size() != 0 && rst_drive) begin
      offer_data = sched_queue.pop_front();
      offer_valid = 1'b1;
    end
    if (sched_valid && sched_ready) offer_wait = 0;
    else if (sched_valid) offer_wait++;
    if (offer_wait_limit > 0 && offer_wait == offer_wait_limit) report_error($sformatf("a packet waited %0d cycles at the schedule port while lookups and retries should take turns", offer_wait));
    sched_valid <= offer_valid && rst_drive;
    sched_data <= offer_data;
    drive_line_ready();

    if (cycle > cycle_limit) begin
      report_error("watchdog: cycle limit reached");
      dump_state();
      finish_run();
    end
    if (work_pending() && cycle - last_progress > 3000) begin
      report_error("watchdog: no output for 3000 cycles with work pending");
      dump_state();
      finish_run();
    end
    if (!work_pending()) last_progress = cycle;
  end

  // test program, stepping on falling edges

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic do_reset(input int length);
    int resets_before;
    int waited;
    @(negedge clk);
    resets_before = rise_count;
    rst_low_left = length;
    waited = 0;
    while (!(rise_count > resets_before && !in_reset && block_ready && rst_low_left == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > length + 40) begin
        report_error("block never became ready after reset");
        finish_run();
      end
    end
  endtask

  task automatic quiesce(input int timeout, input string label);
    int waited;
    waited = 0;
    while (work_pending() || resend_queue.size() != 0 || data_credits != 8 || snp_credits != 8) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        report_error($sformatf("%s: traffic not finished after %0d cycles (credits at host: data %0d snoop %0d)", label, timeout, data_credits, snp_credits));
        dump_state();
        finish_run();
      end
    end
  endtask

  task automatic host_defaults();
    host_latency_min = 48;
    host_latency_max = 96;
    poison_mode = 1'b0;
    poison_modulus = 8;
    req_cap = 32;
    rsp_cap = 32;
    ready_mode = 0;
    ready_level = 1'b1;
    gen_mode = 0;
    gen_snoops = 1'b0;
    set_snoops = 1'b0;
    credit_phase = 0;
  endtask

  task automatic build_pool();
    for (int group = 0; group < 8; group++) begin
      logic [5:0] set;
      logic [1:0] bank;
      set = 6'(rand32());
      bank = 2'(group);
      for (int i = 0; i < 6; i++) pool[group * 6 + i] = line_build({1'b0, 37'(rand32() % 4096) + 37'(group * 8192)}, set, bank);
    end
    for (int i = 48; i < 256; i++) pool[i] = {2'b00, 12'(rand32()), rand32()};
  endtask

  task automatic wait_response(input int uqid, input int timeout, input string label);
    int waited;
    waited = 0;
    while (snp_open[uqid] || snp_reserved[uqid] || snp_s[uqid] == NONE) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        report_error($sformatf("%s: no response for UQID %0d", label, uqid));
        dump_state();
        finish_run();
      end
    end
  endtask

  task automatic wait_line(input int slot, input int timeout, input string label);
    int waited;
    waited = 0;
    while (slot_used[slot] || slot_reserved[slot]) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        report_error($sformatf("%s: no line for slot %0d", label, slot));
        dump_state();
        finish_run();
      end
    end
  endtask

  task automatic wait_fill(input logic [45:0] line, input int timeout, input string label);
    int waited;
    waited = 0;
    while (!last_fill_d.exists(line)) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        report_error($sformatf("%s: line %h never read", label, line));
        dump_state();
        finish_run();
      end
    end
  endtask

  function automatic logic [45:0] line_in_bank(input int bank, input int index);
    return line_build(38'(64'h40 + index * 64'h3f1 + bank * 64'h10007), 6'(index * 11 + bank * 7 + 5), 2'(bank));
  endfunction

  // two lines a set in each bank, one line for each slot and bank
  function automatic logic [45:0] grid_line(input int bank, input int slot);
    return line_build(38'(64'h20000 + slot * 64'h35 + bank * 64'h4000), 6'(slot * 5 + bank), 2'(bank));
  endfunction

  // latency without contention, per bank
  task automatic run_latency();
    longint snoop_min [4];
    longint snoop_max [4];
    longint release_min [4];
    longint release_max [4];
    longint all_snoop_min;
    longint all_snoop_max;
    longint all_release_min;
    longint all_release_max;
    host_defaults();
    host_latency_min = 50;
    host_latency_max = 50;
    do_reset(10);
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd16));
    wait_cycles(40);
    for (int bank = 0; bank < 4; bank++) begin
      snoop_min[bank] = FAR;
      snoop_max[bank] = 0;
      release_min[bank] = FAR;
      release_max[bank] = 0;
      for (int sample = 0; sample < 3; sample++) begin
        logic [45:0] staged;
        int uqid;
        int slot;
        longint latency;
        staged = line_in_bank(bank, sample);
        if (line_bank(staged) != 2'(bank)) report_error("bench: hash helper disagrees with the bank");

        // snoop to an absent line
        uqid = allocate_uqid();
        push_snoop(sample == 1 ? SNP_INV : SNP_DATA, line_in_bank(bank, sample + 8), uqid);
        wait_response(uqid, 200, "latency");
        latency = snp_s[uqid] - snp_t[uqid];
        if (snp_code[uqid] != RSP_IHITI) report_error($sformatf("latency: snoop to an absent line answered %h", snp_code[uqid]));
        if (latency < snoop_min[bank]) snoop_min[bank] = latency;
        if (latency > snoop_max[bank]) snoop_max[bank] = latency;
        wait_cycles(20);

        // stage a line, let it fill, then snoop it and fetch it
        sched_queue.push_back(stage_packet(staged));
        wait_fill(staged, 400, "latency");
        wait_cycles(60);
        uqid = allocate_uqid();
        push_snoop(SNP_CUR, staged, uqid);
        wait_response(uqid, 200, "latency");
        latency = snp_s[uqid] - snp_t[uqid];
        if (snp_code[uqid] != RSP_SHITSE) report_error($sformatf("latency: SnpCur to a staged line answered %h", snp_code[uqid]));
        if (latency < snoop_min[bank]) snoop_min[bank] = latency;
        if (latency > snoop_max[bank]) snoop_max[bank] = latency;
        wait_cycles(20);
        slot = bank * 8 + sample;
        push_fetch(slot, staged);
        wait_line(slot, 400, "latency");
        latency = slot_launch[slot] - (slot_fetch[slot] + 10);
        if (case_reads[staged] != 1) report_error($sformatf("latency: staged line %h was read %0d times", staged, case_reads[staged]));
        if (latency < release_min[bank]) release_min[bank] = latency;
        if (latency > release_max[bank]) release_max[bank] = latency;
        wait_cycles(20);
      end
    end
    quiesce(2000, "latency");

    // two snoops to two sets of one bank, 1 to 3 edges apart, neither waits at the tag port
    for (int bank = 0; bank < 4; bank++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        int first;
        int second;
        first = allocate_uqid();
        push_snoop(SNP_DATA, line_in_bank(bank, 16 + gap), first);
        wait_cycles(gap);
        second = allocate_uqid();
        push_snoop(SNP_INV, line_in_bank(bank, 20 + gap), second);
        wait_response(first, 200, "latency pairs");
        wait_response(second, 200, "latency pairs");
        if (snp_t[second] - snp_t[first] != longint'(gap)) report_error($sformatf("latency pairs: bench sent the snoops %0d edges apart, %0d intended", snp_t[second] - snp_t[first], gap));
        if (snp_s[first] - snp_t[first] != 9 || snp_s[second] - snp_t[second] != 9) report_error($sformatf("latency pairs: bank %0d, snoops to two sets %0d edges apart answered in %0d and %0d cycles, specified 9", bank, gap, snp_s[first] - snp_t[first], snp_s[second] - snp_t[second]));
        wait_cycles(20);
      end
    end

    // every slot in every bank, one FETCH a cycle in runs of three to one bank, so no grant waits for another
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bank = 0; bank < 4; bank++) sched_queue.push_back(stage_packet(grid_line(bank, slot)));
    end
    quiesce(3000, "latency grid staging");
    wait_cycles(20);
    for (int round = 0; round < 4; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) push_fetch(slot, grid_line((slot / 3 + round) % 4, slot));
      for (int slot = 0; slot < SLOTS; slot++) begin
        int bank;
        longint latency;
        bank = (slot / 3 + round) % 4;
        wait_line(slot, 600, "latency grid");
        latency = slot_launch[slot] - (slot_fetch[slot] + 10);
        if (latency != 8) report_error($sformatf("latency grid: slot %0d in bank %0d launched %0d edges after its FETCH, specified 18", slot, bank, slot_launch[slot] - slot_fetch[slot]));
        if (case_reads[grid_line(bank, slot)] != 1) report_error($sformatf("latency grid: staged line %h was read %0d times", grid_line(bank, slot), case_reads[grid_line(bank, slot)]));
        if (latency < release_min[bank]) release_min[bank] = latency;
        if (latency > release_max[bank]) release_max[bank] = latency;
      end
    end
    quiesce(2000, "latency grid");
    all_snoop_min = FAR;
    all_snoop_max = 0;
    all_release_min = FAR;
    all_release_max = 0;
    for (int bank = 0; bank < 4; bank++) begin
      $display("bank %0d: snoop latency %0d to %0d cycles, release latency %0d to %0d cycles", bank, snoop_min[bank], snoop_max[bank], release_min[bank], release_max[bank]);
      $display("FIGURE snoop_latency_bank%0d_cycles %0d", bank, snoop_max[bank]);
      $display("FIGURE release_latency_bank%0d_cycles %0d", bank, release_max[bank]);
      if (snoop_min[bank] < all_snoop_min) all_snoop_min = snoop_min[bank];
      if (snoop_max[bank] > all_snoop_max) all_snoop_max = snoop_max[bank];
      if (release_min[bank] < all_release_min) all_release_min = release_min[bank];
      if (release_max[bank] > all_release_max) all_release_max = release_max[bank];
    end
    $display("FIGURE snoop_latency_cycles %0d", all_snoop_max);
    $display("FIGURE release_latency_cycles %0d", all_release_max);
    $display("FIGURE snoop_latency_spread_cycles %0d", all_snoop_max - all_snoop_min);
    $display("FIGURE release_latency_spread_cycles %0d", all_release_max - all_release_min);
    if (all_snoop_max != 9 || all_snoop_min != 9) report_error($sformatf("snoop latency %0d to %0d cycles, specified 9", all_snoop_min, all_snoop_max));
    if (all_release_max != 8 || all_release_min != 8) report_error($sformatf("release latency %0d to %0d cycles, specified 8", all_release_min, all_release_max));
  endtask

  // sustained workload over four address streams
  task automatic run_workload();
    longint strides [4] = '{1, 4, 1024, 16384};
    string names [4] = '{"sequential", "256 B", "64 KB", "1 MB"};
    real fill_rate;
    real line_rate;
    real fill_min;
    real line_min;
    int phase_cycles;
    int warm_cycles;
    phase_cycles = 2500;
    warm_cycles = 400;
    host_defaults();
    req_cap = 48;
    do_reset(10);
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd16));
    wait_cycles(20);
    fill_min = 2.0;
    line_min = 2.0;
    gen_snoops = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      @(negedge clk);
      stream_stride = 46'(strides[phase]);
      stream_next = 46'(phase + 1) << 36;
      gen_mode = 1;
      wait_cycles(warm_cycles);
      window_fills = 0;
      window_lines = 0;
      window_cycles = 0;
      window_on = 1'b1;
      wait_cycles(phase_cycles - warm_cycles);
      window_on = 1'b0;
      fill_rate = real'(window_fills) / real'(window_cycles);
      line_rate = real'(window_lines) / real'(window_cycles);
      $display("stream %s: %0d fills and %0d lines in %0d cycles", names[phase], window_fills, window_lines, window_cycles);
      if (fill_rate < fill_min) fill_min = fill_rate;
      if (line_rate < line_min) line_min = line_rate;
    end
    gen_mode = 0;
    gen_snoops = 1'b0;
    quiesce(3000, "workload");
    $display("FIGURE fill_lines_per_cycle %.3f", fill_min);
    $display("FIGURE release_lines_per_cycle %.3f", line_min);
  endtask

  task automatic run_random(input int cycles, input bit poison);
    host_defaults();
    poison_mode = poison;
    ready_mode = 1;
    build_pool();
    do_reset(10);
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd24));
    gen_mode = 2;
    wait_cycles(cycles);
    gen_mode = 0;
    req_cap = 32;
    rsp_cap = 32;
    quiesce(4000, "random");
  endtask

  task automatic run_reset();
    int uqid;
    int offset;
    int bank_order [8] = '{0, 1, 2, 3, 1, 0, 3, 2};
    host_defaults();
    ready_mode = 1;
    build_pool();
    do_reset(10);
    gen_mode = 2;

    // reset in mid-traffic with reads and snoops open at the host
    wait_cycles(1200);
    sched_queue.push_back(config_packet(REG_READ_LIMIT, 32'd256));
    credit_phase = 500;
    req_cap = 32;
    rsp_cap = 32;
    for (int waited = 0; waited < 400 && open_reads < 8; waited++) @(negedge clk);
    if (open_reads < 4) report_error("reset test: too few reads open before the reset");

    // snoops to lines whose reads are open, still unanswered when the reset comes
    for (int i = 0, pushed = 0; i < CQIDS && pushed < 3; i++) begin
      if (rd_state[i] == 1 && !rd_stale[i]) begin
        push_snoop(SNP_INV, rd_line[i], allocate_uqid());
        pushed++;
      end
    end
    wait_cycles(3);
    $display("reset in mid-traffic: %0d reads open, %0d snoops open", open_reads, open_snoops());
    do_reset(8);
    wait_cycles(900);

    // minimum length from a random start state, once during the previous reset's drain
    for (int round = 0; round < 4; round++) begin
      wait_cycles(rand_range(20, round == 0 ? 60 : 500));
      do_reset(8);
    end
    wait_cycles(700);
    gen_mode = 0;
    req_cap = 32;
    rsp_cap = 32;
    quiesce(4000, "reset");
    if (count_resent == 0) report_error("reset test: no snoop was presented again after a reset");
    if (count_stale_fills == 0) report_error("reset test: no fill arrived for a read issued before a reset");

    // reset while the previous reset is still in the block's reset pipeline
    @(negedge clk);
    rst_low_left = 8;
    wait_cycles(10);
    rst_low_left = 8;
    wait_cycles(30);
    if (!block_ready) report_error("block not ready after two close resets");

    // accesses in the first cycle the block is ready: a FETCH, request and response credits, snoops
    offset = int'(ready_launch - base_edge);
    first_cycle_offset = offset;
    req_cap = 2;
    rsp_cap = 2;
    @(negedge clk);
    rst_low_left = 8;
    wait_cycles(2);
    push_fetch(0, pool[1]);
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd8));
    push_fetch(1, pool[50]);
    uqid = allocate_uqid();
    push_snoop(SNP_DATA, pool[1], uqid);
    push_snoop(SNP_INV, pool[51], allocate_uqid());
    wait_cycles(20);
    if (ready_launch - base_edge != longint'(offset)) report_error($sformatf("ready offset after reset moved from %0d to %0d", offset, ready_launch - base_edge));
    if (first_sched_edge != ready_launch + 1) report_error($sformatf("first FETCH taken at %0d, the block was ready from %0d", first_sched_edge, ready_launch + 1));
    first_cycle_offset = -1;
    wait_line(0, 600, "first cycle after reset (credits given in the first ready cycles lost?)");
    wait_line(1, 600, "first cycle after reset (credits given in the first ready cycles lost?)");
    wait_response(uqid, 600, "first cycle after reset");
    req_cap = 32;
    rsp_cap = 32;
    quiesce(2000, "first cycle after reset");

    // each bank twice, once after an odd and once after an even number of these resets
    for (int round = 0; round < 8; round++) snoop_credit_round(bank_order[round]);
  endtask

  // A reset from idle with no response credit given, then twelve snoops to one bank. The bank takes
  // four into its tag pipeline and holds four more, and the rest wait at the west port. A snoop credit
  // counter that kept its count through the reset would send the bank more than it can hold.
  task automatic snoop_credit_round(input int bank);
    bit [15:0] allowed;
    allowed = '0;
    allowed[RSP_IHITI] = 1'b1;
    rsp_cap = 0;
    do_reset(8);
    for (int i = 0; i < 12; i++) begin
      int uqid;
      uqid = allocate_uqid();
      expect_code[uqid] = allowed;
      push_snoop(SNP_DATA, line_build(38'(64'h3f0000 + 64'(i)), 6'(i * 3 + bank), 2'(bank)), uqid);
    end
    wait_cycles(60);
    rsp_cap = 32;
    quiesce(1000, $sformatf("snoop credits of bank %0d after reset", bank));
  endtask

  // every line of every bank, four tags a set, and one extra tag a set to force evictions
  logic [45:0] sweep_lines [1024];
  logic [45:0] extra_lines [256];
  int sweep_uqid [1280];
  int sweep_reads [1024];

  function automatic logic [45:0] sweep_address(input int bank, input int set, input int way);
    return line_build(38'(64'h5000 + way * 64'h123 + bank * 64'h10), 6'(set), 2'(bank));
  endfunction

  task automatic build_sweep();
    for (int set = 0; set < 64; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int way = 0; way < 4; way++) sweep_lines[set * 16 + way * 4 + bank] = sweep_address(bank, set, way);
        extra_lines[set * 4 + bank] = sweep_address(bank, set, 4);
      end
    end
  endtask

  task automatic wait_until_idle(input int timeout, input string label);
    quiesce(timeout, label);
    wait_cycles(20);
  endtask

  function automatic void check_reads(input logic [45:0] line, input int expected, input string label);
    int reads;
    reads = case_reads.exists(line) ? case_reads[line] : 0;
    if (reads != expected) report_error($sformatf("%s: line %h read %0d times, expected %0d", label, line, reads, expected));
  endfunction

  // one snoop a line, in list order, with the responses allowed
  task automatic snoop_all(input logic [2:0] opcode, input bit [15:0] allowed, input bit extra, input string label);
    int total;
    total = extra ? 1280 : 1024;
    for (int i = 0; i < total; i++) begin
      int uqid;
      uqid = allocate_uqid();
      expect_code[uqid] = allowed;
      push_snoop(opcode, i < 1024 ? sweep_lines[i] : extra_lines[i - 1024], uqid);
      sweep_uqid[i] = uqid;
    end
    wait_until_idle(6000, label);
  endtask

  // a STAGE of every line, optionally with a SnpData sent as soon as its read is seen
  task automatic stage_all(input bit probe, input string label);
    for (int i = 0; i < 1024; i++) begin
      if (probe) probe_on_read[sweep_lines[i]] = 1'b1;
      sched_queue.push_back(stage_packet(sweep_lines[i]));
    end
    wait_until_idle(6000, label);
    if (probe_on_read.size() != 0) report_error($sformatf("%s: %0d lines never read", label, probe_on_read.size()));
  endtask

  // grants follow slot order from the slot granted last, so once the output queue is full the
  // lines waiting behind it must leave in that order when line_ready rises
  function automatic void check_grant_order(input int count, input string label);
    int rest [$];
    int expected [$];
    int last;
    if (delivered_order.size() != count) begin
      report_error($sformatf("%s: %0d lines delivered, expected %0d", label, delivered_order.size(), count));
      return;
    end
    last = delivered_order[9];
    for (int i = 10; i < count; i++) rest.push_back(delivered_order[i]);
    rest.sort();
    foreach (rest[i]) if (rest[i] > last) expected.push_back(rest[i]);
    foreach (rest[i]) if (rest[i] <= last) expected.push_back(rest[i]);
    for (int i = 0; i < expected.size(); i++) begin
      if (delivered_order[10 + i] != expected[i]) begin
        report_error($sformatf("%s: line %0d after the output queue went to slot %0d, slot %0d expected (last slot granted before it %0d)", label, i, delivered_order[10 + i], expected[i], i == 0 ? last : delivered_order[9 + i]));
        return;
      end
    end
  endfunction

  // The set bits 4, 2 and 0 come from the batch number, so every batch holds two sets of each group
  // of four, two groups of four in each quarter, and two quarters, and its recalls wait at every level
  // of each bank's refetch picker at once.
  function automatic int batch_index(input int position);
    int batch;
    int free;
    int set;
    batch = position / 128;
    free = (position % 128) / 16;
    set = (free / 4) * 32 + (batch / 4) * 16 + (free / 2 % 2) * 8 + (batch / 2 % 2) * 4 + (free % 2) * 2 + batch % 2;
    return set * 16 + position % 16;
  endfunction

  // every line of the batch has been read as often as expected
  function automatic bit batch_read(input int first, input int count);
    for (int k = 0; k < count; k++) begin
      if (!case_reads.exists(sweep_lines[batch_index(first + k)]) || case_reads[sweep_lines[batch_index(first + k)]] < sweep_reads[batch_index(first + k)]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // FETCH a batch of staged lines with line_ready low, optionally recall those still waiting, then drain
  task automatic fetch_batch(input int first, input int count, input bit recall, input bit starve, input string label);
    int uqid [128];
    int slot_of [128];
    bit [15:0] allowed;
    int waited;

    // slots in a random order, so that the last slot granted before the queue fills is random
    for (int k = 0; k < count; k++) slot_of[k] = k;
    for (int k = count - 1; k > 0; k--) begin
      int other;
      int swap;
      other = rand_range(0, k);
      swap = slot_of[k];
      slot_of[k] = slot_of[other];
      slot_of[other] = swap;
    end
    ready_level = 1'b0;
    for (int k = 0; k < count; k++) push_fetch(slot_of[k], sweep_lines[batch_index(first + k)]);
    waited = 0;
    while (sched_queue.size() != 0 || offer_valid) begin
      @(negedge clk);
      if (++waited > 2000) begin
        report_error($sformatf("%s: FETCHes not taken", label));
        finish_run();
      end
    end
    wait_cycles(60);
    if (recall) begin
      allowed = '0;
      allowed[RSP_IHITI] = 1'b1;
      allowed[RSP_IHITSE] = 1'b1;
      if (starve) req_cap = 0;
      for (int k = 0; k < count; k++) begin
        uqid[k] = allocate_uqid();
        expect_code[uqid[k]] = allowed;
        push_snoop(SNP_INV, sweep_lines[batch_index(first + k)], uqid[k]);
      end
      for (int k = 0; k < count; k++) wait_response(uqid[k], 3000, label);
      if (starve) begin
        wait_cycles(150);
        req_cap = 32;
      end
      for (int k = 0; k < count; k++) if (snp_code[uqid[k]] == RSP_IHITSE) sweep_reads[batch_index(first + k)]++;
      waited = 0;
      while (open_reads != 0 || !batch_read(first, count)) begin
        @(negedge clk);
        if (++waited > 3000) begin
          report_error($sformatf("%s: refetches not answered", label));
          dump_state();
          finish_run();
        end
      end
      wait_cycles(60);
    end
    for (int k = 0; k < count; k++) begin
      logic [45:0] line;
      line = sweep_lines[batch_index(first + k)];
      expect_version[slot_of[k]] = line_version(line);
      if (recall && snp_code[uqid[k]] == RSP_IHITI) expect_version[slot_of[k]] = line_version(line) - 1;
    end
    delivered_order.delete();
    ready_level = 1'b1;
    for (int k = 0; k < count; k++) wait_line(k, 3000, label);
    check_grant_order(count, label);
  endtask

  task automatic run_sweep();
    bit [15:0] allowed;
    int misses;
    host_defaults();
    poison_mode = 1'b1;
    poison_modulus = 2;
    build_sweep();
    do_reset(10);
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd16));
    wait_cycles(30);
    case_reads.delete();
    for (int i = 0; i < 1024; i++) sweep_reads[i] = 0;

    // staged, snooped, fetched in batches that fill the output queue
    stage_all(1'b0, "sweep stage");
    for (int i = 0; i < 1024; i++) sweep_reads[i]++;
    allowed = '0;
    allowed[RSP_SHITSE] = 1'b1;
    snoop_all(SNP_DATA, allowed, 1'b0, "sweep snoop staged");
    for (int batch = 0; batch < 8; batch++) fetch_batch(batch * 128, 128, 1'b0, 1'b0, "sweep fetch");
    wait_until_idle(3000, "sweep fetch");
    for (int i = 0; i < 1024; i++) check_reads(sweep_lines[i], sweep_reads[i], "sweep fetch");

    // released lines are gone, so they miss and are read again
    allowed = '0;
    allowed[RSP_IHITI] = 1'b1;
    snoop_all(SNP_INV, allowed, 1'b0, "sweep snoop released");
    stage_all(1'b1, "sweep stage again");
    for (int i = 0; i < 1024; i++) sweep_reads[i]++;
    for (int i = 0; i < 1024; i++) check_reads(sweep_lines[i], sweep_reads[i], "sweep stage again");

    // recall of every bound line still waiting for its grant, with request credits held back so that refetches queue
    for (int batch = 0; batch < 8; batch++) fetch_batch(batch * 128, 128, 1'b1, 1'b1, "sweep recall");
    wait_until_idle(3000, "sweep recall");
    for (int i = 0; i < 1024; i++) check_reads(sweep_lines[i], sweep_reads[i], "sweep recall");

    // a fifth line in every set evicts one unbound line of the four
    stage_all(1'b0, "sweep stage for eviction");
    for (int i = 0; i < 1024; i++) sweep_reads[i]++;
    for (int i = 0; i < 256; i++) sched_queue.push_back(stage_packet(extra_lines[i]));
    wait_until_idle(6000, "sweep eviction");
    for (int i = 0; i < 1024; i++) check_reads(sweep_lines[i], sweep_reads[i], "sweep eviction");
    for (int i = 0; i < 256; i++) check_reads(extra_lines[i], 1, "sweep eviction");
    allowed = '0;
    allowed[RSP_IHITI] = 1'b1;
    allowed[RSP_IHITSE] = 1'b1;
    snoop_all(SNP_INV, allowed, 1'b1, "sweep snoop evicted");
    for (int i = 0; i < 256; i++) begin
      misses = 0;
      for (int way = 0; way < 4; way++) if (snp_code[sweep_uqid[(i / 4) * 16 + way * 4 + i % 4]] == RSP_IHITI) misses++;
      if (misses != 1) report_error($sformatf("sweep eviction: bank %0d set %0d lost %0d of its four staged lines, expected 1", i % 4, i / 4, misses));
      if (snp_code[sweep_uqid[1024 + i]] != RSP_IHITSE) report_error($sformatf("sweep eviction: line %h answered %h after its STAGE", extra_lines[i], snp_code[sweep_uqid[1024 + i]]));
    end

    // lines freed by SnpInv are gone
    allowed = '0;
    allowed[RSP_IHITI] = 1'b1;
    snoop_all(SNP_DATA, allowed, 1'b1, "sweep snoop freed");

    // no response credits while 128 snoops arrive, so that every queue on the snoop path fills
    rsp_cap = 0;
    for (int i = 0; i < 128; i++) begin
      int uqid;
      uqid = allocate_uqid();
      expect_code[uqid] = allowed;
      push_snoop(i % 3 == 0 ? SNP_INV : SNP_DATA, sweep_lines[i * 8 + i % 4], uqid);
    end
    wait_cycles(400);
    rsp_cap = 32;
    wait_until_idle(3000, "sweep response stall");
  endtask

  // retry storm: 64 slots each refused on a line bound to another slot, released in slot order,
  // so that every slot in turn is the lowest one still waiting for its retry
  task automatic run_storm();
    logic [45:0] storm_line [128];
    int shared_latency [3] = '{7, 31, 61};
    host_defaults();
    offer_wait_limit = 20;
    do_reset(10);
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd16));
    wait_cycles(30);
    case_reads.delete();
    for (int round = 0; round < 2; round++) begin
      longint start;
      for (int i = 0; i < 64; i++) storm_line[i] = line_build(38'(64'h9000 + round * 64'h80 + i), 6'(i * 5 + round), 2'(i));
      start = cycle + 250;
      for (int i = 0; i < 64; i++) begin
        host_plan[storm_line[i]] = start + 16 * i;
        push_fetch(round == 0 ? i + 64 : i, storm_line[i]);
      end
      for (int i = 0; i < 64; i++) push_fetch(round == 0 ? i : i + 64, storm_line[i]);
      for (int slot = 0; slot < SLOTS; slot++) wait_line(slot, 3000, "retry storm");
      wait_until_idle(3000, "retry storm");
      for (int i = 0; i < 64; i++) check_reads(storm_line[i], 2, "retry storm");
    end
    for (int index = 0; index < 464; index++) sched_queue.push_back(stage_packet(stale_line(index)));
    wait_until_idle(3000, "stale ready staging");
    for (int group = 0; group < 16; group++) run_stale_group(group);
    run_turns();
    foreach (shared_latency[i]) run_shared_line(shared_latency[i], 5 * (shared_latency[i] + 40));
    run_set_snoops_release(2, 7, 107);
    run_set_snoops_release(3, 13, 113);
    run_set_snoops_lookup(200);
    run_refetch_lookup(300);
    run_refetch_set_snoops(300);
    for (int bank = 0; bank < 4; bank++) run_claim_without_credit(bank, 200);
  endtask

  // retries and new lookups taking turns at the lookup register
  task automatic run_turns();
    logic [45:0] blocked;
    logic [45:0] hits [24];
    logic [45:0] waiting [32];
    longint release_edge;
    int waited;
    for (int k = 0; k < 24; k++) begin
      hits[k] = line_build(38'(64'h3c000 + 64'(k)), 6'(k * 7), 2'(1 + k % 3));
      sched_queue.push_back(stage_packet(hits[k]));
    end
    wait_until_idle(1000, "turns staging");

    // one retry in bank 0 while a STAGE that hits in another bank is offered in every cycle
    blocked = line_build(38'(64'h3c100), 6'(9), 2'(0));
    host_plan[blocked] = cycle + 250;
    push_fetch(100, blocked);
    wait_taken("turns");
    wait_cycles(10);
    push_fetch(101, blocked);
    wait_taken("turns");
    for (int k = 0; k < 600; k++) sched_queue.push_back(stage_packet(hits[k % 24]));
    wait_line(100, 1000, "turns");
    release_edge = slot_launch[100];
    waited = 0;
    while (case_reads[blocked] < 2) begin
      @(negedge clk);
      if (++waited > 1000) begin
        report_error("turns: the refused FETCH of slot 101 was never read");
        finish_run();
      end
    end
    if (last_read[blocked] - release_edge > 40) report_error($sformatf("turns: the refused FETCH of slot 101 was read %0d edges after the line bound to slot 100 left, while new lookups were offered", last_read[blocked] - release_edge));
    wait_until_idle(2000, "turns");

    // 32 retries in all banks for 400 cycles while more FETCHes are offered
    for (int k = 0; k < 32; k++) begin
      waiting[k] = line_build(38'(64'h3c200 + 64'(k)), 6'(k * 3), 2'(k));
      host_plan[waiting[k]] = cycle + 400;
      push_fetch(64 + k, waiting[k]);
    end
    for (int k = 0; k < 32; k++) push_fetch(k, waiting[k]);
    for (int k = 0; k < 8; k++) push_fetch(32 + k, hits[k]);
    wait_until_idle(2000, "turns");
  endtask

  // lines of bank 1, set 10
  function automatic logic [45:0] set_line(input int index);
    return line_build(38'(64'h48000 + 64'(index)), 6'd10, 2'd1);
  endfunction

  // Wait until every slot of the mask has its line. Each slot has `bound` edges from its FETCH, or
  // from `start` while the FETCH is not taken, and a miss names every slot still waiting.
  task automatic wait_slots(input bit [SLOTS-1:0] slots, input longint start, input int bound, input string label, output bit met);
    bit waiting;
    bit late;
    string missing;
    int untaken;
    longint slowest;
    met = 1'b1;
    do begin
      @(negedge clk);
      waiting = 1'b0;
      late = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slots[slot] && (slot_used[slot] || slot_reserved[slot])) begin
          waiting = 1'b1;
          if (cycle - (slot_used[slot] ? slot_fetch[slot] : start) > bound) late = 1'b1;
        end
      end
    end while (waiting && !late);
    if (late) begin
      missing = "";
      untaken = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slots[slot] && (slot_used[slot] || slot_reserved[slot])) begin
          missing = {missing, $sformatf(" %0d", slot)};
          if (slot_used[slot]) missing = {missing, $sformatf(" (reads %0d)", case_reads.exists(slot_line[slot]) ? case_reads[slot_line[slot]] : 0)};
          if (!slot_used[slot]) untaken++;
        end
      end
      report_error($sformatf("%s: no line within %0d edges of the FETCH for slots%s (%0d of them not yet taken at the schedule port)", label, bound, missing, untaken));
      met = 1'b0;
      return;
    end
    slowest = 0;
    for (int slot = 0; slot < SLOTS; slot++) if (slots[slot] && slot_launch[slot] - slot_fetch[slot] > slowest) slowest = slot_launch[slot] - slot_fetch[slot];
    $display("%s: slowest line launched %0d edges after its FETCH, bound %0d", label, slowest, bound);
  endtask

  // a block left hung by a missed bound is reset, and the host's open traffic drained
  task automatic recover(input string label);
    dump_state();
    set_snoops = 1'b0;
    recalls = 1'b0;
    stage_stream = 1'b0;
    expect_version.delete();
    do_reset(10);
    quiesce(4000, label);
  endtask

  // SnpData to `line` answered from edge `first` to edge `last`
  function automatic int answered_between(input logic [45:0] line, input longint first, input longint last);
    int count;
    count = 0;
    for (int i = 0; i < UQIDS; i++) if (snp_line[i] == line && snp_s[i] != NONE && snp_s[i] >= first && snp_s[i] <= last) count++;
    return count;
  endfunction

  // Five FETCHes of one absent line on consecutive cycles. The first binds the line, the others are
  // refused and retried, and the line is read once for each slot, one after another.
  task automatic run_shared_line(input int latency, input int bound);
    logic [45:0] line;
    bit [SLOTS-1:0] slots;
    longint start;
    bit met;
    string label;
    label = $sformatf("shared line, host latency %0d", latency);
    line = set_line(0);
    host_latency_min = latency;
    host_latency_max = latency;
    ready_level = 1'b1;
    do_reset(10);
    case_reads.delete();
    delivered_order.delete();
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd0));
    slots = '0;
    for (int k = 0; k < 5; k++) begin
      push_fetch(3 * k, line);
      expect_version[3 * k] = 0;
      slots[3 * k] = 1'b1;
    end
    start = cycle;
    wait_slots(slots, start, bound, label, met);
    if (!met) begin
      recover(label);
      return;
    end
    for (int k = 1; k < 5; k++) if (slot_fetch[3 * k] != slot_fetch[0] + k) report_error($sformatf("%s: bench took the FETCH of slot %0d at %0d, slot 0 at %0d", label, 3 * k, slot_fetch[3 * k], slot_fetch[0]));
    if (delivered_order[0] != 0) report_error($sformatf("%s: first line went to slot %0d, slot 0 holds the line", label, delivered_order[0]));
    check_reads(line, 5, label);
    wait_until_idle(2000, label);
  endtask

  // One FETCH of a line, and SnpData to another line of its set from the line's read on. The release
  // of the filled line must not be cancelled by snoops that leave its way alone.
  task automatic run_set_snoops_release(input int gap, input int latency, input int bound);
    logic [45:0] line;
    bit [SLOTS-1:0] slots;
    longint start;
    longint fill;
    bit met;
    int answered;
    int waited;
    string label;
    label = $sformatf("release under set snoops, snoop gap %0d, host latency %0d", gap, latency);
    line = set_line(0);
    host_latency_min = latency;
    host_latency_max = latency;
    ready_level = 1'b1;
    do_reset(10);
    case_reads.delete();
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd0));
    push_fetch(0, line);
    expect_version[0] = 0;
    slots = '0;
    slots[0] = 1'b1;
    start = cycle;
    waited = 0;
    while (!case_reads.exists(line)) begin
      @(negedge clk);
      if (++waited > bound) break;
    end
    set_snoop_line = set_line(1);
    set_snoop_gap = gap;
    set_snoop_next = 0;
    set_snoops = 1'b1;
    wait_slots(slots, start, bound, label, met);
    if (!met) begin
      recover(label);
      return;
    end
    fill = last_fill_d[line];
    answered = answered_between(set_line(1), fill, slot_launch[0]);
    $display("%s: %0d snoops answered between the fill and its line", label, answered);
    if (answered < (slot_launch[0] - fill) / 6) report_error($sformatf("%s: only %0d snoops answered in the %0d edges from the fill to the line, the snoops did not go on", label, answered, slot_launch[0] - fill));
    set_snoops = 1'b0;
    check_reads(line, 1, label);
    wait_until_idle(3000, label);
  endtask

  // SnpData to one set queued at every chance, then a FETCH of another line of that set, six FETCHes
  // to other sets of its bank and twelve to two other banks
  task automatic run_set_snoops_lookup(input int bound);
    bit [SLOTS-1:0] slots;
    longint start;
    bit met;
    int answered;
    string label;
    label = "lookup under set snoops";
    host_latency_min = 6;
    host_latency_max = 12;
    ready_level = 1'b1;
    do_reset(10);
    case_reads.delete();
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd0));
    set_snoop_line = set_line(1);
    set_snoop_gap = 0;
    set_snoops = 1'b1;
    wait_cycles(30);
    slots = '0;
    push_fetch(0, set_line(0));
    for (int k = 1; k <= 6; k++) push_fetch(k, line_build(38'(64'h48100 + 64'(k)), 6'(10 + 7 * k), 2'd1));
    for (int k = 7; k <= 18; k++) push_fetch(k, line_build(38'(64'h48200 + 64'(k)), 6'(3 * k), 2'(2 + k % 2)));
    for (int k = 0; k <= 18; k++) begin
      expect_version[k] = 0;
      slots[k] = 1'b1;
    end
    start = cycle;
    wait_slots(slots, start, bound, label, met);
    if (!met) begin
      recover(label);
      return;
    end
    answered = answered_between(set_line(1), slot_fetch[0], slot_launch[0]);
    $display("%s: %0d snoops answered between the FETCH of slot 0 and its line", label, answered);
    if (answered < (slot_launch[0] - slot_fetch[0]) / 6) report_error($sformatf("%s: only %0d snoops answered in the %0d edges slot 0 waited, the snoops did not go on", label, answered, slot_launch[0] - slot_fetch[0]));
    set_snoops = 1'b0;
    for (int k = 0; k <= 18; k++) check_reads(slot_line[k], 1, label);
    wait_until_idle(3000, label);
  endtask

  // 24 lines of bank 1 bound and filled, line_ready low, each recalled by a SnpInv as soon as the
  // data of its latest read is sent, so that a refetch of the bank waits at almost every contest
  // of its tag port; then a FETCH of bank 1, set 40, four more of bank 1 and twelve to banks 2
  // and 3, each of which must be read within `bound` edges of the FETCH
  task automatic run_refetch_lookup(input int bound);
    logic [45:0] late_line [17];
    longint start;
    int waited;
    int recalled;
    string missing;
    string label;
    label = "lookup under refetches";
    host_latency_min = 10;
    host_latency_max = 10;
    ready_level = 1'b0;
    do_reset(10);
    case_reads.delete();
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd0));
    for (int k = 0; k < 24; k++) begin
      recall_line[k] = line_build(38'(64'h4a000 + 64'(k)), 6'(k), 2'd1);
      recall_sent[k] = 0;
      push_fetch(k, recall_line[k]);
    end
    wait_cycles(120);
    recalls = 1'b1;
    wait_cycles(200);
    recalled = 0;
    for (int k = 0; k < 24; k++) recalled += case_reads.exists(recall_line[k]) ? case_reads[recall_line[k]] - 1 : 0;
    $display("%s: %0d refetches of the 24 recalled lines before the FETCHes", label, recalled);
    if (recalled < 24) report_error($sformatf("%s: only %0d refetches in the 200 cycles of recalls, the bank's refetches did not go on", label, recalled));
    late_line[0] = line_build(38'(64'h4a100), 6'd40, 2'd1);
    for (int k = 1; k <= 4; k++) late_line[k] = line_build(38'(64'h4a100 + 64'(k)), 6'(40 + k), 2'd1);
    for (int k = 5; k < 17; k++) late_line[k] = line_build(38'(64'h4a200 + 64'(k)), 6'(3 * k), 2'(2 + k % 2));
    for (int k = 0; k < 17; k++) push_fetch(100 + k, late_line[k]);
    start = cycle;
    waited = 0;
    forever begin
      bit all_read;
      all_read = 1'b1;
      for (int k = 0; k < 17; k++) if (!case_reads.exists(late_line[k])) all_read = 1'b0;
      if (all_read || waited > bound) break;
      @(negedge clk);
      waited++;
    end
    missing = "";
    for (int k = 0; k < 17; k++) if (!case_reads.exists(late_line[k])) missing = {missing, $sformatf(" %0d", 100 + k)};
    if (missing != "") begin
      report_error($sformatf("%s: no read within %0d edges of the FETCHes for slots%s, while the refetches went on", label, bound, missing));
      recover(label);
      return;
    end
    $display("%s: the 17 FETCHes read within %0d edges", label, waited);
    recalls = 1'b0;
    ready_level = 1'b1;
    wait_until_idle(4000, label);
    for (int k = 0; k < 17; k++) check_reads(late_line[k], 1, label);
  endtask

  // 12 lines of bank 0 fill the east output queue (line_ready low), so that a line L of bank 1,
  // set 10, stays bound once filled; four lines of bank 1 in sets 20 to 35 are staged. A SnpInv
  // to L (RspIHitSE) leaves its refetch waiting while SnpData to an absent line of set 10 are
  // queued at every chance and STAGEs of the four staged lines (hits) are sent at every chance.
  // L must be read again within `bound` edges of the SnpInv's answer while both streams go on.
  task automatic run_refetch_set_snoops(input int bound);
    logic [45:0] east_line [12];
    logic [45:0] l_line;
    logic [45:0] stage_line [4];
    bit [15:0] allowed;
    longint answered_at;
    int uqid;
    int waited;
    int answered;
    int staged;
    string label;
    label = "refetch under set snoops and staging";
    host_latency_min = 8;
    host_latency_max = 8;
    ready_level = 1'b0;
    do_reset(10);
    case_reads.delete();
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd0));
    for (int k = 0; k < 12; k++) begin
      east_line[k] = line_build(38'(64'h4c000 + 64'(k)), 6'(2 * k + 1), 2'd0);
      push_fetch(1 + k, east_line[k]);
    end
    l_line = set_line(2);
    push_fetch(0, l_line);
    for (int k = 0; k < 4; k++) begin
      stage_line[k] = line_build(38'(64'h4c100 + 64'(k)), 6'(20 + 5 * k), 2'd1);
      sched_queue.push_back(stage_packet(stage_line[k]));
    end
    waited = 0;
    forever begin
      bit all_filled;
      all_filled = last_fill_d.exists(l_line);
      for (int k = 0; k < 12; k++) if (!last_fill_d.exists(east_line[k])) all_filled = 1'b0;
      for (int k = 0; k < 4; k++) if (!last_fill_d.exists(stage_line[k])) all_filled = 1'b0;
      if (all_filled) break;
      @(negedge clk);
      if (++waited > 1000) begin
        report_error($sformatf("%s: lines not filled within 1000 edges", label));
        recover(label);
        return;
      end
    end
    wait_cycles(40);
    allowed = '0;
    allowed[RSP_IHITSE] = 1'b1;
    uqid = allocate_uqid();
    expect_code[uqid] = allowed;
    push_snoop(SNP_INV, l_line, uqid);
    for (int k = 0; k < 4; k++) stream_line[k] = stage_line[k];
    stream_sent = 0;
    set_snoop_line = set_line(1);
    set_snoop_gap = 0;
    set_snoops = 1'b1;
    stage_stream = 1'b1;
    wait_response(uqid, 300, label);
    answered_at = cycle;
    expect_version[0] = line_version(l_line);
    waited = 0;
    while (!(case_reads.exists(l_line) && case_reads[l_line] >= 2) && waited <= bound) begin
      @(negedge clk);
      waited++;
    end
    if (!(case_reads.exists(l_line) && case_reads[l_line] >= 2)) begin
      report_error($sformatf("%s: L not read again within %0d edges of its RspIHitSE, while the snoops and STAGEs went on", label, bound));
      recover(label);
      return;
    end
    answered = answered_between(set_line(1), answered_at, cycle);
    staged = stream_sent;
    $display("%s: L read again %0d edges after its RspIHitSE; %0d snoops answered and %0d STAGEs queued since the SnpInv", label, waited, answered, staged);
    if (answered < waited / 6) report_error($sformatf("%s: only %0d snoops answered in %0d edges, the snoops did not go on", label, answered, waited));
    if (staged < waited / 4) report_error($sformatf("%s: only %0d STAGEs taken in %0d edges, the STAGEs did not go on", label, staged, waited));
    set_snoops = 1'b0;
    stage_stream = 1'b0;
    ready_level = 1'b1;
    wait_until_idle(4000, label);
    check_reads(l_line, 2, label);
    for (int k = 0; k < 12; k++) check_reads(east_line[k], 1, label);
    for (int k = 0; k < 4; k++) check_reads(stage_line[k], 1, label);
  endtask

  // Request credits held back, so that the bank's four fetch credits stay spent on four misses. A
  // FETCH M of an absent line of the bank's set 10, and the refetch R of a bound line L of that set
  // (after a SnpInv, RspIHitSE) wait for a fetch credit while SnpData to another absent line of set
  // 10 are queued at every chance. One request credit then frees one fetch credit: a snoop passes
  // over M and R, which both hold claims then, and M takes the credit, so that R holds a claim that
  // it cannot use. Snoops must still be answered, at least one in six edges, for `bound` edges
  // while the request credits stay held back; then every line must be read.
  task automatic run_claim_without_credit(input int bank, input int bound);
    logic [45:0] east_line [12];
    logic [45:0] drain_line [32];
    logic [45:0] miss_line [4];
    logic [45:0] l_line;
    logic [45:0] m_line;
    bit [15:0] allowed;
    longint spent_at;
    int drains;
    int uqid;
    int waited;
    int answered;
    string label;
    label = $sformatf("claim without fetch credit, bank %0d", bank);
    host_latency_min = 8;
    host_latency_max = 8;
    ready_level = 1'b0;
    do_reset(10);
    case_reads.delete();
    sched_queue.push_back(config_packet(REG_DRAIN_CYCLES, 32'd0));
    for (int k = 0; k < 12; k++) begin
      east_line[k] = line_build(38'(64'h4d000 + 64'(k)), 6'(2 * k + 1), 2'd0);
      push_fetch(1 + k, east_line[k]);
    end
    l_line = line_build(38'(64'h4d400 + 64'(bank)), 6'd10, 2'(bank));
    push_fetch(0, l_line);
    waited = 0;
    forever begin
      bit all_filled;
      all_filled = last_fill_d.exists(l_line);
      for (int k = 0; k < 12; k++) if (!last_fill_d.exists(east_line[k])) all_filled = 1'b0;
      if (all_filled) break;
      @(negedge clk);
      if (++waited > 1000) begin
        report_error($sformatf("%s: lines not filled within 1000 edges", label));
        recover(label);
        return;
      end
    end
    wait_cycles(40);

    // no new request credits; the block's own are spent on reads of banks 2 and 3
    req_cap = 0;
    drains = req_given;
    if (drains > 32) drains = 32;
    for (int k = 0; k < drains; k++) begin
      drain_line[k] = line_build(38'(64'h4d100 + 64'(k)), 6'(k), 2'(bank + 1 + k % 3));
      push_fetch(13 + k, drain_line[k]);
    end
    waited = 0;
    while (req_given != 0 || open_reads != 0) begin
      @(negedge clk);
      if (++waited > 1000) begin
        report_error($sformatf("%s: the block's %0d request credits not spent within 1000 edges", label, drains));
        req_cap = 32;
        recover(label);
        return;
      end
    end
    wait_cycles(20);

    // bank 1's fetch credits spent on four misses, whose reads wait
    for (int k = 0; k < 4; k++) begin
      miss_line[k] = line_build(38'(64'h4d200 + 64'(k)), 6'(41 + k), 2'(bank));
      push_fetch(50 + k, miss_line[k]);
    end
    wait_cycles(40);
    m_line = line_build(38'(64'h4d500 + 64'(bank)), 6'd10, 2'(bank));
    push_fetch(54, m_line);
    allowed = '0;
    allowed[RSP_IHITSE] = 1'b1;
    uqid = allocate_uqid();
    expect_code[uqid] = allowed;
    push_snoop(SNP_INV, l_line, uqid);
    set_snoop_line = line_build(38'(64'h4d600 + 64'(bank)), 6'd10, 2'(bank));
    set_snoop_gap = 0;
    set_snoops = 1'b1;
    wait_response(uqid, 300, label);
    expect_version[0] = line_version(l_line);
    wait_cycles(40);

    // one request credit: one read of bank 1 goes out and bank 1 gets one fetch credit back
    req_cap = 1;
    @(negedge clk);
    req_cap = 0;
    waited = 0;
    while (!(case_reads.exists(miss_line[0]) || case_reads.exists(miss_line[1]) || case_reads.exists(miss_line[2]) || case_reads.exists(miss_line[3]))) begin
      @(negedge clk);
      if (++waited > 100) begin
        report_error($sformatf("%s: no read of the bank within 100 edges of the request credit", label));
        break;
      end
    end
    spent_at = cycle;
    wait_cycles(bound);
    answered = answered_between(set_snoop_line, spent_at, cycle);
    $display("%s: %0d snoops answered in the %0d edges after the fetch credit, M read %0d times, L %0d", label, answered, bound,
             case_reads.exists(m_line) ? case_reads[m_line] : 0, case_reads.exists(l_line) ? case_reads[l_line] : 0);
    if (answered < bound / 6) report_error($sformatf("%s: only %0d snoops answered in the %0d edges after the bank's fetch credit was spent, the snoops waited for request credits", label, answered, bound));
    set_snoops = 1'b0;
    req_cap = 32;
    ready_level = 1'b1;
    wait_until_idle(4000, label);
    check_reads(l_line, 2, label);
    check_reads(m_line, 1, label);
    for (int k = 0; k < 4; k++) check_reads(miss_line[k], 1, label);
    for (int k = 0; k < 12; k++) check_reads(east_line[k], 1, label);
    for (int k = 0; k < drains; k++) check_reads(drain_line[k], 1, label);
  endtask

  // line_ready high for the takes from edge `first` on, for `count` edges or for good when it is 0
  task automatic take_from(input longint first, input int count, input string label);
    if (cycle > first - 2) report_error($sformatf("%s: bench too late for the take at %0d", label, first));
    while (cycle < first - 2) @(negedge clk);
    ready_level = 1'b1;
    if (count > 0) begin
      wait_cycles(count);
      ready_level = 1'b0;
    end
  endtask

  task automatic wait_taken(input string label);
    int waited;
    waited = 0;
    while (sched_queue.size() != 0 || offer_valid) begin
      @(negedge clk);
      if (++waited > 500) begin
        report_error($sformatf("%s: packets not taken", label));
        finish_run();
      end
    end
  endtask

  // lines of the stale ready groups, 29 a group, at most two in a set of a bank
  function automatic logic [45:0] stale_line(input int index);
    return line_build(38'(64'h30000 + index * 64'h29), 6'(index / 4), 2'(index));
  endfunction

  // A slot granted between its refill's commit and the refill's ready report is released, and the
  // late report leaves its ready bit set. The slot's next FETCH must clear that bit, or the slot is
  // granted again without a report, ahead of the probe slot that follows the targets in slot order.
  // Targets are slots base to base + 7, fillers base + 8 to base + 17 and covers base + 18 to base + 27.
  task automatic run_stale_group(input int group);
    int base;
    int probe;
    int uqid [8];
    longint old_fill [8];
    longint plan;
    longint fetch_edge;
    logic [45:0] target [8];
    bit [15:0] allowed;
    string label;
    base = group * 8;
    probe = (base + 8) % SLOTS;
    label = $sformatf("stale ready group %0d", group);
    for (int i = 0; i < 8; i++) target[i] = stale_line(group * 29 + 10 + i);

    // fillers take every output queue entry, then the targets are reported and wait
    ready_level = 1'b0;
    for (int k = 0; k < 10; k++) push_fetch((base + 8 + k) % SLOTS, stale_line(group * 29 + k));
    wait_taken(label);
    wait_cycles(4);
    for (int i = 0; i < 8; i++) push_fetch(base + i, target[i]);
    wait_taken(label);
    wait_cycles(20);

    // recall every target, with refills four edges apart
    plan = cycle + 40;
    allowed = '0;
    allowed[RSP_IHITSE] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      old_fill[i] = last_fill_d[target[i]];
      host_plan[target[i]] = plan + 4 * i;
      expect_version[base + i] = line_version(target[i]) + 1;
      uqid[i] = allocate_uqid();
      expect_code[uqid[i]] = allowed;
      push_snoop(SNP_INV, target[i], uqid[i]);
    end

    // one line taken 5 edges after each refill, so each target is granted 6 edges after it
    for (int i = 0; i < 8; i++) begin
      int waited;
      waited = 0;
      while (last_fill_d[target[i]] == old_fill[i]) begin
        @(negedge clk);
        if (++waited > 400) begin
          report_error($sformatf("%s: slot %0d never refilled", label, base + i));
          dump_state();
          finish_run();
        end
      end
      take_from(last_fill_d[target[i]] + 5, 1, label);
    end

    // covers take the ten entries that free up, the targets' lines among them
    for (int k = 0; k < 10; k++) push_fetch((base + 18 + k) % SLOTS, stale_line(group * 29 + 18 + k));
    wait_taken(label);
    wait_cycles(20);
    take_from(cycle + 2, 10, label);
    wait_cycles(4);
    for (int i = 0; i < 8; i++) if (slot_used[base + i]) report_error($sformatf("%s: slot %0d was not released by its grant just after the refill", label, base + i));

    // next FETCH of every target, to lines the host answers late, then the probe with the queue still full
    for (int i = 0; i < 8; i++) begin
      logic [45:0] line;
      line = line_build(38'(64'h38000 + 64'(base + i)), 6'(base + i), 2'(group + 1 + i % 3));
      host_plan[line] = cycle + 30;
      push_fetch(base + i, line);
    end
    push_fetch(probe, stale_line(group * 29 + 28));
    wait_taken(label);
    fetch_edge = slot_fetch[probe];
    take_from(fetch_edge + 9, 0, label);
    wait_line(probe, 200, label);
    if (slot_launch[probe] - fetch_edge != 18) report_error($sformatf("%s: slot %0d launched %0d edges after its FETCH of a filled, unbound line, specified 18 (a stale slot granted without a report?)", label, probe, slot_launch[probe] - fetch_edge));
    wait_until_idle(1000, label);
  endtask

  task automatic run_cases(input string name);
    string path;
    int index;
    int stop;
    longint end_time;
    logic [127:0] record;
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, case_mem);
    if (case_mem[0][127:120] != OP_BEGIN) begin
      report_error($sformatf("case file %s missing or empty", path));
      finish_run();
    end
    index = 0;
    while (case_mem[index][127:120] == OP_BEGIN) begin
      record = case_mem[index];
      stop = index + 1;
      while (stop < CASE_WORDS && !(case_mem[stop][127:120] inside {OP_BEGIN, OP_END})) stop++;
      exp_snp_mask.delete();
      exp_snp_deadline.delete();
      exp_snp_seen.delete();
      exp_line_vmask.delete();
      exp_line_pmask.delete();
      exp_line_seen.delete();
      exp_reads_min.delete();
      exp_reads_max.delete();
      exp_first.delete();
      exp_second.delete();
      plan_edge.delete();
      plan_poison.delete();
      plan_strict.delete();
      no_read_before.delete();
      end_time = 0;
      case_number = int'(record[95:64]);
      host_defaults();
      host_latency_min = int'(record[23:8]);
      host_latency_max = int'(record[23:8]);
      req_cap = int'(record[31:24]);
      rsp_cap = int'(record[39:32]);
      ready_level = record[40];
      for (int i = index + 1; i < stop; i++) begin
        logic [127:0] item;
        item = case_mem[i];
        case (item[127:120])
          OP_EXP_SNOOP: begin
            exp_snp_mask[int'(item[11:0])] = item[79:64];
            exp_snp_deadline[int'(item[11:0])] = longint'(item[95:80]);
            exp_snp_seen[int'(item[11:0])] = 1'b0;
          end
          OP_EXP_LINE: begin
            exp_line_vmask[int'(item[6:0])] = item[79:64];
            exp_line_pmask[int'(item[6:0])] = item[81:80];
            exp_line_seen[int'(item[6:0])] = 1'b0;
          end
          OP_EXP_READS: begin
            exp_reads_min[item[45:0]] = int'(item[79:64]);
            exp_reads_max[item[45:0]] = int'(item[95:80]);
          end
          OP_EXP_NO_READ_BEFORE: no_read_before[item[45:0]] = longint'(item[119:96]);
          OP_EXP_BEFORE: begin
            exp_first.push_back(int'(item[11:0]));
            exp_second.push_back(int'(item[27:16]));
          end
          OP_DATA_PLAN: begin
            plan_edge[{item[45:0], item[71:64]}] = longint'(item[119:96]);
            plan_poison[{item[45:0], item[71:64]}] = item[72];
            plan_strict[{item[45:0], item[71:64]}] = item[73];
          end
          OP_CASE_END: end_time = longint'(item[119:96]);
          default: ;
        endcase
      end
      case_reads.delete();
      @(negedge clk);
      case_pending = 1'b1;
      case_ptr = index + 1;
      case_stop = stop;
      do_reset(int'(record[7:0]));
      while (cycle < case_base + end_time) @(negedge clk);
      quiesce(3000, $sformatf("case %0d", case_number));
      foreach (exp_snp_seen[key]) if (!exp_snp_seen[key]) report_error($sformatf("case %0d: no response for UQID %0d", case_number, key));
      foreach (exp_line_seen[key]) if (!exp_line_seen[key]) report_error($sformatf("case %0d: no line for slot %0d", case_number, key));
      foreach (exp_reads_min[key]) begin
        int reads;
        reads = case_reads.exists(key) ? case_reads[key] : 0;
        if (reads < exp_reads_min[key] || reads > exp_reads_max[key]) report_error($sformatf("case %0d: line %h read %0d times, expected %0d to %0d", case_number, key, reads, exp_reads_min[key], exp_reads_max[key]));
      end
      for (int i = 0; i < exp_first.size(); i++) begin
        if (snp_s[exp_first[i]] == NONE || snp_s[exp_second[i]] == NONE || snp_s[exp_first[i]] >= snp_s[exp_second[i]]) report_error($sformatf("case %0d: UQID %0d not answered before UQID %0d", case_number, exp_first[i], exp_second[i]));
      end
      $display("case %0d done at cycle %0d", case_number, cycle);
      case_on = 1'b0;
      index = stop;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = FAR;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = 0;
    if ($value$plusargs("seed=%d", seed)) rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    wait_cycles(2);
    case (test_name)
      "workload": begin
        cycle_limit = 16000;
        run_workload();
      end
      "latency": begin
        cycle_limit = 8000;
        run_latency();
      end
      "reset": begin
        cycle_limit = 14000;
        run_reset();
      end
      "random": begin
        cycle_limit = 16000;
        run_random(9000, 1'b0);
      end
      "storm": begin
        cycle_limit = 24000;
        run_storm();
      end
      "sweep": begin
        cycle_limit = 60000;
        run_sweep();
      end
      "poison": begin
        cycle_limit = 12000;
        run_cases("poison");
        run_random(4000, 1'b1);
      end
      default: begin
        cycle_limit = 30000;
        run_cases(test_name);
      end
    endcase
    wait_cycles(4);
    $display("cycles %0d, reads %0d, fills %0d, stale fills %0d, lines %0d (%0d exact, %0d poisoned), snoops %0d (RspIHitI %0d, RspSHitSE %0d, RspIHitSE %0d, %0d presented again), FETCH %0d, STAGE %0d, CONFIG %0d, reserved %0d, resets %0d",
             cycle, count_reads, count_fills, count_stale_fills, count_lines, count_exact_lines, count_poison_lines, count_snoops,
             count_rsp[4], count_rsp[1], count_rsp[5], count_resent, count_fetch, count_stage, count_config, count_reserved, reset_count);
    finish_run();
  end

endmodule
