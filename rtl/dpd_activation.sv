// Piecewise-linear activation

module dpd_activation (
  input  logic [9:0]  value,
  input  logic [29:0] breakpoints,
  input  logic [27:0] slope_select,
  input  logic [39:0] offsets,
  output logic [9:0]  activation
);

  logic [2:0]  above;
  logic [1:0]  segment;
  logic [3:0]  segment_select;
  logic [6:0]  shift_select;
  logic [9:0]  offset;
  logic [12:0] slope_term;
  logic [13:0] total;

  // Scale y by 2^(k-4), rounding down
  function automatic logic [12:0] scale(input logic [9:0] y, input int code);
    return 13'((17'($signed(y)) << code) >> 4);
  endfunction

  // Find the segment
  for (genvar index = 0; index < 3; index++) begin : g_compare
    assign above[index] = $signed(value) >= $signed(breakpoints[10*index +: 10]);
  end

  assign segment = 2'(above[0]) + 2'(above[1]) + 2'(above[2]);

  for (genvar index = 0; index < 4; index++) begin : g_segment_select
    assign segment_select[index] = segment == 2'(index);
  end

  // Pick the slope and the offset of the segment. Each segment's slope code is kept decoded,
  // one bit for each code from 1 to 7, so that code 0 selects no term at all.
  for (genvar code = 1; code < 8; code++) begin : g_shift_select
    assign shift_select[code-1] = |(segment_select & {slope_select[21+code-1], slope_select[14+code-1], slope_select[7+code-1], slope_select[code-1]});
  end

  always_comb begin
    offset = '0;
    for (int index = 0; index < 4; index++) begin
      offset = offset | ({10{segment_select[index]}} & offsets[10*index +: 10]);
    end
  end

  always_comb begin
    slope_term = '0;
    for (int code = 1; code < 8; code++) begin
      slope_term = slope_term | ({13{shift_select[code-1]}} & scale(value, code));
    end
  end

  // Add the offset and saturate
  assign total = {slope_term[12], slope_term} + {{4{offset[9]}}, offset};

  always_comb begin
    if (total[13:9] == 5'b00000 || total[13:9] == 5'b11111) begin
      activation = total[9:0];
    end else begin
      activation = {total[13], {9{~total[13]}}};
    end
  end

endmodule
