// Coromandel-DPD predistortion actuator

module dpd #(
  parameter int H = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cfr_valid,
  input  logic [15:0] cfr_i,
  input  logic [15:0] cfr_q,
  output logic        dac_valid,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  input  logic        dac_blank,
  output logic        tap_valid,
  output logic [15:0] tap_in_i,
  output logic [15:0] tap_in_q,
  output logic [15:0] tap_out_i,
  output logic [15:0] tap_out_q,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset replicas of each unit
  localparam int INPUT_RESET_COPIES = 3;
  localparam int TAG_RESET_COPIES = 2;
  localparam int OUTPUT_RESET_COPIES = 5;
  localparam int CONTROL_RESET_COPIES = 13;
  localparam int TAG_RESET_BASE = INPUT_RESET_COPIES;
  localparam int OUTPUT_RESET_BASE = TAG_RESET_BASE + TAG_RESET_COPIES;
  localparam int CONTROL_RESET_BASE = OUTPUT_RESET_BASE + OUTPUT_RESET_COPIES;
  localparam int RESET_COPIES = CONTROL_RESET_BASE + CONTROL_RESET_COPIES;

  logic [RESET_COPIES-1:0] core_reset;
  logic                    swap_armed;
  logic [31:0]             swap_target;
  logic [319:0]            stage_l1;
  logic [191:0]            stage_l2;
  logic [95:0]             stage_l3;
  logic [81:0]             stage_act1;
  logic [81:0]             stage_act2;
  logic [31:0]             sample_index;
  logic                    swap_done;
  logic [31:0]             input_sample;
  logic [31:0]             delayed_sample;
  logic                    input_valid;
  logic                    input_mark;
  logic                    input_loaded;
  logic [H*80-1:0]         layer1_operands;
  logic [H*H*10-1:0]       layer2_operands;
  logic [2*H*10-1:0]       output_operands;
  logic                    layer1_weight_load;
  logic                    layer1_bias_load;
  logic                    layer1_activation_load;
  logic                    layer2_weight_load;
  logic                    layer2_bias_load;
  logic                    layer2_activation_load;
  logic                    output_weight_load;
  logic                    output_bias_load;
  logic [1:0]              keep_copy;
  logic                    correction_enable;
  logic                    output_valid;
  logic [9:0]              correction [2];
  logic [15:0]             result_i;
  logic [15:0]             result_q;
  logic [15:0]             residual_sample_i;
  logic [15:0]             residual_sample_q;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  dpd_reset_tree #(
    .COPIES (RESET_COPIES)
  ) u_reset_tree (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .reset_copy (core_reset)
  );

  // Stages 0 to 2
  dpd_input_stage #(
    .NEURONS (H)
  ) u_input_stage (
    .clk          (clk_core),
    .reset        (core_reset[INPUT_RESET_COPIES-1:0]),
    .cfr_valid    (cfr_valid),
    .cfr_i        (cfr_i),
    .cfr_q        (cfr_q),
    .swap_armed   (swap_armed),
    .swap_target  (swap_target),
    .swap_done    (swap_done),
    .sample_index (sample_index),
    .sample       (input_sample),
    .valid        (input_valid),
    .mark         (input_mark),
    .loaded       (input_loaded),
    .operands     (layer1_operands)
  );

  // Stages 1 to 14
  dpd_sample_tags u_sample_tags (
    .clk                    (clk_core),
    .reset                  (core_reset[TAG_RESET_BASE +: TAG_RESET_COPIES]),
    .valid                  (input_valid),
    .mark                   (input_mark),
    .loaded                 (input_loaded),
    .layer1_weight_load     (layer1_weight_load),
    .layer1_bias_load       (layer1_bias_load),
    .layer1_activation_load (layer1_activation_load),
    .layer2_weight_load     (layer2_weight_load),
    .layer2_bias_load       (layer2_bias_load),
    .layer2_activation_load (layer2_activation_load),
    .output_weight_load     (output_weight_load),
    .output_bias_load       (output_bias_load),
    .swap_done              (swap_done),
    .keep_copy              (keep_copy),
    .correction_enable      (correction_enable),
    .output_valid           (output_valid)
  );

  // Stages 1 to 12
  dpd_delay_line #(
    .WIDTH (32),
    .DEPTH (12)
  ) u_delay_line (
    .clk      (clk_core),
    .data_in  (input_sample),
    .data_out (delayed_sample)
  );

  // Stages 3 to 6
  dpd_hidden_layer #(
    .NEURONS       (H),
    .INPUTS        (8),
    .WEIGHT_STRIDE (8),
    .BIAS_BASE     (256),
    .GROUP_WIDTH   (320),
    .SHIFT         (8),
    .COPIES        (H)
  ) u_layer1 (
    .clk              (clk_core),
    .test_enable      (scan_en),
    .weight_load      (layer1_weight_load),
    .bias_load        (layer1_bias_load),
    .activation_load  (layer1_activation_load),
    .stage_group      (stage_l1),
    .stage_activation (stage_act1),
    .operands         (layer1_operands),
    .activations_out  (layer2_operands)
  );

  // Stages 7 to 10
  dpd_hidden_layer #(
    .NEURONS       (H),
    .INPUTS        (H),
    .WEIGHT_STRIDE (4),
    .BIAS_BASE     (128),
    .GROUP_WIDTH   (192),
    .SHIFT         (7),
    .COPIES        (2)
  ) u_layer2 (
    .clk              (clk_core),
    .test_enable      (scan_en),
    .weight_load      (layer2_weight_load),
    .bias_load        (layer2_bias_load),
    .activation_load  (layer2_activation_load),
    .stage_group      (stage_l2),
    .stage_activation (stage_act2),
    .operands         (layer2_operands),
    .activations_out  (output_operands)
  );

  // Stages 11 to 13
  for (genvar neuron = 0; neuron < 2; neuron++) begin : g_output_neuron
    logic [H*8-1:0] neuron_weights;

    for (genvar input_index = 0; input_index < H; input_index++) begin : g_weight
      assign neuron_weights[8*input_index +: 8] = stage_l3[8*(4*neuron+input_index) +: 8];
    end

    dpd_dense_neuron #(
      .INPUTS (H),
      .SHIFT  (7)
    ) u_neuron (
      .clk           (clk_core),
      .test_enable   (scan_en),
      .weight_load   (output_weight_load),
      .bias_load     (output_bias_load),
      .stage_weights (neuron_weights),
      .stage_bias    (stage_l3[64+16*neuron +: 16]),
      .operands      (output_operands[H*10*neuron +: H*10]),
      .result        (correction[neuron])
    );
  end

  // Stages 13 and 14
  dpd_residual u_residual (
    .clk               (clk_core),
    .keep_copy         (keep_copy),
    .sample            (delayed_sample),
    .correction_enable (correction_enable),
    .correction_i      (correction[0]),
    .correction_q      (correction[1]),
    .result_i          (result_i),
    .result_q          (result_q),
    .sample_i          (residual_sample_i),
    .sample_q          (residual_sample_q)
  );

  // Stages 15 and 16
  dpd_output_stage u_output_stage (
    .clk       (clk_core),
    .reset     (core_reset[OUTPUT_RESET_BASE +: OUTPUT_RESET_COPIES]),
    .dac_blank (dac_blank),
    .valid     (output_valid),
    .result_i  (result_i),
    .result_q  (result_q),
    .sample_i  (residual_sample_i),
    .sample_q  (residual_sample_q),
    .dac_valid (dac_valid),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .tap_valid (tap_valid),
    .tap_in_i  (tap_in_i),
    .tap_in_q  (tap_in_q),
    .tap_out_i (tap_out_i),
    .tap_out_q (tap_out_q)
  );

  // AHB slave, swap control and weight memory
  dpd_control #(
    .H                 (H),
    .CORE_RESET_COPIES (CONTROL_RESET_COPIES)
  ) u_control (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .core_reset    (core_reset[CONTROL_RESET_BASE +: CONTROL_RESET_COPIES]),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .swap_armed    (swap_armed),
    .swap_target   (swap_target),
    .stage_l1      (stage_l1),
    .stage_l2      (stage_l2),
    .stage_l3      (stage_l3),
    .stage_act1    (stage_act1),
    .stage_act2    (stage_act2),
    .sample_index  (sample_index),
    .swap_done     (swap_done)
  );

endmodule
