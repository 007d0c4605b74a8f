// Arithmetic helpers

package dpd_pkg;

  localparam int STATE_BITS = 1024;

  // Bits of a set of carry-save rows that can vary, and constant bits that are one
  typedef struct packed {
    logic [STATE_BITS-1:0] vary;
    logic [STATE_BITS-1:0] ones;
  } row_state_t;

  // Count the rows left after some carry-save levels
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  // Count the carry-save levels that reach a row target
  function automatic int levels_to(int rows, int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = count / 3 * 2 + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Recode a weight into four radix-4 Booth digits, each as {negative, two, one}
  function automatic logic [11:0] booth_digits(logic [7:0] weight);
    logic [8:0]  recode;
    logic [11:0] digits;
    recode = {weight, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      digits[3*digit] = recode[2*digit+1] ^ recode[2*digit];
      digits[3*digit+1] = (recode[2*digit+2] & ~recode[2*digit+1] & ~recode[2*digit]) | (~recode[2*digit+2] & recode[2*digit+1] & recode[2*digit]);
      digits[3*digit+2] = recode[2*digit+2];
    end
    return digits;
  endfunction

  // Follow constant bits through the levels of dpd_csa_tree, in its row order
  function automatic row_state_t reduce_state(row_state_t state, int rows, int width, int levels);
    row_state_t next;
    int         count;
    int         groups;
    int         known_zeros;
    int         known_ones;
    logic [2:0] vary;
    logic [2:0] ones;

    count = rows;
    for (int level = 0; level < levels; level++) begin
      next = '0;
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        for (int column = 0; column < width; column++) begin
          for (int row = 0; row < 3; row++) begin
            vary[row] = state.vary[(3*group+row)*width+column];
            ones[row] = state.ones[(3*group+row)*width+column];
          end
          next.vary[2*group*width+column] = |vary;
          next.ones[2*group*width+column] = ~(|vary) & (^ones);
          if (column + 1 < width) begin
            known_zeros = 0;
            known_ones = 0;
            for (int row = 0; row < 3; row++) begin
              if (!vary[row] && !ones[row]) begin
                known_zeros = known_zeros + 1;
              end
              if (!vary[row] && ones[row]) begin
                known_ones = known_ones + 1;
              end
            end
            next.vary[(2*group+1)*width+column+1] = (known_zeros < 2) && (known_ones < 2);
            next.ones[(2*group+1)*width+column+1] = known_ones >= 2;
          end
        end
      end
      for (int row = 0; row < count % 3; row++) begin
        for (int column = 0; column < width; column++) begin
          next.vary[(2*groups+row)*width+column] = state.vary[(3*groups+row)*width+column];
          next.ones[(2*groups+row)*width+column] = state.ones[(3*groups+row)*width+column];
        end
      end
      state = next;
      count = count / 3 * 2 + count % 3;
    end
    return state;
  endfunction

endpackage
