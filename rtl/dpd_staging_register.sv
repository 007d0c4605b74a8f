// Gated staging register

module dpd_staging_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic [WIDTH-1:0] stored
);

  // One ICGx1 per eight flops keeps the gated clock within its slew limit without a buffer
  localparam int SLICE_WIDTH = 8;
  localparam int SLICES = (WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;

  logic load_copy;

  // Copy the load strobe next to its gates
  always_ff @(posedge clk) begin
    load_copy <= load;
  end

  for (genvar index = 0; index < SLICES; index++) begin : g_slice
    localparam int LOW = index * SLICE_WIDTH;
    localparam int HIGH = (LOW + SLICE_WIDTH < WIDTH) ? LOW + SLICE_WIDTH - 1 : WIDTH - 1;

    logic              slice_clk;
    logic [HIGH:LOW]   slice_data;

    dpd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load_copy),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= load_data[HIGH:LOW];
    end

    assign stored[HIGH:LOW] = slice_data;
  end

endmodule
