// Activation shadow registers

module dpd_activation_shadow (
  input  logic        clk,
  input  logic [4:0]  reset,
  input  logic        write,
  input  logic [1:0]  select,
  input  logic [29:0] write_data,
  output logic [81:0] parameters
);

  // Slope code 4 with zero breakpoints and offsets is the identity
  localparam logic [2:0] IDENTITY_SLOPE = 3'd4;

  logic [9:0] break0;
  logic [9:0] break1;
  logic [9:0] break2;
  logic [2:0] slope0;
  logic [2:0] slope1;
  logic [2:0] slope2;
  logic [2:0] slope3;
  logic [9:0] offset0;
  logic [9:0] offset1;
  logic [9:0] offset2;
  logic [9:0] offset3;

  // Breakpoints
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      break0 <= '0;
      break1 <= '0;
    end else if (write && select == 2'd0) begin
      break0 <= write_data[9:0];
      break1 <= write_data[19:10];
    end
  end

  always_ff @(posedge clk) begin
    if (reset[1]) begin
      break2 <= '0;
    end else if (write && select == 2'd0) begin
      break2 <= write_data[29:20];
    end
  end

  // Slope codes
  always_ff @(posedge clk) begin
    if (reset[2]) begin
      slope0 <= IDENTITY_SLOPE;
      slope1 <= IDENTITY_SLOPE;
      slope2 <= IDENTITY_SLOPE;
      slope3 <= IDENTITY_SLOPE;
    end else if (write && select == 2'd1) begin
      slope0 <= write_data[2:0];
      slope1 <= write_data[6:4];
      slope2 <= write_data[10:8];
      slope3 <= write_data[14:12];
    end
  end

  // Offsets
  always_ff @(posedge clk) begin
    if (reset[3]) begin
      offset0 <= '0;
      offset1 <= '0;
    end else if (write && select == 2'd2) begin
      offset0 <= write_data[9:0];
      offset1 <= write_data[25:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset[4]) begin
      offset2 <= '0;
      offset3 <= '0;
    end else if (write && select == 2'd3) begin
      offset2 <= write_data[9:0];
      offset3 <= write_data[25:16];
    end
  end

  assign parameters = {offset3, offset2, offset1, offset0, slope3, slope2, slope1, slope0, break2, break1, break0};

endmodule
