// Output stage and capture tap

module dpd_output_stage (
  input  logic        clk,
  input  logic [4:0]  reset,
  input  logic        dac_blank,
  input  logic        valid,
  input  logic [15:0] result_i,
  input  logic [15:0] result_q,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic        dac_valid,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic        tap_valid,
  output logic [15:0] tap_in_i,
  output logic [15:0] tap_in_q,
  output logic [15:0] tap_out_i,
  output logic [15:0] tap_out_q
);

  logic [1:0]  blank_copy;
  logic        blanked;
  logic        guard;
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic [63:0] next_tap;
  logic [63:0] tap_data;

  // Blank port registers, one for each output word
  always_ff @(posedge clk) begin
    blank_copy <= {2{dac_blank}};
  end

  // DAC port registers
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      dac_valid <= 1'b0;
      dac_i <= '0;
    end else begin
      dac_valid <= valid;
      dac_i <= (blank_copy[0] | blanked) ? 16'd0 : result_i;
    end
  end

  always_ff @(posedge clk) begin
    if (reset[1]) begin
      dac_q <= '0;
      tap_data[3:0] <= '0;
    end else begin
      dac_q <= (blank_copy[1] | blanked) ? 16'd0 : result_q;
      tap_data[3:0] <= next_tap[3:0];
    end
  end

  // Blank history for the release guard and the tap
  always_ff @(posedge clk) begin
    blanked <= blank_copy[0];
    guard <= blanked;
    held_i <= sample_i;
    held_q <= sample_q;
  end

  // Tap registers, one cycle after the DAC port. The reset copies are shared out so that none
  // of them drives more than 20 loads.
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= dac_valid & ~blanked & ~guard;
    end
  end

  assign next_tap = {dac_q, dac_i, held_q, held_i};

  always_ff @(posedge clk) begin
    if (reset[2]) begin
      tap_data[23:4] <= '0;
    end else begin
      tap_data[23:4] <= next_tap[23:4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset[3]) begin
      tap_data[43:24] <= '0;
    end else begin
      tap_data[43:24] <= next_tap[43:24];
    end
  end

  always_ff @(posedge clk) begin
    if (reset[4]) begin
      tap_data[63:44] <= '0;
    end else begin
      tap_data[63:44] <= next_tap[63:44];
    end
  end

  assign {tap_out_q, tap_out_i, tap_in_q, tap_in_i} = tap_data;

endmodule
