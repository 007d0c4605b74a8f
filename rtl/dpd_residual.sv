// Residual adder

module dpd_residual (
  input  logic        clk,
  input  logic [1:0]  keep_copy,
  input  logic [31:0] sample,
  input  logic        correction_enable,
  input  logic [9:0]  correction_i,
  input  logic [9:0]  correction_q,
  output logic [15:0] result_i,
  output logic [15:0] result_q,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  logic [15:0] held_i;
  logic [15:0] held_q;
  logic [16:0] sum_i;
  logic [16:0] sum_q;

  // Saturate a 17-bit sum to 16 bits
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{~value[16]}}};
    end
    return value[15:0];
  endfunction

  // Zero the samples that are not valid
  always_ff @(posedge clk) begin
    held_i <= keep_copy[0] ? sample[15:0] : 16'd0;
    held_q <= keep_copy[1] ? sample[31:16] : 16'd0;
  end

  // Add the scaled correction
  assign sum_i = {held_i[15], held_i} + (correction_enable ? {correction_i[9], correction_i, 6'd0} : 17'd0);
  assign sum_q = {held_q[15], held_q} + (correction_enable ? {correction_q[9], correction_q, 6'd0} : 17'd0);

  always_ff @(posedge clk) begin
    result_i <= saturate(sum_i);
    result_q <= saturate(sum_q);
    sample_i <= held_i;
    sample_q <= held_q;
  end

endmodule
