// Dense layer neuron

module dpd_dense_neuron #(
  parameter int INPUTS = 8,
  parameter int SHIFT = 8
) (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 weight_load,
  input  logic                 bias_load,
  input  logic [INPUTS*8-1:0]  stage_weights,
  input  logic [15:0]          stage_bias,
  input  logic [INPUTS*10-1:0] operands,
  output logic [9:0]           result
);

  import dpd_pkg::*;

  localparam int ACC_WIDTH = 24;
  localparam int PRODUCT_WIDTH = $clog2(INPUTS * 2047 * 85 + 1);
  localparam int BOOTH_ROWS = 4 * INPUTS;
  localparam int FIRST_LEVELS = levels_to(BOOTH_ROWS, 7);
  localparam int FIRST_ROWS = rows_after(BOOTH_ROWS, FIRST_LEVELS);
  localparam int SECOND_ROWS = FIRST_ROWS + 2;
  localparam int SECOND_LEVELS = levels_to(SECOND_ROWS, 2);
  localparam int COUNT_WIDTH = $clog2(INPUTS + 1);
  localparam int BIAS_WIDTH = 17;

  // The bias register holds the bias offset by 2^15, plus the +1 of every negative top digit.
  // This constant row restores the offset and adds the rounding constant, less the constants
  // of the inverted row sign bits.
  localparam logic [ACC_WIDTH-1:0] CONSTANT_ROW = ACC_WIDTH'((1 << (SHIFT - 1)) - INPUTS * 85 * 1024 - 32768);

  // Mark the bits that can vary in each tree
  function automatic row_state_t booth_state();
    row_state_t state;
    state = '0;
    for (int digit = 0; digit < 4; digit++) begin
      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        for (int column = 2 * digit; column < 2 * digit + 11; column++) begin
          state.vary[(digit*INPUTS+input_index)*PRODUCT_WIDTH+column] = 1'b1;
        end
        if (digit > 0) begin
          state.vary[(digit*INPUTS+input_index)*PRODUCT_WIDTH+2*digit-2] = 1'b1;
        end
      end
    end
    return state;
  endfunction

  localparam row_state_t FIRST_STATE = reduce_state(booth_state(), BOOTH_ROWS, PRODUCT_WIDTH, FIRST_LEVELS);

  function automatic row_state_t second_input_state();
    row_state_t state;
    state = '0;
    for (int row = 0; row < FIRST_ROWS; row++) begin
      for (int column = 0; column < PRODUCT_WIDTH; column++) begin
        state.vary[row*ACC_WIDTH+column] = FIRST_STATE.vary[row*PRODUCT_WIDTH+column];
        state.ones[row*ACC_WIDTH+column] = FIRST_STATE.ones[row*PRODUCT_WIDTH+column];
      end
    end
    for (int column = 0; column < BIAS_WIDTH; column++) begin
      state.vary[FIRST_ROWS*ACC_WIDTH+column] = 1'b1;
    end
    for (int column = 0; column < ACC_WIDTH; column++) begin
      state.ones[(FIRST_ROWS+1)*ACC_WIDTH+column] = CONSTANT_ROW[column];
    end
    return state;
  endfunction

  localparam row_state_t SECOND_STATE = reduce_state(second_input_state(), SECOND_ROWS, ACC_WIDTH, SECOND_LEVELS);

  logic                                weight_clk;
  logic                                bias_clk;
  logic [INPUTS*12-1:0]                next_digits;
  logic [INPUTS*12-1:0]                digits;
  logic [COUNT_WIDTH-1:0]              negative_count;
  logic [BIAS_WIDTH-1:0]               bias_offset;
  logic [FIRST_ROWS*PRODUCT_WIDTH-1:0] first_rows;
  logic [FIRST_ROWS*PRODUCT_WIDTH-1:0] partial_rows;
  logic [SECOND_ROWS*ACC_WIDTH-1:0]    second_rows;
  logic [2*ACC_WIDTH-1:0]              next_sum_rows;
  logic [2*ACC_WIDTH-1:0]              sum_rows;
  logic [ACC_WIDTH-SHIFT-1:0]          scaled;
  logic                                in_range;

  // Keep the weights recoded as Booth digits, which takes the recoding out of the
  // multiply stage and leaves each digit bit with eleven select loads
  for (genvar input_index = 0; input_index < INPUTS; input_index++) begin : g_recode
    assign next_digits[12*input_index +: 12] = booth_digits(stage_weights[8*input_index +: 8]);
  end

  dpd_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    digits <= next_digits;
  end

  // Count the negative top digits, which are the weight sign bits.
  // The count is taken from staging so that it is ready when the bias register loads.
  always_comb begin
    negative_count = '0;
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      negative_count = negative_count + COUNT_WIDTH'(stage_weights[8*input_index+7]);
    end
  end

  // Bias register
  dpd_clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (bias_load),
    .test_enable (test_enable),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_offset <= BIAS_WIDTH'({~stage_bias[15], stage_bias[14:0]}) + BIAS_WIDTH'({negative_count, 6'd0});
  end

  // Multiply and reduce, first stage
  dpd_booth_tree #(
    .INPUTS (INPUTS),
    .WIDTH  (PRODUCT_WIDTH),
    .LEVELS (FIRST_LEVELS)
  ) u_booth_tree (
    .operands (operands),
    .digits   (digits),
    .rows     (first_rows)
  );

  dpd_live_register #(
    .WIDTH (FIRST_ROWS * PRODUCT_WIDTH),
    .VARY  (FIRST_STATE.vary[FIRST_ROWS*PRODUCT_WIDTH-1:0]),
    .ONES  (FIRST_STATE.ones[FIRST_ROWS*PRODUCT_WIDTH-1:0])
  ) u_partial_register (
    .clk      (clk),
    .data_in  (first_rows),
    .data_out (partial_rows)
  );

  // Add the bias and the constants, and reduce to two rows
  always_comb begin
    second_rows = '0;
    for (int row = 0; row < FIRST_ROWS; row++) begin
      second_rows[row*ACC_WIDTH +: PRODUCT_WIDTH] = partial_rows[row*PRODUCT_WIDTH +: PRODUCT_WIDTH];
    end
    second_rows[FIRST_ROWS*ACC_WIDTH +: BIAS_WIDTH] = bias_offset;
    second_rows[(FIRST_ROWS+1)*ACC_WIDTH +: ACC_WIDTH] = CONSTANT_ROW;
  end

  dpd_csa_tree #(
    .WIDTH  (ACC_WIDTH),
    .ROWS   (SECOND_ROWS),
    .LEVELS (SECOND_LEVELS)
  ) u_second_tree (
    .rows_in  (second_rows),
    .rows_out (next_sum_rows)
  );

  dpd_live_register #(
    .WIDTH (2 * ACC_WIDTH),
    .VARY  (SECOND_STATE.vary[2*ACC_WIDTH-1:0]),
    .ONES  (SECOND_STATE.ones[2*ACC_WIDTH-1:0])
  ) u_sum_register (
    .clk      (clk),
    .data_in  (next_sum_rows),
    .data_out (sum_rows)
  );

  // Add, shift and saturate
  assign scaled = (ACC_WIDTH-SHIFT)'((sum_rows[0 +: ACC_WIDTH] + sum_rows[ACC_WIDTH +: ACC_WIDTH]) >> SHIFT);
  assign in_range = (&scaled[ACC_WIDTH-SHIFT-1:9]) | ~(|scaled[ACC_WIDTH-SHIFT-1:9]);

  always_ff @(posedge clk) begin
    if (in_range) begin
      result <= scaled[9:0];
    end else begin
      result <= {scaled[ACC_WIDTH-SHIFT-1], {9{~scaled[ACC_WIDTH-SHIFT-1]}}};
    end
  end

endmodule
