module akola_hsp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  output logic         d2h_req_valid,
  output logic [63:0]  d2h_req_data,
  input  logic         d2h_req_credit,
  input  logic         h2d_data_valid,
  input  logic [31:0]  h2d_data_hdr,
  input  logic [511:0] h2d_data_line,
  output logic         h2d_data_credit,
  input  logic         h2d_snp_valid,
  input  logic [63:0]  h2d_snp_data,
  output logic         h2d_snp_credit,
  output logic         d2h_rsp_valid,
  output logic [15:0]  d2h_rsp_data,
  input  logic         d2h_rsp_credit,

  input  logic         sched_valid,
  output logic         sched_ready,
  input  logic [63:0]  sched_data,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic [6:0]   line_slot,
  output logic         line_poison
);

  // reset pipeline
  // each slice has its own reset registers, so that no reset net crosses the die in one cycle. The
  // east pair is in the release scheduler and samples rst_n at the port like the first register
  // here, and the spine's second register is in the crossbar.
  logic reset_first_q;
  logic reset_second_q;
  logic bank_first_q;
  logic bank_second_q;
  logic bank_reset_n;
  logic east_reset_n;
  logic east_enable;
  logic block_ready;
  logic block_ready_next;

  always_ff @(posedge clk) begin
    reset_first_q <= rst_n;
    reset_second_q <= reset_first_q;
    bank_first_q <= reset_second_q;
    bank_second_q <= bank_first_q;
  end

  // bank_first_q and bank_second_q follow the banks' own reset registers
  assign block_ready = reset_first_q & reset_second_q & bank_first_q & bank_second_q;
  assign block_ready_next = reset_first_q & reset_second_q & bank_first_q;

  // scan chains are stitched in the flow
  assign scan_out[19:16] = 4'b0;

  // west port to read tracker
  logic         request_valid;
  logic [4:0]   request_opcode;
  logic [45:0]  request_address;
  logic [7:0]   request_cqid;
  logic         request_credit;
  logic         data_valid;
  logic [7:0]   data_cqid;
  logic [15:0]  data_high;
  logic [15:0]  data_low;
  logic         data_poison;
  logic [511:0] data_line_n;

  // west side of the spine
  logic          snoop_valid;
  logic [1:0]    snoop_bank;
  logic          snoop_inval;
  logic [37:0]   snoop_tag;
  logic [5:0]    snoop_set;
  logic [11:0]   snoop_uqid;
  logic [3:0]    snoop_credit;
  logic [3:0]    response_valid;
  logic [3:0][3:0]  response_opcode;
  logic [3:0][11:0] response_uqid;
  logic [3:0]    response_credit;
  logic [3:0]    announce_veto;
  logic          mark_valid;
  logic [1:0]    mark_bank;
  logic [5:0]    mark_set;
  logic [1:0]    mark_way;
  logic          fill_valid;
  logic [1:0]    fill_bank;
  logic [5:0]    fill_set;
  logic [1:0]    fill_way;
  logic          fill_poison;
  logic [511:0]  fill_line;
  logic [3:0]    fetch_valid;
  logic [3:0][37:0] fetch_tag;
  logic [3:0][5:0]  fetch_set;
  logic [3:0][1:0]  fetch_way;
  logic [3:0]    fetch_credit;

  // east side of the spine
  logic          lookup_valid;
  logic [1:0]    lookup_bank;
  logic          lookup_fetch;
  logic [37:0]   lookup_tag;
  logic [5:0]    lookup_set;
  logic [6:0]    lookup_slot;
  logic [3:0]    lookup_credit;
  logic [3:0][7:0]  retry_high;
  logic [3:0][15:0] retry_low;
  logic [3:0][7:0]  ready_high;
  logic [3:0][15:0] ready_low;
  logic [3:0][5:0] ready_set;
  logic [3:0][1:0] ready_way;
  logic [3:0]    announce_east_veto;
  logic          grant_valid;
  logic [1:0]    grant_bank;
  logic [5:0]    grant_set;
  logic [1:0]    grant_way;
  logic [6:0]    grant_slot;
  logic          release_valid;
  logic          release_cancel;
  logic          release_poison;
  logic [6:0]    release_slot;
  logic [511:0]  release_line_n;
  logic          line_taken;

  // configuration
  logic          config_valid;
  logic [7:0]    config_register;
  logic [31:0]   config_value;
  logic          config_west_valid;
  logic [7:0]    config_west_register;
  logic [31:0]   config_west_value;
  logic [8:0]    read_limit;
  logic [4:0]    read_opcode;
  logic [15:0]   drain_cycles;

  // bank pins
  logic [3:0]       bank_look_valid;
  logic             bank_look_fetch;
  logic [37:0]      bank_look_tag;
  logic [5:0]       bank_look_set;
  logic [6:0]       bank_look_slot;
  logic [3:0]       bank_snp_valid;
  logic             bank_snp_inval;
  logic [37:0]      bank_snp_tag;
  logic [5:0]       bank_snp_set;
  logic [11:0]      bank_snp_uqid;
  logic [3:0]       bank_arrive_valid;
  logic [5:0]       bank_arrive_set;
  logic [1:0]       bank_arrive_way;
  logic [3:0]       bank_fill_valid;
  logic [5:0]       bank_fill_set;
  logic [1:0]       bank_fill_way;
  logic             bank_fill_poison;
  logic [511:0]     bank_fill_line;
  logic [3:0]       bank_rel_valid;
  logic [5:0]       bank_rel_set;
  logic [1:0]       bank_rel_way;
  logic [6:0]       bank_rel_slot;
  logic [3:0]       bank_fetch_credit;
  logic [3:0]       bank_rsp_credit;
  logic [3:0]       bank_fetch_valid;
  logic [3:0][37:0] bank_fetch_tag;
  logic [3:0][5:0]  bank_fetch_set;
  logic [3:0][1:0]  bank_fetch_way;
  logic [3:0]       bank_retry_valid;
  logic [3:0][6:0]  bank_retry_slot;
  logic [3:0]       bank_rsp_valid;
  logic [3:0][3:0]  bank_rsp_opcode;
  logic [3:0][11:0] bank_rsp_uqid;
  logic [3:0]       bank_ready_valid;
  logic [3:0][6:0]  bank_ready_slot;
  logic [3:0][5:0]  bank_ready_set;
  logic [3:0][1:0]  bank_ready_way;
  logic [3:0]       bank_rd_valid;
  logic [3:0]       bank_rd_cancel;
  logic [3:0]       bank_rd_poison;
  logic [3:0][6:0]  bank_rd_slot;
  logic [3:0][511:0] bank_rd_line;
  logic [3:0]       bank_look_credit;
  logic [3:0]       bank_snp_credit;

  hsp_west_port u_west_port (
    .clk              (clk),
    .rst_n            (reset_second_q),
    .port_enable      (reset_first_q),
    .block_ready      (block_ready),
    .block_ready_next (block_ready_next),
    .scan_en          (scan_en),
    .d2h_req_valid    (d2h_req_valid),
    .d2h_req_data     (d2h_req_data),
    .d2h_req_credit   (d2h_req_credit),
    .h2d_data_valid   (h2d_data_valid),
    .h2d_data_hdr     (h2d_data_hdr),
    .h2d_data_line    (h2d_data_line),
    .h2d_data_credit  (h2d_data_credit),
    .h2d_snp_valid    (h2d_snp_valid),
    .h2d_snp_data     (h2d_snp_data),
    .h2d_snp_credit   (h2d_snp_credit),
    .d2h_rsp_valid    (d2h_rsp_valid),
    .d2h_rsp_data     (d2h_rsp_data),
    .d2h_rsp_credit   (d2h_rsp_credit),
    .request_valid    (request_valid),
    .request_opcode   (request_opcode),
    .request_address  (request_address),
    .request_cqid     (request_cqid),
    .request_credit   (request_credit),
    .data_valid       (data_valid),
    .data_cqid        (data_cqid),
    .data_high        (data_high),
    .data_low         (data_low),
    .data_poison      (data_poison),
    .data_line_n      (data_line_n),
    .snoop_valid      (snoop_valid),
    .snoop_bank       (snoop_bank),
    .snoop_inval      (snoop_inval),
    .snoop_tag        (snoop_tag),
    .snoop_set        (snoop_set),
    .snoop_uqid       (snoop_uqid),
    .snoop_credit     (snoop_credit),
    .response_valid   (response_valid),
    .response_opcode  (response_opcode),
    .response_uqid    (response_uqid),
    .response_credit  (response_credit)
  );

  hsp_read_tracker u_read_tracker (
    .clk              (clk),
    .rst_n            (reset_second_q),
    .block_ready_next (block_ready_next),
    .scan_en          (scan_en),
    .read_limit       (read_limit),
    .read_opcode      (read_opcode),
    .drain_cycles     (drain_cycles),
    .fetch_valid      (fetch_valid),
    .fetch_tag        (fetch_tag),
    .fetch_set        (fetch_set),
    .fetch_way        (fetch_way),
    .fetch_credit     (fetch_credit),
    .request_credit   (request_credit),
    .request_valid    (request_valid),
    .request_opcode   (request_opcode),
    .request_address  (request_address),
    .request_cqid     (request_cqid),
    .data_valid       (data_valid),
    .data_cqid        (data_cqid),
    .data_high        (data_high),
    .data_low         (data_low),
    .data_poison      (data_poison),
    .data_line_n      (data_line_n),
    .announce_veto    (announce_veto),
    .mark_valid       (mark_valid),
    .mark_bank        (mark_bank),
    .mark_set         (mark_set),
    .mark_way         (mark_way),
    .fill_valid       (fill_valid),
    .fill_bank        (fill_bank),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_poison      (fill_poison),
    .fill_line        (fill_line)
  );

  hsp_config u_config (
    .clk            (clk),
    .rst_n          (reset_second_q),
    .write_valid    (config_west_valid),
    .write_register (config_west_register),
    .write_value    (config_west_value),
    .read_limit     (read_limit),
    .read_opcode    (read_opcode),
    .drain_cycles   (drain_cycles)
  );

  hsp_release_scheduler u_release_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .east_reset_n     (east_reset_n),
    .east_enable      (east_enable),
    .scan_en          (scan_en),
    .sched_valid      (sched_valid),
    .sched_ready      (sched_ready),
    .sched_data       (sched_data),
    .config_valid     (config_valid),
    .config_register  (config_register),
    .config_value     (config_value),
    .lookup_valid     (lookup_valid),
    .lookup_bank      (lookup_bank),
    .lookup_fetch     (lookup_fetch),
    .lookup_tag       (lookup_tag),
    .lookup_set       (lookup_set),
    .lookup_slot      (lookup_slot),
    .lookup_credit    (lookup_credit),
    .retry_high       (retry_high),
    .retry_low        (retry_low),
    .ready_high       (ready_high),
    .ready_low        (ready_low),
    .ready_set        (ready_set),
    .ready_way        (ready_way),
    .announce_veto    (announce_east_veto),
    .line_taken       (line_taken),
    .line_cancelled   (release_valid & release_cancel),
    .grant_valid      (grant_valid),
    .grant_bank       (grant_bank),
    .grant_set        (grant_set),
    .grant_way        (grant_way),
    .grant_slot       (grant_slot)
  );

  hsp_line_out u_line_out (
    .clk         (clk),
    .rst_n       (east_reset_n),
    .port_enable (east_enable),
    .scan_en     (scan_en),
    .in_valid    (release_valid & !release_cancel),
    .in_slot     (release_slot),
    .in_poison   (release_poison),
    .in_line_n   (release_line_n),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_data   (line_data),
    .line_slot   (line_slot),
    .line_poison (line_poison),
    .taken       (line_taken)
  );

  hsp_crossbar u_crossbar (
    .clk                 (clk),
    .reset_first         (reset_first_q),
    .bank_reset_n        (bank_reset_n),
    .scan_en             (scan_en),
    .snoop_valid         (snoop_valid),
    .snoop_bank          (snoop_bank),
    .snoop_inval         (snoop_inval),
    .snoop_tag           (snoop_tag),
    .snoop_set           (snoop_set),
    .snoop_uqid          (snoop_uqid),
    .mark_valid          (mark_valid),
    .mark_bank           (mark_bank),
    .mark_set            (mark_set),
    .mark_way            (mark_way),
    .fill_valid          (fill_valid),
    .fill_bank           (fill_bank),
    .fill_set            (fill_set),
    .fill_way            (fill_way),
    .fill_poison         (fill_poison),
    .fill_line           (fill_line),
    .announce_veto       (announce_veto),
    .config_valid        (config_valid),
    .config_register     (config_register),
    .config_value        (config_value),
    .config_west_valid   (config_west_valid),
    .config_west_register (config_west_register),
    .config_west_value   (config_west_value),
    .fetch_credit        (fetch_credit),
    .response_credit     (response_credit),
    .fetch_valid         (fetch_valid),
    .fetch_tag           (fetch_tag),
    .fetch_set           (fetch_set),
    .fetch_way           (fetch_way),
    .response_valid      (response_valid),
    .response_opcode     (response_opcode),
    .response_uqid       (response_uqid),
    .snoop_credit        (snoop_credit),
    .lookup_valid        (lookup_valid),
    .lookup_bank         (lookup_bank),
    .lookup_fetch        (lookup_fetch),
    .lookup_tag          (lookup_tag),
    .lookup_set          (lookup_set),
    .lookup_slot         (lookup_slot),
    .grant_valid         (grant_valid),
    .grant_bank          (grant_bank),
    .grant_set           (grant_set),
    .grant_way           (grant_way),
    .grant_slot          (grant_slot),
    .lookup_credit       (lookup_credit),
    .retry_high          (retry_high),
    .retry_low           (retry_low),
    .ready_high          (ready_high),
    .ready_low           (ready_low),
    .ready_set           (ready_set),
    .ready_way           (ready_way),
    .announce_east_veto  (announce_east_veto),
    .line_valid          (release_valid),
    .line_cancel         (release_cancel),
    .line_poison         (release_poison),
    .line_slot           (release_slot),
    .line_data_n         (release_line_n),
    .bank_look_valid     (bank_look_valid),
    .bank_look_fetch     (bank_look_fetch),
    .bank_look_tag       (bank_look_tag),
    .bank_look_set       (bank_look_set),
    .bank_look_slot      (bank_look_slot),
    .bank_snp_valid      (bank_snp_valid),
    .bank_snp_inval      (bank_snp_inval),
    .bank_snp_tag        (bank_snp_tag),
    .bank_snp_set        (bank_snp_set),
    .bank_snp_uqid       (bank_snp_uqid),
    .bank_arrive_valid   (bank_arrive_valid),
    .bank_arrive_set     (bank_arrive_set),
    .bank_arrive_way     (bank_arrive_way),
    .bank_fill_valid     (bank_fill_valid),
    .bank_fill_set       (bank_fill_set),
    .bank_fill_way       (bank_fill_way),
    .bank_fill_poison    (bank_fill_poison),
    .bank_fill_line      (bank_fill_line),
    .bank_rel_valid      (bank_rel_valid),
    .bank_rel_set        (bank_rel_set),
    .bank_rel_way        (bank_rel_way),
    .bank_rel_slot       (bank_rel_slot),
    .bank_fetch_credit   (bank_fetch_credit),
    .bank_rsp_credit     (bank_rsp_credit),
    .bank_fetch_valid    (bank_fetch_valid),
    .bank_fetch_tag      (bank_fetch_tag),
    .bank_fetch_set      (bank_fetch_set),
    .bank_fetch_way      (bank_fetch_way),
    .bank_retry_valid    (bank_retry_valid),
    .bank_retry_slot     (bank_retry_slot),
    .bank_rsp_valid      (bank_rsp_valid),
    .bank_rsp_opcode     (bank_rsp_opcode),
    .bank_rsp_uqid       (bank_rsp_uqid),
    .bank_ready_valid    (bank_ready_valid),
    .bank_ready_slot     (bank_ready_slot),
    .bank_ready_set      (bank_ready_set),
    .bank_ready_way      (bank_ready_way),
    .bank_rd_valid       (bank_rd_valid),
    .bank_rd_cancel      (bank_rd_cancel),
    .bank_rd_poison      (bank_rd_poison),
    .bank_rd_slot        (bank_rd_slot),
    .bank_rd_line        (bank_rd_line),
    .bank_look_credit    (bank_look_credit),
    .bank_snp_credit     (bank_snp_credit)
  );

  // banks
  hsp_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .look_valid   (bank_look_valid[0]),
    .look_fetch   (bank_look_fetch),
    .look_tag     (bank_look_tag),
    .look_set     (bank_look_set),
    .look_slot    (bank_look_slot),
    .snp_valid    (bank_snp_valid[0]),
    .snp_inval    (bank_snp_inval),
    .snp_tag      (bank_snp_tag),
    .snp_set      (bank_snp_set),
    .snp_uqid     (bank_snp_uqid),
    .arrive_valid (bank_arrive_valid[0]),
    .arrive_set   (bank_arrive_set),
    .arrive_way   (bank_arrive_way),
    .fill_valid   (bank_fill_valid[0]),
    .fill_set     (bank_fill_set),
    .fill_way     (bank_fill_way),
    .fill_poison  (bank_fill_poison),
    .fill_line    (bank_fill_line),
    .rel_valid    (bank_rel_valid[0]),
    .rel_set      (bank_rel_set),
    .rel_way      (bank_rel_way),
    .rel_slot     (bank_rel_slot),
    .fetch_credit (bank_fetch_credit[0]),
    .rsp_credit   (bank_rsp_credit[0]),
    .fetch_valid  (bank_fetch_valid[0]),
    .fetch_tag    (bank_fetch_tag[0]),
    .fetch_set    (bank_fetch_set[0]),
    .fetch_way    (bank_fetch_way[0]),
    .retry_valid  (bank_retry_valid[0]),
    .retry_slot   (bank_retry_slot[0]),
    .rsp_valid    (bank_rsp_valid[0]),
    .rsp_opcode   (bank_rsp_opcode[0]),
    .rsp_uqid     (bank_rsp_uqid[0]),
    .ready_valid  (bank_ready_valid[0]),
    .ready_slot   (bank_ready_slot[0]),
    .ready_set    (bank_ready_set[0]),
    .ready_way    (bank_ready_way[0]),
    .rd_valid     (bank_rd_valid[0]),
    .rd_cancel    (bank_rd_cancel[0]),
    .rd_poison    (bank_rd_poison[0]),
    .rd_slot      (bank_rd_slot[0]),
    .rd_line      (bank_rd_line[0]),
    .look_credit  (bank_look_credit[0]),
    .snp_credit   (bank_snp_credit[0])
  );

  hsp_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .look_valid   (bank_look_valid[1]),
    .look_fetch   (bank_look_fetch),
    .look_tag     (bank_look_tag),
    .look_set     (bank_look_set),
    .look_slot    (bank_look_slot),
    .snp_valid    (bank_snp_valid[1]),
    .snp_inval    (bank_snp_inval),
    .snp_tag      (bank_snp_tag),
    .snp_set      (bank_snp_set),
    .snp_uqid     (bank_snp_uqid),
    .arrive_valid (bank_arrive_valid[1]),
    .arrive_set   (bank_arrive_set),
    .arrive_way   (bank_arrive_way),
    .fill_valid   (bank_fill_valid[1]),
    .fill_set     (bank_fill_set),
    .fill_way     (bank_fill_way),
    .fill_poison  (bank_fill_poison),
    .fill_line    (bank_fill_line),
    .rel_valid    (bank_rel_valid[1]),
    .rel_set      (bank_rel_set),
    .rel_way      (bank_rel_way),
    .rel_slot     (bank_rel_slot),
    .fetch_credit (bank_fetch_credit[1]),
    .rsp_credit   (bank_rsp_credit[1]),
    .fetch_valid  (bank_fetch_valid[1]),
    .fetch_tag    (bank_fetch_tag[1]),
    .fetch_set    (bank_fetch_set[1]),
    .fetch_way    (bank_fetch_way[1]),
    .retry_valid  (bank_retry_valid[1]),
    .retry_slot   (bank_retry_slot[1]),
    .rsp_valid    (bank_rsp_valid[1]),
    .rsp_opcode   (bank_rsp_opcode[1]),
    .rsp_uqid     (bank_rsp_uqid[1]),
    .ready_valid  (bank_ready_valid[1]),
    .ready_slot   (bank_ready_slot[1]),
    .ready_set    (bank_ready_set[1]),
    .ready_way    (bank_ready_way[1]),
    .rd_valid     (bank_rd_valid[1]),
    .rd_cancel    (bank_rd_cancel[1]),
    .rd_poison    (bank_rd_poison[1]),
    .rd_slot      (bank_rd_slot[1]),
    .rd_line      (bank_rd_line[1]),
    .look_credit  (bank_look_credit[1]),
    .snp_credit   (bank_snp_credit[1])
  );

  hsp_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .look_valid   (bank_look_valid[2]),
    .look_fetch   (bank_look_fetch),
    .look_tag     (bank_look_tag),
    .look_set     (bank_look_set),
    .look_slot    (bank_look_slot),
    .snp_valid    (bank_snp_valid[2]),
    .snp_inval    (bank_snp_inval),
    .snp_tag      (bank_snp_tag),
    .snp_set      (bank_snp_set),
    .snp_uqid     (bank_snp_uqid),
    .arrive_valid (bank_arrive_valid[2]),
    .arrive_set   (bank_arrive_set),
    .arrive_way   (bank_arrive_way),
    .fill_valid   (bank_fill_valid[2]),
    .fill_set     (bank_fill_set),
    .fill_way     (bank_fill_way),
    .fill_poison  (bank_fill_poison),
    .fill_line    (bank_fill_line),
    .rel_valid    (bank_rel_valid[2]),
    .rel_set      (bank_rel_set),
    .rel_way      (bank_rel_way),
    .rel_slot     (bank_rel_slot),
    .fetch_credit (bank_fetch_credit[2]),
    .rsp_credit   (bank_rsp_credit[2]),
    .fetch_valid  (bank_fetch_valid[2]),
    .fetch_tag    (bank_fetch_tag[2]),
    .fetch_set    (bank_fetch_set[2]),
    .fetch_way    (bank_fetch_way[2]),
    .retry_valid  (bank_retry_valid[2]),
    .retry_slot   (bank_retry_slot[2]),
    .rsp_valid    (bank_rsp_valid[2]),
    .rsp_opcode   (bank_rsp_opcode[2]),
    .rsp_uqid     (bank_rsp_uqid[2]),
    .ready_valid  (bank_ready_valid[2]),
    .ready_slot   (bank_ready_slot[2]),
    .ready_set    (bank_ready_set[2]),
    .ready_way    (bank_ready_way[2]),
    .rd_valid     (bank_rd_valid[2]),
    .rd_cancel    (bank_rd_cancel[2]),
    .rd_poison    (bank_rd_poison[2]),
    .rd_slot      (bank_rd_slot[2]),
    .rd_line      (bank_rd_line[2]),
    .look_credit  (bank_look_credit[2]),
    .snp_credit   (bank_snp_credit[2])
  );

  hsp_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .look_valid   (bank_look_valid[3]),
    .look_fetch   (bank_look_fetch),
    .look_tag     (bank_look_tag),
    .look_set     (bank_look_set),
    .look_slot    (bank_look_slot),
    .snp_valid    (bank_snp_valid[3]),
    .snp_inval    (bank_snp_inval),
    .snp_tag      (bank_snp_tag),
    .snp_set      (bank_snp_set),
    .snp_uqid     (bank_snp_uqid),
    .arrive_valid (bank_arrive_valid[3]),
    .arrive_set   (bank_arrive_set),
    .arrive_way   (bank_arrive_way),
    .fill_valid   (bank_fill_valid[3]),
    .fill_set     (bank_fill_set),
    .fill_way     (bank_fill_way),
    .fill_poison  (bank_fill_poison),
    .fill_line    (bank_fill_line),
    .rel_valid    (bank_rel_valid[3]),
    .rel_set      (bank_rel_set),
    .rel_way      (bank_rel_way),
    .rel_slot     (bank_rel_slot),
    .fetch_credit (bank_fetch_credit[3]),
    .rsp_credit   (bank_rsp_credit[3]),
    .fetch_valid  (bank_fetch_valid[3]),
    .fetch_tag    (bank_fetch_tag[3]),
    .fetch_set    (bank_fetch_set[3]),
    .fetch_way    (bank_fetch_way[3]),
    .retry_valid  (bank_retry_valid[3]),
    .retry_slot   (bank_retry_slot[3]),
    .rsp_valid    (bank_rsp_valid[3]),
    .rsp_opcode   (bank_rsp_opcode[3]),
    .rsp_uqid     (bank_rsp_uqid[3]),
    .ready_valid  (bank_ready_valid[3]),
    .ready_slot   (bank_ready_slot[3]),
    .ready_set    (bank_ready_set[3]),
    .ready_way    (bank_ready_way[3]),
    .rd_valid     (bank_rd_valid[3]),
    .rd_cancel    (bank_rd_cancel[3]),
    .rd_poison    (bank_rd_poison[3]),
    .rd_slot      (bank_rd_slot[3]),
    .rd_line      (bank_rd_line[3]),
    .look_credit  (bank_look_credit[3]),
    .snp_credit   (bank_snp_credit[3])
  );

endmodule
