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
  logic [WIDTH - 1:0] count_given;

  // take arrives late, so it only picks between two sums
  assign count_given = count_q + give;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= '0;
    else if (take)
      count_q <= count_given - 1'b1;
    else
      count_q <= count_given;
  end

  assign available = count_q != '0;

  always @(posedge clk) begin
    if (rst_n)
      assert (!take || available);
  end

endmodule
