// Carry-save reduction tree

module dpd_csa_tree #(
  parameter int WIDTH = 24,
  parameter int ROWS = 8,
  parameter int LEVELS = 4
) (
  input  logic [ROWS*WIDTH-1:0]                               rows_in,
  output logic [dpd_pkg::rows_after(ROWS, LEVELS)*WIDTH-1:0] rows_out
);

  // Reduce three rows to two on every level, passing the rest through
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = dpd_pkg::rows_after(ROWS, level);

    logic [COUNT*WIDTH-1:0] rows;

    if (level == 0) begin : g_first
      assign rows = rows_in;
    end else begin : g_next
      localparam int PREVIOUS = dpd_pkg::rows_after(ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;
      localparam int REST = PREVIOUS % 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        dpd_carry_save_adder #(
          .WIDTH (WIDTH)
        ) u_adder (
          .a     (g_level[level-1].rows[(3*group)*WIDTH +: WIDTH]),
          .b     (g_level[level-1].rows[(3*group+1)*WIDTH +: WIDTH]),
          .c     (g_level[level-1].rows[(3*group+2)*WIDTH +: WIDTH]),
          .sum   (rows[(2*group)*WIDTH +: WIDTH]),
          .carry (rows[(2*group+1)*WIDTH +: WIDTH])
        );
      end

      if (REST > 0) begin : g_pass
        assign rows[2*GROUPS*WIDTH +: REST*WIDTH] = g_level[level-1].rows[3*GROUPS*WIDTH +: REST*WIDTH];
      end
    end
  end

  assign rows_out = g_level[LEVELS].rows;

endmodule
