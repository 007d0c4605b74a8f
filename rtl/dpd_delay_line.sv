// Sample delay line

module dpd_delay_line #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stages [DEPTH];

  always_ff @(posedge clk) begin
    stages[0] <= data_in;
    for (int stage = 1; stage < DEPTH; stage++) begin
      stages[stage] <= stages[stage-1];
    end
  end

  assign data_out = stages[DEPTH-1];

endmodule
