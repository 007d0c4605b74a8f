// Sample valid, swap mark and set-loaded bits

module dpd_sample_tags (
  input  logic       clk,
  input  logic [1:0] reset,
  input  logic       valid,
  input  logic       mark,
  input  logic       loaded,
  output logic       layer1_weight_load,
  output logic       layer1_bias_load,
  output logic       layer1_activation_load,
  output logic       layer2_weight_load,
  output logic       layer2_bias_load,
  output logic       layer2_activation_load,
  output logic       output_weight_load,
  output logic       output_bias_load,
  output logic       swap_done,
  output logic [1:0] keep_copy,
  output logic       correction_enable,
  output logic       output_valid
);

  logic [14:2] valid_stage;
  logic [11:2] mark_stage;
  logic [12:2] loaded_stage;

  // Move the bits along with their samples
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      valid_stage <= '0;
      keep_copy <= '0;
      correction_enable <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[13:2], valid};
      keep_copy <= {2{valid_stage[11]}};
      correction_enable <= valid_stage[12] & loaded_stage[12];
    end
  end

  always_ff @(posedge clk) begin
    if (reset[1]) begin
      mark_stage <= '0;
      loaded_stage <= '0;
    end else begin
      mark_stage <= {mark_stage[10:2], mark};
      loaded_stage <= {loaded_stage[11:2], loaded};
    end
  end

  // Load each parameter register at the edge where the marked sample first meets it.
  // The enable is the mark one stage ahead, because the clock gate acts at the next edge.
  assign layer1_weight_load = mark;
  assign layer1_bias_load = mark_stage[2];
  assign layer1_activation_load = mark_stage[4];
  assign layer2_weight_load = mark_stage[5];
  assign layer2_bias_load = mark_stage[6];
  assign layer2_activation_load = mark_stage[8];
  assign output_weight_load = mark_stage[9];
  assign output_bias_load = mark_stage[10];
  assign swap_done = mark_stage[11];
  assign output_valid = valid_stage[14];

endmodule
