// Weight set loader

module dpd_weight_loader (
  input  logic             clk_core,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             load_request,
  input  logic [31:0]      load_target,
  input  logic [81:0]      activation1,
  input  logic [81:0]      activation2,
  input  logic [9:0][63:0] sram_read_data,
  input  logic             swap_done,

  output logic             swap_armed,
  output logic [31:0]      swap_target,
  output logic [319:0]     stage_l1,
  output logic [191:0]     stage_l2,
  output logic [95:0]      stage_l3,
  output logic [81:0]      stage_act1,
  output logic [81:0]      stage_act2
);

  logic [9:0][63:0] staged_word;
  logic             staged;

  // Stage the word of every SRAM
  // The upper half of SRAM 9 holds no field, so it is not staged.
  for (genvar sram = 0; sram < 9; sram++) begin : g_word
    dpd_staging_register #(
      .WIDTH (64)
    ) u_staging (
      .clk         (clk_core),
      .test_enable (scan_en),
      .load        (load_request),
      .load_data   (sram_read_data[sram]),
      .stored      (staged_word[sram])
    );
  end

  dpd_staging_register #(
    .WIDTH (32)
  ) u_staging_last (
    .clk         (clk_core),
    .test_enable (scan_en),
    .load        (load_request),
    .load_data   (sram_read_data[9][31:0]),
    .stored      (staged_word[9][31:0])
  );

  assign staged_word[9][63:32] = '0;

  // Stage the activation parameters and the target with the words
  dpd_staging_register #(
    .WIDTH (82)
  ) u_staging_activation1 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .load        (load_request),
    .load_data   (activation1),
    .stored      (stage_act1)
  );

  dpd_staging_register #(
    .WIDTH (82)
  ) u_staging_activation2 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .load        (load_request),
    .load_data   (activation2),
    .stored      (stage_act2)
  );

  dpd_staging_register #(
    .WIDTH (32)
  ) u_staging_target (
    .clk         (clk_core),
    .test_enable (scan_en),
    .load        (load_request),
    .load_data   (load_target),
    .stored      (swap_target)
  );

  // Group the words by layer
  assign stage_l1 = {staged_word[4], staged_word[3], staged_word[2], staged_word[1], staged_word[0]};
  assign stage_l2 = {staged_word[7], staged_word[6], staged_word[5]};
  assign stage_l3 = {staged_word[9][31:0], staged_word[8]};

  // Arm the swap once staging holds the set
  always_ff @(posedge clk_core) begin
    if (reset) begin
      staged <= 1'b0;
      swap_armed <= 1'b0;
    end else begin
      staged <= load_request;
      if (swap_done) begin
        swap_armed <= 1'b0;
      end else if (staged) begin
        swap_armed <= 1'b1;
      end
    end
  end

endmodule
