module hsp_credit_return #(
  parameter int INITIAL = 4,
  parameter int WIDTH = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic freed,
  output logic credit
);

  logic [WIDTH - 1:0] pending_q;
  logic               send;

  // every entry is free after reset, so all its credits are pending
  assign send = enable && pending_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_q <= WIDTH'(INITIAL);
    else if (freed && !send)
      pending_q <= pending_q + 1'b1;
    else if (send && !freed)
      pending_q <= pending_q - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= send;
  end

endmodule
