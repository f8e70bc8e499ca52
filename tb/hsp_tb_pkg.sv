package hsp_tb_pkg;

  // packet kinds and register numbers
  localparam logic [1:0] KIND_FETCH = 2'd0;
  localparam logic [1:0] KIND_STAGE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [7:0] REG_READ_LIMIT = 8'h00;
  localparam logic [7:0] REG_READ_OPCODE = 8'h01;
  localparam logic [7:0] REG_DRAIN_CYCLES = 8'h02;

  // snoop and response opcodes
  localparam logic [2:0] SNP_DATA = 3'd1;
  localparam logic [2:0] SNP_INV = 3'd2;
  localparam logic [2:0] SNP_CUR = 3'd3;
  localparam logic [3:0] RSP_IHITI = 4'h4;
  localparam logic [3:0] RSP_SHITSE = 4'h1;
  localparam logic [3:0] RSP_IHITSE = 4'h5;

  // case file records
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEGIN = 8'h01;
  localparam logic [7:0] OP_SCHED = 8'h02;
  localparam logic [7:0] OP_SNOOP = 8'h03;
  localparam logic [7:0] OP_DATA_PLAN = 8'h04;
  localparam logic [7:0] OP_LINE_READY = 8'h05;
  localparam logic [7:0] OP_REQ_CREDITS = 8'h06;
  localparam logic [7:0] OP_RSP_CREDITS = 8'h07;
  localparam logic [7:0] OP_EXP_SNOOP = 8'h10;
  localparam logic [7:0] OP_EXP_LINE = 8'h11;
  localparam logic [7:0] OP_EXP_READS = 8'h12;
  localparam logic [7:0] OP_EXP_NO_READ_BEFORE = 8'h13;
  localparam logic [7:0] OP_EXP_BEFORE = 8'h14;
  localparam logic [7:0] OP_CASE_END = 8'h1f;

  function automatic logic [1:0] fold2(input logic [45:0] bits);
    logic [1:0] result;
    result = 2'b00;
    for (int i = 0; i < 23; i++) result ^= bits[2*i +: 2];
    return result;
  endfunction

  // six-bit groups of A[51:8], the last one zero-extended
  function automatic logic [5:0] fold6(input logic [43:0] bits);
    logic [5:0] result;
    result = 6'b0;
    for (int i = 0; i < 7; i++) result ^= bits[6*i +: 6];
    result ^= {4'b0, bits[43:42]};
    return result;
  endfunction

  function automatic logic [1:0] line_bank(input logic [45:0] line);
    return fold2(line);
  endfunction

  function automatic logic [5:0] line_set(input logic [45:0] line);
    return fold6(line[45:2]);
  endfunction

  function automatic logic [37:0] line_tag(input logic [45:0] line);
    return line[45:8];
  endfunction

  function automatic logic [45:0] line_build(input logic [37:0] tag, input logic [5:0] set, input logic [1:0] bank);
    logic [45:0] line;
    line = {tag, 8'b0};
    line[7:2] = set ^ fold6({line[45:8], 6'b0});
    line[1:0] = bank ^ fold2({line[45:2], 2'b00});
    return line;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  // host memory contents for one version of a line
  function automatic logic [511:0] line_pattern(input logic [45:0] line, input int version);
    logic [511:0] data;
    logic [31:0] seed;
    seed = mix32(line[31:0] ^ mix32({18'b0, line[45:32]} ^ 32'h5bd1e995)) ^ mix32(version * 32'h9e3779b9 + 32'h1234567);
    for (int i = 0; i < 16; i++) data[32*i +: 32] = mix32(seed + i * 32'h85ebca6b);
    return data;
  endfunction

  function automatic logic [63:0] fetch_packet(input logic [6:0] slot, input logic [45:0] line);
    return {KIND_FETCH, 9'b0, slot, line};
  endfunction

  function automatic logic [63:0] stage_packet(input logic [45:0] line);
    return {KIND_STAGE, 16'b0, line};
  endfunction

  function automatic logic [63:0] config_packet(input logic [7:0] register, input logic [31:0] value);
    return {KIND_CONFIG, 6'b0, register, 16'b0, value};
  endfunction

  function automatic logic [63:0] snoop_word(input logic [2:0] opcode, input logic [45:0] line, input logic [11:0] uqid);
    return {3'b0, uqid, line, opcode};
  endfunction

endpackage
