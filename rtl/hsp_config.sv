module hsp_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [7:0]  write_register,
  input  logic [31:0] write_value,
  output logic [8:0]  read_limit,
  output logic [4:0]  read_opcode,
  output logic [15:0] drain_cycles
);

  localparam logic [7:0] READ_LIMIT = 8'h00;
  localparam logic [7:0] READ_OPCODE = 8'h01;
  localparam logic [7:0] DRAIN_CYCLES = 8'h02;

  // read limit held to 1..256
  logic [8:0] limit_value;

  assign limit_value = write_value == 32'd0 ? 9'd1 : write_value > 32'd256 ? 9'd256 : write_value[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_limit <= 9'd256;
      read_opcode <= 5'h03;
      drain_cycles <= 16'd256;
    end else if (write_valid) begin
      if (write_register == READ_LIMIT)
        read_limit <= limit_value;
      if (write_register == READ_OPCODE)
        read_opcode <= write_value[4:0];
      if (write_register == DRAIN_CYCLES)
        drain_cycles <= write_value[15:0];
    end
  end

endmodule
