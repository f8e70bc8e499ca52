module hsp_round_robin #(
  parameter int INDEX_BITS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [(1 << INDEX_BITS) - 1:0] request,
  input  logic                           advance,
  output logic                           found,
  output logic [INDEX_BITS - 1:0]        index
);

  localparam int WIDTH = 1 << INDEX_BITS;

  logic [INDEX_BITS - 1:0] last_q;
  logic [WIDTH - 1:0]      above;
  logic [INDEX_BITS:0]     position;

  for (genvar i = 0; i < WIDTH; i++) begin : g_above
    assign above[i] = i > last_q;
  end

  // requests above the last pick sit in the lower half, so they win
  hsp_first_set #(
    .INDEX_BITS (INDEX_BITS + 1)
  ) u_first (
    .request ({request, request & above}),
    .found   (found),
    .index   (position)
  );

  assign index = position[INDEX_BITS - 1:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_q <= '1;
    else if (advance)
      last_q <= index;
  end

endmodule
