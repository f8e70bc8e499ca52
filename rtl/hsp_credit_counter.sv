module hsp_credit_counter #(
  parameter int WIDTH = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic give,
  input  logic take,
  output logic available
);

  logic [WIDTH - 1:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= '0;
    else if (give && !take)
      count_q <= count_q + 1'b1;
    else if (take && !give)
      count_q <= count_q - 1'b1;
  end

  assign available = count_q != '0;

  always @(posedge clk) begin
    if (rst_n)
      assert (!take || available);
  end

endmodule
