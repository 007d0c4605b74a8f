// Hidden dense layer

module dpd_hidden_layer #(
  parameter int NEURONS = 4,
  parameter int INPUTS = 8,
  parameter int WEIGHT_STRIDE = 8,
  parameter int BIAS_BASE = 256,
  parameter int GROUP_WIDTH = 320,
  parameter int SHIFT = 8,
  parameter int COPIES = 4
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic                          weight_load,
  input  logic                          bias_load,
  input  logic                          activation_load,
  input  logic [GROUP_WIDTH-1:0]        stage_group,
  input  logic [81:0]                   stage_activation,
  input  logic [NEURONS*INPUTS*10-1:0]  operands,
  output logic [COPIES*NEURONS*10-1:0]  activations_out
);

  logic                  activation_clk;
  logic [29:0]           breakpoints;
  logic [39:0]           offsets;
  logic [27:0]           slope_select;
  logic [9:0]            results [NEURONS];
  logic [NEURONS*10-1:0] activations;
  logic [NEURONS*10-1:0] activation_copy [COPIES];

  // Neurons
  for (genvar neuron = 0; neuron < NEURONS; neuron++) begin : g_neuron
    logic [INPUTS*8-1:0] neuron_weights;

    for (genvar input_index = 0; input_index < INPUTS; input_index++) begin : g_weight
      assign neuron_weights[8*input_index +: 8] = stage_group[8*(WEIGHT_STRIDE*neuron+input_index) +: 8];
    end

    dpd_dense_neuron #(
      .INPUTS (INPUTS),
      .SHIFT  (SHIFT)
    ) u_neuron (
      .clk           (clk),
      .test_enable   (test_enable),
      .weight_load   (weight_load),
      .bias_load     (bias_load),
      .stage_weights (neuron_weights),
      .stage_bias    (stage_group[BIAS_BASE+16*neuron +: 16]),
      .operands      (operands[INPUTS*10*neuron +: INPUTS*10]),
      .result        (results[neuron])
    );
  end

  // Activation parameters
  dpd_clock_gate u_activation_gate (
    .clk         (clk),
    .enable      (activation_load),
    .test_enable (test_enable),
    .gated_clk   (activation_clk)
  );

  // Keep each slope code decoded, one bit for each code from 1 to 7, so that the activation
  // selects its shift without decoding it
  always_ff @(posedge activation_clk) begin
    breakpoints <= stage_activation[29:0];
    offsets <= stage_activation[81:42];
    for (int index = 0; index < 4; index++) begin
      for (int code = 1; code < 8; code++) begin
        slope_select[7*index+code-1] <= stage_activation[30+3*index +: 3] == 3'(code);
      end
    end
  end

  // Activations
  for (genvar neuron = 0; neuron < NEURONS; neuron++) begin : g_activation
    dpd_activation u_activation (
      .value        (results[neuron]),
      .breakpoints  (breakpoints),
      .slope_select (slope_select),
      .offsets      (offsets),
      .activation   (activations[10*neuron +: 10])
    );
  end

  // Register one copy for each neuron of the next layer
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      activation_copy[copy] <= activations;
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_output
    assign activations_out[NEURONS*10*copy +: NEURONS*10] = activation_copy[copy];
  end

endmodule
