module hsp_line_hash (
  input  logic [45:0] address,
  output logic [1:0]  bank,
  output logic [5:0]  set,
  output logic [37:0] tag
);

  // address holds A[51:6], so A[n] is address[n - 6]
  logic [22:0] bank_low;
  logic [22:0] bank_high;

  for (genvar group = 0; group < 23; group++) begin : g_bank_group
    assign bank_low[group] = address[2 * group];
    assign bank_high[group] = address[2 * group + 1];
  end

  assign bank = {^bank_high, ^bank_low};

  // six-bit groups of A[49:8], and A[51:50] into the two low bits
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_set_bit
    logic [7:0] terms;
    for (genvar group = 0; group < 7; group++) begin : g_group
      assign terms[group] = address[2 + 6 * group + bit_index];
    end
    if (bit_index < 2) begin : g_top
      assign terms[7] = address[44 + bit_index];
    end else begin : g_none
      assign terms[7] = 1'b0;
    end
    assign set[bit_index] = ^terms;
  end

  assign tag = address[45:8];

endmodule
