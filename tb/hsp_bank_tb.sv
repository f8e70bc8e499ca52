module hsp_bank_tb;

  localparam logic [3:0] RSP_IHITI = 4'h4;
  localparam logic [3:0] RSP_SHITSE = 4'h1;
  localparam logic [3:0] RSP_IHITSE = 4'h5;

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

  // bank pins, driven as the top would
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic look_valid = 1'b0;
  logic look_fetch = 1'b0;
  logic [37:0] look_tag = '0;
  logic [5:0] look_set = '0;
  logic [6:0] look_slot = '0;
  logic snp_valid = 1'b0;
  logic snp_inval = 1'b0;
  logic [37:0] snp_tag = '0;
  logic [5:0] snp_set = '0;
  logic [11:0] snp_uqid = '0;
  logic arrive_valid = 1'b0;
  logic [5:0] arrive_set = '0;
  logic [1:0] arrive_way = '0;
  logic fill_valid = 1'b0;
  logic [5:0] fill_set = '0;
  logic [1:0] fill_way = '0;
  logic fill_poison = 1'b0;
  logic [511:0] fill_line = '0;
  logic rel_valid = 1'b0;
  logic [5:0] rel_set = '0;
  logic [1:0] rel_way = '0;
  logic [6:0] rel_slot = '0;
  logic fetch_credit = 1'b0;
  logic rsp_credit = 1'b0;
  logic fetch_valid;
  logic [37:0] fetch_tag;
  logic [5:0] fetch_set;
  logic [1:0] fetch_way;
  logic retry_valid;
  logic [6:0] retry_slot;
  logic rsp_valid;
  logic [3:0] rsp_opcode;
  logic [11:0] rsp_uqid;
  logic ready_valid;
  logic [6:0] ready_slot;
  logic [5:0] ready_set;
  logic [1:0] ready_way;
  logic rd_valid;
  logic rd_cancel;
  logic rd_poison;
  logic [6:0] rd_slot;
  logic [511:0] rd_line;
  logic look_credit;
  logic snp_credit;

  hsp_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .look_valid(look_valid),
    .look_fetch(look_fetch),
    .look_tag(look_tag),
    .look_set(look_set),
    .look_slot(look_slot),
    .snp_valid(snp_valid),
    .snp_inval(snp_inval),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_uqid(snp_uqid),
    .arrive_valid(arrive_valid),
    .arrive_set(arrive_set),
    .arrive_way(arrive_way),
    .fill_valid(fill_valid),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_poison(fill_poison),
    .fill_line(fill_line),
    .rel_valid(rel_valid),
    .rel_set(rel_set),
    .rel_way(rel_way),
    .rel_slot(rel_slot),
    .fetch_credit(fetch_credit),
    .rsp_credit(rsp_credit),
    .fetch_valid(fetch_valid),
    .fetch_tag(fetch_tag),
    .fetch_set(fetch_set),
    .fetch_way(fetch_way),
    .retry_valid(retry_valid),
    .retry_slot(retry_slot),
    .rsp_valid(rsp_valid),
    .rsp_opcode(rsp_opcode),
    .rsp_uqid(rsp_uqid),
    .ready_valid(ready_valid),
    .ready_slot(ready_slot),
    .ready_set(ready_set),
    .ready_way(ready_way),
    .rd_valid(rd_valid),
    .rd_cancel(rd_cancel),
    .rd_poison(rd_poison),
    .rd_slot(rd_slot),
    .rd_line(rd_line),
    .look_credit(look_credit),
    .snp_credit(snp_credit)
  );

  int error_count = 0;
  longint cycle = 0;

  function automatic void report_error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  // what the bank sent, in order
  int look_credits = 0;
  int snp_credits = 0;
  int fetch_owed = 0;
  int rsp_owed = 0;
  int rsp_order [$];
  logic [3:0] rsp_code [int];
  logic [45:0] fetch_seen [$];
  int ready_seen [$];
  int retry_seen [$];
  bit rd_seen_cancel [$];
  bit rd_seen_poison [$];
  int rd_seen_slot [$];
  logic [511:0] rd_seen_line [$];

  // edge of the first ready_ of a slot and fetch_ of a line since the scenario cleared it, and of each response
  longint rsp_edge [int];
  longint ready_edge [int];
  longint fetch_edge [logic [45:0]];

  // the top returns a credit for every fetch_ and rsp_ it takes
  always @(posedge clk) begin
    cycle++;
    if (look_credit) look_credits++;
    if (snp_credit) snp_credits++;
    if (fetch_valid) begin
      fetch_seen.push_back({fetch_tag, fetch_set, fetch_way});
      if (!fetch_edge.exists({fetch_tag, fetch_set, fetch_way})) fetch_edge[{fetch_tag, fetch_set, fetch_way}] = cycle;
      fetch_owed++;
    end
    if (rsp_valid) begin
      if (rsp_code.exists(int'(rsp_uqid))) report_error($sformatf("second response for UQID %0d", rsp_uqid));
      rsp_code[int'(rsp_uqid)] = rsp_opcode;
      rsp_order.push_back(int'(rsp_uqid));
      rsp_edge[int'(rsp_uqid)] = cycle;
      rsp_owed++;
    end
    if (ready_valid) begin
      ready_seen.push_back({17'b0, ready_slot, ready_set, ready_way});
      if (!ready_edge.exists(int'(ready_slot))) ready_edge[int'(ready_slot)] = cycle;
    end
    if (retry_valid) retry_seen.push_back(int'(retry_slot));
    if (rd_valid) begin
      rd_seen_cancel.push_back(rd_cancel);
      rd_seen_poison.push_back(rd_poison);
      rd_seen_slot.push_back(int'(rd_slot));
      rd_seen_line.push_back(rd_line);
    end
  end

  // in manual mode the scenario gives fetch_ credits one by one
  bit fetch_manual = 1'b0;

  always @(negedge clk) begin
    if (!fetch_manual) begin
      fetch_credit <= fetch_owed > 0;
      if (fetch_owed > 0) fetch_owed--;
    end
    rsp_credit <= rsp_owed > 0;
    if (rsp_owed > 0) rsp_owed--;
  end

  // one op a call, at the next edge
  task automatic lookup(input bit fetch, input logic [37:0] tag, input logic [5:0] set, input int slot);
    while (look_credits == 0) @(negedge clk);
    look_credits--;
    look_valid <= 1'b1;
    look_fetch <= fetch;
    look_tag <= tag;
    look_set <= set;
    look_slot <= 7'(slot);
    @(negedge clk);
    look_valid <= 1'b0;
  endtask

  task automatic snoop(input bit inval, input logic [37:0] tag, input logic [5:0] set, input int uqid);
    while (snp_credits == 0) @(negedge clk);
    snp_credits--;
    snp_valid <= 1'b1;
    snp_inval <= inval;
    snp_tag <= tag;
    snp_set <= set;
    snp_uqid <= 12'(uqid);
    @(negedge clk);
    snp_valid <= 1'b0;
  endtask

  task automatic arrive(input logic [5:0] set, input logic [1:0] way);
    arrive_valid <= 1'b1;
    arrive_set <= set;
    arrive_way <= way;
    @(negedge clk);
    arrive_valid <= 1'b0;
  endtask

  task automatic fill(input logic [5:0] set, input logic [1:0] way, input bit poison, input logic [511:0] line);
    fill_valid <= 1'b1;
    fill_set <= set;
    fill_way <= way;
    fill_poison <= poison;
    fill_line <= line;
    @(negedge clk);
    fill_valid <= 1'b0;
  endtask

  task automatic release_line(input logic [5:0] set, input logic [1:0] way, input int slot);
    rel_valid <= 1'b1;
    rel_set <= set;
    rel_way <= way;
    rel_slot <= 7'(slot);
    @(negedge clk);
    rel_valid <= 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // way of the next fetch_ for this tag and set
  task automatic wait_fetch(input logic [37:0] tag, input logic [5:0] set, output logic [1:0] way);
    int waited;
    waited = 0;
    forever begin
      for (int i = 0; i < fetch_seen.size(); i++) begin
        if (fetch_seen[i][45:2] == {tag, set}) begin
          way = fetch_seen[i][1:0];
          fetch_seen.delete(i);
          return;
        end
      end
      @(negedge clk);
      if (++waited > 200) begin
        report_error($sformatf("no fetch_ for tag %h set %0d", tag, set));
        way = 2'd0;
        return;
      end
    end
  endtask

  task automatic expect_response(input int uqid, input logic [3:0] code);
    int waited;
    waited = 0;
    while (!rsp_code.exists(uqid)) begin
      @(negedge clk);
      if (++waited > 200) begin
        report_error($sformatf("no response for UQID %0d", uqid));
        return;
      end
    end
    if (rsp_code[uqid] != code) report_error($sformatf("UQID %0d answered %h, expected %h", uqid, rsp_code[uqid], code));
  endtask

  function automatic void expect_before(input int first, input int second);
    int place_first;
    int place_second;
    place_first = -1;
    place_second = -1;
    foreach (rsp_order[i]) begin
      if (rsp_order[i] == first) place_first = i;
      if (rsp_order[i] == second) place_second = i;
    end
    if (place_first < 0 || place_second < 0 || place_first > place_second) report_error($sformatf("UQID %0d not answered before UQID %0d", first, second));
  endfunction

  function automatic void expect_silent(input int uqid, input string why);
    if (rsp_code.exists(uqid)) report_error($sformatf("UQID %0d answered %h while %s", uqid, rsp_code[uqid], why));
  endfunction

  task automatic expect_ready(input int slot, input logic [5:0] set, input logic [1:0] way);
    int waited;
    waited = 0;
    forever begin
      foreach (ready_seen[i]) begin
        if (ready_seen[i] == {17'b0, 7'(slot), set, way}) begin
          ready_seen.delete(i);
          return;
        end
      end
      @(negedge clk);
      if (++waited > 200) begin
        report_error($sformatf("no ready report for slot %0d set %0d way %0d", slot, set, way));
        return;
      end
    end
  endtask

  task automatic expect_line(input int slot, input bit poison, input logic [511:0] line);
    int waited;
    waited = 0;
    while (rd_seen_slot.size() == 0) begin
      @(negedge clk);
      if (++waited > 50) begin
        report_error($sformatf("no rd_ for slot %0d", slot));
        return;
      end
    end
    if (rd_seen_slot[0] != slot || rd_seen_cancel[0] || rd_seen_poison[0] != poison || rd_seen_line[0] != line)
      report_error($sformatf("rd_ slot %0d cancel %0b poison %0b, expected slot %0d released with poison %0b and its fill data", rd_seen_slot[0], rd_seen_cancel[0], rd_seen_poison[0], slot, poison));
    void'(rd_seen_slot.pop_front());
    void'(rd_seen_cancel.pop_front());
    void'(rd_seen_poison.pop_front());
    void'(rd_seen_line.pop_front());
  endtask

  function automatic logic [511:0] pattern(input int seed);
    logic [511:0] data;
    for (int i = 0; i < 16; i++) data[32*i +: 32] = 32'(seed) * 32'h9e3779b9 + 32'(i) * 32'h85ebca6b;
    return data;
  endfunction

  // snoops held on an unbound line: SnpData then SnpInv, replayed in order after the fill
  task automatic held_unbound();
    logic [1:0] way;
    lookup(1'b0, 38'h101, 6'd1, 0);
    wait_fetch(38'h101, 6'd1, way);
    arrive(6'd1, way);
    snoop(1'b0, 38'h101, 6'd1, 1);
    snoop(1'b1, 38'h101, 6'd1, 2);
    wait_cycles(20);
    expect_silent(1, "its line waits for its fill");
    expect_silent(2, "an older snoop of its line is held");
    fill(6'd1, way, 1'b0, pattern(1));
    expect_response(1, RSP_SHITSE);
    expect_response(2, RSP_IHITSE);
    expect_before(1, 2);
    snoop(1'b0, 38'h101, 6'd1, 3);
    expect_response(3, RSP_IHITI);
  endtask

  // a held snoop keeps a bound line from being reported until it is answered
  task automatic held_bound();
    logic [1:0] way;
    lookup(1'b1, 38'h202, 6'd2, 5);
    wait_fetch(38'h202, 6'd2, way);
    arrive(6'd2, way);
    snoop(1'b0, 38'h202, 6'd2, 4);
    wait_cycles(10);
    expect_silent(4, "its line waits for its fill");
    fill(6'd2, way, 1'b1, pattern(2));
    expect_response(4, RSP_SHITSE);
    expect_ready(5, 6'd2, way);
    release_line(6'd2, way, 5);
    expect_line(5, 1'b1, pattern(2));
  endtask

  // SnpInv held on a bound line recalls it at replay, and the snoop behind it then misses
  task automatic held_recall();
    logic [1:0] way;
    logic [1:0] again;
    lookup(1'b1, 38'h303, 6'd3, 6);
    wait_fetch(38'h303, 6'd3, way);
    arrive(6'd3, way);
    snoop(1'b1, 38'h303, 6'd3, 5);
    snoop(1'b0, 38'h303, 6'd3, 6);
    wait_cycles(10);
    fill(6'd3, way, 1'b0, pattern(3));
    expect_response(5, RSP_IHITSE);
    expect_response(6, RSP_IHITI);
    expect_before(5, 6);
    wait_fetch(38'h303, 6'd3, again);
    if (again != way) report_error($sformatf("refetch of set 3 on way %0d, the line was on way %0d", again, way));
    arrive(6'd3, way);
    wait_cycles(2);
    fill(6'd3, way, 1'b0, pattern(4));
    expect_ready(6, 6'd3, way);
    release_line(6'd3, way, 6);
    expect_line(6, 1'b0, pattern(4));
  endtask

  // more snoops than hold places: the last ones wait at the tag port until places are freed
  task automatic hold_full();
    logic [1:0] way [3];
    for (int i = 0; i < 3; i++) begin
      lookup(1'b0, 38'h400 + 38'(i), 6'(8 + i), 0);
      wait_fetch(38'h400 + 38'(i), 6'(8 + i), way[i]);
      arrive(6'(8 + i), way[i]);
    end
    for (int i = 0; i < 10; i++) snoop(1'b0, 38'h400 + 38'(i % 3), 6'(8 + i % 3), 20 + i);
    wait_cycles(20);
    for (int i = 0; i < 10; i++) expect_silent(20 + i, "every line waits for its fill");
    for (int i = 0; i < 3; i++) fill(6'(8 + i), way[i], 1'b0, pattern(10 + i));
    for (int i = 0; i < 10; i++) expect_response(20 + i, RSP_SHITSE);
    for (int i = 0; i < 7; i++) expect_before(20 + i, 23 + i);
  endtask

  // snoops to one absent line at every chance the credits allow, with inserted snoops sent first
  typedef struct {
    bit inval;
    logic [37:0] tag;
    logic [5:0] set;
    int uqid;
  } snoop_item;

  bit stream_on = 1'b0;
  int stream_next = 0;
  snoop_item stream_inserts [$];

  task automatic snoop_stream(input logic [37:0] tag, input logic [5:0] set);
    snoop_item item;
    while (stream_on) begin
      if (stream_inserts.size() != 0) begin
        item = stream_inserts.pop_front();
        snoop(item.inval, item.tag, item.set, item.uqid);
      end else begin
        snoop(1'b0, tag, set, stream_next);
        stream_next++;
      end
    end
  endtask

  task automatic stream_insert(input bit inval, input logic [37:0] tag, input logic [5:0] set, input int uqid);
    snoop_item item;
    item.inval = inval;
    item.tag = tag;
    item.set = set;
    item.uqid = uqid;
    stream_inserts.push_back(item);
  endtask

  task automatic refill(input logic [5:0] set, input logic [1:0] way, input int slot, input int seed);
    arrive(set, way);
    wait_cycles(2);
    fill(set, way, 1'b0, pattern(seed));
    expect_ready(slot, set, way);
  endtask

  // take the fetch_ of a line from what the bank sent
  function automatic bit take_fetch(input logic [37:0] tag, input logic [5:0] set, output logic [1:0] way);
    foreach (fetch_seen[i]) begin
      if (fetch_seen[i][45:2] == {tag, set}) begin
        way = fetch_seen[i][1:0];
        fetch_seen.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a recalled line of a set kept busy by snoops is still read again, and so is a recall behind it
  task automatic refetch_starved();
    localparam int BOUND = 40;
    logic [1:0] way [2];
    logic [1:0] again;
    logic [37:0] tag [2] = '{38'h512, 38'h513};
    logic [5:0] set [2] = '{6'd12, 6'd13};
    int slot [2] = '{10, 11};
    longint answered [2];
    longint refetched [2];
    int first_filler;
    longint stream_start;
    int waited;

    for (int i = 0; i < 2; i++) begin
      lookup(1'b1, tag[i], set[i], slot[i]);
      wait_fetch(tag[i], set[i], way[i]);
      refill(set[i], way[i], slot[i], 20 + i);
    end

    stream_next = 1000;
    first_filler = stream_next;
    stream_on = 1'b1;
    stream_start = cycle;
    fork
      snoop_stream(38'h5ff, 6'd12);
    join_none
    wait_cycles(30);

    // recall both lines, then watch for their responses and refetches edge by edge
    stream_insert(1'b1, tag[0], set[0], 100);
    stream_insert(1'b1, tag[1], set[1], 101);
    answered = '{-1, -1};
    refetched = '{-1, -1};
    waited = 0;
    while ((refetched[0] < 0 || refetched[1] < 0) && waited < 1000) begin
      @(negedge clk);
      waited++;
      for (int i = 0; i < 2; i++) begin
        if (answered[i] < 0 && rsp_code.exists(100 + i)) answered[i] = cycle;
        if (answered[i] >= 0 && refetched[i] < 0 && take_fetch(tag[i], set[i], again)) begin
          refetched[i] = cycle;
          $display("refetch of set %0d way %0d %0d cycles after its recall was answered", set[i], again, cycle - answered[i]);
          if (again != way[i]) report_error($sformatf("refetch of set %0d on way %0d, the line was on way %0d", set[i], again, way[i]));
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      expect_response(100 + i, RSP_IHITSE);
      if (refetched[i] < 0 || refetched[i] - answered[i] > BOUND)
        report_error($sformatf("no refetch of set %0d within %0d cycles of its recall, with snoops to set 12 waiting", set[i], BOUND));
    end
    expect_before(100, 101);

    // refill both while the snoops go on
    for (int i = 0; i < 2; i++) begin
      if (refetched[i] >= 0) refill(set[i], way[i], slot[i], 30 + i);
    end
    wait_cycles(20);
    stream_on = 1'b0;

    // the set interlock lets one snoop of set 12 in every third cycle, and the stream must keep up
    if (4 * (stream_next - first_filler) < cycle - stream_start)
      report_error($sformatf("%0d snoops to set 12 in %0d cycles", stream_next - first_filler, cycle - stream_start));
    wait_cycles(40);

    // a starved refetch leaves once the snoops stop, and must still be refilled
    for (int i = 0; i < 2; i++) begin
      if (refetched[i] < 0) begin
        wait_fetch(tag[i], set[i], again);
        refill(set[i], way[i], slot[i], 30 + i);
      end
    end

    for (int uqid = first_filler; uqid < stream_next; uqid++) expect_response(uqid, RSP_IHITI);
    if (fetch_seen.size() != 0) report_error($sformatf("%0d fetch_ beyond one for each recall", fetch_seen.size()));
    for (int i = 0; i < 2; i++) begin
      release_line(set[i], way[i], slot[i]);
      expect_line(slot[i], 1'b0, pattern(30 + i));
    end
  endtask

  // SnpInv and SnpData held on a staged line, and a third snoop captured OFFSET edges after the fill that must follow the SnpData
  task automatic held_order(input int offset);
    logic [1:0] way;
    logic [37:0] tag;
    logic [5:0] set;
    longint mark;
    int uqid;
    tag = 38'h600 + 38'(offset);
    set = 6'(40 + offset);
    uqid = 200 + 10 * offset;
    lookup(1'b0, tag, set, 0);
    wait_fetch(tag, set, way);
    wait_cycles(10);

    // edge m is the arrival mark, the snoops follow at m+1 and m+2 and the fill at m+8
    mark = cycle + 1;
    arrive(set, way);
    snoop(1'b1, tag, set, uqid);
    snoop(1'b0, tag, set, uqid + 1);
    if (cycle != mark + 2) report_error($sformatf("held pair captured by m+%0d, planned m+2", cycle - mark));
    wait_cycles(5);
    expect_silent(uqid, "its line waits for its fill");
    expect_silent(uqid + 1, "an older snoop of its line is held");
    fill(set, way, 1'b0, pattern(40 + offset));
    wait_cycles(offset - 1);
    snoop(1'b0, tag, set, uqid + 2);
    if (cycle != mark + 8 + offset) report_error($sformatf("third snoop captured at m+%0d, planned m+%0d", cycle - mark, 8 + offset));

    expect_response(uqid, RSP_IHITSE);
    expect_response(uqid + 1, RSP_IHITI);
    expect_response(uqid + 2, RSP_IHITI);
    expect_before(uqid, uqid + 1);
    expect_before(uqid + 1, uqid + 2);
    wait_cycles(10);
  endtask

  // SnpData captured one edge ahead of its line's arrival mark, on every way of set 22, held until the fill
  task automatic mark_behind();
    logic [1:0] way [4];
    longint edge_snoop;
    for (int i = 0; i < 4; i++) begin
      lookup(1'b1, 38'h716 + 38'(i), 6'd22, 30 + i);
      wait_fetch(38'h716 + 38'(i), 6'd22, way[i]);
      if (way[i] != 2'(i)) report_error($sformatf("miss %0d of set 22 took way %0d, the lowest free way was %0d", i, way[i], i));
    end
    for (int i = 0; i < 4; i++) begin
      edge_snoop = cycle + 1;
      snoop(1'b0, 38'h716 + 38'(i), 6'd22, 300 + i);
      arrive(6'd22, way[i]);
      if (cycle != edge_snoop + 1) report_error($sformatf("mark captured %0d edges after its snoop, planned 1", cycle - edge_snoop));
      wait_cycles(10);
      expect_silent(300 + i, "its line waits for its fill");
      ready_edge.delete(30 + i);
      fill(6'd22, way[i], 1'b0, pattern(50 + i));
      expect_response(300 + i, RSP_SHITSE);
      expect_ready(30 + i, 6'd22, way[i]);
      expect_report_after(30 + i, 300 + i);
      release_line(6'd22, way[i], 30 + i);
      expect_line(30 + i, 1'b0, pattern(50 + i));
    end
  endtask

  // a line with a held snoop is not ready, so its report never leaves ahead of that snoop's response
  function automatic void expect_report_after(input int slot, input int uqid);
    if (!ready_edge.exists(slot) || !rsp_edge.exists(uqid))
      report_error($sformatf("no ready report of slot %0d or no response for UQID %0d to order", slot, uqid));
    else if (ready_edge[slot] < rsp_edge[uqid])
      report_error($sformatf("slot %0d reported %0d edges before UQID %0d held on its line was answered", slot, rsp_edge[uqid] - ready_edge[slot], uqid));
  endfunction

  // the mark of every way of set 57 lasts until the fill, and the fill clears it, so a snoop after a recall misses
  task automatic mark_kept();
    logic [1:0] way [4];
    logic [1:0] again;
    logic [37:0] tag;
    int slot;
    int uqid;
    for (int i = 0; i < 4; i++) begin
      lookup(1'b1, 38'h739 + 38'(i), 6'd57, 40 + i);
      wait_fetch(38'h739 + 38'(i), 6'd57, way[i]);
      if (way[i] != 2'(i)) report_error($sformatf("miss %0d of set 57 took way %0d, the lowest free way was %0d", i, way[i], i));
    end
    for (int i = 0; i < 4; i++) begin
      tag = 38'h739 + 38'(i);
      slot = 40 + i;
      uqid = 400 + 10 * i;
      arrive(6'd57, way[i]);
      wait_cycles(8);
      snoop(1'b0, tag, 6'd57, uqid);
      wait_cycles(10);
      expect_silent(uqid, "its line waits for its fill");
      ready_edge.delete(slot);
      fill(6'd57, way[i], 1'b0, pattern(60 + i));
      expect_response(uqid, RSP_SHITSE);
      expect_ready(slot, 6'd57, way[i]);
      expect_report_after(slot, uqid);

      // recall, then a SnpData ahead of the refetch's mark
      snoop(1'b1, tag, 6'd57, uqid + 1);
      expect_response(uqid + 1, RSP_IHITSE);
      wait_fetch(tag, 6'd57, again);
      if (again != way[i]) report_error($sformatf("refetch of set 57 on way %0d, the line was on way %0d", again, way[i]));
      snoop(1'b0, tag, 6'd57, uqid + 2);
      expect_response(uqid + 2, RSP_IHITI);
      refill(6'd57, way[i], slot, 70 + i);
      release_line(6'd57, way[i], slot);
      expect_line(slot, 1'b0, pattern(70 + i));
    end
  endtask

  task automatic give_fetch_credit();
    if (fetch_owed == 0) begin
      report_error("fetch_ credit given beyond those owed");
      return;
    end
    fetch_owed--;
    fetch_credit <= 1'b1;
    @(negedge clk);
    fetch_credit <= 1'b0;
  endtask

  // every pair of ways of set 53 is recalled while a refetch of set 52 waits for a credit, so the pair waits together
  // in one group of the refetch picker, and that credit comes with a snoop of set 52 that the refetch must trail by 3 edges
  task automatic recall_pairs();
    logic [37:0] tag [4];
    logic [1:0] way [4];
    logic [37:0] other_tag;
    logic [1:0] other_way;
    logic [1:0] again;
    longint edge_snoop;
    int round;
    int uqid;
    other_tag = 38'h934;
    for (int i = 0; i < 4; i++) begin
      tag[i] = 38'h935 + 38'(i);
      lookup(1'b1, tag[i], 6'd53, 50 + i);
      wait_fetch(tag[i], 6'd53, way[i]);
      if (way[i] != 2'(i)) report_error($sformatf("miss %0d of set 53 took way %0d, the lowest free way was %0d", i, way[i], i));
      refill(6'd53, way[i], 50 + i, 80 + i);
    end
    lookup(1'b1, other_tag, 6'd52, 54);
    wait_fetch(other_tag, 6'd52, other_way);
    refill(6'd52, other_way, 54, 79);

    // four misses of set 60 take the bank's last fetch_ credits, which are then given back one by one
    @(posedge clk);
    fetch_manual = 1'b1;
    @(negedge clk);
    fetch_credit <= 1'b0;
    for (int i = 0; i < 4; i++) begin
      lookup(1'b0, 38'h960 + 38'(i), 6'd60, 0);
      wait_fetch(38'h960 + 38'(i), 6'd60, again);
    end

    round = 0;
    for (int first = 0; first < 3; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        uqid = 500 + 10 * round;
        snoop(1'b1, other_tag, 6'd52, uqid);
        expect_response(uqid, RSP_IHITSE);
        snoop(1'b1, tag[first], 6'd53, uqid + 1);
        snoop(1'b1, tag[second], 6'd53, uqid + 2);
        expect_response(uqid + 1, RSP_IHITSE);
        expect_response(uqid + 2, RSP_IHITSE);
        wait_cycles(8);
        if (take_fetch(other_tag, 6'd52, again)) report_error("refetch of set 52 sent without a fetch_ credit");

        fetch_edge.delete({other_tag, 6'd52, other_way});
        edge_snoop = cycle + 1;
        fork
          snoop(1'b0, 38'h9ff, 6'd52, uqid + 3);
          give_fetch_credit();
        join
        if (cycle != edge_snoop) report_error($sformatf("snoop of set 52 captured %0d edges after its credit, planned 0", cycle - edge_snoop));
        wait_fetch(other_tag, 6'd52, again);
        if (again != other_way) report_error($sformatf("refetch of set 52 on way %0d, the line was on way %0d", again, other_way));
        expect_response(uqid + 3, RSP_IHITI);
        if (!fetch_edge.exists({other_tag, 6'd52, other_way}) || !rsp_edge.exists(uqid + 3))
          report_error("no refetch of set 52 or no response of the snoop ahead of it to order");
        else if (fetch_edge[{other_tag, 6'd52, other_way}] - rsp_edge[uqid + 3] < 3)
          report_error($sformatf("refetch of set 52 launched %0d edges after the response of the snoop of set 52 ahead of it, at least 3 apart",
                                 fetch_edge[{other_tag, 6'd52, other_way}] - rsp_edge[uqid + 3]));

        // one credit each, so the lower way must leave first
        give_fetch_credit();
        wait_fetch(tag[first], 6'd53, again);
        if (again != way[first]) report_error($sformatf("refetch of set 53 on way %0d, the line was on way %0d", again, way[first]));
        give_fetch_credit();
        wait_fetch(tag[second], 6'd53, again);
        if (again != way[second]) report_error($sformatf("refetch of set 53 on way %0d, the line was on way %0d", again, way[second]));
        wait_cycles(10);
        if (fetch_seen.size() != 0) report_error($sformatf("%0d fetch_ beyond one for each recall of ways %0d and %0d", fetch_seen.size(), first, second));
        fetch_seen.delete();

        refill(6'd52, other_way, 54, 90 + round);
        refill(6'd53, way[first], 50 + first, 100 + round);
        refill(6'd53, way[second], 50 + second, 110 + round);
        round++;
      end
    end

    @(posedge clk);
    fetch_manual = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "holds";
    $display("test bank %s", test_name);
    wait_cycles(2);
    rst_n <= 1'b0;
    wait_cycles(10);
    rst_n <= 1'b1;
    wait_cycles(12);

    // the top's initial credits for fetch_ and rsp_
    fetch_owed += 4;
    rsp_owed += 4;
    wait_cycles(8);
    case (test_name)
      "holds": begin
        held_unbound();
        held_bound();
        held_recall();
        hold_full();
      end
      "refetch": refetch_starved();
      "order": for (int offset = 2; offset <= 5; offset++) held_order(offset);
      "marks": begin
        mark_behind();
        mark_kept();
      end
      "picker": recall_pairs();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (retry_seen.size() != 0) report_error($sformatf("%0d lookups refused", retry_seen.size()));
    if (rd_seen_slot.size() != 0) report_error($sformatf("%0d unexpected rd_", rd_seen_slot.size()));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(5000.0 * period_ns);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
