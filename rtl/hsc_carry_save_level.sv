// One level of 3:2 adders over equal-width rows.
module hsc_carry_save_level #(
  parameter int WIDTH = 34,
  parameter int ROWS = 17,
  localparam int GROUPS = ROWS / 3,
  localparam int SPARE = ROWS - 3 * GROUPS,
  localparam int NEXT_ROWS = 2 * GROUPS + SPARE
) (
  input  logic [ROWS*WIDTH-1:0]      rows,
  output logic [NEXT_ROWS*WIDTH-1:0] next_rows
);

  for (genvar group = 0; group < GROUPS; group++) begin : adder
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic [WIDTH-2:0] majority;

    assign first = rows[(3*group)*WIDTH +: WIDTH];
    assign second = rows[(3*group+1)*WIDTH +: WIDTH];
    assign third = rows[(3*group+2)*WIDTH +: WIDTH];
    assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                    | (second[WIDTH-2:0] & third[WIDTH-2:0]);

    assign next_rows[(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
    assign next_rows[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
  end

  if (SPARE > 0) begin : spare
    assign next_rows[(2*GROUPS)*WIDTH +: SPARE*WIDTH] = rows[(3*GROUPS)*WIDTH +: SPARE*WIDTH];
  end

endmodule
