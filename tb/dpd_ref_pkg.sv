// Coromandel-DPD reference arithmetic

package dpd_ref_pkg;

  localparam int LATENCY = 15;
  localparam int MIN_LEAD = 16;

  // Register map
  localparam logic [15:0] ADDR_INFO = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SWAP_TARGET = 16'h0008;
  localparam logic [15:0] ADDR_SWAP_CMD = 16'h000C;
  localparam logic [15:0] ADDR_SWAP_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_SAMPLE_INDEX = 16'h0014;
  localparam logic [15:0] ADDR_ACT1 = 16'h0020;
  localparam logic [15:0] ADDR_ACT2 = 16'h0030;

  // Swap command results
  localparam int RESULT_ACCEPTED = 0;
  localparam int RESULT_LEAD = 1;
  localparam int RESULT_PENDING = 2;

  // Saturation flags of one sample
  localparam int FLAG_TAP = 0;
  localparam int FLAG_POWER = 1;
  localparam int FLAG_LAYER1 = 2;
  localparam int FLAG_ACT1 = 3;
  localparam int FLAG_LAYER2 = 4;
  localparam int FLAG_ACT2 = 5;
  localparam int FLAG_OUTPUT_LAYER = 6;
  localparam int FLAG_OUTPUT = 7;

  typedef logic [639:0] weight_set_t;
  typedef logic [81:0] act_params_t;

  // Identity activation: breakpoints 0, slope code 4, offsets 0
  localparam act_params_t ACT_IDENTITY = {40'd0, 3'd4, 3'd4, 3'd4, 3'd4, 30'd0};

  function automatic int sat(input int value, input int bits, inout logic [7:0] flags, input int flag);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high || value < low) flags[flag] = 1'b1;
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int signed_field(input logic [15:0] bits, input int width);
    int value = int'(bits) & ((1 << width) - 1);
    if (bits[width-1]) value -= 1 << width;
    return value;
  endfunction

  function automatic int round_tap(input logic [15:0] value, inout logic [7:0] flags);
    return sat((signed_field(value, 16) + 32) >>> 6, 10, flags, FLAG_TAP);
  endfunction

  function automatic int round_power(input logic [15:0] i, input logic [15:0] q, inout logic [7:0] flags);
    longint energy;
    energy = longint'(signed_field(i, 16)) * signed_field(i, 16) + longint'(signed_field(q, 16)) * signed_field(q, 16);
    energy = (energy + (longint'(1) << 21)) >>> 22;
    if (energy > 511) begin
      flags[FLAG_POWER] = 1'b1;
      return 511;
    end
    return int'(energy);
  endfunction

  function automatic int shift_round(input int acc, input int shift, inout logic [7:0] flags, input int flag);
    return sat((acc + (1 << (shift - 1))) >>> shift, 10, flags, flag);
  endfunction

  function automatic int activate(input int y, input act_params_t params, inout logic [7:0] flags,
                                  input int flag);
    int segment;
    int slope;
    int offset;
    int term;
    segment = int'(y >= signed_field(16'(params[9:0]), 10)) + int'(y >= signed_field(16'(params[19:10]), 10)) +
              int'(y >= signed_field(16'(params[29:20]), 10));
    slope = int'(params[30 + 3 * segment +: 3]);
    offset = signed_field(16'(params[42 + 10 * segment +: 10]), 10);
    if (slope == 0) term = 0;
    else if (slope < 4) term = y >>> (4 - slope);
    else term = y << (slope - 4);
    return sat(term + offset, 10, flags, flag);
  endfunction

  // Hidden-layer outputs of one sample for a given set; inputs u0..u7 as in the specification
  function automatic void hidden_layers(input weight_set_t set, input act_params_t act1, input act_params_t act2,
                                        input int neurons, input int u[8], output int hidden1[4], output int hidden2[4],
                                        inout logic [7:0] flags);
    logic [319:0] group1;
    logic [191:0] group2;
    int acc;
    int y;

    group1 = set[319:0];
    group2 = set[511:320];
    hidden1 = '{0, 0, 0, 0};
    hidden2 = '{0, 0, 0, 0};

    // Layer 1
    for (int n = 0; n < neurons; n++) begin
      acc = signed_field(group1[256 + 16 * n +: 16], 16);
      for (int k = 0; k < 8; k++) acc += signed_field(16'(group1[8 * (8 * n + k) +: 8]), 8) * u[k];
      y = shift_round(acc, 8, flags, FLAG_LAYER1);
      hidden1[n] = activate(y, act1, flags, FLAG_ACT1);
    end

    // Layer 2
    for (int n = 0; n < neurons; n++) begin
      acc = signed_field(group2[128 + 16 * n +: 16], 16);
      for (int k = 0; k < neurons; k++) acc += signed_field(16'(group2[8 * (4 * n + k) +: 8]), 8) * hidden1[k];
      y = shift_round(acc, 7, flags, FLAG_LAYER2);
      hidden2[n] = activate(y, act2, flags, FLAG_ACT2);
    end
  endfunction

  // Correction of one sample for a given set
  function automatic void network(input weight_set_t set, input act_params_t act1, input act_params_t act2,
                                  input int neurons, input int u[8], output int correction_i,
                                  output int correction_q, inout logic [7:0] flags);
    logic [127:0] group3;
    int hidden1[4];
    int hidden2[4];
    int acc;
    int result[2];

    group3 = set[639:512];
    hidden_layers(set, act1, act2, neurons, u, hidden1, hidden2, flags);

    // Output layer
    for (int m = 0; m < 2; m++) begin
      acc = signed_field(group3[64 + 16 * m +: 16], 16);
      for (int k = 0; k < neurons; k++) acc += signed_field(16'(group3[8 * (4 * m + k) +: 8]), 8) * hidden2[k];
      result[m] = shift_round(acc, 7, flags, FLAG_OUTPUT_LAYER);
    end

    correction_i = result[0];
    correction_q = result[1];
  endfunction

  // Network inputs u0..u7 of x[n] with its two earlier valid samples
  function automatic void network_inputs(input logic [15:0] in_i, input logic [15:0] in_q,
                                         input logic [15:0] prev1_i, input logic [15:0] prev1_q,
                                         input logic [15:0] prev2_i, input logic [15:0] prev2_q, output int u[8],
                                         inout logic [7:0] flags);
    u[0] = round_tap(in_i, flags);
    u[1] = round_tap(in_q, flags);
    u[2] = round_tap(prev1_i, flags);
    u[3] = round_tap(prev1_q, flags);
    u[4] = round_tap(prev2_i, flags);
    u[5] = round_tap(prev2_q, flags);
    u[6] = round_power(in_i, in_q, flags);
    u[7] = round_power(prev1_i, prev1_q, flags);
  endfunction

  // Output sample for x[n] with its two earlier valid samples
  function automatic void reference_sample(input weight_set_t set, input act_params_t act1,
                                           input act_params_t act2, input int neurons, input logic loaded,
                                           input logic [15:0] in_i, input logic [15:0] in_q,
                                           input logic [15:0] prev1_i, input logic [15:0] prev1_q,
                                           input logic [15:0] prev2_i, input logic [15:0] prev2_q,
                                           output logic [15:0] out_i, output logic [15:0] out_q,
                                           output logic [7:0] flags);
    int u[8];
    int correction_i;
    int correction_q;

    flags = '0;
    network_inputs(in_i, in_q, prev1_i, prev1_q, prev2_i, prev2_q, u, flags);

    if (!loaded) begin
      out_i = in_i;
      out_q = in_q;
      return;
    end

    network(set, act1, act2, neurons, u, correction_i, correction_q, flags);
    out_i = 16'(sat(signed_field(in_i, 16) + (correction_i <<< 6), 16, flags, FLAG_OUTPUT));
    out_q = 16'(sat(signed_field(in_q, 16) + (correction_q <<< 6), 16, flags, FLAG_OUTPUT));
  endfunction

  // Activation register images
  function automatic logic [31:0] act_register(input act_params_t params, input int register_number);
    case (register_number)
      0: return {2'b0, params[29:0]};
      1: return {17'b0, params[41:39], 1'b0, params[38:36], 1'b0, params[35:33], 1'b0, params[32:30]};
      2: return {6'b0, params[61:52], 6'b0, params[51:42]};
      default: return {6'b0, params[81:72], 6'b0, params[71:62]};
    endcase
  endfunction

  // Writable bits of each activation register
  function automatic logic [31:0] act_register_mask(input int register_number);
    case (register_number)
      0: return 32'h3FFF_FFFF;
      1: return 32'h0000_7777;
      default: return 32'h03FF_03FF;
    endcase
  endfunction

  function automatic act_params_t act_from_registers(input logic [31:0] break_points, input logic [31:0] slopes,
                                                     input logic [31:0] offset_low, input logic [31:0] offset_high);
    return {offset_high[25:16], offset_high[9:0], offset_low[25:16], offset_low[9:0], slopes[14:12], slopes[10:8],
            slopes[6:4], slopes[2:0], break_points[29:0]};
  endfunction

  function automatic logic [15:0] sram_address(input int sram, input int bank, input int set_number,
                                               input int half);
    return 16'h4000 | 16'(sram << 10) | 16'(bank << 9) | 16'(set_number << 3) | 16'(half << 2);
  endfunction

endpackage
