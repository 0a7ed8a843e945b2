// Sum of two Booth products for one component of the corrected sample.
module hsc_correction_multiply (
  input  logic               clk,
  input  logic [7:0]         one_a,
  input  logic [7:0]         two_a,
  input  logic [7:0]         negate_a,
  input  logic signed [17:0] multiplicand_a,
  input  logic [7:0]         one_b,
  input  logic [7:0]         two_b,
  input  logic [7:0]         negate_b,
  input  logic signed [17:0] multiplicand_b,
  output logic signed [18:0] product_high,   // (sum of products + 2^15 - 1) >> 16
  output logic               round_up        // tie with a non-negative result
);

  localparam int WIDTH = 35;
  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 1;

  // PARTIAL PRODUCTS
  logic signed [19:0] single_a;
  logic signed [19:0] single_b;
  logic [ROWS-1:0][WIDTH-1:0] rows;

  assign single_a = 20'(multiplicand_a);
  assign single_b = 20'(multiplicand_b);

  // A negative digit's row is inverted here and completed by its +1, which sits in a free low bit of the
  // next row. The last two +1s and the rounding constant 2^15 - 1 share the final row.
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic signed [19:0] selected_a;
      logic signed [19:0] selected_b;

      selected_a = ({20{one_a[digit]}} & single_a) | ({20{two_a[digit]}} & (single_a <<< 1));
      selected_b = ({20{one_b[digit]}} & single_b) | ({20{two_b[digit]}} & (single_b <<< 1));
      rows[digit] = WIDTH'(signed'(selected_a ^ {20{negate_a[digit]}})) << (2 * digit);
      rows[DIGITS+digit] = WIDTH'(signed'(selected_b ^ {20{negate_b[digit]}})) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2*digit-2] = negate_a[digit-1];
        rows[DIGITS+digit][2*digit-2] = negate_b[digit-1];
      end
    end

    rows[ROWS-1] = '0;
    rows[ROWS-1][13:0] = '1;
    rows[ROWS-1][14] = ~(negate_a[DIGITS-1] ^ negate_b[DIGITS-1]);
    rows[ROWS-1][15] = negate_a[DIGITS-1] | negate_b[DIGITS-1];
  end

  // REDUCTION, STAGE 1
  logic [11:0][WIDTH-1:0] level_1;
  logic [7:0][WIDTH-1:0] level_2;
  logic [5:0][WIDTH-1:0] level_3;
  logic [3:0][WIDTH-1:0] level_4;
  logic [2:0][WIDTH-1:0] level_5;
  logic [2:0][WIDTH-1:0] carry_save;

  hsc_carry_save_level #(.WIDTH(WIDTH), .ROWS(17)) reduce_1 (.rows(rows), .next_rows(level_1));
  hsc_carry_save_level #(.WIDTH(WIDTH), .ROWS(12)) reduce_2 (.rows(level_1), .next_rows(level_2));
  hsc_carry_save_level #(.WIDTH(WIDTH), .ROWS(8)) reduce_3 (.rows(level_2), .next_rows(level_3));
  hsc_carry_save_level #(.WIDTH(WIDTH), .ROWS(6)) reduce_4 (.rows(level_3), .next_rows(level_4));
  hsc_carry_save_level #(.WIDTH(WIDTH), .ROWS(4)) reduce_5 (.rows(level_4), .next_rows(level_5));

  always_ff @(posedge clk) begin
    carry_save <= level_5;
  end

  // LAST LEVEL, FINAL ADD AND ROUNDING, STAGE 2
  logic [1:0][WIDTH-1:0] level_6;
  logic [WIDTH-1:0] total;
  logic tie;

  hsc_carry_save_level #(.WIDTH(WIDTH), .ROWS(3)) reduce_6 (.rows(carry_save), .next_rows(level_6));

  // The low half of the sum is all ones exactly when the two rows are complements there, so the tie is
  // found without waiting for the carry.
  assign total = level_6[0] + level_6[1];
  assign tie = &(level_6[0][15:0] ^ level_6[1][15:0]);

  always_ff @(posedge clk) begin
    product_high <= total[WIDTH-1:16];
    round_up <= tie & ~total[WIDTH-1];
  end

endmodule
