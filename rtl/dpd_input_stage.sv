// Input stage

module dpd_input_stage #(
  parameter int NEURONS = 4
) (
  input  logic                    clk,
  input  logic [2:0]              reset,
  input  logic                    cfr_valid,
  input  logic [15:0]             cfr_i,
  input  logic [15:0]             cfr_q,
  input  logic                    swap_armed,
  input  logic [31:0]             swap_target,
  input  logic                    swap_done,
  output logic [31:0]             sample_index,
  output logic [31:0]             sample,
  output logic                    valid,
  output logic                    mark,
  output logic                    loaded,
  output logic [NEURONS*80-1:0]   operands
);

  logic [14:0] valid_copy;
  logic [1:0]  power_valid_copy;
  logic [31:0] sample_copy [3];
  logic [19:0] next_tap;
  logic [19:0] taps [3];
  logic [15:0] index_low;
  logic [15:0] index_high;
  logic        target_hit;
  logic        mark_now;
  logic        marked;
  logic        loaded_state;
  logic        first_seen;
  logic [2:0]  previous_copy;
  logic [1:0]  earlier_copy;
  logic [8:0]  power_now;
  logic [8:0]  power_previous;
  logic [19:0] previous_taps;
  logic [19:0] earlier_taps;
  logic [8:0]  previous_power;
  logic [77:0] operand_copy [NEURONS];

  // Round a sample half-up to ten bits from its top eleven. Only the top of the range can overflow.
  function automatic logic [9:0] round_tap(input logic [10:0] upper);
    if (upper[10:1] == 10'h1ff && upper[0]) begin
      return 10'h1ff;
    end
    return upper[10:1] + 10'(upper[0]);
  endfunction

  // Port registers, with copies of valid and sample for their separate loads.
  // A mapped enable multiplexer takes its enable on three pins, so each valid copy enables
  // five tap bits only.
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      valid_copy <= '0;
    end else begin
      valid_copy <= {15{cfr_valid}};
    end
  end

  always_ff @(posedge clk) begin
    sample_copy[0] <= {cfr_q, cfr_i};
    sample_copy[1] <= {cfr_q, cfr_i};
    sample_copy[2] <= {cfr_q, cfr_i};
  end

  assign sample = sample_copy[0];

  // Tap delay line, shifted on valid samples only
  assign next_tap = {round_tap(sample_copy[0][31:21]), round_tap(sample_copy[0][15:5])};

  always_ff @(posedge clk) begin
    for (int piece = 0; piece < 4; piece++) begin
      if (valid_copy[piece]) begin
        taps[0][5*piece +: 5] <= next_tap[5*piece +: 5];
      end
      if (valid_copy[4+piece]) begin
        taps[1][5*piece +: 5] <= taps[0][5*piece +: 5];
      end
      if (valid_copy[8+piece]) begin
        taps[2][5*piece +: 5] <= taps[1][5*piece +: 5];
      end
    end
  end

  // Track how many earlier samples exist since the reset. The tap line and the power history
  // are not reset, so the network inputs of a missing sample are forced to zero instead.
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      first_seen <= 1'b0;
      previous_copy <= '0;
      earlier_copy <= '0;
    end else if (valid_copy[14]) begin
      first_seen <= 1'b1;
      previous_copy <= {3{first_seen}};
      earlier_copy <= {2{previous_copy[2]}};
    end
  end

  // Sample index counter, in halves so that each valid copy drives sixteen bits
  always_ff @(posedge clk) begin
    if (reset[1]) begin
      index_low <= '0;
    end else if (valid_copy[12]) begin
      index_low <= index_low + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset[2]) begin
      index_high <= '0;
    end else if (valid_copy[13] && (&index_low)) begin
      index_high <= index_high + 16'd1;
    end
  end

  assign sample_index = {index_high, index_low};

  // Swap mark, at most once for each armed swap
  assign target_hit = sample_index == swap_target;
  assign mark_now = valid_copy[14] & swap_armed & ~marked & target_hit;

  always_ff @(posedge clk) begin
    if (reset[0]) begin
      marked <= 1'b0;
      loaded_state <= 1'b0;
      valid <= 1'b0;
      power_valid_copy <= '0;
      mark <= 1'b0;
      loaded <= 1'b0;
    end else begin
      marked <= (marked | mark_now) & ~swap_done;
      loaded_state <= loaded_state | mark_now;
      valid <= valid_copy[14];
      power_valid_copy <= {2{valid_copy[14]}};
      mark <= mark_now;
      loaded <= loaded_state | mark_now;
    end
  end

  // Envelope power of the current sample
  dpd_power u_power (
    .clk      (clk),
    .samples  ({sample_copy[2], sample_copy[1]}),
    .power    (power_now)
  );

  // Keep the power of the last valid sample for the next one
  always_ff @(posedge clk) begin
    if (power_valid_copy[0]) begin
      power_previous[4:0] <= power_now[4:0];
    end
    if (power_valid_copy[1]) begin
      power_previous[8:5] <= power_now[8:5];
    end
  end

  assign previous_taps = {previous_copy[1] ? taps[1][19:10] : 10'd0, previous_copy[0] ? taps[1][9:0] : 10'd0};
  assign earlier_taps = {earlier_copy[1] ? taps[2][19:10] : 10'd0, earlier_copy[0] ? taps[2][9:0] : 10'd0};
  assign previous_power = previous_copy[2] ? power_previous : 9'd0;

  // Register the network inputs once for each layer-1 neuron. The powers are never negative,
  // so their sign bits are left out of the copies.
  always_ff @(posedge clk) begin
    for (int neuron = 0; neuron < NEURONS; neuron++) begin
      operand_copy[neuron] <= {previous_power, power_now, earlier_taps, previous_taps, taps[0]};
    end
  end

  for (genvar neuron = 0; neuron < NEURONS; neuron++) begin : g_operands
    assign operands[80*neuron +: 80] = {1'b0, operand_copy[neuron][77:69], 1'b0, operand_copy[neuron][68:0]};
  end

endmodule
