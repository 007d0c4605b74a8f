// Envelope power

module dpd_power (
  input  logic        clk,
  input  logic [63:0] samples,
  output logic [8:0]  power
);

  import dpd_pkg::*;

  localparam int WIDTH = 32;
  localparam int ROWS = 18;
  localparam int FIRST_LEVELS = levels_to(ROWS, 3);
  localparam int FIRST_ROWS = rows_after(ROWS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_to(FIRST_ROWS, 2);

  // Mark the bits of the squarer arrays that can vary, as placed below
  function automatic row_state_t product_state();
    row_state_t state;
    int         row;
    int         column;
    state = '0;
    for (int square = 0; square < 2; square++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = i; j < 16; j++) begin
          row = (i == 8 && j == 8) ? 9 * square + 8 : 9 * square + i % 8;
          column = (i == j) ? 2 * i : i + j + 1;
          state.vary[row*WIDTH+column] = 1'b1;
        end
      end
    end
    state.ones[8*WIDTH+21] = 1'b1;
    state.ones[8*WIDTH+17] = 1'b1;
    return state;
  endfunction

  localparam row_state_t FIRST_STATE = reduce_state(product_state(), ROWS, WIDTH, FIRST_LEVELS);

  logic [ROWS*WIDTH-1:0]       product_rows;
  logic [FIRST_ROWS*WIDTH-1:0] first_rows;
  logic [FIRST_ROWS*WIDTH-1:0] partial_rows;
  logic [2*WIDTH-1:0]          final_rows;
  logic [9:0]                  rounded;

  // Build both folded squarer arrays.
  // Products x_i x_j with i < j count twice and sit one column up. Products with the sign bit
  // are negative, so they are inverted and their constants are folded into one row.
  // Array row i shares a row with array row i + 8, except that the diagonal bit of row 8
  // would collide with x_0 x_15 and moves to the extra row of its squarer.
  // The two sample copies alternate between the products, which halves the load on each bit.
  always_comb begin
    logic [15:0] x [2];
    int          base;
    int          row;
    int          column;

    product_rows = '0;
    for (int square = 0; square < 2; square++) begin
      x[0] = samples[16*square +: 16];
      x[1] = samples[32+16*square +: 16];
      base = 9 * square;
      for (int i = 0; i < 16; i++) begin
        for (int j = i; j < 16; j++) begin
          row = (i == 8 && j == 8) ? base + 8 : base + i % 8;
          column = (i == j) ? 2 * i : i + j + 1;
          if (i == j) begin
            product_rows[row*WIDTH+column] = x[i%2][i];
          end else if (j == 15) begin
            product_rows[row*WIDTH+column] = ~(x[(i+j)%2][i] & x[(i+j+1)%2][15]);
          end else begin
            product_rows[row*WIDTH+column] = x[(i+j)%2][i] & x[(i+j+1)%2][j];
          end
        end
      end
    end

    // Add 2^21 to round, and 2^17, which is what is left of the sign constants modulo 2^32
    product_rows[8*WIDTH+21] = 1'b1;
    product_rows[8*WIDTH+17] = 1'b1;
  end

  // Reduce to three rows
  dpd_csa_tree #(
    .WIDTH  (WIDTH),
    .ROWS   (ROWS),
    .LEVELS (FIRST_LEVELS)
  ) u_first_tree (
    .rows_in  (product_rows),
    .rows_out (first_rows)
  );

  dpd_live_register #(
    .WIDTH (FIRST_ROWS * WIDTH),
    .VARY  (FIRST_STATE.vary[FIRST_ROWS*WIDTH-1:0]),
    .ONES  (FIRST_STATE.ones[FIRST_ROWS*WIDTH-1:0])
  ) u_partial_register (
    .clk      (clk),
    .data_in  (first_rows),
    .data_out (partial_rows)
  );

  // Add, round and saturate
  dpd_csa_tree #(
    .WIDTH  (WIDTH),
    .ROWS   (FIRST_ROWS),
    .LEVELS (SECOND_LEVELS)
  ) u_second_tree (
    .rows_in  (partial_rows),
    .rows_out (final_rows)
  );

  assign rounded = 10'((final_rows[0 +: WIDTH] + final_rows[WIDTH +: WIDTH]) >> 22);
  assign power = rounded[9] ? 9'd511 : rounded[8:0];

endmodule
