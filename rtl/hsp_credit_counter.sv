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

  // assertions are armed once rst_n has been seen low for the minimum reset length, because
  // every register may start at any value; both variables start at zero in simulation only
  logic [3:0] reset_low_cycles = 4'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      reset_low_cycles <= 4'd0;
    else if (reset_low_cycles != 4'd8)
      reset_low_cycles <= reset_low_cycles + 4'd1;
    if (reset_low_cycles == 4'd8)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n)
      assert (!take || available);
  end

endmodule
