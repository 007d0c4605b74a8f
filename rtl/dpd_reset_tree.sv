// Core reset distribution

module dpd_reset_tree #(
  parameter int COPIES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset_copy
);

  logic reset_port;

  // Port register, then one level of replicas of at most 24 loads each
  always_ff @(posedge clk) begin
    reset_port <= ~rst_n;
    reset_copy <= {COPIES{reset_port}};
  end

endmodule
