// Booth partial products and first tree levels

module dpd_booth_tree #(
  parameter int INPUTS = 8,
  parameter int WIDTH = 21,
  parameter int LEVELS = 4
) (
  input  logic [INPUTS*10-1:0]                                   operands,
  input  logic [INPUTS*12-1:0]                                   digits,
  output logic [dpd_pkg::rows_after(4*INPUTS, LEVELS)*WIDTH-1:0] rows
);

  localparam int ROWS = 4 * INPUTS;

  logic [ROWS*WIDTH-1:0] booth_rows;

  // Select the operand multiple of each radix-4 digit.
  // A negative digit inverts its row, and its +1 goes into the free low columns of the next
  // digit's row. The +1 of the top digit has no such place and is added through the bias.
  // The top bit of each 11-bit row is inverted so that no sign extension is needed,
  // and the constant row of the second tree carries the matching constant.
  always_comb begin
    logic [9:0]  operand;
    logic        one;
    logic        two;
    logic        negative;
    logic [10:0] multiple;
    logic [10:0] field;

    booth_rows = '0;
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      operand = operands[10*input_index +: 10];
      for (int digit = 0; digit < 4; digit++) begin
        one = digits[12*input_index+3*digit];
        two = digits[12*input_index+3*digit+1];
        negative = digits[12*input_index+3*digit+2];
        multiple = ({11{one}} & {operand[9], operand}) | ({11{two}} & {operand, 1'b0});
        field = multiple ^ {11{negative}};
        booth_rows[(digit*INPUTS+input_index)*WIDTH+2*digit +: 11] = {~field[10], field[9:0]};
        if (digit > 0) begin
          booth_rows[(digit*INPUTS+input_index)*WIDTH+2*digit-2] = digits[12*input_index+3*digit-1];
        end
      end
    end
  end

  // Reduce the partial products
  dpd_csa_tree #(
    .WIDTH  (WIDTH),
    .ROWS   (ROWS),
    .LEVELS (LEVELS)
  ) u_tree (
    .rows_in  (booth_rows),
    .rows_out (rows)
  );

endmodule
