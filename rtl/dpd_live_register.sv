// Register with constant bits left out

module dpd_live_register #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] VARY = '1,
  parameter logic [WIDTH-1:0] ONES = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Build a flip-flop only where the bit can change, so that no register holds a constant
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (VARY[index]) begin : g_flop
      always_ff @(posedge clk) begin
        data_out[index] <= data_in[index];
      end
    end else begin : g_constant
      assign data_out[index] = ONES[index];
    end
  end

  // Check the constant bits that were left out
  always_comb begin
    assert ((data_in & ~VARY) == (ONES & ~VARY));
  end

endmodule
