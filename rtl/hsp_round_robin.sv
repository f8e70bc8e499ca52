module hsp_round_robin #(
  parameter int INDEX_BITS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [(1 << INDEX_BITS) - 1:0] request,
  input  logic                           advance,
  output logic                           found,
  output logic [INDEX_BITS - 1:0]        index,
  output logic [(1 << INDEX_BITS) - 1:0] select
);

  localparam int WIDTH = 1 << INDEX_BITS;

  // positions above the last pick, kept as a mask
  logic [WIDTH - 1:0]     above_q;
  logic [INDEX_BITS:0]    position;
  logic [2 * WIDTH - 1:0] first;
  logic [2 * WIDTH - 1:0] beyond;
  logic                   upper_found;

  // requests above the last pick sit in the lower half, so they win
  hsp_first_set #(
    .INDEX_BITS (INDEX_BITS + 1)
  ) u_first (
    .request ({request, request & above_q}),
    .found   (found),
    .index   (position),
    .first   (first),
    .beyond  (beyond)
  );

  assign index = position[INDEX_BITS - 1:0];
  assign select = first[WIDTH - 1:0] | first[2 * WIDTH - 1:WIDTH];
  assign upper_found = beyond[WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n)
      above_q <= '0;
    else if (advance)
      above_q <= upper_found ? beyond[WIDTH - 1:0] : beyond[2 * WIDTH - 1:WIDTH];
  end

endmodule
