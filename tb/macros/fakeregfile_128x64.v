module fakeregfile_128x64 (
  wclk,
  waddr_in,
  wdata_in,
  wen_in,
  wmask_in,
  rclk,
  raddr_in,
  ren_in,
  rdata_out
);

  input         wclk;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input         wen_in;
  input  [63:0] wmask_in;
  input         rclk;
  input  [6:0]  raddr_in;
  input         ren_in;
  output [63:0] rdata_out;

  reg [63:0] memory [0:127];
  reg [63:0] rdata_out;

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // the output holds while ren_in is low, and a read in the cycle of a write to its word returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
